==============================
Lovebug-RXU Spare Cell Runs
==============================

1. Spare Stage
==============

Release 1.2 adds spare cells for fixes in the metal and via layers. The
stage ``flow/spares.tcl`` runs on the database of the scan stage, before
repair and detailed placement, and writes ``4_spares.odb`` and
``spares.rpt``. The plan and its sizes are in the Lovebug-RXU
Specification, sections 10 and 12.8. All figures below come from the dev
build of the spare layout, whose final DEF, netlist and parasitics are
byte for byte those of the rehearsal at ``1c01cfc`` and of sign-off run 8.

The first version moved every hole in the coverage to the nearest allowed
point and added a group there. Sample points in the gap between banks 1
and 2 of columns A and B, which takes no group, then each added a group at
the same edge of the gap, and the stage placed 148 groups, 4.0% of the
logic area. The holes are now closed one group at a time, each group at
the allowed point within 22 um that closes the most of them. The stage
then placed 94 groups on the first placement and 97 on the final one.

====================================  ==========  ==========
Figure                                First try   Kept
====================================  ==========  ==========
Groups on the lattice                 50          50
Groups by the fix areas               27          16
Groups closing holes                  71          31
Cells                                 3,404       2,231
Spare area, share of the logic        4.03%       2.64%
====================================  ==========  ==========

The first try also kept group centres 5 um from the keep-outs. The cells
of a group lie at most 3.05 um from its centre in the kept build, so the
margin is now 3 um. Both shares count the logic at the stage, before
repair.

2. Placement, Checks and Equivalence
====================================

The groups are FIRM from the spare stage on. The band pass of
``flow/place.tcl``, which moves stagger group members back into their
band, left one member outside after its third pass on the first build
with the new constraints (FLW-0071). It needed a fourth, so six passes are
now allowed. In the first build with the spares, on release 1.1's global placement,
legalization raised the placed HPWL by 0.17%.

The floorplan check on the placed and the routed DEF finds 97 groups,
every one with its 23 cells of the planned masters, fixed, with its inputs
on its own tie-low and its outputs open, and every placement site within
25 um of a spare of each kind. The spares are 2.63% of the placed logic
and 2.61% of the final logic, and every spare lies where the spare stage
put it. The check's self-test removes group 43, the group farthest from
the others, and is rejected on the flop reach (67 row pieces beyond
25 um), and a spare ``NAND2x1`` resized to ``NAND2x2`` is rejected too.

The project's equivalence job proved the placed netlist with the spares
equal to the RTL (exit 0), and ``signoff run --early`` on the placed DEF
passed its five checks. The tie nets are ``dont_touch``, so
``repair_tie_fanout`` leaves each group's tie-low with its 44 loads
(RSZ-9918 names the 97 of them).

3. Clock Tree and Clock Power
=============================

The constraints now limit the slew of every clock path to 60 ps. With the
spares and the limit the tree builder made 1,674 buffers, against 1,534
for release 1.1 on its own placement, and the clock network draws
7.862 mW at full load against 7.312 mW, 7.5% more, where release 1.2 aims
at 2% at most. The tree keeps every input pin at 48.9 ps or less at SS
(53.5 ps in release 1.1), about 4/5 of the limit, which is the builder's
own margin on a limit. The sections of the clock power measurement are
compared below (mW at full load, buffers in parentheses).

==============  ================  ================
Section         Release 1.1       Release 1.2
==============  ================  ================
Trunk           0.041 (6)         0.043 (6)
Stagger         4.947 (493)       5.288 (564)
Leaf            1.953 (958)       1.978 (981)
Padding         0.372 (84)        0.552 (125)
Network         7.312             7.862
==============  ================  ================

The builder's result moves far on small changes of its inputs, as the
trials below on the clock tree stage show. None of them was kept.

=========================================================  ============  ======================
Trial                                                      Tree buffers  Outcome
=========================================================  ============  ======================
Placement and tree with the limit (kept)                   1,674         7.862 mW at full load
Placement and tree without the limit                       2,601         not routed
Placement without the limit, tree with it                  2,573         not routed
Release 1.1 placement, tree with the limit                 2,498         not routed
Kept placement, register slew aim 48 ps                    2,650         not routed
Kept placement, tree buffers sized down after the builder  1,674         7.27 mW, setup +15.0 ps
=========================================================  ============  ======================

The register slew aim of 48 ps follows the builder's own rule of 4/5 of a
limit, and flipped it to the larger tree. The pass that sized each tree
buffer down one step where its loads stayed under 36 ps at SS, and back
where one then exceeded the 45 ps register aim, took 270 and 96 buffers
down in two rounds and brought the network to 7.27 to 7.43 mW (dump and
propagated activity). It also made the tree about 20 ps later on average.
The port budgets count from the mean clock arrival, so the ready inputs'
paths lost that much, and setup at SS fell from +38.3 to +15.0 ps on the
flow's timer after the ECO round, with four overflowing gcell edges at
global route. The pass was not kept, and the clock network stays a listed
miss (``release_clock_power``), as does the full-load power, of which it
is most of the rise (``release_power``).

4. Hold at FF
=============

The flow's margin report, one corner a session, read the worst hold at FF
as +4.6 ps, on ``edge_in_tdata[125]`` into ``u_input.port_data[125]``,
where the ECO round's two-corner session reads +8.1 ps. Two ECO rounds
with a hold margin of 12 and 10 ps in place of 8 ps raised it to +8.7 and
+8.6 ps, with 1,859 and 877 hold buffers in place of 228. The sign-off
command then read the build's own database at +5.4 ps of hold and
+47.9 ps of setup (``--only slack``), inside release 1.2's aims, so the
margin stays at 8 ps.

5. Release 2.0: Redundant Groups
================================

With release 1.2's pins the register port, status and sequencer flops
spread further, and the fix-area rule placed 35 to 36 groups where release
1.2 placed 16. The stage then placed 116 groups, 3.08% of the placed logic
on the build of the committed views at ``83e4ae5``, over the 3% bound
(listed as ``floorplan_check`` and ``floorplan_targets``). A cover of the
fix-area flops built greedily in place of the flop-by-flop placement gave
the same 116 groups.

The fix-area and hole groups come on top of the lattice, so some lattice
groups then reach nothing that the others do not. The stage now drops
such groups after the three passes. It samples every other row every
1 um outside the macros and takes the fix-area flops, each point with the
reach that placed its groups (22 um for a site, 12 um for a flop). A group
is dropped only where every point that it reaches is reached by another
group that stays, one group at a time and the least used first, so two
groups never leave together a point that each alone covered.

====================================  =================  ==================
Figure                                Build at 83e4ae5   With the drop pass
====================================  =================  ==================
Groups on the lattice                 50                 50 placed
Groups by the fix areas               35                 36 placed
Groups closing holes                  31                 30 placed
Groups dropped as redundant           --                 35
Groups kept                           116                81
Spare area, share of the placed logic 3.08%              2.14%
Spare area, share of the routed logic --                 2.06%
====================================  =================  ==================

The figures of the second column come from the build of the flow with the
drop pass and the output port buffers (``make place finish eco views`` in
the dev build folder); the floorplan check passed on its placed and routed
DEF, with every site within 25 um of a spare of each kind, and its
self-test rejected the removal of group 30, the group farthest from the
others (95 row pieces beyond 25 um of a spare flop). Each kept group is
the only one within reach of some sample point, so no group can go without
breaking the reach rule at a sampled point.
