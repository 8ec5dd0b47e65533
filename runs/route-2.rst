Slew misses after the ECO: stale wires, the W12 mouth and a shift-mode hold
===========================================================================

Release run 6 left electrical open with 13 slew pins at ss (worst 1.536 ns at
``load_slew30303/A``). These runs went after their causes one at a time on
the routed design, each judged by sign-off's electrical, slack, clocks and
antenna checks (``signoff run --only``). Figures are at ss_100C_1v60 unless
noted.

Stale wires
-----------

``net5407`` joined two pins 306 um apart but carried 2.2 mm of wire and
0.45 pF. Its route still reached every load that the ECO's repair had moved
to new buffers, because the repair split routed nets without removing their
old wires. The repair now snapshots the pins of every routed net, and each
net whose pins changed loses its wire before the incremental route (338, 29
and 12 nets in the three passes on release run 6's route database).

The W12 mouth
-------------

The next pins sat on nets that the router took round the macro block. A
two-pin net from the west mouth of W12 to a buffer 138 um inside it ran
2.4 mm, through R23, the AB channel and back. W12 takes the write edges of
rows 1 and 2 and ran at about 140% of its tracks at 80 um. It is now 134.4 um,
one met5 strap pitch wider, with rows 0 and 1 moved south by the same amount
(floorplan check: ``channel W12 135.62 um``).

The balance gate clones
-----------------------

Five clones of the balance gate shared one tie net of 1.6 mm (1.12 ns on
their GATE pins). The tie repair at the clock stage passes over the pins of
held cells, and the gates were held. They are now released for that repair
only, and every clone has its own tie cell.

Nets round the unpacker strip
-----------------------------

The last pin (``_33854_/C1``, 1.126 ns) was a two-pin net 580 um long that
the router ran for 1.4 mm, most of it on met2, round the crowded vertical
tracks between the framer and the unpackers. The repair had put its slew
buffer next to the driver, so the rest of the net kept the detour. After the
repair passes, each net still above 0.9 ns at ss now gets a ``buf_4``
halfway between driver and loads, and one more repair pass follows. These
cells are legalized, while the cells that were there before are held. Until
now every placed cell was held, which was harmless only because the repair
places its own buffers legally.

Clock leaves
------------

With the repeaters in, the nine sinks of one leaf read 150.51 ps at tt
against 150 ps. The leaf was a ``clkinv_4`` for nine sinks spread over
300 um of wire, sized at the clock stage by its sink count. The ECO now makes
each leaf whose sinks see more than 0.24 ns at ss one size larger before the
balance rounds (two leaves).

Shift-mode hold
---------------

With W12 wider, hold in shift mode at ff missed by 0.003 ns on a link to
core path (``u_ingress.memory[5][10]`` to ``u_ingress.in_data[10]``). Those
paths are crossings in func mode, so no repair of the flow saw them. The ECO
now ends with a hold repair in shift mode (0.1 ns margin) after swapping the
constraints.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - slew pins at ss (worst)
     - setup (ns)
     - hold (ns)
     - other misses
   * - release run 6
     -
     - 13 (1.536)
     - +0.128
     - +0.087
     -
   * - so5
     - stale wires removed
     - 11 (1.447)
     - +0.135
     - +0.087
     -
   * - so6
     - W12 at 134.4 um, slew margin 10%
     - 5 (1.125, balance clone GATE pins)
     - +0.255
     - -0.003 (shift, ff)
     -
   * - so7
     - shift hold repair, repair with a 1 mm wire limit
     - 7 (1.125)
     - +0.295
     - +0.068
     -
   * - so8
     - own tie cells for the clones, no wire limit
     - 1 (1.126, ``_33854_/C1``)
     - pass
     - pass
     -
   * - so9
     - a repeater halfway along each net still over 0.9 ns
     - 2 (1.070)
     - +0.479
     - +0.101
     - clock-pin slew at tt 150.51 ps on 9 pins
   * - so10
     - one more repair pass after the repeaters
     - 0
     - +0.617
     - +0.101
     - clock-pin slew at tt 150.51 ps on 9 pins
   * - so11
     - two slow leaves one size larger (commit 35ae9c9)
     - 0
     - +0.666
     - +0.101
     -

so8 was judged with electrical, slack and antenna only, and its slack figure
was not kept. In so11 electrical failed only on its pending row, which had
nothing left under it and was removed.

What got worse
--------------

The trunk report on the so11 layout reads 4.412 ns of core_clk insertion
against 4.151 ns in release run 6 (skew 0.417 ns, gate spread 0.220 ns). The
latest branch's head net (``clock_trunk_head0_out``, 1.78 mm) is routed
1.5 mm on met1 along the north channel, 0.46 ns of wire and a 0.91 ns edge
at the repeater. Release run 6 had the same net on met1 for 1.4 mm, so the
router already placed clock wire below the clock layers (met3 and met4)
there, and the gates now balance to that branch. It was not fixed here.

The global router's met4 resources read 572,000 against 854,000 in release
run 6 for the same grid and macros, which was not explained. Overflow stays
zero and the router leaves no violation.
