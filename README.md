# Ialomita-DMX

Ialomita-DMX is the coarse analysis channelizer of one wideband ADC, built
for IHP SG13G2 at 140 MHz. It takes eight 12-bit samples per clock
(1,120 MS/s), filters seven polyphase branches with cascades of first-order
all-pass sections, forms bins 1 to 3 of an 8-point transform and delivers
three complex sub-bands, each through a ping-pong frame buffer with a
programmable alignment delay. A snapshot unit captures 256 cycles for ground
diagnostics, and an AHB-Lite slave on a separate fabric clock holds the
coefficients and settings. The block has ten SRAMs and about 36,000 cells.
A 160 MHz speed grade of the same block (1,280 MS/s) fits the same chip slot.

![Routed layout](doc/layout_routed.png)

The routed layout (run r12, the same in both revisions): frame-buffer SRAM
pairs on the east edge with the sub-band pins at their channels, the snapshot
column in the south-west corner, and the keep-out for the chip's monitor as
the dark square, which only Metal4 and above cross. The 160 MHz grade's
layout (run r19, [doc/layout_routed_160.png](doc/layout_routed_160.png)) has
the same floorplan.

**Release 1.1** is commit 43f611e. It adds the 160 MHz grade and keeps both
revisions exactly as released in 1.0. From a clean checkout of that commit,
`make signoff GRADE=160 SIGNOFF_ARGS=--release` printed
`SIGNOFF PASS dmx_top_160` (run r24),
`make signoff REVISION=B SIGNOFF_ARGS=--release` printed
`SIGNOFF PASS dmx_top_eco` (run r25) and `make signoff SIGNOFF_ARGS=--release`
printed `SIGNOFF PASS dmx_top` (run r26), with the own checks passed on all
three layouts. A first making of the release from 76a7d94 (runs r21 to r23)
passed too, but the CI of that commit failed its unit tests, which 43f611e
mended. One item stays open, listed below.

**Release 1.0** is commit ace2949. Both revisions are signed off: from a
clean checkout of that commit, `make signoff REVISION=B SIGNOFF_ARGS=--release`
printed `SIGNOFF PASS dmx_top_eco` (run r14) and
`make signoff SIGNOFF_ARGS=--release` printed `SIGNOFF PASS dmx_top`
(run r15), with the own checks passed on both layouts and nothing open.

The block comes in two revisions built from the same sources. Revision A is
the base design. Revision B defers the load of the active coefficient bank to
the next frame start and shows a pending bit over the bus. It is made as a
scripted change on revision A's routed layout (`make eco`), from the RTL and
bench patches in `eco/`, chosen by `REVISION=B`.

The 160 MHz grade is revision A's function with `clk` at 6.25 ns, laid out
anew in revision A's outline with the same pins, keep-out and supply straps
(`GRADE=160`, [doc/grade_160.rst](doc/grade_160.rst)). Its only RTL
difference, a second copy of each section's first-stage digits, is chosen by
the package parameter `dmx_grade::FAST`, so revisions A and B build exactly
the netlists and layouts of release 1.0.

## Targets and results

Revision A's figures come from run r12 on commit b993890 and revision B's
from run r13 on commit 3d73dc0, each a whole run of the sign-off command that
printed SIGNOFF PASS. The release runs r14 and r15 on commit ace2949, and r24 to r26
on commit 43f611e, repeated every figure within the record's 2%. The grade's figures come from runs r19
(`make paths GRADE=160`) and r20 (the whole sign-off, `--record`) on commit
a721923. The run names point into `runs/`.

| target | specification | revision A | revision B | 160 MHz grade | run |
|---|---|---|---|---|---|
| main clock | 140 MHz (7.142 ns), 160 MHz (6.25 ns) for the grade; slow corner, 0.2 ns uncertainty, 5% derates | setup slack +0.484 ns, section loop +1.03 ns | setup slack +0.484 ns | setup slack +0.252 ns, section loop +0.709 ns | r11, r12, r13, r19, r20 |
| hold | 50 ps uncertainty, slow and fast | +0.048 ns over both modes and corners | +0.048 ns | +0.048 ns | r12, r13, r20 |
| clock insertion, `clk` | (no limit) | 1.473 to 1.627 ns slow, 0.621 to 0.672 ns fast | the same tree | 1.253 to 1.653 ns slow, 0.524 to 0.688 ns fast, SRAMs first | r11, r19 |
| clock skew, `clk` | (no limit) | 0.154 ns slow, 0.051 ns fast | the same tree | 0.400 ns slow, 0.164 ns fast (flops alone 0.212 and 0.089 ns) | r11, r19 |
| clock insertion and skew, `fab_clk` | (no limit) | 0.820 to 0.839 ns, skew 0.019 ns slow; 0.349 to 0.363 ns, skew 0.014 ns fast | the same tree | 0.764 to 0.789 ns, skew 0.025 ns slow; 0.329 to 0.340 ns, skew 0.011 ns fast | r11, r19 |
| input rate | 8 samples per clock | 8.0 | 8.0 | 8.0 | bench `workload` |
| output rate | 3 sub-band samples per clock | 3.0 | 3.0 | 3.0 | bench `workload` |
| latency, ADC input to frame-buffer write | at most 9 + `SECTIONS` = 12 cycles, equal in both revisions; exactly 10 for the grade (locked goal) | 10 cycles (2 x `SECTIONS` + 4) | 10 cycles | 10 cycles (62.5 ns) | benches `workload`, r12, r13, r20 |
| sections per branch | 2 to 4, count nearest 32,000 cells | 3 (36,106 cells at synthesis) | 3 (36,221 cells at synthesis) | 3 (36,435 cells at synthesis) | r01, r12, r20 |
| cells | at most 64,000 (locked limit) | 36,106 at synthesis | 36,221 at synthesis | 36,435 at synthesis, 4,808 registers | r12, r13, r20 |
| ECO change | at most 0.5% of instances added or moved, SRAMs and clock tree frozen | | 22 added, 0 moved, 13 removed of 43,569 (limit 217) | | r13 |
| starting utilization | 53% | 53.07% at the floorplan, 60% routed | the same | 53.81% in revision A's 312 rows, 60.56% routed | r03, r12, r19 |
| outline | width 1.5 x height, 2,160,000 to 2,170,000 um2 (locked goal) | 1803.06 x 1202.04 um, 2,167,350 um2 | the same | the same | r12, r13, r20 |
| keep-out | 7% of the die, centred 1/3 from west and 1/4 from north, no cells, no Metal1 to Metal3 | 389.76 um square, 7.00%, centre (600.96, 901.53) um, clear | the same | the same, clear | own targets |
| layers | Metal1 to TopMetal1, TopMetal2 left to the chip | signals Metal2 to TopMetal1, supply pins on TopMetal1 | the same | the same | r12, r13, r20 |
| antennas | no ratio over the kit's limit | 0 with the stricter deck (22 gates, worst 422 against 200, without the SRAM diodes) | 0 with the stricter deck | 0 with the stricter deck | r12, r19 |
| power | (no limit) | 58.3 mW in the workload | 56.3 mW (a testbench run 5.6% longer, with 2% more energy) | 65.7 mW | r12, r13, r20 |
| static IR drop | 3% of 1.2 V per rail | 0.086% on VDD, 0.041% on VSS, fed at an assumed chip TopMetal2 grid ([doc/integration.rst](doc/integration.rst)) | 0.086% on VDD, 0.040% on VSS | 0.058% on VDD, 0.045% on VSS | r12, r13, r20 |
| coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | 100% and 100% | r12, r13, r20 |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | 27 of 30, 17 of 20 | 28 of 30, 16 of 20 | r12, r13, r20 |
| equivalence | routed netlist equal to its RTL | equivalent | equivalent (the ECO netlist against the patched RTL) | equivalent, and equivalent to revision A's RTL with the digit copies merged | r12, r13, r20 |

## Status

Both revisions are signed off and released as 1.0 (runs r14 and r15). The
160 MHz grade is signed off by the whole run r20 (`SIGNOFF PASS dmx_top_160: 30 passed; not applicable: frozen, levels, faults, record`), with the own
checks passed on its layout. All three are released as 1.1 (runs r24 to
r26). The release runs leave out the kit's extra DRC rules, as the
sign-off command does for a release of over 10,000 cells; r12, r13 and r20
ran them on the same layouts with 0 violations.

Closed: the specification, the reference model of both revisions and its
vectors, the RTL at three sections, revision B as patches of the RTL and the
bench (`eco/`), the two self-checking benches (eleven runs of revision A and
twelve of revision B, all passing, and revision A's eleven at 6.25 ns on the
grade), synthesis, the designed floorplan, scan, both clock trees, routing,
fill and the GDS, the revision B change on the routed base (22 cells added,
none moved), the 160 MHz grade in revision A's outline (r16 to r19),
equivalence of every routed netlist with its RTL and of the grade with
revision A's RTL, the stricter antenna deck, the manifests of revision A and
revision B with a rebuild that repeats both exactly, the worst paths by class
(r11 for revision A, r19 for the grade), the workload power by group of all
three, the hand-off views of all three with committed text views, and the
project's own checks (scan shift through every chain, unknown control
outputs in a four-state simulation, the layout targets with the latency, and
the supply feed points). `signoff/pending` lists one open item, below.

Open: the bench is locked for the grade, and at 6.25 ns its one measured
commit hides two faults of `coef_ctrl`'s busy flag that a port can show (the
mutant survivors 90 and 105 of r20; the same run catches them at 7.142 ns).
The better test waits for the lock to lift, and `signoff/pending` lists it
([tb/README.rst](tb/README.rst)).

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
[doc/design_review.rst](doc/design_review.rst)), and at 670be7f, for the
grade's digit copy, which revisions A and B do not build.

## Using the repository

| command | does |
|---|---|
| `make ci` | what CI runs (`.ci/run` calls it): model self-test, unit tests, lint, the sign-off function checks with coverage and mutants of both revisions and the grade, synthesis with its sum against the base, placement, the floorplan check, equivalence of the placed netlist and the early sign-off |
| `make synth` | synthesis at the slow corner into `build/syn` |
| `make pnr-place`, `make pnr-gds` | the layout through placement, or to GDS, into `build/pnr` |
| `make pnr-check`, `make pnr-loop` | the floorplan and scan check, and the section loop's slack |
| `make bench` | every testbench run in Verilator |
| `make equiv NETLIST=...` | proves a netlist equal to the RTL |
| `make eco` | revision B as a change on the routed revision A layout, into `build/eco` |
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
- [flow/README.rst](flow/README.rst): the layout flow and the floorplan's
  derivation, and [flow/eco/README.rst](flow/eco/README.rst): the revision B
  change
- [views/README.rst](views/README.rst): the committed hand-off views
- [tb/README.rst](tb/README.rst): the testbench runs and their limits
- [model/README.rst](model/README.rst): the reference model and the
  coefficient design
- [runs/README.rst](runs/README.rst): the table of runs and their records
