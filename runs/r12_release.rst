r12: release 1.1
================

Release 1.1 is commit 251fb72. It holds the outline at 52% starting
utilization, the designed core clock and reset trees of r11, the bench's
open cases and the tests against release 1.0's surviving mutants, the rule
for K with a band-limited carrier (review case A10), and the capture-read
assertions that wait for a reset. A clean checkout (empty ``build``) ran
``make signoff`` with 8 threads, then ``signoff run signoff/afc.toml
--release --out build/afc/release`` in the same checkout, and the kit's
extra DRC rules on its GDS in a run of their own.

make signoff
------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  placement    3 of 3 items passed, 42 s
   PASS  structure    7 of 7 items passed, 52 s
   PASS  bench        17 of 17 items passed, 58 s
   PASS  antenna      1 of 1 items passed, 102 s
   PASS  grid         7 of 7 items passed, 109 s
   PASS  equiv        6 of 6 items passed, 137 s
   PASS  crossings    12 of 12 items passed, 138 s
   PASS  coverage     3 of 3 items passed, 152 s
   PASS  macros       11 of 11 items passed, 178 s
   PASS  parasitics   3 of 3 items passed, 185 s
   PASS  electrical   19 of 19 items passed, 186 s
   PASS  slack        39 of 39 items passed, 193 s
   PASS  corners      12 of 12 items passed, 194 s
   PASS  constrained  19 of 19 items passed, 349 s
   PASS  exceptions   3 of 3 items passed, 349 s
   PASS  clocks       19 of 19 items passed, 349 s
   PASS  sdc          22 of 22 items passed, 353 s
   PASS  routing      6 of 6 items passed, 454 s
   PASS  power        5 of 5 items passed, 496 s
   PASS  ir           2 of 2 items passed, 597 s
   PASS  rtl          7 of 7 items passed, 657 s
   PASS  drc          3 of 3 items passed, 833 s
   PASS  lvs          11 of 11 items passed, 878 s
   PASS  mutants      2 of 2 items passed, 995 s
   PASS  gatesim      24 of 24 items passed, 1147 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS afc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   utilization: PASS
   scan_shift: PASS
   xcheck: PASS
   xcheck: PASS
   clock_report: PASS (slow corner)
   clock_report: PASS (fast corner)
   stop_restart: PASS

The run took 21 minutes from the empty ``build``, the flow and the
project's checks included; gatesim was the longest check (1,147 s, with the
others beside it). The bench's runs took 57 s in all under that load (39 s
one after another on a quiet machine), which the sign-off notes as over the
40 s that keep gatesim and mutants quick.

Release run
-----------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  placement    3 of 3 items passed, 38 s
   PASS  structure    7 of 7 items passed, 45 s
   PASS  bench        17 of 17 items passed, 52 s
   PASS  antenna      1 of 1 items passed, 88 s
   PASS  grid         7 of 7 items passed, 99 s
   PASS  crossings    12 of 12 items passed, 125 s
   PASS  equiv        6 of 6 items passed, 125 s
   PASS  parasitics   3 of 3 items passed, 130 s
   PASS  electrical   19 of 19 items passed, 133 s
   PASS  slack        39 of 39 items passed, 137 s
   PASS  corners      12 of 12 items passed, 137 s
   PASS  macros       11 of 11 items passed, 146 s
   PASS  coverage     3 of 3 items passed, 148 s
   PASS  exceptions   3 of 3 items passed, 255 s
   PASS  constrained  19 of 19 items passed, 256 s
   PASS  clocks       19 of 19 items passed, 256 s
   PASS  sdc          22 of 22 items passed, 257 s
   PASS  routing      6 of 6 items passed, 440 s
   PASS  power        5 of 5 items passed, 465 s
   PASS  rtl          7 of 7 items passed, 718 s
   PASS  lvs          11 of 11 items passed, 804 s
   PASS  ir           2 of 2 items passed, 966 s
   PASS  mutants      2 of 2 items passed, 1076 s
   PASS  drc          3 of 3 items passed, 1166 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  gatesim      24 of 24 items passed, 1194 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS afc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Extra DRC rules
---------------

The kit's extra DRC rules, which the whole runs leave out
(``[decks] extra_rules = false``), ran once on the release checkout's GDS in
a run of their own: ``signoff run --only drc`` with a copy of
``signoff/afc.toml`` that sets ``extra_rules = true``, outside the
repository, and its own ``--out``, beside the release run.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2636 s
           drc | deck | ran 862 KLayout rules; 0 violations
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked

Rebuilding release 1.0
----------------------

A clean checkout of 5943cdd (empty ``build``) beside today's locked limits
ran ``make signoff`` at 8 threads in 21 minutes. Every check passed but the
lock, whose copy of the limits still bounds the die area at 3,652,000 um2,
and the project's checks passed. The figures are those of r10: setup
+1.006 ns, hold +0.076 ns, 118.0 mW and 58,565 placed cells.

.. code-block:: text

   FAIL  lock         1 of 2 items passed, 0 s
           fail files: 1 of 1 locked files are missing or changed: signoff/afc.limits.toml
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL afc (not signed off): 29 passed; failed: lock; not applicable: frozen, rebuilt, levels, faults

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r10 (release 1.0)
     - r12 (release 1.1)
   * - Verdict
     - PASS (release)
     - PASS (make signoff and release run)
   * - Die (um)
     - 2414.88 x 1512.00
     - 2558.88 x 1602.72
   * - Starting utilization (project check)
     - 58.63%
     - 51.88%
   * - Setup slack, slow, ``func`` (ns)
     - +1.006
     - +1.317
   * - Setup slack, slow, ``shift`` (ns)
     - +2.193
     - +2.541
   * - Hold slack, fast, both modes (ns)
     - +0.076 (``shift``), +0.100 (``func``)
     - +0.088 (both)
   * - Recovery, slow, and removal, fast (ns)
     - +4.576, +0.231
     - +5.540 (``shift``), +0.231
   * - Power (mW)
     - 118.0
     - 115.4
   * - IR drop, worst rail
     - 0.147% (``VSS``)
     - 0.102% (``VSS``)
   * - Placed cells (sign-off)
     - 58,565
     - 58,145
   * - Wire length (m)
     - 2.92
     - 2.89
   * - Clock skew, sign-off figure (ns)
     - 0.496
     - 0.430
   * - Coverage, lines and branches
     - 99.3%, 93.5%
     - 99.3%, 93.5%
   * - Mutants, all and control
     - 26 of 30, 16 of 20
     - 27 of 30, 18 of 20

The trees are those of r11 (``runs/r11_outline_trees.rst``): ``clk_core`` 8
levels and 467 buffers, 1.250 to 1.374 ns at the slow corner; ``clk_reg`` 7
levels, 1.284 to 1.320 ns; every rebuilt reset 4 levels. The tree reports of
the release checkout equal those of r11 line for line.

The sign-off's equivalence check of the RTL notes that 939 of its 25,895
compare points rest on 20,000 random cycles; the project's own equivalence
run proves the placed netlist against the synthesis tool's reference of the
RTL, not against the RTL itself (README, weaknesses).

Stop-restart on the final netlist
---------------------------------

.. code-block:: text

   Cycles used: 34191 core cycles (under 50000)
   Band 0: 8 stops (4 graceful, 4 abrupt), restarted by 2 command, 4 port reset, 2 clock return.
   Band 1: 8 stops (4 graceful, 4 abrupt), restarted by 2 command, 4 port reset, 2 clock return.
   Most restart samples: 12 (at most 64).
   Longest register wait: 3 register cycles (at most 32).
   Band 0: 891 samples compared with the reference, 0 mismatches, 0 samples not compared with it.
   Band 1: 882 samples compared with the reference, 0 mismatches, 0 samples not compared with it.
   Verdict: PASS

The bench's open cases
----------------------

Release 1.0's review table and notes listed what no run drove. Each case
now has a run, or a reason why none can drive it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Run and outcome
   * - Band-limited carrier at a 20 dB margin (A1)
     - ``carrier``: a 1.08 MHz carrier, leakage 0.5 at lag 40, F_l 18 and
       K 0 by the specification's rules. The search is valid at lag 40 with
       iso 16, the first tracking window takes the gain to its target of 91,
       and a window of 32 captures holds it there at lag 40. With K = 1, as
       first run, no tracking window was valid and the gain stayed 45 codes
       above its target, which became review case A10.
   * - A capture not done within 32,768 core cycles (A4, A6)
     - ``corr``, since release 1.0: the capture is given up 32,844 cycles
       after the arm.
   * - The 15-cycle arm timeout (A6)
     - Not driven. A running band's capture shows armed as soon as its
       supervisor passes the arm, so no port sequence holds it unarmed for 15
       cycles; mutant 91 sits on the same branch.
   * - ``CORR_AVG`` written in the core cycle in which it is taken (A6)
     - ``corr``: writes 4 to 7 core cycles into the end of a front-end mute
       that starts a sweep were taken as new, new, old and old, each value
       whole, and the next sweep took the new value.
   * - K written in the core cycle in which it is taken (A6)
     - Not driven: no port event lines up with the cycle in which the last
       capture of a window has been added.
   * - The interface's "Where requests meet" rows (A9)
     - ``corr``: capture reads from the register port beside the
       correlator's, an arm command beside a window (abandoned), the hold
       cleared while no band can be served (nothing armed until one can),
       the hold set 14 to 32 core cycles after a band's clock stops (held,
       or one more band armed first, then nothing). ``capture``: a stop
       command 0 to 32 core cycles after the write that trips the detector
       (one stop each time, 4 of 9 before the trip and 5 after).
       ``reset_reg``: a read and a write of one register at one edge (the
       read returns the old value, 4 of 4). The other rows were driven in
       release 1.0: ``capture`` (restart during a stop and while running, a
       capture read while armed or filling, an arm while armed),
       ``reset_band0``, ``reset_band1`` and ``stop_restart`` (a gain
       transfer against a band reset), ``reset_core`` (new settings while a
       transfer is in flight).
   * - A detector trip leaves the gain as it is (A8)
     - ``margin20``: the detector trips in automatic gain, and the gain code
       stays at 86.
   * - An access in the first cycle after each reset
     - Driven since release 1.0: ``reset_core`` reads ``STATUS`` from the
       release, ``reset_reg`` offers a read and a write through the reset,
       and ``reset_band0`` and ``reset_band1`` write commands back to back
       from the release.

Each new check was seen to fail once on a bad input before it was kept: an
expected lag of 41 in ``carrier``, an expected gain code one higher after
the trip, stop offsets that all fell after the trip, the new value expected
from the read beside a write, a stored capture word corrupted, the mute
write left out before the hold was cleared, every ``CORR_AVG`` write offset
set to 7, the held bit expected clear, and the abandon left out of the
bench's model of the arm command. Band 1 now waits in reset with its clock
stopped in runs ``corr`` and ``margin20``, which shortened ``margin20`` from
21.2 s to 15.8 s with the same results.

Mutant survivors
----------------

The clean-checkout run of release 1.0 left eight survivors. Three are now
caught, and the other five change nothing that a simulation of the bench can
see. The draw is the same (its ids and places follow the RTL's text).

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Change
     - Verdict
   * - 6
     - ``rtl/reset_sync.sv:24``, band 1's heartbeat reset synchronizer
       stuck released in functional mode
     - Caught by runs ``reset_band0`` and ``reset_band1`` (task
       ``port_reset_over_stopped_clock``). The band's clock is stopped, its
       port reset pulsed, and the clock then gets exactly five edges, too
       few for a heartbeat that the reset has cleared. ``BAND_STATUS`` must
       read lost 44 core cycles after the release; the design is lost at
       about 36, the mutant's free-running heartbeat at about 60.
   * - 14
     - ``rtl/sram_2p_512x32.sv:64``, ``read_second`` inverted
     - Not visible. The read register then loads on every edge but the
       second after a read, so a read at edge e1 is loaded at e2 and held
       through e3. The macro's model updates its output at the read edge
       with no delay, and the next read can change it only at e3, so every
       consumer sees the same word in its cycle. ``read_valid`` feeds only
       the correlator's assertion, which would catch it, but mutants are
       simulated without assertions. On silicon the mutant breaks the
       two-cycle read, which only timing sees.
   * - 17
     - ``rtl/sync_3ff.sv:16``, the register write synchronizer's third
       stage never reset
     - Not visible. The stage keeps clocking, so it differs only in the core
       cycle in which the register reset is caught, and takes the reset
       second stage at the next edge. In functional mode the catch holds the
       reset for at least a full core cycle, and every consumer of the
       synchronized strobes is held by the same reset in that cycle. Only in
       test mode, where the port bypasses the catch, could a register reset
       shorter than a core cycle replay a write, and the interface defines
       no register access there.
   * - 18
     - ``rtl/clock_gate.sv:10``, ``test_mode`` stuck at 0 at band 0's root
       gate
     - Not visible. It differs only with ``test_mode`` at 1 and the gate's
       enable at 0, which happens only once the band has drained: no sample
       is taken then, so nothing can change whether the clock runs or not,
       and only a band reset, which clears every control flop, leaves that
       state. The RTL has no scan chains; the broken shift clock shows only
       in the scan shift simulation of the netlist.
   * - 91
     - ``rtl/correlator.sv:237``, the capture-failed condition stuck at 1
     - Not visible. The branch needs the capture unarmed 15 cycles into the
       arm. A running band's supervisor passes the arm in the first cycle,
       so the capture shows armed in the second; a band that is not running
       fails the capture at once through its own condition, and one already
       armed sets the flag at once.
   * - 92
     - ``rtl/correlator.sv:832``, a constant bit inverted in the logic of
       ``added``
     - Not visible. The branch also clears ``window_open``. ``added`` is
       read only through ``CORR_STATUS``, which masks it with
       ``window_open``, and in the states that follow IDLE, whose arm loads
       it with 0 first.
   * - 98
     - ``rtl/band_seq.sv:245``, a constant bit inverted in the drain count
     - Caught in every graceful stop (runs ``stop_restart``, ``ckpt`` and
       ``corr``): ``fe_mute`` must rise within 53 core cycles of the band's
       last sample, which the specification's drain of about 50 cycles and
       the two-flop synchronizer give. The design takes 49 to 50 cycles, the
       mutant 57.1 to 57.9.
   * - 106
     - ``rtl/band_seq.sv:290``, the condition of the sample mute inverted
     - Caught by run ``reset_core`` (task ``mute_request_edges``): 24
       changes of ``fe_mute_req`` placed 0 to 5 band cycles ahead of a
       sample. The last sample taken before ``fe_mute`` changes keeps the
       old state, and the first taken three or more band cycles after it has
       the new one; the mutant mutes a sample three cycles into it.

Hand-off
--------

``make handoff`` on the release checkout wrote the GDS, the abstract (six
layers blocked outside the keep-out at x 2138.88 to 2558.88 um and y 1232.72
to 1602.72 um), a timing view for each corner in a session of its own, the
netlist, both SPEF files, both modes' constraints, the tree reports and the
stop-restart report. ``make check-handoff`` read them back and passed: every
budgeted port met its budget from the views, within 0.003 ns of the flat
timing at both corners.

Not run in this record
----------------------

The hand-off views were written and read back on the release checkout, not
by the release run. Two-state runs from a random start
(``+verilator+rand+reset+2``) are no sign-off check: on the release's RTL and
bench, seeds 3 and 7 of the first ten runs and seed 7 of ``margin20`` and
``carrier`` passed with no assertion message, where release 1.0 stopped
``delay`` at 4 ns with seed 7.
