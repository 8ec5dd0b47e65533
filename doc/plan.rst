Glenrock-MSTB plan
==================

Glenrock-MSTB takes the two-lane DisplayPort HBR link from the RX PHY, splits
its MST time slots into four video streams, buffers each stream in a pair of
SRAMs and sends 128-bit video containers to the serializer. It is one flat
block, ``mstb``, on sky130hd. Setup is timed at ss_100C_1v60 and hold at
ss_100C_1v60 and ff_n40C_1v95, with 5% OCV, 0.4 ns setup uncertainty and
50 ps hold uncertainty. The interface specification gives everything that is
seen at the ports and registers. This plan gives the design behind it.

Figures that depend on the first synthesis (cell counts, areas, the exact
outline) are planned values. The first-synthesis run record fixes them, and
the outline is frozen at RTL freeze. Figures that rest on the SRAM's
typical-only model are marked as estimates.

Rates and buffer sizes
----------------------

One link word is two lanes of four symbols, each 8 data bits and a control
flag. A 72-bit word arrives on each ``link_clk`` edge.

.. list-table::
   :header-rows: 1

   * - figure
     - derivation
     - value
   * - link rate
     - 8 bytes x 67.5 MHz
     - 540 MB/s
   * - stream payload
     - 63 of 64 slots carry stream data
     - 531.6 MB/s
   * - container port
     - 8 payload bytes x 75 MHz
     - 600 MB/s
   * - headroom
     - 600 / 531.6
     - 1.13
   * - ``container_ready`` share needed
     - 531.6 / 600, averaged
     - 88.6%
   * - core pops per link word
     - 75 / 67.5
     - 1.11
   * - stream FIFO
     - 512 words x 8 bytes
     - 4096 bytes
   * - FIFO in pixels, 24 bpp
     - 4096 / 3
     - 1365 (0.71 of a 1920-pixel line)
   * - FIFO in pixels, 30 bpp
     - 4096 x 8 / 30
     - 1092 (0.57 of a 1920-pixel line)
   * - longest ``container_ready`` low, one stream with 63 slots
     - 4096 bytes / 531.6 MB/s
     - 7.7 us
   * - longest ``container_ready`` low, four equal streams
     - 4096 bytes / 132.9 MB/s
     - 30.8 us

The last two rows are lower bounds, because blanking, stuffing and packets
are dropped and a stream carries fewer pixel bytes than payload bytes. Each
FIFO word leaves as one container. A line of L bytes costs ceil(L/8)
containers, and a 1920-pixel line is a whole number of words at both pixel
sizes (720 and 900).

Each FIFO also holds 16 line markers. A line needs at most two marked words,
its first and its last, and the markers hold 8 lines. They fill before the
words only for lines shorter than 512 / 8 = 64 words (170 pixels at 24 bpp,
136 at 30 bpp).

Ingress FIFO. The write pointer is seen on the core side at most three core
edges after a write (one edge to sample it and two synchronizer flops). After
an idle spell the front gate needs two more edges, one to register the need
and one to pass the pop. A word therefore waits at most 5 core cycles
(66.7 ns, 4.5 link clocks), and no more than 5 words are ever held. The FIFO
has 8 entries, which leaves 3 spare. The link does not stall, and a write
that finds the FIFO full is a design error. The ingress asserts that it cannot
happen while ``core_clk`` runs.

Stage budget. Of the 13.333 ns core period, 0.4 ns goes to uncertainty, about
0.9 ns to clock-to-output and setup at ss, about 0.2 ns to skew inside a
region and 0.55 ns to the 5% derate. With about 2 ns of wire that leaves about
9 ns of cell delay a stage. A sky130 full adder or mux4 costs about 1.2 ns at
ss, and a stage holds seven or eight of them. The wide reductions are
pipelined for this: the 8-symbol compaction in each unpacker, the CRC over
112 bits in the packer and the 64-entry table decode in the framer.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - unit
     - clocks
     - function
     - cells
     - flops
   * - ingress
     - ``clk_link``, ``clk_core_ao``, ``clk_front``
     - lane deskew on control symbols, 8 x 72-bit FIFO with Gray pointers, at most one pop a cycle
     - 3,000
     - 800
   * - framer
     - ``clk_front``, ``clk_core_ao``
     - MTP lock, word rotation, ACT detection, active slot table, steering, stream needs
     - 3,000
     - 600
   * - unpacker (each)
     - ``clk_stream[s]``
     - symbol compaction, blanking state, MSA capture, pixel packing, write queue
     - 4,500
     - 550
   * - stream FIFO (each)
     - ``clk_stream[s]``, ``clk_packer``
     - two 512 x 32 SRAMs, registered pointers, 16-entry marker queue
     - 300
     - 40
   * - recovery
     - ``clk_recovery``
     - 32-bit pixel count and phase per stream, sequential divider
     - 3,200
     - 400
   * - packer
     - ``clk_packer``
     - round robin over non-empty FIFOs, SRAM read, container format, CRC-16, output register and skid
     - 4,000
     - 600
   * - config
     - ``clk_cfg``, ``clk_core_ao``
     - AXI4-Lite slave, pending table, enables, formats, status, events and counters
     - 2,000
     - 500
   * - clocks
     - all
     - root muxes, regional and balance gates, cfg divider gate, reset synchronizers, enable registers
     - 300
     - 40
   * - total at 4 streams
     -
     -
     - 34,700
     - 5,300

The cell counts are before scan and are planned values. Synthesis is not
padded or cut to meet them.

Kit cells and SRAMs appear only inside wrappers: ``mstb_clock_gate``
(``sdlclkp_4``), ``mstb_clock_mux`` (an inverting ``mux2i_4`` and a
``clkinv_16``) and ``mstb_stream_ram`` (two SRAM macros). Synchronizers are
``mstb_sync`` (two or three flops for a level) and ``mstb_reset_sync``
(release on the second edge, assertion at once or on the second edge,
bypassed in scan).

Each link word passes the ingress, the framer and one unpacker in order. The
ingress deskews the lanes in the link domain and writes the FIFO. On the core
side it pops at an edge only if the front gate passes that edge and the FIFO
holds a word, and the word is captured into ``in_valid``, ``in_data`` and
``in_k`` at that edge.

The PHY's four-symbol grouping has an arbitrary phase against the MTP. The
framer therefore rotates each word by the lock phase with a 4-way shifter and
one word of history. Each later stage sees slot 4k+i at symbol i of word k,
and an ACT switch falls on a word boundary.

The framer drives the stream word bus. ``st_data`` and ``st_k`` carry the
rotated word, lane 0 symbol i in ``st_data[8*i+:8]`` and lane 1 symbol i in
``st_data[32+8*i+:8]``, with flags ``st_k[i]`` and ``st_k[4+i]``.
``st_mask[4*s+i]`` says that slot i of the word belongs to stream s. The mask
is already 0 for a disabled stream, while the framer is not locked and while
steering is held. ``st_resync`` marks the first word after a lock or relock.
Streams 1 and 2 take ``st_*`` directly. Streams 0 and 3 sit in the east band,
across the macro block from the framer, and take ``st_far_*``, which is one
more register stage on ``clk_front``.

Each unpacker takes its masked symbols in slot order, lane 0 before lane 1, so
0 to 8 symbols a word. It keeps the blanking state of the stream grammar and
passes data symbols only from BE to the next BS. It writes its FIFO at most
one word a cycle through a small write queue, because a line end can complete
two words in one cycle. Only words whose marker differs from ``MARKER_PLAIN``
carry one (``wr_marked``). The FIFO keeps a 16-entry queue of address and
marker pairs and attaches the head marker to the word read at that address.
Its full flag covers both the 512 words and the 16 markers.

A FIFO word written in cycle n is readable from cycle n+1, and a slot is
rewritten only after the cycle in which it is read. A read and a write
therefore cannot meet on one address.

The recovery unit advances each enabled stream's pixel count once for each
word popped from the ingress FIFO. A word stands for one link clock, and this
is the link-clocked accumulator without a wide crossing. Per word it adds the
quotient and the remainder of 4 x Mvid / Nvid and compares once. A sequential
divider recomputes them when Mvid or Nvid change, and no divide sits in the
per-word path. The container timestamp is the stream's count when the packer
forms the container.

Configuration and the core
--------------------------

``pending_table``, ``stream_enable``, ``format_sel`` and ``pending_dirty`` are
``clk_cfg`` flops that core logic reads directly. They belong to the
synchronous cfg and core family and are timed like any other path.

The pending table lives in the config domain, whose clock runs whenever the
core is out of reset. A write that arrives while the front gate is closed, or
while the link is stopped or in reset, is therefore kept, and the framer reads
the table at the switch. A core reset stops ``clk_cfg`` at once, and the AXI
readys fall on its second ``core_clk`` edge, before ``clk_cfg`` runs again, so
no write is answered that the table could miss.

TABLE_CMD ACTIVATE and KEEP reach the framer as toggles (``activate_toggle``,
``keep_toggle``) that flip once per command. The framer keeps a copy of each
and acts when they differ, and a difference is part of its need. We use
toggles because a one-cycle pulse would be lost while the front gate is
closed.

The framer flips ``table_switch_toggle`` at each switch (ACT or ACTIVATE) and
pulses ``table_switched`` for one core cycle. The config clears
``pending_dirty`` when the toggle changes, unless a pending-table write lands
in the same cfg cycle.

Steering hold. When the framer locks while ``pending_dirty`` is set, it holds
every stream off until an ACT or a TABLE_CMD. A reset or a loss of lock can
hide an ACT that the source sent, and the hold stops the old table from
steering the new allocation.

Core events (``align_lost``, ``lock_lost``, ``table_switched``,
``overflow[s]``, ``container_sent[s]``) are one-cycle pulses. The config
captures them on ``clk_core_ao``, where the sticky EVENTS bits and the counters
live, and software clears them from ``clk_cfg``.

Memories
--------

The block holds eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros, two for
each stream, each 683.1 x 416.54 um. Both macros of a stream sit behind one
``mstb_stream_ram`` wrapper (512 x 64). Port 0 only writes and belongs to
the stream's region. Port 1 only reads and belongs to the packer's region.
Since release 1.3 each port has a gate of its own in the wrapper, which passes
only the edges at which the port is selected (Glenrock-MSTB power recovery).

Read data appears after the falling edge that follows the read (0.38 to
0.53 ns at tt), and the model drives X again just after the next rising edge.
The packer therefore registers ``dout1`` on the first rising edge after the
read. The half-cycle read margin is an estimate, since the macros have
typical Liberty only and sign-off derates them by 10%:

.. list-table::
   :header-rows: 1

   * - item
     - ns
   * - period
     - 13.33
   * - data valid after the falling edge, 0.53 ns + 10%
     - 6.67 + 0.58
   * - uncertainty
     - 0.40
   * - capture setup
     - 0.30
   * - skew between macro ``clk1`` and the capturing flop
     - 0.35
   * - left for the ``dout1`` wire, the period less the rows above (estimate)
     - 5.03

The farthest ``dout1`` pins, on the A column, are about 1.4 mm of channel from
the packer. With repeaters that takes well under the 5 ns left.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - sinks
   * - ``core_clk``
     - port at the north-east corner, serializer TX PLL
     - 13.333 ns (75 MHz)
     - ingress read side, framer, unpackers, FIFOs, recovery, packer, always-on flops
   * - ``link_clk``
     - port on the west edge, PHY symbol clock
     - 14.815 ns (67.5 MHz)
     - ingress write side
   * - ``cfg_clk``
     - divider gate on the core trunk
     - 26.667 ns (37.5 MHz)
     - config registers
   * - ``scan_clk``
     - port on the north edge near ``core_clk``
     - 40 ns (25 MHz)
     - every flop, in shift only

``cfg_clk`` is ``core_clk`` with every second pulse removed by the divider
gate. It rises with every second rising edge of ``core_clk`` and is high for
one ``core_clk`` high phase, a 25% duty cycle. Paths from cfg to core and from
core to cfg are timed as one synchronous family with one core period in
either direction and without exceptions. ``cfg_clk`` leaves the block on
``cfg_clk_out`` beside the AXI pins (Glenrock-MSTB integration notes, section
AXI timing reference).

``link_clk`` is asynchronous to the others. The only crossings are the ingress
FIFO (Gray pointers through three flops into the core and two into the link
domain), the reset synchronizers
and single-bit status levels through ``mstb_sync``. The config domain writes
nothing in the link domain.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_mode`` selects
``scan_clk`` at the two root muxes (core at the north-east corner, link at the
west edge), ``scan_en`` forces all clock gates open through their test enables,
and ``cfg_clk`` is ``scan_clk`` through its open divider gate. Each reset then
comes straight from its pin.

The 8 chains each stay within one clock tree, link or core with cfg. The link
domain, most of it the ingress FIFO's 8 x 72 storage flops, fills one chain of
about 700 flops, and the core and cfg flops fill the other seven at about 660
each. A load takes about 700 x 40 ns = 28 us. The chains are stitched by
location after the first global placement and end at the south-edge scan
pins. No chain ends on a synchronizer's first stage.

Clock gating
------------

Core flops and macro clock pins sit in regions, each behind one gate cell
(``sky130_fd_sc_hd__sdlclkp_4`` in ``mstb_clock_gate``). The always-on flops
sit behind balance gates whose enable is tied high, so that each core sink
passes one gate cell. Since release 1.3 the macro ports and the banks that
load in few of their region's open edges have gates of their own beside
their region's gate, on the same root, with the region's enable ANDed into
theirs (Glenrock-MSTB power recovery). The table gives the regions; those
gates count with the region whose enable they carry.

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - need for the next edge
   * - ``clk_front``
     - ingress read data path, framer
     - ``in_pending``, or the framer's need (a valid word in or entering its pipeline, a table command waiting, a switch to complete)
   * - ``clk_stream[s]``
     - unpacker s, FIFO s write side, ``clk0`` of its two macros
     - a word with one of stream s's slots reaches unpacker s at the next-but-one edge (registered decode in the framer), or ``unpacker_busy[s]``
   * - ``clk_recovery``
     - pixel counts and divider
     - ``recovery.busy``, or ``front_open`` and ``in_pending``
   * - ``clk_packer``
     - packer, FIFO read side, ``clk1`` of all macros
     - ``packer.busy``, any FIFO not empty, or any unpacker ``wr_en``
   * - ``clk_core_ao``
     - reset synchronizers, ingress read pointer and its synchronizers, ``in_pop``, read-in-flight flags, gate enable registers, event capture
     - balance gate, enable tied high

Enable timing. Each unit drives its region's need as a combinational signal.
``mstb_clocks`` registers each need on ``clk_core_ao``, and the gate passes
only the edge after the one that loads it. A need computed in the cycle before
edge E must therefore be 1 if the region has anything to do at edge E+1. That
covers the stage valids that will exist after E, a read in flight, read data
to capture, an output register that is full and not taken, and a flush.

A register inside a gated region holds its value while the gate is closed. A
valid bit captured at the last open edge is still 1 when the gate opens
again. Every valid or pending register must therefore be cleared at an open
edge before the gate may close, and the need keeps the gate open for that
edge. A gate that opens more often than needed is always correct. A need that
comes one edge late loses or duplicates data.

The port and bank gates of release 1.3 are the exception: their enable is the
region's registered enable ANDed with the access or load condition that the
region's flops give in the cycle before the edge, unregistered
(Glenrock-MSTB power recovery, Enable timing).

Specific rules:

* The ingress pops at edge E only if ``front_open`` (the front gate passes E)
  and the FIFO is not empty.
* ``in_pop`` is high in the cycle after each pop edge, and the recovery counts
  it at the following edge, which is why its need includes ``front_open`` and
  ``in_pending``.
* The stream decode counts the extra bus stage of streams 0 and 3. It uses the
  table that will be active when the word reaches the unpacker. The ACT
  switch is therefore looked ahead by one word.
* When a stream is disabled, or an ACT takes its last slot, its need stays
  high for the flush that clears its pack register, byte count and MSA-valid,
  and the gate then closes. A stream that is enabled takes symbols from the
  next line start.
* ``cfg_clear`` opens all regional gates while it is high. The framer's active table
  clears at a ``clk_front`` edge, and the flushes that the cleared enables
  start need open edges too.
* The enable registers come out of a core reset open. All regions are
  therefore clocked during a core reset, a cfg clear that overlaps it still
  reaches the active table, and idle regions close one edge after release.
* The core reset holds the divider flop that times the cfg gate, so
  ``clk_cfg`` starts from a known phase and stops while core logic is in
  reset. A cfg clear that ends inside a core reset is held on the always-on
  branch until a cfg edge has taken it, so the configuration still clears
  when the two resets overlap. The AXI slave arms a transfer only once the
  clear has ended.

Enable setup. The enable registers sit on the always-on branch and launch
late in the tree, while their gates see the clock before the local trees.
The margin is derived with the trunk (Clock trunk).

Gated share. Only ``core_clk`` flops count. The cfg flops have a clock of
their own, and the balance gates do not close.

.. list-table::
   :header-rows: 1

   * - flops
     - planned count
   * - behind regional gates (ingress read data, framer, unpackers, FIFOs, recovery, packer)
     - about 4,030
   * - always-on (synchronizers, pointers, enables, event bits, the 16-bit switch count, four 32-bit container counters)
     - about 200
   * - gated share
     - about 95%, against at least 85%

Synthesis adds no clock gates of its own. The nine gate cells of
``mstb_clocks`` and, since release 1.3, the 35 port and bank gates of the
units are the only ones that synthesis writes. The placement stage adds one
spare gate a region from release 1.4 (spare cell plan), tied closed and on no
clock net. Every gate takes its clock from the root, so no sink passes two
gates. The share is counted on the final netlist and reported with the trunk
report.

Clock trunk
-----------

Release 1.0 reached 4.41 ns of ``core_clk`` insertion against 3.5 ns. Its
stage tables (run records ``clock-1``, ``clock-3``, ``route-2`` and
``release-7``) name five causes, and this trunk removes each of them:

* The root ``mux2_4`` is a two-stage cell and took 0.47 ns at ss. An
  inverting ``mux2i_4`` that drives one ``clkinv_16`` beside it takes 0.28 ns,
  and the inverter restores the polarity inside the wrapper.
* A ``clkbuf_16`` root buffer after the mux took 0.48 ns and covered no
  distance. The root inverter now drives the heads directly.
* Head nets ran up to 1.5 mm on met1. Double width on met3 and met4 found no
  room in the channels, whose met3 also carries the write and band buses,
  and the router fell back to met1; double spacing on met3 did the same. The
  rule is now double spacing on met4 only, every trunk and gate-level net is
  held to met3 and met4, and the trunk nets reach only inverter inputs
  (below).
* Balance pads lifted the latest sink 0.45 ns above the latest natural path.
  Pads now stay under a ceiling, the latest sink of the unpadded trunk, and
  the pad delays are the cells' own delays at ss instead of thresholds
  below them.
* The recovery and stream 0 gates stood 3.5 to 4.2 mm from the pin in the
  west band. They move to the east band (Floorplan).

Every ``core_clk`` sink passes the same seven stages. Each gate and clone
takes its clock from a ``clkinv_2`` tap beside its CLK pin. The taps are
grouped by up to 10 within 200 um, and each group hangs from one head beside
the root inverter over a single wire. A gate sees the root through two
inverters, and the trunk nets reach only inverter inputs, which the router
keeps on the clock layers. A head is the smallest inverter whose estimated
load (its wire at 1.15 times the Manhattan distance, the group's own wire and
the taps) keeps the slew at the taps near 0.8 ns: ``clkinv_4`` up to 0.15 pF,
``clkinv_8`` up to 0.32 pF and ``clkinv_16`` above. Most heads then are
``clkinv_16``, about 0.85 pF in all, so a second ``clkinv_16`` on the mux
output takes every other head by distance, and each root inverter drives
about 0.45 pF.

Two changes followed release run 18, whose sign-off found slews over the
1.0 ns limit at ss on the trunk. The inverting mux pulls its output up slowly
and rose in 1.02 ns into both root inverters (0.074 pF); a copy of the mux
beside it, on the same three inputs, now drives the second inverter alone,
for about 0.55 ns each by the Liberty. The far heads carried 0.64 to 0.85 pF
over 2.3 to 3.4 mm, and their taps saw 1.0 to 1.24 ns in sign-off: a branch
whose head would carry more than 0.6 pF gets a ``clkbuf_16`` halfway along the
route that leaves the root westward. On the trial placement's routed design
this took the worst tap input from 1.04 to 0.73 ns at ss in the flow's own
extraction, and the routed insertion before the ECO from 3.180 to 3.295 ns.

Release run 20's sign-off then failed the port-buffer rule on the mux copy:
the core_clk pin met two cells. The copy is gone again, and the active edge
sets the cells. When core_clk rises the mux output falls, the root inverter's
output rises, and the heads' and repeaters' outputs fall. A plain ``inv_16``
falls in 0.33 ns into 0.45 pF at ss where the ``clkinv_16`` takes 0.48 ns, and
a ``buf_16`` falls in 0.58 ns where the ``clkbuf_16`` takes 0.69 ns; their
slower rise is the inactive edge and stays under the 1.0 ns limit. The
repeated branches, which hold the latest sinks, take the plain cells. The
root inverter (``clkinv_16``) takes the heads of the farthest branches up to
0.45 pF, and a ``clkinv_8`` beside it on the same mux output takes the nearer
heads, whose gates come early and are padded in any case: the mux then
drives 0.064 pF and rises in 0.82 ns by the Liberty. On release run 20's
placement the clock stage's latest sink fell from 3.256 to 3.010 ns, and the
routed trunk before the ECO read 3.036 ns. The table below is the plan
before these changes, and ``scripts/trunk_plan.py`` models neither the
repeaters nor the plain cells; the placement estimate models both.

A repeater stands halfway along the route that leaves the root westward,
unless that route's turn south would fall in or beside a column channel (a
gap under 100 um between two macros side by side): then it stands halfway
along the route that leaves southward, down the east band and west along
the row channel. The repeater net of the two gates below the A-B column
channel ran 430 to 1,790 um on met2 there in release runs 19 and 20 and the
trials after them; south first it ran within its pin access.

In the ECO, a gate that lies under the spread aim but that no pad fits under
the ceiling, short of less than 0.12 ns of headroom, has the ``clkinv_16``
beside it swapped for an ``inv_16``, narrower at the same origin, whose fall
(the active edge there) is 0.06 to 0.1 ns faster; the next round pads it.
Tap trims stay held on the routed design, where they left li1 spacing
faults.

The latest sink is that of a gate 3.5 mm from the pin. Delays are from the
kit's ss_100C_1v60 Liberty with the 5% late derate, for the rising edge at
the sinks, with wire at 0.18 pF/mm (met3 and met4 from the platform's layer
values) and routed wire 15% longer than the Manhattan distance.
``scripts/trunk_plan.py`` prints the table.

.. list-table::
   :header-rows: 1

   * - stage
     - cell and placement
     - input slew, ns
     - load, pF
     - delay, ns
     - arrival, ns
   * - root mux
     - ``mux2i_4`` within 50 um of the pin
     - 0.150
     - 0.087 (two root inverters)
     - 0.419
     - 0.419
   * - root inverter
     - ``clkinv_16`` beside the mux, with a second one on the same net
     - 0.416
     - 0.452 (half of 22 ``clkinv_16`` and 2 ``clkinv_8`` heads)
     - 0.556
     - 0.975
   * - head
     - ``clkinv_16`` beside the root inverter
     - 0.460
     - 0.885 (4.0 mm routed to the group, 0.6 mm within it, 10 taps)
     - 0.945
     - 1.920
   * - tap
     - ``clkinv_2`` beside the gate's CLK pin
     - 0.919
     - 0.006
     - 0.285
     - 2.205
   * - regional gate or clone
     - ``sdlclkp_4`` at the median of its leaf groups
     - 0.193
     - 0.043 (local driver)
     - 0.501
     - 2.707
   * - local driver
     - ``clkinv_16`` beside the gate
     - 0.233
     - 0.212 (up to 6 leaves within 150 um)
     - 0.311
     - 3.018
   * - leaf
     - ``clkinv_8`` (``clkinv_4`` for 12 sinks or fewer) at the median of up to 22 sinks within 60 um
     - 0.235
     - 0.070
     - 0.227
     - 3.245

The table leaves out the head wire's resistance, about 0.1 ns at 4 mm, and
the placement estimate below takes it in. The sinks see 0.145 ns of slew.
Each gate's sinks are split into leaf groups, and the leaf groups into clones
of at most 6 within 150 um. Every SRAM clock pin is a leaf group of its own,
with its inverter on the free site next to the pin, because the wire into an
SRAM pin must stay within the antenna limit that holds where the pin's own
diffusion is not counted. The cfg gate is not cloned. A core reset stops it
at its enable at once, and copies reached by that stop at slightly different
times could split one cfg edge between the cfg registers and ``cfg_clk_out``.
It stands at the median of its leaves, and a ``clkbuf_16`` beside it drives
one ``clkinv_16`` at the median of each group of up to six leaf groups, where a
copy would have stood. ``cfg_clk_out`` keeps a driver of its own beside the
gate, which the ECO makes a ``clkbuf_16`` with a ``clkbuf_4`` as the port's
buffer: the AXI inputs are timed from the
port, and with a ``clkbuf_8`` and the ``buf_1`` that port buffering gives,
the port came 0.89 ns after the cfg registers of the worst AXI read path.

Reach. The stages cost about 0.2 ns per mm: a gate at 1 mm gives 2.72 ns at
its latest sink, at 3 mm 3.15 ns and at 4 mm 3.35 ns. The head's slew binds
first. With the routed length it reaches 0.95 ns at the taps, against the
1.0 ns limit of the constraints, at 3.66 mm from the pin. The reach rule for
this trunk is therefore a gate or clone at most 3.6 mm (Manhattan) from the
``core_clk`` pin and a sink at most 0.5 mm from its gate. The 3.2 ns aim
holds up to 3.3 mm. The farthest clone of the floorplan, beside ``clk1`` of
stream 0's A macro, stands at 3.53 mm and plans 3.25 ns at its sinks, which
leaves 0.25 ns for routing and the ECO under 3.5 ns.

Balance. The ceiling is the latest sink of the trunk as first built: no pad
or trim may lift a gate's latest sink above it. Early gates get delay cells
ahead of CLK, aimed at the latest gate as first built. The ladder is the
delay that each cell adds between the tap and GCLK as the clock stage
measures it (``clkdlybuf4s50_2`` 0.92 ns, ``clkdlybuf4s25_2`` 0.50 ns,
``clkdlybuf4s18_2`` 0.34 ns, ``clkbuf_2`` 0.19 ns), less than the cells' own
delays because a pad sharpens the gate's input. Up to two pads a round fill
a gap from below, and a set of pads must fit the headroom with 5% more
and 0.01 ns. What is left under the smallest pad goes to the gate's tap,
which may become a ``clkinv_1``, ``inv_1`` or ``clkinvlp_2`` (0.03, 0.08 and
0.19 ns slower at the far heads' slew, none of them wider). Gates with a
short tree get cells after GCLK, aimed only at 0.3 ns below the latest
middle of sink arrivals, which is as far as the skew needs. The clock stage
balances on placement estimates and lowers any gate that it lifted over the
ceiling. The ECO first routes again every clock net with a rule that runs
more than 20 um of met1 and met2 a pin, since the global router may give
up a trunk net's rules under congestion. It then measures the routed design
at ss in up to five rounds. The ladder is replaced by each pad cell's median
delay as routed ahead of the gates. A gate over the ceiling loses pads; a
gate more than 0.03 ns past the latest natural gate loses its last pad; a
gate more than 0.19 ns before it is padded up to it, under the ceiling;
gates in that window are left as they stand, which holds the spread to
about 0.22 ns with 0.03 ns for the last reroute. The last round only
lowers. It leaves the taps as the clock stage chose them,
because a tap swapped on the routed design left li1 spacing faults against
the unchanged routes beside it. Setup and hold at both corners
are repaired after the balance, twice, and hold in shift mode last. Gate
arrivals are held within 0.25 ns, and the 0.6 ns skew limit leaves 0.35 ns
for the local trees. Skew is taken on late arrivals at ss, as the trunk
report measures it, and sign-off's clocks check holds the port-to-register
skew with its own derates.

Enable setup. An enable register launches at the sink latency (up to about
3.3 ns) and its gate's CLK pin sees the clock at 1.9 to 2.3 ns (about 1.8 ns
with the early derate). The enable then has 13.33 + 1.8 - 3.3 - 0.71 (clock
to output of ``sdfxtp_1``) - 0.49 (gate setup) - 0.40 = 10.2 ns to reach
every clone of its gate, which the enable nets meet with repair buffers.

Placement estimate. Before the clock stage runs, we estimate the trunk on
the placed design (``make trunk-estimate``). The estimate splits each gate's
sinks into leaf groups and clones, and the clones' taps into branches, by
the clock stage's own rules, sizes each head by the stage's load rule and
splits the root the same way. Each stage is looked up in the kit's
ss_100C_1v60 Liberty with the 5% derate at the load of its own net. A net's
wire is the spanning tree of its pins plus 15%, at 0.18 pF and 0.157 kohm
per mm, with Elmore delay. No term is fitted to a routed run, so the
comparison with the trunk report tests the model. The balance follows the
clock stage with the same ladder, trims and ceiling. A clone whose tree is
longer than that of the clone setting the aim therefore stays early, and the
spread rule fails when the gate arrivals still differ by more than 0.25 ns.
Clone trees run from about 0.65 ns (an SRAM pin or a lone flop) to 1.0 ns
(six full leaf groups), so the spread can fail only where a clone with a
short tree arrives last. The reach rule is judged on the estimated clones,
because the clock stage places every gate among its own sinks.

``link_clk`` drives only the ingress write side near its pin, through the
same root cells and a local tree built by the tree builder with clusters of
20 within 60 um. Its insertion is about 1.6 ns against 3.0 ns and its skew
under 0.3 ns. The tree builder keeps its new cells clear of the unit
regions, whose groups they do not join, and spends skew on timing unless a
limit bounds it. With the regions of release runs 19 and 20 the ingress leaf
buffers stood on the region's edge, up to 200 um from their sinks, the
builder's own estimate read 463 ps of skew, and the routed skew was 0.495
to 0.505 ns against 0.5 ns. The clock stage now takes the regions away
while the tree is built and puts them back after it, each new cell inside a
region joining its group, and bounds the tree's skew at 0.2 ns: on release
run 20's placement the builder's estimate read 15 ps of skew and 11.3 mm of
wire (17.2 mm before). The trunk report measures ``core_clk`` insertion and skew from
the ``core_clk`` port to every flop and macro clock pin below it, the cfg
registers included, the gate arrivals and their distances, ``link_clk`` and
``cfg_clk_out`` on the routed design, lists every trunk and gate-level net's
length on each layer, and compares the latest sink with the latest sink
that the design would have without its pads.

Trunk report rules. Besides the limits above, the trunk report holds two
rules on the routed design, judged at ss, each with a bad case that must
fail. Clock layers: every net from the root mux output to the gate CLK
pins, pads included, and below each gate every net down to the leaf inverter
inputs, may run at most 30 um of met1 and met2 for each of its pins. The
allowance comes from the 816 such nets of the release 1.0 layout, where short
gate-level nets reach 19 um a pin and the old near drivers 27 um, while its
head nets ran 648 to 1,537 um on met1. Balance overshoot: the latest actual
sink may exceed the latest natural sink (its arrival less the cell delay of
every pad on its path) by at most 10 ps, the load that pads change on a
shared driver. The release 1.0 layout misses both rules, by ten nets and by
0.459 ns. The bad cases are copies of the final DEF with a trunk net's met3
moved to met1, and with a pad below an early gate swapped to
``clkdlybuf4s50_2``.

Resets
------

The pins ``link_rst_n``, ``core_rst_n`` and ``cfg_rst_n`` are combined into
four internal resets in ``mstb_clocks``:

.. list-table::
   :header-rows: 1

   * - reset
     - from
     - synchronizer
     - clears
   * - ``link_side_rst_n``
     - link or core reset
     - ``clk_link``, asynchronous assertion
     - ingress link side (deskew, alignment, write pointer)
   * - ``front_rst_n``
     - core or link reset
     - ``clk_core_ao``, both edges synchronized
     - ingress core side, framer lock state and pipeline
   * - ``core_rst_sync_n``
     - core reset
     - ``clk_core_ao``, asynchronous assertion
     - unpackers, stream FIFOs, recovery, packer, and sets the enable registers open
   * - ``cfg_clear``
     - cfg reset
     - ``clk_core_ao``, both edges synchronized, active high
     - configuration registers, the framer's active table, events and counters, on a clock edge

The active slot table sits in the framer but is configuration. It is cleared
by ``cfg_clear`` only, and not by a core or link reset. ``cfg_clear`` acts on
a clock edge and not asynchronously, because core logic keeps running through
a cfg reset. In ``shift`` each reset comes straight from its pin.

Each reset alone:

* ``link_rst_n`` asserts ``link_side_rst_n`` at once and ``front_rst_n`` on
  the second core edge, so both sides of the ingress FIFO empty, and
  alignment and lock drop. The front clears on a core edge because the
  unpackers, the recovery and the active table keep running and take its
  word bus, pop and switch. The write pointer crosses three flops, so the
  cleared pointer reaches the read side only after ``front_rst_n`` holds it.
  The framer reports lock lost if it was locked. The unpackers, FIFOs and
  packer keep running, and words already in the FIFOs are sent. After relock
  the framer marks the first word with ``st_resync``. Each unpacker then drops
  its partial word and blanking state, waits for the next BE and marks that
  line resync. No word is popped while ``front_rst_n`` is asserted. The word
  popped at the edge that asserts it is counted at the next edge, as every
  word that leaves the ingress FIFO is (``in_pop`` takes the front reset as
  data, not at its reset pin), and the pixel counts then hold.
* ``core_rst_n`` asserts all of these resets except ``cfg_clear``. The tables,
  enables and formats are kept, so steering resumes after relock without a new
  ACT. If the pending table was written since the last switch, steering is
  held after relock until an ACT or a TABLE_CMD. ``container_valid`` stays low
  while it is asserted, and every AXI ready from its second ``core_clk`` edge.
* ``cfg_rst_n`` raises ``cfg_clear`` within three ``core_clk`` edges. The config
  registers clear on the next ``clk_cfg`` edge, and the active table clears on
  the next ``clk_front`` edge, which ``cfg_clear`` opens. All streams are
  then disabled and flush. Lock, the ingress and the FIFOs keep running.

Minimum length. The interface specification requires each reset pin to be
held low for at least 400 ns. Inside the block, the core reset and the link
side of the link reset act asynchronously and need no clock edge while they
are asserted, except that the core reset clears the AXI readys on its second
core edge. The link reset reaches the core side on the second core edge.
The cfg reset
is synchronized at assertion and so needs clock edges:

.. list-table::
   :header-rows: 1

   * - step of the cfg reset
     - core cycles
     - ns
   * - pin sampled and passed through two flops
     - 3
     - 40.0
   * - enable registered, then the gate passes the clearing edge (a ``clk_cfg`` edge falls among these two)
     - 2
     - 26.7
   * - total
     - 5
     - 66.7

The longest chain is thus 66.7 ns, and 400 ns is six times it. That leaves
room for the sampling uncertainty of the synchronizers and for any phase
between the reset and the clocks. Release takes at most three edges of the
domain's clock after the pin rises, which is 44.4 ns on the link side and
40.0 ns on the core side. The cfg registers leave reset on the first
``clk_cfg`` edge after ``cfg_clear`` falls.

After a link reset the lanes align after two MTPs with the same skew, and the
framer locks after two more headers, so containers resume at most four MTPs
(0.95 us) later, plus the wait for the next line start.

Floorplan
---------

Utilization here is standard cells, taps and macros over the core area, which
is also what the placement figures count.

.. list-table::
   :header-rows: 1

   * - item
     - derivation
     - area
   * - macros
     - 8 x 683.1 x 416.54 um
     - 2.276 mm2
   * - cells after scan swap
     - 5,300 scan flops at 31.3 um2, 29,400 others at an assumed 8 um2
     - 0.40 mm2
   * - taps
     - one 1.25 um2 tap per 28 um of row (checkerboard at 14 um), 1.64% of the rows
     - 0.06 mm2
   * - core at 45%
     - 2.736 / 0.45
     - 6.08 mm2
   * - outline, 4:3
     - sqrt(6.08 x 4 / 3) by 3/4 of that
     - 2.85 x 2.14 mm

Outside the macros the cells fill only about 12% of the rows, so the bands are
set by the macro stack and the trunk reach, not by cell area. Congestion is
expected at the channel mouths and in R23, which carries the buses between
the bands.

::

    north: AXI pins over the west band          scan_clk, scan_en, scan_mode, core_clk (NE)
   +---------------------------+-----------------------------------+-------------+
   | config     unpacker 1     | W3 write channel, trunk to west   |  recovery   |
   |                           | [A1 MX]  [B1 MX]      row 3       |             |
   | framer                    | R23 read channel, band buses ---> |  packer     |
   | ingress core  unpacker 2  | [A2 R0]  [B2 R0]      row 2       |  (container |
   |                           | W12 write channel  <------------- |  pins)      |
   | link pins                 | [A3 R180] [B3 R180]   row 1       |  unpacker 3 |
   | ingress (link side)       | R01 read channel  --------------> |             |
   |                           | [A0 MY]  [B0 MY]      row 0       |  unpacker 0 |
   | (link_clk, south-west)    | W0 write channel  <-------------  |             |
   +---------------------------+-----------------------------------+-------------+
    south: scan_in, scan_out

The macros form two columns (A holds bits 31:0, B bits 63:32) and four rows,
one row a stream, east of centre. The macro block is 2 x 683.1 um plus a 60 um
column channel, 1.426 mm, with a west band of about 0.95 mm and an east band
of about 0.45 mm. Vertically the stack is 4 x 416.54 um of macros plus
channels of 51.7 (W0), 75.8 (R01), 111.1 (W12), 151.9 (R23) and 78.5 um (W3)
as placed, which fills the core's 2.135 mm. The first layout had 54.4, 81.2,
81.2, 135.6 and 116.6 um. Counted as horizontal met1 and met3 wires across
each channel at eight points along the block on release run 18's routed
design, W12 used about 170 of 238 met1 and 110 of 119 met3 tracks at every
point, and R23 about 280 of 398 and 190 of 199 in its west third, while W3
used at most 51 and 65 of 342 and 171, W0 38 and 50 of 159 and 79, and R01
121 and 87 of 238 and 119. Placements from slightly different regions then
overflowed W12 and R23 by up to 34 and 45 tracks. W3 and R01 gave way to W12
and R23; the placement that followed routed with no overflow.

Every ``core_clk`` unit stands within the trunk's reach of 3.6 mm from the
``core_clk`` pin (Clock trunk), which leaves the south-west corner to the link
side of the ingress. The rows therefore hold the streams in the order 0, 3,
2, 1 from the south, and the two southern rows turn their write sides east:

.. list-table::
   :header-rows: 1

   * - row
     - stream
     - orientation
     - write side
     - unpacker
   * - 3 (north)
     - 1
     - MX
     - north-west, into W3
     - west band, north
   * - 2
     - 2
     - R0
     - south-west, into W12
     - west band, middle
   * - 1
     - 3
     - R180
     - north-east, into W12 and the east band
     - east band, middle
   * - 0 (south)
     - 0
     - MY
     - south-east, into W0 and the east band
     - east band, south

Write edges still face each other across W12 and read edges across R01 and
R23, but W12's two write sides open to opposite bands, so it needs no more
than a read channel. Streams 0 and 3, whose unpackers take the registered far
copy of the stream bus, fill the two eastern rows. No macro is turned by 90
degrees, because its pins and supply straps are on met4, which runs
vertically. Pin sides are always taken from the LEF: ``clk0`` is on the west
edge 41 um above the bottom and ``clk1`` on the north edge near the east end
in R0, so each SRAM's two clock pins sit at opposite corners whatever the
orientation. The channels have soft blockages so that the placer does not
fill their mouths, and macro edges sit on the row grid so that no short row
is left without taps.

The units stand in these regions (core coordinates, um). The distance is
from the ``core_clk`` pin to the region's farthest corner:

.. list-table::
   :header-rows: 1

   * - unit
     - region
     - farthest corner, mm
   * - ingress, link side
     - 20 to 550, 420 to 900
     - link domain only
   * - ingress, core side (read pointer, read data, pointer synchronizers)
     - 420 to 650, 1100 to 1250 (clear of unpacker 2's since release run 18, whose
       placement check refused the overlap)
     - 3.46
   * - framer (its far copy of the stream bus is left free)
     - 300 to 640, 1260 to 1680
     - 3.42
   * - config
     - 200 to 640, 1700 to 2130
     - 3.08
   * - unpacker and FIFO 2
     - 650 to 940, 880 to 1400
     - 3.45
   * - unpacker and FIFO 1
     - 650 to 940, 1620 to 2130
     - 2.71
   * - unpacker and FIFO 0
     - 2400 to 2830, 20 to 370
     - 2.56
   * - unpacker and FIFO 3
     - 2400 to 2830, 720 to 1070
     - 1.86
   * - recovery
     - 2400 to 2830, 1640 to 2120
     - 0.94
   * - packer, clock unit
     - by connectivity, beside the container pins and the gates' enables
     - 

Registers join their unit by name, and other cells join the unit that most
of their neighbours belong to. The config registers' outputs take no part in
that vote, because they hold values that change only on an AXI write. Gates
on the stream enables had otherwise joined the config region and pulled the
eastern unpackers' MSA capture 1.9 mm west and back.

The farthest SRAM clock pin is ``clk1`` of stream 0's A macro at 3.53 mm,
and its gate clone stands within 0.2 mm of it. The recovery now reads Mvid
and Nvid from the western unpackers across R23, and the config reads the
eastern unpackers' stream timing across it. R23 is therefore the widest channel. W3 carries the trunk's western heads
beside row 3's write edge; at 60 um those heads once ran on met1, but they are
now held to met3 and met4 from the clock stage on, and W3 at 78.5 um is still
the least used channel. These paths are pipelined only where the
placed timing calls for it.

Pins per edge:

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - count
   * - west, lower middle
     - ``phy_data[63:0]``, ``phy_k[7:0]``, ``link_clk``, ``link_rst_n``
     - 74
   * - east, upper middle (0.53 to 0.76 of the edge)
     - ``container_data[127:0]``, ``container_valid``, ``container_ready``
     - 130
   * - north, over the west band
     - 106 AXI pins, ``cfg_clk_out``, ``cfg_rst_n``
     - 108
   * - north, at the north-east corner
     - ``core_clk``, ``core_rst_n``, ``scan_clk``, ``scan_en``, ``scan_mode``
     - 5
   * - south
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - 16
   * - total
     -
     - 333

Pins are not a constraint. The 108 north pins over about 0.9 mm of the west
band use 6% of the met2 tracks there, and the 130 east pins over 0.5 mm of
the east edge beside the packer use 18% of its met3 tracks.

Signals route on met1 to met4. Power uses met4 and met5.

Power grid
----------

The grid has met1 rails, met4 vertical straps and met5 horizontal straps. Over
each macro met5 is joined to the macro's met4 supply pins (``vccd1`` to
VPWR, ``vssd1`` to VGND). The supply pins are the met5 straps at the west and
east die edges, which sign-off is given as power sources.

Static drop must stay within 2% on each rail, at the workload's power plus
5 mW for each macro. We size the grid at the 1.60 V slow corner, 2% of which
is 32 mV. The macro power is fixed and draws more current at the lower
voltage, and a grid that meets 32 mV at 1.60 V also meets 36 mV at 1.8 V.

.. list-table::
   :header-rows: 1

   * - load
     - basis
     - power
   * - macros
     - 8 x 5 mW
     - 40 mW
   * - cells (estimate before the workload run)
     - 5,300 flops x 0.041 pJ clock energy x 75 MHz = 16 mW, with the tree and logic about as much again
     - about 30 mW
   * - planning total
     - cells doubled for margin
     - 100 mW, 62.5 mA at 1.60 V

Almost all of the drop is along the met5 straps, which are fed from both ends
over the 2.85 mm width, with the macro current drawn in the middle 1.43 mm.
With the maximum met5 sheet resistance of 0.0358 ohm/sq, a one-dimensional
model of this load gives a drop at the centre of 23.5 mV for 40 um of met5
per rail and 15.7 mV for 60 um. We plan at least 60 um of met5 per rail across
the core height, which leaves 16 mV for met4, the vias and the met1 rails.
With met4 straps every 80 um those add well under 1 mV.

Stream count
------------

``NUM_STREAMS`` (3 to 5, planned 4) is the sizing parameter. The planned size
is 36,000 instances and eight macros. After the first synthesis the count is
set to the value whose sum of relative misses, in instances (cells of the
scan-ready netlist) and in macros, is smallest.

One stream was planned at about 4,800 cells, 13% of the instances, and two
macros, 25% of the macros. Since four streams miss no macros, any other count adds a
25% macro miss per step and gains at most 13% in instances. Four streams
therefore win unless a stream's cells exceed a quarter of the planned
instances (9,000 cells). A count other than four would need a floorplan of
its own (five streams need a third macro column), derived before the outline
is frozen. The link rate does not change with the count.

The first synthesis at four streams gave 38,238 cells, 6% above the planned
size, with about 7,300 cells a stream. Three streams would miss by about 39%
and five by about 51%, so the count stays at four (first-synthesis run
record).

Status
------

RTL freeze. The RTL was frozen at commit f95cb0e, after the last changes that
the first routed runs called for (the container CRC beside the output
register, the local Mvid and Nvid flops in the recovery unit, and the reset
handling that the later review asked for). From here an RTL change needs a
reason from a report, a review or a failing test. The one since is the root
clock mux of release 1.1 (Clock trunk), whose stage table was its reason.

Frozen outline. The die is 2867.18 x 2156.96 um (6,184,393 um2) and the core
2846.94 x 2135.20 um (6,078,786 um2), 4:3 with the long side east-west. It was
derived at 45% from 0.40 mm2 of cells, 0.06 mm2 of taps and 2,276,308 um2 of
macros. The first synthesis gave 404,906 um2 of cells (461,808 um2 after the
scan swap), so the floorplan starts at 46.1%.

The block is one flat level with no hardened partition, so sign-off times it
whole, and flat timing across a hierarchy does not apply to it.

The measured figures, the runs they come from and the items still open are in
the run records and the README. The trunk latency figures above are the
plan's budget. The routed trunk of release 1.1 gave 3.39 ns against the
table's 3.25 ns (run records), and the AXI timing reference is measured there
too (Glenrock-MSTB integration notes, section AXI timing reference).
