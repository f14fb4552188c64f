Revision B layout change
========================

Revision B is built as a change on the routed base database, not by a new
run of the flow. The specification's requirements keep the SRAM placement,
the clock tree, the pins and the outline of the base, and allow at most
0.5 % of its instances to be added or moved. New flops join existing clock
leaves and scan chains, so the latency does not change.

The stage has two steps:

.. list-table::
   :header-rows: 1

   * - script
     - work
   * - ``find_changes.py``
     - compares the synthesized netlists of both revisions register by
       register and writes the patch (``patch.tcl``)
   * - ``eco.tcl`` with ``netlist_edit.tcl``
     - applies the patch to ``build/pnr/10_finish.odb`` and places, routes,
       fills, extracts and times the result

Running the change
------------------

From the top of the checkout, with ``flow/eco.mk`` included by the Makefile:

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``make eco-patch``
     - ``build/eco/patch.tcl`` and ``build/eco/changes.txt``
   * - ``make eco-route``
     - the ECO database and its final views
   * - ``make eco``
     - the above and ``build/eco/dmx_top.final.gds``

The revision B netlist is synthesized first by ``make synth REVISION=B``.
``ECO_BASE_DIR`` points the stage at another routed base, and ``ECO_DIR``
at another output folder. The stage takes about half a minute once the patch
is written, and the comparison about two minutes. The final views are named
as the base's, so the hand-off target can read them with
``HANDOFF_FROM=build/eco``.

Finding the change
------------------

Registers keep their names between the revisions, but gate and net names do
not. Every register input, clock-gate enable and output port is compared by
the function of its fan-in cone, first by structure and then, where the
structure differs, on a decision diagram of the cone. Cones whose diagram
grows too large are compared on 8,192 random input words, and
``changes.txt`` lists each of them as compared by simulation only. The
equivalence check of the sign-off configuration covers the whole netlist.

The cone of a changed input is copied from revision B back from the register
until it reaches a register, a port, or a net that a gate of the routed base
already computes. Such a net is found by simulation and then proved equal on
a decision diagram. Copied gates are named ``eco_<n>``, and new registers
keep the names that synthesis gave them.

Editing the database
--------------------

Every object is found by query, so the stage runs on any rebuild of the
base. The steps are:

1. New cells are created. A new register takes its scan twin at once.
2. Each changed input takes its new driver. Where a buffer or inverter tree
   of the base leads only to inputs of one new signal, the loads at the top
   of the tree move, so the repaired tree stays. A tree whose top carries
   the complement gets one inverter.
3. Gates that drive nothing any more are removed back through their cones,
   with their antenna diodes. Registers that revision B drops are removed,
   and the scan chain is closed over them.
4. New cells are placed at the mean of their data nets. Each input on an
   existing signal then moves to the nearest buffered copy of that signal
   that has room under the fanout limit of 8.
5. A new flop joins the nearest clock leaf of its own clock that has fewer
   than 8 sinks, and is spliced into the scan chain of that clock behind the
   nearest flop that does not end a chain.
6. The new cells are legalized with every other instance locked, and the
   stage stops when added and moved instances exceed 0.5 % of the base's
   instances without fill.
7. The changed nets lose their wires and are routed again. Antennas are
   repaired for up to three rounds, and the rows are filled again.

Results
-------

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``eco_report.txt``
     - added, moved and removed instances, the clock leaves and chain places
       of the new flops, and the worst slack of the base and the ECO
   * - ``frozen.toml``
     - the ``[frozen]`` table for the sign-off configuration
   * - ``scan_chains.rpt``
     - the chains of the ECO layout
   * - ``eco_timing.rpt``, ``eco_paths.rpt``
     - timing on the extracted layout, and the worst paths through new cells
   * - ``dmx_top.final.def``, ``.v``, ``.spef``, ``.gds``, ``10_finish.odb``
     - the final views, named as the base's

The frozen check of the sign-off command counts a removed or moved instance
against the placement and an added flop against the clock tree. It fails on
an exception that matches no change, so ``frozen.toml`` names exactly those
instances and leaves the copied gates out.

The stage does not repair timing. It stops on a negative setup or hold
slack in any mode and corner, on a router or antenna violation left after
the repair, and on a slew, load or fanout violation. The new paths are
reported in ``eco_paths.rpt``.
