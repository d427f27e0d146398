#!/usr/bin/env python3
# Budget figures of the specification

import argparse
import math
import os
import re
import sys

import numpy as np

SYS_HZ = 125e6
VCO_HZ = 750e6
PERIOD_S = 0.125
# Release 1.0 ran the core at VCO/10, release 1.1 runs it at VCO/9
CORE_CLOCKS = {"75": VCO_HZ / 10, "83": VCO_HZ / 9}
RELEASE_CLOCK = "83"
CLOCK_MARGIN = 0.03
STATIONS = (256, 264)
CHANNELS = 32
BANDS = 8
LANES = 16
# Scan and move each take 512 cells plus the drain wait and command guard of the scheduler
SCAN_CYCLES = 527
MOVE_CYCLES = 527
COLUMN_PASS_CYCLES = 256 * 256
FIFO_DEPTH = 32
LATENCY_LIMIT_S = 0.250

RECORD_BYTES = 8
RECORDS_PER_BLOCK = 255
BLOCK_BYTES = 2048
BURST_BYTES = 32
REGION_BLOCKS = 10240
SDRAM_LIMIT_MBS = 700.0
SDRAM_RAW_MBS = 2 * 4 * SYS_HZ / 1e6
RX_FIFO_BYTES = 16384
QUEUE_WAITING = 257
WRITER_CYCLES = 9
FRAME_BYTES = 1330
HOLD_LATENCY = 50

FREQ_LOW_HZ = 50e6
FREQ_HIGH_HZ = 350e6
LIGHT_SPEED = 299792458.0
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LAYOUT_PATH = os.path.join(ROOT, "tests", "cases", "layout_dense_core.csv")


def station_layout(antennas):
    # Read the first antennas of the dense-core layout in 1/256 m
    rows = np.loadtxt(LAYOUT_PATH, delimiter=",", skiprows=2)
    if len(rows) < antennas:
        raise SystemExit(f"{LAYOUT_PATH} holds {len(rows)} antennas, not {antennas}")
    metres = rows[:antennas, 1:3]
    return np.floor(metres * 256 + 0.5).astype(np.int64)


def channel_scales():
    freqs = FREQ_LOW_HZ + (FREQ_HIGH_HZ - FREQ_LOW_HZ) * np.arange(CHANNELS) / (CHANNELS - 1)
    return np.floor(2 * freqs / LIGHT_SPEED * 32768 + 0.5).astype(np.int64)


def band_of(row):
    return ((row - 16) % 256) >> 5


def records_of_channel(positions, scale):
    # Compute grid coordinates as the ingest does, then drop flagged records
    n = len(positions)
    p, q = np.triu_indices(n, 1)
    dx = positions[p, 0] - positions[q, 0]
    dy = positions[p, 1] - positions[q, 1]
    u = (dx * scale + (1 << 15)) >> 16
    v = (dy * scale + (1 << 15)) >> 16
    col = 16384 + u
    row = 16384 + v
    c0 = (col + 64) >> 7
    r0 = (row + 64) >> 7
    c1 = (32768 - col + 64) >> 7
    r1 = (32768 - row + 64) >> 7
    keep = np.ones(len(p), bool)
    for value in (c0, r0, c1, r1):
        keep &= (value >= 3) & (value <= 252)
    return c0[keep], r0[keep], c1[keep], r1[keep]


def lane_counts(c0, r0, band):
    # Count the cells of each lane in the footprint clipped to the band
    col_count = np.zeros((len(c0), 4), np.int64)
    row_count = np.zeros((len(c0), 4), np.int64)
    for t in range(7):
        col_count[np.arange(len(c0)), (c0 - 3 + t) % 4] += 1
        rows = r0 - 3 + t
        inside = band_of(rows) == band
        row_count[np.arange(len(c0))[inside], rows[inside] % 4] += 1
    cells = (row_count[:, :, None] * col_count[:, None, :]).reshape(len(c0), 16)
    height = row_count.sum(axis=1)
    return cells, height


def band_work(positions, scales):
    # Build every channel-band's broadcast sequence in bin order
    bands = []
    copies = 0
    records = 0
    for channel in range(CHANNELS):
        c0, r0, c1, r1 = records_of_channel(positions, scales[channel])
        records += len(c0)
        low = band_of(r0 - 5)
        high = band_of(r0 + 3)
        copies += len(c0) + int(np.count_nonzero(low != high))
        for band in range(BANDS):
            mirror = (6 - band) % 8
            direct = (low == band) | (high == band)
            conjugate = (low == mirror) | (high == mirror)
            cells_d, height_d = lane_counts(c0[direct], r0[direct], band)
            cells_c, height_c = lane_counts(c1[conjugate], r1[conjugate], band)
            cells = np.concatenate([cells_d, cells_c]).astype(np.int32)
            height = np.concatenate([height_d, height_c])
            rows = np.concatenate([r0[direct], r1[conjugate]])
            touched = set()
            for t in range(7):
                r = rows[height > 0] - 3 + t
                touched.update(int(x) for x in r[band_of(r) == band])
            bands.append({
                "channel": channel,
                "band": band,
                "cells": cells,
                "height": height,
                "bin_records": int(np.count_nonzero(direct)),
                "touched": touched,
            })
    return bands, records, copies


def lane_time(bands, depth):
    # Run the broadcast and lane FIFO recurrence for every band at once
    lengths = np.array([len(b["cells"]) for b in bands])
    offsets = np.concatenate([[0], np.cumsum(lengths)[:-1]])
    flat = np.concatenate([b["cells"] for b in bands]) if lengths.sum() else np.zeros((0, 16))
    count = len(bands)
    arrive = np.full(count, -1, np.int64)
    finish = np.zeros((count, LANES), np.int64)
    ring = None if depth is None else np.full((depth, count), -1, np.int64)
    for i in range(int(lengths.max()) if count else 0):
        active = np.nonzero(lengths > i)[0]
        cells = flat[offsets[active] + i]
        slot = arrive[active] + 1
        if ring is not None:
            slot = np.maximum(slot, ring[i % depth, active])
        arrive[active] = slot
        start = np.maximum(slot[:, None] + 1, finish[active])
        finish[active] = start + cells
        if ring is not None:
            ring[i % depth, active] = start.max(axis=1)
    return finish.max(axis=1)


class Chain:
    """Lanes, outbox and FFT rows of one dump, band after band."""

    def __init__(self):
        self.lane_free = 0
        self.half_free = [0, 0]
        self.outbox_free = 0
        self.rows_free = 0
        self.rows = []
        self.rows_done = [0] * CHANNELS
        self.pending = None

    def read_out(self, band, move_end):
        # Readout starts once the move has filled the outbox and the FFT has no row work
        start = max(move_end, self.rows_free)
        stop = start + 256 * len(band["touched"])
        self.rows.append((start, stop))
        self.rows_free = stop
        self.outbox_free = stop
        channel = band["channel"]
        self.rows_done[channel] = max(self.rows_done[channel], stop)

    def move(self, entry, at):
        band, half, _ = entry
        end = at + MOVE_CYCLES
        self.half_free[half] = end
        self.read_out(band, end)
        return end

    def grid(self, band, half, cycles):
        start = max(self.lane_free, self.half_free[half])
        pending = self.pending
        self.pending = None
        if pending is not None:
            ready = max(self.outbox_free, pending[2])
            if ready <= start:
                end = self.move(pending, max(ready, self.lane_free))
                start = max(start, end, self.half_free[half])
                pending = None
        end = start + cycles
        if pending is not None and max(self.outbox_free, pending[2]) < end:
            self.move(pending, max(self.outbox_free, pending[2]))
            end += MOVE_CYCLES
            pending = None
        scan_end = end + SCAN_CYCLES
        self.lane_free = scan_end
        if pending is not None:
            self.lane_free = self.move(pending, max(self.outbox_free, pending[2], scan_end))
        entry = (band, half, scan_end)
        if self.outbox_free <= self.lane_free:
            self.lane_free = self.move(entry, self.lane_free)
        else:
            self.pending = entry

    def finish(self):
        if self.pending is not None:
            self.lane_free = self.move(self.pending, max(self.outbox_free, self.lane_free))
            self.pending = None
        return self.lane_free


def chain(bands, lane_cycles):
    # Chain lanes, scan and move, outbox readout and the FFT row and column passes
    state = Chain()
    gridded = 0
    for index, band in enumerate(bands):
        if len(band["cells"]) == 0:
            continue
        state.grid(band, gridded % 2, int(lane_cycles[index]))
        gridded += 1
    lane_end = state.finish()

    # Fill the FFT gaps with column passes, rows first
    column_end = []
    done = 0
    for channel in range(CHANNELS):
        done = max(done, state.rows_done[channel])
        t = max(done, column_end[-1] if column_end else 0)
        remaining = COLUMN_PASS_CYCLES
        for start, stop in state.rows:
            if stop <= t:
                continue
            gap = start - t
            if gap >= remaining:
                break
            remaining -= max(gap, 0)
            t = max(t, stop)
        t += remaining
        column_end.append(t)
    fft_rows = sum(stop - start for start, stop in state.rows)
    return lane_end, column_end, fft_rows


def image_send_seconds():
    frame_wire = 8 + 14 + 32 + 1024 + 4 + 12
    return 128 * frame_wire * 8 / 1e9, frame_wire


def compute(antennas):
    positions = station_layout(antennas)
    scales = channel_scales()
    bands, records, copies = band_work(positions, scales)
    baselines = antennas * (antennas - 1) // 2
    visits = sum(len(b["cells"]) for b in bands)
    cells = sum(int(b["cells"].sum()) for b in bands)
    busiest = sum(int(b["cells"].max(axis=1).sum()) if len(b["cells"]) else 0 for b in bands)
    gridded = sum(1 for b in bands if len(b["cells"]))
    out = {"antennas": antennas, "baselines": baselines, "records": records,
           "copies": copies, "visits": visits, "cells": cells, "busiest": busiest,
           "gridded": gridded, "bands": bands}
    return out


def fmt_m(cycles):
    return f"{cycles / 1e6:.2f} M"


def pct(part, whole, digits=0):
    return f"{100 * part / whole:.{digits}f} %"


def dump_sizes(antennas):
    # Count baselines, packets and link rates of one dump
    baselines = antennas * (antennas - 1) // 2
    packets = math.ceil(baselines / 5)
    last = baselines - 5 * (packets - 1)
    frame_wire = 14 + 32 + 5 * 256 + 4 + 20
    last_wire = 14 + 32 + last * 256 + 4 + 20
    return {
        "baselines": baselines,
        "records": baselines * CHANNELS,
        "packets": packets,
        "last_baselines": last,
        "wire_bytes": (packets - 1) * frame_wire + last_wire,
    }


def station_work(antennas, depths):
    # Derive the clock-free figures of one station in core cycles
    sizes = dump_sizes(antennas)
    work = compute(antennas)
    sweep = {}
    for depth in depths + [None]:
        print(f"  {antennas} antennas: lane FIFO depth {depth or 'unbounded'}", flush=True)
        sweep[depth] = lane_time(work["bands"], depth)
    lane_end, column_end, fft_rows = chain(work["bands"], sweep[FIFO_DEPTH])
    worst_lane = np.array([int(b["cells"].max(axis=1).sum()) if len(b["cells"]) else 0
                           for b in work["bands"]])
    lane_end_w, column_end_w, _ = chain(work["bands"], worst_lane)
    return {"sizes": sizes, "work": work, "sweep": sweep, "lane_end": lane_end,
            "column_end": column_end, "fft_rows": fft_rows, "lane_end_w": lane_end_w,
            "column_end_w": column_end_w}


def sdram_streams(records, copy_factor):
    # Bytes of each SDRAM stream per dump
    staging = records * copy_factor * RECORD_BYTES * 256 / 255
    rows = CHANNELS * 256 * 256 * 4
    image = CHANNELS * 256 * 256 * 2
    return {"staging_write": staging, "staging_read": 2 * staging,
            "row_write": rows, "column_read": rows,
            "image_write": image, "image_read": image}


def figures(stations=STATIONS, clocks=CORE_CLOCKS, quick=False):
    fig = {}
    log = []

    def put(name, value, note=""):
        fig[name] = value
        log.append(f"  {name:30s} {value:>16s}  {note}")

    # Link and image figures shared by every station
    frame_bytes = 14 + 32 + 5 * 256 + 4
    put("corr_frame_wire", f"{frame_bytes + 20:,} B")
    put("sample_burst_rate", f"{1e9 / 8 / 256 * 32 / 1e6:.1f} M/s", "samples per second within a packet")
    send_s, frame_wire = image_send_seconds()
    put("image_frame_wire", f"{frame_wire:,} B")
    put("image_rate", f"{CHANNELS * 65536 * 16 / PERIOD_S / 1e6:.0f} Mb/s")
    put("host_link_rate", f"{4096 * frame_wire * 8 / PERIOD_S / 1e6:.0f} Mb/s")
    put("image_send_ms", f"{send_s * 1e3:.2f} ms", "128 frames at 1 Gb/s")
    first_fetch_s = 256 / SYS_HZ
    put("image_first_fetch_us", f"{first_fetch_s * 1e6:.1f} us", "256 words at one a cycle")
    put("fft_columns", fmt_m(CHANNELS * COLUMN_PASS_CYCLES))

    # Clock figures
    for tag, core_hz in clocks.items():
        put(f"core_mhz_{tag}", f"{core_hz / 1e6:.2f} MHz")
        put(f"core_cycles_dump_{tag}", f"{int(core_hz * PERIOD_S):,}", "core cycles in 125 ms")
        put(f"lane_capacity_{tag}", f"{LANES * core_hz / 1e9:.2f} G/s")
        put(f"core_period_{tag}", f"{1e9 / core_hz:.2f} ns")
        put(f"limit_handshake_{tag}", f"{2e9 / core_hz:.2f} ns", "two core periods")
        put(f"limit_ram_word_{tag}", f"{3e9 / core_hz:.2f} ns", "three core periods")
        put(f"lane_clear_us_{tag}", f"{1024 / core_hz * 1e6:.1f} us", "1,024 cycles")
        put(f"ingest_clear_us_{tag}", f"{256 / core_hz * 1e6:.2f} us", "256 cycles")
        put(f"mbs_fft_columns_{tag}", f"{6 * core_hz / 1e6:.0f}", "column read and image write")
        put(f"mbs_fft_rows_{tag}", f"{4 * core_hz / 1e6:.0f}")
        put(f"mbs_writer_{tag}", f"{32 / (WRITER_CYCLES / core_hz) / 1e6:.0f}", "one burst every 9 cycles")
        put(f"row_group_us_{tag}", f"{2048 / core_hz * 1e6:.1f} us", "eight rows of 256 cycles")

        # Bound the gridding of the smallest dump from below
        # Band 0 of channel 30 waits for the row set of channel 28, which the column pass returns
        # after channel 28, and that pass starts when the image output takes image 26. The band
        # queue and the readout hold fewer than the 15 bands behind it, so the scheduler returns
        # the region no earlier. Image 0 waits for the column pass of channel 0.
        hold_s = 2 * COLUMN_PASS_CYCLES / core_hz + 26 * (send_s + first_fetch_s)
        put(f"grid_hold_ms_{tag}", f"{math.floor(hold_s * 1e4) / 10:.1f} ms",
            "two column passes and 26 image times, rounded down")

    # Staging capacity
    def staging_blocks(recs, copy_factor):
        return math.ceil(recs * copy_factor / RECORDS_PER_BLOCK) + CHANNELS * BANDS

    for antennas in stations:
        recs = dump_sizes(antennas)["records"]
        for ctag, factor in (("uniform", 1.25), ("worst", 2.0)):
            blocks = staging_blocks(recs, factor)
            put(f"staging_{ctag}_{antennas}", f"{blocks * BLOCK_BYTES / 2**20:.1f} MiB",
                f"{blocks:,} blocks of {REGION_BLOCKS:,}")
            if blocks > REGION_BLOCKS:
                raise SystemExit(f"staging region overflows: {blocks} blocks")
        put(f"staging_bytes_worst_{antennas}", f"{int(recs * 2 * RECORD_BYTES):,}",
            "every record in two bins")

    # Station figures in core cycles
    depths = [1, 2, 4, 8, 16, 32, 64] if not quick else [FIFO_DEPTH]
    results = {}
    for antennas in stations:
        log.append(f"building the {antennas}-antenna layout and band sequences")
        print(f"budget: {antennas}-antenna layout", flush=True)
        result = station_work(antennas, depths)
        results[antennas] = result
        sizes, work, sweep = result["sizes"], result["work"], result["sweep"]
        a = antennas
        put(f"baselines_{a}", f"{sizes['baselines']:,}")
        put(f"records_{a}", f"{sizes['records']:,}", "baselines x 32 channels")
        put(f"gridded_vis_{a}", f"{2 * sizes['records']:,}", "records and their conjugates")
        put(f"channel_vis_{a}", f"{2 * sizes['baselines']:,}", "direct and conjugate of one channel")
        put(f"reads_worst_{a}", f"{4 * sizes['records']:,}", "two copies, each read twice")
        put(f"packets_{a}", f"{sizes['packets']:,}")
        put(f"last_baselines_{a}", f"{sizes['last_baselines']}")
        put(f"bitmap_bits_{a}", f"{2 * sizes['packets']:,}", "two dumps")
        put(f"payload_rate_{a}", f"{sizes['baselines'] * 256 * 8 / PERIOD_S / 1e6:.0f} Mb/s")
        put(f"corr_link_rate_{a}", f"{sizes['wire_bytes'] * 8 / PERIOD_S / 1e6:.0f} Mb/s")
        accumulates = 2 * sizes["records"] * 49 / PERIOD_S
        put(f"accumulate_rate_{a}", f"{accumulates / 1e6:.0f} M/s")
        put(f"layout_records_{a}", f"{work['records']:,}", "after flags")
        put(f"layout_copies_{a}", f"{work['copies'] / work['records']:.3f}", "bins per record")
        put(f"layout_gridded_bands_{a}", f"{work['gridded']}", "of 256")
        balanced = work["cells"] / LANES
        put(f"cycles_balanced_{a}", fmt_m(balanced), "49 cells over 16 lanes")
        put(f"cycles_busiest_{a}", fmt_m(work["busiest"]), "every record costs its busiest lane")
        put(f"busiest_mean_{a}", f"{work['busiest'] / (2 * work['records']):.3f}", "cycles per visibility")
        unbounded = int(sweep[None].sum())
        put(f"fifo_unbounded_{a}", fmt_m(unbounded))
        for depth in depths:
            total = int(sweep[depth].sum())
            put(f"fifo_{depth}_{a}", fmt_m(total))
            put(f"fifo_{depth}_over_{a}", pct(total / unbounded - 1, 1, 1), "over unbounded")
        fifo_total = int(sweep[FIFO_DEPTH].sum())
        put(f"imbalance_{a}", pct(fifo_total / balanced - 1, 1, 1), "depth 32 over perfect balance")
        put(f"lanes_realistic_{a}", fmt_m(result["lane_end"]))
        put(f"lanes_worst_{a}", fmt_m(result["lane_end_w"]))
        put(f"fft_rows_{a}", fmt_m(result["fft_rows"]))
        put(f"cycles_regular_{a}", fmt_m(4 * 2 * sizes["records"]), "4 cycles per visibility")
        put(f"cycles_six_{a}", fmt_m(6 * 2 * sizes["records"]), "6 cycles per visibility")

        # SDRAM traffic per dump
        streams = sdram_streams(sizes["records"], 1.25)
        for name, value in streams.items():
            put(f"mb_{name}_{a}", f"{value / 1e6:.1f}")
            put(f"mbs_{name}_{a}", f"{value / 1e6 / PERIOD_S:.0f}")
        total = sum(streams.values())
        put(f"mb_total_{a}", f"{total / 1e6:.1f}")
        put(f"mbs_total_{a}", f"{total / 1e6 / PERIOD_S:.0f}")
        put(f"mbs_total_pct_{a}", pct(total / 1e6 / PERIOD_S, SDRAM_LIMIT_MBS))
        worst_total = sum(sdram_streams(sizes["records"], 2.0).values())
        put(f"mbs_total_copies2_{a}", f"{worst_total / 1e6 / PERIOD_S:.0f}")
        steady = (streams["staging_write"] + streams["image_read"]) / PERIOD_S
        window_traffic = total - streams["staging_write"] - streams["image_read"]
        put(f"mb_window_{a}", f"{window_traffic / 1e6:.1f}", "streams inside the gridding window")

        # Budgets against each core clock
        for tag, core_hz in clocks.items():
            cycles = core_hz * PERIOD_S
            key = f"{a}_{tag}"
            put(f"lanes_realistic_pct_{key}", pct(result["lane_end"], cycles, 1))
            put(f"lanes_realistic_ms_{key}", f"{result['lane_end'] / core_hz * 1e3:.1f} ms")
            put(f"lanes_worst_pct_{key}", pct(result["lane_end_w"], cycles, 1))
            put(f"lanes_worst_ms_{key}", f"{result['lane_end_w'] / core_hz * 1e3:.1f} ms")
            put(f"margin_worst_{key}", pct(1 - result["lane_end_w"] / cycles, 1, 1))
            put(f"regular_pct_{key}", pct(4 * 2 * sizes["records"], cycles, 1))
            put(f"latency_realistic_{key}", f"{latency_s(result['column_end'], core_hz) * 1e3:.1f} ms")
            latency_w = latency_s(result["column_end_w"], core_hz)
            put(f"latency_worst_{key}", f"{latency_w * 1e3:.1f} ms")
            put(f"latency_bound_{key}", f"{(PERIOD_S + latency_w) * 1e3:.1f} ms",
                "a period of waiting, then the worst dump")
            if tag == RELEASE_CLOCK and PERIOD_S + latency_w > LATENCY_LIMIT_S:
                raise SystemExit(f"latency bound exceeds the limit at {a} antennas")
            shortest = balanced / core_hz
            peak = (window_traffic / shortest + steady) / 1e6
            put(f"window_shortest_ms_{key}", f"{shortest * 1e3:.1f} ms")
            put(f"mbs_peak_{key}", f"{peak:.0f}")
            put(f"mbs_peak_pct_{key}", pct(peak, SDRAM_LIMIT_MBS))
            put(f"mbs_peak_raw_pct_{key}", pct(peak, SDRAM_RAW_MBS))
            realistic_window = result["lane_end"] / core_hz
            put(f"window_realistic_ms_{key}", f"{realistic_window * 1e3:.1f} ms")
            put(f"mbs_peak_realistic_{key}", f"{(window_traffic / realistic_window + steady) / 1e6:.0f}")
            if tag == RELEASE_CLOCK and peak > SDRAM_LIMIT_MBS:
                raise SystemExit(f"SDRAM peak {peak:.0f} MB/s exceeds the limit at {a} antennas")

    # Core clock from the worst alignment at the largest station
    largest = max(stations)
    worst = results[largest]["lane_end_w"]
    needed = worst / PERIOD_S / (1 - CLOCK_MARGIN)
    put("core_mhz_needed", f"{needed / 1e6:.1f} MHz", "worst alignment with a 3 % margin")
    divider = int(VCO_HZ // needed)
    put("core_divider", f"{divider}", "largest VCO divider at or above that clock")
    if RELEASE_CLOCK in clocks and abs(VCO_HZ / divider - clocks[RELEASE_CLOCK]) > 1:
        raise SystemExit(f"the VCO divider gives {VCO_HZ / divider / 1e6:.2f} MHz, "
                         f"not the release clock")

    # Port 0 share and the burst queue, per core clock
    staging_mbs = sdram_streams(dump_sizes(largest)["records"], 1.25)["staging_write"] / PERIOD_S / 1e6
    share_ordinary = (SDRAM_LIMIT_MBS - staging_mbs) / 5
    put("mbs_ordinary_share", f"{share_ordinary:.0f}", "one of five busy ordinary ports")
    group_us = 8192 / share_ordinary
    put("row_group_share_us", f"{group_us:.0f} us", "8 KiB at the ordinary share")
    for tag, core_hz in clocks.items():
        fill_us = 2048 / core_hz * 1e6
        held_us = group_us - fill_us
        put(f"row_group_held_us_{tag}", f"{held_us:.0f} us")
        put(f"row_group_dump_ms_{tag}", f"{CHANNELS * 32 * held_us / 1e3:.0f} ms", "32 groups of 32 channels")
        urgent = staging_mbs + 4 * core_hz / 1e6
        put(f"mbs_urgent_peak_{tag}", f"{urgent:.0f}")
        put(f"mbs_ordinary_left_{tag}", f"{SDRAM_LIMIT_MBS - urgent:.0f}")
        per_port = (SDRAM_LIMIT_MBS - urgent) / 4
        put(f"mbs_ordinary_each_{tag}", f"{per_port:.0f}")
        put(f"frame_fetch_us_{tag}", f"{1024 / per_port:.1f} us")
    put("frame_period_us", f"{PERIOD_S / 4096 * 1e6:.1f} us", "4,096 frames per period")

    sample_ns = 8 * 8
    back_to_back_ns = frame_bytes_wire() * 8 / 160
    room = RX_FIFO_BYTES - FRAME_BYTES
    four_s = 4 * 32 * back_to_back_ns * 1e-9
    for name, bursts in (("one", 32), ("spread", 40), ("split", 64)):
        put(f"mbs_port0_{name}", f"{bursts * 32 / four_s / 1e6:.0f}", "frames back to back")
    split_mbs = 64 * 32 / four_s / 1e6
    share_mbs = 32 / (24 / SYS_HZ) / 1e6
    put("mbs_port0_share", f"{share_mbs:.0f}", "a burst every 24 sys_clk cycles")
    put("split_share_pct", pct(share_mbs, split_mbs), "of the bursts an all-split dump needs")
    line_mbs = FRAME_BYTES / frame_bytes_wire() * 125
    put("split_fill_us", f"{room / (line_mbs * (1 - share_mbs / split_mbs)):.0f} us",
        "until the free part of the receive FIFO is full")
    for antennas in stations:
        average = split_mbs * dump_sizes(antennas)["wire_bytes"] * 8 / PERIOD_S / 1e9
        put(f"mbs_split_average_{antennas}", f"{average:.0f}", "all-split dump at the average rate")
    put("rx_fifo_bytes", f"{RX_FIFO_BYTES:,}")
    put("rx_room", f"{room:,}", "bytes left beside a whole frame")

    # Size the burst queue against the steps, the flush sweep and the steps after a hold
    sweep_peak = 256 - 256 // WRITER_CYCLES
    put("sweep_sent", f"{256 // WRITER_CYCLES}")
    put("sweep_peak", f"{sweep_peak}")
    put("split_after_hold_peak", f"{64 - 64 // WRITER_CYCLES}", "a record in every cycle")
    put("queue_margin", f"{QUEUE_WAITING - sweep_peak}")
    for tag, core_hz in clocks.items():
        cycle_ns = 1e9 / core_hz
        put(f"sample_cycles_{tag}", f"{sample_ns / cycle_ns:.2f}", "core cycles per sample in a frame")
        steps = (("one", 32, 32), ("split", 64, 32), ("every", 256, 128))
        for name, bursts, samples in steps:
            length = round(samples * sample_ns / cycle_ns)
            sent = length // WRITER_CYCLES
            put(f"step_{name}_cycles_{tag}", f"{length:,}")
            put(f"step_{name}_sent_{tag}", f"{sent}")
            put(f"step_{name}_peak_{tag}", f"{bursts - sent}")
        put(f"sample_cycles_b2b_{tag}", f"{back_to_back_ns / cycle_ns:.2f}", "frames back to back")
        four = round(4 * 32 * back_to_back_ns / cycle_ns)
        put(f"four_baselines_cycles_{tag}", f"{four:,}")
        for name, bursts in (("one", 32), ("spread", 40), ("split", 64)):
            put(f"average_{name}_cycles_{tag}", f"{four / bursts:.1f}")
        share_cycles = 24 * 8 / cycle_ns
        put(f"port0_share_cycles_{tag}", f"{share_cycles:.1f}", "a burst every 24 sys_clk cycles")
        put(f"row_wait_cycles_{tag}", f"{round(512 * 8 / cycle_ns):,}", "512 sys_clk cycles")

        # Hold the sample stream at the dump end against the receive FIFO
        line_fill = FRAME_BYTES / frame_bytes_wire() * 125e6 / core_hz
        covered = room / line_fill
        put(f"rx_fill_line_{tag}", f"{line_fill:.2f}", "bytes per core cycle at line rate")
        put(f"rx_cover_cycles_{tag}", f"{covered:,.0f}")
        put(f"rx_cover_us_{tag}", f"{covered / core_hz * 1e6:.0f} us")
        row_wait = 512 * 8 / cycle_ns
        hold_worst = 256 + 256 * share_cycles + row_wait
        put(f"hold_worst_cycles_{tag}", f"{hold_worst:,.0f}", "full queue, port 0 at its worst share")
        put(f"hold_worst_us_{tag}", f"{hold_worst / core_hz * 1e6:.0f} us")
        put(f"hold_worst_bytes_{tag}", f"{hold_worst * line_fill:,.0f}")
        if hold_worst > covered:
            raise SystemExit(f"the dump-end hold overflows the receive FIFO at {core_hz / 1e6:.2f} MHz")
        put(f"hold_margin_us_{tag}", f"{(covered - hold_worst) / core_hz * 1e6:.0f} us")
        put(f"hold_cover_ratio_{tag}", f"{covered / hold_worst:.1f}")
        drain = (QUEUE_WAITING + 256) * share_cycles + row_wait + HOLD_LATENCY
        put(f"drain_worst_us_{tag}", f"{drain / core_hz * 1e6:.0f} us", "last burst of a dump completed")

    # Requirement estimate of the SDRAM traffic at 256 antennas
    passes = 5 * CHANNELS * 256 * 256 * 4 / PERIOD_S / 1e6
    staging_once = dump_sizes(256)["records"] * RECORD_BYTES / PERIOD_S / 1e6
    put("mbs_req_passes", f"{passes:.1f}", "four full and two half passes of 32-bit cells")
    put("mbs_req_staging", f"{staging_once:.1f}", "each record written once")
    put("mbs_requirement", f"{passes + staging_once:.0f}")

    # Device resources, synthesis and place and route figures
    for name, value in resource_figures().items():
        put(name, value)
    return fig, log


def frame_bytes_wire():
    return 14 + 32 + 5 * 256 + 4 + 20


DEVICE = {"lut": 83640, "ebr": 208, "mult": 156}

# Requirement estimates, regrouped by the blocks that are synthesized on their own
REQUIREMENT = {
    "eth": (4800 + 1500, 12 + 2, 0),
    "ingest": (6000, 14, 16),
    "grid": (3500 + 27200, 8 + 64, 48),
    "fft": (4500 + 1800, 14 + 6, 12 + 4),
    "sdram": (3200, 6, 0),
}

# Placed cells of each block, TRELLIS_COMB, DP16KD, MULT18X18D, runs/pnr-full.md run 27, seed 1
# The grid entry adds the scheduler and readout to the lanes, and the core glue counts only in the whole design
MEASURED = {
    "eth": (6662, 16, 0),
    "ingest": (4746, 34, 18),
    "grid": (29850 + 2000, 82, 48),
    "fft": (10024, 18, 14),
    "sdram": (4848, 6, 0),
}
LANE_MEASURED = (1650, 5, 3)    # runs/ooc-grid.md, lane-r5

# Whole design, runs/pnr-full.md, run 27, seed 1
FULL_DESIGN = {"lut": 63614, "ff": 46800, "ebr": 156, "mult": 80, "io": 157}


def resource_figures():
    # Put the unit figures beside the requirement estimates and check them against the whole design
    fig = {}
    totals = {"ebr": 0, "mult": 0}
    required = {"lut": 0, "ebr": 0, "mult": 0}
    for name, (luts, ebr, mult) in MEASURED.items():
        fig[f"res_{name}_lut"] = f"{luts:,}"
        fig[f"res_{name}_ebr"] = f"{ebr}"
        fig[f"res_{name}_mult"] = f"{mult}"
        req_lut, req_ebr, req_mult = REQUIREMENT[name]
        fig[f"req_{name}_lut"] = f"{req_lut:,}"
        fig[f"req_{name}_ebr"] = f"{req_ebr}"
        fig[f"req_{name}_mult"] = f"{req_mult}"
        totals["ebr"] += ebr
        totals["mult"] += mult
        required["lut"] += req_lut
        required["ebr"] += req_ebr
        required["mult"] += req_mult
    for kind in ("ebr", "mult"):
        if totals[kind] != FULL_DESIGN[kind]:
            raise SystemExit(f"unit {kind} figures add up to {totals[kind]}, the whole design has "
                             f"{FULL_DESIGN[kind]}")
    if required != {"lut": 52500, "ebr": 126, "mult": 80}:
        raise SystemExit(f"requirement estimates add up to {required}")
    fig["res_lane_lut"] = f"{LANE_MEASURED[0]:,}"
    fig["res_lane_ebr"] = f"{LANE_MEASURED[1]}"
    fig["res_lane_mult"] = f"{LANE_MEASURED[2]}"
    for kind, total in required.items():
        fig[f"req_total_{kind}"] = f"{total:,}"
        fig[f"req_pct_{kind}"] = f"{100 * total / DEVICE[kind]:.0f} %"
    for kind in ("lut", "ebr", "mult"):
        fig[f"res_total_{kind}"] = f"{FULL_DESIGN[kind]:,}"
        fig[f"res_pct_{kind}"] = f"{100 * FULL_DESIGN[kind] / DEVICE[kind]:.0f} %"
    fig["res_total_ff"] = f"{FULL_DESIGN['ff']:,}"
    fig["res_total_io"] = f"{FULL_DESIGN['io']}"
    return fig


def latency_s(column_end, core_hz):
    # Send each image after its column pass, in channel order, at link rate
    send_s, _ = image_send_seconds()
    flush_s = 256 * 8 / SYS_HZ
    link_free = 0.0
    for end in column_end:
        start = max(end / core_hz, link_free)
        link_free = start + send_s
    return flush_s + link_free


SUBSTITUTION = re.compile(r"^\.\. \|([A-Za-z0-9_]+)\| replace:: (.*)$")
REFERENCE = re.compile(r"(?<![\w|])\|([A-Za-z0-9_]+)\|(?![\w|])")
INCLUDE = re.compile(r"^\.\. include:: (\S+)\s*$")


def check_text(fig, path, text):
    # Compare every substitution with its figure and look for undefined ones and missing includes
    failures = []
    passed = 0
    defined = set()
    used = set()
    for number, line in enumerate(text.splitlines(), 1):
        where = f"{path}:{number}"
        match = SUBSTITUTION.match(line)
        if match:
            name, value = match.group(1), match.group(2).strip()
            defined.add(name)
            if name not in fig:
                failures.append(f"{where}: |{name}| is not a budget figure")
            elif fig[name] != value:
                failures.append(f"{where}: |{name}| is '{value}', budget gives '{fig[name]}'")
            else:
                passed += 1
            continue
        if line.startswith(".. |"):
            failures.append(f"{where}: unparsed substitution line")
            continue
        include = INCLUDE.match(line)
        if include:
            target = os.path.join(os.path.dirname(path), include.group(1))
            if not os.path.isfile(target):
                failures.append(f"{where}: included file {include.group(1)} is missing")
            continue
        for name in REFERENCE.findall(re.sub(r"``.*?``", " ", line)):
            used.add(name)
    for name in sorted(used - defined):
        failures.append(f"{path}: |{name}| is used but not defined")
    return passed, failures, used


def check(fig, paths):
    passed = failed = 0
    for path in paths:
        try:
            text = open(path, encoding="utf-8").read()
        except OSError as error:
            print(f"FAIL {path}: {error}")
            failed += 1
            continue
        count, failures, _ = check_text(fig, path, text)
        for failure in failures:
            print(f"FAIL {failure}")
        passed += count
        failed += len(failures)
        print(f"checked {path}: {count} figures match, {len(failures)} failures", flush=True)
    return passed, failed


def planted(fig, path):
    # Change one figure in a copy of the document; the check must catch it
    text = open(path, encoding="utf-8").read()
    match = next((m for m in map(SUBSTITUTION.match, text.splitlines()) if m), None)
    if match is None:
        print(f"FAIL planted: no figure in {path}")
        return False
    line = match.group(0)
    changed = text.replace(line, line + "1", 1)
    _, failures, _ = check_text(fig, path + " (planted)", changed)
    caught = any(f"|{match.group(1)}|" in failure for failure in failures)
    print(f"planted wrong |{match.group(1)}| in a copy of {path}: {'caught' if caught else 'MISSED'}")
    return caught


def station_size(text):
    antennas = int(text)
    if not 2 <= antennas <= 264:
        raise argparse.ArgumentTypeError(f"{antennas} antennas is outside 2 to 264")
    return antennas


def main():
    parser = argparse.ArgumentParser(description="Derive the budget figures of the specification.")
    parser.add_argument("--check", nargs="*", metavar="RST", help="compare documents with the budget")
    parser.add_argument("--rst-for", metavar="RST", help="print the substitutions that a document uses")
    parser.add_argument("--core-mhz", type=float, help="budget one core clock instead of 75 and 83.33 MHz")
    parser.add_argument("--antennas", type=station_size, metavar="N",
                        help="budget one station of N antennas (2 to 264) instead of 256 and 264")
    args = parser.parse_args()

    stations = STATIONS if args.antennas is None else (args.antennas,)
    clocks = CORE_CLOCKS
    if args.core_mhz is not None:
        if args.check is not None or args.rst_for:
            parser.error("--core-mhz and --antennas only print a budget, they do not check documents")
        clocks = {"x": args.core_mhz * 1e6}
    if args.antennas is not None and (args.check is not None or args.rst_for):
        parser.error("--core-mhz and --antennas only print a budget, they do not check documents")

    print(f"budget: computing figures for {', '.join(map(str, stations))} antennas at "
          f"{', '.join(f'{hz / 1e6:.2f}' for hz in clocks.values())} MHz", flush=True)
    fig, log = figures(stations, clocks)
    for line in log:
        print(line, flush=True)
    print(f"budget: {len(fig)} figures", flush=True)

    if args.rst_for:
        _, _, used = check_text(fig, args.rst_for, open(args.rst_for, encoding="utf-8").read())
        for name in sorted(used):
            if name in fig:
                print(f".. |{name}| replace:: {fig[name]}")
            else:
                print(f"no figure named {name}", file=sys.stderr)

    if args.check is not None:
        passed, failed = check(fig, args.check)
        if args.check and not planted(fig, args.check[0]):
            failed += 1
        print(f"budget check: {passed} passed, {failed} failed")
        return 1 if failed or not passed else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
