# TARGETS
set reserved_pitch 1.68
set utilization_tolerance 2.0
switch $::env(BLOCK) {
  dse_slice {
    set target_utilization 62.0
    set aspect 1.0
    set top_layer Metal5
    set pin_sides {
      chain_in_* west
      chain_out_* east
      ref_* north
      ctl_* north
      res_* south
      scan_* south
      clk_core south
      rst_core_n south
    }
  }
  dse_top {
    set target_utilization 56.0
    set aspect 2.0
    set top_layer TopMetal1
    set pin_sides {
      pix_* west
      clk_pix west
      rst_pix_n west
      disp_* east
      h* south
      clk_core south
      rst_core_n south
      {scan_in\[12\]} west
      scan_* south
    }
    set halo 20.0
    set slice_grid_y 15.12
    set slice_channel_max 30.0
    # Pin edge of each SRAM as placed.
    set macro_pin_sides {
      RM_IHPSG13_1P_512x32_c2_bm_bist south
      RM_IHPSG13_2P_512x32_c2_bm_bist north
    }
    # From the tree stage on, the core clock's pin net drives one root
    # buffer at the mouth of the merge channel: port, x, y and the distance
    # allowed from that place, in um.
    set clock_root {clk_core 1815.0 256.0 10.0}
  }
  default {
    puts "FAIL input: no targets for block $::env(BLOCK)"
    exit 1
  }
}

set failures 0
proc fail {check message} {
  global failures
  incr failures
  puts "FAIL $check: $message"
}

proc figure {name value unit} {
  puts "figure $name $value $unit"
}

set placed_path $::env(DB)
# A layout changed by an ECO starts from the floorplan of its release.
if {[info exists ::env(FLOORPLAN_DB)]} {
  set floorplan_path $::env(FLOORPLAN_DB)
} else {
  set floorplan_path [file join [file dirname $placed_path] 1_floorplan.odb]
}
foreach path [list $placed_path $floorplan_path] {
  if {![file exists $path]} {
    puts "FAIL input: $path is missing"
    exit 1
  }
}
read_db $placed_path
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
set die [$block getDieArea]
set core [$block getCoreArea]

# Flops are cells with a CLK pin and a Q or Q_N output, scan flops those
# that also have SCD.
proc master_kind {master} {
  set pins {}
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    lappend pins [$mterm getName]
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  set flop [expr {"CLK" in $pins && ("Q" in $pins || "Q_N" in $pins)}]
  return [list $flop [expr {"SCD" in $pins}] $inputs]
}

# STARTING UTILIZATION
# Scan-inserted cells of the floorplan database and the outlines of SRAMs
# and slices, over the placed core.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_path
set cell_area 0.0
set macro_area 0.0
foreach inst [[[$floorplan_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "starting utilization %.2f%% (%.0f um2 of cells, %.0f um2 of macros, %.0f um2 of core)" \
  $utilization $cell_area $macro_area $core_area]
figure starting_utilization [format %.2f $utilization] %
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
  fail utilization [format "%.2f%% is outside %.1f +/- %.1f points" $utilization $target_utilization $utilization_tolerance]
}

# DIE
figure die_width [format %.3f [um [$die dx]]] um
figure die_height [format %.3f [um [$die dy]]] um
figure die_aspect [format %.4f [expr {double([$die dx]) / [$die dy]}]] ratio
if {[$die dx] != round($aspect * [$die dy])} {
  fail die [format "%.3f x %.3f um is not %g:1" [um [$die dx]] [um [$die dy]] $aspect]
}

# PIN SIDES
set pin_y {}
set side_counts {west 0 east 0 north 0 south 0 inside 0}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  foreach {pattern side} $pin_sides {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  set boxes [$bterm getBBox]
  if {![llength [$bterm getBPins]] || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    fail pins "$name is not placed"
    continue
  }
  set sides {}
  if {[$boxes xMin] == [$die xMin]} { lappend sides west }
  if {[$boxes xMax] == [$die xMax]} { lappend sides east }
  if {[$boxes yMax] == [$die yMax]} { lappend sides north }
  if {[$boxes yMin] == [$die yMin]} { lappend sides south }
  dict incr side_counts [expr {[llength $sides] ? [lindex $sides 0] : "inside"}]
  if {$expected eq ""} {
    fail pins "$name has no side in the plan"
  } elseif {$expected ni $sides} {
    fail pins "$name is on the [expr {[llength $sides] ? [join $sides /] : {inside}}] edge, not $expected"
  }
  dict set pin_y $name [expr {([$boxes yMin] + [$boxes yMax]) / 2}]
}
dict for {side count} $side_counts {
  figure pins_$side $count count
}
dict for {name y} $pin_y {
  if {![string match chain_in_* $name]} {
    continue
  }
  set partner [string map {chain_in_ chain_out_} $name]
  if {![dict exists $pin_y $partner]} {
    fail pins "$name has no $partner"
  } elseif {[dict get $pin_y $partner] != $y} {
    fail pins [format "%s at y %.3f um, %s at %.3f um" $name [um $y] $partner [um [dict get $pin_y $partner]]]
  }
}

# METAL5 RESERVATION
set metal5 [$tech findLayer Metal5]
set track_y {}
set grid [$block findTrackGrid $metal5]
if {$grid ne "NULL"} {
  set track_y [$grid getGridY]
}
set obstructions {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $metal5 && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
    lappend obstructions [list [$box yMin] [$box yMax]]
  }
}
set pitch [expr {round($reserved_pitch * $dbu)}]
set missing_obstruction 0
set missing_track 0
set reserved 0
set interior_reserved 0
for {set y [$die yMin]} {$y <= [$die yMax]} {incr y $pitch} {
  incr reserved
  set covered 0
  foreach span $obstructions {
    lassign $span bottom top
    if {$bottom <= $y && $top >= $y && $top - $bottom <= [$metal5 getWidth]} {
      set covered 1
      break
    }
  }
  if {!$covered && [incr missing_obstruction] <= 10} {
    fail metal5 [format "no narrow obstruction across the die at reserved y %.2f um" [um $y]]
  }
  set interior [expr {$y > [$die yMin] && $y < [$die yMax]}]
  incr interior_reserved $interior
  if {$interior && $y ni $track_y && [incr missing_track] <= 10} {
    fail metal5 [format "reserved y %.2f um is not a Metal5 track" [um $y]]
  }
}
figure reserved_tracks $reserved count
figure reserved_tracks_obstructed [expr {$reserved - $missing_obstruction}] count
figure reserved_tracks_on_grid [expr {$interior_reserved - $missing_track}] count
if {$missing_obstruction > 10 || $missing_track > 10} {
  fail metal5 "$missing_obstruction reserved tracks without obstruction, $missing_track off the track grid in all"
}

# SUPPLY STRAPS
# Metal5 straps are at most 1.0 um wide and centred between reserved tracks.
set half_pitch [expr {$pitch / 2}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps 0
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $metal5} {
          continue
        }
        incr straps
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box getDY] > 1.0 * $dbu || ($centre - [$die yMin]) % $pitch != $half_pitch} {
          fail grid [format "%s strap at y %.3f um, %.3f um wide, is not a strap of at most 1.0 um centred between reserved tracks" \
            $net_name [um $centre] [um [$box getDY]]]
        }
      }
    }
  }
  if {!$straps} {
    fail grid "$net_name has no Metal5 strap"
  }
}

# SUPPLY PINS
# Each supply net has pins on the top layer.
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  set on_top 0
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $top_layer} {
          incr on_top
        }
      }
    }
  }
  if {!$on_top} {
    fail grid "$net_name has no supply pin on $top_layer"
  }
}

# ROUTING LAYERS
# From the clock tree on, clock nets keep to the trunk layers, whose top is
# Metal5 at both levels.
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set trunk_level [[$tech findLayer Metal5] getRoutingLevel]
set signal_level [$block getMaxRoutingLayer]
set clock_level [$block getMaxLayerForClock]
if {$signal_level <= 0 || $clock_level <= 0} {
  fail layers "the database holds no signal or clock routing layer range"
} elseif {$signal_level != $top_level} {
  fail layers "signal routing stops at routing level $signal_level, not at $top_layer"
} elseif {$clock_level != $top_level && $clock_level != $trunk_level} {
  fail layers "clock routing stops at routing level $clock_level, not at [lsort -unique [list $top_layer Metal5]]"
}

# Nothing of the block lies on a layer above its top layer: no wire, pin,
# via or obstruction.
set above {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level > $top_level || ($level == 0 && [$layer getType] eq "CUT" && [[$layer getLowerLayer] getRoutingLevel] >= $top_level)} {
    lappend above $layer
  }
}
proc layers_of {box} {
  if {[$box isVia]} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
      set via [$box getBlockVia]
    }
    return [lmap via_box [$via getBoxes] {$via_box getTechLayer}]
  }
  return [list [$box getTechLayer]]
}
set found_above 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      foreach layer [layers_of $box] {
        if {$layer in $above} {
          incr found_above
        }
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] in $above} {
    incr found_above
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] in $above} {
        incr found_above
      }
    }
  }
}
foreach grid [$block getTrackGrids] {
  if {[$grid getTechLayer] in $above} {
    fail layers "[[$grid getTechLayer] getName] has routing tracks"
  }
}
if {$found_above} {
  fail layers "$found_above shapes lie above $top_layer"
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail layers "[$bterm getName] has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
}

# MACROS
if {$::env(BLOCK) eq "dse_top"} {
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
      if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail macros "[$inst getName] is [$inst getPlacementStatus], not fixed"
      }
    }
  }

  # Slices stand in one row in chain order, which follows each
  # chain_out_valid to the chain_in_valid that it drives.
  set slices {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "dse_slice"} {
      lappend slices $inst
    }
  }
  set next {}
  set heads {}
  foreach inst $slices {
    set driver {}
    set net [[$inst findITerm chain_in_valid] getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] in $slices && [[$iterm getMTerm] getName] eq "chain_out_valid"} {
          set driver [$iterm getInst]
        }
      }
    }
    if {$driver eq ""} {
      lappend heads $inst
    } else {
      dict set next $driver $inst
    }
  }
  if {[llength $slices] != 4 || [llength $heads] != 1} {
    fail slices "[llength $slices] slices with [llength $heads] chain heads, the plan has 4 in one chain"
  } else {
    set chain $heads
    while {[dict exists $next [lindex $chain end]]} {
      lappend chain [dict get $next [lindex $chain end]]
    }
    set grid_y [expr {round($slice_grid_y * $dbu)}]
    set metal5_pitch [expr {round($reserved_pitch * $dbu)}]
    set previous ""
    foreach inst $chain {
      set box [$inst getBBox]
      set name [$inst getName]
      if {[$inst getOrient] ne "R0"} {
        fail slices "$name is placed [$inst getOrient], not R0"
      }
      if {([$box yMin] - [$die yMin]) % $grid_y || ([$box yMin] - [$die yMin]) % $metal5_pitch} {
        fail slices [format "%s at y %.3f um is off the %.2f um grid, so its Metal5 tracks miss the top's" $name [um [$box yMin]] $slice_grid_y]
      }
      if {([$box xMin] - [$core xMin]) % $site_width} {
        fail slices [format "%s at x %.3f um is off the site grid" $name [um [$box xMin]]]
      }
      if {$previous ne ""} {
        set west [$previous getBBox]
        set channel [expr {[$box xMin] - [$west xMax]}]
        figure channel_[$previous getName]_$name [format %.3f [um $channel]] um
        if {[$box yMin] != [$west yMin]} {
          fail slices "$name is not in the row of [$previous getName]"
        }
        if {$channel <= 0 || $channel > round($slice_channel_max * $dbu)} {
          fail slices [format "%s starts %.3f um east of %s, the plan allows a channel of up to %.1f um" \
            $name [um $channel] [$previous getName] $slice_channel_max]
        }
        set blocked 0
        foreach blockage [$block getBlockages] {
          set area [$blockage getBBox]
          if {![$blockage isSoft] && [$area xMin] <= [$west xMax] && [$area xMax] >= [$box xMin] \
              && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]} {
            set blocked 1
          }
        }
        if {!$blocked} {
          fail slices "the channel west of $name is no hard placement blockage"
        }
      }
      set previous $inst
    }
  }

  set orientations {}
  foreach inst $macros {
    dict incr orientations "[[$inst getMaster] getName]_[$inst getOrient]"
  }
  dict for {key count} $orientations {
    figure macros_$key $count count
  }

  # SRAM pins face the logic that they serve.
  foreach inst $macros {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $macro_pin_sides $master_name]} {
      continue
    }
    set box [$inst getBBox]
    set sides {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set pin [$iterm getBBox]
      if {[$pin yMin] == [$box yMin]} {
        dict incr sides south
      } elseif {[$pin yMax] == [$box yMax]} {
        dict incr sides north
      } else {
        dict incr sides elsewhere
      }
    }
    set expected [dict get $macro_pin_sides $master_name]
    if {[dict keys $sides] ne [list $expected]} {
      set found [join [lmap {side count} $sides {format "%d on the %s side" $count $side}] ", "]
      fail macros "[$inst getName] ([$inst getOrient]) has its pins $found, the plan faces them $expected"
    }
  }

  # Halos: no row, standard cell or other macro within the halo of any
  # macro.
  set halo_dbu [expr {round($halo * $dbu)}]
  set crowded_macros 0
  foreach inst $macros {
    set box [$inst getBBox]
    set left [expr {[$box xMin] - $halo_dbu}]
    set bottom [expr {[$box yMin] - $halo_dbu}]
    set right [expr {[$box xMax] + $halo_dbu}]
    set top [expr {[$box yMax] + $halo_dbu}]
    set intruders {}
    foreach row [$block getRows] {
      set area [$row getBBox]
      if {[$area xMin] < $right && [$area xMax] > $left && [$area yMin] < $top && [$area yMax] > $bottom} {
        lappend intruders "row [$row getName]"
      }
    }
    foreach cell [$block getInsts] {
      set master [$cell getMaster]
      if {$cell eq $inst || !([$master isCore] || [$master isBlock])} {
        continue
      }
      set area [$cell getBBox]
      if {[$area xMin] < $right && [$area xMax] > $left && [$area yMin] < $top && [$area yMax] > $bottom} {
        lappend intruders [$cell getName]
      }
    }
    if {[llength $intruders] && [incr crowded_macros] <= 10} {
      fail halos "[$inst getName] has [llength $intruders] rows, cells or macros within $halo um, first [lindex $intruders 0]"
    }
  }
  puts "[llength $macros] macros checked"
}

# CLOCK ROOT
# Checked where the block has a designed root and the database a clock tree.
set tree_built 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set tree_built 1
    break
  }
}
if {[info exists clock_root] && !$tree_built} {
  puts "note clock_root: not checked, the database holds no clock tree yet"
} elseif {[info exists clock_root]} {
  lassign $clock_root port root_x root_y allowed
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail clock_root "no net on the port $port"
  } else {
    # Antenna diodes, which have no output, are no loads here.
    set loads {}
    foreach iterm [[$bterm getNet] getITerms] {
      set outputs [lsearch -all [lmap mterm [[[$iterm getInst] getMaster] getMTerms] {$mterm getIoType}] OUTPUT]
      if {[llength $outputs]} {
        lappend loads [$iterm getInst]
      }
    }
    set buffers [lsearch -all -inline -regexp [lmap inst $loads {[$inst getMaster] getName}] {^sg13g2_buf_}]
    if {[llength $loads] != 1 || [llength $buffers] != 1} {
      fail clock_root "$port drives [llength $loads] cells ([join [lmap inst $loads {$inst getName}] {, }]), not one root buffer"
    } else {
      set box [[lindex $loads 0] getBBox]
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      set distance [expr {abs($x - $root_x) + abs($y - $root_y)}]
      figure clock_root_offset [format %.1f $distance] um
      if {$distance > $allowed} {
        fail clock_root [format "the root buffer %s stands at (%.1f, %.1f) um, %.1f um from the plan's (%.1f, %.1f)" \
          [[lindex $loads 0] getName] $x $y $distance $root_x $root_y]
      }
    }
  }
}

# SCAN FLOPS AND PADDING
# A padded cell keeps one free site on each side from its neighbours in the
# row; a row's ends count as free. Fill cells are placed in every free site
# after routing, padding sites included, so on a routed database they count
# as free sites and not as neighbours.
set rows {}
set flops 0
set plain_flops 0
set scan_flops 0
set padded_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  lassign [master_kind $master] flop scan inputs
  incr padded_cells [expr {$scan || $inputs >= 4}]
  if {$flop} {
    incr flops
    incr scan_flops $scan
    if {!$scan && [incr plain_flops] <= 10} {
      fail scan "[$inst getName] is a [$master getName], not a scan flop"
    }
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [expr {$scan || $inputs >= 4}] [$inst getName]]
}
if {$plain_flops > 10} {
  fail scan "$plain_flops flops in all are not scan flops"
}
if {!$flops} {
  fail scan "the database holds no flop"
}
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set crowded 0
set least_gap ""
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  for {set i 1} {$i < [llength $cells]} {incr i} {
    lassign [lindex $cells [expr {$i - 1}]] left_start left_end left_padded left_name
    lassign [lindex $cells $i] right_start right_end right_padded right_name
    if {($left_padded || $right_padded) && ($least_gap eq "" || $right_start - $left_end < $least_gap)} {
      set least_gap [expr {$right_start - $left_end}]
    }
    if {($left_padded || $right_padded) && $right_start - $left_end < $site_width} {
      if {[incr crowded] <= 10} {
        fail padding [format "%s and %s are %.2f um apart" $left_name $right_name [um [expr {$right_start - $left_end}]]]
      }
    }
  }
}
if {$crowded > 10} {
  fail padding "$crowded padded neighbours in all lack a free site"
}
figure flops $flops count
figure scan_flops $scan_flops count
figure padded_cells $padded_cells count
figure padding_short_gaps $crowded count
if {$least_gap ne ""} {
  figure padding_least_gap [format %.2f [expr {double($least_gap) / $site_width}]] sites
}

puts "$flops flops checked"
if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: passed"
