160 MHz speed grade
===================

The 160 MHz grade is revision A's channelizer for a 1,280 MS/s ADC: eight
samples in and three sub-band samples out per clock, with a main clock of
6.25 ns. It takes revision A's place in the same chip slot, with the same
function, ports, latency in cycles and register map, so that you can use the
grade wherever revision A fits. This page gives what differs, why, and how
the grade was closed. The integration notes give what you need at chip level.

What differs
------------

The grade is built from revision A's sources. Every difference in the RTL is
chosen by the package parameter ``dmx_grade::FAST``, which is 0 in
``rtl/dmx_grade.sv`` (revisions A and B) and 1 in ``rtl/dmx_grade_160.sv``
(the grade). The grade's design description ``designs/dmx_top_160.json``
names the second file, and ``GRADE=160`` on any make target builds from it
into ``build/g160``.

.. list-table::
   :header-rows: 1

   * - item
     - grade
     - revision A
   * - ``clk`` in the functional mode
     - 6.25 ns
     - 7.142 ns
   * - ``fab_clk``, and both clocks in the shift mode
     - 20 ns, and 40 ns
     - the same
   * - uncertainty (setup, hold) and derates (late, early)
     - 0.2 and 0.05 ns, 1.05 and 0.95
     - the same
   * - bound on crossings, resets and unbudgeted ports
     - 6.0 ns
     - 7.0 ns
   * - port budgets
     - ADC 3.2, frame sync 3.9, sub-bands 2.9, AHB 10.0 ns
     - the same
   * - latency to the frame-buffer write
     - 10 cycles (62.5 ns)
     - 10 cycles (71.4 ns)
   * - registers
     - 4,808 (a second copy of each section's first-stage digits)
     - 4,493
   * - outline, keep-out, pins, pin order, SRAM places, supply straps
     - revision A's
     - 1803.06 x 1202.04 um
   * - SRAM clock pins
     - one tree level earlier than the flops around them
     - balanced with the flops

The grade's copy is left out of revisions A and B, whose netlists and
layouts are those of their own release. ``make base-synth-check`` compares revision A's netlist with
``eco/base.sha256`` in CI, ``make base-check`` its whole layout, and
``make eco-check`` revision B's layout with ``eco/revision_b.sha256``.

Closure
-------

The plan started from r11 and subtracted 0.892 ns from every class, which
predicted five failing classes. Synthesis at the new period recovered most of
that, and each change below answers the class that limited the layout before
it. ``runs/r16_grade_160.rst`` records every attempt.

.. list-table:: Setup slack at sign-off, slow corner (ns)
   :header-rows: 1

   * - class
     - r11, revision A at 7.142 ns
     - attempt 0, revision A's RTL at 6.25 ns
     - attempt 3, the grade
   * - section loop
     - +1.030
     - +0.560
     - +0.709
   * - section first stage
     - +0.799
     - +0.104
     - +0.378
   * - transform
     - +0.665
     - +0.222
     - +0.352
   * - SRAM read
     - +0.484
     - +0.134
     - +0.252
   * - frame sync
     - +2.177
     - +1.316
     - +1.418
   * - ADC inputs
     - +2.911
     - +2.035
     - +1.859
   * - reset recovery
     - +2.889
     - +2.418
     - +1.929
   * - sub-band outputs
     - +3.200
     - +2.337
     - +2.293
   * - crossings (bound)
     - +4.402
     - +3.276
     - +3.302
   * - SRAM address and control
     - +4.245
     - +3.469
     - +3.358
   * - AHB inputs, shift-mode bound
     - +2.178
     - +1.134
     - +1.175
   * - reset inputs, shift-mode bound
     - +2.887
     - +1.845
     - +1.510

The changes, in the order they were made:

* The first stage's digits are stored twice (``select_first_high``), so that
  each copy drives half of every Booth row, as the second stage's already
  were. The copy is clocked by ``clk_first``, behind the same gate and reset
  as ``select_first``, so it loads at exactly the same edges. This took the
  first stage from +0.104 to about +0.37 ns.
* Each SRAM's clock pin is moved from its own leaf buffer to the net that
  drives that buffer (``sram_clock_levels_up`` in the layout settings). The
  snapshot read, whose 256x48 SRAM needs 5.56 ns from its clock to its
  output at the slow corner, gained 0.12 ns. From release 1.2 on, with the
  spare flops among the sinks, a pin moves up a second level where that
  net has a free slot under the fanout limit, and the buffer that drives an
  SRAM clock pin is at least ``sg13g2_buf_8``, because the access time grows
  with the clock slew (``runs/r27_spares.rst``).
* The timing repairs after the tree and on the global routes keep 0.2 ns of
  setup, so that no long net is left on a weak driver while its path still
  has some slack.

The register copies and the product move that r11 proposed elsewhere (a
second ``y_feedback`` and ``y``, and the products by 181 in the transform's
first stage) were not needed, because the loop and the transform keep more
than 0.35 ns.

SRAM clocks and hold
--------------------

Only the SRAM clock pins are skewed on purpose. At sign-off the SRAMs are
clocked 1.253 to 1.414 ns after the ``clk`` pin at the slow corner and 0.524
to 0.582 ns at the fast one, against 1.440 to 1.653 ns and 0.600 to 0.688 ns
for the flops. The paths that this moves:

.. list-table::
   :header-rows: 1

   * - path
     - setup at sign-off
     - hold at sign-off
   * - flops to the SRAM address and controls
     - +3.358 (loses the skew)
     - +0.079 (gains it, against +0.068 in r11)
   * - flops to the SRAM write data
     - +4.479
     - +0.078 (against +0.048)
   * - SRAM outputs to their read registers
     - +0.252 (gains the skew)
     - +1.670 (against +1.742)

No SRAM is on a scan chain, so the shift paths do not change. The SRAM hold
repair runs after the move. The earlier clock pin sees the slower edge of
the parent net, which raises the SRAM's access time and hold requirement a
little, and the sign-off's electrical check holds ``A_CLK`` to its own slew
limit.

Scan, resets and crossings
--------------------------

The shift mode is revision A's: both clocks at 40 ns with the same port
budgets. Every ``set_max_delay`` of the functional and shift constraints drops
from 7.0 to 6.0 ns, below one main-clock period, which the crossings' schemes
assume. The reset synchronizers, the crossing list and the ends of the scan
chains are revision A's. The 315 new flops are scan flops on chains 0 to 6,
which hold 641 or 642 flops each, and chain 7 keeps its 316 fabric flops.

Latency and function
--------------------

No register stage is added or removed between the ADC and the frame-buffer
write, so the latency stays 10 cycles at three sections. Every run of
revision A's testbench passes on the grade at ``+period_ns=6.25`` with the same
vectors, and the workload run measures 10 cycles. The latency in time is
62.5 ns, against 71.4 ns in revision A at 140 MHz.

Equivalence
-----------

The sign-off proves the grade's routed netlist equal to the grade's RTL. A
second proof compares the grade with revision A: ``make equiv-base GRADE=160``
merges each copy into the register that it copies, after checking that the
two are the same cell function on the same clock, data and reset nets, and
proves the result equal to revision A's RTL. No change moves logic across a
register, so every register of the grade corresponds to one of revision A.

Sign-off
--------

The whole sign-off of the grade (run r20) printed
``SIGNOFF PASS dmx_top_160: 30 passed; not applicable: frozen, levels, faults,
record``, with setup +0.252 ns and hold +0.048 ns, no DRC violation with the
extra rules, a clean LVS, 100% line and branch coverage, 28 of 30 mutants
and 16 of 20 in control caught, and 0.058% of IR drop. The project's own
checks and the stricter antenna deck passed on the same layout.
