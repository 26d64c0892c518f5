#!/usr/bin/env bash
# Ingress unit checks
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/ingress/unit}
mkdir -p "$out"
cd "$root"

rtl=$(grep '^rtl/' tb/unit/ingress/files.f | grep -v ingress_io.sv)
models="rtl/ingress/ingress_io.sv tb/models/transport_delay.sv tb/models/ecp5_primitives.sv"
tb_files=$(cat tb/unit/ingress/files.f)
x_files="$(grep -v ingress_tb.sv tb/unit/ingress/files.f) tb/unit/ingress/ingress_x_tb.sv"

# require the closing line of a testbench, with no failure
check_log() {
  local log=$1
  local line
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1 || true)
  if [ -z "$line" ]; then
    echo "unit: $log has no result line" >&2
    return 1
  fi
  echo "unit: $(basename "$log" .log): $line"
  case "$line" in
    0\ passed*) echo "unit: no check ran" >&2; return 1 ;;
    *\ 0\ failed) ;;
    *) return 1 ;;
  esac
}

echo "unit: lint"
verilator --lint-only -Wall tb/unit/ingress/lint.vlt $rtl --top-module ingress_receiver
verilator --lint-only -Wall --timescale 1ps/1fs --timing --no-sched-zero-delay tb/unit/ingress/lint.vlt $models --top-module ingress_io

echo "unit: verilator build"
verilator --binary --timing --no-sched-zero-delay --timescale 1ps/1fs -Wno-fatal -Wno-lint -Wno-style \
  -Itb/unit/ingress --top-module ingress_tb -O2 $tb_files --Mdir "$out/verilator" -o ingress_tb > "$out/verilator_build.log" 2>&1

# Start the lane skew, lane order and relock scenarios beside the upset build and the other two
# runs, which together take about as long as the lane skew scenario, and end them if the script
# stops before collecting them.
echo "unit: verilator run of the lane skew scenario, in the background"
timeout 1200 "$out/verilator/ingress_tb" +lane_skew > "$out/ingress_tb_skew.log" 2>&1 &
skew_pid=$!

echo "unit: verilator run of the lane order scenario, in the background"
timeout 600 "$out/verilator/ingress_tb" +lane_order > "$out/ingress_tb_order.log" 2>&1 &
order_pid=$!

echo "unit: verilator run of the relock scenario, in the background"
timeout 900 "$out/verilator/ingress_tb" +relock +relock_rounds=12 > "$out/ingress_tb_relock.log" 2>&1 &
relock_pid=$!
trap 'kill "$skew_pid" "$order_pid" "$relock_pid" 2> /dev/null || true' EXIT

verilator --binary --timing --no-sched-zero-delay --timescale 1ps/1fs -Wno-fatal -Wno-lint -Wno-style \
  -DHQOS_UPSET -Itb/unit/ingress --top-module ingress_tb -O2 $tb_files --Mdir "$out/verilator_upset" -o ingress_tb \
  > "$out/verilator_upset_build.log" 2>&1

failures=0

echo "unit: verilator run"
timeout 1200 "$out/verilator/ingress_tb" | tee "$out/ingress_tb.log" || failures=$((failures + 1))
check_log "$out/ingress_tb.log" || failures=$((failures + 1))

echo "unit: verilator run with upsets"
timeout 1200 "$out/verilator_upset/ingress_tb" | tee "$out/ingress_tb_upset.log" || failures=$((failures + 1))
check_log "$out/ingress_tb_upset.log" || failures=$((failures + 1))

echo "unit: waiting for the lane order scenario"
wait "$order_pid" || failures=$((failures + 1))
cat "$out/ingress_tb_order.log"
check_log "$out/ingress_tb_order.log" || failures=$((failures + 1))

echo "unit: waiting for the relock scenario"
wait "$relock_pid" || failures=$((failures + 1))
cat "$out/ingress_tb_relock.log"
check_log "$out/ingress_tb_relock.log" || failures=$((failures + 1))

echo "unit: waiting for the lane skew scenario"
wait "$skew_pid" || failures=$((failures + 1))
trap - EXIT
cat "$out/ingress_tb_skew.log"
check_log "$out/ingress_tb_skew.log" || failures=$((failures + 1))

if [ "$failures" -ne 0 ]; then
  echo "unit: a verilator run failed" >&2
  exit 1
fi

echo "unit: icarus compile and four-state run"
rm -f "$out/ingress_tb.vvp" "$out/ingress_x_tb.vvp"
iverilog -g2012 -I tb/unit/ingress -o "$out/ingress_tb.vvp" $tb_files 2>&1 | grep -v 'sorry: constant selects' || true
test -s "$out/ingress_tb.vvp"
iverilog -g2012 -I tb/unit/ingress -o "$out/ingress_x_tb.vvp" $x_files 2>&1 | grep -v 'sorry: constant selects' || true
timeout 1200 vvp -n "$out/ingress_x_tb.vvp" | tee "$out/ingress_x_tb.log"
check_log "$out/ingress_x_tb.log"

echo "unit: done"
