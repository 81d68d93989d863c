======================================
Lovebug-RXU Clock Tree Measurement
======================================

1. Measurement
==============

The clock trees were measured on the final database of sign-off run 7
(release 1.1), with the parasitics that the finish stage extracted. The
figures of sign-off run 5 (release 1.0, commit ``b9b99a1``) stand beside
them where the tree changed.

``make clock-report`` runs ``flow/clock_report.tcl`` under the router, one
session for each of the slow (SS), typical (TT) and fast (FF) corners, since
the delays of several loaded corners mix. Each session loads the func,
capture and shift modes with their own constraints, so every clock is timed
under the case analysis of its mode. Each clock port is traced through
buffers, gates and muxes to the register and macro clock pins, and the
stagger gate on the way gives the sink its group. The insertion delay of a
sink is the late rise arrival at its clock pin less the clock's rise edge,
with the SDC's driving cell on the port and its 5% late derate. Every figure
below is therefore a late arrival. Early arrivals are lower (the earliest
macro reads 272.5 ps early against 317.9 ps late at SS in run 7).
The script stops with an error if a clock net has no parasitics, if a sink
that a running clock can reach has no clock, or if a clock reaches no sink.
Its reports are ``clock_tree_CORNER.rpt`` and the summary
``clock_tree.summary``, in ``build/route`` unless ``CLOCK_REPORT_DIR`` names
another folder.

2. Sinks and Insertion Delay
============================

The sinks of each clock are counted below. The counts are the same at every
corner and in both runs. test_clk in capture mode reaches the sinks of both
trees and the two flops of the shift slot counter, which are its only sinks
in shift mode.

============  =======  ======  =======  ================
Clock         Mode     Flops   Latches  Macro clock pins
============  =======  ======  =======  ================
core_clk      func     15,582  48       12
reg_clk       func     195     0        0
test_clk      capture  15,779  48       12
test_clk      shift    2       0        0
shift_clk0    shift    4,173   0        3
shift_clk1    shift    4,272   16       3
shift_clk2    shift    4,429   16       3
shift_clk3    shift    2,903   16       3
============  =======  ======  =======  ================

The insertion delay over all sinks of each clock is given below for run 7,
with run 5's maximum and skew. Skew is the maximum less the minimum.

============  =======  ======  ========  ========  ========  ========  ==========  ==========
Clock         Mode     Corner  Minimum   Maximum   Mean      Skew      Run 5 max   Run 5 skew
============  =======  ======  ========  ========  ========  ========  ==========  ==========
core_clk      func     SS      317.9 ps  380.3 ps  358.7 ps  62.4 ps   436.0 ps    79.3 ps
core_clk      func     TT      237.7 ps  286.9 ps  268.5 ps  49.2 ps   330.8 ps    63.3 ps
core_clk      func     FF      191.3 ps  236.9 ps  219.3 ps  45.6 ps   278.1 ps    59.1 ps
reg_clk       func     SS      174.0 ps  185.2 ps  178.1 ps  11.2 ps   206.4 ps    8.2 ps
reg_clk       func     TT      126.1 ps  132.5 ps  128.9 ps  6.4 ps    152.7 ps    7.0 ps
reg_clk       func     FF      99.5 ps   103.1 ps  101.6 ps  3.7 ps    127.2 ps    9.7 ps
test_clk      capture  SS      318.7 ps  381.0 ps  359.5 ps  62.4 ps   433.9 ps    79.3 ps
test_clk      capture  TT      237.9 ps  287.1 ps  268.7 ps  49.2 ps   329.1 ps    63.3 ps
test_clk      capture  FF      191.2 ps  236.8 ps  219.2 ps  45.6 ps   276.6 ps    59.1 ps
test_clk      shift    SS      355.7 ps  355.7 ps  355.7 ps  0.0 ps    372.6 ps    0.0 ps
test_clk      shift    TT      273.7 ps  273.8 ps  273.8 ps  0.0 ps    291.4 ps    0.0 ps
test_clk      shift    FF      230.0 ps  230.0 ps  230.0 ps  0.0 ps    250.5 ps    0.0 ps
============  =======  ======  ========  ========  ========  ========  ==========  ==========

The latest core_clk sink is 380.3 ps at SS, 55.7 ps earlier than in run 5
and 30.3 ps over the aim of 350 ps that the clock power work set (section
5). In func the register tree arrives about 180 ps ahead of the core tree
(a mean of 178.1 ps against 358.7 ps at SS), because the trees are
balanced in capture mode. In func the two functional clocks are timed
apart, so the offset costs nothing.

3. Stagger Groups
=================

Shift clock g is the clock of every sink in group g of both trees, so its
figures are those of the group. core_clk's groups in func arrive 0.6 to
0.8 ps later than test_clk's in capture. The figures of run 7 are listed
below, with run 5's skew.

=====  ======  ========  ========  ========  ========  ==========
Group  Corner  Minimum   Maximum   Mean      Skew      Run 5 skew
=====  ======  ========  ========  ========  ========  ==========
0      SS      328.9 ps  377.0 ps  360.9 ps  48.2 ps   67.0 ps
1      SS      318.7 ps  372.9 ps  355.3 ps  54.2 ps   79.3 ps
2      SS      335.1 ps  370.7 ps  356.7 ps  35.6 ps   70.1 ps
3      SS      323.7 ps  381.0 ps  367.8 ps  57.4 ps   73.6 ps
0      TT      246.0 ps  283.1 ps  271.0 ps  37.1 ps   50.7 ps
1      TT      237.9 ps  277.9 ps  264.4 ps  40.0 ps   63.3 ps
2      TT      248.5 ps  277.3 ps  265.8 ps  28.8 ps   54.5 ps
3      TT      241.6 ps  287.1 ps  275.9 ps  45.5 ps   57.1 ps
0      FF      200.8 ps  234.2 ps  222.1 ps  33.4 ps   46.2 ps
1      FF      191.2 ps  226.9 ps  215.0 ps  35.7 ps   59.1 ps
2      FF      200.7 ps  229.1 ps  216.3 ps  28.3 ps   46.9 ps
3      FF      196.5 ps  236.8 ps  225.8 ps  40.3 ps   49.1 ps
=====  ======  ========  ========  ========  ========  ==========

Every group's skew is lower than in run 5 at every corner. Each group's
three macros are still clocked first (section 4).

4. Flops and Macros
===================

core_clk's sinks in run 7 are split by kind below.

=======  ======  ===================  ===================  ===================
Kind     Sinks   SS                   TT                   FF
=======  ======  ===================  ===================  ===================
Flops    15,582  331.8 to 380.3 ps    251.1 to 286.9 ps    204.5 to 236.9 ps
Latches  48      330.9 to 359.1 ps    250.2 to 271.7 ps    205.7 to 224.5 ps
Macros   12      317.9 to 340.2 ps    237.7 to 257.4 ps    191.3 to 212.0 ps
=======  ======  ===================  ===================  ===================

The bank gates still hang three buffers higher in their branch than the
tree builder puts them, six buffers from the port against eight to 12 for
the flops, so the macros are clocked 14 ps ahead of the earliest flop at
SS (62 ps ahead of the latest). The SRAM inputs then meet their 50 ps of
hold without several buffers on each of the 74 inputs.

5. Where the Delay Goes
=======================

The paths to the latest core_clk sinks at SS are split by stage below, in
run 5 and run 7, and the earliest macro and always-on flop of run 7 beside
them. The port's own buffer ahead of the mux is counted with the port
drive, and the leaf gate of a macro is its bank gate.

==============  ============  ============  ============  ==============  ============
Stage           Run 5         Run 7         Run 7         Run 7           Run 7
                latest flop   latest flop   earliest      earliest flop   reg_clk
                (group 1)     (group 3)     macro         (always-on)     latest flop
==============  ============  ============  ============  ==============  ============
Port drive      6.9 ps        2.8 ps        2.8 ps        2.8 ps          3.2 ps
Clock mux       32.7 ps       24.4 ps       24.4 ps       24.4 ps         32.2 ps
Root gate       29.3 ps       32.2 ps       32.2 ps       --              --
Stagger gate    38.2 ps       38.5 ps       32.1 ps       34.6 ps         26.4 ps
Leaf gate       50.0 ps       25.9 ps       49.4 ps       28.4 ps         29.1 ps
Buffers         8, 222.6 ps   9, 213.6 ps   6, 135.2 ps   9, 202.3 ps     4, 90.0 ps
Wire            56.2 ps       42.9 ps       41.8 ps       39.2 ps         4.3 ps
Total           436.0 ps      380.3 ps      317.9 ps      331.8 ps        185.2 ps
==============  ============  ============  ============  ==============  ============

The latest sink of run 7 is ``u_buffer_b.u_bank3.data_q[61]`` in group 3.
Its four gates in series take 121 ps (32%), nine buffers 214 ps (56%) and
wire 43 ps (11%). Against run 5 the leaf gate is 24 ps faster, since it no
longer drives a ``BUFx24`` root buffer, and the clock port's buffer and the
mux 12 ps faster. The buffers are as deep as before, because the merged
leaf gates of 24 flops and the tree's 45 ps slew aim still take four to
five levels below each stagger gate across a band of 150 by 56 um.

Two further steps were tried at the clock tree stage and global route and
not kept (Lovebug-RXU Clock Network Power, section 4): an ``ICGx8DC`` root
gate (7 ps earlier, 9.8 ps of setup lost) and four ``BUFx12f`` stagger
drivers (the root gate 14 ps slower). Removing one gate stage from the
datapath branch, such as stagger gates that also take the root gate's
enable, would take 29 to 42 ps at SS and reach the aim, and that is a
change of the frozen RTL.

6. Tree Gates
=============

The tree gates of run 7 stand as listed below. Each band is 56.3 um tall,
band 0 at the south edge. The four ``BUFx8`` stagger drivers stand beside
the root gate.

=================================  =============================  =====
Gate                               Centre (x, y)                  Band
=================================  =============================  =====
Core clock mux                     93.3, 2.3 um                   0
Datapath root gate                 74.3, 112.7 um                 1
Datapath stagger gate 0            86.6, 31.5 um                  0
Datapath stagger gate 1            86.4, 87.9 um                  1
Datapath stagger gate 2            63.6, 141.3 um                 2
Datapath stagger gate 3            64.0, 191.3 um                 3
Always-on stagger gate 0           43.3, 27.4 um                  0
Always-on stagger gate 1           43.3, 66.0 um                  1
Always-on stagger gate 2           78.3, 165.1 um                 2
Always-on stagger gate 3           53.8, 205.1 um                 3
Register stagger gates             89.7 to 97.0, 9.9 to 27.1 um   0
=================================  =============================  =====

Every datapath stagger gate stands in its own band, and the root gate
2 um below the boundary between bands 1 and 2 (1 um above it in run 5).

7. Checks and Limits
====================

Three of the script's checks were made to fail, on the inputs listed
below, and each run ended with a non-zero exit. These runs were made on
the final database of the build at commit ``98845e0`` (the layout of
sign-off run 4) and were not repeated on those of runs 5 and 7.

======================================================  ============================================
Input                                                   Message
======================================================  ============================================
Final database without its parasitics file              FLW-0161, the parasitics file is missing
Parasitics without the 425 nets named ``*gated_clock``  FLW-0162, 425 of 3762 clock nets unannotated
func constraints with ``test_mode`` held at 1           FLW-0163, 15,837 sinks without a clock
======================================================  ============================================

The errors for a clock missing from its mode (FLW-0164) and for a clock
that reaches no sink (FLW-0165) were not provoked. The figures come from the
router's timer on the flow's own extraction, not from the sign-off command.
Pulse width and the falling edge, which the lockup latches open on, were
not measured.
