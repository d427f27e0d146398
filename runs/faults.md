# Planted faults

`scripts/plant_faults.py` draws each row of `tests/faults/table.csv` from a fixed list of
operators on a line of an area, and `make faults` (CI) or `make faults-full` (release) plants each
row in a copy of the tree and runs the check that its area names. A row counts as caught when the
check fails, and the runner fails when a row is missed or its line cannot be found.

## Locating a row

A row names its line by number in the version of the file that it was drawn on, and later edits
move the line. The runner finds the line in the working tree as follows:

1. It finds the oldest commit whose table holds the row as it stands. A row that is in no
   committed table is refused, because the table is committed before a row runs.
2. From that commit it walks back through the versions of the row's file, newest first, to the
   first one whose recorded line holds the row's text. That is the version the row was drawn on.
   Rows 4 to 12 need this step, because they were drawn on the file of commit f9e3344 and
   committed with 6b31695. A row whose line holds its text in no version is refused.
3. It carries the recorded line through the differences between that version and the working
   file, compared line by line with Python's `difflib` and its junk heuristic off. A line inside
   an edited block maps to the same offset in the new block, or to the block's last line.
4. It takes the occurrence of the row's text nearest the mapped line. Two occurrences equally
   near are refused. A row whose text no longer occurs in the file is reported as gone, which
   counts neither as caught nor as passed.

A refused or gone row fails the run. `python3 scripts/plant_faults.py locate` prints where each
row lands without running anything. Row 7, whose text stands in both branches of the
`word_settle` reset, lands on the second one, under `core_reset_begins`, as it was drawn:

```
fault 7: rtl/top/castle_img_core.v:1379 is line 1475 (table commit 6b31695, drawn on f9e3344, line 1379 maps to 1475, text at 1471, 1475)
```

`make faults-locate-check` (CI) runs the rule on a small git repository of its own. The row must
follow its line past inserted lines and past a table committed after the file moved on, and the
runner must refuse two equally near copies, a row that is not committed and a line that never
held the row's text. A copy of the runner that takes the first of two equally near copies fails
the check, and so does one that accepts an uncommitted row.

## Rows 4 to 12, release commit 667b779

Rows 4 to 12 were drawn in `rtl/top` against commit f777ad4, with `top-faults-check` (the short
top-level case, which compares every image and the end-of-case counters, and
`top-sim-reset-core`). They were drawn and first run on a copy of that commit before the table was
committed, which the project's rule does not allow, so only the runs after the commit count here.
Edits above a row's line move it, and the runner follows a line whose text occurs exactly once.
`make release` ran `make faults-full` on a fresh clone of commit 667b779 in 5,404 s:

| Row | Line | Result |
|---|---|---|
| 1 | LPF, I/O type swapped | caught by `lpf-check` in 2 s |
| 2 | ingest datapath reset inverted | caught by the ingest unit test in 241 s (time-out of the test) |
| 3 | FFT twiddle table entry moved | caught by the FFT unit test in 54 s |
| 4 | `core_event` load on `abort_fire` inverted | missed in 604 s |
| 5 | record open test inverted | caught in 853 s, `top-sim-reset-core` (drop of dump 1 never reported) |
| 6 | domain reset timer test inverted | caught in 522 s, images never arrive (4 passed, 66 failed) |
| 7 | `word_settle` cleared to 1 | not run: its text now occurs twice, so the runner cannot tell which line it is |
| 8 | asynchronous reset of a domain inverted | caught by the time-out of 900 s |
| 9 | wait restart region compare inverted | missed in 685 s |
| 10 | `images_expected[1]` cleared to 1 | caught in 487 s, images of dump 2 never arrive |
| 11 | drop FIFO ready test inverted | caught in 542 s, `top-sim-reset-core` |
| 12 | `slot_free[1]` test inverted | caught in 514 s, images of dump 2 never arrive |

```
9 passed, 3 failed
```

Rows 4 and 9 change the reason-9 event and the reason-7 timer, which the two cases of
`top-faults-check` never reach. `top-sim-grid-limit` and `top-sim-grid-ready` would, at about ten
more minutes per row. No row was shown to be equivalent.

## Rows 13 and 14, commit 11f0512

None of rows 4 to 12 was caught by an image that differs from the model. The grid readout, whose
lane selection feeds every pixel, became an area of its own with `top-faults-check`, and two rows
were drawn there, committed, and run on a clone of commit 11f0512:

| Row | Line | Result |
|---|---|---|
| 13 | lane select of the readout inverted | caught in 341 s by the image compare (162 passed, 70 failed) |
| 14 | readout lane loop counting down | caught by the time-out of 900 s; the loop never ends, so the build does not finish |

```
tb: FAIL image dump 1 channel 0: 65521 pixels differ, first at column 0 row 0 (-86, expected -1142)
tb: FAIL image dump 1 channel 1: 65507 pixels differ, first at column 0 row 0 (-90, expected 1242)
```

The pixel lines come from running the faulty copy's testbench again by hand, because the runner
keeps only the last lines of each check.

## Release commit 196b3e4

`make faults-full` in the release run of 196b3e4 ran with a baseline time-out of 2,400 s, because
on the loaded machine the top-level baselines had timed out at 900 s in the run of f8209ee. Every
baseline passed unfaulted:

```
baseline: make fft-faults-check passed in 77 s, its rows time out after 2400 s
baseline: make ingest-faults-check passed in 15 s, its rows time out after 2400 s
baseline: make top-faults-check passed in 974 s, its rows time out after 2400 s
baseline: make top264-faults-check passed in 909 s, its rows time out after 2400 s
fault 1: caught in 2 s:   FAIL: constraints/castle_img.lpf or doc/pins.rst differs from scripts/pin_plan.py output
fault 2: caught in 241 s: unit ingest: FAIL (simulator exit 124)
fault 3: caught in 103 s: FAIL fft: 25 of 34 frames differ
fault 4: caught in 2214 s: tb: FAIL unexpected drop of dump 0 reason 9 | tb: FAIL drop of dump 1 never reported
```

Row 4, the reason-9 event that release 1.0 missed, is caught now that `top-faults-check` runs the
grid-limit case. Each top-level row took over 2,000 s beside the other release checks, so the run
was stopped after row 4 and rows 4 to 18 (without 7 and 11, which are gone) were started again with
`python3 scripts/plant_faults.py run --jobs 3 --timeout 2400 --only N ...` on the same clone, while
the sixteen-dump runs, the netlist smoke test, the coverage run and CI were still running.

The rows started again all ran to their end:

```
fault 4: caught in 1205 s
fault 5: caught in 1578 s: tb: FAIL drop of dump 1 never reported
fault 6: caught in 995 s: tb: FAIL image dump 1 channel 0 never arrived
fault 8: caught in 1011 s: tb: FAIL drop of dump 1 never reported
fault 9: caught in 981 s: tb: FAIL dump 2 dropped with reason 9, expected 7
fault 10: caught in 1069 s: tb: FAIL image dump 2 channel 0 never arrived
fault 12: caught in 1073 s: tb: FAIL image dump 2 channel 0 never arrived
fault 13: caught in 647 s: tb: FAIL image dump 1 channel 0: 65521 pixels differ
fault 14: caught in 2400 s: time-out
fault 15: caught in 645 s: tb: FAIL status frame of dump 1 carries timestamp 0x0000000000000000, expected 0x0000000007735940
fault 16: caught in 794 s: tb: FAIL image dump 1 channel 0 never arrived
fault 17: caught in 923 s: tb: FAIL unexpected drop of dump 2 reason 7 | tb: FAIL unexpected drop of dump 1 reason 9
fault 18: caught in 930 s: tb: FAIL register read 0x000020 (script line 7) gave 0x00000005, expected 0x00000007
13 caught, 0 missed, 0 not located, 0 gone
```

With rows 1 to 3 of the first part, every row that still has its line is caught on the release
commit: 16 rows, rows 7 and 11 listed as gone. Row 9, the reason-7 timer that release 1.0 missed,
is caught by the grid-wait case, and row 14 by a time-out, because its loop never ends. The rows
were run by the runner directly and not by `make faults-full`, so no single `make` call of the
release run shows all of them passing.

## Release commit 3346967

`make faults-full FAULT_JOBS=3` on commit 56d7498 (the RTL of 3346967) took 3,703 s and failed with
one row gone:

```
fault 5: rtl/top/castle_img_core.v:1496 is GONE (its text is gone), neither caught nor passed
fault 14: caught in 2419 s: time-out
fault 15: caught in 265 s: tb: FAIL status frame of dump 1 carries timestamp 0x0000000000000000, ...
fault 18: caught in 407 s: tb: FAIL register read 0x000020 (script line 7) gave 0x00000005, ...
15 caught, 0 missed, 0 not located, 1 gone
15 passed, 1 failed
```

The dump record rewrite of the defect mends removed the line of row 5 (`record_open`), so row 5 is
now listed as gone beside rows 7 and 11. Row 19 was drawn in the code of that rewrite with
`python3 scripts/plant_faults.py draw --area rtl/top/ --added-by b4600a2 --seed 24`: it reverses
the read pointer of the dump record's buffer of engine drops. The draws of seeds 23, 25 and 26 were
put back, because seed 23 fell on a simulation check (`ifndef SYNTHESIS`). On commit ab807a9
`top-faults-check` missed row 19 (`0 caught, 1 missed`), since none of its four cases has two engine
drops waiting in turn. Commit d2bdd04 adds the drop burst, twenty wrong-antenna-count dumps back to
back, to `top-faults-check`, and the runner then caught row 19:

```
fault 19: caught in 431 s: tb: FAIL unexpected drop of dump 0 reason 0 | tb: FAIL status frame of dump 0 has no expected timestamp | tb: FAIL drop of dump 119 never reported
1 caught, 0 missed, 0 not located, 0 gone
```

Every row that has its line is caught on the release RTL, 16 rows, but in two calls: rows 1 to 18
in `faults-full` and row 19 by the runner. The other rows were not run again with the drop burst
added to `top-faults-check`.

### Release run of commit 29cb192

`faults-full` in `make -j12 release` (three jobs) on a clean clone of commit 29cb192, whose RTL is
that of 3346967, with the drop burst in `top-faults-check`, passed in 4,352 s:

```
fault 5: gone, listed and not run
fault 7: gone, listed and not run
fault 11: gone, listed and not run
fault 14: caught in 2400 s: time-out
fault 19: caught in 500 s: tb: FAIL unexpected drop of dump 0 reason 0 | ...
16 caught, 0 missed, 0 not located, 0 gone
16 passed, 0 failed
```

Every row that has its line is caught in one call. Rows 2 and 14 were caught by a time-out.

### Release run of commit c979b3f

`faults-full` in `make -j12 release` (three jobs) on a clean clone of commit c979b3f, whose RTL
carries the two reset mends and the Ethernet timing changes, passed in 4,689 s. Row 18 now stands
at line 361 of `corr_packet_engine.v`, and the runner located it by its text.

```
fault 5: gone, listed and not run
fault 7: gone, listed and not run
fault 11: gone, listed and not run
fault 14: caught in 2400 s: time-out
fault 18: caught in 468 s: tb: FAIL register read 0x000020 (script line 7) gave 0x00000005, ...
fault 19: caught in 432 s: tb: FAIL unexpected drop of dump 0 reason 0 | ...
16 caught, 0 missed, 0 not located, 0 gone
16 passed, 0 failed
```

Every row that has its line is caught in one call. Rows 2 and 14 were caught by a time-out.

### Release run of commit bd4b778

`faults-full` in `make -j12 release` (three jobs) on a clean clone of commit bd4b778, whose RTL
carries the ingest's dropped reports after a `sys_clk` reset and its shorter paths, passed in
4,504 s. No row moved.

```
fault 5: gone, listed and not run
fault 7: gone, listed and not run
fault 11: gone, listed and not run
fault 2: caught in 241 s: unit ingest: FAIL (simulator exit 124) | ...
fault 14: caught in 2400 s: time-out
fault 19: caught in 445 s: tb: FAIL unexpected drop of dump 0 reason 0 | ...
16 caught, 0 missed, 0 not located, 0 gone
16 passed, 0 failed
```

Every row that has its line is caught in one call. Rows 2 and 14 were caught by a time-out.

### Release run of commit 239c0df

`faults-full` in `make -j12 release` (three jobs) on a clean clone of commit 239c0df, whose RTL
carries the image output's first-read flag, the drop step without the port handshake, the SDRAM
ports' `init_done` register and the parallel gray decode, passed in 4,598 s. The runner located
every row in the changed files.

```
fault 5: gone, listed and not run
fault 7: gone, listed and not run
fault 11: gone, listed and not run
fault 2: caught in 241 s: unit ingest: FAIL (simulator exit 124) | ...
fault 14: caught in 2400 s: time-out
fault 19: caught in 504 s: tb: FAIL unexpected drop of dump 0 reason 0 | ...
16 caught, 0 missed, 0 not located, 0 gone
16 passed, 0 failed
```

Every row that has its line is caught in one call. Rows 2 and 14 were caught by a time-out.

## Hand plants of the image-start checks, commit 239c0df

The simulation checks that commit 239c0df adds (`req_first` against the request address in
`image_output`, and no drop step in or right after an image start in `castle_img_core`) were run
on copies of the tree with one line changed each, not through the fault table. Each copy built the
top-level simulation and ran the named cases.

| Plant | Cases | Result |
|---|---|---|
| `req_first` not cleared when the port takes a read | `top-sim-drop-burst` | caught at 1.718 ms: "image_output: req_first differs from the request address" |
| `drop_step = (drop_ready \| image_start) & ~core_reset_begins` | `top-sim-drop-burst` | caught at 1.718 ms: "castle_img_core: a drop step meets an image start" |
| `drop_ready` without the term of the offered first read | `top-sim-drop-burst`, `-requests-dropped`, `-status-word`, `-reset-leaving`, `-core-reset-leaving`, `-status-overflow`, `-reset-close` | not caught, every case passed |

The third plant removes the term that keeps a drop step out of the cycle of an image start. None
of the seven cases holds a drop ready in the cycle after the image output offers the first read of
an image, so no case reaches the cycle that the term guards, and the check would fire only there.
On commit 50de8d5, whose step took the start register instead, removing that term was not caught
by the drop-rule cases (`top-sim-drops`), `top-sim-drop-burst`, `top-sim-status-overflow` or
`top-sim-reset-close` either, and a plant that left copy drops out of the step was caught by
`top-sim-drop-burst` at 1.732 ms ("drop_step differs from its terms").
