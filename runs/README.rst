=====================
Lovebug-RXU Run Table
=====================

1. Runs
=======

Each run that decided something is listed below, with the stage it reached.
Setup and hold are the worst slacks at the slow and fast corners over every
mode the run timed (ideal clocks at placement, extracted after routing), TNS
is the total negative setup slack, overflow counts the gcell edges over
capacity at global route, and area is the standard-cell area. The records
named in the last column hold the paths, the causes and the fixes.

========================  ================  =========  ========  ========  ========  =====  ==========  ==================
Run                       Stage reached     WNS        TNS       Hold      Overflow  DRC    Area        Record
========================  ================  =========  ========  ========  ========  =====  ==========  ==================
Synthesis, run length 8   synthesis         +27 ps     0         --        --        --     9,095 um2   synthesis.rst
Synthesis, run length 4   synthesis         +26 ps     0         --        --        --     8,160 um2   synthesis.rst
Placement 3 (8)           placement         -12.9 ps   --        -8.4 ps   --        --     --          placement.rst
Placement 5 (8, fenced)   placement         +5.0 ps    0         -8.5 ps   --        --     --          placement.rst
Placement 6 (4)           placement         -19.8 ps   -75.8 ps  -8.4 ps   --        --     --          placement.rst
Route 2                   ECO               +41.4 ps   0         +9.5 ps   100       0      --          route.rst
Route 4                   ECO               +42.3 ps   0         +0.2 ps   49        0      --          route.rst
Route 6                   views             +25.8 ps   0         +3.3 ps   44        0      --          route.rst
Sign-off 1 (route 5, 6)   full sign-off     +40.9 ps   0         +3.3 ps   --        1,831  10,776 um2  signoff.rst
Sign-off 2 (clean build)  full sign-off     +11.5 ps   0         +3.2 ps   9         324    10,458 um2  signoff.rst
Grid v0 and final         detailed route    +18.7 ps   --        --        56 to 8   --     --          pdn.rst
Grid variants, section 9  global route      +18.4 ps   0         +16.0 ps  11        --     --          pdn.rst
Sign-off 3 (clean build)  full sign-off     +73.8 ps   0         +3.7 ps   13        0      10,488 um2  signoff.rst
Sign-off 4 (clean build)  full sign-off     +32.7 ps   0         +3.9 ps   13        0      10,479 um2  signoff.rst
Mutant survivors          bench, proof      --         --        --        --        --     --          mutants.rst
Fence variants, sec. 8    global route      +33.2 ps   0         +5.2 ps   13 to 2   --     --          route.rst
Sign-off 5 (clean build)  full sign-off     +49.9 ps   0         +4.8 ps   2         0      10,458 um2  signoff.rst
Release 1.0 (run 5)       release bars      +49.9 ps   0         +4.8 ps   2         0      10,458 um2  release.rst
Sign-off 6 (clean build)  full sign-off     +49.9 ps   0         +4.8 ps   2         0      10,458 um2  release.rst
Release 1.0.1 (run 6)     release bars      +49.9 ps   0         +4.8 ps   2         0      10,458 um2  release.rst
Clock tree plan, sec. 4   global route      +27.9 ps   0         +5.1 ps   0 to 1    --     --          clock_power.rst
Sign-off 7 (clean build)  full sign-off     +40.2 ps   0         +5.9 ps   1         0      9,734 um2   signoff.rst
Release 1.1 (run 7)       release bars      +40.2 ps   0         +5.9 ps   1         0      9,734 um2   release.rst
Scan enable gap           timing            8.57 ns    --        9.67 ns   --        --     --          scan_enable.rst
Spare stage, first try    placement         --         --        --        --        --     --          spares.rst
Tree trials, spares       clock tree        --         --        --        --        --     --          spares.rst
Tree buffers sized down   ECO               +15.0 ps   0         +8.1 ps   4         0      --          spares.rst
Hold margin 12 and 10 ps  ECO               +37.0 ps   0         +8.6 ps   0         0      --          spares.rst
Sign-off 8 (clean build)  full sign-off     +47.9 ps   0         +5.4 ps   0         0      10,025 um2  signoff.rst
Release 1.2 (run 8)       release bars      +47.9 ps   0         +5.4 ps   0         0      10,025 um2  release.rst
ECO stage, dev build      ECO               +38.3 ps   0         +4.6 ps   --        0      10,025 um2  eco121.rst
Sign-off 9 (clean build)  full sign-off     +47.9 ps   0         +5.4 ps   0         0      10,025 um2  signoff.rst
Release 1.2 (run 9)       release bars      +47.9 ps   0         +5.4 ps   0         0      10,025 um2  release.rst
Release 1.2.1 (run 9)     release bars      +47.9 ps   0         +5.4 ps   0         0      10,025 um2  eco121.rst
Grade baseline, 833 ps    global route      +16.7 ps   0         +5.1 ps   2         --     --          timing_closure.rst
Grade trials 1 to 5       ECO               +58.8 ps   0         +6.2 ps   0 to 1    0      --          timing_closure.rst
Sign-off 10 (clean)       full sign-off     +66.7 ps   0         +6.2 ps   0         0      10,136 um2  signoff.rst
Views build, frozen pins  ECO               +51.0 ps   0         +7.9 ps   1         0      10,230 um2  timing_closure.rst
Build of 5a59f37          ECO               +39.5 ps   0         +8.1 ps   3         0      10,466 um2  timing_closure.rst
Sign-off 11 (clean)       full sign-off     +49.4 ps   0         +5.4 ps   3         0      10,466 um2  signoff.rst
Release 2.0 (run 11)      release bars      +49.4 ps   0         +5.4 ps   3         0      10,466 um2  release.rst
Build of 7a15236          ECO               +39.5 ps   0         +8.1 ps   3         0      10,466 um2  release.rst
Build of c7e2e95          ECO               +54.0 ps   0         +8.0 ps   2         0      10,403 um2  release.rst
Sign-off 12 (clean)       full sign-off     +52.2 ps   0         +6.9 ps   2         0      10,403 um2  signoff.rst
Release 2.0.1 (run 12)    release bars      +52.2 ps   0         +6.9 ps   2         0      10,403 um2  release.rst
========================  ================  =========  ========  ========  ========  =====  ==========  ==================

The synthesis areas exclude the twelve macros, and from sign-off run 8 the
area includes the 254.6 um2 of spare cells. The ECO stage's dev build is
timed by the flow's margin report (``make eco121-margins``), one corner a
session, which reads release 1.2's database the same. The DRC count
of the sign-off run is of the markers that stock blocks do not have; the
router's own count is 0 in every route run.
