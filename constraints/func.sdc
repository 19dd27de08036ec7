# core clock
create_clock -name clk_core -period 7.5 [get_ports clk_core]
set_clock_uncertainty -setup 0.225 [get_clocks clk_core]
set_clock_uncertainty -hold 0.050 [get_clocks clk_core]

# control clock, half the core rate with aligned rising edges, timed with the core clock
create_clock -name clk_ctrl -period 15.0 [get_ports clk_ctrl]
set_clock_uncertainty -setup 0.450 [get_clocks clk_ctrl]
set_clock_uncertainty -hold 0.050 [get_clocks clk_ctrl]

# The chip aligns the clk_core and clk_ctrl ports to within 0.1 ns, which is added to the
# larger of the two clocks' own uncertainties on every path between them.
set_clock_uncertainty -setup 0.550 -from [get_clocks clk_core] -to [get_clocks clk_ctrl]
set_clock_uncertainty -setup 0.550 -from [get_clocks clk_ctrl] -to [get_clocks clk_core]
set_clock_uncertainty -hold 0.150 -from [get_clocks clk_core] -to [get_clocks clk_ctrl]
set_clock_uncertainty -hold 0.150 -from [get_clocks clk_ctrl] -to [get_clocks clk_core]

# radio clock
create_clock -name clk_radio -period 8.138 [get_ports clk_radio]
set_clock_uncertainty -setup 0.250 [get_clocks clk_radio]
set_clock_uncertainty -hold 0.050 [get_clocks clk_radio]

# functional mode: scan shift and the test bypasses of clock gates and reset synchronizers are off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/common.sdc

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ctrl [at_mean_arrival clk_ctrl]
set radio [at_mean_arrival clk_radio]

# The chip advances clk_core and clk_ctrl together, by clk_core's mean arrival at its registers,
# and aligns their ports to 0.1 ns (the crossing's uncertainty above). The clock tree stage brings
# clk_ctrl's mean arrival to clk_core's, and scripts/check_clocks.tcl holds the two within
# ctrl_offset at every corner. Each port timed on clk_ctrl counts from clk_ctrl's own mean, so
# its delays carry ctrl_offset more on both sides, and hold from the one advance.
set ctrl_offset 0.100

# sample input
set sample_in [get_ports {smp_valid smp_first smp_data[*]}]
set_input_delay {*}$core -max 3.0 $sample_in
set_input_delay {*}$core -min 0.0 $sample_in
set_output_delay {*}$core -max 3.0 [get_ports smp_ready]
set_output_delay {*}$core -min 0.0 [get_ports smp_ready]

# llr output
set llr_out [get_ports {llr_valid llr_data[*] llr_last}]
set_output_delay {*}$core -max 4.1 $llr_out
set_output_delay {*}$core -min 0.0 $llr_out
set_input_delay {*}$core -max 4.1 [get_ports llr_ready]
set_input_delay {*}$core -min 0.0 [get_ports llr_ready]

# register interface
set axi_in [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_out [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$ctrl -max [expr {6.8 + $ctrl_offset}] $axi_in
set_input_delay {*}$ctrl -min [expr {0.0 - $ctrl_offset}] $axi_in
set_output_delay {*}$ctrl -max [expr {6.8 + $ctrl_offset}] $axi_out
set_output_delay {*}$ctrl -min [expr {0.0 - $ctrl_offset}] $axi_out

# pass-through bus, in on the west edge and out on the east edge
set_input_delay {*}$radio -max 3.7 [get_ports {pt_in_data[*] pt_in_valid pt_in_side[*]}]
set_input_delay {*}$radio -min 0.0 [get_ports {pt_in_data[*] pt_in_valid pt_in_side[*]}]
set_output_delay {*}$radio -max 3.7 [get_ports {pt_out_data[*] pt_out_valid pt_out_side[*]}]
set_output_delay {*}$radio -min 0.0 [get_ports {pt_out_data[*] pt_out_valid pt_out_side[*]}]

# scan chains 0 to 7 on the core clock, 8 on the control clock, 9 on the radio clock
foreach {chain clock period} {0 core 7.5 1 core 7.5 2 core 7.5 3 core 7.5 4 core 7.5 5 core 7.5 6 core 7.5 7 core 7.5 8 ctrl 15.0 9 radio 8.138} {
  set offset [expr {$clock eq "ctrl" ? $ctrl_offset : 0.0}]
  set_input_delay {*}[set $clock] -max [expr {0.4 * $period + $offset}] [get_ports scan_in[$chain]]
  set_input_delay {*}[set $clock] -min [expr {0.0 - $offset}] [get_ports scan_in[$chain]]
  set_output_delay {*}[set $clock] -max [expr {0.4 * $period + $offset}] [get_ports scan_out[$chain]]
  set_output_delay {*}[set $clock] -min [expr {0.0 - $offset}] [get_ports scan_out[$chain]]
}

# test controls reach every domain
set test_in [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 3.0 $test_in
set_input_delay {*}$core -min 0.0 $test_in
set_input_delay {*}$ctrl -max [expr {6.0 + $ctrl_offset}] -add_delay $test_in
set_input_delay {*}$ctrl -min [expr {0.0 - $ctrl_offset}] -add_delay $test_in
set_input_delay {*}$radio -max 3.256 -add_delay $test_in
set_input_delay {*}$radio -min 0.0 -add_delay $test_in

# resets, each on its own domain's clock
foreach {port clock period} {rst_core_n core 7.5 rst_ctrl_n ctrl 15.0 rst_radio_n radio 8.138} {
  set offset [expr {$clock eq "ctrl" ? $ctrl_offset : 0.0}]
  set_input_delay {*}[set $clock] -max [expr {0.4 * $period + $offset}] [get_ports $port]
  set_input_delay {*}[set $clock] -min [expr {0.0 - $offset}] [get_ports $port]
}

# The resets are asynchronous and each reaches only the first stage of its own domain's
# two-flop synchronizer, so each is bounded to one period of that clock in place of a
# register-to-register check.
set_max_delay -ignore_clock_latency 7.5 -from [get_ports rst_core_n]
set_max_delay -ignore_clock_latency 15.0 -from [get_ports rst_ctrl_n]
set_max_delay -ignore_clock_latency 8.138 -from [get_ports rst_radio_n]
# the synchronizer's first stage may go metastable, so the raw resets have no hold check
set_false_path -hold -from [get_ports {rst_core_n rst_ctrl_n rst_radio_n}]
