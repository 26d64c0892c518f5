#!/bin/sh
# Out-of-context synthesis and timing of one unit

set -eu

[ $# -ge 4 ] || { echo "usage: flow/ooc/run.sh UNIT TOP MHZ FILE..."; exit 1; }

unit=$1
top=$2
frequency=$3
shift 3
here=$(dirname "$0")
output=build/$unit/ooc
mkdir -p "$output"

# With OOC_SHARE_COPIES=1 the copy_b and copy_c instances take copy_a's module, which
# is only right when the three copies are identical. Their cells then have the same
# names in every copy, as the netlist check of the copies expects.
share=""
if [ "${OOC_SHARE_COPIES:-0}" = 1 ]; then
  for module in $(yosys -p "read_slang --best-effort-hierarchy --top $top $*; ls" \
                  | sed -n 's/^ *\([^ ]*\.copy_a\)$/\1/p'); do
    base=${module%.copy_a}
    share="$share chtype -map $base.copy_b $module; chtype -map $base.copy_c $module;"
  done
  [ -n "$share" ] || { echo "ooc: no copy modules to share"; exit 1; }
  share="$share hierarchy -top $top;"
fi

# synthesize, keeping each copy as its own module
echo "ooc: synthesizing $top"
# I/O-cell registers cannot be packed without pads, so their syn_useioff goes
yosys -q -l "$output/synth.log" -p "read_slang --best-effort-hierarchy --top $top $*; \
  $share hierarchy -top $top; synth_ecp5 -nowidelut -top $top; \
  setattr -unset syn_useioff t:* w:*; write_json $output/$top.json; stat"
grep -q "End of script" "$output/synth.log" || { echo "ooc: synthesis log incomplete"; exit 1; }

# place and route each seed (SEEDS, default 1 2 3) in parallel, the copies in their
# OOC_REGIONS rectangles when given
# OOC_CLOCKS gives each clock its own target (name=MHz ...), otherwise every clock gets MHZ
place=""
if [ -n "${OOC_REGIONS:-}" ]; then
  place="--pre-place $here/copy_regions.py --pre-route $here/../copy_repair.py"
fi
if [ -n "${OOC_CLOCKS:-}" ]; then
  place="$place --pre-pack $here/clocks.py"
fi
pids=""
for seed in ${SEEDS:-1 2 3}; do
  echo "ooc: place and route seed $seed"
  timeout 1800 nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
    --placer static --router router2 --freq "$frequency" --seed "$seed" $place \
    --json "$output/$top.json" --report "$output/report_seed$seed.json" \
    --write "$output/routed_seed$seed.json" \
    --log "$output/pnr_seed$seed.log" > "$output/pnr_seed$seed.out" 2>&1 &
  pids="$pids $!"
done

status=0
for pid in $pids; do
  wait "$pid" || status=1
done

# summarize, failing on any missing figure
for seed in ${SEEDS:-1 2 3}; do
  log=$output/pnr_seed$seed.log
  if ! grep -q "Program finished normally" "$log" 2>/dev/null; then
    echo "ooc: seed $seed did not finish (see $log)"
    status=1
    continue
  fi
  # judge every clock of the routed report against its own target
  clocks=$(grep -E "Max frequency for clock" "$log" \
           | sed -n "s/.*clock *'\([^']*\)': *\([0-9.]*\) MHz (\(PASS\|FAIL\) at \([0-9.]*\) MHz).*/\1 \2 \3 \4/p" \
           | awk '{ last[$1] = $0 } END { for (name in last) print last[name] }' | sort)
  if [ -z "$clocks" ]; then
    echo "ooc: seed $seed has no timing result"
    status=1
    continue
  fi
  echo "$clocks" | while read -r name fmax verdict target; do
    echo "ooc: seed $seed $name $fmax MHz against $target MHz $verdict"
  done
  echo "$clocks" | grep -q " FAIL " && status=1
  grep -E "^Info:[[:space:]]+(TRELLIS_COMB|TRELLIS_FF|DP16KD|TRELLIS_RAMW):" "$log" | head -4 | sed "s/^Info:[[:space:]]*/ooc: seed $seed /"

  # check the copies against their rectangles
  if [ -n "${OOC_REGIONS:-}" ]; then
    if python3 "$here/../../scripts/tmr_check.py" "$output/$top.json" --placed "$output/routed_seed$seed.json" \
         --ooc-regions "$OOC_REGIONS" > "$output/tmr_seed$seed.log" 2>&1; then
      echo "ooc: seed $seed copy check passed"
    else
      echo "ooc: seed $seed copy check failed (see $output/tmr_seed$seed.log)"
      status=1
    fi
  fi
done
exit $status
