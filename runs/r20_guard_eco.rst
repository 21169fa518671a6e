r20: the tracking guard, from the model to a signed-off ECO
===========================================================

Release 1.2 shares one noise-floor factor K between the bands, and a carrier
whose correlation spans the 16-lag tracking window (review case A1, R = 4.44)
passes the tracking test only at K = 0, which turns the test off for both
bands. Release 1.3 adds a per-band tracking guard G_t (``CORR_AVG``
[18:16], reset 0) that leaves the lags within G_t of the peak out of the
tracking test's sum F. It is built as a functional ECO on release 1.2's
routed database (run r18 describes the flow). This record follows the change
from the model to the sign-off of the ECO on commit ``e440560``.

Choice of the fix
-----------------

``model/margin_table.py --carrier`` of the patched model (``make
carrier-table``) runs the tracking test on the A1 carrier at 20 dB with K = 1
for guards 0 to 4 and A_t = 5 to 7, with and without leakage (200 trials a
point, seed 1). A study of the ratio 4 mag(P) / F on the same model decided
between three candidates:

.. list-table::
   :header-rows: 1

   * - Candidate
     - A1 at 20 dB, valid within one lag
     - Valid with no leakage
     - Verdict
   * - Guard G_t = 2, K = 1 (taken)
     - 100% at A_t = 7, 96% at A_t = 6
     - 15% (A_t = 7), 20% (A_t = 6)
     - holds the carrier with the test on, and the white band keeps K = 1
       and G_t = 0, so its margin table and 0.34% false rate stay as they are
   * - A finer K of the carrier's band alone (no guard)
     - 99% at A_t = 7 with K = 5/8
     - about 7% at A_t = 7, about 30% at A_t = 6
     - holds at A_t = 7 only, and needs a per-band K of eighths
   * - A finer shared K
     - as above
     - as above
     - the white band would also drop below K = 1 and lose its table
   * - Guard with a finer per-band K (G_t = 2, K = 10/8)
     - 99% at A_t = 7
     - 2.5% at A_t = 7
     - the best separation, but a per-band K adds a 7-step scale to the
       correlator's test and doubles the ECO; not taken

The carrier also correlates the noise of neighbouring lags, so it loses
10 log10(sum of rho^2) = 5.5 dB against a white signal at the same margin,
and no single window separates the leakage from the noise at A_t = 5 at
20 dB (80% valid within one lag at G_t = 2). The specification gives these
figures and the acquisition procedure for such a carrier.

The review of the changed text (cases T1 to T11 of ``doc/design_review.rst``)
found that a one-lag estimate raises the gain rather than lowering it, that
the white table must be read 5.5 dB higher for A1, the rate of chance
confirmations at G_t = 2, the re-acquisition procedure, and the published
cycle of a finished window. Each is fixed in the text.

The patch
---------

``eco/rtl.patch`` touches three files. ``reg_file.sv`` holds G_t per band in
byte 2 of ``CORR_AVG`` with its core-side copy (12 registers). ``correlator.sv``
holds G_t with K when a window's last capture has been added, and appends a
state ``GUARD`` after ``PEAK`` for a tracking window with G_t above 0, which
rotates the 16 magnitudes once more and subtracts those within G_t of the
peak from the sum. ``afc_top.sv`` joins the two. ``eco/model.patch`` gives the
reference model the same test. The locked bench's 12 runs pass on the
patched RTL unchanged, and the new runs of ``tb/guard_tb.sv`` (run r19) pass
on it in both simulators.

Three faults of the first patch were found on the layout and the sign-off:

.. list-table::
   :header-rows: 1

   * - Found by
     - Fault
     - Fix
   * - ECO layout, slow corner
     - setup -1.27 ns (flow's figure), from the band select through the peak
       compare and the subtraction into the sum's 52-bit adder
     - the guard pass spends one cycle on the first lag's decision and
       registers each decision a cycle ahead of its subtraction (state
       ``GUARD`` takes 17 cycles); with the new cells placed by timing the
       slow corner reads +0.043 ns in the flow and +0.095 ns in the sign-off
   * - sign-off's mutation check
     - run ``guard_track`` failed with no mutant on: the estimate writes
       ``est_delay[8*band +: 8]`` come out of synthesis as a part-select
       below bit 0 for band 1, which the check's simulator reads wrongly
     - the patch writes each band's estimate at constant positions; all four
       guard runs then pass on that text
   * - sign-off's equivalence check
     - first 144, then 9 registers whose next states differed from the ECO's
       synthesis (register read data bits 17 and 18, the correlator's sums
       and excess): gates of the layout had been taken for what they compute
       in release 1.2's synthesized netlist, and points that random
       patterns called unchanged had a borrow into the sums' top bits
     - the patch finder matches gates in the layout's own netlist, checks
       every built cone, and tries again on patterns grown from known
       differences. Two plainer ways were tried on the way: copying whole
       cones (2,150 cells added) still left the 9 registers of the sums' top
       bits, and copying every undecided cone of the two patched units as
       well (5,382 cells added) proved equal but was dropped for its size

The ECO
-------

.. code-block:: text

   eco_cones: 177 changed points, 17 new and 0 removed registers
   eco_cones: 177 built cones agree with the new netlist on 5120 patterns
   eco_cones: 1117 gates and 2 tie cells to add; layout nets reused by structure 45, by function 329, by complement 45
   eco_cones: estimate cells_added 1136 cells_removed 858 nets_rerouted 3479
   functional_eco: 1300 cells added, 858 removed, 0 resized, 0 moved, 2002 nets rerouted
   functional_eco: 0 router violations, 0 antenna violations

The goals of ``signoff/afc_eco.toml`` on the frozen figures were written from
the patch finder's estimate before the layout (``make eco-frozen``): at most
1.5 times the estimated cells added and nets rerouted, exactly the estimated
cells removed, and no cell resized or moved.

.. list-table:: Frozen check (sign-off)
   :header-rows: 1

   * - Figure
     - Goal
     - Measured
   * - cells_added
     - at most 1,704
     - 1,300
   * - cells_removed
     - at most 858
     - 858
   * - cells_resized
     - 0
     - 0
   * - cells_moved
     - 0
     - 0
   * - nets_rerouted
     - at most 5,219
     - 3,069

Ports, pins, pin order, outline, placement and clock trees hold, with the 17
new registers, their 6 new clock leaves and the 858 removed cells listed as
the table's exceptions. The grid's own layers (TopMetal1 and TopVia1) are
unchanged. Its rails on Metal1 and the straps over the macros on Metal5 share
their layers with signal wires that the ECO routes again, so the check does
not hold those layers.

.. list-table:: Timing in the sign-off, release 1.2 (r14) and the ECO
   :header-rows: 1

   * - Scene
     - Setup, 1.2 (ns)
     - Setup, ECO (ns)
     - Hold, 1.2 (ns)
     - Hold, ECO (ns)
   * - func, slow
     - +0.638
     - +0.095
     - +0.301
     - +0.298
   * - func, fast
     - +2.84 or more
     - +2.893
     - +0.069
     - +0.069
   * - shift, slow
     - +3.610
     - +3.529
     - +0.301
     - +0.298
   * - shift, fast
     - +5.98 or more
     - +6.350
     - +0.069
     - +0.069

The slow corner's worst path runs from the correlator's ``band`` register
through the sum's adder into ``mag_sum`` of band 1, a path of release 1.2
whose cone the ECO rebuilt from new cells beside the locked ones. It keeps
+0.095 ns, against +0.638 ns in release 1.2.

.. list-table:: Clock trees of the ECO's layout (``make check-clocks``)
   :header-rows: 1

   * - Domain
     - Insertion, slow (ns)
     - Skew, slow (ns)
     - Skew, fast (ns)
   * - ``clk_core``
     - 1.617
     - 0.205
     - 0.093
   * - ``clk_reg``
     - 1.644
     - 0.080
     - 0.032
   * - ``clk_band0``
     - 1.980
     - 0.567
     - 0.319
   * - ``clk_band1``
     - 1.704
     - 0.279
     - 0.102

The band trees are those of release 1.2, so ``clk_band0`` keeps its 0.567 ns
against the 0.6 ns target. The new registers hang on leaves of the core and
register trees within their skew.

Power on the workload is 90.95 mW against release 1.2's 90.81 mW and the goal
of 92.3 mW, and the placed design holds 54,093 instances (53,651). The project
checks on the ECO's layout passed on this layout: utilization, scan shift
through the eight chains with the ECO's chain file, the four-state runs of
the patched RTL and the ECO netlist, the clock trees, stop-restart, and the
two extra benches' six runs on the ECO netlist (guard runs 43 to 357 s each in
the four-state simulator). The whole sign-off of the commit is run r21.

Not run here: the kit's extra DRC rules and the hand-off views, which run r21
covers on the release checkout.
