# SPARE CELL GROUPS
# ECO blocks sit beside the control that a change is most likely to touch,
# and coverage clusters keep every logic cell within spare_reach of a
# group. Every spare is named spare_<group>_<cell>, so that a later change
# finds it by query.
set spare_mixes {
  block {
    sg13g2_a21o_1 8 sg13g2_nand4_1 2 sg13g2_nor4_1 2 sg13g2_nand2_1 4 sg13g2_nor2_1 4
    sg13g2_and2_1 2 sg13g2_or2_1 2 sg13g2_xor2_1 2 sg13g2_mux2_1 2 sg13g2_inv_1 4
    sg13g2_buf_4 3 sg13g2_sdfrbpq_1 4
  }
  cluster {
    sg13g2_inv_1 2 sg13g2_buf_4 1 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_a21oi_1 1
    sg13g2_o21ai_1 1 sg13g2_xor2_1 1 sg13g2_mux2_1 1 sg13g2_sdfrbpq_1 1
  }
}
set spare_clock_gate sg13g2_slgcp_1
set spare_tie sg13g2_tielo
set spare_tie_fanout 8
set spare_reach 150.0                ;# um, Manhattan, logic cell to its nearest group
set spare_bin 10.0                   ;# um
set spare_row_width 24.0             ;# um, a group's rows before legalization

proc spare_name {name} {
  return [string match spare_* $name]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Logic cells: placeable cells that are neither spares, ties, fill nor
# physical-only cells.
proc logic_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [spare_name [$inst getName]]} {
      continue
    }
    set name [$master getName]
    if {[string match *tie* $name] || [string match *fill* $name] || [string match *decap* $name] \
      || [string match *antenna* $name]} {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

# The clock port that reaches a register's clock pin, straight or through
# clock gates and buffers.
proc register_clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 20} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The clock of the registers around a point: the most common port among
# the nearest of them.
proc nearby_clock {registers x y count} {
  set distances {}
  foreach entry $registers {
    lassign $entry register_x register_y port
    lappend distances [list [expr {abs($register_x - $x) + abs($register_y - $y)}] $port]
  }
  set votes {}
  foreach entry [lrange [lsort -real -index 0 $distances] 0 [expr {$count - 1}]] {
    dict incr votes [lindex $entry 1]
  }
  set best ""
  set best_votes 0
  foreach port [lsort [dict keys $votes]] {
    if {[dict get $votes $port] > $best_votes} {
      set best $port
      set best_votes [dict get $votes $port]
    }
  }
  return $best
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# GROUP PLAN
# ECO blocks go to the median of the cells that their patterns name. The
# rows, which the floorplan cuts under every macro and halo, are merged
# into bands of equal extent, and each band gets the smallest grid of
# clusters whose cell corners lie within reach: w / 2c + h / 2r at most
# reach for a band w by h with c columns and r rows. A cluster goes again
# when every logic bin that it reaches is reached by another group too.
set spare_plan_margin 15.0           ;# um

proc row_bands {} {
  set segments {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict lappend segments [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
  }
  set bands {}
  dict for {span rows} $segments {
    lassign $span left right
    set bottom ""
    set top ""
    foreach row [lsort -integer -index 0 $rows] {
      lassign $row row_bottom row_top
      if {$bottom ne "" && $row_bottom == $top} {
        set top $row_top
        continue
      }
      if {$bottom ne ""} {
        lappend bands [list $left $bottom $right $top]
      }
      set bottom $row_bottom
      set top $row_top
    }
    lappend bands [list $left $bottom $right $top]
  }
  return [lmap band [lsort -integer -index 1 [lsort -integer -index 0 $bands]] {
    lmap value $band {ord::dbu_to_microns $value}
  }]
}

proc band_grid {band reach} {
  lassign $band left bottom right top
  set width [expr {$right - $left}]
  set height [expr {$top - $bottom}]
  set best {}
  for {set rows 1} {$rows <= 50} {incr rows} {
    set rest [expr {$reach - $height / (2.0 * $rows)}]
    if {$rest <= 0} {
      continue
    }
    set columns [expr {max(1, int(ceil($width / (2.0 * $rest))))}]
    if {![llength $best] || $rows * $columns < [lindex $best 0] * [lindex $best 1]} {
      set best [list $rows $columns]
    }
  }
  lassign $best rows columns
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend points [list [expr {$left + ($column + 0.5) * $width / $columns}] \
        [expr {$bottom + ($row + 0.5) * $height / $rows}]]
    }
  }
  return $points
}

proc bins_within {bins x y reach} {
  global spare_bin
  set reached {}
  foreach bin $bins {
    lassign $bin column row
    if {abs(($column + 0.5) * $spare_bin - $x) + abs(($row + 0.5) * $spare_bin - $y) <= $reach} {
      lappend reached $bin
    }
  }
  return $reached
}

proc plan_spare_groups {eco_blocks} {
  global spare_reach spare_plan_margin spare_bin
  set reach [expr {$spare_reach - $spare_plan_margin}]
  # A bin's centre lies up to half a bin from its cells.
  set bin_reach [expr {$reach + $spare_bin / 2}]
  set cells [logic_cells]

  set registers {}
  set bin_set {}
  foreach inst $cells {
    lassign [inst_center $inst] x y
    dict set bin_set [list [expr {int(floor($x / $spare_bin))}] [expr {int(floor($y / $spare_bin))}]] 1
    if {[[$inst getMaster] isSequential] && [$inst findITerm GCLK] eq "NULL" && [$inst findITerm CLK] ne "NULL"} {
      set port [register_clock_port $inst]
      if {$port ne ""} {
        lappend registers [list $x $y $port]
      }
    }
  }
  # Before legalization some cells lie off the rows, between macros, and
  # the legalizer moves them into the nearest band, so their bins are
  # taken into that band, whose grid reaches every edge.
  set bands [row_bands]
  set moved {}
  set off_rows 0
  foreach bin [dict keys $bin_set] {
    lassign $bin column row
    set x [expr {($column + 0.5) * $spare_bin}]
    set y [expr {($row + 0.5) * $spare_bin}]
    set nearest ""
    set nearest_distance 1e30
    foreach band $bands {
      lassign $band left bottom right top
      set inside_x [expr {min(max($x, $left), $right)}]
      set inside_y [expr {min(max($y, $bottom), $top)}]
      set distance [expr {abs($inside_x - $x) + abs($inside_y - $y)}]
      if {$distance < $nearest_distance} {
        set nearest_distance $distance
        set nearest [list $inside_x $inside_y]
      }
    }
    if {$nearest_distance > $spare_bin} {
      incr off_rows
      lassign $nearest x y
      set bin [list [expr {int(floor($x / $spare_bin))}] [expr {int(floor($y / $spare_bin))}]]
    }
    dict set moved $bin 1
  }
  set bins [dict keys $moved]
  utl::info FLW 138 "[llength $bins] bins of logic cells, $off_rows of them taken into the nearest band from off the rows."

  set groups {}
  foreach {name patterns} $eco_blocks {
    set xs {}
    set ys {}
    set ports {}
    foreach inst $cells {
      set matched 0
      foreach pattern $patterns {
        if {[regexp -- $pattern [$inst getName]]} {
          set matched 1
          break
        }
      }
      if {!$matched} {
        continue
      }
      lassign [inst_center $inst] x y
      lappend xs $x
      lappend ys $y
      if {[[$inst getMaster] isSequential] && [$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"} {
        dict incr ports [register_clock_port $inst]
      }
    }
    if {![llength $xs]} {
      utl::error FLW 130 "No cell matches the ECO block $name ($patterns)."
    }
    set port [lindex [lsort -integer -stride 2 -index 1 -decreasing $ports] 0]
    lappend groups [list eco_$name block [median $xs] [median $ys] $port]
  }

  # Coverage counts of every logic bin
  set counts {}
  foreach bin $bins {
    dict set counts $bin 0
  }
  foreach group $groups {
    lassign $group name kind x y
    foreach bin [bins_within $bins $x $y $bin_reach] {
      dict incr counts $bin
    }
  }
  set candidates {}
  foreach band $bands {
    foreach point [band_grid $band $reach] {
      lassign $point x y
      set reached [bins_within $bins $x $y $bin_reach]
      foreach bin $reached {
        dict incr counts $bin
      }
      lappend candidates [list $x $y $reached]
    }
  }
  set uncovered [keep_where bin $bins {[dict get $counts $bin] == 0}]
  if {[llength $uncovered]} {
    utl::error FLW 133 "[llength $uncovered] logic bins lie outside every band's reach, first [lindex $uncovered 0]."
  }

  set kept {}
  foreach candidate [lsort -command {apply {{a b} {expr {[llength [lindex $a 2]] - [llength [lindex $b 2]]}}}} $candidates] {
    lassign $candidate x y reached
    set needed 0
    foreach bin $reached {
      if {[dict get $counts $bin] < 2} {
        set needed 1
        break
      }
    }
    if {$needed} {
      lappend kept $candidate
    } else {
      foreach bin $reached {
        dict incr counts $bin -1
      }
    }
  }

  set index 0
  foreach candidate [lsort -real -index 0 [lsort -real -index 1 $kept]] {
    lassign $candidate x y
    lappend groups [list [format c%02d $index] cluster $x $y [nearby_clock $registers $x $y 16]]
    incr index
  }
  return $groups
}

# GROUP INSERTION
# Each group is laid out in rows around its point and legalized with the
# logic. Inputs are tied low through shared ties, which also holds each
# spare flip-flop in reset, and outputs stay open. The group's flip-flops
# hang on a clock gate of their own, enable low, fed from the net that the
# surrounding registers' gates take their clock from.
proc insert_spare_group {group} {
  global spare_mixes spare_clock_gate spare_tie spare_tie_fanout spare_row_width
  lassign $group name kind x y port
  set block [ord::get_db_block]
  set db [ord::get_db]
  set site [[lindex [$block getRows] 0] getSite]
  set row_height [ord::dbu_to_microns [$site getHeight]]

  set cells {}
  set index 0
  foreach {master_name count} [dict get $spare_mixes $kind] {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 131 "No master $master_name for spare cells."
    }
    for {set copy 0} {$copy < $count} {incr copy} {
      set short [string range $master_name [string length sg13g2_] end]
      lappend cells [odb::dbInst_create $block $master spare_${name}_${short}_$copy]
    }
  }
  set flops [keep_where inst $cells {[[$inst getMaster] isSequential]}]
  set gate NULL
  if {[llength $flops]} {
    set gate [odb::dbInst_create $block [$db findMaster $spare_clock_gate] spare_${name}_clock_gate]
    set port_net [[$block findBTerm $port] getNet]
    [$gate findITerm CLK] connect $port_net
    set gated [odb::dbNet_create $block spare_${name}_gated_clock]
    $gated setSigType CLOCK
    [$gate findITerm GCLK] connect $gated
    foreach flop $flops {
      [$flop findITerm CLK] connect $gated
    }
  }

  # Ties
  set inputs {}
  foreach inst [concat $cells [expr {$gate eq "NULL" ? {} : [list $gate]}]] {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
        lappend inputs $iterm
      }
    }
  }
  set ties {}
  set tie_master [$db findMaster $spare_tie]
  set tie_output [[lindex [keep_where mterm [$tie_master getMTerms] {[$mterm getIoType] eq "OUTPUT"}] 0] getName]
  for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_fanout} {
    set tie_index [expr {$first / $spare_tie_fanout}]
    set tie [odb::dbInst_create $block $tie_master spare_${name}_tie_$tie_index]
    set net [odb::dbNet_create $block spare_${name}_tied_$tie_index]
    [$tie findITerm $tie_output] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    lappend ties $tie
  }

  # Rows around the point, legalized later with the logic.
  set all [concat $cells [expr {$gate eq "NULL" ? {} : [list $gate]}] $ties]
  set width 0
  foreach inst $all {
    set width [expr {$width + [ord::dbu_to_microns [[$inst getMaster] getWidth]] + 1.0}]
  }
  set rows [expr {max(1, int(ceil($width / $spare_row_width)))}]
  set row_x [expr {$x - $spare_row_width / 2}]
  set cursor $row_x
  set row_y [expr {$y - $rows * $row_height / 2}]
  foreach inst $all {
    set cell_width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    if {$cursor + $cell_width > $row_x + $spare_row_width} {
      set cursor $row_x
      set row_y [expr {$row_y + $row_height}]
    }
    $inst setLocation [ord::microns_to_dbu $cursor] [ord::microns_to_dbu $row_y]
    $inst setPlacementStatus PLACED
    set cursor [expr {$cursor + $cell_width + 1.0}]
  }
  return [list [llength $cells] [llength $ties] [llength $flops]]
}

proc insert_spare_cells {eco_blocks report} {
  set groups [plan_spare_groups $eco_blocks]
  set cells 0
  set ties 0
  set flops 0
  set stream [open $report w]
  puts $stream "group kind x_um y_um clock"
  foreach group $groups {
    lassign [insert_spare_group $group] group_cells group_ties group_flops
    incr cells $group_cells
    incr ties $group_ties
    incr flops $group_flops
    lassign $group name kind x y port
    puts $stream [format "%s %s %.1f %.1f %s" $name $kind $x $y $port]
  }
  close $stream
  global_connect
  set blocks [llength [lsearch -all -index 1 $groups block]]
  utl::info FLW 132 "Spare cells: [llength $groups] groups ($blocks ECO blocks), $cells cells, $flops of them flip-flops, $ties ties."
  set_spare_dont_touch
}

# The gates and ties keep their size and place in every repair. The
# flip-flops and clock gates stay free, since the tree builder stops on a
# clock sink that it may not touch (ODB-0370).
proc set_spare_dont_touch {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![spare_name [$inst getName]] || [[$inst getMaster] isSequential]} {
      continue
    }
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        $net setDoNotTouch 1
      }
    }
  }
}

# SPARE CLOCK GATES IN THE TREE
# The tree builder balances a spare gate, whose one to four flip-flops need
# no tree, against the deep trees behind the other gates by buffers ahead
# of it, and on the slice it put 17 there and the spare flip-flops 1.3 ns
# after the registers' latest. The spare gates are therefore taken off the
# clock while the tree is built. Each then joins the clock net of the
# nearest functional gate of its clock with room under the fanout limit,
# or of the nearest register where the clock has no gate, and buffers
# behind the gate bring its flip-flops to the mean arrival of the clock's
# registers. Behind a gate whose enable is tied low they never switch.
set spare_delay_buffer sg13g2_buf_2
set spare_feed_buffer sg13g2_buf_4
set spare_clock_fanout 8

proc detach_spare_gates {} {
  global detached_spare_gates
  set detached_spare_gates {}
  foreach gate [[ord::get_db_block] getInsts] {
    if {[string match spare_*_clock_gate [$gate getName]]} {
      set clock_pin [$gate findITerm CLK]
      set net [$clock_pin getNet]
      set bterms [$net getBTerms]
      if {[llength $bterms] != 1} {
        utl::error FLW 141 "[$gate getName] is not on a clock port's net."
      }
      lappend detached_spare_gates [list $gate [[lindex $bterms 0] getName]]
      $clock_pin disconnect
    }
  }
  utl::info FLW 142 "Took [llength $detached_spare_gates] spare clock gates off the clock while the tree is built."
}

proc spare_flops_of {gate} {
  set flops {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_tree_cell $inst]} {
        lappend pending [[$inst getFirstOutput] getNet]
      } else {
        lappend flops $inst
      }
    }
  }
  return $flops
}

proc clock_pin_arrival {inst} {
  set time [get_property [sta::find_pin [$inst getName]/CLK] arrival_max_rise]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    utl::error FLW 143 "No clock arrives at [$inst getName]/CLK."
  }
  return $time
}

proc manhattan {first second} {
  lassign [inst_center $first] x1 y1
  lassign [inst_center $second] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# The spare gates' enables, opened for the timer and tied low again. Each
# enable gets a net of its own without a driver, which the timer reads as
# free. Opening twice keeps the first tie.
proc open_spare_enables {} {
  global opened_spare_enables
  if {![info exists opened_spare_enables]} {
    set opened_spare_enables {}
  }
  set block [ord::get_db_block]
  foreach gate [$block getInsts] {
    if {![string match spare_*_clock_gate [$gate getName]]} {
      continue
    }
    set enable [$gate findITerm GATE]
    if {[dict exists $opened_spare_enables $enable]} {
      continue
    }
    set net [$enable getNet]
    dict set opened_spare_enables $enable $net
    $net setDoNotTouch 0
    $enable disconnect
    $enable connect [odb::dbNet_create $block [$gate getName]_open_enable]
  }
}

proc close_spare_enables {} {
  global opened_spare_enables
  if {![info exists opened_spare_enables]} {
    set opened_spare_enables {}
  }
  dict for {enable net} $opened_spare_enables {
    set open [$enable getNet]
    $enable disconnect
    odb::dbNet_destroy $open
    $enable connect $net
    $net setDoNotTouch 1
  }
  utl::info FLW 147 "Tied the enables of [dict size $opened_spare_enables] spare clock gates low again."
  set opened_spare_enables {}
}

proc attach_spare_gates {} {
  global detached_spare_gates spare_delay_buffer spare_feed_buffer spare_clock_fanout
  set block [ord::get_db_block]

  # Functional gates and registers by clock port
  set gates {}
  set registers {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || ![[$inst getMaster] isSequential] || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set port [register_clock_port $inst]
    if {$port eq ""} {
      continue
    }
    if {[$inst findITerm GCLK] ne "NULL"} {
      dict lappend gates $port $inst
    } else {
      dict lappend registers $port $inst
    }
  }

  set feeds {}
  set feed_count 0
  foreach entry $detached_spare_gates {
    lassign $entry gate port
    # A block's clock procedures may have hung the gate on the tree already.
    if {[[$gate findITerm CLK] getNet] ne "NULL"} {
      continue
    }
    set candidates [expr {[dict exists $gates $port] ? [dict get $gates $port] : [dict get $registers $port]}]
    set ranked [lsort -real -index 0 [lmap candidate $candidates {list [manhattan $gate $candidate] $candidate}]]
    # Where the nearest nets are full, the gate goes a level up the tree.
    set chosen NULL
    set level_nets [lmap pair $ranked {[[lindex $pair 1] findITerm CLK] getNet}]
    while {$chosen eq "NULL" && [llength $level_nets]} {
      set parents {}
      foreach net $level_nets {
        if {[llength [keep_where iterm [$net getITerms] {![$iterm isOutputSignal]}]] < $spare_clock_fanout} {
          set chosen $net
          break
        }
        set driver [lindex [keep_where iterm [$net getITerms] {[$iterm isOutputSignal]}] 0]
        if {$driver ne "" && [is_tree_cell [$driver getInst]]} {
          set parent [[lindex [keep_where iterm [[$driver getInst] getITerms] {[$iterm isInputSignal]}] 0] getNet]
          if {$parent ni $parents} {
            lappend parents $parent
          }
        }
      }
      set level_nets $parents
    }
    if {$chosen eq "NULL"} {
      utl::error FLW 144 "No clock net of $port near [$gate getName] has room for it."
    }

    # A feed buffer beside the net's driver carries the long wire to the
    # gates, so that the tree itself takes one more input and no more wire.
    # Hung straight on the tree, the spare gates' wires put the slice's
    # registers 0.35 ns later.
    if {![dict exists $feeds $chosen] || [llength [keep_where iterm [[dict get $feeds $chosen] getITerms] {![$iterm isOutputSignal]}]] >= $spare_clock_fanout} {
      set feed [odb::dbInst_create $block [[ord::get_db] findMaster $spare_feed_buffer] clock_spare_feed_[incr feed_count]]
      set feed_net [odb::dbNet_create $block clock_spare_fed_$feed_count]
      $feed_net setSigType CLOCK
      [$feed findITerm A] connect $chosen
      [$feed findITerm X] connect $feed_net
      set driver [lindex [keep_where iterm [$chosen getITerms] {[$iterm isOutputSignal]}] 0]
      set anchor [expr {$driver ne "" ? [$driver getInst] : [[lindex [keep_where iterm [$chosen getITerms] {![$iterm isOutputSignal]}] 0] getInst]}]
      $feed setLocation {*}[$anchor getLocation]
      $feed setPlacementStatus PLACED
      dict set feeds $chosen $feed_net
    }
    [$gate findITerm CLK] connect [dict get $feeds $chosen]
  }

  # The enables are opened while arrivals are measured, since the timer
  # sees no clock behind a gate whose enable is tied low. The tree stage
  # ties them again after the buffer sizing, which measures them too.
  open_spare_enables
  set_propagated_clock [all_clocks]

  set buffer_master [[ord::get_db] findMaster $spare_delay_buffer]
  set added 0
  set history {}
  for {set pass 0} {$pass < 3} {incr pass} {
    estimate_parasitics -placement
    set targets {}
    dict for {port insts} $registers {
      set total 0.0
      foreach inst $insts {
        set total [expr {$total + [clock_pin_arrival $inst]}]
      }
      dict set targets $port [expr {$total / [llength $insts]}]
    }
    set worst 0.0
    foreach entry $detached_spare_gates {
      lassign $entry gate port
      set flops [spare_flops_of $gate]
      set arrival [tcl::mathfunc::max {*}[lmap flop $flops {clock_pin_arrival $flop}]]
      set gap [expr {[dict get $targets $port] - $arrival}]
      set worst [expr {max($worst, abs($gap))}]

      # A stage's delay is measured from the pass before; the first pass
      # goes two thirds of the way on an assumed 0.09 ns.
      set stage_delay 0.09
      set share 0.67
      if {[dict exists $history $gate]} {
        lassign [dict get $history $gate] before stages
        if {$stages > 0 && $arrival > $before} {
          set stage_delay [expr {($arrival - $before) / $stages}]
        }
        set share 1.0
      }
      set stages [expr {$pass < 2 ? max(0, int(round($share * $gap / $stage_delay))) : 0}]
      dict set history $gate [list $arrival $stages]
      for {set stage 0} {$stage < $stages} {incr stage} {
        set gated [[$gate findITerm GCLK] getNet]
        set buffer [odb::dbInst_create $block $buffer_master clock_spare_delay_[incr added]]
        set net [odb::dbNet_create $block clock_spare_delayed_$added]
        $net setSigType CLOCK
        foreach iterm [keep_where iterm [$gated getITerms] {![$iterm isOutputSignal]}] {
          $iterm disconnect
          $iterm connect $net
        }
        [$buffer findITerm A] connect $gated
        [$buffer findITerm X] connect $net
        $buffer setLocation {*}[$gate getLocation]
        $buffer setPlacementStatus PLACED
      }
    }
    utl::info FLW 145 [format "Spare clock gates, pass %d: largest gap to the registers' mean %.3f ns, %d delay buffers so far." $pass $worst $added]
  }

}
