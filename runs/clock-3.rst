Clock trunk, third attempt: inverter trunk, clones and leaf inverters
=====================================================================

The third attempt keeps the inverter trunk of ``clock-2`` and gives each gate
clone one ``clkinv_16`` beside it, which drives up to eight ``clkinv_8`` or
``clkinv_4`` leaves of at most 22 sinks within 60 um. Each SRAM clock pin is a
leaf of its own on the site next to the pin. Clock cells join the unit region
where they stand. The ECO pads gates ahead of CLK toward the latest gate, and
trees after GCLK only up to the latest middle of sink arrivals. This is the
trunk described in the plan (Clock trunk). Figures are from the routed and
balanced design at commit 7dd2190, before the release run, at ss_100C_1v60,
late, with the 5% derate. The release run's own figures are in its record.

Result
------

::

  gate arrival spread         0.225 ns  met (limit 0.25)
  core_clk insertion          4.116 ns  missed (limit 3.5)
  core_clk skew               0.447 ns  met (limit 0.6)
  without balance pads        3.966 ns at u_recovery.mvid_used[7]

.. list-table::
   :header-rows: 1

   * - run
     - insertion (ns)
     - natural path (ns)
     - skew (ns)
     - gate spread (ns)
   * - release run 4 (``clock-1``)
     - 5.634
     - 5.136
     - 0.464
     - 0.252
   * - ``clock-2``, before balance
     - 5.393
     - 5.020
     - 1.808
     - 1.057
   * - this run, first routed build
     - 3.908
     - 3.601
     - 0.532
     - 0.246
   * - this run, at 7dd2190
     - 4.116
     - 3.966
     - 0.447
     - 0.225

Latest natural path
-------------------

.. list-table::
   :header-rows: 1

   * - part
     - ns
   * - pin and root mux
     - 0.46
   * - trunk (root buffer, head, repeater, far, near)
     - 2.49
   * - gate clone
     - 0.48
   * - local driver and leaf
     - 0.54
   * - total
     - 3.97

Cause of the miss
-----------------

The five trunk stages cost 1.9 to 2.5 ns, and the gate with its tree another
1.0 ns, so a gate must stand within about 3.0 mm of the pin for its sinks to
meet 3.5 ns. The recovery and stream 0 gates stand 3.5 to 4.2 mm away in the
west band, and their natural path alone is 3.6 to 4.0 ns. The balance pads
then add 0.15 to 0.4 ns, which varies between runs with the routed wires.
The remaining ways in are a floorplan that moves the recovery logic into the
east band, as the plan first intended, and a trunk with fewer stages to the
west band (for example, spines of inverters with taps). Neither was tried in
this session.

Not checked
-----------

The placement-stage trunk estimate (``scripts/trunk_estimate.py``) still
models the first trunk and was not brought in line with the routed figures.
