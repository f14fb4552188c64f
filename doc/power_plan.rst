Power recovery plan
===================

Release 1.3 must burn at least 10% less than release 1.2 in the testbench's
``workload`` run, with the same function, timing, latency and outline:
at most 52.8 mW in revisions A and B (58.7 mW in 1.2) and at most 59.8 mW
in the 160 MHz grade (66.4 mW). The figure is the sign-off's average over the
whole run with the reset, at the typical corner, from the activity of the
routed netlist. This plan finds where the power goes, gives each fix with its
estimated saving, and states the enable of every new clock gate.

Where the power goes
--------------------

``scripts/power_units.py`` splits the power table of the sign-off by unit. It
books registers, SRAMs and clock gates by their hierarchical names, a
combinational cell by the units that its forward cone reaches, and each clock
buffer by the clock sinks below it. The table below is revision A of release
1.2, run r37 (58.734 mW, 22,147 ns, 1,300.8 nJ).

.. list-table:: Revision A of release 1.2 by unit, mW (r37)
   :header-rows: 1

   * - unit
     - registers
     - SRAMs
     - logic
     - clock tree share
     - total
     - edges held
   * - all-pass sections (21)
     - 11.715
     -
     - 8.620
     - 3.849
     - 24.184
     - 0.704
   * - frame buffers (3, each)
     - 1.682
     - 3.430
     - 0.323
     - 0.588
     - 6.023
     - 0.81
   * - snapshot
     - 3.733
     - 1.085
     - 1.123
     - 1.397
     - 7.338
     - 0.814
   * - DFT
     - 1.594
     -
     - 0.815
     - 0.452
     - 2.861
     - 0.674
   * - commutator, ADC capture, branch-0 delay
     - 2.384
     -
     - 0.141
     - 0.718
     - 3.243
     - 0.68
   * - AHB registers (``fab_clk``)
     - 0.633
     -
     - 0.051
     - 0.509
     - 1.193
     - 0.997
   * - frame timing, coef_ctrl, handshakes, resets, spares, logic shared
       by several units
     - 1.059
     -
     - 0.304
     - 0.484
     - 1.847
     -

"Edges held" is the share of the rising clock edges at a unit's flops that
leave the flop's value as it was. Three facts stand out:

- The snapshot unit burns 7.3 mW (12.5%) and never captures in the workload.
  Its 480 staging and read flops load every edge. The staging flops follow
  the ADC word and the frame-buffer write data, so they also toggle the data
  inputs of the four idle SRAMs (1.1 mW, all of it on ``A_DIN``, because the
  macro's clock pin draws nothing while ``A_MEN``, ``A_WEN`` and ``A_REN`` are
  low).
- The first 35% of the run is bus set-up with every sub-band disabled and no
  valid ADC word. The frame buffers' read paths keep loading through it.
- The AHB slave clocks its 210 shadow flops, 30 held-setting flops, 12
  address flops and 32 read-data flops on every ``fab_clk`` edge, although
  they hold on 99.7% of them.

Fixes
-----

Every new gate is an instance of ``clock_gate`` with ``scan_en`` on its test
enable, so it is transparent in scan shift. A gate in front of registers with
an asynchronous reset also opens while the synchronized reset of its own
clock domain is asserted, as the sections' gates do: the main reset for the
snapshot and frame-buffer gates, the fabric reset for the AHB read data. The
shadow bank, the held settings and the address record have no reset, and
their gates never open for a reset. The estimates are at 140 MHz. Those on
``clk`` scale with the clock in the grade, and those on ``fab_clk`` (P5 to
P7) stay as they are.

.. list-table:: Fixes and estimated savings in the workload
   :header-rows: 1
   :widths: 5 25 35 10

   * - fix
     - registers
     - gate enable
     - saving, mW
   * - P1
     - snapshot staging (``adc_stage``, ``subband_delay``, ``subband_stage``,
       288 flops), one gate
     - ``arm | busy``. The first SRAM write after a marker takes
       ``adc_stage`` loaded one edge before and ``subband_stage`` loaded
       through two edges before, and ``busy`` or ``arm`` is high for both.
     - 5.2 (flops 2.4, SRAM data pins 1.0, the buffers that drive those
       pins 0.9, clock leaves and their share of the trunk 0.9)
   * - P2
     - snapshot read stage (``read_stage``, 192 flops), one gate
     - ``read_pending[1]``, the cycle in which the macros' outputs carry the
       read that ``read_go`` issued two edges before
     - 1.6 (flops 1.2, clock 0.4)
   * - P3
     - snapshot SRAM clocks (four macros), one gate
     - ``sram_enable``, the registered macro enable that the next edge
       samples
     - 0.05 (clock pin loads of the tree)
   * - P4
     - frame-buffer read path (``read_select`` to ``out_start``, 135 flops in
       each buffer), one gate per buffer
     - ``enable_last | at_threshold | out_valid``, so the outputs load their
       zeros after a disable and hold them until the sub-band is enabled
       again, at least 257 edges before ``at_threshold`` rises
     - 1.0 (three buffers, 35% of the run)
   * - P5
     - AHB shadow bank, one gate for each of the seven branches (30 flops)
     - ``write_coef`` and the branch of the data-phase address
     - 0.45
   * - P6
     - AHB held settings (30 flops), one gate
     - ``write_held``
     - 0.06
   * - P7
     - AHB address record (12 address flops and the write flag) and read
       data (32 flops), one gate each
     - ``accept & ~waiting`` and ``load_plain | load_result``
     - 0.10
   * - total
     -
     -
     - 8.5 (14%) at 140 MHz, 9.0 in the grade

The gates add 16 clock-gate cells. Each costs about 10 uW while its clock
runs, and the trunk above each gate keeps running. With the gates' own
power the sum leaves a margin of about 2.4 mW to the 52.8 mW limit in
revisions A and B (50.4 mW) and 2.8 mW to 59.8 mW in the grade (57.0 mW).
The macro power behind P1 comes from the kit's typical Liberty views of the
SRAMs, so it is an estimate of the same standing as the sign-off's figure.

Fixes that were weighed and left out:

- The section array holds zero through the bus set-up, since an invalid
  word enters as zero. Gating it needs proof that every state register is
  zero, because the recursion only stops when it is, and the section loop is
  the timing-critical path. Its saving (about 4 mW) is not needed for the
  limit.
- Gating the frame-buffer SRAM clocks while a sub-band is disabled saves
  nothing in the sign-off's figure, because the macro's clock pin draws no
  power with its enables low, and it would put a gate into the macro read
  path, which has little slack.
- The write data of a disabled sub-band (``write_data``) also feeds the
  snapshot, so it keeps loading.

Timing of the enables
---------------------

A clock gate samples its enable in the cycle before the edge that it passes.
The snapshot unit works as follows, with cycle ``c`` between edges ``c`` and
``c + 1``:

- ``arm`` is a one-cycle pulse from the settings handshake (ARM command).
  At the next edge ``armed`` and ``busy`` rise. ``busy`` falls at the edge
  after ``last``.
- ``start = armed & marker``, ``capture = (start | capturing) & ~arm``. A
  capture in cycle ``c`` registers ``sram_enable``, ``sram_write`` and
  ``sram_address = count`` at edge ``c + 1``, and the macros write at edge
  ``c + 2``. Their data inputs are ``adc_stage``, loaded at edge ``c + 1``
  with the ADC word of cycle ``c``, and ``subband_stage``, loaded at edge
  ``c + 1`` from ``subband_delay``, which was loaded at edge ``c`` with the
  frame buffers' ``write_data``. An arm during a capture restarts it.
- A read (``read_go = read_request & ~busy``) in cycle ``t`` registers the
  macro enable at ``t + 1``. The macros read at ``t + 2``, ``read_pending[1]``
  is high in cycle ``t + 2``, ``read_stage`` loads at ``t + 3`` and
  ``read_done`` rises at ``t + 3``. The AHB side takes ``read_data``
  (``read_stage`` and the word select) at the edge after ``read_done``.

In each frame buffer ``enable_last`` is the sub-band enable one edge late.
``at_threshold`` is ``enable_last`` and a count of clean writes of at least
257 + delay, so it rises at least 257 edges after ``enable_last``. The output
registers load ``at_threshold ? path_word : 0`` and ``out_valid =
at_threshold``. The read path ``read_select``, ``read_start``,
``data_select``, ``data_start``, ``read_data``, ``extra`` and ``extra_start``
feeds only the output registers. The write address, the SRAM controls, the
clean count and ``write_data`` stay on the running clock.

On the bus side, ``write_coef`` and ``write_held`` are high in the cycle whose
edge ends a write data phase, ``read_address`` holds that data phase's word
address, and the shadow flops and held settings load only under those
strobes today.

Flow
----

The clock tree is rebuilt with each gate placed near the centre of its
sinks, so that the gated flops hang below the gate and not below leaves
shared with running flops. Leaves may take up to the fanout limit of eight
sinks, where six were taken before, to remove buffers. Cells on paths with
setup slack beyond the margin are downsized for power after the clock tree,
before routing, and the hold repair follows. Each change is judged on the
sign-off's power of the routed layout, with its setup and hold slack.

Revision B is made again as a metal-only change on the new base. Its
pending flop is a spare flop, and the spares are clocked from ``clk`` and
``fab_clk`` directly, never from a new gate, so the pending bit sets during
the bus set-up as before.

Checks
------

The gated registers hold values that the ungated ones of release 1.2 would
have replaced (the staging and read stages of the snapshot outside a capture
or a read, the read path of a disabled sub-band), so the checks compare
what the rest of the block uses, not the registers. Each new enable gets a
unit test outside the locked testbench, run in CI, that runs the gated unit
beside the unit of release 1.2 and compares, cycle by cycle:

- in the snapshot unit, ``busy``, ``done``, ``read_done`` and
  ``read_error`` in every cycle and ``read_data`` in the cycle of
  ``read_done``, through arms, captures and reads, which go through the
  macros;
- in the frame buffer, ``write_data`` and the sub-band outputs in every
  cycle, through enables, disables and delay changes;
- in the AHB slave, every output in every cycle, through bus traffic and
  handshakes.

Each reset is asserted alone, with an access in the first cycle after it.
Each test is seen to fail once on a wrong enable. The locked testbench runs
unchanged on RTL and netlists, and the mutant draw takes the new enable
logic.

Result
------

The routed layouts of release 1.3 burn 50.701 mW in revision A, 48.738 mW
in revision B and 57.279 mW in the grade (runs r45 to r47), 13.7 to 14.1%
below release 1.2. The gates saved 7.76 mW in revision A on the flow of
release 1.2 (r39), close to the 8.5 mW estimated, and the flow's changes
another 0.27 mW (r42). The integration notes split the result by unit.
