r03: full design on the designed floorplan, detailed placement
==============================================================

At commit 15356a6 the synthesized netlist of r01 was taken through the layout flow with
``make pnr-place``: floorplan, scan flop swap, power grid, timing-driven
global placement, scan stitching by location, design repair and detailed
placement, 4 threads, 22 s in all. Timing is at the slow corner with the
functional constraints, ideal clocks and placement wire estimates.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - die
     - 1803.06 x 1202.04 um (2.167 mm2)
   * - core
     - (10.08, 11.34) to (1792.80, 1190.70) um, 2.102 mm2
   * - utilization at the floorplan
     - 53.07% (cells and SRAMs over the core)
   * - utilization placed
     - 58% (after scan flops and repair buffers)
   * - keep-out
     - (406.08, 706.86) to (795.84, 1096.20) um, 7.00% of the die
   * - frame-buffer channels
     - 64.26 um each, 154 crossing nets
   * - snapshot channels
     - 83.16 um each, 206 crossing nets
   * - scan chains
     - seven on ``clk`` (596 or 597 flops), one on ``fab_clk`` (313)

Timing
------

.. list-table::
   :header-rows: 1

   * - stage
     - worst setup slack
     - TNS
   * - global placement
     - +0.95 ns
     - 0
   * - detailed placement, all paths
     - +0.64 ns
     - 0
   * - detailed placement, section loop (``make pnr-loop``)
     - +0.82 ns
     - 0

The worst path runs from the output register ``y`` of one section into the
first-stage sum of the next (``g_branch[6].g_section[1]`` to
``g_section[2]``, +0.635 ns), through the two repair buffers that carry
``y`` to its many Booth-select loads. The loop itself
(``g_branch[3].g_section[3]``, ``y_feedback`` to ``y``) arrives at 5.74 ns
against 6.57 ns required. Hold reads -0.72 ns with ideal clocks and is not
judged before the tree.

The specification's bar for this stage is a worst slack of -0.36 ns or
better (within 5% of the period), which is met with 1.0 ns to spare.

Not covered: clock tree, routing, extraction, the fast corner and the shift
mode. The floorplan check (``make pnr-check``) passed all 15 items.
