Spare cells
===========

Release 1.4 puts spare cells into the base layers, so that a functional
change after tape-out can be made in metal alone. The spares are islands of
one fixed mix, spread over every region that holds logic in proportion to its
registers. They are tied off and do nothing until a change wires them in. This
note is part of the plan. It gives the mix, the count, the placement and the
ties, and the checks that cover them.

Kinds
-----

We took the kinds from the netlist's own cell use and from what a small fix
most often needs: a missing term, an inverted condition, one more state bit,
or a register that must wait a cycle. The final netlist of release run 24
holds, besides buffers and clock cells, 3,190 ``nand2``, 2,050 ``nor2``,
7,609 ``inv``, 4,529 ``buf``, 1,483 ``a21oi``, 2,159 ``o21ai``, 1,884
``a22oi``, 2,711 ``o22ai``, 662 ``xor2``, 378 ``xnor2``,
2,536 scan flops with an asynchronous reset (``sdfrtp``) and 211 clock gates
(``sdlclkp_4``). Multiplexers are rare in the netlist (synthesis builds them
from ``a22o`` and ``o22ai``), but a 2:1 mux is the usual way to add a select
to an existing path, so each island carries one.

The island mix is:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - Use in a fix
   * - NAND
     - ``nand2_2``
     - 2
     - a missing term, or an inverter with one input tied high
   * - NOR
     - ``nor2_2``
     - 2
     - the dual term, or an inverter with one input tied low
   * - Inverter
     - ``inv_4``
     - 2
     - an inverted condition, or to drive a local net of a few loads
   * - Buffer
     - ``buf_4``
     - 1
     - a local net of up to about 150 um and ten loads
   * - AND-OR-invert
     - ``a21oi_2``, ``a22oi_2``
     - 1 each
     - a condition with two or three terms in one cell
   * - OR-AND-invert
     - ``o21ai_2``, ``o22ai_2``
     - 1 each
     - the dual conditions
   * - XOR
     - ``xor2_2``
     - 1
     - an inverted bit under control, or a parity term
   * - Mux
     - ``mux2_2``
     - 1
     - a new select on an existing path, or a load enable for a spare flop
   * - Delay
     - ``dlygate4sd3_1``
     - 1
     - hold on a short new path, such as a scan hop into a spare flop
   * - Diode
     - ``diode_2``
     - 2
     - an antenna fault on a net that the change routes again
   * - Flop
     - ``sdfrtp_1``
     - 2
     - a new state bit, with its reset and a scan input to stitch it into a chain in metal
   * - Tie
     - ``conb_1``
     - 1
     - the island's tie-off, and a high level where a change needs one

Every island also needs the tie cell, and the first island of each region
carries one clock gate, ``sdlclkp_4``, the cell of the design's own gates. The
logic spares are the x2 strength because a spare is seldom beside its loads,
and its wire to them is longer than that of the logic it joins. Most of the
design's flops are enable flops without a reset (``sedfxtp``, 3,744, and
``sdfxtp``, 2,016). A spare ``sdfrtp_1`` with ``RESET_B`` tied high and a
``mux2_2`` in front of ``D`` stands in for either. AND, OR, ``a22o`` and XNOR
are built from a NAND, NOR, AOI or XOR spare and an inverter.

A metal-only change cannot add a diode or a delay cell where the router or a
hold repair would want one, because either would change the base layers. The
diodes and the delay cell in each island are there for that.

Count
-----

About 1.5% of the synthesized cells is the usual order for a block that
expects few late changes, and release run 24 synthesized 37,025 cells, so
about 550 spares. Each island holds 18 spares. We aim at 30 islands in all,
shared out by the regions' registers (clock gates aside) and rounded, with at
least one a region. This gives 31 islands, 558 spares in islands and 11 clock
gates (569 spares, 1.54% of 37,025), plus 31 tie cells.

The spares and ties add about 6,300 um2 to the 534,000 um2 of placed cells,
which raises the core's utilization by about 0.1 point. They draw leakage only,
since no input moves, and stand on no timed path.

Where
-----

The regions are those of the floorplan: ``ingress`` (the link side, in the
south-west), ``ingress_core``, ``framer``, the four stream regions,
``recovery`` and ``config``. The packer (with the container outputs) and the
clock unit have no placement region, and are found by their registers' names
(``u_packer``, ``u_clocks``). The far copy of the stream bus belongs to no
unit and gets no island of its own.

.. list-table:: Registers and islands in the placement stage
   :header-rows: 1

   * - Region
     - Registers
     - Islands
   * - ``stream0`` to ``stream3``
     - 1,214 each
     - 4 each
   * - ``recovery``
     - 1,001
     - 4
   * - ``ingress``
     - 799
     - 3
   * - ``framer``
     - 556
     - 2
   * - ``packer``
     - 464
     - 2
   * - ``config``
     - 439
     - 2
   * - ``ingress_core``
     - 94
     - 1
   * - ``clocks``
     - 21
     - 1

The islands are placed by the placement stage after the timing-driven global
placement and before the port buffers, repair and detailed placement. A
region's registers are cut into as many equal shares as it has islands, along
the longer side of their spread, and each island stands at the register
nearest its share's median whose 80 um square is clear of every macro by
12 um (the 2 um halo and the corner of each channel mouth), of every placement
blockage (the channels that carry the trunk and the buses), and of a 40 um band
along each die edge (the pins). The island's cells start in rows of six about
that register, and the square leaves room for the legalizer to spread them.
An island's cells join the region's placement group, so the legalizer keeps
them inside the region. After detailed placement the stage checks every spare
and tie cell against the same keepouts and stops on any that lies in one.

Ties and attributes
-------------------

- Every input of every spare goes to the island's tie cell's low output, the
  flops' ``CLK``, ``RESET_B``, ``SCD`` and ``SCE`` and the clock gate's
  ``CLK`` included. A spare flop is therefore held in reset at 0, is on no
  scan chain and is no sink of any clock tree, and a spare clock gate stays
  closed. No spare output is connected.
- The logic spares, the clock gates, the tie cell and the tie net are
  ``dont_touch``, so that repair neither sizes nor removes them. Left free in
  layout trial S1, every spare clock gate came out as an ``sdlclkp_1``.
- The flops are left free of ``dont_touch``, because the tree builder stops
  on a ``dont_touch`` flop once a change puts one on a clock net. Repair left
  them at their size in layout trial S1, since no timed path reaches them.
- The flow's checks of the scan enable tree and of the constraints pass over
  the spares by name, and count them.

Using a spare
-------------

A metal-only change starts from the routed database and the spare table of
the hand-off views (name, kind, island and place of each spare). It picks
spares in the island nearest the logic it changes, clears their
``dont_touch`` and that of the tie net, moves their inputs from the tie net to
the logic's nets, connects their outputs, routes the touched nets again and
leaves every cell, fill and the base layers where they are. A used spare is
logic from then on, and the checks judge it as such.

- A spare flop takes its clock from a leaf net, the output of a leaf inverter
  of the gate (or clone) that clocks its neighbours, so that it is timed on
  the rising edge with them. The tap and the mid inverter's net are not
  usable: the first is ungated and about 1 ns early, and the second is
  inverted. ``RESET_B`` goes to the reset of its neighbours, or is tied high
  for a register that clears synchronously (the config registers clear on
  ``cfg_clear``).
- A leaf inverter drives at most 22 sinks by the plan's rule, so a spare flop
  on a full leaf is one over. The trunk report judges the leaf's slew and
  arrival.
- The spare clock gate serves a few flops below a leaf net, as a local gate on
  that leaf. A new gated bank at the trunk's level needs its own tap, mid and
  leaf inverters and pads, which is not a metal-only change.
- Stitching a spare flop into a scan chain takes ``SCE`` from the nearest
  ``scan_en`` buffer, ``SCD`` from a neighbour on the same leaf, an updated
  chain list for the scan patterns, and shift-mode hold checked at ff, with
  the island's delay cell if it is short.

Checks
------

.. list-table::
   :header-rows: 1

   * - What
     - Check
   * - Islands in their regions, count by region and kind, none in a macro margin, channel or pin band
     - the placement stage after detailed placement, and the floorplan check on the placed design
   * - No spare flop on a scan chain, counted
     - the floorplan check's scan item
   * - Spare flops left out of the gated-flop share, counted
     - the gated-flop share
   * - No spare is a clock sink
     - the trunk report
   * - Name, kind, island and place of each spare
     - the spare table of the hand-off views, checked against the final design
   * - A spare of each kind can be wired in by metal alone
     - the use trial, judged by sign-off's frozen check with the base layers kept, and by timing

Each of the own checks above is seen to fail once on a case that breaks it.
