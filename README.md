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
SRAMs, from release run 7 (`make signoff` at commit 995499b, release 1.0);
release 1.1 has no finished layout yet.

## Targets and results

**Release 1.0 is the signed-off release.** Release run 7 (a clean clone at
commit 995499b, `make signoff SIGNOFF_ARGS=--record`, figures in
`runs/signoff.csv`) ends SIGNOFF PASS with 29 checks passed, but with
core_clk insertion at 4.412 ns against 3.5 ns. Release 1.1 rebuilds the
floorplan and the clock trunk for that limit (`doc/plan.rst`, Floorplan and
Clock trunk). Its release runs did not finish: release run 8 (commit
412241d), release run 9 (commit 3832bc8) and release run 10 (commit 6db9750)
stopped in the ECO on router faults that its patch routes could not clear,
so 1.1 is not signed off. On release run 9's routed design the rebuilt
trunk gives 3.392 ns of insertion before the ECO and 3.374 ns after its
balance rounds, and release run 10 repeated those figures.
The RTL is frozen at commit f95cb0e except the root clock mux.

| target | limit | release 1.0 (release run 7, sign-off) | rebuilt design (release run 9, flow) | from |
|---|---|---|---|---|
| link throughput, 63 slots, streams saturated | 1000 permille | 1000 | 1000 (testbench on the RTL, CI at 8c8b4b4) | testbench `+test=workload` |
| testbench, coverage, mutants | 12 runs; 90%; 85% / 70% | pass | pass (CI at 8c8b4b4) | sign-off |
| equivalence, placed netlist to RTL | proved | pass | pass (CI at 8c8b4b4) | equivalence |
| setup at ss_100C_1v60 | >= 0 | +0.666 ns | -0.074 ns routed, -0.155 ns before the ECO's final repair | sign-off / flow |
| hold at every corner | >= 0 | +0.101 ns | +0.011 ns routed at ff | sign-off / flow |
| core_clk insertion | 3.5 ns | **4.412 ns** | 3.392 ns routed, 3.374 ns after the ECO's balance | trunk report / ECO |
| core_clk skew | 0.6 ns | 0.417 ns | 0.780 ns routed, before the ECO's balance | trunk report |
| regional gate and clone arrivals | within 0.25 ns | 0.220 ns | **0.282 ns** after the ECO's balance | trunk report / ECO |
| farthest gate or clone from the core_clk pin | 3.6 mm (3.0 mm in 1.0) | **4.157 mm** | 3.521 mm | trunk report |
| trunk and gate-level clock nets on met3 and met4 | pin access on met1 and met2 | 10 nets over, up to 1,537 um | **1 net over, 387 um** | trunk report |
| balance pads above the latest natural sink | 10 ps | **0.459 ns** | 0 (held by the ECO) | trunk report / ECO |
| link_clk insertion and skew | 3.0 ns, 0.5 ns | 1.551 ns, 0.186 ns | 1.343 ns, 0.088 ns | trunk report |
| placement estimate, insertion and each gate | within 10% of the routed figure | 4.148 ns, -6.0% | insertion 3.416 ns against 3.392 ns routed before the ECO, +0.7%; **7 of 9 gate arrivals 10 to 24% late** | trunk estimate |
| gated core_clk flops | 85% | 97.0% | not run | gated-share report |
| DRC, LVS, antennas, IR, electrical | clean | pass | not run | sign-off |
| die area | at most 6,184,400 um2 | 6,184,400 um2 | 6,184,400 um2 (frozen outline) | sign-off goals |
| hand-off views | checked against the design | 6 checks | 7 checks and 4 bad cases on the build of fbf9be1 | `make check-views` |

Figures that touch the SRAMs rest on their typical-only timing view and are
estimates. The run records in `runs/` give the cause of each miss, and
`runs/release-9.rst` holds release run 9's stage figures, the trunk report
of its routed design and the patch routes that stopped release run 10. Release 1.0 (release run 7, commit
995499b) is described in `doc/release.rst` and `runs/release-7.rst`.

## Status

Closed:

- The interface specification, the plan with the rebuilt floorplan and
  clock trunk (reviewed again, findings U1 to U14 in the design review),
  the integration notes and the release notes of 1.0 and 1.1.
- The whole RTL at full size (`rtl/`), four streams, every unit; frozen at
  commit f95cb0e except the root clock mux, which became an inverting
  `mux2i_4` with its own `clkinv_16` for 1.1 (equivalence, the testbench and
  the four-state simulation run again).
- The reference model, the generated cases and the twelve-run testbench,
  with coverage and mutants above their bars.
- Constraints for both modes, synthesis, the floorplan with the eastern
  unpackers and recovery, power grid, scan swap and stitch, placement, the
  tap trunk with cloned gates and leaf inverters, reset and scan_en trees by
  location, routing with the clock nets held to met3 and met4, the balance
  and repair ECO, GDS and the checked hand-off views with the OCV derate and
  the AXI timing for a chip that clocks the fabric from cfg_clk_out. `make
  signoff` rebuilds them from a clean checkout, but for 1.1 it has not yet
  passed the ECO (release runs 8 to 10), and the view checks ran on the
  build of commit fbf9be1.
- The rebuilt trunk: the natural latest sink fell from 3.97 ns to 3.37 ns
  on the routed design, and the ECO keeps the pads under it
  (`runs/clock-4.rst`).
- The global router's met4 resource drop after widening W12, explained from
  the router's own tables: an off-track fallback at 80 um, nothing lost
  (`runs/route-3.rst`).

Open:

- Release 1.1 is not signed off. Release runs 8, 9 and 10 stopped in the
  ECO (`runs/clock-4.rst`, `runs/release-9.rst`): the last two on shorts
  that the final repair's patch route leaves at the west mouth of W12,
  beside macro A2's corner.
- core_clk insertion is met on release run 9's routed design (3.392 ns)
  but not yet on a finished and signed-off design.
- The gate arrival spread, 0.282 ns against 0.25 ns after the ECO's
  balance: the earliest gates, whose trees are longest, have no headroom
  for a pad under the ceiling.
- One head net (stream 2's western group) runs 387 um on met1, over its
  pin-access allowance of 240 um.
- cfg_clk_out reaches its port 0.651 ns after the mean cfg register
  (0.377 ns in 1.0); the port's driver was not rebalanced against the cloned
  config tree.

Each open item stands in `signoff/pending` with its figure and cause.

Known weaknesses of the project's own checks:

- The placement estimate of the new trunk was compared with one routed
  design, before the ECO, and not with a finished one. Its insertion came
  within 0.7%, but 7 of the 9 regional gates' arrivals were 10 to 24% later
  than routed, so its check fails there; the routed gates carry the clock
  stage's pads, which the estimate's balance chooses differently.
- The trunk report's two new rules were seen to fail on release 1.0's
  layout and on their bad cases, but have not yet judged a finished design
  of the new trunk.
- The ECO's pad ladder and trim values are the clock stage's measurements
  on one build.

CI (`make ci`, 15 steps) passed on a clean clone with an empty HOME in
9 minutes 51 seconds at commit 412241d, in 10 minutes 14 seconds at commit
8c8b4b4, and in 11 minutes 18 seconds at commit e4b026a.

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
| `make clock-reports-bad`, `make trunk-estimate-bad`, `make trunk-estimate-spread-bad` | bad cases that the clock reports and the estimate must refuse |
| `make check-views`, `make check-views-bad` | checks the hand-off views against the final design and at a stand-in chip, and refuses bad views |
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
