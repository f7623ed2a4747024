# The SDC is read again once the tree exists, because port budgets then
# count from the mean arrival at the registers. The ports in free_ports
# (the scan enable) lose their case analysis, so that shift paths are timed
# and repaired for hold along with the functional ones.
proc read_constraints_after_tree {sdc free_ports} {
  set ::clock_tree_built 1
  read_sdc $sdc
  foreach port $free_ports {
    unset_case_analysis [get_ports $port]
  }
  set_propagated_clock [all_clocks]
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
}

# Setup and hold of each loaded corner, one line each, in ns.
proc report_corner_timing {stage report} {
  set handle [open $report w]
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    set line [format "%s %s: setup WNS %.3f ns, TNS %.3f ns; hold WNS %.3f ns, TNS %.3f ns" $stage $name \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    utl::info FLW 30 $line
    puts $handle $line
  }
  close $handle
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3 >> $report
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 >> $report
  report_clock_skew -digits 3 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}

# A cell of the tree passes the clock on unchanged: one signal input and
# one output (a buffer or an inverter). A clock gate has three inputs and a
# flop more.
proc is_tree_cell {inst} {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

# A cell with no driven net, such as an antenna diode or a dummy load that
# the tree builder adds for balance, is no load of the tree.
proc drives_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# The clock network that enters at port, through buffers, inverters and
# clock gates, as a list of {net parent trunk}. A trunk net feeds tree
# cells only. A net that reaches a gate or a flop leaves the last buffer
# ahead of them, and is no trunk.
proc clock_network {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 31 "No clock port $port."
  }
  set network {}
  set pending [list [list [$bterm getNet] NULL]]
  set seen {}
  while {[llength $pending]} {
    lassign [lindex $pending 0] net parent
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set loads 0
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![drives_net $inst]} {
        continue
      }
      incr loads
      if {[is_tree_cell $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] $net]
          }
        }
      } else {
        incr sinks
        set gated [$inst findITerm GCLK]
        if {$gated ne "NULL" && [[$iterm getMTerm] getName] eq "CLK" && [$gated getNet] ne "NULL"} {
          lappend pending [list [$gated getNet] $net]
        }
      }
    }
    lappend network [list $net $parent [expr {$loads && !$sinks}]]
  }
  return $network
}

# The tree builder hangs a few flops on inner nodes of the tree, whose nets
# the router then treats as leaves and routes on any layer. Each such flop
# gets a buffer of its own, so that the node's net feeds buffers only and
# stays on the trunk layers. The flop is then clocked one stage later,
# nearer to its neighbours at the leaves.
proc buffer_inner_sinks {port buffer} {
  set count 0
  foreach entry [clock_network $port] {
    lassign $entry net parent trunk
    if {$trunk} {
      continue
    }
    set tree_loads 0
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![drives_net $inst]} {
        continue
      }
      if {[is_tree_cell $inst]} {
        incr tree_loads
      } elseif {[$inst findITerm GCLK] eq "NULL"} {
        lappend pins [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
    if {!$tree_loads} {
      continue
    }
    foreach pin $pins {
      incr count
      insert_buffer -buffer_cell $buffer -load_pins $pin \
        -buffer_name inner_sink_buffer_${port}_$count -net_name inner_sink_clock_${port}_$count
    }
  }
  utl::info FLW 32 "Buffered $count flops on inner nodes of the $port tree."
}
