source flow/lib/kit.tcl
source flow/lib/names.tcl
source flow/lib/clock.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/$::env(BLOCK)/clock.tcl

set failures 0
proc fail {check message} {
  global failures
  incr failures
  puts "FAIL $check: $message"
}

# Instance names lose the escapes of their brackets.
proc figure {name value unit} {
  puts "figure [string map {\\ {}} $name] $value $unit"
}

# INPUTS
# SPEF=estimate times a database that has no extraction yet on placement
# estimates instead, and SPEF=global on a global route made here with the
# route stage's layer adjustments. SDC may name another mode's constraints.
foreach name {DB CORNER SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL input: $name is not given"
    exit 1
  }
}
set corner $::env(CORNER)
set spef $::env(SPEF)
set sdc constraints/$::env(BLOCK)/func.sdc
if {[info exists ::env(SDC)]} {
  set sdc $::env(SDC)
}
set inputs [list $::env(DB) $sdc]
if {$spef ni {estimate global}} {
  lappend inputs $spef
}
if {[info exists macro_liberty($corner)]} {
  lappend inputs {*}$macro_liberty($corner)
}
foreach path $inputs {
  if {![file exists $path]} {
    puts "FAIL input: $path is missing"
    exit 1
  }
}

# One corner a session, because with several loaded the clock arrivals of
# the partitions' views mix corners.
read_db $::env(DB)
read_corners $corner
if {$spef eq "estimate"} {
  set_wire_model
  set_wire_rc -clock -layers [split $clock_trunk_layers -]
  estimate_parasitics -placement
  puts "parasitics: placement estimates"
} elseif {$spef eq "global"} {
  source flow/lib/route.tcl
  set_wire_model
  set_wire_rc -clock -layers [split $clock_trunk_layers -]
  set_routing_layers -clock $clock_trunk_layers
  set_layer_adjustments {Metal2 0.65 Metal3 0.5} 0.15
  global_route
  estimate_parasitics -global_routing
  puts "parasitics: global route estimates"
} else {
  refuse_name_clashes
  read_spef $spef
  puts "parasitics: $spef"
}

# SPARE CLOCK GATES
# A spare gate's enable is tied low, so the timer sees a constant and no
# clock at the spare flip-flops. For these figures each enable is taken off
# its tie in memory, as a change that ties it high would, so that the
# spares are measured with the other registers. Nothing is written back.
set opened 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_*_clock_gate [$inst getName]]} {
    set enable [$inst findITerm GATE]
    [$enable getNet] setDoNotTouch 0
    $enable disconnect
    $enable connect [odb::dbNet_create [ord::get_db_block] spare_enable_open_[incr opened]]
  }
}
puts "spare clock gates opened for the figures: $opened"

read_constraints_after_tree $sdc {}
puts "corner: $corner"

# CLOCK SINKS
if {![info exists sram_masters]} {
  set sram_masters {}
}
if {![info exists partition_masters]} {
  set partition_masters {}
}

proc is_register {master} {
  set names [lmap mterm [$master getMTerms] {$mterm getName}]
  return [expr {[$master isCore] && "CLK" in $names && ("Q" in $names || "Q_N" in $names)}]
}

# Late arrival of the rising clock at a pin, or "" where no clock arrives.
proc arrival {iterm} {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    return ""
  }
  return $time
}

proc summary {times} {
  set total 0.0
  foreach time $times {
    set total [expr {$total + $time}]
  }
  return [list [tcl::mathfunc::min {*}$times] [expr {$total / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}

proc ns {value} {
  return [format %.3f $value]
}

# Which clock each clock port carries.
set port_clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict lappend port_clocks [get_full_name $source] [get_name $clock]
  }
}

set block [ord::get_db_block]
set register_means {}
foreach port $clock_ports {
  if {![dict exists $port_clocks $port]} {
    fail $port "no clock of $sdc is defined on this port"
    continue
  }
  set clock [lindex [dict get $port_clocks $port] 0]

  # Sinks by kind, with their late arrivals.
  set times [dict create register {} sram {} slice {}]
  set sram_times {}
  set slice_times {}
  set gates 0
  set others 0
  set unclocked 0
  foreach entry [clock_network $port] {
    lassign $entry net parent trunk
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![is_clock_load $inst] || [is_tree_cell $inst]} {
        continue
      }
      set master [$inst getMaster]
      if {[$inst findITerm GCLK] ne "NULL"} {
        incr gates
        continue
      }
      if {[is_register $master]} {
        set kind register
      } elseif {[$master getName] in $sram_masters} {
        set kind sram
      } elseif {[$master getName] in $partition_masters} {
        set kind slice
      } else {
        incr others
        continue
      }
      set time [arrival $iterm]
      if {$time eq ""} {
        if {[incr unclocked] <= 10} {
          fail $clock "no clock arrives at [$inst getName]/[[$iterm getMTerm] getName]"
        }
        continue
      }
      dict lappend times $kind $time
      if {$kind eq "sram"} {
        dict set sram_times [$inst getName] [expr {[dict exists $sram_times [$inst getName]] \
          ? max($time, [dict get $sram_times [$inst getName]]) : $time}]
      } elseif {$kind eq "slice"} {
        dict set slice_times [$inst getName] [list [$master getName] [[$iterm getMTerm] getName] $time]
      }
    }
  }
  puts "clock $clock: [llength [dict get $times register]] registers, [llength [dict get $times sram]] SRAM clock pins,\
    [llength [dict get $times slice]] slice clock pins, $gates clock gates, $others other sinks"
  if {$unclocked} {
    fail $clock "$unclocked sinks in all have no clock arrival"
  }
  if {![llength [dict get $times register]]} {
    fail $clock "the clock reaches no register"
    continue
  }

  # INSERTION DELAY AND SKEW
  set name ${clock}_$corner
  lassign [summary [dict get $times register]] least mean most
  dict set register_means $clock $mean
  figure ${name}_register_insertion_min [ns $least] ns
  figure ${name}_register_insertion_mean [ns $mean] ns
  figure ${name}_register_insertion_max [ns $most] ns
  figure ${name}_register_skew [ns [expr {$most - $least}]] ns
  if {[llength [dict get $times sram]]} {
    lassign [summary [dict get $times sram]] least mean most
    figure ${name}_sram_insertion_min [ns $least] ns
    figure ${name}_sram_insertion_mean [ns $mean] ns
    figure ${name}_sram_insertion_max [ns $most] ns
  }

  # A partition's own tree adds the latency of its timing view. Its
  # registers lie between the view's least and greatest latency (the
  # min and max clock tree path arcs), which count in the spread over
  # every register of the clock.
  set all_least [tcl::mathfunc::min {*}[dict get $times register]]
  set all_most [tcl::mathfunc::max {*}[dict get $times register]]
  if {[dict size $slice_times]} {
    set slice_insertions {}
    dict for {inst entry} $slice_times {
      lassign $entry cell pin time
      set latency [view_latency $macro_liberty($corner) $cell $pin max_clock_tree_path]
      set least_latency [view_latency $macro_liberty($corner) $cell $pin min_clock_tree_path]
      if {$latency eq "" || $least_latency eq ""} {
        fail $clock "the $corner view of $cell lacks a min or max clock tree path arc on $pin"
        continue
      }
      set insertion [expr {$time + $latency}]
      set all_least [expr {min($all_least, $time + $least_latency)}]
      set all_most [expr {max($all_most, $insertion)}]
      lappend slice_insertions $insertion
      puts [format "%s/%s: pin %.3f ns, view latency %.3f ns, insertion %.3f ns" $inst $pin $time $latency $insertion]
      figure ${name}_slice_offset_$inst [ns [expr {$insertion - [dict get $register_means $clock]}]] ns
    }
    if {[llength $slice_insertions]} {
      lassign [summary $slice_insertions] least mean most
      figure ${name}_slice_insertion_min [ns $least] ns
      figure ${name}_slice_insertion_mean [ns $mean] ns
      figure ${name}_slice_insertion_max [ns $most] ns
    }
  }
  figure ${name}_all_register_insertion_min [ns $all_least] ns
  figure ${name}_all_register_insertion_max [ns $all_most] ns
  figure ${name}_all_register_spread [ns [expr {$all_most - $all_least}]] ns

  # SRAMS AHEAD OF THEIR CAPTURE REGISTERS
  # Read data reaches its registers through the capture enable's mux, which
  # synthesis may build from two gates, and through any buffers and hold
  # delay cells that repair adds. The search stops at the first register.
  set capture_levels 2
  dict for {inst_name sram_time} $sram_times {
    set inst [$block findInst $inst_name]
    set pending {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [matches_any [[$iterm getMTerm] getName] $sram_read_pins]} {
        lappend pending [list [$iterm getNet] 0]
      }
    }
    set seen {}
    set captures {}
    while {[llength $pending]} {
      lassign [lindex $pending 0] net level
      set pending [lrange $pending 1 end]
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach load [$net getITerms] {
        set load_inst [$load getInst]
        set load_master [$load_inst getMaster]
        if {![$load isInputSignal] || ![$load_master isCore]} {
          continue
        }
        if {[is_register $load_master]} {
          dict set captures [$load_inst getName] [$load_inst findITerm CLK]
        } else {
          set next_level [expr {[is_tree_cell $load_inst] ? $level : $level + 1}]
          if {$next_level > $capture_levels} {
            continue
          }
          foreach output [$load_inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend pending [list [$output getNet] $next_level]
            }
          }
        }
      }
    }
    if {![dict size $captures]} {
      fail sram "no register captures the read data of $inst_name"
      continue
    }
    set earliest ""
    dict for {capture clock_pin} $captures {
      set time [arrival $clock_pin]
      if {$time ne "" && ($earliest eq "" || $time < $earliest)} {
        set earliest $time
        set earliest_name $capture
      }
    }
    if {$earliest eq ""} {
      fail sram "no clock arrives at the registers that capture $inst_name"
      continue
    }
    set offset [expr {$sram_time - $earliest}]
    puts [format "sram %s: clock %.3f ns, earliest of %d capture registers %.3f ns (%s), lead %.3f ns" \
      [string map {\\ {}} $inst_name] $sram_time [dict size $captures] $earliest [string map {\\ {}} $earliest_name] [expr {-$offset}]]
    figure ${name}_sram_offset_$inst_name [ns $offset] ns
    if {$offset > 0.0} {
      fail sram [format "%s is clocked %.3f ns after %s, one of the %d registers that capture its read data" \
        $inst_name $offset $earliest_name [dict size $captures]]
    }
  }
}

# OPENSTA SKEW
# report_clock_skew fails with -clocks in this OpenSTA, so it reports every
# clock at once.
report_clock_skew -setup -include_internal_latency -digits 3
report_clock_skew -hold -include_internal_latency -digits 3

if {$failures} {
  puts "clock_figures: $failures failures"
  exit 1
}
puts "clock_figures: passed"
