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

Spares are placed in clusters of 20 cells. Every cluster holds the same
cells:

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - inputs
     - use
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - ``D`` low, ``RESET_B`` high; clocked, in a scan chain
     - a scan flop with reset
   * - ``sg13g2_slgcp_1``
     - 1
     - all tied
     - a clock gate with test enable
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``
     - 2 each
     - tied
     -
   * - ``sg13g2_buf_4``
     - 1
     - tied
     - also for timing repair of new paths
   * - ``sg13g2_a21oi_1``, ``sg13g2_a22oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - tied
     - AOI and OAI
   * - ``sg13g2_mux2_1``, ``sg13g2_xor2_1``
     - 1 each
     - tied
     -
   * - ``sg13g2_antennanp``
     - 1
     - tied
     - a diode that a metal change can attach to a net
   * - ``sg13g2_tiehi``
     - 1
     -
     - 8 pins: the flop's ``RESET_B`` and the first 7 other inputs
   * - ``sg13g2_tielo``
     - 4
     -
     - 24 pins on three, 8 on each; the fourth is free for a change to tie
       off the inputs of cells that it no longer uses

The cluster has 32 tied inputs (the clock gate's clock pin among them), and
each tie cell drives at most 8 pins, the fanout limit of the library. A spare input may be tied to either level,
because the spare drives nothing. A cluster covers three rows and 23.04 um,
or 252 um2 of cells.

Revision B's change needs one flop and 46 gates on revision A's base once
it is mapped onto the spare types (14 ``nand2``, 9 ``inv``, 10 ``nor2``,
5 ``a21oi``, 3 ``a22oi`` and 5 ``o21ai``), and three spare buffers, between
``coef_ctrl``, the sections' load clock gates and the AHB read multiplexer
of ``ahb_regs``. A typical late fix in a control unit is taken as one flop and
about ten gates, which two clusters hold.

Spread
------

A spare is within reach of a gate when it lies within 200 um of the gate's
target point (the mean of the pins that it connects). The step places the
clusters in four groups:

.. list-table::
   :header-rows: 1

   * - group
     - clusters
     - place
     - flop clock
   * - ring
     - 10
     - a ring of 70 um around the centre of the registers of ``coef_ctrl``
       and ``ahb_regs``
     - ``clk`` and ``fab_clk`` alternately
   * - control units
     - 6
     - the centre of the registers of frame timing, each of the three
       frame-buffer controls, the snapshot unit, and the AHB read data
       registers
     - the clock of the nearest register
   * - grid
     - about 25
     - a grid of 300 um by 250 um, each point moved to the nearest free
       place in the rows within its own grid cell, and kept only where a
       register lies within 60 um
     - the clock of the nearest register
   * - gaps
     - about 4
     - where a row point near logic is still more than 210 um from every
       cluster
     - the clock of the nearest register

Rows with no register within 60 um, below and between the SRAMs, get no
cluster, because a spare flop there would need a clock leaf and a long scan
hop of its own. On revision A this gives 45 clusters and 900 cells, 2.0 % of
the routed layout's instances without fill and 1.7 % of its standard-cell
area (run r28, and 2.01 % and 1.66 % on the gated layout of release 1.3,
run r42).

Within 200 um of the change's centre there are at least the 10 ring
clusters, so revision B finds at least 20 ``nand2``, ``nor2`` and ``inv``,
10 of each complex gate, and 5 ``clk`` flops, against its need of at most 7
and 5 of a type and one flop (8 ``nand2`` and 4 of a complex gate on the
base of release 1.3). The stage itself counts the spares of each
type within reach of each gate and reports them.

``flow/spare_report.py`` reports on the routed layout the count by type, the
share of instances and cell area, the utilization with and without spares,
the largest distance from any row point outside the keep-out to the nearest
spare of each type, and the spares of each type within 200 um of each
control unit and of the sections' coefficient clock gates.

Placement and protection
------------------------

The spare step runs after global placement and before the scan chains are
stitched (``4_spares``), so that the clusters can be placed by the
registers that they serve. Each cluster is packed into three rows on legal
sites, clear of macros, their halos, the keep-out and other clusters. The
spares are fixed, and the detailed placer moves the logic around them.
Every spare and every tie net of a cluster is marked don't-touch, so the
repairs of the later stages cannot resize, move, buffer or remove them. The
stitch and the tree builder must connect the spare flops, and both stop on
a don't-touch flop, so those two stages lift the mark from the spare flops
and set it again before any repair. Spares are named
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
     - about 45 more sinks (1 % of the flops); the tree builder balances
       them like any other sink
     - unchanged in the base; revision B adds a sink to a leaf, which
       changes that leaf's delay after it was balanced
   * - clock power
     - about 3.5 uW a flop at 140 MHz (the typical Liberty's clock pin
       energy and pin load), about 0.16 mW in all; ``scripts/power_groups.py``
       gives the spares a group of their own
     - none
   * - scan chains
     - about 45 flops more, split over the chains of both domains
     - revision B must cut a chain and splice the new flop in
   * - the sign-off's ``frozen`` check of revision B
     - the pending flop is already on its leaf and in its chain, so the
       clock tree is unchanged and needs no exception
     - the clock tree's sinks change, so the pending flop needs an
       exception
   * - the change
     - rewires ``D`` and ``RESET_B`` only
     - rewires ``CLK``, ``SCD`` and the next flop's ``SCD`` too

A spare flop's data input is constant, so the stitch treats it like a
synchronizer's first stage and keeps it off the end of a chain.

The spare clock gate's clock input is tied. A fix that uses it hangs flops
on a new gated branch, which changes the clock tree's sinks, so such a fix
needs an exception on the clock tree in the ``frozen`` check.

Tie-offs
--------

No spare input floats. Every input is on the net of a tie cell of its own
cluster. The spare gates' outputs are left open. In the four-state
simulation every spare output is known from reset on, because its inputs
are constants, and the spare flops are known after their first clock edge.
The tie nets are don't-touch, so no repair buffers them.

Antennas
--------

A metal-only change cannot add a diode. Some nets that revision B reroutes
are long: the AHB read multiplexer's inputs run up to about 280 um to the
ring. The change repairs an antenna by metal alone, with
``repair_antennas -jumper_only`` (a jump to a higher layer near the gate)
and, where that is not enough, by attaching the nearest free spare diode.
The stricter antenna deck is run on revision B's GDS.

Equivalence
-----------

Spares drive nothing. The sign-off's ``equiv`` and ``rtl`` checks compare
the final netlist register by register with the synthesized netlist and the
RTL, so the spare flops are registers that neither of them has. They are
constant from the first clock edge and drive nothing in the functional mode,
in which scan enable is 0. ``--only equiv,rtl`` on revision A's routed
layout with spares passed both checks (6 of 6 items each), so no exception
is needed. The project's own equivalence run (``make equiv``) proves the
routed netlist against the RTL with the scan outputs taken off, in the same
way.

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
   the fewest spares in reach first. If no spare of a type lies within
   200 um of the target, the stage stops and names the type.
4. Moves each input of a chosen spare from its tie net to its signal, and
   connects its output. The pending flop is the spare ``clk`` flop nearest
   to its target, and keeps its clock leaf and its place in the chain; only
   ``D`` and ``RESET_B`` are rewired.
5. Ties off the gates that revision B no longer uses. Each keeps its place,
   an output net left with no load is taken away, and each input moves to
   the nearest tie net with a free place. The ``coef_load`` flop stays on
   its clock leaf and in its chain, with ``D`` tied.
6. Routes again only the nets whose pins changed. No fill cell is removed
   or added, and no cell moves.
7. Repairs antennas by metal alone, and times the result in both modes at
   both corners. A new path that misses is repaired only with spare
   cells. A new net, or a base net that the change taps for a spare, that
   breaks a slew or load limit takes the free spare buffer nearest its
   driver, which then drives the pins that the change added, and the
   changed nets are routed once more. A new load on a signal whose every
   copy already drives eight pins takes a free spare buffer that replaces
   the nearest base load of one copy and drives both. A patch gate on a
   path with less than the routed setup margin (0.15 ns) moves to the free
   spare of its type with the least wire to the pins that it joins, its old
   spare is tied off again, and the changed nets are routed once more, up
   to three routes in all.

The configuration ``signoff/dmx_top_eco.toml`` keeps ``base_layers``
together with the ports, pins, pin order, outline, clock tree and
placement, and has goals of 0 on ``cells_added`` and ``cells_moved``. An
exception names only what the change alters, with its reason.

Which masks a respin remakes is taken from a layer-by-layer comparison of
revision A's and revision B's GDS, and the integration notes give the list.

Timing
------

The new paths run through spare cells of size 1 and the wires to them. In
release 1.1 revision B's worst new path kept 2.07 ns of setup slack at
7.142 ns with gates placed at will. The spare mapping adds about one gate
to a path, and the read multiplexer's inputs up to about 280 um of wire,
about 0.5 ns at the slow corner. Hold on the new paths only gains from the
longer wires.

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
