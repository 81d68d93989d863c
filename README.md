# Lovebug-RXU

Lovebug-RXU is the subgraph reindex unit of a GNN training accelerator. It
takes a block of up to 512 sampled edges on a 128-bit AXI4-Stream, sorts the
1,024 endpoint IDs, gives every distinct ID a dense local ID, and streams the
ID map and the subgraph in CSR form. It is one flat block, `lovebug_rxu`, in
ASAP7 at 1.1 GHz, with 47,092 standard cells after synthesis (55,197 in the
final layout), twelve `fakeram_256x64` macros in three run buffers, 16 scan
chains on four staggered shift clocks, and 97 groups of spare cells for
fixes in the metal layers. The specification is `doc/specification.rst`,
the ports and registers are in `doc/interface.rst`, the chip team's notes
are in `doc/integration.rst`, and the review of the plan is in
`doc/design_review.rst`.

<img src="doc/floorplan.png" alt="Floorplan with the spare groups" width="240">

The picture shows the macros, the cell density and the spare groups of the
final layout. The full routed layout is `doc/layout.png`. Release 1.2.1's
change is drawn below (`make eco121-picture`, from run 9's two GDS files):
M2 to M4 in a 10 um window around spare group 55, wires of both releases in
grey, of release 1.2 alone in blue, of release 1.2.1 alone in red.

<img src="doc/eco121.png" alt="Release 1.2.1 ECO wires around spare group 55" width="720">

## Status

Release 1.2.1 is the metal-only ECO of release 1.2: from it an accepted
START clears DONE and TRUNCATED, so a driver can poll DONE after START
without writing CLEAR first (Lovebug-RXU Interface Specification,
sections 5.2, 6 and 7).
It is made on release 1.2's final database by a scripted stage,
`flow/eco_status.tcl`, with three spare cells of one group and nine nets
routed again on M2 to M4; no cell is added, removed, moved or resized, and
only M1 to M4 and V1 to V3 of the GDS differ from release 1.2's. The RTL,
model and testbench changes are patches in `eco/` that make applies to
copies, so `rtl/`, `tb/` and `tests/cases` stay release 1.2's
(Lovebug-RXU Specification, section 15, and the Lovebug-RXU Release 1.2.1
ECO Run record).

Release 1.2.1 is commit `151e0ce`; release 1.2 is commit `c827482`.
`make signoff` from a clean checkout of `151e0ce` (sign-off run 9) rebuilt
release 1.2, byte for byte run 8's database, and then release 1.2.1 from
it, and signed off both. Later commits add reports and documents and leave
both databases as they are. Run 9's wrapper ended with 34 steps passed,
0 failed and the three listed misses of release 1.2. Neither release is
signed off:

```
SIGNOFF OPEN lovebug_rxu (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record
SIGNOFF OPEN lovebug_rxu_eco121 (not signed off): 29 passed; open: mutants; not applicable: antenna, levels, faults, record
```

`signoff run --release` on run 9's build, each configuration with its own
`--out`, ended SIGNOFF FAIL on the mutant check alone for
both: release 1.2 with 29 passed (lock 3 of 3, record 23 of 23, rebuilt
8 of 8) and release 1.2.1 with 30 passed (lock 2 of 2, record 23 of 23,
rebuilt 8 of 8, frozen 18 of 18, goals 7 of 7).

Each release is rebuilt from its own commit in a clean build folder:
`git checkout c827482` (or `151e0ce`) and `make signoff`. At `151e0ce` and
later, `make finish eco` rebuilds release 1.2's final database and
`make eco121` then makes release 1.2.1 from it (`make eco121-handoff` its
hand-off set). Release 1.1 is commit `2daa80b`, release 1.0.1 is `818bd11`
and release 1.0 is `b9b99a1`. The RTL is frozen at commit `4d9a239`
(Lovebug-RXU Specification, section 14). The figures below come from run 9,
whose release 1.2 figures equal run 8's, unless the table names another
run. `runs/signoff.csv` holds run 9's recorded figures of both
configurations (written by the sign-off command's `--record`).
`doc/floorplan.png` and `doc/layout.png` are release 1.2's layout, which
release 1.2.1 keeps but for nine nets, and `doc/ir_full_load.png` and
`doc/ir_shift.png` are release 1.2's IR maps, whose worst drops release
1.2.1's equal.

Closed:

* Release 1.2.1 ECO (run 9): `frozen` passes against release 1.2's final
  DEF with cells added, removed, moved and resized all 0 and 9 nets
  rerouted; the GDS differs from release 1.2's on M1 to M4 and V1 to V3
  alone (`make eco121-layers`, whose self-test rejects three spoiled
  layouts); `equiv` against the patched RTL's netlist and `rtl` against
  the patched RTL pass; the patched bench passes its twelve runs on the
  patched RTL, on its synthesized netlist and on release 1.2.1's final
  netlist, and its status test fails on release
  1.2's netlist and passes on release 1.2.1's; setup at SS +47.9 ps (equal
  to release 1.2's, at most 2 ps less allowed) and hold at FF +5.4 ps; BIST,
  scan shift and every project check pass on release 1.2.1's database, and
  its hand-off set is rebuilt, with the views committed in `views/eco121`.
* Function: the bench passes on the RTL in all eleven runs, with 99.3% of
  lines and 98.7% of branches covered, and on both netlists from random
  starts and from all ones. The unit benches pass, each seen to fail on its
  hand-made faults.
* Timing: setup and hold met in func, mbist, shift and capture at SS, TT and
  FF with extracted parasitics. The margins by mode and corner are in
  `runs/release.rst`, section 7.3.
* Equivalence: sign-off `equiv` and `rtl` pass on the final netlist with
  the spares, and the project's equivalence jobs prove the synthesized and
  placed netlists.
* Layout: the outline is fixed at the freeze figures (the die-area goal
  passes), and DRC, LVS, routing, clock-pin slew, port skew, the electrical
  limits, the structure check and static IR pass with the spares in. Both
  global routes end without overflow. The committed views in `views/`
  equal the ones rebuilt by the run.
* Spare cells: every site within 25 um of a spare of each kind, 2.61% of
  the final logic area, each group tied to its own tie-low, every spare
  where the spare stage put it, no spare in a chain or on a clock tree
  (`runs/spares.rst`).
* Clock path slew: at most 55.6 ps at every tree pin in every mode and
  corner against the 60 ps limit (`make clock-slew`), and the clock
  report's and the slew check's self-tests rejected their four spoiled
  inputs on the release database (`make clock-selftest`).
* Project checks on the final database: scan shift through all 16 chains,
  replayed from the STIL test protocol, with every unknown bit judged, BIST
  on both netlists, control outputs known after reset, SLVT share, gated
  flops, idle power, IR at 1.25 times full load and in every shift window,
  the scan enable gap, the floorplan and spare targets, and the hand-off
  checks (abstract, constraints read back, port budgets of the seven timing
  models in their modes, the models against the block's own timing, the
  test protocol, and the scan DEF read back by the router).
* Release 1.2 aims met: setup at SS +47.9 ps (at least +35.2), hold at FF
  +5.4 ps (at least +4.8), no more global route overflow than release 1.1.

Open:

* Mutants: 25 of 30 caught against 26, in both configurations; release
  1.2.1's patched RTL draws the same mutants with the same verdicts. The check decided none of the five
  survivors. Port logs of every bench run and of directed sequences, and a
  bounded equivalence of 38 to 48 core cycles after reset, show no
  difference for 12, 18 and 23, and for 21 none after time 0. Survivor 19
  shows only with a BIST run across a shift window, outside the specified
  modes. The unit bench of the clock unit checks 19 and 21
  (`tests/unit/rxu_clocks_tb.sv`). The record is `runs/mutants.rst`; the
  design and the draw were not changed.
* Release 1.2.1, left as found: the bench patch was not written
  independently of the RTL patch; the bench does not sweep a START across
  a block's last cycles, where the specification shows that it cannot meet
  a DONE or TRUNCATED event; the project's BIST check on a synthesized
  netlist runs release 1.2's, which release 1.2.1's layout keeps (the
  sign-off's gate simulation runs the patched RTL's netlist); and the spare
  NAND2 on the QN nets of `in_flight_q` and `bist_running_q` takes about
  25 ps from their own worst setup paths, which keep over 200 ps.
* Clock network power (release 1.2 aim): 7.862 mW at full load against at
  most 7.458 mW, 2% over release 1.1's 7.312 mW. With the new clock path
  limit the tree builder keeps every tree pin near 4/5 of it and makes
  1,674 buffers where release 1.1 had 1,534. A register slew aim of 48 ps
  gave a tree of 2,650 buffers, and sizing tree buffers down reached
  7.27 mW but took setup at SS to +15.0 ps on the flow's timer
  (`runs/spares.rst`, section 3). `make signoff` lists it as
  `release_clock_power`.
* Full-load power (release 1.2 aim): 45.56 mW at sign-off against at most
  45.38 mW, 1% over release 1.1's 44.93 mW. The clock network is 0.55 mW
  of the 0.63 mW rise. Listed as `release_power`.
* Clock insertion delay (release 1.1 aim): the latest `core_clk` sink is
  388.3 ps at SS against the aim of 350 ps (380.3 ps in release 1.1, 436.0
  ps in release 1.0). Four gates in series take about 121 ps. One gate
  stage fewer, with the root gate's enable folded into the stagger gates,
  would reach it, and that is a change of the frozen RTL
  (`runs/clock_power.rst`, section 4). Listed as `core_clk_insertion_delay`.

The project's own checks stand in for the targets that the sign-off command
does not measure (`scripts/`, `runs/checks.rst`), for the scan enable gap
that no mode times (`runs/scan_enable.rst`), for the clock insertion delay
of every clock, group and corner (`runs/clocks.rst`) and for the slew at
every clock tree pin (`make clock-slew`).

## Targets and results

The targets of the specification are listed below against the measured
figures. Every power figure rests on the typical-only SRAM model, so it is
an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, every mode, SS | 0 ps | +47.9 ps (func), +440.4 ps (capture) | sign-off 8 |
| Hold, every mode, SS, TT and FF | 0 ps | +5.4 ps (FF) | sign-off 8 |
| Block cycles, run length 4 | at most 3,800 | 3,746 | sign-off 8, bench workload |
| Static IR at full load | 2.4% (3% at 1.25 times) | 0.60% VDD, 0.67% VSS | sign-off 8 |
| Static IR, 1.25 times full load | 3% (21 mV) | 5.09 mV VDD, 5.86 mV VSS (0.8%) | checks on sign-off 8's database |
| Static IR, worst shift window | 3% (21 mV) | 2.94 mV (0.4%) | checks on sign-off 8's database |
| SLVT instances | at most 35% | 6.5% | checks on sign-off 8's database |
| Idle standard-cell power | at most 15% of full load | 7.7% (1.57 of 20.43 mW) | checks on sign-off 8's database |
| Flops behind a functional clock gate | at least 95% | 96.0% (291 spare flops apart) | checks on sign-off 8's netlist |
| Scan chains | 16, lengths within 5% | 16 of 985 to 986 flops, 48 lockup latches | sign-off 8 build |
| Scan shift simulation, every chain | pass | pass, replayed from the STIL protocol, 63,104 bits checked, 0 mismatches, 768 unknown bits all on the listed read data registers | checks on sign-off 8's netlist |
| BIST on the netlists | pass | pass, 13 runs on each | sign-off 8 gatesim; checks on its netlist |
| Scan enable settles within the 10 ns gap | 0 ps | +8.27 ns | scan enable gap check, sign-off 8 |
| Outline | 53%, 1.5:1, die 35,431 to 35,432 um2 | 53.0%, core 150.066 by 225.18 um, die 35,431.6 um2 | sign-off 8 |
| Signal layers | M1 to M7 | M2 to M7 | sign-off 8 routing |
| DRC | no class beyond a stock block's | 0 markers judged | sign-off 8 |
| LVS | pass | pass | sign-off 8 |
| Clock path slew, every tree pin | 60 ps, every mode and corner | 55.6 ps (SS, a bank gate output) | clock slew check, sign-off 8 |
| Power, full-load window | none | 45.6 mW (25.2 mW macros and 7.9 mW clock network in the project's checks) | sign-off 8 |
| Spare cells (release 1.2) | every site within 25 um of each kind, 1% to 3% of the logic | met, 97 groups, 2.61% | floorplan check, sign-off 8 |
| Setup and hold against release 1.1 (release 1.2 aim) | setup at least +35.2 ps, hold at least +4.8 ps | +47.9 ps, +5.4 ps | sign-off 8 |
| Full-load power (release 1.2 aim) | at most 45.38 mW (1.1's +1%) | 45.56 mW, listed miss | sign-off 8 |
| Clock network, full load (release 1.2 aim) | at most 7.458 mW (1.1's +2%) | 7.862 mW, listed miss | clock power, sign-off 8 |
| Latest `core_clk` sink, SS (release 1.1 aim) | at most 350 ps | 388.3 ps, listed miss | clock report, sign-off 8 |
| Mutants caught | 26 of 30, 14 of 20 control | 25 of 30, 20 of 20 control | sign-off 8 |
| Release 1.2.1: cells added, removed, moved, resized | 0 each | 0, 0, 0, 0 (9 nets rerouted) | sign-off 9, `frozen` |
| Release 1.2.1: layers that differ from release 1.2's | M1 to M4 and their vias (aim) | M1 to M4, V1 to V3 | layer comparison, sign-off 9 |
| Release 1.2.1: setup at SS against release 1.2 | at most 2 ps less | +47.9 ps, equal | sign-off 9 |
| Release 1.2.1: hold at FF | at least +4.8 ps | +5.4 ps | sign-off 9 |
| Release 1.2.1: status test on the netlists | fails on 1.2, passes on 1.2.1 | fails on 1.2, passes on 1.2.1 | sign-off 9, `make eco121-status` |
| Coverage | 90% of lines and branches | 99.3% lines, 98.7% branches | sign-off 8 |

## Building

The tools the project needs are the sign-off command `signoff`, synthesis,
the router, the simulator and the equivalence checker (their versions and
the step each one runs are in `tools/README.rst`), Verilator, OpenROAD,
KLayout and Python 3.11 with numpy and matplotlib for the pictures. The kit
is the ASAP7 platform under `$FLOW_HOME/platforms/asap7`. `build/` holds
every result and is never committed.

The Python packages and the three system packages that `.ci/run` also
installs are installed with:

```
apt-get install -y --no-install-recommends python3 make patch
python3 -m pip install numpy==2.4.6 matplotlib==3.11.2
```

`make prerequisites` checks every program, environment variable, kit file
and Python module that `make signoff` uses (`make prerequisites-handoff`
those of `make handoff`), and names whatever is missing. Both long targets
run it first and stop within seconds on a miss.
`make prerequisites-selftest` hides matplotlib and must see the check fail.

| Command | What it does |
|---|---|
| `make ci` | The test command: the model's self-test, the unit benches, `signoff run --only lock,design,bench,coverage,mutants`, release 1.2.1's patched model self-test and `--only lock,design,bench,coverage` of its configuration (the goals, among them the die area, are measured only by a whole run, so `make signoff` judges them), synthesis and the flow through placement with its constraint checks, the floorplan, scan and spare target check with its self-test, `signoff run --early` on the placed design, and equivalence of the placed netlist with the RTL |
| `tb/run_bench.sh` | The eleven testbench runs in Verilator |
| `make synth` | Synthesis at the slow corner |
| `make place` | Floorplan, power grid, global placement, scan insertion and stitching, the spare cells, detailed placement |
| `make finish eco gds views` | Clock trees, routing, the ECO round, the GDS and the hand-off views |
| `make checks` | The project's own checks of the targets that the sign-off command does not measure |
| `make mutant-equiv` | Port logs and bounded equivalence of each survivor of a sign-off mutant run (`MUTANT_RUN`), over an hour |
| `make clock-report margins` | The project's clock tree measurement and the worst paths of every mode and corner on the final database |
| `make clock-slew clock-selftest` | The slew at every clock tree pin against the constraints' limit in every mode and corner, and the clock report and slew check on spoiled inputs |
| `make port-tables` | The port tables of the specification and the integration notes from the final database (`PORT_TABLES_RUN` names the run) |
| `make clock-power` | The clock network's power at TT by tree section, clock and stagger group, from the power check's two dumps (`runs/clock_power.rst`) |
| `make handoff` | Every hand-off view from the final database into `build/handoff/`, with its checks and a manifest |
| `make eco121` | Release 1.2.1 from release 1.2's final database (after `make finish eco`): the patched copies in `build/eco121/src`, the ECO stage, its GDS, the layer comparison and the status test on both netlists; `make eco121-synth` synthesizes the patched RTL, `make eco121-handoff` builds its hand-off set in `build/eco121/handoff/`, `make eco121-paths` times the changed registers on both releases |
| `make signoff` | Checks its prerequisites, rebuilds release 1.2 from RTL to GDS, runs the project's checks, the clock, slew, margin and clock power reports and the clock self-tests, the insertion delay aim, `make handoff`, the sign-off command and the release aims against release 1.1; then builds release 1.2.1, runs its checks, reports and hand-off, signs it off with `signoff/lovebug_rxu_eco121.toml` and judges its timing aims; with `SIGNOFF_RECORD=1` it renews `runs/signoff.csv` and the port tables of the documents |

The hand-off set is built by `make handoff` into `build/handoff/`:
the GDS, the final netlist, the extracted parasitics, the abstract, func
timing models at the slow, typical and fast corners, shift and capture
timing models at the slow and fast corners, one SDC for each mode, the test
protocol in STIL with a cell table, the scan chains in a scan DEF, the
stagger groups, the IR maps, the port budget reports of every mode, the
comparison of the models with the block's own timing and `MANIFEST.txt`,
which names each file's generator, commit and run. The abstract and the
seven timing models are also committed in `views/`, and the sign-off
compares them with each rebuild.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | The project's simulation model of `fakeram_256x64` |
| `tb/` | Top-level testbench and the scan shift testbench |
| `model/` | Reference model and test case generator |
| `tests/` | Test cases written by the model, and unit benches |
| `constraints/` | One SDC per mode |
| `flow/` | Layout scripts, one per stage |
| `tools/` | Everything specific to the team's tools |
| `scripts/` | The project's own checks and the CI and sign-off drivers |
| `signoff/` | Sign-off configuration, the specification's limits and the open items |
| `doc/` | Specification, interface, integration notes, design review |
| `views/` | Committed abstract and timing models, generated by `make handoff`; release 1.2.1's in `views/eco121` |
| `eco/` | Release 1.2.1's patches of the RTL, the model and the testbench, applied to copies by `make eco121-sources` |
| `runs/` | Run table and run records |
