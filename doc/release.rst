Glenrock-MSTB releases
======================

Release 1.5
-----------

Release 1.5 of ``mstb`` mends three defects of the RTL of releases 1.3 and
1.4 at their cause, each with a test that fails on the old RTL, and lays the
block out once more on the same floorplan. It is commit 8538667, built and
judged by release run 43 (``make signoff SIGNOFF_ARGS=--record`` from a clean
clone). Release 1.4 is rebuilt by ``make signoff`` at commit 34b4ca4.

Changes against 1.4
~~~~~~~~~~~~~~~~~~~

* A core reset stops ``cfg_clk`` and ``cfg_clk_out`` at the cfg gate's
  enable at once, and the AXI readys clear two ``core_clk`` edges later, when
  no cfg edge can follow, so the last edge before the reset decides each
  handshake the same way at the port and inside (design review X1). The cfg
  gate is never copied, so one latch decides that edge for every cfg
  register and the port (X2).
* A link reset reaches the core on the second ``core_clk`` edge after the
  pin falls, not at once, so what the unpackers, the recovery and the active
  table take from the front changes only at core edges. The ingress write
  pointer and the alignment level cross three flops into the core, the
  front reset holds the front, stream and recovery gates open, and
  ``in_pop`` takes the front reset as data, so the recovery never sees a
  late clear through a reset pin (X4, X5, X8).
* A container's pixel size is that of its line, carried in the line-start
  marker, so words that wait in the FIFO across a disable or a new MSA leave
  with the size they were packed with (X6).
* Tests: core resets dropped into 64 writes and 64 reads (``+test=axi``),
  no ``cfg_clk_out`` edge and no short pulse during a core reset (every
  run), a reset bench with link resets at 40 phases of the core clock
  (``make reset-bench``) and its fault copy, words that wait across a
  disable and MSAs that change the colour depth every frame (``+test=disable``,
  ``+test=reset_link``, the extra bench), and a core reset in scan mode
  (``+test=link_stop``).
* The trunk report counts the cfg registers in the ``core_clk`` insertion
  and skew.
* The interface specification says when a word is finished and settles ten
  more points (frame start, SR and SF in a stream, words lost with
  alignment, ACT runs, a stopped ``link_clk``, the pixel count's remainder,
  TABLE_CMD with both bits, EVENTS after resets, AXI responses across resets,
  the steering hold across a cfg reset).
* Flow: the balanced repair's hold margin is 0.1 ns, an SRAM pin waits a
  round when its gate was lowered, the slow-corner stage judges and repairs
  slew with the scan ports free, a patch route that keeps markers through
  its sixteen passes gets a closing pass, and the views' setup tables follow
  openroad's figures (``runs/release-37.rst``). The spare islands of a unit
  without a region stand clear of every region, slow leaves grow a size at a
  time, the balance lifts short trees with the cfg registers counted in the
  skew, and late gates keep or step down their pads as the gate spread
  allows (``runs/release-43.rst``).
* ``make reset-arcs`` reports the paths that the synchronized resets start
  through the flops they clear, which the timer leaves out by default.

Results
~~~~~~~

Release run 43: SIGNOFF PASS on ``mstb`` (29 judged checks, the power goal
among them): workload power 99.56 mW at tt against 110 mW, setup +0.365 ns
at ss, hold +0.086 ns, IR drop 0.42%, DRC and LVS clean, mutants 93.3% /
90.0% by the main bench alone, lines 99.7% and branches 98.8%, 37,119
synthesized cells against the 54,000 that the size check allows,
utilization 48.0%. The trunk report meets its ten limits with the cfg
registers counted (insertion 3.345 ns and skew 0.530 ns over 7,620 pins,
gate spread 0.233 ns), and the gated-flop share, the clock stage table,
``make check-views`` and its bad cases, the scan shift, four-state and clock
gate simulations, the floorplan check and the idle power (60.68 mW) pass.
With the reset-to-output arcs, no path from the front reset ends at the
recovery. The placement estimate against the routed trunk misses eight
gates by 1.2 to 3.8 points against 10%. Release runs 29 to 42 came before
it (``runs/release-37.rst``, ``runs/release-43.rst``); run 37 was an earlier
candidate that kept the path into the recovery open.

Open items
~~~~~~~~~~

* Eight gates of the placement estimate are 11.2 to 13.8% late against the
  routed trunk (limit 10%), after three attempts at the clock balance.
* The single cfg gate's latch window (54 to 60 ps at ss) and the link reset's
  split of the FIFO memory write stay as argued in the design review (X3,
  X7).
* The items of 1.4 that stay open: the crowded channel mouths, W7 and W13 of
  the spare plan's review, and two items of the power work.

Release 1.4
-----------

Release 1.4 of ``mstb`` is release 1.3's RTL (commit 4122a26) laid out again
with spare cells in the base layers, so that a later functional change can be
made in metal alone, and with patch routes that repeat exactly. It is commit
34b4ca4, built and judged by release run 28 (``make signoff
SIGNOFF_ARGS=--record`` from a clean clone). Release 1.3 is rebuilt by
``make signoff`` at commit 4122a26.

Changes against 1.3
~~~~~~~~~~~~~~~~~~~

* 31 islands of spare cells, 569 spares and 31 tie cells, placed after the
  global placement among the registers of each region in proportion to
  their count (spare cell plan; design review W1 to W13). Each holds two
  NAND, two NOR, two inverters, a buffer, two AND-OR-invert and two
  OR-AND-invert cells, an XOR, a mux, a delay cell, two diodes and two scan
  flops with reset, and the first island of each region a clock gate.
* A metal-only ECO stage (``make metal-eco METAL_ECO=NAME``) and its use
  trial, which wires one spare of each kind into the final design and is
  judged by sign-off's frozen check with the base layers kept.
* The own checks name the spares: the floorplan check (islands in their
  regions, the mix, the keepouts), its scan item (spare flops off the
  chains), the gated share (spare flops left out), the trunk report (no spare
  is a clock sink), and a spare table among the hand-off views.
* Patch routes end after a count of router iterations rather than after
  five minutes, carry a pass on while its markers fall, and leave the wires
  of clock nets at a marker to the detailed router (``runs/patch-routes.rst``).
* The clock stage's root split is an ``inv_12``, and heads above 0.4 pF get
  a repeater (``runs/spares.rst``).
* An extra bench of the sign-off configuration whose MSAs change between
  frames (``tests/msa``); it counts for coverage and mutants, not at a
  release. The interface specification now says which MSA sets a
  container's pixel size.
* CI runs the function step beside the other steps.

Results
~~~~~~~

Release run 28: SIGNOFF PASS on ``mstb`` (29 judged checks, the power goal
among them): workload power 100.79 mW at tt against 110 mW, setup +0.087 ns
at ss, hold +0.096 ns, IR drop 0.43%, DRC and LVS clean, mutants 93.3% /
90.0% with the extra bench (90.0% / 90.0% by the main bench alone, which
binds at a release), utilization 47.9% with the spares. Every own step passes: the trunk report (insertion 3.398 ns, skew 0.430 ns, gate spread 0.232 ns, no spare a clock sink), the placement estimate against the routed trunk, the gated-flop share (97.0%, 62 spare flops left out), ``make check-views`` with the spare table and its bad cases, the scan shift, four-state and clock gate simulations, the floorplan check with the spares, and the idle power (61.1 mW). Three runs
of its slow-corner and finishing stages from one database gave the same
DEF, database and netlist, and the same sign-off slack. The use trial on its
database passed sign-off's frozen check with the base layers kept, slack
(+0.087 ns, +0.096 ns), equivalence, electrical, DRC and LVS. Release runs 25 to 27
came before it (``runs/release-26.rst``); 26 ended SIGNOFF FAIL on one reset
net's slew.

Open items
~~~~~~~~~~

* The channel mouths of the macro columns stay crowded for patch routes.
* The own checks know spares by name, so a design with a used spare flop
  fails the gated share and the trunk report until they judge a used spare
  as logic; no spare flop has been stitched into a chain.
* The use trial was not run through power, IR or the benches.
* Setup at ss is +0.087 ns, the least of any release.
* A container's pixel size follows the MSA in force when it is formed, not
  the one at its line's start; the RTL is frozen, the specification now says
  so, and the reference model differs.
* The power items of 1.3 stay open (leaf and mid inverters, merged clones,
  the ingress FIFO on ``link_clk``).

Release 1.3
-----------

Release 1.3 of ``mstb`` is a new implementation of the block with ECO 1's
function (STATUS[15:12], stream busy) in its RTL and clock gates that cut the
workload power at tt from 131.6 mW (release 1.2) to 100.35 mW, against a
goal of 110 mW. It is commit 4122a26, built and judged by release run 24
(``make signoff SIGNOFF_ARGS=--record`` from a clean clone), which ends
SIGNOFF PASS with the power goal met. Release 1.2 is rebuilt by ``make signoff`` at commit 0651666.

Changes against 1.2
~~~~~~~~~~~~~~~~~~~

* ECO 1 is part of the RTL; the patches, the ECO's sign-off configuration
  and its carried cones are gone. The cone carrier and the ECO stage stay,
  for an ECO on this release's database (``make ECO=NAME ...``).
* Each SRAM port is clocked only at the edges at which it is selected, and
  the marker entries, write queue entries, staged MSA bytes and skid entries
  have gates of their own (Glenrock-MSTB power recovery). Every new gate
  stands beside its regional gate on the root and ANDs the region's enable
  into its own, so every sink still passes one gate cell and the macros keep
  their insertion delay. The chip selects and three of the banks' load
  conditions stay.
* Placement keeps none of the placer's trial buffering, and the repair's
  crosstalk buffering is off (``runs/repair-buffers.rst``).
* The flow's timing follows sign-off's (``runs/timing-correlation.rst``):
  one corner a run at the finishing stage, the kit's cut resistances in
  extraction, and setup allowances by clock pair measured on both layouts
  of release run 22 in place of the single 0.6 ns on the cfg clocks.
* Patch routes of the ECO stages are bounded, check antennas and detours
  after every clean pass, and take six passes (``runs/power-trials.rst``).
* A clock gate bench (``make power-bench``), a power estimate on the flow's
  own database (``make power-estimate``) and the idle power (``make
  idle-power``).

Results
~~~~~~~

Release run 24: SIGNOFF PASS on ``mstb`` (29 judged checks, the power
goal among them): workload power 100.35 mW at tt against 110 mW, setup
+0.241 ns at ss, hold +0.104 ns, IR drop 0.43%, DRC and LVS clean,
mutants 90% / 90%. The trunk report meets its nine limits (``core_clk``
insertion 3.375 ns, skew 0.454 ns, gate spread 0.214 ns), the placement
estimate now lies within 10% of the routed trunk for every gate (every gate within 10%, the worst 9.5% late),
the gated-flop share is 97.0%, every enable met with every enable met (the read gates
+0.539 ns at ss, the least), ``make check-views`` and its bad cases pass,
and so do the scan shift, four-state and clock gate simulations. The idle
power is 60.8 mW. Release run 23 at commit 1959632 gave the same sign-off
verdict and figures; its own check-views step failed by 1.1 and 1.6 ps at
the stand-in chip, which commit 3d114c0 corrected.

Open items
~~~~~~~~~~

* The SRAM figures, power included, rest on the kit's typical-only view,
  derated; the port gates' 22 mW rest on its flat clock-pin energy.
* Leaf and mid inverters were not resized, and no cloned gate was merged
  (the fourth cause of the power plan); the goal was met without them.
* The ingress FIFO entries on ``link_clk`` keep their enable flops.
* Crosstalk is not judged, and the repair no longer buffers against it.
* Survivors of sign-off's mutants item: two proofs that release run 22
  decided did not finish on the loaded machine, and one new survivor in the
  MSA capture that the bench's repeated MSAs cannot show (README, Known
  weaknesses).

Release 1.2
-----------

Release 1.2 of ``mstb`` is release 1.1 (commit ba9e6d2) with one functional
ECO: STATUS bits [15:12] show whether each stream still holds a word or
container in the block, so that software knows when a disabled stream has
drained. It is commit 0651666, built and judged by release run 22 (``make
signoff SIGNOFF_ARGS=--record`` from a clean clone), which rebuilds release
1.1's database, applies the ECO and ends SIGNOFF PASS on both ``mstb`` and
``mstb_eco1``. Release 1.2 is rebuilt by ``make signoff`` from a clean
checkout of commit 0651666. Later commits fold the ECO into the RTL and no
longer hold its patches or its sign-off configuration.

Changes against 1.1
~~~~~~~~~~~~~~~~~~~

* STATUS[15:12], busy of stream ``s`` in bit ``12+s`` (interface
  specification, Registers, Stream busy). The frozen RTL is unchanged; the
  change is a patch in ``eco/`` that ``make eco-src`` applies to a copy.
* The ECO carries the new cones of ``u_config.axi_rdata[15:12]`` into
  release 1.1's final database (ECO 1 in the documents): 822 cells added
  (365 cone cells, 244 taps on the register nets they read, repair
  buffers), 188 old cone cells removed, no start cell resized or moved, and
  the clock tree, pins, pin order, outline and ports unchanged. 4,583 nets
  are rerouted, most of them neighbours that the router moved.
* The testbench kills three more mutants (the container port's timing
  against ``core_clk``, a slow stream rate made of carried remainders, and
  bursts that overflow streams 1 and 3), and the four left have written
  arguments. The ECO's bench patch checks the busy flags in every drain of
  ``disable``, with the container port stalled, and at a core reset.
* The timing models take every input's hold constraint, every output's
  clock-to-output and the ``cfg_clk_out`` arrival from OpenROAD on the same
  database. The models of 1.1 were up to 22 ps optimistic on hold and
  21 ps on late clock-to-output; the chip no longer adds a margin.
* The sign-off configurations share their modes, budgets and crossings
  (``signoff/mstb_common.toml``), and ``make signoff`` judges both.

Results
~~~~~~~

Release run 22: SIGNOFF PASS on ``mstb`` (29 judged checks, setup
+0.297 ns, hold +0.158 ns, as in release run 21) and on ``mstb_eco1`` (30
judged checks with the frozen table and the ECO's targets; setup +0.039 ns at
ss, hold +0.158 ns, IR 0.56%, 131.6 mW, DRC and LVS clean). On the ECO's
layout the trunk report meets every limit (``core_clk`` insertion 3.012 ns,
skew 0.393 ns, gate spread 0.213 ns), the gated-flop share is 97.0% with
every enable met, and ``make check-views`` passes with its bad cases
refused.

Open items
~~~~~~~~~~

* The placement estimate puts two gate arrivals 10.2 and 11.1% after the
  routed trunk (release 1.1's placement, unchanged).
* Setup at ss keeps only 0.039 ns on the packer's skid path after the ECO.
* The SRAM timing rests on the kit's typical-only view, derated.

Release 1.1
-----------

Release 1.1 of ``mstb`` rebuilds the floorplan and the ``core_clk`` trunk so
that the block's clock insertion meets the specification's 3.5 ns. It is
commit ba9e6d2, built and judged by release run 21 (``make signoff
SIGNOFF_ARGS=--record`` from a clean clone), which ends SIGNOFF PASS.
Release 1.0 is commit 995499b and can be rebuilt from it the same way.

Changes against 1.0
~~~~~~~~~~~~~~~~~~~

* The root clock mux is an inverting ``mux2i_4`` with its own ``clkinv_16``
  (an RTL change inside ``mstb_clock_mux``), and the root buffer is gone.
  The ``core_clk`` pin meets the mux alone.
* The AXI read address is registered at the handshake and the register is
  read a cfg cycle later (an RTL change in ``mstb_config``, from sign-off's
  report of release run 18).
* The trunk gives every gate a ``clkinv_2`` tap and hangs each group of up
  to ten taps from one head beside the root inverter. A branch whose head
  would carry more than 0.6 pF gets a plain ``inv_16`` head and a
  ``buf_16`` repeater halfway along its route (south first beside the A-B
  column channel), since their falling output is the active edge. The root
  inverter takes the farthest heads up to 0.45 pF and a ``clkinv_8`` the
  rest. The cfg gate is cloned like the others.
* Trunk and gate-level clock nets are held to met3 and met4, at double
  spacing on met4.
* Balance pads stay under the latest sink of the unpadded trunk, in the
  clock stage and in the ECO, and the ECO gives a gate that no pad fits a
  faster local driver.
* The ``link_clk`` tree is built without the unit regions and with a bound
  on its skew.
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

Release run 21: SIGNOFF PASS, every one of the 29 judged checks passed.
Setup +0.297 ns at ss and hold +0.158 ns. The trunk report meets every
limit: ``core_clk`` insertion 3.008 ns (4.412 ns in 1.0), skew 0.391 ns,
gate arrivals within 0.212 ns, farthest gate 3.526 mm, no clock net beyond
its pin access, no pad above the natural latest sink, and ``link_clk`` 1.363
and 0.057 ns. The gated-flop share is 97.0% with every enable met. The run
records of release runs 11 to 21 hold the changes that got there.

Open items
~~~~~~~~~~

* ``make check-views`` fails its timing item: the ss model's hold
  constraints on two link inputs lie 22 ps under the routed design's. The
  integration notes give the margin that the chip adds.
* The placement estimate puts two gate arrivals 10.2 and 11.1% after the
  routed trunk.
* The SRAM timing rests on the kit's typical-only view, derated.
* Seven mutants survive the locked testbench (README); release 1.2 kills
  three and argues the rest.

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
