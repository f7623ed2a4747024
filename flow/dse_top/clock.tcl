# Macro queries (find_macros, outline) for the core clock distribution.
source flow/lib/macros.tcl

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
# As in the slice, each tree buffer is then made as small as keeps the
# registers within the built tree's arrival window, and here also within
# clock_resize_rise of its own arrival as built, so that the mean insertion
# does not grow. The designed trunk's buffers are FIRM and keep their size.
set clock_resize_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_resize_slew 0.150          ;# ns
set clock_resize_rise 0.015          ;# ns

# The sizing runs one tree level at a time and checks each level's changes
# as it makes them. On the top at the first run of this rule one
# sg13g2_buf_2 above the leaves of the core's merge gate came out driving
# four sg13g2_buf_8 at 0.44 ns of slew, and its 31 registers 0.25 ns after
# the built tree's latest. The top therefore checks every changed buffer
# once more on the final sizes, and gives its size back to each that breaks
# a bound, until none does.
set clock_resize_procedure size_top_clock_buffers
proc size_top_clock_buffers {ports sizes slew_limit {max_rise ""}} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set cache {}
  set registers {}
  set buffers {}
  foreach port $ports {
    foreach entry [clock_network $port] {
      set net [lindex $entry 0]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      if {[is_tree_cell $inst] && [[$inst getMaster] getName] in $sizes && [$inst getPlacementStatus] ne "FIRM"} {
        lappend buffers [list $inst $net [lindex [clock_subtree $net cache registers] 0] [[$inst getMaster] getName]]
      }
    }
  }
  set register_pins [dict keys $registers]
  lassign [arrival_range $register_pins] earliest latest
  set built {}
  foreach pin $register_pins {
    dict set built $pin [get_property $pin arrival_max_rise]
  }
  downsize_clock_buffers $ports $sizes $slew_limit $max_rise
  set changed [keep_where entry $buffers {[[[lindex $entry 0] getMaster] getName] ne [lindex $entry 3]}]
  set given_back 0
  while {1} {
    estimate_parasitics -placement
    set breaking {}
    foreach entry $changed {
      lassign $entry inst net pins original
      lassign [arrival_range $pins] early late
      if {$late > $latest || $early < $earliest || [worst_load_slew $net] > $slew_limit || ![within_rise $pins $built $max_rise]} {
        lappend breaking $entry
      }
    }
    if {![llength $breaking]} {
      break
    }
    foreach entry $breaking {
      lassign $entry inst net pins original
      resize_cell $inst $original
      incr given_back
    }
    set changed [keep_where entry $changed {$entry ni $breaking}]
  }
  lassign [arrival_range $register_pins] now_earliest now_latest
  utl::info FLW 35 [format "Gave %d downsized clock buffers their built size back; registers clocked %.3f to %.3f ns, against %.3f to %.3f ns as built." \
    $given_back $now_earliest $now_latest $earliest $latest]
}

# CORE CLOCK DISTRIBUTION
# clk_core is distributed by a designed trunk, and the tree builder makes
# only the leaves (see the specification's top back end). The root buffer
# stands at the mouth of the merge channel above the gap between the two
# middle pass state macros, where the clock pin is, since their halos leave
# no site beside the pin. A Metal4 spine runs north from it through the
# channel between slice 1 and slice 2 into the broadcast channel. Two
# Metal5 branches leave the spine, one along the merge channel and one
# along the broadcast channel, each driven from its middle. A branch is a
# binary tree of buffers on one line: each buffer drives two buffers at
# equal distances west and east of it, so every tap of a branch lies at the
# same wire length and the same number of stages from the spine. Each
# register and clock gate is hung on the tap of its part of the die: the
# merge branch takes those south of the slice row between the ends of the
# slice row and of the pass state macros, the broadcast branch the rest. The slices' clock pins and the SRAMs' are
# taken off here and tapped once the leaves exist (after_clock_tree).
set trunk_clock_port clk_core
set trunk_buffer sg13g2_buf_16
set branch_levels 3                  ;# stages below a branch's driver, so 8 taps a branch
set root_clearance 2.0               ;# um north of the pass state macros' halos

proc outline_sorted_by_x {insts} {
  return [lmap pair [lsort -real -index 0 [lmap inst $insts {list [lindex [outline $inst] 0] $inst}]] {lindex $pair 1}]
}

# Places of the root, the spine and the branches, in um, found from the
# placed macros: root {x y}, spine_x, merge {y west east}, broadcast {y west
# east}, slice_row {west south east north}, and merge_span {west east}, the
# part of the die south of the slices that the merge branch serves.
proc distribution_geometry {} {
  global state_sram line_sram macro_halo root_clearance
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set states [outline_sorted_by_x [find_macros $state_sram]]
  set slices [outline_sorted_by_x [find_macros dse_slice]]
  set lines [find_macros $line_sram]
  set middle [expr {[llength $states] / 2}]
  set gap_west [lindex [outline [lindex $states [expr {$middle - 1}]]] 2]
  set gap_east [lindex [outline [lindex $states $middle]] 0]
  set states_north [tcl::mathfunc::max {*}[lmap inst $states {lindex [outline $inst] 3}]]
  lassign [outline [lindex $slices 0]] row_west row_south
  lassign [outline [lindex $slices end]] - - row_east row_north
  set spine_west [lindex [outline [lindex $slices [expr {[llength $slices] / 2 - 1}]]] 2]
  set spine_east [lindex [outline [lindex $slices [expr {[llength $slices] / 2}]]] 0]
  set lines_south [tcl::mathfunc::min {*}[lmap inst $lines {lindex [outline $inst] 1}]]
  set merge_y [expr {($states_north + $row_south) / 2}]
  set broadcast_y [expr {($row_north + $lines_south) / 2}]
  return [dict create \
    root [list [expr {($gap_west + $gap_east) / 2}] [expr {$states_north + $macro_halo + $root_clearance}]] \
    spine_x [expr {($spine_west + $spine_east) / 2}] \
    merge [list $merge_y $row_west $row_east] \
    broadcast [list $broadcast_y [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core xMax]]] \
    slice_row [list $row_west $row_south $row_east $row_north] \
    merge_span [list [expr {min($row_west, [lindex [outline [lindex $states 0]] 0])}] \
      [expr {max($row_east, [lindex [outline [lindex $states end]] 2])}]]]
}

proc place_buffer {name master x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# A branch's buffers, driver first, as {level index x net}, with the driver
# fed from input. Level 0 is the driver in the middle; the 2^levels buffers
# of the last level are the taps. Each output net is named after its buffer
# with _net added, because Verilog allows no net and instance of one name
# in a module.
proc build_branch {name input y west east} {
  global trunk_buffer branch_levels
  set width [expr {$east - $west}]
  set driver [place_buffer clock_${name}_0_0 $trunk_buffer [expr {$west + $width / 2}] $y]
  [$driver findITerm A] connect $input
  set net [clock_net clock_${name}_0_0_net]
  [$driver findITerm X] connect $net
  set parents [list [list [expr {$west + $width / 2}] $net]]
  set buffers [list [list 0 0 [expr {$west + $width / 2}] $net]]
  for {set level 1} {$level <= $branch_levels} {incr level} {
    set step [expr {$width / pow(2, $level + 1)}]
    set children {}
    set index 0
    foreach parent $parents {
      lassign $parent parent_x parent_net
      foreach x [list [expr {$parent_x - $step}] [expr {$parent_x + $step}]] {
        set buffer [place_buffer clock_${name}_${level}_$index $trunk_buffer $x $y]
        [$buffer findITerm A] connect $parent_net
        set net [clock_net clock_${name}_${level}_${index}_net]
        [$buffer findITerm X] connect $net
        lappend children [list $x $net]
        lappend buffers [list $level $index $x $net]
        incr index
      }
    }
    set parents $children
  }
  return $buffers
}

# Builds the trunk and hangs the registers and clock gates on its taps.
# Sets clock_tree_nets, the nets that the tree builder makes leaves for,
# and slice_clock_pins, the slices' clock pins that were taken off.
proc build_core_distribution {} {
  global trunk_clock_port trunk_buffer branch_levels clock_ports clock_tree_nets \
    slice_clock_pins distribution partition_masters
  set block [ord::get_db_block]
  set distribution [distribution_geometry]
  set port_net [[$block findBTerm $trunk_clock_port] getNet]
  lassign [dict get $distribution root] root_x root_y
  set spine_x [dict get $distribution spine_x]
  lassign [dict get $distribution slice_row] row_west row_south row_east row_north
  lassign [dict get $distribution merge_span] span_west span_east

  # Sinks of the port net, the slices' clock pins apart.
  set sinks {}
  set slice_clock_pins {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] in $partition_masters} {
      lappend slice_clock_pins $iterm
    } else {
      lappend sinks $iterm
    }
  }
  foreach iterm [concat $sinks $slice_clock_pins] {
    $iterm disconnect
  }

  # Root and spine.
  set root [place_buffer clock_root $trunk_buffer $root_x $root_y]
  [$root findITerm A] connect $port_net
  set spine [clock_net clock_spine]
  [$root findITerm X] connect $spine
  lassign [dict get $distribution merge] merge_y merge_west merge_east
  lassign [dict get $distribution broadcast] broadcast_y broadcast_west broadcast_east
  set branches [dict create \
    merge [build_branch merge $spine $merge_y $merge_west $merge_east] \
    broadcast [build_branch broadcast $spine $broadcast_y $broadcast_west $broadcast_east]]

  # Taps: each sink goes to the branch of its part of the die and to the
  # tap nearest along it, which serves an equal share of the branch.
  set tap_count [expr {1 << $branch_levels}]
  set counts {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    if {$y < $row_south && $x >= $span_west && $x <= $span_east} {
      set branch merge
      set west $merge_west
      set east $merge_east
    } else {
      set branch broadcast
      set west $broadcast_west
      set east $broadcast_east
    }
    set index [expr {min($tap_count - 1, max(0, int(($x - $west) / ($east - $west) * $tap_count)))}]
    set tap [lsearch -inline -index 1 [lsearch -all -inline -index 0 [dict get $branches $branch] $branch_levels] $index]
    $iterm connect [lindex $tap 3]
    dict incr counts "$branch $index"
  }
  set clock_tree_nets {}
  foreach branch {merge broadcast} {
    foreach buffer [dict get $branches $branch] {
      lassign $buffer level index x net
      if {$level == $branch_levels} {
        set loads [expr {[dict exists $counts "$branch $index"] ? [dict get $counts "$branch $index"] : 0}]
        utl::info FLW 114 [format "Tap %s %d at x %.1f um: %d sinks." $branch $index $x $loads]
        if {$loads} {
          lappend clock_tree_nets [$net getName]
        } else {
          # A tap over a part of the die without registers goes.
          odb::dbInst_destroy [[driver_of_net $net] getInst]
          odb::dbNet_destroy $net
        }
      }
    }
  }

  # The trunk's buffers are legalized where they were put and then fixed,
  # so that the tree builder and the later legalizations keep the branches'
  # equal wire lengths.
  set_cell_padding
  detailed_placement
  foreach inst [$block getInsts] {
    if {[string match clock_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
    }
  }

  # Gated nets of the core clock get leaves too, and the other clocks
  # their whole trees.
  foreach entry [clock_network $trunk_clock_port] {
    set net [lindex $entry 0]
    set driver [driver_of_net $net]
    if {$driver ne "NULL" && [[$driver getInst] findITerm GCLK] ne "NULL"} {
      lappend clock_tree_nets [$net getName]
    }
  }
  foreach port $clock_ports {
    if {$port eq $trunk_clock_port} {
      continue
    }
    foreach entry [clock_network $port] {
      set net [lindex $entry 0]
      set driver [driver_of_net $net]
      if {$driver eq "NULL" || [[$driver getInst] findITerm GCLK] ne "NULL"} {
        lappend clock_tree_nets [$net getName]
      }
    }
  }
  utl::info FLW 115 [format "Built the %s trunk: root at (%.1f, %.1f) um, spine at x %.1f um, merge branch at y %.1f um from x %.1f to %.1f um, broadcast branch at y %.1f um from x %.1f to %.1f um, %d sinks on %d taps, %d slice clock pins taken off." \
    $trunk_clock_port $root_x $root_y $spine_x $merge_y $merge_west $merge_east $broadcast_y $broadcast_west $broadcast_east \
    [llength $sinks] [expr {2 * $tap_count}] [llength $slice_clock_pins]]
}

# TRUNK
set clock_trunk_layers Metal4-Metal5
set clock_trunk_share 0.90
# The last route's trunk nets under this share on the trunk layers are
# routed again alone (flow/stages/finish_trunks.tcl), in one pass for each
# pin window here (um each side in x and y), narrowest first.
set trunk_reroute_share 0.95
set trunk_reroute_windows {{1.0 0.5} {2.0 1.0} {4.0 1.0}}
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

# SPARE CLOCK GATES
# The tree stage takes the spare clock gates off the clock before the tree
# is built (detach_spare_gates) and hangs each on a net near it afterwards
# (attach_spare_gates). At the top that left the gates of clk_pix and hclk,
# which have no functional gates, and the far clk_core clusters on long feed
# wires, and their flip-flops up to 0.4 ns after the registers' mean (run
# rel2-d2). Left on the clock while the tree was built, the gates became
# sinks of the taps' trees, which then spanned the far groups too, and the
# top's registers came 0.15 ns later (run rel2-d3). The top therefore hangs
# each gate itself once the tree is done. The gate gets a buffer beside
# it, whose input joins a net of the tree above the nearest register that
# no gate clocks: the lowest above that register's leaf at which the gate's
# flip-flops arrive no later than the mean of the clock's registers, among
# the nets with room under the fanout limit of 8. Where every net above the
# nearest register is full, the next nearest register's nets are tried, up
# to the clock port's own net, which feeds the root buffer alone. The long wire to the
# buffer is then part of a net that feeds buffers only, which the router
# takes on the trunk layers, and no leaf net gets it. The
# buffers behind the gate (attach_spare_gates) then bring its flip-flops up
# to the mean. The enables stay open for the timer until the tree stage
# has sized its buffers.
set spare_hang_buffer sg13g2_buf_2

proc hang_spare_gates {} {
  global detached_spare_gates spare_hang_buffer spare_clock_fanout
  set block [ord::get_db_block]
  open_spare_enables
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  # Registers that no gate clocks, with the nets above their leaves.
  set leaves {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || ![[$inst getMaster] isSequential]
        || [$inst findITerm CLK] eq "NULL" || [$inst findITerm GCLK] ne "NULL"} {
      continue
    }
    set port [register_clock_port $inst]
    if {$port eq ""} {
      continue
    }
    set ancestors [tree_ancestors [[$inst findITerm CLK] getNet] [[$block findBTerm $port] getNet]]
    if {[llength $ancestors] > 1} {
      dict lappend leaves $port [list $inst [lrange $ancestors 1 end]]
    }
  }
  set targets {}
  foreach port [dict keys $leaves] {
    dict set targets $port [mean_register_arrival $port]
  }

  set count 0
  foreach entry $detached_spare_gates {
    lassign $entry gate port
    if {![dict exists $leaves $port]} {
      utl::error FLW 148 "No register of $port hangs below a tree buffer, to hang [$gate getName] near."
    }
    set ranked [lsort -real -index 0 [lmap leaf [dict get $leaves $port] {
      list [manhattan $gate [lindex $leaf 0]] $leaf
    }]]
    set buffer [place_buffer clock_spare_feed_[incr count] $spare_hang_buffer \
      {*}[lmap value [$gate getLocation] {ord::dbu_to_microns $value}]]
    set net [clock_net clock_spare_fed_$count]
    [$buffer findITerm X] connect $net
    [$gate findITerm CLK] connect $net
    set flops [spare_flops_of $gate]
    set target [dict get $targets $port]
    # The nearest registers first; where every net above one is full, the
    # next. A net tried once is not tried again.
    set chosen ""
    set tried {}
    foreach entry [lrange $ranked 0 31] {
      lassign [lindex $entry 1] register ancestors
      foreach level [lsearch -all $ancestors *] {
        # A net whose loads reach the fanout limit takes no more.
        set tree_net [lindex $ancestors $level]
        if {[dict exists $tried $tree_net]
            || [llength [keep_where iterm [$tree_net getITerms] {![$iterm isOutputSignal]}]] >= $spare_clock_fanout} {
          continue
        }
        dict set tried $tree_net 1
        set input [$buffer findITerm A]
        if {[$input getNet] ne "NULL"} {
          $input disconnect
        }
        $input connect $tree_net
        estimate_parasitics -placement
        set arrival [tcl::mathfunc::max {*}[lmap flop $flops {clock_pin_arrival $flop}]]
        if {$chosen eq "" || $arrival < [lindex $chosen 1]} {
          set chosen [list $tree_net $arrival $register [expr {$level + 1}]]
        }
        # Higher nets come only earlier.
        if {$arrival <= $target} {
          set chosen [list $tree_net $arrival $register [expr {$level + 1}]]
          break
        }
      }
      if {$chosen ne "" && [lindex $chosen 1] <= $target} {
        break
      }
    }
    if {$chosen eq ""} {
      utl::error FLW 148 "No tree net above the 32 registers nearest [$gate getName] has room under the fanout limit."
    }
    lassign $chosen tree_net arrival register levels
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $tree_net
    utl::info FLW 149 [format "%s: fed from %s, %d levels above the leaf of %s, flip-flops at %.3f ns against the %s registers' mean of %.3f ns." \
      [$gate getName] [$tree_net getName] $levels [$register getName] $arrival $port $target]
  }
  utl::info FLW 146 "Hung $count spare clock gates on the trees above their nearest registers."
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
  build_core_distribution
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
  balance_core_taps
  tap_slices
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
    # The tap starts one level above the lowest net common to the
    # branches of all capture registers.
    set branches {}
    foreach flop $flops {
      set branch [tree_ancestors [[$flop findITerm CLK] getNet] $root]
      if {[llength $branch] < 2} {
        utl::error FLW 61 "[$flop getName] is not clocked through buffers from [$root getName], the clock of [$inst getName]."
      }
      lappend branches $branch
    }
    set ancestors [tree_ancestors [[$nearest findITerm CLK] getNet] $root]
    set common 0
    while {[llength [lsearch -all -exact -not [lmap branch $branches {expr {[lindex $ancestors $common] in $branch}}] 1]]} {
      incr common
    }
    set start [expr {min($common + 1, [llength $ancestors] - 1)}]
    set buffer [odb::dbInst_create $block $master sram_clock_buffer_[incr count]]
    set clock [odb::dbNet_create $block sram_clock_$count]
    $clock setSigType CLOCK
    [$buffer findITerm X] connect $clock
    foreach entry $pins {
      [lindex $entry 0] connect $clock
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [lindex $ancestors $start]
    dict set taps $inst [list $buffer $ancestors $start $flops [lmap entry $pins {[[lindex $entry 0] getMTerm] getName}]]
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
  # The spare gates come last, so that they take no room under the fanout
  # limit that a functional tap needs: in run signoff-8 a spare gate's
  # buffer took the net two levels above the host reset registers, and the
  # port register alignment went a level further up and clocked them 0.30
  # ns ahead of every other clk_core register.
  hang_spare_gates
}

# BALANCE OF THE TAPS
# The tree builder makes each tap's leaves for its own registers, so a tap
# with few registers gets fewer stages than one with hundreds, and the
# registers behind a clock gate get the gate and the gated net's stages
# more. The taps are therefore balanced on the built tree, at the slow
# corner on placement estimates. The target is the latest mean arrival of
# the registers that a tap clocks without a gate. A tap whose registers
# come earlier gets buffers between it and its leaves, one at a time, while
# that brings them nearer the target. Each clock gate gets a buffer of its
# own beside it, fed from the net above it, up to the root, that puts the
# mean arrival of its registers nearest the target.
set tap_pad_buffer sg13g2_buf_8
set gate_clock_buffer sg13g2_buf_8

# Register clock pins below a net through tree cells, and the clock gates
# met on the way.
proc registers_below {net} {
  set registers {}
  set gates {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![is_clock_load $inst]} {
        continue
      }
      if {[is_tree_cell $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[$inst findITerm GCLK] ne "NULL"} {
        lappend gates $inst
      } elseif {[$inst findITerm Q] ne "NULL"} {
        lappend registers [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return [list $registers $gates]
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# The gated registers of a clock gate.
proc gated_registers {gate} {
  return [lindex [registers_below [[$gate findITerm GCLK] getNet]] 0]
}

proc balance_core_taps {} {
  global trunk_clock_port branch_levels tap_pad_buffer gate_clock_buffer
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $trunk_clock_port] getNet]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  set taps {}
  set gates {}
  foreach net [$block getNets] {
    if {[regexp "^clock_(merge|broadcast)_${branch_levels}_\[0-9\]+_net\$" [$net getName]]} {
      lassign [registers_below $net] registers tap_gates
      lappend taps [list $net $registers]
      lappend gates {*}$tap_gates
    }
  }
  set target [tcl::mathfunc::max {*}[lmap tap $taps {
    expr {[llength [lindex $tap 1]] ? [mean_arrival [lindex $tap 1]] : 0.0}
  }]]
  utl::info FLW 120 [format "Balancing %d taps and %d clock gates of %s to %.3f ns at slow (estimated)." \
    [llength $taps] [llength $gates] $trunk_clock_port $target]

  # Pads at the taps.
  set count 0
  foreach tap $taps {
    lassign $tap net registers
    if {![llength $registers]} {
      continue
    }
    set before [mean_arrival $registers]
    set mean $before
    set pads 0
    set driver [[driver_of_net $net] getInst]
    lassign [$driver getLocation] x y
    while {1} {
      set loads [lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }]
      set name [$net getName]_pad_[incr pads]
      insert_buffer -buffer_cell $tap_pad_buffer -load_pins $loads \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name ${name}_buffer -net_name $name
      # The tool may number the names, so the new buffer is found as the
      # tap net's one load.
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          set pad [$iterm getInst]
        }
      }
      estimate_parasitics -placement
      set after [mean_arrival $registers]
      if {abs($after - $target) < abs($mean - $target)} {
        set mean $after
        incr count
        continue
      }
      # The last pad went past the target by more than it helped: it goes.
      set pad_net [[$pad findITerm X] getNet]
      foreach iterm [$pad_net getITerms] {
        if {![$iterm isOutputSignal]} {
          $iterm disconnect
          $iterm connect $net
        }
      }
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $pad_net
      estimate_parasitics -placement
      incr pads -1
      break
    }
    utl::info FLW 121 [format "%s: %d registers at %.3f ns, %d pads, now %.3f ns." [$net getName] [llength $registers] $before $pads \
      [mean_arrival $registers]]
  }

  # Clock gates fed from above.
  set gate_count 0
  foreach gate $gates {
    set registers [gated_registers $gate]
    if {![llength $registers]} {
      continue
    }
    set clock_pin [$gate findITerm CLK]
    set ancestors [lrange [tree_ancestors [$clock_pin getNet] $port_net] 0 end-1]
    if {![llength $ancestors]} {
      utl::error FLW 122 "[$gate getName] is not clocked through buffers from $trunk_clock_port."
    }
    set before [mean_arrival $registers]
    set buffer [place_buffer gate_clock_buffer_[incr gate_count] $gate_clock_buffer \
      {*}[lmap value [$gate getLocation] {ord::dbu_to_microns $value}]]
    set net [clock_net gate_clock_$gate_count]
    [$buffer findITerm X] connect $net
    $clock_pin disconnect
    $clock_pin connect $net
    set best ""
    foreach level [lsearch -all $ancestors *] {
      set input [$buffer findITerm A]
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect [lindex $ancestors $level]
      estimate_parasitics -placement
      set off [expr {[mean_arrival $registers] - $target}]
      if {$best eq "" || abs($off) < abs([lindex $best 1])} {
        set best [list $level $off]
      }
      # Higher nets come only earlier.
      if {$off < 0} {
        break
      }
    }
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [lindex $ancestors [lindex $best 0]]
    estimate_parasitics -placement
    utl::info FLW 123 [format "%s: %d gated registers at %.3f ns, now %.3f ns, fed from %s." [$gate getName] \
      [llength $registers] $before [mean_arrival $registers] [[lindex $ancestors [lindex $best 0]] getName]]
  }
  # Leaf buffers that fed only a clock gate now drive nothing, and go.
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
  estimate_parasitics -placement
  utl::info FLW 124 "Added $count pad buffers at the taps and $gate_count clock gate buffers, and removed $removed idle tree buffers."
}

# SLICE CLOCK TAPS
# Each slice's clock pin gets a buffer of its own beside it, fed from the
# merge branch above the tap nearest to it. The slice's registers are
# clocked the latency of its timing view (clock tree path arc) after its
# pin, so the buffer is fed from the branch net that puts the pin's
# estimated arrival at the slow corner plus that latency nearest to the
# mean arrival of the top's registers. The fast corner scales alike (the
# view's latency and the top's tree both from slow to fast by about 2.3),
# and flat timing judges both.
set slice_clock_buffer sg13g2_buf_8

proc mean_register_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set time [get_property $pin arrival_max_rise]
    if {[string is double -strict $time] && abs($time) < 1e6} {
      set total [expr {$total + $time}]
      incr count
    }
  }
  if {!$count} {
    utl::error FLW 116 "No register of $clock has a clock arrival."
  }
  return [expr {$total / $count}]
}

proc tap_slices {} {
  global slice_clock_pins slice_clock_buffer distribution branch_levels trunk_clock_port macro_liberty macro_halo
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $trunk_clock_port] getNet]
  lassign [dict get $distribution merge] merge_y merge_west merge_east
  set tap_count [expr {1 << $branch_levels}]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set mean [mean_register_arrival $trunk_clock_port]
  set count 0
  foreach iterm $slice_clock_pins {
    set inst [$iterm getInst]
    set pin_name [[$iterm getMTerm] getName]
    set latency [view_latency $macro_liberty(slow) [[$inst getMaster] getName] $pin_name max_clock_tree_path]
    if {![string is double -strict $latency]} {
      utl::error FLW 117 "The slow view of [[$inst getMaster] getName] has no clock tree path arc at $pin_name."
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {[$box yMin]}]
    set index [expr {min($tap_count - 1, max(0, int(([ord::dbu_to_microns $x] - $merge_west) / ($merge_east - $merge_west) * $tap_count)))}]
    set tap [$block findNet clock_merge_${branch_levels}_${index}_net]
    set ancestors [lrange [tree_ancestors $tap $port_net] 0 end-1]
    set buffer [place_buffer slice_clock_buffer_[incr count] $slice_clock_buffer [ord::dbu_to_microns $x] \
      [expr {[ord::dbu_to_microns $y] - $macro_halo - 2.0}]]
    set net [clock_net slice_clock_$count]
    [$buffer findITerm X] connect $net
    $iterm connect $net
    set best ""
    foreach level [lsort -integer -decreasing [lsearch -all $ancestors *]] {
      set input [$buffer findITerm A]
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect [lindex $ancestors $level]
      estimate_parasitics -placement
      set arrival [get_property [get_pins [$inst getName]/$pin_name] arrival_max_rise]
      set off [expr {$arrival + $latency - $mean}]
      utl::info FLW 118 [format "%s fed from %s: pin %.3f ns, registers %.3f ns, top mean %.3f ns." \
        [$inst getName] [[lindex $ancestors $level] getName] $arrival [expr {$arrival + $latency}] $mean]
      if {$best eq "" || abs($off) < abs([lindex $best 1])} {
        set best [list $level $off]
      }
    }
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [lindex $ancestors [lindex $best 0]]
    utl::info FLW 119 [format "%s: clock buffer fed from %s, registers %+.3f ns from the top mean at slow (estimated)." \
      [$inst getName] [[lindex $ancestors [lindex $best 0]] getName] [lindex $best 1]]
  }
  estimate_parasitics -placement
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
  add_sram_diodes
  check_sram_clock_order
}

# ANTENNA DIODES AT THE SRAMS
# The router's antenna check knows an SRAM's own wires behind an input pin
# only from the macro's LEF, while the GDS check (make antenna-gds-dse_top)
# counts them as drawn. Each signal input, clock and tied pins included,
# therefore gets a diode beside its pin, whatever the pin's route, so that
# a later route cannot move a fault to another pin. The legalization puts
# the diode in the nearest row outside the macro's halo. The SRAM clock
# order is checked after, with the diodes on the clock pins.
proc add_sram_diodes {} {
  global sram_masters
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set count 0
  set macros 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} {
      continue
    }
    incr macros
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} {
        continue
      }
      set box [$iterm getBBox]
      set cell [odb::dbInst_create $block $diode sram_diode_[incr count]]
      [$cell findITerm A] connect $net
      $cell setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      $cell setPlacementStatus PLACED
    }
  }
  utl::info FLW 152 "Placed $count diodes at the input pins of $macros SRAMs."
}
