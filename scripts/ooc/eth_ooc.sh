#!/bin/bash
# Out-of-context timing of the Ethernet logic
set -uo pipefail
export TMPDIR=/tmp
cd "$(dirname "$0")/../.."

out=${ETH_OOC_DIR:-build/eth/ooc}
seed=${SEED:-1}
mkdir -p "$out"

echo "eth-ooc: synthesis of eth_core"
yosys -q -l "$out/synth.log" -p "read_verilog rtl/common/reset_sync.v rtl/common/sync_bit.v \
    rtl/common/pulse_sync.v rtl/common/async_fifo.v rtl/common/sync_fifo.v rtl/common/handshake.v rtl/common/skid_buffer.v \
    rtl/eth/crc32_step.v rtl/eth/rx_frame_fifo.v rtl/eth/mac_rx.v rtl/eth/mac_tx.v \
    rtl/eth/eth_ram.v rtl/eth/eth_ram_two_write.v rtl/eth/corr_packet_engine.v rtl/eth/host_bridge.v rtl/eth/image_output.v \
    rtl/eth/eth_control.v rtl/eth/flash_ctrl.v rtl/eth/eth_core.v; \
    synth_ecp5 -nowidelut -top eth_core -json $out/eth_core.json; tee -o $out/stat.txt stat" \
    || { echo "eth-ooc: FAIL synthesis"; exit 1; }

echo "eth-ooc: place and route, seed $seed"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --seed "$seed" \
    --json "$out/eth_core.json" --pre-pack scripts/ooc/eth_clocks.py \
    --report "$out/report.json" --log "$out/pnr.log" > /dev/null 2>&1
pnr_status=$?
echo "eth-ooc: nextpnr exit status $pnr_status"

python3 scripts/ooc/eth_ooc_check.py "$out/pnr.log" "$out/report.json" | tee "$out/summary.txt"
check_status=${PIPESTATUS[0]}
[ "$pnr_status" -eq 0 ] && [ "$check_status" -eq 0 ]
