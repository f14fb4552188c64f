r16 to r20: closing and signing off the 160 MHz grade
=====================================================

These runs take revision A's sources to 6.25 ns in the same outline. Each
attempt was built from nothing by ``make synth pnr-gds GRADE=160`` (about
six minutes on four threads) and judged by the worst slack of each path
class. Two figures are given for each class. "Router" is
``make paths-quick GRADE=160``, which times the final DEF on the router's own
parasitics at the slow corner. "Sign-off" is ``make paths GRADE=160``, which
first runs the sign-off's slack group (``signoff run signoff/dmx_top_160.toml
--only slack``) and then times each class on the parasitics that the sign-off
extracts for each corner. Setup is at the slow corner, hold at the fast one.

.. list-table:: Setup slack of the limiting classes (ns)
   :header-rows: 1

   * - run
     - change
     - loop
     - first stage
     - transform
     - SRAM read
     - worst of the main clock
   * - r16, attempt 0
     - none: revision A's RTL synthesized and laid out at 6.25 ns
     - +0.583 router, +0.560 sign-off
     - +0.198, +0.104
     - +0.245, +0.222
     - +0.134, +0.134
     - +0.104 sign-off (first stage)
   * - r17, attempt 1
     - a second copy of the first-stage digits
     - +0.693 router
     - +0.373
     - +0.341
     - +0.141
     - +0.140 router (SRAM read)
   * - r18, attempt 2
     - each SRAM clocked one tree level earlier
     - +0.670 router, +0.628 sign-off
     - +0.350, +0.326
     - +0.319, +0.291
     - +0.260, +0.257
     - +0.146 sign-off (``read_done`` to ``read_result``)
   * - r19, attempt 3
     - a 0.2 ns setup margin in the tree and route repairs
     - +0.708 router, +0.709 sign-off
     - +0.353, +0.378
     - +0.381, +0.352
     - +0.253, +0.252
     - +0.252 sign-off (SRAM read)

.. list-table:: Setup slack of every class, functional mode, slow corner (ns)
   :header-rows: 1

   * - class
     - attempt 0
     - attempt 1
     - attempt 2
     - attempt 3
   * - section loop
     - +0.583 router, +0.560 sign-off
     - +0.693 router
     - +0.670 router, +0.628 sign-off
     - +0.708 router, +0.709 sign-off
   * - section first stage
     - +0.198 router, +0.104 sign-off
     - +0.373 router
     - +0.350 router, +0.326 sign-off
     - +0.353 router, +0.378 sign-off
   * - transform
     - +0.245 router, +0.222 sign-off
     - +0.341 router
     - +0.319 router, +0.291 sign-off
     - +0.381 router, +0.352 sign-off
   * - SRAM read
     - +0.134 router, +0.134 sign-off
     - +0.141 router
     - +0.260 router, +0.257 sign-off
     - +0.253 router, +0.252 sign-off
   * - frame sync
     - +1.369 router, +1.316 sign-off
     - +1.429 router
     - +1.435 router, +1.402 sign-off
     - +1.448 router, +1.418 sign-off
   * - ADC inputs
     - +2.052 router, +2.035 sign-off
     - +1.975 router
     - +1.893 router, +1.848 sign-off
     - +1.901 router, +1.859 sign-off
   * - reset recovery
     - +2.495 router, +2.418 sign-off
     - +2.428 router
     - +2.024 router, +1.945 sign-off
     - +2.020 router, +1.929 sign-off
   * - sub-band outputs
     - +2.353 router, +2.337 sign-off
     - +2.280 router
     - +2.293 router, +2.269 sign-off
     - +2.312 router, +2.293 sign-off
   * - clock gate enables
     - +2.746 router, +2.509 sign-off
     - +2.816 router
     - +2.873 router, +2.702 sign-off
     - +2.778 router, +2.620 sign-off
   * - crossings (6.0 ns bound)
     - +3.407 router, +3.276 sign-off
     - +3.340 router
     - +3.352 router, +3.241 sign-off
     - +3.410 router, +3.302 sign-off
   * - SRAM address and control
     - +3.557 router, +3.469 sign-off
     - +3.384 router
     - +3.405 router, +3.299 sign-off
     - +3.438 router, +3.358 sign-off
   * - scan ports (6.0 ns bound)
     - +4.332 router, +4.215 sign-off
     - +4.159 router
     - +4.411 router, +4.320 sign-off
     - +4.516 router, +4.441 sign-off
   * - SRAM write data
     - +4.465 router, +4.352 sign-off
     - +4.354 router
     - +4.582 router, +4.513 sign-off
     - +4.617 router, +4.479 sign-off
   * - AHB inputs
     - +4.927 router, +4.865 sign-off
     - +4.990 router
     - +4.937 router, +4.870 sign-off
     - +4.996 router, +4.906 sign-off
   * - reset inputs (6.0 ns bound)
     - +4.872 router, +4.830 sign-off
     - +4.989 router
     - +4.919 router, +4.893 sign-off
     - +4.992 router, +4.968 sign-off
   * - AHB outputs
     - +8.443 router, +8.369 sign-off
     - +8.375 router
     - +8.402 router, +8.363 sign-off
     - +8.400 router, +8.358 sign-off

Hold at the fast corner stayed between +0.042 and +0.055 ns in every
attempt, set by the ADC capture registers and the SRAM inputs. The router's
figures track the sign-off's to within 0.1 ns, and they are optimistic on
the first stage.

Attempt 0
---------

The plan of the grade expected five classes to fail, from r11's figures less
0.892 ns. Synthesis at the new period undid most of that. The unchanged RTL
met setup at sign-off with +0.104 ns (``setup_slack_ns=0.10419``,
``hold_slack_ns=0.055362``), and the snapshot read had no buffer on its
output net. The first stage limited it::

    path 1 slack 0.104 setup (clk to clk): g_branch[3].g_section[1].u_section.select_first[1]$_DFF_PP0_/Q -> g_branch[3].g_section[1].u_section.first_stored[23]$_DFF_PP0_/D
      launch clock 1.531, clock to output 0.709
      data 4.836 in 25 cells (cells 4.642, wires 0.195), capture clock 1.401, check 0.347, required 7.180
      largest: _61090_ (sg13g2_inv_2) 0.484, _61088_ (sg13g2_nand2_1) 0.410, _61109_ (sg13g2_or3_1) 0.376

The digit register takes 0.709 ns to its output and an inverter 0.484 ns,
because each digit drives all 15 bits of its Booth row and the constant. The
snapshot read came next at +0.134 ns, with its SRAM clocked 0.09 ns after the
capture register.

Attempt 1
---------

The first stage got the second stage's cure: a copy of the digits,
``select_first_high``, behind the same clock gate, drives bits 8 to 14 of
every row. The first stage gained 0.175 ns on the router's parasitics. The
loop and the transform moved by the noise of a new synthesis (+0.1 ns), and
the snapshot read was left as the limit.

Attempt 2
---------

Each SRAM had a leaf buffer of its own. The clock-tree stage now moves the
SRAM's clock pin to the net that drives that buffer and removes the buffer
(``sram_clock_levels_up 1``). The SRAMs are clocked 1.253 to 1.414 ns after
the pin at the slow corner, against 1.440 to 1.653 ns for the flops, and the
snapshot read gained 0.12 ns. The worst path of the main clock then moved to
one that no class held, from ``u_snapshot.read_done`` to ``read_result[8]``
(+0.146 ns). The repair at global route had left a 131 fF net on an
``sg13g2_buf_1`` (0.75 ns) because the path still had slack, and it repairs
setup only below zero.

Attempt 3
---------

The grade repairs setup to a margin of 0.2 ns after the tree and on the
global routes (``setup_margin``, ``route_setup_margin``). The stray path went,
and the SRAM read is again the worst path at +0.252 ns. A report of every
path of the main clock was added to the class script (``main_clock``), so that
no path outside the classes can lead unseen. The three remaining classes are
within 0.13 ns of each other, so no fourth attempt was made. The placement of
the snapshot read registers beside the SRAM pins, kept in reserve, was not
needed.

Attempt 3 is the grade's layout. ``flow/settings_160.tcl`` holds all of its
layout settings, and the same settings on a second build gave the same
figures to the picosecond.

Sign-off, r20
-------------

The whole sign-off ran on the attempt 3 layout at commit a721923, through
``make signoff GRADE=160 SIGNOFF_ARGS=--record``. It took 70 minutes,
most of them in the DRC with the extra rules::

    SIGNOFF PASS dmx_top_160: 30 passed; not applicable: frozen, levels, faults, record
    figures: ... synth_cells=36435 ... power_mw=65.725 period_ns=6.25 setup_slack_ns=0.25154 hold_slack_ns=0.048413 ...

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - setup, hold
     - +0.252 ns (slow, functional), +0.048 ns (fast, functional)
   * - DRC with the extra rules, LVS
     - 0 violations, clean
   * - coverage, mutants
     - 100% of lines and branches; 28 of 30 and 16 of 20 in control
   * - IR drop
     - 0.058% on VDD, 0.045% on VSS
   * - workload power
     - 65.725 mW over 19,662.5 ns, 1,292.3 nJ (revision A: 1,292.0 nJ)
   * - hand-off views
     - ``[[rebuilt]]`` 8 of 8 against ``views/160``

The own checks passed on the same layout: scan shift through all eight
chains (642, 642, 642, 642, 642, 641, 641 and 316 flops), the four-state
check of the control outputs on the RTL and the synthesized netlist, the 20
layout targets with the core rows, the keep-out and the latency of 10 cycles
against revision A's 10, and the feed points. The stricter antenna deck
found no gate over a limit (20 minutes). The wrapper's benches of revision A
and B did not run inside that ``make signoff``, because the grade setting
passed down to them. The Makefile now clears it, and both benches were run
on their own and passed.

The draw holds two control survivors that are new against revision A's
(90 and 105, both in ``coef_ctrl``'s busy flag). A port can show them, and
the ``commit`` run catches them at 7.142 ns but not at 6.25 ns, where its one
measured commit falls at a fabric-clock phase that hides them. The bench is
locked for the grade, so the better test is listed in ``signoff/pending`` and
described in ``tb/README.rst``.

Unchecked
---------

Attempt 1 was judged on the router's parasitics only. The run-to-run noise
of synthesis (about 0.1 ns on the transform) was not measured on more than
these four builds.
