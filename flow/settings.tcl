# ==============================================================================
# settings.tcl
# Flow settings of kilmar_css, by stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------
set platform_dir    $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef        $platform_dir/lef/sg13g2_tech.lef
set cell_lef        $platform_dir/lef/sg13g2_stdcell.lef
set rc_settings     $platform_dir/setRC.tcl
set site            CoreSite

# The 512x64 views come with the platform, the 256x32 only with the kit. The
# 512x64 Liberty is read from the build's copies with its load limit mended.
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set macro_lefs [list \
    $platform_dir/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
    $sram_dir/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef]
set slow_libs [list \
    $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $views_dir/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
    $sram_dir/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib]
set fast_libs [list \
    $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $views_dir/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
    $sram_dir/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib]

# The layout places no clock gate of its own. Synthesis frees sg13g2_slgcp_1
# for the gates that it infers.
set dont_use_cells  {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set tie_low         {sg13g2_tielo L_LO}
set tie_high        {sg13g2_tiehi L_HI}
set port_buffer     sg13g2_buf_4
set thread_count    8

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
set top             kilmar_css
set lanes           [expr {[info exists ::env(LANES)] ? $::env(LANES) : 3}]
set func_sdc        constraints/kilmar_css_func.sdc
set shift_sdc       constraints/kilmar_css_shift.sdc

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# The outline, pins and macro places were frozen at the RTL freeze, when three
# lanes took 2.20 mm2 of cells at the start of placement and the macros with
# their halos 1.52 mm2: 58 % then needed a core of 5.32 mm2, a die 1,168.8 um
# wide at 4:1. The floorplan takes that outline as it stands, so fewer cells
# lower the utilization instead of shrinking the block. The 256x32 banks stand
# in pin-facing pairs, so every macro row is one 512x64 wide (784.5 um), and
# with its halo and both core margins that leaves a west column of 350 um.
set die_width           1168.8
set die_height          4675.2
set target_utilization  0.58
set aspect_ratio        4.0
set max_die_area        7.0e6
set core_margin         12.0
set macro_halo          10.0
set west_column_min     340.0
# The global router's gcells are 15 Metal2 pitches square from the die's
# origin. Each macro's west edge lies on a gcell line: a gcell column that a
# macro's edge cut left the routes along the macro's side a few tracks short
# where the pin edge's escapes turned into them, and the last global routes
# overflowed there at the corners of the 256x32 rows.
set route_gcell         7.2

# Pin channels hold one interface flop for every used macro pin and one hold
# delay cell for every macro input, at this local density.
set channel_density     0.5
set scan_flop_area      63.504
set hold_cell_area      16.3296
set eco_room_cells      300
set eco_cell_area       20.0
set eco_room_registers  {^u_ionogram\.(old_q|power_q|sum_q)\[\d+\]}
# The room square moves at most this many rows off a band without rows.
set eco_room_shift      10
# The stage's flip-flops stay this close to the square through the timed
# placement.
set eco_stage_reach     100.0
# The late change's synchronizer takes two loads on an ungated clk_sample
# leaf, whose buffer stands within this reach of the stage.
set eco_leaf_flops      2
set eco_leaf_reach      60.0

# Macro column from north to south. The capture memories are split by lane,
# the first half (rounded up) north of the center band. The first row turns
# its pins south and each next row the other way, so rows pair up across pin
# channels; the row after the strip faces the strip. Groups: capture C,
# detector D, transform T, row FIFO F, ionogram I.
set macro_column {
    capture_north
    detector
    T0
    T1
    T2
    T3
    strip
    F0
    F1
    capture_south
    I0
    I1
}

# Instance paths of the macros by group; the index of the group is the
# number in the path.
set macro_groups {
    C   RM_IHPSG13_1P_512x64_c2_bm_bist {g_lane\[(\d+)\]\.u_lane\.u_cap_ram}
    D   RM_IHPSG13_1P_512x64_c2_bm_bist {u_detector\.g_pair\[(\d+)\]\.u_avg_ram}
    I   RM_IHPSG13_1P_512x64_c2_bm_bist {u_ionogram\.g_bank\[(\d+)\]\.u_row_ram}
    T   RM_IHPSG13_1P_256x32_c2_bm_bist {u_xform\.g_bank\[(\d+)\]\.u_bank_ram}
    F   RM_IHPSG13_1P_256x32_c2_bm_bist {u_row_fifo\.g_bank\[(\d+)\]\.u_fifo_ram}
}

# Logic that lies beside each group, by instance path, for channel heights.
set group_units {
    C   {g_lane\[(\d+)\]\.}
    D   {u_detector\.}
    I   {u_ionogram\.}
    T   {u_xform\.}
    F   {u_row_fifo\.}
}

# Pins by edge. Windows are the center band's strip on the east and west
# edges, the whole edge on the south.
set pin_edges {
    west    {smp_valid smp_i[*] smp_q[*] smp_pps}
    east    {ahb_* irq}
    south   {clk_sample clk_fabric rst_sample_n rst_fabric_n scan_en scan_mode scan_in[*] scan_out[*]}
}
set pin_layer_horizontal  Metal3
set pin_layer_vertical    Metal2
set west_pin_window       400.0

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
set scan_chain_count    32
set scan_max_length     1000
set scan_fabric_chains  {31}
set scan_flops {
    sg13g2_dfrbpq_1     sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2     sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1      sg13g2_sdfrbp_1
    sg13g2_dfrbp_2      sg13g2_sdfrbp_2
}
# Every synchronizer is a css_sync_ff, and only its first register is named
# stage1_q, so the pattern takes that leaf name wherever the instance stands.
set sync_first_stage    {(^|\.)stage1_q(\$|$)}

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
set rail_width          0.44
set strap_tm1_width     2.2
set strap_tm1_pitch     75.6
set strap_tm1_offset    13.6
# Core Metal5 straps lie half a row above a rail, pitch 22 rows. The first
# power strap lies this many power rails up from the core's edge.
set strap_m5_width      2.2
set strap_m5_pitch      83.16
set strap_m5_rails      5
set macro_m5_width      2.2
set macro_m5_pitch      20.0

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
set signal_layers       Metal2-Metal5
set clock_layers        Metal2-Metal5
set place_density       0.65

# Nets into this many reset or scan enable pins get a buffer tree.
set tree_pins           {RESET_B SET_B SCE}
set tree_least_sinks    64
set tree_fanout         8
set tree_buffer         sg13g2_buf_4

# Interface flops fill the rows up to this depth in front of a macro's pins,
# with this gap between neighbours.
set interface_depth     40.0
set interface_spacing   1.92
set layer_adjustment    {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------
# The trunk stays in the west column, this far from the die's west edge at
# most. Pads are the delay line's steps; the macro lead is the time by which
# a memory's clock comes ahead of its interface flip-flops (of its band's
# registers where it has fewer than the least count). A gate or memory hangs
# on a tree net that brings it within half the window of its target, or up
# to hang_pads pads short of it, wired straight to the net within the reach
# and through its branch's buffer beyond, and a way of 1 mm costs as much as
# 0.5 ns off the target. A branch buffer's delay grows by hang_wire_delay for
# every um of way to its pin (global-route estimates, 400 to 1,200 um).
set trunk_buffer         sg13g2_buf_16
set tap_buffer           sg13g2_buf_16
set branch_buffer        sg13g2_buf_8
set pad_buffer           sg13g2_buf_2
set trunk_step           300.0
set trunk_x_max          340.0
set clock_gate_cell      sg13g2_slgcp_1
set tree_buffers         {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cluster_diameter     60.0
set tree_buffer_distance 150.0
set tree_max_skew        0.15
set pad_delay            0.08
set macro_lead           0.6
set macro_lead_flops     8
set hang_window          0.08
# A memory's lead may end up to half this window off macro_lead, since its
# sign-off window is 0.30 to 0.80 ns and the tap trees' levels near some
# memories stand further apart than hang_window.
set macro_hang_window    0.2
set hang_reach           60.0
# A memory's clock pin is wired straight to a tree net up to this far, its
# wire counted at hang_wire_delay a um. The tap trees' levels stand about
# 0.13 ns apart, and near the detector's memories and ionogram bank I1 the
# nets due for the lead lie 190 to 250 um from the clock pins.
set hang_macro_reach     300.0
set hang_pads            3
set hang_wire_delay      0.00016
set wire_price           0.0005

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# Clusters for a metal-only change stand on a square grid over the rows. A
# cluster holds one of each logic type and three low ties (20 inputs at a
# tie fanout of 8); every third cluster, by (i + j) mod 3 == 0, also holds a
# scan flip-flop with its reset on a high tie, so every cluster is one pitch
# from a flip-flop. A flip-flop's data input shares a low tie.
set spare_pitch          167.0
set spare_cluster_cells  {
    sg13g2_inv_2 sg13g2_buf_4 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_xor2_1 sg13g2_xnor2_1
    sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_dlygate4sd3_1
}
set spare_flop           sg13g2_sdfrbpq_1
set spare_flop_ties      {D low RESET_B high}
set spare_flop_period    3
set spare_tie_fanout     8
set spare_cluster_width  20.0
set spare_move_limit     60.0
set spare_pin_band       30.0
# The pools (flow/spare_pools.tcl) are sized from the leaky revision's cells.
# The ionogram pool widens the room square on one side by its area and this
# slack, at global placement on the side to which the stage then moves (80
# um east in run r13); the host pool stands within the reach of the control
# register, whose clock gate also clocks the pool's flip-flops.
set spare_pool_side      east
set spare_pool_slack     0.1
set spare_pool_reach     120.0
set spare_host_register  {^u_host\.run_copy\M}
# Workload power of run r21 and the release 1.2 cap, with the clock power
# of one spare flip-flop at 128 MHz, in mW
set spare_power_base     137.4
set spare_power_cap      139.0
set spare_flop_power     0.0065

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
# Hold into the SRAMs needs a margin at the fast corner. Flip-flop ends take a
# smaller one: with the memories' margin at every end, 757 hold cells of run
# r27 stood on paths that kept it without them once routed. The memories'
# clock pins get the difference as hold uncertainty for the repair alone, on
# top of the constraints' own.
set hold_margin           0.1
set flop_hold_margin      0.04
set clock_hold_uncertainty 0.05


# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# The router reserves less of each layer than placement does, which spreads
# cells for routes that it then finds room for.
set route_layer_adjustment {Metal2 0.2 Metal3 0.1 Metal4 0.1 Metal5 0.0}
