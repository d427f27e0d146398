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
