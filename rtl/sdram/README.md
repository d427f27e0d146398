# SDRAM controllers and arbiter

The SDRAM side serves six client ports from two 32 MiB SDR SDRAMs (4 banks x 4,096 rows x 512 columns x 32 bits, CL3, burst length 8) at 125 MHz. Every transfer is one full 8-word burst (32 bytes). Consecutive 2 KiB blocks alternate between device A and device B and rotate through the four banks of each device, so a client streaming through memory uses both devices evenly. `sdram_top` contains one `sdram_client_port` per client, the `sdram_arbiter`, and one `sdram_ctrl` and one `sdram_capture` per device. The shared `sync_bit` cell comes from `rtl/common`. The client crossings use the private `sdram_fifo`, because it reports its fill level on both sides, which the 8-word write check and the read space reservation need. The write data FIFO instantiates its DP16KD with the output register on (`OUTPUT_REGISTER`), because yosys does not map a register into it, and simulation uses the inferred memory with the same two-cycle read. The read data FIFOs use the same primitive with its output register, but read ahead (`READ_AHEAD`). The memory reads the entry at the next read pointer in every cycle, and the output register loads only when a word is taken, so `rdata` and `rdata_valid` keep the timing of a plain one-cycle read and `rdata` holds the last word between reads. The client therefore sees the EBR output register directly, with no LUT between. The memory can read an entry while it is being written, and that word is never loaded, because the write pointer that makes the entry readable takes three client cycles to cross. In simulation each read data FIFO compares its output in every cycle with a plain read of the same entry and stops on a difference. Its read side also gives registered flags for at least 1, 8 and 10 entries, each taken from the sign of the synchronised write pointer minus a mark kept that far ahead of the read pointer, and a simulation assertion checks them against the count.

## Parameters of `sdram_top`

| Parameter | Default | Meaning |
|---|---|---|
| `PORT_READ` | `6'b101010` | ports built with a read data FIFO |
| `PORT_WRITE` | `6'b010101` | ports built with a write data FIFO |
| `PORT_SYS_CLOCK` | `6'b100000` | ports whose client side runs on `sys_clk` |
| `URGENT_PORTS` | `6'b000101` | ports of the urgent arbitration class |
| `URGENT_STREAK` | 4 | urgent grants in a row before a waiting ordinary port is served |
| `DATA_ADDR_BITS` | 9 | data FIFO depth of 512 words, one EBR |
| `COUNTER_BITS` | 24 | width of each status counter, which wraps after 134 ms at 125 MHz |
| `INIT_WAIT` | 25,000 | power-up wait in `sys_clk` cycles |
| `REFRESH_INTERVAL` | 1,860 | refresh timer reload, one refresh per 1,861 cycles |
| `T_RCD` | 3 | ACTIVE to READ or WRITE in cycles |
| `READ_LATENCY` | 5 | cycles from READ on the pins to word 0 at the capture output, one less than from the pin stage |

## Address map

A client gives a 21-bit burst address `a[20:0]` in 32-byte units over 64 MiB.

| Field | Bits | Meaning |
|---|---|---|
| block | `a[20:6]` | 2 KiB block, one SDRAM row |
| device | `a[6]` | 0 is device A, 1 is device B |
| bank | `a[8:7]` | bank within the device |
| row | `a[20:9]` | row within the bank |
| column | `a[5:0]` | burst within the row, SDRAM column `{a[5:0], 3'b000}` |

## Client ports

Each port follows the client port rules of the interface specification. The table lists the signals of one port. In `sdram_top` they are packed into vectors indexed by port number, so port `p` uses bit `p` of the one-bit signals, `req_addr[21p+20:21p]`, `wdata[32p+31:32p]` and `rdata[32p+31:32p]`.

| Signal | Direction | Meaning |
|---|---|---|
| `req_valid`, `req_ready` | in, out | burst request handshake |
| `req_write` | in | 1 for a write burst |
| `req_addr[20:0]` | in | burst address |
| `wdata_valid`, `wdata_ready`, `wdata[31:0]` | in, out, in | 8 words per write request, in request order |
| `rdata_valid`, `rdata[31:0]` | out | read words in request order, with no back-pressure |
| `wdone` | out | one pulse per write burst once its WRITE command has been issued |
| `port_ready` | out | low while the port or the controllers are in reset, initialising or flushing |

Ports 0 to 4 run on `core_clk` and port 5 on `sys_clk`. By default ports 0, 2 and 4 are built for writes and ports 1, 3 and 5 for reads (parameters `PORT_WRITE` and `PORT_READ`), which gives each port one 512-word EBR FIFO. A request of a kind that its port was not built for is dropped and sets the port's bit in `status_port_error`.

A write request is offered to the arbiter only when all 8 of its data words have crossed into `sys_clk`. The client may present a write request before its data, as the FFT passes do, or the data before the request, as the ingest may. The write data FIFO carries a mask bit with every word (33 bits in the EBR), which is set only for the filler words of a client reset (see Resets) and drives DQM high for that word. A read request is offered only when the port's read FIFO has room for its 8 words beyond the space already reserved for accepted reads, so the FIFO never overflows and the client never has to stall read data. A port may send consecutive requests to different devices. Its reads are sent to one device at a time: a read to the other device waits until the last word of the port's earlier reads has returned, so read data comes back in request order without a reorder buffer.

Order between ports is free. A consumer must read a producer's data only after the producer has counted `wdone` for its last burst and announced it.

## Arbitration

The arbiter has one dispatcher per device. Each cycle it considers the ports whose oldest request goes to that device and can be served. Ports 0 and 2 form the urgent class, because a stall on either of them costs real time that nothing else gives back:

| Port | Stream | Average (MB/s) | Cost of a stall | Class |
|---|---|---|---|---|
| 0 | staging write from the ingest | 84 | the packet stream backs up, and the correlator cannot be paused | urgent |
| 1 | staging read for the scheduler | 168 | lane FIFOs drain, gridding waits | ordinary |
| 2 | row pass write from the FFT | 67 | the row pass stops, the outboxes fill and the lanes wait | urgent |
| 3 | column pass read | 67 | the column pass waits | ordinary |
| 4 | image write | 34 | the column pass waits | ordinary |
| 5 | image output read | 34 | the next image frame leaves later | ordinary |

The row pass writes in peaks far above its average. The transpose buffer holds two groups of 8 rows, and the FFT fills one group (2,048 words) in 2,048 core cycles, 27.3 us, while the previous group (8 KiB) is written, which is 300 MB/s. As an ordinary port, port 2 would share what port 0 leaves with four other ports. At the 700 MB/s that the two devices give at 70% efficiency, five busy ordinary ports get (700 - 84) / 5 = 123 MB/s each, so a group would take 67 us to write and hold the lanes for 39 us more. Over 32 groups in each of 32 channels that can add 40 ms to a dump, and gridding already uses up to 97% of the dump period at worst alignment.

The image output needs no urgency. It fetches a frame (1,024 bytes, 32 bursts) into one half of its frame buffer while the other half is sent. A frame takes 8.4 us on the wire, and 4,096 frames per 125 ms allow 30.5 us per frame, so a fetch can take up to 22 us before the image rate suffers. In a row pass peak the urgent class takes 84 + 300 = 384 MB/s, and the four ordinary ports share the remaining 316 MB/s at 79 MB/s each, so a fetch takes 13 us. A late frame only delays its image, which leaves about 97 ms after its dump against the 250 ms limit.

The urgent class cannot starve the others, because its total demand is 151 MB/s on average and 384 MB/s at the row pass peak, out of 1,000 MB/s raw. The rule for one device is:

1. An urgent port is served before an ordinary port, except that after 4 consecutive urgent grants made while an ordinary port was waiting, the next grant goes to an ordinary port (`URGENT_STREAK`). An urgent port therefore gets at least 4 of every 5 grants while it waits, and an ordinary port at least 1 of every 5.
2. Within the class, a port whose request is in a different bank from the device's last dispatched request, or in the same row, is preferred. This keeps the controller's queue free of row conflicts, so it can open the next row while the current burst transfers.
3. Ties are broken round robin from the port after the last grant of the same class. A grant of the other class does not move it, so urgent grants between ordinary ones do not hand every ordinary tie to the ordinary port numbered after them.

Rule 2 can pass over a port of the same class while another port keeps hitting the open row, which lasts at most to the end of that port's 2 KiB block (64 bursts), because the next block of any stream is in another bank or device.

Each offer is registered with a three-bit key made of its class, its bank preference and its round-robin position, and the highest key wins, the lowest port among equal keys. The bank preference is formed one cycle before the key, so it can lag a new head or a grant by one cycle. This only delays the preference and never makes a grant wrong. A port keeps its head for two cycles after it withdraws the offer, so a grant formed from an older offer still finds the head. A read granted in those two cycles after a flush request is served and its data discarded. A read is dispatched to the controller in one cycle and a write in eight, as its data words are copied from the port FIFO into the controller's write buffer. The offer and the pick are each registered, so a dispatcher waits two cycles after a read grant before it grants again. The controller's `cmd_ready` is registered as well and counts the request that may arrive in the following cycle.

An offer made in the last two cycles of a write copy reaches the grant stage after the copy has ended, but the burst level it was formed from still counts up to two words of the burst being copied. A port that is copying on a device is therefore offered to that device again only while its FIFO holds at least 10 words, and it is not offered to the other device at all until the copy ends.

## Controller

`sdram_ctrl` keeps a queue of three requests. It chooses a command in one cycle and issues it in the next, so a command goes out at most every second cycle. A burst needs at most three commands (PRECHARGE, ACTIVE and READ or WRITE) in its eight cycles, and every interval between column commands stays even, so back-to-back bursts still follow each other without a gap. Column commands are issued in queue order. While the oldest request waits or transfers, the controller precharges and activates the banks of later requests, provided that no earlier request in the queue uses the same bank. Rows stay open after a burst (open-page policy) and are closed only by a conflicting request or by refresh. The choice for a slot is formed and registered in the issue cycle of the previous command, and in the choice cycle the registered choice only selects the entry, its bank and its row. A request that arrives in an issue cycle joins the choice of the following slot. Because the flags of the command in issue are not yet updated then, that command is masked out. A command leaves no timer of its own bank ready in the next slot, and after a PRECHARGE only a PRECHARGE ALL can follow, provided that T_RAS, T_RP and T_RFC are at least 3 cycles. A simulation check stops a build with shorter values. A shorter tRCD is allowed, and the row compare that it needs is then kept. Each queue entry carries registered flags that say whether its row is open, closed or in conflict, and whether the timers of its bank will be at most 2 in the issue cycle. The timer flags are loaded in the choice cycle, when no command is in issue. The entry of a column command leaves the queue in the choice cycle after its issue, so the entries never move while a choice is formed. A row command reaches the row flags one cycle late. In its issue cycle the command's bank and row are compared with every entry and with a request being pushed, and the results are registered (`issued_act`, `issued_act_row` and `issued_precharge`). The flags take them in the following choice cycle, together with the shift after a pop, so the row compare and the shift each have a cycle of their own. In that choice cycle the only flag that is read is the closed flag of the chosen entry, and because the choice masked out the bank in issue, that flag is already exact. The queue position of a pushed request is decoded one cycle ahead into a one-hot register (`push_at`), using the pop that `issue_column` announces. Every timer is kept as a thermometer code of 15 bits, whose bit k is set while at most k cycles remain, so a flag is a single bit and counting down is a shift. Every command, address, DQM and DQ output and every DQ output enable comes from a register marked `syn_useioff`, so nextpnr places it in the I/O cell of its pin. Each of these I/O cell registers loads from a fabric register of its own, the pin stage, with no logic between. The controller is placed far from its pins, so the long route gets a whole cycle, and the controller logic ends at the pin stage. The stage delays commands, addresses, write data, DQM and the enables by one cycle together, so every interval at the pins is kept. Each DQM bit and each output enable has its own stage register and its own I/O cell register, each in its own kept process, because yosys merges flip-flops with equal inputs. The enable register holds the pad's active-low value, so no inverter separates it from the pin, and the DQ output register has the reset of the enable register, because the registers of one I/O cell share a single set/reset input. The stage takes the controller's reset copy and the I/O cell registers take the copy of their I/O bank, and both copies are released on the same edge. None of the I/O cell registers may feed other logic.

Write data waits in a buffer of four burst slots in distributed RAM, which the arbiter fills as it copies a burst from the port FIFO. Slots are handed out in request order, so the slot of the oldest request is the count of column commands issued. The buffer is read one cycle ahead of the pin stage, from a registered address into a register (`write_next`), and that register feeds the DQ stage directly, so the RAM read, the stage and the long route to the I/O cells each have a cycle. While no burst is read, `write_next` holds word 0 of the oldest request. When the controller chooses a WRITE, the address steps to word 1, and in the next cycle word 0 enters the pin stage together with the WRITE command, its DQM bits and the output enables. The enables and DQM come from a registered flag that is set in the same step. The early read uses up the slack of the arbiter's copy. With a WRITE chosen as early as possible, word k is read in the cycle after it was written, so the copy must never take longer.

### Device timing

The figures are those of a typical 166 MHz-grade 256 Mb SDR SDRAM, assumed until the board's part is chosen, rounded up to whole cycles of 8 ns.

| Parameter | Value (ns) | Cycles | Note |
|---|---|---|---|
| tRCD | 18 | 3 | assumed |
| tRP | 18 | 3 | assumed |
| tRC | 60 | 8 | assumed |
| tRAS | 42 | 6 | assumed |
| tWR | 1 clock + 6 | 2 | assumed |
| tRFC | 66 | 9 | assumed, the larger of the grades found |
| tRRD | 12 | 2 | assumed |
| tMRD | | 2 | assumed |
| refresh | 4,096 per 64 ms | one per 1,861 | the device allows one per 1,953 |
| power-up wait | 200 us | 25,000 | `INIT_WAIT` |

Between column commands the controller keeps 8 cycles, and 12 cycles from a READ to a WRITE (CL + 8 + 1), so that the device has stopped driving DQ for a cycle before the controller drives it. A PRECHARGE follows a READ by at least 8 cycles and the last word of a WRITE by at least tWR. Because commands go out on alternate cycles, an odd cycle count in the table is in effect rounded up to the next even one (tRCD and tRP become 4 cycles).

### Power-up and refresh

After `sys_reset` the controller waits `INIT_WAIT` cycles with NOP and all DQM bits high, precharges all banks, issues 8 AUTO REFRESH commands and loads the mode register with 0x033 (burst length 8, sequential, CL3, burst writes). `status_init_done` then rises. The ports see the end of the sequence of both devices from a register in `sdram_top`, one cycle after the later of the two flags. A refresh is requested every 1,861 cycles. The controller stops issuing column and ACTIVE commands, precharges all banks once the transfers in flight allow it and issues AUTO REFRESH. A refresh waits about 20 cycles at most, so two refreshes stay well inside the 1,953 cycles that the device allows. The device model checks that limit.

### Read data path

The READ command is on the pins in cycle n, and the device drives word k in cycle n + 3 + k. `sdram_capture` samples DQ in the input registers of the I/O cells on `sys_clk` and hands the word to a fabric register on the next edge. The controller expects word 0 at the capture output in cycle n + `READ_LATENCY` (5), and because the READ was in the pin stage in cycle n - 1, its read pipeline is `READ_LATENCY` + 1 cycles long. The capture register has a single load, the controller's `read_data`, so the read path already has the pattern of the pin stage (I/O cell, one fabric register, controller). The phase of the forwarded SDRAM clock and `READ_LATENCY` are set together by the top level's timing budget. The `sdram_capture_clk` input of `sdram_top` is no longer used.

### Clock output

The top level drives each SDRAM clock pin with an ODDRX1F on `sdram_forward_clk` with D0 = 0 and D1 = 1. That clock leads `sys_clk` by 15 degrees, so the device clock rises 3.67 ns after the `sys_clk` edge that launches a command. The interface budget in the clocking section of the specification gives the margins.

## Resets

`sys_reset` resets the controllers, the arbiter and the sys side of every port, and the controllers run the power-up sequence again. `core_reset` resets the client side of ports 0 to 4. Both inputs must already be synchronised to their clocks on release.

Every port also takes `sys_reset` into its client clock through two flops that are set at once by the reset and released on the client clock. `port_ready`, `req_ready` and `wdata_ready` therefore fall in the same instant as either reset, the client side of the read data FIFO and the `wdone` count are cleared at once, and no word or `wdone` of a request accepted before a reset reaches the client after it.

A port then follows a flush handshake:

1. The client side raises a flush request. After a client reset it first completes every write it has accepted: for each write request whose 8 words have not all been given, it pushes masked filler words into the write data FIFO. It then reports the fill done.
2. The sys side stops offering reads and drops the reads still in its request FIFO. It keeps offering the writes, so every accepted write is written with the words the client gave, and a missing word is masked with DQM instead of being taken from another burst. Read data and write completions of the port are discarded.
3. When the fill is done, the request FIFO is empty and the port has nothing left in the arbiter or the controllers, the sys side empties its side of the FIFOs and acknowledges.
4. The client side clears the write pointers, which had survived the client reset for step 2, and withdraws the request. The sys side reports ready once the controllers have finished initialising, and `port_ready` rises.

A sys reset discards everything in flight, because the SDRAMs are initialised again and every dump is dropped. A client reset writes every burst that the port had accepted and drops its reads. No stale read word, `wdone` or half-written burst therefore reaches a client after either reset, and no word of the next dump can complete a burst of the old one.

## Status

| Output | Meaning |
|---|---|
| `status_init_done[1:0]` | power-up sequence done, per device |
| `status_refresh[1:0]` | one-cycle pulse per AUTO REFRESH, per device |
| `status_port_error[5:0]` | sticky, a request of the wrong kind was dropped |
| `status_port_bursts` | per port, bursts completed |
| `status_port_busy` | per port, sys cycles with a request waiting or outstanding |
| `status_data_cycles` | per device, sys cycles with data on DQ |

Device efficiency over an interval is the change of the two `status_data_cycles` counters divided by twice the number of sys cycles.

## Verification

`make sdram-smoke` builds `sdram_top` in Verilator with two instances of the device model in `tests/sim_models` and runs `tests/sdram_smoke`. The model checks every command against the device timing and stops the run on a violation. The test covers:

- scattered writes and reads on all six ports with random stalls,
- streaming on all six ports at once, with the bus efficiency,
- two writes of one port to one device whose second burst is 1 to 7 words short of data while the first is copied (the case of the burst-level hazard in Arbitration),
- a core reset with requests outstanding, after which every write accepted before it must have been issued before the ports are ready again, no stale word or `wdone` may arrive, and a request in the first ready cycle is served,
- a sys reset in mid-traffic with a transfer offered on every port during the reset, which no port may accept until it is ready again.

Every port is also checked in every cycle of either reset for `port_ready`, `req_ready` and `wdata_ready` low. The run script then runs a second build whose controller waits only one cycle from ACTIVE to READ or WRITE (`T_RCD=1`), which the model must stop with a tRCD violation, and the normal build with one device word corrupted after the writes, which the data check must catch. In simulation the arbiter stops if it grants a port that had no offer two cycles before or whose head has been popped since, a port stops if it is popped while it holds no head, and the controller stops if a request arrives while `cmd_ready` is low, if an entry's timer flag differs from its bank's timer in an issue cycle, if the registered choice differs from a reference choice formed in the choice cycle from the bank timers themselves, or if the WRITE choice that starts the write buffer read differs from the command decision. It also stops if `push_at` differs from the position given by the count, if the chosen entry's closed flag differs from the flag with the last row command applied, or if the effects of a row command are still pending in an issue cycle.

The unit testbench in `tests/unit/sdram` is run by `make unit-tests-eth` together with the Ethernet unit tests. Its 14 cases include 192 core resets swept one sys cycle at a time against reads that wait for a full controller queue, which must reach at least one grant made after the offer was withdrawn.

`make sdram-ooc` runs synthesis, placement and routing of `sdram_top` on its own and checks the achieved clock frequencies. Since the row flag update was split over the slot, `sys_clk` meets its 167 MHz target on seeds 1 to 4, and `runs/ooc-sdram.md` gives the figures.

## Known issues

- The route from each pin stage register to its I/O cell has not yet been measured in a whole-design place and route.
- The out-of-context run removes the `syn_useioff` marks, because the block has no pins there, so the pin registers sit in the fabric in that run.
