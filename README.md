# Ialomita-DMX

Ialomita-DMX is the coarse analysis channelizer of one wideband ADC, built
for IHP SG13G2 at 140 MHz. It takes eight 12-bit samples per clock
(1,120 MS/s), filters seven polyphase branches with cascades of first-order
all-pass sections, forms bins 1 to 3 of an 8-point transform and delivers
three complex sub-bands, each through a ping-pong frame buffer. A snapshot
unit captures 256 cycles for diagnostics, and an AHB-Lite slave on its own
fabric clock holds the coefficients and settings. A memory built-in
self-test, started and read over AHB, tests the ten SRAMs with March C- at
the main clock. The block has about 37,200 cells, clock gates on the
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

The figures are those of the layouts of run r88 (RTL of commit 0b5b94f,
the compact revision B with the ECO of commit 8d23b85), from the whole
sign-off runs r89 to r92 and r94 ([runs/](runs/README.rst)). Coverage and
mutants come from sign-off's function checks with the testbench of commit
97ad816 (runs r97 and r98, the same figures as r94 to r96). The loop and
the self-test paths come from `make paths` on r88, revision A's IR drop from sign-off's `ir` check on
the same layout, and the antennas of the stricter deck from
`make antenna-strict` on each final GDS. Release 1.4's figures are in
[doc/release_notes.rst](doc/release_notes.rst).

| target | specification | revision A | revision B | 160 MHz grade | compact A and B |
|---|---|---|---|---|---|
| main clock, setup slack | 7.142 ns (6.25 ns for the grade), slow corner, 0.2 ns uncertainty | +0.566 ns, section loop +0.642 ns | +0.201 ns in shift mode, +0.573 ns functional | +0.281 ns, loop +0.371 ns | A +0.411 ns, loop +0.463 ns; B +0.268 ns in shift mode, +0.411 ns functional |
| hold slack | 50 ps uncertainty, slow and fast | +0.068 ns | +0.068 ns | +0.058 ns | A +0.059 ns; B +0.059 ns |
| self-test paths, worst | | setup +0.605 ns, hold +0.094 ns | the same | +0.650 ns, +0.081 ns | A +0.713 ns, +0.090 ns |
| workload power | at most 52.8 mW (59.8 mW for the grade), typical corner | 51.403 mW | 49.430 mW | 57.855 mW | A 50.985 mW; B 49.020 mW |
| throughput, latency | 8 samples in, 3 out per clock; 10 cycles | 8, 3, 10 cycles | 8, 3, 10 | 8, 3, 10 | 8, 3, 10 in both |
| cells | at most 64,000 | 37,176 at synthesis | 37,317 at synthesis | 37,779 | revision A's netlist |
| outline | width 1.5 x height; 2,160,000 to 2,170,000 um2, compact at most 1,842,000 um2 | 1803.06 x 1202.04 um, 2,167,350 um2 | the same | the same | 1661.31 x 1107.54 um, 1,839,967 um2 |
| utilization | 53% at the floorplan | 54.12%, 61.34% routed (see Open) | the same | 54.98%, 62.60% routed | 63.92%, 72.42% routed (see Open) |
| keep-out | 389.76 um square, centred 1/3 from west and 1/4 from north; no cells, no Metal1 to Metal3 | 7.00% of the die, clear | the same | the same | 8.25% of the die, clear |
| static IR drop | 3% of 1.2 V per rail | 0.059% VDD, 0.035% VSS | 0.056%, 0.034% | 0.069%, 0.042% | A 0.069%, 0.087%; B 0.068%, 0.086% |
| antennas | no ratio over the kit's limit, stricter deck too | 0 | 0 | 0 | 0 in both |
| spare cells | 1 to 2% of the instances, each type in reach | 900, 1.97% | 46 gates, the flop and 3 buffers used | 900, 1.92% | 880, 1.91%; B uses 46 gates, the flop and 2 buffers |
| revision B change | metal-only: 0 cells added, moved, resized or removed | | 0, 0, 0, 0 | | 0, 0, 0, 0 |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants caught | 100%, 100%; 28 of 30, 18 of 20 | 100%, 100%; 27 of 30, 18 of 20 | 100%, 100%; 28 of 30, 18 of 20 | A 99.4%, 99.2%; 28 of 30, 16 of 20; B 99.4%, 99.2%; 27 of 30, 16 of 20 |

## Status

**Release 1.4** is commit b262556 and stays the released version, signed
off in all five designs ([doc/release_notes.rst](doc/release_notes.rst)).

**Release 1.5** adds the memory self-test of the ten SRAMs (specification
section "Memory self-test", registers `MBIST`, `MBIST_FAIL` and
`MBIST_FIRST`) and removes the hold multiplexers of the AHB slave's gated
registers (DR-60). It also mends the crossings of the main reset: a read
that meets a main reset ends with an error response or its own answer,
never zero; a request taken just after a short main reset ends once and
the same way in both domains, because the main domain waits for the
fabric to show back an epoch bit that it turns after each reset;
`MAIN_RESET` stays set after a main reset that dropped a handshake until
`STATUS` is read; `hreadyout` is high from the assertion of `fab_rst_n`;
and `CAPTURE_BUSY` and `CAPTURE_DONE` change one `clk` edge apart. The
testbench gained a test for each (`read_reset`, `short_reset`,
`pending_reset` in revision B, `capture_flags` with a late-synchronizer
model, and a four-state power-up test, [tb/README.rst](tb/README.rst)).

Done: the RTL and the testbenches; one new layout of each of the five
designs (r88), with revision B on both new bases as a metal-only change
(0 cells added, moved, resized or removed); their hand-off views and
manifests, which rebuilds from nothing on another machine equal; and the
whole `--record` runs r89 (`SIGNOFF PASS dmx_top: 30 passed`), r90
(`SIGNOFF PASS dmx_top_eco: 31 passed`), r91
(`SIGNOFF PASS dmx_top_160: 30 passed`), r92
(`SIGNOFF PASS dmx_top_compact: 30 passed`) and r94
(`SIGNOFF PASS dmx_top_compact_eco: 31 passed`), each with the own checks
passed. Runs r89 to r92 used the testbench before the new
tests, so sign-off's function checks ran again with the final one (r95
and r96, all passed), and again when the testbench took the self-test's
start at the third or fourth `clk` edge (r97 and r98, all passed, the same
figures).

Open:

- The release runs of all five from one commit, and the release notes of
  1.5. Until then release 1.5 is signed off by whole runs that are not a
  release.
- `signoff/pending` lists two own rows. The locked die areas keep the
  outlines of release 1.4, so the self-test's cells and the mended
  crossings raise the starting utilization to 54.12% (revisions A and B)
  and 54.98% (grade), and the compact outline's to 63.92%, against the 53%
  that the specification sets. The compact keep-out is also 8.25% of its
  die, not about 7%.
- The self-test's power while it runs (about 75 mW, DR-61) is an estimate
  from the SRAMs' Liberty figures, and no run measures it.

Known limits, none of them a failed check: the self-test's backgrounds do
not detect a coupling between two bits of equal parity in one word (DR-69).
The fault runs of the self-test are an extra bench, which the sign-off does
not count at a release; there the control mutants caught by the design's
own bench alone are 16 of 20 (bar 14), and the compact configuration, which
has no fault runs, catches 16 of 20. Mutant 100 (the command copy of the
settings handshake loaded at any edge) can't be seen at the ports, and
mutant 104 changes `hrdata` only with an error response, where it is not
defined. The testbench runs no self-test start written while `MAIN_RESET`
is only kept, with no read of `STATUS` since the main reset, and its
scoreboard does not tell a newly enabled sub-band's clean count that starts
with the write at A + 2, as the specification gives, from one that starts
at A + 1, because a settings change may land at any edge of its window
([tb/README.rst](tb/README.rst)). The antenna deck reports only gates over
a limit, so the worst ratio of a clean layout is not known. The sign-off's
power is an average over each bench's run, so revision B reads lower than
revision A for the same work ([doc/integration.rst](doc/integration.rst)).

## Building

| command | does |
|---|---|
| `make ci` | what CI runs (`.ci/run` calls it): model self-test, unit tests, the self-test's fault runs, the four-state power-up test, the capture flags with late synchronizers, lint, the sign-off's function checks of both revisions and the grade, revision B's bench on faulty copies, synthesis against its sum, the placements of revision A and the compact derivative with their floorplan checks, equivalence of the placed netlists and their early sign-off |
| `make signoff` | rebuilds revision A to GDS, runs the sign-off command and the own checks |
| `REVISION=B`, `GRADE=160`, `LAYOUT=compact` | with `signoff`, `pnr-*`, `eco`, `handoff`, `paths` and the checks: the same for revision B, the grade or the compact derivative |
| `make power-up` | the four-state power-up test of the bus port (`hreadyout` high from the assertion of `fab_rst_n`) |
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
