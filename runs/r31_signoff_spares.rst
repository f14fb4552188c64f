r31 to r33: sign-off of the layouts with spares
===============================================

Each run is a whole ``make signoff`` with ``--record`` from a clean checkout
of commit ac66903, with an empty ``build``. Each rebuilt synthesis, the layout, the
metal-only change where it applies, the hand-off views and the benches,
then ran the sign-off command with the kit's extra DRC rules and the own
checks. The rebuilt layouts matched ``eco/base.sha256`` and
``eco/revision_b.sha256`` exactly.

r31: revision A
---------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    7 of 7 items passed, 51 s
    PASS  placement    3 of 3 items passed, 61 s
    PASS  bench        15 of 15 items passed, 63 s
    PASS  crossings    7 of 7 items passed, 114 s
    PASS  grid         7 of 7 items passed, 115 s
    PASS  antenna      1 of 1 items passed, 116 s
    PASS  coverage     3 of 3 items passed, 122 s
    PASS  parasitics   3 of 3 items passed, 178 s
    PASS  electrical   19 of 19 items passed, 183 s
    PASS  equiv        6 of 6 items passed, 188 s
    PASS  slack        39 of 39 items passed, 189 s
    PASS  corners      12 of 12 items passed, 192 s
    PASS  macros       11 of 11 items passed, 193 s
    PASS  gatesim      22 of 22 items passed, 299 s
    PASS  clocks       16 of 16 items passed, 351 s
    PASS  exceptions   3 of 3 items passed, 352 s
    PASS  constrained  19 of 19 items passed, 352 s
    PASS  sdc          23 of 23 items passed, 353 s
    PASS  power        4 of 4 items passed, 397 s
    PASS  routing      6 of 6 items passed, 516 s
    PASS  mutants      2 of 2 items passed, 528 s
    PASS  rtl          7 of 7 items passed, 602 s
    PASS  ir           2 of 2 items passed, 663 s
    PASS  lvs          11 of 11 items passed, 935 s
    PASS  drc          3 of 3 items passed, 4358 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS dmx_top: 30 passed; not applicable: frozen, levels, faults, record

The own checks passed: scan shift through 8 chains of 603, 602 (six times)
and 323 flops, the four-state check on the RTL and the routed netlist, 20
layout targets with the latency of 10 cycles in both revisions, and the
feed points (290 on VDD, 270 on VSS).

.. list-table::
   :header-rows: 1

   * - figure
     - r12 (release 1.1)
     - r31
   * - setup, hold (sign-off)
     - +0.484, +0.048 ns
     - +0.739, +0.051 ns
   * - workload power
     - 58.337 mW
     - 58.734 mW
   * - clock network power
     - 9.000 mW
     - 9.170 mW
   * - static IR drop, VDD and VSS
     - 0.086 %, 0.041 %
     - 0.059 %, 0.049 %
   * - standard-cell area
     - 670,989 um2
     - 683,074 um2
   * - wire length
     - 1,911,920 um
     - 1,938,010 um
   * - coverage; mutants, all and control
     - 100 %, 100 %; 28 of 30, 18 of 20
     - 100 %, 100 %; 28 of 30, 18 of 20

The spares take 0.265 mW of the workload power, all of it the clock pins
of the 45 spare flops, and 0.125 uW of the 9.79 uW of leakage (1.3 %), at
the typical corner. The clock network grew by 0.17 mW, the leaves that
drive the spare flops.

r32: revision B, the metal-only change
--------------------------------------

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 2 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 14 s
    PASS  structure    7 of 7 items passed, 61 s
    PASS  placement    3 of 3 items passed, 78 s
    PASS  bench        16 of 16 items passed, 97 s
    PASS  antenna      1 of 1 items passed, 116 s
    PASS  grid         7 of 7 items passed, 128 s
    PASS  crossings    7 of 7 items passed, 148 s
    PASS  parasitics   3 of 3 items passed, 195 s
    PASS  electrical   19 of 19 items passed, 198 s
    PASS  slack        39 of 39 items passed, 206 s
    PASS  corners      12 of 12 items passed, 212 s
    PASS  macros       11 of 11 items passed, 219 s
    PASS  equiv        6 of 6 items passed, 236 s
    PASS  coverage     3 of 3 items passed, 242 s
    PASS  exceptions   3 of 3 items passed, 356 s
    PASS  clocks       16 of 16 items passed, 357 s
    PASS  constrained  19 of 19 items passed, 359 s
    PASS  sdc          23 of 23 items passed, 366 s
    PASS  gatesim      24 of 24 items passed, 371 s
    PASS  frozen       7 of 7 items passed, 426 s
    PASS  power        4 of 4 items passed, 486 s
    PASS  mutants      2 of 2 items passed, 649 s
    PASS  routing      6 of 6 items passed, 661 s
    PASS  rtl          7 of 7 items passed, 816 s
    PASS  ir           2 of 2 items passed, 870 s
    PASS  lvs          11 of 11 items passed, 1177 s
    PASS  drc          3 of 3 items passed, 4629 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS dmx_top_eco: 31 passed; not applicable: levels, faults, record

``frozen`` passed all of its items with no exception: ports, pins, pin
order, outline, clock tree, placement and base layers, with 0 changes each.
The figures of the change are 0 cells added, 0 moved, 0 resized and 0
removed, and 119 nets rerouted. The own checks passed as for r31 (the same
chains; revision B's latency 10 cycles).

.. list-table::
   :header-rows: 1

   * - figure
     - r13 (release 1.1)
     - r32
   * - setup, hold (sign-off)
     - +0.484, +0.048 ns
     - +0.739, +0.051 ns
   * - workload power
     - 56.341 mW
     - 56.740 mW
   * - static IR drop, VDD and VSS
     - 0.086 %, 0.040 %
     - 0.058 %, 0.048 %
   * - coverage; mutants, all and control
     - 100 %, 100 %; 27 of 30, 17 of 20
     - 100 %, 100 %; 27 of 30, 17 of 20

``make equiv REVISION=B NETLIST=build/eco/dmx_top.final.v`` also proved the
changed layout's netlist equal to the patched RTL (EQUIVALENT, exit 0), with
the 924 cells that only load a net (the unused spares among them) let off by
the checker.

r33: the 160 MHz grade
----------------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 3 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 11 s
    PASS  structure    7 of 7 items passed, 43 s
    PASS  bench        15 of 15 items passed, 60 s
    PASS  placement    3 of 3 items passed, 62 s
    PASS  grid         7 of 7 items passed, 104 s
    PASS  crossings    7 of 7 items passed, 107 s
    PASS  antenna      1 of 1 items passed, 112 s
    PASS  coverage     3 of 3 items passed, 116 s
    PASS  parasitics   3 of 3 items passed, 167 s
    PASS  electrical   19 of 19 items passed, 169 s
    PASS  slack        39 of 39 items passed, 174 s
    PASS  equiv        6 of 6 items passed, 176 s
    PASS  corners      12 of 12 items passed, 178 s
    PASS  macros       11 of 11 items passed, 181 s
    PASS  gatesim      22 of 22 items passed, 237 s
    PASS  clocks       16 of 16 items passed, 358 s
    PASS  exceptions   3 of 3 items passed, 359 s
    PASS  constrained  19 of 19 items passed, 359 s
    PASS  sdc          23 of 23 items passed, 361 s
    PASS  power        4 of 4 items passed, 485 s
    PASS  routing      6 of 6 items passed, 571 s
    PASS  mutants      2 of 2 items passed, 593 s
    PASS  rtl          7 of 7 items passed, 665 s
    PASS  ir           2 of 2 items passed, 775 s
    PASS  lvs          11 of 11 items passed, 1064 s
    PASS  drc          3 of 3 items passed, 4928 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS dmx_top_160: 30 passed; not applicable: frozen, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r20 (release 1.1)
     - r33
   * - setup, hold (sign-off)
     - +0.252, +0.048 ns
     - +0.247, +0.054 ns
   * - workload power
     - 65.725 mW
     - 66.448 mW (spares 0.302 mW)
   * - static IR drop, VDD and VSS
     - 0.058 %, 0.045 %
     - 0.063 %, 0.050 %
   * - coverage; mutants, all and control
     - 100 %, 100 %; 28 of 30, 16 of 20
     - 100 %, 100 %; 28 of 30, 18 of 20

The control mutants rose from 16 to 18 of 20 because the commit run now
measures at five fabric-clock phases and catches the two busy-flag faults
that release 1.1 left open.
