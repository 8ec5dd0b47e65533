Power estimate on a stage's database
====================================

Sign-off's power check puts the workload run of Glenrock-MSTB at 131.33 mW at
tt_025C_1v80 (release run 22), and the target is 110 mW. It only runs on the
final layout, so we estimate the same figure on the database of each layout
stage, to judge a change at placement or at the clock stage before it is
routed. ``make power-estimate STAGE=place|cts|route|final`` writes
``build/mstb/<stage>/power_estimate.rpt``.

Method
------

- The stage's DEF is written out as a Verilog netlist, and the clock nets are
  found with the functional constraints in the same openroad run.
- The netlist runs the bench's workload run (``+test=workload``, then the
  first clock's ``+period_ns``) in the simulator with the kit's cell models,
  which writes each net's toggle count and time at 1 over the whole run. A run
  that does not end in ``BENCH PASS`` stops the estimate.
- A second openroad run reads the typical cell view, the port drivers and
  loads of the functional constraints, and the stage's parasitics: estimated
  from the placement with the platform's layer RC at place and cts, the flow's
  typical SPEF at final, and an extraction with the nominal rules at route.
  Every pin of a net takes that net's activity, and every connected pin must
  then carry it, or the estimate fails.
- Each SRAM adds its fixed 5 mW from sign-off's ``[power] macro_mw``.

Shares are taken by cell and net: SRAM clock pins from their Liberty energy,
enable flops (``sedfxtp``), other flops, clock gates, cells that drive a clock
net, repair buffers named ``rebuffer*`` and ``hold*``, and the rest. Units are
taken by instance name prefix.

Four behaviours of openroad and of the SRAM model needed a workaround:

- openroad puts the SDC clock's activity on every pin of a clock network, over
  the counted one, so the power run defines no clock. With the clocks in,
  the gated clocks would be taken as free running.
- openroad leaves every pin behind the SRAM's ``falling_edge`` read arcs
  without activity (2,012 pins in release run 22, the packer's capture path).
  The power run reads a run-time copy of the SRAM view with those arcs
  made combinational.
- The SRAM model drives X on its read data after every clock edge, and a
  four-state run counts no toggle there. Sign-off's two-state run sees a fixed
  random word instead, whose toggles reach the same capture path, so the run
  takes a copy of the model that does the same.
- openroad caps a pin's transitions at one per slew. Before the clock stage a
  gate drives its sinks over one net with 10 to 20 ns of slew, so at place the
  clock sinks are given 0.1 ns, which 90% of the clock pins of release run 22's
  final design meet at tt (median 0.083 ns).

Extracted parasitics reach the timer only through ``read_spef``, so the route
estimate writes its extraction out and reads it back. Without that the route
stage read 113.29 mW, without the wires' capacitance.

Validation on release run 22
----------------------------

Release run 22's stage databases were estimated with the bench of that
release (commit f89d289), given as ``ESTIMATE_BENCH``, and compared with
sign-off's instance table, given as ``ESTIMATE_REFERENCE``. The current bench
fails on them, since it checks the STATUS busy field that ECO 1 added, and
that failure stopped the estimate as it should:

::

   FAIL: the workload run failed: BENCH FAIL workload: first failed check: STATUS busy 0 reads 0 ...

The window is the whole run, 63,389.836 ns, as sign-off's ``workload_ns``.

.. list-table::
   :header-rows: 1

   * - stage
     - parasitics
     - power_mw
     - against 131.33 mW
     - time (4 threads)
   * - place
     - estimated, no clock tree
     - 118.68
     - -12.66 mW (-9.6%)
     - 100 s
   * - cts
     - estimated
     - 130.71
     - -0.62 mW (-0.5%)
     - 98 s
   * - route
     - extracted, nominal rules
     - 131.19
     - -0.14 mW (-0.1%)
     - 200 s
   * - final
     - flow's typical SPEF
     - 131.41
     - +0.08 mW (+0.1%)
     - 149 to 228 s

Shares against sign-off's ``instances.tsv``, with sign-off's instances put in
the share that the estimate gave them:

.. list-table::
   :header-rows: 1

   * - share
     - sign-off (mW)
     - final
     - route
     - cts
     - place
   * - SRAM clock pins
     - 27.811
     - +0.000
     - +0.000
     - +0.001
     - -0.014
   * - SRAM fixed allowance
     - 40.000
     - 0
     - 0
     - 0
     - 0
   * - enable flops
     - 14.296
     - +0.036
     - -0.010
     - -0.036
     - -0.045
   * - other flops
     - 14.045
     - +0.024
     - -0.001
     - -0.002
     - +0.001
   * - clock gates
     - 2.434
     - +0.010
     - +0.007
     - +0.057
     - +3.564
   * - clock inverters and buffers
     - 15.390
     - +0.252
     - +0.015
     - +1.536
     - -14.519
   * - repair buffers
     - 11.605
     - -0.293
     - -0.170
     - -1.607
     - -2.775
   * - rest
     - 5.752
     - +0.049
     - +0.018
     - -0.566
     - +1.132

At final the largest units are the clock gates' trees under ``u_clocks``
(14.29 mW), the ``rebuffer`` cells (11.10 mW) and each stream FIFO (7.96 mW,
of which 6.95 mW are its two SRAMs' clock pins). Every unit is within 0.012 mW
of sign-off but ``u_clocks`` (+0.39 mW), the clock trunk (-0.13 mW) and the
``rebuffer`` cells (-0.30 mW). At route, where the estimate extracts as
sign-off does, the clock inverters and buffers come within 0.015 mW and the
repair buffers within 0.17 mW, so most of the final stage's gap comes from the
flow's SPEF.

Known gaps
----------

- Placement has no clock tree, so about 15 mW of clock inverters and buffers
  are missing there, and the gates' share is inflated by the sinks' wires. The
  placement figure compares changes to each other, not to the 110 mW target.
- The clock stage reads 1.5 mW more clock tree and 1.6 mW less repair than the
  routed design. The placement estimate gives the clock nets more
  capacitance than their routed extraction, and repair still adds buffers
  after the clock stage (9,594 repair cells at the clock stage, 10,707 at
  final).
- Sign-off draws its own random word for the SRAM's X, so single bits of the
  packer's capture path differ by up to two thirds in toggles. The whole
  ``u_packer`` unit stays within 0.001 mW.
- About 33,000 instances carry no unit name (synthesis gates, ``hold*``,
  ``load_slew*``, ports and scan). They hold 5.9 mW at final and are listed
  as one row.
- A ``[power]`` window (``from_ns``, ``to_ns``) is refused, since the estimate
  counts the whole run.
- No SPEF named ``mstb.tt.spef`` exists, so the final stage reads the flow's
  typical SPEF, which is extracted with the same nominal rules as sign-off's
  tt extraction (939.97 pF against 944.19 pF in all).
- The estimate was run only on release run 22's databases and on none of
  the current RTL.
