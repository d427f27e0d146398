=========================
castle-img specification
=========================

castle-img turns the correlator dumps of a station of up to 264 antennas into 32 dirty images every
125 ms on an LFE5U-85F-7 in the CABGA554 package. One image serves every station size from 2 to 264
antennas, set in ``ANTENNA_COUNT``, and the figures below are given for stations of 256 and 264.
Each dump arrives on the correlator Ethernet port, is checked, calibrated and binned by grid band
into SDRAM, and is then gridded by sixteen lanes into a 256 by 256 grid per channel. A single
256-point FFT transforms the rows of every band as it leaves the lanes and the columns of every
channel once its rows are in SDRAM. The images are corrected, rounded to 16 bits and sent to the
host on the second Ethernet port, which also carries the host's register reads and writes.

The NumPy model in ``model/`` is the reference for every word width and rounding rule. The RTL
matches it bit for bit, and the rules below are the ones the model implements. The ports, frames
and registers that you see from outside are specified in the interface document.

Data path
=========

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Unit
     - Clock
     - Job
   * - Ethernet MAC (x2)
     - rx, sys
     - RGMII receive and transmit, FCS, MDIO
   * - Packet engine
     - sys
     - correlator packet checks, received bitmap, sample stream
   * - Register bridge
     - sys
     - host register frames, table writes, commit, domain resets
   * - Ingest
     - sys, core
     - flags, gains, Stokes I, u and v, band binning, write combining
   * - Tile scheduler and bank crossbar
     - core
     - bin traversal, clipping, record broadcast, band readout
   * - Gridder lane (x16)
     - core
     - kernel weights, 48-bit read-modify-write, band scan, outbox
   * - FFT and transpose buffer
     - core
     - row and column passes, block exponents, grid correction, image write
   * - Image output
     - sys
     - image frames, status frames, register responses on the host port
   * - SDRAM controller (x2) and arbiter
     - sys
     - one 32-bit SDR SDRAM each, six client ports
   * - Control
     - sys
     - PPS time, link state, PHY management, reboot

A dump N is staged while it arrives. When its last packet has been binned, the scheduler grids it
channel by channel and band by band, and the FFT turns each band into row transforms while the
lanes go on with the next bands. Gridding of dump N ends before dump N+1 is complete in every case
that the budget below covers. Two staging regions in SDRAM hold the dump being staged and the dump
being gridded, and each region is also the image buffer of its dump.

Ethernet MACs and packet engine
===============================

Both MACs are the same RGMII MAC. Receive runs on the PHY's own receive clock, uses IDDRX1F input
cells and relies on the PHY's internal receive delay. A frame is written into a receive FIFO of 16
KiB on the correlator side and 4 KiB on the host side, with 32 frame descriptors each, and committed
only when its FCS is correct, so a frame with a bad FCS, a receive error or a receive reset in the
middle never reaches the ``sys_clk`` side. Transmit runs on ``sys_clk`` through ODDRX1F cells, and
TXC is forwarded from ``tx_clk90`` so that it leaves 90 degrees after the data.

The packet engine checks every correlator frame for EtherType 0x88B5, magic, header version 1 or 2,
baseline count 1 to 5, a frame length that matches the baseline count, and an antenna count equal to
``ANTENNA_COUNT``. The antenna count is byte 23 of a version-1 header (0 meaning 256) and bytes 24
and 25 of a version-2 header, so a version-1 packet never matches an ``ANTENNA_COUNT`` above 256.
The interface document gives the outcome of each version at each ``ANTENNA_COUNT``. When the antenna
count is right, the packet index, the packets per dump, the first baseline and the baseline count
must also fit the layout for ``ANTENNA_COUNT``. A frame that fails a check is dropped and counted.
For each accepted frame it looks up the packet index in the received bitmap of the current dump. A
set bit means a duplicate, which is dropped and counted. A packet of the current dump that arrives
after the dump completed is a duplicate too, because every bit was set. Otherwise the bit is set and
the samples are emitted on the sample stream, baseline by baseline and channel by channel within a
baseline. The bitmap holds two dumps of up to |packets_264| bits (|bitmap_bits_264| bits) in one EBR
of 1,024 words of 16 bits, one half of 8,192 bits for the current dump and one half being cleared
for the next.

A half is cleared in the background when its dump ends, two words per cycle through both ports of
the block RAM (256 cycles), and a reset marks both halves for clearing. A packet that starts a new
dump is held while the half it needs is still being cleared, so it waits in the receive FIFO instead
of being dropped. The first dump after a reset therefore keeps every packet. The engine keeps the
full 64-bit timestamp of the current dump and puts it into the status frames that it sends itself.

The dump sequence number decides which dump a packet belongs to:

* A packet of the current dump is processed as above.
* A packet with a newer sequence number (1 to 2^31 - 1 ahead, modulo 2^32) aborts the current
  dump if it is incomplete (reason 1), then starts the new dump and emits a dump start beat.
* A packet of an older dump is dropped and counted.

A wrong antenna count drops the dump that the packet belongs to. If the packet belongs to the
current dump, that dump is aborted with reason 3. If it is the first packet of a new dump, the
current dump is aborted with reason 1 and the new dump is dropped at once with reason 3. When
every bit of the current dump is set, the engine emits the dump complete beat. When ``RUN`` is
written to 0 during a dump, the dump is aborted with reason 1, and while ``RUN`` is 0 every
correlator packet is dropped and counted.

Every drop of a dump passes the dump record in the core, which sends the status frame of the
first drop to reach it and discards the later ones. The record runs on ``sys_clk`` and takes the
engine's drops from a buffer of four entries, the ingest's drops and the core's drops of reasons 7
and 9. The engine's drops go first. The engine raises a drop only while at most one entry of the
buffer is taken, because its room flag is registered and two more of its drops can follow the
flag. A drop that finds less room is counted in ``STATUS_OVERFLOWS``, and the engine goes on at
once, because an engine that waited for room would leave the correlator frames to pile up in the
receive FIFO. The buffer empties within a few cycles of each drop, so this does not happen in
service. The dump abort beat still goes to the ingest, which passes it on as a drop of its own
(reasons 1 to 3). The record discards these copies.

The record sends its words into a status queue of 16 entries in the image output, from which the
status frames are sent. A word of an engine drop keeps the engine's 64-bit timestamp and is pushed
only while at least three entries are free, because the room flag is registered twice and one word
of the other kind can enter between the flag and the push. Any other word is pushed while one
entry is free. A word that finds less room is not queued and is counted in ``STATUS_OVERFLOWS``, so
no drop waits for the host link, and a dump's record is free for the next dump within a few cycles
of its drop.

The image output picks a status frame ahead of the next image frame, so the dump record must hold
back a dump's word while an image of that dump is leaving. Each record notes an image from the cycle
in which its start is matched to the record until the image has left. A drop or the end of a core
reset that finds such an image keeps its reason, and the record queues the word once the image has
left. Later drops of the dump are discarded meanwhile. An image start takes five ``sys_clk`` cycles
to reach its record, so a drop, or the end of a core reset, waits while a match is in those cycles.
A drop waits one cycle more, because the record acts on it a cycle after the decision, from record
state that is one cycle old. A drop also waits in the cycle after the image output offers the first
read of an image, whether the port takes it or not, so that no drop is decided in the cycle in
which an image start is registered. Neither the status queue nor the image output waits on the record, and
only one image leaves at a time, so a word is held for one image time at most.

The queue and the steps in front of it have no reset. An entry leaves the queue only in the cycle
in which the MAC passes the last byte of its frame to the pins. A ``sys_clk`` reset that cuts a
status frame therefore leaves the entry at the head, and the frame is sent again whole after the
reset. No status frame is started while the host link is down, because the PHY would lose it.

The queue overflows only when more than 14 status events arrive while other frames hold the
transmitter. Every status event ends a dump that a packet started, or refuses the packet that would
have started one, so correlator traffic raises at most one status event per packet. The shortest
packet that can raise one has a frame of 302 bytes and occupies 326 byte times (2.6 us) on the wire.
A status frame occupies 84 bytes (0.67 us), and no image frame starts while a status frame is
queued, so the queue drains about four times faster than the correlator can fill it. It fills only
while other frames hold the transmitter, which is at most one image frame (8.7 us) and one response
of 64 ops (4.7 us), and at most six events arrive in those 13.4 us. The status path therefore
carries one status event per correlator packet at every packet size while the host link is up. A
host that sends requests of 64 ops back to back does not hold the transmitter longer, because the
bridge takes longer to serve a request than the wire takes to carry its response, and the responses
leave gaps. ``make top-sim-status-worst`` sends a hundred such dumps 2.6 us apart with 40 requests
back to back while an image leaves, and every dump gets its status frame with ``STATUS_OVERFLOWS``
at 0. While the host link is down every frame is held, and the drops beyond the free entries are
counted in ``STATUS_OVERFLOWS`` (``make top-sim-status-overflow``). A full packet occupies 1,350
byte times (10.8 us), so with full packets at most two events arrive during a hold-off.

A link loss is acted on between frames. The engine leaves for the lost-link state only with its
byte position at zero, and in that cycle it takes no byte, so a frame that starts then is parsed
from its first byte once the lost dump is reported.

The engine reads the receive FIFO at one byte per ``sys_clk`` cycle, and a frame of L bytes
without its FCS occupies L + 24 byte times on the wire. The row search for a packet's first
baseline starts from five times its packet index in the cycle after header byte 31, takes three
cycles for each bit of p (nine bits above 257 antennas, eight otherwise) and ends by cycle 62 of
the frame, while the header is still arriving. The abort and start events of a new dump end by
cycle 58. The cycles per packet are then these:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Packet
     - Engine cycles
     - Byte times
     - Spare
   * - Full packet that continues its dump
     - L + 8 = 1,334
     - 1,350
     - 16
   * - Full packet that starts a new dump, 264 antennas
     - L + 18 = 1,344
     - 1,350
     - 6
   * - Full packet that starts a new dump, 256 antennas
     - L + 15 = 1,341
     - 1,350
     - 9
   * - One-baseline packet that starts a new dump, 264 antennas
     - 320
     - 326
     - 6

The bitmap clear of 256 cycles ends 56 to 59 cycles before a run of one-baseline dumps needs the
cleared half again. A correlator that starts a new dump with every packet therefore keeps up with
line rate at every packet size and station, and 6 spare cycles per packet are far more than the
0.07 cycles that a 200 ppm difference between the PHY clock and ``sys_clk`` costs. These cycle
counts come from a bench of the engine alone that is not part of the repository. ``make
top-sim-dump-storm`` sends a hundred dumps of one packet each at line rate while a dump is gridded.
On commit 6eac6a6 every packet was taken, each of the hundred dumps got its status frame with
reason 1, and the next dump imaged bit-exact.

Sample stream
-------------

The packet engine hands the dump to the ingest as a stream of 88-bit beats (``smp_valid``,
``smp_ready``, ``smp_kind``, ``smp_data``) on ``sys_clk``.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Kind
     - Beat
     - ``smp_data``
   * - 0
     - sample
     - {p[8:0], q[8:0], channel[4:0], 1'b0, XX re, XX im, YY re, YY im}, int16 each, so p is
       in bits 87:79, q in 78:70, the channel in 69:65 and bit 64 is 0
   * - 1
     - dump start
     - {7'b0, bank, timestamp[47:0], seq[31:0]}
   * - 2
     - dump complete
     - seq in bits 31:0, every bitmap bit was set
   * - 3
     - dump abort
     - reason in bits 39:32, seq in bits 31:0

Antenna indices are 9 bits wide, so a sample of any antenna from 0 to 263 keeps its own index
through the ingest tables. The dump start beat carries the calibration bank that was active when the
engine accepted the dump's first packet, so a bank swap always falls on a dump boundary. The beat
reaches the ingest unchanged, and the ingest takes the sequence number from bits 31:0 and the bank
from bit 80. This is also the layout of the model's sample stream. The core top level keeps the
sequence number, the timestamp and the bank of the last four dump starts for the image headers. Only
the low 48 bits of the timestamp enter the core, and the image output restores the upper 16 bits as
the image output section describes.

Register bridge
===============

The register bridge parses host frames of type 2, runs their operations in order and sends one
response frame per request frame with the same tag. A register in ``sys_clk`` is read or written in
the bridge. A table write crosses to ``core_clk`` through an asynchronous FIFO with its address and
data, and the status comes back through a second FIFO once the core has written the entry. Table
writes are sent one at a time. A calibration write is passed on by the core to the ingest, whose
tables are written on ``sys_clk``, and its status returns the same way. The ingest registers the
request as it leaves the crossing and matches the address in three registered stages (the bit
fields, each table's window, then the table code and row), so it writes or refuses the entry four
cycles after it takes it. An access
that finds the core in reset, or that has no status after 1,024 cycles, is answered busy. Flash
accesses go to the flash controller, and every other address outside the bridge's own registers and
the tables is answered bad address. The response frame is queued in a 512-byte store and sent
between two image frames.

The bridge holds ``RUN``, ``ANTENNA_COUNT``, ``CORR_HEADROOM``, ``GRID_LIMIT_US``, the active
calibration bank and the commit state, so a core reset changes none of them. ``GRID_LIMIT_US``
leaves the Ethernet subsystem as ``grid_limit_us[19:0]`` on ``sys_clk`` and changes only while
``RUN`` is 0.

Ingest
======

The ingest takes at most one sample (one baseline and channel) per core cycle, which is 83.33 M
samples per second against |sample_burst_rate| within a packet at line rate. It calibrates, forms
Stokes I, computes u and v and writes a record into at most two bins.

Arithmetic
----------

All rounding adds half and shifts right arithmetically (round half up). ``sat_n`` saturates to
the symmetric range [-(2^(n-1) - 1), 2^(n-1) - 1], so -2^(n-1) is never produced.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Quantity
     - Rule
   * - Gain
     - per antenna and polarization, complex, 18-bit Q2.15 (unity 32768)
   * - Gain product
     - G = g_p conj(g_q), exact, then G18 = sat_18((G + 2^14) >>> 15) per part
   * - Calibrated sample
     - V' = G18 V per polarization, exact (34 bits per part)
   * - Stokes I
     - I = sat_16((XX' + YY' + 2^15) >>> 16) per part, the halving and the Q.15 in one shift
   * - Position
     - x and y per antenna, signed 17-bit Q8.8 metres
   * - Channel scale
     - s = 2f/c in cells per metre, 18-bit Q3.15, below 4
   * - u and v
     - u = ((x_p - x_q) s + 2^15) >>> 16 in Q.7 cells, full width kept for the range check
   * - Grid coordinate
     - C = 16384 + u (column), R = 16384 + v (row), conjugate C' = 32768 - C, R' = 32768 - R
   * - Centre cell
     - c0 = (C + 64) >> 7, r0 = (R + 64) >> 7, the same for C' and R'
   * - Record
     - word0 = {v[15:0], u[15:0]}, word1 = {im[15:0], re[15:0]}, little-endian in SDRAM

A sample is flagged and writes no record when antenna p or q has its mask bit set, the channel has
its mask bit set, XX or YY holds -32768 in either part, or any of c0, r0, c0', r0' lies outside 3
to 252. Table entries are written sign-extended to 32 bits, and the ingest keeps the low bits of
each field. The gain and position tables hold 264 antennas in each bank, and the antenna mask holds
264 bits in nine words, whatever ``ANTENNA_COUNT`` is.

Band binning
------------

The grid has u = 0 at column 128 and v = 0 at row 128. It is split into eight bands of 32 full
rows. Band k holds rows 16 + 32k to 47 + 32k modulo 256, so band(row) = ((row - 16) mod 256) >> 5
and band 7 wraps from row 240 to row 15. The mirror band of k is M(k) = (6 - k) mod 8.

A record goes into bin (channel, band(r0 - 5)) and, if that differs, into bin (channel,
band(r0 + 3)). The window r0 - 5 to r0 + 3 covers the record's own footprint (r0 - 3 to r0 + 3)
and the mirror of every row that the conjugate footprint can touch. Row y mirrors to row 255 - y,
which maps band k onto band M(k). The conjugate centre is 256 - r0, or 257 - r0 when v lies
exactly half-way between two cells, so the conjugate footprint mirrors onto rows r0 - 5 to r0 + 2
at most. A window of nine rows crosses a band edge at 8 of the 32 row positions in a band, so a
record is in two bins at most and 1.25 copies are written on average when rows are spread evenly.
The dense-core layout gives |layout_copies_256| copies at 256 antennas and |layout_copies_264| at
264.

Bins and write combining
------------------------

A bin is a chain of 2 KiB blocks taken in order from the staging region's free pointer. A block
holds 255 records (words 0 to 509) and a link (word 510 is the next block number, 0 for none, and
word 511 is 0). A write-combining slot per bin holds one 32-byte burst, so every write is a full
burst of four records. The last burst of a block carries three records and the link. It is
written when the bin's next record arrives, because only then is the next block allocated, or at
the dump end with a link of 0. The bin directory in EBR holds the head block (15 bits) and the
record count (18 bits) of every bin of both regions. A bin with zero records is empty.

At the dump complete beat the ingest sweeps all 256 bins, pads every partial burst with zero words,
writes it and writes the directory entry of every bin. The sweep issues one bin per cycle, and the
sample stream is held until the sweep has left the bin pipeline. The ingest hands the region to the
scheduler once every burst of it has returned ``wdone``. Burst queue below gives the length of the
hold and of the wait.

Every bin state carries the 4-bit epoch in which it was written, and a bin of another epoch reads
as empty. A dump that the ingest drops frees its region at once and raises its drop, with no flush
sweep and no directory write, and its bins are left behind in their epoch. The next dump start
moves to the next epoch, so the dropped dump costs about 8 cycles for its start and abort tokens and
one cycle for each record copy it wrote, and no SDRAM traffic beyond the bursts that its records
had already filled. The ingest runs a clearing sweep of 256 cycles (|ingest_clear_us_83|) over the
bin state instead at the first dump start after a core reset and at every sixteenth start in a run
of dropped dumps, before an epoch could come round again. A one-baseline dump therefore costs at
most about 88 cycles against the 217 core cycles of its 2.6 us on the wire.

A core reset clears only the ingest's control state: region states, dump flags, pointers, counters
and valid bits. The bin state, the directory, the dump and region records, the shift snapshots and
the calibration tables have no reset and are written outside the reset logic, so the core reset
reaches every register through at most two LUT levels. None of them is used until a dump start, a
sweep or a table write has written it again, except the calibration tables, which are meant to
survive a core reset. ``scripts/ooc/ingest_ooc.sh`` checks the LUT levels on the synthesized
netlist.

Each staging region moves through FREE, FILLING (ingest), BINNED, GRIDDING (scheduler) and back to
FREE. A dump start waits while port 0 is not ready. It does not wait for the completions of the dump
before it, because that dump's last completion comes ahead of every burst of the new dump. When the
flush sweep of a dump ends, its region records the enqueue count as its mark, and the region is
caught up once the completion count reaches the mark. Both counts are 16 bits and only their
difference is used, which the queue (257 bursts) and port 0 (64) bound. The caught-up flag holds
until the region leaves BINNED, so the completions of the next dump cannot withdraw its offer. Of
two BINNED regions the older dump is offered first, and a region that is binned while the other
waits in BINNED becomes the younger one. A dump that starts with no FREE region is dropped (reason
5), and a dump that runs out of blocks in its region is dropped (reason 6). The ingest also keeps a
snapshot of the 32 channel shifts s_c per region, taken at the dump start. The snapshot waits in a
FIFO of 32 entries in block RAM until the binner takes that start. The core copies it into the
scheduler's shift table through ``shift_addr`` and ``shift_data`` before it offers the dump to the
gridder. A kernel write waits while that copy runs.

Burst queue
-----------

Every burst that the bin pipeline emits waits in the burst queue until the writer sends it to SDRAM
port 0. The queue holds 256 bursts of 277 bits (the burst address and eight words) in 8 EBR
(``QUEUE_LOG2`` = 8). The writer loads the burst at the head into a shift register and gives one
word per core cycle. It loads the next burst only after the last word has left, so it sends a burst
every 9 cycles (|mbs_writer_83| MB/s) while the port takes every word. The full flag is registered
from the pointers of the cycle before, so the bin pipeline stalls at 255 queued bursts. Together
with the burst at the head and the one being sent, 257 bursts can wait before the pipeline stalls.
At a port reset every queued burst, the one at the head included, is discarded with the dumps it
belongs to, and the completion count is set to the enqueue count.

The depth follows from bins that fill in step. A bin emits one burst for every four of its records,
and the 32 channel records of a baseline go to 32 different bins. When consecutive baselines put
their records into the same bands, those bins reach their fourth record together and all emit
within the samples of one baseline. The bin pipeline must not stall in such a step, because at
line rate a stall is recovered only by the 20 bytes of preamble and gap of each frame. The packet
engine reads the receive FIFO at one byte per ``sys_clk`` cycle. Within a frame a sample arrives
every |sample_cycles_83| core cycles, and the pipeline issues one record per cycle (two for a split
sample), so a step lasts as long as its samples take to arrive. The regular 16 by 16 layout of
``top-sim-worst`` has steps of both of the first two kinds below.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Step
     - Bursts
     - Length (cycles)
     - Sent meanwhile
     - Queue peak
   * - Every record of a baseline in one band
     - 32
     - |step_one_cycles_83|
     - |step_one_sent_83|
     - |step_one_peak_83|
   * - Every record of a baseline split over two bands
     - 64
     - |step_split_cycles_83|
     - |step_split_sent_83|
     - |step_split_peak_83|
   * - Four baselines on four band pairs, every bin in step
     - 256
     - |step_every_cycles_83|
     - |step_every_sent_83|
     - |step_every_peak_83|
   * - Flush sweep at the dump end, every bin partial
     - 256
     - 256
     - |sweep_sent|
     - |sweep_peak|

A step of every bin is the largest, because a bin emits again only after four more records. At a
block boundary a bin emits a burst of three records and the link and then one of four records three
records later, which shortens the next gap but adds no burst to a step. After a hold, while samples
wait in the FIFOs, the pipeline issues a record in every cycle. The split step then peaks at
|split_after_hold_peak| bursts and a step of every bin at |sweep_peak|, the same as the flush sweep.
The 257 bursts that can wait therefore leave a margin of |queue_margin| in the worst case.

The queue only smooths the steps. Their average must also stay within what port 0 takes. A step
repeats every four baselines. With frames back to back, a sample arrives every
|sample_cycles_b2b_83| core cycles (1,350 bytes on the wire per 160 samples), and four baselines
take |four_baselines_cycles_83| cycles.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Records of a baseline
     - Bursts per four baselines
     - Cycles per burst
     - Port 0 rate
   * - In one band
     - 32
     - |average_one_cycles_83|
     - |mbs_port0_one| MB/s
   * - 1.25 copies, rows spread evenly
     - 40
     - |average_spread_cycles_83|
     - |mbs_port0_spread| MB/s
   * - Every record split over two bands
     - 64
     - |average_split_cycles_83|
     - |mbs_port0_split| MB/s

The writer keeps up with all three. Under the arbiter's worst share, port 0 waits for one burst of
port 2 and one of an ordinary port before each of its own on a device. It then gets a burst every 24
``sys_clk`` cycles, which is |port0_share_cycles_83| core cycles (|mbs_port0_share| MB/s) before
refresh and row changes. The first two cases hold at that share. The bank preference of the arbiter
can also make port 0 wait while port 2 writes up to 64 bursts into an open row (512 ``sys_clk``
cycles, or |row_wait_cycles_83| core cycles). That wait spans at most two baselines, and the queue
holds the steps that arrive in it. A dump in which every record is split, sent with its frames back
to back while the row pass writes at its peak, gets |split_share_pct| of the bursts it needs and
would fill the free part of the receive FIFO in about |split_fill_us|. No queue depth changes that,
because it is a limit of the port's share. At the correlator's average rate the same dump needs only
|mbs_split_average_256| MB/s at 256 antennas and |mbs_split_average_264| MB/s at 264.

At the dump complete beat the sample stream is held while the flush sweep passes the bin pipeline.
The next dump's start beat is taken as soon as the sweep has left the pipeline, and it does not
wait for the completions of the swept dump. The region of that dump is offered to the scheduler
once its last burst has returned ``wdone``, which is at most |drain_worst_us_83| after the beat
(257 queued bursts and 256 sweep bursts at port 0's worst share, one open-row wait and about 50
cycles of completion latency). With room in the queue the sweep takes 256 cycles. It stalls only
while the queue is full, and then each partial bin waits for one burst to leave. The longest hold
is therefore the sweep, 256 bursts at port 0's worst share and one open-row wait,
256 + 256 x |port0_share_cycles_83| + |row_wait_cycles_83| = |hold_worst_cycles_83| cycles
(|hold_worst_us_83|) before refresh, which adds about 1 %. The hold does not depend on the antenna
count, because the queue and the number of bins do not.

The correlator receive FIFO keeps a whole frame until its FCS is checked, so it holds up to 1,330
bytes of the next frame already, and |rx_room| bytes of its |rx_fifo_bytes| remain. At full line
rate it fills by |rx_fill_line_83| bytes per core cycle and covers a hold of |rx_cover_cycles_83|
cycles (|rx_cover_us_83|). The longest hold brings |hold_worst_bytes_83| bytes, so the FIFO covers
it |hold_cover_ratio_83| times with a margin of |hold_margin_us_83|, and a correlator can send the
next dump straight after the last packet of a dump at full line rate. A FIFO of 4 KiB would cover
the usual hold with an empty queue (about 3 us) but not a full queue at the complete beat. ``make
ingest-rate-back-to-back`` sends three dumps with no gap at line rate against port 0 at its worst
share, in CI. On commit 01ba336 at 83.33 MHz it passed with a receive FIFO peak of 1,569 bytes in
the 4,096 bytes that its testbench models and the stream held at most 260 cycles in a row.

Calibration banks
-----------------

Gains, positions, channel scales, channel shifts and both masks are double-banked. A write to
``CONTROL.COMMIT`` makes the bridge swap its active bank at the next dump start that the packet
engine accepts, and that dump is the first to use the new bank. The ingest then copies the newly
active set into the other bank. The channel scales are kept in one EBR, whose read port serves both
the sample issue and the copy, because the two never read in the same cycle. The copy writes every
scale one cycle after it reads it, and every row of gains and positions two cycles after, from
registers. From the commit until the ingest
reports the bank of the swap as applied and the copy as finished, the bridge answers every
double-banked write, and every further commit, with status busy. The later writes go to the inactive
bank. A dump therefore never mixes two sets, and a partial update after a swap starts from the set
in use. A ``sys_clk`` reset returns both the bridge's bank and the ingest's applied bank to 0.

The ingest decides whether a dump start needs a copy by comparing the start's bank with the bank it
last copied from, which it keeps on ``core_clk``. After a reset of either domain it compares with the
applied bank instead. The ``sys_clk`` reset reaches the tables through two ``core_clk`` flops and
clears the bank last copied from. A copy that such a reset meets between its start and its report
leaves it cleared and sends no swap report, and a table write that the reset meets sends no status.
The ``sys_clk`` side has forgotten the request at its reset, and a late report of bank 1 would mark
bank 1 applied while bank 0 is active, which would answer every double-banked write busy until the
next dump start. After a ``sys_clk`` reset alone the start of a commit to bank 1 therefore copies and
reports, and a start in bank 0 copies nothing, so a set written into bank 1 after the reset is kept
until it is committed.

The ingest keeps the source bank of the copy, and a flag that marks the copy unfinished, in
registers without a reset, like the tables themselves. A copy cut by a ``core_clk`` reset, alone or
within a board reset, runs again from its first row as soon as the reset ends, before the ingest
takes a sample or a table write. The repeated copy sends no swap report. After a ``core_clk`` reset
alone the next dump start still names a bank that the ``sys_clk`` side has not applied, and that
start copies and reports again. After a board reset that cut the copy, both banks hold the set of
the swap, and bank 0 is active. A ``sys_clk`` or board reset ends a pending commit. If it comes
before the ingest has taken the dump start of the swap, no copy is owed, and bank 0 is used with the
set that it holds.

Tile scheduler and bank crossbar
================================

For each channel (0 to 31) and each band k (0 to 7) the scheduler walks bin (c, k) and sends every
record as a direct visibility, then walks bin (c, M(k)) and sends every record as a conjugate
(coordinates C', R' and data re, -im). It clips each footprint to band k and drops a record whose
clipped footprint is empty. A band whose two bins are both empty is not gridded, but its band
header is still sent to the FFT with exponent 0 and an empty touched-row mask.

The scheduler reads the bins through SDRAM port 1 and broadcasts one record per cycle to the
sixteen lane FIFOs. Each lane has its own registered copy of the record. A lane FIFO holds 32
records in distributed RAM, and the scheduler stops at 28 queued records, because four records
can still be in flight. The depth is derived under Sizes and margins. The FIFO stays in
distributed RAM, because two EBRs per lane put the lanes' heads 10 ns of routing from their
block RAM rows in the whole design. The records of one bin are
sent in bin order, which is the arrival order. With saturation the order of updates to one cell
matters, and this is the order the model uses. Without saturation the integer sums do not depend
on order.

The scheduler waits for the lane pipelines to drain before each scan and keeps a guard of four
cycles after every lane command. After the last band of a dump it frees the region
(``region_free_valid``). After reset and after an abandoned dump it clears both bank halves and
the outbox of every lane before it takes the next dump, because only the move clears a half. The
clear takes 1,024 cycles (|lane_clear_us_83|).

.. list-table:: Gridder control ports of ``grid_top``
   :header-rows: 1
   :widths: 24 10 66

   * - Signal
     - Dir
     - Function
   * - ``binned_valid``, ``binned_ready``, ``binned_region``, ``binned_seq``
     - in, out
     - dump hand-off from the ingest
   * - ``dir_addr``, ``dir_data``
     - out, in
     - bin directory read, {region, channel, band} to {count[17:0], head[14:0]}, one cycle
   * - ``region_free_valid``, ``region_free_region``
     - out
     - region returned to the ingest after the dump or an abort
   * - ``grid_abort``
     - in
     - abandons the dump being gridded, flushes the lanes and the readout
   * - ``grid_aborted``
     - out
     - one-cycle pulse when a dump has been abandoned
   * - ``cfg_we``, ``cfg_addr``, ``cfg_data``, ``cfg_refused``
     - in, out
     - kernel entry at ``cfg_addr`` 0 to 1023, channel shift at 0x400 + c
   * - ``bs_seq``
     - out
     - sequence number of the dump on the band stream

The scheduler abandons a dump at once when port 1 stops being ready (``sys_clk`` reset). The core
pulses ``grid_abort`` when a dump's gridding has run for ``GRID_LIMIT_US`` (reason 9, see Latency).
The abandon flushes the whole band queue, which can still hold bands of earlier dumps, so the
scheduler keeps the request until every band that was queued or being read out when it took the
dump has gone to the FFT. The dump goes on being gridded in between. A dump that finishes before
then is returned as usual, and the request is cleared. A kernel write is refused while
the gridder holds a dump, has one waiting, or is reading out. It is taken while the lanes are
cleared, because the clear does not read the kernel table.

Gridder lanes
=============

Lane (x mod 4) + 4 (y mod 4) owns every cell in column x and row y with those residues, so a 4 by 4
window touches each lane once. A 7 by 7 footprint gives one lane 1 cell, six lanes 2 cells and nine
lanes 4 cells. A lane pops a record that gives it no cells without spending a cycle.

Arithmetic
----------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Quantity
     - Rule
   * - Kernel table
     - 1024 x 18-bit signed Q1.16, entry t * 128 + f for tap t = 0 to 6 (offset t - 3) and phase
       f = 0 to 127, entries 896 to 1023 are 0
   * - Kernel phase
     - d = C - (c0 << 7) in -64 to 63, f = d + 64, column of tap t = c0 + t - 3, the same for rows
   * - Weight
     - w = sat_18((Ku Kv + 2^15) >>> 16), Q1.16
   * - Term
     - (re w + 2^(k-1)) >>> k and (im w + 2^(k-1)) >>> k, with k = k_c = 10 + s_c
   * - Accumulator
     - 24-bit per part, sat_24 on every add, a saturation sets the channel's ``grid_sat``
   * - Bank address
     - {half, rho[4:2], x[7:2]}, with rho = (y - 16 - 32k) mod 256 the row within band k

The kernel is a sinc of width 0.8 cells with a Gaussian window of width 2 cells and a cosine
window that is exactly zero at the footprint edge of 3.5 cells, normalised to unit area. The
committed table ``model/tables/kernel.hex`` is generated by ``python3 -m model.kernel``.

The channel shift s_c (4 bits) is a double-banked register per channel. For every baseline of the
layout that passes the range flag, the model sums the largest possible term (32767 abs(w) +
2^(k-1)) >> k over every tap of the direct and conjugate footprint of each cell, and s_c is the
smallest value in 0 to 15 for which no cell exceeds 2^23 - 1. On the dense-core layout this gives 8
for channel 0, 7 for 1 to 4, 6 for 5 to 8, 5 for 9 to 15, 4 for 16 to 28 and 3 for 29 to 31. The
east-west line needs 8 to 11, because its baselines crowd a strip a few cells high. With 3 bits its
densest cell at 50 MHz would reach 14.3 times the accumulator range, and the dense core 1.4 times.
The fourth bit adds one level to the lane's product shifter (a shift of 9 to 24), and the lane
still reaches 114.4 to 119.3 MHz out of context. A channel whose accumulator still saturates is
imaged with ``grid_sat`` set, and its pixels are not compared.

Read-modify-write
-----------------

Each lane reads its two kernel taps from its own kernel table (one EBR, both ports), forms the
weight and the two terms in three multipliers and adds them to its bank. The bank is three EBR as
1,024 words of 54 bits, which holds two halves of 512 cells of 48 bits. One half accumulates while
the other is scanned and moved.

The pipeline has four stages: read issue, EBR output register, add and write. A read compares its
address, half bit included, with the last three writes and takes the newest match, so updates to
one cell on consecutive cycles never stall and never lose a term. A scan never supplies a forwarded
value, and the zero that a move writes is forwarded like any other write.

Band scan and outbox
--------------------

When a band is complete, every lane scans its half for the largest abs(re) or abs(im). The OR of the
sixteen lane maxima has the same bit length as the band peak M_b, and gives the band exponent e_b,
the smallest e in 0 to 7 with M_b < 2^(16 + e). The exponent is fixed before any cell leaves. The
lanes then move the half into their outbox (one EBR as 512 words of 36 bits) with read-and-clear
operations through the same pipeline, scaled to sat_18((cell + 2^(e_b - 1)) >>> e_b) per part (no
rounding term when e_b = 0). The move leaves the half at zero. Scan and move take 527 lane cycles
each, 512 cells and the scheduler's drain wait and guards.

Each lane keeps a touched bit per row. A row is touched when a footprint row of any record sent to
the band falls in it, whatever the weight. Every band, gridded or not, is preceded on the band
stream by a header with its 32-bit touched-row mask, and the header of band 7 carries the
channel's ``grid_sat``. The readout then sends the touched rows in increasing row order at one
cell per cycle. It steps through the row mask one row per cycle, which costs at most 32 cycles a
band, and it is idle while a move fills the outbox, so a fully touched band occupies the outbox for
about 8,700 cycles instead of 8,192.

FFT, transpose buffer and image
===============================

One 256-point radix-2^2 single-path delay feedback pipeline takes one complex 18-bit sample per
cycle and serves both passes. A new row frame is admitted only at a frame boundary, and row frames
win over column frames there, so the lanes never wait long for an outbox.

The band stream enters ``fft_top`` through a two-entry register slice, so ``bs_ready`` is a
flip-flop output and every band field is held with its own word. ``bs_ready`` is low while
``core_rst`` is asserted and in the first cycle after it ends. The transform takes its samples from
a four-entry queue and decides each advance one cycle ahead, so its enable is a register output. A
sample reaches the first butterfly two cycles after the queue accepts it. When the queue is empty at
a frame boundary for 16 cycles while frames are still in the pipeline, a zero frame is pushed
through to flush them, and the queue holds new samples back until that frame has entered.

Arithmetic
----------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Quantity
     - Rule
   * - Transform
     - X[k] = sum x[n] exp(-2 pi i n k / 256), eight radix-2 stages, decimation in frequency,
       18 bits per part between stages, output position P holds bin bitrev8(P)
   * - Twiddle
     - W^e = C[e] - j S[e] with C[e] = floor(65536 cos(2 pi e / 256) + 0.5) and S the same for
       sin, applied after stages 2, 4 and 6, product per part rounded by 2^15 >>> 16 and sat_18
   * - Stage output
     - sat_18((butterfly + 1) >>> 1) when sh_i = 1, sat_18(butterfly) when sh_i = 0
   * - Row pass
     - sh_i = 1 in all eight stages, f_y = smallest f with max(abs(re), abs(im)) < 2^(15 + f)
       over the row, stored value w_y = sat_16((out + half) >>> f_y), row exponent X_y = e_b + f_y
       (4 bits)
   * - Row maximum
     - M_y = max over k of abs(re16) + abs(im16) of the stored words (17 bits)
   * - Column alignment
     - X = max X_y over touched rows, a_y = ((w_y << 1) + half) >>> (X - X_y) per part, 18-bit,
       no rounding term when X = X_y
   * - Column bound
     - B = sum over touched rows of ((M_y << 1) >> (X - X_y)) without rounding (26 bits)
   * - Column schedule
     - S = max(0, bitlen(B) - 17), stages 1 to S shift and the others do not
   * - Correction
     - t = sat_18((r c[p] + 2^13) >>> 14), z = (t c[q] + 2^13) >>> 14 with c in 18-bit Q3.14, r
       the real part of the column result, p the image column and q the image row
   * - Image pixel
     - sat_16((z + half) >>> k_img), k_img = max(0, bitlen(B >> S) + H - 15), H =
       ``CORR_HEADROOM``
   * - Image exponent
     - E = (k_c - 16) + X + 8 - 1 + S + k_img, so pixel x 2^E is the value in record units times
       kernel weight. The header carries 127 when E is larger. Every pixel of such an image is 0,
       because k_img is then at least 88.
   * - Pixel order
     - row-pass bin k goes to image column p = k xor 128, column-pass bin k to image row q = k
       xor 128

The butterfly pairing, the -j rotations of stages 2, 4, 6 and 8 and the twiddle exponents of each
stream position follow the FFT algorithm section of ``model/README.rst``, which the RTL twiddle
tables and the model share. A channel with no touched row has X = B = S = 0 and an all-zero image.
The column pass of ``fft_top`` computes X + 7 + S + k_img from the whole of H, and the core adds the
term s_c - 6 of the channel from the dump's shift snapshot and limits the sum to 127. The column
pass shifts the pixels by 22 at most, which changes no pixel, because z lies within 2^20 and every
pixel rounds to 0 from a shift of 21.

The correction table c has 256 entries indexed by image coordinate. It holds the inverse of the
kernel transform at (p - 128)/256 cycles per cell, multiplied by (-1)^p, and scaled so that its
largest magnitude is exactly 1.0 (16,384). Every entry must satisfy abs(c) <= 16384, so t never
saturates and ``CORR_HEADROOM`` is 0 with the committed table ``model/tables/correction.hex``.
Because B bounds every column result before the column pass starts, the column scaling and the
image exponent are both fixed in advance, and a bright source on a dense core keeps its dynamic
range instead of being scaled for the worst-case FFT growth.

Saturation flags
----------------

``grid_sat`` is set by any saturating accumulator add of the channel. ``fft_sat`` is set when a
value on the way from the outbox to the image was clamped by more than the one step that the
scaling leaves for rounding, so that at least one pixel is not defined. It is set on exactly the
conditions below and on no other. Each condition is tested on the value after the rounding and
before the clamp, on both parts (re and im) where the value is complex, in every row transform and
every column transform of the channel and for all 65,536 pixels.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Stage
     - Value tested
     - ``fft_sat`` set when
   * - Butterfly, stages 1 to 8 of both passes
     - (butterfly + 1) >>> 1 when sh_i = 1, the butterfly when sh_i = 0
     - value > 131071 or value < -131071
   * - Twiddle, after stages 2, 4 and 6 of both passes
     - (product + 2^15) >>> 16
     - value > 131071 or value < -131071
   * - Correction
     - (r c[p] + 2^13) >>> 14, before t is formed
     - value > 131071 or value < -131071
   * - Image pixel
     - (z + half) >>> k_img
     - value > 32768 or value < -32768

The row normalization never sets ``fft_sat``. The row shift f_y keeps its rounded value between
-32768 and 32768, so the clamp to 32767 or -32767 moves a stored word by one at most. A pixel that
rounds to exactly 32768 or -32768 is clamped the same way without the flag. The column alignment
cannot overflow, and the second correction product is not clamped. A zero frame that flushes the
transform never sets the flag.

Transpose and row-pass layout
-----------------------------

The row pass writes into a transpose buffer of two groups of eight rows (8 x 256 x 32 bits each,
in 8 EBR). Each column k of a group g = y >> 3 leaves as one full burst at burst address
(20480 << 6) + 8192 c + 32 k + g, with word {im16, re16} (re low) for rows 8g to 8g + 7. A group
with no touched row is not written, and its rows are zero for the column pass. Untouched rows in a
written group are written as zero. The row pass keeps its exponents, maxima and flags in two channel
sets. A set is returned to the row pass once the column pass has fetched the last column of its
channel, so the rows of channel c + 2 wait for that point in the column pass of channel c.

The column pass reads up to 32 bursts per column, inserts zeros for every group that was not
written, aligns the rows by their exponents, transforms, keeps the real part, applies the
correction and writes the image through port 4. Image d of channel c is stored column by column from
burst address (24576 << 6) + 131072 d + 4096 c + 16 p, with pixels q and q + 1 in one word (q low).
The image buffer d is the number of the dump's staging region. Once the last burst of an image has
returned ``wdone``, the column pass offers the image on the ``image_valid`` handshake with its
channel, buffer, exponent and flags, and it starts the next channel only after the image has been
taken.

The column pass takes the channel sets in the order in which the row pass opened them. In normal
operation this alternates between the two sets, and after an abandoned dump it keeps a cancelled set
from holding up the next dump.

Abandoning a dump
-----------------

The core abandons the FFT work of a dump with a one-cycle pulse on ``abort`` when it drops the dump
with reason 9.

.. list-table:: Abort ports of ``fft_top``
   :header-rows: 1
   :widths: 20 10 70

   * - Signal
     - Dir
     - Function
   * - ``abort``
     - in
     - one-cycle pulse that abandons the dump named by ``abort_seq``
   * - ``abort_seq``
     - in
     - sequence number of the dump as the band stream carries it, sampled with ``abort``
   * - ``abort_busy``
     - out
     - register, high from the cycle after ``abort`` until the abort is complete

An image of the dump whose column pass has started by the cycle of ``abort`` is finished and offered
whole. It is the only image of the dump that can be offered after ``abort``, and it is offered while
``abort_busy`` is high. Every other channel of the dump is dropped wherever it is:

* Band words of the dump that arrive from the cycle after ``abort`` are taken and discarded at the
  slice. The sequence number is kept until the next ``abort`` or ``core_rst``, so late words are
  discarded as well.
* A band that the row pass is receiving is cancelled. Its open row is padded to 256 samples because
  the transform takes whole frames only, and its half of the transpose buffer is closed and written
  out as usual.
* Each channel set of the dump is marked cancelled in the third cycle after ``abort``. The column
  pass hands a cancelled set back without reading it, and it starts no set in the three cycles after
  ``abort`` while the marks settle.

Channels of older dumps are imaged normally. ``abort_busy`` falls once the column pass has been idle
at least once since ``abort`` and no cancelled set is left. After that the FFT offers no image of
the dump, and the next dump is taken with no reset.

You must not pulse ``abort`` while ``abort_busy`` is high, so the core holds a second abort until
``abort_busy`` is low. ``abort_busy`` stays high for at most the column passes of two images and the
write of one transpose half. That case arises when the column pass is on an image of an older dump
and the other set holds the next channel of the same dump. The abort smoke test
(``make fft-abort-smoke``) requires it to fall within 300,000 cycles.

SDRAM ports down
----------------

A ``sys_clk`` reset alone drops ``port_ready`` of ports 2, 3 and 4 and discards the requests that
they had accepted, so no ``wdone`` or read data comes back for them. ``fft_top`` therefore holds its
own logic in reset from the cycle after any of the three ports goes down until all three are ready
again, and ``bs_ready`` is low in the first cycle after, as after ``core_rst``. The row pass, the
transform, the column pass and the image write are dropped, and ``image_valid`` falls even in the
middle of an offer. Band words taken in the cycle in which a port goes down and in the next cycle
are lost with the rest.

When the ports are ready again, the FFT discards band words up to the next header of band 0 of
channel 0, which starts the next dump, so a dump cut by the reset is never imaged in part. The
gridder abandons the dump it grids for the same reason, and the core counts every image that was not
yet taken as lost.

Image output
------------

The image output reads a finished image through SDRAM port 5 and sends it as 128 frames of two
columns each (|image_frame_wire| each on the wire). It fetches a frame (1,024 bytes, 32 bursts)
into one half of its frame buffer while the other half is sent. While every fetch keeps up with the
wire, an image takes |image_send_ms| on the wire plus the fetch of its first frame, which comes
first and takes at least |image_first_fetch_us|. Under SDRAM load a frame waits for its fetch, and
the Arbitration section gives the fetch time at the row-pass peak. The header takes
the calibration bank and the low 48 bits of the timestamp of the image's dump from the core's table
of dump starts. The image output keeps the upper 16 bits of the timestamp of every dump start in a
table of four entries, indexed by the low two bits of the sequence number, which has no reset so
that it outlives a ``sys_clk`` reset. An image, and a status frame that the dump record forms from
its own fields (every frame but those of engine drops), takes its upper 16 bits from the entry whose
sequence number matches, and 0 when none matches. The core holds a binned dump back while its image
buffer still has images to come from the FFT or to be sent. An image counts as sent, and the next
image starts, only in the cycle in which the MAC passes the last byte of the image's last frame to
the pins.

SDRAM controllers and arbiter
=============================

Each controller drives one 32 MiB SDR SDRAM (4 banks, 4,096 rows of 512 words of 32 bits) at
125 MHz with CAS latency 3 and bursts of 8 words. The device timing is assumed from a typical
166 MHz-grade 256 Mb part until the board's part is chosen, and ``rtl/sdram/README.md`` lists it
with a refresh every 1,861 cycles. The clock pin is driven by an ODDRX1F from ``sdram_forward_clk``,
inverted, so commands see about half a period of setup and hold. Every register at a pin sits in
its I/O cell on ``sys_clk`` and loads from a fabric register of its own (the pin stage) with no
logic between, so the route from the controller to the pin has a whole cycle. The DQ input
registers capture the read data, and a fabric register takes it on the next edge, which gives a
read latency of 5 cycles from the READ at the pins (``READ_LATENCY``) and 6 cycles from the pin
stage.

A burst address a[20:0] counts 32-byte bursts over 64 MiB. The block number is a[20:6], the device
is block[0], the bank is block[2:1], the row is block[14:3] and the column is {a[5:0], 3'b000}, so
consecutive blocks alternate between the devices and rotate through the banks.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Region
     - Blocks
     - Size
   * - Staging region 0
     - 0 to 10239
     - 20 MiB
   * - Staging region 1
     - 10240 to 20479
     - 20 MiB
   * - Row-pass output
     - 20480 to 24575
     - 32 channels x 256 KiB
   * - Images
     - 24576 to 28671
     - 2 buffers x 32 x 128 KiB
   * - Spare
     - 28672 to 32767
     - 8 MiB

Client ports
------------

The six client ports are: 0 ingest write, 1 scheduler read, 2 row-pass write, 3 column-pass read,
4 image write (all ``core_clk``) and 5 image output read (``sys_clk``). A write request is offered
to the arbiter only when all 8 of its words have crossed into ``sys_clk``. A read request is
offered only when the port's read FIFO has room for its 8 words beyond the space already reserved,
so the read FIFO never overflows. A port sends its reads to one device at a time, so read data comes
back in request order without a reorder buffer. ``wdone`` pulses once per write burst when its
WRITE command has been issued. ``port_ready`` is low while the port or the controllers are in reset,
initialising or flushing.

Arbitration
-----------

Ports 0 and 2 form the urgent class, because a stall on either costs time that nothing gives back.
Port 0 carries the line-rate staging write (|mbs_staging_write_264| MB/s at 264 antennas), which
cannot pause the correlator. Port 2 writes the row pass in peaks. The FFT fills a group of eight
rows (2,048 words) in 2,048 core cycles (|row_group_us_83|) while the previous group of 8 KiB is
written, which is |mbs_fft_rows_83| MB/s. As one of five busy ordinary ports it would get
(700 - |mbs_staging_write_264|) / 5 = |mbs_ordinary_share| MB/s, so a group would take
|row_group_share_us| and hold the lanes for |row_group_held_us_83| more, which over 32 groups of 32
channels can add |row_group_dump_ms_83| to a dump. At the row-pass peak the urgent class takes
|mbs_staging_write_264| + |mbs_fft_rows_83| = |mbs_urgent_peak_83| MB/s, and the four ordinary ports
share the remaining |mbs_ordinary_left_83| MB/s at |mbs_ordinary_each_83| MB/s each. An image frame
fetch then takes |frame_fetch_us_83|, within the |frame_period_us| per frame that 4,096 frames per
period allow.

For each device the arbiter applies these rules:

1. An urgent port is served before an ordinary port, except that after 4 consecutive urgent grants
   made while an ordinary port was waiting, the next grant goes to an ordinary port. An ordinary
   port therefore gets at least 1 grant of every 5.
2. Within a class, a request in another bank than the device's last request, or in the same row,
   is preferred.
3. Ties are broken round robin from the port after the last grant of the same class. A grant of the
   other class leaves the round robin of a class where it was, so that urgent grants between
   ordinary ones do not hand every ordinary tie to the ordinary port numbered after them.

Refresh is issued by each controller between bursts and delays every port alike.

Resets of the SDRAM side
------------------------

A ``sys_clk`` reset drops ``port_ready``, ``req_ready`` and ``wdata_ready`` of every port at once,
clears the client side of each read FIFO and ``wdone`` count, and runs the power-up sequence of
both devices again. A reset of a client clock makes its port flush before it reports ready again.
Every write that the port had accepted is issued, and a word that the client had not yet given is
written as a filler word masked with DQM, so no word of the next dump can complete a burst of the
old one. Reads still queued are dropped and their data discarded. No stale read word or ``wdone``
reaches the client after either reset.

Control
=======

Control holds the counters, the PPS time, the link state, the PHY management and the reboot. The
PPS input is synchronized into ``sys_clk``. Each rising edge increments the PPS seconds counter and
restarts the sub-second counter, which counts ``sys_clk`` cycles. The edge reaches the counters 4 to
5 cycles after the pin, so the sub-second counter restarts at 4 and reads the whole cycles since the
pin edge. Before the first edge it counts from the ``sys_clk`` reset. A write of ``CONTROL.REBOOT``
holds ``programn_out`` low for exactly 1,025 ``sys_clk`` cycles. The pin falls two cycles after the
bridge raises ``reboot``, because the pin register loads from the sign bit of the reboot timer with
no logic between them.

Link recovery
-------------

A link is up while its PHY is out of reset, its receive clock runs and its RGMII in-band status
(RXD[0] between frames) reports link up, so the PHY must send in-band status. A watchdog in
``sys_clk`` sees the top bit of a 3-bit counter of the receive domain toggle every 4 receive cycles
and calls the clock stopped after 127 ``sys_clk`` cycles without a toggle. The link state from the
receive domain is kept through a receive reset. When the correlator link goes down the packet
engine aborts the current dump (reason 2), and the next dump that arrives is processed normally
without a reset. The loss is acted on at the packet engine's next frame boundary, which can lag the
wire by the frames in the receive FIFO. Packets of the lost dump that are still in the FIFO are
then counted in ``PACKETS_DROPPED``. An incomplete dump is dropped in the same way when the next
dump starts (reason 1). Every drop sends a status frame and increments the dropped counter.

Field update
------------

The flash is a 128 Mbit SPI flash laid out as ``ecpmulti --golden`` writes it. The update slot is
the primary image at address 0, the golden image starts at 0x400000, and the jump table that sends
a failed load to the golden image is in the last sector. The interface document gives the layout
and the protected sectors. You write the update slot through the flash window, read it back, and
write ``CONTROL.REBOOT``, which drives ``programn_out`` low. If the slot is erased or corrupt when
the device loads, the jump table makes it load the golden image. ``make eth-flash-image`` builds
the flash image with ``ecpmulti`` and checks its layout against the protected sectors of the
controller. The installed ``ecpmulti`` needs a second input with ``--golden``, so the target also
places a spare copy of the update image at 0x800000.

The flash controller (``flash_ctrl``) sits beside the register bridge and takes one request at a
time. It drives the flash in SPI mode 0 at ``sys_clk``/4 (31.25 MHz), with its clock through
``USRMCLK``, and holds ``flash_wp_n`` and ``flash_hold_n`` high.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Access
     - Command sequence
   * - Read of the flash window
     - READ (0x03) with a 24-bit address, four bytes, first byte in bits 31:24
   * - Write of the flash window
     - WREN (0x06), then PAGE PROGRAM (0x02) of four bytes
   * - Write of ``FLASH_ERASE``
     - WREN (0x06), then SECTOR ERASE (0xD8) of the 64 KiB sector

Chip select stays high for at least 8 cycles between commands. A program or erase is answered done
once its command has been sent, and the controller then reads the status register (0x05), at least
64 cycles apart, until the write-in-progress bit clears. Until then ``STATUS`` bit 4 reads 1 and
every flash access is answered busy. The controller leaves every reset in this poll with bit 4 set,
because a program or erase that the flash began before the reset is still running. A program or
erase of a protected address is refused without a command on the bus. MISO is sampled as the clock
falls, a full bit after the flash drove it, because the clock path through ``USRMCLK`` is long.

Sizes and margins
=================

The figures in this section are computed by ``scripts/budget.py`` from the dense-core layout in
``tests/cases/`` and 32 channels spread evenly from 50 to 350 MHz. The layout holds 264 antennas,
and its first 256 are the 256-antenna station. The other eight sit evenly on the 20 m edge. ``make
doc-check`` recomputes the figures and fails when one here differs. To budget another station or
clock, run ``python3 scripts/budget.py --antennas N --core-mhz F``.

Dump
----

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Per dump
     - 256 antennas
     - 264 antennas
   * - Baselines
     - |baselines_256|
     - |baselines_264|
   * - Packets (baselines in the last)
     - |packets_256| (|last_baselines_256|)
     - |packets_264| (|last_baselines_264|)
   * - Sample data
     - |payload_rate_256|
     - |payload_rate_264|
   * - Correlator link, on the wire
     - |corr_link_rate_256|
     - |corr_link_rate_264|
   * - Records
     - |records_256|
     - |records_264|
   * - Gridded visibilities with their conjugates
     - |gridded_vis_256|
     - |gridded_vis_264|
   * - Accumulates
     - |accumulate_rate_256|
     - |accumulate_rate_264|

A full packet takes |corr_frame_wire| on the wire. The lanes can do |lane_capacity_83| accumulates
at 83.33 MHz, and the core has |core_cycles_dump_83| cycles per dump. The images leave at
|image_rate| of pixels, |host_link_rate| with headers.

Counts and widths
-----------------

Every count, index, address and byte total is sized from its maximum at 264 antennas. At 256
antennas the baseline count is 128 under 2^15, so each quantity that is the baseline count times a
power of two sat just under a power of two, and crosses it at 264 antennas. A 15-bit baseline index,
for example, would wrap baseline 32,768 (antennas 201 and 207) to baseline 0 (antennas 0 and 1)
and image 1,948 baselines with the wrong gains, positions and flags, with nothing to catch it. The
table lists every count, index and address in the units between the packet engine and the status
path, with its width in release 1.0 and in release 1.1. Quantities of the grid, the bands, the
lanes and the FFT do not depend on the antenna count and are left out. Note that no counter holds
the per-dump totals of visibilities, reads or staging bytes, so they cannot wrap.

.. list-table::
   :header-rows: 1
   :widths: 24 34 14 14 14

   * - Quantity
     - Unit and signals
     - Maximum at 264
     - Bits, 1.0
     - Bits, 1.1
   * - Baseline index
     - packet engine: first-baseline field, ``next_baseline``, row start table (512 x 16 in one
       EBR) and ``setup_start``, ``index_times_five``, which is now the target of the row compare
     - 34,715
     - 15 in the row table and its compare, 16 in the fields
     - 16, changed
   * - Baselines of the layout
     - packet engine: ``divide_bits``
     - 34,716
     - 15
     - 16, changed
   * - Antenna index p, q
     - packet engine: ``p_index``, ``q_index``, ``next_p``, ``next_q``, ``search_p``,
       ``search_try``, ``search_start``, ``try_start``, ``locate_p``, ``locate_q``,
       ``setup_row``, row table address, the one-hot search step ``search_bit``. Sample beat.
       Ingest tables: read addresses, ``loop_row``, ``loop_write_row``
     - 263
     - 8
     - 9, changed
   * - Antenna count
     - bridge: ``ANTENNA_COUNT``. Packet engine: ``antennas``, ``setup_count``, ``active_count``,
       ``last_q``, ``search_limit``
     - 264
     - 9
     - 9
   * - Antenna count in the header
     - packet engine: ``version1_antennas``, ``version2_antennas``
     - 256 in version 1, 264 in version 2
     - 8
     - 8 and 16, changed
   * - Packet index, packets per dump
     - packet engine: header fields, ``received``, ``packet_total``, ``packet_last_index``,
       ``quotient``
     - 6,943 and 6,944
     - 16 in the fields, 13 in the counters
     - unchanged
   * - Received bitmap address
     - packet engine: half and word (packet index / 16), and ``clear_pair`` for the clear
     - half 1, word 433
     - 10
     - 10, and 9 for a pair of words
   * - Gain entry, 4 ant + 2 pol + part
     - ingest configuration: ``table_index``, the index of the config op, whose word and FIFO grow
       from 46 to 47 bits
     - 1,055
     - 10
     - 11, changed
   * - Position entry, 2 ant + axis
     - ingest configuration: ``table_index``
     - 527
     - 9
     - 10, changed
   * - Antenna mask word
     - ingest configuration: ``table_index``
     - 8
     - 3
     - 4, changed
   * - Gain and position table row, bank and antenna
     - ingest tables: write address, read addresses of p and q
     - bank 1, antenna 263
     - 9 (256 rows a bank)
     - 10 (264 rows a bank), changed
   * - Rows of a bank copy
     - ingest tables: ``loop_count``, ``loop_index``
     - 264
     - 9
     - 9
   * - Records of one bin
     - binner: bin state and directory count. Scheduler: ``dir_data[32:15]``, ``bin_count``,
       ``walk_left``
     - 34,716
     - 18
     - 18
   * - Records left in a block
     - scheduler: ``walk_in_block``
     - 255
     - 8
     - 8
   * - Block number
     - binner: ``free_pointer``, head, current block, link. Scheduler: ``walk_block``,
       ``link_block``
     - 20,479
     - 15
     - 15
   * - Blocks left in a region
     - binner: ``blocks_left``, of which the worst dump uses 8,969
     - 10,240
     - 15
     - 15
   * - Burst address
     - binner, scheduler, SDRAM ports
     - 2^21 - 1
     - 21
     - 21
   * - Bursts queued and completed
     - binner: ``enqueue_count``, ``done_count``, ``region_mark``, compared only as differences,
       which the queue (257) and port 0 (64) bound
     - 574,016 a dump, differences of 321
     - 16
     - 16
   * - Records, samples, flags and bursts since reset
     - ingest: ``count_records``, ``count_samples``, ``count_flagged``, ``count_bursts``, which
       wrap
     - |records_264| records and |gridded_vis_264| samples a dump
     - 32
     - 32
   * - Direct and conjugate visibilities of one channel
     - scheduler: counted only per bin (``walk_left``)
     - |channel_vis_264|
     - 18 per bin
     - 18 per bin
   * - Records read in a dump, worst case
     - scheduler: no counter, bins are walked by ``walk_left``
     - |reads_worst_264|
     - none
     - none
   * - Staging bytes in a dump, worst case
     - binner: counted in blocks (``blocks_left``)
     - |staging_bytes_worst_264|
     - none
     - none
   * - Images of a dump expected and queued
     - core: ``images_expected``, ``images_queued``
     - 32
     - 6
     - 6
   * - Dump sequence number
     - packet engine, ingest, core, image output
     - 2^32 - 1
     - 32
     - 32
   * - Register counters
     - bridge and control, ``REQUESTS_DROPPED`` new
     - wrap at 2^32
     - 32
     - 32
   * - Grid limit and its timers
     - core: ``grid_limit``, and the timers ``wait_us``, ``age_us``, ``grid_us``, which count
       to one above the limit
     - 1,048,575 and 1,048,576
     - 20
     - 20 and 21, changed

Lane cycles and FIFO depth
--------------------------

A record costs each lane as many cycles as it has cells in that lane. With perfect balance the
lanes need |cycles_balanced_256| cycles per dump at 256 antennas and |cycles_balanced_264| at 264.
In a band, the lanes run ahead of one another only as far as the FIFOs allow, so the FIFO depth
decides how close the band comes to its busiest lane's total. The broadcast and FIFO recurrence
over every band of the layout gives these lane cycles per dump:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Lane FIFO depth
     - 256 antennas
     - Over unbounded
     - 264 antennas
     - Over unbounded
   * - 1
     - |fifo_1_256|
     - |fifo_1_over_256|
     - |fifo_1_264|
     - |fifo_1_over_264|
   * - 2
     - |fifo_2_256|
     - |fifo_2_over_256|
     - |fifo_2_264|
     - |fifo_2_over_264|
   * - 4
     - |fifo_4_256|
     - |fifo_4_over_256|
     - |fifo_4_264|
     - |fifo_4_over_264|
   * - 8
     - |fifo_8_256|
     - |fifo_8_over_256|
     - |fifo_8_264|
     - |fifo_8_over_264|
   * - 16
     - |fifo_16_256|
     - |fifo_16_over_256|
     - |fifo_16_264|
     - |fifo_16_over_264|
   * - 32
     - |fifo_32_256|
     - |fifo_32_over_256|
     - |fifo_32_264|
     - |fifo_32_over_264|
   * - 64
     - |fifo_64_256|
     - |fifo_64_over_256|
     - |fifo_64_264|
     - |fifo_64_over_264|
   * - unbounded
     - |fifo_unbounded_256|
     -
     - |fifo_unbounded_264|
     -

A depth of 32 is the smallest power of two that loses less than 1 % at both station sizes, and its
remaining loss against perfect balance is |imbalance_264| at 264 antennas, most of it from band
splits and uneven bands.

Chained dump
------------

Each gridded band costs its lane time, then 527 cycles of scan and 527 of move. The move waits
for the outbox, which empties when the FFT has read the band's touched rows (256 cycles each). The
lanes meanwhile grid the next band into the other half, so a band's readout overlaps the gridding
of the next two, and a channel costs close to the larger of its lane work and its readout. The
budget chains every band of the dump through the lanes, the outbox and the FFT, and the column
passes fill the FFT's gaps after each channel's rows. The image of a channel leaves after its
column pass, in channel order, at 1 Gb/s. The chain leaves out pipeline latencies of a few tens of
cycles per band and assumes that the SDRAM never stalls the lanes or the FFT. The layout grids
|layout_gridded_bands_264| of 256 bands at 264 antennas, and the FFT columns take |fft_columns|
cycles a dump.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Core cycles per dump
     - 256 antennas
     - 264 antennas
   * - Lanes, realistic (FIFO depth 32)
     - |lanes_realistic_256|
     - |lanes_realistic_264|
   * - Lanes, worst alignment
     - |lanes_worst_256|
     - |lanes_worst_264|
   * - FFT rows, touched rows only
     - |fft_rows_256|
     - |fft_rows_264|

Worst alignment puts every footprint on the same lane residues, so every record costs its busiest
lane: 4 cycles, or 6 when a band edge splits the footprint into 1 and 6 or 2 and 5 rows (3 and 4
rows cost 4). On the 264-antenna layout this is |cycles_busiest_264| of lane time
(|busiest_mean_264| cycles per visibility) before scan and move. Note that this is a bound, not a
reachable case. The footprints of a dump can share residues only when every u and v is a multiple
of four cells, because the residues of three baselines that close a triangle add up. Then r0 is a
multiple of four, as are the band edges, so every split is 3 and 4 rows and the dump costs
|cycles_regular_264| at 264 antennas. Six cycles for every visibility would take |cycles_six_264|
and would overrun the period. If gridding ever overruns, the dump that finds no free staging region
is dropped with reason 5.

Core clock
----------

The gridding load sets the core clock. The table gives the chained dump against the period at the
75 MHz of release 1.0 and at the 83.33 MHz of release 1.1. The latency is the time from a dump's
last packet until its last image has left.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Case
     - 256 at 75 MHz
     - 264 at 75 MHz
     - 256 at 83.33 MHz
     - 264 at 83.33 MHz
   * - Lanes, realistic
     - |lanes_realistic_pct_256_75|
     - |lanes_realistic_pct_264_75|
     - |lanes_realistic_pct_256_83|
     - |lanes_realistic_pct_264_83|
   * - Lanes, worst alignment
     - |lanes_worst_pct_256_75|
     - |lanes_worst_pct_264_75|
     - |lanes_worst_pct_256_83|
     - |lanes_worst_pct_264_83|
   * - Lanes, regular layout
     - |regular_pct_256_75|
     - |regular_pct_264_75|
     - |regular_pct_256_83|
     - |regular_pct_264_83|
   * - Latency, realistic
     - |latency_realistic_256_75|
     - |latency_realistic_264_75|
     - |latency_realistic_256_83|
     - |latency_realistic_264_83|
   * - Latency, worst alignment
     - |latency_worst_256_75|
     - |latency_worst_264_75|
     - |latency_worst_256_83|
     - |latency_worst_264_83|

At 75 MHz a 264-antenna dump at worst alignment needs |lanes_worst_ms_264_75| of lane time, more
than the 125 ms period. The regular layout already took 118.3 ms of the period at 256 antennas
(``top-sim-worst`` on commit 5dce602, ``runs/top-sim.md``), and 6.4 % more visibilities would take
it past the period, so a regular station would lose dumps. Keeping the 3 % margin that release 1.0
had at 256 antennas needs |core_mhz_needed|. The PLL makes ``core_clk`` by dividing its 750 MHz VCO,
and the largest divider that reaches that clock is |core_divider|, which gives 83.33 MHz and
|core_cycles_dump_83| cycles a dump. The worst alignment at 264 antennas then takes
|lanes_worst_ms_264_83| (a margin of |margin_worst_264_83|) and a realistic dump
|lanes_realistic_ms_264_83|. The whole design of release 1.0 routed ``core_clk`` at 87.7 to 98.3 MHz
on four seeds, which is above 83.33 MHz already.

Latency
-------

Gridding starts when the last burst of the dump has completed, at most |drain_worst_us_83| after its
complete beat (Burst queue above). In every case the budget
covers, the predecessor's lanes have finished by then, so the last image leaves within the latency
figures above. If a dump that is BINNED waited one full period for its predecessor, the last image
would leave within |latency_bound_264_83| of the last packet at 264 antennas (one period of waiting
and the worst-alignment figure), against the specification's 250 ms. ``GRID_LIMIT_US`` (one period
at reset) bounds both waits. The core times them with separate timers, so neither limit depends on
the other.

A binned dump that the scheduler has not taken within ``GRID_LIMIT_US`` of the end of its binning
is dropped with reason 7, and its staging region is returned. Each staging region is timed from the
end of its own binning, whether the ingest offers its dump at once or first offers the older dump of
the other region.

A dump that has been gridded for ``GRID_LIMIT_US`` since the scheduler took it is abandoned and
dropped with reason 9, however far its gridding has got. The core then holds every image and waits
until no image is queued at the image output without having started to leave. It sends the reason
9 drop and pulses ``grid_abort`` and the FFT's ``abort`` in the same cycle. The FFT discards every
band of the dump from then on, and the scheduler flushes its work once the bands of earlier dumps
have left its queue, as the scheduler section describes. Images of the dump that had started to
leave are sent whole, no other image of it is sent, and the next dump is imaged with no reset. The
dump record holds the reason 9 word until an image of the dump that is leaving has left, so the
status frame follows that image's last frame.

Microsecond timers
------------------

The core counts microseconds that ``sys_clk`` measures. The ``sys_clk`` side toggles a level
(``us_level``) every 125 cycles, which is exactly 1 us. The level crosses into ``core_clk`` through
two flops (``sync_bit``), and each change of the synchronized level, in either direction, is one
microsecond to every timer of the core. This holds at any core clock, 75 MHz included.

A one-cycle pulse must not cross instead. The two clocks repeat a pattern every 24 ns, in which
three ``sys_clk`` cycles meet two ``core_clk`` edges, so one ``sys_clk`` cycle of the three holds no
core edge and a pulse in it is never sampled. Because 125 mod 3 = 2, successive pulses fall in each
of the three cycles in turn, one pulse in three would be lost, and every timer would run 1.5 times
long.

A timer starts at its event (the end of binning for reason 7, the hand-off to the scheduler for
reason 9) and counts level changes. The first change comes anywhere up to a microsecond after the
start, so it only ends a partial microsecond, and a limit of L = ``GRID_LIMIT_US`` is reached when
the count exceeds L. The timers count to 2^20 and stop there, so they need 21 bits. Both clocks
come from one VCO, so the changes are exactly 1 us apart in ``sys_clk`` time. The core sees each of
them as a one-cycle tick 3 to 5 core cycles after its toggle, because the first flop can miss a
change by a cycle, so the ticks are 1 us apart within 2 core cycles (T). The reason 9 count clears
at the hand-off and its decision comes two cycles after the count. The reason 7 count starts two
cycles after the binning ends and its decision comes three cycles after the count. Every drop of
reason 7 or 9 is therefore raised more than L us after its start, and at most (L + 1) us + 6T
after it for reason 9 and (L + 1) us + 9T for reason 7.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Latest drop after the start
     - 83.33 MHz
     - 75 MHz
   * - Reason 9
     - L + 1.072 us
     - L + 1.080 us
   * - Reason 7
     - L + 1.108 us
     - L + 1.120 us

Beyond that, a reason 9 abort waits only for an image queued at the image output to start, and its
status frame then waits for an image of the dump that is leaving.

SDRAM bandwidth
---------------

Per dump, with 1.25 copies and the link word of every block (256/255):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Stream
     - MB per dump, 256
     - MB/s, 256
     - MB per dump, 264
     - MB/s, 264
   * - Staging write, port 0
     - |mb_staging_write_256|
     - |mbs_staging_write_256|
     - |mb_staging_write_264|
     - |mbs_staging_write_264|
   * - Staging read, direct and conjugate, port 1
     - |mb_staging_read_256|
     - |mbs_staging_read_256|
     - |mb_staging_read_264|
     - |mbs_staging_read_264|
   * - Row-pass write, port 2
     - |mb_row_write_256|
     - |mbs_row_write_256|
     - |mb_row_write_264|
     - |mbs_row_write_264|
   * - Column-pass read, port 3
     - |mb_column_read_256|
     - |mbs_column_read_256|
     - |mb_column_read_264|
     - |mbs_column_read_264|
   * - Image write, port 4
     - |mb_image_write_256|
     - |mbs_image_write_256|
     - |mb_image_write_264|
     - |mbs_image_write_264|
   * - Image read, port 5
     - |mb_image_read_256|
     - |mbs_image_read_256|
     - |mb_image_read_264|
     - |mbs_image_read_264|
   * - Total
     - |mb_total_256|
     - |mbs_total_256|
     - |mb_total_264|
     - |mbs_total_264|

The average is |mbs_total_pct_256| and |mbs_total_pct_264| of the 700 MB/s that two controllers
give at 70 % efficiency. The staging write and the image read run at the link rates over the whole
period, and the other streams (|mb_window_256| and |mb_window_264| MB) fall inside the gridding
window. That window is never shorter than perfect lane balance, so the peak is bounded by the
traffic over that window.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Gridding window
     - 256 at 75 MHz
     - 264 at 75 MHz
     - 256 at 83.33 MHz
     - 264 at 83.33 MHz
   * - Shortest window (perfect balance)
     - |window_shortest_ms_256_75|
     - |window_shortest_ms_264_75|
     - |window_shortest_ms_256_83|
     - |window_shortest_ms_264_83|
   * - Peak, MB/s
     - |mbs_peak_256_75|
     - |mbs_peak_264_75|
     - |mbs_peak_256_83|
     - |mbs_peak_264_83|
   * - Peak against 700 MB/s
     - |mbs_peak_pct_256_75|
     - |mbs_peak_pct_264_75|
     - |mbs_peak_pct_256_83|
     - |mbs_peak_pct_264_83|
   * - Realistic window
     - |window_realistic_ms_256_75|
     - |window_realistic_ms_264_75|
     - |window_realistic_ms_256_83|
     - |window_realistic_ms_264_83|
   * - Peak on the realistic window, MB/s
     - |mbs_peak_realistic_256_75|
     - |mbs_peak_realistic_264_75|
     - |mbs_peak_realistic_256_83|
     - |mbs_peak_realistic_264_83|

The faster core shortens the window for both stations. A 256-antenna station on the 83.33 MHz image
is the SDRAM worst case, because its window shrinks more than its traffic, and its peak is
|mbs_peak_pct_256_83| of 700 MB/s and |mbs_peak_raw_pct_256_83| of the raw 1,000 MB/s. Skipped row
groups lower the row and column pass figures on sparse channels. If every record were in two bins,
the average would rise to |mbs_total_copies2_264| MB/s at 264 antennas.

Refresh and pointer chasing are inside the 700 MB/s. The 70 % efficiency comes from the SDRAM
smoke test, which ran with refresh every 1,861 cycles and measured 70.5 % with six streams that all
start in bank 0 of one device (``runs/ooc-sdram.md``). The link word of every block is part of the
staging streams above (the factor 256/255). The scheduler issues the reads of a bin's next block
only once the link word has returned, which delays port 1 by one read latency per 2 KiB block and
leaves those slots to the other ports.

While the FFT runs a column pass it reads and writes |mbs_fft_columns_83| MB/s, and during a row
pass it writes |mbs_fft_rows_83| MB/s. Together with a dense band's staging read this can exceed
700 MB/s for short stretches. The urgent class keeps ports 0 and 2 moving, and ports 1, 3, 4 and 5
absorb the stall, which the window figures above already average.

The requirements estimate |mbs_requirement| MB/s from four full and two half passes of 32-bit
cells per image (|mbs_req_passes| MB/s) and one staging write per record (|mbs_req_staging| MB/s)
at 256 antennas. This design has no grid write and grid read passes, because the row pass reads the
lanes directly, and it pays more for staging, because every record is written with its copies and
read twice. The external limit of 700 MB/s at 70 % efficiency is kept, and the figures above
replace the estimate.

SDRAM capacity
--------------

A staging region must hold every record with its copies, at 255 records per block, plus one partly
filled block per bin (256 blocks).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Case
     - 256 antennas
     - 264 antennas
   * - 1.25 copies (rows spread evenly)
     - |staging_uniform_256|
     - |staging_uniform_264|
   * - 2 copies (every record on a band edge)
     - |staging_worst_256|
     - |staging_worst_264|

Every case fits the 20 MiB region (10,240 blocks), so reason 6 cannot occur and remains as a
guard. Both regions, the row-pass output and both image buffers take 56 MiB of the 64 MiB.

Resources
---------

The whole design was placed and routed on four seeds, which give the same utilisation. The table
gives the cells of each block in the placed design of the committed seed beside the requirement
estimates, grouped the way the units are built. ``scripts/pnr/unit_cells.py`` attributes each cell
to a unit by its name, or by its neighbours where synthesis renamed it. The LUT figure counts
TRELLIS_COMB cells (LUT4 and carry halves), and the core glue between the units (5,446 of them,
with the dump records and the status path) is counted in the whole design only.

.. list-table::
   :header-rows: 1
   :widths: 34 22 11 11 11 11

   * - Block (run record)
     - LUT (estimate)
     - EBR
     - EBR est.
     - MULT18
     - MULT est.
   * - MACs, packet engine, bridge, image output, control
     - |res_eth_lut| (|req_eth_lut|)
     - |res_eth_ebr|
     - |req_eth_ebr|
     - |res_eth_mult|
     - |req_eth_mult|
   * - Ingest
     - |res_ingest_lut| (|req_ingest_lut|)
     - |res_ingest_ebr|
     - |req_ingest_ebr|
     - |res_ingest_mult|
     - |req_ingest_mult|
   * - Scheduler, 16 lanes, readout
     - |res_grid_lut| (|req_grid_lut|)
     - |res_grid_ebr|
     - |req_grid_ebr|
     - |res_grid_mult|
     - |req_grid_mult|
   * - FFT, transpose, correction, image write
     - |res_fft_lut| (|req_fft_lut|)
     - |res_fft_ebr|
     - |req_fft_ebr|
     - |res_fft_mult|
     - |req_fft_mult|
   * - SDRAM controllers and arbiter
     - |res_sdram_lut| (|req_sdram_lut|)
     - |res_sdram_ebr|
     - |req_sdram_ebr|
     - |res_sdram_mult|
     - |req_sdram_mult|
   * - Whole design
     - |res_total_lut| (|req_total_lut|)
     - |res_total_ebr|
     - |req_total_ebr|
     - |res_total_mult|
     - |req_total_mult|
   * - Share of the LFE5U-85F
     - |res_pct_lut| (|req_pct_lut|)
     - |res_pct_ebr|
     - |req_pct_ebr|
     - |res_pct_mult|
     - |req_pct_mult|

The whole-design LUT figure counts TRELLIS_COMB cells (LUT4 and carry halves). The placed design
also uses |res_total_ff| flip-flops and |res_total_io| I/O. The EBR and multiplier counts of the
units add up to those of the whole design. The Ethernet block contains the flash controller. Its
estimate adds the control row of the requirements, and that for the FFT adds the correction and
image output row, whose framing is in fact in the Ethernet block.

One lane alone takes |res_lane_lut| LUT4, |res_lane_ebr| EBR (kernel table, three for the bank,
outbox) and |res_lane_mult| multipliers (weight, real term, imaginary term), ``ooc-grid`` lane-r5.
The gridder takes 10 EBR more than the estimate, because every lane has an outbox, and the
scheduler's record buffer takes 2. The ingest takes 18 multipliers: 8 for the gain products, 8 for
the calibration of both polarizations and 2 for u and v. The FFT takes 14 multipliers, 12 for its
three complex twiddle products and 2 for the correction. Its LUT count is above the estimate, mostly
in the carry chains of the rounding adders after every butterfly.

The figures are those of run 27 of the place-and-route record, seed 1 (the release run of commit
239c0df). Against release 1.0 the correlator receive FIFO takes 6 more EBR (16 KiB) and the gain
and position tables 6 more (264 rows a bank).

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Clock
     - Frequency
     - Domain
   * - ``sys_clk``
     - 125 MHz
     - MAC transmit, packet engine, register bridge, ingest tables, SDRAM, control, image output
   * - ``sdram_forward_clk``
     - 125 MHz, 345 degrees
     - the two SDRAM clock pins only
   * - ``core_clk``
     - 83.33 MHz
     - ingest datapath, scheduler, lanes, FFT, correction
   * - ``tx_clk90``
     - 125 MHz, 82.5 degrees
     - forwarded TXC of both PHYs
   * - ``corr_rx_clk``, ``host_rx_clk``
     - 125 MHz from the PHY
     - MAC receive

The PLL runs its VCO at 750 MHz from ``clk25_in`` (``CLKFB_DIV`` 5), with ``sys_clk`` and the 125
MHz outputs at VCO/6 and ``core_clk`` at VCO/9 (Core clock above). The SDRAM clock phase is set in
``castle_pll.v`` (``FORWARD_CPHASE`` 8, ``FORWARD_FPHASE`` 6, which is 345 degrees), and it belongs
together with the read latency of 5 cycles that the core gives ``sdram_top``. The core still has an
``sdram_capture_clk`` input, which the top level ties to ``sys_clk``.

.. include:: clocking.rst

Timing results
--------------

You place and route the whole design with ``make pnr SEED=n``, which runs ``nextpnr-ecp5
--placer static`` without ``--timing-allow-fail``, then ``ecppack`` and the report scripts. The
table gives run 27 of the place-and-route record, which ``make release`` made on a clean clone of
commit 239c0df with ``core_clk`` constrained to 83.33 MHz. Seeds 1, 2 and 4 met every clock and
hold. Seed 3 missed ``core_clk``, and ``make pnr`` stopped there, so its hold and crossing checks
did not run. A release needs every clock met on the committed seed and on at least one other seed,
and run 27 meets that.

The ``sys_clk`` margin is 3.0 to 7.8 % (128.8 to 134.8 MHz). On seeds 1 and 3 the worst path runs
from the arbiter's command row register into the row compare of SDRAM controller A (7.42 and
7.76 ns, of which 5.92 and 6.06 ns is routing). This is the compare that missed ``sys_clk`` on seed
2 of the release run of commit 29cb192 (116.69 MHz). On seed 2 the worst path runs in the image
output, and on seed 4 from the core's dump start into a dump record. No worst path passes the
core's drop step, which ended the worst path of seeds 1 to 3 in run 23. The committed seed has
0.74 ns of ``core_clk`` slack (88.8 MHz), on a path in the ingest tables from ``snapshot_valid``
through the host-write enable into the channel shift registers, 11.26 ns with 9.35 ns of routing.
Seed 3 misses ``core_clk`` on the same path at 73.5 MHz (13.61 ns, with 11.70 ns of routing),
where the placer put the host-write LUTs 44 rows below both ends.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Clock or path
     - Required
     - Routed, seeds 1 to 4
     - Result
   * - ``core_clk``
     - 83.33 MHz
     - 73.5 to 95.3 MHz
     - met on seeds 1, 2 and 4, missed on seed 3 (73.5 MHz)
   * - ``sys_clk``
     - 125 MHz
     - 128.8 to 134.8 MHz
     - met on every seed
   * - ``corr_rgmii_rxc``, ``host_rgmii_rxc``
     - 125 MHz
     - 161.7 MHz or more on every seed
     - met
   * - Hold within each clock and between related clocks
     - no violation
     - none reported on seeds 1, 2 and 4, not checked on seed 3
     - met on seeds 1, 2 and 4
   * - Gray-pointer buses between unrelated clocks
     - skew below the shorter period
     - 1.17 ns at most, 53 buses on each of seeds 1, 2 and 4, not checked on seed 3
     - met on seeds 1, 2 and 4

Every SDRAM pin register sits in its I/O cell behind a fabric pin stage, and every RGMII pin has
its DDR registers in its I/O cell, so no fabric route enters the interface budgets
(``scripts/io_budget.py``). nextpnr does not check hold between clocks that it treats as
unrelated, which covers every crossing of the list below, and it does not time the asynchronous
inputs. The SPI flash input path rests on an assumed flash output delay of 8 ns and a
``USRMCLK`` clock path below 10 ns, and neither has been checked.

Resets
======

Each domain has its own reset, asserted asynchronously and released through a two-flop
synchronizer in that domain. ``board_reset_n`` and loss of PLL lock reset every domain. The
synchronized ``core_clk`` and ``sys_clk`` resets are registered once more for each unit, so that
no reset net has to reach across the die.

.. list-table::
   :header-rows: 1
   :widths: 14 40 24 22

   * - Domain
     - Units with their own copy
     - Copy
     - Release after the synchronizer
   * - ``core_clk``
     - ingest, FFT, SDRAM client ports, image output queue, the core's hand-off logic and
       crossing FIFOs, and in the gridder the scheduler, the readout and each of the 16 lanes
     - register
     - 1 cycle
   * - ``sys_clk``
     - Ethernet subsystem, sys side of the ingest, SDRAM client ports and arbiter, the crossings
       of the dump record
     - register, set asynchronously
     - 1 cycle
   * - ``sys_clk``
     - each SDRAM controller, and the pin registers of each SDRAM I/O bank (2, 3, 6 and 7)
     - second register behind the SDRAM ports' copy, set asynchronously
     - 2 cycles

A ``core_clk`` unit enters reset one cycle after the synchronizer, and every ``core_clk`` unit
leaves it in the same cycle. A ``sys_clk`` unit enters reset at once and only its release is
late. A controller leaves reset one cycle after its ports and arbiter, which offer it no command
before its power-up sequence has ended. No reset net of the SDRAM pin registers reaches into a
second I/O bank, and ``make check-reset-banks`` fails on a synthesized netlist where one does.
A write to
the ``RESET`` register resets each selected domain alone, and the top level holds that reset for
16 ``sys_clk`` cycles with a timer that only the board and lock reset clear, so a ``sys_clk``
reset does not cut its own request short. No port accepts a transfer while the logic behind it is
in reset. Every crossing FIFO is flushed from both sides and reports not ready until both sides are
out of reset, and a register access to a domain in reset is answered with status busy. The first
transfer offered in the first cycle after a reset ends is accepted normally.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Domain reset alone
     - Effect
   * - ``corr_rx_clk``
     - The frame being written into the receive FIFO is dropped, and frames already checked are
       kept. The link state is kept. The dump in progress goes on. If every one of its packets had
       been checked before the reset, it completes and is imaged. A packet lost in the reset makes
       it incomplete, so it is dropped when the next dump starts (reason 1).
   * - ``host_rx_clk``
     - The request frame being received is dropped and gets no response. Image output goes on.
   * - ``sys_clk``
     - Both SDRAMs are initialised again. Every dump that was open when the reset began gets exactly
       one status frame once the reset ends, with reason 4 unless an earlier drop of it had reached
       the dump record, or is counted in ``STATUS_OVERFLOWS`` when the status queue is full. A dump
       is open from its start until its last image has left or its status frame has been sent. An
       image has left when the MAC has passed the last byte of its last frame to the pins. The
       packet engine reports the dump it was receiving from registers that the reset does not clear,
       and a dump counts as being received until the ingest has taken its complete beat. The engine
       then keeps that dump as its current dump, closed and not complete, so a later packet of it is
       dropped like a packet of an older dump, and a packet of a newer dump starts that dump. When no
       dump was being received, the engine keeps its last dump as it was, because the sequence number
       of the current dump and its complete flag have no reset. A later packet of a dump that the
       engine had dropped is then counted in ``PACKETS_DROPPED``, and one of a dump that had completed
       in ``DUPLICATES``, and neither starts the dump again. The dump
       record on ``sys_clk`` has no ``sys_clk`` reset. It leaves the record of that dump open for
       the engine's drop, and reports every other open dump. The engine's drops that wait in their
       buffer at the reset are decided after it, because the buffer has no reset either. The record
       keeps the sequence number of the last complete beat that the ingest took in registers that
       the reset does not clear, so a dump whose complete beat was taken in the last cycle before
       the reset is reported as well. A later drop of such a dump by the ingest is discarded. The
       gridder sees port 1 not ready and abandons the dump it grids, and the FFT drops its work. An
       image that was leaving is cut off, and its dump gets reason 4 because it is still open. This
       holds also for a dump whose reason 8 or 9 frame was held for that image. The status queue of
       the image output has no reset, so every status frame queued at the reset is sent after it,
       and a status frame that the reset cut is sent again whole. Registers return to their reset
       values, with ``RUN`` = 0, ``ANTENNA_COUNT`` = 256 and bank 0 active, so you must set them up
       again. The tables keep their contents.
   * - ``core_clk``
     - The ingest, the gridder and the FFT restart. The dump being staged is dropped with reason 8
       when its complete beat reaches the ingest, or with the packet engine's own reason if it was
       aborted. Every dump whose complete beat had reached the ingest before the reset, and of which
       fewer than 32 images had started to leave, is dropped with reason 8 when the reset ends. Only
       its images that had already started to leave are sent, each one whole, and the reason 8 frame
       follows the last of them. A dump that the ingest or the packet engine has already reported
       gets no second status frame. The arbiter issues every write it had accepted from ports 0 to
       4, with masked filler words where data was missing, and drops their queued reads before those
       ports report ready. The lanes are cleared before the next dump. The tables, the active bank,
       ``RUN`` and ``CORR_HEADROOM`` keep their values, because they are held in ``sys_clk`` or have
       no reset. A bank copy that the reset cut runs again when it ends, as section Calibration
       banks describes. The dump record and the status queue run on ``sys_clk``, so a core reset
       never repeats or loses a status frame.
   * - SDRAM pin registers
     - ``sys_clk`` reset, through the copy of their I/O bank. Each I/O cell has one set/reset input,
       so the DQ input, output and tristate registers share it, and the drivers are off during the
       reset.

A board reset or a loss of PLL lock resets every domain at once, with the effect of each reset
alone. The dump record, the status queue and the 10 ms hold of the PHY resets after configuration
have no reset. Every dump that was open therefore gets one reason 4 frame once the resets end, as
after a ``sys_clk`` reset alone, and both links stay up so that the frames reach the host. Nothing
else of the dumps in flight survives. The tables keep their contents, and a bank copy that the
reset cut runs again before the first dump after it. After a loss of lock the kept state is right
only if ``sys_clk`` had no short cycle while the PLL was out of lock, which the PLL does not
promise, so the reports after a lock loss cannot be relied on.

The testbench must reset each domain alone in the middle of traffic and offer an access in the
first cycle after each reset ends. The next complete dump after the reset must image bit-exactly.

Clock domain crossings
======================

Every crossing between unrelated domains goes through a gray-pointer asynchronous FIFO or a
request and acknowledge handshake, and every single-bit level goes through two flops. The write
ready of the FIFO cell is a register, loaded from the read side's alive flag and the next full flag,
so a producer's logic never follows the pointer compare. The ingest's sample and configuration FIFOs
load it instead from a registered fill level and let it fall two words early (``LEVEL_READY``), so
that no push reaches it through logic, and its drop FIFO builds the empty flag from halved compares
(``SPLIT_EMPTY``). The routed delay of every crossing is
reported from nextpnr at a release.

The single-clock FIFO among the common blocks (``sync_fifo``) is a first-word-fall-through FIFO of
2^``DEPTH_LOG2`` words with valid and ready on both sides and an asynchronous active-high reset.
While ``rst`` is high it takes no write and offers no word, and it takes no write while full, even
when a word is read in the same cycle. No unit of the present image instantiates it.

.. list-table::
   :header-rows: 1
   :widths: 30 18 22 30

   * - Signal
     - From, to
     - Synchronizer
     - Notes
   * - Correlator receive frames
     - ``corr_rx_clk``, ``sys_clk``
     - async FIFO, 16 KiB and 32 descriptors
     - committed at a good FCS
   * - Host receive frames
     - ``host_rx_clk``, ``sys_clk``
     - async FIFO, 4 KiB and 32 descriptors
     - committed at a good FCS
   * - FCS error and discard events
     - receive clocks, ``sys_clk``
     - pulse synchronizer
     - counters
   * - Sample stream
     - ``sys_clk``, ``core_clk``
     - async FIFO, 16 x 90 bits
     - in the ingest
   * - Dump start information
     - ``sys_clk``, ``core_clk``
     - async FIFO, 4 x 81 bits
     - seq, timestamp, bank for the image headers
   * - Table writes and their status
     - ``sys_clk``, ``core_clk``
     - async FIFOs, 16 x 57 and 16 x 2 bits
     - one write in flight
   * - Calibration writes and their status
     - ``core_clk``, ``sys_clk``
     - async FIFOs, 4 x 56 and 4 x 2 bits
     - into the ingest tables
   * - Ingest configuration, swap and done
     - ``sys_clk``, ``core_clk``
     - async FIFO 4 x 47 bits, handshakes
     - inside the ingest
   * - Bank copy request and done
     - ``sys_clk``, ``core_clk`` both ways
     - two flops each
     - levels
   * - Applied bank and the ``sys_clk`` reset, into the ingest tables
     - ``sys_clk``, ``core_clk``
     - two flops each
     - levels, the reset 16 ``sys_clk`` cycles or longer
   * - Settings (``CORR_HEADROOM``)
     - ``sys_clk``, ``core_clk``
     - handshake, 18 bits
     - sent when a value changes
   * - ``GRID_LIMIT_US``
     - ``sys_clk``, ``core_clk``
     - handshake, 20 bits
     - sent again as soon as each transfer ends
   * - Microsecond level ``us_level``
     - ``sys_clk``, ``core_clk``
     - two flops (``sync_bit``)
     - toggles every 125 ``sys_clk`` cycles, each change counted
   * - SDRAM ports 0 to 4
     - ``core_clk``, ``sys_clk``
     - async FIFOs for request, write data and read data
     - ``wdone`` count, ``port_ready`` and flush through two flops
   * - Ingest drops
     - ``core_clk``, ``sys_clk``
     - async FIFO, 8 x 40 bits
     - sequence number and reason, into the dump record
   * - Grid limit drops (reasons 7 and 9)
     - ``core_clk``, ``sys_clk``
     - async FIFO, 4 x 40 bits
     - into the dump record
   * - Dump hand-off to the gridder
     - ``core_clk``, ``sys_clk``
     - async FIFO, 4 x 33 bits
     - image buffer and sequence number, into the dump record
   * - Image buffer being read
     - ``sys_clk``, ``core_clk``
     - two flops per buffer
     - holds a binned dump back from a buffer still in use
   * - Image started
     - ``sys_clk``, ``core_clk``
     - pulse synchronizer
     - releases the next image to the output
   * - Image events
     - ``core_clk``, ``sys_clk``
     - async FIFO, 32 x 110 bits
     - in the image output
   * - Image sent
     - ``sys_clk``, ``core_clk``
     - pulse synchronizer
     - frees the image buffer count
   * - SDRAM read data
     - SDRAM clock pin, ``sys_clk``
     - DQ input register in the I/O cell
     - hand budget in the clocking section
   * - ``pps_in``, ``corr_phy_int_n``, ``host_phy_int_n``, MDIO input
     - pin, ``sys_clk``
     - two flops each
     - PPS edge detected after the flops
   * - Link state and receive clock watchdog
     - receive clocks, ``sys_clk``
     - two flops each
     - toggle every 4 receive cycles, stopped after 127 ``sys_clk`` cycles
   * - Reset release
     - every domain
     - two flops in the domain
     - asynchronous assertion

The routed delays of the crossings come from ``scripts/pnr/crossings.py``, which reads nextpnr's
detailed timing report, its log and the routed netlist of a run, and fails when any limit below is
exceeded, when a synchronizer's first stage is fed by logic of more than one input (which can
glitch), or when an input or a report section is missing. The limits follow from the RTL.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Kind
     - Limit
     - Reason
   * - Gray pointer bus
     - skew between its bits below the shorter of the two periods
     - a pointer changes at most once per source cycle and is sampled once per destination cycle
   * - Handshake word
     - delay below two destination periods less setup
     - the word is taken two destination edges after the request reaches the first stage
   * - Word in distributed RAM of an asynchronous FIFO
     - WCK to F delay of the cell plus the latest arrival behind the RAM, below three destination
       periods less setup
     - the word is taken after the second stage, the registered empty flag and the prefetch
       register
   * - Any other word that crosses
     - delay below one destination period less setup
     - the most conservative case
   * - Level or pulse into a synchronizer, reset assertion
     - none, listed with ``--all``
     - two flops resolve it, and assertion is asynchronous by design

nextpnr times the read of a distributed RAM from its read address only, so the script adds the
cell's WCK to F delay (0.823 ns at speed grade 7 in the Trellis timing database) to the latest
arrival behind the RAM. The receive frame FIFOs and the SDRAM write and read data FIFOs keep their
words in DP16KD blocks, whose two ports are clocked apart inside the block, so they have no routed
path to bound. Their read side trails the write pointer by the same three destination edges.
``make crossings-fault PNR_BUILD=...`` runs the script with every word limit set to 1 ns and
passes only when it fails.

The script showed one real fault on run 10 (commit f9e3344): the two image buffer ``reading``
levels were decoded from the slot number on their way into the synchronizer, so a change of slot
could glitch through. They are now registered in ``sys_clk`` first. The figures below come from
seed 1 of run 27 of the place-and-route record (the release run of commit 239c0df).

.. list-table::
   :header-rows: 1
   :widths: 28 14 18 18 22

   * - From, to
     - Gray buses
     - Largest delay
     - Largest skew
     - Limit on the skew
   * - ``core_clk``, ``sys_clk``
     - 21
     - 2.14 ns
     - 1.17 ns
     - 8.0 ns
   * - ``sys_clk``, ``core_clk``
     - 26
     - 2.09 ns
     - 0.89 ns
     - 8.0 ns
   * - receive clocks, ``sys_clk``
     - 2
     - 1.59 ns
     - 0.46 ns
     - 8.0 ns
   * - ``sys_clk``, receive clocks
     - 4
     - 1.62 ns
     - 0.42 ns
     - 8.0 ns

The largest handshake word delay is 1.87 ns (the settings word of ``RUN``, ``ANTENNA_COUNT`` and
``CORR_HEADROOM``, limit |limit_handshake_83| at 83.33 MHz) and the largest other word delay is
1.45 ns (an SDRAM port's ``client_read``, limit 8.0 ns). The worst path of any kind between two
unrelated clocks is 4.55 ns (``sys_clk`` to ``corr_rgmii_rxc``). The distributed RAM bounds of the
FIFO memories are checked by the script but not listed in its summary, and they are not repeated
here. Seeds 2 and 4 have the same 53 gray buses, with skews of at most 1.13 ns, and their largest
word delay is 1.95 ns (an SDRAM port's ``client_read`` on seed 4, limit 8.0 ns). The release did
not run the script on seed 3, which stopped at its ``core_clk`` miss.

Model checking
==============

.. include:: model_checking.rst

Verification
============

The RTL must match the model bit for bit on every image that has neither ``grid_sat`` nor
``fft_sat`` set, and on every dropped dump and its reason. The model takes the antenna count as a
parameter. Its images must keep their RMS error at least 50 dB below the image peak against a
double-precision gridding and FFT with the same kernel, on the project's skies over the dense-core
layouts of 256 and 264 antennas. ``runs/model-accuracy.md`` records the figure for all 32 channels
of every sky, two of them with receiver noise and flagged antennas, and the lowest is 56.3 dB at 256
antennas. A Verilator run of sixteen full dumps at line rate, made at 256 and at 264 antennas on the
83.33 MHz image, must lose no dump, and every image must leave within 250 ms of its dump's last
packet. Each run reports the peak SDRAM rate of each controller. The top-level testbench runs short
dumps with stalls, errors, every domain reset alone and drifting receive clocks, and a short
four-state run in Icarus must show no unknown control output after reset. The design review document
lists the tests that cover each review finding and their status.

Release 1.1
===========

Release 1.1 carries a station of 264 antennas at the same 125 ms cadence and 250 ms latency, and a
256-antenna station keeps working on the same image with ``ANTENNA_COUNT`` set to 256. These are
the changes against release 1.0:

* The correlator header has a version 2 with a 16-bit antenna count. Version 1 stays valid while
  ``ANTENNA_COUNT`` is at most 256. The interface document gives both versions.
* ``ANTENNA_COUNT`` takes 2 to 264. The gain, position and antenna mask tables hold 264 antennas,
  with nine mask words, and the ends of their address windows are answered bad address.
* Every count, index and address between the packet engine and the status path is as wide as its
  264-antenna maximum needs (Counts and widths). The baseline index and the antenna indices are the
  ones that grow.
* ``core_clk`` runs at 83.33 MHz (Core clock), and every figure in core cycles in this document is
  given at that clock.
* The grid limit timers count a microsecond level from ``sys_clk`` instead of core cycles
  (Microsecond timers).
* The register ``REQUESTS_DROPPED`` counts host request frames that find the host receive FIFO full.
* The correlator receive FIFO holds 16 KiB, and a dump start no longer waits for the completions
  of the dump before it, so a correlator can send dumps back to back at line rate (Burst queue).
* A dump that the ingest drops moves the bins to a new epoch instead of running a clearing sweep
  (Bins and write combining). Two faults of release 1.0 in the offer of a binned region are fixed
  there. A region no longer loses its offer after 2^15 completions of later dumps, and a dump binned
  after a reason 7 drop no longer goes ahead of the dump that waited in the other region.
* The dump record hands its status words to the status queue on ``sys_clk``, and a dump's status
  frame follows any image of it that has started to leave (Ethernet MACs and packet engine).

If ``core_clk`` cannot be closed at 83.33 MHz, the image can run at 75 MHz with the PLL divider of
release 1.0. Every 256-antenna figure of release 1.0 then holds, and a 264-antenna dump at worst
alignment overruns the period as the Core clock table shows.

.. |accumulate_rate_256| replace:: 819 M/s
.. |accumulate_rate_264| replace:: 871 M/s
.. |average_one_cycles_83| replace:: 22.5
.. |average_split_cycles_83| replace:: 11.2
.. |average_spread_cycles_83| replace:: 18.0
.. |baselines_256| replace:: 32,640
.. |baselines_264| replace:: 34,716
.. |bitmap_bits_264| replace:: 13,888
.. |busiest_mean_264| replace:: 4.220
.. |channel_vis_264| replace:: 69,432
.. |core_cycles_dump_83| replace:: 10,416,666
.. |core_divider| replace:: 9
.. |core_mhz_needed| replace:: 79.3 MHz
.. |corr_frame_wire| replace:: 1,350 B
.. |corr_link_rate_256| replace:: 564 Mb/s
.. |corr_link_rate_264| replace:: 600 Mb/s
.. |cycles_balanced_256| replace:: 6.40 M
.. |cycles_balanced_264| replace:: 6.80 M
.. |cycles_busiest_264| replace:: 9.38 M
.. |cycles_regular_264| replace:: 8.89 M
.. |cycles_six_264| replace:: 13.33 M
.. |drain_worst_us_83| replace:: 103 us
.. |fft_columns| replace:: 2.10 M
.. |fft_rows_256| replace:: 0.92 M
.. |fft_rows_264| replace:: 0.92 M
.. |fifo_16_256| replace:: 6.75 M
.. |fifo_16_264| replace:: 7.18 M
.. |fifo_16_over_256| replace:: 1.3 %
.. |fifo_16_over_264| replace:: 1.4 %
.. |fifo_1_256| replace:: 8.14 M
.. |fifo_1_264| replace:: 8.68 M
.. |fifo_1_over_256| replace:: 22.3 %
.. |fifo_1_over_264| replace:: 22.6 %
.. |fifo_2_256| replace:: 7.45 M
.. |fifo_2_264| replace:: 7.94 M
.. |fifo_2_over_256| replace:: 11.9 %
.. |fifo_2_over_264| replace:: 12.2 %
.. |fifo_32_256| replace:: 6.70 M
.. |fifo_32_264| replace:: 7.12 M
.. |fifo_32_over_256| replace:: 0.6 %
.. |fifo_32_over_264| replace:: 0.6 %
.. |fifo_4_256| replace:: 7.05 M
.. |fifo_4_264| replace:: 7.51 M
.. |fifo_4_over_256| replace:: 5.9 %
.. |fifo_4_over_264| replace:: 6.1 %
.. |fifo_64_256| replace:: 6.67 M
.. |fifo_64_264| replace:: 7.09 M
.. |fifo_64_over_256| replace:: 0.2 %
.. |fifo_64_over_264| replace:: 0.2 %
.. |fifo_8_256| replace:: 6.85 M
.. |fifo_8_264| replace:: 7.29 M
.. |fifo_8_over_256| replace:: 2.8 %
.. |fifo_8_over_264| replace:: 3.0 %
.. |fifo_unbounded_256| replace:: 6.66 M
.. |fifo_unbounded_264| replace:: 7.08 M
.. |four_baselines_cycles_83| replace:: 720
.. |frame_fetch_us_83| replace:: 14.8 us
.. |frame_period_us| replace:: 30.5 us
.. |gridded_vis_256| replace:: 2,088,960
.. |gridded_vis_264| replace:: 2,221,824
.. |hold_cover_ratio_83| replace:: 2.2
.. |hold_margin_us_83| replace:: 66 us
.. |hold_worst_bytes_83| replace:: 6,936
.. |hold_worst_cycles_83| replace:: 4,693
.. |hold_worst_us_83| replace:: 56 us
.. |host_link_rate| replace:: 287 Mb/s
.. |image_first_fetch_us| replace:: 2.0 us
.. |image_frame_wire| replace:: 1,094 B
.. |image_rate| replace:: 268 Mb/s
.. |image_send_ms| replace:: 1.12 ms
.. |imbalance_264| replace:: 4.7 %
.. |ingest_clear_us_83| replace:: 3.07 us
.. |lane_capacity_83| replace:: 1.33 G/s
.. |lane_clear_us_83| replace:: 12.3 us
.. |lanes_realistic_256| replace:: 6.95 M
.. |lanes_realistic_264| replace:: 7.37 M
.. |lanes_realistic_ms_264_83| replace:: 88.4 ms
.. |lanes_realistic_pct_256_75| replace:: 74.1 %
.. |lanes_realistic_pct_256_83| replace:: 66.7 %
.. |lanes_realistic_pct_264_75| replace:: 78.6 %
.. |lanes_realistic_pct_264_83| replace:: 70.7 %
.. |lanes_worst_256| replace:: 9.06 M
.. |lanes_worst_264| replace:: 9.62 M
.. |lanes_worst_ms_264_75| replace:: 128.3 ms
.. |lanes_worst_ms_264_83| replace:: 115.4 ms
.. |lanes_worst_pct_256_75| replace:: 96.7 %
.. |lanes_worst_pct_256_83| replace:: 87.0 %
.. |lanes_worst_pct_264_75| replace:: 102.6 %
.. |lanes_worst_pct_264_83| replace:: 92.3 %
.. |last_baselines_256| replace:: 5
.. |last_baselines_264| replace:: 1
.. |latency_bound_264_83| replace:: 242.4 ms
.. |latency_realistic_256_75| replace:: 94.7 ms
.. |latency_realistic_256_83| replace:: 85.4 ms
.. |latency_realistic_264_75| replace:: 100.3 ms
.. |latency_realistic_264_83| replace:: 90.4 ms
.. |latency_worst_256_75| replace:: 122.9 ms
.. |latency_worst_256_83| replace:: 110.7 ms
.. |latency_worst_264_75| replace:: 130.3 ms
.. |latency_worst_264_83| replace:: 117.4 ms
.. |layout_copies_256| replace:: 1.219
.. |layout_copies_264| replace:: 1.220
.. |layout_gridded_bands_264| replace:: 150
.. |limit_handshake_75| replace:: 26.67 ns
.. |limit_handshake_83| replace:: 24.00 ns
.. |limit_ram_word_75| replace:: 40.00 ns
.. |limit_ram_word_83| replace:: 36.00 ns
.. |margin_worst_264_83| replace:: 7.7 %
.. |mb_column_read_256| replace:: 8.4
.. |mb_column_read_264| replace:: 8.4
.. |mb_image_read_256| replace:: 4.2
.. |mb_image_read_264| replace:: 4.2
.. |mb_image_write_256| replace:: 4.2
.. |mb_image_write_264| replace:: 4.2
.. |mb_row_write_256| replace:: 8.4
.. |mb_row_write_264| replace:: 8.4
.. |mb_staging_read_256| replace:: 21.0
.. |mb_staging_read_264| replace:: 22.3
.. |mb_staging_write_256| replace:: 10.5
.. |mb_staging_write_264| replace:: 11.2
.. |mb_total_256| replace:: 56.6
.. |mb_total_264| replace:: 58.6
.. |mb_window_256| replace:: 41.9
.. |mb_window_264| replace:: 43.3
.. |mbs_column_read_256| replace:: 67
.. |mbs_column_read_264| replace:: 67
.. |mbs_fft_columns_83| replace:: 500
.. |mbs_fft_rows_83| replace:: 333
.. |mbs_image_read_256| replace:: 34
.. |mbs_image_read_264| replace:: 34
.. |mbs_image_write_256| replace:: 34
.. |mbs_image_write_264| replace:: 34
.. |mbs_ordinary_each_83| replace:: 69
.. |mbs_ordinary_left_83| replace:: 277
.. |mbs_ordinary_share| replace:: 122
.. |mbs_peak_256_75| replace:: 609
.. |mbs_peak_256_83| replace:: 664
.. |mbs_peak_264_75| replace:: 600
.. |mbs_peak_264_83| replace:: 653
.. |mbs_peak_pct_256_75| replace:: 87 %
.. |mbs_peak_pct_256_83| replace:: 95 %
.. |mbs_peak_pct_264_75| replace:: 86 %
.. |mbs_peak_pct_264_83| replace:: 93 %
.. |mbs_peak_raw_pct_256_83| replace:: 66 %
.. |mbs_peak_realistic_256_75| replace:: 570
.. |mbs_peak_realistic_256_83| replace:: 620
.. |mbs_peak_realistic_264_75| replace:: 563
.. |mbs_peak_realistic_264_83| replace:: 612
.. |mbs_port0_one| replace:: 119
.. |mbs_port0_share| replace:: 167
.. |mbs_port0_split| replace:: 237
.. |mbs_port0_spread| replace:: 148
.. |mbs_req_passes| replace:: 335.5
.. |mbs_req_staging| replace:: 66.8
.. |mbs_requirement| replace:: 402
.. |mbs_row_write_256| replace:: 67
.. |mbs_row_write_264| replace:: 67
.. |mbs_split_average_256| replace:: 134
.. |mbs_split_average_264| replace:: 142
.. |mbs_staging_read_256| replace:: 168
.. |mbs_staging_read_264| replace:: 178
.. |mbs_staging_write_256| replace:: 84
.. |mbs_staging_write_264| replace:: 89
.. |mbs_total_256| replace:: 453
.. |mbs_total_264| replace:: 469
.. |mbs_total_copies2_264| replace:: 630
.. |mbs_total_pct_256| replace:: 65 %
.. |mbs_total_pct_264| replace:: 67 %
.. |mbs_urgent_peak_83| replace:: 423
.. |mbs_writer_83| replace:: 296
.. |packets_256| replace:: 6,528
.. |packets_264| replace:: 6,944
.. |payload_rate_256| replace:: 535 Mb/s
.. |payload_rate_264| replace:: 569 Mb/s
.. |port0_share_cycles_83| replace:: 16.0
.. |queue_margin| replace:: 29
.. |reads_worst_264| replace:: 4,443,648
.. |records_256| replace:: 1,044,480
.. |records_264| replace:: 1,110,912
.. |regular_pct_256_75| replace:: 89.1 %
.. |regular_pct_256_83| replace:: 80.2 %
.. |regular_pct_264_75| replace:: 94.8 %
.. |regular_pct_264_83| replace:: 85.3 %
.. |req_eth_ebr| replace:: 14
.. |req_eth_lut| replace:: 6,300
.. |req_eth_mult| replace:: 0
.. |req_fft_ebr| replace:: 20
.. |req_fft_lut| replace:: 6,300
.. |req_fft_mult| replace:: 16
.. |req_grid_ebr| replace:: 72
.. |req_grid_lut| replace:: 30,700
.. |req_grid_mult| replace:: 48
.. |req_ingest_ebr| replace:: 14
.. |req_ingest_lut| replace:: 6,000
.. |req_ingest_mult| replace:: 16
.. |req_pct_ebr| replace:: 61 %
.. |req_pct_lut| replace:: 63 %
.. |req_pct_mult| replace:: 51 %
.. |req_sdram_ebr| replace:: 6
.. |req_sdram_lut| replace:: 3,200
.. |req_sdram_mult| replace:: 0
.. |req_total_ebr| replace:: 126
.. |req_total_lut| replace:: 52,500
.. |req_total_mult| replace:: 80
.. |res_eth_ebr| replace:: 16
.. |res_eth_lut| replace:: 6,662
.. |res_eth_mult| replace:: 0
.. |res_fft_ebr| replace:: 18
.. |res_fft_lut| replace:: 10,024
.. |res_fft_mult| replace:: 14
.. |res_grid_ebr| replace:: 82
.. |res_grid_lut| replace:: 31,850
.. |res_grid_mult| replace:: 48
.. |res_ingest_ebr| replace:: 34
.. |res_ingest_lut| replace:: 4,746
.. |res_ingest_mult| replace:: 18
.. |res_lane_ebr| replace:: 5
.. |res_lane_lut| replace:: 1,650
.. |res_lane_mult| replace:: 3
.. |res_pct_ebr| replace:: 75 %
.. |res_pct_lut| replace:: 76 %
.. |res_pct_mult| replace:: 51 %
.. |res_sdram_ebr| replace:: 6
.. |res_sdram_lut| replace:: 4,848
.. |res_sdram_mult| replace:: 0
.. |res_total_ebr| replace:: 156
.. |res_total_ff| replace:: 46,800
.. |res_total_io| replace:: 157
.. |res_total_lut| replace:: 63,614
.. |res_total_mult| replace:: 80
.. |row_group_dump_ms_83| replace:: 44 ms
.. |row_group_held_us_83| replace:: 42 us
.. |row_group_share_us| replace:: 67 us
.. |row_group_us_83| replace:: 24.6 us
.. |row_wait_cycles_83| replace:: 341
.. |rx_cover_cycles_83| replace:: 10,187
.. |rx_cover_us_83| replace:: 122 us
.. |rx_fifo_bytes| replace:: 16,384
.. |rx_fill_line_83| replace:: 1.48
.. |rx_room| replace:: 15,054
.. |sample_burst_rate| replace:: 15.6 M/s
.. |sample_cycles_83| replace:: 5.33
.. |sample_cycles_b2b_83| replace:: 5.62
.. |split_after_hold_peak| replace:: 57
.. |split_fill_us| replace:: 412 us
.. |split_share_pct| replace:: 70 %
.. |staging_bytes_worst_264| replace:: 17,774,592
.. |staging_uniform_256| replace:: 10.5 MiB
.. |staging_uniform_264| replace:: 11.1 MiB
.. |staging_worst_256| replace:: 16.5 MiB
.. |staging_worst_264| replace:: 17.5 MiB
.. |step_every_cycles_83| replace:: 683
.. |step_every_peak_83| replace:: 181
.. |step_every_sent_83| replace:: 75
.. |step_one_cycles_83| replace:: 171
.. |step_one_peak_83| replace:: 13
.. |step_one_sent_83| replace:: 19
.. |step_split_cycles_83| replace:: 171
.. |step_split_peak_83| replace:: 45
.. |step_split_sent_83| replace:: 19
.. |sweep_peak| replace:: 228
.. |sweep_sent| replace:: 28
.. |window_realistic_ms_256_75| replace:: 92.6 ms
.. |window_realistic_ms_256_83| replace:: 83.4 ms
.. |window_realistic_ms_264_75| replace:: 98.3 ms
.. |window_realistic_ms_264_83| replace:: 88.4 ms
.. |window_shortest_ms_256_75| replace:: 85.3 ms
.. |window_shortest_ms_256_83| replace:: 76.8 ms
.. |window_shortest_ms_264_75| replace:: 90.7 ms
.. |window_shortest_ms_264_83| replace:: 81.7 ms
