r02: first routes to GDS
========================

Five runs took the placed design through clock trees, routing, fill and the
GDS merge. Each reached GDS with no router violation. The partial sign-off
(slack, electrical and clocks) was run on each routed result.

Run A, the first complete flow, met setup with +1.373 ns and fast-corner hold
with +0.062 ns in the flow's own timing, but the sign-off timing showed two
faults:

.. code-block:: text

   FAIL  electrical   fail port_buffers: 176 ports meet logic with no buffer or pad between
   FAIL  slack        fail hold/shift/fast_1p32V_m40C: -0.026241 ns, u_supervisor0.stop_cmd
                      to u_band0.u_seq.u_stop_sync.stage1; 27 of 16808 endpoints miss

Every switching port needs a buffer of its own, so run B buffers the ports in
placement. In shift mode the single scan clock drives both ends of every band
crossing, which turns the crossings into short hold paths that the flow had
not timed, so from run B on the flow loads the shift constraints after the
clock tree and repairs hold in both modes. Run B passed the partial sign-off.

Run C took the RTL of commit bbdaedf. Run D kept the logic during setup
repair, and global routing then overflowed by one track on Metal2 beside band
1's memory column. Run E lowered the Metal2 adjustment from 0.65 to 0.5,
which removed the overflow.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Overflow
   * - A
     - first complete flow
     - +1.373
     - -0.026 in shift (sign-off)
     - 0
   * - B
     - port buffers, shift mode repaired
     - +1.144 (sign-off)
     - +0.050 (sign-off)
     - 0
   * - C
     - RTL of commit bbdaedf
     - +1.518 (sign-off)
     - +0.061 (sign-off)
     - 0
   * - D
     - setup repair keeps logic
     - +1.504 (sign-off)
     - +0.052 (sign-off)
     - 1 track on Metal2
   * - E
     - Metal2 adjustment 0.5
     - +1.427 (sign-off)
     - +0.076 (sign-off)
     - 0

Run E's clock report gives a skew of 0.240 ns on ``clk_core``, 0.034 ns on
``clk_reg``, 0.296 ns on ``clk_band0`` and 0.285 ns on ``clk_band1`` at the
slow corner, and 0.121 ns or less at the fast corner. The largest insertion
delay is 1.649 ns. The band reset trees meet recovery with 4.99 and 4.55 ns
at the slow corner and removal with 0.260 and 0.253 ns at the fast corner.
Starting utilization is 51.89% and final utilization 53.48%, on a die of
2414.88 x 1512.00 um.

Not run in these runs: DRC, LVS, power, IR drop and equivalence on the final
netlist. They are in the first whole sign-off.
