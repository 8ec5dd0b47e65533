Release runs 11 to 17, and the trials beside them
=================================================

Seven ``make signoff SIGNOFF_ARGS=--record`` runs from clean clones, each
started after a change aimed at the faults that stopped release runs 9 and
10 (shorts left by the ECO's final repair at W12's west mouth, a gate spread
of 0.282 ns, one head net on met1, cfg_clk_out 0.651 ns after its registers).
None of them reached sign-off. Beside them, placements from release run 12's
netlist, which is the netlist of release run 10 byte for byte, tested each
floorplan change alone. Every figure below is read from the runs' own
reports in their build folders; none of those folders is committed.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - change
     - placement (core_clk, cfg_clk WNS; estimate overflow)
     - where it stopped
   * - release 11
     - 62288b7
     - W12's soft blockage 80 um into the west band; 10 um hard keepouts
       across the inner channels' west mouths; ECO spread rule; the cfg gate
       keeps the group nearest cfg_clk_out
     - +1.724 ns, -0.175 ns; 1,737 gcell edges over, tightest 206 % at
       (979.8, 952.2) um
     - clock stage: no net ``core_rst_sync_n`` (placement's repair had
       rebuffered the reset path and taken out the inverter that drove it)
   * - release 12
     - 9dca4c4
     - as release 11, and the two reset drivers held through placement
     - +1.791 ns, +0.183 ns; 905 over, tightest 226 % at (966.0, 952.2) um
     - route stage: global route ended with 1,303 gcell edges over
       (GRT-0116), tightest 189 % at (966.0, 952.2) um; four head nets lost
       their rule
   * - release 13
     - 8c600ee
     - floorplan of release 10 again; reset drivers held; cfg group choice;
       the ECO's own mouth keepouts
     - -0.430 ns, -1.429 ns; 1,948 over, tightest 251 % at (966.0, 952.2) um
     - route stage: global route ended with 2,117 over, tightest 200 % at
       (966.0, 1614.6) um
   * - release 14
     - bcf1cb8
     - flow of release 10 up to the ECO (reset drivers and cfg group choice
       taken back); the ECO re-routes clock nets on met1
     - +1.618 ns, +0.246 ns; no overflow (the placement of release run 10)
     - stopped by hand in the route stage, so that the run after it carried
       the ECO's spread rule as rewritten in d4a1885

Release run 15 (commit d4a1885) is release run 14 with the spread rule as
rewritten: the ECO's pads chosen by their delays as routed, gates more than
0.03 ns past the latest natural gate losing their last pad. Its placement,
clock stage and routed design repeat release run 10's exactly (routed setup
-0.074 ns, hold +0.011 ns at ff, no router violation). In the ECO:

- the clock-layer step routed ``clock_trunk_head4_out`` again (410 um of
  met1 and met2 before), and the natural latest sink fell from 3.374 ns to
  3.253 ns with it;
- the pads measured 0.205 ns (clkbuf_2, median of 115), 0.360 ns and
  0.525 ns as routed, against 0.19, 0.34 and 0.50 ns in the ladder;
- two balance rounds brought the gate arrivals from 1.804 to 2.413 ns down
  to 2.102 to 2.320 ns (0.218 ns), and the third found nothing to change;
- the first final repair (slew, setup from -0.104 ns, 180 hold buffers)
  changed 157 nets; its patch left 5 and then 2 markers, and the pass that
  also routed afresh the 119 nets of the cells beside them cleared them;
- setup then read -0.086 ns (the AXI read path into ``u_config``), and the
  second final repair inserted 512 buffers for it, changed 518 nets and
  left 53 markers in its first patch pass. The run was stopped there.

The AXI read path's miss comes from cfg_clk_out, which the AXI inputs are
timed from: on this routed design the port is reached 0.89 ns after the
cfg registers of that path (the port's ``buf_1`` takes 0.57 ns and the
driver's ``clkbuf_8`` into 560 um of wire 0.51 ns at ss). Commit b7aa954
upsizes both in the ECO's first repair.

Release run 16 (commit b7aa954) adds the forwarded clock's upsizing to the
ECO's first repair. A trial of the same commit on release run 15's routed
design ran ahead of it with the same thread count, and release run 16
repeated it step for step until it was stopped in the second final repair:

- the balance ended as in release run 15 (2.102 to 2.320 ns, natural latest
  sink 3.253 ns);
- with the port's driver a ``clkbuf_16`` and its buffer a ``clkbuf_4``,
  setup before the final repairs read +0.199 ns at ss instead of -0.104 ns;
- the first final repair (147 nets) patched clean, and left setup at
  +0.056 ns and hold at +0.101 ns at ff;
- the second final repair (48 slew and 9 capacitance repairs, 19 cells
  resized for setup, 75 nets) left 23 markers in its first patch pass, all
  shorts and spacing faults within 4 um of a macro corner at W12's mouths
  (x = 957 to 961 um at y = 974 to 983 and 1057 to 1061 um, and one at
  x = 2387 um, y = 980 um), reported by the router as more nets than tracks.
  Routing afresh the nets beside them gave 9, then 16 markers, and the trial
  ended with 14 faults that extraction refused.

Commit ff2633c halved the global router's capacity in the gcells round each
corner of the channel mouths for the ECO's reroutes. In a trial of it on
the same routed design, the incremental global route of the first final
repair found 861 gcell edges over and rerouted the nets round them, and the
first patch pass left 5 shorts at the north-west corner of stream 3's macro
A, where the trial without it had patched clean. Release run 17 (commit
ff2633c) was stopped in its ECO for that reason, and commit fd15d24 takes
the change back. Commit 3eaa580 instead routes afresh, on the second and
third patch passes, every net whose wire passes within 3 um of a marker.

The gcell named in every failing run lies over the north-west corner of
stream 3's macro A (row 1, R180), at the south side of W12's west mouth.

Placement trials
----------------

Floorplan and placement only, each from the same netlist, with the estimate
that the placement stage writes:

.. list-table::
   :header-rows: 1

   * - trial
     - floorplan and placement
     - estimate overflow
     - tightest area
   * - E0
     - d53187c (release run 10's flow)
     - 0, WNS +1.618 ns: release run 10's placement, repeated exactly
     - 
   * - E1
     - E0 with the mouth keepouts only
     - 1,017
     - 201 % at (966.0, 952.2) um
   * - E2
     - E0 with W12's blockage extended only
     - 810
     - 151 % at (1062.6, 1600.8) um
   * - E7
     - E0 with the macro columns on gcell edges and each row moved by whole
       rows until its top edge stands at most 1.6 um into its gcell (row 1
       down 5.44 um, so that W12 is 86.66 um wide; row 0 down 5.44 um)
     - 1,061
     - 148 % at (966.0, 1048.8) um
   * - E8
     - E7 with the reset drivers held
     - stopped: ``core_rst_sync_n`` was gone before the placement's repairs
     - 

The trials show that the estimate of release run 10's floorplan is not
robust: three small changes that each aimed at W12's west mouth, and one
that touched only two reset drivers, each gave 800 to 1,950 gcell edges
over, while the unchanged flow repeats its clean placement exactly. Release
run 10's routed design is therefore the base of the next release runs, and
the ECO carries the fixes. The congestion reports of E7 put the excess
along the whole of W12 (x = 900 to 2,400 um) and in the west third of R23,
horizontal in every case: the channels that carry the buses between the
west band and streams 0 and 3 in the east band. A floorplan with more
horizontal room there is not yet found; this stays open.

Trials on release run 10's routed design
----------------------------------------

``clock layers``: the ECO's first step, run alone on release run 10's
routed database with four threads. Three clock nets ran more than 20 um of
met1 and met2 a pin. Routed again with the clock layers held, the head of
stream 2's western group (``clock_trunk_head4_out``) went from 410 um to
118 um, within the trunk report's 240 um for its eight pins; a gate's
inverter net stayed at 176 um for 6 pins (within 180 um); the scan clock's
third branch went from 392 um to 904 um, since the scan clock is no clock
in the functional mode in which the router runs. The step now leaves the
scan clock's nets alone.

``spread rule of 8c600ee``: the ECO of commit 8c600ee (gates within 0.21 ns
of the latest natural gate left alone, pads by the clock stage's ladder,
keepouts across the channel mouths, nets beside a stuck marker routed
afresh), run on release run 10's routed design. Its second balance round
ended at 2.154 to 2.440 ns (0.286 ns): pads undershot by up to 0.21 ns and
carried other gates 0.06 ns late. Its fourth round ran the balanced repair
(185 nets), whose patch passes left 4, 3, 10 and 6 markers; extraction
refused the result. Routing afresh the nets of the cells beside a marker
did not converge there, while in release run 15 it cleared its markers.
