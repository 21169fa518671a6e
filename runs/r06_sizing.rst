r06: cells by unit and the lane count
=====================================

The block places at 46,142 instances against the requirements' figure of
about 32,000, and the reason given for keeping ``LANES = 2`` was that one lane
serves its 64 taps in 64 cycles. That came from the RTL, which derived the
taps of a lane as 64 / ``LANES``, while the specification gives every lane 32
taps. Commit 4d90ae6 fixes the lane at 32 taps, so the filter has
32 x ``LANES`` taps and ``LANES = 1`` is a 32-tap filter. The real reason for
two lanes is then the 64-tap filter itself, and these runs measure what one
lane would save.

No change at LANES = 2
----------------------

Synthesis of commit 4d90ae6 gave a netlist identical byte for byte with that
of commit 07393d8, and all ten bench runs of ``make bench`` passed on it,
with a sample period of 32 cycles, a latency of 6 cycles, restarts within 12
samples and register waits of at most 11 cycles:

.. code-block:: text

   bench: +test=workload
   BENCH PASS
   bench: +test=stop_restart
   BENCH PASS
   ...
   bench: +test=corr
   BENCH PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - 07393d8
     - 4d90ae6
   * - Cells
     - 40,338
     - 40,338
   * - Registers
     - 5,439
     - 5,439
   * - Bench runs passed
     - 10 of 10
     - 10 of 10

Cells by unit
-------------

``make units`` (commit 7b65a88 with the RTL of 4d90ae6, four threads, 42 s)
synthesized the design at both lane counts, once flat as the build does and
once with every instance kept apart, and wrote the table in the
specification's Sizing section:

.. code-block:: text

   unit_cells: 40338 cells flat at LANES = 2, 27739 at LANES = 1, 40704 and 28091 with units kept apart
   unit_cells: wrote doc/unit_cells.inc

.. list-table::
   :header-rows: 1

   * - Unit
     - Estimate
     - LANES = 2
     - LANES = 1
   * - Filter lanes, both bands
     - 13,600
     - 19,598
     - 9,974
   * - LMS updates, both bands
     - 2,800
     - 3,741
     - 1,971
   * - Cancel paths
     - 4,000
     - 4,024
     - 3,444
   * - All units, kept apart
     - 32,200
     - 40,704
     - 28,091
   * - Flat synthesis
     -
     - 40,338
     - 27,739

``LANES = 1`` gives 27,739 cells, 4,089 registers and six SRAM macros. It
saves 12,599 cells, almost all in the second lane of each band and its LMS
update, and the cancel path loses the adder of the two lane sums. The filter
lanes and LMS updates take about 6,900 cells more than estimated, and the
SRAM wrappers' read registers and tie cells, which the estimate left out,
take 807. The build's placement of the same RTL holds 43,636 instances, and
the routed block of run r03 46,142.

The generator was seen to fail on a bad input. Given a design file without
the correlator's source, it stopped with ``unit_cells: module correlator of
unit Correlator is not in the RTL`` and exit 1.

Not checked: ``LANES = 1`` was not simulated, placed or timed, because its
32-tap filter does not match the reference model. The synthesis that keeps
units apart is used for counting only, and its timing estimate was not read.
The counts are of synthesized cells, so each unit's share of the tie cells,
buffers, clock trees and hold cells that layout adds is not known.
