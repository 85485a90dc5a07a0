#!/bin/sh
# Scan shift simulation of a stitched netlist with Icarus and the kit's cell models
set -e

netlist=${1:-build/place/hapuku_dsp.v}
out=${2:-build/checks/scan_shift}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"

# The kit's models have no delays, so behind clock tree buffers a flop would
# take the new value of the flop before it. Clock to Q gets 100 ps in a build
# copy of the models.
sed -e 's/buf (Q, /buf #0.1 (Q, /' -e 's/buf (Q_N, /buf #0.1 (Q_N, /' \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$out/cells.v"

lengths=$(python3 scripts/scan_shift/chain_lengths.py "$netlist")
echo "chain lengths: $lengths"

iverilog -g2012 -o "$out/scan_shift.vvp" \
  scripts/scan_shift/scan_shift_tb.sv \
  "$netlist" \
  "$out/cells.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$out/iverilog.log" 2>&1 || { grep -v "^.*: sorry: ifnone" "$out/iverilog.log"; exit 1; }

vvp -n "$out/scan_shift.vvp" $lengths > "$out/scan_shift.log" 2>&1 || true
grep -E '^(PASS|FAIL|scan_shift)' "$out/scan_shift.log"
! grep -q '^FAIL' "$out/scan_shift.log"
grep -q '^scan_shift: PASS$' "$out/scan_shift.log"
