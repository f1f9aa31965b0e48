# =============================================================================
# Makefile
# Build, check and sign off the Aberdovey-TDC chip
# =============================================================================

TOP             := aberdovey
SORT_FIFO_DEPTH ?= 4
BUILD           := build
STAMPS          ?= $(BUILD)/stamps
# The sign-off of the layout built here. A patch in eco/ brings the
# release's own configuration (ECO_CONFIG below).
SIGNOFF_CONFIG  := signoff/aberdovey_150.toml
SIGNOFF         := signoff run $(SIGNOFF_CONFIG) -j 4
PYTHON          ?= python3

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# The core period of the grade, as the sign-off command gives it to the bench
CORE_PERIOD := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# A functional change to a released layout goes as patches and a plan in
# eco/ (see Functional patch below). The RTL and bench checks then read the
# patched copies in the build folder.
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_PLAN    := $(wildcard eco/*.tcl)

ifneq ($(ECO_PATCHES)$(ECO_PLAN),)
DESIGN_SOURCES := eco-sources
DESIGN_JSON    := $(BUILD)/eco/design.json
GRADE_120_VARS := -D bench_dir=$(BUILD)/eco/tb
else
DESIGN_SOURCES :=
DESIGN_JSON    := design.json
GRADE_120_VARS :=
endif

include tools/tools.mk
-include flow/flow.mk
include tests/tests.mk

.PHONY: edge-drc edge-drc-run edge-drc-planted fill-test
.PHONY: pending-scope pending-scope-planted drop-bench drop-bench-final drop-reference drop-bench-base drop-run drop-mutants
.PHONY: all lint unit bench synth floorplan place cts route gds equivalence views pads early \
        floorplan-check reset-check reset-check-final scan-check final-check mbist-check-final formal activity \
        power-report signoff-base views-base eco-lockstep eco-capture-check scan-capture \
        eco-mask-check mask-compare eco-scan-enable-check \
        signoff-views signoff signoff-design ci clean \
        eco-sources eco-synth eco-cones eco-layout eco-gds eco-views eco-design \
        eco-reset-check eco-scan-check eco-final-check eco-mbist-check-final

all: gds

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# A stage runs its NAME-run target only when the sha256 of its inputs, with
# its settings, differs from the stamp left by its last good run, or when an
# output is missing. File dates play no part, so a fresh checkout or a copied
# build folder reruns nothing that is already up to date.
# Each call works on a file of its own until it renames it, so two make
# calls that meet an unchanged stage at once, as CI's parallel steps do, do
# not take each other's files away.
# $(call stage,NAME,STAMP,INPUTS,OUTPUTS,SETTINGS)
define stage
@mkdir -p $(dir $(2))
@new=$$(mktemp $(2).XXXXXX) || exit 1; \
{ sha256sum $(3) && printf '%s\n' $(5); } > $$new.list || { rm -f $$new $$new.list; exit 1; }; \
sha256sum < $$new.list | cut -d' ' -f1 > $$new; \
if cmp -s $$new $(2) && ls $(4) > /dev/null 2>&1; then \
    echo "$(1): inputs unchanged"; rm -f $$new $$new.list; \
else \
    rm -f $(2) && $(MAKE) --no-print-directory $(1)-run && mv -f $$new.list $(2).list && mv -f $$new $(2); \
    status=$$?; rm -f $$new $$new.list; exit $$status; \
fi
endef

# -----------------------------------------------------------------------------
# RTL checks
# -----------------------------------------------------------------------------

lint:
	$(call lint_rtl,$(TOP),$(BUILD)/lint,$(RTL_FILES))
	verilator --lint-only --timing --top-module $(TOP) \
	    $(BUILD)/lint/cells.v $(BUILD)/lint/boxes.v $(RTL_FILES) > $(BUILD)/lint/verilator.log 2>&1 \
	    || { cat $(BUILD)/lint/verilator.log; exit 1; }

UNIT_LISTS := $(wildcard tests/unit/*.f)

unit:
	@test -n "$(UNIT_LISTS)" || { echo "unit: no tests/unit/*.f"; exit 1; }
	@passed=0; failed=0; \
	for list in $(UNIT_LISTS); do \
	    name=$$(basename $$list .f); \
	    if $(MAKE) --no-print-directory unit-one UNIT_LIST=$$list; then \
	        passed=$$((passed + 1)); echo "PASS $$name"; \
	    else \
	        failed=$$((failed + 1)); echo "FAIL $$name ($(BUILD)/unit/$$name.log)"; \
	    fi; \
	done; \
	echo "unit: $$passed passed, $$failed failed"; test $$failed -eq 0

unit-one:
	@$(call unit_test,$(UNIT_LIST),$(BUILD)/unit)

# The chip bench as the sign-off command runs it, in Verilator
bench:
	$(SIGNOFF) --only design,bench --out $(BUILD)/bench

# The same bench, mutants and coverage at the 120 MHz grade's core period,
# from a copy of the design description with that clock. At 150 MHz the
# bench's sustained-rate and drain runs fail on any design, and the mutant
# and coverage checks need every run to pass.
GRADE_120 := $(BUILD)/grade-120

design-120: $(DESIGN_SOURCES)
	mkdir -p $(GRADE_120)
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	    d["clocks"][0].update(period_ns=8.333, target_ns=8.333); json.dump(d, sys.stdout, indent=2)' \
	    $(DESIGN_JSON) > $(GRADE_120)/design.json
	signoff run signoff/aberdovey.toml $(GRADE_120_VARS) --only lock,design,bench,mutants,coverage -j 4 --out $(GRADE_120)/signoff

# -----------------------------------------------------------------------------
# Histogram rate
# -----------------------------------------------------------------------------

# The histogram's rate while the ring drains after a long gate, and 1.3 ms of
# beam at the full pulse rate, at the grade's rate and at 120 MHz. At 120 MHz the
# endurance run must see events vetoed for ring overflow. RATE_RTL takes
# another copy of the RTL, such as a planted fault's.
RATE     := $(BUILD)/rate
RATE_RTL ?= $(RTL_FILES)

.PHONY: rate rate-drain rate-drain-120 rate-endurance rate-endurance-120

rate: rate-drain rate-drain-120 rate-endurance rate-endurance-120

rate-drain:
	$(call rate_run,tests/rate/hist_drain_tb.f,$(RATE_RTL),$(RATE)/drain.log,$(CORE_PERIOD),)

rate-drain-120:
	$(call rate_run,tests/rate/hist_drain_tb.f,$(RATE_RTL),$(RATE)/drain_120.log,8.333,)

rate-endurance:
	$(call rate_run,tests/rate/endurance_tb.f,$(RATE_RTL),$(RATE)/endurance.log,$(CORE_PERIOD),)

rate-endurance-120:
	$(call rate_run,tests/rate/endurance_tb.f,$(RATE_RTL),$(RATE)/endurance_120.log,8.333,+expect_overflow)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

SYNTH_DIR     ?= $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC     := $(SYNTH_DIR)/$(TOP).sdc
SYNTH_INPUTS  := design.json $(RTL_FILES) $(wildcard constraints/*.sdc) \
                 tools/synth.tcl tools/tools.mk

synth:
	$(call stage,synth,$(SYNTH_DIR)/inputs.sha,$(SYNTH_INPUTS),$(SYNTH_NETLIST) $(SYNTH_SDC),SORT_FIFO_DEPTH=$(SORT_FIFO_DEPTH))

# The flow reads one SDC file from wherever it copies it, so the mode file is
# written out with its pieces in place of their source lines.
synth-run:
	$(call synthesize,$(TOP),$(SORT_FIFO_DEPTH),$(SYNTH_DIR),constraints/func.sdc,$(RTL_FILES))
	awk -v folder=constraints ' \
	    /^source \$$constraints\// { \
	        count = split($$2, part, "/"); path = folder "/" part[count]; lines = 0; \
	        while ((status = (getline line < path)) > 0) { print line; lines++ } \
	        if (status < 0 || lines == 0) { print "cannot read " path > "/dev/stderr"; exit 1 } \
	        close(path); next } \
	    { print }' constraints/func.sdc > $(SYNTH_SDC)

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

# The stages themselves are the flow's own recipes (flow-STAGE in
# flow/flow.mk), which also name each stage's outputs in FLOW_STAGE_OUTPUTS.
ECO_FLOW_FILES := flow/patch.tcl flow/rewire.tcl scripts/eco_cones.py scripts/def_changes.py
CHECK_SCRIPTS  := scripts/scan_order.py scripts/mask_compare.py scripts/check_final.tcl scripts/check_spares.tcl
FLOW_FILES     := $(filter-out $(ECO_FLOW_FILES) $(CHECK_SCRIPTS),$(wildcard flow/*) $(wildcard scripts/*.py scripts/*.tcl)) \
                  $(wildcard constraints/*.sdc)

define layout_stage
$(call stage,$(1),$(STAMPS)/$(1).sha,$(2) $(FLOW_FILES),$(3),SORT_FIFO_DEPTH=$(SORT_FIFO_DEPTH))
endef

floorplan: synth
	$(call layout_stage,floorplan,$(SYNTH_NETLIST) $(SYNTH_SDC),$(FLOW_FLOORPLAN_OUTPUTS))

place: floorplan
	$(call layout_stage,place,$(FLOW_FLOORPLAN_OUTPUTS),$(FLOW_PLACE_OUTPUTS))

cts: place
	$(call layout_stage,cts,$(FLOW_PLACE_OUTPUTS),$(FLOW_CTS_OUTPUTS))

route: cts
	$(call layout_stage,route,$(FLOW_CTS_OUTPUTS),$(FLOW_ROUTE_OUTPUTS))

gds: route
	$(call layout_stage,gds,$(FLOW_ROUTE_OUTPUTS),$(FLOW_GDS_OUTPUTS))

floorplan-run place-run cts-run route-run gds-run:
	@test -f flow/flow.mk || { echo "$@: flow/flow.mk is not in this checkout"; exit 1; }
	$(MAKE) --no-print-directory flow-$(@:-run=)

floorplan-check: place
	@test -n "$(FLOW_CHECK_COMMAND)" || { echo "floorplan-check: flow/flow.mk gives no FLOW_CHECK_COMMAND"; exit 1; }
	$(FLOW_CHECK_COMMAND)

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

# The last netlist of the flow through global placement, else synthesis
EQUIV_NETLIST ?= $(or $(FLOW_PLACED_NETLIST),$(SYNTH_NETLIST))

equivalence: $(if $(FLOW_PLACED_NETLIST),place,synth)
	$(call stage,equivalence,$(STAMPS)/equivalence.sha,$(EQUIV_NETLIST) $(SYNTH_INPUTS) tools/equivalence.yaml,$(BUILD)/equivalence/job.yaml,SORT_FIFO_DEPTH=$(SORT_FIFO_DEPTH))

equivalence-run:
	$(call equivalence,$(TOP),$(SYNTH_DIR)/sizing.sv,$(EQUIV_NETLIST),$(SYNTH_DIR)/stages,$(BUILD)/equivalence,$(RTL_FILES))

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# Run copies of the pad views under names of their own (see the sign-off
# configuration's platform)
VIEWS := $(BUILD)/views

signoff-views:
	mkdir -p $(VIEWS)
	cp $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef $(VIEWS)/pad_cells.lef
	cp $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef $(VIEWS)/bond_pads.lef

# Constraints and taps on the placed DEF, else on the synthesized netlist
EARLY_DATABASE ?= $(or $(FLOW_PLACED_DEF),$(SYNTH_NETLIST))

early: $(if $(FLOW_PLACED_DEF),place,synth) signoff-views
	$(SIGNOFF) --early $(EARLY_DATABASE) --out $(BUILD)/early

signoff-design: $(DESIGN_SOURCES)
	$(DESIGN_SIGNOFF) --only lock,design,bench --out $(BUILD)/ci/signoff

# The hand-off views: GDS, LEF, Liberty and SPEF per corner, the final
# netlists and the SDC of each mode
views-base: gds
	$(MAKE) --no-print-directory flow-views

# The pad list in the documents, from the final DEF of the run named by
# PAD_RUN (for example PAD_RUN="run R2, commit 63c705f")
PAD_DEF ?= $(FLOW_OUT)/final.def

pads:
	@test -n "$(PAD_RUN)" || { echo "pads: name the run of $(PAD_DEF) in PAD_RUN"; exit 1; }
	$(PYTHON) scripts/pad_list.py --def $(PAD_DEF) \
	    --lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef \
	    --source "$(PAD_RUN)" --csv doc/pads.csv --rst doc/pads.rst

# The pad list of the final DEF, cell by cell and place by place, against
# the released list in doc/, which both grades share
pads-check:
	@mkdir -p $(BUILD)/pads-check
	$(PYTHON) scripts/pad_list.py --def $(PAD_DEF) \
	    --lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef \
	    --source "this build" --csv $(BUILD)/pads-check/pads.csv --rst $(BUILD)/pads-check/pads.rst
	@grep -v '^#' doc/pads.csv > $(BUILD)/pads-check/released.csv
	@grep -v '^#' $(BUILD)/pads-check/pads.csv > $(BUILD)/pads-check/built.csv
	@test $$(wc -l < $(BUILD)/pads-check/released.csv) -gt 80 \
	    || { echo "PADS FAIL: doc/pads.csv holds no pad list"; exit 1; }
	@diff $(BUILD)/pads-check/released.csv $(BUILD)/pads-check/built.csv \
	    && echo "PADS PASS: $$(($$(wc -l < $(BUILD)/pads-check/built.csv) - 1)) pads equal to doc/pads.csv line for line" \
	    || { echo "PADS FAIL: the pad list differs from doc/pads.csv"; exit 1; }

# The kit's main and extra DRC rules on a band around every SRAM, pad, pad
# filler and corner, with their own layout, which the sign-off DRC reads as
# black boxes. The planted run adds Activ and GatPoly fill beside one SRAM
# and must fail on it.
EDGE_GDS     ?= $(FLOW_OUT)/final.gds
EDGE_DRC_DIR ?= $(BUILD)/edge-drc

edge-drc: gds
	$(MAKE) --no-print-directory edge-drc-run

edge-drc-run:
	$(KLAYOUT) -zz -r scripts/edge_drc.py -rd gds=$(EDGE_GDS) -rd out=$(EDGE_DRC_DIR)/chip -rd threads=8

edge-drc-planted: gds
	@if $(KLAYOUT) -zz -r scripts/edge_drc.py -rd gds=$(EDGE_GDS) -rd out=$(EDGE_DRC_DIR)/planted \
	    -rd cells=RM_IHPSG13 -rd count=1 -rd plant=1 -rd threads=1; then \
	    echo "edge-drc-planted: the check passed on planted fill"; exit 1; fi
	@grep -E '^  [AG]Fil\.[a-z0-9]+: ' $(EDGE_DRC_DIR)/planted/edge_drc.txt \
	    || { echo "edge-drc-planted: no filler marker counted"; exit 1; }
	@echo "EDGE DRC PLANTED: caught"

# The flow's Activ and GatPoly fill on a small die with one SRAM, a pad and
# a corner, and the same check around them, so that CI tests the fill step
# without a layout
FILL_TEST := $(BUILD)/fill-test

fill-test:
	rm -rf $(FILL_TEST) && mkdir -p $(FILL_TEST)
	$(KLAYOUT_KIT) -r $(KIT_SCRIPTS)/sealring.py -rd width=1200 -rd height=1200 \
	    -rd output=$(abspath $(FILL_TEST))/sealring.gds > $(FILL_TEST)/fill.log 2>&1
	$(KLAYOUT) -zz -r tests/fill/fill_layout.py -rd seal_file=$(FILL_TEST)/sealring.gds \
	    -rd output=$(FILL_TEST)/layout.gds
	$(KLAYOUT) -zz -r $(FLOW_DIR)/activ_fill.py -rd input_file=$(FILL_TEST)/layout.gds \
	    -rd output_file=$(FILL_TEST)/front.gds
	$(KLAYOUT_KIT) -r $(KIT_SCRIPTS)/filler.py -rd no_metal -rd no_topmetal \
	    -rd output_file=$(abspath $(FILL_TEST))/front_fill.gds $(abspath $(FILL_TEST))/front.gds >> $(FILL_TEST)/fill.log 2>&1
	$(KLAYOUT) -zz -r $(FLOW_DIR)/fill_merge.py -rd input_file=$(FILL_TEST)/layout.gds \
	    -rd fill_files=$(FILL_TEST)/front_fill.gds -rd output_file=$(FILL_TEST)/filled.gds
	$(KLAYOUT) -zz -r scripts/edge_drc.py -rd gds=$(FILL_TEST)/filled.gds -rd out=$(FILL_TEST)/edge -rd threads=2

# -----------------------------------------------------------------------------
# Own chip checks
# -----------------------------------------------------------------------------

# The four-state reset check on the RTL, the synthesized netlist and the final
# netlist; the scan shift through every chain of the final netlist
FINAL_NETLIST ?= $(FLOW_OUT)/final.v
STITCH_LOG    ?= $(FLOW_OUT)/global.log

reset-check: synth
	$(call reset_check,$(RTL_FILES),$(BUILD)/reset/rtl.log)
	$(call reset_check,$(SYNTH_NETLIST),$(BUILD)/reset/synth.log)

reset-check-final: route
	$(call reset_check,$(FINAL_NETLIST),$(BUILD)/reset/final.log)

scan-check: route
	$(call scan_check,$(FINAL_NETLIST),$(STITCH_LOG),$(BUILD)/scan)

# The scan capture check on any stitched netlist given as NETLIST, with no
# prerequisites, for copies such as a planted fault's
scan-capture:
	$(if $(NETLIST),,$(error scan-capture needs NETLIST=FILE))
	$(call scan_capture,$(NETLIST),$(or $(CAPTURE_DIR),$(BUILD)/scan-capture))

# Utilization, routed stitch wire and the clock trees of the final DEF, with
# the layout in one session and each corner's timing in one of its own
FINAL_CHECK := $(BUILD)/final-check

# $(call final_check,LAYOUT_FOLDER,OUT)
define final_check
@mkdir -p $(2)
@rm -f $(2)/*.log
@failed=0; \
for part in layout slow fast; do \
    CHECK_PART=$$part CHECK_DEF=$(1)/final.def CHECK_SDC=$(SYNTH_SDC) \
        CHECK_SPEF=$(1)/final_$$part.spef \
        $(VIEWER) scripts/check_final.tcl > $(2)/$$part.log 2>&1; \
    grep -E '^(PASS|FAIL|INFO|CHECK)' $(2)/$$part.log; \
    grep -q '^CHECK PASSED' $(2)/$$part.log \
        || { failed=1; echo "final-check: $$part did not pass ($(2)/$$part.log)"; \
             grep -q '^CHECK' $(2)/$$part.log || tail -3 $(2)/$$part.log; }; \
done; \
test $$failed -eq 0
endef

final-check: route
	$(call final_check,$(FLOW_OUT),$(FINAL_CHECK))

# Scan capture through every clock gate of the final netlist, and the scan
# enable of the RTL at every clock gate and SRAM enable hold
capture-check: route
	$(call scan_capture,$(FINAL_NETLIST),$(BUILD)/capture)

scan-enable-check:
	$(call scan_enable_run,$(RTL_FILES),$(BUILD)/scan_enable/scan_enable.log)

# Spare clusters of the final DEF: every input tied, no output used, none in
# a chain, and the rows within one pitch of a cluster. SPARES_ITEM=ties, for
# example, keeps that item alone.
SPARES_CHECK_DIR ?= $(BUILD)/spares-check

spares-check:
	@mkdir -p $(SPARES_CHECK_DIR)
	@CHECK_DEF=$(FLOW_OUT)/final.def SPARES_ITEM="$(SPARES_ITEM)" SPARES_PLAN="$(SPARES_PLAN)" \
	    $(VIEWER) scripts/check_spares.tcl > $(SPARES_CHECK_DIR)/check.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL|SKIP|INFO|CHECK)' $(SPARES_CHECK_DIR)/check.log; \
	    test $$status -eq 0 && grep -q '^CHECK PASSED' $(SPARES_CHECK_DIR)/check.log \
	    || { echo "spares-check failed: $(SPARES_CHECK_DIR)/check.log"; exit 1; }

# Every BIST run of the chip bench on the final netlist: each macro faulted
# in turn, rst_n in every March element, the TAP reset, power-up with clk
# running and stopped, and a BIST stopped before SCAN_MODE
GATE_RUNS := mbist:+test=mbist \
             mbist_fault:+test=mbist_fault+fault_mems=0123456789 \
             mbist_reset:+test=mbist_reset \
             mbist_tap_reset:+test=mbist_tap_reset \
             mbist_power_up:+test=mbist_power_up \
             mbist_power_up_clk_stopped:+test=mbist_power_up+clk_stopped \
             mbist_scan_mode:+test=mbist_scan_mode

gate_plusargs = $(subst +, +,$(patsubst $(1):%,%,$(filter $(1):%,$(GATE_RUNS))))

GATE_DIR ?= $(BUILD)/gate

mbist-check-final: $(foreach run,$(GATE_RUNS),gate-$(firstword $(subst :, ,$(run))))

gate-%: route
	$(call gate_bench,$(FINAL_NETLIST),$(GATE_DIR)/$*.log,$(call gate_plusargs,$*))

# The same runs at 120 MHz. At 150 MHz five of them fail the bench's
# sustained-rate check, which reads the offered rate there.
mbist-check-final-120:
	$(MAKE) --no-print-directory --keep-going mbist-check-final CORE_PERIOD=8.333 GATE_DIR=$(BUILD)/gate-120

# The open BIST runs may fail only their sustained-rate line, and the open
# capacitance items only the TDO pad, in the sign-off run of make signoff
# and in the own gate-level BIST logs. SCOPE_ONLY=gate, for example, reads
# one kind. The planted target shows the check refusing one more failure of
# each kind in a copy, after it passes the clean copy.
SCOPE_RUN     ?= $(BUILD)/signoff/$(TOP)
SCOPE_GATE    ?= $(GATE_DIR)
SCOPE_ONLY    ?= bench,gatesim,gate,electrical
SCOPE_PLANTED ?= $(BUILD)/pending-scope

pending-scope:
	$(PYTHON) scripts/pending_scope.py --only $(SCOPE_ONLY) --bench $(SCOPE_RUN) --gatesim $(SCOPE_RUN) \
	    --electrical $(SCOPE_RUN) --gate $(SCOPE_GATE)

pending-scope-planted:
	@mkdir -p $(SCOPE_PLANTED); for kind in $(subst $(comma), ,$(SCOPE_ONLY)); do \
	    source=$(SCOPE_RUN); test $$kind = gate && source=$(SCOPE_GATE); \
	    copy=$(SCOPE_PLANTED)/$$kind; rm -rf $$copy; \
	    $(PYTHON) scripts/pending_scope.py --only $$kind --bench $$source --gatesim $$source \
	        --electrical $$source --gate $$source > $$copy.clean.log \
	        || { cat $$copy.clean.log; echo "pending scope fails on the clean $$kind copy"; exit 1; }; \
	    $(PYTHON) tests/faults/plant_scope.py $$kind $$source $$copy || exit 1; \
	    $(PYTHON) scripts/pending_scope.py --only $$kind --bench $$copy --gatesim $$copy \
	        --electrical $$copy --gate $$copy > $$copy.log \
	        && { cat $$copy.log; echo "pending scope passes the planted $$kind failure"; exit 1; }; \
	    grep -E '^FAIL|^PENDING' $$copy.log; \
	done; echo "PLANTED SCOPE FAILURES CAUGHT"

# Register loads and clock gate duties over the saturated window of the
# workload, from a register dump of the RTL. A first run gives the window.
ACTIVITY := $(BUILD)/activity

activity: synth
	$(call activity_run,$(RTL_FILES),$(ACTIVITY)/window.log,)
	$(call activity_run,$(RTL_FILES),$(ACTIVITY)/dump.log, \
	    +dump_file=$(ACTIVITY)/workload.vcd \
	    +dump_from_ns=$$(awk '/^FIGURE saturated_from_ns/ {print $$3}' $(ACTIVITY)/window.log) \
	    +dump_to_ns=$$(awk '/^FIGURE saturated_to_ns/ {print $$3}' $(ACTIVITY)/window.log))
	$(PYTHON) scripts/register_activity.py --vcd $(ACTIVITY)/workload.vcd \
	    --registers $(SYNTH_DIR)/registers.tsv --gates --top 60 --csv $(ACTIVITY)/groups.csv \
	    > $(ACTIVITY)/activity.txt; status=$$?; rm -f $(ACTIVITY)/workload.vcd; \
	    cat $(ACTIVITY)/activity.txt; exit $$status

# Power of the final layout by unit and class over the same window, from a
# register dump of the workload on the final netlist, at the typical corner
# with the flow's slow parasitics
POWER       := $(BUILD)/power
POWER_SPEF  ?= $(FLOW_OUT)/final_slow.spef
POWER_SCOPE ?= activity_tb/bench/dut

# The simulator stamps the end of the run after the dump's $dumpoff, which
# would stretch the window over the whole run for the power tool, so the
# dump is cut at $dumpoff and ends at the window's last edge. The dump takes
# about 1.2 GB and is deleted after the report.
power-report: route
	$(call activity_run,$(FINAL_NETLIST),$(POWER)/window.log,)
	$(call activity_run,$(FINAL_NETLIST),$(POWER)/dump.log, \
	    +dump_file=$(POWER)/workload.vcd \
	    +dump_from_ns=$$(awk '/^FIGURE saturated_from_ns/ {print $$3}' $(POWER)/window.log) \
	    +dump_to_ns=$$(awk '/^FIGURE saturated_to_ns/ {print $$3}' $(POWER)/window.log))
	offset=$$(grep -b -m 1 '^\$$dumpoff' $(POWER)/workload.vcd | cut -d: -f1); \
	    test -n "$$offset" || { rm -f $(POWER)/workload.vcd; echo "power-report: the dump has no end mark"; exit 1; }; \
	    truncate -s $$offset $(POWER)/workload.vcd
	@POWER_DEF=$(FLOW_OUT)/final.def POWER_SDC=$(SYNTH_SDC) POWER_SPEF=$(POWER_SPEF) \
	    POWER_VCD=$(POWER)/workload.vcd POWER_SCOPE=$(POWER_SCOPE) POWER_OUT=$(POWER) \
	    $(VIEWER) scripts/power_report.tcl > $(POWER)/report.log 2>&1; status=$$?; \
	    rm -f $(POWER)/workload.vcd; \
	    grep -E '^(PASS|FAIL)' $(POWER)/report.log; \
	    sed -n '/^Power by class/,/^POWER/{/^POWER/!p}' $(POWER)/report.log | grep -v '^\['; \
	    grep '^POWER' $(POWER)/report.log || tail -20 $(POWER)/report.log; \
	    test $$status -eq 0 && grep -q '^POWER PASSED' $(POWER)/report.log \
	        || { echo "power-report failed: $(POWER)/report.log"; exit 1; }

# The RTL beside release 3.0's RTL (commit 3964073), cycle by cycle, in every
# run of the chip bench: every register that release 2.0 gated, the CFD
# outputs and the chip outputs. The reference is taken from its commit, with
# every module renamed, so that both designs elaborate together.
GATING_REFERENCE ?= 3964073
LOCKSTEP         := $(BUILD)/lockstep
LOCKSTEP_RUNS    := workload:+test=workload basic:+test=basic gates:+test=gates drain:+test=drain \
                    clear_busy:+test=clear_busy reset_core:+test=reset_core $(GATE_RUNS)

lockstep-reference:
	rm -rf $(LOCKSTEP)/reference && mkdir -p $(LOCKSTEP)/reference
	git show $(GATING_REFERENCE):design.json > $(LOCKSTEP)/reference/design.json
	files=$$($(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	    $(LOCKSTEP)/reference/design.json) && \
	for file in $$files; do git show $(GATING_REFERENCE):$$file > $(LOCKSTEP)/reference/$$(basename $$file) || exit 1; done && \
	modules=$$(sed -n 's/^module \([a-z0-9_]*\).*/\1/p' $(LOCKSTEP)/reference/*.sv | paste -sd'|') && \
	test -n "$$modules" && \
	perl -pi -e "s/\\b($$modules)\\b/\$${1}_ref/g" $(LOCKSTEP)/reference/*.sv && \
	for file in $$files; do echo $(LOCKSTEP)/reference/$$(basename $$file); done > $(LOCKSTEP)/reference.f

lockstep: $(foreach run,$(LOCKSTEP_RUNS),lockstep-$(firstword $(subst :, ,$(run))))

# At 120 MHz, where every run of the bench passes on both designs. At 150 MHz
# the drain run and five BIST runs fail the locked bench on either design.
lockstep-%: CORE_PERIOD := 8.333

LOCKSTEP_RTL ?= $(RTL_FILES)

lockstep-%: lockstep-reference
	$(call lockstep_run,$(LOCKSTEP_RTL) -f $(LOCKSTEP)/reference.f,$(LOCKSTEP)/$*.log,$(subst +, +,$(patsubst $*:%,%,$(filter $*:%,$(LOCKSTEP_RUNS)))))

# Proofs that merge_ready of the gate unit needs no reset, and that the
# divider's stage 1 gate held open on every valid sample (the surviving
# mutant 10 of run R7) changes no divider output. The proof tool cannot read
# the divider's concurrent input assertion, so both copies leave it out and
# the proof assumes it.
FORMAL_SOURCES := $(BUILD)/formal/open_src

formal:
	mkdir -p $(BUILD)/formal $(FORMAL_SOURCES)
	cd tests/formal && sby -f -d $(abspath $(BUILD))/formal/merge_ready_reset merge_ready_reset.sby
	sed '/assert property (@(posedge clk) in_valid && in_hit |-> in_numerator <= in_denominator);/d' \
	    rtl/cfd_divider.sv > $(FORMAL_SOURCES)/cfd_divider.sv
	sed -e 's/^module cfd_divider (/module cfd_divider_open (/' \
	    -e 's/\.enable    (channel_on & valid_in & hit_in),/.enable    (channel_on \& valid_in \& (hit_in | k == 1)),/' \
	    $(FORMAL_SOURCES)/cfd_divider.sv > $(FORMAL_SOURCES)/cfd_divider_open.sv
	grep -q 'hit_in | k == 1' $(FORMAL_SOURCES)/cfd_divider_open.sv
	! grep -q 'assert property' $(FORMAL_SOURCES)/cfd_divider.sv
	cd tests/formal && sby -f -d $(abspath $(BUILD))/formal/divider_gate_open divider_gate_open.sby

# The dropped-muon bench on the RTL and the final netlist, and on release
# 3.0's RTL (commit 3964073), which has no dropped-muon rule, where it must
# fail on an accepted event beside a dropped muon
DROP           := $(BUILD)/drop
DROP_BAD       := has dropped muon .* within W
DROP_REFERENCE := 3964073

drop-bench:
	$(MAKE) --no-print-directory drop-run DROP_SOURCES="$(RTL_FILES)" DROP_LOG=$(DROP)/rtl.log

drop-bench-final: route
	$(MAKE) --no-print-directory drop-run DROP_SOURCES=$(FINAL_NETLIST) DROP_LOG=$(DROP)/final.log

drop-reference:
	rm -rf $(DROP)/reference && mkdir -p $(DROP)/reference/rtl
	for file in $(RTL_FILES); do git show $(DROP_REFERENCE):$$file > $(DROP)/reference/$$file || exit 1; done

drop-bench-base: drop-reference
	@if $(MAKE) --no-print-directory drop-run DROP_SOURCES="$(addprefix $(DROP)/reference/,$(RTL_FILES))" \
	    DROP_LOG=$(DROP)/base.log; then \
	    echo "drop-bench-base: the bench passed on release 3.0's RTL"; exit 1; fi
	@grep -m 1 "$(DROP_BAD)" $(DROP)/base.log \
	    || { echo "drop-bench-base: no '$(DROP_BAD)' line in $(DROP)/base.log"; exit 1; }

drop-run:
	$(call rate_run,tests/drop/drop_tb.f,$(DROP_SOURCES),$(DROP_LOG),$(CORE_PERIOD),)

# Twelve mutants of the dropped-muon logic, each of which the bench must
# catch
drop-mutants:
	tests/drop/mutants.sh rtl $(DROP)/mutants

# The sign-off command, then every one of the project's own checks, so that
# one failure does not hide the others
signoff-base: gds signoff-views
	$(SIGNOFF) --out $(BUILD)/signoff/$(TOP); status=$$?; \
	    $(MAKE) --no-print-directory --keep-going \
	        reset-check reset-check-final scan-check capture-check scan-enable-check \
	        floorplan-check final-check spares-check pads-check \
	        mbist-check-final mbist-check-final-120 design-120 rate formal lockstep activity power-report \
	        drop-bench drop-bench-final drop-bench-base drop-mutants mends unit pending-scope pending-scope-planted \
	        edge-drc edge-drc-planted fill-test \
	    && exit $$status

# -----------------------------------------------------------------------------
# Functional patch
# -----------------------------------------------------------------------------

# A functional change to a released layout goes as RTL and testbench patches
# in eco/. They are applied to copies in the build folder, the copy of the
# RTL is synthesized, and the register cones that changed are brought into
# the routed layout by the flow's patch stage. eco/ holds no patch between
# such changes, and a patch brings its own sign-off configuration, with a
# [frozen] table against the release that it changes and goals of its own.
ECO_DIR        := $(BUILD)/eco
ECO_TREE       := $(ECO_DIR)/tree
ECO_RTL_FILES  := $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(RTL_FILES))
ECO_SYNTH_DIR  := $(ECO_DIR)/synth
ECO_NETLIST    := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_PATCH_FILE := $(ECO_DIR)/patch.tcl
ECO_FLOW       := $(ECO_DIR)/flow
ECO_FINAL      := $(ECO_FLOW)/final.v
ECO_LISTS      := $(ECO_DIR)/lists
ECO_CONFIG     := signoff/aberdovey_150_patch.toml
ECO_SIGNOFF    := signoff run $(ECO_CONFIG) -j 4
ECO_SOURCES    := $(sort $(wildcard rtl/*.sv) $(shell find tb tests -type f -name '*.sv*' -o -type f -name '*.f'))
ECO_LIBERTY    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_BOX_LEFS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef

# Patched copies of rtl/ and tb/, and the testbench lists that name them.
# A patch must apply exactly, with no fuzz.
eco-sources:
	$(call stage,eco-sources,$(STAMPS)/eco-sources.sha,design.json $(ECO_SOURCES) $(ECO_PATCHES),$(ECO_RTL_FILES) $(ECO_LISTS)/chip_bench.f $(ECO_DIR)/design.json,)

eco-sources-run:
	rm -rf $(ECO_TREE) $(ECO_DIR)/rtl $(ECO_DIR)/tb $(ECO_LISTS)
	mkdir -p $(ECO_TREE) $(ECO_LISTS)
	cp -r rtl tb $(ECO_TREE)/
	for patch in $(ECO_PATCHES); do \
	    echo "eco: $$patch"; \
	    patch -p1 -s -F 0 --no-backup-if-mismatch -d $(ECO_TREE) < $$patch || exit 1; \
	done
	mv $(ECO_TREE)/rtl $(ECO_TREE)/tb $(ECO_DIR)/ && rmdir $(ECO_TREE)
	for list in tests/gate/chip_bench.f tests/reset/reset_x_tb.f tests/scan/scan_shift_tb.f tests/scan/scan_capture_tb.f; do \
	    sed 's|^tb/|$(ECO_DIR)/tb/|' $$list > $(ECO_LISTS)/$$(basename $$list); \
	done
	sed -e 's|"rtl/|"$(ECO_DIR)/rtl/|' -e 's|"tb/|"$(ECO_DIR)/tb/|' design.json > $(ECO_DIR)/design.json

eco-synth: eco-sources
	$(call stage,eco-synth,$(ECO_SYNTH_DIR)/inputs.sha,design.json $(ECO_RTL_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl tools/tools.mk,$(ECO_NETLIST),SORT_FIFO_DEPTH=$(SORT_FIFO_DEPTH))

eco-synth-run:
	$(call synthesize,$(TOP),$(SORT_FIFO_DEPTH),$(ECO_SYNTH_DIR),constraints/func.sdc,$(ECO_RTL_FILES))

# The register cones that differ between the two synthesized netlists
eco-cones: synth eco-synth
	$(call stage,eco-cones,$(STAMPS)/eco-cones.sha,$(SYNTH_NETLIST) $(ECO_NETLIST) scripts/eco_cones.py,$(ECO_PATCH_FILE),)

eco-cones-run:
	$(PYTHON) scripts/eco_cones.py $(SYNTH_NETLIST) $(ECO_NETLIST) $(ECO_LIBERTY) $(ECO_PATCH_FILE) \
	    $(foreach lef,$(ECO_BOX_LEFS),--lef $(lef)) | tee $(ECO_DIR)/cones.log

# The patch stage starts from copies of the released final database, DEF and
# parasitics, which the frozen check compares with
ECO_START      := $(FLOW_OUT)/final.odb $(FLOW_OUT)/final.def $(FLOW_OUT)/final_slow.spef $(FLOW_OUT)/final_fast.spef
ECO_OUTPUTS    := $(ECO_FLOW)/final.odb $(ECO_FLOW)/final.def $(ECO_FLOW)/final.v \
                  $(ECO_FLOW)/final_slow.spef $(ECO_FLOW)/final_fast.spef

# A patch in metal alone comes with a plan in eco/ that names each spare
# cell and pin to connect. The rewire stage then follows the plan and adds
# no cell, and the register cones of the two netlists are not compared,
# since the patched RTL's new registers lie in spare flip-flops; the
# equivalence checks prove the result against the patched RTL instead.
ECO_STAGE      := $(if $(ECO_PLAN),flow/rewire.tcl,flow/patch.tcl)
ECO_INPUT      := $(if $(ECO_PLAN),eco-synth,eco-cones)
ECO_STEP_FILES := $(if $(ECO_PLAN),$(ECO_PLAN),$(ECO_PATCH_FILE))

eco-layout: route $(ECO_INPUT)
	$(call stage,eco-layout,$(STAMPS)/eco-layout.sha,$(ECO_START) $(ECO_STEP_FILES) $(FLOW_FILES) $(ECO_FLOW_FILES) $(PNR_HOOK),$(ECO_OUTPUTS),)

eco-layout-run:
	rm -rf $(ECO_FLOW) && mkdir -p $(ECO_FLOW)
	cp $(FLOW_OUT)/final.odb $(ECO_FLOW)/start.odb
	cp $(FLOW_OUT)/final.def $(ECO_FLOW)/start.def
	cp $(FLOW_OUT)/final_slow.spef $(ECO_FLOW)/start_slow.spef
	cp $(FLOW_OUT)/final_fast.spef $(ECO_FLOW)/start_fast.spef
	@sha256sum $(SYNTH_NETLIST) $(FLOW_OUT)/final.def | sed 's/^/BASE: /'
	@echo "flow: patch ($(ECO_STAGE))"
	@FLOW_OUT=$(ECO_FLOW) FLOW_NETLIST=$(ECO_NETLIST) FLOW_SDC=$(SYNTH_SDC) FLOW_MODES=$(FLOW_MODE_DIR) \
	    FLOW_HOOK=$(PNR_HOOK) PATCH_FILE=$(if $(ECO_PLAN),,$(ECO_PATCH_FILE)) REWIRE_PLAN=$(ECO_PLAN) \
	    $(PNR) $(ECO_STAGE) > $(ECO_FLOW)/patch.log 2>&1 \
	    || { tail -30 $(ECO_FLOW)/patch.log; exit 1; }
	@grep -E '^(PATCH|REWIRE|START): ' $(ECO_FLOW)/patch.log
	@sha256sum $(ECO_FLOW)/final.def | sed 's/^/PATCHED: /'
	$(PYTHON) scripts/def_changes.py $(ECO_FLOW)/start.def $(ECO_FLOW)/final.def | tee $(ECO_FLOW)/changes.log

# Seal ring, merge and fill of the patched layout, by the flow's own GDS rule.
# A metal-only patch keeps the base layout's Activ, GatPoly and top metal
# fill.
ECO_FILL := $(if $(ECO_PLAN),FILL_BASE=$(FILL_DIR))

eco-gds: eco-layout gds
	$(MAKE) --no-print-directory FLOW_OUT=$(ECO_FLOW) $(ECO_FILL) -o $(ECO_FLOW)/final.odb $(ECO_FLOW)/final.gds

eco-views: eco-gds
	$(MAKE) --no-print-directory FLOW_OUT=$(ECO_FLOW) FLOW_NETLIST=$(ECO_NETLIST) $(ECO_FILL) \
	    -o $(ECO_FLOW)/final.odb flow-views

# The design and bench part of the patched build's sign-off, for CI
eco-design: eco-sources
	$(ECO_SIGNOFF) --only lock,design,bench --out $(BUILD)/ci/signoff-eco

# The project's own checks on the patched build
eco-reset-check: eco-layout
	$(call reset_check,$(ECO_RTL_FILES),$(ECO_DIR)/reset/rtl.log,$(ECO_LISTS)/reset_x_tb.f)
	$(call reset_check,$(ECO_NETLIST),$(ECO_DIR)/reset/synth.log,$(ECO_LISTS)/reset_x_tb.f)
	$(call reset_check,$(ECO_FINAL),$(ECO_DIR)/reset/final.log,$(ECO_LISTS)/reset_x_tb.f)

eco-scan-check: eco-layout
	$(call scan_check,$(ECO_FINAL),$(STITCH_LOG),$(ECO_DIR)/scan,$(ECO_LISTS)/scan_shift_tb.f)

# Scan capture through the clock gates of the patched final netlist
eco-capture-check: eco-layout
	$(call scan_capture,$(ECO_FINAL),$(ECO_DIR)/capture,$(ECO_LISTS)/scan_capture_tb.f)

eco-final-check: eco-layout
	$(call final_check,$(ECO_FLOW),$(ECO_DIR)/final-check)

# Scan enable of the patched RTL at every clock gate and SRAM enable, in
# shift, capture and TAP reset
eco-scan-enable-check: eco-sources
	$(call scan_enable_run,$(ECO_RTL_FILES),$(ECO_DIR)/scan_enable/scan_enable.log)

# The patched RTL beside the reference RTL
eco-lockstep: eco-sources
	$(MAKE) --no-print-directory lockstep LOCKSTEP_RTL="$(ECO_RTL_FILES)" LOCKSTEP=$(ECO_DIR)/lockstep \
	    GATING_REFERENCE=$(ECO_REFERENCE)

# Every mask of the patched GDS against the released one's, for a patch in metal
# alone, and the same comparison with no prerequisites, for copies such as a
# planted fault's
eco-mask-check: eco-gds
	$(MAKE) --no-print-directory mask-compare

mask-compare:
	$(KLAYOUT) -zz -r scripts/mask_compare.py -rd base=$(FLOW_OUT)/final.gds \
	    -rd patched=$(ECO_FLOW)/final.gds -rd report=$(ECO_DIR)/masks.txt

# Every BIST run of the patched bench on the patched final netlist
eco-mbist-check-final: $(foreach run,$(GATE_RUNS),eco-gate-$(firstword $(subst :, ,$(run))))

ECO_GATE_DIR ?= $(ECO_DIR)/gate

eco-gate-%: eco-layout
	$(call gate_bench,$(ECO_FINAL),$(ECO_GATE_DIR)/$*.log,$(call gate_plusargs,$*),$(ECO_LISTS)/chip_bench.f)

# The same runs at 120 MHz, where all seven pass on release 3.0
eco-mbist-check-final-120:
	$(MAKE) --no-print-directory --keep-going eco-mbist-check-final CORE_PERIOD=8.333 ECO_GATE_DIR=$(ECO_DIR)/gate-120

# The spare check with the plan: the spares that it names are in use, every
# other spare input stays on its tie
eco-spares-check:
	$(MAKE) --no-print-directory spares-check FLOW_OUT=$(ECO_FLOW) SPARES_PLAN=$(abspath $(ECO_PLAN)) \
	    SPARES_CHECK_DIR=$(ECO_DIR)/spares-check

# The histogram rate benches on the patched RTL
eco-rate: eco-sources
	$(MAKE) --no-print-directory rate RATE_RTL="$(ECO_RTL_FILES)" RATE=$(ECO_DIR)/rate

# The lockstep reference of a patch, the released RTL that it changes
ECO_REFERENCE ?= $(GATING_REFERENCE)

# -----------------------------------------------------------------------------
# Release in build
# -----------------------------------------------------------------------------

# With a patch in eco/, the release is the patched layout: make signoff
# rebuilds the released layout, patches its routed database and signs off
# the result, and CI checks the patched RTL and bench. With eco/ empty, the
# layout built here is the release.
ifneq ($(ECO_PATCHES)$(ECO_PLAN),)
signoff: eco-gds signoff-views
	$(ECO_SIGNOFF) --out $(BUILD)/signoff/$(TOP); status=$$?; \
	    $(MAKE) --no-print-directory --keep-going \
	        eco-reset-check eco-scan-check floorplan-check eco-final-check eco-spares-check pads-check \
	        eco-mbist-check-final eco-mbist-check-final-120 eco-capture-check eco-mask-check eco-scan-enable-check \
	        eco-lockstep formal design-120 eco-rate \
	    && exit $$status

views: eco-views
DESIGN_SIGNOFF  = $(ECO_SIGNOFF)
LOCKSTEP_STEP  := eco-lockstep eco-scan-enable-check design-120
else
signoff: signoff-base
views: views-base
DESIGN_SIGNOFF  = $(SIGNOFF)
LOCKSTEP_STEP  := lockstep scan-enable-check design-120 drop-bench drop-bench-base mends unit fill-test
endif

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

CI_STEPS  := signoff-design place equivalence early floorplan-check

# The lockstep check, the RTL scan enable check and the 120 MHz bench with
# the mutants and coverage read only the RTL and the bench, so they run
# beside the others
CI_BESIDE := $(LOCKSTEP_STEP)

# The patched sources are made once, ahead of the steps that share them
ci:
	@mkdir -p $(BUILD)/ci
	@rm -f $(BUILD)/ci/summary.txt $(BUILD)/ci/*.beside.log
	@if [ -n "$(DESIGN_SOURCES)" ]; then \
	    $(MAKE) --no-print-directory $(DESIGN_SOURCES) > $(BUILD)/ci/sources.log 2>&1 \
	    || { cat $(BUILD)/ci/sources.log; echo "0 passed, 1 failed" | tee $(BUILD)/ci/summary.txt; exit 1; }; \
	fi
	@passed=0; failed=0; pids=""; \
	for step in $(CI_BESIDE); do \
	    $(MAKE) --no-print-directory $$step > $(BUILD)/ci/$$step.beside.log 2>&1 & pids="$$pids $$!:$$step"; \
	done; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); echo "PASS $$step" | tee -a $(BUILD)/ci/summary.txt; \
	    else \
	        failed=$$((failed + 1)); echo "FAIL $$step" | tee -a $(BUILD)/ci/summary.txt; \
	    fi; \
	done; \
	for entry in $$pids; do \
	    step=$${entry#*:}; echo "=== $$step"; \
	    if wait $${entry%%:*}; then \
	        tail -n 5 $(BUILD)/ci/$$step.beside.log; \
	        passed=$$((passed + 1)); echo "PASS $$step" | tee -a $(BUILD)/ci/summary.txt; \
	    else \
	        tail -n 30 $(BUILD)/ci/$$step.beside.log; \
	        failed=$$((failed + 1)); echo "FAIL $$step" | tee -a $(BUILD)/ci/summary.txt; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed" | tee -a $(BUILD)/ci/summary.txt; \
	test $$failed -eq 0

# Only what this Makefile builds, since other areas share the build folder
clean:
	rm -rf $(STAMPS) $(SYNTH_DIR) $(BUILD)/lint $(BUILD)/unit $(BUILD)/bench \
	    $(BUILD)/equivalence $(BUILD)/early $(BUILD)/ci $(BUILD)/gate $(BUILD)/formal $(VIEWS) $(ACTIVITY) $(POWER) \
	    $(ECO_DIR)
