include = ["signoff/dse_top.limits.toml", "signoff/dse_top.power.toml"]
design = "designs/dse_top.json"

[files]
synth = "build/dse_top/synth.v"
odb = "build/dse_top/final.odb"
gds = "build/dse_top/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "dse_slice"
lef = "build/dse_slice/dse_slice.lef"
gds = "build/dse_slice/final.gds"
lib = { slow = "build/dse_slice/dse_slice_slow.lib", typical = "build/dse_slice/dse_slice_typ.lib", fast = "build/dse_slice/dse_slice_fast.lib" }
# The slice's own whole sign-off run, which shows that its layout is clean.
report = "build/signoff/dse_slice/report.json"

[[mode]]
name = "func"
sdc = ["constraints/dse_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dse_top/shift.sdc"]

# PORT BUDGETS
# The locked budgets cover the pixel, disparity and AHB-Lite ports. The resets
# come from the chip's reset logic through a short wire, and the scan ports
# carry no functional path.
[[timing.port]]
name = ["rst_core_n", "rst_pix_n", "hresetn"]
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains are stitched after placement"

# PORTS THAT THE DESIGN DOES NOT USE
[[allow]]
what = "constant_output"
names = ["disp_data[13]", "disp_data[14]"]
reason = "bits 14:13 of a disparity word are zero, as the interface note's output format gives"

[[allow]]
what = "constant_output"
names = ["hrdata[18]", "hrdata[19]", "hrdata[21]", "hrdata[23]", "hrdata[24]", "hrdata[25]", "hrdata[27]", "hrdata[28]", "hrdata[29]", "hrdata[31]"]
reason = "no register holds these bits, and reserved bits read as zero"

[[allow]]
what = "unread_input"
names = ["hburst", "hprot"]
reason = "the registers ignore hburst and hprot, as the interface note allows"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY"

[[allow]]
what = "unread_input"
names = ["hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "no writable register field reaches above bit 10, and reserved bits are ignored on writes"

# CLOCK CROSSINGS
# As the specification lists them, and as the crossings constraints bound
# them. Resets cross in functional mode only, since shift holds every reset
# released.
[[crossing]]
scheme = "synchroniser"
from = ["cfg_req", "cfg_ack", "frame_active"]
reason = "toggles and levels, each into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["drop_event"]
stages = 4
reason = "the drop toggle, into a four-stage synchronizer, so that it reaches the compare after the core reset's own synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_pixel_fifo.g_pointer_sync[*].u_write_gray_sync.d"]
stages = 3
reason = "Gray write pointer of the pixel FIFO, one bit changing a write; a third stage, so that a pixel reset's jump to zero reaches the read side after u_pixel_state_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_pixel_fifo.g_pointer_sync[*].u_read_gray_sync.d"]
reason = "Gray read pointer of the pixel FIFO, one bit changing a read"

[[crossing]]
scheme = "synchroniser"
from = ["u_pixel_fifo.u_pixel_state_sync.d"]
reason = "the pixel side's release, a level brought into clk_core"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_ahb_regs.core_released", "u_ahb_regs.u_core_reset_sync.stage", "u_pixel_fifo.u_pixel_state_sync.d", "u_pixel_fifo.u_write_reset_sync.stage"]
modes = ["func"]
reason = "asserted asynchronously and released through synchronizers in hclk and clk_pix"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["host_released", "u_host_reset_sync.stage"]
modes = ["func"]
reason = "asserted asynchronously and released through a synchronizer in clk_core, whose output enters the capture through u_host_state_sync"

[[crossing]]
scheme = "qualified"
from = ["cfg_enable", "cfg_width", "cfg_height", "cfg_disp_max", "cfg_uniqueness"]
reason = "the configuration snapshot changes only when the hclk side answers a request, and the sequencer captures it after the answer has passed u_ack_sync"

[[crossing]]
scheme = "qualified"
from = ["u_pixel_fifo.entry"]
reason = "a FIFO entry holds still from its write until it is read, and the read follows the write pointer through its synchronizers"
