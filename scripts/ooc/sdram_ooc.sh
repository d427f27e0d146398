#!/bin/bash
# Out-of-context timing of the SDRAM subsystem
set -euo pipefail
export TMPDIR=/tmp
cd "$(dirname "$0")/../.."

out=${1:-build/sdram/ooc}
seed=${SEED:-1}
mkdir -p "$out"

# Drop the I/O register marks, because the block has no pins out of context
echo "synthesis"
yosys -q -l "$out/yosys.log" -p "
    read_verilog rtl/sdram/sdram_top.v rtl/sdram/sdram_ctrl.v rtl/sdram/sdram_arbiter.v
    read_verilog rtl/sdram/sdram_client_port.v rtl/sdram/sdram_fifo.v rtl/sdram/sdram_capture.v
    read_verilog rtl/common/sync_bit.v
    hierarchy -top sdram_top
    setattr -unset syn_useioff w:*
    synth_ecp5 -nowidelut -top sdram_top -json $out/sdram_top.json
    tee -o $out/utilisation.txt stat"

# Sys side and capture at the sys target, client ports at the core target
cat > "$out/clocks.py" <<PY
ctx.addClock("sys_clk", 167)
ctx.addClock("sdram_capture_clk", 167)
ctx.addClock("core_clk", 111)
PY

echo "place and route, seed $seed"
pnr_status=0
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
    --seed "$seed" --pre-pack "$out/clocks.py" --json "$out/sdram_top.json" \
    --report "$out/report.json" --log "$out/nextpnr.log" || pnr_status=$?

echo "timing check"
python3 scripts/ooc/sdram_timing_check.py "$out/report.json" "$out/nextpnr.log"
if [ "$pnr_status" -ne 0 ]; then
    echo "FAIL: nextpnr exit status $pnr_status"
    exit 1
fi
