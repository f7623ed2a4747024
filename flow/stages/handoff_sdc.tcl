source flow/lib/kit.tcl

# Each mode's constraints as one file that stands alone, with the port
# budgets as the routed tree sets them.
read_db $::env(DB)
read_corners slow
set ::clock_tree_built 1
read_sdc constraints/$::env(BLOCK)/$::env(MODE).sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(SDC)
