# Lovebug-RXU

Lovebug-RXU is the subgraph reindex unit of a GNN training accelerator. It
takes a block of up to 512 sampled edges on a 128-bit AXI4-Stream, sorts the
1,024 endpoint IDs, gives every distinct ID a dense local ID, and streams the
ID map and the subgraph in CSR form. It is one flat block, `lovebug_rxu`, in
ASAP7 at 1.1 GHz, with 47,092 standard cells after synthesis (54,803 placed),
twelve `fakeram_256x64` macros in three run buffers, and 16 scan chains on
four staggered shift clocks. The specification is `doc/specification.rst`,
the ports and registers are in `doc/interface.rst`, the chip team's notes
are in `doc/integration.rst`, and the review of the plan is in
`doc/design_review.rst`.

<img src="doc/layout.png" alt="Routed layout" width="240">

## Status

Release 1.1 is commit `2daa80b`, and release 1.0.1, with the same layout as
release 1.0, is commit `818bd11`. Neither is signed off. Release 1.1 keeps
the RTL, the testbench and the hand-off set of 1.0.1 and rebuilds the clock
tree for power: the clock network draws 7.31 mW of the workload's
full-load window at TT against 13.52 mW in release 1.0 (`runs/clock_power.rst`).
`make signoff` with `SIGNOFF_RECORD=1` from a clean checkout at `2daa80b`
(sign-off run 7) ended SIGNOFF OPEN: 28 checks passed and the mutant check
stands open on a row of `signoff/pending`. `signoff run --release` on the
same build ended SIGNOFF FAIL on that check alone, with 29 passed
(`runs/release.rst`, section 6). Release
1.0.1's run 6 reproduced release 1.0's DEF, netlist and parasitics byte for
byte, and its GDS but for the stream's time stamps (section 5). An earlier
release is rebuilt from its own commit (`git checkout b9b99a1`, `818bd11`
or `2daa80b`, then `make signoff` in a clean build folder). The RTL is
frozen at commit `4d9a239` (`doc/specification.rst`, section 14). The
figures below come from run 7 unless the table names another run.
`runs/signoff.csv` holds run 7's recorded figures (written by the sign-off
command's `--record`), `doc/layout.png` is run 7's routed layout
(`make final-picture`), and `doc/ir_full_load.png` and `doc/ir_shift.png`
are its IR maps (`make ir-pictures`).

Closed:

* Function: the bench passes on the RTL in all eleven runs, with 99.3% of
  lines and 98.7% of branches covered, and on both netlists from random
  starts and from all ones. The unit benches pass, each seen to fail on its
  hand-made faults.
* Timing: setup and hold met in func, mbist, shift and capture at SS, TT and
  FF with extracted parasitics. The margins by mode and corner are in
  `runs/signoff.rst`, section 6.
* Equivalence: sign-off `equiv` and `rtl` pass on the final netlist, and the
  project's equivalence jobs prove the synthesized and placed netlists.
* Layout: the outline is fixed at the freeze figures (the die-area goal
  passes), and DRC, LVS, routing, clock-pin slew, port skew, the electrical
  limits and static IR pass. The committed views in `views/` equal the ones
  rebuilt by the run.
* Project checks on the final database: scan shift through all 16 chains,
  replayed from the STIL test protocol, with every unknown bit judged, BIST
  on both netlists, control outputs known after reset, SLVT share, gated
  flops, idle power, IR at 1.25 times full load and in every shift window,
  the scan enable gap, the floorplan targets, and the hand-off checks
  (abstract, constraints read back, port budgets of the seven timing models
  in their modes, the models against the block's own timing, the test
  protocol, and the scan DEF read back by the router).
* Clock power (release 1.1): the clock network at 54.1% of release 1.0's
  at full load (aim: at most 80%), total full-load power below release
  1.0's, skew within every stagger group lower at every corner, and setup
  and hold within their allowances of release 1.0's (section 6 of the
  release record).

Open:

* Mutants: 25 of 30 caught against 26. The check decided none of the five
  survivors. Port logs of every bench run and of directed sequences, and a
  bounded equivalence of 38 to 48 core cycles after reset, show no
  difference for 12, 18 and 23, and for 21 none after time 0. Survivor 19
  shows only with a BIST run across a shift window, outside the specified
  modes. The unit bench of the clock unit checks 19 and 21
  (`tests/unit/rxu_clocks_tb.sv`). The record is `runs/mutants.rst`; the
  design and the draw were not changed.
* Global route overflow: 1 gcell edge over the adjusted capacity after the
  repair's incremental route in run 7 (2 in runs 5 and 6, 0 after the first
  route, 13 before the merge fence was split at the bank gap), over column
  A's bank 2. Detailed routing clears it (`runs/route.rst`, section 8).
* Clock insertion delay (release 1.1 aim): the latest `core_clk` sink is
  380.3 ps at SS against the aim of 350 ps (436.0 ps in release 1.0). Four
  gates in series take 121 ps and nine buffer levels 214 ps. Root gate and
  driver sizes, slew aims, cluster sizes and trunk rules were tried
  (`runs/clock_power.rst`, section 4). One gate stage fewer, with the root
  gate's enable folded into the stagger gates, would reach it, and that is
  a change of the frozen RTL. `make signoff` lists it as the miss
  `core_clk_insertion_delay`.

The project's own checks stand in for the targets that the sign-off command
does not measure (`scripts/`, `runs/checks.rst`), for the scan enable gap
that no mode times (`runs/scan_enable.rst`), and for the clock insertion
delay of every clock, group and corner (`runs/clocks.rst`).

## Targets and results

The targets of the specification are listed below against the measured
figures. Every power figure rests on the typical-only SRAM model, so it is
an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, every mode, SS | 0 ps | +40.2 ps (func), +507 ps (capture) | sign-off 7 |
| Hold, every mode, SS, TT and FF | 0 ps | +5.9 ps (FF) | sign-off 7 |
| Block cycles, run length 4 | at most 3,800 | 3,746 | sign-off 7, bench workload |
| Static IR at full load | 2.4% (3% at 1.25 times) | 0.58% VDD, 0.78% VSS | sign-off 7 |
| Static IR, 1.25 times full load | 3% (21 mV) | 5.16 mV VDD, 6.85 mV VSS (1.0%) | checks on sign-off 7's database |
| Static IR, worst shift window | 3% (21 mV) | 2.80 mV (0.4%) | checks on sign-off 7's database |
| SLVT instances | at most 35% | 5.8% | checks on sign-off 7's database |
| Idle standard-cell power | at most 15% of full load | 7.5% (1.48 of 19.82 mW) | checks on sign-off 7's database |
| Flops behind a functional clock gate | at least 95% | 96.0% | checks on sign-off 7's netlist |
| Scan chains | 16, lengths within 5% | 16 of 985 to 986 flops, 48 lockup latches | sign-off 7 build |
| Scan shift simulation, every chain | pass | pass, replayed from the STIL protocol, 63,104 bits checked, 0 mismatches, 704 unknown bits all on the listed read data registers | checks on sign-off 7's netlist |
| BIST on the netlists | pass | pass, 13 runs on each | sign-off 7 gatesim; checks on its netlist |
| Scan enable settles within the 10 ns gap | 0 ps | +8.06 ns | scan enable gap check, sign-off 7 |
| Outline | 53%, 1.5:1, die 35,431 to 35,432 um2 | 53.0%, core 150.066 by 225.18 um, die 35,431.6 um2 | sign-off 7 |
| Signal layers | M1 to M7 | M2 to M7 | sign-off 7 routing |
| DRC | no class beyond a stock block's | 0 markers judged | sign-off 7 |
| LVS | pass | pass | sign-off 7 |
| Power, full-load window | none | 44.9 mW (25.3 mW macros, 7.2 mW clock network; 51.3 mW in release 1.0) | sign-off 7 |
| Clock network, full load (release 1.1 aim) | at most 80% of release 1.0's 13.52 mW | 7.31 mW (54.1%) | clock power, sign-off 7 |
| Latest `core_clk` sink, SS (release 1.1 aim) | at most 350 ps | 380.3 ps (436.0 ps in release 1.0), listed miss | clock report, sign-off 7 |
| Setup and hold against release 1.0 (release 1.1 aim) | setup at least +39.9 ps, hold at least +4.8 ps | +40.2 ps, +5.9 ps | sign-off 7 |
| Mutants caught | 26 of 30, 14 of 20 control | 25 of 30, 20 of 20 control | sign-off 7 |
| Coverage | 90% of lines and branches | 99.3% lines, 98.7% branches | sign-off 7 |

## Building

The tools the project needs are the sign-off command `signoff`, synthesis,
the router, the simulator and the equivalence checker (their versions and
the step each one runs are in `tools/README.rst`), Verilator, OpenROAD,
KLayout and Python 3.11 with numpy and matplotlib for the pictures. The kit
is the ASAP7 platform under `$FLOW_HOME/platforms/asap7`. `build/` holds
every result and is never committed.

The Python packages and the two system packages that `.ci/run` also
installs are installed with:

```
apt-get install -y --no-install-recommends python3 make
python3 -m pip install numpy==2.4.6 matplotlib==3.11.2
```

`make prerequisites` checks every program, environment variable, kit file
and Python module that `make signoff` uses (`make prerequisites-handoff`
those of `make handoff`), and names whatever is missing. Both long targets
run it first and stop within seconds on a miss.
`make prerequisites-selftest` hides matplotlib and must see the check fail.

| Command | What it does |
|---|---|
| `make ci` | The test command: the model's self-test, the unit benches, `signoff run --only lock,design,bench,coverage,mutants` (the goals, among them the die area, are measured only by a whole run, so `make signoff` judges them), synthesis and the flow through placement with its constraint checks, the floorplan and scan target check, `signoff run --early` on the placed design, and equivalence of the placed netlist with the RTL |
| `tb/run_bench.sh` | The eleven testbench runs in Verilator |
| `make synth` | Synthesis at the slow corner |
| `make place` | Floorplan, power grid, global placement, scan insertion and stitching, detailed placement |
| `make finish eco gds views` | Clock trees, routing, the ECO round, the GDS and the hand-off views |
| `make checks` | The project's own checks of the targets that the sign-off command does not measure |
| `make mutant-equiv` | Port logs and bounded equivalence of each survivor of a sign-off mutant run (`MUTANT_RUN`), over an hour |
| `make clock-report margins` | The project's clock tree measurement and the worst paths of every mode and corner on the final database |
| `make clock-power` | The clock network's power at TT by tree section, clock and stagger group, from the power check's two dumps (`runs/clock_power.rst`) |
| `make handoff` | Every hand-off view from the final database into `build/handoff/`, with its checks and a manifest |
| `make signoff` | Checks its prerequisites, rebuilds from RTL to GDS, runs the project's checks, the clock, margin and clock power reports, the insertion delay aim, `make handoff` and the sign-off command; with `SIGNOFF_RECORD=1` it renews `runs/signoff.csv` |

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
| `views/` | Committed abstract and timing models, generated by `make handoff` |
| `runs/` | Run table and run records |
