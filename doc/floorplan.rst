=====================
castle-img floorplan
=====================

castle-img is placed by nextpnr's static placer with almost no placement constraints. The pins
are fixed by the LPF, every SDRAM and RGMII pin register sits in the I/O cell of its pin, and
the floorplan script ``constraints/floorplan.py`` fixes only the 64 fabric registers that take
the SDRAM read data from the DQ input registers. Everything else is placed freely, and the SDRAM
pin stages and the registered inputs between units absorb the distances that result.

The figures in this document come from run 19 of the place-and-route record, seed 1 (the
committed seed) of ``make pnr`` on commit 3346967, unless another run is named. Tile coordinates
run from X 0 (left pins) to X 126 (right pins) and from Y 0 (top pins) to Y 95 (bottom pins). The
picture of this run is ``runs/pnr-placement.png``, drawn by ``scripts/pnr/placement_png.py``, with
each tile in the colour of the unit that has most cells there.

Placement of the units
======================

The cell counts come from ``scripts/pnr/unit_cells.py`` on the routed netlist, which attributes
each cell to a unit by its name and, for cells that synthesis renamed, by its neighbours. The
ranges hold the middle 80% of each unit's cells (10th to 90th percentile of X and of Y), from
the same script with ``--extent``, which also counts the block RAM and multiplier sites by row.

.. list-table:: Cells per unit, run 19, seed 1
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
     - 29,844
     - 21,584
     - 576
     - 80
     - 48
     - right half, X 71 to 119, Y 11 to 84
   * - FFT
     - 10,015
     - 5,701
     - 100
     - 18
     - 14
     - left and centre, X 4 to 57, Y 13 to 91
   * - Ethernet
     - 6,713
     - 5,475
     - 133
     - 16
     - 0
     - upper left, X 14 to 53, Y 4 to 51
   * - Core glue
     - 5,417
     - 3,283
     - 78
     - 0
     - 0
     - left edge, X 5 to 30, Y 28 to 76
   * - Ingest
     - 4,759
     - 5,091
     - 112
     - 34
     - 18
     - lower left, X 18 to 48, Y 56 to 89
   * - SDRAM
     - 4,828
     - 3,801
     - 72
     - 6
     - 0
     - centre, X 36 to 63, Y 16 to 79
   * - Scheduler and readout
     - 1,984
     - 1,583
     - 35
     - 2
     - 0
     - centre, X 53 to 87, Y 44 to 84
   * - Not attributed
     - 130
     - 107
     - 0
     - 0
     - 0
     - upper centre, X 31 to 45, Y 4 to 20
   * - Total
     - 63,690
     - 46,625
     - 1,106
     - 156
     - 80
     -

The whole design uses 76% of TRELLIS_COMB, 56% of TRELLIS_FF, 75% of DP16KD and 51% of
MULT18X18D. The 16 lanes fill the right half of the die, and the scheduler and the readout sit
at their left edge. The rest shares the left half: the Ethernet logic in the upper left below the
correlator PHY's pins, the core glue along the left edge, the ingest in the lower left, the FFT
spread over the left and centre, and the SDRAM arbiter and ports in the centre. The placement
differs from seed to seed and from commit to commit, because only the pins and the capture
registers are fixed. Run 12 (release 1.0) placed the Ethernet logic in the upper centre and the
FFT along the left edge.

Block RAM and multipliers
-------------------------

The LFE5U-85F has its DP16KD sites in rows Y 22, 46, 70 and 82 and its MULT18X18D sites in rows
Y 10, 34 and 58. The lanes take block RAM in all four rows and multipliers in all three. Row
Y 58 holds 49 of the 80 multipliers, shared by the lanes, the ingest and the FFT, and all 18 of
the ingest's multipliers sit there.

.. list-table:: Block RAM and multipliers by row, run 19, seed 1
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Unit
     - DP16KD Y 22
     - DP16KD Y 46
     - DP16KD Y 70
     - DP16KD Y 82
     - MULT Y 10 and 34
     - MULT Y 58
   * - Gridder lanes
     - 27
     - 26
     - 14
     - 13
     - 27
     - 21
   * - FFT
     - 3
     - 3
     - 0
     - 12
     - 4
     - 10
   * - Ingest
     - 0
     - 2
     - 15
     - 17
     - 0
     - 18
   * - Ethernet
     - 14
     - 2
     - 0
     - 0
     - 0
     - 0
   * - SDRAM
     - 0
     - 3
     - 2
     - 1
     - 0
     - 0
   * - Scheduler and readout
     - 0
     - 0
     - 2
     - 0
     - 0
     - 0

SDRAM controllers
-----------------

Controller A is placed at X 24 to 43, 24 to 43 tiles from its pins on the left edge, and
controller B at X 52 to 73, 53 to 74 tiles from its pins on the right edge, on either side of the
arbiter (X 46 to 59) and the ports. This is allowed because every SDRAM output, DQM and
tristate register in an I/O cell loads from a fabric pin stage with no logic between. The route
from the pin stage to the I/O cell has the whole 8 ns period, and the SDRAM budget in the
specification does not depend on where the controllers sit.

The distance shows in the worst ``sys_clk`` paths instead. On seed 1 the path runs from
controller B's ``init_done`` register at X 60, Y 7 through its DQM next value at X 75, Y 76 to the
DQM pin stage at X 122, 7.95 ns with 7.28 ns of routing. On seeds 2 and 4 it runs from the
arbiter's ``cmd_row`` register into controller A's row compare (``accept_row_equal``), as on
seed 3 of run 12 and seed 2 of run 11. Seed 2 misses ``sys_clk`` on this path (8.57 ns, with
3.34 ns on the first net).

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
row with slices, and stops with an error unless exactly 64 registers are fixed. Run 19 reports::

   floorplan: scope capture, 111952 cells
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
the free placement of run 19 puts the lanes on the right and the FFT over the left and centre.
