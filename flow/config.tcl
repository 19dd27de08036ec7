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
# The outline stays the one that the three-row plan sized for 52% (runs 018 to 040): die
# 2,110.56 x 960.12 um. Memories stand in the north and south edge rows and the input buffers
# upright at the west end, so the trellis loop gets a region between the metric buffers.
set utilization 0.52
set band_density_limit 0.58
set aspect 2.2
set core_width 2090.40
set core_height 937.44
set core_margin_x 10.08
set core_margin_y 11.34
set keepout_pin_side 20.0
set keepout_other_side 4.0
set north_gap_min 70.0
set arrangement loop_middle
# south ports west of TB0, under the input buffers
set sample_gap 150.0
# Between the pin sides of two facing upright memories, their two keep-outs and nothing else,
# so that no cell stands between them. With 20 um of rows left there (60 in all), a correlator
# lane was placed along the channels, 440 um tall, and missed setup by 5.7 ns after repair, and
# legalizing split spare groups across the memories.
set column_channel 40.0
# The loop region's width gives its cells this density at the start. The spares, ties and
# memory port registers that stand in it too took it to 0.598 at 0.55 (floorplan trial of
# loop_middle); 0.525 keeps it at 1.29:1.
set loop_density 0.525
# room for the pass-through's stage at an edge beside the loop region
set pass_margin 30.0
# In loop_middle the loop region ends this far from the core's east edge. Centred on the
# metric buffers it left the correlator, the term buffers' port logic and the BMU 252 um
# beside the upright memories and two strips of 118 um above and below them, while the east
# end stood half empty: the global route overflowed 14,746 times, nearly all west of x 600 um
# (the third attempt of run 048).
# 300 um from the east edge. Moved to 140 um to make room for the correlator region, the loop
# region stood under the north row's pins and port gap, and the global route overflowed 1,137
# times between y 800 and 900 um from x 1,100 to 1,960 um (fourth attempt of run 049).
set loop_east_room 300.0
# The correlator can take a region of its own beside the upright memories (correlator_fence),
# from their keep-outs east, as wide as correlator_density needs at the start, and
# correlator_row_margin clear of the term buffers' keep-outs so that their port registers stand
# at their pins. It is off: with it, the loop region had to move east (above), and the BMU,
# the term buffers' port logic and the tree buffers crowded the space left beside the columns
# (third and fourth attempts of run 049, design review F37).
set correlator_density 0.50
set correlator_fence 0
set correlator_row_margin 40.0
set correlator_loop_gap 100.0
# A box in the loop region for each destination state (1), or one region for the loop (0).
# Synthesis shares the compare terms of each pair of metrics among all eight states, so in the
# boxes those terms stood in the shared strip and the compares took two long hops: the loop
# missed setup by 0.375 ns after repair, and in one region it met it by 0.293 ns.
set loop_groups 0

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

# Routing starts detailed routing only where global routing left clk_core this close to met.
# The estimate on global routes is no closer to the extraction than this: on run 014's 20
# worst endpoints the extracted slack differed from it by -0.93 to +0.44 ns (12_eco.endpoints),
# and on run 018's by -1.34 to +0.45 ns. The ECO's sizing reaches further than the floor: on
# run 018's routed database (-0.714 ns on global routes, -2.045 extracted) it read -0.623 ns
# (run 019's trial). A floor of 0.1 ns would have stopped every run since run 012, and one of
# 0.5 ns run 018, whose worst global-route path (sequencer.error_count) was 0.31 ns better
# once extracted.
set route_setup_floor -0.80
