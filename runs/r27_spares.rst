r27 to r30: spare cells and the metal-only revision B
======================================================

These runs put spare cells into the layouts of revision A and the 160 MHz
grade, and remade revision B as a metal-only change on revision A's routed
layout (``doc/spares.rst``). The synthesized netlists did not change:
``make base-synth-check`` still matches ``eco/base.sha256``.

r27: the spare step on revision A's global placement
----------------------------------------------------

The step was judged on ``4_gplace`` of revision A, where it takes two
seconds. The first version followed the plan as written: a grid of 240 by
200 um over every row, a ring of six clusters, gaps filled to 165 um.

.. list-table::
   :header-rows: 1

   * - version
     - clusters (ring, units, grid, gaps)
     - cells
     - largest distance (um)
     - note
   * - plan
     - 49 (6, 0, 38, 5)
     - 882
     - 155.3
     - 18 cells a cluster; grid flops all on ``clk``
   * - review fixes, 240 by 200 um
     - 56 (10, 6, 31, 9)
     - 1,064
     - 169.9 near logic
     - 2.65 % of the placed instances, too many
   * - 280 by 240 um, gaps to 200 um
     - 49 (10, 6, 29, 4)
     - 931
     - 182.9 near logic
     -
   * - 300 by 250 um, gaps to 210 um (kept)
     - 45 (10, 6, 25, 4)
     - 855
     - 198.2 near logic
     - 19 cells a cluster
   * - kept, with the clock gate's clock tied
     - 45 (10, 6, 25, 4)
     - 900
     - 198.2 near logic
     - 20 cells a cluster

The review of the plan (DR-34 to DR-42) found the ring too small for twice
revision B's need, no ``fab_clk`` flop near the AHB read data, units with
one cluster in reach, and grid clusters far from any logic. The ring grew to
10 clusters, each control unit got a cluster, each flop takes the clock of
the nearest register, and grid points with no register within 60 um were
dropped. The grid was then made coarser until the count fell to about 2 %.

The structure check of a trial sign-off (``--only frozen,equiv,rtl,structure``
on the first metal-only revision B) failed on 45 undriven clock pins: the
step tied only pins of signal use, and the clock gate's ``CLK`` is a clock
pin. The step now ties clock pins too, which made each cluster's inputs 32
and its cells 20.

r28: revision A with spares
---------------------------

Revision A was routed to GDS with the spares and judged by
``signoff run signoff/dmx_top.toml --only slack``. Three attempts:

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - setup (ns)
     - hold (ns)
     - worst setup path
   * - r12 (release 1.1)
     - no spares
     - +0.484
     - +0.048
     - snapshot SRAM read
   * - 1
     - spares
     - +0.535
     - +0.037
     - ``g_half[0]`` read to ``read_stage[32]``
   * - 2
     - hold margin 0.065 ns
     - +0.445
     - +0.051
     - the same
   * - 3
     - SRAM output buffers at least ``buf_4``
     - +0.739
     - +0.051
     - the same

In attempt 1 the worst hold is an ADC input (``adc_data[37]`` to
``u_adc_capture.data_pin[37]``), whose capture register gets its clock
35 ps after the tree's mean arrival, from which the port budget counts. The
flow's own extraction gave +0.050 there, on the repair's margin of 0.05 ns,
and the sign-off's extraction 13 ps less. The repair margin went to
0.065 ns, and the worst hold came to +0.051 ns.

In attempt 2 the SRAM read lost 0.09 ns. The path runs from ``A_DOUT[32]``
through ``max_cap10148``, a ``sg13g2_buf_1`` that the design repair put in
on the global routes to meet the SRAM pin's load limit, and that then drove
81 fF alone (slew 0.51 ns, 0.45 ns of delay)::

     1    3.9420    0.0654    5.5498    6.9426 ^ u_snapshot.g_half[0].u_sram.u_macro/A_DOUT[32]
     2   80.7619    0.5143    0.4547    7.3973 ^ max_cap10148/X (sg13g2_buf_1)
                    0.5152    0.0178    7.4151 ^ u_snapshot.read_stage[32]$_DFF_PP0_/D

Revision A repairs setup on the global routes only when it fails, so the
weak buffer stayed. Attempt 3 gives every buffer that an SRAM output drives
at least ``sg13g2_buf_4`` (six buffers), and the snapshot read gained
0.29 ns. Revision A now has more setup slack than in release 1.1, and as
much hold.

On the routed layout of attempt 3, ``make spare-report``:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - spare cells
     - 900 in 45 clusters, 2.02 % of the 44,556 instances without fill
   * - spare area
     - 11,349 um2, 1.66 % of the standard-cell area
   * - utilization of the core, routed
     - 60.09 % with spares, 59.55 % without
   * - largest distance from a row to a spare of each type
     - 198.6 to 211.2 um (below and between the SRAMs, where no cluster is
       placed)

r29: revision B as a metal-only change
--------------------------------------

``make eco`` on attempt 3 of r28. The changed cones map onto 28 spare gates
(7 ``nand2``, 7 ``inv``, 5 ``a21oi``, 4 ``nor2``, 3 ``a22oi``,
2 ``o21ai``) and the pending flop, against 21 gates and one new flop in
release 1.1. Every one found a spare within 83.2 um of its target, with at
least 9 spares of its type in reach (5 for the flop).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells added, moved, resized, removed
     - 0, 0, 0, 0
   * - spares used
     - 28 gates and ``spare_26_flop_0`` as ``u_coef_ctrl.pending``
   * - cells tied off
     - 11 gates and the ``coef_load`` flop
   * - nets routed again (the change's own count)
     - 78
   * - router and antenna violations
     - 0 and 0, with no jump needed
   * - worst new setup path
     - +1.662 ns, ``u_frame_timing.sync_pin`` to the section clock gates
       (+2.071 ns in release 1.1)
   * - setup and hold, flow extraction
     - functional unchanged; shift setup +2.300 to +1.930 ns
   * - masks of a respin (``make eco-masks``)
     - Metal1 to Metal5, TopMetal1, Via1 to Via4, TopVia1; no base layer

The first try stopped on ``coef_load`` still driving a gate: the dropped
register was tied before the dead cones, whose gates still read it. The
stage now ties the dead cones first, then the register, then what that
frees. A trial sign-off of that first metal-only layout (on revision A's
attempt 1) passed ``frozen`` (7 of 7, with ``base_layers`` and no
exception), ``equiv`` (6 of 6) and ``rtl`` (7 of 7), with 0 cells added,
moved, resized and removed and 114 nets rerouted by the check's count.

An early ``--only equiv,rtl`` on revision A's routed layout with spares
passed both checks, so the unused spares need no entry.

r30: the 160 MHz grade with spares
----------------------------------

The grade takes the same spare step (45 clusters, 900 cells) and was judged
by ``signoff run signoff/dmx_top_160.toml --only slack`` after each attempt.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - setup (ns)
     - hold (ns)
     - worst setup path
   * - r20 (release 1.1)
     - no spares
     - +0.252
     - +0.048
     - snapshot SRAM read
   * - 1
     - spares
     - +0.169
     - +0.054
     - ``g_half[0]`` read to ``read_stage[47]``
   * - 2
     - SRAM clock drivers at least ``buf_8``
     - +0.237
     - +0.052
     - ``g_half[0]`` read to ``read_stage[43]``
   * - 3
     - hold margin 0.065 ns (as revision A)
     - +0.239
     - +0.044
     - ``g_half[3]`` read to ``read_stage[182]``
   * - 4
     - SRAM output buffers at least ``buf_4``
     - +0.239
     - +0.044
     - the same (no buffer to resize)
   * - 5
     - SRAM clocks two levels up
     - stopped
     - 
     - 6 clock buffers over the fanout limit of 8
   * - 6
     - two levels up only into a net with a free slot
     - +0.247
     - +0.054
     - ``g_half[3]`` read to ``read_stage[182]``

In attempt 1 the spare flops had changed the tree, and the net that
``g_half[0]``'s clock pin moved up to was driven by a ``sg13g2_buf_2`` with
four loads. Its edge reached ``A_CLK`` with a slew of 0.14 ns, and the SRAM's
access time grew with it::

     4   28.7640    0.1052    0.1916    1.3185 ^ clkbuf_7_26__f_clk/X (sg13g2_buf_2)
                    0.1405    0.0029    1.3214 ^ u_snapshot.g_half[0].u_sram.u_macro/A_CLK
     2    9.2673    0.0730    5.5982    6.9196 ^ u_snapshot.g_half[0].u_sram.u_macro/A_DOUT[47]

Nine of the ten SRAM clock pins hung on a ``buf_2`` or ``buf_4`` after the
move. With those drivers at ``buf_8`` the slew fell to 0.056 ns and the
access time to 5.568 ns (attempt 2). The SRAM's clock then still came only
36 ps before its read registers' clock, against about 0.2 ns in r19, so
attempt 5 moved each SRAM clock pin up a second level. That put 9 or 10
sinks on three upper tree buffers, and the routed repair stage stopped on
the fanout limit. Attempt 6 moves a pin up the second level only where the
net has a free slot, which six of the ten SRAMs found.

The worst path is now ``g_half[3]``'s read, one of the four SRAMs whose
second level was full. It is 5 ps short of r20's, and the hold is 6 ps
better, both within the spread that the tree gives from one build to the
next. The grade's layout is attempt 6.

Paths by class
--------------

``make paths`` and ``make paths GRADE=160`` on the final layouts of r28 and
r30, against r11 (revision A in release 1.0 and 1.1) and r19 (the grade in
release 1.1). Setup is the functional mode at the slow corner and hold the
functional mode at the fast corner, in ns.

.. list-table:: Revision A
   :header-rows: 1

   * - class
     - setup, r11
     - setup, r28
     - hold, r11
     - hold, r28
   * - section loop
     - +1.030
     - +1.026
     - +0.503
     - +0.501
   * - section first stage
     - +0.799
     - +0.865
     - +0.248
     - +0.261
   * - transform
     - +0.665
     - +0.923
     - +0.153
     - +0.139
   * - SRAM read
     - +0.484
     - +0.739
     - +1.742
     - +1.741
   * - SRAM address and control
     - +4.245
     - +4.604
     - +0.068
     - +0.089
   * - SRAM write data
     - +5.110
     - +5.267
     - +0.048
     - +0.054
   * - ADC inputs
     - +2.911
     - +2.880
     - +0.048
     - +0.051
   * - frame sync
     - +2.177
     - +2.180
     - +0.089
     - +0.099
   * - sub-band outputs
     - +3.200
     - +3.173
     - +0.156
     - +0.151
   * - AHB inputs
     - +4.899
     - +4.930
     - +0.137
     - +0.139
   * - AHB outputs
     - +7.986
     - +7.894
     - +0.204
     - +0.204
   * - clock crossings
     - +4.402
     - +4.467
     - \-
     - \-
   * - reset recovery and removal
     - +2.889
     - +3.240
     - +0.255
     - +0.316
   * - clock gate enables
     - +3.003
     - +3.048
     - +0.439
     - +0.450

.. list-table:: 160 MHz grade
   :header-rows: 1

   * - class
     - setup, r19
     - setup, r30
     - hold, r19
     - hold, r30
   * - SRAM read
     - +0.252
     - +0.247
     - +1.670
     - +1.619
   * - transform
     - +0.352
     - +0.446
     - (not listed)
     - (not listed)
   * - section first stage
     - +0.378
     - +0.422
     - (not listed)
     - (not listed)
   * - section loop
     - +0.709
     - +0.607
     - (not listed)
     - (not listed)
   * - frame sync
     - +1.418
     - +1.374
     - (not listed)
     - (not listed)
   * - ADC inputs
     - +1.859
     - +1.860
     - +0.048
     - +0.054
   * - reset recovery
     - +1.929
     - +2.182
     - (not listed)
     - (not listed)
   * - sub-band outputs
     - +2.293
     - +2.264
     - (not listed)
     - (not listed)
   * - clock gate enables
     - +2.620
     - +2.758
     - (not listed)
     - (not listed)
   * - clock crossings (6.0 ns bound)
     - +3.302
     - +2.995
     - (not listed)
     - (not listed)
   * - SRAM address and control
     - +3.358
     - +3.341
     - +0.079
     - +0.073
   * - SRAM write data
     - +4.479
     - +4.390
     - +0.078
     - +0.066
   * - AHB inputs
     - +4.906
     - +4.881
     - (not listed)
     - (not listed)
   * - AHB outputs
     - +8.358
     - +8.354
     - (not listed)
     - (not listed)

Revision A's snapshot read gained 0.26 ns from the SRAM output buffers. The
transform gained 0.26 ns too, with no change made for it, so it moved with
the new placement. In the grade the loop lost 0.10 ns and
the crossings 0.31 ns against r19, both far above the classes that limit it.
The grade's crossings (1,352 endpoints) are bounded by ``set_max_delay``
6.0 ns.

Clock insertion on the sign-off's parasitics (``make paths``):

.. list-table::
   :header-rows: 1

   * - clock, corner
     - revision A, r28
     - grade, r30
   * - ``clk``, slow
     - flops 1.371 to 1.516 (skew 0.145), SRAMs 1.351 to 1.422
     - flops 1.425 to 1.581 (skew 0.156), SRAMs 1.091 to 1.297
   * - ``clk``, fast
     - flops 0.575 to 0.634 (skew 0.060), SRAMs 0.570 to 0.597
     - flops 0.601 to 0.667 (skew 0.066), SRAMs 0.467 to 0.554
   * - ``fab_clk``, slow
     - 0.810 to 0.825 (skew 0.015)
     - 0.794 to 0.815 (skew 0.021)
   * - ``fab_clk``, fast
     - 0.346 to 0.355 (skew 0.009)
     - 0.336 to 0.346 (skew 0.011)

The stricter antenna deck (``make antenna-strict``) found 0 gates over a
limit on revision A, revision B and the grade.

Unchecked
---------

The largest distance to a spare was measured only on revision A's layout;
the grade's clusters sit at nearly the same places, since the step finds its
anchors by query on each global placement. The spare clock gate and mux and
xor spares were not used by revision B, and no change was mapped onto them.
