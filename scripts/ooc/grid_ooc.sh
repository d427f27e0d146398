#!/bin/bash
# Grid out-of-context place and route
set -uo pipefail
export TMPDIR=/tmp

top=${1:?top module}
out=${2:?output directory}
freq=${FREQ:-111}
seeds=${SEEDS:-"1 2 3"}
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$out"

# Synthesize once
echo "grid_ooc: synthesizing $top"
if ! yosys -q -l "$out/synth.log" \
        -p "read_verilog -sv $root/rtl/grid/grid_*.v" \
        -p "synth_ecp5 -nowidelut -top $top -json $out/$top.json" \
        -p "tee -o $out/cells.txt stat"; then
    echo "grid_ooc: synthesis failed, see $out/synth.log"
    echo "0 passed, 1 failed"
    exit 1
fi
grep -E "LUT4|TRELLIS_FF|TRELLIS_DPR16X4|CCU2C|DP16KD|MULT18X18D" "$out/cells.txt" | sort -u

# Place and route the seeds side by side
pids=""
for seed in $seeds; do
    echo "grid_ooc: placing and routing seed $seed at $freq MHz"
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
        --freq "$freq" --seed "$seed" --json "$out/$top.json" \
        --report "$out/report_seed$seed.json" --log "$out/pnr_seed$seed.log" >/dev/null 2>&1 &
    pids="$pids $!"
done
for pid in $pids; do
    wait "$pid"
done

# Read the achieved clock from each log
passed=0
failed=0
for seed in $seeds; do
    log="$out/pnr_seed$seed.log"
    line=$(grep "Max frequency for clock" "$log" 2>/dev/null | tail -1)
    if [ -z "$line" ]; then
        echo "grid_ooc: seed $seed gave no clock report"
        failed=$((failed + 1))
        continue
    fi
    fmax=$(echo "$line" | sed -E "s/.*': ([0-9.]+) MHz.*/\1/")
    if awk -v f="$fmax" -v t="$freq" 'BEGIN { exit !(f >= t) }'; then
        echo "grid_ooc: seed $seed $fmax MHz, met"
        passed=$((passed + 1))
    else
        echo "grid_ooc: seed $seed $fmax MHz, missed $freq MHz"
        failed=$((failed + 1))
    fi
done
grep -m1 -A12 "Device utilisation" "$out/pnr_seed${seeds%% *}.log" | grep -E "TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D|TRELLIS_RAMW"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
