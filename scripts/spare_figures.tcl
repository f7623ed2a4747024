source flow/lib/kit.tcl
source flow/lib/route.tcl
source flow/lib/clock.tcl

set failures 0
proc fail {check message} {
  global failures
  incr failures
  puts "FAIL $check: $message"
}

proc figure {name value unit} {
  puts "figure $name $value $unit"
}

# INPUTS
foreach name {BLOCK DB SCAN_CHAINS SYNTH} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL input: $name is not given"
    exit 1
  }
}
set spec_path doc/specification.rst
foreach path [list $::env(DB) $::env(SCAN_CHAINS) $::env(SYNTH) $spec_path] {
  if {![file isfile $path]} {
    puts "FAIL input: $path is missing"
    exit 1
  }
}

# TARGETS
set reach_limit 150.0                ;# um, Manhattan
set tie_fanout_limit 8
set tie_masters {sg13g2_tielo sg13g2_tiehi}
switch -- $::env(BLOCK) {
  dse_slice {
    set clock_ports {clk_core}
  }
  dse_top {
    set clock_ports {clk_core clk_pix hclk}
  }
  default {
    puts "FAIL input: no targets for block $::env(BLOCK)"
    exit 1
  }
}

# SPECIFICATION TABLES
# The section runs from its title to the next title underlined with dashes.
set handle [open $spec_path]
set spec_lines [split [read $handle] \n]
close $handle
set start -1
for {set i 0} {$i < [llength $spec_lines] - 1} {incr i} {
  if {[lindex $spec_lines $i] eq "Spare cells" && [regexp {^-+$} [lindex $spec_lines $i+1]]} {
    set start [expr {$i + 2}]
    break
  }
}
if {$start < 0} {
  puts "FAIL spec: $spec_path has no section Spare cells"
  exit 1
}
set end [llength $spec_lines]
for {set i $start} {$i < [llength $spec_lines] - 1} {incr i} {
  set line [lindex $spec_lines $i]
  set underline [lindex $spec_lines $i+1]
  if {[regexp {^\S} $line] && [regexp {^-+$} $underline] && [string length $underline] >= [string length $line]} {
    set end $i
    break
  }
}
set section [lrange $spec_lines $start [expr {$end - 1}]]

# Rows of a list-table, each a list of its cells without literal quotes.
proc list_table {lines title} {
  set at [lsearch -exact $lines ".. list-table:: $title"]
  if {$at < 0} {
    return {}
  }
  set rows {}
  foreach line [lrange $lines [expr {$at + 1}] end] {
    if {[string trim $line] eq "" || [regexp {^\s+:[^:]+:} $line]} {
      continue
    }
    if {[regexp {^\s+\* -(.*)$} $line -> cell]} {
      lappend rows [list [string trim [string map {`` {}} $cell]]]
    } elseif {[regexp {^\s+-(.*)$} $line -> cell] && [llength $rows]} {
      set row [lindex $rows end]
      lappend row [string trim [string map {`` {}} $cell]]
      lset rows end $row
    } else {
      break
    }
  }
  return $rows
}

# Group mix: kind -> master -> count, with "" where the table gives no count.
set kinds {{ECO block} {coverage cluster}}
set mix {}
set mix_rows [list_table $section "Spare group mix"]
set header [lindex $mix_rows 0]
if {[llength $mix_rows] < 2} {
  fail spec "section Spare cells has no list-table Spare group mix with rows"
}
set columns {}
foreach kind $kinds {
  set column [lsearch -exact $header $kind]
  if {[llength $mix_rows] >= 2 && $column < 0} {
    fail spec "the Spare group mix has no column \"$kind\""
  } else {
    dict set columns $kind $column
  }
}
foreach row [lrange $mix_rows 1 end] {
  set master [lindex $row 0]
  if {[llength $row] != [llength $header]} {
    fail spec "the Spare group mix row of $master has [llength $row] cells, its header [llength $header]"
  }
  dict for {kind column} $columns {
    set count [lindex $row $column]
    if {![regexp {^[0-9]+$} $count]} {
      fail spec "the Spare group mix gives \"$count\" for $master in a $kind, not a count"
      set count ""
    }
    dict set mix $kind $master $count
  }
}

# Planned groups of this level: kind -> count, or "".
set planned {}
set group_rows [list_table $section "Spare groups"]
set header [lindex $group_rows 0]
set level_row [lsearch -exact -index 0 -inline [lrange $group_rows 1 end] $::env(BLOCK)]
if {![llength $level_row]} {
  fail spec "the list-table Spare groups has no row for $::env(BLOCK)"
}
foreach kind $kinds {
  dict set planned $kind ""
  set column [lsearch -exact $header "${kind}s"]
  if {![llength $level_row]} {
    continue
  }
  if {$column < 0} {
    fail spec "the Spare groups table has no column \"${kind}s\""
    continue
  }
  set count [lindex $level_row $column]
  if {![regexp {^[0-9]+$} $count]} {
    fail spec "the Spare groups table gives \"$count\" ${kind}s for $::env(BLOCK), not a count"
    continue
  }
  dict set planned $kind $count
}

# DATABASE
read_db $::env(DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc net_name {net} {
  return [expr {$net eq "NULL" ? "no net" : "net [$net getName]"}]
}

# SPARE GROUPS
# The group is the part of the name ahead of the cell's own part, which is
# the master without its library prefix, tie_<k> or clock_gate.
set members {}
set group_kinds {}
set roles {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  set master [$inst getMaster]
  set master_name [$master getName]
  set pins [lmap mterm [$master getMTerms] {$mterm getName}]
  if {$master_name in $tie_masters} {
    set role tie
    set pattern {^spare_(.+)_tie_[0-9]+$}
  } elseif {"GCLK" in $pins} {
    set role clock_gate
    set pattern {^spare_(.+)_clock_gate$}
  } else {
    set role [expr {"CLK" in $pins && ("Q" in $pins || "Q_N" in $pins) ? "flop" : "gate"}]
    regsub {^sg13g2_} $master_name {} short
    set pattern "^spare_(.+)_${short}_\[0-9\]+\$"
  }
  if {![regexp $pattern $name -> group]} {
    fail groups "$name, a $master_name, is not named spare_<group>_<cell> after its master"
    continue
  }
  if {[regexp {^eco_[A-Za-z0-9_]+$} $group]} {
    set kind "ECO block"
  } elseif {[regexp {^c[0-9][0-9]$} $group]} {
    set kind "coverage cluster"
  } else {
    fail groups "$name is in group $group, which is neither eco_<name> nor cNN"
    continue
  }
  dict set group_kinds $group $kind
  dict lappend members $group $inst
  dict set roles $name $role
}
set groups [concat [lsort [lsearch -all -inline [dict keys $members] eco_*]] \
  [lsort [lsearch -all -inline -not [dict keys $members] eco_*]]]
if {![llength $groups]} {
  fail groups "the database holds no spare cell"
}

proc role {inst} {
  global roles
  return [dict get $roles [$inst getName]]
}

# Per group: cells by master (ties apart), and the box of its gates and
# flip-flops, which are the cells that a change can use.
set totals {cells 0 ties 0 flops 0 area 0.0}
set targets {}
set target_boxes {}
foreach group $groups {
  set kind [dict get $group_kinds $group]
  set masters {}
  set ties 0
  set flops 0
  set area 0.0
  set xs {}
  set ys {}
  foreach inst [dict get $members $group] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
    switch [role $inst] {
      tie {
        incr ties
        continue
      }
      flop {
        incr flops
      }
    }
    dict incr masters [$master getName]
    if {[role $inst] in {gate flop}} {
      dict lappend targets $group [list [$inst getName] $x $y]
    }
  }
  set cells [tcl::mathop::+ 0 {*}[dict values $masters]]
  puts [format "group %s (%s): %d cells, %d of them flip-flops, %d ties, %.1f um2, centre (%.1f, %.1f) um" \
    $group $kind $cells $flops $ties $area \
    [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
  dict incr totals cells $cells
  dict incr totals ties $ties
  dict incr totals flops $flops
  dict set totals area [expr {[dict get $totals area] + $area}]
  if {[dict exists $targets $group]} {
    set points [dict get $targets $group]
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    dict set target_boxes $group [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
      [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  }

  # Mix against the specification
  if {![dict exists $mix $kind]} {
    fail mix "$group: the specification gives no mix for a $kind"
    continue
  }
  set expected [dict get $mix $kind]
  foreach master [lsort -unique [concat [dict keys $expected] [dict keys $masters]]] {
    set count [expr {[dict exists $masters $master] ? [dict get $masters $master] : 0}]
    if {![dict exists $expected $master]} {
      fail mix "$group has $count $master, which the $kind mix does not list"
    } elseif {[dict get $expected $master] ne "" && $count != [dict get $expected $master]} {
      fail mix "$group has $count $master, the $kind mix [dict get $expected $master]"
    }
  }
}
foreach kind $kinds {
  set found [llength [lsearch -all -exact [dict values $group_kinds] $kind]]
  set count [dict get $planned $kind]
  puts "${kind}s: $found, the specification gives [expr {$count eq "" ? "no count" : $count}] for $::env(BLOCK)"
  if {$count ne "" && $found != $count} {
    fail groups "$::env(BLOCK) has $found ${kind}s, the specification $count"
  }
}
figure spare_groups [llength $groups] count
figure spare_eco_blocks [llength [lsearch -all -exact [dict values $group_kinds] "ECO block"]] count
figure spare_clusters [llength [lsearch -all -exact [dict values $group_kinds] "coverage cluster"]] count
figure spare_cells [dict get $totals cells] count
figure spare_ties [dict get $totals ties] count
figure spare_flops [dict get $totals flops] count
figure spare_area [format %.1f [dict get $totals area]] um2

# CELLS BY KIND
# Every placed core cell falls in one kind: spares (the groups' gates,
# flip-flops and clock gates), ties (the spares' and the logic's), clock
# tree (buffers and inverters on a clock port's network, the spare gates'
# delay buffers among them), fill (fill and decap), antenna diodes, logic
# (the cells of the synthesized netlist, at their sizes after repair),
# repair buffers (other buffers, inverters and delay cells, which the flow
# adds) and other added cells. The reach is judged on logic, repair
# buffers and other added cells. The clock tree takes no part in a logic
# change, and the clock plan puts its trunk buffers over parts of the die
# that hold no logic.
set synth_names {}
set handle [open $::env(SYNTH)]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*(sg13g2_\S+|RM_\S+|dse_\S+)\s+(\S+)\s*\($} $line -> cell name]} {
    dict set synth_names [string map {\\ {}} $name] 1
  }
}
close $handle
if {![dict size $synth_names]} {
  puts "FAIL input: $::env(SYNTH) names no cell"
  exit 1
}
set clock_tree_cells {}
foreach port $clock_ports {
  foreach entry [clock_network $port] {
    set driver [[lindex $entry 0] getFirstOutput]
    if {$driver ne "NULL" && [is_tree_cell [$driver getInst]]} {
      dict set clock_tree_cells [[$driver getInst] getName] 1
    }
  }
}
set kinds_order {logic spares ties clock_tree repair_buffers other_added fill antenna_diodes}
set kind_counts {}
set kind_areas {}
foreach kind $kinds_order {
  dict set kind_counts $kind 0
  dict set kind_areas $kind 0.0
}
set logic {}
set logic_area 0.0
set unplaced 0
set spare_tie_count 0
set synth_found 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} {
    continue
  }
  set name [$inst getName]
  set master_name [$master getName]
  if {[$master getType] in {CORE_TIEHIGH CORE_TIELOW} || $master_name in $tie_masters} {
    set kind ties
    if {[string match spare_* $name]} {
      incr spare_tie_count
    }
  } elseif {[string match spare_* $name]} {
    set kind spares
  } elseif {[$master getType] eq "CORE_SPACER" || [regexp {fill|decap} $master_name]} {
    set kind fill
  } elseif {[$master getType] eq "CORE_ANTENNACELL" || [regexp {antenna} $master_name]} {
    set kind antenna_diodes
  } elseif {[dict exists $clock_tree_cells $name]} {
    set kind clock_tree
  } elseif {[dict exists $synth_names [string map {\\ {}} $name]]} {
    set kind logic
    incr synth_found
  } elseif {[regexp {^sg13g2_(buf|inv|dlygate|dlyb)} $master_name]} {
    set kind repair_buffers
  } else {
    set kind other_added
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  dict incr kind_counts $kind
  dict set kind_areas $kind [expr {[dict get $kind_areas $kind] + $area}]
  if {$kind ni {logic repair_buffers other_added}} {
    continue
  }
  if {[$inst getPlacementStatus] eq "NONE"} {
    incr unplaced
    continue
  }
  lappend logic [list $name {*}[centre $inst] $kind]
  set logic_area [expr {$logic_area + $area}]
}
puts [format "%-16s %8s %12s" kind cells "area um2"]
foreach kind $kinds_order {
  puts [format "%-16s %8d %12.1f" $kind [dict get $kind_counts $kind] [dict get $kind_areas $kind]]
}
puts "ties: $spare_tie_count of [dict get $kind_counts ties] serve the spares"
foreach kind $kinds_order {
  figure cells_$kind [dict get $kind_counts $kind] count
  figure area_$kind [format %.1f [dict get $kind_areas $kind]] um2
}
if {!$synth_found} {
  fail cells "no cell of $::env(SYNTH) is in the database"
}
figure reach_cells [llength $logic] count
if {$unplaced} {
  fail reach "$unplaced logic cells are not placed"
}

# REACH
# Distance from each cell's centre to the centre of the nearest spare gate
# or flip-flop. Groups are visited nearest box first, and no group whose box
# lies farther than the best cell so far can do better. The rule holds for
# logic and other added cells. Repair buffers stand on long nets where the
# wire runs, often over parts of the die without logic, and a change reaches
# them through the logic at their nets' ends, so their distance is reported
# but not judged.
set worst {}
set beyond {}
foreach kind {logic other_added repair_buffers} {
  dict set beyond $kind 0
}
foreach entry $logic {
  lassign $entry name x y kind
  set bounds {}
  dict for {group box} $target_boxes {
    lassign $box left bottom right top
    lappend bounds [list [expr {max(0.0, $left - $x, $x - $right) + max(0.0, $bottom - $y, $y - $top)}] $group]
  }
  set best ""
  foreach item [lsort -real -index 0 $bounds] {
    lassign $item bound group
    if {$best ne "" && $bound >= [lindex $best 0]} {
      break
    }
    foreach target [dict get $targets $group] {
      lassign $target target_name target_x target_y
      set distance [expr {abs($target_x - $x) + abs($target_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $group $target_name]
      }
    }
  }
  if {$best eq ""} {
    continue
  }
  if {[lindex $best 0] > $reach_limit} {
    dict incr beyond $kind
  }
  if {![dict exists $worst $kind] || [lindex $best 0] > [lindex [dict get $worst $kind] 0]} {
    dict set worst $kind [list {*}$best $name $x $y]
  }
}
if {![dict exists $worst logic]} {
  fail reach "no logic cell or no spare gate or flip-flop to measure between"
}
foreach kind {logic other_added repair_buffers} {
  if {![dict exists $worst $kind]} {
    puts "reach: no cell of kind $kind"
    continue
  }
  lassign [dict get $worst $kind] distance group target name x y
  puts [format "reach of %s: cell centre to the nearest spare gate or flip-flop centre, worst %.1f um from %s at (%.1f, %.1f) um to %s of group %s, %d cells beyond %.0f um" \
    $kind $distance $name $x $y $target $group [dict get $beyond $kind] $reach_limit]
  set prefix [expr {$kind eq "logic" ? "spare" : "spare_${kind}"}]
  figure ${prefix}_largest_distance [format %.1f $distance] um
  figure ${kind}_cells_beyond_reach [dict get $beyond $kind] count
  if {$kind ne "repair_buffers" && $distance > $reach_limit} {
    fail reach [format "%s is %.1f um from the nearest spare (%s), more than %.0f um, and %d cells of kind %s in all lie beyond that" \
      $name $distance $target $reach_limit [dict get $beyond $kind] $kind]
  }
}

# INPUTS TIED
# The tie cell that alone drives a net, or NULL.
proc tie_driver {net} {
  global tie_masters
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return NULL
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] in {OUTPUT INOUT} && [$mterm getSigType] ni {POWER GROUND}} {
      lappend drivers [$iterm getInst]
    }
  }
  if {[llength $drivers] != 1 || [[[lindex $drivers 0] getMaster] getName] ni $tie_masters} {
    return NULL
  }
  return [lindex $drivers 0]
}

set spares [concat {*}[lmap group $groups {dict get $members $group}]]
set inputs 0
set untied 0
set tie_nets {}
foreach inst $spares {
  if {[role $inst] eq "tie"} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        dict set tie_nets [[$iterm getNet] getName] [$iterm getNet]
      }
    }
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set pin [$mterm getName]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}
        || ($pin eq "CLK" && [role $inst] in {flop clock_gate})} {
      continue
    }
    incr inputs
    set net [$iterm getNet]
    set tie [tie_driver $net]
    if {$tie eq "NULL"} {
      if {[incr untied] <= 10} {
        fail inputs "[$inst getName]/$pin is on [net_name $net], which no tie cell alone drives"
      }
      continue
    }
    dict set tie_nets [$net getName] $net
    if {$pin eq "RESET_B" && [[$tie getMaster] getName] ne "sg13g2_tielo"} {
      fail inputs "[$inst getName]/RESET_B is tied by [[$tie getMaster] getName], not held at its active level low"
    }
  }
}
if {$untied > 10} {
  fail inputs "$untied spare inputs in all are not tied"
}
set fanout_max 0
dict for {name net} $tie_nets {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      incr loads
    }
  }
  set fanout_max [expr {max($fanout_max, $loads)}]
  if {$loads > $tie_fanout_limit} {
    fail inputs "tie net $name has $loads loads, more than $tie_fanout_limit"
  }
}
figure spare_inputs $inputs count
figure spare_inputs_untied $untied count
figure spare_tie_nets [dict size $tie_nets] count
figure spare_tie_fanout_max $fanout_max count

# OUTPUTS OPEN
# Each open output keeps a window one Metal2 wire wide on the track over
# its pin, over the height that the route stage blocks. Windows are binned
# by x so that each Metal2 shape is held only against the windows near it.
set metal2 [$tech findLayer Metal2]
set grid [$block findTrackGrid $metal2]
set half [expr {[$metal2 getWidth] / 2}]
set bin [expr {5 * $dbu}]
set windows {}
set outputs 0
set connected 0
if {$grid eq "NULL"} {
  fail outputs "the database has no Metal2 track grid to find the output tracks on"
} else {
  set grid_x [$grid getGridX]
  foreach inst $spares {
    if {[role $inst] ni {gate flop}} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "OUTPUT" || [$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      incr outputs
      set pin "[$inst getName]/[$mterm getName]"
      if {[$iterm getNet] ne "NULL"} {
        incr connected
        fail outputs "$pin drives [net_name [$iterm getNet]]"
      }
      lassign [spare_output_track $iterm $grid_x] track bottom top
      set window_height [um [expr {$top - $bottom}]]
      set window [list [expr {$track - $half}] $bottom [expr {$track + $half}] $top $pin]
      for {set column [expr {($track - $half) / $bin}]} {$column <= ($track + $half) / $bin} {incr column} {
        dict lappend windows $column $window
      }
    }
  }
}

set shapes 0
set blocked {}
proc check_metal2 {left bottom right top owner} {
  global windows bin shapes blocked
  incr shapes
  for {set column [expr {$left / $bin}]} {$column <= $right / $bin} {incr column} {
    if {![dict exists $windows $column]} {
      continue
    }
    foreach window [dict get $windows $column] {
      lassign $window window_left window_bottom window_right window_top pin
      if {$left < $window_right && $right > $window_left && $bottom < $window_top && $top > $window_bottom
          && ![dict exists $blocked $pin]} {
        dict set blocked $pin [format "%s at (%.3f %.3f) (%.3f %.3f) um" $owner \
          [um $left] [um $bottom] [um $right] [um $top]]
      }
    }
  }
}
proc check_via {via x y owner} {
  global metal2
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $metal2} {
      check_metal2 [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $owner
    }
  }
}

# Paths give wire segments and vias, and the decoder the patches, whose
# offsets from the last point are read from the wire's data because the
# decoder returns them only through references.
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set routed 0
foreach net [$block getNets] {
  set wire [$net getWire]
  set owner "net [$net getName]"
  if {$wire ne "NULL"} {
    incr routed
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          check_via $via {*}[$shape getViaXY] "$owner via"
        } elseif {[$shape getTechLayer] eq $metal2} {
          check_metal2 [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] "$owner wire"
        }
      }
    }
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint] x y
      } elseif {$opcode == $odb::dbWireDecoder_RECT && [$decoder getLayer] eq $metal2} {
        set id [$decoder getJunctionId]
        lassign [lmap offset {0 1 2 3} {$wire getData [expr {$id + $offset}]}] left bottom right top
        check_metal2 [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}] "$owner patch"
      }
    }
    odb::delete_dbWireDecoder $decoder
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        check_via $via {*}[$box getViaXY] "$owner special via"
      } elseif {[$box getTechLayer] eq $metal2} {
        check_metal2 [$box xMin] [$box yMin] [$box xMax] [$box yMax] "$owner special wire"
      }
    }
  }
}
set obstructions 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $metal2} {
    incr obstructions
    check_metal2 [$box xMin] [$box yMin] [$box xMax] [$box yMax] "an obstruction"
  }
}
if {$obstructions} {
  fail outputs "$obstructions Metal2 obstructions remain in the database"
}
set shown 0
dict for {pin owner} $blocked {
  if {[incr shown] <= 10} {
    fail outputs "the Metal2 track over $pin is taken by $owner"
  }
}
if {$shown > 10} {
  fail outputs "$shown open spare outputs in all have their Metal2 track taken"
}
if {$outputs} {
  puts [format "outputs: windows %.3f um wide and %.3f um high, %d routed nets read, %d Metal2 shapes held against them" \
    [um [$metal2 getWidth]] $window_height $routed $shapes]
}
figure spare_outputs $outputs count
figure spare_outputs_connected $connected count
figure spare_output_tracks_taken [dict size $blocked] count
figure metal2_obstructions $obstructions count

# SCAN CHAINS
# Each line is a chain number and an instance name as the database
# spells it, followed for a partition by the partition's own chain, which
# that partition's listing details.
set spare_flops {}
foreach inst $spares {
  if {[role $inst] eq "flop"} {
    dict set spare_flops [$inst getName] $inst
  }
}
set handle [open $::env(SCAN_CHAINS)]
set chain_lines [split [string trimright [read $handle] \n] \n]
close $handle
set entries 0
set unknown 0
set chained 0
foreach line $chain_lines {
  if {![regexp {^([0-9]+)\s+(\S+)(\s+[0-9]+)?$} $line -> chain name]} {
    fail scan "$::env(SCAN_CHAINS) has a line that is no chain, instance and partition chain: \"$line\""
    continue
  }
  incr entries
  if {[dict exists $spare_flops $name] || [string match spare_* $name]} {
    incr chained
    fail scan "$name is in chain $chain"
  } elseif {[$block findInst $name] eq "NULL" && [incr unknown] <= 10} {
    fail scan "chain $chain names $name, which is not in the database"
  }
}
if {$unknown > 10} {
  fail scan "$unknown chain entries in all name no instance of the database"
}
if {!$entries} {
  fail scan "$::env(SCAN_CHAINS) names no chain entry"
}
dict for {name inst} $spare_flops {
  foreach pin {SCE SCD} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [tie_driver [$iterm getNet]] eq "NULL"} {
      fail scan "$name/$pin is not on a tie net"
    }
  }
}
figure scan_chain_entries $entries count
figure spare_flops_in_chains $chained count

# CLOCKING
# Trace of a clock pin back through buffers and inverters: the port reached
# or "", the number of buffers passed, the cell where the trace stopped
# (NULL at a port or an open net) and the reason for a stop.
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100} {incr depth} {
    if {$net eq "NULL"} {
      return [list "" $depth NULL "an open pin"]
    }
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [list [[lindex $bterms 0] getName] $depth NULL ""]
    }
    set drivers [keep_where iterm [$net getITerms] {[[$iterm getMTerm] getIoType] eq "OUTPUT"}]
    if {[llength $drivers] != 1} {
      return [list "" $depth NULL "net [$net getName] with [llength $drivers] drivers"]
    }
    set driver [[lindex $drivers 0] getInst]
    set master [$driver getMaster]
    if {[$driver findITerm GCLK] ne "NULL"} {
      return [list "" $depth $driver "the clock gate [$driver getName]"]
    }
    set inputs {}
    set outputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      switch [$mterm getIoType] {
        INPUT { lappend inputs [$driver findITerm [$mterm getName]] }
        OUTPUT { incr outputs }
      }
    }
    if {[llength $inputs] != 1 || $outputs != 1} {
      return [list "" $depth $driver "[$driver getName], a [$master getName]"]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return [list "" $depth NULL "a loop"]
}

# The level's other clock gates, by clock, for comparison.
set other_depths {}
set nested 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || [$inst findITerm GCLK] eq "NULL"} {
    continue
  }
  lassign [clock_source [$inst findITerm CLK]] port depth
  if {$port eq ""} {
    incr nested
    continue
  }
  dict lappend other_depths $port $depth
}
dict for {port depths} $other_depths {
  puts "$port: [llength $depths] other clock gates at depth [tcl::mathfunc::min {*}$depths] to [tcl::mathfunc::max {*}$depths] buffers"
  figure ${port}_gate_depth_min [tcl::mathfunc::min {*}$depths] buffers
  figure ${port}_gate_depth_max [tcl::mathfunc::max {*}$depths] buffers
}
puts "$nested other clock gates do not reach a port through buffers alone"

# The tree builder may buffer a gated clock net, so each flip-flop is
# traced back through buffers to its group's gate.
set spare_depths {}
foreach group $groups {
  set flops [keep_where inst [dict get $members $group] {[role $inst] eq "flop"}]
  if {![llength $flops]} {
    continue
  }
  set gate [$block findInst spare_${group}_clock_gate]
  if {$gate eq "NULL"} {
    fail clocks "$group has flip-flops but no spare_${group}_clock_gate"
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL" || [$gated getName] ne "spare_${group}_gated_clock"} {
    fail clocks "spare_${group}_clock_gate/GCLK drives [net_name $gated], not spare_${group}_gated_clock"
  }
  set below {}
  foreach flop $flops {
    lassign [clock_source [$flop findITerm CLK]] port depth driver reason
    if {$driver ne $gate} {
      fail clocks "[$flop getName]/CLK traces back through $depth buffers to [expr {$port ne "" ? "the port $port" : $reason}], not to spare_${group}_clock_gate"
      continue
    }
    lappend below $depth
  }
  lassign [clock_source [$gate findITerm CLK]] port depth driver reason
  if {$port eq ""} {
    fail clocks "spare_${group}_clock_gate/CLK traces back through $depth buffers to $reason, not to a clock port"
    continue
  }
  if {$port ni $clock_ports} {
    fail clocks "spare_${group}_clock_gate/CLK traces back to $port, which is no clock port of $::env(BLOCK)"
    continue
  }
  lappend spare_depths $depth
  set range "no other clock gate"
  if {[dict exists $other_depths $port]} {
    set depths [dict get $other_depths $port]
    set range "other gates at [tcl::mathfunc::min {*}$depths] to [tcl::mathfunc::max {*}$depths]"
  }
  set buffered [expr {[llength $below] ? [tcl::mathfunc::max {*}$below] : 0}]
  puts "clock $group: $port, gate at depth $depth buffers ($range), flip-flops at most $buffered buffers below it"
}
if {[llength $spare_depths]} {
  figure spare_gate_depth_min [tcl::mathfunc::min {*}$spare_depths] buffers
  figure spare_gate_depth_max [tcl::mathfunc::max {*}$spare_depths] buffers
}

if {$failures} {
  puts "spare_figures: $failures failures"
  exit 1
}
puts "spare_figures: passed"
