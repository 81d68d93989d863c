=====================================
Lovebug-RXU Power Grid Runs
=====================================

1. Grid
=======

The grid is built by ``flow/pdn.tcl`` from the values in the power grid
section of ``flow/settings.tcl``. The cell rails reach M8 through narrow M5
straps, and M8 and M9 carry VDD and VSS pairs over the whole core. No rail
stacks straight to M9, so every placement row is kept. The macros' M4 supply
bars stack to the M9 straps that cross them.

The layers are listed below.

=======  ==========  =========  ==========  ===============================
Layer    Direction   Width      Pair pitch  Connection
=======  ==========  =========  ==========  ===============================
M1, M2   horizontal  0.018 um   0.54 um     rails, joined to each other
M5       vertical    0.12 um    5.4 um      one cut per level to each rail
M8       horizontal  1.6 um     5.2 um      8 cut rows to each M5 strap
M9       vertical    1.6 um     5.2 um      full V8 array at each crossing
=======  ==========  =========  ==========  ===============================

VDD and VSS straps of one layer lie half a pair pitch apart on M5 and 1.0 um
apart on M8 and M9, the spacing that the kit asks between straps over 1 um
wide. Each net thus covers 31 % of M8 and of M9. At the 0.4 ohm per square
that the IR analysis gives both layers, that is 1.3 ohm per square for each
net in each direction.

The bumps follow the Lovebug-RXU Design Review, finding R10: one 50 um
array, VDD and VSS alternating along rows and columns, the first VDD bump
25 um from the core's lower-left corner. A bump is used when its centre lies
over the core, which gives three columns and four rows, six bumps for each
net. The pad is assumed to be 16 um square (``bump_pad``). Each bump feeds
every M9 strap of its own net under its pad, at points 2 um apart along the
strap, which is three straps and 27 points a bump. The grid stage writes
these points to ``bumps.csv``, and ``flow/bump_sources.py`` turns that file
into the ``[power]`` sources table of the sign-off configuration:

.. code-block:: text

   python3 flow/bump_sources.py --bumps build/layout/bumps.csv \
     --out build/layout/power_sources.toml

2. Cause of the drop
====================

Every grid was judged with ``scripts/ir_drop.py`` on the same floorplan and
full-load activity, after global placement and legalization, at the typical
corner. The first grid had M8 pairs on the three band boundaries only, M9
pairs every 12.5 um, rail-to-M9 stacks under every M9 strap and 61 rows
removed under the M8 pairs. It measured:

.. code-block:: text

   FIGURE full_load_125_VDD_drop_mv 41.38
   FIGURE full_load_125_VSS_drop_mv 39.25
   CHECK FAIL ir_drop: full load x1.25 VDD drop 41.4 mV above 21.0 mV; ...

Its map, in 15 um squares, read 30 to 41 mV over macro columns A and B and
the merge channel, and 3 mV over the east third. In a merge pass buffers A
and B draw most of the current, which must reach them from the bumps of all
three bump columns, but with M8 only on three lines the current could cross
the core in x only along those lines. With the same grid fed on every M9
strap instead of at the bumps, the drop was under 4 mV at 1.25 times full
load on both nets, so the stacks and rails were not the cause. The cause was
M8 and M9 spreading from the bumps.

The rows under M8 had been removed because the grid generator builds no
rail-to-M9 stack within about 1.2 um of an M8 strap of the other net. Denser
M8 would have removed most rows. The M5 straps take the rails to M8 instead, so M8
can lie anywhere.

3. Runs
=======

The grids that were judged are listed below. Drops are at 1.25 times
full-load power against the 21.0 mV limit. Overflow is the total of the global
router's final congestion table after legalization, with the flow's layer
adjustments (M2 and M3 at 0.25, M4 to M7 at 0.10), before the clock tree.

=====  ===========================================  ========  ========  ===========  ==========  ==========
Grid   Change                                       VDD drop  VSS drop  Overflow     M2 usage    Rows lost
=====  ===========================================  ========  ========  ===========  ==========  ==========
0      first grid                                   41.4 mV   39.2 mV   31 (M2 10)   18.7 %      61
1      rails to M5 to M8, M8 and M9 pairs at 6 um   13.9 mV   20.8 mV   18 (M2 8)    13.0 %      0
2      M8 and M9 pairs at 5.2 um, M5 moved          14.8 mV   14.5 mV   13 (M2 8)    13.0 %      0
3      grid 2 with M5 pairs at 7.56 um              --        --        15 (M2 11)   12.8 %      0
=====  ===========================================  ========  ========  ===========  ==========  ==========

Grid 1 left the VSS drop at the limit, under macro B3 and macro A0, which
have a VDD bump above them and draw VSS current from bumps 50 um away. Packing
the M8 and M9 pairs to the 1.0 um spacing (grid 2) brought both nets to
about 15 mV. Grid 3 moved the M5 straps at least 1.86 um from the macros' pin
edges, which did not lower the overflow, so its drop was not measured. Grid
2 is the one in the flow.

The overflow of grid 2 lies beside the pin edge of column A, between its
macros in bands 1 and 2, where the merge fence begins (x 40 to 44 um, y 106
to 128 um), and in one spot beside column B. The overflow at the M9 strap
columns of the first grid is gone, and M2 usage fell from 18.7 % to 13.0 %
because the wide stack pads left M2.

4. Placed design
================

The flow's own stages (``pdn``, ``global_place``, ``scan``, ``place``) were
then run with the final scripts into a folder of their own, and the full IR
check, with the shift windows, ran on the placed DEF.

The figures are listed below.

=====================  ==========  ==========  =============
Workload               VDD drop    VSS drop    Limit
=====================  ==========  ==========  =============
full load x1.25        15.0 mV     14.5 mV     21.0 mV
shift group 0          4.6 mV      9.0 mV      21.0 mV
shift group 1          4.3 mV      4.8 mV      21.0 mV
shift group 2          5.1 mV      4.1 mV      21.0 mV
shift group 3          4.1 mV      4.2 mV      21.0 mV
=====================  ==========  ==========  =============

At full-load power (11.9 mW of cells and the macros) the drop is 12.0 mV on
VDD and 11.6 mV on VSS, 1.71 % and 1.66 % of the supply against the 2.4 %
that sign-off allows there. The check ended with:

.. code-block:: text

   FIGURE full_load_125_VDD_drop_mv 15
   FIGURE full_load_125_VSS_drop_mv 14.5
   FIGURE shift_worst_drop_mv 8.98
   CHECK PASS ir_drop

5. Routed design
================

Both grids were taken through the flow's clock tree, repair, global route
and detailed route stages on the same floorplan, in folders of their own.
The first global route after repair gave the figures below (total overflow
from the router's final congestion table).

=====================  ===================  ===================
Figure                 First grid           Final grid
=====================  ===================  ===================
Overflow, total        84                   8
Overflow by layer      M2 17, M3 38,        M2 2, M6 4, M7 2
                       M5 14, M7 14
Overflowed edges       56                   8
M2 usage               19.2 %               13.1 %
Func setup WNS, slow   19.1 ps              18.7 ps
Router violations      0                    0
Signal wire length     555,850 um           508,643 um
=====================  ===================  ===================

The final grid's remaining overflow lies at the pin edge of column A, as at
the legalized stage. The global route script changed while these runs were
made, so the first grid's run may have used the earlier version. The final
grid gave 8 overflowed edges with both versions.

6. Checks
=========

``flow/bump_sources.py`` stopped with an error on a bump list without VSS
bumps and on one with a coordinate that does not parse. The grid stage
stops (FLW-0051) when a bump has no strap of its net under its pad, and as
before when a net has unconnected shapes (FLW-0050).

7. Not checked
==============

All drops come from the placed design with parasitics estimated from
placement and with the activity of one netlist run. The clock tree will add
power. The sign-off ``ir`` check with these sources was not run on this
grid. The kit's KLayout deck was started on the routed GDS, restricted to
the rules of M3 and above, and was stopped unfinished after 30 minutes, so
the design rules of the new M5 stacks and of the packed M8 and M9 straps are
checked only by the detailed router. The grid generator leaves out about 220 macro stacks (PDN-0195 warnings),
all at one M9 strap along the east edge of column C, and leaves out every
macro stack that would pass an M8 strap of the other net. The grid analysis
sees every macro connected.

8. Macro stacks and the routed drop
===================================

Sign-off run 2 on the grid of sections 3 to 5 left two misses: 324 markers
of rule M7.W.2 (an M7 piece at most 0.64 um wide in x) in the 74 windows
that the deck checked, and a full-load drop of 22.2 mV on VDD and 19.3 mV
on VSS against 16.8 mV. The grid now has narrow M8 and M9 straps and twice
as many M5 straps. It has no M7 piece over 0.64 um, and its modelled drop at
1.25 times full load is 12.6 mV on VDD and 10.6 mV on VSS.

The layers are listed below, as changed from section 1.

=======  ==========  =========  ==========  ==============================
Layer    Direction   Width      Pair pitch  Connection
=======  ==========  =========  ==========  ==============================
M5       vertical    0.12 um    2.7 um      one cut per level to each rail
M8       horizontal  0.48 um    1.12 um     2 cut rows to each M5 strap
M9       vertical    0.48 um    1.12 um     full V8 array at each crossing
=======  ==========  =========  ==========  ==============================

8.1 Wide M7 pieces
------------------

Every M7 piece over 0.64 um lay in a stack from a macro's M4 supply bar to
an M9 strap: five V6 and V7 cuts at a 0.34 um pitch under a 1.6 um strap
give an M7 pad 1.392 um wide (0.712 um where the strap crossed only part of
the bar). Grid 2 has no rail-to-M9 stack. The older final database was
built on the first grid of section 3, and its rail-to-M9 stacks make up most
of its count below. The counts below are merged M7 polygons
of layer 70/0 in the GDS, or of the DEF read with the kit's LEFs.

==========================================  ===========  ==========================
Layout                                      M7 > 0.64    Sizes (um)
==========================================  ===========  ==========================
First grid, final GDS                       7,384        6,944 of 1.392 x 0.054,
                                                         440 of 0.712 x 0.054
Grid 2, final GDS of sign-off run 2         4,180        3,960 of 1.392 x 0.054,
                                                         220 of 0.712 x 0.054
Grid 2, grid stage DEF                      4,180        as above
New grid, grid stage DEF                    0
==========================================  ===========  ==========================

An M9 strap under 0.5 um holds at most two cuts at that pitch, so the pad
is 0.372 um wide. The grid stage now reads the M7 layer of every via in the
grid and stops (FLW-0052) where one is wider than ``m7_max_width``. On the
grid 2 settings it stopped with ``8360 grid vias have M7 pads wider than
0.64 um`` (two vias for each of the 4,180 pads). The macro stacks still
reach 55 of the 56 bars of each net on every macro, now with 10,120 stacks
of two cuts for each net against 2,200 of five. The generator reports 220
PDN-0110 warnings where a VDD strap overlaps the east end of column A's
bars by 0.032 um, too little for a cut.

8.2 Split of the drop
---------------------

The drop was split on the final database of sign-off run 2, with its SPEF
and the full-load activity of the project's power check, by setting the
resistance of one more group of layers near zero in each run. Drops are at
full load, at the worst instance.

=======================================  ========  ========  ===================
Layers near zero                         VDD       VSS       Share of VDD drop
=======================================  ========  ========  ===================
none                                     22.2 mV   19.3 mV
M8, M9, V8                               8.9 mV    6.6 mV    M8 and M9: 60 %
and V5 to V7, M6, M7                     8.1 mV    6.0 mV    M5-M8 stacks: 4 %
and M5                                   7.7 mV    5.6 mV    M5 straps: 2 %
and V2 to V4, M3, M4                     6.2 mV    4.3 mV    M2-M5 stacks: 7 %
=======================================  ========  ========  ===================

The remaining 6.2 mV on VDD lies in the M1 and M2 rails. Sign-off put the
worst VDD instance at a leaf clock buffer at (43.47, 121.23), beside column
A and about 17 um from a VDD bump. Most of the drop is the spread of the
current from the bumps through M8 and M9. M8 cannot be wider than 2.0 um,
and a strap of 1 um or more needs 1.0 um to its neighbour, so wide M8
straps cover at most a third of the layer for each net. Below 0.5 um the
spacing is 0.04 um, and 0.48 um straps at 0.08 um cover 43 %.

8.3 Variants
------------

Each variant was built with the same grid commands on the final database of
sign-off run 2 after its VDD and VSS wires were removed, and analysed with
the same sources for its own M9 straps. Signal wires were left in place.
Drops are scaled to 1.25 times full load (limit 21.0 mV, aim 18.0 mV).
Overflow is the total of the global router's final congestion table after
the clock tree and repair, in the flow's own stages.

==============================================  =================  ===========
Grid                                            VDD / VSS drop     Overflow
==============================================  =================  ===========
grid 2 (1.6 um M8 and M9, M5 pairs 5.4 um)      27.7 / 24.1 mV     8
narrow M8 and M9, M5 pairs 5.4 um               18.3 / 14.6 mV     102
1.6 um M8, narrow M9, M5 pairs 3.6 um           19.8 / 19.6 mV     87
narrow M8 and M9, M5 pairs 3.6 um, 1 cut row    13.8 / 15.0 mV     155
narrow M8 and M9, M5 pairs 2.7 um               12.6 / 10.6 mV     181
==============================================  =================  ===========

The drops of the two 3.6 um rows come from the router's own grid analysis,
the others from OpenROAD's. The router's analysis reads a little higher: at
full load 23.2 and 19.8 mV for grid 2 and 11.0 and 9.6 mV for the chosen
grid. Denser M5 lowers the rail share, and narrow M8 and M9 lower the
spread. Only the two grids with narrow M8 and M9 and denser M5 meet the
18.0 mV aim on both rails. Both went on through detailed routing with no
router violation. The 3.6 um grid has less overflow but keeps less margin
on VSS, and its drops were read only by the router's own analysis.

8.4 Placed and routed
---------------------

The flow ran from the floorplan to detailed routing with the 2.7 um grid.
The figures below compare it with grid 2 (section 5).

=====================  ===================  ===================
Figure                 Grid 2               2.7 um grid
=====================  ===================  ===================
Rows                   2,885                2,885
Taps                   6,247                6,247
Grid checks            pass                 pass
Bump source points     324                  1,494
Overflow, total        8                    181
Overflow by layer      M2 2, M6 4, M7 2     M2 35, M3 12, M4 15,
                                            M5 33, M6 68, M7 18
Overflowed edges       8                    127
Func setup WNS, slow   18.7 ps              17.3 ps
Router violations      0                    0
Signal wire length     508,643 um           510,865 um
=====================  ===================  ===================

Nearly all of the overflow lies between x 30 and 70 um and y 100 and
150 um, around the pin edge of column A and the merge channel, where grid 2
had its few overflowed edges. The global router's M5 and M6 capacity fell
by 13 % each, under the added M5 straps and M5-M8 stacks. The detailed
router cleared all of it, in 143 s against 16 s for grid 2.

The project's power and IR checks then ran on the placed design with the
new grid (``CHECKS_DIR=build/pdn2/checks``). Against 15.0 and 14.5 mV for
grid 2 (section 4) they ended with:

.. code-block:: text

   FIGURE full_load_125_VDD_drop_mv 8.213
   FIGURE full_load_125_VSS_drop_mv 7.425
   FIGURE shift_worst_drop_mv 3.83
   CHECK PASS ir_drop

The commands were:

.. code-block:: text

   make -o build/synth/lovebug_rxu.v LAYOUT_DIR=build/pdn2/layout \
     FLOW_THREADS=3 place
   make -o build/synth/lovebug_rxu.v ROUTE_DIR=build/pdn2/route \
     LAYOUT_DIR=build/pdn2/layout ROUTE_THREADS=3 global-route
   make -o build/synth/lovebug_rxu.v -o build/pdn2/layout/4_scan.odb \
     -o build/pdn2/layout/5_place.odb -o build/pdn2/layout/5_place.def \
     -o build/pdn2/layout/5_place.v ROUTE_DIR=build/pdn2/route \
     LAYOUT_DIR=build/pdn2/layout ROUTE_THREADS=4 detail-route
   python3 flow/bump_sources.py --bumps build/pdn2/layout/bumps.csv \
     --out build/pdn2/power_sources.toml

The ``-o`` options kept make from running synthesis again, and from
placing again after the scan and placement scripts changed in the checkout.
The other variants ran the same stages from copies of the flow scripts, and
the grid analyses and M7 counts ran from scripts outside the repository.

8.5 Not checked
---------------

The drops come from the final database of sign-off run 2 with the new grid
laid over its placement and routing, not from a database built on that
grid. The project's IR check with its shift windows ran on the placed
design only. The sign-off ``ir`` and ``drc`` checks were not run on it, so
the kit's deck has not seen the narrow straps at 0.08 um or the new stacks.
The finish, ECO and timing stages after detailed routing were not run.

9. Macro straps and the merge pin strips
========================================

The 2.7 um grid of section 8 met the drop but overflowed on 127 gcell
edges. Further variants were judged the same way, the drop on the final
database of sign-off run 2 with the router's own grid analysis at full
load, and the overflow at global route from the floorplan on, each in a
clone of the repository. The grid generator reported ``Removing 13 via(s)
between M4 and M9`` at many macro bars in every grid with 1.6 um M8, since a
stack from a bar to M9 that passes an M8 strap of the other net is left
out. Those macros were fed through few stacks, and the stacks that stayed
put M6 pads on a third of the M6 tracks over every macro, where the
overflow of the 1.6 um M8 grids lay.

The macro grid now has M5 straps of its own at the core's pitch, joined to
the M4 bars by single V4 cuts and to the M8 straps like the core's M5. M9
keeps the narrow straps, and M8 keeps the wide straps of grid 2, so each M5
strap meets an M8 strap of its net only every 5.2 um. Two more changes came
with it. The merge fence now stops 3 um short of the pin edges of columns A
and B, and the strips between are under soft placement blockages until the
clock tree, because the remaining overflow lay on the fence's edges in
front of those pins. The core straps stop 1.8 um from a macro, since at
2 um the rail on the halo's edge above each macro had no via up along it
(PDN-0257, twelve rails).

The variants are listed below. Drops are at full load (sign-off holds 16.8
mV there), as read by the router's analysis, which gave 23.2 / 19.8 mV for
grid 2.

===========================================================  ===============  ========  =========
Grid (M9 narrow in every row)                                VDD / VSS drop   Overflow  Setup WNS
===========================================================  ===============  ========  =========
M5 5.4 um, 1.6 um M8                                         21.8 / 17.7 mV   --        --
M5 3.6 um, 1.6 um M8                                         15.8 / 15.7 mV   53        +17.3 ps
M5 3.6 um, 1.6 um M8, pin strips                             --               25        +37.5 ps
M5 3.6 um, 1.6 um M8, pin strips, fence 72 um tall           --               64        +26.1 ps
M5 2.7 um, 1.6 um M8                                         14.1 / 12.7 mV   --        --
M5 2.7 um, 1.6 um M8, pin strips                             --               26        +14.5 ps
M5 2.7 um, narrow M8, pin strips                             11.0 / 9.6 mV    69        +16.2 ps
M5 3.6 um, 1.6 um M8, pin strips, macro M5 straps (chosen)   8.8 / 8.8 mV     11        +18.4 ps
M5 5.4 um, 1.6 um M8, pin strips, macro M5 straps            12.9 / 8.7 mV    10        +36.3 ps
===========================================================  ===============  ========  =========

Setup is func at the slow corner on global routes. The taller fence sent
more wires over column A's macros and was dropped. The chosen grid keeps
the 3.6 um M5 for the margin of its drop (1.3 % of the supply at full load
against 1.8 % at 5.4 um), at one more overflowed edge. It has 2,886 rows
and 6,252 taps, and its grid stage reports no PDN-0257 and no M7 pad over
0.64 um.

The drops of this section come from grids laid over the database of
sign-off run 2, not from a database built on them. The chosen grid's
overflow lies on the fence's two edges (x 46.2 and 60.4 um, y 106 to 118
um), one track on each edge, with one edge over column A, and detailed
routing was not run in these clones.
