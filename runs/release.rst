===========================
Lovebug-RXU Releases
===========================

1. Release 1.0
==============

Release 1.0 is commit ``b9b99a1``. It is not signed off: the mutant check
stays open, and the release bars of the sign-off command fail on it. Every
other check of the sign-off command and every project check passed on the
release build.

The release was built and judged as follows, from a clean checkout of
``b9b99a1`` with an empty build folder.

.. code-block:: text

   SIGNOFF_RECORD=1 SIGNOFF_THREADS=8 make signoff
   signoff run signoff/lovebug_rxu.toml --release -j 8 --out build/signoff/release

``make signoff`` (sign-off run 5) rebuilt the block from the RTL to the GDS
with the ECO round, ran the project's checks on the final database (the
BIST and scan shift simulations on the final netlist among them), the
clock tree and margin reports, ``make handoff``, and the whole sign-off
command with ``--record``. The second command judged the same build folder
with the release bars. The sign-off command's verdicts are below.

.. code-block:: text

   SIGNOFF OPEN lovebug_rxu (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF FAIL lovebug_rxu (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, levels, faults

The release run passed ``record`` as well (23 of 23 figures within 2% of
``runs/signoff.csv``, which run 5 had written), and ``rebuilt`` (the
committed abstract and timing models in ``views/`` equal the ones that
``make handoff`` built). The mutant check failed with the line below, which
is the same in both runs.

.. code-block:: text

   fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)

The wrapper of ``make signoff`` ended with 15 of its steps passed and none
failed.

2. Figures
==========

The figures of the release against the targets are in the README, and each
comes from sign-off run 5. The main ones are listed below.

===============================  =========================  =============================
Figure                           Limit                      Release 1.0 (sign-off run 5)
===============================  =========================  =============================
Setup, worst over every mode     0 ps                       +49.9 ps (func, SS)
Hold, worst over every mode      0 ps                       +4.8 ps (func, FF)
Static IR at full load           2.4%                       0.92% (VSS)
Die area                         35,431 to 35,432 um2       35,431.6 um2
Full-load power                  none                       51.3 mW
Mutants caught                   85%                        83.3% (25 of 30)
Global route overflow            none                       2 gcell edges after repair
===============================  =========================  =============================

3. Hand-off Set
===============

``make handoff`` wrote the hand-off set into ``build/handoff/`` of the
release build. Its manifest names commit
``b9b99a15cda7df2809de421f3b4b865555561029`` and a tree changed only in
``doc/layout.png``, which the run's own picture step had rewritten. The
picture and the two IR pictures of that run were committed afterwards.
Every check of the set passed in that run, as listed below.

=============================  =============================================
Check                          Outcome
=============================  =============================================
Abstract                       556 signal pins for 556 ports, on their edges
                               and layers, VDD and VSS on M9 under the bumps
Constraints read back          func, mbist, shift and capture, no message
Port budgets of the models     every group passes at SS, TT and FF
Scan chain file                16 chains, 15,773 scan flops, 48 lockups
IR maps                        full load at 1.25 times: 6.39 mV VDD and
                               7.91 mV VSS; worst shift window 3.64 mV
=============================  =============================================

The maximum and minimum RC parasitics of the set are one extraction,
because the platform has one rule set and the sign-off extracts every
corner with it. The final DEF has no SCANCHAINS section, so the chains are
given in STIL and as a cell table.

4. Open Items
=============

The items still open at the release are the rows of ``signoff/pending``.

* Mutants, 25 of 30 caught against 26. The survivors and what was run for
  each are in the mutant record (``runs/mutants.rst``). The design and the
  draw were not changed.
* Global route overflow, 2 gcell edges over the adjusted capacity after the
  repair's incremental route, on M6 over column A's bank 2. The first route
  ends without overflow, and detailed routing clears both (route runs,
  section 8).

The power figures rest on the typical-only SRAM model and are estimates.
The sign-off DRC deck ran on 74 of the die's 368 windows, and 45,783
markers in rules that stock blocks also break were not judged.

5. Release 1.0.1
================

5.1 Changes
-----------

Release 1.0.1 is commit ``818bd11`` (tag ``release-1.0.1``). It changes the
hand-off set and the checks around it. The RTL, the testbench, the flow up
to the final database and the committed func models are those of release
1.0. The changes are listed below.

==============================  ==============================================================
Item                            Change
==============================  ==============================================================
Test protocol                   The STIL file holds signals, groups, the shift and capture
                                waveform tables, ``test_setup``, ``load_unload`` and
                                ``capture`` besides the chains (Lovebug-RXU Integration
                                Notes, section 7.3)
Scan shift check                Replays the STIL procedures on the final netlist, and fails
                                on a STIL with one stop removed or two chains' inputs swapped
Scan DEF                        ``lovebug_rxu_scan.def`` with SCANCHAINS, one partition per
                                stagger group, read back by the router and compared with the
                                chain table (section 7.4 of the notes)
Test-mode timing models         Shift and capture at SS and FF, committed in ``views/``,
                                timed against the budgets of their modes and compared with
                                the block's own timing in every mode (section 5.4 of the notes)
Prerequisites                   ``make signoff`` and ``make handoff`` check every program,
                                kit file and Python module first and stop naming a miss
Mutant record                   A run with ``patience = 8`` kept the proofs' 20 s CPU limit
==============================  ==============================================================

With matplotlib hidden behind a module that refuses to import,
``make signoff`` stopped in under a second, before its first stage:

.. code-block:: text

   prerequisites: missing Python module matplotlib (imported by scripts/congestion_picture.py): ModuleNotFoundError: No module named 'matplotlib'
   prerequisites: make signoff stops here; the README's Building section gives the install commands
   CHECK FAIL prerequisites: 3 missing for make signoff

5.2 Verdicts
------------

The release was built from a clean checkout of ``818bd11`` with an empty
build folder, with the two commands of section 1 and
``SIGNOFF_RUN_NAME="sign-off run 6 at 818bd11"``. ``make signoff`` (sign-off
run 6) took 82 min, and its wrapper ended with 15 of 15 steps passed. The
sign-off command's verdict is the first line below. ``signoff run --release``
on the same build folder, with ``-j 8`` and its own ``--out``, took 33 min
and gave the second line. It passed ``record`` (23 of 23 figures) and
``rebuilt`` (the seven timing models and the abstract in ``views/`` equal
the rebuilt ones), and failed on the mutant check alone, with the same
line as release 1.0 (25 of 30 caught).

.. code-block:: text

   SIGNOFF OPEN lovebug_rxu (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF FAIL lovebug_rxu (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, levels, faults

Run 6 wrote ``runs/signoff.csv`` again, byte for byte the same as run 5's.
The project checks passed on the final database, among them the scan shift
check replayed from the STIL file (63,104 bits, 0 mismatches, 704 unknown
bits, all on the macro read-data registers), BIST on both netlists and
static IR (6.39 mV VDD and 7.91 mV VSS at 1.25 times full load, 3.64 mV in
the worst shift window). ``make handoff`` wrote 38 files with a manifest
that names a clean tree. The model comparison passed with 16,988 rows and
no failure.

5.3 Reproduction
----------------

The final files of run 6 are compared with those of run 5 (release 1.0)
below, by SHA-256. The flow ran at its pinned thread counts in both.

====================  ================  ================  ======================================
File                  Release 1.0       Release 1.0.1     Outcome
====================  ================  ================  ======================================
``lovebug_rxu.def``   ``cb6856c09b85``  ``cb6856c09b85``  Equal
``lovebug_rxu.v``     ``2ce58a92e6d4``  ``2ce58a92e6d4``  Equal
``lovebug_rxu.spef``  ``bec73de40cc0``  ``bec73de40cc0``  Equal
``lovebug_rxu.gds``   ``cc4321bb1ec9``  ``9470fddc0330``  Differs in the 279 BGNLIB and BGNSTR
                                                          time stamps alone
====================  ================  ================  ======================================

The GDS digests were also taken with every time stamp set to zero by
``scripts/gds_digest.py``, and both are ``6a3ad3c5ff51``. The rebuild
therefore reproduced release 1.0's layout exactly. The full digests are
below.

.. code-block:: text

   cb6856c09b853a5fd4be26cd695df24fd99051600512cfaa11007d47de0d5dd2  lovebug_rxu.def (both)
   2ce58a92e6d4bebe621c52e2d123353df09a756844c8b941b8fa93857055d6ba  lovebug_rxu.v (both)
   cc4321bb1ec9df3c2c26ae231ecfce997182332d2b8e819fd3f9a4cbbafc976c  lovebug_rxu.gds (1.0)
   9470fddc0330c1cdcfe7a50594d29e67b1032b609a76e45a3710c439ff556434  lovebug_rxu.gds (1.0.1)
   6a3ad3c5ff51f098bff181989cd263f39ff4ad298b4a54311ed8939bdb290e51  lovebug_rxu.gds, time stamps zeroed (both)

The picture of the shift IR map (``doc/ir_shift.png``) came out 2 bytes
larger, since the shift windows now follow the STIL sequence, whose second
load starts 22.5 ns later. Its figures are unchanged.

5.4 Open Items
--------------

The open items are those of release 1.0 (section 4). The test-mode models,
like the func models, carry no OCV derate on their arcs, and the budget
wrapper applies none, so the budget reports read outputs up to 34 ps
better than the block's own timing at SS. No ATPG tool has read the test
protocol, only the project's reader, and no reordering tool has read the
scan DEF.

6. Release 1.1
==============

6.1 Changes
-----------

Release 1.1 is commit ``2daa80b`` (tag ``release-1.1``). It rebuilds the
clock tree for power from the same placement. The RTL, the testbench, the
synthesis and the placement are those of release 1.0.1, and so is the
hand-off set, rebuilt from the new database. The changes are listed below.
The plan, every experiment behind it and the measurement by tree section
are in the Lovebug-RXU Clock Network Power record.

==============================  ==============================================================
Item                            Change
==============================  ==============================================================
Leaf gates                      Gates that share an enable, a scan enable source and a stagger
                                gate merged into gates of at most 24 flops before the tree,
                                2,455 to 1,015
Tree cells                      No root buffer on the gated nets (862 ``BUFx24`` under leaf
                                gates in release 1.0), buffers from ``BUFx4f`` to ``BUFx16f``,
                                a slew aim of 45 ps at SS
Stagger drivers                 One ``BUFx8`` for each datapath stagger gate beside the root
                                gate, in place of one ``BUFx12f`` for all four
Tree pin slew                   Tree buffers that drive a pin over 55 ps at SS sized up, and a
                                repeater on one long padding wire
Clock ports and layers          A buffer on each clock port, and clock nets between tree cells
                                on M6 and M7
ECO round                       Setup mended to 55 ps and hold to 8 ps on the flow's timer
Sign-off steps                  The clock power measurement, and (after run 7) the latest
                                ``core_clk`` sink against its aim
==============================  ==============================================================

6.2 Verdicts
------------

The release was built from a clean checkout of ``2daa80b`` with an empty
build folder, as in section 1, with
``SIGNOFF_RUN_NAME="sign-off run 7 at 2daa80b"``. ``make signoff``
(sign-off run 7) took 73 min, and its wrapper ended with 16 of 16
steps passed. The second line below is ``signoff run --release`` on the
same build folder with its own ``--out``, which took 30 min. It passed
``record`` (23 of 23 figures within the bars of ``runs/signoff.csv``, which
run 7 had written) and ``rebuilt`` (8 of 8), and failed on the mutant check
alone, with the same line as releases 1.0 and 1.0.1.

.. code-block:: text

   SIGNOFF OPEN lovebug_rxu (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF FAIL lovebug_rxu (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, levels, faults

The final DEF, netlist and parasitics of run 7 are byte for byte those
that the same commit's flow had built in a separate build folder before
the run, from which the committed views and the layout picture were made.
The step that holds the latest ``core_clk`` sink to 350 ps was added to
``make signoff`` after run 7 started. Run by hand on run 7's clock report,
it failed as expected (``latest core_clk sink 380.3 ps, above 350.0 ps``),
which is the listed miss ``core_clk_insertion_delay``.

6.3 Release 1.0 against 1.1
---------------------------

Power is the project's power check at TT on each release's own netlist
and dumps, by report_power group, in mW.

=============  ===========  ===========  ==========  ==========
Group          Full load,   Full load,   Idle, 1.0   Idle, 1.1
               1.0          1.1
=============  ===========  ===========  ==========  ==========
Sequential     7.877        7.879        0.682       0.682
Combinational  4.902        4.782        0.041       0.032
Clock          12.893       7.159        1.511       0.766
Macro          25.164       25.164       1.547       1.547
Total          50.837       44.984       3.781       3.027
=============  ===========  ===========  ==========  ==========

The power check counts the clock group with ideal clocks. The clock power
measurement propagates the clocks through the tree, and gives the network
by section below, in mW at full load (idle in parentheses).

=============  ================  ================
Section        Release 1.0       Release 1.1
=============  ================  ================
Trunk          0.116 (0.081)     0.041 (0.037)
Stagger        8.943 (0.994)     4.947 (0.543)
Leaf           3.937 (0.161)     1.953 (0.041)
Padding        0.519 (0.376)     0.372 (0.164)
Network        13.515 (1.612)    7.312 (0.786)
Sink internal  5.195 (0.658)     5.179 (0.652)
=============  ================  ================

The insertion delay (latest sink) and skew of each clock are listed below,
from the clock report of each release's final database, in ps. The Lovebug-
RXU Clock Tree Measurement gives them by stagger group.

============  =======  ======  ==============  ==============  ===========  ===========
Clock         Mode     Corner  Latest, 1.0     Latest, 1.1     Skew, 1.0    Skew, 1.1
============  =======  ======  ==============  ==============  ===========  ===========
core_clk      func     SS      436.0           380.3           79.3         62.4
core_clk      func     TT      330.8           286.9           63.3         49.2
core_clk      func     FF      278.1           236.9           59.1         45.6
reg_clk       func     SS      206.4           185.2           8.2          11.2
reg_clk       func     TT      152.7           132.5           7.0          6.4
reg_clk       func     FF      127.2           103.1           9.7          3.7
test_clk      capture  SS      433.9           381.0           79.3         62.4
test_clk      capture  TT      329.1           287.1           63.3         49.2
test_clk      capture  FF      276.6           236.8           59.1         45.6
============  =======  ======  ==============  ==============  ===========  ===========

The skew within each stagger group at SS is 48.2, 54.2, 35.6 and 57.4 ps
for groups 0 to 3, against 67.0, 79.3, 70.1 and 73.6 ps.

The worst setup and hold slack of each mode and corner are listed below in
ps, from the flow's margin report and from the sign-off command.

=======  ======  ========  ========  =========  =========  ======  ======  =========  =========
Mode     Corner  Setup,    Setup,    Setup,     Setup,     Hold,   Hold,   Hold,      Hold,
                 flow 1.0  flow 1.1  sign-off   sign-off   flow    flow    sign-off   sign-off
                                     1.0        1.1        1.0     1.1     1.0        1.1
=======  ======  ========  ========  =========  =========  ======  ======  =========  =========
func     SS         +39.1     +31.1      +49.9      +40.2   +10.8   +20.1      +11.6      +21.1
func     TT        +161.6    +159.2     +167.6     +159.3   +11.0   +14.2      +11.0      +14.2
func     FF        +219.0    +222.5     +219.1     +221.0    +5.0    +8.1       +4.8       +5.9
mbist    SS         +39.1     +31.1      +49.9      +40.2   +10.8   +20.1      +11.6      +21.1
mbist    TT        +161.6    +159.2     +167.6     +159.3   +11.0   +14.2      +11.0      +14.2
mbist    FF        +219.0    +222.5     +219.1     +221.0    +5.0    +8.1       +4.8       +5.9
shift    SS        +561.0    +497.0     +568.7     +513.1   +10.8   +20.1      +11.6      +21.1
shift    TT        +795.6    +748.1     +800.9     +759.2   +10.1   +14.2      +11.0      +14.2
shift    FF        +924.4    +888.5     +928.6     +897.3    +3.7    +8.1       +4.8       +6.7
capture  SS        +526.0    +480.9     +526.4     +507.4   +10.8   +20.1      +11.6      +21.1
capture  TT        +775.4    +754.8     +777.4     +763.5   +10.1   +14.2      +11.0      +14.2
capture  FF        +914.0    +905.2     +917.0     +907.3    +3.7    +5.3       +4.8       +5.9
=======  ======  ========  ========  =========  =========  ======  ======  =========  =========

The project checks of the two releases are compared below.

===============================  ==========================  ==========================
Check                            Release 1.0 (run 5)         Release 1.1 (run 7)
===============================  ==========================  ==========================
Scan shift, every chain          63,104 bits, 0 mismatches   63,104 bits, 0 mismatches
BIST on both netlists            13 runs, pass               13 runs, pass
Control outputs after reset      0 unknown                   0 unknown
Standard cells                   56,307                      54,803
SLVT share                       6.55%                       5.83%
Flops behind a functional gate   96.0%                       96.0%
Idle standard-cell power         8.7% (2.23 of 25.67 mW)     7.5% (1.48 of 19.82 mW)
IR, 1.25 times full load         6.39 / 7.91 mV              5.16 / 6.85 mV
IR, worst shift window           3.64 mV                     2.80 mV
Scan enable gap, worst slack     +8.435 ns                   +8.062 ns
Floorplan targets                pass                        pass
Hand-off checks                  pass                        pass
===============================  ==========================  ==========================

6.4 Targets of the Release
--------------------------

The aims that release 1.1 was built to are met but for the insertion
delay, as listed below.

======================================  ========================  ======================
Aim                                     Figure                    Outcome
======================================  ========================  ======================
Clock network, full load, at most 80%   7.312 of 13.515 mW,       Met
of release 1.0's                        54.1%
Total full-load power below 1.0's       44.93 against 51.28 mW    Met
                                        (sign-off), 44.98
                                        against 50.84 (power
                                        check)
Latest ``core_clk`` sink, SS            380.3 ps against 350 ps   Missed, listed
Skew within each stagger group          Lower in every group and  Met
                                        corner
Setup at SS, at least +39.9 ps          +40.2 ps                  Met
Hold at FF, at least +4.8 ps            +5.9 ps                   Met
Every target of the specification       As in the README          Met, mutants open
======================================  ========================  ======================

6.5 Open Items
--------------

The open items are the rows of ``signoff/pending``: the mutant check (as
in release 1.0), the global route overflow (1 gcell edge after the
repair's incremental route in run 7), and the latest ``core_clk`` sink.
The tree's power figures rest on zero-delay dumps, so glitches are not
counted, and on the typical-only SRAM model. Equivalence of the merged
leaf gates was proved by the project's placed-netlist job only on the
clock tree stage's netlist, and the sign-off's ``equiv`` and ``rtl``
checks cover the final netlist.

7. Release 1.2
==============

7.1 Changes
-----------

Release 1.2 is commit ``c827482``. It keeps the RTL, the testbench and the
synthesis of release 1.1 and adds spare cells in the base layers, so that a
later fix can be made in the metal and via layers alone. It also limits
the slew of every clock path in the constraints. The changes are listed
below. The spare stage, its checks and the clock tree trials are in the
Lovebug-RXU Spare Cell Runs record.

==============================  ==============================================================
Item                            Change
==============================  ==============================================================
Spare cells                     97 groups of 23 cells (2,231 cells, 254.6 um2) placed after
                                scan stitching, fixed, inputs on each group's own tie-low
Floorplan check                 Spares by kind and master, tie scheme, area share, places
                                and the 25 um reach to every site, with a self-test
Clock path slew                 ``set_max_transition -clock_path 60`` in every mode, and
                                ``make clock-slew`` on every tree pin at SS, TT and FF
Clock report self-tests         ``make clock-selftest`` in ``make signoff``
Port tables                     Generated from the release run's final database into the
                                specification and the integration notes
Release aims                    Setup, hold, power and clock network power against release
                                1.1's in ``make signoff``
Stagger drivers                 Leaf buffers left without loads under the tree's root buffer
                                are removed
Pictures                        A floorplan picture for the README beside the routed one
Shared code                     Clock tracing, constraint copy, port rows, typical views and
                                the unit benches' merge source each in one file
==============================  ==============================================================

7.2 Verdicts
------------

The release was built from a clean checkout of ``c827482`` with an empty
build folder, as in section 1, with
``SIGNOFF_RUN_NAME="sign-off run 8 at c827482"`` and ``SIGNOFF_RECORD=1``.

``make signoff`` (sign-off run 8) took 97 min, and its wrapper ended with
20 of 23 steps passed and three listed misses: the latest ``core_clk``
sink, the full-load power and the clock network power. The second line
below is ``signoff run --release`` on the same build folder with its own
``--out``, which took 45 min. It passed ``lock`` (3 of 3), ``record`` (23
of 23 figures within the bars of ``runs/signoff.csv``, which run 8 had
written) and ``rebuilt`` (8 of 8), and failed on the mutant check alone,
with the same line as releases 1.0 to 1.1.

.. code-block:: text

   SIGNOFF OPEN lovebug_rxu (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF FAIL lovebug_rxu (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, levels, faults

The final DEF, netlist and parasitics of run 8 are byte for byte those of
the rehearsal at ``1c01cfc``, from whose hand-off set the committed views
were taken, and of the dev build of section 7.3.

7.3 Release 1.1 against 1.2
---------------------------

The cells of the two final databases are counted by kind below
(``scripts/cell_kinds.py``). Release 1.1's database was rebuilt from the
flow of ``2daa80b``, which ``3108832`` leaves unchanged, and its final
timing equals run 7's.

============================  ==============  ==============  ===============  ===============
Kind                          Cells, 1.1      Cells, 1.2      Area, 1.1        Area, 1.2
============================  ==============  ==============  ===============  ===============
Scan flops                    15,773          15,773          5,749.4 um2      5,749.4 um2
Other flops                   6               6               2.1 um2          2.1 um2
Lockup latches                48              48              10.5 um2         10.5 um2
Clock gates                   1,040           1,044           278.8 um2        279.8 um2
Clock tree buffers            1,538           1,673           207.0 um2        226.9 um2
Hold buffers                  3,140           3,221           241.5 um2        248.7 um2
Other buffers and inverters   12,374          12,451          673.1 um2        674.6 um2
Tie cells                     433             433             18.9 um2         18.9 um2
Logic                         20,451          20,548          2,552.7 um2      2,559.9 um2
Standard cells                54,803          55,197          9,733.9 um2      9,770.9 um2
Spare cells                   0               2,231           0                254.6 um2
Core utilization                                              54.28%           55.15%
============================  ==============  ==============  ===============  ===============

Utilization counts the standard cells, the spares, the taps and the macros
against the core. Power is the project's power check at TT on each
release's own netlist and dumps, by report_power group, in mW.

=============  ===========  ===========  ==========  ==========
Group          Full load,   Full load,   Idle, 1.1   Idle, 1.2
               1.1          1.2
=============  ===========  ===========  ==========  ==========
Sequential     7.879        7.871        0.682       0.682
Combinational  4.782        4.853        0.032       0.038
Clock          7.159        7.708        0.766       0.849
Macro          25.164       25.164       1.547       1.547
Total          44.984       45.597       3.027       3.116
=============  ===========  ===========  ==========  ==========

The clock network by section is given below, in mW at full load (idle in
parentheses), from the clock power measurement.

=============  ================  ================
Section        Release 1.1       Release 1.2
=============  ================  ================
Trunk          0.041 (0.037)     0.043 (0.040)
Stagger        4.947 (0.543)     5.288 (0.596)
Leaf           1.953 (0.041)     1.978 (0.042)
Padding        0.372 (0.164)     0.552 (0.192)
Network        7.312 (0.786)     7.862 (0.870)
Sink internal  5.179 (0.652)     5.175 (0.651)
=============  ================  ================

The insertion delay (latest sink) and skew of each clock are listed below,
from the clock report of each release's final database, in ps.

============  =======  ======  ============  ============  ==========  ==========
Clock         Mode     Corner  Latest, 1.1   Latest, 1.2   Skew, 1.1   Skew, 1.2
============  =======  ======  ============  ============  ==========  ==========
core_clk      func     SS      380.3         388.3         62.4        85.9
core_clk      func     TT      286.9         290.4         49.2        66.5
core_clk      func     FF      236.9         237.3         45.6        56.2
reg_clk       func     SS      185.2         183.9         11.2        4.4
reg_clk       func     TT      132.5         134.0         6.4         3.5
reg_clk       func     FF      103.1         107.0         3.7         4.2
test_clk      capture  SS      381.0         388.6         62.4        86.0
test_clk      capture  TT      287.1         290.4         49.2        66.5
test_clk      capture  FF      236.8         237.1         45.6        56.2
============  =======  ======  ============  ============  ==========  ==========

Most of the wider skew is the macro clock pins, which the flow clocks ahead
of their flops on purpose and which now come as early as 302.3 ps at SS
(317.9 ps in release 1.1). The flops of ``core_clk`` alone spread from
336.3 to 388.3 ps at SS. The sign-off's port skew check passes at every
corner, at 24.0 ps at most against 45.5 ps.

The worst setup and hold slack of each mode and corner are listed below in
ps, from the flow's margin report and from the sign-off command.

=======  ======  ========  ========  =========  =========  ======  ======  =========  =========
Mode     Corner  Setup,    Setup,    Setup,     Setup,     Hold,   Hold,   Hold,      Hold,
                 flow 1.1  flow 1.2  sign-off   sign-off   flow    flow    sign-off   sign-off
                                     1.1        1.2        1.1     1.2     1.1        1.2
=======  ======  ========  ========  =========  =========  ======  ======  =========  =========
func     SS         +31.1     +38.3      +40.2      +47.9   +20.1   +17.3      +21.1      +17.1
func     TT        +159.2    +173.7     +159.3     +181.6   +14.2   +14.0      +14.2      +13.7
func     FF        +222.5    +228.4     +221.0     +231.5    +8.1    +4.6       +5.9       +5.9
mbist    SS         +31.1     +38.3      +40.2      +47.9   +20.1   +17.3      +21.1      +17.1
mbist    TT        +159.2    +173.7     +159.3     +181.6   +14.2   +14.0      +14.2      +13.7
mbist    FF        +222.5    +228.4     +221.0     +231.5    +8.1    +4.6       +5.9       +5.9
shift    SS        +497.0    +438.0     +513.1     +446.2   +20.1   +17.3      +21.1      +17.1
shift    TT        +748.1    +702.6     +759.2     +708.5   +14.2   +14.0      +14.2      +13.7
shift    FF        +888.5    +848.1     +897.3     +853.1    +8.1    +8.1       +6.7       +5.4
capture  SS        +480.9    +438.4     +507.4     +440.4   +20.1   +17.3      +21.1      +17.1
capture  TT        +754.8    +704.5     +763.5     +711.2   +14.2   +14.0      +14.2      +13.7
capture  FF        +905.2    +859.5     +907.3     +861.7    +5.3    +6.5       +5.9       +5.4
=======  ======  ========  ========  =========  =========  ======  ======  =========  =========

The flow's +4.6 ps of hold at FF in func is an ``edge_in_tdata`` port path
that the ECO round's two-corner session reads at +8.1 ps (Lovebug-RXU
Spare Cell Runs, section 4). The project checks of the two releases are
compared below.

===============================  ==========================  ==========================
Check                            Release 1.1 (run 7)         Release 1.2 (run 8)
===============================  ==========================  ==========================
Scan shift, every chain          63,104 bits, 0 mismatches   63,104 bits, 0 mismatches
Unknown unload bits              704, all on listed          768, all on listed
                                 registers                   registers
BIST on both netlists            13 runs, pass               13 runs, pass
Control outputs after reset      0 unknown                   0 unknown
Standard cells, spares included  54,803                      57,428
SLVT share                       5.83%                       6.45%
Flops behind a functional gate   96.0%                       96.0%, 291 spare flops
                                                             apart
Idle standard-cell power         7.5% (1.48 of 19.82 mW)     7.7% (1.57 of 20.43 mW)
IR, full load (sign-off)         0.58% / 0.78%               0.60% / 0.67%
IR, 1.25 times full load         5.16 / 6.85 mV              5.09 / 5.86 mV
IR, worst shift window           2.80 mV                     2.94 mV
Scan enable gap, worst slack     +8.062 ns                   +8.274 ns
Clock tree pin slew, SS          not measured                55.6 ps, limit 60 ps
Floorplan targets                pass                        pass, spares included
Global route overflow            1 gcell edge                0
DRC markers not judged           47,106 in 15 rules          46,142 in 17 rules
===============================  ==========================  ==========================

7.4 Targets of the Release
--------------------------

The aims that release 1.2 was built to are listed below.

======================================  ========================  ======================
Aim                                     Figure                    Outcome
======================================  ========================  ======================
Spares within 25 um of every site       Every site, every kind    Met
Spare area, 1% to 3% of the logic       2.63% placed, 2.61%       Met
                                        final
Setup at SS, at least +35.2 ps          +47.9 ps                  Met
Hold at FF, at least +4.8 ps            +5.4 ps                   Met
Full-load power within 1% of 44.93 mW   45.56 mW, +1.4%           Missed, listed
Clock network within 2% of 7.312 mW     7.862 mW, +7.5%           Missed, listed
Global route overflow no worse          0 against 1 edge          Met
DRC, no class beyond a stock block's    Pass                      Met
Outline unchanged                       Die-area goal passes      Met
Every target of the specification       As in the README          Met, mutants open
======================================  ========================  ======================

7.5 Open Items
--------------

The open items are the rows of ``signoff/pending``: the mutant check (as
in release 1.0), the latest ``core_clk`` sink (388.3 ps against the
350 ps aim), the clock network power and the full-load power. The 17
rules with unjudged DRC markers are rules that the sign-off deck counts as
broken by stock blocks too, two more than in run 7; no marker lies in any
other rule. The spare flops are not in the scan chains, so a fix that
uses one adds an unscanned register. The power figures rest on the
typical-only SRAM model.

8. Release 1.2.1
================

8.1 Changes
-----------

Release 1.2.1 is commit ``151e0ce``, the metal-only ECO of release 1.2
(``c827482``). Its one change of behaviour: an accepted START clears DONE
and TRUNCATED (Lovebug-RXU Interface Specification, sections 5.2, 6 and
7). The changes are listed below; the stage, the spares, the nets, the
layers and the timing are in the Lovebug-RXU Release 1.2.1 ECO Run record.

==============================  ==============================================================
Item                            Change
==============================  ==============================================================
RTL, model, testbench           Patches in ``eco/`` applied to copies in ``build/eco121/src``;
                                ``rtl/``, ``tb/`` and ``tests/cases`` are release 1.2's
Reference netlist               Synthesis of the patched RTL, for ``equiv``
ECO stage                       ``flow/eco_status.tcl`` on release 1.2's final database:
                                three spares of group 55, two gate pins moved, nine nets
                                routed on M2 to M4, every other wire kept
Layer comparison                ``scripts/gds_layers.py``: M1 to M4 and V1 to V3 differ,
                                nothing from V4 up; self-test on three spoiled layouts
Status test on netlists         ``scripts/status_netlist.py``: fails on release 1.2's
                                netlist, passes on release 1.2.1's
Floorplan check                 ``--used-spares`` exempts the spares that the ECO took
Sign-off configuration          ``signoff/lovebug_rxu_eco121.toml`` with the same limits, a
                                ``[frozen]`` table and the ECO's goals; the shared part of
                                both configurations in ``signoff/lovebug_rxu.common.toml``
Hand-off set                    Rebuilt from release 1.2.1's database by ``make
                                eco121-handoff``; abstract and models in ``views/eco121``
==============================  ==============================================================

8.2 Verdicts
------------

Release 1.2.1 was built, with release 1.2 before it, from a clean
checkout of ``151e0ce`` with an empty build folder, with
``SIGNOFF_RUN_NAME="sign-off run 9"`` and ``SIGNOFF_RECORD=1`` (sign-off
run 9, about 200 min). Its wrapper ended with 34 steps passed, 0 failed
and the three listed misses of release 1.2. Release 1.2's final DEF,
netlist and parasitics are byte for byte run 8's, and release 1.2.1's
DEF and netlist are byte for byte those of the dev build of the ECO stage.
The first two lines below are the sign-off command's verdicts in run 9,
the last two ``signoff run --release`` on run 9's build folder, each
configuration with its own ``--out`` (43 and 27 min), run one after the
other. Release 1.2's passed ``lock`` (3 of 3), ``record`` (23 of 23) and
``rebuilt`` (8 of 8); release 1.2.1's passed ``lock`` (2 of 2),
``record`` (23 of 23, against the figures that run 9 had written),
``rebuilt`` (8 of 8, ``views/eco121``), ``frozen`` (18 of 18) and
``goals`` (7 of 7). Both failed on the mutant check alone.

.. code-block:: text

   SIGNOFF OPEN lovebug_rxu (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF OPEN lovebug_rxu_eco121 (not signed off): 29 passed; open: mutants; not applicable: antenna, levels, faults, record
   SIGNOFF FAIL lovebug_rxu (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, levels, faults
   SIGNOFF FAIL lovebug_rxu_eco121 (not signed off): 30 passed; failed: mutants; not applicable: antenna, levels, faults

The lock check counts two items for release 1.2.1's configuration
(locked files, pending rows) and three for release 1.2's, whose third
(``limits``: every locked limits file of the configuration's name is
included) has no file of the name ``lovebug_rxu_eco121`` to judge;
release 1.2.1's configuration includes ``signoff/lovebug_rxu.limits.toml``
all the same.

8.3 Release 1.2 against 1.2.1
-----------------------------

The two final databases have the same cells in the same places; the
netlists differ in the three spares, two gate pins and three new nets.
The hand-off views of release 1.2.1 differ from release 1.2's as below,
each for the reason given.

=================================  ==============================================================
View                               Difference and reason
=================================  ==============================================================
GDS                                M1 to M4 and V1 to V3 around group 55: the nine rerouted nets
Netlist                            The spares' pins and the two gate pins, three new nets: the
                                   change itself
Parasitics (rcmax, rcmin)          The nine rerouted nets
Abstract                           The header line (it names release 1.2.1's database); pins and
                                   obstructions are the same, since M4 and above outside the
                                   group are unchanged and the pins lie on M4 and M5
Timing models, seven               Values of the core_clk arcs by at most 0.03 ps: the rerouted
                                   nets lie beside leaf wires of the core_clk tree, whose
                                   coupling and so the tree's arrivals move by up to 0.1 ps
                                   (earliest func sink at SS 314.1 to 314.2 ps, latest 388.3 ps
                                   in both); the fast model gains one output-load template
Constraints of the four modes      shift and capture equal; func and mbist name another core_clk
                                   register as the reference pin of the port delays, since the
                                   reference is the sink nearest the tree's mean arrival, which
                                   moved by less than 0.1 ps; every delay value is the same
Scan chains, test protocol,        Equal: no chain, stagger group or test path touches the
stagger groups, scan DEF           changed cells
IR maps                            Rebuilt from release 1.2.1's own full-load and shift
                                   activity; a few map points differ in the last digit, and the
                                   worst drop of each map (the summary) is release 1.2's
Port budget and model reports      The header line, and the tree figures of the model comparison
                                   by 0.01 ps
=================================  ==============================================================

The sign-off figures that differ between the two releases' reports of
run 9 are listed below; every other figure of the two reports is equal.

==================================  ==============  ==============
Figure                              Release 1.2     Release 1.2.1
==================================  ==============  ==============
Setup, worst (func, SS)             +47.858 ps      +47.858 ps
Hold, worst (shift and capture, FF) +5.376 ps       +5.38 ps
Setup, func and mbist, TT           +181.6 ps       +181.2 ps
Setup, capture, SS                  +440.391 ps     +440.387 ps
Wire length                         498,108 um      498,126 um
Vias                                593,094         593,128
Wire capacitance                    75.831 pF       75.836 pF
Power, full-load window             45.5615 mW      45.5615 mW
Cells of ``files.synth``            47,092          46,872
==================================  ==============  ==============

``files.synth`` of release 1.2.1 is the patched RTL's netlist, the
reference for equivalence only; the layout keeps release 1.2's cells.

8.4 Targets of the Release
--------------------------

======================================  ========================  ======================
Aim                                     Figure                    Outcome
======================================  ========================  ======================
Cells added, removed, moved, resized    0, 0, 0, 0                Met
Nets rerouted                           9                         Recorded
Change confined to M1 to M4 and vias    M1 to M4, V1 to V3        Met
Setup at SS at most 2 ps below 1.2's    +47.9 ps, equal           Met
Hold at FF at least +4.8 ps             +5.4 ps                   Met
Status test fails on 1.2, passes on     Fails, passes             Met
1.2.1
BIST and scan shift on the netlist      13 runs; 63,104 bits, 0   Met
                                        mismatches
Every project check again               All pass, as release 1.2  Met
======================================  ========================  ======================

8.5 Open Items
--------------

The open items are the rows of ``signoff/pending``: release 1.2's four,
and the mutant check of release 1.2.1's configuration, whose five
survivors are release 1.2's. The ECO uses three of group 55's 23 spares;
the floorplan check exempts them (``--used-spares``) and still finds a
free spare of each kind within 25 um of every site. The bench patch was
not written independently of the RTL patch.

9. Release 2.0
==============

9.1 Changes
-----------

Release 2.0 is the block at 1.2 GHz (833 ps) in release 1.2.1's outline,
pins and slot (Lovebug-RXU Specification, section 16). Release 1.2.1's
configuration and ECO stage left main, and release 1.2 and 1.2.1 are
rebuilt from their own commits. The changes are listed below.

==============================  ==============================================================
Item                            Change
==============================  ==============================================================
Limits                          ``signoff/lovebug_rxu_1g2.limits.toml`` of the lock, with
                                ``signoff/lovebug_rxu_1g2.toml``; the 1.1 GHz limits stay
Period                          ``constraints/grade.tcl``, read by the constraints, the
                                budget, power, IR and clock power scripts
RTL                             Changes C1 to C7 of the design review (output register
                                pair, local BIST reset, March look-ahead, merge look-aheads
                                and select copy, scatter stage, root gate fold, status
                                change); frozen at ``45c2db3``
Testbench                       The locked bench with ``patches/status_tb.patch`` and
                                ``patches/grade_tb.patch`` (checks only), applied by make
Clock tree                      No stagger drivers; the leaf gates' root buffers removed
ECO round                       Hold in a session of the fast corner, setup and slew in one
                                of the slow corner
Equivalence jobs                The datapath stagger gates' enables held to the held inputs
Route threads                   Pinned at eight
==============================  ==============================================================

9.2 State
---------

Release 2.0 has no release commit yet. Sign-off run 10 (clean checkout of
``2941304``) is the grade's only full run, and it found the faults of the
Lovebug-RXU Release 2.0 Timing Closure record, section 5, which later
commits fix. The head of main builds release 2.0 with release 1.2's pins,
and its build at the Makefile's thread counts gave the committed views.
A full ``make signoff`` of that head, its ``--release`` run, and the
sections of this record that compare release 1.2.1 with 2.0 by cell kind,
power group, clock section and check are left to that run. The figures
known so far are in the README, the timing closure record and the
mutant record.
