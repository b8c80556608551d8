Runs
====

One row for every run that decided something. Slacks are at the slow corner (setup) with 5% derates and the locked
uncertainty; hold is at the slow corner with ideal clocks until a clock tree exists, and at the fast corner after it. Area is the design area that the
layout tool reports, standard cells and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - r01
     - ed072bc
     - scan stitching after global placement
     - +0.49
     - 0
     - -0.55 (ideal clocks, no hold repair)
     - not routed
     - not routed
     - 1,536,862 (58%)
     - `r01_placement.rst <r01_placement.rst>`_
   * - r02
     - 2ef5384 to 2e9952d (working build), flow 581edaf
     - routed, GDS; timing, layout and decks alone
     - +1.070
     - 0
     - +0.031
     - 0
     - 0
     - 971,889 cells (58.7%)
     - `r02_first_route.rst <r02_first_route.rst>`_
   * - r03
     - 4c6cae9
     - whole sign-off, SIGNOFF PASS
     - +0.596
     - 0
     - +0.037
     - 0
     - 0
     - 942,490 cells (59.1%)
     - `r03_signoff.rst <r03_signoff.rst>`_
   * - r04
     - d079af9
     - whole sign-off from a clean clone, SIGNOFF PASS, recorded
     - +0.998
     - 0
     - +0.085
     - 0
     - 0
     - 969,594 cells (60.1%)
     - `r04_short_rows.rst <r04_short_rows.rst>`_
   * - r05
     - d4479f5
     - release: whole sign-off with ``--release`` from a clean clone, SIGNOFF PASS; extra DRC rules alone, passed
     - +0.998
     - 0
     - +0.085
     - 0
     - 0
     - 969,594 cells (60.1%)
     - `r05_release.rst <r05_release.rst>`_
   * - r06
     - d495daa (working build)
     - whole sign-off, views and own checks; every check passed but ``record``, whose power and setup figures had moved
     - +0.567
     - 0
     - +0.092
     - 0
     - 0
     - 972,366 cells (60.2%)
     - `r08_release_1_1.rst <r08_release_1_1.rst>`_
   * - r07
     - 205a509
     - whole sign-off from a clean clone with ``--record``, SIGNOFF PASS, views and own checks passed
     - +0.567
     - 0
     - +0.092
     - 0
     - 0
     - 972,366 cells (60.2%)
     - `r08_release_1_1.rst <r08_release_1_1.rst>`_
   * - r08
     - 7aaa4cd
     - release 1.1: whole sign-off with ``--release`` from a clean clone, SIGNOFF PASS, views and own checks passed
     - +0.567
     - 0
     - +0.092
     - 0
     - 0
     - 972,366 cells (60.2%)
     - `r08_release_1_1.rst <r08_release_1_1.rst>`_
   * - r09
     - 8ebb1d5, RTL of 7aaa4cd, 130 MHz grade (working build)
     - routed, extracted, hold repaired; the flow's own timing at 7.69 ns
     - -0.087
     - -0.293
     - +0.092
     - 0
     - 0
     - 979,589 cells (60.5%)
     - `r09_timing_130.rst <r09_timing_130.rst>`_
   * - r10
     - 4553e77 (working build)
     - 130 MHz grade: whole sign-off, every check passed but ``record`` (no figures recorded yet); 115 MHz grade not
       built (make stopped on an own check without its GDS)
     - +0.168
     - 0
     - +0.094
     - 0
     - 0
     - 973,596 cells (60.3%)
     - `r10_scan_search.rst <r10_scan_search.rst>`_
   * - r11
     - bafb787
     - both grades: whole sign-off from a clean clone with ``--record``, SIGNOFF PASS for ``fbd`` and ``fbd_130``,
       views and own checks passed; figures below are the 130 MHz grade's (115 MHz: +0.737, +0.088, 969,552 cells)
     - +0.168
     - 0
     - +0.094
     - 0
     - 0
     - 973,596 cells (60.3%)
     - `r12_release_2_0.rst <r12_release_2_0.rst>`_
   * - r12
     - 2cc5e4c
     - release 2.0: both grades, whole sign-off with ``--release`` from a clean clone, SIGNOFF PASS for ``fbd`` and
       ``fbd_130``, views and own checks passed; the same DEFs as r11
     - +0.168
     - 0
     - +0.094
     - 0
     - 0
     - 973,596 cells (60.3%)
     - `r12_release_2_0.rst <r12_release_2_0.rst>`_
   * - r13
     - f12300b to ce544fc (working builds)
     - first ECO levels of both grades on the release 2.0 databases; failed ``frozen`` (database start), ``parasitics``
       (82 nets), ``electrical`` (scan enable slew, fanout 9) and then ``clocks`` (slew 217 ps); figures of the 130 MHz
       level's whole run
     - +0.168
     - 0
     - +0.067
     - 0
     - 0
     - 976,280 cells (60.4%)
     - `r13_eco_first.rst <r13_eco_first.rst>`_
   * - r14
     - f8d52cd
     - both ECO levels: whole sign-off with ``--record``, SIGNOFF PASS for ``fbd_eco`` and ``fbd_130_eco``; clock skew
       0.49 and 0.41 ns, then fixed in eb95606; figures are the 130 MHz level's (115 MHz: +0.719, +0.088)
     - +0.168
     - 0
     - +0.094
     - 0
     - 0
     - 976,098 cells (60.4%)
     - `r14_eco_record.rst <r14_eco_record.rst>`_
   * - r15
     - eb95606
     - release 2.1: all four levels, whole sign-off with ``--release`` from a clean clone, SIGNOFF PASS for ``fbd``,
       ``fbd_eco``, ``fbd_130`` and ``fbd_130_eco``, views and own checks passed; the kit's extra DRC rules passed on
       both ECO layouts (same DEFs); figures are the 130 MHz ECO level's (115 MHz ECO level: +0.713, +0.088, 972,030
       cells)
     - +0.168
     - 0
     - +0.094
     - 0
     - 0
     - 976,062 cells (60.4%)
     - `r15_release_2_1.rst <r15_release_2_1.rst>`_
   * - r16
     - 87c7d23
     - ``fbd_compact`` plan A, routed; whole sign-off SIGNOFF FAIL (tie nets named like their cells); reviewed
     - +0.934
     - 0
     - +0.085
     - 0
     - 0
     - 984,033 cells (72.8%)
     - `r16_compact_first.rst <r16_compact_first.rst>`_
   * - r17
     - 403cdeb
     - ``fbd_compact`` plan A after the review, whole sign-off SIGNOFF PASS at 43.65 mW; own scan check stopped on the
       spare flops
     - +0.718
     - 0
     - +0.085
     - 0
     - 0
     - 979,997 cells (72.4%)
     - `r17_compact_plan_a.rst <r17_compact_plan_a.rst>`_
   * - r18
     - 403cdeb
     - ``fbd_compact`` plans B and C, routed, and the sign-off's power alone; plan C taken; figures are plan C's (flow)
     - +0.988
     - 0
     - +0.085
     - 0
     - 0
     - 982,775 cells (72.5%)
     - `r18_compact_plans.rst <r18_compact_plans.rst>`_
   * - r19
     - 0643ecc
     - ``fbd_compact`` plan C, whole sign-off SIGNOFF PASS, views and own checks passed, recorded
     - +0.965
     - 0
     - +0.076
     - 0
     - 0
     - 983,802 cells (72.6%)
     - `r19_compact_signoff.rst <r19_compact_signoff.rst>`_
   * - r20
     - b3a66e8
     - release 3.0: all five levels, whole sign-off with ``--release`` from a clean clone, SIGNOFF PASS for ``fbd``,
       ``fbd_eco``, ``fbd_130``, ``fbd_130_eco`` and ``fbd_compact``, views and own checks passed; final DEFs equal to
       r15's and r19's; the kit's extra DRC rules passed on the compact layout; figures are the compact level's
     - +0.965
     - 0
     - +0.076
     - 0
     - 0
     - 983,802 cells (72.6%)
     - `r20_release_3_0.rst <r20_release_3_0.rst>`_
   * - r21
     - working tree before 9500c3b
     - ``fbd_compact`` t0, release 3.0's settings on the working tree, final stage; final DEF equal to r19's; the clock
       tree stage placed every cell again (flow)
     - +0.816
     - 0
     - +0.081
     - 0
     - 0
     - 983,802 cells (72.6%)
     - `r21_compact_trials.rst <r21_compact_trials.rst>`_
   * - r22
     - working tree before 9500c3b
     - ``fbd_compact`` t1 to t3, routability-driven placement at 0.85, 1.0 and 0.75; t1 reached the final stage, t2 and
       t3 stopped in the route stage; figures are t1's (flow)
     - +0.798
     - 0
     - +0.077
     - 0
     - 0
     - 977,722 cells (72.3%)
     - `r21_compact_trials.rst <r21_compact_trials.rst>`_
   * - r23
     - working tree before 9500c3b
     - ``fbd_compact`` t4 to t7, padding on the label table's registers and placement density; t4 and t5 reached the
       final stage, t6 and t7 stopped in the route stage; figures are t4's (flow)
     - +0.705
     - 0
     - +0.071
     - 0
     - 0
     - 981,376 cells (72.5%)
     - `r21_compact_trials.rst <r21_compact_trials.rst>`_
   * - r24
     - working tree before 9500c3b
     - ``fbd_compact`` t8, placement with an ad hoc script, not kept; stopped in the route stage
     - -
     - -
     - -
     - 8 gcells
     - not routed
     - -
     - `r21_compact_trials.rst <r21_compact_trials.rst>`_
   * - r25
     - working tree before 9500c3b
     - ``fbd_compact`` t9 and t10, pin-edge band density 70% and 90%; t9 stopped in the route stage; figures are t10's
       (flow)
     - +0.324
     - 0
     - +0.068
     - 0
     - 0
     - 984,755 cells (72.6%)
     - `r21_compact_trials.rst <r21_compact_trials.rst>`_
   * - r26
     - working tree before 9500c3b
     - ``fbd_compact`` t11 and t12, placer overflow 0.05; both stopped in the route stage
     - -
     - -
     - -
     - 3 and 1 gcells
     - not routed
     - -
     - `r21_compact_trials.rst <r21_compact_trials.rst>`_
   * - r27
     - working tree before 9500c3b
     - ``fbd_compact`` c1 to c4, clock tree stage alone on t1's placement; seed trials sA1 to sB3, terminated before all
       ended, sB2 alone routed; figures are sB2's route stage (flow)
     - +0.376
     - 0
     - +0.087
     - 0
     - 0
     - 980,560 cells (72.4%)
     - `r21_compact_trials.rst <r21_compact_trials.rst>`_
   * - r28
     - working tree before 9500c3b
     - ``fbd_compact`` t13 to t16, placement without routability target, sinks and tree cells fixed; t15 and t16 with an
       ad hoc clock tree script, not kept; all stopped in the route stage
     - -
     - -
     - -
     - 1 to 4 gcells
     - not routed
     - -
     - `r21_compact_trials.rst <r21_compact_trials.rst>`_
   * - r29
     - working tree before 9500c3b
     - ``fbd_compact`` t17 to t20, routability maximum density 0.85; t19 and t20 with an ad hoc route setting, not kept;
       all stopped in the route stage
     - -
     - -
     - -
     - 1 or 2 gcells
     - not routed
     - -
     - `r21_compact_trials.rst <r21_compact_trials.rst>`_
   * - r30
     - working tree before 9500c3b
     - ``fbd_compact`` u0s2 to u1s3, placer seeds 2 and 3 with release 3.0's settings and with the 0.85 target; u0s2
       reached the final stage (the clock tree stage placed every cell again), the others stopped in the route stage;
       figures are u0s2's (flow)
     - +0.485
     - 0
     - +0.061
     - 0
     - 0
     - 985,823 cells (72.7%)
     - `r21_compact_trials.rst <r21_compact_trials.rst>`_
   * - r31
     - working tree before 9500c3b
     - ``fbd_compact`` t21 to t24, pin-edge bands as blocked rows; t24 (seed 2) reached the final stage, t21 to t23
       stopped in the route stage; figures are t24's (flow)
     - +0.557
     - 0
     - +0.101
     - 0
     - 0
     - 986,569 cells (72.7%)
     - `r21_compact_trials.rst <r21_compact_trials.rst>`_
   * - r32
     - working tree before 9500c3b
     - ``fbd_compact`` t25 to t28, clock trees on t24's placement, all reached the final stage; figures are t25's (flow)
     - +0.489
     - 0
     - +0.092
     - 0
     - 0
     - 980,658 cells (72.4%)
     - `r21_compact_trials.rst <r21_compact_trials.rst>`_
   * - r33
     - working tree before 9500c3b
     - ``fbd_compact`` g1 to g4, t25's settings with the TopMetal1 straps shifted 0.62 um at placer seeds 1 to 4, all
       reached the final stage; the sign-off's power item alone on t25, t27, g1, g2 and g3 (g3 41.42 mW); figures are
       g3's, release 3.1's compact settings (flow)
     - +0.860
     - 0
     - +0.099
     - 0
     - 0
     - 980,257 cells (72.4%)
     - `r21_compact_trials.rst <r21_compact_trials.rst>`_
   * - r34
     - 0a1b43d
     - ``fbd_compact`` of release 3.1 (r33's g3): whole sign-off, SIGNOFF PASS, views, view checks and own checks
       passed; 41.42 mW; no sink moved after the tree; tightest global-route area 90%
     - +0.953
     - 0
     - +0.090
     - 0
     - 0
     - 980,257 cells (72.4%)
     - `r34_compact_signoff.rst <r34_compact_signoff.rst>`_
   * - r35
     - a1eaa6d
     - release 3.1: all five levels, whole sign-off with ``--release`` from a clean clone, SIGNOFF PASS for ``fbd``,
       ``fbd_eco``, ``fbd_130``, ``fbd_130_eco`` and ``fbd_compact``, views and own checks passed; final DEFs equal to
       r15's and r34's; the kit's extra DRC rules passed on the compact layout; figures are the compact level's
     - +0.953
     - 0
     - +0.090
     - 0
     - 0
     - 980,257 cells (72.4%)
     - `r35_release_3_1.rst <r35_release_3_1.rst>`_
   * - r36
     - fe41ded
     - ``fbd_2048`` plans A and B to the routed layout with the same settings: both route with no overflow; plan B
       has less wire and more setup and SRAM read slack, and plan A's M3 read clock comes after its earliest capture
       register; plan B taken. The first tries of both stopped on the spare reach (457 and 482 um)
     - +0.278 (B), +0.204 (A)
     - 0
     - +0.094 (B), +0.111 (A)
     - 0
     - 0
     - 991,272 cells (58.8%, B)
     - `r36_2048_trials.rst <r36_2048_trials.rst>`_
   * - r37
     - 82f68ed
     - ``fbd_2048`` plan B with placer seeds 1 to 4, the old TopMetal1 straps (route stage stopped on one overflowing
       gcell) and two trials without parts of the repair; seed 4 alone passes the placement-moves check; seed 4 taken
     - +0.247 to +0.343
     - 0
     - +0.080 to +0.098
     - 0 (old straps: 1)
     - 0
     - 993,400 cells (58.9%, seed 4)
     - `r36_2048_trials.rst <r36_2048_trials.rst>`_
   * - r38
     - 657e1bb
     - ``fbd_2048`` plan B, seed 4: whole sign-off, SIGNOFF PASS with ``--record`` (the run before it failed only the
       record, which had no row for the level), views, view checks and own checks passed; 50.70 mW (51.43 mW with
       ``delay`` 1); no sink moved after the tree; tightest global-route area 89%; final DEF 50bacf56433fbf0b
     - +0.338
     - 0
     - +0.079
     - 0
     - 0
     - 993,400 cells (58.9%)
     - `r39_release_4_0.rst <r39_release_4_0.rst>`_
   * - r39
     - 24f592d
     - release 4.0: all six levels, whole sign-off with ``--release`` from a clean clone, SIGNOFF PASS for ``fbd``,
       ``fbd_130``, ``fbd_eco``, ``fbd_130_eco``, ``fbd_compact`` and ``fbd_2048``, views and own checks passed; the
       five released final DEFs equal to release 3.1's and the derivative's to r38's; figures are the derivative's
     - +0.338
     - 0
     - +0.079
     - 0
     - 0
     - 993,400 cells (58.9%)
     - `r39_release_4_0.rst <r39_release_4_0.rst>`_
   * - r40
     - 023e7fd + working tree (settings of ebdf09a)
     - ``fbd_handoff`` plans A (the 115 MHz grade's strips) and B (the compact level's) at seed 1 to the routed layout
       and the sign-off's power check: plan B's tightest global-route area 98%, over the 95% margin, with 7% more
       wire; plan A taken (91%, 42.25 mW)
     - +0.956 (A), +0.612 (B)
     - 0
     - +0.095 (A), +0.090 (B)
     - 0
     - 0
     - 984,934 cells (60.7%, A)
     - `r40_handoff_plans.rst <r40_handoff_plans.rst>`_
   * - r41
     - abfc0ed
     - ``fbd_handoff`` plan A, seeds 1 to 4 with and without the repair's own cell moves, the old straps on seeds 1 and 2,
       and the derivative's seed 1 rebuilt to its tree stage with and without those moves (35.1% against 2.5% of the
       other cells moved); cell moves off and seed 3 taken (most setup slack under 42.0 mW); seed 3 with cell moves
       failed the 5% moves limit
     - +0.386 to +0.956
     - 0
     - +0.092 to +0.096
     - 0 (first routes 312 to 1,973 tracks)
     - 0
     - 990,180 cells (60.9%, seed 3)
     - `r41_handoff_seeds.rst <r41_handoff_seeds.rst>`_
   * - r42
     - 4204629
     - ``fbd_handoff`` seed 3: whole sign-off, SIGNOFF PASS with ``--record`` (the run before it failed only the record,
       which had no row for the level), views, view checks and own checks passed; 41.54 mW; no sink moved after the
       tree; tightest global-route area 88%; kit's extra DRC rules passed (3,457 s); final DEF eb3eed9a83872811
     - +0.929
     - 0
     - +0.092
     - 0
     - 0
     - 990,180 cells (60.9%)
     - `r43_release_5_0.rst <r43_release_5_0.rst>`_
   * - r43
     - 1381772
     - release 5.0: all seven levels, whole sign-off with ``--release`` from a clean clone, SIGNOFF PASS for ``fbd``,
       ``fbd_130``, ``fbd_eco``, ``fbd_130_eco``, ``fbd_compact``, ``fbd_2048`` and ``fbd_handoff``, views and own
       checks passed; the six released final DEFs equal to release 4.0's and the hand-off level's to r42's; figures
       are the hand-off level's
     - +0.929
     - 0
     - +0.092
     - 0
     - 0
     - 990,180 cells (60.9%)
     - `r43_release_5_0.rst <r43_release_5_0.rst>`_
   * - r44
     - working trees between ddaee7e and 7fb233b
     - trial layouts of every level with the fold: the first fold's read port cost 3,612 cells and left the 130 MHz
       base one overflowing gcell; the sweep cost about 1,800; the base levels then needed routability-driven
       placement and the gcell strap rule (a hold-stage overflow of one track in a strap column), and two ECO faults
       showed (a base net gone from the layout, a decap moved under a filler)
     - +0.164 to +0.982 (flow)
     - 0
     - +0.065 to +0.102
     - 0 (third trial)
     - 0
     - 1,012,412 cells (61.7%, ``fbd_handoff``)
     - `r44_fold_trials.rst <r44_fold_trials.rst>`_
   * - r45
     - 7fb233b (``fbd_130``), 72c1600, 159baed (``fbd_2048``)
     - record run: whole sign-off with ``--record`` of all seven levels from a clean clone, SIGNOFF PASS at each;
       ``fbd_eco``'s equivalence failure in the first pass led to the ECO change list reading only ports, registers
       and macro outputs, and the derivative's 35.6% moves after the tree to its repair without cell moves; figures
       are the hand-off level's
     - +1.041
     - 0
     - +0.090
     - 0
     - 0
     - 1,012,412 cells (61.7%)
     - `r45_release_6_0.rst <r45_release_6_0.rst>`_
   * - r46
     - 2b025d6 (``fbd_130``, ``fbd_eco``, ``fbd_130_eco``), 5290c63 (``fbd``, ``fbd_compact``, ``fbd_handoff``)
     - release 6.0, first run: whole sign-off with ``--release`` from a clean clone, SIGNOFF PASS for six levels, views
       and own checks passed, ``pins-eco`` passed; the derivative's job at 2b025d6's settings was stopped; final DEFs
       equal to r45's; figures are the hand-off level's
     - +1.041
     - 0
     - +0.090
     - 0
     - 0
     - 1,012,412 cells (61.7%)
     - `r45_release_6_0.rst <r45_release_6_0.rst>`_
   * - r47
     - 5290c63
     - release 6.0, the derivative: whole sign-off with ``--release`` from a clean clone, SIGNOFF PASS, views and own
       checks passed, final DEF equal to r45's third pass
     - +0.253
     - 0
     - +0.089
     - 0
     - 0
     - 1,014,955 cells (59.5%)
     - `r45_release_6_0.rst <r45_release_6_0.rst>`_
