Release run 7
=============

A whole ``make signoff SIGNOFF_ARGS=--record`` from a clean clone at commit
995499b, with the wider W12 channel, the balance clones' own tie cells and
the ECO steps of ``route-2``. Layout took about 17 minutes and the sign-off
command 17 minutes on this machine; the own steps took 6 more.
``runs/signoff-release-7.csv`` holds its figures. This is the run of release 1.0.

Sign-off
--------

::

  SIGNOFF PASS mstb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  figures: setup_slack_ns=0.66617 hold_slack_ns=0.10098 power_mw=131.19 cell_area_um2=5.702e+05
           synth_cells=38197 die_area_um2=6.1844e+06 wire_length_um=4.3513e+06 timed_endpoints=44649

Against release run 6, electrical passes (13 slew pins before), and setup
at ss rose from +0.128 to +0.666 ns and hold from +0.087 to +0.101 ns.

Own steps
---------

10 of 11 passed: the placement estimate against the routed trunk, the
gated-flop share, the clock stage table and the clock reports' bad case,
the view checks and their bad cases, scan shift through all eight chains,
the four-state simulation of the final netlist and the floorplan check. The
trunk report missed the insertion cap and the reach rule, the two items
listed in the pending list after three trunk designs (``clock-1`` to
``clock-3``).

Trunk report
------------

Written by ``scripts/trunk_report.tcl`` (``make trunk-report``) on the final
DEF with the extracted parasitics of each corner, one corner a session. The
regional gates without their clones (the full report lists all 132 gates
and clones), then the summary, at ss (judged):

::

  core_clk gates and regions, slow corner, late arrivals in ns, distances in mm
  gate                                                position um    pin  reach gate clk  sinks   latency  earliest      skew
  u_clocks.g_stream_gate\[0\].u_gate.u_cell        696.0,   148.2  4.157  0.111    2.946    111     4.210     4.186     0.024
  u_clocks.g_stream_gate\[1\].u_gate.u_cell        733.2,   675.9  3.592  0.159    3.017     82     4.277     4.228     0.049
  u_clocks.g_stream_gate\[2\].u_gate.u_cell        693.7,  1195.4  3.112  0.150    2.919     85     4.180     4.108     0.072
  u_clocks.g_stream_gate\[3\].u_gate.u_cell        690.9,  1728.6  2.582  0.133    2.887     92     4.220     4.188     0.032
  u_clocks.u_balance_gate.u_cell                   524.4,   841.8  3.635  0.209    3.064     23     4.310     4.202     0.108
  u_clocks.u_cfg_gate.u_cell                       487.6,  1818.3  2.696  0.317    2.984    257     4.488     4.344     0.144
  u_clocks.u_front_gate.u_cell                     351.0,   871.8  3.779  0.165    3.065     44     4.259     4.195     0.064
  u_clocks.u_packer_gate.u_cell                    829.8,  1676.9  2.495  0.245    2.995     26     4.250     4.133     0.117
  u_clocks.u_recovery_gate.u_cell                  446.7,  1489.2  3.066  0.157    3.067     66     4.336     4.226     0.110

  farthest gate               4.157 mm  missed (limit 3.0)
  widest gate reach           0.450 mm  met (limit 0.5)
  gate arrival spread         0.220 ns  met (limit 0.25)
  core_clk insertion          4.412 ns  missed (limit 3.5) (7259 flop and macro clock pins)
  core_clk skew               0.417 ns  met (limit 0.6)
    earliest   3.995 ns at u_recovery.count\[123\]$_DFFE_PN0P_/CLK
    latest     4.412 ns at u_framer.active_table\[22\]$_DFFE_PP_/CLK
  link_clk insertion          1.551 ns  met (limit 3.0) (801 clock pins)
  link_clk skew               0.186 ns  met (limit 0.5)
  cfg_clk_out at its port     4.822 ns, mean cfg register   4.445 ns, difference   0.377 ns
  FAIL: 2 of 7 limits missed

The same at ff, for information (hold and the serializer's output timing
depend on the early latency):

::

  farthest gate               4.157 mm
  widest gate reach           0.450 mm
  gate arrival spread         0.161 ns
  core_clk insertion          1.693 ns   (7259 flop and macro clock pins)
  core_clk skew               0.235 ns
    earliest   1.459 ns at g_stream\[3\].u_fifo.u_ram.u_sram_b/clk1
    latest     1.693 ns at u_recovery.g_stream\[2\].phase\[20\]$_DFFE_PN0P_/CLK
  link_clk insertion          0.562 ns   (801 clock pins)
  link_clk skew               0.063 ns
  cfg_clk_out at its port     1.768 ns, mean cfg register   1.652 ns, difference   0.116 ns

Gated-flop share
----------------

Written by ``scripts/gated_share.tcl`` (``make gated-share``) in func mode
at ss. Every gate's enable is timed against the gate's own propagated
clock. The regional gates (the full report lists every clone, worst enable
slack +7.029 ns at ``u_recovery_gate.u_cell_clone9``) and the share:

::

  gate enables, slow corner, setup slack against each gate's propagated clock
  gate                                           enable   flops   slack ns
  u_clocks.g_stream_gate\[0\].u_gate.u_cell      free       111      8.265
  u_clocks.g_stream_gate\[1\].u_gate.u_cell      free        82      9.320
  u_clocks.g_stream_gate\[2\].u_gate.u_cell      free        85      9.360
  u_clocks.g_stream_gate\[3\].u_gate.u_cell      free        92      9.127
  u_clocks.u_balance_gate.u_cell                 tied        23          -
  u_clocks.u_front_gate.u_cell                   free        44      9.196
  u_clocks.u_packer_gate.u_cell                  free        26      9.174
  u_clocks.u_recovery_gate.u_cell                free        66      9.506

  gated share 97.0 % (7028 of 7243 core_clk flops), target 85 %
  PASS: 0 misses
