r18: the functional ECO of release 1.3
======================================

Release 1.3 adds the tracking guard (``eco/rtl.patch``, run r19) to release
1.2 as a functional ECO on release 1.2's final routed database. The ECO
keeps release 1.2's ports, pins, outline, the place and cell of every one of
its cells, and its clock trees, and brings in only the logic that the patch
changes. These make targets build it in ``build/eco``:

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``eco-rtl``
     - ``build/eco/rtl`` and ``build/eco/model``, copies with the patches
   * - ``eco-synth``
     - the patched RTL synthesized as release 1.2's (``eco/design.json``)
   * - ``eco-cones``
     - the patch finder's report and edits (``scripts/eco_cones.py``)
   * - ``eco-layout``, ``eco-gds``
     - the ECO on release 1.2's final database (``flow/functional_eco.tcl``),
       its netlist, DEF, parasitics of both corners, chain file and GDS
   * - ``eco-frozen``
     - the removed cells, new clock sinks and frozen-figure goals in
       ``signoff/afc_eco.toml``
   * - ``signoff-eco``
     - the sign-off of ``signoff/afc_eco.toml`` and the project's checks on
       the ECO's layout

The run below is that of the lead's patch, with 4 threads, on release 1.2
(commit 8f7bded, final DEF unchanged by the rebuild).

What the patch finder found
---------------------------

The patched RTL synthesizes to 46,713 cells and 7,586 registers (release
1.2: 46,549 and 7,571). Synthesis does not keep the rest of the netlist as
it was: 4,771 of the 26,291 points (register inputs, clock gate enables,
macro inputs and outputs) that both netlists hold have cones of another
structure. The patch finder
therefore proves each such cone against release 1.2's on every value of its
leaves, by decision diagrams where there are more than 20, and falls back on
random patterns only where the diagrams pass 200,000 nodes.

.. code-block:: text

   eco_cones: 21520 points alike in structure, 4343 on every value of their leaves, 268 on 13312 random patterns only
   eco_cones: 175 changed points, 15 new and 0 removed registers
   eco_cones: 175 built cones agree with the new netlist on 5120 patterns
   eco_cones: 1159 gates and 2 tie cells to add; layout nets reused by structure 34, by function 361, by complement 47
   eco_cones: 854 cells left driving nothing, about 3560 nets to route again

The changed points are the correlator's state, phase, sum of magnitudes,
lag sums and excess, the two clock gate enables that the new state opens,
the register port's read data bits 16 to 18, and the D pins of the 15 new
registers (``guard_held``, ``avg_guard_copy`` and ``shadow_avg_guard``).

What the layout step did
------------------------

.. code-block:: text

   functional_eco: 1174 cells and 15 registers added by the edits, 0 registers to remove
   functional_eco: 4 new tree leaves
   functional_eco: 9 constant pins, 6 new tie cells
   functional_eco: 854 cells swept
   functional_eco: 1522 cells added, 854 removed, 0 resized, 0 moved, 2299 nets rerouted
   functional_eco: 0 router violations, 0 antenna violations

The 854 swept cells are exactly those that the patch finder listed. The new
registers hang on clock leaves up to 56 um away, and the six of the
register domain on reset leaves up to 59 um away. Three new clock leaves and
one reset leaf, each a copy of its neighbours' driver on a net of the level
above, serve registers that no leaf within 60 um could take. The registers
join chains 2 and 3 behind the nearest flop of their domain, up to 16 um
away, and the scan shift simulation passes through all eight chains with
``build/eco/final/scan_chains.txt`` (with the release's chain file it
fails, 104 of 768 bits).

Timing
------

The flow's figures are on extracted wires, the release's from its own
parasitics. The sign-off's are from its own extraction.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup before (ns)
     - Setup after (ns)
     - Hold before (ns)
     - Hold after (ns)
   * - func, slow
     - +0.358
     - +0.047
     - +0.223
     - +0.253
   * - func, fast
     - +2.900
     - +2.863
     - +0.106
     - +0.106
   * - shift, slow
     - +3.576
     - +3.453
     - +0.223
     - +0.253
   * - shift, fast
     - +6.382
     - +6.342
     - +0.113
     - +0.114
   * - sign-off, worst of all
     - +0.638 (r14)
     - +0.082
     - +0.069 (r14)
     - +0.074

The worst setup path runs from the correlator's ``band`` register through
the guard's compare into the 52-bit sum ``mag_sum``. Clock skew is as in
release 1.2 (clk_core 0.206 ns at the slow corner, clk_reg 0.080 ns).

Three faults on the way
-----------------------

With the new cells placed by wire length alone, the guard's cone strung 40
gates over 1.8 mm and missed setup by 1.27 ns at the slow corner. Repairs
that only sized new cells got it to -1.19 ns. A timing-driven global
placement of the new cells among the locked ones, repairs free to rebuild,
buffer and move new cells while the release's cells are kept from repair,
and a first round aimed 0.3 ns past zero brought it to +0.10 ns.

The first patch finder took a gate of the layout by its function in release
1.2's synthesized netlist. The release's repairs had removed inverter pairs
and changed what 312 gates compute, so 126 cones were wrong, and the
stop-restart run read the ID register as 0x41404301. The patch finder now
matches gates by their function in the layout's own netlist, and checks
every built cone against the new netlist before it writes the edits. With a
wrong gate planted in one cone, that check fails:

.. code-block:: text

   eco_cones: FAIL: 112 built cones differ from the new netlist: G:u_correlator.u_gate_lags.u_cell/GATE, ...

The sign-off's equivalence check then found 32 bits of ``mag_sum`` whose
next state differed from the new synthesis. Random patterns had reached the
guard's new state with a subtraction too rarely, and found their cones
alike. The patch finder now tries such points again on patterns grown from
those that set a changed cone apart, and the 32 bits are changed points.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run signoff/afc_eco.toml --only frozen,placement,routing,slack``
     - PASS. cells_added 1522 (goal at most 1764), cells_removed 854 (854),
       cells_resized 0 (0), cells_moved 0 (0), nets_rerouted 3418 (5340)
   * - ``signoff run signoff/afc_eco.toml --only equiv,rtl``
     - PASS. The rtl check leaves 926 of 25,958 points on 20,000 random
       cycles
   * - ``check-scan``, ``check-xcheck`` (patched RTL and ECO netlist),
       ``check-clocks``, ``check-utilization``, ``check-stop-restart``
     - PASS; utilization 54.25%, stop-restart figures 6, 12 and 3 cycles
   * - ``check-extra-runs`` (two jobs at a time)
     - PASS, the survivor bench's 2 runs and the guard bench's 4 on the ECO's
       netlist, in 6.7 minutes

The frozen check holds the grid's TopMetal1 and TopVia1 only. Its Metal1
rails and Metal5 straps share their layers with the signal wires that the
ECO routes anew, so the check would count every new wire there.

The patch finder took 4 to 5 minutes, the layout step and the GDS 54 s,
the first sign-off run 3 minutes and the second 6.5 minutes.

What was not run
----------------

The whole ``make signoff-eco`` was not run: the bench, coverage, mutants,
gate-level simulation, power, drop, DRC, LVS, crossings and the other
checks of the ECO's sign-off are still to come, and so are the kit's extra
DRC rules. The 268 points that only random patterns found alike rest on the
sign-off's equivalence check. The removal of a register, which the layout
step can make, was not tried, since the patch removes none. The setup
margin is small: 0.082 ns at the slow corner in the sign-off.
