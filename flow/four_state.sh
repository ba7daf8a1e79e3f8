#!/usr/bin/env bash
# Four-state run of qrd_top in Icarus: no unknown board output once its domain's reset has ended
set -euo pipefail
out=${1:?output folder}
run_ns=${2:-600000}
case_dir=${CASE:-tests/cases/trace_request_stride}
mkdir -p "$out"

# Icarus notes every constant select inside an always_* block (the block is then sensitive to the whole
# vector) and every $error inside always_ff. Neither changes a result, so both stay in the log only.
iverilog -g2012 -o "$out/tb_x_check.vvp" -s tb_x_check -I sim/tb -Y .sv -y sim/ecp5 \
  sim/icarus/tb_x_check.sv sim/icarus/icarus_rgmii_host.sv sim/icarus/icarus_sdram.sv -f flow/rtl.f \
  2> "$out/iverilog.log" || { cat "$out/iverilog.log"; exit 1; }
grep -v -e "sorry: constant selects in always_\* processes" -e "System task (\$error) cannot be synthesized" \
  "$out/iverilog.log" || true

# Tells whether this Icarus still needs the testbench's workaround for the capture's offset pick
iverilog -g2012 -o "$out/countones_probe.vvp" sim/icarus/countones_probe.sv
vvp -n "$out/countones_probe.vvp" | tee "$out/countones_probe.log"

vvp -n "$out/tb_x_check.vvp" +case="$case_dir" +run_ns="$run_ns" "${@:3}" | tee "$out/vvp.log"
grep -qx "X-CHECK PASS" "$out/vvp.log"
