#!/usr/bin/env bash
# FFT out-of-context synthesis and place and route
set -euo pipefail
export TMPDIR=/tmp

top=${1:-fft_top}
outdir=${2:-build/fft/ooc}
seeds=${SEEDS:-1}
jobs=${JOBS:-2}
here=$(cd "$(dirname "$0")" && pwd)
rtl=$(cd "$here/../../rtl" && pwd)
mkdir -p "$outdir"

sources=("$rtl"/fft/*.v)

# put the gridder readout in front of the unit, joined as in the core
if [ "$top" = fft_band ]; then
    echo "writing the fft_band wrapper"
    sources+=("$rtl/grid/grid_readout.v" "$outdir/fft_band.v")
    cat > "$outdir/fft_band.v" <<'EOF'
module fft_band (
    input  wire         clk,
    input  wire         rst,
    input  wire         flush,
    input  wire         desc_valid,
    output wire         desc_ready,
    input  wire [4:0]   desc_channel,
    input  wire [2:0]   desc_band,
    input  wire [2:0]   desc_exp,
    input  wire [31:0]  desc_mask,
    input  wire         desc_sat,
    input  wire [31:0]  desc_seq,
    output wire         idle,
    output wire [8:0]   ob_addr,
    input  wire [575:0] ob_data,
    input  wire [31:0]  region_seq,
    input  wire [7:0]   corr_headroom,
    input  wire         corr_write,
    input  wire [7:0]   corr_address,
    input  wire [17:0]  corr_data,
    input  wire         abort,
    input  wire [31:0]  abort_seq,
    output wire         abort_busy,
    output wire         p2_req_valid,
    input  wire         p2_req_ready,
    output wire         p2_req_write,
    output wire [20:0]  p2_req_addr,
    output wire         p2_wdata_valid,
    input  wire         p2_wdata_ready,
    output wire [31:0]  p2_wdata,
    input  wire         p2_wdone,
    input  wire         p2_port_ready,
    output wire         p3_req_valid,
    input  wire         p3_req_ready,
    output wire         p3_req_write,
    output wire [20:0]  p3_req_addr,
    input  wire         p3_rdata_valid,
    input  wire [31:0]  p3_rdata,
    input  wire         p3_port_ready,
    output wire         p4_req_valid,
    input  wire         p4_req_ready,
    output wire         p4_req_write,
    output wire [20:0]  p4_req_addr,
    output wire         p4_wdata_valid,
    input  wire         p4_wdata_ready,
    output wire [31:0]  p4_wdata,
    input  wire         p4_wdone,
    input  wire         p4_port_ready,
    output wire         image_valid,
    input  wire         image_ready,
    output wire [4:0]   image_channel,
    output wire         image_slot,
    output wire [31:0]  image_seq,
    output wire [8:0]   image_exponent,
    output wire         image_grid_sat,
    output wire         image_fft_sat
);
    wire        bs_valid, bs_ready, bs_hdr, bs_last_col, bs_grid_sat;
    wire [35:0] bs_data;
    wire [7:0]  bs_row, bs_col;
    wire [4:0]  bs_channel;
    wire [2:0]  bs_band, bs_exp;
    wire [31:0] bs_seq;

    grid_readout readout (
        .clk(clk), .rst(rst), .flush(flush),
        .desc_valid(desc_valid), .desc_ready(desc_ready), .desc_channel(desc_channel), .desc_band(desc_band),
        .desc_exp(desc_exp), .desc_mask(desc_mask), .desc_sat(desc_sat), .desc_seq(desc_seq), .idle(idle),
        .ob_addr(ob_addr), .ob_data(ob_data),
        .bs_valid(bs_valid), .bs_ready(bs_ready), .bs_hdr(bs_hdr), .bs_data(bs_data), .bs_row(bs_row),
        .bs_col(bs_col), .bs_last_col(bs_last_col), .bs_channel(bs_channel), .bs_band(bs_band),
        .bs_exp(bs_exp), .grid_sat(bs_grid_sat), .bs_seq(bs_seq));

    fft_top unit (
        .clk(clk), .rst(rst),
        .bs_valid(bs_valid), .bs_ready(bs_ready), .bs_hdr(bs_hdr), .bs_data(bs_data), .bs_row(bs_row),
        .bs_col(bs_col), .bs_last_col(bs_last_col), .bs_channel(bs_channel), .bs_band(bs_band),
        .bs_exp(bs_exp), .bs_grid_sat(bs_grid_sat),
        .dump_slot(bs_seq == region_seq), .dump_seq(bs_seq), .corr_headroom(corr_headroom),
        .corr_write(corr_write), .corr_address(corr_address), .corr_data(corr_data),
        .abort(abort), .abort_seq(abort_seq), .abort_busy(abort_busy),
        .p2_req_valid(p2_req_valid), .p2_req_ready(p2_req_ready), .p2_req_write(p2_req_write),
        .p2_req_addr(p2_req_addr), .p2_wdata_valid(p2_wdata_valid), .p2_wdata_ready(p2_wdata_ready),
        .p2_wdata(p2_wdata), .p2_wdone(p2_wdone), .p2_port_ready(p2_port_ready),
        .p3_req_valid(p3_req_valid), .p3_req_ready(p3_req_ready), .p3_req_write(p3_req_write),
        .p3_req_addr(p3_req_addr), .p3_rdata_valid(p3_rdata_valid), .p3_rdata(p3_rdata),
        .p3_port_ready(p3_port_ready),
        .p4_req_valid(p4_req_valid), .p4_req_ready(p4_req_ready), .p4_req_write(p4_req_write),
        .p4_req_addr(p4_req_addr), .p4_wdata_valid(p4_wdata_valid), .p4_wdata_ready(p4_wdata_ready),
        .p4_wdata(p4_wdata), .p4_wdone(p4_wdone), .p4_port_ready(p4_port_ready),
        .image_valid(image_valid), .image_ready(image_ready), .image_channel(image_channel),
        .image_slot(image_slot), .image_seq(image_seq), .image_exponent(image_exponent),
        .image_grid_sat(image_grid_sat), .image_fft_sat(image_fft_sat));
endmodule
EOF
fi

echo "synthesizing $top"
yosys -q -l "$outdir/$top.synth.log" -p "
    read_verilog ${sources[*]}
    synth_ecp5 -nowidelut -top $top -json $outdir/$top.json
    tee -o $outdir/$top.stat.txt stat
"

# place and route every seed, at most $jobs at a time
running=0
for seed in $seeds; do
    echo "placing and routing $top (seed $seed)"
    timeout "${PNR_TIMEOUT:-1200}" nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
        --placer static --seed "$seed" --freq "${FREQ:-111}" --json "$outdir/$top.json" \
        --report "$outdir/$top.seed$seed.report.json" --log "$outdir/$top.seed$seed.pnr.log" --quiet \
        > /dev/null 2>&1 &
    running=$((running + 1))
    if [ "$running" -ge "$jobs" ]; then
        wait -n || true
        running=$((running - 1))
    fi
done
wait || true

# report the routed figure of each seed, which nextpnr prints last
echo "results for $top"
first=${seeds%% *}
grep -E "TRELLIS_COMB:|TRELLIS_FF:|DP16KD:|MULT18X18D:" "$outdir/$top.seed$first.pnr.log" | head -4 || true
failed=0
for seed in $seeds; do
    log="$outdir/$top.seed$seed.pnr.log"
    fmax=$(grep "Max frequency for clock" "$log" 2>/dev/null | tail -1 || true)
    if [ -z "$fmax" ] || ! grep -q "Critical path report" "$log"; then
        echo "seed $seed: no routed frequency in $log (time-out or error)"
        failed=1
    elif echo "$fmax" | grep -q FAIL; then
        echo "seed $seed: ${fmax#*: }"
        failed=1
    else
        echo "seed $seed: ${fmax#*: }"
    fi
done
if [ "$failed" -ne 0 ]; then
    echo "timing not met for $top"
    exit 1
fi
echo "timing met for $top"
