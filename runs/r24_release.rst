r24: release 1.4, the respin
============================

Release 1.4 lays the block out again on every layer. Release 1.3's tracking
guard, an ECO on release 1.2's layout, now stands in the RTL and the model
(its two patches applied, with no other functional change). The
identification register's low byte becomes a revision field built from one
tie cell per bit, the layout carries 49 clusters of spare cells for a later
metal-only revision, and the clock trees group their leaves by place and size
their buffers against the timer, which fixes ``clk_band0``'s skew of 0.567
ns at its cause. The locked bench of release 1.3 passes unchanged, and the
survivor and guard benches run as extra benches of ``signoff/afc.toml`` on
the RTL and on the final netlist.

The RTL of release 1.4 was frozen after the first routed run, on commit
``b47c2b4``: that layout passed 29 of the sign-off's 30 checks and failed
only the record of release 1.2's figures (setup +1.102 ns, hold +0.089 ns,
91.28 mW). No file of ``rtl/`` has changed since. Every later change is in
the layout: the spare cells (run r23, with the review of the plan), the
trees (run r22) and the slew bound below.

Slew bound on the sized trees
-----------------------------

With the spares and the sized trees together, the sign-off's clocks check
failed at the typical corner: eight clock pins of band 1's detector reached
153 ps against the limit of 150 ps. The sizing had put a ``sg13g2_buf_1``
behind their clock gate to drive eight flops, 0.242 ns of slew at the slow
corner. The sizing now leaves out any size whose slew passes 0.20 ns at the
slow corner, which keeps the typical corner near 0.13 ns:

.. code-block:: text

   fail slew/func/typ_1p20V_25C: 153.46 ps (at most 150), u_band1.u_detector.difference[24]$_DFF_P_/CLK; 8 of 7686 pins over
   slew/func/typ_1p20V_25C 133.07 ps (at most 150), u_band1.u_seq.update_delay[2]$_DFF_PP0_/CLK; 0 of 7686 pins over

Timing against releases 1.2 and 1.3
-----------------------------------

Worst slack in ns from the sign-off, at each mode and corner. Releases 1.2
and 1.3 are their release runs in r21.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.2
     - Release 1.3
     - Release 1.4
   * - setup, ``func``, slow / typical / fast
     - +0.638 / +2.585 / +2.928
     - +0.095 / +2.556 / +2.893
     - +1.173 / +2.451 / +2.856
   * - hold, ``func``, slow / typical / fast
     - +0.298 / +0.179 / +0.069
     - +0.298 / +0.179 / +0.069
     - +0.300 / +0.188 / +0.087
   * - setup, ``shift``, slow / typical / fast
     - +3.610 / +5.360 / +6.379
     - +3.529 / +5.313 / +6.350
     - +1.552 / +4.088 / +5.554
   * - hold, ``shift``, slow / typical / fast
     - +0.298 / +0.179 / +0.069
     - +0.298 / +0.178 / +0.069
     - +0.300 / +0.179 / +0.087
   * - clock gating enables, ``func``, setup slow / hold fast (flow)
     - +1.458 / +0.333
     - +1.350 / +0.333
     - +1.794 / +0.300
   * - clock gating enables, ``shift``, setup slow / hold fast (flow)
     - +5.548 / +0.255
     - +5.470 / +0.255
     - +4.043 / +0.224
   * - recovery, slow / removal, fast
     - not recorded
     - +5.959 / +0.230
     - +6.055 / +0.225

Setup at the slow corner in mode ``func`` is +1.173 ns, on band 0 lane 1's
history read into its update, against release 1.2's +0.638 ns. In mode
``shift`` the worst setup, +1.552 ns, runs from the ``reg_rst_n`` port,
which reaches the register resets directly in test mode, into a settings
register's data input, inside the shift budget of 10 ns.

Clock trees
-----------

From ``make check-clocks`` on the final layout (extracted parasitics).
Release 1.2's trees are also release 1.3's.

.. list-table::
   :header-rows: 1

   * - Domain, corner
     - Release 1.2: insertion (ns), skew (ns)
     - Release 1.4: insertion (ns), skew (ns), levels, buffers
   * - ``clk_core``, slow
     - 1.405 to 1.614, 0.209
     - 1.639 to 1.801, 0.162, 10, 671
   * - ``clk_reg``, slow
     - 1.564 to 1.630, 0.066
     - 1.733 to 1.862, 0.129, 9, 73
   * - ``clk_band0``, slow
     - 1.413 to 1.980, 0.567
     - 1.783 to 1.980, 0.197, 10, 444
   * - ``clk_band1``, slow
     - 1.425 to 1.702, 0.277
     - 1.645 to 1.886, 0.241, 9, 438
   * - ``clk_core``, fast
     - 0.591 to 0.686, 0.095
     - 0.655 to 0.729, 0.074
   * - ``clk_reg``, fast
     - 0.667 to 0.692, 0.025
     - 0.696 to 0.747, 0.051
   * - ``clk_band0``, fast
     - 0.608 to 0.927, 0.319
     - 0.691 to 0.821, 0.129
   * - ``clk_band1``, fast
     - 0.613 to 0.715, 0.102
     - 0.651 to 0.774, 0.123

``clk_band0``'s skew falls from 0.567 to 0.197 ns at the slow corner. The
leaves that strung along lane 0's memory column are gone (largest leaf wire
0.214 pF before, 0.036 pF after, run r22), and the sized buffers bring the
gated branches together. Insertion rises by up to 0.23 ns, because most
buffers are now smaller. The sign-off's clock slew is 133 ps at the typical
corner, and its own skew figure over all clock pins falls from 0.68 to 0.37
ns.

Power, drop and size
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
     - Release 1.4
   * - power on ``workload``, typical (mW)
     - 90.81
     - 90.95
     - 89.99
   * - of which clock trees / registers / logic / macros (mW)
     - 9.24 / 30.38 / 12.57 / 38.63
     - 9.30 / 30.46 / 12.57 / 38.63
     - 8.11 / 30.80 / 12.47 / 38.61
   * - static IR drop, ``VSS`` / ``VDD``
     - 0.452% / 0.097%
     - 0.452% / 0.097%
     - 0.103% / 0.074%
   * - cells at synthesis (flow / sign-off)
     - 46,549 / 46,539
     - 46,785 / 46,775
     - 46,800 / 46,790
   * - placed instances
     - 53,651
     - 54,093
     - 54,755
   * - die (um), area (um2)
     - 2533.44 x 1583.82, 4,012,513
     - as release 1.2
     - 2546.40 x 1591.38, 4,052,290
   * - utilization, start / end
     - 51.98% / 54.08%
     - 51.98% / 54.20%
     - 51.99% / 53.66%

The drop is the sign-off's static analysis fed over the TopMetal1 pins. Its
worst ``VSS`` point now lies at (721, 405) um, in band 0's lane channel. Why
the figure fell from 0.452% was not traced.

Spare cells and the revision field
----------------------------------

Run r23 gives the plan and its review. On this layout:

* 49 clusters (45 logic of 23 cells, 4 arithmetic of 38 cells) hold 1,187
  cells and 16,830 um2, 1.88% of the other standard cells at the floorplan
  and 1.82% after repair, counted in the starting utilization of 51.99%.
* The farthest cell of each unit from its nearest cluster is 351 um for the
  correlator (125 um from its control registers, 94 um from its decision
  registers), 126 um for the gain loop, 237 um for the register file, 230
  and 207 um for the supervisors, 323 and 361 um for the sequencers, 221 and
  215 um for the detectors, 219 and 187 um for the cancel paths, 326 and 207
  um for the band capture writes, 448 and 238 um for the capture read paths,
  249 um for the AXI slave and 592 to 742 um for the filter lanes.
* The farthest register of each clock from a spare flop of that clock is
  332 um (``clk_core``), 223 um (``clk_reg``), 690 um (``clk_band0``) and 627
  um (``clk_band1``), the band figures in the lane channels.
* The eight revision tie cells stand 2.4 to 13.8 um from the inputs they
  drive, each with a free tie cell of the other value 12.4 to 39.6 um away.
* ``make spares`` writes ``spares.csv`` (1,195 rows), and ``make handoff``
  copies it into the hand-off views.

No sign-off entry was needed for the spares. The spare flops are scan flops
on their unit's clock and in the chains, since the sign-off's constrained
check fails a register that no clock reaches (run r23); LVS, DRC, antennas
and equivalence pass with them in.

Verdicts
--------

Release 1.4 is commit ``eb26cc2``.

* ``make signoff`` from a clean clone of ``eb26cc2`` (empty ``build``, 8
  threads, 49 minutes): SIGNOFF PASS, 30 checks passed, the record among
  them; not applicable: frozen, rebuilt, levels, faults. Every project check
  then passed, and the target ended with status 0.
* ``signoff run signoff/afc.toml --release`` on the same build with its own
  ``--out`` (26 minutes): SIGNOFF PASS, 30 checks passed. At a release only
  the main bench counts: coverage 98.5% of lines and 92.8% of branches,
  mutants 26 of 30 and 18 of 20, survivors 7, 15, 18 and 30 and 91 and 92;
  the extra benches' runs ``guard_zero`` and ``sum_band1`` catch 7 and 30 in
  the full run, as in release 1.3.
* The kit's extra DRC rules ran once, in a run of their own (``--only drc``
  from a copy of ``signoff/afc.toml`` with ``extra_rules = true``, kept
  outside the repository): 862 rules, 0 violations, 2,150 s. They ran on the
  GDS of the record run's build of ``1b77c2a``, whose final DEF is the clean
  clone's byte for byte; the two GDS files differ only in the cells' date
  fields.
* Record run on the layout of ``1b77c2a`` (8 threads, ``signoff run
  signoff/afc.toml --record``): SIGNOFF PASS, 29 checks passed, the figures
  written to ``runs/signoff.csv`` in ``eb26cc2``.
* Project checks, in the clean clone: utilization (51.99%, die 4,052,290
  um2), scan shift through the eight chains (913, 912, 913, 912 and four of
  1,009 flops), four-state, clock and reset trees at both corners,
  stop-restart on the final netlist (16 stops), the extra benches' six runs
  on the final netlist, the scan-capture check, the spare list, and the
  hand-off views written one corner a session and read back within 0.004 ns
  of the flat timing at every port, each PASS.
* Coverage 99.3% of lines and 95.1% of branches (98.5% and 92.8% by the
  main bench alone); mutants 28 of 30 and 18 of 20 (26 by the main bench
  alone), survivors 15, 18, 91 and 92 as in release 1.3.

.. code-block:: text

   SIGNOFF PASS afc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: ... power_mw=89.988 period_ns=8.138 setup_slack_ns=1.1727 hold_slack_ns=0.087144 timed_endpoints=41986 ...
   check_handoff: PASS
   PASS  drc          3 of 3 items passed, 2150 s      (862 rules, extra rules on)

Not run or open
---------------

* ``make check-release-equivalence`` proves release 1.2's RTL against
  release 1.1's in steps that end at release 1.2's sources. It was not
  extended to release 1.4 and fails on this checkout, whose
  ``rtl/rev_tie.sv`` its last step lacks.
* The three late fixes of the review were timed at the slow corner in
  memory only; hold, routing and DRC of their wires were not checked (run
  r23).
