# Stops the run when a net and an instance of the block share a name, as
# odb stores it. OpenSTA's SPEF reader takes a node name:N for pin N of the
# instance called name whenever there is one, so such a net loses every
# inner node and all of its wire capacitance with no more than warning
# STA-1652, and the slew, capacitance and timing checks read it unloaded.
# The Verilog netlist written from such a block does not compile either.
proc refuse_name_clashes {} {
  set block [ord::get_db_block]

  # INSTANCE NAMES
  set instances {}
  foreach inst [$block getInsts] {
    dict set instances [$inst getName] {}
  }

  # NETS AGAINST THEM
  set nets 0
  set clashes {}
  foreach net [$block getNets] {
    incr nets
    set name [$net getName]
    if {[dict exists $instances $name]} {
      lappend clashes $name
    }
  }

  if {[llength $clashes]} {
    set clashes [lsort $clashes]
    foreach name $clashes {
      utl::warn FLW 78 "$name names both a net and an instance."
    }
    utl::error FLW 76 "Nets that share a name with an instance: [llength $clashes], first [join [lrange $clashes 0 4] {, }]."
  }
  utl::info FLW 77 "No net shares its name with an instance ($nets nets, [dict size $instances] instances)."
}
