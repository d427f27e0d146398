# Four-state run in Icarus

The four-state testbench (`tests/fourstate/tb_fourstate.v`) runs `castle_img_top` in Icarus
Verilog 13.0 with the primitive models of `tests/sim_lib` and `tests/top/ecp5_io_sim.v`. It starts
from power-up with `board_reset_n` low for 1 us, lets the PLL model lock at 2 us, pulses the PPS
input at 10 us and drives both RGMII receive ports from 8 us on. The frames are those of the short
top-level case (`python3 -m model.gen --case mixed_points --antennas 8 --dumps 2`). Each register
request waits for the response to the one before, as in the Verilator testbench. The SDRAM DQ
pins are held by weak drivers at a fixed pattern, because no SDRAM device is modelled, and MDIO
is pulled up.

From 16 `sys_clk` cycles after the last of `sys_rst`, `board_rst` and `core_rst` is released, the
testbench samples the control outputs below 100 ps after every edge of `sys_clk` and fails on any
X or Z bit. It also fails if the resets never end or if fewer frames, responses or SDRAM commands
than its settings ask for are seen, so a quiet run cannot pass.

| Output | Checked |
|---|---|
| `sdram_*_cke`, `cs_n`, `ras_n`, `cas_n`, `we_n`, `dqm`, `sdram_*_clk` | always |
| DQ output enables (`sdram_*_dq_oe` of the top level) | always |
| `sdram_*_ba`, `sdram_*_addr` | with every command other than NOP |
| `corr_rgmii_tx_ctl`, `host_rgmii_tx_ctl`, both TXC pins | always |
| `corr_mdc`, `host_mdc` and both MDIO output enables | always |
| `corr_phy_reset_n`, `host_phy_reset_n` | always |
| `flash_cs_n` and the flash clock behind `USRMCLK` | always |
| `programn_out` | always |

`PHY_RESET_CYCLES` is 500 and `SDRAM_INIT_WAIT` is 200 in this run, against 1,250,000 and 25,000
in the image, so the PHYs and the SDRAMs come out of their start-up waits within the first
microseconds.

## Runs

| Target | Frames sent | Device time | Result |
|---|---|---|---|
| `make fourstate` | 2 register requests, 3 correlator frames during the set-up | 100 us | pass, 562,690 checks |
| `make fourstate-full` | 24 register requests, then both dumps (12 correlator frames) | 900 us | pass, 5,170,684 checks, 423 SDRAM writes |
| `make fourstate-fault` | as `make fourstate`, reset of `reboot_timer` removed | 20 us | fails as it must |

The short run is part of `make test` with its planted fault, and the two took 72 s together,
compiles included. The full run is part of `make release` and took about 16 minutes on a machine
shared with other long runs. Both ran on commit f777ad4
with the two RTL changes described below, which are needed before either can compile or
complete.

```
fourstate: 620 us, 3552830 checks, 0 failures, frames received 0 correlator 24 host, 102 SDRAM commands (0 writes), 24 host responses
fourstate: 640 us, 3667910 checks, 0 failures, frames received 2 correlator 24 host, 142 SDRAM commands (15 writes), 24 host responses
fourstate: 900 us, 5170684 checks, 0 failures, frames received 12 correlator 24 host, 4029 SDRAM commands (423 writes), 24 host responses
fourstate: pass, 5170684 checks over 900 us, no unknown control output
```

The planted fault removes `reboot_timer <= 12'hFFF;` from the reset branch in `eth_control` in a
copy of the RTL. The timer then stays unknown, and the run fails at the first check.

```
fourstate-fault: reboot timer without reset caught
fourstate: FAIL, programn_out is unknown at 2.152 us
```

## Failures and fixes

Icarus refuses `castle_img_core` as it stands at f777ad4, because `p4_port_ready`, `drop_forward`
and `drop_open` are used before their declarations. Verilator and yosys accept this, but the
language does not. Moving the three declarations above their first use removes the errors without
changing the logic.

```
rtl/top/castle_img_core.v:589: error: Unable to bind wire/reg/memory `p4_port_ready' in `tb_fourstate.dut.u_core'
rtl/top/castle_img_core.v:1404: error: Unable to bind wire/reg/memory `drop_forward' in `tb_fourstate.dut.u_core'
```

The first full run stopped on the SDRAM controller's own reference check as soon as the first
dump arrived. The controller had registered a PRECHARGE of bank 0 in the same slot in which it
issued the ACTIVE to that bank.

```
FATAL: rtl/sdram/sdram_ctrl.v:639: sdram_ctrl: choice 4 bank 0 differs from the reference 0 bank 0
       Time: 638376000  Scope: tb_fourstate.dut.u_core.u_sdram.u_ctrl_a
```

The combinational blocks of `sdram_ctrl` that build `row_next`, `head_column_next` and the entry
flags call `touches`, `column_hit`, `flag_hit` and `flag_closed`, which read `issue`, `issue_bank`
and `issue_row` as module variables. An `always @*` block is sensitive only to what it reads
itself and to the arguments of its calls, so in Icarus `row_next` was not evaluated again when
`issue` changed. Verilator evaluates the block whenever any of its inputs changes and yosys
ignores the sensitivity list, which is why neither showed it. Passing the three signals to the
functions as arguments fixes the simulation, and the full run then passed.

| Run | RTL | Result |
|---|---|---|
| short | f777ad4 | does not compile |
| short | with declarations moved | pass |
| full | with declarations moved | `$fatal` in `sdram_ctrl` at 638.4 us |
| full | with declarations moved and function arguments | pass |

## Release commit 667b779

Commits 5dce602 and 6b31695 carry both fixes: the signals are declared before use and the
functions take the command as arguments. `make release` ran `fourstate-full` and
`fourstate-fault` on a fresh clone of commit 667b779, and `make test` runs the short run and the
fault in CI.

```
fourstate: pass, 5170692 checks over 900 us, no unknown control output
fourstate-fault: reboot timer without reset caught
fourstate: FAIL, programn_out is unknown at 2.152 us
```

## Not checked

The run does not check the outputs while a reset is asserted or during a reset of one domain
alone, and it does not check TXD, MDIO data, `flash_mosi` or DQ data. No SDRAM device is
modelled, so every read returns the pull pattern, and the gridder, the FFT and the image output
do not run within 900 us. The other functions of the RTL were not reviewed for reads of module
variables from `always @*` blocks.

## Release 1.1 commit e00ab65

`make release` ran `fourstate-full` and `fourstate-fault` on a fresh clone of e00ab65, with the
status path on `sys_clk`, the dump record without reset and the microsecond timers:

```
fourstate: pass, 5171146 checks over 900 us, no unknown control output
fourstate-fault: reboot timer without reset caught
```

## Release commit 196b3e4

`make release` ran `fourstate-full` and `fourstate-fault` on a fresh clone of 196b3e4 in 757 s:

```
fourstate: pass, 5171146 checks over 900 us, no unknown control output
fourstate-fault: reboot timer without reset caught
```

## Release commit 3346967

`make fourstate-full fourstate-fault` on commit 3346967 in 258 s, with the flash controller now
leaving reset through a status poll and the bank copy's kept registers starting at their power-up
value:

```
fourstate: pass, 5171146 checks over 900 us, no unknown control output
fourstate-fault: reboot timer without reset caught
```
