# Ialomita-DMX

Ialomita-DMX is the coarse analysis channelizer of one wideband ADC, built
for IHP SG13G2 at 140 MHz. It takes eight 12-bit samples per clock
(1,120 MS/s), filters seven polyphase branches with cascades of first-order
all-pass sections, forms bins 1 to 3 of an 8-point transform and delivers
three complex sub-bands, each through a ping-pong frame buffer with a
programmable alignment delay. A snapshot unit captures 256 cycles for ground
diagnostics, and an AHB-Lite slave on a separate fabric clock holds the
coefficients and settings. The block has ten SRAMs and about 36,000 cells.

![Routed layout](doc/layout_routed.png)

The routed layout (run r12, the same in both revisions): frame-buffer SRAM
pairs on the east edge with the sub-band pins at their channels, the snapshot
column in the south-west corner, and the keep-out for the chip's monitor as
the dark square, which only Metal4 and above cross.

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

## Targets and results

Revision A's figures come from run r12 on commit b993890 and revision B's
from run r13 on commit 3d73dc0, each a whole run of the sign-off command that
printed SIGNOFF PASS. The release runs r14 and r15 on commit
ace2949 repeated every figure within the record's 2%. The run names point into `runs/`.

| target | specification | revision A | revision B | run |
|---|---|---|---|---|
| main clock | 140 MHz (7.142 ns), slow corner, 0.2 ns uncertainty, 5% derates | setup slack +0.484 ns, section loop +1.03 ns | setup slack +0.484 ns | r11, r12, r13 |
| hold | 50 ps uncertainty, slow and fast | +0.048 ns over both modes and corners | +0.048 ns | r12, r13 |
| clock insertion, `clk` | (no limit) | 1.473 to 1.627 ns slow, 0.621 to 0.672 ns fast | the same tree | r11 |
| clock skew, `clk` | (no limit) | 0.154 ns slow, 0.051 ns fast | the same tree | r11 |
| clock insertion and skew, `fab_clk` | (no limit) | 0.820 to 0.839 ns, skew 0.019 ns slow; 0.349 to 0.363 ns, skew 0.014 ns fast | the same tree | r11 |
| input rate | 8 samples per clock | 8.0 | 8.0 | bench `workload` |
| output rate | 3 sub-band samples per clock | 3.0 | 3.0 | bench `workload` |
| latency, ADC input to frame-buffer write | at most 9 + `SECTIONS` = 12 cycles, equal in both revisions | 10 cycles (2 x `SECTIONS` + 4) | 10 cycles | benches `workload`, r12, r13 |
| sections per branch | 2 to 4, count nearest 32,000 cells | 3 (36,106 cells at synthesis) | 3 (36,221 cells at synthesis) | r01, r12 |
| cells | at most 64,000 (locked limit) | 36,106 at synthesis | 36,221 at synthesis | r12, r13 |
| ECO change | at most 0.5% of instances added or moved, SRAMs and clock tree frozen | | 22 added, 0 moved, 13 removed of 43,569 (limit 217) | r13 |
| starting utilization | 53% | 53.07% at the floorplan, 60% routed | the same | r03, r12 |
| outline | width 1.5 x height, 2,160,000 to 2,170,000 um2 (locked goal) | 1803.06 x 1202.04 um, 2,167,350 um2 | the same | r12, r13 |
| keep-out | 7% of the die, centred 1/3 from west and 1/4 from north, no cells, no Metal1 to Metal3 | 389.76 um square, 7.00%, centre (600.96, 901.53) um, clear | the same | own targets |
| layers | Metal1 to TopMetal1, TopMetal2 left to the chip | signals Metal2 to TopMetal1, supply pins on TopMetal1 | the same | r12, r13 |
| antennas | no ratio over the kit's limit | 0 with the stricter deck (22 gates, worst 422 against 200, without the SRAM diodes) | 0 with the stricter deck | r12 |
| power | (no limit) | 58.3 mW in the workload | 56.3 mW | r12, r13 |
| static IR drop | 3% of 1.2 V per rail | 0.086% on VDD, 0.041% on VSS, fed at an assumed chip TopMetal2 grid ([doc/integration.rst](doc/integration.rst)) | 0.086% on VDD, 0.040% on VSS | r12, r13 |
| coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | r12, r13 |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | 27 of 30, 17 of 20 | r12, r13 |
| equivalence | routed netlist equal to its RTL | equivalent | equivalent (the ECO netlist against the patched RTL) | r12, r13 |

## Status

Both revisions are signed off and released as 1.0 (runs r14 and r15). The
release runs leave out the kit's extra DRC rules, as the sign-off command does
for a release of over 10,000 cells; r12 and r13 ran them on the same layouts
with 0 violations.

Closed: the specification, the reference model of both revisions and its
vectors, the RTL at three sections, revision B as patches of the RTL and the
bench (`eco/`), the two self-checking benches (eleven runs of revision A and
twelve of revision B, all passing), synthesis, the designed floorplan, scan,
both clock trees, routing, fill and the GDS, the revision B change on the
routed base (22 cells added, none moved), equivalence of both routed
netlists with their RTL, the stricter antenna deck, the manifest of the base
and a rebuild that repeats it exactly, the worst paths by class (r11), the
hand-off views of both revisions with committed text views, and the
project's own checks (scan shift through every chain, unknown control
outputs in a four-state simulation, the layout targets with the latency of
both revisions, and the supply feed points). `signoff/pending` lists
nothing.

Known limits, none of them a failed check: the revision B bench accepts
either of two frame starts when a commit falls within 32 samples of one, and
does not run `frame_sync` held high ([tb/README.rst](tb/README.rst)). The
antenna deck reports only gates over a limit, so the worst ratio of a clean
layout is not known. The routed netlists, GDS and SPEF are not committed, and
the sums in `views/*/views.sha256` identify them. The RTL was frozen at
ff30031 and changed once since, at cff40d7, for a bus transfer lost while the
fabric reset was releasing (DR-15 in
[doc/design_review.rst](doc/design_review.rst)).

## Using the repository

| command | does |
|---|---|
| `make ci` | what CI runs (`.ci/run` calls it): model self-test, unit tests, lint, the sign-off function checks with coverage and mutants of both revisions, synthesis, placement, the floorplan check, equivalence of the placed netlist and the early sign-off |
| `make synth` | synthesis at the slow corner into `build/syn` |
| `make pnr-place`, `make pnr-gds` | the layout through placement, or to GDS, into `build/pnr` |
| `make pnr-check`, `make pnr-loop` | the floorplan and scan check, and the section loop's slack |
| `make bench` | every testbench run in Verilator |
| `make equiv NETLIST=...` | proves a netlist equal to the RTL |
| `make eco` | revision B as a change on the routed revision A layout, into `build/eco` |
| `REVISION=B` | with `synth`, `equiv`, `lint`, `bench`, `own-checks` or `signoff`: the same for revision B, from the patched sources in `build/rev_b/src` |
| `make signoff` | rebuilds to GDS, then runs the sign-off command and the own checks (outside CI) |
| `make handoff` | writes the hand-off views of both revisions (GDS, LEF, Liberty and SPEF per corner, netlist, SDC) into `build/handoff/A` and `build/handoff/B` |
| `make paths` | the worst paths by class and the clock insertion on the sign-off's parasitics |
| `make antenna-strict` | the kit's antenna deck in its stricter form on the final GDS (outside CI, about 20 minutes) |
| `make base-repeat` | rebuilds revision A from nothing and compares it with the manifest `eco/base.sha256` |

The sign-off is the installed `signoff` command, configured in
`signoff/dmx_top.toml` for revision A and `signoff/dmx_top_eco.toml` for
revision B, both with the locked limits in `signoff/dmx_top.limits.toml`.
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
  for both revisions
- [flow/README.rst](flow/README.rst): the layout flow and the floorplan's
  derivation, and [flow/eco/README.rst](flow/eco/README.rst): the revision B
  change
- [views/README.rst](views/README.rst): the committed hand-off views
- [tb/README.rst](tb/README.rst): the testbench runs and their limits
- [model/README.rst](model/README.rst): the reference model and the
  coefficient design
- [runs/README.rst](runs/README.rst): the table of runs and their records
