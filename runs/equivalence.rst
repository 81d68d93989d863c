================================
Equivalence with the RTL, record
================================

1. Setup
========

``make eq-synth`` proves the synthesized netlist equal to the reference that
synthesis writes from the RTL, once with ``test_mode`` held at 0 and once at
1. ``make eq-place`` proves the placed netlist, with its scan chains stitched,
equal to a reference written from the RTL, with ``test_mode`` and ``scan_en``
held at 0 and ``scan_out`` removed from both sides. Registers are free, an
unknown value of the RTL may take any value, inferred clock gates count as
enables of their flops, and glitches and clock-domain crossings are not
judged. The stages of the same synthesis run guide both proofs. The jobs
share 4 threads and each has a wall budget of 600 s, so a target that gets
no answer still ends within 11 minutes. Only exit 0 of every job is a pass.
The settings and scripts are listed in Tools of lovebug_rxu, section 5, and
the report lines that this record rests on are kept beside the job files in
``tools/``.

Every run below was made in ``build/equiv`` on a synthesis of the current
RTL (commit 9a45986) and on a placement of that synthesis through the
project's flow to ``5_place``, both built there with 4 threads.

2. Cause
========

The equivalence checker traces each register's clock back to a clock input
before it lets a library clock gate stand for an enable. It does this
without the held inputs, so it stops at the AO22 cell of each
``rxu_clock_mux`` and reports that the clock of the stagger gates does not
come from one clock input. None of the 2,335 inferred clock gates can then
stand for an enable, and every one is left as a latch without a partner in
the RTL. The checker's guided proof over the synthesis stages breaks at its
first step, from the reference to the first stage (refuted at
``u_merge.u_skid.out_data``), and at its last, from the last stage to the
netlist (refuted at the gated ``u_csr.u_output_fifo.storage`` bits). The
search without it finds no relation. This is the failure in a state that no
run reaches which Trial syntheses, record, section 5 describes.

The placed netlist adds a second break. The layout hangs leaf clock gates
and flops on stagger groups 1 to 3, whose gates the RTL leaves unloaded and
the reference drops. With ``test_mode`` and ``scan_en`` at 0 every stagger
gate is open, but the checker takes their enables for constants that it
cannot use, so the clock pins of the moved flops are refuted in the last
step of the guided proof.

3. Fix
======

A script beside the job files (``fold_clocks.py``) rewrites copies of both
designs before each job. Each clock mux is replaced by a buffer of the clock that the held
``test_mode`` selects, after its pins are checked (B2 must be ``test_mode``
and A2 the output of an inverter of ``test_mode``). Each stagger gate whose
enable or test enable evaluates to 1 under the held inputs is replaced by a
buffer of its clock. The evaluation is three-valued over the Liberty
functions of the cells and the reference's word-level cells, and any input
that is not held counts as unknown, so a gate is folded only when the held
inputs alone decide its enable. With ``test_mode`` at 1 and ``scan_en`` free
the stagger gates stay as they are. The synthesis stages given as guidance
take the same folds without the checks, since the checker believes nothing
in them. A fold that finds a mux missing or wired otherwise stops the
target. The script was seen to stop on a netlist with B2 tied to
``scan_en``, on one with the select inverter fed from ``scan_en`` and on one
with the core mux renamed, and to leave the three group 0 stagger gates in
place when their shared enable was fed from a slot counter flop in place of
the inverted ``test_mode``.

4. Results
==========

The table below lists each job on the whole block, with its wall time. The
first four rows come from the search for the cause, and the rest ran
through the make targets with the scripts as they now stand.

==========================================================  ======  ======
Job                                                         Exit    Time
==========================================================  ======  ======
eq-synth, ``test_mode`` 0, no fold                          2       178 s
eq-synth, same, muxes folded by hand in the job folder      0       29 s
eq-place, muxes folded only                                 2       515 s
eq-place, muxes and stagger gates folded, stages unfolded   none    150 s
``make eq-synth``, both jobs                                0       98 s
``make eq-place``                                           0       61 s
``make eq-synth`` on a copy of ``build/synth``              0       95 s
``make eq-place`` on a copy of ``build/layout``             2       549 s
``make eq-synth``, one AND2 changed to OR2 in the netlist   2       590 s
==========================================================  ======  ======

The unfolded stages broke the guided proof at its first step, at the stagger
gates that the reference no longer had, and that job was stopped once the
break was seen. The times of the make targets include the folds, which take
30 s to 60 s. The proofs themselves took 27 s to 33 s each, at a peak of
about 2 GB. The altered netlist shows that a fault ends without a pass, but
as no answer rather than a difference, and only after the full budget.

5. Sign-off equivalence of the stagger groups
=============================================

Sign-off run 2 failed ``equiv`` and ``rtl`` on 51 clock gates and nine macro
clock pins. The same checks on a placed design of the same RTL (a scratch
configuration with the placed DEF as the final file) reproduced them and
listed the points:

.. code-block:: text

   fail registers: 51 of 15841 registers' next states differ from the synthesised netlist: clockgate$_103, ...
   fail macros: 9 of 900 macro inputs differ from the synthesised netlist: u_buffer_c.u_bank3.u_sram.u_macro/clk, ...

The 51 registers were 42 leaf gates and the nine macro gates of banks 1 to
3. Each of the 42 leaf gates clocked a lockup latch besides its flops, and
each macro gate clocked a macro. Both loads see the gated clock itself
rather than an enable, so the gate's state then depends on which stagger
latch lies above it, and the flow had moved these gates from stagger gate 0
to the gate of their band. The leaf gates that clock only flops passed,
being proved as enables.

The lockup latches now take their group's stagger clock above any leaf
gate, and the RTL clocks bank k's macro gate from datapath stagger gate k,
since the floorplan fixes bank k in band k (commit ``4d9a239``). On a
placed design of that RTL both sign-off checks passed, with 319 of 48,970
compare points of ``rtl`` resting on random cycles, and ``make eq-synth``
and ``make eq-place`` both ended EQUIVALENT.

6. Datapath stagger enable of three nets
========================================

With the datapath pause the enable of the datapath stagger gates under the
holds of ``test_mode`` 0 is ``(enable_q & !pause_q) | core_reset``, three
register outputs. The fold took only enables of one or two nets, so
``make eq-place`` stopped before its job (CI on ``d10924e``):

.. code-block:: text

   \u_clocks.u_dp_stagger0.u_cell: enable under the holds is not a function of one or two nets: (('_001277_', '_001961_', '_001962_'), (1, 0, 1, 1, 1, 0, 1, 0))

``make eq-synth`` stopped the same way in its ``test_mode`` 1 job, where the
enable also reads ``scan_en`` and ``core_rst_n``. That job stopped on a
build of ``7a15236`` (release 2.0) too, so it had not run since the enables
were first held. The fold now builds an enable of up to four register
outputs as a chain of one literal at a time and leaves a gate whose enable
reads a free input port as it is, as section 3 intends. The jobs on the
dev build of the new layout are listed below.

==========================================================  ==================  ======
Job                                                         Result              Wall
==========================================================  ==================  ======
``make eq-place``, enable as a sum of its true rows         INCONCLUSIVE        600 s
                                                            (no register
                                                            paired)
``make eq-place``, enable factored                          EQUIVALENT          70 s
``make eq-synth``, both jobs                                EQUIVALENT          140 s
``make eq-synth`` on the build of ``7a15236``, both jobs    EQUIVALENT          --
==========================================================  ==================  ======

A three-input XOR, which does not factor so, stops the fold.

7. Open items
=============

* The clock muxes and stagger gates themselves are not proved by these
  jobs, only the logic behind them for each held value. The mux cells are
  kept as written by synthesis and checked pin by pin, and the stagger
  enables are evaluated, but the cells' glitch behaviour and the clock
  switching are outside every job.
* ``test_mode`` at 1 is proved on the synthesized netlist only. The placed
  netlist's scan path (``scan_en`` at 1) is covered by the scan shift
  simulation, not here.
* A fault in the netlist ends as exit 2 after 600 s, not as exit 1 with a
  trace, so the cause of a failure has to be found from the job's log.
