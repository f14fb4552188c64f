# Ialomita-DMX

Ialomita-DMX is the coarse analysis channelizer of one wideband ADC, built
for IHP SG13G2 at 140 MHz. It takes eight 12-bit samples per clock
(1,120 MS/s), filters seven polyphase branches with cascades of first-order
all-pass sections, forms bins 1 to 3 of an 8-point transform and delivers
three complex sub-bands, each through a ping-pong frame buffer with a
programmable alignment delay. A snapshot unit captures 256 cycles for ground
diagnostics, and an AHB-Lite slave on a separate fabric clock holds the
coefficients and settings. The block has ten SRAMs and about 36,000 cells.

![Placed layout](doc/layout_placed.png)

The placed layout (run r03): frame-buffer SRAM pairs on the east edge with
the sub-band pins at their channels, the snapshot column in the south-west
corner, and the keep-out for the chip's monitor as the dark square.

## Targets and results

Figures come from commit 15356a6 (rebuilt byte for byte from a clean clone). The run names point into `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| main clock | 140 MHz (7.142 ns) at the slow corner | placed, ideal clock: worst setup slack +0.64 ns, section loop +0.82 ns | r03 |
| input rate | 8 samples per clock | 8.0 | bench `workload` |
| output rate | 3 sub-band samples per clock | 3.0 | bench `workload` |
| latency, ADC input to frame-buffer write | at most 9 + `SECTIONS` = 12 cycles | 10 cycles (2 x `SECTIONS` + 4) | bench `workload`, `delays`, `snapshot` |
| sections per branch | 2 to 4, count nearest 32,000 cells | 3 (36,108 cells) | r01 |
| cells | at most 64,000 (locked limit) | 36,108 | r01 |
| starting utilization | 53% | 53.07% | r03 |
| outline | width 1.5 x height | 1803.06 x 1202.04 um | r03 |
| keep-out | 7% of the die, centred 1/3 from west and 1/4 from north | 389.76 um square, 7.00%, centre (600.96, 901.53) um | r03 |
| routing layers | Metal1 to TopMetal1 | set in the flow and checked | r03 |
| hold | 50 ps uncertainty, slow and fast | not judged before the clock tree | open |
| static IR drop | 3% of 1.2 V per rail | not measured | open |
| coverage | 90% of lines and branches | 100% and 100% | bench sign-off |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | bench sign-off |

## Status

Closed: the specification, the reference model and its vectors, the full
RTL at three sections, the self-checking testbench (all eleven runs pass),
synthesis, the designed floorplan and the flow through detailed placement
with scan chains stitched, and equivalence of the placed netlist with the
RTL.

Open: the clock trees, routing, extraction, GDS and every sign-off check
that needs them (listed with their figures in `signoff/pending`), the
revision B ECO, and RTL freeze. The design is **not signed off**.

## Using the repository

| command | does |
|---|---|
| `make ci` | what CI runs (`.ci/run` calls it): model self-test, unit tests, lint, the sign-off function checks with mutants, synthesis, placement, the floorplan check, equivalence of the placed netlist and the early sign-off |
| `make synth` | synthesis at the slow corner into `build/syn` |
| `make pnr-place` | floorplan, scan, power grid and placement into `build/pnr` |
| `make pnr-check`, `make pnr-loop` | the floorplan and scan check, and the section loop's slack |
| `make bench` | every testbench run in Verilator |
| `make equiv NETLIST=...` | proves a netlist equal to the RTL |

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
