r26: release 1.5, metal-only revision of release 1.4
=====================================================

Release 1.5 puts the one-lag rule of run r25 and revision 0x02 into release
1.4's routed layout in metal alone. No cell is added, removed, resized or
moved. The revision joins 46 spare gates of eight clusters to the
correlator's nets, and moves the connections of two revision bits, on
Metal1 to Metal4 and Via1 to Via3. Metal5, the top metals and the power grid
keep their masks. Release 1.5 is commit ``686b9ac``: ``make signoff`` ran
from a clean clone of ``32371cf``, and the release run on that build at
``686b9ac``, whose only change that a build reads is the bench patch's third
hunk (see "Verdicts").

Plan
----

The gates stand in ``eco/lag_rule.gates``: a compare of the band-selected
peak lag with the band's published estimate from the top bit down, with an
equal prefix and the two one-apart relations carried as true and inverted
signals in turn, so that each bit takes two MUX2 and three NAND2 or NOR2. It
reuses the band selects and bit compares of the existing ``confirmed``
logic, 18 nets in all, whose drivers the gate list names. Bit 3's inverted
peak net runs on Metal5, so the plan takes the true bit from the two NAND2
before it, and the guard's OR3 output also runs on Metal5, so the plan ORs
the three ``guard_held`` flops itself. A random check of the edited netlist
against the rule, with every offset of -2 to +2 at every lag of both bands
(6,548 cases), found no difference, and found four in a copy with one mux
input moved.

``make rev-plan`` (``scripts/rev_plan.py``) maps the 46 gates onto free
spares of their kinds, greedily and then by moves and swaps, to the least
half-perimeter wire of their nets: 4,290 um, against 8,581 um for the
worked case of run r23 (72 cells). The plan changed from that case in three
ways. It needs 46 cells rather than 72, because the compare runs as a chain
of MUX2 rather than as a subtractor. Nine spares are left out
(``eco/excluded_spares.txt``): in the routing of the first plans the router
could reach no pin of them past the held wiring without a short or spacing
fault, and each plan after that was routed clean but for new such cells.
The revision bits take shared ties, for the reason below. The plan was not
timed in memory before routing, as run r23 did; routing takes 30 s here,
so each plan was timed on its routed and extracted layout instead (new
paths +0.889 ns in the flow, +0.958 ns at sign-off, against +1.361 ns for
run r23's estimate of 72 cells).

.. list-table:: Cells by cluster
   :header-rows: 1

   * - Cluster
     - Cells
     - Kinds
   * - ``correlator_arith_0``
     - 11
     - 4 MUX2, 2 NOR2, 3 NAND2, AOI21, OAI21, inverter
   * - ``correlator_arith_1``
     - 9
     - 5 MUX2, 2 NAND2, 2 NOR2
   * - ``correlator_arith_2``
     - 9
     - 3 MUX2, 2 NAND2, 2 NOR2, 2 inverters
   * - ``correlator_1``
     - 6
     - 2 NAND2, 2 NOR2, 2 inverters
   * - ``correlator_2``
     - 6
     - 2 NOR2, 2 NAND2, MUX2, inverter
   * - ``correlator_4``
     - 1
     - NAND2
   * - ``supervisor0_mute_0``
     - 2
     - NAND2, NOR2
   * - ``revision_1``
     - 2
     - inverter (``inv_4``), AOI21

The sign-off counts a cell whose pins all change between open and joined as
added or removed. A free tie cell has an open output, so the first plan,
which moved each revision bit to a free tie of the other value, gave two
cells added and two removed. Bit 0's input (``_066162_`` A2) now joins the
shared tie ``spare_revision_1_tielo_3`` and bit 1's (``_066277_`` A1)
``spare_revision_1_tiehi_0``, each with room under the fanout limit of
eight, and each old revision tie takes one spare input of its own value
(``spare_revision_1_flop_0`` ``RESET_B`` and ``spare_revision_1_xor2_0`` A),
so that every cell stays joined.

Layout
------

``flow/metal_eco.tcl`` reads release 1.4's final DEF, makes the edits,
takes the wiring off the 102 nets that the revision joins or cuts, and
writes the patched layout. It then holds every other net, 54,276 of them
with 926,987 shapes, as a special net whose wiring is special shapes,
routes the 102 nets on Metal1 to Metal4 (global route 7,610 um with 0
overflow, detailed route 0 violations, 0 antenna violations, 30 s at 8
threads), and ``scripts/def_splice.py`` takes their routes into the patched
layout. ``flow/rev_final.tcl`` checks, extracts and reports it. The 102 nets
carry 2,144 um of wire in release 1.4 (56 of them existed) and 5,650 um in
the revision, 2,118 um of it on the 46 new nets.

.. code-block:: text

   metal_eco: 102 nets to route
   metal_eco: 54276 nets held with 926987 shapes
   metal_eco: 0 antenna violations
   def_splice: 102 nets taken from build/rev/route/routed.def, 54641 kept
   rev_final: 0 router violations, 0 antenna violations
   rev_final: new paths, setup at slow 0.889 ns
   rev_final: new paths, hold at fast 0.385 ns

``scripts/mask_changes.py`` compares the two GDS files layer by layer and
finds the cells and their places unchanged and these layers changed:

.. code-block:: text

      8   0 Metal1     yes      6.711      4.544
     10   0 Metal2     yes    269.003     69.446
     19   0 Via1       yes      3.656      1.923
     29   0 Via2       yes     11.053      6.830
     30   0 Metal3     yes    510.806    101.288
     49   0 Via3       yes      3.141      0.325
     50   0 Metal4     yes    130.178      7.708
   # changed: Metal1 (8/0), Metal2 (10/0), Via1 (19/0), Via2 (29/0), Metal3 (30/0), Via3 (49/0), Metal4 (50/0)

(added and removed area in um2). ``doc/revision.png`` draws the added
wiring by layer and the removed wiring in grey.

.. image:: ../doc/revision.png
   :width: 600

Nets that the revision joins or cuts
------------------------------------

The sign-off's ``nets_rerouted`` goal is this count, 102, and ``make
rev-plan`` fails if the plan's list and the goal differ.

.. code-block:: text

   release 1.4 nets that the revision joins or cuts (25):
   _012941_ _012942_ _012949_ _012950_ _012955_ _012956_ _012957_ _012959_
   _012961_ _012963_ _012965_ _012975_ _012976_ _012977_ _012979_ _012980_
   _012981_ _012982_ _027091_ _027208_ _028244_ _038377_
   u_correlator.guard_held[0] u_correlator.guard_held[1]
   u_correlator.guard_held[2]
   new nets (46):
   rev_far rev_gh rev_gl rev_m1 rev_m3 rev_m5 rev_m7 rev_ne1 rev_ne2 rev_ne3
   rev_ne4 rev_ne5 rev_ne6 rev_nm2 rev_nm4 rev_nm6 rev_np2 rev_np4 rev_np6
   rev_nq2 rev_nq4 rev_nq6 rev_nv rev_p1 rev_p3 rev_p5 rev_p7 rev_q1 rev_q3
   rev_q5 rev_rule rev_t0 rev_tm1 rev_tm2 rev_tm3 rev_tm4 rev_tm5 rev_tm6
   rev_tp1 rev_tp2 rev_tp3 rev_tp4 rev_tp5 rev_tp6 rev_valid rev_x3
   tie nets of the clusters whose pins the revision moved (31):
   spare_correlator_1_tielo_0_net spare_correlator_1_tielo_1_net
   spare_correlator_2_tielo_0_net spare_correlator_2_tielo_1_net
   spare_correlator_2_tielo_2_net spare_correlator_2_tielo_3_net
   spare_correlator_4_tielo_0_net spare_correlator_4_tielo_1_net
   spare_correlator_arith_0_tielo_0_net spare_correlator_arith_0_tielo_1_net
   spare_correlator_arith_0_tielo_2_net spare_correlator_arith_0_tielo_4_net
   spare_correlator_arith_0_tielo_5_net spare_correlator_arith_0_tielo_6_net
   spare_correlator_arith_1_tielo_0_net spare_correlator_arith_1_tielo_1_net
   spare_correlator_arith_1_tielo_4_net spare_correlator_arith_1_tielo_5_net
   spare_correlator_arith_1_tielo_6_net spare_correlator_arith_2_tielo_0_net
   spare_correlator_arith_2_tielo_1_net spare_correlator_arith_2_tielo_4_net
   spare_correlator_arith_2_tielo_5_net spare_correlator_arith_2_tielo_6_net
   spare_revision_1_tiehi_0_net spare_revision_1_tielo_0_net
   spare_revision_1_tielo_1_net spare_revision_1_tielo_2_net
   spare_revision_1_tielo_3_net spare_supervisor0_mute_0_tielo_0_net
   spare_supervisor0_mute_0_tielo_1_net

Timing, power and drop
----------------------

Sign-off's worst slack in each mode and corner, release 1.4 against release
1.5, in ns, both from ``make signoff`` on a clean clone of ``32371cf`` (see
"Verdicts"; release 1.4's equal run r24's). Only the functional setup at the
slow corner moves: its worst path is now the revision's, from
``u_correlator.band`` through the band select, bit 7's compare and the
equal-prefix chain to ``result_valid``. The revision's new paths all pass
its last gate (``rev_valid``): setup +0.889 ns at the slow corner and hold
+0.385 ns at the fast corner in the flow's final report, and no hold fix was
needed.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, 1.4
     - Setup, 1.5
     - Hold, 1.4
     - Hold, 1.5
   * - ``func``, slow
     - +1.173
     - +0.958
     - +0.300
     - +0.300
   * - ``func``, typical
     - +2.451
     - +2.451
     - +0.188
     - +0.188
   * - ``func``, fast
     - +2.856
     - +2.856
     - +0.087
     - +0.087
   * - ``shift``, slow
     - +1.552
     - +1.552
     - +0.300
     - +0.300
   * - ``shift``, typical
     - +4.088
     - +4.088
     - +0.179
     - +0.179
   * - ``shift``, fast
     - +5.554
     - +5.554
     - +0.087
     - +0.087

Recovery is +6.055 ns or more and removal +0.225 ns or more in both, and the
clock gates' enables keep +1.794 and +0.300 ns (``func``) and +4.043 and
+0.224 ns (``shift``) in the flow's report. The clock trees are release
1.4's (frozen), with the same insertion and skew in the tree report at both
corners. Power on the workload is 89.989 mW against release 1.4's 89.988,
and the static drop 0.103% on ``VSS`` and 0.074% on ``VDD``, as before.

.. code-block:: text

   PASS  frozen       12 of 12 items passed
   PASS  goals        12 of 12 items passed
           pass cells_added: 0 (at most 0)
           pass cells_removed: 0 (at most 0)
           pass cells_resized: 0 (at most 0)
           pass cells_moved: 0 (at most 0)
           pass nets_rerouted: 102 (at most 102)
           pass power_mw: 89.989 (at most 92.3)
   slack setup/func/slow_1p08V_125C pass 0.95835 ns, u_correlator.band$_DFFE_PP0P_/Q to
         u_correlator.result_valid$_DFFE_PP0P_/D

Frozen items and figures
------------------------

``[frozen]`` of ``signoff/afc_rev.toml`` starts from release 1.4's final
DEF and keeps ``base_layers``, ``ports``, ``pins``, ``pin_order``,
``outline`` and ``clock_tree``, each with 0 changes. Its ``layers`` are held
unchanged by the check, so the table names the masks that stay, Via4,
Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2, each with 0 changes. The
changed masks, Metal1 to Metal4 and Via1 to Via3, are those of
``masks.txt`` above. A first try named the changed masks there, and the
check failed each of them with the revision's own wires.

Equivalence
-----------

The sign-off proves the final netlist equal to the resynthesized patched
RTL (``build/rev/synth``, 46,701 cells), register by register (``equiv``,
6 of 6), and matches it to the patched RTL (``rtl``, 7 of 7, with 926 of
25,964 compare points of the filter lanes' partial products on random
cycles, as in release 1.4). ``make check-release-equivalence`` proves the
patched RTL equal to release 1.4's but for ``u_correlator.result_valid`` and
the read data bits 0 and 1 of the identification register.

Project checks on the revision
------------------------------

Scan shift through the eight chains (768 bits, no spare flop used), the
four-state runs of the RTL and the netlist, the clock and reset trees at
both corners, stop-restart on the final netlist (16 stops, 6 cycles
receive to transmit, 12 restart samples), the 12 runs of the survivor,
guard and lag benches on the final netlist, the G1 capture check, the
utilization (53.66%), the spare list and the hand-off read-back (views
within 0.004 ns of flat timing) all pass. A first run of the stop-restart
check failed on the revision's netlist, because it ran release 1.4's bench,
which expects ``ID`` 0x4146_4301. It now runs the bench of the design file
that it checks.

``make spares`` on the revision marks 48 of the 1,187 spare cells used, in 8
of the 49 clusters: the 46 gates and the two shared ties that now drive
revision bits 0 and 1. ``spares_left.csv`` gives what is left of each
cluster by kind.

Verdicts
--------

``make signoff`` ran on a clean clone of ``32371cf`` with an empty ``build``
at 8 threads, in 127 minutes, and exited 0:

.. code-block:: text

   SIGNOFF PASS afc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS afc_rev: 31 passed; not applicable: rebuilt, levels, faults
   lag_mutant: PASS (the mutant fails 4 of 6 runs)

It rebuilt release 1.4 from ``rtl/`` and signed it off (45 minutes), ran the
project checks on its layout (11 minutes, all PASS), built the revision on
that layout and signed it off (55 minutes), and ran the project checks on
the revision (15 minutes, all PASS). The revision's sign-off took 3,192 s
for its mutants, 1,882 s for the netlist simulation and 1,416 s for LVS,
each started as soon as its inputs were ready. Its figures are those of the
tables above: 28 of 30 and 18 of 20 mutants caught, lines 99.4% and branches
95.2% with the extra benches, ``record`` 20 of 20 against
``runs/signoff.csv``.

The release run of the revised configuration on the same build, with its
own ``--out`` (``signoff run signoff/afc_rev.toml --release --out
build/rev/so-release``), failed one check:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 2073 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved
                equivalent, 1 set aside)
           note: survivor 32 (all): correlator.sv:694: 'est_gap == 9'd0' stuck
                at 1 in 'est_gap == 9'd0 || est_gap == 9'd1', in the logic of
                u_correlator.near_estimate
   SIGNOFF FAIL afc_rev (not signed off): 30 passed; failed: mutants

At a release only the main bench counts for mutants, and no main-bench run
turned the guard on, so a compare that accepts every lag passed it; the
lag bench, an extra bench, catches it (review case L12). ``686b9ac`` adds
hunk 3 to ``eco/tb.patch``, a guarded window at the end of run
``carrier``, as run r25 describes; the design, the layout and every other
input of the revision's sign-off are unchanged. On the same build, after
``make rev-sources`` had applied the new patch, the stop-restart check
(the one project check that compiles the changed file) passed again, and
the release run with its own ``--out`` (``build/rev/so-release2``) gave:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 171 s
   PASS  coverage     3 of 3 items passed, 346 s
   PASS  frozen       12 of 12 items passed, 347 s
   PASS  mutants      2 of 2 items passed, 1683 s
           all: 86.667 % (at least 85), 26 of 30 caught
           control: 90 % (at least 70), 18 of 20 caught
   PASS  gatesim      24 of 24 items passed, 2459 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS afc_rev: 31 passed; not applicable: rebuilt, levels, faults

The main bench now catches 26 of 30 mutants, and the survivors are release
1.4's (7, 15, 18 and 30); its coverage is lines 99.1% and branches 94.1%
(98.5% and 92.8% before). Its 12 runs take 168 s of simulation on the RTL
against 148 s before, and run ``carrier`` takes 1,544 to 1,559 s on the
final netlist from each of its four start states (1,046 s before), each
ending with the guarded window invalid and P = 40. Timing, power, drop,
frozen items and goals are those of the tables above.

The kit's extra DRC rules ran once on the clean clone's revised GDS, in a
run of their own (``--only drc`` from a copy of ``signoff/afc_rev.toml``
with ``extra_rules = true``, kept outside the repository, own ``--out``),
beside the release run: 862 rules, 0 violations, 2,939 s. The memories are
black boxes to it, and density was not checked, as in every DRC run here.
An earlier run of the same rules on the working build of ``2fe1808``, whose
revised DEF and netlist are the clean clone's byte for byte, had also found
0 violations (2,510 s).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2939 s
           pass deck: ran 862 KLayout rules

Not checked
-----------

The three fixes' plan of run r23 is not repeated: fixes 2 and 3 stay on
paper.
