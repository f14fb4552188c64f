# Ialomita-DMX

Ialomita-DMX is the coarse analysis channelizer of one wideband ADC, built
for IHP SG13G2 at 140 MHz. It takes eight 12-bit samples per clock
(1,120 MS/s), filters seven polyphase branches with cascades of first-order
all-pass sections, forms bins 1 to 3 of an 8-point transform and delivers
three complex sub-bands, each through a ping-pong frame buffer. A snapshot
unit captures 256 cycles for diagnostics, and an AHB-Lite slave on its own
fabric clock holds the coefficients and settings. A memory built-in
self-test, started and read over AHB, tests the ten SRAMs with March C- at
the main clock. The block has about 37,300 cells, clock gates on the
registers that hold, and 1 to 2% of spare cells, so that a revision can be
made by changing metal and via masks alone.

It comes as five hard blocks from the same sources:

- revision A (`dmx_top`), the base design;
- revision B (`dmx_top_eco`), which defers the load of the active
  coefficient bank to the next frame start, made as a metal-only change on
  revision A's layout (`REVISION=B`, [doc/spares.rst](doc/spares.rst));
- the 160 MHz grade (`dmx_top_160`) of revision A's function in the same
  outline (`GRADE=160`, [doc/grade_160.rst](doc/grade_160.rst));
- the compact derivative (`dmx_top_compact`), revision A's netlist laid
  out anew in an outline 15% smaller, and its revision B
  (`dmx_top_compact_eco`), a metal-only change on it (`LAYOUT=compact`).

![Compact layout](doc/layout_compact.png)

The compact derivative's routed layout (run r88): the keep-out for the chip's monitor as the dark square, the
frame-buffer SRAM pairs on the east edge, the snapshot SRAMs and the ADC
capture below the keep-out in the west. Revision A's and the grade's
layouts of the same run are in [doc/layout_routed.png](doc/layout_routed.png)
and [doc/layout_routed_160.png](doc/layout_routed_160.png).

## Targets

The figures are those of the release 1.5 layouts with the memory self-test
(design files of commit 581eb88, runs r79 to r82, [runs/](runs/README.rst)):
the whole sign-off runs r80, r81 and r82 for revisions A and B and the
grade, and sign-off's slack and electrical checks of run r79 for the
compact pair, whose whole runs are still to be made. The loop and the self-test paths come from `make paths`.
Release 1.4's figures are in [doc/release_notes.rst](doc/release_notes.rst).

| target | specification | revision A | revision B | 160 MHz grade | compact A and B |
|---|---|---|---|---|---|
| main clock, setup slack | 7.142 ns (6.25 ns for the grade), slow corner, 0.2 ns uncertainty | +0.128 ns, section loop +0.163 ns | +0.128 ns | +0.268 ns, loop +0.428 ns | A +0.538 ns, loop +0.636 ns; B +0.307 ns |
| hold slack | 50 ps uncertainty, slow and fast | +0.062 ns | +0.062 ns | +0.054 ns | A +0.068 ns; B +0.068 ns |
| self-test paths, worst | | setup +1.197 ns, hold +0.078 ns | the same | +0.675 ns, +0.086 ns | A +1.327 ns, +0.087 ns |
| workload power | at most 52.8 mW (59.8 mW for the grade), typical corner | 51.342 mW | 49.365 mW | 58.018 mW | not yet measured |
| throughput, latency | 8 samples in, 3 out per clock; 10 cycles | 8, 3, 10 cycles | 8, 3, 10 | 8, 3, 10 | 8, 3, 10 in both |
| cells | at most 64,000 | 37,298 at synthesis | 37,163 at synthesis | 37,587 | revision A's netlist |
| outline | width 1.5 x height; 2,160,000 to 2,170,000 um2, compact at most 1,842,000 um2 | 1803.06 x 1202.04 um, 2,167,350 um2 | the same | the same | 1661.31 x 1107.54 um, 1,839,967 um2 |
| utilization | 53% at the floorplan | 54.09%, 61.87% routed (see Open) | the same | 54.87%, 62.15% routed | 63.88%, 72.05% routed (see Open) |
| keep-out | 389.76 um square, centred 1/3 from west and 1/4 from north; no cells, no Metal1 to Metal3 | 7.00% of the die, clear | the same | the same | 8.25% of the die, clear |
| static IR drop | 3% of 1.2 V per rail | 0.086% VDD, 0.038% VSS | 0.085%, 0.037% | 0.063%, 0.038% | not yet measured |
| antennas | no ratio over the kit's limit, stricter deck too | 0 | 0 | 0 | 0 in both |
| spare cells | 1 to 2% of the instances, each type in reach | 900, 1.91% | 30 used | 900, 1.96% | 880, 1.95%; 32 used by B |
| revision B change | metal-only: 0 cells added, moved, resized or removed | | 0, 0, 0, 0 | | 0, 0, 0, 0 |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants caught | 100%, 100%; 28 of 30, 18 of 20 | 100%, 100%; 27 of 30, 18 of 20 | 100%, 100%; 28 of 30, 18 of 20 | |

## Status

**Release 1.4** is commit b262556 and stays the released version, signed
off in all five designs ([doc/release_notes.rst](doc/release_notes.rst)).

**Release 1.5** is in preparation. It adds the memory self-test of the ten
SRAMs (specification section "Memory self-test", registers `MBIST`,
`MBIST_FAIL` and `MBIST_FIRST`) and removes the hold multiplexers of the
AHB slave's gated registers (DR-60: 0 of 284 flops keep one, against 273).
Done so far: the specification, interface and review (DR-61 to DR-70); the
RTL; the benches of both revisions and the grade with the self-test,
fault runs, faulty revision B copies, `frame_sync` held high and unit tests
with `scan_en` high; synthesis; new bases of revision A, the grade and the
compact derivative and revision B on both bases (0 cells added, moved,
resized or removed); the hand-off views and manifests of all five, with
rebuilds from nothing that repeat those of revision A, the compact
derivative and revision B on each; the stricter antenna deck on all five
layouts (0 gates over a limit); whole runs r80 of revision A
(`SIGNOFF PASS dmx_top: 30 passed`), r81 of revision B
(`SIGNOFF PASS dmx_top_eco: 31 passed`) and r82 of the grade
(`SIGNOFF PASS dmx_top_160: 30 passed`), with the own checks passed.

Open:

- The whole `--record` runs of the compact pair, and the release runs of
  all five from one commit. Until then revisions A and B and the grade of
  release 1.5 are signed off by whole runs that are not yet a release, and
  the compact pair is not signed off.
- `signoff/pending` lists two own rows. The locked die areas keep the
  outlines of release 1.4, so the self-test's cells raise the starting
  utilization to 54.09% (revisions A and B) and 54.87% (grade), and the
  compact outline's to 63.88%, against the 53% that the specification sets.
  The compact keep-out is also 8.25% of its die, not about 7%.
- The self-test's power while it runs (about 75 mW, DR-61) is an estimate
  from the SRAMs' Liberty figures, and no run measures it.

Known limits, none of them a failed check: the self-test's backgrounds do
not detect a coupling between two bits of equal parity in one word (DR-69).
The fault runs of the self-test are an extra bench, which the sign-off does
not count at a release; there the control mutants caught by the design's
own bench alone fall to 16 of 20 (bar 14). The antenna deck reports only
gates over a limit, so the worst ratio of a clean layout is not known. The
sign-off's power is an average over each bench's run, so revision B reads
lower than revision A for the same work
([doc/integration.rst](doc/integration.rst)).

## Building

| command | does |
|---|---|
| `make ci` | what CI runs (`.ci/run` calls it): model self-test, unit tests, lint, the sign-off's function checks of both revisions and the grade, synthesis against its sum, the placements of revision A and the compact derivative with their floorplan checks, equivalence of the placed netlists and their early sign-off |
| `make signoff` | rebuilds revision A to GDS, runs the sign-off command and the own checks |
| `REVISION=B`, `GRADE=160`, `LAYOUT=compact` | with `signoff`, `pnr-*`, `eco`, `handoff`, `paths` and the checks: the same for revision B, the grade or the compact derivative |
| `make pnr-place`, `make pnr-gds` | the layout through placement, or to GDS |
| `make eco`, `make eco-masks` | revision B as a metal-only change, and the masks that it changes |
| `make handoff` | the hand-off views (GDS, LEF, Liberty and SPEF per corner, netlist, SDC) |
| `make paths` | the worst paths by class and the clock insertion on the sign-off's parasitics |
| `make paths-groute`, `make congestion-map` | an attempt judged at global route: setup classes on the estimated parasitics, and a map of the congested gcells |
| `make antenna-strict` | the kit's antenna deck in its stricter form on the final GDS |
| `make base-repeat`, `make base-check`, `make eco-check` | rebuilds and compares a layout with its manifest in `eco/` |

The sign-off is the installed `signoff` command, configured in
`signoff/*.toml` with the locked limits in `signoff/*.limits.toml`. Only
its SIGNOFF PASS signs a design off. The project also needs the synthesis,
place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst) (with their versions and the step
each runs), Verilator, OpenROAD, KLayout, ImageMagick, `patch`, Python 3
with NumPy, and the IHP SG13G2 PDK under `$PDK_ROOT` with the OpenROAD
flow platform under `$FLOW_HOME`. `build/` holds every result and is
rebuilt by make from committed files.

## Documents

- [doc/release_notes.rst](doc/release_notes.rst): releases 1.0 to 1.4,
  their commits and the runs that made them
- [doc/specification.rst](doc/specification.rst) and
  [doc/interface.rst](doc/interface.rst): the design, ports and registers
- [doc/integration.rst](doc/integration.rst): what a chip integrator needs,
  for all five blocks
- [doc/design_review.rst](doc/design_review.rst): the review findings and
  what covers each
- [doc/spares.rst](doc/spares.rst), [doc/grade_160.rst](doc/grade_160.rst)
  and [doc/power_plan.rst](doc/power_plan.rst): the spare cells, the grade
  and the clock gating
- [flow/README.rst](flow/README.rst): the layout flow and the floorplans
- [views/README.rst](views/README.rst): the committed hand-off views
- [tb/README.rst](tb/README.rst), [model/README.rst](model/README.rst) and
  [runs/README.rst](runs/README.rst): the benches, the reference model and
  the runs
