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
SRAMs, from release run 7 (`make signoff` at commit 995499b).

## Targets and results

**The block is signed off.** Release run 7 (a clean clone at commit 995499b,
`make signoff SIGNOFF_ARGS=--record`, figures in `runs/signoff.csv`) ends
SIGNOFF PASS with 29 checks passed and none open. This is release 1.0
(`doc/release.rst`). Two of the project's own limits on the clock trunk stay
missed after three trunk designs: core_clk insertion (4.412 ns against
3.5 ns) and the reach rule (farthest gate 4.157 mm against 3.0 mm). They are
listed in `signoff/pending` with their causes. The RTL is frozen at commit
f95cb0e.

| target | limit | measured (release run 7) | from |
|---|---|---|---|
| link throughput, 63 slots, streams saturated | 1000 permille | 1000 | testbench `+test=workload` |
| testbench, RTL and both netlists | 12 runs pass | pass (bench, gatesim) | sign-off |
| line and branch coverage | 90% | pass | sign-off |
| mutants caught, all / control | 85% / 70% | pass | sign-off |
| equivalence, final netlist to synthesis and to RTL | proved | pass (equiv, rtl) | sign-off |
| clock-domain crossings | every one listed | pass | sign-off |
| setup at ss_100C_1v60, both modes | >= 0 | +0.666 ns | sign-off |
| hold at every corner, both modes | >= 0 | +0.101 ns | sign-off |
| AXI pins against cfg_clk_out at its port | 13.3 ns both ways, hold 0.0 ns | met | sign-off slack |
| clock-pin slew at tt, port-register skew | 150 ps; 2% or 300 ps | pass | sign-off clocks |
| slew, capacitance, port buffers | Liberty and SDC limits | pass | sign-off electrical |
| antennas | clean | pass | sign-off |
| core_clk insertion, pin to every flop and macro | 3.5 ns | **4.412 ns** | trunk report |
| core_clk skew | 0.6 ns | 0.417 ns | trunk report |
| regional gate and clone arrivals | within 0.25 ns | 0.220 ns | trunk report |
| farthest gate from the core_clk pin | 3.0 mm (reach of the trunk) | **4.157 mm** | trunk report |
| link_clk insertion and skew | 3.0 ns, 0.5 ns | 1.551 ns, 0.186 ns | trunk report |
| placement estimate of the insertion | within 10% of the routed figure | 4.148 ns, -6.0% | trunk estimate |
| gated core_clk flops | 85% | 97.0%, every enable met (worst +7.029 ns) | gated-share report |
| static IR drop per rail | 2% | pass at 131.2 mW | sign-off |
| DRC, LVS, routing | clean | clean | sign-off |
| die area | at most 6,184,400 um2 | 6,184,400 um2 (frozen outline) | sign-off goals |
| planned size | about 36,000 instances, 8 macros | 38,197 cells at synthesis, 8 macros | synthesis |
| hand-off views | checked against the design | 6 checks pass, both bad cases refused | `make check-views` |
| scan | 8 chains, within one clock tree each | shift simulation passes | own scan check |

Figures that touch the SRAMs rest on their typical-only timing view and are
estimates. The run records in `runs/` give the cause of each miss, and
`runs/release-7.rst` holds the trunk report and the gated-flop share of the
release run.

## Status

Closed:

- The interface specification, the plan with its derived sizes and the
  rebuilt clock trunk, the design review table and the integration notes
  (`doc/`), and the release note of 1.0.
- The whole RTL at full size (`rtl/`), four streams, every unit; RTL frozen at
  commit f95cb0e.
- The reference model, the generated cases and the twelve-run testbench,
  with coverage and mutants above their bars.
- Constraints for both modes with the AXI pins timed against cfg_clk_out,
  synthesis, the floorplan with a widened W12 write channel, power grid,
  scan swap and stitch, placement, the inverter clock trunk with cloned gates
  and leaf inverters, the scan_en tree, buffered SRAM inputs, routing, the
  clock-balance and repair ECO (stale wires removed, slew repeaters, leaf
  sizes, shift-mode hold), GDS and the checked hand-off views, all rebuilt
  by `make signoff` from a clean checkout in about 40 minutes.
- Every sign-off check: SIGNOFF PASS in release run 7.
- The placement-stage trunk estimate models the rebuilt trunk and agrees
  with the routed report within 10%; CI holds the reach rule and the gate
  spread against it, with a bad case that must fail.

Open (each in `signoff/pending`):

- core_clk insertion 4.412 ns against 3.5 ns after three trunk designs
  (`runs/clock-1.rst` to `clock-3.rst`). The recovery and stream 0 gates
  stand 3.5 to 4.2 mm from the pin, beyond the 3.0 mm that the trunk reaches
  in time, and the latest branch's head net is routed 1.5 mm on met1 below
  the clock layers (`runs/route-2.rst`). A floorplan that moves that logic
  east was not tried.
- The farthest gate clone at 4.157 mm against the 3.0 mm reach rule, for the
  same reason.

Known weaknesses of the project's own checks:

- The placement-stage trunk estimate is calibrated on one routed run, so its
  agreement on the insertion is partly by construction; its wire term per
  mm is fitted to the latest branch, detours included.
- With 0.20 ns as the smallest balance pad, the estimate's gate-spread rule
  cannot fail; the routed trunk report holds the spread.
- The listed-miss bounds that let CI pass the trunk misses leave only
  0.05 ns of room on the estimated insertion, so a placement change that
  moves the farthest sink out by about 0.2 mm fails CI.
- The global router's met4 resources dropped by a third when the W12
  channel was widened, which was not explained (overflow and router
  violations stay at zero).

CI (`make ci`, 14 steps) passed on a clean clone with an empty HOME in
6 minutes 17 seconds at commit 995499b, and again in 6 minutes 24 seconds at
commit 21846e8, which adds only records and documents.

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
| `make trunk-report`, `make gated-share`, `make clock-stages` | clock reports on the routed design |
| `make trunk-estimate`, `make trunk-estimate-routed` | trunk estimate at placement, alone and against the routed trunk report |
| `make check-views`, `make check-views-bad` | checks the hand-off views against the final design and refuses a bad LEF and Liberty |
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
