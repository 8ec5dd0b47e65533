ECO 1 trials
============

The ECO that adds the stream busy flags (ECO 1 in the documents) was tried
on release run 21's final database, copied into a working build, before the
release run of 1.2. Each trial is ``make eco-layout`` followed by sign-off of
``signoff/mstb_eco1.toml`` without the function group, which waited for the
bench patch. The cone plan was the same in every trial: 365 cells for the
four changed registers ``u_config.axi_rdata[15:12]``, 188 old cone cells
swept.

Trial 1: repair on the register nets
------------------------------------

The new cells read the registers' own nets, and the repair rounds could
buffer those nets. The flow read +0.624 ns on the new paths (with the 0.6 ns
cfg allowance) and +0.223 ns on the whole design at ss, with no router or
antenna violation. Sign-off passed equivalence (the ECO layout against the
patched netlist), the rtl check, frozen (ports, pins, pin order, outline,
clock tree, and placement with the 188 removed cells excepted), crossings,
structure, placement, routing, antennas, grid, IR, power, DRC and LVS, and
failed two checks:

::

    fail setup/func/ss_100C_1v60: -0.15549 ns (at least 0), u_packer.read_stream[0]$_DFFE_PN0P_/Q to u_packer.skid[107]$_DFFE_PP_/D
    fail slew/func/ss_100C_1v60: 2 pins over; worst rebuffer9451/A 1.017 ns (at most 1), rebuffer6014/A 1.005 ns (at most 1)

Repair had put a new ``buf_4`` (``load_slew24936``) in front of all of
``read_stream[0]``'s old loads, which cost the packer's skid path 0.45 ns.
The frozen figures were 714 cells added, 188 removed, none resized or moved,
and 4,407 nets rerouted, of which 3,178 kept their pins: the detailed router
moves neighbouring wires to make way, and nothing holds them.

Trial 2: other nets held as special wiring
------------------------------------------

To route only the changed nets, every other routed net of the patch database
was written as special wiring into a scratch DEF, the changed nets were to be
routed there and their routes spliced back. Three attempts failed:

* a global route in the scratch design ended in congestion (GRT-0116), since
  the held wires left it too few tracks,
* with the patch session's guides read instead, the router found no access
  point on 399 pins of new cells (DRT-0073),
* with the 909 nets whose li1 or met1 wires cross a new cell released as
  well, the router left 142,762 violations (140,579 shorts, nearly all on
  met1) and stopped after no rounds, reporting pins walled in.

The approach was dropped. The rerouted count of the ECO therefore includes the router's neighbour
moves, and its bound in the plan says so.

Trial 3: taps on the register nets
----------------------------------

Each register net that the cones read got a ``buf_2`` tap beside its driver,
driving all the new loads, and the register nets were held from repair with
the rest of release 1.1. The flow read +0.469 ns on the new paths and
+0.434 ns on the whole design at ss (+0.466 ns before the ECO). Sign-off's
slack check passed at every corner in both modes, and two checks failed:

::

    fail placement: 1 changes: _42305_ (was 655.96 1857.76 MX, is 656.42 1857.76 MX)
    fail slew/func/ss_100C_1v60: 2 pins over; worst rebuffer1216/A 1.39 ns (at most 1), rebuffer1215/Y 1.385 ns (at most 1)

Repair legalizes its own buffers and moved an unlocked start cell by
0.46 um. The slew was on ``net1215``, an untouched net whose wire the router
had moved (102 route lines before, 62 after); the repair rounds had judged
only the new cells' pins.

The stage now keeps every start cell locked through the repair rounds,
judges the slew and load of every pin against 0.9 ns of slew, and releases a
start net that is over the limit for repair to buffer, while its cells stay
held.

Trial 4: start cells locked, every pin judged
---------------------------------------------

Round 0 found 635 new and 9 start pins over the 0.9 ns slew, round 1 17 and
1, round 2 none. The flow read +0.458 ns on the new paths (with the cfg
allowance) and +0.440 ns on the whole design at ss, with 833 cells added
(365 cone cells, 244 taps, 224 repair buffers), 188 removed, and no router
or antenna violation. Sign-off of the frozen, gatesim, electrical and slack
checks passed: 822 cells added, 188 removed, none resized or moved, 4,583
nets rerouted, hold +0.158 ns, and setup +0.039 ns at ss on the packer's skid
path from ``u_packer.read_stream[0]`` (+0.297 ns in release run 21). The tap
puts 58.8 fF on that register's output against 46.0 fF before (0.999 against
0.948 ns); the remaining 0.2 ns lost along the path was not traced stage by
stage. The margin is thin but met, and no further trial fitted the time
left before the release run. This is the stage that release run 22 runs.

Trace of the packer skid path
-----------------------------

We timed both layouts of release run 22 again in OpenROAD, each from its
sign-off database with the kit's ss_100C_1v60 Liberty, the SRAM's typical
Liberty, ``constraints/func.sdc`` of the release commit, propagated clocks,
on-chip variation and the sign-off SPEF of that corner, as sign-off loads
them. The paths to ``u_packer.skid[107]``, ``skid[215]`` and ``skid[323]``
gave sign-off's slacks to the last digit (+0.2965, +0.2968 and +0.2969 ns on
release 1.1's layout, +0.0387, +0.0390 and +0.0391 ns on the ECO layout), and
every stage of the skid[107] path arrives at the time in sign-off's report.
All three paths start at ``u_packer.read_stream[0]`` and share their stages
up to the last inverter, so each lost 0.258 ns. To separate a stage's own
load from the slew it is handed, the ECO layout was timed once more with
release 1.1's slews held at every data pin of the path
(``set_assigned_transition``), and release 1.1's layout with the ECO's
slews. The two parts add up to the measured change within 0.1 ps. Placement
and routing were compared in the two final DEFs, and each net's capacitance
was split by neighbour using the coupling capacitors of the SPEF.

None of the 42 cells on the three paths was moved, resized or replaced. The
only new cell on them is the tap ``eco1_tap_113`` (``buf_2``), placed 11.5 um
east and 2.7 um north of ``read_stream[0]``'s register. In the table a
stage's delay is its cell delay plus the wire delay of the net it drives, in
ns. The load and slew parts of a change come from the two runs with held
slews.

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.1
     - ECO layout
     - delta
     - cause
   * - launch clock, ``core_clk`` to ``read_stream[0]/CLK``
     - 2.9281
     - 2.9352
     - +0.0071
     - ``clock_trunk_head2_rep_out`` moved by the router (0.7 um from met4 to met3) and +6.1 fF
   * - ``read_stream[0]`` (``sdfrtp_2``)
     - 0.9605
     - 1.0128
     - +0.0523
     - the tap, +1.6 fF of pin and +11.2 fF of wire, since the net was routed again for the new pin (210 to 222 um, with 51 um less met2 and 64 um more met3 and met4)
   * - ``rebuffer4311`` (``inv_6``)
     - 0.6702
     - 0.7023
     - +0.0321
     - slew from the tapped register +0.0291, own load +1.2 fF +0.0030
   * - ``_47391_``, ``rebuffer5001``
     - 0.8819
     - 0.8835
     - +0.0016
     - slew from the tapped register
   * - ``rebuffer12433`` (``inv_4``)
     - 0.2985
     - 0.3136
     - +0.0151
     - own load, ``net12433`` moved by the router (+2.7 um, partly onto met3 and met4) and +6.8 fF
   * - ``_47392_`` (``inv_6``)
     - 0.4999
     - 0.5346
     - +0.0347
     - own load +0.0276, ``_17313_`` with an unchanged route and +12.3 fF, slew +0.0071
   * - ``rebuffer12432`` (``inv_6``)
     - 0.4093
     - 0.4433
     - +0.0340
     - own load +0.0174, ``net12432`` moved by the router (+1.4 um of met1) and +15.2 fF, slew +0.0166
   * - ``rebuffer12434`` (``inv_2``)
     - 0.4127
     - 0.4272
     - +0.0145
     - slew +0.0121, own load +0.5 fF +0.0025
   * - ten stages from ``rebuffer13667`` to ``rebuffer11214``
     - 4.3309
     - 4.3380
     - +0.0071
     - slew +0.0044, own load within 1 fF a net +0.0027 (``net5006`` and ``net18937`` moved by the router, neither longer)
   * - ``rebuffer19416`` (``buf_2``)
     - 0.6814
     - 0.7007
     - +0.0193
     - own load, ``net18529`` moved by the router (1.6 um from met1 to met2) and +5.9 fF
   * - ``rebuffer19417`` (``buf_2``)
     - 0.6531
     - 0.6764
     - +0.0233
     - slew +0.0127, own load +0.0105, ``net18530`` moved by the router and +3.2 fF
   * - ``remap16843`` (``o2111a_1``)
     - 0.4130
     - 0.4211
     - +0.0081
     - slew +0.0066
   * - ``rebuffer7854`` (``inv_4``)
     - 0.4138
     - 0.4260
     - +0.0122
     - own load, ``net7854`` with an unchanged route and +3.6 fF
   * - ``rebuffer17978``, ``rebuffer17977`` to ``skid[107]/D``
     - 1.0677
     - 1.0662
     - -0.0015
     - ``net17661`` -5.3 fF with an unchanged route, since three nets of the swept cones beside it are gone
   * - data path
     - 11.6929
     - 11.9457
     - +0.2528
     - wire delays +0.0091 of it
   * - capture clock, ``core_clk`` to ``skid[107]/CLK``
     - 2.5878
     - 2.5897
     - +0.0019
     - ``clock_trunk_head14_out`` moved by the router (+0.7 um) and +2.3 fF, later capture
   * - library setup time
     - 0.6362
     - 0.6359
     - -0.0003
     - slew at D
   * - slack
     - +0.2965
     - +0.0387
     - -0.2578
     -

The tap costs 0.083 ns, the register's own 0.052 ns and 0.031 ns of slew
handed to the next three stages. The 0.05 ns estimate counted the register
alone.
The other 23 data stages lose 0.170 ns, 0.105 ns from their own load and
0.065 ns from the slew passed on. Of that own-load part, 0.064 ns falls on
six nets that the router moved with their pins unchanged and 0.041 ns on nets
whose routes are identical. The clocks cost 5.2 ps, since the launch side
arrives 7.1 ps later and the capture side 1.9 ps later. Wire delays changed
by only 9.1 ps over the data path, so the loss is in the cells' loads and not
in wire resistance.

Of the 40 nets on the three paths and both clock paths, 31 have identical
routes in the two DEFs. ``read_stream[0]`` was routed again for its new pin,
and eight nets kept their pins and were moved by the router: ``net12432``,
``net12433``, ``net18529``, ``net18530``, ``net5006`` and ``net18937`` on
the data path, and the trunk nets ``clock_trunk_head2_rep_out`` (launch) and
``clock_trunk_head14_out`` (capture). Except for ``net12433``, none of the
moved nets changed length by more than 1.4 um.

The cause is the ECO's new wires beside the path more than the moves
themselves. The 24 data nets gained 56.2 fF in all. By neighbour, the SPEF
gives +98.0 fF of coupling to nets that the ECO added (21.4 fF to cone nets,
23.7 fF to taps and 52.9 fF to the repair buffers' nets), -25.1 fF to the
swept cone nets, -37.3 fF to old neighbours that moved away or now lie behind
a new wire, and +20.6 fF to ground. The router's neighbour moves make room
for the new wires, and a net with an unchanged route gains as much as a
moved one (``_17313_``, +12.3 fF). A later ECO should therefore expect a start
path that runs through the region of its new cells and repair buffers to
slow by about 2% of its data delay, as this one did (0.253 of 11.69 ns) with
no start cell touched, and a tap to cost its register's delay and the slew
that it passes on. With +0.039 ns left, this path would not absorb a
second change of that size in the packer.

We did not time hold, the other corners or crosstalk. The timer takes the
coupling capacitors as grounded, as sign-off does. The split into load and
slew is a first-order one and leaves 0.1 ps unassigned.
