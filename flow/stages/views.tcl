source flow/lib/kit.tcl
source flow/lib/names.tcl
set corner $::env(CORNER)

# Each view is written in a session that loads only its own corner. With a
# second corner loaded, the fast view would get the slow clock to output.
read_db $::env(DB)
read_corners $corner
refuse_name_clashes
read_spef $::env(SPEF)

# The view's SDC holds the clock alone. The top applies its own drivers,
# loads, derates and uncertainty, and the clock tree's latency comes into
# the view as clock tree path arcs.
read_sdc constraints/$::env(BLOCK)/view.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name $::env(BLOCK)_$corner $::env(LIBERTY)
