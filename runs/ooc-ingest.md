# Ingest out-of-context timing

The ingest unit is synthesized with `synth_ecp5 -nowidelut` and placed and routed alone with
`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static`. The top of
the run is `ingest_ooc_top` (`scripts/ooc/ingest_ooc_top.v`), which registers every port of
`ingest_top` in its own clock. Paths that enter or leave the ingest are then timed from and to a
flip-flop, as they are in the full image. The targets are 111.11 MHz for `core_clk` (83.33 MHz
in the design) and 200 MHz for `sys_clk` (125 MHz in the design). The sections before "264
antennas and the 83.33 MHz core" were run against 100 MHz for a 75 MHz core clock. The targets are
set in `scripts/ooc/ingest_clocks.py`, and the script reads them from there. You run it with

    make ingest-ooc                                              # synthesis and seed 1
    SEED=2 scripts/ooc/ingest_ooc.sh build/ingest/ooc-s2 build/ingest/ooc/ingest_top.json

The second form places a netlist that was already synthesized. The script prints the
utilisation, the delay and number of logic cells of each clock's worst path, and the routed
frequency of each clock. It fails when a clock or the report is missing or a clock misses its
target.

The sys target is 60% above the running clock because the whole-chip run routes the sys side
across the die. There the ingest's table-write decode reached only 96.7 to 103 MHz, while the
same logic out of context gave 180 to 218 MHz. Every sys-side path of the ingest is meant to
stay within about four LUT levels.

## Result

The table-write port now decides three cycles after it takes a request. The request is captured
as it leaves the crossing with no logic in front. Each table's address range is matched in the
next cycle, and the table code and row are registered from the one-hot match in the cycle after.
The decision then reads only registered values, including a registered compare of the requested
bank with the applied bank. The dump start takes its sequence number from bits 31:0 and its bank
from bit 80 of the start beat, so the sys side no longer multiplexes the bank into the sample
word.

One synthesis of each version was placed with seeds 1 to 3. The "before" netlist is the previous
RTL in the same wrapper at the same targets.

| Seed | `core_clk` before | `core_clk` after | `sys_clk` before | `sys_clk` after |
|---|---|---|---|---|
| 1 | 99.82 | 109.96 | 151.35 | 168.41 |
| 2 | 103.36 | 117.65 | 131.15 | 191.28 |
| 3 | 120.48 | 126.33 | 168.69 | 195.54 |

Figures are in MHz. The sys side still misses 200 MHz on every seed. Before the change, the
worst sys path on all three seeds was the table-write decode, six logic cells from the address
register into the enable of the queued write:

    Info:   clk-to-q  0.46  0.46 Source cfg_addr_q_TRELLIS_FF_Q_17.Q
    Info:      setup  0.00  7.62 Source u_ingest.u_config.op_data_TRELLIS_FF_Q_43.CE
    Info: 1.71 ns logic, 5.92 ns routing

After it, the worst sys path on every seed lies in the shared asynchronous FIFO cell, on the
write side of the sample FIFO. It runs from the far-side alive flop through `wr_ready`,
`wr_push` and the next full flag, five logic cells:

    Info:   clk-to-q  0.46  0.46 Source u_ingest.op_up_TRELLIS_FF_Q.Q
    Info:      setup  0.00  5.23 Source smp_ready_d_LUT4_Z_C_TRELLIS_FF_Q.DI
    Info: 1.50 ns logic, 3.73 ns routing

The source flop is shared by the alive synchronizers of several FIFOs, because yosys merges
flip-flops that compute the same signal, so its fanout is spread over the unit. A copy of the
FIFO cell in which `wr_ready` is a flip-flop, loaded with `wr_up` and the inverse of the next
full flag, was placed from its own synthesis as a trial. It passed the smoke and unit
testbenches and met 200 MHz on all three seeds, although seed 3 still shows five logic cells from
`smp_valid` into the new flip-flop. The cell is shared by other units and is not changed here.

| Seed | `core_clk` | `sys_clk` | Worst sys path |
|---|---|---|---|
| 1 | 109.11 | 210.30 | drop FIFO read side, 3 logic cells (4.75 ns) |
| 2 | 111.93 | 214.32 | sample FIFO `smp_valid` to `wr_ready`, 4 logic cells (4.67 ns) |
| 3 | 112.69 | 207.73 | sample FIFO `smp_valid` to `wr_ready`, 5 logic cells (4.81 ns) |

| Resource | yosys | nextpnr |
|---|---|---|
| LUT4 | 2,561 | |
| CCU2C | 633 | |
| TRELLIS_DPR16X4 | 247 | 247 RAMW |
| TRELLIS_COMB | | 5,571 |
| TRELLIS_FF | 5,185 | 5,185 |
| DP16KD | 15 | 15 |
| MULT18X18D | 18 | 18 |

The flip-flop count includes the port registers of the wrapper. The multipliers are eight for
the gain products, eight for calibration and two for u and v. The block RAMs are the gain tables
(4), the position and mask tables (2), the bin state (2), the three combining slots (6) and the
directory (1).

## Runs

| Run | Change | LUT4 | `core_clk` | `sys_clk` | Worst path |
|---|---|---|---|---|---|
| 0 | first complete RTL, synthesis only | 7,964 | | | |
| 1 | bin-touched vectors replaced by sweeps, scales in distributed RAM | 3,130 | 70.76 | 180.21 | bin state RAM output, bin decision, credit counter (14.13 ns) |
| 2 | register stage after the bin RAMs, late credit return, registered skid output | 3,206 | 84.77 | met | region state, hand-off offer, region state enable (11.80 ns) |
| 3 | registered hand-off offer and sequence compare | | 87.08 | 188.79 | region state, token decision, `region_seq` enable (11.48 ns) |
| 4 | control decides in one cycle and acts in the next | | 104.20 | 160.23 | sys: sample FIFO full flag to write enable (6.24 ns) |
| 5 | no collision logic on the block RAMs | 2,657 | 102.57 | 186.88 | region state, `region_mark`, 16-bit compare, offer (9.75 ns) |
| 5, seed 2 | | | 108.03 | 166.31 | gain rounding and saturation in one stage (9.26 ns) |
| 5, seed 3 | | | 97.39 | 174.46 | free-block compare, burst push, queue count (10.27 ns) |
| 6 | per-region completion compare, split rounding stages, block count kept as a flag | 2,629 | 115.27 | 188.50 | table copy (8.68 ns), seeds 2 to 4 also met |
| 7 | dump start waits for the port and for completions | | 117.66 | 168.35 | sys: sample FIFO write side |
| 7, seed 2 | | | 103.42 | 189.07 | free-block flag, event stall, burst push (9.67 ns) |
| 8 | exhaustion reported by the control, burst flags precomputed | 2,586 | 114.86 | 181.03 | sys: sample FIFO write side |
| 8, seed 2, 8-deep sample FIFO | tried and reverted | | 111.92 | 155.81 | drop FIFO read pointer in the shared cell |
| 9 | a dump start carries the bank that was active when it was accepted | 2,600 | 112.36 | 180.02 | see Result |
| 10 | ports registered in a wrapper, sys target 200 MHz, RTL of run 9 | 2,600 | 99.82 | 151.35 | sys: table-write decode into the queued write (6.61 ns) |
| 11 | bank and sequence number from the start beat, request captured and decoded a cycle later | | 118.26 | 166.06 | sys: seven-level decode into `mapped` (6.02 ns) |
| 12 | range match and table code in separate stages, registered bank compare | 2,561 | 109.96 | 168.41 | sys: sample FIFO write side in the shared cell (5.94 ns) |
| 13 | core reset kept off the data enables, 4-bit channel shifts | 2,745 | 114.71 | 191.79 | core: queue full, bin stall, combining slot write enable (8.72 ns) |
| 14 | burst queue of 256 entries in block RAM, registered full flag | 2,563 | 124.77 | 201.29 | core: gain table block RAM read (8.02 ns) |
| 14, seed 2 | | | 122.46 | 205.63 | core: dump flags, record commit, combining slot write enable (8.17 ns) |

Run 0 carried a 256-bit touched vector per region, written through a 512-way decoder and read
through three 512-to-1 multiplexers, and the 2 x 32 channel scales as flip-flops with a copy path.
The touched vectors are gone: the flush sweep at dump complete writes the directory of every bin
and clears the bin state, and a dump start after a dropped dump or a core reset runs a clearing
sweep first. The scales moved into distributed RAM and are copied during the row loop.

In run 1 the bin state RAM (5.05 ns clock to output) drove the bin decision, the pipeline stall,
the issue logic and the credit counter in one cycle. A register stage after the RAMs, a credit
returned one cycle late and a registered output on the skid FIFO broke that path.

Runs 2 and 3 were limited by the dump and region control, whose priority chain and 32-bit
enables were placed far apart (9.4 ns of routing). The control now registers its decision and
acts in the next cycle. Decisions wait for an empty bin pipeline, so nothing else changes the
state they read in between.

Run 4 showed that yosys built read-during-write logic around every block RAM (about 600
flip-flops and 300 LUTs). The RAMs carry `no_rw_check`, and the smoke testbench reports any
same-address read and write in one cycle as a failure. The directory is exempt, because the
scheduler may leave its address on the region being swept, and that read is never used.

Run 5 failed on two of three seeds. The hand-off compared `region_mark` of the chosen region
with the completion count in the same cycle as the choice, the gain product was rounded and
saturated in one stage, and the free-block check compared two 15-bit registers. Each region now
has its own registered compare (a mark is trusted only one cycle after it is written), rounding
and saturation are separate stages for the gain product and for Stokes I, and the remaining
block count sets a registered full flag.

Run 7 added the dump-start rule of the dump buffer model, and the exhaustion event then sat in
the bin stall path. Run 8 moves that event into the control and computes the block-full and
burst flags as the bin state is captured. A sample FIFO of 8 entries instead of 16 did not help
the sys side and was reverted. Run 9 changes function only: the sys side writes the active bank
into each dump start as it is accepted, so a commit that follows the start by one cycle no
longer reaches that dump.

Run 10 is the RTL of run 9 with its ports registered. The table-write decode, which took the
address straight from the port, became the worst sys path at once (131 to 169 MHz over three
seeds), as it was in the full image. Run 11 replaced the bank stamping with the bank bit of the
start beat and captured the request before decoding it. Its decode was still a priority chain of
seven LUT levels in one stage. Run 12 matches the six address ranges in one stage and builds the
code and row from the one-hot match in the next, and the table-write logic left the list of
worst paths.

## Core reset

In the whole-design run of commit 75d24c2 the worst core path on seed 1 ran from the core reset to
the binner's region state (13.29 ns, 12.00 ns of it routing, 4 LUTs). The reset was written in the
same process as the data registers, so yosys put it into the enables of every register that the
control loads, and the region state was an indexed array whose reset merged into its write decode.
`scripts/ooc/ingest_reset_check.py` walks the synthesized netlist from `core_rst_q` and counts the
LUT levels in front of each register pin. On the netlist of commit 1adaa96:

    reset check:   369 TRELLIS_FF.LSR     straight from the reset
    reset check:     4 TRELLIS_FF.CE      after 6 LUT levels  u_ingest.u_binner.region_state
    reset check:   192 TRELLIS_FF.CE      after 4 LUT levels  u_ingest.u_tables.shift
    reset check:    64 TRELLIS_FF.CE      after 2 LUT levels  u_ingest.u_binner.region_seq
    reset check: 834 register pins through LUTs, at most 6 levels

The data registers are now loaded in processes of their own without a reset: the dump and region
sequence numbers, the completion marks, the shift snapshots and the drop word in the binner, and
the host word, the shift and mask tables and the dump's shift snapshot in the tables. Each region
has its own state register with the reset first. The reset no longer clears the 46-bit host word.
After the change the check reports:

    reset check:   322 TRELLIS_FF.LSR     straight from the reset
    reset check:     1 TRELLIS_FF.LSR     after 2 LUT levels  u_ingest.u_binner.burst_requested
    reset check:     2 TRELLIS_FF.LSR     after 1 LUT levels  u_ingest.u_binner.region_state
    reset check: 21 register pins through LUTs, at most 2 levels

`ingest_ooc.sh` now runs the check and fails above two LUT levels or 32 pins behind LUTs. It failed
on the netlist of commit 1adaa96 as shown above. The same netlist of each version was placed with
seeds 1 to 3, two at a time, at the targets of `ingest_clocks.py`. The "after" netlist also carries
the 4-bit channel shifts (snapshot FIFO and region snapshots of 128 bits).

| Seed | `core_clk` before | `core_clk` after | `sys_clk` before | `sys_clk` after |
|---|---|---|---|---|
| 1 | 126.25 | 114.71 | 188.71 | 191.79 |
| 2 | 108.59 | 110.85 | 217.49 | 181.95 |
| 3 | 109.95 | 125.00 | 187.83 | 182.42 |

Figures are in MHz. The core side meets 100 MHz and the sys side meets 167 MHz (a third above
125 MHz) on every seed. The sys side misses the script's own 200 MHz target on every "after" seed,
although no sys-side logic changed, so the spread is placement. The worst core paths are in the
binner's bin pipeline (queue full, stall and combining-slot write enable, 8.00 to 9.02 ns), as in
runs 7 and 8. Utilisation after the change is 2,745 LUT4, 5,314 flip-flops and 271 distributed
RAM cells (2,573, 5,185 and 247 before).

## Block RAM for the shift snapshots and channel scales

The whole image of commit 75d24c2 congested the router, so the ingest's larger distributed RAMs
were moved where a block RAM pays. The shift snapshot FIFO (`u_snapshot`, 32 x 128) was forced to
distributed RAM by `ingest_fifo`, which had no other storage. The FIFO now takes a `BLOCK`
parameter, and the snapshot FIFO sets it. Its fetch already loaded a registered output, so the
block RAM read needs no change, and a fetch never reads the word being written because the FIFO is
then empty. The channel scales (64 x 18) were read twice, by the sample issue and by the bank copy.
The two never read in the same cycle, so they now share the read port of one EBR, whose output
register takes the place of `issue_scale`. The copy writes each scale a cycle after reading it, as
it already did for the gains and positions.

Two memories stay in distributed RAM. The burst queue of the binner (4 x 277) would take 8 EBR at
4 words of 512 each, about 50 LUTs per EBR, and its parallel load into the 256-bit burst shift
register would stay. Kept as 32-bit words in one EBR, read one word per write beat, it would also
remove that shift register, but the burst writer would need a read-ahead of its own, which was not
attempted. The sample FIFO (16 x 90) is the memory of the shared crossing cell `async_fifo`, which
has no block RAM variant.

The figures come from `SEED=n scripts/ooc/ingest_ooc.sh OUT` on the working tree of 21:03 UTC on
commit 1adaa96, once on a copy of the ingest before the change and once after. The "before" seed 1
repeats the "after" seed 1 of the core reset change above.

| Version | TRELLIS_COMB | TRELLIS_RAMW | FF | DP16KD | `core_clk` seed 1 / 2 | `sys_clk` seed 1 / 2 |
|---|---|---|---|---|---|---|
| before | 5,899 | 271 | 5,314 | 15 | 114.71 / - | 191.79 / - |
| after | 5,084 | 167 | 5,212 | 20 | 112.96 / 109.97 | 213.72 / 233.75 |

Figures are in MHz. The ingest saves 815 TRELLIS_COMB for 5 EBR. With the lane queues in block RAM
the whole image would use 166 of the 208 DP16KD. The worst core paths stay in the binner, the
burst writer on seed 1 (`burst_loaded` to `burst_out_words`, 8.85 ns, 6 logic cells) and the region
full flag on seed 2 (`fill_region` to `region_full`, 9.09 ns). The reset check still finds at most
two LUT levels (21 pins). Seed 3 was not run.

`make ingest-smoke`, `make ingest-smoke-fault` and `tests/unit/run.sh ingest` pass. A copy of the
tables whose scale copy writes to the row being read instead of the row read a cycle earlier fails
4 of 93 smoke checks.

## Burst queue in block RAM

On the regular 16 by 16 layout at 256 antennas the bins of one band fill in step and emit their
bursts together. The burst queue of four entries in distributed RAM then stalled the bin pipeline
for about 400 of every 750 core cycles at band edges, and the correlator receive FIFO overflowed.
The queue now holds 256 bursts in block RAM (`u_queue`, an `ingest_ram` of 256 x 277 bits). The
specification derives that depth from the largest step of bins filling in step and from the flush
sweep at the dump end. The writer takes the burst at the head from the EBR's read register into its
shift register, so the block RAM output reaches a flip-flop through one LUT. The full flag is a
flip-flop loaded from the pointers of the cycle before and asserts one entry early, which takes the
pointer compare out of the bin stall path.

Run 14 is commit f777ad4 with this change. Its netlist and that of f777ad4 were each synthesized
once and placed with the same script at the targets of `ingest_clocks.py`:

    SEED=1 scripts/ooc/ingest_ooc.sh OUT
    SEED=2 scripts/ooc/ingest_ooc.sh OUT-s2 OUT/ingest_top.json

| Version | TRELLIS_COMB | TRELLIS_RAMW | FF | DP16KD | `core_clk` seed 1 / 2 | `sys_clk` seed 1 / 2 |
|---|---|---|---|---|---|---|
| f777ad4, four entries | 5,084 | 167 | 5,212 | 20 | 112.96 / 109.97 | 213.72 / 233.75 |
| 256 entries in block RAM | 4,715 | 97 | 5,224 | 28 | 124.77 / 122.46 | 201.29 / 205.63 |

Figures are in MHz. The queue costs 8 DP16KD (277 bits in the 36-bit mode) and saves 369
TRELLIS_COMB and 70 distributed RAM cells. Any depth up to 512 takes the same 8 EBR. The figures of
f777ad4 repeat those of the block RAM change above. Seed 3 was not run. The binner is no longer the
worst core path on seed 1. On seed 2 the worst core path is still in the bin pipeline, but it runs
from the dump flags through the record commit into a combining slot and no longer through the queue:

    Info:   clk-to-q  0.46  0.46 Source u_ingest.u_binner.dump_dropped_TRELLIS_FF_Q.Q
    Info:      logic  0.21  5.00 Source u_ingest.u_binner.record_commit_LUT4_Z.F

The reset check passes with 22 register pins behind LUTs and at most two levels, one more pin than
before (`head_valid`).

`make ingest-lint`, `make ingest-smoke` (93 checks) and `tests/unit/run.sh ingest` pass. Neither
testbench fills a queue of 256 entries, so the full flag and the stall are exercised only in a copy
built with four entries, where both testbenches pass. In that copy, a full flag that does not assert
early makes the unit testbench fail with 2,248 mismatches and block RAM read-write collisions.
A copy that keeps the head valid across a port reset passes both testbenches, so no test shows
that the burst at the head is discarded with the queue.

## 264 antennas and the 83.33 MHz core

The core clock rises to 83.33 MHz, so the core target of `ingest_clocks.py` rises to 111.11 MHz.
In the same change the gain and position tables grow to 1,024 rows (264 antennas a bank), every
bin state carries a 4-bit epoch, so that an aborted dump leaves its bins behind without a sweep,
and a dump start no longer waits for the completions of the dump before it.

The ingest of 00b92f7 (release 1.0 with the queue depth as a parameter) already missed 111.11 MHz
on seed 1 at 105.94 MHz, on a path from the dump flags through the record commit into the write
enable of a combining slot (9.44 ns, 6 logic cells). The first version of the epoch compare added
a path from the bin state block RAM through five LUTs (9.38 ns). Four changes close both:

- Stage B takes allocate, the burst flags and the partial flag as registers loaded with the bin
  state. The liveness of the fill region is registered, and the cycle in which it lags behind an
  exhausted region or a port reset is covered by a registered copy of each of those events.
- The bin RAMs read in every cycle except while stage R holds a bin for a stalled stage B, so the
  bin compare of the issue no longer reaches the block RAM enables. A check in the binner reports
  an issued read that meets the write of stage B, in place of the RAM's own check. Without the
  stage B compare of the issue, the smoke test reports 618 such collisions and fails.
- The epoch is 4 bits, the bin state keeps a block-full bit of its own, and the two halves of the
  epoch compare are kept as separate LUTs. The worst core path is now the block RAM output
  (5.05 ns clock to output) and three LUTs.
- The burst writer loads the next burst only once the last one has left, which takes the port
  handshakes off the enables of its 256-bit shift register and costs one cycle a burst.

The sys decode of the table writes matches each of the gain, position and antenna mask windows as
an aligned block and a tail, because each ends at antenna 263 partway into a block.

Each version was synthesized once and placed with seeds 1 and 2 at the targets of this section:

    SEED=1 scripts/ooc/ingest_ooc.sh OUT
    SEED=2 scripts/ooc/ingest_ooc.sh OUT-s2 OUT/ingest_top.json

| Version | TRELLIS_COMB | TRELLIS_RAMW | FF | DP16KD | `core_clk` seed 1 / 2 | `sys_clk` seed 1 / 2 |
|---|---|---|---|---|---|---|
| 00b92f7 | 4,730 | 97 | 5,224 | 28 | 105.94 / 121.89 | 216.45 / 217.30 |
| 6001f11 | 4,831 | 97 | 5,249 | 34 | 115.23 / 116.70 | 198.33 / 180.83 |

Figures are in MHz. The six further DP16KD are the deeper gain and position tables. The worst core
path of 6001f11 on seed 1:

    Info:   clk-to-q  5.05  5.05 Source u_ingest.u_binner.u_state.memory.0.1.DOB5
    Info:      logic  0.21  6.32 Source u_ingest.u_binner.tag_low_LUT4_Z.F
    Info:      logic  0.21  7.14 Source u_ingest.u_binner.state_touched_LUT4_Z.F
    Info:      setup  0.00  8.68 Source u_ingest.u_binner.b_emits_TRELLIS_FF_Q.DI

The sys side misses the script's 200 MHz on both seeds of 6001f11 and stays above 167 MHz, a third
above 125 MHz. Its worst paths are the write side of the sample crossing on seed 1 (5.04 ns, 5 logic
cells) and the table-write handshake from `op_up` into the state of `ingest_config` on seed 2
(5.53 ns, 4 logic cells, 3.57 ns of it routing). Neither path changed, so `make ingest-ooc` still
fails on the sys target. The reset check passes with 23 register pins behind LUTs and at most two
levels. Seed 3 was not run.

`make ingest-lint`, `make ingest-smoke` (129 checks), `make ingest-smoke-fault`,
`make ingest-reset-check`, `tests/unit/run.sh ingest`, `make ingest-rate`,
`make ingest-rate-corrupt` and `make ingest-rate-back-to-back` pass on 6001f11.

## Operand copies of the multipliers

In the whole image the gain registers sat between two multipliers each, and the placer put one of
them at the far edge of the multiplier columns (run 15 of the place and route record). Commit
196b3e4 gives each gain, scale and stage-4 operand a copy per multiplier. Yosys merges two equal
registers unless both processes carry a keep, so both do. The ingest was synthesized once and placed
with `SEED=1 scripts/ooc/ingest_ooc.sh OUT` and seed 2 on the same netlist:

| Version | FF | `core_clk` seed 1 / 2 | `sys_clk` seed 1 / 2 |
|---|---|---|---|
| 6001f11 | 5,249 | 115.23 / 116.70 | 198.33 / 180.83 |
| 196b3e4 | 5,547 | 112.47 / 113.71 | 206.44 / 228.15 |

Both clocks meet their targets on both seeds, so `make ingest-ooc` passes again.

## Release 1.1: the bank copy run again after a reset

Commit 729ae50 keeps the copy's source bank and a copy-owed flag without reset and runs the copy
again when a core reset ends with a copy owed. `scripts/ooc/ingest_ooc.sh` on that commit, against
111.11 MHz for `core_clk` and 200 MHz for `sys_clk`:

| Version | `core_clk` seed 1 / 2 / 3 | `sys_clk` seed 1 / 2 / 3 |
|---|---|---|
| 196b3e4 | 112.47 / 113.71 / 113.52 | 206.44 / 228.15 / 216.03 |
| 729ae50 | 108.08 / 119.59 / 115.67 | 247.28 / 219.20 / 212.81 |

Seed 1 misses `core_clk` on the binner's `region_full` loop, which the change does not touch. The
change adds a state, a multiplexer on the state under reset and two enable registers, and the reset
check still passes (26 register pins reached through at most 2 LUT levels). Whether the seed-1 miss
is placement alone was not shown.

## Not checked

nextpnr does not report hold time in this flow, so hold is unchecked here. The crossings are not
constrained as false paths. Their routed delays stay below 4.1 ns in runs 10 to 12, and the worst
of them end on the first flop of a reset or alive synchronizer. The sys side met the script's
200 MHz on both seeds after the block RAM change and on no seed before it, although no sys-side
logic changed, so the margin there is placement and `make ingest-ooc` can still fail on it. The
LUT depth is read from each clock's worst path only, so a deep path with short routing can go
unseen. The reset check counts LUT levels only. The routed delay of the
core reset in the whole image depends on the registered reset copy that the core top gives the
ingest, and it has not been rerun.

## The known bank cleared at a `sys_clk` reset, commit c979b3f

Commit d96e3c1 brings the `sys_clk` reset into the ingest tables through two `core_clk` flops
and clears the bank last copied from while it is high, and a copy that the reset meets leaves it
cleared. The change adds a synchronizer, one register and a few gates on `core_clk`, and nothing
on `sys_clk`. `scripts/ooc/ingest_ooc.sh` with `SEED` 1, 2 and 3 side by side on commit c979b3f,
whose ingest RTL is that of d96e3c1, against 111.11 MHz for `core_clk` and 200 MHz for `sys_clk`:

| Version | `core_clk` seed 1 / 2 / 3 | `sys_clk` seed 1 / 2 / 3 |
|---|---|---|
| 729ae50 | 108.08 / 119.59 / 115.67 | 247.28 / 219.20 / 212.81 |
| c979b3f | 110.40 / 119.82 / 125.23 | 216.78 / 199.40 / 207.77 |

Synthesis gives 2,555 LUT4 and 5,549 flip-flops. `core_clk` is as fast as before or faster on
every seed and still misses 111.11 MHz on seed 1, now on the binner's state RAM through the tag
compare into `b_allocate`. `sys_clk` is slower on every seed, and seed 2 misses the script's
200 MHz. None of the worst `sys_clk` paths passes the changed logic:

```
seed 1 sys  4.61 ns, 3.11 ns routing  u_config.request_address -> 5 LUTs -> hit_antenna_tail
seed 2 sys  5.01 ns, 3.52 ns routing  smp_valid_q -> u_sample_fifo.wr_push -> 4 LUTs -> ready_next
seed 3 sys  4.81 ns, 3.31 ns routing  u_sample_fifo.ready_next -> wr_push -> 4 LUTs -> ready_next
```

The `sys_clk` logic of the ingest is the same as in commit 729ae50. To see how far placement alone
moves these figures, the script also ran on seeds 4, 5 and 6 of commit d4054d4, whose ingest RTL
is that of 729ae50, and of commit c979b3f, six runs side by side:

| Version | `core_clk` seed 4 / 5 / 6 | `sys_clk` seed 4 / 5 / 6 |
|---|---|---|
| d4054d4 | 124.29 / 122.67 / 122.23 | 182.82 / 199.04 / 226.71 |
| c979b3f | 121.82 / 114.51 / 120.54 | 204.58 / 197.20 / 195.69 |

Over the six seeds `core_clk` averages 118.8 MHz before the change and 118.7 MHz after it, and
`sys_clk` 214.6 and 203.6 MHz. Seed 4's `sys_clk` is 22 MHz faster after the change and seed 1's
31 MHz slower, so the spread of a single seed is larger than the change between the versions. On
seeds 1 to 3, the seeds that the README states, `sys_clk` is slower after the change on each, and
this is listed with the out-of-context misses. The reset check still passes (27 register pins
reached through at most 2 LUT levels).

## Shorter `sys_clk` paths after the known-bank mend, commit bd4b778

On commit 13d808e (ingest RTL of d96e3c1) the `sys_clk` side reached 216.78, 199.40 and
207.77 MHz on seeds 1 to 3, against 247.28, 219.20 and 212.81 MHz before the known-bank mend
(commit d4054d4, RTL of 729ae50). The rerun of 13d808e here gave the same figures. Its worst
`sys_clk` paths on the three seeds were chains of four or five LUTs. The table-write port matched
each 17- to 22-bit address range in one stage, and the sample crossing fed its push through the
next full flag back into its own ready:

```
seed 2 sys  5.01 ns, 3.52 ns routing  smp_valid_q -> wr_push -> 4 LUTs -> ready_next
seed 1 sys  4.61 ns, 3.11 ns routing  request_address -> 5 LUTs -> hit_antenna_tail
```

The mend takes every `sys_clk` path of the ingest to at most three LUTs:

- `ingest_config` matches the address in three registered stages (bit fields, table windows, then
  code, row bits and the window and alignment flags), captures the request while idle and keeps
  one flip-flop per state. A table write is answered one `sys_clk` cycle later than before.
- `async_fifo` gains `LEVEL_READY`, a write ready loaded from a registered fill level that falls two
  words early, and `SPLIT_EMPTY`, an empty flag built from halved compares. The sample and
  configuration crossings of the ingest set the first and the drop crossing the second. The gray
  decode of the level takes each bit from the gray bits above it, because the mapper kept the
  bit-by-bit form as a chain.
- The drop crossing resets from its own registered copy of `sys_rst`. With the same resets as the
  configuration crossing, synthesis merged the two alive flip-flops, and the shared one drove the
  drop FIFO's read enable from 39 columns away (2.45 ns).

Placement moved the `core_clk` paths at each step, and three of them were worst on some seed:
the tables' state through the sample pop across the unit and back (9.10 ns), the gain and position
block RAMs through the merge into the other copy's write port (9.46 ns), and the binner's state RAM
through the shared touched AND into the stage B flags (8.80 ns). The tables now act on a dump start
in the cycle after its pop, write table rows two cycles after their read from registers, and take
nothing in the first cycle after a loop. Each stage B flag of the binner is a kept LUT of its own.
The late write enables carry no reset term, which kept the reset check within its 32 pins (it
counted 33 with one).

`scripts/ooc/ingest_ooc.sh` with `SEED` 1, and seeds 2 and 3 on the netlist of seed 1, three runs
side by side. The intermediate netlists are working-tree states between the commits named:

| Netlist | `core_clk` seed 1 / 2 / 3 | `sys_clk` seed 1 / 2 / 3 |
|---|---|---|
| d4054d4, before the known-bank mend (from the section above) | 108.08 / 119.59 / 115.67 | 247.28 / 219.20 / 212.81 |
| 13d808e | 110.40 / 119.82 / 125.23 | 216.78 / 199.40 / 207.77 |
| staged decode, one-hot control, level ready on the sample crossing | 119.60 / 109.84 / 105.66 | 268.89 / 222.97 / 261.71 |
| and the dump start a cycle later, late table writes | 113.70 / 109.84 / 121.89 | 243.31 / 291.97 / 249.44 |
| and the drop reset copy, level ready on the configuration crossing | 109.75 / 105.60 / 115.70 | 256.48 / 276.09 / 256.48 |
| and the start acted on from registers (commit 3114402) | 116.51 / 117.94 / 124.97 | 267.02 / 272.63 / 272.63 |
| and the stage B flags kept | 118.88 / 124.49 / 118.76 | 265.11 / 292.91 / 256.02 |
| and no reset on the late write enables | 116.27 / 119.05 / 116.66 | 238.38 / 286.86 / 270.64 |
| and split empty, split address check | 119.23 / 120.09 / 120.31 | 229.36 / 289.94 / 291.29 |
| bd4b778, and the parallel gray decode | 122.17 / 121.20 / 118.34 | 267.09 / 282.57 / 281.37 |

Figures are in MHz. On bd4b778 `sys_clk` is faster than before the known-bank mend on every seed
(by 19.8, 63.4 and 68.6 MHz), and `core_clk` meets 111.11 MHz on every seed for the first time and
is faster than before that mend on each. Against 13d808e, `core_clk` is faster on seeds 1 and 2 and
6.9 MHz slower on seed 3 (118.34 against 125.23 MHz), where the worst path runs from the tables'
state through the host-write enable into the channel shift registers (8.45 ns, 7 logic cells). The
rows above show how far single changes move each seed: the drop of seed 1's `sys_clk` to 238.38 MHz
came from removing two reset terms, which moved the placement, and its worst path was then the
drop FIFO's empty compare, which the next row split.

The worst paths of bd4b778:

```
seed 1 core 8.19 ns, 3 cells  u_binner.u_state.memory -> b_partial
seed 2 core 8.25 ns, 7 cells  u_skid.read_data -> u_binner.r_bin
seed 3 core 8.45 ns, 7 cells  u_tables.state -> u_tables.shift[22]
seed 1 sys  3.74 ns, 4 cells  u_config.window_shift -> window_any
seed 2 sys  3.54 ns, 4 cells  u_config.window_scale -> window_any
seed 3 sys  3.55 ns, 4 cells  u_config.window_gain -> window_any
```

Synthesis gives 2,551 LUT4, 693 CCU2C, 97 TRELLIS_DPR16X4 and 5,700 flip-flops (2,555 LUT4 and
5,549 flip-flops on 13d808e). The reset check passes with 31 register pins reached through at most
2 LUT levels. `make ingest-lint`, `make ingest-smoke` (228 checks), `make ingest-reset-check`,
`tests/unit/run.sh ingest` and `make ingest-rate` pass, and `make test` passed on the working tree
one change before bd4b778 (the parallel gray decode). A copy of `async_fifo` whose level ready falls
one word later still passed `make ingest-rate`, so that test does not fill the sample crossing to
its limit. `make unit-async-fifo-fault` plants the same copy, and `make unit-async-fifo` fails on
it with 17 words held in 16 entries. Seeds 4 to 6 were not run.
