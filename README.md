# castle-img

castle-img is the FPGA image of an all-sky imaging back end for low-frequency stations of 256
antennas (release 1.0) and 264 antennas (release 1.1). One image serves both stations: you set
`ANTENNA_COUNT` and load the layout, gains and positions of your station through the host port.
Correlator dumps arrive over one gigabit RGMII port, and 32 channel images of 256 by 256 pixels
leave over another, eight dumps a second. The target is the LFE5U-85F, speed grade 7, in the
CABGA554 package. The design is written in Verilog, and its core (ingest, gridder and FFT) runs at
83.33 MHz.

| Document | Content |
|---|---|
| `doc/specification.rst` | the design unit by unit, budgets, clocks, resets and crossings |
| `doc/interface.rst` | ports and pins, packet and frame formats, registers, counting rules, where requests meet |
| `doc/clocking.rst` | PLL settings and the SDRAM and RGMII timing budgets |
| `doc/clocks_resets.rst` | clock and reset plan: each clock's source, phase and constraint, each reset's synchronizer and effect |
| `doc/pins.rst` | pin and bank plan |
| `doc/floorplan.rst` | placement of each unit on the committed seed, the fixed cells and the region floorplan |
| `doc/design_review.rst` | review findings, their fixes and the tests that cover them |
| `doc/model_checking.rst` | the Murphi models, what they leave out and their results |
| `model/README.rst` | the fixed-point model and the testbench file formats |
| `rtl/top/README.md`, `rtl/sdram/README.md`, `tests/top/README.md` | top-level wiring and drop rules, SDRAM arbitration, testbench options |
| `runs/` | records of the runs that decided something |

## Tests

CI runs `.ci/run`, which installs its packages and then runs

```
make test
```

This lints every unit and the whole design, runs the model checks, the documents' figure check, the
LPF check, every unit testbench, the top-level testbench on short dumps with resets at 8 and at 264
antennas, the review cases, the cases written from the interface document, the drop-rule cases and
the cases of the nine defects mended for release 1.1 and of a `sys_clk` reset after a swap to bank 1
or after a dump that the packet engine dropped or completed, each of which checks every counter at
its end, three back-to-back dumps at line rate into the ingest, a storm of a hundred single-packet
dumps, the short four-state run in Icarus, synthesis of the whole design with `synth_ecp5`, packing
for LFE5U-85F CABGA554 with the checks that every SDRAM pin register sits in its I/O cell and that
no reset net of those registers spans two banks, and the first three planted faults of
`tests/faults/table.csv`. `.ci/run` runs one make job per core, up to twelve. On commit a8828d9,
whose RTL is that of the release commit c979b3f, `.ci/run` passed in a fresh clone with an empty
HOME in 748 s (12.5 minutes) at -j12 on an otherwise idle 15-core machine, within the twenty minutes
that CI aims at.

Full-size runs are separate make targets and are not part of CI:

| Target | What it runs |
|---|---|
| `make model` | Murphi models of the dump buffers and the lane pipeline with their seeded faults (Rumur, Debian package `rumur`) |
| `make model-accuracy` | model images of all 32 channels of every sky at 256 and at 264 antennas against the double-precision reference |
| `make top-sim-full` | full dense-core dumps at line rate in the top-level testbench, with rates, latency and SDRAM peaks (`TOP_FULL_DUMPS=16` for sixteen, `TOP_FULL_ANTENNAS=264` for the larger station) |
| `make top-sim-worst`, `make top-sim-worst-264` | two dumps of the worst-alignment layout (regular, four cells apart) at 256 and at 264 antennas |
| `make top-sim-modes` | `ANTENNA_COUNT` changed from 256 to 264 and back between runs, each followed by a dump imaged bit-exact, and the header version that does not fit each count |
| `make pnr SEED=n` | place and route of the whole design, then `pnr-reports` (hold, crossings, cells per unit, picture, summary) |
| `make pnr-allow-fail SEED=n` | the same with `--timing-allow-fail`, to read the figures of a failing run |
| `make eth-flash-image BITSTREAM=...` | the flash image with `ecpmulti`, and its layout check |
| `make coverage` | line coverage of the top-level testbench over the cases of `make test`, the worst layouts and one full dump |
| `make netlist-smoke` | the synthesized netlist under the top-level testbench on a 264-antenna dump, images compared with the model |
| `make fourstate-full` | the four-state run in Icarus over both short dumps |
| `make faults-full` | every row of the planted-fault table, including those that top-level cases must catch |
| `make top-sim-bank-copy-full` | a board reset in the bank copy, then every image of the next two dumps compared with the new calibration set |
| `make top-sim-order-faults` | the older-drop case on two faulty binners, failing and kept as a listed miss |
| `make release` | from a clean git checkout, every target above except `top-sim-order-faults`, place and route on seeds 1 to 4 with their crossing checks and the document check, with one summary of where each result is (`make -j12 release FAULT_JOBS=3`) |

`make pnr` runs the floorplan script `constraints/floorplan.py` through `--pre-place`. Its default
scope fixes the fabric register behind each SDRAM DQ input register beside its pad. The region
scopes (`FLOORPLAN_SCOPE=pins` or `all`) are kept for reference and do not complete with nextpnr
0.11.1 (see known issues). Set `FLOORPLAN=` to run without the script.

Set `build/` to a link into a cache folder before a long run, for example
`ln -s /var/cache/castle-img-build build`. Every stage writes under `BUILD`, which defaults to
`build`.

## Status

The figures below come from `make release` of release 1.1 on commit 239c0df (section "Release 1.1"),
unless another commit or run is named beside them. Both stations run on the same image: the
256-antenna cases set `ANTENNA_COUNT` to 256 and send header version 1, the 264-antenna cases set it
to 264 and send version 2.

| Requirement | 264 antennas | 256 antennas | Evidence |
|---|---|---|---|
| Model error at least 50 dB below the image peak on every sky | met, worst 56.3 dB over all 32 channels of eight skies | met, worst 56.3 dB | `make model-accuracy`, `runs/model-accuracy.md`, `runs/release.md` |
| Every clock met in the whole design with real I/O, no allow-fail, on the committed seed and one other | met on seeds 1, 2 and 4, the committed seed 1 included: `core_clk` 88.8 to 95.3 MHz against 83.33 MHz, `sys_clk` 129.4 to 134.8 MHz against 125 MHz, receive clocks 161.7 MHz or more. Seed 3 misses `core_clk` at 73.5 MHz (known issue 2) | same image | `runs/pnr-full.md` run 27 |
| Hold met | met, no violation on seeds 1, 2 and 4 within each clock and between related clocks; not checked on seed 3, which stopped at its `core_clk` miss. nextpnr does not check crossings between unrelated clocks (known issue 3) | same image | `scripts/pnr/hold_check.py`, `runs/pnr-full.md` run 27 |
| Every clock crossing listed, synchronized and bounded in the routed delays | met on seeds 1, 2 and 4: 53 gray-pointer buses with skew at most 1.17 ns against the shorter period, handshake and other words at most 1.95 ns against their limits, a planted limit caught on each seed | same image | `scripts/pnr/crossings.py`, `runs/pnr-full.md` run 27 |
| Each external interface has a timing budget with its assumed figures marked | met for SDRAM and RGMII with every pin register in its I/O cell; device, PHY and board figures assumed (known issues 5 and 6) | same image | `doc/clocking.rst` |
| Every port pinned with its I/O standard, no bank mixing 2.5 and 3.3 V | met | same image | `make lpf-check`, `doc/pins.rst` |
| Bitstream packs, flash image with golden and update images | met, `ecppack` on seeds 1, 2 and 4; the flash image of seed 1 built with `ecpmulti` and its layout checked (golden image at 0x400000, update image at 0, jump table in the last sector), a wrong layout refused | same image | `runs/pnr-full.md` run 27, `runs/release.md` |
| Gridding within the period at worst alignment (regular layout) | met, two dumps gridded in 116.5 and 112.0 ms of the 125 ms period, bit-exact | met, 109.2 and 105.7 ms, bit-exact | `make top-sim-worst-264`, `make top-sim-worst`, `runs/top-sim.md` |
| Sixteen full dense-core dumps at line rate, no dump lost, images within 250 ms | met: 512 images bit-exact, no dump or frame lost, worst latency 97.5 ms, 1,616 checks passed | met: 512 images bit-exact, worst latency 91.6 ms, 1,616 checks passed | `runs/top-sim.md` |
| Input and output rates | input 568.8 Mb/s of correlator payload and output 268.4 Mb/s of image pixels per dump period over sixteen dumps | input 534.8 Mb/s, output 268.4 Mb/s over sixteen dumps | `runs/top-sim.md` |
| SDRAM peak within 700 MB/s (review finding T3) | met over sixteen dumps: peak over 10 ms 280.7 MB/s on controller A, 282.6 MB/s on B, 561.2 MB/s on both | met, the higher of the two stations: 287.8, 289.8 and 570.2 MB/s | `runs/top-sim.md` |
| Header versions and station changes without a rebuild | met: version 2 at 264 antennas, version 1 refused (reason 3); `ANTENNA_COUNT` changed 256, 264, 256 between runs with a bit-exact dump after each | met: versions 1 and 2 accepted | `make top-sim-modes` (468 checks), `make top-sim-264` and `make top-sim-versions` (CI) |
| A lost link or incomplete dump is dropped and flagged, the next dump images with no reset | met in the top-level cases at 8 antennas (link loss, bad frames, drop burst, resets of each domain and at a dump's close, grid limit, grid wait, a storm of a hundred single-packet dumps, three dumps back to back at line rate) and in the cases of the defects mended for this release (board reset in the bank copy, drops with the host link down, a staging drop reported once, the cut dump after a reset, flash access after a reset, `CORR_HEADROOM` above 15, receive errors, op codes 2 and 3, `sync_fifo` in reset, a commit and a bank 1 write after a `sys_clk` reset, also one inside the bank copy, late packets of a dropped or completed dump after a `sys_clk` or board reset) | same cases | `make test`, `runs/defect-cases.md` |
| Dump buffer and lane pipeline protocols model-checked | met, both models pass and each of the eleven seeded faults gives a counterexample | same models | `make model`, `runs/murphi.md`, `runs/release.md` |
| Out-of-context timing a third above each clock | met for the lane, the gridder and the ingest (`core_clk` 118.3 to 122.2 MHz against 111.11 MHz, `sys_clk` 267.1 to 282.6 MHz against 200 MHz on seeds 1 to 3 of commit bd4b778, whose ingest RTL is that of 239c0df); missed on one seed each by the Ethernet side (`clk` 164.8, 175.9 and 184.9 MHz against 167 MHz on seeds 1 to 3 of commit 239c0df) and the SDRAM subsystem (`sys_clk` 171.6, 168.4, 166.3 and 177.9 MHz on seeds 1 to 4), and by `fft_band` (known issue 1) | same units | `runs/ooc-*.md` |
| 90% line coverage of the testbench | met, 96.5% of the RTL's lines over the cases of `make test`, the worst-alignment layout and one full dump, the ingest at 92.5% and every other unit at 95.3% or more (known issue 10); the generated twiddle tables are left out | same build | `runs/coverage.md` |
| Smoke test on the synthesized netlist | met: the netlist of the release commit under the top-level testbench on a 264-antenna dump, the register script and channels 0 to 9 bit-exact, a wrong expected pixel caught | not run at 256 on this netlist | `runs/netlist-smoke.md` |
| Short four-state run in Icarus, no unknown control output after reset | met, 5,171,058 checks over 900 us and both short dumps; a register without reset is caught | same run | `runs/fourstate.md`, `runs/release.md` |
| Planted faults caught | met: every one of the 16 rows that has its line caught by one `faults-full`, rows 1 to 3 in CI; rows 5, 7 and 11 gone (known issue 9) | same rows | `tests/faults/table.csv`, `runs/faults.md` |

## Known issues

Misses, failing tests, weaknesses and parts not built, each with its reason. The numbers of release
1.0 are not kept. Its issues 7 (back-to-back dumps), 8 (the dump storm), 9 (the drop-rule
weaknesses), 11 (planted faults), 12 (the 264-antenna extension), 16 (the binner queue tests) and
17 (housekeeping) are closed, issue 14 is down to the two rows of issue 11 below, and the rest are
restated here.

1. Out of context, three units miss the target of a third above their clock on some seeds. The
   SDRAM subsystem of commit 239c0df reaches 171.6, 168.4, 166.3 and 177.9 MHz for `sys_clk` on
   seeds 1 to 4, so seed 3 is 0.7 MHz below 167 MHz, on a controller's issue row six LUTs deep
   (`runs/ooc-sdram.md`). Three changes of the row compare made it worse and were not kept. The
   Ethernet side's `clk` reaches 164.8, 175.9 and 184.9 MHz on seeds 1 to 3 of commit 239c0df, so
   seed 1 is 2.2 MHz below 167 MHz and 12.2 MHz below commit fb4dfc8. Its worst path, from the
   bridge's `resp_valid` through the response handshake into the bridge's state, does not pass the
   image output's new first-read register, whose netlist change moved the placement
   (`runs/ooc-eth.md`). No change was made for it. The ingest of commit bd4b778 meets both of its
   targets on seeds 1 to 3 (`core_clk` 122.2, 121.2 and 118.3 MHz against 111.11 MHz, `sys_clk`
   267.1, 282.6 and 281.4 MHz against 200 MHz), but its `core_clk` on seed 3 is 6.9 MHz below the
   125.2 MHz of commit c979b3f, on the tables' state through the host-write enable into the channel
   shift registers. Each change of the ingest moved single seeds by up to 40 MHz on `sys_clk` and
   16 MHz on `core_clk` (`runs/ooc-ingest.md`). Seeds 4 to 6 were not run on bd4b778, and the
   ingest's RTL has not changed since. `fft_band` (the FFT with the gridder readout in front)
   reaches 113.7 and 125.4 MHz on seeds 2 and 3, but the static placer did not finish seeds 1 and 4
   within the script's 1,200 s (`runs/ooc-fft.md`).
2. Seed 3 of the whole image misses `core_clk`, and `sys_clk` has little to spare. On commit 239c0df
   (run 27) seed 3 reaches 73.5 MHz for `core_clk` against 83.33 MHz, on the ingest tables'
   dump-start flag through the host-write enable into the enables of the channel shift registers,
   with 11.7 ns of routing. Seed 1 meets `core_clk` on the same path at 88.8 MHz. Synthesis merges
   the tables' `popped_start` with `snapshot_valid`, which has the same input, and the placer puts
   the merged register beside the datapath, far from the tables' state logic. A trial that kept the
   two registers apart (run 28, not kept) met every clock on seeds 1, 2 and 4, but seed 3 then
   missed `core_clk` at 78.7 MHz on an FFT twiddle multiplier that the placer put among the gridder
   lanes, the kind of path that seed 1 of run 23 showed. With the FFT's 14 multipliers also fixed
   beside the FFT by the floorplan script (run 29, not kept), `core_clk` was met on all four seeds
   at 89.9 MHz or more, but seed 3 missed `sys_clk` at 110.7 MHz on the SDRAM row compare below.
   `sys_clk` is met on every seed at 128.8 to 134.8 MHz, 3.0 to 7.8 % above 125 MHz, since the drop
   step no longer takes the image output's address or the port handshake and the SDRAM ports take
   `init_done` from a register (commit 239c0df). The SDRAM row compare on which seed 2 missed in
   runs 19 and 21 (the arbiter's row into controller A's `accept_row_equal`, seven LUTs) is
   unchanged. The arbiter's command row is the worst `sys_clk` path of seeds 1 and 3 in run 27 and
   the miss of seed 3 in run 29. A compare of the row one cycle later missed on three seeds (run 20)
   and was not kept, and a register stage in front of each controller's command input has not been
   tried.
3. nextpnr 0.11.1 checks hold only within a clock and between related clocks. Every crossing here
   is between clocks that nextpnr treats as unrelated, and the asynchronous inputs are not timed,
   so neither gets a hold check. `scripts/pnr/hold_check.py` fails unless the log shows the
   post-route analysis of a build whose check is shown to run on a planted violation.
4. The region floorplan does not run with nextpnr 0.11.1: with regions on the SDRAM controllers,
   the MACs and the core units the static placer's legaliser had not finished after 14 and 37
   minutes, and HeAP stopped with "Unable to find legal placement" on a carry chain. Each SDRAM
   pin register sits in its I/O cell behind a fabric stage instead, and the floorplan fixes only
   the fabric register behind each DQ input register (`doc/floorplan.rst`).
5. The RGMII receive budget rests on the delay cell's `SCLK_CENTERED` mode and on assumed PHY
   figures, because nextpnr does not report the insertion delay of the primary clock network.
6. The SDRAM device figures (tAC, tOH, tIS, tIH and the row timings of a 166 MHz-grade part) and
   the board trace delays are assumed, not taken from a chosen part. The order of the two halves
   of a 36-bit DP16KD word is not settled: yosys reads the low half on `DOA`, nextpnr's own
   lowering of the 36-bit primitive puts it on `DOB`, and no document found gives the device's
   order. The netlist smoke test passes with the yosys order and fails with the other (65,515 of
   65,536 pixels of channel 0 wrong, commit f777ad4), so the block RAMs of the netlist that use
   the 36-bit mode are right only if the device follows yosys. A test of one RAM on a board, or
   36-bit memories built from two 18-bit RAMs, would settle it.
7. The Murphi models leave out the packet bitmap, the bin directory, the 32 channels, the
   combining slots, partial bursts, block links and record counts, the 4-bit epoch wrap, port 0
   going down alone at a `sys_clk` reset and refresh (dump buffers), and the arithmetic,
   saturation, touched rows and the second bank half (lane pipeline), as `doc/model_checking.rst`
   lists.
8. `make top-sim-order-faults` fails and is not in CI. Of its two faulty binners, the one that
   offers the younger of two binned regions first is caught, but the binner rule of release 1.0
   (dump-buffer variant 9) is missed, because its state cannot be reached at the top level: a
   binned dump waits at most about 1 ms for its image buffer, and a grid limit low enough to hold
   it longer drops it first. The binner unit test `make binner-order` (in CI) reaches variants 7,
   8 and 9 and catches all three faulty copies.
9. Planted faults: CI runs rows 1 to 3 and catches each. Rows 5, 7 and 11 are listed as gone,
   because the rewrites of the dump record and the status path removed their lines, and
   `faults-full` of the release caught the other 16 (`runs/faults.md`). Rows 2 and 14 were
   caught there by a time-out, row 14 because its loop never ends.
10. The 206 lines that the coverage run of the release leaves uncovered hide behaviour that no
    case shows. For release 1.0 the uncovered lines were read and found to be bins longer than one
    block with 8 antennas, the saturation paths, several binner drop reasons, error paths of the
    register bridge and the packet engine, and a write of `REBOOT` (`runs/coverage.md`). They were
    not read again for release 1.1. The ingest stands at 92.5 % with the full dump merged, and the
    defect cases are not among the coverage cases.
11. Rows of the request-meeting table in `doc/interface.rst` without a test: the grid limit in the
    cycle in which the scheduler takes the dump (the limit falls on a count of microsecond level
    changes, which the testbench cannot place on one core cycle from the ports), and a host frame
    of another EtherType into a full host receive FIFO, which `REQUESTS_DROPPED` counts as well
    (design review U1), and a double-banked table write that meets the bank copy run again after a
    core reset (it waits at most 266 `core_clk` cycles).
12. The testbench reaches into the RTL by name (`u_core.smp_*`, `grid_binned_ready`, `binned_seq`,
    `domain_reset` and the ready register of the ingest's sample FIFO), and
    `top-sim-grid-limit-band` and `top-sim-grid-ready` depend on the present FFT and image buffer
    timing, which their logs print so that a shift shows.
13. The four-state run holds the SDRAM DQ with weak pulls instead of a device model and shortens
    the PHY reset and the SDRAM power-up wait. `make ingest-rate-back-to-back` models a
    correlator receive FIFO of 4,096 bytes, not 16 KiB, so it shows the usual dump-end hold but
    not the hold with a full burst queue, which only the specification's derivation covers (about
    7,760 bytes against 15,054 bytes of room with write bursts of 9 arbiter cycles, design review
    section "Review of the later changes").
14. The SDRAM arbiter bounds a port's wait within its class by the bank preference and the round
    robin, not by a count: a port that keeps hitting the open row holds another back to the end
    of its 2 KiB block. The top-level monitor fails a run at 196 passes of an ordinary port, and
    the SDRAM smoke test at 71 bursts in its case.
15. A board or `sys_clk` reset in the roughly 0.6 us between the packet engine taking the swap
    packet of a commit and the ingest taking its start beat loses the commit, and bank 0 is used
    whole with the set it held (the interface document states this). The copy-owed flag and the
    source bank are right after a lock loss only if the clocks had no short cycle, like the other
    state kept through resets.
16. The packet engine keeps its current dump through a `sys_clk` or board reset, so after such a
    reset it still judges sequence numbers against the last dump it saw. A correlator that restarts
    its count at a number up to 2^31 behind that dump has its packets dropped as older dumps until
    its count passes it, and only a new configuration of the device clears the record.
17. The engine drops wait in a four-entry buffer in the core whose size is argued from the engine's
    room flag and not proven, and an overrun is caught only by a simulation check. An ingest or
    core drop that finds no dump record is taken to belong to a dump already reported, which
    rests on the simulation check that every dump start finds a record.
18. The flash controller answers every flash access busy from any reset until the flash reports no
    write in progress, so a flash whose status never clears (MISO stuck high) keeps `STATUS` bit 4
    at 1 for good, and an access in the first 0.6 us after a reset is answered busy.
19. An image exponent above 127, which `CORR_HEADROOM` above about 121 gives, is sent as 127 because
    the header field is an int8. Such an image is all zero, so no pixel is wrong, but the exponent
    does not follow the rule of the specification.
20. Each defect case runs one seed and one set of offsets. The bank-copy cases in CI check channels
    0 to 5 of the dump after the reset (every image only in `top-sim-bank-copy-full`, outside CI),
    the flash window is read once while the flash is busy rather than polled through the erase,
    and the first-word fall-through check of `unit-sync-fifo` has not been seen to fail. Of the
    `sys_clk` reset cases, `top-sim-sys-reset-commit` checks channels 0 and 1 of the first dump
    after the commit and `top-sim-sys-reset-bank-write` channel 0, which ends the dump before it
    with a core reset after its first image. No board-reset form of these two was written, because
    a board reset also resets `core_clk` and so could not tell the mended RTL from the one before
    (`runs/defect-cases.md`). `top-sim-sys-reset-copy-early` and `-mid` check channels 0 to 5 of
    the dump after the commit, and they do not check by themselves that the reset falls inside the
    bank copy. That was read from their logs, so a longer bridge latency could move the reset past
    the copy unseen. A table write that a `sys_clk` reset meets after the core has taken it is
    reached only in `make ingest-smoke`, because no request sequence at the ports gets there.
21. The ingest's sample and table-write crossings load their write ready from a fill level that is
    a cycle or more old and let it fall when the level reads 14 of 16 words (2 of 4). With the
    reader stalled, `make unit-async-fifo` still sees 16 of 16 words filled, but 3 of 4 at the
    table-write depth. `make ingest-rate` does not fill the sample crossing to its limit, so the
    bound is shown by the unit testbench alone, which fails on a ready that falls one word later.
    `top-sim-commit-start` aims its commits at absolute
    times, so a change of the set-up's length moves the dump starts away from them. Each table
    write is answered one `sys_clk` cycle later since commit 8727d29, and its times were moved by
    2.712 us to match.
22. No case reaches the cycle that keeps a drop step away from an image start. The core's drop
    step waits in the cycle after the image output offers the first read of an image, and a copy
    of the tree without that term passed all seven drop-rule cases that were run on it
    (`runs/faults.md`), because none of them holds a drop ready in that cycle. The term rests on
    its construction and on a simulation check that stops the testbench if a step meets an image
    start, which was seen to fail only on a planted step. A drop also waits for as long as port 5
    leaves that read untaken, which happens only while the port's request FIFO has fewer than two
    free entries or the port is not ready after a reset. No case measures that wait.

## Release 1.1

Release 1.1 is the RTL of commit 239c0df. It is the 264-antenna release of commit 196b3e4 with
twelve RTL defects mended (`runs/defect-cases.md`), the reset of the SDRAM port FIFOs taken from
their hold registers, which the place and route of the mends needed (`runs/pnr-full.md`, runs 18
and 19), the Ethernet logic shortened (`runs/ooc-eth.md`), the ingest's paths shortened so that it
is faster out of context than before its known-bank mend (`runs/ooc-ingest.md`), and the drop
step freed of the image output's address and port handshake, with the SDRAM ports' `init_done`
registered and the SDRAM FIFOs' gray counts decoded in parallel (`runs/pnr-full.md`, runs 25 to
27). `make -j12 release FAULT_JOBS=3` ran on a clean clone of commit 239c0df from 22:24 on 23
December to 00:45 on 24 December on a 15-core machine (`runs/release.md`). Every check passed
except place and route seed 3. The summary counts place and route as passed when seed 1 and one
other seed pass, as the requirements set it, so its last line reads as below:

```
release summary for commit 239c0df
check              result    seconds
checkout           pass            0
prepare            pass          299
top-sim-full       pass         7314
top-sim-full-264   pass         7339
pnr-seed1          pass         2779
pnr-seed2          pass         2410
pnr-seed3          FAIL         4145
pnr-seed4          pass         2933
top-sim-worst      pass         1426
top-sim-worst-264  pass         1564
top-sim-modes      pass         1791
coverage           pass         4337
model              pass          179
model-accuracy     pass          239
netlist-smoke      pass         8124
fourstate          pass          329
flash-image        pass            4
faults-full        pass         4598
doc-check          pass           49
release: every check passed
```

Place and route passes when the committed seed 1 and at least one other seed meet every clock, as
the requirements set it. Seeds 1, 2 and 4 met every clock, and seed 3 missed `core_clk` (known
issue 2). The tools:

| Tool | Version |
|---|---|
| Yosys | 0.69+post (git sha1 v0.69) |
| nextpnr-ecp5 | 0.11.1 |
| Project Trellis ecppack | 1.4-12-ge821bcb |
| Verilator | 5.046 |
| Icarus Verilog | 13.0 |
| Rumur | v2025.02.02-1 |
| Python | 3.11.7 |

| Check | Result | Record |
|---|---|---|
| `model` | 13 of 13 | `runs/release.md` |
| `model-accuracy` | worst 56.3 dB at both stations | `runs/release.md` |
| `fourstate-full`, `fourstate-fault` | 5,171,058 checks, planted register without reset caught | `runs/release.md` |
| `top-sim-worst`, `top-sim-worst-264` | two regular dumps bit-exact, latency at most 109.2 and 116.5 ms | `runs/top-sim.md` |
| `top-sim-modes` | 468 checks | `runs/top-sim.md` |
| `pnr` seeds 1 to 4, `crossings-fault` | seeds 1, 2 and 4 meet every clock and hold, `sys_clk` 129.4 to 134.8 MHz, planted word limit caught; seed 3 misses `core_clk` at 73.5 MHz | `runs/pnr-full.md` run 27 |
| flash image of seed 1, wrong layout | layout checked, wrong golden address refused | `runs/release.md` |
| `top-sim-full`, sixteen dumps at 256 and at 264 antennas | 512 images bit-exact each, latency at most 91.6 and 97.5 ms | `runs/top-sim.md` |
| `coverage` | 96.5 % over the cases of `make test`, the worst layout and one full dump | `runs/coverage.md` |
| `faults-full` | 16 rows caught, rows 5, 7 and 11 listed as gone | `runs/faults.md` |
| `netlist-smoke` | 264-antenna dump, channels 0 to 9 bit-exact, wrong expected pixel caught | `runs/netlist-smoke.md` |
| `doc-check` | 275 figures | |

`make test` is not part of `make release`. `.ci/run` passed on a fresh clone of commit ce5527b,
whose RTL is that of the release, with an empty HOME in 1,482 s beside the release run. Commits
after 239c0df change documents and run records, and record a trial that was not kept (run 28). No
script or patch of an ECO is kept, because no layout was changed by hand. The release of commit
bd4b778 passed every check on 23 December except seed 4 (run 24), commit c979b3f passed them all
with four seeds, commit 29cb192 passed them on 22 December except seed 2 (run 21), and commit
196b3e4, before all the mends, passed them on 21 December except seed 2 and a single `faults-full`
run. `runs/` keeps their figures under their headings.

Against release 1.0 it carries:

- the correlator header version 2 with a 16-bit antenna count, `ANTENNA_COUNT` from 2 to 264,
  gain, position and mask tables for 264 antennas (nine mask words) and a 16-bit baseline index;
- the core clock at 83.33 MHz (the 750 MHz VCO divided by 9), with every budget in core cycles
  derived again, and the microsecond timers of the core counting a level that `sys_clk` toggles
  every microsecond;
- a 16 KiB correlator receive FIFO, so that a correlator can send dumps back to back at line rate,
  and the packet engine's bitmap cleared through both RAM ports;
- staging regions with a completion mark each and a 4-bit bin epoch, so that an aborted dump
  leaves its bins behind without a sweep, a dump storm no longer starves the next dump, and the
  younger of two binned dumps is marked as such;
- the status path on `sys_clk` with a 16-entry queue popped after the MAC, a dump record kept
  through a board or lock reset, status frames of reasons 8 and 9 held until the dump's leaving
  image has left, and `REQUESTS_DROPPED` at 0x54;
- an SDRAM round robin kept per class, operand copies for the multipliers of the FFT twiddles and
  the ingest, and the lane timing changes of the gridder;
- the planted-fault runner's row location, and rows 15 to 18 in the new code.

## Release 1.0

Release 1.0 is commit 667b779, for the 256-antenna station with the core at 75 MHz. `make -j10
release` on a fresh clone of it passed every check except `faults-full` (rows 4 and 9 missed and
row 7 not located): the models, the accuracy run (worst 56.3 dB), sixteen dumps (512 images
bit-exact, latency at most 98.7 ms), the worst layout (latency at most 118.4 ms), coverage of
96.3%, the netlist smoke test, the four-state run, place and route on all four seeds (`core_clk`
87.7 to 98.3 MHz, `sys_clk` 131.7 to 136.3 MHz, run 12 of `runs/pnr-full.md`) and the flash image.
Its records stay in `runs/` under the headings that name 667b779.
