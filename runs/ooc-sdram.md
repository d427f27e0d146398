# Out-of-context timing of the SDRAM subsystem

`sdram_top` (two controllers, the arbiter and six client ports) was synthesized with `synth_ecp5 -nowidelut` and placed and routed on its own with `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static`. The targets are 167 MHz for `sys_clk` and `sdram_capture_clk` and 100 MHz for `core_clk`. You can repeat a run with `make sdram-ooc` (seed 1) or `SEED=n scripts/ooc/sdram_ooc.sh DIR`. The check script reads the nextpnr report and fails on any clock below its target.

## Result

On commit 239c0df `sys_clk` reaches 171.6, 168.4, 166.3 and 177.9 MHz on seeds 1 to 4, so seed 3 is 0.7 MHz below 167 MHz, and `core_clk` 131.5 to 153.0 MHz against 111 MHz (section "The ports' `init_done` register and the parallel gray decode"). When the controller's row flags were split over the command slot, both clocks met their targets on seeds 1 to 4 (section "Row flags split over the command slot"); the round robin of release 1.1 lost that on some seeds.

The first round of timing work (runs 18 to 27) ended below the target. `sys_clk` reached 154.4 to 158.4 MHz over seeds 1 to 3, up from 125.5 to 142.0 MHz for the corrected RTL before it.

| Clock | Target (MHz) | Run 27, seed 1 | Seed 2 | Seed 3 | Before (run 17, seeds 1, 2, 3) |
|---|---|---|---|---|---|
| `sys_clk` | 167 | 154.4 | 158.4 | 158.1 | 142.0, 125.5, 140.3 |
| `core_clk` | 100 | 137.4 | 141.6 | 142.2 | 147.0, 144.2, 139.1 |
| `sdram_capture_clk` | 167 | no path inside the block | | | |

The capture register drives only the `sys_clk` register next to it, so nextpnr reports no path for the capture clock. The transfer between the two is set by the capture phase and is timed by hand in the interface budget, not here.

## Correctness fixes before the timing runs

The independent unit testbench (`tests/unit/sdram`) failed three of its 13 checks on the RTL of run 16. Run 17 is the first build with the fixes.

A write burst could take a word of the port's data stream that did not belong to it. The arbiter registers an offer and then the pick, so a grant acts on a burst level two cycles old. In the last two cycles of a copy that level still counted up to two words of the burst being copied, so a second burst of the same port to the same device was granted with 6 or 7 of its words present, the FIFO was read past its write pointer, its count wrapped by 512, and every later burst of the port was shifted by one word. The random test showed it at 26 to 48% stalls as word 7 of one burst written from another burst. The fix offers a port that is copying to the same device only while its FIFO holds 10 words, from a flag that the FIFO keeps next to the burst flag. The smoke test gained a directed case (two writes to one device, the second 1 to 7 words short) that fails on the run 16 RTL with wrong read data and passes now.

`port_ready` of the core ports stayed high for about three core cycles after `sys_reset` asserted, because the sys state reached the client side through two flops, and requests accepted in that window were lost. Each port now takes `sys_reset` into its client clock through two flops that are set at once by the reset, and that signal clears the client state, the read data FIFO and the `wdone` count, so no stale word reaches the client.

After a core reset the old flush emptied both FIFOs and dropped the accepted write bursts that were still in the request FIFO, 35 in the test. The client side now keeps the write pointers through its reset, pads every accepted write that is short of data with masked words, and the sys side issues every accepted write before it acknowledges the flush. Reads still queued are dropped, because their data would be discarded. The write data FIFO carries a mask bit per word for this, and the controller drives DQM from it.

## Runs

Each run changed the cause of the previous critical path. Runs 1 to 16 were made with seed 1, and seed 2 from run 12 on. From run 17 on, seeds 1, 2 and 3 were run side by side on the same netlist.

| Run | Change | `sys_clk` (MHz) | `core_clk` (MHz) |
|---|---|---|---|
| 1 | first complete build | 36.6 | 118.7 |
| 2 | grant fields selected by a one-hot AND-OR, because a variable part-select on `head_addr` had been mapped to a multiplier | 65.1 | 115.7 |
| 3 | arbiter eligibility and pick registered, pop registered | 67.3 | 112.2 |
| 4 | controller chooses a command in one cycle and issues it in the next, row state per queue entry kept in registers, FIFO free count formed from registers | 109.6 | 139.0 |
| 5 | accepted request classified in an input register before it joins the queue | 113.4 | 132.0 |
| 6 | entry flags updated before the queue shift, FIFO write pointer kept one step ahead | 114.3 | 151.6 |
| 7 | arbiter order flattened into eight rank masks, `cmd_ready` registered | 126.7 | 160.7 |
| 8 | FIFO read pointer and both read counts kept one step ahead | 135.5 | 195.7 |
| 9 | write data EBR output registered before the port multiplexer | 129.5 | 181.7 |
| 10 | constant compares written as OR reductions instead of carry chains | 142.6 | 173.7 |
| 11 | burst level and outstanding reads as exact registered flags | 138.8 | 197.5 |
| 12 | queue cut to the three entries that can ever be used | 139.0 (seed 2: 143.3) | 194.6 |
| 13 | port offer to the arbiter registered, drain held for two cycles | 143.0 (seed 2: 133.1) | 181.3 |
| 14 | read completions registered before the outstanding-read count | 144.7 (seed 2: 142.0) | 189.4 |
| 15 | status counters fed from registered events | 144.4 (seed 2: 138.7) | 176.2 |
| 16 | read data return registered in the arbiter | 139.0 (seed 2: 140.3) | 180.6 |

From run 8 on, the runs differ by less than the spread between two seeds of one netlist (up to 10 MHz in run 13), so their order says little.

| Run | Change | `sys_clk` seeds 1, 2, 3 (MHz) | `core_clk` seeds 1, 2, 3 (MHz) |
|---|---|---|---|
| 17 | fixes for the unit test findings: burst level while copying, `sys_reset` into the client side, drain of accepted writes | 142.0, 125.5, 140.3 | 147.0, 144.2, 139.1 |
| 18 | pick by pairwise key comparison instead of eight rank masks, copy marks in registers | 135.9, 148.1, 142.5 | 141.6, 145.7, 139.9 |
| 19 | `pop_next` out of `port_idle`, arriving row compared per bank, 24-bit status counters | 136.8, 154.0, 133.2 | 143.2, 137.1, 129.2 |
| 20 | bank timer flags per queue entry in registers | 143.0, 151.0, 146.2 | 150.1, 135.1, 132.3 |
| 21 | grant without a second head check, arriving request classified over two cycles | 152.0, 152.3, 146.0 | 134.5, 143.0, 139.5 |
| 22 | pairwise key comparisons registered, `selected_any` and `selected_urgent` from the offers | 150.0, 154.2, 150.6 | 134.4, 153.2, 143.2 |
| 23 | row commands by entry index, row equalities between entries in registers (reverted) | 143.5, 136.7, 140.4 | 135.7, 138.2, 133.7 |
| 24 | run 22 controller, FIFO burst flags from marks ahead of the read pointer | 156.2, 144.2, 147.4 | 144.0, 125.5, 122.5 |
| 25 | timers as thermometer codes | 147.0, 153.9, 152.9 | 143.7, 142.1, 143.2 |
| 26 | `read_any` flag for the request and read data FIFOs | 149.7, 165.4, 148.5 | 131.3, 150.8, 131.2 |
| 27 | `sys_discard` registered | 154.4, 158.4, 158.1 | 137.4, 141.6, 142.2 |

Run 23 made the controller issue a row command by entry index, with the row equalities between queue entries in registers, to take the row multiplexer out of the choice. It moved the critical path to the comparison of an arriving request's row with every entry, which then needed a multiplexer by the new positions after the queue shift, and all three seeds got slower, so run 24 went back to the run 22 controller.

## Critical path

In run 1 the arbiter's grant selected the request fields with `head_addr[winner*21 +: 21]`, which yosys built from a MULT18X18D and a shifter. After that, the critical path moved between three places, and each was cut by a register:

```
run 5:  u_ctrl_a.issue -> queue shift -> row compare -> entry_hit            8.82 ns
run 7:  u_arbiter.state -> wdata_read -> FIFO read_next carry -> read_count  7.89 ns
run 8:  g_port[0] wdata EBR DOB (5.05 ns clock to out) -> load_data          7.38 ns
```

In the run 16 RTL two paths of seven LUT levels limited the clock: the controller's command choice through the bank-ready multiplexer into `issue_row`, and the arbiter's pick through eight rank masks and their priority encoders. Runs 18 to 27 cut these and the paths that came up behind them:

| Run | Path cut | How |
|---|---|---|
| 18 | arbiter pick over eight rank masks | each offer gets a three-bit key, the pick compares every pair of ports, copy marks are registers |
| 19 | grant into `port_idle` through `pop_next` | `port_idle` no longer waits for the grant of the same cycle, the client checks the pop itself |
| 20 | bank timer flag multiplexed by the entry's bank | per-entry flags formed a cycle ahead from "timer at most 2" and the command in issue |
| 21 | arriving request's row against the open row of its bank | row compared with all four banks at once, bank selected a cycle later, grant without a second check of the head |
| 22 | key comparisons inside the pick | pairwise comparisons registered, `selected_urgent` and `selected_any` formed from the offers |
| 24 | FIFO burst flags after the subtractor | sign bit of the write pointer minus a mark kept 8 or 10 entries ahead |
| 25 | timer update through subtract and compare | timers kept as thermometer codes |
| 26 | request FIFO count into `request_read` | `read_any` from a mark one entry ahead |
| 27 | port state into the read data push and the reserved-space count | `sys_discard` registered |

In the final RTL two seeds are limited by the update of the controller's entry flags after a row command, through seven LUT levels with about three quarters of the delay in routing. The third is limited by the write data EBR, whose output is not registered inside the block, so its 5.05 ns clock to out leaves 1.3 ns for the route to the fabric register:

```
seed 1: u_ctrl_a.issue_bank -> bank compare -> flag update -> entry_hit       6.47 ns (1.92 logic, 4.56 routing)
seed 2: g_port[2] wdata EBR DOB (5.05 ns clock to out) -> wdata_word_held     6.32 ns (5.05 logic, 1.27 routing)
seed 3: u_ctrl_a entry row -> compare with issue_row -> flag update -> entry_hit 6.32 ns (1.92 logic, 4.41 routing)
```

The command choice and the update of the entry flags each take one cycle of the two that a command slot lasts. A faster controller needs them split over both cycles, which means that the choice for a slot must be formed before the flags of the previous command are known, with that command masked out as in the per-entry timer flags. The EBR path needs the output register of the DP16KD (`REGMODE` `OUTREG`) in place of `wdata_word_held`. Yosys does not map a register into it, so the FIFO would have to instantiate the primitive. These are the next steps.

## Efficiency

The smoke test streams 64 bursts per block through six blocks on all six ports at once, three writing and three reading, with every stream starting in bank 0 of device A. Efficiency is the fraction of sys cycles with data on DQ, over both devices.

| Design | Bursts | Sys cycles | Bursts per cycle | Efficiency |
|---|---|---|---|---|
| round robin only (run 1 RTL) | 2,304 | 19,278 | 0.120 | 47.8% |
| bank and open-row preference in the arbiter (run 2 RTL) | 2,304 | 13,061 | 0.176 | 70.6% |
| run 16 RTL | 2,304 | 12,918 | 0.178 | 71.3% |
| write copy waits for two bursts of data (first form of the fix) | 2,304 | 13,426 | 0.172 | 68.6% |
| final RTL (10 words while copying) | 2,304 | 13,071 | 0.176 | 70.5% |

The write data fix costs about one percent, because a writing port whose producer is barely ahead now waits for the copy to end before its next burst to the same device. The first form of the fix waited for 16 words and cost 2.7 points. Runs 18 to 27 did not change the cycle count of the smoke test. The plan needs 61% of the raw bandwidth at the peak of the gridding window. The test pattern is harder than the real streams, because every stream starts in the same bank, but it is not the plan's traffic mix, which only the top-level run will show.

## Resources

From synthesis of the final RTL, for the whole block (two controllers, the arbiter and six ports), against run 16:

| Resource | Run 16 | Final |
|---|---|---|
| LUT4 | 3,490 | 3,386 |
| CCU2C (carry, two LUTs each) | 631 | 686 |
| TRELLIS_FF | 4,076 | 4,323 |
| DP16KD | 6 | 6 |
| TRELLIS_DPR16X4 (distributed RAM) | 68 | 72 |
| MULT18X18D | 0 | 0 |

The status counters are now 24 bits wide (`COUNTER_BITS`). The logic is still above the 3,200 LUTs that the plan estimates for this unit.

## Not checked

The transfer from `sdram_capture_clk` to `sys_clk` and the timing at the SDRAM pins are not covered by nextpnr. nextpnr reported no hold figures for these runs. Only seeds 1 to 3 were run. The efficiency comes from the smoke test's own traffic, not from the plan's streams. No failing case was found for the rule that a draining port drops a read head only after its offer has been withdrawn for three cycles. A simulation assertion in the arbiter stops a run that grants a head that is no longer valid, but no test has been seen to trigger it.

## Write data into the DQ output registers

In the whole-chip place and route the top level packs `sdram_dq_out` into the output registers of the DQ I/O cells. On seed 4 the worst `sys_clk` path of the chip ran from the controller's queue through the write buffer into one of those cells:

```
seed 4: 8.71 ns, 7.53 ns routing  u_sdram.u_ctrl_b.entry_slot -> write_buffer (distributed RAM) -> write_word -> DQ output register in the PIO
```

The buffer is placed with the controller logic, far from the pins, and the address multiplexer, the RAM read and two long wires shared one cycle.

The controller now reads the buffer one cycle ahead of the pins. The read address is a register (`write_read_address`) and the word is held in a fabric register (`write_next`) that drives the DQ output registers with no logic between them. The slot of the oldest request is counted from the issued column commands (`head_slot`), which replaces the slot field of the queue entries. `write_out_active` is set in the choice cycle, so `sdram_dq_oe` is loaded straight from it and DQM from it and `write_next[32]`. The WRITE command, word 0, its DQM and the output enables still reach the pins on the same edge, and the smoke test's cycle count is unchanged (2,304 bursts in 13,071 cycles, 70.5%).

The first form stepped the address with a WRITE choice that yosys built from the `issue_column` cone. Out of context it became the limiting path of seed 1:

```
u_ctrl_a (entry flag) -> issue_column D cone -> 1.23 ns route -> write_read_address   6.60 ns (1.92 logic, 4.68 routing)
```

The choice is now a kept net formed from registers only. A form with two kept halves did worse on seed 3. In every seed of the final form the limit is again the controller's command choice into `issue_bank`, through seven LUTs as before.

| Out of context, `sys_clk` (MHz) | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| RTL before this change | 154.4 | 158.4 | 158.1 (run again, same) |
| first form, choice from the mapper | 151.6 | | 147.0 |
| choice in two kept halves | 156.1 | 158.3 | 137.7 |
| final, one kept net | 160.1 | 149.7 | 149.6 |

`core_clk` stayed between 132 and 149 MHz. The block grew by 29 LUT4 and 60 flip-flops (3,415 LUT4, 4,383 TRELLIS_FF, 72 TRELLIS_DPR16X4).

The early read uses up the one cycle of slack that the arbiter's copy had. A build whose arbiter raises `cmd_valid` one cycle earlier fails the smoke test with wrong read data, so the tests do reach the earliest WRITE. Two faults planted in the first form, whose logic is the same, were caught as well: the WRITE choice without the refresh term stops the run on the new assertion against the command decision, and an address step that starts at word 0 fails 5 of the 11 smoke checks.

After the change `make sdram-lint` is clean, `make sdram-smoke` passes 11 of 11 and its planted faults 3 of 3, the SDRAM unit testbench passes 13 of 13 and fails all 13 with its faults, `make lint-top` is clean and the short top-level testbench passes 194 of 194.

The whole-chip place and route was not run again, so the delay of the new path into the I/O cells is not known. Out of context the I/O cells are not present, and the path from `write_next` to them cannot be seen there. Seeds 2 and 3 are about 8 MHz slower out of context than before, on the same command choice path that limited the block before. This is within the spread that one netlist shows between seeds.

## Pin registers in the I/O cells

The SDRAM pin registers moved into the I/O cells. Every DQM bit and every DQ output enable has its own kept register, the enable register holds the active-low pad value, the DQ output register has the reset of the enable register, the read data is captured in the DQ input registers on `sys_clk`, and a second `sys_clk` stage keeps `READ_LATENCY` at 5. `data_cycle` now comes from its own register, because an I/O cell register cannot feed the fabric. Out of context the `syn_useioff` marks are removed, so all these registers sit in the fabric, 36 more per controller than before because the enables and masks are no longer merged.

The smoke test takes 13,096 cycles for its 2,304 bursts (70.4%) against 13,071 before, because a read to the other device waits one cycle longer for the last word of the earlier read. It passes 11 of 11 checks with `sdram_top` built with `READ_LATENCY` 5, which is now the default.

Seeds 1 and 2 were run side by side on one netlist with `scripts/ooc/sdram_ooc.sh`:

| Out of context, MHz | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| `sys_clk`, previous final RTL | 160.1 | 149.7 | 149.6 |
| `sys_clk`, pin registers in the I/O cells | 145.0 | 144.1 | not run |
| `core_clk` | 144.9 | 137.5 | not run |

```
seed 1: u_ctrl_b entry_hit -> write_choice (5 LUTs) -> write_read_address CE   6.89 ns (1.92 logic, 4.98 routing)
```

The `sys_clk` target of 167 MHz is missed by 13% on both seeds. The limiting path of seed 1 is again the controller's early WRITE choice into the write buffer address, whose kept net is mapped through five LUT levels, although its terms are ten registers. Whether the new per-pin registers cost the 5 to 15 MHz, or the seeds only spread as before, was not separated. The next step is to form the WRITE choice and the command choice one cycle ahead from the registered flags, with the command in issue masked out, as in the per-entry timer flags. That was not done.

Not checked here: the whole-design place and route of this structure, seed 3, and hold.

## Command choice registered one slot ahead

The choice for a command slot is now formed in the issue cycle of the previous command and registered, so the choice cycle only selects the entry, its bank and its row, and the WRITE choice is an AND of two registers. The command in issue is masked out of the early choice. With T_RAS, T_RP and T_RFC of at least 3 cycles it leaves no command on its own bank, and no PRECHARGE ALL, AUTO REFRESH or LOAD MODE, possible in the next slot, except a PRECHARGE ALL after a PRECHARGE. The row compare for a short tRCD is kept, so the planted `T_RCD=1` build still issues too early and is stopped by the model. The entry of a column command now leaves the queue in the choice cycle after its issue, so the entries never shift while a choice is formed, and `cmd_ready` does not count it. The bank timer flags of each entry are loaded two cycles ahead in the choice cycle, when no command is in issue. The refresh timer's zero test became a register (`refresh_zero`).

A simulation reference forms the old choice in every choice cycle from the bank timers themselves and stops the run if the registered choice, its bank or its ACTIVE row differs. The smoke test, its `T_RCD=1` build and the unit testbench ran without it firing, and the cycle counts are unchanged (2,304 bursts in 13,096 cycles, 70.4%, and the unit testbench's sys reset case ends at cycle 535,384 as before), so the choice is the same as before in every cycle of those runs.

Seeds 1 and 2 were run side by side on each netlist with `SEED=n scripts/ooc/sdram_ooc.sh build/sdram2/...`:

| Out of context, `sys_clk` (MHz) | Seed 1 | Seed 2 |
|---|---|---|
| pin registers in the I/O cells (before) | 145.0 | 144.1 |
| a: early choice, `cmd_ready` written with a subtraction | 133.1 | 137.4 |
| b: `cmd_ready` from equality tests | 144.9 | 149.3 |
| c: refresh and power-up choice after a PRECHARGE or no command only (final) | 153.7 | 149.9 |
| d: arriving request left out of the early choice (not kept) | 162.9 | 158.5 |

`core_clk` stayed between 134 and 155 MHz. In run a the 32-bit expression `count - pop + ...` became a carry chain. In run b the limit was the refresh choice, which then still formed the open banks and timers after the command in issue:

```
b, seed 1: u_ctrl_b.issue_bank -> timer and open-bank update -> refresh choice -> special_command   6.90 ns (7 LUTs)
c, seed 1: u_ctrl_b.issue -> incoming_open select -> incoming hit -> early column choice      6.51 ns (7 LUTs)
c, seed 2: u_ctrl_a.incoming_bank -> incoming hit -> early column choice -> choose_write       6.67 ns (7 LUTs)
```

In run c the limit is the request that arrives in the issue cycle, whose hit flag is selected by its bank in that cycle before it joins the early choice. Run d left that request out of the early choice until the next slot. The smoke test then took 13,074 cycles (70.5%), and the limits moved to the write data EBR (seed 1, 5.05 ns clock to out and 1.09 ns of routing into `wdata_word_held`) and to the entry flag update after an ACTIVE (seed 2, `issue_row` compare into `entry_hit`, 7 LUTs, 6.31 ns). The unit testbench failed on run d in its core reset case, where the arbiter's assertion stopped the run with "device 0 granted a head that is no longer valid". Run c, with the same arbiter, passes that case, so the changed command timing reaches a grant of a head that had been dropped. The cause was not found within this work, so the RTL of run c is kept.

After the change `make sdram-lint` is clean, `make sdram-smoke` passes 11 of 11 and its planted faults 3 of 3, and the SDRAM unit testbench passes 13 of 13 and fails all 13 with its faults. The 167 MHz target is still missed on both seeds, by 8% on seed 1 and 10% on seed 2.

Not checked: seed 3, hold, the whole-design place and route, `make lint-top` and the top-level testbench. The new reference check was never seen to fail, because no faulty choice was built against it. The next steps are to classify the arriving request one cycle earlier, so that it can join the early choice without the bank select, to find the arbiter's grant of a dropped head that run d reaches, and to use the DP16KD output register for the write data FIFO.

## Grants after a withdrawn offer and the 167 MHz runs

### Cause of the arbiter assertion

Run d was repeated on its own netlist and stopped at sys cycle 530,927 of the unit testbench. A trace of the arbiter and the client ports around that cycle shows port 1 with a read head for device A that had been selected for several cycles while `cmd_ready` of device A was low. The core reset's flush request reached the sys side of the port, which withdrew the read offer (`sys_head_valid` fell) and kept the head, because a head is dropped only after its offer has been withdrawn for two cycles. In that first cycle `cmd_ready` rose and the arbiter granted port 1 from the pick formed two cycles earlier. The assertion compared the grant with the offer of the same cycle, so it stopped the run, although the port still held the head and served the read, whose data was then discarded.

The assertion was stricter than the handshake that it guards. With the assertion changed to accept a grant up to two cycles after the offer was withdrawn, run d passed all 13 cases of the unit testbench, with every data, order and `wdone` check. No grant of a dropped head was found, so the fix is in the checks:

- The arbiter now stops a run if a grant goes to a port that had no offer two cycles before, or whose head has been popped since. It counts the grants made after the offer was withdrawn (`withdrawn_grants`).
- Every client port stops a run if `sys_head_pop` arrives while it holds no head, which is the real hazard that the old assertion stood for.

The unit testbench gained a fourteenth case, which resets the core 48 times, each one sys cycle later than the last, while ports 0 to 3 queue bursts for device A, and which fails unless at least one grant follows a withdrawn offer. With the run c controller and the old assertion it stops in that case with "device 0 granted a head that is no longer valid". With the final RTL it passes and reaches one such grant. The window is two cycles out of about eight, so a change in command timing can leave the case without a hit, and the case then fails rather than passes.

### Timing

The final RTL takes the run d controller, which leaves a request that arrives in the issue cycle out of the early choice until the next slot. Two further changes were made:

- The write data FIFO instantiates its DP16KD with `REGMODE` `OUTREG` on both ports and drops `wdata_word_held`, so the EBR clock to out no longer shares a cycle with a route. In simulation the inferred memory keeps the same two-cycle read.
- `wdone_count` is registered in the arbiter. On run f (run d with the first change) seed 1 was limited by the write tag of a controller through the `wdone` decode into the `wdone` count of port 5.

A variant e classified the arriving request in the accept cycle, with its bank selected there, so that it could join the early choice without the bank select. The compare then started at the arbiter's `cmd_row` register, whose route to the controller takes 2.1 ns, and both seeds fell to about 135 MHz. It was not kept.

Each seed was run with `SEED=n scripts/ooc/sdram_ooc.sh DIR` on a copy of the sources, two runs side by side:

| Out of context, `sys_clk` (MHz) | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| c: before (kept RTL of the previous record) | 153.7 | 149.9 | not run |
| d: arriving request left out of the early choice | 162.9 | 158.5 | not run |
| e: arriving request classified in the accept cycle | 134.9 | 134.6 | not run |
| f: d with the EBR output register | 159.2 | 168.0 | not run |
| g: f with `wdone_count` registered (final) | 168.4 | 160.6 | 153.1 |

`core_clk` stayed between 127 and 152 MHz. The limiting paths of the final RTL:

```
seed 2: u_ctrl_b.pop -> entry_hit_next (queue shift and flag update) -> entry_hit   6.23 ns
seed 3: u_ctrl_b.issue_bank -> decision_row -> entry_hit_next -> entry_hit            6.53 ns (1.71 logic, 6 LUTs)
```

The 167 MHz target is met on seed 1 only. Seeds 2 and 3 are limited by the update of the controller's entry flags after a row command, which is the path that limited the block before the timing work on the early choice. Cutting it needs the flag update split over the two cycles of a slot, as the choice now is. The target stays open.

### Checks

After the change `make sdram-lint` is clean, `make sdram-smoke` passes 11 of 11 and its planted faults 3 of 3, and the smoke test takes 13,074 cycles for its 2,304 bursts (70.5%, against 13,096 and 70.4% before). The SDRAM unit testbench passes 14 of 14, and each of its faults fails it (`corrupt` 1, `wdone` 13, `stale` 2, `trcd` 14 and `refresh` 12 failed cases). `make lint-top` is clean.

The reference check of the early choice was seen to fail once. A copy of the controller whose row candidate priority was reversed (the last ready entry instead of the first) stopped the smoke test with "choice 1 bank 0 differs from the reference 1 bank 2".

Not checked: hold, the whole-design place and route, the short top-level testbench, and whether the DP16KD in the 36-bit mode registers the lower half of the word with `REGMODE_A`. Both modes are set to `OUTREG` for that reason, and no simulation model of the primitive was run against the inferred memory.

## Pin stage in front of the I/O cells

### Cause

With every SDRAM pin register in its I/O cell, the whole-design place and route (run 5, four seeds) left each controller's decision logic in the middle of the die and put the last LUT of a pin's logic next to the pin. The `sys_clk` limit of those runs (84.9 to 122.5 MHz at the first timing report) included paths such as these:

```
seed 4: u_sdram.status_init_done[1] (60,31) -> (124,73) dqm_next LUT -> (126,89) sdram_b_dqm[3] IOL.TXDATA0   8.16 ns, 7.39 ns routing
seed 2: u_ctrl_b.decision_row -> incoming_write -> write_choice -> (64,12) to (66,61) -> write_read_address    8.77 ns, 7.07 ns routing
```

The first is a cross-die route with a LUT in it, and the second is the controller's own loop stretched toward the pins, because `write_next` drove the 32 DQ registers directly and pulled the write buffer after them.

### Fix

Every command, address, bank, DQM, DQ output and DQ output enable register in an I/O cell now loads from a fabric register of its own, with no LUT between. The decode of the command and of `dqm_next` moved in front of that stage, so the controller logic ends at a register and only a plain wire crosses the die. The 4 DQM and 32 enable stage registers each have their own kept process. The stage takes the controller's reset copy, which is released on the same edge as the I/O bank copies. Commands, write data, DQM and the enables are all delayed by one cycle, so every interval at the pins is unchanged. `READ_LATENCY` keeps its meaning (cycles from the READ at the pins) and stays 5, which the core passes, and the controller's read pipeline is one cycle longer. The read path was left as it was, because the capture register already hands the word to one fabric register whose only load is the controller's `read_data`. The write buffer is still read one cycle ahead of the stage, so the arbiter's copy keeps no slack.

The synthesized netlist has 178 more flip-flops in `sdram_top` (85 per controller for the stage and 4 for the longer read pipeline), so no stage register was merged.

### Runs

Each seed was run with `SEED=n scripts/ooc/sdram_ooc.sh DIR` on copies of the sources, two runs side by side with one core each. "Before" is the SDRAM RTL of commit 5971ac8, which has the per-bank reset copies, and "after" adds the pin stage to it.

| Out of context, `sys_clk` (MHz) | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| Before | 178.9 | 164.6 | 152.7 |
| After, pin stage | 175.5 | 171.6 | 169.4 |

`core_clk` stayed between 136.4 and 145.8 MHz. The limiting paths after the change:

```
seed 1: u_arbiter.reads_next -> offer                       5.70 ns (1.83 logic, 3.86 routing)
seed 2: u_ctrl_b.incoming_bank -> entry_hit_next -> entry_hit  5.83 ns (1.71 logic, 4.12 routing)
seed 3: u_ctrl_b.decision -> entry_hit_next -> entry_hit       5.91 ns (1.92 logic, 3.99 routing, 7 LUTs)
```

The 167 MHz target is met on all three seeds. Out of context there are no I/O cells and the `syn_useioff` marks are removed, so these runs cannot show the route to the pins, and the gain on seeds 2 and 3 may partly be placement noise. The entry flag update after a row command is still the limit inside the controller.

### Checks

`make sdram-lint` is clean. `make sdram-smoke` passes 11 of 11 and its planted faults 3 of 3, and the smoke test takes 13,081 cycles for its 2,304 bursts (70.5%, against 13,074). The SDRAM unit testbench passes 14 of 14, and each of its faults fails it (`corrupt` 1, `wdone` 13, `stale` 2, `trcd` 14 and `refresh` 12 failed cases). Its sweep of core resets against queued reads reached no grant after a withdrawn offer with 48 resets once the command timing moved, as that case foresees, so it was widened to 192 resets, which reach 6 such grants.

`make lint-top` is clean. `make synth-top pack-top` passes, and `scripts/check_iologic.py` finds 106 of 106 SDRAM pins with every register in the I/O cell on `sys_clk`. In the packed netlist, every SDRAM output and tristate register of an I/O cell is driven by a fabric flip-flop (106 outputs and 64 enables). `make check-reset-banks` passes with 4 reset nets and none spanning banks. `make top-sim` passes 221 of 221 checks and its 2 planted faults, and `make top-sim-resets` passes its core, correlator and host reset cases with 128, 128 and 222 checks.

Not checked: the whole-design place and route with the stage, so the cross-die route of the stage is not measured, and hold.

## Read data FIFO output register

### Cause

The whole-design place and route of commit 5971ac8 (seed 2) was limited on `sys_clk` by the read data FIFO of port 5, whose inferred EBR had no output register and was followed by a LUT that yosys adds in its width mapping:

```
clk-to-q  5.05  u_sdram.g_port[5].u_port.g_read.u_rdata.g_inferred.memory.0.0.DOB5
logic     0.21  ...g_read.u_rdata.g_inferred.memory_data_LUT4_Z_25.F
routing   1.53  u_core.img_rdata[23] -> ...u_image_output.u_frame_buffer.bank[1].u_ebr.DIA5
setup     0.20  total 7.82 ns
```

### Fix

The read data FIFOs of ports 1, 3 and 5 (every port built for reads) now instantiate the DP16KD with the output register on, like the write data FIFO, with a read-ahead (`READ_AHEAD`). The memory reads the entry at the next read pointer in every cycle and the output register loads on the read enable, so `rdata` and `rdata_valid` keep exactly the cycles of the plain read, including the held word between reads. An entry can be read while it is being written, but that word is never loaded, because the write pointer takes three client cycles to cross. In the synthesized netlist all 96 read data bits of the three ports are driven straight by DP16KD outputs, and no `memory_data` cell is left in the read data FIFOs.

### Runs

Each seed was run with `SEED=n scripts/ooc/sdram_ooc.sh DIR`, two runs side by side with one core each. "Before" is the SDRAM RTL of commit 1930221 (pin stage), "after" adds the read-ahead. Seed 1 before was run again and gave the figure of the previous section.

| Out of context, `sys_clk` (MHz) | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| Before | 175.5 | 171.6 (earlier run) | 169.4 (earlier run) |
| After, read-ahead | 163.1 | 162.3 | 178.1 |

`core_clk` was between 137.9 and 150.6 MHz. The limit on seeds 1 and 2 is again the update of the controller's entry flags, which the change does not touch:

```
seed 1: u_ctrl_a.pop -> incoming_write -> decision_bank -> entry flag   6.13 ns (1.71 logic, 4.42 routing, 7 LUTs)
seed 2: u_ctrl_a.incoming_write -> entry_hit_next -> entry_hit           6.16 ns (1.71 logic, 4.45 routing, 7 LUTs)
```

The 167 MHz target is missed on seeds 1 and 2 and met on seed 3. Out of context the read data leaves through the block's ports, so these runs do not time the path that motivated the change.

### Checks

`make sdram-lint` is clean. `make sdram-smoke` passes 11 of 11 and its planted faults 3 of 3, in 13,081 cycles for 2,304 bursts as before. The SDRAM unit testbench, built by hand with the command of its runner into a private folder, passes 14 of 14, and its faults fail 1, 13, 2, 14 and 12 cases (`corrupt`, `wdone`, `stale`, `trcd`, `refresh`). `make lint-top` is clean, and `make top-sim` passes 221 of 221 checks and its 2 planted faults.

The new simulation check was seen to fail on two copies of the FIFO. With the read address not stepped ahead, the smoke test stopped with "ERROR port 5: read data 0x1a9f95a1, expected 0xaed56fd2" and the check fired. With the output register loading in every cycle, the data checks passed and only the check stopped the run ("read-ahead output differs from a plain read").

Not checked: the whole-design place and route with the change, hold, and the DP16KD instantiation itself, for which no simulation model was run.

## Row flags split over the command slot

### Cause

At commit f777ad4 every seed was limited inside a controller, by two loops that ended in the queue's per-entry registers. In the issue cycle the open-row flag (`entry_hit`) of every entry was updated from a 12-bit compare of the entry's row with `issue_row`, and the result was then selected against the push of the arriving request and the shift after a pop. The push position itself was formed in the same cycle from `pop` and `count`, and it also selected the bank whose timer bit was loaded into the entry's timer flags (`entry_act_soon`, `entry_precharge_soon`, `head_column_soon`). Each path had six LUTs, and routing took three quarters of the delay:

```
seed 1: u_ctrl_a.pop -> push position -> bank_next -> timer flag                  6.13 ns (1.71 logic, 4.42 routing)
seed 2: u_ctrl_a queue register -> push position -> bank_next -> timer flag       6.16 ns (1.71 logic, 4.45 routing)
seed 3: u_ctrl_b issue register -> row compare -> entry_hit_next -> entry_hit     5.61 ns (1.71 logic, 3.91 routing)
seed 4: u_ctrl_b queue register -> row compare -> entry_hit_next -> entry_hit     6.41 ns (1.71 logic, 4.70 routing)
```

### Fix

The effects of a row command now reach the flags one cycle late. In the issue cycle the command is compared with every entry, and with the request being pushed into the free position, and three registered bits per entry keep the result: ACTIVE on the entry's bank (`issued_act`), ACTIVE on its bank and row (`issued_act_row`), and PRECHARGE on its bank or PRECHARGE ALL (`issued_precharge`). In the following choice cycle the flags take these bits in the same step as the shift after a pop. That choice cycle reads only the closed flag of the chosen entry, to tell ACTIVE from PRECHARGE, and the choice has masked out every entry of the bank in issue, so the flag it reads never waits for the late update. Every other reader of the flags acts in an issue cycle, after the update.

The push position is decoded one cycle ahead into a one-hot register (`push_at`). A request accepted in one cycle is pushed in the next, and `issue_column` is the `pop` of that cycle, so the decode needs only registers and the accept. The queue data, the row flags and the bank of the timer flags are all selected by `push_at` directly.

The commands at the pins are unchanged. The smoke test takes 13,081 cycles for its 2,304 bursts (70.5%), as before. The synthesized block has 3,206 LUT4 against 3,267 and 4,494 flip-flops against 4,470, and the carry, EBR and distributed RAM counts are unchanged.

### Runs

The four seeds of each RTL were run side by side, one core each, with `SEED=n scripts/ooc/sdram_ooc.sh DIR` on a copy of the sources. "Before" is the SDRAM RTL of commit f777ad4.

| Out of context, `sys_clk` (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| Before | 163.1 | 162.3 | 178.1 | 156.1 |
| After, row flags split over the slot | 174.0 | 172.3 | 176.3 | 182.4 |

| Out of context, `core_clk` (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| Before | 137.9 | 144.1 | 150.6 | 126.4 |
| After | 144.5 | 144.8 | 155.3 | 144.2 |

The check script passes on all four seeds after the change. The controller no longer sets the limit on any seed. The limits are now the sys side of the client ports and the arbiter's read count, both through a carry chain:

```
seed 1: port 5 read FIFO read_gray_sync -> carry chain -> sys_head_valid       5.75 ns (1.71 logic, 4.04 routing)
seed 2: u_arbiter.reads_next -> carry chain -> offer[1]                        5.80 ns (1.90 logic, 3.91 routing)
seed 3: port 5 sdram_client_port carry chain -> sys_head_valid                 5.67 ns (2.91 logic, 2.76 routing)
seed 4: u_arbiter.reads_next -> carry chain -> port 1 sys_head_valid           5.48 ns (1.83 logic, 3.65 routing)
```

Seed 2 leaves the least margin, 0.19 ns of slack against the 5.99 ns period of 167 MHz.

### Checks

`make sdram-lint` is clean. `make sdram-smoke` passes 11 of 11 and its planted faults 3 of 3. The SDRAM unit testbench, built by hand with the command of its runner, passes 14 of 14, and its sweep of core resets reaches 6 grants after a withdrawn offer, as before. Its faults fail 1, 13, 2, 14 and 12 cases (`corrupt`, `wdone`, `stale`, `trcd`, `refresh`). `make lint-top` is clean, and `make top-sim` passes 221 of 221 checks, with 64 images and no drop, and its 2 planted faults.

The old and the new controller were also run side by side in Verilator on random requests, with rows chosen from four per bank so that hits and conflicts are frequent, and with the arbiter's spacing of reads and write copies. Every output was compared in every cycle. Four runs of 3,000,000 cycles each, with refresh intervals of 97, 300, 500 and 1,860 cycles and a random reset about every 40,000 cycles, gave equal outputs for 585,886 to 648,529 commands per run. This comparison testbench is not part of the repository. It stopped at cycle 236 to 404 on a copy whose `issued_act_row` ignored the row.

The three new simulation checks were each seen to fail in the smoke test. With the push position decoded from `pop` in place of `issue_column`, the smoke test stopped with "push position 000 differs from the count 0". With the effect bits held instead of cleared after a choice cycle, it stopped with "row command effects pending in an issue cycle". With PRECHARGE left out of the mask of the bank in issue, the reference check stopped the run first, and with the reference check also removed the new check stopped it with "chosen entry 001 reads a stale closed flag".

Not checked: hold, the whole-design place and route with the change, and the path from the pin stage to the I/O cells, which the out-of-context run cannot show.

## Release 1.1: the class round robin

### Cause

In the worst-alignment runs of release 1.1 the top-level grant monitor saw the image write port
(port 4) passed over 352 times at 256 antennas and 404 times at 264 against its bound of 196. A new
smoke case, port 4 against both urgent writers and the readers on ports 1 and 3 of one device,
showed why: port 4 waited 254 bursts of ports 1 and 3 before its first grant. Every urgent grant
reset the round robin of all ports to the port after the urgent winner, so port 3, the first
ordinary port after port 2, won every ordinary tie.

### Fix

The round robin of a class now moves only on a grant to that class (commit 4489ed8). A first
version (commit 8cda878) also brought a port passed over 64 times to the front of its class with a
pass counter per port and device. The counters never engaged in the smoke case, and they cost
`sys_clk` on two seeds, so they were taken out again.

### Runs

`SEED=n scripts/ooc/sdram_ooc.sh DIR`, one core each, beside the release run. The core target is
now 111 MHz, a third above 83.33 MHz.

| Out of context (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| `sys_clk`, round robin and pass counters (8cda878) | 167.2 | 173.8 | 158.2 | 165.9 |
| `sys_clk`, round robin alone (4489ed8) | 164.3 | 155.8 | 169.9 | 177.4 |
| `core_clk`, round robin alone (4489ed8) | 146.2 | 132.3 | 144.5 | 157.9 |

The round robin alone passes the smoke case with at most 48 bursts of ports 1 and 3 between two
writes of port 4, against a bound of 71. The arbiter before it fails the same case at 254.

`sys_clk` misses 167 MHz on seeds 1 and 2. The worst paths all end in a controller's row flags
(`accept_row_equal` into `entry_hit` and the incoming row flags), from the arbiter's command row
(seeds 2 and 3 with the pass counters, seed 1 alone), from the controller's own decision or issue
row, or run through a read FIFO's gray count (seeds 2 and 4 alone). They are five to six LUTs deep
with 3.8 to 4.7 ns of routing, and the command row crosses 1.5 to 1.8 ns from the arbiter to the
controller. The command row path is the one of run 11 in the place and route record:

```
seed 1  u_arbiter.cmd_row[17] -> u_ctrl_b.accept_row_equal   6.09 ns (1.71 logic, 4.38 routing)
seed 2  port 1 read FIFO read_gray_sync -> write_gray carry   6.42 ns (1.71 logic, 4.71 routing)
```

Two ways of shortening the row compare made it worse on all four seeds, and neither was kept:

| `sys_clk` (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Worst path |
|---|---|---|---|---|---|
| row selected before the compare, kept as a wire | 154.5 | 145.1 | 148.2 | 150.0 | `issue` through the select into the compare, eight LUTs |
| row kept a cycle ahead in registers | 153.6 | 143.4 | 138.8 | 154.3 | the command decision into the enable of the new registers |

### Checks

`make sdram-lint` and `make sdram-smoke` (12 and 3 checks) pass on 4489ed8, and `make
unit-tests-eth` (106 checks, SDRAM 14) passed on 8cda878. The whole-image result is in the place
and route record.

## The row compare in the cycle of the push (not kept)

### Change

Place and route run 19 missed `sys_clk` on seed 2 on the row compare of controller A: the arbiter's
command row crossed 3.3 ns of the device into seven LUTs before `accept_row_equal`. Commit 645d072
compared the incoming row with the bank rows one cycle later, when the request joins the queue. By
then the bank rows hold the row command of the accept cycle, so the result is the same, and both
operands are registers of the controller. The incoming open and row-equal registers went. The
same commit gave the idle DQM level a register of its own (the path of run 19 seed 1).

### Runs

`SEED=n scripts/ooc/sdram_ooc.sh DIR` on HEAD before the change (68be36e, whose SDRAM RTL is that
of 3346967) and on 645d072, four seeds each side by side.

| `sys_clk` out of context (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| 68be36e | 167.0 | 166.0 | 147.3 | 158.0 |
| 645d072 | 150.4 | 128.9 | 144.4 | 140.7 |

```
68be36e seed 1  u_arbiter.cmd_row -> u_ctrl_b decision             6 LUTs, 4.28 ns routing
68be36e seed 3  port 5 read FIFO read_gray_sync -> sys_head_valid   8 LUTs, 4.67 ns routing
645d072 seed 1  u_ctrl_a.incoming_row -> entry_hit_next             7 LUTs, 4.73 ns routing
645d072 seed 2  port 1 read FIFO read_gray_sync -> write_gray       8 LUTs, 5.63 ns routing
```

The compare in the push cycle is as deep as the old one, seven LUTs, and the whole image showed
that it moved the long net instead of removing it (run 20 of the place and route record). `make
sdram-smoke` and `make test` passed on 645d072. Commit 29cb192 returns the RTL of 3346967. A
register stage in front of each controller's command input, which would end the arbiter's net in
a register with no logic after it, was not tried; it costs a cycle of command latency and a ready
that allows for one more request in flight.


## The ports' `init_done` register and the parallel gray decode

### Cause

Place and route run 25 of the whole image missed `sys_clk` on seed 3 on a net of 5.70 ns from
controller A's `init_done`, which sits beside its pins, to the state machines of the ports, which
took the AND of both controllers' flags without a register. Out of context, the worst paths of
seeds 2 and 3 before (68be36e) and of seeds 1 and 2 with the `init_done` register alone ran through
a read FIFO's gray count: `sdram_fifo` decoded the synchronized gray pointer from the top bit down,
one bit from the next, and the mapper kept that as a chain of one LUT a bit (eight to nine LUTs
before the register).

### Fix

Commit 239c0df gives the ports `init_done` from a register in `sdram_top`, one cycle after the
later of the two controllers' flags. The flags fall only with `sys_reset`, which clears the
register at the same edge, so the ports leave `SYS_READY` as before; they enter it one cycle later
after the power-up sequence. `sdram_fifo` now decodes each bit as the XOR of the gray bits above it,
as `async_fifo` does, which is the same function.

### Runs

`SEED=n scripts/ooc/sdram_ooc.sh DIR` on seeds 1 to 4 side by side, beside place and route runs of
the whole image.

| Out of context (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| `sys_clk` before (68be36e, the SDRAM RTL of 3346967) | 167.0 | 166.0 | 147.3 | 158.0 |
| `sys_clk`, `init_done` register alone | 157.9 | 157.9 | 166.3 | 167.8 |
| `sys_clk`, 239c0df (register and gray decode) | 171.6 | 168.4 | 166.3 | 177.9 |
| `core_clk`, `init_done` register alone | 139.5 | 146.4 | 143.8 | 149.3 |
| `core_clk`, 239c0df | 153.0 | 131.5 | 142.0 | 142.1 |

With the register alone, seeds 1 and 2 ran through the gray count of port 5's and port 3's read
FIFOs (6.33 and 6.34 ns, nine LUTs). On 239c0df every seed ends in a controller's row logic, six
LUTs deep: the issue row of controller A (seeds 1 and 3) or B (seed 4), or the arbiter's command
row (seed 2).

```
seed 3  u_ctrl_a.issue_row -> ...   6.02 ns (1.71 logic, 4.31 routing)
seed 2  u_arbiter.cmd_row -> ...    5.94 ns (1.71 logic, 4.23 routing)
```

### Checks

`make test` passed on the working tree of 239c0df, with `make sdram-smoke` among its targets.
