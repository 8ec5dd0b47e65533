Glenrock-MSTB release 1.0
=========================

Release 1.0 of ``mstb`` is the full-size block, RTL to GDS, at commit
995499b, rebuilt and judged by release run 7 (``make signoff
SIGNOFF_ARGS=--record`` from a clean clone). The RTL is frozen at commit
f95cb0e.

Contents
--------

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
-------

Release run 7 ends SIGNOFF PASS with 29 checks passed and none open: setup
+0.666 ns at ss and hold +0.101 ns in both modes at every corner, clean DRC,
LVS and antennas, electrical and clock-pin slew within their limits, static
IR drop within 2% at 131.2 mW. The gated-flop share is 97.0% with every
enable met against its gate's clock. The trunk report meets skew (0.417 ns),
gate spread (0.220 ns) and ``link_clk`` (1.551 ns, 0.186 ns). The figures
and report excerpts are in the record of release run 7 and in the README's
targets table.

Open items
----------

* ``core_clk`` insertion is 4.412 ns at ss against the project's 3.5 ns
  limit, and the farthest gate clone stands 4.157 mm from the clock pin
  against the trunk's 3.0 mm reach. Three trunk designs were tried. The
  serializer's output timing must use the measured insertion, which the
  integration notes give at ss and ff.
* The Liberty timing models carry no OCV derate on their delay arcs and
  time the AXI arcs from ``core_clk``; the integration notes say how the
  chip should read them.
* The SRAM timing rests on the kit's typical-only view, derated.
