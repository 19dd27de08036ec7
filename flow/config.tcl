set design effingham_eq
set out $::env(OUT)
set threads $::env(THREADS)

# kit
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set cell_lib_slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_masters {
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
}
set sram_lefs {}
set sram_libs_slow {}
foreach master $sram_masters {
  lappend sram_lefs $kit/sg13g2_sram/lef/$master.lef
  lappend sram_libs_slow $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
set site CoreSite
set tie_low {sg13g2_tielo L_LO}
set tie_high {sg13g2_tiehi L_HI}

# synthesis
set dont_use {
  sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dlh* sg13g2_dll*
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_IOPad* sg13g2_antennanp
}
set synth_period_ps 7500

# floorplan
set utilization 0.52
set band_density_limit 0.58
set aspect 2.2
set core_margin_x 10.08
set core_margin_y 11.34
set keepout_pin_side 20.0
set keepout_other_side 4.0
set north_gap_min 70.0
set row_m_gap 120.0
set row_s_gap_min 60.0
# FM0 can stand lower than the rest of row M, so that band B is taller between FM0 and FM1
# for a fence of the trellis loop, leaving band A a channel of this height under it. With the
# fence off it stays in row M: the channel held 1,250 of the global router's overflow regions
# in run 010, which did not converge.
set fm0_lowered 0
set fm0_channel 40.0

# units placed in band A, between rows S and M; every other unit goes to band B
set band_a_units {eq_input eq_correlator eq_passthru}
# top-level instances that serve band A: the correlator's clock gate and the radio reset
# synchronizer beside the pass-through
set band_a_instances {correlator_gate radio_reset_sync}

# routing layers, signals up to Metal5 and supplies above
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set max_signal_layer Metal5

# scan
set scan_flops {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set chain_clocks {
  0 clk_core 1 clk_core 2 clk_core 3 clk_core 4 clk_core 5 clk_core 6 clk_core 7 clk_core
  8 clk_ctrl 9 clk_radio
}

# spares
set spare_group {
  inverter sg13g2_inv_1 inverter sg13g2_inv_1
  nand sg13g2_nand2_1 nand sg13g2_nand2_1
  nor sg13g2_nor2_1 nor sg13g2_nor2_1
  aoi sg13g2_a21oi_1
  mux sg13g2_mux2_1 mux sg13g2_mux2_1
  flop sg13g2_sdfrbpq_1
}
set spare_fraction 0.03
# instances grow after the spares go in, by repair, the clock trees and routing repair: from
# 50,164 to 57,504 (1.146) by the end of the clock tree stage in run 003, and from 44,652
# standard cells besides the spares to 57,115 instances after the trees in run 018 (1.28),
# where run 017's final share came to 2.997% (1,680 of 56,050) with a growth of 1.20, so the
# groups are sized for 1.35
set spare_instance_growth 1.35
set spare_reach 80.0

# placement
set place_density 0.60
# The trellis loop's fence, sized for this density of its cells, is off. At 0.70 the placer
# raised its target to 0.83 inside it (GPL-0302, run 007); at 0.62 repair's buffers filled it
# and legalization found no site or moved cells hundreds of microns (run 008); at 0.50 the
# last legalization took setup from -0.38 to -9.43 ns (run 009). Without it, setup after
# repair was -0.79 ns (run 010).
set trellis_fence 0
set fence_density 0.50

# Routing starts detailed routing only where global routing left clk_core this close to met.
# The estimate on global routes is no closer to the extraction than this: on run 014's 20
# worst endpoints the extracted slack differed from it by -0.93 to +0.44 ns (12_eco.endpoints),
# and on run 018's by -1.34 to +0.45 ns. The ECO's sizing reaches further than the floor: on
# run 018's routed database (-0.714 ns on global routes, -2.045 extracted) it read -0.623 ns
# (run 019's trial). A floor of 0.1 ns would have stopped every run since run 012, and one of
# 0.5 ns run 018, whose worst global-route path (sequencer.error_count) was 0.31 ns better
# once extracted.
set route_setup_floor -0.80
