# Layout flow of each level

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# kit: LVT first, SLVT beside it. LIB_FILES is the slow corner (SS, 0.63 V,
# 100 C) that every stage times; the fast (FF) and typical (TT) lists serve
# hold repair and the abstract views. The macros have one view for all three.
export PLATFORM_DIR
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                 $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
kit_libs = $(foreach vt,LVT SLVT,\
             $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
             $(foreach group,AO OA SIMPLE,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_211120.lib.gz) \
             $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz)
export LIB_FILES = $(call kit_libs,SS) $(ADDITIONAL_LIBS)
export LIB_FILES_FAST = $(call kit_libs,FF) $(ADDITIONAL_LIBS)
export LIB_FILES_TYPICAL = $(call kit_libs,TT) $(ADDITIONAL_LIBS)
export SET_RC_TCL := $(PLATFORM_DIR)/setRC.tcl
export RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
export MAKE_TRACKS := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export PLACE_SITE := asap7sc7p5t
export TAP_CELL_NAME := TAPCELL_ASAP7_75t_L
export FILL_CELLS := $(foreach vt,L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
                       $(foreach size,1 2 4 6 10,DECAPx$(size)_ASAP7_75t_$(vt)))

# GDS: the cells' layouts in both Vt flavours; the SRAMs come as abstracts
# without a layout, as the kit ships them
export KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
export GDS_FILES := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                    $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
export GDS_ALLOW_EMPTY := fakeram.*

# Fractional drives crowd the pins, the x4 flops have no scan twin, and scan
# flops come in by the swap after the floorplan.
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHLx* DLLx*

# signals above the M1 pins; each level sets its top layer
export MIN_ROUTING_LAYER := M2

# Python with the layout viewer's module, for the GDS merge
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

BUILD_ROOT := build
SYNTH_DIR := $(BUILD_ROOT)/synth

# Each level's settings, by stage. A level's stages run in a make of their
# own with LEVEL set, so both levels can share one set of rules.
ifneq ($(LEVEL),)
include flow/$(LEVEL)/config.mk

export FLOW_LEVEL_DIR := flow/$(LEVEL)
export RESULTS_DIR := $(BUILD_ROOT)/$(LEVEL)
export REPORTS_DIR := $(RESULTS_DIR)/reports
export LOG_DIR := $(RESULTS_DIR)/logs
STAMPS := $(RESULTS_DIR)/stamps

# A level's own script for a stage, where it has one, stands in for the shared one.
stage_script = $(firstword $(wildcard $(FLOW_LEVEL_DIR)/$(1)) flow/scripts/$(1))

export SYNTH_NETLIST := $(SYNTH_DIR)/$(LEVEL).v
export SYNTH_SDC := $(SYNTH_DIR)/$(LEVEL).sdc
export SYNTH_STAGES := $(SYNTH_DIR)/$(LEVEL).stages
endif

.PHONY: flow-force
flow-force:

# A stage runs again when the content of its inputs or the value of its
# settings changes, not their dates: its stamp holds their sums and is
# rewritten only when these differ.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out flow-force,$^); printf '%s\n' $(foreach v,$(1),'$(v)=$($(v))'); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@F) changed"; fi
endef

# Runs a stage with its log and the time and memory it took.
define logged
	@mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	@echo "$(LEVEL): $(2)"
	@/usr/bin/time -f "$(2): %e s, %M kB" -o $(LOG_DIR)/$(2).time $(1) > $(LOG_DIR)/$(2).log 2>&1 \
	  || { tail -40 $(LOG_DIR)/$(2).log; exit 1; }
	@cat $(LOG_DIR)/$(2).time
endef

# level targets
.PHONY: slice-synth slice-floorplan slice-pdn slice-place slice-cts slice-groute slice-route slice-gds slice-eco slice-picture slice-final-picture slice-abstract slice-check slice-check-selftest slice-slack slice-clean
.PHONY: top-synth

slice-synth slice-floorplan slice-pdn slice-place slice-cts slice-groute slice-route slice-gds slice-eco slice-picture slice-final-picture slice-abstract slice-check slice-check-selftest slice-slack:
	@$(MAKE) --no-print-directory -f tools/tools.mk -f mk/flow.mk LEVEL=vor_slice do-$(@:slice-%=%)

top-synth:
	@$(MAKE) --no-print-directory -f tools/tools.mk -f mk/flow.mk LEVEL=vor_top do-synth

slice-clean:
	rm -rf $(BUILD_ROOT)/vor_slice $(SYNTH_DIR)/vor_slice.*

ifneq ($(LEVEL),)

.PHONY: do-synth do-floorplan do-pdn do-place do-cts do-groute do-route do-gds do-eco do-picture do-final-picture do-abstract
do-synth: $(SYNTH_NETLIST)
do-floorplan: $(RESULTS_DIR)/2_floorplan.odb
do-pdn: $(RESULTS_DIR)/3_pdn.odb
do-place: $(RESULTS_DIR)/4_place.odb
do-cts: $(RESULTS_DIR)/5_cts.odb
do-groute: $(RESULTS_DIR)/6_groute.odb
do-route: $(RESULTS_DIR)/6_final.odb
do-gds: $(RESULTS_DIR)/6_final.gds $(RESULTS_DIR)/7_eco.gds
do-eco: $(RESULTS_DIR)/7_eco.gds
do-picture: $(REPORTS_DIR)/4_place.png
do-final-picture: $(REPORTS_DIR)/6_final.png

# The slack check reads a routed stage's summary with setup taken again in a
# session with the slow corner alone (SLACK_STAGE, 7_eco unless told).
SLACK_STAGE ?= 7_eco
.PHONY: do-slack
do-slack: $(REPORTS_DIR)/$(SLACK_STAGE).slack.txt
$(REPORTS_DIR)/%.slack.txt: $(RESULTS_DIR)/%.odb flow/scripts/setup_slow.tcl flow/scripts/eco_timing.tcl flow/scripts/load.tcl \
    $(SDC_FILE) $(SDC_INCLUDES) $(PNR_HOOKS)
	@test -f $(REPORTS_DIR)/$*.summary.txt || { echo "no stage summary $(REPORTS_DIR)/$*.summary.txt"; exit 1; }
	$(call logged,env SLACK_STAGE=$* $(PNR) flow/scripts/setup_slow.tcl,$*_setup_slow)
	@head -2 $@

# synthesis
SYNTH_SETTINGS := DESIGN_NAME SYNTH_BLACKBOXES SYNTH_RESETS LIB_FILES DONT_USE_CELLS TECH_LEF SC_LEF ADDITIONAL_LEFS
$(STAMPS)/synth: $(VERILOG_FILES) $(SDC_FILE) $(SDC_INCLUDES) tools/synth.tcl flow-force
	$(call stamp,$(SYNTH_SETTINGS))

$(SYNTH_NETLIST) $(SYNTH_SDC) &: $(STAMPS)/synth
	@mkdir -p $(SYNTH_DIR)
	@echo "$(LEVEL): synthesis"
	@/usr/bin/time -f "synthesis: %e s, %M kB" -o $(SYNTH_DIR)/$(LEVEL).time \
	  $(SYNTH) > $(SYNTH_DIR)/$(LEVEL).log 2>&1 || { tail -40 $(SYNTH_DIR)/$(LEVEL).log; exit 1; }
	@cat $(SYNTH_DIR)/$(LEVEL).time
	@grep -E "$(SYNTH_LOG_LINES)" $(SYNTH_DIR)/$(LEVEL).log

# floorplan, with the scan flops swapped in
FLOORPLAN_SETTINGS := MIN_ROUTING_LAYER MAX_ROUTING_LAYER CORE_UTILIZATION CORE_MARGIN FLOORPLAN_BANDS PIN_CHANNEL PLAIN_CHANNEL_MAX \
                      MACRO_HALO MACRO_BANK_SET TAP_DISTANCE IO_PLACER_H IO_PLACER_V DONT_USE_CELLS
FLOORPLAN_SCRIPTS := flow/scripts/2_floorplan.tcl flow/scripts/load.tcl flow/scripts/scan_swap.tcl flow/scripts/utilization.tcl $(FLOW_LEVEL_DIR)/floorplan.tcl \
                     $(PNR_HOOKS)
$(STAMPS)/floorplan: $(SYNTH_NETLIST) $(SDC_FILE) $(SDC_INCLUDES) $(FLOORPLAN_SCRIPTS) flow-force
	$(call stamp,$(FLOORPLAN_SETTINGS))

$(RESULTS_DIR)/2_floorplan.odb $(RESULTS_DIR)/2_floorplan.def &: $(STAMPS)/floorplan
	$(call logged,$(PNR) flow/scripts/2_floorplan.tcl,2_floorplan)
	@grep -E "^(core|die|utilization|channels)" $(REPORTS_DIR)/2_floorplan.utilization.txt

# power grid
PDN_SETTINGS := PDN_STRAP_PITCH PDN_PIN_LAYER
$(STAMPS)/pdn: $(RESULTS_DIR)/2_floorplan.odb $(call stage_script,3_pdn.tcl) flow/scripts/load.tcl flow-force
	$(call stamp,$(PDN_SETTINGS))

$(RESULTS_DIR)/3_pdn.odb $(RESULTS_DIR)/3_pdn.def &: $(STAMPS)/pdn
	$(call logged,$(PNR) $(call stage_script,3_pdn.tcl),3_pdn)

# placement, scan stitching and design repair
PLACE_SETTINGS := MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY SCAN_CHAIN_MAX PIN_BUFFER DONT_USE_CELLS
PLACE_SCRIPTS := $(call stage_script,4_place.tcl) flow/scripts/load.tcl flow/scripts/scan_stitch.tcl flow/scripts/utilization.tcl $(PNR_HOOKS)
$(STAMPS)/place: $(RESULTS_DIR)/3_pdn.odb $(SDC_FILE) $(SDC_INCLUDES) $(PLACE_SCRIPTS) flow-force
	$(call stamp,$(PLACE_SETTINGS))

$(RESULTS_DIR)/4_place.odb $(RESULTS_DIR)/4_place.def &: $(STAMPS)/place
	$(call logged,$(PNR) $(call stage_script,4_place.tcl),4_place)
	@grep -E "^(wns|tns|utilization)" $(REPORTS_DIR)/4_place.summary.txt

# clock tree, with setup and hold repair against it
CTS_SETTINGS := MIN_ROUTING_LAYER MAX_ROUTING_LAYER CTS_WIRE_LAYER CTS_ROOT_BUFFER CTS_BUFFERS CTS_MAX_SKEW \
                HOLD_MARGIN HOLD_BUFFER_CELLS HOLD_MAX_BUFFER_PERCENT DONT_USE_CELLS LIB_FILES_FAST
CTS_SCRIPTS := flow/scripts/clock_skew.tcl $(call stage_script,5_cts.tcl) flow/scripts/load.tcl flow/scripts/stage_reports.tcl flow/scripts/utilization.tcl $(PNR_HOOKS)
$(STAMPS)/cts: $(RESULTS_DIR)/4_place.odb $(SDC_FILE) $(SDC_INCLUDES) $(CTS_SCRIPTS) flow-force
	$(call stamp,$(CTS_SETTINGS))

$(RESULTS_DIR)/5_cts.odb $(RESULTS_DIR)/5_cts.def &: $(STAMPS)/cts
	$(call logged,$(PNR) $(call stage_script,5_cts.tcl),5_cts)
	@cat $(REPORTS_DIR)/5_cts.summary.txt

# global route, with repair on the routes
GROUTE_SETTINGS := MIN_ROUTING_LAYER MAX_ROUTING_LAYER HOLD_MARGIN HOLD_BUFFER_CELLS HOLD_MAX_BUFFER_PERCENT DONT_USE_CELLS LIB_FILES_FAST
GROUTE_SCRIPTS := flow/scripts/clock_skew.tcl $(call stage_script,6_groute.tcl) flow/scripts/load.tcl flow/scripts/stage_reports.tcl flow/scripts/utilization.tcl $(PNR_HOOKS)
$(STAMPS)/groute: $(RESULTS_DIR)/5_cts.odb $(SDC_FILE) $(SDC_INCLUDES) $(GROUTE_SCRIPTS) flow-force
	$(call stamp,$(GROUTE_SETTINGS))

$(RESULTS_DIR)/6_groute.odb: $(STAMPS)/groute
	$(call logged,$(PNR) $(call stage_script,6_groute.tcl),6_groute)
	@cat $(REPORTS_DIR)/6_groute.summary.txt
	@grep -E "$(GROUTE_LOG_LINES)" $(REPORTS_DIR)/6_groute.congestion.txt | tail -2

# detailed route, fillers and the final views
ROUTE_SETTINGS := MIN_ROUTING_LAYER MAX_ROUTING_LAYER HOLD_MARGIN HOLD_BUFFER_CELLS HOLD_MAX_BUFFER_PERCENT FILL_CELLS DONT_USE_CELLS LIB_FILES_FAST
ROUTE_SCRIPTS := flow/scripts/clock_skew.tcl $(call stage_script,6_route.tcl) flow/scripts/load.tcl flow/scripts/stage_reports.tcl flow/scripts/utilization.tcl $(PNR_HOOKS)
$(STAMPS)/route: $(RESULTS_DIR)/6_groute.odb $(SDC_FILE) $(SDC_INCLUDES) $(ROUTE_SCRIPTS) flow-force
	$(call stamp,$(ROUTE_SETTINGS))

$(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/6_final.def $(RESULTS_DIR)/6_final.v &: $(STAMPS)/route
	$(call logged,$(PNR) $(call stage_script,6_route.tcl),6_route)
	@cat $(REPORTS_DIR)/6_final.summary.txt
	@grep -E "$(ROUTE_LOG_LINES)" $(LOG_DIR)/6_route.log | tail -3

# GDS: the routed DEF with the kit's cell layouts, merged by the layout viewer
$(STAMPS)/gds: $(RESULTS_DIR)/6_final.def flow/scripts/gds_merge.py flow-force
	$(call stamp,GDS_FILES GDS_ALLOW_EMPTY KLAYOUT_TECH)

$(RESULTS_DIR)/6_final.gds: $(STAMPS)/gds
	$(call logged,$(LAYOUT_PYTHON) flow/scripts/gds_merge.py $(RESULTS_DIR)/6_final.def $@,6_gds)

# hold ECO on the routed database at every corner, with its own GDS
ECO_SETTINGS := MIN_ROUTING_LAYER MAX_ROUTING_LAYER ECO_HOLD_MARGIN HOLD_BUFFER_CELLS HOLD_MAX_BUFFER_PERCENT FILL_CELLS \
                DONT_USE_CELLS LIB_FILES_FAST LIB_FILES_TYPICAL ECO_RECOVER_SETUP_MARGIN ECO_RECOVER_HOLD_MARGIN \
                ECO_RECOVER_CELLS ECO_RECOVER_THROUGH ECO_LEFTOVER_HOLD_CELL
ECO_SCRIPTS := flow/scripts/clock_skew.tcl $(call stage_script,7_eco.tcl) flow/scripts/load.tcl flow/scripts/stage_reports.tcl flow/scripts/utilization.tcl $(PNR_HOOKS)
$(STAMPS)/eco: $(RESULTS_DIR)/6_final.odb $(SDC_FILE) $(SDC_INCLUDES) $(ECO_SCRIPTS) flow-force
	$(call stamp,$(ECO_SETTINGS))

$(RESULTS_DIR)/7_eco.odb $(RESULTS_DIR)/7_eco.def $(RESULTS_DIR)/7_eco.v &: $(STAMPS)/eco
	$(call logged,$(PNR) $(call stage_script,7_eco.tcl),7_eco)
	@grep -E "^(7_eco_before|cells added|nets routed|wiring faults)" $(LOG_DIR)/7_eco.log
	@cat $(REPORTS_DIR)/7_eco.summary.txt

$(STAMPS)/gds_eco: $(RESULTS_DIR)/7_eco.def flow/scripts/gds_merge.py flow-force
	$(call stamp,GDS_FILES GDS_ALLOW_EMPTY KLAYOUT_TECH)

$(RESULTS_DIR)/7_eco.gds: $(STAMPS)/gds_eco
	$(call logged,$(LAYOUT_PYTHON) flow/scripts/gds_merge.py $(RESULTS_DIR)/7_eco.def $@,7_gds)

# layout pictures, drawn by the open viewer from the DEF: the placement with
# its estimated congestion, and the routed level with its signal layers
PICTURE_LAYERS_4_place := M1 M4
PICTURE_CONGESTION_4_place := 1
PICTURE_LAYERS_6_final = $(wordlist 1,$(patsubst M%,%,$(MAX_ROUTING_LAYER)),M1 M2 M3 M4 M5 M6 M7 M8 M9)
PICTURE_CONGESTION_6_final := 0
.PRECIOUS: $(STAMPS)/picture_%
$(STAMPS)/picture_%: $(RESULTS_DIR)/%.def flow/scripts/picture.tcl flow-force
	$(call stamp,PICTURE_LAYERS_$* PICTURE_CONGESTION_$* IMAGE_WIDTH)

$(REPORTS_DIR)/%.png: $(STAMPS)/picture_%
	$(call logged,env STAGE_DEF=$(RESULTS_DIR)/$*.def IMAGE=$@ PICTURE_LAYERS="$(PICTURE_LAYERS_$*)" \
	  PICTURE_CONGESTION=$(PICTURE_CONGESTION_$*) $(PICTURE) flow/scripts/picture.tcl,$*_picture)

# abstract views for the level above: LEF, and Liberty at each corner from a
# session of its own
ABSTRACT_DIR := $(RESULTS_DIR)/abstract
ABSTRACT_CORNERS := slow typical fast
ABSTRACT_VIEWS := $(ABSTRACT_DIR)/$(DESIGN_NAME).lef $(foreach corner,$(ABSTRACT_CORNERS),$(ABSTRACT_DIR)/$(DESIGN_NAME)_$(corner).lib)
do-abstract: $(ABSTRACT_VIEWS)

$(STAMPS)/abstract: $(RESULTS_DIR)/$(ABSTRACT_STAGE).odb $(SDC_FILE) $(SDC_INCLUDES) flow/scripts/abstract.tcl $(PNR_HOOKS) flow-force
	$(call stamp,ABSTRACT_STAGE LIB_FILES LIB_FILES_FAST LIB_FILES_TYPICAL)

$(ABSTRACT_DIR)/$(DESIGN_NAME).lef: $(STAMPS)/abstract
	$(call logged,env ABSTRACT_VIEW=lef $(PNR) flow/scripts/abstract.tcl,abstract_lef)

$(ABSTRACT_DIR)/$(DESIGN_NAME)_%.lib: $(STAMPS)/abstract
	$(call logged,env ABSTRACT_VIEW=$* $(PNR) flow/scripts/abstract.tcl,abstract_$*)


# layout checks of a stage's database, which CI holds every level to
CHECK_STAGE ?= 6_final
CHECK_ROUTED ?= $(if $(filter 6_final 7_eco,$(CHECK_STAGE)),1,0)
.PHONY: do-check do-check-selftest
do-check:
	@mkdir -p $(LOG_DIR)
	@env CHECK_DB=$(RESULTS_DIR)/$(CHECK_STAGE).odb CHECK_ROUTED=$(CHECK_ROUTED) \
	  $(PNR) flow/scripts/check_layout.tcl > $(LOG_DIR)/check_$(CHECK_STAGE).log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|layout checks)" $(LOG_DIR)/check_$(CHECK_STAGE).log; \
	  grep -q "^layout checks: 0 failed" $(LOG_DIR)/check_$(CHECK_STAGE).log && exit $$status; exit 1

# The globally routed database has no wires yet, so the routed check must fail on it.
do-check-selftest:
	@if $(MAKE) --no-print-directory -f tools/tools.mk -f mk/flow.mk LEVEL=$(LEVEL) do-check CHECK_STAGE=6_groute CHECK_ROUTED=1 > $(LOG_DIR)/check_selftest.log 2>&1; then \
	  echo "the layout checks passed a database without detailed routes"; exit 1; \
	else \
	  grep "^FAIL" $(LOG_DIR)/check_selftest.log; echo "layout check self-test: failed as it must"; \
	fi

endif
