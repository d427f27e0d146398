# Gridder out-of-context timing

The gridder is placed and routed on its own to find its speed before the full image exists. The
flow is `scripts/ooc/grid_ooc.sh`, run through `make grid-ooc-lane` (one `grid_lane`) and
`make grid-ooc-all` (`grid_top`: scheduler, sixteen lanes and readout). It runs
`synth_ecp5 -nowidelut`, then `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context
--placer static --freq 100` on seeds 1, 2 and 3 side by side. The target is 100 MHz, a third above
the 75 MHz core clock. Fmax below is the routed figure that nextpnr reports for the core clock.
Ports are unplaced, so paths to and from ports are not timed against anything.

## One lane

| Run | Change | LUT4 | FF | EBR | MULT18 | Fmax seed 1 / 2 / 3 (MHz) |
|---|---|---|---|---|---|---|
| lane-r1 | first lane | 1,786 | 939 | 5 | 3 | 96.45 / - / - |
| lane-r2 | queue head register | 1,799 | 1,007 | 5 | 3 | 91.70 / 92.67 / 93.18 |
| lane-r3 | outbox scaling split over two stages | 1,648 | 1,117 | 5 | 3 | 118.50 / 118.55 / 116.39 |
| lane-r4 | lane as in all-r5 (per-lane copies, registered push and outbox data) | 1,649 | 1,270 | 5 | 3 | 116.13 / 111.46 / 118.08 |
| lane-r5 | lane as in all-r6 | 1,650 | 1,272 | 5 | 3 | 115.14 / 115.35 / 119.23 |
| lane-r6 | 4-bit product shift s_c | 1,687 | 1,274 | 5 | 3 | 114.40 / 119.26 / 119.32 |
| lane-r7 | record queue in block RAM | 1,403 | 1,130 | 7 | 3 | 113.42 / 121.05 / 115.10 |

In lane-r1 the queue was read combinationally into the cell picker, and the pop fed the count and
the almost-full flag in the same cycle (10.37 ns):

```
Source fifo_mem.0.29_DO_2_TRELLIS_FF_Q_DI_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_1.Q
Sink   fifo_afull_TRELLIS_FF_Q.DI
3.76 ns logic, 6.61 ns routing
```

A head register now holds the record being split into cells, so the distributed RAM is read only
into that register. lane-r2 then showed the outbox scaling (variable shift, round and clip to
18 bits) in one stage after the bank read (10.90 ns, from `cmd_scale` to `p9_outbox`). The shift
now has its own stage and the round and clip the next. In lane-r3 the critical path is the
read-modify-write loop itself, from the forwarding select through the 24-bit add and clip to the
saturation flag (8.44 ns, `p7_forward` to `sat_event`). The lane meets 100 MHz on every seed.

The product shift s_c grew from 3 to 4 bits in lane-r6, so that the east-west line holds
full-scale data. The lane's shifter now takes the 34-bit product right by 9 to 24 bits instead of
9 to 16, which is one more multiplexer level on the path from `p5_prod` to `p6_half`. lane-r5 was
rerun from commit 1adaa96 with the same script and gave the figures in its row again. Seeds 1 and 2
of each version ran side by side, then seed 3 of both:

    SEEDS="1 2" scripts/ooc/grid_ooc.sh grid_lane build/modelw/ooc-lane
    SEEDS="3" scripts/ooc/grid_ooc.sh grid_lane build/modelw/ooc-lane3

The shifter does not appear on any seed. Seed 1 is limited by the read-modify-write loop (8.74 ns,
5.28 ns of it routing, `p7_forward` to `p8_sat`) and seed 2 by the bank write copy (8.39 ns). The
fourth bit costs 37 LUTs and 2 flip-flops per lane, about 600 LUTs for sixteen lanes. `grid_top`
was not rerun with the wider shift.

### Record queue in block RAM

The whole image of commit 75d24c2 congested the router, and the 36 DPR16X4 of each lane's record
queue (32 records of 72 bits) were the largest group of distributed RAM in it. In lane-r7 the queue
is two DP16KD in 512 x 36 mode with the EBR output register as the lane's head register. The entry
is now written into the EBR straight from the per-lane input register, one cycle before its push
is counted, and the read address is `rd_ptr + fifo_load` in every cycle. A record therefore reaches
the head in the same cycle as before, and the count, almost-full, pop and busy logic is unchanged.
The 72-bit `fifo_entry` register and the fabric head register are gone. A read that meets the write
of its own word happens only when the queue is empty or would overflow, and the simulation model
stops with an error if such a read is ever loaded into the head.

The figures come from the working tree of 21:03 UTC on commit 1adaa96, run once on a copy of the
lane before the change (seed 1) and on the changed lane (seeds 1 and 2 side by side, then seed 3):

    SEEDS="1" scripts/ooc/grid_ooc.sh grid_lane OUT
    SEEDS="1 2" scripts/ooc/grid_ooc.sh grid_lane OUT
    SEEDS="3" scripts/ooc/grid_ooc.sh grid_lane OUT

| Lane | LUT4 | DPR16X4 | FF | EBR | Fmax seed 1 / 2 / 3 (MHz) |
|---|---|---|---|---|---|
| before (lane-r6 RTL) | 1,689 | 36 | 1,274 | 5 | 117.69 / - / - |
| after (lane-r7) | 1,403 | 0 | 1,130 | 7 | 113.42 / 121.05 / 115.10 |

Each lane saves 286 LUT4 and 144 flip-flops, so sixteen lanes save about 4,600 LUT4 for 32 DP16KD.
The whole image then uses 161 of the 208 DP16KD. The worst path of every seed is still the
read-modify-write loop (seed 1, 8.82 ns):

```
Source p7_forward_TRELLIS_FF_Q.Q
Net p7_forward (75,45) -> (74,44)   0.99 ns
Net operand[4] (74,44) -> (76,44)   0.93 ns
```

The lane smoke testbench was also run once with the lane before the change beside the new one on
the same inputs (three lanes, 90,321 lane cycles, queue depth up to 32). Every output and the head
register agreed in every cycle. With the read address left at `rd_ptr` the smoke test fails 12 of
61 checks, and with the write moved back a cycle the model stops on the collision check.
`grid_top` was not rerun, and no simulation of the synthesized netlist was made, because yosys
has no simulation model of DP16KD. The 36-bit mode does not state which output enable gates which
half of the output register, so the lane drives both with the pop.

Lane-r7 was taken back out after the whole-design runs of commit 5971ac8 (run 7 in the place and
route record). With the record queue in block RAM the worst `core_clk` path of seed 2 ran from a
lane's EBR output through 10.1 ns of routing to its bank pick, and the two seeds reached 83.9 and
75.5 MHz. The same commit with the queue in distributed RAM reached 91.0 and 75.0 MHz on `core_clk`
and 120.3 and 127.9 MHz on `sys_clk`, against 120.0 and 116.6 MHz. The lane is lane-r6 again.

## Sixteen lanes, scheduler and readout

| Run | Change | LUT4 | FF | EBR | MULT18 | Fmax seed 1 / 2 / 3 (MHz) |
|---|---|---|---|---|---|---|
| all-r1 | first build | 27,569 | 18,220 | 82 | 48 | 71.10 / 86.27 / 61.73 |
| all-r2 | per-lane input copies kept, queue push registered, outbox output registered | 27,988 | 20,926 | 82 | 48 | 90.00 / 88.05 / 87.76 |
| all-r3 | per-lane control copies kept, readout row stepping | 28,108 | 21,748 | 82 | 48 | 100.18 / 97.83 / 100.99 |
| all-r4 | empty-bin test registered, record buffer output registered | 28,112 | 21,815 | 82 | 48 | 104.73 / 108.21 / 95.95 |
| all-r5 | scan and outbox enables registered | 28,115 | 21,847 | 82 | 48 | 105.25 / 99.03 / 100.38 |
| all-r6 | separate bank write copy of the sum, zeroing decoded early | 28,106 | 21,879 | 82 | 48 | 106.79 / 104.50 / 107.82 |

The 82 EBR are 5 per lane and 2 for the scheduler's record buffer. The 48 MULT18X18D are 3 per
lane. LUT4 and FF are the totals that nextpnr prints after packing.

In all-r1, yosys merged the identical input registers of all sixteen lanes into one copy, so the
broadcast record reached every lane's cell logic across the die before the queue push and the
almost-full compare (16.20 ns on seed 3, 12.23 ns of it routing):

```
Net lane[10].lane.has_row_b (66,28) -> (70,57)   2.38 ns
Net lane[10].lane.fifo_push (70,57) -> (61,80)   2.49 ns
Sink lane[11].lane.fifo_afull_TRELLIS_FF_Q.DI
```

Seed 2 instead showed the outbox read data going from the block RAM output (5.05 ns clock to
output without the output register) through the 16-to-1 lane select in the readout. The lane input
registers are now marked `keep`, the lane's cells are registered before the queue push, and the
outbox data is registered in the lane. With the extra stage, four records can still arrive after
the almost-full level of 28 queued records is seen, which the 32-entry queue holds. The smoke
testbench stops on any queue overflow and saw none.

In all-r2 two causes remained. The readout found the next touched row with a 32-bit priority chain
feeding its own row mask (11.11 ns on seed 1). On seed 3, yosys had merged the band and command
registers of all lanes, so one copy of `grid_shift` drove the product shift of several lanes
(11.40 ns, 9.56 ns of it routing). The readout now steps through the rows one per cycle, which
costs at most 32 cycles a band, and every lane registers its own copy of the band, command, flush
and kernel write inputs, marked `keep`.

In all-r3 two seeds meet 100 MHz. Seed 1 is limited by a lane's read-modify-write loop, where the
forwarding select reaches the adder over 1.60 ns of routing. Seed 2 misses by 0.2 ns in the
scheduler, where the two 18-bit bin counts were compared with zero on the way to the band queue
(10.22 ns, 8.16 ns of it routing). Seed 3 shows the record buffer's block RAM output (5.05 ns)
going straight into the conjugate negation. The empty-bin test is now registered as each directory
word arrives, and the record buffer output is registered before the conjugate, whose negation is
folded into the rounding add.

In all-r4 seeds 1 and 2 meet the target at 104.73 and 108.21 MHz. Seed 1 is again the
read-modify-write loop (9.55 ns, 6.09 ns of it routing). Seed 2 shows a bank block RAM placed far
from its lane, so the unregistered RAM output (5.05 ns) travels 3.29 ns to the forwarding
multiplexer (9.24 ns in all). Seed 3 misses by 0.42 ns on the scan maximum of one lane, whose
enable was decoded in a LUT shared with the outbox write enable and placed next to the outbox,
57 columns away (10.42 ns, 8.71 ns of it routing). The scan and outbox write enables now have
their own registers one stage earlier.

In all-r5 every seed is limited by a lane's read-modify-write loop, and two of them meet 100 MHz.
The loop register `sum_q` also drove the bank's write port, so the placer pulled it toward the
block RAM and stretched the loop (seed 2, 10.10 ns, 7.39 ns of it routing):

```
Net lane[12].lane.bank_wdata[20] (83,44) -> (110,44)   1.75 ns
Net lane[12].lane.operand[20] (110,44) -> (81,43)      2.28 ns
Sink lane[12].lane.sat_event_TRELLIS_FF_Q.DI
```

The bank now gets its own copy of the sum, marked `keep`, the zeroing of a scan, move or clear
result is decoded a stage earlier, and the saturation flag is registered next to the loop before
it leaves the lane.

In all-r6 every seed meets 100 MHz, and all three are still limited by the read-modify-write loop
of one lane (9.36, 9.57 and 9.27 ns), now with 5.7 to 6.3 ns of routing. The loop is a 24-bit add,
its clip to the symmetric 24-bit range and the forwarding select. A further gain would need the
loop's registers kept together on the die, which this flow does not constrain.

The all-r6 netlist uses 29,926 TRELLIS_COMB cells (LUTs and carry halves), 21,879 flip-flops, 613
distributed RAM write cells, 82 DP16KD and 48 MULT18X18D on the LFE5U-85F.

## Not checked

Hold time and the paths to and from the ports are not reported by these runs. The per-lane
register copies rely on the `keep` attribute of yosys, and the full-image flow must keep it to
reproduce these figures. The figures hold for this flow and these seeds, not for the gridder
inside the full image, where the FFT competes for the same multiplier columns.

## Release 1.1: 111 MHz for the 83.33 MHz core clock

The core clock rises to 83.33 MHz, so `grid_ooc.sh` now targets 111 MHz. On the RTL of 698c0d3 the
gridder missed on both seeds run (`grid_top` 103.79 and 105.44 MHz). The worst paths ran through
two compares that followed their adders as a second carry chain: the weight saturation after the
weight product and the accumulator bounds after the sum. Commit 1fba666 tests the saturation on
the raw product (above 262,142 or below -262,143) and forms the accumulator bounds from terms
prepared one stage earlier, registers the forwarding address compares a stage earlier and gives
each data multiplier its own copy of the weight. The new saturation was compared with the old one
in Python over all 1.45 M values that the multipliers can produce, with no mismatch.

| Top | Commit | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `grid_top` | 698c0d3 | 103.79 | 105.44 | not run | not run |
| `grid_top` | 1fba666 | 119.39 | 115.90 | 120.96 | not run |
| `grid_lane` | 1fba666 | 138.43 | 139.76 | 140.57 | not run |

`grid_top` went from 16,827 to 16,852 LUT4, from 4,143 to 4,670 CCU2C and from 22,003 to 23,187 FF.
No gridder count needed a wider register for 264 antennas: the gridder holds no per-dump total, and
the bin record count (18 bits, at most 34,716) comes from the ingest.
