Runs
====

One line per run that reached a stage worth recording. Slack figures are
setup at the slow corner (1.08 V, 125 C) with 5% derates and 0.2 ns
uncertainty unless a record says otherwise; "ideal" means before the clock
tree. Hold before the clock tree is not meaningful and is listed only for
completeness. Each run with a record below decided something. Rows r52 to
r58 give the flow's own timing where no sign-off figure is marked, and
their overflow is in tracks over the capacity that the global route keeps.
Power is the sign-off's workload figure, which only the runs through the
sign-off measured (r55, r59 and r60).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - r01
     - 9eaf129
     - synthesis, ``SECTIONS`` = 3
     - -0.52 (estimate)
     - -180
     - not timed
     - none
     - none
     - 535,594 cells, 580,331 SRAM
     - `r01 <r01_first_synthesis.rst>`_
   * - r02
     - 8387f73
     - two-section wrapper, global route
     - +1.24 loop
     - 0
     - not timed
     - 0
     - none
     - 39,592
     - `r02 <r02_section_loop.rst>`_
   * - r03
     - 15356a6
     - detailed placement, full design
     - +0.64 (loop +0.82)
     - 0
     - -0.72 (ideal)
     - none
     - none
     - 1,215,489 (58% of the core)
     - `r03 <r03_first_placement.rst>`_
   * - r04
     - 00bb5bc netlist
     - GDS, first route
     - +0.829 (sign-off)
     - 0
     - +0.045 (sign-off)
     - 0
     - 0
     - 669,150 cells (59.9%)
     - `r04 <r04_first_route.rst>`_
   * - r05
     - 00bb5bc netlist
     - GDS, port buffers, scan enable repair
     - +0.845 (sign-off)
     - 0
     - +0.026 (sign-off)
     - 0
     - 0
     - 668,660 cells
     - `r05 <r05_port_buffers.rst>`_
   * - r06
     - 00bb5bc netlist
     - GDS, SRAM hold margin on the routes
     - +0.855 (sign-off; loop +1.03)
     - 0
     - +0.040 (sign-off)
     - 0
     - 0
     - 668,842 cells (59.4%)
     - `r06 <r06_sram_hold.rst>`_
   * - r07
     - 00bb5bc netlist
     - GDS, setup repair without pin swaps
     - +0.82 (extracted, nominal RC)
     - 0
     - +0.04 (extracted)
     - 0
     - 0
     - one slew violation after routing
     - `r07 <r07_routed_slew.rst>`_
   * - r08
     - 00bb5bc netlist
     - GDS, routed repair stage
     - +0.860 (sign-off; loop +1.08)
     - 0
     - +0.039 (sign-off)
     - 0
     - 0
     - 668,772 cells (59.4%)
     - `r08 <r08_routed_repair.rst>`_
   * - r09
     - ff30031
     - GDS, whole sign-off
     - +0.583 (sign-off; loop +1.08)
     - 0
     - +0.048 (sign-off)
     - 0
     - 0
     - 1,260,010 (60% of the core)
     - `r09 <r09_first_signoff.rst>`_
   * - r10
     - 7c0b807
     - GDS, whole sign-off, SIGNOFF PASS
     - +0.484 (sign-off; loop +1.04)
     - 0
     - +0.048 (sign-off)
     - 0
     - 0
     - 1,251,319 (60% of the core)
     - `r10 <r10_reset_release.rst>`_
   * - r11
     - f15008f
     - worst paths by class on the sign-off's parasitics
     - +0.484 (sign-off; loop +1.03)
     - 0
     - +0.048 (sign-off)
     - 0
     - 0
     - the r10 layout
     - `r11 <r11_path_classes.rst>`_
   * - r12
     - b993890
     - GDS, whole sign-off with the outline goal, SIGNOFF PASS
     - +0.484 (sign-off)
     - 0
     - +0.048 (sign-off)
     - 0
     - 0, antennas 0 with the stricter deck
     - 1,251,319 (60% of the core)
     - `r12 <r12_base_closure.rst>`_
   * - r13
     - 3d73dc0
     - revision B, ECO on the r12 layout, whole sign-off, SIGNOFF PASS
     - +0.484 (sign-off)
     - 0
     - +0.048 (sign-off)
     - 0
     - 0, antennas 0 with the stricter deck
     - 22 cells added, 0 moved, 13 removed
     - `r13 <r13_revision_b.rst>`_
   * - r14
     - ace2949
     - release 1.0 of revision B, from a clean checkout, SIGNOFF PASS
     - +0.484 (sign-off)
     - 0
     - +0.048 (sign-off)
     - 0
     - 0
     - as r13
     - `r14 <r14_release_1_0.rst>`_
   * - r15
     - ace2949
     - release 1.0 of revision A, from a clean checkout, SIGNOFF PASS
     - +0.484 (sign-off)
     - 0
     - +0.048 (sign-off)
     - 0
     - 0
     - as r12
     - `r14 <r14_release_1_0.rst>`_
   * - r16
     - 4cf66fe RTL
     - 160 MHz grade, attempt 0: revision A's RTL synthesized and laid out at 6.25 ns, GDS
     - +0.104 (sign-off; loop +0.560)
     - 0
     - +0.055 (sign-off)
     - 0
     - 0
     - 53.17% of the core at the floorplan
     - `r16 <r16_grade_160.rst>`_
   * - r17
     - 670be7f RTL
     - grade, attempt 1: second copy of the first-stage digits, GDS
     - +0.140 (router; loop +0.693)
     - 0
     - +0.050 (router)
     - 0
     - 0
     - 53.81% at the floorplan (315 flops more)
     - `r16 <r16_grade_160.rst>`_
   * - r18
     - 50b9b53 without the repair margin
     - grade, attempt 2: SRAM clocks one tree level up, GDS
     - +0.146 (sign-off; loop +0.628)
     - 0
     - +0.042 (sign-off)
     - 0
     - 0
     - as r17
     - `r16 <r16_grade_160.rst>`_
   * - r19
     - 50b9b53
     - grade, attempt 3: 0.2 ns repair margin, GDS, worst paths by class
     - +0.252 (sign-off; loop +0.709)
     - 0
     - +0.048 (sign-off)
     - 0
     - 0
     - 692,985 cells and 580,331 SRAM (60.56% of the core)
     - `r16 <r16_grade_160.rst>`_
   * - r20
     - a721923
     - grade, whole sign-off with ``--record``, SIGNOFF PASS
     - +0.252 (sign-off)
     - 0
     - +0.048 (sign-off)
     - 0
     - 0 with the extra rules, antennas 0 with the stricter deck
     - as r19
     - `r16 <r16_grade_160.rst>`_
   * - r21
     - 76a7d94
     - first making of release 1.1 of the grade, from a clean checkout, SIGNOFF PASS
     - +0.252 (sign-off)
     - 0
     - +0.048 (sign-off)
     - 0
     - 0
     - as r19
     - `r21 <r21_release_1_1.rst>`_
   * - r22
     - 76a7d94
     - first making of release 1.1 of revision B, SIGNOFF PASS
     - +0.484 (sign-off)
     - 0
     - +0.048 (sign-off)
     - 0
     - 0
     - as r13
     - `r21 <r21_release_1_1.rst>`_
   * - r23
     - 76a7d94
     - first making of release 1.1 of revision A, SIGNOFF PASS
     - +0.484 (sign-off)
     - 0
     - +0.048 (sign-off)
     - 0
     - 0
     - as r12
     - `r21 <r21_release_1_1.rst>`_
   * - r24
     - 43f611e
     - release 1.1 of the grade, made again after the CI fix, SIGNOFF PASS
     - +0.252 (sign-off)
     - 0
     - +0.048 (sign-off)
     - 0
     - 0
     - as r19
     - `r21 <r21_release_1_1.rst>`_
   * - r25
     - 43f611e
     - release 1.1 of revision B, SIGNOFF PASS
     - +0.484 (sign-off)
     - 0
     - +0.048 (sign-off)
     - 0
     - 0
     - as r13
     - `r21 <r21_release_1_1.rst>`_
   * - r26
     - 43f611e
     - release 1.1 of revision A, SIGNOFF PASS
     - +0.484 (sign-off)
     - 0
     - +0.048 (sign-off)
     - 0
     - 0
     - as r12
     - `r21 <r21_release_1_1.rst>`_
   * - r27
     - d9fc260
     - the spare step on revision A's global placement (five versions)
     - not timed
     - \-
     - \-
     - \-
     - \-
     - 855 to 1,064 spare cells
     - `r27 <r27_spares.rst>`_
   * - r28
     - 4029bf7
     - revision A with spares, GDS (three attempts)
     - +0.535, +0.445, +0.739 (sign-off)
     - 0
     - +0.037, +0.051, +0.051 (sign-off)
     - 0
     - 0
     - 900 spare cells, 60.09% of the core routed
     - `r27 <r27_spares.rst>`_
   * - r29
     - 74bca9a
     - revision B as a metal-only change on r28
     - +0.770 (router), new paths +1.662
     - 0
     - +0.050 (router)
     - 0
     - 0
     - 0 cells added, moved, resized or removed
     - `r27 <r27_spares.rst>`_
   * - r30
     - 4029bf7
     - the grade with spares, GDS (six attempts)
     - +0.169 to +0.247 (sign-off)
     - 0
     - +0.054 (sign-off)
     - 0
     - 0
     - 900 spare cells
     - `r27 <r27_spares.rst>`_
   * - r31
     - ac66903
     - whole sign-off of revision A with spares, ``--record``, SIGNOFF PASS
     - +0.739 (sign-off)
     - 0
     - +0.051 (sign-off)
     - 0
     - 0
     - 683,074 cells, 580,331 SRAM
     - `r31 <r31_signoff_spares.rst>`_
   * - r32
     - ac66903
     - whole sign-off of the metal-only revision B, ``--record``, SIGNOFF PASS
     - +0.739 (sign-off)
     - 0
     - +0.051 (sign-off)
     - 0
     - 0
     - as r31 (0 cells added, moved, resized or removed)
     - `r31 <r31_signoff_spares.rst>`_
   * - r33
     - ac66903
     - whole sign-off of the grade with spares, ``--record``, SIGNOFF PASS
     - +0.247 (sign-off)
     - 0
     - +0.054 (sign-off)
     - 0
     - 0
     - 702,982 cells, 580,331 SRAM
     - `r31 <r31_signoff_spares.rst>`_
   * - r34
     - 2671796
     - first making of release 1.2 of the grade, from a clean checkout, SIGNOFF PASS
     - +0.247 (sign-off)
     - 0
     - +0.054 (sign-off)
     - 0
     - 0
     - as r33
     - `r34 <r34_release_1_2.rst>`_
   * - r35
     - 2671796
     - first making of release 1.2 of revision B, stopped by make, which had no rule for revision A's netlist
     - not timed
     - not timed
     - not timed
     - none
     - none
     - none
     - `r34 <r34_release_1_2.rst>`_
   * - r36
     - 776f066
     - release 1.2 of revision B, from a clean checkout, SIGNOFF PASS
     - +0.739 (sign-off)
     - 0
     - +0.051 (sign-off)
     - 0
     - 0
     - as r32
     - `r34 <r34_release_1_2.rst>`_
   * - r37
     - 776f066
     - release 1.2 of revision A, SIGNOFF PASS
     - +0.739 (sign-off)
     - 0
     - +0.051 (sign-off)
     - 0
     - 0
     - as r31
     - `r34 <r34_release_1_2.rst>`_
   * - r38
     - 776f066
     - release 1.2 of the grade, SIGNOFF PASS
     - +0.247 (sign-off)
     - 0
     - +0.054 (sign-off)
     - 0
     - 0
     - as r33
     - `r34 <r34_release_1_2.rst>`_

   * - r39
     - 37914ec
     - revision A with 16 new clock gates, GDS; workload 50.973 mW
     - +0.52
     - 0
     - +0.07
     - 0
     - 0
     - 16 more clock gates
     - `r39 <r39_power_recovery.rst>`_
   * - r40
     - 37914ec
     - as r39 with leaves of up to 8 sinks; workload 50.874 mW
     - +0.74
     - 0
     - +0.08
     - 0
     - 0
     - 16 more clock gates
     - `r39 <r39_power_recovery.rst>`_
   * - r41
     - 37914ec
     - as r40 with power recovery to 0.05 ns of slack; workload 50.612 mW
     - +0.20
     - 0
     - +0.09
     - 0
     - 0
     - 16 more clock gates
     - `r39 <r39_power_recovery.rst>`_
   * - r42
     - 37914ec
     - as r40 with power recovery to 0.3 ns of slack; workload 50.701 mW
     - +0.41
     - 0
     - +0.07
     - 0
     - 0
     - 16 more clock gates
     - `r39 <r39_power_recovery.rst>`_
   * - r43
     - 37914ec
     - the grade with 16 new clock gates, GDS; workload 57.744 mW
     - +0.30
     - 0
     - +0.08
     - 0
     - 0
     - 16 more clock gates
     - `r39 <r39_power_recovery.rst>`_
   * - r44
     - 37914ec
     - the grade with the flow of r42; workload 57.279 mW
     - +0.33
     - 0
     - +0.06
     - 0
     - 0
     - 16 more clock gates
     - `r39 <r39_power_recovery.rst>`_
   * - r45
     - 35038f3
     - whole sign-off of revision A of release 1.3, ``--record``, SIGNOFF PASS; workload 50.701 mW
     - +0.343 (sign-off)
     - 0
     - +0.044 (sign-off)
     - 0
     - 0
     - 684,956 cells, 580,331 SRAM
     - `r45 <r45_signoff_1_3.rst>`_
   * - r46
     - 35038f3
     - whole sign-off of revision B of release 1.3, ``--record``, SIGNOFF PASS; workload 48.738 mW
     - +0.340 (sign-off)
     - 0
     - +0.044 (sign-off)
     - 0
     - 0
     - as r45 (0 cells added, moved, resized or removed)
     - `r45 <r45_signoff_1_3.rst>`_
   * - r47
     - 35038f3
     - whole sign-off of the grade of release 1.3, ``--record``, SIGNOFF PASS; workload 57.279 mW
     - +0.314 (sign-off)
     - 0
     - +0.062 (sign-off)
     - 0
     - 0
     - 705,604 cells, 580,331 SRAM
     - `r45 <r45_signoff_1_3.rst>`_
   * - r48
     - 7054207
     - release run of revision B from a fresh clone, SIGNOFF PASS with the lock check not applicable; not the release
     - +0.340 (sign-off)
     - 0
     - +0.044 (sign-off)
     - 0
     - 0
     - as r46
     - `r45 <r45_signoff_1_3.rst>`_
   * - r49
     - cf68c79
     - release 1.3 of revision B, ``--release`` from a fresh clone, SIGNOFF PASS (32 passed)
     - +0.340 (sign-off)
     - 0
     - +0.044 (sign-off)
     - 0
     - 0
     - as r46
     - `r49 <r49_release_1_3.rst>`_
   * - r50
     - cf68c79
     - release 1.3 of revision A, ``--release``, SIGNOFF PASS (31 passed)
     - +0.343 (sign-off)
     - 0
     - +0.044 (sign-off)
     - 0
     - 0
     - as r45
     - `r49 <r49_release_1_3.rst>`_
   * - r51
     - cf68c79
     - release 1.3 of the grade, ``--release``, SIGNOFF PASS (31 passed)
     - +0.314 (sign-off)
     - 0
     - +0.062 (sign-off)
     - 0
     - 0
     - as r47
     - `r49 <r49_release_1_3.rst>`_
   * - r52
     - 02883bf with settings of the record
     - compact derivative, global route; power not measured
     - +0.47 (loop +0.46)
     - 0
     - +0.07
     - 242 tracks over kept capacity, none short
     - not routed
     - die 1,839,967; 62.77% at the floorplan, 68.94% placed
     - `r52 <r52_compact.rst>`_
   * - r53
     - 02883bf with settings of the record
     - compact with a feed channel, GDS; power not measured
     - +0.34 (loop +0.38)
     - 0
     - +0.07
     - 65
     - 52 (Metal3 spacing at the keep-out)
     - as r52, 68.95% placed
     - `r53 <r52_compact.rst>`_
   * - r54
     - 02883bf with settings of the record
     - r53 with routability-driven placement, global route; power not measured
     - +0.35 (loop +0.46)
     - 0
     - +0.07
     - 118
     - not routed
     - as r52
     - `r54 <r52_compact.rst>`_
   * - r55
     - 02883bf
     - r53 with TopMetal1 offset, GDS; sign-off timing, power and IR (50.565 mW)
     - +0.410 (sign-off; loop +0.50)
     - 0
     - +0.060 (sign-off)
     - 245
     - 0
     - as r52, 70.96% routed
     - `r55 <r52_compact.rst>`_
   * - r56
     - 597b315 with settings of the record
     - feed channel without rows, channel rows 23 and 12, GDS; power not measured
     - -0.01 (loop +0.67)
     - -0.01
     - +0.19
     - 151
     - 0
     - as r52, 71.10% routed
     - `r56 <r52_compact.rst>`_
   * - r57
     - 597b315
     - channel rows 22 and 13, GDS; power 50.631 mW in r59, the same layout
     - +0.32 (loop +0.67)
     - 0
     - +0.05
     - 92
     - 0
     - as r52, 70.93% routed
     - `r57 <r52_compact.rst>`_
   * - r58
     - 597b315 with settings of the record
     - channel rows 20 and 15, GDS; power not measured
     - +0.49 (loop +0.61)
     - 0
     - +0.03
     - 96
     - 0
     - as r52, 70.92% routed
     - `r58 <r52_compact.rst>`_
   * - r59
     - 9fde48b
     - whole sign-off of the compact revision A (r57's layout), ``--record``, SIGNOFF PASS; workload 50.631 mW
     - +0.273 (sign-off; loop +0.683)
     - 0
     - +0.058 (sign-off)
     - 0
     - 0
     - die 1,839,967; 62.77% at the floorplan, 70.93% routed
     - `r59 <r59_signoff_compact.rst>`_
   * - r60
     - 9fde48b
     - whole sign-off of the compact revision B, ``--record``, SIGNOFF PASS; workload 48.664 mW
     - +0.182 (sign-off, shift mode; functional +0.271)
     - 0
     - +0.058 (sign-off)
     - 0
     - 0
     - as r59 (0 cells added, moved, resized or removed)
     - `r59 <r59_signoff_compact.rst>`_
   * - r61
     - b262556
     - release 1.4 of compact revision B, ``--release`` from a fresh clone, SIGNOFF PASS (32 passed); workload 48.664 mW
     - +0.182 (sign-off)
     - 0
     - +0.058 (sign-off)
     - 0
     - 0
     - as r59
     - `r61 <r61_release_1_4.rst>`_
   * - r62
     - b262556
     - release 1.4 of compact revision A, ``--release`` from a fresh clone, SIGNOFF PASS (31 passed); workload 50.631 mW
     - +0.273 (sign-off)
     - 0
     - +0.058 (sign-off)
     - 0
     - 0
     - as r59
     - `r62 <r61_release_1_4.rst>`_
   * - r63
     - b262556
     - release 1.4 of revision B, ``--release`` from a fresh clone, SIGNOFF PASS (32 passed)
     - +0.340 (sign-off)
     - 0
     - +0.044 (sign-off)
     - 0
     - 0
     - as r45
     - `r63 <r61_release_1_4.rst>`_
   * - r64
     - b262556
     - release 1.4 of revision A, ``--release`` from a fresh clone, SIGNOFF PASS (31 passed)
     - +0.343 (sign-off)
     - 0
     - +0.044 (sign-off)
     - 0
     - 0
     - as r45
     - `r64 <r61_release_1_4.rst>`_
   * - r65
     - b262556
     - release 1.4 of the grade, ``--release`` from a fresh clone, SIGNOFF PASS (31 passed)
     - +0.314 (sign-off)
     - 0
     - +0.062 (sign-off)
     - 0
     - 0
     - as r47
     - `r65 <r61_release_1_4.rst>`_
   * - r66
     - 760d30c
     - revision A with the memory self-test, GDS; sign-off slack only
     - -0.107 (sign-off; flow +0.010)
     - 0
     - +0.046 (sign-off)
     - 318
     - 0
     - 37,298 cells at synthesis; 54.09% at the floorplan
     - `r66 <r66_selftest_bases.rst>`_
   * - r67
     - 760d30c
     - grade with the self-test, GDS; sign-off slack only
     - +0.200 (sign-off)
     - 0
     - +0.054 (sign-off)
     - 301
     - 0
     - 37,587 cells; 54.87% at the floorplan
     - `r67 <r66_selftest_bases.rst>`_
   * - r68
     - 760d30c
     - compact derivative with the self-test, GDS, and its revision B; sign-off slack only
     - +0.538 (sign-off)
     - 0
     - +0.068 (sign-off)
     - 50
     - 0
     - 63.88% at the floorplan
     - `r68 <r66_selftest_bases.rst>`_
   * - r69
     - 87b485b
     - revision A with a route margin of 0.15 ns, GDS, and revision B (first ECO stopped on a full signal)
     - +0.126 (sign-off)
     - 0
     - +0.048 (sign-off)
     - as r66
     - 0
     - as r66
     - `r69 <r66_selftest_bases.rst>`_
   * - r71
     - 87b485b
     - whole sign-off of r69, ``--record``: FAIL (electrical, one slew of 1.083 ns); stopped in its extra DRC rules
     - +0.126 (sign-off)
     - 0
     - +0.048 (sign-off)
     - 
     - 
     - 
     - `r71 <r66_selftest_bases.rst>`_
   * - r72
     - 59941e2
     - all three layouts and both revision B changes with the LEF cut resistances
     - flow A +0.200, grade +0.270, compact +0.540
     - 0
     - 
     - 
     - 0
     - 
     - `r72 <r66_selftest_bases.rst>`_
   * - r74
     - 59941e2
     - whole sign-off of r72 revision B, ``--record``: FAIL (electrical, 1.07 ns on the same pin); stopped
     - 
     - 
     - 
     - 
     - 
     - 
     - `r74 <r66_selftest_bases.rst>`_
   * - r76
     - d293ace
     - routed slew limit 0.88 ns and stronger drivers of long nets; the grade failed ``port_buffers``
     - A +0.128 (sign-off)
     - 0
     - +0.062 (sign-off)
     - 
     - 0
     - 
     - `r76 <r66_selftest_bases.rst>`_
   * - r79
     - 0f48a86
     - port buffer again on joined inputs; all five pass sign-off slack and electrical
     - A +0.128, B +0.128, grade +0.268, compact A +0.538, compact B +0.307 (sign-off)
     - 0
     - A +0.062, grade +0.054, compact +0.068
     - A 318, grade 301, compact 50
     - 0
     - A 61.87% routed, grade 62.15%, compact 72.05%
     - `r79 <r66_selftest_bases.rst>`_
   * - r80
     - 581eb88
     - whole sign-off of r79 revision A, ``--record``, SIGNOFF PASS (30 passed); workload 51.342 mW
     - +0.128 (sign-off; loop +0.163)
     - 0
     - +0.062 (sign-off)
     - 318
     - 0
     - die 2,167,350; 54.09% at the floorplan, 61.87% routed
     - `r80 <r66_selftest_bases.rst>`_
   * - r81
     - 581eb88
     - whole sign-off of r79 revision B, ``--record``, SIGNOFF PASS (31 passed); workload 49.365 mW
     - +0.128 (sign-off)
     - 0
     - +0.062 (sign-off)
     - as r80
     - 0
     - as r80 (0 cells added, moved, resized or removed)
     - `r81 <r66_selftest_bases.rst>`_
   * - r82
     - 581eb88
     - whole sign-off of r79's grade, ``--record``, SIGNOFF PASS (30 passed); workload 58.018 mW
     - +0.268 (sign-off; loop +0.428)
     - 0
     - +0.054 (sign-off)
     - 301
     - 0
     - 54.87% at the floorplan, 62.15% routed
     - `r82 <r66_selftest_bases.rst>`_
   * - r83
     - 581eb88
     - whole sign-off of r79's compact revision A, ``--record``; stopped unfinished
     -
     -
     -
     -
     -
     -
     - `r83 <r66_selftest_bases.rst>`_
   * - r84
     - 0d2fab2
     - mended main-reset crossings, GDS of A, grade and compact; ``fab_rst_n`` to ``hreadyout`` missed
     - A -3.393, grade -4.388, compact -3.454 (flow; that path only)
     - A -3.39
     - A +0.010, grade +0.060, compact +0.050 (flow)
     -
     - 0
     - 61% routed (A)
     - `r84 <r84_crossing_bases.rst>`_
   * - r85
     - bbea1aa
     - false path to ``hreadyout``; A and compact clean, grade stopped in the routed repair
     - A +0.480, compact +0.380 (flow)
     - 0
     - A +0.060, compact +0.060 (flow)
     - A 55, compact 56
     - 0
     -
     - `r85 <r84_crossing_bases.rst>`_
   * - r86
     - 5e42986
     - routed repair in passes; all three bases clean, revision B on A and compact (14d0438)
     - A +0.488, grade +0.339, compact +0.391 (sign-off); B on A +0.31, on compact +0.38 (flow)
     - 0
     - A +0.060, grade +0.060, compact +0.053 (sign-off)
     - A 55, grade 63, compact 56
     - 0
     -
     - `r86 <r84_crossing_bases.rst>`_
   * - r87
     - e548628
     - whole sign-off of r86's revision A, ``--record``; SIGNOFF FAIL on crossings (29 passed)
     - +0.488 (sign-off)
     - 0
     - +0.060 (sign-off)
     - 55
     - 0
     - 54.08% at the floorplan, 61.15% routed
     - `r87 <r84_crossing_bases.rst>`_
   * - r88
     - 5bfd0f6
     - slave's decode off the masked port (0b5b94f); GDS of A, grade and compact, revision B on A and compact (af9bed2)
     - A +0.566, grade +0.281, compact +0.411 (sign-off); B on A +0.201 (sign-off)
     - 0
     - A +0.068, grade +0.058, compact +0.059 (sign-off)
     - A 98, grade 334, compact 158
     - 0
     -
     - `r88 <r84_crossing_bases.rst>`_
   * - r89
     - 5bfd0f6
     - whole sign-off of r88's revision A, ``--record``, SIGNOFF PASS (30 passed); workload 51.403 mW
     - +0.566 (sign-off)
     - 0
     - +0.068 (sign-off)
     - 98
     - 0
     - die 2,167,350
     - `r89 <r84_crossing_bases.rst>`_
   * - r90
     - 8186328
     - whole sign-off of r88's revision B, ``--record``, SIGNOFF PASS (31 passed); workload 49.430 mW
     - +0.201 (sign-off, shift mode; functional +0.573)
     - 0
     - +0.068 (sign-off)
     - 98
     - 0
     - as r89 (0 cells added, moved, resized or removed)
     - `r90 <r84_crossing_bases.rst>`_
   * - r91
     - 61c618e
     - whole sign-off of r88's grade, ``--record``, SIGNOFF PASS (30 passed); workload 57.855 mW
     - +0.281 (sign-off)
     - 0
     - +0.058 (sign-off)
     - 334
     - 0
     - 62.60% routed
     - `r91 <r84_crossing_bases.rst>`_
   * - r92
     - 0f44fe3
     - whole sign-off of r88's compact revision A, ``--record``, SIGNOFF PASS (30 passed); workload 50.985 mW
     - +0.411 (sign-off)
     - 0
     - +0.059 (sign-off)
     - 158
     - 0
     - die 1,839,967; 72.42% routed
     - `r92 <r84_crossing_bases.rst>`_
   * - r93
     - 0f44fe3
     - whole sign-off of r88's compact revision B, ``--record``; SIGNOFF FAIL on slack (30 passed)
     - -0.034 (sign-off, shift mode, ``haddr[8]`` to ``hrdata[1]``; flow +0.06)
     - -0.03
     - +0.059 (sign-off)
     - 158
     - 0
     -
     - `r93 <r84_crossing_bases.rst>`_
   * - r94
     - 4014924
     - late patch gates moved (8d23b85); whole sign-off of the compact revision B, ``--record``, SIGNOFF PASS (31 passed); workload 49.020 mW
     - +0.268 (sign-off, shift mode; functional +0.411)
     - 0
     - +0.059 (sign-off)
     - 158
     - 0
     - as r92 (0 cells added, moved, resized or removed)
     - `r94 <r84_crossing_bases.rst>`_
   * - r95
     - 1ebba65
     - sign-off's function checks of revision A, the grade and the compact revision A with the final testbench, ``--record``; all passed
     -
     -
     -
     -
     -
     -
     - `r95 <r84_crossing_bases.rst>`_
   * - r96
     - 1ebba65
     - the same for revision B; all passed
     -
     -
     -
     -
     -
     -
     - `r96 <r84_crossing_bases.rst>`_
   * - r97
     - 97ad816
     - sign-off's function checks of revision A, the grade and the compact revision A with the self-test take at the third or fourth ``clk`` edge, ``--record``; all passed, figures as r95
     -
     -
     -
     -
     -
     -
     - `r97 <r84_crossing_bases.rst>`_
   * - r98
     - 97ad816
     - the same for revision B and the compact revision B; all passed, figures as r96 and r94
     -
     -
     -
     -
     -
     -
     - `r98 <r84_crossing_bases.rst>`_

Runs r04 to r08 routed the netlist synthesized from the RTL of commit
00bb5bc while the routing stages were being written, before commit 9dbd6d6
held them. r09 is the first layout rebuilt entirely from committed files.
