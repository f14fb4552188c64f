Release notes
=============

Ialomita-DMX is the coarse analysis channelizer of one wideband ADC, built
for IHP SG13G2 at 140 MHz. Revision A is the base design. Revision B
defers the load of the active coefficient bank to the next frame start and
shows a pending bit over the bus, and it is made as a scripted change on
revision A's routed layout. From release 1.1 on, a 160 MHz grade of
revision A's function is delivered as well, and from release 1.4 on, a
compact derivative of revision A and its revision B in a smaller outline.
The repository holds no tags, so each release is named by its commit, and
you can rebuild it from a clean checkout of that commit.

A release is made by ``make signoff`` with ``SIGNOFF_ARGS=--release`` in a
fresh clone with an empty ``build``, one design at a time. For a release of
over 10,000 cells the sign-off command leaves out the kit's extra DRC
rules. Each release therefore also rests on whole runs with ``--record``,
which ran those rules on the same layouts with 0 violations.

Release 1.5, in preparation
---------------------------

Release 1.5 is not made yet, and no commit is named for it. It is the next
RTL change of the base, so all five designs are laid out again and must be
signed off again from one commit.

Changes since release 1.4 so far:

- RTL: a memory built-in self-test (``mbist``) that tests the ten SRAMs
  with March C- over every word, with a solid and a checkerboard
  background, through a select in each SRAM wrapper. It runs 5,126 main
  clock cycles (36.61 us at 140 MHz, 32.04 us at 160 MHz) and is started
  and read over AHB (``MBIST``, ``MBIST_FAIL``, ``MBIST_FIRST``). Every SRAM
  is disabled while ``scan_en`` is high. The AHB slave's gated registers
  load without hold multiplexers (DR-60). Revision A has 37,298 cells at
  synthesis (36,227) and 79 clock gates (58). Latency stays 10 cycles in
  both revisions.
- Tests: the self-test in the bench of both revisions and the grade, fault
  runs of a stuck bit, a coupling and an alias in a frame-buffer and a
  snapshot SRAM, faulty revision B copies that the bench must fail,
  ``frame_sync`` held high, and the unit tests with ``scan_en`` high.
- Layout: the outlines, keep-out, SRAM places and pins of release 1.4
  stay. The flow's extraction takes the technology LEF's cut resistances,
  repairs on routed wires hold slews to 0.88 ns, long nets get stronger
  drivers, and revision A keeps 0.15 ns of setup on the routes (runs r66
  to r79).
- Review: DR-61 to DR-70 of the self-test's plan.

Whole runs so far, each with the own checks passed: r80, revision A,
``SIGNOFF PASS dmx_top: 30 passed``, r81, revision B,
``SIGNOFF PASS dmx_top_eco: 31 passed``, and r82, the grade,
``SIGNOFF PASS dmx_top_160: 30 passed``
(`r66 to r80 <../runs/r66_selftest_bases.rst>`_).

Release 1.4
-----------

Release 1.4 is commit b262556. It adds the compact derivative, revision
A's netlist laid out anew in an outline of 1661.31 x 1107.54 um
(1,839,967 um2, 84.9% of the released one), as the level
``dmx_top_compact``, and revision B made on it as a metal-only change, as
``dmx_top_compact_eco``. Revisions A and B and the grade are unchanged
from release 1.3: their netlists, layouts and views equal the manifests
and sums of 1.3. The release runs were made one at a time from a fresh
clone of b262556 beside the working checkout, with an empty ``build``
(`r61 to r65 <../runs/r61_release_1_4.rst>`_):

===  =================================================================  ===================================================================================
run  command                                                            verdict
===  =================================================================  ===================================================================================
r61  ``make signoff LAYOUT=compact REVISION=B SIGNOFF_ARGS=--release``  ``SIGNOFF PASS dmx_top_compact_eco: 32 passed; not applicable: levels, faults``
r62  ``make signoff LAYOUT=compact SIGNOFF_ARGS=--release``             ``SIGNOFF PASS dmx_top_compact: 31 passed; not applicable: frozen, levels, faults``
r63  ``make signoff REVISION=B SIGNOFF_ARGS=--release``                 ``SIGNOFF PASS dmx_top_eco: 32 passed; not applicable: levels, faults``
r64  ``make signoff SIGNOFF_ARGS=--release``                            ``SIGNOFF PASS dmx_top: 31 passed; not applicable: frozen, levels, faults``
r65  ``make signoff GRADE=160 SIGNOFF_ARGS=--release``                  ``SIGNOFF PASS dmx_top_160: 31 passed; not applicable: frozen, levels, faults``
===  =================================================================  ===================================================================================

The own checks passed on all five layouts (0 of 4 failed). The rebuilt
layouts equal ``eco/base.sha256``, ``eco/revision_b.sha256``,
``eco/compact_base.sha256`` and ``eco/compact_revision_b.sha256``, and the
hand-off sums of all five equal ``views/*/views.sha256``. Every figure lay
within the ``record`` check's 2% of ``runs/signoff.csv``.

The whole runs r59 (compact A) and r60 (compact B) ran with ``--record``
and the extra DRC rules on the design files of 9fde48b, which b262556
keeps, and printed ``SIGNOFF PASS dmx_top_compact: 30 passed`` and
``SIGNOFF PASS dmx_top_compact_eco: 31 passed``
(`r59 and r60 <../runs/r59_signoff_compact.rst>`_). Revisions A and B and
the grade rest on release 1.3's whole runs r45 to r47, since their design
files did not change. The layout attempts r52 to r58 that led to the
compact floorplan are in `r52 to r58 <../runs/r52_compact.rst>`_.

Changes since release 1.3:

- Layout: the compact floorplan (``LAYOUT=compact``,
  ``flow/settings_compact.tcl``), with the snapshot column below the
  keep-out, a 48 um feed channel without rows for the ADC words, snapshot
  channels of 22 and 13 rows, and TopMetal1 straps offset by an eighth of
  their pitch so that no strap stands beside the keep-out's edge.
- Revision B: the change step gives a long new net the nearest free spare
  buffer and routes again, which the compact base needed (one net) and
  revision A's base does not (its revision B is unchanged).
- Review: DR-51 to DR-59 of the compact plan, and DR-60 on the hold
  multiplexers behind the AHB slave's clock gates, to be removed at the
  next RTL change.
- CI: the compact placement, its floorplan check with bad cases,
  equivalence of its placed netlist and its early sign-off, with
  independent steps side by side.
- Documents: the README is short again, and the release history moved
  here.

One item stays open in ``signoff/pending``: the locked die limit of
1,842,000 um2 gives 62.77% starting utilization, not the 53% that the
specification sets for the outline, and the keep-out of 389.76 x 389.34 um
is 8.25% of the die, not about 7%. The compact layout passes every
sign-off check at that utilization.

============= ============ =========== ================ =============================
design        setup slack  hold slack  workload power   utilization, floorplan/routed
============= ============ =========== ================ =============================
revision A    +0.343 ns    +0.044 ns   50.701 mW        53.15% / 60.18%
revision B    +0.340 ns    +0.044 ns   48.738 mW        the same
grade         +0.314 ns    +0.062 ns   57.279 mW        53.89% / 61%
compact A     +0.273 ns    +0.058 ns   50.631 mW        62.77% / 70.93%
compact B     +0.182 ns    +0.058 ns   48.664 mW        the same
============= ============ =========== ================ =============================

Release 1.3
-----------

Release 1.3 is commit cf68c79. Its design files are those of 35038f3, and
the later commits change documents, records and recorded figures only.
The release runs were made from a fresh clone beside the working checkout,
so that the sign-off command finds and compares the lock
(`r49 to r51 <../runs/r49_release_1_3.rst>`_):

===  ==================================================  ================================================================================
run  command                                             verdict
===  ==================================================  ================================================================================
r49  ``make signoff REVISION=B SIGNOFF_ARGS=--release``  ``SIGNOFF PASS dmx_top_eco: 32 passed; not applicable: levels, faults``
r50  ``make signoff SIGNOFF_ARGS=--release``             ``SIGNOFF PASS dmx_top: 31 passed; not applicable: frozen, levels, faults``
r51  ``make signoff GRADE=160 SIGNOFF_ARGS=--release``   ``SIGNOFF PASS dmx_top_160: 31 passed; not applicable: frozen, levels, faults``
===  ==================================================  ================================================================================

The own checks passed on all three layouts (0 of 4 failed). The rebuilt
layouts equal ``eco/base.sha256``, ``eco/revision_b.sha256`` and
``views/*/views.sha256``, and ``signoff/pending`` lists no row.

The whole runs r45 (revision A), r46 (revision B) and r47 (the grade) ran
with ``--record`` and the extra DRC rules on the design files of 35038f3
and printed ``SIGNOFF PASS dmx_top: 30 passed``, ``SIGNOFF PASS
dmx_top_eco: 31 passed`` and ``SIGNOFF PASS dmx_top_160: 30 passed``
(`r45 to r47 <../runs/r45_signoff_1_3.rst>`_). The power attempts r39 to
r44 that led to the release layouts are described in
`r39 to r44 <../runs/r39_power_recovery.rst>`_.

Two runs did not count. A first try of r45 failed its crossing check and
was stopped, because the entry for the shadow bank still named
``u_ahb_regs.g_shadow``, which matches none of the new registers
(``u_ahb_regs.g_shadow[N].words``). Commit 35038f3 renamed the entry and
changed nothing else. The release run r48 of revision B, from a fresh clone
of 7054207, printed ``SIGNOFF PASS dmx_top_eco: 31 passed; not applicable:
lock, levels, faults``. That clone lay outside the folder where the lock is
kept, so the lock check was not applicable and r48 is not a release run.

Changes since release 1.2:

- RTL: 16 new clock gates on registers that hold. They gate the snapshot
  unit's staging and read registers and its four SRAMs, the read path of
  each frame buffer while its sub-band is disabled, and the AHB slave's
  shadow bank (one gate per branch), held settings, address record and
  read data. Revision A has 58 clock gates (42 in release 1.2). Nothing
  that the ports or registers show changes, and the latency stays at 10
  cycles.
- Tests: a unit test for each gated unit runs it beside release 1.2's unit
  in CI and is seen to fail on ten wrong enables.
- Layout: clock leaves take up to eight sinks, and after the clock tree
  the cells on paths with more than 0.3 ns of setup slack are downsized
  for power. The clock tree is about 0.37 ns later at the slow corner.
- Masks: revision A's base layers change because the gates are new cells,
  so release 1.3 needs a new full mask set. Revision B is again a
  metal-only change on that base (29 spare gates and one spare flop
  connected, 16 cells tied off, 73 nets routed again).
- Sign-off: the crossing entry of the shadow bank names the new registers.

Revision A's setup slack fell from +0.739 to +0.343 ns. The power recovery
and the later clock tree spent it, and no target was relaxed. The workload
power limits of this release are 52.8 mW for revisions A and B and 59.8 mW
for the grade.

========== ============ =========== ================ ==================
design     setup slack  hold slack  workload power   cells at synthesis
========== ============ =========== ================ ==================
revision A +0.343 ns    +0.044 ns   50.701 mW        36,227
revision B +0.340 ns    +0.044 ns   48.738 mW        36,248
grade      +0.314 ns    +0.062 ns   57.279 mW        36,508
========== ============ =========== ================ ==================

Release 1.2
-----------

Release 1.2 is commit 776f066. Revision B ran first, so that the fix below
is seen to work from an empty ``build``
(`r34 to r38 <../runs/r34_release_1_2.rst>`_):

===  ==================================================  ================================================================================
run  command                                             verdict
===  ==================================================  ================================================================================
r36  ``make signoff REVISION=B SIGNOFF_ARGS=--release``  ``SIGNOFF PASS dmx_top_eco: 32 passed; not applicable: levels, faults``
r37  ``make signoff SIGNOFF_ARGS=--release``             ``SIGNOFF PASS dmx_top: 31 passed; not applicable: frozen, levels, faults``
r38  ``make signoff GRADE=160 SIGNOFF_ARGS=--release``   ``SIGNOFF PASS dmx_top_160: 31 passed; not applicable: frozen, levels, faults``
===  ==================================================  ================================================================================

The own checks passed on all three layouts, the rebuilt layouts equal the
committed manifests, and nothing is open. The whole runs r31 to r33 ran
with ``--record`` from a clean checkout of ac66903 and printed ``SIGNOFF
PASS dmx_top: 30 passed``, ``SIGNOFF PASS dmx_top_eco: 31 passed`` and
``SIGNOFF PASS dmx_top_160: 30 passed``
(`r31 to r33 <../runs/r31_signoff_spares.rst>`_). The spare step and the
layout attempts r27 to r30 are described in
`r27 to r30 <../runs/r27_spares.rst>`_.

The release was first made from 2671796. The grade's run r34 passed with
``SIGNOFF PASS dmx_top_160: 31 passed; not applicable: frozen, levels,
faults``. Revision B's run r35 stopped after 40 seconds with ``No rule to
make target 'build/syn/dmx_top.synth.v'``, because a make with
``REVISION=B`` had a rule for revision B's netlist only, and revision B's
layout starts from revision A's routed base. The sign-off command did not
run. Revision A's run from 2671796 was stopped, since that commit could no
longer be the release. Commit 776f066 lets revision B's make synthesize
revision A, and it changes no design file, constraint, layout script or
sign-off input.

Changes since release 1.1:

- RTL: none.
- Tests: the bench's commit run measures at five fabric-clock phases and
  catches the two busy-flag faults that release 1.1 left open.
  The grade's control mutants rose from 16 to 18 of 20.
- Layout: revision A and the grade carry 900 spare cells in 45 fixed, tied
  clusters of 20 cells. Every buffer that an SRAM output drives is at least
  ``sg13g2_buf_4``, and hold is repaired to a margin of 0.065 ns. In the
  grade the SRAM clock drivers are at least ``sg13g2_buf_8``, and an SRAM
  clock pin moves up a second tree level where the net has a free slot.
- Masks: revision B is a metal-only change on revision A's layout, with no
  cell added, moved, resized or removed. A respin to revision B changes
  Metal1 to Metal5, TopMetal1, Via1 to Via4 and TopVia1, and no base layer.
- Sign-off: revision B's configuration keeps the base layers frozen, with
  goals of 0 cells added and moved.

========== ============ =========== ================ ==================
design     setup slack  hold slack  workload power   cells at synthesis
========== ============ =========== ================ ==================
revision A +0.739 ns    +0.051 ns   58.734 mW        36,106
revision B +0.739 ns    +0.051 ns   56.740 mW        36,221
grade      +0.247 ns    +0.054 ns   66.448 mW        36,435
========== ============ =========== ================ ==================

Release 1.1
-----------

Release 1.1 is commit 43f611e. It adds the 160 MHz grade and keeps both
revisions exactly as released in 1.0
(`r21 to r26 <../runs/r21_release_1_1.rst>`_):

===  ==================================================  ================================================================================
run  command                                             verdict
===  ==================================================  ================================================================================
r24  ``make signoff GRADE=160 SIGNOFF_ARGS=--release``   ``SIGNOFF PASS dmx_top_160: 31 passed; not applicable: frozen, levels, faults``
r25  ``make signoff REVISION=B SIGNOFF_ARGS=--release``  ``SIGNOFF PASS dmx_top_eco: 32 passed; not applicable: levels, faults``
r26  ``make signoff SIGNOFF_ARGS=--release``             ``SIGNOFF PASS dmx_top: 31 passed; not applicable: frozen, levels, faults``
===  ==================================================  ================================================================================

The own checks passed on all three layouts. The grade's whole run r20, made
with ``make signoff GRADE=160 SIGNOFF_ARGS=--record`` at a721923, printed
``SIGNOFF PASS dmx_top_160: 30 passed; not applicable: frozen, levels,
faults, record`` (`r16 to r20 <../runs/r16_grade_160.rst>`_, which also
gives the grade's four layout attempts r16 to r19). Revisions A and B rest
on the whole runs r12 and r13 of release 1.0.

The release was first made from 76a7d94 (r21 to r23), and all three runs
passed with the same verdicts. The CI of 76a7d94 then failed its unit
tests, because the section's unit bench lists its own RTL files and that
list lacked the new package ``rtl/dmx_grade.sv``. Commit 43f611e adds the
package to the list and runs the bench on the grade's package as well. It
changes no design file, constraint, layout script or sign-off input, and
the three release runs were made again from it.

One item was open at this release, the bench change ``tb:commit_busy_phase``
in ``signoff/pending``. At 6.25 ns the commit run's one measured commit
hides two busy-flag faults that it catches at 7.142 ns. Release 1.2 closes
it.

Changes since release 1.0:

- RTL: the grade adds a second copy of each section's first-stage digits,
  chosen by the package parameter ``dmx_grade::FAST``. Revisions A and B
  leave it out, and revision A's synthesized netlist is unchanged.
- Tests: the section's unit bench also runs on the grade's package.
- Layout: the grade is laid out anew in revision A's outline with the same
  pins, keep-out and supply straps (``GRADE=160``, built into
  ``build/g160``). Each SRAM clock pin hangs one tree level up, and setup
  is repaired to a 0.2 ns margin after the clock tree and on the global
  routes.
- Masks: revisions A and B are unchanged from release 1.0.
- Sign-off: the grade has its own configuration
  (``signoff/dmx_top_160.toml``) with constraints at 6.25 ns and 6.0 ns
  bounds, and its netlist is also proved against revision A's RTL with the
  digit copies merged.

Revisions A and B keep the figures of release 1.0.

========== ============ =========== ================ ==================
design     setup slack  hold slack  workload power   cells at synthesis
========== ============ =========== ================ ==================
grade      +0.252 ns    +0.048 ns   65.725 mW        36,435
========== ============ =========== ================ ==================

Release 1.0
-----------

Release 1.0 is commit ace2949. A fresh clone was built from nothing by
``make synth pnr-gds eco handoff`` and brought to ace2949, which changed
only ``runs/signoff.csv``. Both revisions were then signed off in it with
``SIGNOFF_JOBS=12`` (`r14 and r15 <../runs/r14_release_1_0.rst>`_):

===  ==================================================  ================================================================================
run  command                                             verdict
===  ==================================================  ================================================================================
r14  ``make signoff REVISION=B SIGNOFF_ARGS=--release``  ``SIGNOFF PASS dmx_top_eco: 32 passed; not applicable: levels, faults``
r15  ``make signoff SIGNOFF_ARGS=--release``             ``SIGNOFF PASS dmx_top: 31 passed; not applicable: frozen, levels, faults``
===  ==================================================  ================================================================================

The own checks passed on both layouts, and nothing was open. The whole runs
behind the release are r12 for revision A, at b993890, with ``SIGNOFF PASS
dmx_top: 29 passed; not applicable: frozen, rebuilt, levels, faults,
record`` (`r12 <../runs/r12_base_closure.rst>`_), and r13 for revision B,
at 3d73dc0, with ``SIGNOFF PASS dmx_top_eco: 31 passed; not applicable:
levels, faults, record`` (`r13 <../runs/r13_revision_b.rst>`_).

Revision A was closed with the locked outline goal (1803.06 x 1202.04 um,
2,167,350 um2), the stricter antenna deck (0 gates over a limit) and the
manifest ``eco/base.sha256``, which ``make base-repeat`` repeats exactly.
The first rebuild differed in 1,064 bytes of the GDS, the dates of its
library and cells, so the GDS is written without dates since c7adb6b.
Revision B is an ECO script on the routed revision A database. It added 22
cells, moved none and removed 13, and the new pending flop sits on an
existing ``clk`` leaf in place of the removed ``coef_load`` flop in scan
chain 3. Both revisions measure a latency of 10 cycles.

========== ============ =========== ================ ==================
design     setup slack  hold slack  workload power   cells at synthesis
========== ============ =========== ================ ==================
revision A +0.484 ns    +0.048 ns   58.337 mW        36,106
revision B +0.484 ns    +0.048 ns   56.341 mW        36,221
========== ============ =========== ================ ==================
