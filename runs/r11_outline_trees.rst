r11: outline at 52%, designed core clock tree and reset trees
=============================================================

The averaging correlator had raised the starting utilization of the
2414.88 x 1512.00 um outline to 58.63%, while the utilization check judged
the cell area of the RTL freeze and passed. The limits now bound the die area
at 4,130,000 um2. The floorplan now sizes the core from the cell area of the
netlist with its scan flops (933,302 um2 of cells, 1,071,433 um2 of macros),
and the utilization check judges that starting utilization and the die area
against the limits file. Run on the floorplan of release 1.0, the new check
fails:

.. code-block:: text

   utilization:   die 2414.88 x 1512.00 um, 3.6513 mm2
   utilization:   starting utilization 58.63%
   utilization: FAIL: starting utilization 58.63% is not 52 +- 1%

On the new outline it passes at 51.88%. Macros, pins and grid are placed by
the same query-based scripts. The floorplan check passes with every placement
rule of the plan: the band memory columns at the west and east edges with
200 um lane channels between them, band 1's column below the guard, the
converter pins south beside their bands, the capture memories along the
north edge over the core's logic, and the register and front-end pins north,
west of the guard, with ``clk_core`` 20.2 um from it.

The core clock tree was built by the tree builder, 19 to 21 levels deep from
a root in the corner beside the keep-out. It is now built as the band trees
are (``flow/core_tree.tcl``): a root buffer and the divider's clock gate at
the ``clk_core`` pin, a trunk of four cells to the middle of the core's
registers on Metal4 and Metal5, and balanced levels of at most eight loads.
The register clock's branch below the gate gets as many levels and trunk
cells, so that ``clk_reg`` and ``clk_core`` arrive together at the register
file (1.28 to 1.32 ns against 1.25 to 1.37 ns at the slow corner).

Every reset of more than 32 loads is now rebuilt from its synchronizer
(``flow/reset_trees.tcl``), the core, register and register-to-core resets
beside the band resets. The placement had buffered them with buffers and
inverter pairs, and the clock tree stage's setup repair sized the rebuilt
trees down and put inverter pairs into them again for the few data pins they
drive, which is why the band resets of release 1.0 ended 7 and 8 levels deep
where 4 were built. The rebuild now takes out inverter pairs too, hangs the
loads that the chain inverted on one inverter beside the synchronizer, and
keeps the trees out of every later repair.

Outline, before and after
-------------------------

Release 1.0 is the clean-checkout build of commit 5943cdd. The flow figures
are the flow's own, at the slow corner for setup and the fast corner for
hold; global-route overflow is that left after the last pass of the first
global route.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Outline of 52%, tree builder
     - Outline of 52%, designed trees
   * - Die (um)
     - 2414.88 x 1512.00
     - 2558.88 x 1602.72
     - 2558.88 x 1602.72
   * - Core (um)
     - 2394.72 x 1489.32
     - 2538.72 x 1580.04
     - 2538.72 x 1580.04
   * - Starting utilization
     - 58.63%
     - 51.88%
     - 51.88%
   * - Final utilization (cells and macros, no fill)
     - 60.61%
     - 53.59%
     - 53.59%
   * - Placed instances, final
     - 58,575
     - 58,623
     - 58,155
   * - Global-route wire length (um)
     - 4,002,562
     - 3,969,535
     - 3,966,527
   * - Detailed-route wire length (um)
     - 2,912,612
     - 2,889,657
     - 2,890,215
   * - Worst setup slack at placement (ideal clocks)
     - +0.821 ns
     - +0.097 ns
     - +0.097 ns
   * - Worst setup slack after routing
     - +0.963 ns
     - +1.127 ns
     - +1.256 ns
   * - Global-route overflow (tracks)
     - 4
     - 2
     - 2
   * - Hold buffers: tree stage, routing, ECO
     - 816, 65, 477
     - 778, 99, 413
     - 847, 58, 330

The slack at placement fell on a ``clk_band0`` path from the band
sequencer's tap counter into lane 1's LMS update, which spans the wider band
column with ideal clocks. The worst setup slack is +1.391 ns after the tree
stage.

Trees, before and after
-----------------------

From ``make check-clocks`` (the project's tree report) at the slow corner,
power with the fast corner's in parentheses. Levels count cells from the
clock port, or from the releasing register, to the deepest sink.

.. list-table::
   :header-rows: 1

   * - Tree
     - Release 1.0
     - Outline of 52%, tree builder
     - Outline of 52%, designed trees
   * - ``clk_core`` levels, buffers and inverters
     - 21, 602
     - 19, 819
     - 8, 467
   * - ``clk_core`` insertion, skew
     - 1.777 ns, 0.280 ns
     - 1.724 ns, 0.286 ns
     - 1.374 ns, 0.124 ns
   * - ``clk_core`` tree power
     - 6.760 mW
     - 5.089 mW
     - 4.836 mW (7.436 mW)
   * - ``clk_reg`` levels, buffers and inverters
     - 5, 59
     - 5, 59
     - 7, 56
   * - ``clk_reg`` insertion, skew
     - 1.736 ns, 0.013 ns
     - 1.677 ns, 0.015 ns
     - 1.320 ns, 0.036 ns
   * - ``clk_reg`` tree power
     - 0.379 mW
     - 0.303 mW
     - 0.367 mW (0.567 mW)
   * - Core reset (``u_core_reset``): levels, cells
     - 6, 50
     - 7, 45
     - 4, 33
   * - Register reset (``u_reg_reset``): levels, cells
     - 5, 36
     - 5, 41
     - 4, 35
   * - Register reset into the core's settings copies
       (``u_reg_file.u_reg_reset``): levels, cells
     - 11, 22
     - 3, 13
     - 4, 13
   * - Band 0 and band 1 resets: levels
     - 7 and 8
     - 7 and 7
     - 4 and 4
   * - Worst recovery (slow) and removal (fast), ``clk_core``
     - +4.589 ns, +0.231 ns
     - +4.872 ns, +0.232 ns
     - +6.226 ns, +0.232 ns
   * - Worst recovery (slow) and removal (fast), ``clk_reg``
     - +13.906 ns, +0.353 ns
     - +13.868 ns, +0.303 ns
     - +14.384 ns, +0.448 ns
   * - Worst recovery (slow) and removal (fast), band clocks
     - +5.612 ns, +0.260 ns
     - +5.539 ns, +0.263 ns
     - +6.132 ns, +0.264 ns

The band clock trees are unchanged (9 levels, 301 buffers each). The register
clock's branch is two levels deeper than the tree builder's, since it copies
the core's levels and trunk so that both clocks arrive together. That costs
nothing against the targets, and the tree builder's branch, balanced against
a deeper core tree, arrived at 1.66 to 1.68 ns. The worst removal of
``clk_core`` (+0.232 ns) is the divider's own one-flop reset, which no tree
drives.

Sign-off of this layout
-----------------------

``make signoff`` on commit 4ef74fa (8 threads) passed every check but the
record, whose figures had moved with the outline: die and core area, power
and setup slack. The bench's new runs were merged while it ran, so its
bench, gatesim and mutant checks are not counted for them here.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 107 s
   PASS  ir           2 of 2 items passed, 618 s
   PASS  lvs          11 of 11 items passed, 659 s
   PASS  drc          3 of 3 items passed, 795 s
   PASS  gatesim      22 of 22 items passed, 955 s
   FAIL  record       16 of 20 items passed, 0 s
   SIGNOFF FAIL afc (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Setup is +1.317 ns (``func``, slow corner), hold +0.088 ns (both modes, fast
corner), 115.4 mW and 0.102% of IR drop. ``runs/signoff.csv`` was then
recorded again from a run of bench, size, structure, placement, slack,
constrained, exceptions, power and routing with ``--record`` on the same
build. The project's checks passed: utilization, clock and reset trees at
both corners, scan shift, four-state and the stop-restart report.
