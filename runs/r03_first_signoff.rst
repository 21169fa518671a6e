r03: first whole sign-off
=========================

The first whole sign-off ran on the layout of run r02 E (commit 4301811's
flow, RTL of commit bbdaedf), with the kit's extra DRC rules in. It took 57
minutes, most of it in the extra DRC rules.

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 51 s
           fail unread_input: 13 unread inputs not listed under [[allow]] what = "unread_input":
           s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1], s_axi_wdata[24] and 8 more
   PASS  slack        39 of 39 items passed, 158 s
   PASS  crossings    12 of 12 items passed, 166 s
   PASS  gatesim      20 of 20 items passed, 469 s
   PASS  mutants      2 of 2 items passed, 528 s
   PASS  lvs          11 of 11 items passed, 958 s
   PASS  drc          3 of 3 items passed, 3412 s
   SIGNOFF FAIL afc (not signed off): 28 passed; failed: structure, record;
   not applicable: frozen, rebuilt, levels, faults

Two checks failed. The register port has 13 input bits that no register
uses (address bits 1:0, write data byte 3 and its strobe), and the structure
check fails an unread input unless it is listed with its reason, so they are
now listed under ``[[allow]]``. The record check found no
``runs/signoff.csv``, since no run had recorded its figures yet. The next run
records them, and the one after it compares.

The main figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow corner
     - +1.427 ns
   * - Hold slack, func, fast corner
     - +0.076 ns
   * - Setup slack, shift, slow corner
     - +2.816 ns
   * - Clock skew (sign-off's figure)
     - 0.455 ns
   * - Clock latency
     - 1.568 ns
   * - Power on the workload, typical corner
     - 103.9 mW (42.1 mW in the macros)
   * - Static IR drop
     - 0.093%
   * - Placed instances (no fill)
     - 46,142
   * - Wire length
     - 2,286,584 um
   * - Router and DRC violations
     - 0 and 0
   * - Lines and branches covered
     - 99.4% and 93.9%
   * - Mutants caught, whole draw and control logic
     - 90% and 85%

The project's own checks all passed on the same layout: starting
utilization 51.89% and final 53.48%; clock skew per domain at most 0.296 ns
and insertion at most 1.649 ns at the slow corner; all eight scan chains
shifted a pattern through on the final netlist; no control output was
unknown after any reset in the four-state runs of the RTL and the final
netlist; and the stop-restart run on the final netlist gave a restart of 12
samples, a register wait of 3 cycles and a latency of 6 cycles.

The kit's extra DRC rules passed here. Later runs leave them out, as a
release of a block of this size does, because they take most of an hour on
one core each.
