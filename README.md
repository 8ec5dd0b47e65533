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

![Routed layout of release 1.5, release run 43](doc/images/mstb_routed_release43.png)

The picture is the routed design of release 1.5, with its placement density
over the eight SRAMs, from release run 43 (`make signoff
SIGNOFF_ARGS=--record` from a clean clone at commit 8538667;
`runs/release-43.rst`). The pictures of earlier releases are
`doc/images/mstb_routed_release28.png` (1.4, release run 28, commit 34b4ca4),
`doc/images/mstb_routed_release24.png` (1.3, release run 24, commit 4122a26),
`doc/images/mstb_routed_release22.png` (1.2, release run 22, commit 0651666),
`doc/images/mstb_routed_release21.png` (1.1, release run 21, commit ba9e6d2)
and `doc/images/mstb_routed.png` (1.0, release run 7, commit 995499b).

## Targets and results

**Release 1.5 (commit 8538667, release run 43) is signed off**: one
`make signoff SIGNOFF_ARGS=--record` from a clean clone synthesized the
mended RTL (a core reset no longer splits an AXI handshake, a link reset
reaches the core on a clock edge and reaches the recovery through no reset
pin, and a container's pixel size is that of its line), laid it out on the
floorplan of 1.4 with its spare islands, wrote the views and ended SIGNOFF
PASS on `mstb` with 29 judged checks, the power goal of 110 mW among them
(99.56 mW). Fourteen of the fifteen own steps pass, the trunk report with
the 268 cfg registers counted in the `core_clk` insertion and skew; the
placement estimate against the routed trunk misses eight gates by 1.2 to
3.8 points (11.2 to 13.8% against 10%) after three attempts at the clock
balance, which stands in `signoff/pending`. Release 1.4 (commit 34b4ca4,
release run 28), 1.3 (commit 4122a26, release run 24), 1.2 (commit 0651666,
release run 22), 1.1 (commit ba9e6d2, release run 21) and 1.0 (commit
995499b, release run 7) were signed off before. The sign-off figures are in
`runs/signoff.csv` (release run 43), `runs/signoff-release-37.csv` (release
run 37, an earlier candidate of 1.5), `runs/signoff-release-28.csv`,
`runs/signoff-release-24.csv`, `runs/signoff-release-22.csv` (rows `mstb`
and `mstb_eco1`), `runs/signoff-release-21.csv` and
`runs/signoff-release-7.csv`, written by `--record`. Release runs 29 to 42
came before it and are not releases. Commits after 8538667 change records
and documents only.

| target | limit | release 1.0 (release run 7, commit 995499b) | release 1.1 (release run 21, commit ba9e6d2) | release 1.2 (release run 22, commit 0651666) | release 1.3 (release run 24, commit 4122a26) | release 1.4 (release run 28, commit 34b4ca4) | release 1.5 (release run 43, commit 8538667) | from |
|---|---|---|---|---|---|---|---|---|
| workload power at tt | at most 110 mW (goal of 1.3) | | 131.3 mW | 131.6 mW | **100.35 mW** | **100.79 mW** | **99.56 mW** | sign-off (power, goals) |
| power with every stream disabled, link running | (integration) | | 59.8 mW (in release run 22) | | 60.8 mW | 61.1 mW | 60.68 mW | sign-off (power, `make idle-power`) |
| link throughput, 63 slots, streams saturated | 1000 permille | 1000 | 1000 | 1000 | 1000 | 1000 | 1000 | sign-off (bench) |
| testbench, coverage, mutants | 12 runs; 90%; 85% / 70% | pass | pass (99.4% lines, 98.5% branches, mutants 90% / 80%) | pass (99.7% lines, 98.8% branches, mutants 96.7% / 90%, with the busy checks of the bench patch) | pass (mutants 90% / 90%) | pass (99.7% lines, 98.1% branches, mutants 93.3% / 90.0% with the extra bench, which catches `mstb_unpacker_msa` line 71) | pass (99.7% lines, 98.8% branches, mutants 93.3% / 90.0% by the main bench alone) | sign-off |
| equivalence, netlist to RTL | proved | pass | pass | pass (ECO layout to the patched netlist and RTL) | pass | pass (spares in the netlist) | pass | sign-off |
| setup at ss_100C_1v60 | >= 0 | +0.666 ns | +0.297 ns | +0.039 ns | +0.241 ns | +0.087 ns | +0.365 ns | sign-off |
| hold at every corner, both modes | >= 0 | +0.101 ns | +0.158 ns | +0.158 ns | +0.104 ns | +0.096 ns | +0.086 ns | sign-off |
| core_clk insertion | 3.5 ns | **4.412 ns** | 3.008 ns | 3.012 ns | 3.375 ns | 3.398 ns | 3.345 ns (7,620 pins, 268 of them cfg registers) | trunk report |
| core_clk skew | 0.6 ns | 0.417 ns | 0.391 ns | 0.393 ns | 0.454 ns | 0.430 ns | 0.530 ns (7,620 pins) | trunk report |
| regional gate and clone arrivals | within 0.25 ns | 0.220 ns | 0.212 ns | 0.213 ns | 0.214 ns | 0.232 ns | 0.233 ns | trunk report |
| farthest gate or clone from the core_clk pin | 3.6 mm (3.0 mm in 1.0) | **4.157 mm** | 3.526 mm | 3.526 mm | 3.526 mm | 3.526 mm | 3.526 mm | trunk report |
| trunk and gate-level clock nets on met3 and met4 | pin access on met1 and met2 | 10 nets over, up to 1,537 um | none over (635 nets) | none over (635 nets) | none over (935 nets) | none over (926 nets) | none over (850 nets) | trunk report |
| balance pads above the latest natural sink | 10 ps | **0.459 ns** | none | none | none | none | none | trunk report |
| link_clk insertion and skew | 3.0 ns, 0.5 ns | 1.551 ns, 0.186 ns | 1.363 ns, 0.057 ns | 1.364 ns, 0.058 ns | 1.315 ns, 0.043 ns | 1.369 ns, 0.044 ns | 1.534 ns, 0.056 ns | trunk report |
| cfg_clk_out after the mean cfg register, ss | (integration) | 0.377 ns | 0.536 ns | 0.537 ns | 0.385 ns | 0.439 ns | -0.243 ns (ahead of it) | trunk report |
| placement estimate, each gate | within 10% of the routed figure | 4.148 ns, -6.0% | **2 of 9 gate arrivals 10.2 and 11.1% late** | (release 1.1's placement; **10.2 and 11.1%** again in release run 22) | every gate within 10%, the worst 9.5% late | every gate within 10%, the worst 9.0% late | **eight gates 11.2 to 13.8% late** after three attempts at the clock balance; insertion +0.9% | trunk estimate |
| gated core_clk flops | 85% | 97.0% | 97.0%, every enable met | 97.0%, every enable met | 97.0%, every enable met | 97.0%, every enable met, 62 spare flops left out | 97.0%, every enable met, 62 spare flops left out | gated-share report |
| placement, clocks, DRC, LVS, antennas, IR | clean | pass | pass (IR 0.56%) | pass (IR 0.56%) | pass (IR 0.43%) | pass (IR 0.43%) | pass (IR 0.42%) | sign-off |
| electrical (slew, capacitance, fanout, port buffers) | clean | pass | pass | pass | pass | pass | pass | sign-off |
| die area | at most 6,184,400 um2 | 6,184,400 um2 | 6,184,393 um2 | 6,184,393 um2 | 6,184,393 um2 | 6,184,393 um2, utilization 47.9% with the spares | 6,184,393 um2, utilization 48.0% with the spares | sign-off |
| ECO cells added, removed, resized, moved | 1000, 200, 0, 0 (plan) | | | 822, 188, 0, 0 | (no ECO) | (no ECO; use trial: 0, 0, 0, 0) | (no ECO) | sign-off (frozen, goals) |
| ECO nets rerouted | 5000 (plan) | | | 4,583 | | (use trial: 17 nets touched) |  | sign-off (frozen, goals) |
| clock tree, pins, pin order, outline, ports of 1.1 | unchanged | | | unchanged | the floorplan of 1.1 from the same script, a new clock tree | the floorplan of 1.1 from the same script, a new clock tree | the floorplan of 1.1 from the same script, a new clock tree (one cfg gate) | sign-off (frozen) in 1.2; floorplan check in 1.3 |
| hand-off views | checked against the design, none optimistic | 6 checks | **fail** (timing: hold 22 ps optimistic on two link inputs); all 7 checks pass on release 1.1's layout in release run 22 with the hold constraints and clock-to-output taken from OpenROAD | all 7 checks pass on the ECO's layout; `container_valid` leaves 0.146 ns later at ss than in 1.1 (6.8719 ns), which the integration notes give | all 7 checks pass | all 8 checks pass, the spare table among them | all 8 checks pass; the setup tables follow openroad's figures | `make check-views` |
| spare cells | about 1.5% of the synthesized cells, every region, none in a halo, channel or pin band | | | | | 569 spares and 31 ties in 31 islands (1.54% of 37,025), floorplan check passes | 569 spares and 31 ties in 31 islands, floorplan check passes | placement stage, floorplan check |
| use trial in metal alone | sign-off frozen with the base layers kept, and timing | | | | | frozen (base layers, placement, ports, pins, pin order, outline), slack (+0.087 / +0.096 ns), equivalence, electrical, structure, placement, routing and antenna pass; DRC and LVS clean in a run of their own | (not run; runs at 34b4ca4) | sign-off (`signoff/mstb_spare_trial.toml`) |
| patch routes repeat | the same layout from one database | | | | | three runs of the slow-corner and finishing stages: the same DEF, database and netlist, sign-off slack +0.087471 / +0.096103 ns twice | (not repeated) | `runs/patch-routes.rst` |

The trunk report counts every flop and macro clock pin below the `core_clk`
pin, the 268 cfg registers behind the divider gate among them (7,620 pins in
release run 43). Up to release 1.4 it left the cfg registers out and counted
7,259 pins, so the earlier columns of the two `core_clk` rows are over those.

Figures that touch the SRAMs, power included, rest on their typical-only
timing view and are estimates; the port gates' saving rests on its flat
clock-pin energy, charged at every edge whether the port is selected or not.
`runs/release-43.rst` holds release runs 39 to 43 and release run 43's
figures, `runs/release-37.rst` release runs 29 to 38; `runs/cfg-sinks.rst` the first trunk report with the cfg registers
(on release 1.4's layout); `runs/release-28.rst`, `runs/release-26.rst`,
`runs/spares.rst` and `runs/patch-routes.rst` release 1.4;
`runs/release-24.rst` and `runs/release-23.rst` release 1.3;
`runs/power-trials.rst`, `runs/timing-correlation.rst`,
`runs/repair-buffers.rst`, `runs/eco1-trials.rst` and earlier records the
runs of 1.3 to 1.0; `doc/release.rst` all six releases.

## Status

Closed:

- Release 1.5: one `make signoff SIGNOFF_ARGS=--record` from a clean clone at
  commit 8538667 (release run 43) synthesizes the mended RTL, lays out the
  block and gives SIGNOFF PASS on `mstb` with the power goal met (99.56 mW
  against 110 mW), setup +0.365 ns and hold +0.086 ns, IR 0.42%, DRC and
  LVS clean; on its final design every own step passes but the placement
  estimate against the routed trunk (Open) (`runs/release-43.rst`).
- A core reset no longer splits an AXI handshake. It closes the cfg gate's
  enable at once, so `cfg_clk_out` has no rising edge once `core_rst_n` is
  low, and the readys clear two `core_clk` edges later, when no cfg edge can
  follow; a waiting response stays and is taken after the reset. The cfg
  gate is built once, not copied, so one latch decides the last edge for
  every cfg register and the port. Test: `+test=axi` drops core resets into
  64 writes and 64 reads, 1 to 12.5 ns before the edge and at 40 phases
  (all 128 failed on the RTL of release 1.4), and every run checks that
  `cfg_clk_out` has no edge and no short pulse during a core reset.
- A link reset no longer reaches the front at once. The front reset asserts
  on the second `core_clk` edge, the ingress write pointer and the alignment
  level cross three flops into the core, and the front reset holds the
  front, stream and recovery gates open. Test: the reset bench
  (`make reset-bench`) places link resets at 40 phases of the core clock and
  checks that 19 signals change only at core edges (637 misses on the RTL of
  release 1.4), and its fault copy must fail. `in_pop` takes the front
  reset as data on its own edge, so the recovery, which keeps running
  through a link reset, sees no clear through a reset pin: with the flops'
  reset-to-output arcs (`make reset-arcs`, release run 43 at ss) no path
  from the front reset ends at the recovery, where run 37's layout had one
  1.517 ns past setup. The report's other negative paths end where no edge
  follows or where the reset rules out a change that counts: the AXI readys
  after `core_hold` (no `cfg_clk_out` edge follows), the link-side pointer
  synchronizers (in reset with the link side), the AXI read data register
  (a status read in the cycle of a reset, where each status bit may read
  old or new), the ingress data registers (read only with `in_pop`, which
  the front reset clears on the edge) and the gate enables (held open by
  the front reset).
- A container's pixel size is that of its line: the line-start marker
  carries it through the FIFO. Tests: `+test=disable` (words that wait in the
  FIFO across a disable) and `+test=reset_link` (MSAs that change the colour
  depth every frame, from the committed generator), which failed on 104 and
  252 checks on the RTL of release 1.4, and the extra bench's `+test=frames`.
- The trunk report counts the cfg registers: `core_clk` insertion 3.345 ns
  and skew 0.530 ns at ss over 7,620 pins, 268 of them cfg registers, the
  latest sink a cfg register; every trunk limit is met. The clock balance
  now lifts short trees with the cfg gate's middle counted; with that and
  the late-pad changes the skew on the same placement went from 0.604 ns
  (release run 40's trial) to 0.530 ns.
- The interface specification says when a word is finished and settles ten
  more points (frame start after a reset, SR and SF in a stream, words lost
  with alignment, ACT runs, a stopped `link_clk`, the pixel count's
  remainder, TABLE_CMD with both bits, EVENTS after resets, AXI responses and
  the steering hold across resets).
- The project's limits equal the lock, which plans 36,000 cells; release
  run 43 synthesized 37,119, within the 54,000 that sign-off's size check
  allows.
- `read_pending` never reset in the packer, a mutant that no functional run
  could show, is caught by a core reset in scan mode at the end of
  `+test=link_stop`.
- Flow: the balanced repair's hold margin, the balance's SRAM pins, the
  slow-corner stage's slew on the scan ports' cone, a closing patch pass and
  the views' setup tables (`runs/release-37.rst`); the spare islands of a
  unit without a region clear of every region, slow leaves sized again
  while over their limit, the balance's local aim with the cfg gate, and
  late pads kept or stepped down as the gate spread allows
  (`runs/release-43.rst`); each from a failed release run or its trial.
- Release 1.4 and earlier: SIGNOFF PASS in release runs 28, 24, 22, 21 and 7;
  1.4 added the spare islands, the metal-only ECO stage and its use trial,
  repeatable patch routes and the extra bench (`doc/release.rst`).
- The interface specification, the plan, the spare cell plan, the power
  plan, the design review (R to X8 findings with the runs that cover them),
  the integration notes and the release notes of 1.0 to 1.5.

Open:

- The single cfg gate's latch still has its own setup and hold window: a
  core reset that reaches it there can shorten or delay one edge (11 to 25
  ps at tt, 54 to 60 ps at ss in the cell's Liberty; design review X3).
- A link reset can split the FIFO memory write at its edge; the word is
  cleared in the framer before it reaches a stream unless it completes a
  pending ACT at word 15 (X7, argued only).
- The mouths of the macro columns stay crowded for patch routes: column A's
  west mouth needed the closing pass in release run 37's slow-corner stage;
  release run 43's patches closed within their passes (the slow-corner
  stage's first patch in five). A placement blockage at each mouth and a
  strap offset are untried.
- The metal-only ECO stage and the spares' use trial (`eco/mstb_spare_trial`)
  were run on release 1.4's database and run as they stand at commit
  34b4ca4; the layout of 1.5 does not need them and they were not run on it.
- W7 and W13 of the spare plan's review: the own checks know spares by name
  and require them tied, and stitching a spare flop into a chain was not
  tried.
- Two items of the power work stay as in 1.3: leaf and mid inverters not
  resized, cloned gates not merged, and the ingress FIFO on `link_clk` not
  gated.
- The placement estimate puts eight gate arrivals of release run 43's trunk
  11.2 to 13.8% later than the routed report (limit 10%); insertion agrees
  within 0.9%. The estimate reads the gates 6.4% late on average on this
  layout, and the clock balance leaves a gate anywhere in a window of 0.22
  ns, about 10% of its arrival, so the gates that it leaves low miss. Three
  attempts at the balance (a late pad kept within a 5 ps tolerance, late
  pads stepping down the pad ladder, the late allowance taken from the
  spread that the earliest gate leaves) missed on this placement; the best
  figure, every gate within 10% (worst 9.8%), came on release run 39's
  layout, which failed elsewhere. The estimate was not refitted
  (`signoff/pending`, `runs/release-43.rst`).

`signoff/pending` lists that one item.

Known weaknesses of the project's own checks and of the design:

- Sign-off's mutants item passes at 93.3% / 90.0% in release run 43 by the
  main bench alone (limits 85% / 70%). `read_pending` never reset (`mstb_packer`
  line 84) is caught by the core reset in scan mode at the end of
  `+test=link_stop`, the only input that shows it: in functional use the
  synchronizer holds a core reset over at least two core edges, the packer
  gate is open whenever a read is in flight, and the first edge clears the
  flop from the emptied FIFOs. Three mutants survive, each with a written
  argument below, by reasoning and not by simulation. `tail_bytes[52]` stuck
  at 0 in stream 3's pack and `act_count` never reset were proved
  equivalent in this run.
  - `mstb_framer_lock` line 66, `act_count` never reset. The count is
    cleared in every cycle in which `aligned` is low, and every reset leaves
    the lanes unaligned until two MTP headers, so no value that a reset
    would have set reaches an ACT. Sign-off proved it equivalent in release
    runs 26, 28 and 43 and in a run on commit c91d1b7; in release run 37 the
    proof ran out of time.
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
  - `mstb_clocks` line 151, `core_hold` stuck at 0 for the stream gates
    (survivor 12).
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
- The reset bench reads the design's inside and runs in zero-delay
  simulation, so it shows where a signal changes, not the timing of a change
  that a reset tree delays; `make reset-arcs` is a report with no limit,
  and its negative paths are classed by reading, not by a check.
- The AXI readys fall on the second `core_clk` edge of a core reset, not
  with its pin, where the Glenrock-MSTB architecture (Resets) has them low
  while core logic is in reset. `cfg_clk_out` has no rising edge from the
  pin's fall, so a fabric that samples at those edges never sees a ready
  high during the reset (Glenrock-MSTB interface, Resets), and the
  difference lies between edges that it does not see.
- `+test=link_stop` switches `scan_mode` while both functional clocks are
  stopped, which the specification does not describe, to reach a core reset
  that the synchronizer does not stretch.
- Mid-line STREAM_FORMAT writes are untested: the block takes the pixel size
  when a line's first word is packed, the reference model at its BE.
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
- The ECO sizes a clock leaf by its slew at ss when the balance starts
  (0.24 ns), with no margin for what the later stages add: in release run
  39 a leaf read 0.235 ns there after one size and 0.257 ns on the final
  design, and sign-off read 150.25 ps at tt against 150 ps. Release run 43's
  clock pins read at most 121.3 ps at tt on the views' parasitics.
- A clkbuf_2 (about 0.2 ns at ss) is the smallest pad, about 10% of a gate
  arrival, so the balance cannot place a gate finer than that window.

CI (`make ci`, 19 steps) passed on a clean clone with an empty HOME at
commit 8538667, release 1.5's, in about 11 minutes while release run 43
shared the machine, and again at 5d88379 in about 10 minutes. Later commits
change records and documents only.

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
