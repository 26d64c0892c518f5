#!/bin/sh
# Buffer unit checks: lint, Verilator run, Icarus run
#
# usage: tb/unit/buffer/run.sh [lint|verilator|icarus|all|selftest]
# Outputs go to build/buffer/unit, or to BUFFER_UNIT_BUILD. Exits non-zero on
# any failure.
set -eu
cd "$(dirname "$0")/../../.."
out=${BUFFER_UNIT_BUILD:-build/buffer/unit}
mkdir -p $out
rtl=$(cat tb/unit/buffer/buffer.f)
tb="tb/models/transport_delay.sv tb/models/sram_model.sv tb/unit/buffer/buffer_manager_tb.sv"
mode=${1:-all}

# a run passes only with its summary line and no failure
verdict() {
  summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$1" | tail -1)
  [ -n "$summary" ] || { echo "$2: no summary line"; return 1; }
  echo "$2: $summary"
  case "$summary" in *" 0 failed") return 0 ;; *) return 1 ;; esac
}

if [ "$mode" = lint ] || [ "$mode" = all ]; then
  echo "lint: verilator -Wall on the buffer unit"
  status=0
  verilator --lint-only -Wall $rtl --top-module buffer_manager > $out/lint.log 2>&1 || status=$?
  grep -E "^%(Warning|Error)" $out/lint.log | grep -v "rtl/common/" | grep -v "Exiting due to [0-9]* warning" \
    > $out/lint_own.log || true
  if [ "$status" -ne 0 ] && ! grep -q "^%Warning" $out/lint.log; then
    tail -5 $out/lint.log
    echo "lint: FAIL, verilator did not run"
    exit 1
  fi
  if [ -s $out/lint_own.log ]; then
    cat $out/lint_own.log
    echo "lint: FAIL"
    exit 1
  fi
  echo "lint: clean outside rtl/common ($(grep -c '^%Warning' $out/lint.log || true) warnings there)"
fi

run_verilator() {
  echo "verilator: building"
  verilator --binary -j 4 --timing -Wno-fatal -Wno-lint -Wno-style --Mdir $out/verilator \
    --top-module buffer_manager_tb $rtl $tb > $out/verilator_build.log 2>&1 \
    || { tail -20 $out/verilator_build.log; echo "verilator: build failed"; exit 1; }
  echo "verilator: running"
  timeout 1200 $out/verilator/Vbuffer_manager_tb > $out/verilator.log 2>&1 || true
  grep -v " of packet " $out/verilator.log | grep -E "^phase|bytes:|^FAIL" || true
  verdict $out/verilator.log verilator
}

# the clean-phase checks must fail when they expect an uncorrectable error
if [ "$mode" = selftest ]; then
  [ -x $out/verilator/Vbuffer_manager_tb ] || { echo "selftest: run the verilator mode first"; exit 1; }
  echo "selftest: expecting an uncorrectable error in every clean phase"
  timeout 1200 $out/verilator/Vbuffer_manager_tb +buffer_selftest=uncorrected > $out/selftest.log 2>&1 || true
  grep -E "^FAIL" $out/selftest.log || true
  summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" $out/selftest.log | tail -1)
  echo "selftest: ${summary:-no summary line}"
  case "$summary" in *" 0 failed"|"") exit 1 ;; esac
fi

run_icarus() {
  echo "icarus: compiling"
  iverilog -g2012 -o $out/icarus.vvp -s buffer_manager_tb $rtl $tb > $out/icarus_build.log 2>&1 \
    || { grep -v "sorry: constant selects" $out/icarus_build.log | tail -20; echo "icarus: compile failed"; exit 1; }
  echo "icarus: running, about 10 minutes"
  timeout 3000 vvp -n $out/icarus.vvp > $out/icarus.log 2>&1 || true
  grep -v " of packet " $out/icarus.log | grep -E "^phase|bytes:|^FAIL" || true
  verdict $out/icarus.log icarus
}

# run both simulators side by side, each into its own log, then show them in turn
case "$mode" in
  verilator) run_verilator ;;
  icarus) run_icarus ;;
  all)
    echo "verilator and icarus: running side by side"
    run_verilator > $out/verilator_mode.out 2>&1 & verilator_job=$!
    run_icarus > $out/icarus_mode.out 2>&1 & icarus_job=$!
    verilator_status=0
    icarus_status=0
    wait $verilator_job || verilator_status=$?
    cat $out/verilator_mode.out

    # a Verilator failure decides the bench, so stop Icarus rather than wait for it
    if [ "$verilator_status" -ne 0 ]; then
      pkill -P $icarus_job || true
      kill $icarus_job 2> /dev/null || true
      wait $icarus_job || true
      echo "icarus: stopped, because the verilator run failed"
      exit 1
    fi
    wait $icarus_job || icarus_status=$?
    cat $out/icarus_mode.out
    [ "$icarus_status" -eq 0 ] ;;
esac
