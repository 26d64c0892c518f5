# Top-level testbench

BUILD    ?= ../../build/top
ROOT     := $(abspath ../..)
RTL_LIST ?= $(ROOT)/rtl/files.f
JOBS     ?= 8
TIMEOUT  ?= 600

RTL_SOURCES = $(addprefix $(ROOT)/,$(shell grep -v '^\s*\#' $(RTL_LIST) | grep -v '^\s*$$'))
MODELS      = $(addprefix $(ROOT)/tb/models/,transport_delay.sv ecp5_primitives.sv sram_model.sv)
TB_SOURCES  = $(MODELS) tb_top.sv
HARNESS     = $(wildcard harness/*.cpp)
MODEL_LIB   = $(BUILD)/model/libhqos_model.a

VERILATOR_FLAGS = --cc --exe --build --timing --timescale 1ps/1ps -O3 --x-assign fast \
  --x-initial unique -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --top-module tb_top -j $(JOBS) \
  -CFLAGS "-O2 -std=c++17 -I$(ROOT)/model/include -I$(CURDIR)/harness" \
  -LDFLAGS "$(abspath $(MODEL_LIB))"

CASES_SHORT   = $(sort $(wildcard $(ROOT)/tests/cases/top/*.case))
CASES_RELEASE = $(sort $(wildcard $(ROOT)/tests/cases/top/release/*.case))

.PHONY: test primitives release coverage fourstate build trace clean \
        netlist netlist-build netlist-check netlist-smoke

test: primitives $(BUILD)/sim/tb_top
	@echo "top: running $(words $(CASES_SHORT)) short cases"
	python3 run_cases.py --simulator $(BUILD)/sim/tb_top --jobs $(JOBS) --timeout $(TIMEOUT) \
	  --log-dir $(BUILD)/logs $(CASES_SHORT)

release: $(BUILD)/sim/tb_top $(BUILD)/coverage/tb_top
	@echo "top: running $(words $(CASES_RELEASE)) full-length cases"
	status=0; \
	python3 run_cases.py --simulator $(BUILD)/sim/tb_top --jobs $(JOBS) --timeout 7200 \
	  --log-dir $(BUILD)/logs-release $(CASES_RELEASE) || status=1; \
	$(MAKE) coverage || status=1; \
	exit $$status

coverage: $(BUILD)/coverage/tb_top
	@echo "top: line coverage over the short cases"
	rm -rf $(BUILD)/coverage/data && mkdir -p $(BUILD)/coverage/data
	status=0; \
	python3 run_cases.py --simulator $(BUILD)/coverage/tb_top --jobs $(JOBS) --timeout 1800 \
	  --log-dir $(BUILD)/coverage/logs --coverage-dir $(BUILD)/coverage/data $(CASES_SHORT) || status=1; \
	verilator_coverage --write-info $(BUILD)/coverage/coverage.info $(BUILD)/coverage/data/*.dat || exit 1; \
	python3 coverage_report.py --root $(ROOT) --target 90 $(BUILD)/coverage/coverage.info || status=1; \
	exit $$status

build: $(BUILD)/sim/tb_top

# the models themselves, in both simulators
PRIMITIVE_SOURCES = $(MODELS) $(ROOT)/tb/models/primitives_check.sv

primitives: $(PRIMITIVE_SOURCES)
	@echo "top: checking the primitive and SRAM models"
	@mkdir -p $(BUILD)/primitives
	verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module primitives_check -Mdir $(BUILD)/primitives/obj -o check $(PRIMITIVE_SOURCES) \
	  > $(BUILD)/primitives/build.log 2>&1 || { tail -20 $(BUILD)/primitives/build.log; exit 1; }
	$(BUILD)/primitives/obj/check | tee $(BUILD)/primitives/verilator.log | grep 'primitives: [FP]'
	@grep -q '^primitives: PASS' $(BUILD)/primitives/verilator.log
	iverilog -g2012 -s primitives_check -o $(BUILD)/primitives/check.vvp $(PRIMITIVE_SOURCES)
	vvp -n $(BUILD)/primitives/check.vvp | tee $(BUILD)/primitives/icarus.log | grep 'primitives: [FP]'
	@grep -q '^primitives: PASS' $(BUILD)/primitives/icarus.log

# waveform build for debugging, run with TB_TRACE=file.fst:microseconds
trace: $(BUILD)/trace/tb_top

$(BUILD)/trace/tb_top: $(RTL_LIST) $(RTL_SOURCES) $(TB_SOURCES) $(HARNESS) $(wildcard harness/*.h) $(MODEL_LIB)
	@echo "top: verilating the top level with tracing"
	@mkdir -p $(BUILD)/trace
	verilator $(VERILATOR_FLAGS) --trace-fst -Mdir $(BUILD)/trace/obj $(RTL_SOURCES) $(TB_SOURCES) \
	  $(abspath $(HARNESS)) -o $(abspath $@) > $(BUILD)/trace/build.log 2>&1 \
	  || { tail -40 $(BUILD)/trace/build.log; exit 1; }

$(MODEL_LIB):
	$(MAKE) -C $(ROOT)/model lib BUILD=$(abspath $(BUILD))/model

$(BUILD)/sim/tb_top: $(RTL_LIST) $(RTL_SOURCES) $(TB_SOURCES) $(HARNESS) $(wildcard harness/*.h) $(MODEL_LIB)
	@echo "top: verilating the top level"
	@mkdir -p $(BUILD)/sim
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/sim/obj $(RTL_SOURCES) $(TB_SOURCES) \
	  $(abspath $(HARNESS)) -o $(abspath $@) > $(BUILD)/sim/build.log 2>&1 \
	  || { tail -40 $(BUILD)/sim/build.log; exit 1; }

$(BUILD)/coverage/tb_top: $(RTL_LIST) $(RTL_SOURCES) $(TB_SOURCES) $(HARNESS) $(wildcard harness/*.h) $(MODEL_LIB)
	@echo "top: verilating the top level with line coverage"
	@mkdir -p $(BUILD)/coverage
	verilator $(VERILATOR_FLAGS) --coverage-line -Mdir $(BUILD)/coverage/obj $(RTL_SOURCES) \
	  $(TB_SOURCES) $(abspath $(HARNESS)) -o $(abspath $@) > $(BUILD)/coverage/build.log 2>&1 \
	  || { tail -40 $(BUILD)/coverage/build.log; exit 1; }

# four-state check of the control outputs after reset
fourstate: $(RTL_LIST)
	@echo "top: four-state run with Icarus"
	@mkdir -p $(BUILD)/fourstate
	iverilog -g2012 -o $(BUILD)/fourstate/fourstate.vvp -s fourstate_tb \
	  $(MODELS) fourstate_tb.sv $(RTL_SOURCES) \
	  > $(BUILD)/fourstate/build.log 2>&1 || { tail -40 $(BUILD)/fourstate/build.log; exit 1; }
	vvp -n $(BUILD)/fourstate/fourstate.vvp | tee $(BUILD)/fourstate/run.log
	@grep -q '^fourstate: PASS' $(BUILD)/fourstate/run.log

# Netlist smoke test, outside CI. The whole design is synthesized, written
# back as Verilog and run in the pins-only mode with the ECP5 cell models of
# the installed yosys. A copy with one framer's data pin stuck low must fail.
NETLIST_BUILD   = $(BUILD)/netlist
NETLIST_JSON   ?= $(NETLIST_BUILD)/synth/gigue_hqos.json
NETLIST_TIMEOUT ?= 1800
STUCK_BEAM      ?= 3
CELL_LIBRARY    = $(shell yosys-config --datdir)/ecp5
CELL_SOURCES    = $(CELL_LIBRARY)/common_sim.vh $(CELL_LIBRARY)/ccu2c_sim.vh
NETLIST_MODELS  = $(MODELS) $(ROOT)/tb/netlist/dp16kd.sv
IO_MODEL        = $(ROOT)/tb/netlist/trellis_io.sv
CASES_NETLIST   = $(sort $(wildcard $(ROOT)/tests/cases/netlist/*.case))

NETLIST_FLAGS = --cc --exe --build --timing --timescale 1ps/1ps -O3 --x-assign fast \
  --x-initial unique -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN \
  +define+NETLIST --top-module tb_top -j $(JOBS) -I$(CELL_LIBRARY) \
  -CFLAGS "-O1 -std=c++17 -I$(ROOT)/model/include -I$(CURDIR)/harness" \
  -LDFLAGS "$(abspath $(MODEL_LIB))"

netlist: netlist-smoke

netlist-build: $(NETLIST_BUILD)/good/tb_top

$(NETLIST_JSON): $(RTL_LIST) $(RTL_SOURCES) $(ROOT)/flow/synth.sh
	$(ROOT)/flow/synth.sh $(@D)

# write the simulation netlist, and its copy with one beam data pin held low
$(NETLIST_BUILD)/good/gigue_hqos.v: $(NETLIST_JSON)
	@echo "netlist: writing the simulation netlist"
	@mkdir -p $(@D)
	start=$$(date +%s); \
	TMPDIR=/tmp yosys -q -l $(@D)/write.log -p "read_json $<; write_verilog -noattr $@" || exit 1; \
	echo "netlist: written in $$(( $$(date +%s) - start )) s"

$(NETLIST_BUILD)/stuck/gigue_hqos.v: $(NETLIST_JSON)
	@echo "netlist: writing a copy with beam_data[$(STUCK_BEAM)] stuck low"
	@mkdir -p $(@D)
	TMPDIR=/tmp yosys -q -l $(@D)/write.log -p "read_json $<; cd gigue_hqos_top; \
	  connect -unset beam_data[$(STUCK_BEAM)]; connect -set beam_data[$(STUCK_BEAM)] 1'b0; cd; \
	  write_verilog -noattr $@"

# verilate one netlist with the testbench, the cell models and the board models
# (the I/O buffer model comes first, and only it may replace a library cell)
$(NETLIST_BUILD)/%/tb_top: $(NETLIST_BUILD)/%/gigue_hqos.v $(IO_MODEL) $(CELL_SOURCES) $(NETLIST_MODELS) \
    tb_top.sv $(HARNESS) $(wildcard harness/*.h) $(MODEL_LIB)
	@echo "netlist: verilating $(@D)/gigue_hqos.v"
	start=$$(date +%s); \
	verilator $(NETLIST_FLAGS) -Mdir $(@D)/obj $(IO_MODEL) $(CELL_SOURCES) $(NETLIST_MODELS) $< \
	  tb_top.sv $(abspath $(HARNESS)) -o $(abspath $@) > $(@D)/build.log 2>&1 \
	  || { tail -40 $(@D)/build.log; exit 1; }; \
	if grep -- '-MODDUP' $(@D)/build.log | grep -v "module: 'TRELLIS_IO'"; then \
	  echo "netlist: a cell model other than TRELLIS_IO is declared twice"; rm -f $@; exit 1; \
	fi; \
	echo "netlist: verilated in $$(( $$(date +%s) - start )) s"

# the block RAM model on its own, in both simulators
netlist-check: $(ROOT)/tb/netlist/dp16kd.sv $(ROOT)/tb/netlist/dp16kd_check.sv
	@echo "netlist: checking the block RAM model"
	@mkdir -p $(NETLIST_BUILD)/check
	verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module dp16kd_check -Mdir $(NETLIST_BUILD)/check/obj -o check $^ \
	  > $(NETLIST_BUILD)/check/build.log 2>&1 || { tail -20 $(NETLIST_BUILD)/check/build.log; exit 1; }
	$(NETLIST_BUILD)/check/obj/check | tee $(NETLIST_BUILD)/check/verilator.log | grep 'dp16kd: [FP]'
	@grep -q '^dp16kd: PASS' $(NETLIST_BUILD)/check/verilator.log
	iverilog -g2012 -s dp16kd_check -o $(NETLIST_BUILD)/check/check.vvp $^
	vvp -n $(NETLIST_BUILD)/check/check.vvp | tee $(NETLIST_BUILD)/check/icarus.log | grep 'dp16kd: [FP]'
	@grep -q '^dp16kd: PASS' $(NETLIST_BUILD)/check/icarus.log

# The good netlist must pass every case. The stuck copy must fail each case
# with packets of the stuck beam lost, and for no other reason than a check.
netlist-smoke: netlist-check $(NETLIST_BUILD)/good/tb_top $(NETLIST_BUILD)/stuck/tb_top
	@echo "netlist: running $(words $(CASES_NETLIST)) cases on the netlist"
	python3 run_cases.py --simulator $(NETLIST_BUILD)/good/tb_top --jobs $(JOBS) \
	  --timeout $(NETLIST_TIMEOUT) --log-dir $(NETLIST_BUILD)/logs $(CASES_NETLIST)
	@echo "netlist: running the cases on the copy with beam_data[$(STUCK_BEAM)] stuck, each must fail"
	python3 run_cases.py --simulator $(NETLIST_BUILD)/stuck/tb_top --jobs $(JOBS) \
	  --timeout $(NETLIST_TIMEOUT) --log-dir $(NETLIST_BUILD)/logs-stuck $(CASES_NETLIST) \
	  > $(NETLIST_BUILD)/stuck.log; cat $(NETLIST_BUILD)/stuck.log
	python3 $(ROOT)/tb/netlist/expect_failure.py --runner-log $(NETLIST_BUILD)/stuck.log \
	  --log-dir $(NETLIST_BUILD)/logs-stuck --beam $(STUCK_BEAM) $(CASES_NETLIST)

clean:
	rm -rf $(BUILD)/sim $(BUILD)/coverage $(BUILD)/fourstate $(BUILD)/primitives $(BUILD)/trace \
	  $(BUILD)/logs $(BUILD)/logs-release $(NETLIST_BUILD)
