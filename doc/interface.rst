======================================
Lovebug-RXU Interface Specification
======================================

1. Overview
===========

Lovebug-RXU receives blocks of sampled edges from the sampler on its west
edge and sends the ID map and the CSR subgraph of each block to the
feature-gather engine on its east edge. A register port on the south edge
starts blocks, reads status and runs the memory BIST. The south edge also
carries the clocks, resets and test pins. The streams run on ``core_clk``
(1.2 GHz), the register port on ``reg_clk`` (200 MHz, asynchronous to the
core) and the test logic on ``test_clk`` (400 MHz, asynchronous to both).
The function and the pass schedule are specified in the Lovebug-RXU
Specification.

This text describes release 2.0, the 1.2 GHz grade, which replaces release
1.2.1 in the same slot. The ports, their order, the streams, the registers
and the resets are release 1.2.1's, and an accepted START clears DONE and
TRUNCATED as in release 1.2.1 (sections 5.2, 6 and 7). A user sees release
2.0 differ at the ports in two points only. ``core_clk`` may run at 833 ps,
and a block takes one core cycle more (BLOCK_CYCLES), because the scatter
writes of the dedup pass are registered once more. The latency of each
output stream from the block's start, its handshake and its behaviour under
back-pressure are unchanged.

Release 2.0.1 is a new layout of release 2.0 with the same ports, pins and
streams. It differs at the registers in two points. BLOCK_CYCLES of a block
whose first beat was taken before its START counts from the acceptance of
the START (section 5.2), and ABORTED follows the core's own state when a
core reset arrives (section 9.2).

2. Ports
========

Every output comes from a flop, and each output stream's ``tvalid``,
``tdata``, ``tlast`` and ``tuser`` pass one 2:1 multiplexer that selects
one of the stream's two output registers. Every input is captured into a
flop with no logic in front, except that each output stream's ``tready``
also drives the select and valid flops of that stream's output registers,
and ``test_mode`` and ``scan_en`` drive the clock muxes, the stagger gates
and the scan muxes.
The ports are listed below.

=======================  ====  =====  ============  =====  =========================================
Port                     Dir   Width  Clock         Edge   Description
=======================  ====  =====  ============  =====  =========================================
``core_clk``             in    1                    South  Core clock, 0.833 ns
``core_rst_n``           in    1      async         South  Core reset, active low
``edge_in_tvalid``       in    1      core_clk      West   Edge stream valid
``edge_in_tready``       out   1      core_clk      West   Edge stream ready
``edge_in_tdata``        in    128    core_clk      West   Two edges a beat
``edge_in_tkeep``        in    16     core_clk      West   Bit 8 marks edge 1 present
``edge_in_tlast``        in    1      core_clk      West   Last beat of a block
``idmap_out_tvalid``     out   1      core_clk      East   ID map valid
``idmap_out_tready``     in    1      core_clk      East   ID map ready
``idmap_out_tdata``      out   128    core_clk      East   Four 32-bit IDs a beat
``idmap_out_tkeep``      out   16     core_clk      East   4 bytes per ID present
``idmap_out_tlast``      out   1      core_clk      East   Last beat of the ID map
``csr_out_tvalid``       out   1      core_clk      East   CSR stream valid
``csr_out_tready``       in    1      core_clk      East   CSR stream ready
``csr_out_tdata``        out   128    core_clk      East   Eight 16-bit entries a beat
``csr_out_tkeep``        out   16     core_clk      East   2 bytes per entry present
``csr_out_tlast``        out   1      core_clk      East   Last beat of a packet
``csr_out_tuser``        out   1      core_clk      East   0 row pointers, 1 column indices
``reg_clk``              in    1                    South  Register clock, 5.0 ns
``reg_rst_n``            in    1      async         South  Register reset, active low
``reg_req``              in    1      reg_clk       South  Transfer request
``reg_ack``              out   1      reg_clk       South  Transfer acknowledge, one cycle
``reg_write``            in    1      reg_clk       South  1 write, 0 read
``reg_addr``             in    8      reg_clk       South  Byte address, word aligned
``reg_wdata``            in    32     reg_clk       South  Write data
``reg_rdata``            out   32     reg_clk       South  Read data, valid with ``reg_ack``
``test_clk``             in    1                    South  Test clock, 2.5 ns
``test_mode``            in    1      static        South  1 in shift and capture
``scan_en``              in    1      test_clk      South  1 in shift
``scan_in``              in    16     shift clocks  South  Scan chain inputs
``scan_out``             out   16     shift clocks  South  Scan chain outputs
=======================  ====  =====  ============  =====  =========================================

The scan ports are unused in the RTL (``scan_out`` is tied low) and are
joined to the chains by the flow. In the laid-out block ``scan_out`` follows
the last flop of its chain in every mode and is valid only in shift. Nothing
outside the block may use it in func or mbist.

3. Edge Input Stream
====================

A block is 1 to 512 edges, sent as 1 to 256 beats with ``edge_in_tlast`` on
the last beat. Each beat carries up to two edges, laid out as follows.

=================  ===============  ===================
Bits               Edge             Field
=================  ===============  ===================
[31:0]             Edge 0           Source ID
[63:32]            Edge 0           Destination ID
[95:64]            Edge 1           Source ID
[127:96]           Edge 1           Destination ID
=================  ===============  ===================

Edge 1 is present when ``edge_in_tkeep[8]`` is 1. The other ``tkeep`` bits
are ignored. Only the ``tlast`` beat may have ``tkeep[8]`` at 0. Edges are
numbered in arrival order from 0.

If the 256th beat of a block has no ``tlast``, the block ends there anyway
and the sticky status bit TRUNCATED is set. The next beat then belongs to the
next block, which needs its own START.

4. Output Streams
=================

4.1 ID Map
----------

The ID map holds the m distinct global IDs of the block in ascending order,
so that local ID k is the k-th entry. It is sent as ceil(m / 4) beats of four
IDs, ID 4j + q in ``idmap_out_tdata[32q+31:32q]`` of beat j, with
``idmap_out_tlast`` on the last beat. ``idmap_out_tkeep`` has 4 bytes set for
each ID present, from the low bytes up.

4.2 CSR Stream
--------------

The CSR stream carries two packets per block, the row pointers first. Both
use 16-bit entries, eight a beat, entry 8j + q in ``csr_out_tdata[16q+15:16q]``
of beat j, with ``csr_out_tkeep`` set for 2 bytes per entry present. The
packets are listed below.

================  ===============  ===========  ==========================================
Packet            ``tuser``        Entries      Content
================  ===============  ===========  ==========================================
Row pointers      0                m + 1        ``rowptr[d]``, the number of edges whose
                                                destination local ID is below d
Column indices    1                n            Source local IDs, sorted by destination
                                                local ID and then by source local ID
================  ===============  ===========  ==========================================

``rowptr[0]`` is 0 and ``rowptr[m]`` is n. Each packet ends with
``csr_out_tlast``. On a partial last beat every unused ``tdata`` and
``tkeep`` bit is 0, on both output streams.

4.3 Transfer Rules
------------------

All three streams follow the AXI4-Stream handshake. A beat moves in a cycle
where ``tvalid`` and ``tready`` are both high at the rising edge of
``core_clk``. Once ``tvalid`` is high, the beat's ``tdata``, ``tkeep``,
``tlast`` and ``tuser`` are held until it moves. ``edge_in_tready`` comes
from a flop, so one beat right after the last beat of a block can still be
taken. Such a beat is the first beat of the next block and waits inside the
block until that block's START.

The two output streams are independent, so either can be stalled for any
number of cycles while the other runs. A stalled output stream holds the
block at the next point where it needs that stream, and no data is lost.

5. Register Port
================

5.1 Transfers
-------------

The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` valid, and holds all of them until it sees ``reg_ack`` high at a
rising edge of ``reg_clk``. ``reg_ack`` is high for exactly one cycle per
transfer, and ``reg_rdata`` is valid in that cycle (0 for writes). The
requester may keep ``reg_req`` high after the ack cycle for a new transfer,
changing its fields after the ack edge. The block ignores ``reg_req`` in the
cycle after an ack, because its own registered copy of the request is one
cycle late.

Reads and writes other than core commands are answered on the register side.
A core command is a write to CONTROL with START or CLEAR set, or any write to
BIST_CONTROL. It crosses to the core, and ``reg_ack`` comes only after the
core has taken the command, whether it was accepted or refused. A STATUS read
after that ack reflects the command. Status is a register-side copy refreshed
from the core, at most about 10 ``reg_clk`` cycles old.

5.2 Register Map
----------------

The registers are listed below. Addresses are byte addresses. Every other
address reads 0, ignores writes, and is acknowledged.

=======  ================  ======  ====================================================
Addr     Name              Access  Fields
=======  ================  ======  ====================================================
0x00     CONTROL           W       [0] START, start a block; an accepted START
                                   clears DONE and TRUNCATED. [1] CLEAR, clear the
                                   sticky bits. Reads 0
0x04     STATUS            R       [0] BUSY, block in flight. [1] BIST_BUSY.
                                   [2] DONE. [3] REFUSED. [4] ABORTED.
                                   [5] TRUNCATED. Bits 2 to 5 are sticky
0x08     BIST_CONTROL      R/W     [11:0] bank mask. [15:12] inject bank.
                                   [16] inject enable. A write starts BIST on the
                                   banks in the mask. A read returns bits [16:0]
                                   of the last value written. A mask of 0 runs no
                                   bank, and BIST_BUSY may read 1 for a few core
                                   cycles. An inject bank outside the mask or
                                   above 11 has no effect
0x0C     BIST_STATUS       R       [11:0] done per bank. [27:16] fail per bank
0x10     BLOCK_INFO        R       [10:0] node count m and [25:16] edge count n of
                                   the last finished block, updated when DONE is
                                   set
0x14     BLOCK_CYCLES      R       [15:0] core cycles of the last finished block,
                                   updated when DONE is set, from its first
                                   accepted input beat, or from the acceptance of
                                   its START where that beat came before it, to its
                                   last accepted output beat, both counted.
                                   Saturates at 65,535
0x18     SCATTER_STALLS    R       [15:0] cycles in which the last finished block's
                                   dedup pass held a merge beat back for the
                                   scatter queues, updated when DONE is set
=======  ================  ======  ====================================================

Unlisted bits read 0. Bank b is bank b mod 4 of buffer b div 4, where buffer A
is 0, B is 1 and C is 2 (bank 5 is bank 1 of buffer B). Inject enable inverts
the expected data of the inject bank, so that bank reports a fail.

DONE is set when a block has finished. DONE, REFUSED and
TRUNCATED live in the core, and a core reset clears them. ABORTED lives on
the register side, and a register reset or CLEAR clears it.

DONE and TRUNCATED describe the last block. A START that is accepted clears
both in the core cycle in which the core accepts it, so a STATUS read after
its ack shows BUSY with DONE and TRUNCATED at 0, and DONE reads 0 until the
new block ends. A START that is refused (a block in flight or BIST running)
clears nothing and sets REFUSED. START clears neither REFUSED nor ABORTED;
CLEAR clears DONE, REFUSED, TRUNCATED and ABORTED, as before.

6. Normal Operation
===================

A block runs as follows:

#. Write CONTROL with START. After the ack, BUSY reads 1.
#. Send the block on the edge input stream.
#. Take the ID map, then the row pointers and the column indices.
#. Poll STATUS until BUSY is 0 and DONE is 1, then read BLOCK_INFO,
   BLOCK_CYCLES and SCATTER_STALLS.
#. Write CONTROL with START for the next block. Its START clears DONE and
   TRUNCATED, so the polling of step 4 serves again without a CLEAR. Write
   CLEAR (alone or with START) to clear REFUSED and ABORTED.

BIST runs on a write to BIST_CONTROL. BIST_BUSY is 1 while it runs, and each
bank in the mask sets its fail bit at its first failing compare and its done
bit after 5,120 core cycles. The bits are final when BIST_BUSY reads 0, and
may show a core cycle earlier. The done and fail bits of a bank hold until
its next BIST start or a core reset.

7. Requests That Meet
=====================

The table below gives the outcome wherever two requests meet on one resource
or the order of two events is open.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - START while a block is in flight or BIST runs
     - Acknowledged without effect, REFUSED set
   * - BIST start while a block is in flight or BIST runs
     - Acknowledged without effect, REFUSED set. BIST_CONTROL still reads
       the value written
   * - START and CLEAR in one write
     - CLEAR first, then START. If the START is accepted, STATUS reads BUSY
       alone after the ack. If it is refused, the CLEAR still clears, and
       REFUSED is set
   * - An event (DONE, REFUSED, TRUNCATED) in the same core cycle as CLEAR
     - The event's bit stays set
   * - An accepted START in the same core cycle as a DONE or TRUNCATED event
     - Cannot occur: both events come only while a block is in flight, and a
       START is then refused. A START in the cycle of such an event is
       refused, clears nothing, and the event's bit is set
   * - A STATUS read right after the START's ack
     - BUSY reads 1, and DONE and TRUNCATED read 0 if the START was
       accepted. If it was refused, REFUSED reads 1 and DONE and TRUNCATED
       are as before the START
   * - A refused START
     - Clears nothing: DONE, TRUNCATED and ABORTED keep their values, and
       REFUSED is set
   * - A register read while the core updates status
     - The read returns the old or the new value of every field, and never a
       mix within one status refresh. Either order is allowed
   * - Both output streams stalled
     - The block stops at the next beat that needs a stalled stream and
       resumes when it is ready. Nothing is lost or reordered, and
       BLOCK_CYCLES includes the stalled cycles
   * - A core command pending when the core reset arrives
     - Not resent. After the core reset ends it is acknowledged once, and
       ABORTED is set
   * - A core command arriving while the core is in reset
     - Not acknowledged until the core is out of reset, then sent normally
   * - A core reset during a block or a BIST run
     - The block or the run is abandoned, and ABORTED is set

8. Neighbours
=============

The sampler and the feature-gather engine are reset with the core. On a core
reset the sampler restarts from the first beat of a new block and the
gather engine drops any partial packet, so no part of an abandoned block is
taken as a new block. The testbench does the same.

9. Resets
=========

9.1 Minimum Length
------------------

Each reset must be held low for at least 100 ns with both functional clocks
running, which covers every synchronizer, pipeline and handshake that it
clears. The minimum in each clock is listed below.

==================  ================  ==================
Reset               ``core_clk``      ``reg_clk``
==================  ================  ==================
``core_rst_n``      120 periods       20 periods
``reg_rst_n``       120 periods       20 periods
==================  ================  ==================

While a domain is in reset its ports take nothing. ``edge_in_tready`` and
both output ``tvalid`` signals stay low while the core is in reset.
``reg_ack`` is not given while the register side is in reset, nor for a core
command while the core is in reset.

9.2 One Domain Alone
--------------------

A reset of one domain alone has the effects below. Each domain sees the other
domain's reset through a synchronizer, and every received command toggle
passes two more flops than that reset indication, so the reset always
arrives first and a command is neither invented nor replayed.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``core_rst_n`` alone
     - The core stops, every stream port drops ``tvalid`` and ``tready``, and
       a block or BIST run that the core still holds when the reset arrives
       is abandoned with ABORTED set. A block that the core has ended
       (BUSY fell) sets nothing. DONE, REFUSED, TRUNCATED and every bank's
       BIST done and fail bits clear. The register port stays up and answers
       reads. A core command already sent is acknowledged once after the
       reset ends, with ABORTED set
   * - ``reg_rst_n`` alone
     - The register side and both ends of each handshake reset. A block or
       BIST run in the core goes on and completes, and status is refreshed
       after the reset. ABORTED and BIST_CONTROL read 0. No command is
       invented or replayed
   * - Both together
     - Everything resets and ABORTED reads 0, whichever reset ends first.
       After both have ended, the first transfer on each port is taken
       normally

Resets that overlap act as both together. After either reset ends, an
access in the first cycle is taken normally. While the core is in reset,
every status field but ABORTED reads 0. Reads raised in the first 4
``reg_clk`` cycles after a register reset ends return 0 in every status
field but ABORTED.

10. Test Mode and Scan
======================

``test_mode`` is 1 in shift and capture and is held static in each mode. In
the test modes ``test_clk`` drives both clock trees and the reset ports drive
the synchronized resets directly. In shift, the core is split into four
stagger groups, and group g is clocked once in every four ``test_clk``
periods, in slot g. The slot counter is held at slot 0 while ``scan_en`` is
low, so the tester must shift in whole multiples of four ``test_clk``
periods, and every load and unload starts in slot 0.

``test_clk`` must be stopped for at least 10 ns before and after every change
of ``scan_en``. The ``scan_en`` tree is timed against this gap, in a timing
run that leaves ``scan_en`` without a case value. There are 16 chains, each
starting in group 3 and ending in group 0, from ``scan_in[i]`` to
``scan_out[i]``.
