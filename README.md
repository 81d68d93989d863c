# Lovebug-RXU

Lovebug-RXU is the subgraph reindex unit of a GNN training accelerator. It
takes a block of up to 512 sampled edges on a 128-bit AXI4-Stream, sorts the
1,024 endpoint IDs, gives every distinct ID a dense local ID, and streams the
ID map and the subgraph in CSR form. It is one flat block, `lovebug_rxu`, in
ASAP7, with twelve `fakeram_256x64` macros in three run buffers, 16 scan
chains on four staggered shift clocks, and 82 groups of spare cells for
fixes in the metal layers.

Release 2.0.1 is the block's 1.2 GHz grade (833 ps at SS) for the next die,
whose HBM3E fabric runs at 9.6 Gb/s. It is release 2.0 laid out again with
three repairs of the RTL: BLOCK_CYCLES of a block whose first beat was
taken before its START, ABORTED decided from the core's own state at a core
reset, and the datapath clocks stopped while a started block waits for
input. It keeps release 1.2.1's outline, pins and pin order, macro places,
power grid, scan interface and function, so it fits the same slot and
replaces release 2.0 and the 1.x releases (a part that meets 1.2 GHz also
serves the 1.1 GHz fabric). The specification is `doc/specification.rst`
(section 16 gives the grade, section 17 the repairs), the ports and
registers are in `doc/interface.rst`, the chip team's notes are in
`doc/integration.rst`, and the reviews of both plans are in
`doc/design_review.rst`.

<img src="doc/floorplan.png" alt="Floorplan with the spare groups" width="240">

The picture shows the layout of sign-off run 12: the macros, the cell
density and the spare groups. The full routed layout is `doc/layout.png`.

## Status

Release 2.0.1 is signed off. Its RTL is frozen at `712546d`. Sign-off run
12, `make signoff` from a clean checkout of `c7e2e95` with an empty build
folder, rebuilt it from RTL to GDS and ran every check; its final DEF,
netlist and parasitics equal those of the dev build from which the
committed views come (`d10924e`). `signoff run --release` on run 12's build
folder, from a checkout of `0cba84a` (run 12's sources with the views, its
records and its pending rows), ended:

```
SIGNOFF PASS lovebug_rxu_1g2: 30 passed; not applicable: frozen, antenna, levels, faults
```

Every figure below comes from run 12 unless its row names another run.
Run 12's own sign-off step had ended `SIGNOFF FAIL ... failed: rebuilt`,
only because its checkout predates the commit of the views that its own
hand-off rebuilds; every other item of every check passed in it. Three aims
of the release are missed and listed (below); every target of the
specification is met. Excerpts of both runs' logs are in
`runs/excerpts/signoff_run12.txt`.

Closed:

* The three repairs, each with checks of the bench patch
  `patches/block_status_tb.patch` that fail on release 2.0's RTL and pass
  on release 2.0.1's (`runs/release.rst`, section 10.2): BLOCK_CYCLES of a
  one-beat block taken before its START reads 56 (0 before); a core reset
  after a block has ended leaves ABORTED at 0, and one right after a
  register reset sets it; the waiting window's standard-cell power is
  7.96% of full load (44.4% on release 2.0's layout).
* Timing: setup at SS +52.2 ps in func and mbist, hold at FF +6.9 ps in
  every mode (aims +10 and +5 ps); electrical, clocks (clock pin slew at
  TT 31.0 ps, port skew 18.3 ps), sdc, constrained and exceptions pass.
* Function: the patched bench passes all twelve runs at 833 ps with 3,747
  cycles a block at a presort run of 4 (goal 3,800); coverage 99.4% of
  lines and 98.8% of branches; 26 of 30 mutants caught, the same four
  survivors as release 2.0's with their unit-bench answers, and the control
  draw passed; gate-level simulation and equivalence pass.
* Layout: DRC (0 markers beyond the stock classes) and LVS pass; the
  outline, macros, grid and all 558 pin shapes equal release 1.2.1's.
* Hand-off: every view rebuilt, the committed abstract and seven models
  equal the rebuild (`rebuilt`, 8 of 8), and the models' comparison with
  the block has 0 failures.
* Spare cells: 82 groups, 2.11% of the logic, every site within 25 um of a
  spare of each kind.
* The `scan_out` crossing waiver states what the pins carry in func and
  mbist, and the interface makes them valid only in shift.
* Release 1.2.1's ECO files are back in the tree as they were at `151e0ce`,
  where they run (below); nothing at the head builds or checks them.

Open (rows of `signoff/pending`, each an aim of the release, not a target
of the specification):

* Latest `core_clk` sink at SS 361.4 ps against the aim of 350 ps: the
  tree builder puts one more buffer level above and one below the datapath
  stagger gates than on the views build of `83e4ae5`.
* Clock network 9.047 mW at full load against 8.580 mW (release 1.2's
  energy a cycle): the flow keeps most of the leaf gates' root buffers,
  since removing all of them broke the clock path slew limit in run 10.
* Global route overflow: 2 gcell edges of one track each against 0;
  detailed routing clears them.

Found and not mended: the idle window (BUSY at 0) rose from 7.33% to
7.96% of full load, in the always-on and register branches of the clock
tree, which the builder made anew on the new placement; the flow's worst
setup and hold differ from the sign-off's by 1.8 and 1.1 ps on different
paths, not traced path by path.

The project's own checks stand in for the targets that the sign-off command
does not measure (`scripts/`, `runs/checks.rst`), for the scan enable gap
that no mode times, for the clock insertion delay of every clock, group and
corner (`make clock-report`) and for the slew at every clock tree pin
(`make clock-slew`). The release record (`runs/release.rst`, sections 9
and 10) compares release 2.0 with release 1.2.1 and release 2.0.1 with
release 2.0.

## Targets and results

The targets of the specification are listed below against the measured
figures of release 2.0.1. Every power figure rests on the typical-only SRAM
model, so it is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, func and mbist, SS | 0 ps (aim +10 ps) | +52.2 ps | run 12 |
| Hold, every mode, FF | 0 ps (aim +5 ps) | +6.9 ps | run 12 |
| Block cycles, run length 4 | at most 3,800 | 3,747 | run 12, bench workload |
| Full-load power (aim) | at most 51.2 mW, release 1.2's energy a cycle +3% | 49.74 mW | run 12 |
| Static IR, sign-off | 3% | 0.84% | run 12 |
| Static IR, 1.25 times full load | 3% (21 mV) | 5.13 mV VDD, 7.36 mV VSS | run 12 |
| Static IR, worst shift window | 3% (21 mV) | 2.96 mV | run 12 |
| Idle standard-cell power, BUSY at 0 | at most 15% of full load | 7.96% (1.793 of 22.52 mW) | run 12 |
| Idle standard-cell power, block waiting for input | at most 15% of full load | 7.96% (1.792 of 22.52 mW) | run 12 |
| SLVT instances | at most 35% | 9.1% | run 12 |
| Flops behind a functional clock gate | at least 95% | 96.0% | run 12 |
| Scan chains | 16, lengths within 5% | 16 of 1,018 to 1,019 flops, 48 lockup latches | run 12 |
| Scan shift simulation, every chain | pass | 65,216 bits, 0 mismatches | run 12 |
| BIST on the netlists | pass | 13 runs each, pass | run 12 |
| Outline | 53%, 1.5:1, die 35,431 to 35,432 um2 | unchanged, die 35,431.6 um2 | run 12 |
| Pins | release 1.2's | all 558 pin shapes equal | run 12 |
| Clock path slew, every tree pin | 60 ps | 56.2 ps (SS) | run 12 |
| Latest `core_clk` sink, SS (aim) | at most 350 ps | 361.4 ps, listed miss | run 12 |
| Spare cells | every site within 25 um of each kind, 1% to 3% | 82 groups, 2.11% | run 12 |
| Global route overflow (aim) | 0 | 2 gcell edges, listed miss | run 12 |
| Clock network, full load (aim) | at most 8.58 mW | 9.047 mW, listed miss | run 12 |
| Model comparison | 0 failures | 0 failures | run 12 |
| Mutants caught | 26 of 30, 14 of 20 control | 26 of 30, control passed | run 12 |
| Coverage | 90% of lines and branches | 99.4% and 98.8% | run 12 |

## Earlier releases

Each earlier release is rebuilt from its own commit with `make signoff` in
a clean build folder. Their configurations left main with release 2.0. A
checkout of a 1.x commit lacks the grade's locked limits file, so its lock
check names `signoff/lovebug_rxu_1g2.limits.toml` and nothing else. Their
records are in `runs/release.rst`. Release 1.2.1's ECO files (`eco/`,
`flow/eco121.mk`, `flow/eco_status.tcl`, `scripts/eco121_design.py`,
`scripts/gds_layers.py`, `scripts/status_netlist.py`,
`signoff/lovebug_rxu_eco121.toml`, `tools/hooks/eco_route_args.tcl` and
`views/eco121/`) stay in the tree as they were at `151e0ce`, where they run;
the build and CI at later commits do not use them.

| Release | Commit | Clock | What it is |
|---|---|---|---|
| 2.0.1 | `c7e2e95`, signed off from `0cba84a` | 1.2 GHz | This release: release 2.0 laid out again with the three repairs (sign-off run 12) |
| 2.0 | `f9e202a`, signed off from `4d6cca4` | 1.2 GHz | The 1.2 GHz grade in release 1.2.1's slot (sign-off run 11) |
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
`patches/` (release 1.2.1's status test, the grade's added checks and
the block status checks),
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
| `make signoff` | Checks its prerequisites, rebuilds the release from RTL to GDS, runs the project's checks, the clock, slew, margin and clock power reports and the clock self-tests, the insertion delay aim, `make handoff`, the sign-off command with `signoff/lovebug_rxu_1g2.toml`, and the release aims; with `SIGNOFF_RECORD=1` it renews `runs/signoff.csv` and the port tables of the documents |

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
| `eco/` | Release 1.2.1's ECO patches, as at `151e0ce`, where they run |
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
