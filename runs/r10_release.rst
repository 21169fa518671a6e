r10: release 1.0
================

Release 1.0 is commit 5943cdd. It holds the averaging
correlator, the exact restart checks, the size record, the designed band
trees and the hand-off of the layout of e87d92f, to which it adds only
documents. A clean checkout (empty ``build``) ran ``make signoff`` with 8
threads, then ``signoff run signoff/afc.toml --release --out
build/afc/release`` in the same checkout.

make signoff
------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  placement    3 of 3 items passed, 34 s
   PASS  structure    7 of 7 items passed, 47 s
   PASS  bench        16 of 16 items passed, 62 s
   PASS  grid         7 of 7 items passed, 63 s
   PASS  antenna      1 of 1 items passed, 81 s
   PASS  equiv        6 of 6 items passed, 124 s
   PASS  parasitics   3 of 3 items passed, 134 s
   PASS  electrical   19 of 19 items passed, 134 s
   PASS  macros       11 of 11 items passed, 134 s
   PASS  crossings    12 of 12 items passed, 135 s
   PASS  coverage     3 of 3 items passed, 138 s
   PASS  slack        39 of 39 items passed, 139 s
   PASS  corners      12 of 12 items passed, 143 s
   PASS  exceptions   3 of 3 items passed, 323 s
   PASS  constrained  19 of 19 items passed, 323 s
   PASS  clocks       19 of 19 items passed, 323 s
   PASS  sdc          22 of 22 items passed, 324 s
   PASS  power        5 of 5 items passed, 503 s
   PASS  routing      6 of 6 items passed, 568 s
   PASS  rtl          7 of 7 items passed, 703 s
   PASS  lvs          11 of 11 items passed, 776 s
   PASS  ir           2 of 2 items passed, 822 s
   PASS  mutants      2 of 2 items passed, 997 s
   PASS  drc          3 of 3 items passed, 1041 s
   PASS  gatesim      22 of 22 items passed, 1218 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS afc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   utilization: PASS
   scan_shift: PASS
   xcheck: PASS
   xcheck: PASS
   clock_report: PASS (slow corner)
   clock_report: PASS (fast corner)
   stop_restart: PASS

Release run
-----------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  placement    3 of 3 items passed, 35 s
   PASS  structure    7 of 7 items passed, 43 s
   PASS  bench        16 of 16 items passed, 50 s
   PASS  grid         7 of 7 items passed, 73 s
   PASS  antenna      1 of 1 items passed, 75 s
   PASS  equiv        6 of 6 items passed, 107 s
   PASS  crossings    12 of 12 items passed, 114 s
   PASS  parasitics   3 of 3 items passed, 118 s
   PASS  electrical   19 of 19 items passed, 119 s
   PASS  macros       11 of 11 items passed, 124 s
   PASS  slack        39 of 39 items passed, 128 s
   PASS  corners      12 of 12 items passed, 130 s
   PASS  coverage     3 of 3 items passed, 136 s
   PASS  constrained  19 of 19 items passed, 278 s
   PASS  clocks       19 of 19 items passed, 279 s
   PASS  exceptions   3 of 3 items passed, 279 s
   PASS  sdc          22 of 22 items passed, 279 s
   PASS  power        5 of 5 items passed, 471 s
   PASS  rtl          7 of 7 items passed, 603 s
   PASS  routing      6 of 6 items passed, 684 s
   PASS  ir           2 of 2 items passed, 821 s
   PASS  lvs          11 of 11 items passed, 850 s
   PASS  drc          3 of 3 items passed, 885 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 988 s
   PASS  gatesim      22 of 22 items passed, 1504 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS afc: 30 passed; not applicable: frozen, rebuilt, levels, faults
           note: the kit's extra rules were not run: this is a release of over 10,000 cells

Extra DRC rules
---------------

The kit's extra DRC rules, which the whole runs leave out
(``[decks] extra_rules = false``), ran once on the GDS of e87d92f, the layout
of the release, in a run of their own: ``signoff run --only drc`` with a copy
of ``signoff/afc.toml`` that sets ``extra_rules = true``, outside the
repository, and its own ``--out``. The GDS of the release checkout is the
same file (its DEF and netlist are equal byte for byte, and its GDS record for record once the date stamps are left out).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2220 s
           drc | deck | ran 862 KLayout rules; 0 violations
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r09 (19e1284)
     - r10 (release)
   * - Verdict
     - PASS
     - PASS (release)
   * - Setup slack, slow, ``func`` (ns)
     - +1.009
     - +1.006
   * - Setup slack, slow, ``shift`` (ns)
     - not recorded
     - +2.193
   * - Hold slack, fast, both modes (ns)
     - +0.099
     - +0.076 (``shift``), +0.100 (``func``)
   * - Power (mW)
     - 118.1
     - 118.0
   * - IR drop, worst rail
     - not recorded
     - 0.147% (``VSS``)
   * - Placed cells (sign-off)
     - not recorded
     - 58,565
   * - Wire length (m)
     - 2.92
     - 2.92
   * - Clock skew, sign-off figure (ns)
     - not recorded
     - 0.496
   * - Coverage, lines and branches
     - 99.3%, 93.5%
     - 99.3%, 93.5%
   * - Mutants, all and control
     - 26 of 30, 16 of 20
     - 26 of 30, 16 of 20
   * - Longest scan chain (flops)
     - 1,790
     - 997

Trees of the release layout
---------------------------

From ``make check-clocks`` on the release layout (the tree reports that
``make handoff`` hands over). Levels count cells from the clock port, or from
the releasing register, to the deepest sink.

.. list-table::
   :header-rows: 1

   * - Tree
     - Levels
     - Buffers and inverters
     - Skew, slow and fast (ns)
     - Latest arrival, slow (ns)
     - Worst recovery, slow, and removal, fast (ns)
   * - ``clk_core``
     - 21
     - 602
     - 0.280, 0.105
     - 1.777
     - 
   * - ``clk_reg``
     - 5
     - 59
     - 0.013, 0.006
     - 1.736
     - 
   * - ``clk_band0``
     - 9
     - 301
     - 0.367, 0.175
     - 1.638
     - 
   * - ``clk_band1``
     - 9
     - 301
     - 0.268, 0.144
     - 1.604
     - 
   * - band 0 reset
     - 7
     - 47
     - 
     - 
     - +5.666, +0.361
   * - band 1 reset
     - 8
     - 53
     - 
     - 
     - +5.612, +0.346

The band clock trees keep the 9 levels of r05. The band reset trees end 7 and
8 levels deep, one more than in r05 on the smaller netlist, since the clock
tree stage's repair again added buffers at their leaves. The core clock tree,
which the tree builder still makes, grew to 21 levels with the averaging
correlator's 2,000 flops.

Stop-restart on the final netlist
---------------------------------

``make check-stop-restart`` ran the bench's stop-restart run on the final
netlist of the release and wrote its report, which ``make handoff`` hands
over:

.. code-block:: text

   Cycles used: 34191 core cycles (under 50000)
   Band 0: 8 stops (4 graceful, 4 abrupt), restarted by 2 command, 4 port reset, 2 clock return.
   Band 1: 8 stops (4 graceful, 4 abrupt), restarted by 2 command, 4 port reset, 2 clock return.
   Most restart samples: 12 (at most 64).
   Longest register wait: 3 register cycles (at most 32).
   Band 0: 891 samples compared with the reference, 0 mismatches, 0 samples not compared with it.
   Band 1: 882 samples compared with the reference, 0 mismatches, 0 samples not compared with it.
   Verdict: PASS

Not run in this record: the hand-off read-back (``make check-handoff``) ran
on the layout of e87d92f, which is the release layout, and passed with the
views within 0.004 ns of the flat timing at every budgeted port.
