#!/usr/bin/env bash
# Verilator lint of the RTL (primitive models as a library) and a Yosys read of every RTL file
set -euo pipefail
out=${1:?output folder}
mkdir -p "$out"
export TMPDIR=/tmp
cells=$(yosys-config --datdir)/ecp5/cells_bb.v

models=()
for model in sim/ecp5/*.sv; do models+=(-v "$model"); done

for top in qrd_top qrd_recovery; do
  config=(flow/lint.vlt)
  if [ "$top" = qrd_recovery ]; then config+=(flow/lint_recovery.vlt); fi
  for define in "" "+define+QRD_HOST_BUS_PORT"; do
    verilator --lint-only -Wall -Wno-MULTITOP -Wno-PINCONNECTEMPTY --timescale 1ns/1ps \
      --top-module $top $define "${config[@]}" "${models[@]}" -f flow/rtl.f
  done

  yosys -q -l "$out/yosys_$top.log" -p "read_slang -v $cells -v flow/ccu2c_blackbox.v -f flow/rtl.f --top $top; hierarchy -check -top $top"
  yosys -q -l "$out/yosys_${top}_host.log" -p "read_slang -v $cells -v flow/ccu2c_blackbox.v -D QRD_HOST_BUS_PORT -f flow/rtl.f --top $top; hierarchy -check -top $top"
done

# the build without the confidence margin, which gives its growth
verilator --lint-only -Wall -Wno-MULTITOP -Wno-PINCONNECTEMPTY --timescale 1ns/1ps --top-module qrd_top \
  +define+QRD_NO_MARGIN flow/lint.vlt "${models[@]}" -f flow/rtl.f
yosys -q -l "$out/yosys_no_margin.log" -p "read_slang -v $cells -v flow/ccu2c_blackbox.v -D QRD_NO_MARGIN -f flow/rtl.f --top qrd_top; hierarchy -check -top qrd_top"

# initial values of the reset flops that flops without reset sample in their first cycle
for top in qrd_top qrd_recovery; do
  yosys -q -l "$out/yosys_${top}_initial.log" -p "read_slang -v $cells -v flow/ccu2c_blackbox.v -f flow/rtl.f --top $top; hierarchy -top $top; proc; flatten; opt_clean; write_json $out/${top}_proc.json"
  python3 flow/check_initial_values.py --top $top "$out/${top}_proc.json"
done

echo "lint: clean"
