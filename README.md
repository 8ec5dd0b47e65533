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

![Routed layout of release 1.3, release run 24](doc/images/mstb_routed_release24.png)

The picture is the routed design of release 1.3, with its placement density
over the eight SRAMs, from release run 24 (`make signoff
SIGNOFF_ARGS=--record` from a clean clone at commit 4122a26;
`runs/release-24.rst`). Release 1.2's picture (release run 22, commit
0651666) is `doc/images/mstb_routed_release22.png`, release 1.1's (release
run 21, commit ba9e6d2) `doc/images/mstb_routed_release21.png` and release
1.0's (release run 7, commit 995499b) `doc/images/mstb_routed.png`.

## Targets and results

**Release 1.3 (commit 4122a26, release run 24) is signed off**: one
`make signoff SIGNOFF_ARGS=--record` from a clean clone synthesized the RTL
of release 1.3 (ECO 1's stream busy flags folded in, and the clock gates of
the power plan, `doc/power.rst`), laid it out, wrote the views and ended
SIGNOFF PASS on `mstb` with 29 judged checks, the power goal of 110 mW among
them (100.35 mW). The trunk report, the placement estimate against the
routed trunk, the gated-flop share, `make check-views` and its bad cases, the
scan shift, four-state and clock gate simulations and the idle power pass
as own steps. Releases 1.2 (commit 0651666, release run 22), 1.1 (commit
ba9e6d2, release run 21) and 1.0 (commit 995499b, release run 7) were signed
off before. The sign-off figures are in `runs/signoff.csv` (release run
24), `runs/signoff-release-22.csv` (rows `mstb` and `mstb_eco1`),
`runs/signoff-release-21.csv` and `runs/signoff-release-7.csv`, written by
`--record`. Release run 23 (commit 1959632) ran before it with the same
sign-off verdict; its own `make check-views` failed by 1.1 and 1.6 ps at
the stand-in chip, which commit 3d114c0 corrected (`runs/release-23.rst`).
Commits after 4122a26 change the pending list, records and documents only.

| target | limit | release 1.0 (release run 7, commit 995499b) | release 1.1 (release run 21, commit ba9e6d2) | release 1.2 (release run 22, commit 0651666) | release 1.3 (release run 24, commit 4122a26) | from |
|---|---|---|---|---|---|---|
| workload power at tt | at most 110 mW (goal of 1.3) | | 131.3 mW | 131.6 mW | **100.35 mW** | sign-off (power, goals) |
| power with every stream disabled, link running | (integration) | | 59.8 mW (in release run 22) | | 60.8 mW | sign-off (power, `make idle-power`) |
| link throughput, 63 slots, streams saturated | 1000 permille | 1000 | 1000 | 1000 | 1000 | sign-off (bench) |
| testbench, coverage, mutants | 12 runs; 90%; 85% / 70% | pass | pass (99.4% lines, 98.5% branches, mutants 90% / 80%) | pass (99.7% lines, 98.8% branches, mutants 96.7% / 90%, with the busy checks of the bench patch) | pass (mutants 90% / 90%) | sign-off |
| equivalence, netlist to RTL | proved | pass | pass | pass (ECO layout to the patched netlist and RTL) | pass | sign-off |
| setup at ss_100C_1v60 | >= 0 | +0.666 ns | +0.297 ns | +0.039 ns | +0.241 ns | sign-off |
| hold at every corner, both modes | >= 0 | +0.101 ns | +0.158 ns | +0.158 ns | +0.104 ns | sign-off |
| core_clk insertion | 3.5 ns | **4.412 ns** | 3.008 ns | 3.012 ns | 3.375 ns | trunk report |
| core_clk skew | 0.6 ns | 0.417 ns | 0.391 ns | 0.393 ns | 0.454 ns | trunk report |
| regional gate and clone arrivals | within 0.25 ns | 0.220 ns | 0.212 ns | 0.213 ns | 0.214 ns | trunk report |
| farthest gate or clone from the core_clk pin | 3.6 mm (3.0 mm in 1.0) | **4.157 mm** | 3.526 mm | 3.526 mm | 3.526 mm | trunk report |
| trunk and gate-level clock nets on met3 and met4 | pin access on met1 and met2 | 10 nets over, up to 1,537 um | none over (635 nets) | none over (635 nets) | none over (935 nets) | trunk report |
| balance pads above the latest natural sink | 10 ps | **0.459 ns** | none | none | none | trunk report |
| link_clk insertion and skew | 3.0 ns, 0.5 ns | 1.551 ns, 0.186 ns | 1.363 ns, 0.057 ns | 1.364 ns, 0.058 ns | 1.315 ns, 0.043 ns | trunk report |
| cfg_clk_out after the mean cfg register, ss | (integration) | 0.377 ns | 0.536 ns | 0.537 ns | 0.385 ns | trunk report |
| placement estimate, each gate | within 10% of the routed figure | 4.148 ns, -6.0% | **2 of 9 gate arrivals 10.2 and 11.1% late** | (release 1.1's placement; **10.2 and 11.1%** again in release run 22) | every gate within 10%, the worst 9.5% late | trunk estimate |
| gated core_clk flops | 85% | 97.0% | 97.0%, every enable met | 97.0%, every enable met | 97.0%, every enable met | gated-share report |
| placement, clocks, DRC, LVS, antennas, IR | clean | pass | pass (IR 0.56%) | pass (IR 0.56%) | pass (IR 0.43%) | sign-off |
| electrical (slew, capacitance, fanout, port buffers) | clean | pass | pass | pass | pass | sign-off |
| die area | at most 6,184,400 um2 | 6,184,400 um2 | 6,184,393 um2 | 6,184,393 um2 | 6,184,393 um2 | sign-off |
| ECO cells added, removed, resized, moved | 1000, 200, 0, 0 (plan) | | | 822, 188, 0, 0 | (no ECO) | sign-off (frozen, goals) |
| ECO nets rerouted | 5000 (plan) | | | 4,583 | | sign-off (frozen, goals) |
| clock tree, pins, pin order, outline, ports of 1.1 | unchanged | | | unchanged | the floorplan of 1.1 from the same script, a new clock tree | sign-off (frozen) in 1.2; floorplan check in 1.3 |
| hand-off views | checked against the design, none optimistic | 6 checks | **fail** (timing: hold 22 ps optimistic on two link inputs); all 7 checks pass on release 1.1's layout in release run 22 with the hold constraints and clock-to-output taken from OpenROAD | all 7 checks pass on the ECO's layout; `container_valid` leaves 0.146 ns later at ss than in 1.1 (6.8719 ns), which the integration notes give | all 7 checks pass | `make check-views` |

Figures that touch the SRAMs, power included, rest on their typical-only
timing view and are estimates; the port gates' saving rests on its flat
clock-pin energy, charged at every edge whether the port is selected or not.
`runs/release-24.rst` holds release run 24's figures beside release run
23's; `runs/release-23.rst` the stages of release 1.3's layout, the power by
share and by unit before and after, the idle power and the slack each change
cost; `runs/power-trials.rst` the trials at placement and the clock stage,
base-1 and the patch-route changes; `runs/timing-correlation.rst`,
`runs/repair-buffers.rst` and `runs/eco1-trials.rst` (Trace of the packer
skid path) the findings of release 1.2's review; `runs/release-22.rst` and
earlier records the runs of 1.2, 1.1 and 1.0; `doc/release.rst` all four
releases.

## Status

Closed:

- Release 1.3: one `make signoff SIGNOFF_ARGS=--record` from a clean clone at commit
  4122a26 (release run 24) synthesizes the RTL, lays out the block
  and gives SIGNOFF PASS on `mstb` with the power goal met; the trunk
  report, the placement estimate against the routed trunk, the gated-flop
  share, `make check-views` and its bad cases, the scan shift, four-state
  and clock gate simulations and the idle power pass as own steps.
- Workload power: 100.35 mW at tt by sign-off's power check against the
  goal of 110 mW (`[[goal]]` in `signoff/mstb.toml`), from 131.6 mW in
  release 1.2, on the same workload run and window. The macros' clock pins
  fell from 27.8 to 5.7 mW (an estimate, from the macro's typical-only
  Liberty), the flops from 28.3 to 20.5 mW, the clock trees from 17.6 to
  14.4 mW and the repair buffers from 11.7 to 8.0 mW. By share and by unit
  in `runs/release-23.rst`.
- The clock gates of the power plan (`doc/power.rst`): a gate for each
  SRAM port and for the marker entries, the write queue entries, the staged
  MSA bytes and the skid entries, each beside its regional gate on the root
  with the region's enable ANDed into its own, chosen from the duty measured
  on the workload run. The plan was reviewed before the RTL was written
  (V1 to V9 in the design review); the read gates' enables, which the review
  found short, met setup at every stage. The clock gate bench (`make
  power-bench`) checks the macro port clocks, the read data's hold, every
  gated bank against release 1.2's load conditions, and the gates at disable
  and core reset, and its faulty RTL copies fail.
- ECO 1 is folded into the RTL in the commit that copied the lock again;
  its patches, configuration and carried cones are retired, and the cone
  carrier and the ECO stage stay for a later ECO (`make ECO=NAME ...`).
  Release 1.2 is rebuilt by `make signoff` at commit 0651666.
- The two findings of the review of release 1.2: the packer skid path's
  0.258 ns loss after the ECO is traced stage by stage (`runs/eco1-trials.rst`,
  Trace of the packer skid path): the tap cost 0.083 ns and coupling to the
  ECO's new nets beside the path most of the rest. The flow's and sign-off's
  setup are put side by side group by group (`runs/timing-correlation.rst`);
  the finishing stage now times one corner a run, extraction takes the kit's
  cut resistances, and the slow-corner stage repairs against per-clock-pair
  allowances measured on both layouts of release run 22. In release run
  24 the flow read +0.552 ns at ss (+0.079 ns with the allowances) and sign-off +0.241 ns.
- The cause of release 1.2's 9,503 repair buffers (`runs/repair-buffers.rst`):
  the timing-driven placement kept its trial buffering. Placement now keeps
  none and the repair no longer buffers against crosstalk; on the gated RTL
  5,660 remain, most of them for slew, load and setup in some form.
- Idle power with every stream disabled and the link running, by sign-off's
  power check over a window of the register run (`signoff/mstb_idle.toml`,
  `make idle-power`): 60.815 mW in release run 24 (60.82 mW in release run 23), against 59.8 mW on release 1.1's layout in release run 22; the new gates' taps and latches toggle at every edge while the regions are closed, which adds about 1 mW to the clock share
- A workload power estimate on the flow's own database (`make
  power-estimate STAGE=...`, `runs/power-estimate.rst`): 131.41 mW against
  sign-off's 131.33 mW on release run 22, and 100.37 mW against 100.35 mW
  on release run 24.
- Patch routes of the ECO stages are bounded, route antenna faults and
  detoured nets afresh, and take six passes (`runs/power-trials.rst`).
- Release 1.2 and 1.1: SIGNOFF PASS in release runs 22 and 21; release 1.0
  in release run 7.
- The interface specification, the plan, the power plan, the design review
  (R, S, L, T, U and V findings with the runs that cover them), the
  integration notes and the release notes of 1.0 to 1.3.
- The whole RTL at full size (`rtl/`), the reference model, the generated
  cases and the twelve-run testbench, constraints for both modes, synthesis,
  the floorplan, power grid, scan swap and stitch, placement, the clock
  trunk with cloned gates, routing, the balance and repair ECO, the
  slow-corner repair stage, GDS and the hand-off views. `make signoff`
  rebuilds them from a clean checkout.

Open:

- Two items of the power work were left: the leaf and mid
  inverters were not resized and no cloned gate was merged (the clock
  trees draw 14.4 mW), and the ingress FIFO entries on `link_clk` (576
  enable flops, 2.2 mW, each loading in one link cycle in eight) keep their
  flops, since the link tree is the tree builder's and a gate there needs
  its own balancing. The goal was met without them.
- No extra bench of the sign-off configuration was written: the clock gate
  bench reads the design's inside, which such a bench may not, so sign-off's
  coverage and mutants count the main bench alone, and the new survivor
  below has no test.

`signoff/pending` is empty: no sign-off item is open.

Known weaknesses of the project's own checks and of the design:

- Sign-off's mutants item passes at 90% / 90% in release run 24
  (release run 23: 90% and 85%; release run 22: 96.7% and 90%), lines and
  branches covered as before. The draw moved with the RTL. Five mutants
  survive. Three have the written arguments below and cannot change the
  ports. One that release run 22 proved equivalent was not proved this time
  and counts as a survivor, `tail_bytes[52]` stuck at 0 in stream 3's pack
  (`mstb_unpacker_pack` line 151); the proof is limited in time and the
  machine was loaded (a cause inferred, not measured), and in release run
  23 the same happened to `act_count` never reset (`mstb_framer_lock` line
  66), which release run 24 set aside again. One is new and has no test:
  `mstb_unpacker_msa` line 71, bit 2 of the byte index inverted in the
  closing bytes of stream 3's MSA, which would then take a stale staged byte
  for the last bytes of the packet. By reasoning, not by a simulation: the
  bench's MSAs repeat the same bytes in every frame, so the stale byte
  equals the new one, and an MSA that changes between frames would show it;
  the locked bench has none. The
  arguments:
  - `mstb_unpacker_queue` line 90, the drop condition `next_drop_in &&
    !offer_marker[w].line_start` stuck at 0 in stream 3. The queue holds at
    most four entries and one leaves in every cycle in which one is held, so
    `room` is at least 1 for a cycle's first push, and only the second push
    can be lost. A cycle pushes two words only at a line end, and the second
    is the line's last word. The stream's next push is then the first word
    of a later line, with its line start set, because the pack pushes
    nothing between a line end and the next BE, and after a resync it takes
    bytes only from the next BE; a disable or reset clears the dropping
    state. So the condition is false in every cycle.
  - `mstb_clocks` line 147, `core_hold` stuck at 0 for the stream gates.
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
- The clock gate bench's read-hold check has not been seen to fail alone:
  with the kit's model `dout1` changes only after a clock edge, which the
  port clock check catches first. The regional gates are its reference and
  are not checked themselves.
- The patch routes' bound is wall time, so a run in which a route reaches
  it does not repeat exactly: release runs 23 and 24 ran the same commits
  up to routing and ended the slow-corner stage at +0.567 and +0.560 ns,
  and sign-off at +0.351 and +0.241 ns. Routes that converge, as all of
  release run 22's did, are not touched by it.
- The setup allowances of the slow-corner stage were fitted on the two
  layouts of release run 22 and are pessimistic on typical endpoints (the
  median core path reads 0.43 ns under sign-off). The functional ECO stage
  keeps its own 0.6 ns cfg allowance and the platform's cut resistances,
  and the routing and balance stages time both corners in one session,
  where OpenROAD, though not the layout tool, mixes the cfg clock's latency.
- The read gates' enables have the least margin of any gate (+0.539 ns at
  ss in the flow's timing), as the review of the power plan foresaw.
- The placement estimate of power has no clock tree (about 15 mW short); it
  compares changes, and the clock-stage estimate gives the figure.
- The spread bad case of the placement estimate is now an unbalanced trunk:
  with the port gates the balance holds the spread at 0.244 ns with a macro
  moved to the far corner, which fails the reach and insertion rules only.
- The flow's legality check did not flag the overlap of two regions that
  sign-off's placement check found (release run 18). The ECO's pad ladder
  comes from one routed design's pads, and tap trims stay held on the
  routed design.

CI (`make ci`, 17 steps, the clock gate bench and its faulty copies among
them) passed on a clean clone with an empty HOME at commit 4122a26 in
25 minutes 9 seconds, while release run 24 shared the machine. It also passed at 9ffa9cd in 21 minutes 28 seconds. Later commits change the pending list, records and documents only.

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
| `tests/` | case generator, generated cases, four-state and scan benches, fault cases |
| `constraints/` | SDC by mode |
| `flow/` | Tcl flow library and the block's stage scripts |
| `scripts/` | own layout checks and reports |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | interface specification, plan, design review, integration notes |
| `runs/` | table of runs, run records and the recorded sign-off figures |
| `tools/` | everything that names the team's tools |
