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
