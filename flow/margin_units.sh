#!/usr/bin/env bash
# One of the margin's two charged units cut out of the readout core, synthesized and packed
set -euo pipefail
unit=${1:?discriminators or shot_control}
build=${2:?with or without}
out=${3:?output folder}

# The discriminators take their histograms, the DSP settings copy with the threshold copies and the
# register core with the threshold decode; shot control takes the DSP sequencer and the link.
case $unit in
  discriminators) keep="g_qubit*.classifier histograms dsp_settings registers" ;;
  shot_control) keep="sequencer control link" ;;
  *) echo "margin_units: no unit $unit" >&2; exit 2 ;;
esac
case $build in
  with) defines="" ;;
  without) defines=QRD_NO_MARGIN ;;
  *) echo "margin_units: build is with or without, not $build" >&2; exit 2 ;;
esac

SYNTH_KEEP="$keep" SYNTH_DEFINES="$defines" flow/synth.sh readout_core flow/rtl.f "$out" > /dev/null
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --pack-only \
  --json "$out/readout_core.json" --log "$out/nextpnr.log" 2> /dev/null
grep -E "^Info:\s+(TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D):" "$out/nextpnr.log" | tee "$out/utilization.txt"
