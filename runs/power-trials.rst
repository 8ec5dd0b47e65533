Power trials of release 1.3
===========================

The power work of release 1.3 (Glenrock-MSTB power recovery) was judged at
placement and at the clock stage with the workload power estimate on the
flow's own database (``make power-estimate``, ``runs/power-estimate.rst``),
before any routing. Each run is a clean clone with its own build folder.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - RTL
     - flow
   * - base-1
     - d564bd0
     - release 1.2's function (ECO 1 folded in), no power change
     - release 1.2's flow
   * - power trial 1
     - 85df103 (RTL), flow of d564bd0
     - port and bank gates
     - release 1.2's flow
   * - power trial 2
     - e5e2f53 to the clock stage, 180bce6 for the ECO stage, 5484ef1 for the slow-corner stage
     - port and bank gates
     - placement keeps none of the placer's trial buffering, crosstalk
       buffering off, patch routes bounded

Clock stage
-----------

Estimate at the clock stage (tt, workload run, 4,764 core cycles, parasitics
estimated from placement), in mW:

.. list-table::
   :header-rows: 1

   * - share
     - base-1
     - trial 1
     - trial 2
   * - SRAM clock pins
     - 27.76
     - 5.73
     - 5.75
   * - SRAM, specification's 5 mW each
     - 40.00
     - 40.00
     - 40.00
   * - enable flops (``sedfxtp``)
     - 14.28
     - 9.06
     - 9.09
   * - other flops
     - 14.01
     - 11.26
     - 11.38
   * - clock gates
     - 2.52 (170)
     - 2.09 (213)
     - 2.06 (211)
   * - clock inverters and buffers
     - 17.14
     - 14.59
     - 14.76
   * - repair buffers (``rebuffer*``, ``hold*``)
     - 10.64 (9,709 cells)
     - 10.89 (9,924)
     - 6.82 (6,028)
   * - rest
     - 4.98
     - 5.19
     - 9.21
   * - total
     - 131.32
     - 98.82
     - 99.07

By unit, the stream FIFOs fall from 7.92 to about 1.6 mW each (the macros'
clock pins from 6.94 to about 1.4 mW), the unpackers from 2.95 to 2.1 mW,
``u_clocks`` from 14.6 to 10.2 mW, and the trunk rises from 5.1 to 5.4 mW
with the new gates' taps.

The gates cut 32.5 mW at the clock stage, against about 24 to 28 mW
planned: the regional leaf and mid inverters below the stream gates now
toggle only when a bank or port gate opens, which the plan did not count.
The placement change of trial 2 removes the placer's kept buffers (9,611
rebuffer cells at the clock stage in trial 1, 5,660 in trial 2), but the
slew and load repair that follows puts about 5,200 buffers of its own back
(counted under rest), and setup repair at placement adds 6,272 for 82
endpoints that missed by up to 1.6 ns without the kept buffers (the packer's
output register first). The net change is +0.25 mW, with 1,500 fewer cells.
The cause found for the 9,503 repair buffers of release 1.2 stands
(``runs/repair-buffers.rst``); on this netlist most of them are needed for
slew, load and setup in some form.

Timing at the clock stage (slow corner, propagated clock, after the stage's
repair): base-1 +1.010 ns, trial 1 +0.866 ns, trial 2 +0.677 ns; hold at
the fast corner +0.151, +0.150 and +0.150 ns. The placement estimate of the
trunk passed every rule in trials 1 and 2: 44 gates in 213 and 211 clones on
26 and 27 branches, latest sink 3.298 and 3.425 ns against 3.5 ns, gate
spread 0.177 ns, the farthest clone (stream 0's read gate at its A macro)
3.527 mm from the pin against 3.6 mm.

The read gates' enables, which the plan expected to miss by about 0.4 ns
(design review, V1), met setup at the clock stage in both trials: the
stage's worst paths at ss end on reset synchronizers and the AXI read
register.

Routing and the ECO stages
--------------------------

Trial 2 went on through routing (the clock stage's database routed with no
overflow and no router or antenna violation, +0.248 ns at ss) into the
clock-balance ECO. Its patch routes did not converge: one ran for over 30
minutes, restarting and clearing windows around 14 to 26 markers in one
spot beside stream 3's unpacker (x 2,385 to 2,470 um, y 960 to 990 um),
and base-1's ECO stage hung at the same spot, so the spot comes from the
placement and not from the gates. Three changes to the patch routes
followed, each tried on trial 2's databases:

* a five-minute bound on each detailed route (a layout hook), after which
  the next pass routes the nets around the markers afresh. The first
  bounded route left 8 shorts, the next passes 4, 1 and none.
* an antenna check after every clean pass: a bounded route had left one
  antenna fault on a branch of the ``front_rst_n`` tree with no router
  marker, and the ECO stage failed its antenna check. Routed afresh, the
  net was clean.
* a check for detoured nets. The nets routed afresh around the markers
  came back up to 17 times longer than the span of their pins (3.3 mm for
  186 um). One drove two buffers at 2.4 to 2.8 ns of slew at ss, which the
  slow-corner stage's five repair rounds did not cure, since each round
  routed the net the same way. Routed afresh alone, the three detours came
  back at 201 to 285 um.

The passes went from four to six. The ECO stage of trial 2 ended at
+0.297 ns at ss with its own timing and the slow-corner stage, with the
allowances of the timing correlation record, read -0.418 ns in round 0 and
+0.152 ns in rounds 3 and 4 with the allowances (+0.551 ns without). Trial
2 stopped there on the antenna fault; the release run repeats every stage
with the three changes.

Base-1
------

Base-1 is the baseline of this release: release 1.2's function in the RTL
and release 1.2's flow. Its estimate read 131.32 mW at the clock stage and
132.35 mW on the routed design before the ECO stages (extracted with the
nominal rules), against 131.65 mW that sign-off gave release 1.2 in release
run 22, by share:

.. list-table::
   :header-rows: 1

   * - share
     - base-1, routed, estimate
     - release 1.2, sign-off
   * - SRAM clock pins
     - 27.76
     - 27.75
   * - SRAM, specification's 5 mW each
     - 40.00
     - 40.00
   * - enable flops
     - 14.31
     - 14.28
   * - other flops
     - 14.01
     - 14.03
   * - clock gates
     - 2.47
     - 2.43
   * - clock inverters and buffers
     - 15.61
     - 15.20
   * - repair buffers
     - 12.66
     - 11.71
   * - rest
     - 5.54
     - 6.24

Base-1 did not reach sign-off. Its clock-balance ECO hung in a patch route
(above) and, restarted with the bound, passed with no marker. Its
slow-corner stage then failed twice: once with 25 shorts left after six
passes, when the detours routed afresh in the fourth pass brought new
markers, and once on ten opens whose marker boxes the patch route could not
read (fixed in 4122a26). A third start, with ten passes, was stopped at
08:28 to leave the machine to release run 24. Its sign-off figures are
therefore missing; release run 22's sign-off of release 1.2, the same
function on release 1.1's placement, stands as the signed-off reference.
