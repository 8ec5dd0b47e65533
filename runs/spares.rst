Spare cells: layout trial S1 and the use trial
===============================================

Release 1.4 adds spare cells in the placement stage (spare cell plan). This
record holds the first full layout with the spares, layout trial S1, the use
trial on it, and what both changed before release run 25.

Layout trial S1
---------------

``make finish`` from synthesis to GDS in the working tree whose placement
code was then committed as 428c310 (the revised mix, with two diodes and a
delay cell an island, the 80 um footprint and the check after legalization),
with the spare clock gates still free of ``dont_touch``. The placement stage
placed 31 islands:

.. code-block:: text

   spares: 569 cells in 31 islands over 11 regions
   spares: 600 cells clear of the macros, blockages and pin bands
   core_clk  period  13.3333 ns  endpoints  18229  wns    1.320 ns  tns      0.000 ns
   utilization 47.3 % (cells 533977 um2, taps 63279 um2, macros 2276308 um2)
   global route: Total 4080224 717392 17.58% 0 / 0 / 0

Every island's cells settled within 36.2 um of its centre, inside the 40 um
half-side of the footprint. The flow's constraint check and scan enable tree
stopped on the spares' tied ``CLK`` and ``SCE`` pins in the first attempts
(W1 in the design review), and pass over them by name since 428c310.

Sign-off on the final design of S1, ``--only
structure,equiv,slack,electrical,clocks,placement,routing,antenna``:
structure, placement, antenna, slack, equivalence, routing and clocks passed
(setup +0.136 ns, hold +0.135 ns), and electrical failed on 23 clock pins at
ss:

.. code-block:: text

   u_clocks.u_packer_gate.u_cell_clone23_tap/A    1.000000    1.102906   -0.102906 (VIOLATED)
   u_clocks.g_stream_gate[3].u_gate.u_cell_clone3_tap/A    1.000000    1.091371   -0.091371 (VIOLATED)
   ...
   clock_trunk_head13/A                    1.000000    1.009818   -0.009818 (VIOLATED)
   clock_trunk_root_split/Y                1.000000    1.009469   -0.009469 (VIOLATED)

The own checks, run on copies of S1's design, found the rest:

* The trunk report failed five of its ten limits: insertion 3.791 ns, skew
  0.833 ns, gate spread 0.649 ns, a balance overshoot of 0.100 ns and one
  trunk net beyond its pin access. That net was ``clock_trunk_head17_out``:
  the routing stage had taken it 1,822 um on met3 and met4, and the clock
  balance ECO's patch route, which routed afresh every net near its markers
  at W12's east mouth, left it as 514 um of met1 and 1,435 um of met2. Its
  six taps are the first six slew faults above.
* The other 17 slew faults are the 16 heads on the root split, a clkinv_8
  that the clock stage had given 0.59 pF.
* The floorplan check refused all eleven spare clock gates, which repair had
  turned into ``sdlclkp_1``, since they were left free of ``dont_touch``.
* The gated share passed (97.0%, 62 spare flops left out), and so did the
  spare table, the clock stages and the bad cases of the clock reports.

Changes after S1
~~~~~~~~~~~~~~~~

* Clock nets keep their wires when a patch route routes the nets at its
  markers afresh (903d363).
* The root split is an ``inv_12``, and heads above 0.4 pF get a repeater
  (30339c4). On S1's placement the estimate went from 3.480 to 3.455 ns of
  insertion, 0.165 to 0.140 ns of gate spread and 0.695 to 0.588 ns at the
  slowest tap, and the clock stage's split carried 0.550 pF.
* The spare clock gates are ``dont_touch`` (1f97f85).

Use trial on S1
---------------

``make metal-eco METAL_ECO=mstb_spare_trial`` on S1's final database. The
change file picks the config register nearest the config region's first
island with a functional load of over 8 ns of setup slack, and runs its
output through one spare of each logic kind and the delay cell, each passing
or inverting, to that load, with a diode on the chain's end. Both spare flops
take the chain's end, the first on the register's leaf clock net and the
second through the island's clock gate on that net, with the register's
reset.

.. code-block:: text

   register u_config.axi_rdata\[6\]$_DFFE_PP0P_, load _32238_/A1 (setup slack 24.488 ns), 92.5 um from the island
   rewire spare_config_0_clock_gate_0/CLK: spare_config_0_low -> u_clocks.u_cfg_gate.u_cell_clone1_leaf6_out
   17 nets touched
   patch route pass 0: 0 violations
   cells moved, added or removed 0
   router violations 0
   antenna violations 0

The first attempt looked for a register within 80 um of the island and found
none (the config registers there stand 97 to 145 um away); the reach is
200 um.

Sign-off on the trial's configuration (``signoff/mstb_spare_trial.toml``,
``--only frozen,slack,equiv,electrical``):

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 228 s
   PASS  equiv        6 of 6 items passed, 280 s
   FAIL  electrical   17 of 19 items passed, 394 s
   PASS  slack        42 of 42 items passed, 394 s
   figures: period_ns=13.333 setup_slack_ns=0.13582 hold_slack_ns=0.13452

The frozen check kept the base layers, the placement, the ports, the pins,
their order and the outline. Electrical failed on S1's own 23 trunk pins
above, which the trial does not touch. Release run 25's use trial is below.

Use trials on release runs 26 and 28
------------------------------------

The same change file on the final databases of release runs 26 and 28, each
in a clone of its own commit with a copy of the run's database. Both picked
the same register and load (``u_config.axi_rdata[6]``, ``_32238_/A1``,
24.49 ns of setup slack, 92.5 um from the island), touched 17 nets, moved,
added or removed no cell, and routed clean in one pass.

.. list-table::
   :header-rows: 1

   * - check (``signoff/mstb_spare_trial.toml``)
     - release run 26
     - release run 28
   * - frozen (base layers, placement, ports, pins, pin order, outline)
     - pass, 6 of 6
     - pass, 6 of 6
   * - equivalence to the synthesized netlist
     - pass
     - pass
   * - slack, setup and hold
     - pass, +0.096 and +0.096 ns
     - pass, +0.087 and +0.096 ns
   * - electrical
     - fail on release run 26's own reset net (1.173 ns)
     - pass, 19 of 19
   * - structure, placement, routing, antenna
     - pass
     - pass
   * - DRC and LVS
     - not run
     - pass (``--only drc,lvs``, a run of their own)

The slack figures equal those of the release runs' own designs: the chain
runs on a path with 24 ns to spare, and the spare flops' hold is not the
worst. The power, IR, bench, gate simulation and mutants checks were not run
on the trial's layouts.

Not tried: stitching a spare flop into a scan chain (W13), and a change that
needs a used spare to pass the own checks (W7).
