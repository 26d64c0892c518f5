# gigue-hqos build and test

BUILD   ?= build
SEEDS   ?= 1 2 3 4
DEVICE  := --85k --package CABGA381 --speed 8
SOURCES := $(shell grep -v '^\s*\#' rtl/files.f | grep -v '^\s*$$')
UNITS   := engine buffer ingress framer host

.PHONY: test lint lint-verilator lint-slang model-test docs-check pin-check constraint-check \
        units $(addprefix unit-,$(UNITS)) top-sim synth pack planted-bugs \
        tmr-selftest timing-selftest known-miss-selftest pnr netlist release model clean

# checks run on every landing
CHECKS := lint-verilator lint-slang model-test docs-check pin-check constraint-check \
          $(addprefix unit-,$(UNITS)) top-sim pack planted-bugs tmr-selftest \
          timing-selftest known-miss-selftest

test:
	python3 scripts/check_runner.py --known tests/known_misses.tsv $(CHECKS)

lint: lint-verilator lint-slang

lint-verilator:
	@echo "lint: verilator"
	verilator --lint-only -Wall --timing --timescale 1ps/1ps --top-module gigue_hqos_top \
	  rtl/lint.vlt rtl/engine/engine_lint.vlt $(wildcard tb/unit/*/lint.vlt) \
	  $(SOURCES) tb/models/transport_delay.sv tb/models/ecp5_primitives.sv

lint-slang:
	@echo "lint: yosys read_slang"
	mkdir -p $(BUILD)/lint
	TMPDIR=/tmp yosys -q -l $(BUILD)/lint/slang.log -p "read_slang --best-effort-hierarchy --top gigue_hqos_top $(SOURCES); hierarchy -check -top gigue_hqos_top"

model-test:
	$(MAKE) -C model test BUILD=$(abspath $(BUILD))/model

docs-check:
	python3 scripts/docs_check.py doc

# each check also runs once on a bad input that it must reject
pin-check:
	python3 scripts/pin_check.py constraints/gigue_hqos.lpf rtl/top/gigue_hqos_top.sv
	! python3 scripts/pin_check.py tests/cases/pin_check/bad_placement.lpf rtl/top/gigue_hqos_top.sv > /dev/null
	! python3 scripts/pin_check.py tests/cases/pin_check/bad_syntax.lpf rtl/top/gigue_hqos_top.sv > /dev/null

constraint-check:
	python3 scripts/constraint_check.py constraints/gigue_hqos.lpf
	! python3 scripts/constraint_check.py tests/cases/constraint_check/slow_and_missing.lpf > /dev/null

units: $(addprefix unit-,$(UNITS))

# each unit testbench has a Makefile with a test target or a run script
define unit_rule
unit-$(1):
	if [ -f tb/unit/$(1)/Makefile ]; then \
	  $$(MAKE) -C tb/unit/$(1) test BUILD=$$(abspath $$(BUILD))/unit/$(1); \
	else \
	  tb/unit/$(1)/run.sh; \
	fi
endef
$(foreach unit,$(UNITS),$(eval $(call unit_rule,$(unit))))

top-sim:
	$(MAKE) -C tb/top test BUILD=$(abspath $(BUILD))/top

# whole design
synth: $(BUILD)/synth/gigue_hqos.json

$(BUILD)/synth/gigue_hqos.json: $(SOURCES) flow/synth.sh
	flow/synth.sh $(BUILD)/synth

pack: $(BUILD)/synth/gigue_hqos.json
	@echo "pack: nextpnr-ecp5 --pack-only"
	nextpnr-ecp5 $(DEVICE) --json $< --lpf constraints/gigue_hqos.lpf --pack-only \
	  > $(BUILD)/synth/pack.log 2>&1 || { tail -20 $(BUILD)/synth/pack.log; exit 1; }
	python3 scripts/utilisation.py $(BUILD)/synth/pack.log

planted-bugs:
	python3 scripts/plant_bugs.py run --jobs 3

# timing summary on committed logs: every clock met, clocks missing, a line it cannot parse
timing-selftest:
	python3 scripts/timing_summary.py tests/cases/timing_summary/met/seed1 tests/cases/timing_summary/met/seed2
	! python3 scripts/timing_summary.py tests/cases/timing_summary/missing/seed1 tests/cases/timing_summary/missing/seed2 > /dev/null
	! python3 scripts/timing_summary.py tests/cases/timing_summary/unparsed/seed1 tests/cases/timing_summary/unparsed/seed2 > /dev/null

known-miss-selftest:
	python3 scripts/known_miss_selftest.py

# copy check on a small test design, passing once and failing on each bad input
tmr-selftest:
	tests/cases/tmr_check/run.sh $(BUILD)/tmr_check

# full-size runs, outside CI
pnr: $(BUILD)/synth/gigue_hqos.json
	@echo "pnr: seeds $(SEEDS) side by side"
	status=0; for seed in $(SEEDS); do \
	  flow/pnr.sh $< $$seed $(BUILD)/pnr/seed$$seed & \
	done; for job in $$(jobs -p); do wait $$job || status=1; done; \
	python3 scripts/timing_summary.py $(addprefix $(BUILD)/pnr/seed,$(SEEDS)) || status=1; \
	for seed in $(SEEDS); do \
	  echo "pnr: copy check of seed $$seed"; \
	  python3 scripts/tmr_check.py $< --placed $(BUILD)/pnr/seed$$seed/routed.json \
	    --regions $(BUILD)/pnr/seed$$seed/regions.json > $(BUILD)/pnr/seed$$seed/tmr_check.log 2>&1 \
	    || { tail -5 $(BUILD)/pnr/seed$$seed/tmr_check.log; status=1; }; \
	done; \
	exit $$status

# netlist smoke test on the whole-design synthesis, outside CI
netlist: $(BUILD)/synth/gigue_hqos.json
	$(MAKE) -C tb/top netlist BUILD=$(abspath $(BUILD))/top \
	  NETLIST_JSON=$(abspath $(BUILD))/synth/gigue_hqos.json

release: pnr model netlist
	$(MAKE) -C tb/top release BUILD=$(abspath $(BUILD))/top

model:
	command -v rumur > /dev/null || { apt-get update -q && apt-get install -y -q rumur; }
	$(MAKE) -C murphi model BUILD=$(abspath $(BUILD))/murphi

clean:
	rm -rf $(BUILD)/*
