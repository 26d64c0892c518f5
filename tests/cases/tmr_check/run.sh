#!/bin/sh
# Self-test of the copy check

set -u

build=${1:?usage: tests/cases/tmr_check/run.sh BUILD_DIR}
here=$(dirname "$0")
check=$here/../../../scripts/tmr_check.py
mkdir -p "$build"
status=0

# synthesize the good design and its three bad variants
for variant in GOOD TMR_CHECK_CROSS_READ TMR_CHECK_FLATTEN TMR_CHECK_UNEQUAL; do
  echo "tmr self-test: synthesizing $variant"
  yosys -q -l "$build/$variant.log" -p "read_slang --best-effort-hierarchy -D $variant --top tmr_demo \
    $here/tmr_demo.sv; synth_ecp5 -nowidelut -top tmr_demo; write_json $build/$variant.json" \
    || { echo "tmr self-test: synthesis of $variant failed"; exit 1; }
done

# Place and route the good design in its copy regions. The repair step moves
# back the copy cells that the refinement placer pushes out of their region.
echo "tmr self-test: placing the good design"
regions=$(cat "$here/regions.txt")
OOC_REGIONS=$regions nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
  --placer static --seed 1 --freq 120 --pre-place "$here/../../../flow/ooc/copy_regions.py" \
  --pre-route "$here/../../../flow/copy_repair.py" --json "$build/GOOD.json" --write "$build/placed.json" --log "$build/pnr.log" > "$build/pnr.out" 2>&1 \
  || { echo "tmr self-test: nextpnr failed (see $build/pnr.log)"; exit 1; }
python3 "$here/add_stray_cell.py" "$build/placed.json" "$build/stray.json" || exit 1
printf '{"copy_a": [10, 10, 13, 13],' > "$build/truncated.json"

# run one case and compare its exit status and failure kind with the expected ones
expect() {
  want=$1
  kind=$2
  name=$3
  shift 3
  python3 "$check" "$@" > "$build/$name.out" 2>&1
  got=$?
  if [ "$got" -ne "$want" ]; then
    echo "tmr self-test: $name exited $got, expected $want (see $build/$name.out)"
    status=1
  elif [ -n "$kind" ] && ! grep -q "FAILED $kind" "$build/$name.out"; then
    echo "tmr self-test: $name did not report '$kind' (see $build/$name.out)"
    status=1
  else
    echo "tmr self-test: $name exited $got as expected"
  fi
}

expect 0 "" good "$build/GOOD.json" --placed "$build/placed.json" --ooc-regions "$regions"
expect 0 "" good_netlist "$build/GOOD.json"
expect 1 "cross reads" cross_read "$build/TMR_CHECK_CROSS_READ.json"
expect 1 "copies" flattened "$build/TMR_CHECK_FLATTEN.json"
expect 1 "flip-flops" unequal "$build/TMR_CHECK_UNEQUAL.json"
expect 1 "placement" shrunk_region "$build/GOOD.json" --placed "$build/placed.json" \
  --ooc-regions "$(cat "$here/regions_shrunk.txt")"
expect 1 "regions" overlapping_regions "$build/GOOD.json" --placed "$build/placed.json" \
  --regions "$here/regions_overlap.json"
expect 1 "attribution" stray_cell "$build/GOOD.json" --placed "$build/stray.json" --ooc-regions "$regions"
expect 2 "" missing_placement "$build/GOOD.json" --placed "$build/absent.json" --ooc-regions "$regions"
expect 2 "" truncated_regions "$build/GOOD.json" --placed "$build/placed.json" --regions "$build/truncated.json"

if [ "$status" -eq 0 ]; then
  echo "tmr self-test: passed"
else
  echo "tmr self-test: failed"
fi
exit $status
