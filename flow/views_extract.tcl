# Extracted wires of the routed block, read from its DEF. The place-and-route tool's own
# extraction gave long Metal5 nets about 40% less resistance than sign-off's, so the views
# take the wires from the same extraction as sign-off.
source flow/settings.tcl
source flow/libraries.tcl
read_def $::env(DEF)

set extraction_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(SPEF)
