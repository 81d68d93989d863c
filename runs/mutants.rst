============================
Mutant survivors, record
============================

1. Setup
========

The sign-off mutant check was run on its own at the current RTL, with its
fixed draw and four cores:

.. code-block:: text

   signoff run signoff/lovebug_rxu.toml --only mutants --out build/mut/so -j 4

It took 312 s and drew the same mutants as sign-off runs 3 and 4. The
report lines are below.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 312 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
           note: survivor 12 (all): rtl/rxu_seq.sv:290: u_buffer_c.client_select[2] stuck at 1 (Yosys's $mux, pin Y, bit 2 of 4)
           note: survivor 18 (all): rtl/lovebug_rxu.sv:381: u_seq.merge_to_dedup stuck at 1 in 'merge_out_valid && merge_to_dedup', in the logic of u_dedup.merge_valid
           note: survivor 19 (all): rtl/rxu_icg.sv:13: u_clocks.u_aon_stagger2.enable stuck at 1 at pin ENA of u_clocks.u_dp_stagger2.u_cell
           note: survivor 21 (all): rtl/rxu_clocks.sv:80: u_clocks.datapath_enable stuck at 1 in 'datapath_enable || core_reset', in the logic of u_clocks.u_dp_root.enable
           note: survivor 23 (all): rtl/rxu_merge_cleaner.sv:63: 'reset || clear' stuck at 0 as the condition of 'middle_valid <= 1'b0;', in the logic of u_merge.u_cleaner.middle_valid

The five survivors carry the verdict ``survived`` in the run's
``mutants/mutants.csv``. The command's proof of each of them left an empty
log, since it was stopped at its CPU limit of 20 s, so the command did not
decide them either way.

The command's ``patience`` setting does not lift that limit. A mutants-only
run at commit ``964d020`` with sign-off 1.6d, from a configuration that
includes ``signoff/lovebug_rxu.toml`` and adds ``patience = 8``, drew the
same 33 mutants and ended with the same verdict in 6 min 19 s. Each
survivor's proof command (``proofN.log.cmd`` in the run folder) still
starts with ``prlimit --cpu=20``, and each proof log is empty again. The
excerpt is in ``runs/mutants/patience_8.txt``.

.. code-block:: text

   fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
   12: prlimit --cpu=20 --core=0 yosys-abc ... dsat -C 1000   log: 0 bytes

``make mutant-equiv`` runs ``scripts/mutant_equiv.py`` on such a run folder
(``MUTANT_RUN``). It takes each mutant from the run's mutated RTL, whose
select module picks one mutant by its number, and compares it with the same
RTL with no mutant selected. It has three parts:

* ``trace`` builds the testbench and a file of directed sequences
  (``mutant_equiv_seq.sv``) in Verilator, runs every bench run and the
  sequences for the unmutated design and for each mutant, logs every change
  of every output port, and reports the first line where the logs differ.
  The start state of every variable is chosen by Verilator: all zeros, all
  ones (the two that the sign-off check uses), or random with a seed.
* ``probe`` counts, on the unmutated RTL in every bench run, the cycles in
  which each survivor's change is active and those in which it would reach
  a register. Its signals are those of the five survivors of this draw.
* ``bmc`` proves a mutant equal to the unmutated design over a bounded
  number of steps, with Yosys and ``yosys-smtbmc``.

The directed sequences cover the power-up reset with a register access in
its first cycle, a BIST run interrupted by six shift windows of 16 to 56
pulses with capture-mode reads between them, a second BIST started in
capture mode and run through a 64-pulse shift window, a return to
functional mode through both resets, a BIST in functional mode, a core
reset and a register reset alone with an access in the first cycle after
each, and an idle stretch.

2. Bounded Equivalence
======================

The equivalence checker of the flow was not used for this. Its job keys
hold inputs at constants but take no other assumption on the inputs, and it
searches for an unbounded proof with no depth to stop at, so a bounded run
under the interface's input rules cannot be written for it.

The bounded model is built by ``mutant_equiv.py bmc`` from a top
(``mutant_equiv_top.sv``) that drives one copy of the mutated RTL with the
mutant selected and one with none. Both copies are flattened into one
design, where identical logic ahead of the mutated point merges, and every
clock, clock gate, latch and asynchronous clear is turned into logic on one
global step by ``clk2fflogic``. Each solver step is half a clock period.
The two resets are held for 240 steps with idle inputs, which is 120 core
periods and 20 to 24 register periods, and Yosys simulates this part once
and writes its end state back as the start of the proof. Every memory
starts at zero in both copies and every other register does too.

The inputs then follow the interface's rules, listed below:

* In functional mode ``core_clk`` changes every step and ``reg_clk``
  every 5 or 6 steps. In the free form the solver chooses 5 or 6 for each
  half period, so the register period is 5 to 6 core periods at any phase.
  In the fixed form the half periods alternate, which gives 11 steps, the
  ratio of 5.5 core periods that the two clock periods make.
  ``test_mode`` and ``scan_en`` are 0.
* In test mode ``test_clk`` changes every step and both ``core_clk`` and
  ``reg_clk`` are 0. ``scan_en`` changes with the falling edge of
  ``test_clk`` and falls only after a whole multiple of four shift pulses.
* Every input changes with the falling edge of its clock. An edge beat is
  held until the rising edge that sees ``edge_in_tready``, and
  ``edge_in_tkeep[8]`` is 0 only on a ``tlast`` beat. Both output readies
  are free in every cycle.
* A register request and its fields are held until the rising edge that
  sees ``reg_ack``, and addresses are word aligned.
* No reset follows the first one.

Every output port of both copies is compared in every step. The macro
model of the proof keeps its read data through writes and idle cycles,
where the simulation model makes it unknown. The 256-beat limit of a block
and the start of a second block lie beyond every bound reached.

The solver is Yices. Each step costs more than the one before, and the
solver's memory grew to about 7 GB by step 95, so every run below ended at
its time budget or when its solver was stopped, and the bound given is the
last step that had passed. An early form of the model, with the two copies kept
apart and the reset inside the proof, reached step 30 in 2 minutes with
Yices, while Z3 took 8 minutes to step 9 and about 2 minutes more for each
further step, so Z3 was stopped there (both in ``build/mut/formal``).
Merging the copies shrank the model from 58 MB to 11 MB.

3. Results
==========

The outcome for each survivor is listed below. A trace count is of the 12
runs (11 bench runs and the directed sequences) with equal port logs, at the
start states zeros, ones, random seed 7 and random seed 11. A bound is the
number of clock cycles after the reset in which the bounded equivalence
found no difference.

=======  ======================================  ===============  ===========================  ================================
Mutant   Change                                  Equal traces     Bound, in cycles             Outcome
=======  ======================================  ===============  ===========================  ================================
12       ``select_c`` bit 2 stuck at 1, so the   12, 12, 12, 12   38 free, 47 fixed            Undecided by the command
         column writes of buffer C are
         selected in every role
18       The dedup unit's ``merge_valid`` no     12, 12, 12, 12   38 free, 47 fixed            Undecided by the command
         longer gated by ``merge_to_dedup``
19       Datapath stagger gate 2 always open     11, 11, 11, 11   27 in test mode              Seen only under a forbidden
                                                                                               input
21       Datapath root gate always open          12, 12, 11, 11   48 fixed, 20 in test mode    Undecided by the command
23       The half-cleaner's ``middle_valid``     12, 12, 12, 12   38 free, 47 fixed            Undecided by the command
         not cleared by reset or a pass start
=======  ======================================  ===============  ===========================  ================================

The free runs of 12, 18 and 23 used their budget of 5400 s and passed steps
0 to 75 or 76. The fixed runs passed steps 0 to 94 in 45 minutes, when
their three solvers ended together with no answer, at the moment the kernel
logged an out-of-memory kill on the machine. The fixed run of 21, which had
less company on the machine, used its 4500 s and passed steps 0 to 96. The
test-mode run of 19 used its 5400 s and passed steps 0 to 54, counted in
``test_clk`` cycles. The test-mode run of 21, with the step count of
``make mutant-equiv``, passed all 40 steps in 425 s.

A cover run on mutant 23 with the fixed clock (``bmc --cover``) shows that
the rules leave the block free to work within these bounds. It reached an
edge beat offered while ``edge_in_tready`` is high in step 51, 25 core
cycles after the reset, through a START on the register port. An ID map
beat was not reached by step 96, when its budget of 2700 s ran out, so no
bound reaches the block's outputs.

3.1 Mutants 12, 18 and 23
-------------------------

No port of any run differs at any of the four start states, counting
``tdata`` and ``tuser`` while ``tvalid`` is low, ``reg_rdata`` without
``reg_ack``, and the cycles during and after each reset. The probe shows why
on the unmutated RTL. The change is active in many cycles but never reaches
a register whose value it would alter, as the counts of the workload run
from the all-ones start show below. The other runs and the all-zeros start
give the same pattern.

=======  ==========================================  ==========  ====================================  =====
Mutant   Change active                               Cycles      Change reaching a register            Cycles
=======  ==========================================  ==========  ====================================  =====
12       Column writes of buffer C deselected        21,624      A column write in such a cycle        0
18       Merge beat not meant for the dedup unit     16,155      The dedup unit accepting then         0
19       Shift cycles                                0           Not counted                           n/a
21       Root gate closed (of 24,215 core cycles)    1,274       Not counted                           n/a
23       Reset or pass start edge of the cleaner     202         ``in_valid`` high on such an edge     1
=======  ==========================================  ==========  ====================================  =====

Mutant 18 passes merge beats meant for the buffers or the CSR emitter to the
dedup unit, which takes a beat only while it accepts, and it accepts only
during its own pass, when ``merge_to_dedup`` is 1 anyway. Mutant 12 selects
the column writes of buffer C in every role, but the emitter writes columns
only during its column pass, when they are selected anyway. Mutant 23 lets
``middle_valid`` take ``in_valid`` (the registered ``advance``) on a reset
or pass start edge. A pass starts only after the previous pass's last beat
has left, with ``advance`` low, and ``advance`` itself is cleared on the
first reset edge. Every core reset lasts at least two edges, because the
reset synchronizer holds it for two edges after the port rises, so
``middle_valid`` is 0 again after the second edge. From the all-ones start the
probe saw the change act once in every run, on the first edge of the
power-up reset, and four times in the ``reset_core`` run, where three core
resets arrive during merge passes. From all zeros it acted only those three
times. Each time the next edge cleared ``middle_valid``.

No sequence was found that shows these three mutants, under a forbidden
input or in an open output value. As far as the runs and the bounds show,
they are equivalent to the RTL on every state that a reset reaches, so no
test can catch them.

3.2 Mutant 19
-------------

The mutated enable equals the true one whenever ``test_mode`` and
``scan_en`` are not both 1, so only a shift window can show the mutant, and
then only through a bank access in flight across it. No bench run shifts.
In the directed sequences the port logs differ in one place, the read of
BIST_STATUS after the BIST that was started in capture mode and run through
a 64-pulse shift window, at every start state:

=============================================  ==============  ==============
Read                                           Unmutated       Mutant 19
=============================================  ==============  ==============
BIST_STATUS, BIST started in functional mode,  ``0EEE0FFF``    ``0EEE0FFF``
shifted six times, finished in capture
BIST_STATUS, BIST started in capture mode      ``0EEE0FFF``    ``0AAE0FFF``
with bank 2 injected, shifted once, finished
in capture
BIST_STATUS, BIST in functional mode           ``00200FFF``    ``00200FFF``
=============================================  ==============  ==============

A BIST that crosses a shift window fails in every bank of bands 1 to 3 on
the unmutated RTL, because those macros are then clocked in other slots
than the bank logic. The mutant clocks band 2 in every slot, so banks 6 and
10 pass. The Lovebug-RXU Specification, section 8.2, has BIST off in the
shift and capture modes, so the difference needs an input outside the
specified modes, and its value on the unmutated RTL is not one that a user
could rely on. On the netlist a shift window also replaces the state of
every scanned flop. The port logs are kept in
``runs/mutants/19_bist_in_shift.txt``. The bounded run in test mode, which
lets BIST and blocks start in test mode, found no difference in 27 cycles,
well before any BIST result.

3.3 Mutant 21
-------------

From the all-zeros and all-ones start states no port differs. From the
random start states of seeds 7 and 11 the directed sequences differ at time
0, before the first edge of any clock: while Verilator settles the random
start values it sees a rising edge on the gated datapath clock, and the open
root gate of the mutant passes it to the output registers, which the closed
gate of the unmutated RTL does not. The lines are kept in
``runs/mutants/21_random_start.txt``. The next clock edge makes both logs
equal again. In an exploration run with the sign-off command's own cell
models (``build/mut/trace``), the same start-state effect left different
start values in ``idmap_out_tdata`` and ``idmap_out_tkeep`` while
``idmap_out_tvalid`` was low, up to the first ID map beat.

Both values come from the start state on the unmutated RTL as well, since
the output registers have no reset and the reset synchronizer has not yet
set, so the interface has no value to settle and a test of them would fail
on the RTL from some start states. After power-up, every later reset, BIST,
and the first access after each reset, the ports agree.

4. Checks of the Checks
=======================

Each part was seen to report a difference on a mutant that the bench
catches. ``trace`` on mutant 0 (bit 4 of ``bound + 1'b1`` inverted in
``rxu_csr``) found differing logs in 11 of 12 runs at each start state,
first at the row pointer beats. ``bmc`` on mutant 22 (the register clock
mux's functional input inverted) found a difference in functional mode at
step 265, core cycle 12 after the reset, on ``reg_ack`` (reference 1, mutant
0), about 5 minutes after it started. Its table is kept in
``runs/mutants/22_counterexample.txt``. ``bmc --test-mode`` on mutant 24 (the
test-mode bypass of the register reset synchronizer inverted) found one at
step 245, cycle 2 after the reset, also on ``reg_ack``.
A run folder without ``mutants/mutated.v`` ends the script with exit 2, as
do a model that Yosys cannot build and a solver that runs out of its time
budget.

5. Commands
===========

All runs used ``build/mut`` and, apart from a few minutes of overlap at
the start, at most four cores. The commands are listed below.

.. code-block:: text

   signoff run signoff/lovebug_rxu.toml --only mutants --out build/mut/so -j 4
   python3 scripts/mutant_equiv.py --run build/mut/so --work build/mut/equiv/trace --jobs 1 trace --starts zeros,ones,random:7,random:11 12 18 19 21 23
   python3 scripts/mutant_equiv.py --run build/mut/so --work build/mut/equiv/trace_check --jobs 1 trace --starts zeros,ones,random:7 0 21
   python3 scripts/mutant_equiv.py --run build/mut/so --work build/mut/equiv/probe --jobs 1 probe --starts ones,zeros
   python3 scripts/mutant_equiv.py --run build/mut/so --work build/mut/equiv/bmc --jobs 3 bmc --steps 400 --budget 5400 12 18 23
   python3 scripts/mutant_equiv.py --run build/mut/so --work build/mut/equiv/bmc --jobs 1 bmc --test-mode --steps 400 --budget 5400 19
   python3 scripts/mutant_equiv.py --run build/mut/so --work build/mut/equiv/bmc --jobs 3 bmc --reg-clock fixed --steps 400 --budget 4500 12 18 23
   python3 scripts/mutant_equiv.py --run build/mut/so --work build/mut/equiv/bmc --jobs 1 bmc --reg-clock fixed --steps 400 --budget 4500 21
   python3 scripts/mutant_equiv.py --run build/mut/so --work build/mut/equiv/bmc --jobs 1 bmc --reg-clock fixed --cover --steps 200 --budget 2700 23
   python3 scripts/mutant_equiv.py --run build/mut/so --work build/mut/equiv/bmc --jobs 1 bmc --test-mode --steps 40 --budget 3600 21
   python3 scripts/mutant_equiv.py --run build/mut/so --work build/mut/equiv/bmc --jobs 1 bmc --steps 60 --budget 2400 22
   python3 scripts/mutant_equiv.py --run build/mut/so --work build/mut/equiv/bmc --jobs 1 bmc --test-mode --steps 60 --budget 2400 24
   signoff run signoff/lovebug_rxu.toml --only bench,coverage,mutants --out build/mut/so2 -j 2

The run of the bench, coverage and mutant checks gave the same figures as
sign-off run 4, listed below.

==============================  ===========================
Figure                          build/mut/so2
==============================  ===========================
bench                           16 of 16 items passed
Coverage, lines and branches    99.3 %, 98.7 %
Mutants, all                    83.3 % (25 of 30, 3 proved
                                equivalent)
Mutants, control                100 % (20 of 20)
Block cycles, workload          3,746
==============================  ===========================

6. Open Items
=============

* The sign-off figure stays at 25 of 30 caught against 26. No survivor got
  a test, since none differs at a port under the interface's rules, and the
  interface and the bench were not changed.
* The bounds cover only the first core cycles after the reset. A whole
  block, a BIST run and a second reset lie beyond them, and there the
  results rest on the simulations.
* The proofs start from zeros, like the command's, and hold every
  register at zero before the reset. The random start states were only
  simulated.
* On the unmutated RTL a BIST that crosses a shift window fails in every
  bank of bands 1 to 3 (section 3.2). The specified modes keep BIST off in
  shift, so nothing was changed for it.

7. Release 2.0
==============

The mutant check draws again from release 2.0's RTL, whose expressions
moved in the units that the grade changed. In the function run of the
configuration ``lovebug_rxu_1g2`` (``--only lock,design,bench,coverage,
mutants``, four jobs, 11 minutes for the mutants) 24 of 30 were caught
with three more proved equivalent, and the control draw passed. The check
decided none of the six survivors within its proof time.

========  ===========================================  ===============================================
Mutant    Change                                       Answer
========  ===========================================  ===============================================
13        Buffer C's select bit 2 (the column-write    Smoke run of the top in ``run_units.sh``: every
          client) stuck at 1 (release 1.2's 12)        buffer's select holds one role a cycle, fault
                                                       ``column_writes_always_selected``
18        ``merge_to_dedup`` dropped from the dedup    Smoke run: a merge beat reaches the dedup unit
          unit's ``merge_valid`` (1.2's 18)            and the emitter only while each accepts, fault
                                                       ``dedup_valid_ungated``
19        Datapath stagger gate 2's enable stuck at 1  Clock unit bench, fault ``dp_stagger2_always_on``
          (1.2's 19)
22        The reset synchronizer's test-mode bypass    Reset synchronizer bench
          (``!reset_n``) stuck at 0                    (``rxu_reset_sync_tb``), fault
                                                       ``test_reset_held_low``
23        The merge cleaner's valid kept through       Merge unit bench with one- and three-cycle
          ``reset || clear`` (1.2's 23)                resets mid-pass, fault ``cleaner_valid_kept``
24        ``!shift`` stuck at 0 in the always-on and   Clock unit bench from every power-up slot with
          register stagger enables                     ``test_clk`` still, fault
                                                       ``stagger_enable_slot_only``
========  ===========================================  ===============================================

Each unit bench fails on its fault and passes on the RTL. The trace step of
``make mutant-equiv`` (port logs of every bench run and of the directed
sequences, from all-zero and all-one starts, 5.5 minutes) gave the results
below. Its status run did not complete on the locked bench, which has no
status test, so eleven bench runs and the directed sequences were compared.

.. code-block:: text

   mutant 13 start zeros: 13 of 13 runs with equal port traces
   mutant 18 start zeros: 13 of 13 runs with equal port traces
   mutant 19 start zeros: 12 of 13 runs with equal port traces
   mutant 22 start zeros: 12 of 13 runs with equal port traces
   mutant 23 start zeros: 13 of 13 runs with equal port traces
   mutant 24 start zeros: 12 of 13 runs with equal port traces
   mutant 24 start ones: 0 of 13 runs with equal port traces

Mutant 19 differs in BIST_STATUS after a BIST across a shift window, as
release 1.2's did. Mutant 22 differs in the registers run only in when a
core-side log line with ``core_rst_n`` low is written (cycle 16,178
against 15,954), not in a value. Mutant 24 differs in the directed
sequences and, from all-one starts, in every run: the slot counter keeps
its power-up value until ``test_clk`` runs, and the always-on and register
stagger gates then stay closed. Two port sequences show 22 and 24, found
with the unit benches: a core reset held in capture mode (the mutant stays
busy), and register accesses with ``test_clk`` held low from power-up (the
register clock never runs). The bounded equivalence of section 2 was not
run on release 2.0's survivors.

The two port sequences became checks of the grade's bench patch, written
apart from the RTL (a core reset held for 110 ``test_clk`` periods in
capture mode after a START must leave STATUS at ABORTED alone, and the
registers run keeps ``test_clk`` still from power-up through its first
register accesses and START). The bench passes all twelve runs with them,
and each was seen to fail on its fault in a scratch copy of the RTL
(fault 24 from two of three random start states, since it shows only where
the slot counter does not start at slot 0). In the next function run
(eight jobs, 7 minutes for the mutants) both were caught by the registers
run, so 26 of 30 were caught with three proved equivalent, the control draw
passed, and the mutant check passed. Survivors 13, 18, 19 and 23 keep their
unit-bench answers, and the pending row of the mutant check was removed.

8. Release 2.0.1
================

The repairs add expressions in ``rxu_seq``, ``rxu_regs`` and
``rxu_input``. In sign-off run 12, and in the CI function run of
``751f1c5``, 26 of 30 mutants were caught and the control draw passed. The
four survivors are 13, 18, 19 and 23 of section 7, with the same changes,
and keep the unit-bench answers given there. Whether the rest of the draw
moved was not compared.
