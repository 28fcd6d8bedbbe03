# Caorle-VOR: RTL, testbench, layout flow and sign-off of both levels.

.DEFAULT_GOAL := ci

include tools/tools.mk
include mk/flow.mk
include mk/flow_top.mk
include mk/checks.mk
include tools/equiv.mk
include mk/flat.mk
include mk/handoff.mk
include mk/eco.mk
-include mk/model.mk

SIGNOFF := signoff
LEVELS := vor_slice vor_top

.PHONY: ci ci-checks ci-layout bench bench-slice bench-top early-slice early-top slack signoff signoff-1.0 bump-sources bump-sources-selftest images

# What CI runs on every landing: the testbench at both levels beside the
# layout of both levels, each checked as it is built.
ci:
	$(MAKE) --no-print-directory eco-source
	$(MAKE) --no-print-directory -j 3 ci-checks bench ci-layout

ci-checks: targets-selftest slack-selftest budget-selftest xcheck xcheck-selftest xcheck-eco record-bound-selftest
	python3 model/vor_model.py
	python3 $(ECO_SOURCE)/model/vor_model.py

# testbench, mutants and coverage on the RTL, at both levels
BENCH_CHECKS ?= lock,design,bench,mutants,coverage
bench: bench-slice bench-top bench-eco

bench-slice:
	$(SIGNOFF) run signoff/vor_slice.toml --only $(BENCH_CHECKS) -j 4 --out build/signoff/vor_slice.bench

bench-top:
	$(SIGNOFF) run signoff/vor_top.toml --only $(BENCH_CHECKS) -j 4 --out build/signoff/vor_top.bench

# the layout of both levels as far as it goes, with its checks. The top's
# last netlist is proved equal to its placed netlist, and that one to the
# RTL, since the search from the RTL does not pair the clock tree's copies
# of the clock gates.
ci-layout:
	$(MAKE) -j1 --no-print-directory slice-eco slice-gds slice-abstract
	$(MAKE) -j1 --no-print-directory slice-check CHECK_STAGE=7_eco
	$(MAKE) -j1 --no-print-directory slice-check-selftest early-slice
	$(MAKE) -j1 --no-print-directory slice-slack SLACK_STAGE=7_eco
	python3 scripts/check_slack.py --level vor_slice --summary build/vor_slice/reports/7_eco.slack.txt
	$(MAKE) -j1 --no-print-directory equiv-slice SLICE_NETLIST=build/vor_slice/7_eco.v
	$(MAKE) -j1 --no-print-directory scan-slice scan-slice-selftest SLICE_NETLIST=build/vor_slice/7_eco.v
	$(MAKE) -j1 --no-print-directory $(TOP_LAST)
	$(MAKE) -j1 --no-print-directory top-check CHECK_STAGE=$(TOP_LAST_STAGE)
	$(MAKE) -j1 --no-print-directory bump-sources bump-sources-selftest
	$(MAKE) -j1 --no-print-directory early-top
	$(MAKE) -j1 --no-print-directory top-slack SLACK_STAGE=$(TOP_LAST_STAGE)
	python3 scripts/check_slack.py --level vor_top --summary build/vor_top/reports/$(TOP_LAST_STAGE).slack.txt
	$(MAKE) -j1 --no-print-directory equiv-top TOP_NETLIST=build/vor_top/4_place.v
	$(MAKE) -j1 --no-print-directory equiv-top-layout TOP_PLACED=build/vor_top/4_place.v TOP_NETLIST=build/vor_top/$(TOP_LAST_STAGE).v
	$(MAKE) -j1 --no-print-directory scan-top SLICE_NETLIST=build/vor_slice/7_eco.v TOP_NETLIST=build/vor_top/$(TOP_LAST_STAGE).v
	$(MAKE) -j1 --no-print-directory targets
	$(MAKE) -j1 --no-print-directory release-1.0-layouts
	$(MAKE) -j1 --no-print-directory top-patch top-patch-check early-eco release-1.0-layouts-selftest
	$(MAKE) -j1 --no-print-directory top-slack SLACK_STAGE=$(PATCH_STAGE)
	python3 scripts/check_slack.py --level vor_top --summary build/vor_top/reports/$(PATCH_STAGE).slack.txt
	$(MAKE) -j1 --no-print-directory equiv-patch equiv-patch-selftest PATCH_NETLIST=$(PATCH_NETLIST)
	$(MAKE) -j1 --no-print-directory scan-eco targets-eco

# the top's last stage that CI runs
TOP_LAST ?= top-eco
TOP_LAST_STAGE ?= 7_eco

# constraints and taps of each placed level
early-slice:
	$(SIGNOFF) run signoff/vor_slice.toml --early build/vor_slice/4_place.def

early-top:
	$(SIGNOFF) run signoff/vor_top.toml --early build/vor_top/4_place.def

# Release 1.1 from a clean checkout: both levels of release 1.0 to GDS, the
# patch on the released top, then sign-off of the slice and the patched top
SIGNOFF_JOBS ?= 14
signoff:
	$(MAKE) -j1 --no-print-directory slice-eco slice-abstract top-eco top-patch top-patch-gds
	$(MAKE) -j1 --no-print-directory release-1.0-layouts
	$(SIGNOFF) run signoff/vor_slice.toml -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_JOBS)
	$(MAKE) -j1 --no-print-directory flat-eco
	$(MAKE) -j1 --no-print-directory scan-slice SLICE_NETLIST=build/vor_slice/7_eco.v
	$(MAKE) -j1 --no-print-directory scan-eco xcheck-eco targets targets-eco

# release 1.0's own sign-off, which stays buildable
signoff-1.0:
	$(MAKE) -j1 --no-print-directory slice-eco slice-abstract top-eco
	$(SIGNOFF) run signoff/vor_slice.toml -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/vor_top.toml -j $(SIGNOFF_JOBS)
	$(MAKE) -j1 --no-print-directory flat FLAT_SLICE_STAGE=7_eco FLAT_TOP_STAGE=7_eco
	$(MAKE) -j1 --no-print-directory scan-slice scan-top SLICE_NETLIST=build/vor_slice/7_eco.v TOP_NETLIST=build/vor_top/7_eco.v
	$(MAKE) -j1 --no-print-directory xcheck targets

# pictures of the routed levels for doc/images, from the flow's own
# pictures, scaled to 1200 pixels wide with ImageMagick
images:
	$(MAKE) -j1 --no-print-directory slice-final-picture top-final-picture top-patch-picture
	convert build/vor_slice/reports/6_final.png -resize 1200x doc/images/vor_slice.png
	convert build/vor_top/reports/6_final.png -resize 1200x doc/images/vor_top.png
	convert build/vor_top/reports/8_patch.png -resize 1000x doc/images/vor_top_patch.png

# floorplan and scan targets of the placed levels
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
TARGET_LEFS := $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
               $(KIT_LEF)/fakeram_256x64.lef $(KIT_LEF)/fakeram7_256x34.lef

targets: targets-selftest
	python3 scripts/check_targets.py --level vor_slice --stage floorplan --def build/vor_slice/2_floorplan.def --lef $(TARGET_LEFS) --max-layer M6
	python3 scripts/check_targets.py --level vor_slice --stage place --def build/vor_slice/4_place.def --lef $(TARGET_LEFS) --max-layer M6
	python3 scripts/check_targets.py --level vor_slice --stage route --def build/vor_slice/7_eco.def --lef $(TARGET_LEFS) --max-layer M6
	python3 scripts/check_targets.py --level vor_top --stage place --def build/vor_top/4_place.def --lef $(TARGET_LEFS) build/vor_slice/abstract/vor_slice.lef --max-layer M7
	python3 scripts/check_targets.py --level vor_top --stage route --def build/vor_top/7_eco.def --lef $(TARGET_LEFS) build/vor_slice/abstract/vor_slice.lef --max-layer M7

# sign-off's feed points of the top are those that its grid stage wrote
BUMPS := build/vor_top/reports/bumps.toml
bump-sources:
	python3 scripts/bump_sources.py --check --bumps $(BUMPS) --config signoff/vor_top.toml

# and the comparison must fail on a configuration with one point moved
bump-sources-selftest:
	@sed '0,/\["M9", /s//["M9", 1/' signoff/vor_top.toml > build/bump_sources_bad.toml
	@if python3 scripts/bump_sources.py --check --bumps $(BUMPS) --config build/bump_sources_bad.toml; then \
	  echo "the feed point comparison passed a moved point"; exit 1; \
	else \
	  echo "feed point self-test: failed as it must"; \
	fi

# the target script must fail on a floorplan that breaks every target
targets-selftest:
	@if python3 scripts/check_targets.py --level vor_slice --stage floorplan --def tests/cases/targets_bad.def \
	    --lef $(TARGET_LEFS) --max-layer M6 > build/targets_selftest.log 2>&1; then \
	  echo "the target script passed a bad floorplan"; exit 1; \
	else \
	  grep -c '^FAIL' build/targets_selftest.log | xargs echo "target script self-test: failures found on the bad floorplan:"; \
	fi

# Negative slack in a stage summary fails unless signoff/pending lists it,
# and a pending row excuses only the figures that its pattern names.
slack-selftest:
	@if python3 scripts/check_slack.py --level selftest --summary tests/cases/summary_negative.txt > build/slack_selftest.log 2>&1; then \
	  echo "the slack check passed a summary with negative slack"; exit 1; \
	else \
	  grep '^FAIL' build/slack_selftest.log; echo "slack check self-test: failed as it must"; \
	fi
	@if python3 scripts/check_slack.py --level vor_top --summary tests/cases/summary_hold_unlisted.txt \
	    --pending tests/cases/pending_shift_hold > build/slack_selftest_pending.log 2>&1; then \
	  cat build/slack_selftest_pending.log; echo "the slack check let a shift-mode pending row excuse functional hold"; exit 1; \
	fi
	@grep -q '^FAIL vor_top:slack:hold/slow ' build/slack_selftest_pending.log && \
	  grep -q '^FAIL vor_top:slack:hold/fast ' build/slack_selftest_pending.log || \
	  { cat build/slack_selftest_pending.log; echo "slack check self-test: hold/slow and hold/fast must both fail"; exit 1; }
	@grep '^FAIL' build/slack_selftest_pending.log
	@echo "slack check self-test: the shift-mode row excused no functional hold, as it must"
