Release runs 39 to 43: release 1.5
==================================

Release run 37 (``runs/release-37.rst``) signed off the three RTL mends of
release 1.5 but left two items open: the path from the front reset through
``in_pop``'s reset pin into the recovery, 1.517 ns past setup at ss with the
reset-to-output arcs, and one gate of the placement estimate 11.4% late
against the routed trunk. Runs 39 to 43 close the first and make three
attempts at the second. Each is ``make signoff SIGNOFF_ARGS=--record`` from
a clean clone with the lock copied in, at 8 threads. Before or beside each,
a layout trial in a scratch clone ran the same content to the views and the
own clock reports; at a fixed thread count a trial and the release run that
follows it give the same layout (for run 43 the balance report's rounds and
the slow-corner stage's rounds were compared, and the trunk report's
figures). The layout took about 22 minutes from synthesis to the views,
sign-off about 30 and the own steps about 15.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what changed before it
     - where it ended
   * - 39
     - 3655287
     - ``in_pop`` takes the front reset as data (3e33c20); a late gate keeps its pad up to the late allowance and a 5 ps tolerance
     - SIGNOFF FAIL on clocks: ``u_framer.st_far_resync``'s clock pin read 150.25 ps at tt against 150 ps (1 of 8,405 pins, both modes); the other judged checks passed, DRC was stopped. Its layout trial: trunk report 10 of 10 limits, placement estimate within 10% on every gate (worst 9.8%), no reset arc into the recovery, floorplan check failed (the clock unit's two spare flops 200 um from their island)
   * - 40
     - 0eeadd3
     - islands of a unit without a region stand clear of every region; a slow leaf grows a size at a time
     - stopped in sign-off: its layout trial read 0.604 ns of ``core_clk`` skew (limit 0.6) and put eight gates of the placement estimate 11.2 to 13.9% late
   * - 41
     - 9b36a50
     - the balance's local aim counts the cfg gate's middle; a late gate's pad steps down the ladder
     - stopped in synthesis for the change below
   * - 42
     - 28b30f3
     - the late allowance is what the gate spread leaves (bounded by a pad's removal)
     - stopped in synthesis: its trial's balance read an allowance of 0.048 ns, which still took the clkbuf_2 of two gates 0.053 and 0.057 ns late
   * - 43
     - 8538667
     - the late allowance counts the earliest gate alone
     - release 1.5: SIGNOFF PASS (29 checks; setup +0.365 ns, hold +0.086 ns, 99.56 mW); every own step but the placement estimate against the routed trunk (eight gates 11.2 to 13.8% late)

Causes and fixes
----------------

The path into the recovery. On run 37's layout the front reset's buffer
tree reached ``in_pop``'s reset pin 5.5 ns after the core edge (a
``mux2_4``, three ``buf_8`` repeaters and five levels), and ``in_pop``'s
wire to the recovery took eight repair inverters, so the phase registers
took a late clear 1.517 ns past setup at ss. ``in_pop`` now takes the front
reset as data on its own edge (3e33c20): the pop taken at the edge that
asserts the front reset is counted whole on the next edge, and none follows.
No path of the reset arcs report ends at the recovery on run 39's or run
43's layout. The bench, the reset bench (``in_pop`` 1,662 changes, none off
a core edge), its fault copy, four-state and the extra bench passed on the
change; sign-off's mutants item read 93.3% / 85.0% on it, as on run 37.

The clock pin slew. Run 39's sign-off read 150.25 ps at tt on the eight
sinks of the front gate's clone 16, leaf 35. The ECO had found that leaf, a
``clkinv_4``, at 0.426 ns at ss and made it a ``clkinv_8``, which read
0.235 ns at that stage (under the 0.24 ns limit) and 0.257 ns on the final
design. The leaf sizing now repeats while a leaf reads over the limit
(0eeadd3), which would not have changed this leaf; run 43's final design
reads at most 121.3 ps at tt on the views' parasitics (openroad), where
run 39's read 141.5 ps for sign-off's 150.25. The limit keeps no margin for
what the later stages add (README, known weaknesses).

The spare islands. The clock unit has no placement region. On run 39's
placement its island's centre, the ``u_clocks`` register nearest the median
of its registers, fell in the 10 um gap between the config and stream 1
regions; the legalizer keeps a cell out of every region but its own
group's, so the small cells stayed in the gap and the two scan flops, wider
than it, went 200 um south, and the floorplan check refused them (CI at
3cee118 failed on it too). The islands of a unit without a region now keep
their 80 um footprint clear of every region and inside the die, and take the
clear point nearest the median on a 10 um grid where no register allows it
(05bf4fa): the clock unit's island stands at 699.7, 1582.6 um and the
farthest spare is 30.6 um from its island's centre.

The skew. On run 40's layout the trunk report read 0.604 ns of ``core_clk``
skew against 0.6 ns, from ``recovery_enable`` (2.741 ns) to a cfg register
(3.346 ns). The balance lifts short trees toward 0.3 ns below the latest
middle, but took that middle from the gates other than the cfg gate, whose
middle stood at 3.252 ns against 3.125 ns. The aim now counts the cfg
gate's middle (92fe0ec): 2.952 ns against 2.825 ns, and the skew read 0.530
ns.

The placement estimate. The estimate predicts each gate's clock arrival
from the placement, with the clock stage's pads, and is not refitted. Against
the routed trunk it reads on average 4.5% (run 39), 4.6% (run 37) and 6.4%
(run 43) late, while the balance's window for gate arrivals is 0.22 ns wide,
about 10% of an arrival. A gate that the balance leaves low in the window
therefore misses. Three attempts at the balance's side:

1. The late rule with the ceiling's 5 ps tolerance (3655287). On run 39's
   placement four pads came out and every gate stood within 10% (worst
   9.8%); on run 40's placement, which run 43 shares, eight gates missed.
2. A late gate's pad steps down the ladder before it comes out (9b36a50):
   on run 43's placement 30 pads stepped down, but the gates then stood
   0.1 ns under the latest natural gate, and the estimate still read them
   11.2 to 11.6% late.
3. The late allowance is what the spread leaves over the earliest gate
   (28b30f3, 8538667): 0.056 ns in run 43's first round, but 0.03 to 0.036
   ns in the later rounds, where gates lowered in the first round stood
   early until padded again, so the four gates late on one ``clkbuf_2``
   lost it there.

The eight gates of run 43 stay 11.2 to 13.8% late against 10%, with the
insertion within 0.9%; the item stands in ``signoff/pending`` with this
cause. The best figure, every gate within 10%, came on run 39's layout.

Release run 43
--------------

Commit 8538667, started from a clean clone at 08:24, laid out to its views
by 08:46; sign-off ended at 09:17 and the own steps at 09:35.

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 1061 s
   PASS  slack        42 of 42 items passed, 901 s
   PASS  mutants      2 of 2 items passed, 1357 s
   PASS  drc          3 of 3 items passed, 1812 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS mstb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release run 37
     - release run 43 (1.5)
   * - workload power at tt
     - 100.43 mW
     - 99.56 mW
   * - setup at ss, hold
     - +0.310 ns, +0.087 ns
     - +0.365 ns, +0.086 ns
   * - IR drop
     - 0.42%
     - 0.42%
   * - synthesized cells (size check, at most 54,000 of 36,000 planned)
     - 37,400
     - 37,119
   * - placed cells, utilization
     - 50,868, 48.0%
     - 51,668, 48.0%
   * - mutants, main bench (limits 85% / 70%)
     - 93.3% / 85.0%
     - 93.3% / 90.0%
   * - lines and branches, main bench
     - 99.7%, 98.8%
     - 99.7%, 98.8%
   * - idle power (every stream disabled, link running)
     - 61.18 mW
     - 60.68 mW

Survivors: 12 (``core_hold`` for the stream gates), 97 and 98, each argued in
the README; 96 (``act_count`` never reset) did not survive this run.

Trunk report at ss (7,620 flop and macro clock pins, 268 of them cfg
registers):

.. code-block:: text

   gate arrival spread         0.233 ns  met (limit 0.25)
   core_clk insertion          3.345 ns  met (limit 3.5) (7620 flop and macro clock pins, 268 of them cfg registers)
   core_clk skew               0.530 ns  met (limit 0.6) (7620 flop and macro clock pins, 268 of them cfg registers)
     earliest     2.816 ns at g_stream\[0\].u_fifo.u_ram.u_sram_b/clk0
     latest       3.345 ns at u_config.pending_table\[156\]$_DFFE_PP_/CLK
   link_clk insertion          1.534 ns  met (limit 3.0) (801 clock pins)
   cfg_clk_out at its port     3.059 ns, mean cfg register   3.302 ns, difference  -0.243 ns
   PASS: 0 of 10 limits missed

The placement estimate against the routed trunk:

.. code-block:: text

   core_clk insertion        3.376 ns  routed  3.345 ns   +0.9%
   FAIL routed: estimate beyond 10% of the routed report: g_stream[0].u_fifo.u_marker_gate.u_cell clk +11.6%, g_stream[1].u_fifo.u_ram.u_read_gate.u_cell clk +12.8%, g_stream[2].u_fifo.u_ram.u_read_gate.u_cell clk +13.4%, g_stream[2].u_fifo.u_ram.u_write_gate.u_cell clk +11.6%, g_stream[3].u_unpacker.u_queue.g_entry[0].u_gate.u_cell clk +11.4%, g_stream[3].u_unpacker.u_queue.g_entry[1].u_gate.u_cell clk +11.2%, g_stream[3].u_unpacker.u_queue.g_entry[2].u_gate.u_cell clk +11.2%, u_clocks.g_stream_gate[3].u_gate.u_cell clk +13.8%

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
   PASS check-floorplan      farthest spare 30.6 um from its island's centre
   PASS power-bench
   PASS power-bench-fault
   PASS idle-power           60.68 mW

Reset arcs report (``make reset-arcs``) at ss: endpoints under setup by
group.

.. code-block:: text

   from u_clocks.u_front_reset.stable*
        4  u_ingress.g_pointer_sync[*].u_read_to_link.meta   worst -3.401 ns
       23  u_ingress.in_data[*]
        3  u_ingress.in_k[*]
        3  u_config.axi_rdata[*]
        2  u_clocks.stream_gate_enable[*]
        1  u_clocks.recovery_enable
   from u_clocks.core_hold_stable*
        3  axi_wready, axi_awready, axi_arready

None ends at the recovery. The others end where no edge follows (the
readys after ``core_hold``), in the link-side synchronizers (in reset with
the link side), at inputs the front reset holds high (the gate enables), at
the AXI read data (a status read in the cycle of a reset, each bit old or
new), or at the ingress data registers, read only with ``in_pop``, which
the front reset clears on the edge.

CI (``make ci``, 19 steps) passed on a clean clone at 8538667 with an empty
HOME in about 11 minutes while release run 43 shared the machine. A CI run
at 3cee118 had failed its floorplan check on the clock unit's spare flops;
its function step failed too, because a second CI run had been started in
the same folder by mistake.
