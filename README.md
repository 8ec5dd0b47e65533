# Glenrock-MSTB

Glenrock-MSTB is the DisplayPort MST-to-SerDes video bridge of an automotive
display serializer. It takes a two-lane HBR link from the RX PHY as one 72-bit
word per 67.5 MHz link clock, finds the 64-slot MTPs, steers the time slots to
four stream unpackers, buffers each stream in a pair of 512 x 32 SRAMs and
sends 128-bit video containers with stream ID, timestamp and CRC-16 to the
serializer at one per 75 MHz core clock. An AXI4-Lite slave on the divided
37.5 MHz clock holds the slot tables, stream enables and status. The block is
one flat level, `mstb`, on sky130hd with eight `sky130_sram_2kbyte_1rw1r_32x512_8`
macros, signed off in a functional and a scan-shift mode.

![Routed layout](doc/images/mstb_routed.png)

The picture is the routed design with its placement density over the eight
SRAMs, from release run 4 (`make signoff` at commit 935c1f9).

## Targets and results

**The block is not signed off.** The last whole sign-off run (release run 4,
commit 935c1f9, recorded in `runs/signoff.csv`) ends SIGNOFF FAIL with 25
checks passed. Setup and hold are met in both modes at every corner. Antenna
failed on three nets into one SRAM; slack failed only because its open row
had nothing left under it, and that row is now removed; clocks (clock-pin
slew at tt) and electrical (slew on scan_en branches, seven scan_in ports
without a buffer) stood open. Every open item is listed in
`signoff/pending`. The RTL is frozen at commit f95cb0e.

| target | limit | measured (release run 4) | from |
|---|---|---|---|
| link throughput, 63 slots, streams saturated | 1000 permille | 1000 | testbench `+test=workload` |
| testbench, RTL and both netlists | 12 runs pass | pass (bench, gatesim) | sign-off |
| line and branch coverage | 90% | 99.4%, 98.5% | sign-off |
| mutants caught, all / control | 85% / 70% | 90% / 80% | sign-off |
| equivalence, final netlist to synthesis and to RTL | proved | pass (equiv, rtl) | sign-off |
| clock-domain crossings | every one listed | pass | sign-off |
| core_clk setup at ss_100C_1v60, func | >= 0 | +0.604 ns | sign-off |
| hold at ss and ff, func | >= 0 | +0.298 ns (ss), +0.032 ns (ff) | sign-off |
| hold in shift mode | >= 0 | +0.095 ns (tt) | sign-off |
| clock-pin slew at tt | 150 ps | **177.6 ps** on 17 pins | sign-off |
| slew, capacitance, port buffers | Liberty and SDC limits | **221 slew pins over**, 7 bare scan_in ports | sign-off |
| core_clk insertion, pin to every flop and macro | 3.5 ns | **5.634 ns** | trunk report |
| core_clk skew | 0.6 ns | 0.464 ns | trunk report |
| regional gate arrivals | within 0.25 ns | **0.252 ns** | trunk report |
| farthest regional gate from the core_clk pin | 3.7 mm | **3.806 mm** | trunk report |
| link_clk insertion and skew | 3.0 ns, 0.5 ns | 2.049 ns, 0.242 ns | trunk report |
| gated core_clk flops | 85% | 97.0%, every enable with positive setup slack | gated-share report |
| static IR drop per rail | 2% | 0.61% (10.9 mV) at 130.8 mW | sign-off |
| DRC, LVS, routing | clean | clean | sign-off |
| antennas | clean | **3 nets** into one SRAM's data pins | sign-off |
| outline | 4:3 at 45% | 2867.18 x 2156.96 um die, 46.1% at floorplan, 47.6% final | sign-off, floorplan |
| planned size | about 36,000 instances, 8 macros | 38,197 cells, 8 macros | synthesis |
| scan | 8 chains, within one clock tree each | 801 (link), 6 x 1072 and 1068 (core with cfg); shift simulation passes | own scan check |

Figures that touch the SRAMs rest on their typical-only timing view and are
estimates. The run records in `runs/` give the cause of each miss.

## Status

Closed:

- The interface specification, the plan with its derived sizes, the design
  review table (the plan review, the second review and the review of later
  changes) and the integration notes (`doc/`).
- The whole RTL at full size (`rtl/`), four streams, every unit; RTL frozen at
  commit f95cb0e.
- The reference model, the generated cases and the twelve-run testbench,
  with coverage and mutants above their bars.
- Constraints for both modes, synthesis, the designed floorplan, power grid,
  scan swap and stitch, placement, the clock trunk with cloned regional gates,
  routing, the clock-balance ECO, GDS and the hand-off views, all rebuilt by
  `make signoff` from a clean checkout in about 25 minutes.
- The trunk report and the gated-flop share on the routed design.

Open (each in `signoff/pending`):

- Three antenna nets on met4 into the data pins of one SRAM, which the
  router's own check does not see.
- Slew on scan_en branches and seven scan_in ports without a port buffer.
- Clock-pin slew at tt, 28 ps over on 17 pins.
- core_clk insertion (5.63 ns against 3.5 ns), the gate arrival spread
  (0.252 ns against 0.25 ns) and the recovery gate clone at 3.81 mm: the
  trunk as built spends more than the plan's budget before and below the
  gates.
- The AXI pins are now timed against cfg_clk_out at its port; the change
  has not yet been through a whole sign-off run.

## Building

The tools that the project needs are the `signoff` command (the project's
sign-off), the team's synthesis, place-and-route, simulation and equivalence
tools (versions and steps in `tools/README.rst`), OpenROAD for pictures and
the clock reports, KLayout's Python module for the GDS merge, Verilator for
the testbench, and Python 3.11.

Test command: `make ci`

| target | what it does |
|---|---|
| `make synth` | synthesizes the RTL to `build/mstb/synth/mstb.v` |
| `make floorplan` | outline, macros, channels, pins, taps, power grid, scan swap |
| `make place` | placement, scan stitch, port buffers, repair, stage checks |
| `make cts`, `make route`, `make eco` | clock trunk and trees, routing, clock-balance ECO |
| `make finish`, `make views` | final DEF, netlist, GDS and picture; LEF, Liberty, SPEF, SDC |
| `make trunk-report`, `make gated-share` | clock reports on the routed design |
| `make equivalence` | proves a netlist equal to the RTL |
| `make fourstate`, `make scan-shift` | four-state and scan shift simulations |
| `make signoff` | rebuilds everything and runs sign-off and the own checks |
| `make ci` | every check that CI runs |

A stage is redone when the content of its inputs changes. `build/` may be a
link to a folder elsewhere, and every result is rebuilt from the committed
files.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench |
| `model/` | reference model |
| `tests/` | case generator, generated cases, four-state and scan benches, fault cases |
| `constraints/` | SDC by mode |
| `flow/` | Tcl flow library and the block's stage scripts |
| `scripts/` | own layout checks and reports |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | interface specification, plan, design review, integration notes |
| `runs/` | table of runs, run records and the recorded sign-off figures |
| `tools/` | everything that names the team's tools |
