Design review
=============

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. A second set of cases, also found by
reading the plan, was worked through later. Every case below held against the
plan as first written. The table gives the fix now in the design and the test
or run that covers it. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A checkpoint or restore pass skipped its sample's LMS update, so every
       tap then differed from the specification's recurrence.
     - high
     - The coefficient memory keeps two halves under a base bit. Every pass
       updates every tap, and a checkpoint or restore only changes which half
       is read and which is written.
     - bench run ``ckpt``, bit for bit against the model
   * - R2
     - The peak search found the forward path at lag 0, because x[n] is made
       from r[n], and the gain loop then stepped to its minimum.
     - high
     - The search and the isolation estimate use lags 4 to 255 only.
     - bench run ``corr``
   * - R3
     - A band port reset held longer than the loss timeout was taken as a
       clock loss, and the soft reset then waited for a heartbeat that the
       reset itself held.
     - high
     - The port reset enters the core, suspends loss detection and clears the
       soft reset. The heartbeat is reset by the port reset alone.
     - bench run ``stop_restart``
   * - R4
     - The register reset stopped the clock that its own synchronizer needs,
       or let the first register cycle after it be one core period long.
     - high
     - The divider's enable has its own synchronizer of ``reg_rst_n`` on
       ``clk_core`` and resets to 0, so ``clk_reg`` restarts with a full
       period.
     - bench run ``reset_reg``
   * - R5
     - ``scan_en`` was held constant in both modes, so the inserted enable was
       never timed and shift paths got no hold repair.
     - high
     - Only ``test_mode`` is held in shift mode. ``scan_en`` is free there,
       with a 0 to 10 ns budget on ``clk_scan``.
     - sign-off timing in mode ``shift``, scan shift simulation
   * - R6
     - A cold start left the last-good half and the carry registers with old
       or unknown values, which a later restore loaded.
     - medium
     - A cold start clears all 64 coefficient words of every lane and the
       carry registers.
     - bench run ``ckpt`` (trip before the first checkpoint), gate-level runs
       from random memory contents
   * - R7
     - A core reset alone dropped the request toggle of a band crossing, so
       the band kept a stale gain or took a torn one.
     - medium
     - The core end of each band crossing is reset by that band's reset, not
       by the core reset, and sends only when request equals the
       synchronized acknowledge.
     - bench run ``reset_core``
   * - R8
     - A capture arm still in the band's synchronizers when the band stopped
       stranded the correlator and stalled the other band's gain loop.
     - medium
     - The stop sequencer counts a request in its synchronizers as pending,
       and a stop report ends every pending transfer and capture.
     - bench run ``capture``
   * - R9
     - A register read of a filling capture could neither wait nor read.
     - medium
     - Such a read completes at once with SLVERR, and the capture state is a
       status field.
     - bench run ``capture``
   * - R10
     - The 512x32 capture macros read in 6.6 ns, which with OCV, uncertainty
       and setup left no room for skew in one core cycle.
     - medium
     - Capture reads take two core cycles with the address held, and the
       constraints time that path as a two-cycle path.
     - assertion in ``correlator``, where the reads are issued, in every run,
       slow-corner setup in sign-off
   * - R11
     - Ungated band registers were clocked 1.5 ns before gated ones, which
       broke skew and removal.
     - medium
     - They hang on a twin clock gate beside the root gate, with its enable
       tied high, so both branches are balanced together.
     - clock report per domain at both corners, removal slack in sign-off
   * - R12
     - The cell count was misadded and left out ties, hold cells and trees.
     - low
     - The outline is sized from the first synthesis's count, and the macros'
       constant pins share tie cells of at most eight loads. ``LANES`` now
       means lanes of 32 taps, as the specification has it, so one lane gives
       a 32-tap filter (27,739 cells) and ``LANES = 2`` stays. The Sizing
       section compares each unit's cells with the plan's estimate, and the
       measured size, about 46,000 placed instances, is the planned one.
     - ``make units`` and ``runs/r06_sizing.rst``; cell counts at placement
       and routing in ``runs/``
   * - R13
     - The scan chains were unbalanced between the core and the bands.
     - low
     - The chains are shared out by each domain's flops. With the averaging
       correlator the core and register domains take four chains and each
       band two, about 900 to 1,000 flops a chain.
     - floorplan and scan check in CI; scan shift on the final netlist
   * - S1
     - A band port reset cleared core-side flops at any phase of
       ``clk_core`` while the correlator kept running, and a register reset did
       the same to the settings that the core reads.
     - medium
     - The band port reset enters the core through a pulse-catching
       synchronizer whose output changes only on core edges. The core copies
       register settings only on a synchronized write strobe while the
       register domain is out of reset.
     - bench run ``reset_band0``, ``reset_band1`` and ``reset_reg``
   * - S2
     - With a 20 dB margin the leakage lies below the noise of a 128-sample
       correlation, so noise wins the peak search and the gain loop walks
       down to its minimum.
     - medium
     - The estimate is taken only when the peak clears the noise floor
       (factor K); otherwise gain and delay are held. The correlator sums
       each lag coherently over 2^A captures, 16 lags at a time, with a
       search over all lags and tracking around the delay (cases A1 to A10).
     - bench run ``margin20``; ``model/margin_table.py``
   * - S3
     - A band stopped by command or by its detector restarted by itself after
       its clock was interrupted.
     - medium
     - The supervisor keeps a stopped flag, and a clock loss while stopped
       keeps the band in soft reset until a restart command or a port reset.
     - bench run ``stop_restart``
   * - S4
     - A core reset reset the clock-loss detector, so a clock lost during the
       core reset went unseen and the band continued without a reset.
     - medium
     - The loss detector, soft reset, stopped flag, start type and saved base
       bit are reset by the band's port reset alone.
     - bench run ``reset_core``

The averaging of the correlator was reviewed in the same way before its RTL,
against the requirements and the changed specification alone. Cases A1 to
A9 held against the first text of the change. Case A10 was found afterwards,
when bench run ``carrier`` simulated case A1 with the rule of its fix.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - A carrier of 1.08 MHz at a 20 dB margin correlates with itself at lag
       5 more strongly than the leakage at lag 40, and averaging keeps that
       term, so every search returned lag 5 and the gain drifted to a limit.
     - high
     - A lowest lag F_l for search and tracking, with the rule for setting
       it from the carrier's autocorrelation. The margin table is stated for
       a white signal.
     - ``model/selftest.py``; bench run ``corr`` (F_l hides a stronger tap
       below it); bench run ``carrier`` (a 1.08 MHz carrier, F_l and K by
       the rules, case A10)
   * - A2
     - After a core reset in automatic mode the gain started at
       ``gain_min``, a 36 dB margin at the reset values, where no search can
       see the leakage, so the loop never acquired.
     - high
     - The gain restarts from the manual code in either mode, and a switch
       to automatic mode keeps the code in use, so the manual code is the
       acquisition start.
     - bench runs ``margin20`` and ``reset_core``
   * - A3
     - With no visible leakage each chance estimate has an iso about 24 codes
       above the gain, so the gain climbed from 128 to 255 in 120 s at an
       8-code margin.
     - high
     - The gain moves only on a confirmed estimate, two valid results in a
       row at the same lag.
     - ``model/selftest.py``; bench run ``corr``
   * - A4
     - Captures taken while the band was muted counted as invalid windows
       and dropped tracking, and a mute inside a capture made iso 6 dB too
       high. A running band that sent no samples stalled the correlator for
       both bands.
     - high
     - A muted band is not served, a capture with a mute or a gain change is
       dropped, and a capture not done within 32,768 core cycles is given up.
     - bench run ``corr``
   * - A5
     - Estimates could not be checked bit for bit, because each capture was
       overwritten before software could read it.
     - high
     - ``STATUS`` shows when the correlator is held and which band's capture
       it added last, so a bench paces it with the hold bit and reads each
       capture.
     - bench run ``corr``, bit for bit
   * - A6
     - The latency with unequal settings, the reset values (whose 10 dB
       margin A = 0 could not hold), the thresholds, K = 0, the widths, the
       order after a core reset, the capture state watched for the arm
       timeout, and register writes in the cycle they are taken were wrong
       or unstated.
     - medium
     - Stated; the reset values are A_s = A_t = 2.
     - ``model/selftest.py``; bench run ``corr`` (reset values, K = 0, band
       0 first after a core reset, a capture given up, ``CORR_AVG`` written
       across a sweep's start); the arm timeout is not reached from the
       ports, because a running band's capture shows armed as soon as its
       supervisor passes the arm, and a write of K as it is taken is not
       tested
   * - A7
     - A sweep mixed windows from before and after a stop or reset.
     - medium
     - A search starts again after an abandoned window; tracking keeps the
       delay estimate.
     - bench run ``corr``
   * - A8
     - The margin held had no error budget: a programmed 3 dB holds 1.8 to
       4.8 dB, several leakage taps cut it, leakage at delays 1 to 3 is not
       seen, and the detector's trip leaves the gain as it is.
     - medium
     - The specification gives the budget, a 6 dB minimum, the multi-tap
       loss and the 4-sample minimum delay, and keeps the gain on a trip.
     - ``model/selftest.py`` (the budget at 8 and 53 codes); bench run
       ``margin20`` (a trip keeps the gain); the multi-tap loss is stated, not
       tested
   * - A9
     - The requirements' 256-lag correlator became 16 lags at a time without
       saying so, and the interface had no rows for an arm command, a
       setting taken in the cycle of its write or the hold against a stop.
     - medium
     - The specification states the reading and the interface the outcomes.
     - bench run ``corr`` (windows of 16 lags over 4 to 255, and the new
       rows: an arm command, a ``CORR_AVG`` write and a hold set or cleared
       as they meet the correlator); a write of K as it is taken is not
       tested
   * - A10
     - Simulated with F_l set by the rule of case A1 and K = 1, the 1.08 MHz
       carrier found the delay, but no tracking window was valid: the
       carrier spreads the leakage's peak, and the window's other 15 lags
       held 4.44 times the peak with no noise, against the 4 that K = 1
       allows. The gain stayed 45 codes (about 17 dB) above its target.
     - high
     - The specification gives the rule for K from the carrier's
       autocorrelation (K at most 4 over that sum), which is 0 for this
       carrier. At K = 0 a tracking band no longer returns to search by
       itself, which the README lists as a weakness.
     - bench run ``carrier`` (K = 0 by the rule: every estimate at lag 40,
       the gain at its target of 91 through a window of 32 captures)

The register clock gating of release 1.2 was reviewed in the same way before
its layout, against the requirements and the changed specification alone.
Every case below held against the first text of the change.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - With ``test_mode`` as the test enable, every gate is open in a scan
       capture, so a group whose enable is stuck at 0 still captures what a
       good die captures. No pattern could find a fault in an enable, and
       the die would never load that group in use.
     - high
     - The register clock gates take ``scan_en`` as their test enable, so a
       capture follows the enables. The root and divider gates keep
       ``test_mode``.
     - scan shift simulation through all eight chains on the final netlist
       (every gate open while ``scan_en`` is 1); ``make check-capture``,
       which ties one gate's enable to 0 in each of six units and finds
       every fault in a capture from random states (run r16). With
       ``test_mode`` as the test enable the same run finds none. Random
       states find 86 of the 119 stuck enables
   * - G2
     - A size-1 gate driving eight loads arrived much later than the buffer
       whose place it takes, which spends the skew target, passes the slew
       limit and adds hold repair between free and gated registers.
     - medium
     - Each gate drives one buffer beside it, which drives the gated levels.
       Seen on the first layout: band 0's port registers 1.25 ns apart and
       280 clock pins over 150 ps of slew, both gone with the buffer.
     - sign-off clocks (slew, port arrival) and slack at both corners;
       ``make check-clocks`` (skew and insertion per domain)
   * - G3
     - A register that takes or drives a port behind a gate is launched later
       than its neighbours, which eats the port budget and the port
       registers' arrival window.
     - medium
     - Registers that take an input port or drive an output port stay on the
       free clock (the register port's address, data and read data, and the
       received sample).
     - sign-off port budgets (slack) and port arrival (clocks)
   * - G4
     - Nothing proves that each enable equals the load condition of the
       multiplexer that it replaces. The equivalence check compares the
       netlist with the gated RTL, so an enable that is wrong in the RTL
       passes it.
     - medium
     - The locked testbench, unchanged since release 1.1, runs every case
       against the gated RTL and netlists, and the mutation check draws from
       the gated RTL.
     - bench (12 runs on RTL, synthesized and final netlists); mutants;
       ``make check-release-equivalence`` (run r15: release 1.1's RTL,
       brought to release 1.2's loads in eight listed steps, against the
       gated netlist with every gate taken as an enable; 808 differing
       register points, all listed, the 4 ``write_en`` of the skipped write
       among them); ``make check-write-skip`` (every skipped coefficient
       write in the 12 runs finds its word held)
   * - G5
     - The text did not say which clock is free in a band, claimed that a
       band reset reaches registers that have none, and gave no rule for
       what an enable may be built from.
     - medium
     - Stated: free registers sit on the root or divider gate, only
       registers with a reset are reset without a clock, an enable comes from
       its own domain and is known after reset, and a gate of registers with
       a reset is open in reset.
     - bench runs ``reset_band0``, ``reset_band1``, ``reset_core`` and
       ``reset_reg``; gate-level simulation from random starts
   * - G6
     - The power target, its baseline and the run that measures it were not
       stated.
     - low
     - Stated: at most 92.3 mW on ``workload`` at the typical corner, judged
       as a sign-off goal.
     - sign-off goals (``power_mw``)
   * - G7
     - The rule for where a gate joins the tree was undefined for a gate
       with no buffer behind it and for a group deeper than the free
       registers.
     - low
     - Stated: the gate and its driving buffer count as levels, and a deeper
       group deepens its domain's tree.
     - ``make check-clocks``; sign-off clocks

The tracking guard of release 1.3 was reviewed in the same way, against the
requirements and the changed specification alone, before the bench runs of
the guard were written.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - An estimate one lag off reads mag at 0.88 of the peak, so iso is 3
       codes high and the gain rises, against the text, which said it falls.
     - high
     - The text says the gain rises by up to 3 codes (1.1 dB) and tells you
       to add 3 codes to the margin for such a carrier.
     - bench run ``guard_track`` (gain within its bounds while estimates
       fall one lag off)
   * - T2
     - The white table read alone allows A_t = 5 for A1 at 20 dB, where only
       80% of windows are valid and a return to search comes every few
       hundred windows.
     - medium
     - The white table is read with 10 log10(sum of rho^2) dB added (5.5 dB
       for A1), and A1 at 20 dB takes A_t = 7 (A_t = 6 holds 96%).
     - ``make carrier-table``
   * - T3
     - At G_t = 2 15 to 20% of leakage-free windows pass, and two in a row
       at one lag confirm a far too high iso about once in 700 windows.
     - medium
     - Stated, with a small ``gain_step`` and the detector as the remedy,
       and six to seven windows to return to search.
     - bench run ``guard_removed`` (no estimate confirmed, gain held)
   * - T4
     - The acquisition advice (12 dB at A_s = 2) does not acquire A1, and a
       band that returns to search at 20 dB never acquires again.
     - medium
     - Stated: acquire and re-acquire A1 from a code about 7 dB below unity
       loop gain at A_s = 2, then automatic mode.
     - bench run ``guard_step`` (return to search and re-acquisition at the
       new delay)
   * - T5
     - A band event between a window's last capture and its result had two
       answers, and the guard lengthens that time.
     - medium
     - A finished window is published 72 to 110 core cycles after its last
       capture (17 more with a guard), and the event acts from the result on.
     - bench run ``guard_step``; reference model (``CorrelatorBand``)
   * - T6
     - Claims about the table held only at A_t = 7, and no rule chose G_t
       for another carrier.
     - low
     - Claims qualified by A_t, the bound of 200 of 200 given, and the rule
       R_G below 2 stated.
     - ``make carrier-table``
   * - T7
     - A ``CORR_AVG`` write in the cycle in which a window takes A_t had two
       readings for G_t.
     - low
     - Separate rows for the start-of-window settings and for K and G_t.
     - bench run ``guard_zero`` (G_t written around windows)
   * - T8
     - Free bits of the register map were undefined, so a driver of release
       1.2 could set G_t.
     - low
     - Free bits read 0 and ignore writes and are written 0. The ID register
       is unchanged, because software can find the guard by writing it and
       reading it back.
     - bench run ``guard_zero`` (read-back of [18:16], reset 0)
   * - T9
     - The A1 carrier and its figures could not be reproduced from the text.
     - low
     - The carrier's filter and rho(1) to rho(8) are given, and one make
       target regenerates the table.
     - ``make carrier-table``
   * - T10
     - The Sizing section gave release 1.2's counts only.
     - low
     - Counts labelled by release, release 1.3's from the ECO's synthesis.
     - run record of release 1.3
   * - T11
     - Style: colons and semicolons stringing facts, repeated statements.
     - low
     - Rewritten.
     - none

The spare-cell plan of release 1.4 was reviewed against the requirements,
the specification and the plan as first built, by working three late fixes
through the first layout that carried it: a one-lag confirmation rule in the
correlator's tracking test, reset value 1 for bit 0 of band 0's A_t in
``CORR_AVG``, and band 0's mute qualified by its detector's mute. Each fix
was connected to the real spare cells in a scratch session of the router's
timer and timed at the slow corner. Run r23 gives the figures before and
after the fixes below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The one-lag rule needs 22 XOR or XNOR cells and 7 MUX2, and a cluster
       held one of each, so the fix spread over 13 clusters with 23,769 um
       of new wire and missed setup by 5.362 ns.
     - high
     - A second cluster kind rich in arithmetic cells (4 XOR2, 4 XNOR2, 6
       MUX2 and others, 38 cells), four of them over the correlator's
       tracking decision registers.
     - run r23: the same fix on the new layout uses 10 clusters and 8,581
       um of wire and meets setup with +1.361 ns
   * - S2
     - A unit's clusters were spread evenly over all its cells, so the
       correlator's sat over its lag sums, 247 um and more from the
       decision registers, and the farthest-cell figure hid it.
     - high
     - Clusters are spread over each unit's control registers (flops whose
       reset is driven), the correlator's arithmetic ones over its decision
       registers, and reach is reported from both.
     - run r23 (decision registers 94 um from a cluster, 164 um from an
       arithmetic one)
   * - S3
     - A revision that stores the previous window's lag needs 16 new flops,
       each with a hold multiplexer because the spare flops sit on ungated
       clocks, and the correlator's clusters had 8 MUX2.
     - medium
     - The arithmetic clusters hold 24 MUX2, enough for the term's 7 and 16
       hold multiplexers.
     - run r23 (count after fix 1: 20 MUX2 and 8 flops left in them)
   * - S4
     - A register's reset value lives in its flop and, for the settings, in
       the core copy loaded on reload, and the plan said how to change
       neither. A spare flop resets only to 0, with its reset tied off.
     - medium
     - The specification gives the method (inverted storage through Q_N,
       and the copy's reload value changed with it), and the spare list
       gives each cluster's nearest reset net of its domain. A new
       register that resets to 1 still needs its reset joined by a cut and
       an inverter on each side of the flop; listed in the README.
     - run r23 (fix 2 on the new layout: one NAND2, +3.152 ns on the copy)
   * - S5
     - Each supervisor's one cluster sat by its synchronizers, 215 um from
       the mute logic, so fix 3 borrowed the register file's cluster, which
       fix 1 and fix 2 also want.
     - low
     - A second cluster for each supervisor over its mute and state
       outputs. The specification says to plan a revision's fixes together.
     - run r23 (fix 3 from ``supervisor0_mute_0``, 28 and 23 um; the three
       fixes together use 75 cells of 12 clusters with the same slacks)
   * - S6
     - The spare list did not give each flop's clock and reset net, which a
       revision needs (one capture cluster's flops are on a gated clock).
     - low
     - ``spares.csv`` gives each spare flop's clock and reset net and each
       cluster's nearest domain reset net.
     - ``make spares`` (fails on a layout with a spare flop's reset
       disconnected)

The one-lag rule of release 1.5 was worked through the changed
specification, the RTL patch and the reference model's tracking of the A1
carrier (``make lag-rule-table``) before its bench runs were written.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Case T3 of release 1.3. At G_t = 2 chance windows without leakage
       moved the estimate anywhere in the window, and after the first
       window two in a row at one lag confirmed a false iso once in 265 to
       536 windows at A_t = 5 to 7.
     - medium
     - The one-lag rule. Later windows confirm at most once in 1,600, and
       the band returns to search after 4.3 windows on average instead of
       6.1 to 6.2.
     - ``make lag-rule-table``; lag bench run ``lag_removed``, in which two
       chance windows away from D_e are refused by the rule alone
   * - L2
     - The first window after the leakage goes follows a valid window at
       D_e, so a chance peak at D_e is still confirmed, in about 1% of
       removals (21 or 22 of 2,000), as in release 1.4.
     - medium
     - None in a metal revision. Stated, with a small ``gain_step`` and
       the detector as the remedy.
     - ``make lag-rule-table``
   * - L3
     - A delay that moves two lags or more between valid windows is lost.
       A step of two, which release 1.4 followed in one window, returns the
       band to search after four windows in 132 to 191 of 200 trials, and
       the band must be acquired again.
     - medium
     - Stated, with the figures for steps of 1, 2 and 16 lags and the
       acquisition procedure. A band with G_t = 0 is not affected.
     - lag bench runs ``lag_step2`` (four misses, search, acquired again)
       and ``lag_step16``;
       ``make lag-rule-table``
   * - L4
     - An estimate one lag off the delay passes the rule, so the band can
       stay on it and publish iso up to 3 codes high (case T1). A window
       at the delay is also within one lag and corrects it.
     - low
     - Stated by the 3 codes added to the margin for such a carrier.
     - lag bench run ``lag_off_one`` (seven of seven windows valid, gain
       within its bounds)
   * - L5
     - With the leakage held, an estimate that has moved one lag off
       rejects a peak on the other side of the delay, so the share of
       windows valid within one lag falls from 0.817 to 0.789 at A_t = 5,
       where 5 of 200 trials returned to search within 16 windows.
     - low
     - Stated. At A_t = 7, the setting for A1 at 20 dB, the share falls
       from 1.000 to 0.999.
     - ``make lag-rule-table``
   * - L6
     - An 8-bit difference of P and D_e would wrap, and at D_e = 255 it
       would accept lag 0.
     - low
     - The RTL takes a 9-bit difference and the model plain integers, so
       P = 254 and 255 pass at D_e = 255 and 253 does not.
     - lag bench run ``lag_boundary`` (at lags 253 to 255); model self-test
       ``guard_keeps_the_peak_near_the_estimate``
   * - L7
     - The correlator serves both bands from one datapath, so the rule
       must follow the served band's own G_t and state, or a white band
       beside a guarded one changes its results.
     - medium
     - The rule takes the band's G_t as held with the window's last
       capture, its tracking state and its own D_e.
     - lag bench run ``lag_white`` (band 1 at G_t = 0 follows steps of two
       lags and equals release 1.4's reference, band 0 refuses them)
   * - L8
     - Software cannot tell release 1.5 from 1.4 by probing G_t, which
       both have.
     - low
     - ``ID`` reads 0x4146_4302, from the connections of revision bits 0
       and 1 moved to shared tie cells of the other value.
     - the identification reads of every bench, with the bench patch below
   * - L9
     - The locked bench expects ``ID`` 0x4146_4301.
     - low
     - Bench patch hunk 1 (``eco/tb.patch``, ``tb/afc_tb_pkg.sv``):
       ``ID_VALUE`` 0x4146_4302, since every bench reads ``ID`` at bring-up.
     - every run of the revision's benches
   * - L10
     - The guard bench's reference (``tb/guard_ref.sv``) has release 1.4's
       test, and in run ``guard_step`` window 5 after the step (band 0,
       window at lag 32, P = 43 against D_e = 40, G_t = 2) it expects a valid
       window that the revision refuses.
     - medium
     - Bench patch hunk 2: with G_t other than 0, a window whose peak lies
       more than one lag from the published estimate is invalid. The band
       then returns to search after 5 windows instead of 9 and is acquired
       again. G_t = 0 and the search are unchanged, and no other locked run
       changes what it computed before (hunk 3, case L12, adds checks after
       the end of run ``carrier``).
     - guard bench run ``guard_step``; every other locked run gives the
       same output as on release 1.4
   * - L11
     - A compare that accepted two lags, or took the other band's estimate,
       or applied the rule at G_t = 0, would pass the locked runs.
     - medium
     - The lag bench catches each: the two-lag mutant fails four of its six
       runs (``lag_boundary``, ``lag_step2``, ``lag_step16``,
       ``lag_white``), the other two fail ``lag_white``.
     - ``make check-lag-mutant`` (the two-lag mutant, scripted)
   * - L12
     - No locked run of the main bench turns the guard on, so a compare
       that accepts every lag (the sign-off's mutant 32, ``est_gap == 0``
       stuck at 1 in ``near_estimate``) passes the main bench. At a release
       only the main bench counts, and the release run of ``32371cf``
       failed with 25 of 30 mutants caught (85% needed).
     - medium
     - Bench patch hunk 3 (``tb/open_runs.svh``): after run ``carrier``'s
       own checks, band 0 turns the guard on (G_t = 2, A_t = 2, K = 0) and
       the leakage moves from lag 40 to 46; the first whole window after
       that must be invalid and the estimate must stay at 40. The run's
       watchdog goes from 12 to 16 ms, since the run now lasts 12.9 ms.
       The run's earlier checks are unchanged.
     - main bench run ``carrier`` on the RTL and both netlists; the mutant
       fails it (a valid window, estimate 42; run r26)
