# reasm_slice, functional mode of the ECO revision (ps, fF)

# The base constraints are read from beside this file, so that sign-off and the layout, which reads
# from another folder, find them alike.
source [file join [file dirname [info script]] reasm_slice_func.sdc]

# hold uncertainty, at every corner
set_clock_uncertainty -hold 10 [all_clocks]

# data transition; clock paths keep the base's 50 ps
set_max_transition 65 [current_design]
