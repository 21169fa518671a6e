r31: a test of the zero peak
============================

Release 1.7's RTL, constraints and flow are unchanged. Commit ``0c62f0b``
adds the extra bench ``afc_zero_peak_tb`` (``tb/zero_peak_tb.sv``) and the
mutant checks of ``scripts/bench_mutants.toml``; ``8e315a9`` adds the step
table row of ``tools/README.rst``. The build and verdict are those of a clean
clone of ``8e315a9``.

What the run covers
-------------------

The specification's search and tracking tests both start with mag(P) > 0
(specification, Search and Tracking). A window whose peak magnitude is 0 has
every lag at 0, so the noise-floor term reads 0 >= 0 and passes, and only the
first term makes the window invalid. In the correlator that term is
``band_best != '0`` in the ``CHECK`` state. Run ``zero_peak`` makes
windows whose peak is 0 on purpose. A change of that term to ``band_best !=
'1`` (a peak of all ones, which no capture reaches) takes every such window
as valid; the survivor bench's runs ``sum_band1`` and ``stop_loss_race``
pass on it (run here), and no other bench run was run on it.

The run
-------

Run ``zero_peak`` of ``afc_zero_peak_tb`` keeps band 0 in reset with its
clock stopped and paces the correlator one capture at a time with its hold,
as run ``sum_band1`` of the survivor bench does. Band 1 runs at unity gain
with adaptation and the detector off, with the lowest lag at 184 and one
capture per window.

1. Band 1 is silent: no wanted signal and no leakage, so it receives and
   sends zeros. For each of the 16 windows of a search every one of the 512
   capture words must read 0, the correlator reference (``tb/corr_ref.sv``)
   takes a capture of zeros, and ``CORR_STATUS``, ``ESTIMATE`` (band 1 by its
   seen bit, as in ``sum_band1``) and ``GAIN`` of both bands must equal the
   reference. After the sweep ``CORR_STATUS`` must show search, no valid
   result and the first window of the next sweep, and ``ESTIMATE`` no seen
   estimate.
2. Band 1 sends an impulse of 600 every 128 samples through a leakage of
   one half at lag 192. A search must find lag 192, and one tracking window
   must confirm it.
3. Band 1 is silent again. Four tracking windows of zeros must each count as
   invalid (``CORR_STATUS`` [1] at 0 and [26:24] at 1, 2, 3, then 0), and
   the fourth must return the band to search at lag 4. The reference must
   hold two valid results in all.

The run takes 21 s at two simulator threads on the RTL and ends at 7.0 ms of
simulated time (watchdog 10 ms). It reads and drives the block's ports only.

.. code-block:: text

   3385787.4 ns: silent search window 15: band 1 silent search result P 184, invalid
   5849453.0 ns: search window 15: band 1 search result P 192, iso 5, valid
   5991965.6 ns: tracking window 1: band 1 tracking result P 192, iso 5, valid
   6387146.9 ns: silent tracking window 1: band 1 silent tracking result P 184, invalid
   7022887.5 ns: silent tracking window 4: band 1 silent tracking result P 184, invalid
   BENCH PASS

The bench repeats the survivor bench's ports, clocks, register tasks and
correlator steps; the survivor bench is a locked file.

Mutants
-------

``scripts/bench_mutant.sh`` takes mutants by name from
``scripts/bench_mutants.toml``, replaces the text that each names (which
must stand exactly once), runs the bench on the design, where every named
run must pass, and on each mutant, which must fail at least one. ``make
check-lag-mutant`` runs the two-lag compare of the one-lag rule;
``make check-zero-peak-mutant`` runs two mutants of the validity term:
``zero_peak`` (``band_best != '1``) and ``zero_peak_tracking``
(``band_best != '0 || tracking[band]``, a zero peak valid in tracking only).

.. code-block:: text

   bench_mutant: zero_peak: mutant zero_peak: fails
   BENCH FAIL at 3386047.833 ns: silent search window 15: band 1 CORR_STATUS 0000b803, the reference 00000400
   BENCH FAIL at 3386112.937 ns: silent search window 15: band 1 ESTIMATE 80000000, the reference 00000000
   bench_mutant: zero_peak_tracking: mutant zero_peak: fails
   BENCH FAIL at 6387407.337 ns: silent tracking window 1: band 1 CORR_STATUS 0000b803, the reference 0100b801
   bench_mutant: lag_two: caught (fails 4 of 6 runs)
   bench_mutant: PASS (3 mutants caught)

Both halves of the run are seen to fail: the first mutant fails in the
silent search, the second only in the silent tracking windows. The check
itself was seen to fail on a mutant that changes nothing the run can see
(``!(band_best == '0)``, in a table outside the project): the run passes on
it, and the check ends with ``survives all 1 runs`` and ``FAIL``. A mutant
whose text is not in the file also fails the check. The other survivors of
the sign-off's draw (16, 18, 91, 92) are unchanged by the new run.

Verdicts
--------

``make ci`` in a clean clone of ``8e315a9`` at 4 threads: passed in 68
minutes, with the run below beside it. It runs the zero-peak mutants after
the core reset gain check (both caught), and its sign-off part gives lines
99.8% and branches 95.6% with the extra benches, mutants 28 of 30 and 18 of
20, as in run r30.

``make signoff`` in a clean clone of ``8e315a9`` beside the locked limits, at
8 threads: SIGNOFF PASS, 30 checks passed, record 20 of 20, and every project
check passes (``checks.status`` 0), in 103 minutes with ``make ci`` beside
it. The flow rebuilt the layout of run r30: setup +1.061 ns, hold +0.075 ns,
power 90.04 mW, 55,133 instances, 53.64% final utilization, wire length
2,911,295 um, the same record figures, and ``make picture`` from its DEF
draws a ``doc/layout.png`` byte for byte the same as the committed one.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 601 s
           note: the runs took 210 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 4791 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS afc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   extra_runs: afc_zero_peak_tb.test-zero_peak: pass (70 s)
   extra_runs: PASS, 18 runs
   bench_mutant: PASS (1 mutants caught)
   bench_mutant: PASS (2 mutants caught)

The main bench's runs took 210 s here against 99 s in run r30, and the 18
extra bench runs on the final netlist 2,232 s against about 950 s for 17;
both ran with ``make ci`` beside them, so these times are not comparable with
r30's.

Not run: the release run (``--release``), since the main bench, which binds
at a release, is unchanged and release 1.7's release run (r30) stands; the
kit's extra DRC rules, since the layout is the same.
