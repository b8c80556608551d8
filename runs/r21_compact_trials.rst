r21 to r33: the compact level's re-placement after the clock tree
=================================================================

The clock tree stage of plan C placed every cell again after its repair (run r19), which moved 8,466 clock sinks by
up to 113 um after the tree had been built for them. We looked for the cause, for settings under which the level
routes with its sinks left where the tree put them, and for a cheaper tree. Every trial was built from the working
tree just before commit 9500c3b, with the flow scripts of that commit and every new setting at release 3.0's behaviour
unless the trial sets it, at the default of 8 threads::

    make COMPACT=1 BUILD=build/NAME LEVEL_SETTINGS=runs/trials/NAME.tcl final

Each ``runs/trials/NAME.tcl`` sources the level's settings and then sets every setting that any trial changed, so that
it keeps its meaning when the level's settings move on. The trials c1 to c4 were built to the clock tree stage alone
(``make ... cts``), on t1's placement. The compact settings of release 3.1 are g3's, committed in 9500c3b as
``flow/settings_compact.tcl``.

Five trials ran on scripts that are not in the repository, so they have no settings file and cannot be repeated from
a checkout:

- t8, a placement stage with timing repair and an incremental routability-driven global placement before the tree
- t15 and t16, a clock tree stage that built a provisional tree and repaired it before the final tree
- t19 and t20, a route stage that held the router to 50 rounds

Two parts of the flow changed while the trials ran. In t4 to t12, c1 to c4 and sA1 to sB3 the clock tree stage fixed
the sinks alone (``clock sinks fixed: 8814``), and from t13 on it fixed the tree's buffers as well (``clock sinks and
tree cells fixed: 12084`` in t13). Rebuilt on 9500c3b, those earlier trials fix the tree cells too, and their figures
after the tree can differ from the ones below. The table of moves of t0 came from an earlier form of
``scripts/placement_moves.py`` that did not count rebuilt cells apart. Every trial but t0, u0s2 and u0s3 had clk and
rst_n 10 tracks apart (4.80 um), and those three kept release 3.0's 8 tracks.

r21: release 3.0 on the working tree, and a probe
-------------------------------------------------

t0 rebuilt r19 exactly (final DEF SHA-256 ``afde077ba977b188...``), and its clock tree stage placed every cell again,
with 2.4% less wire and the fullest tracks judged at 103% against 110% before (the layout tool's message is quoted in
``tools/README.rst``).

With the tree's places written, the moves of the cells placed when the tree was built were::

    stage        cells   moved  largest  median  sinks moved  largest  median  gates moved
    cts          49717   46504  2099.16   30.36         8466   113.28   22.26           55
    route        50791    2964   102.96    1.92          543    16.08    1.44           34

We then probed r19's stages with the router's routability check and the route stage's layer adjustments. The tightest
area asked 103% of the tracks after placement, at (979.2, 561.6) to (1008.0, 590.4) um below M4. After the port
buffers and scan stitching it asked 107%, after the tree 112% and after the repair, with the re-placement held back,
110%. The stage as built, with the re-placement, came to 97%. The re-placement is thus what left r19 routable, and the
crowding starts at placement, in the label table's logic below M4.

A first global route of the clock tree stage with no extra rounds left 225 gcells over capacity (237 edges), 124 of
them below M4, nearly all vertical. The same split for four later trials:

==========  ===========  ====================================  ===============  ==============  ==============
Layout      Gcells over  Below M4, vertical / horizontal       Rest of middle   South pin edge  North pin edge
==========  ===========  ====================================  ===============  ==============  ==============
r19 (t0)    225          121 / 3                               76               18              7
t1          264          146 / 40                              58               15              5
t3          208          104 / 25                              59               13              7
t4          220          129 / 0                               64               22              5
t21         227          159 / 3                               53               1               11
==========  ===========  ====================================  ===============  ==============  ==============

"Below M4" is x 700 to 1450 um and y 360 to 940 um, the south pin edge is y under 360 um east of x 400 um, and the
north pin edge is y over 940 um.

r22 to r32: the search
----------------------

r22. Because the crowding forms at placement, t1 placed with a routability target of 0.85 and put each
synchronizer's second stage beside its first. The clock tree stage did not place the cells again and the trial routed,
but its repair still moved 1,313 sinks by up to 19.6 um after the tree, so from t4 on the sinks stayed fixed. A target
of 1.0 (t2) gave the placement of no target, byte for byte, and 0.75 (t3) left one gcell over after the repair on
global routes.

r23. One site of padding on the label table's registers (t4, t5) routed at both targets and moved the tightest area
to the south pin edge over M1, for 0.09 to 0.14 ns of setup slack. A higher placement density (t6, t7) shortened the
wire by 5% and 10% but raised the first-pass overflow, and both stopped in the route stage.

r24. To see whether the crowding is what the tree's repair adds, t8 repaired timing and re-ran a routability-driven
global placement before the tree (ad hoc script). It gave the lowest first pass so far and still left 8 gcells over.

r25. With the tightest area now at the pin edges, t9 and t10 set the pin-edge bands to 70% and 90% density. The bands
stayed empty, because the detailed placer takes every placement blockage as hard. The band over M1 (y 251.1 to
291.1 um) held no cell in t0, t9 or t10, and the three rows above it were 90 to 100% full. t9 stopped with one gcell
over and t10 routed.

r26. A placer overflow of 0.05 (t11, t12), with and without the target, stopped both.

r27. The clock tree was tried on t1's placement to the clock tree stage. A buf_8 root with no buf_16 in the tree (c4)
drew 1.02 mW less in the clock network than t1's tree, most of it in the buffers above the clock gates, for 0.17 ns of
setup slack at that stage. Other roots (c1 to c3) saved 0.34 to 0.52 mW. Seed trials with c4's tree at targets 0.85 and
0.75 (sA1 to sB3) were terminated before all ended. Of those that reached the route stage sB2 alone routed, and three
stopped with one gcell over.

r28. To see whether the layout routes without the re-placement and without a target, t13 and t14 used the placement
of no target (t2's, with the synchronizers side by side and clk and rst_n 10 tracks apart) with sinks and tree cells
fixed. Neither routed, with c4's tree or the level's, and neither did the provisional tree of t15 and t16.

r29. A routability maximum density of 0.85 (t17, t18) gave placements equal to t1's and t3's. Holding the router to
50 rounds (t19, t20) changed nothing, because the limit was already 50 and the router stopped after 4 to 6 rounds. In
every stopped trial the gcells left over were over the adjusted capacity only, with free tracks left on the layers;
t17, for example, ended with 2 gcell edges 2 tracks over the adjusted capacity.

Most of the vertical ones had a capacity of 6 tracks, where the others show 8 or 9, and lay in columns 151.2 um apart
(x = 669.6 + 151.2k um, from 669.6 to 1274.4 um).

r30. Placer seeds showed how narrow the margin was. Release 3.0's settings at seed 2 (u0s2) routed, again with every
cell placed again after the tree (3.5% less wire, the fullest tracks judged at 103% against 111%), and seed 3 (u0s3)
and the 0.85 target with fixed sinks at seeds 2 and 3 (u1s2, u1s3) stopped with one gcell over.

r31. The ridge of cells against the empty bands was removed by drawing the bands as hard blockages over every second
row (``pin_edge_stripes 1``), which both placers keep to. In t21 the open rows of the band over M1 were 27 to 88% full
and the three rows above it 42 to 51%. The first pass fell to about 1,850 tracks (t21, t23), against 2,590 to 5,074
tracks before, but both still left one gcell over, and without a target (t22) six were left. At seed 2 (t24) the route
stage passed at 89% with no clock sink moved after the tree.

r32. On t24's placement c4's tree (t25) took 1.18 mW off the clock network at the final stage for 0.07 ns of setup
slack. c1's tree (t26) saved 0.61 mW, and sink clusters of 100 um (t27) and 150 um (t28) gave estimates of 35.49 and
35.83 mW. The level keeps t25's tree and cluster size. The margin stayed narrow, since t21, with t24's placement
settings at the default seed, had stopped with one gcell over.

r33: the power grid under the last overflow
-------------------------------------------

Each gcell of 6 vertical tracks in the columns of r29 wholly holds a TopMetal1 strap with its via stacks. The gcells
are 7.2 um wide from the die origin, and the VDD and VSS straps are 4 um wide at 37.8 um spacing, so two straps in
four lay inside one gcell and the other two straddled a gcell edge. g1 to g4 are t25's settings with the straps
shifted by 0.62 um (``topmetal1_strap_offset 20.62``, release 3.0 has 20.0) at placer seeds 1 to 4. With the shift one
strap in four lies inside a gcell.

All four seeds routed, with no re-placement after the tree and no gcell over. At seed 2 the first pass fell from
1,325 tracks on 1,036 edges (t25) to 1,041 on 812 (g2), and over the four seeds it was 1,041 to 1,550 tracks. In g3
the first routes overflowed 1,146 tracks on 886 gcell edges, the router's rounds brought that to 5 and then none, and
the tightest area was (374.4, 604.8) to (403.2, 633.6) um at 90% of what detailed routing can fill, with none of the
die above 100%.

Note that the strap that still lies inside a gcell after the shift is the one in the columns at x = 669.6 + 151.2k um
(strap centre 673.3 um in g1). The shift moved the other one, in the columns at x = 705.6 + 151.2k um, onto a gcell
edge. How the shift relieved the columns of r29 was therefore not traced.

We ran the sign-off's power item alone (``signoff ... --only power``) on the final layouts of t25, t27, g1, g2 and g3.
These were trial layouts, before the level's first whole sign-off of release 3.1. g3 was chosen: of the seeds run
through the power item it had the most setup slack (+0.860 ns) and the least power (41.42 mW), at a tightest area of
90%. g4, which was not run through the power item, had +0.947 ns.

Results
-------

"First pass" is the route stage's first global route in tracks and gcell edges over. "Left over" is the count of
gcells over capacity after the router's iterations, with the router's last count of edges in parentheses where none
were left, or the count after the repair on global routes where that second route failed. Any gcell left over
stopped the route stage. The tightest area is the router's, after its iterations. Setup and hold slack are the final
stage's at the flow's corners and extraction.

===  =====  ======================================  =====  =============  ==============  ============  ===============
Run  Trial  What changed                            Moved  First pass     Left over       Tightest      Setup / hold
===  =====  ======================================  =====  =============  ==============  ============  ===============
r21  t0     release 3.0's settings                  yes    3,408 / 1,670  0 (5)           90% M4        +0.816 / +0.081
r22  t1     target 0.85, synchronizers together     no     3,199 / 1,771  0 (12)          100% M4       +0.798 / +0.077
r22  t2     target 1.0                              no     3,376 / 1,804  3               106% M4       -
r22  t3     target 0.75                             no     2,669 / 1,595  1 after repair  97% M4        -
r23  t4     target 0.75, padding, sinks fixed       no     3,199 / 1,769  0 (6)           95% south     +0.705 / +0.071
r23  t5     as t4 at target 0.85                    no     3,754 / 2,065  0 (8)           101% south    +0.661 / +0.083
r23  t6     target 0.85, placement density 0.75     no     4,653 / 2,088  1 after repair  100% M4       -
r23  t7     target 0.85, placement density 0.80     no     3,995 / 2,108  1               98% south     -
r24  t8     repair and placement before the tree    no     2,590 / 1,550  8               103% M4       -
r25  t9     target 0.85, band density 70%           no     3,506 / 1,824  1               95% west      -
r25  t10    target 0.85, band density 90%           no     4,114 / 2,076  0 (5)           95% south     +0.324 / +0.068
r26  t11    target 0.85, placer overflow 0.05       no     3,597 / 1,867  3 after repair  100% M4       -
r26  t12    no target, placer overflow 0.05         no     3,387 / 1,948  1               103% M4       -
r27  c1     t1's placement, root buf_8              no     -              -               -             +1.060 / +0.100
r27  c2     t1's placement, root buf_4 to buf_16    no     -              -               -             +1.029 / +0.100
r27  c3     t1's placement, root buf_4              no     -              -               -             +0.938 / +0.100
r27  c4     t1's placement, root buf_8, no buf_16   no     -              -               -             +0.904 / +0.100
r27  sA1    target 0.85, c4's tree, seed 1          no     4,117 / 1,897  1               100% M4       -
r27  sA2    as sA1, seed 2                          no     4,859 / 2,037  1 after repair  101% south    -
r27  sA3    as sA1, seed 3                          -      -              terminated      -             -
r27  sB1    target 0.75, c4's tree, seed 1          no     3,205 / 1,844  1 after repair  97% M4        -
r27  sB2    as sB1, seed 2                          no     5,074 / 2,050  0               107% south    +0.376 / +0.087
r27  sB3    as sB1, seed 3                          -      -              terminated      -             -
r28  t13    no target, sinks and tree fixed, c4     no     3,397 / 1,864  3               104% M4       -
r28  t14    as t13 with the level's tree            no     3,482 / 1,953  1               106% M4       -
r28  t15    as t14, provisional tree                no     3,215 / 1,804  4               105% M4       -
r28  t16    as t15 with c4's tree                   no     3,169 / 1,879  1               106% M4       -
r29  t17    target 0.85, maximum density 0.85, c4   no     3,953 / 1,863  2               99% M4        -
r29  t18    as t17 at target 0.75                   no     3,217 / 1,783  1 after repair  99% M4        -
r29  t19    t18, router held to 50 rounds           no     3,217 / 1,783  1 after repair  99% M4        -
r29  t20    t17, router held to 50 rounds           no     3,953 / 1,863  2               99% M4        -
r30  u0s2   release 3.0's settings, seed 2          yes    4,379 / 1,911  0 (4)           99% south     +0.485 / +0.061
r30  u0s3   release 3.0's settings, seed 3          no     5,043 / 2,277  1               108% west     -
r30  u1s2   target 0.85, sinks fixed, seed 2        no     4,696 / 1,963  1 after repair  99% south     -
r30  u1s3   as u1s2, seed 3                         no     4,015 / 1,829  1               109% south    -
r31  t21    blocked band rows, target 0.85          no     1,855 / 1,268  1               94% M4        -
r31  t22    blocked band rows, no target            no     2,898 / 1,776  6               109% M4       -
r31  t23    blocked band rows, target 0.75          no     1,841 / 1,231  1               95% M4        -
r31  t24    blocked band rows, target 0.85, seed 2  no     1,321 / 1,049  0 (5)           89% west end  +0.557 / +0.101
r32  t25    t24, c4's tree                          no     1,325 / 1,036  0 (4)           91% M4        +0.489 / +0.092
r32  t26    t24, c1's tree                          no     1,390 / 1,094  0 (2)           92% M4        +0.661 / +0.100
r32  t27    t25, cluster diameter 100 um            no     1,455 / 1,134  0 (3)           90% west end  +0.332 / +0.095
r32  t28    t25, cluster diameter 150 um            no     1,405 / 1,069  0 (1)           89% west end  +0.458 / +0.106
r33  g1     t25, straps shifted, seed 1             no     1,550 / 1,086  0 (2)           96% M4        +0.480 / +0.098
r33  g2     t25, straps shifted, seed 2             no     1,041 / 812    0 (1)           89% M4        +0.607 / +0.101
r33  g3     t25, straps shifted, seed 3             no     1,146 / 886    0 (5)           90% west      +0.860 / +0.099
r33  g4     t25, straps shifted, seed 4             no     1,125 / 874    0 (1)           97% M4        +0.947 / +0.082
===  =====  ======================================  =====  =============  ==============  ============  ===============

"Moved" says whether a stage after the tree placed every cell again. "Padding" is one site on the label table's
registers, "c4" is c4's tree, and the target is the placer's routability target. The areas are below M4 (M4), the
south pin edge (south), the middle band west of M4 (west) and its west end (west end). The slack of c1 to c4 is the
clock tree stage's, and that of sB2, terminated in the hold stage, is the route stage's.

Power
-----

Estimates of ``make power-estimate`` on the workload activity at the typical corner, in mW, at the clock tree stage
(placement parasitics) or the final stage (extracted parasitics), beside the sign-off's power item where it ran. The
estimates serve for comparing trials, and fall about 5.8 mW below the sign-off's figure.

=====  =====  ==========  ======  =============  ===============  ===============  ========
Run    Trial  Stage       Total   Clock network  Above the gates  Below the gates  Sign-off
=====  =====  ==========  ======  =============  ===============  ===============  ========
r21    t0     clock tree  36.523  10.127         4.432            4.843            -
r22    t1     clock tree  36.496  10.092         4.293            4.944            -
r27    c1     clock tree  36.068  9.671          4.329            4.532            -
r27    c2     clock tree  36.168  9.757          4.094            4.857            -
r27    c3     clock tree  35.954  9.568          4.302            4.471            -
r27    c4     clock tree  35.515  9.069          3.618            4.641            -
r21    t0     final       36.365  10.012         4.438            4.721            42.141 (r19)
r31    t24    final       36.980  10.587         4.424            5.305            -
r32    t25    final       35.789  9.411          3.915            4.683            41.566
r32    t26    final       36.358  9.974          4.450            4.714            -
r32    t27    final       35.494  9.126          3.747            4.572            41.287
r32    t28    final       35.834  9.451          3.842            4.800            -
r33    g1     final       -       -              -                -                41.572
r33    g2     final       -       -              -                -                41.466
r33    g3     final       35.645  9.255          3.972            4.473            41.419
r33    g4     final       36.025  9.737          4.328            4.598            -
=====  =====  ==========  ======  =============  ===============  ===============  ========

The sign-off figures of t25, t27, g1, g2 and g3 were measured in r33. t0's is r19's, on the same final layout.

Not checked
-----------

- No trial was signed off in full. The sign-off's power item ran alone on five trial layouts, and g4 was not run
  through it.
- The settings files were compared with the trials' own by sourcing both, which gave the same value for every setting
  above. No trial was rebuilt from them.
- t4 to t12, c1 to c4 and sA1 to sB3 were made with the earlier clock tree stage, as said above.
- sA3 was terminated during placement, sB3 during the floorplan and sB2 during the hold stage.
- Where the router's last overflow sat in g1 to g4, and why the shift relieved the columns at x = 669.6 + 151.2k um,
  whose strap still lies inside its gcell, was not traced.
