# =============================================================================
# flow.mk
# Floorplan and placement stages of the physical flow
# =============================================================================

FLOW_DIR     := flow
FLOW_OUT     ?= build/flow
FLOW_NETLIST ?= $(or $(SYNTH_NETLIST),build/synth/aberdovey.v)
FLOW_SDC     ?= $(or $(SYNTH_SDC),build/synth/aberdovey.sdc)

# The layout tool comes from the tools include; the pictures and the
# floorplan check run in OpenROAD, which reads the DEF that each stage writes.
PNR          ?= $(LAYOUT_TOOL) -exit
VIEWER       ?= openroad -exit -no_init

FLOW_COMMON  := $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/settings.tcl

# -----------------------------------------------------------------------------
# Stage outputs for the top Makefile
# -----------------------------------------------------------------------------

FLOW_FLOORPLAN_OUTPUTS := $(FLOW_OUT)/pdn.odb $(FLOW_OUT)/pdn.def
FLOW_PLACE_OUTPUTS     := $(FLOW_OUT)/place.odb $(FLOW_OUT)/place.def $(FLOW_OUT)/place.v
FLOW_PLACED_NETLIST    := $(FLOW_OUT)/place.v
FLOW_PLACED_DEF        := $(FLOW_OUT)/place.def
FLOW_CHECK_COMMAND      = CHECK_DEF=$(FLOW_PLACED_DEF) $(VIEWER) scripts/check_floorplan.tcl \
                          > $(FLOW_OUT)/check.log 2>&1; grep -E '^(PASS|FAIL|CHECK)' $(FLOW_OUT)/check.log; \
                          grep -q '^CHECK PASSED' $(FLOW_OUT)/check.log

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# A stamp holds the checksums of a stage's inputs and settings. It is
# rewritten only when they change, so a stage reruns on a change of content
# and never on a file date alone.
# $(call flow_stamp,STAMP,INPUTS)
define flow_stamp
@mkdir -p $(dir $(1))
@{ sha256sum $(2); echo 'PNR=$(PNR)'; } > $(1).new
@cmp -s $(1).new $(1) && rm -f $(1).new || mv -f $(1).new $(1)
endef

# $(call flow_run,STAGE,SCRIPT)
define flow_run
@echo "flow: $(1)"
@FLOW_OUT=$(FLOW_OUT) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) \
    $(PNR) $(FLOW_DIR)/$(2).tcl > $(FLOW_OUT)/$(1).log 2>&1 \
    || { tail -30 $(FLOW_OUT)/$(1).log; exit 1; }
@grep -h '^[A-Z]*: ' $(FLOW_OUT)/$(1).log | grep -v '^FLOW-ERROR' || true
endef

.PHONY: flow-force flow-floorplan flow-place flow-check flow-picture flow-congestion

flow-force:

$(FLOW_OUT)/floorplan.sha: flow-force
	$(call flow_stamp,$@,$(FLOW_NETLIST) $(FLOW_SDC) $(FLOW_COMMON) $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/pads.csv)

$(FLOW_OUT)/scan.sha: $(FLOW_OUT)/floorplan.odb flow-force
	$(call flow_stamp,$@,$< $(FLOW_COMMON) $(FLOW_DIR)/scan_swap.tcl)

$(FLOW_OUT)/pdn.sha: $(FLOW_OUT)/scan.odb flow-force
	$(call flow_stamp,$@,$< $(FLOW_COMMON) $(FLOW_DIR)/pdn.tcl)

$(FLOW_OUT)/place.sha: $(FLOW_OUT)/pdn.odb flow-force
	$(call flow_stamp,$@,$< $(FLOW_COMMON) $(FLOW_DIR)/place.tcl $(FLOW_DIR)/scan_stitch.tcl)

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

$(FLOW_OUT)/floorplan.odb: $(FLOW_OUT)/floorplan.sha
	$(call flow_run,floorplan,floorplan)

$(FLOW_OUT)/scan.odb: $(FLOW_OUT)/scan.sha
	$(call flow_run,scan,scan_swap)

$(FLOW_OUT)/pdn.odb: $(FLOW_OUT)/pdn.sha
	$(call flow_run,pdn,pdn)

$(FLOW_OUT)/place.odb: $(FLOW_OUT)/place.sha
	$(call flow_run,place,place)

flow-floorplan: $(FLOW_OUT)/pdn.odb

flow-place: $(FLOW_OUT)/place.odb

# Standalone use, without the top Makefile's own stage targets
ifndef TOP
.PHONY: floorplan place
floorplan: flow-floorplan
place: flow-place
endif

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

flow-check: $(FLOW_OUT)/place.odb
	@$(FLOW_CHECK_COMMAND)

flow-picture: $(FLOW_OUT)/place.odb
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FLOW_PLACED_DEF) LAYOUT_PNG=$(FLOW_OUT)/place.png \
	    $(VIEWER) scripts/layout_picture.tcl > $(FLOW_OUT)/picture.log 2>&1 \
	    || { tail -20 $(FLOW_OUT)/picture.log; exit 1; }
	@test -s $(FLOW_OUT)/place.png

flow-congestion: $(FLOW_OUT)/place.odb
	$(call flow_run,congestion,congestion)
