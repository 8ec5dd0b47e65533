core_clk insertion by stage
===========================

The trunk report gives 5.634 ns of ``core_clk`` insertion at ss, against the
3.5 ns limit and the budget of 3.20 ns that the Clock trunk section of the plan gave at the time.
To find where the time goes we ran the clock stage report
(``scripts/clock_stages.tcl`` in OpenROAD) on the release run 4 layout (commit
935c1f9 rebuilt at 615b53e), reading its final DEF and slow SPEF at
ss_100C_1v60. Times are late arrivals with the 5% derate of the edge that
rises at the sink, so the inverters in the local trees are followed on the
right edge. The report traces every sink below the 27 gates under the core
root mux back to the pin, and its stage delays for the latest sink match
``report_checks -format full_clock_expanded``. It closes with:

::

  core_clk insertion 5.634 ns at u_config.events\[0\]$_DFF_P_/CLK
  without balance pads 5.136 ns at g_stream\[0\].u_unpacker.u_msa.staged\[1\]$_DFFE_PP_/CLK
  30 sinks traced, 7259 core_clk sinks and 257 cfg_clk sinks below 27 gates

Latest and earliest sink
------------------------

The latest sink is ``u_config.events[0]`` below the second clone of the
balance gate. Loads are in pF, times in ns and lengths in um. Each stage's
wire is the delay to the next pin on the path, and the length is the whole
routed net that the stage drives.

.. list-table::
   :header-rows: 1

   * - stage (cell)
     - role
     - input slew
     - load, pin + wire
     - cell
     - wire
     - arrival
     - routed net (by layer)
   * - ``core_clk`` (port)
     - pin
     -
     - 0.005 (0.0024 + 0.0026)
     - 0.000
     - 0.026
     - 0.026
     - 22 (met1 1, met2 20)
   * - ``u_clocks.u_core_mux.u_cell`` (mux2_4)
     - root mux
     - 0.050
     - 0.050 (0.0395 + 0.0104)
     - 0.467
     - 0.003
     - 0.496
     - 61 (met1 61)
   * - ``clock_trunk_head3`` (clkbuf_16)
     - trunk
     - 0.257
     - 0.294 (0.0079 + 0.2861)
     - 0.612
     - 0.044
     - 1.152
     - 2047 (met2 1, met3 1929, met4 118)
   * - ``clock_trunk_stage3`` (clkbuf_16)
     - trunk
     - 0.460
     - 0.394 (0.0205 + 0.3736)
     - 0.796
     - 0.056
     - 2.003
     - 1584 (met1 13, met2 27, met3 947, met4 598)
   * - ``u_clocks.u_balance_gate.u_cell_clone2_pad0`` (clkbuf_2)
     - pad before gate
     - 0.610
     - 0.003 (0.0023 + 0.0006)
     - 0.399
     - 0.000
     - 2.403
     - 3 (met1 3)
   * - ``u_clocks.u_balance_gate.u_cell_clone2_pad1`` (clkbuf_2)
     - pad before gate
     - 0.058
     - 0.009 (0.0023 + 0.0069)
     - 0.213
     - 0.000
     - 2.615
     - 27 (met2 2, met3 24, met4 1)
   * - ``u_clocks.u_balance_gate.u_cell_clone2_eco_pad0`` (clkbuf_2)
     - pad before gate
     - 0.095
     - 0.010 (0.0022 + 0.0080)
     - 0.236
     - 0.000
     - 2.852
     - 30 (met3 29)
   * - ``u_clocks.u_balance_gate.u_cell_clone2_driver`` (clkbuf_4)
     - gate driver
     - 0.103
     - 0.005 (0.0042 + 0.0013)
     - 0.249
     - 0.000
     - 3.102
     - 5 (met1 5)
   * - ``u_clocks.u_balance_gate.u_cell_clone2`` (sdlclkp_4)
     - gate
     - 0.060
     - 0.015 (0.0023 + 0.0132)
     - 0.347
     - 0.000
     - 3.449
     - 55 (met3 46, met4 9)
   * - ``u_clocks.u_balance_gate.u_cell_clone2_eco_local0`` (clkbuf_2)
     - pad after gate
     - 0.113
     - 0.006 (0.0023 + 0.0042)
     - 0.222
     - 0.000
     - 3.671
     - 16 (met1 11, met2 1, met3 4)
   * - ``u_clocks.u_balance_gate.u_cell_clone2_local1`` (clkbuf_2)
     - pad after gate
     - 0.074
     - 0.013 (0.0023 + 0.0104)
     - 0.242
     - 0.000
     - 3.913
     - 41 (met2 2, met3 39)
   * - ``u_clocks.u_balance_gate.u_cell_clone2_local0`` (clkdlybuf4s50_2)
     - pad after gate
     - 0.122
     - 0.019 (0.0093 + 0.0094)
     - 1.045
     - 0.001
     - 4.959
     - 44 (met3 22, met4 22)
   * - ``clkbuf_0_u_clocks_u_balance_gate_u_cell_clone2_gclk`` (inv_4)
     - tree level 1
     - 0.179
     - 0.062 (0.0408 + 0.0210)
     - 0.193
     - 0.003
     - 5.155
     - 114 (met4 114)
   * - ``clkbuf_1_0__f_u_clocks_u_balance_gate_u_cell_clone2_gclk`` (clkinv_16)
     - tree level 2
     - 0.137
     - 0.141 (0.0440 + 0.0973)
     - 0.194
     - 0.005
     - 5.354
     - 452 (met2 11, met3 214, met4 226)
   * - ``clkbuf_leaf_9_u_clocks_u_balance_gate_u_cell_clone2_gclk`` (buf_8)
     - tree level 3
     - 0.152
     - 0.045 (0.0034 + 0.0418)
     - 0.271
     - 0.009
     - 5.634
     - 214 (met1 53, met2 138, met3 22)
   * - ``u_config.events[0]$_DFF_P_/CLK`` (sdfxtp_1)
     - sink
     - 0.132
     - 0.002 (pin)
     -
     -
     -
     -

Balance pads take 2.36 ns of this path: three ``clkbuf_2`` ahead of the
``clkbuf_4`` (0.85 ns) and three cells after GCLK (1.51 ns, of which a
``clkdlybuf4s50_2`` takes 1.05 ns). Without them the path would take about
3.28 ns.

The earliest sink is ``u_framer.rot_data[21]`` below the front gate, at
5.169 ns. It has no pads ahead of its gate, and its ``clkbuf_4`` takes
0.55 ns on the 0.82 ns edge that trunk stage 1 delivers.

.. list-table::
   :header-rows: 1

   * - stage (cell)
     - role
     - input slew
     - load, pin + wire
     - cell
     - wire
     - arrival
     - routed net (by layer)
   * - ``core_clk`` (port)
     - pin
     -
     - 0.005 (0.0024 + 0.0026)
     - 0.000
     - 0.026
     - 0.026
     - 22 (met1 1, met2 20)
   * - ``u_clocks.u_core_mux.u_cell`` (mux2_4)
     - root mux
     - 0.050
     - 0.050 (0.0395 + 0.0104)
     - 0.467
     - 0.003
     - 0.495
     - 61 (met1 61)
   * - ``clock_trunk_head1`` (clkbuf_16)
     - trunk
     - 0.257
     - 0.417 (0.0079 + 0.4089)
     - 0.721
     - 0.085
     - 1.301
     - 2771 (met3 1881, met4 890)
   * - ``clock_trunk_stage1`` (clkbuf_16)
     - trunk
     - 0.652
     - 0.540 (0.0200 + 0.5198)
     - 1.025
     - 0.066
     - 2.392
     - 2164 (met1 13, met2 13, met3 876, met4 1262)
   * - ``u_clocks.u_front_gate.u_cell_driver`` (clkbuf_4)
     - gate driver
     - 0.824
     - 0.005 (0.0042 + 0.0011)
     - 0.550
     - 0.000
     - 2.942
     - 5 (met1 5)
   * - ``u_clocks.u_front_gate.u_cell`` (sdlclkp_4)
     - gate
     - 0.074
     - 0.004 (0.0023 + 0.0019)
     - 0.298
     - 0.000
     - 3.240
     - 8 (met1 8)
   * - ``u_clocks.u_front_gate.u_cell_eco_local0`` (clkbuf_2)
     - pad after gate
     - 0.067
     - 0.005 (0.0023 + 0.0031)
     - 0.193
     - 0.000
     - 3.433
     - 13 (met1 12, met2 1)
   * - ``u_clocks.u_front_gate.u_cell_local0`` (clkdlybuf4s25_2)
     - pad after gate
     - 0.066
     - 0.049 (0.0183 + 0.0305)
     - 0.766
     - 0.002
     - 4.202
     - 128 (met2 2, met3 125)
   * - ``clkbuf_0__00518_`` (inv_8)
     - tree level 1
     - 0.401
     - 0.123 (0.0408 + 0.0823)
     - 0.284
     - 0.010
     - 4.496
     - 397 (met2 1, met3 131, met4 266)
   * - ``clkbuf_1_0_0__00518_`` (clkinv_16)
     - tree level 2
     - 0.188
     - 0.240 (0.1352 + 0.1050)
     - 0.289
     - 0.006
     - 4.791
     - 439 (met2 4, met3 206, met4 229)
   * - ``clkbuf_2_0__f__00518_`` (inv_12)
     - tree level 3
     - 0.240
     - 0.161 (0.1407 + 0.0205)
     - 0.209
     - 0.004
     - 5.004
     - 98 (met1 89, met2 8)
   * - ``clkbuf_leaf_5__00518_`` (clkinv_8)
     - tree level 4
     - 0.140
     - 0.057 (0.0182 + 0.0390)
     - 0.163
     - 0.003
     - 5.169
     - 230 (met1 3, met2 50, met3 31, met4 145)
   * - ``u_framer.rot_data[21]$_DFFE_PP_/CLK`` (sedfxtp_1)
     - sink
     - 0.111
     - 0.002 (pin)
     -
     -
     -
     -

Median sink of each gate
------------------------

The median sink of each gate, with its time split by role. The root mux
column holds the pin, the mux and its wire, and the trunk column the
``clkbuf_16`` stages and their wires. The plan's row splits its 1.45 ns of
trunk into 1.22 ns of ``clkbuf_16`` stages and 0.23 ns of ``clkbuf_4``, as its
reach rule does. The tree column gives the levels after the pads in
parentheses.

.. list-table::
   :header-rows: 1

   * - gate
     - sinks
     - root mux
     - trunk
     - pads before
     - driver
     - gate
     - pads after
     - tree (levels)
     - arrival
   * - plan
     -
     - 0.35
     - 1.22
     - 0
     - 0.23
     - 0.45
     - 0
     - 0.95
     - 3.20
   * - ``g_stream_gate[0]``
     - 1192
     - 0.495
     - 1.907
     - 0.000
     - 0.566
     - 0.329
     - 0.464
     - 1.782 (5)
     - 5.543
   * - ``g_stream_gate[0]_clone1``
     - 1
     - 0.495
     - 1.158
     - 1.111
     - 0.229
     - 0.301
     - 2.079
     - 0.000 (0)
     - 5.373
   * - ``g_stream_gate[1]``
     - 1192
     - 0.495
     - 1.879
     - 0.000
     - 0.555
     - 0.294
     - 0.452
     - 1.689 (6)
     - 5.364
   * - ``g_stream_gate[1]_clone1``
     - 1
     - 0.495
     - 1.152
     - 0.976
     - 0.228
     - 0.305
     - 2.043
     - 0.000 (0)
     - 5.197
   * - ``g_stream_gate[2]``
     - 1192
     - 0.496
     - 1.512
     - 0.702
     - 0.239
     - 0.310
     - 0.635
     - 1.407 (4)
     - 5.302
   * - ``g_stream_gate[2]_clone1``
     - 1
     - 0.495
     - 1.148
     - 1.107
     - 0.226
     - 0.300
     - 2.093
     - 0.000 (0)
     - 5.370
   * - ``g_stream_gate[3]``
     - 1192
     - 0.496
     - 1.463
     - 0.742
     - 0.228
     - 0.303
     - 0.641
     - 1.561 (5)
     - 5.434
   * - ``g_stream_gate[3]_clone1``
     - 1
     - 0.494
     - 0.654
     - 1.610
     - 0.231
     - 0.306
     - 2.106
     - 0.000 (0)
     - 5.400
   * - ``u_balance_gate``
     - 171
     - 0.496
     - 1.486
     - 0.774
     - 0.235
     - 0.300
     - 1.264
     - 0.837 (4)
     - 5.392
   * - ``u_balance_gate_clone1``
     - 25
     - 0.495
     - 1.895
     - 0.000
     - 0.558
     - 0.322
     - 1.423
     - 0.700 (3)
     - 5.394
   * - ``u_balance_gate_clone2``
     - 19
     - 0.496
     - 1.508
     - 0.849
     - 0.249
     - 0.347
     - 1.510
     - 0.663 (3)
     - 5.621
   * - ``u_cfg_gate``
     - 257
     - 0.496
     - 1.501
     - 0.755
     - 0.239
     - 0.298
     - 0.922
     - 1.141 (4)
     - 5.352
   * - ``u_front_gate``
     - 399
     - 0.495
     - 1.897
     - 0.000
     - 0.550
     - 0.298
     - 0.962
     - 1.018 (4)
     - 5.221
   * - ``u_front_gate_clone1``
     - 234
     - 0.496
     - 1.511
     - 0.809
     - 0.234
     - 0.302
     - 1.182
     - 0.924 (3)
     - 5.458
   * - ``u_front_gate_clone2``
     - 74
     - 0.495
     - 1.897
     - 0.000
     - 0.550
     - 0.301
     - 1.348
     - 0.791 (3)
     - 5.382
   * - ``u_packer_gate``
     - 251
     - 0.494
     - 0.655
     - 1.569
     - 0.225
     - 0.301
     - 1.168
     - 0.974 (5)
     - 5.387
   * - ``u_packer_gate_clone1``
     - 132
     - 0.494
     - 0.657
     - 1.575
     - 0.227
     - 0.303
     - 1.448
     - 0.672 (3)
     - 5.376
   * - ``u_packer_gate_clone2``
     - 87
     - 0.495
     - 1.906
     - 0.000
     - 0.562
     - 0.294
     - 1.358
     - 0.725 (3)
     - 5.340
   * - ``u_packer_gate_clone3``
     - 51
     - 0.496
     - 1.470
     - 0.663
     - 0.242
     - 0.329
     - 0.979
     - 1.040 (3)
     - 5.217
   * - ``u_packer_gate_clone4``
     - 24
     - 0.495
     - 1.850
     - 0.000
     - 0.550
     - 0.290
     - 1.233
     - 0.846 (3)
     - 5.265
   * - ``u_packer_gate_clone5``
     - 15
     - 0.496
     - 0.901
     - 1.369
     - 0.230
     - 0.307
     - 1.521
     - 0.597 (4)
     - 5.420
   * - ``u_packer_gate_clone6``
     - 2
     - 0.495
     - 1.157
     - 1.095
     - 0.226
     - 0.301
     - 1.763
     - 0.341 (2)
     - 5.378
   * - ``u_packer_gate_clone7``
     - 2
     - 0.495
     - 1.139
     - 1.093
     - 0.225
     - 0.299
     - 1.769
     - 0.378 (2)
     - 5.398
   * - ``u_recovery_gate``
     - 289
     - 0.496
     - 1.508
     - 0.618
     - 0.233
     - 0.304
     - 1.146
     - 1.047 (4)
     - 5.351
   * - ``u_recovery_gate_clone1``
     - 253
     - 0.496
     - 1.509
     - 0.779
     - 0.226
     - 0.302
     - 1.478
     - 0.725 (4)
     - 5.516
   * - ``u_recovery_gate_clone2``
     - 250
     - 0.495
     - 1.903
     - 0.000
     - 0.550
     - 0.319
     - 1.442
     - 0.765 (4)
     - 5.474
   * - ``u_recovery_gate_clone3``
     - 209
     - 0.495
     - 1.894
     - 0.000
     - 0.551
     - 0.294
     - 1.129
     - 1.028 (3)
     - 5.392

Without the balance pads
------------------------

The pads are the delay cells named ``*_pad*``, ``*_local*``, ``*_eco_pad*``
and ``*_eco_local*``. For each gate the table gives its CLK arrival and its
latest sink with the pads as built, and the same with each pad's cell delay
and driven wire taken out of every path. The other stages keep their built
loads and slews, so the second figures are estimates, not timed results.

.. list-table::
   :header-rows: 1

   * - gate
     - CLK
     - pads before
     - CLK without pads
     - latest sink
     - pads after on the path
     - latest sink without pads
   * - ``g_stream_gate[0]``
     - 2.968
     - 0.000
     - 2.968
     - 5.600
     - 0.464
     - 5.136
   * - ``g_stream_gate[0]_clone1``
     - 2.993
     - 1.111
     - 1.882
     - 5.373
     - 2.079
     - 2.182
   * - ``g_stream_gate[1]``
     - 2.930
     - 0.000
     - 2.930
     - 5.478
     - 0.452
     - 5.027
   * - ``g_stream_gate[1]_clone1``
     - 2.850
     - 0.976
     - 1.874
     - 5.197
     - 2.043
     - 2.179
   * - ``g_stream_gate[2]``
     - 2.949
     - 0.702
     - 2.247
     - 5.488
     - 0.635
     - 4.151
   * - ``g_stream_gate[2]_clone1``
     - 2.976
     - 1.107
     - 1.869
     - 5.370
     - 2.093
     - 2.170
   * - ``g_stream_gate[3]``
     - 2.929
     - 0.742
     - 2.187
     - 5.520
     - 0.641
     - 4.137
   * - ``g_stream_gate[3]_clone1``
     - 2.989
     - 1.610
     - 1.379
     - 5.400
     - 2.106
     - 1.684
   * - ``u_balance_gate``
     - 2.991
     - 0.774
     - 2.217
     - 5.442
     - 1.264
     - 3.404
   * - ``u_balance_gate_clone1``
     - 2.948
     - 0.000
     - 2.948
     - 5.396
     - 1.423
     - 3.973
   * - ``u_balance_gate_clone2``
     - 3.102
     - 0.849
     - 2.253
     - 5.634
     - 1.510
     - 3.275
   * - ``u_cfg_gate``
     - 2.991
     - 0.755
     - 2.236
     - 5.431
     - 0.922
     - 3.754
   * - ``u_front_gate``
     - 2.942
     - 0.000
     - 2.942
     - 5.482
     - 0.962
     - 4.520
   * - ``u_front_gate_clone1``
     - 3.051
     - 0.809
     - 2.241
     - 5.514
     - 1.182
     - 3.522
   * - ``u_front_gate_clone2``
     - 2.942
     - 0.000
     - 2.942
     - 5.398
     - 1.348
     - 4.049
   * - ``u_packer_gate``
     - 2.944
     - 1.569
     - 1.375
     - 5.409
     - 1.168
     - 2.672
   * - ``u_packer_gate_clone1``
     - 2.953
     - 1.575
     - 1.378
     - 5.379
     - 1.448
     - 2.356
   * - ``u_packer_gate_clone2``
     - 2.963
     - 0.000
     - 2.963
     - 5.389
     - 1.358
     - 4.031
   * - ``u_packer_gate_clone3``
     - 2.870
     - 0.663
     - 2.207
     - 5.245
     - 0.979
     - 3.604
   * - ``u_packer_gate_clone4``
     - 2.896
     - 0.000
     - 2.896
     - 5.268
     - 1.233
     - 4.035
   * - ``u_packer_gate_clone5``
     - 2.995
     - 1.369
     - 1.626
     - 5.449
     - 1.521
     - 2.560
   * - ``u_packer_gate_clone6``
     - 2.973
     - 1.095
     - 1.878
     - 5.378
     - 1.763
     - 2.519
   * - ``u_packer_gate_clone7``
     - 2.953
     - 1.093
     - 1.859
     - 5.398
     - 1.769
     - 2.536
   * - ``u_recovery_gate``
     - 2.854
     - 0.618
     - 2.237
     - 5.377
     - 1.146
     - 3.613
   * - ``u_recovery_gate_clone1``
     - 3.010
     - 0.779
     - 2.231
     - 5.526
     - 1.478
     - 3.268
   * - ``u_recovery_gate_clone2``
     - 2.948
     - 0.000
     - 2.948
     - 5.498
     - 1.442
     - 4.056
   * - ``u_recovery_gate_clone3``
     - 2.940
     - 0.000
     - 2.940
     - 5.409
     - 1.129
     - 4.280

Where the time goes
-------------------

The longest path without pads is stream 0's at 5.136 ns. Of the 2.43 ns by
which the latest sink exceeds the plan's 3.20 ns, 1.94 ns are in that path and
0.50 ns are balance pads on top of it.

* Root mux, +0.14 ns. The ``mux2_4`` drives five ``clkbuf_16`` inputs and
  61 um of met1 (0.050 pF) in 0.467 ns, which gives 0.492 ns from the pin to
  its output against 0.35 ns.
* Trunk and gate drivers, +1.03 ns. Every head buffer stands beside the root
  mux, so each head drives the whole way to its stage buffer. Head 1 drives
  2771 um (met3 1881 um, met4 890 um, 0.409 pF of wire) in 0.81 ns with its
  wire. Stage 1 drives nine gate drivers over 2164 um (0.520 pF) in 1.10 ns
  and hands them a 0.82 ns edge, on which each ``clkbuf_4`` takes 0.55 to
  0.57 ns instead of 0.23 ns. That is 2.47 ns from the mux output to the gate
  CLK against 1.45 ns. The other branches reach their drivers sooner (head 3
  and stage 3 in 1.51 ns, head 0 and stage 0 in 1.16 ns, the near head in
  0.65 ns), and their gates are padded up to branch 1.
* No detours. The trunk nets with one load are routed within 1% of the
  Manhattan distance between their pins (head 1 2771 um against 2753 um).
  Their length comes from where the head buffers stand.
* Gate cells, -0.12 ns. The ``sdlclkp_4`` takes 0.29 to 0.35 ns against
  0.45 ns.
* Local trees, +0.89 ns. Without pads, stream 0's tree takes 1.84 ns from
  GCLK to its latest sink over five levels, against 0.95 ns. Its second level
  (``inv_12``) drives nine loads on 1192 um of wire (0.204 pF) and leaves a
  0.40 ns edge, after which a ``buf_8`` or ``clkbuf_8`` takes 0.45 to
  0.52 ns. The stream gates, with 1192 sinks each, have 4 to 6 levels at the
  median sink and the other gates 2 to 5. The four clones that clock one
  SRAM pin have no tree and about 2.1 ns of pads after the gate instead.
* Balance pads, +0.50 ns over the longest unpadded path. The layout holds 131
  delay cells on the clock: 36 ahead of gate drivers and 41 after gates from
  the clock stage, 22 and 31 from the ECO, and one ahead of an SRAM clock pin.
  The ECO pads every gate up to the latest gate arrival of its first round
  and every tree up to the longest tree of that round (2.967 ns and
  2.455 ns in its balance report). The longest tree was recovery clone 3's,
  whose 1.13 ns ``clkdlybuf4s50_2`` the clock stage had set on placement
  estimates. The two targets thus come from different gates and add up to
  about 5.42 ns, where no unpadded path exceeds 5.14 ns. A ``clkbuf_2`` pad
  takes 0.16 to 0.47 ns with its wire and is added once a gap passes 0.12 ns, so the last
  round overshoots: balance clone 2 reaches its gate at 3.102 ns and its
  latest sink at 5.634 ns.

The numbers point at the trunk's single long stages and the fan-out of
stage 1, at the depth of the stream trees, and at balance targets that add a
maximum gate arrival to a maximum tree latency. None of these was changed
here.

Not checked
-----------

Only the slow corner was run. The figures without pads leave out the change
in loads and edges that removing a pad would bring (a ``clkbuf_4`` that now
follows a pad would see stage 1's edge, for example). Stage tables were
written for 30 sinks; the pad sums and the latest unpadded sink were taken
over all 7516. The cfg gate's 257 sinks are clocked by ``cfg_clk`` and, as in
the trunk report, are left out of the latest and earliest sink. The report
judges no limit. On the empty case DEF it stops with
``FAIL: tests/cases/clock_report_empty.def holds no placed design`` and exit
status 1, and on the placement DEF, which has no tree, with
``FAIL: no clock tree below u_clocks.u_core_mux.u_cell``.
