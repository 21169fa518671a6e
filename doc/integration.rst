Integration notes
=================

``afc_top`` is the two-band adaptive feedback canceller of the repeater
chip, hardened as one flat block in IHP SG13G2. This guide tells you how to
place it in the chip, feed its supplies and clocks, sequence its resets and
time it. The function is in :doc:`specification`, and the ports and
registers in :doc:`interface`.

This guide covers version 1.7, a new layout on every layer of version 1.6's
RTL with the mend of run r29: after a core reset each band stays muted until
it has acknowledged the first settings transfer after the reset. Its die,
keep-out and supply stripes are version 1.6's, but its pins, clock trees and
scan chains differ, so take the views and the figures below afresh. Every
layout figure below comes from run r30, the release run of version 1.7
(``runs/r30_release.rst``). The layout carries spare cells for a
later metal-only revision, and the revision field of ``ID`` comes from one
tie cell per bit (:doc:`interface`). The rules that built version 1.5 and
its views as a metal-only revision of version 1.4 (``eco/revision.mk``) run at
commit ``686b9ac`` only.

Hand-off views
--------------

``make handoff`` builds the views from a clean checkout into
``build/afc/handoff``, and ``make check-handoff`` then reads them back as
described under `Timing at the chip`_.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``afc_top.gds``
   * - Abstract
     - ``afc_top.lef``
   * - Timing, slow and fast corners, mode ``func``
     - ``afc_top_slow.lib``, ``afc_top_fast.lib``
   * - Netlist
     - ``afc_top.v``
   * - Parasitics, slow and fast corners
     - ``afc_top_slow.spef``, ``afc_top_fast.spef``
   * - Constraints of modes ``func`` and ``shift``
     - ``func.sdc``, ``shift.sdc``
   * - Clock and reset tree reports
     - ``clock_tree_slow.rpt``, ``clock_tree_fast.rpt``
   * - Stop-restart report of the final netlist
     - ``stop_restart.rpt``
   * - Spare cells and revision ties, and the cells left by cluster
     - ``spares.csv``, ``spares_left.csv``
   * - Read-back of the abstract and timing views
     - ``check_handoff.rpt``

The constraints are plain SDC, written from the layout after the flow has
timed it. Each port delay names, as its reference pin, the register whose
clock arrives nearest the mean arrival of its domain at both corners, so
that the port budgets hold as signed off. Use them to time the block alone
from its netlist and parasitics.

Each timing view is written in a session that holds only its own corner,
from ``func.sdc`` without the port drivers, so that your own drivers are
timed against the view's input pins.

The spare list is written from the final layout by ``scripts/spare_list.py``.
It gives every spare cell of the 49 clusters with its kit cell, place,
orientation, cluster, unit and clock, and every tie cell of the revision
field with its bit and place. For a spare flop it adds the clock and reset
nets, and for each cluster the nearest net of its domain's reset tree. A
metal-only revision can therefore choose its cells and plan its new wires
from the list alone, without the layout database. How to plan such a
revision is in :doc:`specification`.

Placing the block
-----------------

The die is 2548.80 x 1595.16 um, with its long side east-west (r30). The
PLL sits in a cut-out at the northeast corner: 400 x 350 um of keep-out and
a 20 um guard on its west and south sides, which together span x 2128.80 to
2548.80 um and y 1225.16 to 1595.16 um (r30). The block draws nothing there
on any layer. In the abstract the layer ``OVERLAP`` and every blocked layer
cover the die less that corner, so your placer can put the PLL in it.

The abstract blocks Metal1 to TopMetal1 over the rest of the die and leaves
TopMetal2 to you. Route nothing of the chip across the block below
TopMetal2.

.. list-table:: Pins, in um from the block's southwest corner (r30)
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Span
   * - ``band0_*``, ``clk_band0``, ``band0_rst_n``
     - south
     - Metal2
     - x 744 to 1033
   * - ``band1_*``, ``clk_band1``, ``band1_rst_n``
     - south
     - Metal2
     - x 1516 to 1573
   * - ``s_axi_*``, ``reg_phase``, ``reg_rst_n``, ``fe_*``, ``core_rst_n``
     - north
     - Metal2
     - x 1421 to 2086
   * - ``clk_core``
     - north
     - Metal2
     - x 2108.6, 20 um west of the guard
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - west
     - Metal3
     - y 987 to 1340

The north ports lie within x 1421 to 1539, except the unread bits
``s_axi_wstrb[3]``, ``s_axi_wdata[31:24]``, ``s_axi_awaddr[1:0]`` and
``s_axi_araddr[1:0]`` at x 2074 to 2086. The exact pin shapes are in the abstract. Drive every input with a
cell no weaker than ``sg13g2_buf_4`` and load every output with at most 10 fF
plus the wire, because the port budgets were met with that driver and load.

Supplies
--------

The supply pins ``VDD`` and ``VSS`` are the block's TopMetal1 stripes, 2.2 um
wide and running north-south from y 11 um to y 1584 um (to y 1224 um below
the keep-out). They alternate ``VSS`` and ``VDD`` every 37.8 um from a
``VSS`` stripe centered at x 29.0 um to another at x 2523.8 um, so each net
repeats at a 75.6 um pitch (r30). There are 33 ``VDD`` and 34 ``VSS``
stripes. Run your TopMetal2 straps east-west across the block and drop
TopVia2 onto every stripe that they cross. Below the stripes the block has
Metal5 straps at most 40 um apart over every macro and Metal1 rails, so you
need no other connection.

The requirements allow a static IR drop of 3% of the supply on each rail,
and the drops of the block and the chip add. The block's own drop, fed over
its TopMetal1 pins, is at most 0.111% of the supply on ``VSS`` and 0.081% on
``VDD`` at 90.04 mW (r30). It takes about 3.7% of the budget, so your grid,
package and bumps may drop 2.88% of the supply on each rail up to the
block's pins.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Source
     - Frequency
     - What it may do
   * - ``clk_core``
     - chip PLL
     - 122.88 MHz
     - must run, glitch-free, whenever ``core_rst_n`` or ``reg_rst_n`` is
       released. Stop or relock it only with both held low.
   * - ``clk_band0``, ``clk_band1``
     - each band's converter synthesizer
     - 122.88 MHz nominal
     - may stop at any time, at any point of a cycle, and restart at any
       time, independently of each other and of the core
   * - all three together (``clk_scan``)
     - chip clock controller
     - 25 MHz
     - shift mode only, with ``test_mode`` at 1

The 0.25 ns of setup uncertainty includes the synthesizers' cycle-to-cycle
jitter, so a band clock must keep within it while it runs. A band recovers
by itself from a clean stop: its supervisor in the core sees the heartbeat
stand still for 32 core cycles, holds the band in a soft reset, and releases
it once the clock has run again for 64 core cycles. If a synthesizer can
send short pulses while it relocks, gate its clock during the relock or hold
the band's reset low across it, because runt pulses are neither a clean stop
nor a valid clock.

The block has no clock multiplexers. Its insertion delays from each clock
port to the registers are in the clock tree reports, and the views carry
their range.

.. list-table:: Insertion delay from the port, earliest to latest register, in ns (r30)
   :header-rows: 1

   * - Clock
     - Slow corner
     - Fast corner
   * - ``clk_core``
     - 1.627 to 1.871
     - 0.646 to 0.742
   * - ``clk_reg``
     - 1.781 to 1.893
     - 0.711 to 0.754
   * - ``clk_band0``
     - 1.714 to 1.850
     - 0.675 to 0.762
   * - ``clk_band1``
     - 1.594 to 1.860
     - 0.636 to 0.774

Register port and ``reg_phase``
-------------------------------

The register clock ``clk_reg`` is made inside the block: a clock gate passes
every second rising edge of ``clk_core``. Each ``clk_reg`` edge is therefore
a ``clk_core`` edge, and the table above gives the arrival at its registers
from the ``clk_core`` port. ``reg_phase`` is 1 in the core cycle that ends on
a ``clk_reg`` edge, and it is a core-clock output with a 4.4 ns budget.

Run the AXI master on ``clk_core`` and use ``reg_phase`` as the enable of
every register that drives or samples the ``s_axi_*`` ports: the master
launches a new value, and takes the block's outputs, only at a core edge
that ends a cycle in which ``reg_phase`` was 1. The paths between your
master and the block then span two core cycles (16.276 ns), which the
7.3 ns budgets on the block's side assume. Declare them at the chip as a
multicycle path of 2 for setup and 1 for hold, counted in the launching
clock's cycles into the block and in the capturing clock's cycles out of it.
Your enables are the proof of that exception, as ``tb/axi_master.sv`` does
it in the testbench.

While ``reg_rst_n`` is low ``reg_phase`` stays 0 and ``clk_reg`` stops. When
the reset ends, ``clk_reg`` restarts with a full period, and an access in the
first register cycle after the register domain leaves reset completes
normally.

Resets
------

The four resets ``core_rst_n``, ``reg_rst_n``, ``band0_rst_n`` and
``band1_rst_n`` are asynchronous and active low. Each is released inside
through a synchronizer on its own domain's clock, so you need not align any
edge to a clock, and asserts at once in the registers behind that
synchronizer. Where a reset reaches registers on another clock, or registers
that another domain or a memory's write port reads, these take a copy caught
on their own clock, which asserts on the second or third edge of that clock.
A core reset thus clears ``u_core_reset`` and the mutes at once, so
``fe_mute`` rises at once and ``fe_gain0`` and ``fe_gain1`` load ``gain_min``
on the next core edge. Each band then transmits zeros until it has acknowledged the
first settings transfer after the reset, so its first unmuted sample carries
a gain code sent after the reset. The correlator, the gain codes and loop
state, the supervisors' capture state and settings send, and the core status that the
register port reads take the caught copy ``u_core_catch``. A band reset clears
the band at once, and the band's memory write enables and the core's end of
its crossings follow on their caught copies. Hold a reset low for at least two
cycles of its domain's clock, with that clock running, to be sure that every
register of the domain has seen it. A band reset is also taken while the
band's clock is stopped, and is released once the clock runs.

At power-up, hold all four low until ``clk_core`` is locked. Release them in
any order, and later assert and release each alone or with others at any
time. What each reset does alone, and when its effects show at the ports,
is in :doc:`specification`. A released band gives its first valid transmit
sample within 10 samples (the requirements allow 64).

``fe_mute_req`` is asynchronous and passes a two-flop synchronizer on
``clk_core``.

Timing at the chip
------------------

Read ``afc_top.lef`` and the timing view of each corner, and time the block
as a cell. Apply your 5% early and late derates to the block's instance as
to any other cell: the views give clock-to-output and clock tree delays
without them, and their setup and hold values already hold the block's own
derates. The asynchronous inputs (the four resets and ``fe_mute_req``) carry
only setup arcs against the clocks that they reach. Constrain them at the
chip as inside the block, with a maximum delay of 8.138 ns from their source
and no hold check. The views cover mode ``func``. For mode ``shift``, time
the block from its netlist, parasitics and ``shift.sdc``.

The views leave out exceptions that use ``-through`` or ``-to``. Inside the
block these are the crossings between the core and the bands and the
capture read multicycle path (table below), none of which reaches a port,
so the views lose nothing at the ports.

``make check-handoff`` reads the abstract and both timing views into a top
that only wires them out, times every budgeted port from them, and compares
each slack with the flat timing of the final layout at the same insertion
delays, and it fails a port whose two slacks differ by more than 0.05 ns.
On version 1.7's layout the two agreed within 0.004 ns on every port at both
corners, and every port met its budget (r30).

Timing, reset and clock exceptions
----------------------------------

Every exception of the constraints and of the sign-off configuration, with
what it covers and why.

.. list-table::
   :header-rows: 1
   :widths: 22 26 34 18

   * - Exception
     - Covers
     - Reason
     - Proof or check
   * - ``set_case_analysis 0 test_mode`` (func)
     - every clock gate's test enable and reset synchronizer bypass
     - the gates and synchronizers work from their functional inputs
     - ``test_mode`` is 0 in functional use
   * - ``set_case_analysis 0 scan_en`` (func, sign-off only)
     - every scan flop's select
     - the chains carry no data in mode ``func``; the flow leaves it free so
       that shift paths get hold repair
     - sign-off ``[[inserted]]`` holds it at 0 and checks the netlist
   * - ``set_case_analysis 1 test_mode`` (shift)
     - clock gates held open, reset synchronizers bypassed
     - shift and capture with every register on the scan clock
     - scan shift simulation of every chain
   * - ``create_generated_clock clk_reg``, edges 1, 2 and 5 of ``clk_core``
     - registers of the register domain
     - the divider's clock gate passes every second core edge, so both
       domains are timed as synchronous
     - ``reg_phase`` check in ``tb/axi_master.sv``
   * - ``create_clock clk_scan`` on the three clock ports (shift)
     - every register in shift mode
     - the chip's clock controller drives the test clock on all three ports
     - sign-off timing of mode ``shift``
   * - ``set_max_delay -ignore_clock_latency 8.138`` from the four resets and
       ``fe_mute_req`` (both modes)
     - paths from these ports to their synchronizers and reset pins
     - the ports have no clock, and each must reach its synchronizer within
       one capture cycle
     - sign-off crossings check
   * - ``set_false_path -hold`` from the four resets and ``fe_mute_req``
       (both modes)
     - hold and removal from these ports
     - the synchronizers decide when the change is taken; in shift mode the
       tester changes them only while the scan clock is stopped
     - sign-off crossings check
   * - ``set_max_delay -ignore_clock_latency 8.138``, ``clk_core`` to each
       band clock and back (4)
     - held settings, request and acknowledge toggles, commands, soft reset,
       status, heartbeat, capture done
     - asynchronous clocks, each crossing taken through a two-flop or reset
       synchronizer within one capture cycle
     - sign-off crossings check
   * - ``set_false_path -hold``, ``clk_core`` to each band clock and back (4)
     - the same paths
     - a hold check between asynchronous clocks means nothing
     - sign-off crossings check
   * - ``set_multicycle_path -setup 2`` and ``-hold 1`` from the capture
       macros' ``B_CLK``
     - capture read data into its read register, inside ``clk_core``
     - the 512x32 macro takes 6.6 ns from clock to read data at the slow
       corner; the core holds the address for two cycles and loads the
       register on the second edge
     - assertion in ``rtl/correlator.sv``, which issues the reads ("capture
       read: address not held for two cycles"), in every testbench run
   * - Chip: multicycle path of 2 (setup) and 1 (hold) on the ``s_axi_*``
       ports, against ``clk_core``
     - paths between the AXI master and the register port
     - the master launches and samples only on register edges
     - the master's ``reg_phase`` enables
   * - ``[[crossing]]`` reset, ``core_rst_n`` (func)
     - core reset
     - released by ``reset_sync`` and ``reset_catch`` on ``clk_core``; it
       asserts at once only in the mutes and in the flag that loads
       ``gain_min`` into the front-end gain codes, and every other core
       register that another domain or another reset reads takes a copy
       caught on ``clk_core``, which changes only on core edges
     - sign-off crossings check, core reset run of the testbench
   * - ``[[crossing]]`` reset, ``reg_rst_n`` (func)
     - register reset
     - released by ``reset_sync`` on ``clk_reg``, and by ``reset_sync`` and
       ``reset_catch`` on ``clk_core``; the core reads the register domain
       only through synchronized strobes and the values that they qualify
     - sign-off crossings check, register reset run of the testbench
   * - ``[[crossing]]`` reset, band port resets (func)
     - band resets
     - released by ``reset_sync`` on the band clock and ``reset_catch`` on
       ``clk_core``; the core reads the band through synchronizers that the
       caught reset holds, and the memories' write enables take a copy caught
       on the band clock
     - sign-off crossings check, band reset runs of the testbench
   * - ``[[crossing]]`` reset, supervisors' ``soft_rst``
     - the soft reset of each band
     - it joins the band's port reset ahead of the band's synchronizers, and
       reaches the memories' write enables only through the caught copy
     - sign-off crossings check, stop-restart run
   * - ``[[crossing]]`` other, four port resets (shift)
     - reset ports in test mode
     - ``test_mode`` bypasses the synchronizers, so the tester drives every
       reset from its port while the scan clock is stopped
     - scan shift simulation
   * - ``[[crossing]]`` synchroniser, ``fe_mute_req``
     - the front end's mute request
     - asynchronous, two-flop synchronizer on ``clk_core``
     - sign-off crossings check
   * - ``[[crossing]]`` synchroniser, core to band (10 signals)
     - settings request, stop, unmute and arm toggles, mute level
     - each passes a two-flop synchronizer on the band clock
     - sign-off crossings check
   * - ``[[crossing]]`` qualified, held settings (16 signals)
     - delay, step size, gain and detector settings
     - held in the core from the request toggle until the acknowledge
       returns, loaded only when the synchronized request differs from the
       acknowledge
     - sign-off crossings check, settings runs of the testbench
   * - ``[[crossing]]`` static, ``start_cold`` and ``start_base``
     - start type and base bit
     - changed only as the band enters reset or after it has left
       initialization, so steady when the band takes them
     - stop-restart run
   * - ``[[crossing]]`` synchroniser, band to core (14 signals)
     - heartbeat, state, acknowledge, base, mute, trip, capture done
     - toggles, Gray-coded state and levels through two-flop synchronizers
       on ``clk_core``
     - sign-off crossings check
   * - ``[[allow]]`` unread inputs (13 bits)
     - ``s_axi_araddr[1:0]``, ``s_axi_awaddr[1:0]``, ``s_axi_wdata[31:24]``,
       ``s_axi_wstrb[3]``
     - registers are 32 bits, word aligned, with no field in byte 3
     - sign-off structure check
   * - ``[[inserted]]`` scan ports, ``scan_en`` held at 0
     - ``scan_in``, ``scan_out``
     - the chains are inserted after the floorplan, so the RTL checks see no
       scan
     - scan shift simulation
   * - ``[decks] extra_rules = false``
     - the kit's extra DRC rules
     - they take about 40 minutes; they run once on each release's GDS in a
       run of their own
     - r10, r12, r14, r21 and r24

Test
----

Hold ``test_mode`` and ``scan_en`` at 0 in functional operation. With
``test_mode`` at 1 the band root gates and the register clock's gate are
open and every reset synchronizer is bypassed by its port. The register
clock gates take ``scan_en`` as their test enable, so they are open while
``scan_en`` is 1 and follow their enables in a capture. The eight chains
shift while ``scan_en`` is 1, on the 25 MHz scan clock
with 10 ns budgets on the scan ports. Hold the four resets high while you
shift, because they reach every register's reset pin directly in test mode.
No chain crosses a band's boundary.

.. list-table:: Scan chains (r30)
   :header-rows: 1

   * - Chain
     - Domain
     - Flops
   * - 0, 1, 2, 3
     - core and register
     - 918, 919, 918, 918
   * - 4, 5
     - band 0
     - 1,019, 1,018
   * - 6, 7
     - band 1
     - 1,019, 1,018

The ten SRAM macros have no test access at the block's ports. Their BIST
inputs are tied inside the memory wrappers, as below, and the scan chains do
not reach their arrays.

.. list-table:: Memory pins tied in ``sram_2p_256x32`` and ``sram_2p_512x32``
   :header-rows: 1

   * - Pins
     - Tied to
   * - ``A_BIST_CLK``, ``A_BIST_EN``, ``A_BIST_MEN``, ``A_BIST_WEN``,
       ``A_BIST_REN``, and the same on port B
     - 0
   * - ``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM``, and the same on port B
     - all zeros
   * - ``A_DLY``, ``B_DLY``
     - 1
   * - ``A_BM``, ``B_BM``
     - all ones
   * - ``A_WEN`` (256x32), ``B_REN`` (256x32), ``A_REN`` (512x32),
       ``B_WEN`` (512x32), ``B_DIN`` (512x32)
     - 0, because each port only reads or only writes
