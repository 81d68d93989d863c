=============================
Lovebug-RXU Design Review
=============================

1. Findings
===========

The plan was reviewed before design work by working concrete cases through
it and recomputing its budgets. Findings R1 to R13 come from the first review
of the whole plan. S1 to S5 come from a second review of the resets, the
command crossing and the scan timing. Every finding below has a failing case,
and its fix is part of the Lovebug-RXU Specification and the Lovebug-RXU
Interface Specification.

Bench runs are the testbench's tests (``+test=NAME``). The flow's runs are
the placed timing report, the scan shift simulation, the IR analysis and the
four-state simulation. The table lists each finding with its coverage.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The PDK's macro model ORs each write into the old word, so the second
       merge corrupts every record and March C- cannot clear a 1.
     - High
     - The project's own overwrite model of ``fakeram_256x64`` is used by
       every simulation.
     - workload, sizes, bist
   * - R2
     - With ``core_rst_n`` low the datapath root gate closes on the first edge,
       and synchronously reset registers such as the output ``tvalid`` flops
       keep their power-up value.
     - High
     - The root gate is also open while the core reset is asserted, and the
       minimum core reset length covers the gate latch and the synchronizer.
     - four-state simulation, reset_core, reset_both
   * - R3
     - With an odd number of CSR merges the last merge reads buffer A while the
       emitter writes row pointers to A, which a single-port bank cannot do.
     - High
     - Row pointers go straight to the CSR stream, and column indices are
       stored in C, which is free after the CSR presort.
     - sizes, workload
   * - R4
     - A pulse on ``core_rst_n`` alone clears the core's last-seen toggle, so
       the core runs the last START again when the reset ends.
     - High
     - Both ends of every handshake are held in reset while either reset is
       asserted, and ``reg_ack`` is withheld for a core command while the core
       is in reset.
     - reset_core, reset_reg, reset_crossing
   * - R5
     - A capture pulse moves the slot counter to slot 1, so the unload starts
       with group 1 and one captured bit is lost through a lockup latch on
       every pattern.
     - High
     - The slot counter is held at slot 0 while ``scan_en`` is low, and loads
       are whole multiples of four test periods.
     - scan shift simulation
   * - R6
     - A phase of one presort run has no merge pass, so at ``PRESORT_RUN`` = 8
       a block of 1 to 4 edges sends no ID map and a block of 5 to 8 edges
       sends no CSR stream.
     - Medium
     - Each phase runs at least one merge pass, and a lone run is merged with
       an empty one.
     - sizes
   * - R7
     - With bank = s mod 4 a sorted run of one node's edges writes two banks
       only, and the dedup pass took about 550 to 590 cycles.
     - High
     - Buffer C uses bank = s[1:0] xor s[3:2], with a 16-entry write queue for
       each bank.
     - workload
   * - R8
     - With one row pointer per word 1,025 pointers do not fit in 1,024 words,
       and a block whose last destinations come early needed about 3,458
       cycles.
     - Medium
     - Row pointers are streamed during the last CSR merge, trailing pointers
       come from the node count, and column indices are stored four to a word.
     - special, workload
   * - R9
     - Without a pair number in the key, each of the 177 run pair switches at
       ``PRESORT_RUN`` = 8 drains the refill, for about 4,029 cycles a block.
     - High
     - The pair number stands above the pad flag in the compare key, so a pass
       is one merge of two streams.
     - workload, sizes, special
   * - R10
     - Two offset 50 um bump arrays put 27 bumps over the block where a single
       array gives about 12, and the grid drops 20 to 30 mV against a 16.8 mV
       limit.
     - High
     - One 50 um array with VDD and VSS alternating, the first VDD bump 25 um
       from the core's lower-left corner, with the straps sized against it.
     - IR analysis
   * - R11
     - The merge takes about 10 cycles from the first read request to the first
       write, so 16 boundaries of 8 cycles understated the total.
     - Medium
     - Each boundary is budgeted at 10 cycles, giving 3,301 cycles at
       ``PRESORT_RUN`` = 8 and 3,705 at 4.
     - workload
   * - R12
     - The cycle goal allowed 3,400 cycles only, so ``PRESORT_RUN`` = 4 at 3,705
       cycles could never pass.
     - Medium
     - The goal is keyed to the presort run length that the bench reports,
       3,400 at 8 and 3,800 at 4.
     - workload
   * - R13
     - A plain compare in the select loop came to about 810 ps of 909 ps at SS
       with 40 to 60 um of wire, and the loop cluster is about 30 by 30 um.
     - Low
     - The compares are made a cycle ahead from three registered head entries,
       only head registers and selects form the cluster, and the loop is
       budgeted with 50 um of wire.
     - placed timing report
   * - S1
     - A register reset alone can invent a command, or deliver one with half
       its fields, in the running core.
     - High
     - Each domain sees the other's reset only through ``rxu_sync`` on both
       edges, received toggles pass two more flops than the reset, and a
       received command is registered before use.
     - reset_reg, reset_crossing
   * - S2
     - Changes of ``scan_en`` are timed in no mode and no gap in ``test_clk`` is
       required around them, so a late ``scan_en`` branch can shift or capture
       in the wrong cycle.
     - High
     - ``test_clk`` stops for 10 ns on each side of a ``scan_en`` change, as
       the interface states, and the ``scan_en`` tree is timed against that
       gap in a timing run without its case value.
     - scan enable gap check, scan shift simulation
   * - S3
     - A BIST start or a block start while either is running has no defined
       outcome.
     - Medium
     - A start is accepted only when neither runs. Otherwise it is
       acknowledged without effect and REFUSED is set.
     - registers, bist
   * - S4
     - A core reset during an unacknowledged command either replays it or
       leaves the register port waiting for an ack that never comes.
     - High
     - The command is not resent. It is acknowledged once after the reset, and
       ABORTED is set.
     - reset_core, reset_crossing
   * - S5
     - After a core reset in mid-block, the rest of the old block is taken as
       a new block.
     - Medium
     - The neighbours are reset with the core and discard the partial block,
       and the testbench does the same.
     - reset_core, reset_both

2. Review of the 1.2 GHz Grade Plan
===================================

The plan of release 2.0 (Lovebug-RXU Specification, section 16) was reviewed
before its RTL changes by reviewers who had no part in it. G1 to G5 come
from a first review of budget and feasibility. F1 to F5 come from a review
of ordinary operation, limits and mode changes, and B1 to B6 from a second
review of budgets, which also timed the baseline placement (release 1.2.1's
RTL at 833 ps). The plan in section 16 includes every fix below. The rows
C1 to C7 give each RTL change of the grade with the report that calls for
it and its price in cycles.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The ready inputs drive the load enable of the 146 and 147 output
       flops, and a skid stage has the same enable. At 833 ps
       ``idmap_out_tready`` has 332.1 ps and about -23 ps of slack.
     - High
     - The output register pair of section 16.3, with the ready input on the
       select and valid flops alone.
     - placed and signed-off ready paths, backpressure (grade patch)
   * - G2
     - The die balances its tree to the block's insertion delays, and the
       root gate fold moves them by 29 to 42 ps.
     - Medium
     - The integration notes publish release 2.0's insertion delays at each
       corner and their difference from release 1.2.1's.
     - clock report on the release database
   * - G3
     - Four stages between a bank read request and the bank write cost at
       least 60 cycles, so 3,806 cycles fail the 3,800 goal.
     - High
     - At most three such stages, each priced in this table, none on the
       refill, and loops get look-ahead.
     - workload (``block_cycles``)
   * - G4
     - ``core_rst_n`` to a March engine's drain register was 801.4 ps in run
       9 against 797.2 ps at 833 ps.
     - Medium
     - A registered local reset for each bank's engine.
     - sign-off max-delay paths in func and mbist, reset_core
   * - G5
     - A session with several corners finds one port reference pin for all,
       so the flow read release 1.2's worst FF hold as +4.6 or +8.1 ps
       where the sign-off read +5.4 ps.
     - Medium
     - Port paths are closed in one session per corner.
     - flow against sign-off table of the release record
   * - F1
     - "Loaded only while empty" does not say which empty register takes the
       next beat, so a fill order of "A first" sends beat 3 before beat 2.
     - High
     - A fill flop that toggles on each load, one load a cycle, with fill,
       select, valid, ``tlast`` and ``tuser`` reset.
     - stream FIFO unit bench, backpressure and reset_core (grade patch)
   * - F2
     - The pair puts a 2:1 multiplexer on every east output, against the
       rule that outputs pass no logic.
     - Low
     - The port rules and budgets of sections 12.7 and 16.3 state the new
       output path.
     - placed east output paths
   * - F3, B1
     - With the root gate gone, about 1,600 datapath flops hang on a stagger
       gate alone, which the gated-flop count leaves out (86% against 95%).
     - High
     - None in the RTL. A datapath stagger gate now carries the root gate's
       enable, so it counts as a functional gate (section 16.5). The flops
       see the same gating as before.
     - gated flop check on the netlists
   * - F4
     - A local reset copy on the engine's own gated clock stays at 1 when the
       datapath gate closes after reset, so the first BIST after a core reset
       is lost.
     - High
     - The copies are clocked from the always-on clock.
     - bank unit bench, bist (grade patch: a BIST right after a core reset)
   * - F5, B5
     - Registered lane hits either let two beats overwrite one queue entry, or
       let the dedup unit fall idle before its last write is queued.
     - Medium
     - All lane fields are staged together, and the staged valid holds the
       dedup unit busy.
     - dedup unit bench, workload, sizes
   * - B2
     - The fold saves about 32 ps, so the latest sink stays near 356 ps, and
       an unchanged always-on branch would move the port reference by about
       18 ps at FF and cost the west ports' hold.
     - High
     - The tree is built anew with the always-on branch balanced against the
       datapath, and the sequencer's source select reaches the merge loop
       through a local flop. A miss of the 350 ps aim is listed.
     - clock report, west port hold at FF
   * - B3
     - The reset input reaches every synchronously reset register, so a
       local reset in the BIST engines alone does not bound it.
     - Medium
     - Every reset endpoint is listed from the routed report, and a class
       within 3% of the bound gets a registered copy.
     - sign-off max-delay paths in func and mbist
   * - B4
     - One select flop drives 146 multiplexer selects, which costs about
       85 ps of the east outputs' 94 ps.
     - Medium
     - One select copy for each 16 bits of a stream.
     - placed east output paths
   * - B6
     - Figures of section 16.2 mixed two columns, the merge loop had no
       design, and G2 and G5 had no rule in the plan.
     - Low
     - Section 16 corrected.
     - this table

Each RTL change of the grade is listed below with the report that called
for it, its price in cycles a block at ``PRESORT_RUN`` = 4, and the tests
that cover it. The reports are in the Lovebug-RXU Release 2.0 Timing
Closure run record, and the bench checks marked "grade patch" are added by
``patches/grade_tb.patch``, written apart from the RTL changes.

.. list-table::
   :header-rows: 1
   :widths: 5 27 23 8 37

   * - ID
     - Change
     - Report
     - Cycles
     - Covered by
   * - C1
     - Output register pair with a select copy for each 16 bits
     - ``idmap_out_tready`` about -23 ps at 833 ps (G1)
     - 0
     - stream FIFO unit bench and its eight faults; backpressure with the
       grade patch's ready patterns, rate checks and held last beats;
       reset_core with loaded output registers
   * - C2
     - Local BIST reset on the always-on clock
     - ``core_rst_n`` to a drain counter, 801.4 ps in run 9 (G4)
     - 0
     - bank unit bench (BIST 0, 1 and 2 cycles after a reset, a fault with
       the copy on the gated clock); bist with the grade patch's BIST right
       after a core reset
   * - C3
     - March engine last-address flag
     - ``drain_q`` +17.6 ps at global route
     - 0
     - bank unit bench (faults with a stale or a kept flag), bist
   * - C4
     - Merge reader run-end and word-limit look-ahead, lane tag compare
       apart from the record, local source select copy
     - ``address_real`` +16.7 ps and ``take_even`` +19.7 ps at global
       route (B2)
     - 0
     - merge unit bench and its faults (a copy loaded at the pass start
       among them), every bench run
   * - C5
     - Scatter stage and the dedup admission look-aheads
     - queue ``occupancy`` -11.8 ps at placement
     - +1
     - dedup unit bench (one-bank beats back to back, last beat into an
       empty queue, buffer C read as busy falls) and its eight faults;
       workload 3,747 cycles
   * - C6
     - Datapath root gate folded into the stagger gates
     - latest ``core_clk`` sink 388.3 ps in release 1.2 (G2, B2)
     - 0
     - clock unit bench and its four faults of the folded gates; clock
       report; equivalence of the placed netlist
   * - C7
     - Release 1.2.1's status change
     - Lovebug-RXU Release 1.2.1 ECO Run record
     - 0
     - status
