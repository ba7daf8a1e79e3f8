#!/usr/bin/env bash
# Pack the synthesized design for the device (no placement); the packed netlist is kept for cell
# counts by unit
set -euo pipefail
json=${1:?synthesized json}
out=${2:?output folder}
mkdir -p "$out"

nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
  --json "$json" --lpf constraints/qrd.lpf --pack-only \
  --write "$out/packed.json" --log "$out/nextpnr.log"
grep -E "^Info:\s+(TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D|TRELLIS_IO|EHXPLLL|IOLOGIC|SIOLOGIC):" "$out/nextpnr.log" | tee "$out/utilization.txt"
