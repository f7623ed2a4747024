set clock_port clk_core
set clock_ports {clk_core clk_pix hclk}

# SCAN CHAINS
# The top's own chains, one clock domain each: clock port, chain count and
# the index of the first chain's scan_in and scan_out. The core takes two
# chains, the pixel side and the AHB-Lite registers one each.
set scan_groups {{clk_core 2 12} {clk_pix 1 14} {hclk 1 15}}
# Each slice's three chains pass through the top on the ports that the RTL
# gives them: instance and the index of its first chain.
set scan_partitions {u_slice0 0 u_slice1 3 u_slice2 6 u_slice3 9}
set partition_chains 3
set sync_first_stage {_sync\.stage\\?\[0\\?\]}
set scan_max_length 1500
set scan_strip_width 25             ;# um

# TREE
# As in the slice. The library has no clock buffers, and its fanout limit
# of 8 binds clock nets too, hence the cluster size. The tree builder
# reads the slices' clock latency from their views (clock tree path arcs)
# and balances their clock pins against the top's registers.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8
# The top's registers spread over about 3.2 x 1.3 mm. With buffers every
# 100 um, as in the slice, the H-tree put 17 buffers between the root and a
# leaf and 2.5 to 3.8 ns of estimated latency; every 250 um, with clusters
# up to 100 um across, it took 10 to 11 and 2.3 to 3.3 ns.
set clock_cluster_diameter 100       ;# um
set clock_buffer_distance 250        ;# um

# TRUNK
set clock_trunk_layers Metal4-Metal5
set clock_trunk_share 0.90
# The last route's trunk nets under this share on the trunk layers are
# routed again alone (flow/stages/finish_trunks.tcl).
set trunk_reroute_share 0.95
# Wider than the slice's window, because a Metal4 strap pair spans 4 um and
# with 2 um each side of a pin 8 of the 229 trunk nets, 3 of them clk_pix's,
# kept violations after the trunk pass.
set clock_trunk_pin_window {4.0 1.0}  ;# um

# TIMING REPAIR
set hold_margin 0.05                 ;# ns, as in the slice
set route_hold_margin 0.11
set setup_margin 0.0
# Scan hops between sparse flops run up to 700 um at the top. Estimated at
# global routing they met the limits, and extracted at the slow corner,
# whose capacitance is 12% above nominal, 43 pins broke the 300 fF limit
# and 47 the slew limit. The last repair before detailed routing therefore
# keeps margins and splits long wires.
set route_repair_options {-slew_margin 20 -cap_margin 20 -max_wire_length 400}
set finish_repair_options {-slew_margin 20 -cap_margin 20}

# SRAM CLOCKS
# The tree builder would put the SRAMs and the slices on one macro tree
# and clock the SRAMs apart from the registers that capture their read
# data. Their clock pins are therefore taken off before the tree is built.
# After it, each SRAM gets a buffer of its own beside its clock pins, fed
# from the register tree one level above the leaf of its nearest capture
# register. A sharp edge at the pin matters, because the macro's clock to
# output grows with the pin's slew. The tap moves up the tree until the
# pin's estimated arrival is at least sram_clock_lead ahead of every
# register capturing its read data. The route stage checks the order again
# at both corners on global routes (SRAM CLOCK ORDER AT GLOBAL ROUTING).
set sram_masters {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set sram_clock_pins {A_CLK B_CLK}
set sram_read_pins {A_DOUT* B_DOUT*}
set sram_clock_buffer sg13g2_buf_8
set sram_clock_lead 0.10             ;# ns, the estimate's error against routed wires

# SCAN ENABLES OF THE OTHER DOMAINS
# The scan stage builds one scan_en tree over the whole die, about 9 ns deep.
# Its paths into the pixel and AHB-Lite registers cross from the core clock
# in shift mode, where they are bounded, so the flops of chains 14 and 15
# are taken off that tree and fed by a buffer of their own from the port,
# which the repair at global routing buffers along its length. Tree buffers
# left without a load go.
set separate_scan_enables {14 15}

proc separate_scan_enables {} {
  global separate_scan_enables build
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set port_net [[$block findBTerm scan_en] getNet]
  set handle [open $build/scan_chains.txt]
  set members {}
  # Instance names keep their backslashes, so lines are split as text.
  foreach line [split [read $handle] \n] {
    set fields [split [string trim $line] " "]
    if {[llength $fields] == 2 && [lindex $fields 0] in $separate_scan_enables} {
      dict lappend members [lindex $fields 0] [lindex $fields 1]
    }
  }
  close $handle
  set moved 0
  foreach chain $separate_scan_enables {
    if {![dict exists $members $chain]} {
      utl::error FLW 68 "Chain $chain has no flops in the chain listing."
    }
    set net [odb::dbNet_create $block scan_en_chain_$chain]
    set sum_x 0
    set sum_y 0
    set flops [dict get $members $chain]
    foreach name $flops {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        utl::error FLW 68 "No flop $name of chain $chain."
      }
      set iterm [$inst findITerm SCE]
      $iterm disconnect
      $iterm connect $net
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr moved
    }
    set buffer [odb::dbInst_create $block $master scan_en_chain_${chain}_buffer]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $net
    $buffer setLocation [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]
    $buffer setPlacementStatus PLACED
  }

  # Buffers of the old tree that now drive nothing.
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm X] getNet]
      if {$output eq "NULL" || [llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} {
        continue
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set found 1
    }
  }
  utl::info FLW 69 "Gave the scan enables of $moved flops in chains $separate_scan_enables buffers of their own, and removed $removed idle buffers."
}

proc before_clock_tree {} {
  global sram_masters sram_clock_pins detached_sram_clocks
  separate_scan_enables
  set detached_sram_clocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} {
      continue
    }
    foreach pin $sram_clock_pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      dict lappend detached_sram_clocks $inst [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
  if {![dict size $detached_sram_clocks]} {
    utl::error FLW 60 "No SRAM clock pin was found to take off the tree."
  }
  utl::info FLW 60 "Took the clock pins of [dict size $detached_sram_clocks] SRAMs off the tree."
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The registers that capture an SRAM's read data: flops whose D input a
# read data pin drives through at most sram_capture_depth logic cells (the
# enable's multiplexer, which synthesis builds from up to two gates) and
# any buffers or delay cells. Each entry is {pin flop cells}, with the logic
# cells in order from the pin.
set sram_capture_depth 2

proc sram_capture_paths {inst} {
  global sram_read_pins sram_capture_depth
  set paths {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![matches_any [[$iterm getMTerm] getName] $sram_read_pins]} {
      continue
    }
    set pending [list [list $net {}]]
    while {[llength $pending]} {
      lassign [lindex $pending 0] net cells
      set pending [lrange $pending 1 end]
      foreach load [$net getITerms] {
        set cell [$load getInst]
        if {![$load isInputSignal] || ![[$cell getMaster] isCore]} {
          continue
        }
        if {[$cell findITerm CLK] ne "NULL"} {
          if {[[$load getMTerm] getName] eq "D"} {
            lappend paths [list $iterm $cell $cells]
          }
          continue
        }
        set next $cells
        if {![is_tree_cell $cell]} {
          if {[llength $cells] >= $sram_capture_depth} {
            continue
          }
          lappend next $cell
        }
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] $next]
          }
        }
      }
    }
  }
  return $paths
}

proc sram_capture_flops {inst} {
  set flops {}
  foreach path [sram_capture_paths $inst] {
    set flop [lindex $path 1]
    if {$flop ni $flops} {
      lappend flops $flop
    }
  }
  return $flops
}

proc driver_of_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The nets from a leaf up to the clock's root net, through tree cells only.
# The list is empty if a clock gate stands between them.
proc tree_ancestors {net root} {
  set nets [list $net]
  while {$net ne $root} {
    set driver [driver_of_net $net]
    if {$driver eq "NULL" || ![is_tree_cell [$driver getInst]]} {
      return {}
    }
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
    lappend nets $net
  }
  return $nets
}

# The nets from a leaf up through tree cells, to the first net that a
# port or a clock gate drives.
proc tree_branch {net} {
  set nets [list $net]
  while {[set driver [driver_of_net $net]] ne "NULL" && [is_tree_cell [$driver getInst]]} {
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
    lappend nets $net
  }
  return $nets
}

proc pin_arrival {inst pin} {
  return [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
}

# CLOCK FANOUT
# With buffers 250 um apart, the tree builder drove up to 32 leaf buffers
# from the root of a small tree (clk_pix, hclk, the broadcast copies),
# against the library's fanout limit of 8. Each such net gets one more
# level: its loads, taken in order along x and then y, are split into
# groups of at most the limit, each behind a buffer of its own. Every load
# of the net gains the same stage, so the net stays balanced.
set clock_fanout_limit 8

proc split_wide_clock_nets {} {
  global clock_ports clock_fanout_limit clock_buffers
  set count 0
  foreach port $clock_ports {
    foreach entry [clock_network $port] {
      set net [lindex $entry 0]
      set loads {}
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          lassign [[$iterm getInst] getLocation] x y
          lappend loads [list $x $y [$iterm getInst]/[[$iterm getMTerm] getName]]
        }
      }
      if {[llength $loads] <= $clock_fanout_limit} {
        continue
      }
      set groups [expr {int(ceil([llength $loads] / double($clock_fanout_limit)))}]
      if {$groups > $clock_fanout_limit} {
        utl::error FLW 66 "[$net getName] has [llength $loads] loads, too many for one more level."
      }
      set loads [lsort -integer -index 0 $loads]
      set columns [expr {int(ceil(sqrt($groups)))}]
      set per_column [expr {int(ceil([llength $loads] / double($columns)))}]
      set group_loads {}
      for {set column 0} {$column < $columns} {incr column} {
        set slice [lsort -integer -index 1 [lrange $loads [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]]
        while {[llength $slice]} {
          lappend group_loads [lrange $slice 0 [expr {$clock_fanout_limit - 1}]]
          set slice [lrange $slice $clock_fanout_limit end]
        }
      }
      if {[llength $group_loads] > $clock_fanout_limit} {
        utl::error FLW 66 "[$net getName] splits into [llength $group_loads] groups, more than $clock_fanout_limit."
      }
      foreach group $group_loads {
        incr count
        set pins [lmap load $group {
          lassign [split [lindex $load 2] /] inst pin
          sta::find_pin "[$inst getName]/$pin"
        }]
        insert_buffer -buffer_cell [lindex $clock_buffers end] -load_pins $pins \
          -buffer_name clock_split_buffer_$count -net_name clock_split_$count
      }
      utl::info FLW 67 "Split [$net getName] ([llength $loads] loads) into [llength $group_loads] groups."
    }
  }
}

proc after_clock_tree {} {
  global detached_sram_clocks sram_clock_buffer sram_clock_lead
  split_wide_clock_nets
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $sram_clock_buffer]
  set taps {}
  set count 0
  dict for {inst pins} $detached_sram_clocks {
    set flops [sram_capture_flops $inst]
    if {![llength $flops]} {
      utl::error FLW 61 "No register captures the read data of [$inst getName]."
    }
    lassign [lindex $pins 0] iterm root
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest [lindex [lsort -integer -index 0 [lmap flop $flops {
      lassign [$flop getLocation] flop_x flop_y
      list [expr {abs($flop_x - $x) + abs($flop_y - $y)}] $flop
    }]] 0 1]
    set ancestors [tree_ancestors [[$nearest findITerm CLK] getNet] $root]
    if {[llength $ancestors] < 2} {
      utl::error FLW 61 "[$nearest getName] is not clocked through buffers from [$root getName], the clock of [$inst getName]."
    }
    set buffer [odb::dbInst_create $block $master sram_clock_buffer_[incr count]]
    set clock [odb::dbNet_create $block sram_clock_$count]
    $clock setSigType CLOCK
    [$buffer findITerm X] connect $clock
    foreach entry $pins {
      [lindex $entry 0] connect $clock
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [lindex $ancestors 1]
    dict set taps $inst [list $buffer $ancestors 1 $flops [lmap entry $pins {[[lindex $entry 0] getMTerm] getName}]]
  }

  # Each round moves the late taps one level up.
  set_propagated_clock [all_clocks]
  for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -placement
    set moved 0
    dict for {inst tap} $taps {
      lassign $tap buffer ancestors level flops pin_names
      set arrival [tcl::mathfunc::max {*}[lmap pin $pin_names {pin_arrival $inst $pin}]]
      set capture [tcl::mathfunc::min {*}[lmap flop $flops {pin_arrival $flop CLK}]]
      if {$arrival <= $capture - $sram_clock_lead} {
        continue
      }
      if {$level + 1 >= [llength $ancestors]} {
        utl::error FLW 65 [format "%s is clocked %.3f ns after its capture registers at the root of its tree." [$inst getName] [expr {$arrival - $capture}]]
      }
      incr level
      set input [$buffer findITerm A]
      $input disconnect
      $input connect [lindex $ancestors $level]
      dict set taps $inst [list $buffer $ancestors $level $flops $pin_names]
      incr moved
    }
    if {!$moved} {
      break
    }
  }
  dict for {inst tap} $taps {
    lassign $tap buffer ancestors level flops pin_names
    set arrival [tcl::mathfunc::max {*}[lmap pin $pin_names {pin_arrival $inst $pin}]]
    set capture [tcl::mathfunc::min {*}[lmap flop $flops {pin_arrival $flop CLK}]]
    utl::info FLW 62 [format "%s: clock %.3f ns, first capture %.3f ns, tap %d levels above the leaf on %s." \
      [$inst getName] $arrival $capture $level [[lindex $ancestors $level] getName]]
    if {$arrival > $capture - $sram_clock_lead} {
      utl::error FLW 65 "[$inst getName] is still clocked less than $sram_clock_lead ns ahead of its capture registers."
    }
  }
  utl::info FLW 63 "Gave [dict size $taps] SRAMs a clock buffer on the register tree."
  align_port_registers
}

# SRAM CLOCK ORDER AT GLOBAL ROUTING
# The taps above rest on placement estimates at the slow corner alone. In
# the routed top whose capture registers the placer had spread, one pass
# state macro came out 0.038 ns after a capture register at the fast corner,
# where the global-route estimate had read it level. The route stage
# therefore routes the block globally once ahead of its own global route,
# times both corners on those wires, and moves each tap that leads its
# capture registers by less than the margin of a corner one level up the
# tree, routing the moved nets again, until every SRAM leads at both.
# The margins cover the step from global-route estimates to extracted
# wires, which reached 0.042 ns at the fast corner and 0.107 ns at the slow
# one on that top.
set sram_route_leads {slow 0.10 fast 0.05}   ;# ns
set sram_route_rounds 6

# Late arrival of the rising clock at a pin in one scene. With several
# scenes loaded, a pin's arrival property is the latest of all, so the
# paths at its vertex are read instead, each of which names its scene in
# its tag.
proc scene_clock_arrival {pin_name scene} {
  sta::find_timing
  set latest ""
  foreach vertex [[sta::find_pin $pin_name] vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 1] eq $scene} {
        set time [sta::time_sta_ui [$path arrival]]
        if {$latest eq "" || $time > $latest} {
          set latest $time
        }
      }
    }
    $paths finish
  }
  if {$latest eq ""} {
    utl::error FLW 72 "No clock arrives at $pin_name in scene $scene."
  }
  return $latest
}

# How far the SRAM's clock pins lead the earliest register capturing its
# read data, in one scene.
proc sram_clock_lead {inst flops pin_names scene} {
  set sram [tcl::mathfunc::max {*}[lmap pin $pin_names {scene_clock_arrival [$inst getName]/$pin $scene}]]
  set capture [tcl::mathfunc::min {*}[lmap flop $flops {scene_clock_arrival [$flop getName]/CLK $scene}]]
  return [expr {$capture - $sram}]
}

# PORT REGISTERS AT GLOBAL ROUTING
# The port registers' taps rest on placement estimates. On global routes,
# a group whose latest late arrival at the slow corner is more than
# port_route_spread after its clock's mean has its tap moved one level up,
# in the rounds that move the SRAM taps. The late arrival reads about
# 0.12 ns over the midway latency that sign-off measures (5% derates at
# 2.5 ns), so the bound leaves about 0.3 ns of the rule's 0.5 ns for the
# step to extracted wires. Groups without a tap are reported only.
set port_route_spread 0.30           ;# ns, late arrival after the mean

# {buffer {clock flops}} for each tap that the tree stage added.
proc port_register_taps {} {
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^port_clock_buffer_(.+)_[0-9]+$} [$inst getName] -> clock]} {
      continue
    }
    set flops {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend flops [$iterm getInst]
      }
    }
    dict set taps $inst [list $clock $flops]
  }
  return $taps
}

proc latest_scene_arrival {flops scene} {
  return [tcl::mathfunc::max {*}[lmap flop $flops {scene_clock_arrival [$flop getName]/CLK $scene}]]
}

proc late_port_taps {taps} {
  global port_route_spread
  set means {}
  set late {}
  dict for {buffer tap} $taps {
    lassign $tap clock flops
    if {![dict exists $means $clock]} {
      dict set means $clock [mean_clock_arrival $clock slow]
    }
    if {[latest_scene_arrival $flops slow] > [dict get $means $clock] + $port_route_spread} {
      lappend late $buffer
    }
  }
  return $late
}

proc report_port_registers {taps} {
  global port_route_spread
  dict for {buffer tap} $taps {
    lassign $tap clock flops
    utl::info FLW 93 [format "%s: %d port registers of %s, latest late arrival %.3f ns against a mean of %.3f ns, tap on %s, at global routing." \
      [$buffer getName] [llength $flops] $clock [latest_scene_arrival $flops slow] [mean_clock_arrival $clock slow] \
      [[[$buffer findITerm A] getNet] getName]]
  }
  set tapped {}
  dict for {buffer tap} $taps {
    foreach flop [lindex $tap 1] {
      dict set tapped $flop 1
    }
  }
  set late 0
  dict for {clock nets} [port_register_groups] {
    set mean [mean_clock_arrival $clock slow]
    dict for {leaf flops} $nets {
      foreach flop $flops {
        if {![dict exists $tapped $flop] && [latest_scene_arrival [list $flop] slow] > $mean + $port_route_spread} {
          utl::warn FLW 94 [format "Port register %s of %s arrives at %.3f ns against a mean of %.3f ns at global routing, without a tap of its own." \
            [$flop getName] $clock [latest_scene_arrival [list $flop] slow] $mean]
          incr late
        }
      }
    }
  }
  utl::info FLW 95 "$late port registers without a tap of their own arrive more than $port_route_spread ns after their clock's mean at global routing."
}

proc check_sram_clock_order {} {
  global sram_masters sram_clock_pins sram_route_leads sram_route_rounds
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} {
      continue
    }
    set pin_names {}
    set buffer ""
    foreach pin $sram_clock_pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      lappend pin_names $pin
      set buffer [[driver_of_net [$iterm getNet]] getInst]
    }
    if {$buffer eq "" || ![string match sram_clock_buffer_* [$buffer getName]]} {
      utl::error FLW 73 "[$inst getName] has no clock buffer of its own."
    }
    dict set taps $inst [list $buffer $pin_names [sram_capture_flops $inst] 0]
  }

  set port_taps [port_register_taps]

  set_cell_padding
  detailed_placement
  global_connect
  global_route
  estimate_parasitics -global_routing
  for {set round 0} {$round < $sram_route_rounds} {incr round} {
    set late_ports [late_port_taps $port_taps]
    set late {}
    dict for {inst tap} $taps {
      lassign $tap buffer pin_names flops
      dict for {scene margin} $sram_route_leads {
        if {[sram_clock_lead $inst $flops $pin_names $scene] < $margin} {
          lappend late $inst
          break
        }
      }
    }
    if {![llength $late] && ![llength $late_ports]} {
      break
    }
    global_route -start_incremental
    foreach buffer $late_ports {
      set branch [tree_branch [[$buffer findITerm A] getNet]]
      if {[llength $branch] < 2 || [connect_tap $buffer $branch 1] < 0} {
        utl::error FLW 92 "[$buffer getName] clocks its port registers late with no branch net above it left to tap."
      }
    }
    foreach inst $late {
      lassign [dict get $taps $inst] buffer pin_names flops moves
      set input [$buffer findITerm A]
      set branch [tree_branch [$input getNet]]
      if {[llength $branch] < 2} {
        utl::error FLW 65 "[$inst getName] leads its capture registers by too little with its tap at the root of its tree."
      }
      $input disconnect
      $input connect [lindex $branch 1]
      dict set taps $inst [list $buffer $pin_names $flops [incr moves]]
    }
    global_route -end_incremental
    estimate_parasitics -global_routing
  }

  set short 0
  dict for {inst tap} $taps {
    lassign $tap buffer pin_names flops moves
    set line [format "%s: tap %d levels higher on %s, lead" [$inst getName] $moves [[[$buffer findITerm A] getNet] getName]]
    dict for {scene margin} $sram_route_leads {
      set lead [sram_clock_lead $inst $flops $pin_names $scene]
      append line [format " %.3f ns %s" $lead $scene]
      if {$lead < $margin} {
        incr short
      }
    }
    utl::info FLW 74 "$line, at global routing."
  }
  if {$short} {
    utl::error FLW 75 "$short SRAM leads stay under their margins after $sram_route_rounds rounds."
  }
  report_port_registers $port_taps

  # A global-route estimate leaves the nets of the moved taps marked stale,
  # and the stage's repair after its own global route then refuses to
  # start (EST-0104). A placement estimate clears the marks. The supplies
  # are joined above for the same reason, since joining them later marks
  # their nets stale too.
  estimate_parasitics -placement
}

# PORT REGISTERS
# Sign-off holds each register on a port path within 0.5 ns of its clock's
# mean arrival, at every corner. The first top built with trunks routed
# first put the core reset synchronizer's second stage 0.547 ns after the
# mean of clk_core at the slow corner, extracted, on a branch whose
# placement estimate read it 0.16 ns after. The registers that a port's
# paths start or end at, found by query, are therefore grouped by leaf
# net, and each group whose estimated arrival is more than
# port_register_spread after its clock's mean gets a buffer of its own,
# fed one level above the leaf and moved up the branch until the group is
# within it. The estimate's error on a branch then has 0.45 ns of the
# rule. The small trees of clk_pix and hclk hold their port registers
# within 0.04 ns of their means, and get no taps. The route stage checks the groups again
# on global routes (PORT REGISTERS AT GLOBAL ROUTING). The scan and test
# controls are left out: functional mode holds them by case analysis, and
# they reach every register. The chain ends are port registers through
# scan_in and scan_out.
set port_register_skipped_ports {scan_en scan_mode}
set port_register_spread 0.05        ;# ns after the mean, estimated

# The arrival that sign-off measures: midway between early and late.
proc clock_latency {flop} {
  set pin [get_pins [$flop getName]/CLK]
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

# A flop is a core cell with a clock pin and a Q output; clock gates have
# a clock pin and no Q.
proc is_flop {inst} {
  return [expr {[[$inst getMaster] isCore] && [$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"}]
}

# The flops that a port's paths start or end at, through logic cells, by
# connectivity. The timer's fan-in query crashed in the tree stage's
# session once the SRAM taps had been added (a segmentation fault in
# findFaninPins), so the search walks the database.
proc port_flops {bterm} {
  set flops {}
  set seen {}
  set pending [list [$bterm getNet]]
  set forward [expr {[$bterm getIoType] eq "INPUT"}]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      if {[is_flop $inst]} {
        dict set flops $inst 1
        continue
      }
      if {![[$inst getMaster] isCore] || [$inst findITerm CLK] ne "NULL"} {
        continue
      }
      foreach other [$inst getITerms] {
        if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
          lappend pending [$other getNet]
        }
      }
    }
  }
  return [dict keys $flops]
}

# {clock {leaf_net flops}}: the flops on port paths of each clock port,
# grouped by the net that clocks them.
proc port_register_groups {} {
  global clock_ports port_register_skipped_ports
  set block [ord::get_db_block]
  set flops {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in $clock_ports || $name in $port_register_skipped_ports
        || [$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} {
      continue
    }
    foreach inst [port_flops $bterm] {
      dict set flops $inst 1
    }
  }
  set groups {}
  foreach clock $clock_ports {
    foreach cell [all_registers -clock $clock -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {[dict exists $flops $inst]} {
        dict lappend groups $clock [[$inst findITerm CLK] getNet] $inst
      }
    }
  }
  foreach clock [dict keys $groups] {
    set nets {}
    foreach {net inst} [dict get $groups $clock] {
      dict lappend nets $net $inst
    }
    dict set groups $clock $nets
  }
  return $groups
}

proc latest_latency {flops} {
  return [tcl::mathfunc::max {*}[lmap flop $flops {clock_latency $flop}]]
}

# Connects the tap buffer's input to the branch net at level, or to the
# first one above it that drives fewer loads than the fanout limit.
# Returns the level used, or -1 if none is left.
proc connect_tap {buffer ancestors level} {
  global clock_fanout_limit
  while {$level < [llength $ancestors]} {
    set net [lindex $ancestors $level]
    if {[llength [$net getITerms]] - 1 < $clock_fanout_limit} {
      set input [$buffer findITerm A]
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect $net
      return $level
    }
    incr level
  }
  return -1
}

proc align_port_registers {} {
  global port_register_spread port_register_taps
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  estimate_parasitics -placement
  set port_register_taps {}
  set count 0
  set total 0
  dict for {clock nets} [port_register_groups] {
    set mean [mean_clock_arrival $clock]
    dict for {leaf flops} $nets {
      incr total [llength $flops]
      set before [latest_latency $flops]
      if {$before <= $mean + $port_register_spread} {
        continue
      }
      set ancestors [tree_branch $leaf]
      if {[llength $ancestors] < 2} {
        utl::warn FLW 70 "[[lindex $flops 0] getName] and [expr {[llength $flops] - 1}] more port registers of $clock are late on [$leaf getName], which no buffer drives."
        continue
      }
      set buffer [odb::dbInst_create $block $master port_clock_buffer_${clock}_[incr count]]
      set net [odb::dbNet_create $block port_clock_${clock}_$count]
      $net setSigType CLOCK
      [$buffer findITerm X] connect $net
      set sum_x 0
      set sum_y 0
      foreach flop $flops {
        set clock_pin [$flop findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $net
        lassign [$flop getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      $buffer setLocation [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]
      $buffer setPlacementStatus PLACED
      set level [connect_tap $buffer $ancestors 1]
      estimate_parasitics -placement
      while {$level >= 0 && [latest_latency $flops] > $mean + $port_register_spread && $level + 1 < [llength $ancestors]} {
        set level [connect_tap $buffer $ancestors [expr {$level + 1}]]
        estimate_parasitics -placement
      }
      if {$level < 0} {
        utl::error FLW 90 "No net on the branch of [$leaf getName] above the leaf drives fewer than the fanout limit."
      }
      dict set port_register_taps $buffer [list $clock $flops]
      utl::info FLW 71 [format "%d port registers of %s on %s (first %s): clock %.3f ns, now %.3f ns, against a mean of %.3f ns, tap %d levels up." \
        [llength $flops] $clock [$leaf getName] [[lindex $flops 0] getName] $before [latest_latency $flops] $mean $level]
    }
  }
  utl::info FLW 91 "Found $total port registers and gave $count groups of them a clock buffer of their own."
}

# ANTENNA DIODES AT THE SLICES
# The slice's abstract carries no gate area for its pins, so the router's
# antenna check cannot see the gates behind them. Each slice input gets a
# diode beside its pin, and each gate that a slice output drives one beside
# the gate. The slice's own diodes stand beside its first cells inside. A
# net between two slices only (a chain hop) is a straight wire across the
# 20 um channel, whose area is far below the antenna ratio of the smallest
# gate, and gets none, since a diode would have to sit outside the channel.
set partition_masters {dse_slice}

proc before_global_route {} {
  global partition_masters
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $partition_masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set gates {}
      set partition_only 1
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {[[$other_inst getMaster] getName] ni $partition_masters} {
          set partition_only 0
          if {[$iterm isOutputSignal] && [$other isInputSignal]} {
            lappend gates $other_inst
          }
        }
      }
      if {[llength [$net getBTerms]]} {
        set partition_only 0
      }
      if {$partition_only} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set box [$iterm getBBox]
        set locations [list [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
      } else {
        set locations [lmap gate $gates {$gate getLocation}]
      }
      foreach location $locations {
        set cell [odb::dbInst_create $block $diode slice_diode_[incr count]]
        [$cell findITerm A] connect $net
        $cell setLocation {*}$location
        $cell setPlacementStatus PLACED
      }
    }
  }
  utl::info FLW 64 "Placed $count diodes at the slices' pins and the gates that they drive."
  check_sram_clock_order
}
