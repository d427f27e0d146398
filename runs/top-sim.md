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
