source flow/lib/kit.tcl
source flow/lib/names.tcl
source flow/lib/placement.tcl
source flow/lib/grid.tcl
source flow/lib/clock.tcl
source flow/lib/spares.tcl
set build $::env(BUILD)
source flow/$::env(BLOCK)/setup.tcl
source flow/$::env(BLOCK)/clock.tcl
set sdc constraints/$::env(BLOCK)/func.sdc

read_db $build/3_scan.odb
# The tree is built at the slow corner alone. With a second corner loaded
# the builder finds no cell for its dummy loads (CTS-0118).
read_corners slow
set_wire_model
set_dont_use $dont_use_cells
read_sdc $sdc

# TRUNK LAYERS
# The trunk nets are routed on Metal4 and Metal5 only, and estimated with
# those layers' resistance and capacitance.
set_routing_layers -clock $clock_trunk_layers
set_wire_rc -clock -layers [split $clock_trunk_layers -]

# CLOCK TREE
# A block's clock file may prepare the tree and finish it, with
# before_clock_tree and after_clock_tree. Where it builds a trunk of its
# own, it names in clock_tree_nets the nets that the tree builder makes
# trees below, and the builder leaves the rest as it is.
detach_spare_gates
if {[info procs before_clock_tree] ne ""} {
  before_clock_tree
}
set tree_nets {}
if {[info exists clock_tree_nets]} {
  # Names keep their escapes, so they are passed as plain words.
  set tree_nets [list -clk_nets [join $clock_tree_nets " "]]
}
# The tree's nets keep the default routing rule. The detailed router keeps
# other nets at the default spacing from the trunks while they lie as
# special wires (flow/lib/route.tcl), so a trunk with the builder's
# doubled spacing would end up too near its neighbours once it is a
# routed net again.
set_cell_padding
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance -repair_clock_nets -apply_ndr none {*}$tree_nets
foreach port $clock_ports {
  buffer_inner_sinks $port [lindex $clock_buffers 0]
}
if {[info procs after_clock_tree] ne ""} {
  after_clock_tree
}
attach_spare_gates
report_cts -out_file $build/reports/cts_tree.txt

set_cell_padding
detailed_placement

# BUFFER SIZES
# A block may list the sizes that its tree buffers may take, smallest
# first, and the slew allowed at their loads, and may name a sizing
# procedure of its own. The buffers are resized on the legal placement,
# where a smaller cell stays legal, so that the arrivals it is judged on
# are those that the next stages see.
if {[info exists clock_resize_buffers]} {
  set resize_procedure [expr {[info exists clock_resize_procedure] ? $clock_resize_procedure : "downsize_clock_buffers"}]
  $resize_procedure $clock_ports $clock_resize_buffers $clock_resize_slew \
    [expr {[info exists clock_resize_rise] ? $clock_resize_rise : ""}]
}
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -digits 3 > $build/reports/cts_skew.txt
close_spare_enables

# SUPPLY
global_connect
check_supply_pins

report_design_area
refuse_name_clashes
write_db $build/4_cts.odb
