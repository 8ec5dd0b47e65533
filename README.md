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

![Routed layout, release run 18](doc/images/mstb_routed_release18.png)

The picture is the routed design of release 1.1 with its placement density
over the eight SRAMs, from release run 18 (`make signoff
SIGNOFF_ARGS=--record` from a clean clone at commit 3eaa580), which is not
signed off. Release 1.0's picture (release run 7, commit 995499b) is
`doc/images/mstb_routed.png`.

## Targets and results

**Release 1.0 (commit 995499b, release run 7) is the signed-off release**,
with core_clk insertion at 4.412 ns against the specification's 3.5 ns.
**Release 1.1 is not signed off.** Its floorplan and clock trunk are rebuilt
for the 3.5 ns limit (`doc/plan.rst`, Floorplan and Clock trunk), and release
run 18 is the first of its release runs to reach sign-off: every clock
target is met on its finished design (trunk report: insertion 3.258 ns,
skew 0.468 ns, gate spread 0.223 ns, farthest gate 3.521 mm, link_clk
1.343/0.087 ns, no clock net beyond its pin access, no pad over the natural
latest sink) and the gated-flop share passes (97.0%), but the sign-off
command ends SIGNOFF FAIL with 26 checks passed and three failed:
placement (381 cells of stream 2 in the overlap of its region with the
ingress's), slack (one AXI read path, -0.248 ns at ss) and electrical
(81 pins over the slew limit at ss, worst 4.386 ns, and four over their
capacitance). The sign-off figures of release run 18 are in
`runs/signoff-release-18.csv` (written by `--record`); `runs/signoff.csv`
keeps release run 7's. The RTL is frozen at commit f95cb0e except the root
clock mux.

| target | limit | release 1.0 (release run 7, sign-off) | release 1.1 (release run 18, commit 3eaa580) | from |
|---|---|---|---|---|
| link throughput, 63 slots, streams saturated | 1000 permille | 1000 | 1000 | sign-off (bench) |
| testbench, coverage, mutants | 12 runs; 90%; 85% / 70% | pass | pass | sign-off |
| equivalence, netlist to RTL | proved | pass | pass | sign-off |
| setup at ss_100C_1v60 | >= 0 | +0.666 ns | **-0.248 ns** (AXI read into `u_config`; 5 endpoints, -0.579 ns in all) | sign-off |
| hold at every corner | >= 0 | +0.101 ns | +0.077 ns | sign-off |
| core_clk insertion | 3.5 ns | **4.412 ns** | 3.258 ns (1.228 ns at ff) | trunk report |
| core_clk skew | 0.6 ns | 0.417 ns | 0.468 ns | trunk report |
| regional gate and clone arrivals | within 0.25 ns | 0.220 ns | 0.223 ns | trunk report |
| farthest gate or clone from the core_clk pin | 3.6 mm (3.0 mm in 1.0) | **4.157 mm** | 3.521 mm | trunk report |
| trunk and gate-level clock nets on met3 and met4 | pin access on met1 and met2 | 10 nets over, up to 1,537 um | none over | trunk report |
| balance pads above the latest natural sink | 10 ps | **0.459 ns** | none | trunk report |
| link_clk insertion and skew | 3.0 ns, 0.5 ns | 1.551 ns, 0.186 ns | 1.343 ns, 0.087 ns | trunk report |
| cfg_clk_out after the mean cfg register, ss | (integration) | 0.377 ns | 0.343 ns | trunk report |
| placement estimate, insertion and each gate | within 10% of the routed figure | 4.148 ns, -6.0% | insertion +4.8%; **5 of 9 gate arrivals 10.2 to 12.7% late** | trunk estimate |
| gated core_clk flops | 85% | 97.0% | 97.0%, every enable met | gated-share report |
| clocks, DRC, LVS, antennas, IR, power | clean | pass | pass | sign-off |
| legal placement | clean | pass | **381 cells in two regions' overlap** | sign-off |
| electrical (slew, capacitance) | clean | pass | **81 slew and 4 capacitance pins at ss** | sign-off |
| die area | at most 6,184,400 um2 | 6,184,400 um2 | 6.18439e6 um2 (as recorded) | sign-off |
| hand-off views | checked against the design | 6 checks | **fail**: the written functional SDC defines cfg_clk on no pin; the chip check passes (18 figures within 20 ps) | `make check-views` |

Figures that touch the SRAMs rest on their typical-only timing view and are
estimates. `runs/release-18.rst` holds release run 18's stage figures,
trunk report and sign-off summary; `runs/release-11.rst` the runs and trials
before it; `doc/release.rst` both releases.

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
  and repair ECO, GDS and the hand-off views. `make signoff` rebuilds them
  from a clean checkout and ran through in release run 18.
- The clock targets of release 1.1 on a finished design (release run 18):
  core_clk insertion 3.258 ns against 3.5 ns, with every other clock target
  and the gated-flop share met. On the way the ECO gained the rerouting of
  clock nets that the global router had pushed onto met1 (the head that ran
  410 um there cost 0.12 ns), pads chosen by their routed delays with a
  window for the gate spread, a faster cfg_clk_out driver and port buffer,
  keepouts across the channel mouths and patch routes that free the nets
  round a stuck marker (`runs/release-11.rst`).
- The global router's met4 resource drop after widening W12, explained from
  the router's own tables (`runs/route-3.rst`).

Open:

- Release 1.1 is not signed off: release run 18 fails placement, slack and
  electrical (above). The causes found so far: the ingress_core region
  (x up to 710 um) overlaps stream 2's (from 660 um); the AXI read paths are
  timed from cfg_clk_out's late latency at sign-off (3.546 ns at ss) while
  the flow's ECO, with both corners loaded, read +0.303 ns on them; the slew
  misses sit on repair buffers (`load_slew32276`, `load_slew32286`), whose
  nets have not yet been read for a cause, and one SRAM output
  (`g_stream[2]` B, `dout1[16]`) drives 30 fF against 27.6 fF. None of these
  was fixed in a finished run.
- The floorplan's routability is fragile at W12's west mouth: release run
  10's placement routes clean and repeats exactly, but each of the six small
  upstream changes tried gave 810 to 2,117 gcell edges over, in the
  placement's estimate or the global route (`runs/release-11.rst`).
  Release runs 11 to 13 stopped there, and the routed design of release runs
  14 to 18 is release run 10's.
- The ECO's patch routes at W12's mouth corners needed the nets passing a
  marker routed afresh to close (release run 18). A full reroute along the
  guides instead (commit ad8975d, taken back in the next commit) cleared the
  markers in a trial but left -1.878 ns of setup and an SRAM antenna fault.
- Making the two regions disjoint (ingress_core up to x = 640 um) was tried
  in placement only: the estimate gave 1,977 gcell edges over and the clock
  stage stopped on the lost `core_rst_sync_n` (`runs/release-18.rst`).
- The hand-off views' functional SDC defines cfg_clk on no pin of the
  written netlist, so `make check-views` fails on release run 18; the
  chip-level check passes.
- The placement estimate misses five gate arrivals by 10.2 to 12.7%; it is
  recorded, not refitted.

Each open item stands in `signoff/pending` with its figure and cause.

Known weaknesses of the project's own checks:

- The flow's own timing, with both corners loaded in one session, read the
  AXI read paths 0.55 ns better than sign-off on release run 18 (the
  generated cfg_clk_out's latency mixes the corners); its repairs therefore
  did not see that miss.
- The flow's legality check did not flag the overlap of two regions that
  sign-off's placement check found.
- The ECO's pad ladder comes from one routed design's pads.

CI (`make ci`, 15 steps) passed on a clean clone with an empty HOME at
commits 412241d, 8c8b4b4, e4b026a and, in 10 minutes 39 seconds, at commit
3eaa580, the commit of release run 18.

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
