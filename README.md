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

![Routed layout of release 1.2, release run 22](doc/images/mstb_routed_release22.png)

The picture is the routed design of release 1.2, release 1.1's layout with
the ECO that adds the stream busy flags, with its placement density over the
eight SRAMs, from release run 22 (`make signoff SIGNOFF_ARGS=--record` from a
clean clone at commit 0651666; `runs/release-22.rst`). Release 1.1's picture
(release run 21, commit ba9e6d2) is `doc/images/mstb_routed_release21.png`
and release 1.0's (release run 7, commit 995499b) `doc/images/mstb_routed.png`.

## Targets and results

**Release 1.2 (commit 0651666, release run 22) is signed off**: one `make
signoff SIGNOFF_ARGS=--record` from a clean clone rebuilt release 1.1's
database, applied the ECO that adds the stream busy flags to STATUS[15:12]
(`doc/eco1.rst`), and ended SIGNOFF PASS on both configurations, `mstb`
(release 1.1's layout, 29 judged checks passed) and `mstb_eco1` (the ECO's
layout, 30 passed, the frozen table included). On the ECO's layout the trunk
report, the gated-flop share and `make check-views` pass. Release 1.1
(commit ba9e6d2, release run 21) and release 1.0 (commit 995499b, release
run 7) were signed off before. The sign-off figures are in
`runs/signoff-release-22.csv` (release run 22, rows `mstb` and `mstb_eco1`),
`runs/signoff-release-21.csv` and `runs/signoff-release-7.csv`, written by
`--record`.

Release 1.3 is in progress: the RTL (`rtl/`) now holds ECO 1's function and
the clock gates of the power plan (`doc/power.rst`), and the flow the changes
of `runs/timing-correlation.rst`, `runs/repair-buffers.rst` and
`runs/power-trials.rst`. Its release run (release run 23, commit 1959632) has
not ended, so the table below still gives release 1.2's figures, and the
power trials record gives the estimates of 1.3 so far (99 mW at the clock
stage against the 110 mW goal).

| target | limit | release 1.0 (release run 7, commit 995499b) | release 1.1 (release run 21, commit ba9e6d2) | release 1.2 (release run 22, commit 0651666) | from |
|---|---|---|---|---|---|
| link throughput, 63 slots, streams saturated | 1000 permille | 1000 | 1000 | 1000 | sign-off (bench) |
| testbench, coverage, mutants | 12 runs; 90%; 85% / 70% | pass | pass (99.4% lines, 98.5% branches, mutants 90% / 80%) | pass (99.7% lines, 98.8% branches, mutants 96.7% / 90%, with the busy checks of the bench patch) | sign-off |
| equivalence, netlist to RTL | proved | pass | pass | pass (ECO layout to the patched netlist and RTL) | sign-off |
| setup at ss_100C_1v60 | >= 0 | +0.666 ns | +0.297 ns | +0.039 ns | sign-off |
| hold at every corner, both modes | >= 0 | +0.101 ns | +0.158 ns | +0.158 ns | sign-off |
| core_clk insertion | 3.5 ns | **4.412 ns** | 3.008 ns | 3.012 ns | trunk report |
| core_clk skew | 0.6 ns | 0.417 ns | 0.391 ns | 0.393 ns | trunk report |
| regional gate and clone arrivals | within 0.25 ns | 0.220 ns | 0.212 ns | 0.213 ns | trunk report |
| farthest gate or clone from the core_clk pin | 3.6 mm (3.0 mm in 1.0) | **4.157 mm** | 3.526 mm | 3.526 mm | trunk report |
| trunk and gate-level clock nets on met3 and met4 | pin access on met1 and met2 | 10 nets over, up to 1,537 um | none over (635 nets) | none over (635 nets) | trunk report |
| balance pads above the latest natural sink | 10 ps | **0.459 ns** | none | none | trunk report |
| link_clk insertion and skew | 3.0 ns, 0.5 ns | 1.551 ns, 0.186 ns | 1.363 ns, 0.057 ns | 1.364 ns, 0.058 ns | trunk report |
| cfg_clk_out after the mean cfg register, ss | (integration) | 0.377 ns | 0.536 ns | 0.537 ns | trunk report |
| placement estimate, each gate | within 10% of the routed figure | 4.148 ns, -6.0% | **2 of 9 gate arrivals 10.2 and 11.1% late** | (release 1.1's placement; **10.2 and 11.1%** again in release run 22) | trunk estimate |
| gated core_clk flops | 85% | 97.0% | 97.0%, every enable met | 97.0%, every enable met | gated-share report |
| placement, clocks, DRC, LVS, antennas, IR, power | clean | pass | pass (IR 0.56%, 131.3 mW) | pass (IR 0.56%, 131.6 mW) | sign-off |
| electrical (slew, capacitance, fanout, port buffers) | clean | pass | pass | pass | sign-off |
| die area | at most 6,184,400 um2 | 6,184,400 um2 | 6,184,393 um2 | 6,184,393 um2 | sign-off |
| ECO cells added, removed, resized, moved | 1000, 200, 0, 0 (plan) | | | 822, 188, 0, 0 | sign-off (frozen, goals) |
| ECO nets rerouted | 5000 (plan) | | | 4,583 | sign-off (frozen, goals) |
| clock tree, pins, pin order, outline, ports of 1.1 | unchanged | | | unchanged | sign-off (frozen) |
| hand-off views | checked against the design, none optimistic | 6 checks | **fail** (timing: hold 22 ps optimistic on two link inputs); all 7 checks pass on release 1.1's layout in release run 22 with the hold constraints and clock-to-output taken from OpenROAD | all 7 checks pass on the ECO's layout; `container_valid` leaves 0.146 ns later at ss than in 1.1 (6.8719 ns), which the integration notes give | `make check-views` |

Figures that touch the SRAMs rest on their typical-only timing view and are
estimates. The setup margin of 1.2 is thin: the ECO took the packer's skid
path from `u_packer.read_stream[0]` from +0.297 to +0.039 ns, 0.05 ns of it
in the register's own delay behind its new tap (`runs/eco1-trials.rst`,
trial 4); the rest was not traced stage by stage.
`runs/release-22.rst` holds release run 22's stages, the ECO's figures
against release 1.1 and the own steps on both layouts;
`runs/eco1-trials.rst` the ECO trials before it; `runs/release-21.rst` and
earlier records the runs of 1.1 and 1.0; `doc/release.rst` all three
releases.

## Status

Closed:

- Release 1.2: one `make signoff SIGNOFF_ARGS=--record` from a clean clone
  at commit 0651666 (release run 22) rebuilds release 1.1's database,
  applies the ECO and gives SIGNOFF PASS on `mstb` and on `mstb_eco1`; on
  both layouts the trunk report, the gated-flop share, `make check-views`
  and its bad cases, the scan shift and four-state simulations pass.
- ECO 1, stream busy in STATUS[15:12] (`doc/eco1.rst`, interface
  specification, Registers): the RTL and bench patches in `eco/`, applied to
  a copy by `make eco-src`; the patched copy synthesized again; the cones of
  the four changed registers carried into release 1.1's final database with
  tap buffers on the register nets they read, the old cones swept, the new
  cells placed with every start cell locked, repaired with the start design
  held, routed, filled and written (`flow/mstb/eco1.tcl`); its own sign-off
  configuration with the frozen table (ports, pins, pin order, outline,
  clock tree, placement) and the ECO's targets, all met. CI runs the
  patched copy's lock, design and bench checks.
- Release 1.1: one `make signoff SIGNOFF_ARGS=--record` from a clean clone
  at commit ba9e6d2 gave SIGNOFF PASS (release run 21), and release run 22
  judged the same layout again with the same figures.
- Hand-off views: the models take every input's hold constraint, every
  output's clock-to-output and the `cfg_clk_out` arrival at each corner from
  OpenROAD on the same database, since the layout tool's timer, which writes
  them, put the late clock behind the root clock muxes up to 22 ps early
  (`tools/README.rst`, Log excerpts). `make check-views` refuses a model
  optimistic by more than 1 ps and passes on both layouts of release run
  22; the chip keeps no margin of its own at the block's pins.
- The seven mutants that survived release run 21's bench: three now fail it,
  and the other four have a written argument below that they cannot change
  the ports. The ECO's bench kills one of those four too.
- The design review names the runs that cover each finding.
- The interface specification, the plan with the rebuilt floorplan and
  clock trunk (reviewed again, findings U1 to U14 in the design review),
  the integration notes with release run 21's clock and pin figures and the
  changes of 1.2, and the release notes of 1.0, 1.1 and 1.2.
- The whole RTL at full size (`rtl/`), four streams, every unit; frozen at
  commit f95cb0e except the root clock mux (an inverting `mux2i_4` with its
  own `clkinv_16`) and the AXI read address, which is registered at the
  handshake since commit bdf6b12. The testbench, equivalence and the
  four-state simulation ran again after each.
- The reference model, the generated cases and the twelve-run testbench,
  with coverage and mutants above their bars.
- Constraints for both modes, synthesis, the floorplan, power grid, scan
  swap and stitch, placement, the tap trunk with cloned gates and leaf
  inverters, reset and scan_en trees by location, routing with the clock
  nets held to met3 and met4, the balance and repair ECO, a slow-corner
  repair stage, GDS and the hand-off views. `make signoff` rebuilds them
  from a clean checkout.
- The clock trunk of release 1.1 (`doc/plan.rst`, Clock trunk): the
  core_clk pin meets one root mux, plain `inv_16` heads
  and `buf_16` repeaters on the long branches (their falling output is the
  active edge), the heads split by distance between the root `clkinv_16` and
  a `clkinv_8`, the repeater beside the A-B column channel on the
  south-first route, and a link tree built without the unit regions.
- Floorplan routability: the channels are sized by routed demand
  (`doc/plan.rst`, Floorplan); two different placements (release runs 19
  and 20, whose netlists differ) routed with no overflow, router violation
  or antenna fault, and release run 21 routed release run 20's placement
  with its new clock trees as cleanly.
- The global router's met4 resource drop after widening W12, explained from
  the router's own tables (`runs/route-3.rst`).

Open:

- `make trunk-estimate-routed` fails: the placement estimate, which models
  the repeaters, the plain heads and the root split, puts two gates'
  arrivals 10.2 and 11.1% later than the routed trunk (release runs 21 and
  22, the same placement). It is recorded, not refitted.

Each open item stands in `signoff/pending` with its figure and cause.

Known weaknesses of the project's own checks:

- The spread bad case of the placement estimate
  (`make trunk-estimate-spread-bad`) now fails by 7 ps only (0.257 ns
  against 0.25 ns): with the repeaters the moved SRAM clone leads the trunk
  by about 0.04 ns instead of 0.3 ns.
- The flow's extraction reads the long AXI read path about 4.7% faster than
  sign-off's; the slow-corner stage adds 0.6 ns of setup uncertainty on the
  cfg clocks for that, a figure taken from one run.
- The flow's legality check did not flag the overlap of two regions that
  sign-off's placement check found (release run 18).
- The slow-corner stage's rounds stop only on a met target or after three;
  in release run 19 its later rounds made setup worse (+0.096 to +0.005 ns).
- The ECO's pad ladder comes from one routed design's pads. Tap trims stay
  held on the routed design, where a trial left li1 spacing faults.
- Sign-off's mutants item passes. Of the seven mutants that survived release
  run 21's bench, three now fail it: the root inverter's input inverted
  (`mstb_clock_mux` line 20) fails every run with containers on the
  container port's timing check (its outputs change at the falling edge of
  `core_clk`); `nvid_changed[0]` stuck at 1 (`mstb_recovery` line 48) fails
  `blanking` on stream 0's timestamps (its slow rate is all carried
  remainder, which the mutant restarts at every division, about every 26
  words); bit 1 of `taken` stuck at 1 in stream 1 (`mstb_unpacker_queue`
  line 86) fails `overflow` in the stream 1 burst (stale queue entries are
  sent). The other four change nothing at the ports, so no test can catch
  them:
  - `mstb_unpacker_queue` line 86, the drop condition `next_drop_in &&
    !offer_marker[w].line_start` stuck at 0 in stream 3. The queue holds at
    most four entries and one leaves in every cycle in which one is held, so
    `room` is at least 1 for a cycle's first push, and only the second push
    can be lost. A cycle pushes two words only at a line end (the pack holds
    every word until the next byte or the BS), and the second is the line's
    last word. The stream's next push is then the first word of a later line,
    with its line start set, because the pack pushes nothing between a line
    end and the next BE, and after a resync it takes bytes only from the next
    BE; a disable or reset clears the dropping state. So the condition is
    false in every cycle; the burst in `overflow`
    loses line ends at stream 3 in just this way and passes on the mutant.
  - `mstb_clocks` line 144, `core_hold` stuck at 0 for the stream gates.
    The hold keeps the stream gates open from the third core edge after a
    core reset is asserted to the third after it is released. Every stream
    register that is read later is reset asynchronously by the core reset,
    and the others load only with a valid word or a write, which the reset
    rules out, so closed gates change nothing there; a cfg clear still opens
    them through its own term. The one register that the first open edge
    after the release changes is the unpacker's `flushed` (reset to 1, loaded
    with `~enable`), and it only asks for a flush edge at a disable. With the
    mutant it stays 1 until the stream's first edge, which the first word
    after lock gives every stream; a disable before that finds the unit in
    its reset state, which the flush would restore. The SRAM's write port
    sees only edges with chip select off.
  - `mstb_packer` line 83, `read_pending` never reset. `read_pending` is
    loaded with `read_issue` at every packer edge, and the packer gate's
    enable is registered from a need that includes `read_issue`, so the gate
    passes the edge after any edge that sets `read_pending`. A core reset
    empties the stream FIFOs asynchronously, so `read_issue` is 0 from the
    assertion, and the core reset synchronizer holds the packer in reset
    until the second core edge after the pin rises. The first core edge
    after the assertion therefore loads `read_pending` with 0 while the skid
    entries and the output register are still in reset, for any reset length
    while `core_clk` runs. Only scan mode, whose synchronizers are bypassed
    and which the bench cannot run, could release the reset before an edge.
  - `mstb_framer` line 264, `locked && !in_aligned` stuck at 0 in the front
    gate's need. `in_aligned` is the deskew's aligned flag through two
    `clk_core_ao` flops. The deskew clears it at the link edge of the second
    missed header, and at that same edge it still writes a word into the
    ingress FIFO, since the write looks at the flag before the edge. The
    write pointer crosses through two `clk_core_ao` flops as well, so
    `in_pending` rises at the core edge at which `in_aligned` falls. The
    next edge registers the front need and the one after passes the pop, and
    at that front edge the framer clears `locked` (it does so at any front
    edge without alignment); until then `in_pending` holds the need, so the
    gate's enable is the same in every cycle. Link and core resets clear
    `locked` asynchronously through the front reset.

  With these, sign-off's mutants item gives 96.7% of the general draw and 85%
  of the control draw in release run 22 (release run 21: 90% and 80%), with
  lines and branches covered at 99.7% and 98.8%. The proof that sets
  `act_count` never reset (`mstb_framer_lock` line 66) aside as equivalent
  takes 16 to 18 s of its 22 s CPU limit; on a loaded machine it once ran
  out, and that run counted the mutant a survivor (80% of the control draw).
  On the ECO's patched copy the draw is the same, and its bench also kills
  `read_pending` never reset with a STATUS read at the first core edge of a
  reset: 96.7% and 90% in release run 22. The same three mutants survive
  there, with the arguments above (the queue's line is 87 in the copy).
- The ECO bench's drain check samples cfg cycles 2 to 31 after a disable in
  every phase; cycle 1 cannot be sampled, since the slave takes no read
  address in the cycle in which it takes the write, and beyond cycle 31 only
  three of the four phases are covered.
- The ECO's rerouted count includes neighbour nets that the
  detailed router moved to make way, 3,250 with unchanged pins in release
  run 22 beside 368 with changed pins; holding them as special wiring left
  the new cells' pins without access (`runs/eco1-trials.rst`, trial 2).

CI (`make ci`, 16 steps, the patched copy's lock, design and bench among
them) passed on a clean clone with an empty HOME at commit 0651666, the
commit of release run 22, in 18 minutes 56 seconds while the release run
shared the machine. Later commits change only records and documents.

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
