r04: first clock trees and routing
==================================

The placement of r03 was taken on with ``make pnr-gds``: both clock trees,
setup and hold repair in the functional and shift modes at the slow and fast
corners, global route, detailed route, fill, extraction and the GDS. Clock
leaves were clustered to six sinks and the tree's skew bounded at 0.15 ns.
The layout routed clean at the first attempt, and sign-off was then run on
its timing and layout checks::

    signoff run signoff/dmx_top.toml --only slack,electrical,clocks,corners,parasitics,placement,macros,grid,routing,antenna

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup slow (ns)
     - hold slow (ns)
     - hold fast (ns)
     - hold shift, fast (ns)
   * - clock tree, before repair
     - +0.53
     - -0.70
     - -0.29
     - -0.29
   * - clock tree, after repair
     - +0.82
     - +0.15
     - +0.05
     - +0.06
   * - global route, before repair
     - +0.81
     - -0.29
     - -0.12
     - -0.12
   * - global route, after repair
     - +0.81
     - +0.17
     - +0.06
     - +0.06
   * - extracted (nominal RC)
     - +0.86
     - +0.14
     - +0.05
     - +0.04
   * - sign-off (maximum and minimum RC)
     - +0.829
     - 
     - +0.045
     - 

The worst hold misses before repair were SRAM data inputs (for example
``u_snapshot.g_half[1].u_sram.u_macro/A_DIN[25]``, -0.70 ns at the slow
corner). Hold repair added 542 buffers, and 103 delay cells took every SRAM
input to 0.1 ns of hold slack. The global route needed no overflow repair
(42 gcell edges over the held-back capacity, all with free tracks), the
detailed router left no violation after 16 s on eight threads, and one
antenna violation on the global routes was cured with a diode.

Sign-off passed placement, macros, grid, routing, antenna, corners,
parasitics, slack and clocks on their own items. Two items of ``electrical``
failed::

    fail slew/func/slow_1p08V_125C: 34 pins over; worst u_snapshot.read_stage[11]$_DFF_PP0_/SCE 1.751 ns (at most 1)
    fail port_buffers: 165 ports meet logic with no buffer or pad between: haddr[10], haddr[11], ...

Diagnosis
---------

The slew misses are all on the scan enable tree. Its last buffers
(``rebuffer2187`` and ``rebuffer2179``, ``sg13g2_buf_1``) drive eight
``SCE`` pins each over long wires. Both modes hold ``scan_en`` constant by
case analysis, so no timed path runs through these nets, and setup repair
at the clock tree sized them down for area. The flow's own slew report read
them with the case in force and showed nothing.

The port faults are the flow's: no stage put a buffer on the ports.

Fix (r05)
---------

The clock tree stage puts a ``sg13g2_buf_4`` on every switching port before
the tree is built. After setup repair at the clock tree, and again on the
global routes, the design repair runs with the cases on ``scan_en`` and
``test_mode`` lifted, and every stage from ``7_cts`` on reports slew, load
and fanout with them lifted. Read on this layout with the new report, the
check found 32 slew violations, so it would have stopped this run.

Not run: power, IR drop, DRC, LVS and the function and logic checks of
sign-off, and the section loop report on the routed layout.
