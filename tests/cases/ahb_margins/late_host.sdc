# A bad input for scripts/ahb_margins: the top's functional constraints with
# the host's setup delays on the AHB-Lite ports 0.3 ns later, which takes
# 0.3 ns from each port margin. The margin check must fail on it.
source constraints/dse_top/func.sdc
set_input_delay {*}$host_outside -max 8.6 $ahb_inputs
set_output_delay {*}$host_outside -max 8.6 [get_ports {hrdata* hreadyout hresp}]
