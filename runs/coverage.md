# Line coverage of the top-level testbench

The coverage build is the Verilator build of the top-level testbench with `--coverage-line`. A
`final` block bound into `tb_top` writes the counters of each run to its own file, and
`verilator_coverage --write` merges them. `scripts/coverage_report.py` folds the points of every
instance of a module onto its source lines and counts a line as covered only when every point on
it was hit, which is how `verilator_coverage --annotate` marks a line. Branch points count as
well, so an `if` whose branch never ran leaves its line uncovered. You get the report with

```
make coverage
```

which builds the counting binary, runs the cases of `make test` on it, merges them, writes
`build/coverage/coverage.md` and the list of uncovered lines `build/coverage/uncovered.txt`,
and fails below 90% of lines or when a counter file is missing or cannot be parsed.
`make release` adds the worst-alignment layout and one full 256-antenna dump to the merge.

## Result on the release commit 196b3e4

`make release` ran `make coverage` on a fresh clone of commit 196b3e4 in 7,106 s: the runs of the
cases of `make test`, the 264-antenna cases among them, and, on the counting build, the two-dump
worst-alignment layout and one full 256-antenna dump, 33 runs merged. Every case passed.

| Unit | Lines | Covered | Line % | Points | Covered | Point % |
|---|---:|---:|---:|---:|---:|---:|
| common | 116 | 116 | 100.0 | 57 | 57 | 100.0 |
| eth | 1,682 | 1,604 | 95.4 | 748 | 706 | 94.4 |
| fft | 811 | 778 | 95.9 | 475 | 451 | 94.9 |
| grid | 763 | 752 | 98.6 | 418 | 408 | 97.6 |
| ingest | 720 | 656 | 91.1 | 361 | 331 | 91.7 |
| sdram | 989 | 982 | 99.3 | 553 | 548 | 99.1 |
| top | 555 | 539 | 97.1 | 329 | 320 | 97.3 |
| total | 5,636 | 5,427 | 96.3 | 2,941 | 2,821 | 95.9 |

```
coverage: 96.3% of lines (target 90.0%)
coverage-fault: truncated file caught (coverage_report: line 15 of build/coverage/truncated.dat is not a coverage point: ...)
```

The twiddle tables are left out as before. The 209 uncovered lines were not read line by line for
this commit.

## Result on the release commit 667b779

`make release` ran `make coverage` with the full-size cases on a fresh clone of commit 667b779 in
4,348 s: the 30 runs of the cases of `make test` and, on the counting build, the two-dump
worst-alignment layout and one full 256-antenna dump, 32 runs merged. Every case passed.

| Unit | Lines | Covered | Line % | Points | Covered | Point % |
|---|---:|---:|---:|---:|---:|---:|
| common | 101 | 101 | 100.0 | 50 | 50 | 100.0 |
| eth | 1,625 | 1,554 | 95.6 | 697 | 658 | 94.4 |
| fft | 808 | 780 | 96.5 | 463 | 441 | 95.2 |
| grid | 753 | 739 | 98.1 | 413 | 402 | 97.3 |
| ingest | 679 | 611 | 90.0 | 347 | 316 | 91.1 |
| sdram | 958 | 951 | 99.3 | 551 | 546 | 99.1 |
| top | 551 | 534 | 96.9 | 323 | 313 | 96.9 |
| total | 5,475 | 5,270 | 96.3 | 2,844 | 2,726 | 95.9 |

```
coverage: 96.3% of lines (target 90.0%)
coverage-fault: truncated file caught (coverage_report: line 15 of build/coverage/truncated.dat is not a coverage point: ...)
```

The twiddle tables are left out as before (130 of 259, 34 of 67 and 10 of 19 lines hit). The
205 lines left uncovered are of the kinds listed below for commit f777ad4, which were read there;
the list was not read again line by line for this commit.

## Result on commit f777ad4

The 26 runs of the cases that `make test` starts were merged: `top-sim` with its two planted
faults, the three single-domain resets, the reset during image output, the three review cases,
the fourteen cases written from the interface document and the two runs of `top-sim-case-faults`.
Every case gave the result that `make test` expects. The full-size runs were not merged in this
record, because they were not run on the counting build.

| Unit | Lines | Covered | Line % | Points | Covered | Point % |
|---|---:|---:|---:|---:|---:|---:|
| common | 101 | 101 | 100.0 | 50 | 50 | 100.0 |
| eth | 1,618 | 1,547 | 95.6 | 699 | 660 | 94.4 |
| fft | 808 | 779 | 96.4 | 463 | 440 | 95.0 |
| grid | 737 | 712 | 96.6 | 403 | 384 | 95.3 |
| ingest | 668 | 597 | 89.4 | 345 | 311 | 90.1 |
| sdram | 940 | 933 | 99.3 | 536 | 531 | 99.1 |
| top | 523 | 506 | 96.7 | 307 | 297 | 96.7 |
| total | 5,395 | 5,175 | 95.9 | 2,803 | 2,673 | 95.4 |

The total meets the target of 90%. The ingest alone is below it.

```
coverage: merging 26 runs
coverage: 95.9% of lines (target 90.0%)
coverage-fault: truncated file caught (coverage_report: line 15 of build/coverage/truncated.dat is not a coverage point: ...)
```

The coverage runs took 69 minutes of wall time at three jobs, on a machine shared with other
long runs (0.09 to 0.13 ms of device time per second for each run).

## Lines left out

The twiddle tables `rtl/fft/fft_rom0.v`, `fft_rom1.v` and `fft_rom2.v` are left out. They are
written by `rtl/fft/gen_twiddle.py`, and each line is one table entry, so their coverage counts
table addresses rather than logic. For reference, 130 of 259, 34 of 67 and 10 of 19 of their lines
were hit, which means the FFT reads about half of each table in these cases. Files outside `rtl/`
(the testbench, the primitive models and the coverage writer) are not counted.

## Behaviour behind the uncovered lines

The 220 uncovered lines fall into the groups below. None of them is reached by a case of
`make test`, so a fault in them can pass CI.

| Unit | Behaviour not exercised |
|---|---|
| ingest | Binner drops: bin memory exhausted, a dump start while a dump is live (the old one dropped) or with no free region (overrun), a completion whose sequence number does not match the live dump, a completion while no dump is live, and a sweeping or binned region lost to a `sys_clk` reset |
| ingest, grid | A bin longer than one block. The binner's link word at burst 63 and the scheduler's `W_LINK` walk never occur with 8 antennas, so block chaining runs only in the full-size cases |
| ingest | Configuration port errors: an unmapped address, a busy table, the operation port down in a reset, and an operation that completes with an error (`ingest_config`) |
| ingest, grid, FFT | Saturation: `sat18` and `sat16` of the datapath, the lane's weight clamp, accumulator and output clips, and the FFT's butterfly, row, twiddle and column clamps with the `fft_sat` and column flags they set. No row reaches the magnitude at which the row pass shifts by one or two bits |
| eth | Register bridge: an access outside every window (answered by the core with status 3), table writes refused while the table port is down or timed out, and a request frame that ends inside its header |
| eth | Packet engine: packets before the antenna set-up completes, an antenna count mismatch, a new dump while the next slot is still busy, `RUN` cleared during an open dump, and the link lost in the middle of a payload |
| eth | Receive MAC: a frame whose preamble is cut or wrong, a frame that reaches the 2,047-byte length limit, and `RX_ER` inside a frame. No case writes `REBOOT`, so the PROGRAMN timer never counts |
| eth | Image output: a drop or image whose high sequence bits differ from the stored ones |
| top | The table write path when the ingest push port is down or gives no reply, the gridder's return of a dump's region before the abort fires, a dump record picked while no record is free, and a record resent after its frame was lost |
| sdram | The client port handshake after a reset of one side and a dropped head request (`sys_error`), and two `default` branches that cannot be reached |

Two uncovered lines are simulation checks that must never fire (`ingest_ram` read-write
collision, `image_output` status queue overrun), so they stay uncovered by design.

## Not checked

The full-size runs (`top-sim-worst` and `top-sim-full`) were not merged, so the block-chaining
lines above may be covered in a release run. Toggle and expression coverage were not collected.
The figures come from the RTL of commit f777ad4 with the coverage build added, not from the
RTL changes that the four-state run needs.

## Release commit 3346967

The counting build of commit 3346967 ran the coverage cases of `make test` (31 runs) from 19:47 to
21:55 beside the other release checks. The full-size runs (`top-sim-worst` and one full dump) had
not finished when this record was written, so the report merges the 31 runs of `make test` alone:

| Unit | Lines | Covered | Line % |
|---|---:|---:|---:|
| common | 116 | 116 | 100.0 |
| eth | 1,697 | 1,616 | 95.2 |
| fft | 813 | 778 | 95.7 |
| grid | 763 | 741 | 97.1 |
| ingest | 737 | 660 | 89.6 |
| sdram | 989 | 982 | 99.3 |
| top | 618 | 602 | 97.4 |
| total | 5,733 | 5,495 | 95.8 |

The total meets the 90 % target. The ingest is at 89.6 % without the full-size runs, which covered
the bins longer than one block on 196b3e4. The 238 uncovered lines were not read for this commit,
and the defect cases, which are not among the coverage cases, were not merged.

With the worst-alignment run merged as well (32 runs, the counting build's `top-sim-worst` finished
at 22:25), the total is 96.1 % (5,509 of 5,733 lines): grid 98.6 %, fft 95.8 %, ingest 89.8 % and
224 lines uncovered. The full dump of the counting build had not finished when this record was
written.

## Release run of commit 29cb192

`make -j12 release` on a clean clone of commit 29cb192, whose RTL is that of 3346967, ran the
counting build over the 31 coverage cases of `make test` and both full-size runs (`top-sim-worst`,
159.6 ms in 1,279 s, and one full dump, 302.8 ms in 2,389 s), 33 runs in all, and passed in
3,629 s:

| Unit | Lines | Covered | Line % |
|---|---:|---:|---:|
| common | 116 | 116 | 100.0 |
| eth | 1,697 | 1,616 | 95.2 |
| fft | 813 | 779 | 95.8 |
| grid | 763 | 752 | 98.6 |
| ingest | 737 | 662 | 89.8 |
| sdram | 989 | 982 | 99.3 |
| top | 618 | 602 | 97.4 |
| total | 5,733 | 5,509 | 96.1 |

The full dump covers no line that the worst-alignment run does not, so the figures are those of
the 32 runs above. The truncated coverage file was caught. The ingest stays below 90 %, and the
224 uncovered lines were not read for this commit.

## Release run of commit c979b3f

`make -j12 release` on a clean clone of commit c979b3f, whose RTL carries the two reset mends and
the Ethernet timing changes, ran the counting build over the 31 coverage cases of `make test` and
both full-size runs (`top-sim-worst`, 159.6 ms in 1,254 s, and one full dump, 302.8 ms in
2,357 s), 33 runs in all, and passed in 3,895 s:

| Unit | Lines | Covered | Line % |
|---|---:|---:|---:|
| common | 116 | 116 | 100.0 |
| eth | 1,725 | 1,644 | 95.3 |
| fft | 813 | 779 | 95.8 |
| grid | 763 | 752 | 98.6 |
| ingest | 741 | 673 | 90.8 |
| sdram | 989 | 982 | 99.3 |
| top | 618 | 602 | 97.4 |
| total | 5,765 | 5,548 | 96.2 |

The truncated coverage file was caught. The 217 uncovered lines were not read for this commit.
The cases of the defect mends, the new reset cases among them, are not coverage cases, so the
lines that only they reach count as uncovered.

## Release run of commit bd4b778

`make -j12 release` on a clean clone of commit bd4b778, whose RTL carries the ingest's dropped
reports after a `sys_clk` reset and its shorter paths, ran the counting build over the same 33 runs
and passed in 3,940 s:

| Unit | Lines | Covered | Line % |
|---|---:|---:|---:|
| common | 133 | 133 | 100.0 |
| eth | 1,725 | 1,644 | 95.3 |
| fft | 813 | 779 | 95.8 |
| grid | 763 | 752 | 98.6 |
| ingest | 760 | 703 | 92.5 |
| sdram | 989 | 982 | 99.3 |
| top | 618 | 602 | 97.4 |
| total | 5,801 | 5,595 | 96.4 |

The ingest and the FIFO cell have more lines than on c979b3f, and 57 lines of the ingest are
uncovered against 68 before. Which lines moved was not read. The truncated coverage file was caught. The 206
uncovered lines were not read for this commit. `make unit-async-fifo` runs in Icarus and is not
counted.

## Release run of commit 239c0df

`make -j12 release` on a clean clone of commit 239c0df, whose RTL carries the image output's
first-read flag, the drop step without the port handshake and the SDRAM changes of that commit,
ran the counting build over the same 33 runs and passed in 4,337 s:

| Unit | Lines | Covered | Line % |
|---|---:|---:|---:|
| common | 133 | 133 | 100.0 |
| eth | 1,730 | 1,649 | 95.3 |
| fft | 813 | 779 | 95.8 |
| grid | 763 | 752 | 98.6 |
| ingest | 760 | 703 | 92.5 |
| sdram | 992 | 985 | 99.3 |
| top | 623 | 607 | 97.4 |
| total | 5,814 | 5,608 | 96.5 |

The Ethernet side, the SDRAM subsystem and the top each gained five or three lines, all covered, so
206 lines stay uncovered. They were not read for this commit. The truncated coverage file was
caught.
