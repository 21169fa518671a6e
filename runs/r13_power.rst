r13: power recovery for release 1.2
===================================

Release 1.1 (commit 251fb72, run r12) signs off at 115.4 mW on the bench's
``workload`` run. Release 1.2 must reach 92.3 mW on the same run, so 23.1 mW
must be recovered. This part of the record shows where the 115.4 mW goes and
the plan that follows from it. No design change has been made yet.

Where the power goes
--------------------

The figures are those of the sign-off's power check on the final netlist of
251fb72, with the activity of ``workload`` (225.6 us) annotated on every one
of the 209,634 pins at the typical corner. ``scripts/power_breakdown.py``
generates every table in this record from the sign-off's output folder and
the final netlist, and stops with an error on a missing file, an unparsed line
or an instance that it cannot classify:

.. code-block:: text

   scripts/power_breakdown.py build/signoff/afc build/afc/final/afc_top.v

The folder that was read lists the inputs of commit 429d56c in its
``report.json``. Its RTL, constraints and final DEF (the same SHA-256) are
those of 251fb72. Its bench differs only outside ``workload`` (run
``carrier``, checks added to ``reset_reg``, ``capture`` and ``corr``, and
band 1's clock stopped in ``corr`` and ``margin20``), so the activity and
the 115.41 mW are those of r12. Its verdict is FAIL because
of the record check alone, which compared the new outline's figures with
those recorded before r11.

Clock tree cells are found by tracing every register and macro clock pin back
through buffers and clock gates to a clock port or to the register clock's
divider gate (``u_reg_clock.u_gate.u_cell``). The reset tree buffers
(``clk_band0_reset_*`` and the like) are on no clock net and count as logic.
The four groups equal the sign-off's own groups to 0.01 mW.

Power by group
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
     - Share (%)
     - Sign-off group (mW)
   * - Clock tree
     - 1,130
     - 6.65
     - 8.37
     - 15.03
     - 13.0
     - 15.03
   * - Registers
     - 7,565
     - 44.46
     - 1.99
     - 46.46
     - 40.3
     - 46.46
   * - Combinational logic
     - 49,446
     - 4.60
     - 8.00
     - 12.60
     - 10.9
     - 12.60
   * - Macros
     - 10
     - 41.20
     - 0.11
     - 41.32
     - 35.8
     - 41.32
   * - Fillers and antenna diodes
     - 146,948
     - 0.00
     - 0.00
     - 0.00
     - 0.0
     -
   * - Total
     - 205,099
     - 96.92
     - 18.47
     - 115.41
     - 100.0
     - 115.41

Registers and macros take three quarters of the power. Internal power
dominates (96.9 mW): the registers' clock pins and the macros' accesses,
not wires, draw most of it.

A register's domain is the source that its clock pin traces back to, and the
trace agrees with the toggle rate of every clock pin in the activity. A logic
cell counts in the domain of the register, macro port or clock gate inputs
that its fan-out reaches first. Mixed logic is that which reaches several
domains. The two capture memories count as mixed, since their write ports
run on the band clocks and their read ports on ``clk_core``.

Power by clock domain (mW)
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Domain
     - Registers
     - Clock tree
     - Logic
     - Macros
     - Total
   * - ``clk_core``
     - 15.74
     - 5.92
     - 0.32
     - 0.00
     - 21.99
   * - ``clk_reg``
     - 0.90
     - 0.37
     - 0.02
     - 0.00
     - 1.29
   * - ``clk_band0``
     - 15.59
     - 4.37
     - 6.72
     - 20.69
     - 47.35
   * - ``clk_band1``
     - 14.24
     - 4.37
     - 5.52
     - 20.61
     - 44.73
   * - Mixed
     - 0.00
     - 0.00
     - 0.00
     - 0.02
     - 0.02
   * - Outputs
     - 0.00
     - 0.00
     - 0.02
     - 0.00
     - 0.02
   * - Total
     - 46.46
     - 15.03
     - 12.60
     - 41.32
     - 115.41

The band domains draw 92.1 mW, most of it in the lanes. ``clk_core`` draws
22.0 mW, 15.7 mW of it in registers. The correlator holds 2,502 of that
domain's 3,222 registers.

Power by unit (mW)
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Logic
     - Macros
     - Total
   * - Band 0 lane 0
     - 6.41
     - 3.26
     - 10.35
     - 20.02
   * - Band 0 lane 1
     - 6.30
     - 3.17
     - 10.34
     - 19.81
   * - Band 1 lane 0
     - 5.79
     - 2.72
     - 10.31
     - 18.83
   * - Band 1 lane 1
     - 5.57
     - 2.52
     - 10.30
     - 18.38
   * - Band sequencers
     - 1.59
     - 0.03
     - 0.00
     - 1.62
   * - Cancel paths
     - 2.16
     - 0.27
     - 0.00
     - 2.43
   * - Detectors
     - 1.42
     - 0.09
     - 0.00
     - 1.51
   * - Capture control
     - 0.41
     - 0.01
     - 0.00
     - 0.43
   * - Band clock control
     - 0.17
     - 0.00
     - 0.00
     - 0.17
   * - Correlator
     - 12.01
     - 0.30
     - 0.00
     - 12.31
   * - Gain loop
     - 0.44
     - 0.00
     - 0.00
     - 0.44
   * - Register file
     - 2.40
     - 0.01
     - 0.00
     - 2.40
   * - AXI slave
     - 0.23
     - 0.02
     - 0.00
     - 0.24
   * - Supervisors
     - 1.18
     - 0.01
     - 0.00
     - 1.19
   * - Capture memories
     - 0.32
     - 0.01
     - 0.02
     - 0.36
   * - Register clock
     - 0.04
     - 0.00
     - 0.00
     - 0.04
   * - Top-level synchronizers
     - 0.03
     - 0.00
     - 0.00
     - 0.03
   * - Logic shared by several units
     - 0.00
     - 0.15
     - 0.00
     - 0.15
   * - Logic driving outputs only
     - 0.00
     - 0.02
     - 0.00
     - 0.02
   * - Clock tree
     -
     -
     -
     - 15.03
   * - Total
     - 46.46
     - 12.60
     - 41.32
     - 115.41

The four filter lanes draw 77.0 mW, of which 41.3 mW is their macros and
24.1 mW their registers. The correlator, at 12.3 mW, is the largest unit
outside the lanes. The logic shared by several units is 1,849 cells, which
draw 0.15 mW.

The registers below are counted by unit. A register that loads on every
edge has no enable in the RTL (its instance name ends in ``$_DFF_*``). A
register changes in under one cycle in eight when its Q pin toggles less
than an eighth as often as its clock rises. The last column is the part of
the leaf clock nets' switching that charges those registers' clock pins. It
divides each leaf net's switching power equally among the pins on the net.

Registers by unit
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Load on every edge
     - Change in under 1 cycle in 8
     - Register power (mW)
     - Power of those that change in under 1 in 8 (mW)
     - Their share of leaf clock switching (mW)
   * - Band 0 lane 0
     - 673
     - 533
     - 171
     - 6.41
     - 0.75
     - 0.16
   * - Band 0 lane 1
     - 673
     - 533
     - 173
     - 6.30
     - 0.75
     - 0.14
   * - Band 1 lane 0
     - 673
     - 533
     - 173
     - 5.79
     - 0.73
     - 0.15
   * - Band 1 lane 1
     - 673
     - 533
     - 173
     - 5.57
     - 0.71
     - 0.15
   * - Band sequencers
     - 290
     - 52
     - 272
     - 1.59
     - 1.36
     - 0.24
   * - Cancel paths
     - 558
     - 216
     - 558
     - 2.16
     - 2.16
     - 0.45
   * - Detectors
     - 326
     - 228
     - 326
     - 1.42
     - 1.42
     - 0.26
   * - Capture control
     - 96
     - 70
     - 96
     - 0.41
     - 0.41
     - 0.09
   * - Band clock control
     - 24
     - 16
     - 18
     - 0.17
     - 0.10
     - 0.02
   * - Correlator
     - 2,502
     - 219
     - 2,499
     - 12.01
     - 11.99
     - 1.96
   * - Gain loop
     - 84
     - 84
     - 84
     - 0.44
     - 0.44
     - 0.07
   * - Register file
     - 602
     - 161
     - 602
     - 2.40
     - 2.40
     - 0.38
   * - AXI slave
     - 96
     - 2
     - 94
     - 0.23
     - 0.22
     - 0.04
   * - Supervisors
     - 218
     - 100
     - 208
     - 1.18
     - 1.08
     - 0.17
   * - Capture memories
     - 68
     - 4
     - 68
     - 0.32
     - 0.32
     - 0.06
   * - Register clock
     - 3
     - 3
     - 2
     - 0.04
     - 0.01
     - 0.00
   * - Top-level synchronizers
     - 6
     - 6
     - 6
     - 0.03
     - 0.03
     - 0.00
   * - Total
     - 7,565
     - 3,293
     - 5,523
     - 46.46
     - 24.88
     - 4.31

Of the 7,565 registers, 5,523 change in under one cycle in eight, and they
draw 24.9 mW. The lanes' registers are the exception. Most of them belong to
the multiply-accumulate pipeline, which loads on every cycle of a pass.

Memory enables
~~~~~~~~~~~~~~

``activity.tcl`` gives the static probability and toggle rate of each macro
port's ``MEN``, ``REN`` and ``WEN``. The percentages below are the share of
the run in which each enable is high.

Macro enables
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Macro port
     - Clock
     - Enable high (%)
     - Read high (%)
     - Write high (%)
     - Enable toggles per cycle
   * - ``u_band0.g_lane[0].u_lane.u_coefficients.u_macro`` A
     - ``clk_band0``
     - 98.2
     - 98.2
     - 0.0
     - 0.000
   * - ``u_band0.g_lane[0].u_lane.u_coefficients.u_macro`` B
     - ``clk_band0``
     - 98.4
     - 0.0
     - 98.4
     - 0.000
   * - ``u_band0.g_lane[0].u_lane.u_history.u_macro`` A
     - ``clk_band0``
     - 98.2
     - 98.2
     - 0.0
     - 0.000
   * - ``u_band0.g_lane[0].u_lane.u_history.u_macro`` B
     - ``clk_band0``
     - 4.0
     - 0.0
     - 4.0
     - 0.061
   * - ``u_band0.g_lane[1].u_lane.u_coefficients.u_macro`` A
     - ``clk_band0``
     - 98.2
     - 98.2
     - 0.0
     - 0.000
   * - ``u_band0.g_lane[1].u_lane.u_coefficients.u_macro`` B
     - ``clk_band0``
     - 98.4
     - 0.0
     - 98.4
     - 0.000
   * - ``u_band0.g_lane[1].u_lane.u_history.u_macro`` A
     - ``clk_band0``
     - 98.2
     - 98.2
     - 0.0
     - 0.000
   * - ``u_band0.g_lane[1].u_lane.u_history.u_macro`` B
     - ``clk_band0``
     - 4.0
     - 0.0
     - 4.0
     - 0.061
   * - ``u_band1.g_lane[0].u_lane.u_coefficients.u_macro`` A
     - ``clk_band1``
     - 98.1
     - 98.1
     - 0.0
     - 0.000
   * - ``u_band1.g_lane[0].u_lane.u_coefficients.u_macro`` B
     - ``clk_band1``
     - 98.3
     - 0.0
     - 98.3
     - 0.000
   * - ``u_band1.g_lane[0].u_lane.u_history.u_macro`` A
     - ``clk_band1``
     - 98.1
     - 98.1
     - 0.0
     - 0.000
   * - ``u_band1.g_lane[0].u_lane.u_history.u_macro`` B
     - ``clk_band1``
     - 4.0
     - 0.0
     - 4.0
     - 0.061
   * - ``u_band1.g_lane[1].u_lane.u_coefficients.u_macro`` A
     - ``clk_band1``
     - 98.1
     - 98.1
     - 0.0
     - 0.000
   * - ``u_band1.g_lane[1].u_lane.u_coefficients.u_macro`` B
     - ``clk_band1``
     - 98.3
     - 0.0
     - 98.3
     - 0.000
   * - ``u_band1.g_lane[1].u_lane.u_history.u_macro`` A
     - ``clk_band1``
     - 98.1
     - 98.1
     - 0.0
     - 0.000
   * - ``u_band1.g_lane[1].u_lane.u_history.u_macro`` B
     - ``clk_band1``
     - 4.0
     - 0.0
     - 4.0
     - 0.061
   * - ``u_capture0.u_macro`` A
     - ``clk_band0``
     - 2.2
     - 0.0
     - 2.2
     - 0.035
   * - ``u_capture0.u_macro`` B
     - ``clk_core``
     - 2.8
     - 2.8
     - 0.0
     - 0.056
   * - ``u_capture1.u_macro`` A
     - ``clk_band1``
     - 0.0
     - 0.0
     - 0.0
     - 0.000
   * - ``u_capture1.u_macro`` B
     - ``clk_core``
     - 0.0
     - 0.0
     - 0.0
     - 0.000

The enables assert only in cycles with an access, and no exception was found.
The lanes' read ports, and the write ports of their coefficient memories,
are enabled in 98% of the run and never drop: a pass reads one tap in every
core cycle of the 32-cycle sample, and the coefficient update writes one tap
back in every cycle while the filter adapts (``update_adapt`` is high for
the whole run). The remaining 2% is the time before each band starts. The
history memories are written once a sample (4.0%, with the clearing). The
capture memories are enabled only while a capture is written or read, and
band 1's capture memory is never accessed in this run. Each coefficient
memory draws 7.2 mW and each history memory 3.1 mW, so enables can save
nothing in the macros unless the lanes do less work per sample.

Plan
----

Clock gates with a test enable will be placed on the registers that hold in
most cycles. The correlator comes first, then the register file, then the
band units' control and once-a-sample registers (sequencers, cancel paths,
detectors, capture control and the lanes' history carry registers
``last_read``, ``carry_a`` and ``carry_b``). The multiply-accumulate
pipelines of the lanes stay ungated: every lane register that loads on every
edge, and the accumulators ``acc_i`` and ``acc_q``. The synchronizers, the
sources of clock domain crossings (registers whose fan-out reaches a
register of another domain) and the reset path stay ungated as well. The
gain loop, the AXI slave, the supervisors and the capture memories' read
registers hold too, with 1.3 mW between them, and are gated last. The macro
enables stay as they are.

Holding registers that can be gated
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Register power (mW)
     - Leaf clock share (mW)
     - Upper bound of the saving (mW)
   * - Band 0 lane 0
     - 72
     - 0.27
     - 0.06
     - 0.33
   * - Band 0 lane 1
     - 72
     - 0.27
     - 0.06
     - 0.33
   * - Band 1 lane 0
     - 72
     - 0.26
     - 0.06
     - 0.32
   * - Band 1 lane 1
     - 72
     - 0.26
     - 0.06
     - 0.32
   * - Band sequencers
     - 248
     - 1.24
     - 0.22
     - 1.46
   * - Cancel paths
     - 558
     - 2.16
     - 0.45
     - 2.60
   * - Detectors
     - 322
     - 1.40
     - 0.26
     - 1.65
   * - Capture control
     - 94
     - 0.40
     - 0.09
     - 0.49
   * - Band clock control
     - 2
     - 0.01
     - 0.00
     - 0.01
   * - Correlator
     - 2,422
     - 11.58
     - 1.89
     - 13.48
   * - Gain loop
     - 66
     - 0.35
     - 0.05
     - 0.40
   * - Register file
     - 448
     - 1.80
     - 0.28
     - 2.08
   * - AXI slave
     - 93
     - 0.22
     - 0.04
     - 0.25
   * - Supervisors
     - 46
     - 0.24
     - 0.04
     - 0.28
   * - Capture memories
     - 68
     - 0.32
     - 0.06
     - 0.38
   * - Total
     - 4,655
     - 20.80
     - 3.59
     - 24.39

Holding registers left ungated
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Kind
     - Registers
     - Register power (mW)
     - Units
   * - Lane pipeline
     - 402
     - 1.89
     - Band 0 lane 1 101, Band 1 lane 0 101, Band 1 lane 1 101, Band 0 lane 0 99
   * - Synchronizer
     - 80
     - 0.41
     - Register file 30, Supervisors 28, Band sequencers 20, Top-level synchronizers 2
   * - Crossing source
     - 356
     - 1.63
     - Supervisors 128, Register file 118, Correlator 77, Gain loop 18, Band clock control 4, Band sequencers 4, Detectors 4, Capture control 2, AXI slave 1
   * - Reset path
     - 30
     - 0.15
     - Band clock control 12, Register file 6, Supervisors 6, Top-level synchronizers 4, Register clock 2

The estimate counts each gated register's power and its share of the leaf
clock switching as saved. It then takes off the cycles in which the register
changes, which are fewer than those in which its enable will be asserted.
Each new gate is charged the mean power of the five clock gates in release
1.1 (two per band and the register clock's), at one gate for every eight
registers.

Estimate of the saving
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Power (mW)
   * - Register power of the holding registers that can be gated
     - 20.80
   * - Their share of leaf clock switching
     - 3.59
   * - Upper bound, gated in every cycle
     - 24.39
   * - Less the cycles in which they change
     - -0.50
   * - Less 582 new clock gates, one for every 8 registers, at 7.3 uW each, the mean of the 5 present gates
     - -4.27
   * - Estimate of the saving
     - 19.62
   * - Saving needed, 115.4 mW down to 92.3 mW
     - 23.11
   * - Estimate less the saving needed
     - -3.49

The estimate, 19.6 mW, is 3.5 mW short of the 23.1 mW that release 1.2
needs. Even the upper bound, which charges nothing for the new gates,
clears it by only 1.3 mW. A gate for every 16 registers would still save
only about 21.8 mW. Gating the holding registers alone is therefore not
expected to reach 92.3 mW. The largest remaining power is in the lanes,
whose macros (41.3 mW) and pipelines are busy in nearly every cycle.

Not checked
-----------

The estimate is drawn from one run's activity and no gated netlist has been
built, timed or simulated. It counts no clock tree buffer below a new gate,
and it assumes that a register which seldom changes also has its enable low
in the cycles in which it holds. Registers that load on every edge need an
enable written into the RTL before they can be gated. The share of leaf
clock switching takes no account of wire length. The failing inputs were
each seen to stop the script with exit status 1 and an error naming the
fault: an ``instances.tsv`` truncated in the middle of a line (line 131,489
with 4 fields), one truncated at a line boundary (58,151 instances with no
power), a missing ``instances.tsv``, an unparsed line in ``activity.tcl``,
and a register renamed into no unit (``u_spare.in_reset``).

Design change
-------------

The plan was carried out in the RTL with explicit gates rather than by
synthesis. A trial synthesis with gating by inference gated only 112 bits.
It keeps an enable's multiplexer where the registers' reset passes the
test-mode bypass of a reset synchronizer, and with that bypass taken out of
a scratch copy of the RTL it still gated almost nothing behind the band root
gates or the register clock's gate. Explicit gates also let a gate serve a
whole group, so that the tree below it stops with it.

119 register clock gates now drive 4,247 of the 7,571 register bits
(``doc/gating.inc``): 22 in the correlator (2,397 bits), 45 in the register
file, 22 in each band, 6 in the gain loop and 2 in the capture memory
wrappers. Each gate's enable is the
group's load condition, its test enable is ``scan_en``, and a gate of
registers with a reset is also open while the reset is asserted. The first
bench in the sign-off's simulator showed why: with the reset asserted from
time 0 and a closed gate, the band sequencer's ``sample_index`` never took
its reset value, and 9 of 12 runs failed. Registers at ports, synchronizers,
crossing sources and reset-path registers stay ungated, and so do the lanes'
pipelines, which load on every cycle of a pass.

The lanes' coefficient memories were written on every cycle of a pass. A
normal pass writes the half that it read, and 8 to 10% of its updates leave
the word as it is (the reference model on both workload cases), so such a
write is now left out. The coefficient memories' write enables fell from
98.4% of cycles to 86 to 93%, and the macros from 41.3 to 38.6 mW.

The review of the changed specification found cases G1 to G7
(``doc/design_review.rst``). Two of them changed the design: the test
enable moved from ``test_mode`` to ``scan_en`` (G1), and the register
port's registers and the received sample went back on the free clock (G3).

Layout
------

Each gate is placed at the middle of its registers, gets its own levels and
drives them through one buffer beside it, and joins the designed tree two
levels up. The first layout let the gate drive its levels directly. The
sign-off's clock check then failed:

.. code-block:: text

   fail port_skew/func/slow_1p08V_125C/clk_band0: 1.2465 ns (at most 0.5),
        u_band0.g_lane[0].u_lane.hist_write_data[0]$_DFF_P_/CLK at 2.811, mean 1.565
   fail slew/func/typ_1p20V_25C: 492.56 ps (at most 150),
        u_band1.u_seq.update_half$_DFF_P_/CLK; 280 of 7565 pins over

The size-1 gate drove eight buffers and their wire. With the buffer, every
item of the check passed, and the trees came out one or two levels deeper.

Power after the change
----------------------

Run r13 is a whole sign-off of commit e631db9 (``signoff run
signoff/afc.toml``, 8 threads). Every check passed but ``record``, whose
figures had not yet been recorded for the new layout, and the goal on
``power_mw`` passed at 90.81 mW. The tables come from
``scripts/power_breakdown.py`` on that run.

.. list-table:: Power by group (mW)
   :header-rows: 1

   * - Group
     - Release 1.1 (r12)
     - Release 1.2 (r13)
   * - Clock tree
     - 15.03
     - 9.24
   * - Registers
     - 46.46
     - 30.38
   * - Combinational logic
     - 12.60
     - 12.57
   * - Macros
     - 41.32
     - 38.63
   * - Total
     - 115.41
     - 90.81

.. list-table:: Power by clock domain (mW)
   :header-rows: 1

   * - Domain
     - Release 1.1 (r12)
     - Release 1.2 (r13)
   * - ``clk_core``
     - 21.99
     - 6.34
   * - ``clk_reg``
     - 1.29
     - 0.68
   * - ``clk_band0``
     - 47.35
     - 43.26
   * - ``clk_band1``
     - 44.73
     - 40.48

The correlator fell from 12.31 to 2.43 mW and the register file from 2.40
to 0.75 mW. The four lanes draw 73.4 mW, 38.6 mW of it in their macros and
23.0 mW in their pipelines' registers, and are now four fifths of the block.
The estimate of part 1 (19.6 mW) was passed by 5 mW, because it charged each
gate a root gate's power, counted no tree buffer below a gate, and left out
the coefficient writes.

Before and after
----------------

Tree figures are the project's tree report (``make check-clocks``), gating
slack is the flow's timer at the final stage, and the rest is sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r12)
     - Release 1.2 (r13)
   * - Power, workload, typical corner
     - 115.41 mW
     - 90.81 mW (goal 92.3)
   * - Register clock gates, gated bits
     - none (5 root and divider gates)
     - 119 gates, 4,247 of 7,571 bits
   * - Cells after synthesis, placed instances
     - 51,927, 58,145
     - 46,539, 53,651
   * - Cell area, die area
     - 999,459 um2, 4,101,168 um2
     - 970,983 um2, 4,012,513 um2 (2533.44 x 1583.82 um)
   * - Starting and final utilization
     - 51.88%, 53.59%
     - 51.98%, 54.08%
   * - Worst setup, ``func`` and ``shift`` (slow)
     - +1.317 ns, +2.541 ns
     - +0.638 ns, +3.610 ns
   * - Worst hold, ``func`` and ``shift`` (fast)
     - +0.088 ns, +0.088 ns
     - +0.069 ns, +0.069 ns
   * - Worst gating setup and hold, ``func``
     - +5.555 ns (slow), +0.744 ns (fast), root gates only
     - +1.458 ns (slow), +0.333 ns (fast)
   * - Worst gating setup and hold, ``shift``
     - not reported
     - +5.548 ns (slow), +0.255 ns (fast)
   * - ``clk_core`` levels, insertion, skew (slow)
     - 8, 1.374 ns, 0.124 ns
     - 10, 1.614 ns, 0.209 ns
   * - ``clk_reg`` levels, insertion, skew (slow)
     - 7, 1.320 ns, 0.036 ns
     - 9, 1.630 ns, 0.066 ns
   * - ``clk_band0`` levels, insertion, skew (slow)
     - 9, 1.663 ns, 0.383 ns
     - 10, 1.980 ns, 0.567 ns
   * - ``clk_band1`` levels, insertion, skew (slow)
     - 9, 1.554 ns, 0.227 ns
     - 10, 1.702 ns, 0.277 ns
   * - Static IR drop, worst rail
     - 0.102% (``VSS``)
     - 0.452% (``VSS``)

Setup fell to +0.638 ns at the slow corner, on band 0 lane 0's multiplier,
from the coefficient read register to a partial product. It still meets
the period with margin, and was left as it is. ``clk_band0`` has the least margin to
the 0.6 ns skew target: its twin gate's few registers arrive at 1.413 ns and
lane 0's read address at 1.980 ns, behind two leaf buffers that each drive
about 0.2 pF of wire along the memory column. The IR drop rose to 0.452%,
still far under 3%, at a band clock buffer.

Checks
------

The project's checks passed on the r13 layout: utilization (51.98% at the
start), scan shift of 768 bits through all eight chains with ``scan_en`` and
``test_mode`` at 1, four-state, tree report at both corners, stop-restart on
the final netlist, floorplan, and ``make equivalence`` (the placed netlist
against the synthesis reference, exit 0). The sign-off's mutation check drew
27 of 30 caught and 17 of 20 in control logic. Its six survivors (15, 18,
29, 91, 92 and 109) were not answered by a test, because the bench is
locked. ``runs/r14_release.rst`` gives the verdict of each.

Not checked
-----------

No proof shows the gated RTL equal to release 1.1's RTL (review case G4);
the locked bench and the mutation check stand for it. No capture simulation
with an enable held at 0 was run (review case G1). The gate-level power
counts no glitches.
