#!/usr/bin/env bash
# Ingest out-of-context synthesis, placement and timing
set -euo pipefail
export TMPDIR=/tmp
cd "$(dirname "$0")/../.."

out=${1:-build/ingest/ooc}
netlist=${2:-}
seed=${SEED:-1}
mkdir -p "$out"

# Synthesize, or place a netlist given as the second argument
if [ -z "$netlist" ]; then
    echo "ingest-ooc: synthesis"
    netlist=$out/ingest_top.json
    yosys -q -l "$out/yosys.log" -p "
        read_verilog rtl/common/reset_sync.v rtl/common/sync_bit.v rtl/common/async_fifo.v rtl/common/handshake.v
        read_verilog rtl/ingest/ingest_ram.v rtl/ingest/ingest_fifo.v rtl/ingest/ingest_config.v
        read_verilog rtl/ingest/ingest_tables.v rtl/ingest/ingest_datapath.v rtl/ingest/ingest_binner.v rtl/ingest/ingest_top.v
        read_verilog scripts/ooc/ingest_ooc_top.v
        synth_ecp5 -top ingest_ooc_top -nowidelut -json $netlist
        tee -o $out/ingest_stat.txt stat"
fi
if [ ! -s "$netlist" ]; then
    echo "ingest-ooc: netlist $netlist missing"
    exit 1
fi

# Count the LUT levels between the core reset and the registers
echo "ingest-ooc: core reset fan-out"
reset_status=0
python3 scripts/ooc/ingest_reset_check.py "$netlist" core_rst_q | tee "$out/reset_check.txt" || reset_status=1

# Keep going when nextpnr reports a missed clock, so the figures are still printed
echo "ingest-ooc: place and route, seed $seed"
pnr_status=0
rm -f "$out/nextpnr.log" "$out/ingest_report.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
    --seed "$seed" --json "$netlist" --pre-pack scripts/ooc/ingest_clocks.py \
    --report "$out/ingest_report.json" --log "$out/nextpnr.log" -q || pnr_status=$?

echo "ingest-ooc: results"
grep -E "^Info:[[:space:]]+(TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D|TRELLIS_RAMW):|^(Info|ERROR): Max frequency for clock" "$out/nextpnr.log" | tail -9 | tee "$out/summary.txt"

# Print the logic depth of each clock's worst path
python3 - "$out/ingest_report.json" <<'PYTHON' || pnr_status=1
import json, sys
report = json.load(open(sys.argv[1]))
paths = report.get("critical_paths", [])
if not paths:
    sys.exit("ingest-ooc: no critical paths in the report")
for path in paths:
    steps = path["path"]
    logic = sum(1 for step in steps if step["type"] == "logic")
    total = sum(step["delay"] for step in steps)
    print("ingest-ooc: worst %s -> %s path %.2f ns, %d logic cells, %s -> %s"
          % (path["from"], path["to"], total, logic, steps[0]["from"]["cell"], steps[-1]["to"]["cell"]))
PYTHON

# Fail unless every clock of the constraint file is reported and meets its target
targets=$(sed -nE 's/^ctx\.addClock\("([a-z_]+)", *([0-9.]+)\)/\1:\2/p' scripts/ooc/ingest_clocks.py)
if [ -z "$targets" ]; then
    echo "ingest-ooc: no clock targets in scripts/ooc/ingest_clocks.py"
    exit 1
fi
status=$pnr_status
passed=0
failed=0
if [ "$pnr_status" -ne 0 ]; then
    echo "ingest-ooc: nextpnr or report exit status $pnr_status"
fi
for clock in $targets; do
    name=${clock%%:*}
    target=${clock##*:}
    line=$(grep -E "Max frequency for clock +'$name'" "$out/nextpnr.log" | tail -1 || true)
    if [ -z "$line" ]; then
        echo "ingest-ooc: no frequency reported for $name"
        status=1
        failed=$((failed + 1))
        continue
    fi
    achieved=$(echo "$line" | sed -E 's/.*: ([0-9.]+) MHz.*/\1/')
    if awk -v a="$achieved" -v t="$target" 'BEGIN { exit !(a >= t) }'; then
        echo "ingest-ooc: $name $achieved MHz, target $target MHz, met"
        passed=$((passed + 1))
    else
        echo "ingest-ooc: $name $achieved MHz, target $target MHz, not met"
        status=1
        failed=$((failed + 1))
    fi
done
if [ "$reset_status" -ne 0 ]; then
    echo "ingest-ooc: core reset check failed"
    status=1
    failed=$((failed + 1))
fi
echo "ingest-ooc: $passed passed, $failed failed"
exit $status
