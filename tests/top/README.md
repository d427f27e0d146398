# Top-level testbench

`Vtb_top` runs `tb_top`, a wrapper of `castle_img_top`, in Verilator. It sends the host register
frames and correlator frames of a case written by `python3 -m model.gen`, compares every image
with the model bit for bit, and checks every status frame against the drops that the case
expects. You build and run it through the `top-sim` targets of `mk/top.mk`, the cases of the
264-antenna station through those of `mk/top264.mk`, the drop rules and request meetings through
`mk/top_drops.mk` and the dump order through `mk/top_order.mk`.

## Station cases

| Target | Case | Where |
|---|---|---|
| `top-sim-264` | one `mixed_points` dump of 264 antennas with header version 2, all 6,944 packets. Antennas 8 to 255 are flagged so that gridding is short, and antenna 263 through mask word 8. The pairs of antennas 256 to 262, which lie at baselines 34,688 and above, are imaged with their own gains and positions. The script then writes the last entry of each table and the first address past it, and `ANTENNA_COUNT` values out of range | CI |
| `top-sim-versions` | one packet of each kind, each the first of a new dump (`tests/top/version_case.py`): at `ANTENNA_COUNT` 264 a version-1 packet whose byte 23 reads 8, one whose byte 23 reads 0, and version-2 packets carrying 264 and 256. At 256 version-2 and version-1 packets carrying 256, a version-2 packet carrying 264 and a version-3 packet. Every drop and counter is checked, and a copy of the case that expects the version-1 packet at 264 to be taken must fail | CI |
| `top-sim-modes` | `ANTENNA_COUNT` 256, 264 and 256 again, one dump each imaged bit-exact, with the tables of each station loaded between dumps (`load`). A version-1 packet while `ANTENNA_COUNT` is 264 starts a dump that is dropped with reason 3, and the last dump at 256 uses header version 2 | release |
| `top-sim-worst-264` | two dumps of the regular 264-antenna layout at the 125 ms cadence, each gridded within the period | release |
| `top-sim-full TOP_FULL_ANTENNAS=264` | dense-core dumps of 264 antennas at line rate, with the rates reported (`TOP_FULL_DUMPS` sets the number, 1 by default) | release |

## Reset, flash and receive cases

These cases run in CI from `mk/top_mends_ports.mk`, together with the Icarus unit testbenches of
`sync_fifo` and `async_fifo`.

| Target | Case |
|---|---|
| `top-sim-reset-cut-dump` | `ANTENNA_COUNT` 6, three packets per dump. Packet 0 of dump 1, a `sys_clk` reset, the set-up of `ANTENNA_COUNT`, `CORR_HEADROOM`, `GRID_LIMIT_US` and `RUN`, then packets 1 and 2. They must read as `PACKETS` 0, `PACKETS_DROPPED` 2 and `DUMPS_RECEIVED` 0, dump 1 must get only its reason-4 frame, and dump 2 must image from bank 0 |
| `top-sim-board-cut-dump` | the same with a board reset of 2 us in place of the `RESET` write |
| `top-sim-flash-reset` | `RESET` bit 3 written 5 us and 55 us into a 200 us sector erase. After the set-up, `STATUS` bit 4 must read 1, a flash read and a flash program must be answered busy, and once bit 4 clears the reads must return the flash contents |
| `top-sim-flash-board-reset` | the same with a board reset 30 us into the erase |
| `top-sim-clock-stop` | the correlator receive clock stopped for 10 us inside packet 1 of three dumps, low with 600 bytes left, high with 1,300 and high with 20. Each stop must add 1 to `FCS_ERRORS` and nothing to `PACKETS_DROPPED`, and the dump is dropped with reason 2 |
| `top-sim-receive-error` | two copies of packet 0 of an imaged dump, each with RX_ER on byte 200. The copy with a wrong FCS must count in `FCS_ERRORS` and the copy with a good FCS in `PACKETS_DROPPED` |
| `top-sim-table-opcodes` | op codes 2 and 3 at 0x010000, 0x014004, 0x015280, 0x020000, 0x0213FC and `ANTENNA_COUNT`, one op per request, each answered bad address |
| `unit-sync-fifo` | `sync_fifo` with `WIDTH` 8 and `DEPTH_LOG2` 2. Three words, then `rst` high over two edges with `wr_valid` high and `wr_data` 0x77, during which `wr_ready` and `rd_valid` must stay low and no write may be taken. Then fall-through of the first word, refusal of a write while full with a read in the same cycle, and the order of 2,000 cycles of random traffic |
| `unit-async-fifo` | `async_fifo` with `LEVEL_READY` at `DEPTH_LOG2` 4 and 2, `SPLIT_EMPTY` at 3 and neither at 4, each with a write clock of 8 ns and a read clock of 12 ns and then 13 ns and 7 ns. Over 4,000 words of random traffic with read stalls of up to 400 cycles, every word must be read once and in order, and the words between the pointers must never exceed the depth. Whenever `wr_ready` is low with the reader still, at least depth minus 2 words must be held. A reset of each side in mid-traffic must take no write, and the first word read after it must be the first written after it. The `SPLIT_EMPTY` FIFO must match a twin with the whole compare at every edge. `unit-async-fifo-fault` moves the level threshold one entry later and must fail |

The flash model fails every command other than READ STATUS that reaches it while a program or
erase runs, and it ignores that command, so MISO keeps its last level.

`tests/top/join_cases.py` joins cases of `model.gen` into the one case of `top-sim-modes`. It
writes the set-up of each later part into `load_N.bin`, behind a write of `CONTROL` = 0, and sets
the calibration bank of each part's images, because every load ends with a commit.

## Bank copy and headroom cases

`mk/top_mends_banks.mk` runs these cases, all in CI but `top-sim-bank-copy-full`. The bank copy
cases share one case of `ANTENNA_COUNT` 4 (`model.gen --second-set 2`), in which dumps 1 to 3 send
packet 0 alone. Dump 1 swaps to set A in bank 1, a second commit takes dump 2 back to bank 0, and
dump 3 swaps to set B, which the script has loaded into bank 1 and committed. The ingest then
copies set B into bank 0 from 0.54 us to 3.7 us after the last byte of the packet, and the shifts
and the channel mask move in the last cycle of the copy. Dump 4 must image bit-exact with set B.
Each run stops at 9.5 ms, and its last script line fails the run unless the channel 5 image of
dump 4, which set B flags, has been checked by then.

| Target | Reset after the last byte of dump 3 | Dump 3 | Bank of dump 4 |
|---|---|---|---|
| `top-sim-bank-copy-board-early` | board reset at 0.7 us for 1 us | reason 4 | 0 |
| `top-sim-bank-copy-board-mid` | board reset at 1.6 us for 2 us | reason 4 | 0 |
| `top-sim-bank-copy-board-late` | board reset at 2.8 us for 3 us | reason 4 | 0 |
| `top-sim-bank-copy-sys` | `sys_clk` reset alone at 1.6 us | reason 4 | 0 |
| `top-sim-bank-copy-core` | `core_clk` reset alone at 1.6 us | reason 1, at the start of dump 4 | 1 |
| `top-sim-bank-copy-full` | as `board-mid`, with every image of dumps 4 and 5 | reason 4 | 0 |

After a board or `sys_clk` reset the script writes `ANTENNA_COUNT`, `CORR_HEADROOM`,
`GRID_LIMIT_US` and `RUN` again before dump 4 is sent.

`top-sim-headroom-H` (H is 15, 16, 31 or 80) writes `CORR_HEADROOM` = H with `RUN` 0 in the set-up
(`model.gen --headroom H`) and images one dump of the short case. The exponent and the pixels of
channels 0 to 3 must match the model, which takes k_img from the whole H. H 15 is the largest
value of four bits, and at H 80 every pixel rounds to 0.

## Counters at the end of a case

When a case is over, the testbench holds the correlator stream and reads eight counters through
the host port. Any value that differs from what the case expects fails the run, and so does a read
that is answered with a status other than done or that gets no answer within 3 ms. The run also
fails if a dump was sent that the case neither expects to image nor to drop.

| Counter | Expected unless the case declares otherwise |
|---|---|
| `DUMPS_RECEIVED` | dump starts among the correlator frames sent |
| `DUMPS_IMAGED` | dumps whose channel 31 image arrived |
| `DUMPS_DROPPED` | status frames received |
| `DUPLICATES` | copies of a packet that was already sent |
| `FCS_ERRORS` | frames sent with a bad FCS |
| `PACKETS_DROPPED` | frames with a good FCS that are not a valid correlator packet, packets of an older dump and packets with a wrong antenna count |
| `PACKETS` | packets accepted into a dump |
| `STATUS_OVERFLOWS` | 0 |
| `REQUESTS_DROPPED` | 0, because the testbench sends each request after the response to the one before |

The testbench sorts the frames by the rules of the interface document and counts those that end
after the last `sys_clk` reset, because the counters start again there. The packet engine keeps its
current dump through the reset, so the frames before it are sorted too. The reset closes that dump
unless every one of its packets had arrived. A later packet of a closed dump counts in
`PACKETS_DROPPED` and one of a complete dump in `DUPLICATES`, and neither starts a dump. The
sorting does not follow a drop by `RUN` or by the link, so a case that sends packets of such a dump
with no reset between them declares its counters. A packet of header version 1 or 2 whose
antenna count, read from the field of its own version, differs from `ANTENNA_COUNT` is a wrong
antenna count. The testbench follows `ANTENNA_COUNT` from the writes that are answered done and
returns it to 256 at a `sys_clk` reset. A frame cut on the wire by a link loss or
a receive reset is not counted. A case declares its own value where the interface gives one that
the frames alone do not show, for example a packet lost in a correlator receive reset.

## Options

| Option | Effect |
|---|---|
| `--case DIR` | case written by `model.gen`, with `expected/meta.txt` from `meta_to_txt.py` |
| `--script FILE` | case script, see below |
| `--max-ms MS`, `--until-ms MS` | end of the run. After `--until-ms` images that have not started are excused |
| `--dump-period-ms MS`, `--dump-gap-us US` | earliest start of the next dump after the start and after the end of the last one |
| `--reset FRAMES:BITS`, `--reset-at-ms MS:BITS` | `RESET` register write after that many correlator frames or at that time |
| `--expect-drop SEQ:REASON` | the dump must be dropped with this reason, and images that had started to leave are allowed |
| `--expect-counter NAME=VALUE` | declared counter value, or `STATUS_OVERFLOWS=missing` for the expected drops that got no status frame |
| `--expect-open SEQ` | the dump may stay open at the end, because no later dump closes it |
| `+urgent_streak=N` | planted fault of the SDRAM grant monitor, which allows 4 urgent grants in a row while an ordinary port waits and, within a class, passes over a waiting port at most 64 times for each other port of the class and one round more. It then allows only N |
| `--gridding-limit-ms MS` | every dump must go from its hand-over to the scheduler to its last image within this time |
| `--hold-ingest MS:US` | planted fault, the ingest's sample input is held not ready |
| `--sdram-round-trip-ns NS` | SDRAM read round trip, 8 ns is a planted fault |
| `--drop-bound-us US` | latest time of a reason-7 or reason-9 drop after `GRID_LIMIT_US`, by default 1.072 (1 us and 6 cycles of the 83.33 MHz `core_clk`) |
| `--report-rates` | print the input, output and SDRAM rates and the worst latency at the end |

## Drop timing

Every drop of reason 7 or 9 that the core raises is timed, in every case. A reason-7 drop is timed
from the end of the dump's binning (a region of the ingest reports a binned dump) and a reason-9
drop from the hand-over to the scheduler. The drop must come later than `GRID_LIMIT_US` and
less than the bound after it, which the specification derives in its section Microsecond timers. When the limit is lowered after the start, the bound counts from
the response to that write. A reason-9 drop may come later if the core waits for a queued image to
start leaving. It must then come before the first frame of the next image reaches the host port,
and at most 20 us before it. A case declares the number of drops that must be timed with
`expect timed-drops N`.

## Status path cases

The cases of `mk/top_mends_status.mk` fill the status path in two ways. One-packet dumps at
`ANTENNA_COUNT` 2 arrive at line rate while the host link is down, and two-packet dumps at
`ANTENNA_COUNT` 4 arrive while both staging regions are taken. A second status frame for one dump
fails the run, and so does a status frame whose timestamp differs from its dump's, which the
testbench checks in every case. It compares all 64 bits, and the generated timestamps have their
upper 16 bits at 0 unless `--timestamp-base` is given, so a frame that finds another dump in the
table of four dump starts still matches. All of these cases run in CI.

| Target | Case |
|---|---|
| `top-sim-link-down-drops` | 32 dumps, the link up 200 us after the last. Dumps 3 to 32 are dropped with reason 5, and `DUMPS_DROPPED` plus `STATUS_OVERFLOWS` must be 30 |
| `top-sim-link-down-reset` | 35 dumps, `RESET` bit 3 written 50 us after the last and the link up 250 us later. `DUMPS_DROPPED` and `STATUS_OVERFLOWS` after the reset plus the overflows counted before it must be 35, with reason 4 for dumps 1 and 2 and reason 5 or 4 for the others |
| `top-sim-link-down-board` | the same with a board reset of 2 us |
| `top-sim-staging-drop` | four complete dumps 300 us apart, then packet 0 of dumps 5 and 6. Dumps 3 to 6 are dropped with reason 5, and dump 5 must get no reason-1 frame when dump 6 starts |
| `top-sim-staging-drop-reset`, `top-sim-staging-drop-board` | `RESET` bit 3 or a board reset 50 us after packet 0 of dump 5, in place of dump 6. Dump 5 keeps its one reason-5 frame, and dumps 1 and 2 get reason 4 |
| `top-sim-staging-drop-queued` | a `sys_clk` reset in the cycle in which the image output takes the reason-5 word of dump 5. Its frame leaves after the reset, and no other frame for dump 5 does |
| `top-sim-staging-drop-early`, `top-sim-staging-drop-word` | a `sys_clk` reset 0 or 40 cycles after dump 5 starts. Dump 5 gets one frame with reason 4 or 5 |

## Cases after a `sys_clk` reset

`mk/top_mends_resets.mk` runs these cases in CI. In each one `RESET` bit 3 resets the `sys_clk`
domain alone, unless the table gives a board reset, and the script then sets up `ANTENNA_COUNT`,
`CORR_HEADROOM`, `GRID_LIMIT_US` and `RUN` again. The bank cases run at
`ANTENNA_COUNT` 4, two packets per dump, with the second set of `model.gen --second-set`. Dump 1
swaps to set A in bank 1, `STATUS` must read 0xD 100 us after its last packet, and the reset
follows at once and gives dump 1 reason 4. After the set-up `STATUS` must read 0xC.

| Target | After the reset | Must see |
|---|---|---|
| `top-sim-sys-reset-commit` | set B written into bank 1 and committed, then dump 2 | `STATUS` 0xD 100 us after dump 2 and at its first image, a gain write at 100 us answered done, channels 0 and 1 of dump 2 bit-exact with set B from bank 1 |
| `top-sim-sys-reset-bank-write` | set B written into bank 1 with no commit, then dump 2. After its first image the commit is written, and a `core_clk` reset ends dump 2 (reason 8) because its gridding would hold dump 3 for 30 ms | channel 0 of dump 2 from bank 0 with set A, channel 0 of dump 3 bit-exact with set B from bank 1 |

The copy cases send packet 0 of dump 1 alone. Its start takes the commit of set A and swaps to
bank 1, and the ingest copies set A into bank 0 from 0.54 us to 3.7 us after the packet's last
byte. `RESET` bit 3 is sent during the copy, so `sys_rst` rises and falls before the copy ends.
After the set-up, every write of set B into bank 1 must be answered done and `STATUS` must read
0xC, and the commit follows. Channels 0 to 5 of dump 2 must image bit-exact with set B from bank
1, and `STATUS` must read 0xD 100 us after dump 2, at its first image and after channel 5.

| Target | `RESET` request after the packet | `sys_rst` high after the packet |
|---|---|---|
| `top-sim-sys-reset-copy-early` | 0.7 us | 1.85 us to 1.99 us |
| `top-sim-sys-reset-copy-mid` | 1.6 us | 2.74 us to 2.89 us |

The packet cases run at `ANTENNA_COUNT` 6, three packets per dump, and share one case of two
dumps. Dump 2 must image from bank 0, and each run ends at 5 ms.

| Target | Before the reset | Must see after it |
|---|---|---|
| `top-sim-sys-reset-run-drop` | packet 0 of dump 1, then `RUN` 0 and 1 (reason 1). The reset follows 50 us later, and packets 1 and 2 after the set-up | `PACKETS` 0, `PACKETS_DROPPED` 2, `DUMPS_RECEIVED` 0 and `DUMPS_DROPPED` 0 40 us after packet 2, and no second frame for dump 1 |
| `top-sim-sys-reset-link-drop` | the same with the correlator link down in the in-band status for 10 us (reason 2) | the same |
| `top-sim-board-run-drop` | as `run-drop`, with a board reset of 2 us in place of the `RESET` write | the same |
| `top-sim-sys-reset-duplicate` | all of dump 1, and the reset at its first image (reason 4). After the set-up a copy of its packet 0 (`corr repeat 0`) | `PACKETS` 0, `DUPLICATES` 1, `DUMPS_RECEIVED` 0 and `DUMPS_DROPPED` 1 40 us after the copy, and no second frame for dump 1 |

## Rates

With `--report-rates` the testbench prints the correlator payload rate and the image pixel rate
over the dump period (the bytes of every dump but the last, over the time from the first dump's
start to the last dump's start), the worst latency from a dump's last packet to its last image,
and two SDRAM rates for each controller. The peak is the highest rate over ten consecutive 1 ms
steps, counting 32 bytes for every READ or WRITE command that the device model takes. The
gridding rate is the average over each dump's window from its hand-over to its last image. The
peak of both controllers together is printed as well, for comparison with the 700 MB/s of the
specification. A run of one dump gives the rates of its own burst instead of the dump period.

## Case scripts

A script line is a trigger followed by an action. `#` starts a comment, and a line `expect NAME
VALUE` (or `expect open SEQ`) declares a counter value or an open dump like the options above.
`expect timed-drops N` declares the number of timed drops.

| Trigger | Fires |
|---|---|
| `at MS` | at that simulated time |
| `frames N` | once N correlator frames have been sent |
| `then US` | US microseconds after the line above has completed |
| `reset-start DOMAIN [N]`, `reset-end DOMAIN [N]` | when the Nth reset of `core`, `corr`, `host` or `sys` starts or ends |
| `after-last SEQ US` | US microseconds (which may be negative) after the last packet of the dump left the wire |
| `after-complete SEQ CYCLES` | that many `sys_clk` cycles after the ingest took the complete beat of the dump |
| `handed-over SEQ US` | US microseconds after the dump was handed over to the grid scheduler |
| `image-start SEQ CHANNEL`, `image-done SEQ CHANNEL` | at the first or last frame of that image |
| `status-word SEQ CYCLES` | that many `sys_clk` cycles after the image output took the dump's status word from the core's dump record, seen through hierarchical names in `tb_top.v` |
| `dump-start SEQ CYCLES` | that many `sys_clk` cycles after the packet engine started the dump, seen through hierarchical names in `tb_top.v` |

| Action | Effect |
|---|---|
| `request r ADDR [=VALUE[/MASK]] [sN] ...`, `w ADDR DATA [sN] ...` | one register frame, each op checked for its status (default 0) and value |
| `poll ADDR =VALUE[/MASK] TIMEOUT_US` | read until the value matches |
| `reset BITS` | `RESET` register write |
| `pulse BITS` | the same domain resets, requested directly at the register's output to avoid the bridge latency |
| `corr cut`, `corr resend`, `corr pause`, `corr resume` | correlator stream control |
| `corr repeat FRAME` | a copy of correlator frame FRAME of the case (counted from 0), sent ahead of the stream. The frame must have been sent already |
| `link-down MS` | correlator link lost for that time |
| `host-link 0/1`, `corr-link 0/1` | in-band link status of the host or correlator PHY down or up |
| `drop SEQ REASON`, `bank SEQ BANK` | expected drop, calibration bank flag from that dump on |
| `drop-either SEQ REASON REASON` | expected drop that may carry either reason, for a dump whose two drops meet inside the design |
| `board-reset US`, `lock-loss US` | every domain reset for that time, from the board pin or from a lost PLL lock forced in `castle_img_top` |
| `flood FRAMES OPS US r ADDR ...` | request frames of OPS ops back to back, the op list repeated to fill each, done after US |
| `overflow-carry` | take the increments of `STATUS_OVERFLOWS` so far, seen through hierarchical names in `tb_top.v` because the host link may be down, and subtract them from the dumps without a status frame that `STATUS_OVERFLOWS missing` expects at the end |
| `flood-check [any]` | `REQUESTS_DROPPED` must equal the flood frames that got no response, and without `any` at least one must have got none |
| `cycles-check FRAMES [REGISTER]` | frames of 64 reads of `CYCLES` (or of the register given), which must step evenly |
| `pps-pairs` | one frame of `PPS_SECONDS`, a flash read and `PPS_CYCLES` 21 times, in which one pair must give the old second and a small count |
| `bank-check [flip]` | `STATUS` bit 0 must give the bank that the commit rule predicts from the cycles of the commit writes and dump starts, seen through hierarchical names (`flip` expects the other bank) |
| `commit-meets-check N` | at least N commits must have been written in the cycle of a dump start |
| `kernel-copy-check N` | at least N kernel writes must have waited for a channel shift copy. Every such write must be answered done, which the testbench checks in every case through hierarchical names |
| `clock-stop high/low BYTES US` | correlator receive clock stopped at that level once the frame on the wire has at most BYTES bytes left (preamble included), the frame cut, and the clock restarted after US with 12 idle bytes. The step completes at the restart |
| `corr-error BYTE good/bad` | a copy of correlator frame 0 with RX_ER on that byte (counted from the destination address) and its own or a wrong FCS. It is not counted in the expected counters, so the case declares them |
| `opcode CODE ADDR [sN] ...` | one register frame of reads whose op code is set to CODE (2 or 3), each op expected to get status 3 unless `sN` follows it |
| `flash-erase-us US` | erase time of the flash model, 300 us by default |
| `burst COUNT SEQ` | one-baseline packets of new dumps with a wrong antenna count |
| `silent KIND`, `send FILE`, `host-cut`, `pps`, `pps-check`, `interrupt PHY 0/1` | host port and board events |
| `load FILE` | register frames of a file of the case, one at a time, each sent once the one before has its response |

`after-complete`, `handed-over`, `pulse`, `--hold-ingest` and the drop timing reach into the
design through hierarchical names in `tb_top.v`, so they follow the names of `castle_img_core`
and the ingest's sample FIFO.
