source flow/lib/kit.tcl
source flow/lib/clock.tcl
source flow/lib/route.tcl
source flow/$::env(BLOCK)/clock.tcl

set path $::env(DB)
if {![file exists $path]} {
  puts "FAIL input: $path is missing"
  exit 1
}
read_db $path
set trunk_layers [split $clock_trunk_layers -]
set failures 0
proc percent {part whole} {
  return [expr {100.0 * $part / $whole}]
}

# ROUTED LENGTHS
# Length of each net of the clock network, and the part on the trunk layers.
# The clock to measure: CLOCK, or the block's main clock port.
if {[info exists ::env(CLOCK)]} {
  set clock_port $::env(CLOCK)
}
set network [clock_network $clock_port]
set parents {}
foreach entry $network {
  lassign $entry net parent trunk
  set length 0
  set on_layers 0
  dict for {layer value} [wire_layer_lengths $net] {
    incr length $value
    if {$layer in $trunk_layers} {
      incr on_layers $value
    }
  }
  dict set lengths $net [list $length $on_layers]
  dict set parents $net $parent
}

# TRUNK NETS
# One line per net. A net that lies within one routing cell gets no global
# route, so it may stay on the lower layers however short it is.
puts [format "%-52s %10s %10s %6s" net "length um" "[join $trunk_layers +] um" share]
set trunk_nets 0
set total 0
set total_on_layers 0
set below 0
set named {}
foreach entry $network {
  lassign $entry net parent trunk
  if {$trunk} {
    lappend named [list [$net getName] $net]
  }
}
foreach entry [lsort -dictionary -index 0 $named] {
  lassign $entry name net
  incr trunk_nets
  lassign [dict get $lengths $net] length on_layers
  if {!$length} {
    puts "FAIL $name: no routed wire"
    incr failures
    continue
  }
  set mark ""
  if {$on_layers < $clock_trunk_share * $length} {
    set mark "  below"
    incr below
  }
  puts [format "%-52s %10.1f %10.1f %5.1f%%%s" $name [ord::dbu_to_microns $length] \
    [ord::dbu_to_microns $on_layers] [percent $on_layers $length] $mark]
  incr total $length
  incr total_on_layers $on_layers
}
if {!$trunk_nets} {
  puts "FAIL input: $clock_port has no trunk net"
  exit 1
}

# TRUNKS
# Each trunk runs from the clock port to a last buffer, whose output net
# reaches gates or flops, and is judged over all its nets.
set trunks 0
set worst 1.0
set worst_net ""
foreach entry $network {
  lassign $entry net parent trunk
  if {$trunk || $parent eq "NULL"} {
    continue
  }
  set length 0
  set on_layers 0
  for {set step $parent} {$step ne "NULL"} {set step [dict get $parents $step]} {
    lassign [dict get $lengths $step] step_length step_on_layers
    incr length $step_length
    incr on_layers $step_on_layers
  }
  incr trunks
  set share [expr {$length ? double($on_layers) / $length : 0.0}]
  if {$share < $worst} {
    set worst $share
    set worst_net [$net getName]
  }
  if {$share < $clock_trunk_share} {
    puts [format "FAIL trunk to %s: %.1f%% of %.1f um on %s" [$net getName] [percent $on_layers [expr {max($length, 1)}]] \
      [ord::dbu_to_microns $length] [join $trunk_layers +]]
    incr failures
  }
}

if {!$total} {
  puts "FAIL input: no trunk net of $clock_port is routed"
  exit 1
}
puts [format "trunks %d, worst %.1f%% (to %s)" $trunks [expr {100 * $worst}] $worst_net]
puts [format "trunk nets %d, %d below %.0f%% alone" $trunk_nets $below [expr {100 * $clock_trunk_share}]]
set share [expr {double($total_on_layers) / $total}]
puts [format "total %.1f um, %.1f um on %s, %.1f%%" [ord::dbu_to_microns $total] \
  [ord::dbu_to_microns $total_on_layers] [join $trunk_layers +] [expr {100 * $share}]]
puts [format "FIGURE clock_trunk_share_pct %.1f" [expr {100 * $share}]]
if {$share < $clock_trunk_share} {
  puts [format "FAIL total: %.1f%% is below %.0f%%" [expr {100 * $share}] [expr {100 * $clock_trunk_share}]]
  incr failures
}
if {$failures} {
  puts "clock_trunk_share: $failures failures"
  exit 1
}
puts "clock_trunk_share: passed"
