source flow/lib/kit.tcl
source flow/lib/names.tcl
source flow/lib/placement.tcl
source flow/lib/grid.tcl
source flow/lib/clock.tcl
source flow/lib/route.tcl
set build $::env(BUILD)
source flow/$::env(BLOCK)/setup.tcl
source flow/$::env(BLOCK)/clock.tcl

# Pass k reads the last route's database, or the one that pass k - 1
# wrote, and routes with window k of trunk_reroute_windows.
set pass [expr {[info exists ::env(TRUNK_PASS)] ? $::env(TRUNK_PASS) : 0}]
if {$pass} {
  read_db $build/6_trunks_pass[expr {$pass - 1}].odb
} else {
  read_db $build/6_final_route.odb
}
read_corners {slow fast}
set_wire_model
set_wire_rc -clock -layers [split $clock_trunk_layers -]
set_dont_use $dont_use_cells
read_constraints_after_tree constraints/$::env(BLOCK)/func.sdc scan_en

# TRUNKS ROUTED AGAIN ALONE
# A trunk net that the route stage or the post-route repair leaves under
# trunk_reroute_share on the trunk layers is routed again alone on them,
# with the layers below blocked outside its pin windows and every other net
# held as special wires, and keeps its new wire only if the router blames
# it for no violation and its antenna check passes. Sign-off's DRC and LVS
# judge the result. The first pass keeps the lower layers to a narrow window around
# each pin, so that most nets drop to their pins by stacked vias; a pin
# under a Metal4 strap needs more room, so the nets still under the share
# are routed again in a later pass with the route stage's window.
set trunk_layers [split $clock_trunk_layers -]
set window [lindex $trunk_reroute_windows $pass]
set low [low_trunk_nets $clock_ports $trunk_layers $trunk_reroute_share]
foreach entry $low {
  lassign $entry net share
  utl::info FLW 110 [format "%s: %.1f%% on %s before pass %d." [$net getName] [expr {100 * $share}] $clock_trunk_layers $pass]
}
if {[llength $low]} {
  lassign [reroute_trunk_nets $low $clock_trunk_layers $window $build/reports/finish_trunk_drc_$pass.rpt] kept restored
  foreach entry $kept {
    utl::info FLW 111 [format "%s: routed again, %.1f%% to %.1f%%." {*}[lreplace $entry 1 2 \
      [expr {100 * [lindex $entry 1]}] [expr {100 * [lindex $entry 2]}]]]
  }
  foreach entry $restored {
    utl::warn FLW 112 [format "%s: the new wire (%.1f%%) was given up, and its wire of %.1f%% written back." \
      [lindex $entry 0] [expr {100 * [lindex $entry 2]}] [expr {100 * [lindex $entry 1]}]]
  }
  utl::info FLW 113 "Pass $pass, window [join $window { x }] um: routed [llength $low] trunk nets again alone; [llength $kept] kept their new wires."
}
if {![design_is_routed]} {
  utl::error FLW 42 "Some nets are not routed."
}
if {$pass + 1 < [llength $trunk_reroute_windows]} {
  refuse_name_clashes
  write_db $build/6_trunks_pass$pass.odb
  set ::env(TRUNK_PASS) [expr {$pass + 1}]
  exec openroad -exit -no_init -no_splash -threads [thread_count] flow/stages/finish_trunks.tcl >@ stdout 2>@ stderr
  exit
}

# The last session routes the whole block once more with every wire
# ROUTED, which checks the passes' wires against everything and repairs what
# it then finds, and places the fill (flow/stages/finish_fill.tcl).
write_db $build/6_trunks_done.odb
exec openroad -exit -no_init -no_splash -threads [thread_count] flow/stages/finish_fill.tcl >@ stdout 2>@ stderr
