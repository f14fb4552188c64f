r07: equivalence of the routed netlist, and a slew miss after routing
=====================================================================

Equivalence
-----------

The final netlist of r06 was given to the equivalence check
(``make equiv NETLIST=build/pnr/dmx_top.final.v``). The proof ended
undecided after 8 minutes, on the data of the three threshold flops of the
frame buffers::

    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found;
        name the reset, which may be fab_rst_n=0, rst_n=0
    diagnosis: suspect: g_subband[0].u_frame_buffer.at_threshold$_DFF_PP0_ (sg13g2_sdfrbpq_1) net at its data
    diagnosis: no trace: no run was found that reaches a case in which the designs part

The netlist of ``7_cts`` ends the same way, and that of ``6_dplace`` is
proved. Between the two, the cone of logic into ``at_threshold`` is the same
cell for cell, and only the flops' clock, reset and scan enable nets differ
(clock tree, reset and scan enable buffers). The setup repair at the clock
tree had swapped the pins of 30 gates, so r07 repaired setup with
``-skip_pin_swap -skip_gate_cloning``. Its ``7_cts`` netlist ended with the
same three points, so pin swapping is not the cause, and the options were
taken out again. Naming the resets in the job (``reset: {rst_n: 0,
fab_rst_n: 0}``, ``reset_cycles: 4``), as the checker proposes, was tried
on a copy of the job outside the project, on the r06 netlist. It ended
undecided too, after its search used up its share at 1,293 s::

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 1293 s;
        no-proof no relation between the registers was found; the reset leaves registers unset,
        so it may hold with unset_registers: chosen_after_reset

The cause is not found. The equivalence job belongs with the synthesis
tools and was not changed.

Slew after routing
------------------

The extracted layout of r07 had one slew violation that no earlier stage
had seen::

    load_slew9606/X    1.00    1.08   -0.08 (VIOLATED)

``load_slew9606`` (``sg13g2_buf_1`` at 305.8, 472.5 um, in the channel of
the ADC snapshot pair) drives ``load_slew9607`` at 304.8, 204.1 um, which
drives ``A_WEN`` of the two sub-band snapshot SRAMs. The global route
crossed the SRAMs between them on TopMetal1 (268 um), and the detailed
router took the net around the snapshot column instead, 1,152 um of wire.
A slew margin of 20 % in the design repair did not prevent it (1.16 ns in a
repeat), because the repair never saw the detour.

Fix
---

A routed repair stage (``9_eco``) was added between the detailed route and
the finish. It extracts the routed layout, checks slew, load, fanout, setup
and hold, and where one fails, repairs it in place, routes the changed nets
again and extracts again. The global route stage also checks slew on the
routes of new buffers and repairs them in up to three more rounds. The slew
and capacitance margins stayed.
