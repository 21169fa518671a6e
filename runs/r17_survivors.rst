r17: tests for mutant survivors 29 and 109
==========================================

Release 1.2's mutation check left six survivors (run r14, section Mutant
survivors). Two of them, 29 and 109, now have tests. The main bench is
locked, so the tests are runs of a second bench, ``tb/survivor_tb.sv`` (top
``afc_survivor_tb``), which instantiates ``afc_top`` as ``dut`` and reuses the
main bench's package, correlator reference, register master and converter
streams. ``signoff/afc.toml`` lists it as ``[[extra_bench]]``. The RTL is
release 1.2's, unchanged. The specification now says which start a band makes
after survivor 109's race (section Reset, stop and restart, and the interface's
Where requests meet).

.. list-table::
   :header-rows: 1
   :widths: 16 48 12 12 12

   * - Run
     - What it does
     - Simulated
     - Verilator
     - Four-state simulator
   * - ``sum_band1``
     - Searches band 1 over all 16 windows and tracks it for two windows,
       one capture each, paced with the hold bit, and compares
       ``CORR_STATUS``, ``GAIN`` and the seen bit of ``ESTIMATE`` with the
       correlator reference after every capture
     - 2.57 ms
     - 7.5 to 10.7 s
     - 6.4 s
   * - ``stop_loss_race``
     - Declares a clock loss of band 0 in the core cycle in which its stop
       report arrives, loses the clock again, and checks that the restart is
       cold, in ``BAND_STATUS`` and in 201 samples against the band reference
     - 171 us
     - 0.5 to 0.65 s
     - 0.8 s

Verilator is the sign-off's simulator, and its times are those of the
sign-off's own build of the bench, at the machine's load of the day.

Run sum_band1
-------------

Survivor 29 holds bit 15 of band 1's sum of magnitudes at 0. It only matters
where that sum is compared with the peak, and the main bench never takes band
1 past three search windows. The run sends band 1 an impulse of 600 every 128
samples, through a leakage of one half at lag 192 and at unity gain with
adaptation off. Every transmitted sample that is not 0 then lies at a
multiple of 64, so from the lowest lag of 184 up only lag 192 correlates.
Each capture in the steady state gives it 2 x 800 x 400 = 640,000, which has
bit 15 set, and a tracking window's other 15 lags are exactly 0. The run
checks both facts in the reference after each tracking window:

.. code-block:: text

   2285790.2 ns: search window 15: band 1 search result P 192, iso 5, valid
   2428302.9 ns: tracking window 1: band 1 tracking result P 192, iso 5, valid
   2428693.5 ns: tracking window 1: peak magnitude 640000, bit 15 1

In the design a tracking window's sum less its peak is 0, so the window is
valid. With the mutant the sum loses 32,768, the difference wraps, and the
window reads invalid. A search adds the same loss to its total, which only
makes it pass more easily, so only tracking shows the mutant.

The captures are located from their first 128 words, which hold one impulse
wherever a capture starts. The main bench's 24 words can be all 0 for this
sparse signal and match several starts.

Run stop_loss_race
------------------

Survivor 109 keeps a stopped band's coefficients valid in a clock loss even
when the supervisor has not yet counted the band as stopped. That happens only
when the loss is declared in the very core cycle in which the stop report
arrives, and it shows only if the band then loses its clock a second time
before its restart. The specification now says that the restart after that
race is cold.

The band's state becomes stopped 46 band edges after the edge that sends its
last sample. For each try the run stops band 0 by command, finds its last
transmitted sample at the pins, holds the band clock low from the edge before
the one that sets the state, and lets it rise again in the middle of a chosen
core cycle. The supervisor declares the loss in the 34th core cycle after the
first core edge that follows the heartbeat's last change, and takes the stop
report two core cycles after the one that holds the band edge setting the
state. The tries step the end of the hold through the 28th to the 33rd core
cycle. Each try ends in one of three ways, which ``BAND_STATUS`` shows once
the clock has run for 100 core cycles:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Outcome
     - What the registers show
     - What the run does next
   * - report first
     - stopped, start type warm
     - restarts the band warm by command
   * - loss in the report's cycle
     - stopped, start type cold
     - goes on with the test
   * - loss first
     - initializing, the band restarts by itself
     - lets it adapt for 100 samples, then stops and restarts it warm

The start type is warm before every try, so only the race itself leaves a
stopped band with a cold start type. When the heartbeat toggles on the very
edge that sets the state, no hold can separate the two, and the row of tries
ends with the loss first. The run then moves the samples one band cycle
later and starts the row again. In the run the first row ended that way and
the second row hit on its fifth try:

.. code-block:: text

   90043.9 ns: band 0 clock held from edge 7067 to core cycle 29: loss declared first, band restarted cold
   111837.5 ns: band 0 clock held from edge 13116 to core cycle 30: stop report first, band restarted warm
   114832.2 ns: band 0 clock held from edge 13756 to core cycle 31: loss declared with the stop report

After the hit the run holds the clock for 60 core cycles, checks that the band
reads lost, lets the clock run for 100 core cycles, checks that it reads
stopped with the cold start type, and restarts it by command. The band then
starts cold and its 201 samples equal the reference's from zeros. The band
has adapted for at least 100 samples since its last cold start, so a warm
start would differ from sample 32 on, its bulk delay.

Mutants applied by hand
-----------------------

Each mutant was applied to a copy of the RTL in ``build/``, with the change
that r14 names, and both runs were built and run on it in Verilator and in
the four-state simulator. Mutant 29 adds ``mag_sum[1][15] <= 1'b0`` after
the write of ``mag_sum`` (bit 62 of the 94-bit write, stuck at 0). Mutant 109
makes ``coefficients_valid_next`` 1 when ``stopped`` is set in the loss branch
(line 248), in ``u_supervisor0`` alone.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Mutant
     - Run
     - Result in both simulators
   * - 29
     - ``sum_band1``
     - fails: ``CORR_STATUS 0100b801, the reference 0000b803`` after
       tracking window 1, and ``0200b801`` after window 2
   * - 29
     - ``stop_loss_race``
     - passes
   * - 109
     - ``stop_loss_race``
     - fails: ``start type warm, expected cold``, then ``sample 32 after a
       cold start is 134191, the model gives 13419a``, and 33 of 180
       samples equal the model
   * - 109
     - ``sum_band1``
     - passes

Each survivor is caught by its own run alone, which is all that the check
needs.

What the sign-off runs
----------------------

The bench check runs only the design file's bench: with the extra bench
listed, ``signoff run signoff/afc.toml --only bench`` still gives 17 items,
all of ``afc_tb``. Coverage runs both benches: ``--only coverage`` built the
extra bench and ran both runs, and the branches rose from 651 to 652 of 690.
The mutation check also builds and runs the extra bench, and with it
``signoff run signoff/afc.toml --only mutants`` (4 cores, 918 s) now catches
both survivors:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 918 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: control: 85.0% by the design's own bench alone, which is what binds at a release

   29,all,caught,afc_survivor_tb.test=sum_band1,"rtl/correlator.sv:713: bit 62 of 'mag_sum[band] <= add_s_sum[46:0]' stuck at 0, ..."
   109,control,caught,afc_survivor_tb.test=stop_loss_race,"rtl/band_supervisor.sv:248: the value after 'if (band_settled) begin' stuck at 1 in 'if (!stopped) begin', ..."

.. list-table::
   :header-rows: 1

   * - Draw
     - r14
     - Now
   * - all (at least 85%)
     - 27 of 30 (90%)
     - 28 of 30 (93.3%)
   * - control (at least 70%)
     - 17 of 20 (85%)
     - 18 of 20 (90%)

The survivors left are 15, 18, 91 and 92, with r14's verdicts. At a release
only the design's own bench binds, and there the figures stay those of r14.

Gate-level simulation does not run the extra bench: a short run of
``--only gatesim`` with a copy of the configuration outside the repository,
whose design file kept one main run (``reset_reg``) and which pointed at
release 1.2's netlists from r14, gave two items, ``synth/test=reset_reg`` and
``final/test=reset_reg``, and no run of ``afc_survivor_tb``. The sign-off's
help says that the extra bench counts for coverage and mutants, but not at a
release (``signoff help function``).

``make bench`` now runs the extra bench in the four-state simulator after
the main bench's runs, and both pass there. Both runs were also run by hand
on release 1.2's synthesized and final netlists, in the sign-off's own
gate-level build with the survivor bench as top, from one random start. Both
passed on both netlists, ``sum_band1`` in its first form, which compared band
1's whole ``ESTIMATE`` (P 192, isolation 5) and placed its windows by the
delay estimate. The final netlist's ``sum_band1`` took 229 s.

A fault of the mutation check
-----------------------------

The first mutation check with the extra bench ended with an error before any
mutant, because ``sum_band1`` failed with no mutant on:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 158 s
           error run: with no mutant on, run test=sum_band1 of afc_survivor_tb does not pass on the RTL as Yosys reads it: BENCH FAIL at 2286050.649 ns: search window 15: band 1 CORR_STATUS 00009003, the reference 0000b803

The check simulates the RTL as its reader writes it out. There, the write
``est_delay[8*band +: 8] <= peak_lag[band]`` becomes a mask and a part-select
whose first bit is ``-8 * band``, and Verilator 5.046 reads a part-select that
starts below bit 0 wrongly. For ``a = 8'hC0``, ``a[-8 +: 16]`` reads ``00c0``
in it and ``c0xx`` in the four-state simulator, which is the language's
answer. Band 1's delay and isolation estimates then read 0 and 796 instead of
192 and 5, and its next tracking window sat at the lowest lag. A copy of the
RTL written out by the same reader passes the run in the four-state simulator
and fails it in Verilator, while the RTL and both netlists pass it in
Verilator, so the design is not at fault. Band 0's fields start at bit 0 and
are read correctly.

``sum_band1`` therefore sets the lowest lag to the tracking window's first
lag, 184, so that the window's place does not rest on band 1's delay
estimate, and checks band 1's ``ESTIMATE`` in its seen bit alone. The
mutant's effect, an invalid window, shows in ``CORR_STATUS`` in both readings.
No run of the sign-off can compare band 1's delay and isolation estimates
while its mutation check reads the RTL this way. Writing each band's estimate
fields at a constant index would avoid the part-select, but that is an RTL
change and is left to the next release.

Not checked
-----------

The sign-off's gate-level check never runs the extra bench, so the two runs
have no gate-level check of their own beyond the runs by hand above, each from
a single random start. Band 1's delay and isolation estimates were compared
with the reference only by the first form of ``sum_band1``, by hand, and no
run of the sign-off compares them. The race is tested on band 0 alone, where
survivor 109 lies, and only with band 1 held in reset. The hit relies on the
bench's clock timing, which is the same in both simulators. A change of the
stop sequence's length moves it, and the run then fails with no try in the
report's cycle rather than passing.
