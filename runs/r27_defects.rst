r27: four defects of release 1.5
================================

Four defects of release 1.5's RTL were mended in ``rtl/`` before the layout
of run r28. Release 1.5's RTL, which was ``rtl/`` of release 1.4 with
``eco/rtl.patch``, now stands in ``rtl/`` itself (commit ``45b309f``), so the
figures "before" below are of that commit and the figures "after" of the
mended RTL. Each defect has a test that fails before and passes after. The
locked bench passes unchanged on both.

Stop during initialization
--------------------------

A stop command that reached a band during its history clear stayed pending
until the band entered running, and in that first running cycle a received
sample started a pass, because ``sample_start`` did not look at the pending
stop and the move to stopping waited for ``!sample_start``. The band then sent
the sample, ran its filter pass with the tap update and stopped after it.

``band_seq.sv`` now holds a sample back while a stop can take effect (a stop
pending with no sample open and no restore pending), so the band passes one
band cycle in running and one in stopping and then reads stopped. It never
steps from initializing straight to stopping, which would move two bits of the
Gray-coded state at once. ``BAND_STATUS`` can therefore show running or
stopping for one read, which the interface states beside the state field. A
sample that arrives in the cycle in which a running band's stop becomes
pending is now dropped, as it would have been a cycle later.

Run ``stop_in_init`` of the new bench ``afc_stop_arm_reset_tb`` restarts band 1
24 times, stops it at six points of its initialization, and places a received
sample on the band's first running cycle or one cycle either side:

.. code-block:: text

   before: BENCH FAIL at 119039.595 ns: band 1 transmitted after a stop during initialization in 12 of 24 tries, first in try 0
   after:  BENCH PASS

Arm between the captures of a window
------------------------------------

The correlator abandoned a band's window when the band could not be served or
when its capture failed while armed, but not while the window stood open
between its captures (state ``IDLE``, as under the hold bit or between
averaged captures) or while the window's result was made. A ``BAND_CMD`` arm
in that time went unseen, and the next capture completed the window with the
earlier one. ``correlator.sv`` now abandons in ``IDLE`` with the window open
when the band's capture is no longer done, and a capture that is no longer
done when the result closes the window abandons it then, so the result
stands. A search then starts its sweep again, and a tracking band keeps D_e
and its count of invalid windows, with its next result not confirmed.

.. code-block:: text

   arm_in_search   before: CORR_STATUS 00010400, expected 00000400 (4 failed checks)
   arm_in_tracking before: CORR_STATUS 00013403, expected 00003403 (8 failed checks)
   both after:     BENCH PASS

Reset assertions into running logic
-----------------------------------

A port reset or soft reset asserts at a time unrelated to every clock. In
release 1.5 the core reset cleared, between edges, registers that the register
domain decoded combinationally (the capture state into ``capture_wait`` and
``read_busy``, the correlator's and gain loop's status into ``s_axi_rdata``),
a register that the register file's ``fetch_step`` steps on
(``reg_cap_ack``), and the settings send that decides both the request toggle
and the load of the held settings. A band's soft or port reset cleared the
write enables of its coefficient, history and capture memories between edges
while the band clock ran, so a write in flight could break the memories'
timing and leave a word that was never written.

A zero-delay simulation cannot show a register of one domain that takes a
change made between its edges, so the test is a check of the netlist,
``make check-reset-reach`` (``scripts/reset_reach``). It walks each reset's
assertion through the clear arcs of the flops that it resets and through the
logic after them, and fails on a register of another clock, a register of the
same clock that the assertion leaves running or that is listed as kept (the
supervisors' held settings), a clock gate enable of another clock, and an
input of a memory write port. The timer traces the same sources through its
preset and clear arcs, and the check fails unless both find the same path
ends. On release 1.5's synthesized netlist:

.. code-block:: text

   source                     kind      asserts   cleared    nets  sinks  waived  faults
   core_rst_n                 port      fall          217   6,437  1,385       0     156
   reg_rst_n                  port      fall          238     975    208       0       0
   band0_rst_n                port      fall          235   4,641  1,081       0      10
   band1_rst_n                port      fall          235   4,696  1,081       0      10
   u_supervisor0.soft_rst     register  rise          229   4,628  1,075       0      10
   u_supervisor1.soft_rst     register  rise          229   4,683  1,075       0      10
   reset_reach: FAIL in 3.2 s

The core reset's 156 faults are the three paths named above and the status
registers that ``s_axi_rdata`` and the capture arm (``cap_arm``) take. Each
band reset's 10 are the write enables of two coefficient, two history and one
capture memory.

The mend catches the reset on the clock of the registers concerned, with
``reset_catch``, whose output changes only on clock edges:

* ``u_core_catch`` on ``clk_core`` resets the correlator, the gain loop's codes
  and state, each supervisor's capture state and settings send, and a copy of
  the mute that the correlator and ``STATUS`` read. The register file's
  ``core_in_reset`` comes from the same catch, so reads of core status start
  to end with SLVERR on the edge on which those registers reset. The boundary
  registers alone were not enough, since each of them would load, on the
  first edge, from logic that the asynchronous reset had already cleared.
  ``core_rst_n`` still asserts at once on the mute requests, on ``fe_mute``,
  and on the new front-end gain registers, which load ``gain_min`` from the
  first core edge.
* ``u_write_reset`` on each gated band clock resets the write enables of the
  band's memories. The coefficient clear is staged through a select and a word
  without reset, so a write-back in flight when a soft or port reset asserts
  lands whole or not at all.

The sign-off's reset crossings now give one entry per reset, and each reason
states where the reset asserts at once as well as how it is released. After
the mend the check passes on the synthesized and the final netlists (0
faults), and its own two cases pass and fail as they should
(``tests/reset_reach``). Synthesis gives 46,911 cells and 7,645 registers,
against 46,711 and 7,588.

Checks left open
----------------

* The check counts, and does not judge, a register of the same clock that the
  same reset clears a few cycles later through its ``reset_catch``. On the
  final netlist these are 24 sinks: the five write enables of each band
  (``hist_write_en`` of each lane, ``write_en`` of each lane's update and
  ``cap_we``), once under the band's port reset and once under its soft
  reset, the two bits of ``u_gain_loop.mute_status`` under the core reset and
  two of ``trip_pending`` under the register reset. Each can
  take a value that the asynchronous reset has already changed, for up to
  three cycles. For the write enables that value only cancels a write whose
  address and data are held, and for the other two it is the mute or trip
  that the reset gives a cycle later. That reasoning is not proved by the
  check.
* No gate-level simulation with the slow corner's delays sweeps a restart over
  the band cycle, so the macros' timing checks on a cut write-back are not
  simulated.
* Run ``core_reset_access`` of the new bench asserts the core reset at 36
  offsets during capture reads, capture fetches and a settings transfer, and
  passes on release 1.5 as well as after the mend. It guards the access
  times, the responses and the gains that the band sends, not the torn edge
  itself.
