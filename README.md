# Ialomita-DMX

Ialomita-DMX is the coarse analysis channelizer of one wideband ADC, built
for IHP SG13G2 at 140 MHz. It takes eight 12-bit samples per clock
(1,120 MS/s), filters seven polyphase branches with cascades of first-order
all-pass sections, forms bins 1 to 3 of an 8-point transform and delivers
three complex sub-bands, each through a ping-pong frame buffer with a
programmable alignment delay. A snapshot unit captures 256 cycles for ground
diagnostics, and an AHB-Lite slave on a separate fabric clock holds the
coefficients and settings. The block has ten SRAMs and about 36,000 cells,
and its layout carries 900 spare cells, so that its second revision can be
made by changing the metal and via masks alone. Registers that hold for
long stretches sit behind clock gates, so the block burns about 14% less
than release 1.2 in the same workload. A 160 MHz speed grade of the same
block (1,280 MS/s) fits the same chip slot.

![Routed layout](doc/layout_routed.png)

The routed layout of release 1.3 (run r42, the same cells in both revisions): frame-buffer
SRAM pairs on the east edge with the sub-band pins at their channels, the
snapshot column in the south-west corner, and the keep-out for the chip's
monitor as the dark square, which only Metal4 and above cross. The 160 MHz
grade's layout (run r44, [doc/layout_routed_160.png](doc/layout_routed_160.png))
has the same floorplan.

**Release 1.3** is commit cf68c79. From a clean checkout of that commit,
`make signoff REVISION=B SIGNOFF_ARGS=--release` printed
`SIGNOFF PASS dmx_top_eco` (run r49), `make signoff SIGNOFF_ARGS=--release`
printed `SIGNOFF PASS dmx_top` (run r50) and
`make signoff GRADE=160 SIGNOFF_ARGS=--release` printed
`SIGNOFF PASS dmx_top_160` (run r51), with the own checks passed on all
three layouts, and the rebuilt layouts equal to the committed manifests
([runs/r49_release_1_3.rst](runs/r49_release_1_3.rst)). The whole runs
with `--record` and the kit's extra DRC rules (r45 to r47, on the same
design files of commit 35038f3) passed on the same layouts. Release 1.3 gates the clocks
of the registers that hold, which takes the workload power from 58.7 to
50.7 mW in revision A, from 56.7 to 48.7 mW in revision B and from 66.4 to
57.3 mW in the grade, within the limits of 52.8 and 59.8 mW. It changes
nothing that the ports or registers show, and the latency stays at 10
cycles. Revision A's base layers change, so release 1.3 needs a new full
mask set, and revision B is again a metal-only change on the new base.
[doc/power_plan.rst](doc/power_plan.rst) gives the plan, and
[runs/r39_power_recovery.rst](runs/r39_power_recovery.rst) the attempts.
What changed since release 1.2:

- RTL: 16 new clock gates, on the snapshot unit's staging and read
  registers and its four SRAMs, on the read path of each frame buffer while
  its sub-band is disabled, and on the AHB slave's shadow bank (one per
  branch), held settings, address record and read data. The specification's
  "Clock gating" lists each enable.
- Tests: a unit test for each gated unit that runs it beside release 1.2's
  and is seen to fail on ten wrong enables (in CI).
- Layout: clock leaves of up to eight sinks, and cells on paths with more
  than 0.3 ns of setup slack downsized for power after the clock tree.
  Revision A's setup slack is +0.343 ns (+0.739 in 1.2), and the clock tree
  is about 0.37 ns later.
- Masks: every layer of revision A, because the gates are new cells.
  Revision B changes Metal1 to TopMetal1 and their vias on that base, as
  before.
- Sign-off: the crossing entry of the shadow bank names the new registers.

**Release 1.2** is commit 776f066. From a clean checkout of that commit,
`make signoff REVISION=B SIGNOFF_ARGS=--release` printed
`SIGNOFF PASS dmx_top_eco` (run r36), `make signoff SIGNOFF_ARGS=--release`
printed `SIGNOFF PASS dmx_top` (run r37) and
`make signoff GRADE=160 SIGNOFF_ARGS=--release` printed
`SIGNOFF PASS dmx_top_160` (run r38), with the own checks passed on all
three layouts. Since release 1.1, revision A and the grade carry 900 spare
cells, revision B is a metal-only change on revision A's layout that adds,
moves, resizes and removes no cell, and the commit test of the bench
catches the two busy-flag faults that 1.1 left open. The whole runs with
`--record` and the kit's extra DRC rules (r31 to r33, from commit ac66903)
passed on the same layouts. A first making of the release from 2671796
(runs r34 and r35) stopped at revision B, whose make could not yet build
revision A's base from a clean checkout. 776f066 mended that.

**Release 1.1** is commit 43f611e. It adds the 160 MHz grade and keeps both
revisions exactly as released in 1.0. From a clean checkout of that commit,
`make signoff GRADE=160 SIGNOFF_ARGS=--release` printed
`SIGNOFF PASS dmx_top_160` (run r24),
`make signoff REVISION=B SIGNOFF_ARGS=--release` printed
`SIGNOFF PASS dmx_top_eco` (run r25) and `make signoff SIGNOFF_ARGS=--release`
printed `SIGNOFF PASS dmx_top` (run r26), with the own checks passed on all
three layouts. A first making of the release from 76a7d94 (runs r21 to r23)
passed too, but the CI of that commit failed its unit tests, which 43f611e
mended. Its one open item, a bench test of the grade, is closed since.

**Release 1.0** is commit ace2949. Both revisions are signed off: from a
clean checkout of that commit, `make signoff REVISION=B SIGNOFF_ARGS=--release`
printed `SIGNOFF PASS dmx_top_eco` (run r14) and
`make signoff SIGNOFF_ARGS=--release` printed `SIGNOFF PASS dmx_top`
(run r15), with the own checks passed on both layouts and nothing open.

The block comes in two revisions built from the same sources. Revision A is
the base design. Revision B defers the load of the active coefficient bank to
the next frame start and shows a pending bit over the bus. It is made as a
scripted, metal-only change on revision A's routed layout (`make eco`), from
the RTL and bench patches in `eco/`, chosen by `REVISION=B`: it connects
spare cells that revision A carries ([doc/spares.rst](doc/spares.rst)), so
a chip whose base layers were made for revision A becomes revision B with
new metal and via masks alone.

The 160 MHz grade is revision A's function with `clk` at 6.25 ns, laid out
anew in revision A's outline with the same pins, keep-out and supply straps
(`GRADE=160`, [doc/grade_160.rst](doc/grade_160.rst)). Its only RTL
difference, a second copy of each section's first-stage digits, is chosen by
the package parameter `dmx_grade::FAST`, which revisions A and B leave out.

## Targets and results

The figures of release 1.3 come from the whole sign-off runs with
`--record` on the design files of commit 35038f3: r45 (revision A), r46 (revision B) and r47
(the grade), each of which printed SIGNOFF PASS, and from `make paths` on
the same layouts (r42 for revision A, r44 for the grade). Release 1.2's
figures stand beside them where they moved, from r31 to r33 and `make
paths` on r28 and r30. The release runs r49 to r51 from commit cf68c79
printed the same power, cells and slack to the digits recorded. The run names point into `runs/`.

| target | specification | revision A | revision B | 160 MHz grade | run |
|---|---|---|---|---|---|
| main clock | 140 MHz (7.142 ns), 160 MHz (6.25 ns) for the grade; slow corner, 0.2 ns uncertainty, 5% derates | setup slack +0.343 ns (+0.739 in 1.2), section loop +0.544 ns | setup slack +0.340 ns (+0.739 in 1.2) | setup slack +0.314 ns (+0.247 in 1.2), section loop +0.554 ns | r42, r44, r45 to r47 |
| hold | 50 ps uncertainty, slow and fast | +0.044 ns over both modes and corners (+0.051 in 1.2) | +0.044 ns | +0.062 ns (+0.054 in 1.2) | r45 to r47 |
| workload power | at most 52.8 mW, 59.8 mW for the grade (locked limits of release 1.3), typical corner | 50.701 mW, 1,122.9 nJ (58.734 mW in 1.2) | 48.738 mW, 1,140.0 nJ (56.740 mW in 1.2; a testbench run 5.6% longer) | 57.279 mW, 1,126.2 nJ (66.448 mW in 1.2) | r39 to r47 |
| clock insertion, `clk` | (no limit) | 1.668 to 1.931 ns slow, 0.700 to 0.790 ns fast | the same tree | 1.203 to 1.723 ns slow, 0.509 to 0.723 ns fast, SRAMs first | r42, r44 |
| clock skew, `clk` | (no limit) | 0.264 ns slow, 0.090 ns fast (flops alone 0.226 and 0.082) | the same tree | 0.520 ns slow, 0.214 ns fast (flops alone 0.256 and 0.104) | r42, r44 |
| clock insertion and skew, `fab_clk` | (no limit) | 1.018 to 1.071 ns, skew 0.053 ns slow; 0.428 to 0.452 ns, skew 0.024 ns fast | the same tree | 0.993 to 1.021 ns, skew 0.028 ns slow; 0.425 to 0.443 ns, skew 0.018 ns fast | r42, r44 |
| input rate | 8 samples per clock | 8.0 | 8.0 | 8.0 | bench `workload` |
| output rate | 3 sub-band samples per clock | 3.0 | 3.0 | 3.0 | bench `workload` |
| latency, ADC input to frame-buffer write | at most 9 + `SECTIONS` = 12 cycles, equal in both revisions; exactly 10 for the grade (locked goal) | 10 cycles (2 x `SECTIONS` + 4) | 10 cycles | 10 cycles (62.5 ns) | benches `workload`, r45 to r47 |
| sections per branch | 2 to 4, count nearest 32,000 cells | 3 (36,227 cells at synthesis) | 3 (36,248 cells at synthesis) | 3 (36,508 cells at synthesis) | r01, r45 to r47 |
| cells | at most 64,000 (locked limit) | 36,227 at synthesis, 44,768 placed without fill, 58 clock gates (42 before) | 36,248 at synthesis | 36,508 at synthesis, 4,808 registers | r45 to r47 |
| spare cells | revision B buildable from spares in reach, twice its need of each type; a typical fix in each control unit; 1 to 2% of the instances | 900 in 45 clusters (2.01% of the instances, 1.66% of the cell area); nearest spare of each type at most 193 to 204 um from any row; 0.263 mW of the workload power (the spare flops' clock pins) | 30 of them used | 900 in 45 clusters | r42, r45 |
| ECO change | metal-only on revision A's base layers: no cell added, moved, resized or removed (goals of 0) | | 0 added, 0 moved, 0 resized, 0 removed; 29 spare gates and 1 spare flop connected, 16 cells tied off, 73 nets rerouted; new metal and via masks only | | r46 |
| starting utilization | 53% | 53.15% at the floorplan, 60.18% routed with the spares (53.07% and 60.09% in 1.2) | the same | 53.89% at the floorplan in revision A's 312 rows, 61% routed | r42, r44 |
| outline | width 1.5 x height, 2,160,000 to 2,170,000 um2 (locked goal) | 1803.06 x 1202.04 um, 2,167,350 um2 | the same | the same | r45 to r47 |
| keep-out | 7% of the die, centred 1/3 from west and 1/4 from north, no cells, no Metal1 to Metal3 | 389.76 um square, 7.00%, centre (600.96, 901.53) um, clear | the same | the same, clear | own targets |
| layers | Metal1 to TopMetal1, TopMetal2 left to the chip | signals Metal2 to TopMetal1, supply pins on TopMetal1 | the same | the same | r45 to r47 |
| antennas | no ratio over the kit's limit | 0 with the stricter deck | 0 with the stricter deck, no new diode | 0 with the stricter deck | r42, r44, r46 |
| static IR drop | 3% of 1.2 V per rail | 0.092% on VDD, 0.052% on VSS, fed at an assumed chip TopMetal2 grid ([doc/integration.rst](doc/integration.rst)) | 0.092% on VDD, 0.052% on VSS | 0.074% on VDD, 0.038% on VSS | r45 to r47 |
| coverage | 90% of lines and branches | 100% and 97.8% (four branches of the AHB slave that the new gates make unreachable) | 100% and 97.8% | 100% and 97.9% | r45 to r47 |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 (one mutant in a new gate enable, caught) | 27 of 30, 17 of 20 (as in 1.2) | 28 of 30, 18 of 20 | r45 to r47 |
| equivalence | routed netlist equal to its RTL | equivalent | equivalent (the changed layout against the patched RTL, in the sign-off and in `make equiv REVISION=B`) | equivalent, and equivalent to revision A's RTL with the digit copies merged | r45 to r47 |

## Status

Release 1.3 (commit cf68c79, release runs r49 to r51, all SIGNOFF PASS)
gates the clocks of the registers that hold and is signed off
by the whole runs r45 to r47 on the design files of commit 35038f3
(`SIGNOFF PASS dmx_top: 30 passed`, `SIGNOFF PASS dmx_top_eco: 31 passed`,
`SIGNOFF PASS dmx_top_160: 30 passed`), each with the kit's extra DRC rules and with the own checks passed on its layout.
Its workload power is 50.7 mW in revision A, 48.7 mW in revision B and
57.3 mW in the grade, within the limits of 52.8 and 59.8 mW. Release 1.2
is commit 776f066, release 1.1 commit 43f611e and release 1.0 commit
ace2949, each buildable from its own commit (the repository holds no
tags).

Closed: the specification, the reference model of both revisions and its
vectors, the RTL at three sections with its clock gates, revision B as
patches of the RTL and the bench (`eco/`), the two self-checking benches
(eleven runs of revision A and twelve of revision B, all passing, and
revision A's eleven at 6.25 ns on the grade), the commit test at five
fabric-clock phases, the unit tests of the new clock gates against release
1.2's units, each seen to fail on ten wrong enables, the power plan and its
review (DR-43 to DR-50), synthesis, the designed floorplan, the spare cells,
scan, both clock trees, routing, fill and the GDS, revision B as a
metal-only change on the new base (no cell added, moved, resized or
removed), the 160 MHz grade in revision A's outline, equivalence of every
routed netlist with its RTL and of the grade with revision A's RTL, the
stricter antenna deck on all three layouts, the manifests of revision A and
revision B with a rebuild that repeats revision A exactly (`make
base-repeat`) and revision B made again on that rebuild to the same sums
(`make eco-check`), the worst
paths by class against release 1.2, the workload power by group and by unit
against release 1.2, the hand-off views of all three with committed text
views, and the project's own checks (scan shift through every chain,
unknown control outputs in a four-state simulation, the layout targets with
the latency, and the supply feed points). `signoff/pending` lists nothing.

Open: nothing. Release 1.3 is commit cf68c79, made by the release runs
r49 to r51 from a clean checkout of that commit. An earlier release run of
revision B from a clone outside the folder where the lock is kept (r48)
passed with the lock check not applicable and does not count.

Known limits, none of them a failed check: the revision B bench accepts
either of two frame starts when a commit falls within 32 samples of one, and
does not run `frame_sync` held high ([tb/README.rst](tb/README.rst)). The
antenna deck reports only gates over a limit, so the worst ratio of a clean
layout is not known. The sign-off's power is an average over each bench's
workload run, so revision B reads lower than revision A for the same work
([doc/integration.rst](doc/integration.rst)). The routed netlists, GDS and
SPEF are not committed, and the sums in `views/*/views.sha256` identify them.
The RTL was frozen at ff30031 and changed since at cff40d7, for a bus
transfer lost while the fabric reset was releasing (DR-15 in
[doc/design_review.rst](doc/design_review.rst)), at 670be7f, for the
grade's digit copy, which revisions A and B do not build, and at 37914ec,
for the clock gates of release 1.3, after which it is frozen again. The
setup slack of revision A fell from +0.739 to +0.343 ns, because the power
recovery downsizes cells on paths that keep more than 0.3 ns, and the new
gates made the clock tree about 0.37 ns later
([runs/r45_signoff_1_3.rst](runs/r45_signoff_1_3.rst)). The unit tests of
the gates run in two states, with `scan_en` low. Branch coverage is 97.8%
(97.9% in the grade) against the limit of 90%, because four `else`
branches of the AHB slave sit in processes that their new gates clock only
when the branch's condition holds, so no bench can reach them
([runs/r45_signoff_1_3.rst](runs/r45_signoff_1_3.rst)).

Known limits of the spares: the fewest spares within 200 um of a control
unit's registers are two clusters' worth, two of each complex type, at
frame-buffer control 2 and at frame timing, so a late fix there must map
onto that mix ([doc/spares.rst](doc/spares.rst)). A fix that uses the spare clock gate
changes the clock tree, whose clock input is tied in the base. The revision
B bench's new commit checks (the five phases and the refused shadow write)
have not been seen to fail on a faulty revision B, whose busy flag has no
fault that a port shows ([tb/README.rst](tb/README.rst)).

## Using the repository

| command | does |
|---|---|
| `make ci` | what CI runs (`.ci/run` calls it): model self-test, unit tests and their runs on wrong clock-gate enables, lint, the sign-off function checks with coverage and mutants of both revisions and the grade, synthesis with its sum against the base, placement, the floorplan check, equivalence of the placed netlist and the early sign-off |
| `make synth` | synthesis at the slow corner into `build/syn` |
| `make pnr-place`, `make pnr-gds` | the layout through placement, or to GDS, into `build/pnr` |
| `make pnr-check`, `make pnr-loop` | the floorplan and scan check, and the section loop's slack |
| `make bench` | every testbench run in Verilator |
| `make equiv NETLIST=...` | proves a netlist equal to the RTL |
| `make eco` | revision B as a metal-only change on the routed revision A layout, into `build/eco` |
| `make eco-masks` | the layers of revision B's GDS that differ from revision A's, the masks of a respin |
| `make spare-report` | the spare cells of the routed layout: count, share, distance to each type and supply near each control unit |
| `REVISION=B` | with `synth`, `equiv`, `lint`, `bench`, `own-checks` or `signoff`: the same for revision B, from the patched sources in `build/rev_b/src` |
| `GRADE=160` | with `synth`, `pnr-*`, `equiv`, `lint`, `bench`, `handoff`, `paths`, `own-checks` or `signoff`: the same for the 160 MHz grade, into `build/g160` |
| `make equiv-base GRADE=160` | proves the grade's netlist against revision A's RTL, with the digit copies merged |
| `make signoff` | rebuilds to GDS, then runs the sign-off command and the own checks (outside CI) |
| `make handoff` | writes the hand-off views of both revisions (GDS, LEF, Liberty and SPEF per corner, netlist, SDC) into `build/handoff/A` and `build/handoff/B` |
| `make paths` | the worst paths by class and the clock insertion on the sign-off's parasitics |
| `make antenna-strict` | the kit's antenna deck in its stricter form on the final GDS (outside CI, about 20 minutes) |
| `make base-repeat` | rebuilds revision A from nothing and compares it with the manifest `eco/base.sha256` |
| `make base-synth-check`, `make base-check`, `make eco-check` | compares revision A's netlist (in CI), revision A's whole layout, or revision B's layout with its manifest in `eco/` |
| `make paths-quick` | the setup classes of a layout on the router's own parasitics, to compare attempts |

The sign-off is the installed `signoff` command, configured in
`signoff/dmx_top.toml` for revision A and `signoff/dmx_top_eco.toml` for
revision B, both with the locked limits in `signoff/dmx_top.limits.toml`, and
in `signoff/dmx_top_160.toml` for the grade, with the locked limits in
`signoff/dmx_top_160.limits.toml`.
Only its SIGNOFF PASS signs the design off.

The project needs the `signoff` command, the synthesis, place-and-route,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst)
(with their versions and the step each runs), Verilator, OpenROAD, KLayout,
ImageMagick for the README picture, `patch`, Python 3 with NumPy, and the IHP SG13G2
PDK under `$PDK_ROOT` with the OpenROAD flow platform under `$FLOW_HOME`.
`build/` holds every result and is rebuilt by make from committed files; a
stage is redone when the content of its inputs changes.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, arithmetic,
  timing and reset behaviour
- [doc/interface.rst](doc/interface.rst): ports, registers and the outcome
  where requests meet
- [doc/design_review.rst](doc/design_review.rst): the review findings and
  what covers each
- [doc/integration.rst](doc/integration.rst): what a chip integrator needs,
  for both revisions and the grade
- [doc/grade_160.rst](doc/grade_160.rst): the 160 MHz grade, what differs and
  how it was closed
- [doc/spares.rst](doc/spares.rst): the spare cells and revision B as a
  metal-only change
- [flow/README.rst](flow/README.rst): the layout flow and the floorplan's
  derivation, and [flow/eco/README.rst](flow/eco/README.rst): the revision B
  change
- [views/README.rst](views/README.rst): the committed hand-off views
- [tb/README.rst](tb/README.rst): the testbench runs and their limits
- [model/README.rst](model/README.rst): the reference model and the
  coefficient design
- [runs/README.rst](runs/README.rst): the table of runs and their records
