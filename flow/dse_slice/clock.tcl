set clock_port clk_core
set clock_ports {clk_core}

# SCAN CHAINS
# One group of three chains in the one clock domain: clock port, chain
# count and the index of the first chain's scan_in and scan_out.
set scan_groups {{clk_core 3 0}}
set scan_partitions {}
set partition_chains 0
set sync_first_stage {_sync\.stage\\?\[0\\?\]}
set scan_max_length 1500
set scan_strip_width 25             ;# um

# TREE
# The library has no clock buffers, so the tree uses plain ones. Its fanout
# limit of 8 binds clock nets too, hence the cluster size.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8
set clock_cluster_diameter 60        ;# um
set clock_buffer_distance 100        ;# um, 50 to 200 served

# The builder puts sg13g2_buf_8 at every leaf and sg13g2_buf_16 high in
# the tree, which gave 35 ps of clock slew at the registers against the
# 150 ps limit, and a third of the slice's power in the clock. After the
# tree is built each buffer takes the smallest of these sizes that keeps
# the registers within the arrival window of the built tree. The slew
# bound applies at the slow corner, where the tree is built, and leaves
# about 100 ps at the typical corner that the limit is judged at.
set clock_resize_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_resize_slew 0.150          ;# ns

# TRUNK
# Nets from the root to the last buffer ahead of the gates and flops route
# on these layers. The router applies the range to every clock net that
# clocks no register directly.
set clock_trunk_layers Metal4-Metal5
set clock_trunk_share 0.90
# The last route's trunk nets under this share on the trunk layers are
# routed again alone (flow/stages/finish_trunks.tcl), in one pass for each
# pin window here (um each side in x and y), narrowest first.
set trunk_reroute_share 0.95
set trunk_reroute_windows {{1.0 0.5} {2.0 1.0}}
# The trunks are routed with the other layers blocked but for this window
# each side of a trunk pin, in x and y. A pin under the middle of a 1.6 um
# Metal4 strap needs about 1.2 um of Metal3 to reach a free Metal4 track.
set clock_trunk_pin_window {2.0 1.0}  ;# um

# TIMING REPAIR
set hold_margin 0.05                 ;# ns, the fast corner's RC spread and the derates
# Extraction moves the clock arrivals that the chain inputs count from, and
# their hold fell 0.06 ns below the estimate of global routing. The last
# repair before detailed routing keeps that much more.
set route_hold_margin 0.11
set setup_margin 0.0
# The repair after the tree keeps a margin near release 1.2's sign-off
# setup slack (+2.888 ns), so that the slack that placement leaves is not
# lost to a few weak paths. In run signoff-8 the worst path (+2.833 ns at
# sign-off, +2.671 ns on this stage's placement estimate) ran through two
# sg13g2_buf_1 fanout buffers at 55 and 61 fF, which a margin of 0.0 left
# alone. At 2.75 ns the repair resizes those two cells and nothing else,
# and sign-off read +2.973 ns (development run rel2-d6).
set repair_setup_margin 2.75
