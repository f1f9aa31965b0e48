# =============================================================================
# Makefile
# Build, check and sign off the Aberdovey-TDC chip
# =============================================================================

TOP             := aberdovey
SORT_FIFO_DEPTH ?= 4
BUILD           := build
STAMPS          ?= $(BUILD)/stamps
SIGNOFF_CONFIG  := signoff/aberdovey.toml
SIGNOFF         := signoff run $(SIGNOFF_CONFIG) -j 4
PYTHON          ?= python3

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

include tools/tools.mk
-include flow/flow.mk

.PHONY: all lint unit bench synth floorplan place cts route gds eqcheck views pads early \
        floorplan-check reset-check reset-check-final scan-check final-check mbist-check-final formal \
        signoff-views signoff signoff-design ci clean

all: gds

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# A stage runs its NAME-run target only when the sha256 of its inputs, with
# its settings, differs from the stamp left by its last good run, or when an
# output is missing. File dates play no part, so a fresh checkout or a copied
# build folder reruns nothing that is already up to date.
# $(call stage,NAME,STAMP,INPUTS,OUTPUTS,SETTINGS)
define stage
@mkdir -p $(dir $(2))
@sha256sum $(3) > $(2).list
@printf '%s\n' $(5) >> $(2).list
@sha256sum < $(2).list | cut -d' ' -f1 > $(2).new
@if cmp -s $(2).new $(2) && ls $(4) > /dev/null 2>&1; then \
    echo "$(1): inputs unchanged"; rm -f $(2).new; \
else \
    rm -f $(2) && $(MAKE) --no-print-directory $(1)-run && mv $(2).new $(2); \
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
FLOW_FILES := $(wildcard flow/*) $(wildcard scripts/*) $(wildcard constraints/*.sdc)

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

eqcheck: $(if $(FLOW_PLACED_NETLIST),place,synth)
	$(call stage,eqcheck,$(STAMPS)/eqcheck.sha,$(EQUIV_NETLIST) $(SYNTH_INPUTS) tools/equivalence.yaml,$(BUILD)/eqcheck/job.yaml,SORT_FIFO_DEPTH=$(SORT_FIFO_DEPTH))

eqcheck-run:
	$(call equivalence,$(TOP),$(SYNTH_DIR)/sizing.sv,$(EQUIV_NETLIST),$(SYNTH_DIR)/stages,$(BUILD)/eqcheck,$(RTL_FILES))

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

signoff-design:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out $(BUILD)/ci/signoff

# The hand-off views: GDS, LEF, Liberty and SPEF per corner, the final
# netlists and the SDC of each mode
views: gds
	$(MAKE) --no-print-directory flow-views

# The pad list in the documents, from the final DEF of the run named by
# PAD_RUN (for example PAD_RUN="run R2, commit 63c705f")
PAD_DEF ?= $(FLOW_OUT)/final.def

pads:
	@test -n "$(PAD_RUN)" || { echo "pads: name the run of $(PAD_DEF) in PAD_RUN"; exit 1; }
	$(PYTHON) scripts/pad_list.py --def $(PAD_DEF) \
	    --lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef \
	    --source "$(PAD_RUN)" --csv doc/pads.csv --rst doc/pads.rst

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

# Utilization, routed stitch wire and the clock trees of the final DEF, with
# the layout in one session and each corner's timing in one of its own
FINAL_CHECK := $(BUILD)/final-check

final-check: route
	@mkdir -p $(FINAL_CHECK)
	@rm -f $(FINAL_CHECK)/*.log
	@failed=0; \
	for part in layout slow fast; do \
	    CHECK_PART=$$part CHECK_DEF=$(FLOW_OUT)/final.def CHECK_SDC=$(SYNTH_SDC) \
	        CHECK_SPEF=$(FLOW_OUT)/final_$$part.spef \
	        $(VIEWER) scripts/check_final.tcl > $(FINAL_CHECK)/$$part.log 2>&1; \
	    grep -E '^(PASS|FAIL|INFO|CHECK)' $(FINAL_CHECK)/$$part.log; \
	    grep -q '^CHECK PASSED' $(FINAL_CHECK)/$$part.log \
	        || { failed=1; echo "final-check: $$part did not pass ($(FINAL_CHECK)/$$part.log)"; \
	             grep -q '^CHECK' $(FINAL_CHECK)/$$part.log || tail -3 $(FINAL_CHECK)/$$part.log; }; \
	done; \
	test $$failed -eq 0

# The BIST runs of the chip bench on the final netlist
mbist-check-final: route
	$(call gate_bench,$(FINAL_NETLIST),$(BUILD)/gate/mbist.log,+test=mbist)
	$(call gate_bench,$(FINAL_NETLIST),$(BUILD)/gate/mbist_fault.log,+test=mbist_fault +fault_mems=0123456789)
	$(call gate_bench,$(FINAL_NETLIST),$(BUILD)/gate/mbist_reset.log,+test=mbist_reset)

# Proof that merge_ready of the gate unit needs no reset
formal:
	mkdir -p $(BUILD)/formal
	cd tests/formal && sby -f -d $(abspath $(BUILD))/formal/merge_ready_reset merge_ready_reset.sby

# The sign-off command, then every one of the project's own checks, so that
# one failure does not hide the others
signoff: gds signoff-views
	$(SIGNOFF) --out $(BUILD)/signoff/$(TOP); status=$$?; \
	    $(MAKE) --no-print-directory --keep-going \
	        reset-check reset-check-final scan-check floorplan-check final-check \
	        mbist-check-final formal \
	    && exit $$status

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

CI_STEPS := signoff-design place eqcheck early floorplan-check

ci:
	@mkdir -p $(BUILD)/ci
	@rm -f $(BUILD)/ci/summary.txt
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); echo "PASS $$step" | tee -a $(BUILD)/ci/summary.txt; \
	    else \
	        failed=$$((failed + 1)); echo "FAIL $$step" | tee -a $(BUILD)/ci/summary.txt; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed" | tee -a $(BUILD)/ci/summary.txt; \
	test $$failed -eq 0

# Only what this Makefile builds, since other areas share the build folder
clean:
	rm -rf $(STAMPS) $(SYNTH_DIR) $(BUILD)/lint $(BUILD)/unit $(BUILD)/bench \
	    $(BUILD)/eqcheck $(BUILD)/early $(BUILD)/ci $(BUILD)/gate $(BUILD)/formal $(VIEWS)
