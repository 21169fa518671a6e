r07: hand-off views and their read-back
=======================================

This run built the hand-off views of the layout of r04 with ``make handoff``
and read them back with ``make check-handoff`` (commit 181ee57). The layout
was rebuilt from r04's synthesis, floorplan and placement, and its clock
report gave r03's figures again (skew at most 0.296 ns, insertion at most
1.649 ns at the slow corner). The check passed:

.. code-block:: text

   check_handoff: abstract 2414.88 x 1512.00 um, die 2414.88 x 1512.00 um
   check_handoff: 259 signal pins in both views, supply pins VDD, VSS on TopMetal1
   check_handoff: keep-out 1994.88 1142.00 2414.88 1512.00 free on every layer, TopMetal2 left to the chip
   check_handoff: clk_core insertion 0.411 to 0.515 ns in the fast view, 0.924 to 1.157 ns in the slow view
   check_handoff: PASS

Abstract
--------

The abstract as first written blocked Metal1 to TopMetal2 over the whole
die. It covered the PLL's corner, so the chip could neither place the PLL
nor route to it, and it covered TopMetal2, from which the chip's grid must
reach the block's TopMetal1 supply pins. The writer takes a layer as used
wherever the layout has anything on it, and the keep-out's own obstruction
is on every layer. ``flow/handoff.tcl`` now finds the keep-out as the area
that is obstructed on every routing layer, and writes the die less that area
on ``OVERLAP`` and on Metal1 to TopMetal1, the layer of the supply pins.
Given the first abstract, the check fails:

.. code-block:: text

   check_handoff: FAIL: an obstruction on Metal1 reaches into the keep-out
   ...
   check_handoff: FAIL: an obstruction on TopMetal2 reaches into the keep-out
   check_handoff: FAIL: the abstract blocks TopMetal2, which the chip's grid needs
   check_handoff: FAIL: the abstract does not block OVERLAP

Timing views
------------

Each timing view is written in a session that holds only its corner, from
the written ``func.sdc`` without its port drivers. Given a fast view that
carries the slow delays, as one written with both corners loaded would, the
check fails on the insertion delays of all three clocks and on 439 port
slacks:

.. code-block:: text

   check_handoff: FAIL: the fast view is not faster than the slow one: clk_core reaches its registers in 0.882 to 1.112 ns there, and in 0.924 to 1.157 ns at the slow corner
   check_handoff: FAIL: band0_rx_i[0] setup slack from the views differs by +0.295 ns from the flat timing at the fast corner

The check builds a top that only wires the block's pins out, reads the
technology, the abstract, the kit's cells (for the port drivers) and one
timing view, applies the clocks, uncertainty, derates, drivers and loads of
``func.sdc``, and times each budgeted port of the limits. The flat timing
reads the final layout, the kit's views and the corner's parasitics with the
same constraints. Both count the budgets from the middle of the views'
earliest and latest clock tree paths, so that any difference is the views'
own. The views give the AXI ports against ``clk_core``, since ``clk_reg``
lies inside the block, so both sides time them over two core cycles.

The views give clock-to-output and clock tree delays without the derates,
while their setup and hold values include them. Read back without the 5%
derates at the top, every output was too optimistic. With them, as the chip
will apply them, the views match the flat timing:

.. list-table:: Largest difference of one port's slack, views less flat (ns)
   :header-rows: 1

   * - Ports
     - Corner
     - Without derates
     - With derates
   * - outputs, setup
     - slow
     - +0.123
     - -0.005
   * - outputs, hold
     - slow
     - +0.125
     - +0.002
   * - inputs, setup and hold
     - slow
     - +0.005
     - +0.002
   * - outputs, setup and hold
     - fast
     - +0.050
     - -0.002
   * - inputs, setup and hold
     - fast
     - +0.002
     - +0.001

Ports against their budgets
---------------------------

Every budgeted port meets its budget from the views at both corners. The
last column is the flat timing with the written constraints, whose budgets
count from the register nearest the mean clock arrival, as sign-off counts
them.

.. list-table:: Worst slack of each port group (ns)
   :header-rows: 1

   * - Ports
     - Check
     - Slow, views
     - Slow, written
     - Fast, views
     - Fast, written
   * - ``band0_rx_*``
     - setup, hold
     - 3.025, 0.864
     - 2.880, 0.861
     - 3.998, 0.606
     - 3.932, 0.609
   * - ``band0_tx_*``
     - setup, hold
     - 3.388, 0.668
     - 3.465, 0.602
     - 4.144, 0.218
     - 4.182, 0.188
   * - ``band1_rx_*``
     - setup, hold
     - 3.011, 0.946
     - 2.817, 0.985
     - 3.993, 0.646
     - 3.919, 0.654
   * - ``band1_tx_*``
     - setup, hold
     - 3.570, 0.546
     - 3.678, 0.421
     - 4.205, 0.174
     - 4.244, 0.131
   * - ``fe_gain*``
     - setup, hold
     - 1.901, 0.968
     - 1.978, 0.858
     - 2.902, 0.326
     - 2.929, 0.287
   * - ``fe_mute``
     - setup, hold
     - 2.099, 1.057
     - 2.176, 0.949
     - 2.975, 0.354
     - 3.002, 0.315
   * - ``reg_phase``
     - setup, hold
     - 2.306, 0.893
     - 2.382, 0.784
     - 3.032, 0.310
     - 3.060, 0.272
   * - ``s_axi_*`` inputs
     - setup, hold
     - 5.353, 0.297
     - 5.203, 0.334
     - 7.438, 0.077
     - 7.364, 0.100
   * - ``s_axi_*`` outputs
     - setup, hold
     - 7.367, 0.883
     - 7.506, 0.832
     - 8.162, 0.327
     - 8.230, 0.298

The two differ by up to 0.194 ns (``band1_rx_*`` setup, slow). The views
know the insertion delay only as a range (1.299 to 1.574 ns for
``clk_band1`` at the slow corner), and its middle (1.437 ns) stands in for
the mean. The written constraints name one register as the reference, and
the timer takes its latest arrival (1.629 ns there) for an input's latest
data. Against sign-off the views are thus up to 0.19 ns optimistic at the
slow corner and 0.07 ns at the fast, on input setup, where every port keeps
more than 2.8 ns. On hold they are within 0.13 ns either way, and the
smallest hold slack is 0.077 ns from the views and 0.100 ns written
(``s_axi_*`` inputs, fast). For sign-off's figures at the chip, time the
block from its netlist, parasitics and ``func.sdc``.

Second layout
-------------

The same targets, unchanged, ran again on a layout with clock trees then
being reworked in the flow. They passed, with every port within 0.003 ns of
the flat timing, the worst slack 0.082 ns (``s_axi_*`` input hold, fast) and
``clk_core`` reaching its registers in 1.035 to 1.263 ns at the slow corner.

Not checked
-----------

The views of mode ``shift`` are not written: the scan ports are timed from
the netlist with ``shift.sdc``. The check reads no GDS, netlist or SPEF back,
only checks that they are there. It compares pin names, layers and the
outline, not pin positions against the layout. The asynchronous inputs and
the scan ports of mode ``func`` have no budget in the limits and are not
timed from the views. The abstract has not been placed in a chip.
