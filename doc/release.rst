Glenrock-MSTB releases
======================

Release 1.1
-----------

Release 1.1 of ``mstb`` rebuilds the floorplan and the ``core_clk`` trunk so
that the block's clock insertion meets the specification's 3.5 ns. It is not
released yet: its release runs 8, 9 and 10 stopped in the ECO. Release 1.0 is
commit 995499b and can be rebuilt from it with ``make signoff
SIGNOFF_ARGS=--record`` from a clean clone.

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

Release run 9 (commit 3832bc8) reached the ECO. On its routed design the
trunk gives 3.392 ns of ``core_clk`` insertion at ss and the farthest gate
clone stands 3.521 mm from the pin, within the 3.5 ns limit and the trunk's
3.6 mm reach; after the ECO's balance rounds the latest sink is 3.374 ns,
with no pad above the latest natural sink. ``link_clk`` gives 1.343 ns and
0.088 ns. Routed setup at ss is -0.074 ns on one AXI read path, and hold at
ff +0.011 ns before the ECO's repair. The record of release run 9 holds the
figures.

Open items
~~~~~~~~~~

* Release 1.1 has no finished, signed-off design: release runs 9 and 10
  stopped on shorts that the final repair's patch routes leave at the west
  mouth of W12, beside macro A2's corner, even with the nets routed afresh.
* The gate arrival spread is 0.282 ns against 0.25 ns after the ECO's
  balance.
* One head net runs 387 um on met1, over its pin-access allowance.
* ``cfg_clk_out`` reaches its port 0.651 ns after the mean cfg register.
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
