Release runs 25 to 27
=====================

Three release runs of 1.4 came before release run 28, each ``make signoff
SIGNOFF_ARGS=--record`` from a clean clone with the lock copied in. None is
release 1.4. Their layouts are the same up to the routing stage, since
nothing before it changed between them: placement with 569 spares and 31 tie
cells, core_clk slack +0.948 ns at placement, 47.3% utilization, no global
route overflow, and the routed design at -0.264 ns before the ECOs.

Release run 25 (commit 4eafeb7)
-------------------------------

Stopped in the clock balance ECO. The patch routes kept the wires of every
clock net at a marker (903d363), whatever brought it into a reroute, and a
trunk net with an antenna fault was therefore never routed afresh:

.. code-block:: text

   patch route pass 5: 1 nets break the antenna rules, 0 take detours
   patch route pass 5: 0 nets routed afresh, 1 clock nets kept
   [WARNING ANT-9406] 1 net(s) ... keep their antenna violations, clock_trunk_head16_rep_out among them.
   patch route pass 15: 1 nets break the antenna rules, 0 take detours

The stage would have ended on the fault, so the run was stopped. Since
684c140 only clock nets at a marker keep their wires.

Release run 26 (commit 684c140)
-------------------------------

Ran to the end. The clock balance ECO closed every patch in up to 15 passes
(latest sink 3.377 ns against its ceiling), and the slow-corner stage ended
at +0.551 ns with one pin over its limit:

.. code-block:: text

   max slew
   core_rst_sync_n_tree1_repeater_7/A      1.00    1.09   -0.09 (VIOLATED)

That net, a 623 um hop of the core reset tree between two of its repeaters,
had been routed 1,691 um by the routing stage, and the reset tree is held
from repair. Sign-off read it at 1.173 ns:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 1238 s
           fail slew/func/ss_100C_1v60: 1 pins over; worst core_rst_sync_n_tree1_repeater_7/A 1.173 ns (at most 1)
   SIGNOFF FAIL mstb (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed: workload power 100.81 mW at tt (goal 110 mW),
setup +0.096 ns and hold +0.096 ns, IR drop 0.43%, DRC and LVS clean,
mutants 93.3% / 90.0% with mutant 12 (``mstb_unpacker_msa`` line 71) caught
by the extra bench's ``test=frames`` run, equivalence with the spares in the
netlist, and the utilization 47.9%.

Its slow-corner and finishing stages were run twice more from its ECO
database (``runs/patch-routes.rst``), and the use trial ran on its final
database (``runs/spares.rst``).

Release run 27 (commit 6b2495d)
-------------------------------

Stopped at placement. The slow-corner stage now lets a held signal net over
the slew margin go for repair. Tried on release run 26's ECO database beside
the run, it also let the root mux's output go (0.891 ns at the root
inverter, over the 0.85 ns margin), and repair put a ``buf_2`` on the
trunk's root:

.. code-block:: text

   held net _00559_ released for repair, 0.891 ns at u_clocks.u_core_mux.u_inv/A
   held net core_rst_sync_n_tree1_repeater_6_out released for repair, 1.087 ns at core_rst_sync_n_tree1_repeater_7/A

Since 34b4ca4 a pin that carries a clock is passed over. On the same
database the stage then let only the reset net go, and ended its round 1
with no pin over its limit.
