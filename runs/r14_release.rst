r14: release 1.2
================

Release 1.2 is commit 8f7bded. It holds the register clock gating of r13 and
the coefficient writes left out, which bring the power on the sign-off's
workload from 115.4 mW (release 1.1, r12) to 90.8 mW against the goal of
92.3 mW, and it doubles the sign-off's time-outs. A clean checkout (empty
``build``) ran ``make signoff`` with 8 threads, then ``signoff run
signoff/afc.toml --release --out build/afc/release`` in the same checkout,
and the kit's extra DRC rules on its GDS in a run of their own.

A first try on commit 50b1f71
-----------------------------

The same steps on commit 50b1f71, one commit earlier, failed the sign-off's
gate-level simulation alone. The kit's extra DRC rules ran beside it on one
more core.

.. code-block:: text

   FAIL  gatesim      22 of 24 items passed, 2127 s
           fail final/test=margin20: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes
           fail final/test=carrier: fails from seed1: no verdict after 20 minutes
   SIGNOFF FAIL afc (not signed off): 29 passed; failed: gatesim; not applicable: frozen, rebuilt, levels, faults

The runs did not fail: they had no verdict when their 20 minutes ran out.
In r13, on a quieter machine, the final netlist's margin20 run took 940 s.
The gated netlist runs about twice as long in the simulator as release
1.1's, as the bench's runs show (112 s in all under the release's load,
against 57 s for release 1.1). Commit 8f7bded sets ``patience = 2`` in
``signoff/afc.toml``, which doubles every time-out of the sign-off, and
changes nothing else. Its layout is the same, byte for byte in the DEF, as
50b1f71's and r13's.

make signoff
------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  placement    3 of 3 items passed, 28 s
   PASS  structure    7 of 7 items passed, 37 s
   PASS  antenna      1 of 1 items passed, 70 s
   PASS  grid         7 of 7 items passed, 81 s
   PASS  bench        17 of 17 items passed, 84 s
   PASS  equiv        6 of 6 items passed, 113 s
   PASS  crossings    12 of 12 items passed, 118 s
   PASS  macros       11 of 11 items passed, 118 s
   PASS  coverage     3 of 3 items passed, 129 s
   PASS  electrical   19 of 19 items passed, 157 s
   PASS  parasitics   3 of 3 items passed, 158 s
   PASS  slack        39 of 39 items passed, 161 s
   PASS  corners      12 of 12 items passed, 162 s
   PASS  clocks       19 of 19 items passed, 372 s
   PASS  constrained  19 of 19 items passed, 372 s
   PASS  exceptions   3 of 3 items passed, 374 s
   PASS  sdc          22 of 22 items passed, 377 s
   PASS  routing      6 of 6 items passed, 421 s
   PASS  power        5 of 5 items passed, 448 s
   PASS  rtl          7 of 7 items passed, 661 s
   PASS  lvs          11 of 11 items passed, 740 s
   PASS  drc          3 of 3 items passed, 842 s
   PASS  ir           2 of 2 items passed, 939 s
   PASS  mutants      2 of 2 items passed, 1634 s
   PASS  gatesim      24 of 24 items passed, 1913 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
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

The run took 34 minutes from the empty ``build``, the flow and the
project's checks included, with the extra DRC rules of the first try still
running beside it for its first 15 minutes. Gate-level simulation was the
longest check (1,913 s): the final netlist's margin20 runs took 1,182 to
1,213 s each, at the old limit of 1,200 s, and carrier's 1,013 s. The
bench's runs took 112 s in all, which the sign-off notes as over the 40 s
that keep gate-level simulation and mutants quick.

Every figure equals r13's: power 90.81 mW (registers 30.38, macros 38.63,
clock trees 9.24, logic 12.57), setup +0.638 ns and hold +0.069 ns, IR drop
0.452%, 53,651 placed instances, coverage 99.3% of lines and 94.3% of
branches, mutants 27 of 30 and 17 of 20.

Release run
-----------

``signoff run signoff/afc.toml --release --out build/afc/release`` in the
same checkout took 30 minutes.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  placement    3 of 3 items passed, 33 s
   PASS  structure    7 of 7 items passed, 44 s
   PASS  antenna      1 of 1 items passed, 79 s
   PASS  bench        17 of 17 items passed, 90 s
   PASS  grid         7 of 7 items passed, 107 s
   PASS  equiv        6 of 6 items passed, 117 s
   PASS  crossings    12 of 12 items passed, 123 s
   PASS  coverage     3 of 3 items passed, 137 s
   PASS  macros       11 of 11 items passed, 138 s
   PASS  electrical   19 of 19 items passed, 177 s
   PASS  parasitics   3 of 3 items passed, 177 s
   PASS  slack        39 of 39 items passed, 196 s
   PASS  corners      12 of 12 items passed, 197 s
   PASS  constrained  19 of 19 items passed, 312 s
   PASS  clocks       19 of 19 items passed, 317 s
   PASS  exceptions   3 of 3 items passed, 317 s
   PASS  sdc          22 of 22 items passed, 318 s
   PASS  routing      6 of 6 items passed, 487 s
   PASS  power        5 of 5 items passed, 628 s
   PASS  rtl          7 of 7 items passed, 716 s
   PASS  lvs          11 of 11 items passed, 902 s
   PASS  drc          3 of 3 items passed, 998 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  ir           2 of 2 items passed, 1093 s
   PASS  mutants      2 of 2 items passed, 1738 s
   PASS  gatesim      24 of 24 items passed, 1780 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS afc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Mutant survivors
----------------

The draw left six survivors, against five in r12. 15, 18, 91 and 92 are
r12's 14, 17, 91 and 92 at today's lines, and their verdicts were worked
through again on the gated RTL. 29 and 109 are new in the draw, and the
bench is locked, so no new test answers them in this release.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Change
     - Verdict
   * - 15
     - ``rtl/sram_2p_512x32.sv:66``, band 1's ``read_second`` inverted
     - Not visible, as for r12's 14. The inversion now reaches only the
       read register's clock gate, so the register loads the macro's word
       one edge early and holds it. A port reads at most every other cycle,
       so both consumers still see the same word. Only the timing of the
       two-cycle read shows it.
   * - 18
     - ``rtl/sync_3ff.sv:16``, the register write synchronizer's third
       stage never reset
     - Not visible, as for r12's 17. The stage differs only in the core
       cycle in which the register reset is caught, and every consumer is
       held by the same reset then. The new gate of the staged write can
       reload the stage once in that cycle, but nothing commits it, and a
       later commit reloads the stage first.
   * - 29
     - ``rtl/correlator.sv:713``, bit 15 of band 1's sum of magnitudes
       stuck at 0
     - Not visible, because no run reads band 1's sum. Only band 1's result
       passes read it, and run ``corr`` gives band 1 three of its 16 search
       windows and no result. The same change on band 0's sum also passes
       run ``corr``, since the sums move by 0.16 to 0.39 million against a
       smallest margin of 6.5 million. A test would drive band 1 with
       isolated impulses, so that every lag but the leakage's is exactly 0,
       and take it into tracking against the reference. The mutant's sum
       then wraps whenever bit 15 of the peak is set, and the window reads
       invalid.
   * - 91
     - ``rtl/correlator.sv:238``, the capture-failed condition stuck at 1
     - Not visible, as in r12. It needs a capture first armed exactly 15
       cycles into the arm, and a running band's arm is seen by the second
       cycle.
   * - 92
     - ``rtl/correlator.sv:1064``, a constant bit inverted in the logic of
       ``added``
     - Not visible, as in r12. The value only exists while ``window_open``
       is 0, which masks it in ``CORR_STATUS``, and every later use follows
       an arm that loads 0.
   * - 109
     - ``rtl/band_supervisor.sv:248``, a stopped band's coefficients kept
       valid in a clock loss
     - Not reached by the bench, though reachable. It differs only if the
       loss is declared in exactly the core cycle in which the stop report
       first arrives, and the band then loses its clock a second time
       before a restart. The restart is then cold in the design and warm in
       the mutant. A test would pause the band clock in the last drain
       cycles of a stop, sweep the pause until the supervisor declares the
       loss in that cycle, run the clock for more than 64 core cycles, stop
       it again for 32 and restart. The specification does not say which
       start that race should give, so it would need a sentence first.

Extra DRC rules
---------------

The kit's extra DRC rules, which the whole runs leave out
(``[decks] extra_rules = false``), ran once on the release checkout's GDS in
a run of their own: ``signoff run --only drc`` with a copy of
``signoff/afc.toml`` that sets ``extra_rules = true``, outside the
repository, and its own ``--out``, beside the release run.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2664 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked

The deck item ran 862 KLayout rules and passed, so they found no violation.
They ran once before, on the first try's GDS of 50b1f71 (whose DEF is the
same), in 2,728 s with the same result.

Hand-off views
--------------

``make handoff`` wrote the views again in the release checkout, one corner
to a session, and ``make check-handoff`` read them back: PASS, every port
met its budget from the views, within 0.004 ns of the flat timing, with the
least slack +0.095 ns (``s_axi_*`` inputs, hold, fast corner).

Release 1.1
-----------

A clean checkout of release 1.1's commit, 251fb72 (empty ``build``), ran
``make signoff`` at 8 threads beside today's locked limits, testbench and
cases in 16 minutes, after the release run. It gave SIGNOFF PASS with the
figures of r12 (115.41 mW, setup +1.317 ns, hold +0.088 ns, 51,927 cells
after synthesis), and the project's checks passed. Its gate-level
simulation took 804 s, against 1,780 s for release 1.2 in the release run.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  gatesim      24 of 24 items passed, 804 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS afc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Not checked
-----------

No capture simulation with a gate's enable held at 0, and no proof of the
gated RTL against release 1.1's RTL (review cases G1 and G4). The power
counts no glitches.
