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
