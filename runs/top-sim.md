# Top-level testbench runs

The Verilator testbench (`tests/top/tb_top.cpp`) drives both RGMII PHYs with drifting receive
clocks and both SDRAMs with timing checks, sends the host register frames and correlator frames
that `python3 -m model.gen` writes, and compares every image with the model bit for bit.

## Sixteen full dumps at the 125 ms cadence

```
python3 -m model.gen --case mixed_points --dumps 16 --antennas 256 --out build/top/case_full16
build/top/sim/Vtb_top --case build/top/case_full16 --dump-period-ms 125 --max-ms 2300
```

The unit RTL was the state of 15:54 UTC (before the final timing fixes of the units), so this run
shows the rates and the latency of the architecture, not of the final netlist.

```
tb: 104448 correlator frames, 48 host frames, 512 images and 0 drops expected
tb: image dump 1 channel 31 done at 170.360 ms, 98.273 ms after the last packet
tb: image dump 8 channel 31 done at 1045.490 ms, 98.404 ms after the last packet
tb: image dump 13 channel 31 done at 1670.571 ms, 98.484 ms after the last packet
tb: image dump 16 channel 31 done at 2042.410 ms, 95.323 ms after the last packet
tb: 57101568 read captures, setup margin 2.60 ns, hold margin 2.50 ns
tb: simulated 2042.410 ms in 5395 s, 0.379 ms/s
tb: 1026 passed, 0 failed
```

Every one of the 512 images was bit-exact, no dump was lost, and the worst latency to the last
image of a dump was 98.5 ms against the specification's 250 ms.

## Final unit RTL (17:37 to 17:43 UTC)

| Target | Case | Result |
|---|---|---|
| `make top-sim` | 8 antennas, 2 dumps | 130 passed, 0 failed, worst latency 73.0 ms |
| `make top-sim` (faults) | wrong expected pixel, read data 8 ns late | both caught |
| `make top-sim-review` | all visibilities in one band (R1), half-cell v (R9), lost packet and duplicate (R5) | 66, 66 and 132 passed, 0 failed |
| `make top-sim-resets` | core reset, correlator receive reset, host receive reset | 68, 68 and 130 passed, 0 failed |
| `make top-sim-full` | one 256-antenna dump | 66 passed, 0 failed, last image 95.5 ms after the last packet, 167.7 ms simulated in 545 s |

## Simulation speed

The full design simulates at 0.31 to 0.38 ms of device time per second on one thread. Sixteen full
dumps are 2.04 s of device time, so they take 1.5 to 1.9 hours. Two Verilator threads ran about
three times slower (0.11 ms/s).

## Not run at the time

At the time of these runs a sys_clk reset alone, and an access in the first cycle after each reset
ends, had no top-level case. Both are now cases of `make test` (`top-sim-reset-sys` and
`top-sim-first-*`).

## One full dump on commit 0223e95

`make top-sim-full` in a clean export of commit 0223e95, which carries every unit's final RTL and
the dump record for core resets:

```
tb: image dump 1 channel 31 done at 167.703 ms, 95.545 ms after the last packet
tb: 3568848 read captures, setup margin 2.60 ns, hold margin 2.50 ns
tb: simulated 167.703 ms in 483 s, 0.347 ms/s
tb: 98 passed, 0 failed
```

All 32 images of the 256-antenna dump are bit-exact against the model.

## One full dump on commit 9b99a77

`make top-sim-full` in a clean export of commit 9b99a77, which adds the grid limit, the dump record
that keeps its entries through a sys_clk reset, the FFT abort, the SDRAM pin stage and the
registered far inputs of the core:

```
tb: image dump 1 channel 31 done at 167.712 ms, 95.554 ms after the last packet
tb: 3568848 read captures, setup margin 1.93 ns, hold margin 3.17 ns
tb: simulated 167.712 ms in 747 s, 0.224 ms/s
tb: 149 passed, 0 failed
```

All 32 images are bit-exact, and the last leaves 95.6 ms after the last packet, 9 us later than on
commit 0223e95. The read capture margins of the testbench's SDRAM model moved with the new clock
phase of the SDRAM pins.

## Worst alignment on commit 9b99a77, failed

`make top-sim-worst` sends one dump of the `regular_grid` sky over the regular 16 by 16 layout,
4 m apart, at 256 antennas and line rate. Every packet leaves the testbench by about 72 ms, and the
run ended at its 400 ms limit with no image and no status frame:

```
tb: 275.0 ms, 48/48 register responses, 6528/6528 correlator frames, 0 images, 0 drops
```

Monitors added to a private copy of the same commit showed the cause. On this layout the 32
channel records of a baseline land in one band, so the channel bins fill in step and emit their
4-record bursts together, 64 at a time when the record window crosses a band edge. The binner's
burst queue holds four bursts and the writer needs 8 `core_clk` cycles per burst, so the bin
pipeline stalls for about 400 of every 750 cycles in those phases. The sample FIFOs fill, the
packet engine falls behind line rate, and the correlator receive FIFO overflows 49 times by 74 ms.
A dump with a lost packet never completes, and with one dump in the case no later dump reports it
with reason 1.

| 256-antenna regular layout | Burst queue of 4 (9b99a77) | Burst queue of 64 (private copy) |
|---|---|---|
| Receive FIFO overflows by 74 ms | 49 | 0 |
| Binner stall cycles by 41 ms | 876,433 | 0 |
| Dump handed to the gridder | never | at 72.18 ms |
| Images by 92 ms | 0 | 4, bit-exact |

The same layout at 64 antennas images bit-exact, because its record window never crosses a band
edge. The deeper queue was not synthesized or placed, and the images after the fourth, the last
image's latency and the reason-9 path on this layout were not checked.

## Counter check and drop-rule cases on commit f777ad4

At the end of every case the testbench now reads `DUMPS_RECEIVED`, `DUMPS_IMAGED`,
`DUMPS_DROPPED`, `DUPLICATES`, `FCS_ERRORS`, `PACKETS_DROPPED`, `PACKETS` and
`STATUS_OVERFLOWS` through the host port and compares them with the frames it sent and received
since the last `sys_clk` reset, or with the values that the case declares. Four cases were added
for the drop rules of this round: a `sys_clk` reset swept across the close of a dump
(`top-sim-reset-close`), a grid limit that passes before the first band of a dump reaches the FFT
(`top-sim-grid-limit-band`), reason 7 timed from binning for a dump that waits unoffered
(`top-sim-grid-ready`), and a correlator that starts a new dump with every packet
(`top-sim-dump-storm`).

All of them were run on the RTL of commit f777ad4, which has none of the fixes that these cases
test and no `STATUS_OVERFLOWS` register. Every case therefore fails on the read of 0x00004C with
status 3, and the table gives the failures beyond that one. The machine was shared with other
jobs, so the wall times are two to four times those of an idle machine.

| Target | Other failures on f777ad4 | Wall time |
|---|---|---|
| `top-sim`, `top-sim-resets`, `top-sim-reset-images`, `top-sim-review` | none | 155 to 694 s |
| `top-sim-first-host`, `-first-corr`, `-first-core`, `-bad-frames`, `-grid-reset` | none | 132 to 243 s |
| `top-sim-link-loss`, `-reset-sys` (values declared as below) | none | 193 s, 521 s |
| `top-sim-commit`, `-zenith`, `-grid-limit`, `-grid-wait`, `-flash` | none | 5 to 424 s |
| `top-sim-host-port` | `STATUS_OVERFLOWS` read in the script answered with status 3 | 21 s |
| `top-sim-drop-burst` | `DUMPS_RECEIVED` reads 1, expected 21 | 28 s |
| `top-sim-reset-close` | no status frame for the dumps reset 1 and 2 cycles after their complete beat | 495 s |
| `top-sim-grid-limit-band` | dump 2 not yet abandoned 60 us after image 28 of dump 1 | 422 s |
| `top-sim-grid-ready` | dump 3 not yet dropped 2.3 ms after its last packet | 929 s |
| `top-sim-dump-storm` | 11 packets dropped, 90 of 100 status frames, dump 102 never imaged, images of dump 1 with timestamp 0 and bank flag 0 | 747 s |
| `top-sim-faults`, `top-sim-case-faults` | every planted fault caught | 66 s, 14 s |

The sweep of `top-sim-reset-close` places the reset from 4 cycles before to 21 cycles after the
ingest takes the complete beat. Every dump gets its reason-4 frame except those reset in the two
cycles in which the beat has left the packet engine and the record has not yet seen it:

```
tb: sys reset starts 1 sys_clk cycles after the complete beat of dump 3
tb: sys reset starts 2 sys_clk cycles after the complete beat of dump 4
tb: sys reset starts 3 sys_clk cycles after the complete beat of dump 5
tb: dump 5 dropped, reason 4, at 4.726 ms
tb: FAIL drop of dump 3 never reported
tb: FAIL drop of dump 4 never reported
```

In `top-sim-grid-limit-band` the limit is lowered to 2 us right after dump 2 is handed over,
while the FFT still holds the last images of dump 1. Commit f777ad4 abandons dump 2 only once its
first band reaches the FFT, 363 us after the hand-over. In `top-sim-grid-ready` dump 3 is binned
while dump 2 waits for its image buffer, and commit f777ad4 drops it only after dump 2 is
abandoned, because it times dump 3 from its first offer:

```
tb: FAIL register read 0x000028 (script line 11) gave 0x00000000, expected 0x00000001 under mask 0xffffffff
tb: dump 2 dropped, reason 9, at 39.835 ms
tb: dump 3 dropped, reason 7, at 39.836 ms
```

## Worst alignment, two dumps, on commit f777ad4

`make top-sim-worst` now sends two 256-antenna dumps of the regular layout at the 125 ms cadence
and checks each dump's gridding time (hand-over to the scheduler to its last image) against the
period, besides the latency. On commit f777ad4 it was stopped at 250 ms of simulated time
(`--max-ms 250`) to save time. Dump 1 loses packets in the receive FIFO as before, so it is
dropped with reason 1 when dump 2 starts, and the counter check shows the loss:

```
tb: dump 1 dropped, reason 1, at 126.663 ms
tb: FAIL unexpected drop of dump 1 reason 1
tb: FAIL counter PACKETS_DROPPED reads 98, expected 0 from the frames
tb: FAIL counter PACKETS reads 12958, expected 13056 from the frames
tb: simulated 250.003 ms in 1704 s, 0.147 ms/s
```

No image left, so no gridding time was measured. The run with the full 550 ms limit was not made.

## Planted receive FIFO overflow

`top-sim-faults` holds the ingest's sample input not ready for 400 us from 0.55 ms, while the
two short dumps arrive. The receive FIFO overflows and the counter check catches it:

```
tb: FAIL counter PACKETS_DROPPED reads 9, expected 0 from the frames
```

A first attempt forced the sample port net itself. Verilator applied the force only to readers in
`castle_img_core`, the packet engine kept sending, and the fault was missed (`PACKETS_DROPPED`
0). The force now acts on the ready register of the ingest's sample FIFO.

## Declared counter values

| Case | Declared | Reason |
|---|---|---|
| `top-sim-reset-corr` | `PACKETS` 11 | the packet on the wire during the correlator receive reset is lost |
| `top-sim-link-loss` | `FCS_ERRORS` 1, `PACKETS` 8 | the receive clock stops with the end of packet 2 inside the MAC |
| `top-sim-reset-sys` | `DUMPS_RECEIVED` 1, `PACKETS` 6, `PACKETS_DROPPED` 1 | the packet of dump 2 that ends after the reset starts no dump |
| `top-sim-dump-storm` | `STATUS_OVERFLOWS` equal to the dumps without a status frame | the status path may overflow |

## Not checked

None of the new cases has been run on RTL with the fixes, so their passing behaviour is unseen.
The reason-9 and reason-7 cases rely on the FFT and image buffer timing of commit f777ad4 (dump 2
handed over between images 27 and 28 of dump 1, images about 1.1 ms apart), and they print the
hand-over times so that a shift can be seen. The grid limit abort latency is checked only against
the point at which the next image of dump 1 starts to leave.

## Worst alignment, two dumps, commit 5dce602

`make top-sim-worst` on a clean export of commit 5dce602 (the burst queue of 256 entries), two
256-antenna dumps of the regular 16 by 16 layout at the 125 ms cadence. Every image of both dumps
is bit-exact, and no frame is lost.

```
tb: dump 1 gridding 118.331 ms from hand-over to last image (period 125.0 ms), latency 118.354 ms from last packet to last image (limit 250 ms)
tb: dump 2 gridding 116.376 ms from hand-over to last image (period 125.0 ms), latency 116.398 ms from last packet to last image (limit 250 ms)
tb: PACKETS_DROPPED reads 0, expected 0 from the frames
tb: PACKETS reads 13056, expected 13056 from the frames
tb: 7410688 read captures, setup margin 1.93 ns, hold margin 3.17 ns
tb: simulated 313.559 ms in 1440 s, 0.218 ms/s
tb: 256 passed, 0 failed
```

| Dump | Complete beat after last packet | Gridding, hand-over to last image | Latency, last packet to last image |
|---|---|---|---|
| 1 | 10.8 us | 118.3 ms (94.7% of the period) | 118.4 ms |
| 2 | 10.8 us | 116.4 ms (93.1%) | 116.4 ms |

`make release` ran the same target on a fresh clone of the release commit 667b779 and got the
same figures to the nanosecond (256 passed, 0 failed, 313.559 ms simulated in 1,406 s).

## New cases after the fixes

The cases of the previous section were run again on the integrated tree that became commit
5dce602, built in its own folder. `top-sim-reset-close`, `top-sim-grid-limit-band`,
`top-sim-grid-ready`, `top-sim-drop-burst`, `top-sim-reset-sys`, `top-sim-grid-wait`,
`top-sim-grid-limit` and `top-sim` passed with no failure. After commit 6b31695 the coverage build
of `top-sim-reset-close` failed once:

```
tb: sys reset starts 1 sys_clk cycles after the complete beat of dump 3
tb: dump 3 dropped, reason 4, at 2.725 ms
tb: FAIL second status frame for dump 3
```

The packet engine closed its flight record a cycle after the ingest took the complete beat, while
the dump record marked the dump ended on that edge, so both reported it. Commit 30d5514 closes
the flight record on the same edge, and `top-sim-reset-close`, `top-sim-reset-sys`,
`top-sim-first-core`, `top-sim` and the packet engine unit tests then passed (154, 232, 144 and
222 checks, and 106 unit tests).

`top-sim-dump-storm` fails and is kept outside CI as a listed miss. A hundred single-packet
dumps arrive at line rate while dump 1 is gridded, and the ingest, which has one free staging
region, cannot take a new dump as fast as they come:

```
tb: FAIL counter DUMPS_RECEIVED reads 92, expected 102 from the frames
tb: FAIL counter PACKETS_DROPPED reads 11, expected 0 from the frames
tb: FAIL counter PACKETS reads 101, expected 112 from the frames
tb: FAIL image dump 102 channel 0 never arrived
```

Every lost frame is counted, and the images of dump 1 now carry their own timestamp, which the
table of dump starts overwrote before (commit f777ad4 sent them with timestamp 0).

## Sixteen full dumps on commit f777ad4

The sixteen-dump run was made on a clean export of commit f777ad4 with `Vtb_top` built as
`make top-sim-full` builds it, on a newly generated 16-dump `mixed_points` case:

```
tb: simulated 2042.702 ms in 9918 s, 0.206 ms/s
tb: 1589 passed, 0 failed
```

All 512 images were bit-exact and no dump was dropped. The last image of a dump left between
98.55 and 98.74 ms after its last packet, against the 250 ms limit.

## Sixteen full dumps on commit 5dce602

`make top-sim-full TOP_FULL_DUMPS=16` on a clean export of commit 5dce602, the first commit with
the burst queue of 256 entries and the counter check:

```
tb: DUMPS_IMAGED reads 16, expected 16 from the frames
tb: DUMPS_DROPPED reads 0, expected 0 from the frames
tb: PACKETS_DROPPED reads 0, expected 0 from the frames
tb: simulated 2042.705 ms in 9982 s, 0.205 ms/s
tb: 1614 passed, 0 failed
```

All 512 images were bit-exact, and the last image of a dump left at most 98.73 ms after its last
packet. Against the release commit 667b779 the RTL differs in the declaration order of three
signals, the missing reset of the binner's region reports, which follow reset registers, and the
edge at which the packet engine closes a completed dump's flight record, which matters only at a
`sys_clk` reset. None of these changes the behaviour of a run without resets.

## Writing the checks from the interface document

The end-of-case counter check and the four new cases were written from `doc/interface.rst` and
the rules of this round alone, without reading the RTL. Nine points could not be decided from the
document. Each was decided in the testbench and then written into the document:

| Point | Decision, now in the interface document |
|---|---|
| A frame lost to a correlator receive reset or cut by a stopped receive clock | lost without a count, or counted in `FCS_ERRORS` if its end reaches the FIFO (counting rules) |
| Packets of the dump that a `sys_clk` reset cut off | start no dump, counted in `PACKETS_DROPPED` (counting rules) |
| A dump started by a packet with a wrong antenna count | counted in `DUMPS_RECEIVED` (register table); the RTL was changed to count it |
| A copy of a packet of an older dump | `DUPLICATES` if received before, otherwise `PACKETS_DROPPED` (counting rules) |
| How soon reasons 7 and 9 follow the limit | less than 2 us, and reason 9 may wait for an image that has started to leave (`GRID_LIMIT_US`) |
| Whether the reason-9 abort may wait for another dump's image at the output | yes (request-meeting table) |
| The image timestamp when many dumps start while one is imaged | the image keeps its own; the RTL was changed to keep it |
| Whether the bitmap clear may overflow the receive FIFO at a dump per packet | yes, bounded in the specification, frames counted in `PACKETS_DROPPED` |
| `GRID_LIMIT_US` written only while `RUN` is 0 | already stated; the cases hold the stream first |

## Sixteen full dumps on the release commit 667b779

`make release` ran `make top-sim-full TOP_FULL_DUMPS=16` on a fresh clone of commit 667b779 in
9,326 s, the case generation included:

```
tb: DUMPS_IMAGED reads 16, expected 16 from the frames
tb: DUMPS_DROPPED reads 0, expected 0 from the frames
tb: PACKETS_DROPPED reads 0, expected 0 from the frames
tb: PACKETS reads 104448, expected 104448 from the frames
tb: simulated 2042.705 ms in 9147 s, 0.223 ms/s
tb: 1614 passed, 0 failed
```

All 512 images were bit-exact and no dump or frame was lost. The last image of a dump left
between 95.5 and 98.73 ms after its last packet, against the 250 ms limit. The input was 6,528
correlator frames per dump, one dump every 125 ms (535 Mb/s of visibility payload), sent at the
link's line rate, and the output 32 images of 131,072 bytes per dump (268 Mb/s of image data).

## Release 1.1: worst alignment at both stations, commit 196b3e4

`make release` on a fresh clone of commit 196b3e4 ran `make top-sim-worst` (regular 16 by 16 layout,
256 antennas, header version 1) and `make top-sim-worst-264` (regular layout of 264 antennas,
header version 2), two dumps each at the 125 ms cadence on the 83.33 MHz core:

| | 256 antennas | 264 antennas |
|---|---|---|
| Gridding, dump 1 and dump 2 (hand-over to last image) | 109.2 and 105.7 ms | 116.4 and 112.0 ms |
| Latency, last packet to last image | at most 109.2 ms | at most 116.4 ms |
| Images | 64 bit-exact | 64 bit-exact |
| Checks | 258 passed, 0 failed | 258 passed, 0 failed |
| Longest wait of a port within its class | 109 grants | 111 grants |

```
tb: input rate 568.8 Mb/s of correlator payload per dump period, 2 dumps
tb: output rate 268.5 Mb/s of image pixels per dump period, 2 dumps
tb: SDRAM controller A peak 275.0 MB/s over the 10 ms ending at 179 ms
tb: SDRAM controller B peak 275.0 MB/s over the 10 ms ending at 153 ms
tb: SDRAM both controllers peak 505.8 MB/s over the 10 ms ending at 149 ms
```

The same two runs on commit e00ab65, before the SDRAM round robin was kept per class, gridded in
the same time but failed on the grant monitor: port 4 was passed over 352 times at 256 antennas and
404 times at 264 against the bound of 196 (`runs/ooc-sdram.md`). The runs of commit 4489ed8 give
the same figures as those of 196b3e4, whose changes are timing changes that keep every cycle.

`make top-sim-modes` passed in the same run with 468 checks: `ANTENNA_COUNT` set to 256, 264 and
256 again, each followed by a dump imaged bit-exact, a version-1 packet dropped at 264 antennas
(reason 3) and a version-2 packet accepted at 256.

## Release 1.1: two full dense-core dumps at both stations, commit 196b3e4

The sixteen-dump runs of the release run went at 0.07 to 0.15 ms of device time a second and could
not finish within the session (see below), so the rates and SDRAM peaks that they report at their
end were taken from two-dump runs on the same clone and binary, made beside them:

```
make -o build/top/sim/Vtb_top top-sim-full TOP_FULL_DUMPS=2 TOP_FULL_ANTENNAS=256
make -o build/top/sim/Vtb_top top-sim-full TOP_FULL_DUMPS=2 TOP_FULL_ANTENNAS=264
```

| | 256 antennas, header version 1 | 264 antennas, header version 2 |
|---|---|---|
| Latency, last packet to last image | 91.4 and 87.5 ms | 97.3 and 92.6 ms |
| Input, correlator payload per dump period | 534.8 Mb/s | 568.8 Mb/s |
| Output, image pixels per dump period | 268.5 Mb/s | 268.5 Mb/s |
| SDRAM peak over 10 ms, controller A | 285.6 MB/s | 279.3 MB/s |
| SDRAM peak over 10 ms, controller B | 288.3 MB/s | 281.3 MB/s |
| SDRAM peak over 10 ms, both controllers | 566.7 MB/s | 557.3 MB/s |
| Images, dumps lost | 64 bit-exact, none | 64 bit-exact, none |
| Checks | 258 passed, 0 failed | 258 passed, 0 failed |

The 256-antenna station has the higher SDRAM peak on the 83.33 MHz image, as review finding T3
expects, and both stay within the 700 MB/s of the two controllers. The second dump's latency is shorter than the first's because no third
dump follows it into the ingest.

## Release 1.1: sixteen full dense-core dumps, commit 196b3e4

`make release` started `make top-sim-full TOP_FULL_DUMPS=16` at 256 and at 264 antennas on a fresh
clone of 196b3e4 at about 16:12 UTC. They shared the machine with the other release checks and CI
and went at 0.07 to 0.15 ms of device time a second. At 20:30 UTC, at 1,913 and 1,923 ms of
device time, each had imaged dumps 1 to 14 (448 images each) with no failed check, no dropped
dump and no lost frame:

| | 256 antennas | 264 antennas |
|---|---|---|
| Dumps imaged | 14 of 16 | 14 of 16 |
| Latency, last packet to last image | 91.4 to 91.6 ms | 97.3 to 97.5 ms |

The rates and SDRAM peaks that the runs print at their end are in the two-dump section above.

Both runs finished at about 20:45 UTC, every one of the 512 images of each bit-exact:

| | 256 antennas | 264 antennas |
|---|---|---|
| Dumps imaged, dropped | 16, 0 | 16, 0 |
| Worst latency | 91.6 ms | 97.5 ms |
| Input, output per dump period | 534.8 Mb/s, 268.4 Mb/s | 568.8 Mb/s, 268.4 Mb/s |
| SDRAM peak over 10 ms, A, B, both | 287.4, 289.9, 569.7 MB/s | 280.8, 281.7, 558.7 MB/s |
| Checks | 1,616 passed, 0 failed | 1,616 passed, 0 failed |

## Release 1.1 after the defect mends: worst alignment and station changes, commit 3346967

`make top-sim-worst`, `make top-sim-worst-264` and `make top-sim-modes` on commit 3346967 gave the
figures of 196b3e4 to the microsecond: gridding 109.199 and 105.721 ms at 256 antennas and 116.418
and 111.986 ms at 264, 258 checks passed in each, a port passed over at most 109 and 111 times
within its class, and the same rates and SDRAM peaks (505.8 MB/s on both controllers over 10 ms at
264 antennas). `top-sim-modes` passed with 468 checks. None of the mends changes the cycle of a
normal dump.

## Release 1.1 after the defect mends: sixteen full dense-core dumps, commit 3346967

`make top-sim-full TOP_FULL_DUMPS=16` at 256 and at 264 antennas on commit 3346967, side by side
with the place and route and the other release checks, at about 0.34 ms of device time a second:

```
256: tb: input rate 534.8 Mb/s of correlator payload per dump period, 16 dumps
256: tb: worst latency 91.603 ms from a dump's last packet to its last image
256: tb: SDRAM both controllers peak 569.7 MB/s over the 10 ms ending at 891 ms
256: tb: simulated 2034.568 ms in 5936 s, 0.343 ms/s
256: tb: 1616 passed, 0 failed
264: tb: input rate 568.8 Mb/s of correlator payload per dump period, 16 dumps
264: tb: worst latency 97.493 ms from a dump's last packet to its last image
264: tb: SDRAM both controllers peak 558.7 MB/s over the 10 ms ending at 670 ms
264: tb: simulated 2044.155 ms in 5983 s, 0.342 ms/s
264: tb: 1616 passed, 0 failed
```

Every image of both runs was bit-exact, no dump or frame was lost, and the rates, latencies and
SDRAM peaks per controller (287.4 and 289.9 MB/s at 256, 280.8 and 281.7 MB/s at 264) equal those
of 196b3e4.

## Release run of commit 29cb192

`make release` on a clean clone of commit 29cb192, whose RTL is that of 3346967, at 0.27 ms of
device time a second beside the other checks:

```
256: tb: worst latency 91.603 ms from a dump's last packet to its last image
256: tb: SDRAM both controllers peak 569.7 MB/s over the 10 ms ending at 891 ms
256: tb: simulated 2034.568 ms in 7445 s, 0.273 ms/s
256: tb: 1616 passed, 0 failed
264: tb: worst latency 97.493 ms from a dump's last packet to its last image
264: tb: SDRAM both controllers peak 558.7 MB/s over the 10 ms ending at 670 ms
264: tb: simulated 2044.155 ms in 7599 s, 0.269 ms/s
264: tb: 1616 passed, 0 failed
```

The sixteen-dump runs gave the figures of 3346967 above: 512 images bit-exact at each station,
input 534.8 and 568.8 Mb/s, output 268.4 Mb/s, and the same SDRAM peaks per controller.
`top-sim-worst` and `top-sim-worst-264` passed with 258 checks each and the same latencies (109.2
and 116.4 ms at most), and `top-sim-modes` with 468 checks.

## Release run of commit c979b3f

`make release` on a clean clone of commit c979b3f, whose RTL carries the two reset mends and the
Ethernet timing changes, at 0.285 ms of device time a second beside the other checks:

```
256: tb: worst latency 91.603 ms from a dump's last packet to its last image
256: tb: SDRAM both controllers peak 569.7 MB/s over the 10 ms ending at 891 ms
256: tb: simulated 2034.568 ms in 7140 s, 0.285 ms/s
256: tb: 1616 passed, 0 failed
264: tb: worst latency 97.493 ms from a dump's last packet to its last image
264: tb: SDRAM both controllers peak 558.7 MB/s over the 10 ms ending at 670 ms
264: tb: simulated 2044.155 ms in 7160 s, 0.285 ms/s
264: tb: 1616 passed, 0 failed
```

The sixteen-dump runs gave the figures of commit 29cb192: 512 images bit-exact at each station,
input 534.8 and 568.8 Mb/s, output 268.4 Mb/s, and SDRAM peaks of 287.4 and 289.9 MB/s per
controller at 256 antennas and 280.8 and 281.7 MB/s at 264. `top-sim-worst` and
`top-sim-worst-264` passed with 258 checks each and the same latencies (109.2 and 116.4 ms at
most), and `top-sim-modes` with 468 checks.

## Release run of commit bd4b778

`make release` on a clean clone of commit bd4b778, whose RTL carries the ingest's dropped reports
after a `sys_clk` reset and its shorter paths, at 0.26 ms of device time a second beside the other
checks:

```
256: tb: worst latency 91.620 ms from a dump's last packet to its last image
256: tb: SDRAM both controllers peak 570.2 MB/s over the 10 ms ending at 409 ms
256: tb: simulated 2034.580 ms in 7805 s, 0.261 ms/s
256: tb: 1616 passed, 0 failed
264: tb: worst latency 97.494 ms from a dump's last packet to its last image
264: tb: SDRAM both controllers peak 561.2 MB/s over the 10 ms ending at 1919 ms
264: tb: simulated 2044.195 ms in 7866 s, 0.260 ms/s
264: tb: 1616 passed, 0 failed
```

512 images were bit-exact at each station, with input 534.8 and 568.8 Mb/s and output 268.4 Mb/s.
The SDRAM peaks per controller were 287.8 and 289.8 MB/s at 256 antennas and 280.7 and 282.6 MB/s
at 264. `top-sim-worst` and `top-sim-worst-264` passed with 258 checks each and the latencies of
commit c979b3f (109.2 and 116.5 ms at most), and `top-sim-modes` with 468 checks.

## Release run of commit 239c0df

`make release` on a clean clone of commit 239c0df, whose RTL carries the image output's first-read
flag, the drop step without the port handshake and the SDRAM ports' `init_done` register, at 0.28
ms of device time a second beside the other checks:

```
256: tb: worst latency 91.620 ms from a dump's last packet to its last image
256: tb: SDRAM both controllers peak 570.2 MB/s over the 10 ms ending at 409 ms
256: tb: simulated 2034.580 ms in 7175 s, 0.284 ms/s
256: tb: 1616 passed, 0 failed
264: tb: worst latency 97.494 ms from a dump's last packet to its last image
264: tb: SDRAM both controllers peak 561.2 MB/s over the 10 ms ending at 1919 ms
264: tb: simulated 2044.195 ms in 7189 s, 0.284 ms/s
264: tb: 1616 passed, 0 failed
```

512 images were bit-exact at each station, with input 534.8 and 568.8 Mb/s and output 268.4 Mb/s.
The SDRAM peaks per controller were 287.8 and 289.8 MB/s at 256 antennas and 280.7 and 282.6 MB/s
at 264, the figures of commit bd4b778. `top-sim-worst` and `top-sim-worst-264` passed with 258
checks each (109.2 and 116.5 ms at most), and `top-sim-modes` with 468 checks.
