# Ialomita-DMX

Ialomita-DMX is the coarse analysis channelizer of one wideband ADC, built
for IHP SG13G2 at 140 MHz. It takes eight 12-bit samples per clock
(1,120 MS/s), filters seven polyphase branches with cascades of first-order
all-pass sections, forms bins 1 to 3 of an 8-point transform and delivers
three complex sub-bands, each through a ping-pong frame buffer. A snapshot
unit captures 256 cycles for diagnostics, and an AHB-Lite slave on its own
fabric clock holds the coefficients and settings. The block has ten SRAMs,
about 36,000 cells, clock gates on the registers that hold, and 1 to 2% of
spare cells, so that a revision can be made by changing metal and via masks
alone.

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

The compact derivative's routed layout (run r57, signed off as r59): the
keep-out for the chip's monitor as the dark square, the frame-buffer SRAM
pairs on the east edge, the snapshot SRAMs and the ADC capture below the
keep-out in the west. Revision A's layout is in
[doc/layout_routed.png](doc/layout_routed.png).

## Targets

Figures of revisions A and B and the grade are those of release 1.3 (whole
sign-off runs r45 to r47, commit 35038f3, and `make paths` on r42 and r44).
Figures of the compact derivative are from the whole sign-off runs r59
(revision A) and r60 (revision B) with `--record`, on the design files of
commit 9fde48b, and from `make paths LAYOUT=compact` on r59. Run names
point into [runs/](runs/README.rst).

| target | specification | revision A | revision B | 160 MHz grade | compact A and B |
|---|---|---|---|---|---|
| main clock, setup slack | 7.142 ns (6.25 ns for the grade), slow corner, 0.2 ns uncertainty | +0.343 ns, section loop +0.544 ns | +0.340 ns | +0.314 ns, loop +0.554 ns | A +0.273 ns, loop +0.683 ns; B +0.182 ns (shift mode), +0.271 ns functional |
| hold slack | 50 ps uncertainty, slow and fast | +0.044 ns | +0.044 ns | +0.062 ns | A +0.058 ns; B +0.058 ns |
| workload power | at most 52.8 mW (59.8 mW for the grade), typical corner | 50.701 mW | 48.738 mW | 57.279 mW | A 50.631 mW; B 48.664 mW |
| throughput, latency | 8 samples in, 3 out per clock; 10 cycles | 8, 3, 10 cycles | 8, 3, 10 | 8, 3, 10 | 8, 3, 10 in both |
| cells | at most 64,000 | 36,227 at synthesis | 36,248 | 36,508 | revision A's netlist, 36,227 |
| outline | width 1.5 x height; 2,160,000 to 2,170,000 um2, compact at most 1,842,000 um2 | 1803.06 x 1202.04 um, 2,167,350 um2 | the same | the same | 1661.31 x 1107.54 um, 1,839,967 um2 (84.9%) |
| utilization | 53% at the floorplan | 53.15%, 60.18% routed | the same | 53.89%, 61% routed | 62.77%, 70.93% routed (see Open) |
| keep-out | 389.76 um square, centred 1/3 from west and 1/4 from north; no cells, no Metal1 to Metal3 | 7.00% of the die, clear | the same | the same | 389.76 x 389.34 um, 8.25% of the die, clear |
| static IR drop | 3% of 1.2 V per rail | 0.092% VDD, 0.052% VSS | the same | 0.074%, 0.038% | A 0.059%, 0.046%; B the same |
| antennas | no ratio over the kit's limit, stricter deck too | 0 | 0 | 0 | 0 in both |
| spare cells | 1 to 2% of the instances, each type in reach | 900, 2.01% | 30 used | 900 | 880, 1.98%; 31 used by B |
| revision B change | metal-only: 0 cells added, moved, resized or removed | | 0, 0, 0, 0 | | 0, 0, 0, 0 |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants caught | 100%, 97.8%; 28 of 30, 18 of 20 | 100%, 97.8% | 100%, 97.9% | 100%, 97.8%; 28 of 30, 18 of 20 |

## Status

**Release 1.4** is commit b262556. From a fresh clone of that commit,
`make signoff ... SIGNOFF_ARGS=--release` printed SIGNOFF PASS for all
five designs, one at a time (runs r61 to r65,
[runs/r61_release_1_4.rst](runs/r61_release_1_4.rst)):

```
SIGNOFF PASS dmx_top_compact_eco: 32 passed; not applicable: levels, faults
SIGNOFF PASS dmx_top_compact: 31 passed; not applicable: frozen, levels, faults
SIGNOFF PASS dmx_top_eco: 32 passed; not applicable: levels, faults
SIGNOFF PASS dmx_top: 31 passed; not applicable: frozen, levels, faults
SIGNOFF PASS dmx_top_160: 31 passed; not applicable: frozen, levels, faults
```

with the own checks passed on all five layouts and every rebuilt layout
equal to its manifest in `eco/` and its hand-off sums. The compact
derivative rests on the whole runs r59 and r60 with `--record` and the
kit's extra DRC rules (`SIGNOFF PASS dmx_top_compact: 30 passed`, `SIGNOFF
PASS dmx_top_compact_eco: 31 passed`,
[runs/r59_signoff_compact.rst](runs/r59_signoff_compact.rst)), and
revisions A and B and the grade, unchanged, on release 1.3's whole runs
r45 to r47. Releases 1.0 to 1.3 are commits ace2949, 43f611e, 776f066 and
cf68c79; [doc/release_notes.rst](doc/release_notes.rst) gives each
release's runs.

Closed: the specification, reference model, RTL and benches of both
revisions and the grade; synthesis; the layouts of revision A, the grade
and the compact derivative with their spares, scan chains and clock trees;
revision B as a metal-only change on revision A's layout and on the
compact layout (0 cells added, moved, resized or removed in both);
equivalence of every routed netlist with its RTL; the stricter antenna deck
on all five layouts; the manifests in `eco/` and rebuilds that repeat
them; the hand-off views of all five, with committed text views; the
compact floorplan's plan and its review (DR-51 to DR-59); the project's own
checks (scan shift, unknown control outputs, layout targets, supply feed
points).

Open:

- `signoff/pending` lists one row, `dmx_top_compact*:spec:outline`. The
  locked die area of at most 1,842,000 um2 gives a starting utilization of
  62.77%, not the 53% that the specification sets for the outline, and the
  monitor's keep-out is 8.25% of the die, not about 7%. The compact layout
  meets every sign-off check at that utilization; the gap is between the
  locked limit and the specification.
- DR-60 in [doc/design_review.rst](doc/design_review.rst): 273 of the 284
  flops behind the AHB slave's clock gates keep a hold multiplexer that
  serves no function, to be removed at the next RTL change, which also
  makes the four unreachable `else` branches go (branch coverage 97.8%).

Known limits, none of them a failed check: the revision B bench accepts
either of two frame starts when a commit falls within 32 samples of one,
and does not run `frame_sync` held high ([tb/README.rst](tb/README.rst)).
The antenna deck reports only gates over a limit, so the worst ratio of a
clean layout is not known. The unit tests of the clock gates run in two
states, with `scan_en` low. The sign-off's power is an average over each
bench's run, so revision B reads lower than revision A for the same work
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
