=====================
castle-img floorplan
=====================

castle-img is placed by nextpnr's static placer with almost no placement constraints. The pins
are fixed by the LPF, every SDRAM and RGMII pin register sits in the I/O cell of its pin, and
the floorplan script ``constraints/floorplan.py`` fixes only the 64 fabric registers that take
the SDRAM read data from the DQ input registers. Everything else is placed freely, and the SDRAM
pin stages and the registered inputs between units absorb the distances that result.

The figures in this document come from run 27 of the place-and-route record, seed 1 (the
committed seed) of ``make release`` on a clean clone of commit 239c0df, unless another run or seed
is named. Tile coordinates run from X 0 (left pins) to X 126 (right pins) and from Y 0 (top pins)
to Y 95 (bottom pins). ``make pnr`` draws a picture of each seed with
``scripts/pnr/placement_png.py``, with each tile in the colour of the unit that has most cells
there, and the place-and-route record keeps that of the committed seed as
``runs/pnr-placement.png``.

Placement of the units
======================

The cell counts come from ``scripts/pnr/unit_cells.py`` on the routed netlist, which attributes
each cell to a unit by its name and, for cells that synthesis renamed, by its neighbours. In run 27
it attributed 107,781 cells by name and 4,183 by their neighbours, and left 87 unattributed. The
ranges hold the middle 80% of each unit's cells (10th to 90th percentile of X and of Y), from the
same script with ``--extent``, which also counts the block RAM and multiplier sites by row.

.. list-table:: Cells per unit, run 27, seed 1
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
     - 29,850
     - 21,584
     - 576
     - 80
     - 48
     - right half, X 69 to 119, Y 11 to 85
   * - FFT
     - 10,024
     - 5,701
     - 100
     - 18
     - 14
     - lower left, X 6 to 53, Y 59 to 91
   * - Ethernet
     - 6,662
     - 5,634
     - 133
     - 16
     - 0
     - top of the left half, X 10 to 60, Y 4 to 37
   * - Core glue
     - 5,446
     - 3,248
     - 78
     - 0
     - 0
     - upper left, X 4 to 36, Y 16 to 51
   * - SDRAM
     - 4,848
     - 3,802
     - 72
     - 6
     - 0
     - left edge to centre, X 9 to 66, Y 11 to 76
   * - Ingest
     - 4,746
     - 5,234
     - 112
     - 34
     - 18
     - middle of the left half, X 17 to 74, Y 25 to 61
   * - Scheduler and readout
     - 2,000
     - 1,583
     - 35
     - 2
     - 0
     - centre, X 42 to 92, Y 31 to 75
   * - Not attributed
     - 38
     - 14
     - 0
     - 0
     - 0
     - top centre, X 47 to 70, Y 2 to 9
   * - Total
     - 63,614
     - 46,800
     - 1,106
     - 156
     - 80
     -

The whole design uses 76% of TRELLIS_COMB, 56% of TRELLIS_FF, 75% of DP16KD and 51% of
MULT18X18D. The 16 lanes fill the right half of the die, and the scheduler and the readout sit
at their left edge. The rest shares the left half. The Ethernet logic runs along the top below
the correlator port's pins, with the core glue in the upper left under it. The ingest spreads
across the middle of the left half to the lanes' edge, and the FFT takes the lower left. The
SDRAM controllers, arbiter and ports lie between the left edge and the centre, from the top rows
down to the FFT.

The placement differs from seed to seed and from commit to commit, because only the pins and the
capture registers are fixed. Run 23 (commit c979b3f, seed 1) placed the ingest lower, over the
FFT (X 11 to 69, Y 49 to 78), and kept the Ethernet logic within Y 4 to 28. Run 19 (commit
3346967, seed 1) placed the core glue along the left edge (X 5 to 30, Y 28 to 76), spread the FFT
over the left and centre (Y 13 to 91) and let the Ethernet logic reach further down (Y 4 to 51).
Run 12 (release 1.0) placed the Ethernet logic in the upper centre and the FFT along the left
edge.

Block RAM and multipliers
-------------------------

The LFE5U-85F has 52 DP16KD sites in each of rows Y 22, 46, 70 and 82 and 52 MULT18X18D sites in
each of rows Y 10, 34 and 58. The lanes take block RAM in all four rows and multipliers in all
three. Row Y 58 is full. Its 52 multipliers are shared by the lanes (20), the ingest (18) and the
FFT (14), and many of them are placed far from the rest of their unit. Three FFT multipliers are
at X 96, X 100 and X 114 among the lanes, 11 lane multipliers are at X 9 to 62, left of the lanes'
own area, and 10 of the ingest's 18 are at X 73 to 118. Every multiplier of the ingest and of
the FFT is in row Y 58. The ingest splits its 34 block RAMs over rows Y 22 (4), Y 46 (15) and
Y 70 (15).

.. list-table:: Block RAM and multipliers by row, run 27, seed 1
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
     - 23
     - 27
     - 16
     - 14
     - 15
     - 13
     - 20
   * - FFT
     - 0
     - 1
     - 5
     - 12
     - 0
     - 0
     - 14
   * - Ingest
     - 4
     - 15
     - 15
     - 0
     - 0
     - 0
     - 18
   * - Ethernet
     - 15
     - 0
     - 1
     - 0
     - 0
     - 0
     - 0
   * - SDRAM
     - 0
     - 1
     - 5
     - 0
     - 0
     - 0
     - 0
   * - Scheduler and readout
     - 0
     - 0
     - 2
     - 0
     - 0
     - 0
     - 0
   * - Used of 52 sites
     - 42
     - 44
     - 44
     - 26
     - 15
     - 13
     - 52

SDRAM controllers
-----------------

Controller A is placed at X 2 to 31, inward from its pins on the left edge, and controller B at X 55
to 68, 58 to 71 tiles from its pins on the right edge, next to the arbiter (X 46 to 60) and the
ports. This is allowed because every SDRAM output, DQM and tristate register in an I/O cell loads
from a fabric pin stage with no logic between. The route from the pin stage to the I/O cell has
the whole 8 ns period, and the SDRAM budget in the specification does not depend on where the
controllers sit.

On seed 1 of run 19 controller A sat at X 24 to 43 and controller B at X 52 to 73, and the worst
``sys_clk`` path ran from controller B's ``init_done`` register at X 60, Y 7 through its DQM next
value at X 75, Y 76 to the DQM pin stage at X 122 (7.95 ns). The ports take ``init_done`` from a
register of ``sdram_top`` since commit 239c0df, and no critical path reported on any seed of run
27 passes an ``init_done``. The worst ``sys_clk`` path of seeds 1 and 3 of run 27 ends in the row
compare of controller A, as the next section gives.

Worst paths
===========

The paths below are the critical path reports of ``nextpnr.log`` for each seed of run 27. Seeds
1, 2 and 4 meet both clocks. Seed 3 meets ``sys_clk`` and misses ``core_clk``. The periods are
8 ns for ``sys_clk`` and 12 ns for ``core_clk``.

.. list-table:: Worst ``sys_clk`` and ``core_clk`` paths, run 27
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
     - SDRAM arbiter ``cmd_row`` (X 48, Y 31) to controller A's ``accept_row_equal`` (X 7, Y 8)
     - 7.42 ns
     - 5.92 ns
     - 134.8 MHz
   * - 2
     - ``sys_clk``
     - image output ``load_word`` (X 67, Y 17) through an ``arbiter_data`` LUT at X 67, Y 53 to
       its send logic (X 66, Y 14)
     - 7.73 ns
     - 6.44 ns
     - 129.4 MHz
   * - 3
     - ``sys_clk``
     - SDRAM arbiter ``cmd_row`` (X 41, Y 39) to controller A's ``accept_row_equal`` (X 9, Y 13)
     - 7.76 ns
     - 6.06 ns
     - 128.8 MHz
   * - 4
     - ``sys_clk``
     - core's dump start ``beat_start`` (X 29, Y 41) through dump record 1's ``taken`` at X 10,
       Y 77 to the record's ``timestamp`` enable (X 25, Y 25)
     - 7.59 ns
     - 6.92 ns
     - 131.8 MHz
   * - 1
     - ``core_clk``
     - ingest tables ``snapshot_valid`` (X 39, Y 32) through ``host_write`` at X 13, Y 54 to a
       ``shift`` enable (X 46, Y 25)
     - 11.26 ns
     - 9.35 ns
     - 88.8 MHz
   * - 2
     - ``core_clk``
     - FFT ``slice_valid`` (X 24, Y 64) through the row admission and ``accept`` to
       ``rows.half_pending`` (X 28, Y 72)
     - 10.55 ns
     - 7.81 ns
     - 94.8 MHz
   * - 3
     - ``core_clk``
     - ingest tables ``snapshot_valid`` (X 32, Y 27) through ``host_write`` at X 5, Y 71 to a
       ``shift`` enable (X 37, Y 27)
     - 13.61 ns
     - 11.70 ns
     - 73.5 MHz, missed
   * - 4
     - ``core_clk``
     - lane 10 ``remaining`` (X 113, Y 5) through ``pick_row_b`` and LUTs at X 79, Y 40 and X 79,
       Y 73 to ``touched_0`` (X 78, Y 74)
     - 10.49 ns
     - 8.78 ns
     - 95.3 MHz

On seeds 1 and 3 the ``sys_clk`` path runs from the arbiter's command row register into the row
compare of controller A, whose LUTs are placed near the command pins in the upper left (X 7 to
10, Y 8 to 17). Its first net crosses 33 to 38 columns and 22 rows with 3.52 ns (seed 1) and
3.29 ns (seed 3), and five or six LUTs of the compare follow. This is the compare that missed
``sys_clk`` on seed 2 of run 19 (8.57 ns). In run 23 it was not the worst path on any seed, and in
run 27 it meets the period with 0.58 ns to spare on seed 1 and 0.24 ns on seed 3.

On seed 2 the image output's path is short on the die, but one of its LUTs is placed 36 rows
below the rest, so two nets take 2.65 and 2.59 ns. On seed 4 the core's registered dump start
feeds the ``taken`` term of a dump record, whose LUT is placed at X 10, Y 77, 36 rows below the
source and 52 rows below the timestamp registers that it enables, so the two nets take 2.96 and
3.96 ns.

No critical path reported on any seed of run 27 passes the core's drop step, the image output's
request address or ``image_matching_next``. In run 23 the worst ``sys_clk`` path of seeds 1 to 3
started in port 5's FIFO hold and pointer reset logic and ended in the drop step (7.68 to
7.78 ns). Since commit 239c0df the image output flags an image's first read from a register
(``req_first``), and the drop step no longer takes the request address or the port handshake.

The ``core_clk`` path of seeds 1 and 3 runs in the ingest tables, from ``snapshot_valid``
through the host-write enable (``host_write``) into the clock enables of the channel shift
registers. The LUTs of the host-write term are placed far from both ends, so two nets take
2.85 and 2.92 ns on seed 1 and 3.79 and 4.27 ns on seed 3. Seed 1 has 0.74 ns to spare, and seed
3 misses the period by 1.61 ns, so ``make pnr`` stopped at the error on seed 3 and its hold,
crossing and report scripts did not run in the release. The path of seed 2 stays in the FFT's
row control within X 18 to 28 and Y 64 to 74, so its delay comes from its eleven LUTs in series
and not from distance. On seed 4, lane 10's ``pick_row_b`` term leaves the lane's registers in
the top rows for two LUTs at X 79, with 3.96 and 2.53 ns on those nets.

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
written to the log of ``make pnr``, not to ``nextpnr.log``. Every seed of run 27 reports::

   floorplan: scope capture, 112051 cells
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
the free placement of run 27 puts the lanes on the right and the FFT in the lower left.
