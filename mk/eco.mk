# Release 1.1: the presettable counts, a functional ECO on the released top.
# Release 1.0's sources stay as they are. The patches in eco/ are applied to
# a copy under build/, whose synthesis gives the cells of the patch.

ECO_DIR := $(BUILD_ROOT)/eco
ECO_SOURCE := $(ECO_DIR)/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_ORIGINALS := $(wildcard rtl/*.sv tb/*.sv tb/*.rst tb/models/*.sv) doc/interface.rst model/vor_model.py

# the patched copy of the RTL, bench, model and interface document
.PHONY: eco-source
eco-source: $(ECO_SOURCE)/applied

$(ECO_SOURCE)/applied: $(ECO_ORIGINALS) $(ECO_PATCHES)
	@rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)/doc $(ECO_SOURCE)/model
	@cp -r rtl tb $(ECO_SOURCE)/
	@cp doc/interface.rst $(ECO_SOURCE)/doc/
	@cp model/vor_model.py $(ECO_SOURCE)/model/
	@for patch in $(ECO_PATCHES); do \
	  patch -s -p1 -d $(ECO_SOURCE) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@
	@echo "eco: patched sources in $(ECO_SOURCE)"

# synthesis of the patched top, with the released top's settings
ECO_VERILOG_FILES := $(addprefix $(ECO_SOURCE)/,rtl/vor_pkg.sv rtl/vor_clock_gate.sv rtl/vor_sync.sv rtl/vor_sram_256x34.sv \
                       rtl/vor_slice.sv $(sort $(wildcard rtl/vor_top*.sv)))
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_LEVEL_MAKE = $(MAKE) --no-print-directory -f tools/tools.mk -f mk/flow.mk -f mk/flow_top.mk -f mk/eco.mk LEVEL=vor_top

.PHONY: eco-synth
eco-synth: $(ECO_SOURCE)/applied
	@$(ECO_LEVEL_MAKE) SYNTH_DIR=$(ECO_SYNTH_DIR) STAMPS=$(ECO_DIR)/stamps \
	  VERILOG_FILES="$(ECO_VERILOG_FILES)" do-synth

# The patch: the registers that the change alters, whose cones are taken
# from the patched synthesis wherever the released layout lacks them.
PATCH_SCOPE := '^u_registers\.(kind\[\d\]\.u_count|u_tri_count|u_rec_count)\.(low|rest_full|upper\[\d\]\.(value|flag\.all_ones))' \
               '^u_apb\.(access_wdata|apb_rdata)\['
export PATCH_STAGE := 8_patch
export PATCH_TCL := $(ECO_DIR)/patch.tcl
PATCH_REPORT := $(ECO_DIR)/patch.txt

# the ECO stage and its settings, in ps
export PATCH_SETUP_MARGIN := 10
export PATCH_HOLD_MARGIN := 5

.PHONY: top-patch top-patch-gds top-patch-congestion top-patch-picture
top-patch top-patch-gds top-patch-congestion top-patch-picture: eco-synth top-eco
	@$(ECO_LEVEL_MAKE) do-$(@:top-%=%)

ifeq ($(LEVEL),vor_top)
PATCH_LIBS = $(LIB_FILES) $(BLOCK_LIB_SLOW)

$(PATCH_TCL): $(SYNTH_NETLIST) $(ECO_SYNTH_DIR)/vor_top.v $(RESULTS_DIR)/7_eco.v scripts/eco_patch.py
	python3 scripts/eco_patch.py --released $(SYNTH_NETLIST) --patched $(ECO_SYNTH_DIR)/vor_top.v \
	  --layout $(RESULTS_DIR)/7_eco.v --lib $(PATCH_LIBS) --scope $(PATCH_SCOPE) \
	  --tcl $@ --report $(PATCH_REPORT)

PATCH_SETTINGS := MIN_ROUTING_LAYER MAX_ROUTING_LAYER PATCH_SETUP_MARGIN PATCH_HOLD_MARGIN HOLD_BUFFER_CELLS \
                  FILL_CELLS DONT_USE_CELLS LIB_FILES_FAST LIB_FILES_TYPICAL ECO_SHIFT_SDC
PATCH_SCRIPTS := flow/scripts/8_patch.tcl flow/scripts/eco_timing.tcl flow/scripts/load.tcl flow/scripts/stage_reports.tcl \
                 flow/scripts/clock_skew.tcl flow/scripts/utilization.tcl $(PNR_HOOKS)
$(STAMPS)/patch: $(RESULTS_DIR)/7_eco.odb $(PATCH_TCL) $(SDC_FILE) $(SDC_INCLUDES) $(ECO_SHIFT_SDC) \
    $(BLOCK_LIB_SLOW) $(BLOCK_LIB_TYPICAL) $(BLOCK_LIB_FAST) $(PATCH_SCRIPTS) flow-force
	$(call stamp,$(PATCH_SETTINGS))

.PHONY: do-patch do-patch-gds do-patch-congestion do-patch-picture
do-patch: $(RESULTS_DIR)/$(PATCH_STAGE).odb
do-patch-gds: $(RESULTS_DIR)/$(PATCH_STAGE).gds

$(RESULTS_DIR)/$(PATCH_STAGE).odb $(RESULTS_DIR)/$(PATCH_STAGE).def $(RESULTS_DIR)/$(PATCH_STAGE).v &: $(STAMPS)/patch
	$(call logged,$(PNR) flow/scripts/8_patch.tcl,$(PATCH_STAGE))
	@cat $(REPORTS_DIR)/$(PATCH_STAGE).patch.txt $(REPORTS_DIR)/$(PATCH_STAGE).summary.txt

# Congestion under the patch's cells at a fresh global route, of the placed
# patch and of the released layout
do-patch-congestion: $(RESULTS_DIR)/$(PATCH_STAGE).odb
	$(call logged,env CONGESTION_DB=$(RESULTS_DIR)/$(PATCH_STAGE)_placed.odb PATCH_CELLS=$(REPORTS_DIR)/$(PATCH_STAGE).added.txt \
	  CONGESTION_REPORT=$(REPORTS_DIR)/$(PATCH_STAGE).congestion.txt $(PNR) flow/scripts/patch_congestion.tcl,$(PATCH_STAGE)_congestion)
	$(call logged,env CONGESTION_DB=$(RESULTS_DIR)/7_eco.odb PATCH_CELLS=$(REPORTS_DIR)/$(PATCH_STAGE).added.txt \
	  CONGESTION_REPORT=$(REPORTS_DIR)/$(PATCH_STAGE).congestion_released.txt $(PNR) flow/scripts/patch_congestion.tcl,$(PATCH_STAGE)_congestion_released)
	@for log in $(PATCH_STAGE)_congestion_released $(PATCH_STAGE)_congestion; do grep -h "$(GROUTE_LOG_LINES)" $(LOG_DIR)/$$log.log | head -1; done
	@echo "released:" && cat $(REPORTS_DIR)/$(PATCH_STAGE).congestion_released.txt
	@echo "patched:" && cat $(REPORTS_DIR)/$(PATCH_STAGE).congestion.txt

# the register block with the patch's cells marked, drawn by the open viewer
PATCH_PICTURE_AREA := 240 0 340 90
do-patch-picture: $(REPORTS_DIR)/$(PATCH_STAGE).png
$(REPORTS_DIR)/$(PATCH_STAGE).png: $(RESULTS_DIR)/$(PATCH_STAGE).def flow/scripts/patch_picture.tcl
	$(call logged,env STAGE_DEF=$(RESULTS_DIR)/$(PATCH_STAGE).def PATCH_CELLS=$(REPORTS_DIR)/$(PATCH_STAGE).added.txt \
	  PICTURE_AREA="$(PATCH_PICTURE_AREA)" IMAGE_WIDTH=1600 IMAGE=$@ $(PICTURE) flow/scripts/patch_picture.tcl,$(PATCH_STAGE)_picture)

$(STAMPS)/gds_patch: $(RESULTS_DIR)/$(PATCH_STAGE).def flow/scripts/gds_merge.py $(SLICE_GDS) flow-force
	$(call stamp,GDS_FILES GDS_ALLOW_EMPTY KLAYOUT_TECH)

$(RESULTS_DIR)/$(PATCH_STAGE).gds: $(STAMPS)/gds_patch
	$(call logged,$(LAYOUT_PYTHON) flow/scripts/gds_merge.py $(RESULTS_DIR)/$(PATCH_STAGE).def $@,$(PATCH_STAGE)_gds)
endif

# checks of the patched top

PATCH_DEF := $(BUILD_ROOT)/vor_top/$(PATCH_STAGE).def
PATCH_NETLIST := $(BUILD_ROOT)/vor_top/$(PATCH_STAGE).v
ECO_CONFIG := signoff/vor_top_eco.toml

.PHONY: top-patch-check bench-eco early-eco targets-eco xcheck-eco flat-eco scan-eco

top-patch-check:
	@$(ECO_LEVEL_MAKE) do-check CHECK_STAGE=$(PATCH_STAGE) CHECK_ROUTED=1

bench-eco: eco-source
	$(SIGNOFF) run $(ECO_CONFIG) --only $(BENCH_CHECKS) -j 4 --out build/signoff/vor_top-eco.bench

early-eco: eco-source
	$(SIGNOFF) run $(ECO_CONFIG) --early $(PATCH_DEF)

targets-eco: targets-selftest
	python3 scripts/check_targets.py --level vor_top --stage route --def $(PATCH_DEF) \
	  --lef $(TARGET_LEFS) build/vor_slice/abstract/vor_slice.lef --max-layer M7

# the four-state reset check on the patched RTL
ECO_XCHECK_RTL = $(ECO_SOURCE)/rtl/vor_pkg.sv $(filter-out %/vor_pkg.sv,$(wildcard $(ECO_SOURCE)/rtl/*.sv))
xcheck-eco: eco-source
	@$(MAKE) --no-print-directory xcheck XCHECK_RTL="$(ECO_XCHECK_RTL)" XCHECK_DIR=$(CHECKS_DIR)/xcheck_eco

# flat timing and the scan shift of the patched top with the released slices
flat-eco:
	@$(MAKE) --no-print-directory flat FLAT_SLICE_STAGE=7_eco FLAT_TOP_STAGE=$(PATCH_STAGE) FLAT_DIR=$(BUILD_ROOT)/flat_eco

scan-eco:
	@$(MAKE) --no-print-directory scan-top SLICE_NETLIST=build/vor_slice/7_eco.v TOP_NETLIST=$(PATCH_NETLIST) \
	  SCAN_DIR=$(CHECKS_DIR)/scan_eco

# Release 1.0's routed layouts, which make must still rebuild bit for bit
# (SHA-256 of each level's 7_eco.def, first 16 digits)
RELEASE_1_0_DEFS := vor_slice:a48c0aa7f3ce5b7b vor_top:af292ce885349304
RELEASE_CHECK_STAGE ?= 7_eco

.PHONY: release-1.0-layouts release-1.0-layouts-selftest
release-1.0-layouts:
	@for entry in $(RELEASE_1_0_DEFS); do \
	  level=$${entry%%:*}; released=$${entry#*:}; \
	  built=$$(sha256sum $(BUILD_ROOT)/$$level/$(RELEASE_CHECK_STAGE).def | cut -c1-16) || exit 1; \
	  if [ "$$built" = "$$released" ]; then echo "$$level $(RELEASE_CHECK_STAGE).def: $$built, as released"; \
	  else echo "FAIL $$level $(RELEASE_CHECK_STAGE).def: $$built, released $$released"; exit 1; fi; \
	done

# the patched top's DEF in place of the released one must fail
release-1.0-layouts-selftest:
	@if $(MAKE) --no-print-directory release-1.0-layouts RELEASE_CHECK_STAGE=$(PATCH_STAGE) \
	    RELEASE_1_0_DEFS=vor_top:af292ce885349304 > $(BUILD_ROOT)/release_layouts_selftest.log 2>&1; then \
	  echo "release layout self-test: a changed DEF passed"; exit 1; fi
	@grep "^FAIL" $(BUILD_ROOT)/release_layouts_selftest.log
	@echo "release layout self-test: failed as it must"
