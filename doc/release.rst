Glenrock-MSTB releases
======================

Release 1.1
-----------

Release 1.1 of ``mstb`` rebuilds the floorplan and the ``core_clk`` trunk so
that the block's clock insertion meets the specification's 3.5 ns. It is not
released yet: release run 18 (commit 3eaa580) is the first of its release
runs to reach sign-off, and ends SIGNOFF FAIL on placement, slack and
electrical. Release 1.0 is commit 995499b and can be rebuilt from it with
``make signoff SIGNOFF_ARGS=--record`` from a clean clone.

Changes against 1.0
~~~~~~~~~~~~~~~~~~~

* The root clock mux is an inverting ``mux2i_4`` with its own ``clkinv_16``
  (an RTL change inside ``mstb_clock_mux``; equivalence, the testbench and
  the four-state simulation were run again), and the root buffer is gone.
* The trunk gives every gate a ``clkinv_2`` tap and hangs each group of up
  to ten taps from one head beside the root inverter, with a second root
  inverter sharing the heads. The cfg gate is cloned like the others.
* Trunk and gate-level clock nets are held to met3 and met4, at double
  spacing on met4.
* Balance pads stay under the latest sink of the unpadded trunk, in the
  clock stage and in the ECO.
* The floorplan moves the recovery and the unpackers of streams 0 and 3 into
  the east band (rows 0 and 1 turned MY and R180), keeps the south-west
  corner for the link side of the ingress, widens R23 and W3 and moves the
  container pins up the east edge.
* The core and front resets are built as buffer trees by location.
* The timing models carry the OCV derate and time the AXI pins for a chip
  that clocks the fabric from ``cfg_clk_out`` (integration notes, Using the
  timing models).
* The trunk report checks the clock layers and balance overshoot, and the
  placement estimate models the new trunk, unfitted, with a spread rule that
  can fail.

Results
~~~~~~~

On release run 18's finished design the trunk report meets every limit at
ss: ``core_clk`` insertion 3.258 ns, skew 0.468 ns, gate arrivals within
0.223 ns, farthest gate clone 3.521 mm, ``link_clk`` 1.343 ns and 0.087 ns,
no clock net beyond its pin access and no pad above the natural latest
sink. The gated-flop share is 97.0%. Sign-off passes 26 checks, among them
clocks, DRC, LVS, antennas, IR drop, power, the bench, coverage, mutants
and equivalence; hold is +0.077 ns. The ECO changes that got there are in
the run records of release runs 11 to 18.

Open items
~~~~~~~~~~

* Sign-off's placement check refuses 381 cells of stream 2 that stand in
  the overlap of its region with the ingress_core region.
* Setup misses by 0.248 ns at ss on the AXI read paths, which are timed
  from ``cfg_clk_out``'s late latency; the flow's ECO read them 0.55 ns
  better with both corners in one session.
* 81 pins miss the slew limit and 4 the capacitance limit at ss.
* ``make check-views`` fails: the written functional SDC defines
  ``cfg_clk`` on no pin.
* The floorplan's routability at W12's west mouth is fragile to small
  upstream changes.
* The placement estimate misses five gate arrivals by 10 to 13%.
* The SRAM timing rests on the kit's typical-only view, derated.

Release 1.0
-----------

Release 1.0 of ``mstb`` is the full-size block, RTL to GDS, at commit
995499b, rebuilt and judged by release run 7 (``make signoff
SIGNOFF_ARGS=--record`` from a clean clone). The RTL is frozen at commit
f95cb0e.

Contents
~~~~~~~~

* RTL of the whole bridge: ingress and deskew, MTP framer, four stream
  unpackers with their SRAM FIFOs, the container packer, clock recovery, the
  AXI4-Lite configuration block and the clock and reset unit.
* The testbench, reference model and generated cases, with coverage and
  mutant runs.
* Constraints for the func and shift modes.
* The layout flow from synthesis to the merged GDS, with the inverter clock
  trunk, the scan chains, the clock-balance and repair ECO and the checks of
  each stage.
* Hand-off views built by ``make views``: merged GDS, LEF abstract, final
  netlist, SPEF at three corners, Liberty timing models at ss, tt and ff,
  and the SDC of both modes. The integration notes say how each is used and
  checked.

Results
~~~~~~~

Release run 7 ends SIGNOFF PASS with 29 checks passed and none open: setup
+0.666 ns at ss and hold +0.101 ns in both modes at every corner, clean DRC,
LVS and antennas, electrical and clock-pin slew within their limits, static
IR drop within 2% at 131.2 mW. The gated-flop share is 97.0% with every
enable met against its gate's clock. The trunk report meets skew (0.417 ns),
gate spread (0.220 ns) and ``link_clk`` (1.551 ns, 0.186 ns). The figures
and report excerpts are in the record of release run 7 and in the README's
targets table.

Open items
~~~~~~~~~~

* ``core_clk`` insertion is 4.412 ns at ss against the project's 3.5 ns
  limit, and the farthest gate clone stands 4.157 mm from the clock pin
  against the trunk's 3.0 mm reach. Three trunk designs were tried. The
  serializer's output timing must use the measured insertion, which the
  integration notes give at ss and ff.
* The Liberty timing models carry no OCV derate on their delay arcs and
  time the AXI arcs from ``core_clk``; the integration notes say how the
  chip should read them.
* The SRAM timing rests on the kit's typical-only view, derated.
