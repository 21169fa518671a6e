r19: bench runs of the tracking guard
=====================================

Release 1.3 adds the tracking guard G_t (``CORR_AVG`` [18:16]) as an ECO, so
the RTL, bench and model of release 1.2 stay as they are and
``eco/rtl.patch`` carries the change. A second testbench, ``tb/guard_tb.sv``
(module ``afc_guard_tb``), checks the patched RTL in four runs. It drives
``afc_top`` with the bench's own register master, converter streams and
packages. ``tb/guard_ref.sv`` extends the bench's correlator reference: its
class ``guard_band`` takes G_t from ``CORR_AVG`` and leaves the lags within
G_t of the peak out of F when a tracking window closes, and leaves the search,
estimates and gain loop to ``corr_band``.

How the runs check
------------------

Each run paces the correlator with the hold bit, as the ``corr`` run does. After
every capture it finds the capture in the samples that the band sent and took,
adds it to the reference of that band, and compares ``CORR_STATUS``,
``ESTIMATE``, ``GAIN`` and ``fe_gain`` of both bands with the references. Every
estimate, count of invalid windows and gain code below is therefore checked
bit for bit, and the tracking test's outcome is also computed without the
guard for the log.

.. list-table:: Band settings of the carrier runs
   :header-rows: 1

   * - Band
     - Signal and leakage
     - Correlator
     - Gain
   * - 0
     - A1 carrier (65-tap 1.08 MHz low-pass), tap 0.5 (16 codes) at lag 40,
       canceller from D = 36
     - K 1, G_t 2, F_l 18 by the specification's rule; A_s 1 and A_t 2 to
       acquire, A_t 6 to hold
     - automatic, margin 53, starts at code 136 (8 codes of margin), step 48 to
       acquire and 8 to hold
   * - 1
     - white, tap 0.5 at lag 72, canceller from D = 68
     - K 1, G_t 0, A_s 0, A_t 0
     - automatic, margin 8, code 136, step 2

The carrier's spread in a tracking window, computed from the bench's taps,
is 4.44, 2.68, 1.51 and 1.06 times the peak at G_t = 0 to 3, as the
specification gives. A search of this carrier at 20 dB needs A_s = 7, so band 0
is acquired as the specification's acquisition procedure says: a search at
A_s = 1 from 8 codes of margin, then a tracking window at A_t = 2 whose
confirmed estimate takes the gain to its target in one step.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
     - Simulated (ms)
     - Wall (s), two-state and four-state
   * - ``guard_track``
     - ``CORR_AVG`` reads back G_t; band 0 acquires, then holds 20 dB over
       three windows of 64 captures, each valid within one lag of the delay
       (one invalid window allowed, since the specification gives 96%), and
       keeps tracking; its gain stays within 8 codes of the channel's target
       code 91; band 1 tracks lag 72 beside it
     - 30.6
     - 120, 116
   * - ``guard_step``
     - as ``guard_track`` with one window at 20 dB, then the delay steps from
       40 to 56; band 0 returns to search after four invalid windows in a row,
       holds its gain through an invalid sweep at A_s = 0, is acquired again
       by a manual code of 8 codes of margin and a search at A_s = 1, and
       holds 20 dB for one window at lag 56; band 1 keeps lag 72
     - 35.3
     - 140, 135
   * - ``guard_removed``
     - band 0 acquires, then loses its leakage; it returns to search after four
       invalid windows in a row and holds its gain through an invalid sweep;
       band 1 keeps lag 72
     - 11.4
     - 41, 40
   * - ``guard_zero``
     - G_t resets to 0, reads back, takes byte 2 alone and returns to 0 after a
       register reset; at G_t = 0 band 0 gives exactly the results of release
       1.2's reference on a white signal, its output bit for bit as well; at
       G_t = 7 the carrier passes where release 1.2's test fails; G_t written
       in the core cycles around the one in which the correlator takes it
     - 5.1
     - 15, 13

The two-state times are those of the sign-off's Verilator build on one
thread, the four-state ones those of the four-state simulator on two, each
with other runs beside it. Both simulators give the same results, line for
line. The sign-off's coverage check ran the four runs from the entry under
How to run below, on the patched RTL beside the twelve runs of the main
bench, and passed: 99.3% of lines and 95.0% of branches, against 98.7% and
93.2% by the main bench alone. The main bench's twelve runs also pass on the
patched RTL. A run on a netlist would take about 40 times as long, about 95
minutes for ``guard_step``.

Windows that miss the leakage hold the carrier's noise alone, and the test on
noise does not depend on the number of captures, so after the step and the
removal band 0 counts them with one capture a window (A_t = 0) and searches
at A_s = 0. This keeps both runs under 40 ms.

Figures
-------

.. list-table:: Band 0 at 20 dB (``guard_track``)
   :header-rows: 1

   * - Window
     - Captures
     - Valid
     - P
     - iso
     - Gain code
     - Margin (dB)
     - Valid without the guard
   * - acquisition
     - 4
     - yes, confirmed
     - 40
     - 12
     - 136 to 88
     - 20.56
     - no
   * - 1
     - 64
     - yes, confirmed
     - 40
     - 15
     - 90
     - 19.86
     - no
   * - 2
     - 64
     - yes, confirmed
     - 40
     - 17
     - 92
     - 19.22
     - no
   * - 3
     - 64
     - yes, confirmed
     - 40
     - 13
     - 88
     - 20.56
     - no

.. list-table:: Loss of the leakage
   :header-rows: 1

   * - Run
     - Windows to search
     - Valid by chance
     - Confirmed by chance
     - Gain
     - Sweep after it
   * - ``guard_step`` (40 to 56)
     - 9
     - 2
     - 1, at lag 40
     - 90 to 82
     - invalid, gain held at 82
   * - ``guard_removed``
     - 4
     - 0
     - 0
     - 88 held
     - invalid, gain held at 88

In ``guard_step`` the first window after the step peaked at lag 40 by chance,
passed the guarded test and so confirmed the estimate of the window before.
Its iso reads 0, because a noise peak's iso follows the gain, and the gain
stepped down by 8 codes to 82. The model gives a noise window of this carrier
at G_t = 2 and one capture a 13% chance to pass and a 0.8% chance to pass at
the lag of the window before it. In eleven more runs of the removal with other
seeds of band 0's signal, none confirmed an estimate, nine returned to search
after 4 windows and two after 7 and 10. The runs therefore allow one such
confirmation after the leakage is lost, as long as it does not raise the
gain, and hold the gain strictly through the search. ``ESTIMATE`` is not held
either, since every valid window sets it.

At the new delay band 0 searched valid at lag 56, confirmed it in its first
tracking window, and held 19.22 dB (code 92) after a window of 64 captures.
Band 1 had 44 tracking windows in ``guard_step``, every one valid at lag 72,
and its gain stayed within its step of its target throughout.

In ``guard_zero`` writes of G_t from 7 to 0 issued up to 2,257 core cycles
after the capture's last sample reached the window and writes from 2,258 on
did not, found by halving in 15 trials. Writes 4 cycles either side gave the
same split, and the window after a write that missed took the new value.
Every window took exactly one of the two values whole. The write lands on a
register-clock edge and the capture's end reaches the core through a
synchronizer, so the ports place a write at the take to within about two core
cycles, not in a known cycle.

Seen to fail
------------

.. list-table::
   :header-rows: 1

   * - RTL
     - Run
     - First failures
   * - release 1.2, unpatched
     - ``guard_track``
     - ``band 0 CORR_AVG: 0128 reads 00001221, expected 00021221``, then at
       the first tracking window ``band 0 CORR_STATUS 01002001, the
       reference 00002003`` (invalid where the guarded test is valid) and
       ``band 0 GAIN 136, the reference 88``
   * - patched, with the guard compare ``peak_offset < guard_held`` (G_t = 2
       acts as 1)
     - ``guard_step``
     - ``20 dB window 1: band 0 CORR_STATUS 01002001, the reference 00002003``
       and ``band 0 GAIN 88, the reference 90``
   * - the same mutant
     - ``guard_track``
     - the same window, the same lines

The off-by-one mutant shows only in windows whose outcome differs between
G_t = 2 and 1, which the carrier table puts at about 28% of windows at
A_t = 6. These runs catch it in their first window at 20 dB. A stimulus that
changes could take a few more windows.

What was not checked
--------------------

The specification bounds the margin that 53 codes hold at 18.6 to 21.8 dB
without the noise of the isolation estimate. On this carrier at A_t = 6 that
noise is several codes. In a version of ``guard_step`` without its first
window at 20 dB, the window at lag 56 read iso 9 at the true delay (the
channel's is 16) and set code 84, 22.1 dB. The runs therefore hold
the gain to 8 codes of the channel's target, as the ``margin20`` run does,
and report a window outside the noise-free bounds without failing it. None of
the recorded runs had one. The specification gives no bound that includes
this noise.

No gate-level run was made, and the runs were not put through the sign-off's
mutant draw.

How to run
----------

The sign-off runs the testbench as an extra bench of the ECO's configuration,
on a design that names the patched copy of the RTL:

.. code-block:: toml

   [[extra_bench]]
   top = "afc_guard_tb"
   files = ["tb/afc_tb_pkg.sv", "tb/corr_ref.sv", "tb/guard_ref.sv", "tb/axi_master.sv",
            "tb/band_stream.sv", "tb/guard_tb.sv"]
   inc = ["tb"]
   plusargs = ["+test=guard_track", "+test=guard_step", "+test=guard_removed",
               "+test=guard_zero"]
   timescale = "1ns/1ps"
