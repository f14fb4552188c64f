r52 to r58: the compact derivative's floorplan
==============================================

The compact derivative lays revision A's synthesized netlist (36,227 cells,
unchanged, ``make base-synth-check``) out in a die of 1661.31 x 1107.54 um
(1,839,967 um\ :sup:`2`, 84.9 % of revision A's), 62.77 % utilized at the
floorplan against 53.15 %. ``flow/README.rst`` (section "Compact
derivative") gives the plan. Every attempt below was judged at the global
route first. Figures are the flow's own at the slow corner: the worst
setup and the section loop after the repair on the global routes, or on the
extracted wires for the routed attempts (r55 to r58), and hold at the fast
corner. Overflow is the global route's count of tracks over the capacity
that its layer adjustments keep; in every attempt each of those gcell
edges still had free tracks (revision A: 119 tracks on 85 edges). TNS was
0 in every attempt but r56.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow, tracks (edges)
     - setup (ns)
     - loop (ns)
     - hold (ns)
     - utilization routed
     - outcome
   * - r52
     - revision A's column under the keep-out, channels of 18 and 17 rows
     - 242 (186)
     - +0.47
     - +0.46
     - +0.07
     - 68.94 % placed
     - ADC words ran down the 10 um core margin west of the column
   * - r53
     - a feed channel of 38.40 um west of the column, with rows
     - 65 (63)
     - +0.34
     - +0.38
     - +0.07
     - 68.95 % placed
     - routed with 52 Metal3 spacing faults at the keep-out's east edge
   * - r54
     - r53 with routability-driven global placement
     - 118 (114)
     - +0.35
     - +0.46
     - +0.07
     - 68.96 % placed
     - more overflow than r53, dropped
   * - r55
     - r53 with TopMetal1 straps offset by an eighth of their pitch
     - 245 (207)
     - +0.50 (sign-off +0.410)
     - +0.50
     - +0.08 (sign-off +0.060)
     - 70.96 %
     - clean; 50.565 mW; overflow in the feed channel's rows
   * - r56
     - feed channel of 48.00 um without rows; channel rows 23 and 12
     - 151 (144)
     - -0.01
     - +0.67
     - +0.19
     - 71.10 %
     - the ADC channel crowded, the snapshot read missed
   * - r57
     - channel rows 22 and 13 (0.4 um per net at each mouth)
     - 92 (90)
     - +0.32
     - +0.67
     - +0.05
     - 70.93 %
     - chosen
   * - r58
     - channel rows 20 and 15 (0.36 um per net at each mouth)
     - 96 (92)
     - +0.49
     - +0.61
     - +0.03
     - 70.92 %
     - no better than r57, and below revision A's rule

r52: the ADC words down the core margin
---------------------------------------

Revision A's column with its channels shrunk to the 35 rows under the
keep-out overflowed in two places: horizontally in both snapshot
channels, where the read-stage flops sit beside the SRAM pins, and
vertically in the 10 um core margin west of the column, where the ADC
words from the capture registers ran down beside the upper SRAM to the
pins in the ADC channel::

    Vertical capacity:16 usage:19 congestion:3 0.0000 504.0000 7.2000 511.2000
      net:u_adc_capture.data_pin\[61\] net:u_adc_capture.data_pin\[65\] ...

The fix (r53) moved the column 38.40 um east and let the words come down a
feed channel into the west end of the ADC channel, which then opens at
both ends. The overflow fell from 242 to 65 tracks.

r53 and r55: a strap beside the keep-out
----------------------------------------

r53 routed, but the finish stage found 52 Metal3 spacing faults on the
keep-out's east edge, one at every VSS rail. Revision A's TopMetal1 offset
put a VSS strap from x 748.96 um, 0.16 um from the keep-out's routing
blockage, and the via stack down to each rail stood inside the spacing.
r55 offsets the straps by an eighth of their pitch (7.56 um), so that no
strap edge comes within 3.4 um of either side. r55 routed clean and its
sign-off checks of timing, power and IR drop passed (setup +0.410 ns, hold
+0.060 ns, 50.565 mW, 0.060 % drop on VDD). The feed channel's rows,
though, took branch and read-stage cells, and their nets crowded it (86 of
the 245 tracks).

r56 to r58: the review's fixes
------------------------------

The plan's review (DR-52 and DR-53) asked for a feed channel without rows
and for channel rows by the nets at each mouth. r56 took 48.00 um for the
feed channel (0.5 um per word bit) with no rows, gave each snapshot channel
what its nets need at each mouth at 0.4 um per net, and the two spare rows
one to each channel (23 and 12). Its ADC channel, 45.36 um, crowded, the
read-stage flops moved out of it, and the snapshot read from
``u_snapshot.read_done`` to ``read_result[1]`` missed by 0.008 ns on a
chain of ``buf_1`` repeaters. r57 gives both spare rows to the ADC channel,
whose nets also run along it from end to end (22 and 13 rows): its
overflow fell to 92 tracks along the ADC channel (x 50 to 450 um, y 450 to
550 um) and its worst setup path is a section loop again. r58 (20 and 15
rows) overflowed as much and needs the rule lowered to 0.36 um per net,
so r57 was kept.

A rebuild of r57 from the committed settings gave the same final DEF
(sum 348fd613...). Revision B made on it (``make eco LAYOUT=compact``)
first left one new net, a spare ``nand2`` driving four section clock-gate
enables, at 1.29 ns of slew against the limit of 1.0 ns. The change now
gives such a net the nearest free spare buffer and routes again, which left
no violation (``flow/eco/README.rst``, step 7).

r52 and r57 judged at global route
----------------------------------

The first compact placement (r52) was laid out again to global route from
commit 02883bf with the settings of its row (no feed channel, revision A's
TopMetal1 offset), from revision A's synthesized netlist. It repeated r52:
setup +0.47 ns and hold +0.07 ns in the flow's own report, and 242 tracks
over the kept capacity, the sum of the congestion report. ``make
paths-groute`` timed it and the chosen r57 on the parasitics estimated
from their global routes, with the class report of ``make paths``
(functional mode, slow corner), and ``make congestion-map`` drew the gcells
of each congestion report over the die, the SRAMs (blue) and the keep-out
(black): yellow one track over, orange two, red three or more.

.. list-table:: Worst setup slack by class at global route, ns
   :header-rows: 1

   * - class
     - r52
     - r57
     - r57 signed off (r59)
   * - section loop
     - +0.470
     - +0.640
     - +0.683
   * - first stage
     - +0.475
     - +0.420
     - +0.273
   * - transform
     - +0.475
     - +0.587
     - +0.599
   * - SRAM read
     - +0.982
     - +0.886
     - +0.869
   * - ADC inputs
     - +2.565
     - +2.833
     - +2.751
   * - sub-band outputs
     - +3.247
     - +3.164
     - +3.133
   * - AHB inputs
     - +4.743
     - +4.423
     - +4.201
   * - clock gates
     - +2.194
     - +2.785
     - +2.479
   * - resets
     - +2.625
     - +3.273
     - +3.218

.. list-table:: Congestion at global route
   :header-rows: 1

   * - run
     - gcells over capacity, horizontal and vertical
     - tracks over
     - gcells over by 1, 2, 3, 4
   * - r52
     - 53 and 113
     - 242
     - 118, 23, 22, 3
   * - r57
     - 43 and 44
     - 92
     - 82, 5, 0, 0

.. image:: r52_placed.png

r52 at global route: the snapshot column under the keep-out in the
south-west, the frame-buffer pairs on the east edge.

.. image:: r52_congestion.png

r52: the vertical overflow at the west edge of the core beside the upper
snapshot SRAM (the ADC words), and the crowding at the east mouths of both
snapshot channels.

.. image:: r57_congestion.png

r57: what is left lies along the ADC channel, one track over in 82
gcells and two in five, and nothing at the west edge.
