source flow/lib/kit.tcl
# The top's setup also configures scan insertion, which only openroad
# knows. Here it is read for the macro views alone.
proc set_dft_config {args} {}
source flow/dse_top/setup.tcl

set view $::env(VIEW)
set corner $::env(CORNER)
set mode $::env(MODE)
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set macro_cells [list dse_slice $line_sram $state_sram]

# LIBERTY
# The model view times each slice as its Liberty cell, the flat view from
# the slice's own netlist.
read_liberty $kit_liberty($corner)
foreach file $macro_liberty($corner) {
  if {[string match $sram_dir/* $file]} {
    read_liberty $file
  }
}
if {$view eq "model"} {
  read_liberty $::env(SLICE_LIBERTY)
}

# NETLISTS
read_verilog $::env(TOP_NETLIST)
if {$view eq "flat"} {
  read_verilog $::env(SLICE_NETLIST)
}
if {![link_design -no_black_boxes dse_top]} {
  error "dse_top does not link"
}
foreach slice $slices {
  set instance [get_cells -quiet $slice]
  if {![llength $instance] || [get_property $instance ref_name] ne "dse_slice"} {
    error "$slice is not a dse_slice"
  }
  if {[$instance is_leaf] != ($view eq "model")} {
    error "$slice is not linked as the $view view expects"
  }
}

# PARASITICS
read_spef $::env(TOP_SPEF)
if {$view eq "flat"} {
  foreach slice $slices {
    read_spef -path $slice $::env(SLICE_SPEF)
  }
}

# CONSTRAINTS
# Port budgets count from the mean clock arrival at the top's own
# registers, as in the top's sign-off, which leaves macros out. Both views
# must pick the same reference register, so the slices' registers of the
# flat view and the macros of both are taken out of the mean each time
# the SDC sources the sign-off helper.
proc keep_top_registers {command code result operation} {
  if {[file tail [lindex $command end]] ne "sdc.tcl" || [info commands ::clock_arrival::latencies] eq ""} {
    return
  }
  catch {rename ::clock_arrival::all_latencies {}}
  rename ::clock_arrival::latencies ::clock_arrival::all_latencies
  proc ::clock_arrival::latencies {{skip {}}} {
    set found {}
    dict for {clock pins} [all_latencies [concat $skip $::macro_cells]] {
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

sta::worst_slack -max
sta::worst_slack -min
sta::find_requireds

set results [open $::env(RESULTS) w]
puts $results "view\t$view\t$mode\t$corner"
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  puts $results "reference\t$clock\t$pin"
}

# BOUNDARY NETS
# A slice pin is matched between the views by its name. Its paths are
# read at the leaf pins of its net: for an input, the loads inside the
# slice (in the model view the Liberty pin itself), and for an output, the
# loads outside the slice.
proc leaf_pins {pin} {
  set found {}
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_leaf] || [$other is_top_level_port]} {
      lappend found $other
    }
  }
  $pins finish
  return $found
}

proc inside {slice pin} {
  expr {![$pin is_top_level_port] && [string match $slice/* [get_full_name $pin]]}
}

proc ns {seconds} {
  format %.4f [expr {$seconds * 1e9}]
}

# Slack beyond this is OpenSTA's infinity, a path with no check.
set unconstrained 1e-3

proc worst_path {pin side} {
  set path [sta::vertex_worst_slack_path [lindex [$pin vertices] 0] $side]
  if {$path eq "NULL"} {
    return {}
  }
  return $path
}

# The endpoint is found by following, from the pin, the fanout that keeps
# the pin's slack, or else the one of least slack, through wires and
# combinational arcs until a check ends it. Behind a gate whose other input
# is worse, it can name that input's endpoint.
proc endpoint {pin side slack} {
  set vertex [lindex [$pin vertices] 0]
  for {set step 0} {$step < 1000} {incr step} {
    set next {}
    set least $::unconstrained
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] ni {wire combinational}} {
        continue
      }
      set path [sta::vertex_worst_slack_path [$edge to] $side]
      if {$path eq "NULL"} {
        continue
      }
      if {abs([$path slack] - $slack) < 1e-12} {
        set next [$edge to]
        break
      }
      if {[$path slack] < $least} {
        set least [$path slack]
        set next [$edge to]
      }
    }
    $edges finish
    if {$next eq ""} {
      return [get_full_name [$vertex pin]]
    }
    set vertex $next
  }
  error "no endpoint found from [get_full_name $pin]"
}

# The launch point is where the data path starts: a register's output, a
# port, or in the model view the slice's output pin.
proc launch {path} {
  get_full_name [[$path start_path] pin]
}

set boundary_drivers {}
set count 0
foreach slice $slices {
  foreach pin [get_pins $slice/*] {
    set name [regsub {^.*/} [get_full_name $pin] {}]
    if {$name in {clk_core VDD VSS}} {
      continue
    }
    set direction [get_property $pin direction]
    set leaves [leaf_pins $pin]
    set candidates {}
    set driver {}
    foreach leaf $leaves {
      if {[$leaf is_driver]} {
        set driver $leaf
      }
      if {[$leaf is_load] && ($direction eq "input") == [inside $slice $leaf]} {
        lappend candidates $leaf
      }
    }
    if {[llength $candidates]} {
      if {$driver eq ""} {
        error "[get_full_name $pin] has no driver"
      }
      lappend boundary_drivers [get_full_name $driver]
    }

    foreach {side check} {max setup min hold} {
      set worst {}
      set worst_pin {}
      foreach candidate $candidates {
        set path [worst_path $candidate $side]
        if {$path eq ""} {
          continue
        }
        if {$worst eq "" || [$path slack] < [$worst slack]} {
          set worst $path
          set worst_pin $candidate
        }
      }
      if {$worst eq ""} {
        puts $results [join [list pin [get_full_name $pin] $check $direction none] \t]
        continue
      }

      # An output's arrival is read at its driver, for the transition
      # that the worst path carries over the wire.
      if {$direction eq "input"} {
        set arrival [$worst arrival]
      } else {
        if {![regexp {^\S+ \S+ ([v^])(?:max|min) } [$worst tag] -> mark]} {
          error "unread tag [$worst tag]"
        }
        set at_driver [sta::vertex_worst_arrival_path_rf [lindex [$driver vertices] 0] \
          [expr {$mark eq "^" ? "rise" : "fall"}] $side]
        if {$at_driver eq "NULL"} {
          error "no arrival at the driver of [get_full_name $pin]"
        }
        set arrival [$at_driver arrival]
      }
      set slack [$worst slack]
      if {$slack > $unconstrained} {
        puts $results [join [list pin [get_full_name $pin] $check $direction untimed [ns $arrival]] \t]
        continue
      }
      set required [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
      puts $results [join [list pin [get_full_name $pin] $check $direction timed \
        [ns $slack] [ns $arrival] [ns $required] [launch $worst] [endpoint $worst_pin $side $slack]] \t]
    }
    incr count
  }
}

# ANNOTATION
# Every net at a slice pin must carry extracted parasitics in both views,
# or the comparison would measure a missing SPEF.
report_parasitic_annotation -report_unannotated > $::env(ANNOTATION)
set handle [open $::env(ANNOTATION)]
set annotation [read $handle]
close $handle
if {[regexp -all {Found \d+ (?:partially )?unannotated drivers} $annotation] != 2} {
  error "report_parasitic_annotation gave no driver counts"
}
set unannotated 0
foreach line [split $annotation \n] {
  if {[regexp {^ (\S+)$} $line -> name] && $name in $boundary_drivers} {
    puts $results "unannotated\t$name"
    incr unannotated
  }
}

puts $results "done\t$count pins\t$unannotated unannotated"
close $results
