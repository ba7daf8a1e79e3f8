#!/usr/bin/env bash
# The committed pin plan and constraints must be exactly what the pin planner writes
set -euo pipefail
out=${1:?output folder}
mkdir -p "$out"

python3 tools/pinplan.py --out-dir "$out"
for name in pinplan.csv qrd.lpf; do
  if ! diff -u "constraints/$name" "$out/$name" > "$out/$name.diff"; then
    echo "check_constraints: constraints/$name differs from the planner's output"
    head -20 "$out/$name.diff"
    exit 1
  fi
done
echo "check_constraints: constraints match the pin plan"
