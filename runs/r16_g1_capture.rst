r16: scan capture with a stuck clock gate enable
================================================

Release 1.2 has 119 register clock gates, and each takes ``scan_en`` as its
test enable (case G1 of the design review). While the tester shifts, every
gate is open. In the capture cycle ``scan_en`` is 0, so each gate follows its
enable, and a gate whose enable is stuck at 0 keeps its registers from
loading. The scan shift simulation only shifts, so until this run no
simulation had shown that a capture sees such a fault.

``scripts/capture_stuck_enable`` (``make check-capture``) runs
``tb/capture_tb.sv`` on the final netlist and on faulty copies of it. Each
faulty copy ties the ``GATE`` pin of one register clock gate to 0. The
testbench holds ``test_mode`` at 1 and every reset port at 1, as the scan
shift testbench does, and drives the three clock ports from one 25 MHz clock.
From a seed it draws a state for every scan flop and a value for every data
input (the AXI and converter inputs and ``fe_mute_req``, with the AXI
addresses kept within 0x0000 to 0x03FF and 0x1000 to 0x13FF). It loads the
state through all eight chains with ``scan_en`` at 1, applies one capture
clock with ``scan_en`` at 0, and unloads every chain. The good netlist and
each faulty copy run from the same seeds, and the script compares the
unloaded bits. A fault is detected at a seed when at least one bit that is
known in both runs differs. The script fails when a chosen gate is detected
at no seed, when a bit differs in a flop that the faulty gate does not clock,
or when the two runs loaded different states.

Inputs
------

The netlist is ``build/afc/final/afc_top.v`` of release 1.2 (commit 8f7bded),
with the chain file of its placement. Its SHA-256 is
67cb4cbcad777fdc7035f880367ff3bba04aa15550dd214a5a0c14320a5f90e2. The
script traces every clock gate's test enable and every flop's clock through
the buffer trees of the netlist:

.. code-block:: text

   capture: chain lengths 895 895 895 894 998 998 998 998
   capture: 124 clock gates, 119 with scan_en and 5 with test_mode as test enable

The 7,571 flops of the chain file are exactly the scan flops of the netlist,
and each chain starts at its ``scan_in`` bit and ends at its ``scan_out`` bit.

Six gates, eight seeds
----------------------

``make check-capture`` faults one gate in each of six units and uses seeds
1 to 8. Every fault is detected, and every differing bit is a flop on the
faulty gate's clock.

.. list-table::
   :header-rows: 1

   * - Gate
     - Flops
     - Detected at seeds (bits that differ)
   * - ``u_correlator.u_gate_lags``
     - 1,248
     - 1 (633), 4 (631), 5 (622), 6 (606), 7 (627)
   * - ``u_reg_file.g_copy[0].u_gate_delay_copy``
     - 8
     - 2 (4), 4 (4), 5 (3), 6 (2)
   * - ``u_band0.g_lane[0].u_lane.u_gate_history``
     - 32
     - 4 (13), 5 (17), 6 (16)
   * - ``u_band1.u_cancel.u_gate_estimate``
     - 57
     - 1 (15), 2 (24), 4 (26), 5 (35), 7 (15), 8 (27)
   * - ``u_band0.u_detector.u_gate_power``
     - 24
     - 2 (9), 3 (8), 6 (9), 7 (10)
   * - ``u_gain_loop.g_band[1].u_gate_target``
     - 8
     - 2 (3), 4 (2), 5 (3)

At the other seeds the gate's enable was 0 in the good netlist too, or its
registers already held what they would have loaded. In the good netlist the
capture changed 1,724 to 2,636 flops, depending on the seed. Between 42 and
130 flops unloaded unknown values, all of them read data registers of the
filter lanes' history and coefficient memories and of a capture memory, whose
contents are unknown in simulation. No faulty run differed from the good one in an unknown bit. The
run took 56 s on two cores, about 1 s for each of the 56 simulations.

Seen to fail
------------

With ``--test-enable test_mode`` the script connects the test enable of all
119 register clock gates to ``test_mode`` in both netlists, which is the
scheme that case G1 rejected. Every gate is then open in the capture, the
capture changes 3,138 to 3,248 flops, and the faulty copies unload exactly
what the good netlist unloads:

.. code-block:: text

   capture: 119 register clock gates rewired to test_mode in both netlists
   capture: u_correlator.u_gate_lags.u_cell: detected at seeds none
   ...
   capture: 0 of 6 stuck enables detected in 55 s
   capture: the stuck enable of u_correlator.u_gate_lags.u_cell is not detected at any seed
   ...
   capture: FAIL: 6 problems

You can repeat it with:

.. code-block:: text

   scripts/capture_stuck_enable --test-enable test_mode build/afc/final/afc_top.v build/afc/place/scan_chains.txt

All 119 gates
-------------

With ``--gates all --seeds 1-16`` the script faulted every register clock
gate in turn (1,904 faulty simulations in 1,923 s). Random states detect 86
of the 119 stuck enables, and no difference fell outside the faulty gate's
flops.

.. list-table::
   :header-rows: 1

   * - Unit
     - Gates
     - Detected
   * - filter lanes
     - 12
     - 12
   * - cancel paths
     - 12
     - 12
   * - oscillation detectors
     - 12
     - 12
   * - band sequencers
     - 6
     - 6
   * - capture control
     - 2
     - 2
   * - capture memory wrappers
     - 2
     - 2
   * - gain loop
     - 6
     - 6
   * - correlator
     - 22
     - 11
   * - register file
     - 45
     - 23

The 33 gates that no seed detected have enables that a random state or
random inputs almost never set. The 20 shadow gates of the register file and
``u_gate_write_value`` open only for an AXI write to one register with a
given byte strobe, and ``u_gate_capture_address`` only for an AXI read of a
capture that the register file accepts.
Eleven correlator gates (``u_gate_best``, ``u_gate_estimates``,
``u_gate_fetch_count``, ``u_gate_operands``, ``u_gate_outcome``,
``u_gate_peak_lag``, ``u_gate_rx_next``, ``u_gate_rx_word``,
``u_gate_sweep``, ``u_gate_tx_next`` and ``u_gate_window``) open in one
state of its sequencer. These faults need patterns aimed at them, which
random patterns are not.

What was not checked
--------------------

* The run used the final netlist of release 1.2 copied from a build, not a
  clean build followed by ``make final``.
* The simulation has no delays (``-nospecify``), so the capture shows the
  logic of the gates and not their timing.
* Only the scan outputs are compared, not the block's outputs, and each
  pattern has one capture clock.
* ``check-capture`` is not among the checks that ``make signoff`` runs.
