source flow/lib/kit.tcl
source flow/lib/names.tcl
source flow/lib/pins.tcl
source flow/lib/placement.tcl
source flow/lib/grid.tcl
set build $::env(BUILD)
source flow/$::env(BLOCK)/setup.tcl
source flow/$::env(BLOCK)/clock.tcl

read_db $build/2_place.odb
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_1]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

proc add_buffer {name net_in net_out x y} {
  global block buffer_master
  set inst [odb::dbInst_create $block $buffer_master $name]
  [$inst findITerm A] connect $net_in
  [$inst findITerm X] connect $net_out
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc port_location {name} {
  global block
  set box [[$block findBTerm $name] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# SCAN FLOPS
# Chains hold one clock domain each. A scan flop belongs to the clock port
# that reaches its clock pin, straight or through clock gates.
proc clock_port_of {inst} {
  global clock_nets
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[dict exists $clock_nets $net]} {
      return [dict get $clock_nets $net]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "GCLK"} {
      return ""
    }
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  return ""
}

set clock_nets {}
foreach group $scan_groups {
  set port [lindex $group 0]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 24 "No clock port $port for a scan group."
  }
  dict set clock_nets [$bterm getNet] $port
}
set domain_flops {}
set foreign {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  # Spare flip-flops stay out of the chains, with their inputs tied.
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
    continue
  }
  set port [clock_port_of $inst]
  if {$port eq ""} {
    lappend foreign [$inst getName]
    continue
  }
  set box [$inst getBBox]
  dict lappend domain_flops $port [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] $inst]
}
if {[llength $foreign]} {
  utl::error FLW 20 "[llength $foreign] scan flops are clocked by no port of a scan group, first [lindex $foreign 0]."
}
utl::info FLW 134 "$spare_flops spare flip-flops left out of the scan chains."

# CHAIN ORDER
# Each domain's flops are cut into one vertical band per chain with equal
# flop counts. Each band is cut again into an even number of strips about
# scan_strip_width wide, which the chain runs through north and south in
# turn, row by row in alternating directions. Both ends of a chain then lie
# near the scan ports on the south edge.
proc order_band {band} {
  global scan_strip_width row_height
  set width [ord::dbu_to_microns [expr {[lindex $band end 0] - [lindex $band 0 0]}]]
  set strip_count [expr {2 * max(1, round($width / $scan_strip_width / 2))}]
  set order {}
  for {set strip 0} {$strip < $strip_count} {incr strip} {
    set first [expr {$strip * [llength $band] / $strip_count}]
    set last [expr {($strip + 1) * [llength $band] / $strip_count - 1}]
    set rows {}
    foreach flop [lrange $band $first $last] {
      dict lappend rows [expr {[lindex $flop 1] / $row_height}] $flop
    }
    set direction [expr {$strip % 2 ? "decreasing" : "increasing"}]
    set row_number 0
    foreach row [lsort -integer -$direction [dict keys $rows]] {
      set sense [expr {$row_number % 2 ? "decreasing" : "increasing"}]
      foreach flop [lsort -integer -$sense -index 0 [dict get $rows $row]] {
        lappend order [lindex $flop 2]
      }
      incr row_number
    }
  }
  return $order
}

# A chain must not end on a synchronizer's first stage, whose input comes
# from another clock domain. The last other flop moves to the end instead.
proc end_off_synchronizer {order} {
  global sync_first_stage
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![regexp $sync_first_stage [[lindex $order $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    utl::error FLW 25 "A chain holds synchronizer first stages only."
  }
  if {$index < [llength $order] - 1} {
    set flop [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $flop
    utl::info FLW 26 "Moved [$flop getName] to the end of its chain, ahead of a synchronizer's first stage."
  }
  return $order
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set chains {}
set flop_count 0
foreach group $scan_groups {
  lassign $group port chain_count first_index
  if {![dict exists $domain_flops $port]} {
    utl::error FLW 27 "No scan flop is clocked by $port."
  }
  set flops [lsort -integer -index 0 [dict get $domain_flops $port]]
  set count [llength $flops]
  incr flop_count $count
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set band [lrange $flops [expr {$chain * $count / $chain_count}] [expr {($chain + 1) * $count / $chain_count - 1}]]
    if {[llength $band] > $scan_max_length} {
      utl::error FLW 21 "Chain [expr {$first_index + $chain}] would hold [llength $band] flops, more than $scan_max_length."
    }
    lappend chains [expr {$first_index + $chain}] $port [end_off_synchronizer [order_band $band]]
  }
}

# SCAN ENABLE
# One port buffer drives every flop, clock gate and partition, and
# repair_design below builds its tree.
set scan_en_net [[$block findBTerm scan_en] getNet]
set scan_en_tree [odb::dbNet_create $block scan_en_tree]
foreach iterm [$scan_en_net getITerms] {
  $iterm disconnect
  $iterm connect $scan_en_tree
}
add_buffer scan_en_input $scan_en_net $scan_en_tree {*}[port_location scan_en]
foreach {index port chain} $chains {
  foreach inst $chain {
    [$inst findITerm SCE] connect $scan_en_tree
  }
}

# The RTL ties the scan outputs low until the chains exist. The tie and
# the port buffer after it go, and a buffer beside the port drives it from
# the chain's last flop.
proc drive_scan_out {index net} {
  global block
  set scan_out "scan_out\[$index\]"
  set bterm [$block findBTerm $scan_out]
  if {$bterm eq "NULL"} {
    utl::error FLW 28 "No port $scan_out."
  }
  set port_net [$bterm getNet]
  set driven $port_net
  while {[set driver [driver_of $driven]] ne "NULL"} {
    set inst [$driver getInst]
    set input [$inst findITerm A]
    set input_net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    if {$driven ne $port_net} {
      odb::dbNet_destroy $driven
    }
    if {$input_net eq "NULL" || [load_count $input_net] || [llength [$input_net getBTerms]]} {
      break
    }
    set driven $input_net
  }
  if {[llength [$port_net getITerms]]} {
    utl::error FLW 28 "$scan_out still has loads or drivers after its tie was removed."
  }
  add_buffer scan_out_output_$index $net $port_net {*}[port_location $scan_out]
}

# STITCHING
set listing [open $build/scan_chains.txt w]
set total_length 0
foreach {index port chain} $chains {
  set scan_in "scan_in\[$index\]"
  if {[$block findBTerm $scan_in] eq "NULL"} {
    utl::error FLW 28 "No port $scan_in."
  }
  set net [odb::dbNet_create $block scan_chain_${index}_in]
  add_buffer scan_in_input_$index [[$block findBTerm $scan_in] getNet] $net {*}[port_location $scan_in]
  set previous ""
  foreach inst $chain {
    [$inst findITerm SCD] connect $net
    set output [$inst findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_scan]
      $output connect $net
    }
    if {$previous ne ""} {
      lassign [$previous getLocation] from_x from_y
      lassign [$inst getLocation] to_x to_y
      set total_length [expr {$total_length + abs($to_x - $from_x) + abs($to_y - $from_y)}]
    }
    set previous $inst
    puts $listing "$index [$inst getName]"
  }
  drive_scan_out $index $net
  utl::info FLW 22 "Chain $index ($port): [llength $chain] flops from $scan_in to scan_out\[$index\]."
}

# Whether a net comes from the port, straight or through buffers.
proc reaches_port {net port} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# PARTITION CHAINS
# A partition's chains run from the top's scan inputs, which the RTL wires
# to its scan_in pins, to its scan_out pins, which the top's scan outputs
# now take. The listing names the partition's chain, which its own listing
# details.
foreach {inst_name first_index} $scan_partitions {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 29 "No partition $inst_name."
  }
  for {set chain 0} {$chain < $partition_chains} {incr chain} {
    set index [expr {$first_index + $chain}]
    if {![reaches_port [[$inst findITerm "scan_in\[$chain\]"] getNet] "scan_in\[$index\]"]} {
      utl::error FLW 29 "$inst_name/scan_in\[$chain\] is not wired to scan_in\[$index\]."
    }
    set output [$inst findITerm "scan_out\[$chain\]"]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block ${inst_name}_scan_out_$chain]
      $output connect $net
    }
    drive_scan_out $index $net
    puts $listing "$index $inst_name $chain"
    utl::info FLW 22 "Chain $index: $inst_name chain $chain from scan_in\[$index\] to scan_out\[$index\]."
  }
}
close $listing
utl::info FLW 23 [format "%d flops in %d chains of this level, %.0f um of flop-to-flop distance." \
  $flop_count [expr {[llength $chains] / 3}] [ord::dbu_to_microns $total_length]]

# REPAIR
# scan_en stays free here, so that its tree is built like any other net.
read_corners slow
set_wire_model
set_dont_use $dont_use_cells
read_sdc constraints/$::env(BLOCK)/func.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design

set_cell_padding
detailed_placement
check_placement -verbose

# SUPPLY
global_connect
check_supply_pins

report_design_area
refuse_name_clashes
write_db $build/3_scan.odb
