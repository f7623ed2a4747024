source flow/lib/kit.tcl
# The top's setup also configures scan insertion, which only openroad
# knows. Here it is read for the macro views alone.
proc set_dft_config {args} {}
source flow/dse_top/setup.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
set out $::env(OUT_DIR)
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set results [open $out/${mode}_$corner.txt w]

proc note {line} {
  global results
  puts $line
  puts $results $line
  flush $results
}

# LIBERTY
# The slices are timed from their own netlist, so only the kit's cells and
# the SRAM views are read, never the slice's timing model.
read_liberty $kit_liberty($corner)
foreach file $macro_liberty($corner) {
  if {[string match $sram_dir/* $file]} {
    read_liberty $file
  }
}

# NETLISTS
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(SLICE_NETLIST)
if {![link_design -no_black_boxes dse_top]} {
  error "dse_top does not link"
}
foreach slice $slices {
  set instance [get_cells -quiet $slice]
  if {![llength $instance] || [get_property $instance ref_name] ne "dse_slice" || [$instance is_leaf]} {
    error "$slice is not a linked dse_slice netlist"
  }
}

# PARASITICS
read_spef $::env(TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(SLICE_SPEF)
}
report_parasitic_annotation -report_unannotated > $out/annotation_${mode}_$corner.txt
set handle [open $out/annotation_${mode}_$corner.txt]
set annotation [read $handle]
close $handle
set counts [regexp -all -inline {Found (\d+) (?:partially )?unannotated drivers} $annotation]
if {[llength $counts] != 4} {
  error "report_parasitic_annotation gave no driver counts"
}

# A driver whose net reaches no load but antenna diodes, such as an unused
# SRAM output or an input port that the design ignores, has nothing to
# time.
proc has_loads {pin} {
  if {[llength [get_ports -quiet [get_full_name $pin]]]} {
    set net [get_nets -quiet [get_full_name $pin]]
  } else {
    set net [get_nets -quiet -of_objects $pin]
  }
  if {![llength $net]} {
    return 0
  }
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[get_property [get_cells -of_objects $load] ref_name] ne "sg13g2_antennanp"} {
      return 1
    }
  }
  return 0
}

# Drivers stand one to a line, and under a partly annotated driver its
# loads follow, indented further. The balance loads that the tree builder
# adds drive no net, so they are listed although there is nothing to
# annotate.
set unannotated 0
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  if {![llength $pin]} {
    incr unannotated
  } elseif {[has_loads $pin]} {
    incr unannotated
  }
}

# CONSTRAINTS
# The top's port budgets count from the mean clock arrival at its own
# registers, as in its sign-off, where each slice is one Liberty cell.
# Here the slices' registers are loaded too, so they are taken out of the
# mean each time the SDC sources the sign-off helper.
proc keep_top_registers {command code result operation} {
  if {[file tail [lindex $command end]] ne "sdc.tcl" || [info commands ::clock_arrival::latencies] eq ""} {
    return
  }
  catch {rename ::clock_arrival::all_latencies {}}
  rename ::clock_arrival::latencies ::clock_arrival::all_latencies
  proc ::clock_arrival::latencies {{skip {}}} {
    set found {}
    dict for {clock pins} [all_latencies $skip] {
      dict for {pin corners} $pins {
        if {![string match u_slice*/* [sta::get_full_name $pin]]} {
          dict set found $clock $pin $corners
        }
      }
    }
    return $found
  }
}
trace add execution source leave keep_top_registers

set ::clock_tree_built 1
read_sdc constraints/dse_top/$mode.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  note "$mode $corner: $clock port budgets count from $pin"
}

# SUMMARY
set failures {}
if {$unannotated > $::env(MAX_UNANNOTATED)} {
  lappend failures "$unannotated drivers without parasitics, more than $::env(MAX_UNANNOTATED)"
}
set endpoints [sta::endpoint_count]
set line "$mode $corner:"
foreach {side check} {max setup min hold} {
  set worst [sta::worst_slack -$side]
  set violations [sta::endpoint_violation_count $side]
  if {$endpoints == 0 || abs($worst) > 1e6} {
    lappend failures "no $check check was timed"
  } elseif {$worst < 0} {
    lappend failures [format "%s slack %.3f ns" $check $worst]
  }
  append line [format " %s WNS %.3f ns, TNS %.3f ns, %d of %d endpoints failing;" \
    $check $worst [sta::total_negative_slack -$side] $violations $endpoints]
}
note "[string trimright $line {;}], $unannotated drivers unannotated"

# WORST PATHS
set report $out/paths_${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 >> $report

# BOUNDARY PATHS
# These are what the flat run adds over the block runs: the census chain
# from slice to slice, and the paths between top registers and slice
# registers in both directions. Each is listed with its worst setup and
# hold and the number of endpoints below zero.
proc boundary {label through} {
  global failures report
  set line "$::mode $::corner: $label:"
  foreach {side check} {max setup min hold} {
    set ends [find_timing_paths -path_delay $side {*}$through \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {![llength $ends]} {
      lappend failures "$label has no $check path"
      append line " $check none;"
      continue
    }
    set worst 1e30
    set negative 0
    foreach end $ends {
      set slack [sta::time_sta_ui [$end slack]]
      set worst [expr {min($worst, $slack)}]
      if {$slack < 0} {
        incr negative
      }
    }
    if {$worst < 0} {
      lappend failures [format "%s %s slack %.3f ns" $label $check $worst]
    }
    append line [format " %s worst %.3f ns, %d of %d endpoints below zero;" $check $worst $negative [llength $ends]]
    set handle [open $report a]
    puts $handle "\n$label, $check"
    close $handle
    report_checks -path_delay $side {*}$through -group_path_count 2 -format full_clock_expanded \
      -fields {slew cap input_pins fanout} -digits 3 >> $report
  }
  note [string trimright $line {;}]
}

# A chain_in pin is driven only by the west neighbour's chain_out, so the
# hop is found through it alone. A second -through on the same top net
# would match nothing.
foreach west [lrange $slices 0 end-1] east [lrange $slices 1 end] {
  boundary "chain $west -> $east" [list -through [get_pins $east/chain_in_*]]
}

# The first slice's chain_in comes from the top's broadcast registers.
set inputs [get_pins u_slice0/chain_in_*]
set outputs {}
foreach slice $slices {
  foreach pin [get_pins $slice/*] {
    set name [regsub {^.*/} [get_full_name $pin] {}]
    if {[string match chain_* $name] || $name eq "clk_core"} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
}
boundary "top -> slices" [list -through $inputs]
boundary "slices -> top" [list -through $outputs]

foreach failure $failures {
  note "FAIL $mode $corner: $failure"
}
note "SESSION [expr {[llength $failures] ? "FAIL" : "PASS"}] $mode $corner"
close $results
