Repair buffers at placement
===========================

Release run 22's layout holds 9,503 cells named ``rebuffer*``, which draw
11.4 mW of the 131.6 mW workload power at tt (power recovery, Where the power
goes) and add a quarter to the synthesized cell count. Its stage DEFs hold
11,001 of them after placement and 9,503 from the clock stage on. We traced
where the placement stage adds them, which of them the timing needs, and
which setting of placement keeps them out.

The trials ran in a private clone of commit d564bd0, with the stage script
stepped through by hand and a database written after each step, and with
``make place`` and ``make cts``. Timing is at ss_100C_1v60 with ideal clocks
and ``estimate_parasitics -placement``, as the stage times it. Cell counts
leave out taps and macros.

Where they come from
--------------------

The buffers are not added by ``repair_timing -setup``. They come from the
timing-driven global placement, whose own trial buffering and sizing are kept
in the netlist when it ends. Stepped through on release run 22's floorplan
database, the stage gave release run 22's placement again cell for cell
(11,001 rebuffers, 50,837 cells, 547,416 um2), and the count stood at 11,229
right after ``global_placement -timing_driven``. In release run 22's
placement log the placer's repair added 32,291 um2 of cells and the setup
repair inserted no buffer at all. On the clone the placer left 11,418, and
the setup repair took out a net 981 of them.

.. list-table:: Rebuffers after each step of the placement stage (clone, seed 1)
   :header-rows: 1

   * - step
     - cells
     - rebuffers
   * - scan chains stitched, constraints read
     - 38,365
     - 0
   * - timing-driven global placement
     - 49,593
     - 11,418
   * - port buffers, ``repair_design``, detailed placement
     - 51,285
     - 11,418
   * - ``repair_timing -setup``
     - 50,061
     - 10,437
   * - ``repair_design``, detailed placement (end of stage)
     - 50,067
     - 10,437

The slack that the stage sees at each point:

.. list-table:: Setup by path group (clone, seed 1): WNS ns, failing endpoints, TNS ns
   :header-rows: 1

   * - point
     - core_clk (18,050)
     - asynchronous (2,552)
     - cfg_clk (536)
     - link_clk (2,172)
     - path delay (83)
   * - before timing-driven placement
     - -58.900, 2,954, -30,700
     - -191.293, 2,493, -387,850
     - -76.829, 33, -1,622
     - -13.308, 578, -3,685
     - -0.238, 2, -0.3
   * - after timing-driven placement
     - -0.345, 4, -0.8
     - -1.738, 16, -27.8
     - -2.955, 5, -5.6
     - +5.403
     - +1.725
   * - before ``repair_timing``
     - +0.367
     - -4.664, 100, -190.2
     - -0.293, 1, -0.3
     - +5.331
     - +1.349
   * - end of stage
     - +1.419
     - +1.419
     - +3.041
     - +5.250
     - +1.832

Before the timing-driven placement, 2,446 core_clk endpoints miss by more
than 2 ns, mostly because synthesis leaves the buffering of 160 high-fanout
nets to the layout. Before the setup repair, all failing endpoints but one
are recovery checks on the core reset (47 of them beyond -2 ns, into
``u_packer.out_data``, ``u_recovery.count`` and the recovery's quotients). The eight clock-gate enables keep 8 ns or more at every point.

Where they sit
--------------

At the end of the clone's placement stage the 10,437 rebuffers are 6,871
inverters and 3,566 buffers, on 4,968 trees, each a driver with the
rebuffers below it:

* 5,791 rebuffers lie on 3,356 trees of fewer than eight pins, 1,470 on 872
  trees of 8 to 31 pins and 1,906 on 229 trees of 32 pins or more. Of the
  last, 649 form the ``scan_en`` tree (8,321 pins), which the clock stage
  builds anew, and 23 or 24 each hang on the ``word_valid`` registers of
  unpackers 0, 2 and 3 (about 200 enable pins each).
* 783 lie on trees into SRAM input pins and 472 on trees from SRAM outputs.
  Only 15 lie on trees that reach reset pins alone.
* Half of them (5,226) drive exactly one pin.
* 4,280 lie in trees whose pins span under 100 um (width plus height), 2,608
  in 100 to 500 um, 644 in 500 to 1,000 um and 2,905 in trees that span
  1 mm or more, between the bands.
* 4,882 stand in the west band and 3,850 in the east band. The channels hold
  R23 730, W12 532, R01 258, W3 93 and W0 83 (plan, Floorplan), and 9 stand
  between the columns. By unit region, the four streams hold 3,856, the
  ingress 625, the framer 311, the recovery 265 and the config 263, and
  5,117 stand outside the regions.
* 7,967 sit on trees whose driver keeps 3 ns of setup slack or more, 4,024
  of them 6 ns or more, and 1,805 on drivers with 1 to 3 ns. None is on a
  driver with less than 1 ns.

Release run 22's 11,001 split the same way: 7,114 inverters, 654 on
``scan_en``, about 7,900 on drivers with 3 ns or more, 6,686 in the west band,
3,998 in the east band and 317 in the channels.

Which ones the timing needs
---------------------------

On the clone's placed database we took out subsets of the rebuffer trees,
joined their pins to the driver's net, and timed again, then ran
``repair_design`` and ``repair_timing -setup`` as the stage does. Trees
whose pins take the signal inverted (1,065 trees, 2,601 rebuffers) were left
in place. A tree of inverters cannot go through ``remove_buffers``, so the
trees were taken out by netlist edits. The last row uses ``remove_buffers``
on rebuffer buffers with 3 ns of slack or more at their outputs.

.. list-table:: Rebuffers taken out of the clone's placement (end of stage: 50,067 cells, 535,999 um2, core_clk +1.419 ns, asynchronous +1.419 ns)
   :header-rows: 1

   * - taken out
     - right after: core_clk, asynchronous (failing)
     - pins over limits
     - ``repair_design`` adds, then core_clk, asynchronous
     - ``repair_timing`` adds, then core_clk, asynchronous
     - cells, cell area (um2)
   * - every tree without inverted pins: 7,836
     - -44.542 (1,446), -1.580 (374)
     - 15,776
     - 3,826, +0.412, +1.643
     - 56, +1.902, +2.471
     - 46,186, 544,073
   * - trees whose driver keeps 3 ns or more: 6,409
     - -44.542 (654), +1.419
     - 13,242
     - 3,163, +1.419, +1.386
     - 1, +1.445, +1.386
     - 46,749, 521,038
   * - trees of fewer than eight pins: 6,141
     - -16.692 (162), +1.742
     - 7,910
     - 2,771, +0.837, +1.742
     - 95, +1.903, +1.665
     - 46,792, 542,567
   * - trees of eight pins or more, ``scan_en`` among them: 1,695
     - -44.542 (1,375), -1.903 (387)
     - 7,831
     - 1,021, +1.127, +0.666
     - 72, +1.986, +1.329
     - 49,390, 536,906
   * - 3,145 rebuffer buffers by ``remove_buffers``
     - -0.782 (312), -4.130 (198)
     - 9,888
     - 1,398, +0.846, +0.424
     - not run
     - 48,320, 526,789

The misses right after the removal are slew and load on the bare nets, not
delay of logic. Plain limit buffering puts back about half as many cells as
were taken out and closes every path group, and fewer than 100 buffers are
then needed for slack. The rebuffers on drivers with 3 ns or more are not
needed for slack. With limit buffering in their place the stage ends with
the committed slack and 15,000 um2 less cell area. Note that ``remove_buffers`` given no names takes out every
buffer in the design, the clock tree's too. On this database an empty list
took out 4,684 buffers, so our scratch script stops on an empty list and was
seen to stop once.

Causes we looked at
-------------------

* The placer's kept repair is the cause. With
  ``-keep_resize_below_overflow 0`` the placement still times with its trial
  buffers and sizes but leaves the netlist as it was, and no rebuffer is
  left (trials below).
* Far misses from unbuffered high-fanout nets are not the main cause. With
  those nets buffered by ``repair_design`` before the timing-driven
  placement, the placer still left 9,215 rebuffers.
* Gated clocks' latency under ideal clocks is not the cause, since the clock
  gates' enables keep 8 ns or more throughout.
* The setup repair's margin at placement is not the cause, since that repair
  added none in release run 22 and took out a net 981 on the clone.
* High-fanout enables, selects and resets account for 1,906 rebuffers, 649
  of them on ``scan_en``, and long nets between the bands for 2,905. Most of
  the rest sit on short nets of a few pins.
* The layout tool's buffering of reset nets against crosstalk is not the
  cause (10,417 rebuffers with it off), but it chains the reset nets, which
  matters for the fix (Reset chains, below).
* A lower price of area against period in the layout tool's optimizer
  settings changed nothing (10,412 rebuffers) and left 15 recovery checks
  failing.

Trials at placement
-------------------

.. list-table:: Placement stage on the clone, seed 1 (setup WNS in ns, TNS 0 unless given)
   :header-rows: 1

   * - trial
     - rebuffers
     - cells
     - cell area (um2)
     - core_clk
     - asynchronous
     - path delay
     - cfg_clk
   * - as committed
     - 10,437
     - 50,067
     - 535,999
     - +1.419
     - +1.419
     - +1.832
     - +3.041
   * - ``-keep_resize_below_overflow 0``
     - 0
     - 44,179
     - 540,387
     - +0.990
     - +0.378
     - +0.784
     - +3.007
   * - ``repair_design`` before the timing-driven placement
     - 8,946
     - 49,786
     - 532,636
     - +1.284
     - -1.451 (1 failing)
     - +1.826
     - +2.956
   * - both of the above
     - 0
     - 45,923
     - 546,961
     - +0.304
     - +0.991
     - +1.575
     - +2.603
   * - lower area price against period
     - 10,412
     - 49,905
     - 536,439
     - +0.831
     - -0.310 (15 failing, -4.3)
     - +1.854
     - +1.282
   * - crosstalk buffering off
     - 10,417
     - 49,959
     - 533,846
     - +2.128
     - +3.756
     - +2.435
     - +1.766
   * - ``-keep_resize_below_overflow 0``, crosstalk buffering off
     - 0
     - 44,036
     - 539,419
     - +1.143
     - +3.896
     - +2.408
     - +2.957

link_clk kept between +5.0 and +5.4 ns in every trial. The global-route
estimate at the end of the stage had no overflow in all three ``make place``
runs (17.4%, 16.7% and 19.0% of the resources used, as committed, with the
first change, and with both). With crosstalk buffering off the estimate
counted 3.71 million resources instead of 4.08 million, which we did not
look into. With release run 22's floorplan database the
first change gave 0 rebuffers and 44,225 cells against 11,001 and 50,837,
core_clk +1.226 ns against +0.928 ns, and 540,111 um2 against 547,416 um2.

Placement draws differ by a few percent of the period, so the committed
stage and the first change were also run with seeds 2 and 3 of both global
placements:

.. list-table:: Seeds (placement stage)
   :header-rows: 1

   * - seed
     - as committed: rebuffers, cells, core_clk, asynchronous
     - first change: cells, core_clk, asynchronous
   * - 1
     - 10,437, 50,067, +1.419, +1.419
     - 44,179, +0.990, +0.378
   * - 2
     - 11,331, 51,161, +0.122, +0.011
     - 44,348, +1.219, +1.093
   * - 3
     - 11,312, 51,533, +1.016, -1.793 (49 failing, -15.4)
     - 44,292, +1.086, +0.050

The change takes out 5,900 to 7,200 cells in every draw and leaves the core
clock no worse on average. The recovery checks keep less in hand with seeds
1 and 3 (+0.378 and +0.050 ns), for the reason given under Reset chains.
The cell area stays within 2% either way, because the repairs size up where
the rebuffers went.

Clock stage
-----------

``make cts`` on each placement, with the clock stage's summary lines
(slow setup, then slow hold):

.. list-table::
   :header-rows: 1

   * - placement
     - cells
     - rebuffers
     - setup after the tree
     - setup and hold after repair
     - worst recovery check
   * - as committed
     - 51,762
     - 9,579
     - -8.477
     - +1.010, +0.630
     - +3.18
   * - ``-keep_resize_below_overflow 0``
     - 46,319
     - 295
     - -6.939
     - +0.230, +0.637
     - +0.23, ``link_side_rst_n``
   * - the same, and the link reset built as a tree in the clock stage
     - 46,405
     - 334
     - -6.939
     - +0.426, +0.637
     - +0.44, ``core_rst_n`` into the front reset synchronizer
   * - ``-keep_resize_below_overflow 0``, crosstalk buffering off
     - 45,947
     - 0
     - -6.854
     - +1.181, +0.585
     - +3.97

Fast hold stayed at +0.150 or +0.151 ns in every run. The setup miss after
the tree comes with the propagated clocks and is repaired in every run. We
did not trace it.

Reset chains
------------

With the first change alone, the clock stage's worst path is the link reset's
recovery check (+0.23 ns). The layout tool's repair buffers reset nets
against crosstalk, which no limit asks for, and builds them as chains of
one-pin buffers that run back and forth about 270 um at a time. The link
reset reaches 26 reset pins in a 270 by 130 um box through 38 levels and
5.6 mm of wire at placement and 59 levels at the clock stage, against 32 and
37 levels as committed. With that buffering off it takes 2 levels and
742 um. Building the link reset as a tree in the clock stage only moved the
worst check to the next chained reset net. The clock stage already builds
the core and front resets as trees because of chains of this kind.

Recommended change
------------------

In ``flow/mstb/place.tcl``, the timing-driven placement becomes:

.. code-block:: tcl

   # TIMING-DRIVEN PLACEMENT
   # The placer times with its own trial buffering and sizing, and none of it
   # is kept. Kept, it left about 11,000 rebuffer cells, most of them on nets
   # with 3 ns of slack or more, and the repairs after it took out few.
   global_placement -timing_driven -incremental -density $place_density -keep_resize_below_overflow 0
   estimate_parasitics -placement

It should go in together with a layout hook that turns the tool's crosstalk
buffering off, called right after ``set_routing_layers`` at the top of the
stage:

.. code-block:: tcl

   set_routing_layers -signal $signal_layers -clock $clock_layers
   skip_crosstalk_buffering

The hook's body is the layout tool's own setting and belongs to the hook
file, with a fallback beside the other hook fallbacks that stops the run
where no hook is given. The setting is kept in the database, so it holds for
every later stage. On the clone the pair gave the last row of each table
above, with the floorplan check and the estimated trunk report passing, and
without the hook the stage stopped at the call as intended.

Not checked
-----------

* Routing, the ECO stages and sign-off were not run with either change, so
  routed setup, hold, antenna and DRC figures, and the workload power, are
  not known. The power saving is expected from the 5,800 fewer cells after
  the clock stage but was not measured.
* With crosstalk buffering off, nothing cures a reset net that switching
  neighbours could disturb, and the sign-off checks do not judge that noise.
  A routed build should be looked at for it before a release.
* Seeds 2 and 3 were run at placement only, and the pair of changes with
  seed 1 only.
* The clock stage's miss after the tree (-6.9 to -8.5 ns) was not traced.
