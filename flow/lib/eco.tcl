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
