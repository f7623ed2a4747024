source flow/lib/kit.tcl
source flow/lib/placement.tcl
source flow/lib/grid.tcl
source flow/lib/clock.tcl
source flow/lib/route.tcl
set build $::env(BUILD)
set start $::env(START)
source flow/dse_top/setup.tcl
source flow/dse_top/clock.tcl

read_db $start/final.odb
read_corners {slow fast}
set_wire_model
set_wire_rc -clock -layers [split $clock_trunk_layers -]
set_dont_use $dont_use_cells
read_constraints_after_tree constraints/dse_top/func.sdc scan_en

set block [ord::get_db_block]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# START STATE
# Each net's wire is summed up by its entry count and box, so that the nets
# that the router touches beyond the changed ones can be listed.
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  set entries [$wire count]
  set signature [list $entries]
  for {set index 0} {$index < $entries} {incr index [expr {max(1, $entries / 16)}]} {
    lappend signature [$wire getData $index]
  }
  return $signature
}

set start_wires {}
foreach net [$block getNets] {
  dict set start_wires [$net getName] [wire_signature $net]
}
proc fill_count {} {
  global fill_cells
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} {
      incr count
    }
  }
  return $count
}
set start_cells [llength [$block getInsts]]
set start_fill [fill_count]

# REGISTERS OF THE CHANGE
# Found by name, which synthesis gives every register and the layout keeps.
proc find_register {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 120 "[llength $found] cells match $pattern, not one."
  }
  return [lindex $found 0]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  utl::error FLW 121 "[$inst getName] drives no net."
}

set bits 16
for {set bit 0} {$bit < $bits} {incr bit} {
  set count_flop($bit) [find_register "^u_ahb_regs\\.drop_count\\\\\\\[$bit\\\\\\\]\\\$"]
  if {[[$count_flop($bit) getMaster] findMTerm SCD] eq "NULL"} {
    utl::error FLW 122 "[$count_flop($bit) getName] is no scan flop."
  }
  set count_net($bit) [output_net $count_flop($bit)]
  set next_net($bit) [[$count_flop($bit) findITerm D] getNet]
}
set read_flop [find_register {^u_ahb_regs\.read_phase\$}]
for {set bit 0} {$bit < 3} {incr bit} {
  set index_flop($bit) [find_register "^u_ahb_regs\\.phase_index\\\\\\\[$bit\\\\\\\]\\\$"]
}

# Each flop's D net drives the flop alone, or the change would alter other
# logic.
for {set bit 0} {$bit < $bits} {incr bit} {
  set loads [lmap iterm [$next_net($bit) getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1} {
    utl::error FLW 123 "[$next_net($bit) getName] has [llength $loads] loads, not the count flop alone."
  }
}

# The global router follows the netlist edits from here, and routes the
# nets that they touch when the edits end.
set_layer_adjustments {Metal2 0.65 Metal3 0.5} 0.15
global_route -start_incremental

# NEW LOGIC
# The release 1.1 cone stays and gives the count plus a drop. The new gates
# take it to the flops as
#   next = clear_n & (old | full),  bit 0: clear_n ? that : drop,
# where clear_n is low in the data phase of an accepted read of DROP_COUNT,
# full is high at 65,535, and drop = old[0] ^ count[0].
# Fanout keeps to the kit's limit of 8. The count bits are grouped by place,
# and each group has its own clear buffer and its own hold gate.
set new_cells {}
set new_nets {}
set reconnected {}

proc new_net {name} {
  global new_nets
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  lappend new_nets $net
  return $net
}

proc new_cell {name master connections} {
  global new_cells reconnected
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} {
    utl::error FLW 124 "Cannot create $name of $master."
  }
  foreach {pin net} $connections {
    [$cell findITerm $pin] connect $net
    if {[lsearch -exact $::new_nets $net] < 0 && $net ni $reconnected} {
      lappend reconnected $net
    }
  }
  lappend new_cells $cell
  return $cell
}

proc place_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_place {places} {
  set x 0
  set y 0
  foreach place $places {
    incr x [lindex $place 0]
    incr y [lindex $place 1]
  }
  set n [llength $places]
  return [list [expr {$x / $n}] [expr {$y / $n}]]
}

# Groups of bits: clusters that lie more than 40 um apart in y, cut into
# runs of at most six along x.
set by_y [lsort -integer -index 1 [lmap bit [lsearch -all [lrepeat $bits x] x] {list $bit [lindex [place_of $count_flop($bit)] 1] [lindex [place_of $count_flop($bit)] 0]}]]
set clusters {}
set cluster {}
set last_y {}
foreach entry $by_y {
  if {$last_y ne "" && [lindex $entry 1] - $last_y > [ord::microns_to_dbu 40]} {
    lappend clusters $cluster
    set cluster {}
  }
  lappend cluster $entry
  set last_y [lindex $entry 1]
}
lappend clusters $cluster
set groups {}
foreach cluster $clusters {
  set members [lmap entry [lsort -integer -index 2 $cluster] {lindex $entry 0}]
  set runs [expr {([llength $members] + 5) / 6}]
  set size [expr {([llength $members] + $runs - 1) / $runs}]
  for {set first 0} {$first < [llength $members]} {incr first $size} {
    lappend groups [lrange $members $first [expr {$first + $size - 1}]]
  }
}
utl::info FLW 125 "Count bits in groups [join [lmap group $groups {join $group ,}] { }]."

set targets {}

# clear of an accepted read of DROP_COUNT (index 7) in its data phase
# The groups lie up to 300 um apart, further than the kit's only nand4 can
# drive within the slew limit (1.37 ns against 1.0 ns in the change's
# second run), so a buffer beside it drives the groups.
# read_phase and phase_index start the AHB-Lite read paths to hrdata, so
# each feeds the decode through a buffer beside its flop, which keeps the
# load on those paths to one small input. Tapped directly, they lost 0.145
# ns of output margin in the change's eighth run.
set taps {}
foreach {name flop} [list read_phase $read_flop phase_index_0 $index_flop(0) phase_index_1 $index_flop(1) phase_index_2 $index_flop(2)] {
  set tap_net [new_net eco1_n_tap_$name]
  set cell [new_cell eco1_tap_$name sg13g2_buf_1 [list A [output_net $flop] X $tap_net]]
  dict set targets $cell [place_of $flop]
  lappend taps $tap_net
}
set decode_net [new_net eco1_n_clear_decode]
set clear_root [new_net eco1_n_clear_n]
set decode_cell [new_cell eco1_clear sg13g2_nand4_1 [list A [lindex $taps 0] B [lindex $taps 1] C [lindex $taps 2] D [lindex $taps 3] Y $decode_net]]
set root_cell [new_cell eco1_clear_buffer sg13g2_buf_4 [list A $decode_net X $clear_root]]
set group_places {}
foreach group $groups {
  lappend group_places [mean_place [lmap bit $group {place_of $count_flop($bit)}]]
}
dict set targets $decode_cell [mean_place [concat [lmap flop [list $read_flop $index_flop(0) $index_flop(1) $index_flop(2)] {place_of $flop}] $group_places]]
dict set targets $root_cell [dict get $targets $decode_cell]

# 65,535 in the count
set quads [lmap entry $by_y {lindex $entry 0}]
set full_inputs {}
for {set quad 0} {$quad < 4} {incr quad} {
  set members [lrange $quads [expr {4 * $quad}] [expr {4 * $quad + 3}]]
  set net [new_net eco1_n_full_n_$quad]
  set cell [new_cell eco1_full_$quad sg13g2_nand4_1 [list A $count_net([lindex $members 0]) B $count_net([lindex $members 1]) \
    C $count_net([lindex $members 2]) D $count_net([lindex $members 3]) Y $net]]
  dict set targets $cell [mean_place [lmap bit $members {place_of $count_flop($bit)}]]
  lappend full_inputs $net
}
# A buffer drives the groups, as for the clear.
set full_raw [new_net eco1_n_full_decode]
set full_net [new_net eco1_n_full]
set full_cell [new_cell eco1_full sg13g2_nor4_1 [list A [lindex $full_inputs 0] B [lindex $full_inputs 1] C [lindex $full_inputs 2] D [lindex $full_inputs 3] Y $full_raw]]
dict set targets $full_cell [mean_place [concat [lmap cell [lrange $new_cells 6 9] {dict get $targets $cell}] $group_places]]
set cell [new_cell eco1_full_buffer sg13g2_buf_4 [list A $full_raw X $full_net]]
dict set targets $cell [dict get $targets $full_cell]

# per group: clear buffer, hold gate and next-state gates
set group_index 0
foreach group $groups place $group_places {
  set clear_net [new_net eco1_n_clear_n_$group_index]
  set cell [new_cell eco1_clear_buffer_$group_index sg13g2_buf_2 [list A $clear_root X $clear_net]]
  dict set targets $cell $place
  set hold_net [new_net eco1_n_hold_$group_index]
  set cell [new_cell eco1_hold_$group_index sg13g2_and2_1 [list A $full_net B $clear_net X $hold_net]]
  dict set targets $cell $place
  foreach bit $group {
    set old_net $next_net($bit)
    [$count_flop($bit) findITerm D] disconnect
    if {$bit == 0} {
      set kept_net [new_net eco1_n_kept_0]
      set drop_net [new_net eco1_n_drop]
      set cell [new_cell eco1_next_0 sg13g2_a21o_1 [list A1 $old_net A2 $clear_net B1 $hold_net X $kept_net]]
      dict set targets $cell [place_of $count_flop(0)]
      set cell [new_cell eco1_drop sg13g2_xor2_1 [list A $old_net B $count_net(0) X $drop_net]]
      dict set targets $cell [place_of $count_flop(0)]
      set d_net [new_net eco1_n_next_0]
      set cell [new_cell eco1_next_select_0 sg13g2_mux2_1 [list A0 $drop_net A1 $kept_net S $clear_net X $d_net]]
      dict set targets $cell [place_of $count_flop(0)]
    } else {
      set d_net [new_net eco1_n_next_$bit]
      set cell [new_cell eco1_next_$bit sg13g2_a21o_1 [list A1 $old_net A2 $clear_net B1 $hold_net X $d_net]]
      dict set targets $cell [place_of $count_flop($bit)]
    }
    [$count_flop($bit) findITerm D] connect $d_net
  }
  incr group_index
}
foreach net $new_nets {
  set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
  if {$loads < 1 || $loads > 8} {
    utl::error FLW 126 "[$net getName] has $loads loads."
  }
}
utl::info FLW 127 "Added [llength $new_cells] cells and [llength $new_nets] nets, and reconnected [llength $reconnected] nets."

# PLACEMENT
# Every start cell stays where it is. A new cell takes a run of sites held
# by fill alone, nearest its target, and the fill there gives way. Fill that
# touches a padding site (one site each side of a scan flop or a cell of
# four or more inputs) never gives way, and a padded new cell keeps a
# free site each side of its own, so no new cell breaks the padding rule.
set_cell_padding
set padded [padded_masters]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set search_x [ord::microns_to_dbu 60]
set search_y [ord::microns_to_dbu 40]

set window_x_low [expr {2 ** 31}]
set window_y_low [expr {2 ** 31}]
set window_x_high 0
set window_y_high 0
dict for {cell place} $targets {
  lassign $place x y
  set window_x_low [expr {min($window_x_low, $x - $search_x)}]
  set window_x_high [expr {max($window_x_high, $x + $search_x)}]
  set window_y_low [expr {min($window_y_low, $y - $search_y)}]
  set window_y_high [expr {max($window_y_high, $y + $search_y)}]
}

# rows in the window, and the cells in each as {first_site last_site inst}
# Rows are cut by the macros, so sites count from the core's left edge,
# on which every row starts a whole number of sites.
set core [$block getCoreArea]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < $window_y_low || [$box yMin] > $window_y_high} {
    continue
  }
  if {([$box xMin] - [$core xMin]) % $site_width} {
    utl::error FLW 132 "Row [$row getName] starts off the site grid."
  }
  dict set rows [$box yMin] [list $row [$core xMin] [$core xMax]]
}
set occupants {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![dict exists $rows [$box yMin]] || [$box xMax] < $window_x_low || [$box xMin] > $window_x_high} {
    continue
  }
  set row_x [lindex [dict get $rows [$box yMin]] 1]
  dict lappend occupants [$box yMin] [list [expr {([$box xMin] - $row_x) / $site_width}] \
    [expr {([$box xMax] - $row_x) / $site_width - 1}] $inst]
}

# Per row, each site's holder: "F inst" for fill that may give way, "L" for
# logic, padding or fill that must stay, and no entry for an empty site,
# which is taken for blocked.
set holders {}
dict for {y entries} $occupants {
  set sites {}
  set padding_sites {}
  foreach entry $entries {
    lassign $entry first last inst
    set master [[$inst getMaster] getName]
    if {$master in $padded} {
      dict set padding_sites [expr {$first - 1}] 1
      dict set padding_sites [expr {$last + 1}] 1
    }
  }
  foreach entry $entries {
    lassign $entry first last inst
    set kind L
    if {[[$inst getMaster] getName] in $fill_cells} {
      set kind F
      for {set site $first} {$site <= $last} {incr site} {
        if {[dict exists $padding_sites $site]} {
          set kind L
        }
      }
    }
    for {set site $first} {$site <= $last} {incr site} {
      dict set sites $site [list $kind $inst]
    }
  }
  dict set holders $y $sites
}

# Wires on Metal1 and Metal2 and every via, per row, as x spans. A new cell
# never lies under one, so the router reaches its pins without moving a
# net, and every other net can be held as it is. With cells under clock
# wires the router was left with eight shorts on Metal2, and with cells
# under signal wires it rerouted the nets over them, two of them on the
# worst AHB-Lite paths of hclk.
set wire_spans {}
set wire_margin [ord::microns_to_dbu 0.3]
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
    continue
  }
  set boxes [lmap iterm [$net getITerms] {[$iterm getInst] getBBox}]
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  set x_low [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set x_high [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y_low [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set y_high [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  if {$x_high < $window_x_low || $x_low > $window_x_high || $y_high < $window_y_low || $y_low > $window_y_high} {
    continue
  }
  $path_iterator begin [$net getWire]
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia] && [[$path_shape cget -layer] getName] ni {Metal1 Metal2}} {
        continue
      }
      if {[$shape xMax] < $window_x_low || [$shape xMin] > $window_x_high} {
        continue
      }
      foreach y [dict keys $rows] {
        if {[$shape yMin] < $y + $row_height && [$shape yMax] > $y} {
          dict lappend wire_spans $y [list [expr {[$shape xMin] - $wire_margin}] [expr {[$shape xMax] + $wire_margin}]]
        }
      }
    }
  }
}

proc under_wire {y x_low x_high} {
  global wire_spans
  if {![dict exists $wire_spans $y]} {
    return 0
  }
  foreach span [dict get $wire_spans $y] {
    if {[lindex $span 0] < $x_high && [lindex $span 1] > $x_low} {
      return 1
    }
  }
  return 0
}

set removed_fill {}
set placed 0
foreach cell $new_cells {
  set master [$cell getMaster]
  set width [expr {[$master getWidth] / $site_width}]
  set pad [expr {[$master getName] in $padded ? 1 : 0}]
  lassign [dict get $targets $cell] target_x target_y
  set best {}
  dict for {y sites} $holders {
    lassign [dict get $rows $y] row row_x row_x_high
    if {abs($y - $target_y) > $search_y} {
      continue
    }
    set first_site [expr {max(0, ($target_x - $search_x - $row_x) / $site_width)}]
    set last_site [expr {min(($row_x_high - $row_x) / $site_width - $width, ($target_x + $search_x - $row_x) / $site_width)}]
    for {set site $first_site} {$site <= $last_site} {incr site} {
      set free 1
      set fills {}
      for {set s [expr {$site - $pad}]} {$s < $site + $width + $pad} {incr s} {
        if {![dict exists $sites $s] || [lindex [dict get $sites $s] 0] ne "F"} {
          set free 0
          break
        }
        if {$s >= $site && $s < $site + $width} {
          set fill [lindex [dict get $sites $s] 1]
          if {$fill ni $fills} {
            lappend fills $fill
          }
        }
      }
      if {!$free} {
        continue
      }
      set x [expr {$row_x + $site * $site_width}]
      if {[under_wire $y $x [expr {$x + [$master getWidth]}]]} {
        continue
      }
      set cost [expr {abs($x + [$master getWidth] / 2 - $target_x) + abs($y - $target_y) + [llength $fills] * [ord::microns_to_dbu 2]}]
      if {![llength $best] || $cost < [lindex $best 0]} {
        set best [list $cost $y $site $x $fills]
      }
    }
  }
  if {![llength $best]} {
    set kinds {}
    dict for {y sites} $holders {
      if {abs($y - $target_y) <= $search_y} {
        dict for {s holder} $sites {
          dict incr kinds [lindex $holder 0]
        }
      }
    }
    utl::warn FLW 131 "Target [ord::dbu_to_microns $target_x] [ord::dbu_to_microns $target_y] um, window sites: $kinds, rows [dict size $holders]."
    utl::error FLW 128 "No free sites for [$cell getName] within the search window."
  }
  lassign $best cost y site x fills
  lassign [dict get $rows $y] row
  set sites [dict get $holders $y]
  foreach fill $fills {
    foreach s [dict keys $sites] {
      if {[lindex [dict get $sites $s] 1] eq $fill} {
        dict set sites $s [list E {}]
      }
    }
    lappend removed_fill [$fill getName]
    odb::dbInst_destroy $fill
  }
  # The cell's own sites are logic from now on, and a padded cell's side
  # sites stay fill, or empty for the refill.
  for {set s $site} {$s < $site + $width} {incr s} {
    dict set sites $s [list L $cell]
  }
  if {$pad} {
    foreach s [list [expr {$site - 1}] [expr {$site + $width}]] {
      dict set sites $s [list L {}]
    }
  }
  dict set holders $y $sites
  $cell setOrient [$row getOrient]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  incr placed
  utl::info FLW 129 [format "%s (%s) at %.2f %.2f um, %.1f um from its target, in place of %d fill cells." [$cell getName] \
    [$master getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns [expr {abs($x - $target_x) + abs($y - $target_y)}]] [llength $fills]]
}
utl::info FLW 130 "Placed $placed new cells; [llength $removed_fill] fill cells gave way."
global_connect
check_placement -verbose

# ROUTE
# Only the new and reconnected nets lose their wires. The clock trunks lie
# as special wires meanwhile, as in the route and finish stages (TRUNKS
# HELD AS SPECIAL WIRES in flow/lib/route.tcl), and every other clock net
# is fixed, so the router leaves the whole clock tree as it is. With the
# trunks alone held, the first run of this script rerouted four hclk leaf
# nets beside the count flops. Leaf nets held as special wires instead gave
# the router over 1,000 violations against the signal nets beside them,
# which were routed against them as plain wires. Other signal nets stay
# free, because a new cell's pins may lie under their Metal2: with every
# net held, the router was left with 46 shorts and spacing faults on Metal2
# after 16 passes. The reserved Metal5 tracks keep the floorplan's
# obstructions.
set changed_nets [concat $new_nets $reconnected]
foreach net $reconnected {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    utl::error FLW 133 "The change reconnects [$net getName], a [$net getSigType] net."
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt

# Every other signal net is fixed as well, since no new cell lies under
# one. A fresh session's router finds 16 violations in release 1.1's final
# database that sign-off's DRC does not, and with the nets free it
# rerouted 14 nets up to 2.3 mm from the change to mend them.
set far {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && [lsearch -exact $changed_nets $net] < 0} {
    fix_wire $net
    lappend far $net
  }
}

set trunks [clock_trunk_nets $clock_ports]
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL" && $net ni $trunks} {
    fix_wire $net
    lappend leaves $net
  }
}
set held [hold_as_special $trunks]
utl::info FLW 141 "Held [dict size $held] trunk nets as special wires and fixed [llength $leaves] other clock nets."
detailed_route -output_drc $build/reports/eco_route_drc.rpt -verbose 1
release_special_wires $held ROUTED
foreach net [concat $leaves $far] {
  unfix_wire $net
}
utl::info FLW 142 "Fixed [llength $far] other signal nets while routing."
utl::info FLW 41 "Detailed routing left [detailed_route_num_drvs] violations."
if {![design_is_routed]} {
  utl::error FLW 42 "Some nets are not routed."
}
if {[detailed_route_num_drvs]} {
  utl::error FLW 134 "The change's route left violations; see $build/reports/eco_route_drc.rpt."
}

# FILL
filler_placement $fill_cells
set_cell_padding
check_placement -verbose
global_connect
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS
if {[check_antennas]} {
  utl::error FLW 50 "The routed block breaks antenna rules."
}

# WHAT CHANGED
set changed_names [lmap net $changed_nets {$net getName}]
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {$name in $changed_names} {
    continue
  }
  if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne [wire_signature $net]} {
    lappend touched $name
  }
}
set added_fill [expr {[fill_count] - ($start_fill - [llength $removed_fill])}]
set handle [open $build/reports/eco_changes.txt w]
puts $handle "logic cells added [llength $new_cells], removed 0"
puts $handle "fill cells removed [llength $removed_fill], added $added_fill"
puts $handle "cells [llength [$block getInsts]], at the start $start_cells"
puts $handle "nets created [llength $new_nets], reconnected [llength $reconnected], touched by the router beyond them [llength $touched]"
foreach name $touched {
  puts $handle "touched $name"
}
foreach name $removed_fill {
  puts $handle "fill removed $name"
}
close $handle
utl::info FLW 135 "[llength $touched] nets beyond the changed ones have new wires: [join $touched {, }]."

# FINAL DATABASE
# Written before extraction, which drops the detailed router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v

# FINAL TIMING
# Nothing beyond the change is repaired. A new net over a slew, capacitance
# or fanout limit, or a path through the change that misses, stops the ECO.
extract_corners $build/final
read_corner_parasitics $build/final
report_corner_timing final $build/reports/final.txt
report_wire_layers $build/reports/final_layers.txt
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set violations [sta::redirect_string_end]
if {[string match "*VIOLATED*" $violations]} {
  puts $violations
  utl::error FLW 136 "The changed top breaks an electrical limit."
}
set through [lmap cell $new_cells {$cell getName}]
report_checks -through [get_cells $through] -path_delay max -corner slow -format full_clock_expanded > $build/reports/eco_setup.txt
report_checks -through [get_cells $through] -path_delay min -corner fast -format full_clock_expanded > $build/reports/eco_hold.txt
foreach kind {setup hold} {
  set handle [open $build/reports/eco_$kind.txt]
  set text [read $handle]
  close $handle
  if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack verdict]} {
    utl::error FLW 137 "No slack in $build/reports/eco_$kind.txt."
  }
  utl::info FLW 138 "Worst $kind slack through the new cells: $slack ns ($verdict)."
  if {$verdict ne "MET"} {
    utl::error FLW 139 "A path through the change misses $kind."
  }
}
report_design_area
