Glenrock-MSTB design review
===========================

The plan was reviewed before design work by readers who had no part in it and
were given only the requirements and the plan. They worked concrete cases
through it (area and pins against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's hazards)
and reported only faults that they could show. The findings of the plan
review are R1 to R14. A second review of the revised plan gave the cases S1
to S6. The review of later changes gave L1 to L6, and the review of the
rebuilt clock trunk (Clock trunk in the plan), by a reader who had only the
requirements and the clock sections, gave T1 to T12. The redesign of the
floorplan and the trunk for release 1.1 was reviewed the same way, by a
reader who had only the requirements and the new Floorplan and Clock trunk
sections, and gave U1 to U14. The power plan of release 1.3
(Glenrock-MSTB power recovery) was reviewed before its RTL was written, by a
reader who had only the requirements, the plan's clock sections, the power
plan and the units it changes, and gave V1 to V9. No requirement was eased for
any of them.

A test named ``+test=NAME`` is a run of the top-level testbench. The twelve
runs are items of sign-off's bench check, which passed in every release run
that reached sign-off (release runs 2 to 7 and 18 to 21). CI runs the same
check in its ``ci-function`` step, and CI passed at commits 1c7c89a and
1de764f (README, Status). The own steps of ``make signoff`` run on the final
design after the sign-off command, and each release run record gives their
results. The other covering items, and the runs that recorded them, are:

* the estimated trunk report at placement (``scripts/trunk_estimate.py``,
  ``make trunk-estimate``), a CI step, first recorded in run place-2. Its
  comparison with the routed trunk (``make trunk-estimate-routed``) is an
  own step, recorded in release runs 7, 9 and 18 to 21.
* the trunk report on the routed design (``scripts/trunk_report.tcl``,
  ``make trunk-report``), committed with the routing flow in bbb0114 and an
  own step since. Its results on the final design are recorded for run
  route-1 and release runs 3 to 7 and 18 to 21, and on the routed design
  before the ECO for release run 9 (``runs/route-1.rst``,
  ``runs/release-3.rst`` to ``runs/release-7.rst``, ``runs/release-9.rst``,
  ``runs/release-18.rst`` to ``runs/release-21.rst``). The result of
  release run 2 is not recorded. Release run 1's sign-off was stopped, and
  release runs 8 and 10 to 17 stopped before the final design.
* the clock stage report (``scripts/clock_stages.tcl``, ``make
  clock-stages``), from run clock-1 on, and the gated-flop share report
  (``scripts/gated_share.tcl``, ``make gated-share``). Both are own steps,
  recorded in release runs 5 to 7 and 18 to 21, the share also in release
  runs 3 and 4.
* the ECO balance report, recorded in release runs 9, 15, 16 and 18
  (``runs/release-9.rst``, ``runs/release-11.rst``, ``runs/release-18.rst``)
* the floorplan check (``scripts/check_floorplan.py``, ``make
  check-floorplan``), a CI step and an own step, passed in release runs 3
  to 7, 18, 19 and 21. Its results in release runs 2 and 20 are not
  recorded.
* the four-state and scan shift simulations, CI steps that also run as own
  steps on the final netlist, passed in release runs 3 to 7, 18, 19 and 21
* the first-synthesis run record (``runs/synth-1.rst``), run synth-1
* sign-off's checks, by name (ir, slack, clocks, electrical, antenna,
  routing, drc, sdc). The whole sign-off ran in run signoff-1 and release
  runs 2 to 7 and 18 to 21, and each release run record gives its summary.
* the global-route overflow check in the route stage
  (``flow/mstb/route.tcl``, also from bbb0114), which stops the stage on any
  overflow and keeps the router's congestion report. Every run in the runs
  table that got through the route stage shows no overflow, and the check
  stopped release runs 12 and 13 with 1,303 and 2,117 gcell edges over. The
  channel mouths are followed in ``runs/route-1.rst`` (W12's mouth near
  140% of what detailed routing can fill), ``runs/route-2.rst`` (W12
  widened to 134.4 um), ``runs/route-3.rst`` (R23's west mouth at 256% at
  placement, then widened, and 133 to 140% when routed),
  ``runs/release-9.rst`` and ``runs/release-11.rst`` (shorts left by the
  ECO at W12's mouths).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 35 17

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - At ss with maximum RC a ``clkbuf_16`` driving 1 mm of trunk takes 0.41 to 0.45 ns, not 0.30 to 0.35. The 4.4 mm trunk then costs 1.9 to 2.1 ns, and ``core_clk`` insertion reaches 3.64 to 4.0 ns against 3.5.
     - serious
     - Trunk stages about 2 mm apart with a ``clkbuf_4`` ahead of each gate, a 3.20 ns budget with the derate, gates within 3.7 mm of the pin and sinks within about 0.9 mm of their gate. The south-west corner holds only link-domain logic.
     - Estimated trunk report in run place-2, which put six of nine regions outside the budget. Trunk report on the routed design, whose insertion was missed in run route-1 and release runs 3 to 7 (4.412 ns in release run 7) and met in release runs 18 to 21 (3.008 ns in release run 21).
   * - R2
     - Always-on flops without a gate cell arrive about 0.40 ns before the gated ones. With the allowed 0.25 ns trunk spread the skew is 0.65 ns, and 0.85 ns where a short local tree serves about 60 sinks. Hold from always-on to gated flops grows by the same amount.
     - serious
     - A balance gate with its enable tied high on the always-on branch, budgeted like a region and left out of the gated share.
     - Trunk report on the routed design, which gives latency and skew per gate. In release run 7 the balance gate's region reached 4.310 ns against 4.180 to 4.488 ns for the other regions. ``core_clk`` skew was missed in run route-1 (1.325 ns) and met in release runs 3 to 7 and 18 to 21 (0.391 ns in release run 21).
   * - R3
     - The rule "nearest 36,000 cells" picks five streams whenever four give under about 33,600 cells. Ten macros at 45% give a 3.13 x 2.35 mm core, and five macro rows need 2.52 mm of height. Three streams leave 1.04 mm beside the macros for 1.4 mm of bands.
     - serious
     - The planned size is 36,000 instances and eight macros, and the count is chosen by the sum of the relative misses in both. That keeps four streams unless one stream costs more than 9,000 cells. Another count gets a floorplan of its own before the outline is frozen.
     - Run synth-1, which kept four streams at 38,238 cells.
   * - R4
     - With the packer idle, a word written at edge W sets the enable only for W+2. The read empties the FIFO, the enable taken from present state closes the gate at W+4 while ``container_valid`` is high, and the serializer takes the same container at W+4 and W+5. The front region loses its first pop after an idle spell in the same way.
     - serious
     - Each enable register loads the region's need at the next edge (stage valids after this edge, a read in flight, read data to capture, an output held and not taken). The ingress pops only on an edge that the front gate passes.
     - ``+test=isolated``, ``+test=workload``, the assertion that ``container_valid`` and ``container_data`` hold until taken, the scoreboard's duplicate and loss checks
   * - R5
     - With the enable registers on front flops, the link stops while stream 1's enable is 1. The front gate closes, the register stops, and stream 1's region keeps running while the link is idle. An AXI disable cannot reach it.
     - serious
     - All enable registers sit on the always-on branch.
     - ``+test=link_stop``, ``+test=disable``
   * - R6
     - After each BS a stream sends VB-ID, Mvid7:0 and Maud7:0 as data symbols. A filter on the control flag alone puts 5766 bytes of a 1920-pixel line into the FIFO and shifts each line by 2 pixels against the last. Secondary packets add more.
     - serious
     - Each unpacker keeps a blanking state, passes data only from BE to the next BS and sends the SS to SE content to MSA capture alone.
     - ``+test=blanking``, the reference model
   * - R7
     - Four streams run and ``core_rst_n`` is pulsed. Both tables reset, the framer relocks with every slot unassigned, and the source sends no ACT because its allocation has not changed. The bridge stays dark.
     - serious
     - The slot tables and stream enables are configuration and are cleared by ``cfg_rst_n`` only.
     - ``+test=reset_core``
   * - R8
     - A 24 bpp stream with 5 bytes in its pack register is disabled. On re-enable its first word holds 5 stale bytes, every later pixel is shifted, and stale Mvid and Nvid drive the timestamps until the next MSA.
     - serious
     - The gate stays open for the flush after a disable or after an ACT takes the last slot. The flush clears the pack state and MSA-valid, and a re-enabled stream starts at the next line start.
     - ``+test=disable``
   * - R9
     - At a line end stream 1 holds 5 leftover bytes. The 64-bit FIFO word has no spare bit, so the bytes are either lost or sent with a byte count of 8.
     - minor
     - Each FIFO keeps a queue of 16 line markers (word address, start and end flags, valid-byte count).
     - ``+test=blanking`` (line lengths that are not a multiple of 8 bytes, at both pixel sizes)
   * - R10
     - Slot 0 lands at symbol 2, and one word carries slots 62, 63, 0 and 1. An ACT that moves slot 63 from stream 2 to stream 3 mis-steers two symbols, whichever table the whole word uses.
     - minor
     - The framer rotates each word so that slot 0 sits at symbol 0.
     - ``+test=mtp_phase``
   * - R11
     - ``link_rst_n`` held for 200 ns loses about 14 words, an arbitrary number modulo 16. The framer is still locked and steers each symbol to the wrong stream.
     - minor
     - The link reset, synchronized into the core, drops MTP lock, and the unpackers take nothing until relock.
     - ``+test=reset_link``
   * - R12
     - The SRAM LEF puts ``addr1[8:7]`` on the south edge at x = 616 um, beside ``din0``. In each row 16 read-address nets open into a write channel, and the pins' 0.04 ns slew limit needs their drivers close by.
     - minor
     - Pin sides are taken from the LEF, and the write channels carry these nets and their drivers.
     - Floorplan check, CI step ``check-floorplan`` and release runs 3 to 7, 18, 19 and 21. Global-route overflow in the route stage, none in release runs 18 to 21. The 0.04 ns pin slew is not covered. No cell meets it, so the sign-off configuration holds these pins to the 1.0 ns limit of the constraints.
   * - R13
     - 2% of 1.60 V is 32 mV. A grid that just meets 36 mV reads 2.25% at the slow corner.
     - minor
     - The straps are sized for 32 mV at 1.60 V, with at least 60 um of met5 per rail.
     - Sign-off's ir check, 11.2 mV (0.62%) in run signoff-1 and 10.1 mV (0.56%) in release run 21, and passed in every release run that reached sign-off.
   * - R14
     - The unit table sums to 34,700 cells and 5,300 flops, not 34,000 and 4,900. Taps (about 0.06 mm2) were left out, and bands of 1.0 + 1.426 + 0.4 mm exceeded the core width.
     - minor
     - Totals corrected and taps included, giving a 2.85 x 2.14 mm core with a 0.95 mm west band and a 0.45 mm east band, to be re-derived at first synthesis.
     - Run synth-1, and the floorplan check (CI step ``check-floorplan``, release runs 3 to 7, 18, 19 and 21).
   * - S1
     - AXI writes to the pending slot table arrive while the link is stopped or in reset and the front gate is closed. A table held in a gated region would lose them.
     - serious
     - Fixed by design. The pending table lives in the config domain, whose clock runs whenever the core is out of reset, and the framer reads it at the switch. While a core reset stops ``cfg_clk`` the AXI readys are low, so no write is answered that the table could miss.
     - ``+test=axi`` (writes while the link is stopped or in reset)
   * - S2
     - After a loss of lock the unpackers resume in the middle of a line with their old partial word and blanking state, and join pieces of two lines.
     - serious
     - The framer marks the first word after relock (``st_resync``). Each unpacker then drops its partial word and blanking state, waits for the next BE and marks that line resync.
     - ``+test=reset_link``, ``+test=mtp_phase``
   * - S3
     - An asynchronous cfg reset clears the configuration and the active table at an arbitrary moment while core logic reads them, and corrupts a running pipeline.
     - serious
     - The cfg reset is synchronized to ``core_clk`` at assertion and release, and ``cfg_clear`` clears the configuration on a clock edge.
     - ``+test=reset_cfg``, ``+test=reset_min``
   * - S4
     - After an overflow the resync mark lands on a container other than the first one written after the gap.
     - minor
     - The resync flag travels in the line marker of the first word written after the gap.
     - ``+test=overflow``
   * - S5
     - The AXI ports are signed off against the mean ``cfg_clk`` arrival at the cfg registers, but the fabric times them against ``cfg_clk_out``. Any difference between the two comes out of the fabric's margin.
     - serious
     - ``cfg_clk_out`` is tapped from the cfg clock tree and leaves with the cfg registers' latency. The difference between its port arrival and the mean cfg register arrival is measured by the trunk report on the routed design: +0.500 ns at ss in release runs 3 and 4. From release run 5 the AXI pins are timed against ``cfg_clk_out`` at its port (T6), so the difference no longer comes out of the fabric's margin.
     - Trunk report on the routed design, which put ``cfg_clk_out`` 0.500 ns after the mean cfg register at ss in release run 3, 0.377 ns in release run 7 and 0.536 ns in release run 21. By release run 5 the AXI pins were timed against ``cfg_clk_out`` at its port (T6), and the case left the open sign-off items. Sign-off's slack check then passed in release runs 5 to 7, 20 and 21, and failed in release runs 18 and 19 on the AXI read path.
   * - S6
     - An ACT sent during a reset or before relock is missed, and the old table keeps steering the new allocation.
     - serious
     - A pending table written since the last switch holds steering after relock until an ACT or a TABLE_CMD.
     - ``+test=mtp_phase``, ``+test=axi``

The review also checked these and found them sound: the rates and headroom,
the FIFO sizes, the 128-bit container layout, the SRAM read timing and the
FIFO read and write order against the macro model, gate-enable setup (about
10 ns left after the late launch), the ingress FIFO depth, the cfg and core
paths in both directions, the pin counts per edge, the scan chain lengths at
25 MHz, and the IR budget with edge-fed met5.

Review of later changes
-----------------------

Working the figures into the plan, and the first layout, changed the points
below. They were reviewed in the same way, by a reader with no part in them who
got only the requirements, the plan and the interface specification:

* The stream-count rule was reworked. With a 25% macro miss per step, four
  streams win unless a stream costs more than 9,000 cells.
* Stream 0's gate moves into the R01 channel, since a gate by the south-west
  corner of macro A0 would lie about 3.9 mm from the ``core_clk`` pin.
* Gates whose sinks lie in clusters beyond one gate's reach (the packer
  region with its ``clk1`` pins, and the always-on branch) are cloned by
  location in the clock stage.
* ``cfg_clear`` holds every gate open, and the enables are held open through
  a core reset, so that the active table and the flushes see open edges.
* The core reset stops the cfg divider, a cfg clear that ends inside a core
  reset is held until a cfg edge has taken it, and the AXI slave arms a
  transfer only once the clear has ended.
* The minimum length of 400 ns for each reset.

The reviewer found the stream-count rule, stream 0's and the packer's gate
positions, the enable setup, the overlap of the resets in every order and the
400 ns minimum sound, and reported these faults:

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 35 17

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - L1
     - If the framer's copies of the command toggles and ``table_switch_toggle`` were reset by a link or core reset, the config would see a switch that never happened and clear ``pending_dirty``, so no steering hold follows the relock. If they had no reset at all they would power up random and issue a TABLE_CMD nobody wrote.
     - serious
     - Already handled for the framer's halves, which clear with ``cfg_clear`` only and ignore toggle differences while it is high. The config's halves cleared one cfg edge after ``cfg_clear``, which left a one-cycle window for a phantom ACTIVATE after a cfg reset. They now clear on ``cfg_clear`` itself.
     - ``+test=reset_cfg``, ``+test=reset_min``, ``+test=mtp_phase``
   * - L2
     - The asynchronous core reset reached the gate-enable registers and the cfg divider. A reset landing just before a core edge could change a gate enable inside the clock-gate latch's window and send a runt pulse on ``clk_front`` or ``clk_cfg`` to the active table or the cfg registers, which a core reset must keep. None of these paths were timed.
     - serious
     - The enable registers and the divider now take the core reset on clock edges, from a two-flop copy of it, so the gates change on timed paths. The readys still drop asynchronously, as the interface specification asks. The unit flops that drive the needs are reset asynchronously and may change a need input near an edge; the enable register then resolves within a half period before its latch opens.
     - ``+test=reset_core``, ``+test=reset_min``, the four-state check (CI steps ``fourstate`` and ``ci-fourstate-netlist``, release runs 3 to 7, 18, 19 and 21), and sign-off's slack check, which includes gating slack and passed in release runs 7 and 21.
   * - L3
     - The plan did not say how arrivals at gates 1.9 mm and 3.2 mm from the pin are kept within 0.25 ns. The near branch arrives about 0.4 to 0.5 ns early.
     - minor
     - The clock stage balances the gate arrivals by adding delay on the near branches, and the trunk report measures the spread on the routed design.
     - Trunk report on the routed design. The gate arrival spread was met in release runs 3, 5 to 7, 18 and 21 (0.212 ns in release run 21), and missed in run route-1 (1.045 ns) and release runs 4, 19 and 20 (0.252, 0.265 and 0.322 ns).
   * - L4
     - Every gate stays open for the whole of a cfg reset and of a core reset, so a block held in reset at boot burns close to full clock power with every stream disabled.
     - minor
     - Accepted. The idle-power budget applies in functional use, and a reset held for long is not a functional state. Narrowing the forced opening to the flush edges would add reset sequencing for no functional gain.
     - none
   * - L5
     - When both resets are released together, whether the cfg clear is held past the release is ambiguous, and the cfg registers could miss their clear.
     - minor
     - The rule is that ``cfg_clear`` stays high until a ``clk_cfg`` edge has sampled it high, whatever the core reset does. The RTL holds the clear on the always-on branch until the first divider phase that passes a cfg edge.
     - ``+test=reset_min`` (all resets together)
   * - L6
     - The plan said that the pending table works because ``clk_cfg`` never stops in functional mode, which the core-reset change made untrue.
     - minor
     - Text corrected in the plan and in S1 above. No write can be answered while ``cfg_clk`` is stopped.
     - ``+test=axi``
   * - T1
     - The trunk stage table summed to 3.70 ns at its worst figures, not the 3.60 stated, and a gate at the 3.0 mm reach limit meets 3.5 ns with no margin. Gates at 4.2 mm reach 3.6 to 3.7 ns.
     - serious
     - Not fixed in release 1.0, where the routed design missed the 3.5 ns cap and the recovery and stream 0 gates stood 3.5 to 4.2 mm from the pin. Fixed in release 1.1 by the rebuilt floorplan and trunk (Clock trunk in the plan), which bring every gate within 3.6 mm.
     - Trunk report, which missed the insertion (4.412 ns) and the farthest gate (4.157 mm) in release run 7 and met both in release runs 18 to 21 (3.008 ns and 3.526 mm in release run 21). Clock stage report (``make clock-stages``) in run clock-1 and release runs 5 to 7 and 18 to 21.
   * - T2
     - A pad that aims a gate at the latest gate arrival, on a gate whose own tree is slow, makes a new latest sink above the natural one, as in release run 4.
     - serious
     - The ECO now pads trees only up to the latest middle of sink arrivals and never delays the latest natural path. Pads ahead of CLK still aim at the latest gate, and on the routed design the balanced insertion exceeds the natural one by 0.15 ns.
     - Clock stage report, which gave the latest path without pads in runs clock-2 and clock-3 (3.966 ns against 4.116 ns of insertion in clock-3). The trunk report's balance overshoot, a limit added for release 1.1, is 0.459 ns on release run 7's layout (README, Targets and results). It was within its limit in release run 18 and absent in release runs 19 to 21.
   * - T3
     - The smallest delay cell is 0.25 to 0.30 ns at ss, so a gap of 0.27 ns cannot be corrected and the gate spread could reach 0.27 ns.
     - minor
     - Accepted. The routed gate spread is 0.22 ns, and the trunk report fails if it passes 0.25 ns.
     - Trunk report. The gate arrival spread was 0.220 ns in release run 7 and 0.212 ns in release run 21, and it failed release runs 19 and 20 (0.265 and 0.322 ns).
   * - T4
     - Delay cells scale 2.3 to 2.8 times from ff to ss and inverters 1.6 to 1.8 times, so a pad matched at ss leaves its gate 0.10 to 0.13 ns early at ff, which eats hold margin between regions.
     - minor
     - Hold is repaired at both corners on extracted parasitics in the ECO, and the trunk report is written at ff for information.
     - Sign-off's slack check, with hold at ff of +0.101 ns in release run 7 and +0.158 ns in release run 21. Trunk report at ff in release runs 7 and 18 (gate spread 0.161 and 0.118 ns). The ff figures of release run 21 are not recorded.
   * - T5
     - The cfg gate is not cloned. With more than 176 flops it drives two or more ``clkinv_16`` and a ``clkbuf_8`` and takes 0.7 to 0.96 ns, so cfg sinks land about 0.45 ns after the core sinks.
     - minor
     - Accepted. ``cfg_clk`` has its own cap-free latency, and every path between core and cfg is timed as one synchronous family. Cloning it needs ``cfg_clk`` on every clone's output and is left for later.
     - Sign-off's slack check, passed in release runs 5 to 7, 20 and 21.
   * - T6
     - The plan gave neither the port load nor the shift behaviour of ``cfg_clk_out``.
     - minor
     - ``cfg_clk_out`` is a generated clock with edges 1, 2 and 5 of ``core_clk`` in func and follows ``scan_clk`` in shift, with clock limits in the sign-off configuration. The AXI pins are timed against it at the port, hold included.
     - Sign-off's slack and sdc checks, both passed in release runs 5 to 7, 20 and 21. Slack failed release runs 18 and 19 on the AXI read path.
   * - T7
     - The plan did not say how ``scan_clk`` reaches the link tree. Its insertion of 1.8 ns against about 3.6 ns for core gives chain hops between domains 1.8 ns of skew.
     - serious
     - The chains stay within one tree each. The ``scan_clk`` branch to the link mux was a repair chain of small inverters that made the link tree 1.5 ns late in shift (port skew 1.58 ns, input hold -0.14 ns). It is rebuilt as ``clkbuf_16`` repeaters.
     - Sign-off's clocks and slack checks in shift. Shift hold failed release run 3 (-0.112 ns) and passed from release run 4 on (+0.158 ns in release run 21), and the clocks check passed in release runs 5 to 7 and 18 to 21. Scan shift simulation, CI step ``scan-shift`` and release runs 3 to 7, 18, 19 and 21.
   * - T8
     - If synthesis adds clock gates inside a region, their sinks pass two gate cells and break the two-stage rule.
     - minor
     - Checked: the synthesis netlist holds exactly the nine gate cells of ``mstb_clocks``. The plan text that suggested otherwise is corrected.
     - The synthesis netlist. No run record gives its count of gate cells, so the check is not recorded.
   * - T9
     - The clock gating section and the trunk section gave different enable-setup figures (3.20 against 4.0 ns launch).
     - minor
     - The gating section now refers to the trunk section, which gives 10.2 ns.
     - Gated-flop share report, every enable met in release runs 3, 6, 7 and 18 to 21 (worst +7.029 ns in release run 7). Its six misses in release run 5 were a fault of the report, fixed for release run 6.
   * - T10
     - Clock-pin slew at tt may pass 150 ps on the cfg gate's output, the delay cells after GCLK and the local drivers.
     - minor
     - Sign-off's clocks check passes at tt on the rebuilt trees.
     - Sign-off's clocks check. The clock-pin slew at tt failed release runs 2 to 4 (up to 177.6 ps) and passed in release runs 5 to 7 and 18 to 21 (137.2 ps in release run 20).
   * - T11
     - Trunk halves of up to 2.3 mm into one ``clkinv_16`` input exceed the 1.15 mm of met3 that the bare antenna ratio allows.
     - minor
     - The router repairs antennas on the trunk, and sign-off's antenna check passes on the routed design.
     - Sign-off's antenna check, passed in release runs 3, 5 to 7 and 18 to 21. Its failures in release runs 2 and 4 were on SRAM data nets, not on the trunk.
   * - T12
     - A single inverter added in a repair would flip a branch, and the ``mux2_4`` root adds duty-cycle distortion that the plan does not budget.
     - minor
     - Clock cells are held with dont_touch, and pulse widths are checked by sign-off's slack item.
     - Sign-off's slack check, which includes pulse width and passed in release runs 7 and 21.
   * - U1
     - Heads sized by distance alone (``clkinv_4`` under 1 mm, ``clkinv_8`` under 2 mm) give 1.07 to 1.15 ns of slew at the taps of a full group at 0.94 mm, over the 1.0 ns limit, and make the near gates the latest.
     - serious
     - Each head is the smallest inverter whose estimated load (routed wire at 1.15 times the distance, the group's wire and the taps) keeps the taps near 0.8 ns. Most heads then become ``clkinv_16``. The root inverter takes the farthest heads up to 0.45 pF and a ``clkinv_8`` on the same mux output the rest, and a branch over 0.6 pF gets a plain ``inv_16`` head and a ``buf_16`` repeater halfway along its route.
     - Clock stage report in release runs 18 to 21 (in release run 21 the head takes 0.298 ns into 0.228 pF and its repeater 0.485 ns into 0.411 pF). Sign-off's electrical check failed on slew in release run 18 and passed in release run 21, with its slew items met in release runs 19 and 20. Trunk report, all limits met in release run 21.
   * - U2
     - The 0.55 ns margin at the reach distance leaves out the routed wire's length and resistance and the real root load; with them the latest sink of a gate at 3.5 mm is 3.2 to 3.45 ns.
     - serious
     - The stage table now takes the routed length (1.15 times the distance), ten taps a group and the split root, and gives 3.25 ns at 3.5 mm. The routed trunk is judged by the trunk report, not by the table.
     - Trunk report on the routed design. The latest sink was 3.258, 3.240 and 3.281 ns in release runs 18 to 20 and 3.008 ns in release run 21, with the farthest gate at 3.521 to 3.526 mm. Release run 8 stopped in the ECO, and no trunk report of it is recorded.
   * - U3
     - The reach rule was stated as 3.5 mm while the slew bound allowed 3.97 mm of wire, which holds only for detours under 13%.
     - minor
     - The rule is derived from the taps' slew with the routed length included, and the report checks every gate and clone against it.
     - Trunk report, farthest gate or clone 3.521 mm in release run 18 and 3.526 mm in release runs 19 to 21 (limit 3.6 mm).
   * - U4
     - The pad and trim delays were the cells' own delays at 0.4 to 0.6 ns of input slew. Ahead of CLK a pad sees the tap's sharp edge and also sharpens the gate's input, so each pad adds about 0.2 ns less.
     - serious
     - The ladder is the added delay as measured at the clock stage (0.92, 0.50, 0.34 and 0.19 ns), pads fill a gap only from below, a pad must fit the headroom with 5% more and 0.01 ns, and the trims are taken at the far heads' slew. The ECO measures every pad on the routed design and takes out those that lift a gate over the ceiling, and leaves the taps as the clock stage chose them.
     - ECO balance report in release runs 15 and 18, where the pads measured 0.205, 0.360 and 0.525 ns as routed. Trunk report, balance overshoot met in release run 18 and none in release runs 19 to 21.
   * - U5
     - The skew split (0.25 ns between gates, 0.35 ns within trees) leaves nothing for the 5% derate, about 0.21 ns between two sinks if skew is taken with OCV.
     - minor
     - The project's skew limit is taken on late arrivals at ss as the trunk report measures them, and sign-off's clocks check holds the port-to-register skew with its own derates. The split is kept and the measured skew is recorded.
     - Trunk report, ``core_clk`` skew 0.468, 0.406 and 0.447 ns in release runs 18 to 20 and 0.391 ns in release run 21. Sign-off's clocks check passed in release runs 18 to 21.
   * - U6
     - R01 and R23 are short of met3 tracks by the reviewer's count (148 nets in 117 tracks, 346 in 197), and no channel is named for the far stream bus.
     - serious
     - R23 was widened to 134.4 um and W12 narrowed to 80 um, since its write sides open to opposite bands. The global route closes with no overflow (tightest area 133% near the R23 west mouth) and the router leaves no violation, using met1 and met2 in the channels as well.
     - Route stage. The route-3 builds routed with no overflow and the tightest area at 133 to 140% near R23's west mouth, and release runs 18 to 21 with no overflow and no router violation. From release run 19 the channels are sized by routed demand (R23 151.9 um, W12 111.1 um). The ECO's patch routes left shorts at W12's mouths in release runs 9, 10, 16 and 17. Sign-off's routing and drc checks passed in release runs 18 to 21.
   * - U7
     - Only column B's write sides face the east band in rows 0 and 1. A0 and A3 have their write controls in the column channel, and their read controls face the west band.
     - minor
     - The Floorplan section now says so. Those nets are counted in U6's route.
     - Sign-off's routing check, passed in release runs 18 to 21.
   * - U8
     - The plan did not say how ``scan_clk`` reaches the link tree from the north-east corner.
     - serious
     - Unchanged from release 1.0 (T7): ``clkbuf_16`` repeaters at most 1 mm apart and a delay cell at the link mux, so that the link tree in shift lands near the core tree. The chains stay within one tree each, and the ECO repairs hold in shift mode last.
     - Sign-off's slack check in shift (hold +0.072, +0.091 and +0.158 ns in release runs 19 to 21), sign-off's clocks check (passed in release runs 18 to 21), and the scan shift simulation (CI step ``scan-shift``, release runs 18, 19 and 21).
   * - U9
     - The ``cfg_clk`` waveform (rising with core edges 1, 5, 9, high for one core high phase) was not stated in the reviewed sections.
     - minor
     - It is stated in the plan's Clocks and modes section and in the constraints, which the reviewer did not have.
     - Sign-off's sdc and slack checks, both passed in release runs 20 and 21.
   * - U10
     - The enable-setup budget used the GCLK arrival instead of the CLK pin's and an optimistic clock-to-output; the budget is about 10.1 ns, not 10.7 ns.
     - minor
     - Corrected in the plan. Every enable is timed against its gate's real clock.
     - Gated-flop share report, every enable met in release runs 18 to 21.
   * - U11
     - A pad taken out in the ECO moves its gate by 0.3 ns at ff and can undo hold repairs made around it.
     - serious
     - The ECO repairs setup and hold once more after its balance rounds, twice, and then hold in shift mode.
     - Sign-off's slack check. Hold was met at every corner in both modes in release runs 18 to 21 (+0.158 ns in release run 21).
   * - U12
     - The read path of the far macros (A0 and A3 ``dout1`` through R01 to the packer) has no budget.
     - minor
     - Timed by sign-off at ss with the SRAM's typical-only view, like every macro path.
     - Sign-off's slack check, passed in release runs 20 and 21. It failed release runs 18 and 19 on the AXI read path, not on a macro path.
   * - U13
     - Several statements were loose: the antenna reason pointed to a section that did not give it, macros do have met3 pins, and a 416.54 um macro cannot sit on the row grid at both edges.
     - minor
     - Corrected in the plan. Only the macros' bottom edges are on the row grid.
     - Floorplan check, CI step ``check-floorplan`` and release runs 18, 19 and 21.
   * - U14
     - Three or five streams would need a different outline.
     - minor
     - The count was fixed at four after the first synthesis, and the plan's Stream count section already says that another count needs a floorplan of its own, derived before the outline is frozen.
     - The plan (Stream count), and run synth-1, which kept four streams.
   * - V1
     - Each new gate enable is captured at the gate's latch, about 1.04 ns before the macro pin that the chip select reaches, with 0.49 ns of setup against 0.11 ns and an AND more, so a chip-select path loses about 1.7 ns and a flop enable about 1.3 ns; the plan showed no path against the budget.
     - must fix before RTL
     - The plan's Enable timing gives sign-off's slack of release run 22 for every replaced endpoint. All but the read gates keep over 1.4 ns; the read gates' worst path had 1.30 ns and is judged at the first placement and clock stage, with a wider enable that needs no grant as the fallback.
     - Power trials 1 and 2 (placement and clock stage with the new gates, ``runs/power-trials.rst``), where the read gates met setup at the clock stage; the gated-flop share report of release run 23, which times every gate enable against its gate's propagated clock (read gates +0.568 ns at ss, the least of all); and sign-off's slack check in release run 23.
   * - V2
     - A widened enable is invisible to the main bench for the staged bytes (proved equal), the skid (seen only with the port stalled), the marker entries (seen only with 16 markers held) and the macro ports.
     - serious
     - The marker entries, staged bytes and skid entries keep their load conditions, so a widened enable only adds edges that load nothing; the queue entries lose theirs. The regional terms and the macro port gates are listed as mutants that change nothing at the ports.
     - Sign-off's mutants check, passed in release run 23, and the clock gate bench's bank check (``tests/power``, ``make power-bench``), whose fault copies it catches.
   * - V3
     - About 2,820 of the 4,030 regionally gated flops and all 16 SRAM clock pins leave the regional gates, so a report that traces sinks to the regional gate cell would drop them.
     - serious
     - The plan assigns each new gate to the region whose enable it carries. The trunk report and the gated-flop share take every gate below the root, so no sink is dropped.
     - Trunk report and gated-flop share on release run 23's final design (7,259 flop and macro clock pins, 97.0% of 7,243 core_clk flops gated).
   * - V4
     - The plan gave no clone, tap or head count, and each extra head costs about 0.045 ns on every sink below its root inverter.
     - serious
     - Counted by the placement estimate of power trial 1 before the layout went on: 44 gates in 213 clones on 26 branches, latest sink 3.298 ns against 3.5 ns.
     - Placement estimate of power trials 1 and 2 (``runs/power-trials.rst``), CI step ``trunk-estimate``, and the trunk report of release run 23 (insertion 3.373 ns against 3.5 ns, skew 0.452 ns, gate spread 0.214 ns).
   * - V5
     - About 19.5 mW of the saving rests on the SRAM's typical-only clock-pin energy, and the plan gave no expected result.
     - serious
     - The plan's Expected result gives the saving by kind, marks the SRAM share as an estimate from the macro's only model and names the next banks if the target is missed.
     - Sign-off's power check in release run 23 (100.4 mW, the SRAM clock pins 5.7 mW of it).
   * - V6
     - No check was named for the claim that the ports' function is unchanged.
     - serious
     - The extra bench compares every gated bank at every edge with release 1.2's load conditions over four of the main bench's runs, beside the main bench itself. No formal proof of the units was run.
     - Clock gate bench (``make power-bench``, in CI, passed at commit 9ffa9cd, and an own step of ``make signoff``) and sign-off's bench check.
   * - V7
     - An asynchronous core reset can change a new gate's enable inside its latch window.
     - minor
     - Allowed and stated in the plan: a core reset empties the FIFOs, queues and skid, so nothing clocked then is read before it is written again.
     - Extra bench's core reset check (no new gate passes an edge while the reset is held) and the main bench's ``reset_core`` and ``reset_min`` runs.
   * - V8
     - Several plan statements become false (ports clocked by their region, cfg clear opens all gates, nine gate cells, the names of the new ports).
     - minor
     - Corrected in the plan's SRAMs and Clock gating sections; the new outputs of ``mstb_clocks`` are named in the power plan.
     - The plan and the power plan.
   * - V9
     - The queue entries' marker bits stayed on the regional clock.
     - minor
     - They moved behind their entry's gate.
     - Extra bench's bank check and sign-off's bench check.

Review of the spare cell plan
-----------------------------

The spare cell plan was reviewed before the layout took it, by a reader with
no part in it who got the requirements, the plan, the spare cell plan and the
placement script that carries it out, and who applied the script to release
run 24's placement. The reader confirmed the cell census, the island and
spare counts, the area, the ties and the tie nets' load, sign-off's early
checks on that placement and the equivalence of its netlist to the RTL, and
reported these faults:

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 35 17

   * - ID
     - Fault
     - Severity
     - Resolution
     - Covered by
   * - W1
     - The flow's scan enable tree and its check, the constraint check and the floorplan check's scan item stop on the spares' tied ``SCE`` and ``CLK`` pins.
     - serious
     - The flow's scan enable procedures and the constraint check pass over spare cells by name and count them. The floorplan check counts the spare flops apart from the chains.
     - Placement and clock stages of layout trial S1 (``runs/spares.rst``), and the floorplan check with its bad cases.
   * - W2
     - The keepout test looked at a 30 um square at the island's centre, while the legalized islands spread over about 55 by 15 um, and 10 spares on the test placement lay in a macro margin or the pin band.
     - serious
     - The island starts centred on its register and the test takes an 80 um square. The placement stage checks every spare and tie cell against the keepouts after detailed placement and stops on any fault.
     - Layout trial S1: 600 spare and tie cells clear, every island within 36.2 um of its centre. The floorplan check's spare item and its bad case.
   * - W3
     - A spare clock gate cannot start a new gated bank at the trunk's level in metal alone, since that needs a tap, a mid and leaf inverters and pads.
     - serious
     - The plan gives the spare gate's use as a local gate below a leaf net, for a few flops, and says that a bank at the trunk's level is not a metal-only change.
     - The use trial, which gates a spare flop with the spare gate below a leaf net (``runs/spares.rst``).
   * - W4
     - The mix had no diode and no delay cell, so a metal-only change could mend neither an antenna fault nor a short hold path.
     - serious
     - Each island carries two ``diode_2`` and one ``dlygate4sd3_1``, in place of one NAND and one NOR.
     - The use trial, which wires a diode and the delay cell in.
   * - W5
     - The plan clocked a spare flop from "a leaf clock net below the region's gate (its tap)". The tap is ungated and about 1 ns early, and the mid inverter's net is inverted.
     - serious
     - The plan names the output of a leaf inverter of the neighbours' gate, and says when ``RESET_B`` is tied high.
     - The use trial, whose spare flop takes its register's own leaf net, judged by sign-off's timing.
   * - W6
     - The tie net and the logic spares are ``dont_touch``, which blocks rewiring, and the plan did not say so.
     - minor
     - The plan says that a change clears ``dont_touch`` on the spares it uses and on their tie net. The metal-only ECO stage does so in its rewiring step.
     - The use trial.
   * - W7
     - The checks know spares by name, and a spare that a change has used keeps its name, so it would be passed over or failed as a spare.
     - minor
     - Not done. The own checks still know spares by name and require them tied, so a design with a used spare flop fails the gated share and the trunk report's spare sinks item. A change that uses spares must first teach them to judge a used spare as logic.
     - Open (README).
   * - W8
     - Most of the plan's checks had no implementation when it was read.
     - minor
     - Each check was written with its bad case before the release run.
     - CI and the own steps of ``make signoff``.
   * - W9
     - The test placement added the spares after detailed placement, and its legalization moved 3,243 cells, so its figures were not the flow's.
     - minor
     - The plan's figures come from the placement stage itself.
     - Layout trial S1's placement: core_clk slack +1.320 ns (release run 24: +1.167 ns), utilization 47.3% (47.2%), no global route overflow.
   * - W10
     - The register count took clock gates as registers, which put the clock unit's island on the cfg gate, where the clock stage builds its clones.
     - minor
     - Clock gates are left out of the count. The clock unit's island now stands at the median of its 21 flops.
     - Layout trial S1's placement report.
   * - W11
     - Most of the design's flops are enable flops without a reset, and the mix has no AND, OR, ``a22o`` or XNOR.
     - minor
     - The plan shows how a spare ``sdfrtp_1`` with a ``mux2_2`` stands in for an enable flop, and how the missing functions are built from the spares. The mix is kept.
     - The plan (Kinds).
   * - W12
     - The plan's clock gating section said that the units' gates were the only ones in the netlist.
     - minor
     - Corrected.
     - The plan (Clock gating).
   * - W13
     - Stitching a spare flop into a scan chain needs a ``scan_en`` leaf, a neighbour's output, a new chain list and shift hold, which the plan did not give.
     - minor
     - The plan gives the steps.
     - Not tried: the use trial leaves the spare flops off the chains.

Defects of release 1.4
----------------------

Three defects were filed against the RTL of releases 1.3 and 1.4, each with
its rule, input and cause. The faults found while mending them are listed
with them. No independent reader reviewed these mends.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 35 17

   * - ID
     - Fault
     - Severity
     - Resolution
     - Covered by
   * - X1
     - A core reset cleared the AXI readys at once while the cfg divider passed up to two more ``cfg_clk_out`` edges, so a fabric could count a write or read as accepted that the block never took.
     - serious
     - The reset closes the cfg gate's enable at once. The readys clear two ``core_clk`` edges later, when no cfg edge can follow, so the last edge decides each handshake the same way at the port and inside. A cfg clear held through a core reset is released only by an edge that the gate passes.
     - ``+test=axi``: 64 writes and 64 reads cut by core resets (all 128 fail on the RTL of release 1.4), and in every run no ``cfg_clk_out`` edge during a core reset and no short pulse.
   * - X2
     - The clock stage copied the cfg gate four times. A reset that stops the gate at its enable reaches the copies at slightly different times, so for about 0.1 ns before an edge some cfg registers could take the edge and others not.
     - serious
     - The cfg gate is never copied. A ``clkbuf_16`` beside it drives one ``clkinv_16`` where each copy stood.
     - The trunk report (cfg registers counted in insertion and skew) and the placement estimate.
   * - X3
     - A reset that reaches the single cfg gate inside its latch's setup and hold window can still shorten or delay one edge.
     - minor
     - Left open. The window is 11 to 25 ps at tt and 54 to 60 ps at ss in the cell's Liberty, about 0.2% of resets at a random phase.
     - Not simulated.
   * - X4
     - A link reset cleared the front's word bus, pop and switch strobe at once, under the unpackers, the recovery and the active table, which keep running, so they could take part of a word, a step or a table copy.
     - serious
     - The front reset asserts on the second core edge. The write pointer and the alignment level cross three flops into the core, so a pointer cleared at once on the link side reaches the read side only after the front reset holds it.
     - The reset bench (``make reset-bench``): link resets at 40 phases of the core clock, 19 signals that may change only at core edges (637 misses on the RTL of release 1.4), and its fault copy.
   * - X5
     - The front reset reaches the front's flops through its buffer tree up to 6.8 ns after the edge, so the front and recovery gate enables could sample a need on its way down.
     - minor
     - The front reset holds the front, stream and recovery gates open.
     - The reset arcs report (``make reset-arcs``) on release run 29's layout, where the two enables missed by 0.64 and 0.46 ns, and on release run 37's (``runs/release-37.rst``).
   * - X6
     - The packer took a container's pixel size from the stream's present MSA, so words still in the FIFO after a disable or a new MSA left with the wrong size.
     - serious
     - The line-start marker carries the size in force when the line was packed, and the packer keeps it for the rest of the line.
     - ``+test=disable`` and ``+test=reset_link`` (traffic whose MSA changes the colour depth every frame), and the extra bench's ``+test=frames``.
   * - X7
     - A link reset that clears the write side at once can split the FIFO memory write at that edge. The word can only be popped in the edges before the front reset, and is cleared in the framer before it reaches a stream, unless it completes a pending ACT at word 15.
     - minor
     - Left open, argued only.
     - Not simulated: zero-delay simulation cannot split a write.
   * - X8
     - The front reset reached ``in_pop``'s reset pin about 5 ns after its edge through its buffer tree, and ``in_pop`` runs far to the recovery, which keeps running through a link reset, so the recovery's ``phase``, ``step`` and ``carry`` could take part of a step (1.517 ns past setup at ss with the reset-to-output arcs, release run 37).
     - serious
     - ``in_pop`` takes the front reset as data on its own edge: the pop taken at the edge that asserts the front reset is counted whole, and none follows.
     - The reset arcs report (``make reset-arcs``) on release runs 39 and 43, where no path ends at the recovery; the reset bench (``in_pop`` changes only at core edges).
