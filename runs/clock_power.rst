==================================
Lovebug-RXU Clock Network Power
==================================

1. Baseline
===========

The clock network was measured on the final database of sign-off run 5,
commit ``b9b99a1`` (release 1.0), with the parasitics that the finish stage
extracted, at the typical corner (TT). The activity is that of the
project's power check on the same netlist, in its full-load window (719 to
873 ns of the workload run, 154.0 ns) and its idle window (21,707 to
21,978 ns, 271.0 ns).

``make clock-power`` runs ``scripts/clock_power.py``, which starts
``flow/clock_power.tcl`` under the router once for each window and each
activity source, two sessions at a time on two threads each. The database,
parasitics and dumps are named by ``CLOCK_POWER_ODB`` (or
``CLOCK_POWER_DEF``), ``CLOCK_POWER_SPEF``, ``CLOCK_POWER_FULL_VCD`` and
``CLOCK_POWER_IDLE_VCD``, and the tables are written to
``clock_power.rpt`` in ``CLOCK_POWER_DIR``. Without a SPEF the wires are
estimated from placement, or from the global routes with
``CLOCK_POWER_ESTIMATE=global_routing``, and the report says which. The
run below read a copy of the release's final database, byte for byte the
one in ``build/final``, and the power check's two dumps. It took 15 to 16 s.

1.1 Method
----------

The libraries and the three clocks are those of ``scripts/power.tcl``, but
the clocks are propagated through the tree. Each clock port is followed
through buffers, inverters, clock muxes and clock gates to the clock pins
of flops, latches and macros. The first port to reach a net owns it, so
the functional ports own the trees behind the muxes. Every cell on the way
is a tree cell and lies in one of the sections below.

=========  ==============================================  ======================================
Section    Cells                                           Ends at
=========  ==============================================  ======================================
Trunk      Port buffers, clock muxes, root gate, buffers   The stagger gates' clock pins
Stagger    Stagger gates, buffers                          The leaf gates' clock pins, and the
                                                           sinks hung there directly
Leaf       Leaf gates, bank gates, buffers                 The sinks
Padding    Buffers that add delay and no drive, from any   One to four clock pins
           section
=========  ==============================================  ======================================

A padding buffer drives exactly one pin, and the cone that it reaches
through buffers ends on at most four clock pins of gates, muxes or sinks
while holding at least as many buffers as end pins. Such a buffer adds
delay and no drive. Every buffer in its cone is padding too, and a port's
first buffer never is. Four is the number of stagger gates on the
always-on branch, the largest of the small branches that the tree builder
pads (Lovebug-RXU Clock Tree Measurement, section 5).

Network power is the internal, switching and leakage power of the tree
cells. A cell's switching power is that of the net it drives, wire and
every load pin, so a sink's clock pin counts in the section that drives
it. Sink internal is the internal power of the clock pins of flops and
latches alone. It is found with every other pin of each sink held at a
density of 0 and its own duty, lies in report_power's sequential group
and is not part of the network figure. The macros' clock pins carry their
whole access energy (23.6 mW at full load) and stay in the macro group.
The port nets are driven from outside and count in neither figure.

The vcd source is the timer's activity after reading the dump. The
propagated source takes no tree name from the dump. The ports toggle
twice a period, a buffer passes its input on, a clock gate passes its
clock in the share of time that its enable (ENA or SE) is high, and a mux
passes each clock input by the duty of its select. Each enable is traced
back through buffers and inverters to the port, tie or logic cell that
makes it, and that cell's output pin is looked up in the dump, or failing
that its net. Repair renames nets and rebuilds inverter pairs between
stages, so a net name alone can carry another signal on an earlier
database. On the final database the register mux's select inverter drives
its test input, where it drives the functional input on the clock tree
database.

1.2 Power by Section
--------------------

The network power of each section is given below in mW, with the dump's
activity. The propagated totals follow in section 1.6.

=============  ======  ========  =========  =======  ======  =====  ==========
Section        Cells   Internal  Switching  Leakage  Total   Share  Idle total
=============  ======  ========  =========  =======  ======  =====  ==========
Trunk          10      0.078     0.037      0.000    0.116   0.9%   0.081
Stagger        457     3.763     5.162      0.019    8.943   66.2%  0.994
Leaf           3,349   2.900     0.919      0.118    3.937   29.1%  0.161
Padding        59      0.412     0.104      0.003    0.519   3.8%   0.376
Network        3,875   7.153     6.223      0.140    13.515  100%   1.612
Sink internal  15,827                                5.195          0.658
=============  ======  ========  =========  =======  ======  =====  ==========

The network at full load is split by the role of each cell below, in mW.

===============  ======  =========  =====  ==========
Role             Cells   Full load  Share  Idle
===============  ======  =========  =====  ==========
Port buffers     3       0.028      0.2%   0.028
Clock muxes      2       0.006      0.0%   0.006
Trunk buffers    4       0.079      0.6%   0.047
Root gate        1       0.003      0.0%   0.000
Stagger gates    12      0.031      0.2%   0.017
Stagger buffers  445     8.912      65.9%  0.977
Leaf gates       2,455   1.953      14.4%  0.036
Bank gates       12      0.145      1.1%   0.000
Leaf buffers     882     1.839      13.6%  0.124
Padding buffers  59      0.519      3.8%   0.376
===============  ======  =========  =====  ==========

The sinks are counted below by the section of the net that clocks them,
with the internal power of their clock pins in mW.

=========  ========================  ===========  =========  ======
Section    Sinks                     Pin load     Full load  Idle
=========  ========================  ===========  =========  ======
Trunk      2 flops (slot counter)    0.9 fF       0.001      0.001
Stagger    2,212 flops, 48 latches   1,079.3 fF   2.722      0.657
Leaf       13,565 flops              6,467.4 fF   2.472      0.000
Leaf       12 macros                 300.0 fF     23.616     0.000
=========  ========================  ===========  =========  ======

The 2,455 leaf gates (the bank gates aside) are driven by 233 enables,
when each enable is traced back through buffers and inverters, so an
enable drives 10.5 gates on average and 48 at most. No leaf gate clocks
more than six sinks, and the mean is 5.5. In the full-load window 1,890 of
them never open, and the mean leaf gate passes 14.5% of the clock edges.

1.3 Clocks and Stagger Groups
-----------------------------

The network and sink internal power of each clock are given below in mW.

==========  ======  ======  =========  =============  ======  =============
Clock       Cells   Sinks   Full load  Sink internal  Idle    Sink internal
==========  ======  ======  =========  =============  ======  =============
core_clk    3,829   15,642  13.370     5.152          1.466   0.614
reg_clk     25      195     0.050      0.042          0.050   0.043
test_clk    21      2       0.095      0.001          0.095   0.001
==========  ======  ======  =========  =============  ======  =============

The cells of test_clk are its port buffer and 20 padding buffers ahead of
the register mux and the slot counter. They switch because the bench runs
test_clk in the functional windows, which the chip holds low
(Lovebug-RXU Integration Notes, section 4.1), so in the chip they draw
their leakage alone.

The stagger, leaf and padding cells below each stagger gate take the
power listed below, in mW. The trunk and the always-on branch's padding
above its stagger gates belong to no group.

===========  =======  ======  =========  =============  ======
Gate         Cells    Sinks   Full load  Sink internal  Idle
===========  =======  ======  =========  =============  ======
aon 0        151      785     0.674      0.503          0.674
aon 1        55       156     0.323      0.059          0.323
aon 2        6        24      0.079      0.033          0.079
aon 3        2        14      0.026      0.019          0.026
dp 0         820      3,196   2.184      0.587          0.036
dp 1         1,045    4,135   3.852      1.366          0.044
dp 2         1,065    4,424   3.749      1.668          0.044
dp 3         668      2,908   2.234      0.917          0.026
reg 0        19       195     0.041      0.042          0.041
reg 1 to 3   1 each   0       0.000      0.000          0.000
===========  =======  ======  =========  =============  ======

In idle the root gate is closed, so the datapath groups draw their leakage
alone, while the always-on groups draw 1.10 mW in both windows.

1.4 Buffers and Capacitance
---------------------------

The tree buffers and the load of the nets that each section drives are
listed below in fF. The pin columns hold the Liberty capacitance of the
clock pins of the gates, buffers and sinks that the section drives, and
the wire column the extracted wire.

=========  =======  =====================  ============  =======  ===========  =========  ========  ==========
Section    Buffers  Cells                  Buffer input  Wire     Gate and     Sink pins  Total     Wire share
                                                                  buffer pins
=========  =======  =====================  ============  =======  ===========  =========  ========  ==========
Trunk      7        6 BUFx24, 1 BUFx12f    17.8          49.6     36.7         0.0        86.2      57.5%
Stagger    445      405 BUFx12f,           1,126.8       2,028.5  6,602.6      1,074.1    9,705.2   20.9%
                    31 BUFx16f, 9 BUFx24
Leaf       882      862 BUFx24,            2,242.9       2,638.7  2,242.9      6,767.4    11,649.0  22.7%
                    19 BUFx12f, 1 BUFx16f
Padding    59       36 BUFx12f,            149.4         96.1     128.7        6.2        230.9     41.6%
                    23 BUFx16f
Network    1,393                           3,536.9       4,812.9  9,010.8      7,847.7    21,671.4  22.2%
=========  =======  =====================  ============  =======  ===========  =========  ========  ==========

Each of the three buffer cells has a 2.53 to 2.54 fF input. The pin load
of the stagger section is mostly the clock pins of the 2,467 leaf and bank
gates, 5.45 pF in all, because ICGx1 to ICGx5 each have a 2.19 fF clock
pin and the bank gates' ICGx8DC a 5.94 fF one. The stagger buffers drive
11.7 pins on average. The 862 BUFx24 of the leaf section are the tree
builder's root buffer (``-root_buf`` in ``flow/cts.tcl``) at the head of
the gated nets of 877 leaf gates, and drive 6.0 pins on average.

1.5 Where the Power Goes
------------------------

The stagger section takes 8.94 mW, two thirds of the network. Its 445
buffers switch on every core edge while the root gate is open, and drive
9.71 pF, of which 5.45 pF are leaf and bank gate clock pins and 1.08 pF
the 2,260 sinks hung there directly. A leaf gate's clock pin weighs as
much as 4.6 flop clock pins. At full load each leaf gate costs about
2.45 uW on the side that never stops (1.18 uW to switch its pin, 0.55 uW
of its own internal power, and 0.72 uW as its share of a stagger buffer),
which sums to about 6.0 mW for the 2,455 of them. This estimate is
arithmetic on the figures above, not a measured change. The figures point
to one leaf gate for each enable and band, with a buffered gated net
behind it, in place of 10.5 gates of at most six sinks. The gated net's
buffers would then stop with the gate. Only 120 of the leaf gates are the
flow's band clones, so this is a change of synthesis' clock gating rather
than of the tree builder.

The leaf buffers take 1.84 mW (13.6%) at full load, and their leakage,
0.117 mW, is 7% of the idle network. ICGx2 to ICGx5 have the same 2.19 fF
clock pin as ICGx1, so a leaf gate sized to drive its six sinks would take
the place of the BUFx24 root buffer without adding load to the stagger
section. The flow already sizes 35 slow leaf gates to ICGx3. The figures
point to no root buffer, or a small one, on the leaf gates' nets, with the
skew that the removed buffer delay now balances checked again.

The padding takes 0.519 mW (3.8%) at full load and 0.376 mW of the
1.612 mW idle network (23%), as listed below. Removing all of it is worth
at most 0.52 mW at full load.

=============================================  =======  ==========  =========
Padding                                        Buffers  Input load  Full load
=============================================  =======  ==========  =========
Above the always-on stagger gates              11       27.9 fF     0.150 mW
On test_clk, to the register mux and counter   20       50.7 fF     0.088 mW
Ahead of single leaf gates, stagger sections   28       70.9 fF     0.281 mW
=============================================  =======  ==========  =========

The trunk takes 0.116 mW (0.9%). Its depth of four gates and eight
buffers is a matter of delay, and costs under 1% of the network's power.

The sinks' own clock pins take 5.20 mW at full load besides the network.
The 2,260 flops and latches hung directly on the stagger section take
2.72 mW of it, more than the 13,565 leaf-gated flops (2.47 mW), and all
0.66 mW of the idle sink internal. Of them, 1,630 are datapath flops and
latches behind the root gate alone. Gating them is a netlist change, and
it would also take their 1.08 pF off the stagger section.

1.6 Agreement with report_power
-------------------------------

The network total is compared below, in mW, with report_power's clock
group in the same session, with the clock group of the power script's
setup (ideal clocks) and with the propagated activity.

=========  =======  ===========  ============  ==========  ==========
Window     Network  Clock group  Ideal clocks  Propagated  Difference
=========  =======  ===========  ============  ==========  ==========
Full load  13.515   13.515       12.893        13.509      -0.05%
Idle       1.612    1.612        1.511         1.612       0.0%
=========  =======  ===========  ============  ==========  ==========

The tree cells are the clock group's cells, so the two agree to the last
digit. The power script times its clocks as ideal, which gives every clock
pin zero slew, and its clock group reads 12.893 mW at full load, as the
power check's own report does. The tree's real slews add 0.62 mW (4.8%) of
internal power to the tree cells and take 0.17 mW from the flops' clock
pins in the sequential group. The total is then 51.29 mW, against the
51.28 mW recorded by sign-off run 5. The Lovebug-RXU Integration Notes
(section 3.2) give 13.3 mW for the clock network from the sign-off
command's own power report, which was not read, so the 0.2 mW between it
and 13.515 mW is not explained here.

The dump annotated 56,712 pins and names 3,852 of the 3,875 tree outputs.
The other 23, the three port buffers and the 20 padding buffers on
test_clk, lie ahead of every cell that the timer reaches from the data
logic, so it prices them at their clock's rate, which is the dump's rate
too. Of the 4,964 enable and select pins of the gates and muxes, the
propagation traced 2,459 to a port (``scan_en`` and ``test_mode``), 2,481
to a logic cell's output pin in the dump and 24 to tie cells, and took
none from the timer. The timer used the propagated value on all 3,875 tree
outputs.

2. Other Databases
==================

The measurement was also run on the release's clock tree and global route
databases without a SPEF, and on the final database with copies of the
two dumps from which every tree name had been removed. The network totals
are given below in mW.

=====================================  ===================  ==========  ==========  ======  ==========
Database                               Parasitics           Full load,  Propagated  Idle,   Propagated
                                                            vcd                     vcd
=====================================  ===================  ==========  ==========  ======  ==========
Final                                  Extraction           13.515      13.509      1.612   1.612
Clock tree (``6_cts.odb``)             Placement estimate   13.747      13.740      1.645   1.645
Global route (``8_global_route.odb``)  Global-route         13.769      13.762      1.646   1.647
                                       estimate
Final, dumps without tree names        Extraction           14.011      13.509      1.612   1.612
=====================================  ===================  ==========  ==========  ======  ==========

Both estimates put about 10% more wire on the clock nets than the
extraction (5.29 pF against 4.81 pF), which raises the network by 1.7% and
1.9%. The release's clock tree database carries the final tree's names,
because the tree is not rebuilt after its stage, so it does not exercise
renamed tree cells. Its netlist was repaired afterwards, and 51,344 of the
56,156 driver pins of the dump (91%) annotated it. 323 of its enables
traced to a logic cell that the final netlist no longer has and were found
by their net's name.

The dump copies were written by a filter in the work folder, which is not
part of the project. It dropped the 1,393 signals named ``clkbuf_*`` or
``clknet_*`` or ending in ``/GCLK``, as a rebuilt tree would. The
propagated figures are unchanged. The vcd figure rises by 3.7% and the
sink internal from 5.195 to 5.591 mW, because the timer then derives each
gate's output itself, and its rule adds the enable's own toggles, weighted
by the clock's duty, to the gated clock's. The gate ``clockgate$_1137``,
whose enable toggles 9.2e8 times a second at a duty of 0.50, gets 1.56e9
toggles a second at its output from the timer, against 1.10e9 in the full
dump and in the propagation. On a rebuilt tree the propagated figures are
therefore the ones to read.

3. Checks and Limits
====================

``make clock-power-selftest`` runs the measurement on the three spoiled
inputs listed below, and each run ended with a non-zero exit and the
message given. The self-test took 19 to 24 s in two runs.

=======================================================  ====================================================
Input                                                    Message
=======================================================  ====================================================
Stagger gates named by a pattern that matches no cell    section stagger is empty
An extra clock ``no_such_clk``                           FLW-0242, clock port no_such_clk not found
Both dumps with the design's scope renamed               activity file ... has no signals under scope
                                                         power_window/bench/dut
=======================================================  ====================================================

The other failures were not provoked. They are a clock that toggles more
than 10% off its period in a dump, fewer than 80% of a dump's driver pins
annotated, more than 10% of the enables taken from the timer, a cell on a
clock net that is no buffer, gate or mux (FLW-0243), a clock net without
parasitics in the SPEF (FLW-0244), a network total more than 1% from the
clock group, the two activity sources more than 5% apart where the dump
names 90% of the tree, and the timer keeping its own activity on a tree
output.

Only the typical corner was measured. The dumps come from zero-delay
simulations, so glitches are not counted, and the macro figures rest on
the typical-only SRAM model. The sink internal split relies on the
Liberty tables of the clock pins alone. No changed tree was built, so the
savings named in section 1.5 are estimates from the baseline's figures.

4. Tree Plan
============

The baseline points at the leaf gates and at the tree builder's root
buffers. Each idea below was built at the clock tree stage on release 1.0's
placed database and judged there on placement estimates, and the ones
that held up were taken through repair and global route. Latency is the
latest ``core_clk`` sink at SS with the 5% late derate, and clock power is
the network at full load at TT.

4.1 At the Clock Tree Stage
---------------------------

The tree builder's own figures and the report of ``flow/cts.tcl`` are
listed below. Clock power here prices clock nets that the dump does not
name by the timer's own rule, so it errs high for a rebuilt tree.

==========================================================  ============  ============  ===========
Change                                                      Latest sink   Clock power   Kept
==========================================================  ============  ============  ===========
Release 1.0 tree                                            450.9 ps      13.75 mW      --
No root buffer, ``BUFx4f`` to ``BUFx16f``                   419.0 ps      10.63 mW      yes
And leaf gates merged by enable (747 left)                  408.1 ps      6.41 mW       yes
Merged gates sized to ``ICGx5``                             441.5 ps      --            no
Clusters of 48 sinks                                        412.5 ps      --            no
Slew aim of 45 ps at SS in place of 60 ps                   389.2 ps      6.94 mW       yes
Slew aim of 35 or 40 ps                                     409.9 ps      --            no, more levels
And at most 24 flops per merged gate (1,015 left)           377.7 ps      7.46 mW       yes
At most 16 flops per merged gate                            372.8 ps      8.48 mW       no
``BUFx24`` added to the buffer list                         395.9 ps      --            no
Root gate placed beside the mux                             unchanged     --            no
==========================================================  ============  ============  ===========

Merging the leaf gates is the main step. Synthesis gives 609 enable nets
2,455 leaf gates of about six flops each, and every gate's 2.19 fF clock
pin loads the tree that runs in every cycle. A merged gate with more than
one sink cluster needs a buffer level below it, and the tree builder then
delays every other branch to match it, so the merge stops at 24 flops.
The merged netlist was proved equal to the RTL by the placed-netlist
equivalence job at the clock tree stage, and a copy with one merged gate's
enable moved to another net was found different.

4.2 At Global Route
-------------------

The runs below went on through repair and global route, on global-route
estimates. Setup is at SS and hold at FF on the flow's timer.

==========================================  ==========  =======  =====  =======  ======  ========
Change                                      Latest      Setup    Hold   Clock    Pins    Overflow
                                            sink                        power    > 60
                                                                                 (TT)
==========================================  ==========  =======  =====  =======  ======  ========
Release 1.0 tree                            464.7 ps    +33.2    +5.2   13.76    15      0 / 2
Plan of section 4.1, clock port buffers     390.1 ps    +28.1    +5.1   7.54     2       1 / 1
and clock nets on M6 and M7
Double width on the trunk nets              406.1 ps    --       --     --       --      --
Tree built against M6 and M7                387.5 ps    --       --     --       --      --
``-apply_ndr full``                         376.2 ps    +16.7    --     --       --      --
Four ``BUFx12f`` stagger drivers            396.3 ps    +26.8    +5.1   7.66     1       0 / 0
Four ``BUFx8`` stagger drivers              391.9 ps    +26.2    +5.1   7.71     1       1 / 1
And the slew pass, sizing first             393.5 ps    +27.9    +5.1   7.57     0       0 / 1
And an ``ICGx8DC`` root gate                386.1 ps    +18.1    +5.1   7.57     0       0 / 0
==========================================  ==========  =======  =====  =======  ======  ========

The double-width trunk took 400 more hold buffers, the tree built against
M6 and M7 took 2,553 buffers in place of 1,534, and the larger root gate
cost 9.8 ps of setup, so none of them was kept. The four ``BUFx8`` drivers
replace the tree builder's single ``BUFx12f`` behind the root gate, which
drove the four stagger gates over 160 um with a 68 ps edge at SS. They are
kept with the slew pass, which sizes up any tree buffer that drives a pin
over 55 ps at SS and puts a repeater halfway along a longer wire. In the
release 1.0 tree 15 input pins of tree buffers were over 60 ps at TT and
580 at SS, the worst 87.7 ps, which no check judged, since the sign-off's
limit covers the registers' clock pins alone.

The capture-mode balance between the core and register trees and the
padding of the always-on branch were kept. 151 paths cross between the
two trees in capture and the worst meet hold by 2.9 ps, and the always-on
padding protects 4,695 paths into the datapath, the worst at +7.8 ps of
hold. All 79 padding buffers draw 0.32 mW.

5. Release 1.1
==============

The tree of section 4 was measured on the final database of sign-off run
7 (release 1.1) by the run's own ``make clock-power`` step, on the power
check's dumps of the new netlist. Release 1.0's figures are those of
section 1. The network is 54.1% of release 1.0's at full load, against
the aim of at most 80%.

=============  ======  ======  ===========  ===========  ==========  ==========
Section        Cells,  Cells,  Full load,   Full load,   Idle, 1.0   Idle, 1.1
               1.0     1.1     1.0          1.1
=============  ======  ======  ===========  ===========  ==========  ==========
Trunk          10      9       0.116 mW     0.041 mW     0.081 mW    0.037 mW
Stagger        457     505     8.943 mW     4.947 mW     0.994 mW    0.543 mW
Leaf           3,349   1,985   3.937 mW     1.953 mW     0.161 mW    0.041 mW
Padding        59      84      0.519 mW     0.372 mW     0.376 mW    0.164 mW
Network        3,875   2,583   13.515 mW    7.312 mW     1.612 mW    0.786 mW
Sink internal  15,827  15,827  5.195 mW     5.179 mW     0.658 mW    0.652 mW
=============  ======  ======  ===========  ===========  ==========  ==========

The propagated activity gives 7.308 mW at full load and 0.786 mW idle.
The stagger section still takes two thirds of the network, but it drives
1,015 leaf gates in place of 2,455, and its buffers' load fell from 9.71 to
5.69 pF. The leaf section lost the 862 ``BUFx24`` root buffers and holds
958 smaller buffers below the merged gates, which stop with their gate: of
the 1,015 leaf gates, 776 never open in the full-load window. The tree
holds 1,541 buffers with 1.86 pF of input capacitance, against 1,393 with
3.54 pF, and its wire is 4.88 pF of 16.91 pF of load (28.9%), against
4.81 of 21.67 pF. By cell role, the stagger buffers take 4.917 mW, the leaf
buffers 1.146 mW, the leaf gates 0.662 mW, the padding buffers 0.372 mW
and the bank gates 0.145 mW.

By clock, core_clk's network is 7.243 mW at full load, reg_clk's 0.028 mW
and test_clk's 0.041 mW. Below the datapath stagger gates of groups 0 to 3
the network draws 1.17, 1.83, 2.33 and 1.19 mW at full load, and below the
four always-on stagger gates 0.55 mW in both windows.
