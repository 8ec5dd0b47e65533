ECO 1: stream busy in STATUS
============================

Release 1.2 adds the busy flags of the four streams to STATUS bits [15:12]
(Glenrock-MSTB interface, Registers). The change is made as a functional ECO
on release 1.1's routed database (commit ba9e6d2), so that the floorplan,
the clock trunk, the pins and every other cell stay as signed off. This note
is the plan of the ECO and the record of what it may change. Release 1.3
has the change in its RTL, and the patches, the ECO's sign-off configuration
and its carried cones are no longer in the repository after commit 0651666;
the cone carrier (``scripts/eco_cones.py``) and the ECO stage
(``flow/mstb/functional_eco.tcl``) stay for a later ECO.

Function
--------

A stream is busy while a finished word waits in its write queue, a word is in
its FIFO, or a read, a skid entry or the offered container of it is in the
packer. Every term already exists as a register or as logic on registers, so
the flags need no new register:

.. list-table::
   :header-rows: 1

   * - term
     - registers read
     - unit
   * - word in the write queue
     - ``u_queue.used`` (3 bits a stream)
     - unpacker, in its stream band
   * - word in the FIFO
     - ``u_fifo.write_pointer`` and ``read_pointer`` (10 bits each a stream)
     - stream FIFO, beside its SRAM pair
   * - read in flight
     - ``u_packer.read_pending``, ``read_stream``
     - packer
   * - skid entry
     - ``u_packer.read_slot``, ``skid_count`` and the stream ID of each entry
     - packer
   * - offered container
     - ``u_packer.out_valid`` and ``out_data[98:96]``
     - packer, by the container pins

The RTL change is a patch (``eco/status_busy_rtl.patch``): the queue and the
packer gain outputs, the top ORs the three terms, and the configuration unit
puts them into the STATUS read word. The frozen RTL in ``rtl/`` stays as it
is, and ``make`` still rebuilds release 1.1 from it. The bench change is a
second patch (``eco/status_busy_bench.patch``), which checks the flags
against the container port. The reference model predicts the FIFO words of
each stream and holds no register state, so the ECO leaves it unchanged.

Registers whose cones change
----------------------------

STATUS reaches the AXI port only through the read data register, so the only
registers whose next state changes are ``u_config.axi_rdata[15:12]``
(``eco/changed_registers.txt``). No register is added or removed, so the clock
tree and the scan chains keep every sink.

``make eco-synth`` synthesizes the patched copy with the frozen design's
script. Resynthesis reshapes logic across the whole netlist, so the changed
registers cannot be found by comparing structure: the plan names them, and
sign-off's equivalence proof of the ECO layout against the new netlist shows
that no other register needed a change. ``scripts/eco_cones.py`` takes the
input cones of the four registers from the new netlist, back to register
outputs and to ``cfg_clear``, which synthesis keeps with its own driver:

* 365 cells: the four read multiplexer slices with their copy of the address
  decode, the four FIFO pointer comparators and the packer's per-stream
  terms,
* 245 leaves: 80 FIFO pointer bits, 12 queue counter bits, 21 packer bits,
  the MVID, NVID, SIZE, CONTAINERS, SWITCH_COUNT and both slot-table sources
  of bits [15:12], the read address and ``cfg_clear``.

The old cones of the four D pins are swept once nothing reads them: 188
cells, all combinational, with the buffers that repair had put on them.

Placement of the new cells
--------------------------

The fill is taken out and every cell of release 1.1 is locked. Each new cell
starts at the mean position of the pins it connects to, found over twenty
passes for cells that touch only new cells, and the detailed placer puts it
on the nearest free site. The comparators and the queue terms land in the
stream bands beside their registers, the packer terms in the packer region,
and the multiplexer slices beside the configuration unit. The channel-mouth
keepouts of the frozen flow apply while the new cells are legalized. The
fill goes back in at the end.

New paths and budgets
---------------------

Every new path starts on a ``core_clk`` register (the stream, packer and
always-on branches of the trunk) and ends on ``u_config.axi_rdata[15:12]``,
clocked by ``cfg_clk``, the divided core clock. A core edge halfway between
two cfg edges leaves one core period, 13.333 ns, less the 0.4 ns setup
uncertainty. These are the same kind of paths as the MSA valid bits already in
STATUS. The farthest leaf, stream 0's queue counter in the east band, stands
3.8 mm (Manhattan) from the read data register, so the repair rounds buffer
the new nets and the leaf nets that now reach across the die. They repair slew and load with 15% in hand and setup
with 0.15 ns of margin and the 0.6 ns cfg allowance of the frozen slow-corner
stage (the flow's extraction reads the AXI read path faster than sign-off).
Hold is met by a wide margin, since the same edge launches and captures a path
that is several nanoseconds long.

Each register net that the new cones read gets a tap, a ``buf_2`` beside its
driver that drives all the new loads, so the register's own net gains one
small load near its driver. Repair may buffer the new nets, taps' nets
included, and resize the new cells. Every other cell and net of release 1.1
is held (dont_touch) during the rounds, so no start cell is resized and no
old path gains a buffer. In trial 1 (the ECO trials record), which let repair
buffer the register nets themselves, a buffer in front of ``u_packer.read_stream[0]``'s
old loads cost the packer's skid path 0.45 ns and sign-off setup failed at
-0.155 ns.

Routing
-------

Nets whose pins changed lose their wires and are routed again, after an
incremental global route. The detailed router also moves neighbouring wires
to make way for the new ones, and nothing in it holds them (dont_touch and
fixed wires do not). A trial that held every other net as special wiring, so
that only the changed nets could be routed, left the new cells' pins without
access and the router stopped with 142,762 violations (trial 2); it was
dropped. The
rerouted count therefore includes the neighbours.

Frozen table and targets
------------------------

``signoff/mstb_eco1.toml`` starts from release 1.1's final DEF and keeps the
ports, pin shapes, pin order, outline, clock tree and placement. Only the
removed cells are excepted from placement, listed in
``signoff/mstb_eco1_removed.toml``, which the ECO stage writes and
``make eco-frozen-except`` copies. The netlist, the logic and the base layers
are not kept, since the function changes and new cells and wires land on
every layer.

.. list-table::
   :header-rows: 1

   * - figure
     - bound
     - from the plan
   * - cells added
     - 1000
     - 365 cone cells, 244 taps and the repair buffers of the new nets (224 in release run 22; sign-off counts 822 in all)
   * - cells removed
     - 200
     - the old cones of the four bits, 188 cells
   * - cells resized
     - 0
     - start cells are held from repair
   * - cells moved
     - 0
     - start cells are locked while new cells are legalized
   * - nets rerouted
     - 5000
     - the nets with changed pins, the new nets, and the router's neighbour moves (3,178 in trial 1 of the ECO trials record, 3,250 in release run 22, of 4,583 counted)

What the ECO must still show on its own layout, with the same limits as
``mstb``: SIGNOFF PASS of ``signoff/mstb_eco1.toml``, the trunk report and
the gated-flop share against release 1.1's figures, and ``make check-views``
on the views written from the ECO database.

Release run 22 met every one of these: SIGNOFF PASS on ``mstb_eco1`` with
822 cells added, 188 removed, none resized or moved and 4,583 nets rerouted,
setup +0.039 ns and hold +0.158 ns, and on the ECO's layout the trunk report
(insertion 3.012 ns against 3.008 ns in 1.1), the gated-flop share (97.0%)
and ``make check-views`` pass.
