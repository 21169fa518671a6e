r25: one-lag rule, model and bench
==================================

Review case T3 of release 1.3 left a carrier band with the guard on open to
chance windows once its leakage had gone: 15 to 20% of them pass the
tracking test, each moves the estimate anywhere in the window, and two in a
row at one lag confirm an iso far above the true isolation. Release 1.5
adds the one-lag rule. A tracking window of a band whose G_t is not 0 is
valid only when its peak P lies within one lag of the band's published
estimate D_e. A band with G_t = 0, and every search window, keeps release
1.4's test, so that a white band and its locked runs are unchanged.

The RTL and model changes are patches on release 1.4's sources
(``eco/rtl.patch``, ``eco/model.patch``), applied by ``make rev-sources`` to
copies in ``build/rev``. In the RTL the CHECK step's ``result_valid`` also
needs ``!lag_rule || near_estimate``, with a 9-bit difference of
``peak_lag[band]`` and the band's ``est_delay`` and ``lag_rule =
tracking[band] && guard_held != 0``. ``REVISION`` goes from 0x01 to 0x02.
The patched model passes its self-test, with a new test of offsets -3 to +3
at guards 0, 1, 2 and 7, the lag 254 and 255 edge, a search with the guard
on, a one-lag drift and a two-lag step (``make rev-model``, 32 tests), and
still writes ``tests/cases`` unchanged.

Model figures
-------------

``make lag-rule-table`` runs release 1.4's model and release 1.5's on the A1
carrier at 20 dB, K = 1, G_t = 2, delay 40, F_l = 18 and seed 1, for 2,000
removals of the leakage and 200 trials of each other case, with the gain
held (``eco/lag_rule_table.txt``, 8 minutes at 4 processes).

.. code-block:: text

   removed  release  K  A  G  trials  windows  first  later  return_mean  return_worst
   removed      1.4  1  7  2    2000    12323     24     39         6.16            38
   removed      1.5  1  7  2    2000     8551     22      1         4.28            12
   held  release  K  A  G  trials  windows  valid_at  valid_within_1  returned
   held      1.4  1  7  2     200     3200     0.973           1.000         0
   held      1.5  1  7  2     200     3200     0.973           0.999         0

.. list-table:: Release 1.4 and release 1.5, A1 at 20 dB
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - confirmations in later windows without leakage, A_t = 5, 6, 7
     - 19 of 10,180, 26 of 10,358, 39 of 10,323
     - 3 of 6,687, 4 of 6,531, 1 of 6,551
   * - confirmations in the first window without leakage
     - 18, 24, 24 of 2,000
     - 22, 21, 22 of 2,000
   * - windows to return to search, mean (worst)
     - 6.09 (26), 6.18 (35), 6.16 (38)
     - 4.34 (13), 4.27 (11), 4.28 (12)
   * - windows valid within one lag of the delay, leakage held
     - 0.817, 0.976, 1.000
     - 0.789, 0.969, 0.999
   * - step of one lag
     - followed in 1.0 to 1.3 windows
     - followed in 1.0 to 1.5 windows (one trial of 200 at A_t = 5
       returned to search)
   * - step of two lags
     - followed in about one window
     - returns to search after four windows in 132, 149 and 191 of 200
       trials, and is found by the first sweep
   * - step of 16 lags
     - walks there on chance windows in 11 to 31 of 200 trials, else returns
       after 5.4 to 5.7 windows
     - returns after 4.3 or 4.4 windows (12 at most), found by the first
       sweep

The rule cuts the chance confirmations after the first window by a factor of
6 to 39 and the return to search from six windows to four. It does not help
in the first window after the leakage goes, which follows a valid window at
D_e, so a chance peak at D_e there is confirmed as before (review case L2).

The share of windows valid within one lag of the delay falls (case L5). With
the estimate one lag off the delay, a peak one lag on the other side of the
delay lies two lags from the estimate and is refused. At A_t = 7, the
setting for A1 at 20 dB, the share falls from 1.000 to 0.999, and at A_t = 5
from 0.817 to 0.789, where 5 of 200 trials returned to search. This misses
the aim that the share must not fall. The fall follows from the rule as
specified (a window within one lag of the published estimate), and no change
of the rule within one lag of the estimate removes it.

Bench
-----

The revised design's bench is the locked bench with one patch,
``eco/tb.patch``, of three hunks (the third is below). Hunk 1 sets
``ID_VALUE`` to 0x4146_4302. Hunk 2 gives the guard bench's reference
(``tb/guard_ref.sv``) the rule: with G_t other than 0, a window whose peak
lies more than one lag from the published estimate is invalid. Every run of
the main bench gives the same log line for line as on release 1.4 (run
``carrier`` up to the checks that hunk 3 adds at its end), and so do the
survivor bench's runs and the guard bench's ``guard_track``,
``guard_removed`` and ``guard_zero``. One locked run changes,
``guard_step``, at window 5 after the step (band 0, tracking window at lag
32, P = 43 against D_e = 40, G_t = 2):

.. list-table:: Run ``guard_step``, release 1.4 and the revision
   :header-rows: 1

   * - Release
     - Window 5 after the step
     - Windows from the step to search
     - Captures after, samples of band 0 not compared
   * - 1.4
     - valid by chance, the estimate moves to 43
     - 9
     - 225 + 60, 135,556
   * - 1.5
     - invalid (fourth miss), back to search
     - 5
     - 221 + 56, 131,754

The run still passes, and the band is acquired again. Run on release 1.4's
netlist with the patched reference, it fails at that window, so hunk 2 is
needed. The figure of 135,556 in the ``afc-guard-automatic-gain`` row of
``tb/pending`` is release 1.4's; on the revision it is 131,754.

Hunk 3 (``tb/open_runs.svh``) came after this run, from the release run of
run r26 (review case L12): no locked run of the main bench turns the guard
on, so a compare that accepts every lag passed the main bench. After run
``carrier``'s own checks, band 0 turns the guard on (G_t = 2, A_t = 2, K =
0) and the leakage moves from lag 40 to 46; the first whole window after
that must be invalid and the estimate must stay at 40. The run then lasts
12.9 ms of simulated time instead of 8.7 ms (watchdog 12 to 16 ms). On the
revised RTL it passes (a window invalid, P = 40), and with ``est_gap == 0``
forced true in ``near_estimate`` it fails (a valid window, P = 42).

A new bench, ``tb/lag_rule_tb.sv`` with ``tb/lag_ref.sv`` (top
``afc_lag_tb``), is the revision's third extra bench. Each band acquires on
a white signal and then switches to the A1 carrier, because a carrier search
would take 32 captures or more. Every sample is checked, exactly against
the band reference in manual gain and through the loop gain in
``lag_off_one``.

.. list-table:: Lag bench runs on the revised RTL
   :header-rows: 1

   * - Run
     - What it shows
     - Simulated
   * - ``lag_removed``
     - leakage gone at G_t = 4: four invalid windows, two refused by the rule
       alone, no confirmation, estimate unchanged
     - 3.11 ms
   * - ``lag_off_one``
     - estimate one lag off: 7 of 7 windows valid, both windows that start
       one lag off valid, gain 136 to 132
     - 3.60 ms
   * - ``lag_boundary``
     - at lags 253 to 255: P + 1 and P - 1 valid (to and from lag 255),
       P + 2 and P - 2 refused
     - 2.86 ms
   * - ``lag_step2``
     - four misses at a step of two lags, back to search, acquired at 102
     - 4.73 ms
   * - ``lag_step16``
     - four invalid windows, one refused by the rule alone, back to search
     - 2.61 ms
   * - ``lag_white``
     - band 1 at G_t = 0 follows steps of two lags and equals release 1.4's
       reference, band 0 beside it refuses them
     - 4.97 ms

At lag 4, the lowest, the window starts at the estimate, so no peak can lie
one lag below it, and the estimate reads 0 only before the first valid
search, when the band is not tracking.

The six runs take about 90 s of Verilator time together, against the 40 s
that the sign-off's guidance gives for all runs of a bench. Each needs a
search of 16 captures first, and ``lag_white`` two.

On release 1.4's final netlist with the revised configuration, every run of
every bench fails on ``ID``, and ``lag_removed``, ``lag_boundary``,
``lag_step2``, ``lag_step16``, ``lag_white`` and ``guard_step`` also fail at
the first window that the rule changes. ``lag_off_one`` fails on ``ID``
alone, since all its peaks lie within one lag.

``make check-lag-mutant`` (``scripts/lag_mutant.sh``) widens the compare to
two lags in a copy of the revised correlator and runs the lag bench on it.
Unmutated, all six runs pass. The mutant fails ``lag_boundary``,
``lag_step2``, ``lag_step16`` and ``lag_white``, and the check passes (2
minutes). Given only ``lag_off_one`` and ``lag_removed``, the check reports
that the mutant survives and fails. Two more mutants, made by hand and not
scripted, are caught by ``lag_white``: a compare against the other band's
estimate, and the rule applied at G_t = 0.

Not checked
-----------

The model holds the gain at a fixed margin, so it gives neither the gain
loop's answer to a false confirmation nor the manual-code re-acquisition
procedure.
