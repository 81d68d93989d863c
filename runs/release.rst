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
