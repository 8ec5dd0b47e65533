Repeatable patch routes
=======================

The clock-balance ECO and the slow-corner stage route their changes with
patch routes. Each detailed route of a patch was bounded by five minutes of
wall time, so two runs of one commit could end with two layouts: release
runs 23 and 24 built the same commit through routing and signed off at
+0.351 and +0.241 ns setup. We looked for what held the bounded passes,
bounded them by a count of router iterations instead, changed how a patch
route follows a pass that leaves markers, and ran the ECO, slow-corner and
finishing stages twice from release run 24's routed database (commits
ffb3c1b and 4eafeb7, with comments corrected in 516892f and ff204f0).

Where the bounded passes stopped
--------------------------------

Release runs 23 and 24 have seven passes that ran to the bound, and every
one left its markers within x 2,387.0 to 2,392.5 um and y 970.0 to
975.6 um. That is the north-east corner of stream 3's B macro (top edge at
y 971.42 um, east edge at x 2,386.94 um), where W12 opens to the east band.
We ran release run 24's clock-balance ECO again with the same flow and kept
the marker report of each pass. Its two final repairs ran to the bound at
the same corner, the second one twice:

.. code-block:: text

   final repair: 57 routed nets changed pins and are routed again
   patch route pass 0: 3 violations
   patch route pass 0: Short on met1 at (2385.7200, 971.4800)
   patch route pass 0: Short on met3 at (2388.4000, 972.5050)
   patch route pass 0: Short on met2 at (2395.3800, 974.9300)

.. list-table::
   :header-rows: 1

   * - marker
     - nets
     - from
     - to
   * - met3 short at (2388.40, 972.51), first repair
     - net60084, net60089
     - inverters in W12 at x 2,044 and 2,071 um
     - stream 3's unpacker at y 784 to 790 um (``input_data[61]``)
   * - met1 short at (2385.72, 971.48)
     - net53480, net60089
     - ``load_slew53480`` in W12
     - ``input_data[11]`` at y 877 um
   * - met3 short at (2388.40, 972.51)
     - net52764, net57722
     - ``load_slew52764`` in W12; ``rebuffer57722`` at y 495 um
     - stream 3's ``read_pointer[5]`` at y 914 um; a gate at y 1,431 um
   * - met2 short at (2395.38, 974.93)
     - net59596, net59788
     - ``rebuffer59596`` at y 1,322 um; ``rebuffer59788`` in W12
     - a gate at y 357 um; ``input_data[18]`` at y 912 um
   * - met3 spacing at (2388.55, 972.51), second pass
     - net57722, net59908
     - ``rebuffer57722``; ``rebuffer59908`` in W12
     - as above; stream 3's ``read_pointer[2]`` and ``input_data[53]``

Two flows of wire cross at the corner. Nets from buffers inside W12 turn
south there into stream 3's unpacker and FIFO, and long nets between the
south and the north of the east band run along the column's east edge. The
room there is small. The macro's met3 and met4 obstructions and its vssd1
pin reach x 2,386.32 um, a VGND met4 strap of the core grid runs at x
2,389.32 to 2,390.92 um over the whole core height with stacked vias down
to met1 at every VGND rail (5.44 um apart), and ``rebuffer63440``, an inv_16
repeater that placement put on a 1.5 mm north-south net, sits at x 2,390.16
to 2,397.52 um in the row at the macro's top edge.

The routing stage leaves the corner clean, and the patch routes crowd it. In
a 6 by 4 um box at the corner the routed design has 29 nets with wire, 4 of
them on met3. After the first patch of the final repair there are 34, and 8
of them use met3, mostly as short wrong-way jogs. Of the marker nets only
net60089 was changed by the repair (its driver went from inv_4 to inv_6).
The routing stage had taken it 1,015 um round the corner, and the patch
route took it the short way (578 um) through the corner. The other marker
nets had been moved by the router to make way.

A pass carried on from the same wires cleared the corner in three of six
cases (in 29 to 75 s) and ran to the bound in the other three, while the
pass after the nets at the markers were routed afresh was clean in all four
cases. The router spends the time left before the bound on new starts, so
how far a bounded pass got, and the layout it handed on, followed the load on
the machine.

We also tried to free the corner itself, by running the router alone on the
database saved before the first patch, not the flow. Moving the four
inverters of the 10 by 20 um box east of the corner out of it, with
``rebuffer63440`` among them, left about 20 markers at the corner after
three minutes, and routing afresh the 111 nets within reach of the corner
before the patch left 15 after five, where the same replay without either
left about 20. Cutting the global router's capacity over the corner's
gcells did not change the incremental route of net60089. None of these is
in the flow, and the congestion at the mouth remains (see Open items).

Change
------

* Each detailed route of a patch ends after iteration 5, counted from 0 as
  the router's log does, instead of after five minutes (the router's hook).
  Under the old bound every pass that closed did so by iteration 4. With 5
  as the last iteration no pass took over 66 s. With 4 as the last, the
  first patch of the slow-corner stage kept four markers at the mouths of
  W12 and R23 through sixteen passes, and with 10 or 16 its first pass alone
  took over seven minutes.
* A pass that leaves markers is carried on from its own wires while the
  count falls, and the nets at the markers are routed afresh once it does
  not, in up to sixteen passes instead of six. With one carried pass and a
  reroute after every later one, as before, a patch of the slow-corner stage
  at four iterations kept 10 to 22 markers through eight passes, and
  extraction then refused the layout.
* Each pass logs its iterations, and the marker report of every pass that
  leaves markers is kept in the stage's folder.

Results
-------

We ran the clock-balance ECO, the slow-corner stage and the finishing stage
twice from release run 24's routed database at 8 threads, first with the
change on commit fe38fa9 and then on commit 903d363, whose patch routes also
keep clock nets' wires. The two runs of each pair ran at the same time, so
each was loaded by the other, and the first pair also ran beside another
8-thread layout job. Each pair gave byte-identical DEF files and databases
at every stage, and the same finishing netlist, slow and fast SPEF
and stage summaries. The patches closed in up to ten passes on fe38fa9 and
up to thirteen on 903d363, at the mouths of W12 and R23 as before:

.. code-block:: text

   slow round 0: 275 routed nets changed pins and are routed again
   patch route pass 0: 13 violations
   patch route pass 2: 10 violations
   patch route pass 2: 422 nets routed afresh
   patch route pass 6: 3 violations
   patch route pass 6: 251 nets routed afresh
   patch route pass 9: 0 violations

.. list-table::
   :header-rows: 1

   * - figure
     - release run 23
     - release run 24
     - change on fe38fa9
     - change on 903d363
   * - clock-balance ECO, slow setup
     - +0.308 ns
     - +0.310 ns
     - +0.299 ns
     - +0.305 ns
   * - detailed routing in the clock-balance ECO
     - 784 s
     - 1,160 s
     - 615 s
     - 635 s
   * - detailed routing in the slow-corner stage
     - 244 s
     - 706 s
     - 294 s
     - 320 s
   * - longest pass
     - 300 s
     - 301 s
     - 65 s
     - 56 s
   * - slow-corner stage, rounds with the allowances
     - -0.426, +0.124, +0.167 ns
     - -0.418, +0.037, +0.145, +0.152 ns
     - -0.725, -0.113, +0.117, +0.151 ns
     - -0.645, -0.045, +0.148, +0.161 ns
   * - slow-corner stage, setup without them
     - +0.567 ns
     - +0.560 ns
     - +0.503 ns
     - +0.502 ns
   * - finishing stage, ss alone and with the allowances
     - +0.545, +0.145 ns
     - +0.552, +0.079 ns
     - +0.481, +0.112 ns
     - +0.481, +0.080 ns
   * - finishing stage, hold at ff
     - +0.106 ns
     - +0.105 ns
     - +0.107 ns
     - +0.106 ns
   * - sign-off slack check, setup and hold
     - +0.351, +0.104 ns
     - +0.241, +0.104 ns
     - +0.192, +0.105 ns
     - +0.180, +0.105 ns

The sign-off figures of the change come from the slack check alone, on the
final DEF of one run of each pair, since the other run's DEF is the same
file byte for byte. Both have a new worst setup path, from the packer's
``read_stream[0]`` to ``g_skid[2].entry[101]``, which read +0.335 ns in
release run 24. On fe38fa9 it runs through the same cells as there, six of
which the repairs sized differently: ``_46388_`` is an inv_8 instead of an
inv_12, ``rebuffer60864`` an inv_6 instead of an inv_12, and the start flop
an sdfrtp_1 instead of an sdfrtp_2. We did not look further into why both
layouts of the change signed off lower than the two release runs.

The wall time of the ECO and slow-corner stages fell from 22.2 and 12.7
minutes in release run 24 to 13.9 and 5.6 minutes on fe38fa9 and 12.9 and
6.2 minutes on 903d363, each run sharing the machine with at least one other
layout job.

Release run 26's stages, three times
-------------------------------------

Release run 26 (commit 684c140, with the spares, the iteration bound,
clock nets kept at markers and clock antenna faults routed afresh) ran its
slow-corner and finishing stages from its own clock-balance ECO database.
Two clean clones at the same commit took a copy of that database and the
stages before it, and ran ``make finish`` at the same time, at 8 threads
each, beside release run 26 itself and its views. All three gave the same
files:

.. list-table::
   :header-rows: 1

   * - file
     - release run 26
     - copy 1
     - copy 2
   * - ``eco_slow/mstb.def`` (sha256)
     - ca8887d403ea...
     - ca8887d403ea...
     - ca8887d403ea...
   * - ``eco_slow/mstb.odb``
     - bf63b4a38f3f...
     - bf63b4a38f3f...
     - bf63b4a38f3f...
   * - ``final/mstb.def``
     - 738df700b5d8...
     - 738df700b5d8...
     - 738df700b5d8...
   * - ``final/mstb.odb``
     - f57319b6aaae...
     - f57319b6aaae...
     - f57319b6aaae...
   * - ``final/mstb.v``
     - dc10dabcee2c...
     - dc10dabcee2c...
     - dc10dabcee2c...
   * - finishing stage, ss setup (with the allowances) and ff hold
     - +0.545 (+0.145), +0.101 ns
     - the same
     - the same

The GDS files have the same size and differ only in the time stamps of
their library and structure headers (425 of 13,420,682 records, all
BGNLIB or BGNSTR).

Release run 28's stages, three times
-------------------------------------

The same on release run 28 (commit 34b4ca4, whose slow-corner stage also
lets a held reset net over the slew margin go for repair): two clean clones
at that commit took a copy of its clock-balance ECO database and the stages
before it, ran ``make finish`` at the same time at 8 threads each, beside
release run 28's views and sign-off, and then ran sign-off's slack check on
their final DEF (``signoff run signoff/mstb.toml --only slack``).

.. list-table::
   :header-rows: 1

   * - figure
     - release run 28
     - copy 1
     - copy 2
   * - ``eco_slow/mstb.def`` (sha256)
     - f41dc72a75ba...
     - f41dc72a75ba...
     - f41dc72a75ba...
   * - ``final/mstb.def``
     - eba624eded62...
     - eba624eded62...
     - eba624eded62...
   * - ``final/mstb.odb``
     - 5b2500cad5dd...
     - 5b2500cad5dd...
     - 5b2500cad5dd...
   * - ``final/mstb.v``
     - 3fd26b61daa2...
     - 3fd26b61daa2...
     - 3fd26b61daa2...
   * - finishing stage, ss setup (with the allowances), ff hold
     - +0.481 (+0.081), +0.101 ns
     - the same
     - the same
   * - sign-off slack check, setup and hold
     - +0.087471, +0.096103 ns (its full sign-off)
     - +0.087471, +0.096103 ns
     - +0.087471, +0.096103 ns

Open items
----------

* The mouths of the macro columns stay congested for patch routes, W12's
  east mouth most of all. Two changes before routing could give them room,
  and neither is tried. One is a placement blockage at each mouth, 10 um
  past the column's edge and 10 um past either macro corner, as the ECO's
  keepouts already are (R23's west mouth is kept free of cells this way).
  The other is a met4 strap offset that keeps the core straps clear of the
  columns' east and west edges, where one VGND strap now runs 2.38 um from
  the east edge. Moving the four inverters at W12's east corner did not
  free it in the replay above, so the blockage alone may not be enough.
* Only release run 24's routed database at 8 threads was run. Another
  thread count can give another layout, and other placements can need more
  passes.
* The full sign-off, the views and the own steps were not run on this
  layout. The metal-only and functional ECO stages route their patches the
  same way and were not run.
