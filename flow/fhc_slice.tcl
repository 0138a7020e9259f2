# ============================================================================
# fhc_slice.tcl
# Sizes and settings of the slice partition
# ============================================================================

set netlist              $results_dir/1_synth.v
set block_lefs           {}
set block_libs           {}
set block_scene_libs     {}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Core of 1944 sites by 622 rows (104.976 x 167.94 um), aspect 1.6:1. The
# data SRAMs (84 um) stand on the south edge, the tag SRAMs (42 um) on them,
# which leaves a 40 um logic band along the north port edge.
set core_sites           1944
set core_rows            622
set core_margin          1.08

# Four columns of SRAMs, one per way, tag above data. Columns 0 and 2 are
# mirrored so that each pair faces one shared pin channel.
set tag_master           fakeram_256x64
set data_master          fakeram_256x128
set tag_pattern          *u_tag_sram*
set data_pattern         *u_data_sram*
set way_gap              0.0
# A tag SRAM lifted one row off its data SRAM, because the tag's lowest M4 pin
# otherwise lies 48 nm above the data SRAM's M4 obstruction and cannot be
# reached without a spacing fault.
set sram_stack_gap       0.27
set sram_halo            2.0

set clock_port           clk
set pin_layer            M5
set scan_pin_stretch     12.0

set signal_layers        M2-M6
set clock_layers         M4-M6

# Pin sides as {port pattern, edge, optional range along the edge in um}
set pin_sides {
    {*                   top}
}
set macro_orients {
    {fakeram_256x64      R0 MY}
    {fakeram_256x128     R0 MY}
}
set pin_channel_min      10.0

# Above 62% the channel mouths overflow in global routing.
set utilization_target   0.54
set utilization_max      0.62

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# Straps as {layer width spacing pitch offset}. M5 of 0.216 um at 2.7 um
# keeps the static drop near 1.3% against the slice's share of 1.5%.
set pdn_pin_layers       {M6}
set pdn_straps {
    {M5  0.216  0.072  2.70  0.300}
    {M6  0.288  0.096  5.40  0.513}
}
set pdn_connects         {{M1 M2} {M2 M5} {M5 M6}}
set sram_straps          {M5 0.120 0.072 2.70 1.35}
set sram_via             VIA45

# Macro power in W, as the specification assigns it
set supply_voltage       0.63
set macro_power          {fakeram_256x64 0.003 fakeram_256x128 0.005}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set tap_distance         25
set place_density        0.62
set place_options        {-timing_driven}
set setup_margin         0.0
set routing_adjustment   0.25

# Picture in um a pixel
set picture_resolution   0.1

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Each chain passes one stage flop of the top at each end, so 254 flops
# here make 256 on the tester.
set scan_max_length      254
# The ports lie within 110 um of every region, so chains end where they do.
set scan_port_ends       0
set scan_domains         {{clk SLICE_SCAN_CHAINS}}
set synchronizer_pattern *stage1_q*
set scan_stage_patterns  {}

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------
# ASAP7 has no mux cell, so AO22 with an inverter stands in for one.
set spare_area_share     0.02
set spare_reach          20.0
# The slice's port buffers stand within reach of the cells' clusters.
set spare_port_points    0
set spare_kit {
    NAND2x1_ASAP7_75t_R  NAND3x1_ASAP7_75t_R  NAND4xp75_ASAP7_75t_R
    NOR2x1_ASAP7_75t_R   NOR3x1_ASAP7_75t_R   NOR4xp75_ASAP7_75t_R
    AOI21x1_ASAP7_75t_R  AOI22x1_ASAP7_75t_R  AO22x1_ASAP7_75t_R
    XOR2x1_ASAP7_75t_R   INVx2_ASAP7_75t_R
}
set spare_flop           SDFHx1_ASAP7_75t_R
set spare_wide_patterns  {}
set spare_wide_gates     0
set spare_wide_kit       {}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Clock buffers are LVT alone, so that every branch shifts alike between
# corners.
set clock_wire_layer     M5
set sram_masters         {fakeram_*}
set sram_clock_pin       clk
set block_clock_pin      clk
set sram_clock_buffer    BUFx8_ASAP7_75t_L
set cts_root_buffer      BUFx16f_ASAP7_75t_L
set cts_buffers          {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_max_skew         60
set cts_ndr              root_only

# ----------------------------------------------------------------------------
# Repair behind the tree
# ----------------------------------------------------------------------------
# The hold margin covers the few ps by which flat timing at the top reads
# hold inside a block worse than the block alone.
set cts_setup_margin     5.0
set hold_margin          6.0
set hold_buffer_percent  10
# Hold margin of the repair on the routed, extracted layout
set route_hold_margin    6.0
# Hold repair on the global routes as well as after detailed routing
set global_route_hold_repair 1
set held_ports           {scan_en test_mode}
# Every port of the slice keeps the buffer that the repair gives it.
set keep_port_buffers    0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Setup repair on the global routes aims past zero for the detailed wires.
set route_setup_margin   5.0
set route_start_slack    -10.0
set route_area_per_period {}
set route_iterations     64
set fill_cells           {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}
