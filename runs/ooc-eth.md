# Out-of-context timing of the Ethernet logic

The run places and routes `eth_core` alone on the LFE5U-85F-7 CABGA554. This is the Ethernet logic behind the RGMII I/O cells: both receive MACs with their frame FIFOs, the correlator packet engine, the host register bridge, the image output with the transmit arbiter and the host transmit MAC, the PHY management and PPS block, and from run 19 on the SPI flash controller. The IDDRX1F and ODDRX1F cells of `rgmii_rx` and `rgmii_tx` are left out because they have no meaning without pins.

You repeat it with `make eth-ooc` (optionally `SEED=n`, and `ETH_OOC_DIR=dir` to run seeds side by side). The script runs `synth_ecp5 -nowidelut`, then `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static` with the clock targets of `scripts/ooc/eth_clocks.py`, and `scripts/ooc/eth_ooc_check.py` compares the routed figure of every clock with its target. The check fails when a clock is below target, when a clock has no routed figure in the log, or when the report has no utilisation section. It was seen to fail on an empty log and on a missing log, and it failed on every real run below that missed a target.

| Clock | Target (MHz) |
|---|---|
| `clk` (sys) | 167 |
| `corr_rx_clk`, `host_rx_clk` | 167 |
| `core_clk` (far side of the crossings) | 100 |

## Runs

All runs used Yosys 0.69 and nextpnr 0.11.1. Figures are the routed maximum frequencies in MHz, seed 1 unless a second seed is given.

| Run | Change before the run | clk | corr_rx_clk | host_rx_clk | core_clk | LUT4 |
|---|---|---|---|---|---|---|
| 1 | first complete build | 78.9 | 132.8 | 116.7 | 151.3 | 5,790 |
| 2 | transmit words held in a register, arbiter slice, read pointer converted a cycle early | 87.2 | 173.8 | 165.8 | 157.0 | 5,702 |
| 3 | row search registers the table output, room flag registered | 103.5 | 161.3 | 170.7 | 148.8 | 5,749 |
| 4 | packet judgement registered, gray to binary as per-bit reductions | 107.5 | 154.6 | 158.8 | 142.4 | 5,808 |
| 5 | FIFO full and empty registered, bridge decode registered | 107.9 | 132.2 | 134.2 | 133.7 | 5,705 |
| 6 | both FIFO flag outcomes prepared before the push | 95.3 | 177.1 | 148.7 | 156.3 | 5,939 |
| 7 | next pointers held in registers, slice after the receive FIFO | 104.2 | 197.4 | 184.6 | 165.9 | 5,985 |
| 8 | image header loaded into a shift register (seeds 1, 2) | 105.2, 112.8 | 184.8, 179.1 | 173.4, 180.3 | 195.6, 199.5 | 5,936 |
| 9 | bridge header shift register, response store addressed by a counter | 119.7, 110.8 | 174.2, 143.7 | 171.7, 180.8 | 164.4, 177.4 | 5,902 |
| 10 | length and last-op checks registered, pointer conversion in two steps | 121.8, 109.7 | 173.3, 191.9 | 186.8, 178.8 | 169.2, 169.7 | 5,890 |
| 11 | setup loop counts down, read data picked by word index | 105.2, 113.4 | 174.9, 195.3 | 178.7, 175.4 | 187.6, 179.5 | 5,879 |
| 12 | sequence and layout compares registered during the header, last byte flagged a cycle ahead | 130.6, 127.6 | 190.8, 183.6 | 178.4, 171.3 | 180.3, 178.7 | 5,915 |
| 13 | payload stall independent of `smp_ready`, status pop registered | 123.4, 137.1 | 174.2, 186.2 | 179.4, 179.9 | 202.3, 229.9 | 5,894 |
| 14 | register map and drop rules brought in line with the interface document, receive reset keeps checked frames | 132.3, 136.0 | 178.2, 175.2 | 184.1, 182.6 | 194.9, 178.5 | 5,977 |
| 15 | in-band link state kept through a receive reset | 133.3, 127.7 | 144.1, 171.4 | 185.2, 176.2 | 151.3, 175.4 | 5,995 |
| 16 | packet waits for the row table after a reset | 132.3, 138.3 | 180.0, 183.1 | 174.9, 171.2 | 209.8, 188.2 | 5,990 |
| 17 | bitmap in 16-bit words, reason 4 after a sys reset, 64-bit timestamps, image fetch start registered | 126.8, 132.5 | 182.8, 153.7 | 182.7, 163.5 | 178.3, 149.9 | 6,472 |
| 18 | slice on the sample stream, header fields captured by offset alone, frame end accounted a cycle late | 133.0, 128.3 | 180.5, 181.0 | 187.1, 166.7 | 213.8, 177.8 | 6,536 |
| 19 | flash controller added, sequence compare in two steps, row search compares registered, status frame head in a register | 124.8, 122.4 | 189.2, 189.6 | 182.6, 174.8 | 173.7, 154.4 | 6,927 |
| 20 | engine state one-hot | 134.1, 138.7 | 167.2, 177.5 | 179.1, 178.1 | 191.4, 188.8 | 6,953 |
| 21 | bridge decode in two cycles | 139.6, 135.4 | 189.8, 181.4 | 154.7, 162.9 | 194.5, 187.9 | 6,924 |
| 22 | header checks registered, flash protection judged on the request, register after the frame FIFO RAM | 144.1, 149.4 | 185.7, 174.4 | 178.3, 189.2 | 175.3, 192.9 | 6,881 |
| 23 | link state registered, receive FIFO write flags, core drop compare split, next frame number held | 145.6, 155.2 | 187.5, 192.0 | 148.6, 165.2 | 172.1, 192.3 | 6,892 |
| 24 | byte position and word loads judged on the next count, last column judged ahead | 140.6, 123.4 | 177.8, 185.4 | 170.4, 181.5 | 174.4, 190.8 | 6,904 |
| 25 | byte select registered (seeds 1, 2, 3) | 139.5, 144.3, 140.4 | 186.1, 186.9, 183.6 | 177.4, 186.8, 185.9 | 208.0, 206.3, 193.6 | 6,906 |
| 26 | transmit words shifted out (seeds 1, 2, 3) | 138.1, 137.4, 142.1 | 176.9, 168.0, 184.3 | 180.5, 166.4, 180.8 | 163.1, 170.6, 196.9 | 6,908 |
| 27 | first byte from the RAM word register, rest from a shift register, output word loaded whenever free, search started at byte 37 (final RTL, seeds 1, 2, 3) | 152.0, 149.5, 135.1 | 183.5, 187.8, 187.3 | 176.8, 179.3, 181.0 | 208.7, 188.9, 176.1 | 6,891 |
| 28 | PPS edge registered, engine event word prepared a cycle ahead, offset and last-packet flags (seeds 1, 2) | 153.1, 155.6 | 176.1, 169.7 | 179.6, 190.2 | 207.0, 224.1 | 6,996 |
| 29 | status queue room for the engine, counters take two pulses, `GRID_LIMIT_US`, payload take split by sample end, bridge decode by address class | 149.9, 144.5 | 182.3, 189.8 | 190.2, 189.4 | 230.1, 205.7 | 7,044 |
| 30 | effects of an engine event prepared with its word | 154.5, 150.0 | 182.6, 176.5 | 192.9, 187.9 | 225.6, 206.4 | 7,020 |
| 31 | last-packet compares on a stored last index, response flag kept beside its counter | 153.1, 149.8 | 176.0, 187.9 | 187.9, 165.9 | 230.3, 193.6 | 7,005 |
| 32 | no collision bypass behind the RAMs, settings change registered | 156.0, 151.7 | 152.8, 186.6 | 188.0, 173.2 | 183.1, 215.8 | 6,946 |
| 33 | row search started a cycle after byte 37, start of the payload prepared, write reset of the frame FIFO registered | 154.2, 148.7 | 194.2, 190.3 | 184.0, 186.4 | 216.8, 194.8 | 6,933 |
| 34 | EBR output registers for the row table, bitmap, response store and frame buffer, byte position counted outside the state machine | 159.4, 154.1 | 175.4, 188.4 | 178.6, 181.2 | 231.2, 234.4 | 6,909 |
| 35 | status queue in distributed RAM with registered room flags | 156.9, 164.4 | 174.9, 180.1 | 181.1, 186.8 | 219.5, 210.8 | 6,926 |
| 36 | EBR output register for the receive FIFOs, cut frame registered with its state | 162.8, 158.8 | 179.7, 180.3 | 176.2, 186.2 | 232.4, 229.4 | 6,906 |
| 37 | one write strobe per bridge register, wait limit flagged beside its counter | 159.7, 172.3 | 181.3, 187.8 | 185.2, 186.1 | 221.4, 219.1 | 6,894 |
| 38 | responses through a slice of their own in the image output | 171.8, 151.5 | 196.7, 184.6 | 180.0, 197.3 | 231.2, 206.6 | 6,905 |
| 39 | flash reply registered in the bridge | 160.2, 157.0 | 185.2, 177.2 | 175.8, 192.9 | 231.9, 209.2 | 6,885 |
| 40 | bridge status and write strobes formed in every cycle, row end judged ahead | 147.6, 156.2 | 181.6, 165.3 | 188.1, 179.0 | 220.7, 231.0 | 6,910 |
| 41 | wait counter without clock enable | 150.3, 157.1 | 170.3, 166.3 | 181.2, 186.9 | 224.5, 251.8 | 6,862 |
| 42 | bridge copy of `ANTENNA_COUNT` judged in registers in the engine, dump registers without enable, new dump taken a cycle after its emission | 154.2, 159.1 | 171.3, 196.4 | 186.5, 181.6 | 240.2, 221.0 | 6,879 |
| 43 | header and pixel shift registers stepped without the response valid, bridge cut test a cycle late (seeds 1, 2, 3) | 166.5, 168.3, 169.5 | 183.1, 176.2, 177.8 | 179.8, 178.8, 163.2 | 259.6, 232.1, 236.2 | 6,837 |
| 44 | bridge read data gated by the address classes instead of the status | 170.5, 169.7 | 182.6, 183.5 | 165.3, 189.1 | 245.9, 229.3 | 6,849 |
| 45 | receive FIFO room judged on a registered fill level (final RTL, seeds 1, 2, 3) | 157.8, 168.6, 165.3 | 209.9, 225.3, 221.9 | 162.8, 221.6, 215.4 | 217.6, 234.5, 227.1 | 6,838 |
| 46 | bridge's next state after `R_EXEC` chosen in `R_LOCAL`, with the fixes to PPS, drop and duplicate handling (seeds 1, 2, 3) | 155.4, 157.6, 154.5 | 222.5, 206.8, 222.5 | 208.6, 180.4, 212.0 | 209.9, 202.1, 204.3 | 6,925 |
| 47 | bridge header captured by offset alone, op decode formed in every cycle (final RTL, seeds 1, 2, 3) | 156.1, 169.8, 168.9 | 209.6, 210.1, 214.2 | 195.9, 202.8, 195.7 | 240.3, 218.3, 224.7 | 6,897 |
| 48 | reboot pin loaded from the timer sign bit, table FIFO written from registers, engine offset enable on positive state tests (seeds 1, 2, 3) | 169.6, 169.4, 159.9 | 185.1, 188.7, 212.5 | 210.5, 191.3, 182.9 | 220.9, 208.9, 234.7 | 6,911 |

Run 16 is the starting point of the second round of work, taken on the RTL as it stood after run 15. Run 9, seed 2, put the receive room check of the correlator FIFO at 143.7 MHz, which led to the two-step conversion of run 10. Runs 10 and 11 on seed 1 show that a change elsewhere can move the clock by 15 MHz through placement alone.

## Causes and fixes

The first build lost most of its period in block RAM outputs. An EBR without its output register shows about 5 ns from clock to data in nextpnr, and the image frame buffer, the response store, the row table and the receive FIFO each fed that data straight into byte multiplexers, comparators or the MAC. Every such output now ends in a register before any logic: the transmit side loads one 32-bit word every four bytes into a holding register and reads the next word meanwhile, the row search spends three cycles per step, the bitmap bit is registered before the duplicate decision, and a register slice follows the receive FIFO.

```
clk-to-q  4.85  4.85 Source u_image_output.frame_buffer.0.0.DOA3
...
setup     0.00 12.68 Source host_tx_en_TRELLIS_FF_Q_..._TRELLIS_FF_Q.DI
```

The receive clocks were limited by the frame FIFO room check, which converted the synchronized gray pointer to binary as a 13-stage chain and then subtracted. The conversion is now two registered steps of one LUT each, and room is judged one cycle early with two words kept spare. In the common asynchronous FIFO, full and empty are registered, both outcomes are prepared from registered next pointers, and the push or pop only selects one of them. Both receive clocks now pass on both seeds.

The middle runs removed logic depth from the system clock: header bytes of both transmit sources are shifted out of a register loaded between frames, the packet checks and sequence compares are registered while the header arrives, and the bridge decodes an op in a cycle of its own. After run 13 the worst system paths carry little logic and much routing, for example 1.50 ns of logic and 6.61 ns of routing from the arbiter's take signal to the clock enables of the image word counter:

```
Sink u_image_output.send_take_LUT4_Z.D
Sink u_image_output.load_word_LUT4_Z.D
Sink u_image_output.read_word_TRELLIS_FF_Q.CE
setup 0.00 8.10
```

The next fix is to register the take signals of the transmit arbiter and the engine's byte enable, so that no wide clock enable is driven from a handshake, and to try a floorplan region for the Ethernet logic, because the static placer spreads this small design over the device.

### Second round, runs 16 to 27

The fixes of runs 17 to 19 added logic to the system clock (the flash controller, the timestamp table and the 64-bit timestamps), and the worst paths moved into the packet engine's state machine. Yosys had kept the engine's 17 states in binary because its heuristic saw no gain, so every clock enable decoded five state bits before it met the handshake. Forcing one-hot encoding (run 20) and then taking the wide compares out of the judgement gave 4 to 10 MHz each. The sequence number compare is now a registered difference followed by a sign and zero test, the header checks and the antenna check are registers that settle while the header still arrives, the row search judges its range on a registered limit, and the search starts at byte 37 so that the follow check on the first baseline is a register too. The sample stream has a slice of its own, and the output word of the engine is loaded whenever the output register is free, so only the valid bit depends on the state.

The register bridge decoded an op in one cycle from the raw op word, with 32-bit range checks on the write data and a 20-way read multiplexer (run 19, 7.45 ns):

```
Source u_bridge.op_word_TRELLIS_FF_Q_26.Q
Sink u_bridge.decode_status_LUT4_Z_C_LUT4_Z_D_LUT4_Z_D_LUT4_Z.B
...
setup 0.00 7.45
```

It now spends two cycles: the first registers small facts about the op (page, word index, alignment, the three data range checks) and a first level of the read multiplexer, the second forms the status and the data from those registers.

The transmit byte path crossed four multiplexers between a register and the slice in front of the MAC: the byte within the response or image word, header or payload, the arbiter's source and the slice's own hold register. The byte position and the word loads are now judged on the next count when a byte is taken, and the payload bytes come from the word register (loaded straight from the RAM, so its inputs carry no logic) for the first byte and from a shift register for the other three.

Several paths started at a block RAM output. nextpnr gives the DP16KD 4.85 ns from clock to data without its output register, so only a direct connection into a flip-flop fits a 6 ns period. The frame FIFO output now goes into a plain register with a clock enable ahead of the slice, because the slice's hold multiplexer put a LUT behind the RAM.

The receive clocks are limited by the frame FIFO write enable. The byte count checks of the write side (`wr_count != 0x7FF` and `wr_count != 0`) and the MAC's delay line check are now flags kept beside the counters.

Run 27, the final RTL, still misses the system target. Its worst paths are the transmit arbiter's last-byte decision (seed 1, 6.58 ns), the engine's emission and slot logic into the status queue (seeds 2 and 3, 6.69 and 7.40 ns):

```
Source u_image_output.arbiter_last_LUT4_Z_D_LUT4_Z_D_LUT4_Z_1_D_TRELLIS_FF_Q_3.Q
Sink u_image_output.arbiter_last_LUT4_D_Z_LUT4_D_1_Z_TRELLIS_FF_D.DI
setup 0.00 6.58
```

| Clock | Target | Run 16 (seeds 1, 2) | Run 27 (seeds 1, 2, 3) |
|---|---|---|---|
| `clk` (sys) | 167 | 132.3, 138.3 | 152.0, 149.5, 135.1 |
| `corr_rx_clk` | 167 | 180.0, 183.1 | 183.5, 187.8, 187.3 |
| `host_rx_clk` | 167 | 174.9, 171.2 | 176.8, 179.3, 181.0 |
| `core_clk` | 100 | 209.8, 188.2 | 208.7, 188.9, 176.1 |

The next fixes are the output registers of the block RAMs (DP16KD with its output register, instantiated through a small wrapper with a behavioural model for simulation), a registered last-byte flag in the transmit arbiter, and a floorplan region that keeps this small design together, because the static placer spreads it and several failing paths carry more than 4 ns of routing.

## Resources

Run 27 uses 6,891 LUT4 sites (from 4,209 logic LUT4, 664 carry cells and 156 distributed RAM blocks of 16 x 4), 5,515 flip-flops and 8 DP16KD, with no multipliers. Run 13 used 5,894 LUT4 and 4,219 flip-flops. The flash controller, the 64-bit timestamps with their table and the pipeline registers of the second round make up the difference. The EBR are the two receive frame FIFOs (2 each, 4,096 bytes), the received bitmap (two dumps of 512 words of 16 bits), the baseline row table, the image frame buffer (two frames) and the register response store.

## Not met or not checked

The system clock is not met. The best routed figure is 152.0 MHz (run 27, seed 1) against 167 MHz, and seeds 2 and 3 give 149.5 and 135.1 MHz. Every seed is above the 125 MHz operating clock, but the full device will be slower than this run. The receive clocks pass on all three seeds of run 27, while earlier runs of the second round failed them on one seed at a time (153.7 to 166.7 MHz), so their margin is small. Hold is not reported by the out-of-context run. The I/O cells, the RGMII input and output timing and the SPI flash timing are outside this run. The flash timing rests on an assumed flash output delay of 8 ns and a clock path through `USRMCLK` of under 10 ns, which together leave about 14 ns of the 32 ns bit time for the input path, and neither figure has been checked. The crossings are not constrained here, so their routed delays are not yet listed.

## Run 28, PPS and the engine output word

The whole-chip routes put two Ethernet paths among the worst `sys_clk` paths. One ran from the PPS synchronizer, which is placed by the PPS pin on the right-hand bank, through one LUT to the PPS counters near the top (9.23 ns, 8.57 ns of it routing). The other ran through the engine's state decode and the output word multiplexer (9.27 to 9.36 ns, 8 LUTs, about 7.2 ns routing):

```
routing  4.30  4.76 Net u_core.u_eth.u_core.u_control.pps_sync (121,35) -> (66,9)
routing  4.26  9.23 Net u_core.u_eth.u_core.u_control.pps_sync_LUT4_C_Z (66,9) -> (112,37)
setup    0.00  9.23 Source u_core.u_eth.u_core.u_control.pps_toggle_TRELLIS_FF_Q.CE

Source u_core.u_eth.u_core.u_engine.next_kind_..._TRELLIS_FF_Q.Q
Sink u_core.u_eth.u_core.u_engine.next_data_LUT4_Z_60_C_LUT4_Z_A_TRELLIS_FF_Q.DI
Info: 2.12 ns logic, 7.24 ns routing
```

The synchronizer output now goes through a plain register, and the edge is registered before it enables the counters, so the long wire has a flip-flop at each end and nothing else. The edge reaches the counters two cycles later than before, and `PPS_CYCLES` latches the cycle count less two, which keeps the latched value equal to the old one. A testbench that is not committed ran the old and new `eth_control` side by side on 4,884 random PPS edges with no mismatch, and it reported 199,994 mismatches when the compensation was set to one cycle.

The engine's event words (dump start, complete and abort) are now built in a register from the state a cycle ahead, and the output register chooses only between that word and the sample word. Every event state therefore spends one arming cycle before it may emit. The drop reason reported for a lost link is taken from the prepared word, so the status and the stream agree even when the reason changes in the arming cycle. The payload's sample-complete test, the test for offset zero, the header-end test (offset 45) and the last-packet compare (`received + 1 == packet_total`) are now flags kept beside their counters.

The logic depth below comes from `synth_ecp5 -nowidelut` of `corr_packet_engine` alone, counted in LUTs with a carry chain as one level.

| Register | LUT levels before | LUT levels after |
|---|---|---|
| `emit_data` | 5 | 1 |
| `emit_kind` | 3 | 1 |
| `emit_valid` | 5 | 6 |
| `state` (one-hot) | 6 | 7 |

The output word is now shallow, but the state machine is not. Its worst path still runs from a state bit through the payload handshake and the receive-reset abandon condition to a state bit, and it is again the worst `clk` path of this run on both seeds (seed 1, 6.53 ns, 7 LUTs, 4.83 ns routing, and seed 2, 6.43 ns):

```
Source u_engine.state_TRELLIS_FF_Q_3.Q
Sink u_engine.search_done_LUT4_D_Z_LUT4_D_Z_LUT4_B_Z_LUT4_Z_1_B_LUT4_A_Z_TRELLIS_FF_CE_Q_TRELLIS_FF_Q_2.DI
Info: 1.71 ns logic, 4.83 ns routing
```

| Clock | Target | Run 27 (seeds 1, 2) | Run 28 (seeds 1, 2) |
|---|---|---|---|
| `clk` (sys) | 167 | 152.0, 149.5 | 153.1, 155.6 |
| `corr_rx_clk` | 167 | 183.5, 187.8 | 176.1, 169.7 |
| `host_rx_clk` | 167 | 176.8, 179.3 | 179.6, 190.2 |
| `core_clk` | 100 | 208.7, 188.9 | 207.0, 224.1 |

The receive clocks carry no change and moved with placement alone.

Run 28 uses 6,996 LUT4 sites and 5,606 flip-flops (run 27: 6,891 and 5,515), most of the difference being the 88-bit prepared word. The whole-chip route has not been repeated with these changes, so the effect on the two whole-chip paths is not yet measured. The sink of the whole-chip engine path is a flip-flop without a clock enable in the state machine's block, so that path is probably the next-state logic as well, which this run does not shorten. The state machine's next-state logic is still deeper than four LUTs and remains open.

## Third round, runs 29 to 45

Runs 29 to 45 were made on the working tree of commit 1adaa96 with the changes named in the table, each with `SEED=1` and `SEED=2` side by side in `build/ethw/rNN_sS` (`ETH_OOC_DIR`). Run 28 was repeated first on the unchanged RTL and gave the same figures, so the placer is deterministic for a given netlist and seed. Every change of the netlist still moves the result by up to 20 MHz on one seed, so a single run says little about a single change.

The first worst paths of this round were the engine's state logic and three block RAMs whose output went through a LUT. Yosys put a collision bypass (a multiplexer selected by a registered address compare) behind the row table, the response store and the frame buffer, and the bitmap word had a multiplexer for its clearing at a dump start. The EBR without its output register shows 5.05 ns from clock to data, so even a direct wire to a flip-flop used the whole period on some seeds:

```
clk-to-q  5.05  5.05 Source u_bridge.response_memory.0.0.DOB11
logic     0.21  6.55 Source u_bridge.response_word_LUT4_Z_18.F
setup     0.00  6.67 Source u_bridge.send_word_TRELLIS_FF_Q_28.DI
```

All five RAMs of the Ethernet logic now go through `eth_ram`, which instantiates DP16KD with `REGMODE_B = "OUTREG"` under `SYNTHESIS` and a behavioural model with the same two-cycle latency otherwise. The 32-bit stores use two 18-bit blocks, which raises the EBR count from 8 to 10. No path from an EBR has been among the worst since run 36.

The engine's event states now only choose the next state. The effects of an event (the output pulses, the dump registers, the slot and the bitmap clearing) are prepared with the event word a cycle ahead and applied on the emission alone, the new dump's sequence number is taken a cycle after the emission, and the dump registers follow the prepared word without an enable. The byte position is counted outside the state machine, the payload handshake is split by whether the byte completes a sample, and the row end, the last packet and the search step are judged in registers. A receive-reset cut is registered with the state that it applies to. The bridge forms its status and one write strobe per register in every cycle from registered address classes, and its wait counter has no clock enable. The status queue moved from flip-flops with a full flag in the write enable to distributed RAM with registered room flags, and the image output takes the responses through a slice of its own.

With these changes the logic depth between registers is at most four LUTs plus a carry chain, counted on an `abc -lut 4` netlist of `eth_core` by a script that is not committed, and the remaining worst paths carry 4.7 to 5.4 ns of routing against 1.1 to 1.5 ns of logic, for example (run 42, seed 1):

```
Source u_bridge.resp_valid_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
routing  2.37  4.26 Net u_image_output.load_word_LUT4_Z_C[1] (55,38) -> (41,60)
routing  2.02  6.49 Net u_image_output.send_take_LUT4_D_Z (41,60) -> (51,44)
Info: 1.08 ns logic, 5.40 ns routing
```

The receive clocks had kept their margin through run 42. In runs 43 to 45 the room check of the receive FIFO (a 13-bit subtraction followed by a compare, two carry chains) became the worst `host_rx_clk` path on single seeds (163.2 and 165.3 MHz), so run 45 registers the fill level and keeps three words spare instead of two. On seed 1 of run 45 the worst receive path is now the MAC's push into the FIFO's write enable, placed 40 rows from the MAC next to its EBR (5.06 ns of its 6.14 ns is routing).

| Clock | Target | Run 28 (seeds 1, 2) | Run 44 (seeds 1, 2) | Run 45, final (seeds 1, 2, 3) |
|---|---|---|---|---|
| `clk` (sys) | 167 | 153.1, 155.6 | 170.5, 169.7 | 157.8, 168.6, 165.3 |
| `corr_rx_clk` | 167 | 176.1, 169.7 | 182.6, 183.5 | 209.9, 225.3, 221.9 |
| `host_rx_clk` | 167 | 179.6, 190.2 | 165.3, 189.1 | 162.8, 221.6, 215.4 |
| `core_clk` | 100 | 207.0, 224.1 | 245.9, 229.3 | 217.6, 234.5, 227.1 |

Run 45 uses 6,838 LUT4 sites, 5,605 flip-flops and 10 DP16KD (run 28: 6,996, 5,606 and 8).

### Not met or not checked

The targets are still not met on every seed. The final RTL (run 45) meets 167 MHz on `clk` on one seed of three (168.6 MHz), with 157.8 and 165.3 MHz on the others, and `host_rx_clk` misses on seed 1 (162.8 MHz). Run 44 met `clk` on both of its seeds and missed `host_rx_clk` on one, and was not run on a third seed. The worst `clk` path of run 45, seed 1, is the bridge's choice of the next state in `R_EXEC` from its op code, five LUTs with 4.84 ns of routing, which the next change would move into the registered decode of `R_LOCAL`. The whole-chip route has not been repeated with these changes. Hold is not reported by this flow. The EBR output register mode is exercised in simulation only through the behavioural model of `eth_ram`, because no DP16KD model is installed, and its pin connection follows the one that yosys uses for the same widths.

## Fourth round, runs 46 and 47

Runs 46 and 47 were made on a copy of the working tree on top of commit 5b1e377, with `rtl/eth` as the table names it, running `scripts/ooc/eth_ooc.sh` with `SEED=1`, `2` and `3` one after another on one core each (`ETH_OOC_DIR=build/eth2/rNN_sS`).

Run 46 carries four RTL changes. Three of them fix behaviour and were not made for timing: `PPS_CYCLES` is a counter that restarts at each PPS edge instead of a copy of `CYCLES`, the packet engine judges the layout only when the antenna count is right and counts a copy that arrives after its dump completed as a duplicate, and the image output holds its pick one more cycle after a status frame, so that a queued status goes before the next image frame. The fourth is the planned timing change. The bridge chose the next state in `R_EXEC` from its op code and the address classes, five LUTs deep. It now forms the next state, the status and the flash and configuration requests beside the read data and the write strobes in every cycle, and `R_EXEC` only loads them.

The `R_EXEC` path left the reports, but every seed of run 46 found another bridge or engine path of four or five LUTs with about 5 ns of routing. On seed 1 the header field registers of the bridge were enabled by the state, the take and an 11-bit offset compare. On seed 2 the counter read multiplexer (`group_data`) was enabled by `state == R_DECODE`. On seed 3 the engine's `frame_ready` reached the hold register of the receive slice. Run 47 captures the bridge header fields by offset alone, as the engine already does, because the offset lies between 1 and 45 only in `R_HEADER` and moves only on a take. The address classes and the read data are formed in every cycle without the `R_DECODE` enable, because `op_word` holds still from `R_DECODE` until the op is stored.

The worst `clk` path of run 47 on seeds 1 and 2 is the clock enable of the engine's byte position counter, six LUTs from a one-hot state bit through the take and clear conditions (seed 1):

```
clk-to-q  0.46  0.46 Source u_engine.state_TRELLIS_FF_Q_1.Q
routing   0.78  1.24 Net u_engine.offset_clear_LUT4_Z_C_LUT4_C_Z_LUT4_Z_D[1] (58,48) -> (56,48)
routing   0.87  6.41 Net u_control.corr_link_up_LUT4_B_Z_LUT4_Z_C_TRELLIS_FF_Q_CE (56,44) -> (57,47)
1.71 ns logic, 4.70 ns routing
```

On seed 3 it is the MDIO read data capture in `eth_control` (four LUTs), which meets the target.

| Clock | Target | Run 45 (seeds 1, 2, 3) | Run 46 (seeds 1, 2, 3) | Run 47, final (seeds 1, 2, 3) |
|---|---|---|---|---|
| `clk` (sys) | 167 | 157.8, 168.6, 165.3 | 155.4, 157.6, 154.5 | 156.1, 169.8, 168.9 |
| `corr_rx_clk` | 167 | 209.9, 225.3, 221.9 | 222.5, 206.8, 222.5 | 209.6, 210.1, 214.2 |
| `host_rx_clk` | 167 | 162.8, 221.6, 215.4 | 208.6, 180.4, 212.0 | 195.9, 202.8, 195.7 |
| `core_clk` | 100 | 217.6, 234.5, 227.1 | 209.9, 202.1, 204.3 | 240.3, 218.3, 224.7 |

Run 47 uses 6,897 LUT4 sites, 5,603 flip-flops and 10 DP16KD (run 45: 6,838, 5,605 and 10).

### Not met or not checked

`clk` meets 167 MHz on seeds 2 and 3 of run 47 and misses on seed 1 (156.1 MHz). The receive clocks pass on every seed of runs 46 and 47. The next change would form the engine's offset clear and step conditions from registered state, so that the counter's enable is at most two LUTs deep. The whole-chip route has not been repeated with these changes, and hold is not reported by this flow.

## Fifth round, run 48

The whole-design route of commit 5971ac8 limits `sys_clk` (8 ns) on two Ethernet paths that are mostly routing, and run 47 left the engine's byte position enable as the worst out-of-context path. Run 48 changes all three. It was made on a copy of the working tree with the live `rtl/eth`, running `scripts/ooc/eth_ooc.sh` with `SEED=1` and `SEED=2` side by side on one core each, and `SEED=3` afterwards (`ETH_OOC_DIR=build/etht/r48_sS`).

```
seed 2  routing  6.00  6.46 Net programn_out_..._LUT4_Z_1_D[0] (45,25) -> (85,92)
seed 2  setup    0.00  8.58 Source programn_out_..._TRELLIS_FF_Q_1.CE
seed 1  routing  2.68  3.14 Net u_bridge.resp_last_flag_..._D[0] (37,73) -> (36,33)
seed 1  routing  2.84  6.18 Net u_bridge.u_table_fifo.wr_push (36,33) -> (37,76)
seed 1  setup    0.00  8.34 Source u_bridge.u_table_fifo.wr_push_..._TRELLIS_FF_Q.DI
```

The reboot timer is placed near the bridge, while `programn_out` is placed by its pin at the bottom edge. The pin register loaded `~(reboot | timer != 0)`, and the timer's enable used the same zero test, so four LUTs and a 6 ns wire lay between them. The timer is now 12 bits wide and counts down from 1,024 to -1. Its sign bit is the idle level of the pin, and the pin register loads that bit with no logic between. The pin falls one cycle later than before and the hold is still 1,025 cycles. The Ethernet testbench now counts the low cycles. It gave 1,025 on the old and the new RTL, and it failed with 1,024 when the timer was loaded with 1,023.

The bridge's table FIFO took its push from a register, but the FIFO's ready went straight into the `R_TABLE` logic and its word came from the op register, which probably pulled the FIFO's push gate 40 rows away from the full logic that it feeds. The bridge now writes the FIFO from a push register and a 57-bit word register loaded with it, and it registers the FIFO's ready and up flags before `R_TABLE` and `R_TWAIT` use them. A write that meets the core side going down is refused by the FIFO's own gate and answered busy from `R_TWAIT`, as before.

The engine's byte position enable was six LUTs deep. Yosys decodes a one-hot test such as `state != S_FINISH` as the OR of every other state bit, and the clear took three such tests through `abandon`. The clear now tests only `S_HEADER`, `S_SKIP` and `S_FINISH`, and it takes a receive cut from the cut register and a nonzero offset. The offset is nonzero in every frame state except an idle `S_HEADER` and zero in every other state except `S_FINISH`, so the clear falls in the same cycles as before. The enable is now three LUTs deep, counted on `synth_ecp5 -nowidelut` of `corr_packet_engine` alone with carry chains left out.

| Clock | Target | Run 47 (seeds 1, 2, 3) | Run 48 (seeds 1, 2, 3) |
|---|---|---|---|
| `clk` (sys) | 167 | 156.1, 169.8, 168.9 | 169.6, 169.4, 159.9 |
| `corr_rx_clk` | 167 | 209.6, 210.1, 214.2 | 185.1, 188.7, 212.5 |
| `host_rx_clk` | 167 | 195.9, 202.8, 195.7 | 210.5, 191.3, 182.9 |
| `core_clk` | 100 | 240.3, 218.3, 224.7 | 220.9, 208.9, 234.7 |

The worst `clk` path of seed 1 is now the flash controller's reply data capture (5.90 ns, four LUTs, 4.40 ns routing), and on seeds 2 and 3 it is the engine's output handshake (`out_free` through `go`) into a clock enable 26 rows away in the engine, four LUTs with 4.61 and 4.96 ns of routing (5.90 and 6.25 ns):

```
seed 3  clk-to-q  0.46  0.46 Source smp_ready_..._TRELLIS_FF_CE.Q
seed 3  logic     0.21  1.33 Source u_engine.out_free_LUT4_Z.F
seed 3  routing   2.12  5.37 Net u_engine.flight_open_..._LUT4_C_Z[1] (54,52) -> (59,26)
seed 3  setup     0.00  6.25 Source u_engine.same_seq_..._TRELLIS_FF_Q.CE
```

Run 48 uses 6,911 LUT4 sites, 5,663 flip-flops and 10 DP16KD (run 47: 6,897, 5,603 and 10). The 60 extra flip-flops are the table word, the two FIFO flags and the timer's sign bit.

### Not met or not checked

`clk` meets 167 MHz on seeds 1 and 2 of run 48 and misses on seed 3 (159.9 MHz), where nextpnr also exits with an error for the missed target. The next change would apply the effects of an emitted event a cycle after `go`, from a registered copy, so that the output handshake reaches only the valid bit. The whole-design route has not been repeated with these changes, so the two whole-design paths are judged only by their logic. The pin register now loads from one flip-flop, and no logic path runs between the bridge and the table FIFO. Hold is not reported by this flow.

## Sixth round, runs 49 and 50

Runs 49 and 50 were made on a copy of the working tree on top of commit f777ad4, running `scripts/ooc/eth_ooc.sh` with `SEED=1`, `2` and `3` side by side on one core each (`ETH_OOC_DIR=.../r49_sS` and `r50_sS`).

Run 49 takes the engine's output handshake off the clock enables. In run 48 the emission `go` (`emit_armed & out_free`) loaded the dump registers, the slot, the received count, the bitmap clearing and the next state directly, so the ingest's ready crossed four LUTs and a long wire into those enables. The emission now sets only the valid bit, the event pulses and a few registered copies of its effects, and the dump registers, the slot and the state load from the copies a cycle later. Every event takes one cycle more, which the row search hides when a packet starts a new dump. The same run carries two behaviour changes of the engine. A drop that finds the status queue full is counted in `STATUS_OVERFLOWS` instead of waiting for room, and the engine takes no byte in `S_HEADER` on its way to `S_LOST`.

On seed 1 of run 49 the worst path moved into the register bridge, from the core's `cfg_ready` through the wait-state decode into the restart of the 10-bit wait counter (6.09 ns, five LUTs). Run 50 lets the counter follow the wait a cycle late from a registered flag, and the end flag compares with one less, so the limit stays at 1,024 cycles and only the end flag sees `cfg_ready`.

```
run 48 seed 3  logic     0.21  1.33 Source u_engine.out_free_LUT4_Z.F
run 48 seed 3  setup     0.00  6.25 Source u_engine.same_seq_..._TRELLIS_FF_Q.CE
run 49 seed 1  setup     0.00  6.09 Source cfg_rvalid_..._CCU2C_S0_S1_..._TRELLIS_FF_Q_2.DI
run 50 seed 1  routing   1.54  6.29 Net flash_cs_n_TRELLIS_FF_Q_CE_..._LUT4_D_Z (61,44) -> (62,60)
run 50 seed 1  setup     0.00  6.29 Source flash_cs_n_..._TRELLIS_FF_Q.CE
               1.29 ns logic, 5.00 ns routing
```

| Clock | Target | Run 48 (seeds 1, 2, 3) | Run 49 (seeds 1, 2, 3) | Run 50 (seeds 1, 2, 3) |
|---|---|---|---|---|
| `clk` (sys) | 167 | 169.6, 169.4, 159.9 | 164.1, 169.6, 171.3 | 158.9, 174.2, 170.5 |
| `corr_rx_clk` | 167 | 185.1, 188.7, 212.5 | 207.6, 221.2, 202.1 | 221.1, 168.2, 209.2 |
| `host_rx_clk` | 167 | 210.5, 191.3, 182.9 | 167.1, 213.9, 189.6 | 219.4, 195.5, 216.8 |
| `core_clk` | 100 | 220.9, 208.9, 234.7 | 235.4, 245.9, 199.8 | 248.6, 227.7, 232.1 |

Run 50 uses 6,933 LUT4 sites, 5,700 flip-flops and 10 DP16KD (run 48: 6,911, 5,663 and 10). The extra flip-flops are the emission copies, the room flag, the wait flag and the 32-bit `STATUS_OVERFLOWS` counter.

### Not met or not checked

No engine path reaches the worst `clk` path of any seed of run 50. Seeds 2 and 3 meet every target. Seed 1 misses `clk` at 158.9 MHz on a path that starts and ends in the command sequence of the flash controller, four LUTs with 5.00 ns of routing into a clock enable, and nextpnr exits with an error for it. The worst engine paths left are the state decode into the payload set-up (run 49, seed 2, 5.90 ns) and the byte position enable (run 50, seed 3, 5.87 ns). The whole-design route has not been repeated with these changes, and hold is not reported by this flow.

## Run 51, the flash controller's gap count

Run 51 takes the gap count of the flash controller off the command loads. In run 50 the end of a
gap was decoded from the 7-bit count in the same cycle as the wide loads of the next command word
and chip select. A registered flag now marks the last gap cycle a cycle ahead. The other files are
those of run 50.

| Clock | Target | Run 50 (seeds 1, 2, 3) | Run 51 (seeds 1, 2, 3) |
|---|---|---|---|
| `clk` (sys) | 167 | 158.9, 174.2, 170.5 | 165.0, 173.2, 171.6 |
| `corr_rx_clk` | 167 | 221.1, 168.2, 209.2 | 219.2, 208.7, 209.8 |
| `host_rx_clk` | 167 | 219.4, 195.5, 216.8 | 195.4, 186.6, 194.7 |
| `core_clk` | 100 | 248.6, 227.7, 232.1 | 205.1, 216.4, 227.5 |

Run 51 uses 6,944 LUT4 sites, 5,701 flip-flops and 10 DP16KD. Seeds 2 and 3 meet every target.
Seed 1 misses `clk` at 165.0 MHz on a path in the register bridge, from an op register through the
MDIO word decode, the registered flash reply and the table FIFO's registered ready into a clock
enable of the op logic (6.06 ns, five LUTs, 4.56 ns of it routing). The third-faster target is
therefore met on two seeds but not on seed 1, and it stays a listed miss with this figure.

```
run 51 seed 1  clk-to-q  0.46  0.46 Source cfg_status_..._TRELLIS_FF_CE.Q (host_bridge.v:507)
run 51 seed 1  setup     0.00  6.06 Source cfg_status_..._TRELLIS_FF_Q_1.CE (host_bridge.v:507)
               1.50 ns logic, 4.56 ns routing
```

## Release 1.1: header version 2, 264 antennas and the 16 KiB correlator FIFO

The packet engine takes header version 2 and 264 antennas, the correlator receive FIFO grows to
16 KiB (6 more DP16KD, 16 in all) and the bitmap is cleared through both RAM ports. Commit c168871
enables the header field registers from a one-hot copy of the byte position and loads the event
word in every state. Commit 9fb6dc2 runs the row compare every cycle. Target 167 MHz for `clk`.

| Run | `clk` | `corr_rx` | `host_rx` | core |
|---|---|---|---|---|
| before, seed 1 | 182.5 | 217.9 | 196.4 | 234.5 |
| before, seed 2 | 154.5 | 207.8 | 214.0 | 193.0 |
| 9fb6dc2, seed 1 | 170.2 | 199.5 | 212.4 | 212.8 |
| 9fb6dc2, seed 2 | 166.4 | 203.1 | 184.5 | 214.4 |
| 9fb6dc2, seed 3 | 163.1 | 195.0 | 211.7 | 229.1 |

Seed 1 meets the target. Seeds 2 and 3 miss on the register bridge's op logic (`cfg_ready` and the
flash reply into the ready register of the table FIFO, five LUTs with about 4.5 ns of routing), the
path of run 51, which no release 1.1 change touched. LUT4 went from 6,969 to 7,071 and FF from 5,701
to 5,818 on seed 1. The status path of the drop-rule changes (status words popped after the MAC) and
the `REQUESTS_DROPPED` counter came later and have not been run out of context.

## Release 1.1 after the defect mends, commit 56d7498

`scripts/ooc/eth_ooc.sh` with `SEED` 1, 2 and 3 on the RTL of release commit 3346967 (commit 56d7498
adds only a testbench change), against 167 MHz for `clk`. The mends add the engine's drop outputs
to the dump record, the overflow count of the status queue, the kept current dump of the packet
engine, the FCS rule of `mac_rx`, op codes 2 and 3 in the bridge and the flash status poll after
reset. LUT4 4,371 and FF 5,716 in synthesis.

| Seed | `clk` | `corr_rx` | `host_rx` | core | Worst `clk` path |
|---|---|---|---|---|---|
| 1 | 161.9 | 197.3 | 184.9 | 226.8 | `cfg_ready` op logic into a clock enable, 4.68 ns routing |
| 2 | 148.9 | 199.2 | 221.0 | 254.0 | `cfg_ready` op logic, 5.22 ns routing |
| 3 | 155.0 | 205.8 | 189.1 | 232.6 | the image output's `core_drop_step`, 1.86 ns logic and 4.60 ns routing |

`clk` misses the target on every seed, against 170.2, 166.4 and 163.1 MHz on commit 9fb6dc2. Two of
the three worst paths are the op logic of run 51, to which the op-code mend adds a term, and
the third is the image output's drop step, which now counts a full queue as an overflow. In the
whole image `sys_clk` reaches 125.8 to 137.7 MHz on seeds 1, 3 and 4 of run 19, whose worst paths
lie in the SDRAM subsystem and the dump records, not here.

## Timing of the op decode and the drop step, commit 6eae48c

Before the release 1.1 defect mends (commit 0d32ec4) `clk` reached 167.5, 159.3 and 174.6 MHz on
seeds 1, 2 and 3, and a mend must not leave the Ethernet logic slower than that. Commit 3346967
gave 161.9, 148.9 and 155.0 MHz. `scripts/ooc/eth_ooc.sh` on commit d96e3c1 gave 165.8, 148.1 and
169.1 MHz, and there the worst paths had moved from the bridge's op logic and the drop step to the
packet engine (seeds 1 and 3) and the MDIO divider (seed 2). Every path was four or five LUTs deep
with 4.4 to 5.5 ns of routing, so the fix takes a level or two off each cone that reached the
top of the report on d96e3c1 or on one of the working-tree runs in between.

```
d96e3c1 seed 2  clk-to-q  0.46  0.46 Source u_bridge.mdio_port_..._CCU2C_B1_B0_TRELLIS_FF_Q.Q
d96e3c1 seed 2  routing   2.33  4.71 Net u_bridge.mdio_port_TRELLIS_FF_DI_CE[1] (52,30) -> (69,19)
d96e3c1 seed 2  setup     0.00  6.75 Source u_bridge.mdio_port_..._CCU2C_COUT_A0_TRELLIS_FF_Q_2.CE
                1.29 ns logic, 5.46 ns routing
6eae48c seed 1  setup     0.00  5.74 Source engine_drop_room_..._TRELLIS_FF_Q.DI
                1.50 ns logic, 4.24 ns routing
```

The changes are meant to keep the behaviour at every port cycle for cycle. No equivalence check
was run, and the tests listed below pass.

| Unit | Change |
|---|---|
| `image_output` | The first and last drop steps are flags of their own, so the port's ready, the drop step's exit and the status queue's push no longer decode the 3-bit step. The overflow pulse is formed from a flag of a nonzero debt instead of the sum, and a queue count that does not move keeps its flags. |
| `host_bridge` | The state after `R_EXEC` is chosen from flags, so every transition is a constant and synthesis encodes the state one-hot. The response bytes are stepped outside the state case, because `resp_valid` is set only in `R_SEND`. The range checks of the data word use a zero flag of each byte, formed as the byte is shifted in. |
| `eth_control` | The MDIO divider's two compares are registered a cycle ahead. |
| `flash_ctrl` | A read loads its word alone, and a flag zeroes the reply after any other answer, so the 32 data registers no longer see the reply decode. |
| `corr_packet_engine` | The q of the next column and the last row of the table build are formed a cycle ahead, and a cut in `S_PAYLOAD` notes the link loss without the state tests of `abandon`. |

| Seed | Commit | `clk` | `corr_rx` | `host_rx` | core | Worst `clk` path |
|---|---|---|---|---|---|---|
| 1 | d96e3c1 | 165.8 | 218.5 | 182.4 | 244.7 | engine payload handshake into `q_index`, five LUTs, 6.03 ns |
| 2 | d96e3c1 | 148.1 | 216.3 | 205.0 | 262.4 | MDIO divider into the shift enable, four LUTs, 6.75 ns |
| 3 | d96e3c1 | 169.1 | 206.0 | 221.4 | 231.7 | engine state logic into a state bit, five LUTs, 5.91 ns |
| 1 | 6eae48c | 174.1 | 189.1 | 207.7 | 244.9 | engine state logic into a main-block register, five LUTs, 5.74 ns |
| 2 | 6eae48c | 182.3 | 222.1 | 222.5 | 206.2 | bridge read data, a counter into `group_data`, four LUTs, 5.48 ns |
| 3 | 6eae48c | 179.5 | 195.8 | 220.0 | 230.4 | bridge word class from `op_word` through a carry chain, 5.57 ns |

`clk` now meets 167 MHz on every seed and is above the figures of commit 0d32ec4 on each of them.
The receive clocks and `core_clk` meet their targets, and nextpnr exits with status 0 on all three
seeds. Synthesis gives 4,344 LUT4 and 5,739 flip-flops (d96e3c1: 4,380 and 5,716), and placement
uses 6,990 LUT4 sites (d96e3c1: 7,064) and 16 DP16KD. Most of the 23 extra flip-flops are the
one-hot bridge state (15 bits instead of 4) and the engine's next q.

The figures come from `scripts/ooc/eth_ooc.sh` with `SEED` 1, 2 and 3 run side by side on an
export of commit 6eae48c, and those of d96e3c1 from the same script on its own export. On commit
6eae48c these targets pass: `eth-lint`, `eth-smoke`, `unit-tests-eth`, `unit-tests-eth-trains`,
`lint-top`, `top-sim-table-opcodes`, `top-sim-status-overflow`, `top-sim-host-port`,
`top-sim-host-meetings`, `top-sim-mends-status` (the link-down and staging drop cases),
`top-sim-status-word` and `top-sim-status-worst`.

### Not met or not checked

The working-tree runs before the final one showed how far these paths move with small changes.
With only part of the changes, `clk` on seed 3 ranged from 155.6 to 177.6 MHz, so the margins above
hold for this netlist and not for later changes. The worst paths left are still four or five LUTs
with over 4 ns of routing, in the engine's state logic and the bridge's op decode. The whole-design
route has not been repeated with these changes, seeds other than 1 to 3 were not run, and hold is
not reported by this flow.

## The shared FIFO cell's new options, commit fb4dfc8

Commit 8727d29 gives `async_fifo` two options for the ingest (`LEVEL_READY`, `SPLIT_EMPTY`) and
moves the default write ready and empty compares into generate branches. No Ethernet RTL changed,
and the default logic of the cell is the same, but synthesis of the Ethernet side no longer gives
the same netlist. `scripts/ooc/eth_ooc.sh` with `SEED` 1, 2 and 3 side by side on the tree of
commit fb4dfc8 (RTL of bd4b778):

| Seed | Commit | `clk` | `corr_rx` | `host_rx` | core |
|---|---|---|---|---|---|
| 1 | 6eae48c | 174.1 | 189.1 | 207.7 | 244.9 |
| 2 | 6eae48c | 182.3 | 222.1 | 222.5 | 206.2 |
| 3 | 6eae48c | 179.5 | 195.8 | 220.0 | 230.4 |
| 1 | fb4dfc8 | 177.0 | 215.8 | 194.9 | 237.7 |
| 2 | fb4dfc8 | 173.8 | 204.4 | 191.8 | 233.3 |
| 3 | fb4dfc8 | 174.1 | 207.3 | 203.5 | 236.7 |

Every clock meets its target on every seed, but `clk` is 8.5 and 5.4 MHz slower on seeds 2 and 3
than on 6eae48c. Placement uses 6,967 LUT4 sites and 5,739 flip-flops (6eae48c: 6,990 and 5,739).
A trial copy of the cell that kept the default path in the text of 13d808e and added the options
around it gave 173.6 MHz for `clk` on seed 1, so it did not restore the netlist either, and it
slowed the ingest's `core_clk` to 111.2, 118.4 and 110.5 MHz. It was not kept.

## The image output's first-read flag, commit 239c0df

Commit 239c0df adds one register to `image_output` (`req_first`, set with the first read of an
image and cleared when the port takes it) and an output port for it through `eth_core` and
`eth_subsystem`. `scripts/ooc/eth_ooc.sh` with `SEED` 1, 2 and 3 side by side on the working tree
of 239c0df, whose synthesized `eth_core` netlist is byte for byte that of the commit (the only later
change to these files is inside a simulation check):

| Seed | Commit | `clk` | `corr_rx` | `host_rx` | core |
|---|---|---|---|---|---|
| 1 | fb4dfc8 | 177.0 | 215.8 | 194.9 | 237.7 |
| 2 | fb4dfc8 | 173.8 | 204.4 | 191.8 | 233.3 |
| 3 | fb4dfc8 | 174.1 | 207.3 | 203.5 | 236.7 |
| 1 | 239c0df | 164.8 | 191.1 | 200.0 | 198.9 |
| 2 | 239c0df | 175.9 | 209.0 | 204.0 | 234.4 |
| 3 | 239c0df | 184.9 | 208.0 | 217.8 | 247.8 |

`clk` misses 167 MHz on seed 1, by 2.2 MHz, and is 12.2 MHz below fb4dfc8 there; seeds 2 and 3 are
faster than before. The worst path of seed 1 does not pass the new register: it runs from the
bridge's `resp_valid` through the response handshake and the last-byte flag into the bridge's
state, five LUTs with 4.57 ns of routing (6.07 ns). Seed 2 ends in the engine's search logic
(5.68 ns) and seed 3 starts at the engine's packet index (5.41 ns). Placement uses 6,936 LUT4
sites and 5,740 flip-flops (fb4dfc8: 6,967 and 5,739). No change was made for seed 1.
