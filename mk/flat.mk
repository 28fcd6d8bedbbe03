# Flat timing of the top with its four slices as netlists, on the variables
# of mk/flow.mk and tools/tools.mk

.PHONY: flat flat-clean flat-force budget budget-compare budget-selftest

FLAT_DIR := $(BUILD_ROOT)/flat

# the stages read: the last that the flow builds, the routed hold ECO,
# unless make is told otherwise
FLAT_SLICE_STAGE ?= 7_eco
FLAT_TOP_STAGE ?= 7_eco

# Each netlist is written from the database beside its parasitics, so that
# names match, except at 6_final, whose netlist the flow wrote from it.
flat_netlist = $(if $(filter 6_final,$(2)),$(BUILD_ROOT)/$(1)/6_final.v,$(FLAT_DIR)/$(1).$(2).v)
FLAT_SLICE_NETLIST ?= $(call flat_netlist,vor_slice,$(FLAT_SLICE_STAGE))
FLAT_TOP_NETLIST ?= $(call flat_netlist,vor_top,$(FLAT_TOP_STAGE))
FLAT_SLICE_SPEF ?= $(FLAT_DIR)/vor_slice.$(FLAT_SLICE_STAGE).spef
FLAT_TOP_SPEF ?= $(FLAT_DIR)/vor_top.$(FLAT_TOP_STAGE).spef

# The second budget set is written only when FLAT_BUDGET is set, as the
# budget targets do, and only from a tree without uncommitted changes.
FLAT_BUDGET ?=

# Margins kept on the second budget set, in ps. Both levels are routed and
# extracted, so the margins cover only what moves between the slice's own
# runs and the flat one.
FLAT_SETUP_MARGIN ?= 10
FLAT_HOLD_MARGIN ?= 5

# both levels' SRAMs, whose single view serves every corner
FLAT_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib
flat_libs = $(if $(filter fast,$(1)),$(LIB_FILES_FAST),$(LIB_FILES)) $(FLAT_MACRO_LIBS)

# Runs one session of the timer with its log and time: name, then settings.
define flat_session
	@mkdir -p $(FLAT_DIR)
	@echo "flat timing: $(1)"
	@env $(2) /usr/bin/time -f "$(1): %e s, %M kB" -o $(FLAT_DIR)/$(1).time \
	  $(PNR) scripts/flat_timing.tcl > $(FLAT_DIR)/$(1).log 2>&1 || { tail -30 $(FLAT_DIR)/$(1).log; exit 1; }
	@cat $(FLAT_DIR)/$(1).time
endef

# parasitics and netlist of each level, from its database
$(FLAT_DIR)/vor_slice.$(FLAT_SLICE_STAGE).spef $(FLAT_DIR)/vor_slice.$(FLAT_SLICE_STAGE).v &: \
    $(BUILD_ROOT)/vor_slice/$(FLAT_SLICE_STAGE).odb scripts/flat_timing.tcl
	$(call flat_session,vor_slice.$(FLAT_SLICE_STAGE),FLAT_STEP=parasitics FLAT_OUT=$(FLAT_DIR) \
	  FLAT_NAME=vor_slice.$(FLAT_SLICE_STAGE) FLAT_DB=$< FLAT_LIBS='$(call flat_libs,slow)')

$(FLAT_DIR)/vor_top.$(FLAT_TOP_STAGE).spef $(FLAT_DIR)/vor_top.$(FLAT_TOP_STAGE).v &: \
    $(BUILD_ROOT)/vor_top/$(FLAT_TOP_STAGE).odb scripts/flat_timing.tcl
	$(call flat_session,vor_top.$(FLAT_TOP_STAGE),FLAT_STEP=parasitics FLAT_OUT=$(FLAT_DIR) \
	  FLAT_NAME=vor_top.$(FLAT_TOP_STAGE) FLAT_DB=$< FLAT_LIBS='$(call flat_libs,slow)')

# Timing sessions, named context.corner.check.mode: the flat design, and
# the slice alone under its own constraints for comparison. One corner is
# loaded a session. Setup is timed at SS, and hold at both SS and FF.
FLAT_CHECKS := slow.setup slow.hold fast.hold
FLAT_SESSIONS := $(foreach context,flat slice,$(foreach check,$(FLAT_CHECKS),$(foreach mode,func shift,$(context).$(check).$(mode))))
FLAT_INPUTS = $(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_SLICE_SPEF)

FLAT_SUMMARIES := $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session)/summary.tsv)

# The files read and the margins, rewritten only when they change, so that
# going back to an older stage runs the sessions again.
$(FLAT_DIR)/inputs.txt: flat-force
	@mkdir -p $(@D)
	@printf '%s\n' $(FLAT_INPUTS) 'margins $(FLAT_SETUP_MARGIN) $(FLAT_HOLD_MARGIN)' 'budget set $(FLAT_BUDGET)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A static pattern, so that a missing input stops make instead of leaving
# an earlier result standing.
$(FLAT_SUMMARIES): $(FLAT_DIR)/%/summary.tsv: $(FLAT_INPUTS) $(FLAT_DIR)/inputs.txt scripts/flat_timing.tcl \
    $(wildcard constraints/*.sdc)
	@rm -rf $(FLAT_DIR)/$*
	$(call flat_session,$*,FLAT_STEP=$(word 1,$(subst ., ,$*)) FLAT_CORNER=$(word 2,$(subst ., ,$*)) \
	  FLAT_CHECK=$(word 3,$(subst ., ,$*)) FLAT_MODE=$(word 4,$(subst ., ,$*)) FLAT_OUT=$(FLAT_DIR)/$* \
	  FLAT_LIBS='$(call flat_libs,$(word 2,$(subst ., ,$*)))' \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
	  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF))

# table and summary
$(FLAT_DIR)/flat_timing.tsv: $(FLAT_SUMMARIES) $(FLAT_DIR)/inputs.txt scripts/flat_report.py
	python3 scripts/flat_report.py --dir $(FLAT_DIR) --sessions $(FLAT_SESSIONS) \
	  --level vor_slice=$(FLAT_SLICE_STAGE),$(FLAT_SLICE_NETLIST),$(FLAT_SLICE_SPEF) \
	  --level vor_top=$(FLAT_TOP_STAGE),$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF) \
	  --commit "$$(git describe --always --dirty)" \
	  --setup-margin $(FLAT_SETUP_MARGIN) --hold-margin $(FLAT_HOLD_MARGIN) \
	  --table $@ --summary $(FLAT_DIR)/flat_timing.txt $(if $(FLAT_BUDGET),--budget-sdc $(FLAT_DIR)/vor_slice.budget.sdc)

# the verdict is read back, so that negative slack fails every call
flat: $(FLAT_DIR)/flat_timing.tsv
	@cat $(FLAT_DIR)/flat_timing.txt
	@tail -1 $(FLAT_DIR)/flat_timing.txt | grep -q "^flat timing PASS"

flat-clean:
	rm -rf $(FLAT_DIR)

# The second budget set that a passing flat run derives, pin by pin, taken
# into the slice's constraints by hand: make budget, then rebuild the slice.
budget:
	@$(MAKE) --no-print-directory flat FLAT_BUDGET=1
	cp $(FLAT_DIR)/vor_slice.budget.sdc constraints/vor_slice.budget.sdc

# The set regenerated from the layouts in build/, compared line by line with
# the committed one. The header's comment lines name the source and are left
# out.
budget-compare:
	@$(MAKE) --no-print-directory flat FLAT_BUDGET=1
	@grep -v '^#' constraints/vor_slice.budget.sdc > $(FLAT_DIR)/budget_committed.sdc
	@grep -v '^#' $(FLAT_DIR)/vor_slice.budget.sdc > $(FLAT_DIR)/budget_regenerated.sdc
	@head -1 $(FLAT_DIR)/vor_slice.budget.sdc
	@if diff $(FLAT_DIR)/budget_committed.sdc $(FLAT_DIR)/budget_regenerated.sdc > $(FLAT_DIR)/budget_compare.diff; then \
	  echo "budget sets identical apart from the header: $$(wc -l < $(FLAT_DIR)/budget_committed.sdc) lines"; \
	else \
	  cat $(FLAT_DIR)/budget_compare.diff; \
	  echo "budget sets differ: $$(grep -c '^<' $(FLAT_DIR)/budget_compare.diff) lines of the committed set and" \
	    "$$(grep -c '^>' $(FLAT_DIR)/budget_compare.diff) of the regenerated one are not in the other"; \
	  exit 1; \
	fi

# The generator must refuse to write the set from a tree with uncommitted
# changes. It runs in a clone under build/ with no sessions to read: clean,
# it must pass the tree check and stop at the first missing session, and with
# one tracked file touched it must refuse and leave the table in place.
BUDGET_SELFTEST_DIR := $(BUILD_ROOT)/budget_selftest
BUDGET_SELFTEST_RUN = cd $(BUDGET_SELFTEST_DIR)/tree && python3 $(CURDIR)/scripts/flat_report.py --dir ../flat \
  --sessions flat.slow.setup.func --commit selftest --setup-margin 10 --hold-margin 5 --table ../flat/flat_timing.tsv \
  --summary ../flat/flat_timing.txt --budget-sdc ../flat/vor_slice.budget.sdc

budget-selftest:
	@rm -rf $(BUDGET_SELFTEST_DIR) && mkdir -p $(BUDGET_SELFTEST_DIR)/flat
	@git clone -q . $(BUDGET_SELFTEST_DIR)/tree

	@if ($(BUDGET_SELFTEST_RUN)) > $(BUDGET_SELFTEST_DIR)/clean.log 2>&1; then \
	  echo "budget self-test: the generator passed with no sessions"; exit 1; fi
	@if grep -q '^budget set refused' $(BUDGET_SELFTEST_DIR)/clean.log; then \
	  cat $(BUDGET_SELFTEST_DIR)/clean.log; echo "budget self-test: a clean clone was refused"; exit 1; fi
	@grep '^flat timing FAIL' $(BUDGET_SELFTEST_DIR)/clean.log

	@echo >> $(BUDGET_SELFTEST_DIR)/tree/README.rst
	@touch $(BUDGET_SELFTEST_DIR)/flat/flat_timing.tsv
	@if ($(BUDGET_SELFTEST_RUN)) > $(BUDGET_SELFTEST_DIR)/dirty.log 2>&1; then \
	  echo "budget self-test: the generator passed on a tree with changes"; exit 1; fi
	@grep '^budget set refused' $(BUDGET_SELFTEST_DIR)/dirty.log || \
	  { cat $(BUDGET_SELFTEST_DIR)/dirty.log; echo "budget self-test: no refusal in $(BUDGET_SELFTEST_DIR)/dirty.log"; exit 1; }
	@test -e $(BUDGET_SELFTEST_DIR)/flat/flat_timing.tsv -a ! -e $(BUDGET_SELFTEST_DIR)/flat/vor_slice.budget.sdc || \
	  { echo "budget self-test: the refused run touched its outputs"; exit 1; }
	@echo "budget self-test: refused as it must"
