=====================
castle-img interface
=====================

You talk to castle-img through two Ethernet ports. The correlator port receives the dumps, and the
host port carries your register reads and writes and sends the images and the dump status. Every
multi-byte field on the wire is big-endian, apart from the FCS.

Top-level ports
===============

The top-level module is ``castle_img_top``. The RGMII and PHY management pins sit in the 2.5 V
banks on the top side, and the SDRAM, clock, PPS, reset, LED and reboot pins in 3.3 V banks, so no
bank mixes the two voltages. The ``host_`` set repeats the ``corr_`` set for the host PHY, and the
``sdram_b_`` set repeats the ``sdram_a_`` set for the second SDRAM.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk25_in``
     - in
     - 1
     - 25 MHz oscillator, PLL reference, on a PLL input pin
   * - ``board_reset_n``
     - in
     - 1
     - resets every domain, active low
   * - ``pps_in``
     - in
     - 1
     - pulse per second, rising edge
   * - ``corr_rgmii_rxc``
     - in
     - 1
     - receive clock from the PHY, on a PCLK pin
   * - ``corr_rgmii_rx_ctl``
     - in
     - 1
     - RX_DV and RX_ER, both edges
   * - ``corr_rgmii_rxd``
     - in
     - 4
     - receive data, both edges
   * - ``corr_rgmii_txc``
     - out
     - 1
     - transmit clock, 82.5 degrees after the data
   * - ``corr_rgmii_tx_ctl``
     - out
     - 1
     - TX_EN and TX_ER, both edges
   * - ``corr_rgmii_txd``
     - out
     - 4
     - transmit data, both edges
   * - ``corr_mdc``
     - out
     - 1
     - management clock
   * - ``corr_mdio``
     - inout
     - 1
     - management data
   * - ``corr_phy_reset_n``
     - out
     - 1
     - PHY reset, active low
   * - ``corr_phy_int_n``
     - in
     - 1
     - PHY interrupt, active low
   * - ``host_...``
     -
     -
     - the same set for the host PHY
   * - ``sdram_a_clk``
     - out
     - 1
     - SDRAM clock, ``sdram_forward_clk`` inverted
   * - ``sdram_a_cke``, ``sdram_a_cs_n``, ``sdram_a_ras_n``, ``sdram_a_cas_n``, ``sdram_a_we_n``
     - out
     - 1 each
     - SDRAM command
   * - ``sdram_a_ba``
     - out
     - 2
     - bank address
   * - ``sdram_a_addr``
     - out
     - 12
     - row and column address
   * - ``sdram_a_dqm``
     - out
     - 4
     - byte masks
   * - ``sdram_a_dq``
     - inout
     - 32
     - data
   * - ``sdram_b_...``
     -
     -
     - the same set for SDRAM B
   * - ``flash_cs_n``, ``flash_mosi``
     - out
     - 1 each
     - SPI flash on the configuration pins, clock through ``USRMCLK``
   * - ``flash_miso``
     - in
     - 1
     - SPI flash data in
   * - ``flash_wp_n``, ``flash_hold_n``
     - out
     - 1 each
     - held high
   * - ``programn_out``
     - out
     - 1
     - wired to PROGRAMN on the board, low reloads the device
   * - ``led``
     - out
     - 4
     - status lights. Bit 0 is high while the correlator link is up, bit 1 while the host link is
       up and bit 2 while ``RUN`` is 1, and bit 3 toggles at each PPS edge.

The pin plan below gives the pin, bank and I/O standard of every bit.

.. include:: pins.rst

Correlator packets
==================

A correlator packet is an Ethernet II frame with EtherType 0x88B5. A 32-byte header follows the
Ethernet header, then ``baseline count`` x 256 bytes of samples and the FCS. A full packet is
1,330 bytes from destination address to FCS. castle-img accepts a packet whatever its destination
address. The header has two versions, which differ only in where the antenna count sits. Version 2
carries it in 16 bits, so it serves stations of more than 256 antennas.

.. list-table::
   :header-rows: 1
   :widths: 10 8 41 41

   * - Offset
     - Bytes
     - Version 1
     - Version 2
   * - 0
     - 2
     - magic 0xCA57
     - magic 0xCA57
   * - 2
     - 1
     - version, 1
     - version, 2
   * - 3
     - 1
     - reserved, 0
     - reserved, 0
   * - 4
     - 4
     - dump sequence number
     - dump sequence number
   * - 8
     - 8
     - dump timestamp in ns of correlator time
     - dump timestamp in ns of correlator time
   * - 16
     - 2
     - packet index, 0 to packets per dump - 1
     - packet index, 0 to packets per dump - 1
   * - 18
     - 2
     - packets per dump
     - packets per dump
   * - 20
     - 2
     - first baseline index
     - first baseline index
   * - 22
     - 1
     - baseline count, 1 to 5
     - baseline count, 1 to 5
   * - 23
     - 1
     - antenna count N of the correlator, 0 meaning 256
     - reserved, sent as 0 and ignored
   * - 24
     - 2
     - reserved, 0
     - antenna count N of the correlator
   * - 26
     - 6
     - reserved, 0
     - reserved, 0

Baseline b numbers the pairs p < q row by row: (0, 1), (0, 2) to (0, N - 1), then (1, 2) and so on,
N (N - 1) / 2 baselines in all. Packet i holds baselines 5i to min(5i + 4, B - 1), so a dump has
ceil(B / 5) packets. A baseline's 256 bytes hold, for channel 0 to 31, XX real, XX imaginary, YY
real and YY imaginary as int16. The value -32768 in either part of a polarization marks that sample
invalid, and the sample is flagged.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Station
     - Baselines
     - Packets
     - Baselines in the last packet
   * - N = 256
     - 32,640
     - 6,528
     - 5
   * - N = 264
     - 34,716
     - 6,944
     - 1

The antenna count that a packet is judged by is byte 23 in version 1 and bytes 24 and 25 in
version 2. It must equal ``ANTENNA_COUNT``. Version 1 can express at most 256 antennas, so a
version-1 packet is always a wrong antenna count while ``ANTENNA_COUNT`` is 257 to 264. A version-2
packet is accepted at every ``ANTENNA_COUNT``, 256 included.

.. list-table::
   :header-rows: 1
   :widths: 12 18 30 40

   * - Version
     - ``ANTENNA_COUNT``
     - Antenna count of the packet
     - Outcome
   * - 1
     - 2 to 256
     - equal
     - accepted, counted in ``PACKETS``
   * - 1
     - 257 to 264
     - any
     - wrong antenna count
   * - 2
     - 2 to 264
     - equal
     - accepted, counted in ``PACKETS``
   * - 1 or 2
     - any
     - not equal
     - wrong antenna count
   * - any other
     - any
     - not read
     - bad header, dropped and counted in ``PACKETS_DROPPED``, no dump is dropped

A packet with a wrong antenna count is counted in ``PACKETS_DROPPED`` and drops a dump. If the
packet belongs to the dump in progress, that dump is dropped with reason 3. If it is the first
packet of a new dump, the dump in progress is dropped with reason 1 and the new dump with reason 3.
The layout of such a packet is not judged, because it follows the correlator's own antenna count.

A packet is also dropped and counted in ``PACKETS_DROPPED`` when its EtherType or magic is wrong,
when its baseline count is outside 1 to 5 or its length does not match the baseline count, when
its packet index, packets per dump, first baseline or baseline count does not fit the layout above
for ``ANTENNA_COUNT``, when it belongs to an older dump or when ``RUN`` is 0. A frame with a bad FCS
is counted in ``FCS_ERRORS`` instead. A copy of a packet that arrives after its dump completed is
counted in ``DUPLICATES``.

Host frames
===========

Host frames use EtherType 0x88B6 with a 32-byte header after the Ethernet header. castle-img
accepts host frames whatever their destination address. It sends its own frames from address
02:00:00:00:00:10 to address 02:00:00:00:00:20 and pads every frame to the 60-byte minimum before
the FCS.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Offset
     - Bytes
     - Field
   * - 0
     - 1
     - frame type: 1 image, 2 register request, 3 register response, 4 dump status
   * - 1
     - 1
     - version 1
   * - 2
     - 2
     - tag of a register frame, echoed in the response, or frame index 0 to 127 of an image
   * - 4
     - 4
     - dump sequence number (image and status frames)
   * - 8
     - 8
     - dump timestamp, copied from the correlator header (image and status frames)
   * - 16
     - 1
     - channel (image), op count 1 to 64 (register), reason (status)
   * - 17
     - 1
     - image exponent E, int8 (image)
   * - 18
     - 2
     - flags (image): bit 0 ``grid_sat``, bit 1 ``fft_sat``, bit 2 calibration bank, others 0
   * - 20
     - 12
     - reserved, 0

The timestamp of a status frame that the packet engine raises (reasons 1 to 3, and reason 4 of the
dump that was being received) is the full 64-bit value from the correlator header. Images and the
other status frames get the low 48 bits from the dump start. Their upper 16 bits come from a table
of four dump starts indexed by the low two bits of the sequence number, and are 0 when the entry
holds another sequence number. The table is read once for an image, when the image output takes the
image, and once for a status frame raised in the core, when the image output takes it on its way
into the status queue. With consecutive sequence numbers, a dump keeps its upper bits until the
fourth dump after it starts.

Image frames
------------

Each image leaves as 128 frames with frame index 0 to 127. Frame f carries 1,024 bytes: the 256
pixels of image column p = 2f for rows q = 0 to 255, then those of column 2f + 1, each int16. A
pixel times 2^E is the image value in record units times kernel weight. Pixel (128, 128) is the
direction l = m = 0. The images of a dump leave in channel order, and the frames of an image in
index order. A pixel of an image with ``grid_sat`` or ``fft_sat`` set is not defined. Bit 2 of the
flags is the calibration bank that the dump was processed with.

A ``sys_clk``, board or lock reset cuts the frame on the wire, which then arrives with a bad FCS,
and its dump gets a status frame with reason 4. You must discard every image of a reason 4 dump
that did not arrive as 128 frames. Status frames are never cut short this way, because a status
frame that a reset cuts is sent again whole.

Register frames
---------------

A request carries ``op count`` operations of 8 bytes each. Word 0 holds the op in bits 31:30 (0
read, 1 write) and the byte address in bits 23:0, and word 1 holds the write data. The response has
the same tag and op count and one 8-byte entry per op, in the same order. Its word 0 repeats the
op and address and adds the status in bits 29:28, and its word 1 holds the value read (0 unless the
status is 0), or the data written for a write. A request with an op count of 0 or above 64, or
whose length does not match its op count, gets no response. A frame shorter than the 60-byte
minimum must be padded to exactly 60 bytes.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Status
     - Meaning
   * - 0
     - done
   * - 1
     - busy. A commit is pending, an MDIO transfer or a flash erase or program is running, the
       core domain is in reset, or a table write got no status within 1,024 ``sys_clk`` cycles.
       Nothing was written, and you can retry.
   * - 2
     - refused. The location is read-only or write-only for this op, the register may not be
       written now (see the register map), the value is out of range, or the flash address is
       protected. Nothing was written.
   * - 3
     - bad address. No register is there, the address is not a multiple of 4, the op code is 2
       or 3.

Status frames
-------------

A status frame (type 4) is sent for every dropped dump. It carries the dump's sequence number and
timestamp and the reason in byte 16, and it has no payload. The exponent and flags are 0. A dump
gets one status frame, with the reason of the first drop to reach the dump record, whether that
drop comes from the packet engine, the ingest or the core. Status frames wait in the queue while
the host link is down. When a dump is dropped while the status queue is full, the dump gets no
status frame and is counted in ``STATUS_OVERFLOWS`` instead, so ``DUMPS_DROPPED`` plus
``STATUS_OVERFLOWS`` is the number of dropped dumps. A ``sys_clk`` reset clears both counters like
every other, and the frames queued before it are counted in ``DUMPS_DROPPED`` when they leave after
it. The specification gives the traffic that the status queue carries without overflow.

A status frame of a dump is never sent ahead of an image of that dump that has started to leave.
When a dump is dropped while one of its images is leaving (reasons 8 and 9), the status frame
follows the last frame of that image, so when you receive it the dump is over. Reason 4 differs,
because the reset cuts the image that was leaving (Image frames above).

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Reason
     - Cause
   * - 1
     - a packet of a newer dump arrived before every packet of this one, or ``RUN`` was written to
       0 while it arrived
   * - 2
     - correlator link lost during the dump
   * - 3
     - a packet of the dump had an antenna count other than ``ANTENNA_COUNT``, which includes
       every version-1 packet while ``ANTENNA_COUNT`` is above 256
   * - 4
     - ``sys_clk``, board or lock reset before all of the dump's images had left
   * - 5
     - no free staging region when the dump started
   * - 6
     - staging space exhausted
   * - 7
     - the dump was binned but did not start gridding within ``GRID_LIMIT_US`` of the end of its
       binning, whether the ingest offered it or not
   * - 8
     - ``core_clk`` reset before all of the dump's images had started to leave
   * - 9
     - gridding of the dump ran for ``GRID_LIMIT_US`` from the hand-off to the scheduler and was
       abandoned, however far it had got. An image that had started to leave is sent whole, and
       the status frame follows it. No other image of the dump is sent.

Registers
=========

Registers are 32 bits wide at byte addresses. Unused bits read as 0 and are ignored on write. The
double-banked tables are written into the inactive bank and take effect through a commit. A write
to a read-only location and a read of a write-only location are answered refused.

.. list-table::
   :header-rows: 1
   :widths: 14 22 14 50

   * - Address
     - Name
     - Access
     - Content
   * - 0x000000
     - ``ID``
     - RO
     - 0xCA570001
   * - 0x000004
     - ``CONTROL``
     - RW
     - bit 0 ``RUN`` (imaging enabled), bit 1 ``COMMIT`` (write 1, reads as commit pending), bit 2
       ``REBOOT`` (write 1, reads 0), reset value 0
   * - 0x000008
     - ``STATUS``
     - RO
     - bit 0 active calibration bank, bit 1 commit pending, bit 2 correlator link up, bit 3 host
       link up, bit 4 flash busy
   * - 0x00000C
     - ``ANTENNA_COUNT``
     - RW, only while ``RUN`` = 0
     - 2 to 264, reset value 256. A write of any other value is refused.
   * - 0x000010
     - ``CORR_HEADROOM``
     - RW, only while ``RUN`` = 0
     - H, the bit length of the largest squared correction value, 0 to 255, reset value 0. A write
       above 255 is refused.
   * - 0x000014
     - ``RESET``
     - W
     - write 1 to reset one domain alone: bit 0 ``core_clk``, bit 1 ``corr_rx_clk``, bit 2
       ``host_rx_clk``, bit 3 ``sys_clk``. A request that sets bit 3 gets no response, and the ops
       after that write in the same request are not run. Send a request whose only op is such a
       write once every earlier request has its response, and the next request at least 1 us
       after its end, so that the next request arrives after the reset has ended.
   * - 0x000018
     - ``FLASH_ERASE``
     - W
     - erase the 64 KiB sector that holds this flash byte address
   * - 0x00001C
     - ``GRID_LIMIT_US``
     - RW, only while ``RUN`` = 0
     - time limit in microseconds for a binned dump to start gridding and for its gridding to
       run, 1 to 1,048,575, reset value 125,000 (one period). A write of 0 or above 1,048,575 is
       refused. The core raises each drop after ``GRID_LIMIT_US`` and within 1.2 us of it, timed
       from the end of the dump's binning (reason 7) or its hand-off to the scheduler (reason 9).
       The specification gives the exact bound at each core clock. A reason 9 drop may also wait
       for an image of the dump that is queued at the image output to start, and its status frame
       then follows that image. Gridding lasts until the scheduler returns the dump's region after
       channel 31, which waits for the images of the earlier channels to leave. However small the
       dump, it therefore lasts at least |grid_hold_ms_83| at 83.33 MHz and |grid_hold_ms_75| at
       75 MHz (two column passes and 26 image times), and a lower limit abandons every dump that
       the scheduler takes (reason 9).
   * - 0x000020
     - ``DUMPS_RECEIVED``
     - RO
     - dump starts, including a dump dropped at its first packet (reason 3)
   * - 0x000024
     - ``DUMPS_IMAGED``
     - RO
     - dumps whose channel 31 image has left
   * - 0x000028
     - ``DUMPS_DROPPED``
     - RO
     - status frames sent
   * - 0x00002C
     - ``DUPLICATES``
     - RO
     - duplicate packets dropped
   * - 0x000030
     - ``FCS_ERRORS``
     - RO
     - correlator frames with a bad FCS
   * - 0x000034
     - ``PACKETS_DROPPED``
     - RO
     - correlator packets dropped for any other reason, by the packet engine or for lack of room
       in the receive FIFO
   * - 0x000038
     - ``PACKETS``
     - RO
     - correlator packets accepted into a dump
   * - 0x00003C
     - ``IMAGES_SENT``
     - RO
     - images whose last frame has left
   * - 0x000040
     - ``PPS_SECONDS``
     - RO
     - PPS edges since the ``sys_clk`` reset
   * - 0x000044
     - ``PPS_CYCLES``
     - RO
     - ``sys_clk`` cycles since the last PPS edge
   * - 0x000048
     - ``CYCLES``
     - RO
     - free-running ``sys_clk`` cycle counter
   * - 0x00004C
     - ``STATUS_OVERFLOWS``
     - RO
     - dropped dumps whose status frame found the status queue full
   * - 0x000050
     - ``MDIO``
     - RW
     - write: bit 28 write (1) or read (0), bit 26 PHY (0 correlator, 1 host), bits 25:21 PHY
       address, bits 20:16 register, bits 15:0 data. Read: bit 31 busy, bit 17 host and bit 16
       correlator PHY interrupt, bits 15:0 data of the last read. A write while busy is answered
       busy.
   * - 0x000054
     - ``REQUESTS_DROPPED``
     - RO
     - host frames with a good FCS and a length of 64 to 1,522 bytes that the host receive FIFO
       could not keep (4,096 bytes or 32 frames full, or a ``sys_clk`` reset), of any EtherType
   * - 0x000058
     - ``PHY_RESET``
     - RW
     - bit 0 holds the correlator PHY in reset, bit 1 the host PHY, reset value 0
   * - 0x010000 + 4 (4 ant + 2 pol + part)
     - gains
     - W, double-banked
     - 18-bit Q2.15, ant 0 to 263 (up to 0x01107C), pol 0 XX and 1 YY, part 0 real and 1
       imaginary
   * - 0x014000 + 4 (2 ant + axis)
     - positions
     - W, double-banked
     - 17-bit Q8.8 metres, ant 0 to 263 (up to 0x01483C), axis 0 x and 1 y
   * - 0x015000 + 4 chan
     - channel scales
     - W, double-banked
     - 18-bit Q3.15 cells per metre
   * - 0x015100 + 4 chan
     - channel shifts
     - W, double-banked
     - s_c, 4 bits
   * - 0x015200 + 4 word
     - antenna mask
     - W, double-banked
     - words 0 to 8 (up to 0x015220), bit a of word w set flags antenna 32w + a, bits 8 to 31
       of word 8 ignored
   * - 0x015280
     - channel mask
     - W, double-banked
     - bit c set flags channel c
   * - 0x020000 + 4 i
     - kernel table
     - W, only while ``RUN`` = 0
     - 1,024 entries, 18-bit Q1.16
   * - 0x021000 + 4 i
     - correction table
     - W, only while ``RUN`` = 0
     - 256 entries, 18-bit Q3.14, abs(c) at most 16,384
   * - 0x100000 + offset
     - flash window
     - RW
     - four flash bytes at flash address ``offset`` (0 to 0xEFFFFC), first byte in bits 31:24

Signed table entries are written sign-extended to 32 bits. The gain, position and antenna mask
tables hold 264 antennas at every ``ANTENNA_COUNT``. The tables at 0x010000 to 0x015283 and
0x020000 to 0x0213FF are write-only, and a read anywhere in those two ranges is refused. A write to
an address in the first range that holds no entry is answered bad address, as at any unmapped
address. This includes the ends of the table windows (gains 0x011080 to 0x013FFF, positions
0x014840 to 0x014FFF, antenna mask 0x015224 to 0x01527C). A write to a ``RUN``-only register or
table while ``RUN`` = 1 is refused, and a kernel write is also refused while the gridder holds or
reads out a dump. The PHYs are held in reset for 10 ms after configuration. A ``sys_clk``, board
or lock reset leaves them running.

The counters count from the ``sys_clk`` reset and wrap at 2^32. A counter adds every event
of a cycle, so a packet that the engine drops and a frame that the receive FIFO drops in the same
cycle raise ``PACKETS_DROPPED`` by 2.

Every correlator frame that reaches the MAC whole is counted once: in ``PACKETS`` when it is
accepted into a dump, in ``DUPLICATES`` when it repeats a packet already received (also when its
dump has completed), in ``FCS_ERRORS`` when its FCS is bad, and in ``PACKETS_DROPPED`` otherwise,
which includes a packet of an older dump that was never received and a frame that finds the
receive FIFO full. A packet of a dump that the packet engine has dropped (reasons 1 to 3) is
counted in ``PACKETS_DROPPED``, also when it repeats a packet already received. Two frames are
lost without a count: the frame on the wire while the correlator receive domain is reset, and a
frame that a stopped receive clock cuts inside the MAC, which is counted in ``FCS_ERRORS`` if its
end reaches the FIFO. A ``sys_clk`` or board reset does not clear the packet engine's current
dump. After the reset the packets of the dump that the reset cut off, and of a dump that the engine
had dropped, start no dump and are counted in ``PACKETS_DROPPED``, and a packet of a dump that had
completed is counted in ``DUPLICATES``. Only a newer sequence number starts a dump after a reset.
A host request frame that finds the host receive FIFO full is counted in ``REQUESTS_DROPPED`` and
gets no response. The register counts every host frame that the FIFO could not keep, of any
EtherType, and a malformed request gets no response and no count. The responses received plus
``REQUESTS_DROPPED`` therefore equal the requests sent only while the host sends well-formed
requests and no other frames. A host frame that arrives before a ``sys_clk`` reset has ended, in
whole or in part, is lost and may be counted in ``REQUESTS_DROPPED``. ``DUMPS_DROPPED``,
``IMAGES_SENT`` and ``DUMPS_IMAGED`` count a frame in the cycle in which the MAC passes its last FCS
byte to the pins.

Flash
-----

The configuration flash is a 128 Mbit SPI flash of 256 sectors of 64 KiB, laid out as
``ecpmulti --golden`` writes it.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Flash address
     - Sectors
     - Content
   * - 0x000000 to 0x3FFFFF
     - 0x00 to 0x3F
     - update slot, the image that the device loads first
   * - 0x400000 to 0x7FFFFF
     - 0x40 to 0x7F
     - golden image, protected
   * - 0x800000 to 0xFEFFFF
     - 0x80 to 0xFE
     - spare
   * - 0xFF0000 to 0xFFFFFF
     - 0xFF
     - jump table, protected

A read of the flash window returns four bytes, also from a protected sector. A write of the flash
window programs four bytes, and a write of ``FLASH_ERASE`` erases a sector. A program or an erase
is refused (status 2) when its address lies in a protected sector or at 16 MiB or above, and the
flash is not touched. The write is answered done once the command has been sent. While the flash
then programs or erases, ``STATUS`` bit 4 reads 1 and every flash access is answered busy, so you
poll ``STATUS`` before the next access. A reset does not stop a program or erase in the flash, so
bit 4 also reads 1 from every ``sys_clk``, board or lock reset, power-up included, until the flash
reports no write in progress. With an idle flash this takes 75 ``sys_clk`` cycles (0.6 us) after
the reset ends.

Commit rule
-----------

You load a calibration set by writing the double-banked tables and then writing 1 to
``CONTROL.COMMIT``. The commit marks the inactive bank for activation at the next dump start. From
the commit until the swap and the copy of the newly active set into the other bank have finished,
``STATUS`` bit 1 reads 1, and every write of ``CONTROL`` with bit 1 set and every write to a word
address anywhere in 0x010000 to 0x015283, holes included, is answered busy. After that, writes go
to the new inactive bank, which starts as a copy of the active set, so you can change a single
entry and commit again. The swap happens at the first dump start that the packet engine accepts
after the commit was written, so it applies at the latest to the dump whose first packet arrives
after the commit's response. The calibration bank of each image is in bit 2 of its flags.

A ``sys_clk`` or board reset ends a pending commit, and bank 0 is then active with one whole set.
Bank 1 is then the inactive bank, and a set that you write into it after the reset stays there
until you commit it, whichever bank was active before the reset.
Bank 0 holds the committed set if the commit was to bank 0, or if the ingest had taken the dump
start of the swap to bank 1, because the ingest then finishes the copy into bank 0 and runs it
again if the reset cut it. Otherwise bank 0 keeps the set that it held. After a board reset
``STATUS`` bit 1 reads 0 while the copy runs again, and a double-banked write that arrives then
waits for the copy to end.

Where requests meet
===================

The table gives the outcome wherever two requests or events can meet on one address or resource,
or states that their order is free. The last column names the test that shows the outcome: a make
target, a unit test within it, or a Murphi model run by ``make model``. A row marked "none" is not
shown by any test yet, and a test marked "planned" is defined but has not run yet.

.. list-table::
   :header-rows: 1
   :widths: 26 46 28

   * - Case
     - Outcome
     - Test
   * - Read and write of one address in one request frame
     - The ops run in frame order, so a read after a write returns the new value.
     - ``make unit-tests-eth``, host bridge ``register_frames``
   * - Request frames back to back
     - The bridge serves one frame at a time, in arrival order, with one response each. Frames wait
       in the host receive FIFO (4 KiB and 32 frames). A frame that finds the FIFO full is dropped
       without a response and counted in ``REQUESTS_DROPPED``.
     - ``make unit-tests-eth``, host bridge ``register_frames`` (four frames at the minimum gap).
       ``make top-sim-requests-dropped`` (twelve frames of 64 flash reads back to back fill the
       FIFO)
   * - Double-banked write while a dump runs
     - The write goes to the inactive bank and is not seen by the running dump.
     - ``make top-sim-commit``, ``make unit-tests`` (ingest), ``make unit-tests-eth`` (host
       bridge ``register_frames``)
   * - Double-banked write or commit while a commit is pending
     - Busy, and nothing is written. The commit is pending until the swap at the next dump start
       and the copy into the other bank have finished.
     - ``make top-sim-commit``, ``make unit-tests-eth`` (host bridge ``commit_rule``), ``make
       unit-tests`` (ingest)
   * - Double-banked write or commit after a ``sys_clk`` reset alone that followed a swap to bank 1
     - The write goes to bank 1, which the next dump start in bank 0 leaves alone. A commit ends
       once the first dump start after it has swapped to bank 1 and copied the set into bank 0.
     - ``make top-sim-sys-reset-commit``, ``make top-sim-sys-reset-bank-write``
   * - Double-banked write after a ``sys_clk`` reset alone that met the bank copy
     - Bank 0 is active after the reset. The write waits until the copy ends, goes to bank 1 and
       is answered done, and a commit takes the next dump start to bank 1.
     - ``make top-sim-sys-reset-copy-early``, ``make top-sim-sys-reset-copy-mid``, ``make
       ingest-smoke``
   * - Double-banked write while a bank copy runs again after a board reset
     - The write waits until the copy ends, at most 266 ``core_clk`` cycles after the core reset
       ends, and is then taken.
     - none
   * - Commit and dump start in the same cycle
     - The commit applies to the next dump start.
     - ``make top-sim-commit-start`` (twelve commits against dump starts, two of them in the start
       cycle)
   * - Kernel write while the gridder holds a dump
     - Refused, also with ``RUN`` = 0. The kernel table is unchanged.
     - ``make top-sim-commit`` (write at the first image of dump 2)
   * - Kernel write while the channel shifts of a dump are copied into the gridder
     - The write waits until the copy ends and is then taken.
     - ``make top-sim-kernel-copy`` (thirteen kernel writes around hand-offs, six of them during
       the copy)
   * - Kernel write during the lane clear after a reset
     - Taken.
     - ``make unit-tests`` (lane, tables written from the first cycle after reset)
   * - Kernel or correction write while ``RUN`` = 1
     - Refused. The tables are unchanged.
     - ``make unit-tests-eth`` (host bridge ``refused_while_running``), ``make top-sim-commit``
   * - ``ANTENNA_COUNT``, ``CORR_HEADROOM`` or ``GRID_LIMIT_US`` write while ``RUN`` = 1
     - Refused.
     - ``make unit-tests-eth`` (host bridge ``refused_while_running``), ``make
       top-sim-host-port``, ``make top-sim-grid-limit``
   * - ``MDIO`` write while a transfer runs
     - Busy, and no transfer is started. A read of ``MDIO`` returns bit 31 set until the running
       transfer ends.
     - ``make top-sim-host-port``
   * - Flash access while a program or erase runs
     - Busy, in the same frame or a later one. ``STATUS`` bit 4 reads 1 until the flash reports the
       write finished.
     - ``make eth-smoke`` (``tb_eth_subsystem``, a program after a program in one frame), ``make
       top-sim-flash`` (accesses in the frame after an erase)
   * - Two flash accesses in one request frame
     - The bridge runs one op at a time and waits for the flash controller's reply, so two
       commands never share the SPI bus.
     - ``make eth-smoke`` (``tb_eth_subsystem``, a read and a program in one frame)
   * - Counter read in the cycle the counter is incremented
     - The read returns the count from just before or just after that increment, never a mix of
       the two. Every counter is a single ``sys_clk`` register, and the bridge copies it whole.
     - ``make top-sim-host-meetings`` (six frames of 64 ``CYCLES`` reads, each read in the cycle
       the counter steps)
   * - PPS edge between the ``PPS_SECONDS`` and ``PPS_CYCLES`` ops of one frame
     - Each op reads its register in its own cycle, so the pair is not taken at one instant. A
       pair that straddles an edge gives the old second with a small cycle count. For a
       consistent pair, read ``PPS_CYCLES``, ``PPS_SECONDS`` and ``PPS_CYCLES`` in one frame, and
       repeat when the second ``PPS_CYCLES`` is smaller than the first.
     - ``make top-sim-host-meetings`` (a PPS edge inside a frame of pairs), ``make
       top-sim-host-port`` (the pair read 300 and 700 us after an edge)
   * - PPS edge and the dump timestamps
     - No time is latched on a PPS edge. Image and status frames carry the timestamp from the
       correlator header, so a PPS edge never changes them.
     - ``make top-sim-grid-limit-output`` (two PPS edges while the images of dump 2 leave)
   * - Duplicate correlator packet
     - Dropped by the received bitmap and counted in ``DUPLICATES``. The dump completes with the
       first copy. A copy that arrives after its dump completed is counted in ``DUPLICATES`` as
       well.
     - ``make top-sim-lose``, ``make top-sim-bad-frames``, ``make unit-tests-eth`` (packet engine
       ``duplicate_and_loss`` and ``duplicate_alone``), ``make eth-smoke`` (``tb_eth_smoke``,
       dump 7)
   * - Packet with a newer sequence number
     - The current dump, if incomplete, is dropped (reason 1), and the packet starts the new dump.
       A sequence number is newer when it is 1 to 2^31 - 1 ahead, modulo 2^32.
     - ``make top-sim-lose``, ``make unit-tests-eth`` (packet engine ``older_dump``, across the
       wrap), ``make eth-smoke`` (``tb_eth_smoke``, dump 9)
   * - Version-1 packet while ``ANTENNA_COUNT`` is 257 to 264, version-2 packet at 256
     - The version-1 packet has a wrong antenna count and drops its dump (reason 3, or 1 and 3 for
       a new dump). The version-2 packet is accepted when its count is 256.
     - ``make eth-smoke`` (``tb_eth_smoke``, dumps 40 and 41), ``make top-sim-modes``
   * - Correlator packet while the packet engine builds the layout of a new ``ANTENNA_COUNT``
     - The packet is held in the receive FIFO until the layout has been built and has stood for
       four cycles (at most 340 ``sys_clk`` cycles after the write). It is then judged against the
       new count, and its row is searched in the new layout.
     - ``make eth-smoke`` (``tb_eth_smoke``, dump 42, the count changed while its packet arrives)
   * - Write to the end of a gain, position or antenna mask window
     - Bad address, and nothing is written, at every ``ANTENNA_COUNT``.
     - ``make top-sim-264`` (the last entry of each table and the first address past it)
   * - Packet of an older dump
     - Dropped and counted in ``PACKETS_DROPPED``.
     - ``make top-sim-bad-frames``, ``make unit-tests-eth`` (packet engine ``older_dump``)
   * - Packet of the engine's last dump after a ``sys_clk`` or board reset
     - Counted in ``PACKETS_DROPPED`` when the engine had dropped the dump or the reset cut it off,
       and in ``DUPLICATES`` when the dump had completed. It starts no dump, and the dump keeps its
       one status frame.
     - ``make top-sim-sys-reset-packets``, ``make top-sim-reset-cut-dump``, ``make
       top-sim-board-cut-dump``
   * - First packet of a new dump while its bitmap half is still being cleared
     - Held in the receive FIFO until the clear ends (256 ``sys_clk`` cycles per half, and both
       halves after a reset), then accepted. The first dump after a reset keeps every packet.
     - ``make unit-tests-eth`` (packet engine ``first_dump_after_reset``)
   * - Dump complete while the staging write of the previous dump is still waiting for ``wdone``
     - The next dump start does not wait for those completions. The previous dump is offered to the
       scheduler only after its last burst has returned ``wdone``.
     - ``make ingest-rate-back-to-back`` (three dumps back to back at line rate), ``make
       binner-order`` (a region reused while its ``wdone`` pulses are held), ``make model``
       (``dump_buffers``)
   * - Correlator link lost while the packet engine's byte offset is zero, with a frame starting
       in that cycle
     - The dump in progress is dropped (reason 2). The new frame is parsed from its first byte and
       accepted if it is good. It is never misparsed or counted in ``PACKETS_DROPPED`` for this
       reason.
     - ``make unit-tests-eth`` (packet engine ``link_lost_at_frame_start``)
   * - Write of 0 to ``RUN`` during a dump
     - The dump being received is dropped (reason 1). A dump already binned or being gridded is
       imaged.
     - ``make unit-tests-eth`` (packet engine ``run_stopped``), ``make top-sim-commit`` (a dump
       being gridded is imaged)
   * - Two records update one cell of a lane on consecutive cycles
     - The last three writes are forwarded to the read, newest first. There is no stall, and both
       terms are in the sum.
     - ``make grid-smoke`` (``grid_lane_tb``, back-to-back updates of one cell), ``make
       unit-tests`` (lane and lane-single), ``make model`` (``lane_pipeline``)
   * - Several records update one cell in one band
     - The terms are added in bin order, direct records first, then conjugates. The order matters
       only when the accumulator saturates, and it is the order of the model.
     - ``make unit-tests`` (lane and lane-single, saturating piles compared with the model)
   * - Gridding and the scan or move of the other bank half
     - The halves never share an address, and the half bit is part of the forwarding compare.
       Scan and move take 527 pipeline slots each per band.
     - ``make grid-smoke`` (``grid_lane_tb``, move half 1 during gridding of half 0)
   * - Readout and the move into the outbox
     - The readout is idle while a move runs, so the FFT never reads a half-written outbox.
     - ``make unit-tests`` (lane, every band stream word of 32 channels compared with the model)
   * - Grid limit reached in the cycle the scheduler takes the dump
     - The hand-off wins and the dump is gridded. Its gridding is then timed.
     - none. The limit falls on a count of microsecond level changes, which the testbench cannot
       place on the hand-off cycle from the ports. A testbench of ``castle_img_core`` that drives
       the level would reach it.
   * - Grid limit reached while the dump is gridded, whatever its progress
     - The dump is abandoned with reason 9, also when its first band has not reached the FFT.
       Gridding is timed from the moment the scheduler takes the binned dump.
     - ``make top-sim-grid-limit`` (a dump abandoned early in its gridding),
       ``make top-sim-grid-limit-band`` (limit of 2 us set right after the hand-off, before the
       first band reaches the FFT)
   * - Grid limit reached while an image of the dump waits at the image output
     - The abort waits until that image has started to leave, and the image is sent whole. The
       status frame follows that image's last frame.
     - ``make top-sim-grid-ready`` (channel 1 of dump 2 queued when the limit passes), ``make
       top-sim-grid-limit-output`` (the limit lowered to 1 us while image 5 of the dump waits)
   * - Binned dump not taken by the scheduler within ``GRID_LIMIT_US``
     - Dropped with reason 7, whether it was offered or not and whether or not a reason 9 fired
       for another dump. The wait is timed from the end of its binning.
     - ``make top-sim-grid-wait`` (a dump held back by its image buffer),
       ``make top-sim-grid-ready`` (a second binned dump that waits unoffered behind the first)
   * - Two drops of one dump (packet engine, ingest, grid limit, core or ``sys_clk`` reset)
     - The first one to reach the dump record sends the status frame, and the later ones are
       discarded. An ingest drop for lack of a staging region (reason 5) followed by the engine's
       abort of the same dump gives one frame with reason 5.
     - ``make top-sim-first-core`` (dump 1 reported once)
   * - Drops of different dumps from the packet engine and from the core at the same time
     - Both pass the dump record and enter the status queue, and each dump gets exactly one
       status frame.
     - ``make eth-smoke`` (``tb_status_burst``, the queue alone), ``make top-sim-dump-storm``
   * - Dump dropped while the status path is full
     - No status frame is sent, and the drop is counted in ``STATUS_OVERFLOWS``. Status frames
       received plus ``STATUS_OVERFLOWS`` equal the dumps dropped.
     - ``make top-sim-status-overflow`` (twenty events while the host link is down, fourteen
       queued and six counted). ``make top-sim-status-worst`` (a hundred dumps dropped 2.6 us
       apart while an image leaves and the host sends requests back to back, every dump
       reported). ``make unit-tests-eth-trains`` (dump-per-packet trains, accounting)
   * - Register response, status frame and image frames on the host port
     - The port switches only between frames. At each switch it takes a waiting register response
       first, then a status frame, then the next image frame. No image frame starts while a status
       frame is queued, and no frame starts while the host link is down. A response therefore waits
       at most for the frame in flight, and a status frame also for the responses before it. The
       order of frames within an image is kept. A status frame enters the queue only after every
       started image of its dump has left.
     - ``make unit-tests-eth`` (image output ``image_frames``), ``make top-sim-drop-burst``
   * - Two SDRAM ports on one address
     - The order between ports is free. Within a port, requests are served and read data returned
       in order. A consumer reads a producer's data only after the producer has seen ``wdone``
       for its last burst and announced it (binned dump, row-pass output of a channel, finished
       image).
     - ``make unit-tests-eth`` (SDRAM, read after ``wdone`` through another port), ``make model``
       (``dump_buffers``)
   * - Two ports of one class with requests for one SDRAM device
     - A port whose request is in another bank than the device's last dispatched request, or in
       its open row, is preferred. Ties go round robin from the port after the last grant of the
       class, and a grant of the other class does not move it. A port is passed over at most until
       the other port leaves its 2 KiB block (64 bursts). Otherwise the order is free.
     - Every top-level case, whose monitor fails the run when a waiting port is passed over within
       its class more than 64 times for each other port of the class and one round (66 times for
       an urgent port, 196 for an ordinary one). It does not check which port is preferred.
       ``make unit-tests-eth`` (SDRAM, random traffic on all six ports) shows data and order within
       each port. The SDRAM smoke test fails when port 4 is passed over by ports 1 and 3 more than
       71 bursts while both urgent ports stream (a block, a round and four read bursts in
       flight).
   * - Urgent and ordinary SDRAM ports on one device
     - Ports 0 and 2 win, but after 4 urgent grants in a row while an ordinary port waits, the
       ordinary port is served.
     - Every top-level case, whose monitor fails the run on a fifth urgent grant in a row while
       an ordinary port waits, and ``make top-sim-drops-faults`` shows it failing when it allows
       only three. ``make unit-tests-eth`` (SDRAM, a held-back write port loses no word).
   * - Reads of one port to both SDRAM devices
     - A read to the other device waits until the last word of the port's earlier reads has
       returned, so read data comes back in request order.
     - ``make unit-tests-eth`` (SDRAM, per-port read order across both devices)
   * - Refresh and a client request
     - Refresh goes first. The request waits.
     - ``make unit-tests-eth`` (SDRAM, random traffic with refresh), ``make sdram-smoke``
   * - Core reset with SDRAM requests outstanding on ports 0 to 4
     - Every accepted write is issued, with masked filler words where data was missing, and
       queued reads are dropped. ``port_ready`` stays low until then, and no stale word or
       ``wdone`` reaches the client.
     - ``make unit-tests-eth`` (SDRAM core resets), ``make sdram-smoke``, ``make model``
       (``dump_buffers``)
   * - Register access to ``core_clk`` while that domain is in reset
     - Busy. Nothing is written.
     - ``make unit-tests-eth`` (host bridge ``resets``)
   * - Any access in the first cycle after a reset ends
     - Accepted and served normally.
     - ``make top-sim-first-host``, ``make top-sim-first-corr``, ``make top-sim-first-core``,
       ``make top-sim-reset-sys``, ``make unit-tests-eth`` (SDRAM, first cycle after reset)
   * - Correlator receive reset during a dump
     - The frame being received is lost without being counted, and frames already checked are
       kept. A dump whose packets were all checked before the reset completes and is imaged.
     - ``make top-sim-reset-corr``, ``make top-sim-first-corr``, ``make unit-tests-eth`` (packet
       engine ``receive_reset``)
   * - ``sys_clk`` reset while a status frame or an image leaves
     - A status frame that the reset cuts is sent again whole after the reset, and the frames
       queued behind it are sent as well. The dump of a cut image gets reason 4, because a dump
       stays open until its last image has left.
     - ``make top-sim-reset-leaving`` (the last image of dump 1 cut with three status frames
       queued)
   * - Core reset while an image of a dump leaves
     - The image is sent whole, and the reason 8 frame follows its last frame.
     - ``make top-sim-core-reset-leaving`` (a core reset 300 us into image 3 of the dump)
   * - Core reset in the cycles after the image output took a status word
     - The frame is sent exactly once. The dump record hands its words to the image output on
       ``sys_clk``, so a core reset cannot repeat or lose one.
     - ``make top-sim-status-word`` (a second core reset 0 to 31 ``sys_clk`` cycles after each
       word)
   * - Board reset or loss of PLL lock in mid-traffic
     - Every open dump gets one reason 4 frame once the resets end, and the next dump images with
       no further reset.
     - ``make top-sim-board-reset``, ``make top-sim-lock-loss`` (a dump leaving and one binned)
   * - ``sys_clk`` reset in the few cycles after the packet engine closed a dump
     - The dump gets a status frame with reason 4, or with the reason it was dropped with before,
       unless all 32 of its images had left.
     - ``make top-sim-reset-close`` (resets from 4 cycles before to 21 cycles after the complete
       beat)

.. |grid_hold_ms_75| replace:: 30.9 ms
.. |grid_hold_ms_83| replace:: 30.7 ms
