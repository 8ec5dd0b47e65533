Glenrock-MSTB power recovery
============================

Release 1.3 brings the workload power at tt from 131.6 mW (release 1.2,
release run 22) to at most 110 mW without changing the function at the
ports. The workload, its window and the 5 mW that the specification gives
each SRAM stay as they are. This note is the plan of the clock gating that
does most of it. It was written before the RTL and reviewed as described in
the design review.

Where the power goes
--------------------

Sign-off's power check of release run 22 (tt, the workload run,
``power/instances.tsv``) on release 1.1's layout, by cell kind:

.. list-table::
   :header-rows: 1

   * - share
     - mW
     - note
   * - SRAM macros, specification
     - 40.0
     - 5 mW each, fixed
   * - SRAM macros, clock pins
     - 27.8
     - 13.8 pJ on each edge of ``clk0`` and ``clk1``, selected or not
   * - flip-flops
     - 28.3
     - 3,614 ``sedfxtp_1`` alone 13.7
   * - clock gates, inverters and buffers of the trees
     - about 17
     - stream gates' leaf inverters 3.8
   * - repair buffers and inverters (``rebuffer*``)
     - 11.4
     - 9,503 cells
   * - other logic
     - about 6
     -

A flop behind an open gate draws about 3.2 uW at 75 MHz whether it loads
or not, so a bank that loads in few of its region's open cycles pays mostly
for its clock. The SRAM clock pins toggle whenever the stream's region or
the packer's region is open, about 83% of core cycles, while each port is
selected in about a quarter of them.

New gates
---------

Every new gate is a ``mstb_clock_gate`` (``sdlclkp_4``) in the unit that
owns the sinks. Its enable is the registered enable of the region that the
sinks belong to, ANDed with the access or load condition of the bank for
the coming edge. The duty is the share of the region's open edges in which
the condition holds, measured on the RTL over the workload run (4,764 core
edges); the saving is the bank's clock share in release run 22 times the
edges it no longer sees.

.. list-table::
   :header-rows: 1

   * - gate
     - sinks
     - enable for edge E
     - duty
     - saving, mW
   * - ``g_stream[s].u_fifo.u_ram.u_write_gate``
     - ``clk0`` of both macros of stream s
     - ``stream_open[s] & write``
     - 19 to 21%
     - about 11
   * - ``g_stream[s].u_fifo.u_ram.u_read_gate``
     - ``clk1`` of both macros of stream s
     - ``packer_open & read``
     - 20 to 22%
     - about 11
   * - ``g_stream[s].u_fifo.u_marker_gate``
     - 16 marker entries (address and marker, about 17 flops each)
     - ``stream_open[s] & write & wr_marked``
     - 0.2%
     - 3.4
   * - ``g_stream[s].u_unpacker.u_queue.g_entry[k].u_gate``, k = 0 to 3
     - write queue entry k, 64 data and 8 marker flops
     - ``stream_open[s]`` and a take into entry k
     - 4.7 to 5.1%
     - 2.5
   * - ``g_stream[s].u_unpacker.u_msa.u_staged_gate``
     - the 12 staged MSA bytes
     - ``stream_open[s] & word_valid`` and a packet byte in the word
     - 1.2 to 1.6%
     - 1.1
   * - ``u_packer.g_skid[k].u_gate``, k = 0 to 2
     - skid entry k, 108 flops
     - ``packer_open & read_pending`` and ``write_slot == k``
     - 28%
     - 0.9

The regions are open in 81% (packer) and 85% (streams) of core edges. The
gates cost their own latch and the tap that feeds them on every edge, about
15 uW for each of about 60 gates and clones, so the net saving is about
28 mW against the 21.6 mW that the target needs. Banks that load in most of
their region's open edges (the grammar's and pack's word registers, 83 to
89%) keep their region's clock.

``stream_open[s]`` and ``packer_open`` are new outputs of ``mstb_clocks``,
its enable registers ``stream_gate_enable[s]`` and ``packer_enable``
(Clock gating in the plan): 1 exactly when the regional gate passes edge E.
``clk_core_root`` is the root clock that feeds the regional gates; it may
reach only gate CLK pins. A new gate therefore passes a subset of its region's
edges, and a sink behind it sees an edge only where it did before and its
bank or port is used. The write and read conditions are those that the
chip selects already carry, so the macros see the same selected edges as
before. The chip selects stay, because in scan shift every gate is open.

The queue entries lose the load condition that their gates now carry and
load on every edge that reaches them. The marker entries, the staged MSA
bytes and the skid entries keep theirs. For those three a gate enable held
at 1 would reload stale data that the main bench sees only with 16 markers
held, never for the staged bytes (proved equal at the unit's outputs) and
only with the container port stalled for the skid (design review, V2). With
the condition kept, a widened enable only adds edges that load nothing, and a
narrowed one is still seen. The regional term of each enable and the SRAM
port gates are redundant with the access or the chip select, so their
mutants change nothing at the ports and are listed as such.

Where they stand
----------------

A new gate takes its clock from the ``core_clk`` root, like the regional
gates, and not from its region's gated clock. Behind a regional gate it would
add its own delay (about 0.5 ns at ss) to its sinks: the SRAM pins would
then arrive late, the half-cycle read from the far macros would lose that
much, and the skew would reach about 0.9 ns against 0.6 ns. Beside the
regional gate, every ``core_clk`` sink still passes exactly one gate cell and
the same seven stages (Clock trunk in the plan). The clock stage treats the
new gates as it treats the regional ones: it splits their sinks into leaf
groups and clones, gives each clone a tap on a head, and balances them. Each
SRAM clock pin stays a leaf group of its own, now below its port gate. The
SRAM insertion delay and the read margin are unchanged.

The tree grows by 35 gates and their clones, each with a tap. A write or
read gate needs a clone at each of its two macros, whose like pins stand at
least 417 um apart, so the new gates come to about 45 to 50 clones. Each
``clkinv_16`` head added to a root inverter costs about 0.045 ns on every
sink below it, and five use up the 0.25 ns that the farthest clone has left
under 3.5 ns. The placement estimate of the first placement with the new
gates gives the clone, tap and head counts, both root loads and the latest
sink (trial 1), before the layout goes on.

Enable timing
-------------

The enable register launches on the balance branch at the sink latency
(about 3.3 ns at ss) and the access term from the region's own flops at the
same latency. The gate's CLK pin sees the clock at the tap, 1.9 to 2.3 ns.
As for the regional gates, the enable has 13.33 + 1.8 - 3.3 - 0.71 - 0.49 -
0.40 = 10.2 ns to reach the gate's latch.

Each new enable replaces an endpoint that the access term reaches today: a
chip select at the macro pin or the enable pin of a bank flop. The gate's
latch closes earlier than those pins see the clock, about 1.04 ns before the
macro pin (the gate, local driver and leaf stages), its setup is 0.49 ns
against 0.11 ns at the macro, and the AND with the regional term costs up to
0.4 ns. A chip-select path therefore loses about 1.7 ns as a gate enable,
and a flop enable about 1.3 ns. Sign-off's timing of release run 22 at ss
(release 1.1's layout, worst endpoint of each kind, read again in an
OpenROAD session that loads what sign-off loads):

.. list-table::
   :header-rows: 1

   * - endpoint today
     - pins
     - worst slack, ns
     - loss as a gate enable, ns
     - expected slack, ns
   * - ``csb0`` (write gates)
     - 8
     - 4.43
     - 1.7
     - 2.7
   * - ``csb1`` (read gates)
     - 8
     - 1.30
     - 1.7
     - -0.4
   * - marker entries, enable pin
     - 1,088
     - 2.75
     - 1.3
     - 1.4
   * - queue entries, data pin
     - 1,024
     - 2.76
     - 1.3
     - 1.5
   * - skid entries, enable pin
     - 324
     - 3.19
     - 1.3
     - 1.9
   * - staged MSA bytes, enable pin
     - 364
     - 8.35
     - 1.3
     - 7.0

The read gates' enables are short. The worst ``csb1`` path runs from stream
3's write pointer through the not-empty compare and the packer's round-robin
grant to stream 3's B macro, 11 ns of cells, of which 4.6 ns are repair
inverters on the two crossings of the macro block. At release 1.1 that path
had 1.3 ns to spare and was not repaired further. As a gate enable it is
timed against the gate, and placement and the clock stage repair it like any
other setup path. The first placement with the new gates is judged on it
(trial 1 in the run records). If it cannot be met, the read gates take the
wider enable ``packer_open & not_empty[s] & room``, which needs no grant and
passes 56% of edges instead of 17%, and lose about 5 mW of the saving.

Checks
------

The main bench is locked, so the change's own tests are an extra bench
(``tests/power``) that runs four of the main bench's runs with checks
inside the design: every macro clock edge is a selected access and every
selected access gets an edge, ``dout1`` holds between reads, every bank holds
its value at the edges its gate does not pass and loads what release 1.2's
load condition would have loaded at those it does, no stream gate passes an
edge after a disable's flush, and no new gate passes one in a core reset.
The bank check compares the banks with the old load conditions over those
runs and is the evidence that the ports' function is unchanged beside the
main bench; no formal proof of the units was run. Scan shift through the new
gates is the scan shift simulation of the final netlist.

Scan shift
----------

Each new gate's test enable is ``scan_en``, so in shift every sink is
clocked, as before. The banks have no reset, and the chains pass through
them unchanged. Outside shift a core reset closes the new gates: their
access terms come from flops that the reset clears (write and read
pointers, ``read_pending``, the queue's takes, ``word_valid``), while the
regional gates stay open through it. The banks hold their data then, which
they need not keep.

A core reset is asserted asynchronously, so the access terms fall at once and
can change a new gate's enable while its latch is open. That is the runt
pulse that the core hold keeps off the regional gates. Here it can reach a
macro clock or a bank while its chip select or data change. It is allowed,
because a core reset empties the FIFOs, the write queues and the skid, so no
macro word or bank entry is read after the reset before it is written again.
A link reset alone reaches no new enable.

What the reports count
----------------------

Each new gate belongs to the region whose enable it carries: stream s owns
its write, marker, queue and staged gates, and the packer owns the read and
skid gates. About 2,820 of the 4,030 regionally gated flops and all sixteen
SRAM clock pins move behind the new gates. Each gate closes when its stream
is disabled or idle, through the regional term of its enable.

The trunk report lists each new gate and clone with the regional ones: gate
spread within 0.25 ns, reach within 3.6 mm, insertion and skew over every
sink. The gated-flop share counts the flops behind the new gates as gated
(they were gated before), and times each new enable. The SRAM gates carry
no flop, and their enables are timed like the others.

Expected result
---------------

.. list-table::
   :header-rows: 1

   * - change
     - mW
   * - SRAM port clocks (estimate: the macro's typical-only Liberty charges 13.8 pJ per edge whether selected or not)
     - -19 to -22
   * - marker, queue, staged and skid banks
     - -5 to -7
   * - new gates' latches and taps on every edge
     - +0.8 to +1
   * - release 1.2's 131.6 mW becomes
     - about 104 to 108

The SRAM figure rests on the macro's only timing model, which gives the same
clock-pin energy for a selected and an idle edge, and is an estimate of the
real macro's saving. If the result misses 110 mW, the recovery unit's
counters and the MSA result registers (about 2 mW) are the next banks to gate.

Left out
--------

* The ingress FIFO entries (576 enable flops on ``link_clk``, each loading
  in one link cycle in eight). The link tree is built by the tree builder,
  not the trunk, and a gate there needs its own balancing. Listed as not
  done.
* The recovery unit's counters and the MSA result registers, which load at
  commits and would need gates of their own. Their share is about 2 mW.

Result
------

Release run 23 (commit 1959632) gave 100.36 mW in sign-off's power check,
against 131.65 mW for release 1.2 in release run 22: the macros' clock pins
5.74 mW (from 27.75), the flops 20.53 mW (from 28.31), the gates and clock
trees 14.37 mW (from 17.63), the repair buffers 8.00 mW (from 11.71), and
the rest 11.72 mW (from 6.24), since placement's slew and load repair now
adds the buffers that the placer used to keep. The trials at placement and
the clock stage are in the power trials record, and the run in the record of
release run 23.
