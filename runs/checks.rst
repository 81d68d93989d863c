=====================================
Lovebug-RXU Project Check Runs
=====================================

1. Checks
=========

The targets that the sign-off command does not measure are checked by the
project's own scripts in ``scripts/``, run by the targets of
``scripts/checks.mk``. Each script reads the design files named on its
command line, prints one ``FIGURE name value`` line per figure and ends
with ``CHECK PASS name`` or ``CHECK FAIL name: reason``. It exits non-zero
on a miss and also when it cannot run, for example on a missing file, an
unparsed line, a simulator or OpenROAD error, or a time-out. Every script
has a ``--selftest`` mode that feeds it a spoiled input and passes only
when the check fails on it.

The checks and their limits are listed below.

=========================  ===================  =========================  ============================================
Target                     Make target          Script                     Pass condition
=========================  ===================  =========================  ============================================
Scan shift, every chain    ``check-scan``       ``scan_shift.py``          every loaded flop and unloaded bit as expected
BIST on netlists           ``check-bist``       ``bist_netlist.py``        testbench BIST test passes, all four runs seen
Control outputs known      ``check-control-x``  ``control_x.py``           no X or Z from the end of the minimum reset
SLVT share                 ``check-cells``      ``cell_share.py``          at most 35 % of standard cells
Clock-gated flops          ``check-cells``      ``cell_share.py``          at least 95 % of flops
Idle and waiting power     ``check-power``      ``power_ratio.py``         each at most 15 % of full load
Static IR drop             ``check-ir``         ``ir_drop.py``             at most 3 % of 0.7 V on each rail
Clock tree pin slew        ``clock-slew``       ``flow/clock_slew.tcl``    at most the constraints' 60 ps, every tree
                                                                           pin, mode and corner
Spare cells                ``place-check``      ``check_floorplan.py``     every site within 25 um of each kind, 1 % to
                                                                           3 % of the logic, own tie-low, places kept
Release aims               ``make signoff``     ``release_aims.py``        setup, hold and power against release 1.1
=========================  ===================  =========================  ============================================

The checks read the placed design by default. For the final database they
are run with ``CHECK_STAGE=routed`` and ``CHECK_NETLIST``, ``CHECK_DEF`` and
``CHECK_SPEF`` set to its files. Until then every figure is printed with a
note that it is an estimate. The simulator command is ``SIM_RUN_CMD`` of
``tools/tools.mk``, and the checks run with three threads. The
floorplan, chain length and lockup latch targets belong to
``scripts/check_floorplan.py``.

The clock slew check has no ``--selftest`` mode. ``make clock-selftest``
swaps the clock buffer with the most loads for ``BUFx2`` in a copy of the
final database and must see the check fail there (FLW-0263), and runs the
clock report on its three spoiled inputs as well. The spare checks are
part of the floorplan check's self-test, which removes the most isolated
group and resizes one spare. The release aims were seen to fail on the
clock network of release 1.2 and to pass on that of release 1.1.

2. Runs
=======

All runs below used the placed design of one local run of synthesis and
the layout flow through placement, at ``PRESORT_RUN`` = 4 (46,805 standard
cells after synthesis, 15,772 flops on the chains). That run used a copy of the
constraints with input and output delays on the scan ports of func, mbist
and capture, because the committed constraints stopped the scan stage on
16 unconstrained SI pins at the time. No clock tree, routing or extracted
parasitics exist yet. The checks ran as ``make -k checks`` and ``make -k
checks-selftest``, with the synthesis, layout and constraint folders of
that run and the simulator command given on the command line. A later
``check-scan`` on a newer placement (15,773 flops on the chains) passed
as well.

The results are listed below.

=========================  ==================================  ==========
Check                      Figures                             Result
=========================  ==================================  ==========
Scan shift                 63,104 bits unloaded, 0 mismatches  pass
BIST, synthesized          13 runs, at most 5,171 cycles       pass
BIST, placed               13 runs, at most 5,171 cycles       pass
Control outputs            179,578 samples, 0 unknown          pass
SLVT and gating, placed    SLVT 6.1 %, gated flops 96.0 %      pass
Idle power                 0.406 mW over 12.01 mW, 3.4 %       pass
IR drop, full load x1.25   VDD 41.5 mV, VSS 39.4 mV            fail
IR drop, shift windows     worst 16.7 mV (group 0, VSS)        pass
=========================  ==================================  ==========

3. Scan shift simulation
========================

The testbench ``tb/scan/scan_shift_tb.sv`` drives the stitched netlist
with the kit's cell models and the project's SRAM model. It resets the
block in test mode with four capture pulses, which also clear the slot
counter. Each pattern is then shifted in over the longest chain's length
in frames of four test periods, every flop is compared with the pattern,
one capture pulse is given, and the next load unloads the captured state.
Every unloaded bit is compared with a model of the chains, which takes
the state after capture and shifts it with the inversion of each scan
flop (the kit's scan flops have a QN output only). The last unload follows
the last capture. The first unload carries the power-up state and is not
compared. The chain map include is generated from ``scan_chains.txt`` by
``tb/scan/scan_stimulus.py`` at run time.

The capture check accepts a flop that took its D input or, behind a closed
clock gate, kept its loaded value. It compares with the D pins sampled in
the same simulation, so it covers the capture and the chains, not the
logic in front of D.

Assertions in the testbench hold the stimulus to the scan protocol: no
test clock edge within 10 ns of a ``scan_en`` change on either side, and
every load or unload a whole number of frames. The slot counter is not
forced, so an unload that started in any slot other than 0 would show as
unload mismatches.

The shift stimulus follows "Pre-determined Distance Testing for Hardware
and Software Testing" (Zhu and Xu), section 4. ``scripts/pddt_patterns.py``
builds the cyclic (15,7) code with generator polynomial
g(x) = 1 + x^4 + x^6 + x^7 + x^8, enumerates its 128 words and finds a
minimum distance of 5. Each even pattern is the unused codeword with the
largest total Cartesian distance to the sequence so far, and each odd
pattern is its bitwise inverse, so every scan cell toggles between loads.
Flop i of chain c takes bit (c * 1,094 + i) mod 15 of the pattern. The run
used two pairs.

The kit ships RVT cell models only, so the LVT and SLVT cells are
simulated with the RVT modules under their names, in a copy made at run
time by ``scripts/cell_models.py``. That copy also gives flop and latch
outputs 10 ps, so that unequal depths of zero-delay clock paths cannot
shift a bit twice on one edge. One run without that delay also passed.

4. Control outputs after reset
==============================

``scripts/control_x.py`` runs the testbench's ``reset_core`` test on the
RTL in four states with a monitor on every output whose name ends in
valid, ready, ack, last or user. From 100 ns, the minimum reset length,
each of them is sampled on every change and every clock edge.

The first run failed. The unknown outputs were the following.

=====================  ==================  ==================
Output                 Unknown samples     Last unknown
=====================  ==================  ==================
``idmap_out_tlast``    659                 598.6 ns
``csr_out_tlast``      893                 763.1 ns
``csr_out_tuser``      893                 763.1 ns
=====================  ==================  ==================

The three bits rode in the output register of ``rxu_stream_fifo``, whose
data has no reset, and stayed unknown until the first beat of each stream
was loaded. The valids, ``edge_in_tready`` and ``reg_ack`` were known
throughout. After ``rxu_stream_fifo`` was changed to reset its control
bits with the valid, the check passed.

The two runs compare as follows.

=========================  ============  ============
Figure                     Before        After
=========================  ============  ============
Control outputs sampled    7             7
Samples                    125,104       179,578
Unknown samples            2,445         0
Result                     fail          pass
=========================  ============  ============

5. SLVT and clock gating
========================

``scripts/cell_share.py`` counts standard cells by their VT suffix,
leaving out taps, fillers and decaps, and the macros. For each flop it
walks up the clock pin through buffers, inverters and clock gates to the
clock mux. A flop counts as gated when one of those gates has an enable
that is neither a constant nor a tie cell, and is not one of the twelve
stagger gates. The datapath root gate therefore counts. From release 2.0,
which folds it into the datapath stagger gates, those four count and the
always-on and register stagger gates do not.

The two netlists compare as follows.

=========================  ============  ============
Figure                     Synthesized   Placed
=========================  ============  ============
Standard cells             46,805        51,908
SLVT cells                 1,216         3,163
SLVT share                 2.6 %         6.1 %
Flops                      15,779        15,778
Gated flops                15,149        15,149
Gated share                96.0 %        96.0 %
=========================  ============  ============

The synthesized figures agree with the ones that synthesis reports for
its own netlist. The 5,960 physical-only cells of the placed netlist are
not counted.

6. Power and IR drop
====================

Power is computed with OpenROAD's ``report_power`` at the typical corner
(TT libraries, 0.7 V) on the placed DEF with parasitics estimated from
placement. The activity comes from a netlist run of the testbench's
workload test of the patched testbench, dumped in the windows that it
prints (found by an RTL run first, and checked against the netlist run):
full load, idle after the last block with BUSY at 0, and waiting, with a
block started and no input for 300 core cycles, where the unit spends most
of its time. Idle and waiting are each held to 15% of full load. Macro
power is left out of the ratio.

The first power run gave the same 1.232 mW in both windows. The report
showed only port pins annotated:

.. code-block:: text

   Annotated 556 pin activities.

The activity reader matches dump names to pins, and a net dump of a flat
netlist names nets, so every internal pin kept the default activity. The
script now adds each net's driver pin to the dump under the same code,
and fails a run that annotates fewer than 90 % of those pins. In the last
run 52,318 pins were annotated in each window.

Static IR drop is computed with ``analyze_power_grid`` on each rail, with
voltage sources at the points of ``bumps.csv`` on the M9 straps (54
points on each rail). The full-load drop is scaled by 1.25, since static
drop is linear in current. Each shift window is a 2.5 ns test period in
which one group's stagger clock fires. The activity of 64 frames, 100
frames into the second load, is summed over the windows of each group and
given to the timer as a dump with the same toggle counts and time high
per net. All workloads are solved in one OpenROAD session. The
platform's RC settings have no M8 or M9 resistance, so the script gives
both layers M7's sheet resistance of 0.40 ohm per square, which is
pessimistic for the thicker top layers.

The power and drop figures are listed below.

=====================  ============  ============  ============
Workload               Cell power    VDD drop      VSS drop
=====================  ============  ============  ============
Full load x1.25        15.01 mW      41.5 mV       39.4 mV
Shift, group 0         6.30 mW       14.4 mV       16.7 mV
Shift, group 1         6.37 mW       11.6 mV       11.6 mV
Shift, group 2         7.19 mW       12.0 mV       10.7 mV
Shift, group 3         5.42 mW       13.8 mV       11.9 mV
=====================  ============  ============  ============

Macro power (25.16 mW at full load) is included in the drop, as the
macro's Liberty view gives it, but not in the cell power column.

The full-load drop at 1.25 times full-load power misses the 21 mV limit
on both rails. The west half of the core is over the limit in all four
bands (the west strip, macro column A and the merge channel), while the
east half stays under it. The maps are written as
``ir_map_<workload>_<rail>.csv`` and ``.png`` in ``build/checks/ir``,
scaled to the checked power.

The first shift-window run took its frames from the first load. There
the flops beyond the front of the pattern still held unknown power-up
values, which count as no toggles, so the windows were underestimated.
The first-load figure below comes from the placed netlist of the layout
run before the last one.

=========================  ==================  ==================
Group 0 window             First load          Second load
=========================  ==================  ==================
Cell power                 2.26 mW             6.30 mW
=========================  ==================  ==================

7. Self-tests
=============

A self-test counts as caught only when the check fails with the expected
reason in its last line, so a spoiled run that merely fails to build is
not counted. Each self-test below ran and was caught.

=====================  ==============================================  ==========================================
Script                 Spoiled input                                   Failure seen
=====================  ==============================================  ==========================================
``pddt_patterns.py``   last generator row replaced by a weight-2 word  minimum distance 2, below 5
``scan_shift.py``      chain 0 mapped in reverse order                 load and unload mismatches
``scan_shift.py``      ``scan_en`` changed 5 ns from a clock edge      gap assertion
``bist_netlist.py``    SRAM model with data bit 5 stuck at 0           all twelve banks report a fail
``control_x.py``       sampling from time 0                            unknown outputs before reset
``control_x.py``       output FIFO valid without reset                 tvalid not low during reset, no samples
``cell_share.py``      every cell renamed to SLVT                      SLVT share 100 %
``cell_share.py``      every clock gate enable tied high               gated share 0 %
``power_ratio.py``     full-load activity used for the idle and        both ratios 100 %
                       waiting windows
``ir_drop.py``         one source point per rail                       full-load drop above the limit
=====================  ==============================================  ==========================================

8. Not checked
==============

Every figure above comes from the placed design, without a clock tree,
routing or extracted parasitics, and the SRAM power comes from its
typical-only Liberty view, so all power and drop figures are estimates.
The simulations are zero-delay, so glitch power is not counted. The shift
windows cover 64 frames of one load with one pattern pair.

9. Final database of sign-off run 2
===================================

The checks ran again on the final database of sign-off run 2 (the rebuild
from a clean checkout at commit ``6590aa2``), with ``CHECK_STAGE=routed``
and the final netlist, DEF and SPEF. The results are listed below.

=========================  ==================================================  ==========
Check                      Figures                                             Result
=========================  ==================================================  ==========
Scan shift                 15,773 flops, 48 lockups, 63,104 bits, 0 mismatch   pass
BIST, both netlists        13 runs each, longest 5,171 cycles                  pass
Control outputs            179,578 samples, 0 unknown                          pass
SLVT and gating            SLVT 6.1 %, gated flops 96.0 %                      pass
Idle power                 2.19 mW idle, 26.12 mW full load, 8.4 %             pass
IR, full load x1.25        VDD 27.8 mV, VSS 24.1 mV (limit 21.0 mV)            fail
IR, shift windows          worst 11.7 mV (limit 21.0 mV)                       pass
=========================  ==================================================  ==========

The scan unload saw 832 unknown bits, from flops whose captured value is
unknown in the zero-delay simulation, and the check does not count them as
mismatches. The full-load drop agrees with the sign-off ``ir`` check of
the same run (22.2 mV at full load, 27.7 mV when scaled by 1.25).

10. Final database of sign-off run 4
====================================

``make signoff`` ran the checks on the final database of sign-off run 4
(commit ``e51f8e4``, grid of ``runs/pdn.rst`` section 9), in 24 minutes.
The results are listed below.

=========================  ==================================================  ==========
Check                      Figures                                             Result
=========================  ==================================================  ==========
Floorplan and scan         15,825 members in their bands, chains 985 to 986    pass
Scan shift                 15,773 flops, 48 lockups, 63,104 bits, 0 mismatch   pass
BIST, both netlists        13 runs each, longest 5,171 cycles                  pass
Control outputs            179,578 samples, 0 unknown                          pass
SLVT and gating            SLVT 5.8 %, gated flops 96.0 %                      pass
Idle power                 2.11 mW idle, 25.04 mW full load, 8.4 %             pass
IR, full load x1.25        VDD 7.65 mV, VSS 7.89 mV (limit 21.0 mV)            pass
IR, shift windows          worst 3.37 mV (limit 21.0 mV)                       pass
Scan enable gap            +8.15 ns over 18,278 endpoints                      pass
=========================  ==================================================  ==========

The scan unload saw 512 unknown bits, which are not counted as mismatches,
as in section 9. The full-load drop agrees with the sign-off ``ir`` check
of the same run (6.59 mV at full load on VSS, 8.2 mV when scaled by 1.25).


11. Unknown bits in the scan unload
===================================

11.1 Source
-----------

In sign-off run 4 the scan unload held 512 unknown bits, which the check
counted but did not judge. All of them come from the read data registers
of the run buffer banks (``read_data_q`` of ``u_buffer_a``, ``u_buffer_b``
and ``u_buffer_c``, banks 0 to 3). The D pin of each of these flops is
driven directly by the matching bit of its macro's ``rd_out``, and the
register is clocked when ``read_pending_q`` of its bank is set.

The macros are not on the chains and their array starts unknown. In shift
the macro gate opens whenever the scanned ``access_q`` is set, so the
macro performs reads and writes at the shifting addresses. The SRAM model
gives unknown read data after a write and after a read of a word that was
never written, and one of the two was the last macro cycle before every
capture listed below. A bank whose ``read_pending_q`` was loaded high then
captures 64 unknown bits. After patterns 1 and 3 no bank captures at all,
because ``u_seq.enable_q`` is loaded low and the datapath root gate stays
closed on the capture pulse.

The unknown bits are listed below. Patterns are numbered from 0, and each
row is 64 bits.

=======  =========================  ================  ==========================
Pattern  Register                   Chains            Last macro cycle
=======  =========================  ================  ==========================
0        ``u_buffer_a.u_bank2``     4, 5              write
0        ``u_buffer_a.u_bank3``     1, 2, 4, 5, 6     read of an unwritten word
0        ``u_buffer_b.u_bank0``     6, 7              read of an unwritten word
0        ``u_buffer_b.u_bank3``     5, 6, 7           read of an unwritten word
2        ``u_buffer_b.u_bank1``     4, 5, 6, 7        write
2        ``u_buffer_b.u_bank2``     6, 7              read of an unwritten word
2        ``u_buffer_b.u_bank3``     5, 6, 7           write
2        ``u_buffer_c.u_bank0``     10, 11            write
=======  =========================  ================  ==========================

The chain positions of every bit are written by the check (section 11.2).
The last macro cycle was read from a probe run on the same netlist, which
is not part of the check. The 832 unknown bits of sign-off run 2 (section
9) equal 13 such registers, but that netlist was not run again, so their
source is not confirmed.

11.2 Change to the check
------------------------

The unknown bits are real. The macro contents are not set by the scan
load, so no stimulus of the chains can make them known, and the bits are
not an artifact of the model or of the unload window. The check therefore
names the bits that may be unknown and fails on every other.

``scan_shift.py`` now runs the testbench inside a wrapper that it
generates. The wrapper prints every unknown bit of the chain model at the
start of each compared unload, and the value of every macro's ``rd_out``
at each capture edge. An unknown bit passes only when all of the
following hold:

* the flop matches an entry of the expected list in the script, which
  holds the ``read_data_q`` registers of the twelve banks (768 flops),
* its D pin in the netlist is a bit of a macro's ``rd_out``, which is
  checked for every listed flop before the simulation,
* that bit of ``rd_out`` was unknown at the capture edge.

The number of unknown bits that the wrapper lists must also equal the
testbench's own count. Each unknown bit is written to
``unknown_bits.csv`` in the work folder with its pattern, chain, position,
instance, macro bit and verdict. The testbench and the make rule are
unchanged.

11.3 Results
------------

The check as committed at ``e972253`` and the new check ran on the final
netlist and chain file of the rebuild after sign-off run 4, which are
byte-identical to that run's. The results compare as follows.

===============================  ================  ================
Figure                           Before            After
===============================  ================  ================
Unload bits checked              63,104            63,104
Unload mismatches                0                 0
Unknown unload bits              512               512
Unknown bits judged              0                 512
Unknown bits expected            not judged        512
Unknown bits outside the list    not judged        0
Result                           pass              pass
===============================  ================  ================

The new check also passed on the final netlist of sign-off run 3, with
the same 512 bits from the same eight registers.

11.4 Self-tests
---------------

Two self-tests were added to ``--selftest``, and all four scan self-tests
ran on the same netlist with one pattern pair. Each was caught, with the
failures below.

=========================================================  ================================================
Spoiled input                                              Failure seen
=========================================================  ================================================
chain 0 mapped in reverse order                            788 load and 796 unload mismatches
``scan_en`` changed 5 ns from a clock edge                 gap assertion
expected list emptied                                      256 unknown bits outside the list
D pin of ``u_seq.merge_next_last_q`` tied to X in a copy   2 unknown bits outside the list
=========================================================  ================================================

Two further rules were seen to fail by hand on the same run, outside the
self-test. A list entry that named ``u_seq.enable_q`` failed because that
flop's D pin is not on a read port. A copy of the simulation log with the
``rd_out`` of ``u_buffer_a.u_bank2`` known at the capture of pattern 0
failed with 64 bits outside the list.

11.5 Not checked
----------------

The excused bits are not compared, so the capture of macro read data into
these registers is tested only where the macro bit was known, which did
not occur in these runs. The SRAM model updates ``rd_out`` without delay,
and the check relies on the flops sampling it before the update on a
capture edge, as the capture check of section 3 confirms for their D
pins. The list is tied to the RTL names of the read data registers, so a
rename fails the check until the list is updated.
