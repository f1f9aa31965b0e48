# =============================================================================
# tools.mk
# Tool commands behind the synthesis, simulation and proof targets
# =============================================================================

SYNTH_TOOL   := gatesyn
SIM_TOOL     := poppy
EQUIV_TOOL   := eqcheck
LAYOUT_TOOL  := laypnr

PDK_REF      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBS    := $(PDK_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(PDK_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
                $(PDK_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# $(call synthesize,TOP,DEPTH,OUT,SDC,FILES)
define synthesize
mkdir -p $(3)
$(SYNTH_TOOL) --run-record $(3)/run.json tools/synth.tcl \
    top=$(1) depth=$(2) out=$(3) sdc=$(4) $(5) > $(3)/synth.log 2>&1 \
    || { tail -20 $(3)/synth.log; exit 1; }
grep -E 'FLOW-040|PROOF-001' $(3)/synth.log | tee $(3)/notes.txt
endef

# -----------------------------------------------------------------------------
# Lint
# -----------------------------------------------------------------------------

# Library cells get bodies without delays from their Liberty. The clock gate
# and the SRAM, which have none there, get their port lists alone.
# $(call lint_rtl,TOP,OUT,FILES)
define lint_rtl
mkdir -p $(2)
$(SYNTH_TOOL) models $(foreach lib,$(SLOW_LIBS),--lib $(lib)) -o $(2)/cells.v > $(2)/models.log 2>&1
printf '%s\n' 'module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);' 'endmodule' > $(2)/boxes.v
sed -n '/^module RM_IHPSG13_1P_512x64_c2_bm_bist/,/A_BIST_BM;$$/p' \
    $(PDK_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v >> $(2)/boxes.v
echo endmodule >> $(2)/boxes.v
$(SYNTH_TOOL) lint --top $(1) --rules chip --portable --empty-blackboxes \
    --ours $(2)/cells.v --ours $(2)/boxes.v $(3) > $(2)/lint.log 2>&1 \
    || { cat $(2)/lint.log; exit 1; }
endef

# -----------------------------------------------------------------------------
# Unit tests
# -----------------------------------------------------------------------------

# Each tests/unit/NAME.f lists the sources of one testbench whose top is NAME.
# $(call unit_test,LIST,OUT)
define unit_test
mkdir -p $(2)
$(SIM_TOOL) sim -f $(1) --top $(basename $(notdir $(1))) --seed 1 > $(2)/$(basename $(notdir $(1))).log 2>&1
endef

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

# The checker refuses inputs reached through a link and inputs in its own
# folder, so it runs in the real folder with its inputs one level below.
# The netlist's copy has the scan enable of every scan flop and the scan
# input of every status mux tied low, as the RTL has them, so that the scan
# stitch is held out of the comparison.
# $(call equivalence,TOP,SIZING,NETLIST,STAGES,OUT,FILES), SIZING being the
# configuration that synthesis wrote, or empty
define equivalence
rm -rf $(5) && mkdir -p $(5)/in
perl -0pe 's/(sg13g2_sdf\w+\s+\S+\s*\([^;]*?\.SCE\s*\()[^)]*\)/$${1}1\x27b0)/g; \
    s/(sg13g2_mux2_1\s+\\g_scan_out\[\d+\]\.u_scan_mux\.u_cell\s*\([^;]*?\.A1\s*\()[^)]*\)/$${1}1\x27b0)/g' \
    $(3) > $(5)/in/netlist.v
rm -rf $(5)/in/stages && cp -r $(4) $(5)/in/stages
$(if $(2),cp $(2) $(5)/in/sizing.sv)
$(SYNTH_TOOL) ref --top $(1) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
    $(if $(2),--config sizing) --findings $(5)/in/reference.findings \
    -o $(5)/in/reference.v $(6) $(if $(2),$(5)/in/sizing.sv) > $(5)/reference.log 2>&1 \
    || { tail -20 $(5)/reference.log; exit 1; }
sed -e 's|@TOP@|$(1)|g' -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS)))|' \
    -e '/^#/d' tools/equivalence.yaml > $(5)/job.yaml
cd $$(realpath $(5)) && $(EQUIV_TOOL) --config job.yaml > eqcheck.log 2>&1; \
    status=$$?; tail -5 eqcheck.log; exit $$status
endef

empty :=
space := $(empty) $(empty)
comma := ,

# -----------------------------------------------------------------------------
# Own chip checks
# -----------------------------------------------------------------------------

# Four-state reset check of the RTL or a netlist, with the testbench list
# LIST if one is given.
# $(call reset_check,SOURCES,LOG[,LIST])
define reset_check
mkdir -p $(dir $(2))
tclsh scripts/reset_check.tcl $(2) $(SIM_TOOL) sim -nospecify --threads 1 --build-threads 2 \
    -f $(or $(3),tests/reset/reset_x_tb.f) $(1) --top reset_x_tb --seed 1 +sram_init_x
endef

# Scan shift through every chain of a stitched netlist.
# $(call scan_check,NETLIST,STITCH_LOG,OUT[,LIST])
define scan_check
mkdir -p $(3)
tclsh scripts/scan_chains.tcl $(2) $(3)/chains.f
tclsh scripts/scan_check.tcl $(3)/scan.log $(SIM_TOOL) sim -nospecify --threads 1 --build-threads 2 \
    -f $(or $(4),tests/scan/scan_shift_tb.f) -f $(3)/chains.f $(1) --top scan_shift_tb --seed 1
endef

# Scan capture through the clock gates of a stitched netlist, in the chain
# order traced from that netlist. The bench ends every run with CAPTURE PASS
# or CAPTURE FAIL, so that line is required as well as a clean exit.
# $(call scan_capture,NETLIST,OUT[,LIST])
define scan_capture
mkdir -p $(2)
$(PYTHON) scripts/scan_order.py $(1) $(2) > $(2)/order.log || { cat $(2)/order.log; exit 1; }
cat $(2)/order.log
timeout 1800 $(SIM_TOOL) sim -nospecify --threads 1 --build-threads 2 -f $(or $(3),tests/scan/scan_capture_tb.f) \
    -f $(2)/scan_order.f $(1) --top scan_capture_tb --seed 1 > $(2)/capture.log 2>&1; status=$$?; \
    grep -E '^CAPTURE (SUMMARY|GROUP|PASS|FAIL)' $(2)/capture.log; \
    test $$status -eq 0 && grep -q '^CAPTURE PASS$$' $(2)/capture.log \
    || { grep -m 12 'CAPTURE: failed' $(2)/capture.log; echo "scan capture failed (exit $$status): $(2)/capture.log"; exit 1; }
endef

# Scan enable of the RTL in SOURCES on every clock gate and SRAM enable
# hold. The bench ends with SCAN ENABLE PASS or SCAN ENABLE FAIL, so that
# line is required as well as a clean exit.
# $(call scan_enable_run,SOURCES,LOG)
define scan_enable_run
mkdir -p $(dir $(2))
timeout 600 $(SIM_TOOL) sim -nospecify --threads 1 --build-threads 2 -f tests/scan/scan_enable_tb.f $(1) \
    --top scan_enable_tb --seed 1 > $(2) 2>&1; status=$$?; \
    grep -E '^SCAN ENABLE' $(2); \
    test $$status -eq 0 && grep -q '^SCAN ENABLE PASS$$' $(2) \
    || { grep -m 10 '^scan enable:' $(2); echo "scan enable check failed (exit $$status): $(2)"; exit 1; }
endef

# One run of the chip bench on a netlist, four-state from an unknown start.
# The bench ends every run with BENCH PASS or BENCH FAIL, so that line is
# required as well as a clean exit.
# $(call gate_bench,NETLIST,LOG,PLUSARGS[,LIST])
define gate_bench
mkdir -p $(dir $(2))
$(SIM_TOOL) sim -nospecify --threads 1 --build-threads 2 -f $(or $(4),tests/gate/chip_bench.f) $(1) \
    --top aberdovey_tb --seed 1 $(3) +period_ns=$(CORE_PERIOD) > $(2) 2>&1; status=$$?; \
    grep -E 'BIST with|FIGURE mbist|CHECK FAILED|BENCH' $(2); \
    test $$status -eq 0 && grep -q '^BENCH PASS' $(2) || { echo "gate bench failed: $(2)"; exit 1; }
endef

# One run of the register dump bench on the RTL or a netlist, with the dump
# arguments ARGS, into LOG. The bench must end with BENCH PASS.
# $(call activity_run,SOURCES,LOG,ARGS)
define activity_run
mkdir -p $(dir $(2))
$(SIM_TOOL) sim -nospecify --threads 4 --build-threads 4 +vcd_arrays -f tests/power/activity_tb.f $(1) \
    --top activity_tb --seed 1 +test=workload +period_ns=$(CORE_PERIOD) $(3) > $(2) 2>&1; status=$$?; \
    test $$status -eq 0 && grep -q '^BENCH PASS' $(2) || { tail -20 $(2); echo "activity run failed: $(2)"; exit 1; }
endef

# One run of the lockstep bench, the gated design in SOURCES beside its
# reference. The bench must end with BENCH PASS and LOCKSTEP PASS.
# $(call lockstep_run,SOURCES,LOG,PLUSARGS)
define lockstep_run
mkdir -p $(dir $(2))
$(SIM_TOOL) sim -nospecify --threads 2 --build-threads 2 -f tests/gating/lockstep_tb.f $(1) \
    --top lockstep_tb --seed 1 $(3) +period_ns=$(CORE_PERIOD) > $(2) 2>&1; status=$$?; \
    grep -E '^(LOCKSTEP|BENCH)' $(2); \
    test $$status -eq 0 && grep -q '^BENCH PASS' $(2) && grep -q '^LOCKSTEP PASS' $(2) \
    || { grep -m 10 'lockstep:' $(2); echo "lockstep failed: $(2)"; exit 1; }
endef

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

# Options and command names of the layout tool, read by the flow's stages
PNR_HOOK := tools/laypnr_hooks.tcl

# One run of a rate bench, whose top is the name of its list LIST, on the RTL
# in SOURCES at the clk period PERIOD_NS. The bench must end with BENCH PASS.
# $(call rate_run,LIST,SOURCES,LOG,PERIOD_NS,PLUSARGS)
define rate_run
mkdir -p $(dir $(3))
$(SIM_TOOL) sim -nospecify --threads 4 --build-threads 4 -f $(1) $(2) \
    --top $(basename $(notdir $(1))) --seed 1 $(5) +period_ns=$(4) > $(3) 2>&1; status=$$?; \
    grep -E '^FIGURE|CHECK FAILED|^BENCH' $(3); \
    test $$status -eq 0 && test "$$(grep -E '^BENCH ' $(3) | tail -n 1)" = "BENCH PASS" \
    || { echo "rate bench failed (exit $$status): $(3)"; exit 1; }
endef
