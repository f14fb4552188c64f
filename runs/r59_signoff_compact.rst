r59 and r60: whole sign-off of the compact derivative
=====================================================

The compact derivative's two levels were signed off one after the other
with ``--record``, from commit 9fde48b with an empty ``build`` (the
uncommitted changes at the time were documents only)::

    make signoff LAYOUT=compact SIGNOFF_ARGS=--record            # r59, 30 minutes
    make signoff LAYOUT=compact REVISION=B SIGNOFF_ARGS=--record # r60, 27 minutes

Each make rebuilt what was out of date (synthesis of revision A, the
compact layout with its spares, revision B's metal-only change on it, the
hand-off views), ran the sign-off command with the kit's extra DRC rules,
both benches, and the own checks on its own layout. r59 laid out the same
database as r57: its routed netlist, DEF and GDS equal
``eco/compact_base.sha256``, which was written from r57.

Lines of the two reports::

    PASS  lock         3 of 3 items passed, 2 s
    PASS  ir           2 of 2 items passed, 407 s
    PASS  lvs          11 of 11 items passed, 509 s
    PASS  drc          3 of 3 items passed, 1440 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dmx_top_compact: 30 passed; not applicable: frozen, levels, faults, record

    PASS  frozen       7 of 7 items passed, 188 s
    PASS  drc          3 of 3 items passed, 1510 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS dmx_top_compact_eco: 31 passed; not applicable: levels, faults, record

``record`` was not applicable because no figures of these two levels were
on record yet; these runs wrote them to ``runs/signoff.csv``, against which
the release runs compare. The own checks passed on both layouts (0 of 4
failed): scan shift through the 8 chains, unknown control outputs, the
layout targets (outline 1.5000, die area 1,839,967 um2 against the limit
of 1,842,000, keep-out clear of cells and of Metal1 to Metal3 routing,
pin order on every edge, latency 10 cycles in both revisions) and the
supply feed points (243 on ``VDD``, 252 on ``VSS``).

.. list-table:: The compact derivative against revisions A and B of release 1.3 (r45, r46)
   :header-rows: 1

   * - figure
     - revision A
     - compact A (r59)
     - revision B
     - compact B (r60)
   * - setup slack, worst of modes and corners
     - +0.343 ns
     - +0.273 ns (functional, slow)
     - +0.340 ns
     - +0.182 ns (shift, slow: ``haddr[13]`` to ``hrdata[1]``); functional +0.271 ns
   * - section loop, slow corner (``make paths``)
     - +0.544 ns
     - +0.683 ns
     - the same tree and cells
     - +0.683 ns
   * - hold slack, worst
     - +0.044 ns
     - +0.058 ns (fast, frame-buffer write data to its SRAM)
     - +0.044 ns
     - +0.058 ns
   * - workload power
     - 50.701 mW
     - 50.631 mW
     - 48.738 mW
     - 48.664 mW
   * - IR drop, VDD and VSS
     - 0.092%, 0.052%
     - 0.059%, 0.046%
     - 0.092%, 0.052%
     - 0.059%, 0.046%
   * - cell area without fill, wire length
     - 684,956 um2
     - 682,438 um2, 1.898 m
     -
     - 682,438 um2, 1.904 m
   * - coverage, mutants
     - 100%, 97.8%; 28 of 30, 18 of 20
     - the same
     - 100%, 97.8%
     - the same

Power by group, in mW, from ``scripts/power_groups.py`` on each sign-off's
power folder and routed netlist:

.. list-table::
   :header-rows: 1

   * - group
     - A (r45)
     - compact A (r59)
     - B (r46)
     - compact B (r60)
   * - clock network
     - 7.833
     - 7.764
     - 7.803
     - 7.729
   * - SRAMs
     - 10.291
     - 10.294
     - 9.340
     - 9.343
   * - registers outside the section array
     - 10.045
     - 10.058
     - 9.821
     - 9.833
   * - combinational logic outside the section array
     - 2.375
     - 2.407
     - 2.273
     - 2.305
   * - section array, registers
     - 11.640
     - 11.642
     - 11.432
     - 11.434
   * - section array, combinational logic
     - 8.517
     - 8.466
     - 8.069
     - 8.021
   * - total
     - 50.701
     - 50.631
     - 48.738
     - 48.664

The compact layout draws 0.07 mW less in each revision: 0.07 mW less in
the clock network and 0.05 mW less in the section array's logic, against
0.03 mW more in the logic outside the section array. The SRAMs and
registers stay within 0.02 mW.

Beside the sign-off, on the same layouts:

- ``make antenna-strict LAYOUT=compact``, and the same on revision B's GDS:
  0 gates over a limit in both.
- ``make base-repeat LAYOUT=compact`` rebuilt synthesis and the compact
  layout from nothing in ``build/repeat``: all 4 files equal
  ``eco/compact_base.sha256``. Revision B made again on that rebuild
  equals ``eco/compact_revision_b.sha256`` (``make eco-check``, 3 of 3).
- ``make eco-masks LAYOUT=compact``: Metal1 to Metal5, TopMetal1, Via1 to
  Via4 and TopVia1 differ, and no base layer does. Excerpt of
  ``masks.txt``::

      Top-level instances that differ, by cell: VIA_TopVia1EWNS 8, VIA_Via1_XY 40, VIA_Via1_YY 66, VIA_Via2_YX 595, VIA_Via3_XY 331, VIA_Via4_YX 187
      Layers that differ: Metal1.drawing, Metal2.drawing, Metal3.drawing, Metal4.drawing, Metal5.drawing, TopMetal1.drawing, TopVia1.drawing, Via1.drawing, Via2.drawing, Via3.drawing, Via4.drawing

- Revision B's change on the compact base (``eco_report.txt``): instances
  added 0, moved 0, resized 0, removed 0; 29 spare gates (a21oi 2, a22oi 4,
  inv 7, nand2 8, nor2 4, o21ai 4) and the spare flop ``spare_14_flop_0``
  connected, one spare buffer put on a long new net, 15 cells tied off,
  100 nets routed again; router and antenna violations 0.
