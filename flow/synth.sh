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

# SYNTH_KEEP, instances of the top that are kept (the margin's units out of context). Every other
# instance of a module is cut out and its connections become ports of the top, so that the kept
# units are mapped with the same script as the whole design but without the logic around them.
hierarchy=""
cut=""
if [ -n "${SYNTH_KEEP:-}" ]; then
  hierarchy=" --keep-hierarchy"
  cut="hierarchy -top $top"
  cuts="$top/c:* $top/t:\$* %d"
  for instance in $SYNTH_KEEP; do
    cut+="; select -assert-min 1 $top/$instance"
    cuts+=" $top/$instance %d"
  done
  cut+="; expose -evert $cuts"
fi

yosys -q -l "$out/yosys.log" -p "
  read_slang -v $cells -v flow/ccu2c_blackbox.v$defines$hierarchy -f $list --top $top $*
  $cut
  synth_ecp5 -nowidelut -top $top -json $out/$top.json
  tee -q -o $out/stat.txt stat
"
grep -A40 "=== $top ===" "$out/stat.txt" | head -60 || true
