# =============================================================================
# flow.mk
# Stages of the physical flow and the hand-off views
# =============================================================================

FLOW_DIR     := flow
FLOW_OUT     ?= build/flow
FLOW_NETLIST ?= $(or $(SYNTH_NETLIST),build/synth/aberdovey.v)
FLOW_SDC     ?= $(or $(SYNTH_SDC),build/synth/aberdovey.sdc)

# The layout tool comes from the tools include; the pictures and the
# floorplan check run in OpenROAD, which reads the DEF that each stage writes.
PNR          ?= $(LAYOUT_TOOL) -exit
VIEWER       ?= openroad -exit -no_init

# Options and command names of the layout tool itself, kept with the tools
PNR_HOOK     ?=

FLOW_COMMON   := $(FLOW_DIR)/setup.tcl
FLOW_SETTINGS := $(FLOW_DIR)/settings.tcl

# -----------------------------------------------------------------------------
# Stage outputs for the top Makefile
# -----------------------------------------------------------------------------

FLOW_FLOORPLAN_OUTPUTS := $(FLOW_OUT)/pdn.odb $(FLOW_OUT)/pdn.def
FLOW_PLACE_OUTPUTS     := $(FLOW_OUT)/place.odb $(FLOW_OUT)/place.def $(FLOW_OUT)/place.v
FLOW_CTS_OUTPUTS       := $(FLOW_OUT)/cts.odb $(FLOW_OUT)/cts.def
FLOW_ROUTE_OUTPUTS     := $(FLOW_OUT)/final.odb $(FLOW_OUT)/final.def $(FLOW_OUT)/final.v \
                          $(FLOW_OUT)/final_slow.spef $(FLOW_OUT)/final_fast.spef
FLOW_GDS_OUTPUTS       := $(FLOW_OUT)/final.gds
FLOW_PLACED_NETLIST    := $(FLOW_OUT)/place.v
FLOW_PLACED_DEF        := $(FLOW_OUT)/place.def
FLOW_CHECK_COMMAND      = CHECK_DEF=$(FLOW_PLACED_DEF) $(VIEWER) scripts/check_floorplan.tcl \
                          > $(FLOW_OUT)/check.log 2>&1; grep -E '^(PASS|FAIL|CHECK)' $(FLOW_OUT)/check.log; \
                          grep -q '^CHECK PASSED' $(FLOW_OUT)/check.log

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# A stamp holds the checksums of a stage's inputs and of the sections of the
# settings that it reads. It is rewritten only when they change, so a stage
# reruns on a change of content and never on a file date alone.
# $(call flow_stamp,STAMP,INPUTS,SECTIONS), SECTIONS being titles of
# settings.tcl separated by '|'
define flow_stamp
@mkdir -p $(dir $(1))
@$(if $(3),sections=$$($(call flow_sections,$(3))) &&) \
 { sha256sum $(2) $(PNR_HOOK); echo 'PNR=$(PNR)'; \
   $(if $(3),printf '%s\n' "$$sections" | sha256sum | sed 's/-$$/settings: $(3)/';) } > $(1).new
@cmp -s $(1).new $(1) && rm -f $(1).new || mv -f $(1).new $(1)
endef

# The named sections of the settings, each from its ruled title to the next
# $(call flow_sections,SECTIONS)
define flow_sections
awk -v wanted='$(1)' ' \
    BEGIN { count = split(wanted, names, "|"); for (i = 1; i <= count; i++) keep[names[i]] = 1 } \
    /^# -+$$/ { if ((getline line) > 0 && line ~ /^# [A-Z]/) { title = substr(line, 3); getline; found[title] = 1; next } } \
    title in keep { print } \
    END { for (name in keep) if (!(name in found)) { print "no section " name > "/dev/stderr"; exit 1 } }' \
    $(FLOW_SETTINGS)
endef

# Sections read by each stage
FLOW_FLOORPLAN_SETTINGS   := Setup|Floorplan|Scan
FLOW_SCAN_SETTINGS        := Setup|Scan
FLOW_PDN_SETTINGS         := Setup|Power grid
FLOW_GLOBAL_SETTINGS      := Setup|Scan|Placement
FLOW_SCAN_ENABLE_SETTINGS := Setup|Scan|Scan enable
FLOW_PLACE_SETTINGS       := Setup|Scan|Placement
FLOW_CTS_SETTINGS         := Setup|Floorplan|Scan|Scan enable|Clock tree
FLOW_ROUTE_SETTINGS       := Setup|Scan|Scan enable|Routing
FLOW_FINISH_SETTINGS      := Setup|Scan|Scan enable

# $(call flow_run,STAGE,SCRIPT)
define flow_run
@echo "flow: $(1)"
@FLOW_OUT=$(FLOW_OUT) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) \
    FLOW_MODES=$(FLOW_MODE_DIR) FLOW_HOOK=$(PNR_HOOK) \
    $(PNR) $(FLOW_DIR)/$(2).tcl > $(FLOW_OUT)/$(1).log 2>&1 \
    || { tail -30 $(FLOW_OUT)/$(1).log; exit 1; }
@grep -h '^[A-Z]*: ' $(FLOW_OUT)/$(1).log | grep -v '^FLOW-ERROR' || true
endef

.PHONY: flow-force flow-floorplan flow-place flow-check flow-picture flow-congestion

flow-force:

$(FLOW_OUT)/floorplan.sha: flow-force
	$(call flow_stamp,$@,$(FLOW_NETLIST) $(FLOW_SDC) $(FLOW_COMMON) $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/pads.csv,$(FLOW_FLOORPLAN_SETTINGS))

$(FLOW_OUT)/scan.sha: $(FLOW_OUT)/floorplan.odb flow-force
	$(call flow_stamp,$@,$< $(FLOW_COMMON) $(FLOW_DIR)/scan_swap.tcl,$(FLOW_SCAN_SETTINGS))

$(FLOW_OUT)/pdn.sha: $(FLOW_OUT)/scan.odb flow-force
	$(call flow_stamp,$@,$< $(FLOW_COMMON) $(FLOW_DIR)/pdn.tcl,$(FLOW_PDN_SETTINGS))

$(FLOW_OUT)/global.sha: $(FLOW_OUT)/pdn.odb flow-force
	$(call flow_stamp,$@,$< $(FLOW_COMMON) $(FLOW_DIR)/global.tcl $(FLOW_DIR)/scan_stitch.tcl,$(FLOW_GLOBAL_SETTINGS))

$(FLOW_OUT)/scan_enable.sha: $(FLOW_OUT)/global.odb flow-force
	$(call flow_stamp,$@,$< $(FLOW_COMMON) $(FLOW_DIR)/report.tcl $(FLOW_DIR)/scan_enable.tcl,$(FLOW_SCAN_ENABLE_SETTINGS))

$(FLOW_OUT)/place.sha: $(FLOW_OUT)/scan_enable.odb flow-force
	$(call flow_stamp,$@,$< $(FLOW_COMMON) $(FLOW_DIR)/place.tcl $(FLOW_DIR)/spares.tcl,$(FLOW_PLACE_SETTINGS))

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

$(FLOW_OUT)/floorplan.odb: $(FLOW_OUT)/floorplan.sha
	$(call flow_run,floorplan,floorplan)

$(FLOW_OUT)/scan.odb: $(FLOW_OUT)/scan.sha
	$(call flow_run,scan,scan_swap)

$(FLOW_OUT)/pdn.odb: $(FLOW_OUT)/pdn.sha
	$(call flow_run,pdn,pdn)

$(FLOW_OUT)/global.odb: $(FLOW_OUT)/global.sha
	$(call flow_run,global,global)

$(FLOW_OUT)/scan_enable.odb: $(FLOW_OUT)/scan_enable.sha
	$(call flow_run,scan_enable,scan_enable)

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

# -----------------------------------------------------------------------------
# Clock tree, routing and finishing
# -----------------------------------------------------------------------------

# Each mode's constraints with their pieces in place of the source lines
# $(call flow_mode_sdc,MODE,OUTPUT)
define flow_mode_sdc
awk -v folder=constraints ' \
    /^source \$$constraints\// { \
        count = split($$2, part, "/"); path = folder "/" part[count]; lines = 0; \
        while ((status = (getline line < path)) > 0) { print line; lines++ } \
        if (status < 0 || lines == 0) { print "cannot read " path > "/dev/stderr"; exit 1 } \
        close(path); next } \
    { print }' constraints/$(1).sdc > $(2)
endef

# The later stages time the test modes beside the functional one
FLOW_TEST_MODES := scan_shift scan_capture
FLOW_MODE_DIR   := $(FLOW_OUT)/modes
FLOW_MODE_SDCS  := $(foreach mode,$(FLOW_TEST_MODES),$(FLOW_MODE_DIR)/$(mode).sdc)
FLOW_REPORT     := $(FLOW_DIR)/report.tcl $(FLOW_MODE_SDCS)

$(FLOW_OUT)/modes.sha: flow-force
	$(call flow_stamp,$@,$(wildcard constraints/*.sdc))

$(FLOW_MODE_DIR)/%.sdc: $(FLOW_OUT)/modes.sha
	@mkdir -p $(FLOW_MODE_DIR)
	@$(call flow_mode_sdc,$*,$@)

$(FLOW_OUT)/cts.sha: $(FLOW_OUT)/place.odb $(FLOW_MODE_SDCS) flow-force
	$(call flow_stamp,$@,$< $(FLOW_COMMON) $(FLOW_REPORT) $(FLOW_DIR)/cts.tcl,$(FLOW_CTS_SETTINGS))

$(FLOW_OUT)/route.sha: $(FLOW_OUT)/cts.odb flow-force
	$(call flow_stamp,$@,$< $(FLOW_COMMON) $(FLOW_REPORT) $(FLOW_DIR)/route.tcl,$(FLOW_ROUTE_SETTINGS))

$(FLOW_OUT)/eco.sha: $(FLOW_OUT)/route.odb flow-force
	$(call flow_stamp,$@,$< $(FLOW_COMMON) $(FLOW_REPORT) $(FLOW_DIR)/eco.tcl,$(FLOW_ROUTE_SETTINGS))

$(FLOW_OUT)/finish.sha: $(FLOW_OUT)/eco.odb flow-force
	$(call flow_stamp,$@,$< $(FLOW_COMMON) $(FLOW_REPORT) $(FLOW_DIR)/finish.tcl,$(FLOW_FINISH_SETTINGS))

$(FLOW_OUT)/cts.odb: $(FLOW_OUT)/cts.sha
	$(call flow_run,cts,cts)

$(FLOW_OUT)/route.odb: $(FLOW_OUT)/route.sha
	$(call flow_run,route,route)

$(FLOW_OUT)/eco.odb: $(FLOW_OUT)/eco.sha
	$(call flow_run,eco,eco)

$(FLOW_OUT)/final.odb: $(FLOW_OUT)/finish.sha
	$(call flow_run,finish,finish)

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------

# The kit's scripts run in KLayout with the kit's technology loaded
KLAYOUT      ?= klayout
KIT_KLAYOUT  := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_SCRIPTS  := $(KIT_KLAYOUT)/tech/scripts
KLAYOUT_KIT  := KLAYOUT_PATH=$(KIT_KLAYOUT) PDK=ihp-sg13g2 $(KLAYOUT) -n sg13g2 -zz

# Fill runs in parallel parts that each write their own file: the kit's
# Activ and GatPoly fill on a cut-down copy, the kit's top metal fill, and
# the dense fill of Metal1 to Metal5, one job a layer
FILL_METALS := Metal1 Metal2 Metal3 Metal4 Metal5
FILL_DIR    := $(FLOW_OUT)/fill

# A metal-only patch keeps the base layout's Activ, GatPoly and top metal
# fill, taken from the fill folder that FILL_BASE names, and fills Metal1
# to Metal5 again around its new wires
FILL_BASE   ?=
FILL_KEPT   := $(if $(FILL_BASE),$(FILL_BASE)/front_fill.gds $(FILL_BASE)/top_metal_fill.gds)

$(FLOW_OUT)/gds.sha: $(FLOW_OUT)/final.odb flow-force
	$(call flow_stamp,$@,$(FLOW_OUT)/final.def $(FLOW_DIR)/gds.py $(FLOW_DIR)/activ_fill.py \
	    $(FLOW_DIR)/metal_fill.py $(FLOW_DIR)/fill_merge.py $(FILL_KEPT))

# Seal ring, merge and fill, each of which must leave its file
$(FLOW_OUT)/final.gds: $(FLOW_OUT)/gds.sha
	@echo "flow: gds"
	@rm -rf $(FLOW_OUT)/sealring.gds $(FLOW_OUT)/merged.gds $(FILL_DIR) $@
	@mkdir -p $(FILL_DIR)
	@size=$$(awk '/^DIEAREA/ {print ($$7 - $$3) / 1000, ($$8 - $$4) / 1000}' $(FLOW_OUT)/final.def); \
	{ $(KLAYOUT_KIT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$${size% *} -rd height=$${size#* } \
	      -rd output=$(abspath $(FLOW_OUT))/sealring.gds \
	  && test -s $(FLOW_OUT)/sealring.gds \
	  && $(KLAYOUT) -zz -r $(FLOW_DIR)/gds.py -rd def_file=$(FLOW_OUT)/final.def \
	      -rd seal_file=$(FLOW_OUT)/sealring.gds -rd output=$(FLOW_OUT)/merged.gds \
	  && test -s $(FLOW_OUT)/merged.gds; } > $(FLOW_OUT)/gds.log 2>&1 \
	  || { tail -30 $(FLOW_OUT)/gds.log; exit 1; }
	@if [ -z "$(FILL_BASE)" ]; then \
	  { $(KLAYOUT) -zz -r $(FLOW_DIR)/activ_fill.py -rd input_file=$(FLOW_OUT)/merged.gds \
	        -rd output_file=$(FILL_DIR)/front.gds \
	    && $(KLAYOUT_KIT) -r $(KIT_SCRIPTS)/filler.py -rd no_metal -rd no_topmetal \
	        -rd output_file=$(abspath $(FILL_DIR))/front_fill.gds $(abspath $(FILL_DIR))/front.gds; \
	    } > $(FILL_DIR)/front.log 2>&1 & \
	  $(KLAYOUT_KIT) -r $(KIT_SCRIPTS)/filler.py -rd no_activ -rd no_metal \
	      -rd output_file=$(abspath $(FILL_DIR))/top_metal_fill.gds $(abspath $(FLOW_OUT))/merged.gds \
	      > $(FILL_DIR)/top_metal.log 2>&1 & \
	else \
	  cp $(FILL_KEPT) $(FILL_DIR)/ \
	    && echo "FILL: Activ, GatPoly and top metal fill kept from $(FILL_BASE)" > $(FILL_DIR)/kept.log; \
	fi; \
	for layer in $(FILL_METALS); do \
	  $(KLAYOUT) -zz -r $(FLOW_DIR)/metal_fill.py -rd layer=$$layer -rd input_file=$(FLOW_OUT)/merged.gds \
	      -rd output_file=$(FILL_DIR)/$$layer.gds > $(FILL_DIR)/$$layer.log 2>&1 & \
	done; \
	wait; \
	cat $(FILL_DIR)/*.log >> $(FLOW_OUT)/gds.log; \
	for part in front_fill top_metal_fill $(FILL_METALS); do \
	  test -s $(FILL_DIR)/$$part.gds || { echo "fill: $$part.gds was not written"; tail -20 $(FLOW_OUT)/gds.log; exit 1; }; \
	done
	@$(KLAYOUT) -zz -r $(FLOW_DIR)/fill_merge.py -rd input_file=$(FLOW_OUT)/merged.gds \
	    -rd fill_files="$(foreach part,front_fill top_metal_fill $(FILL_METALS),$(FILL_DIR)/$(part).gds)" \
	    -rd output_file=$@ >> $(FLOW_OUT)/gds.log 2>&1 && test -s $@ \
	  || { tail -30 $(FLOW_OUT)/gds.log; rm -f $@; exit 1; }
	@grep -h -E '^(GDS|FILL): ' $(FLOW_OUT)/gds.log || true

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

FLOW_VIEWS   := $(FLOW_OUT)/views
FLOW_MODES   := func mbist scan_shift scan_capture
FLOW_CORNERS := slow typ fast

design_name := aberdovey

VIEW_FILES := $(design_name).gds $(design_name).lef $(design_name).v $(design_name)_physical.v \
              $(foreach corner,$(FLOW_CORNERS),$(design_name)_$(corner).lib $(design_name)_$(corner).spef) \
              $(foreach mode,$(FLOW_MODES),$(design_name)_$(mode).sdc)

# The typical parasitics are the nominal extraction, which the slow corner
# holds with its capacitance unit scaled. The unit line goes back to 1 pF.
# One session a corner, so that each timing view holds its own corner alone.
flow-views: $(FLOW_OUT)/final.gds
	@echo "flow: views"
	@rm -rf $(FLOW_VIEWS)
	@mkdir -p $(FLOW_VIEWS)
	@cp $(FLOW_OUT)/final_slow.spef $(FLOW_VIEWS)/$(design_name)_slow.spef
	@cp $(FLOW_OUT)/final_fast.spef $(FLOW_VIEWS)/$(design_name)_fast.spef
	@awk '/^\*C_UNIT [0-9.]+ PF$$/ { print "*C_UNIT 1 PF"; units++; next } { print } \
	    END { if (units != 1) { print "views: no single capacitance unit line in the slow SPEF" > "/dev/stderr"; exit 1 } }' \
	    $(FLOW_OUT)/final_slow.spef > $(FLOW_VIEWS)/$(design_name)_typ.spef
	@for corner in $(FLOW_CORNERS); do \
	    FLOW_OUT=$(FLOW_OUT) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) VIEW_CORNER=$$corner \
	        VIEW_DIR=$(FLOW_VIEWS) $(PNR) $(FLOW_DIR)/views.tcl > $(FLOW_VIEWS)/$$corner.log 2>&1 \
	        || { tail -30 $(FLOW_VIEWS)/$$corner.log; exit 1; }; \
	done
	@$(foreach mode,$(FLOW_MODES),$(call flow_mode_sdc,$(mode),$(FLOW_VIEWS)/$(design_name)_$(mode).sdc) &&) true
	@cp $(FLOW_OUT)/final.gds $(FLOW_VIEWS)/$(design_name).gds
	@cp $(FLOW_OUT)/final.v $(FLOW_VIEWS)/$(design_name).v
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flow-views-check

# Every view must be written, and each Liberty view must hold the chip at
# its own corner's supply
VIEW_VOLTAGES := slow:1.08 typ:1.20 fast:1.32

flow-views-check:
	@missing=0; \
	for file in $(VIEW_FILES); do \
	    if [ ! -s $(FLOW_VIEWS)/$$file ]; then echo "views: $$file is missing or empty"; missing=$$((missing + 1)); \
	    else printf 'VIEW: %-36s %12d bytes\n' $$file $$(stat -c %s $(FLOW_VIEWS)/$$file); fi; \
	done; \
	for entry in $(VIEW_VOLTAGES); do \
	    corner=$${entry%:*}; volts=$${entry#*:}; lib=$(FLOW_VIEWS)/$(design_name)_$$corner.lib; \
	    grep -q '^ *cell *( *"\?$(design_name)"\? *)' $$lib \
	        || { echo "views: the $$corner Liberty has no cell $(design_name)"; missing=$$((missing + 1)); }; \
	    grep -q "^ *nom_voltage *: *$$volts *;" $$lib \
	        || { echo "views: the $$corner Liberty is not at $$volts V"; missing=$$((missing + 1)); }; \
	done; \
	grep -q '^MACRO $(design_name)$$' $(FLOW_VIEWS)/$(design_name).lef \
	    || { echo "views: the LEF has no macro $(design_name)"; missing=$$((missing + 1)); }; \
	test $$missing -eq 0

# -----------------------------------------------------------------------------
# Stage targets
# -----------------------------------------------------------------------------

.PHONY: flow-cts flow-route flow-eco flow-finish flow-gds flow-views flow-views-check flow-route-picture

flow-cts: $(FLOW_OUT)/cts.odb

flow-route: $(FLOW_OUT)/final.odb

flow-eco: $(FLOW_OUT)/eco.odb

flow-finish: $(FLOW_OUT)/final.odb

flow-gds: $(FLOW_OUT)/final.gds

ifndef TOP
.PHONY: cts route eco finish gds views
cts: flow-cts
route: flow-route
eco: flow-eco
finish: flow-finish
gds: flow-gds
views: flow-views
endif

flow-route-picture: $(FLOW_OUT)/final.odb
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FLOW_OUT)/final.def LAYOUT_PNG=$(FLOW_OUT)/final.png \
	    $(VIEWER) scripts/layout_picture.tcl > $(FLOW_OUT)/final_picture.log 2>&1 \
	    || { tail -20 $(FLOW_OUT)/final_picture.log; exit 1; }
	@test -s $(FLOW_OUT)/final.png
