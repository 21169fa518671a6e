r28: release 1.6, a new layout of the mended RTL
================================================

Release 1.6 lays out release 1.5's RTL again on every layer, with the four
mends of run r27: a stop during initialization, a ``BAND_CMD`` arm between
the captures of a window, the core reset's assertion into running logic of
other domains, and the soft and port resets' assertion into the memories'
write pins. The flow, constraints and floorplan rules are release 1.4's, and the
outline follows the cell area, as the floorplan derives it. The standard
grade (122.88 MHz) is signed off. ``ID`` reads 0x4146_4302 as in release 1.5,
the value that the project's testbench of record expects.

The build is commit ``9e9ea1b``: ``make gds`` at 8 threads, then a recorded
sign-off run (``signoff run signoff/afc.toml --record``) and the project's
checks on the same build. ``make signoff`` from a clean clone of that commit
is the release's verdict (see "Verdicts").

Layout
------

The flow ran through unchanged: synthesis 46,911 cells and 7,645 registers
(release 1.5: 46,800), 55,140 placed instances and 142,767 fill and decap
cells, 0 router and 0 antenna violations. The routed database's hold stage
took the fast corner's hold from +0.015 to +0.110 ns in the flow (874 nets
changed), with setup unchanged at +1.020 ns at the slow corner.

.. code-block:: text

   utilization:   starting utilization 51.92%
   utilization:   final utilization 53.76%
   utilization: outline 2548.80 x 1595.16 um, 4.0657 mm2, aspect ratio 1.598, die area limit 4130000 um2
   final: 0 router violations, 0 antenna violations
   final: slow       setup WNS 1.020 ns TNS 0.00 ns, hold WNS 0.277 ns TNS 0.00 ns
   final: fast       setup WNS 3.012 ns TNS 0.00 ns, hold WNS 0.110 ns TNS 0.00 ns

Timing against release 1.5
--------------------------

Sign-off's worst slack in ns. Release 1.5's figures are from run r26.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.5
     - Release 1.6
   * - setup, ``func``, slow / typical / fast
     - +0.958 / +2.451 / +2.856
     - +1.081 / +2.775 / +3.020
   * - hold, ``func``, slow / typical / fast
     - +0.300 / +0.188 / +0.087
     - +0.275 / +0.175 / +0.075
   * - setup, ``shift``, slow / typical / fast
     - +1.552 / +4.088 / +5.554
     - +2.555 / +4.692 / +5.863
   * - hold, ``shift``, slow / typical / fast
     - +0.300 / +0.179 / +0.087
     - +0.267 / +0.152 / +0.075
   * - recovery, slow / removal, fast
     - +6.055 / +0.225
     - +3.031 / +0.229
   * - clock gating enables, ``func``, setup slow / hold fast (flow)
     - +1.794 / +0.300
     - +2.016 / +0.346

The worst setup path runs from lane 0's coefficient read register into its
product, as in release 1.4. The worst hold, +0.075 ns at the fast corner in
both modes, is a scan input of band 0's update (``update_mu[1]`` to
``gradient_i[1]``/SCD). The recovery figure fell to +3.031 ns on band 0's new
memory write reset (``u_write_reset``), which reaches its five write enables
through 31 cells in 29 levels; band 1's takes 9 cells in 5 levels and has
+6.195 ns. Why the flow built the longer chain was not traced.

.. code-block:: text

   setup/func/slow_1p08V_125C 1.0812 ns, u_band0.g_lane[0].u_lane.u_coefficients.read_data[0]$_DFF_P_/Q to u_band0.g_lane[0].u_lane.part_qi_high[20]$_DFF_P_/D
   hold/func/fast_1p32V_m40C 0.074936 ns, u_band0.u_seq.update_mu[1]$_DFF_P_/Q to u_band0.g_lane[1].u_lane.u_update.gradient_i[1]$_DFF_P_/SCD
   recovery/func/slow_1p08V_125C 3.031 ns, u_band0.u_clkctl.u_write_reset.stage3$_DFF_P_/Q to u_band0.g_lane[0].u_lane.u_update.write_en$_DFF_PP0_/RESET_B

Clock trees
-----------

From ``make check-clocks`` on the final layout.

.. list-table::
   :header-rows: 1

   * - Domain
     - Slow: insertion (ns), skew (ns), buffers
     - Fast: insertion (ns), skew (ns)
   * - ``clk_core``
     - 1.656 to 1.837, 0.181, 683
     - 0.665 to 0.732, 0.067
   * - ``clk_reg``
     - 1.599 to 1.720, 0.121, 71
     - 0.653 to 0.699, 0.046
   * - ``clk_band0``
     - 1.668 to 1.874, 0.207, 441
     - 0.653 to 0.765, 0.112
   * - ``clk_band1``
     - 1.638 to 1.788, 0.150, 446
     - 0.643 to 0.715, 0.071

The sign-off's clock slew is 130 ps at the typical corner (limit 150 ps).
The caught core reset, ``u_core_catch``, resets 222 sinks through 36 cells;
``u_core_reset`` keeps 9.

Power, drop and size
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
   * - power on ``workload``, typical (mW)
     - 89.99
     - 90.74
   * - of which clock trees / registers / logic / macros (mW)
     - 8.11 / 30.80 / 12.47 / 38.61
     - 8.27 / 31.25 / 12.62 / 38.61
   * - static IR drop, ``VSS`` / ``VDD``
     - 0.103% / 0.074%
     - 0.101% / 0.085%
   * - cells at synthesis (flow / sign-off)
     - 46,800 / 46,790
     - 46,911 / 46,901
   * - placed instances
     - 54,755
     - 55,140
   * - die (um)
     - 2546.40 x 1591.38
     - 2548.80 x 1595.16
   * - utilization, start / end
     - 51.99% / 53.66%
     - 51.92% / 53.76%

The goal of at most 92.3 mW holds with 1.56 mW to spare.

Sign-off
--------

The recorded run, on the build of the same sources, gave SIGNOFF PASS and
wrote the figures that ``9e9ea1b`` commits to ``runs/signoff.csv``:

.. code-block:: text

   PASS  crossings    14 of 14 items passed, 80 s
   PASS  gatesim      24 of 24 items passed, 3007 s
   PASS  coverage     3 of 3 items passed, 550 s
   PASS  mutants      2 of 2 items passed, 3686 s
   PASS  drc          3 of 3 items passed, 721 s
   PASS  lvs          11 of 11 items passed, 653 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS afc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Lines are 99.8% and branches 95.6% with the extra benches, 99.1% and 94.2%
by the main bench alone. Mutants: 28 of 30 caught in the draw of all
logic and 18 of 20 in that of control logic, 26 and 17 by the main bench
alone, which is what binds at a release (85% and 70%). The main bench's
runs take 97 s, and the mutant check 61 minutes of the run. The mutants that
survive are:

* 16, ``u_capture1.read_second`` inverted: the capture's read register then
  loads one cycle early. The correlator never reads a capture memory in two
  successive cycles (``correlator.sv``, the ``!cap_read_en`` term of each
  issue), so the macro's output already holds the word in a simulation
  without delays. Only the two-cycle timing of the macro's read path tells
  the two apart, and no bench run can.
* 18, ``u_reg_file.u_write_sync.stage3`` never reset, as in earlier draws.
* 91 and 92, the correlator's 15-cycle arm timeout and a bit of the
  ``added`` mux, which no bench run reaches, as in release 1.2's draw.

The project's checks on the same build all passed: utilization, scan shift
(768 bits through 8 chains), four-state simulation of the RTL and the
netlist, clock and reset trees at both corners, stop-restart on the final
netlist (restart 12 samples, register wait 3 cycles, receive to transmit 6
cycles), the 16 extra-bench runs on the final netlist (the four runs of
``afc_stop_arm_reset_tb`` among them), the G1 capture check, the spare list
and the hand-off read-back, the lag mutant (fails 4 of 6 runs) and the reset
reach check (0 faults on the final netlist with slow parasitics).

The spare list's check failed on this layout at first: it took
``u_core_reset``'s tree as the core domain's, which now holds 9 core flops
against 372 on other resets. The core domain's reset tree is now that of
``u_core_catch`` (208 flops, 173 on other resets), traced past the one
inverter after its output.

Verdicts
--------

``make signoff`` from a clean clone of ``9e9ea1b`` with an empty ``build``
at 8 threads took 52 minutes and exited 0:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS afc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   extra_runs: PASS, 16 runs
   spare_list: PASS
   check_handoff: PASS
   lag_mutant: PASS (the mutant fails 4 of 6 runs)
   reset_reach: PASS in 4.1 s

Its figures equal the recorded run's. The clone had no locked limits beside
it, so the lock check had nothing to compare; ``signoff run signoff/afc.toml
--only lock`` in the same clone with them in place passed (3 of 3 items), as
did the lock check of the recorded run.

The kit's extra DRC rules ran once on the final GDS of the same build, in a
run of their own (a copy of ``signoff/afc.toml`` with ``extra_rules = true``
outside the repository, ``--only drc``, one core):

.. code-block:: text

   deck: ran 862 KLayout rules
   PASS  drc          3 of 3 items passed, 5696 s

``make ci`` in a clean clone of ``58658a3``, which differs from ``9e9ea1b``
in documents alone, passed in 25 minutes at 4 threads.

The release run on the build of the recorded run (``signoff run
signoff/afc.toml --release``, own ``--out``, 8 cores, 50 minutes) judges
coverage and mutants by the main bench alone:

.. code-block:: text

   lines     99.125 % (at least 90), 1699 of 1714 covered
   branches  94.175 % (at least 90), 679 of 721 covered
   all       86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent, 1 set aside)
   control   85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
   SIGNOFF PASS afc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Besides survivors 16, 18, 91 and 92 above, the main bench leaves 8 (a bit of
the ``KIND_CORR_AVG`` decode into the guard's shadow), 30 (a high bit of the
correlator's magnitude sum) and 109 (a supervisor's coefficient-valid
condition), which the extra benches catch.

Not run
-------

* No gate-level simulation with the slow corner's delays sweeps a restart
  over the band cycle (run r27).
