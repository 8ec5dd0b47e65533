Release run 28: release 1.4
===========================

``make signoff SIGNOFF_ARGS=--record`` from a clean clone at commit 34b4ca4,
with the lock copied in and unchanged, on a machine shared with a CI run,
the use trial and the repeat runs below. The layout took 26 minutes from
synthesis to the final database (release run 24: about 50), sign-off 45
minutes and the own steps about 20.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 1014 s
   PASS  slack        42 of 42 items passed, 1019 s
   PASS  drc          3 of 3 items passed, 2665 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS mstb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - placement
     - 569 spares and 31 tie cells in 31 islands, all clear of the keepouts; core_clk +0.948 ns, 47.3% utilization, no global route overflow
   * - clock stage
     - 28 branches, 22 of them repeated (heads above 0.4 pF); root split ``inv_12`` with 16 heads (0.550 pF)
   * - routing
     - no overflow, no router violation, slow setup -0.264 ns before the ECOs
   * - clock-balance ECO
     - latest sink 3.377 ns against its ceiling; its patches closed in up to 15 passes at the iteration bound, 824 s of detailed routing in all
   * - slow-corner stage
     - released the core reset hop of release run 26 (1.087 ns) for repair; round 1 had no pin over its limit; slow setup +0.486 ns
   * - finishing stage
     - +0.481 ns at ss (+0.081 ns with the allowances), hold +0.101 ns at ff

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - release run 24 (1.3)
     - release run 28 (1.4)
   * - workload power at tt
     - 100.35 mW
     - 100.79 mW
   * - setup at ss, hold
     - +0.241 ns, +0.104 ns
     - +0.087 ns, +0.096 ns
   * - IR drop
     - 0.43%
     - 0.43%
   * - mutants, both benches (main bench alone)
     - 90% / 90%
     - 93.3% / 90.0% (90.0% / 90.0%)
   * - lines and branches
     - 99.7%, 98.1%
     - 99.7%, 98.1%
   * - utilization, cell area
     - 47.8%, 565,932 um2
     - 47.9%, 573,683 um2
   * - placed cells
     - 50,527
     - 51,121

The power rose by 0.44 mW; the spares draw leakage only, so most of it is
the new layout's own trunk and repair cells (not split further).
Mutant 12 (``mstb_unpacker_msa`` line 71) is caught by the extra bench's
``test=frames`` run; 11, 23, 96 and 97 survive.

Own steps
---------

All 15 own steps passed on the final design:

.. code-block:: text

   gate arrival spread         0.232 ns  met (limit 0.25)
   core_clk insertion          3.398 ns  met (limit 3.5) (7259 flop and macro clock pins)
   core_clk skew               0.430 ns  met (limit 0.6)
   link_clk insertion          1.369 ns  met (limit 3.0) (801 clock pins)
   spare sinks                     0     met (limit 0) (600 spare and tie cells read)
   nets beyond pin access          0     met (limit 0) (0 of 926 clock nets over 30.0 um of met1 and met2 a pin)
   balance overshoot           0.000 ns  met (limit 0.010)
   PASS: 0 of 10 limits missed
   spare flops 62, left out of the share
   gated share 97.0 % (7028 of 7243 core_clk flops), target 85 %
   PASS scan: 8 chains of 801/1073/1073/1073/1073/1073/1073/1073 flops, ...; 62 spare flops off the chains, tied low
   PASS spares: 569 spares and 31 tie cells in 31 islands over 11 regions, every island of the mix, in its region and clear of macros, blockages and pin bands, farthest cell 30.6 um from its island's centre
   PASS spares: build/mstb/views/mstb.spares.csv lists the 600 spare and tie cells of the DEF at their places
   15 passed, 0 failed

The placement estimate against the routed trunk met every rule (every gate
within 10%, the worst 9.0% late), ``make check-views`` passed its 8 checks
and every bad case, the scan shift, four-state and clock gate simulations and
their fault copies passed, and the idle power was 61.085 mW (60.815 mW in
release run 24).

Figures that moved against release 1.3 are in the integration notes
(Release 1.4 figures). Release run 28's slow-corner and finishing stages were
run twice more from its ECO database and gave the same files
(``runs/patch-routes.rst``), and the use trial ran on its final database
(``runs/spares.rst``).
