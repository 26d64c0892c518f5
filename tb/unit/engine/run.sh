#!/bin/sh
# Engine group unit testbench in Verilator and Icarus

set -eu

# first argument lint, verilator, icarus or all (default), then plusargs for the testbench;
# ENGINE_BUILD names the build folder (default build/engine), ENGINE_FILES the source list,
# ENGINE_GROUPS the first beams of the groups to simulate (default 0 4), ENGINE_JOBS the
# Verilator build jobs (default 4). "equivalence REVISION" runs the Verilator bench with the
# engine RTL of a git revision beside the design and compares their outputs in every cycle.
simulator=${1:-all}
[ $# -gt 0 ] && shift
case "$simulator" in
  lint|verilator|icarus|all) ;;
  equivalence) [ $# -gt 0 ] || { echo "usage: $0 equivalence REVISION [plusargs...]"; exit 2; } ;;
  *) echo "usage: $0 [lint|verilator|icarus|all|equivalence REVISION] [plusargs...]"; exit 2 ;;
esac
output=${ENGINE_BUILD:-build/engine}/tb
list=${ENGINE_FILES:-flow/ooc/engine_group.files}
mkdir -p "$output"
[ -f "$list" ] || { echo "engine: source list $list missing"; exit 1; }
sources=$(cat "$list")
waivers=""
[ -f rtl/engine/engine_lint.vlt ] && waivers=rtl/engine/engine_lint.vlt
status=0
groups=${ENGINE_GROUPS:-0 4}
jobs=${ENGINE_JOBS:-4}

# run each Icarus group beside the Verilator runs, because each takes minutes alone
if [ "$simulator" = all ]; then
  for first in $groups; do
    ENGINE_GROUPS=$first "$0" icarus "$@" > "$output/icarus_group_$first.out" 2>&1 &
    eval "icarus_pid_$first=\$!"
  done
  "$0" lint || status=1
  "$0" verilator "$@" || status=1
  for first in $groups; do
    eval "pid=\$icarus_pid_$first"
    wait "$pid" || status=1
    cat "$output/icarus_group_$first.out"
  done
  exit $status
fi

# check the closing line and the exit code of one run, and add it to the simulator's total
total_passed=0
total_failed=0
finish() {
  name=$1
  code=$2
  log=$3
  line=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$log" | tail -1 || true)
  if [ -z "$line" ]; then
    echo "$name: no result line (exit $code)"
    total_failed=$((total_failed + 1))
    status=1
    return
  fi
  total_passed=$((total_passed + $(echo "$line" | cut -d' ' -f1)))
  total_failed=$((total_failed + $(echo "$line" | cut -d' ' -f3)))
  if [ "$code" -ne 0 ] || ! echo "$line" | grep -q " 0 failed$"; then
    echo "$name: $line (exit $code)"
    if echo "$line" | grep -q " 0 failed$"; then total_failed=$((total_failed + 1)); fi
    status=1
  else
    echo "$name: $line"
  fi
}

# run one simulation, keeping its log and exit code
simulate() {
  log=$1
  shift
  { if "$@" 2>&1; then echo 0 > "$log.code"; else echo $? > "$log.code"; fi; } | tee "$log"
}

if [ "$simulator" = lint ] || [ "$simulator" = all ]; then
  echo "engine: lint with Verilator -Wall, with and without the upset hooks"
  for define in "" "-DHQOS_UPSET"; do
    for first in 0 4; do
      verilator --lint-only -Wall $define -GFIRST_BEAM=$first --top-module engine_group $waivers \
        $sources > "$output/lint.log" 2>&1 \
        || { echo "engine: lint failed $define FIRST_BEAM=$first"; grep -v "^ " "$output/lint.log" | head -20; status=1; }
    done
  done
  echo "engine: compile with Icarus -g2012"
  for first in 0 4; do
    iverilog -g2012 -s engine_group -Pengine_group.FIRST_BEAM=$first -o "$output/engine_group.vvp" \
      $sources > "$output/icarus_rtl.log" 2>&1 \
      || { echo "engine: Icarus compile failed FIRST_BEAM=$first"; grep -v "constant selects" "$output/icarus_rtl.log" | head -20; status=1; }
  done
  [ $status -eq 0 ] && echo "engine: lint and compile clean"
fi

if [ "$simulator" = equivalence ]; then
  revision=$1
  shift
  baseline="$output/baseline"
  rm -rf "$baseline"
  mkdir -p "$baseline"

  # take the revision's engine sources and prefix their module and package names with baseline_
  echo "engine: baseline RTL from $revision"
  engine_list=$(git show "$revision:flow/ooc/engine_group.files") \
    || { echo "engine: no engine source list at $revision"; exit 1; }
  baseline_sources=""
  for file in $(echo "$engine_list" | grep '^rtl/engine/'); do
    git show "$revision:$file" > "$baseline/$(basename "$file")" || { echo "engine: $file missing at $revision"; exit 1; }
    baseline_sources="$baseline_sources $baseline/$(basename "$file")"
  done
  [ -n "$baseline_sources" ] || { echo "engine: no engine sources at $revision"; exit 1; }
  rename=""
  for name in $(sed -n -E 's/^[[:space:]]*(module|package)[[:space:]]+([A-Za-z_][A-Za-z0-9_]*).*/\2/p' $baseline_sources); do
    rename="$rename s/\\b$name\\b/baseline_$name/g;"
  done
  sed -i -E "$rename" $baseline_sources

  total_passed=0
  total_failed=0
  for first in $groups; do
    echo "engine: building the comparison with Verilator, beams $first to $((first + 3))"
    if verilator --binary --timing -DHQOS_UPSET -DENGINE_BASELINE -Wno-fatal -Wno-lint -Wno-style -O2 -j "$jobs" \
         -GFIRST_BEAM=$first -Itb/unit/engine --top-module engine_tb -Mdir "$output/equivalence_$first" \
         -o engine_tb $waivers $sources $baseline_sources tb/unit/engine/engine_tb.sv \
         > "$output/equivalence_build_$first.log" 2>&1; then
      simulate "$output/equivalence_$first.log" "$output/equivalence_$first/engine_tb" "$@"
      finish "equivalence beams $first to $((first + 3))" "$(cat "$output/equivalence_$first.log.code")" \
        "$output/equivalence_$first.log"
    else
      echo "engine: Verilator build failed"
      tail -20 "$output/equivalence_build_$first.log"
      total_failed=$((total_failed + 1))
      status=1
    fi
  done
  echo "equivalence: $total_passed passed, $total_failed failed"
  exit $status
fi

if [ "$simulator" = verilator ] || [ "$simulator" = all ]; then
  total_passed=0
  total_failed=0
  for first in $groups; do
    echo "engine: building with Verilator, beams $first to $((first + 3))"
    if verilator --binary --timing -DHQOS_UPSET -Wno-fatal -Wno-lint -Wno-style -O2 -j "$jobs" \
         -GFIRST_BEAM=$first -Itb/unit/engine --top-module engine_tb -Mdir "$output/verilator_$first" \
         -o engine_tb $waivers $sources tb/unit/engine/engine_tb.sv > "$output/verilator_build_$first.log" 2>&1; then
      simulate "$output/verilator_$first.log" "$output/verilator_$first/engine_tb" "$@"
      finish "verilator beams $first to $((first + 3))" "$(cat "$output/verilator_$first.log.code")" \
        "$output/verilator_$first.log"
    else
      echo "engine: Verilator build failed"
      tail -20 "$output/verilator_build_$first.log"
      total_failed=$((total_failed + 1))
      status=1
    fi
  done
  echo "verilator: $total_passed passed, $total_failed failed"
fi

if [ "$simulator" = icarus ] || [ "$simulator" = all ]; then
  total_passed=0
  total_failed=0
  for first in $groups; do
    echo "engine: building with Icarus, beams $first to $((first + 3))"
    if iverilog -g2012 -DHQOS_UPSET -Itb/unit/engine -s engine_tb -Pengine_tb.FIRST_BEAM=$first \
         -o "$output/engine_tb_$first.vvp" $sources tb/unit/engine/engine_tb.sv \
         > "$output/icarus_build_$first.log" 2>&1; then
      simulate "$output/icarus_$first.log" vvp -n "$output/engine_tb_$first.vvp" "$@"
      finish "icarus beams $first to $((first + 3))" "$(cat "$output/icarus_$first.log.code")" \
        "$output/icarus_$first.log"
    else
      echo "engine: Icarus build failed"
      grep -v "constant selects" "$output/icarus_build_$first.log" | tail -20
      total_failed=$((total_failed + 1))
      status=1
    fi
  done
  echo "icarus: $total_passed passed, $total_failed failed"
fi

exit $status
