source flow/lib/clock.tcl
source flow/dse_top/clock.tcl

# SRAM READ DATA REGISTERS
# The read data leaves a macro 6.3 to 6.9 ns after its clock at the slow
# corner, which leaves about 1 ns for the wire to its capture register.
# Left free, the placer pulled the pass state registers up to 1 mm toward
# the merge logic, and the repair put buffers on the read data nets, whose
# pins are only rated for 64 fF. Before global placement each capture
# register, with the logic cells between it and its pin, is therefore fixed
# in the rows beside the pin edge of its macro, in the order of the pins.
# The cells are FIRM through global placement, which would otherwise pull
# them away, and the placement stage releases them before legalization,
# which moves them no further than it needs to. The legalizer keeps the
# padding of a fixed cell free of other cells but cannot move fixed cells
# apart, so the padding between them is laid out here.
set capture_row_limit 4              ;# rows beside one macro

proc capture_groups {inst} {
  set groups {}
  set owners {}
  foreach path [sram_capture_paths $inst] {
    lassign $path iterm flop cells
    if {[dict exists $groups $flop]} {
      continue
    }
    set box [$iterm getBBox]
    dict set groups $flop [list [expr {([$box xMin] + [$box xMax]) / 2}] $cells]
    foreach cell $cells {
      dict lappend owners $cell $flop
    }
  }

  # A cell that serves two registers stays free.
  set result {}
  dict for {flop entry} $groups {
    lassign $entry pin_x cells
    set members {}
    foreach cell $cells {
      if {[llength [dict get $owners $cell]] == 1} {
        lappend members $cell
      }
    }
    lappend members $flop
    lappend result [list $pin_x $members]
  }
  return [lsort -integer -index 0 $result]
}

# Offsets of the members from the group's left edge, and its width, in
# sites. A padded member keeps one free site on each side.
proc group_layout {members padded site_width} {
  set offsets {}
  set x 0
  set previous_padded 0
  foreach cell $members {
    set cell_padded [expr {[[$cell getMaster] getName] in $padded}]
    if {$cell_padded || $previous_padded} {
      incr x
    }
    lappend offsets $x
    incr x [expr {[[$cell getMaster] getWidth] / $site_width}]
    set previous_padded $cell_padded
  }
  if {$previous_padded} {
    incr x
  }
  return [list $offsets $x]
}

# Row levels on the pin side of a macro that run under its whole width,
# nearest first, as {y orientation x_origin}.
proc capture_rows {inst pin_side} {
  set box [$inst getBBox]
  set levels {}
  foreach row [[ord::get_db_block] getRows] {
    set area [$row getBBox]
    if {[$area xMin] > [$box xMin] || [$area xMax] < [$box xMax]} {
      continue
    }
    if {($pin_side eq "south" && [$area yMax] <= [$box yMin]) || ($pin_side eq "north" && [$area yMin] >= [$box yMax])} {
      lappend levels [list [$area yMin] [$row getOrient] [$area xMin]]
    }
  }
  return [lsort -integer -index 0 -[expr {$pin_side eq "south" ? "decreasing" : "increasing"}] $levels]
}

# Left edges in sites of the groups that share one row, each centred on its
# pin where room allows. A forward pass keeps the groups apart, a backward
# pass keeps the last ones within the macro's width.
proc row_lefts {pin_sites widths low high} {
  set lefts {}
  set cursor $low
  foreach pin_site $pin_sites width $widths {
    set left [expr {max($cursor, int(round($pin_site - $width / 2.0)))}]
    lappend lefts $left
    set cursor [expr {$left + $width}]
  }
  set limit $high
  for {set index [expr {[llength $lefts] - 1}]} {$index >= 0} {incr index -1} {
    set left [expr {min([lindex $lefts $index], $limit - [lindex $widths $index])}]
    lset lefts $index $left
    set limit $left
  }
  return $lefts
}

proc place_capture_registers {inst} {
  global capture_row_limit macro_halo
  set padded [padded_masters]
  set site_width [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
  set box [$inst getBBox]

  set groups [capture_groups $inst]
  if {![llength $groups]} {
    utl::error FLW 80 "No register captures the read data of [$inst getName]."
  }
  set widths [lmap group $groups {lindex [group_layout [lindex $group 1] $padded $site_width] 1}]

  # All read data pins lie on one edge.
  set pin_box [[lindex [sram_capture_paths $inst] 0 0] getBBox]
  set pin_side [expr {[$pin_box yMin] == [$box yMin] ? "south" : "north"}]
  set edge_y [expr {$pin_side eq "south" ? [$box yMin] : [$box yMax]}]
  set rows [capture_rows $inst $pin_side]
  if {![llength $rows] || abs([lindex $rows 0 0] - $edge_y) > [ord::microns_to_dbu [expr {$macro_halo + 10.0}]]} {
    utl::error FLW 81 "No row runs under the whole pin edge of [$inst getName] next to its halo."
  }

  # The groups go to the rows in turn, in pin order, so that each row holds
  # every n-th pin. The row count that brings the farthest register nearest
  # to its pin wins: more rows leave each group more room along the edge,
  # but lie further from it.
  set origin [lindex $rows 0 2]
  if {[llength [lsort -unique [lmap row [lrange $rows 0 [expr {$capture_row_limit - 1}]] {lindex $row 2}]]] > 1} {
    utl::error FLW 81 "The rows beside [$inst getName] do not share one site grid."
  }
  set low [expr {([$box xMin] - $origin + $site_width - 1) / $site_width}]
  set high [expr {([$box xMax] - $origin) / $site_width}]
  set best ""
  for {set row_count 1} {$row_count <= min($capture_row_limit, [llength $rows])} {incr row_count} {
    set lefts [lrepeat [llength $groups] 0]
    set farthest 0
    for {set row 0} {$row < $row_count} {incr row} {
      set indices {}
      for {set index $row} {$index < [llength $groups]} {incr index $row_count} {
        lappend indices $index
      }
      set row_widths [lmap index $indices {lindex $widths $index}]
      if {[tcl::mathop::+ {*}$row_widths] > $high - $low} {
        set farthest ""
        break
      }
      set pin_sites [lmap index $indices {expr {double([lindex $groups $index 0] - $origin) / $site_width}}]
      set row_y [lindex $rows $row 0]
      foreach index $indices left [row_lefts $pin_sites $row_widths $low $high] pin_site $pin_sites width $row_widths {
        lset lefts $index $left
        set distance [expr {abs($left + $width / 2.0 - $pin_site) * $site_width + abs($row_y - $edge_y)}]
        set farthest [expr {max($farthest, $distance)}]
      }
    }
    if {$farthest ne "" && ($best eq "" || $farthest < [lindex $best 1])} {
      set best [list $row_count $farthest $lefts]
    }
  }
  if {$best eq ""} {
    utl::error FLW 82 "The capture registers of [$inst getName] need more than $capture_row_limit rows."
  }
  lassign $best row_count farthest lefts

  set cell_count 0
  set index 0
  foreach group $groups left $lefts {
    lassign [lindex $rows [expr {$index % $row_count}]] y orientation
    incr index
    lassign [group_layout [lindex $group 1] $padded $site_width] offsets
    foreach cell [lindex $group 1] offset $offsets {
      $cell setOrient $orientation
      $cell setLocation [expr {$origin + ($left + $offset) * $site_width}] $y
      $cell setPlacementStatus FIRM
      incr cell_count
    }
  }
  utl::info FLW 83 [format "%s: %d registers and %d cells fixed in %d rows on the %s side, group centres up to %.1f um from their pins." \
    [$inst getName] [llength $groups] [expr {$cell_count - [llength $groups]}] $row_count $pin_side [ord::dbu_to_microns [expr {round($farthest)}]]]
}

proc before_global_placement {} {
  global sram_masters
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters} {
      place_capture_registers $inst
      incr count
    }
  }
  if {!$count} {
    utl::error FLW 84 "No SRAM was found whose capture registers to place."
  }
}
