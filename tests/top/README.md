# Top-level testbench

`Vtb_top` runs `tb_top`, a wrapper of `castle_img_top`, in Verilator. It sends the host register
frames and correlator frames of a case written by `python3 -m model.gen`, compares every image
with the model bit for bit, and checks every status frame against the drops that the case
expects. You build and run it through the `top-sim` targets of `mk/top.mk`.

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

The testbench sorts the frames by the rules of the interface document, from the end of the last
`sys_clk` reset, because the counters start again there. A frame cut on the wire by a link loss or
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

## Case scripts

A script line is a trigger followed by an action. `#` starts a comment, and a line `expect NAME
VALUE` (or `expect open SEQ`) declares a counter value or an open dump like the options above.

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

| Action | Effect |
|---|---|
| `request r ADDR [=VALUE[/MASK]] [sN] ...`, `w ADDR DATA [sN] ...` | one register frame, each op checked for its status (default 0) and value |
| `poll ADDR =VALUE[/MASK] TIMEOUT_US` | read until the value matches |
| `reset BITS` | `RESET` register write |
| `pulse BITS` | the same domain resets, requested directly at the register's output to avoid the bridge latency |
| `corr cut`, `corr resend`, `corr pause`, `corr resume` | correlator stream control |
| `link-down MS` | correlator link lost for that time |
| `drop SEQ REASON`, `bank SEQ BANK` | expected drop, calibration bank flag from that dump on |
| `board-reset US`, `lock-loss US` | every domain reset for that time, from the board pin or from a lost PLL lock forced in `castle_img_top` |
| `flood FRAMES OPS US r ADDR ...` | request frames of OPS ops back to back, the op list repeated to fill each, done after US |
| `flood-check [any]` | `REQUESTS_DROPPED` must equal the flood frames that got no response, and without `any` at least one must have got none |
| `cycles-check FRAMES [REGISTER]` | frames of 64 reads of `CYCLES` (or of the register given), which must step evenly |
| `pps-pairs` | one frame of `PPS_SECONDS`, a flash read and `PPS_CYCLES` 21 times, in which one pair must give the old second and a small count |
| `bank-check [flip]` | `STATUS` bit 0 must give the bank that the commit rule predicts from the cycles of the commit writes and dump starts, seen through hierarchical names (`flip` expects the other bank) |
| `commit-meets-check N` | at least N commits must have been written in the cycle of a dump start |
| `kernel-copy-check N` | at least N kernel writes must have waited for a channel shift copy. Every such write must be answered done, which the testbench checks in every case through hierarchical names |
| `burst COUNT SEQ` | one-baseline packets of new dumps with a wrong antenna count |
| `silent KIND`, `send FILE`, `host-cut`, `pps`, `pps-check`, `interrupt PHY 0/1` | host port and board events |

`after-complete`, `handed-over`, `pulse` and `--hold-ingest` reach into the design through
hierarchical names in `tb_top.v`, so they follow the names of `castle_img_core` and the ingest's
sample FIFO.
