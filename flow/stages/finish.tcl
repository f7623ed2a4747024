source flow/lib/kit.tcl
source flow/lib/placement.tcl
source flow/lib/grid.tcl
source flow/lib/clock.tcl
source flow/lib/route.tcl
set build $::env(BUILD)
source flow/$::env(BLOCK)/setup.tcl
source flow/$::env(BLOCK)/clock.tcl

# ANTENNA BUFFERS
# A gate pin that the route stage's diode rounds leave over an antenna
# ratio gets a buffer beside it, so that the long wire ends on the
# buffer's larger gate. On the first top built with trunks routed first,
# two scan hops of about 250 um into SCD pins were laid on Metal2 and kept
# cumulative ratios of 221 and 228 against 200 through three rounds, with
# three diodes each: the diodes joined the net above Metal2, so the Metal2
# piece at the gate kept no diffusion. The pins
# are read from check_antennas' report, where each "Pin:" line is followed
# by its layers, and a violated one carries "(VIOLATED)".
proc antenna_violating_pins {report} {
  if {![file exists $report]} {
    utl::error FLW 86 "No antenna report $report."
  }
  set handle [open $report]
  set pins {}
  set pin ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*Net:\s+(\S+)} $line]} {
      set pin ""
    } elseif {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[string match "*(VIOLATED)*" $line]} {
      if {$pin eq ""} {
        utl::error FLW 87 "Antenna report $report has a violation outside a pin: $line"
      }
      if {$pin ni $pins} {
        lappend pins $pin
      }
    }
  }
  close $handle
  return $pins
}

proc buffer_antenna_pins {report master} {
  set block [ord::get_db_block]
  set buffer [[ord::get_db] findMaster $master]
  set count 0
  foreach name [antenna_violating_pins $report] {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      utl::error FLW 88 "The antenna report names $name, which is not a pin of this block."
    }
    set net [$iterm getNet]
    set cell [odb::dbInst_create $block $buffer antenna_buffer_[incr count]]
    set load_net [odb::dbNet_create $block antenna_net_$count]
    $iterm disconnect
    $iterm connect $load_net
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $load_net
    $cell setLocation {*}[[$iterm getInst] getLocation]
    $cell setPlacementStatus PLACED
    utl::info FLW 89 "Buffered $name off [$net getName], which broke an antenna rule."
  }
  return $count
}

# SLEW LEFT BY THE REPAIR
# repair_design can leave a pin over its slew limit where the driver has no
# stronger size and the wire is not buffered. On the top at commit 8d84c46
# an o21ai_1, the kit's only o21ai, drove an SRAM's A_MEN over its wire at
# 0.69 ns against the pin's 0.595 ns, in the route stage's parasitics and
# in the final ones alike. Each net that still has a load pin over its
# limit at the slow corner gets a buffer beside its driver, which then
# drives the wire. The pins are read from the timer's violator report.
proc slew_violating_nets {corner} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -corner $corner
  set text [sta::redirect_string_end]
  set nets {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      if {[string match "*VIOLATED*" $line]} {
        utl::error FLW 100 "Unread line in the slew report: $line"
      }
      continue
    }
    set pattern [string map {[ \\[ ] \\]} $name]
    set pin [get_pins -quiet $pattern]
    if {[llength $pin] != 1} {
      set pin [get_ports -quiet $pattern]
    }
    if {[llength $pin] != 1} {
      utl::error FLW 97 "The slew report names $name, which is not one pin or port of this block."
    }
    set net [get_nets -of_objects $pin]
    if {[llength $net] == 1 && [get_full_name $net] ni $nets} {
      lappend nets [get_full_name $net]
    }
  }
  return $nets
}

proc buffer_slew_violations {corner master} {
  set block [ord::get_db_block]
  set count 0
  foreach name [slew_violating_nets $corner] {
    set net [get_nets [string map {[ \\[ ] \\]} $name]]
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      utl::warn FLW 98 "$name is over a slew limit and has no single cell driver; left to sign-off."
      continue
    }
    set driver [sta::sta_to_db_inst [get_cells -of_objects [lindex $drivers 0]]]
    set dbu [$block getDbUnitsPerMicron]
    lassign [$driver getLocation] x y
    incr count
    insert_buffer -net $net -buffer_cell $master -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name slew_buffer_$count -net_name slew_net_$count
    utl::info FLW 99 "Buffered $name beside its driver [$driver getName], with a load pin over its slew limit at $corner."
  }
  return $count
}

read_db $build/6_route.odb
read_corners {slow fast}
set_wire_model
set_wire_rc -clock -layers [split $clock_trunk_layers -]
set_dont_use $dont_use_cells

# ROUTED TIMING
# The SDC is read after the parasitics, so that the port budgets count from
# the clock arrivals of the routed tree.
read_corner_parasitics $build/routed
read_constraints_after_tree constraints/$::env(BLOCK)/func.sdc scan_en
report_corner_timing routed $build/reports/routed.txt

# POST-ROUTE REPAIR
# Extraction moves the clock arrivals that the chain inputs count from, and
# their hold can fall up to 0.06 ns below the estimate of global routing.
# What misses is repaired here and routed again. Note that this routing
# also moves untouched neighbours, clock trunks included, so the route
# stage keeps enough hold margin that nothing is left to do here.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental
check_antennas -report_file $build/reports/routed_antennas.txt
buffer_antenna_pins $build/reports/routed_antennas.txt sg13g2_buf_8
# Slew and capacitance are repaired first, on the extracted parasitics,
# which read higher than the global-route estimate on long nets. A block
# may keep margins here with finish_repair_options, because a buffer
# inserted now is routed again and extracted only by sign-off: in the first
# top at 26 disparities one such buffer still left an SRAM data pin 0.04 ns
# over its slew limit.
if {[info exists finish_repair_options]} {
  repair_design {*}$finish_repair_options
} else {
  repair_design
}
buffer_slew_violations slow sg13g2_buf_4
# A block may keep setup and hold margins of its own here, on extracted
# parasitics.
if {[info exists finish_setup_margin]} {
  repair_timing -setup -setup_margin $finish_setup_margin
} else {
  repair_timing -setup -setup_margin $setup_margin
}
if {[info exists finish_hold_margin]} {
  repair_timing -hold -hold_margin $finish_hold_margin
} else {
  repair_timing -hold -hold_margin $hold_margin
}
# Hold repair adds small buffers, and at the top at commit ee0397e one of
# them left a pass state macro's A_ADDR[8] at 0.70 ns against its 0.595 ns,
# so slew is repaired once more after it.
if {[info exists finish_repair_options]} {
  repair_design {*}$finish_repair_options
} else {
  repair_design
}
buffer_slew_violations slow sg13g2_buf_4

# Cells that the repair left alone are locked while the new ones are
# legalized, so that no routed neighbour moves.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_cell_padding
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The legalizer may put a new cell inside the padding of a locked
# neighbour. It then runs again with every cell free, and the cells that it
# moves are rerouted below.
if {[catch {check_placement} message]} {
  utl::warn FLW 54 "Padding broken after the repair, legalizing all cells: $message"
  detailed_placement
  check_placement -verbose
}

# Nets of new, moved and resized cells lose their wires, so that the
# router connects them again.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  incr changed
  utl::info FLW 53 "Changed [$inst getName] ([[$inst getMaster] getName])."
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
utl::info FLW 52 "Post-route repair changed $changed cells."
if {$changed} {
  # The trunks that kept their wires lie as special wires meanwhile, as in
  # the route stage. Antennas are repaired after the last route
  # (flow/stages/finish_final.tcl), since no session with trunks held may
  # legalize diodes.
  set held [hold_as_special [clock_trunk_nets $clock_ports]]
  detailed_route -verbose 1
  release_special_wires $held FIXED
  utl::info FLW 41 "Detailed routing left [detailed_route_num_drvs] violations."
  if {![design_is_routed]} {
    utl::error FLW 42 "Some nets are not routed."
  }
}

# CHECK ROUTE
# In the block's last routing the trunk wires are made ROUTED, and the
# router runs once more over the whole block and repairs what it then
# sees. The router reads the design once a session and keeps the trunks
# special within it, so this routing, the fill and the final database are
# made in sessions of their own (flow/stages/finish_final.tcl).
write_db $build/6_eco.odb
exec openroad -exit -no_init -no_splash -threads [thread_count] flow/stages/finish_final.tcl >@ stdout 2>@ stderr
