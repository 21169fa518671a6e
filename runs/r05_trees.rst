r05: designed band clock and reset trees
========================================

The routed layout of r04 had band clock trees 20 and 22 cells deep and band
reset trees 8 and 10 cells deep, where a band's 2,002 clock pins need about
five levels of fanout 8 below its gates. Both runs below start from the same
placement (the r04 netlist) and go through routing, the ECO and the final
extraction, with 4 threads.

Cause
-----

The tree reports of the r04 flow showed four sources of depth:

- The tree builder placed a repeater every 150 um (``-distance_between_buffers``),
  so the 650 um from each band's south pins to its gates, which the placer
  had put in the middle of the band, took six inverters.
- Below the root gate the builder branched mostly two ways at each upper
  level, with inverter pairs and further repeaters, and filled its leaves with
  4 or 5 registers on average. That took 14 more levels.
- The twin gate hung behind a padding chain of six buffers (``buf_1`` to
  ``buf_8``), which delayed its dozen registers to meet the gated branch.
- The band resets were buffered by the repair after placement as chains of
  ``buf_1`` and ``buf_2``, eight and ten cells long.

No hold buffer sat on a band clock net in either run.

Fix
---

``flow/clock_trees.tcl`` builds each band tree before the tree builder runs.
A root buffer and both gates are placed at the band's clock pin. Each gate
drives a trunk of ``buf_16`` cells at most 500 um apart to the middle of its
registers, and three balanced levels of at most eight loads fan out from the
hub, each cell sized by its load and placed at the middle of its group. Each
macro's two clock pins share a leaf of their own, because a first try that
mixed them with registers gave leaves up to 480 um wide and 0.58 ns of skew
in the placement estimate. The
twin gets the same number of trunk cells and levels. The tree builder then
builds only the core and register trees, with the band nets held
``dont_touch``.

``flow/reset_trees.tcl`` finds the net that drives most of each band's reset
pins, takes out its buffers and builds a trunk from the synchronizer's test
bypass multiplexer and two balanced levels of at most eight pins. Both scripts
find their cells and nets by query, so a new netlist needs no change.

Results
-------

Figures are from ``make check-clocks`` on each final layout. Levels count the
cells from the clock port to the deepest register. Power is that of the tree
cells with their nets, at the default activity.

.. list-table::
   :header-rows: 1

   * - Figure
     - Band 0 before
     - Band 0 after
     - Band 1 before
     - Band 1 after
   * - Clock levels (port to register)
     - 20
     - 9
     - 22
     - 9
   * - Clock buffers and inverters
     - 632
     - 301
     - 630
     - 301
   * - Insertion, slow, min to max (ns)
     - 1.335 to 1.632
     - 1.283 to 1.588
     - 1.364 to 1.649
     - 1.311 to 1.527
   * - Skew, slow (ns)
     - 0.296
     - 0.305
     - 0.285
     - 0.216
   * - Insertion, fast, min to max (ns)
     - 0.555 to 0.676
     - 0.549 to 0.692
     - 0.596 to 0.709
     - 0.546 to 0.669
   * - Skew, fast (ns)
     - 0.121
     - 0.143
     - 0.113
     - 0.124
   * - Clock tree power, slow (mW)
     - 3.257
     - 3.115
     - 3.714
     - 3.488
   * - Clock tree power, fast (mW)
     - 4.939
     - 4.751
     - 5.655
     - 5.324
   * - Reset levels
     - 8
     - 6
     - 10
     - 7
   * - Reset buffers
     - 53
     - 52
     - 64
     - 58
   * - Worst recovery slack, slow (ns)
     - 4.992
     - 5.598
     - 4.554
     - 5.550
   * - Worst removal slack, fast (ns)
     - 0.336
     - 0.464
     - 0.297
     - 0.463

The core and register trees are the tree builder's in both runs: 14 and 15
levels, 0.240 and 0.236 ns of skew at the slow corner, and 1.957 and 1.925 mW.
The flow's own timing after the final extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup WNS, slow (ns)
     - +1.384
     - +1.058 (``clk_band0``)
   * - Hold WNS, fast (ns)
     - +0.069
     - +0.043 (``clk_band1``)
   * - Hold WNS, slow (ns)
     - +0.238
     - +0.210

Each band's trees now end within 0.6 ns of skew and 3.0 ns of insertion at
both corners, and every reset endpoint meets recovery and removal at both.
The band 0 skew at the slow corner is 9 ps wider than before, which still
leaves half of the target. Setup slack fell by 0.33 ns on a band path, and the
shallower trees are kept because every target still holds with margin.

The report was seen to fail on a bad input. With the slow SPEF's capacitance
unit raised from 1.12 to 40 pF it printed, among others:

.. code-block:: text

   clock_report: FAIL: clk_band0 skew 8.019 ns exceeds 0.6 ns
   clock_report: FAIL: clk_band0 insertion 13.146 ns exceeds 3.0 ns
   clock_report: FAIL: clk_core reset from u_core_reset.stage2$_DFF_PN0_: recovery slack -13.123 ns, removal slack 6.581 ns

Open points
-----------

The reset trees are built four levels deep, but the repairs after them added
buffers again, so the final trees are six and seven levels deep. A trace of
band 0's deepest path on a later rebuild (same commit, 4 threads) found two
buffers named by the repair at the leaves, below a ``buf_1`` and a ``buf_2``
of the tree. They were in place after the clock tree stage, whose design
repair buffers nets ahead of reset pins against crosstalk even with the tree's
nets held ``dont_touch``. Holding the same nets ``dont_touch`` around the
routing and ECO repairs changed nothing (52 and 57 cells, against 52 and 58),
so that change was not kept.
The core clock still has a seven-cell trunk from its corner pin, which this
run left to the tree builder.

The partial sign-off (slack, clocks and electrical) passed on the new layout:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 90 s
   PASS  slack        39 of 39 items passed, 90 s
   PASS  clocks       19 of 19 items passed, 188 s
   figures: period_ns=8.138 setup_slack_ns=1.137 hold_slack_ns=0.026301

It reads 0.321 ns of clock skew, 1.413 ns of latency and 77 ps of clock slew.
Its hold slack of +0.026 ns at the fast corner is 50 ps less than in r04
(+0.076 ns), and its setup slack of +1.137 ns is 0.29 ns less (+1.427 ns).
The partial sign-off was not run on the layout before the change. DRC, LVS,
IR drop, the testbench on the routed netlist and equivalence were not run on
the new layout.
