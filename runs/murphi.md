# Murphi models

Both protocol models were checked with `make model MURPHI_BUILD=build/murphiw/after` on the working tree based on commit 1adaa96, with the models of this record (Rumur v2025.02.02-1, verifiers compiled with `cc -O2 -mcx16`, gcc 12.4.0, two threads, 300 s limit). Both pass, and each of the seven seeded faults gives a counterexample.

```
model: dump_buffers
  pass: 2790705 states, 12291744 rules fired in 52s. (52 s wall)
model: lane_pipeline
  pass: 169189 states, 320584 rules fired in 1s. (1 s wall)
model: dump_buffers_bug1
  caught: invariant "one owner per staging region" failed
model: dump_buffers_bug2
  caught: staging write lands in a region that is binned or being read
model: dump_buffers_bug3
  caught: wdone with no write outstanding
model: dump_buffers_bug4
  caught: image write lands in a buffer that is queued or being sent
model: dump_buffers_bug5
  caught: read data with no read outstanding
model: lane_pipeline_bug1
  caught: add stage used a read that collided with a write
model: lane_pipeline_bug2
  caught: read-and-clear returned a partial sum
9 passed, 0 failed
```

## Bringing the models in line with the RTL

The first models recorded three decisions that the RTL did not follow. The dump buffer model held a binned dump until the row pass area was free and kept the image regions in a ring on `sys_clk`, while the core holds a dump until its image buffer is free and counts the images of each buffer itself. The lane model let a scan and a move follow the updates of a band with no idle cycles, while the scheduler waits for the lane to be idle before each scan, after each command and before the next band on the same half.

The dump buffer model now has the core's hand-off rule, an image buffer per staging region with the counts of images to come and queued, the image queue that a core reset empties, the output's reading flag and its read-done pulse, a gridder that passes its bands on and takes the next dump, and a row pass that waits for its channel set. It also gained the grid limit drops (reasons 7 and 9) at the level of regions and buffers. The lane model now waits for an idle lane at the same three points, issues each sweep without bubbles, and zeroes the sum of a scan as the RTL does.

The last seeded fault of the lane model, a move whose zero is not forwarded, no longer gives a counterexample, because no update follows a move before the lane is idle. It was replaced by a scan that writes its zeroed sum back. Two faults were added to the dump buffer model for the new rules: a hand-off that ignores the output's reading flag, and an abandoned dump that returns its region before its reads have returned.

| Model | States before | Time before | States after | Time after |
|---|---|---|---|---|
| dump_buffers | 1,969,211 | 37 s | 2,790,705 | 52 s |
| lane_pipeline | 488,110 | 2 s | 169,189 | 1 s |

The figures before come from `make model MURPHI_BUILD=build/murphiw/before` on the models of commit 1adaa96, run on the same machine.

## Counterexamples

| Variant | Trace (rules fired) |
|---|---|
| dump_buffers 1 | core reset, dump start, write, complete, issue, announce, gridder takes, gridder requests the only block and frees the region while it still owns it |
| dump_buffers 2 | dump start, two writes, complete, announce, controller issues a write into the binned region |
| dump_buffers 3 | dump start, write, core reset, controller issues the write and its wdone reaches the reset ingest |
| dump_buffers 4 | a dump is imaged into buffer 0 and the image output takes it, core reset, the next dump lands in region 0, is gridded, and its image write is issued while the output reads buffer 0 |
| dump_buffers 5 | dump start, write, core reset, flush, dump start, write, complete, announce, gridder takes and requests a block, grid limit abandons it, gridder leaves the abort, the read data arrives at the idle gridder |
| lane_pipeline 1 | one band on cells 0, 1, 0 is scanned and moved, then updates to cells 0, 1, 1, 0, 0 and two bubbles, and an update of cell 0 reads it at the edge that writes an earlier update of cell 0 |
| lane_pipeline 2 | updates to cells 0, 1, 1, idle, scan of three cells writes zeros, idle, the move of cell 0 returns zero |

The traces come from runs on two threads, so a rerun can show a different trace of the same fault. Each model was also checked for vacuity with a probe invariant that must fail. A probe that no dump is ever sent, and one that no dump is sent after two core resets, both gave counterexamples.

## Not checked

The dump buffer model has one channel, so reason 9 is checked only while the staging region is read, and the rule for the images of an abandoned dump is not checked. It leaves out the dump record on `sys_clk` and its status frames, the `sys_clk` reset and its reason 4 frames, the packet bitmap, the bin directory, refresh, and the few cycles between the output's image pop and its first read. The lane model no longer checks the sequences without idle cycles and leaves out the arithmetic, saturation, the touched rows, the outbox and the second bank half. Neither model reads the RTL, so they agree with it only as far as the decisions in the Model checking section of the specification are kept.

## Release commit 667b779

`make release` ran `make model` on a fresh clone of commit 667b779 in 95 s: both models passed,
and every seeded fault gave its counterexample (9 passed, 0 failed).

## Release 1.1: per-region completion marks and epochs (release commit e00ab65)

The ingest of release 1.1 starts a dump without waiting for the previous dump's completions, offers
a binned region only once its own completion mark is reached, holds the caught-up flag until the
region leaves BINNED, and releases an aborted dump's region at once with a new bin epoch instead of
a clearing sweep. The dump-buffer model took these rules: a mark per region against a completion
count that wraps at 8, one bin with an epoch tag (two epochs stand for the RTL's sixteen), and
checks that a staging write never lands in a region that is caught up or being read, that a
directory names only blocks of its region, and that a bin chain is never longer than a region.
Idle fields are undefined, and `older` is reset whenever fewer than two regions are binned.

Four seeded variants were added: 6 (no new epoch after a dropped dump), 7 (caught-up flag kept after
the region leaves BINNED), 8 (caught-up flag from the wrapped count) and 9 (older region left
unchanged when both are binned). Variant 9 was the rule of the binner as built. Its counterexample:

```
dump 0 binned in region 0, dump 1 binned in region 1, older stays 0
grid limit drops dump 0 (reason 7) and returns region 0, older still 0
dump 2 binned in region 0 while dump 1 waits, candidate is older = 0
dump 2 offered, gridded and sent first: image leaves out of dump order
```

Commit 1d80a63 makes the region binned while the other waits in BINNED the younger one
(`older <= fill_region ^ (region_state[~fill_region] == BINNED)`), which is the model's rule.
`make model` in the release run of e00ab65:

| Model | Result |
|---|---|
| `dump_buffers` | pass, 3,973,910 states, 17,840,986 rules fired in 87 s |
| `lane_pipeline` | pass, 169,189 states, 320,584 rules fired in under 1 s |
| `dump_buffers` variants 1 to 9, `lane_pipeline` variants 1 and 2 | every one caught (variant 8 by the liveness property "pipeline can drain") |

```
13 passed, 0 failed
```

The state that variant 9 gets wrong cannot be reached at the top level, because a binned dump
never waits long enough for its image buffer, so `make top-sim-order-faults` misses it. The binner
unit test `make binner-order` reaches variants 7, 8 and 9, and its three fault targets catch the
faulty copies. The model still leaves out the combining slots, partial bursts, block links and
record counts (one bin stands for 256 and a block holds one burst), the 4-bit epoch wrap, and port
0 going down alone at a `sys_clk` reset.

## Release commit 196b3e4

`make model` in the release run of commit 196b3e4 gave the figures of e00ab65 again (the models
did not change): `dump_buffers` 3,973,910 states in 86 s, `lane_pipeline` 169,189 states, and each
of the eleven seeded variants caught, 13 passed and 0 failed in 292 s.

## Release commit 3346967

`make model` on commit 3346967 (the models did not change): `dump_buffers` 3,973,910 states in 58 s,
`lane_pipeline` 169,189 states, each of the eleven seeded variants caught, 13 passed and 0 failed in
164 s.
