==================================
Lovebug-RXU Integration Notes
==================================

1. Block
========

``lovebug_rxu`` is a hard block in the ASAP7 PDK, one per sampling cluster.
It takes sampled edges from the sampler on its west edge, sends the ID map
and the CSR subgraph to the feature-gather engine on its east edge, and has
its register port, clocks, resets and test pins on the south edge. It runs
at 1.1 GHz at SS (0.63 V, 100 C) and holds twelve ``fakeram_256x64`` macros
and 54,803 standard cells (sign-off run 7, release 1.1). Its function, ports and
registers are specified in the Lovebug-RXU Specification and the Lovebug-RXU
Interface Specification.

Sign-off run 7 was built from a clean checkout at commit ``2daa80b``
(release 1.1), and its final database is the one described here. Every
figure below names the run that made it. Release 1.0 (commit ``b9b99a1``,
sign-off run 5) and release 1.0.1 (commit ``818bd11``, sign-off run 6) have
the earlier clock tree and the same ports, outline and pins.

``make handoff`` builds the hand-off set from the final database in
``build/handoff/``. Its ``MANIFEST.txt`` names the run and the commit,
says whether the work tree was clean, and gives the size, SHA-256 and
generator of every file. The manifest of sign-off run 7 names
``sign-off run 7 at 2daa80b`` and a clean tree.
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
``lovebug_rxu_ir_shift_VDD.csv``      Drop on a 2 um grid in the worst shift window of VDD (group 1),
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

The power of the full-load window of the workload test (a merge pass, 719 to
873 ns of the run) is 44.9 mW at TT in sign-off run 7, of which 25.3 mW is
the macros, 7.2 mW the clock network and 1.6 mW leakage (51.3, 13.3 and
1.7 mW in release 1.0). That is 64 mA on each rail at 0.7 V. The standard
cells draw 1.48 mW when idle against 19.82 mW at full load (project checks
on sign-off run 7's database).

The IR analyses take every bump as an ideal source, so their figures are
the block's own drop from the bumps to its cells. The limit is 3% of the
supply on each rail at 1.25 times full-load power, which is 2.4% (16.8 mV)
at full load, and 3% (21 mV) in the worst shift window. The table below
gives the drop and what it leaves of the limit for the chip's supply above
the bumps.

======================  ========  =========  =========  ===============  =============================
Load                    Limit     VDD drop   VSS drop   Left, VDD / VSS  Run
======================  ========  =========  =========  ===============  =============================
Full load               16.8 mV   4.09 mV    5.46 mV    12.7 / 11.3 mV   Sign-off run 7
1.25 times full load    21.0 mV   5.16 mV    6.85 mV    15.8 / 14.2 mV   Checks on sign-off run 7
Worst shift window      21.0 mV   1.70 mV    2.80 mV    19.3 / 18.2 mV   Checks on sign-off run 7
======================  ========  =========  =========  ===============  =============================

The worst shift window is that of stagger group 1 on VDD and of group 0 on
VSS, as in run 5. In run 7 the worst full-load drop lies at (52.7, 95.9)
in band 1 on VDD and at (43.2, 133.9) in band 2 on VSS, both in the merge
channel between columns A and B.

4. Clocks
=========

4.1 Clock Inputs
----------------

The block has three clock inputs, which are asynchronous to each other. The
clocks and the modes in which each runs are listed below.

=============  ==========  ===============  ==========================================
Clock          Period      Runs in          Held low in
=============  ==========  ===============  ==========================================
``core_clk``   0.909 ns    func, mbist      shift, capture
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
balanced against each other. The table below gives the insertion delay
over every register and macro clock pin and its skew, from the project's
own clock measurement on the final database of sign-off run 7 (late
arrivals with the SDC's driving cell and 5% late derate, on the flow's
extraction). The Lovebug-RXU Clock Tree Measurement gives the figures by
stagger group and by sink kind, and those of run 5 (release 1.0).

============  =======  ======  =====================  ==========  ===============
Clock         Mode     Corner  Insertion delay,       Skew (ps)   Run
                               min to max (ps)
============  =======  ======  =====================  ==========  ===============
``core_clk``  func     SS      317.9 to 380.3         62.4        Sign-off run 7
``core_clk``  func     TT      237.7 to 286.9         49.2        Sign-off run 7
``core_clk``  func     FF      191.3 to 236.9         45.6        Sign-off run 7
``reg_clk``   func     SS      174.0 to 185.2         11.2        Sign-off run 7
``reg_clk``   func     TT      126.1 to 132.5         6.4         Sign-off run 7
``reg_clk``   func     FF      99.5 to 103.1          3.7         Sign-off run 7
``test_clk``  capture  SS      318.7 to 381.0         62.4        Sign-off run 7
``test_clk``  capture  TT      237.9 to 287.1         49.2        Sign-off run 7
``test_clk``  capture  FF      191.2 to 236.8         45.6        Sign-off run 7
============  =======  ======  =====================  ==========  ===============

The earliest pins of ``core_clk`` and ``test_clk`` are macro clock pins,
which are clocked ahead of the flops on purpose (317.9 to 340.2 ps against
331.8 to 380.3 ps for ``core_clk`` at SS), so the flops and latches of
``core_clk`` alone spread over 49.4 ps. In func the register tree arrives
about 180 ps ahead of the core tree at SS (means of 178.1 and 358.7 ps),
and the two functional clocks are not timed against each other.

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
``scan_in``, ``scan_out``            South  ``core_clk``    func, mbist  409      409
``scan_in``                          South  ``shift_clk3``  shift        4,500    --
``scan_out``                         South  ``shift_clk0``  shift        --       4,500
Other data ports and resets          All    ``test_clk``    shift        1,125    1,125
Every data port and the resets       All    ``test_clk``    capture      1,125    1,125
===================================  =====  ==============  ===========  =======  =======

In func and mbist the resets are bounded to 909 ps from the pin to any
register, with no hold check. ``test_mode`` and ``scan_en`` are constant in
every mode, and ``scan_en`` is timed against the ``test_clk`` gap around
its changes (section 7.1).

5.2 Paths Through Logic
-----------------------

Every output is driven by a flop through at most three inverters and buffers
and no other logic (the kit's flops have a QN output only), and every data
input is captured straight into flops, except the two ready inputs. Each of
``idmap_out_tready`` and ``csr_out_tready`` drives the load enable of its
stream's output register (146 and 147 flops) through a port buffer, the
enable gates and a fan-out tree, so the chip sees a combinational path from
that pin into the block. The resets reach the synchronous resets of the
control registers only in shift and capture, where the tester drives them
directly. The worst paths of these inputs in sign-off run 5 (func, SS) are
listed below. The internal budget is the period less the external budget,
the 30 ps uncertainty and the capture flop's setup time.

.. Generated by scripts/port_tables.py from none: begin logic_inputs_integration

=====================  ========  ========  ===========  =========================================
Input                  External  Internal  Worst slack  Worst endpoint
                                 budget
=====================  ========  ========  ===========  =========================================
``csr_out_tready``     450 ps    403.9 ps  +66.8 ps     ``u_csr.u_output_fifo.out_data[54]``
``idmap_out_tready``   450 ps    392.7 ps  +56.5 ps     ``u_dedup.u_idmap_fifo.out_data[28]``
``core_rst_n``         none      872.3 ps  +174.1 ps    ``u_buffer_b.u_bank3.u_mbist.drain_q[1]``
``reg_rst_n``          none      872.4 ps  +368.1 ps    ``u_regs.read_data_q[20]``
=====================  ========  ========  ===========  =========================================

.. end logic_inputs_integration

``idmap_out_tready`` holds the worst setup path of any port. The worst path
of the block in sign-off run 5 lies inside the March engine of bank 3 of
buffer B (+49.9 ps). In sign-off run 7 (release 1.1) the worst path of the
block is that of ``idmap_out_tready`` to ``u_dedup.u_idmap_fifo.out_data[59]``
at +40.2 ps, and ``core_rst_n`` keeps +134.7 ps. The other rows were not
measured again. The output registers of the two streams are clocked
about 85 ps before the reference clock pin at SS (a timing session on the
final database of sign-off run 5), and the internal budget covers that
offset as well as the path from the pin. A ready that arrives later than the
450 ps budget takes its delay straight off this slack.

5.3 Margins at the Ports
------------------------

The worst setup slack of each port group in func at SS, as sign-off run 5
measured it, is listed below. These figures were not measured again on the
database of release 1.1 (section 5.2 gives the ready inputs of run 7).

.. Generated by scripts/port_tables.py from none: begin port_margins

==========================================  =========  ============
Ports                                       Direction  Worst slack
==========================================  =========  ============
``edge_in_*``                               input      +194.7 ps
``edge_in_tready``                          output     +209.3 ps
``idmap_out_tready``, ``csr_out_tready``    input      +56.5 ps
``idmap_out_*``, ``csr_out_*``              output     +222.6 ps
Register port                               input      +2,518.5 ps
Register port                               output     +2,482.0 ps
``scan_in``                                 input      +145.3 ps
``scan_out``                                output     +223.1 ps
==========================================  =========  ============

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
block's arcs, and keep the block's 909 ps bound on the resets in func.

6. Resets
=========

``core_rst_n`` and ``reg_rst_n`` are active-low asynchronous inputs, each
synchronized inside the block (asynchronous assert, synchronous release).
Both functional clocks must run while either reset is low, because the
datapath registers reset synchronously and the datapath root gate stays
open through the core reset. At power-up both resets are held low together
for at least 100 ns, and they may be released in either order.
After both have ended, the first transfer on each port is taken normally.
The minimum lengths are listed below.

==================  ==========  ================  ================
Reset               Minimum     ``core_clk``      ``reg_clk``
==================  ==========  ================  ================
``core_rst_n``      100 ns      110 periods       20 periods
``reg_rst_n``       100 ns      110 periods       20 periods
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
                   ``tready``, and a block or BIST run in flight is abandoned
                   with ABORTED set. DONE, REFUSED and TRUNCATED clear. The
                   register port keeps answering reads, and a core command
                   already sent is acknowledged once after the reset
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
change of ``scan_en``. In the scan enable gap check on sign-off run 7's
database the ``scan_en`` tree met that gap with 8.062 ns of setup slack and
9.714 ns of hold slack at SS (8.435 and 9.609 ns in run 5).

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
window. The group powers are listed below (checks on sign-off run 7's
database, TT).

=======  ===========  =========  =========
Group    Cell power   VDD drop   VSS drop
=======  ===========  =========  =========
0        6.90 mW      1.67 mV    2.80 mV
1        7.60 mW      1.70 mV    2.15 mV
2        9.06 mW      1.68 mV    2.19 mV
3        5.15 mW      1.52 mV    1.42 mV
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
set, which proves the compare. An engine takes 5,120 core cycles (4.65 us
at 1.1 GHz), 10 operations a word on each of two backgrounds, with all
banks in parallel. From the acknowledged write to the STATUS read that
showed BIST_BUSY clear, polling every 20 cycles, the testbench saw at most
5,171 core cycles in 13 runs on each netlist (checks on sign-off runs 5
and 7).

8. Estimates and Open Items
===========================

The PDK gives ``fakeram_256x64`` a typical Liberty view only. Its delays are
used at every corner with a 10% derate, twice the OCV of the cells, so the
timing of every path into and out of the macros at SS and FF is an
estimate. Every power and IR drop figure of section 3 rests on the macro
power of that view, and the macros draw half of the full-load power, so
these figures are estimates too. The simulations replace the macro with the
project's own model.

Sign-off run 7 ended SIGNOFF OPEN. The items below are not signed off.

=============================  ===============================================
Item                           State in sign-off run 7
=============================  ===============================================
Mutant check                   25 of 30 caught against 26 needed, as in
                               sign-off runs 3 to 7. Four survivors show at
                               no port in any run, and one only with a BIST
                               run across a shift window, outside the
                               specified modes
Global route overflow          1 gcell edge over the adjusted capacity after
                               the repair's incremental global route (0 after
                               the first route), over column A bank 2. The
                               router reports free tracks, the layer reserves
                               are unchanged, and detailed routing clears it
                               with no violation
Clock insertion delay          The latest ``core_clk`` sink is 380.3 ps at
                               SS against the release's aim of 350 ps
                               (436.0 ps in release 1.0). The chip must
                               balance its own tree to the insertion delays
                               of section 4.2
=============================  ===============================================

The ``scan_en`` gap is timed at SS only, and hold at FF is not run on it.
The shift windows cover 64 frames of one pattern pair.
