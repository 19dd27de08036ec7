# every clock shifts at 20 MHz from its own port
foreach clock {clk_core clk_ctrl clk_radio} {
  create_clock -name $clock -period 50.0 [get_ports $clock]
  set_clock_uncertainty -setup 0.450 [get_clocks $clock]
  set_clock_uncertainty -hold 0.050 [get_clocks $clock]
}

# the port alignment of clk_core and clk_ctrl, as in func
set_clock_uncertainty -setup 0.550 -from [get_clocks clk_core] -to [get_clocks clk_ctrl]
set_clock_uncertainty -setup 0.550 -from [get_clocks clk_ctrl] -to [get_clocks clk_core]
set_clock_uncertainty -hold 0.150 -from [get_clocks clk_core] -to [get_clocks clk_ctrl]
set_clock_uncertainty -hold 0.150 -from [get_clocks clk_ctrl] -to [get_clocks clk_core]

# shift mode: scan enable and the test bypasses are on
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
# shift runs with every reset released, since test_mode carries the raw resets to the registers
set_case_analysis 1 [get_ports {rst_core_n rst_ctrl_n rst_radio_n}]

source constraints/common.sdc

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ctrl [at_mean_arrival clk_ctrl]
set radio [at_mean_arrival clk_radio]

# clk_core and clk_ctrl are advanced together by clk_core's mean, as in func: ports timed on
# clk_ctrl carry ctrl_offset more on both sides.
set ctrl_offset 0.100

# every port at 40% of its clock
set edge 20.0

# core clock: sample input, llr output, chains 0 to 7
set core_in [get_ports {smp_valid smp_first smp_data[*] llr_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_out [get_ports {smp_ready llr_valid llr_data[*] llr_last scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max $edge $core_in
set_input_delay {*}$core -min 0.0 $core_in
set_output_delay {*}$core -max $edge $core_out
set_output_delay {*}$core -min 0.0 $core_out

# control clock: register interface, chain 8
set ctrl_in [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready scan_in[8]}]
set ctrl_out [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*] scan_out[8]}]
set_input_delay {*}$ctrl -max [expr {$edge + $ctrl_offset}] $ctrl_in
set_input_delay {*}$ctrl -min [expr {0.0 - $ctrl_offset}] $ctrl_in
set_output_delay {*}$ctrl -max [expr {$edge + $ctrl_offset}] $ctrl_out
set_output_delay {*}$ctrl -min [expr {0.0 - $ctrl_offset}] $ctrl_out

# radio clock: pass-through bus, chain 9
set radio_in [get_ports {pt_in_data[*] pt_in_valid pt_in_side[*] scan_in[9]}]
set radio_out [get_ports {pt_out_data[*] pt_out_valid pt_out_side[*] scan_out[9]}]
set_input_delay {*}$radio -max $edge $radio_in
set_input_delay {*}$radio -min 0.0 $radio_in
set_output_delay {*}$radio -max $edge $radio_out
set_output_delay {*}$radio -min 0.0 $radio_out

# test controls
set test_in [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max $edge $test_in
set_input_delay {*}$core -min 0.0 $test_in
