==================================
Lovebug-RXU Release 1.2.1 ECO Run
==================================

1. Change
=========

From release 1.2.1 an accepted START clears DONE and TRUNCATED in the core
cycle in which it is accepted; a refused START clears nothing (Lovebug-RXU
Interface Specification, sections 5.2, 6 and 7). A driver that writes
START and polls STATUS without a CLEAR no longer sees the previous block's
DONE. The RTL change is two terms in ``rxu_seq`` (``eco/rxu_seq.patch``):

.. code-block:: text

   done_q      <= (done_q && !command_clear && !start_accepted) || block_done;
   truncated_q <= (truncated_q && !command_clear && !start_accepted) || (truncated && in_flight_q);

``start_accepted`` needs ``in_flight_q`` at 0, and both events need it at 1
(Lovebug-RXU Specification, section 15.1), so no event meets an accepted
START and no order of clear and set had to be chosen.

The change is made as a metal-only ECO on release 1.2's final database
(``make finish eco``), which stays as it is: release 1.2's RTL, scripts and
database are unchanged, and the patches in ``eco/`` go onto copies in
``build/eco121/src``. All figures below come from sign-off run 9, the
clean build of ``make signoff`` that builds release 1.2 and then release
1.2.1, unless a row names another run.

2. ECO Stage
============

``flow/eco_status.tcl`` (``make eco121-layout``) runs in one session of
the router on release 1.2's final ``.odb``:

#. It finds the status logic by structure and stops on anything else:
   ``u_seq.done_q``'s D is an AO32 (``_059361_``) whose A3 is on
   ``command_clear_q``'s QN, and ``u_seq.truncated_q``'s D a NOR2 of an
   OA33 (``_059357_``) whose A1 is an inverter of that QN and whose A2 and
   A3 are on ``truncated_q``'s QN. Run on release 1.2.1's own database,
   the stage stops there (FLW-0304, A3 no longer on the clear), so the
   change cannot be applied twice.
#. It asks for the spare group nearest the centroid of the six cells that
   the change joins (the two gates and the four registers) with a free
   NAND2, OAI21 and inverter, and in it for the free cell of each kind
   nearest that centroid. A spare is free while every input is on its
   group's tie-low and its output is open. The script names the answer
   and stops on another one; the first draft named ``oai21_1`` and
   ``inv_0`` and was stopped twice (FLW-0309) before the names were set to
   the query's.
#. It rewires the three spares and the two gate pins (section 3), having
   taken ``dont_touch`` off the three spares and their tie net for the
   edit and put it back after. It then compares every instance's master,
   place, orientation and status with the start and stops on any change.
#. Every net that the edit did not touch becomes special for the route,
   with its wires copied shape by shape as special wiring and its own wire
   set aside. The nine touched nets lose their wires and are routed,
   globally and in detail, on M2 to M4 alone, with the router's antenna
   cure off (``tools/hooks/eco_route_args.tcl``), since a cure may add
   diode cells. Afterwards the held nets get their own wires back.
#. It checks that every touched net is routed, that its shapes lie on M1
   to M4 and VIA12 to VIA34 only, and the antenna rules (0 violations),
   and writes the final database, DEF, netlist and parasitics into
   ``build/eco121/final``.

The stage takes 14 s on 4 threads. Its DEF differs from release 1.2's
final DEF in the net count and in the nine nets alone; two runs of the
stage gave byte-identical DEF and netlist.

3. Spares and Nets
==================

The spares come from group 55, whose centre lies 3.7 um from
``u_seq.done_q``. Places are the cells' origins (``eco.rpt``).

========================  =======================  ==================  ========================================
Spare                     Master                   Place (um)          Pins
========================  =======================  ==================  ========================================
``spare_g55_nand2_0``     ``NAND2x1_ASAP7_75t_R``  92.934, 25.920      A ``in_flight_q``/QN, B ``bist_running_q``/QN,
                                                                       Y ``eco121_busy``
``spare_g55_oai21_0``     ``OAI21x1_ASAP7_75t_R``  94.338, 25.650      A1 ``command_start_q``/QN, A2 ``eco121_busy``,
                                                                       B ``command_clear_q``/QN,
                                                                       Y ``eco121_status_clear``
``spare_g55_inv_2``       ``INVx2_ASAP7_75t_R``    93.366, 26.460      A ``eco121_status_clear``,
                                                                       Y ``eco121_status_keep``
========================  =======================  ==================  ========================================

Two pins move: ``_059361_/A3`` (done_q's AO32) from ``command_clear_q``'s
QN to ``eco121_status_keep``, and ``_059357_/A1`` (truncated_q's OA33)
from the inverted clear to ``eco121_status_clear``. The nine nets
rerouted are below; lengths are the wire shapes' long sides.

=========================  ====  =============================================
Net                        Pins  Wires and vias
=========================  ====  =============================================
``_001959_``               5     M2 0.36, M3 7.41, M4 3.29 um; 14 vias
``_001960_``               4     M2 0.20, M3 3.92 um; 9 vias
``_001973_``               5     M2 0.18, M3 5.32, M4 2.56 um; 15 vias
``_002203_``               5     M2 0.14, M3 3.86, M4 3.91 um; 16 vias
``_030322_``               2     M2 0.11, M3 0.08, M4 1.07 um; 6 vias
``spare_g55_low``          39    M2 5.18, M3 3.19 um; 63 vias
``eco121_busy``            2     M2 0.05, M3 0.23, M4 1.32 um; 6 vias
``eco121_status_clear``    3     M2 0.05, M3 6.79, M4 4.26 um; 9 vias
``eco121_status_keep``     2     M2 0.27, M3 1.08, M4 2.15 um; 6 vias
=========================  ====  =============================================

``_001959_`` to ``_002203_`` are the QN nets of ``bist_running_q``,
``in_flight_q``, ``command_start_q`` and ``command_clear_q``;
``_030322_`` is the inverted clear, which keeps its other load; the tie net
of group 55 loses the seven inputs of the three cells. 56,439 nets kept
their wires. The router reported 0 violations.

4. Layers
=========

``scripts/gds_layers.py`` (``make eco121-layers``) compares release 1.2.1's
GDS with release 1.2's: the cells below the top by name, the top's
instances (cells and vias) by cell and placement, and the top's own shapes
by XOR. M1 differs only through the new VIA12 instances, whose cells hold
M1 pads.

===========  =====================  ==================  =====================
Layer        Differing instances    Differing polygons  XOR area (um2)
===========  =====================  ==================  =====================
M1           33                     0                   0
V1           33                     0                   0
M2           84                     46                  0.196
V2           51                     0                   0
M3           83                     40                  0.729
V3           32                     0                   0
M4           32                     14                  0.603
===========  =====================  ==================  =====================

Every other layer, base layers, V4 and every layer above, is equal to
release 1.2's, so the aim of a change confined to M1 to M4 and their vias
is met and the masks from V4 up are reused. The comparison's self-test
rejected a box on M5 in the top, a filler moved by 54 nm (on the base
layers and V0) and a box added to an inverter cell on GATE.

5. Frozen Figures
=================

The sign-off's ``frozen`` check compares release 1.2.1's DEF with release
1.2's final DEF (``[frozen]`` of ``signoff/lovebug_rxu_eco121.toml``): the
base layers, ports, pins, pin order, outline and clock tree are kept, and
V4 to Pad are frozen layers.

==================  =======  ======
Figure              Value    Goal
==================  =======  ======
``cells_added``     0        0
``cells_removed``   0        0
``cells_moved``     0        0
``cells_resized``   0        0
``nets_rerouted``   9        none
==================  =======  ======

6. Timing
=========

Sign-off run 9 timed both releases with the sign-off's own extraction,
every mode at SS, TT and FF. The worst slacks by mode are below (ps).

===========  ==================  ==================  ==================  ==================
Mode         Setup SS, 1.2       Setup SS, 1.2.1     Hold FF, 1.2        Hold FF, 1.2.1
===========  ==================  ==================  ==================  ==================
func         +47.9               +47.9               +5.9                +5.9
mbist        +47.9               +47.9               +5.9                +5.9
shift        +446.3              +446.3              +5.4                +5.4
capture      +440.4              +440.4              +5.4                +5.4
===========  ==================  ==================  ==================  ==================

The worst setup slack of release 1.2.1 equals release 1.2's (+47.858 ps;
the aim allowed 2 ps less), and the worst hold is +5.38 ps at FF (at
least +4.8 ps asked). Among all figures of the two sign-off reports, setup
at TT in func and mbist moved most, from +181.6 to +181.2 ps, and setup
in capture at SS by 4 fs; the core_clk arrival at SS rose by 0.35 fs on
average, the wire length by 18 um (M2 -7, M3 +14, M4 +12 um) and the vias
by 34. Full-load power is 45.5615 mW in both.

The flow's own report (``make eco121-paths``, func, extracted parasitics,
added after run 9 and run on final files that are byte for byte run 9's
DEF, netlist and parasitics of both releases) shows where the change moved
slack. The worst hold into ``done_q`` was the clear path and is now
``done_q``'s own hold loop, since the clear path runs through two more
gates; the registers whose QN nets carry a new spare input lose up to
25.5 ps of setup on their own worst paths, which keep over 200 ps.

==========================================  ======  ==========  ==========  ==========  ==========
End                                         Check   1.2, SS     1.2.1, SS   1.2, FF     1.2.1, FF
==========================================  ======  ==========  ==========  ==========  ==========
into ``u_seq.done_q``                       setup   +362.4      +362.5      +620.1      +620.0
into ``u_seq.done_q``                       hold    +108.7      +115.6      +42.7       +47.7
into ``u_seq.truncated_q``                  setup   +459.1      +459.1      +680.2      +680.1
into ``u_seq.truncated_q``                  hold    +105.9      +106.0      +44.5       +44.6
from ``u_regs.command_clear_q``             setup   +604.2      +585.5      +747.9      +738.3
from ``u_regs.command_start_q``             setup   +309.8      +296.4      +599.1      +592.0
from ``u_seq.in_flight_q``                  setup   +240.3      +214.8      +562.4      +551.6
from ``u_seq.bist_running_q``               setup   +252.7      +226.2      +570.5      +559.6
==========================================  ======  ==========  ==========  ==========  ==========

The flow's margin report (``make eco121-margins``) is byte for byte release
1.2's: the worst path of every mode and corner is unchanged.

7. Function
===========

The patched bench adds a twelfth run, ``+test=status``, and checks in every
START alone that DONE and TRUNCATED read 0 after the ack. The run covers a
STATUS read back to back with the START's ack and STATUS polled through
each block (DONE and TRUNCATED at 0 while BUSY, DONE at 1 after), a
truncated block whose TRUNCATED the next accepted START clears, a START
refused during BIST that leaves DONE and TRUNCATED, an accepted START that
keeps REFUSED, START with CLEAR, a START refused during a block, a core
reset during a block and a register reset alone with DONE and TRUNCATED
set, each followed by START as the first access.

==========================================  ==================================================
Run                                         Result
==========================================  ==================================================
Patched bench, patched RTL, Verilator       12 of 12 runs pass
Patched bench, release 1.2's RTL            ``status`` fails: ``STATUS BUSY DONE (00000005)
                                            right after the START's ack``; the other 11 pass
Status test, release 1.2's netlist          Fails with the same first failure
(``make eco121-status``, simulator)
Status test, release 1.2.1's netlist        Passes, all nine steps reported
Patched model's self-test                   29 tests pass, six of them on the status bits
Sign-off ``bench``, patched bench, RTL      17 of 17 items (twelve runs)
Sign-off ``gatesim``                        24 of 24 items: every run on the patched RTL's
                                            netlist and on release 1.2.1's final netlist
Scan shift, BIST, control outputs           Pass on release 1.2.1's netlist: 63,104 bits, 0
(``make checks``)                           mismatches; 13 BIST runs
==========================================  ==================================================

8. Sign-off
===========

``make signoff`` built release 1.2 from a clean checkout of ``151e0ce``
(byte for byte run 8's final DEF, netlist and parasitics) and then
release 1.2.1, with ``SIGNOFF_RECORD=1``. The wrapper ended with 34 steps
passed, 0 failed and the three listed misses of release 1.2
(``core_clk_insertion_delay``, ``release_power``,
``release_clock_power``). Release 1.2.1's steps all passed: sources and
model self-test, synthesis of the patched RTL, the stage and its GDS, the
layer comparison, the status test on both netlists, the floorplan check
with ``--used-spares``, the project checks (scan shift, BIST, control
outputs, SLVT share 6.45%, gated flops 96.0%, idle power 7.7%, IR 5.09 and
5.86 mV at 1.25 times full load, 2.94 mV in the worst shift window), the
margins, the clock report and slew (worst 55.6 ps), the hand-off with its
checks, the sign-off command, and the two timing aims.

.. code-block:: text

   PASS  frozen       18 of 18 items passed, 297 s
   PASS  equiv        6 of 6 items passed, 1630 s
   PASS  rtl          7 of 7 items passed, 1500 s
           note: not a full proof: 257 of 48972 compare points rest on 20000 random cycles
   PASS  gatesim      24 of 24 items passed, 1738 s
   PASS  rebuilt      8 of 8 items passed, 5 s
   PASS  goals        7 of 7 items passed, 0 s
           note: nets_rerouted = 9, with no bound
   OPEN  mutants      1 of 2 items passed, 1794 s
   SIGNOFF OPEN lovebug_rxu_eco121 (not signed off): 29 passed; open: mutants; not applicable: antenna, levels, faults, record

The mutant check draws the same 55 mutants as release 1.2's run 8 with
the same verdicts, and the same five survive; it is listed under its own
row of ``signoff/pending``. ``record`` wrote the configuration's 21
figures into ``runs/signoff.csv``. ``signoff run --release`` on run 9's
build with its own ``--out`` (27 min) ended on the mutant check alone:

.. code-block:: text

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL lovebug_rxu_eco121 (not signed off): 30 passed; failed: mutants; not applicable: antenna, levels, faults

9. Left Alone
=============

* The bench patch was written in the same session as the RTL patch, not
  independently of it.
* An accepted START meeting a DONE or TRUNCATED event cannot occur
  (section 1); the bench does not sweep a START across a block's last
  cycles, where it is either refused or accepted after the end.
* The spare NAND2 loads the QN nets of ``in_flight_q`` and
  ``bist_running_q``, whose own worst setup paths lose about 25 ps at SS
  (section 6).
* Group 55 keeps 20 of its 23 cells free, two NAND2, one OAI21 and two inverters
  among them, and every site still has a free spare of each kind within 25 um
  (the floorplan check with ``--used-spares``).
