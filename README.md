# castle-img

castle-img is the FPGA image of an all-sky imaging back end for 256-antenna low-frequency
stations. Correlator dumps arrive over one gigabit RGMII port, and 32 channel images of 256 by 256
pixels leave over another, eight dumps a second. The target is the LFE5U-85F, speed grade 7, in the
CABGA554 package. The design is written in Verilog.

| Document | Content |
|---|---|
| `doc/specification.rst` | the design unit by unit, budgets, clocks, resets and crossings |
| `doc/interface.rst` | ports and pins, packet and frame formats, registers, ordering rules |
| `doc/clocking.rst` | PLL settings and the SDRAM and RGMII timing budgets |
| `doc/pins.rst` | pin and bank plan |
| `doc/design_review.rst` | review findings, their fixes and the tests that cover them |
| `doc/model_checking.rst` | the Murphi models, what they leave out and their results |
| `model/README.rst` | the fixed-point model and the testbench file formats |
| `rtl/top/README.md`, `rtl/sdram/README.md` | top-level wiring, resets and read timing, SDRAM arbitration |
| `runs/` | records of the runs that decided something |

## Tests

CI runs `.ci/run`, which installs its packages and then runs

```
make test
```

This lints every unit and the whole design, runs the model checks, the documents' figure check,
the LPF check, every unit testbench, the top-level testbench on short dumps with resets, the
review cases and the cases written from the interface document, synthesis of the whole design
with `synth_ecp5`, packing for LFE5U-85F CABGA554 with the checks that every SDRAM pin register
sits in its I/O cell and that no reset net of those registers spans two banks, and the planted
faults of `tests/faults/table.csv`. `.ci/run` runs one make job per core, up to twelve.
On commit 6d13ab9 `.ci/run` passed in a fresh clone with an empty HOME in 791 s (13.2 minutes)
at -j12 on a 15-core machine.

Full-size runs are separate make targets and are not part of CI:

| Target | What it runs |
|---|---|
| `make model` | Murphi models of the dump buffers and the lane pipeline (Rumur) |
| `make model-accuracy` | model images of all 32 channels of every sky against the double-precision reference |
| `make top-sim-full` | full 256-antenna dumps in the top-level testbench (`TOP_FULL_DUMPS=16` for sixteen) |
| `make top-sim-worst` | the worst-alignment layout (regular, four cells apart) at 256 antennas |
| `make pnr SEED=n` | place and route of the whole design, then `pnr-reports` (hold, crossings, cells per unit, picture, summary) |
| `make pnr-allow-fail SEED=n` | the same with `--timing-allow-fail`, to read the figures of a failing run |
| `make eth-flash-image BITSTREAM=...` | the flash image with `ecpmulti` |

`make pnr` runs the floorplan script `constraints/floorplan.py` through `--pre-place`. Its default
scope fixes the fabric register behind each SDRAM DQ input register beside its pad. The region
scopes (`FLOORPLAN_SCOPE=pins` or `all`) are kept for reference and do not complete with nextpnr
0.11.1 (see known issues). Set `FLOORPLAN=` to run without the script.

Set `build/` to a link into a cache folder before a long run, for example
`ln -s /var/cache/castle-img-build build`.

## Status

The figures below come from the run records named beside them.

| Requirement | Status | Evidence |
|---|---|---|
| Model error at least 50 dB below the image peak on every sky | met, worst 56.3 dB over all 32 channels of eight skies, two with receiver noise and flagged antennas | `runs/model-accuracy.md` |
| Every clock met in the whole design with real I/O, no allow-fail, on the committed seed and one other | met on seeds 1 (committed), 2 and 3 of commit f9e3344: `core_clk` 91.3 to 98.6 MHz, `sys_clk` 128.9 to 130.8 MHz, receive clocks 178.0 MHz or more. Seed 4 misses `sys_clk` at 121.2 MHz. The previous commit 9b99a77 met every clock on all four seeds (run 9) | `runs/pnr-full.md` runs 9 and 10 |
| Hold met | no violation on any seed of run 10 within each clock and between related clocks. nextpnr does not check crossings between unrelated clocks (known issue 3) | `scripts/pnr/hold_check.py`, `runs/pnr-full.md` |
| Every clock crossing listed, synchronized and bounded in the routed delays | met on run 10: 57 gray-pointer buses, skew at most 1.00 ns against 8.0 or 13.33 ns | `scripts/pnr/crossings.py`, `runs/pnr-full.md` |
| Each external interface has a timing budget with its assumed figures marked | met for SDRAM and RGMII with every pin register in its I/O cell; device, PHY and board figures assumed | `doc/clocking.rst` |
| Every port pinned with its I/O standard, no bank mixing 2.5 and 3.3 V | met | `make lpf-check`, `constraints/castle_img.lpf` |
| Bitstream packs | met, `ecppack` in `make pnr` on seeds 1 to 3 of run 10 and all four of run 9 | `runs/pnr-full.md` |
| One full 256-antenna dump bit-exact at line rate | met on commit 9b99a77 (149 checks, last image 95.6 ms after the last packet), not rerun on f9e3344, whose changes are registered paths in the core and scheduler | `runs/top-sim.md` |
| Sixteen full dumps at line rate, no dump lost, images within 250 ms | met on the unit RTL of 15:54 UTC on 20 December (512 images bit-exact, worst 98.5 ms). A rerun on 9b99a77 was stopped at 258 ms of 2,300, because at 0.2 ms/s it needs about three hours | `runs/top-sim.md` |
| Dump buffer and lane pipeline protocols model-checked | met, both models in line with the RTL, seven seeded faults give counterexamples | `runs/murphi.md` |
| A lost link or incomplete dump is dropped and flagged, the next dump images with no reset | met in the top-level cases (link loss, bad frames, drop burst, resets of each domain, grid limit and wait). On the regular layout a dump is lost in the ingest before it completes (known issue 1) | `make test` |
| Out-of-context timing a third above each clock | met for the lane, ingest and FFT; met on some seeds only for the SDRAM controller and the Ethernet side | `runs/ooc-*.md` |
| 90% line coverage, netlist smoke test, four-state run | not done | known issue 7 |

## Known issues

Misses, failing tests, weaknesses and parts not built, each with its reason.

1. `top-sim-worst` fails: on the regular 16 by 16 layout the dump is lost in the ingest. The 32
   channel records of a baseline land in one band, so the bins fill in step and emit their bursts
   together, the binner's burst queue of four entries stalls the bin pipeline for about 400 of
   every 750 cycles at band edges, and the correlator receive FIFO overflows (49 frames lost by
   74 ms). The dump never completes, and in a case with one dump nothing reports it. A burst queue
   of 64 entries removed the overflow in a private copy (0 lost frames, the dump handed to the
   gridder at 72.2 ms, the first 4 images bit-exact), but it is not built, because it needs about
   8 more DP16KD and a new place and route. The dense-core layout of the product is not affected
   (the 256-antenna `mixed_points` dump images bit-exact). The testbench does not yet fail on a
   non-zero `PACKETS_DROPPED`.
2. The out-of-context targets of a third above the clock are met by the gridder lane, the
   ingest and the FFT, and on some seeds only by the SDRAM controller (163.1, 162.3 and 178.1 MHz
   against 167 MHz, limited by the entry-flag update after a row command) and the Ethernet side
   (169.6, 169.4 and 159.9 MHz, limited by the packet engine's emission handshake).
3. nextpnr 0.11.1 checks hold only within a clock and between related clocks. Every crossing here
   is between clocks that nextpnr treats as unrelated, and the asynchronous inputs are not timed,
   so neither gets a hold check. `scripts/pnr/hold_check.py` fails unless the log shows the
   post-route analysis of a build whose check is shown to run on a planted violation.
4. The region floorplan does not run with nextpnr 0.11.1: with regions on the SDRAM controllers,
   the MACs and the core units the static placer's legaliser had not finished after 14 and 37
   minutes, and HeAP stopped with "Unable to find legal placement" on a carry chain. Each SDRAM
   pin register sits in its I/O cell behind a fabric stage instead, and the floorplan fixes only
   the fabric register behind each DQ input register.
5. The RGMII receive budget rests on the delay cell's `SCLK_CENTERED` mode and on assumed PHY
   figures, because nextpnr does not report the insertion delay of the primary clock network.
6. The SDRAM device figures (tAC, tOH, tIS, tIH and the row timings of a 166 MHz-grade part) and
   the board trace delays are assumed, not taken from a chosen part. The DP16KD 36-bit mode's
   output register and data pin order follow yosys's own mapping; no model of the primitive was
   simulated.
7. Release checks not done: line coverage of the testbench (90% required), the smoke test on the
   synthesized netlist, the short four-state run in Icarus, and the sixteen-dump run on the final
   RTL. The flash image target needs a bitstream and does not run in CI, and the installed
   `ecpmulti` fails with `--golden` and a single input, so the target adds a spare copy of the
   update image.
8. Weaknesses of the drop rules, found by reading the code: a `sys_clk` reset in the few cycles
   between the packet engine closing a dump and the record seeing its complete beat leaves that
   dump without a status frame; the reason-9 abort waits for the dump's first band to reach the
   FFT, so a dump whose first band never finishes is never abandoned; the reason-7 wait is timed
   from the ingest's first offer, so a second binned dump is timed only once it is offered. A
   dump waiting on the scheduler can get reason 7 only after the dump being gridded got reason 9,
   because both use one limit. `top-sim-grid-wait` reaches reason 7 through a busy image buffer.
9. The packet engine's status queue bound assumes that the correlator does not start a new dump
   with every packet. About 30 such packets in a row could overflow the receive FIFO, and their
   dumps would be counted but get no status frame. In `S_HEADER` with the link lost and the
   offset at zero the engine takes a byte without stepping, so a frame that starts in that cycle
   is misparsed and counted in `PACKETS_DROPPED`.
10. The Murphi models leave out the packet bitmap, the bin directory, the 32 channels, the
    `sys_clk` reset and refresh (dump buffers), and the arithmetic, saturation, touched rows and
    the second bank half (lane pipeline), as `doc/model_checking.rst` lists.
11. The planted-fault table of CI holds three faults (LPF, ingest, FFT), and the ingest fault is
    caught by the unit test's time-out, not by a mismatch.
12. The 264-antenna extension of the later release is not built. The budget gives 103% of the
    period at worst alignment for it, so it needs a faster core clock or another remedy.
13. Seed 4 of run 10 misses `sys_clk` at 121.2 MHz on the dump record's sequence compare, eleven
    LUT levels within a few rows, which also leads seeds 1 and 2 with 0.25 ns to spare.
