# Area of the placeable standard cells in um2.
proc standard_cell_area {block} {
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  set dbu [[$block getTech] getDbUnitsPerMicron]
  return [expr {double($area) / $dbu / $dbu}]
}

# Starting utilization of a fixed outline: the scan-inserted cell area and
# the macro outlines over the core area.
proc check_starting_utilization {cell_area macro_area core_box target tolerance} {
  lassign $core_box left bottom right top
  set core_area [expr {($right - $left) * ($top - $bottom)}]
  set utilization [expr {($cell_area + $macro_area) / $core_area}]
  utl::info FLW 3 [format "Cell area %.0f um2, macro area %.0f um2, core %.2f x %.2f um, %.0f um2, starting utilization %.2f%%." \
    $cell_area $macro_area [expr {$right - $left}] [expr {$top - $bottom}] $core_area [expr {100 * $utilization}]]
  if {abs($utilization - $target) > $tolerance} {
    utl::error FLW 35 [format "Starting utilization %.2f%% lies more than %.1f points from the target %.1f%%; the outline fixed at RTL freeze no longer fits the netlist." \
      [expr {100 * $utilization}] [expr {100 * $tolerance}] [expr {100 * $target}]]
  }
}

# Masters that get one site of padding on each side: scan flops and cells
# with four or more inputs.
proc padded_masters {} {
  set names {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {![$master isCore]} {
        continue
      }
      set inputs 0
      set scan 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
          incr inputs
        }
        if {[$mterm getName] eq "SCD"} {
          set scan 1
        }
      }
      if {$scan || $inputs >= 4} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}

# Call before every legalization: global and detailed placement, the clock
# tree and each repair.
proc set_cell_padding {} {
  set_placement_padding -masters [padded_masters] -left 1 -right 1
}

# TIE SHARING
# repair_tie_fanout gives every tied pin a tie cell of its own. The ties of
# one register's bits, or of one macro's pins, are merged back in groups of
# at most the library's fanout limit, which the placer then keeps beside
# them. Ties are never shared between registers, which may lie apart.
proc tie_group_key {iterm} {
  set name [[$iterm getInst] getName]
  if {[regexp {^(.*)\\\[([0-9]+)\\\][^\[\]]*$} $name -> base bit]} {
    return [list $base $bit]
  }
  return [list $name 0]
}

proc share_ties {tie_masters fanout} {
  set block [ord::get_db_block]
  set before 0
  set after 0
  foreach master_name $tie_masters {
    set loads {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master_name} {
        continue
      }
      incr before
      set output [lindex [keep_where iterm [$inst getITerms] {[$iterm isOutputSignal]}] 0]
      set net [$output getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {$iterm ne $output} {
          lappend loads [list {*}[tie_group_key $iterm] $iterm $inst]
        }
      }
    }
    set loads [lsort -dictionary -index 0 [lsort -integer -index 1 $loads]]

    set kept {}
    set group_key ""
    set group_size 0
    set driver_net NULL
    foreach load $loads {
      lassign $load key bit iterm inst
      if {$key ne $group_key || $group_size == $fanout} {
        set group_key $key
        set group_size 0
        set driver_net [$iterm getNet]
        dict set kept $inst 1
      }
      if {[$iterm getNet] ne $driver_net} {
        $iterm disconnect
        $iterm connect $driver_net
      }
      incr group_size
    }
  }

  # Ties left without a load go with their nets.
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $tie_masters} {
      continue
    }
    set output [lindex [keep_where iterm [$inst getITerms] {[$iterm isOutputSignal]}] 0]
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
      incr after
      continue
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
  utl::info FLW 17 "Tie cells shared in groups of at most $fanout: $before before, $after after."
}
