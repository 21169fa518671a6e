r22: clock tree leaves grouped by place, buffers sized by the timer
===================================================================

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

Not checked in the first step
-----------------------------

The skew aim of 0.3 ns is not met for ``clk_band0`` (0.340 ns) or
``clk_band1`` (0.310 ns) at the slow corner; every domain passes the limit
of 0.6 ns at both corners. The sign-off was not run, so the power on the
workload (limit 92.3 mW), the sign-off's slack, electrical and clock checks
and the gate-level runs were not checked on this layout. The reset trees
were not changed. Their worst recovery at the slow corner went from
+5.810 to +5.931 ns and their worst removal at the fast corner from +0.198
to +0.232 ns, and no tree moved by more than 0.1 ns.

Buffers sized by the timer
--------------------------

With the leaves grouped by place, the skew of the bands came from unequal
stage delays above the leaves. ``size_cell`` picks a buffer from the load
that the pins and the half perimeter predict, and it sees neither the input
slew nor the twin's and the gated branches' small loads. On the layout of
commit fc24b41, one level of the band trees held stages of 0.106 ns (the
twin's hub, 0.0006 pF of wire) beside stages of 0.259 ns
(``sg13g2_buf_16`` with 0.22 pF). The twin's chain of ``sg13g2_buf_4``
took 0.12 to 0.17 ns a stage against 0.18 to 0.26 ns on the root branch. A
gated branch such as the cancel output's drove a single ``sg13g2_buf_4``
from its gate over 0.001 pF.

The tree buffers are now sized against the timer once the trees stand
(``balance_tree`` in ``flow/balanced_tree.tcl``, called from
``flow/cts.tcl`` for each clock port before timing repair). The cells are
legalized first, so that the estimate sees their real places. From the
root down, each buffer tries ``sg13g2_buf_1`` to ``sg13g2_buf_16`` and
keeps the smallest size that brings the middle of the clock pins below it
within ``clock_balance_tolerance`` (0.05 ns) of the best that any size
reaches to the target. The target is the arrival that
``clock_balance_share`` (90%) of the tree's clock pins reach by, so most
buffers get smaller rather than larger. Light stages, such as the twin's
chain and the short gated branches, then get small cells and slow down,
and heavy stages keep large ones. The number of cells from the root to
every register is unchanged, and so is the buffer count.

The wire model was checked against the extracted parasitics of a final
layout. The estimate follows the extraction rules that
``flow/corners.tcl`` sets, not the platform's clock wire value, and its
arrivals at the register clock pins differ from the extracted ones by a
standard deviation of 0.007 to 0.016 ns per tree, after an offset of
about -0.05 ns that is common to each tree. With ``set_wire_rc -clock
-layer Metal4`` the deviation was 0.006 to 0.024 ns, so the sizing runs on
the rules' estimate.

.. code-block:: text

   balance_tree: clk_core 3598 clock pins, target 1.598 ns, 566 of 805 cells resized, arrival 1.401 to 1.648 ns, 14798 um2 before, 1.575 to 1.755 ns, 11062 um2 after
   balance_tree: clk_band0 2005 clock pins, target 1.674 ns, 372 of 467 cells resized, arrival 1.445 to 1.743 ns, 8375 um2 before, 1.643 to 1.821 ns, 5812 um2 after
   balance_tree: clk_band1 2005 clock pins, target 1.613 ns, 358 of 460 cells resized, arrival 1.424 to 1.670 ns, 8123 um2 before, 1.553 to 1.746 ns, 5734 um2 after

Results of the sizing
---------------------

From ``make check-clocks`` on the final layout of commit fc24b41 (before)
and of commit f0a03bd (after), with the largest leaf wire from the same
parasitics.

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
     - 1.433 to 1.658, 1.623 to 1.812
     - 0.225, 0.189
     - 0.034, 0.032
     - 657, 657
   * - ``clk_core``, fast
     - 10, 10
     - 0.605 to 0.702, 0.656 to 0.730
     - 0.097, 0.074
     - 0.027, 0.025
     - 657, 657
   * - ``clk_reg``, slow
     - 9, 9
     - 1.574 to 1.666, 1.658 to 1.777
     - 0.092, 0.119
     - 0.030, 0.030
     - 72, 72
   * - ``clk_reg``, fast
     - 9, 9
     - 0.666 to 0.700, 0.667 to 0.714
     - 0.035, 0.047
     - 0.023, 0.024
     - 72, 72
   * - ``clk_band0``, slow
     - 10, 10
     - 1.458 to 1.798, 1.694 to 1.922
     - 0.340, 0.228
     - 0.036, 0.038
     - 443, 443
   * - ``clk_band0``, fast
     - 10, 10
     - 0.624 to 0.761, 0.666 to 0.768
     - 0.137, 0.102
     - 0.028, 0.030
     - 443, 443
   * - ``clk_band1``, slow
     - 10, 10
     - 1.444 to 1.755, 1.607 to 1.829
     - 0.310, 0.222
     - 0.034, 0.030
     - 436, 436
   * - ``clk_band1``, fast
     - 10, 10
     - 0.620 to 0.756, 0.638 to 0.759
     - 0.136, 0.121
     - 0.027, 0.024
     - 436, 436

Timing from ``final.log`` and power from the tree report:

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - Setup, slow corner (worst)
     - +0.879 ns (``clk_band0``)
     - +1.117 ns (``clk_band1``)
   * - Hold, fast corner
     - +0.113 ns
     - +0.118 ns
   * - Clock gate enables, slow setup and hold
     - +2.288 ns, +0.998 ns
     - +2.171 ns, +0.891 ns
   * - Clock gate enables, fast setup and hold
     - +4.535 ns, +0.353 ns
     - +4.502 ns, +0.312 ns
   * - Tree power by the tree report, four domains, slow corner
     - 5.144 mW
     - 4.202 mW

Every domain is now at 0.228 ns or less at the slow corner and 0.121 ns or
less at the fast corner. The twin's ten registers are no longer apart. In
``clk_band0`` they arrive at 1.694 ns, 0.025 ns ahead of the earliest
register of the root branch, and in ``clk_band1`` at 1.743 ns, inside the
root branch's 1.643 to 1.829 ns. The latest registers of ``clk_band0`` are
still those of lane 0's history (up to 1.922 ns) and of the capture word
(up to 1.900 ns). Each of these gates sits at the middle of loads that
spread over some 300 um, so its drive buffer is already the largest size.

The latest arrivals rose by 0.07 to 0.15 ns, because most buffers got
smaller. The clock gate enables lost 0.03 to 0.12 ns of slack. The sizing
slows an early gated branch mostly above its gate, so the gate's clock
comes later against the registers that drive its enable.

Sizing variants
---------------

Each of these was built to the final layout or judged at the clock tree
stage:

* Clock wires at Metal4's values and a tolerance of 0.03 ns (commit
  24e6046): skew of 0.223, 0.199, 0.171 and 0.070 ns (``clk_band0``,
  ``clk_band1``, ``clk_core``, ``clk_reg``) at the slow corner and tree
  power 4.890 mW, but slow setup +0.754 ns and fast hold +0.094 ns.
* The extraction rules' estimate with a tolerance of 0.03 ns: skew of
  0.170, 0.221, 0.191 and 0.087 ns, with tree power 5.293 mW, above the
  first step's.
* The median arrival as target, Metal4's values and no tolerance: skew of
  0.253, 0.230, 0.164 and 0.060 ns, with tree power 7.365 mW, because many
  leaves became ``sg13g2_buf_16``.
* Each stage aimed at an equal share of the delay from the largest
  branch's top to the target, rather than at the middle of its clock pins:
  ``clk_band0`` 0.300 ns at the clock tree stage, with 31% more tree area
  in ``clk_core``.
* Buffers taken from the leaves up, alone or followed by a pass from the
  root down, with a tolerance of 0.03 ns: 0.179 to 0.233 ns at the clock
  tree stage, against 0.168 to 0.178 ns from the root down.

Not checked in this step
------------------------

The sign-off was not run on this layout, so the power on the workload, the
sign-off's slack, electrical and clock checks, and the gate-level runs were
not checked. The clock gate enables keep at least +0.891 ns (slow) and
+0.312 ns (fast) of hold slack, but they lost slack against the first
step. The reset trees were not changed. Their worst recovery at the slow
corner is +6.053 ns and their worst removal at the fast corner +0.239 ns.
