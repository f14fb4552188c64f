Spare cells and the metal-only revision B
=========================================

The base layers of revision A (every layer up to and including contacts)
can go to the mask shop before revision B is approved. Revision B must then
be made by changing only the metal and via masks. For that, revision A's
layout and the 160 MHz grade's layout carry spare cells: placed, fixed,
powered and tied off, driving nothing. Revision B is built on revision A's
routed layout by connecting spares with new wires, and no cell is added,
moved, resized or removed. This page gives the plan: the spare mix, its
spread, how spares are tied and clocked, how revision B is mapped onto them,
and how each part is checked.

The function, RTL, synthesized netlists, port budgets, clocks, outline, pins
and keep-out of revisions A and B and of the grade do not change.

Spare clusters
--------------

Spares are placed in clusters of 18 cells. Every cluster holds the same
cells:

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - inputs tied
     - use
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - ``D`` low, ``RESET_B`` high
     - a scan flop with reset, clocked and in a scan chain
   * - ``sg13g2_slgcp_1``
     - 1
     - ``GATE``, ``SCE`` and ``CLK`` low
     - a clock gate with test enable
   * - ``sg13g2_nand2_1``
     - 2
     - low
     -
   * - ``sg13g2_nor2_1``
     - 2
     - low
     -
   * - ``sg13g2_inv_1``
     - 2
     - low
     -
   * - ``sg13g2_buf_4``
     - 1
     - low
     - also for timing repair of new paths
   * - ``sg13g2_a21oi_1``, ``sg13g2_a22oi_1``
     - 1 each
     - low
     - AOI
   * - ``sg13g2_o21ai_1``
     - 1
     - low
     - OAI
   * - ``sg13g2_mux2_1``
     - 1
     - low
     -
   * - ``sg13g2_xor2_1``
     - 1
     - low
     -
   * - ``sg13g2_tielo``
     - 3
     -
     - 24 tied inputs, 8 on each
   * - ``sg13g2_tiehi``
     - 1
     -
     - 7 tied inputs; 1 free place

The 14 logic cells have 31 inputs, and each tie cell drives at most 8 of
them, the fanout limit of the library. A spare input may be tied to either
level, because the spare drives nothing. Each cluster covers 239 um2 of
rows.

A typical late fix in a control unit is taken as one flop and about ten
gates. Revision B's change (below) needs one flop and about 25 gates once it
is mapped onto the spare types, all of them within 100 um of ``coef_ctrl``
and the AHB read multiplexer of ``ahb_regs``.

Spread
------

The spare step places the clusters on two patterns:

* A grid of 240 um by 200 um over the core. Each grid point moves to the
  nearest free place in the rows within its own grid cell, so that the
  channels between SRAMs are served, and points are added where a row lies
  further than 165 um from every cluster.
* A group of six clusters on a ring of 60 um around the centre of the
  registers of ``coef_ctrl`` and ``ahb_regs``, found by query after global
  placement. Three of their flops are clocked by ``fab_clk``, for a fix in
  ``ahb_regs``, and three by ``clk``.

Estimated on revision A's floorplan, this gives about 48 clusters, 864
cells. That is 2.0 % of revision A's 43,569 instances without fill, and
about 11,500 um2, or 0.55 % of the core. The starting utilization of the
core goes from 53 % to about 53.5 %. The outline is fixed, so the spares
take free row area.

The step reports, for each spare type, the largest distance from any point
of the rows (outside the keep-out) to the nearest spare of that type, and the
number of spares of each type within 150 um of the centre of ``coef_ctrl``,
of ``ahb_regs``, and of each section's coefficient clock gates. The grid
keeps the largest distance near 165 um for every type.

Placement and protection
------------------------

The spare step runs after global placement and before the scan chains are
stitched (``4_spares``). Each cluster is packed into three rows beside its
point, on legal sites clear of macros, their halos and the keep-out. The
spares are then fixed, and the detailed placer moves the logic around them.
Every spare and every tie net of a cluster is marked don't-touch, so the
repairs of the later stages cannot resize, move, buffer or remove them. The
tree builder must connect the spare flops to clock leaves, and it stops on a
don't-touch flop, so the clock tree stage lifts the mark from the spare
flops for the tree and sets it again before any repair. Spares are named
``spare_<cluster>_<type>_<n>``.

Spare flops
-----------

Each spare flop is clocked from a leaf of its domain's free-running clock
and is stitched into that domain's scan chain like any other flop. Its data
input is tied low and its reset input high, so it holds 0 from the first
clock edge and drives only the next flop's scan input.

.. list-table::
   :header-rows: 1

   * - choice
     - clocked and in a chain (chosen)
     - clock tied, out of the chains
   * - clock tree
     - 48 more sinks (1 % of the flops); the tree builder balances them
       like any other sink, so the skew does not change by more than the
       run-to-run noise
     - unchanged in the base; revision B adds a sink to a leaf, which
       changes that leaf's delay after it was balanced
   * - clock power
     - about 1 % more clock-pin power at the flops, roughly 0.05 mW of the
       9 mW clock network
     - none
   * - scan chains
     - 48 flops more, split over the chains of both domains
     - revision B must cut a chain and splice the new flop in
   * - the sign-off's ``frozen`` check of revision B
     - the pending flop is already on its leaf and in its chain, so the
       clock tree is unchanged and needs no exception
     - the clock tree's sinks change, so the pending flop needs an
       exception
   * - the ECO
     - rewires ``D`` and ``RESET_B`` only
     - rewires ``CLK``, ``SCD`` and the next flop's ``SCD`` too

A spare flop joins the chain at its place in the serpentine order, and the
chain rules hold for it: a spare flop's data input is constant, so the
stitch treats it like a synchronizer's first stage and keeps it off the end
of a chain.

Tie-offs
--------

No spare input floats. Every input is on the net of a tie cell of its own
cluster, and every tie cell drives at most 8 pins. The spare gates' outputs
are left open. In the four-state simulation every spare output is known
from reset on, because its inputs are constants, and the spare flops are
known after their first clock edge. The tie nets are don't-touch, so no
repair buffers them. The electrical checks see each tie net with at most 8
short loads.

Antennas
--------

A metal-only change cannot add a diode. The nets that revision B reroutes
are short (within 100 um), and the router fixes an antenna on them by a
layer change, which takes no cell. If a rerouted net still breaks the
antenna rule, the change fails and is not released: there is no spare diode
in the clusters, because the base already holds a diode beside every SRAM
pin and every diode that the base's antenna repair placed, and those sit on
their own nets.

Equivalence
-----------

Spares drive nothing. The sign-off's ``equiv`` and ``rtl`` checks compare
the final netlist register by register with the synthesized netlist and the
RTL, so the spare flops are registers that neither of them has. They are
constant from the first clock edge and drive nothing in the functional mode,
in which scan enable is 0. Before the rest is built, ``--only equiv,rtl``
is run on a placed netlist with spares, to see how the checks take them. A
check that fails on spares alone, where the spares are proved to drive
nothing, is listed as a fault of the check; the design is not changed for
it. The project's own equivalence run (``make equiv``) proves the routed
netlist against the RTL with the scan outputs taken off, in the same way.

Revision B on the spares
------------------------

``make eco`` runs on revision A's routed layout with spares. It:

1. Finds the change as before: the cones of revision B's changed register
   inputs and clock-gate enables, back to nets that the base already
   computes.
2. Maps the copied cones onto the spare types alone. Synthesis maps the
   cone's functions with every other cell barred, and a buffer of an
   existing signal is dropped in favour of the nearest buffered copy of that
   signal in the base.
3. Gives each mapped gate a target point, the mean of the pins that it
   connects, and takes the nearest free spare of its type, the gates with
   the fewest candidates first. If no spare of a type lies within 200 um of
   the target, the stage stops and names the type.
4. Moves each input of a chosen spare from its tie net to its signal, and
   connects its output. The pending flop is the spare ``clk`` flop nearest
   to its target, and keeps its clock leaf and its place in the chain; only
   ``D`` and ``RESET_B`` are rewired.
5. Ties off the gates that revision B no longer uses. Each keeps its place
   and its output is left open; each input moves to a free place on a tie
   net within reach. The ``coef_load`` flop stays on its clock leaf and in
   its chain, with ``D`` tied low.
6. Routes again only the nets whose pins changed. No fill cell is removed
   or added, and no cell moves.
7. Times the result in both modes at both corners. A new path that misses
   is repaired only with spare buffers.

The configuration ``signoff/dmx_top_eco.toml`` keeps ``base_layers``
together with the ports, pins, pin order, outline, clock tree and
placement, and has goals of 0 on ``cells_added`` and ``cells_moved``. An
exception names only what the change alters, with its reason.

Which masks a respin remakes is taken from a layer-by-layer comparison of
revision A's and revision B's GDS, and the integration notes give the list.

Timing
------

The new paths run through spare cells of size 1 and the wires to them. In
release 1.1 revision B's worst new path kept more than 1 ns of setup slack
at 7.142 ns with gates placed at will; a spare up to 100 um away adds about
0.3 ns of wire at the slow corner. Hold on the new paths is kept by the
base's own delays, or by a spare buffer.

Checks
------

.. list-table::
   :header-rows: 1

   * - item
     - check
   * - spares present, fixed, tied and unchanged by the repairs
     - the spare step's report, and the count repeated on the routed layout
       by ``flow/spare_report.py``
   * - largest distance to each type, and density near the control units
     - ``flow/spare_report.py`` on the routed layout
   * - synthesized netlists unchanged
     - ``make base-synth-check`` in CI
   * - revision A and the grade closed with spares
     - whole sign-off runs, ``make paths``
   * - revision B adds, moves, resizes and removes nothing
     - the sign-off's ``frozen`` check with ``base_layers`` and the goals
   * - equivalence with spares
     - the sign-off's ``equiv`` and ``rtl``, and ``make equiv REVISION=B``
   * - masks of a revision B respin
     - a layer-by-layer comparison of the two GDS files
