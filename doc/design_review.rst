=========================
castle-img design review
=========================

The plan was reviewed before any design work by reviewers who had no part in it and received only
the requirements and the plan. Each reviewer looked for one kind of failure: ordinary operation,
limits and errors, or the budgets. They worked concrete cases through the plan step by step (rates,
buffer depths, clock crossings, resources and pins), recomputed its budgets, and reported only
faults they could show with a failing case. The plan was then fixed as the table states. A second
review of the fixed plan, also made from the requirements and the plan alone, found the cases S1 to
S5. The changes made after it were reviewed in the same way (U1). Any later change to the
architecture gets the same review.

Each finding keeps the tests and runs that cover it, named as you run them. The status says what was
seen: passes (a run or run record shows it), fails, not built yet (the part or the test does not
exist), or planned (the test is defined, but the target or case does not exist yet). The make
targets are in ``mk/``, the model checks in ``tests/model/run_checks.py`` (run by ``make
model-check``), the unit testbenches in ``tests/unit/`` and the top-level testbench in
``tests/top/``. The top-level targets are ``top-sim`` (8 antennas, 2 dumps of the ``mixed_points``
sky, then ``top-sim-faults``), ``top-sim-resets`` (``top-sim-reset-core``, ``-corr`` and ``-host``),
``top-sim-review`` (``top-sim-one-band``, ``top-sim-half-cell`` and ``top-sim-lose``) and
``top-sim-full`` (one 256-antenna dump at line rate, or sixteen with ``TOP_FULL_DUMPS=16``). Every
target except ``top-sim-full`` runs in ``make test``. ``top-sim-cases`` runs the cases written from
the specification, each with its script in ``tests/cases/top``: ``top-sim-first-host``,
``-first-corr`` and ``-first-core`` (a reset alone in mid-traffic and a register request started in
the first receive cycle after it ends), ``top-sim-reset-sys``, ``top-sim-bad-frames``,
``top-sim-link-loss``, ``top-sim-grid-reset``, ``top-sim-commit``, ``top-sim-zenith``,
``top-sim-grid-limit``, ``top-sim-grid-wait`` (reason 7), ``top-sim-host-port`` (PPS, MDIO, register
map rules and malformed requests), ``top-sim-flash`` and ``top-sim-drop-burst``.
``top-sim-case-faults`` shows each script check failing on a planted fault, and ``top-sim-worst``
runs the worst-alignment layout at 256 antennas outside CI. ``top-sim-reset-close``,
``top-sim-grid-limit-band`` and ``top-sim-grid-ready`` cover the drop rules at a dump's close and at
the grid limit, and ``top-sim-dump-storm`` and ``top-sim-status-overflow`` the status path. Every
case target except ``top-sim-worst`` runs in ``make test``. The cases of the 264-antenna release are
in ``mk/top264.mk`` (``top-sim-264`` and ``top-sim-versions`` in ``make test``, ``top-sim-modes``
and ``top-sim-worst-264`` in ``make release``), those of the drop rules and the request meetings in
``mk/top_drops.mk`` (all in ``make test``), those of the dump order in ``mk/top_order.mk``
(``top-sim-older-drop`` and ``top-sim-epoch-fault`` in ``make test``, ``top-sim-order-faults``
outside it because it fails), the binner order tests in ``mk/binner_order.mk`` and ``unit-us-timer``
in ``mk/unit_timer.mk``. ``make release`` runs ``top-sim-full`` with sixteen dumps at 256 and at 264
antennas (``TOP_FULL_ANTENNAS``).

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 7 26 24 26 12

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Status
   * - R1
     - high
     - With two bank halves per lane, band b + 2 waits for the 8,192-cycle readout of band b, so a
       sparse band costs as much as a full one. A realistic dump has 116 of 256 channel-bands
       empty, and worst alignment then takes 9.8 to 10.1 M cycles against 9.375 M.
     - Each lane has an outbox, so a band's readout overlaps the gridding of the next two. Bands
       with both bins empty are skipped, untouched rows are neither read nor transformed, and the
       budget chains every band.
     - Model check ``r1``. Budget in the specification (``make doc-check``).
       ``make top-sim-one-band`` (every record of a channel in one band). ``make top-sim-full``
       with ``TOP_FULL_DUMPS=16`` at the 125 ms cadence (``runs/top-sim.md``).
     - ``r1`` passes, budget passes, ``top-sim-one-band`` passes, sixteen dumps imaged within
       98.5 ms, gridding time per channel not reported
   * - R2
     - high
     - The band exponent was known only after the band had entered the FFT and been cleared, so a
       cell in row 0 was cut to 18 bits before the band peak in row 16 had been seen.
     - A scan of every lane's half fixes the exponent before any cell leaves. The image exponent
       follows from the band exponents.
     - ``make unit-tests``, unit ``lane`` (band peak far from the band's first row) and
       ``lane-single`` (scan maximum). ``make top-sim``, whose short case scales 8 of 9 bands
       with the peak away from the first row (channel 0 band 3 at exponent 6 peaks in row 126,
       the band starts at row 112), as ``make model-band-peaks`` confirms from the model.
     - ``lane``, ``lane-single``, ``top-sim`` and ``model-band-peaks`` pass
   * - R3
     - high
     - Requests already accepted by the arbiter survive a core reset. A read issued after the
       release finds eight stale words in its FIFO and every later bin read is shifted by one
       burst. A half-taken write burst is completed with the next dump's data.
     - Before a core port reports ready again, the arbiter issues every write it had accepted from
       that port, masking missing words, and drops its queued reads.
     - ``make sdram-smoke`` (core reset with requests outstanding) and ``make unit-tests-eth``
       (SDRAM bench, ``dump_buffers`` 3 case). ``make top-sim-reset-core``: core reset while
       dump 1 is staged, then dump 2 images bit-exactly.
     - ``sdram-smoke`` passes, SDRAM bench passes, ``top-sim-reset-core`` passes
   * - R4
     - medium
     - Only the gains were double-banked, so a position, scale or mask write in the middle of a
       dump mixes two geometries. A kernel write has no free EBR port. A core reset returned the
       bank select to 0 and quietly restored older gains.
     - Gains, positions, scales, shifts and masks are double-banked and swapped together at a dump
       boundary. The active bank is held in ``sys_clk``. Kernel and correction writes are refused
       while imaging runs, and kernel writes also while the gridder holds a dump.
     - ``make unit-tests``, unit ``ingest`` (commits in mid-dump, bank of each dump start).
       ``make unit-tests-eth``, bridge tests of writes refused while ``RUN`` = 1.
       ``make top-sim-reset-core`` (dump 2 must carry bank 1 in its flags after the reset).
       ``make top-sim-commit`` (commit in mid-dump, kernel and correction writes refused while
       running, a kernel write refused with ``RUN`` = 0 while the gridder holds a dump).
     - ``ingest`` passes, bridge tests pass, ``top-sim-reset-core`` passes, ``top-sim-commit``
       passes
   * - R5
     - medium
     - Counting packets lets a duplicate hide a loss. Packet 1,000 twice and packet 4,000 lost
       still count to 6,528, so a wrong dump is imaged without a flag. A duplicate alone ends the
       dump one packet early.
     - A received bitmap per dump drops duplicates and calls a dump complete only when every bit
       is set.
     - ``make unit-tests-eth``, packet engine cases "packet 1 twice and packet 4 lost" and
       "packet 2 twice, nothing lost". Model check ``testbench_files`` (lost and duplicated
       packets replayed). ``make top-sim-lose`` (packet 3 of dump 0 lost, packet 2 of dump 1
       sent twice).
     - both packet engine cases pass, ``testbench_files`` passes, ``top-sim-lose`` passes
   * - R6
     - medium
     - Only the move clears a bank half, so an aborted band leaves partial sums, and the next dump
       grids on top of them.
     - The scheduler clears both halves and the outbox of every lane after reset and after an
       abandoned dump, before it takes the next dump.
     - ``make unit-tests``, unit ``lane`` (the same bins gridded twice give the same stream, so
       a move leaves its half at zero). ``make top-sim-reset-core`` (core reset while dump 1 is
       staged, then dump 2 bit-exact). ``make top-sim-grid-reset`` (correlator link lost 300 us
       and a core reset 600 us after the last packet of dump 1, while it is gridded, then dump 2
       bit-exact).
     - ``lane`` passes, ``top-sim-reset-core`` passes, ``top-sim-grid-reset`` passes
   * - R7
     - medium
     - A golden fallback made with a boot address in the update image has no jump table when the
       slot is erased at power loss, so the device stays unconfigured or always loads the golden
       image.
     - The flash is laid out as ``ecpmulti --golden`` writes it, with the jump table in the last
       sector. The flash controller refuses erase and program of the golden sectors and the last
       sector.
     - ``make eth-smoke``, flash window case (golden sectors, last sector and an address beyond
       16 MiB refused, busy while a program runs, a sector of the update slot erased).
       ``make eth-flash-image`` with ``ecpmulti`` and a layout check. The power-fail fallback
       cannot be run without hardware and stays unchecked.
     - flash case passes, flash image target not run (it needs a bitstream), fallback
       unchecked
   * - R8
     - medium
     - With one or two records of slack, every record costs its busiest lane, and the row readout
       stalls every lane, giving 9.40 M cycles before R1.
     - Lane FIFOs hold 32 records, and only the move takes slots from the read-modify-write
       pipeline.
     - Budget in the specification (depth 32 loses |fifo_32_over_256| against an unbounded FIFO,
       depth 1 loses |fifo_1_over_256|). ``make unit-tests``, unit ``lane`` (chained records finish
       within four cycles per record plus 40). ``make top-sim-full`` with ``TOP_FULL_DUMPS=16``.
     - budget passes, ``lane`` passes (80 chained records in 340 cycles), sixteen dumps imaged
       in time, lane utilisation not reported
   * - R9
     - low
     - The mirror-band rule misses a conjugate edge row when v is a half cell (v = -12.5 gives row
       116 and a conjugate at row 141 whose footprint reaches row 144 in a band whose mirror bin
       lacks the record), about 233 records per dump.
     - Bins are chosen from rows r0 - 5 to r0 + 3, and row = 128 + v is rounded by one rule in the
       ingest, the lanes and the model. S5 widened the extension.
     - Model checks ``r9`` and ``half_cell``. ``make unit-tests``, units ``ingest`` and ``lane``
       (half-cell u and v). ``make top-sim-half-cell``.
     - model checks pass, ``lane`` and ``ingest`` pass, ``top-sim-half-cell`` passes
   * - R10
     - low
     - The SDRAM peak in the gridding window is about 610 MB/s, 87 % of 700 MB/s, not the
       590 MB/s claimed.
     - Budget corrected. The specification derives |mbs_peak_256_75| MB/s at most at 75 MHz.
     - Budget in the specification. SDRAM smoke test efficiency with six streams
       (``runs/ooc-sdram.md``, 70.5 %). ``make top-sim-full`` with ``TOP_FULL_DUMPS=16``.
     - budget passes, smoke efficiency recorded, sixteen dumps imaged in time, SDRAM efficiency
       and peak throughput not reported
   * - R11
     - low
     - Worst-alignment gridding with band splits costs 8.81 M cycles, not 8.36 M, which leaves 3 %
       margin at 256 antennas and none at 264.
     - Budget corrected. Release 1.1 raises ``core_clk`` to 83.33 MHz for 264 antennas (T1 to T3
       below). A dump that finds no free staging region is dropped with reason 5.
     - Budget in the specification. ``make top-sim-worst`` (regular 16 by 16 layout, 4 m apart at
       one cell per metre, so every footprint falls on the same lanes, 256 antennas at line rate,
       outside CI). ``make top-sim-grid-limit`` (``GRID_LIMIT_US`` set to 20, dump 1 dropped with
       reason 9, the limit restored and dump 2 bit-exact). ``make top-sim-grid-wait`` (dump 2
       waits for the image buffer that dump 1 still sends from, with ``GRID_LIMIT_US`` lowered to
       100 once dump 1 has left the gridder, and is dropped with reason 7, then dump 3 images
       bit-exact with the default limit). ``make top-sim-worst-264`` (regular 264-antenna layout,
       two dumps at the 125 ms cadence on the 83.33 MHz image, each gridded within the period).
     - budget passes, ``top-sim-grid-limit`` passes on commit 9b99a77, ``top-sim-grid-wait`` passes,
       ``top-sim-worst`` passes on commit 5dce602 with two dumps (gridding 118.3 and 116.4 ms
       against the 125 ms period, latency at most 118.4 ms), after the ingest's burst queue was
       sized for bins that fill in step. On commit 196b3e4 at 83.33 MHz ``top-sim-worst`` passes
       (gridding 109.2 and 105.7 ms) and ``top-sim-worst-264`` passes (116.4 and 112.0 ms), every
       image bit-exact

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 7 26 24 26 12

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Status
   * - S1
     - high
     - 256 antennas on a 40 m disc at 50 MHz put about 466 visibilities in the central cell. A
       zenith source of amplitude 32,000 drives that cell past 9.6 million, above the 8.39 million
       of a signed 24-bit word. The cell wraps, the scan picks its exponent from wrapped data and
       the image leaves unflagged.
     - A per-channel product shift (k_c = 10 + s_c) sized for full-scale data in the channel's
       densest cell, and saturating accumulators that set ``grid_sat`` in the image flags.
     - Model check ``saturation``. ``make unit-tests``, units ``lane`` and ``lane-single``
       (saturating piles).
     - model check passes, ``lane`` and ``lane-single`` pass
   * - S2
     - high
     - With one zenith source on the same disc, an image exponent that allows the full FFT growth
       of 65,536 leaves the peak at about 70 counts. Final rounding alone is then only 48 dB below
       the peak, short of the 50 dB limit.
     - The row pass sums each row's largest output magnitude over the channel. That sum bounds
       every column result, and the column scaling and the image exponent are derived from it.
     - Model check ``scaling``. ``runs/model-accuracy.md`` (``zenith_bright``, 75.8 dB at worst).
       ``make unit-tests``, unit ``column`` (S up to 4). ``make top-sim-zenith``, bit-exact
       compare of the ``zenith_bright`` sky over 8 antennas.
     - model check passes, accuracy run passes, ``column`` passes, ``top-sim-zenith`` passes
   * - S3
     - medium
     - A commit 10 ms into a dump waits for the boundary, and writes of the next set 10 ms later
       land in the still-inactive bank, so the next dump uses a mixture. After a swap, a single
       mask change and commit bring back every other value of the older set.
     - Double-banked writes are answered busy from the commit until the swap and the copy of the
       new active set into the other bank have finished.
     - ``make unit-tests``, unit ``ingest`` (writes during a pending commit busy, a single change
       after a swap keeps the rest). ``make unit-tests-eth``, bridge commit rule. ``make
       top-sim-commit`` (new gains loaded in mid-dump and committed, writes and a second commit
       busy until dump 2 starts, dump 1 imaged with bank 1 and dump 2 with the new gains in
       bank 0).
     - ``ingest`` passes, bridge commit tests pass, ``top-sim-commit`` passes
   * - S4
     - high
     - One channel unmasked and an outer bin of three records: only the final flush writes them,
       the ingest reports the dump binned, and the scheduler's read on another port is served
       before the held-up write. Three stale records are gridded without an error. The row to
       column and image to output hand-offs have the same gap.
     - Every write burst returns ``wdone`` once its WRITE has been issued, and a producer
       announces its data only after the last ``wdone``.
     - Murphi ``dump_buffers`` variant 2 (``runs/murphi.md``). ``make unit-tests``, unit
       ``ingest`` (a dump is announced only after ``wdone`` for every burst). ``make
       unit-tests-eth``, SDRAM bench "read after wdone returns the written data". Top-level case
       with one unmasked channel and a three-record bin.
     - Murphi passes, ``ingest`` passes, SDRAM bench passes, top-level case planned
   * - S5
     - low
     - v = 19.5 rounds to row 148. Extended by one row the record goes only into the bin of rows
       144 to 175, but its conjugate at row 109 reaches row 112, whose band is its own mirror and
       whose bin lacks the record. About one record in 4,000 loses an edge tap.
     - Bins are chosen from rows r0 - 5 to r0 + 3, two rows of extension on the low side. A
       record still touches at most two bins.
     - Model check ``r9`` over every v in Q.7, which also shows the one-row rule failing at
       v = 19.5. ``make top-sim-half-cell``.
     - model check passes, ``top-sim-half-cell`` passes

Review of the 264-antenna release
=================================

A reviewer who had no part in the plan read the requirements and the plan's section on the
264-antenna release, worked cases at 264 antennas, across changes of ``ANTENNA_COUNT`` and against
the budgets, and recomputed the new figures. The plan was fixed as the table states. Three figures
of the plan were corrected on the way: the realistic load at 264 antennas at both core clocks and
the worst-case staging of 17.5 MiB.

.. list-table::
   :header-rows: 1
   :widths: 5 7 26 24 26 12

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Status
   * - T1
     - high
     - Only counts of 20 bits or less per dump and 16 bits or less per channel were widened. With a
       15-bit baseline index, packet 6,553 carries baselines 32,765 to 32,769, baseline 32,768
       (antennas 201 and 207) wraps to baseline 0 (antennas 0 and 1), and the 1,948 wrapped
       baselines get the wrong gains, positions and flags with nothing to catch it. Per-dump
       visibility and sample counts, worst-case reads and staging byte totals cross powers of two
       as well.
     - Every count, index, address and byte total is sized from its 264-antenna maximum, the
       baseline index at 16 bits. The specification's table Counts and widths lists each one.
     - Counts and widths in the specification. ``make top-sim-264`` (264 antennas, header version
       2, packets at baselines 32,765 and above, antennas 256 to 263 with gains, positions and
       flags that differ from antennas 0 to 7, antenna 263 flagged through mask word 8). ``make
       top-sim-modes`` (``ANTENNA_COUNT`` from 256 to 264 and back, each followed by a dump imaged
       bit-exact, a version-1 packet at 264 and a version-2 packet at 256). ``make top-sim-full``
       with ``TOP_FULL_ANTENNAS=264`` and ``TOP_FULL_DUMPS=16``, every image bit-exact. ``make
       top-sim-versions`` (one packet of each header version at 264 and at 256 antennas, and a
       bad version 3). ``make eth-smoke`` (``tb_eth_smoke``, a 264-antenna dump with baselines
       past 32,767 and packets out of order).
     - table written, ``top-sim-264`` (165 checks, 536 s), ``top-sim-versions`` and ``eth-smoke``
       pass on b088407, ``top-sim-modes`` passes on 196b3e4 (468 checks), the sixteen-dump run
       passes on 196b3e4 (512 images bit-exact, latency at most 97.5 ms)
   * - T2
     - medium
     - A one-cycle microsecond pulse from ``sys_clk`` (8 ns) into the 83.33 MHz core (12 ns)
       through two flops. In the 24 ns pattern of three ``sys_clk`` cycles and two core edges, one
       ``sys_clk`` cycle holds no core edge, and 125 mod 3 = 2 walks successive pulses through all
       three, so one pulse in three is lost and every timer runs 1.5 times long. Counting 250 core
       cycles per 3 us instead runs 11 % long at the 75 MHz fallback.
     - ``sys_clk`` toggles a level every microsecond, the level crosses through two flops, and the
       core counts its changes. This works at 75 and at 83.33 MHz. The specification gives the
       window in which each drop falls.
     - ``make top-sim-grid-limit``, ``make top-sim-grid-limit-band`` and ``make top-sim-grid-ready``
       on the 83.33 MHz image, with the time of each reason 7 and reason 9 drop checked against
       ``GRID_LIMIT_US``. ``make unit-us-timer``, the timer alone over 1,099 us at 83.33 and
       75 MHz, two start phases each, with a one-cycle pulse as its planted fault.
     - on b088407 ``unit-us-timer`` passes (every toggle counted, lag 39.1 to 53.3 ns, the pulse
       caught at both clocks), ``top-sim-grid-limit`` passes (reason 9 0.976 us after a limit of
       20 us) and ``top-sim-grid-limit-band`` passes. ``top-sim-grid-ready`` failed there, because
       with the faster core channel 1 of the reason 9 dump is queued at the output before the
       2 ms limit and its status frame left ahead of the image's first frame. With the frame held
       in the dump record (commit a0c687f) it passes with 470 checks, channel 1 of dump 2 done at
       41.038 ms and the reason 9 frame at 41.040 ms
   * - T3
     - low
     - The faster core shortens the gridding window for both stations. A 256-antenna station on
       the 83.33 MHz image has the higher SDRAM peak, and only the short CI runs would cover it.
     - The 256-antenna station is named as the SDRAM worst case, and the specification states
       that refresh and pointer chasing fall inside the 700 MB/s.
     - SDRAM bandwidth in the specification. ``make top-sim-full`` with ``TOP_FULL_DUMPS=16`` and
       ``TOP_FULL_ANTENNAS`` set to 256 and to 264 on the 83.33 MHz image, each reporting the peak
       SDRAM rate of each controller and no dump lost.
     - budget passes. Two full dense-core dumps on commit 196b3e4 give SDRAM peaks over 10 ms of
       285.6 and 288.3 MB/s per controller at 256 antennas and 279.3 and 281.3 MB/s at 264, no dump
       lost. Sixteen dumps on 196b3e4 pass at both stations (peaks 287.4 and 289.9 MB/s at 256,
       280.8 and 281.7 MB/s at 264, every image bit-exact)

Review of the later changes
===========================

The changes made after the second review were reviewed in the same way, from the requirements, the
plan, the specification and the RTL: the status frame of reasons 8 and 9 held until the dump's
leaving image has left, the staging regions' completion marks and epochs, the 16 KiB correlator
receive FIFO that covers the dump-end hold, the status path on ``sys_clk`` with its 16-entry queue
and ``REQUESTS_DROPPED``, the microsecond level timers, the 83.33 MHz core with the 264-antenna
widths, and the SDRAM round robin kept per class. One case was found. The hold of the dump-end
sweep was worked again with write bursts of 9 arbiter cycles instead of 8, which lengthens it by
about 12 % to some 7,760 bytes of correlator input, within the 15,054 bytes of room.

.. list-table::
   :header-rows: 1
   :widths: 5 7 26 24 26 12

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Status
   * - U1
     - low
     - ``REQUESTS_DROPPED`` is fed by the host receive FIFO's discard, which counts every good frame
       that finds the FIFO full, before its EtherType is read. A host that sends 40 requests of 64
       ops back to back and one LLDP frame while the FIFO is full reads responses plus
       ``REQUESTS_DROPPED`` one above the requests sent. A malformed request (op count 0) gets no
       response and is not counted.
     - The interface document states that the register counts every host frame that the FIFO
       could not keep, of any EtherType, and that the equality with the requests sent holds only
       while the host sends nothing else and only well-formed requests. The RTL is unchanged.
     - ``make top-sim-requests-dropped`` (requests alone). A frame of another EtherType into a
       full FIFO is not sent by any case.
     - passes for requests alone, other frames not tested

Runs behind the status
======================

The statuses above come from these runs of the make targets and from the run records in ``runs/``.
``make test`` passed in a fresh clone of commit aa9511f, and every target in the table up to
``pack-top`` is part of it.

.. list-table::
   :header-rows: 1
   :widths: 28 28 44

   * - Target or record
     - Result
     - Note
   * - ``make model-check``
     - 8 planted faults caught, 9 passed, 0 failed
     - also runs in ``make test`` with ``model-tables``
   * - ``make unit-tests``
     - 5 passed, 0 failed
     -
   * - ``make unit-tests-eth``
     - 99 passed, 0 failed
     - SDRAM bench 13 passed
   * - ``make eth-smoke``
     - 1549 and 46 passed, 0 failed
     - packet engine bench and subsystem bench with the flash window case
   * - ``make sdram-smoke``
     - 3 passed, 0 failed
     - tRCD fault and corrupted word caught
   * - ``make top-sim``
     - ``tb: 130 passed, 0 failed``, faults 2 caught
     - worst latency 73.0 ms
   * - ``make top-sim-resets``
     - 68, 68 and 130 passed, 0 failed
     - core, correlator receive and host receive reset
   * - ``make top-sim-review``
     - 66, 66 and 132 passed, 0 failed
     - one band, half cell, lost and duplicate packets
   * - planted faults (``tests/faults/table.csv``)
     - 3 caught
     - LPF, ingest and FFT
   * - ``make synth-top``, ``make pack-top``
     - pass
     - LFE5U-85F CABGA554
   * - ``make top-sim-full``
     - 66 passed, 0 failed
     - one dump on the final unit RTL, last image 95.5 ms after the last packet
   * - ``make top-sim-full`` with ``TOP_FULL_DUMPS=16``
     - 1026 passed, 0 failed
     - 512 images bit-exact, worst latency 98.5 ms, on the unit RTL of 15:54 UTC
   * - ``runs/pnr-full.md``, run 3
     - ``core_clk`` met, ``sys_clk`` and read capture not met
     - see the specification's timing results
   * - ``make test`` with ``top-sim-cases`` and ``top-sim-case-faults``
     - passed
     - on commit 9b99a77: every reset alone with the access after it, ``sys_clk`` reset with its
       reason-4 frames, bad frames, link loss, core reset and link loss while gridding, commit,
       zenith sky, grid limit (reason 9), host port, flash and drop burst, and 4 of 4 planted
       script faults caught
   * - ``make top-sim-full``
     - 149 passed, 0 failed
     - one dump on commit 9b99a77, last image 95.6 ms after the last packet
   * - ``runs/pnr-full.md``, run 9
     - every clock met on seeds 1 to 4, no hold violation, 57 crossing buses met
     - commit 9b99a77, ``make pnr`` without allow-fail
   * - ``make top-sim-grid-wait``
     - 157 passed, 0 failed
     - dump 2 dropped with reason 7 at 36.96 ms, dump 1 whole and bit-exact, channel 0 of dump 3
       bit-exact, the other 31 images of dump 3 not checked because the run ends at 40.5 ms.
       Fails as it should with ``--expect-drop 2:9``. On the working tree after commit 9b99a77.
   * - ``runs/murphi.md``
     - 7 passed, 0 failed
     - both models and five seeded faults
   * - ``runs/model-accuracy.md``
     - 6 skies passed, lowest 56.3 dB
     -

The sixteen-dump run sends the ``mixed_points`` sky at the 125 ms cadence and checks every image
against the model, the drop list and the 250 ms latency from each dump's last packet. It reports
the time of each dump's last image, and it does not report the gridding time per channel, the lane
utilisation or the efficiency and peak throughput of the SDRAM controllers, so R1, R8 and R10 rest
on the budget for those figures. The run used the unit RTL as it stood before the final timing
fixes. ``top-sim-reset-sys`` resets ``sys_clk`` alone and passes on commit 9b99a77.

Changes made while writing the specification
============================================

The changes below were made after the second review, while the specification was derived and
the units were built. They have not had the same review yet.

.. list-table::
   :header-rows: 1
   :widths: 5 40 55

   * - ID
     - Case
     - Change
   * - C1
     - A bank select crossing as a two-flop level flips while samples of the previous dump still
       wait in the sample FIFO (up to three packets), so those samples use the new set.
     - The active bank travels in the dump start beat of the sample stream, stamped when the
       packet engine accepts the dump.
   * - C2
     - A dump that waits for its predecessor has no bound on its latency.
     - A dump that has not started gridding ``GRID_LIMIT_US`` (one period at reset) after it is
       binned is dropped with reason 7, and one whose gridding runs that long is abandoned with
       reason 9. Every dump therefore starts gridding within one limit of being binned and ends it
       within one more, or it is dropped and flagged.
   * - C3
     - Image buffers are written in ``core_clk`` and read in ``sys_clk`` with no rule for reuse.
     - The core holds a binned dump back while its image buffer still has images to come from the
       FFT or to be sent.
   * - C4
     - Each domain must be reset alone in test, and the plan gives no way to do it.
     - The ``RESET`` register resets one domain for 16 ``sys_clk`` cycles.
   * - C5
     - The row pass writes 300 MB/s in peaks, and as an ordinary port it would hold the lanes for
       up to 40 ms per dump.
     - Ports 0 and 2 form an urgent class, and an ordinary port gets at least one grant of five.
   * - C6
     - A core reset or a ``sys_clk`` reset while a dump is binned or being gridded loses that dump
       without a status frame, so the host sees neither its images nor a drop.
     - For a core reset, a record per dump on ``sys_clk`` counts the images that have started to
       leave, and every dump that can no longer be imaged whole gets one reason-8 status frame
       (``make top-sim-reset-images`` passes). A status word stays owed until the image output
       has taken it, so a second core reset does not lose it. The record keeps its entries
       through a ``sys_clk`` reset and sends one reason-4 frame for every dump still open when the
       reset ends (``make top-sim-reset-sys`` passes).
   * - C7
     - The core carries 48 timestamp bits, so images and the drops that the ingest raises lost the
       upper 16 bits of the correlator's 64-bit timestamp.
     - The image output restores them from a table of four dump starts indexed by the sequence
       number, and sends 0 when the dump is no longer in it. The packet engine's own status frames
       carry all 64 bits.
   * - C8
     - A ``sys_clk`` reset cleared the packet engine's record of the dump it was receiving, so
       that dump left no status frame with reason 4.
     - The engine keeps the dump in flight in registers without reset and reports it with reason
       4. The bitmap is cleared in 16-bit words, one half at a time, and a new dump's first packet
       is held until its half is clear, so the first dump after a reset keeps every packet.

.. |fifo_1_over_256| replace:: 22.3 %
.. |fifo_32_over_256| replace:: 0.6 %
.. |mbs_peak_256_75| replace:: 609
