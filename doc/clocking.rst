PLL settings
------------

One EHXPLLL makes every internal clock from the 25 MHz oscillator. The
oscillator enters on ball W2 (``LLC_GPLL0T_IN``), so nextpnr places the PLL at
the lower-left corner (``EHXPLL_LL``) and feeds it over the dedicated input
path. The phase detector runs at 25 MHz, the feedback comes from CLKOP, and the
VCO runs at 25 MHz x 5 x 6 = 750 MHz.

.. list-table:: EHXPLLL parameters
   :header-rows: 1
   :widths: 14 24 10 12 12 14 14

   * - Output
     - Clock
     - DIV
     - CPHASE
     - FPHASE
     - Frequency
     - Phase
   * - CLKOP
     - ``sys_clk``
     - 6
     - 3
     - 0
     - 125 MHz
     - 0 degrees
   * - CLKOS
     - ``sdram_forward_clk``
     - 6
     - 8
     - 6
     - 125 MHz
     - 345 degrees
   * - CLKOS2
     - ``core_clk``
     - 9
     - 3
     - 0
     - 83.33 MHz
     - 0 degrees
   * - CLKOS3
     - ``tx_clk90``
     - 6
     - 4
     - 3
     - 125 MHz
     - 82.5 degrees

The other parameters are ``CLKI_DIV`` = 1, ``CLKFB_DIV`` = 5 and
``FEEDBK_PATH`` = ``"CLKOP"``. A phase step is one eighth of a VCO period,
167 ps or 7.5 degrees at 125 MHz.

Note that ``ecppll`` cannot produce this set directly. For equal errors it
prefers the VCO nearest 600 MHz, so ``ecppll -i 25 -o 125`` chooses 625 MHz,
where no integer divider gives 83.33 MHz. The dividers above are set for
750 MHz, and the phase words follow the rules of ``ecppll``: CLKOP gets
``CPHASE`` = ``CLKOP_DIV`` / 2, and every other output adds the whole VCO
periods of its shift to that ``CPHASE`` and the remaining eighths to
``FPHASE``. You can confirm the offsets with
``ecppll -i 25 -o 375 --clkout1 125 --phase1 345 --clkout2 83.33 --clkout3 125 --phase3 82.5``,
which is forced onto the 750 MHz VCO and reports ``CLKOS2_DIV`` 9, the ``CPHASE`` offsets 5, 0
and 1 and the ``FPHASE`` values 6, 0 and 3. Release 1.0 ran ``core_clk`` at 75 MHz with
``CLKOS2_DIV`` 10. The run of ``ecppll`` with ``--phase1 345`` was made, and it gave
``CLKOS_CPHASE`` 5 and ``CLKOS_FPHASE`` 6 against ``CLKOP_CPHASE`` 0.

nextpnr derives the frequency of every PLL output from these parameters. The
LPF constrains the three clock input ports (``clk25_in`` at 25 MHz and both
receive clocks at 125 MHz) and the ``core_clk`` net at 83.333 MHz. That line
only restates the derived constraint, and ``make lpf-pnr`` fails when nextpnr
reports that it overrides a different one, so the divider and the LPF cannot
drift apart. ``sdram_forward_clk`` drives only the two
ODDRX1F cells of the SDRAM clock pins, and ``tx_clk90`` only the two TXC
ODDRX1F cells, so no register-to-register path crosses from either of them to
``sys_clk``. Their phases are covered by the budgets below.

SDRAM interface budget
----------------------

Every SDRAM register that meets a pin sits in the I/O logic of that pin and is
clocked by ``sys_clk``. This covers the command, address, DQM and DQ output
registers, the DQ tristate registers and the DQ input registers, which capture
the read data. The only other clock at the pins is ``sdram_forward_clk``, which
drives the SDRAM clock pins through ODDRX1F cells with D0 = 0 and D1 = 1, so
the SDRAM clock rises half a period after each edge of ``sdram_forward_clk``.
That clock leads ``sys_clk`` by 15 degrees (phi = 0.333 ns). Every time below
is measured from the ``sys_clk`` edge at the I/O registers that launches the
command.

No fabric routing enters these paths, so the budget is formed from cell
delays of the Trellis timing database and from the device and board figures.
``scripts/check_iologic.py`` fails ``make pack-top`` when one of these
registers is left in the fabric.

Every output, DQM and tristate register in an I/O cell loads from a fabric
register of its own, the pin stage, with no logic between. The controllers
are placed far from their pins, so the route from the pin stage to the I/O
cell is an ordinary ``sys_clk`` path that has the whole 8 ns period, and the
controller logic ends at the pin stage. The stage delays commands, write data,
DQM and the enables by one cycle together, so every interval at the pins is
unchanged.

.. list-table:: Figures used in the SDRAM budget
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Value
     - Source
   * - Clock period T
     - 8.0 ns
     - 125 MHz
   * - ODDRX1F clock to output
     - 0.861 to 0.865 ns
     - Trellis timing database, grade 7
   * - Output register clock to output (OREG)
     - 1.109 ns
     - Trellis timing database, grade 7
   * - Tristate register clock to output (TSREG)
     - 0.898 ns
     - Trellis timing database, grade 7
   * - LVCMOS33 output buffer
     - 1.903 to 2.433 ns
     - Trellis timing database, grade 7
   * - LVCMOS33 tristate buffer turn-on
     - 2.158 to 2.783 ns
     - Trellis timing database, grade 7
   * - LVCMOS33 input buffer
     - 0.956 to 1.055 ns
     - Trellis timing database, grade 7
   * - Input register (IREG) setup, hold
     - 0.378 ns, 0.285 ns
     - Trellis timing database, grade 7
   * - SDRAM access time tAC at CL3
     - 5.4 ns max
     - assumed, common figure of a 143 MHz grade
   * - SDRAM output hold tOH
     - 2.5 ns min
     - assumed, same grade
   * - SDRAM input setup tIS, hold tIH
     - 1.5 ns, 0.8 ns
     - assumed, same grade
   * - Board trace, SDRAM clock
     - 0.5 ns
     - assumed
   * - Board trace, other SDRAM lines
     - 0.3 to 0.6 ns
     - assumed
   * - Skew between the two clock networks at the I/O cells
     - 0.2 ns
     - assumed, nextpnr reports no clock network delay
   * - PLL output jitter
     - 0.1 ns
     - assumed

Commands and write data
~~~~~~~~~~~~~~~~~~~~~~~

The SDRAM clock edge reaches the SDRAM at
4.0 - 0.333 + (0.861 to 0.865) + (1.903 to 2.433) + 0.5 = 6.93 to 7.47 ns. A
command, a DQM bit or a write word reaches it at
1.109 + (1.903 to 2.433) + (0.3 to 0.6) = 3.31 to 4.14 ns, and the next one
8 ns later. The first word of a write also needs its driver turned on, which
takes 0.898 + (2.158 to 2.783) + (0.3 to 0.6) = 3.36 to 4.28 ns. The later
words follow with the driver on.

.. list-table:: Command, address, DQM and write data margins
   :header-rows: 1
   :widths: 20 55 25

   * - Check
     - Arithmetic
     - Margin
   * - Setup
     - 6.93 - 4.14 - 1.5 (tIS) - 0.2 - 0.1
     - 0.99 ns
   * - Setup, first write word
     - 6.93 - 4.28 - 1.5 - 0.2 - 0.1
     - 0.85 ns
   * - Hold
     - 8.0 + 3.31 - 7.47 - 0.8 (tIH) - 0.2 - 0.1
     - 2.75 ns

The controller keeps 12 cycles from a READ to a WRITE, so the SDRAM has
released DQ long before the tristate registers turn the drivers on.

Read capture
~~~~~~~~~~~~

A word launched by the SDRAM clock edge of the previous section is valid at the
FPGA balls from 7.47 + 5.4 + 0.6 = 13.46 ns until 6.93 + 8.0 + 2.5 + 0.3 =
17.73 ns. After the input buffer it is valid at the input register from
14.52 ns to 18.69 ns. The ``sys_clk`` edge at 16 ns captures it.

.. list-table:: Read capture on sys_clk
   :header-rows: 1
   :widths: 30 45 25

   * - Check
     - Arithmetic
     - Margin
   * - Capture setup
     - 16.0 - 14.52 - 0.378 - 0.2 - 0.1
     - 0.80 ns
   * - Capture hold
     - 18.69 - 16.0 - 0.285 - 0.2 - 0.1
     - 2.10 ns

The phase of ``sdram_forward_clk`` moves the read window and the command
window together, but in opposite directions for setup. With the SDRAM clock
from ``sys_clk`` itself (phi = 0) the capture setup margin is 0.47 ns and the
command setup margin 1.32 ns. A lead of 15 degrees brings the smaller of the
two to 0.80 ns, and a lead of 22.5 degrees gives 0.97 ns and 0.68 ns (first
write word), so 15 degrees is the best PLL step. An input delay cell
(DELAYG) on DQ is not used, because it moves the read window later, which
costs capture setup margin, and the capture edge cannot be moved earlier on
``sys_clk``.

Read latency
~~~~~~~~~~~~

If a READ leaves its output register at ``sys_clk`` edge n, the SDRAM clock
edge that returns the first word comes two cycles after the edge that samples
the READ. At the longest round trip word 0 is valid at the input register from
30.52 ns after edge n, and at the shortest it holds until 34.69 ns. The input
register loads it at edge n + 4 (32.0 ns), and a fabric register of
``sdram_capture`` takes it at edge n + 5, so ``READ_LATENCY`` of ``sdram_top``
is 5. Each further word of the burst follows one cycle later.

``READ_LATENCY`` is counted from the output register, as above. The READ
enters the pin stage at edge n - 1, so the controller expects word 0 at the
capture output 6 cycles after that (``READ_LATENCY`` + 1). The capture timing
at the pins is not changed by the stage.

Routed figures
~~~~~~~~~~~~~~

No routed delay enters these margins while every pin register is in its I/O
cell. The skew between the ``sys_clk`` and ``sdram_forward_clk`` networks at
the I/O cells stays assumed (0.2 ns), because nextpnr reports no clock network
delay for ECP5. ``scripts/io_budget.py`` reads the routed netlist and the
report of a whole-design run made with ``--detailed-timing-report``. It lists
for every SDRAM and RGMII pin the registers in its I/O cell and any routed
path between the pad and a fabric register, and it fails when a pin has
neither. It passed on the routed netlist and report of run 27, seed 1, and
the table gives what it listed.

.. list-table:: Routed I/O figures of the committed seed (run 27, seed 1, commit 239c0df)
   :header-rows: 1
   :widths: 45 25 30

   * - Figure
     - Budget
     - Routed
   * - SDRAM pins with every register in the I/O cell
     - 106 of 106
     - 106 of 106, no fabric route to a pad
   * - RGMII pins with their DDR registers in the I/O cell
     - 22 of 22
     - 22 of 22
   * - Delay line to IDDRX1F on RXD and RX_CTL
     - not budgeted, inside the I/O cell
     - 0.600 ns on each of the 10 inputs

RGMII budget
------------

Both PHYs are strapped to delay their receive clock internally and not to
delay their transmit clock. The transmit clock is delayed in the FPGA instead.

.. list-table:: Figures used in the RGMII budget
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Value
     - Source
   * - PHY data valid before and after RXC (internal delay)
     - 1.2 ns min
     - RGMII v2.0, TsetupT and TholdT, assumed for the PHY
   * - PHY data to TXC skew accepted (no internal delay)
     - 1.0 to 2.6 ns
     - RGMII v2.0, TskewR, assumed for the PHY
   * - ODDRX1F clock to output
     - 0.861 to 0.865 ns
     - Trellis timing database, grade 7
   * - LVCMOS25 output buffer
     - 1.841 to 1.844 ns
     - Trellis timing database, grade 7
   * - LVCMOS25 input buffer
     - 0.857 to 0.940 ns
     - Trellis timing database, grade 7
   * - IDDRX1F setup, hold
     - 0.353 ns, 0.215 ns
     - Trellis timing database, grade 7
   * - DELAYG in mode ``SCLK_CENTERED``
     - 39 taps of about 25 ps, 0.98 ns
     - tap count from the nextpnr packer, tap size assumed
   * - Trace mismatch within one RGMII group
     - 0.1 ns
     - assumed
   * - Clock skew between two I/O registers, PLL jitter, duty cycle error
     - 0.2, 0.1, 0.1 ns
     - assumed

Transmit
~~~~~~~~

TXD and TX_CTL leave ODDRX1F cells on ``sys_clk``. TXC leaves an ODDRX1F on
``tx_clk90`` with D0 = 1 and D1 = 0, and ``tx_clk90`` lags ``sys_clk`` by 82.5
degrees, so TXC changes 1.83 ns after the data. The skew at the PHY is 1.83 ns
within 0.004 + 0.003 + 0.2 + 0.1 + 0.1 + 0.1 = 0.51 ns, that is 1.32 to
2.34 ns on both edges. This is inside the accepted 1.0 to 2.6 ns with 0.32 ns
to spare on the short side and 0.26 ns on the long side. At 90 degrees the
long side kept only 0.09 ns.

Receive
~~~~~~~

At the FPGA balls, data is valid at least 1.1 ns before and after every RXC
edge (1.2 ns less the trace mismatch). RXC enters on a PCLKT pin and reaches
the IDDRX1F cells over the primary clock network, which delays it by more than
the data path. RXD and RX_CTL therefore pass through a DELAYG in mode
``SCLK_CENTERED`` before their IDDRX1F, the vendor's arrangement for a
receive clock centred in the data eye.

Let the clock lead be the clock path delay less the data path delay to the
IDDRX1F, the DELAYG included. Setup holds while 1.1 ns + lead >= 0.353 +
0.1 + 0.083, and hold holds while 1.1 ns - lead >= 0.215 + 0.1 + 0.083, where
0.083 ns is the spread of the input buffers. The clock lead must therefore lie
between -0.56 ns and +0.70 ns. Without the delay the clock path less the data
path would have to lie between 0.42 ns and 1.68 ns.

Neither the Trellis database nor the nextpnr report gives the insertion delay
of the primary clock network, so the lead cannot be computed here. The receive
budget rests on the vendor's characterization of ``SCLK_CENTERED``, which
places a centred clock in the middle of the data eye, and it is closed only
under that assumption. If a board shows receive errors, set the DELAYG to
``USER_DEFINED`` and step ``DEL_VALUE`` from 39 in both directions, one tap
per 25 ps, to find the edges of the eye.
