Two protocols in castle-img are checked with Murphi models. The first is the
ownership of the SDRAM buffers that carry a dump from the ingest to the image
output. The second is the read-modify-write pipeline of a gridder lane, with
its forwarding, band scan and read-and-clear. Both models live in
``model/murphi/`` and follow the RTL as built, so a change to the hand-off,
the scheduler or the lane sequencing must be made in the model as well. You
run them with::

   make model

The target builds each model with ``rumur``, compiles the verifier with
``cc -O2 -mcx16`` and runs it with a limit of 300 s on two threads. A model
passes only when the verifier reports no error. Every model also has seeded
faults, selected by its ``SEEDED_BUG`` constant, and the target passes only if
each seeded variant produces a counterexample. The target is not part of CI.
Set ``MURPHI_BUILD`` to put the generated verifiers and logs elsewhere than
``build/murphi``.

Dump buffer model
-----------------

``dump_buffers.m`` follows a dump through two staging regions, the gridder,
the row pass area, the column pass and two image buffers. The ingest fills a
staging region through one bin, writes the region's directory from that bin
at the dump end and sets the region's completion mark. The region is offered
once its own write bursts have completed. The core hands the dump to the
gridder, which reads the blocks that the directory names, returns the region
to the ingest and passes the gridded bands on. The row pass writes the row
pass area, and the column pass reads it and writes the image buffer of the
dump. The image output reads the image back and sends it. Every transfer goes through the SDRAM client port of
its unit. Each port accepts up to two requests and issues them in order, and
the controller issues any port's next request at any time, so the order
between ports is free. The content of every address is modelled as the number
of the dump that last wrote it.

The correlator starts four dumps. A dump can be dropped when it is incomplete
at the next dump start, on link loss, when its staging region overflows, as an
overrun when no staging region is free, by the grid limit at the hand-off
(reason 7) or while it is gridded (reason 9). Up to two core resets can occur
at any point.

The model checks these properties:

* Ownership. A staging region has exactly one owner, the ingest while it fills
  and the gridder while it reads. No staging write lands in a region that has
  reached its completion mark or is being read, no row pass write lands in the
  row pass area while the column pass reads it, and no image write lands in an
  image buffer whose image is queued for the image output or being read by it.
* Bins. A directory names only blocks of its own region, a bin chain never
  holds more blocks than a region, and a completed dump always has a bin of
  the current epoch.
* Data. Every read returns the number of the dump that the reader is working
  on, so no reader sees stale data.
* Order. Images leave in dump order, no dump leaves twice, and a dump that is
  sent is never also dropped. At the end every dump has been imaged or
  dropped.
* Progress. There is no state without a successor, and from every state the
  pipeline can drain to empty (a Rumur liveness property).
* Messages. A region free for a region that is not being gridded, a
  ``wdone`` with no write outstanding, and read data with no read outstanding
  are all errors. The offer to the gridder is a level that follows the region
  states, as in the RTL, so it carries no message of its own.

Decisions
~~~~~~~~~

The model and the RTL share the following rules:

* The ingest counts the write bursts that it queues and the ``wdone`` pulses
  in 16-bit counters. At the end of the flush sweep the region becomes BINNED
  and its mark is set to the queued count, which includes bursts of dropped
  dumps. The region is offered once the ``wdone`` count has reached the mark.
* A dump start does not wait for the completions of the dump before it.
  Completions return in order, so the mark of a binned region lies ahead of
  every burst of the next dump.
* The caught-up flag of a region holds until the region leaves BINNED. The
  completions of later dumps move the 16-bit difference on, and after 2^15
  of them it would read as positive again. The model counts modulo 8, which
  is more than twice the two writes that port 0 can hold, so the wrap is
  reached with four dumps.
* The ingest offers the older of two binned regions first. When a dump is
  binned while the other region holds a binned dump, the other region becomes
  the older one. Variant 9 below leaves the older region unchanged in that
  case, as the binner did up to release 1.0. After a reason 7 drop has
  returned the older region, the next dump binned there is then offered ahead
  of the dump that still waits in the other region, and the images leave out
  of order. The binner takes the rule of the model since commit 1d80a63.
* An aborted dump returns its region at once, with no flush and no directory
  write. Its bursts can still be queued, and they land before any burst of a
  later dump, so they never reach a region that has reached its mark.
* Every bin carries the epoch that it was written in, and a bin of another
  epoch reads as untouched. A dump start after a dropped dump moves to the
  next epoch. The clearing sweep runs instead after a core reset and on every
  sixteenth start in a run of dropped dumps. The model has two epochs, so the
  sweep runs on every second start.
* The image buffer of a dump is the number of its staging region. The core
  offers a binned dump to the gridder only when that buffer is free, which
  means that no image of the buffer is still to come from the FFT, none is
  queued for the image output and the image output is not reading one. The
  gridder takes the dump only while its port is ready.
* The gridder returns a staging region when the data of its last read has
  returned, not when the last read is requested. It does not wait for the row
  pass, because the gridded bands wait in the lanes, the band queue and the
  outbox.
* The row pass takes a channel only when its channel set is free. The column
  pass returns the set when the read data of its last column has returned.
* The column pass offers an image only after the ``wdone`` of its last burst.
  When the image is taken, the core moves it from the buffer's count of
  images to come to its count of queued images. The image output reports every
  image that it has read back, and the core then retires it from the queued
  count.
* A core reset clears both counts and empties the queue of images toward the
  image output, so the queued images are lost. The image output finishes the
  image that it is reading but does not report it back. That image holds its
  buffer through the output's reading flag, because the counts start again at
  zero.
* After a core reset, every core port finishes the requests it had accepted
  and discards their ``wdone`` pulses and read data. ``port_ready`` stays low
  until then, and the ingest takes no dump start while its port is not ready.
* The grid limit can drop the offered dump at any time before the gridder
  takes it, and its region is returned at once. A dump that is
  abandoned while it is gridded clears its buffer's count of images to come,
  and the gridder returns its region only when every read it had accepted has
  returned. The RTL abandons a dump this way when port 1 goes down, and the
  core drives both drops from ``GRID_LIMIT_US`` (reason 7 at the hand-off,
  reason 9 through ``grid_abort``).

Limits
~~~~~~

One channel stands for all 32, so each dump has one image, the row pass area
is one channel set, and the gridded bands of a dump are passed on as one unit
after the gridder has read the whole region. As a consequence, reason 9 is
checked only while the staging region is read. The rule that images of an
abandoned dump that had started to leave are sent whole and that no later
image of it is sent needs at least two channels and is not checked. The gap
between the gridder and the row pass holds one dump.

The model takes an image from the queue and raises the output's reading flag
in one step. In the RTL the first read burst follows a few cycles later and
the flag reaches ``core_clk`` through two flops, so a core reset that falls in
that gap is covered by the 16-cycle length of the reset, which the model does
not check.

One bin stands for all 256, and a block holds one burst. A staging region is
two blocks. The combining slots, partial bursts, block links and record
counts are therefore not modelled, and the wrap of the 4-bit epoch, which
needs a bin that one dropped dump writes and the next does not, is not
checked. The 300 aborted dumps of the ingest smoke test cover that wrap.

The model also leaves out the packet bitmap and duplicates, the lane clear
after an abort, the sys and receive domain resets (and with them the loss of
port 0 alone), refresh, and the dump record on ``sys_clk`` with its status
frames. A ghost record of each
dump's fate (pending, dropped, sent) stands for the status frames, and every
drop in the model is one frame. It is bounded to four dumps, two core resets
and two accepted requests per port, so a property that needs more than four
dumps in flight is not covered.

Lane pipeline model
-------------------

``lane_pipeline.m`` models one lane cycle by cycle at 75 MHz. The bank is an
EBR with a registered output, so a read takes two cycles and the
read-modify-write loop has four stages.

.. list-table:: Lane pipeline stages
   :header-rows: 1
   :widths: 10 18 12 60

   * - Stage
     - Name
     - RTL stage
     - Work
   * - 1
     - Read issue
     - 5
     - The cell address is presented to the read port and sampled at the end of the cycle.
   * - 2
     - EBR output
     - 6
     - The EBR output register holds the cell.
   * - 3
     - Add
     - 7
     - The forwarding multiplexer picks the newest value and the term is added.
   * - 4
     - Write
     - 8
     - The sum is presented to the write port and written at the end of the cycle.

A read that is sampled at the same clock edge as a write to the same address
returns undefined data in the model. The write of the next edge is not visible
to that read either. The add stage must therefore forward from three writes:
the write stage, and the writes of the previous two edges (RTL stages 9 and
10). When several match, the newest wins. The RTL registers all three address
compares at the read issue, two stages before the add, which gives the same
choice because the lane pipeline never stalls. An update to one cell on every
cycle never stalls.

The band scan and the read-and-clear move go through the same pipeline. Every
command zeroes its sum. A scan reads with forwarding and writes nothing, and a
move reads with forwarding, sends the value to the outbox and writes the zero.
The scheduler waits until the lane is idle before each scan, the command
engine waits until it is idle again before the move, and the next band on the
same half starts only after the move has left the lane. Idle means that the
four stages and the two older writes are all empty. The model applies the same
three waits, and a scan or move sweep issues one cell on every cycle.

The model has one bank half with three cells and three bands of up to five
updates each. Cell values are update counts modulo 8, so each count in a band
is exact. It checks that every scan sees the full count of its band, every
move returns the full count and leaves zero, no add stage uses an undefined
read, the bank is all zero after the last move, and the lane never deadlocks.

Because of the three waits, forwarding is exercised only between updates. The
model no longer shows that a scan or a move could follow the updates of its
band without idle cycles. If you remove a wait from the scheduler, remove it
from the model first. The model also leaves out the arithmetic (kernel
weights, products, saturation), the touched-row bits, the block exponent, the
outbox EBR and the second half of the bank. The second half only adds
addresses that never match the first, and its updates can overlap a command
on the first half only as bubbles.

Results
-------

.. list-table:: Model checking results (``make model``, Rumur 2025.02.02, two threads)
   :header-rows: 1
   :widths: 30 20 20 30

   * - Model
     - States
     - Rules fired
     - Result
   * - ``dump_buffers``
     - 3,973,910
     - 17,840,986
     - no error, 75 s
   * - ``lane_pipeline``
     - 169,189
     - 320,584
     - no error, under 1 s

The whole target, with the nine ``dump_buffers`` and two ``lane_pipeline``
variants, took about four minutes in that run. Variant 8 took 71 s of it,
because a liveness failure is reported only after the whole state space has
been explored, and every other variant took under 5 s.
Each seeded fault gives a
counterexample, and each counterexample is a test that the RTL testbenches
must contain.

.. list-table:: Seeded faults and the tests they define
   :header-rows: 1
   :widths: 22 30 48

   * - Variant
     - Counterexample
     - Test in the RTL testbench
   * - ``dump_buffers`` 1, region freed when the last read is requested
     - The region has two owners, because the gridder frees it while its last read is still out
     - Hold the scheduler's last bin read in the arbiter while the next dump starts. No write may reach the region before the read data returns, and the gridded records must belong to the old dump.
   * - ``dump_buffers`` 2, binned dump offered before its own mark
     - A staging write lands in a region that the gridder can take
     - Delay the ingest's final flush burst in the controller (refresh, other ports) when the dump completes. The scheduler must not read the bin before the burst has been issued.
   * - ``dump_buffers`` 3, core ports ready at once after a core reset
     - A ``wdone`` arrives with no write outstanding
     - Assert the core reset while an ingest write burst is accepted but not issued. ``port_ready`` must stay low until the burst is issued, and its ``wdone`` must not reach the ingest.
   * - ``dump_buffers`` 4, hand-off ignores the output's reading flag
     - After a core reset, the column pass writes the image buffer that the image output still reads
     - Assert the core reset while the image output reads an image of buffer 0, and let the next dump land in staging region 0. The gridder must not take it until the output has finished that image.
   * - ``dump_buffers`` 5, abandoned dump returns its region at once
     - Read data of the abandoned dump arrives at the idle gridder
     - Abandon a dump (``grid_abort``, or port 1 going down) while port 1 holds accepted reads. The region must not be returned, and no dump taken, before their data has returned.
   * - ``dump_buffers`` 6, no new epoch after a dropped dump
     - The next dump extends the bin chain of the dropped dump past the region
     - Abort a dump after a few samples in a bin and complete the next dump in the same region. The directory must hold only the records of the new dump. ``make top-sim-link-loss`` does this, and ``make top-sim-epoch-fault`` runs it on a binner that keeps the epoch.
   * - ``dump_buffers`` 7, caught-up flag kept after the region leaves BINNED
     - The next dump in the region is offered before its own burst completes
     - Let the grid limit drop a binned dump, then complete the next dump in the same region while its last burst waits in the controller. The region must not be offered before that burst's ``wdone``. ``make binner-order`` with ``make binner-order-fault-kept``.
   * - ``dump_buffers`` 8, caught-up flag follows the wrapped count
     - A binned region is never offered again, and the pipeline cannot drain
     - Hold a binned dump (its image buffer busy) while more than 2^15 bursts of later dumps complete. It must still be offered. ``make binner-order`` with ``make binner-order-fault-wrap``.
   * - ``dump_buffers`` 9, older region left unchanged when both are binned
     - A dump binned after a reason 7 drop is gridded and sent before the dump that waited
     - Bin dumps in both regions with both image buffers held, let the grid limit drop the first, and bin the next dump in its region while the second still waits. The second must be offered and imaged first. ``make binner-order`` with ``make binner-order-fault-older``. The top-level case ``make top-sim-older-drop`` does not reach this state.
   * - ``lane_pipeline`` 1, no forwarding from the write two edges back
     - An update reads a cell whose write shares the read's clock edge
     - Send updates to one cell 1, 2, 3 and 4 cycles apart, and a scan 3 cycles after the last update. Every sum must match the model.
   * - ``lane_pipeline`` 2, a scan writes its zeroed sum back
     - The move returns zero instead of the band's count
     - Grid a band, scan it and move it, and compare every outbox word with the model.

Variants 7 to 9 are tested at the binner alone
(``tests/ingest_smoke/tb_binner_order.v``), because the top-level testbench
does not catch them. The testbench drives the binner with a model of SDRAM
port 0 that takes every request and returns each ``wdone`` in order 20 cycles
later unless it is held. A monitor fails any offer of a region with bursts
still out and any burst that reaches a region after its offer. A region freed
by the testbench stands in for the reason 7 drop. Each fault target plants its
fault in a copy of the binner and passes only when the case fails with the
expected message. All four targets are in ``make test``.

.. list-table:: Dump order tests (run on commit e00ab65)
   :header-rows: 1
   :widths: 32 28 40

   * - Target
     - Variant
     - Result
   * - ``make binner-order``
     - 7, 8 and 9, binner as built
     - 20 passed, 0 failed, in three cases
   * - ``make binner-order-fault-kept``
     - 7
     - caught, "no offer while the last burst waits for wdone"
   * - ``make binner-order-fault-wrap``
     - 8
     - caught, "offer of dump F withdrawn after 32769 completions"
   * - ``make binner-order-fault-older``
     - 9
     - caught, "dump B offered ahead of dump C"

The wrap case holds dump F in region 0 while nine aborted dumps in region 1
complete 36,864 bursts, so it covers the first wrap of the completion count
only. The cases check the order of offers, and they do not check that the
scheduler images the dumps in that order.

At the top level, ``make top-sim-older-drop`` bins dump 2 in region 0 behind
its image buffer and dump 3 in region 1, drops dump 2 with reason 7
(``GRID_LIMIT_US`` set to 300 after image 30 of dump 1) and requires dump 3 to
be handed over at once, and it checks the first image of dump 3. ``make
top-sim-epoch-fault`` requires ``top-sim-link-loss`` to fail on the first
image of dump 2 when the binner keeps the epoch after a dropped dump. Both are
in ``make test``. ``make top-sim-order-faults`` runs the older-drop case on
two faulty binners and is not in CI, because it fails. The binner that offers
the younger region first is caught, but the rule of release 1.0 (variant 9) is
missed, because its state cannot be reached at the top level. A binned dump
waits at most about 1 ms for its image buffer, and a grid limit low enough to
hold it longer drops it with reason 7 first, so the younger dump is never
still binned when a third dump is binned in the other region. The top level
also reaches the state of variant 7 without catching it, because the scheduler
reads the bins in flush order and never overtakes a pending write, and it
cannot reach variant 8, which needs 2^15 bursts (about 3.1 ms at port 0's
peak) while a dump stays binned. The top-level testbench does not check the
order of images across dumps.
