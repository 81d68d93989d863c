==========================
Lovebug-RXU Sign-off Runs
==========================

1. First full sign-off
======================

The first whole run of the sign-off command on ``lovebug_rxu`` read the
routed database of route run 5, which route run 6 replaced while the run was
going, so its layout checks mix the two runs. It read the synthesized netlist
of a later synthesis than the one the layout was made from. The run took 58
minutes with six cores, at commit ``9a45986``, and gave SIGNOFF FAIL with 21
checks passed.

The verdicts are listed below.

==============  =======  ======================================================
Check           Verdict  Figure or reason
==============  =======  ======================================================
lock, design    pass
bench           pass     block_cycles 3,746 (limit 3,800 at a run length of 4)
coverage        pass     99.3 % of lines, 98.7 % of branches
mutants         pass     86.7 % of all, 100 % of control
gatesim         pass     22 of 22 runs on both netlists
size            pass     46,975 cells against 100,000
slack           pass     setup +40.9 ps (func, SS), hold +3.3 ps (FF)
clocks          pass     skew 68 ps, clock-pin slew 43.6 ps at TT
electrical      pass
sdc             pass
constrained     pass
exceptions      pass
corners         pass
parasitics      pass
routing         pass     0 router violations, 563 mm of signal wire
power           pass     53.2 mW in the full-load window (25.3 mW macros)
grid, macros    pass
lvs             pass
ir              fail     8.21 % on VSS and 6.94 % on VDD at full load (limit 2.4)
drc             fail     1,831 markers of M7.W.2 on the grid's M7 pieces
placement       fail     848 cells against the merge-loop fence region
structure       fail     48 lockup latches and 30 unread inputs unlisted
crossings       fail     1,416 crossings unlisted
equiv           fail     2,286 registers differ (netlists of different RTL)
rtl             fail     317 registers and 9 macro clock pins differ
record          error    no row in runs/signoff.csv
==============  =======  ======================================================

These lines come from the report:

.. code-block:: text

   PASS  slack        90 of 90 items passed, 1491 s
   FAIL  ir           0 of 2 items passed, 2064 s
           fail drop/VSS: 8.2121 % (at most 2.4), 57.5 mV at clkbuf_leaf_24_u_clocks_u_dp_stagger1_gated_clock (43.092, 86.4)
   FAIL  drc          3 of 4 items passed, 3255 s
           fail rule/M7.W.2: 1831 of 'Max. horizontal width of M7 : 640nm' at (62.56, 100.17) in lovebug_rxu
   FAIL  placement    3 of 4 items passed, 75 s
           fail legal: check_placement: region placement (848): _050156_, _052904_ and 846 more

2. Causes and fixes
===================

The IR drop came from the grid, which had M8 only on the three band
boundaries, so current from the twelve bumps could not spread across the
core on M9 alone. The grid now has M8 and M9 pairs every 5.2 um over the
whole core, fed from M5 straps, and the project's IR script reads 15.0 mV on
VDD and 14.5 mV on VSS at 1.25 times full load on the placed design, against
41.4 and 39.2 mV before (power grid run record). The M7.W.2 markers lie on
the M7 pieces of the old grid's via stacks. The new grid's stacks from M5 to
M8 also have M7 pieces, and the deck has not been run on them yet.

The placement failure came from the region that fences the merge select loop
during global placement. Tree and repair buffers join no group, so the final
database broke the region rule. The region is now dropped before the clock
tree.

The structure and crossings entries were written from the run's drafts: the
lockup latches, the ignored ``tkeep`` and ``reg_wdata`` bits, the toggle
synchronizers, the qualified command and status fields, and the reset
inputs. The equivalence checks compared netlists and RTL of different
revisions. All of these wait for the next whole run, which rebuilds every
file from one commit.

3. Second full sign-off, rebuilt from a clean checkout
======================================================

``make signoff`` ran at commit ``6590aa2`` in a fresh clone: synthesis,
placement, the clock trees, routing, the ECO round, the views and the
picture, then the whole sign-off with six cores (47 minutes for the sign-off
itself), with the new power grid and the fence dropped before the tree. The
verdict was SIGNOFF FAIL with 20 checks passed. The run used the pending
list of its commit, so structure and placement failed only on rows under
which nothing failed any more; those rows were then removed.

The table below compares the two runs.

==================  =========================  =========================
Figure              Sign-off 1                 Sign-off 2
==================  =========================  =========================
Setup, func SS      +40.9 ps                   +11.5 ps
Hold, FF            +3.3 ps                    +3.2 ps
IR drop VDD / VSS   6.94 % / 8.21 %            3.17 % / 2.75 %
DRC M7.W.2          1,831                      324
Placement legal     848 cells off the fence    pass
Structure           unlisted latches, inputs   pass
Crossings           1,416 unlisted             2 items fail
Electrical          pass                       6 slew pins over (358 ps)
rtl, registers      317 differ                 9 macro gates differ
equiv, registers    2,286 differ               51 clock gates differ
Cell area           10,776 um2                 10,458 um2
Power               53.2 mW                    51.8 mW
==================  =========================  =========================

The IR drop fell by more than half with M8 over every row but is still
above 2.4 %, at leaf buffers of the datapath tree near the middle of the
core. The remaining DRC markers sit on the M7 pieces of the stacks from M5
to M8. The six slew misses lie on two rebuffer chains that the repair left
at 358 ps against 320 ps. The project's checks on the final database ran
with no simulator command, because the make include had lost it, and were
run again afterwards (``runs/checks.rst``).

4. Third full sign-off
======================

``make signoff`` ran at commit ``5d66243`` in a fresh clone, with
``SIGNOFF_RECORD=1`` and ten cores (30 minutes for the sign-off command,
8 minutes for the rebuild to GDS). It was the first run with the macro
gates on their band's stagger clock in the RTL, the lockups on the stagger
clocks, the members held in their bands, and the grid of
``runs/pdn.rst`` section 9. The verdict was SIGNOFF FAIL with 24 checks
passed.

The table below compares it with sign-off run 2.

==================  =========================  =========================
Figure              Sign-off 2                 Sign-off 3
==================  =========================  =========================
Setup, func SS      +11.5 ps                   +73.8 ps
Hold, FF            +3.2 ps                    +3.7 ps
IR drop VDD / VSS   3.17 % / 2.75 %            0.92 % / 0.83 %
DRC markers judged  324 (M7.W.2)               0
Electrical          6 slew pins over           1 port meets logic
rtl, equiv          60 points differ           pass
Crossings           2 items fail               pass
Mutants, all        86.7 %                     83.3 %
Cell area           10,458 um2                 10,488 um2
Power               51.8 mW                    50.8 mW
==================  =========================  =========================

These lines come from the report:

.. code-block:: text

   PASS  drop/VDD: 0.91857 % (at most 2.4), 6.43 mV at clkbuf_0__018243_ (58.536, 129.87)
   PASS  deck: ran 258 rules; drc_violations 0
   FAIL  port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[6]
   FAIL  all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)

The DRC markers of run 2 were not on the stacks from M5 to M8, as section
3 said, but on the stacks from the macros' M4 bars to the 1.6 um M9 straps.
The slew repair at the end of the ECO round found nothing to mend, and no
pin is over the limit. ``ir``, ``drc`` and ``record`` failed only on their
pending rows, which were then removed.

``scan_out[6]`` was driven by the QN of a register-port flop that also
feeds logic. The stitching now gives each chain's port a buffer of its
own. The RTL change moved the mutant draw: five of 30 survive, 19 and 21
among them, which change only clock activity that no port shows (stagger
gate 2 always open, the datapath root gate always open). They stand in the
pending list as a limit of the check, and the new unit bench of the clock
unit catches both. The floorplan target check found the macros written as
placed, since the finish stage gave every FIRM instance back as placed; it
now skips the macros.

5. Fourth full sign-off
=======================

``make signoff`` ran at commit ``e51f8e4`` in a fresh clone, with
``SIGNOFF_RECORD=1`` and eight cores (34 minutes for the sign-off command),
with the scan_out buffers and the macros kept fixed. The verdict was
SIGNOFF OPEN with 27 checks passed and one open, and ``runs/signoff.csv``
holds its figures.

==================  =========================  =========================
Figure              Sign-off 3                 Sign-off 4
==================  =========================  =========================
Setup, func SS      +73.8 ps                   +32.7 ps
Hold, FF            +3.7 ps                    +3.9 ps
IR drop VDD / VSS   0.92 % / 0.83 %            0.88 % / 0.94 %
DRC markers judged  0                          0
Electrical          1 port meets logic         pass
Mutants, all        83.3 %                     83.3 % (open, tool row)
Cell area           10,488 um2                 10,479 um2
Power               50.8 mW                    50.6 mW
Floorplan targets   macros not fixed           pass
==================  =========================  =========================

These lines come from the report:

.. code-block:: text

   PASS  slack        90 of 90 items passed
           setup/func/SS: 0.032716 ns (at least 0), csr_out_tready to u_csr.u_output_fifo.out_data[50]$_DFFE_PP_/D
           hold/func/FF: 0.003881 ns (at least 0), u_csr.u_output_fifo.out_data[76]$_DFFE_PP_/QN to u_csr.u_output_fifo.storage[7][51]$_DFFE_PP_/SI
   PASS  ir           drop/VSS: 0.941 % (at most 2.4), 6.59 mV at clkbuf_leaf_1_u_clocks_u_dp_stagger0_gated_clock (43.2, 51.3)
   OPEN  mutants      all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
   SIGNOFF OPEN lovebug_rxu (not signed off): 27 passed; open: mutants

The worst setup path now starts at the ``csr_out_tready`` input, whose
buffer feeds the load enable of the output register. Its slack is 41 ps
less than the worst of run 3, which lay inside the merge node. The deck ran on 74 of the
die's 368 windows, as the command draws them, and 49,392 markers in the 16
rules that stock blocks also break were not judged. The mutant survivors
are those of run 3.


6. Margins by mode and corner
=============================

The worst setup and hold path of each mode at each corner are given below
for the final databases of sign-off run 7 (release 1.1, commit
``2daa80b``) and sign-off run 5 (release 1.0, commit ``b9b99a1``), once
from the parasitics that the finish stage extracted and once from the
sign-off command. ``make margins`` runs ``flow/margins.tcl`` under the
router in one session a corner, with the func, mbist, shift and capture
modes loaded, each with its own constraints. Setup is the worst of the late
checks and hold the worst of the early checks. The sign-off command
extracts the parasitics again, times them in OpenROAD, and its slack check
gives the worst path of each mode and corner.

The slacks are listed below in ps.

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

In run 7 the least setup slack is that of ``idmap_out_tready`` to
``u_dedup.u_idmap_fifo.out_data[59]`` in func and mbist at SS (+40.2 ps),
9.7 ps below run 5's, within the release's allowance of 10 ps. The flow's
timer reads +31.1 ps there on ``u_merge.g_bank[3].u_odd_fifo.head[0][1]``
to ``u_merge.g_lane[0].u_lane.take_even``, a path between two merged
leaf gates of the merge unit. The least hold slack is +5.9 ps at FF, into the
address pins of the SRAM of buffer C bank 0, against +4.8 ps in run 5.
The ECO round mends setup to 55 ps and hold to 8 ps on the flow's timer,
since the sign-off read the new tree 3 ps worse in hold and the ready paths
7 ps worse in setup than the flow did.

The paths of run 5 are named below by startpoint and endpoint, as in the
table of the earlier record. Both timers found the same setup paths there.

====  ========================================================  =====================================================
Path  Startpoint                                                Endpoint
====  ========================================================  =====================================================
S1    ``u_buffer_b.u_bank3.u_mbist.element_q[0]$_DFFE_PP_/QN``  ``u_buffer_b.u_bank3.u_mbist.drain_q[1]$_DFFE_PP_/D``
S2    ``idmap_out_tready``                                      ``u_dedup.u_idmap_fifo.out_data[28]$_DFFE_PP_/D``
S3    ``csr_out_tready``                                        ``u_csr.u_output_fifo.out_data[54]$_DFFE_PP_/D``
S4    ``core_rst_n``                                            ``u_buffer_b.u_bank3.u_mbist.drain_q[1]$_DFFE_PP_/D``
H1    ``u_regs.snapshot_q[74]$_DFFE_PP_/QN``                    ``u_presort.read_index[6]$_DFFE_PP_/SI``
H2    ``u_csr.u_output_fifo.out_data[117]$_DFFE_PP_/QN``        ``u_csr.u_output_fifo.storage[0][88]$_DFFE_PP_/SI``
H3    ``u_regs.snapshot_q[53]$_DFFE_PP_/QN``                    ``u_regs.copy_q[58]$_DFFE_PP_/SI``
H4    ``u_csr.u_output_fifo.out_data[37]$_DFFE_PP_/QN``         ``u_csr.u_output_fifo.storage[6][37]$_DFFE_PP_/SI``
H5    ``u_input.arrival_index[4]$_DFFE_PP_/QN``                 ``u_input.skid[0][77]$_DFFE_PP_/SI``
====  ========================================================  =====================================================

Every mode meets setup and hold at every corner in both timers. The least
setup slack is in func and mbist at SS, inside the March engine of bank 3
of buffer B. The ready inputs, which held the worst setup path in sign-off
run 4, keep +56.5 ps (``idmap_out_tready``) and +66.8 ps
(``csr_out_tready``) at SS in the sign-off command, and they hold the
worst setup path of func and mbist at TT and FF. The least hold slack is at FF, on scan
links between flops of one unit. mbist reads the same as func, since its
constraints are those of func. The setup paths of shift and capture start
at ``core_rst_n``, which drives the synchronized resets directly in the
test modes.

The sign-off command's setup is 0.1 to 10.8 ps better than the flow's, and
its hold lies within 1.2 ps of the flow's. Its hold paths
differ from the flow's at TT and FF, where the flow's final timing report
has its five worst hold endpoints of ``core_clk`` at FF within 0.3 ps of
each other.

The script stops with an error if a loaded net has no parasitics or if a
mode has no path at a corner. Parasitics without the 425 nets named
``*gated_clock`` stopped it with FLW-0173, on the database of the build at
commit ``98845e0``, and this was not repeated on the database of run 5. A
mode without paths was not provoked. Pulse width, slew and capacitance are
not part of this table.


7. Sign-off run 5
=================

``make signoff`` ran at commit ``b9b99a1`` in a fresh clone, with
``SIGNOFF_RECORD=1`` and eight cores (37 minutes for the sign-off command).
It was the first run with the outline fixed in the settings and with the
merge fence in two halves about the bank gap (Lovebug-RXU Clock Tree and
Routing Runs, section 8). The RTL and the bench were those of run 4. The
verdict was SIGNOFF OPEN with 28 checks passed and one open, and the
record option wrote its 21 figures to ``runs/signoff.csv`` of that clone.

The table below compares it with sign-off run 4.

============================  ========================  ==============================
Figure                        Sign-off 4                Sign-off 5
============================  ========================  ==============================
Verdict                       SIGNOFF OPEN              SIGNOFF OPEN
Checks passed                 27, mutants open          28, mutants open
Setup, func SS                +32.7 ps                  +49.9 ps
Hold, FF                      +3.9 ps                   +4.8 ps
IR drop VDD / VSS             0.88 % / 0.94 %           0.73 % / 0.92 %
DRC markers judged            0                         0
Power                         50.6 mW                   51.3 mW
Placed cells                  56,955                    56,307
Cell area                     10,479 um2                10,458 um2
Utilization                   56.5 %                    56.4 %
Global route overflow         13 gcell edges (11 at     2 gcell edges (0 at first
                              first route)              route)
Coverage, lines / branches    99.3 % / 98.7 %           99.3 % / 98.7 %
Mutants, all                  83.3 %, 25 of 30          83.3 %, 25 of 30
============================  ========================  ==============================

These lines come from the report:

.. code-block:: text

   PASS  slack        90 of 90 items passed
           setup/func/SS: 0.049926 ns (at least 0), u_buffer_b.u_bank3.u_mbist.element_q[0]$_DFFE_PP_/QN to u_buffer_b.u_bank3.u_mbist.drain_q[1]$_DFFE_PP_/D
           hold/func/FF: 0.004849 ns (at least 0), u_input.arrival_index[4]$_DFFE_PP_/QN to u_input.skid[0][77]$_DFFE_PP_/SI
   PASS  ir           drop/VSS: 0.916 % (at most 2.4), 6.41 mV at clkbuf_leaf_6_u_clocks_u_dp_stagger1_gated_clock (86.292, 95.58)
   PASS  drc          3 of 3 items passed
           note: 45783 markers lie in 15 rules that stock blocks break too, and are not judged
   OPEN  mutants      all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
   SIGNOFF OPEN lovebug_rxu (not signed off): 28 passed; open: mutants

The worst setup path moved off the ``csr_out_tready`` input, which gained
34 ps, to a path inside the March engine of bank 3 of buffer B, whose
slack is 17 ps more than the worst of run 4. The rebuilt check passed
where run 4 had no rebuilt view listed, which accounts for the 28th
check. Hold moved by 1.0 ps, the VDD drop by 1.0 mV, the VSS drop by
0.2 mV and power by 0.7 mW. The final database has 648 fewer cells and
9,700 um more signal wire, and the stock markers that the deck does not
judge fell from 49,392 in 16 rules to 45,783 in 15. The mutant survivors
are those of runs 3 and 4.

8. Sign-off run 7
=================

Sign-off run 7 is ``make signoff`` with ``SIGNOFF_RECORD=1`` from a clean
checkout of commit ``2daa80b`` (release 1.1), on the rebuilt clock tree of
the Lovebug-RXU Clock Network Power record, section 4. It took 73 min, and
the wrapper ended with 16 steps passed and none failed. The sign-off
command's verdict is below.

.. code-block:: text

   SIGNOFF OPEN lovebug_rxu (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record

The recorded figures against run 5 are listed below.

==============================  ============  ============
Figure                          Run 5         Run 7
==============================  ============  ============
Setup, worst                    +49.9 ps      +40.2 ps
Hold, worst                     +4.8 ps       +5.9 ps
Power, full-load window         51.28 mW      44.93 mW
Clock power (sign-off's group)  13.3 mW       7.18 mW
Cell area                       10,458 um2    9,734 um2
Wire length                     500,190 um    495,680 um
Timed endpoints                 139,590       133,830
Static IR, VSS                  0.92%         0.78%
==============================  ============  ============

The DRC deck found 47,106 markers in the 15 rules that stock blocks also
break, against 45,783 in run 5, and none in any other rule. The run's own
``make clock-power`` step measured the clock network at 7.312 mW at full
load (13.515 mW in release 1.0).

9. Sign-off run 8
=================

Sign-off run 8 is ``make signoff`` with ``SIGNOFF_RECORD=1`` from a clean
checkout of commit ``c827482`` (release 1.2), on the spare layout of the
Lovebug-RXU Spare Cell Runs record. It took 97 min, and the wrapper ended
with 20 of 23 steps passed and three listed misses, the latest
``core_clk`` sink and the two power aims of release 1.2. The sign-off
command's verdict is below.

.. code-block:: text

   SIGNOFF OPEN lovebug_rxu (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record

The recorded figures against run 7 are listed below.

==============================  ============  ============
Figure                          Run 7         Run 8
==============================  ============  ============
Setup, worst                    +40.2 ps      +47.9 ps
Hold, worst                     +5.9 ps       +5.4 ps
Power, full-load window         44.93 mW      45.56 mW
Cell area, spares included      9,734 um2     10,025 um2
Wire length                     495,680 um    498,110 um
Timed endpoints                 133,830       133,850
Static IR, VDD and VSS          0.58%, 0.78%  0.60%, 0.67%
==============================  ============  ============

The DRC deck found 46,142 markers in the 17 rules that stock blocks also
break, against 47,106 in 15 rules in run 7, and none in any other rule.
The structure, equivalence, LVS and crossing checks pass with the 2,231
spare cells in, and the sign-off command lists none of them. The run's own
``make clock-power`` step measured the clock network at 7.862 mW at full
load (7.312 mW in release 1.1), the release aim that it misses.

10. Sign-off run 9
==================

Sign-off run 9 is ``make signoff`` with ``SIGNOFF_RECORD=1`` from a clean
checkout of commit ``151e0ce`` (release 1.2.1), which builds release 1.2
and then its metal-only ECO, release 1.2.1, and signs off both. It took
about 200 min, 32 of them in each of the two project check steps and 32
and 30 in the two sign-off runs. Release 1.2's final DEF, netlist and
parasitics are byte for byte run 8's, and its recorded figures equal run
8's, so ``runs/signoff.csv`` kept its release 1.2 rows. The wrapper ended
with 34 steps passed, 0 failed and the three listed misses of release 1.2.
The sign-off command's verdicts are below.

.. code-block:: text

   SIGNOFF OPEN lovebug_rxu (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF OPEN lovebug_rxu_eco121 (not signed off): 29 passed; open: mutants; not applicable: antenna, levels, faults, record

Release 1.2.1's configuration adds the ``frozen`` check (18 of 18 items)
and its goals (cells added, removed, moved and resized 0; nets rerouted
9). Its figures against release 1.2's are in the Lovebug-RXU Release
1.2.1 ECO Run record, section 6, and in the release record, section 8.3.

11. Sign-off run 10
===================

Sign-off run 10 is ``make signoff`` with ``SIGNOFF_RECORD=1`` from a clean
checkout of commit ``2941304`` with an empty build folder, the first full
run of release 2.0. Its final DEF and netlist are byte for byte those of
the build that the views committed in ``2941304`` came from. The wrapper's
steps ended as below, and the sign-off command's verdict was:

.. code-block:: text

   SIGNOFF FAIL lovebug_rxu_1g2 (not signed off): 19 passed; failed: design, bench, coverage, mutants, gatesim, power, ir, clocks, electrical, goals; not applicable: frozen, antenna, levels, faults, record

=========================  ========  ===================================================
Step                       Result    Note
=========================  ========  ===================================================
Rebuild to GDS             pass      synthesis 23 s, placement 39 s, route 441 s, ECO
                                     rounds 295 s
Floorplan targets          pass      112 spare groups, 2.98% of the logic
Project checks             pass      42 min; the power and BIST checks ran the bench at
                                     0.909 ns and were run again at ``cfa716c``
Scan enable gap            pass
Clock report               pass      latest core_clk sink 357.1 ps at SS
Clock slew                 fail      5,284 pins over 60 ps at SS, 104.8 ps worst
Clock self-test            pass
Insertion delay aim        listed    357.1 ps against 350 ps
Margins                    pass      setup +58.8 ps at SS, hold +6.2 ps at FF
Port tables                pass      written into the run's own checkout only
Clock power                fail      vcd and propagated activity 8.9% apart (the bench
                                     at 0.909 ns); 8.604 mW at ``cfa716c``, pass
Hand-off                   fail      model comparison, 404 failures on the east outputs'
                                     earliest arcs
IR pictures                pass
=========================  ========  ===================================================

The sign-off command found no bench, because the wrapper did not run
``make bench-sources`` before it, so design, bench, coverage, mutants,
gatesim, power, IR and the cycles goal could not run (the wrapper now
writes the bench first). Its other checks gave setup at SS +66.7 ps in
func and mbist and +618.2 ps in shift and capture, hold at FF +6.2 ps in
every mode, DRC with 0 markers beyond the stock classes (46,014 stock
markers) and LVS passed. ``clocks`` failed on the clock pin slew at TT
(67.9 ps, 196 pins over 60 ps) and ``electrical`` on 207 east output ports
that the output multiplexers drive with no buffer between. The wrapper
ended with 19 steps passed, 5 failed and 1 listed miss. The faults and
their fixes are in the Lovebug-RXU Release 2.0 Timing Closure record,
section 5. ``runs/signoff.csv`` was not renewed from run
10, since the head of main no longer builds its database.

12. Sign-off run 11
===================

Sign-off run 11 is ``make signoff`` with ``SIGNOFF_RECORD=1`` and
``SIGNOFF_RUN_NAME="sign-off run 11"`` from a clean checkout of commit
``f9e202a`` with an empty build folder (164 min). Its final DEF, netlist
and parasitics are byte for byte those of the flow's dev build of
``5a59f37``, whose hand-off views are committed. The wrapper's steps ended
as below, and the sign-off command's verdict was:

.. code-block:: text

   SIGNOFF FAIL lovebug_rxu_1g2 (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, levels, faults, record

=========================  ========  ===================================================
Step                       Result    Note
=========================  ========  ===================================================
Rebuild to GDS             pass      synthesis 22 s, placement 35 s, route 336 s, ECO
                                     rounds 309 s
Floorplan targets          pass      81 spare groups, 2.06% of the routed logic
Project checks             pass      43 min; scan 65,152 bits, 0 mismatches; BIST 13
                                     runs on each netlist; idle 7.3%; IR 5.68 / 6.41 mV
                                     at 1.25 times full load, 2.88 mV in shift
Scan enable gap            pass      +8.343 ns
Clock report               pass      latest core_clk sink 362.1 ps at SS
Clock slew                 pass      55.8 ps worst at SS, every corner within 60 ps
Clock self-test            pass
Insertion delay aim        fail      362.1 ps against 350 ps (listed from ``ba45dcf``)
Margins                    pass      setup +39.5 ps at SS, hold +8.1 ps at FF (flow)
Port tables                pass      written into the run's checkout, copied to main
Clock power                pass      9.209 mW vcd, 9.212 mW propagated
Hand-off                   pass      model comparison 0 failures
IR pictures                pass
Sign-off command           fail      clocks, on the stale pending row alone
Setup and hold aims        pass      +49.4 ps at SS, +5.4 ps at FF
Energy a cycle aim         pass      49.972 mW against 51.2 mW
Clock network aim          fail      9.209 mW against 8.580 mW (listed from ``ba45dcf``)
Overflow aim               listed    3 gcell edges
=========================  ========  ===================================================

The sign-off command passed 28 checks with every item, among them slack
(90 of 90: setup +49.4 ps at SS in func and mbist, hold +5.4 ps at FF in
every mode), electrical (25 of 25, the port buffer rule included), design,
bench (17 of 17), coverage (99.3% of lines, 98.6% of branches), mutants
(86.7%, control 100%), gatesim, equiv, power (49.972 mW), IR (0.73%),
LVS, DRC (0 markers beyond the stock classes, 47,283 stock markers),
rebuilt (8 of 8 against the committed views) and goals (3 of 3, 3,747
cycles a block). ``clocks`` passed 38 of 39 items, the clock pin slew at
TT (30.4 ps) and the port skew (17.6 ps) among them, and failed on its
pending item alone: the checkout still carried run 10's row for the clock
pin slew, which nothing failed under. ``runs/signoff.csv`` was renewed
from this run. The comparison with release 1.2.1 and the ``--release``
run are in the Lovebug-RXU Releases record, section 9.

13. Sign-off run 12
===================

Sign-off run 12 is ``make signoff`` with ``SIGNOFF_RECORD=1`` and
``SIGNOFF_RUN_NAME="sign-off run 12"`` from a clean checkout of commit
``c7e2e95`` with an empty build folder (150 min). It builds release 2.0.1,
release 2.0 with the three repairs of the RTL. Its final DEF, netlist and
parasitics are byte for byte those of the flow's dev build of the same
sources, whose hand-off views were committed in ``d10924e`` after the run's
checkout was taken. The wrapper ended with 21 steps passed, 1 failed and 3
listed misses, and the sign-off command's verdict was:

.. code-block:: text

   SIGNOFF FAIL lovebug_rxu_1g2 (not signed off): 27 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults, record

=========================  ========  ===================================================
Step                       Result    Note
=========================  ========  ===================================================
Rebuild to GDS             pass      synthesis 15 s, placement 25 s, route 208 s, ECO
                                     rounds 184 s
Floorplan targets          pass      82 spare groups, 2.11% of the logic
Project checks             pass      35 min; scan 65,216 bits, 0 mismatches; BIST 13
                                     runs on each netlist; idle 7.96%, waiting 7.96%;
                                     IR 5.13 / 7.36 mV at 1.25 times full load, 2.96 mV
                                     in shift
Scan enable gap            pass      +8.109 ns
Clock report               pass      latest core_clk sink 361.4 ps at SS
Clock slew                 pass      56.2 ps worst at SS, every corner within 60 ps
Clock self-test            pass
Insertion delay aim        listed    361.4 ps against 350 ps
Margins                    pass      setup +54.0 ps at SS, hold +8.0 ps at FF (flow)
Port tables                pass      written into the run's checkout, copied to main
Clock power                pass      9.044 mW vcd, 9.047 mW propagated
Hand-off                   pass      model comparison 0 failures
IR pictures                pass
Sign-off command           fail      rebuilt: the checkout's views are release 2.0's
Setup and hold aims        pass      +52.2 ps at SS, +6.9 ps at FF
Energy a cycle aim         pass      49.742 mW against 51.2 mW
Clock network aim          listed    9.047 mW against 8.580 mW
Overflow aim               listed    2 gcell edges
=========================  ========  ===================================================

The sign-off command passed 27 checks with every item, among them slack
(90 of 90: setup +52.2 ps at SS in func and mbist, hold +6.9 ps at FF in
every mode), clocks (38 of 38, clock pin slew at TT 31.0 ps, port skew
18.3 ps), electrical (25 of 25), crossings (15 of 15, the new
``u_regs.abandoned_q`` synchroniser among them), design, bench (17 of
17), coverage (99.4% of lines, 98.8% of branches), mutants (86.7%, control
100%), gatesim, equiv, rtl, power (49.742 mW), IR (0.84%), LVS, DRC (0
markers beyond the stock classes, 46,897 stock markers) and goals (3 of 3,
3,747 cycles a block). ``rebuilt`` failed on all eight views, since the
checkout still held release 2.0's; ``lock`` found nothing to compare in
the clean checkout and was not applicable there. The ``--release``
run from a checkout with the views is in the Lovebug-RXU Releases record,
section 10.3.
