Runs
====

One row per run that decided something. ``signoff.csv`` beside this file is
written by the sign-off command's ``--record`` option (``make signoff
SIGNOFF_ARGS=--record``) and holds the figures of the latest release run,
release run 43 (release 1.5); ``signoff-release-37.csv`` holds those of
release run 37, an earlier candidate of 1.5, ``signoff-release-28.csv`` those of
release run 28, release 1.4, ``signoff-release-24.csv`` those of
release run 24, release 1.3, ``signoff-release-22.csv`` those of release run 22, release 1.2, for
both configurations (``mstb`` and ``mstb_eco1``),
``signoff-release-21.csv`` those of release run 21, release 1.1, and
``signoff-release-7.csv`` those of release run 7, release 1.0. Slacks are core_clk setup at
ss_100C_1v60 in func mode unless noted. Placement runs have ideal clocks and
no hold repair, so their hold column is empty.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area
     - record
   * - synth-1
     - 404b934
     - synthesis
     - -2.85 (estimate before repair)
     - -2694
     -
     -
     -
     - 38,238 cells, 0.405 mm2 of cells
     - `synth-1.rst`
   * - place-1
     - 2c4550d
     - placement
     - +1.298
     - 0
     -
     - 0 edges
     -
     - 47.1% utilization
     - `place-1.rst`
   * - place-2
     - 47f726f
     - placement
     - +1.576
     - 0
     -
     - 0 edges
     -
     - 47.2% utilization, 38,306 cells at synthesis
     - `place-1.rst`
   * - route-1
     - 47f726f
     - final (GDS)
     - -2.778
     - -162.9
     - +0.663 ss, +0.195 ff
     - 0
     - 0 router
     - 47.4% utilization
     - `route-1.rst`
   * - signoff-1
     - route-1 database
     - whole sign-off
     - -5.245
     - 
     - -0.055 (shift)
     - 0
     - 0 (KLayout deck)
     - 544,764 um2 of cells
     - `signoff-1.rst`
   * - release-1
     - bc077d6
     - final (GDS), sign-off stopped
     - -4.034
     - -99.5
     - +0.346 ss, -0.004 ff
     - 0
     - 0 router
     - 47.1% utilization
     - `release-1.rst`
   * - release-2
     - f95cb0e
     - whole sign-off
     - +0.250
     - 0
     - +0.720 ss, +0.200 ff
     - 0
     - 0 (KLayout deck)
     - 47.2% utilization
     - `release-2.rst`
   * - release-3
     - 0101aa3
     - whole sign-off, recorded
     - +0.336
     - 0
     - +0.023 ff; -0.112 in shift mode
     - 0
     - 0 (KLayout deck)
     - 553,640 um2 of cells, 47.6% utilization
     - `release-3.rst`
   * - release-4
     - 935c1f9
     - whole sign-off, recorded
     - +0.604
     - 0
     - +0.032 ff; +0.095 in shift mode
     - 0
     - 0 (KLayout deck)
     - 554,260 um2 of cells, 47.6% utilization
     - `release-4.rst`
   * - clock-1
     - 615b53e
     - stage table of release run 4's clock
     - +0.604
     - 0
     - +0.032 ff
     - 0
     - 0
     - insertion 5.634 ns
     - `clock-1.rst`
   * - clock-2
     - working tree after 4cf1f7a
     - route (clone-driven leaves)
     - -0.060
     - -0.134
     - -0.313 ss
     - 0
     - 0 router
     - insertion 5.393 ns before balance
     - `clock-2.rst`
   * - clock-3
     - 7dd2190
     - ECO (inverter trunk, clones, leaves)
     - -0.005
     - -0.018
     - +0.101 ff
     - 0
     - 0 router
     - insertion 4.116 ns
     - `clock-3.rst`
   * - release-5
     - f95f727
     - whole sign-off, recorded
     - +0.128
     - 0
     - +0.087 ff
     - 0
     - 0 (KLayout deck)
     - 562,160 um2 of cells
     - `release-5.rst`
   * - release-6
     - 7e61b95
     - whole sign-off, recorded
     - +0.128
     - 0
     - +0.087 ff
     - 0
     - 0 (KLayout deck)
     - 562,160 um2 of cells
     - `release-6.rst`
   * - route-2 (so5)
     - dc3336a, release run 6's route
     - ECO, sign-off subset
     - +0.135
     - 0
     - +0.087
     - 0
     - 0 router
     - 11 slew pins
     - `route-2.rst`
   * - route-2 (so11)
     - 35ae9c9
     - final (GDS), sign-off subset
     - +0.666
     - 0
     - +0.101
     - 0
     - 0 router
     - 0 slew pins, insertion 4.412 ns
     - `route-2.rst`
   * - release-7
     - 995499b
     - whole sign-off, recorded (release 1.0)
     - +0.666
     - 0
     - +0.101 ff
     - 0
     - 0 (KLayout deck)
     - 570,198 um2 of cells
     - `release-7.rst`
   * - route-3 (W12 at 80 and 134.4 um)
     - fbf9be1
     - global route, routing
     - 
     - 
     - 
     - 0
     - 0 router
     - met4 570,865 and 571,841 on the tracks
     - `route-3.rst`
   * - clock-4, build B
     - working tree after 1e302db
     - ECO
     - -0.120
     - 
     - 
     - 0
     - 0 router
     - natural latest sink 3.242 ns routed
     - `clock-4.rst`
   * - clock-4, build F
     - working tree after 6fb0d50
     - ECO (stopped, 56 shorts)
     - -0.242
     - 
     - 
     - 0
     - 56 router
     - natural latest sink 2.975 ns routed
     - `clock-4.rst`
   * - release-8
     - 412241d
     - ECO (stopped, li1 faults)
     - -0.810 routed
     - -40.2 routed
     - +0.607 routed
     - 0
     - 26 router
     - no sign-off
     - `clock-4.rst`
   * - clock-4, build G
     - working tree after 412241d
     - ECO
     - -0.272
     - 
     - 
     - 0
     - 0 router
     - natural latest sink 3.664 ns routed, a head 1,228 um on met1
     - `clock-4.rst`
   * - clock-4, build H
     - working tree after 412241d
     - ECO (stopped in its final repair)
     - -0.074 routed
     - -0.074 routed
     - +0.413 routed
     - 0
     - 22 router in a patch
     - natural latest sink 3.374 ns routed, a head 387 um on met1
     - `clock-4.rst`
   * - release-9
     - 3832bc8
     - ECO (stopped, one met2 short)
     - -0.074 routed
     - -0.074 routed
     - +0.011 ff routed
     - 0
     - 1 router after three patch passes
     - insertion 3.392 ns routed, 3.374 ns after the ECO's balance
     - `release-9.rst`
   * - release-10
     - 6db9750
     - ECO (stopped, two shorts at the W12 west mouth)
     - -0.074 routed
     - -0.074 routed
     - +0.011 ff routed
     - 0
     - 2 router after four patch passes
     - as release run 9 up to the ECO
     - `release-9.rst`
   * - release-11
     - 62288b7
     - clock stage (stopped: no net ``core_rst_sync_n``)
     - +1.724 placed
     - 0 placed
     -
     - 1,737 edges in the placement's estimate
     -
     - W12 blockage extended, mouth keepouts
     - `release-11.rst`
   * - release-12
     - 9dca4c4
     - route stage (stopped: global route left 1,303 edges over)
     - +0.319 after the clock stage's repair
     - 0
     - +0.150 ff after the clock stage's repair
     - 1,303 edges
     -
     - as release run 11, reset drivers held
     - `release-11.rst`
   * - release-13
     - 8c600ee
     - route stage (stopped: global route left 2,117 edges over)
     - -1.235 after the clock stage's repair
     - -5.959
     - +0.150 ff after the clock stage's repair
     - 2,117 edges
     -
     - release run 10's floorplan, reset drivers held
     - `release-11.rst`
   * - release-14
     - bcf1cb8
     - route stage (stopped by hand for the next ECO)
     - +1.618 placed
     - 0 placed
     -
     - 0 edges
     -
     - release run 10's flow up to the ECO
     - `release-11.rst`
   * - release-15
     - d4a1885
     - ECO (stopped: 53 markers after the second final repair)
     - -0.086 after the first final repair
     - -0.111
     - +0.101 ff after the first final repair
     - 0
     - 53 router in a patch
     - gate arrivals 2.102 to 2.320 ns, natural latest sink 3.253 ns
     - `release-11.rst`
   * - release-16
     - b7aa954
     - ECO (stopped: its trial ended with 14 shorts after the second final repair)
     - +0.056 after the first final repair
     - 0
     - +0.101 ff after the first final repair
     - 0
     - 23 router in a patch, 14 at the end of the trial
     - as release run 15, cfg_clk_out upsized
     - `release-11.rst`
   * - release-17
     - ff2633c
     - ECO (stopped: its trial left 5 shorts after the first final repair)
     - +0.199 before the final repairs
     - 0
     - +0.083 ff before the final repairs
     - 0
     - 5 router in a patch
     - mouth corners' capacity halved, taken back in fd15d24
     - `release-11.rst`
   * - release-18
     - 3eaa580
     - sign-off (SIGNOFF FAIL: placement, slack, electrical)
     - -0.248 sign-off
     - -0.579
     - +0.077 sign-off
     - 0
     - 0 router, DRC clean
     - insertion 3.258 ns, every trunk target met, gated share 97.0%
     - `release-18.rst`
   * - release-19
     - d7a8bab
     - sign-off (SIGNOFF FAIL: slack, electrical)
     - -0.674 sign-off
     - -7.458
     - +0.072 sign-off
     - 0
     - 0 router, DRC clean
     - placement check passes; insertion 3.240 ns, gate spread 0.265 ns missed
     - `release-19.rst`
   * - release-20
     - bdf6b12, resumed at 1c7c89a
     - sign-off (SIGNOFF FAIL: electrical, port buffer on core_clk)
     - +0.241 sign-off
     - 0
     - +0.090 sign-off
     - 0
     - 0 router, DRC clean
     - 28 of 29 sign-off checks; insertion 3.281 ns, gate spread 0.322 ns missed
     - `release-20.rst`
   * - release-21
     - ba9e6d2
     - sign-off (SIGNOFF PASS)
     - +0.297 sign-off
     - 0
     - +0.158 sign-off
     - 0
     - 0 router, DRC clean
     - 29 of 29 sign-off checks; insertion 3.008 ns, every trunk limit met, gated share 97.0%; release 1.1
     - `release-21.rst`
   * - eco1 trial 1
     - bb1f810 (working build of release run 21)
     - ECO and sign-off without the function group (SIGNOFF FAIL: slack, electrical)
     - -0.155 sign-off
     - -0.466
     - +0.155 sign-off
     - 0
     - 0 router, DRC clean
     - repair buffered a register net the cones read; 714 added, 188 removed, 4,407 rerouted
     - `eco1-trials.rst`
   * - eco1 trial 2
     - not committed
     - scratch route of the changed nets with the rest held as special wiring
     -
     -
     -
     -
     - 142,762 router
     - pins walled in; dropped
     - `eco1-trials.rst`
   * - eco1 trial 3
     - 53d4db0 (working build)
     - timing, frozen and goals checks (FAIL: frozen placement, electrical)
     - positive sign-off
     - 0
     -
     - 0
     - 0 router
     - taps on the register nets; a start cell moved 0.46 um, one rerouted start net at 1.39 ns of slew
     - `eco1-trials.rst`
   * - eco1 trial 4
     - 0651666 (working build)
     - frozen, gatesim, electrical, slack, goals
     - +0.039 sign-off
     - 0
     - +0.158 sign-off
     - 0
     - 0 router
     - start cells locked through repair; 822 added, 188 removed, 4,583 rerouted
     - `eco1-trials.rst`
   * - release-22
     - 0651666
     - sign-off of both configurations (SIGNOFF PASS, SIGNOFF PASS)
     - +0.297 mstb, +0.039 mstb_eco1
     - 0
     - +0.158 both
     - 0
     - 0 router, DRC clean on both
     - 29 and 30 sign-off checks; ECO trunk insertion 3.012 ns, gated share 97.0%, check-views passes on both; release 1.2
     - `release-22.rst`
   * - base-1
     - d564bd0
     - clock-balance ECO; the slow-corner stage stopped twice on its patch routes and was then left for time
     - +1.010 (clock stage)
     - 0
     - +0.151 ff (clock stage)
     - 0
     - 0 router after the ECO
     - folded RTL, no power change; 131.32 mW at the clock stage and 132.35 mW routed by the estimate
     - `power-trials.rst`
   * - power-trial-1
     - 85df103 (RTL)
     - clock stage
     - +0.866
     - 0
     - +0.150 ff
     - 0
     -
     - port and bank gates; 98.82 mW at the clock stage
     - `power-trials.rst`
   * - power-trial-2
     - e5e2f53, 180bce6, 5484ef1
     - slow-corner stage (stopped on one antenna fault)
     - +0.677 (clock stage), +0.152 with the allowances (slow-corner stage)
     - 0
     - +0.150 ff
     - 0
     - 0 router, 1 antenna
     - placement without the placer's kept buffers; 99.07 mW at the clock stage
     - `power-trials.rst`
   * - release-23
     - 1959632
     - sign-off (SIGNOFF PASS), own steps but check-views
     - +0.351
     - 0
     - +0.104
     - 0
     - 0 router, DRC clean
     - 100.36 mW; check-views 1.1 and 1.6 ps optimistic, passed with the views written again at 4122a26
     - `release-23.rst`
   * - release-24
     - 4122a26
     - sign-off (SIGNOFF PASS) and every own step
     - +0.241
     - 0
     - +0.104
     - 0
     - 0 router, DRC clean
     - 100.35 mW, idle 60.82 mW; trunk insertion 3.375 ns, gated share 97.0%, check-views passes; release 1.3
     - `release-24.rst`
   * - spares-S1
     - 428c310 (working tree)
     - sign-off partial (8 checks) and the own checks
     - +0.136
     - 0
     - +0.135
     - 0 edges
     - 0 router
     - 569 spares and 31 ties, 47.3% at placement; electrical failed on 23 trunk pins (a head routed afresh onto met1 and met2, a clkinv_8 root split), trunk report 5 of 10 limits missed; use trial frozen, equivalence and slack pass
     - `spares.rst`
   * - release-25
     - 4eafeb7
     - clock balance ECO, stopped
     - -0.264 (routed)
     - -0.534
     - +0.607
     - 0 edges
     - 
     - a trunk net's antenna fault kept through 16 patch passes
     - `release-26.rst`
   * - release-26
     - 684c140
     - sign-off (SIGNOFF FAIL, 28 passed) and every other own step passing
     - +0.096
     - 0
     - +0.096
     - 0
     - 0 router, DRC clean
     - 100.81 mW; electrical failed on one reset hop at 1.173 ns; trunk insertion 3.399 ns; patch routes repeated three times from its ECO database; use trial frozen, equivalence and slack pass
     - `release-26.rst`
   * - release-27
     - 6b2495d
     - placement, stopped
     -
     -
     -
     -
     -
     - stopped after a trial of its slow-corner change put a buffer on the trunk's root
     - `release-26.rst`
   * - release-28
     - 34b4ca4
     - sign-off (SIGNOFF PASS) and every own step
     - +0.087
     - 0
     - +0.096
     - 0
     - 0 router, DRC clean
     - 100.79 mW, idle 61.09 mW; 569 spares and 31 ties; trunk insertion 3.398 ns, gated share 97.0%, check-views passes; use trial frozen, slack, equivalence and electrical pass; release 1.4
     - `release-28.rst`
   * - cfg-sinks
     - 4ef50f1
     - final, trunk report and its bad cases
     - +0.081 (with the sign-off allowances)
     - 0
     - +0.101
     - 0
     - 0 router
     - core_clk insertion 3.398 ns and skew 0.430 ns over 7,527 pins, 268 of them cfg registers
     - `cfg-sinks.rst`
   * - release-29
     - c91d1b7
     - sign-off (SIGNOFF PASS), own steps
     - +0.504
     - 0
     - +0.174
     - 0
     - 0 router, DRC clean
     - 100.63 mW; trunk report missed insertion 3.641 ns at a cfg register, skew 0.719 ns, balance overshoot; check-views 1.2 ps optimistic; reset arcs put two gate enables past setup
     - `release-37.rst`
   * - release-30
     - 55ea622
     - routing, stopped
     -
     -
     -
     -
     -
     - stopped for the gate enable change
     - `release-37.rst`
   * - release-31
     - 9385d8e
     - ECO, failed
     -
     -
     -
     -
     - 28 shorts
     - 2,034 hold buffers from the balanced repair; 21 shorts at column A's west mouth after 16 patch passes
     - `release-37.rst`
   * - release-32
     - 0b69ebf
     - sign-off (SIGNOFF FAIL)
     -
     -
     -
     - 0
     - 0 router
     - electrical: five pins on the inverted scan_mode over 1 ns (1.347 ns); trunk gate spread 0.328 ns
     - `release-37.rst`
   * - release-33
     - ad77da9
     - slow-corner stage, stopped
     -
     -
     -
     - 0
     - 0 router
     - balance spread fixed; the scan_mode nets at 1.25 ns by openroad
     - `release-37.rst`
   * - release-34
     - e097013
     - layout, stopped
     -
     -
     -
     -
     -
     - stopped for the same reason
     - `release-37.rst`
   * - release-35
     - 27d48c4
     - layout, stopped
     -
     -
     -
     -
     -
     - stopped for the views change
     - `release-37.rst`
   * - release-36
     - a7a7b7f
     - slow-corner stage, failed
     -
     -
     -
     - 0
     - 1 short
     - one met2 short at stream 2's A macro corner through 16 patch passes
     - `release-37.rst`
   * - release-37
     - e4a871f
     - sign-off (SIGNOFF PASS) and 14 of 15 own steps
     - +0.310
     - 0
     - +0.087
     - 0
     - 0 router, DRC clean
     - 100.43 mW; trunk insertion 3.329 ns and skew 0.440 ns over 7,620 pins with the cfg registers; placement estimate one gate 11.4%; superseded as release 1.5 by release run 43
     - `release-37.rst`
   * - release-38
     - d87e4c2
     - slow-corner stage, stopped
     - -0.198 (with the allowances)
     -
     -
     -
     -
     - registers into running units took the front reset as data; placement estimate 3.633 ns, trunk heads 1.03 ns of slew; taken back
     - `release-37.rst`
   * - release-39
     - 3655287
     - sign-off (SIGNOFF FAIL on clocks), DRC stopped
     - +0.362 (with the allowances)
     - 0
     -
     - 0
     - 0 router
     - one clock pin 150.25 ps at tt against 150; ``in_pop`` as data, no reset arc into the recovery; the clock unit's spare flops 200 um from their island
     - `release-43.rst`
   * - release-40
     - 0eeadd3
     - sign-off, stopped
     - +0.174 (with the allowances)
     -
     -
     - 0
     -
     - its trial: ``core_clk`` skew 0.604 ns against 0.6, eight gates of the placement estimate 11.2 to 13.9% late
     - `release-43.rst`
   * - release-41
     - 9b36a50
     - synthesis, stopped
     -
     -
     -
     -
     -
     - stopped for the next change
     - `release-43.rst`
   * - release-42
     - 28b30f3
     - synthesis, stopped
     -
     -
     -
     -
     -
     - its trial's late allowance 0.048 ns; stopped for the next change
     - `release-43.rst`
   * - release-43
     - 8538667
     - sign-off (SIGNOFF PASS) and 14 of 15 own steps
     - +0.365
     - 0
     - +0.086
     - 0
     - 0 router, DRC clean
     - 99.56 mW; trunk insertion 3.345 ns and skew 0.530 ns; placement estimate eight gates 11.2 to 13.8%; no reset arc into the recovery; release 1.5
     - `release-43.rst`
