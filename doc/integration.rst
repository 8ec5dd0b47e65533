Glenrock-MSTB integration notes
===============================

Glenrock-MSTB is one flat hard block, ``mstb``, on sky130hd, with a die of
2867.18 x 2156.96 um that holds eight ``sky130_sram_2kbyte_1rw1r_32x512_8``
macros. The RX PHY sits by its west edge, the serializer by its east edge,
and the fabric's AXI4-Lite master reaches it at the north edge. The ports and
registers are specified in the interface specification, and the pin sides
and counts in the Glenrock-MSTB plan, section Floorplan.

These notes give what the chip needs to place, route and time the block.
Measured figures name the release run that gave them.

Release 1.5
-----------

Release 1.5 mends three defects of the RTL of 1.3 and 1.4 and is laid out
again on the same floorplan (the same pins, pin order, outline and power
pins), with the spare islands of 1.4. What the chip sees changes in three
places. ``cfg_clk_out`` stops at once when ``core_rst_n`` falls, and every
AXI ready falls on the second ``core_clk`` edge of a core reset, when no cfg
edge can follow (section Resets). A link reset reaches the core side on the
second ``core_clk`` edge after the pin falls. A container's pixel size is
that of its line. ``cfg_clk_out`` now leaves ahead of the mean cfg register
(section Clocks), and the figures that moved are in the section Release 1.5
figures. The views of 1.5 are written from release run 43's database and
replace those of 1.4.

Release 1.4
-----------

Release 1.4 is release 1.3's RTL laid out again on the same floorplan (the
same pins, pin order, outline and power pins) with 569 spare cells in 31
islands and their 31 tie cells in the base layers, so that a later functional
change can be made in metal alone (section Spare cells and metal-only
changes). The clock stage builds the trunk's root split with an ``inv_12``
and repeats more of the heads, so the trunk figures moved; they are in the
section Release 1.4 figures below. The views of 1.4 are written from release
run 28's database, replace those of 1.3 and add the spare table
(``mstb.spares.csv``).

Release 1.3
-----------

Release 1.3 is a new implementation of the block, laid out again from its
RTL on the floorplan of 1.1 and 1.2, which the same script makes: the same
pins, pin order, outline and power pins. STATUS bits [15:12] (stream busy, interface specification,
Registers, Stream busy) are now in the RTL, with the same function as the
ECO of 1.2. The clock tree is new: each SRAM port and four kinds of sparse
register banks have clock gates of their own beside the regional gates
(Glenrock-MSTB power recovery), so the core_clk tree has 44 gates in 211
clones where 1.2 had 9 in 168. The views of 1.3 are written from release
run 24's database and replace those of 1.2. The figures that moved are
in the section Release 1.3 figures below.

Release 1.2
-----------

Release 1.2 is release 1.1 with one functional ECO: STATUS bits [15:12]
show whether each stream still holds a word or container in the block
(interface specification, Registers, Stream busy). Software that disables a
stream can poll its bit and rewrite the slot table or the stream's format once
it reads 0. The pins, pin order, outline, clock tree and every placed cell of
1.1 are unchanged, so floorplans and routing made for 1.1 fit 1.2. The views
of 1.2 are written from the ECO's database (``make LAYOUT=mstb_eco1 views``,
into ``build/mstb_eco1/views``) and checked the same way. The figures of 1.2
that moved are in the section Release 1.2 figures below; every other figure in
these notes holds for both releases.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - source and frequency
     - what the block expects
   * - ``core_clk``
     - north edge, x = 2844.87 um, 22 um from the north-east corner
     - serializer TX PLL, 75 MHz
     - a clean clock at the pin; insertion and skew inside the block are in the table below
   * - ``link_clk``
     - west edge, y = 1120.98 um, with the link pins
     - PHY symbol clock, 67.5 MHz, asynchronous to ``core_clk``
     - a clean clock at the pin
   * - ``scan_clk``
     - north edge, x = 2581.75 um, near the north-east corner
     - tester, 25 MHz
     - used in scan shift only, and may stop in functional use
   * - ``cfg_clk_out`` (output)
     - north edge, x = 771.19 um, with the AXI pins
     - ``core_clk`` divided by two in the block, 37.5 MHz, 25% duty cycle
     - the reference clock of the AXI pins, used on its rising edges only

The trunk report measures the clocks on the routed design, from the clock
pin to every flop and macro clock pin, the cfg registers included, with the
extracted parasitics of each corner. These are release run 43 figures:

.. list-table::
   :header-rows: 1

   * - figure
     - ss_100C_1v60, max RC
     - ff_n40C_1v95, min RC
     - limit
   * - ``core_clk`` insertion, earliest to latest sink (7,620 pins, 268 of them cfg registers)
     - 2.816 to 3.345 ns
     - 1.004 to 1.271 ns
     - 3.5 ns
   * - ``core_clk`` skew
     - 0.530 ns
     - 0.267 ns
     - 0.6 ns
   * - ``link_clk`` insertion (801 pins)
     - 1.534 ns
     - 0.567 ns
     - 3.0 ns
   * - ``link_clk`` skew
     - 0.056 ns
     - 0.016 ns
     - 0.5 ns
   * - ``cfg_clk_out`` at its port, after the ``core_clk`` edge at its pin
     - 3.059 ns
     - 1.138 ns
     -
   * - mean arrival at the cfg registers
     - 3.302 ns
     - 1.255 ns
     -

The ``core_clk`` insertion meets the 3.5 ns limit at ss with 0.15 ns to
spare, and the latest sink is a cfg register. The serializer's output timing
can use either the limit or the measured insertion.

``cfg_clk`` is made by a clock gate that passes every second ``core_clk``
pulse. It rises with every second rising edge of ``core_clk`` and is high for
one ``core_clk`` high phase, so ``cfg_clk_out`` has a 25% duty cycle. It
stops low as soon as ``core_rst_n`` falls, and stays low while the core is held
in reset.

Spare cells and metal-only changes
----------------------------------

The base layers of release 1.4 hold 31 islands of spare cells among the
registers of every region (the ingress's link and core sides, the framer,
each stream, the recovery, the config, the packer and the clock unit), none
in a macro margin, a channel or the 40 um band along the die edges. Each
island holds two ``nand2_2``, two ``nor2_2``, two ``inv_4``, a ``buf_4``, an
``a21oi_2``, an ``a22oi_2``, an ``o21ai_2``, an ``o22ai_2``, an ``xor2_2``, a
``mux2_2``, a ``dlygate4sd3_1``, two ``diode_2`` and two ``sdfrtp_1``, with a
``conb_1`` whose low output ties every input, and the first island of each
region an ``sdlclkp_4``. Outputs are open, the spare flops are held in reset
and sit on no clock net and no scan chain, and every spare but the flops is
``dont_touch``. The spare table of the views gives each one's name, kind,
island and place. The spare cell plan gives the mix, the placement and the
rules for their use.

A metal-only change runs as a stage on the released final database:

.. code-block:: sh

   make metal-eco METAL_ECO=NAME          # eco/NAME/changes.tcl, into build/NAME
   make metal-eco-signoff METAL_ECO=NAME  # signoff/NAME.toml, with [frozen] keeping the base layers

The change file rewires pins with ``rewire INST PIN NET`` (a new net name
makes a net) and ``tie_high ISLAND`` (the island's tie cell's high output);
the stage clears ``dont_touch`` on what it uses, refuses any added, removed,
resized or moved cell, routes the touched nets again and writes the final
database, netlist and parasitics. The use trial of release 1.4
(``eco/mstb_spare_trial``) wires one spare of each kind into a config
register's output with the function unchanged, and its sign-off
configuration keeps the base layers, the placement, the ports, the pins, their
order and the outline. A spare flop takes the output net of the leaf
inverter that clocks its neighbours; the spare gate gates a few flops below
such a leaf. A new gated bank at the trunk's level needs a tap, mid and leaf
inverters and pads, which is not a metal-only change. A design with a used
spare flop fails the project's gated share and the trunk report's spare
sinks item until those learn to judge a used spare as logic.

AXI timing reference
--------------------

The AXI pins are timed against ``cfg_clk_out`` as it leaves the block. The
constraints put a generated clock on the ``cfg_clk_out`` port, and every AXI
budget counts from the rising edge of that clock at the port, with the
block's own latency to the port included. The fabric must clock its AXI
master from ``cfg_clk_out`` and keep to these budgets, counted from the same
edge at the block's port:

.. list-table::
   :header-rows: 1

   * - direction
     - the fabric must
     - the block then meets
   * - fabric to block (``axi_aw*``, ``axi_w*``, ``axi_ar*``, ``axi_bready``, ``axi_rready``)
     - change each input no earlier than 0.0 ns and no later than 13.3 ns after the edge, wire to the block's pin included
     - setup and hold at its registers
   * - block to fabric (``axi_*ready``, ``axi_b*``, ``axi_r*``)
     - capture with a setup of at most 13.3 ns and a hold of at most 0.0 ns at the block's pin
     - output valid before the fabric's setup window and held past the edge

The wire between the block's pins and the fabric, and the fabric's own
clock latency from ``cfg_clk_out``, count into the fabric's share. The half
cfg period of 13.3 ns on each side is the specification's split.

The block's own timing of these pins credits the common path that
``cfg_clk_out`` shares with the cfg registers, from the ``core_clk`` pin
through the trunk to the cfg divider gate. The credit is the difference
between the late and early latency of that path, 0.092 ns at ss in release
run 21 (0.36 ns in the build of commit fbf9be1, with release 1.0's trunk).
A chip timer sees the block as one cell and cannot find that path, so the timing models carry the credit in their AXI arcs, and the
chip adds the generated clock and multicycles given in Using the timing
models.

Resets
------

``link_rst_n``, ``core_rst_n`` and ``cfg_rst_n`` are active-low inputs,
asynchronous to every clock. They may be asserted alone or together and
released in any order. The core reset acts at once. The link reset acts at
once on the link side and two ``core_clk`` edges after the pin falls on the
core side. Both are released through synchronizers. The cfg reset is synchronized to ``core_clk`` at both
edges, because the core keeps running through it.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clears
     - release after the pin rises
   * - ``link_rst_n``
     - 400 ns
     - ingress on both sides, lane alignment and MTP lock
     - three ``link_clk`` edges (44.4 ns)
   * - ``core_rst_n``
     - 400 ns
     - all core logic, but not the configuration
     - three ``core_clk`` edges (40.0 ns)
   * - ``cfg_rst_n``
     - 400 ns
     - every register, on a core clock edge
     - three ``core_clk`` edges, then the next ``cfg_clk`` edge

The 400 ns minimum is the interface specification's (section Resets). The
core reset needs no clock edge while it is low, except that it clears the AXI
readys on its second ``core_clk`` edge, and the link reset needs two
``core_clk`` edges to reach the core side. The cfg reset is
synchronized at assertion, so ``core_clk`` must run while ``cfg_rst_n`` is low,
for at least the 66.7 ns that the synchronized clear needs. The 400 ns
minimum covers that with room for any phase between the reset and the clock. What each reset clears is given in the interface specification, section
Resets, and the derivation in the Glenrock-MSTB plan, section Resets.

No port accepts a transfer while the logic behind it is in reset.
``container_valid`` is low during a core reset. Every AXI ready is low during
a cfg reset, and from the second ``core_clk`` edge of a core reset. The readys
wait for that edge because ``cfg_clk_out`` stops at once, so the last edge
before the reset decides each handshake the same way at the port and inside.
After a link reset the lanes realign and the framer relocks within four MTPs
(0.95 us), and each stream resumes at its next line start.

In ``scan_mode`` the resets come straight from their pins, bypassing the
synchronizers. The tester must hold them high during shift, or the chains are
cleared.

Port budgets
------------

The constraints cover two modes, ``func`` and ``shift``, and the locked
sign-off limits hold the same figures. Except for the AXI pins, each budget
counts from the mean clock arrival at the block's registers on those ports.
The time left is the period less the external delay and the 0.4 ns setup
uncertainty.

.. list-table::
   :header-rows: 1

   * - mode
     - ports
     - edge
     - clock
     - input delay, min / max (ns)
     - output delay, min / max (ns)
     - time left inside (ns)
   * - func
     - ``phy_data``, ``phy_k``
     - west, lower middle
     - ``link_clk``
     - 1.0 / 5.9
     -
     - 8.5
   * - func
     - ``container_ready``
     - east, centre
     - ``core_clk``
     - 0.5 / 6.0
     -
     - 6.9
   * - func
     - ``container_data``, ``container_valid``
     - east, centre
     - ``core_clk``
     -
     - 0.5 / 6.0
     - 6.9
   * - func
     - AXI inputs
     - north
     - ``cfg_clk_out`` at its port
     - 0.0 / 13.3
     -
     - 13.0
   * - func
     - AXI outputs
     - north
     - ``cfg_clk_out`` at its port
     -
     - 0.0 / 13.3
     - 13.0
   * - func
     - ``scan_out``
     - south
     - the clock of its chain
     -
     - 0.0 / 1.0
     - not sampled in functional use
   * - shift
     - ``scan_in``, ``phy_*``, ``container_ready``, AXI inputs
     - all
     - ``scan_clk``
     - 1.0 / 20.0
     -
     - 19.6
   * - shift
     - ``scan_out``, ``container_*`` and AXI outputs
     - all
     - ``scan_clk``
     -
     - 0.0 / 20.0
     - 19.6

Each input is modelled as driven by a ``sky130_fd_sc_hd__buf_4``. The link,
container and scan pins are loaded with 10 fF, since the PHY and the
serializer sit next to the block. The AXI pins and ``cfg_clk_out`` cross the
west band toward the fabric and are loaded with 20 fF. The three resets have
an input delay of 0 ns and a bound of 6.0 ns from the pin to the first
synchronizer stage, with no hold check. ``scan_mode`` and ``scan_en`` are held
by case analysis in each mode and have no budget.

Scan
----

In ``func``, ``scan_mode``, ``scan_en`` and ``scan_in`` are held low. For
shift, ``scan_mode`` is held high, which selects ``scan_clk`` for every flop,
and ``scan_en`` is high, which shifts the chains and opens every clock gate.
Capture is not a separately constrained mode.

The 8 chains run from ``scan_in[n]`` to ``scan_out[n]`` on the south edge,
and each stays within one clock tree:

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - clock tree (root mux)
     - flops
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - ``link_clk`` (``u_clocks.u_link_mux``)
     - 801
   * - 1 to 6
     - ``scan_in[6:1]``, ``scan_out[6:1]``
     - ``core_clk`` with cfg (``u_clocks.u_core_mux``)
     - 1,072 each
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``core_clk`` with cfg (``u_clocks.u_core_mux``)
     - 1,068

In shift every chain is clocked by ``scan_clk`` through its root mux, at
25 MHz (40 ns). A full load takes 1,072 x 40 ns = 42.9 us. The RTL ties
``scan_out`` low, and the chains are stitched in the layout, so only the
final netlist shows them. Seven ``scan_in`` ports have no port buffer yet
(see Open items).

Power
-----

The supply pins are VPWR and VGND on met5. Each is a set of horizontal
straps, 1.6 um wide and 54.4 um apart, that cross the whole die and end at
the west and east die edges. VPWR has 40 straps (y = 24.48 to 2146.08 um) and
VGND 39 (y = 51.68 to 2118.88 um). The feed points are the strap ends, at
x = 0.8 um and x = 2866.38 um, and the chip must feed both edges. Inside the
block the SRAM supplies (``vccd1``, ``vssd1``) join VPWR and VGND through the
met5 straps.

Sign-off feeds every strap end and holds the static drop on each rail within
2% of the supply, counted from those points, at the workload's power plus
5 mW for each SRAM (Glenrock-MSTB plan, section Power grid). Release run 7
measured 131.2 mW and a drop of 0.60% (10.8 mV, at an SRAM of stream 2). The chip's own drop up to
the strap ends adds to the block's, so the chip must budget its share of the
supply separately.

Signals use met1 to met4 and the grid uses met4 and met5 over the whole
block, so the chip routes nothing across it.

SRAM timing
-----------

The SRAMs have a typical Liberty view only. Every corner, and each of the
block's timing models, times them with that view derated by 10% (0.90 early,
1.10 late). Figures that touch the SRAMs are therefore estimates, and so is
any arc of the models that ends at an SRAM pin.

Hand-off views
--------------

``make views`` writes the views from the final routed database, one session
each, and ``make check-views`` checks them against the final DEF and the
routed design.

.. list-table::
   :header-rows: 1

   * - view
     - contents
     - use in the chip
     - check
   * - ``mstb.gds``
     - the routed block merged with the cell and SRAM layouts, pin shapes also on the drawing datatype
     - assembly, DRC and LVS
     - sign-off's drc (the GDS is the database's, the kit's deck is clean) and lvs; clean in release run 21
   * - ``mstb.lef``
     - class BLOCK, 2867.18 x 2156.96 um, 333 signal pins on met2 and met3 at their planned edges, VPWR and VGND on met5, obstructions from li1 to met5
     - floorplan and routing
     - size, and each pin's name, direction, shape and edge against the final DEF and the planned pin table
   * - ``mstb.v``
     - final netlist without taps and fill, scan chains stitched
     - LVS, gate-level simulation, flat timing
     - sign-off's equiv (final netlist to synthesis) and rtl (final netlist to RTL); proved in release run 21
   * - ``mstb.slow.spef``, ``mstb.typical.spef``, ``mstb.fast.spef``
     - parasitics of the routed block with maximum, nominal and minimum RC
     - flat timing with the netlist
     - the same 53,001 nets in each, total capacitance rising from minimum to maximum RC
   * - ``mstb.ss.lib``, ``mstb.tt.lib``, ``mstb.ff.lib``
     - timing models at ss_100C_1v60 (max RC), tt_025C_1v80 (nominal RC) and ff_n40C_1v95 (min RC), with the clock latency and the block's derates inside
     - chip timing with the block as a cell
     - pins and directions against the DEF in each; at ss, 13 arcs against the routed design; at each corner, an AXI input, an AXI output, ``container_ready`` and ``container_data[0]`` timed at a stand-in chip against the routed design; none optimistic; clock-to-output rising from ff to tt to ss
   * - ``mstb.func.sdc``, ``mstb.shift.sdc``
     - the constraints of each mode as the timer read them, with propagated clocks
     - budgets and flat timing
     - the same clocks as the committed constraints; the model's clock pins are the func clocks' ports
   * - ``mstb.spares.csv``
     - name, kind, cell, region, island and lower-left place in um of every spare and tie cell
     - a metal-only change picks its spares from it
     - every spare and tie cell of the final DEF at its place, and nothing else
   * - trunk report
     - ``core_clk`` and ``link_clk`` insertion and skew, arrival at each regional gate, ``cfg_clk_out`` against the cfg registers
     - check of the serializer's latency assumption
     - limits of the Glenrock-MSTB plan, section Clock trunk
   * - gated-flop share
     - share of ``core_clk`` flops behind gates, with each enable's setup against its gate's clock
     - idle power budget
     - at least 85%

At ss the model's arcs agree with the routed design to within 15 ps on
``container_data[0]``, ``container_data[127]`` and ``container_valid``
(clock-to-output, early and late), ``container_ready``, ``phy_data[0]`` and
``phy_k[7]`` (setup and hold), and the ``cfg_clk_out`` arc against the mean
of its early and late latency. That check allows 3% or 20 ps, and it refuses
a model that is optimistic by more than 1 ps, the rounding of the reports: a
setup or hold constraint under the routed design's, a late clock-to-output or
``cfg_clk_out`` arc under it, or an early clock-to-output over it. The chip
check refuses the same at every corner, where a slack over the design's, a
late arrival at ``container_data[0]`` under it or an early one over it is
optimistic.
Only ss is compared arc by arc; the AXI arcs are checked at the chip instead
(Checking the models at the chip).

The hold constraints of the block's inputs come from OpenROAD, in which
sign-off and the views check time the routed design, and not from the timer
that writes the models. That timer puts the late clock behind the two root
clock muxes earlier than OpenROAD does. OpenROAD takes the late slew at a mux
output as the worst over all the mux's arcs, those from the scan select and
the scan clock included, which case analysis holds off in ``func``; that
timer takes it from the selected clock input alone. At ss the link mux output
then has a late falling slew of 0.248 ns against 0.207 ns, the clock inverter
behind it a late delay 19 ps longer, and the late capture clock of the link
registers arrives 22 ps later. Taken from that timer, the hold constraints of
release run 21 lay under the routed design's by 22 ps on ``phy_data[0]`` and
``phy_k[7]`` and 17 ps on ``container_ready`` at ss, 17 and 13 ps at tt, and
14 and 12 ps at ff.

``make views`` therefore times each input of every corner's model once more
in OpenROAD, on the same database (its DEF), parasitics and constraints,
from an ideal edge of its clock at the clock port, with no port delay and no
uncertainty. Less its worst hold slack this is the input's hold constraint
at zero transitions, and each hold table is shifted, slopes kept, to that
value. With the chip's own clock transition the mux output's own slew grows
over that of the held-off arcs and the gap narrows, so the shift errs on the
safe side. The three reset inputs, which have no hold check in the block's
own timing, take the largest raise of their clock. In release run 21's
routed design the hold tables rose by 21.4 to 22.9 ps on the link inputs
and 15.6 to 17.3 ps on ``container_ready`` at ss, 16.7 to 17.7 and 12.2 to
12.7 ps at tt, and 13.5 to 14.6 and 11.4 to 12.0 ps at ff. The figures are measured again in every
build, so they follow a changed or ECO database. The setup tables stay as
the timer writes them: both timers take the same early capture clock, and
the step fails where a setup figure of the two differs by more than 5 ps (at
most 3 ps in release run 21), since that would also mean that they did not
time the same design. The chip needs no hold margin of its own at the
block's inputs.

The late clock-to-output arcs lay under the routed design's by the same
cause, since the late launch clock also passes a root mux. The same OpenROAD
session therefore times every output that a clock of the block launches,
from the ideal clock edge with no output delay, and writes its latest and
earliest arrival at the port. Each late table is raised, slopes kept, to the
latest arrival at zero clock transition and the port's load, and never
lowered. An early table is lowered to the earliest arrival where it lies
above it, and is otherwise left alone, since an early arc over the design's
would be optimistic on hold. The ``cfg_clk_out`` arc is set to OpenROAD's
mean arrival at the port, and the AXI arcs count from that mean, so that the
chip's AXI slacks stay the block's own. In release run 21's routed design the
changes were:

.. list-table::
   :header-rows: 1

   * - arcs
     - ss
     - tt
     - ff
   * - late, ``container_data[*]``
     - raised 11.2 to 15.2 ps
     - raised 10.3 to 12.6 ps
     - raised 9.5 to 11.5 ps
   * - late, ``container_valid``
     - raised 9.0 to 12.0 ps
     - raised 10.0 to 11.6 ps
     - raised 9.5 to 11.0 ps
   * - late, ``scan_out[*]``
     - raised 11.5 to 21.4 ps
     - raised 10.3 to 16.9 ps
     - raised 9.6 to 13.1 ps
   * - early, all 137 outputs
     - 133 tables lowered, at most 2.7 ps
     - 13 tables lowered, by under 0.1 ps
     - none lowered
   * - ``cfg_clk_out``
     - raised 8.9 ps
     - raised 6.5 ps
     - raised 6.0 ps

The chip needs no setup margin of its own at the block's outputs.

Using the timing models
~~~~~~~~~~~~~~~~~~~~~~~

Each model is written in two steps. The timer writes the block as one cell
from the routed design at its corner, with the constraints less
``set_driving_cell``, so that no driver delay sits in any arc. The same
session measures the AXI pins against ``cfg_clk_out``, and ``make views`` then
puts the derates and those figures into the model. The models follow these
conventions:

* Every arc includes the block's derates, 0.95 early and 1.05 late on cells
  and nets. The SRAMs are derated by 10% inside the block, and no path to an
  output starts at one (the views step fails if one does). The chip must not
  derate the block's instance again, so it sets 1.0 on it. Its own derates
  on the wires up to the pins stay.
* Setup and hold leave the clock uncertainty to the chip.
* The hold constraints of the inputs and the late clock-to-output of the
  outputs are OpenROAD's on the routed design (see above), so the chip adds
  no margin of its own at the block's pins.
* Each delay arc comes in two groups, and the one with an ``sdf_cond`` holds
  the early values. A chip timer takes the larger group for late paths, so
  the views step refuses a model in which an early value exceeds its late
  one.
* An output's table is indexed by the total net capacitance, which includes
  the pin capacitance that the model gives the port.
* The AXI arcs are related to ``core_clk``. Liberty cannot carry the clock
  that the block makes inside: the chip's timer reads no generated clock
  from a cell, and it drops timing groups that are related to an output pin
  such as ``cfg_clk_out``. The chip therefore adds the generated clock and
  multicycles below.
* The ``cfg_clk_out`` arc from ``core_clk`` carries one value in both groups,
  the mean of the block's early and late latency to the port. The rest of
  that spread, less the common-path credit (AXI timing reference), is folded
  into each AXI arc, so that the chip's slack on an AXI pin is the block's
  own.
* The model leaves out path exceptions that end at pins or registers, so the
  three reset pins appear with ordinary setup and hold arcs against
  ``core_clk`` and ``link_clk``. They are tighter than the block's own 6.0 ns
  bound, and the chip should treat the resets as asynchronous inputs.

The chip adds these constraints for an instance ``u_mstb`` whose ``core_clk``
is the chip's clock of that name, and sets the AXI budgets of the AXI timing
reference on the fabric's ports against ``cfg_clk_out``:

.. code-block:: tcl

   create_generated_clock -name cfg_clk_out -source [get_ports core_clk] -edges {1 2 5} \
     [get_pins u_mstb/cfg_clk_out]
   set_propagated_clock [get_clocks cfg_clk_out]

   set_timing_derate -early 1.0 -cell_delay [get_cells u_mstb]
   set_timing_derate -late 1.0 -cell_delay [get_cells u_mstb]

   set block_axi_inputs [get_pins u_mstb/axi_* -filter "direction == input"]
   set block_axi_outputs [get_pins u_mstb/axi_* -filter "direction == output"]
   set_multicycle_path -setup -end 2 -from [get_clocks cfg_clk_out] -to $block_axi_inputs
   set_multicycle_path -hold -end 1 -from [get_clocks cfg_clk_out] -to $block_axi_inputs
   set_multicycle_path -setup -start 2 -through $block_axi_outputs -to [get_clocks cfg_clk_out]
   set_multicycle_path -hold -start 1 -through $block_axi_outputs -to [get_clocks cfg_clk_out]

The generated clock rises with every second rising edge of ``core_clk`` and
is high for one ``core_clk`` high phase, as in the block's own constraints.
Its source must be the chip's ``core_clk`` definition point. With the
instance's ``core_clk`` pin as source, sta (OpenSTA 3.1.0) did not finish.

The multicycles give each AXI path one ``cfg_clk_out`` period for setup and
keep hold on the launching edge, because the cfg registers take only the
``core_clk`` edges on which ``cfg_clk_out`` rises. The hold multicycle of
the inputs needs ``-end``, since a hold multicycle counts launch periods by
default and the launch clock there is ``cfg_clk_out``. The AXI input bits
that the block does not use have no arc, and the timer warns that they are
no valid endpoints.

Chip paths between ``cfg_clk_out`` and ``core_clk`` that do not pass the
block's AXI pins see no spread on the ``cfg_clk_out`` arc. They should get
half the spread as extra uncertainty. In release run 21 the figures are:

.. list-table::
   :header-rows: 1

   * - corner
     - ``cfg_clk_out`` latency, early / late (ns)
     - arc value (ns)
     - half the spread (ns)
   * - ss_100C_1v60
     - 2.987 / 3.302
     - 3.145
     - 0.157
   * - tt_025C_1v80
     - 1.639 / 1.812
     - 1.726
     - 0.086
   * - ff_n40C_1v95
     - 1.097 / 1.213
     - 1.155
     - 0.058

The container and link pins need nothing more. Their arcs count from the
clock edge at the block's pin, and the chip's own latency to the serializer
and PHY registers does the rest.

Checking the models at the chip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-views`` times a stand-in chip in sta with each corner's model:
the instance ``u_mstb`` with ``core_clk``, ``cfg_clk_out``, ``axi_wdata``,
``axi_rdata``, ``container_ready`` and ``container_data`` brought out to
ports, and the constraints above with the block's clock uncertainty, drivers
and loads. It compares the result with the routed design at the same corner
(its extracted SPEF and the sign-off constraints) in openroad. The AXI pins
are compared by their slack, with the budgets of the AXI timing reference on
both sides. ``container_ready`` is compared by its required time at the port,
counted from the ``core_clk`` edge at the pin, because the block counts its
budget from its own mean register arrival, which the chip does not see. The
check allows 20 ps, and on hold no more than 1 ps to the optimistic side (a
larger slack or a smaller required time at the chip).

The figures are from release run 21's routed design, with the models that
``make views`` writes at this commit (ns); with the hold constraints as the
timer wrote them, ``container_ready``'s hold required time at the chip lay
16.5, 12.7 and 12.1 ps under the routed design's at ss, tt and ff:

.. list-table::
   :header-rows: 1

   * - pin
     - check
     - figure
     - corner
     - routed design
     - model at the chip
     - difference
   * - ``axi_wdata[0]``
     - setup
     - slack
     - ss
     - 9.4028
     - 9.4012
     - -0.0016
   * - ``axi_wdata[0]``
     - hold
     - slack
     - ss
     - 1.4692
     - 1.4692
     - +0.0001
   * - ``axi_rdata[0]``
     - setup
     - slack
     - ss
     - 10.8208
     - 10.8142
     - -0.0066
   * - ``axi_rdata[0]``
     - hold
     - slack
     - ss
     - 1.2323
     - 1.2276
     - -0.0046
   * - ``container_ready``
     - setup
     - required time
     - ss
     - 10.7274
     - 10.7251
     - -0.0023
   * - ``container_ready``
     - hold
     - required time
     - ss
     - 0.9599
     - 0.9608
     - +0.0009
   * - ``axi_wdata[0]``
     - setup
     - slack
     - tt
     - 11.1498
     - 11.1487
     - -0.0011
   * - ``axi_wdata[0]``
     - hold
     - slack
     - tt
     - 0.7496
     - 0.7496
     - -0.0001
   * - ``axi_rdata[0]``
     - setup
     - slack
     - tt
     - 11.8464
     - 11.8425
     - -0.0039
   * - ``axi_rdata[0]``
     - hold
     - slack
     - tt
     - 0.5776
     - 0.5745
     - -0.0031
   * - ``container_ready``
     - setup
     - required time
     - tt
     - 11.7431
     - 11.7409
     - -0.0022
   * - ``container_ready``
     - hold
     - required time
     - tt
     - 0.5612
     - 0.5613
     - +0.0001
   * - ``axi_wdata[0]``
     - setup
     - slack
     - ff
     - 11.8396
     - 11.8387
     - -0.0009
   * - ``axi_wdata[0]``
     - hold
     - slack
     - ff
     - 0.4379
     - 0.4381
     - +0.0002
   * - ``axi_rdata[0]``
     - setup
     - slack
     - ff
     - 12.2475
     - 12.2446
     - -0.0029
   * - ``axi_rdata[0]``
     - hold
     - slack
     - ff
     - 0.3446
     - 0.3418
     - -0.0027
   * - ``container_ready``
     - setup
     - required time
     - ff
     - 12.1867
     - 12.1866
     - -0.0001
   * - ``container_ready``
     - hold
     - required time
     - ff
     - 0.4003
     - 0.4002
     - -0.0001

``make check-views-bad`` times the ss model as the timer writes it, which is
how release 1.0's models were made, and the check refuses it: the
``axi_rdata[0]`` setup slack is 0.33 ns over the routed design's and its
hold slack 0.32 ns over it (release run 21). The views step also refuses to
finish a model in which an early arc exceeds its late one.

The models and the check use the SPEF views, while sign-off extracts the
layout afresh. In the build of commit fbf9be1 a sign-off slack run gave ``axi_rdata[0]``
a setup slack of 11.173 ns and a hold slack of 1.265 ns at ss, against
11.114 ns and 1.321 ns on the SPEF views, and within 0.025 ns of them at tt
and ff. That difference stays between the models and sign-off.

Release 1.5 figures
-------------------

Release run 43 (commit 8538667) against release 1.4 (release run 28). Only
these figures moved:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
   * - power on the workload at tt
     - 100.79 mW
     - 99.56 mW
   * - power with every stream disabled and the link running, tt
     - 61.1 mW
     - 60.68 mW
   * - setup slack at ss, worst path
     - +0.087 ns
     - +0.365 ns
   * - hold slack, worst, ff
     - +0.096 ns
     - +0.086 ns
   * - ``core_clk`` insertion and skew at ss
     - 3.398 ns, 0.430 ns (7,259 pins, cfg registers left out)
     - 3.345 ns, 0.530 ns (7,620 pins, 268 of them cfg registers)
   * - ``link_clk`` insertion and skew at ss
     - 1.369 ns, 0.044 ns
     - 1.534 ns, 0.056 ns
   * - ``cfg_clk_out`` after the mean cfg register at ss
     - +0.439 ns
     - -0.243 ns
   * - ``cfg_clk_out`` at its port at ss, early and late
     - 3.2527 ns, 3.5951 ns
     - 2.6752 ns, 2.9784 ns
   * - nets in each SPEF
     - 50,626
     - 51,152
   * - ``container_valid`` clock to output at ss, late and early
     - 6.1477 ns, 5.3344 ns
     - 7.3725 ns, 6.1750 ns
   * - ``container_data[127]`` clock to output at ss, late
     - 4.8074 ns
     - 4.4600 ns

``cfg_clk_out`` now leaves the single cfg gate through its own driver ahead
of the gate's group inverters, so it reaches its port before the mean cfg
register; the AXI arcs of the models carry the difference as before.
``container_valid`` leaves the packer through a chain of repair inverters
and buffers in this placement, 1.22 ns later than in 1.4 and within the port
budget that sign-off checks. The pins, pin order, outline and power pins are
those of 1.4, and the models are written and finished as before, with their
setup tables now shifted to openroad's figures as well.

Release 1.4 figures
-------------------

Release run 28 (commit 34b4ca4) against release 1.3 (release run 24). Only
these figures moved:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - power on the workload at tt
     - 100.35 mW
     - 100.79 mW
   * - power with every stream disabled and the link running, tt
     - 60.8 mW
     - 61.1 mW
   * - setup slack at ss, worst path
     - +0.241 ns
     - +0.087 ns
   * - hold slack, worst, ff
     - +0.104 ns
     - +0.096 ns
   * - ``core_clk`` insertion and skew at ss (7,259 pins, cfg registers left out)
     - 3.375 ns, 0.454 ns
     - 3.398 ns, 0.430 ns
   * - SRAM clock pins' arrival at ss (each pin's own clone)
     - 2.95 to 3.13 ns
     - 2.97 to 3.16 ns
   * - ``link_clk`` insertion and skew at ss
     - 1.315 ns, 0.043 ns
     - 1.369 ns, 0.044 ns
   * - ``cfg_clk_out`` after the mean cfg register at ss
     - 0.385 ns
     - 0.439 ns
   * - ``cfg_clk_out`` at its port at ss, early and late
     - 3.1710 ns, 3.5047 ns
     - 3.2527 ns, 3.5951 ns
   * - nets in each SPEF
     - 50,662
     - 50,626
   * - ``container_valid`` clock to output at ss, late and early
     - 6.6136 ns, 5.8644 ns
     - 6.1477 ns, 5.3344 ns
   * - ``container_data[127]`` clock to output at ss, late
     - 4.7494 ns
     - 4.8074 ns
   * - ``container_ready`` hold requirement at ss
     - 0.1672 ns
     - 0.5716 ns

The spares add no pin and no port, and the pins, pin order, outline and
power pins are those of 1.3. The models of 1.4 are written and finished as
those of 1.3.

Release 1.3 figures
-------------------

Release run 24 (commit 4122a26) against release 1.2's layout
(release run 22, the ECO's layout). Only these figures moved:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - power on the workload at tt
     - 131.6 mW
     - 100.35 mW
   * - power with every stream disabled and the link running, tt, the register run from 30 to 70 us
     - 59.8 mW (release 1.1's layout, release run 22)
     - 60.8 mW
   * - setup slack at ss, worst path
     - +0.039 ns
     - +0.241 ns (stream 0's write pointer to stream 1's B macro, inside the block)
   * - hold slack, worst, ff
     - +0.158 ns
     - +0.104 ns
   * - ``core_clk`` insertion and skew at ss
     - 3.012 ns, 0.393 ns
     - 3.375 ns, 0.454 ns
   * - SRAM clock pins' arrival at ss (each pin's own clone)
     - about 2.63 to 2.83 ns
     - 2.95 to 3.13 ns
   * - ``link_clk`` insertion and skew at ss
     - 1.364 ns, 0.058 ns
     - 1.315 ns, 0.043 ns
   * - ``cfg_clk_out`` after the mean cfg register at ss
     - 0.537 ns
     - 0.385 ns
   * - ``cfg_clk_out`` at its port at ss, early and late
     - 2.9896 ns, 3.3043 ns
     - 3.1710 ns, 3.5047 ns
   * - nets in each SPEF
     - 53,618
     - 50,662
   * - ``container_valid`` clock to output at ss, late and early
     - 6.8719 ns, 5.5871 ns
     - 6.6136 ns, 5.8644 ns
   * - ``container_data[127]`` clock to output at ss, late
     - 4.2582 ns
     - 4.7494 ns
   * - ``container_ready`` hold requirement at ss
     - 0.9207 ns
     - 0.1672 ns

The later core_clk insertion comes from the heads and taps of the new
gates on the two root inverters; it stays inside the block's 3.5 ns and
0.6 ns limits, and the ports' budgets pass in sign-off. The SRAM's read and
write ports are now clocked only at their accesses, which the chip does
not see. The models of 1.3 hold every hold table entry at the routed
design's figure or above, so they are up to a few ps more pessimistic than
1.2's at slews other than the measured ones.

Release 1.2 figures
-------------------

Release run 22 (commit 0651666) measured the ECO's layout against release
1.1's, which it rebuilt at the same time. Only these figures moved:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup slack at ss, worst path
     - +0.297 ns
     - +0.039 ns (``u_packer.read_stream[0]`` to the skid entries, inside the block)
   * - ``core_clk`` insertion and skew at ss
     - 3.008 ns, 0.391 ns
     - 3.012 ns, 0.393 ns
   * - ``link_clk`` insertion and skew at ss
     - 1.363 ns, 0.057 ns
     - 1.364 ns, 0.058 ns
   * - ``cfg_clk_out`` after the mean cfg register at ss
     - 0.536 ns
     - 0.537 ns
   * - power on the workload at tt
     - 131.3 mW
     - 131.6 mW
   * - nets in each SPEF
     - 53,001
     - 53,618
   * - ``container_valid`` clock to output at ss, late and early
     - 6.7264 ns, 5.4763 ns
     - 6.8719 ns, 5.5871 ns
   * - ``container_data[127]`` clock to output at ss, late
     - 4.2541 ns
     - 4.2582 ns
   * - ``container_ready`` hold requirement at ss
     - 0.9256 ns
     - 0.9207 ns
   * - ``cfg_clk_out`` from ``core_clk`` at ss, mean
     - 3.1538 ns
     - 3.1562 ns

The pins, their shapes and order, the outline, the power pins and the clock
tree are those of 1.1, and the models' port arcs are measured on the ECO's
database like 1.1's (``make check-views`` passes on them in release run 22).
``container_valid`` leaves 0.146 ns later at ss, since the ECO taps its
register's output for the busy flags; sign-off's port budgets still pass.
The new STATUS paths end inside the block, on the read data register, so no
budget of the AXI ports changes.

Open items
----------

The items still open are listed in the README, section Status. The one that
touches the chip is that the SRAM timing inside the block rests on the kit's
typical-only view, derated by 10%.
