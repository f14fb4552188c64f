r66 to r70: bases of release 1.5 with the memory self-test
=========================================================

The memory self-test and the slave's gated registers without hold
multiplexers (commit 760d30c) add 1,071 cells and 19,781 um\ :sup:`2` to
revision A's netlist: 37,298 cells, 556,830 um\ :sup:`2` of cells at
synthesis (release 1.4: 36,227 and 537,050). The grade's netlist has 37,587
cells (36,508). All three layouts keep the outlines, SRAM places, keep-out
and pins of release 1.4, so the cells raise the utilization.

.. list-table::
   :header-rows: 1

   * - layout
     - floorplan
     - routed
     - release 1.4
   * - revision A (312 rows)
     - 54.09 %
     - 62 %
     - 53.15 %, 60.18 %
   * - grade (312 rows)
     - 54.87 %
     - 62 %
     - 53.89 %, 61 %
   * - compact (287 rows)
     - 63.88 %
     - 72 %
     - 62.77 %, 70.93 %

Every layout reached GDS with 0 router and 0 antenna violations. Global
route overflow rose in revision A from 119 to 318 tracks (3 horizontal
and 7 vertical edges at their maximum), with the tightest gcell at the
mouth of the upper snapshot channel (107 % of what detailed routing can
fill, 0.1 % of the die above 100 %). That is where the test's broadcast
bits join the 206 nets of the channel, as review finding DR-62 expected.
Detailed routing cleared it. The compact layout had 50 tracks and 99 % at
its tightest gcell.

r66: revision A missed sign-off setup
-------------------------------------

The flow's last repair, on its own extraction of the routed wires, ended
at +0.010 ns. Sign-off's slack check read -0.107 ns on the section loop
of branch 4, section 1, from the Booth select register of its second stage
(``select_second[2]``) to ``y_feedback[0]``::

  path 1 slack -0.107 setup (clk to clk): g_branch[4].g_section[1].u_section.select_second[2]$_DFF_PP0_/Q -> g_branch[4].g_section[1].u_section.y_feedback[0]$_DFF_PP0_/D
    launch clock 1.681, clock to output 0.602
    data 6.018 in 32 cells (cells 5.961, wires 0.057), capture clock 1.508, check 0.358, required 8.194

The select register sits behind its coefficient gate, which launches
0.17 ns after the loop's capture clock, and the path carries a chain of
small repair buffers. The router's extraction read that path 0.12 ns
better than sign-off's. Revision A's repair on the routes kept no margin
(``route_setup_margin`` 0), while the grade keeps 0.2 ns.

Fix: ``route_setup_margin`` 0.15 in ``flow/settings.tcl``, which both the
repair on the global routes and the repair on the extracted wires aim at.

r69: revision A with the margin
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - r66
     - r69
   * - flow, routed, before the last repair (ns)
     - -0.020
     - -0.200
   * - flow, after the last repair (ns)
     - +0.010
     - +0.170
   * - sign-off setup, slow corner (ns)
     - -0.107
     - +0.126
   * - section loop class (ns)
     - +0.174
     - +0.167
   * - sign-off hold (ns)
     - +0.046
     - +0.048

The loop class itself (``y_feedback`` to ``y``) stays at +0.17 ns, below
release 1.4's +0.544 ns, because the paths from the second stage's select
registers now set the worst slack of the loop. The compact layout (r68) was
laid out again with the same setting and came out unchanged (flow +0.55 ns,
sign-off +0.538 ns), because its slack stayed above the margin. The grade
(r67) already kept 0.2 ns: sign-off +0.200 ns, hold +0.054 ns.

Revision B: the replaced cone's load slots
------------------------------------------

The first ECO of revision B on r69 stopped::

  [ERROR FLW-0001] no copy of the signal has room for 1 new loads, such as spare_7_aoi22_0/B2

The new cone of ``hrdata[1]`` (``LOAD_PENDING``) reads an inverter
(``_34726_``) whose copies were all at the fanout limit of 8. Among those
loads was the old cone, which revision B leaves dead. The ECO tied off the
dead cells only after it had tapped the signals. It now ties them off
first, so the old cone frees its slot: 15 cells tied off, 39 loads on
existing signals, 4 moved to a nearer copy, 0 cells added, moved, resized
or removed, 70 nets routed again. The compact revision B (r70) was made
again with the same order: 0 cells added, moved, resized or removed, 75
nets routed again.

Self-test paths
---------------

``make paths`` on the sign-off's parasitics (slow corner setup, fast corner
hold, functional mode):

.. list-table::
   :header-rows: 1

   * - class
     - revision A
     - grade
   * - ``bist_stage``, controller to the groups
     - +4.218, +0.215
     - +3.080, +0.243
   * - ``bist_sram``, stage to the SRAM pins
     - +1.211, +0.078
     - +0.681, +0.086
   * - ``bist_compare``, compare and results
     - +1.291, +0.155
     - +0.808, +0.154

r71: the kit's via resistance
-----------------------------

The whole sign-off of r69's revision A (r71, ``--record``) failed one
check::

  FAIL  electrical   17 of 19 items passed, 96 s
        fail slew/func/slow_1p08V_125C: 1 pins over; worst rebuffer150/A 1.083 ns (at most 1)

``rebuffer140`` (an ``sg13g2_inv_2`` in the upper snapshot channel) drives
``rebuffer150`` 200 um away above the snapshot column, on a 0.28 pF route
around the macro. The flow's extraction gave that net 899 ohms, sign-off's
1,501. The database reads the technology LEF's cut resistance as 2.0 ohms
for Via1 to Via4 where the LEF gives 20, so the flow's extraction left most
of a via-rich net's resistance out, and its electrical check on the routed
wires passed. Every other check of r71 passed, among them slack (+0.126 ns),
hold (+0.048 ns), IR drop, LVS, DRC, mutants and coverage.

Fix: the flow sets the LEF's cut resistances before each extraction
(``cut_resistance`` in ``flow/settings.tcl``, ``extract_routed`` in
``flow/common.tcl``), so that the repair on the routed wires and the final
reports see the resistance that sign-off sees. The three layouts and both
revision B changes were made again (r72).

r73 and r74: sign-off's capacitance at the slow corner
------------------------------------------------------

r73, the whole run of r72's revision A, did not start, because r71's
sign-off was still running its extra DRC rules on the same output folder
(``SIGNOFF ERROR: another run is using ...``). r71 was stopped, since r72
had replaced its layout. The whole run of r72's revision B (r74) then
failed the same check as r71, on the same net::

  FAIL  electrical   17 of 19 items passed, 156 s
        fail slew/func/slow_1p08V_125C: 1 pins over; worst rebuffer150/A 1.07 ns (at most 1)

With the cut resistances the flow's and sign-off's extractions now agree on
the net (1,489 and 1,501 ohms, 0.285 and 0.274 pF), and the routed repair
found and mended 19 other slews. OpenROAD's timer gives the pin 0.99 ns on
the flow's extraction and 1.07 ns on sign-off's slow-corner parasitics,
which carry 1.12 times the extracted capacitance. r74 was stopped.

Fix: on extracted wires the repairs and the electrical checks hold slews to
0.88 ns (``routed_slew_limit``), the 1 ns limit divided by about 1.12. The
three layouts and both revision B changes were made again (r75).

r75 to r79: a timer that misread the net, and a port left joined
----------------------------------------------------------------

The routed repair of r75 found and mended 26 slews over 0.88 ns, but
``signoff --only slack,electrical`` still read ``rebuffer150/A`` at
1.075 ns. The router's timer gave that pin 0.29 ns on the flow's own
parasitics, where OpenROAD's timer gave 0.99 ns on the same file, so the
repair never saw it. The net is 1,908 um of wire on an ``sg13g2_inv_2``.

Fix (r76): before the routed repair, every driver of a routed net of
1,200 um or more that is an ``sg13g2_inv_1`` or ``_2`` becomes an
``sg13g2_inv_8``, and an ``sg13g2_buf_1`` or ``_2`` an ``sg13g2_buf_4``
(``strengthen_long_nets``). That changed 11 drivers in revision A, 7 in the
grade and none in the compact layout. Revisions A and B and both compact
layouts then passed ``slack`` and ``electrical``:

.. list-table::
   :header-rows: 1

   * - design
     - setup (ns)
     - hold (ns)
     - electrical
   * - revision A
     - +0.128
     - +0.062
     - 19 of 19
   * - revision B
     - +0.128
     - +0.062
     - 19 of 19
   * - grade
     - +0.268
     - +0.054
     - 18 of 19
   * - compact A
     - +0.538
     - +0.068
     - 19 of 19
   * - compact B
     - +0.307
     - +0.068
     - 19 of 19

The grade failed ``port_buffers``: ``fab_rst_n`` drove its synchronizer's
two flops directly beside the port buffer. The repair at detailed placement
had given the pin a load buffer (``load_slew8111``), so the port counted as
buffered when the ports were buffered at the clock tree, and a later repair
put the flops back on the pin. r77 called the port buffering again on the
routed layout and was discarded, because it buffered all 144 outputs a
second time. r78 and r79 instead give a new port buffer only to an input
whose pin drives logic beside another cell, diodes aside
(``rebuffer_joined_inputs``): the grade's ``fab_rst_n`` and nothing else.

Whole sign-off runs
-------------------

Each ran with ``--record`` and the kit's extra DRC rules on the design
files of 581eb88, one at a time, and the own checks after it.

.. list-table::
   :header-rows: 1

   * - run
     - design
     - verdict
     - setup, hold (ns)
     - workload power
     - IR drop VDD, VSS
   * - r80
     - revision A
     - ``SIGNOFF PASS dmx_top: 30 passed``; own checks 0 of 4 failed
     - +0.128, +0.062
     - 51.342 mW (release 1.4: 50.701)
     - 0.086 %, 0.038 %
   * - r81
     - revision B
     - ``SIGNOFF PASS dmx_top_eco: 31 passed``; own checks 0 of 4 failed;
       ``frozen`` 7 of 7 with ``base_layers``
     - +0.128, +0.062
     - 49.365 mW (release 1.4: 48.738)
     - 0.085 %, 0.037 %
   * - r82
     - grade
     - ``SIGNOFF PASS dmx_top_160: 30 passed``; own checks 0 of 4 failed
     - +0.268, +0.054
     - 58.02 mW (release 1.4: 57.279; limit 59.8)
     - 0.063 %, 0.038 %

In r82 the grade's benches caught 28 of 30 mutants and 18 of 20 in control
logic, with 715 of 715 lines and 237 of 237 branches. The whole run of the
compact revision A (r83) was started after r82 and stopped unfinished; it
is to be run again. In r81 the benches caught 27 of 30 mutants and 18 of 20 in control logic
(release 1.4: 27 and 17). In r80 coverage reached 707 of 707 lines and 234 of 234 branches, and the
benches caught 28 of 30 mutants and 18 of 20 in control logic, as in
release 1.4. The design's own bench alone, which binds at a release, gives
99.4 % of lines, 99.1 % of branches and 28 of 30 mutants. The stricter
antenna deck found no gate over a limit on revision A's GDS.

Beside the sign-off, on the layouts of r79:

- ``make base-repeat`` rebuilt synthesis and revision A from nothing in
  ``build/repeat``: all 4 files equal ``eco/base.sha256``. Revision B made
  again on that rebuild (``make eco ECO_DIR=build/repeat/eco
  ECO_BASE_DIR=build/repeat/pnr``) equals ``eco/revision_b.sha256`` in all
  3 files (``make eco-check``).
- ``make base-repeat LAYOUT=compact`` and revision B on it: 4 of 4 equal
  ``eco/compact_base.sha256`` and 3 of 3 ``eco/compact_revision_b.sha256``.
- ``make antenna-strict`` on revision A, revision B, the grade and the
  compact revision A: no gate over a limit on any of the four.
- ``make eco-masks``: revision B changes Metal1 to Metal5, TopMetal1, Via1
  to Via4 and TopVia1 against revision A, and no base layer, on both bases.

Revision B used 29 spare gates and one spare scan flop on revision A's base
(a21oi 2, a22oi 5, inv 7, nand2 6, nor2 6, o21ai 3, flop 1; 16 cells tied
off, 70 nets routed again) and 31 gates and one flop on the compact base
(a21oi 3, a22oi 5, inv 9, nand2 6, nor2 6, o21ai 2, flop 1; 18 tied off,
75 nets routed again).

Not checked here: the test-mode power (DR-61), which no run measures.
