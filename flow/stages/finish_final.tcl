source flow/lib/kit.tcl
source flow/lib/names.tcl
source flow/lib/placement.tcl
source flow/lib/grid.tcl
source flow/lib/clock.tcl
source flow/lib/route.tcl
set build $::env(BUILD)
source flow/$::env(BLOCK)/setup.tcl
source flow/$::env(BLOCK)/clock.tcl

read_db $build/6_eco.odb
read_corners {slow fast}
set_wire_model
set_wire_rc -clock -layers [split $clock_trunk_layers -]
set_dont_use $dont_use_cells
read_constraints_after_tree constraints/$::env(BLOCK)/func.sdc scan_en

# CHECK ROUTE
# See the finish stage. Run so in a session of its own on the final
# database of the top at commit 08ad55b, whose other nets had been routed
# against fixed trunks, the router found 217 violations in its first pass,
# the short among them, and cleared them in four passes in two minutes,
# rerouting 28 nets, most of them clock nets; the trunk share of clk_pix
# fell from 96.2% to 94.5%. Since the other nets are routed against the
# trunks held as special wires, this route finds only what the other nets
# break among themselves: on the slice at commit f62c202, 37 violations,
# mended without a change to any trunk. The trunks stay ROUTED in the
# final database.
foreach net [clock_trunk_nets $clock_ports] {
  unfix_wire $net
}
detailed_route -verbose 1
repair_routed_antennas 3
utl::info FLW 41 "Detailed routing with the trunks routed left [detailed_route_num_drvs] violations."
if {![design_is_routed]} {
  utl::error FLW 42 "Some nets are not routed."
}

# Trunk hops that this route moved below the trunk layers are routed
# again in a session of its own (flow/stages/finish_trunks.tcl), because the
# router reads obstructions once a session.
refuse_name_clashes
write_db $build/6_final_route.odb
exec openroad -exit -no_init -no_splash -threads [thread_count] flow/stages/finish_trunks.tcl >@ stdout 2>@ stderr
