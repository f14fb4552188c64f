r45 to r47: sign-off of release 1.3
===================================

Each run is a whole ``make signoff`` with ``--record`` in the working
checkout, one at a time. Each rebuilt what was out of date (synthesis, the
layout, the metal-only change where it applies, the hand-off views and the
benches), then ran the sign-off command with the kit's extra DRC rules and
the own checks. The layouts are those of r42 (revision A, with revision B
made on it) and r44 (the grade): the committed settings rebuilt them with
the same DEF, netlist and GDS sums as the attempts, and ``make
base-repeat`` rebuilt revision A from nothing in ``build/repeat`` to the
sums of ``eco/base.sha256``. Revision B, made again on that rebuilt base
(``make eco ECO_DIR=build/repeat/eco ECO_BASE_DIR=build/repeat/pnr``),
matched ``eco/revision_b.sha256`` in all three files (``make eco-check``).
A first try of r45 failed its crossing check
and was stopped: the entry for the shadow bank still named
``u_ahb_regs.g_shadow``, which matches none of the shadow registers, now
``u_ahb_regs.g_shadow[N].words``. The entry was renamed and nothing else
changed.

r45: revision A
---------------

::

    PASS  rebuilt      8 of 8 items passed, 2 s
    PASS  lock         3 of 3 items passed, 2 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  structure    7 of 7 items passed, 34 s
    PASS  placement    3 of 3 items passed, 51 s
    PASS  bench        15 of 15 items passed, 61 s
    PASS  crossings    7 of 7 items passed, 78 s
    PASS  antenna      1 of 1 items passed, 84 s
    PASS  grid         7 of 7 items passed, 87 s
    PASS  parasitics   3 of 3 items passed, 120 s
    PASS  electrical   19 of 19 items passed, 121 s
    PASS  slack        39 of 39 items passed, 128 s
    PASS  equiv        6 of 6 items passed, 133 s
    PASS  corners      12 of 12 items passed, 133 s
    PASS  coverage     3 of 3 items passed, 135 s
    PASS  macros       11 of 11 items passed, 146 s
    PASS  exceptions   3 of 3 items passed, 234 s
    PASS  clocks       16 of 16 items passed, 234 s
    PASS  constrained  19 of 19 items passed, 235 s
    PASS  sdc          23 of 23 items passed, 235 s
    PASS  gatesim      22 of 22 items passed, 250 s
    PASS  power        4 of 4 items passed, 294 s
    PASS  routing      6 of 6 items passed, 418 s
    PASS  mutants      2 of 2 items passed, 490 s
    PASS  rtl          7 of 7 items passed, 514 s
    PASS  ir           2 of 2 items passed, 565 s
    PASS  lvs          11 of 11 items passed, 832 s
    PASS  drc          3 of 3 items passed, 3982 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS dmx_top: 30 passed; not applicable: frozen, levels, faults, record
    PASS  latency                    10 cycles in the base revision, limit 12

The own checks passed: scan shift through 8 chains of 603, 603, 602 (five
times) and 322 flops, with every new clock gate transparent in shift, the
four-state check on the RTL and the routed netlist, the layout targets with
the latency of 10 cycles in both revisions, and the feed points.

.. list-table::
   :header-rows: 1

   * - figure
     - r31 (release 1.2)
     - r45
   * - setup, hold (sign-off)
     - +0.739, +0.051 ns
     - +0.343, +0.044 ns
   * - workload power, energy
     - 58.734 mW, 1,300.8 nJ
     - 50.701 mW, 1,122.9 nJ
   * - clock network power
     - 9.170 mW
     - 7.833 mW
   * - static IR drop, VDD and VSS
     - 0.059 %, 0.049 %
     - 0.092 %, 0.052 %
   * - cells at synthesis, clock gates
     - 36,106, 42
     - 36,227, 58
   * - standard-cell area
     - 683,074 um2
     - 684,956 um2
   * - wire length
     - 1,938,010 um
     - 1,968,507 um
   * - coverage; mutants, all and control
     - 100 %, 100 %; 28 of 30, 18 of 20
     - 100 %, 97.8 %; 28 of 30, 18 of 20

The worst VDD drop sits at a clock buffer near the root
(``clkbuf_4_0__f_clk``), whose current grew with the later tree. Branch
coverage lost four branches, all in the AHB slave: the ``else`` of
``if (write_coef)``, ``if (write_held)``, ``if (accept && !waiting)`` and
``else if (load_result)``, each inside the process that its new gate clocks
only when that condition holds, so no bench can reach them. The four mutant
survivors are those of release 1.2. One mutant of the draw fell on a new
gate enable (the frame buffer's, stuck at 0) and the workload run caught
it. Another, on the shadow bank's branch select, was set aside by the
command's rule as changing only unused reads.
r46: revision B
---------------

::

    PASS  rebuilt      8 of 8 items passed, 2 s
    PASS  lock         2 of 2 items passed, 2 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  structure    7 of 7 items passed, 47 s
    PASS  placement    3 of 3 items passed, 74 s
    PASS  bench        16 of 16 items passed, 74 s
    PASS  antenna      1 of 1 items passed, 91 s
    PASS  crossings    7 of 7 items passed, 99 s
    PASS  grid         7 of 7 items passed, 100 s
    PASS  parasitics   3 of 3 items passed, 148 s
    PASS  electrical   19 of 19 items passed, 152 s
    PASS  slack        39 of 39 items passed, 156 s
    PASS  corners      12 of 12 items passed, 163 s
    PASS  macros       11 of 11 items passed, 181 s
    PASS  equiv        6 of 6 items passed, 187 s
    PASS  coverage     3 of 3 items passed, 209 s
    PASS  clocks       16 of 16 items passed, 293 s
    PASS  constrained  19 of 19 items passed, 294 s
    PASS  exceptions   3 of 3 items passed, 294 s
    PASS  sdc          23 of 23 items passed, 295 s
    PASS  gatesim      24 of 24 items passed, 305 s
    PASS  frozen       7 of 7 items passed, 344 s
    PASS  power        4 of 4 items passed, 388 s
    PASS  routing      6 of 6 items passed, 572 s
    PASS  mutants      2 of 2 items passed, 622 s
    PASS  rtl          7 of 7 items passed, 677 s
    PASS  ir           2 of 2 items passed, 711 s
    PASS  lvs          11 of 11 items passed, 1078 s
    PASS  drc          3 of 3 items passed, 4423 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS dmx_top_eco: 31 passed; not applicable: levels, faults, record
    PASS  latency                    10 cycles in the base revision, limit 12

The own checks passed as in r45, on revision B's layout. ``frozen`` found 0
changes to the ports, pins, pin order, outline, clock tree, placement and
base layers against revision A's layout of r45.

.. list-table::
   :header-rows: 1

   * - figure
     - r32 (release 1.2)
     - r46
   * - setup, hold (sign-off)
     - +0.739, +0.051 ns
     - +0.340, +0.044 ns
   * - workload power, energy
     - 56.740 mW, 1,327.1 nJ
     - 48.738 mW, 1,140.0 nJ
   * - clock network power
     - 9.170 mW
     - 7.803 mW
   * - static IR drop, VDD and VSS
     - 0.058 %, 0.048 %
     - 0.092 %, 0.052 %
   * - cells at synthesis
     - 36,221
     - 36,248
   * - wire length
     - 1,941,880 um
     - 1,973,539 um
   * - coverage; mutants, all and control
     - 100 %, 100 %; 27 of 30, 17 of 20
     - 100 %, 97.8 %; 27 of 30, 17 of 20

Revision B connects 29 spare gates (8 ``nand2``, 7 ``inv``, 4 ``nor2``, 4
``a22oi``, 4 ``o21ai``, 2 ``a21oi``) and one spare scan flop as the pending
flop, ties off 16 cells that only revision A used, and routes 73 nets again.
Its survivors are those of release 1.2.

r47: the 160 MHz grade
----------------------

::

    PASS  rebuilt      8 of 8 items passed, 2 s
    PASS  lock         3 of 3 items passed, 2 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 13 s
    PASS  structure    7 of 7 items passed, 39 s
    PASS  placement    3 of 3 items passed, 56 s
    PASS  bench        15 of 15 items passed, 64 s
    PASS  grid         7 of 7 items passed, 90 s
    PASS  crossings    7 of 7 items passed, 92 s
    PASS  antenna      1 of 1 items passed, 118 s
    PASS  parasitics   3 of 3 items passed, 144 s
    PASS  electrical   19 of 19 items passed, 146 s
    PASS  slack        39 of 39 items passed, 152 s
    PASS  corners      12 of 12 items passed, 154 s
    PASS  equiv        6 of 6 items passed, 157 s
    PASS  coverage     3 of 3 items passed, 159 s
    PASS  macros       11 of 11 items passed, 162 s
    PASS  gatesim      22 of 22 items passed, 259 s
    PASS  exceptions   3 of 3 items passed, 296 s
    PASS  clocks       16 of 16 items passed, 297 s
    PASS  constrained  19 of 19 items passed, 297 s
    PASS  sdc          23 of 23 items passed, 297 s
    PASS  power        4 of 4 items passed, 395 s
    PASS  routing      6 of 6 items passed, 478 s
    PASS  mutants      2 of 2 items passed, 514 s
    PASS  rtl          7 of 7 items passed, 545 s
    PASS  ir           2 of 2 items passed, 605 s
    PASS  lvs          11 of 11 items passed, 825 s
    PASS  drc          3 of 3 items passed, 4333 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS dmx_top_160: 30 passed; not applicable: frozen, levels, faults, record
    PASS  latency                    10 cycles in the 160 MHz grade, limit 12

The own checks passed: scan shift through 8 chains of 648, 648, 647 (five
times) and 322 flops, the four-state checks, the layout targets with the
latency of 10 cycles in the grade and in revision A, and the feed points.

.. list-table::
   :header-rows: 1

   * - figure
     - r33 (release 1.2)
     - r47
   * - setup, hold (sign-off)
     - +0.247, +0.054 ns
     - +0.314, +0.062 ns
   * - workload power, energy
     - 66.448 mW, 1,306.6 nJ
     - 57.279 mW, 1,126.2 nJ
   * - clock network power
     - 10.776 mW
     - 8.852 mW
   * - static IR drop, VDD and VSS
     - 0.063 %, 0.050 %
     - 0.074 %, 0.038 %
   * - cells at synthesis
     - 36,435
     - 36,508
   * - wire length
     - 1,972,130 um
     - 2,015,528 um
   * - coverage; mutants, all and control
     - 100 %, 100 %; 28 of 30, 18 of 20
     - 100 %, 97.9 %; 28 of 30, 18 of 20

The grade misses the same four branches of the AHB slave as revision A, and
its survivors are those of release 1.2.

Paths by class
--------------

``make paths`` and ``make paths GRADE=160`` on the layouts of r42 and r44,
against r28 and r30 (release 1.2). Setup is the functional mode at the slow
corner, hold the functional mode at the fast corner, in ns. The last two
columns time revision A's layouts of release 1.2 (r37), r40 (the gates and
leaves of eight sinks, no power recovery) and r42 (with it) on the router's
parasitics (``path_classes.tcl`` as ``make paths-quick`` runs it), to show
which change spent the slack.

.. list-table:: Revision A, setup
   :header-rows: 1

   * - class
     - r28
     - r42
     - router: 1.2, r40, r42
   * - section loop
     - +1.026
     - +0.544
     - +1.032, +1.081, +0.560
   * - section first stage
     - +0.865
     - +0.343
     - +0.856, +0.743, +0.406
   * - transform
     - +0.923
     - +0.629
     - +0.947, +0.966, +0.632
   * - SRAM read
     - +0.739
     - +0.904
     - +0.770, +0.914, +0.936
   * - SRAM address and control
     - +4.604
     - +4.403
     - +4.703, +3.771, +4.532
   * - SRAM write data
     - +5.267
     - +5.065
     - +5.399, +5.370, +5.246
   * - ADC inputs
     - +2.880
     - +2.742
     - +2.914, +2.778, +2.796
   * - frame sync
     - +2.180
     - +2.166
     - +2.216, +2.176, +2.190
   * - sub-band outputs
     - +3.173
     - +3.124
     - +3.212, +3.184, +3.157
   * - AHB inputs
     - +4.930
     - +3.858
     - +5.021, +4.958, +4.072
   * - AHB outputs
     - +7.894
     - +7.740
     - +7.966, +7.846, +7.860
   * - clock crossings
     - +4.467
     - +4.333
     - +4.584, +4.460, +4.446
   * - reset recovery
     - +3.240
     - +2.815
     - +3.324, +2.496, +2.904
   * - clock gate enables
     - +3.048
     - +2.697
     - +3.169, +3.073, +2.804

The worst setup path moved from the SRAM read (+0.739 ns) to the sections'
first stage (+0.343 ns). Every class that fell by more than 0.1 ns fell for
one of two causes:

- Power recovery. After the clock tree, cells on paths with more than
  0.3 ns of setup slack were downsized for power (``power_recovery_margin``
  in ``flow/settings.tcl``). On the router's parasitics the section loop
  fell by 0.52 ns, the first stage by 0.34 ns, the transform by 0.33 ns
  and the AHB inputs by 0.89 ns between r40 and r42, and by little or
  nothing between release 1.2 and r40. The sign-off extraction leaves
  these paths at +0.34 to +0.63 ns, near the 0.3 ns that the recovery
  keeps, which is what it is meant to do.
- The later clock tree. The new gates sit five to seven levels below the
  root and the tree builder balances the registers behind them against
  the rest, so the mean ``clk`` arrival moved from 1.441 to 1.811 ns at
  the slow corner and the skew from 0.165 to 0.264 ns. The reset recovery
  and the clock-gate enables start at the main reset synchronizer, whose
  clock now arrives later while the gates take their clock near the top of
  the tree. Both fell between release 1.2 and r40 on the router's
  parasitics as well. The SRAM address and write data, the ADC inputs, the
  AHB outputs and the clock crossings fell by 0.13 to 0.20 ns for the same
  reason and keep more than 2.7 ns.

No timing target was relaxed and no exception was added. Hold at the fast
corner is +0.044 ns at worst, on the ADC inputs (+0.051 ns in r28). The
reset removal fell by 0.08 ns to +0.239 ns, and every other class moved by
less than 0.05 ns.

.. list-table:: The grade, setup
   :header-rows: 1

   * - class
     - r30
     - r44
   * - SRAM read
     - +0.247
     - +0.314
   * - transform
     - +0.446
     - +0.343
   * - section first stage
     - +0.422
     - +0.462
   * - section loop
     - +0.607
     - +0.554
   * - frame sync
     - +1.374
     - +1.310
   * - ADC inputs
     - +1.860
     - +1.806
   * - reset recovery
     - +2.182
     - +2.786
   * - sub-band outputs
     - +2.264
     - +2.283
   * - clock gate enables
     - +2.758
     - +2.353
   * - clock crossings (6.0 ns bound)
     - +2.995
     - +2.467
   * - SRAM address and control
     - +3.341
     - +3.649

In the grade the worst path stays the snapshot SRAM read, 0.067 ns better
than in release 1.2. The transform fell by 0.10 ns, within the power
recovery's margin. The clock-gate enables fell by 0.41 ns and the clock
crossings by 0.53 ns. The first are the main reset's paths to the sections'
gates, as in revision A. The worst crossing is now ``read_error`` to the
fabric's ``op`` register under the 6.0 ns bound, whose launching flop's
clock arrives later in the new tree, and whose fabric side lost cells to the
power recovery. Hold is +0.062 ns (+0.054 ns in r30).

r48: a first release run of revision B
--------------------------------------

``make signoff REVISION=B SIGNOFF_ARGS=--release`` ran from a fresh clone of
commit 7054207 with an empty ``build``, which it rebuilt from synthesis of
both revisions to revision B's metal-only change in 33 minutes. It printed
``SIGNOFF PASS dmx_top_eco: 31 passed; not applicable: lock, levels,
faults``, with ``record`` passed against the figures of r46 and the own
checks passed (0 of 4 failed). The lock check was not applicable because
the clone lay outside the folder where the lock is kept, so the run does not
count as a release run. The release runs of all three designs are still to
be made from one clean clone beside the working checkout.
