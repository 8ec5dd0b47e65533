Glenrock-MSTB interface
=======================

The bridge takes two DisplayPort HBR lanes from the RX PHY, one 72-bit link word
per ``link_clk``, splits the MST time slots into four video streams, buffers each
stream in SRAM and sends 128-bit video containers to the serializer on
``core_clk``. Software sets up the slot allocation and the streams over an
AXI4-Lite slave on ``cfg_clk`` (``core_clk`` divided by two).

This document gives everything that is seen at the ports and registers. A
testbench written from it alone must be able to check the block.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``link_clk``
     - in
     - 1
     -
     - PHY symbol clock, 67.5 MHz, asynchronous to ``core_clk``
   * - ``link_rst_n``
     - in
     - 1
     - async
     - link-domain reset, active low
   * - ``phy_data``
     - in
     - 64
     - ``link_clk``
     - four symbols per lane, lane 0 in [31:0], lane 1 in [63:32]
   * - ``phy_k``
     - in
     - 8
     - ``link_clk``
     - control flag of each symbol, lane 0 in [3:0], lane 1 in [7:4]
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 75 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core-domain reset, active low
   * - ``container_data``
     - out
     - 128
     - ``core_clk``
     - video container, layout below
   * - ``container_valid``
     - out
     - 1
     - ``core_clk``
     - container on ``container_data``
   * - ``container_ready``
     - in
     - 1
     - ``core_clk``
     - serializer takes the container
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - configuration reset, active low
   * - ``cfg_clk_out``
     - out
     - 1
     -
     - ``cfg_clk`` forwarded to the fabric, which times the AXI ports against it; stops low as soon as ``core_rst_n`` falls and stays low while core logic is in reset
   * - ``axi_*``
     - 
     - 
     - ``cfg_clk``
     - AXI4-Lite slave, 12-bit addresses, 32-bit data, no PROT signals
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock, 25 MHz
   * - ``scan_mode``
     - in
     - 1
     - static
     - 1 selects ``scan_clk`` for every flop and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - 1 shifts the chains and opens every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - ``scan_clk``
     - chain ends; ``scan_out`` is low in the RTL and the chains are stitched in the layout

In functional use ``scan_mode``, ``scan_en`` and ``scan_in`` are held low and
``scan_clk`` may stop.

Symbol ``i`` (0 to 3, 0 first in time) of lane ``L`` is ``phy_data[32*L + 8*i +: 8]``
with flag ``phy_k[4*L + i]``. A symbol with its flag set is a control symbol.
The codes that the bridge acts on are the 8b/10b K-codes of the VESA DisplayPort
Standard, Version 1.2, section 2.2.1.1 (Default Framing Mode Control Symbols),
with the MST framing of section 2.6:

.. list-table::
   :header-rows: 1

   * - name
     - code
     - byte
     - use here
   * - SR
     - K28.0
     - 0x1C
     - MTP header
   * - SF
     - K28.3
     - 0x7C
     - MTP header of an ACT sequence
   * - BS
     - K28.5
     - 0xBC
     - blanking start (end of active video)
   * - BE
     - K27.7
     - 0xFB
     - blanking end (start of active video)
   * - SS
     - K28.2
     - 0x5C
     - packet start
   * - SE
     - K29.7
     - 0xFD
     - packet end
   * - FS
     - K30.7
     - 0xFE
     - stuffing start
   * - FE
     - K23.7
     - 0xF7
     - stuffing end

Link framing
------------

A time slot is one symbol on each lane. An MTP is 64 slots, which is 16 link
words. Slot 0 of every MTP holds the MTP header, a control symbol on both lanes:
SR in a normal MTP and SF in an MTP of an ACT sequence. Slots 1 to 63 carry
stream data. The MTP may start at any of the four symbol positions of a word.

Lane deskew. The PHY may deliver lane 1 up to three symbol times ahead of or
behind lane 0. The ingress measures the skew from the MTP headers and delays
the leading lane. The lanes are aligned after two consecutive MTPs whose headers
show the same skew, and alignment is lost after two consecutive lane 0 headers
with no lane 1 header at that skew. Words received while the lanes are not
aligned are discarded, and so may the words of the last three link words
before the header that loses alignment.

MTP lock. On aligned words the framer locks after two consecutive MTP headers
64 slots apart, and loses lock after two consecutive MTPs without a header at
the expected slot, on loss of alignment, and on a link or core reset. Words
received while not locked reach no stream.

ACT. Four consecutive MTPs with SF headers form an ACT sequence. At the end of
the fourth, the pending slot table is copied into the active table, and the
MTP that follows is the first one steered by the new table. A run of more
than four SF headers counts in groups of four.

Slot tables. Each of the 64 entries of a table holds 0 (unassigned) or ``s + 1``
for stream ``s``. Values above the stream count mean unassigned. Entry 0 is
stored but never used, since slot 0 is the header.

Stream symbols. The symbols of a stream are taken in slot order, and in each
slot lane 0 before lane 1. Since control symbols are sent on both lanes, a run
of equal control symbols in a stream counts as one.

Stream grammar
--------------

Each stream is parsed with the states below. A symbol that the table does not
name (another control code) is dropped and changes nothing. SR and SF are sent
only in slot 0, and a stream must not carry them.

.. list-table::
   :header-rows: 1

   * - state
     - symbol
     - action
     - next
   * - blanking
     - BE
     - a new line starts
     - active
   * - blanking
     - SS
     -
     - packet
   * - blanking
     - data
     - the first data byte after BS is VB-ID; others are dropped
     - blanking
   * - active
     - data
     - pixel byte, packed
     - active
   * - active
     - FS
     -
     - stuffing
   * - active
     - BS
     - the line ends; a partial word is written with its byte count
     - blanking
   * - stuffing
     - FE
     -
     - active
   * - stuffing
     - data
     - dropped
     - stuffing
   * - packet
     - data
     - first byte is the packet type; type 0x01 is an MSA, any other type is a secondary-data packet and is dropped
     - packet
   * - packet
     - SE
     - an MSA with all its bytes is taken
     - blanking

After each BS a stream sends VB-ID, Mvid[7:0] and Maud[7:0] on both lanes,
six data bytes. A stream therefore never holds two BS symbols in one link word,
and the unpackers rely on this.

An MSA packet holds, after its type byte: Mvid (3 bytes, most significant
first), Nvid (3 bytes), the active width hactive (2 bytes), the active height
vactive (2 bytes) and MISC0 (1 byte). Bytes after these are ignored. MISC0
bits [7:5] give the colour depth: 3'b010 is 10 bits per component (30 bpp),
every other value is taken as 8 bits per component (24 bpp). An MSA cut short
by SE changes nothing. The VB-ID's bit 0 is the vertical blanking flag.

Pixel bytes are packed densely, byte ``j`` of a 64-bit word in bits
``[8*j+7:8*j]`` in stream order, at either pixel size. The last word of a line
may be partial: its byte count says how many low bytes are valid, and the
other bytes are zero.

Starts and gaps. After a core or link reset, after the framer relocks, after
the stream is enabled, and after an overflow, the stream takes pixel bytes
only from its next BE, and the first word of that line carries the resync flag.
A stream that is disabled stops at once: its unfinished word (up to eight
bytes) and its MSA are discarded, and the words already in its FIFO are still
sent.

Steering hold after relock. When the framer locks while the pending table
has been written since the last switch (STATUS.pending_dirty), it holds every
stream off (STATUS.steering_held) until an ACT, or until software writes
TABLE_CMD with ACTIVATE or KEEP. A reset or relock can hide an ACT that the
source sent, and the hold stops the old table from steering the new
allocation.

Overflow. Each stream FIFO holds 512 words and 16 line markers. A word that
finds the FIFO full, or needs a marker when all 16 are in use, is dropped with
every later word of the stream until its next BE. The stream's overflow event
is set, and the first word of the next line carries the resync flag.

Containers
----------

The packer sends one container per FIFO word, taking the non-empty stream FIFOs
in turn. Words of one stream leave in the order they were written. The order
between streams is free.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [63:0]
     - payload, one FIFO word
   * - [95:64]
     - timestamp: the stream's pixel count when the container is formed
   * - [98:96]
     - stream ID
   * - [102:99]
     - valid-byte count, 1 to 8
   * - [103]
     - line start: the word holds the first byte of a line
   * - [104]
     - line end: the word holds the last byte of a line
   * - [105]
     - resync: first word after a gap (reset, relock, enable, overflow)
   * - [106]
     - frame start: line start of the first line after a blanking interval whose VB-ID had the vertical blanking flag set. A stream takes a VB-ID only after a BS that ends a line it took, so the first line after a reset, relock or enable has frame start 0.
   * - [107]
     - pixel size of the word's line: 1 for 30 bpp, 0 for 24 bpp, as STREAM_FORMAT (or with 0 and 3 the MSA) selected when the line's first word was packed
   * - [111:108]
     - zero
   * - [127:112]
     - CRC-16/CCITT of bits [111:0]

The CRC uses polynomial 0x1021 with initial value 0xFFFF, no reflection and no
final XOR. Bits enter most significant first, from bit 111 down to bit 0. The
string "123456789" gives 0x29B1 under these rules.

``container_valid`` stays high, and ``container_data`` stays unchanged, until a
rising ``core_clk`` edge with ``container_ready`` high takes the container. The
bridge can send one container in each cycle.

Pixel count. Each stream keeps a 32-bit pixel count. For every link word that
leaves the ingress FIFO, while the stream is enabled and has a valid MSA, the
count advances by 4 * Mvid / Nvid, with the remainder carried exactly between
words. The count is cleared by a core reset and holds while the stream is
disabled or has no valid MSA. The remainder restarts at zero when Nvid
changes, as it does when a disable clears the MSA.

Throughput. The link never stalls and every link word is taken. With all 63
payload slots allocated and ``container_ready`` high, every pixel byte that
arrives is sent.

Registers
---------

All registers are 32 bits. ``axi_awaddr[1:0]`` and ``axi_araddr[1:0]`` are
ignored. Writes honour ``axi_wstrb`` byte by byte. Bits not listed read 0.
Unmapped addresses read 0 and answer SLVERR, and writes to them are ignored
with SLVERR. Writes to read-only registers are ignored with OKAY.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x4D535442
     - block identifier
   * - 0x004
     - PARAMS
     - RO
     - 0x00000004
     - [3:0] stream count
   * - 0x008
     - STREAM_ENABLE
     - RW
     - 0
     - [s] stream ``s`` enabled
   * - 0x00C
     - TABLE_CMD
     - WO
     - 0
     - [0] ACTIVATE: copy the pending table to the active one at the next MTP start; [1] KEEP: keep the active table; either clears pending_dirty and steering_held. With both set, ACTIVATE acts. Reads 0.
   * - 0x010
     - STATUS
     - RO
     - 0
     - [0] aligned, [1] locked, [2] steering_held, [3] pending_dirty, [11:8] MSA valid of stream ``s`` in bit ``8+s``, [15:12] busy of stream ``s`` in bit ``12+s`` (release 1.2; 0 in 1.0 and 1.1)
   * - 0x014
     - EVENTS
     - W1C
     - 0
     - [0] alignment lost, [1] lock lost, [2] table switched, [11:8] overflow of stream ``s``. Both [0] and [1] are also set when a link or core reset drops alignment or lock.
   * - 0x018
     - SWITCH_COUNT
     - RO
     - 0
     - [15:0] table switches, wrapping
   * - 0x020 + 4s
     - STREAM_FORMAT
     - RW
     - 0
     - [1:0] pixel size: 0 or 3 from the MSA, 1 is 24 bpp, 2 is 30 bpp
   * - 0x040 + 4s
     - MVID
     - RO
     - 0
     - [23:0] last MSA's Mvid
   * - 0x050 + 4s
     - NVID
     - RO
     - 0
     - [23:0] last MSA's Nvid
   * - 0x060 + 4s
     - SIZE
     - RO
     - 0
     - [15:0] hactive, [31:16] vactive
   * - 0x070 + 4s
     - CONTAINERS
     - RO
     - 0
     - containers sent for stream ``s``, wrapping
   * - 0x100 + 4w
     - PENDING_TABLE
     - RW
     - 0
     - entry of slot ``8w + j`` in bits ``[4j+2:4j]``, ``w`` from 0 to 7
   * - 0x200 + 4w
     - ACTIVE_TABLE
     - RO
     - 0
     - same layout, the table in use

Stream busy. From release 1.2, STATUS bit ``12+s`` tells software whether
stream ``s`` still holds data in the block, so that it can rewrite the slot
table or the stream's format once a disabled stream has drained. The bit is
sampled on the cfg clock edge that loads ``axi_rdata``, which is the edge on
which ``axi_rvalid`` rises, one cfg cycle after the address handshake. It
reads 1 exactly when, just before that edge, the block holds any of these for
the stream:

* a finished word in its write queue, where a word is finished when its line
  ends, or when the next pixel byte of its line is packed after its eighth,
  and enters the queue on the next edge,
* a word in its FIFO,
* a FIFO read in flight or a word in one of the packer's three skid entries,
* a container on the container port, ``container_valid`` high with the
  stream's ID, that no earlier edge accepted.

The bytes of an unfinished word are not counted. An enabled stream between
lines holds none, so it reads 0 there once its last container is accepted.

When STREAM_ENABLE clears a stream, the unpacker drops the unfinished word
(up to eight bytes) and the write queue on the next core clock edge, and only
the queue's head word may still enter the FIFO on that edge. A read whose address is taken after
the write response (``axi_bvalid``) therefore sees only the FIFO, the packer
and the port. It reads 1 exactly when at least one more container of the
stream will be offered, and 0 when none will until the stream is enabled
again. The bit clears on the first cfg clock edge after the core clock edge
that accepts the stream's last container, so at most one cfg cycle (26.67 ns)
later. Any read whose address is taken on that acceptance edge or later reads
0. A read that samples on the acceptance edge itself reads 1, since the
container was still offered just before it.

A write to any PENDING_TABLE word sets pending_dirty. A table switch by ACT or
ACTIVATE clears it, unless a pending-table write lands in the same cycle.
MVID, NVID and SIZE clear when the stream is disabled. EVENTS, SWITCH_COUNT
and CONTAINERS are cleared by ``cfg_rst_n``.

AXI4-Lite handshake. The slave raises ``axi_awready`` and ``axi_wready``
together, in a cycle in which both ``axi_awvalid`` and ``axi_wvalid`` are high
and no write response is waiting. ``axi_bvalid`` follows one cycle later and
holds until ``axi_bready``. A read address is taken when no read response is
waiting and no write is taken in the same cycle. The address is registered
at that handshake and the register is read in the next cycle, so
``axi_rvalid`` follows two cycles later (one in release 1.0) and holds, with
``axi_rdata``, until ``axi_rready``. Every ready
is low during a cfg reset and from the second ``core_clk`` edge of a core
reset, when ``cfg_clk_out`` has already stopped.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a pending-table write lands in the cycle of an ACT switch
     - the copy takes the old pending contents; the write applies at the next ACT, and pending_dirty stays set
   * - write and read of one register offered in one cycle
     - the write is taken first and the read one cycle later, so it returns the written value
   * - an EVENTS bit cleared in the cycle that sets it again
     - the bit stays set
   * - ACT and TABLE_CMD in one cycle
     - one copy is made from the pending table
   * - STREAM_ENABLE cleared during a line
     - the stream stops within one MTP; its unfinished word (up to eight bytes) is dropped and no partial line end is sent; words in its FIFO are still sent
   * - STATUS read while a disabled stream drains (release 1.2)
     - bit ``12+s`` reads 1 until the stream's last container is accepted and 0 from the next cfg edge on; a read that samples on the accepting edge reads 1
   * - ``link_clk`` stops
     - the last words it sampled (up to three) stay in the ingress until it runs again, and a link reset discards them
   * - pending-table writes while the link is stopped or in reset
     - every write answered OKAY is kept and is copied at the next ACT or ACTIVATE
   * - SRAM read and write of one FIFO address in one cycle
     - cannot happen: a word is readable from the cycle after its write, and a slot is rewritten only after its read
   * - two streams with containers ready in one cycle
     - order is free; each stream keeps its own order

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in
its own domain, except that the link reset takes effect in the core on the
second ``core_clk`` edge after the pin falls. Each must be held low for at least 400 ns, which covers the
slowest clock, both synchronizers and the ingress FIFO flush. The logic behind a
reset leaves it within three cycles of its clock after the pin rises.

.. list-table::
   :header-rows: 1

   * - reset alone
     - what it does
   * - ``link_rst_n``
     - empties the ingress FIFO on both sides, drops lane alignment and MTP lock (lock lost is reported if the framer was locked); streams resume at the next line start after relock with resync. Words already in the stream FIFOs are still sent. Configuration is kept.
   * - ``core_rst_n``
     - clears all core logic: ingress FIFO, framer lock, unpackers, stream FIFOs (their words are lost), pixel counts and the packer. ``cfg_clk_out`` stops low as soon as it falls, with no further rising edge. ``container_valid`` is low during it, and every AXI ready is low from its second ``core_clk`` edge. Slot tables, stream enables and formats are kept, so steering resumes after relock without a new ACT. An AXI response that is waiting stays and is taken after the reset.
   * - ``cfg_rst_n``
     - clears every register (pending and active slot tables, enables, formats, events and counters) on a core clock edge, after synchronization, so core logic that keeps running sees a clean change. Every stream is disabled. An AXI response that is waiting is dropped. A steering hold stays until an ACT or a TABLE_CMD.

No port accepts a transfer while the logic behind it is in reset. Link words
offered during a link or core reset, and up to three link clocks after it ends,
are discarded.
