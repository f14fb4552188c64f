r01: first synthesis and the number of sections
===============================================

The whole design was synthesized at ``SECTIONS`` = 3 with the functional
constraints at the slow corner (``make synth``). The cell count decides
``SECTIONS``: the value whose count comes nearest 32,000 cells.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells (no macros)
     - 36,106 at the first synthesis, 36,108 after the control RTL settled
   * - logic cells (no buffers or ties)
     - 35,822
   * - registers
     - 4,490
   * - clock gates
     - 42
   * - cell area
     - 535,354 um2
   * - SRAM area
     - 580,331 um2

One section synthesized alone takes 1,396 cells, and the seven branches
carry seven sections per step of ``SECTIONS``, so the neighbouring values
come to about 26,400 cells at two sections and 45,900 at four. Three
sections is nearest to 32,000 (4,100 over, against 5,600 under at two), so
``SECTIONS`` stays at 3.

Synthesis reported a worst setup slack of -0.52 ns at its own wire
estimate, all of it in the sections (``y``, ``y_feedback``, ``first_stored``).
With no wire load the loop arrived at 4.93 ns. The placed figures of r03
replace both estimates.
