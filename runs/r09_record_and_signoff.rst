r09: recorded figures and the first passing sign-off of the averaging design
============================================================================

After the fixes of r08, commit 30bdafd was built from a clean checkout (8
threads) and a recording run of the checks that give the main figures (bench,
size, structure, placement, slack, constrained, exceptions, power, routing,
``--record``) wrote ``runs/signoff.csv``, committed as 19e1284. A second clean
checkout of 19e1284 then ran ``make signoff`` (8 threads, 26 minutes), which
passed with the project's own checks:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 203 s
   PASS  slack        39 of 39 items passed, 214 s
   PASS  lvs          11 of 11 items passed, 968 s
   PASS  drc          3 of 3 items passed, 1056 s
   PASS  ir           2 of 2 items passed, 1063 s
   PASS  mutants      2 of 2 items passed, 1194 s
   PASS  gatesim      22 of 22 items passed, 1418 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS afc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   utilization: PASS
   scan_shift: PASS
   xcheck: PASS
   clock_report: PASS (slow corner)
   clock_report: PASS (fast corner)
   stop_restart: PASS

The layouts of the recording run and of this run were built separately at the
same thread count and gave the same slacks to the picosecond (setup
+1.0092 ns, hold +0.098793 ns), so a stage repeats exactly at a fixed thread
count.

Scan chains
-----------

The same layout shifted through chains of 1,790 and 1,789 flops in the core
against 664 and 665 in the bands, since the averaging put 3,579 flops in the
core. Commit 8ce3155 gives the core four chains and each band two; the
chains then hold 894 to 997 flops, and the scan shift check passed on a
rebuild with 4 threads. The release (r10) is built from that commit on.

.. list-table::
   :header-rows: 1

   * - Figure
     - r08 (05aef00)
     - r09 (19e1284)
   * - Verdict
     - FAIL: electrical, mutants, record
     - PASS
   * - Setup slack, slow (ns)
     - +1.057
     - +1.009
   * - Hold slack, fast (ns)
     - +0.096
     - +0.099
   * - Power (mW)
     - 118.1
     - 118.1
   * - Longest scan chain (flops)
     - 1,790
     - 1,790 (997 from 8ce3155)
