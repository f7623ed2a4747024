set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set kit_tech_lef $kit_dir/lef/sg13g2_tech.lef
set kit_cell_lef $kit_dir/lef/sg13g2_stdcell.lef

# CORNERS
set kit_liberty(slow) $kit_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set kit_liberty(typical) $kit_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set kit_liberty(fast) $kit_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# Clock gates come only from the wrapper, and the bus keeper is no logic cell.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}

# A block's setup may list macro views for each corner in macro_liberty.
proc read_corners {corners} {
  global kit_liberty macro_liberty
  if {[llength $corners] == 1} {
    read_liberty $kit_liberty($corners)
    if {[info exists macro_liberty($corners)]} {
      foreach file $macro_liberty($corners) {
        read_liberty $file
      }
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $kit_liberty($corner)
    if {[info exists macro_liberty($corner)]} {
      foreach file $macro_liberty($corner) {
        read_liberty -corner $corner $file
      }
    }
  }
}

# The flow's layer and wire values were fitted to extracted IHP blocks, so
# placement estimates come close to the extracted timing.
proc set_wire_model {} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}

# LIST FILTER
# The items of a list for which a condition holds, with each item in the
# named variable while the condition is evaluated.
proc keep_where {name items condition} {
  upvar 1 $name item
  set kept {}
  foreach item $items {
    if {[uplevel 1 [list expr $condition]]} {
      lappend kept $item
    }
  }
  return $kept
}
