r15: release 1.2's RTL proved against release 1.1's
===================================================

Release 1.2 (commit 8f7bded) replaced hold multiplexers by 119 register
clock gates and leaves out a coefficient write that would store the word
already held. Case G4 of the design review found that nothing proved each
gate's enable equal to the load condition it replaced. This run proves the
synthesized netlist of release 1.2 against the RTL of release 1.1
(commit 251fb72) with ``scan_en`` and ``test_mode`` held at 0, lists every
register that differs, and checks the skipped writes in simulation. The
commands are:

.. code-block:: text

   make THREADS=4 check-release-equivalence
   make check-write-skip

Method
------

A direct comparison of the two releases does not close. With registers
paired one to one, release 1.1's RTL against release 1.2's netlist ended
without a verdict: 1,358 points were reported as differing, most of them in
logic that the release did not change, because the checker could not take
some of the gates as enables and then treated them as cells. Two kinds of
change caused it. First, 44 registers behind 27 of the gates loaded on every
cycle in release 1.1 and now load only in the cycles that a later stage
reads, so they hold other values in between. Second, 25 gates in the
register file and the correlator are also held open by their registers' own
reset, which the strict pairing reads as a load on the edge where the reset
ends.

The check therefore goes from release 1.1 to release 1.2 in steps. Release
1.1's RTL is read from the history (``git archive 251fb72``), and the eight
patches in ``scripts/release_steps`` are applied to it in turn. They add the
two in-place flags, give each of the 44 registers the load condition of its
release 1.2 gate, one unit at a time, and finally leave out the write. Each
step is synthesized, and its registers are paired with those of the step
before it, so every register pin, output and macro pin is compared. The
points that differ must be exactly those listed in
``scripts/release_steps/differences.txt``. The last step, which still uses
multiplexers, is then proved against the netlist of the checkout's own
synthesis, with every register clock gate taken as an enable. That proof
runs with free registers, because of the reset-held gates above. The last
step's RTL is the reference and the gated netlist the candidate, since the
other way round took 5 minutes instead of 2 and proves a netlist that the
flow does not use.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Compared with
     - Points compared
     - Points that differ
     - Registers added
     - Result
   * - 01_in_place_flags
     - 00 (release 1.1)
     - 25,934
     - 0
     - 6
     - equivalent, register by register
   * - 02_cancel_path_holds
     - 01
     - 25,934
     - 152
     - 0
     - as listed, 0 undecided
   * - 03_capture_holds
     - 02
     - 25,934
     - 66
     - 0
     - as listed, 0 undecided
   * - 04_correlator_holds
     - 03
     - 25,934
     - 194
     - 0
     - as listed, 0 undecided
   * - 05_history_holds
     - 04
     - 25,934
     - 128
     - 0
     - as listed, 0 undecided
   * - 06_gain_loop_holds
     - 05
     - 25,934
     - 56
     - 0
     - as listed, 0 undecided
   * - 07_detector_holds
     - 06
     - 25,934
     - 208
     - 0
     - as listed, 0 undecided
   * - 08_write_skip
     - 07
     - 25,934
     - 4
     - 0
     - as listed, 0 undecided
   * - release 1.2 netlist
     - 08
     - 3,221 (118 outputs, 3,088 macro pins, 15 other)
     - 0
     - 0
     - equivalent, free registers

Of the 25,934 points of each pairing, 808 differ in some step and 25,126
are equal in every step. The whole target took 3 minutes 53 seconds on 4
threads, of which the last proof took 110 seconds and each pairing under
9 seconds. A fresh clone of the branch ran both targets, with the synthesis
before them, in 4 minutes 48 seconds and passed.

.. code-block:: text

   release_compare: 07_detector_holds: 208 points, 208 listed
   release_compare: 08_write_skip: 4 points, 4 listed
   release_compare: PASS

Expected difference
~~~~~~~~~~~~~~~~~~~

These are the points of the skipped coefficient write. Each ``write_en``
drives ``B_MEN`` and ``B_WEN`` of its lane's ``u_coefficients`` macro, and
the flags feed nothing else.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Step
     - Kind
   * - ``u_band{0,1}.g_lane[{0,1}].u_lane.u_update.write_en``
     - 4
     - 08
     - next value differs
   * - ``u_band{0,1}.u_seq.update_in_place``
     - 2
     - 01
     - added
   * - ``u_band{0,1}.g_lane[{0,1}].u_lane.u_update.stage_in_place``
     - 4
     - 01
     - added

Other differences
~~~~~~~~~~~~~~~~~

These registers loaded on every cycle in release 1.1 and hold between the
cycles that their readers use in release 1.2 (``git diff 251fb72 8f7bded --
rtl/``). Each group's enable is the valid flag of the stage that it carries.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Bits
     - Loads on
   * - Cancel path, per band
     - ``product_i``, ``product_q``, ``scaled_i``, ``scaled_q``
     - 152
     - ``error_valid``, ``product_valid``
   * - Capture control, per band
     - ``cap_addr``, ``cap_word``
     - 66
     - a capture write
   * - Correlator
     - ``operand_a``, ``operand_b``, ``product_ii``, ``product_qq``,
       ``product_qi``, ``product_iq``, ``pair_i``, ``pair_q``
     - 194
     - a lag or energy operation in that stage
   * - Lane history write, per lane
     - ``hist_write_addr``, ``hist_write_data``
     - 128
     - a history write or clear
   * - Gain loop, per band
     - ``raw_target``, ``target``, ``stepped``
     - 56
     - the estimate's step through the stages
   * - Oscillation detector, per band
     - ``part_low``, ``part_high``, ``square``, ``power``, ``difference``
     - 208
     - the sample's step through the stages

The capture and history registers drive the address and data pins of their
macros, so these pins now hold their last write's values while the macro's
enable is low, where release 1.1 drove the next word.

Write skip assertion
--------------------

``tb/write_skip_check.sv`` is bound into every ``lms_update``, the unit that
decides the skip. It keeps a copy of every word that the write port stores.
For each update it takes the address and the word that the update computed,
and on the next edge it checks that a write stores exactly that word, or,
where the write is left out, that the copy already holds it. A word never
written is unknown and fails the check. The bench's 12 runs on the RTL all
passed in about a minute, with 825,896 skipped writes checked:

.. list-table::
   :header-rows: 1

   * - Run
     - Writes
     - Skipped writes
   * - ``workload``
     - 99,344
     - 9,794
   * - ``corr``
     - 1,599,286
     - 375,364
   * - ``ckpt``
     - 77,646
     - 63,422
   * - ``stop_restart``
     - 50,023
     - 64,905

In ``corr``, ``reset_core`` and ``capture`` nearly every update of one band
leaves its word as it is, and in ``margin20`` and ``carrier`` band 1 makes no
update.

Seen to fail
------------

In a copy of the RTL in ``build/`` whose skip condition lacked
``stage_in_place``, so that checkpoint and restore passes also left out
writes, the ``ckpt`` run failed with 192 failed checks:

.. code-block:: text

   write_skip: afc_tb.dut.u_band0.g_lane[0].u_lane.u_update.u_write_skip_check writes 20277 skipped 14764 failed 32
   write_skip: afc_tb.dut.u_band0.g_lane[1].u_lane.u_update.u_write_skip_check writes 19216 skipped 15825 failed 65
   write_skip: afc_tb.dut.u_band1.g_lane[0].u_lane.u_update.u_write_skip_check writes 19414 skipped 16079 failed 32
   write_skip: afc_tb.dut.u_band1.g_lane[1].u_lane.u_update.u_write_skip_check writes 18390 skipped 17103 failed 63
   write_skip: FAIL: see the runs above

The first failure was the update of word 32 of band 0's lane 0 to 0296fe45,
left out while the word held 0204fe55.

In a copy of the RTL whose margin register gate took byte lane 0 in place of
byte lane 1, the last proof found a difference at the register port's read
data (``s_axi_rdata[9]``) after 204 seconds:

.. code-block:: text

   release_proof: FAIL: the netlist of this checkout differs from step 08_write_skip

With the four ``08_write_skip`` lines taken out of a copy of the list, the
comparison failed on the four ``write_en`` points. Without the git history,
``scripts/release_steps.sh`` stops with "this checkout has no git history,
so release 251fb72 cannot be read".

What was not checked
--------------------

The last proof runs with free registers, so it proves the outputs and the
macro pins, not each register of the gated netlist against its step. It
takes a reset that ends on the edge of its clock as settled, which rests on
the reset trees' recovery and removal checks (``tools/README.rst`` gives the
settings). The pairings of
the steps are a sweep that decides every point, not a certified proof; only
step 01 and the last proof carry the checker's certificate. The words files
that the pairings read take synthesis's register record on trust for the
bits that it removed. Whether the 44 held registers can change an output was
not proved. A proof with free registers of release 1.1 against its RTL with
the holds of the cancel path, correlator, gain loop and detector alone found
no relation between the registers, from power-up in 12 minutes and after all
four resets within its 15-minute budget. The capture and history macros see
other address and data values while disabled, which a proof at their pins
would report. The write skip assertion ran on the RTL only, not on
the netlists.
