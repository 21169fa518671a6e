Integration notes
=================

This document is for the chip team that places ``afc_top`` in the repeater
chip. The function is in :doc:`specification` and the ports and registers in
:doc:`interface`.

Hand-off views
--------------

``make handoff`` builds the views from a clean checkout into
``build/afc/handoff``:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``afc_top.gds``
   * - Abstract
     - ``afc_top.lef``
   * - Timing, slow and fast corners
     - ``afc_top_slow.lib``, ``afc_top_fast.lib``
   * - Netlist
     - ``afc_top.v``
   * - Parasitics, slow and fast corners
     - ``afc_top_slow.spef``, ``afc_top_fast.spef``
   * - Constraints by mode
     - ``func.sdc``, ``shift.sdc`` (the same files as ``constraints/``)
   * - Clock and reset tree reports
     - ``clock_tree_slow.rpt``, ``clock_tree_fast.rpt``

The timing views are written one corner per session from the constraints of
mode ``func``. They count the specified port driver (``sg13g2_buf_4``) into
the input arcs, and leave out exceptions with ``-through`` or ``-to``, so time
the crossings and asynchronous inputs from the constraints themselves.

Placement in the chip
---------------------

The block is a rectangle with its long side east-west. The PLL sits in the
400 x 350 um cut-out at the block's northeast corner, and the block keeps
that area and a 20 um guard on its west and south sides empty on every
layer. ``clk_core`` enters on the north edge just west of the guard, so the
PLL output reaches it over a short wire. The converter ports of each band lie
on the south edge beside that band's memory column (band 0 west, band 1
east), the register port and the front-end lines on the north edge, and the
test ports on the west edge.

Signals use Metal1 to Metal5. The supply pins ``VDD`` and ``VSS`` are
TopMetal1 stripes running north to south across the block. Connect the chip's
grid to them from TopMetal2. The block's static drop is within the limit that
it was given, and the chip's own drop adds to it.

Clocks
------

``clk_core`` must come from the PLL at 122.88 MHz. ``clk_band0`` and
``clk_band1`` come from the converters and may stop at any time without
harm. The register clock is made inside the block from ``clk_core``, so the
AXI master must launch and sample on the core edges where ``reg_phase`` is
high in the preceding cycle. In shift mode the chip's clock controller drives
the 25 MHz test clock on all three clock ports together.

Resets
------

The four resets are asynchronous and active low. Each may be asserted and
released at any time, alone or together, and each is synchronized inside.
Hold a reset low for at least two cycles of its domain's clock, with that
clock running, for the reset to be seen by the logic that runs on the
domain's clock. A band reset is also seen when its clock is stopped.

Test
----

``test_mode`` must be held at 0 in functional operation. With ``test_mode``
at 1 every clock gate is open, every reset synchronizer is bypassed by its
port, and the eight scan chains shift while ``scan_en`` is 1. The chain
lengths are in ``build/afc/place/scan_chains.txt``. The memories have no BIST
access at the block's ports.
