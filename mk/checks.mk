# Scan shift simulation through every chain, and the four-state check of the
# control outputs after reset

CHECKS_DIR := $(BUILD_ROOT)/checks
SCAN_DIR := $(CHECKS_DIR)/scan
XCHECK_DIR := $(CHECKS_DIR)/xcheck

# hand-written models of the clock gates and SRAMs, and the kit's other cells
CHECK_MODELS := $(wildcard tests/scan/*.sv)
KIT_MODELS := $(CHECKS_DIR)/kit_cells.v

$(KIT_MODELS): $(LIB_FILES)
	@mkdir -p $(@D)
	@$(call CELL_MODELS,$(LIB_FILES),$@) > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

# Runs a simulation with its log and time: testbench module, files, log.
define simulate
	@/usr/bin/time -f "%e s, %M kB" -o $(3).time $(call SIM_RUN,$(1),$(2)) > $(3) 2>&1; status=$$?; \
	  tail -4 $(3); cat $(3).time; exit $$status
endef

# The failing run of a self-test must have got as far as the check itself,
# so its log has to show the check's own failure line.
define expect_failure
	@if /usr/bin/time -f "%e s, %M kB" -o $(3).time $(call SIM_RUN,$(1),$(2)) > $(3) 2>&1; then \
	  echo "self-test: the simulation passed a broken design"; exit 1; fi
	@grep -E "$(4)" $(3) || { echo "self-test: no '$(4)' in $(3)"; tail -20 $(3); exit 1; }
	@cat $(3).time
	@echo "self-test: failed as it should"
endef

# scan shift

.PHONY: scan-slice scan-slice-selftest scan-top scan-top-selftest

SCAN_SLICE_TRACE = python3 scripts/scan_shift.py --netlist $(SLICE_NETLIST) \
  --cells $(KIT_MODELS) $(addprefix --cells ,$(CHECK_MODELS)) --top vor_slice --clock clk
SCAN_TOP_TRACE = python3 scripts/scan_shift.py --netlist $(TOP_NETLIST) --netlist $(SLICE_NETLIST) \
  --cells $(KIT_MODELS) $(addprefix --cells ,$(CHECK_MODELS)) --top vor_top --clock clk --clock pclk
SCAN_CUT_CHAIN := 5

scan-slice: $(SLICE_NETLIST) $(KIT_MODELS)
	@test -n "$(SLICE_NETLIST)" || { echo "scan-slice: set SLICE_NETLIST to a placed netlist"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	@$(SCAN_SLICE_TRACE) --testbench $(SCAN_DIR)/vor_slice_scan_tb.sv > $(SCAN_DIR)/vor_slice_chains.txt
	@head -1 $(SCAN_DIR)/vor_slice_chains.txt
	$(call simulate,vor_slice_scan_tb,$(SCAN_DIR)/vor_slice_scan_tb.sv $(SLICE_NETLIST) $(KIT_MODELS) $(CHECK_MODELS),$(SCAN_DIR)/vor_slice.log)

# one SI pin left open in a copy of the netlist must fail its chain
scan-slice-selftest: $(SLICE_NETLIST) $(KIT_MODELS)
	@test -n "$(SLICE_NETLIST)" || { echo "scan-slice-selftest: set SLICE_NETLIST to a placed netlist"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	@$(SCAN_SLICE_TRACE) --testbench $(SCAN_DIR)/vor_slice_scan_tb.sv \
	  --cut $(SCAN_DIR)/vor_slice_cut.v --cut-chain $(SCAN_CUT_CHAIN) | tail -1
	$(call expect_failure,vor_slice_scan_tb,$(SCAN_DIR)/vor_slice_scan_tb.sv $(SCAN_DIR)/vor_slice_cut.v $(KIT_MODELS) $(CHECK_MODELS),$(SCAN_DIR)/vor_slice_selftest.log,^chain $(SCAN_CUT_CHAIN) FAILED)

# The top's chains run through the slices, so both netlists are needed.
scan-top: $(TOP_NETLIST) $(SLICE_NETLIST) $(KIT_MODELS)
	@test -n "$(TOP_NETLIST)" -a -n "$(SLICE_NETLIST)" || { echo "scan-top: set TOP_NETLIST and SLICE_NETLIST"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	@$(SCAN_TOP_TRACE) --testbench $(SCAN_DIR)/vor_top_scan_tb.sv > $(SCAN_DIR)/vor_top_chains.txt
	@head -1 $(SCAN_DIR)/vor_top_chains.txt
	$(call simulate,vor_top_scan_tb,$(SCAN_DIR)/vor_top_scan_tb.sv $(TOP_NETLIST) $(SLICE_NETLIST) $(KIT_MODELS) $(CHECK_MODELS),$(SCAN_DIR)/vor_top.log)

# the cut is made on one of the top's own chains
scan-top-selftest: $(TOP_NETLIST) $(SLICE_NETLIST) $(KIT_MODELS)
	@test -n "$(TOP_NETLIST)" -a -n "$(SLICE_NETLIST)" || { echo "scan-top-selftest: set TOP_NETLIST and SLICE_NETLIST"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	@$(SCAN_TOP_TRACE) --testbench $(SCAN_DIR)/vor_top_scan_tb.sv \
	  --cut $(SCAN_DIR)/vor_top_cut.v --cut-chain 0 | tail -1
	$(call expect_failure,vor_top_scan_tb,$(SCAN_DIR)/vor_top_scan_tb.sv $(SCAN_DIR)/vor_top_cut.v $(SLICE_NETLIST) $(KIT_MODELS) $(CHECK_MODELS),$(SCAN_DIR)/vor_top_selftest.log,^chain 0 FAILED)

# four-state reset check

.PHONY: xcheck xcheck-netlist xcheck-selftest

XCHECK_TB := tests/xcheck/vor_xcheck_tb.sv
XCHECK_RTL = rtl/vor_pkg.sv $(filter-out rtl/vor_pkg.sv,$(wildcard rtl/*.sv))

xcheck:
	@mkdir -p $(XCHECK_DIR)
	$(call simulate,vor_xcheck_tb,$(XCHECK_TB) $(XCHECK_RTL) $(CHECK_MODELS),$(XCHECK_DIR)/rtl.log)

# the synthesized netlists of both levels, from the current RTL
xcheck-netlist: $(KIT_MODELS)
	@$(MAKE) --no-print-directory slice-synth top-synth
	@mkdir -p $(XCHECK_DIR)
	$(call simulate,vor_xcheck_tb,$(XCHECK_TB) $(SYNTH_DIR)/vor_top.v $(SYNTH_DIR)/vor_slice.v $(KIT_MODELS) $(CHECK_MODELS),$(XCHECK_DIR)/netlist.log)

# a copy of the RTL with one control register's reset taken out must fail
XCHECK_BUG := tests/xcheck/hold_reset_removed.patch

xcheck-selftest:
	@rm -rf $(XCHECK_DIR)/bug && mkdir -p $(XCHECK_DIR)/bug
	@cp -r rtl $(XCHECK_DIR)/bug/rtl
	@patch -s -d $(XCHECK_DIR)/bug -p1 < $(XCHECK_BUG)
	$(call expect_failure,vor_xcheck_tb,$(XCHECK_TB) $(addprefix $(XCHECK_DIR)/bug/,$(XCHECK_RTL)) $(CHECK_MODELS),$(XCHECK_DIR)/selftest.log,sm0_grp_valid unknown in clk cycle)

# record_bound

.PHONY: record-bound-selftest

RECORD_BOUND_DIR := $(CHECKS_DIR)/record_bound
RECORD_BOUND_BUG := tests/record_bound/return_stage.patch
BENCH_FILES = $(wildcard tb/models/*.sv) tb/vor_tb_model.sv tb/vor_tb.sv
BENCH_LATENCY_RUN := +test=latency +period_ns=0.6667

# The bench passes on the RTL as it is, and fails on a copy whose records
# reach the setup port one cycle late. The plusargs ride with the file list,
# which the simulator takes as they are.
record-bound-selftest:
	@rm -rf $(RECORD_BOUND_DIR) && mkdir -p $(RECORD_BOUND_DIR)
	$(call simulate,vor_tb,$(XCHECK_RTL) $(BENCH_FILES) $(BENCH_LATENCY_RUN),$(RECORD_BOUND_DIR)/rtl.log)
	@grep -q "^BENCH PASS" $(RECORD_BOUND_DIR)/rtl.log || { echo "self-test: the bench fails on the RTL itself"; exit 1; }
	@cp -r rtl $(RECORD_BOUND_DIR)/rtl
	@patch -s -d $(RECORD_BOUND_DIR) -p1 < $(RECORD_BOUND_BUG)
	$(call expect_failure,vor_tb,$(addprefix $(RECORD_BOUND_DIR)/,$(XCHECK_RTL)) $(BENCH_FILES) $(BENCH_LATENCY_RUN),$(RECORD_BOUND_DIR)/selftest.log,record not on the setup port within 10 cycles of its grant)
