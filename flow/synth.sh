#!/usr/bin/env bash
# synth_ecp5 of one top module from a file list
set -euo pipefail
top=${1:?top module}
list=${2:?file list}
out=${3:?output folder}
shift 3
mkdir -p "$out"
export TMPDIR=/tmp
cells=$(yosys-config --datdir)/ecp5/cells_bb.v

# SYNTH_DEFINES, a list of macro names (QRD_NO_MARGIN leaves the confidence margin out)
defines=""
for name in ${SYNTH_DEFINES:-}; do defines+=" -D $name"; done

yosys -q -l "$out/yosys.log" -p "
  read_slang -v $cells -v flow/ccu2c_blackbox.v$defines -f $list --top $top $*
  synth_ecp5 -nowidelut -top $top -json $out/$top.json
  tee -q -o $out/stat.txt stat
"
grep -A40 "=== $top ===" "$out/stat.txt" | head -60 || true
