Timing correlation with sign-off
================================

The layout flow times its own slow corner (ss_100C_1v60) at the end of the
slow-corner repair, the functional ECO and the finishing stage, and in release
run 22 it read more setup slack than sign-off on both layouts: the finishing
stage +0.466 ns against sign-off's +0.297 ns on release 1.1's layout
(``mstb``), and the ECO stage +0.440 ns against +0.039 ns on the ECO layout
(``mstb_eco1``). The slow-corner repair also carried a 0.6 ns setup allowance
on the cfg clocks, taken from one path of release run 18. We compared the two
views group by group on release run 22's final designs, fixed the causes that
the flow can remove, and measured the rest as setup allowances by clock pair.
Every figure below comes from release run 22's build and sign-off run.

How the two views were taken
----------------------------

The flow's view is an OpenROAD run that reads what the finishing stage reads:
the final DEF, the kit's ss and ff cell Liberty, the run-time SRAM Liberty for
both corners, ``constraints/func.sdc`` read before the parasitics, and the
flow's own SPEF for each corner, with both corners defined in one run. For
the ECO layout it reads the slow corner alone, as the ECO stage does. It gives
the stages' figures: +0.4665 ns on release 1.1 (the stage printed +0.466 ns)
and +0.4317 ns on the ECO layout (the stage printed +0.440 ns from its last
round before fill, and the layout tool reads +0.437 ns on the final DEF and
SPEF).

Sign-off's view is an OpenROAD run that loads what sign-off's timing script
loads: the kit's ss Liberty and the SRAM's typical Liberty, sign-off's layout
database and SPEF, the SDC sourced after the SPEF, every clock propagated,
on-chip variation, recovery and clock-gating checks on, and the SPEF read
again. It gives sign-off's ``setup.rpt`` to the last digit (+0.2965 ns on
``mstb``, +0.0387 ns on ``mstb_eco1``, and each clock group's worst path).

A group's figure is its worst setup path at ss. The clock groups hold flop to
flop paths only; SRAM reads run through ``dout1`` and SRAM writes end at
``addr0``, ``din0``, ``csb0``, ``addr1``, ``csb1``, ``web0`` or ``wmask0``;
the port groups are the ``phy_`` inputs, ``container_ready``, the container
outputs, and the AXI inputs and outputs against ``cfg_clk_out``.

Release 1.1's layout
--------------------

Gap is the flow's slack less sign-off's, so a positive gap is an optimistic
flow.

.. list-table::
   :header-rows: 1

   * - group
     - worst path at sign-off
     - flow (ns)
     - sign-off (ns)
     - gap (ns)
     - cause
   * - core_clk to core_clk
     - ``u_packer.read_stream[0]`` to ``u_packer.skid[107]``
     - +0.4665
     - +0.2965
     - +0.170
     - extraction
   * - core_clk to cfg_clk
     - ``g_stream[1].u_unpacker.u_msa.vactive[12]`` to ``u_config.axi_rdata[28]``
     - -0.4672
     - +0.4765
     - -0.944
     - two corners (-1.548), extraction (+0.605)
   * - cfg_clk to core_clk
     - ``u_config.format_sel[1]`` to ``u_packer.skid[107]``
     - +1.5252
     - +1.2740
     - +0.251
     - extraction (+0.284), two corners (-0.033)
   * - cfg_clk to cfg_clk
     - ``u_config.read_address[8]`` to ``u_config.axi_rdata[4]``
     - +2.7466
     - +1.6214
     - +1.125
     - extraction
   * - link_clk
     - ``u_ingress.u_deskew.data_last[10]`` to ``candidate_valid``
     - +4.5867
     - +4.8114
     - -0.225
     - extraction
   * - SRAM reads
     - ``g_stream[3].u_fifo.u_ram.u_sram_a/dout1[20]`` to ``u_packer.skid[236]``
     - +0.7278
     - +0.6540
     - +0.074
     - extraction
   * - SRAM writes
     - ``g_stream[3].u_fifo.write_pointer[1]`` to ``u_sram_b/csb1``
     - +1.3919
     - +1.3010
     - +0.091
     - extraction
   * - ``phy_`` inputs
     - ``phy_data[26]`` to ``u_ingress.u_deskew.data_new[26]``
     - +6.2076
     - +6.1881
     - +0.020
     - constraint order (+0.015), extraction (+0.005)
   * - ``container_ready``
     - to ``u_packer.out_data[26]``
     - +1.8429
     - +1.7222
     - +0.121
     - extraction
   * - container outputs
     - ``u_packer.out_data[96]`` to ``container_data[96]``
     - +2.2247
     - +2.2073
     - +0.017
     - extraction
   * - AXI inputs
     - ``axi_awaddr[8]`` to ``u_config.stream_enable[0]``
     - +1.9234
     - +3.1938
     - -1.270
     - two corners (-1.477), extraction (+0.206)
   * - AXI outputs
     - ``u_config.axi_rdata[24]`` to ``axi_rdata[24]``
     - +8.4544
     - +10.4707
     - -2.016
     - two corners (-2.030), extraction (+0.014)

The flow's worst path differs from sign-off's in three groups: core_clk to
core_clk (``g_stream[3].u_unpacker.u_msa.count[1]`` to ``vactive[5]``, which
the flow reads 0.30 ns slower than sign-off), cfg_clk to cfg_clk (to
``axi_rdata[11]``) and link_clk (from ``k_last[0]``). On sign-off's own worst
core path the flow reads +0.6507 ns, so the +0.170 ns gap of the first group
hides a gap of +0.354 ns. The paths side by side, in ns:

.. list-table::
   :header-rows: 1

   * - group
     - arrival, flow
     - arrival, sign-off
     - required, flow
     - required, sign-off
     - launch latency, flow / sign-off
     - capture latency, flow / sign-off
   * - core_clk to core_clk
     - 14.4613
     - 14.6210
     - 14.9279
     - 14.9175
     - 2.947 / 2.928
     - 2.564 / 2.588
   * - core_clk to cfg_clk
     - 27.6421
     - 28.2804
     - 27.1749
     - 28.7569
     - 2.888 / 2.911
     - 1.190 / 2.606
   * - cfg_clk to core_clk
     - 12.9984
     - 13.2773
     - 14.5236
     - 14.5514
     - 2.829 / 2.843
     - 2.583 / 2.588
   * - cfg_clk to cfg_clk
     - 25.7487
     - 26.8981
     - 28.4953
     - 28.5196
     - 2.840 / 2.873
     - 1.212 / 2.622
   * - link_clk
     - 10.4294
     - 10.1999
     - 15.0161
     - 15.0114
     - 1.312 / 1.309
     - 1.185 / 1.180
   * - SRAM reads
     - 13.9187
     - 13.9931
     - 14.6465
     - 14.6471
     - 3.827 / 3.874
     - 2.582 / 2.581
   * - SRAM writes
     - 13.8791
     - 13.9881
     - 15.2710
     - 15.2891
     - 2.974 / 2.991
     - 2.408 / 2.426
   * - ``phy_`` inputs
     - 8.8791
     - 8.8923
     - 15.0867
     - 15.0804
     - 1.317 / 1.332
     - 1.166 / 1.164
   * - ``container_ready``
     - 12.9623
     - 13.0995
     - 14.8052
     - 14.8217
     - 2.885 / 2.911
     - 2.526 / 2.543
   * - container outputs
     - 7.5931
     - 7.6368
     - 9.8178
     - 9.8440
     - 2.816 / 2.837
     - 2.885 / 2.911
   * - AXI inputs
     - 25.1266
     - 25.3654
     - 27.0500
     - 28.5593
     - 3.400 / 3.437
     - 1.204 / 2.622
   * - AXI outputs
     - 5.6354
     - 5.6825
     - 14.0898
     - 16.1532
     - 2.878 / 2.914
     - 1.123 / 3.095

A port's launch latency is that of its reference register, or for the AXI
inputs the arrival of ``cfg_clk_out`` at its port. Both views apply the same
derates and the same 0.4 ns of setup uncertainty.

The ECO layout
--------------

The ECO stage reads the slow corner alone, so its gaps come from extraction
only.

.. list-table::
   :header-rows: 1

   * - group
     - worst path at sign-off
     - flow (ns)
     - sign-off (ns)
     - gap (ns)
     - cause
   * - core_clk to core_clk
     - ``u_packer.read_stream[0]`` to ``u_packer.skid[107]``
     - +0.4317
     - +0.0387
     - +0.393
     - extraction
   * - core_clk to cfg_clk
     - ``g_stream[1].u_unpacker.u_msa.vactive[12]`` to ``u_config.axi_rdata[28]``
     - +0.9086
     - +0.2984
     - +0.610
     - extraction
   * - cfg_clk to core_clk
     - ``u_config.format_sel[1]`` to ``u_packer.skid[107]``
     - +1.4212
     - +1.1493
     - +0.272
     - extraction
   * - cfg_clk to cfg_clk
     - ``u_config.read_address[8]`` to ``u_config.axi_rdata[4]``
     - +2.3329
     - +1.3255
     - +1.007
     - extraction
   * - link_clk
     - ``u_ingress.u_deskew.data_last[10]`` to ``candidate_valid``
     - +4.5866
     - +4.8114
     - -0.225
     - extraction
   * - SRAM reads
     - ``g_stream[3].u_fifo.u_ram.u_sram_a/dout1[20]`` to ``u_packer.skid[236]``
     - +0.7173
     - +0.6432
     - +0.074
     - extraction
   * - SRAM writes
     - ``g_stream[3].u_fifo.read_pointer[4]`` to ``u_sram_b/csb1``
     - +1.2300
     - +1.1610
     - +0.069
     - extraction
   * - ``phy_`` inputs
     - ``phy_data[26]`` to ``u_ingress.u_deskew.data_new[26]``
     - +6.2075
     - +6.1875
     - +0.020
     - constraint order, extraction
   * - ``container_ready``
     - to ``u_packer.out_data[26]``
     - +1.8353
     - +1.7154
     - +0.120
     - extraction
   * - container outputs
     - ``u_packer.out_data[96]`` to ``container_data[96]``
     - +2.0702
     - +2.0562
     - +0.014
     - extraction
   * - AXI inputs
     - ``axi_awaddr[8]`` to ``u_config.stream_enable[0]``
     - +3.3362
     - +3.1250
     - +0.211
     - extraction
   * - AXI outputs
     - ``u_config.axi_rdata[24]`` to ``axi_rdata[24]``
     - +10.4929
     - +10.4835
     - +0.009
     - extraction

Here the flow's worst core path is sign-off's, so the whole gap shows. Launch
and capture latencies agree within 0.1 ns in every group. The largest
difference, 0.093 ns on the launch of ``read_stream[0]``, comes from the
extraction of the clock nets.

Causes
------

**Two corners in one run.** With the slow and fast corners loaded together,
OpenROAD gives ``cfg_clk`` and ``cfg_clk_out`` the fast corner's clock tree at
the slow corner: the capture of ``axi_rdata[28]`` arrives 1.19 ns after the
edge instead of 2.58 ns (2.61 ns at sign-off), and no reconvergence credit is
given against the core_clk launch. The same path reads -0.467 ns with both
corners and +1.081 ns with the slow corner alone. AXI inputs lose 1.48 ns and
AXI outputs 2.03 ns the same way. Where cfg_clk both launches and captures, a 1.653 ns
reconvergence credit cancels the error, so that group was unaffected. The
layout tool, which runs the stage, does not mix the corners (it reads +1.030
ns on the worst cfg_clk capture with both loaded), so the stage printed
+0.466 ns, but the same script run by OpenROAD reads -0.467 ns. The fast
corner's hold moved the other way: +0.196 ns with both corners, +0.168 ns
alone, against sign-off's +0.158 ns.

**Extraction.** Both extractions use the kit's max rules for the slow corner,
but they come from different extractors and the flow's had the wrong cut
resistances. Over the whole design the flow's SPEF holds 1038.1 pF and 8356.5
kohm and sign-off's 1018.2 pF and 8701.2 kohm. The platform's RC script sets
via3 to 0.38 ohm and via4 to 0.006 ohm a cut, and the layout tool's extractor
takes them, where sign-off sets the kit's typical 9.3, 4.5, 3.41, 3.41 and
0.38 ohm on mcon to via4. With those values the flow's resistance rises to
8482.4 kohm and the path nets come within 1.2 to 2.4% of sign-off's (4 to 11%
before). The capacitance gap stays, since it is coupling on long wires, which
the layout tool's extractor reads lighter than sign-off's. None of its options
that OpenROAD also has (coupling reach, context depth, merge resistance,
coupling threshold) moved it. On sign-off's worst paths of release 1.1:

.. list-table::
   :header-rows: 1

   * - nets of the group's path
     - ground (fF), flow / sign-off
     - coupling (fF), flow / sign-off
     - total
   * - core_clk to core_clk, 40 nets
     - 1535.8 / 1493.5
     - 1253.7 / 1478.9
     - +6.6%
   * - core_clk to cfg_clk, 34 nets
     - 1653.3 / 1606.3
     - 1330.6 / 1592.6
     - +7.2%
   * - cfg_clk to cfg_clk, 58 nets
     - 2510.9 / 2404.6
     - 2829.7 / 3632.5
     - +13.0%

One net shows the pattern: ``net2233`` (from ``rebuffer2233``) has 59.1 fF to
ground and 97.7 fF of coupling in the flow's SPEF and 58.4 and 131.6 fF in
sign-off's. On short nets the flow reads a little more, so the gap has both
signs: endpoint by endpoint the median is -0.03 ns (the flow slightly
pessimistic) and the worst lies on the long cfg and packer paths, at up to
about 5% of the data path delay. Sign-off's extraction run again by OpenROAD
on the final DEF with the kit's cut resistances gave sign-off's SPEF byte for
byte apart from its date, so the difference is the extractor's.

**Constraint order.** The port budgets take their reference register from
the clock arrivals present when the SDC is read. The flow read the SDC before
any parasitics, sign-off after its SPEF, so the ``phy_`` budget counted from a
different register and read 0.015 ns more slack. The other ports moved by
under 1 ps.

**Derates, uncertainty and the SRAM model.** Both views take the SDC's
derates and uncertainty. Arc by arc they agree: the SRAM's ``clk1`` to
``dout1[20]`` arc is 0.4276 ns in the flow's table and 0.4703 ns on its path,
0.4251 and 0.4676 ns at sign-off (1.10 in both), and ``rebuffer1168`` is 0.2562
and 0.2691 ns against 0.2592 and 0.2724 ns (1.05). The SRAM Liberty is read
twice with both corners and the derate still holds at ss. The flow's run-time
SRAM Liberty, which drops the 0.04 ns slew limit, times every group exactly as
the kit's does.

Fixes
-----

* ``flow/mstb/finish.tcl``: the finishing stage no longer times both corners
  together. Each corner is timed by a run of its own from the written DEF and
  that corner's SPEF (``corner_timing``), and the kit's cut resistances are
  set before extraction.
* ``flow/lib/common.tcl``: ``set_cut_resistance`` sets the cut resistances.
  ``apply_setup_allowance`` and ``remove_setup_allowance`` set and clear the
  allowances as uncertainty between clock pairs, which reading the SDC again
  does not clear. ``corner_timing`` starts a run of the same tool that reads
  the views of one corner, the DEF, the SPEF, the SDC and the SPEF again, and
  appends ``timing_summary``'s line and, at the slow corner, the slack with
  the allowances. A failure in that run stops the stage.
* ``flow/mstb/eco_slow.tcl``: the kit's cut resistances, the SDC read again
  after each SPEF, the allowances in place of the 0.6 ns on the cfg clocks,
  and five repair rounds in place of three (see the check below).
* ``flow/mstb/setup.tcl``: ``cut_resistance`` and ``setup_allowance``.

The finishing summary now has a third line:

.. code-block:: text

   final     slow  setup wns    0.467 ns  tns      0.000 ns  hold wns    0.719 ns  tns     0.000 ns
   final     slow  setup wns    0.067 ns with the sign-off allowances
   final     fast  setup wns    4.182 ns  tns      0.000 ns  hold wns    0.168 ns  tns     0.000 ns

Residual margin
---------------

The extractors' difference cannot be removed in the flow, so it stays as a
setup allowance on top of the SDC's 0.4 ns, one for each pair of launch and
capture clocks. We timed both layouts with the fixed flow (its SPEF with the
kit's cut resistances, one corner, the SDC after the SPEF) and with sign-off's
view, took each endpoint's worst slack for each clock pair, and kept the
largest amount by which the flow's exceeded sign-off's, rounded up to 0.05
ns.

.. list-table::
   :header-rows: 1

   * - launch to capture
     - largest excess, release 1.1 (ns)
     - largest excess, ECO layout (ns)
     - at endpoint
     - allowance (ns)
   * - core_clk to core_clk
     - 0.321
     - 0.368
     - ``u_packer.skid[102]``, ``skid[210]``
     - 0.40
   * - core_clk to cfg_clk
     - 0.559
     - 0.561
     - ``u_config.axi_rdata[28]``
     - 0.60
   * - cfg_clk to cfg_clk
     - 1.196
     - 1.218
     - ``u_config.axi_rdata[4]``
     - 1.25
   * - cfg_clk to core_clk
     - 0.265
     - 0.253
     - ``u_packer.skid[323]``
     - 0.30
   * - cfg_clk_out to cfg_clk (AXI inputs)
     - 0.191
     - 0.196
     - ``u_config.stream_enable[0]``
     - 0.20
   * - cfg_clk to cfg_clk_out (AXI outputs)
     - 0.038
     - 0.027
     - ``axi_rdata[13]``, ``axi_rdata[10]``
     - 0.05
   * - link_clk to link_clk
     - 0.127
     - 0.127
     - ``u_ingress.memory[7][12]`` (scan data)
     - 0.15

The core_clk to cfg_clk figure confirms the 0.56 ns that release run 18 gave
for one AXI read path. The old allowance was too large on the AXI outputs,
too small for cfg_clk to cfg_clk, and missing on the core_clk paths. The
allowances are pessimistic on most endpoints: the median endpoint reads 0.43
ns below sign-off on core_clk to core_clk, 0.71 ns on core_clk to cfg_clk and
1.27 ns on cfg_clk to cfg_clk.

Check
-----

We ran the fixed ``finish.tcl`` in a copy of the project on release run 22's
slow-corner stage database, with the layout tool at four threads. It wrote the
same final DEF as the release run and the summary above. The same timing
script run by OpenROAD reads +0.468 and +0.068 ns. On the ECO layout, the
same timing on its final DEF and a SPEF with the kit's cut resistances reads
+0.404 and +0.004 ns in the layout tool and +0.392 and -0.008 ns in OpenROAD.

The tolerance is one-sided: with the allowances, the flow's slack must never
be above sign-off's, and at most 0.25 ns below it for the design and 0.40 ns
below it for a group. A script compares the flow's groups with the
allowances against sign-off's view, and first checks that the sign-off view
gives ``report.json``'s setup figure. The script is kept with the working
files of this comparison, not in the project. It passes on both layouts:

.. list-table::
   :header-rows: 1

   * - layout
     - figure
     - before (ns)
     - after, plain (ns)
     - after, with allowances (ns)
     - sign-off (ns)
   * - ``mstb``
     - setup at ss, stage summary
     - +0.466 (OpenROAD -0.467)
     - +0.467
     - +0.067
     - +0.297
   * - ``mstb``
     - hold at ff, stage summary
     - +0.196
     - +0.168
     -
     - +0.158
   * - ``mstb``
     - hold at ss, stage summary
     - +0.736
     - +0.719
     -
     - +0.706
   * - ``mstb_eco1``
     - setup at ss
     - +0.440
     - +0.404
     - +0.004
     - +0.039

Group by group with the allowances, the flow reads between 0.004 ns (AXI
inputs on the ECO layout) and 0.387 ns (container outputs) below sign-off,
and the whole design 0.228 ns below on ``mstb`` and 0.047 ns below on
``mstb_eco1`` (OpenROAD figures). Endpoint by endpoint no slack with the
allowances is above sign-off's. The script failed, as it should, on the
unfixed figures:

.. code-block:: text

   FAIL: all: flow -0.4672 ns more than 0.25 ns below sign-off 0.2965 ns
   FAIL: core_to_core: flow 0.4665 ns above sign-off 0.2965 ns
   FAIL: all: flow 0.4317 ns above sign-off 0.0387 ns

and on the fixed flow without the allowances (+0.4683 ns above +0.2965 ns).

The allowances were fitted on the same two layouts, so we also ran the fixed
``eco_slow.tcl`` and ``finish.tcl`` on release run 22's ECO stage database.
With the allowances the repair resized two cells on the core paths, and the
slew repairs then moved from net to net. With three rounds the stage ended
with two pins over the 1 ns limit (``load_slew24764/A`` at 1.63 ns), while
the same three rounds without the allowances ended clean. With five rounds,
round 4 found none.
The stage read +0.583 ns plain and +0.183 ns with the allowances, and the
finishing summary +0.582 and +0.182 ns. Sign-off's extraction and timing,
repeated by OpenROAD on that layout, read +0.302 ns. There too no endpoint is
above sign-off with the allowances, and the group check passes, with the
design 0.120 ns below.

Not checked
-----------

* The sign-off command was not run on the re-run layout; its figure comes from
  sign-off's extraction and timing repeated by OpenROAD, which gave sign-off's
  SPEF and slacks exactly on both release layouts.
* The ECO stage (``flow/mstb/functional_eco.tcl``) still carries its own 0.6
  ns cfg allowance and extracts without the kit's cut resistances, and the
  routing stage and the routed repair stage (``flow/mstb/route.tcl``,
  ``flow/mstb/eco.tcl``) still time both corners in one run. Their figures in
  OpenROAD keep the cfg clock error.
* The allowances cover setup at ss only. Hold, the typical corner and
  crosstalk were not compared beyond the stage summaries above.
* The layout tool's timer and OpenROAD's read the same DEF and SPEF within 1
  ps on ``mstb`` and 12 ps on ``mstb_eco1``. The allowances come from
  OpenROAD's figures.
* A later layout with longer coupled wires can exceed the allowances. They
  scale with the data path: the largest excess was 3 to 5% of its delay.
