==================================
castle-img clock and reset plan
==================================

castle-img runs on seven clock nets. The 25 MHz board oscillator feeds one EHXPLLL, which makes
the system clock, the core clock and two phase-shifted copies of the system clock. Each PHY
supplies its own 125 MHz receive clock. Every clock domain has its own reset, which is asserted
asynchronously and released through a two-flop synchronizer in that domain. You can reset each
domain alone through the ``RESET`` register, and the board reset or a loss of PLL lock resets
all of them.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 17 9 13 20 26

   * - Clock
     - Source
     - Frequency
     - Phase
     - Timed by
     - Domain
   * - ``clk25_in``
     - pin W2 (``LLC_GPLL0T_IN``), board oscillator
     - 25 MHz
     -
     - ``FREQUENCY PORT "clk25_in" 25 MHZ``
     - PLL reference only
   * - ``sys_clk``
     - PLL CLKOP, VCO/6, also the PLL feedback
     - 125 MHz
     - 0 degrees, the reference for the other outputs
     - derived by nextpnr from the PLL parameters
     - MAC transmit, packet engine, register bridge, flash controller, control, image output,
       ingest tables, dump record, SDRAM controllers, arbiter and pin registers, SDRAM read
       capture, RGMII TXD and TX_CTL
   * - ``sdram_forward_clk``
     - PLL CLKOS, VCO/6
     - 125 MHz
     - 345 degrees (leads by 0.333 ns)
     - derived, phase by the SDRAM budget
     - the ODDRX1F cells of ``sdram_a_clk`` and ``sdram_b_clk`` only
   * - ``core_clk``
     - PLL CLKOS2, VCO/9
     - 83.33 MHz
     - 0 degrees
     - ``FREQUENCY NET "core_clk" 83.333 MHZ``, equal to the constraint that nextpnr derives
     - ingest datapath, tile scheduler and crossbar, gridder lanes, readout, FFT, grid
       correction, client side of SDRAM ports 0 to 4, the core's hand-off logic
   * - ``tx_clk90``
     - PLL CLKOS3, VCO/6
     - 125 MHz
     - 82.5 degrees (lags by 1.83 ns)
     - derived, phase by the RGMII budget
     - the ODDRX1F cells of ``corr_rgmii_txc`` and ``host_rgmii_txc`` only
   * - ``corr_rx_clk``
     - pin A12 (``PCLKT0_0``), ``corr_rgmii_rxc``
     - 125 MHz
     - set by the PHY's internal delay
     - ``FREQUENCY PORT "corr_rgmii_rxc" 125 MHZ``
     - RGMII receive cells, MAC receive and FCS check, write side of the receive FIFO, clock
       heartbeat
   * - ``host_rx_clk``
     - pin D13 (``PCLKT1_0``), ``host_rgmii_rxc``
     - 125 MHz
     - set by the PHY's internal delay
     - ``FREQUENCY PORT "host_rgmii_rxc" 125 MHZ``
     - the same for the host PHY

The VCO runs at 750 MHz (``CLKI_DIV`` 1, ``CLKFB_DIV`` 5), and a phase step is 7.5 degrees of a
125 MHz output. The LPF constrains the three clock input ports and the ``core_clk`` net, and
nextpnr derives the four PLL outputs from the input. The specification gives the divider and phase words in section PLL
settings and the reasons for the two phases in sections SDRAM interface budget and RGMII budget.
The phase of ``sdram_forward_clk`` and the SDRAM ``READ_LATENCY`` of 5 belong together, so you
must change them together.

``sys_clk`` and ``core_clk`` come from one VCO, but no path between them is timed as
synchronous. Every signal between two of ``sys_clk``, ``core_clk`` and the receive clocks goes
through a gray-pointer FIFO, a handshake, a pulse synchronizer or two flops, as the specification
lists in section Clock domain crossings. The core's microsecond timers count a level that
``sys_clk`` toggles every microsecond, because a one-cycle pulse from ``sys_clk`` can fall between
two ``core_clk`` edges and be lost. ``sdram_forward_clk`` and ``tx_clk90`` clock only output
cells, so no register-to-register path leaves either of them. The receive clocks come from the
PHYs and are unrelated to every internal clock.

In run 27 (the release run of commit 239c0df, seed 1) nextpnr placed the PLL at
``X2/Y94/EHXPLL_LL`` and promoted all six internal and receive clock nets to the global network
(6 of 56 DCCA).

Two interface clocks are made by logic on ``sys_clk`` and are not clock nets:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Output
     - Rate
     - Made by
   * - ``corr_mdc``, ``host_mdc``
     - 1.95 MHz
     - ``sys_clk``/64 in the PHY management, only during a transfer
   * - SPI flash clock
     - 31.25 MHz
     - ``sys_clk``/4 in ``flash_ctrl``, to the configuration clock pin through ``USRMCLK``

Resets
======

Reset sources
-------------

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Source
     - Domains
     - How it acts
   * - PLL lock
     - all
     - ``LOCK`` low holds every domain in reset, at power-up until the PLL first locks and again
       whenever lock is lost. The PLL has no reset input of its own (``PLLRST_ENA`` disabled).
   * - ``board_reset_n`` (ball AA22, bank 4, pull-up)
     - all
     - Low resets every domain at once. It is combined with the lock into one asynchronous reset.
   * - ``RESET`` bit 0, 1, 2 or 3
     - ``core_clk``, ``corr_rx_clk``, ``host_rx_clk`` or ``sys_clk`` alone
     - A timer on ``sys_clk`` holds the selected domain's asynchronous reset for 16 ``sys_clk``
       cycles. Only the board and lock reset clear the timers, so a ``sys_clk`` reset does not cut
       its own request short. A request that sets bit 3 gets no response.
   * - ``CONTROL.REBOOT``
     - whole device
     - ``programn_out`` is held low for 1,025 ``sys_clk`` cycles, and the device loads its
       configuration from flash again. Nothing survives.

The PHY reset pins are outputs, not domain resets. ``corr_phy_reset_n`` and ``host_phy_reset_n`` are
held low for 10 ms (1,250,000 ``sys_clk`` cycles) after configuration, and while bit 0 or bit 1 of
``PHY_RESET`` is set. The hold has no reset, so a ``sys_clk``, board or lock reset leaves both links
up and the status frames that follow it reach the host. No watchdog resets any part of the design.
The receive clock watchdog on ``sys_clk`` only marks the correlator link down when the heartbeat of
the receive domain stops for 127 ``sys_clk`` cycles, and the packet engine then drops the dump in
progress with reason 2.

Synchronizers
-------------

Each domain releases its reset through a ``reset_sync`` of two flops clocked by the domain
itself. The ``core_clk`` and ``sys_clk`` resets are then registered once more for each unit, so
that no reset net has to cross the die. The copies carry ``(* keep *)``, because yosys would
otherwise merge them into one net.

.. list-table::
   :header-rows: 1
   :widths: 16 22 40 22

   * - Reset
     - Synchronizer
     - Copies
     - Timing of the copies
   * - ``core_rst``
     - ``u_core_reset`` in ``castle_img_top``
     - ingest, FFT, SDRAM client ports, image output queue, the core's hand-off logic and
       crossings, and in the gridder the scheduler, the readout and each of the 16 lanes
     - enter and leave one cycle after the synchronizer, all in the same cycle
   * - ``sys_rst``
     - ``u_sys_reset`` in ``castle_img_top``
     - Ethernet subsystem, sys side of the ingest, SDRAM client ports and arbiter, dump record
       and its crossings
     - set at once, released one cycle after the synchronizer
   * - ``sys_rst``, SDRAM side
     - second register behind the SDRAM ports' copy
     - each SDRAM controller, and the pin registers of each SDRAM I/O bank (2, 3, 6 and 7)
     - set at once, released two cycles after the synchronizer
   * - ``corr_rx_rst``, ``host_rx_rst``
     - ``reset_sync`` in the Ethernet core
     - none
     - released two receive cycles after the request ends

The ingest tables also see the ``sys_clk`` reset as a level on ``core_clk``, through two flops
(``u_sys_reset_sync``), because that reset ends the bank that they last copied from, as the
specification explains in section Calibration banks. The level only clears that record and resets
nothing.

No reset net of the SDRAM pin registers reaches into a second I/O bank, and ``make
check-reset-banks`` fails on a netlist where one does. A receive domain leaves reset only while
its PHY clock runs, because its synchronizer needs clock edges.

No port accepts a transfer while the logic behind it is in reset. Every crossing FIFO is flushed
from both sides and reports not ready until both sides are out of reset, SDRAM ports hold
``port_ready`` low, and a register access to a domain in reset is answered busy. The first
transfer offered in the first cycle after a reset ends is accepted normally.

Effect of each reset
--------------------

.. list-table::
   :header-rows: 1
   :widths: 12 30 22 22 14

   * - Reset
     - Clears
     - Keeps
     - Reports
     - Test
   * - ``core_clk``
     - Ingest, gridder and FFT state, and the image event queue. The lanes are cleared before the
       next dump. SDRAM ports 0 to 4 issue every accepted write (with masked filler words) and
       drop their queued reads before they report ready.
     - Tables, active bank, ``RUN``, ``CORR_HEADROOM``, ``GRID_LIMIT_US``, the dump record, the
       image output and any image that has started to leave. A bank copy that the reset cut runs
       again from its first row when the reset ends.
     - Reason 8 for every dump that the core held with fewer than 32 images started, and for
       the dump being staged once its last packet reaches the ingest. The frame of a dump with an
       image leaving follows that image's last frame. Each frame counts in ``DUMPS_DROPPED``. The
       status words never cross ``core_clk``, so each frame is sent exactly once.
     - ``make top-sim-reset-core``, ``top-sim-first-core``, ``top-sim-reset-images``,
       ``top-sim-grid-reset``, ``top-sim-status-word``, ``top-sim-core-reset-leaving``
   * - ``sys_clk``
     - Registers to their reset values (``RUN`` = 0, ``ANTENNA_COUNT`` = 256, bank 0 active),
       every counter including ``PPS_SECONDS``, ``PPS_CYCLES`` and ``CYCLES``, the image event
       queue of the image output. Both SDRAMs run their power-up sequence again. An image that was
       leaving is cut off.
     - Tables, the dump record and its buffer of engine drops, the packet engine's record of the
       dump it was receiving and its current dump, the status queue and the timestamp table of
       the image output, the hold of the PHY resets
     - Reason 4 for every open dump (started, and its last image not yet left). A dump whose drop
       frame was still owed, or whose engine drop was still in the buffer, gets it with its own
       reason, and one whose frame was held for a leaving image gets reason 4. A status frame that
       the reset cut is sent again whole.
     - ``make top-sim-reset-sys``, ``top-sim-reset-close``, ``top-sim-reset-leaving``,
       ``top-sim-sys-reset-banks``, ``top-sim-sys-reset-packets``, ``make unit-tests-eth`` (host
       bridge ``resets``, SDRAM sys reset)
   * - ``corr_rx_clk``
     - The frame being received, which is lost without being counted
     - Frames already checked, the link state, the dump in progress
     - Nothing directly. A dump that lost a packet is dropped with reason 1 when the next dump
       starts.
     - ``make top-sim-reset-corr``, ``top-sim-first-corr``
   * - ``host_rx_clk``
     - The request frame being received, which gets no response
     - Image output and every other domain
     - nothing
     - ``make top-sim-reset-host``, ``top-sim-first-host``
   * - board or lock
     - Every domain as above
     - Table contents, the dump record, the packet engine's record of the dump it was receiving
       and its current dump, the status queue, the hold of the PHY resets. A bank copy that the
       reset cut runs again, so bank 0 holds the set of the swap whole.
     - Reason 4 for every open dump, as after a ``sys_clk`` reset alone
     - ``make top-sim-board-reset``, ``top-sim-lock-loss``

A dump that gets a status frame counts in ``DUMPS_DROPPED`` after the reset of ``sys_clk``, and
the counters restart from zero with that reset. After a ``sys_clk`` reset you must set up
``ANTENNA_COUNT``, ``CORR_HEADROOM``, ``GRID_LIMIT_US`` and ``RUN`` again. The specification
gives the handling of each dump in flight in section Resets.
