# Caorle-VOR: RTL, testbench, layout flow and sign-off of both levels.

.DEFAULT_GOAL := ci

include tools/tools.mk
include mk/flow.mk
include mk/flow_top.mk
include mk/checks.mk
include tools/equiv.mk
include mk/flat.mk
-include mk/model.mk

SIGNOFF := signoff
LEVELS := vor_slice vor_top

.PHONY: ci bench early targets signoff

# what CI runs on every landing
ci: bench

# testbench on the RTL, at both levels
bench:
	$(SIGNOFF) run signoff/vor_slice.toml --only lock,design,bench
	$(SIGNOFF) run signoff/vor_top.toml --only lock,design,bench

# floorplan and scan targets of the placed levels
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
TARGET_LEFS := $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
               $(KIT_LEF)/fakeram_256x64.lef $(KIT_LEF)/fakeram7_256x34.lef

targets: targets-selftest
	python3 scripts/check_targets.py --level vor_slice --stage floorplan --def build/vor_slice/2_floorplan.def --lef $(TARGET_LEFS) --max-layer M6
	python3 scripts/check_targets.py --level vor_slice --stage place --def build/vor_slice/4_place.def --lef $(TARGET_LEFS) --max-layer M6

# the target script must fail on a floorplan that breaks every target
targets-selftest:
	@if python3 scripts/check_targets.py --level vor_slice --stage floorplan --def tests/cases/targets_bad.def \
	    --lef $(TARGET_LEFS) --max-layer M6 > build/targets_selftest.log 2>&1; then \
	  echo "the target script passed a bad floorplan"; exit 1; \
	else \
	  grep -c '^FAIL' build/targets_selftest.log | xargs echo "target script self-test: failures found on the bad floorplan:"; \
	fi

# negative slack in a stage summary fails unless signoff/pending lists it
slack-selftest:
	@if python3 scripts/check_slack.py --level selftest --summary tests/cases/summary_negative.txt > build/slack_selftest.log 2>&1; then \
	  echo "the slack check passed a summary with negative slack"; exit 1; \
	else \
	  grep '^FAIL' build/slack_selftest.log; echo "slack check self-test: failed as it must"; \
	fi
