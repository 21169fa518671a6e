r30: release 1.7, a new layout with the core reset's mute hold
==============================================================

Release 1.7 lays out release 1.6's RTL again on every layer, with the mend
of run r29: each supervisor holds its band's mute after a core reset until
the band has acknowledged the first settings transfer after it. The flow,
constraints and floorplan rules are release 1.6's, and the outline follows
the cell area, as the floorplan derives it; it came out the same as release
1.6's. The standard grade (122.88 MHz) is signed off. ``ID`` reads
0x4146_4302 as in releases 1.5 and 1.6, the value that the project's
testbench of record expects.

The build is commit ``e952ef5`` for every source; ``a627cbe`` adds
the sign-off record and the layout picture. ``make signoff`` from a clean
clone of ``a627cbe`` is the release's verdict (see "Verdicts").

Layout
------

The flow ran through unchanged, in 2 minutes 23 seconds at 8 threads from
synthesis to GDS: synthesis 46,816 cells and 7,649 registers (release 1.6:
46,911 and 7,645), 55,133 placed instances and 143,489 fill and decap cells,
0 router and 0 antenna violations. The routed database's hold stage took the
fast corner's hold from +0.062 to +0.116 ns in the flow (1,119 nets
changed), with setup at +1.011 ns at the slow corner. A clean clone's build
gave the same DEF, byte for byte.

.. code-block:: text

   utilization:   starting utilization 51.91%
   utilization:   final utilization 53.64%
   utilization: outline 2548.80 x 1595.16 um, 4.0657 mm2, aspect ratio 1.598, die area limit 4130000 um2
   final: 0 router violations, 0 antenna violations
   final: slow       setup WNS 1.011 ns TNS 0.00 ns, hold WNS 0.274 ns TNS 0.00 ns
   final: fast       setup WNS 2.951 ns TNS 0.00 ns, hold WNS 0.116 ns TNS 0.00 ns

Timing against release 1.6
--------------------------

Sign-off's worst slack in ns. Release 1.6's figures are from run r28.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.6
     - Release 1.7
   * - setup, ``func``, slow / typical / fast
     - +1.081 / +2.775 / +3.020
     - +1.061 / +2.624 / +2.959
   * - hold, ``func``, slow / typical / fast
     - +0.275 / +0.175 / +0.075
     - +0.265 / +0.174 / +0.075
   * - setup, ``shift``, slow / typical / fast
     - +2.555 / +4.692 / +5.863
     - +2.601 / +4.747 / +5.970
   * - hold, ``shift``, slow / typical / fast
     - +0.267 / +0.152 / +0.075
     - +0.265 / +0.161 / +0.075
   * - recovery, slow / removal, fast
     - +3.031 / +0.229
     - +5.224 / +0.233
   * - clock gating enables, ``func``, setup slow / hold fast (flow)
     - +2.016 / +0.346
     - +1.657 / +0.335

The worst setup path now runs inside the correlator, from its state register
into ``energy_best``. The worst hold, +0.075 ns at the fast corner in both
modes, is again a scan input in a filter lane, now band 1's (``carry_a[5]``
to the history's ``read_data[7]``/SCD). The worst recovery, +5.224 ns, is
band 1's memory write reset (``u_write_reset``), which reaches its five write
enables through 16 cells in 11 levels; band 0's takes 17 cells in 11 levels
(release 1.6: 31 cells in 29 levels).

.. code-block:: text

   setup/func/slow_1p08V_125C 1.0613 ns, u_correlator.state[2]$_DFFE_PP0P_/Q to u_correlator.energy_best[56]$_DFFE_PP_/D
   hold/func/fast_1p32V_m40C 0.074556 ns, u_band1.g_lane[0].u_lane.carry_a[5]$_DFF_P_/Q to u_band1.g_lane[0].u_lane.u_history.read_data[7]$_DFF_P_/SCD
   recovery/func/slow_1p08V_125C 5.2241 ns, u_band1.u_clkctl.u_write_reset.stage3$_DFF_P_/Q to u_band1.g_lane[0].u_lane.u_update.write_en$_DFF_PP0_/RESET_B

Clock trees
-----------

From ``make check-clocks`` on the final layout.

.. list-table::
   :header-rows: 1

   * - Domain
     - Slow: insertion (ns), skew (ns), buffers
     - Fast: insertion (ns), skew (ns)
   * - ``clk_core``
     - 1.627 to 1.871, 0.243, 684
     - 0.646 to 0.742, 0.097
   * - ``clk_reg``
     - 1.781 to 1.893, 0.112, 73
     - 0.711 to 0.754, 0.042
   * - ``clk_band0``
     - 1.714 to 1.850, 0.136, 446
     - 0.675 to 0.762, 0.087
   * - ``clk_band1``
     - 1.594 to 1.860, 0.266, 437
     - 0.636 to 0.774, 0.137

Skews are within the 0.6 ns limit, but ``clk_core`` and ``clk_band1`` came
out wider than release 1.6's (0.181 and 0.150 ns at the slow corner); the
earliest band 1 leaf is ``u_clkctl.u_twin_reset.stage2``. The sign-off's
clock slew is 130 ps at the typical corner (limit 150 ps). The caught core
reset, ``u_core_catch``, resets 222 sinks through 36 cells; ``u_core_reset``
now keeps 13, the mute hold's four flops among them.

Power, drop and size
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6
     - Release 1.7
   * - power on ``workload``, typical (mW)
     - 90.74
     - 90.04
   * - of which clock trees / registers / logic / macros (mW)
     - 8.27 / 31.25 / 12.62 / 38.61
     - 7.86 / 31.21 / 12.35 / 38.62
   * - static IR drop, ``VSS`` / ``VDD``
     - 0.101% / 0.085%
     - 0.111% / 0.081%
   * - cells at synthesis (flow / sign-off)
     - 46,911 / 46,901
     - 46,816 / 46,806
   * - placed instances
     - 55,140
     - 55,133
   * - die (um)
     - 2548.80 x 1595.16
     - 2548.80 x 1595.16
   * - utilization, start / end
     - 51.92% / 53.76%
     - 51.91% / 53.64%

The goal of at most 92.3 mW holds with 2.26 mW to spare.

Sign-off
--------

``make signoff`` from a clean clone of ``e952ef5`` (empty ``build``, 8
threads, 57 minutes) passed every check but the record, and every project
check:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 2607 s
   PASS  mutants      2 of 2 items passed, 2814 s
   PASS  drc          3 of 3 items passed, 816 s
   PASS  lvs          11 of 11 items passed, 720 s
   FAIL  record       19 of 20 items passed, 0 s
           fail excepted_endpoints: 3356, recorded as 3348 (within 0.02)
   SIGNOFF FAIL afc (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The record holds the count of excepted endpoints exactly; with the mute
hold's four flops, which take the core reset, it is 3,356 against 3,348. A recorded run on
the same build (``signoff run signoff/afc.toml --only
bench,size,placement,routing,power,slack,constrained,exceptions --record``)
renewed the 18 recorded figures, and ``a627cbe`` commits them to
``runs/signoff.csv``.

Lines are 99.8% and branches 95.6% with the extra benches, 99.1% and 94.2%
by the main bench alone. Mutants: 28 of 30 caught in the draw of all
logic and 18 of 20 in that of control logic, 26 and 17 by the main bench
alone, which is what binds at a release (85% and 70%). The draw is release
1.6's, and the survivors are the same four: 16 (``u_capture1.read_second``
inverted, which only the macro's two-cycle read timing tells apart), 18
(``u_reg_file.u_write_sync.stage3`` never reset), 91 and 92 (the
correlator's 15-cycle arm timeout and a bit of the ``added`` mux). The main
bench's runs take 99 s.

The project's checks on the same build all passed: utilization, scan shift
(8 chains of 918 to 1,019 flops), four-state simulation of the RTL and the
netlist, clock and reset trees at both corners, stop-restart on the final
netlist (restart 12 samples, register wait 3 cycles, receive to transmit 6
cycles), the 17 extra-bench runs on the final netlist (``core_reset_gain``
among them), the G1 capture check, the spare list and the hand-off
read-back, the lag mutant (fails 4 of 6 runs), the reset reach check (0
faults) and the core reset gain check (release 1.6's supervisor fails on the
held code; the RTL and the final netlist pass with each band's settings
synchronizer one band edge late).

Verdicts
--------

``make signoff`` from a clean clone of ``a627cbe`` with an empty ``build``
at 8 threads, beside the locked limits, took 48 minutes and exited 0:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  gatesim      24 of 24 items passed, 1986 s
   PASS  mutants      2 of 2 items passed, 2246 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS afc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   extra_runs: PASS, 17 runs
   spare_list: PASS
   check_handoff: PASS
   lag_mutant: PASS (the mutant fails 4 of 6 runs)
   reset_reach: PASS in 3.5 s
   reset_gain: PASS

Its figures equal those of the run on ``e952ef5`` and of the recorded run,
and every project check passed.

``make ci`` in a clean clone of ``e952ef5`` passed in 34 minutes at 4
threads, with the core reset gain check on the RTL and the synthesized
netlist.

The kit's extra DRC rules ran once on the final GDS of the clean clone of
``e952ef5``, whose DEF is the verdict build's byte for byte, in a run of
their own (a copy of ``signoff/afc.toml`` with ``extra_rules = true`` outside
the repository, ``--only drc``):

.. code-block:: text

   deck: ran 862 KLayout rules
   PASS  drc          3 of 3 items passed, 1986 s

The release run on the verdict build (``signoff run signoff/afc.toml
--release``, own ``--out``, 32 minutes) judges coverage and mutants by the
main bench alone:

.. code-block:: text

   lines     99.131 % (at least 90), 1711 of 1726 covered
   branches  94.231 % (at least 90), 686 of 728 covered
   all       86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent, 1 set aside)
   control   85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
   SIGNOFF PASS afc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Besides survivors 16, 18, 91 and 92 above, the main bench leaves 8, 30 and
109, as in release 1.6, which the extra benches catch.

Not run
-------

* No gate-level simulation with the slow corner's delays sweeps a restart
  over the band cycle (run r27), or a core reset over the band cycle.
