# Global-route capacity kept back on each layer of the block's range. The
# lower layers lose most, so that pin access has room and the detailed
# router finishes sooner. Layers not named keep the default.
proc set_layer_adjustments {adjustments default} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  for {set level [$block getMinRoutingLayer]} {$level <= [$block getMaxRoutingLayer]} {incr level} {
    set name [[$tech findRoutingLayer $level] getName]
    set value $default
    if {[dict exists $adjustments $name]} {
      set value [dict get $adjustments $name]
    }
    set_global_routing_layer_adjustment $name $value
  }
}

# Each signal input gets an antenna diode beside the first cell that it
# reaches. The abstract that the top reads carries no gate area for the
# block's pins, so the top's antenna check cannot see these gates.
proc add_port_diodes {diode_name} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster $diode_name]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set loads [$net getITerms]
    if {![llength $loads]} {
      continue
    }
    set inst [odb::dbInst_create $block $diode port_diode_[incr count]]
    [$inst findITerm A] connect $net
    $inst setLocation {*}[[[lindex $loads 0] getInst] getLocation]
    $inst setPlacementStatus PLACED
  }
  utl::info FLW 40 "Placed $count port diodes."
}

# Routed length of the signal and clock nets on each layer, in um.
proc report_wire_layers {report} {
  set block [ord::get_db_block]
  set lengths {}
  set total 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    dict for {layer length} [wire_layer_lengths $net] {
      dict incr lengths $layer $length
      incr total $length
    }
  }
  # The top's total passes 2^31 dbu, which ord::dbu_to_microns refuses.
  set dbu [$block getDbUnitsPerMicron]
  set handle [open $report w]
  puts $handle [format "total %.0f um" [expr {double($total) / $dbu}]]
  foreach layer [lsort [dict keys $lengths]] {
    set length [dict get $lengths $layer]
    puts $handle [format "%-10s %10.0f um %5.1f%%" $layer [expr {double($length) / $dbu}] [expr {100.0 * $length / $total}]]
  }
  close $handle
}

# Length of a routed net's wire segments on each layer, in dbu. Vias
# count for nothing.
proc wire_layer_lengths {net} {
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        continue
      }
      set layer [[$shape cget -layer] getName]
      dict incr lengths $layer [expr {max([$box getDX], [$box getDY]) - min([$box getDX], [$box getDY])}]
    }
  }
  return $lengths
}

# Extracts the routed block into three files. The kit's extraction rules
# are nominal, so the slow and fast files scale every capacitance by the
# spread of its other rule sets (+-12%). Extraction drops the detailed
# router's patches, so the database must be written before and no routing
# may follow in the same session.
proc extract_corners {prefix} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  write_spef ${prefix}_typ.spef
  set handle [open ${prefix}_typ.spef]
  set nominal [read $handle]
  close $handle
  foreach {corner scale} {slow 1.12 fast 0.88} {
    if {![regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF" scaled]} {
      utl::error FLW 51 "${prefix}_typ.spef has no capacitance unit of 1 PF."
    }
    set handle [open ${prefix}_$corner.spef w]
    puts -nonewline $handle $scaled
    close $handle
  }
}

proc read_corner_parasitics {prefix} {
  foreach corner {slow fast} {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}

# The nets of every clock trunk, from each clock port to the last buffers
# ahead of the gates and flops.
proc clock_trunk_nets {ports} {
  set nets {}
  foreach port $ports {
    foreach entry [clock_network $port] {
      lassign $entry net parent trunk
      if {$trunk} {
        lappend nets $net
      }
    }
  }
  return $nets
}

# Takes the global-route guides off every net but those in keep, so that
# the detailed router routes the kept nets alone. Returns what
# restore_guides needs to put them back.
proc hold_guides {keep} {
  set kept {}
  foreach net $keep {
    dict set kept $net 1
  }
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[dict exists $kept $net]} {
      continue
    }
    foreach guide [$net getGuides] {
      lappend held [list $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
  }
  return $held
}

proc restore_guides {held} {
  foreach entry $held {
    lassign $entry net layer via_layer box congested jumper to_term
    set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $to_term
  }
}

# Blocks every routing layer of the block outside the trunk layers with
# obstructions, leaving a window of margin_x by margin_y each side of every
# pin of nets on the layers below. Each entry of net_windows is a net and
# its margins in um. Returns the obstructions.
proc block_outside_trunk_layers {net_windows trunk_layers} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set windows {}
  foreach entry $net_windows {
    lassign $entry net margin_x margin_y
    set dx [ord::microns_to_dbu $margin_x]
    set dy [ord::microns_to_dbu $margin_y]
    set boxes [lmap iterm [$net getITerms] {$iterm getBBox}]
    foreach bterm [$net getBTerms] {
      lappend boxes [$bterm getBBox]
    }
    foreach box $boxes {
      lappend windows [list [expr {max([$box xMin] - $dx, [$die xMin])}] [expr {max([$box yMin] - $dy, [$die yMin])}] \
        [expr {min([$box xMax] + $dx, [$die xMax])}] [expr {min([$box yMax] + $dy, [$die yMax])}]]
    }
  }

  # The die less the windows, as rectangles in bands between window edges.
  set edges [list [$die yMin] [$die yMax]]
  foreach window $windows {
    lappend edges [lindex $window 1] [lindex $window 3]
  }
  set edges [lsort -integer -unique $edges]
  set open_boxes {}
  foreach y1 [lrange $edges 0 end-1] y2 [lrange $edges 1 end] {
    set spans {}
    foreach window $windows {
      lassign $window x_low y_low x_high y_high
      if {$y_low < $y2 && $y_high > $y1} {
        lappend spans [list $x_low $x_high]
      }
    }
    set x [$die xMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x_low x_high
      if {$x_low > $x} {
        lappend open_boxes [list $x $y1 $x_low $y2]
      }
      set x [expr {max($x, $x_high)}]
    }
    if {$x < [$die xMax]} {
      lappend open_boxes [list $x $y1 [$die xMax] $y2]
    }
  }

  lassign [split $trunk_layers -] low high
  set low_level [[$tech findLayer $low] getRoutingLevel]
  set high_level [[$tech findLayer $high] getRoutingLevel]
  set obstructions {}
  for {set level [$block getMinRoutingLayer]} {$level <= [$block getMaxRoutingLayer]} {incr level} {
    set layer [$tech findRoutingLayer $level]
    if {$level < $low_level} {
      foreach box $open_boxes {
        lappend obstructions [odb::dbObstruction_create $block $layer {*}$box]
      }
    } elseif {$level > $high_level} {
      lappend obstructions [odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    }
  }
  return $obstructions
}

# TRUNKS HELD AS SPECIAL WIRES
# The detailed router does not check the nets that it routes against fixed
# wires in full: on the top at commit 08ad55b it put a pin's Via1 on the
# Metal2 landing of a fixed trunk's Via2 and reported nothing. It checks
# them in full against special wires. While the other nets are routed, each
# trunk net's wire is therefore turned into special wires, shape by shape,
# and written back from its saved steps afterwards, in the same session and
# before any later routing in it. A special net must have no guides, or the
# router stops (DRT-0218), and no preferred access points of an earlier
# route, or the router crashed while writing its own back into the
# database. The legalizer takes a special wire over a cell for a blocked
# site (DPL-0010), so no placement change may be legalized while trunks are
# held. Segments are written as COREWIRE, whose boxes the router reads as
# drawn; a box of type NONE it reads as a centre line and extends by half a
# width at each end, which showed 16 false spacing faults on release 1.1's
# final top. The patches go with them, or the router routes other nets into
# them unseen.
proc wire_to_special {net} {
  set swire [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWirePathItr]
  $iterator begin [$net getWire]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        if {[$shape getTechVia] ne "NULL"} {
          odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getVia] $x $y NONE
        }
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] COREWIRE
      }
    }
  }
  foreach patch [wire_patches $net] {
    odb::dbSBox_create $swire {*}$patch COREWIRE
  }
  odb::dbWire_destroy [$net getWire]
  $net setSpecial
}

# The wire's patches as {layer x_low y_low x_high y_high}. A patch is stored
# as offsets from the point before it, and the path iterator leaves it out.
proc wire_patches {net} {
  set wire [$net getWire]
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set patches {}
  set x 0
  set y 0
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [expr {$opcode == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] x y
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      set id [$decoder getJunctionId]
      lassign [lmap offset {0 1 2 3} {$wire getData [expr {$id + $offset}]}] x_low y_low x_high y_high
      lappend patches [list [$decoder getLayer] [expr {$x + $x_low}] [expr {$y + $y_low}] [expr {$x + $x_high}] [expr {$y + $y_high}]]
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $patches
}

# Turns the routed ones of nets into special wires. Returns what
# release_special_wires needs to give them back.
proc hold_as_special {nets} {
  set held {}
  foreach net $nets {
    if {[$net getWire] eq "NULL"} {
      continue
    }
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    dict set held $net [list [wire_steps $net] $guides]
    wire_to_special $net
    $net clearGuides
    foreach iterm [$net getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  return $held
}

# Writes back the held nets' wires with every path given status, and
# their guides.
proc release_special_wires {held status} {
  dict for {net entry} $held {
    lassign $entry steps guides
    $net destroySWires
    $net clearSpecial
    write_wire_steps $net $steps $status
    restore_guides $guides
  }
}

# Names of the nets that a detailed-route violation report blames.
proc drc_report_nets {report} {
  set names {}
  if {![file exists $report]} {
    return $names
  }
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    # Net names keep their escaped brackets, so the line is split as text.
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[string match net:* $source]} {
          dict set names [string range $source 4 end] 1
        }
      }
    }
  }
  close $handle
  return [dict keys $names]
}

# Rewrites a routed net's wire with every path marked FIXED. The detailed
# router then keeps it as it is and routes other nets around it, in this
# and in every later run. The net itself stays ROUTED, because the global
# router and the antenna repair take a net of any other type for one
# without a detailed route and fail on its wire.
proc fix_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    utl::error FLW 82 "[$net getName] has no wire to fix."
  }
  write_wire_steps $net [wire_steps $net]
}

# Rewrites a fixed net's wire with every path ROUTED, so that the detailed
# router checks other nets against it as against any routed net.
proc unfix_wire {net} {
  if {[$net getWire] eq "NULL"} {
    utl::error FLW 96 "[$net getName] has no wire to unfix."
  }
  write_wire_steps $net [wire_steps $net] ROUTED
}

# A net's wire as a list of the decoder's steps, which write_wire_steps
# turns back into a wire.
proc wire_steps {net} {
  set wire [$net getWire]
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set steps {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set id [$decoder getJunctionId]
    switch $opcode \
      $odb::dbWireDecoder_PATH {
        lappend steps [list path [$decoder getLayer]]
      } $odb::dbWireDecoder_JUNCTION {
        lappend steps [list junction [$decoder getJunctionValue]]
      } $odb::dbWireDecoder_SHORT {
        lappend steps [list short [$decoder getJunctionValue] [$decoder getLayer]]
      } $odb::dbWireDecoder_VWIRE {
        lappend steps [list virtual [$decoder getJunctionValue] [$decoder getLayer]]
      } $odb::dbWireDecoder_POINT {
        lappend steps [list point $id {*}[$decoder getPoint]]
      } $odb::dbWireDecoder_POINT_EXT {
        lappend steps [list point $id {*}[$decoder getPoint_ext]]
      } $odb::dbWireDecoder_VIA {
        lappend steps [list via $id [$decoder getVia]]
      } $odb::dbWireDecoder_TECH_VIA {
        lappend steps [list tech_via $id [$decoder getTechVia]]
      } $odb::dbWireDecoder_RECT {
        # The decoder gives a patch's offsets only through references, so
        # they are read from the wire's data, which holds them in order.
        lappend steps [list rect {*}[lmap offset {0 1 2 3} {$wire getData [expr {$id + $offset}]}]]
      } $odb::dbWireDecoder_ITERM {
        lappend steps [list iterm [$decoder getITerm]]
      } $odb::dbWireDecoder_BTERM {
        lappend steps [list bterm [$decoder getBTerm]]
      } $odb::dbWireDecoder_RULE {
        lset steps end [linsert [lindex $steps end] end [$decoder getRule]]
      } default {
        utl::error FLW 80 "Unknown wire opcode $opcode in [$net getName]."
      }
  }
  odb::delete_dbWireDecoder $decoder
  return $steps
}

# Replaces a net's wire, if any, by the steps given, with every path FIXED
# or, given ROUTED, with every path ROUTED.
proc write_wire_steps {net steps {status FIXED}} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::new_dbWireEncoder]
  $encoder begin $wire
  set junctions {}
  foreach step $steps {
    set arguments [lassign $step kind]
    switch $kind {
      path {
        lassign $arguments layer rule
        $encoder newPath $layer $status {*}$rule
      }
      junction {
        lassign $arguments junction rule
        $encoder newPath [dict get $junctions $junction] $status {*}$rule
      }
      short {
        lassign $arguments junction layer rule
        $encoder newPathShort [dict get $junctions $junction] $layer $status {*}$rule
      }
      virtual {
        lassign $arguments junction layer rule
        $encoder newPathVirtualWire [dict get $junctions $junction] $layer $status {*}$rule
      }
      point {
        lassign $arguments id x y extension
        dict set junctions $id [$encoder addPoint $x $y {*}$extension]
      }
      via {
        lassign $arguments id via
        dict set junctions $id [$encoder addVia $via]
      }
      tech_via {
        lassign $arguments id via
        dict set junctions $id [$encoder addTechVia $via]
      }
      rect {
        $encoder addRect {*}$arguments
      }
      iterm {
        $encoder addITerm [lindex $arguments 0]
      }
      bterm {
        $encoder addBTerm [lindex $arguments 0]
      }
    }
  }
  $encoder end
  odb::delete_dbWireEncoder $encoder
}

# ANTENNA REPAIR ON A ROUTED BLOCK
# Each round inserts diodes, legalizes them and routes again. In the first
# top with trunks routed first, repair_antennas took the wires off four
# fixed trunk nets near its diodes (clknet_1_0_0_clk_core among them), and
# the detailed router of the same session, which had read them as fixed,
# never routed them again. The trunk nets' wires are therefore saved before
# each repair and written back where it took them off, and the cells on
# them are held FIRM meanwhile, so that the saved wires still meet their
# pins. Diodes may land inside a padded cell's padding, so the cells are then
# legalized again with the padding set, and cells that move lose their
# wires, which the next route connects again. Needs set_cell_padding
# (flow/lib/placement.tcl) and the block's clock_ports.
proc trunk_cells {} {
  global clock_ports
  set cells {}
  foreach net [clock_trunk_nets $clock_ports] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set cells $inst 1
      }
    }
  }
  return [dict keys $cells]
}

proc relegalize_for_padding {} {
  if {![catch {check_placement}]} {
    return
  }
  set block [ord::get_db_block]
  set places {}
  foreach inst [$block getInsts] {
    dict set places $inst [$inst getLocation]
  }
  set_cell_padding
  detailed_placement
  check_placement -verbose
  set moved 0
  foreach inst [$block getInsts] {
    if {[dict exists $places $inst] && [dict get $places $inst] eq [$inst getLocation]} {
      continue
    }
    incr moved
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  utl::warn FLW 55 "Legalized again for padding after the antenna repair; $moved cells moved."
}

# Rounds of diode repair and detailed routing while the check fails, at
# most max_rounds. Extra options go to detailed_route. Returns the rounds run.
proc repair_routed_antennas {max_rounds args} {
  global clock_ports
  set rounds 0
  while {[check_antennas] && $rounds < $max_rounds} {
    set held [trunk_cells]
    foreach inst $held {
      $inst setPlacementStatus FIRM
    }
    set saved {}
    foreach net [clock_trunk_nets $clock_ports] {
      if {[$net getWire] ne "NULL"} {
        dict set saved $net [wire_steps $net]
      }
    }
    set_cell_padding
    repair_antennas sg13g2_antennanp -ratio_margin 10
    relegalize_for_padding
    set restored {}
    dict for {net steps} $saved {
      if {[$net getWire] eq "NULL"} {
        write_wire_steps $net $steps
        lappend restored [$net getName]
      }
    }
    if {[llength $restored]} {
      utl::info FLW 85 "Wrote back the wires that the antenna repair took off [llength $restored] trunk nets: [join $restored {, }]."
    }
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
    global_connect
    detailed_route {*}$args -verbose 1
    incr rounds
  }
  return $rounds
}

# TRUNKS ROUTED AGAIN ALONE
# Share of a net's routed length that lies on the trunk layers, or -1 for a
# net without a wire.
proc trunk_layer_share {net trunk_layers} {
  set length 0
  set on_layers 0
  dict for {layer value} [wire_layer_lengths $net] {
    incr length $value
    if {$layer in $trunk_layers} {
      incr on_layers $value
    }
  }
  if {!$length} {
    return -1
  }
  return [expr {double($on_layers) / $length}]
}

# Trunk nets of the ports whose routed share on the trunk layers is below
# share, as {net share} pairs.
proc low_trunk_nets {ports trunk_layers share} {
  set low {}
  foreach net [clock_trunk_nets $ports] {
    set net_share [trunk_layer_share $net $trunk_layers]
    if {$net_share >= 0 && $net_share < $share} {
      lappend low [list $net $net_share]
    }
  }
  return $low
}

# Routes the nets again alone, on the trunk layers, with the layers below
# blocked outside a window around each of their pins, as the route stage
# routes the trunks first. The other nets keep their wires and lose their
# guides meanwhile, so the router routes these nets only. A net keeps its
# new wire only where the router blames it for no violation, the antenna
# check passes and its share on the trunk layers has grown; otherwise its
# earlier wire is written back as it was. Returns the nets that kept new
# wires and those given back their earlier ones.
proc reroute_trunk_nets {entries trunk_layers window report} {
  set layers [split $trunk_layers -]
  set nets {}
  set saved {}
  foreach entry $entries {
    lassign $entry net share
    lappend nets $net
    dict set saved $net [list $share [wire_steps $net]]
    odb::dbWire_destroy [$net getWire]
  }
  # The other nets lie as special wires meanwhile (TRUNKS HELD AS SPECIAL
  # WIRES), so that the router checks the rerouted nets against them in
  # full and leaves them as they are. Fixed instead, they were checked only
  # in part: on the top at commit ee0397e sign-off found eight shorts
  # between rerouted trunks and the nets beside them.
  set others {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL" && ![dict exists $saved $net]} {
      lappend others $net
    }
  }
  set held_others [hold_as_special $others]
  set held [hold_guides $nets]
  set obstructions [block_outside_trunk_layers [lmap net $nets {list $net {*}$window}] $trunk_layers]
  file delete $report
  detailed_route -output_drc $report -droute_end_iter 5 -verbose 1
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  restore_guides $held
  release_special_wires $held_others ROUTED

  set blamed [drc_report_nets $report]
  set kept {}
  set restored {}
  foreach net $nets {
    lassign [dict get $saved $net] old_share steps
    set new_share [expr {[$net getWire] eq "NULL" ? -1 : [trunk_layer_share $net $layers]}]
    if {$new_share > $old_share && [$net getName] ni $blamed && ![check_antennas -net [$net getName]]} {
      lappend kept [list [$net getName] $old_share $new_share]
      continue
    }
    write_wire_steps $net $steps ROUTED
    lappend restored [list [$net getName] $old_share $new_share]
  }
  return [list $kept $restored]
}

# SPARE OUTPUT ACCESS
# The Metal2 track over each open spare output is blocked while nets are
# routed, because an output without a net gets no access point and the
# first wire along that track would take it. The blockage covers only the
# middle of the pin: over the whole pin it met the ties' wires to the
# inputs above and below on the same track, and on the slice the main
# route's passes took three times as long.
set spare_access_height 0.42         ;# um
# The Metal2 track and y range to keep free over an open output: on a
# Metal1 shape of the pin wide enough for a Metal2 wire, on a track that no
# input pin of the cell lies under, or else as far along the track from the
# inputs as the shape allows. The middle of the pin lay under the same track
# as an input pin in four of the kit's gates, and the ties' wires to those
# inputs then met the blockage.
proc spare_output_track {iterm grid_x} {
  global spare_access_height
  set metal1 [[ord::get_db_tech] findLayer Metal1]
  set half_width [expr {[[[ord::get_db_tech] findLayer Metal2] getWidth] / 2}]
  set height [ord::microns_to_dbu $spare_access_height]
  set inputs {}
  foreach other [[$iterm getInst] getITerms] {
    if {$other ne $iterm && [[$other getMTerm] getSigType] eq "SIGNAL" && [[$other getMTerm] getIoType] eq "INPUT"} {
      foreach geometry [$other getGeometries] {
        lassign $geometry layer box
        if {$layer eq $metal1} {
          lappend inputs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set best {}
  set best_score -1
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer box
    if {$layer ne $metal1} {
      continue
    }
    foreach track $grid_x {
      if {$track - $half_width < [$box xMin] || $track + $half_width > [$box xMax]} {
        continue
      }
      set low [$box yMin]
      set high [$box yMax]
      set middle [expr {($low + $high) / 2}]
      set window [list [expr {max($low, $middle - $height / 2)}] [expr {min($high, $middle + $height / 2)}]]
      set score 1000000000
      foreach input $inputs {
        lassign $input x_low y_low x_high y_high
        if {$x_low > $track + $half_width || $x_high < $track - $half_width} {
          continue
        }
        # An input under the same track: the window goes to the far end.
        if {$y_low >= $middle} {
          set window [list $low [expr {min($high, $low + $height)}]]
          set gap [expr {$y_low - [lindex $window 1]}]
        } else {
          set window [list [expr {max($low, $high - $height)}] $high]
          set gap [expr {[lindex $window 0] - $y_high}]
        }
        set score [expr {min($score, $gap)}]
      }
      if {$score > $best_score} {
        set best_score $score
        set best [list $track {*}$window]
      }
    }
  }
  if {![llength $best]} {
    utl::error FLW 139 "No Metal2 track lies over a Metal1 shape of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]."
  }
  return $best
}

proc open_spare_outputs {} {
  set outputs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
        lappend outputs $iterm
      }
    }
  }
  return $outputs
}

proc block_spare_outputs {} {
  set block [ord::get_db_block]
  set metal2 [[ord::get_db_tech] findLayer Metal2]
  set grid_x [[$block findTrackGrid $metal2] getGridX]
  set half [expr {[$metal2 getWidth] / 2}]
  set obstructions {}
  foreach iterm [open_spare_outputs] {
    lassign [spare_output_track $iterm $grid_x] track bottom top
    lappend obstructions [odb::dbObstruction_create $block $metal2 [expr {$track - $half}] $bottom [expr {$track + $half}] $top]
  }
  utl::info FLW 135 "Blocked the Metal2 track over [llength $obstructions] open spare outputs."
  return $obstructions
}

# The blockages live in the database from the main route to the final
# write, and are the only Metal2 obstructions.
proc unblock_spare_outputs {} {
  set block [ord::get_db_block]
  set metal2 [[ord::get_db_tech] findLayer Metal2]
  set removed 0
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $metal2} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  set expected [llength [open_spare_outputs]]
  if {$removed != $expected} {
    utl::error FLW 136 "Removed $removed Metal2 obstructions, against $expected open spare outputs."
  }
  utl::info FLW 137 "Unblocked the Metal2 tracks over $removed open spare outputs."
}
