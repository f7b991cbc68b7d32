# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# A design-wide slew limit tighter than the cells' own, so that the check must take the SDC's.
set_max_transition 1.0 [current_design]
