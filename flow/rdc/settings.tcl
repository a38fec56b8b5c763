# PATHS
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set result_dir $::env(RESULT_DIR)
set constraint_dir [file normalize [file join [file dirname [info script]] .. .. constraints]]
source [file normalize [file join [file dirname [info script]] .. .. tools hooks.tcl]]

# LIBRARIES
set logic_vts {R L}
set macro_masters {fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64}
set bank_master fakeram7_256x32
set map_master fakeregfile_128x64
set snapshot_master fakeregfile_64x64
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DHLx* DLLx* SDF* ICG*}

# FLOORPLAN
# The core is sized from the synthesized cell area, grown for scan flops,
# clock tree and repair, with the macros, at 56% and 3:2.
set core_utilization 0.56
# Frozen at RTL freeze: 7,827 um2 of cells after the scan swap and 6,976 um2
# of macros at 56% need 26,434 um2, which is 492 rows by 3,688 sites at 3:2.
set core_size {199.152 132.84}
set core_aspect 1.5
set cell_growth 1.12
set core_margin 2.16
set site_width 0.054
set row_height 0.27
# Macro origins step on 2.16 um in y so that their M4 pins sit on M4 tracks
# and their edges on row boundaries.
set macro_y_grid 2.16
set macro_halo 1.08
# A channel between facing banks keeps rows of at least 14 um after the halos,
# because shorter rows beside a macro get no taps.
set bank_channel 16.2
set mouth_depth 4.0
# The erasure maps carry 212 pins on one edge at 0.144 um pitch, with their
# M4 supply bars 48 nm inside it. A map pin edge keeps 3.24 um free of cells,
# and where it faces the back of another map the two stand a routing gap of
# that keep-out and one halo apart. M5 is closed 0.2 um either side of a map
# pin edge.
set map_pin_keepout 3.24
set map_gap 4.32
set map_pin_via_clearance 0.2
set tap_distance 25

# REGIONS
# Each unit stays in its band of the plan; the bands are cut in regions.tcl
# from the cluster outlines and these two sizes.
set west_band_width 45.0
set south_slot_height 80.0
set unit_regions {
  u_ingest     west
  u_predictor  west
  u_drain      east
  u_relock     south
  u_replay     centre
  u_regs       centre
  u_apb_bridge centre
}
set region_max_utilization 0.60

# PINS
set pin_hor_layer M4
set pin_ver_layer M5
set pin_groups {
  eq       left   {eq_*}
  dr       right  {dr_*}
  ls       bottom {ls_*}
  fmt      top    {fmt_*}
  control  top    {clk rst_n pclk presetn scan_en scan_mode scan_in* scan_out*}
  apb      top    {apb_*}
}
# Share of its edge that each group may spread over, centred.
set pin_spread 0.40

# POWER GRID
set rail_width 0.018
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set strap_m7 {width 0.544 spacing 1.6 pitch 21.6 offset 2.7}
set mesh_m8 {width 1.6 spacing 1.6 pitch 10.8 offset 2.7}
set mesh_m9 {width 1.6 spacing 1.6 pitch 10.8 offset 2.7}
# Over each erasure map three M5 pairs and two M7 pairs, the first of each
# the given edge distance from the pin edge.
set map_m5 {width 0.12 spacing 0.072 pitch 2.7 edge 1.5 count 3}
set map_m7 {width 0.544 spacing 1.6 pitch 4.32 edge 1.0 count 2}
# Over each bank two M7 pairs, placed as over the maps.
set bank_m7 {width 0.544 spacing 1.6 pitch 4.32 edge 1.0 count 2}

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7

# SCAN
set scan_chains 16
set scan_pclk_chain 15
set scan_max_length 800
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
# First stages of two-flop synchronizers never end a chain.
set sync_first_stage {*_sync.stage1*}

# PLACEMENT
set place_density 0.62

# CLOCK TREE
# Clock wires are estimated on M5, where the trunks run, and the tree is built
# of LVT buffers. The SRAM clock pins join the leaf nets of their stations'
# flops after the tree is built.
set clock_wire_layer M5
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_max_skew 40
# Leaves of 16 flops within 15 um keep the clock pin slew under 90 ps at the
# slow corner, because leaf wires run on the lower layers.
set clock_sink_cluster 16
set clock_cluster_diameter 15
# A macro takes its station's leaf only if the leaf buffer stands this near
# its clock pin, in um, and the nearest leaf otherwise.
set macro_leaf_reach 40
set clock_skew_target 40
set clock_insertion_target 350
set slvt_share_limit 0.28

# TIMING REPAIR
set hold_margin 10
# Slew is repaired with a margin, because the scan enable tree grows longer
# in routing than its estimate.
set slew_margin 15
# Setup margin of the repair on global routes. Extracted port paths read
# about 26 ps later at sign-off than on the global routes.
set route_setup_margin 30
set routed_setup_margin 10
set port_buffer BUFx2_ASAP7_75t_R

# FINISH
# Gaps beside LVT cells need LVT fillers, so both flavours are offered.
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
