Release run 5
=============

A whole ``make signoff SIGNOFF_ARGS=--record`` from a clean clone at commit
f95f727, with the rebuilt clock trunk (``clock-3``), the SRAM input buffers,
the scan_en tree and the AXI pins timed against ``cfg_clk_out``. It took
about 37 minutes of layout and 25 minutes of sign-off on this machine.
``runs/signoff.csv`` holds its figures.

Sign-off
--------

::

  SIGNOFF OPEN mstb (not signed off): 28 passed; open: electrical
  figures: setup_slack_ns=0.12769 hold_slack_ns=0.08704 power_mw=130.49 cell_area_um2=5.6216e+05
  OPEN  electrical   15 of 19 items passed
        fail slew/func/ss_100C_1v60: 13 pins over; worst load_slew30303/A 1.536 ns (at most 1)
        fail slew/func/tt_025C_1v80: 2 pins over; worst load_slew30303/A 1.112 ns (at most 1)

Antenna, clocks (clock-pin slew at tt, port skew in both modes), slack,
sdc, drc and lvs now pass, against release run 4:

.. list-table::
   :header-rows: 1

   * - item
     - release run 4
     - release run 5
   * - antenna
     - 3 nets into one SRAM
     - pass
   * - clock-pin slew at tt
     - 177.6 ps on 17 pins
     - pass
   * - slew pins over 1 ns at ss
     - 221, seven bare scan_in ports
     - 13, no bare port
   * - setup at ss, hold at ff
     - +0.604 ns, +0.032 ns
     - +0.128 ns, +0.087 ns
   * - ``core_clk`` insertion, skew
     - 5.634 ns, 0.464 ns
     - 4.151 ns, 0.436 ns
   * - gate arrival spread
     - 0.252 ns
     - 0.219 ns
   * - farthest gate from the pin
     - 3.806 mm (limit then 3.7)
     - 4.155 mm (limit 3.0)

Own checks
----------

The trunk report missed the insertion cap and the reach rule (2 of 7
limits). Every other own step passed: the clock stage report, the clock
reports' bad case, the view checks and their bad cases, scan shift through
all eight chains, the four-state simulation of the final netlist and the
floorplan check. The gated-flop share step failed with 6 misses in this run
because the report took the balance-gate clones, whose tie cells now sit
behind repair buffers, for free enables. Commit 7e61b95 follows the enable
through those buffers, and on the same layout (rebuilt in the working tree)
it gives 97.0% gated with every enable met. That fix has not been through a
whole release run.
