# =============================================================================
# test_enable.tcl
# Release 2.1 reconnections on release 2.0's routed database
# =============================================================================

# Each entry: instance, pin, net before, net after. Two buffers of the
# test_mode tree that fed test enables alone become scan enable buffers, on
# the nearest scan enable nets with fewer than eight loads. The test_mode
# loads on their nets move to the test_mode nets beside them, and the one
# test enable left on the test_mode tree moves to a rewired buffer's net.
set rewire_plan {
  {max_cap50566                                                   A   _001048_  scan_enable_tree_1_1068_net}
  {max_cap50568                                                   A   net50566  _001048_}
  {u_hist.g_tile[1].u_tile.g_bank[0].g_mem.u_mem2.u_dout_gate.u_cell SCE _001048_  net50566}
  {max_cap50578                                                   A   net50568  scan_enable_tree_1_0424_net}
  {g_scan_out[4].u_scan_mux.u_cell                                S   net50578  net50568}
}
