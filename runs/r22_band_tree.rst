r22: clock tree leaves grouped by place
=======================================

Releases 1.2 and 1.3 had a ``clk_band0`` skew of 0.567 ns at the slow
corner against the limit of 0.6 ns. The tree builder split a net's loads
into groups of at most eight by count alone, and put macro clock pins in
groups of their own, so a group could string along a whole memory column.
On the layout of commit b47c2b4 (the tracking guard folded into the RTL) the
same builder gives 0.361 ns. Its longest leaves are still those of the count
split: one ``clk_band1`` leaf joins lane 1's coefficient memory and capture
1 across 1,811 um, one ``clk_core`` leaf joins both capture memories across
706 um, and ``clk_band0`` leaves of eight registers reach 550 to 800 um
across lane 0's memories.

.. code-block:: text

   clk_band1_gated_012619  sg13g2_buf_16  wire 0.2142 pF  2 macro pins  span 1811.3 um
   clk_band0_gated_012095  sg13g2_buf_16  wire 0.1662 pF  8 registers   span  553.8 um  arrival 1.778-1.815 ns
   clk_core_tree_013773    sg13g2_buf_16  wire 0.0660 pF  2 macro pins  span  705.6 um

The leaves are now grouped by place (``split_by_place`` in
``flow/balanced_tree.tcl``). Each cut runs across the longer side of the
group at the widest gap near the middle of the count, and a group is cut
again until it has at most eight loads within ``clock_leaf_span`` (200 um)
of half perimeter. A macro's two clock pins then share a leaf of their own,
and no leaf reaches across a macro. The levels above the leaves are still
cut by count, and the reset trees are built as before.

Results
-------

From ``make check-clocks`` on the final layout of each build (extracted
parasitics), and the flow's final timing report. Levels count cells from the
clock's source to the deepest register; the largest leaf wire is from the
same parasitics.

.. list-table::
   :header-rows: 1

   * - Domain, corner
     - Levels
     - Insertion min to max (ns)
     - Skew (ns)
     - Largest leaf wire (pF)
     - Tree buffers
   * - ``clk_core``, slow
     - 10, 10
     - 1.396 to 1.621, 1.433 to 1.658
     - 0.226, 0.225
     - 0.081, 0.034
     - 501, 657
   * - ``clk_core``, fast
     - 10, 10
     - 0.590 to 0.684, 0.605 to 0.702
     - 0.094, 0.097
     - 0.064, 0.027
     - 501, 657
   * - ``clk_reg``, slow
     - 9, 9
     - 1.579 to 1.704, 1.574 to 1.666
     - 0.125, 0.092
     - 0.033, 0.030
     - 61, 72
   * - ``clk_reg``, fast
     - 9, 9
     - 0.671 to 0.722, 0.666 to 0.700
     - 0.051, 0.035
     - 0.026, 0.023
     - 61, 72
   * - ``clk_band0``, slow
     - 10, 10
     - 1.454 to 1.815, 1.458 to 1.798
     - 0.361, 0.340
     - 0.166, 0.036
     - 322, 443
   * - ``clk_band0``, fast
     - 10, 10
     - 0.623 to 0.803, 0.624 to 0.761
     - 0.180, 0.137
     - 0.131, 0.028
     - 322, 443
   * - ``clk_band1``, slow
     - 10, 10
     - 1.443 to 1.712, 1.444 to 1.755
     - 0.269, 0.310
     - 0.214, 0.034
     - 322, 436
   * - ``clk_band1``, fast
     - 10, 10
     - 0.618 to 0.721, 0.620 to 0.756
     - 0.102, 0.136
     - 0.168, 0.027
     - 322, 436

Each cell gives the figure before, then after. Timing from ``final.log``:

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - Setup, slow corner (worst, ``clk_band0``)
     - +0.991 ns
     - +0.879 ns
   * - Hold, fast corner
     - +0.114 ns
     - +0.113 ns
   * - Clock gate enables, slow setup and hold
     - +1.762 ns, +0.997 ns
     - +2.288 ns, +0.998 ns
   * - Clock gate enables, fast setup and hold
     - +4.382 ns, +0.355 ns
     - +4.535 ns, +0.353 ns
   * - Tree power by the tree report, four domains, slow corner
     - 5.065 mW
     - 5.144 mW

Every leaf now drives at most 0.036 pF, and the root branch of
``clk_band0`` spans 1.604 to 1.760 ns at the slow corner, against 1.562 to
1.815 ns before. The skew of the bands stays above 0.3 ns, because the
largest differences now lie above the leaves. The twin gate's ten registers
arrive first (1.458 ns, a chain of four lightly loaded ``sg13g2_buf_4``),
the detector's and the cancel output's gated branches follow at 1.52 to
1.55 ns, and the capture word and lane 0 history branches arrive last at
1.72 to 1.80 ns. In the upper levels, stages of one level take 0.12 to
0.28 ns, from ``sg13g2_buf_4`` driving 0.02 pF to ``sg13g2_buf_16`` driving
0.2 pF of wire. ``clk_band1`` lost 0.041 ns at the slow corner. Its root
branch now reaches 1.755 ns, and its extra leaves were not traced further.

Tried and left out
------------------

These variants were built to the final layout or judged at the clock tree
stage, and none improved on the committed one:

* Upper levels grouped by place too, with the span doubled at each level:
  ``clk_band0`` 0.371 ns, ``clk_band1`` 0.356 ns and ``clk_core`` 0.313 ns
  at the slow corner, since lone loads get buffers of their own whose light
  stages arrive early.
* Upper levels of fanout 4 or 2: 0.440 and 0.613 ns for ``clk_band0`` at
  the tree stage.
* Every buffer below the trunks resized from ``sg13g2_buf_2`` to
  ``sg13g2_buf_16`` until each stage took 0.20 +- 0.02 ns with placement
  parasitics: 0.438 ns for ``clk_band0`` and 0.458 ns for ``clk_core`` on the
  final layout, because the placement estimate takes clock wires at
  2.5 ohm/um where the routed Metal4 and Metal5 wires have about a quarter.
* The twin gate's chain built from ``sg13g2_buf_1`` or ``sg13g2_buf_16``:
  its registers arrived 0.06 and 0.15 ns earlier still.
* A leaf span of 300 um with macro pairs on one leaf: 0.343 and 0.338 ns
  for the bands.

Not checked
-----------

The skew aim of 0.3 ns is not met for ``clk_band0`` (0.340 ns) or
``clk_band1`` (0.310 ns) at the slow corner; every domain passes the limit
of 0.6 ns at both corners. The sign-off was not run, so the power on the
workload (limit 92.3 mW), the sign-off's slack, electrical and clock checks
and the gate-level runs were not checked on this layout. The reset trees
were not changed. Their worst recovery at the slow corner went from
+5.810 to +5.931 ns and their worst removal at the fast corner from +0.198
to +0.232 ns, and no tree moved by more than 0.1 ns.
