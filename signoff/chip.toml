# =============================================================================
# chip.toml
# Sign-off settings shared by every build of the chip
# =============================================================================

# The tester drives clk and adc_clk in phase in the scan modes, whose SDCs
# time the two together. The functional modes bound their crossings instead,
# so there they stay unrelated.
related_clocks = [["adc_clk", "clk"]]

# The layout is read from DEF, which names the vias of the kit's own
# technology LEF, so the platform views are the kit's. The pad views are run
# copies under other names, because an early run adds the pad LEF by its own
# name and a library can be read only once.
[platform]
lef     = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
           "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
           "build/views/pad_cells.lef",
           "build/views/bond_pads.lef"]
gds     = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds",
           "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds",
           "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl",
           "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/cdl/sg13g2_io.cdl"]

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc  = ["constraints/scan_capture.sdc"]

# -----------------------------------------------------------------------------
# Corners and views
# -----------------------------------------------------------------------------

# The pad library's files carry the I/O supply in their names, so each locked
# corner gets its pad view here.
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# The SRAM's fast view is characterized at -55 C, so each corner names its
# view by role.
[[macro]]
name  = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["$bench_dir/models/sram_macro_model.sv"]
lib   = { slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# -----------------------------------------------------------------------------
# Port budgets of the project's own choosing
# -----------------------------------------------------------------------------

# Status levels settle within two core cycles of the clk pad edge, because
# the board reads them through its own synchronizers.
[[timing.port]]
name      = ["status*"]
modes     = ["func", "mbist"]
output_ns = [0.0, 0.0]

# The tester drives the ADC pads, which carry scan_in and scan_en, within a
# quarter period and holds them for 1 ns.
[[timing.port]]
name     = ["adc*_data*"]
modes    = ["scan_shift", "scan_capture"]
input_ns = [1.0, 10.0]

# The tester strobes scan_out and MISO a quarter period before the edge.
[[timing.port]]
name      = ["status*", "spi_miso"]
modes     = ["scan_shift", "scan_capture"]
output_ns = [0.0, 10.0]

# The output pads' own capacitance limits (about 2 pF) lie below the 10 pF
# board load, which their delay tables still cover.
[[timing.macro_pin]]
name   = ["u_pad_spi_miso/pad", "u_pad_jtag_tdo/pad", "g_pad_status*.u_pad/pad"]
reason = "the board load of 10 pF lies within the tables of the 16 mA pads but above their stated limit"

# -----------------------------------------------------------------------------
# Clock-domain crossings
# -----------------------------------------------------------------------------

# The second stage of a synchronizer is a scan flip-flop, whose scan mux
# takes the scan enable from adc0_data[9]. The enable is held low outside
# test_mode and is free only in scan_capture, where it selects the chain.
[[crossing]]
scheme   = "synchroniser"
from     = ["spi_sclk", "spi_cs_n", "spi_mosi"]
gated_by = ["adc0_data[9]"]
reason   = "outside pins that the SPI slave oversamples through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["g_adc*.u_adc_rx.wr_gray*", "g_adc*.u_adc_rx.rd_gray*"]
reason = "Gray-coded sample FIFO pointers, one synchronizer for each bit"

[[crossing]]
scheme = "qualified"
from   = ["g_adc*.u_adc_rx.storage*"]
reason = "sample FIFO words, read only once the synchronized write pointer has passed them"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.run_req*", "u_run_sync.run_wr_en*"]
reason = "run enable into adc_clk and its acknowledge back into clk, each a level through one synchronizer"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_tap.mbist_req*", "u_regs.mbist_ack*"]
gated_by = ["adc0_data[9]"]
reason   = "four-phase BIST request handshake between tck and clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist.active*", "u_mbist.done*", "u_regs.mbist_refused*", "*u_mem*.bist_fail*"]
reason = "BIST status levels, stable while the TAP captures them"

# Reset synchronizers, functional modes
[[crossing]]
scheme = "reset"
from   = ["rst_n", "jtag_trst_n"]
modes  = ["func", "mbist"]
reason = "chip and TAP resets, asserted at once and released through reset synchronizers"

# In test_mode the tester drives every clk and adc_clk reset through the
# bypass muxes, while the TAP reset still passes its synchronizer.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["scan_shift", "scan_capture"]
reason = "the tester drives the clk and adc_clk resets directly through the reset bypass in test_mode"

[[crossing]]
scheme = "reset"
from   = ["jtag_trst_n"]
modes  = ["scan_shift", "scan_capture"]
reason = "the TAP reset passes its own synchronizer in every mode"

# -----------------------------------------------------------------------------
# Scan and lockup latches
# -----------------------------------------------------------------------------

# Scan flip-flops, lockup latches and the stitch are added after synthesis.
# With the scan enable held at 0 the scan flops behave as the RTL. It is held
# at the scan enable gate's pad input, since only input pins can be held. The status
# pins carry the chain outputs in SCAN_MODE, so they are left out of the
# comparison, and the status registers behind them are compared instead.
[[inserted]]
hold   = { "u_scan_en.u_cell/B" = 0 }
ports  = ["adc0_data*", "adc1_data*", "adc3_data*", "status*"]
stage  = "layout"
reason = "scan flops, lockup latches and chain wiring are added after synthesis"

[[allow]]
what   = "latch"
names  = ["*lockup*"]
reason = "lockup latches where a scan chain passes between clk and adc_clk"

# -----------------------------------------------------------------------------
# Further benches
# -----------------------------------------------------------------------------

# The histogram's rate while the pending-hit ring drains after a long gate,
# at the first clock's period, which the command appends
[[extra_bench]]
top      = "hist_drain_tb"
files    = ["model/tdc_model_pkg.sv", "$bench_dir/adc_source.sv", "$bench_dir/spi_master.sv",
            "tests/rate/hist_drain_tb.sv"]
plusargs = [""]

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# The grid is fed only from the five VDD and five VSS core pads, at the pad
# end of each pad's feed strap (layer, x and y in um).
[power]
workload    = "test=workload"
# Power and drop are judged over the saturated window of the workload run,
# where every positron channel pulses at the full rate and muon gates tile
# the time, not over its configuration and readout.
from_ns     = "saturated_from_ns"
to_ns       = "saturated_to_ns"
sources.VDD = [["TopMetal2", 2706.5, 1309.0], ["TopMetal2", 2706.5, 2533.0], ["TopMetal2", 2409.0, 2706.5], ["TopMetal2", 1546.0, 286.5], ["TopMetal2", 286.5, 1654.0]]
sources.VSS = [["TopMetal2", 2688.0, 468.0], ["TopMetal2", 2688.0, 1602.0], ["TopMetal1", 2515.0, 2688.0], ["TopMetal1", 1448.0, 305.0], ["TopMetal2", 305.0, 1333.0]]
