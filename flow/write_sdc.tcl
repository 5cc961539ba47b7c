source flow/common.tcl
read_db $::env(INPUT_DB)

# the constraints as the timer reads them once the tree is built, with each reference pin written out
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 3 $::env(OUTPUT)
