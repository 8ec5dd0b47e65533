Release run 6
=============

A whole ``make signoff SIGNOFF_ARGS=--record`` from a clean clone at commit
7e61b95, which differs from release run 5 only by the gated-share report's
fix and the run records. The layout and every sign-off figure are the same
as release run 5's. ``runs/signoff.csv`` holds its figures.

::

  SIGNOFF OPEN mstb (not signed off): 28 passed; open: electrical
  figures: setup_slack_ns=0.12769 hold_slack_ns=0.087045 power_mw=130.49
  gated share 97.0 % (7028 of 7243 core_clk flops), target 85 %
  PASS: 0 misses
  core_clk insertion          4.151 ns  missed (limit 3.5)
  9 passed, 1 failed   (own steps; the trunk report is the failure)

The gated-flop share now passes on the release database, with every gate
enable meeting setup against its gate's propagated clock. The trunk report
still misses the insertion cap and the reach rule, and electrical stays open
with the same 13 slew pins.
