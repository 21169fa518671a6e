r21: release 1.3
================

Release 1.3 is commit ``2b9e895``. It holds release 1.2 unchanged (RTL,
bench, model, flow scripts and ``signoff/afc.toml`` with the survivor bench
added) and release 1.3 as the ECO of ``eco/`` on release 1.2's layout, with
its own configuration ``signoff/afc_eco.toml``.

What was run
------------

On a fresh clone of ``e440560`` with an empty ``build`` and 8 threads, and
then on ``2b9e895`` in the same build (that commit changes only
``runs/signoff.csv`` and the records, so no stage was redone):

#. ``make signoff``, which rebuilt release 1.2 from the RTL, signed it off,
   ran its project checks, built the ECO on its final database, signed that
   off and ran the same checks on the ECO's layout.
#. The kit's extra DRC rules on the ECO's GDS, once, beside the ECO's
   sign-off: ``signoff run --only drc`` with a copy of
   ``signoff/afc_eco.toml`` that sets ``extra_rules = true``, outside the
   repository, with its own ``--out``.
#. ``signoff run signoff/afc_eco.toml --release`` and ``signoff run
   signoff/afc.toml --release``, one after the other, each with its own
   ``--out``.
#. ``make check-handoff-eco``: the ECO's hand-off views, read back and
   timed against the flat timing of its layout.

Verdicts
--------

``make signoff`` on ``e440560`` took 80 minutes:

.. code-block:: text

   SIGNOFF PASS afc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL afc_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
     fail listed: 5 figures are not in runs/signoff.csv (--record writes them): excepted_endpoints,
       exceptions, max_delays_ns, multicycles, timed_endpoints

Every project check passed on both layouts: utilization (51.98% at the
start, 54.08% and 54.20% at the end), scan shift through the eight chains
(768 bits, the ECO with its own chain file), the four-state runs of the RTL
and both netlists, the clock trees at both corners, stop-restart, and the
extra benches' runs on each final netlist (2 on release 1.2's, 6 on the
ECO's, the guard runs taking 46 to 387 s each in the four-state simulator).

The record check failed because the partial ``--record`` runs of r20 had left
out the checks that measure the timing exceptions. ``2b9e895`` adds those five
figures, written by ``signoff run --only constrained,exceptions,sdc --record``
on the same layout; they equal this run's. The ECO was otherwise signed off
in full here, and the release run below passes record too.

The release run of the ECO on ``2b9e895`` (29 minutes):

.. code-block:: text

   SIGNOFF PASS afc_eco: 31 passed; not applicable: rebuilt, levels, faults

At a release only the main bench counts for coverage and mutants: lines
98.5% and branches 92.8%, and 26 of 30 and 18 of 20 mutants. The two extra
survivors of that count, 7 (the decode of ``CORR_AVG`` into G_t) and 30 (bit
15 of band 1's sum of magnitudes stuck at 0), are caught by runs
``guard_zero`` and ``sum_band1`` of the extra benches in the full run.

The release run of release 1.2's configuration on the same commit and build
(24 minutes):

.. code-block:: text

   SIGNOFF PASS afc: 30 passed; not applicable: frozen, rebuilt, levels, faults

with setup +0.638 ns, hold +0.069 ns and 90.812 mW, and 27 of 30 and 17 of 20
mutants by the main bench, as in r14.

Release 1.2 in this run
-----------------------

The release 1.2 part rebuilt the layout of r14 bit for bit in its figures:
setup +0.638 ns, hold +0.069 ns, 90.812 mW, 46,539 cells at synthesis, IR drop
0.452%. Its mutation check, with the survivor bench, caught 28 of 30 and 18
of 20 (27 and 17 by the main bench alone, which binds at a release).

Release 1.3
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (r14, r21)
     - Release 1.3 (r21)
   * - Setup, ``func`` slow / ``shift`` slow (ns)
     - +0.638 / +3.610
     - +0.095 / +3.529
   * - Hold, fast, both modes (ns)
     - +0.069
     - +0.069
   * - Gating slack, ``func`` setup / hold (ns)
     - +1.458 / +0.333
     - +1.350 / +0.333 (flow's report)
   * - Power on the workload (mW)
     - 90.812
     - 90.949
   * - IR drop, ``VSS`` / ``VDD``
     - 0.452% / 0.097%
     - 0.452% / 0.097%
   * - Placed instances
     - 53,651
     - 54,093
   * - Cells at synthesis (sign-off's count)
     - 46,539
     - 46,775
   * - Skew, slow: ``clk_core``, ``clk_reg``, ``clk_band0``, ``clk_band1`` (ns)
     - 0.209, 0.066, 0.567, 0.277
     - 0.205, 0.080, 0.567, 0.279
   * - Worst insertion, slow (ns)
     - 1.980 (``clk_band0``)
     - 1.980 (``clk_band0``)
   * - Coverage, lines / branches
     - 99.3% / 94.5%
     - 99.3% / 95.1%
   * - Mutants, all / control
     - 28 of 30 / 18 of 20
     - 28 of 30 / 18 of 20 (26 and 18 by the main bench alone)
   * - Frozen check
     - not applicable
     - ports, pins, pin order, outline, placement, clock trees, TopMetal1
       and TopVia1 unchanged; 1,300 cells added, 858 removed, 0 resized,
       0 moved, 3,069 nets rerouted

The survivors of release 1.3 are 15, 18, 91 and 92, the same four as in
release 1.2 after runs ``sum_band1`` and ``stop_loss_race`` (run r17).

Extra DRC rules
---------------

The kit's extra rules ran on the ECO's GDS in the release checkout, beside
the ECO's sign-off: 862 rules, 0 violations, 2,166 s.

Hand-off views
--------------

``make check-handoff-eco`` wrote the ECO's GDS, abstract, timing views of
both corners (each in a session of its own), netlist, parasitics, constraints
of both modes, tree reports and the stop-restart report into
``build/eco/handoff``, read them back as the chip does, and timed the 233
budgeted ports from them: PASS, every port group within 0.004 ns of the flat
timing of the layout.

.. code-block:: text

   Ports                Corner Check   Views    Flat    Diff  Written
   band0_tx_* output    fast   hold    0.144   0.144  +0.001    0.220
   s_axi_* input        slow   hold    0.317   0.318  -0.001    0.321
   band0_rx_* input     slow   setup   3.047   3.046  +0.001    3.012


Not run
-------

``make signoff`` was not repeated on a fresh clone of ``2b9e895`` itself,
because it takes 80 minutes and the session had no room for it after the
release runs. That commit differs from ``e440560`` only in
``runs/signoff.csv`` and the records.

