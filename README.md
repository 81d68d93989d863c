# Lovebug-RXU

Lovebug-RXU is the subgraph reindex unit of a GNN training accelerator. It
takes a block of up to 512 sampled edges on a 128-bit AXI4-Stream, sorts the
1,024 endpoint IDs, gives every distinct ID a dense local ID, and streams the
ID map and the subgraph in CSR form. It is one flat block, `lovebug_rxu`, in
ASAP7, with twelve `fakeram_256x64` macros in three run buffers, 16 scan
chains on four staggered shift clocks, and 81 groups of spare cells for
fixes in the metal layers.

Release 2.0 is the block's 1.2 GHz grade (833 ps at SS) for the next die,
whose HBM3E fabric runs at 9.6 Gb/s. It keeps release 1.2.1's outline,
pins and pin order, macro places, power grid, scan interface and function,
so it fits the same slot and replaces the 1.x releases (a part that meets
1.2 GHz also serves the 1.1 GHz fabric). The specification is
`doc/specification.rst` (section 16 gives the grade), the ports and
registers are in `doc/interface.rst`, the chip team's notes are in
`doc/integration.rst`, and the reviews of both plans are in
`doc/design_review.rst`.

<img src="doc/floorplan.png" alt="Floorplan with the spare groups" width="240">

The picture shows the layout of the views build (below): the macros, the
cell density and the spare groups. The full routed layout is
`doc/layout.png`.

## Status

Release 2.0 is not finished and not signed off. Its RTL is frozen at
`45c2db3`, and the layout flow at the head of main builds it with release
1.2's pins. Sign-off run 10, `make signoff` from a clean checkout of
`2941304` (before the last fixes of the flow), ended with the sign-off
command's verdict below, and found the faults that the commits after it
fix (Lovebug-RXU Release 2.0 Timing Closure record, section 5). No full
sign-off run has been made of the head of main, and `signoff run --release`
has not been run for release 2.0. The figures below name the run or build
that made them: "run 10" is sign-off run 10, and "views build" is the
build of the flow at `83e4ae5` from which the committed views come.

```
SIGNOFF FAIL lovebug_rxu_1g2 (not signed off): 19 passed; failed: design, bench, coverage, mutants, gatesim, power, ir, clocks, electrical, goals; not applicable: frozen, antenna, levels, faults, record
```

Design, bench, coverage, mutants, gatesim, power, IR and the cycles goal
did not run in it, because `make signoff` did not write the patched bench
before the command (it does now); CI and the function run judge those on
the same RTL and bench. Of the rest, setup at SS was +66.7 ps in func and
mbist, hold at FF +6.2 ps, DRC and LVS passed, and the clock pin slew at
TT (mended since) and the east output ports without a buffer failed.

Closed:

* Function: the patched bench passes all twelve runs at 833 ps, with 3,747
  cycles a block at a presort run of 4 (the goal is 3,800); the unit
  benches pass and each fails on its hand-made faults; coverage passes; the
  mutant check passes with 26 of 30 caught and the control draw passed
  (`runs/mutants.rst`, section 7). All three in the sign-off command's
  function run of `2941304` and in CI.
* Plan review: the grade's plan (specification, section 16) was reviewed
  before its RTL changes; the findings G1 to G5, F1 to F5 and B1 to B6
  and the changes C1 to C7 with their prices are in the design review.
* Timing on the views build: setup at SS +51.0 ps in func and mbist, hold
  at FF +7.9 ps (the flow's one-corner sessions), the ECO rounds closing
  hold at FF and setup at SS each in a session of its own corner.
* Clock: the root gate folded into the datapath stagger gates; latest
  core_clk sink 340.3 ps at SS on the views build (aim 350 ps, 388.3 ps in
  release 1.2); every clock tree pin within 60 ps (56.0 ps worst at SS).
* Pins: all 556 signal pins of the committed abstract equal release
  1.2.1's, placed from `flow/frozen_pins.txt`.
* Equivalence: the placed netlist of the views build proves equal to the
  RTL, with the datapath stagger gates' enables held to the held inputs.
* Project checks on run 10's database: scan shift through all 16 chains
  (65,152 bits, 0 mismatches), BIST on both netlists, idle power 8.0% of
  full load, IR at 1.25 times full load 5.71 / 6.90 mV and 2.85 mV in the
  worst shift window, all with the bench at 833 ps (the power and BIST
  checks rerun at `cfa716c`).

Open:

* A clean `make signoff` of the head of main, its `--release` run, the
  hand-off set of the final database and the port tables of the documents.
* Output port buffers: the sign-off's electrical check found 207 east
  output ports driven by the output multiplexers with no buffer between
  (`lovebug_rxu_1g2:electrical:port_buffers`); the flow does not yet
  buffer them.
* Clock pin slew in the sign-off: 196 pins over 60 ps at TT in run 10,
  mended in the flow since (56.0 ps worst at SS on the views build, every
  corner within the limit in `make clock-slew`) and not yet confirmed by
  the sign-off command.
* Timing models: run 10's comparison of the models with the block failed
  on 404 rows, the earliest arcs of the east outputs, which now pass the
  output register pair's multiplexer (the models read up to 26.8 ps later
  than the block at SS, which is unsafe for the receivers' hold).
* Spare cells: 3.08% of the placed logic against 1% to 3% with release
  1.2's pins (`floorplan_check`, `floorplan_targets` in signoff/pending).
* Global route overflow: 1 gcell edge on the views build against the aim
  of 0 (`release_overflow`).
* Clock network power: 8.604 mW at full load on run 10's database against
  at most 8.58 mW (release 1.2's energy a cycle); not yet measured on the
  views build.

The project's own checks stand in for the targets that the sign-off command
does not measure (`scripts/`, `runs/checks.rst`), for the scan enable gap
that no mode times, for the clock insertion delay of every clock, group and
corner (`make clock-report`) and for the slew at every clock tree pin
(`make clock-slew`).

## Targets and results

The targets of the specification are listed below against the measured
figures of release 2.0. Every power figure rests on the typical-only SRAM
model, so it is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, func and mbist, SS | 0 ps (aim +10 ps) | +51.0 ps (flow) | views build |
| Hold, every mode, FF | 0 ps (aim +5 ps) | +7.9 ps (flow) | views build |
| Block cycles, run length 4 | at most 3,800 | 3,747 | CI and run 10, bench workload |
| Static IR, 1.25 times full load | 3% (21 mV) | 5.71 mV VDD, 6.90 mV VSS | checks at `cfa716c` on run 10 |
| Static IR, worst shift window | 3% (21 mV) | 2.85 mV | checks at `cfa716c` on run 10 |
| Idle standard-cell power | at most 15% of full load | 8.0% (1.78 of 22.22 mW) | checks at `cfa716c` on run 10 |
| SLVT instances | at most 35% | 9.9% | checks on run 10 |
| Flops behind a functional clock gate | at least 95% | 96.1% | checks on run 10 |
| Scan chains | 16, lengths within 5% | 16 of 1,017 to 1,018 flops, 48 lockup latches | views build |
| Scan shift simulation, every chain | pass | 65,152 bits, 0 mismatches | checks on run 10 |
| BIST on the netlists | pass | 13 runs each, pass | checks at `cfa716c` on run 10 |
| Outline | 53%, 1.5:1, die 35,431 to 35,432 um2 | unchanged, die 35,431.6 um2 | views build |
| Pins | release 1.2's | all 556 signal pins equal | views build |
| Clock path slew, every tree pin | 60 ps | 56.0 ps (SS) | views build |
| Latest `core_clk` sink, SS (aim) | at most 350 ps | 340.3 ps | views build |
| Spare cells | every site within 25 um of each kind, 1% to 3% | 116 groups, 3.08%, listed miss | views build |
| Global route overflow (aim) | 0 | 1 gcell edge, listed miss | views build |
| Clock network, full load (aim) | at most 8.58 mW | 8.604 mW (run 10) | checks at `cfa716c` on run 10 |
| Mutants caught | 26 of 30, 14 of 20 control | 26 of 30, control passed | function run of `2941304` |
| Coverage | 90% of lines and branches | pass | function run of `2941304` |

## Earlier releases

Each earlier release is rebuilt from its own commit with `make signoff` in
a clean build folder. Their configurations left main with release 2.0. A
checkout of a 1.x commit lacks the grade's locked limits file, so its lock
check names `signoff/lovebug_rxu_1g2.limits.toml` and nothing else. Their
records are in `runs/release.rst`.

| Release | Commit | Clock | What it is |
|---|---|---|---|
| 1.2.1 | `151e0ce` | 1.1 GHz | Metal-only ECO of 1.2: an accepted START clears DONE and TRUNCATED (`make finish eco` then `make eco121`) |
| 1.2 | `c827482` | 1.1 GHz | Spare cells in the base layers, clock path slew limit |
| 1.1 | `2daa80b` | 1.1 GHz | Clock network power |
| 1.0.1 | `818bd11` | 1.1 GHz | Test protocol, scan DEF and test-mode timing models |
| 1.0 | `b9b99a1` | 1.1 GHz | First release |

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

The grade's core period is set once, in `constraints/grade.tcl`. The
testbench is the locked `tb/lovebug_rxu_tb.sv` with the patches in
`patches/` (release 1.2.1's status test and the grade's added checks),
which `make bench-sources` applies to a copy in `build/bench/src`.

| Command | What it does |
|---|---|
| `make ci` | The test command: the model's self-test, the unit benches with their hand-made faults, the patched bench and `signoff run --only lock,design,bench,coverage,mutants`, synthesis and the flow through placement with its constraint checks, the floorplan, scan and spare target check with its self-test, `signoff run --early` on the placed design, and equivalence of the placed netlist with the RTL |
| `tb/run_bench.sh` | The twelve testbench runs in Verilator at the grade's period |
| `make synth` | Synthesis at the slow corner |
| `make place` | Floorplan, power grid, global placement, scan insertion and stitching, the spare cells, detailed placement |
| `make path-classes path-classes-route` | The setup endpoints of func at SS within a margin of failing, by class, at placement and at global route |
| `make finish eco gds views` | Clock trees, routing, the ECO rounds (hold at FF, then setup and slew at SS, each in a session of its own corner), the GDS and the hand-off views |
| `make checks` | The project's own checks of the targets that the sign-off command does not measure |
| `make mutant-equiv` | Port logs and bounded equivalence of the survivors of a sign-off mutant run (`MUTANT_RUN`), over an hour |
| `make clock-report margins` | The project's clock tree measurement and the worst paths of every mode and corner on the final database |
| `make clock-slew clock-selftest` | The slew at every clock tree pin against the constraints' limit in every mode and corner, and the clock report and slew check on spoiled inputs |
| `make port-tables` | The port tables of the specification and the integration notes from the final database (`PORT_TABLES_RUN` names the run) |
| `make clock-power` | The clock network's power at TT by tree section, clock and stagger group, from the power check's two dumps (`runs/clock_power.rst`) |
| `make handoff` | Every hand-off view from the final database into `build/handoff/`, with its checks and a manifest |
| `make signoff` | Checks its prerequisites, rebuilds release 2.0 from RTL to GDS, runs the project's checks, the clock, slew, margin and clock power reports and the clock self-tests, the insertion delay aim, `make handoff`, the sign-off command with `signoff/lovebug_rxu_1g2.toml`, and the release aims; with `SIGNOFF_RECORD=1` it renews `runs/signoff.csv` and the port tables of the documents |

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
| `tb/` | Top-level testbench (the locked copy) and the scan shift testbench |
| `patches/` | Patches of the testbench that make applies to a copy |
| `model/` | Reference model and test case generator |
| `tests/` | Test cases written by the model, and unit benches |
| `constraints/` | One SDC per mode, the shared settings and the grade's period |
| `flow/` | Layout scripts, one per stage |
| `tools/` | Everything specific to the team's tools |
| `scripts/` | The project's own checks and the CI and sign-off drivers |
| `signoff/` | Sign-off configuration, the specification's limits and the open items |
| `doc/` | Specification, interface, integration notes, design review |
| `views/` | Committed abstract and timing models, generated by `make handoff` |
| `runs/` | Run table and run records |
