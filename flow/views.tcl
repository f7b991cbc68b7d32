# Abstract and netlists of the routed block, which flow/views.py finishes
source flow/settings.tcl
set eco_dir $::env(ECO_DIR)
set raw_dir $::env(RAW_DIR)
file mkdir $raw_dir

source flow/libraries.tcl
read_db $eco_dir/$top.odb

# every layer that the block uses is blocked over the whole die, so the chip keeps TopMetal2 alone
write_abstract_lef -bloat_occupied_layers $raw_dir/$top.lef

write_verilog $raw_dir/$top.v
write_verilog -include_pwr_gnd $raw_dir/${top}_pg.v
