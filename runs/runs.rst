Runs
====

One row per run that decided something. ``signoff.csv`` beside this file is
written by the sign-off command's ``--record`` option (``make signoff
SIGNOFF_ARGS=--record``) and holds the figures of release run 7. Slacks are core_clk setup at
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
