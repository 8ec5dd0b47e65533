Glenrock-MSTB releases
======================

Release 1.1
-----------

Release 1.1 of ``mstb`` rebuilds the floorplan and the ``core_clk`` trunk so
that the block's clock insertion meets the specification's 3.5 ns. It is not
released yet. Its best run is release run 20 (commit bdf6b12, resumed at
1c7c89a), which passes 28 of the sign-off command's 29 checks and fails
electrical on its port-buffer item alone. Release 1.0 is commit 995499b and
can be rebuilt from it with ``make signoff SIGNOFF_ARGS=--record`` from a
clean clone.

Changes against 1.0
~~~~~~~~~~~~~~~~~~~

* The root clock mux is an inverting ``mux2i_4`` with its own ``clkinv_16``
  (an RTL change inside ``mstb_clock_mux``), and the root buffer is gone. The
  clock stage adds a copy of the mux for the second root inverter.
* The AXI read address is registered at the handshake and the register is
  read a cfg cycle later (an RTL change in ``mstb_config``, from sign-off's
  report of release run 18).
* The trunk gives every gate a ``clkinv_2`` tap and hangs each group of up
  to ten taps from one head beside the root inverter, with a second root
  inverter sharing the heads, and a ``clkbuf_16`` halfway along each branch
  whose head would carry more than 0.6 pF. The cfg gate is cloned like the
  others.
* Trunk and gate-level clock nets are held to met3 and met4, at double
  spacing on met4.
* Balance pads stay under the latest sink of the unpadded trunk, in the
  clock stage and in the ECO.
* The floorplan moves the recovery and the unpackers of streams 0 and 3 into
  the east band (rows 0 and 1 turned MY and R180), keeps the south-west
  corner for the link side of the ingress, sizes the channels by routed
  demand (W0 51.7, R01 75.8, W12 111.1, R23 151.9 and W3 78.5 um), keeps the
  unit regions disjoint and moves the container pins up the east edge.
* The core and front resets are built as buffer trees by location.
* A slow-corner stage after the ECO repairs setup, slew and load with the
  slow corner alone, as sign-off times them.
* The timing models carry the OCV derate and time the AXI pins for a chip
  that clocks the fabric from ``cfg_clk_out`` (integration notes, Using the
  timing models).
* The trunk report checks the clock layers and balance overshoot, and the
  placement estimate models the new trunk, unfitted, with a spread rule that
  can fail.

Results
~~~~~~~

Release run 20: setup +0.241 ns at ss and hold +0.090 ns, placement, clocks,
DRC, LVS, antennas, IR drop (0.56%), power (132.3 mW), slew, load and
fanout, the bench, coverage, mutants and equivalence pass. The trunk report
meets ``core_clk`` insertion (3.281 ns), skew (0.447 ns), reach (3.526 mm)
and ``link_clk`` (1.969 and 0.495 ns), with no pad above the natural latest
sink. The gated-flop share is 97.0%. The run records of release runs 11 to
20 hold the changes that got there.

Open items
~~~~~~~~~~

* Sign-off's electrical check refuses the core_clk port, which meets the
  root mux and its copy with no buffer between.
* The gate arrivals spread over 0.322 ns against 0.25 ns.
* One repeater net runs 1.8 mm on met2 down the column channel.
* ``make check-views`` fails its timing item (two link-side hold
  constraints 23 ps under the routed design's).
* The placement estimate misses five gate arrivals by 10 to 14%.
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
