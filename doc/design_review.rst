Design review
=============

The architecture was reviewed against the requirements before any design
work, by working concrete cases through it. Each finding below shows a failing
case that was checked by hand or numerically. The specification carries every
fix. The last column names the testbench run (``+test=NAME`` of
``tb/dmx_tb.sv``) or layout run (``runs/``) that covers the finding; a row
that says "open" has no covering run yet. DR-13 to DR-15 came from a second
reading of the architecture and the requirements, after the base revision was
built. DR-15 was a fault of the built design and was fixed in the RTL. DR-16 to
DR-22 came from a review of revision B, its rules and its test plan, before
its RTL was written. DR-23 to DR-33 came from a review of the plan of the
160 MHz grade (``doc/grade_160.rst``), before its RTL was changed. DR-34 to
DR-42 came from a review of the plan for spare cells and the metal-only
revision B (``doc/spares.rst``), before the flow was changed. DR-43 to DR-50
came from a review of the power recovery plan of release 1.3
(``doc/power_plan.rst``), after its RTL was written and before the layout.
DR-51 to DR-59 came from a review of the compact derivative's floorplan plan
(``flow/README.rst``, section "Compact derivative"), after its first global
routes and before its layout was closed. DR-60 came from a reading of
revision A's synthesized netlist. DR-61 to DR-70 came from a review of the
memory self-test's plan (the specification's "Memory self-test" section and
the interface's registers and cases), before its RTL was finished.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A section with a = 0 and a steady branch state of 1000 commits
       a = 256. The first stage registered P with the old coefficient and the
       loop uses the new one, so y = (512,256 - 256 x 1000) >> 9 = 500 where
       1000 is right, and the error rings on. With one load edge for every
       section, section s also switches 2(s - 1) samples before section 1.
     - high
     - Each stage has its own coefficient register. A load line of
       2 x ``SECTIONS`` - 1 flops loads section s two edges after section
       s - 1, so every section switches on one output sample, which the model
       takes as an input.
     - ``commit`` (cases ``commit_dc`` and ``commit_random``, each output
       sample against the model's candidates)
   * - DR-2
     - In revision B the handshake would end about 150 ns after the commit
       write while the load waits up to 1.83 us for the frame start. Shadow
       writes and a second commit would then be taken, and the load would copy
       a mix of two sets. A status read right after the commit would see 0.
     - high
     - The acknowledge is set by the last flop of the load line, so the
       in-flight flag, which the commit write sets at once, lasts until the
       load in both revisions.
     - ``commit`` (status read in the next transfer, shadow write and second
       commit at every offset), in both revisions
   * - DR-3
     - In revision B, with ``frame_sync`` stopped, a commit would wait
       forever, every shadow write would be refused, and after a main reset
       the filter would run on zero coefficients.
     - medium
     - Revision B defers the load to the next frame start of the free-running
       counter, which a sync realigns but does not create.
     - ``deferred`` of revision B (commits with ``frame_sync`` held low, also
       after a main reset)
   * - DR-4
     - Software writes an enable off and then on 40 ns later. The second write
       lands while the first request is high, so the main domain keeps "off"
       while read-back shows "on". A delay changing from 0x7F to 0x80 can be
       captured as any value.
     - high
     - A write to a held setting while the settings handshake is in flight
       waits with ``hreadyout`` low until the handshake ends.
     - ``settings``
   * - DR-5
     - A fabric reset 7 to 14 ns after a commit write would clear the shadow
       bank while ``coef_load`` still fires, loading zeros or a metastable mix.
     - medium
     - The fabric reset clears control flops only, never the shadow bank or
       the held settings.
     - ``fab_reset`` (reset swept 0 to 25 ns after a commit in 1 ns steps)
   * - DR-6
     - ``adc_valid`` drops for one word. I and Q fill all 32 bits of the SRAM,
       so a per-sample flag has no bit, and 256 + d cycles later the zero
       samples would leave with ``sbk_valid`` high.
     - medium
     - A counter per sub-band counts consecutive clean writes, and
       ``sbk_valid`` needs 257 + d of them.
     - ``gaps`` (single and multi-word gaps at d = 0 and 255)
   * - DR-7
     - A forward DFT in commutator order puts a 150 MHz tone into bin 1 at
       -10 MHz, where the reference's analysis bank gives +10 MHz, so every
       sub-band would leave conjugated.
     - high
     - The transform uses the reference's kernel exp(+j 2 pi n l / 8), stated
       in the specification.
     - ``tones`` (150, 290, 430 MHz, rotation sign checked), and the model's
       own check when it writes the case
   * - DR-8
     - With a write address that follows the frame counter alone, the sample
       at a frame's first address belongs to a word 2 x ``SECTIONS`` + 4
       cycles before the sync, and the latency has no meaning at the ports.
     - high
     - The frame marker travels beside the data to the SRAM write, the latency
       is defined from the word carrying ``frame_sync`` to that write, and the
       read side's constant (258 + d) is stated.
     - ``delays`` (d = 0 and 255 differ by exactly 255), ``workload``
       (``latency_cycles``), ``snapshot`` (entry 2 x ``SECTIONS`` + 4)
   * - DR-9
     - The kit's fanout limit of 8 binds the clock tree, so full leaves near
       ``coef_ctrl`` and the status logic would leave no slot for the ECO's
       three flops without a new leaf buffer, which breaks the frozen tree.
     - medium
     - Revision B takes its pending flop from the spares, which are sinks
       of the ``clk`` tree in the base, so the ECO adds no clock sink and no
       leaf buffer. The leaves take up to the kit's limit of 8 sinks.
     - revision B's ``frozen`` check (0 cells added, moved, resized or
       removed, ``base_layers`` frozen) in each of its sign-off runs
   * - DR-10
     - An AHB-Lite slave reads IDLE like BUSY and NONSEQ like SEQ, so
       ``htrans[0]`` is never read and the structure check fails, unless logic
       that does no work is added.
     - medium
     - The standard port list is kept and unread inputs are allowed in the
       sign-off configuration, each with its reason.
     - sign-off structure check (``[[allow]]`` in ``signoff/dmx_top.toml``)
   * - DR-11
     - With the snapshot SRAMs in a 2 x 2 block on the south edge and the
       frame-buffer strip on the east, about 365 nets must pass a 90 to
       147 um gap between macros that block Metal1 to Metal4, and about 40 um
       at two sections.
     - high
     - The snapshot SRAMs form one column of two pairs in the south-west
       corner, below the keep-out, which frees the south edge. The floorplan
       script checks each gap and channel against the nets that cross it.
     - floorplan script gap checks, the CI floorplan check, and global
       routing with no overflow in runs r04 to r09, and r12 (commit b993890)
   * - DR-12
     - Built plainly, the section loop adds up to about 6.1 ns at the slow
       corner (Booth select, four carry-save levels, a 26-bit adder,
       saturation, loaded clock-to-output) against a budget of 5.9 ns, before
       the 0.6 ns that global routing costs.
     - medium
     - Coefficient-only terms are folded into P, the Booth digits are stored,
       4:2 compressors reduce the rows, the saturation select is taken from
       the adder's carries, and the select registers are replicated to a
       fanout of 8 at most.
     - the loop's worst slack after each attempt in ``runs/`` (r02, r03
       +0.82 ns placed, r09 +1.08 ns extracted, r11 +1.03 ns on the
       sign-off's parasitics of the r12 layout, commit f15008f)
   * - DR-13
     - In revision B, software commits just after a frame start, so the load
       waits up to 256 cycles (1.8 us), and a fabric reset of 100 ns follows.
       It clears the request and the in-flight flag but not the main domain's
       pending flop. Shadow writes are taken again after the reset, and the
       frame start then loads a mix of old and new coefficients while they
       are written.
     - high
     - Revision B clears the pending flop and blocks ``coef_load`` in every
       cycle in which the synchronized request is low, and holds the
       acknowledge clear at that level, so the reset cancels the commit.
     - ``deferred`` of revision B (fabric resets at ten offsets from the
       frame start, each followed by a new set written)
   * - DR-14
     - In revision B, with ``LOAD_PENDING`` taken from the main domain's
       pending flop through a two-flop synchronizer, a ``STATUS`` read in the
       transfer right after the commit write returns 0, the value after a
       finished load, because the bit shows only about 60 ns after the
       commit. A frame start close behind the request leaves the bit high for
       a few ns, which the fabric may never see.
     - medium
     - ``LOAD_PENDING`` is the fabric's own commit request flop, set by the
       commit write and cleared by the synchronized acknowledge, which
       follows the last load.
     - ``commit`` of revision B (``STATUS`` read in every transfer from the
       one right after each of 31 commits until after the load)
   * - DR-15
     - ``fab_rst_n`` rises, and the slave stays in reset for two more
       ``fab_clk`` edges. A NONSEQ write to this block at the first of them,
       behind another slave's data phase, is taken by the bus, but the
       slave's flops are in reset. With ``hreadyout`` reset high it ends with
       OKAY and is lost. A design that resets it low loses it the same way
       when it rises.
     - high
     - Two flops outside the reset record an address phase at those two
       edges and hold ``hreadyout`` low. The address and direction are held
       in registers without reset, and the transfer is decided at the first
       edge out of reset.
     - ``fab_reset`` (transfers at the first and second edge after
       ``fab_rst_n`` rises, with ``hready`` from this slave and from another)
   * - DR-16
     - In revision B, a commit is taken and a fabric reset of 100 ns cancels
       it. The base's in-flight flag clears only on an acknowledge with the
       request low, and revision B holds the acknowledge clear while the
       request is low, so the flag stays set. The next commit after the reset
       is never taken, and every later COEF write gets an error response
       until a main reset, which zeroes the active bank.
     - high
     - The in-flight flag falls with the synchronized request, and the
       acknowledge is set only while the request is high.
     - ``deferred`` of revision B (a commit pending at each of ten fabric
       resets, each after the one that the previous reset cancelled, and a
       last commit that loads)
   * - DR-17
     - ``coef_load`` kept as a flop behind the frame-start compare loads one
       word late, so the new set starts at the word of position 1. Every
       planned check passes on that design, because none asks which word
       switches.
     - medium
     - ``coef_load`` is the combination of the pending flop, the
       synchronized request and the counter's frame-start compare, so the
       word of position 0 is the first with the new set.
     - ``commit`` of revision B (the switch must be the frame start of line
       768 in both vector cases, and the scoreboard accepts a switch only at a
       frame start)
   * - DR-18
     - A realigning sync while the load waits puts a word at position 0 that
       no register predicts, so the load comes at the counter's next wrap,
       up to 510 cycles after the take. Syncs less than 256 words apart, or
       ``frame_sync`` held high, hold it back for good, and every COEF write
       is refused meanwhile. The rule spoke of any word of position 0 and
       promised 256 cycles.
     - medium
     - The specification names the counter's own count from 255 to 0 as the
       load point, says that a realignment restarts the wait and that
       syncs which keep realigning hold the load back, and that a fabric
       reset cancels such a commit.
     - ``deferred`` of revision B (a sync 60 cycles ahead of the frame start
       that a load waits for moves the load 196 cycles); ``frame_sync`` held
       high is not run
   * - DR-19
     - A take in the same cycle as the counter's frame start could load at
       once or 256 cycles later, and the rule did not say which.
     - low
     - The frame start in the take's own cycle does not load. The load comes
       1 to 256 cycles after the take, and ``LOAD_PENDING`` falls at most
       about 2 us after the commit write.
     - the model's self-test (a take at the frame start loads 256 cycles
       later); the bench accepts either frame start when the take is within
       32 samples of one, as ``tb/README.rst`` lists
   * - DR-20
     - A main reset drops a waiting commit. ``LOAD_PENDING`` falls, which the
       interface defined as a finished load, while the active bank is zero.
     - low
     - The interface says that the first read that shows the bit cleared then
       has ``MAIN_RESET`` set, with the active bank zero.
     - ``deferred`` of revision B (main resets 150, 2 and 0 cycles before the
       frame start, with ``STATUS`` and ``ACTIVE`` read from the first
       transfer after each)
   * - DR-21
     - The layout notes still planned two synchronizer flops for the pending
       bit, the design that DR-14 rejected.
     - low
     - The notes plan the one pending flop.
     - ``flow/README.rst``
   * - DR-22
     - The figure of 36 ns for a load inside the synchronization window was
       the span of the load line alone. From the fabric reset's assertion to
       the last section's load it is 7 cycles (50 ns).
     - low
     - The specification gives 50 ns, still short of the earliest shadow
       write after the reset (100 ns).
     - ``deferred`` of revision B (fabric resets 200, 40, 6, 5, 4, 3, 2, 1
       and 0 cycles before the frame start and 2 cycles after it)
   * - DR-23
     - The grade's budget subtracted 0.892 ns from the r11 classes and
       predicted -0.408 ns for the snapshot read. The unchanged RTL,
       synthesized and laid out at 6.25 ns, already met setup at sign-off
       (+0.104 ns, first stage). The snapshot output net had no buffer.
     - medium
     - The plan starts from attempt 0's classes, and each change answers the
       class that limits the layout before it.
     - r16 (attempt 0)
   * - DR-24
     - A copy of ``select_first`` on the free-running clock would load the
       shadow coefficient at every edge. The first stage would mix old and
       new digits, and the commit rule of each section would break.
     - high
     - The copy ``select_first_high`` is clocked by ``clk_first``, behind the
       same gate and reset as ``select_first``.
     - ``commit``, ``settings`` and ``fab_reset`` at 6.25 ns; the sign-off's
       crossings check of the grade
   * - DR-25
     - A folder under ``rtl/`` breaks the stamp of revision B's sources,
       which hashes every entry of ``rtl/``.
     - high
     - The grade's setting is the file ``rtl/dmx_grade_160.sv``.
     - CI's revision B steps
   * - DR-26
     - Nothing showed that revision A's netlist stays byte-identical. New
       ports, a renamed register or a generate block around revision A's
       code would change it.
     - medium
     - The grade's logic stands only in new ``if (dmx_grade::FAST)`` blocks.
       No port or register of revision A changes.
     - ``make base-synth-check`` in CI; ``make base-repeat``
   * - DR-27
     - The planned copies added 73 flops a section where the changes named
       add 43, and the floorplan check holds the utilization to 53%, which a
       grade in revision A's fixed outline cannot keep.
     - medium
     - The grade adds one copy of the first-stage digits, 15 flops a section
       and 315 in all. With ``fixed_core_rows`` the check holds the core to
       those rows.
     - ``make pnr-check GRADE=160``; the grade's layout targets
   * - DR-28
     - Moving the products by 181 into the transform's first stage adds a
       multiply and a 24-bit add to a stage with about 0.33 ns left, and
       changes what its registers hold.
     - medium
     - The transform is left as it is. It keeps more than 0.2 ns at 6.25 ns.
     - r16 and r17 (transform class)
   * - DR-29
     - The path from ``u_commutator.previous`` into the first section's
       first stage is not helped by a copy of ``y``.
     - low
     - The digit copy serves it, since its rows are the same.
     - r17 (first-stage class)
   * - DR-30
     - Moving an SRAM clock pin up the tree gives about 0.12 ns, not 0.1 to
       0.2 ns, because the parent's edge is slower and the access time grows
       with the clock slew. The SRAM's input hold grows with that slew, and
       ``A_CLK`` allows at most 0.595 ns (slow) and 0.38 ns (fast).
     - medium
     - The SRAM hold repair runs after the move, and the electrical check
       holds the clock pins to their limits.
     - r18 (attempt 2); the sign-off's slack and electrical checks
   * - DR-31
     - The fallback's cost named the sub-band outputs, which the read
       registers do not drive.
     - low
     - The plan states the paths out of the read registers.
     - ``doc/grade_160.rst``
   * - DR-32
     - The budget left out the shift-mode bounds of the functional ports,
       the ``rst_n`` functional bound and the clock-gate shift bound.
     - low
     - The grade's class table lists every class in both modes.
     - r16 (``make paths``)
   * - DR-33
     - An integrator would lack the grade's timing views, its clock
       insertion, its power at 160 MHz, and the latency in time (62.5 ns
       against 71.4 ns).
     - medium
     - ``make handoff GRADE=160`` writes the views, committed in
       ``views/160``. The integration notes give the grade's clock, power and
       latency.
     - ``[[rebuilt]]`` of the grade; ``doc/integration.rst``
   * - DR-34
     - Revision B maps onto 28 to 31 spare gates, not about 25, and the plan
       used two reaches (100 and 200 um). Within 150 um of the change's
       centre (897, 520) the six ring clusters and one grid cluster give 14
       ``inv`` and 7 ``a21oi``, short of twice the need (18 and 8).
     - high
     - One reach of 200 um. The ring grows to 10 clusters at 70 um, which
       alone give 20 of each simple gate, 10 of each complex gate and 5
       ``clk`` flops. The plan tables the need by type.
     - the change's spare assignment report (spares in reach of each gate)
   * - DR-35
     - Every grid flop was on ``clk``, so a fix needing a flop among the
       AHB read data registers (22 of 32 lie over 200 um from the ring, up
       to 361 um) would find no ``fab_clk`` spare flop in reach.
     - medium
     - Each grid, gap and unit cluster clocks its flop from the domain of
       the nearest register, and one cluster sits at the centre of the read
       data registers.
     - the spare step's report (clock of each cluster's flop)
   * - DR-36
     - A typical fix (one flop, ten gates) needs two clusters. Frame timing,
       frame-buffer control 1 and the read data registers had one cluster
       within 150 um, and the plan checked only ``coef_ctrl``.
     - low
     - One cluster at the centre of the registers of each control unit.
       The spare report counts the spares of each type within reach of each
       unit.
     - ``flow/spare_report.py``
   * - DR-37
     - The change repaired antennas with ``repair_antennas`` and diode
       cells, which a metal-only change cannot add. Rerouted nets run up to
       about 276 um (``_32296_`` to the ring), not within 100 um.
     - medium
     - The change repairs antennas with metal jumps alone, and each cluster
       holds a spare diode that a metal change can attach. The timing
       estimate uses the real lengths.
     - the change's antenna check; the stricter antenna deck on revision B
   * - DR-38
     - The tie table put 30 inputs low on three ``tielo`` cells, which carry
       24 at the fanout limit of 8.
     - low
     - The table gives the level of each tie: 8 pins on the ``tiehi``, 23 on
       three ``tielo``.
     - the spare step (stops when a tie net has no room)
   * - DR-39
     - The placement gave 51 clusters (918 cells, 2.11 % of the base's
       instances) and 53.65 % starting utilization, above the plan's
       figures and the 1 to 2 % asked for.
     - low
     - A coarser grid kept only near logic: 45 clusters, 855 cells (1.9 %).
       The figures are quoted from the step's own count.
     - the spare step's report; ``flow/spare_report.py``
   * - DR-40
     - The spare flops' clock power is about 3.5 uW each (0.17 mW), not
       0.05 mW in all, and the power split books flop clock pins under the
       register groups.
     - low
     - The plan gives 3.5 uW a flop. The power split gives the spares a
       group of their own.
     - ``scripts/power_groups.py``
   * - DR-41
     - The spare clock gate's clock is tied, so any use of it adds sinks to
       the clock tree, which the plan's own argument against tied flops
       rejects.
     - low
     - The plan states that a fix using the spare clock gate needs a clock
       tree exception.
     - ``doc/spares.rst``
   * - DR-42
     - Two grid clusters below the frame-buffer SRAMs had no register
       within 134 um, so their flops would need leaves and scan hops of
       their own.
     - low
     - A grid or gap point with no register within 60 um gets no cluster.
     - the spare step's report
   * - DR-43
     - The plan opened every gate of registers with a reset while the main
       reset was asserted, which would take a main-domain signal into the
       enable of a ``fab_clk`` gate, and its release could meet a
       ``fab_clk`` edge at the gate's latch.
     - medium
     - Each gate opens on the synchronized reset of its own domain. The AHB
       read-data gate takes the fabric reset, which is released on
       ``fab_clk``, and the shadow, held-setting and address gates take no
       reset.
     - unit test ``ahb_regs`` (fabric resets alone, with a transfer in the
       first cycle after); the sign-off's ``crossings``
   * - DR-44
     - The plan counted 17 gates and scaled the ``fab_clk`` savings with the
       grade's clock, and its margins left out the gates' own power and the
       trunk above each gate.
     - low
     - 16 gates; P5 to P7 do not scale; margins restated at 50.4 mW and
       57.0 mW. The routed layout measured 50.973 mW in revision A.
     - run r39
   * - DR-45
     - The snapshot SRAM gate (P3) saves about 0.05 mW and puts a gate
       between the macros' clock and ``read_stage``, whose own gate is
       another, so the read path's clocks share less of their tree.
     - low
     - Kept, because idle SRAMs are not to be clocked. The read path from
       the snapshot macros is timed in the sign-off on both gated clocks.
     - unit test ``snapshot``; the sign-off's ``slack``
   * - DR-46
     - ``at_threshold`` in the frame-buffer enable (P4) seemed redundant.
       It is not: when the sub-band is disabled in the cycle before the
       outputs turn valid, that cycle has ``enable_last`` low,
       ``at_threshold`` high and ``out_valid`` low, and the outputs must
       load that edge.
     - none
     - No change. The unit test disables a sub-band in that cycle and fails
       when the term is removed.
     - unit test ``frame_buffer`` and its fault list
   * - DR-47
     - The gated registers hold values that release 1.2 would replace (the
       snapshot stages outside a capture, the read path of a disabled
       sub-band), so a check of register contents against 1.2 fails.
     - medium
     - The unit tests compare what the rest of the block uses: the unit
       outputs in every cycle, and the snapshot's read data in the cycle of
       ``read_done``.
     - unit tests ``snapshot``, ``frame_buffer``, ``ahb_regs``
   * - DR-48
     - Revision B was missing from the plan. A pending flop on a leaf behind
       a new gate would not set during the bus set-up.
     - medium
     - Revision B is made again as a metal-only change on the new base. Its
       pending flop is a spare, and the spares are clocked from ``clk`` and
       ``fab_clk`` directly, never from a new gate.
     - the revision B bench ``commit``; the revision B sign-off
   * - DR-49
     - An access in the first cycle after each reset was not in the plan's
       checks: a shadow write whose address phase is the first ``fab_clk``
       cycle after the fabric reset, and an ARM in the first main cycle
       after the main reset.
     - low
     - Both are in the unit tests.
     - unit tests ``ahb_regs`` and ``snapshot``
   * - DR-50
     - The plan downsized cells after routing but judged the change at
       placement, while the figure comes from the routed netlist.
     - low
     - Power recovery runs after the clock tree, before routing, with the
       hold repair after it, and is judged on the sign-off's power of the
       routed layout.
     - runs r39 to r41
   * - DR-51
     - The compact outline breaks the specification's outline and keep-out
       targets: the same cells and SRAMs start at 62.77 % utilization
       against 53 %, and the monitor's keep-out of 389.76 x 389.34 um is
       8.25 % of the compact die against about 7 %. A 7 % square on that die
       (358.9 um) would not hold the monitor.
     - high
     - None in the layout. The derivative's outline is set by its locked
       area limit (at most 1,842,000 um\ :sup:`2`) and the keep-out by the
       monitor, so the two targets cannot both hold. The difference is a
       pending row of both compact designs in ``signoff/pending``.
     - ``make pnr-check LAYOUT=compact`` (lines "die area" and
       "keep-out"), ``signoff/pending``
   * - DR-52
     - The feed channel had 96 usable Metal2 and Metal4 tracks for the 96
       ADC word bits, and its rows took branch and read-stage cells, whose
       nets then ran along it. A TopMetal1 strap over it added via stacks
       on every rail of its net.
     - high
     - The feed channel holds no rows, so it takes no cell and no strap via,
       and it is 0.5 um wide per word bit (48.00 um), which leaves 120
       usable tracks for 96 nets.
     - runs r55 (rows in the channel, 86 tracks over capacity there on the
       global route) and r57 (no overflow there)
   * - DR-53
     - The sub-band snapshot channel, open at one end only, had 0.33 um
       per net against revision A's 0.4 um, and the floorplan's own check
       had been lowered to 0.3 um per net.
     - high
     - The channels get their rows by the nets at each mouth at revision
       A's 0.4 um per net: 22 rows (83.16 um, revision A's width) for the
       sub-band channel and 13 rows (49.14 um) for the ADC channel, which
       opens at both ends. The check keeps the 0.4 um rule.
     - runs r56 (23 and 12 rows, the ADC channel crowded), r57 (22 and
       13) and r58 (20 and 15) at global route
   * - DR-54
     - The compact TopMetal1 offset leaves rails fed from one end over up
       to 55 um beside the keep-out, about four times revision A's drop per
       rail there, and the plan gave the strap clearance from its centre.
     - medium
     - No change to the straps: the static drop stays far inside the limit.
       The clearance is now given from the strap edge (3.4 um).
     - run r55, sign-off ``ir`` (0.060 % on VDD, 0.046 % on VSS, limit 3 %)
   * - DR-55
     - The snapshot read path had no budget: an SRAM output arrives about
       5.4 ns into the 7.142 ns cycle, and the far bits of the ADC pair run
       up to 1.25 mm to the read select.
     - medium
     - The read runs on ``clk``: the SRAMs, ``read_stage`` and
       ``read_result`` share the main tree, and the fabric takes
       ``read_result`` only after the read handshake. The class is
       reported for each routed attempt. r56, whose ADC channel was the
       narrowest, failed it by 0.008 ns on the flow's own timing.
     - runs r56 and r57, ``make paths LAYOUT=compact``
   * - DR-56
     - The plan gave no slack for the section loop or for the paths that
       grow with the new distances (capture to the far branches, branches
       to the DFT, DFT to the frame buffers).
     - medium
     - Each attempt's row gives its worst setup slack, and the routed
       attempts their section loop. The chosen layout's classes are in its
       record.
     - runs r52 to r58, ``make paths LAYOUT=compact``
   * - DR-57
     - The plan called the kept share of each layer's tracks a reserve,
       the opposite of the router's adjustments (65 %, 50 % and 15 %
       removed).
     - low
     - The plan now gives both the adjustment and the share kept.
     - ``flow/README.rst``
   * - DR-58
     - The plan asserted the spares' reach in the smaller die without a
       figure.
     - low
     - The spare report of the routed compact layout gives the distance
       from every row to the nearest spare of each type, and revision B is
       made on the compact base from spares alone.
     - ``make spare-report LAYOUT=compact``, ``make eco LAYOUT=compact``
   * - DR-59
     - Several of the plan's figures did not match its placements: the gap
       between frame-buffer pairs (8.14 um, not 7.56), the strip height
       (921.74 um), the free area without halos (998,871 um\ :sup:`2`, so
       64 % filled, not 61 %), the loop's budget before derates (6.94 ns)
       and the pin spans, which snap to their layer's tracks.
     - low
     - Corrected in the plan.
     - ``flow/README.rst``
   * - DR-60
     - The processes behind the AHB slave's new clock gates still test
       their gate's enable (``if (write_coef)``, ``if (write_held)``,
       ``if (accept && !waiting)`` and the read-data loads). Synthesis
       keeps a hold path for each: in revision A's synthesized netlist 273
       of the 284 flops behind those gates have a gate within three levels
       of their data input that reads their own output (210 of the shadow
       bank, 30 held settings, 11 of the read address and 22 of
       ``hrdata``). They serve no function, because the clock only runs
       while the enable holds, and they leave four ``else`` branches that
       no bench reaches.
     - low
     - Release 1.5 assigns those registers without the enable test: one
       gate for each shadow word and each held register, each loading at
       every edge at which it is open. In the synthesized netlist 0 of the
       284 flops keep a hold path. The unit benches compare the slave with
       release 1.2's ungated one; no formal proof against release 1.4 was
       made, because the new gates have no partner in its netlist.
     - ``scripts/hold_paths.py --allowed 0`` on ``build/syn/dmx_top.synth.v``
       (fails on release 1.4's netlist with 273); ``tests/unit/run_unit.sh``
   * - DR-61
     - During a test all ten macros are accessed in every cycle, while in the
       workload the snapshot SRAMs are idle. From the Liberty access energy
       (48.4 pJ a write, 37.8 pJ a read at the typical corner) the snapshot
       column adds about 24 mW at 140 MHz (28 mW at 160 MHz), so the block
       draws about 75 mW for 37 us, over the workload limit of 52.8 mW. The
       plan gave no test-mode power.
     - high
     - The workload limits apply to the workload, which runs no test. The
       specification ("Memory self-test", section "Power") and the
       integration notes state the test-mode power as an estimate, so the
       chip can allow for it. No throttle was added.
     - open: the test-mode power is an estimate from the Liberty figures and
       was not simulated; workload power in each sign-off run
   * - DR-62
     - The test's stage, select and compare cells and their nets (12
       broadcast bits, the hold, two fail bits) join the SRAM channels,
       which were sized at 0.4 um a net for the nets of release 1.4
       (154 of 160 in a frame-buffer channel, 206 of 207 in a snapshot
       channel), while the SRAM places stay.
     - medium
     - No region binds the test's cells, so the placer can put them at the
       channel mouths. The channels stay as they are, and global route
       judges them.
     - global route of runs r66 to r79: revision A's overflow rose from
       119 to 318 tracks, its tightest gcell (107 %) at the mouth of the
       upper snapshot channel, and every layout routed with 0 violations
       (``runs/r66_selftest_bases.rst``)
   * - DR-63
     - With the hold multiplexers gone (DR-60), a gate that opened for a
       refused or waiting write would load the shadow word or a held
       setting: a ``COEF`` write refused during a commit would still reach
       the active bank.
     - medium
     - Each gate opens only for a write that completes with an OKAY
       response (``write_coef`` and ``write_held`` follow ``finishing``),
       now stated in the clock-gate table.
     - ``commit`` (shadow write refused at every offset, ``ACTIVE``
       readback) and ``settings`` (back-to-back writes)
   * - DR-64
     - The refusal of a start depended on the written data, which the slave
       sees only after the address phase. A second start right behind the
       first, or a write of 0 while busy, had no stated outcome.
     - medium
     - A write to ``MBIST`` is decided in its address phase like a commit,
       ``MBIST_BUSY`` counts a start completing at that edge, and the
       interface gives both cases.
     - ``mbist`` (start while a test runs, back-to-back starts)
   * - DR-65
     - For two fabric cycles after the fabric reset, ``MBIST`` read as idle
       while a test ran, and a start written on that evidence was refused.
     - low
     - ``MBIST_BUSY`` reads 1 while the fabric does not yet know the main
       domain's state.
     - ``mbist`` (fabric reset in mid-test, reads right after it)
   * - DR-66
     - ``MBIST_BUSY`` and ``MBIST_DONE`` would change at the same main edge
       and cross through separate synchronizers, so after a fabric reset
       one read could show a finished test as neither busy nor done.
     - low
     - The fabric synchronizes the hold ``H``, which falls one edge after
       ``MBIST_DONE`` rises.
     - the sign-off's crossing check; ``mbist`` (fabric reset in mid-test)
   * - DR-67
     - The plan's estimate of about 17,000 um\ :sup:`2` left out the scan
       flops' size; the reviewer's count from the plan gave about
       28,800 um\ :sup:`2`.
     - low
     - Synthesis gives the figure: 1,071 cells and 19,781 um\ :sup:`2` more
       than release 1.4 in revision A, so 54.09% at the floorplan in
       revision A's outline and 63.88% in the compact one.
     - synthesis, ``make pnr-check`` on runs r66 and r68
   * - DR-68
     - The path table gave the hold of the enables as 0.91 ns and left out
       ``A_DIN`` (1.08 ns on the 256x32 macro, 1.25 ns on the 256x48), the
       pins on which most test paths end.
     - low
     - Corrected in the table; the test paths get hold delay as the
       functional ones do.
     - hold at the slow and fast corners in each sign-off run; ``make
       paths`` class ``bist_sram``
   * - DR-69
     - In both backgrounds two bits of equal parity in one word always hold
       the same value, so a coupling between them passes the test.
     - low
     - None in this release. The specification states the limit.
     - none (a known limit of the test)
   * - DR-70
     - The interface said that a read of ``ACTIVE`` waits for the settings
       handshake, which the slave has never done, and the specification
       said both that a disabled sub-band's clean count runs and that it is
       held at zero.
     - low
     - Both documents corrected to the design: only a ``SNAPSHOT`` read
       waits, and a disabled sub-band's count is held at zero.
     - ``settings`` and ``delays``
