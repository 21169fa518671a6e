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
     - assertion in ``sram_2p_512x32`` in every run, slow-corner setup in
       sign-off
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
     - Two chains for the core and register domains and three for each band.
     - floorplan and scan check in CI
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
       (factor K); otherwise gain and delay are held. Averaging over several
       captures is not built.
     - bench run ``corr``; open item, see the README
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
