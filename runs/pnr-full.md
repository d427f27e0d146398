# Place and route of the whole design

Each run places and routes the whole image on LFE5U-85F-7 CABGA554 with the committed LPF,
`nextpnr-ecp5 --placer static`, one core per seed. The figures below are nextpnr's own. Runs that
used `--timing-allow-fail` say so, because nextpnr stops with an error on a failing clock without it.

## Run 1: first netlist of the integrated top level, seed 1, with --timing-allow-fail

The netlist was synthesized at 15:47 UTC from the units as they stood, before the final timing
fixes of the gridder, the FFT and the Ethernet side. Placement and routing took 27 minutes.

| Resource | Used | Available | Share |
|---|---|---|---|
| TRELLIS_COMB (LUT4 and carry halves) | 57,222 | 83,640 | 68% |
| TRELLIS_FF | 38,779 | 83,640 | 46% |
| DP16KD | 129 | 208 | 62% |
| MULT18X18D | 80 | 156 | 51% |
| TRELLIS_IO | 157 | 365 | 43% |
| IOLOGIC / SIOLOGIC | 100 / 22 | 224 / 141 | 45% / 16% |

| Clock | Achieved | Target | Result |
|---|---|---|---|
| `core_clk` | 72.1 MHz | 75 MHz | failed |
| `sys_clk` | 94.7 MHz | 125 MHz | failed |
| `corr_rgmii_rxc` | 129.6 MHz | 125 MHz | met |
| `host_rgmii_rxc` | 141.3 MHz | 125 MHz | met |

```
posedge core_clk -> posedge core_clk: 13.87 ns
    clk-to-q 5.05 u_core.u_fft.columns.table_column.0.0
    routing  3.09 u_core.u_fft.columns.factor_column_LUT4_Z_17
    logic    3.50 u_core.u_fft.columns.real_1_MULT18X18D_A9
    routing  1.23 -> u_core.u_fft.columns.product_2_TRELLIS_FF_Q_15
posedge sys_clk -> posedge sys_clk: 10.56 ns, 12 LUT levels
    u_image_output.arbiter_valid -> u_status_queue.memory (distributed RAM) -> arbiter_data -> arbiter_last
```

The core clock is limited by the correction table in the column pass. The EBR output (5.05 ns
clock to output without its output register) goes through a multiplexer and straight into a
multiplier whose inputs and outputs are not registered in the block. The sys clock is limited by
the host transmit arbiter of the image output, which decodes a distributed-RAM status queue and the
frame multiplexer in one cycle. The receive clocks close with little margin in the receive frame
FIFO's pointer logic.

Next: register the correction table output and the multiplier inputs in the column pass, register
the transmit arbiter's choice a cycle ahead, and rerun with the units' final RTL.

## Run 2: units with their out-of-context fixes, seeds 1 and 2 side by side, with --timing-allow-fail

The netlist was synthesized at 16:55 UTC with the final gridder, FFT and ingest, and the SDRAM and
Ethernet units before their later timing work (`make synth-top`, 33,692 LUT4, 6,692 CCU2C, 40,498
flip-flops, 129 DP16KD, 80 MULT18X18D). Each seed took 18 minutes, 7 of them in the router.

| Clock | Target | Run 1, seed 1 | Run 2, seed 1 | Run 2, seed 2 |
|---|---|---|---|---|
| `core_clk` | 75 MHz | 72.1 | 85.7 | 87.4 |
| `sys_clk` | 125 MHz | 94.7 | 103.0 | 96.7 |
| `corr_rgmii_rxc` | 125 MHz | 129.6 | 165.6 | 178.0 |
| `host_rgmii_rxc` | 125 MHz | 141.3 | 182.3 | 183.7 |

Seed 1 used 57,706 TRELLIS_COMB (69%) and 40,400 TRELLIS_FF (48%).

```
posedge sys_clk -> posedge sys_clk: 9.71 ns (seed 1), 10.35 ns (seed 2), 11 LUT levels
    u_ingest_cfg_fifo.rd_data -> u_ingest.u_config.table_code (4 levels) -> table_index
    -> u_ingest.u_done.req_at_dst -> u_ingest.active_bank -> u_config.cfg_resp_status
posedge core_clk -> posedge core_clk: 11.67 ns (seed 1), 11.44 ns (seed 2)
    u_grid.readout.out_mem (distributed RAM) -> u_fft.rows.row_start -> in_row -> pick_column
    -> u_fft.transform.step -> bf3 delay line write enable
```

The core clock now closes with 14% margin on both seeds, after the column pass registers its
correction factors. The sys clock misses by 18 to 23%. Its worst path on both seeds is the ingest's
table-write decode on the sys side, eleven LUT levels that were fast out of context (180 MHz and
more) but cross the die in the full image. The core path that comes next is the band stream
handshake, where the readout's output memory feeds the FFT's row admission and the enable of the
whole transform in one cycle.

Next: pipeline the ingest's sys-side decode and response, take the SDRAM and Ethernet timing work
into the netlist, and register the band stream between the readout and the FFT.

## Run 3: all units after their fixes, seeds 1 to 4 side by side, with --timing-allow-fail

The netlist is commit aa9511f (`make synth-top` in a clean export: 34,355 LUT4, 6,697 CCU2C,
1,232 DPR16X4, 41,795 flip-flops, 129 DP16KD, 80 MULT18X18D). The four seeds ran side by side in
about 21 minutes each, 7 of them in the router. TRELLIS_COMB is 58,559 (70%) and TRELLIS_FF
41,697 (50%) on every seed.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `core_clk` | 75 MHz | 82.8 | 83.2 | 81.6 | 84.0 |
| `sys_clk` | 125 MHz | 108.3 | 106.8 | 107.9 | 114.8 |
| `corr_rgmii_rxc` | 125 MHz | 190.7 | 180.6 | 183.0 | 190.5 |
| `host_rgmii_rxc` | 125 MHz | 184.8 | 180.8 | 184.7 | 180.3 |

The core and both receive clocks close on every seed. The sys clock misses by 8 to 15%, and its
worst path is a different one on each seed, with routing taking 80 to 93% of it:

```
seed 1: 9.23 ns, 8.57 ns routing  u_eth.u_control.pps_sync -> one LUT (PPS pin on the right bank)
seed 2: 9.36 ns, 7.24 ns routing  u_eth.u_engine.next_kind -> emit_valid (carry) -> state -> next_data, 8 LUTs
seed 3: 9.27 ns, 7.14 ns routing  the same packet engine path
seed 4: 8.71 ns, 7.53 ns routing  u_sdram.u_ctrl_b.entry_slot -> write_buffer (distributed RAM) -> write_word -> DQ output register in the PIO
```

Crossings and the read capture, from the same report (seed 4):

| Path | Routed delay | Limit |
|---|---|---|
| `sdram_capture_clk` to `sys_clk` (capture register to its sys register) | 2.80 ns | 6.0 ns (clocking budget) |
| DQ pad to the capture register | 4.40 ns (6.46 ns worst of all seeds' reports) | 1.4 ns (clocking budget) |
| `core_clk` to `sys_clk` | 6.70 ns | through gray-pointer FIFOs and handshakes |
| `corr_rgmii_rxc` / `host_rgmii_rxc` to `sys_clk` | 3.58 / 2.87 ns | through gray-pointer FIFOs |

The DQ capture register sits in the fabric, because the PIO of a DQ pin has one clock for its input
and output registers and the output register takes `sys_clk`. The routed pad-to-register delay is
three times what the read budget allows, so the read capture window is not met on the board as
placed. Moving the capture into the PIO input register means clocking the DQ output register from
the fabric or giving the PIO the capture clock for both directions, and the budget then has to be
worked again.

Next: register the PPS synchronizer output near its user, compute the packet engine's emission one
cycle ahead, read the SDRAM write buffer one cycle early into a register that feeds the DQ output
register, and rerun.

## Run 4: commit 75d24c2, seeds 1 to 4 side by side, with --timing-allow-fail

This netlist adds the record that reports dumps lost to a core reset, the registered PPS edge, the
packet engine's prepared event words and the SDRAM write data read a cycle early (35,837 LUT4,
6,757 CCU2C, 1,261 DPR16X4, 42,855 flip-flops, 129 DP16KD, 80 MULT18X18D). TRELLIS_COMB rose to
60,375 (72%). The machine was shared with a CI run, so the router took 10 to 17 minutes per seed,
and the router congested on seeds 3 and 4.

| Clock | Target | Run 3 (aa9511f), seeds 1 to 4 | Run 4, seed 1 | Run 4, seed 2 | Run 4, seed 3 |
|---|---|---|---|---|---|
| `core_clk` | 75 MHz | 81.6 to 84.0 | 75.2 | 73.0 | 78.8 |
| `sys_clk` | 125 MHz | 106.8 to 114.8 | 102.9 | 100.1 | 99.8 |
| `corr_rgmii_rxc` | 125 MHz | 180.6 to 190.7 | 189.8 | 179.5 | 177.6 |
| `host_rgmii_rxc` | 125 MHz | 180.3 to 184.8 | 174.9 | 174.9 | 172.8 |

Seed 3 finished after 22 minutes in the router. Seed 4 was stopped by hand after 17 minutes in
the router with about 240,000 wires still overused, to free the machine for the full-dump
simulation of the same commit.

```
seed 1 core: 13.29 ns, 12.00 ns routing, 4 LUTs   core_rst -> u_ingest.u_binner.region_state
seed 2 core: 13.71 ns, 11.43 ns routing, 7 LUTs   u_grid.readout.out_mem -> u_fft.rows.row_start -> in_row
                                                  -> pick_column -> u_fft.transform.step -> bf8 hold (reset)
seed 1 sys:   9.72 ns,  7.80 ns routing, 8 LUTs   u_drop_fifo.wr_data select of the dump record -> FIFO RAM
seed 2 sys:   9.99 ns,  7.86 ns routing, 9 LUTs   the same
```

The run is worse than run 3. The new dump record builds the drop word for the crossing FIFO in
eight LUT levels, and that is now the worst sys path on both seeds. The PPS, packet engine and
SDRAM write paths of run 3 no longer appear. On the core clock the synchronous reset of the
ingest's region state now crosses the die in 12 ns of routing, and the band stream handshake from
the readout's output memory to the enable of the whole FFT is back at 13.7 ns. Both are wiring
problems more than logic depth. The DQ pad to capture register delay is 4.11 to 6.32 ns, still
above the 1.4 ns budget; the capture to `sys_clk` transfer is 2.73 ns, below its 6.0 ns limit.

Next: register the dump record's drop word before the FIFO, replicate the core reset per unit
(or make the region state reset asynchronous in its own synchronizer), put a register slice with
a registered ready on the band stream and pipeline the FFT's advance enable, and floorplan the sys
units near their pins.

## Router experiment: router2 on the run-4 netlist

Seeds 3 and 4 of run 4 congested in the default router (router1). The run-4 netlist was routed
again with `--router router2` on seeds 1 and 4, side by side. Seed 4 converged, but far slower
than router1 on the other seeds. Seed 1 still had about 2,500 overused wires after 100 iterations
and was stopped.

| Clock | Run 4, router1, seeds 1 to 3 | router2, seed 4 |
|---|---|---|
| `core_clk` | 73.0 to 78.8 | 52.2 |
| `sys_clk` | 99.8 to 102.9 | 78.9 |

The later runs keep router1 and remove the congestion at its source instead.

## Run 5: I/O registers in the I/O cells, registered drop word and band stream, seeds 1 to 4

This run was made on a snapshot of the working tree at 21:00 UTC, before commit 7be4736: that
commit's RTL without the block RAM record queue of the lanes and the ingest's block RAM tables, so
it names no commit of its own. It holds the SDRAM pin registers in the I/O cells with the read
capture on `sys_clk`, the per-unit core reset copies, the registered drop word of the dump record,
the registered band stream and advance enable of the FFT, the 4-bit product shift and the ingest's
reset clean-up. TRELLIS_COMB is 61,325 (73%), TRELLIS_FF 43,614, IOLOGIC 108, DP16KD 129. Each
seed took 25 to 28 minutes with `--timing-allow-fail`, and no seed congested.

| Clock | Target | Run 4, seeds 1 to 3 | Run 5, seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| `core_clk` | 75 MHz | 73.0 to 78.8 | 81.1 | 89.7 | 84.8 | 92.8 |
| `sys_clk` | 125 MHz | 99.8 to 102.9 | 112.2 | 114.0 | 122.5 | 122.5 |
| `corr_rgmii_rxc` | 125 MHz | 177.6 to 189.8 | 177.6 | 152.6 | 184.0 | 185.8 |
| `host_rgmii_rxc` | 125 MHz | 172.8 to 174.9 | 175.1 | 176.5 | 193.5 | 178.1 |

`core_clk` closes on every seed again. The worst `sys_clk` path of seeds 1 and 3 is the sys reset
itself, one flip-flop at the top edge that reaches the reset input of the SDRAM I/O cells on the
far side of the die. Seed 2 is limited by controller B's write choice, whose logic the placer left
in the middle of the die, 50 rows from its own pins.

```
seed 3: 8.16 ns, 7.60 ns routing  sys_rst (60,5) -> (126,89) sdram_b_dqm[3]$tr_io$IOL.LSR
seed 2: 8.77 ns, 7.07 ns routing  u_sdram.u_ctrl_b.decision_row -> incoming_write -> write_choice
                                  -> (64,12) to (66,61) -> write_read_address
seed 1: core 12.33 ns, 8.37 ns routing  u_fft.transform.tw1 multiplier output -> p_rr register
```

Next: one sys reset copy per unit and per SDRAM bank, the early command choice of the SDRAM
controller and the block RAM queues of the lanes.

## Run 6: commit 5b1e377, block RAM record queues, seeds 1 to 4, stopped in the router

This netlist adds the lanes' record queues and two ingest memories in block RAM and the SDRAM
controller's early command choice. TRELLIS_COMB fell to 55,856 (66%) and TRELLIS_RAMW to 616, and
DP16KD rose to 166 of 208 (79%). The placer's wirelength after legalising fell from 506,487 to
464,493 on seed 1, but the router slowed down at once: after 28 minutes seeds 1 and 2 still had
188,000 and 217,000 arcs left, where run 5 had finished routing in 12 minutes. Seeds 3 and 4 were
stopped after 20 minutes in the router and seeds 1 and 2 after 28, with no timing figures.

| Router progress | Run 5, seed 1 | Run 6, seed 1 | Run 6, seed 2 |
|---|---|---|---|
| Arcs | 267,099 | 235,730 | 235,481 |
| Time to route 60,000 arcs | 139 s | 1,176 s | about 1,300 s |

The congestion follows the block RAM rows. With 79% of the DP16KD sites used, every lane reaches
two more EBRs of 36-bit width in the same four rows that already carry the lane outboxes and the
FFT. Run 7 tests this on the next commit with and without the lanes' record queue in block RAM.

## Run 7: commit 5971ac8, with and without the lanes' record queue in block RAM, seeds 1 and 2

Run 7a is commit 5971ac8 as it stands: the grid limit and its drops, the dump record that keeps
its entries through a `sys_clk` reset, the FFT abort, one sys reset copy per unit and per SDRAM
I/O bank, and the Ethernet memories with their output registers. Run 7b is the same commit with
the lane of run 5, whose record queue is in distributed RAM. Both pairs of seeds ran side by side
with `--threads 2 --timing-allow-fail --detailed-timing-report`, 22 to 25 minutes each, and neither
congested, so the router's trouble in run 6 did not come from the block RAM queues alone.

| Clock | Target | 7a seed 1 | 7a seed 2 | 7b seed 1 | 7b seed 2 |
|---|---|---|---|---|---|
| `core_clk` | 75 MHz | 83.9 | 75.5 | 91.0 | 75.0 |
| `sys_clk` | 125 MHz | 120.0 | 116.6 | 120.3 | 127.9 |
| `corr_rgmii_rxc` | 125 MHz | 169.8 | 189.1 | 184.6 | 193.3 |
| `host_rgmii_rxc` | 125 MHz | 169.9 | 167.3 | 187.4 | 193.4 |
| TRELLIS_COMB / DP16KD | | 56,479 / 168 | | 60,832 / 136 | |

Seed 2 of run 7b is the first seed to meet `sys_clk`. The sys reset no longer appears in any
worst path. With the queue in block RAM the worst `core_clk` path of seed 2 starts at a lane's EBR
output and spends 10.1 ns in routing to the lane's bank pick, so the queue goes back to distributed
RAM. The other worst paths, each with one cause:

```
7b seed 1 sys   8.31 ns, 7.55 ns routing  u_ctrl_b.init_done (69,17) -> dqm_next LUT by the pin
                                          -> sdram_b_dqm[3] I/O register
7b seed 2 sys   7.82 ns, 5.05 ns clk-to-q  g_port[5] read FIFO block RAM without output register
                                          -> img_rdata -> image output frame buffer
7a seed 1 sys   8.34 ns, 7.04 ns routing  u_bridge.u_table_fifo.wr_push, bridge logic 40 rows apart
7a seed 2 sys   8.58 ns, 7.28 ns routing  reboot counter (45,25) -> programn_out enable (85,92)
7b seed 2 core 13.33 ns, 11.83 ns routing u_binner.offer_valid -> binned_valid -> wait_expired
7b seed 1 core 10.99 ns, 8.66 ns routing  u_fft.columns.image_seq -> dump_known
```

Next: a registered pin stage in front of every SDRAM I/O register, the read FIFOs' output
registers, registered inputs to the grid-limit and image tracking logic of the core, and the
reboot counter and the bridge's table FIFO push registered where they start.

## Run 8: commit f0b79e0, seeds 1 and 2

The SDRAM pin registers now load from a fabric stage, the lanes' record queue is back in
distributed RAM, and the packet engine and PPS fixes are in. Both seeds ran side by side with
`--threads 2 --timing-allow-fail --detailed-timing-report`, about 30 minutes each. Seed 1 meets
every clock, the first seed to do so.

| Clock | Target | Run 7b seed 1 | Run 7b seed 2 | Run 8 seed 1 | Run 8 seed 2 |
|---|---|---|---|---|---|
| `core_clk` | 75 MHz | 91.0 | 75.0 | 92.1 | 95.9 |
| `sys_clk` | 125 MHz | 120.3 | 127.9 | 126.8 | 106.2 |
| `corr_rgmii_rxc` | 125 MHz | 184.6 | 193.3 | 184.1 | 178.3 |
| `host_rgmii_rxc` | 125 MHz | 187.4 | 193.4 | 196.5 | 202.7 |

Seed 2 misses on the reboot counter, whose chain sits at (60,20) and whose enable logic sits by
the `programn` pin at (116,90), 8.12 ns of routing. Seed 1's worst `sys_clk` path is local to the
dump record, eleven LUTs of sequence compare within four rows (7.89 ns):

```
seed 2 sys  9.42 ns, 8.12 ns routing  reboot counter (60,20) -> 4 LUTs at (116,90) -> programn_out CE
seed 1 sys  7.89 ns, 5.34 ns routing  dump_record[1].images_last -> dump_record[2].drop_equal (11 LUTs)
                                      -> dump_record[4].taken
seed 1 core 10.85 ns, 8.52 ns routing u_fft.columns.image_seq -> castle_img_core image lookup
```

The next netlist loads `programn_out` from the counter's sign bit, registers the bridge's table FIFO
write and the packet engine's offset enable, gives the SDRAM read FIFOs their output registers, and
registers the far inputs of the core's grid-limit and image logic.

## Run 9: commit 9b99a77, seeds 1 to 4 with `make pnr`, no allow-fail

This run is the committed flow: a clean export of commit 9b99a77, `make synth-top`, then
`make pnr SEED=n` for seeds 1 to 4 side by side. `make pnr` runs nextpnr-ecp5 0.11.1 with
`--placer static --threads 1`, the floorplan script through `--pre-place` (64 capture registers
fixed), `--detailed-timing-report` and no `--timing-allow-fail` or `--lpf-allow-unconstrained`,
then `ecppack` and the report scripts. Each seed took 25 to 27 minutes. nextpnr finished normally
on every seed and every bitstream packed. `make pnr` still ended with an error on each seed,
because the crossing script of that commit asked for a capture clock crossing that the design no
longer has. The script was corrected and rerun on the same reports, and the figures below come
from it.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `core_clk` | 75 MHz | 96.8 | 94.6 | 96.3 | 97.1 |
| `sys_clk` | 125 MHz | 130.1 | 130.5 | 130.2 | 128.5 |
| `corr_rgmii_rxc` | 125 MHz | 184.7 | 192.8 | 203.7 | 163.4 |
| `host_rgmii_rxc` | 125 MHz | 206.1 | 194.8 | 193.2 | 197.7 |
| Hold (`hold_check.py`) | | no violation | no violation | no violation | no violation |
| Crossings (`crossings.py`) | | 57 buses met | met | met | met |

TRELLIS_COMB is 60,762 (73%), TRELLIS_FF 44,123, DP16KD 136, MULT18X18D 80, IOLOGIC 108. Every
clock is met on every seed, with 2.8 to 4.4% of margin on `sys_clk`. The worst paths are now
spread over units, none of them a reset or a path through the pins:

```
seed 1 sys   7.69 ns, 5.98 ns routing  dump_record[5].fresh -> sys_reset_end CE
seed 4 sys   7.78 ns, 6.70 ns routing  u_ctrl_b.read_active -> u_arbiter.reads_next
seed 1 core 10.34 ns, 6.80 ns routing  u_fft.columns.product_2 -> corrected_3
seed 4 core 10.30 ns, 8.59 ns routing  lane[15].started -> touched_0
```

Hold was checked by nextpnr within each clock and between related clocks, and no violation was
reported. The crossings between unrelated clocks get no hold check from nextpnr. The largest
routed skew of a gray-pointer bus is 0.80 ns against a destination period of 8.0 or 13.33 ns,
and the worst crossing paths per clock pair are 3.1 to 5.2 ns.

## Run 10: commit f9e3344, seeds 1 to 4 with `make pnr`, no allow-fail

This commit adds to run 9 a registered idle copy in the scheduler that drives `binned_ready`, and
registered far inputs in the core's drop, abort and image logic (`rtl/top/README.md`, "Registered
inputs from other units"). One of those changes fixes a fault: a reason-7 drop and a reason-9
abort in one cycle overwrote the reason-9 event. The flow is that of run 9, in a clean export,
with the corrected crossing script, and each seed took 27 to 30 minutes.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `core_clk` | 75 MHz | 91.3 | 98.6 | 93.9 | 95.1 |
| `sys_clk` | 125 MHz | 129.1 | 128.9 | 130.8 | 121.2 (missed) |
| `corr_rgmii_rxc` | 125 MHz | 198.3 | 178.0 | 196.4 | 192.8 |
| `host_rgmii_rxc` | 125 MHz | 189.5 | 200.3 | 211.2 | 198.6 |
| Hold (`hold_check.py`) | | no violation | no violation | no violation | no violation |
| Crossings, largest gray-pointer skew | | 0.81 ns | 0.79 ns | 1.00 ns | 0.74 ns |
| `make pnr` | | passed, bitstream packed | passed | passed | nextpnr stopped on `sys_clk` |

TRELLIS_COMB is 60,823 (72.7%), TRELLIS_FF 44,164, DP16KD 136, MULT18X18D 80. Seed 1, the
committed seed (`SEED ?= 1`), and seeds 2 and 3 meet every clock. Seed 4 misses `sys_clk` by
0.25 ns on the dump record's sequence compare, the path that also leads seeds 1 and 2:

```
seed 4 sys   8.25 ns, 5.71 ns routing  dump_record[0].images_last -> dump_record[7].drop_equal
                                       (11 LUT levels) -> dump_record[5].taken
seed 3 sys   7.65 ns, 6.36 ns routing  u_bridge.u_table_fifo.ready_next -> table_word CE
seed 1 core 10.96 ns, 7.00 ns routing  u_fft.transform.tw1.weight -> multiplier -> p_rr
seed 3 core 10.65 ns, 7.74 ns routing  lane[4].head -> fifo_afull
```

The sequence compare of the dump record is the next path to pipeline: it compares a held drop
with eight records through eleven LUT levels inside a few rows, so its delay is mostly logic depth
and short routes, and it decides the margin of `sys_clk` on three of the four seeds.

## Run 11: commit 6b31695, seeds 1 to 4 with `make pnr`, no allow-fail

This is the release netlist. Against run 10 it adds the binner's burst queue of 256 entries in
block RAM (8 DP16KD), the dump record's pick in three registered steps, the packet engine's
emission a cycle after its handshake, the SDRAM controller's row flags a cycle late, the timestamp
table of eight entries and the registered image buffer levels. The flow is that of run 10 on a
clean export, with the crossing script that also bounds handshake and FIFO words. Synthesis ended
at 03:56 UTC and the seeds ran side by side, finishing after 29 to 40 minutes.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `core_clk` | 75 MHz | 85.9 | 91.6 | 89.9 | 91.6 |
| `sys_clk` | 125 MHz | 133.6 | 123.2 (missed) | 135.0 | 123.1 (missed) |
| `corr_rgmii_rxc` | 125 MHz | 190.2 | 193.0 | 187.6 | 193.1 |
| `host_rgmii_rxc` | 125 MHz | 183.9 | 208.3 | 195.7 | 215.5 |
| Hold (`hold_check.py`) | | no violation | not reached | no violation | not reached |
| Crossings (`crossings.py`) | | passed, gray skew at most 1.02 ns | not reached | passed, 0.76 ns | not reached |
| `make pnr` | | passed, bitstream packed | nextpnr stopped on `sys_clk` | passed, bitstream packed | nextpnr stopped on `sys_clk` |

TRELLIS_COMB is 62,194 (74%), TRELLIS_FF 44,890, DP16KD 144, MULT18X18D 80, IOLOGIC 108. Seed 1,
the committed seed, and seed 3 meet every clock and hold. The dump record's compare, which missed
on seed 4 of run 10, no longer leads any seed. Seeds 2 and 4 miss `sys_clk` by 0.12 ns in the
SDRAM subsystem, where the controller B and the arbiter sit apart from the controller A by its
pins:

```
seed 1 sys   7.48 ns, 5.36 ns routing  u_engine.flight_open -> u_engine.go copies
seed 2 sys   8.12 ns, 6.20 ns routing  u_arbiter.cmd_row -> u_ctrl_a row compare (7 LUT levels) -> issued row flags
seed 3 sys   7.41 ns, 5.70 ns routing  dump_record[0].fresh -> dump_record[0].images_last CE
seed 4 sys   8.12 ns, 7.10 ns routing  sdram_sys_reset -> port 2 write FIFO read reset LUT -> u_arbiter.grant_addr LSR
seed 1 core 11.65 ns, 7.69 ns routing  u_ingest.u_datapath.s3_vis -> s4_yy_ri
```

The seed-2 path compares the arbiter's command row with the row in issue before the request is
pushed into controller A's queue, across the die. The seed-4 path is a reset that yosys shares
between the arbiter and a port FIFO through one LUT. Neither appears in the out-of-context runs
of the SDRAM controller, which place the arbiter beside both controllers. They are listed as the
margin left on `sys_clk`.

The flash image was built from the seed-1 bitstream with `make eth-flash-image` and checked with
`scripts/ooc/eth_flash_image_check.py`, and the same check refused an image with the golden copy
at 0x300000:

```
flash image build/eth/flash/castle_img_flash.bin: 16777018 bytes, golden at 0x400000
  ok: image fits the flash
  ok: update slot image at address 0
  ok: golden image at 0x400000
  ok: golden image starts in the first protected sector
  ok: golden image ends inside the protected sectors
  ok: jump table to the golden image in the last sector
6 passed, 0 failed
release-flash-fault: golden image at 0x300000 caught
  FAIL: golden image starts in the first protected sector (golden sector 0x30, protected from 0x40)
crossings-fault: planted limit caught
```


## Run 12: release commit 667b779, seeds 1 to 4 inside `make release`, no allow-fail

`make -j10 release` on a fresh clone of commit 667b779, whose RTL is that of commit 30d5514. Against
run 11 the packet engine closes a completed dump's flight record on the edge at which the ingest
takes its complete beat. Synthesis ended at 05:08 UTC and the four seeds ran side by side with the
other release checks, each with `make pnr` and then `make crossings-fault` on its own result. They
took 1,678 to 2,078 s.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `core_clk` | 75 MHz | 91.4 | 87.7 | 98.3 | 95.1 |
| `sys_clk` | 125 MHz | 134.5 | 131.7 | 136.3 | 135.8 |
| `corr_rgmii_rxc` | 125 MHz | 198.6 | 202.6 | 206.4 | 190.4 |
| `host_rgmii_rxc` | 125 MHz | 199.0 | 174.2 | 177.1 | 187.3 |
| Hold (`hold_check.py`) | | no violation | no violation | no violation | no violation |
| Crossings (`crossings.py`), largest gray-pointer skew | | 0.83 ns | 0.83 ns | 0.86 ns | 1.00 ns |
| Planted word limit (`crossings-fault`) | | caught | caught | caught | caught |
| `make pnr` | | passed, bitstream packed | passed, bitstream packed | passed, bitstream packed | passed, bitstream packed |

TRELLIS_COMB is 62,189 (74%), TRELLIS_FF 44,889, TRELLIS_RAMW 1,124, DP16KD 144 (69%),
MULT18X18D 80, IOLOGIC 108 and SIOLOGIC 22. Every seed meets every clock and hold. The worst paths
are spread over the units, and the `sys_clk` paths are mostly routing:

```
seed 1 sys   7.43 ns, 5.52 ns routing  u_engine.state -> u_bridge.group_data (register read data)
seed 2 sys   7.59 ns, 6.78 ns routing  u_sdram.device_b_reset -> u_ctrl_b.issue_column (reset copy into controller B)
seed 3 sys   7.34 ns, 5.84 ns routing  u_arbiter.cmd_row -> u_ctrl_a.accept_open
seed 4 sys   7.36 ns, 5.45 ns routing  u_engine.state -> u_bridge.group_data
seed 1 core 10.94 ns, 8.81 ns routing  u_fft.slice_main -> u_fft.rows.channel CE
seed 2 core 11.40 ns, 9.28 ns routing  u_fft.rows.band_cancel -> half_touched CE
seed 3 core 10.18 ns, 7.47 ns routing  u_grid.scheduler.afull_any -> rec_count
seed 4 core 10.51 ns, 8.24 ns routing  p0_port_ready copy -> u_binner.burst_out_words LSR
```

The seed-3 `sys_clk` path is the arbiter-to-controller row path that missed on seed 2 of run 11,
here with 0.66 ns to spare, so it stays the path to watch. The flash image of the seed-1 bitstream
passed `eth_flash_image_check.py` in `make release`, which also showed the check refusing a golden
copy at 0x300000. The placement picture `runs/pnr-placement.png` is drawn from seed 1 of this run.

## Run 13: the release 1.0 netlist with `core_clk` at 83.33 MHz, seeds 1 and 2

Before any release 1.1 RTL change, the PLL's `CLKOS2_DIV` was set to 9 in a scratch copy of commit
6e26747 and the design placed and routed with `make pnr`. The static placer does not look at the
clock target, so the placement and the routed figures are those of run 12, now read against
83.33 MHz:

| Clock | Target | Seed 1 | Seed 2 |
|---|---|---|---|
| `core_clk` | 83.33 MHz | 91.4 | 87.7 |
| `sys_clk` | 125 MHz | 134.5 | 131.7 |

Both seeds meet, so the whole image had the margin for the faster core clock. The summary and the
crossing check still took the 75 MHz period from constants in the scripts, which commit 6777433
replaced by the PLL source's `FREQUENCY_PIN_CLKOS2`. On the 12 ns period the crossing check passed
on seed 1 with 57 gray-pointer buses.

## Run 14: merged release 1.1 RTL of 6b3ed8e, seeds 1 and 2

The 264-antenna packet engine and ingest, the 16 KiB correlator FIFO, the microsecond level timers
and the drop-rule changes, without the lane timing change of 1fba666:

| Clock | Target | Seed 1 | Seed 2 |
|---|---|---|---|
| `core_clk` | 83.33 MHz | 82.92, missed | 96.49 |
| `sys_clk` | 125 MHz | 136.69 | 134.95 |

The seed-1 miss ran from a twiddle weight register across the die into its multiplier and back into
a product register, most of it routing:

```
clk-to-q  0.46  u_core.u_fft.transform.tw0.weight  (8,57)
routing   4.34  -> p_ir MULT18X18D.B0               (87,58)
logic     3.50  MULT18X18D P26
routing   3.77  -> p_ir register                     (23,59)
3.96 ns logic, 8.10 ns routing
```

The FFT's multipliers compete with the lanes' 48 for the multiplier columns, and the four
multipliers of a twiddle share one weight and one data register, so all four sources sit in one
place. Commit 454713c gives each multiplier its own copy of both operands, loaded on the same step,
so that each copy can be placed beside its own multiplier. The release run below is the first
whole-image run with it. A third run of seeds 1, 3 and 4 on the RTL before 454713c was stopped
during routing once the release run started.

## Run 15: commit 4489ed8, seeds 1 to 4 inside `make release`, stopped

`make -j12 release FAULT_JOBS=3` on a fresh clone of commit 4489ed8, the release 1.1 RTL with the
twiddle operand copies, the held status frames and the class round robin of the SDRAM arbiter.
Seed 1 finished in 2,852 s and failed both internal clocks:

| Clock | Target | Seed 1 |
|---|---|---|
| `core_clk` | 83.33 MHz | 78.44, missed |
| `sys_clk` | 125 MHz | 103.21, missed |
| `corr_rgmii_rxc` | 125 MHz | 176.77 |
| `host_rgmii_rxc` | 125 MHz | 195.27 |

TRELLIS_COMB is 63,423 (75%), TRELLIS_FF 46,212, DP16KD 156 and MULT18X18D 80. The placer's own
estimates of seeds 2, 3 and 4 were 74.16, 72.93 and 70.45 MHz for `core_clk` and 81.41, 84.82 and
74.92 MHz for `sys_clk`, against 58.26 and 80.95 MHz for seed 1, so those three were stopped in
the router. The worst paths of seed 1:

```
core  12.75 ns, 8.79 ns routing  u_ingest.u_tables.gain_p_reg (35,59) -> MULT18X18D (114,58) -> u_datapath.s1_yy_ri (35,59)
sys    9.69 ns, 7.42 ns routing  request_first -> image_start (48,25) -> match window (12,5) -> drop of record 5 -> its reason
```

The `sys_clk` path is new since run 14: the held status frame made the match window of an image
start a term of every record's drop, and `image_start` was a gate of two registers with a 2.84 ns
route to the records. The `core_clk` path is the twiddle case of run 14 again, now in the ingest:
a gain register feeds two multipliers, so it cannot sit beside both, and the placer put one of them
at the far edge of the multiplier columns.

## Run 16: commit f8209ee, seeds 1 to 4 inside `make release`

The match window of an image start is one register, and the ingest's cross products were meant to
get operand copies of their own. Seeds 2, 3 and 4 finished in 2,436 to 3,076 s. Seed 1 was still
in the router after 1,400 s when the run was stopped for the changes of run 17.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `core_clk` | 83.33 MHz | stopped | 86.63 | 97.48 | 86.19 |
| `sys_clk` | 125 MHz | stopped | 124.55, missed | 124.69, missed | 112.06, missed |
| `corr_rgmii_rxc` | 125 MHz | | 180.44 | 179.15 | 171.79 |
| `host_rgmii_rxc` | 125 MHz | | 190.73 | 190.84 | 187.37 |

`core_clk` is met on three seeds, but seeds 2 and 4 still run from a gain register through a
multiplier at the far edge (`gain_q_reg` to `s1_yy_ir`, 7.59 and 7.64 ns of routing): yosys had
merged the copies with the original registers, because a keep on the copy's process alone does not
stop it. Every `sys_clk` miss is in the dump records:

```
seed 2  8.03 ns, 5.97 ns routing  core_rst_at_sys -> drop step -> record 3 drop -> reason (LSR)
seed 3  8.02 ns, 6.10 ns routing  record 5 sequence nibbles -> end compare -> record 5 state
seed 4  8.92 ns, 6.86 ns routing  core_rst_at_sys -> drop step -> record 3 drop -> reason (LSR)
```

Commit 196b3e4 answers each path. The records compare sequence numbers by bytes, so the second
step is one LUT instead of two. The drop step is the core reset edge and one register
(`drop_ready`) formed from the next values of its other terms, which a simulation check compares
with the terms in every cycle. Both processes of every operand copy carry a keep, and a synthesis
of the ingest then shows no bit shared between a copy and its original.

## Run 17: release commit 196b3e4, seeds 1 to 4 inside `make release`, no allow-fail

`make -j12 release FAULT_JOBS=3` on a fresh clone of commit 196b3e4, started at 16:02 UTC. The four
seeds ran side by side with the other release checks, each with `make pnr` and then `make
crossings-fault` on its own result, and took 2,589 to 4,483 s.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `core_clk` | 83.33 MHz | 94.38 | 90.22 | 87.47 | 92.12 |
| `sys_clk` | 125 MHz | 126.74 | 115.79, missed | 127.81 | 126.18 |
| `corr_rgmii_rxc` | 125 MHz | 188.1 | 159.62 | 181.06 | 181.5 |
| `host_rgmii_rxc` | 125 MHz | 192.0 | 205.47 | 182.52 | 186.5 |
| Hold (`hold_check.py`) | | no violation | not run | no violation | no violation |
| Crossings (`crossings.py`), largest gray-pointer skew | | 1.01 ns | not run | 1.05 ns | 1.00 ns |
| Planted word limit (`crossings-fault`) | | caught | not run | caught | caught |
| `make pnr` | | passed, bitstream packed | failed | passed, bitstream packed | passed, bitstream packed |

TRELLIS_COMB is 63,594 (76%), TRELLIS_FF 46,414, TRELLIS_RAMW 1,080, DP16KD 156 (75%) and
MULT18X18D 80 on seed 1. The committed seed and two others meet every clock and hold. Seed 2 stops
at nextpnr's error, so its reports were not made. The worst paths:

```
seed 1 sys    7.89 ns, 6.39 ns routing  port 5 pointer reset -> drop logic of the dump records
seed 2 sys    8.64 ns, 6.57 ns routing  end of a core reset -> drop step -> record 2 reason (LSR)
seed 3 sys    7.82 ns, 5.76 ns routing  core_rst_at_sys -> drop step -> record 3 reason (LSR)
seed 4 sys    7.92 ns, 5.86 ns routing  core_rst_at_sys -> drop step -> record 1 reason (LSR)
seed 1 core  10.59 ns, 8.47 ns routing  u_fft.rows.band_cancel -> u_fft.transform.step
seed 2 core  11.08 ns, 7.61 ns routing  u_fft.columns.product_2 -> correction
seed 3 core  11.43 ns, 7.90 ns routing  u_fft.columns.product_2 -> corrected_3 (LSR)
seed 4 core  10.86 ns, 7.71 ns routing  u_fft.columns.product_2 -> corrected_3
```

`sys_clk` has 1 to 2 % to spare on the seeds that meet it, and every worst `sys_clk` path now ends
in the dump records, most of them in the set and reset of a record's reason register after the drop
step. The ingest's multiplier paths of runs 15 and 16 are gone. The flash image of the seed-1
bitstream passed `eth_flash_image_check.py` in `make release`. The placement picture
`runs/pnr-placement.png` is drawn from seed 1 of this run.

## Run 18: commit 41a5a97, the nine defect mends, seeds 1 to 4

`make pnr SEED=n` on seeds 1 to 4 side by side, no allow-fail, on the merged RTL of the mends (the
bank copy run again after a reset, every drop through the dump record, the cut dump kept closed,
the flash status poll after reset, the whole `CORR_HEADROOM`, the FCS judged through RX_ER, op codes
2 and 3 and `sync_fifo`). Seeds 2, 3 and 4 met every clock (`core_clk` 88.7, 95.9 and 92.9 MHz,
`sys_clk` 134.0, 131.8 and 129.7 MHz, hold and crossings passed). Seed 1 missed `sys_clk` at
117.22 MHz on the release of port 5's read FIFO reset:

```
seed 1 sys  8.53 ns  u_core.sdram_sys_reset -> client_any_reset (LUT) -> client_fifo_reset (LUT)
                     -> g_port[5].u_port.rdata_valid (LSR), routing 2.09 + 2.06 + 3.15 ns
```

Each hold register of `sdram_client_port` is set asynchronously by its own domain's reset, so the
OR of that reset with the hold changed no register's behaviour and only put two LUTs on a reset net
that spans the device. Commit 3346967 resets the FIFO sides from the hold registers alone.

## Run 19: commit 3346967, seeds 1 to 4

`make pnr SEED=n` on seeds 1 to 4 side by side, no allow-fail, on the RTL of the release. Each took
about 25 minutes beside the release simulations.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `core_clk` | 83.33 MHz | 95.96 | 91.89 | 86.83 | 93.38 |
| `sys_clk` | 125 MHz | 125.83 | 116.69, missed | 134.10 | 137.72 |
| `corr_rgmii_rxc` | 125 MHz | 205.8 | | 178.2 | 196.2 |
| `host_rgmii_rxc` | 125 MHz | 175.9 | | 192.2 | 179.7 |
| Hold (`hold_check.py`) | | no violation | not run | no violation | no violation |
| Largest gray-pointer skew, largest word delay | | 0.87, 1.84 ns | not run | 0.92, 1.96 ns | 1.09, 1.83 ns |
| Planted word limit (`crossings-fault`) | | caught | | caught | caught |
| `make pnr` | | passed, bitstream packed | failed | passed, bitstream packed | passed, bitstream packed |

TRELLIS_COMB is 63,690 (76%), TRELLIS_FF 46,625, TRELLIS_RAMW 1,106, DP16KD 156 (75%) and
MULT18X18D 80 on seed 1. The committed seed and two others meet every clock and hold. The worst
paths:

```
seed 1 sys    7.95 ns, 7.28 ns routing  u_sdram.u_ctrl_b.init_done -> dqm_next -> g_dqm[1].mask_stage
seed 2 sys    8.57 ns, 3.34 ns first net  u_sdram.u_arbiter.cmd_row -> u_ctrl_a.accept_row_equal (7 LUTs)
seed 3 sys    7.46 ns, 5.96 ns routing  u_core.core_rst_at_sys -> drop_step -> owed_any_next
seed 4 sys    7.26 ns, 5.55 ns routing  u_sdram.u_arbiter.cmd_row -> u_ctrl_a.issue_column
seed 1 core  10.42 ns, 7.48 ns routing  u_grid.lane[15].head -> fifo_afull
seed 3 core  11.52 ns, 7.92 ns routing  u_fft.columns.product_2 -> corrected_3 (LSR)
seed 4 core  10.71 ns, 7.14 ns routing  u_fft.columns.product_2 -> corrected_3 (LSR)
```

The dump records are no longer the worst `sys_clk` path on seeds 1, 2 and 4. Seed 1 meets
`sys_clk` by 0.7 %, on a path whose two nets cross the device (the init flag of controller B at
X 60, Y 7 to a LUT at Y 76 and on to the DQM pin stage at X 122). Seed 2 misses on the SDRAM row
compare, the path on which the SDRAM subsystem misses out of context as well (known issue 1). The
flash image of the seed-1 bitstream passed `eth_flash_image_check.py` and the wrong golden address
was refused. `runs/pnr-placement.png` is drawn from seed 1 of this run. Seed 2's report files were
not made, because `make pnr` stops at nextpnr's error.

## Run 20: commit 645d072, the row compare in the push cycle (not kept)

Commit 645d072 compared an SDRAM request's row with the open rows in the cycle it joins the queue,
from the controller's own incoming row register, in place of the arbiter's command row in the
cycle of the accept, and gave the idle DQM level a register of its own. `make pnr SEED=n` on seeds
1 to 4 side by side, no allow-fail:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `core_clk` | 83.33 MHz | 83.78 | 85.95 | 93.97 | 98.47 |
| `sys_clk` | 125 MHz | 133.73 | 111.26, missed | 110.19, missed | 124.27, missed |
| `make pnr` | | passed (hold and crossings too) | failed | failed | failed |

```
seed 2 sys  8.99 ns, 7.07 ns routing  u_ctrl_a.incoming_row (44,63) -> 3.25 ns -> 7 LUTs -> entry_hit_next
seed 3 sys  9.07 ns, 7.16 ns routing  u_ctrl_a.incoming_row (65,76) -> 3.93 ns -> 7 LUTs -> entry_hit_next
seed 4 sys  8.05 ns, 6.13 ns routing  u_ctrl_a.incoming_row (37,61) -> 2.14 ns -> 7 LUTs -> entry_hit_next
```

The placer put the incoming row registers beside the arbiter, so the long net now ran from them
into the compare, which is as deep as before. Three seeds missed `sys_clk` where run 19 missed
one. Commit 29cb192 returns the RTL of 3346967.

## Run 21: the release run, commit 29cb192

`make release` on a clean clone of commit 29cb192, whose RTL is that of 3346967, ran `make pnr` on
seeds 1 to 4 beside the other release checks (2,079 to 2,306 s each). The synthesized netlist was
byte for byte that of run 19, and every seed gave the figures of run 19: `core_clk` 95.96, 91.89,
86.83 and 93.38 MHz and `sys_clk` 125.83, 116.69 (missed), 134.10 and 137.72 MHz on seeds 1 to 4.
Hold, crossings and the planted word limit passed on seeds 1, 3 and 4, and the flash image of seed
1 passed its layout check with the wrong golden address refused.

## Run 22: commit 259dc8c, the two reset mends, seeds 1 to 4

The netlist of commit 259dc8c, whose RTL is that of d96e3c1 (the ingest's known bank cleared at a
`sys_clk` reset and the packet engine's current dump kept through resets), was placed and routed
with `make pnr SEED=n` on seeds 1 to 4 side by side, no allow-fail, to see the whole image before
the Ethernet timing changes landed.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `core_clk` | 83.33 MHz | not routed | 83.9 | 92.2 | 94.3 |
| `sys_clk` | 125 MHz | not routed | 140.7 | 131.7 | 133.9 |
| `corr_rgmii_rxc` | 125 MHz | not routed | 193.9 | 169.5 | 191.6 |
| `host_rgmii_rxc` | 125 MHz | not routed | 175.8 | 186.7 | 181.0 |
| `make pnr` | | stopped | passed, hold too | passed, hold too | passed, hold too |

Seed 1 placed, but its router had 245,405 of 277,069 arcs left after 79,000 iterations and
2,655 s, while seed 2 routed all of its arcs in 567 s. The run was stopped once the final RTL was
ready, so whether seed 1 would have finished is not known. The netlist differs from the final one
in the Ethernet logic, so these figures describe only this commit.

```
Info:      79000 |    21872      57127 |  433   567 |    245405|      41.81    2654.61|
seed 2  core_clk 11.92 ns, 10.00 ns routing, 17 steps   sys_clk 7.11 ns, 5.82 ns routing
```

## Run 23: the release run, commit c979b3f

`make release` on a clean clone of commit c979b3f ran `make pnr` on seeds 1 to 4 beside the other
release checks, no allow-fail (2,147 to 2,555 s each). Its RTL carries the two reset mends of run
22 and the Ethernet timing changes of commit 6eae48c (`runs/ooc-eth.md`). Every seed met every
clock, hold within each clock and between related clocks, and the crossing check, and the planted
word limit was caught on each seed.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `core_clk` | 83.33 MHz | 85.5 | 93.4 | 93.4 | 95.0 |
| `sys_clk` | 125 MHz | 128.9 | 128.6 | 130.2 | 128.3 |
| `corr_rgmii_rxc` | 125 MHz | 173.9 | 189.9 | 184.8 | 193.9 |
| `host_rgmii_rxc` | 125 MHz | 159.7 | 210.0 | 190.9 | 184.2 |
| `make pnr` | | passed | passed | passed | passed |

On seed 1 the design uses 63,565 LUT4 sites (76 %), 46,648 flip-flops, 156 DP16KD and 80
MULT18X18D. The crossing check found 53 gray-pointer buses with a skew of at most 1.04 ns against
the shorter period and handshake and other words of at most 2.71 ns against their limits, on every
seed. The worst `sys_clk` path of seeds 1 to 3 runs from the hold and pointer-reset registers of
SDRAM port 5 into the core's drop step, with more than 6 ns of routing. Seed 4's runs in the image
output's status queue.

```
seed 1 sys   7.76 ns, 6.26 ns routing  u_sdram.g_port[5].u_port.pointer_reset -> u_core.drop_step
seed 2 sys   7.78 ns, 6.28 ns routing  u_sdram.g_port[5].u_port.client_fifo_hold -> u_core.drop_step
seed 4 sys   7.79 ns, 6.50 ns routing  u_image_output.load_word -> status_queue_pop
seed 1 core 11.70 ns, 7.74 ns routing  u_fft.transform.tw1.w_re_ir -> p_ir
```

The SDRAM row compare of known issue 2, which seed 2 missed in runs 19 and 21, is not the worst
path on any seed of this netlist, although the SDRAM RTL has not changed. `runs/pnr-placement.png`
is drawn from seed 1 of this run.

## Run 24: the release run, commit bd4b778

`make release` on a clean clone of commit bd4b778 ran `make pnr` on seeds 1 to 4 beside the other
release checks, no allow-fail (1,721 to 2,146 s each). Its RTL carries the ingest mends of commits
b44e1e7 to bd4b778: no swap or write report of an operation that a `sys_clk` reset met, and the
shorter ingest paths of `runs/ooc-ingest.md`. Seeds 1 to 3 met every clock, hold within each clock
and between related clocks, and the crossing check, and the planted word limit was caught on each.
Seed 4 missed `sys_clk`.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `core_clk` | 83.33 MHz | 94.8 | 87.0 | 91.3 | 89.1 |
| `sys_clk` | 125 MHz | 127.3 | 129.4 | 126.7 | 115.4 |
| `corr_rgmii_rxc` | 125 MHz | 187.2 | 211.2 | 180.6 | 198.2 |
| `host_rgmii_rxc` | 125 MHz | 184.0 | 185.3 | 195.9 | 180.5 |
| `make pnr` | | passed | passed | passed | failed |

On seed 1 the design uses 63,570 LUT4 sites (76 %), 46,799 flip-flops, 156 DP16KD and 80
MULT18X18D. The crossing check found 53 gray-pointer buses with a skew of at most 1.44 ns against
the shorter period, and handshake and other words of at most 2.07 ns, on seeds 1 to 3. Seed 4
stopped at the `sys_clk` miss, so its hold and crossing checks did not run.

The miss of seed 4, and the worst `sys_clk` path of seed 3, run from the image output's request
address through the image-start compare of the core (`img_req_addr[11:0] == 0`) and
`image_matching_next` into the drop step's ready, across the die:

```
seed 4 sys   8.66 ns, 7.16 ns routing  u_image_output.req_addr -> 5 LUTs -> drop step (owed_any_next)
seed 3 sys   7.90 ns, 6.40 ns routing  u_image_output.req_addr -> drop step
seed 2 sys   7.73 ns, 6.23 ns routing  u_sdram.g_port[5].u_port.pointer_reset -> drop step
seed 1 sys   7.85 ns, 6.56 ns routing  u_image_output.load_word -> u_host_mac_tx
seed 1 core 10.55 ns, 7.01 ns routing  u_fft.columns.product_2 -> corrected_3 (LSR)
```

The image-start match is the core's `sys_clk` logic that holds a drop for the five cycles in which
an image start is matched to its dump record. It is unchanged since run 23, where its drop step was
already the end of the worst path on seeds 1 to 3, with the SDRAM port 5 registers as the source.
Its compare of the request address is combinational from the image output, whose registers the
placer put 40 to 45 columns away on seed 4. No change was made for this run. `runs/pnr-placement.png`
is drawn from seed 1 of this run.

## Run 25: commit 50de8d5, the image start in one register, seeds 1 to 4

Commit 50de8d5 took the image output's port handshake and the compare of its request address into
one register in the core (`image_start`) and took the drop step from `drop_ready` and that
register, so that the path of seed 4 in run 24 ends in a register. `make pnr SEED=n` on seeds 1 to
4 side by side, no allow-fail, beside `make test` (1,287 to 1,807 s each).

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `core_clk` | 83.33 MHz | 92.6 | 92.3 | 91.3 | 89.5 |
| `sys_clk` | 125 MHz | 117.1 | 111.6 | 110.3 | 135.7 |
| `corr_rgmii_rxc` | 125 MHz | 176.7 | 201.2 | 182.3 | 202.0 |
| `host_rgmii_rxc` | 125 MHz | 200.1 | 172.6 | 192.9 | 190.5 |
| `make pnr` | | failed | failed | failed | passed, hold too |

The placer put the new register beside the SDRAM port, where its inputs come from, and 2.9 to 3.2
ns from the drop logic, which it still fed through the step into the engine pop and the word
logic. On seed 3 the worst path ran from controller A's `init_done`, beside its pins, across the
die into port 5's state machine:

```
seed 1 sys   8.54 ns, 7.04 ns routing  u_core.image_start (31,19) -> drop_step -> engine_count
seed 2 sys   8.96 ns, 7.46 ns routing  u_core.image_start (45,30) -> drop_step -> word_busy -> owed_any
seed 3 sys   9.07 ns, 7.98 ns routing  u_sdram.u_ctrl_a.init_done (9,18) -> 5.70 ns -> port 5 sys_state
seed 4 sys   7.37 ns, 6.28 ns routing  u_eth.u_core.u_bridge.resp_valid -> ...
```

## Run 26: the first-read flag and the ports' `init_done` register, seeds 1 to 4

The working tree of commit 239c0df without its change to `sdram_fifo.v`: the image output flags
the first read of an image from a register, the core's `drop_ready` leaves out the cycle after that
read is offered, the drop step no longer takes the start register, and the SDRAM ports take
`init_done` from a register of their own. `make pnr SEED=n` on seeds 1 to 4 side by side, no
allow-fail, beside the out-of-context runs and `make test` (1,331 to 2,557 s each). Every seed met
every clock, hold within each clock and between related clocks, and the crossing check.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `core_clk` | 83.33 MHz | 93.2 | 86.1 | 85.4 | 96.9 |
| `sys_clk` | 125 MHz | 133.0 | 141.6 | 137.1 | 140.4 |
| `corr_rgmii_rxc` | 125 MHz | 192.1 | 177.9 | 161.3 | 177.5 |
| `host_rgmii_rxc` | 125 MHz | 203.2 | 205.3 | 194.7 | 197.0 |
| `make pnr` | | passed, hold too | passed, hold too | passed, hold too | passed, hold too |

No worst `sys_clk` path of these seeds passes the drop step or `init_done`:

```
seed 1 sys   7.52 ns, 5.60 ns routing  u_sdram.u_arbiter.cmd_row -> ...
seed 2 sys   7.06 ns, 5.56 ns routing  u_bridge.u_table_fifo.wr_push -> ready_next
seed 3 sys   7.30 ns, 5.38 ns routing  u_sdram.u_arbiter.cmd_row -> ...
seed 4 sys   7.12 ns, 5.20 ns routing  u_image_output.fetching -> ...
```

The netlist of commit 239c0df differs from this one in the SDRAM FIFOs' gray decode, so its own
layout is that of run 27.

## Run 27: the release run, commit 239c0df

`make release` on a clean clone of commit 239c0df ran `make pnr` on seeds 1 to 4 beside the other
release checks and a `.ci/run`, no allow-fail (2,410 to 4,145 s each). Seeds 1, 2 and 4 met every
clock, hold within each clock and between related clocks, and the crossing check, and the planted
word limit was caught on each. Seed 3 missed `core_clk`.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `core_clk` | 83.33 MHz | 88.8 | 94.8 | 73.5 | 95.3 |
| `sys_clk` | 125 MHz | 134.8 | 129.4 | 128.8 | 131.8 |
| `corr_rgmii_rxc` | 125 MHz | 161.7 | 187.9 | 187.0 | 169.6 |
| `host_rgmii_rxc` | 125 MHz | 178.5 | 174.5 | 203.6 | 166.8 |
| `make pnr` | | passed | passed | failed | passed |

On seed 1 the design uses 63,614 LUT4 sites (76 %), 46,800 flip-flops, 156 DP16KD and 80
MULT18X18D. The crossing check found 53 gray-pointer buses with a skew of at most 1.17 ns against
the shorter period, and handshake and other words of at most 1.95 ns, on seeds 1, 2 and 4. Seed 3
stopped at its `core_clk` miss, so its hold and crossing checks did not run.

`sys_clk` is met on every seed, and none of its worst paths passes the drop step. The `core_clk`
miss of seed 3, and the worst `core_clk` path of seed 1, run from the ingest tables' dump-start
flag through the host-write enable into the enables of the channel shift registers. Synthesis
merged the tables' `popped_start` with `snapshot_valid`, which has the same input and goes to the
datapath, and the placer put that register beside the datapath, 2.9 to 3.8 ns from the tables'
state logic, which then reaches back to the shift registers. This is the path of known issue 1
out of context.

```
seed 3 core 13.61 ns, 11.70 ns routing  u_ingest.snapshot_valid (32,27) -> 3.79 ns -> host_write (5,71) -> 4.27 ns -> shift[4] CE (37,27)
seed 1 core 11.27 ns,  9.35 ns routing  u_ingest.snapshot_valid (39,32) -> 2.85 ns -> host_write (13,54) -> 2.92 ns -> shift CE (46,25)
seed 1 sys   7.42 ns,  5.92 ns routing  u_sdram.u_arbiter.cmd_row -> ...
seed 2 sys   7.73 ns,  6.44 ns routing  u_image_output.load_word -> ...
seed 3 sys   7.77 ns,  6.06 ns routing  u_sdram.u_arbiter.cmd_row -> ...
seed 4 sys   7.59 ns,  6.92 ns routing  u_core.beat_start -> ...
```

`runs/pnr-placement.png` is drawn from seed 1 of this run.

## Run 28: `popped_start` kept apart from `snapshot_valid`, trial, not kept

The ingest tables' `popped_start` and `snapshot_valid` were given processes of their own with a
keep, so that synthesis no longer merges them, on a copy of commit ce5527b (RTL of 239c0df). `make
pnr SEED=n` on seeds 1 to 4 side by side, beside the release run (1,401 to 1,811 s each).

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `core_clk` | 83.33 MHz | 88.5 | 93.2 | 78.7 | 88.7 |
| `sys_clk` | 125 MHz | 148.4 | 134.4 | 139.2 | 137.6 |
| `corr_rgmii_rxc` | 125 MHz | 189.5 | 189.4 | 178.6 | 162.2 |
| `host_rgmii_rxc` | 125 MHz | 191.4 | 167.6 | 183.4 | 197.5 |
| `make pnr` | | passed, hold too | passed, hold too | failed | passed, hold too |

No worst path starts at `snapshot_valid` any more, but seed 3 now misses `core_clk` on an FFT
twiddle register whose multiplier the placer put among the gridder lanes, 66 columns away, with
4.77 ns back to the product register. Seed 4's worst path still runs from the tables' state to the
shift registers. Out of context the ingest reached 121.91, 120.74 and 125.87 MHz for `core_clk` and
277.16, 258.67 and 293.34 MHz for `sys_clk` on seeds 1 to 3 (bd4b778: 122.17, 121.20, 118.34 and
267.09, 282.57, 281.37), so seeds 1 and 2 are slower on `core_clk` and seed 2 on `sys_clk`. The
change was not kept.

```
seed 3 core 12.71 ns, 8.75 ns routing  u_fft.transform.tw0.w_re_rr (48,61) -> MULT18X18D (114,58) -> p_rr (27,57)
seed 4 core 11.28 ns, 9.36 ns routing  u_ingest.u_tables.state -> ...
seed 1 core 11.30 ns, 9.38 ns routing  u_fft.slice_main -> ...
```

## Run 29: run 28 with the FFT's multipliers fixed, trial, not kept

The netlist of run 28 was placed with a floorplan script that also fixed the FFT's 14
MULT18X18D on the leftmost sites of row Y 58 (X 4 to 32), next to the FFT in the lower left, because
that row is full and the placer had put FFT multipliers among the lanes. `make pnr SEED=n` on
seeds 1 to 4 side by side, with `make test` of the same tree beside them (1,316 to 1,384 s each).
`make test` passed.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `core_clk` | 83.33 MHz | 92.8 | 89.9 | 99.4 | 98.2 |
| `sys_clk` | 125 MHz | 145.8 | 134.5 | 110.7 | 141.4 |
| `corr_rgmii_rxc` | 125 MHz | 205.4 | 170.4 | 195.7 | 183.7 |
| `host_rgmii_rxc` | 125 MHz | 188.8 | 195.6 | 184.7 | 186.5 |
| `make pnr` | | passed, hold too | passed, hold too | failed | passed, hold too |

`core_clk` is met on every seed with 7.9 % or more to spare, and no worst `core_clk` path passes
a multiplier or the ingest tables' host-write enable. Seed 3 misses `sys_clk` on the SDRAM row
compare of known issue 2: the arbiter's command row crosses the die into controller A's
`accept_row_equal`, which sits beside its pins, through six LUTs.

```
seed 3 sys  9.03 ns, 7.32 ns routing  u_sdram.u_arbiter.cmd_row (45,76) -> 5.07 ns -> u_ctrl_a.accept_row_equal (6,15)
seed 1 core 10.78 ns, 8.66 ns routing u_fft.slice_main -> ...
seed 2 core 11.12 ns, 7.16 ns routing u_ingest.u_datapath.s3_vis_cross -> ...
```

The floorplan change and the ingest change were not committed, because the row compare still
fails a seed and the release checks would have to run again on them. A register stage in front of
each controller's command input, which would end the arbiter's row in a register, has not been
tried with them.
