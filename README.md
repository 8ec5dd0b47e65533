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

![Routed layout, release run 20](doc/images/mstb_routed_release20.png)

The picture is the routed design of release 1.1 with its placement density
over the eight SRAMs, from release run 20 (`make signoff
SIGNOFF_ARGS=--record` from a clean clone at commit bdf6b12, resumed at
commit 1c7c89a; `runs/release-20.rst`), which is not signed off. Release
1.0's picture (release run 7, commit 995499b) is `doc/images/mstb_routed.png`.

## Targets and results

**Release 1.0 (commit 995499b, release run 7) is the signed-off release**,
with core_clk insertion at 4.412 ns against the specification's 3.5 ns.
**Release 1.1 is not signed off.** Its floorplan and clock trunk are rebuilt
for the 3.5 ns limit (`doc/plan.rst`, Floorplan and Clock trunk). Its best
run, release run 20, passes 28 of the sign-off command's 29 checks, setup
and hold included, and fails electrical on one item: the core_clk port meets
the root mux and its copy with no buffer between. On the same design the
trunk report meets insertion (3.281 ns), skew, reach and link_clk but misses
the gate arrival spread (0.322 ns against 0.25 ns) and one clock net's pin
access; the gated-flop share passes. The sign-off figures of release runs
18, 19 and 20 are in `runs/signoff-release-18.csv`, `-19.csv` and `-20.csv`
(written by `--record`); `runs/signoff.csv` keeps release run 7's. The RTL
is frozen at commit f95cb0e except the root clock mux and, since commit
bdf6b12, the AXI read address register.

| target | limit | release 1.0 (release run 7, sign-off) | release 1.1 (release run 20, commit 1c7c89a) | from |
|---|---|---|---|---|
| link throughput, 63 slots, streams saturated | 1000 permille | 1000 | 1000 | sign-off (bench) |
| testbench, coverage, mutants | 12 runs; 90%; 85% / 70% | pass | pass (99.4% lines, 90% mutants) | sign-off |
| equivalence, netlist to RTL | proved | pass | pass | sign-off |
| setup at ss_100C_1v60 | >= 0 | +0.666 ns | +0.241 ns | sign-off |
| hold at every corner, both modes | >= 0 | +0.101 ns | +0.090 ns | sign-off |
| core_clk insertion | 3.5 ns | **4.412 ns** | 3.281 ns | trunk report |
| core_clk skew | 0.6 ns | 0.417 ns | 0.447 ns | trunk report |
| regional gate and clone arrivals | within 0.25 ns | 0.220 ns | **0.322 ns** | trunk report |
| farthest gate or clone from the core_clk pin | 3.6 mm (3.0 mm in 1.0) | **4.157 mm** | 3.526 mm | trunk report |
| trunk and gate-level clock nets on met3 and met4 | pin access on met1 and met2 | 10 nets over, up to 1,537 um | **1 net over** (a repeater's net, 1,793 um on met2) | trunk report |
| balance pads above the latest natural sink | 10 ps | **0.459 ns** | none | trunk report |
| link_clk insertion and skew | 3.0 ns, 0.5 ns | 1.551 ns, 0.186 ns | 1.969 ns, 0.495 ns | trunk report |
| cfg_clk_out after the mean cfg register, ss | (integration) | 0.377 ns | 0.513 ns | trunk report |
| placement estimate, each gate | within 10% of the routed figure | 4.148 ns, -6.0% | **5 of 9 gate arrivals 10.2 to 14.1% late** | trunk estimate |
| gated core_clk flops | 85% | 97.0% | 97.0%, every enable met | gated-share report |
| placement, clocks, DRC, LVS, antennas, IR, power | clean | pass | pass | sign-off |
| electrical (slew, capacitance, fanout, port buffers) | clean | pass | **port buffer: core_clk meets two root muxes**; slew, load and fanout pass | sign-off |
| die area | at most 6,184,400 um2 | 6,184,400 um2 | 6.18439e6 um2 (as recorded) | sign-off |
| hand-off views | checked against the design | 6 checks | **fail** (timing): the ss model's hold constraints on `phy_data[0]` and `phy_k[7]` lie 23 ps under the routed design's; LEF, Liberty, corners, SDC and the chip check (18 figures within 20 ps) pass | `make check-views` |

Figures that touch the SRAMs rest on their typical-only timing view and are
estimates. `runs/release-18.rst`, `runs/release-19.rst` and
`runs/release-20.rst` hold the stage figures, trunk reports, sign-off
summaries and the trials beside them; `runs/release-11.rst` the runs before;
`doc/release.rst` both releases.

## Status

Closed:

- The interface specification, the plan with the rebuilt floorplan and
  clock trunk (reviewed again, findings U1 to U14 in the design review),
  the integration notes and the release notes of 1.0 and 1.1.
- The whole RTL at full size (`rtl/`), four streams, every unit; frozen at
  commit f95cb0e except the root clock mux (an inverting `mux2i_4` with its
  own `clkinv_16`) and the AXI read address, which is registered at the
  handshake since commit bdf6b12, so that the status mux has a full cfg
  period (sign-off of release run 18 read the path from the port at
  -0.248 ns). The testbench, equivalence and the four-state simulation ran
  again after each.
- The reference model, the generated cases and the twelve-run testbench,
  with coverage and mutants above their bars.
- Constraints for both modes, synthesis, the floorplan, power grid, scan
  swap and stitch, placement, the tap trunk with cloned gates and leaf
  inverters, reset and scan_en trees by location, routing with the clock
  nets held to met3 and met4, the balance and repair ECO, a slow-corner
  repair stage, GDS and the hand-off views. `make signoff` rebuilds them
  from a clean checkout.
- Floorplan routability: the channels are sized by the routed demand of
  release run 18 (W12 111 um, R23 152 um, W3 78.5 um; `doc/plan.rst`,
  Floorplan), and the ingress_core region is clear of stream 2's. Two
  different placements (release runs 19 and 20, whose netlists differ)
  then routed with no overflow, no router violation and no antenna fault;
  before, six of six small upstream changes had overflowed.
- Setup at ss: met in release run 20 (+0.241 ns), after the AXI read
  register; sign-off's placement check passes since release run 19.
- Slew and load at every corner (release runs 19 and 20), after a copy of the
  root mux, repeaters on the long trunk branches and the slow-corner repair
  with 15% in hand.
- The global router's met4 resource drop after widening W12, explained from
  the router's own tables (`runs/route-3.rst`).

Open:

- Release 1.1 is not signed off. Release run 20 fails sign-off's electrical
  check on the port-buffer item: core_clk meets the root mux and its copy.
  Taking the copy out brings back the mux's slow rise (1.02 ns at ss into two
  root inverters, release run 18), and two other root splits estimated the
  latest sink at 3.54 and 3.58 ns (`runs/release-20.rst`).
  A port buffer ahead of both muxes (a trial after release run 20) routed
  clean but cost about 0.22 ns of insertion (3.503 ns before the ECO). Not
  yet tried: smaller heads on the repeated branches, which now drive half
  their wire, so that one root inverter could take every head and the mux
  drive it alone.
- `make check-views` fails its timing item on release run 20: the ss
  model's hold constraints on `phy_data[0]` and `phy_k[7]` are 23 ps under
  the routed design's (release run 19 failed its chip item instead, on four
  hold figures 25 to 42 ps off). The SDC item, which failed on release run
  18, passes.
- The trunk report misses the gate arrival spread (0.322 ns against
  0.25 ns): the ECO cannot pad the earliest gates without lifting their own
  latest sinks over the ceiling of the natural latest sink. It also finds
  one repeater net that runs 1.8 mm on met2 down the column channel; with
  the repeater at the route's corner instead (the port-buffer trial) it still
  ran 715 um there before the ECO, and that change is not committed.
- The placement estimate does not model the repeaters or the mux copy and
  misses five gate arrivals by 10.2 to 14.1%; it is recorded, not refitted.
- link_clk skew is 0.495 ns against 0.5 ns in release run 20.
- The integration notes still carry release 1.0's clock and pin figures,
  since 1.1 is not released.

Each open item stands in `signoff/pending` with its figure and cause.

Known weaknesses of the project's own checks:

- The flow's extraction reads the long AXI read path about 4.7% faster than
  sign-off's; the slow-corner stage adds 0.6 ns of setup uncertainty on the
  cfg clocks for that, a figure taken from one run.
- The flow's legality check did not flag the overlap of two regions that
  sign-off's placement check found (release run 18).
- The slow-corner stage's rounds stop only on a met target or after three;
  in release run 19 its later rounds made setup worse (+0.096 to +0.005 ns).
- The ECO's pad ladder comes from one routed design's pads.

CI (`make ci`, 15 steps) passed on a clean clone with an empty HOME at
commits 412241d, 8c8b4b4, e4b026a, 3eaa580 (10 minutes 39 seconds) and
1c7c89a, the commit of release run 20 (10 minutes 4 seconds). Later commits
change only records and documents.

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
| `make cts`, `make route`, `make eco`, `make eco-slow` | clock trunk and trees, routing, clock-balance ECO, slow-corner repair |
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
