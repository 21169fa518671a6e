r01: first placement at full size
=================================

The first synthesis of the full RTL (``LANES = 2``) gave 40,460 cells, of
which 5,439 are registers and 10 are SRAM macros, and 595,214 um2 of standard
cells. The outline was sized from that area at 52% and 1.6:1, which gave a die
of 2356.8 x 1474.2 um. After scan flops were swapped in, 2,560 constant macro
pins were joined onto 456 tie cells and the design was placed, it held 43,537
instances.

Placed timing at the slow corner, with ideal clocks, scan flops, clock gates
and 5% derates, met on every clock:

.. list-table::
   :header-rows: 1

   * - Clock
     - Worst setup slack (ns)
     - Worst path
   * - ``clk_band0``
     - +0.437
     - history read register to the first multiply stage of lane 1
   * - ``clk_band1``
     - +1.243
     - coefficient read register to the first multiply stage
   * - ``clk_core``
     - +1.716
     - gain code register to ``fe_gain0[6]``
   * - ``clk_reg``
     - +3.469
     - capture state to ``s_axi_rdata[17]``

Recovery slack was +2.69 ns, and the crossing bounds had +4.33 ns.

The placed count is 36% above the requirements' figure of about 32,000.
``LANES = 1`` would save one lane of each band, but one lane serves its 64
taps in 64 cycles, twice the sample period, so 2 is the only value that meets
the throughput, and the count was taken as it is.

The project's utilization script then read 54.7% on the floorplan with the
scan flops in, against the 52% that the requirements ask for at the start,
because the outline had been sized before the scan swap. The outline is
therefore sized again from the design with scan flops in the next run.

Not checked in this run: hold, the fast corner, clock trees and routing.
