Release runs 29 to 38
=====================

These runs built release 1.5's RTL mends; run 37 was signed off as its first
candidate. Release 1.5 is release run 43 (``runs/release-43.rst``), which
closes the reset-arc path that run 37 left open; the placement estimate's
miss stays open there.

Each run is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone with the
lock copied in (its limits now plan 36,000 cells), at 8 threads, on a machine
shared with other runs and CI. A run that stopped left its build folder for
the next change to be tried on. The layout took about 25 minutes from
synthesis to the final database, sign-off about 35 and the own steps about 10.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what changed before it
     - where it ended
   * - 29
     - c91d1b7
     - the three RTL mends, the trunk report counting the cfg registers, one cfg gate driven by four ``clkinv_16`` beside it
     - SIGNOFF PASS (setup +0.504 ns, hold +0.174 ns, 100.63 mW); own steps failed: trunk report (insertion 3.641 ns at a cfg register, skew 0.719 ns, balance overshoot 0.045 ns), placement estimate (3.668 ns), check-views (container_ready setup 1.2 ps optimistic); reset arcs report: front and recovery enables 0.64 and 0.46 ns past setup
   * - 30
     - 55ea622
     - the cfg gate at its leaves' median with a ``clkbuf_16`` feeding a group inverter in place of each former copy
     - stopped in routing for the enable change below
   * - 31
     - 9385d8e
     - the front reset holds the front, stream and recovery gates open
     - stopped in the ECO stage: 21 shorts at the west mouth of column A after 16 patch passes, extraction refused the layout
   * - 32
     - 0b69ebf
     - balanced repair's hold margin 0.1 ns
     - SIGNOFF FAIL on electrical (five pins on the inverted ``scan_mode`` over 1 ns, worst 1.347 ns); trunk report gate spread 0.328 ns
   * - 33
     - ad77da9
     - SRAM pins of a gate lowered in a round wait for the next round
     - stopped after the slow-corner stage: the same ``scan_mode`` nets at 1.25 ns by openroad on its parasitics
   * - 34
     - e097013
     - core reset in scan mode at the end of ``+test=link_stop``
     - stopped in layout for the same reason
   * - 35
     - 27d48c4
     - slew and load judged and repaired with the scan ports free
     - stopped in layout for the views change below
   * - 36
     - a7a7b7f
     - the views' setup tables follow openroad's figures
     - stopped in the slow-corner stage: one met2 short at the south-west corner of stream 2's A macro through all 16 patch passes
   * - 37
     - e4a871f
     - a closing patch pass
     - first candidate of release 1.5: stopped once in sign-off for run 38 and resumed, its layout as it stood; SIGNOFF PASS (29 checks), every own step but the placement estimate against the routed trunk
   * - 38
     - d87e4c2
     - the word bus, ``rot_valid``, ``rot_switch`` and ``in_pop`` take the front reset as data
     - stopped in the slow-corner stage: its placement moved (229 gate clones on 30 branches against 209 on 27), the placement estimate put the insertion at 3.633 ns, the root split's inv_12 drove 0.598 pF and the trunk heads read 1.03 ns of slew, and setup stayed at -0.198 ns with the sign-off allowances through four rounds; the change was taken back

Causes and fixes
----------------

The cfg gate. A core reset now stops the cfg gate at its enable at once.
With the gate copied four times the copies would see that stop at slightly
different times, so the clock stage builds it once. Run 29 put four
``clkinv_16`` beside the single gate and its 24 leaf groups 0.3 mm away,
and its latest cfg register came at 3.641 ns, over the 3.5 ns limit now that
the trunk report counts it. From run 30 the gate stands at the median of
its leaves and a ``clkbuf_16`` beside it drives one ``clkinv_16`` where each
former copy stood: the clock stage then put its latest sink at 3.253 ns.

The ECO's balanced repair. On this RTL's placement the balance needed a
fourth round, so the repair before the last round ran in a release run for
the first time. Its 0.2 ns hold margin found 1,112 endpoints under it at the
fast corner (worst +0.074 ns) and inserted 2,034 hold buffers, and the patch
route kept 20 to 51 markers at the west mouth of column A, between stream
3's and stream 2's A macros (run 31). With 0.1 ns it inserted 197.

The balance itself. In the first round g_stream[3]'s read gate lost its
0.5 ns pad ahead of CLK while its SRAM pin took a delay cell toward the
gate's middle as read before the change, which then left 0.079 ns under the
ceiling, too little for the smallest pad: the gate stayed 0.33 ns early and
the trunk report's gate spread read 0.328 ns (run 32). A pin now waits a
round when its gate was lowered; run 33's last round read 2.191 to 2.396 ns.

Slew on the scan cone. ``scan_mode`` and ``scan_en`` are under case analysis
in both modes, and the layout tool's timer then gives their cone no slew.
Sign-off judges every net: in run 32 a chain of repair buffers carrying the
inverted ``scan_mode`` 1.8 mm west to the cfg reset's bypass mux read 1.347
ns at ``load_slew57554/A`` (a ``buf_2`` into 690 um, 384 um of it on met1),
where the stage had read 0.12 ns. The slow-corner stage now judges and
repairs slew and load with the two ports free; run 36's stage found 31 pins
over in its first round and none after.

The closing patch pass. The repair of those pins put new cells near the
west mouth of column A, and run 36's slow-corner patch kept one met2 short
at the south-west corner of stream 2's A macro from pass 8 to the last. A
patch that keeps markers through its sixteen passes now routes their nets
afresh once more and runs the detailed router to iteration 20: on run 36's
database that pass ended with no marker, and run 37's stage did the
same.

The views. Run 29's ``make check-views`` found the raw model's
``container_ready`` setup constraint 1.2 ps under the routed design's
(2.5695 against 2.5707 ns). The finishing script now shifts the setup
tables to openroad's figure as it already did the hold tables; on run 29's
raw model the largest shift is 1.2 ps, and the check then passed there.

The reset arcs. The timer leaves the flops' reset-to-output arcs out, so
the paths that the synchronized front reset starts through the flops it
clears are never timed. ``make reset-arcs`` reports them. On run 29's layout
the front and recovery enable registers took their needs 0.64 and 0.46 ns
past setup, so the front reset now holds those gates open. On run 37's the
recovery's phase registers took ``in_pop`` up to 1.517 ns past setup: the
front reset reaches the front's flops about 7 ns after its edge through its
buffer tree. Run 38 made the registers that feed the units a link reset
leaves running (the word bus, ``rot_valid``, ``rot_switch`` and ``in_pop``)
take the front reset as data, and its placement moved as the table says.
With no time left to close that placement, the change was taken back and
run 37's layout keeps this path open; release run 43 closes it with ``in_pop``
alone taking the front reset as data (``runs/release-43.rst``).

Release run 37
--------------

Commit e4a871f, started from a clean clone at 03:49 and laid out to its
views by 04:17; its sign-off was stopped at 04:27 to give run 38 the machine,
and ``make signoff SIGNOFF_ARGS=--record`` was started again at 04:47 in the
same build folder, where every stage up to the views stood and was kept. The
sign-off ran whole after that.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 1066 s
   PASS  slack        42 of 42 items passed, 1067 s
   PASS  mutants      2 of 2 items passed, 1467 s
   PASS  lvs          10 of 10 items passed, 1567 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS mstb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release run 28 (1.4)
     - release run 37 (1.5)
   * - workload power at tt
     - 100.79 mW
     - 100.43 mW
   * - setup at ss, hold
     - +0.087 ns, +0.096 ns
     - +0.310 ns, +0.087 ns
   * - IR drop
     - 0.43%
     - 0.42%
   * - synthesized cells (size check, at most 54,000 of 36,000 planned)
     - 37,025
     - 37,400 (8,405 registers)
   * - placed cells, utilization
     - 51,121, 47.9%
     - 50,868, 48.0%
   * - mutants, both benches (limits 85% / 70%)
     - 93.3% / 90.0%
     - 93.3% / 85.0%
   * - lines and branches, main bench
     - 99.7%, 98.1%
     - 99.7%, 98.8%

Survivors: 12 (``core_hold`` for the stream gates), 96 (``act_count`` never
reset, proved equivalent in runs 26 and 28, undecided here in the proof's
time), 97 and 98, each argued in the README.

Stages: the ECO's balanced repair found 16 endpoints under its 0.1 ns hold
margin and inserted 197 buffers; the balance ended at gate arrivals 2.191 to
2.396 ns; the slow-corner stage found 31 pins over the slew limit with the
scan ports free in its first round and none after, and its first patch took
the closing pass (0 markers after 16 passes that left 1 or 2).

Trunk report at ss (7,620 flop and macro clock pins, 268 of them cfg
registers):

.. code-block:: text

   gate arrival spread         0.214 ns  met (limit 0.25)
   core_clk insertion          3.329 ns  met (limit 3.5) (7620 flop and macro clock pins, 268 of them cfg registers)
   core_clk skew               0.440 ns  met (limit 0.6) (7620 flop and macro clock pins, 268 of them cfg registers)
     latest cfg   3.329 ns at u_config.axi_rdata\[14\]$_DFFE_PP0P_/CLK
   link_clk insertion          1.991 ns  met (limit 3.0) (801 clock pins)
   cfg_clk_out at its port     3.040 ns, mean cfg register   3.289 ns, difference  -0.249 ns
   PASS: 0 of 10 limits missed

The placement estimate against the routed trunk failed on one gate:

.. code-block:: text

   core_clk insertion        3.441 ns  routed  3.329 ns   +3.4%
   FAIL routed: estimate beyond 10% of the routed report: g_stream[0].u_unpacker.u_queue.g_entry[3].u_gate.u_cell clk +11.4%

The ECO's balance took that gate's pad out, so it arrives earlier than the
clock stage planned. The miss stands in ``signoff/pending``; the estimate
was not refitted.

Own steps on the final design:

.. code-block:: text

   PASS signoff-run
   PASS power-breakdown
   PASS trunk-report
   FAIL trunk-estimate-routed
   PASS gated-share          gated share 97.0 % (7116 of 7336 core_clk flops), target 85 %
   PASS clock-stages
   PASS clock-reports-bad
   PASS check-views          PASS chip: 24 figures at ss, tt, ff within 20 ps of the routed design, none optimistic
   PASS check-views-bad
   PASS signoff-scan
   PASS signoff-fourstate
   PASS check-floorplan
   PASS power-bench
   PASS power-bench-fault
   PASS idle-power           61.18 mW

Reset arcs report (``make reset-arcs``) at ss, endpoints under setup:

.. code-block:: text

   from u_clocks.u_front_reset.stable*
       -3.795 ns  u_config.axi_rdata[0]$_DFFE_PP0P_/D
       -3.794 ns  u_ingress.g_pointer_sync[1].u_read_to_link.meta$_DFF_PN0_/D
       -1.548 ns  u_clocks.recovery_enable$_DFF_P_/D
       -1.517 ns  u_recovery.g_stream[0].phase[15]$_DFFE_PN0P_/D
   from u_clocks.core_hold_stable*
       -6.072 ns  axi_wready

Of these, 77 end at the recovery's ``phase``, ``step`` and ``carry``
registers, through ``in_pop``'s reset pin, and stay open (README, Open). The
others end where no edge follows (the readys after ``core_hold``), in reset
(the link-side synchronizers), at an input the reset holds high (the gate
enables), or at registers read only with a valid that the reset clears.

CI (``make ci``, 19 steps) passed on a clean clone at e4a871f with an empty
HOME in about 11 minutes. CI at d87e4c2 (run 38's commit) failed its
placement estimate (insertion 3.633 ns), as run 38's layout did.

