source [file join [file dirname [info script]] ../../../flow/settings.tcl]

# an outline 600 um narrower, where the cells and macros take 79% of the core
set die_width 2391.36
