# ============================================================================
# fhc_top.tcl
# Sizes and settings of the top level
# ============================================================================

set netlist              $results_dir/1_synth.v
# The routed slice's views, timed on its extracted wires. The clocked stages
# read each corner's view into its own scene.
set slice_views          [file join [file dirname $results_dir] fhc_slice views_final]
set block_lefs           [list $slice_views/fhc_slice.lef]
set block_libs           [list $slice_views/fhc_slice_slow.lib]
set block_scene_libs     [list slow $slice_views/fhc_slice_slow.lib fast $slice_views/fhc_slice_fast.lib]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Four slices in a row along the south and the strip of top logic above. The
# permission SRAMs stand in a column west of slice 0, which keeps the strip
# free of macros for the buses along it. Core of 8733 sites by 790 rows
# (471.582 x 213.3 um): a 31 um column, four slices 4 um apart and a strip
# 41.2 um deep above the slices' halo, which sets the utilization of the
# final layout at 52% (specification, section 6.3) and the die's aspect at
# 2.2:1. The slice chains leave on the north edge, so that no scan net runs
# along the strip.
set core_sites           8733
set core_rows            790
set core_margin          1.08

set block_master         fhc_slice
set block_pattern        u_slice*
set slice_gap            4.0
set column_width         31.0

# The SRAMs are mirrored so that their pins face east into the channel
# between the column and slice 0, which holds the permission cache.
set perm_master          fakeram_256x64
set perm_pattern         *u_permission_cache*
set sram_halo            2.0
set sram_stack_gap       0.27

set clock_port           clk
set pin_layer            M5
set west_ports           {req_* rsp_*}
set north_ports          {fill_* miss_* ring_* clk rst_n}
set east_ports           {scan_* test_mode}

set signal_layers        M2-M7
set clock_layers         M4-M7

# Pin sides as {port pattern, edge, optional range along the edge in um}
set pin_sides {
    {req_*               left   173.0 221.2}
    {rsp_*               left   173.0 221.2}
    {fill_*              top}
    {miss_*              top}
    {ring_*              top}
    {clk                 top}
    {rst_n               top}
    {scan_in[70-181]     top}
    {scan_out[70-181]    top}
    {scan_*              right  173.0 221.2}
    {test_mode           right  173.0 221.2}
}
set macro_orients {
    {fhc_slice           R0}
    {fakeram_256x64      MY}
}
# The fill router drives the update ports of all four slices, whose pins lie
# about 111 um apart from x = 55 um. The fill ports are held over the middle
# of that span, which draws the router there, so that the bus reaches both
# end slices in half its length.
set north_port_stretches {
    {fill_*              132.0 312.0}
}

set pin_channel_min      10.0
set channel_max          12.0

set utilization_target   0.52
set utilization_max      0.62

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# Straps as {layer width spacing pitch offset}. M7 runs over the slices and
# joins their M6 straps.
set pdn_pin_layers       {M7}
set pdn_straps {
    {M5  0.120  0.072  2.70  0.300}
    {M6  0.288  0.096  5.40  0.513}
    {M7  0.544  0.096  5.40  2.000}
}

# Connections as {lower upper cut pitch}. V6 cuts at the default pitch stand
# closer than the deck allows, so M6 to M7 gets a pitch of 78 nm.
set pdn_connects         {{M1 M2} {M2 M5} {M5 M6} {M6 M7 0.078}}
set block_connect        {M6 M7 0.078}
set sram_straps          {M5 0.120 0.072 2.70 1.35}
set sram_via             VIA45

# Macro power in W. A slice draws 46 mW by its own estimate at placement,
# SRAMs included.
set supply_voltage       0.63
set macro_power          {fakeram_256x64 0.003 fhc_slice 0.046}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set tap_distance         25
set place_density        0.62
set place_options        {-timing_driven}
set setup_margin         0.0
set routing_adjustment   0.25

# Picture in um a pixel
set picture_resolution   0.15

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_max_length      256
# All scan ports stand on the east edge, up to 440 um from a chain's region,
# so each chain begins and ends on the flop nearest its ports.
set scan_port_ends       1
set scan_domains         {{clk CORE_SCAN_CHAINS} {ring_clk RING_SCAN_CHAINS}}
set synchronizer_pattern *stage1_q*

# The stage flops of the slice chains stay plain and off the top's chains,
# because they are part of the slice chains. They are placed beside their
# scan ports above each slice, the inset below from the core edge. The top's
# ports of each slice's chains span the same stretch of the north edge as the
# slice's own scan pins.
set scan_stage_patterns  {*slice_scan_in_stage_q* *slice_scan_out_stage_q*}
set stage_flop_inset     3.0
set scan_pin_stretch     12.0

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------
# Clusters on the response path also carry wide NOR and NAND gates, so that a
# 32-bit zero detect fits in one metal change.
set spare_area_share     0.02
set spare_reach          20.0
# The port buffers added behind the tree stood up to 39 um, and hold buffers
# at the permission SRAMs' pins 21 um, from the clusters placed for the cells
# alone, so the block's and the SRAMs' pins count as points to reach.
set spare_port_points    1
# A cluster whose centre falls on a slice or an SRAM moves beside it.
set spare_macro_keepout  {fhc_slice fakeram_*}
set spare_kit {
    NAND2x1_ASAP7_75t_R  NAND3x1_ASAP7_75t_R  NAND4xp75_ASAP7_75t_R
    NOR2x1_ASAP7_75t_R   NOR3x1_ASAP7_75t_R   NOR4xp75_ASAP7_75t_R
    AOI21x1_ASAP7_75t_R  AOI22x1_ASAP7_75t_R  AO22x1_ASAP7_75t_R
    XOR2x1_ASAP7_75t_R   INVx2_ASAP7_75t_R
}
set spare_flop           SDFHx1_ASAP7_75t_R
set spare_wide_patterns  {*u_response_queue* *u_permission_cache*}
# The 32-bit zero detect of the first A1 change takes about 13 such gates.
set spare_wide_gates     13
set spare_wide_kit {
    NOR4xp75_ASAP7_75t_R NOR4xp75_ASAP7_75t_R NOR4xp75_ASAP7_75t_R NOR4xp75_ASAP7_75t_R
    NAND4xp75_ASAP7_75t_R NAND4xp75_ASAP7_75t_R NAND4xp75_ASAP7_75t_R NAND4xp75_ASAP7_75t_R
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The permission SRAMs hang on the register tree as in the slice. The slices
# stay on the tree builder's macro tree, which balances their clock pins by
# the insertion delay of their views.
set clock_wire_layer     M5
set sram_masters         {fakeram_*}
set sram_clock_pin       clk
set block_clock_pin      clk
set sram_clock_buffer    BUFx8_ASAP7_75t_L
set cts_root_buffer      BUFx16f_ASAP7_75t_L
set cts_buffers          {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_max_skew         60
set cts_ndr              root_only
# Clock gates moved up the tree ahead of the mean arrival, as {pattern
# buffers}. None: the request ingest's gates moved two buffers up came 55 ps
# ahead at SS, past the window of 5% of the period that port registers keep
# around the mean, and one buffer up gave more hold buffers after global
# routing than it took from the request port.
set early_clock_gates    {}

# ----------------------------------------------------------------------------
# Repair behind the tree
# ----------------------------------------------------------------------------
set cts_setup_margin     5.0
set hold_margin          6.0
set hold_buffer_percent  10
# Hold margin of the repair on the routed, extracted layout. That repair
# mends only the ends short of the margin. At a margin of 6 ps, sign-off's
# hold at FF read up to 5.8 ps below the flow's, and at 10 ps flat timing
# of the block read the request port's paths 9.6 ps below it, so the
# margin is 13 ps.
set route_hold_margin    13.0
# No hold repair on the global routes: their estimate of the long clock
# nets gave the tree 45 ps of skew at FF where the routed layout has 35 and
# the placement estimate 24, and the repair there added up to 3,000 hold
# buffers that the routed layout didn't need. Hold is repaired after
# detailed routing on extracted wires.
set global_route_hold_repair 0
set held_ports           {scan_en test_mode}
# The second setup pass on the global routes took out the buffer of
# fill_valid, which sign-off wants on every port.
set keep_port_buffers    1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set route_setup_margin   5.0
set route_start_slack    -10.0
# Setup repair on the global routes stopped where 1% of the period was worth
# 2.7% of area (RSZ-9933), with the top at 40% of its core. At 10% it closed
# to within 5 ps in a second pass, from -31 ps after the first.
set route_area_per_period 10
set route_iterations     64
set fill_cells           {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}
