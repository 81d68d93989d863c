==============================================
Lovebug-RXU Release 2.0 Timing Closure
==============================================

1. Baseline at 833 ps
=====================

Release 1.2.1's RTL (release 1.2's RTL with the status change) was
synthesized against the 833 ps constraints and placed on release 1.2's
floorplan with release 1.2's flow, before any RTL change (``make synth
place``, then ``make cts repair global-route`` in a build folder of its
own, eight threads). Synthesis gave 46,788 cells and estimated the 833 ps
clock as met with 7 ps to spare. Synthesis and placement took under a
minute and the clock tree to global route about 4 minutes.

``make path-classes`` lists the setup endpoints of func at SS within a
margin of failing, grouped by register with its indices dropped, with the
logic depth of the worst path. At placement the clocks are ideal and the
wires estimated from placement, with scan flops, clock gates, the 5% OCV
derate and the 30 ps uncertainty in. Every endpoint within 40 ps of failing
is listed below.

.. code-block:: text

   Setup endpoints of func at SS within 40 ps of failing, 5_place, ideal clocks, placement parasitics
   35 endpoints in 11 classes, worst first (ps)
   class                                        worst_ps   ends  depth
   u_dedup.g_queue[*].u_queue.occupancy[*]         -11.8      5     15
   u_dedup.g_queue[*].u_queue.tail[*]               16.7      2     14
   u_merge.g_lane[*].u_lane.take_even               20.2      4     21
   u_merge.u_cleaner.middle_records[*]              22.6     11     17
   u_presort.u_network.stage_data[*][*]             22.9      4     22
   u_dedup.committed[*]                             29.1      3     24
   u_csr.next_row[*]                                32.4      1     15
   u_dedup.u_idmap_fifo.out_data[*]                 35.6      1     13
   port scan_in[*]                                  36.3      1      1
   u_dedup.entry_count[*]                           36.9      1     19
   u_csr.read_valid[*]                              39.9      2     14

Placed timing is within 1.4% of the period, and one class fails, the
scatter queues' occupancy count (the bank compare, the rank and a 5-bit
sum in front of each queue's count). The clock tree decides the rest,
because the sign-off's port budgets count from the mean clock arrival and
the always-on and datapath branches differ. On the global route, with the
tree propagated and the flow's repair at a 5 ps margin, the classes within
60 ps of failing and the port paths of the plan were:

.. code-block:: text

   Setup endpoints of func at SS within 60 ps of failing, 8_global_route, propagated clocks, global route parasitics
   173 endpoints in 15 classes, worst first (ps)
   class                                        worst_ps   ends  depth  start of the worst path
   u_merge.g_bank[*].u_reader.address_real[*]      16.7      7     19  u_merge.run_words[1]
   u_buffer_c.u_bank2.u_mbist.drain_q[*]           17.6      3     14  u_buffer_c.u_bank2.u_mbist.address_q[0]
   u_merge.g_lane[*].u_lane.take_even              19.7      4     20  u_seq.source_b_q
   u_dedup.g_queue[*].u_queue.occupancy[*]         21.4      1     14  u_dedup.place_bank[1]
   clockgate                                       28.8     16     15  u_dedup.distinct[3]
   u_merge.g_bank[*].u_odd_fifo.head_state[*]      33.4      2     11  u_merge.advance
   u_presort.u_network.stage_data[*][*]            33.9     46     20  u_presort.u_network.stage_data[1][47]
   u_buffer_a.u_bank2.u_mbist.drain_q[*]           36.3      1     15  u_buffer_a.u_bank2.u_mbist.address_q[0]
   u_dedup.g_queue[*].u_queue.storage[*][*]        41.7      4      9  u_dedup.place_rank[7]
   u_buffer_c.u_bank2.u_mbist.element_q[*]         42.2      1     13  u_buffer_c.u_bank2.u_mbist.address_q[0]
   u_dedup.committed[*]                            44.6      5     22  u_dedup.g_queue[1].u_queue.occupancy[3]
   port idmap_out_tready                           45.3     71      7  idmap_out_tready
   u_merge.u_cleaner.middle_records[*]             55.8     10     10  u_merge.g_bank[1].u_odd_fifo.head[0][32]
   u_merge.u_skid.out_data[*]                      56.5      1     22  u_merge.u_cleaner.middle_records[90]
   u_csr.walk_below[*]                             57.9      1     13  u_csr.window[2]

   port path                                    worst_ps  depth  worst path
   from idmap_out_tready                           45.3      7  -> u_dedup.u_idmap_fifo.out_data[110]
   from csr_out_tready                             71.4      7  -> u_csr.u_output_fifo.out_data[42]
   from core_rst_n                                167.0     14  -> u_buffer_a.u_bank2.u_mbist.drain_q[1]
   from reg_rst_n                                 149.0     17  -> u_regs.copy_q[70]
   from edge_in_*                                 195.1      5  edge_in_tdata[108] -> u_input.port_data[108]
   to idmap_out_* outputs                         110.0      3  u_dedup.u_idmap_fifo.out_data[72] ->
   to csr_out_* outputs                           115.1      3  u_csr.u_output_fifo.out_data[90] ->

The global route's worst setup was +16.7 ps at SS and its worst hold +5.1 ps
at FF, with 2 overflowing gcell edges. The flow's estimate on the global
route reads the ready and reset paths far better than the sign-off read
them on release 1.2's final database (``idmap_out_tready`` +53.0 ps at 909
ps there, so about -23 ps at 833 ps, and ``core_rst_n`` 801.4 ps to a
drain counter). The difference is the detailed route and the hold buffers
that the ECO round adds, so these paths are judged on the final database.

2. Classes and Changes
======================

Each failing or near class has an RTL change of the Lovebug-RXU
Specification, section 16.3, listed below with its cause.

==========================================  ====================================================
Class                                       Cause and change
==========================================  ====================================================
Scatter queue occupancy, tail, committed    The bank compare, rank and arrival count sit in
                                            front of each queue's count and of the admission
                                            sum. Scatter stage.
Merge lane ``take_even``                    The sequencer's source select crosses from the
                                            always-on branch into the compares, and the readers'
                                            tags feed them. Local select copy and look-ahead.
Merge reader ``address_real``               The run-end compare of the run length. Look-ahead.
March engine ``drain_q``, ``element_q``     The 8-bit last-address compare in front of the
                                            counters. Look-ahead flag.
Port ``idmap_out_tready``, ``csr_out_...``  The load enable of 146 and 147 flops. Output
                                            register pair.
Port ``core_rst_n``                         The reset tree to every engine's counters. Local
                                            BIST reset on the always-on clock.
==========================================  ====================================================

3. Trial Builds
===============

Each trial below ran the whole flow to the final database and the ECO
round (``make synth place finish eco``, then ``make margins clock-report``)
with eight threads, so its figures differ a little from a build at the
Makefile's thread counts. Setup is the worst of func at SS and hold the
worst of func at FF, each from the flow's one-corner sessions; the latest
sink is the clock report's at SS.

==========================================  ========  =======  ===========  =========
Trial                                       Setup     Hold     Latest sink  Overflow
==========================================  ========  =======  ===========  =========
Baseline, release 1.2.1's RTL (global       +16.7 ps  +5.1 ps  --           2
route only)
Root gate fold alone                        +30.5 ps  +7.9 ps  347.4 ps     0
Fold, output pair, BIST reset, scatter      +23.4 ps  +8.0 ps  375.6 ps     1
stage
All changes of section 16.3                 +54.3 ps  +8.0 ps  359.8 ps     --
All changes, leaf gate root buffers         +58.8 ps  +6.2 ps  357.1 ps     --
removed (not kept)
==========================================  ========  =======  ===========  =========

The fold took the datapath sinks about 30 ps earlier and the tree builder
balanced the always-on branch against them, so the port reference moved
with both. In the third trial the merge loop (``take_even`` from the FIFO
heads, +23.4 ps) was the worst path, and a tree repeater on band 2's
branch made the latest sink 375.6 ps. The merge reader and lane
look-aheads and the local source select copy took the loop's setup to
+54.3 ps, and the worst path moved to ``take_even`` into the merge
cleaner. At global route the east outputs, which now pass the select
multiplexer, kept +33.5 ps (CSR) and +46.4 ps (ID map), the ready inputs
+63.9 and +77.9 ps, and ``core_rst_n`` +134.4 ps.

The latest sink of the full design stays 7 to 10 ps above the 350 ps aim.
Its path passes the mux (28 ps), a datapath stagger gate (40 ps), five
tree buffers, a merged leaf gate (34 ps) and two ``BUFx4f`` that the tree
builder hangs behind the leaf gate. Removing the leaf gates' root buffers
and sizing the gates to ``ICGx3`` saved 2.7 ps, because the larger gate is
22 ps slower with the load, and cost 1.8 ps of hold at FF, so it was not
kept.

4. Equivalence of the Folded Clock Unit
=======================================

With the root gate folded in, the equivalence job of the synthesized netlist
on ``test_mode`` = 0 ended INCONCLUSIVE after its budget (2,395 registers
without a partner, the leaf gates among them), and the placed netlist's job
ended INCONCLUSIVE with 19,356. The datapath stagger gates' enables read the
slot counter and the shift mode, which the checker traces without the held
inputs. The job's clock folding (in ``tools/``) now gives each datapath
stagger gate its enable under the held inputs, a cell of the core reset and
the sequencer's enable flop, in both designs, and lets the four gates share
one clock. Both jobs then ended EQUIVALENT on the folded trial build.

5. Sign-off Run 10 and the Fixes After It
=========================================

Sign-off run 10 (``make signoff`` from a clean checkout of ``2941304``)
found three faults of the flow, and a comparison of its abstract with
release 1.2.1's found a fourth. Each was fixed and judged on a build at
the Makefile's thread counts, which the committed views come from. No full
sign-off run has been made of the fixed flow.

=====================================  ====================================  =====================================
Fault in run 10                        Cause                                 Fix and result
=====================================  ====================================  =====================================
Clock path slew, 5,284 pins over       The removed root buffers had driven   Only a root buffer in front of at
60 ps at SS (104.8 ps worst)           flops, which the ICGx3 alone could    most four leaf buffers within 12 um
                                       not                                   goes: worst 56.0 ps at SS
Clock power check, vcd and             The power check ran the bench at      The check passes the grade's period:
propagated activity 8.9% apart         0.909 ns                              8.604 against 8.607 mW, pass
510 of 558 pins moved from             The pin placer follows the netlist    Pins from release 1.2's table: all
release 1.2's                                                                556 signal pins equal
Model comparison, 404 failures         East outputs' earliest arcs through   Open
                                       the output multiplexer
=====================================  ====================================  =====================================

The build of the committed views (flow of ``83e4ae5``) gave the figures
below against run 10's.

=========================================  ==============  ==============
Figure                                     Run 10          Committed views
=========================================  ==============  ==============
Setup, func at SS (flow, one corner)       +58.8 ps        +51.0 ps
Hold, func at FF (flow, one corner)        +6.2 ps         +7.9 ps
Latest core_clk sink, SS                   357.1 ps        340.3 ps
core_clk skew, SS                          49.9 ps         46.9 ps
Worst clock tree pin slew, SS              104.8 ps        56.0 ps
Global route overflow                      0               1 gcell edge
Leaf gate root buffers removed             1,055           268
Spare groups, share of the logic           112, 2.98%      116, 3.08%
Pins equal to release 1.2.1's              48 of 558       all
Placed netlist against the RTL             --              EQUIVALENT
=========================================  ==============  ==============

With the frozen pins the u_regs and u_seq flops spread wider, and the
spare stage's fix-area rule took 35 groups where it took 16 in release 1.2,
so the spare share is 3.08% against 3%. A greedy cover of those flops in
place of the order by name gave the same 116 groups and was not kept. Both
misses, the share and the one overflowing edge, are listed in
signoff/pending.

6. Fixes After the Views Build
==============================

Sign-off run 10, the project's model comparison and a sign-off of the
next build's database (``signoff run --only slack,clocks,electrical``)
found the faults below. Each fix is in the flow at ``5a59f37``; the figures come
from the flow's builds at the Makefile's thread counts in the dev build
folder, the last of which is the build of ``5a59f37``.

=====================================  ====================================  =====================================
Fault                                  Cause                                 Fix and result
=====================================  ====================================  =====================================
207 east output ports with no          The output pair's 2:1 multiplexers    A ``BUFx4f`` behind each output port
buffer (electrical, run 10)            drive the ports                       driven by logic (315 ports): the rule
                                                                             passes
Model comparison, 404 failures on      The multiplexers' delay curves        With the port buffers: 0 failures in
the east outputs' earliest arcs        steeply with the port's load, which   func, mbist and capture
in func, mbist and capture             the model's load table reads 3 ps
                                       late after the derate
Model comparison, 184 failures in      Select copy in band 2, data flops     The registers behind each output
shift, up to 95.6 ps late at SS        in band 3: two launching shift        moved into one band (45 flops of 7
                                       clocks, and the model keeps one       slices): 0 failures, PASS
Spare share 3.08%                      The fix-area groups on top of the     Redundant groups dropped one at a
                                       lattice                               time: 81 groups, 2.14%
Slew at 44 clock gate ``SE`` pins,     The placement stage's design repair   The xp and x1p cells kept out of
440 ps at SS against 320 ps            split scan enable nets with           that repair too: the rule passes
(seen after the port buffers)          ``HB1xp67`` hold buffers
=====================================  ====================================  =====================================

The figures of the build of ``5a59f37`` against the views build:

=========================================  ==============  ==============
Figure                                     Views build     Build of 5a59f37
=========================================  ==============  ==============
Setup, func at SS (flow, one corner)       +51.0 ps        +39.5 ps
Hold, every mode at FF (flow, one corner)  +7.9 ps         +8.1 ps
Global route overflow                      1 gcell edge    3 gcell edges
Spare groups, share of the placed logic    116, 3.08%      81, 2.14%
Model comparison failures                  not run         0
Placed netlist against the RTL             EQUIVALENT      EQUIVALENT
=========================================  ==============  ==============

The setup path is the same in both builds, the merge lane's ``take_even``
from an odd FIFO's head. The three overflowing edges carry one track too
many each, on vertical edges at y 146.5 to 147.6 um between x 50.7 and
55.3 um, beside the east pin edge of column A's bank 2 inside the merge
fence; detailed routing clears them. They stay listed
(``release_overflow``).
