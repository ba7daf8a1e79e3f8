#!/usr/bin/env bash
# Place and route of the whole design on the LFE5U-85F, then the bitstream and the checks of each seed
set -euo pipefail
json=${1:?synthesized json}
out=${2:?output folder}
seed=${3:-1}
shift 3 || true
mkdir -p "$out"
rm -f "$out/summary.txt" "$out/summary.json" "$out/report.json" "$out/routed.json" "$out/checks.json" "$out/stall.txt"

# Every check's verdict goes into checks.json from its exit status and its report, with the last
# report line that matches the pattern as its reason. A check that exits non-zero, or leaves an
# empty report, fails. A check that never ran has no entry, and flow/collect.py fails the seed for it.
verdict() {
  local name=$1 status=$2 listing=$3 pattern=$4
  python3 - "$out/checks.json" "$name" "$status" "$listing" "$pattern" <<'PYTHON'
import json, os, re, sys
path, name, status, listing, pattern = sys.argv[1:]
lines = [line.strip() for line in open(listing) if line.strip()] if os.path.isfile(listing) else []
picked = [line for line in lines if re.match(pattern, line)]
reason = (picked or lines or [f"{os.path.basename(listing)} is missing or empty"])[-1]
passed = status == "0" and bool(lines)
if status != "0":
    reason = f"exited with {status}: {reason}"
checks = json.load(open(path)) if os.path.exists(path) else {}
checks[name] = {"passed": passed, "reason": reason}
with open(path + ".new", "w") as handle:
    json.dump(checks, handle, indent=1)
os.replace(path + ".new", path)
PYTHON
}

# A seed whose placer or router stops making progress is stopped by flow/pnr_watchdog.py, which
# writes its STALL line to stall.txt (rules in the specification, Closure history). A seed that has
# not routed in three hours counts as failed too: timeout stops nextpnr with SIGTERM and exits with
# 124. Either way the seed gets a summary that collect.py reads as a failure.
status=0
# the routed delays of the clock monitor's samplers and the trainer's clock paths, main image only
clock_hook=()
if [ "$(basename "$json")" = qrd_top.json ]; then
  clock_hook=(--post-route flow/clock_delays.py)
fi
QRD_CLOCK_DELAYS="$out/clock_delays.json" FLOORPLAN_REGIONS="$out/regions.tsv" \
python3 flow/pnr_watchdog.py --stall "$out/stall.txt" -- timeout 3h nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
  --json "$json" --lpf constraints/qrd.lpf \
  --placer static --seed "$seed" --threads 1 \
  --pre-place flow/floorplan.py "${clock_hook[@]}" \
  --report "$out/report.json" --detailed-timing-report \
  --placed-svg "$out/placed.svg" \
  --write "$out/routed.json" --textcfg "$out/qrd_top.config" \
  --log "$out/nextpnr.log" "$@" || status=$?
if [ -s "$out/stall.txt" ]; then
  echo "pnr: seed $seed stopped, $(cat "$out/stall.txt")" | tee "$out/summary.txt"
  verdict route 1 "$out/summary.txt" pnr:
  exit 1
elif [ "$status" -eq 124 ]; then
  echo "pnr: seed $seed stopped, not routed within 3 hours" | tee "$out/summary.txt"
  verdict route 124 "$out/summary.txt" pnr:
  exit 1
elif [ "$status" -ne 0 ] && ! { [ -s "$out/routed.json" ] && [ -s "$out/report.json" ] &&
                               grep -q "^ERROR: Max frequency for clock .*(FAIL at" "$out/nextpnr.log"; }; then
  echo "pnr: seed $seed failed, nextpnr exited with $status" | tee "$out/summary.txt"
  verdict route "$status" "$out/summary.txt" pnr:
  exit 1
fi
echo "pnr: seed $seed routed, nextpnr exited with $status" > "$out/route.txt"
verdict route 0 "$out/route.txt" pnr:

# A missed clock without --timing-allow-fail still leaves the routed design, so its reports
# are made and the seed fails through report.py.

check=0
python3 flow/report.py "$out" > "$out/summary.txt" 2>&1 || check=$?
[ "$check" -ne 0 ] || [ -s "$out/summary.json" ] || check=1
verdict hold "$check" "$out/summary.txt" "hold violations:"
[ "$check" -eq 0 ] || status=1

check=0
ecppack --compress "$out/qrd_top.config" "$out/qrd_top.bit" > "$out/bitstream.txt" 2>&1 || check=$?
[ "$check" -ne 0 ] || [ -s "$out/qrd_top.bit" ] || check=1
[ "$check" -ne 0 ] || echo "ecppack: qrd_top.bit, $(stat -c %s "$out/qrd_top.bit") bytes" >> "$out/bitstream.txt"
verdict bitstream "$check" "$out/bitstream.txt" ecppack:
[ "$check" -eq 0 ] || { echo "pnr: the bitstream did not pack" >> "$out/summary.txt"; status=1; }

check=0
python3 flow/check_regions.py "$out/routed.json" "$out/regions.tsv" > "$out/regions.txt" 2>&1 || check=$?
verdict regions "$check" "$out/regions.txt" check_regions:
[ "$check" -eq 0 ] || { echo "pnr: a floorplanned cell is outside its region" >> "$out/summary.txt"; status=1; }

python3 flow/placement_png.py "$out/routed.json" "$out/placement.png"

check=0
python3 flow/crossings.py "$out" > "$out/crossings.txt" 2>&1 || check=$?
verdict crossings "$check" "$out/crossings.txt" crossings:
[ "$check" -eq 0 ] || echo "pnr: a clock crossing is over its bound" >> "$out/summary.txt"

check=0
python3 flow/late_endpoints.py "$out" > "$out/late_endpoints.txt" 2>&1 || check=$?
verdict late_endpoints "$check" "$out/late_endpoints.txt" "late_endpoints:|.*: endpoints arriving after"
[ "$check" -eq 0 ] || status=1
checks=("$out/summary.txt" "$out/bitstream.txt" "$out/regions.txt" "$out/crossings.txt" "$out/late_endpoints.txt")

# untimed dsp_clk cells less the seq_trigger buffer, 0 to 2.0 ns (assumed), specification
# "Routed checks of the monitor and the trainer"
if [ ${#clock_hook[@]} -gt 0 ]; then
  check=0
  python3 flow/routed_clock_checks.py "$out" --edge-clock-ns 0:2 > "$out/routed_clocks.txt" 2>&1 || check=$?
  verdict routed_clocks "$check" "$out/routed_clocks.txt" "routed clock checks:"
  [ "$check" -eq 0 ] || echo "pnr: a routed clock check failed or could not run" >> "$out/summary.txt"
  checks+=("$out/routed_clocks.txt")
fi
cat "${checks[@]}"
exit $status
