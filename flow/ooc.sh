#!/usr/bin/env bash
# Out-of-context timing of one unit
set -euo pipefail
top=${1:?top module}
freq=${2:?target MHz}
out=${3:?output folder}
shift 3
mkdir -p "$out"

flow/synth.sh "$top" flow/rtl.f "$out" > /dev/null
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
  --json "$out/$top.json" --placer static --freq "$freq" --timing-allow-fail \
  --report "$out/report.json" --log "$out/nextpnr.log" "$@"
python3 flow/report.py "$out" > "$out/summary.txt"
cat "$out/summary.txt"
