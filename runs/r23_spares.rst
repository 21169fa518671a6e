r23: spare plan, second step
============================

The first spare plan placed 47 clusters of one mix, each unit's clusters
spread evenly over all its cells. A review of that plan worked three late
fixes through its final layout as a metal-only revision would, with the
spares joined in memory, the slow Liberty, ``constraints/func.sdc`` and the
slow SPEF, and added wire loaded at 0.2 fF/um. Fix 1 adds a one-lag
confirmation to the correlator's tracking test (72 cells, 22 of them XOR or
XNOR and 7 MUX2). Fix 2 changes the reset value of ``CORR_AVG`` band 0 A_t
bit 0 from 0 to 1 in both its flops. Fix 3 also mutes band 0's front end
while its detector holds it muted.

Findings and changes
--------------------

Fix 1 failed by 5.4 ns (S1, S2). A cluster held one XOR2, one XNOR2 and one
MUX2, so the term spread over 13 clusters and 23,769 um of new wire, and the
correlator's clusters sat over its lag sums, 247 um and more from the
tracking decision. Four arithmetic clusters (4 XOR2, 4 XNOR2, 6 MUX2, 2
AOI21, 2 OAI21, 2 NAND2, 2 NOR2, 2 inverters, a ``buf_4`` and 2 flops, 38
cells with their ties) now sit over the decision registers. Their MUX2
count covers the term's 7 and the 16 hold multiplexers that 16 new state
flops on the ungated spare clock would need (S3). Six of the correlator's
eight logic clusters and those of the gain loop, register file, AXI slave,
detectors and band capture writes are spread over their units' control
registers, the flops whose ``RESET_B`` is not on a tie, and the placement
log reports the reach from all cells and from those registers.

Fix 3 was served by the register file's cluster, 215 um from the
supervisor's own, and fixes 1 and 3 drew on the same two clusters (S5).
Each supervisor now has a second cluster over its ``band_mute`` and
``cap_state`` registers, and the specification asks that the fixes of one
revision be planned together. Fix 2 needed a method (S4): the specification
now gives the inverted storage through Q_N, the second flop of a register
with a core copy loaded on ``reload``, and the join of a spare flop's
``RESET_B`` to its domain's reset tree. ``spares.csv`` gives each spare
flop's clock and reset net and each cluster's nearest net of its clock's
reset tree (S4, S6).

To stay under 2% of the standard cells, each filter lane keeps one cluster
instead of two. The lanes are regular datapaths, and one cluster still puts
spare flops of the band clock in every lane. The sequencers went back to a
split over all their cells, because a split over their control registers
left one register 431 um from a cluster. From the placement log:

.. code-block:: text

   spares: correlator        2529 cells, farthest  351.4 um from a cluster,  186 control registers, farthest  124.9 um
   spares: correlator_arith   48 cells chosen (named),  4 arith clusters, mean   42.0 um and farthest  164.4 um from one
   spares: supervisor0_mute    3 cells chosen (named),  1 logic clusters, mean   58.4 um and farthest  117.8 um from one
   spares: 1187 spare cells, 16830 um2, 1.82% of the other standard cells

Before and after
----------------

Reach is the farthest distance after placement to the middle of any
cluster, from every named cell of the unit and from its control registers.
The three fixes were run with the review's scripts on each final layout, in
memory only.

.. list-table:: Spare plan and the three fixes, first step and this run
   :header-rows: 1

   * - Figure
     - First step
     - This run
   * - clusters (logic, arithmetic)
     - 47 (47, 0)
     - 49 (45, 4)
   * - spare cells, area
     - 1,081, 15,350 um2
     - 1,187, 16,830 um2
   * - share at the floorplan, after repair
     - 1.71%, 1.66%
     - 1.88%, 1.82%
   * - die, starting utilization
     - 2545.44 x 1591.38 um, 52.0%
     - 2546.40 x 1591.38 um, 52.0%
   * - reach, correlator (cells, control registers)
     - 250, 222 um
     - 351, 125 um
   * - reach, correlator decision registers
     - 147 um
     - 94 um (164 um to an arithmetic cluster)
   * - reach, gain loop
     - 109, 92 um
     - 126, 96 um
   * - reach, supervisors
     - 183, 150 um and 123, 119 um
     - 230, 117 um and 207, 105 um
   * - reach, register file, AXI slave
     - 241, 203 um and 267, 267 um
     - 237, 185 um and 249, 167 um
   * - reach, sequencers
     - 195, 195 um and 252, 246 um
     - 323, 323 um and 361, 361 um
   * - reach, detectors
     - 116, 104 um and 207, 207 um
     - 221, 76 um and 215, 87 um
   * - reach, cancel paths
     - 222 and 220 um
     - 219 and 187 um
   * - reach, capture writes
     - 308, 305 um and 109, 93 um
     - 326, 326 um and 207, 72 um
   * - reach, lanes
     - 443 to 567 um, 241 to 264 um
     - 592 to 742 um, 300 to 335 um
   * - reach, capture read paths
     - 649 and 259 um
     - 448 and 238 um
   * - fix 1: cells, clusters, added wire
     - 72, 13, 23,769 um
     - 72, 10, 8,581 um
   * - fix 1: slack at ``result_valid/D``
     - 3.571 to -5.362 ns
     - 3.626 to 1.361 ns
   * - fix 2: cells, cluster, added wire
     - 1 NAND2 of ``reg_file_1``, 342 um
     - 1 NAND2 of ``reg_file_0``, 306 um
   * - fix 2: slack at shadow D, read load, copy D
     - 6.601 to 6.634, 13.483 to 13.530, 4.427 to 3.896 ns
     - 6.420 to 6.424, 13.262 to 13.304, 4.072 to 3.152 ns
   * - fix 3: cells, cluster, added wire
     - 1 inverter and 1 NOR2 of ``reg_file_1``, 230 um
     - 1 inverter and 1 NOR2 of ``supervisor0_mute_0`` (28, 23 um), 228 um
   * - fix 3: slack at ``band_mute/D``
     - 5.832 to 5.654 ns
     - 5.876 to 5.748 ns

Fix 1 took 20 cells of ``correlator_arith_2``, 10 of ``correlator_arith_3``,
9 of ``correlator_arith_1``, 4 of ``correlator_arith_0``, 19 of four
correlator logic clusters and 10 of the two revision clusters. Run together
in one session, smallest first, the three fixes took 75 different cells of
12 clusters and gave the same slacks. After fix 1 the arithmetic clusters
keep 20 MUX2 and 8 flops, enough for the 16 held bits of S3. The layout
itself closed at +1.092 ns setup and +0.327 ns hold at the slow corner and
+0.114 ns hold at the fast corner, with no router or antenna violations.

Not checked
-----------

Only setup at the slow corner was timed for the fixes. Hold at the fast
corner, the routability and DRC of the new wires, scan mode and the 16 held
flops of S3 were not tried. Fix 2 taps ``~reload`` on ``_012494_``, the
net of the same polarity nearest the NAND2, because the new layout buffers
that signal differently. The placement is greedy, as in the review. No
sign-off check was run on this layout.
