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

![Routed layout of release 1.4, release run 28](doc/images/mstb_routed_release28.png)

The picture is the routed design of release 1.4, with its placement density
over the eight SRAMs, from release run 28 (`make signoff
SIGNOFF_ARGS=--record` from a clean clone at commit 34b4ca4;
`runs/release-28.rst`). Release 1.3's picture (release run 24, commit
4122a26) is `doc/images/mstb_routed_release24.png`, release 1.2's (release
run 22, commit 0651666) `doc/images/mstb_routed_release22.png`, release 1.1's
(release run 21, commit ba9e6d2) `doc/images/mstb_routed_release21.png` and
release 1.0's (release run 7, commit 995499b) `doc/images/mstb_routed.png`.

## Targets and results

**Release 1.4 (commit 34b4ca4, release run 28) is signed off**: one
`make signoff SIGNOFF_ARGS=--record` from a clean clone synthesized the RTL
of release 1.3 (the lock holds it), placed it with 569 spare cells and 31 tie
cells in 31 islands (`doc/spares.rst`), laid it out, wrote the views and
ended SIGNOFF PASS on `mstb` with 29 judged checks, the power goal of 110 mW among them (100.79 mW). Every own step passes: the trunk report (its ten limits met, no spare a clock sink), the placement estimate against the routed trunk, the gated-flop share (62 spare flops left out), `make check-views` with the spare table and its bad cases, the scan shift, four-state and clock gate simulations, the floorplan check with the spares and the idle power. Release 1.3 (commit 4122a26, release run 24),
1.2 (commit 0651666, release run 22), 1.1 (commit ba9e6d2, release run 21)
and 1.0 (commit 995499b, release run 7) were signed off before. The sign-off
figures are in `runs/signoff.csv` (release run 28), `runs/signoff-release-24.csv`,
`runs/signoff-release-22.csv` (rows `mstb` and `mstb_eco1`),
`runs/signoff-release-21.csv` and `runs/signoff-release-7.csv`, written by
`--record`. Release runs 25 to 27 came before it and are not releases
(`runs/release-26.rst`). Commits after 34b4ca4 change records and documents
only.

| target | limit | release 1.0 (release run 7, commit 995499b) | release 1.1 (release run 21, commit ba9e6d2) | release 1.2 (release run 22, commit 0651666) | release 1.3 (release run 24, commit 4122a26) | release 1.4 (release run 28, commit 34b4ca4) | from |
|---|---|---|---|---|---|---|---|
| workload power at tt | at most 110 mW (goal of 1.3) | | 131.3 mW | 131.6 mW | **100.35 mW** | **100.79 mW** | sign-off (power, goals) |
| power with every stream disabled, link running | (integration) | | 59.8 mW (in release run 22) | | 60.8 mW | 61.1 mW | sign-off (power, `make idle-power`) |
| link throughput, 63 slots, streams saturated | 1000 permille | 1000 | 1000 | 1000 | 1000 | 1000 | sign-off (bench) |
| testbench, coverage, mutants | 12 runs; 90%; 85% / 70% | pass | pass (99.4% lines, 98.5% branches, mutants 90% / 80%) | pass (99.7% lines, 98.8% branches, mutants 96.7% / 90%, with the busy checks of the bench patch) | pass (mutants 90% / 90%) | pass (99.7% lines, 98.1% branches, mutants 93.3% / 90.0% with the extra bench, which catches `mstb_unpacker_msa` line 71) | sign-off |
| equivalence, netlist to RTL | proved | pass | pass | pass (ECO layout to the patched netlist and RTL) | pass | pass (spares in the netlist) | sign-off |
| setup at ss_100C_1v60 | >= 0 | +0.666 ns | +0.297 ns | +0.039 ns | +0.241 ns | +0.087 ns | sign-off |
| hold at every corner, both modes | >= 0 | +0.101 ns | +0.158 ns | +0.158 ns | +0.104 ns | +0.096 ns | sign-off |
| core_clk insertion | 3.5 ns | **4.412 ns** | 3.008 ns | 3.012 ns | 3.375 ns | 3.398 ns | trunk report |
| core_clk skew | 0.6 ns | 0.417 ns | 0.391 ns | 0.393 ns | 0.454 ns | 0.430 ns | trunk report |
| regional gate and clone arrivals | within 0.25 ns | 0.220 ns | 0.212 ns | 0.213 ns | 0.214 ns | 0.232 ns | trunk report |
| farthest gate or clone from the core_clk pin | 3.6 mm (3.0 mm in 1.0) | **4.157 mm** | 3.526 mm | 3.526 mm | 3.526 mm | 3.526 mm | trunk report |
| trunk and gate-level clock nets on met3 and met4 | pin access on met1 and met2 | 10 nets over, up to 1,537 um | none over (635 nets) | none over (635 nets) | none over (935 nets) | none over (926 nets) | trunk report |
| balance pads above the latest natural sink | 10 ps | **0.459 ns** | none | none | none | none | trunk report |
| link_clk insertion and skew | 3.0 ns, 0.5 ns | 1.551 ns, 0.186 ns | 1.363 ns, 0.057 ns | 1.364 ns, 0.058 ns | 1.315 ns, 0.043 ns | 1.369 ns, 0.044 ns | trunk report |
| cfg_clk_out after the mean cfg register, ss | (integration) | 0.377 ns | 0.536 ns | 0.537 ns | 0.385 ns | 0.439 ns | trunk report |
| placement estimate, each gate | within 10% of the routed figure | 4.148 ns, -6.0% | **2 of 9 gate arrivals 10.2 and 11.1% late** | (release 1.1's placement; **10.2 and 11.1%** again in release run 22) | every gate within 10%, the worst 9.5% late | every gate within 10%, the worst 9.0% late | trunk estimate |
| gated core_clk flops | 85% | 97.0% | 97.0%, every enable met | 97.0%, every enable met | 97.0%, every enable met | 97.0%, every enable met, 62 spare flops left out | gated-share report |
| placement, clocks, DRC, LVS, antennas, IR | clean | pass | pass (IR 0.56%) | pass (IR 0.56%) | pass (IR 0.43%) | pass (IR 0.43%) | sign-off |
| electrical (slew, capacitance, fanout, port buffers) | clean | pass | pass | pass | pass | pass | sign-off |
| die area | at most 6,184,400 um2 | 6,184,400 um2 | 6,184,393 um2 | 6,184,393 um2 | 6,184,393 um2 | 6,184,393 um2, utilization 47.9% with the spares | sign-off |
| ECO cells added, removed, resized, moved | 1000, 200, 0, 0 (plan) | | | 822, 188, 0, 0 | (no ECO) | (no ECO; use trial: 0, 0, 0, 0) | sign-off (frozen, goals) |
| ECO nets rerouted | 5000 (plan) | | | 4,583 | | (use trial: 17 nets touched) | sign-off (frozen, goals) |
| clock tree, pins, pin order, outline, ports of 1.1 | unchanged | | | unchanged | the floorplan of 1.1 from the same script, a new clock tree | the floorplan of 1.1 from the same script, a new clock tree | sign-off (frozen) in 1.2; floorplan check in 1.3 |
| hand-off views | checked against the design, none optimistic | 6 checks | **fail** (timing: hold 22 ps optimistic on two link inputs); all 7 checks pass on release 1.1's layout in release run 22 with the hold constraints and clock-to-output taken from OpenROAD | all 7 checks pass on the ECO's layout; `container_valid` leaves 0.146 ns later at ss than in 1.1 (6.8719 ns), which the integration notes give | all 7 checks pass | all 8 checks pass, the spare table among them | `make check-views` |
| spare cells | about 1.5% of the synthesized cells, every region, none in a halo, channel or pin band | | | | | 569 spares and 31 ties in 31 islands (1.54% of 37,025), floorplan check passes | placement stage, floorplan check |
| use trial in metal alone | sign-off frozen with the base layers kept, and timing | | | | | frozen (base layers, placement, ports, pins, pin order, outline), slack (+0.087 / +0.096 ns), equivalence, electrical, structure, placement, routing and antenna pass; DRC and LVS clean in a run of their own | sign-off (`signoff/mstb_spare_trial.toml`) |
| patch routes repeat | the same layout from one database | | | | | three runs of the slow-corner and finishing stages: the same DEF, database and netlist, sign-off slack +0.087471 / +0.096103 ns twice | `runs/patch-routes.rst` |

Up to release 1.4 the trunk report took `core_clk` insertion and skew over
7,259 flop and macro clock pins and left out the cfg registers behind the
divider gate, which the requirement covers too. It now counts every flop and
macro clock pin below the `core_clk` pin. On the layout of commit 4ef50f1
that gives 3.398 ns of insertion and 0.430 ns of skew at ss over 7,527 pins,
268 of them cfg registers, and the latest cfg register arrives at 3.293 ns
(`runs/cfg-sinks.rst`).

Figures that touch the SRAMs, power included, rest on their typical-only
timing view and are estimates; the port gates' saving rests on its flat
clock-pin energy, charged at every edge whether the port is selected or not.
`runs/release-28.rst` holds release run 28's figures; `runs/release-26.rst`
release runs 25 to 27 and why each stopped or failed; `runs/spares.rst`
layout trial S1, the use trials and what S1 changed; `runs/patch-routes.rst`
where the patch routes stuck, the iteration bound, and the stages run three
times from one database; `runs/release-24.rst` and `runs/release-23.rst`
release 1.3; `runs/power-trials.rst`, `runs/timing-correlation.rst`,
`runs/repair-buffers.rst`, `runs/eco1-trials.rst` and earlier records the
runs of 1.3 to 1.0; `doc/release.rst` all five releases.

## Status

Closed:

- Release 1.4: one `make signoff SIGNOFF_ARGS=--record` from a clean clone at commit 34b4ca4 (release run 28) synthesizes the RTL, places the spares, lays out the block and gives SIGNOFF PASS on `mstb` with the power goal met (100.79 mW against 110 mW), setup +0.087 ns and hold +0.096 ns, IR 0.43%, DRC and LVS clean; every own step passes on its final design (`runs/release-28.rst`).
- Spare cells (`doc/spares.rst`, reviewed before the layout took them,
  W1 to W13 in the design review): 31 islands of a fixed mix, two NAND, two
  NOR, two inverters, a buffer, two AND-OR-invert and two OR-AND-invert
  cells, an XOR, a mux, a delay cell, two diodes and two scan flops with
  reset, and a clock gate in the first island of each region, placed after
  global placement among the registers of each region (ingress link and
  core sides, framer, the four streams, recovery, config, packer, clock
  unit) in proportion to their count: 569 spares and 31 tie cells, 1.54% of
  the 37,025 synthesized cells. Inputs tie to the island's tie cell,
  outputs are open, the flops are held in reset on no clock net and no
  chain, and all but the flops are `dont_touch`. The placement stage checks
  every spare clear of the macro margins, channels and pin bands after
  legalization. Utilization inside the frozen outline with the spares:
  47.9% by sign-off (47.3% at the placement stage).
- Own checks that name the spares, each seen to fail on its bad case: the
  floorplan check (islands in their regions, the mix, the keepouts, counts
  by region and kind) and its scan item (62 spare flops, none on a chain),
  the gated share (spare flops left out and counted), the trunk report's
  tenth limit (no spare is a clock sink), and the spare table among the
  hand-off views (`mstb.spares.csv`), which check-views compares with the
  design.
- The metal-only ECO stage (`make metal-eco METAL_ECO=NAME`,
  `flow/mstb/metal_eco.tcl`) and its use trial (`eco/mstb_spare_trial`): one
  spare of each kind in the config region's first island is wired into a
  config register's output in metal alone, the function unchanged, both
  spare flops on the register's leaf clock net, one behind the spare clock
  gate. On release run 28's database: 17 nets touched, no cell moved, added or removed, routed clean; sign-off's frozen check with the base layers kept passed, and so did slack (+0.087 ns, +0.096 ns), equivalence, electrical, structure, placement, routing and antenna, and in a run of their own DRC and LVS (`runs/spares.rst`).
- Runs that repeat: every patch route that ran to the five-minute bound in
  release runs 23 and 24 stuck at the north-east corner of stream 3's B
  macro, W12's east mouth, where nets from W12's buffers turn south into
  stream 3 and long nets of the east band pass between the macro's
  obstructions and a VGND strap. The bound is now a count of router
  iterations, a pass is carried on while its markers fall, and clock nets at
  a marker keep their wires (one was routed afresh onto met1 and met2 in
  layout trial S1). Three runs of release run 28's slow-corner and finishing
  stages from its ECO database at 8 threads gave the same DEF, database and
  netlist, and sign-off's slack check read +0.087471 ns setup and +0.096103
  ns hold on each copy (`runs/patch-routes.rst`).
- The MSA survivor: an extra bench of the sign-off configuration
  (`tests/msa`, `[[extra_bench]]` in `signoff/mstb.toml`), written from the
  interface specification and driving the ports only, changes every MSA
  field from frame to frame and moves stream 3's MSAs over every slot of
  whole link words. Sign-off's mutants check catches `mstb_unpacker_msa`
  line 71 with it in an ordinary run (release runs 26 and 28). An extra
  bench counts for coverage and mutants but not at `--release`, where the
  main bench alone binds (its figures: lines 99.7%, branches 98.1%, mutants 90.0% / 90.0% in release run 28).
- CI back under 20 minutes: the function step runs beside a chain of the
  other 16 steps. CI passed on clean clones with an empty HOME at commit
  4eafeb7 in 14 minutes 30 seconds and at 34b4ca4 in 15 minutes 32 seconds,
  with release runs sharing the machine (25 minutes 9 seconds at 4122a26
  before).
- The clock stage's root split is an `inv_12` and heads above 0.4 pF get a
  repeater, after layout trial S1's trunk slews (`runs/spares.rst`); the
  slow-corner stage lets a held reset net over the slew margin go for repair,
  after release run 26's reset hop of 1.17 ns at ss (`runs/release-26.rst`).
- Release 1.3 and earlier: SIGNOFF PASS in release runs 24, 22, 21 and 7.
- The interface specification, the plan, the spare cell plan, the power
  plan, the design review (R to W findings with the runs that cover them),
  the integration notes (where the spares are and how a metal-only change
  uses them) and the release notes of 1.0 to 1.4.

Open:

- The mouths of the macro columns stay crowded for patch routes, W12's east
  mouth most of all: the patches there still take up to 15 passes. A
  placement blockage at each mouth and a met4 strap offset clear of the
  columns' edges are untried (`runs/patch-routes.rst`).
- W7 of the spare plan's review: the own checks know spares by name and
  require them tied, so a design with a used spare flop fails the gated
  share and the trunk report's spare sinks item until they learn to judge a
  used spare as logic. W13: stitching a spare flop into a scan chain was not
  tried.
- The use trial was judged by sign-off's frozen, slack, equivalence,
  electrical, structure, placement, routing, antenna, DRC and LVS checks;
  power, IR, the benches and the rest were not run on its layout.
- Two items of the power work stay as in 1.3: leaf and mid inverters not
  resized, cloned gates not merged, and the ingress FIFO on `link_clk` not
  gated.

`signoff/pending` is empty: no sign-off item is open.

Known weaknesses of the project's own checks and of the design:

- Sign-off's mutants item passes at 93.3% / 90.0% with both benches on the
  RTL of commit c91d1b7 (85.0% in control before `link_stop` gained its core
  reset in scan mode). Three mutants survive, each with a written argument
  below. `read_pending` never reset (`mstb_packer` line 84) is caught by that
  reset, the only input that shows it: in functional use the synchronizer
  holds a core reset over at least two core edges, the packer gate is open
  whenever a read is in flight, and the first edge clears the flop from the
  emptied FIFOs. `tail_bytes[52]`
  stuck at 0 in stream 3's pack (`mstb_unpacker_pack` line 152) and
  `act_count` never reset (`mstb_framer_lock` line 66) were proved
  equivalent. The arguments, by reasoning and not by simulation:
  - `mstb_unpacker_queue` line 90, the drop condition `next_drop_in &&
    !offer_marker[w].line_start` stuck at 0 in stream 3. No input makes the
    condition true, so the mutant changes no port. The queue holds at most
    four entries and its head leaves in every cycle in which one is held
    (written, or lost to a full FIFO), so `room` is at least 1 for a cycle's
    first push, and only the second push can be lost. A cycle pushes two
    words only at a line end, and the second is the line's last word, so
    `drop_in` is set only in the cycle after a line has ended. The stream's
    next push is then the first word of a later line, with its line start
    set, because the pack pushes nothing between a line end and the next BE,
    and after a resync it takes bytes only from the next BE. That push is
    taken and clears `drop_in`, and a disable or reset clears it as well.
    The pixel size that the marker now carries does not enter the condition.
  - `mstb_clocks` line 151, `core_hold` stuck at 0 for the stream gates.
    Every stream register that is read later is reset asynchronously by the
    core reset, and the others load only with a valid word or a write, which
    the reset rules out, so closed gates change nothing there; a cfg clear
    still opens them through its own term. The one register that the first
    open edge after the release changes is the unpacker's `flushed` (reset to
    1, loaded with `~enable`), and it only asks for a flush edge at a
    disable. The SRAM ports see no edge in a reset, since their own gates
    follow the access.
  - `mstb_framer` line 264, `locked && !in_aligned` stuck at 0 in the front
    gate's need. `in_pending` rises at the core edge at which `in_aligned`
    falls, the next edge registers the front need and the one after passes
    the pop, at which the framer clears `locked`; until then `in_pending`
    holds the need, so the gate's enable is the same in every cycle.
- Setup at ss is +0.087 ns in release run 28, less than 1.3's +0.241 ns. The
  iteration bound moves the layout after routing as any rerun under the old
  bound did; two runs of the new patch routes on release 1.3's database read
  +0.192 and +0.180 ns.
- The GDS files of repeated runs differ in the time stamps of their library
  and structure headers only.
- The clock gate bench's read-hold check has not been seen to fail alone,
  and the regional gates are its reference and are not checked themselves.
- The setup allowances of the slow-corner stage were fitted on the two
  layouts of release run 22 and are pessimistic on typical endpoints. The
  functional ECO stage keeps its own 0.6 ns cfg allowance and the
  platform's cut resistances, and the routing and balance stages time both
  corners in one session.
- The read gates' enables have the least margin of any gate.
- The placement estimate of power has no clock tree (about 15 mW short).
- The spread bad case of the placement estimate is an unbalanced trunk.
- The flow's legality check did not flag the overlap of two regions that
  sign-off's placement check found (release run 18). The ECO's pad ladder
  comes from one routed design's pads, and tap trims stay held on the
  routed design.

CI (`make ci`, 17 steps) passed on a clean clone with an empty HOME at
commit 34b4ca4, release 1.4's, in 15 minutes 32 seconds while release run 28
shared the machine. Later commits change records and documents only.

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
| `make power-bench`, `make power-bench-fault` | the clock gate bench (four main-bench runs with the gate checks, and a unit check) and its faulty RTL copies |
| `make power-estimate STAGE=place\|cts\|route\|final`, `make power-estimate-bad` | workload power at tt on a stage's own database, by share and by unit, and its bad inputs |
| `make idle-power` | sign-off's power check with every stream disabled and the link running (`signoff/mstb_idle.toml`) |
| `make metal-eco METAL_ECO=NAME`, `make metal-eco-signoff METAL_ECO=NAME` | a change in metal alone on the final database, from `eco/NAME/changes.tcl` (the spares' use trial is `mstb_spare_trial`), and its sign-off configuration |
| `make msa-bench` | the sign-off configuration's extra bench (`tests/msa`) in the simulator |
| `make reset-arcs` | paths from the synchronized front reset and core hold through the flops they clear, with the timer's reset-to-output arcs (a report, no limit) |
| `make reset-bench`, `make reset-bench-fault` | link resets at every phase of the core clock, with a check that the front's outputs change only at core edges (`tests/resets`), and a copy of the RTL with the front reset asserted at once, which must fail |
| `make ECO=NAME eco-src eco-synth eco-layout` | a functional ECO on the released database: patched copy of the sources (`eco/NAME`), its synthesis, the cone carrier and the ECO stage; none is open |
| `make signoff` | rebuilds the layout and views, runs sign-off, and the own checks on the final design |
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
| `tests/` | case generator, generated cases, the extra bench, four-state, scan, clock gate and reset benches, fault cases |
| `constraints/` | SDC by mode |
| `flow/` | Tcl flow library and the block's stage scripts |
| `scripts/` | own layout checks and reports |
| `signoff/` | sign-off configurations (the block, idle power, the spares' use trial), locked limits, open items |
| `doc/` | interface specification, plan, spare cell plan, power plan, design review, integration and release notes |
| `eco/` | change files of metal-only ECOs (the spares' use trial) |
| `runs/` | table of runs, run records and the recorded sign-off figures |
| `tools/` | everything that names the team's tools |
