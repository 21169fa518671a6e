Albiorix-AFC interface
======================

This document gives what is seen at the ports and registers of ``afc_top``,
fully enough to verify the block from. The function behind it is in
:doc:`specification`.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk_core``
     - in
     - 1
     - 
     - north, beside the PLL guard
     - core clock, 122.88 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - north
     - register-domain reset, active low
   * - ``clk_bandb``
     - in
     - 1
     - 
     - south
     - band b converter clock, 122.88 MHz nominal
   * - ``bandb_rst_n``
     - in
     - 1
     - async
     - south
     - band b reset, active low
   * - ``bandb_rx_valid``, ``bandb_rx_i``, ``bandb_rx_q``
     - in
     - 1, 12, 12
     - ``clk_bandb``
     - south
     - received sample, two's complement, one every 32 cycles or more
   * - ``bandb_tx_valid``, ``bandb_tx_i``, ``bandb_tx_q``
     - out
     - 1, 12, 12
     - ``clk_bandb``
     - south
     - transmitted sample, valid high at the sixth edge after the edge that
       takes its received sample
   * - ``s_axi_*``
     - 
     - 
     - ``clk_reg``
     - north
     - AXI4-Lite slave, 16-bit address, 32-bit data, no ``prot``
   * - ``reg_phase``
     - out
     - 1
     - ``clk_core``
     - north
     - high in the core cycle that ends on a ``clk_reg`` edge
   * - ``fe_gain0``, ``fe_gain1``
     - out
     - 8
     - ``clk_core``
     - north
     - gain code of each band
   * - ``fe_mute``
     - out
     - 2
     - ``clk_core``
     - north
     - bit b mutes band b at the front end
   * - ``fe_mute_req``
     - in
     - 1
     - async
     - north
     - front end's mute request, mutes both bands
   * - ``test_mode``
     - in
     - 1
     - static
     - west
     - 1 in scan shift and capture
   * - ``scan_en``
     - in
     - 1
     - ``clk_scan``
     - west
     - shift enable of the eight chains
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - ``clk_scan``
     - west
     - chain inputs and outputs

Every input is driven by ``sg13g2_buf_4`` and every output loads 10 fF. Input
and output delays count from the mean clock arrival at the registers.

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - Clock
     - Input min, max (ns)
     - Output min, max (ns)
   * - ``bandb_rx_*``
     - ``clk_bandb``
     - 0.5, 3.3
     - 
   * - ``bandb_tx_*``
     - ``clk_bandb``
     - 
     - 0.0, 3.3
   * - ``s_axi_*``
     - ``clk_reg``
     - 0.0, 7.3
     - 0.0, 7.3
   * - ``fe_gain*``, ``fe_mute``, ``reg_phase``
     - ``clk_core``
     - 
     - 0.0, 4.4
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk_scan`` (shift)
     - 0.0, 10.0
     - 0.0, 10.0

Converter streams
~~~~~~~~~~~~~~~~~

``bandb_tx_valid`` is high for one cycle for each accepted received sample,
with the sample on ``bandb_tx_i`` and ``bandb_tx_q``; both data ports are 0
whenever valid is low. While muted the band transmits zeros with valid high.
During reset and initialization, and while stopped, ``bandb_tx_valid`` stays
0 and received samples are dropped.

Register port
~~~~~~~~~~~~~

The slave serves one write and one read at a time. Its ready signals are
registered, so an access takes at least two register cycles, and a new write
is accepted only after the previous write response has been taken. A write is accepted when
both ``awvalid`` and ``wvalid`` are high, and ``awready`` and ``wready`` rise
together for one cycle. ``wstrb`` selects the bytes written; bytes of
read-only fields are ignored. A read and a write can be served in the same
register cycle; when both name one register, the read returns the value from
before the write. ``bresp`` and ``rresp`` are OKAY (00) or SLVERR (10). An
address that maps to nothing reads 0 and takes writes without effect, with
OKAY. Every access completes within 32 register cycles of its valid.
Latencies from a write count from its response, the ``clk_reg`` edge on which
``bvalid`` rises, which is also the edge that writes the register.

An access completes at once with SLVERR and without effect when its target is
in reset: band b's command register while band b is in reset, lost or in a
restart, ``STATUS``, ``GAIN``, ``ESTIMATE`` and ``CORR_STATUS`` during a core reset, and a
capture window during a core reset or while its capture is not done. Such a
read returns 0. ``BAND_STATUS`` stays readable during a core reset, with the
capture state reading empty. An access answered on a ``clk_reg`` edge from the
third core edge after ``core_rst_n`` falls up to the third after it rises
counts as during a core reset. Band b's command register ends with SLVERR from
the third core edge after ``bandb_rst_n`` falls up to the fourth after it
rises. Each of these edges comes one later where the reset's catch flop takes
the change late.

``fe_mute[b]`` is 1 while band b's software mute is set, the front end
requests a mute, the core is in reset, or band b is neither running nor
stopping. Each source reaches ``fe_mute`` after a latency of its own.

.. list-table:: Mute sources
   :header-rows: 1

   * - Source
     - When ``fe_mute[b]`` follows it
   * - ``MUTE_CTRL`` [b]
     - on the ninth core edge after the write's response
   * - ``fe_mute_req``
     - on the fourth core edge after it changes, or on the fifth where its
       two-flop synchronizer takes the change one edge late
   * - core reset
     - at once when ``core_rst_n`` falls. After it rises, the other sources
       show again from the sixth core edge, or from the seventh where its
       synchronizer takes the release one edge late.
   * - state of band b
     - on the second core edge after ``BAND_STATUS`` [2:0] changes

When one source releases the mute as another sets it, ``fe_mute`` can read 0
for the difference of their latencies. To hand the mute from ``fe_mute_req``
to ``MUTE_CTRL`` without a gap, let the write's response come more than 5 core
cycles (41 ns) before the request falls.

The detector's mute acts on the band's transmit samples, which are then zero,
and shows in ``BAND_STATUS``. After a core reset each band's transmit samples stay zero
until the band has acknowledged the first settings transfer after the reset,
which is by the band's third sample after ``core_rst_n`` rises. ``fe_mute``
does not show this hold and can read 0 before it ends.

Registers
---------

Addresses are byte addresses, and every register is 32 bits. Band b's
registers are at ``0x0100 + 0x100*b``. Bits that no field names read 0 and
ignore writes, and you write them 0, since a later release may give them a
field. In release 1.2 ``CORR_AVG`` [18:16] was such a bit.

.. list-table:: Global registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x4146_4302
     - [31:8] block code 0x41_4643, [7:0] revision
   * - 0x0004
     - ``CORR_CTRL``
     - RW
     - 0x0000_0101
     - [0] run: enable the correlator's scheduling; [1] hold: arm no more
       once the capture in progress has been added; [11:8] K, the
       noise-floor factor
   * - 0x0008
     - ``MUTE_CTRL``
     - RW
     - 0x0000_0000
     - [1:0] software mute of each band
   * - 0x000C
     - ``STATUS``
     - RO
     - 
     - [1:0] front-end mute in force; [2] core in reset (reads as an
       SLVERR access instead while it is); [3] correlator held: hold set or
       run clear, and no capture armed or in process; [4] band of the
       capture that the correlator added last

``ID`` [7:0] is the revision of the layout. Release 1.4 reads 0x01, and
releases 1.5 and 1.6 read 0x02, so software cannot tell those two apart by
this field. Each bit comes from a tie cell of its own beside the register
file's read path, so a revision made in metal alone sets the field to any
value: a bit is changed by cutting its wire from its tie cell and joining it
to a tie cell of the other value in the spare cluster next to the read path.
Release 1.5 moved the connections of bits 0 and 1 in this way, and release
1.6 ties them so from the start. The block code in [31:8] changes only with
a new design.

.. list-table:: Band b registers (offset from 0x0100 + 0x100*b)
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``BAND_CMD``
     - WO, reads 0
     - 
     - write 1 to: [0] stop; [1] restart; [2] unmute after a detector trip;
       [3] arm one capture
   * - 0x04
     - ``BAND_STATUS``
     - RO
     - 
     - [2:0] state: 0 reset, 1 initializing, 2 running, 3 stopping,
       4 stopped, 5 lost (when a stop command reaches the band during its
       initialization, 2 and 3 last one band cycle each, so at most one
       read shows either);
       [3] muted by the detector; [4] base bit;
       [5] start type held for the band, 1 for cold (a port reset, and a
       clock loss of a band that had not stopped cleanly, set it to 1, and a
       restart command sets it to the type of the start that it gives);
       [7:6] capture: 0 empty, 1 armed, 2 done;
       [8] detector tripped since last read of this register (clears on read)
   * - 0x08
     - ``DELAY``
     - RW
     - 0x0000_0020
     - [7:0] bulk delay D; a write outside 4 to 192 is clamped to that range
   * - 0x0C
     - ``ADAPT``
     - RW
     - 0x0000_010A
     - [3:0] mu, the update shift; [8] adapt enable
   * - 0x10
     - ``GAIN_CTRL``
     - RW
     - 0x0000_1B80
     - [7:0] manual gain code; [15:8] margin; [16] automatic mode
   * - 0x14
     - ``GAIN_LIMITS``
     - RW
     - 0x0002_FF40
     - [7:0] gain_min; [15:8] gain_max; [23:16] gain_step
   * - 0x18
     - ``OSC_THRESH``
     - RW
     - 0x0040_0000
     - [23:0] detector threshold on P
   * - 0x1C
     - ``OSC_CTRL``
     - RW
     - 0x0000_0008
     - [3:0] C, checkpoint every 2^C samples (0 off); [8] detector enable;
       [9] stop_on_osc
   * - 0x20
     - ``GAIN``
     - RO
     - 
     - [7:0] gain code in use
   * - 0x24
     - ``ESTIMATE``
     - RO
     - 
     - [7:0] delay estimate P; [17:8] isolation estimate; [31] at least one
       valid estimate since the core reset
   * - 0x28
     - ``CORR_AVG``
     - RW
     - 0x0000_0422
     - [2:0] A_s, a search window sums 2^A_s captures; [6:4] A_t, a
       tracking window sums 2^A_t captures; [15:8] F_l, the lowest lag that
       search and tracking take (below 4 acts as 4, above 240 as 240, and
       reads back as written); [18:16] G_t, the tracking guard (release 1.3),
       which when not 0 also holds a tracking window's peak within one lag
       of the delay estimate (release 1.5)
   * - 0x2C
     - ``CORR_STATUS``
     - RO
     - 0x0000_0400 after a core reset
     - [0] tracking; [1] the band's last window or search was valid;
       [15:8] first lag of the window in progress, or of the band's next
       window (in a search, 4 + 16w for window w); [23:16] captures added to
       the window in progress (0 while the correlator serves the other band
       or none is in progress); [26:24] invalid tracking windows in a row
       (0 on the return to search)

The capture of band b is read at ``0x1000 + 0x800*b``, 512 words, word w at
offset 4w, read only. A read completes with SLVERR while the band's capture
is empty or armed.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - AXI read and write of one register in one cycle
     - the read returns the old value, then the write takes effect
   * - correlator and register read on one capture port
     - the register read goes first; the correlator waits one read slot
   * - ``BAND_CMD`` arm and the correlator's window on that band
     - the capture is armed again, so the correlator abandons the window
   * - A_s, A_t or F_l written in the core cycle in which the correlator
       takes them at a sweep's or window's start
     - the correlator takes the old value, and the new one applies from the
       next sweep or window
   * - K or G_t written in the core cycle in which the correlator takes them
       with a window's last capture
     - the correlator takes the old value, and the new one applies from the
       next result
   * - hold set in the cycle in which a band stops
     - the stop abandons the band's window; the correlator then stays held
   * - hold cleared while no band can be served
     - nothing is armed until a band can be served
   * - stop command and a detector stop
     - one stop; the band reports it once and is stopped
   * - restart command during a stop in progress
     - the restart wins: the band is reset and starts warm; a coefficient
       write-back that the reset cuts lands whole or not at all
   * - restart command while running
     - the band is reset and starts warm; a coefficient write-back that the
       reset cuts lands whole or not at all
   * - clock loss declared in the core cycle in which a stop report arrives
     - the band reads lost, then stopped once its clock has run for 64 core
       cycles, with ``BAND_STATUS`` [5] at 1; the restart command starts it
       cold, also after more clock losses
   * - gain transfer and a band reset
     - the transfer is dropped with the reset and sent again after it
   * - capture read while armed or filling
     - SLVERR at once
   * - arm command while a capture is armed
     - ignored
   * - new settings while a transfer is in flight
     - sent after the acknowledge, newest values only
