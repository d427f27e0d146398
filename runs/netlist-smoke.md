# Netlist smoke test

The smoke test simulates the netlist that `make synth-top` writes (`synth_ecp5 -nowidelut`) under
the top-level testbench, in Verilator, in place of the RTL. The testbench is the one of
`tests/top`, with its RGMII, SDRAM, MDIO and flash models, and the netlist gets the same host
register frames and correlator frames as an RTL run. Every image that leaves is compared bit for
bit with the fixed-point model.

The figures below come from commit 6b31695 with the files of this run added, on a shared machine
under a load of 12 to 15. The section on the earlier run keeps the figures of commit f777ad4.

## Running it

You run it with `make netlist-smoke`. It is not part of CI, because the build of the netlist
testbench and the runs together take about 50 minutes on four cores.

| Target | What it runs | Time on 6b31695 |
|---|---|---|
| `netlist-prims` | the models of the EBR, the multiplier, the flip-flop and the distributed RAM alone, then with a planted fault | 1 min |
| `netlist-sim` | the netlist on one 8-antenna `mixed_points` dump with register traffic, until 24 ms | 21 min build, 26 min run |
| `netlist-faults` | a run that asks for a force inside the design, then the smoke run against a wrong expected pixel until 13.5 ms | 15 min |

`netlist-sim` passes only if the testbench reports no failure and at least `NETLIST_IMAGES`
(default 1) whole images were compared. `tests/netlist/smoke_check.py` gives the verdict from the
log, so a run that stops early or never reaches an image fails. The register traffic is
`tests/cases/netlist/smoke.tbs`: reads of `ID`, `CONTROL`, `STATUS` and `ANTENNA_COUNT`, a write
of `ANTENNA_COUNT` that must be refused while imaging runs, a write and read of `PHY_RESET`, an MDIO
read of the correlator PHY, and the dump counters once channel 0 of dump 1 has left. When the run
ends, the testbench reads its eight end-of-case counters as in every top-level run.

The netlist keeps the synthesis defaults of the top level, so the PHY reset lasts
`PHY_RESET_CYCLES` = 1,250,000 `sys_clk` cycles (10 ms) instead of the 5,000 of the RTL
testbench. No image can leave before about 13 ms of device time.

## Cell models

`write_verilog` turns the JSON netlist into Verilog. Yosys ships behavioural models for the logic
cells, and only black boxes for the block RAM, the multipliers and the I/O and clock primitives.

| Cell | Count | Model |
|---|---|---|
| `LUT4` | 37,942 | yosys `ecp5/common_sim.vh`, used where it lies |
| `CCU2C` | 6,989 | yosys `ecp5/ccu2c_sim.vh` |
| `TRELLIS_FF` | 45,124 | yosys `ecp5/common_sim.vh` |
| `TRELLIS_DPR16X4` | 1,124 | yosys `ecp5/common_sim.vh` |
| `DP16KD` | 144 | `tests/sim_lib/ecp5_ebr_dsp.v` (yosys has a black box) |
| `MULT18X18D` | 80 | `tests/sim_lib/ecp5_ebr_dsp.v` (yosys has a black box) |
| `TRELLIS_IO`, bidirectional | 66 | renamed to `BB`, `tests/top/ecp5_io_sim.v` |
| `IDDRX1F`, `ODDRX1F`, `DELAYG` | 10, 14, 10 | `tests/sim_lib/ecp5_prims.v`, as in the RTL runs |
| `EHXPLLL` | 1 | `tests/sim_lib/ehxplll_sim.v`, as in the RTL runs |
| `USRMCLK` | 1 | `tests/top/ecp5_io_sim.v` |

The SDRAM pin registers are plain `TRELLIS_FF` cells with `syn_useioff` in the netlist, because
nextpnr moves them into the I/O cells, so no `OFS1P3*`, `IFS1P3*`, `OUTFF` or `INFF` cell occurs.
Each `BB` of the RTL is a bidirectional `TRELLIS_IO` after synthesis. The yosys model of that
cell compares its `T` input with `1'bz`, which Verilator rejects as a top-level tristate, so the
netlist step checks that every `TRELLIS_IO` is bidirectional and renames it back to `BB`, whose
testbench model drives the pad exactly as the yosys one does in two-state logic.

## Probes and forces in the netlist

`tb_top.v` reads nets inside the design and forces two of them. `tests/netlist/netlist_tb.py`
writes a copy of it for the netlist in which each reference is handled in one of three ways.

| Reference in `tb_top.v` | Feeds | In the netlist variant |
|---|---|---|
| `corr_mdio_oe`, `host_mdio_oe` | MDIO device models | `~u_corr_mdio_T`, `~u_host_mdio_T` |
| `sys_rst`, `core_rst`, `corr_rx_rst`, `host_rx_rst` | reset watch and `reset-start`, `reset-end` | the nets of the same names |
| `flash_clk` | flash model | `flash_clk` |
| `sdram_a_dq_oe[0]`, `sdram_b_dq_oe[0]` | SDRAM models | `~g_oe[0].drive_off` of each controller |
| `sdram_capture_clk` | read capture check | `sys_clk` |
| `smp_valid`, `smp_ready`, `smp_kind`, `smp_data` | complete beat report, `after-complete` | tied to zero |
| `grid_binned_ready`, `binned_seq` | hand-over report, `handed-over`, `--gridding-limit-ms` | tied to zero |
| force on `u_ingest.u_sample_fifo.ready_next` | `--hold-ingest` | `$fatal` |
| force on `domain_reset` | `pulse` | `$fatal` |

The script fails if a mapped net is missing from the netlist, if a listed reference no longer
occurs in `tb_top.v`, or if a hierarchical reference is left unmapped, so a renamed or new probe
stops the build. The RTL build of `tb_top` is not changed.

In a netlist run you therefore get no complete beat or hand-over lines, and channel 31 of a dump
is reported as imaged with no hand-over seen. A script step on `after-complete` or `handed-over`
never becomes due, and `--gridding-limit-ms` checks nothing. The smoke script uses none of them.
A run with `--hold-ingest` or a `pulse` step stops with the `$fatal` at the moment the force would
have been applied:

```
tb: ingest input held not ready from 0.010 ms for 5 us
[10000000] %Fatal: tb_top_netlist.v:125: Assertion failed in TOP.tb_top: netlist testbench: u_core.u_ingest.u_sample_fifo.ready_next cannot be forced in the netlist
```

`make netlist-faults` runs the first of these and fails unless the run stops with that message.
The `pulse` case was run once by hand with a one-line script (`at 0.01 pulse 1`) and stopped with
the message for `domain_reset`.

## Primitive models

The models describe the behaviour that the yosys memory and multiplier mapping relies on: port widths of 1 to 18 bits and 36 bits for the
pseudo dual-port mode, the byte enables on the low address pins at 18 and 36 bits, the optional
output register with its own enable, the three write modes, synchronous or asynchronous output
reset, and a multiplier whose operands are each signed or unsigned by its own pin. The storage is
2,048 nine-bit units in the order of the `INITVAL` vectors, and every port width reads and writes
that layout. Settings that no test exercises stop the simulation at time zero: a chip-select
decode other than `0b000`, `INIT_DATA` other than `STATIC`, a 36-bit read without the 36-bit
write, and every register option of the multiplier.

`tests/netlist/tb_primitives.v` drives each EBR configuration of the netlist through both ports
against a word array: every word written and read back, partial writes with the byte enables,
clock enable and output-register enable held low, asynchronous and synchronous output reset, the
output of a port during its own write, and writes through port B read through port A. It also
checks the yosys flip-flop and distributed RAM models in the settings that the netlist uses. The
netlist of 6b31695 uses the same six EBR configurations as that of f777ad4, with eight more
inferred 36-bit memories, and the same fifteen `TRELLIS_FF` settings. Every multiplier has all
its registers off.

| Configuration | Instances in the netlist | Checks | Failed |
|---|---|---|---|
| 36/36 bits, output registers, async reset (SDRAM FIFOs) | 6 | 774 | 0 |
| 36/36 bits, no output register, async reset (inferred) | 51 | 772 | 0 |
| 18/18 bits, read-before-write, async reset (inferred) | 69 | 2,404 | 0 |
| 9/9 bits, read-before-write, async reset (inferred) | 8 | 4,132 | 0 |
| 18/18 bits, output register on B (Ethernet buffers) | 6 | 2,405 | 0 |
| 4/4 bits, output register on B (Ethernet buffers) | 4 | 8,229 | 0 |
| 18 bits write-through, 1 bit async (not used) | 0 | 2,403 and 32,804 | 0 |
| `INITVAL` layout read at 18, 9 and 36 bits | | 80 | 0 |
| `MULT18X18D`, all four sign settings, corners and 2,000 random pairs each | 80 | 8,064 | 0 |
| `TRELLIS_FF` (yosys), seven of the `CEMUX`, `SRMODE` and `REGSET` settings | 45,124 | 56,007 | 0 |
| `TRELLIS_DPR16X4` (yosys), random writes and reads | 1,124 | 4,000 | 0 |

With the product bit 10 of the multiplier flipped in a copy of the model
(`make netlist-prims-fault`), all 8,064 multiplier checks fail:

```
tb_primitives: mult u0x1ffff x u0x1ffff gives 0x3fffc0401, expected 0x3fffc0001
tb_primitives: mult 8064 checks, 8064 failed
```

## The 36-bit read order

Both the yosys mapping and the nextpnr packer write a 36-bit word with `DIA` as bits 17 to 0 and
`DIB` as bits 35 to 18. The yosys mapping reads bits 17 to 0 on `DOA`, and `sdram_fifo`
instantiates the EBR in the same way. The nextpnr packer turns the vendor primitive `PDPW16KD`
into a `DP16KD` with `DO0` to `DO17` on `DOB` and `DO18` to `DO35` on `DOA`, which is the opposite
order. No document consulted for these runs gives the pin order of the 36-bit mode of `DP16KD`,
so the order of the silicon is open.

The model reads in the yosys order by default. Defining `DP16KD_PDP36_LOW_ON_DOB` reads in the
order of the `PDPW16KD` lowering. On f777ad4 the netlist was run in both orders, the second from a
binary built by hand with the define added to the Verilator command of `netlist-sim`:

| Read order | Result on f777ad4 |
|---|---|
| yosys (`DOA` low) | all 32 channels bit-exact, 155 passed, 0 failed |
| `PDPW16KD` lowering (`DOB` low) | channel 0 with exponent 1 instead of 7 and 65,515 of 65,536 pixels wrong |

The netlist is correct only if the silicon follows the yosys order. On 6b31695, 57 EBRs are in the
36-bit mode (the six SDRAM FIFOs and 51 inferred memories) and depend on it. The `DOB` order was
not run again on this commit. A hardware test of one EBR, or 36-bit memories built from two 18-bit
EBRs, would remove the doubt.

## Netlist build on 6b31695

Since f777ad4, `tb_top.v` reads the ingest's sample handshake and the binner's hand-over, and
forces the sample FIFO's ready register and the domain reset request. The netlist build of the
testbench then stopped in `netlist_tb.py`, which maps only the probes that it lists:

```
netlist_tb: hierarchical references without a netlist net: dut.domain_reset, dut.u_core.binned_seq,
dut.u_core.grid_binned_ready, dut.u_core.smp_data, dut.u_core.smp_kind, dut.u_core.smp_ready,
dut.u_core.smp_valid, dut.u_core.u_ingest.u_sample_fifo.ready_next
```

`smp_valid`, `smp_ready`, `ready_next` and `domain_reset` do not exist in the netlist under those
names. The new probes only feed optional reports and triggers, so the netlist variant ties them to
zero, and it replaces each force by a `$fatal` that fires only if a run asks for it (see the
section on probes and forces). Note that `grid_binned_ready` and `binned_seq` do keep their names
in the netlist of 6b31695 and are tied as well. Mapping them would bring back the hand-over report
in netlist runs, and it was not tried.

The checks of the script were seen to fail on a copy of `tb_top.v` with an extra probe
(`dut.u_core.grid_start`) and on a copy of the netlist with `u_corr_mdio_T` renamed:

```
netlist_tb: hierarchical references without a netlist net: dut.u_core.grid_start
netlist_tb: no netlist net for probe dut.corr_mdio_oe (netlist net u_corr_mdio_T)
```

| Commit | Testbench build | Smoke run to 24 ms | All 32 channels |
|---|---|---|---|
| f777ad4 | builds | channels 0 to 9 bit-exact | bit-exact |
| 6b31695, before | stops in `netlist_tb.py` | not run | not run |
| 6b31695, after | builds | channels 0 to 9 bit-exact | bit-exact |

## Results on 6b31695

The netlist came from `make synth-top` of commit 6b31695 (`utilisation: 5 passed, 0 failed`). The
smoke run reached ten whole images by 24 ms of device time, each bit-exact, with every
register read as expected and no SDRAM timing or capture error:

```
tb: 24 register responses at 10.612 ms, correlator stream starts
tb: image dump 1 channel 0 done at 12.919 ms, 2.247 ms after the last packet
tb: image dump 1 channel 9 done at 23.035 ms, 12.363 ms after the last packet
tb: 251616 read captures, setup margin 1.93 ns, hold margin 3.17 ns
tb: simulated 24.006 ms in 1571 s, 0.015 ms/s
tb: 100 passed, 0 failed
smoke_check: passed
```

A longer run of the same binary, case and script with `--max-ms 90` in place of `--until-ms`
went on until all 32 images had left, each bit-exact, and the end-of-case counters matched:

```
tb: image dump 1 channel 31 done at 47.819 ms, 37.147 ms after the last packet
tb: dump 1 imaged with no hand-over seen
tb: DUMPS_IMAGED reads 1, expected 1 from the frames
tb: 811232 read captures, setup margin 1.93 ns, hold margin 3.17 ns
tb: simulated 47.823 ms in 3049 s, 0.016 ms/s
tb: 165 passed, 0 failed
```

`smoke_check.py` with `--images 32` passes on this log.

`make -j2 netlist-smoke` ran `netlist-sim` and `netlist-faults` side by side and took 26 minutes
once the testbench was built. The all-32 run used a third core at the same time.

| Run | Length | Images compared | Result | Wall time |
|---|---|---|---|---|
| `netlist-prims` and its fault | | | 122,074 checks passed, and all 8,064 multiplier checks failed with the flipped bit | 1 min |
| smoke (`netlist-sim`) | 24 ms | channels 0 to 9, bit-exact | 100 passed, 0 failed | 1,571 s |
| held ingest input (`netlist-faults`) | stopped at 0.010 ms | none | `$fatal` as required | 1 s |
| wrong expected pixel (`netlist-faults`) | 13.5 ms | channel 0 | the pixel caught, 72 passed, 1 failed | 889 s |
| all 32 channels, `--max-ms 90` | 47.8 ms, to the last image | channels 0 to 31, bit-exact | 165 passed, 0 failed | 3,049 s |

The planted pixel (column 130, row 120 of channel 0) is reported as the only failure:

```
tb: FAIL image dump 1 channel 0: 1 pixels differ, first at column 130 row 120 (-526, expected -525)
```

The RTL testbench (the `make top-sim` binary of the same commit) ran the same case and script until
14 ms, with 100 passed and 0 failed. It holds the PHY in reset for 5,000 cycles only, so the time
from the last correlator packet to each image is the measure to compare.

| Channel | RTL, ms after the last packet | Netlist, ms after the last packet |
|---|---|---|
| 0 | 2.247 | 2.247 |
| 1 | 3.371 | 3.371 |
| 2 | 4.498 | 4.497 |
| 4 | 6.743 | 6.743 |
| 5 | 7.867 | 7.868 |
| 8 | 11.241 | 11.239 |
| 9 | 12.364 | 12.363 |
| Speed | 0.193 ms/s | 0.015 ms/s |

The netlist follows the RTL to within 2 us, which is the difference of clock phases after the two
resets. It simulates about thirteen times slower on one core of the loaded machine, and the 10 ms
PHY reset alone takes about eleven minutes.

## Release commit 667b779

`make release` ran `make netlist-smoke` on a fresh clone of commit 667b779, whose netlist is that of
commit 30d5514 (the packet engine's flight record closes on the edge the ingest takes the complete
beat). The check passed in 3,366 s, build included:

```
tb: 100 passed, 0 failed
smoke_check: image dump 1 channel 9 whole and compared at 23.035 ms
smoke_check: 13 register reads matched
smoke_check: 24.006 ms of device time in 1835 s, 0.013 ms/s
smoke_check: passed
netlist-faults: held ingest input stopped the run
netlist-faults: wrong expected pixel caught
```

Channels 0 to 9 of the dump were bit-exact. The run of all 32 channels was made on 6b31695 only.

## Earlier run on f777ad4

The first netlist smoke test ran on commit f777ad4, whose `tb_top.v` read only the probes that
the netlist maps today. Its netlist had 36,301 `LUT4`, 6,909 `CCU2C`, 44,398 `TRELLIS_FF`,
1,202 `TRELLIS_DPR16X4` and 136 `DP16KD` (49 in the 36-bit mode). The testbench build took
26 minutes.

| Run | Model order | Length | Images compared | Result | Wall time |
|---|---|---|---|---|---|
| smoke, first script | yosys | stopped at 13 ms | channel 0, bit-exact | `CONTROL` read 3, script expected 1 | |
| smoke (`netlist-sim`) | yosys | 24 ms | channels 0 to 9, bit-exact | 90 passed, 0 failed | 1,544 s |
| wrong expected pixel (`netlist-faults`) | yosys | 13.5 ms | channel 0 | the pixel caught, 62 passed, 1 failed | 902 s |
| `PDPW16KD` read order | `DOB` low | 13.5 ms | channel 0 | wrong exponent and pixels, 61 passed, 2 failed | 972 s |
| all 32 channels, `--max-ms 90` | yosys | 47.8 ms, to the last image | channels 0 to 31, bit-exact | 155 passed, 0 failed | 2,941 s |

The first run failed on its own script. It expected `CONTROL` to read 1 when the correlator stream
starts, but bit 1 (commit pending) is still set then, because the set-up frames commit a
calibration bank and the commit is taken at the next dump start. The script now expects 3 there
and 1 after the first image, and both reads pass.

The RTL testbench ran the same case and script until 14 ms with 90 passed and 0 failed, and the
netlist followed it to within 2 us from the last correlator packet to each image (channel 0 at
2.247 ms in both, channel 9 at 12.364 ms and 12.363 ms).

## What the substitution leaves out

- Every model is zero-delay, so the run checks function and not timing. The clocks are ideal, the
  PLL locks after a fixed 2 us and `DELAYG` adds no delay.
- Global set/reset is not modelled. Each flip-flop starts at its `REGSET` value and each EBR at its
  `INITVAL` contents, with its outputs at zero.
- A read and a write of one EBR address on the same edge return the old word. The silicon result
  of such a collision is not modelled, and the FIFOs of the design never load such a word.
- In the 36-bit mode `WEA` gates the write as at the other widths. Every instance ties it high.
- The multiplier registers, the cascade and the shift inputs are not modelled.
- Chip-select decodes other than `0b000` and the timing of the asynchronous reset release
  (`ASYNC_RESET_RELEASE`) are not modelled.
- The complete beat and the hand-over are not observed, and nothing inside the design can be
  forced.

## Not run

- Channels 10 to 31 in `make netlist-sim`, which stops at 24 ms to keep the run under half an
  hour. The run of all 32 channels is not a make target.
- Every other top-level case (resets of each domain, stalls, bad frames, link loss, a second dump)
  was run on the RTL only. The cases that need `pulse`, `--hold-ingest`, `after-complete` or
  `handed-over` cannot run on the netlist.
- The `DOB` read order of the 36-bit mode was not run on 6b31695.
- The yosys models of `LUT4` and `CCU2C` were used as shipped and were not tested alone. Seven of
  the fifteen `TRELLIS_FF` settings of the netlist were tested alone, covering each value of
  `CEMUX`, `SRMODE` and `REGSET`.
- The models were not compared line by line with the text of the ECP5 family data sheet and the
  memory and sysDSP usage guides.
- Verilator threads were not tried on the netlist.

## Release commit 196b3e4, 264 antennas

`make release` ran `make netlist-smoke` on a fresh clone of commit 196b3e4: the synthesized netlist
under the top-level testbench on one dense-core dump of 264 antennas with header version 2 (6,944
correlator frames), until 100 ms of device time. It passed in 14,766 s, build and primitive tests
included, beside the other release checks:

```
tb_primitives: 122074 checks, 0 failed
smoke_check: image dump 1 channel 0 whole and compared at 88.766 ms
smoke_check: image dump 1 channel 9 whole and compared at 98.917 ms
smoke_check: 13 register reads matched
smoke_check: 100.008 ms of device time in 11722 s, 0.009 ms/s
smoke_check: passed
```

Channels 0 to 9 of the dump were whole and bit-exact against the model, and every register read of
the script matched (126 checks passed). In the same target `netlist-faults` showed a held ingest
input stopping the run and a wrong expected pixel caught.

## Release commit 3346967

`make netlist-smoke BUILD=build/rel` on the netlist of commit 3346967 (run from commit 56d7498,
whose `netlist_tb.py` ties the two probes that the defect cases added to the top-level testbench,
the dump start number and the status overflow count) passed in 7,200 s, beside the other release
checks:

```
smoke_check: image dump 1 channel 0 whole and compared at 88.766 ms
smoke_check: image dump 1 channel 9 whole and compared at 98.917 ms
smoke_check: 13 register reads matched
smoke_check: 100.008 ms of device time in 5614 s, 0.018 ms/s
smoke_check: passed
netlist-faults: wrong expected pixel caught
```

Channels 0 to 9 of the 264-antenna dump were whole and bit-exact against the model, at the same
times as on 196b3e4. Before the probes were tied, `netlist_tb.py` refused to write the netlist
testbench, because the two new hierarchical references have no net in the netlist.

## Release run of commit 29cb192

`netlist-smoke` in `make release` on a clean clone of commit 29cb192, on a netlist byte for byte
that of 3346967, passed in 8,266 s:

```
smoke_check: image dump 1 channel 9 whole and compared at 98.917 ms
smoke_check: 13 register reads matched
smoke_check: 100.008 ms of device time in 6556 s, 0.015 ms/s
smoke_check: passed
netlist-faults: held ingest input stopped the run
netlist-faults: wrong expected pixel caught
```

## Release run of commit c979b3f

`netlist-smoke` in `make release` on a clean clone of commit c979b3f, on the netlist of that
commit, passed in 8,022 s:

```
smoke_check: image dump 1 channel 9 whole and compared at 98.917 ms
smoke_check: 13 register reads matched
smoke_check: 100.008 ms of device time in 5923 s, 0.017 ms/s
smoke_check: passed
netlist-faults: held ingest input stopped the run
netlist-faults: wrong expected pixel caught
```

## Release run of commit bd4b778

`netlist-smoke` in `make release` on a clean clone of commit bd4b778, on the netlist of that
commit, passed in 8,759 s:

```
smoke_check: image dump 1 channel 9 whole and compared at 98.953 ms
smoke_check: 13 register reads matched
smoke_check: 100.009 ms of device time in 7026 s, 0.014 ms/s
smoke_check: passed
netlist-faults: held ingest input stopped the run
netlist-faults: wrong expected pixel caught
```

The fault run now looks for the force on the sample crossing's level ready (`ready_level`).

## Release run of commit 239c0df

`netlist-smoke` in `make release` on a clean clone of commit 239c0df, on the netlist of that
commit, passed in 8,124 s:

```
smoke_check: image dump 1 channel 9 whole and compared at 98.953 ms
smoke_check: 13 register reads matched
smoke_check: 100.009 ms of device time in 5921 s, 0.017 ms/s
smoke_check: passed
netlist-faults: held ingest input stopped the run
netlist-faults: wrong expected pixel caught
```
