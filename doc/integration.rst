==================================
Lovebug-RXU Integration Notes
==================================

1. Block
========

``lovebug_rxu`` is a hard block in the ASAP7 PDK, one per sampling cluster.
It takes sampled edges from the sampler on its west edge, sends the ID map
and the CSR subgraph to the feature-gather engine on its east edge, and has
its register port, clocks, resets and test pins on the south edge. Release
2.0.1 runs at 1.2 GHz (833 ps) at SS (0.63 V, 100 C) and holds twelve
``fakeram_256x64`` macros, 57,823 standard cells and 1,886 spare cells
(sign-off run 12). Its function, ports and registers are specified in the
Lovebug-RXU Specification and the Lovebug-RXU Interface Specification.
Section 11 says how release 2.0.1 replaces release 1.2.1 or release 2.0 in
a slot.

Sign-off run 12 was built from a clean checkout at commit ``c7e2e95``.
Figures of sections 4.2 and 11 come from its final database or from the
project's checks on it; the other figures of sections 2 to 9 name the run
that made them. Runs 10 and 11 are of release 2.0, and runs 5 to 9 of the
1.x releases, which have the same ports, outline and pins. Release 1.2.1 is commit ``151e0ce``
(run 9), release 1.2 ``c827482`` (run 8), release 1.1 ``2daa80b`` (run 7),
release 1.0.1 ``818bd11`` (run 6) and release 1.0 ``b9b99a1`` (run 5).

``make handoff`` builds the hand-off set from the final database in
``build/handoff/``. Its ``MANIFEST.txt`` names the run and the commit,
says whether the work tree was clean, and gives the size, SHA-256 and
generator of every file. The manifests of sign-off runs 8 and 9 name their
run and commit and a tree changed only where the run itself had written:
the port tables of this document and of the specification, and in run 8
the two layout pictures.
The files of the set are listed below.

====================================  ==================================================================
File                                  Content
====================================  ==================================================================
``lovebug_rxu.gds``                   Final GDS, the routed DEF merged with the cell layouts, with the
                                      SRAM cells empty
``lovebug_rxu.v``                     Routed netlist without filler, tap and decap cells
``lovebug_rxu_rcmax.spef``            Maximum RC parasitics of the final database
``lovebug_rxu_rcmin.spef``            Minimum RC parasitics, the same extraction as the maximum
``lovebug_rxu.lef``                   Abstract with signal pins on M4 and M5, obstructions on M1 to M8,
                                      and VDD and VSS on M9
``lovebug_rxu_slow.lib``              Timing model at SS from the func constraints without driving cells
``lovebug_rxu_typical.lib``           The same at TT
``lovebug_rxu_fast.lib``              The same at FF
``lovebug_rxu_shift_slow.lib``        Timing model at SS from the shift constraints without driving cells,
                                      and likewise ``shift_fast`` at FF
``lovebug_rxu_capture_slow.lib``      The same from the capture constraints, and ``capture_fast``
``lovebug_rxu_func.sdc``              func constraints, written on the final database at SS and read
                                      back on the final netlist without a message
``lovebug_rxu_mbist.sdc``             mbist constraints, the same file as func
``lovebug_rxu_shift.sdc``             shift constraints, written and read back as func
``lovebug_rxu_capture.sdc``           capture constraints, written and read back as func
``port_budgets.rpt``                  The three func models read back and timed against the port
                                      budgets of section 5.1, and likewise ``port_budgets_shift.rpt``
                                      and ``port_budgets_capture.rpt`` for the test-mode models
``model_compare.rpt``                 Every port arc of every model against the block's own timing
                                      in each mode at SS and FF (section 5.4)
``lovebug_rxu_scan.stil``             Test protocol: signals, groups, shift and capture timing,
                                      ``test_setup``, ``load_unload``, ``capture`` and the 16 chains
``lovebug_rxu_scan.def``              The chains as DEF SCANCHAINS, one partition per stagger group
``lovebug_rxu_scan_cells.csv``        One row per chain cell, with its group, shift clock, slot, pins,
                                      inversion and position
``lovebug_rxu_stagger_groups.csv``    One row per stagger group, with its band, gates and counts
``lovebug_rxu_stagger_group0.csv``    Members of group 0, and likewise ``group1`` to ``group3``
``lovebug_rxu_ir_full_load_VDD.csv``  Drop on a 2 um grid at 1.25 times full load, and likewise for VSS
``lovebug_rxu_ir_shift_VDD.csv``      Drop on a 2 um grid in the worst shift window of VDD (group 2),
                                      and likewise for VSS (group 0)
``lovebug_rxu_ir_*.png``              Pictures of the four maps
``lovebug_rxu_ir_summary.csv``        Worst drop of each map with its window, instance and position
====================================  ==================================================================

The platform ships one extraction rule set, and the sign-off extracts every
ASAP7 corner with it unscaled, so the maximum and minimum RC files are one
extraction of the final database, byte for byte the same. The SDC files
keep their driving cells and loads, while the Liberty models are written
without the driving cells (section 4.1). The final DEF
(``build/final/lovebug_rxu.def``), from which the pin table of section 2.2
is generated, is not part of the set. It has no SCANCHAINS section. The
chains are given in the scan DEF, which is read on top of the final
database or DEF, and in the STIL and CSV files.

2. Outline and Abutment
=======================

2.1 Outline
-----------

The outline has been fixed since the RTL freeze. Its dimensions are listed
below, in um from the die's lower-left corner.

===========  ====================================  ===================
Item         Extent (um)                           Size (um)
===========  ====================================  ===================
Die          (0, 0) to (154.386, 229.5)            154.386 x 229.5
Core         (2.16, 2.16) to (152.226, 227.34)     150.066 x 225.18
Macros       12, in three columns of four          16.72 x 42 each
===========  ====================================  ===================

The block is placed unrotated, with its long edges west and east. The
sampler abuts the west edge and the feature-gather engine lies east of the
block. The south edge carries the register port, the clocks, the resets and
the test pins, and the north edge has no pins. The block's signals use M2
to M7, and M8 and M9 over the whole core are its power grid, so no wire of
the chip is planned over the block.

2.2 Pins
--------

Every signal pin lies on the die edge, on M4 on the west and east edges and
on M5 on the south edge. The per-bit positions are in the DEF and the LEF,
and ``scripts/pin_table.py --bits`` prints one row per pin.

.. include:: integration_pins.rst

The unused bits of ``edge_in_tkeep`` (all but bit 8) and ``reg_wdata[31:17]``
are read by no logic, and the pin placer put them at the ends of their
edges, away from the rest of their bus.

3. Power
========

3.1 Bumps and Grid
------------------

The block takes its supply from one bump array at a 50 um pitch, with VDD
and VSS alternating along each row and column and the first VDD bump 25 um
from the core's lower-left corner in x and y. Over the core this gives 15
bumps, whose centres are listed below in die coordinates.

============  ============  ============  ============
y (um)        x 27.16       x 77.16       x 127.16
============  ============  ============  ============
227.16        VDD           VSS           VDD
177.16        VSS           VDD           VSS
127.16        VDD           VSS           VDD
77.16         VSS           VDD           VSS
27.16         VDD           VSS           VDD
============  ============  ============  ============

The top row lies 0.18 um inside the core's north edge, so only the southern
half of its pads lies over the block. Each bump lands on the M9 straps of
its own net under its pad, which is assumed to be 16 um square. M8 and M9
belong to the block's grid. M9 carries vertical 0.48 um straps with VDD and
VSS 0.08 um apart, a pair every 1.12 um, and M8 carries horizontal 1.6 um
straps, a pair every 5.2 um. VDD and VSS are pins on those M9 straps over
the full core height. The chip feeds the block only through the bumps.

3.2 Power and IR Drop
---------------------

The power of the full-load window of the workload test (a merge pass, 675 to
815 ns of the run) is 49.7 mW at TT in sign-off run 12 at 833 ps (45.6 mW
in release 1.2.1 at 909 ps, 49.8 mW at 833 ps for the same energy a
cycle). The sign-off's power check gives 27.5 mW to the macros, 8.9 mW to
the clock group and 1.7 mW to leakage. That is 71 mA on each rail at 0.7 V.
The standard cells draw 1.79 mW when idle (BUSY at 0) and 1.79 mW while a
started block waits for input, against 22.52 mW at full load (project
checks on sign-off run 12's database).

The IR analyses take every bump as an ideal source, so their figures are
the block's own drop from the bumps to its cells. The limit is 3% of the
supply on each rail at 1.25 times full-load power, which is 2.4% (16.8 mV)
at full load, and 3% (21 mV) in the worst shift window. The table below
gives the drop and what it leaves of the limit for the chip's supply above
the bumps.

======================  ========  =========  =========  ===============  =============================
Load                    Limit     VDD drop   VSS drop   Left, VDD / VSS  Run
======================  ========  =========  =========  ===============  =============================
Full load               16.8 mV   4.10 mV    5.91 mV    12.7 / 10.9 mV   Sign-off run 12
1.25 times full load    21.0 mV   5.13 mV    7.36 mV    15.9 / 13.6 mV   Checks on sign-off run 12
Worst shift window      21.0 mV   1.90 mV    2.96 mV    19.1 / 18.0 mV   Checks on sign-off run 12
======================  ========  =========  =========  ===============  =============================

The worst shift window is that of stagger group 0 on both rails. In the
project's check of run 12 the worst drop at 1.25 times full load lies at
(64.3, 131.5) on VDD and at (43.1, 137.2) on VSS, both in band 2.

4. Clocks
=========

4.1 Clock Inputs
----------------

The block has three clock inputs, which are asynchronous to each other. The
clocks and the modes in which each runs are listed below.

=============  ==========  ===============  ==========================================
Clock          Period      Runs in          Held low in
=============  ==========  ===============  ==========================================
``core_clk``   0.833 ns    func, mbist      shift, capture
``reg_clk``    5.0 ns      func, mbist      shift, capture
``test_clk``   2.5 ns      shift, capture   func, mbist
=============  ==========  ===============  ==========================================

``test_clk`` also clocks the shift slot counter directly, so it must stay
low outside the test modes. The clock muxes are plain AND-OR cells, so
``test_mode`` must change only while all three clocks are stopped.

The constraints set no input transition. Every input, the clocks included,
is driven by a ``BUFx4_ASAP7_75t_R``, which gives 21 ps at the ``core_clk``
pin at SS in a timing session on the final database of sign-off run 5. The
Liberty models are written without that driving cell, so their arcs start
at the pins and the chip times its own drivers.

4.2 Insertion Delay and Skew
----------------------------

The clock tree is built in capture mode, where ``test_clk`` reaches every
register through both clock muxes, so the core and register trees are
balanced against each other. The die's tree balances to the insertion
delays below, from the project's own clock measurement on the final
database of sign-off run 12 (release 2.0.1; late arrivals with the SDC's
driving cell and 5% late derate, on the flow's extraction), with release
1.2.1's from sign-off run 8, whose tree release 1.2.1 keeps.

============  =======  ======  ================  ================  ===========  ==========
Clock         Mode     Corner  Release 2.0.1,    Release 1.2.1,    Latest sink  Skew,
                               min to max (ps)   min to max (ps)   moves (ps)   2.0.1 (ps)
============  =======  ======  ================  ================  ===========  ==========
``core_clk``  func     SS      314.8 to 361.4    302.3 to 388.3    -26.9        46.6
``core_clk``  func     TT      236.2 to 271.4    223.8 to 290.4    -19.0        35.2
``core_clk``  func     FF      193.6 to 224.7    181.2 to 237.3    -12.6        31.1
``reg_clk``   func     SS      200.8 to 210.0    179.4 to 183.9    +26.1        9.1
``reg_clk``   func     TT      145.6 to 152.1    130.5 to 134.0    +18.1        6.6
``reg_clk``   func     FF      114.6 to 120.9    102.8 to 107.0    +13.9        6.3
``test_clk``  capture  SS      315.2 to 361.7    302.7 to 388.6    -26.9        46.6
``test_clk``  capture  TT      236.1 to 271.3    223.8 to 290.4    -19.1        35.2
``test_clk``  capture  FF      193.3 to 224.4    180.9 to 237.1    -12.7        31.1
============  =======  ======  ================  ================  ===========  ==========

Release 2.0.1 has no datapath root gate (Lovebug-RXU Specification, section
16.5), so the latest ``core_clk`` sink is 26.9 ps earlier at SS than in
release 1.2.1, and the flops spread less; the earliest sinks are about
12 ps later. The ``reg_clk`` tree is 13.9 to 26.1 ps later than release
1.2.1's: its leaf gates drive their flops through the tree builder's root
buffers, which the flow keeps for the clock path slew limit (sign-off run
10, without them, read 176.5 to 182.6 ps at SS). The
earliest pins are still macro clock pins, clocked ahead of the flops on
purpose. The mean arrival over every ``core_clk`` sink of the clock report
is 340.6 ps at SS, 256.8 ps at TT and 211.3 ps at FF; the port budgets
count from the register clock pin nearest the registers' own mean at each
corner. Against release 2.0 (sign-off run 11) the latest ``core_clk`` sink
moves by -0.7 ps at SS, +1.6 ps at TT and +3.1 ps at FF, and the latest
``reg_clk`` sink by -0.2, +1.2 and +3.1 ps. A die tree balanced to release
1.2.1 must be balanced again to these figures before release 2.0.1 goes
into its slot. The aim of at most 350 ps for the latest ``core_clk`` sink
at SS is missed by 11.4 ps (section 9).

5. Port Timing
==============

5.1 Budgets
-----------

Each port's external budget is set against the register clock pin nearest
the block's mean clock arrival, so it starts at the block's mean insertion
delay (section 4.2). Every input is driven by a ``BUFx4_ASAP7_75t_R`` and
every output drives 10 fF. Every minimum delay is 0 ps. The budgets are
listed below, in ps.

===================================  =====  ==============  ===========  =======  =======
Ports                                Edge   Clock           Modes        Input    Output
===================================  =====  ==============  ===========  =======  =======
``edge_in_*``                        West   ``core_clk``    func, mbist  360      360
``idmap_out_*``, ``csr_out_*``       East   ``core_clk``    func, mbist  450      450
Register port                        South  ``reg_clk``     func, mbist  2,250    2,250
``scan_in``, ``scan_out``            South  ``core_clk``    func, mbist  375      375
``scan_in``                          South  ``shift_clk3``  shift        4,500    --
``scan_out``                         South  ``shift_clk0``  shift        --       4,500
Other data ports and resets          All    ``test_clk``    shift        1,125    1,125
Every data port and the resets       All    ``test_clk``    capture      1,125    1,125
===================================  =====  ==============  ===========  =======  =======

In func and mbist the resets are bounded to 833 ps from the pin to any
register, with no hold check. ``test_mode`` and ``scan_en`` are constant in
every mode, and ``scan_en`` is timed against the ``test_clk`` gap around
its changes (section 7.1).

5.2 Paths Through Logic
-----------------------

Every output is driven by a flop through at most three inverters and buffers
and no other logic (the kit's flops have a QN output only), and every data
input is captured straight into flops, except the two ready inputs. Each of
``idmap_out_tready`` and ``csr_out_tready`` drives the select and valid
flops of its stream's output register pair (ten select copies and two valid
flops) through a port buffer and the handshake logic, so the chip sees a
combinational path from that pin into the block. The resets reach the synchronous resets of the
control registers only in shift and capture, where the tester drives them
directly. The worst paths of these inputs in func at SS are listed below,
from a timing session on the final database of the run that the table
names, with the flow's own extraction (``make port-tables``). The internal
budget is the period less the external budget, the 30 ps uncertainty and
the capture flop's setup time, and that of a reset is its 833 ps bound
less the setup time.

.. Generated by scripts/port_tables.py from sign-off run 12: begin logic_inputs_integration

====================  ========  ===============  ===========  ==================================
Input                 External  Internal budget  Worst slack  Worst endpoint
====================  ========  ===============  ===========  ==================================
``csr_out_tready``    450.0 ps  340.3 ps         +56.1 ps     ``u_csr.u_output_fifo.select[3]``
``idmap_out_tready``  450.0 ps  340.2 ps         +57.9 ps     ``u_dedup.u_idmap_fifo.select[3]``
``core_rst_n``        none      797.6 ps         +157.7 ps    ``u_merge.u_skid.ring_count[2]``
``reg_rst_n``         none      814.4 ps         +165.3 ps    ``u_regs.copy_q[6]``
====================  ========  ===============  ===========  ==================================

.. end logic_inputs_integration

In sign-off run 12 the worst path of the block lies in the dedup unit
(+52.2 ps at SS, from ``u_dedup.mark_first[1]`` into
``u_dedup.place_local[29]``), and the two ready inputs follow it at +57.4 and
+62.2 ps in the sign-off's own timing. A ready that arrives later
than the 450 ps budget takes its delay straight off its slack above.

5.3 Margins at the Ports
------------------------

The worst setup slack of each port group in func at SS is listed below,
with the register at the block's end of the path, from the same timing
session as section 5.2.

.. Generated by scripts/port_tables.py from sign-off run 12: begin port_margins

========================================  =========  ===========  ============================================
Ports                                     Direction  Worst slack  Worst register
========================================  =========  ===========  ============================================
``edge_in_*``                             input      +185.7 ps    ``u_input.port_valid``
``edge_in_tready``                        output     +163.9 ps    ``u_input.edge_in_tready``
``idmap_out_tready``, ``csr_out_tready``  input      +56.1 ps     ``u_csr.u_output_fifo.select[3]``
``idmap_out_*``, ``csr_out_*``            output     +55.3 ps     ``u_csr.u_output_fifo.select[3]``
Register port                             input      +2,482.4 ps  ``u_regs.address_q[3]``
Register port                             output     +2,527.7 ps  ``u_regs.ack_q``
``scan_in``                               input      +149.9 ps    ``u_merge.g_bank[3].u_odd_fifo.tail[4][11]``
``scan_out``                              output     +170.0 ps    ``u_presort.u_network.stage_data[1][42]``
========================================  =========  ===========  ============================================

.. end port_margins

5.4 Timing Models
-----------------

The block has seven timing models, each written from one mode's
constraints without driving cells, in a session of its own for each corner.
The func models at SS, TT and FF also serve mbist, whose constraints are
the same file. The shift and capture models are written at SS and FF. In
the test modes every arc relates to ``test_clk``, because the shift clocks
are made inside the block. In shift the chip must give ``scan_in`` and
``scan_out`` four test periods for setup and keep their hold check at the
launch edge (``set_multicycle_path -setup 4`` and ``-hold 3`` against
``test_clk``). The models have no arcs for ``test_mode`` and ``scan_en``, nor
for the clocks that a mode holds by case analysis.

``make handoff`` times each model in a one-instance wrapper against the
budgets of its mode. The worst group of each mode is listed below, from
the hand-off build of the release 1.0 database (the final database of
sign-off run 5).

=========  ======  ====================  ====================
Mode       Corner  Worst setup slack     Worst hold slack
=========  ======  ====================  ====================
shift      SS      +612.1 ps (resets)    +97.5 ps (scan)
shift      FF      +976.4 ps (resets)    +52.6 ps (register)
capture    SS      +612.1 ps (resets)    +97.5 ps (scan)
capture    FF      +976.4 ps (resets)    +52.6 ps (register)
=========  ======  ====================  ====================

``model_compare.rpt`` times every port on the final database in each of
the four modes at SS and FF and sets the block's figure beside the model's
arc. Of 16,988 rows, the differences above 1 ps fall into the classes
below. Every other arc agrees within 0.01 ps.

=====================  ======  ===================  ==========================================
Class                  Rows    Difference           Cause
=====================  ======  ===================  ==========================================
Derate                 11,008  -34.4 to +33.0 ps    The block is timed with 5% OCV, the models
                                                    carry no derate
Clock latency          40      -335.3 to +171.9 ps  ``set_max_delay -ignore_clock_latency`` on
                                                    the resets and ``scan_out``, which the
                                                    model counts from the clock
Dropped exception      8       hold arc kept        ``scan_out[7]`` hold in func and mbist, which
                                                    a ``-to`` false path removes in the block
Tighter in the model   24      1.3 to 6.0 ps        ``csr_out_tready`` and ``idmap_out_tready``
                                                    setup, no cause found, on the safe side
=====================  ======  ===================  ==========================================

The chip must therefore apply its own 5% early and late derate to the
block's arcs, and keep the block's 833 ps bound on the resets in func.

6. Resets
=========

``core_rst_n`` and ``reg_rst_n`` are active-low asynchronous inputs, each
synchronized inside the block (asynchronous assert, synchronous release).
Both functional clocks must run while either reset is low, because the
datapath registers reset synchronously and the datapath stagger gates stay
open through the core reset. In func and mbist each reset input is bounded
to one core period, 833 ps. At power-up both resets are held low together
for at least 100 ns, and they may be released in either order. Resets that
overlap act as both together, and ABORTED then reads 0. After both have
ended, the first transfer on each port is taken normally.
The minimum lengths are listed below.

==================  ==========  ================  ================
Reset               Minimum     ``core_clk``      ``reg_clk``
==================  ==========  ================  ================
``core_rst_n``      100 ns      120 periods       20 periods
``reg_rst_n``       100 ns      120 periods       20 periods
==================  ==========  ================  ================

The sampler and the feature-gather engine must be reset with
``core_rst_n``. On a core reset the sampler restarts from the first beat of
a new block and the gather engine drops any partial packet, so no part of
an abandoned block is taken as a new block. Either reset can also be
asserted alone, with the effects below (Lovebug-RXU Interface
Specification, section 9.2).

=================  ===========================================================
Reset              Effect
=================  ===========================================================
``core_rst_n``     The core stops, every stream port drops ``tvalid`` and
                   ``tready``, and a block or BIST run that the core still
                   holds is abandoned with ABORTED set. DONE, REFUSED,
                   TRUNCATED and every bank's BIST done and fail bits clear.
                   The register port keeps answering reads, and a core
                   command already sent is acknowledged once after the reset
``reg_rst_n``      The register side and both ends of each command handshake
                   reset. A block or BIST run in the core completes, and
                   status is refreshed after the reset. ABORTED and
                   BIST_CONTROL read 0
=================  ===========================================================

In shift and capture the reset ports bypass the synchronizers and drive the
synchronized resets directly.

7. Test
=======

7.1 Modes and Scan Protocol
---------------------------

The test pins set the modes as listed below.

=========  =============  ===========  ==================  ============================
Mode       ``test_mode``  ``scan_en``  Running             Stopped
=========  =============  ===========  ==================  ============================
func       0              0            ``core_clk``,       ``test_clk``
                                       ``reg_clk``
mbist      0              0            ``core_clk``,       ``test_clk``
                                       ``reg_clk``
shift      1              1            ``test_clk``        ``core_clk``, ``reg_clk``
capture    1              0            ``test_clk``        ``core_clk``, ``reg_clk``
=========  =============  ===========  ==================  ============================

``test_clk`` must be stopped for at least 10 ns before and after every
change of ``scan_en``. In the scan enable gap check on sign-off run 8's
database the ``scan_en`` tree met that gap with 8.274 ns of setup slack and
9.743 ns of hold slack at SS (8.062 and 9.714 ns in run 7).

In shift the core is split into four stagger groups, horizontal bands of the
core with group 0 at the south. A frame is four ``test_clk`` periods, and
group g is clocked in slot g of every frame, so ``shift_clk`` g rises g test
periods after ``shift_clk0`` and every group shifts once in 10 ns. The slot
counter is cleared by the core reset and held at slot 0 while ``scan_en`` is
low, so every load and unload starts in slot 0 and must last a whole number
of frames. A reset in test mode needs ``test_clk`` pulses while it is held,
because the registers and the slot counter reset synchronously. The scan
simulation gives four.

7.2 Scan Chains
---------------

The 16 chains run from ``scan_in[i]`` to ``scan_out[i]``. Each starts in
group 3 and ends in group 0, so every crossing goes from a later slot to an
earlier one and holds a ``DLLx1`` lockup latch on the launching group's
stagger clock, three on each chain. The chains of sign-off runs 5 to 7 are listed
below.

=========  ==========  ==========  ==========  ==========  =====  =======
Chains     Group 3     Group 2     Group 1     Group 0     Flops  Lockups
=========  ==========  ==========  ==========  ==========  =====  =======
0 to 12    181 or 182  276 or 277  267         260 or 261  986    3
13 to 15   181         277         267         260         985    3
=========  ==========  ==========  ==========  ==========  =====  =======

The groups hold 2,903, 4,429, 4,272 and 4,169 scan flops (groups 3 to 0),
15,773 in all. A load is 986 frames, 3,944 ``test_clk`` periods or 9.86 us.
The kit's scan flops have a QN output only and each feeds the next SI from
QN, so the data is inverted at every flop along a chain. The last flop of
each chain drives ``scan_out`` through a buffer. The chain order is written
by the flow to ``scan_chains.txt``.

7.3 Test Protocol
-----------------

``lovebug_rxu_scan.stil`` is the test protocol for ATPG. It declares every
port and the signal groups ``_pi``, ``_po``, ``_si``, ``_so`` and ``_held``,
two waveform tables of one ``test_clk`` period (``shift`` and
``capture``), and the 16 chains with their cells and inversions. The
timing of a period is listed below. It is the same in both tables.

=================================  ==========  =================================================
Event                              Time        Reason
=================================  ==========  =================================================
Inputs forced                      0 ns        1.5 ns after the last rise, within the shift
                                               budget of ``scan_in`` against ``shift_clk3``
Outputs strobed                    0.5 ns      9.5 ns after the ``shift_clk0`` rise that
                                               launched ``scan_out``
``test_clk`` rises                 1.0 ns      No event at the period boundary
``test_clk`` falls                 2.25 ns     The constraints' 1.25 ns high time
=================================  ==========  =================================================

The macro ``test_setup`` holds all three clocks low, asserts both resets
and raises ``test_mode`` with the clocks stopped for 10 ns on each side. It
then gives four ``test_clk`` pulses with ``scan_en`` low, which clear the
slot counter and the control registers, and releases both resets, which
stay high through every load and capture. Every other input is held at 0
from then on, ``core_clk`` and ``reg_clk`` included. The procedure
``load_unload`` keeps ``test_clk`` still for 10.25 ns before and 11 ns after
each change of ``scan_en``, and shifts one bit per frame of four periods,
with ``scan_in`` forced and ``scan_out`` strobed in the first period. Group
3 takes ``scan_in`` last in each frame and every chain ends in group 0. The
procedure ``capture`` gives one ``test_clk`` pulse with ``scan_en`` low and
strobes no functional output.

The project's scan shift check expands these procedures into pin events
and replays ``test_setup``, five loads and unloads and four captures on the
final netlist. Every chain passes. The check fails on a copy of the file
with one stop removed, and on one with the inputs of two chains swapped.
No ATPG tool has read the file, only the project's own reader.

7.4 Scan DEF
------------

``lovebug_rxu_scan.def`` gives the 16 chains in DEF 5.8 SCANCHAINS syntax
as 64 DEF chains, one for each chain and stagger group, since a reordering
tool keeps each DEF chain on one clock. It holds only the header and the
SCANCHAINS section, and is read on top of the final database or DEF with
``read_def -incremental``. The lockup latches are the START and STOP points
between groups, so a reorder leaves them at the group crossings. The flops
are FLOATING in stitched order, and each stagger group is one partition
(``stagger_group0`` to ``3``) with MAXBITS at its segment's stitched
length. Each synchronizer first stage on chain 9 is ORDERED with the flop
after it, so that no chain can end on one. ``make handoff`` reads the file
back with the router and compares every chain, end point, cell and
partition with the chain table. A reordered chain needs a new STIL file
and cell table, because the positions and inversions of the cells change.

7.5 Shift Stimulus
------------------

The shift IR analysis used patterns of a linear code with a preset minimum
distance, after "Pre-determined Distance Testing for Hardware and Software
Testing" (Zhu and Xu), section 4. The code is the cyclic (15,7) code with
generator polynomial g(x) = 1 + x^4 + x^6 + x^7 + x^8 and minimum distance
5. Each even pattern is the unused code word with the largest total
Cartesian distance to the patterns so far, and each odd pattern is its
bitwise inverse, so every scan cell toggles between loads. Flop i of chain
c, counted from 0 at ``scan_in``, is loaded with bit (986 c + i) mod 15 of
the word, counted from 0 at the left. The analysis took the first pair
(``000000100010111`` and its inverse) and the activity of 64 frames, 100
frames into the second load. Each group's window is the 2.5 ns test period
in which its stagger clock fires, and its power is averaged over that
window. The group powers are listed below (checks on sign-off run 8's
database, TT).

=======  ===========  =========  =========
Group    Cell power   VDD drop   VSS drop
=======  ===========  =========  =========
0        6.98 mW      1.82 mV    2.94 mV
1        7.83 mW      1.62 mV    1.76 mV
2        9.08 mW      1.88 mV    1.90 mV
3        5.16 mW      1.50 mV    1.97 mV
=======  ===========  =========  =========

7.6 Memory BIST
---------------

Each of the twelve banks has a March C- engine, run through the register
port on ``core_clk`` in mbist mode. The procedure is as follows:

#. With both resets released and neither a block nor BIST running, write
   BIST_CONTROL (0x08) with the bank mask in bits [11:0], 0xFFF for every
   bank, and bit 16 at 0. The acknowledge comes after the core has taken the
   command.
#. Poll STATUS (0x04) until BIST_BUSY (bit 1) reads 0. A START written
   meanwhile is refused and sets REFUSED.
#. Read BIST_STATUS (0x0C). Bits [11:0] are the done bits and bits [27:16]
   the fail bits of the banks, so a passing run of every bank reads
   0x00000FFF.

Bank b is bank b mod 4 of buffer b div 4. Setting bit 16 with a bank number
in bits [15:12] inverts that bank's expected data, so its fail bit must be
set, which proves the compare. An engine takes 5,120 core cycles (4.27 us
at 1.2 GHz), 10 operations a word on each of two backgrounds, with all
banks in parallel. From the acknowledged write to the STATUS read that
showed BIST_BUSY clear, polling every 20 cycles, the testbench saw at most
5,171 core cycles in 13 runs on each netlist (checks on sign-off runs 5
and 7).

8. Spare Cells
==============

The block carries groups of spare cells for a fix that changes only the
metal and via layers. Each group holds the cells below, and every placement
site of the block lies within 25 um (Manhattan) of a spare of each kind.
The counts are those of release 2.0.1's flow (82 groups; release 2.0 had
81 and release 1.2 had 97).

===========  ==================  ==========  ======  ==========================
Kind         Cell                In a group  Total   Use
===========  ==================  ==========  ======  ==========================
``flop``     ``DFFHQNx1``        3           246     Register, not scanned
``ao22``     ``AO22x1``          2           164     2:1 mux with an inverter
``aoi21``    ``AOI21x1``         2           164     Set and clear terms
``oai21``    ``OAI21x1``         2           164     Enable and hold terms
``nand2``    ``NAND2x1``         3           246     Logic
``nor2``     ``NOR2x1``          3           246     Logic
``inv``      ``INVx2``           3           246     Polarity, mux select
``buf``      ``BUFx4f``          1           82      Drive
``hold``     ``HB1xp67``         2           164     Hold delay
``tiehi``    ``TIEHIx1``         1           82      Constant 1
``tielo``    ``TIELOx1``         1           82      Ties the group's inputs
===========  ==================  ==========  ======  ==========================

Every spare instance is named ``spare_g<group>_<kind>`` or
``spare_g<group>_<kind>_<index>``, and every spare net
``spare_g<group>_low``, so ``spare_*`` finds them all. Each input of a
group, the flops' clock and data pins included, is tied to the group's
``TIELOx1`` through that net, and every output is open. The spare flops are
on no clock tree and in no scan chain, and the spares are ``FIXED`` in the
DEF. A fix connects a spare by rewiring its inputs from the tie net and its
output to the logic, in the metal and via layers only.

The groups lie on a 20 um lattice over the standard-cell area, more closely
by the register port, the status registers and the sequencer at the south
edge, and out of the macro halos and of the gap between banks 1 and 2 of
columns A and B. Their places are drawn in red below, with the macros in
blue and the cell density in grey.

.. image:: floorplan.png
   :width: 360

The spares are 2.1% of the logic area (215.2 um2, 2.11% in the floorplan
check of sign-off run 12's final database with 82 groups). Their leakage is part of every power
figure of section 3, and their cells count in the SLVT share (all are RVT).
The project's share of flops behind a clock gate counts the 246 spare flops
apart.

9. Estimates and Open Items
===========================

The PDK gives ``fakeram_256x64`` a typical Liberty view only. Its delays are
used at every corner with a 10% derate, twice the OCV of the cells, so the
timing of every path into and out of the macros at SS and FF is an
estimate. Every power and IR drop figure of section 3 rests on the macro
power of that view, and the macros draw half of the full-load power, so
these figures are estimates too. The simulations replace the macro with the
project's own model.

Release 2.0.1 is signed off: ``signoff run --release`` on sign-off run
12's build passed every check. The release's own aims below are missed;
they are the rows of ``signoff/pending``.

=============================  ===============================================
Item                           State in sign-off run 12
=============================  ===============================================
Clock insertion delay          The latest ``core_clk`` sink is 361.4 ps at
                               SS against the aim of 350 ps (388.3 ps in
                               release 1.2.1). The chip must balance its own
                               tree to the insertion delays of section 4.2
Clock network power            9.047 mW at full load against the aim of
                               8.58 mW, release 1.2's energy a cycle at
                               833 ps
Global route overflow          2 gcell edges of one track each against the
                               aim of 0; detailed routing clears them and
                               DRC passes
=============================  ===============================================

The ``scan_en`` gap is timed at SS only, and hold at FF is not run on it.
The shift windows cover 64 frames of one pattern pair.

10. Release 1.2.1
=================

Release 1.2.1 is release 1.2 with one change of behaviour, made as a
metal-only ECO of release 1.2's final database: an accepted START clears
DONE and TRUNCATED in the core cycle in which it is accepted, and a
refused START clears nothing (Lovebug-RXU Interface Specification,
sections 5.2, 6 and 7). A driver may write START for the next block and
poll STATUS for DONE without writing CLEAR first; CLEAR still clears
REFUSED and ABORTED, and a driver written for release 1.2, which writes
CLEAR before each START or both in one write, works unchanged.

Three spare cells of group 55, a NAND2, an OAI21 and an inverter about
4 um from ``u_seq.done_q``, take the new term, and nine nets are routed
again on M2 to M4. No cell is added, removed, moved or resized. Of the
GDS, only M1 to M4 and V1 to V3 differ from release 1.2's, so the masks of
the base layers and of V4 and above are release 1.2's. Ports, pins, the
outline, the power grid and the clock tree are unchanged.

Release 1.2.1's ECO files stay in the tree as they were at commit
``151e0ce``, where they run. At that commit ``make eco121-handoff`` builds
release 1.2.1's hand-off set in ``build/eco121/handoff/``, with the same
files and checks as section 1. Against release 1.2's set:

=================================  ==============================================
File                               Difference
=================================  ==============================================
GDS                                M1 to M4 and V1 to V3 around group 55
Netlist                            The three spares and two gate pins rewired,
                                   three new nets
Parasitics                         The nine rerouted nets
Abstract (``.lef``)                The header line alone
Timing models (``.lib``)           The core_clk arcs by at most 0.03 ps: the
                                   rerouted nets couple to core_clk leaf wires,
                                   whose arrivals move by up to 0.1 ps; the fast
                                   model has one more load template
Constraints                        shift and capture equal; func and mbist name
                                   another core_clk register as the reference pin
                                   of the port delays (the sink nearest the mean
                                   arrival), with the same delay values
Scan and stagger files, test       Equal: the scan chains, the test protocol and
protocol, scan DEF                 the stagger groups do not touch the changed
                                   cells
IR maps                            Rebuilt from release 1.2.1's own activity; the
                                   worst drop of each map is release 1.2's
=================================  ==============================================

The committed abstract and models of release 1.2.1 are in ``views/eco121``.
Release 1.2.1's sign-off figures are in the run record of release 1.2.1;
the figures of sections 2 to 9 are release 1.2's and hold for release
1.2.1 except where that record says otherwise.

11. Release 2.0.1 in a Slot of Release 1.2.1 or 2.0
====================================================

Release 2.0.1 is the 1.2 GHz grade (833 ps at SS) for the die whose fabric
runs HBM3E at 9.6 Gb/s (Lovebug-RXU Specification, sections 16 and 17). It
keeps release 1.2.1's outline, its 556 signal pins with their layers,
shapes and order, the macro places, the power grid and bumps, the scan
interface and the function, release 1.2.1's status change included. The
flow places every pin from release 1.2's table (``flow/frozen_pins.txt``),
so no pin moves. Release 2.0.1 is signed off (sign-off run 12 and its
release run); three aims of the release are missed (section 9).

The die sees release 2.0.1 differ from release 1.2.1 in the points below.

==============================  ==================================================================
Item                            Difference from release 1.2.1
==============================  ==================================================================
``core_clk``                    833 ps; the other clocks are unchanged
Insertion delay                 The latest ``core_clk`` sink 26.9 ps earlier and ``reg_clk``
                                26.1 ps later at SS in sign-off run 12 (section 4.2); the
                                die's tree must be balanced again
Port budgets                    The same external delays in absolute time (360 ps west, 450 ps
                                east, 45% of each clock's period south), so the internal
                                budgets shrink (specification, section 16.2)
East outputs                    Each passes one 2:1 multiplexer behind its two output registers
                                and a ``BUFx4f`` of its own; the ready inputs drive the select
                                and valid flops
Resets                          Bounded to 833 ps in func and mbist
Block cycles                    One more a block (3,747 at a presort run of 4)
Registers                       BLOCK_CYCLES and ABORTED as in the next table
Hand-off views                  Every view is rebuilt: GDS, netlist, parasitics, the seven timing
                                models and the SDCs at the grade's constraints; the abstract has
                                the same pins and new obstructions; the scan chains are 1,018 to
                                1,019 flops long, so the STIL, the scan DEF and the cell tables
                                change; the IR maps come from release 2.0.1's own activity
==============================  ==================================================================

Against release 2.0 the ports, pins, clocks, budgets and block cycles are
unchanged, and the die sees the points below.

==============================  ==================================================================
Item                            Difference from release 2.0
==============================  ==================================================================
BLOCK_CYCLES                    A block whose first beat was taken before its START counts from
                                the START's acceptance (interface, section 5.2); release 2.0
                                read 0 for such a block of one beat
ABORTED                         Set only when the core reset finds a block or BIST run in flight,
                                and also after a core reset that follows a register reset
                                closely (interface, section 9.2); release 2.0 could set it for a
                                block that had ended and miss it after a register reset
Idle power                      The datapath clocks stop while a started block waits for input:
                                1.79 mW of standard-cell power there against 10.1 mW in release
                                2.0
Insertion delay                 The latest sinks move by at most 3.1 ps at any corner
                                (section 4.2)
Hand-off views                  Every view is rebuilt from the new layout; the abstract keeps its
                                pins and has new obstructions
==============================  ==================================================================

A driver written for release 1.2.1 or 2.0 works unchanged. The timing
models of sign-off run 12's database are in ``views/``, and their
comparison with the block's own timing in every mode at the slow and fast
corners has no failure (``model_compare.rpt`` of the hand-off set).
