# FFT out-of-context timing

The FFT unit is timed on its own on LFE5U-85F-7 CABGA554 with `make fft-ooc`, which runs `scripts/ooc/fft_ooc.sh` for each top on the seeds in `FFT_SEEDS` (default 1, 2 and 4), two nextpnr runs at a time. Yosys runs `synth_ecp5 -nowidelut` and nextpnr-ecp5 runs with `--out-of-context --placer static --freq 100`. The target is 100 MHz, about a third above the 75 MHz core clock. For every seed the script reports the last `Max frequency` line of `<outdir>/<top>.seed<N>.pnr.log`, because nextpnr also prints an estimate before routing. A seed fails when that line says FAIL, or when the log has no critical path report because nextpnr stopped or hit the 20-minute time-out (`PNR_TIMEOUT`). Runs 1 to 11 below were made with the earlier form of the script, one seed per call (`SEED`).

Three tops are timed. `fft256` is the transform alone, and `fft_top` is the whole unit with the band stream slice, the row pass, the transpose buffer, the column pass, the correction and the image write. `fft_band` is a wrapper that the script writes into the output folder. It puts `grid_readout` in front of `fft_top` and joins them as the core does, so the band stream handshake from the readout queue is timed too. Out-of-context ports have no I/O timing, so paths that start or end at a port of the top are not covered.

## fft256

| Run | Change | LUT4 | FF | EBR | MULT18 | Fmax (MHz) |
|---|---|---|---|---|---|---|
| 1 | first version | 5,665 | 1,633 | 4 | 12 | 71.35 |
| 2 | delay line registered on both sides, ROM output registered | 5,744 | 2,540 | 4 | 12 | 94.41 |
| 3 | rotation without negation, saturation by bit tests | 6,025 | 2,540 | 4 | 12 | 88.49 |
| 4 | butterfly output kept raw for one register, scaled after it | 6,546 | 2,918 | 4 | 12 | 124.70 |
| 5 | rotation by operand selection, four adders per butterfly | 5,867 | 2,918 | 4 | 12 | 130.75 |
| 6 | input sample and frame start registered | 5,823 | 2,963 | 4 | 12 | 130.16 |

Run 1 failed on the feedback path of the second butterfly. The delay line read the EBR without its output register, so 5 ns of clock-to-output came before the adder, the rounding and the saturation that fed the write port:

```
Info:   clk-to-q  5.05  5.05 Source bf2.g_memory.line.0.0.DOB15
Info:      setup  0.13  14.02 Source bf2.g_memory.line.0.DIB14
```

The loop through a delay line holds no arithmetic, because the word that the line returns in the second half of a window was written unchanged in the first half. A register was therefore added on both sides of the memory and the memory shortened by two words, which keeps the delay exact. The twiddle ROM output got a register before the multipliers for the same reason.

Runs 2 and 3 were limited by the butterfly itself. The -j rotation negated one operand in its own carry chain, and the saturation compares formed a second chain after the adder. The fix that held (run 4) registers the raw 20-bit sums and differences and applies the shift, the rounding and the saturation one register later, on the way into the delay line and on the way out of the butterfly. Saturation is detected from the top bits. Run 5 selects the operands before the adders, so a rotating butterfly needs four adders instead of eight. Run 6 adds the input register that `fft_top` needed, and the transform then runs at 130 MHz:

```
Info: Max frequency for clock 'clk': 130.16 MHz (PASS at 100.00 MHz)
```

## fft_top

| Run | Change | LUT4 | FF | Seed | Fmax (MHz) |
|---|---|---|---|---|---|
| 1 | first complete unit (heap placer) | 10,012 | 4,563 | 1 | 38.14 |
| 2 | transpose readout and column alignment pipelined | 9,257 | 4,865 | 1 | 51.15 |
| 3 | column schedule computed through five registers | 9,382 | 4,915 | 2, 3 | 74.13, 75.21 |
| 4 | row maxima scan pipelined | 9,385 | 5,002 | 2 | 82.35 |
| 5 | transform input registered, row admission registered | 9,394 | 5,047 | 4, 5 | 83.57, 79.78 |
| 6 | frame start registered | 9,404 | 5,048 | 4 | 82.23 |
| 7 | row maximum compare and update split | 9,391 | 5,069 | 4 | 89.06 |
| 8 | normalization rounding and shift split | 9,416 | 5,116 | 4 | 99.41 |
| 9 | write requests counted ahead of their data | 9,350 | 5,111 | 5, 6 | 100.96, 94.98 |
| 10 | end of band kept in a register | 9,365 | 5,112 | 5 | 96.67 |
| 11 | pixel shift and saturation split | 9,347 | 5,145 | 5, 6 | 102.18, 99.41 |

Every run uses 18 EBR and 14 MULT18X18D. The unit as it stands (run 11) meets 100 MHz on seed 5, where the critical path is the second bit length of the column schedule, one of the values computed once per channel:

```
Info:   clk-to-q  0.46  0.46 Source columns.plan_stages_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  9.79 Source columns.reduced_length_TRELLIS_FF_Q_1.DI
Info: 2.96 ns logic, 6.83 ns routing
Info: Max frequency for clock 'clk': 102.18 MHz (PASS at 100.00 MHz)
```

Run 9 failed on seed 6 at the band header acceptance, which compared the 32-bit count of rows left with zero before it cleared the written-group bits. That compare became a register in run 10, which then failed on the image pixel shift, a 23-bit barrel shift followed by the saturation tests in one cycle. Run 11 shifts in one cycle and saturates in the next.

The earlier runs each moved the limit to the next long path, in this order: the transpose readout (EBR output, normalization, magnitude and row maximum compare in one cycle), the column schedule (two bit lengths and the image shift in one path), the row maxima scan (the row information EBR drove the exponent difference, the barrel shift and the bound adder), the transform input (frame start compare, row admission, source selection and the first adder), the enable of the whole transform, the row maximum compare, the normalization, and the request gating compare. Each was fixed by a register, and the values that are needed once per channel are computed through a few registers while the list of written groups is built (33 cycles).

## Band stream slice and registered advance

Place and route of the whole design at commit 75d24c2 (run 4 of the whole-design record, seed 2) missed `core_clk` at 73.0 MHz on a path from the gridder readout queue into the FFT. The readout queue is distributed RAM, and its head word drove the row admission of the row pass, the choice between row and column frames, the transform's global advance enable `step`, and through one more LUT the synchronous reset of the last butterfly's hold register:

```
Info:   clk-to-q  0.46  0.46 Source u_core.u_grid.readout.out_count_TRELLIS_FF_Q_3.Q
Info:    routing  4.03  12.87 Net u_core.u_fft.transform.step (20,40) -> (41,88)
Info:      setup  0.36  13.71 Source u_core.u_fft.transform.bf8.g_register.hold_TRELLIS_FF_Q.LSR
Info: 2.27 ns logic, 11.43 ns routing
```

Out of context this path starts at the ports of `fft_top`, so the earlier runs did not see it. Four changes were made:

- `fft_top` takes the band stream through a two-entry slice whose valid, data and ready are all flip-flops. Each band field is carried with its word, because the readout changes its band fields once its own queue is empty.
- `fft256` takes its samples through a four-entry queue and registers `step`, deciding each advance one cycle early from the queue count and the flush state. Its `in_ready` and `in_first` are registers on the push side.
- The butterflies fill the shift bit of a widened word with the live shift, and the twiddle clamps are built from the sign. Yosys no longer makes these bits synchronous resets and sets gated by `step`.
- The column schedule registers `B >> S` before its bit length. This path from `bound` to `reduced_length`, twelve LUTs deep, limited seeds 1 to 3 of the earlier netlist.

The "before" runs used the committed RTL of 1adaa96 with the same yosys and nextpnr commands (`build/fftw/orig`). The "after" runs used that commit with the changes above in the work tree (`SEEDS=... scripts/ooc/fft_ooc.sh <top> build/fftw/ooc`). All results are routed figures at 100 MHz.

| Top | RTL | LUT4 | FF | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|
| `fft_top` | before | 9,841 | 5,145 | 103.95 | 95.14 | 92.41 | not run |
| `fft_top` | after | 10,010 | 5,372 | 120.99 | 113.56 | placer stall | 113.44 |
| `fft_band` | after | 10,800 | 5,595 | placer stall | 104.36 | 107.58 | placer stall |
| `fft256` | after | 6,212 | 2,983 | 134.66 | 134.68 | not run | not run |

Every `fft_top` run uses 18 EBR and 14 MULT18X18D. The slice and the queue add about 230 flip-flops. The worst paths after the change run from the slice or the push side of the queue into the row pass and the frame owner queue, and the step enable is no longer on them:

```
Info:   clk-to-q  0.46  0.46 Source transform.push_start_TRELLIS_FF_Q.Q
Info:      setup  0.00  8.81 Source owners[3]_TRELLIS_FF_Q.CE
Info: 2.12 ns logic, 6.68 ns routing
Info: Max frequency for clock 'clk': 113.56 MHz (PASS at 100.00 MHz)
```

With the readout in front (`fft_band`, seed 2) the limit is the band header acceptance, which clears the 32 written-group bits of a channel through their synchronous reset:

```
Info:   clk-to-q  0.46  0.46 Source unit.slice_main_TRELLIS_FF_Q_38.Q
Info:      setup  0.36  9.58 Source unit.rows.groups[1]_TRELLIS_FF_Q_28.LSR
Info: 2.48 ns logic, 7.10 ns routing
```

After the change, `make fft-smoke fft-top-smoke fft-smoke-fault fft-lint grid-smoke model-check model-tables` and `tests/unit/run.sh fft` and `column` pass.

## Written-group clear, abort and port-down reset

The band header acceptance cleared the 32 written-group bits of its channel set through their synchronous reset, which left `fft_band` 0.42 ns of margin on seed 2 (see the previous section). The header now loads a one-cycle clear request per set, and the bits are cleared from that register in the next cycle. No transpose half writes back to a set before the set is busy, so the late clear cannot lose a group.

The same netlists carry the abort input and the port-down reset that the specification describes under Abandoning a dump and SDRAM ports down. The slice compares each incoming word with the abandoned sequence number, the row pass marks and pads a cancelled band, the column pass takes the oldest set and hands a cancelled one back, and the whole unit is held in reset while an SDRAM port is down. In the first version the cancel mark also gated the row start directly and set `band_done`. `fft_top` seed 1 then fell to 106.85 MHz on the path from the transform's frame start through the row admission, the frame owner choice and the row start into the enable of `band_done`:

```
Info:   clk-to-q  0.46  0.46 Source transform.push_start_TRELLIS_FF_Q.Q
Info:      setup  0.00  9.36 Source rows.band_done_TRELLIS_FF_Q.CE
Info: 2.12 ns logic, 7.24 ns routing
```

The mark was moved into the registered row admission and into the header acceptance, and it no longer writes `band_done`. A row can then still start in the first cycle of a cancel, and it is padded like any other open row of a cancelled band.

The first version was run with `SEEDS="1 2 3 4" JOBS=1 scripts/ooc/fft_ooc.sh <top> <outdir>`. The final version was run with `make fft-ooc` and its default seeds 1, 2 and 4, which exits with success. Both runs used the FFT and readout sources of commit b8138f8 with the changes of this section in the work tree. `fft256` has not changed, and its new figures differ from the earlier ones only through placement.

| Top | RTL | LUT4 | FF | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|
| `fft_band` | slice (previous section) | 10,800 | 5,595 | placer stall | 104.36 | 107.58 | placer stall |
| `fft_band` | first version | 10,937 | 5,643 | 123.46 | 114.67 | placer stall | 117.48 |
| `fft_band` | final | 10,965 | 5,643 | 112.55 | 122.41 | not run | 108.30 |
| `fft_top` | slice (previous section) | 10,010 | 5,372 | 120.99 | 113.56 | placer stall | 113.44 |
| `fft_top` | first version | 10,197 | 5,420 | 106.85 | 119.05 | stopped | not run |
| `fft_top` | final | 10,158 | 5,420 | 111.40 | 114.47 | not run | 124.84 |
| `fft256` | unchanged | 6,212 | 2,983 | 128.77 | 130.91 | not run | 133.23 |

The worst final path is on `fft_band` seed 4, from the slice valid flag into the frame owner queue, with 0.77 ns of margin. The header acceptance path is no longer among the worst paths of any seed:

```
Info:   clk-to-q  0.46  0.46 Source unit.slice_valid_TRELLIS_FF_Q.Q
Info:      setup  0.00  9.23 Source unit.owners[3]_TRELLIS_FF_Q.CE
Info: 1.92 ns logic, 7.32 ns routing
Info: Max frequency for clock 'clk': 108.30 MHz (PASS at 100.00 MHz)
```

The port-down fault was first reproduced on the unit as it was before these changes, with the abort smoke test's two port-down cases (`tests/fft_smoke/run_events.py`, abort ports left out of the testbench). With the ports dropped while the row pass wrote its first group, the unit wrote 14 data words for requests that the port had discarded, imaged both channels of the cut dump, and never imaged the third channel of the next dump. With the ports dropped during an image write, it wrote 24 such words on ports 2 and 4, never took the next dump's first header, and stopped at the 2,000,000-cycle limit. After the change, `make fft-lint fft-smoke fft-top-smoke fft-smoke-fault fft-abort-smoke fft-abort-smoke-fault fftsat` and `tests/unit/run.sh fft` and `column` pass. `make fft-abort-smoke-fault` removes the port-down reset from a copy of `fft_top` and fails both port-down cases.

## Placer stalls

The static placer did not converge on several netlists. Its RAM overlap stayed at 22.2% (4 of the 18 EBR) for thousands of iterations, while runs that converge finish in about 500. This happened on seeds 1 and 2 of run 1, seed 1 of run 3, seeds 2 and 3 of run 5, seed 4 of run 9, seed 6 of run 10, on the seeds named in the band stream slice section, and on seed 3 of the first `fft_band` version with the abort logic (iteration 3,123, RAM overlap still 22.2%). Those runs were stopped after two to thirteen minutes and are not counted. Seed 3 of the first `fft_top` version was stopped at iteration 624 with 22.2% RAM overlap, too early to call it a stall. Seed 3 is left out of the default seeds for this reason. Run 1 was placed with the heap placer for its critical path only.

## Not met or not checked

The LUT count is above the estimate of 4,500 for the FFT and transpose buffer plus 1,800 for the correction and image output. The transform alone takes about 6,200 LUT4, and most of it is in the carry chains, because every butterfly output uses a second adder for its rounding bit.

Every seed that finished placement meets 100 MHz on all three tops, and `make fft-ooc` passes on its default seeds 1, 2 and 4. Seed 3 stalls in the static placer on `fft_top` and `fft_band` and was not run on the final netlists. The smallest margin is 0.77 ns (`fft_band` seed 4), and the worst paths of every seed are routing-bound paths from the slice or the transform's push side into the row pass and the frame owner queue. The whole design has not been placed and routed again with these changes, so the 75 MHz `core_clk` result on the band stream path is still open. Out of context, the paths from `rst` and from the abort ports start at ports of the top and are not timed.

## Release 1.1: 111 MHz for the 83.33 MHz core clock

`fft_ooc.sh` now targets 111 MHz. The FFT RTL did not change for the new clock, and the static
placer gives the same placement at any target, so these are the figures of the earlier runs read
against the new target (commit 1fba666).

| Top | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| `fft256` | 126.21 | 124.67 | not run | 130.68 |
| `fft_top` | 111.40 | 114.47 | not run | 124.84 |
| `fft_band` | 112.55 | 122.41 | not run | 108.30 |

Every top meets 111 MHz on seed 1 and one other seed. `fft_band` misses on seed 4 on a control path
(`slice_valid` into the clock enable of `owners[3]`, 7.3 ns of routing), and `fft_top` has 0.4 MHz
to spare on seed 1. Seed 3 was not run because the static placer stalls on it, as before.

In a whole-image run on the RTL before 7c788eb, `core_clk` reached 82.92 MHz on seed 1. Its worst
path ran from a twiddle weight register across the die into a multiplier and back into a product
register (8.10 ns of 12.06 ns routing). Commit 454713c gives each of the four twiddle multipliers
its own kept copy of both operands, loaded on the same step, so that each copy can be placed beside
its multiplier. The FFT unit tests (`fft-smoke`, `fft-top-smoke`, `fft-abort-smoke`, `unit-tests
fft column`) pass on it unchanged. The whole-image result is in the place and route record.

## Release 1.1: the twiddle operand copies

Commit 454713c gives each twiddle multiplier its own copy of both operands. The FFT RTL of the
release has not changed since, and these runs of `SEEDS="1 2" scripts/ooc/fft_ooc.sh TOP DIR` were
made on commit 4489ed8 beside the release run, against 111 MHz:

| Top | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| `fft256` | 128.29 | 131.16 | not run | not run |
| `fft_top` | 122.90 | 124.98 | not run | not run |
| `fft_band` | placer stalled | 113.66 | 125.42 | placer stalled |

`fft_top` gains 11.5 and 10.5 MHz on seeds 1 and 2 over the figures before the copies. On two seeds
of `fft_band` the static placer did not finish within the script's 1,200 s (`no routed frequency`),
as on seed 3 before, so `fft_band` meets the target on seeds 2 and 3 only, neither of which is the
committed seed.

## Release 1.1: the whole headroom in the column pass

Commit ced6964 carries the 8-bit `CORR_HEADROOM` into `fft_col`, with a 9-bit k_img and exponent and
the pixel shift held at 22. `scripts/ooc/fft_ooc.sh fft_top` on that commit routed at 119.63 MHz on
seed 1, against 111 MHz, with its worst path in the row pass. Seed 2 stalled in the placer and was
stopped after 18 minutes. `fft256` and `fft_band` were not run.
