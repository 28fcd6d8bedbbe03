# Hand-off views of the repacker for the chip: the released slice, and the top
# with the patch of release 1.1 (HANDOFF_TOP_STAGE=7_eco gives release 1.0's)

HANDOFF_SLICE_STAGE := 7_eco
HANDOFF_TOP_STAGE ?= 8_patch
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_DIR := $(BUILD_ROOT)/handoff
HANDOFF_SELFTEST_DIR := $(BUILD_ROOT)/handoff_selftest
HANDOFF_STAGES = --stage vor_slice=$(HANDOFF_SLICE_STAGE) --stage vor_top=$(HANDOFF_TOP_STAGE)

ifeq ($(LEVEL),)

.PHONY: handoff handoff-folder handoff-selftest top-abstract

# The stages and views first, in makes of their own on the stamps of
# mk/flow.mk, so that a stage whose inputs kept their content is not run
# again. The folder's rules then find every file that they copy.
HANDOFF_MAKE = $(MAKE) -j1 --no-print-directory -f tools/tools.mk -f mk/flow.mk -f mk/flow_top.mk -f mk/flat.mk \
  -f mk/handoff.mk -f mk/eco.mk FLAT_SLICE_STAGE=$(HANDOFF_SLICE_STAGE) FLAT_TOP_STAGE=$(HANDOFF_TOP_STAGE) \
  FLAT_DIR=$(HANDOFF_FLAT_DIR)
HANDOFF_FLAT_DIR = $(if $(filter 7_eco,$(HANDOFF_TOP_STAGE)),$(BUILD_ROOT)/flat,$(BUILD_ROOT)/flat_eco)
handoff:
	@$(HANDOFF_MAKE) slice-eco slice-abstract top-eco $(if $(filter 7_eco,$(HANDOFF_TOP_STAGE)),,top-patch top-patch-gds) \
	  top-abstract
	@$(HANDOFF_MAKE) flat handoff-folder

# the top's LEF and Liberty, from its final database
top-abstract:
	@$(MAKE) --no-print-directory -f tools/tools.mk -f mk/flow.mk -f mk/flow_top.mk -f mk/handoff.mk \
	  LEVEL=vor_top ABSTRACT_STAGE=$(HANDOFF_TOP_STAGE) do-abstract

TOP_RESULTS := $(BUILD_ROOT)/vor_top
SLICE_RESULTS := $(BUILD_ROOT)/vor_slice

# folder contents
HANDOFF_FILES := $(HANDOFF_DIR)/gds/vor_top.gds \
  $(foreach level,vor_top vor_slice, \
    $(HANDOFF_DIR)/lef/$(level).lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/$(level)_$(corner).lib) \
    $(HANDOFF_DIR)/verilog/$(level).v \
    $(HANDOFF_DIR)/spef/$(level).spef \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sdc/$(level).$(mode).sdc)) \
  $(HANDOFF_DIR)/doc/budgets.rst \
  $(HANDOFF_DIR)/reports/flat_timing.txt $(HANDOFF_DIR)/reports/flat_timing.tsv

# An empty view is never copied, so that it can't stand in the folder as
# up to date once its source is mended.
define handoff_copy
	@mkdir -p $(@D)
	@test -s $< || { echo "FAIL $<: empty"; exit 1; }
	cp $< $@
endef

# The merged GDS must hold the slice's own layout at each of the four
# instances, not the LEF outline that the DEF reader draws.
$(HANDOFF_DIR)/gds/vor_top.gds: $(TOP_RESULTS)/$(HANDOFF_TOP_STAGE).gds $(SLICE_RESULTS)/$(HANDOFF_SLICE_STAGE).gds \
    scripts/check_gds_blocks.py
	$(LAYOUT_PYTHON) scripts/check_gds_blocks.py $< --block $(SLICE_RESULTS)/$(HANDOFF_SLICE_STAGE).gds --count 4
	$(handoff_copy)

# views copied as the flow wrote them
HANDOFF_COPIES := $(filter-out %.gds %.lib %.sdc,$(HANDOFF_FILES))
$(HANDOFF_COPIES):
	$(handoff_copy)

$(HANDOFF_DIR)/lef/vor_top.lef: $(TOP_RESULTS)/abstract/vor_top.lef
$(HANDOFF_DIR)/lef/vor_slice.lef: $(SLICE_RESULTS)/abstract/vor_slice.lef
$(HANDOFF_DIR)/verilog/vor_top.v: $(TOP_RESULTS)/$(HANDOFF_TOP_STAGE).v
$(HANDOFF_DIR)/verilog/vor_slice.v: $(SLICE_RESULTS)/$(HANDOFF_SLICE_STAGE).v
$(HANDOFF_DIR)/spef/vor_top.spef: $(FLAT_TOP_SPEF)
$(HANDOFF_DIR)/spef/vor_slice.spef: $(FLAT_SLICE_SPEF)
$(HANDOFF_DIR)/doc/budgets.rst: doc/budgets.rst
$(HANDOFF_DIR)/reports/flat_timing.txt: $(HANDOFF_FLAT_DIR)/flat_timing.txt
$(HANDOFF_DIR)/reports/flat_timing.tsv: $(HANDOFF_FLAT_DIR)/flat_timing.tsv

$(HANDOFF_DIR)/lib/vor_top_%.lib: $(TOP_RESULTS)/abstract/vor_top_%.lib
	$(handoff_copy)

$(HANDOFF_DIR)/lib/vor_slice_%.lib: $(SLICE_RESULTS)/abstract/vor_slice_%.lib
	$(handoff_copy)

# each mode's SDC with the shared constraints written in
$(HANDOFF_DIR)/sdc/%.sdc: constraints/%.sdc $(wildcard constraints/*.sdc) scripts/resolve_sdc.py
	@mkdir -p $(@D)
	python3 scripts/resolve_sdc.py $< > $@.new && mv $@.new $@

# The check runs on every call, and the manifest is rewritten only when a
# file or the commit changed.
handoff-folder: $(HANDOFF_FILES)
	@python3 scripts/check_handoff.py $(HANDOFF_DIR) $(HANDOFF_STAGES) --manifest $(HANDOFF_DIR)/MANIFEST.txt \
	  --commit "$$(git describe --always --dirty)"

# The check must pass on a copy of the folder, and fail on copies with a
# view emptied, a LEF without its macro and a Liberty cut off before its
# cell. The copies are linked to the hand-off, so a broken file is always
# written anew and never changed in place.
HANDOFF_SELFTEST_COPY := $(HANDOFF_SELFTEST_DIR)/copy
define handoff_fresh_copy
	@rm -rf $(HANDOFF_SELFTEST_COPY) && cp -al $(HANDOFF_DIR) $(HANDOFF_SELFTEST_COPY)
endef
define handoff_expect_failure
	@if python3 scripts/check_handoff.py $(HANDOFF_SELFTEST_COPY) $(HANDOFF_STAGES) > $(HANDOFF_SELFTEST_COPY).log 2>&1; then \
	  echo "handoff check self-test: passed a broken $(1)"; exit 1; fi
	@grep "^FAIL $(1)" $(HANDOFF_SELFTEST_COPY).log || { cat $(HANDOFF_SELFTEST_COPY).log; echo "handoff check self-test: no failure on $(1)"; exit 1; }
endef

handoff-selftest:
	@test -f $(HANDOFF_DIR)/MANIFEST.txt || { echo "handoff-selftest: no hand-off in $(HANDOFF_DIR), run make handoff first"; exit 1; }
	@mkdir -p $(HANDOFF_SELFTEST_DIR)
	$(handoff_fresh_copy)
	@python3 scripts/check_handoff.py $(HANDOFF_SELFTEST_COPY) $(HANDOFF_STAGES) > $(HANDOFF_SELFTEST_COPY).log 2>&1 \
	  || { cat $(HANDOFF_SELFTEST_COPY).log; echo "handoff check self-test: the intact copy failed"; exit 1; }
	$(handoff_fresh_copy)
	@rm $(HANDOFF_SELFTEST_COPY)/spef/vor_slice.spef && touch $(HANDOFF_SELFTEST_COPY)/spef/vor_slice.spef
	$(call handoff_expect_failure,spef/vor_slice.spef)
	$(handoff_fresh_copy)
	@sed -i '/^MACRO /d' $(HANDOFF_SELFTEST_COPY)/lef/vor_top.lef
	$(call handoff_expect_failure,lef/vor_top.lef)
	$(handoff_fresh_copy)
	@sed -i '/^ *cell *(/,$$d' $(HANDOFF_SELFTEST_COPY)/lib/vor_slice_fast.lib
	$(call handoff_expect_failure,lib/vor_slice_fast.lib)
	@rm -rf $(HANDOFF_SELFTEST_DIR)
	@echo "handoff check self-test: failed as it must"

endif

# The top's views are timed through the slices' own views, so these count
# among their inputs.
ifeq ($(LEVEL),vor_top)
$(STAMPS)/abstract: $(SLICE_LEF) $(BLOCK_LIB_SLOW) $(BLOCK_LIB_TYPICAL) $(BLOCK_LIB_FAST)
endif
