r84 to r86: bases of the mended main-reset crossings
====================================================

The mended RTL (commit 0d2fab2) changes the main-reset handshake, keeps the
read answer out of the main reset, keeps ``MAIN_RESET`` after a dropped
handshake, masks the parking flops with ``fab_rst_n`` and moves the capture
flags one edge apart. Revision A synthesizes to 37,167 cells and
556,534 um\ :sup:`2` of cells (release 1.5 design files: 37,298 and
556,830), the grade to 37,470 cells (37,587). The outlines, keep-out, SRAM
places and pins stay as they were, and each layout is made once from the
committed flow.

r84: the bus reset's new path to ``hreadyout``
----------------------------------------------

All three layouts reached GDS. The flow's timing at the slow corner showed
one failing path in each, from ``fab_rst_n`` through the new masking gate
to ``hreadyout``::

  Startpoint: fab_rst_n (input port)
  Endpoint: hreadyout (output port clocked by fab_clk)
       7.000    7.000   max_delay
     -10.000   -3.000   output external delay
                        -3.393   slack (VIOLATED)

The reset bound of 7.0 ns (6.0 ns in the grade) and the 10 ns output budget
leave a required time of -3.0 ns, whatever the gate's delay. The port does
not change when the bus reset is released, because no transfer starts
during the reset and the parking flops are then clear, and no master
samples it while the bus is in reset.

Fix: a false path from ``fab_rst_n`` to ``hreadyout`` with that reason in
both common constraint files (commit bbea1aa).

r85: the grade's routed repair left two pins on the limit
---------------------------------------------------------

Revision A and the compact derivative reached GDS clean. The grade stopped
in the routed repair with two pins of one net at 0.88 ns, on the routed
slew limit of 0.88 ns::

  _33093_/A2                              0.88    0.88   -0.00 (VIOLATED)
  load_slew10770/X                        0.88    0.88   -0.00 (VIOLATED)

The repair had met the limit on the global route, and the net's detailed
route came back longer.

Fix: the routed repair, its routing and the check repeat on the new wires
while violations are left, up to three passes (commit 5e42986). A layout
that is clean after the first pass is unchanged.

r86: all three bases clean, revision B on two
---------------------------------------------

Revision A's and the compact derivative's layouts came out identical to
r85 (the same DEF digests), and the grade was clean after its second
repair pass. The global route's last overflow was 55 tracks in revision A
(318 in the release 1.5 design files' r79), 63 in the grade (301) and 56
in the compact derivative (50), with no edge short of tracks.

Revision B's metal-only change first stopped on both bases: the patch's
a22oi maps onto a spare 137 um from the base gate that feeds it, and that
gate's net reached 0.89 ns (A) and 1.03 ns (compact) of slew. The ECO's
second routing pass buffered only nets driven by a spare. A tapped base net
now also takes the spare buffer nearest its driver, for the spare pins
alone (commit 14d0438), and both changes were then clean.

.. list-table::
   :header-rows: 1

   * - layout
     - flow setup / hold (ns)
     - sign-off slack and electrical (ns)
     - revision B on it
   * - revision A
     - +0.48 / +0.06
     - setup +0.488, hold +0.060
     - setup +0.31, 0 cells added, moved, resized or removed
   * - grade
     - +0.37 / +0.06
     - setup +0.339, hold +0.060
     -
   * - compact derivative
     - +0.38 / +0.06
     - setup +0.391, hold +0.053
     - setup +0.38, 0 cells added, moved, resized or removed

r87: the bus reset reached the slave's clock gates
--------------------------------------------------

The whole sign-off of r86's revision A (``--record``) passed 29 checks and
failed the crossing check::

  FAIL  crossings    6 of 7 items passed, 105 s
          fail reset/rst_n: fab_rst_n reaches u_ahb_regs.g_shadow[0].g_word[0].u_gate.u_cell.GATE,
          which is no flip-flop, ... and 58 more

The slave's write decode took the end of a data phase from ``hreadyout``,
which the bus reset now masks, so the raw reset reached the enables of the
write clock gates. The decode takes it again from the slave's own ready and
parking flops, which are in reset while the bus reset is low (commit
0b5b94f), and the mask acts on the port alone. The crossing check then
passed on the placed netlist of the new synthesis. Every other check of
r87 passed, the extra DRC rules among them (72 minutes), so the layouts are
made again only for this change.

r88: the bases again, with the decode off the masked port
---------------------------------------------------------

The three bases were made again from commit 0b5b94f with the flow of
af9bed2, and revision B on A's and on the compact's base. Every layout
reached GDS with no DRC violation and no short. The global route's last
overflow was 98 tracks in revision A, 334 in the grade and 158 in the
compact derivative. Sign-off's slack, electrical and crossing checks on
each:

.. list-table::
   :header-rows: 1

   * - layout
     - setup (ns)
     - hold (ns)
     - crossings
   * - revision A
     - +0.566
     - +0.068
     - pass
   * - revision B on A
     - +0.201
     - +0.068
     - pass
   * - grade
     - +0.281
     - +0.058
     - pass
   * - compact revision A
     - +0.411
     - +0.059
     - pass

Revision B used 46 spare gates and the spare flop on A's base (a21oi 5,
a22oi 3, inv 9, nand2 14, nor2 10, o21ai 5), 3 spare buffers (2 for long
nets, 1 splitting a base load), tied off 16 and rerouted 149 nets. On the
compact base it used 46 gates (a21oi 5, a22oi 3, inv 10, nand2 11, nor2 12,
o21ai 5) and the flop, 2 buffers, tied off 17 and rerouted 149 nets. The
bases were later rebuilt from nothing on another machine and equal the
manifests of this run (``make base-check``, 4 of 4 files, both bases).

r89: whole sign-off of revision A
---------------------------------

``make signoff SIGNOFF_ARGS=--record`` on r88's revision A ended in
SIGNOFF PASS dmx_top: 30 passed, with the extra DRC rules, and the project's
own checks failed 0 of 4. The new figures are in ``runs/signoff.csv``
(setup +0.566 ns, hold +0.068 ns, workload 51.403 mW). The testbench of
that run was the one before the tests of the mended crossings, and mutants
10 and 24 (reset) and 93, 100 and 104 (control) survived it.

r90: whole sign-off of revision B
---------------------------------

``make signoff REVISION=B SIGNOFF_ARGS=--record`` on r88's revision B, made
again on this machine from the committed files (the ECO equals
``eco/revision_b.sha256``), ended in SIGNOFF PASS dmx_top_eco: 31 passed,
with the extra DRC rules (31 minutes), and the own checks failed 0 of 4.
Setup is +0.201 ns in shift mode and +0.573 ns in functional mode, hold
+0.068 ns, workload 49.430 mW and IR drop 0.056%. The frozen check found 0
cells added, moved, resized or removed. The testbench was the one before
the tests of the mended crossings. Mutants 92 and 99 (control) survived;
mutant 103 (``snapshot_error`` taken as 0 where the answer is loaded) changes
``hrdata`` only with an error response, where the interface leaves it
undefined, so no bench can tell it from the design. It is revision A's
mutant 104 in revision B's numbering.

r91: whole sign-off of the grade
--------------------------------

``make signoff GRADE=160 SIGNOFF_ARGS=--record`` on r88's grade ended in
SIGNOFF PASS dmx_top_160: 30 passed, with the extra DRC rules (30 minutes),
and the own checks failed 0 of 4. Setup is +0.281 ns, hold +0.058 ns,
workload 57.855 mW (limit 59.8 mW), IR drop 0.069% on VDD and 0.042% on
VSS, and 62.60% of the core is used after routing. The runs of the testbench
were those before the tests of the mended crossings.
Mutants 10 and 25 (all) and 93, 100 and 104 (control) survived, as in
revision A's numbering.

r92: whole sign-off of the compact revision A
---------------------------------------------

``make signoff LAYOUT=compact SIGNOFF_ARGS=--record`` on r88's compact
base ended in SIGNOFF PASS dmx_top_compact: 30 passed, with the extra DRC
rules (20 minutes), and the own checks failed 0 of 4. Setup is +0.411 ns,
hold +0.059 ns, workload 50.985 mW, IR drop 0.069% on VDD and 0.087% on
VSS, and 72.42% of the core is used after routing. Its configuration has no
fault runs of the self-test, so mutants 91 and 109 of the self-test
controller survive beside 10 and 24 (all) and 93, 100 and 104 (control).
The runs of the testbench were those before the tests of the mended
crossings.

r93: the compact revision B late in shift mode
----------------------------------------------

The whole sign-off of r88's compact revision B passed 30 checks and failed
slack by one endpoint::

  FAIL  slack        38 of 39 items passed
          fail setup/shift/slow_1p08V_125C: -0.03361 ns (at least 0),
          haddr[8] to u_ahb_regs.hrdata[1]$_DFF_PP0_/D

The path meets the 7.0 ns bound of shift mode through the AHB read
multiplexer, where revision B's change adds ``LOAD_PENDING`` to bit 1. Its
last five cells are patch gates, each placed on the free spare nearest a
target estimated before routing, and the chain ran between four clusters::

  spare_8_nand2_1   (848.6, 449.8)   0.168 ns
  spare_7_nor2_0    (806.9, 453.6)   0.092 ns
  spare_7_nand2_1   (805.4, 449.8)   0.151 ns, 22.0 fF
  spare_5_aoi21_0   (754.1, 517.9)   0.257 ns, 30.1 fF
  spare_0_nand2_1   (897.1, 514.1)   0.237 ns, 14.6 fF
  hrdata[1] flop    (841.9, 495.2)

The flow's extraction read the path at +0.06 ns, below the routed setup
margin of 0.15 ns that the base's repair keeps for the difference to
sign-off, but the ECO stopped only on a negative slack. The ECO now moves a
patch gate on a path under that margin to the free spare of its type with
the least wire to its pins, ties off the old spare and routes the changed
nets again (commit 8d23b85). On the compact base ``spare_0_nand2_1`` moved to
``spare_6_nand2_1`` (328 to 262 um of wire to its pins) and
``spare_5_aoi21_0`` to ``spare_6_aoi21_0`` (419 to 282 um). The flow's
shift-mode setup rose to +0.33 ns, and sign-off's slack, electrical,
crossing and frozen checks passed with setup +0.268 ns and hold
+0.059 ns. Revision B on revision A's base stays above the margin at each
pass, and its ECO equals ``eco/revision_b.sha256`` again.

.. list-table::
   :header-rows: 1

   * - compact revision B
     - flow, shift mode
     - sign-off setup
   * - r88 (r93)
     - +0.06
     - -0.034
   * - after the moves (r94)
     - +0.33
     - +0.268

r94: whole sign-off of the compact revision B
---------------------------------------------

With the two gates moved and the compact revision B's views committed
again, ``make signoff LAYOUT=compact REVISION=B SIGNOFF_ARGS=--record``
ended in SIGNOFF PASS dmx_top_compact_eco: 31 passed, with the extra DRC
rules (19 minutes), and the own checks failed 0 of 4. Setup is +0.268 ns
in shift mode and +0.411 ns functional, hold +0.059 ns, workload
49.020 mW, IR drop 0.068% on VDD and 0.086% on VSS. The frozen check found
0 cells added, moved, resized or removed. This run had the final testbench:
711 of 715 lines and 235 of 237 branches (the self-test's fail branches,
which only the fault runs reach, have no fault runs in this
configuration), 27 of 30 mutants and 16 of 20 in control caught. A first
start of this run failed ``rebuilt`` on the views of r88 and was stopped.

r95 and r96: function checks with the final testbench
-----------------------------------------------------

Runs r89 to r92 used the testbench before the tests of the mended
crossings. Sign-off's ``lock``, ``design``, ``bench``, ``coverage``,
``mutants``, ``gatesim`` and ``power`` checks ran again with ``--record`` on
the testbench of commit 1ebba65, and all passed:

.. list-table::
   :header-rows: 1

   * - design
     - lines, branches
     - mutants, all and control
     - control by the bench alone
   * - revision A (r95)
     - 715 of 715, 237 of 237
     - 28 of 30, 18 of 20
     - 16 of 20
   * - grade (r95)
     - 723 of 723, 240 of 240
     - 28 of 30, 18 of 20
     - 16 of 20
   * - compact revision A (r95)
     - 711 of 715, 235 of 237
     - 28 of 30, 16 of 20
     - 16 of 20
   * - revision B (r96)
     - 715 of 715, 237 of 237
     - 27 of 30, 18 of 20
     - 16 of 20

``short_reset`` now catches mutant 93 (92 in revision B), the epoch bit
turned at the wrong edge. The survivors are branch 0's delay line and the
end-of-capture flag kept through a main reset, revision B's pending flop
held at 1, mutant 100 (99), which loads the settings' command copy at any
edge instead of the take, and mutant 104 (103), which loads the snapshot's
answer into ``read_result`` with an error response too. The command copy
is used only in the cycle after the take, and the held commands change
only at the fabric edge that raises the request, at least three ``clk``
edges earlier, so no port shows mutant 100. Mutant 104 changes ``hrdata``
only with an error response, where the interface leaves it undefined. The
recorded figures of the four whole runs did not change, the workload's
power included.

The stricter antenna deck (``make antenna-strict``) found 0 gates over a
limit on the final GDS of each of the five layouts: revision A and the
grade of r88, revision B on A's base, and the compact pair of r94.

r97 and r98: function checks with the self-test take at the third or fourth edge
--------------------------------------------------------------------------------

The specification's "Memory self-test" places the take S at the third
``clk`` edge after the raising ``fab_clk`` edge, or the fourth when the
first follows that edge too closely to capture it, and the testbench of
commit 97ad816 allows those two edges instead of the second and third.
Sign-off's ``lock``, ``design``, ``bench``, ``coverage``, ``mutants``,
``gatesim`` and ``power`` checks ran again with ``--record`` on that
testbench: r97 for revision A, the grade and the compact revision A, r98
for revision B and the compact revision B. All passed, and every figure
equals the run before it (r95, r96, and r94 for the compact revision B):
lines and branches 715 of 715 and 237 of 237 (grade 723 and 240, compact
711 and 235), mutants 28 of 30 and 18 of 20 in revision A and the grade,
27 of 30 and 18 of 20 in revision B, 28 of 30 and 16 of 20 in the compact
revision A, 27 of 30 and 16 of 20 in the compact revision B, with the same
survivors; workload power 51.403, 57.855, 50.985, 49.430 and 49.020 mW.
``runs/signoff.csv`` did not change.

``tests/crossing/run_late_sync.py --bench`` with seeds 1 and 2 passed 12 of
12 entries at 7.142 ns and 12 of 12 at 6.25 ns each, where ``mbist`` had
failed with the window of the second and third edges.
