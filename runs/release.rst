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
