# =============================================================================
# settings.tcl
# Physical flow settings by stage
# =============================================================================

# -----------------------------------------------------------------------------
# Setup
# -----------------------------------------------------------------------------

set design_name         aberdovey
set thread_count        4
set signal_layers       {Metal2 Metal5}
set dont_use_cells      {sg13g2_IOPad* sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp
                         sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dllrq_1}
set sram_master         RM_IHPSG13_1P_512x64_c2_bm_bist

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Core side from the scan-inserted cell area, frozen with the RTL at the
# area that the scan swap measured in run R2 (core 2,207.52 um)
set target_utilization  0.52
set core_cell_area      948946
set keepout_side        350.0

# Pad ring from the die edge inwards. The bond pad and seal ring depths are
# the kit's, and the gap from the pads to the core holds the core ring.
set seal_ring_offset    70.0
set bond_pad_depth      70.0
set pad_to_core         70.0
set pad_site            sg13g2_ioSite
set corner_site         sg13g2_cornerSite
set corner_cell         sg13g2_Corner
set pad_fillers         {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
                         sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# SRAM tiles. The halo on the pin edge is kept narrow because the tile's
# pipeline sits in the channel between the two macros of a tile.
set sram_count          10
set macro_halo          40.0
set channel_height      100.0
set channel_halo        10.0
# Channel 0 capture and CFD fill the west band to about 41% at this width,
# and the 40 um taken from it widen the hub, which carries every route
# between the north and south halves of the core.
set west_band_width     150.0

# Unnamed logic follows the regions of its loads or drivers over nets of up to
# this many pins
set open_region         hub
set fallback_region     control
set region_net_limit    12
set region_passes       60

# Box of the histogram dispatcher in the middle of the hub
set dispatch_width      160.0
set dispatch_height     200.0

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

set ring_width          10.0
set ring_spacing        5.0
set ring_offset         6.0
set rail_width          0.44
set strap_width         4.0
set strap_pitch         75.6
set strap_offset        20.0

# Via stacks from the rails up to the straps are at most four cuts wide. A
# stack as wide as the strap closed nine Metal2 and Metal4 tracks at every
# row beneath it, two thirds of the vertical tracks of each strap column.
# Four cuts a layer carry 1.6 mA by the kit's limit, far more than one rail
# segment between two straps draws.
set rail_via_columns    4

set sram_stripe_width   3.0
set sram_stripe_pitch   24.0
set sram_stripe_offset  6.0
set feed_width          20.0
set feed_via_name       TopVia2EWNS
set feed_via_pitch      1.96
set feed_via_margin     1.0

# Wide top metal runs over 50 um need 5 um to the other supply
set feed_clearance      5.0

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

set scan_clocks         {clk adc_clk}
set scan_excluded       {u_tap}
set scan_master         sg13g2_sdfrbpq_1
set lockup_master       sg13g2_dllrq_1
set tie_high_master     sg13g2_tiehi
set chain_count         8
set chain_tolerance     0.01
set stitch_column       20.0

# Scan-in pads of chains 0 to 7, and the scan enable
set scan_in_pads        {g_pad_adc0_data[0].u_pad g_pad_adc0_data[1].u_pad
                         g_pad_adc1_data[0].u_pad g_pad_adc1_data[1].u_pad
                         g_pad_adc1_data[2].u_pad g_pad_adc3_data[0].u_pad
                         g_pad_adc3_data[1].u_pad g_pad_adc3_data[2].u_pad}
set scan_enable_prefix  u_scan_en
set scan_out_prefix     g_scan_out

# -----------------------------------------------------------------------------
# Scan enable
# -----------------------------------------------------------------------------

# Buffer tree from the scan enable gate to every scan enable and SRAM enable
# gate pin. Masters are listed from the leaf level up, and the levels above
# the list take its last one.
set scan_enable_name          scan_enable_tree
set scan_enable_fanout        8
set scan_enable_masters       {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set scan_enable_trunk         sg13g2_buf_16

# Levels built inside each floorplan region before the tree crosses between
# them
set scan_enable_region_levels 2

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

set placement_density   0.62
set hub_density_limit   0.60

# Spare cells
# The grid squares cover the core, and no point of a square is more than one
# pitch of Manhattan wire from its middle, so a fix runs up to 240 um of wire
# to the spare and 240 um back. At 0.17 fF/um that is about 41 fF a leg,
# which a _1 cell drives in about 0.3 ns at the slow corner, under a
# twentieth of the 6.666 ns period. A point on an SRAM, its halo or the
# keep-out moves to the nearest free rows up to half a pitch away, and
# clusters are added until the row samples are all within one pitch.
set spare_prefix        spare
set spare_pitch         240.0
set spare_cells         {sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_inv_1 2 sg13g2_mux2_1 1
                         sg13g2_buf_1 1 sg13g2_dfrbpq_1 1}
set spare_tie_low       sg13g2_tielo
set spare_tie_high      sg13g2_tiehi
set spare_high_pins     {RESET_B}
set spare_clock_port    clk
set spare_rows          4
set spare_slide_limit   120.0
set spare_sample_step   5.0

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# SRAM clock lead and the delay of the macro's tap buffer and wire, as the
# SRAM read budget of the functional specification (section 16.1) gives them
set sram_clock_lead     1.0
set sram_tap_delay      0.45

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# Global route capacity held back per layer for the detailed router, most
# on the lower layers where cell and SRAM pins are reached. The first full
# run's detailed route cleared 83 tracks of Metal2 overflow in the hub in
# five passes without a marker, so Metal2 keeps less than the 0.65 it had.
# Metal4 carries no pins and needs less than Metal3.
set route_adjustments   {Metal2 0.55 Metal3 0.5 Metal4 0.10 Metal5 0.15}
