# Framer unit test

ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/framer

RTL := $(ROOT)/rtl/common/hqos_pkg.sv \
       $(ROOT)/rtl/common/sync_bits.sv \
       $(ROOT)/rtl/common/tmr_vote.sv \
       $(ROOT)/rtl/framer/framer_pkg.sv \
       $(ROOT)/rtl/framer/beam_credit_copy.sv \
       $(ROOT)/rtl/framer/beam_framer_core_copy.sv \
       $(ROOT)/rtl/framer/beam_framer_tx_copy.sv \
       $(ROOT)/rtl/framer/descriptor_ram.sv \
       $(ROOT)/rtl/framer/beam_framer.sv \
       $(ROOT)/rtl/framer/beam_link_out.sv

BENCH := $(ROOT)/tb/models/transport_delay.sv $(ROOT)/tb/models/ecp5_primitives.sv tb_beam_framer.sv

RESET := $(ROOT)/rtl/common/sync_bits.sv \
         $(ROOT)/rtl/common/tmr_vote.sv \
         $(ROOT)/rtl/top/reset_pkg.sv \
         $(ROOT)/rtl/top/reset_control_copy.sv \
         $(ROOT)/rtl/top/reset_control.sv

# PLUSARGS reaches both simulators, for example +framer_selftest=words.
# Icarus runs the cut sweep on one frame length, because it is about 18 times
# slower than Verilator on this bench.
PLUSARGS ?=

.PHONY: test lint compile-icarus run run-icarus reset selftest

test: lint compile-icarus run run-icarus reset

lint:
	@echo "framer: verilator lint"
	verilator --lint-only -Wall lint.vlt $(filter-out %beam_link_out.sv,$(RTL)) --top-module beam_framer
	verilator --lint-only -Wall $(RESET) --top-module reset_control
	@echo "framer: yosys read_slang"
	mkdir -p $(BUILD)
	TMPDIR=/tmp yosys -q -l $(BUILD)/slang.log -p "read_slang --top beam_framer $(filter-out %beam_link_out.sv,$(RTL)); hierarchy -check -top beam_framer"

compile-icarus:
	@echo "framer: icarus compile"
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/framer.vvp -s beam_framer $(filter-out %beam_link_out.sv,$(RTL)) 2> $(BUILD)/icarus.log || { cat $(BUILD)/icarus.log; exit 1; }
	! grep -v "sorry: constant selects in always_\* processes" $(BUILD)/icarus.log | grep -i -E "error|sorry"

run:
	@echo "framer: verilator build"
	mkdir -p $(BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module tb_beam_framer \
	  --Mdir $(BUILD)/obj_dir -o framer_sim $(RTL) $(BENCH) > $(BUILD)/build.log 2>&1 || { tail -30 $(BUILD)/build.log; exit 1; }
	@echo "framer: run"
	$(BUILD)/obj_dir/framer_sim +verilator+quiet $(PLUSARGS) | grep -v '^- ' | tee $(BUILD)/run.log
	tail -1 $(BUILD)/run.log | grep -q -E "^[0-9]+ passed, 0 failed$$"

run-icarus:
	@echo "framer: icarus build"
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/framer_tb.vvp -s tb_beam_framer $(RTL) $(BENCH) 2> $(BUILD)/icarus_tb.log || { cat $(BUILD)/icarus_tb.log; exit 1; }
	@echo "framer: icarus run"
	vvp -n $(BUILD)/framer_tb.vvp +framer_sweep=short $(PLUSARGS) | grep -v '^- \|VCD\|\$$finish' | tee $(BUILD)/icarus_run.log
	tail -1 $(BUILD)/icarus_run.log | grep -q -E "^[0-9]+ passed, 0 failed$$"

# every planted group of checks must fail, outside the test target
SELFTESTS := words timeout credits balance charge flush first

selftest: run
	@for mode in $(SELFTESTS); do \
	  $(BUILD)/obj_dir/framer_sim +verilator+quiet +framer_selftest=$$mode > $(BUILD)/selftest_$$mode.log; \
	  summary=$$(grep -E "^[0-9]+ passed" $(BUILD)/selftest_$$mode.log | tail -1); \
	  echo "framer: self-test $$mode, $$summary"; \
	  echo "$$summary" | grep -q -E "^[0-9]+ passed, [1-9][0-9]* failed$$" || exit 1; \
	done

# reset controller, two-state in Verilator and four-state in Icarus
reset:
	@echo "reset: verilator build"
	mkdir -p $(BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_reset_control \
	  --Mdir $(BUILD)/reset_dir -o reset_sim $(RESET) tb_reset_control.sv > $(BUILD)/reset_build.log 2>&1 || { tail -30 $(BUILD)/reset_build.log; exit 1; }
	$(BUILD)/reset_dir/reset_sim +verilator+quiet | grep -v '^- ' | tee $(BUILD)/reset_run.log
	tail -1 $(BUILD)/reset_run.log | grep -q -E "^[0-9]+ passed, 0 failed$$"
	@echo "reset: icarus four-state run"
	iverilog -g2012 -o $(BUILD)/reset.vvp -s tb_reset_control $(RESET) tb_reset_control.sv 2> $(BUILD)/reset_icarus_build.log || { cat $(BUILD)/reset_icarus_build.log; exit 1; }
	vvp -n $(BUILD)/reset.vvp | grep -v "VCD\|\$$finish" | tee $(BUILD)/reset_icarus.log
	tail -1 $(BUILD)/reset_icarus.log | grep -q -E "^[0-9]+ passed, 0 failed$$"

# framer out of context, core 120 MHz, tx 100 MHz, ref 33.3 MHz, seeds side by side
SEEDS ?= 1 2 3 4
OOC_CLOCKS ?= $(ROOT)/constraints/framer_ooc.py

ooc:
	@echo "framer: out-of-context synthesis"
	mkdir -p $(BUILD)/ooc
	TMPDIR=/tmp yosys -q -l $(BUILD)/ooc/synth.log -p "read_slang --best-effort-hierarchy --top beam_framer $(filter-out %beam_link_out.sv,$(RTL)); synth_ecp5 -nowidelut -top beam_framer -json $(BUILD)/ooc/framer.json; stat"
	grep -q "End of script" $(BUILD)/ooc/synth.log
	@echo "framer: place and route seeds $(SEEDS)"
	status=0; pids=""; for seed in $(SEEDS); do \
	  timeout 1500 nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
	    --json $(BUILD)/ooc/framer.json --pre-pack $(OOC_CLOCKS) --seed $$seed \
	    --log $(BUILD)/ooc/pnr_seed$$seed.log > /dev/null 2>&1 & pids="$$pids $$!"; \
	done; for pid in $$pids; do wait $$pid || status=1; done; \
	for seed in $(SEEDS); do \
	  figures=$$(grep "Max frequency for clock" $(BUILD)/ooc/pnr_seed$$seed.log | tail -3); \
	  [ $$(echo "$$figures" | grep -c "PASS at") = 3 ] || status=1; \
	  echo "$$figures" | sed "s/^Info: /framer: seed $$seed /"; \
	done; exit $$status
