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

# A cell that drives no net, such as an antenna diode or a dummy load that
# the tree builder adds for balance, is no load of the tree. A flip-flop
# is one whether or not its output drives a net, so that spare flip-flops
# are balanced and measured like every other register.
proc is_clock_load {inst} {
  if {[[$inst getMaster] isSequential]} {
    return 1
  }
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
      if {![is_clock_load $inst]} {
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
      if {[$iterm isOutputSignal] || ![is_clock_load $inst]} {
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

# Register clock pins below a clock net, through buffers and clock gates,
# and the net's height: 0 where it drives no buffer or gate, else one more
# than the highest net below it. Results are kept in the dict named by
# cache, keyed by net.
proc clock_subtree {net cache_name registers_name} {
  upvar 1 $cache_name cache $registers_name registers
  if {[dict exists $cache $net]} {
    return [dict get $cache $net]
  }
  set pins {}
  set height 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![is_clock_load $inst]} {
      continue
    }
    set below NULL
    if {[is_tree_cell $inst]} {
      set below [[$inst getFirstOutput] getNet]
    } elseif {[set gated [$inst findITerm GCLK]] ne "NULL"} {
      set below [$gated getNet]
    } else {
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      lappend pins $pin
      dict set registers $pin 1
    }
    if {$below ne "NULL"} {
      lassign [clock_subtree $below cache registers] below_pins below_height
      lappend pins {*}$below_pins
      set height [expr {max($height, $below_height + 1)}]
    }
  }
  dict set cache $net [list $pins $height]
  return [list $pins $height]
}

proc arrival_range {pins} {
  set early 1e30
  set late -1e30
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    set early [expr {min($early, $arrival)}]
    set late [expr {max($late, $arrival)}]
  }
  return [list $early $late]
}

proc worst_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
    }
  }
  return $worst
}

proc resize_cell {inst master} {
  replace_cell [sta::find_instance [$inst getName]] $master
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Whether no pin's arrival lies more than max_rise after its arrival in
# built; an empty max_rise bounds nothing.
proc within_rise {pins built max_rise} {
  if {$max_rise eq ""} {
    return 1
  }
  foreach pin $pins {
    if {[get_property $pin arrival_max_rise] > [dict get $built $pin] + $max_rise} {
      return 0
    }
  }
  return 1
}

# The tree builder sizes every buffer for the strongest case. Each buffer
# is made as small as the sizes list allows, one tree level at a time from
# the leaves up, while the latest register below it stays no later than
# the latest register of the built tree and the slew at its loads within
# slew_limit. A smaller input load speeds up the buffer's parent, and so
# the buffer's siblings; where that puts a register ahead of the built
# tree's earliest, the changed buffers on the same branch go back. Skew
# and insertion delay therefore stay within those of the built tree.
# Estimates come from placement and the loaded corner.
proc downsize_clock_buffers {ports sizes slew_limit {max_rise ""}} {
  set_propagated_clock [all_clocks]
  set cache {}
  set registers {}
  set levels {}
  set parents {}
  foreach port $ports {
    foreach entry [clock_network $port] {
      lassign $entry net parent trunk
      dict set parents $net $parent
      lassign [clock_subtree $net cache registers] pins height
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      # A FIRM buffer belongs to a designed trunk and keeps its size.
      if {[is_tree_cell $inst] && [[$inst getMaster] getName] in $sizes && [$inst getPlacementStatus] ne "FIRM"} {
        dict lappend levels $height [list $inst $net $pins]
      }
    }
  }
  set sink_nets {}
  dict for {net entry} $cache {
    foreach iterm [$net getITerms] {
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {[dict exists $registers $pin]} {
        dict set sink_nets $pin $net
      }
    }
  }
  set register_pins [dict keys $registers]
  estimate_parasitics -placement
  lassign [arrival_range $register_pins] earliest latest
  set built {}
  foreach pin $register_pins {
    dict set built $pin [get_property $pin arrival_max_rise]
  }

  set total 0
  foreach level [lsort -integer [dict keys $levels]] {
    set open [dict get $levels $level]
    foreach size $sizes {
      # Every open buffer larger than size tries it at once.
      set trial {}
      foreach entry $open {
        lassign $entry inst net pins
        set original [[$inst getMaster] getName]
        if {[lsearch -exact $sizes $original] > [lsearch -exact $sizes $size]} {
          resize_cell $inst $size
          lappend trial [list {*}$entry $original]
        }
      }
      if {![llength $trial]} {
        continue
      }
      estimate_parasitics -placement
      set kept {}
      foreach entry $trial {
        lassign $entry inst net pins original
        if {[lindex [arrival_range $pins] 1] <= $latest && [worst_load_slew $net] <= $slew_limit && [within_rise $pins $built $max_rise]} {
          lappend kept $entry
        } else {
          resize_cell $inst $original
        }
      }
      estimate_parasitics -placement

      # Reverting some raises their parents' loads again, so the kept ones
      # are checked until all hold.
      while {1} {
        set revert {}
        set kept_on {}
        foreach entry $kept {
          lassign $entry inst net pins original
          if {[lindex [arrival_range $pins] 1] > $latest || [worst_load_slew $net] > $slew_limit || ![within_rise $pins $built $max_rise]} {
            dict set revert $inst 1
          }
          dict lappend kept_on [input_net $inst] $inst
        }
        foreach pin $register_pins {
          if {[get_property $pin arrival_max_rise] >= $earliest} {
            continue
          }
          set net [dict get $sink_nets $pin]
          while {$net ne "NULL" && ![dict exists $kept_on $net]} {
            set net [dict get $parents $net]
          }
          if {$net ne "NULL"} {
            foreach inst [dict get $kept_on $net] {
              dict set revert $inst 1
            }
          }
        }
        if {![dict size $revert]} {
          break
        }
        set remaining {}
        foreach entry $kept {
          lassign $entry inst net pins original
          if {[dict exists $revert $inst]} {
            resize_cell $inst $original
          } else {
            lappend remaining $entry
          }
        }
        set kept $remaining
        estimate_parasitics -placement
      }
      incr total [llength $kept]
      set done {}
      foreach entry $kept {
        dict set done [lindex $entry 0] 1
      }
      set open [keep_where entry $open {![dict exists $done [lindex $entry 0]]}]
    }
  }
  lassign [arrival_range $register_pins] now_earliest now_latest
  utl::info FLW 33 [format "Downsized %d clock buffers; registers clocked %.3f to %.3f ns, against %.3f to %.3f ns as built." \
    $total $now_earliest $now_latest $earliest $latest]
  set counts {}
  dict for {level entries} $levels {
    foreach entry $entries {
      dict incr counts [[[lindex $entry 0] getMaster] getName]
    }
  }
  set used [keep_where size $sizes {[dict exists $counts $size]}]
  utl::info FLW 34 "Clock buffers by size: [join [lmap size $used {list $size [dict get $counts $size]}] {, }]."
}

# The clock tree path arc of a partition's clock pin in its timing view,
# read from the first of the Liberty files that has the cell, or "".
proc view_latency {files cell pin type} {
  foreach file $files {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp -indices "cell\\s*\\(\\s*\"?$cell\"?\\s*\\)" $text cell_start]} {
      continue
    }
    if {![regexp -indices -start [lindex $cell_start 1] "pin\\s*\\(\\s*\"?$pin\"?\\s*\\)" $text pin_start]} {
      continue
    }
    set text [string range $text [lindex $pin_start 1] end]
    if {[regexp -indices {pin\s*\(} $text next_pin]} {
      set text [string range $text 0 [lindex $next_pin 0]]
    }
    set arc "timing_type\\s*:\\s*$type\\s*;\\s*cell_rise\\s*\\(\\s*scalar\\s*\\)\\s*\\x7b\\s*values\\s*\\(\\s*\"(\[-+0-9.eE\]+)\""
    if {[regexp $arc $text -> value]} {
      return $value
    }
  }
  return ""
}
