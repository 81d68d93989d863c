===========================
Lovebug-RXU Specification
===========================

1. Design
=========

Lovebug-RXU is the subgraph reindex unit of the GNN training accelerator.
It takes a block of up to 512 sampled edges from the sampler, gives every
distinct global node ID of the block a dense local ID, and sends the ID map
and the block's subgraph in CSR form to the feature-gather engine. The die
carries eight of these blocks, one per sampling cluster.

The design is one flat block, ``lovebug_rxu``, in the ASAP7 PDK at 1.2 GHz
(833 ps at SS, 0.63 V, 100 C). It holds twelve ``fakeram_256x64`` SRAM macros and
56,000 standard cells (47,092 after synthesis and 56,307 in the final
database of sign-off run 5, without taps and fillers), and it has
staggered-clock scan. The presort run length ``PRESORT_RUN`` in ``rxu_pkg``
is the one design parameter, and only 4 and 8 are built. It is set to 4, the
value whose first synthesis came nearer the planned 50,000 instances (47,005
cells at 4 against 53,094 at 8).
Ports, stream formats and registers are specified in the Lovebug-RXU
Interface Specification.

2. Function
===========

For a block of n edges with m distinct node IDs, the block computes three
results:

* the ID map, the m distinct global IDs in ascending order, where local ID k
  is the k-th of them,
* the row pointers, m + 1 entries, where ``rowptr[d]`` is the number of edges
  whose destination local ID is below d (so ``rowptr[0]`` is 0 and
  ``rowptr[m]`` is n),
* the column indices, the source local IDs of the n edges sorted by
  destination local ID and then by source local ID.

Every output order is fully determined, so every result can be compared word
for word with the reference model (``model/rxu_model.py``). The model computes
the results through the same presort and merge passes as the hardware and
checks them against a plain sort.

The small block below shows the definitions. Its edges are (30, 1), (10, 1),
(20, 1) and (10, 2), given as (source, destination).

=================  ==================
Result             Value
=================  ==================
ID map             1, 2, 10, 20, 30
Row pointers       0, 3, 4, 4, 4, 4
Column indices     2, 3, 4, 2
=================  ==================

3. Units
========

Each unit is the first module listed beside it with the submodules below
that, and the RTL hierarchy follows the table below.

==================  ===============================  ===============================================
Unit                Modules                          Function
==================  ===============================  ===============================================
Input unit          ``rxu_input``                    Registers the edge stream, splits each beat
                                                     into four endpoint records and tags each with
                                                     its slot
Presorter           ``rxu_presort``,                 Sorts runs of ``PRESORT_RUN`` records with a
                    ``rxu_presort_network``          bitonic network and writes four records a cycle
Merge node          ``rxu_merge``,                   Merges pairs of runs, four records a cycle,
                    ``rxu_merge_reader``,            from one buffer into another
                    ``rxu_merge_fifo``,
                    ``rxu_merge_lane``,
                    ``rxu_merge_cleaner``,
                    ``rxu_merge_skid``
Dedup unit          ``rxu_dedup``,                   Assigns local IDs, sends the ID map and
                    ``rxu_dedup_queue``,             scatters local IDs by slot into buffer C
                    ``rxu_stream_fifo``
CSR emitter         ``rxu_csr``,                     Sends the row pointers, stores the column
                    ``rxu_stream_fifo``              indices in buffer C and then sends them
Sequencer           ``rxu_seq``                      Runs the passes and owns buffer roles,
                                                     addresses, pass counts and command accept
Register port       ``rxu_regs``                     Register port on ``reg_clk`` and its crossings
                                                     to the core
Run buffer          ``rxu_buffer``                   Four banks with the port selection among
                                                     their clients (buffers A, B and C)
Bank                ``rxu_bank``, ``rxu_sram``,      One macro behind ``rxu_sram``, its March BIST
                    ``rxu_mbist``                    engine ``rxu_mbist`` and the port mux
Clock control       ``rxu_clocks``                   Test clock muxes, stagger gates and
                                                     the shift slot counter
Primitives          ``rxu_icg``,                     Clock gate and clock mux from PDK cells (the
                    ``rxu_clock_mux``,               only standard cells instantiated in RTL) and
                    ``rxu_sync``,                    the two synchronizers, which synthesis keeps
                    ``rxu_reset_sync``               whole
==================  ===============================  ===============================================

4. Records and Buffers
======================

4.1 Record Layout
-----------------

A record is one 64-bit word. Records compare as the unsigned number in bits
[42:0], so ties between equal keys break on the payload. A pad record is all
ones in bits [42:0] and sorts after every real record. The fields are listed
below.

==========  ========  ==========================================================
Bits        Field     Content
==========  ========  ==========================================================
[9:0]       payload   ID phase: slot. CSR phase: source local ID
[41:10]     key       ID phase: global node ID. CSR phase: destination local ID
[42]        pad       1 in a pad record
[63:43]     zero      Always 0
==========  ========  ==========================================================

Edge i of a block (counted from 0 in arrival order) has its source in slot 2i
and its destination in slot 2i + 1.

4.2 Buffer Layout
-----------------

Buffers A, B and C are four banks each, one macro of 256 words per bank. The
placement of data in each buffer is given below.

===========================  =====================  ==================
Content                      Bank                   Address
===========================  =====================  ==================
Record r of buffer A or B    r mod 4                r div 4
Local ID of slot s, in C     s[1:0] xor s[3:2]      s div 4
Column word k, in C          k mod 4                k div 4
===========================  =====================  ==================

Every run starts on a multiple of four records, so four consecutive records
always use four different banks. Buffer C holds the local ID in bits [9:0] of
the slot's word. Sources have even slots and destinations odd ones, so a plain
s mod 4 would put all sources on two banks and a node's sorted edges would
write one bank every cycle. The swizzle keeps slots 4k to 4k + 3 on four
different banks, so the CSR presort can read two edges a cycle. Column word k
holds column indices 4k to 4k + 3 as 16-bit fields, entry 4k + q in bits
[16q+15:16q]. The emitter writes them into C after the CSR presort has read
the local IDs.

The PDK's simulation model of the macro ORs each write into the old word.
Every simulation of the project uses the project's own model
(``sim/fakeram_256x64.sv``) with the same pins, a plain overwrite, and read
data unknown after a cycle without ``ce_in`` or with a write.

5. Pass Schedule
================

5.1 Passes
----------

The sequencer runs a block as the sequence of passes below. A pass reads one
buffer and writes another, so the next pass can start only when the last write
of the pass before has landed. Blocks do not overlap, because a block uses all
three buffers.

#. ID presort. The input records are cut into runs of ``PRESORT_RUN``, the
   last run is filled with pad records, and each run is sorted into buffer A.
#. ID merges. Each merge doubles the run length, alternating between A and B.
   The last ID merge feeds the dedup unit, which sends the ID map and writes
   the local IDs into C by slot.
#. CSR presort. The presorter reads C at two edges a cycle and builds one
   record per edge (key destination local ID, payload source local ID).
#. CSR merges, alternating between A and B. The last CSR merge feeds the
   emitter, which sends the row pointers and writes the column words into C.
#. Column stream. The emitter reads the column words from C and sends the
   column indices.

With R runs, a phase has max(1, ceil(log2 R)) merges, where R =
ceil(records / ``PRESORT_RUN``) with 2n records in the ID phase and n in the
CSR phase. Every phase has at least one merge, because only a merge pass
drives the dedup unit and the emitter. A lone run is merged with an empty one.
Each record's compare key carries its pair number above the pad flag, so a
merge pass is one merge of two streams (the even runs and the odd runs of the
source buffer) and pairs follow each other with no idle cycle.

5.2 Cycle Budget
----------------

The rules below give the length of each pass, with W the words of a buffer
(records rounded up to whole runs, divided by 4). Every pass boundary is
budgeted at 10 cycles, the merge pipeline from the first read request to the
first write.

==========================  ===================================================
Pass                        Cycles
==========================  ===================================================
ID presort                  W, with 2n records
ID merge                    W, with 2n records
CSR presort                 max(ceil(n / 2), W), with n records
CSR merge                   W, with n records
Last CSR merge, emitter     max(W, ceil((2n + 1) / 8)) + 4
Column stream               ceil(n / 8)
Each pass boundary          10
==========================  ===================================================

The last CSR merge is budgeted for a block whose 2n endpoints are all
distinct, so its row pointer packet has 2n + 1 entries at eight a beat. The
4 cycles cover the emitter's queue and walk stages behind the merge output.
The reference model prints this schedule with ``python3 model/rxu_model.py
table``. For a block of 512 edges at ``PRESORT_RUN`` = 8 it gives the
following table.

==========================  ===========  =================  ========  ======
Pass                        Reads        Writes             Records   Cycles
==========================  ===========  =================  ========  ======
ID presort                  edge stream  A                     1,024     256
ID merge 1 to 6             A, B         B, A                  1,024   6 x 256
ID merge 7, dedup           A            ID map, C             1,024     256
CSR presort                 C            A                       512     256
CSR merge 1 to 5            A, B         B, A                    512   5 x 128
CSR merge 6, emitter        B            row pointers, C         512     133
Column stream               C            column indices          512      64
Pass boundaries                                                        16 x 10
Total                                                                  3,301
==========================  ===========  =================  ========  ======

At ``PRESORT_RUN`` = 4 each phase needs one more merge, which adds 256 + 128
cycles and two boundaries, so the total is 3,705 cycles. A block is counted
from its first accepted input beat, or from the acceptance of its START where
that beat came before it, to its last accepted output beat, both counted. The
limit is 3,400 cycles at 8 and 3,800 at 4, without scatter bank conflicts (no
merge beat of the dedup pass holds two slots of one bank of C, section 4.2)
and with outputs that are always ready.

5.3 Data-Dependent Stalls
-------------------------

Two passes can take longer than their budget, depending on the data. The model
estimates both, and the case files carry the estimate (section 7.2).

* Scatter stalls. The dedup unit writes up to four local IDs a cycle through a
  4x4 crossbar into four write queues of 16 entries, one per bank of C, and
  each queue writes one entry a cycle. A merge beat is taken only when every
  queue has room for its share. ``SCATTER_STALLS`` counts the cycles in which a
  beat was held back, not the cycles spent emptying the queues at the end.
* Row pointer stalls. The emitter writes at most eight row pointers a cycle,
  one aligned beat. Merge beats wait in a queue of four in front of the
  pointer walk. A beat whose destinations reach past the next window of eight
  takes one more step for each further window, and the trailing row pointers
  after the last destination take one step per beat. On blocks of about
  1,024 nodes the walk adds 13 to 15 cycles.

The model's estimates for the six workload blocks in ``tests/cases`` are
listed below (``python3 model/rxu_model.py table --case FILE``).

=============  ===============================  =====  ======  ========  =======  =====
Block          Content                          Nodes  Dedup   Scatter   Emitter  Total
                                                       pass    stalls    pass
=============  ===============================  =====  ======  ========  =======  =====
workload_0     uniform, 2^32 nodes              1,024  264     0         147      3,323
workload_1     uniform, 2^20 nodes              1,024  280     12        148      3,340
workload_2     uniform, 2^12 nodes              892    269     2         140      3,321
workload_3     32 seeds of 16, 2^32 nodes       544    264     0         132      3,308
workload_4     32 seeds of 16, 2^20 nodes       544    267     0         132      3,311
workload_5     32 seeds of 16, 2^12 nodes       511    264     0         132      3,308
=============  ===============================  =====  ======  ========  =======  =====

At ``PRESORT_RUN`` = 4 the same blocks come to 3,712 to 3,744 cycles. Two
special cases go further. A block whose destinations all lie below its sources
(``dst_below_src``) has 513 trailing row pointers, about 64 beats after the
last merge beat, for 3,379 cycles. A block with four destinations and 512
absent local IDs between them (``sparse_dst``) sends the 128 writes of each
destination to two banks and stalls the merge for one long row pointer walk,
for 3,495 cycles, of which 117 are scatter stalls.

6. Datapath Units
=================

6.1 Input Unit and Presorter
----------------------------

The input unit registers the edge stream with a flop-only input stage and a
skid buffer, so ``edge_in_tready`` comes from a flop. It splits a beat into
four records (the source of edge 2k in slot 4k, its destination in 4k + 1, and
slots 4k + 2 and 4k + 3 for edge 2k + 1), counts the edges and flags a
truncated block. The presorter sorts each run with a bitonic network of
``PRESORT_RUN`` records and writes four records a cycle from address 0, bank i
taking lane i.

6.2 Merge Node
--------------

The merge node follows the FLiMS structure. Each stream (even runs, odd runs)
feeds four lane FIFOs, one per bank. Lane i compares the head of the even
stream's FIFO i with the head of the odd stream's FIFO 3 - i, takes the
smaller and pops that FIFO. A two-stage bitonic half-cleaner then orders the
four chosen records, lane 0 smallest. This select loop is the design's
critical loop. Each FIFO keeps its first three entries in registers and the
compares that the next cycle can need are made a cycle ahead, so the loop
itself only selects among registered compare results and head entries. The
refill path from bank read request to FIFO entry is fixed at 4 cycles. Stalls
from the consumer reach the select loop only through a registered almost-full
flag from the skid FIFO after the half-cleaner.

The compare key is {pair number, record[42:0]}, where the pair number is the
record's source address shifted right by ``run_log`` - 1. The end of a stream
is a sentinel above every pair.

6.3 Dedup Unit
--------------

The dedup unit marks the first occurrence of each key (a key that differs from
the previous real record's), prefix-sums the marks into local IDs, packs the
ID map into its output FIFO, and scatters (slot, local ID) pairs into the
write queues of buffer C. It reports the node count m and the scatter stall
count.

6.4 CSR Emitter
---------------

The emitter takes the last CSR merge's output and walks the row pointers one
window of eight a cycle. Pointer d is final once a record with a destination
at or above d has arrived, or at the end of the pass. The trailing pointers
after the last destination are generated from the node count and not stored.
The emitter also packs the source local IDs into column words in C. When the
row pointer packet has been sent, it reads C and sends the column indices.

7. Verification Data
====================

7.1 Reference Model
-------------------

The reference model is ``model/rxu_model.py`` (Python 3.11, standard library
only). Its self-test runs with ``python3 -m unittest discover -s model``. The
commands below are provided.

==========================================  ===================================================
Command                                     Result
==========================================  ===================================================
``rxu_model.py table [--edges N]``          Pass schedule for a block of N edges
``rxu_model.py table --case FILE``          Schedule, estimate and stalls of one case block
``rxu_model.py cases --out tests/cases``    Writes every case file and ``index.txt``
``rxu_model.py check FILE...``              Compares case files with the model, exit 1 on any
                                            difference
==========================================  ===================================================

``--presort-run 4`` or ``8`` overrides the value that the model reads from
``rtl/rxu_pkg.sv``.

The class ``Status`` models the sticky status bits DONE, REFUSED and
TRUNCATED, one core cycle a step, and has a self-test of its own.

7.2 Case Files
--------------

Each case file holds one 64-bit word per line in hexadecimal, after a first
comment line that names its generator and seed. The testbench reads it with
``$readmemh``. The words are, in order:

* n, the edge count,
* n edges as {destination ID, source ID},
* m, the node count,
* the m IDs of the ID map,
* the m + 1 row pointers,
* the n column indices,
* the model's cycle estimate for the block (schedule with modelled stalls),
* the number of ID merges and the number of CSR merges.

A file holds at most 3,078 words. ``tests/cases/index.txt`` lists the cases.
The cases cover every block size that changes a merge count (1 to 9, 12, 16,
17, 33, 48, 64, 65, 129, 200, 256, 257, 511 and 512 edges), each with IDs from
a small pool and from the full 32-bit range, and the special blocks listed
below.

==================  ==========================================================
Case                Content
==================  ==========================================================
equal_ids_0512      512 edges on a single ID
distinct_1024       512 edges with 1,024 distinct endpoints
fanout_32x16        32 sources with 16 distinct destinations each
range_ends          IDs 0 and 0xFFFFFFFF at both ends of an edge
self_loops          128 edges, every second one a self loop
duplicate_edges     16 distinct edges, each repeated 16 times
dst_below_src       Every destination ID below every source ID
sparse_dst          Four destinations with 512 absent IDs between them
workload_0 to 5     512-edge blocks, three uniform and three seed-fanout
==================  ==========================================================

8. Clocks, Resets and Modes
===========================

8.1 Clocks
----------

The block has three clock inputs. The four shift clocks are made by the
stagger gates.

============================  =====================================  ==========  ==============
Clock                         Source                                 Period      Modes
============================  =====================================  ==========  ==============
``core_clk``                  Port                                   0.833 ns    func, mbist
``reg_clk``                   Port, asynchronous to ``core_clk``     5.0 ns      func, mbist
``test_clk``                  Port, asynchronous to both             2.5 ns      shift, capture
``shift_clk0`` to ``3``       Stagger gates, from ``test_clk``       10 ns       shift
============================  =====================================  ==========  ==============

Shift clock g rises g test periods after ``shift_clk0``. Setup uncertainty
is 30 ps and hold uncertainty 10 ps on every clock.

8.2 Modes
---------

Each mode has its own SDC in ``constraints/``, which holds the mode pins by
case analysis. The modes are set as follows.

=========  =============  ===========  ========  ====================================
Mode       ``test_mode``  ``scan_en``  BIST      Timed clocks
=========  =============  ===========  ========  ====================================
func       0              0            idle      ``core_clk``, ``reg_clk``
mbist      0              0            running   ``core_clk``, ``reg_clk``
shift      1              1            off       ``test_clk``, ``shift_clk0`` to ``3``
capture    1              0            off       ``test_clk``
=========  =============  ===========  ========  ====================================

8.3 Clock Structure
-------------------

In the test modes the clock muxes (``rxu_clock_mux``) put ``test_clk`` on both
the core tree and the register tree. Each tree starts at its mux, then one
stagger gate per group and branch, then the leaf clock gates that synthesis
infers, then the flops.

The core tree has two branches. The always-on branch clocks the input
handshake, the sequencer, the core side of the register port, the crossing
logic and each bank's local reset flop. The datapath branch's four stagger
gates are enabled while a block is in flight and not waiting on its input,
BIST runs or the core reset is asserted (section 16.5, which folded release
1.x's datapath root gate into them). An idle block, or one that waits on the
sampler, therefore clocks only the always-on branch. The gates
stay open during reset because the datapath registers reset synchronously
and need clock edges.

The stagger groups are four horizontal bands of the core, each a quarter of
its height (56.295 um), group 0 at the south edge. The enable of stagger
gate g is !(``test_mode`` & ``scan_en``) | (slot == g) on the always-on and
register branches and, on the datapath branch, the enable of section 16.5,
so in shift group g is clocked in slot g of every four test periods, and in
capture and the functional modes every always-on and register stagger gate
is open. In RTL group 0's gate clocks
the whole branch, except the macro clock gates. Bank k of each buffer lies
in band k, so its macro gate is clocked from datapath stagger gate k in the
RTL. The flow hangs each other leaf gate or flop on the stagger gate of the
band it is placed in, after global placement, and clones a leaf gate whose
flops span two bands. A lockup latch takes the stagger gate's clock of its
launching flop, never a leaf gate's. Equivalence is therefore checked with
``test_mode`` and ``scan_en`` held at 0.

The slot counter is 2 bits on the raw ``test_clk``. It is not scanned, it is
cleared by the core reset, and it is held at slot 0 while ``scan_en`` is low,
so every load and unload starts in slot 0 whatever the number of capture
pulses. Each macro's clock is gated by its bank's access enable. The flow
sizes the stagger gates to ``ICGx4`` and the bank gates to
``ICGx8DC``, and hangs each bank gate three buffers higher in its branch
than the tree builder put it, so the macro is clocked ahead of the flops
that drive its inputs.

Synthesis infers one leaf gate for about six flops, so an enable of many
registers gets several gates in one band. Before the tree is built the flow
merges the leaf gates that share an enable, a scan enable source and a
stagger gate into gates of at most 24 flops, one sink cluster, placed at
the centre of their flops. This leaves 1,015 of the 2,455 gates, each of
whose clock pins loads the part of the tree that runs in every cycle. The
tree is built from ``BUFx4f`` to ``BUFx16f`` with no root buffer, because
the tree builder would put one at the head of every gated net as well. The
eight core stagger gates hang on the core mux's tree, and each clock port
has a buffer of its own. The clock nets between tree cells
are routed on M6 and M7.

The clock slew limit is 60 ps at every pin of every clock tree (buffer,
gate and mux inputs and outputs, and the flop, latch and macro clock pins)
in every mode and at every corner. The constraints set it with
``set_max_transition -clock_path``, and ``make clock-slew`` measures it on
the final database. The sign-off's own limit of 60 ps covers the register
clock pins at TT alone. The tree is built to 55 ps at SS on placement
estimates at every tree input pin, which leaves 5 ps for routing. The
bank gates' outputs come closest, at 55.6 ps at SS in sign-off run 8
(release 1.2), because an ``ICGx8DC``, the kit's largest clock gate, drives
each SRAM clock pin directly.

8.4 Resets
----------

``core_rst_n`` and ``reg_rst_n`` are active-low asynchronous inputs. Each is
synchronized by ``rxu_reset_sync`` (asynchronous assert, synchronous release,
two flops) into an active-high synchronous reset for its domain. Only control
registers have a reset, because ASAP7 scan flops have no reset pin. In the
test modes the reset ports drive the synchronized resets directly.

Register commands cross to the core by a toggle handshake through
``rxu_sync``, and status returns the same way. Each domain sees the other
domain's reset only through ``rxu_sync``, and a received toggle passes two
more flops than the reset indication, so the reset always arrives first. A
received command is registered before the sequencer uses it. The behaviour
at the ports during and after each reset is specified in the Lovebug-RXU
Interface Specification, section 9.

ABORTED lives on the register side but is decided by the core. The first
core edge of a core reset sets a core flag (``abandoned_q``) from the
sequencer's busy and BIST busy, which still show the work at that edge, and
the flag holds until the reset ends. The register side reads it through an
``rxu_sync`` while it sees the core in reset and then sets ABORTED. A core
reset that the register side first sees while its own reset is asserted
overlapped that reset, so its flag is ignored (``overlap_q``) until it ends,
and ABORTED reads 0 after both, whichever ends first.

9. Memories and BIST
====================

The twelve banks are ``fakeram_256x64`` macros, 16.72 by 42 um, with all pins
on the west edge on M4 and M1 to M4 blocked. The PDK gives a typical Liberty
view only, so the macro's delays carry a 10% derate, twice the OCV of the
cells. Figures that rest on this view are estimates.

A request to a bank in cycle c is registered at the end of c, the macro is
clocked at the end of c + 1 and its output is registered at the end of c + 2,
so read data is valid in cycle c + 3 and enters a lane FIFO at the end of it.
A write in cycle c lands at the end of c + 1.

Each ``rxu_mbist`` runs March C- with a solid (0) and a checkerboard
background, 10 operations a word for each background, which is 5,120 cycles
with all twelve banks in parallel. A fail-inject bit inverts the expected data
of one bank, so the testbench can see a failing result.

10. Floorplan
=============

The die is 154.386 um wide and 229.5 um tall, and the core is 150.066 by
225.18 um, 2.16 um inside each die edge (section 12.1). The long edges face
west and east, and the data flows from west to east. Coordinates below are
in um from the die's lower-left corner.

Three macro columns hold buffers A, B and C, in that order from the west,
with bank k of each buffer centred in band k (section 8.3). Column A is
mirrored so that its pins face east, and columns B and C face west, so
columns A and B both face the merge channel between them and column C faces
the channel that holds the dedup unit, the scatter crossbar and the CSR
emitter. The columns are placed as follows.

=======  ==========  ============  ===========  ========================
Column   Buffer      West edge x   Orientation  Pin edge faces
=======  ==========  ============  ===========  ========================
A        A           23.76         FN           east, merge channel
B        B           66.96         N            west, merge channel
C        C           112.32        N            west, dedup channel
=======  ==========  ============  ===========  ========================

The macros of banks 0 to 3 have their lower edges at y 8.64, 64.8, 120.96
and 177.12. Every macro origin lies on the 2.16 um grid, the common multiple
of the row height (0.27 um) and the M4 track pitch (0.048 um), so the macro
pins land on tracks. The channel widths follow the area of the units that
sit in them, and the columns snap west onto that grid, so the east strip
takes what is left. The strips and channels are listed
below.

====================  ===========  ======================================
Strip or channel      Width (um)   Content
====================  ===========  ======================================
West strip            21.60        Input unit and presorter
Merge channel         26.48        Merge node and sequencer
Dedup channel         28.64        Dedup unit and CSR emitter
East strip            23.19        Output FIFOs
====================  ===========  ======================================

Every channel is at least 20 um wide, so a row piece beside a macro keeps the
14 um it needs for a tap cell plus both 2 um halos. The output FIFOs are
reached over column C on M5 to M7 and through the gaps between its macros.
The register port, the sequencer with its BIST control, and the clock
control lie by the south edge, next to their pins.

The merge select loop (the lane selects and every register in their fan-in,
3,493 cells in sign-off run 5) is fenced during global placement into an
exclusive region of the merge channel in two halves, each 27 um tall, one
below and one above the gap between banks 1 and 2 of columns A and B. Those
bank gaps carry most wires between the west and east halves of the core,
because over the macros only M6 runs across, so the corridor between the
halves is kept at 30% density during global placement. Between the fence and
the 2 um halo in front of the pin edges of columns A and B a 3 um strip is
left under a soft blockage, so the pin wires do not meet the loop's own
wiring. The fence and the strips are dropped before the clock tree, since
tree and repair buffers join no region. The select loop is budgeted
with 50 um of wire.

Signal pins lie on M4 on the west and east edges and on M5 on the south
edge. Signals route on M2 to M7, and M8 and M9 carry the supplies.

The die carries the block eight times, so a late fix must be possible in the
metal and via layers alone. Groups of spare cells are therefore placed over
the standard-cell area, and every placement site lies within 25 um
(Manhattan) of a spare of each kind. The groups stand on a diamond lattice
20 um apart, and more closely beside the register port, the status
registers and the sequencer, where fixes are likeliest. They keep out of
the macro halos, of the strips in front of the pin edges of columns A and B,
and of the gap between banks 1 and 2 of those columns, the crowded channel
of the route record. The merge fence holds a few, since the sites of its
halves are out of reach from outside it. The groups are drawn in the
floorplan picture of the integration notes.

Each group holds the cells below. The kit has no 2:1 mux, so an ``AO22x1``
with one of the group's inverters on the select serves as one.

===========  ======================  =====  ===========================================
Kind         Cell                    Count  Use in a fix
===========  ======================  =====  ===========================================
``flop``     ``DFFHQNx1``            3      A status or control bit, without scan
``ao22``     ``AO22x1``              2      2:1 mux, or two-term sum of products
``aoi21``    ``AOI21x1``             2      Set and clear terms of a register's next state
``oai21``    ``OAI21x1``             2      Enable and hold terms
``nand2``    ``NAND2x1``             3      Two-input logic
``nor2``     ``NOR2x1``              3      Two-input logic
``inv``      ``INVx2``               3      Polarity, and the select of a mux
``buf``      ``BUFx4f``              1      Drive of a longer or wider net
``hold``     ``HB1xp67``             2      Hold delay on a short path made by a fix
``tiehi``    ``TIEHIx1``             1      Constant 1 for a fix
``tielo``    ``TIELOx1``             1      Ties every other input of the group
===========  ======================  =====  ===========================================

Every instance and net of the spares is named ``spare_g<group>_<kind>`` or
``spare_g<group>_<kind>_<index>``, and the tie net ``spare_g<group>_low``,
and each script finds them by the prefix ``spare_``. Every input of a group
is tied to its own tie-low cell, and every output is left open. The spare
flops have their clock pin tied low, so they are on no clock tree, and they
are no scan flops and join no chain.

The spares are inserted by their own flow stage, after scan stitching and
ahead of design repair and detailed placement. The chains are cut from the
scan flops by location after the first global placement, so no chain,
stagger group or leaf gate can take a spare flop, and the groups are in
place before the logic is legalized around them. The groups are fixed
(FIRM) from then on, so legalization, repair, the tree builder and fill
leave them where and as they are. Every spare but the flops is
``dont_touch``, as is each tie net. The flops are left free, because the
tree builder stops on a ``dont_touch`` flop.

11. Power
=========

The supplies use M8 and M9 straps fed from bumps. The M1 and M2 rails reach
vertical M5 straps through via stacks, and the M5 straps reach the
horizontal M8 straps through cut arrays of at most eight rows. M8 carries
pairs of 1.6 um straps every 5.2 um over the whole core. M9 carries narrow
vertical straps, VDD and VSS 0.08 um apart, so each net covers 43% of the
layer. M8 and M9 are joined by full via arrays at each crossing. No rail
stacks straight to M9, because its narrow straps of both nets leave no gap
for a stack, and no placement row is given up to the grid.

The macros' M4 supply bars take M5 straps of their own at the core's pitch,
joined to the bars by V4 cuts and to M8 like the core's straps. The core's
M5 straps stop 1.8 um from a macro. The table below gives the layers of the
grid.

===========  ==========  =========  =========  ==========  ==============================
Layer        Direction   Width      Spacing    Pair pitch  Connection
===========  ==========  =========  =========  ==========  ==============================
M1, M2       horizontal  0.018 um   --         0.54 um     via stacks up to M5
M5, core     vertical    0.12 um    1.68 um    3.6 um      cut arrays up to M8
M5, macros   vertical    0.12 um    1.68 um    3.6 um      V4 cuts to the macros' M4
                                                           bars, cut arrays up to M8
M8           horizontal  1.6 um     1.0 um     5.2 um      via arrays to M9 at every
                                                           crossing
M9           vertical    0.48 um    0.08 um    1.12 um     bumps
===========  ==========  =========  =========  ==========  ==============================

The bumps form one array at a 50 um pitch over the block, with VDD and VSS
alternating along each row and column, so a supply's nearest bumps are 70.7
um apart. The first VDD bump lies 25 um from the core's lower-left corner in
x and y. Over the core this gives three columns and five rows, 15 bumps, of
which eight are VDD and seven VSS. The top row lies 0.18 um inside the
core's north edge, so only the southern half of its pads lies over the
block. The bumps are the sources for static IR analysis, each a set of
points 2 um apart on the M9 straps of its net under a 16 um pad. A grid with
M8 only between the macro rows read about 40 mV at 1.25 times full load,
because current from the sparse bumps could not spread across the core on
M9 alone.

Full load is a merge pass, in which two buffers read and write every cycle.
Each macro accessed every cycle is taken at 2.5 mW. The Liberty view of the
macro gives about 3 mW, above that figure, so no macro power is added. The
shift workload is a gate-level shift through every chain with a sequence of
patterns from a linear code of preset minimum distance, each pattern followed
by its bitwise inverse. Each group's power is averaged over its own 2.5 ns
window.

12. Sizes and Margins
=====================

12.1 Core Outline
-----------------

The outline was computed by the flow from the synthesized netlist of
sign-off runs 3 and 4, the first built from the frozen RTL, and has been
fixed since. Every flop that becomes a scan flop is counted at the area of
its scan flop, and the tap and end cells are estimated from the row count
and the macro rows. The area figures are listed below.

===============================================  ===============
Item                                             Area
===============================================  ===============
Standard cells, flops as scan flops              9,300.2 um2
Macros, 12 x 16.72 x 42 um                       8,426.9 um2
Tap and end cells, 6,012 estimated               175.3 um2
Cells, macros and taps                           17,902.4 um2
Core at 53% utilization                          33,778 um2
===============================================  ===============

At an aspect ratio of 1.5 the core is sqrt(33,778 / 1.5) = 150.06 um wide.
The width is snapped to the site width (0.054 um) and the height, 1.5 times
the width, to the row height (0.27 um), which gives 150.066 by 225.18 um
(2,779 sites by 834 rows, 33,791.9 um2) at 53.0% starting utilization. The
die adds 2.16 um on each side and is 154.386 by 229.5 um. The long edges
face west and east.

A later netlist or an ECO does not move the outline. The flow reports the
starting utilization of each netlist against the fixed core, 52.98% with
6,037 tap and end cells estimated for the netlist of sign-off run 5. The
placed design holds 6,252 taps, and the final database of sign-off run 5 is
56.4% utilized by standard cells, taps and macros, after the tree, the
repair buffers, the lockup latches and the clock gate clones.

12.2 Lane FIFO Depth
--------------------

A lane FIFO requests a read while its entries plus the reads in flight are below
its depth. At one pop a cycle, four entries cover the 4-cycle refill. Bank i
feeds both stream FIFOs i, which sit in lanes i and 3 - i, and the select loop
can pop both in one cycle while the bank returns one record a cycle. During
such a burst each FIFO is refilled every second cycle and falls behind by half
a record a cycle. Four more entries carry it through eight cycles of that
burst before its lane waits. The depth is 8, three entries of it in head
registers.

12.3 Skid FIFO Depth
--------------------

The skid FIFO holds 6 beats. The select loop counts the beats in flight from
the loop to the consumer (the two half-cleaner stages and the skid FIFO) and
raises a registered almost-full flag at five. The flag is one cycle old when
the loop sees it, so one more beat can be issued after the count reaches
five, and six entries hold every beat issued after the consumer stops.

12.4 Scatter Write Queue Depth
------------------------------

Every group of 16 slots spreads evenly over the four banks of C, so a block
writes each bank the same number of times and the queues only absorb the
order in which sorted keys visit the banks. The model's scatter stall cycles
on the six workload blocks are listed below for four queue depths.

=====  ============================  ==========================
Depth  Scatter stalls, per block     Longest dedup pass
=====  ============================  ==========================
4      23 to 70                      328
8      5 to 30                       291
16     0 to 12                       280
32     0                             269
=====  ============================  ==========================

The depth is 16. At 16 the dedup pass stays within 24 cycles of its 256-cycle
budget, while halving the depth more than doubles the stalls.

12.5 Emitter Queue Depth
------------------------

The emitter holds four merge beats in front of its pointer walk. Its
``merge_ready`` is registered and does not count the same cycle's pop, so the
model needs at least three entries to pass one beat a cycle (two entries
take 194 cycles for the 128 beats of a full block). A queue deeper than four
does not shorten the row pointer stalls, which the walk sets.

12.6 IR Drop Budget
-------------------

The limit is 3% of the supply on each rail at 1.25 times full-load power.
Static drop is linear in current, so the run at full-load power is held to
3% / 1.25 = 2.4%, which is 16.8 mV of the 0.7 V supply. The worst shift window
is held to 3%.

12.7 Port Budgets
-----------------

Each edge's budget is the external share of the clock period. The port
delays are set against the register clock pin nearest the mean clock
arrival of the block's registers, so the external share starts at the
block's mean insertion delay. What remains, after the clock uncertainty and
the 5% OCV derate on the internal path, is given to the logic inside the
block, as derived below.

================================  ========  ==========  ==========  =================
Ports and clock                   Period    External    Remaining   Internal path
                                                        after 30    after 5% OCV
                                                        ps
================================  ========  ==========  ==========  =================
West, ``core_clk``                833 ps    360 ps      443 ps      422 ps
East, ``core_clk``                833 ps    450 ps      353 ps      336 ps
South, ``reg_clk``                5,000 ps  2,250 ps    2,720 ps    2,590 ps
Scan ports, ``core_clk``          833 ps    375 ps      428 ps      408 ps
Every port, ``test_clk``          2,500 ps  1,125 ps    1,345 ps    1,281 ps
Scan ports, ``shift_clk`` g       10 ns     4,500 ps    5,470 ps    5,210 ps
================================  ========  ==========  ==========  =================

The budget applies in both directions on each edge. The scan ports carry
the south share of the core period in func and mbist, the ``test_clk``
budget in capture, and the shift clock budget in shift, where a scan input
is timed against the shift clock of group 3, where every chain starts, and
a scan output against ``shift_clk0``, where every chain ends. In shift the
other ports carry the ``test_clk`` budget. The reset inputs are bounded to
one core period with no hold check in func and mbist.

Every output is driven by a flop through at most three inverters and
buffers, because the kit's flops have a QN output only. From release 2.0
each east output also passes one 2:1 multiplexer between the two output
registers of its stream, whose select copy drives at most 16 bits. A scan output is driven through one buffer from the last
flop's QN. The internal path of an output is therefore the flop's
clock-to-output delay with its inverters, buffers and wire, plus the
launching flop's clock offset from the mean arrival.

Every data input is captured straight into flops through wire and buffers,
except the inputs listed below, which reach logic in front of registers.

=====================  ======================================  ===========================================
Input                  Logic after the pin                     Registers reached through it
=====================  ======================================  ===========================================
``idmap_out_tready``   Port buffer, the handshake (tready and  The ten select copies and the two valid
                       the selected valid) and the enables     flops of ``u_dedup.u_idmap_fifo``'s output
                       of the select and valid flops           register pair
``csr_out_tready``     As ``idmap_out_tready``                 The ten select copies and the two valid
                                                               flops of ``u_csr.u_output_fifo``'s output
                                                               register pair
``core_rst_n``         Port buffer, the test-mode reset        Synchronous reset of the core domain's
                       bypass of ``u_core_reset_sync``         control registers, live in shift and
                                                               capture only
``reg_rst_n``          Port buffer, the test-mode reset        Synchronous reset of the register domain's
                       bypass of ``u_reg_reset_sync``          control registers, live in shift and
                                                               capture only
``test_mode``          Clock muxes, reset bypasses, shift      Static, held by case analysis in every mode
                       enable
``scan_en``            Shift enable, stagger gate enables,     Static in every mode, timed against the
                       slot counter                            ``test_clk`` gap around its changes
=====================  ======================================  ===========================================

Each ready input also reaches two flops with no logic in front, the ready
copy of its output FIFO and the sequencer's cycle count. Each reset input
also reaches the asynchronous set pins of its two synchronizer flops, and
``scan_en`` reaches the SE pins of the scan flops and the leaf clock gates
through its buffer tree.

A path through logic has as internal budget the clock period less the
external share, the 30 ps setup uncertainty and the capture flop's setup
time. A reset path has the 833 ps bound less the setup time. The worst
endpoint of each such input in func at SS is listed below, from a timing
session on the final database of the run that the table names, with the
flow's own extraction (``make port-tables``).

.. Generated by scripts/port_tables.py from sign-off run 12: begin logic_inputs_specification

====================  ==================================  =======  ===============  =========
Input                 Worst endpoint                      Setup    Internal budget  Slack
====================  ==================================  =======  ===============  =========
``csr_out_tready``    ``u_csr.u_output_fifo.select[3]``   12.7 ps  340.3 ps         +56.1 ps
``idmap_out_tready``  ``u_dedup.u_idmap_fifo.select[3]``  12.8 ps  340.2 ps         +57.9 ps
``core_rst_n``        ``u_merge.u_skid.ring_count[2]``    35.4 ps  797.6 ps         +157.7 ps
``reg_rst_n``         ``u_regs.copy_q[6]``                18.6 ps  814.4 ps         +165.3 ps
====================  ==================================  =======  ===============  =========

.. end logic_inputs_specification

The budget of a ready path counts from the mean clock arrival that its port
delay refers to. In release 1.x each ready path passed the load enable
gates and a fan-out tree to the 146 or 147 bits' load muxes. From release
2.0 it passes the handshake gate and the enables of twelve flops, so it is
two to six cells deep. In shift and capture both ready
paths keep more than 970 ps of slack against the ``test_clk`` budget
(sign-off run 5).

12.8 Spare Cells
----------------

A lattice point covers the diamond of Manhattan radius r around it. Rows of
points r apart, with the points 2r apart in a row and every other row
offset by r, tile the plane with such diamonds, so every site lies within r
of a point. At r = 20 um, 5 um of the 25 um reach is left for the spread of
a group's cells about its centre (about 3 um) and for lattice points moved
off the macros and keep-outs. The flow then samples every fourth row every
2 um and closes what the lattice leaves beyond 22 um (the reach less the
spread), one group at a time, each placed where it closes the most sample
points. Every register-port, status and sequencer flop (``u_regs``,
``u_seq``) also gets a group within 12 um. From release 2.0 the stage then
drops each group that reaches no sample point (every other row, every
1 um) and no fix-area flop that another kept group does not reach, one
group at a time.

The mix follows the design's own cells and what a fix of control and status
logic takes. Synthesis maps most logic to complex AND-OR gates (4,051
``AO32`` and 2,195 ``OA332`` of 58,259 placed cells), which a fix made by
hand does not need. Two-input gates, inverters and the AOI21 and OAI21
forms build any next-state term in two or three levels. Such a fix, a
status bit that a command also clears for example, takes one register and
three to six gates, and flops are 58% of the design's area. A group of
three flops, 15 gates, three buffers and two tie cells covers one such fix
and part of a second.

In sign-off run 8 (release 1.2) the stage placed 97 groups (50 on the
lattice, 16 by the fix areas and 31 closing holes) of 23 cells each, 2,231
cells and 254.6 um2, which is 2.64% of the 9,640.8 um2 of logic at that
stage, inside the 1% to 3% aimed for. The outline is unchanged.

13. Targets
===========

The block must meet the targets below in the final database.

===============================  ==============================================
Target                           Value
===============================  ==============================================
Setup and hold                   Met in all four modes at SS with 5% OCV, hold
                                 also at FF
SLVT share                       At most 35% of standard-cell instances
Static IR drop                   At most 3% per rail at 1.25 times full load,
                                 and at most 3% in the worst shift window
Idle power                       Standard-cell power at most 15% of full load
Clock gating                     At least 95% of flops behind a gate with a
                                 functional enable
Scan                             16 chains within 5% of each other in length, a
                                 lockup latch at every crossing between groups
Block cycles                     At most 3,400 at ``PRESORT_RUN`` = 8 and 3,800
                                 at 4, without scatter bank conflicts
                                 (section 5.2)
Outline                          1.5:1, 53% starting utilization
===============================  ==============================================

The always-on and register stagger gates and the clock muxes do not count as
clock gates; from release 2.0 the datapath stagger gates, which carry the
datapath enable, do (section 16.5). Scan chains are cut
from one sequence of all scan flops ordered group 3, 2, 1, 0, so every
crossing goes from a later slot to an earlier one. The lockup latch is a
``DLLx1`` on the launching group's clock. In sign-off run 5 the 15,773 scan
flops form 13 chains of 986 flops and three of 985, each with three lockup
latches.

14. RTL Freeze
==============

The RTL was frozen at commit ``4d9a239``, the last change called for by the
first full sign-off runs. Coverage at the freeze is given in the README with
the run that measured it. After the freeze, a change to ``rtl/`` needs a
reason from a sign-off report, a review or a failing test, and its commit
names that reason.

15. Release 1.2.1
=================

15.1 Change
-----------

From release 1.2.1 an accepted START clears DONE and TRUNCATED in the core
cycle in which it is accepted (Lovebug-RXU Interface Specification, sections
5.2, 6 and 7). In ``rxu_seq`` the hold terms of ``done_q`` and
``truncated_q`` gain ``!start_accepted``. ``start_accepted`` needs
``in_flight_q`` at 0, while the block's end (``state_q == FINISH``) and a
truncation need it at 1: ``state_q`` leaves IDLE only with
``start_accepted``, which sets ``in_flight_q``, and both return together on
FINISH and on reset. So no event meets an accepted START, and the order of
clear and set in the two registers is as before.

15.2 Method
-----------

Release 1.2.1 is a metal-only ECO of release 1.2's final database, as a fix
is made once the base layers are taped out. Its files stay in the tree as
they were at commit ``151e0ce``, where they run (``make finish eco``, then
``make eco121``). At later commits nothing builds or checks them. At
``151e0ce`` the RTL, the scripts and the database of release 1.2 stay as
they are, so ``make`` rebuilds release 1.2, and the change lives in
``eco/``:

==============================  ================================================
File                            Patch
==============================  ================================================
``eco/rxu_seq.patch``           The RTL change of section 15.1
``eco/rxu_model.patch``         The status model of the reference model and its
                                self-test (section 7.1)
``eco/lovebug_rxu_tb.patch``    The testbench: START alone checks DONE and
                                TRUNCATED at 0, and a twelfth run,
                                ``+test=status`` (``patches/status_tb.patch``
                                at later commits)
==============================  ================================================

``make eco121`` applies them to copies in ``build/eco121/src``, synthesizes
the patched RTL as the reference netlist for equivalence, and runs the ECO
stage ``flow/eco_status.tcl`` on release 1.2's final database. The stage
finds the status logic by structure (``done_q``'s next state is one AO32
whose A3 is ``command_clear_q``'s QN, ``truncated_q``'s a NOR2 of an OA33
whose A1 is the inverted QN), maps the new term onto spare cells,

::

  busy  = NAND2(in_flight_q/QN, bist_running_q/QN)
  clear = OAI21(A1 = command_start_q/QN, A2 = busy, B = command_clear_q/QN)
  keep  = INV(clear)        AO32/A3 <- keep, OA33/A1 <- clear

and routes only the nets that it touches, on M2 to M4, while every other
net keeps its wires. The spares are found by a query (the group nearest the
six cells that the change joins with a free cell of each kind) and named in
the script, which stops if the query answers otherwise. No cell is added,
removed, moved or resized, and the power grid is unchanged.
``scripts/gds_layers.py`` measures which layers of the GDS differ from
release 1.2's. Its own configuration, ``signoff/lovebug_rxu_eco121.toml``,
has the same limits and a ``[frozen]`` table whose start is release 1.2's
final DEF. The figures are in the run record of release 1.2.1.


16. Release 2.0, the 1.2 GHz Grade
==================================

16.1 Grade
----------

Release 2.0 is the block at 1.2 GHz for the next die, whose memory fabric
runs HBM3E at 9.6 Gb/s, so its clock (one eighth of the pin rate) has a
period of 833 ps. The die keeps the eight slots of release 1.2.1, so
release 2.0 keeps its outline, pins and pin order, macro places, power grid,
scan interface and function, release 1.2.1's status change included. A part
that meets 1.2 GHz also serves the 1.1 GHz fabric, so release 2.0 replaces
the 1.x releases, which are rebuilt from their own commits.

Only ``core_clk`` changes. The register port (200 MHz), the test clock
(400 MHz) and the four shift clocks (100 MHz) keep their periods, and the
uncertainties, the 5% OCV derate and the corners are as before. The period
is set once, in ``constraints/grade.tcl``, which every mode's constraints,
the budget scripts and the power scripts read.

16.2 Port Budgets
-----------------

The neighbours do not move, so the west and east edges keep their external
delays in absolute time, and the south edge keeps 45% of each clock's
period. The budgets at 833 ps follow from the rules of section 12.7 and are
given in its table. The west and east edges each lose 76 ps of the time left
after the uncertainty, and the east internal path falls from 409 to 336 ps.
A ready input that reached the load enables of its stream's whole output
register would take about -23 ps at 833 ps, so each ready input drives only
the select and valid flops of its stream's output register pair (sections
12.7 and 16.3). The reset inputs are bounded to one core period, 833 ps, in
func and mbist.

16.3 RTL Changes
----------------

Release 1.2.1's RTL was synthesized at 833 ps and placed on release 1.2's
floorplan before any change, and its setup endpoints were listed by class
at placement and at global route (the Lovebug-RXU Release 2.0 Timing
Closure run record). The changes below answer those classes and the port
paths of section 16.2. Each keeps the AXI4-Stream rules at every port, and
none adds a cycle inside a loop.

Output register pair. Each output stream (``rxu_stream_fifo``) has two
output registers, each with a valid flop. A fill flop names the register
that takes the next FIFO entry, and a select flop names the register that
the port presents. The register named by fill is loaded while it is empty
and the FIFO holds an entry, one load a cycle, and fill then toggles. A
register's valid is set by its load and cleared by the handshake on it
(``tready`` and ``tvalid`` while it is selected), and select toggles on each
handshake. The FIFO pops on a load, which registered state alone decides.
Fill, select, both valid flops and the ``tlast`` and ``tuser`` bits of both
registers are reset. The stream counts as drained when the FIFO and both
registers are empty. The ready input drives only the select and valid
flops, and the select flop is replicated once for each 16 bits of the
stream, so no copy drives more than 17 multiplexer selects. An output then
passes one 2:1 multiplexer behind its register, and its internal path is the
select copy's clock-to-output delay, its fan-out and the multiplexer, within
the 336 ps of the east edge.

Local BIST reset. Each bank's March engine resets from a flop that
registers the core reset on the always-on clock, so that the engine sees a
reset that has ended even when the datapath gate closes in the cycle after
the reset. The reset input then ends at twelve such flops instead of the
engines' counters. The other endpoints of the reset input are listed from
the routed report, and an endpoint class within 3% of the 833 ps bound gets
a registered copy in the same way. A core reset lasts at least 120 cycles,
so the one cycle of delay is covered.

March engine drain. The engine's last-address compare is made one cycle
ahead into a flag, so the element and drain counters no longer wait on an
8-bit compare of the address register.

Merge select loop. The compares for the next cycle no longer wait on the
sequencer's source select, which comes from the always-on branch across
the core, nor on the readers' tag compares. Each is taken from a flop in the
merge unit that is loaded one cycle ahead, so the loop keeps one decision a
cycle.

Scatter stage. All lane fields of a scatter beat (valid, bank hit, rank,
address and local ID) and each queue's count of hits are registered in
front of the four write queues. A queue writes its entries and counts its
arrivals from the staged copy, and the staged valid holds the dedup unit
busy, so the pass does not end before its last write is queued. An
admitted beat reaches its queues one cycle later, so the admission gives
back min(q, 5) entries of a queue holding q instead of min(q, 4). Each
queue registers that give-back and its own draining flag from its next
occupancy, and the share of the beat admitted last is added to the
committed count a cycle later from a register of its own, so the admission
sum no longer waits on the queues' adders.

Datapath root gate fold. The datapath root gate is removed and its enable
is folded into the four datapath stagger gates (section 16.5).

Status change. Release 1.2.1's change to ``rxu_seq`` (section 15.1) is
part of the RTL.

16.4 Cycle Budget
-----------------

No stage is added between a bank read request and the bank write that
depends on it, and the run refill keeps its 4 cycles. Such a stage would
cost one cycle at each of the 15 to 17 pass boundaries of a block at
``PRESORT_RUN`` = 4, and release 1.2.1 takes 3,746 of the 3,800 cycles
allowed, so at most three would fit. The scatter stage lies on the path of
the last ID merge alone, whose boundary waits for the dedup unit, so it
costs one cycle a block, for 3,747 cycles. The output register pair
presents a beat two cycles after it is written into the FIFO, as the single
register did, and sustains one beat a cycle, so the ID map and CSR streams
keep their timing at the ports.

16.5 Clock Structure
--------------------

In release 1.x a ``core_clk`` path to a datapath flop passed four gates in
series: the clock mux, the datapath root gate, the stagger gate and the
leaf gate. Release 2.0 drops the root gate. The enable of datapath stagger
gate g becomes

::

  shift ? (slot == g) : (datapath_enable | core_reset)

so in the functional modes and capture the four stagger gates together open
and close as the root gate did, and in shift each still opens in its own
slot. ``datapath_enable`` is set by an accepted START or BIST start and
cleared at the end of the block or the BIST run, as the root gate's enable
was, and it also falls while a block waits on its input. The sequencer
(``pause_q``) takes it low once the ID phase's input is open and 15 core
cycles have passed with no beat at the port flops or in the skid buffer. The
presorter and the bank writes behind it drain within 12 cycles of the last
record at either run length, so the datapath stops at rest. A beat seen at
the port flops raises the enable for the next edge, the first at which the
presorter can take its records, so a block's cycle count does not change. Every enable term comes from core clock flops or from ``scan_en``
inside its ``test_clk`` gap, and the gate's latch captures it while the
clock is low, so the gate stays glitch-free. The always-on and register
branches keep their stagger gates, whose enables stay open in the
functional modes.

The root gate took 29.3 ps (sign-off run 5) and 32.2 ps (run 7) of the
path to the latest ``core_clk`` sink, so the fold alone brings release
1.2's 388.3 ps to about 356 ps at SS, short of the 350 ps aim. The tree is
built anew, and the tree builder balances the always-on branch against
the datapath, so the always-on sinks (the input unit, the sequencer, the
register port's core side) move earlier with the datapath and the port
reference stays among them. Release 2.0's insertion delays at each corner,
and their difference from release 1.2.1's, are published in the Lovebug-RXU
Integration Notes for the die's tree to balance to.

A flop whose only functional clock gate was the root gate is now clocked by
a datapath stagger gate, which carries the same enable. Such a gate counts
as a clock gate with a functional enable for the target of section 13; the
always-on and register stagger gates, which are open in every functional
mode, and the clock muxes do not.

16.6 Layout and Timing Closure
------------------------------

The outline (core 150.066 by 225.18 um, die 35,431.6 um2), the pins and
their order, the macro places, the power grid and the stagger bands are
release 1.2's. The floorplan places each of the 556 signal pins from the
table of release 1.2's pin shapes (``flow/frozen_pins.txt``, written from
release 1.2.1's abstract), since the pin placer would follow the new
netlist. A leaf clock gate drives its leaf buffers itself where the tree
builder's root buffer behind it feeds at most four of them within 12 um,
which takes a buffer delay off those sinks. The spare cells are placed by the same stage and checked by
the same rules (every site within 25 um of a spare of each kind, 1% to 3% of
the logic area). The frozen pins spread the register port, status and
sequencer flops, so the fix areas take more groups than in release 1.2,
and the stage drops the groups that others make redundant (section 12.8).

The east outputs come from the output register pair's 2:1 multiplexers
(section 16.3). After the clock tree the flow puts a ``BUFx4f`` between
each output port and any driver that is not a register, a buffer or a tie
cell, as it does behind each input port that reaches logic, so that every
switching port has a buffer of its own and the port's load does not set
the multiplexer's delay.

A 16-bit slice of the pair, its data flops by the ports and its select
copy among them, can straddle a band edge, and an output is then launched
by two stagger clocks in shift. The hand-off models relate each output to
one launching clock, so they lose the earlier one. Before the groups are
read from the places, the flow therefore moves the registers behind each
output, with every output that shares one of them, into the band that
holds most of them, one row inside its edge (64 registers of 6 sets in the
build of sign-off run 12).

No repair may insert the kit's ``xp`` and ``x1p`` sizes. The placement
stage's design repair lacked that rule and split scan enable nets with
four ``HB1xp67`` hold buffers, which drove 44 clock gates' ``SE`` pins at
up to 440 ps at SS against the Liberty limit of 320 ps.

The sign-off times each mode and corner in a session of its own, and the
reference pin of the port delays (the register clock pin nearest the mean
arrival) is found in that session. A session with several corners finds one
pin for all of them, so the flow times and repairs the port paths in one
session per corner, as the sign-off does. The flow's worst setup and hold
of each mode and corner must then lie within 1 ps of the sign-off's, or the
difference is explained path by path in the release record.

16.7 RTL Freeze
---------------

Release 2.0's RTL was frozen at commit ``45c2db3``, after the first full
pass of the grade (the trial builds of the Lovebug-RXU Release 2.0 Timing
Closure record) had met setup and hold in every mode with the changes of
section 16.3. As for release 1.x (section 14), a later change to ``rtl/``
needs a reason from a sign-off report, a review or a failing test, and its
commit names that reason.

17. Release 2.0.1
=================

Release 2.0.1 is release 2.0 laid out again with three repairs of the RTL,
each called for by a failing check of the testbench's block status patch
or of the power check, and made together so that the block is laid out
once. The outline, pins, macro places, power grid, scan interface and flow
are release 2.0's.

================================  ==================================================================
Repair                            Where it is specified
================================  ==================================================================
BLOCK_CYCLES of a block whose     Section 5.2; the input unit reports a held beat (``beats_held``)
first beat came before its START  and the count starts at the START's acceptance
ABORTED from the core's state     Section 8.4
Datapath pause while a block      Sections 8.3 and 16.5
waits on the sampler
================================  ==================================================================

The RTL is frozen again at commit ``712546d``, under the rule of section 14.
