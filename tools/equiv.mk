# Equivalence checks, stage netlists and simulation commands

BUILD_ROOT ?= build

comma := ,
empty :=
space := $(empty) $(empty)

# simulation models of the kit's cells, from Liberty files $(1) into $(2)
CELL_MODELS = gatesyn models $(foreach lib,$(1),--lib $(lib)) -o $(2)

# four-state run of testbench module $(1) on files $(2)
SIM_RUN = $(SIM) --top $(1) $(2)

# netlist of a layout stage, from its database
$(BUILD_ROOT)/%.v: $(BUILD_ROOT)/%.odb tools/equiv/write_netlist.tcl
	@echo "netlist: $@"
	@env STAGE_DB=$< STAGE_NETLIST=$@ $(PNR) tools/equiv/write_netlist.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }

# The netlist is named by the caller, never guessed from the stages that
# happen to exist: equiv-slice SLICE_NETLIST=build/vor_slice/4_place.v
.PHONY: equiv-slice equiv-top
equiv-slice: $(SLICE_NETLIST)
	@test -n "$(SLICE_NETLIST)" \
	  || { echo "equiv-slice: set SLICE_NETLIST to the netlist to prove"; exit 1; }
	@$(MAKE) --no-print-directory -f mk/flow.mk -f tools/tools.mk -f tools/equiv.mk \
	  LEVEL=vor_slice EQUIV_NETLIST=$(SLICE_NETLIST) do-equiv

equiv-top: $(TOP_NETLIST)
	@test -n "$(TOP_NETLIST)" \
	  || { echo "equiv-top: set TOP_NETLIST to the netlist to prove"; exit 1; }
	@$(MAKE) --no-print-directory -f mk/flow.mk -f tools/tools.mk -f tools/equiv.mk \
	  LEVEL=vor_top EQUIV_NETLIST=$(TOP_NETLIST) do-equiv

# The patched top in two proofs that chain, as for the released top: the
# patched synthesis against the patched RTL, then the patched layout against
# that synthesis register by register, with the kind that synthesis appends
# to a register's name taken off in both copies. The search from the RTL
# straight to the layout did not end in 11 minutes.
# equiv-patch PATCH_NETLIST=build/vor_top/8_patch.v
.PHONY: equiv-patch
equiv-patch: $(PATCH_NETLIST)
	@test -n "$(PATCH_NETLIST)" \
	  || { echo "equiv-patch: set PATCH_NETLIST to the netlist to prove"; exit 1; }
	@$(MAKE) --no-print-directory -f mk/flow.mk -f tools/tools.mk -f tools/equiv.mk \
	  LEVEL=vor_top EQUIV_NETLIST=$(ECO_SYNTH_DIR)/vor_top.v VERILOG_FILES="$(ECO_VERILOG_FILES)" \
	  SYNTH_STAGES=$(ECO_SYNTH_DIR)/vor_top.stages EQUIV_RUN_NAME=vor_top.patch do-equiv
	@$(MAKE) --no-print-directory -f mk/flow.mk -f tools/tools.mk -f tools/equiv.mk \
	  LEVEL=vor_top EQUIV_PLACED=$(ECO_SYNTH_DIR)/vor_top.v EQUIV_NETLIST=$(PATCH_NETLIST) \
	  VERILOG_FILES="$(ECO_VERILOG_FILES)" EQUIV_RUN_NAME=vor_top.patch EQUIV_LAYOUT_JOB=vor_top.patch \
	  EQUIV_COPY_ARGS="--plain-register-names --remove-port scan_out" do-equiv-layout

# A copy of the patched layout with one NAND of the patch made an AND must
# fail the second proof.
PATCH_SELFTEST_NETLIST := $(BUILD_ROOT)/equiv_patch_selftest.v
.PHONY: equiv-patch-selftest
equiv-patch-selftest: $(PATCH_NETLIST)
	@sed '0,/NAND2x1_ASAP7_75t_L eco_cell_/s//AND2x2_ASAP7_75t_L eco_cell_/' $(PATCH_NETLIST) > $(PATCH_SELFTEST_NETLIST)
	@cmp -s $(PATCH_NETLIST) $(PATCH_SELFTEST_NETLIST) && { echo "equivalence self-test: no NAND of the patch to change"; exit 1; } || true
	@if $(MAKE) --no-print-directory -f mk/flow.mk -f tools/tools.mk -f tools/equiv.mk \
	  LEVEL=vor_top EQUIV_PLACED=$(ECO_SYNTH_DIR)/vor_top.v EQUIV_NETLIST=$(PATCH_SELFTEST_NETLIST) \
	  VERILOG_FILES="$(ECO_VERILOG_FILES)" EQUIV_RUN_NAME=vor_top.patch_selftest EQUIV_LAYOUT_JOB=vor_top.patch \
	  EQUIV_COPY_ARGS="--plain-register-names --remove-port scan_out" do-equiv-layout \
	  > $(BUILD_ROOT)/equiv_patch_selftest.log 2>&1; then \
	  echo "equivalence self-test: a broken patch passed"; exit 1; fi
	@grep -h "Verdict: NOT-EQUIVALENT" $(BUILD_ROOT)/equiv_patch_selftest.log \
	  || { tail -20 $(BUILD_ROOT)/equiv_patch_selftest.log; echo "equivalence self-test: no verdict of difference"; exit 1; }
	@echo "equivalence self-test: failed as it must"

# The top's netlist after the clock tree, against its placed netlist:
# equiv-top-layout TOP_PLACED=build/vor_top/4_place.v TOP_NETLIST=build/vor_top/7_eco.v
.PHONY: equiv-top-layout
equiv-top-layout: $(TOP_PLACED) $(TOP_NETLIST)
	@test -n "$(TOP_PLACED)" -a -n "$(TOP_NETLIST)" \
	  || { echo "equiv-top-layout: set TOP_PLACED and TOP_NETLIST"; exit 1; }
	@$(MAKE) --no-print-directory -f mk/flow.mk -f tools/tools.mk -f tools/equiv.mk \
	  LEVEL=vor_top EQUIV_PLACED=$(TOP_PLACED) EQUIV_NETLIST=$(TOP_NETLIST) do-equiv-layout

ifneq ($(LEVEL),)

# The checker refuses paths through a symbolic link and inputs in its
# working folder, so it runs in the real build folder with its inputs in in/.
EQUIV_RUN_NAME ?= $(LEVEL)
EQUIV_RUN = $(shell mkdir -p $(BUILD_ROOT) && cd $(BUILD_ROOT) && pwd -P)/equiv/$(EQUIV_RUN_NAME)

.PHONY: do-equiv
do-equiv:
	@echo "$(LEVEL): equivalence of $(EQUIV_NETLIST)"
	@rm -rf $(EQUIV_RUN) && mkdir -p $(EQUIV_RUN)/in

	@gatesyn ref --top $(DESIGN_NAME) $(foreach lib,$(LIB_FILES),--lib $(lib)) \
	  $(foreach box,$(SYNTH_BLACKBOXES),--blackbox $(box)) --remove-port scan_out \
	  --findings $(EQUIV_RUN)/in/ref.findings -o $(EQUIV_RUN)/in/ref.v $(VERILOG_FILES) \
	  > $(EQUIV_RUN)/ref.log 2>&1 || { tail -20 $(EQUIV_RUN)/ref.log; exit 1; }

	@python3 tools/equiv/netlist_copy.py $(EQUIV_NETLIST) $(EQUIV_RUN)/in/net.v --remove-port scan_out
	@cp -r $(SYNTH_STAGES) $(EQUIV_RUN)/in/stages
	@{ cat tools/equiv/$(LEVEL).yaml; \
	   echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(patsubst %,'%',$(LIB_FILES))))]"; \
	 } > $(EQUIV_RUN)/job.yaml

	@cd $(EQUIV_RUN) && /usr/bin/time -f "equivalence: %e s, %M kB" -o time.txt \
	  eqcheck --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; \
	  grep -h "Verdict" $(EQUIV_RUN)/eqcheck.out || tail -5 $(EQUIV_RUN)/eqcheck.out; \
	  cat $(EQUIV_RUN)/time.txt; \
	  echo "$(LEVEL): equivalence exit $$status"; \
	  exit $$status

# The placed netlist stands in for the RTL, and the boxes come from the
# reference as in do-equiv. Scan ports stay on both netlists.
EQUIV_LAYOUT_RUN = $(EQUIV_RUN).layout
EQUIV_LAYOUT_JOB ?= $(LEVEL).layout

.PHONY: do-equiv-layout
do-equiv-layout:
	@echo "$(LEVEL): equivalence of $(EQUIV_NETLIST) with $(EQUIV_PLACED)"
	@rm -rf $(EQUIV_LAYOUT_RUN) && mkdir -p $(EQUIV_LAYOUT_RUN)/in

	@gatesyn ref --top $(DESIGN_NAME) $(foreach lib,$(LIB_FILES),--lib $(lib)) \
	  $(foreach box,$(SYNTH_BLACKBOXES),--blackbox $(box)) \
	  --findings $(EQUIV_LAYOUT_RUN)/ref.findings -o $(EQUIV_LAYOUT_RUN)/ref.v $(VERILOG_FILES) \
	  > $(EQUIV_LAYOUT_RUN)/ref.log 2>&1 || { tail -20 $(EQUIV_LAYOUT_RUN)/ref.log; exit 1; }
	@cp $(EQUIV_LAYOUT_RUN)/ref.v.boxes $(EQUIV_LAYOUT_RUN)/in/ref.v.boxes

	@python3 tools/equiv/netlist_copy.py $(EQUIV_PLACED) $(EQUIV_LAYOUT_RUN)/in/placed.v $(EQUIV_COPY_ARGS)
	@python3 tools/equiv/netlist_copy.py $(EQUIV_NETLIST) $(EQUIV_LAYOUT_RUN)/in/net.v $(EQUIV_COPY_ARGS)
	@{ cat tools/equiv/$(EQUIV_LAYOUT_JOB).yaml; \
	   echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(patsubst %,'%',$(LIB_FILES))))]"; \
	 } > $(EQUIV_LAYOUT_RUN)/job.yaml

	@cd $(EQUIV_LAYOUT_RUN) && /usr/bin/time -f "equivalence: %e s, %M kB" -o time.txt \
	  eqcheck --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; \
	  grep -h "Verdict" $(EQUIV_LAYOUT_RUN)/eqcheck.out || tail -5 $(EQUIV_LAYOUT_RUN)/eqcheck.out; \
	  cat $(EQUIV_LAYOUT_RUN)/time.txt; \
	  echo "$(LEVEL): equivalence exit $$status"; \
	  exit $$status

endif
