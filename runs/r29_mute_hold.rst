r29: the core reset's mute release
==================================

One defect of release 1.6's RTL was mended in ``rtl/band_supervisor.sv``
(commit ``e952ef5``) before the layout of run r30. The figures "before" are
of release 1.6 (commit ``9e9ea1b``, and run r28's final netlist), the
figures "after" of ``e952ef5`` and run r30's final netlist. The locked bench
passes unchanged on both.

The defect
----------

Release 1.6 moved each supervisor's settings send onto the caught core
reset (``u_core_catch``). Call the core edges after ``core_rst_n`` rises R1,
R2 and so on. ``u_core_reset`` releases after R2 and ``u_core_catch`` after
R3, so ``send_enable`` rises on R4 and the first transfer after the reset
toggles ``set_req`` on R5, carrying ``gain_min``. The mute request to the
band takes the synchronized core reset at once and follows ``mute_in``,
which the front-end request's synchronizer holds at 1 until it clears, so
``mute_req`` also falls on R5. In the band, the two changes pass two
independent two-flop synchronizers (``u_mute_sync`` and ``u_set_sync`` in
``rtl/band_seq.sv``) and act at the same ``sample_start``. Where
``u_set_sync`` takes its change one band edge after ``u_mute_sync`` and a
sample starts on that edge, the sample leaves unmuted at the gain code that
the band held from before the reset. In release 1.5 the first transfer left
on R4, a core edge ahead of the mute.

The mend
--------

Each supervisor now holds its band's mute request after a core reset until
the band's acknowledge of the first transfer sent after the reset has come
back:

* ``reset_hold`` and ``reset_sent`` take the synchronized core reset at
  once, as the mute request does. ``reset_sent`` records a transfer made
  after the reset, and ``reset_hold`` clears when that transfer's request
  equals the synchronized acknowledge. ``mute_req`` follows
  ``mute_in || reset_hold``.
* The transfer with the restarted manual code is pending by then (the gain
  loop reports every code once after the reset), so it leaves on the edge on
  which ``reset_hold`` clears, a core edge ahead of the mute's release. A
  synchronizer that takes the request a band edge late still takes it no
  later than the band edge that takes the release, and a band applies both
  at the same sample boundary.
* A band held in reset (port reset, soft reset, stop or loss) clears the
  hold: its crossing ends restart, and it takes its first transfer during
  its 256-cycle initialization, long before its first sample.
* The send still takes only the caught reset, so the core reset's assertion
  does not reach it. ``fe_mute`` and the status copy of the mute are
  unchanged, so ``fe_mute`` can read 0 while a band still sends zeros; the
  interface says so.

The band now sends zeros for about one sample period longer after a core
reset: in the new bench's runs the first unmuted sample came by the third
sample after the release, at the manual code.

Where else the cause occurs
---------------------------

A mute release and a settings change made by the same event, which reach the
band through synchronizers that nothing orders, were looked for in every
path that releases a band's mute:

* Core reset: both bands, through the one supervisor module. Mended.
* Band port reset, soft reset (restart command, stop, clock loss): the
  crossing ends restart with the band, and the band's first transfer is sent
  as soon as the supervisor leaves ``band_held``, while the band's first
  sample comes after its 256-cycle history clear. Ordered by that count.
* Software mute (``MUTE_CTRL``) and the front-end request: no settings
  transfer comes from the same event; a band released by either runs with
  the settings that it was using.
* Register reset: the defaults load on one core edge, with ``MUTE_CTRL`` at
  0. The mute's release leaves a core edge ahead of the transfer of the
  default settings, so a band that software had muted can send one unmuted
  sample with the settings that it was running before the register reset,
  as an unmuted band does in any case. The specification gives each register
  its own latency to the band, and none of those settings is invalid after
  the register reset, so this was left as it is and is listed as a weakness.
* The detector's unmute command: acts inside the band, with no transfer.

Tests
-----

New bench ``afc_core_reset_gain_tb`` (``tb/core_reset_gain_tb.sv``, ports
only, the sign-off's sixth extra bench). Run ``core_reset_gain``: a cold
start with ``ADAPT`` = 0x0000_000A, ``CORR_CTRL`` = 0x0000_0100 and
``GAIN_LIMITS`` = 0x0001_FF40; before each of 32 core resets both bands are
brought to code 150 in manual mode, then set to automatic mode with manual
code 110, so 150 stays in use. Each reset lasts 4 to 12 core cycles, and the
core edge that takes its release lands at each of the 32 band cycles of band
0's sample period once (and of band 1's), planned from the streams'
schedule with at least 500 ps to any band edge. Every transmitted sample
after a reset must be zero, at ``gain_min`` (at most ``+gain_min_max`` per
reset, 0 by default) or at 110, and 110 must come within 8 samples.

``tb/set_sync_late.sv``, compiled in with ``+define+SET_SYNC_LATE``, forces
the output of each band's ``u_set_sync`` to change one band edge later than
its second stage would, and counts that every change came exactly one edge
late. It needs names inside the design, which the sign-off's benches may not
use, so ``make check-reset-gain`` (``scripts/reset_gain.sh``) runs it: first
on a copy of the RTL whose supervisor releases the mute as release 1.6 did
(it must fail on the held code), then on the RTL and on the final netlist
(``make ci`` gives it the synthesized netlist).

.. code-block:: text

   run (32 resets per band)          gain_min  held 150  verdict
   before, unforced, RTL                 32+32      0+0  BENCH FAIL (gain_min_max 0)
   before, forced, RTL                   32+32      1+1  BENCH FAIL (held code)
   before, forced, r28 final netlist     32+32      1+1  BENCH FAIL (held code)
   after, unforced, RTL                    0+0      0+0  BENCH PASS
   after, forced, RTL                      0+0      0+0  BENCH PASS
   after, forced, r30 final netlist        0+0      0+0  BENCH PASS

   LATE band 0: 97 settings changes taken one band edge late, 0 at another distance,
                0 edges with the net not at the forced value (band 1 the same)

Without the force the unmended RTL sends one sample at ``gain_min`` after
each reset (the first transfer and the release on one band edge) and never
the held code, which a simulation without delays cannot show. The forced run
shows it once per band in 32 resets, on the one phase at which a sample
starts on the band edge between the two synchronizers' takes. A copy of the
force without the extra delay fails its own edge-count check.

``make check-reset-gain`` was also run with the r28 final netlist in place of
the new one, and failed on the held code, as it should. Each run takes about
1 s on the RTL and 2 s on a netlist.

Other checks on ``e952ef5``: every run of the locked bench and of the five
other extra benches passes (``make bench``); the sign-off's coverage with the
new bench passes, with the main bench alone at 99.1% of lines and 94.2% of
branches; the placed netlist is proved equal to the RTL; the reset reach
check finds 0 faults on the new final netlist, where ``core_rst_n`` now
clears 16 registers against 12.

Limits of the test
------------------

* The force moves on the falling edge of the band's port clock, which stands
  for the gated band clock while the band runs; it does not model a late
  synchronizer during a stop or a soft reset, which the run does not use.
* It takes 32 resets to meet the one phase that shows the fault; fewer may
  miss it.
* The bench reads and steers its streams' sample schedule, and checks each
  planned phase after the release, so a change there fails the run rather
  than thinning it.
