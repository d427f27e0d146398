#!/bin/bash
# Ethernet smoke tests
set -uo pipefail
export TMPDIR=/tmp
cd "$(dirname "$0")/../.."

rtl=${ETH_RTL_DIR:-rtl}
out=${ETH_BUILD_DIR:-build/eth/smoke}
mkdir -p "$out"
passed=0
failed=0

for bench in ${ETH_BENCHES:-tb_eth_smoke tb_eth_subsystem tb_status_burst}; do
    echo "eth-smoke: $bench"
    if ! iverilog -g2012 -s "$bench" -o "$out/$bench.vvp" "tests/eth_smoke/$bench.v" tests/sim_lib/ecp5_prims.v \
            tests/eth_smoke/spi_flash_model.v "$rtl"/common/*.v "$rtl"/eth/*.v > "$out/$bench.build.log" 2>&1; then
        cat "$out/$bench.build.log"
        echo "FAIL $bench: does not compile"
        failed=$((failed + 1))
        continue
    fi
    timeout 1200 vvp -n "$out/$bench.vvp" > "$out/$bench.log" 2>&1
    status=$?
    grep -E "^(eth|  ok|FAIL|  status|  event|[a-z].*:)|passed" "$out/$bench.log" | grep -v "^  event" | tail -40
    summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$out/$bench.log" | tail -1)
    if [ "$status" -ne 0 ] || [ -z "$summary" ]; then
        echo "FAIL $bench: no result line (exit status $status)"
        failed=$((failed + 1))
    elif [ "$(echo "$summary" | awk '{print $3}')" != "0" ]; then
        echo "FAIL $bench: $summary"
        failed=$((failed + 1))
    else
        passed=$((passed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
