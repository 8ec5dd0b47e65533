Release runs 9 and 10
=====================

A whole ``make signoff SIGNOFF_ARGS=--record`` from a clean clone at commit
3832bc8, the first release attempt of the rebuilt floorplan and trunk after
release run 8. It stopped in the ECO, so no sign-off ran and no figures were
recorded. Synthesis to routing took 9 minutes, the ECO 30 more until it
stopped.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at ss (ns)
     - hold WNS (ns)
     - note
   * - placement
     - +1.618
     -
     - global route with no overflow
   * - clock stage, repaired
     - +0.324
     - +0.150 ff
     - gate arrivals 1.946 to 2.172 ns, latest sink 3.051 ns (estimates)
   * - routed
     - -0.074
     - +0.011 ff
     - no overflow, no router violation, no antenna violation
   * - ECO, before its final repair
     - -0.155
     - +0.040 ff
     - gate arrivals 2.221 to 2.503 ns, latest sink 3.374 ns, under the ceiling

The only setup miss when routed is an AXI read path into ``u_config``
(-0.07 ns); the eastern unpackers' MSA capture, which had failed by up to
0.81 ns before the config vote fix, met with +0.35 ns and more.

Why it stopped
--------------

The ECO's second final repair rerouted 180 nets, and one met2 short at the
west mouth of W12 (near x = 960.6 um, y = 978 um) stayed through three patch
passes. Extraction refuses a layout with shorts (RCX-0577). The ECO now
routes the nets that a violation names afresh from new guides after the
second pass (commit 8dfe9bb).

Trunk report on the routed design, before the ECO
-------------------------------------------------

Written by ``scripts/trunk_report.tcl`` on the route stage's DEF and slow
SPEF (the final DEF was never written). The balance here is still the clock
stage's, made on placement estimates, which is what the ECO corrects:

::

  farthest gate               3.521 mm  met (limit 3.6)
  widest gate reach           0.282 mm  met (limit 0.5)
  gate arrival spread         0.755 ns  missed (limit 0.25)
  core_clk insertion          3.392 ns  met (limit 3.5) (7259 flop and macro clock pins)
  core_clk skew               0.780 ns  missed (limit 0.6)
    earliest   2.612 ns at g_stream\[1\].u_fifo.u_ram.u_sram_b/clk0
    latest     3.392 ns at g_stream\[2\].u_unpacker.u_pack.held\[43\]$_DFFE_PN0P_/CLK
  link_clk insertion          1.343 ns  met (limit 3.0) (801 clock pins)
  link_clk skew               0.088 ns  met (limit 0.5)
  cfg_clk_out at its port     3.587 ns, mean cfg register   2.937 ns, difference   0.651 ns

  net                        kind  pins     met1     met2     met3     met4 met1+met2  allowed
  clock_trunk_head4_out      trunk    8    387.1     22.9   1783.6   1118.7     410.0    240.0  over

The ECO's rounds then brought the gate arrivals to 2.221 to 2.503 ns
(0.282 ns) with the latest sink at 3.374 ns, against the natural 3.374 ns;
the gate that the clock stage padded furthest past the latest natural gate
lost one pad, and the earliest gates had no headroom for a pad. One head
net (stream 2's group) still runs 387 um on met1, over its allowance of
240 um, against 648 to 1,537 um on four heads in release 1.0.

Placement estimate against the routed trunk
-------------------------------------------

``scripts/trunk_estimate.py`` on release run 9's placement, unfitted,
against the trunk report above (``--routed``):

::

  core_clk insertion        3.416 ns  routed  3.392 ns   +0.7%
  gate arrival spread       0.164 ns  routed  0.755 ns
  farthest clone            3.525 mm  routed  3.521 mm
  FAIL routed: estimate beyond 10% of the routed report: u_clocks.g_stream_gate[0].u_gate.u_cell clk +12.3%,
    u_clocks.g_stream_gate[1].u_gate.u_cell clk +23.8%, u_clocks.g_stream_gate[3].u_gate.u_cell clk +11.6%,
    u_clocks.u_balance_gate.u_cell clk +22.0%, u_clocks.u_cfg_gate.u_cell clk +20.5%,
    u_clocks.u_front_gate.u_cell clk +10.3%, u_clocks.u_recovery_gate.u_cell clk +18.6%

The insertion is within 0.7%. The gate arrivals are compared with a routed
trunk that still carries the clock stage's pads, which the estimate's own
balance does not reproduce, and seven regional gates come out 10 to 24%
late. The estimate was not refitted.

Not checked
-----------

No sign-off item, gated-flop share, clock stage table, view check or scan
simulation ran on this design. The figures above are the flow's own, not
sign-off's.

Release run 10
--------------

A whole ``make signoff SIGNOFF_ARGS=--record`` from a clean clone at commit
6db9750, with the ECO's fresh routing of nets that keep a violation and the
trunk report's fix. Synthesis, placement, the clock stage and routing gave
the same figures as release run 9, and so did the ECO's balance rounds. The
first final repair changed 180 routed nets, and its patch route kept
violations at the same place, the west mouth of W12 beside macro A2's
corner (x = 957 to 958 um, y = 978 to 983 um):

::

  patch route pass 0: 4 violations
  patch route pass 1: 2 violations    (4 nets routed afresh)
  patch route pass 2: 1 violations    (2 nets routed afresh)
  patch route pass 3: 2 violations    (4 nets routed afresh)
  violation type: Short   net15666 net15686 on met2 at (957.42, 980.26)
  violation type: Short   net6964 net15625 on met4 at (957.87, 979.87)

The last pass also cleared the wires of the four nets it named with no
route after it, which left them open, and extraction refused the layout.
That pass no longer clears wires (commit cae979c), but the shorts are the
real fault: the final repair's buffers crowd the corner where W12's west
mouth meets the macro block, and no patch route has cleared it in two
release runs. Keeping that corner free of repair cells, as R23's mouth is,
was not tried.
