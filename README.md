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

The routed layout (run r10): frame-buffer SRAM pairs on the east edge with
the sub-band pins at their channels, the snapshot column in the south-west
corner, and the keep-out for the chip's monitor as the dark square, which
only Metal4 and above cross.

## Targets and results

Figures come from commit 7c0b807 (the RTL of commit cff40d7), rebuilt from
its own files by `make synth pnr-gds` and judged by one whole sign-off run
(r10), which printed SIGNOFF PASS. The run names point into `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| main clock | 140 MHz (7.142 ns), slow corner, 0.2 ns uncertainty, 5% derates | sign-off setup slack +0.484 ns, section loop +1.04 ns | r10 |
| hold | 50 ps uncertainty, slow and fast | sign-off hold slack +0.048 ns over both modes and corners | r10 |
| input rate | 8 samples per clock | 8.0 | bench `workload` |
| output rate | 3 sub-band samples per clock | 3.0 | bench `workload` |
| latency, ADC input to frame-buffer write | at most 9 + `SECTIONS` = 12 cycles | 10 cycles (2 x `SECTIONS` + 4) | bench `workload`, `delays`, `snapshot` |
| sections per branch | 2 to 4, count nearest 32,000 cells | 3 (36,106 cells at synthesis) | r01, r10 |
| cells | at most 64,000 (locked limit) | 36,106 at synthesis | r10 |
| starting utilization | 53% | 53.07% at the floorplan, 60% routed | r03, r10 |
| outline | width 1.5 x height | 1803.06 x 1202.04 um | r03 |
| keep-out | 7% of the die, centred 1/3 from west and 1/4 from north, no cells, no Metal1 to Metal3 | 389.76 um square, 7.00%, centre (600.96, 901.53) um, clear of cells and of Metal1 to Metal3 | r03, own targets |
| layers | Metal1 to TopMetal1, TopMetal2 left to the chip | signals Metal2 to TopMetal1, supply pins on TopMetal1 | r10 |
| power | (no limit) | 58.3 mW in the workload | r10 |
| static IR drop | 3% of 1.2 V per rail | 0.086% on VDD, 0.041% on VSS, fed at an assumed chip TopMetal2 grid ([doc/integration.rst](doc/integration.rst)) | r10 |
| coverage | 90% of lines and branches | 100% and 100% | r10 |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | r10 |

## Status

Revision A, the base design, is **signed off**: the whole sign-off run r10
(67 minutes, `signoff run signoff/dmx_top.toml -j 14 --record`) printed
`SIGNOFF PASS dmx_top` with every check passed, DRC with the kit's extra
rules and LVS included, and the own checks passed on the same layout except
the one target that needs revision B.

Closed: the specification, the reference model and its vectors, the RTL at
three sections, the self-checking testbench (all eleven runs pass),
synthesis, the designed floorplan, scan, both clock trees, routing, fill and
the GDS, equivalence of the routed netlist with the RTL, the hand-off views
(`make handoff`), and the project's own checks (scan shift through every
chain, unknown control outputs in a four-state simulation, and the layout
targets). The RTL was frozen at ff30031 and changed once since, at cff40d7,
for a bus transfer lost while the fabric reset was releasing (DR-15 in
[doc/design_review.rst](doc/design_review.rst), run r10).

Open: revision B, the ECO that defers the coefficient load to the next frame
start, with its own sign-off and views. Its rules are in the specification
and its test cases in [tb/README.rst](tb/README.rst). signoff/pending lists
its latency target, the one own-check item that fails until it exists.

## Using the repository

| command | does |
|---|---|
| `make ci` | what CI runs (`.ci/run` calls it): model self-test, unit tests, lint, the sign-off function checks with coverage and mutants, synthesis, placement, the floorplan check, equivalence of the placed netlist and the early sign-off |
| `make synth` | synthesis at the slow corner into `build/syn` |
| `make pnr-place` | floorplan, scan, power grid and placement into `build/pnr` |
| `make pnr-check`, `make pnr-loop` | the floorplan and scan check, and the section loop's slack |
| `make bench` | every testbench run in Verilator |
| `make equiv NETLIST=...` | proves a netlist equal to the RTL |
| `make signoff` | rebuilds to GDS, then runs the sign-off command and the own checks (outside CI) |
| `make handoff` | writes the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) into `build/handoff` |

The sign-off is the installed `signoff` command, configured in
`signoff/dmx_top.toml` with the locked limits in `signoff/dmx_top.limits.toml`.
Only its SIGNOFF PASS signs the design off.

The project needs the `signoff` command, the synthesis, place-and-route,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst)
(with their versions and the step each runs), Verilator, OpenROAD, KLayout,
ImageMagick for the README picture, Python 3 with NumPy, and the IHP SG13G2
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
- [flow/README.rst](flow/README.rst): the layout flow and the floorplan's
  derivation
- [tb/README.rst](tb/README.rst): the testbench runs and their limits
- [model/README.rst](model/README.rst): the reference model and the
  coefficient design
- [runs/README.rst](runs/README.rst): the table of runs and their records
