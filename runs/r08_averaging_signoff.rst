r08: first whole sign-off with the averaging correlator
=======================================================

This run, ``make signoff`` on commit 05aef00 with 8 threads, judged the first
layout of the averaging correlator with the designed band trees of r05 and the
ECO's hold margin of 0.08 ns. The layout was built in a separate work tree
with no lock folder beside it, so the lock check had nothing to compare. It
took 23 minutes, most of it in gatesim (1,330 s), whose runs now include
``margin20``.

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 139 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n
   FAIL  mutants      1 of 2 items passed, 1078 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   FAIL  record       13 of 20 items passed, 0 s
           fail cell_area_um2: 1.0029e+06, recorded as 7.5722e+05 (within 1.51e+04)
           fail power_mw: 118.07, recorded as 103.88 (within 2.08)
           fail setup_slack_ns: 1.0571, recorded as 1.4274 (within 0.163)

Every other check passed, the project's own checks too (utilization, scan
shift through 8 chains, four-state, clock and reset trees at both corners,
stop-restart on the final netlist with 16 stops and restarts within 12
samples).

Causes and fixes
----------------

Electrical. ``core_rst_n`` met two flops and a slew buffer with no buffer of
its own. The port buffer that placement inserts had been taken out by the
repairs of the clock tree stage, which moved its loads onto the port's net.
``flow/port_buffers.tcl`` now runs after those repairs and buffers every input
port, clocks aside, that does not drive a single buffer or delay cell. On the
rebuilt layout it buffered ``core_rst_n`` (three loads) and ``test_mode`` (one
flop input), and ``--only electrical,slack,clocks`` passed with setup
+1.009 ns and hold +0.099 ns (commit d7c0dbb).

Mutants. Five mutants of the draw survived. The bench then gained a core
reset step in run ``corr`` whose manual code lies under the limit, which
catches the gain loop's restart clamp, and lowest lags of 0 and 250, which
reach both of its clamps (commits 65b541e and 3c68cef). The mutant check then
caught 26 of 30 and 16 of 20 of control.

Record. The averaging added about 230,000 um2 of cells, and with them power
and wire length, so the recorded figures were taken again after the fixes.

.. list-table::
   :header-rows: 1

   * - Figure
     - r04 (commit 51097d4)
     - r08 (commit 05aef00)
   * - Cells at synthesis
     - 40,328
     - 51,927
   * - Standard cell area (um2)
     - 757,225
     - 1,002,900
   * - Setup slack, slow (ns)
     - +1.427
     - +1.057
   * - Hold slack, fast (ns)
     - +0.076
     - +0.096
   * - Power (mW)
     - 103.9
     - 118.1
   * - Wire length (m)
     - 2.29
     - 2.93
