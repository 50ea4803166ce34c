# Top flow settings

set design txhm_top
set chan_views $::env(TXHM_CHAN_VIEWS)
set sram_masters {fakeram_256x64 fakeram_256x128 fakeram7_64x256}
set macro_lefs [list $chan_views/txhm_chan.lef]
foreach sram $sram_masters {
  lappend macro_lefs $::env(FLOW_HOME)/platforms/asap7/lef/$sram.lef
}

# SRAM views are typical only, so every corner reads them
set macro_libs {}
foreach corner {ss tt ff} {
  set libs [list $chan_views/txhm_chan_$corner.lib]
  foreach sram $sram_masters {
    lappend libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$sram.lib
  }
  dict set macro_libs $corner $libs
}
set ocv_derate 0.05

# Floorplan
set partition_orient {u_chan0 R0 u_chan1 MY u_chan2 MX u_chan3 R180}
set north_channel 11.9
set middle_channel 11.9
set capture_channel 11.9
set capture_pair_pitches 12
set own_utilization 0.55
set own_growth 1.18
set macro_halo 1.08
set partition_halo 0.54
set min_row_width 14.0
set min_logic_strip 15.0
set pin_layers_west {M4 M6}
set pin_layer_south M5
set pin_layer_north M5
set min_routing_layer M2
set max_routing_layer M7
set tap_distance 25

# Power grid
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 5.4
set m7_width 0.544
set m7_pitch 10.8
set m7_cut_pitch 0.078

# Placement
set test_enables {scan_en scan_mode}
set clock_ports {clk_core clk_smp pclk}
set place_density 0.60
set setup_margin 0
set scan_chains 8
set scan_chain_limit 800
set scan_port_base 32
set scan_band_height 10.8
set scan_end_clock clk_core
set sync_first_pattern {_sync/stage1\M}
