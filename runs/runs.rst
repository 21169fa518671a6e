Runs
====

Each row is one run of the flow that decided something. Slack is at the slow
corner (1.08 V, 125 C) with 5% derates and the constraints' uncertainty, in
mode ``func``; hold is at the fast corner. Figures before clock tree
synthesis use ideal clocks and estimated wires. The record of each run is in
the file named in the first column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Std cell area (um2)
   * - :doc:`r01_first_placement`
     - d5ee79e
     - placement
     - +0.437 (clk_band0)
     - 0
     - not timed
     - not routed
     - not routed
     - 595,214 at synthesis
   * - :doc:`r02_first_route`
     - d19d226
     - GDS
     - +1.373 (flow), shift hold -0.026 (sign-off)
     - 0 setup
     - +0.062
     - 0
     - 0
     - not recorded
   * - :doc:`r02_first_route` (B)
     - d19d226
     - GDS
     - +1.144 (sign-off)
     - 0
     - +0.050
     - 0
     - 0
     - not recorded
   * - :doc:`r02_first_route` (C to E)
     - 7c2aa97
     - GDS
     - +1.427 (sign-off, run E)
     - 0
     - +0.076
     - 0
     - 0
     - 1,828,659 design area (with macros)
   * - :doc:`r03_first_signoff`
     - 4301811
     - whole sign-off
     - +1.427
     - 0
     - +0.076
     - 0
     - 0
     - 757,225 (standard cells)
   * - :doc:`r04_signoff`
     - 51097d4
     - whole sign-off, PASS
     - +1.427
     - 0
     - +0.076
     - 0
     - 0
     - 757,225 (standard cells)
   * - :doc:`r05_trees`
     - d8401ad
     - GDS, partial sign-off
     - +1.137 (sign-off)
     - 0
     - +0.026
     - 0
     - not run
     - not recorded
   * - :doc:`r06_sizing`
     - 7423fa2
     - synthesis, ``LANES`` 2 and 1
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 40,338 and 27,739 cells
   * - :doc:`r07_handoff`
     - 3659147
     - hand-off views and read-back
     - r04 layout
     - 0
     - +0.077 (AXI input, fast, from the views)
     - r04 layout
     - r04 layout
     - r04 layout
   * - :doc:`r08_averaging_signoff`
     - 05aef00
     - whole sign-off, failed electrical, mutants, record
     - +1.057
     - 0
     - +0.096
     - 0
     - 0
     - 1,002,900 (standard cells)
   * - :doc:`r09_record_and_signoff`
     - 19e1284
     - whole sign-off, PASS
     - +1.009
     - 0
     - +0.099
     - 0
     - 0
     - 1,003,000 (standard cells)
   * - :doc:`r10_release`
     - 5943cdd
     - release run, PASS; extra DRC rules on its GDS
     - +1.006
     - 0
     - +0.076
     - 0
     - 0, and 0 of the extra rules
     - 1,001,258 (standard cells)
   * - :doc:`r11_outline_trees`
     - 4ef74fa
     - whole sign-off, all but the record
     - +1.317
     - 0
     - +0.088
     - 0
     - 0
     - 999,459 (standard cells)
   * - :doc:`r12_release`
     - 251fb72
     - release run, PASS; extra DRC rules on its GDS
     - +1.317
     - 0
     - +0.088
     - 0
     - 0, and 0 of the 862 with the extra rules
     - 999,459 (standard cells)
   * - :doc:`r13_power`
     - e631db9
     - whole sign-off, all but the record; power 90.81 mW
     - +0.638
     - 0
     - +0.069
     - 0
     - 0
     - 970,983 (standard cells)
   * - :doc:`r14_release`
     - 8f7bded
     - release run, PASS; extra DRC rules on its GDS
     - +0.638
     - 0
     - +0.069
     - 0
     - 0, and 0 of the 862 with the extra rules
     - 970,983 (standard cells)
   * - :doc:`r15_g4_proof`
     - b8b3243
     - review case G4: release 1.2's RTL proved from release 1.1's in eight
       steps; write skip assertion over the bench
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - no layout
   * - :doc:`r16_g1_capture`
     - 88f3742
     - review case G1: scan capture with a stuck gate enable on release 1.2's
       final netlist
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - release 1.2's layout
   * - :doc:`r17_survivors`
     - 29750ab
     - extra bench for survivors 29 and 109; sign-off mutants 28 of 30 and 18
       of 20
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - no layout
   * - :doc:`r18_eco_flow`
     - 6f997a5
     - release 1.3's functional ECO on release 1.2's layout; sign-off frozen,
       placement, routing, slack, equiv and rtl PASS
     - +0.082
     - 0
     - +0.074
     - 0
     - 0
     - 977,239 (standard cells)
   * - :doc:`r19_guard_runs`
     - 66a78d6
     - guard bench runs on the patched RTL, both simulators
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - no layout
   * - :doc:`r20_guard_eco`
     - e440560
     - final patch's ECO; sign-off equiv, rtl, frozen, slack, placement,
       routing, bench and power PASS; record
     - +0.095
     - 0
     - +0.069
     - 0
     - 0
     - 975,550 (standard cells)
   * - :doc:`r21_release`
     - 2b9e895 (make signoff on e440560)
     - release 1.3: make signoff (release 1.2 PASS, ECO all but record),
       release runs of both configurations PASS, extra DRC rules on the
       ECO's GDS, hand-off views
     - +0.095
     - 0
     - +0.069
     - 0
     - 0, and 0 of the 862 with the extra rules
     - 975,550 (standard cells)
   * - :doc:`r22_band_tree`
     - 81012ac
     - clock trees to final: leaves grouped by place, then buffers sized by
       the timer; tree report at both corners
     - +1.117 (flow)
     - 0
     - +0.118 (flow)
     - 0
     - 0
     - not recorded
   * - :doc:`r23_spares`
     - 627f4fd
     - spare plan's second step to final; the review's three fixes timed on
       the spares in memory
     - +1.092 (flow)
     - 0
     - +0.114 (flow)
     - 0
     - 0
     - not recorded
   * - :doc:`r24_release`
     - eb26cc2 (make signoff on a clean clone)
     - release 1.4: make signoff and the release run PASS, extra DRC rules
       on the same layout, hand-off views
     - +1.173
     - 0
     - +0.087
     - 0
     - 0, and 0 of the 862 with the extra rules
     - 976,013 (standard cells)
   * - :doc:`r25_lag_rule`
     - 2fe1808
     - release 1.5's one-lag rule: model table before and after, bench
       patch and lag bench on the RTL, compare mutant
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not recorded
   * - :doc:`r26_release`
     - 32371cf (make signoff on a clean clone), 686b9ac (release run)
     - release 1.5: metal-only revision of release 1.4's layout, make
       signoff of both releases PASS; the revision's release run failed on
       mutants at 32371cf and passed at 686b9ac with a guarded window in the
       bench patch; extra DRC rules on the revision's GDS, hand-off views
     - +0.958
     - 0
     - +0.087
     - 0
     - 0, and 0 of the 862 with the extra rules
     - 976,013 (standard cells)
   * - :doc:`r27_defects`
     - 2ef45e4
     - four defects of release 1.5 mended in the RTL: tests before and after
       (extra bench runs, reset reach check on both synthesized netlists)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not recorded
   * - :doc:`r28_release`
     - 9e9ea1b (recorded sign-off; make signoff on a clean clone)
     - release 1.6: new layout of the mended RTL, SIGNOFF PASS, every
       project check passing
     - +1.081
     - 0
     - +0.075
     - 0
     - 0
     - 987,101 (standard cells)
   * - :doc:`r29_mute_hold`
     - e952ef5
     - the core reset's mute release of release 1.6 held until the band
       acknowledges the first transfer: tests before and after (extra bench
       run ``core_reset_gain``, ``make check-reset-gain`` with the settings
       synchronizer one band edge late, on the RTL and both final netlists)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not recorded
   * - :doc:`r30_release`
     - a627cbe (make signoff on a clean clone)
     - release 1.7: new layout of the mended RTL, SIGNOFF PASS, every
       project check passing
     - +1.061
     - 0
     - +0.075
     - 0
     - 0
     - 982,675 (standard cells)
   * - :doc:`r31_zero_peak`
     - 8e315a9 (make signoff on a clean clone)
     - bench ``afc_zero_peak_tb`` (windows with a zero peak) and the
       zero-peak mutants; release 1.7's layout rebuilt unchanged, SIGNOFF
       PASS, every project check passing
     - +1.061
     - 0
     - +0.075
     - 0
     - 0
     - 982,675 (standard cells)
