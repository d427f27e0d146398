# Defect cases of release 1.1

Nine defects were reproduced at the top-level ports of release 1.1 (commit 196b3e4 and the
documents after it). Each got a case in the project's testbench that fails on that RTL, then a
mend, and the case passes on the mended RTL. The cases were written from the interface document,
the specification and the defect inputs, apart from the mends. All of them are in `make test`
except `top-sim-bank-copy-full`.

| Defect | Cases | On commit 0d32ec4 | After the mend |
|---|---|---|---|
| A board reset during the bank copy leaves bank 0 half copied | `top-sim-bank-copy-board-early`, `-mid`, `-late` (`mk/top_mends_banks.mk`) and `top-sim-bank-copy-full` | fail, dump 4 images from a mixed set (channel 5 exponent 6, expected 2, 65,506 pixels differ) and dump 5 the same | pass, 97 checks each, the full case 271 |
| Ingest drops with the host link down lose their timestamp, and a reset loses their frames | `top-sim-link-down-drops`, `-reset`, `-board` (`mk/top_mends_status.mk`) | fail, status frames of dumps 26 to 32 carry timestamp 0, and in the reset forms dumps get no frame and no count (`STATUS_OVERFLOWS` reads 0, expected 7 and 9) | pass, 152 to 167 checks, 17 overflows before the reset and 16 frames and 2 overflows after it |
| A dump dropped for lack of a staging region is reported twice | `top-sim-staging-drop` and its `-reset`, `-board`, `-queued`, `-early` and `-word` forms | fail, a second frame for dump 5 with reason 1 or 4, `DUMPS_DROPPED` one too high | pass |
| After a `sys_clk` reset the packets of the cut dump start it again | `top-sim-reset-cut-dump`, `top-sim-board-cut-dump` (`mk/top_mends_ports.mk`) | fail, second frame for dump 1 with reason 1, `PACKETS_DROPPED` 0 (expected 2) | pass, 64 and 66 checks |
| A flash access after a reset during an erase reaches the busy flash | `top-sim-flash-reset`, `top-sim-flash-board-reset` | fail, READ sent while the flash erases, `STATUS` bit 4 reads 0, the read answered done | pass, 144 and 246 checks |
| `CORR_HEADROOM` above 15 used modulo 16 | `top-sim-headroom-16`, `-31`, `-80` and the guard `-15` | fail, exponent 7, 21 and 7 where the rule gives 22, 37 and 86, with 65,515 pixels differing | pass, 56 checks each |
| A frame with a receive error and a bad FCS counted in `PACKETS_DROPPED` | `top-sim-clock-stop`, `top-sim-receive-error` | fail, `FCS_ERRORS` 1 (expected 3) after two clock stops with RXC high, and the RX_ER frame with a bad FCS in `PACKETS_DROPPED` | pass, 64 checks each |
| Op codes 2 and 3 at a table address answered refused | `top-sim-table-opcodes` | fail, status 2 at all five table addresses for both op codes | pass, 47 checks |
| `sync_fifo` takes a write during reset | `unit-sync-fifo` | fail, `wr_ready` high while `rst` is high and a write handshake completed in reset (4 of 2,897 checks) | pass, 2,897 checks |

The failing lines on commit 0d32ec4, for example:

```
tb: FAIL image dump 4 channel 5: 65506 pixels differ, first at column 0 row 0 (300, expected 0)
tb: FAIL status frame of dump 26 carries timestamp 0x0000000000000000, expected 0x00000000c1b71080
tb: FAIL second status frame for dump 5
tb: FAIL counter PACKETS_DROPPED reads 0, expected 2 declared
tb: FAIL flash at 0.657 ms: command other than READ STATUS while a write is in progress
tb: FAIL image dump 1 channel 0 exponent 21, expected 37
tb: FAIL counter FCS_ERRORS reads 1, expected 3 declared
tb: FAIL register read 0x010000 (tag 0x1000, script line 2) status 2, expected 3
FAIL at 68 ns: a write handshake completed while rst was high
```

## Mends

- The ingest keeps the source bank and a copy-owed flag in registers without reset, like the
  tables, and runs the whole copy again when a core reset ends with a copy owed.
- Every drop, the packet engine's among them, passes the dump record, and the first drop of a dump
  sends its only frame. The engine's drops wait in a four-entry buffer without reset. A drop that
  finds the status queue full is counted in `STATUS_OVERFLOWS` at once instead of holding the
  record, and a drop with no record keeps its own timestamp.
- The packet engine keeps the dump that a reset cut off as its current, closed dump.
- The flash controller leaves every reset through a status poll with `busy` set.
- `CORR_HEADROOM` reaches the column pass whole. The pixel shift stops at 22, beyond which every
  pixel is 0 already, and the exponent is sent as 127 when the rule gives more.
- `mac_rx` judges the FCS whatever RX_ER said, the register bridge answers op codes 2 and 3 bad
  address at every address, and `sync_fifo` closes both sides while `rst` is high.

## Cases that changed

The two link-down reset forms first expected `DUMPS_DROPPED` plus `STATUS_OVERFLOWS`, read after
the reset, to equal the 35 dumps. The mended design counts an overflow when the drop finds the
queue full, before the reset, and the reset clears the counter. With the host link down the counter
cannot be read before the reset, so the testbench now counts its increments through hierarchical
names (`overflow-carry`), and the cases check frames and overflows on both sides of the reset.

## Not covered

Each case runs one seed and one set of offsets. The bank-copy cases in CI check channels 0 to 5
of the dump after the reset, and only `top-sim-bank-copy-full` checks every image. The flash
window is read once while the flash is busy, not polled through the erase. The first-word
fall-through check of `unit-sync-fifo` has not been seen to fail.

## Calibration bank and packet engine after a `sys_clk` reset alone

Two more defects showed after a `sys_clk` reset alone. The ingest compared each dump start with
the bank that it had last copied from, which only a core reset cleared. After a swap to bank 1 and
a reset that returned the active bank to 0, a commit to bank 1 never ended, and a dump start
naming bank 0 copied bank 0 over the set written into bank 1. The packet engine cleared its
current dump at every reset and restored it only for a dump still in flight, so a later packet of
a dump that had been dropped or had completed before the reset started that dump again.

The mend (commit d96e3c1) clears the ingest's known bank at a `sys_clk` reset, through two
`core_clk` flops, and gives the engine's current dump registers no reset. The cases below are in
`mk/top_mends_resets.mk` and were written from the interface document. Each ran on the RTL of
commit d4054d4 with the same testbench and scripts, and on the mended RTL of d96e3c1.

| Defect | Case | On commit d4054d4 | On commit d96e3c1 |
|---|---|---|---|
| Commit after the reset never ends | `top-sim-sys-reset-commit` | fail, `STATUS` reads 0xF 100 us after dump 2 and at its first image, and the gain write is answered busy (3 of 68 checks) | pass, 68 checks |
| A dump start copies bank 0 over set B in bank 1 | `top-sim-sys-reset-bank-write` | fail, channel 0 of dump 3 does not image with set B, 65,508 pixels differ (1 of 79 checks) | pass, 79 checks |
| Late packets of a dump dropped by `RUN` start it again | `top-sim-sys-reset-run-drop`, `top-sim-board-run-drop` | fail, `PACKETS` 2, `PACKETS_DROPPED` 0, `DUMPS_RECEIVED` 1 after packet 2, and a second frame for dump 1 with reason 1 (8 of 69 checks each) | pass, 68 checks each |
| The same after a link drop | `top-sim-sys-reset-link-drop` | fail, the same counts and a second frame with reason 1 (9 of 69 checks) | pass, 68 checks |
| A copy of a packet of a completed dump starts it again | `top-sim-sys-reset-duplicate` | fail, `DUPLICATES` 0, `DUMPS_RECEIVED` 1 after the copy, and a second frame with reason 1 once dump 2 starts (10 of 64 checks) | pass, 63 checks |

The failing lines on commit d4054d4, for example:

```
tb: FAIL register read 0x000008 (script line 19) gave 0x0000000f, expected 0x0000000d under mask 0xffffffff
tb: FAIL register write 0x010000 (tag 0x1004, script line 19) status 1, expected 0
tb: FAIL image dump 3 channel 0: 65508 pixels differ, first at column 0 row 0 (-1872, expected 1601)
tb: FAIL register read 0x000034 (script line 19) gave 0x00000000, expected 0x00000002 under mask 0xffffffff
tb: FAIL second status frame for dump 1
tb: FAIL register read 0x00002c (script line 15) gave 0x00000000, expected 0x00000001 under mask 0xffffffff
tb: FAIL counter PACKETS reads 5, expected 3 from the frames
```

The testbench gained `corr-link` to take the correlator link down in the PHY's in-band status and
`corr repeat` to send a frame of the case again. Its sorting of the frames for the final counters
now keeps the engine's current dump through a reset, so `top-sim-reset-cut-dump` and
`top-sim-board-cut-dump` no longer declare `PACKETS`, `PACKETS_DROPPED` and `DUMPS_RECEIVED`.
With the earlier sorting and no declarations, `top-sim-reset-cut-dump` expected `PACKETS` 5 and
`PACKETS_DROPPED` 0 and failed on the mended RTL.

Each case runs one set of offsets. A board reset form of the bank cases was not written or run.
A board reset also resets `core_clk`, which cleared the known bank on commit d4054d4 as well, so
such a form would not tell the two commits apart. The bank cases check channels 0 and 1 of the
dump after the commit in `top-sim-sys-reset-commit` and channel 0 in
`top-sim-sys-reset-bank-write`, which ends dump 2 with a core reset after its first image rather
than imaging it whole.

## Bank copy met by a `sys_clk` reset alone

One more defect showed after a `sys_clk` reset alone that started and ended while the ingest copied
set A into bank 0 after a swap to bank 1. The copy ran on in the core domain and still sent its
swap report when it ended. The report of bank 1 reached the write port after the reset and set its
applied bank to 1 while the bridge's active bank was 0, so every double-banked write was answered
busy until the next dump start, although `STATUS` read 0xC. A table write that the core had taken
when the reset came left its report in the crossing in the same way, and that report answered the
next write before the core had written its row.

The mend (commit b44e1e7) sends no swap report and no write report of an operation that a
`sys_clk` reset met, including one that waits for the crossing when the reset comes. The cases
below were written from the interface document and the commit rule, and were added in commit
2566c99 on the RTL of commit 13d808e. They ran there and again after the merge of the mend (commit
75eb635), with the same testbenches and scripts.

| Defect | Case | On commit 13d808e | With the mend |
|---|---|---|---|
| Writes busy after a reset inside the bank copy | `top-sim-sys-reset-copy-early`, `top-sim-sys-reset-copy-mid` (`mk/top_mends_resets.mk`) | fail, all 97 writes of set B answered busy, and channels 0 to 5 of dump 2 image with set A (104 failures each) | pass, 82 checks each, 52 s and 45 s |
| Swap reported after a reset inside the copy | `ingest-smoke`, reset 40 rows into a copy | fail, applied bank 1 and commit busy after the copy, seven writes to bank 1 answered busy, bank 1 not kept (13 failures) | pass |
| Stale write report after a reset | `ingest-smoke`, reset 0 to 11 `core_clk` cycles after the core takes a gain write | fail at 0 to 3 cycles, each of the three later writes answered before its row held the word (12 failures). From 4 cycles on the crossing had taken the report before the reset | pass, 228 checks in 3.5 s |

The failing lines on commit 13d808e, for example:

```
tb: FAIL register write 0x010000 (tag 0x0c00, script line 14) status 1, expected 0
tb: FAIL image dump 2 channel 5 exponent 6, expected 2
tb: FAIL image dump 2 channel 0: 65508 pixels differ, first at column 0 row 0 (-1926, expected 1565)
FAIL no swap report of a copy that a reset met at 218226000
  gain 9.0: row holds 01000 at the answer, expected 01010
FAIL row written before the answer at 227084000
ingest smoke: 203 passed, 25 failed
```

With the mend, `top-sim-sys-reset-commit` (68 checks), `top-sim-sys-reset-bank-write` (79),
`top-sim-bank-copy-sys` (97) and `tests/unit/run.sh ingest` pass as well.

The smoke test's count of one answer per write passed on both commits. It failed on a copy of the
write port that answers the gain write of antenna 10 twice (`4 answers to 3 writes`), which was run
once and is not kept. The stale write report was reached only in the smoke testbench. At the ports
the bridge answers a table write after the core's report, before it runs the next op, and a board
reset resets `core_clk` as well, so no request sequence was found that lets a `sys_clk` reset meet
a write that the core has taken. The top-level cases do not check by themselves that the reset
falls inside the copy. In these runs `sys_rst` was high from 1.85 us to 1.99 us and from 2.74 us
to 2.89 us after the packet, and the copy ran until 3.7 us. Each case runs one seed and checks
channels 0 to 5 of dump 2.
