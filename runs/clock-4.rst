Clock trunk, fourth design: taps, one wire a group, pads under a ceiling
=========================================================================

The fourth trunk removes the five causes that the earlier stage tables named
(plan, Clock trunk): the two-stage root mux and the root buffer, head nets on
met1, balance pads above the latest natural path, and gates 3.5 to 4.2 mm
from the pin. It comes with the new floorplan, which moves the recovery and
the unpackers of streams 0 and 3 into the east band. It took seven builds on
the working tree between commits fbf9be1 and the release, and one release
run that stopped in the ECO, each judged at the
clock stage and, where that looked sound, routed. Figures are late arrivals
at ss_100C_1v60 with the 5% derate: placement estimates at the clock stage,
extracted parasitics in the ECO. The release run's own figures are in its
record (``release-8``).

Builds
------

.. list-table::
   :header-rows: 1

   * - build
     - change
     - gate arrivals (ns)
     - latest sink (ns)
     - outcome
   * - A
     - taps, heads by distance, taps grouped by bisection
     - 2.765 to 3.203 as built
     - 4.094 as built
     - 51 branches, many of one to three gates, loaded the root inverter with about 1.5 pF. Taps are grouped from the farthest inward instead.
   * - B
     - 24 branches, ``clkinv_4`` and ``clkinv_8`` heads near the root
     - 1.931 to 2.270 as built, 2.084 to 2.323 balanced
     - 3.172 as built, 3.161 balanced; 3.242 natural when routed
     - Routed cleanly, every head on met3 and met4. The ECO's local pads, aimed at the latest middle, lifted sinks to 3.505 ns and its lowering left 3.390 ns. The independent review (U1) then showed the small heads would give 1.07 ns of slew at the taps of a full group.
   * - C
     - heads sized by load
     - 1.870 to 2.469 as built
     - 3.368 as built, 3.487 balanced
     - Nearly every head became a ``clkinv_16``, the root inverter drove 0.92 pF, and trims at their low-slew values overshot. Stopped at the clock stage.
   * - D
     - second root inverter, trims at the far heads' slew, lowering at the clock stage
     - 1.558 to 2.133 as built, 1.931 to 2.232 balanced
     - 3.018 as built; 3.299 natural and 3.305 after the ECO when routed
     - Insertion near 3.3 ns, but the ECO left the gate spread at 0.358 ns and setup at -0.120 ns.
   * - E
     - eastern unpackers at half density, the mux output net held, pads from below only
     - 1.885 to 2.128 balanced
     - 2.971 balanced
     - The clock stage read -3.08 ns of setup on the core reset, chained by repair through 360 repeaters and three crossings of the die. Stopped after routing (-3.105 ns).
   * - F
     - core and front resets rebuilt as trees by location
     - 1.885 to 2.128 balanced; 1.812 to 2.164 after the ECO
     - 2.971 balanced; 2.975 natural and 2.996 after the ECO when routed
     - Clock-stage setup +0.277 ns. Routed setup -0.641 ns on stream 0's MSA capture, whose logic the repair had spread into the config region; -0.242 ns after the first final repair, and the second left 56 shorts that stopped extraction.

   * - release run 8
     - clean clone at 412241d: placement repaired to 0.5 ns of setup margin, the clock stage to 0.3 ns, R23's west mouth kept free, patch routes retried, gates lowered from 5 ps over the ceiling
     - 
     - 
     - Placement setup fell to -3.154 ns with the margin, the clock stage repaired it to +0.332 ns, and routing gave -0.810 ns on the eastern unpackers' MSA capture. The ECO's tap trims on the routed design left 22 to 26 li1 spacing faults that no patch route cleared, and extraction refused the layout. No sign-off ran.
   * - G
     - config outputs out of the region vote, placement margin taken back, no tap trims in the ECO
     - 1.946 to 2.172 balanced; 1.789 to 2.803 routed
     - 3.051 balanced; 3.664 natural when routed
     - Placement setup +1.618 ns and routed -0.040 ns: gates on the stream enables no longer sit in the config region. But the head of stream 2's western group ran 1,228 um on met1 under the double-spacing rule on met3, and the ECO's setup fell to -0.272 ns on the later trunk. The rule keeps double spacing on met4 only from here.
   * - H
     - double spacing on met4 only
     - 1.804 to 2.559 routed; 2.221 to 2.559 after the ECO's pads
     - 3.374 natural when routed, held under it by the ECO
     - Routed setup -0.074 ns, insertion within 3.5 ns. The same head still ran 387 um on met1, and gates that the clock stage had padded arrived up to 0.18 ns past the latest natural gate, so the spread stayed at 0.338 ns. Stopped in the ECO's final repair to give the release run the machine; its changes (a gate carried past the latest natural gate loses its last pad, 0.3 ns of final setup margin) went into release run 9 untried.

Stage tables
------------

The clock stage table of the release run, set against release 1.0's, is in
``release-8``. In build D the root mux's output net was not yet held, and a
repair buffer there cost 0.49 ns on every sink. The net is held from build E
on.

Clock layers
------------

In build B every head net was routed on met3 and met4, with at most about
50 um of met1 and met2 on a ten-pin head net (pin access only), against 648
to 1,537 um of met1 on four head nets of release 1.0. Double width on met3
and met4 was the cause. Scratch routes of the release 1.0 clock stage showed
it: without the rule, or with the hook alone, the heads stayed on met3 and
met4. With double spacing alone one head still ran 673 um on met1, and with
double width alone one ran 448 um on met1. The gate-level nets of the old
trunk also reached gate CLK pins, which the router does not count as trunk
nets, so its near drivers' nets used met2 for 100 to 250 um. The taps leave
every trunk net with inverter inputs only.

Not checked
-----------

The clock stage tables of builds A to F were not kept beyond these figures,
and no sign-off command ran on them. The trunk report's new rules ran only
on the release 1.0 layout and the release run.
