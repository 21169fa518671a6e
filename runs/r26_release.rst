r26: release 1.5, metal-only revision of release 1.4
=====================================================

Release 1.5 puts the one-lag rule of run r25 and revision 0x02 into release
1.4's routed layout in metal alone. No cell is added, removed, resized or
moved. The revision joins 46 spare gates of eight clusters to the
correlator's nets, and moves the connections of two revision bits, on
Metal1 to Metal4 and Via1 to Via3. Metal5, the top metals and the power grid
keep their masks.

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
The revision bits take shared ties, for the reason below.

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
