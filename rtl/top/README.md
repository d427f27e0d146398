# Top level

`castle_img_top` holds the pins, the PLL, the reset synchronizers and the I/O cells. Everything behind them is in `castle_img_core`, which connects the Ethernet subsystem, the ingest, the SDRAM controllers, the gridder and the FFT, and adapts their interfaces where they differ. The build targets are in `mk/top.mk` and the testbench is in `tests/top`.

## Clocks and resets

`castle_pll` makes every internal clock from `clk25_in`. Both PHYs are held in reset for 10 ms after configuration by a timer without reset, so that no later reset of the FPGA takes the links down and the status frames sent after it reach the host. The image output starts no frame while the host link is down. The phase of `sdram_capture_clk` (45 degrees, `CAPTURE_CPHASE` 3 and `CAPTURE_FPHASE` 6) and the SDRAM read latency of 5 cycles (`READ_LATENCY` of `sdram_top`) belong together and must be changed together.

A low `board_reset_n` or a PLL without lock asserts the reset of every domain at once. `sys_clk` and `core_clk` are released by their own `reset_sync`, and the two receive domains by the synchronizers inside the Ethernet subsystem. Inside `castle_img_core` the `core_clk` reset is registered once more for each unit (ingest, FFT, SDRAM client ports, image output queue and the core's own hand-off logic), and `grid_top` does the same for its scheduler, its readout and each lane. The `sys_clk` reset gets the same treatment, with one copy each for the Ethernet subsystem, the ingest's sys side, the SDRAM ports and arbiter, and the core's dump record and crossings. `sdram_top` copies the ports' reset once more for each controller and for the pin registers of each SDRAM I/O bank (`bank7_reset` and `bank6_reset` for the command and data pins of SDRAM A, `bank2_reset` and `bank3_reset` for SDRAM B). The copies carry `(* keep *)` on their processes, because yosys would otherwise merge them back into one net that spans the die. Every `core_clk` unit enters and leaves reset one cycle after the synchronizer. The `sys_clk` copies are set asynchronously, so the units enter reset at once, and they are released one cycle after the synchronizer, two cycles for the SDRAM controllers and pin registers. `make check-reset-banks` reads the synthesized netlist and fails if one reset net drives the pin registers of more than one SDRAM I/O bank. A write to the `RESET` register resets each selected domain alone. The top level holds that domain's asynchronous reset for 16 `sys_clk` cycles with a timer that only the board and lock reset clear, so a reset of `sys_clk` does not cut its own request short.

## I/O cells

| Pins | Cell | Clock |
|---|---|---|
| RGMII RXD, RX_CTL | IDDRX1F in `rgmii_rx` | receive clock of the PHY |
| RGMII TXD, TX_CTL, TXC | ODDRX1F in `rgmii_tx` | `sys_clk`, TXC on `tx_clk90` |
| `sdram_*_clk` | ODDRX1F, D0 = 0 and D1 = 1 | `sdram_forward_clk`, 15 degrees ahead of `sys_clk` |
| `sdram_*_ras_n`, `cas_n`, `we_n`, `ba`, `addr`, `dqm` | output register of the PIO | `sys_clk` |
| `sdram_*_dq` | BB with output, tristate and input registers of the PIO | `sys_clk` |
| `corr_mdio`, `host_mdio` | BB | |
| flash clock | USRMCLK, from the flash controller | `sys_clk` |

Every SDRAM register that meets a pin carries `syn_useioff` and loads from a fabric pin stage of its own with no logic between. `make pack-top` fails unless nextpnr has packed every one of them, 106 pins in all, and both SDRAM clock cells into the I/O logic. The DQ input registers capture the read data on `sys_clk`, and the fabric register behind each of them is placed by its pad by `constraints/floorplan.py`.

The flash controller is part of the Ethernet subsystem. Its clock leaves through `USRMCLK` to the configuration clock pin, and `flash_wp_n` and `flash_hold_n` are held high. The register bridge serves the flash window itself, and the core answers every other access on the register bus beyond the bridge with status 3, because no unit sits there.

## SDRAM read timing

The read data is captured by the DQ input registers on `sys_clk`, and the controller takes word 0 of a READ `READ_LATENCY` cycles after the command leaves its register. The budget, with the device and board figures it assumes, is in the SDRAM section of `doc/clocking.rst`.

The testbench models the device's read timing. At each rising edge of the SDRAM clock pin it asks the device model for the word of the next edge, drives it d + tAC later and replaces it with a corrupted value d + tOH after the next edge. It checks every capture edge during a burst against the valid window and prints the smallest setup and hold margins. You can move the round trip with `--sdram-round-trip-ns`.

## Connections between the units

| Path | How it is connected |
|---|---|
| Sample stream, packet engine to ingest | Connected directly. The dump start beat is {bank, timestamp, seq}, with the sequence number in the low 32 bits as in every other beat. |
| Calibration bank | Taken from bit 80 of the dump start beat and given to the ingest as `active_bank` in the cycle the beat is offered, because the ingest samples it when it accepts the beat. It is held until the next beat. |
| Table writes | The bridge delivers them on `core_clk`. Kernel writes go to the gridder configuration port and report a refusal from it, correction writes go to the FFT, and calibration writes cross back to `sys_clk` through two FIFOs to the ingest, whose status is returned to the bridge. |
| Bank copy | `core_bank_copy_done` rises once the bridge requests the copy and the ingest no longer reports `commit_busy`. |
| Channel shifts | Before the gridder is offered a dump, the 32 shifts of the dump's region are copied from the ingest into the scheduler's shift table. |
| Image buffers | The dump's region is the buffer of its images. A dump is held back while its buffer still has images to come from the FFT, images queued at the image output, or an image that the output is reading back. The sys side follows the output's reads on SDRAM port 5 and reports the end of each image per buffer, because the image output's own done pulse cannot tell an image taken before a core reset from one taken after it. |
| Image header | Timestamp and calibration bank come from a table of the last four dump start beats. The flags are {bank, `fft_sat`, `grid_sat`}. The exponent gets the term s_c - 6 of the channel, which the column pass leaves out, and is limited to 127. The table lookup and the exponent sum are registered, starting from a registered copy of the FFT's `image_seq`, so an image is passed on no earlier than its fourth cycle of `image_valid`. |
| Drops | The packet engine's drops, the ingest's drops and the core's own pass through the dump record below, which sends the first drop of each dump to the image output's status queue on `sys_clk`. An engine drop keeps its 64-bit timestamp, and the others get the timestamp of the dump start. The ingest's drops with reasons 1 to 3 are its copies of engine aborts and are discarded. |
| `CORR_HEADROOM` | The low eight bits of the settings word, the whole register, are held for the column pass. |
| `GRID_LIMIT_US` | Sent to `core_clk` through a handshake that starts again as soon as each transfer ends, so the core copy follows a change within a few cycles. The copy has no reset and starts at 125,000. |
| Image events | An image goes to the image output only when every image given to it before has started to leave (its first burst read on port 5, reported back to `core_clk`). At most one image therefore waits in the output's queue. |
| FFT abort | `abort`, `abort_seq` and `abort_busy` of `fft_top`. The abort is a one-cycle pulse, given only while `abort_busy` is low. |

## Grid limit

Both waits of a dump in the core are timed in microseconds against `GRID_LIMIT_US`. `us_timer` (`rtl/common/us_timer.v`) toggles `us_level` every 125 `sys_clk` cycles, passes it through `sync_bit` and gives `us_tick` for one `core_clk` cycle on each change of the level. Every timer counts `us_tick` in 21 bits, stops at 2^20 and drops the dump once its count exceeds `GRID_LIMIT_US`. A one-cycle pulse from `sys_clk` is not used, because a `core_clk` edge can miss it.

A binned dump is timed from the moment its binning completed. The ingest reports each region that holds a binned dump (`binned_regions`), offered or not, and the core keeps the age of each. When the ingest offers a region, the wait timer starts from that region's age, so a dump that waited behind the other binned region is timed from when it was ready, and one that is already past the limit is dropped as soon as it is offered. The timer follows the offered region, because the ingest keeps offering the older binned region until it is taken, returned or lost, and the offer drops for a cycle whenever the scheduler returns the other region. When the limit is reached, the offer to the scheduler is withdrawn in the same cycle. The offer passes through one gate, whose enable is a register that is closed in every cycle in which the offer must be withdrawn and opens at most one cycle late. A hand-off that the scheduler started in the cycle before still wins. Otherwise the drop is decided in the cycle after the limit is seen, the region is returned through `region_free_valid` and the dump is dropped with reason 7. The offer stays closed between the two cycles, and an expired offer never starts a shift copy. The scheduler's returns and these share one registered port, and a return for reason 7 waits a cycle when both fall in one cycle. A reason 7 drop and a reason 9 abort never share a cycle. The abort waits while a drop is being raised, and a drop is not decided in the cycle in which the abort fires.

A dump that the scheduler took is timed from the hand-off until the scheduler returns its region. When the limit is reached, the core stops all hand-offs and image passing, and consumes and discards every image of the dump that the FFT presents. The abort fires once no image waits at the output without having started and `abort_busy` is low, however far the dump has got. The core then pulses `grid_abort` (only if the scheduler still holds the dump) and the FFT's `abort`, clears the dump's count of images to come and sends the reason 9 drop. The dump record holds that drop's frame while an image of the dump is leaving, as the section on core resets below describes. The FFT discards the dump's band words from then on. The scheduler keeps the bands of consecutive dumps in one queue and an abandon flushes all of it, so it holds the request until every band that was queued or being read out when it took the dump has gone to the FFT, and grids on in between. A `sys_clk` reset or a core reset before the abort fires cancels it, and the reset's own reason is sent instead. The core sees the scheduler's returns and its `grid_aborted` a cycle late, and a return seen in the same cycle as the limit masks the limit, so a dump whose region has come back is never abandoned.

Reasons 7 and 9 cross to `sys_clk` through a FIFO of four entries and enter the dump record like a drop from the ingest. The engine's drops go first, then the ingest's, then these.

## Registered inputs from other units

The scheduler, the readout, the ingest, the FFT and the image output are placed apart on the die. The paths below crossed from one of them through more than one LUT of the core or the scheduler, and each now meets a register first. The table gives what each change costs in cycles. Other inputs from the ingest still reach the hand-off state through one or two LUTs (`binned_valid` into the start of the shift copy, `binned_region` into the buffer check).

| Path | Register | Cycles |
|---|---|---|
| Offer to the scheduler | `offer_open`, the gate in front of `binned_valid` | opens at most one cycle late, closes on time |
| Scheduler accept | `idle` and `ready_idle` in `grid_scheduler`, decoded from the next state, with a separate accept gate for `binned_ready` | none, the hand-off happens in the same cycle as before |
| Reason 7 drop | `drop_due` from `binned_valid`, `binned_ready` and the timer, with the sequence number and region of that cycle | the drop, its event and the region return act one cycle later |
| Image buffer of a band | `dump_slot`, the compare of `bs_seq` with the buffer's sequence number | none at the FFT, because `bs_seq` settles two cycles before the band header |
| Image release | `fft_image_ready` from a register set when the image output takes an image or the core discards one | the FFT leaves its image one cycle later |
| End of gridding | `free_seen`, `free_seen_region` and `aborted_seen`, copies of the scheduler's return and abort | `holding`, `abandon_holding` and the count of images to come are cleared one cycle later |

The scheduler's idle flags must follow its state exactly, and the gridder smoke test checks in every cycle that both equal `main_state == M_IDLE` and that `binned_ready` only rises with an offer present.

## Core reset and dumps in flight

A reset of `core_clk` alone clears the ingest, the gridder, the FFT and the image event queue of the image output, so every dump that the core holds is lost together with its queued images. The image output itself and its SDRAM port run on `sys_clk`, so an image that has started to leave is always sent whole. `castle_img_core` keeps a record of the last eight dumps on `sys_clk`, which the core reset does not clear, and sends one status frame with reason 8 for each dump that the reset has taken.

| Field | Source |
|---|---|
| Sequence number and timestamp | dump start beat accepted by the ingest |
| Ended | dump complete or abort beat accepted by the ingest |
| Images started | first burst read of each image on SDRAM port 5, with the buffer matched to the dump at its hand-off to the gridder |
| State | free, open, owed or closed |

A record opens at the dump start and becomes free once the last of the dump's 32 images has left the MAC. The first drop of the dump that reaches an open record closes it and sends the dump's only status frame, and any later drop of the dump is discarded. Once all 32 have started to leave, a core reset no longer makes the record owe a frame, because the image output runs on `sys_clk` and sends that image whole, and a drop of the dump is discarded. When the core reset ends, every open record whose last beat had already been accepted by the ingest is owed a status frame with reason 8, and these frames are sent ahead of any further drop from the ingest. Each record keeps the reason of the frame that it owes or has sent. The images of such a dump that had started to leave before the reset are sent whole, and no other image of it is sent, because none survives in the core. The host therefore receives between 0 and 31 whole images of the dump and exactly one status frame, and never a partial image.

The image output picks status frames ahead of image frames, so a record must not let its frame go while an image of its dump is leaving. Each record notes an image (`image_out`) from the cycle in which its start is matched to the record until `image_sent`. A drop, or the end of a core reset, that finds such an image keeps its reason and marks the record `closing`, and the record owes the frame once the image has left. Later drops of the dump are discarded meanwhile. At most one image leaves at a time, so a frame is held for one image time at most, and neither the status queue nor the image output waits on the record. An image start takes five `sys_clk` cycles to reach its record, so a drop step and the end of a core reset wait while a start is in those cycles (`image_matching`). The image output flags the first read of an image from a register (`img_req_first`), and a drop step also waits in the cycle after that read is offered, taken or not, so that the step never falls in the cycle of the start register.

A dump whose last beat had not reached the ingest when the reset began stays open. When that beat arrives, the ingest drops the dump with reason 8, or the packet engine aborts it with its own reason 1 to 3. Whichever drop reaches the record first closes it, and any drop for a record that is owed or closed is discarded, so no dump gets a second frame. The abort beat itself only marks the record ended, because the engine's drop may reach the record a few cycles after the ingest has taken the beat.

The image output may still be reading an image that it took before the reset. Its buffer stays held until that read ends, and the end is not reported to the core, whose image counts start again at zero.

The record works in registered steps, so that no sys path runs through a sequence compare, a pick and a multiplexer in one cycle. The pick of a record for a new dump takes three registered steps (the state of each record, the first free and the first reusable record, the pick), so a dump start uses a pick that is three cycles old. Only a dump start takes a record out of the free state, or out of the closed state once its status word has settled, and dump starts are a packet header apart, so the pick has always seen the last record taken. The pick also skips a closed record whose status word is still in flight, and the record of the latest dump, whose engine drop can arrive a few cycles after the next dump start. A simulation check stops the testbench if a dump start ever finds its pick no longer free or closed, or finds no record. Each sequence number is compared byte by byte in one cycle and the bytes are combined in the next, so the record acts on an end beat three cycles after the ingest takes it and on an image start four cycles after its first read.

A held drop is compared with the records over three cycles, and each record registers whether the drop would close it or be kept for a leaving image. The drop step is decided from these registers and a registered summary of them, and each record acts on the step a cycle later from a register of its own, as it does on the pick of an owed word. No record register is therefore loaded through the step logic. The step waits while an image start is matched and for one cycle after, because the decision is made on record state that is one cycle old. The status word of a drop is formed in the cycle after the step and offered to the image output from a register.

Two staging regions and two image buffers allow at most four open dumps, plus one whose last image leaves from a buffer that a new dump has already taken, and one for the few cycles until the ingest drops it for overrun. No drop waits for room in the status queue, so the records of dropped dumps are closed within a few cycles and every dump start finds a record.

The engine's drops wait in a buffer of four entries without reset, and an entry leaves it only when the record decides on it. A drop for an open record closes it, and a drop that finds no record belongs to a dump that the ingest never saw start (a new dump with a wrong antenna count, or the dump in flight at a `sys_clk` reset), so both are sent. Its word goes straight into the status queue with the engine's own timestamp from registers without reset, while at least three entries are free, and is counted in `STATUS_OVERFLOWS` otherwise. The engine sees room in the buffer while at most one entry is taken, and it counts a drop that finds no room in `STATUS_OVERFLOWS` as well, which the decision rate of the record leaves for faults only.

The record offers its other words one at a time to the image output on `sys_clk` and keeps the record of that word marked until the image output takes it. A `sys_clk` reset before then makes the record owe the frame again. The steps that add the upper timestamp bits and the status queue behind them have no reset, and the port is closed while the reset is held, so a word that the image output has taken is sent exactly once. The image output pushes the word when its registered room flag shows a free entry and counts it in `STATUS_OVERFLOWS` otherwise, so the record is never held by a full queue. No crossing lies on the path, so a core reset never loses or repeats a status frame.

The image output takes an entry off its status queue only in the cycle in which the MAC hands the frame's last FCS byte to the output registers of the pins, and it ends an image at the same point of its last frame. A `sys_clk` reset before that cuts the frame, and the entry stays at the head of the queue and is sent again whole after the reset. Image frames are not picked while a status entry is queued, so status frames keep their place ahead of images.

## Reset of `sys_clk`

The record's state, its end flag, its image count and its marks of a word in flight have no reset at all and start at zero from configuration. A board or lock reset asserts the `sys_clk` reset together with every other domain, so the record reports the dumps that it loses exactly as a `sys_clk` reset alone does, and the core reset that comes with it finds them already owed. While a `sys_clk` reset is held and in the cycle after it, every open record whose last beat the ingest had taken is owed a frame with reason 4, and the open record of the dump that was still arriving stays open for the packet engine, which reports that dump from its own registers or from the drop that it had raised before the reset. A record whose frame was in flight is owed again, and one that held its frame for a leaving image is owed reason 4, because the reset cuts that image. A later drop of these dumps by the ingest is discarded. The core sees the reset as its SDRAM ports going down, and it cancels a pending abort and clears its image counts.

The sequence number of the last start, complete or abort beat offered to the ingest, and whether it was a complete beat that the ingest took, are kept in registers without a `sys_clk` reset. A dump whose complete beat the ingest took in the last cycle before the reset is therefore owed a frame with reason 4 even though the record's own end check was cleared. The packet engine keeps a completed dump in flight until the ingest takes its complete beat, so every dump is reported by one of the two, and the record discards the second drop where both raise one.

## Testbench

`tests/top/tb_top.cpp` runs `tb_top`, a wrapper of `castle_img_top` with a shortened PHY reset, in Verilator. Two RGMII PHY models drive the receive pins with clocks that are 60 ppm fast and 45 ppm slow and wander by 20 ppm and 15 ppm, and decode the frames on the transmit pins. Two SDRAM device models check every command against the device timing. The testbench sends the host frames of a case made by `model.gen` one at a time, each after the response to the last, then the correlator frames at line rate. It compares every image with the model bit for bit and checks the exponent, the flags, the 250 ms latency from the dump's last packet, every status frame and its reason, and that nothing expected is missing. An image that stops before its 128th frame fails the run. So does a status frame, other than reason 4, that arrives while an image of its dump has started and not all of its 128 frames are in. It ends with a line such as `tb: 130 passed, 0 failed`.

| Option | Default | Meaning |
|---|---|---|
| `--case DIR` | | case directory with `expected/meta.txt` |
| `--max-ms T` | 200 | simulated time limit |
| `--dump-period-ms P` | 0 | start a dump no earlier than P after the start of the one before |
| `--dump-gap-us G` | 50 | idle time between two dumps on the correlator link |
| `--corr-ppm`, `--host-ppm` | 60, -45 | PHY clock offsets |
| `--sdram-round-trip-ns D` | 5.0 | read data round trip |
| `--sdram-tac-ns`, `--sdram-toh-ns` | 5.4, 2.5 | device read timing |
| `--reset N:BITS` | | write BITS to `RESET` once N correlator frames have been sent |
| `--reset-at-ms T:BITS` | | write BITS to `RESET` at simulated time T |
| `--expect-drop SEQ:REASON` | | expect dump SEQ to be dropped with REASON. Images of it that arrive must be whole and exact, and fewer than 32. |

`tests/top/meta_to_txt.py` turns `expected/meta.json` into `expected/meta.txt`, with one line `image SEQ CHANNEL EXPONENT FLAGS` per image and `drop SEQ REASON` per dropped dump.

## Verification

| Target | Content |
|---|---|
| `make lint-top` | Verilator `-Wall` on the whole design with the simulation models |
| `make synth-top` | `synth_ecp5 -nowidelut`, netlist in `build/top/castle_img_top.json`, utilisation from `tests/top/utilisation.py` |
| `make check-reset-banks` | every reset net of the SDRAM pin registers in the synthesized netlist stays inside one I/O bank (`scripts/check_reset_banks.py`, which also reads a packed or routed nextpnr netlist) |
| `make pack-top` | `nextpnr-ecp5 --pack-only` with the LPF, utilisation and I/O register count from `tests/top/pack_report.py` |
| `make top-sim` | 8 antennas, 2 dumps, every image compared bit for bit with the model, then `top-sim-faults` |
| `make top-sim-faults` | the testbench must fail on a changed expected pixel and on read data that arrives 8 ns after the clock |
| `make top-sim-resets` | the core, correlator receive and host receive domains each reset alone while dump 1 arrives, and dump 2 imaged bit-exactly |
| `make top-sim-reset-images` | core reset 6 ms into three dumps 5 ms apart, while dump 1 leaves with its other images queued and dump 2 is gridded. Dumps 1 and 2 are dropped with reason 8 and dump 3 is imaged bit-exactly. |
| `make top-sim-core-reset-leaving` | core reset 300 us into image 3 of a dump. The image arrives whole, and the reason 8 frame follows its last frame. |
| `make top-sim-review` | the design review cases with all visibilities in one band, half-cell v and a lost and a duplicate packet |
| `make top-sim-full` | one 256-antenna dump at line rate (`TOP_FULL_DUMPS=16` for sixteen) |
