=====================
castle-img floorplan
=====================

castle-img is placed by nextpnr's static placer with almost no placement constraints. The pins
are fixed by the LPF, every SDRAM and RGMII pin register sits in the I/O cell of its pin, and
the floorplan script ``constraints/floorplan.py`` fixes only the 64 fabric registers that take
the SDRAM read data from the DQ input registers. Everything else is placed freely, and the SDRAM
pin stages and the registered inputs between units absorb the distances that result.

The figures in this document come from run 23 of the place-and-route record, seed 1 (the
committed seed) of ``make release`` on a clean clone of commit c979b3f, unless another run or seed
is named. Tile coordinates run from X 0 (left pins) to X 126 (right pins) and from Y 0 (top pins)
to Y 95 (bottom pins). The picture of this run is ``runs/pnr-placement.png``, drawn by
``scripts/pnr/placement_png.py``, with each tile in the colour of the unit that has most cells
there.

Placement of the units
======================

The cell counts come from ``scripts/pnr/unit_cells.py`` on the routed netlist, which attributes
each cell to a unit by its name and, for cells that synthesis renamed, by its neighbours. In run 23
it attributed 107,432 cells by name and 4,241 by their neighbours, and left 177 unattributed. The
ranges hold the middle 80% of each unit's cells (10th to 90th percentile of X and of Y), from the
same script with ``--extent``, which also counts the block RAM and multiplier sites by row.

.. list-table:: Cells per unit, run 23, seed 1
   :header-rows: 1
   :widths: 18 11 10 9 9 9 34

   * - Unit
     - TRELLIS_COMB
     - TRELLIS_FF
     - RAMW
     - DP16KD
     - MULT18X18D
     - Placed at
   * - Gridder lanes
     - 29,854
     - 21,584
     - 576
     - 80
     - 48
     - right half, X 68 to 119, Y 11 to 84
   * - FFT
     - 10,034
     - 5,704
     - 100
     - 18
     - 14
     - lower left, X 5 to 49, Y 48 to 91
   * - Ethernet
     - 6,805
     - 5,588
     - 133
     - 16
     - 0
     - top of the left half, X 16 to 57, Y 4 to 28
   * - Core glue
     - 5,289
     - 3,231
     - 78
     - 0
     - 0
     - upper left, X 5 to 40, Y 7 to 40
   * - SDRAM
     - 4,769
     - 3,800
     - 72
     - 6
     - 0
     - left edge to centre, X 7 to 63, Y 29 to 86
   * - Ingest
     - 4,755
     - 5,090
     - 112
     - 34
     - 18
     - lower left and centre, X 11 to 69, Y 49 to 78
   * - Scheduler and readout
     - 1,985
     - 1,584
     - 35
     - 2
     - 0
     - centre, X 40 to 86, Y 45 to 86
   * - Not attributed
     - 74
     - 67
     - 0
     - 0
     - 0
     - upper centre, X 40 to 49, Y 20 to 27
   * - Total
     - 63,565
     - 46,648
     - 1,106
     - 156
     - 80
     -

The whole design uses 76% of TRELLIS_COMB, 56% of TRELLIS_FF, 75% of DP16KD and 51% of
MULT18X18D. The 16 lanes fill the right half of the die, and the scheduler and the readout sit
at their left edge. The rest shares the left half: the Ethernet logic along the top below the
correlator port's pins, the core glue in the upper left, the FFT in the lower left with the
ingest over it and into the centre, and the SDRAM controllers, arbiter and ports between the left
edge and the centre.

The placement differs from seed to seed and from commit to commit, because only the pins and the
capture registers are fixed. Run 19 (commit 3346967, seed 1) placed the core glue along the left
edge (X 5 to 30, Y 28 to 76), spread the FFT over the left and centre (Y 13 to 91) and let the
Ethernet logic reach further down (Y 4 to 51). Run 12 (release 1.0) placed the Ethernet logic
in the upper centre and the FFT along the left edge.

Block RAM and multipliers
-------------------------

The LFE5U-85F has 52 DP16KD sites in each of rows Y 22, 46, 70 and 82 and 52 MULT18X18D sites in
each of rows Y 10, 34 and 58. The lanes take block RAM in all four rows and multipliers in all
three. Row Y 58 is full. Its 52 multipliers are shared by the lanes (24), the ingest (17) and the
FFT (11), and several of them are placed far from the rest of their unit. Two FFT multipliers
are at X 105 and X 114 among the lanes, and nine lane multipliers are at X 14 to 63, left of the
lanes' own area. The ingest has 30 of its 34 block RAMs in row Y 70 and its 18th multiplier in
row Y 34 at X 35.

.. list-table:: Block RAM and multipliers by row, run 23, seed 1
   :header-rows: 1
   :widths: 20 10 10 10 10 10 10 10

   * - Unit
     - DP16KD Y 22
     - DP16KD Y 46
     - DP16KD Y 70
     - DP16KD Y 82
     - MULT Y 10
     - MULT Y 34
     - MULT Y 58
   * - Gridder lanes
     - 26
     - 27
     - 16
     - 11
     - 16
     - 8
     - 24
   * - FFT
     - 0
     - 4
     - 1
     - 13
     - 0
     - 3
     - 11
   * - Ingest
     - 0
     - 0
     - 30
     - 4
     - 0
     - 1
     - 17
   * - Ethernet
     - 14
     - 2
     - 0
     - 0
     - 0
     - 0
     - 0
   * - SDRAM
     - 0
     - 0
     - 2
     - 4
     - 0
     - 0
     - 0
   * - Scheduler and readout
     - 0
     - 0
     - 0
     - 2
     - 0
     - 0
     - 0
   * - Used of 52 sites
     - 40
     - 33
     - 49
     - 34
     - 16
     - 12
     - 52

SDRAM controllers
-----------------

Controller A is placed at X 2 to 11, beside its pins on the left edge, and controller B at X 55
to 66, 60 to 71 tiles from its pins on the right edge, next to the arbiter (X 43 to 61) and the
ports. This is allowed because every SDRAM output, DQM and tristate register in an I/O cell loads
from a fabric pin stage with no logic between. The route from the pin stage to the I/O cell has
the whole 8 ns period, and the SDRAM budget in the specification does not depend on where the
controllers sit.

On seed 1 of run 19 controller A sat at X 24 to 43 and controller B at X 52 to 73, and the worst
``sys_clk`` path ran from controller B's ``init_done`` register at X 60, Y 7 through its DQM next
value at X 75, Y 76 to the DQM pin stage at X 122 (7.95 ns). In run 23 no worst ``sys_clk`` path
runs through a controller.

Worst paths
===========

The paths below are the critical path reports of ``nextpnr.log`` for each seed of run 23. Every
seed meets both clocks. The periods are 8 ns for ``sys_clk`` and 12 ns for ``core_clk``.

.. list-table:: Worst ``sys_clk`` and ``core_clk`` paths, run 23
   :header-rows: 1
   :widths: 8 12 48 10 10 12

   * - Seed
     - Clock
     - From and to
     - Delay
     - Routing
     - Achieved
   * - 1
     - ``sys_clk``
     - SDRAM port 5 pointer reset (X 51, Y 32) to ``u_core.drop_step`` (X 10, Y 9)
     - 7.76 ns
     - 6.26 ns
     - 128.9 MHz
   * - 2
     - ``sys_clk``
     - SDRAM port 5 ``client_fifo_hold`` (X 49, Y 35) to ``u_core.drop_step`` (X 9, Y 8)
     - 7.78 ns
     - 6.28 ns
     - 128.6 MHz
   * - 3
     - ``sys_clk``
     - SDRAM port 5 pointer reset (X 55, Y 28) to ``u_core.drop_step`` (X 13, Y 9)
     - 7.68 ns
     - 6.18 ns
     - 130.2 MHz
   * - 4
     - ``sys_clk``
     - image output ``load_word`` (X 65, Y 26) through a LUT at X 65, Y 62 to its status queue
       (X 65, Y 25)
     - 7.79 ns
     - 6.50 ns
     - 128.3 MHz
   * - 1
     - ``core_clk``
     - FFT twiddle ``w_re_ir`` (X 55, Y 59) through the multiplier at X 105, Y 58 to ``p_ir``
       (X 19, Y 59)
     - 11.70 ns
     - 7.74 ns
     - 85.5 MHz
   * - 2
     - ``core_clk``
     - FFT ``slice_main`` (X 21, Y 64) through the row control and a LUT at X 26, Y 28 to a
       ``rows.channel`` enable (X 26, Y 61)
     - 10.71 ns
     - 8.58 ns
     - 93.4 MHz
   * - 3
     - ``core_clk``
     - FFT ``columns.product_2`` (X 65, Y 57) through a carry chain to the ``corrected_3`` reset
       (X 64, Y 60)
     - 10.70 ns
     - 7.16 ns
     - 93.4 MHz
   * - 4
     - ``core_clk``
     - gridder readout ``read_valid`` (X 57, Y 62) through the row count to the ``rho`` reset
       (X 57, Y 63)
     - 10.52 ns
     - 7.83 ns
     - 95.0 MHz

On seeds 1 to 3 the ``sys_clk`` path starts in port 5's FIFO hold and pointer reset logic near
the arbiter and passes the write enable of the port's request and the core's
``image_matching_next``. It ends in the drop step register in the core glue in the upper left, and
its two last nets cross the left half with 1.8 to 2.2 ns each. On seed 4 the image output's path
is short on the die, but one of its LUTs is placed 36 rows below the rest, so two nets take 2.58
and 2.40 ns.

The ``core_clk`` path of seed 1 has 0.30 ns to spare. It runs from the FFT twiddle register to one
of the two FFT multipliers among the lanes and back to X 19, with 3.10 ns and 4.64 ns on its two
nets. The paths of seeds 3 and 4 stay within X 55 to 72 and Y 57 to 63, so their delay comes from
the depth of logic and not from distance.

The SDRAM row compare of the arbiter's ``cmd_row`` into controller A, which missed ``sys_clk`` on
seed 2 of run 19 (8.57 ns), is not the worst path on any seed of run 23. The reports give only the
worst path of each clock, so its delay in run 23 can't be read from them.

Fixed cells
===========

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Cells
     - Fixed by
     - Reason
   * - 157 I/O pins
     - ``LOCATE`` in the LPF
     - the pin and bank plan
   * - EHXPLLL at ``X2/Y94/EHXPLL_LL``
     - ``clk25_in`` on ``LLC_GPLL0T_IN``
     - the dedicated input path of the lower-left PLL
   * - SDRAM output, DQM, tristate and DQ input registers (106 pins)
     - ``syn_useioff`` in the RTL, checked by ``make pack-top``
     - no fabric route in the SDRAM budget
   * - RGMII IDDRX1F, ODDRX1F and delay cells (22 pins)
     - instantiated in ``rgmii_rx`` and ``rgmii_tx``
     - no fabric route in the RGMII budget
   * - 64 fabric registers behind the DQ input registers, at X 2 and X 124, rows Y 50 to 89
     - ``constraints/floorplan.py``, scope ``capture``
     - the long route of the read data starts from a fabric flip-flop, not from the I/O cell

``make pnr`` runs the floorplan script through ``--pre-place``. The script takes, for each DQ
pin, a free flip-flop in the slice column next to the pad, in the pad's own row or the nearest
row with slices, and stops with an error unless exactly 64 registers are fixed. Its lines are
written to the log of ``make pnr``, not to ``nextpnr.log``. Every seed of run 23 reports::

   floorplan: scope capture, 111850 cells
   floorplan: 64 capture registers fixed beside their pads

Set ``FLOORPLAN=`` to run without the script.

Region floorplan
================

The script also holds a region floorplan, which nextpnr 0.11.1 cannot complete. The scope
``pins`` constrains the SDRAM controllers and the MACs to boxes by their banks, and the scope
``all`` adds the core units. On the netlist of run 4 (commit 75d24c2) the static placer's
strict legaliser had not finished after 14 and 37 minutes with the two scopes, and both runs
were stopped. The static placer solves without regions and only its legaliser honours them. The
HeAP placer with scope ``all`` stopped after about a minute::

   ERROR: Unable to find legal placement for cell '$nextpnr_CCU2C_1297$CCU2_COMB0' of type
   'TRELLIS_COMB' after 10001 attempts, check constraints and utilisation.

HeAP's legaliser gives up on cells that its solver left outside their region, here a carry
chain. The regions are kept in the script for reference and are not part of the committed
flow.

.. list-table:: Regions of ``constraints/floorplan.py`` (X0, Y0, X1, Y1)
   :header-rows: 1
   :widths: 20 22 20 38

   * - Region
     - Box
     - Scope
     - Cells
   * - ``sdram_a``, ``capture_a``
     - 1, 2, 16, 93 and 1, 46, 6, 93
     - ``pins``
     - controller and capture of SDRAM A
   * - ``sdram_b``, ``capture_b``
     - 110, 2, 125, 93 and 120, 46, 125, 93
     - ``pins``
     - controller and capture of SDRAM B
   * - ``mac_corr``, ``mac_host``
     - 6, 1, 68, 24 and 60, 1, 120, 24
     - ``pins``
     - RGMII cells and MACs of each port
   * - ``eth_corr``, ``eth_host``
     - 1, 1, 66, 30 and 58, 1, 125, 30
     - ``all``
     - packet engine, and bridge with image output
   * - ``ingest``, ``fft``
     - 1, 4, 66, 50 and 58, 4, 125, 50
     - ``all``
     - ingest and FFT
   * - ``grid_hub``
     - 28, 34, 98, 82
     - ``all``
     - scheduler, crossbar and readout
   * - ``lanes0`` to ``lanes7``
     - eighths of X 1 to 125, Y 32 to 93, with 3 columns of overlap
     - ``all``
     - two gridder lanes each

Note that the region plan puts the FFT in the upper right and the lanes in the lower half, while
the free placement of run 23 puts the lanes on the right and the FFT in the lower left.
