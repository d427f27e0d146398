# Release runs

## Release 1.1, commit 239c0df

`make -j12 release FAULT_JOBS=3` on a clean clone of commit 239c0df, from 22:24 on 23 December to
00:45 UTC on 24 December, on a 15-core machine with a `.ci/run`, the out-of-context runs of the
SDRAM side and a trial place and route on four seeds beside it. The RTL carries the image output's
first-read flag, the drop step without the port handshake, the SDRAM ports' `init_done` register
and the SDRAM FIFOs' parallel gray decode.

```
release summary for commit 239c0df
check              result    seconds  where
checkout           pass            0  build/release/logs/checkout.log
prepare            pass          299  build/top/synth_stat.txt
top-sim-full       pass         7314  build/release/logs/top-sim-full.log
top-sim-full-264   pass         7339  build/release/logs/top-sim-full-264.log
pnr-seed1          pass         2779  build/pnr/seed1/summary.md
pnr-seed2          pass         2410  build/pnr/seed2/summary.md
pnr-seed3          FAIL         4145  build/pnr/seed3/summary.md
pnr-seed4          pass         2933  build/pnr/seed4/summary.md
top-sim-worst      pass         1426  build/release/logs/top-sim-worst.log
top-sim-worst-264  pass         1564  build/release/logs/top-sim-worst-264.log
top-sim-modes      pass         1791  build/release/logs/top-sim-modes.log
coverage           pass         4337  build/coverage/coverage.md
model              pass          179  build/murphi
model-accuracy     pass          239  build/model/accuracy_table.md
netlist-smoke      pass         8124  build/release/logs/netlist-smoke.log
fourstate          pass          329  build/fourstate/fourstate_full.log
flash-image        pass            4  build/eth/flash/castle_img_flash.bin
faults-full        pass         4598  build/release/logs/faults-full.log
doc-check          pass           49  build/release/logs/doc-check.log
release: logs in build/release/logs
release: every check passed
```

Place and route seed 3 missed `core_clk` (`runs/pnr-full.md` run 27). The summary counts place
and route as passed when seed 1 and one other seed pass, as the requirements set it, so it printed
its last line although seed 3 failed. Lines from the logs of the shorter checks:

```
model:           13 passed, 0 failed
model-accuracy:  diffuse_band 256 antennas worst 56.3 dB, diffuse_band 264 antennas worst 56.3 dB
fourstate:       pass, 5171058 checks over 900 us, no unknown control output
fourstate-fault: reboot timer without reset caught
flash-image:     release-flash-fault: golden image at 0x300000 caught
doc-check:       budget check: 275 passed, 0 failed
netlist-smoke:   image dump 1 channel 9 whole and compared at 98.953 ms, 13 register reads matched
```

The figures of the longer checks are in `runs/top-sim.md`, `runs/coverage.md`, `runs/faults.md`,
`runs/netlist-smoke.md` and `runs/pnr-full.md` (run 27). `make test` is not part of the release
target. `.ci/run` passed on a fresh clone of commit ce5527b, whose RTL is that of the release, with
an empty HOME in 1,482 s beside the release.

## Release 1.1, commit bd4b778

`make -j12 release FAULT_JOBS=3` on a clean clone of commit bd4b778, from 17:37 to 20:17 UTC on 23
December, on a 15-core machine with out-of-context runs of the Ethernet side and the ingest and a
`.ci/run` beside it. The RTL carries the dropped reports of ingest operations that a `sys_clk`
reset meets and the shorter ingest paths of `runs/ooc-ingest.md`.

```
release summary for commit bd4b778
check              result    seconds  where
checkout           pass            0  build/release/logs/checkout.log
prepare            pass          296  build/top/synth_stat.txt
top-sim-full       pass         7971  build/release/logs/top-sim-full.log
top-sim-full-264   pass         8044  build/release/logs/top-sim-full-264.log
pnr-seed1          pass         1721  build/pnr/seed1/summary.md
pnr-seed2          pass         2146  build/pnr/seed2/summary.md
pnr-seed3          pass         2127  build/pnr/seed3/summary.md
pnr-seed4          FAIL         1861  build/pnr/seed4/summary.md
top-sim-worst      pass         1223  build/release/logs/top-sim-worst.log
top-sim-worst-264  pass         1303  build/release/logs/top-sim-worst-264.log
top-sim-modes      pass         1457  build/release/logs/top-sim-modes.log
coverage           pass         3940  build/coverage/coverage.md
model              pass          176  build/murphi
model-accuracy     pass          277  build/model/accuracy_table.md
netlist-smoke      pass         8759  build/release/logs/netlist-smoke.log
fourstate          pass          465  build/fourstate/fourstate_full.log
flash-image        pass            5  build/eth/flash/castle_img_flash.bin
faults-full        pass         4504  build/release/logs/faults-full.log
doc-check          pass           44  build/release/logs/doc-check.log
release: logs in build/release/logs
release: every check passed
```

Place and route seed 4 missed `sys_clk` (`runs/pnr-full.md` run 24). The summary counts place and
route as passed when seed 1 and one other seed pass, as the requirements set it, so it printed its
last line although seed 4 failed. Lines from the logs of the shorter checks:

```
model:           13 passed, 0 failed
model-accuracy:  diffuse_band 256 antennas worst 56.3 dB, diffuse_band 264 antennas worst 56.3 dB
fourstate:       pass, 5171058 checks over 900 us, no unknown control output
fourstate-fault: reboot timer without reset caught
flash-image:     release-flash-fault: golden image at 0x300000 caught
doc-check:       budget check: 275 passed, 0 failed
netlist-smoke:   image dump 1 channel 9 whole and compared at 98.953 ms, 13 register reads matched
```

The figures of the longer checks are in `runs/top-sim.md`, `runs/coverage.md`, `runs/faults.md`,
`runs/netlist-smoke.md` and `runs/pnr-full.md` (run 24). `make test` is not part of the release
target. `.ci/run` passed on a fresh clone of commit 557f71e in 1,135 s beside the release.

## Release 1.1, commit c979b3f

`make -j12 release FAULT_JOBS=3` on a clean clone of commit c979b3f, from 06:49 to 09:09 UTC on 23
December, on a 15-core machine with a `make -j4 test` of the same RTL beside it for the first 50
minutes and six out-of-context runs of the ingest for 20 minutes. The RTL carries the clear of the
ingest's known bank at a `sys_clk` reset, the packet engine's current dump kept through resets and
the Ethernet timing changes of commit 6eae48c.

```
release summary for commit c979b3f
check              result    seconds  where
checkout           pass            0  build/release/logs/checkout.log
prepare            pass          395  build/top/synth_stat.txt
top-sim-full       pass         7341  build/release/logs/top-sim-full.log
top-sim-full-264   pass         7379  build/release/logs/top-sim-full-264.log
pnr-seed1          pass         2555  build/pnr/seed1/summary.md
pnr-seed2          pass         2343  build/pnr/seed2/summary.md
pnr-seed3          pass         2147  build/pnr/seed3/summary.md
pnr-seed4          pass         2446  build/pnr/seed4/summary.md
top-sim-worst      pass         1330  build/release/logs/top-sim-worst.log
top-sim-worst-264  pass         1435  build/release/logs/top-sim-worst-264.log
top-sim-modes      pass         1629  build/release/logs/top-sim-modes.log
coverage           pass         3895  build/coverage/coverage.md
model              pass          239  build/murphi
model-accuracy     pass          322  build/model/accuracy_table.md
netlist-smoke      pass         8022  build/release/logs/netlist-smoke.log
fourstate          pass          454  build/fourstate/fourstate_full.log
flash-image        pass            5  build/eth/flash/castle_img_flash.bin
faults-full        pass         4689  build/release/logs/faults-full.log
doc-check          pass           72  build/release/logs/doc-check.log
release: logs in build/release/logs
release: every check passed
```

Lines from the logs of the shorter checks:

```
model:           13 passed, 0 failed
model-accuracy:  diffuse_band 256 antennas worst 56.3 dB, diffuse_band 264 antennas worst 56.3 dB
fourstate:       pass, 5171146 checks over 900 us, no unknown control output
fourstate-fault: reboot timer without reset caught
flash-image:     release-flash-fault: golden image at 0x300000 caught
doc-check:       budget check: 275 passed, 0 failed
```

Every seed of place and route met every clock, so the rule of the requirements (the committed seed
and at least one of the three others) is met with all four. The figures of the longer checks are
in the records of each: `runs/top-sim.md`, `runs/coverage.md`, `runs/faults.md`,
`runs/netlist-smoke.md` and `runs/pnr-full.md` (run 23). `make test` is not part of the release
target and did not run in this clone. The commits after c979b3f change only documents and run
records.

## Release 1.1, commit 29cb192

`make -j12 release FAULT_JOBS=3` on a clean clone of commit 29cb192, whose RTL is that of commit
3346967, from 23:40 on 22 December to 02:06 on 23 December UTC, on a 15-core machine with four
place and route runs of another commit beside it for the first 40 minutes. The synthesized netlist
is byte for byte the one of run 19, so place and route gave the figures of run 19 on every seed
(run 21 in the place and route record).

```
release summary for commit 29cb192
check              result    seconds  where
checkout           pass            0  build/release/logs/checkout.log
prepare            pass          317  build/top/synth_stat.txt
top-sim-full       pass         7607  build/release/logs/top-sim-full.log
top-sim-full-264   pass         7771  build/release/logs/top-sim-full-264.log
pnr-seed1          pass         2096  build/pnr/seed1/summary.md
pnr-seed2          FAIL         1984  build/pnr/seed2/summary.md
pnr-seed3          pass         2306  build/pnr/seed3/summary.md
pnr-seed4          pass         2079  build/pnr/seed4/summary.md
top-sim-worst      pass         1112  build/release/logs/top-sim-worst.log
top-sim-worst-264  pass         1194  build/release/logs/top-sim-worst-264.log
top-sim-modes      pass         1325  build/release/logs/top-sim-modes.log
coverage           pass         3629  build/coverage/coverage.md
model              pass          183  build/murphi
model-accuracy     pass          263  build/model/accuracy_table.md
netlist-smoke      pass         8266  build/release/logs/netlist-smoke.log
fourstate          pass          348  build/fourstate/fourstate_full.log
flash-image        pass            4  build/eth/flash/castle_img_flash.bin
faults-full        pass         4352  build/release/logs/faults-full.log
doc-check          pass           44  build/release/logs/doc-check.log
release: logs in build/release/logs
release: every check passed
```

Lines from the logs of the shorter checks:

```
model:           13 passed, 0 failed
model-accuracy:  diffuse_band 256 antennas worst 56.3 dB, diffuse_band 264 antennas worst 56.3 dB
fourstate:       pass, 5171146 checks over 900 us, no unknown control output
fourstate-fault: reboot timer without reset caught
flash-image:     release-flash-fault: golden image at 0x300000 caught
doc-check:       budget check: 275 passed, 0 failed
```

Seed 2 missed `sys_clk` at 116.69 MHz, which the rule of the requirements allows (the committed
seed and at least one of the three others), and the summary counts it as no failure. The
figures of the longer checks are in the records of each: `runs/top-sim.md`, `runs/coverage.md`,
`runs/faults.md`, `runs/netlist-smoke.md` and `runs/pnr-full.md`. `make test` is not part of the
release target and did not run in this clone.
