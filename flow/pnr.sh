#!/usr/bin/env bash
# Place and route on one seed
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:?usage: pnr.sh NETLIST SEED OUTPUT_DIR}
seed=${2:?usage: pnr.sh NETLIST SEED OUTPUT_DIR}
out=${3:?usage: pnr.sh NETLIST SEED OUTPUT_DIR}
mkdir -p "$out"

# place and route without any allow-fail option
echo "pnr: seed $seed started"
status=0
FLOORPLAN_OUT="$out/regions.json" nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
  --json "$netlist" --lpf "$root/constraints/gigue_hqos.lpf" \
  --pre-place "$root/flow/floorplan.py" --pre-route "$root/flow/copy_repair.py" \
  --placer static --seed "$seed" \
  --report "$out/report.json" --write "$out/routed.json" \
  --textcfg "$out/gigue_hqos.config" \
  > "$out/nextpnr.log" 2>&1 || status=$?
echo "pnr: seed $seed finished with status $status"
exit $status
