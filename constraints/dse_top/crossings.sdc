# CLOCK CROSSINGS
# clk_core, clk_pix and hclk are unrelated. Every crossing ends on a
# synchronizer's first stage, or on a register that samples data which its
# qualifier holds still, so it is bounded by one core period without clock
# latency, and has no hold check. The bounds end at the D pins, because in
# shift mode scan_en reaches the same flops' scan enables as a synchronous
# input of their own clock.

# PIXEL FIFO
# The Gray pointers change one bit per write or read, so the bound keeps
# their bits within one capture edge of each other.
set_max_delay -ignore_clock_latency 8.474 -from [get_clocks clk_pix] -to [get_pins u_pixel_fifo.g_pointer_sync*.u_write_gray_sync.stage*/D]
set_false_path -hold -from [get_clocks clk_pix] -to [get_pins u_pixel_fifo.g_pointer_sync*.u_write_gray_sync.stage*/D]
set_max_delay -ignore_clock_latency 8.474 -from [get_clocks clk_core] -to [get_pins u_pixel_fifo.g_pointer_sync*.u_read_gray_sync.stage*/D]
set_false_path -hold -from [get_clocks clk_core] -to [get_pins u_pixel_fifo.g_pointer_sync*.u_read_gray_sync.stage*/D]

# An entry holds still from its write until it is read, and its write
# pointer reaches the core through three synchronizer stages, so the head
# register samples it settled.
set_max_delay -ignore_clock_latency 8.474 -from [get_cells u_pixel_fifo.entry*] -to [get_clocks clk_core]
set_false_path -hold -from [get_cells u_pixel_fifo.entry*] -to [get_clocks clk_core]

# The write side's release is a level that u_pixel_state_sync brings into
# clk_core. It falls when either reset clears the write side, and is the
# only way in which the pixel reset reaches the core.
set_max_delay -ignore_clock_latency 8.474 -from [get_clocks clk_pix] -to [get_pins u_pixel_fifo.u_pixel_state_sync.stage*/D]
set_false_path -hold -from [get_clocks clk_pix] -to [get_pins u_pixel_fifo.u_pixel_state_sync.stage*/D]

# CONFIGURATION
# cfg_req and cfg_ack are toggles, each brought across by a two-stage
# synchronizer.
set_max_delay -ignore_clock_latency 8.474 -from [get_clocks clk_core] -to [get_pins u_ahb_regs.u_request_sync.stage*/D]
set_false_path -hold -from [get_clocks clk_core] -to [get_pins u_ahb_regs.u_request_sync.stage*/D]
set_max_delay -ignore_clock_latency 8.474 -from [get_clocks hclk] -to [get_pins u_sequencer.u_ack_sync.stage*/D]
set_false_path -hold -from [get_clocks hclk] -to [get_pins u_sequencer.u_ack_sync.stage*/D]

# The snapshot registers change only when the hclk side answers a request,
# and the sequencer captures them after that answer has passed its
# synchronizer, so they hold still at the capture.
set snapshot [get_cells {u_sequencer.frame_enable* u_sequencer.in_width* u_sequencer.in_height* u_sequencer.in_disp_max* u_sequencer.in_uniqueness*}]
set_max_delay -ignore_clock_latency 8.474 -from [get_clocks hclk] -to $snapshot
set_false_path -hold -from [get_clocks hclk] -to $snapshot

# STATUS
# drop_event is a toggle, brought into hclk by a four-stage synchronizer,
# and frame_active a level, by a two-stage one.
set_max_delay -ignore_clock_latency 8.474 -from [get_clocks clk_core] -to [get_pins {u_ahb_regs.u_drop_sync.stage*/D u_ahb_regs.u_frame_active_sync.stage*/D}]
set_false_path -hold -from [get_clocks clk_core] -to [get_pins {u_ahb_regs.u_drop_sync.stage*/D u_ahb_regs.u_frame_active_sync.stage*/D}]

# RESETS
# rst_core_n and hresetn are asserted asynchronously and clear a release
# synchronizer in each other domain they reach, so their paths into those
# domains end on synchronizers and need only the bound. rst_pix_n reaches
# no flop outside clk_pix. In hclk the output of the core reset's
# synchronizer also clears u_request_sync, which can load part of the
# snapshot on the edge that it falls. The core is then in reset, and the
# next request reloads all of it.
set_max_delay -ignore_clock_latency 8.474 -from [get_ports rst_core_n] -to [get_clocks {clk_pix hclk}]
set_false_path -hold -from [get_ports rst_core_n] -to [get_clocks {clk_pix hclk}]
set_max_delay -ignore_clock_latency 8.474 -from [get_ports hresetn] -to [get_clocks clk_core]
set_false_path -hold -from [get_ports hresetn] -to [get_clocks clk_core]
