# DRIVERS, LOADS AND DERATES
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# A slew limit under the library's 2.5 ns, at every pin. In the first top
# built with trunks routed first, a nand3_1 drove a 358 um wire at 1.38 ns
# at the slow corner, and the o21ai_1 that it fed beside a row-store SRAM
# passed a 0.599 ns edge to the macro's A_MEN pin, against the macro's
# 0.595 ns limit. A repair at that pin cannot mend the slow input of its
# driver; with this limit the repair stages buffer such wires.
set_max_transition 1.0 [current_design]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Budgets count from the mean clock arrival at each domain's registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set pixel_outside [at_mean_arrival clk_pix]
set host_outside [at_mean_arrival hclk]
