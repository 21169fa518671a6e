Albiorix-AFC specification
==========================

Albiorix-AFC cancels the feedback from the transmit to the receive antenna of
an on-frequency cellular repeater, in two bands that run independently. Each
band receives one 12-bit complex baseband sample every 32 cycles of its own
converter clock, subtracts an estimate of the leakage, applies the loop gain
and transmits the result. A 64-tap complex filter, adapted by sign-error LMS,
makes the estimate. A shared core on the PLL clock measures each band's bulk
delay and isolation from captures, sets each band's gain a programmed margin
below the isolation, drives the front-end gain and mute lines, and serves the
AXI4-Lite register port.

The block is one flat level, ``afc``, with top module ``afc_top``, built in
IHP SG13G2 at 122.88 MHz. The ports and registers are specified in
:doc:`interface`. This document gives the function, the arithmetic that the
reference model (``model/afc_model.py``) follows bit for bit, the clocking, the
resets and the floorplan.

Sizing
------

``LANES`` is the number of multiply-accumulate lanes per band. Each lane
serves 32 taps, so the filter has 32 x ``LANES`` taps. The design is built and
verified at ``LANES = 2``, which gives the 64-tap filter of this document.
``LANES = 1`` is a legal value of the parameter and gives a 32-tap filter,
which covers leakage delays of D to D+31 samples instead of D to D+63 and no
longer matches the reference model, so it is synthesized only to compare
sizes.

The estimate made before the first synthesis put the units at about 32,200
cells, in line with the requirements' figure of about 32,000 placed
instances. The synthesized design holds 46,816 cells (release 1.2: 46,549,
and 51,937 before release 1.2 turned the enable multiplexers of the holding
registers into clock gates), and placement, clock trees, repair and the spare
cells bring the routed block to 55,133 instances (run r30). The planned size
is therefore the measured one. Two parts make the excess. The filter lanes and
their LMS updates take about 6,900 cells more than estimated, and the SRAM
wrappers' read registers and tie cells, which the estimate left out, about
700. The correlator takes 10,718 cells against 3,500, because its averaging
keeps the complex sums of 16 lags, a 16-word shift register of transmitted
samples and each band's search state in flops (2,507 registers in all), so
that no memory macro is added.

At ``LANES = 1`` the design synthesizes to 34,305 cells, 12,511 fewer. That
would bring the block nearer the requirements' figure, but only by halving
the filter that the requirements ask for, so ``LANES = 2`` stays and the
count is taken as it is.

The table gives the cells of each unit beside its estimate. Each unit is
counted in a synthesis that keeps every instance apart, which comes to about
0.3% more cells than the flat synthesis of the build, with the same registers.
Band units are counted over both bands. To make the table again after a
change of the RTL, run ``make units``, which synthesizes the design at both
lane counts and writes ``doc/unit_cells.inc``.

.. include:: unit_cells.inc

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Mode
   * - ``clk_core``
     - port ``clk_core``, from the chip PLL
     - 8.138 ns
     - func
   * - ``clk_reg``
     - output of the divider's clock gate, edges 1, 2 and 5 of ``clk_core``
     - 16.276 ns
     - func
   * - ``clk_band0``, ``clk_band1``
     - ports, from the converters' synthesizers
     - 8.138 ns nominal
     - func
   * - ``clk_scan``
     - ports ``clk_core``, ``clk_band0`` and ``clk_band1`` together
     - 40 ns
     - shift

``clk_reg`` is ``clk_core`` passed by a clock gate (``sg13g2_slgcp_1``) whose
enable register toggles on every core cycle, so every register-clock edge is a
core-clock edge and paths between the two domains are timed as synchronous.
The band clocks are asynchronous to each other and to the core, and either can
stop at any time.

In mode ``func``, ``test_mode`` and ``scan_en`` are 0. In mode ``shift``,
``test_mode`` is 1, ``scan_en`` is free, the root and divider gates are held
open through their test enable, the register clock gates open while
``scan_en`` is 1, and every reset synchronizer is bypassed by its port. The
chip's clock controller drives the test clock on the three clock ports, so the
block has no clock multiplexers.

Each band clock tree is built from the floorplan. A root buffer, the root gate
and its twin sit at the band's converter pins on the south edge. Each gate
drives a trunk of strong buffers at most 500 um apart up the band to the middle
of its registers, and three balanced levels of at most eight loads fan out
from there. The leaves group their loads by place, at most eight within 200
um of half perimeter, so no leaf strings along a memory column or joins the
clock pins of two macros. The twin's few registers get as many trunk cells
and levels, so both branches arrive within the skew target. Once the trees
stand in the rows, each tree buffer below the root takes the smallest size
that brings the middle arrival of the clock pins below it within 0.05 ns of
the best that any size gives, against the arrival that 90% of the tree's
pins reach, so that stages of unequal load and wire arrive together.

The core clock tree is built the same way from the ``clk_core`` pin on the
north edge beside the guard. A root buffer and the divider's clock gate sit
at the pin, a trunk of four cells runs to the middle of the core's
registers, and three balanced levels fan out from there, grouped and sized as
in the band trees. The register clock's
branch below the gate copies those levels and trunk cells, so ``clk_reg``
and ``clk_core`` arrive together at the register file's crossings.

Every reset of more than 32 pins (each band's, the core's, the register
domain's and the register reset into the core's settings copies) is rebuilt
as a trunk from its synchronizer and balanced levels of at most eight reset
pins, and the flow's later repairs leave these trees alone.

Register clock gating
~~~~~~~~~~~~~~~~~~~~~

Release 1.2 takes at least 20% out of release 1.1's 115.4 mW on the bench's
``workload`` run, at the typical corner, without a change at the ports. The
sign-off judges the figure as a goal on ``power_mw`` (at most 92.3 mW).

Most of the block's registers hold their value in most cycles: the datapath
outside the lanes' multiply-accumulate pipelines changes about once a sample,
and the settings, status and search state far less often. Such a register
group has its own clock gate, an instance of ``clock_gate``
(``sg13g2_slgcp_1``) named ``u_gate_`` and the group's name, whose enable is
exactly the condition under which the group loads. The gated block in the RTL
has no arm that holds its value, so the enable alone decides every load. A gate
serves one enable and at least 8 register bits. An enable is computed from
registers and ports of the group's own clock domain and is known once the
domain's reset has acted. Where the group has an asynchronous reset, the gate
is also open while that reset is asserted, because a simulator applies a reset
that is asserted from time 0 only at a clock edge. A group without a reset
takes its first load after a restart just as it did with a multiplexer. The
table lists the gates and gated bits of each unit. To make it again after a
change of the RTL, run ``make gating``.

.. include:: gating.inc

These registers stay on their domain's clock without a gate of their own (on
the band's root gate for a band, on the divider's gate for ``clk_reg``):

* The lanes' read addresses, multiplier and accumulator stages and the LMS
  update's stages, which load on every cycle of a pass. A pass fills the
  32-cycle sample period, so a gate would be open nearly always.
* Every register that takes an input port or drives an output port, so that
  the port budgets and the arrival of the port registers' clocks stay as they
  were.
* Every synchronizer, every register that is the source of a crossing, and
  the band settings registers that take the held settings at a sample
  boundary, so that each crossing keeps the scheme of the Crossings table.
* The reset synchronizers and the pulse-catching reset copies, the
  supervisors' soft resets and each band's clock control, on which a reset
  release or a clock stop depends.

The test enable of every register clock gate is ``scan_en``. In mode
``shift`` the tester holds ``scan_en`` at 1 while it shifts, which opens every
gate, so every chain shifts. In the capture cycle ``scan_en`` is 0 and each
gate follows its enable, so a capture also tests the enable logic. The band
root gates and the divider's gate keep ``test_mode`` as their test enable, so
every clock runs in test.

The gates of a band sit behind its root gate. A graceful stop closes the root
gate while the band clock is low, so the leaf gates see a low clock, their
latches follow their enables and their outputs stay low. When the root gate
opens again, the first edge passes a leaf gate only where its enable, computed
from the band's held registers, is 1, which is the load that the register's
multiplexer would have made. An abrupt stop can leave the band clock high.
A leaf gate's latch is then closed and its output can only fall with the
clock, because the output is the clock ANDed with the latched enable, so no
extra edge is made. A band reset reaches every register with a reset without
a clock, and the latch takes the enable computed from the reset values in the
first low phase before the first edge after the restart. The same holds for
the core's gates and for the register clock's gates behind the divider's gate.

Each gate's enable must meet the gate's setup and hold against the clock at
the gate's pin, at both corners and in both modes. The gate is placed at the
middle of the registers that it drives and takes the place of a buffer in the
designed trees. The levels behind it are built first, with at most eight loads
on each cell, and the gate drives them through one buffer beside it, because
the gate's own output is weak. The gate and that buffer count as two levels,
so gated and free registers sit behind the same number of cells. A gate whose registers need
more levels than the free registers of its domain deepens that domain's tree
by as many levels. The skew target of 0.6 ns and the insertion target of
3.0 ns hold for each domain with its gated branches.

The memories' enables assert only in cycles with an access. A lane reads its
history and coefficients on each cycle of a pass and writes the history once a
sample. The capture memories are read and written only during a capture and
its read. A coefficient write that would store the word already held is left
out, as the section on coefficient halves says. On the workload 8 to 10% of a
normal pass's updates leave the word as it is.

Setup uncertainty is 0.25 ns and hold uncertainty 0.05 ns on every clock, and
timing uses 5% on-chip-variation derates at the slow (1.08 V, 125 C) and fast
(1.32 V, -40 C) corners.

Band operation
--------------

Sample timing
~~~~~~~~~~~~~

A received sample r[n] is taken on a band-clock edge where ``bandb_rx_valid``
is 1. Received samples must be at least 32 band cycles apart. The transmitted
sample x[n] passes six registers (input register, subtraction, two gain
stages, rounding with saturation and mute, output register), so
``bandb_tx_valid`` is high at the sixth rising edge after the edge that takes
r[n]. Sample n counts from 0 at the first received sample that the band
accepts after its initialization.

The estimate y[n] is made by filter pass n, which starts when r[n-2] is taken.
A pass reads one tap per lane per cycle for 32 cycles and leaves the estimate
ready about 27 cycles before r[n] arrives. The error e[n-2] of the sample that
started the pass updates every tap during the pass, so each error reaches the
taps in the pass after next.

Notation
~~~~~~~~

All values are two's-complement integers. ``sat_N(v)`` clamps v to
[-2^(N-1), 2^(N-1)-1]. ``>>`` is an arithmetic shift right (rounding toward
minus infinity). A complex value has components written ``.i`` and ``.q``.
Settings (D, mu, adapt, G and the detector's) are applied at a sample boundary
and hold for the whole pass and sample that start there.

Cancel path
~~~~~~~~~~~

For each received sample:

.. code-block:: text

   e.i  = sat_12(r.i - y.i)                 (same for .q)
   M    = 16 + G[3:0]
   E    = G[7:4]
   u.i  = sat_12((((e.i * M) << E) + 2048) >> 12)
   x.i  = muted ? 0 : u.i

G is the band's gain code. The gain is M * 2^E / 4096, which is unity at
G = 128 and spans -48 dB to +47.9 dB in steps of about 1/16 octave. u is the
unmuted output, which the oscillation detector watches. x is what is
transmitted and what enters the transmit history. The software mute, the
front end's request and a core reset force x to 0 just as the detector's mute
does, so the history then takes zeros and checkpoints go on. The core reset's
mute lasts until the band has acknowledged the first settings transfer after
the reset.

Filter
~~~~~~

Pass n uses the coefficient set W(n), 64 complex taps of 16 bits each, and the
bulk delay D (4 to 192):

.. code-block:: text

   acc  = sum over k = 0..63 of W(n)[k] * x[n-D-k]     (full precision)
   y.i  = sat_14((acc.i + 2^13) >> 14)                  (same for .q)

where the complex product is (w.i*x.i - w.q*x.q, w.i*x.q + w.q*x.i) and
x[j] = 0 for j < 0. Lane j (0 or 1) serves taps 32j to 32j+31 and keeps its own
copy of the transmit history, in which x[n] is written at address n mod 256.
The first two samples after initialization have y = 0.

Sign-error LMS update
~~~~~~~~~~~~~~~~~~~~~

Pass n (n >= 2) updates every tap with the error e[n-2]:

.. code-block:: text

   s.i  = (e[n-2].i >= 0) ? +1 : -1         (same for .q)
   rnd  = (mu > 0) ? 2^(mu-1) : 0
   h    = x[n-2-D-k]
   g.i  = s.i*h.i + s.q*h.q
   g.q  = s.q*h.i - s.i*h.q
   d.i  = adapt ? ((g.i + rnd) >> mu) : 0   (same for .q)
   U[k] = sat_16(W(n)[k] + d)

The update is rounded to nearest. A plain shift would add half an LSB
toward minus infinity to every tap on every update, and at small step sizes
that bias outweighs the sign-error gradient, so the taps drift instead of
converging.

The update of tap k needs the history word that the pass reads for tap k+2, so
the lane keeps its last two reads. For its last two taps (local 30 and 31) the
lane uses two carry registers instead, which hold the word that it read for its
oldest tap (local 31) in each of the two previous passes. The carry registers
are cleared at initialization. The reference model keeps the same registers,
so a change of D is modelled exactly.

Coefficient halves, checkpoint and restore
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane's coefficient memory holds two halves of 32 words, H[0] at addresses
0 to 31 and H[1] at 32 to 63, and the band keeps one base bit b, the live half.
Each pass is one of three kinds:

.. list-table::
   :header-rows: 1

   * - Pass
     - Read (W(n))
     - Write (U)
     - Base after
   * - normal
     - H[b]
     - H[b]
     - b
   * - checkpoint
     - H[b]
     - H[not b]
     - not b
   * - restore
     - H[not b]
     - H[b]
     - b

After a checkpoint the half that was read keeps the set as it was and is the
last-good set. A restore reads the last-good set, so the filter already uses
it for that pass, and writes it with the pass's update into the live half.
Every pass updates every tap. A normal pass writes a tap's word only where the
update changes it, because the half that it writes is the half that it read
and already holds the word. A checkpoint or restore pass writes every word.
A request for a checkpoint or a
restore is taken by the next pass that starts; a restore wins over a
checkpoint when both are pending.

Oscillation detector
~~~~~~~~~~~~~~~~~~~~

For each sample the detector updates a transmit power average from the
unmuted output:

.. code-block:: text

   p = u.i^2 + u.q^2
   P = P + ((p - P) >> 4)              (P is 0 at initialization)

When the detector is enabled, the band is not already muted by it, and P
exceeds the oscillation threshold (strictly greater), the detector trips: it mutes the band,
requests a restore pass, and requests a graceful stop when ``stop_on_osc`` is
set. The detector's mute holds until an unmute command or a reset. An unmute
leaves P as it is, so the detector trips again at once if P is still above
the threshold. P is updated while the detector is disabled too. A trip on
sample n blocks the checkpoint request of that sample, and a restore drops a
checkpoint that is pending with it. A stop requested by the detector takes
effect only after the restore pass has run, so a warm start resumes from the
restored set. C values of 1 to 3 act as 4. Every
2^C samples (C from 4 to 15, 0 disables it), a checkpoint is requested if the
band is not muted by the detector.

Timing of events
~~~~~~~~~~~~~~~~

Everything that changes how a band computes takes effect at a sample
boundary, defined by the received sample at which it is first seen:

* New settings, an unmute command and a mute request that arrive before r[n]
  is taken apply to sample n and to pass n+2, which starts at r[n]. The
  bit-exact runs hold them constant. A setting written over the register port
  is in use by the second sample that the band takes 10 or more core cycles
  after the write's response. The first such sample can still run on the old
  values, because a transfer that leaves as late as the eighth core edge
  after the response can still carry them, and the supervisor sends the new
  values only once that transfer is acknowledged.
* The detector's power average and trip use u[n]. A trip on sample n mutes
  from x[n+1] on.
* A checkpoint request is raised at sample n when (n+1) is a multiple of 2^C
  and the band is not muted by the detector. A restore request is raised by a
  trip on sample n. Either is taken by pass n+3, which starts at r[n+1].

Capture
~~~~~~~

When the core arms a capture, the band starts at the next received sample,
n0. For c = 0 to 383 it writes x[n0+c] into word c, and for c = 256 to 383 it
also writes r[n0+c] into word 128+c. A word holds
``{sext16(i), sext16(q)}``. After the last write the band reports the capture
done. Every lag of the correlator then sums 128 products of each capture.

Correlator and gain loop
------------------------

The correlator measures each band's bulk delay and isolation by correlating
the received samples of a capture with its transmitted samples. At a margin
of more than a few dB the leakage lies below the noise of one 128-sample
correlation, so the correlator sums each lag's complex correlation coherently
over 2^A captures. There is room for such sums at 16 lags, not at all 256
(about 1,300 flops for the sums of 16 lags), so the correlator works on a
window of 16 consecutive lags at a time. A search sweeps the window over
every lag, and once it has found the delay, tracking keeps one window centred
on it. The 256 lags of the requirements are the lags 0 to 255 that a capture
holds. Lags 0 to 3 are never searched, because x[n] is made from r[n] itself
and the nearest lags carry the signal's own correlation, and the bulk delay D
is at least 4, so the block measures leakage delays of 4 samples or more.

Window sums
~~~~~~~~~~~

With x_c[j] the transmitted word j of capture c and r_c[i] its received word
384+i, a window whose first lag is l0 sums, over the N = 2^A captures of one
average:

.. code-block:: text

   C(l)   = sum over c, and over i = 0..127, of r_c[i] * conj(x_c[256+i-l]),  l = l0..l0+15
   E      = sum over c, and over i = 0..127, of |x_c[256+i-m]|^2,  m = l0 + 8
   mag(l) = max(|C.i|, |C.q|) + (min(|C.i|, |C.q|) >> 1)

Every term is exact, with no rounding or saturation. At N = 128 a component of
C needs 39 bits, E 38 bits, mag 39 bits, S 47 bits and F 43 bits, and the
products of the tests below 45 and 51 bits. Only the 12 low bits of each
16-bit half of a capture word are read. The energy E is taken at the
window's centre lag m rather than at each lag, so that a window keeps one
energy sum. For a steady transmit signal the two differ by the energy of at
most 8 of the 128 samples at either end, which carries no bias.

L(v) is a logarithm in steps of 1/16 octave: for v > 0 with leading one at bit
p, L(v) = 16p + f, where f is the four bits below the leading one (zeros
filled in below bit 0); L(0) = 0. K is the noise-floor factor, and at K = 0
every window with mag(P) > 0 is valid. The lowest lag F_l is a setting of 4 to
240 (values below 4 act as 4 and above 240 as 240).

Search
~~~~~~

A search sweeps 16 windows with first lags l0 = 4 + 16w (w = 0 to 15), each
summed over N_s = 2^A_s captures. Lags 256 to 259 of the last window are
neither read nor computed, and lags below F_l are computed but take no part.
After the last window:

.. code-block:: text

   P      = the l in F_l..255 with the largest mag(l), the smallest l on a tie
   S      = sum over l = F_l..255 of mag(l)
   valid  = (mag(P) > 0) and ((mag(P) * 64) >= (S * K))
   iso    = clamp(L(E_P) - L(mag(P)), 0, 1023)

E_P is the energy sum of the window that holds P. A valid search sets the
band's estimates and starts tracking. An invalid search holds the estimates
and the gain and starts the next sweep. A_s and F_l are taken at the start of
each sweep, and K when the last window's last capture has been added.

Tracking
~~~~~~~~

A tracking band sums one window with l0 = clamp(D_e - 8, F_l, 240), where D_e
is its delay estimate, over N_t = 2^A_t captures, and then:

.. code-block:: text

   P      = the l in l0..l0+15 with the largest mag(l), the smallest l on a tie
   F      = sum over l = l0..l0+15 with |l - P| > G_t of mag(l)
   valid  = (mag(P) > 0) and ((mag(P) * 4) >= (F * K))
            and ((G_t = 0) or (|P - D_e| <= 1))
   iso    = clamp(L(E) - L(mag(P)), 0, 1023)

G_t is the band's tracking guard, from 0 to 7. The test leaves the lags
within G_t of the peak out of F, and at G_t = 0 F is the sum of every lag but
P, as in release 1.2. The guard is meant for a band-limited carrier, whose
peak spreads over its neighbours (see below). A white signal keeps G_t = 0.
The search does not use the guard, and its S takes every lag from F_l on.

A band with G_t other than 0 also applies the one-lag rule of release 1.5.
Its window is valid only when P lies within one lag of D_e, the delay
estimate that the band published last. The difference P - D_e is taken as a
plain integer, with no wrap between lag 255 and lag 0. The rule is there
because a band-limited carrier lets a window pass by chance far more often
than a white signal does (see the carrier figures below), and such a window
used to move the estimate anywhere in the window and could confirm a false
isolation. A band with G_t = 0 carries a white signal, whose chance windows
are rare, and keeps release 1.4's test, so its results and the runs that
check them stay as they were. The search does not use the rule. ``ID``
reads 0x4146_4302 from release 1.5 (0x4146_4301 in release 1.4), which tells
software whether the rule is present.

A valid window sets the estimates, so the next window is centred on the new
delay. After four invalid windows in a row the band returns to search, at
the first window of a new sweep. Under the one-lag rule the estimate moves by
at most one lag a window. A band then follows a delay that drifts by one lag
per valid window, while a step of two lags or more makes its windows invalid
and returns it to search. A_t and F_l are taken at the start of each
window, and K and G_t when its last capture has been added.

For white noise the tracking test sets the threshold at 15K/4 = 3.75 K times
the mean magnitude of a noise lag. The search test counts the peak in S, so
its threshold is 251K/(64 - K) times that mean, 3.98 at K = 1 and 4.2 at
K = 2. One K therefore serves both.

Estimates and the gain loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~

When a window or a search is valid, the band's delay estimate becomes P and
its isolation estimate iso. When it is not, both estimates and the gain are
held. An estimate is confirmed when the window before it, of the same band,
was also valid at the same P, with no window abandoned between. A search and
the first tracking window after it form such a pair. In automatic mode, after
each confirmed estimate of a band the gain loop moves its gain code G toward

.. code-block:: text

   T = clamp(128 + iso - margin, gain_min, gain_max)

by at most ``gain_step``. Confirmation keeps a chance peak from moving the
gain: a false estimate pushes G the same way each time, since its iso follows
G (about 24 codes above the gain at N = 1), and two in a row at one lag are
rare enough to leave the gain in place.

At G = 128 + iso the loop gain is 1, so the margin (in 1/16 octave, 27
for about 10 dB, 53 for 20 dB) keeps the band that far below oscillation. In
manual mode G is the programmed code. G always lies within ``gain_min`` and
``gain_max``, which clamp it as soon as they are written, and when
``gain_min`` exceeds ``gain_max``, ``gain_min`` wins. After a core reset each
gain code restarts from the manual code, clamped to the limits, in either
mode, and is sent to its band again. The first transfer after the reset
leaves while the code still holds ``gain_min``. The band stays muted until it
has acknowledged that transfer, and the next one, with the manual code, leaves
a core edge ahead of the mute's release, so the band's first unmuted sample
runs at the manual code. A band whose own port reset ends within three core
cycles of ``core_rst_n`` rising, or whose soft reset ends within two core
cycles after it, can run its first sample at ``gain_min`` (see Crossings). A
switch to automatic mode keeps the code in use, so that the manual code is
where the loop starts. A write that sets automatic mode and a new manual code
together also keeps the code in use, and the new manual code applies only in
manual mode or after a core reset. To acquire a band, you
program a manual code whose margin the search can see at its A_s (see the
table below), and then set automatic mode.
The new code is on ``fe_gain`` three core cycles after the estimate, and the
band applies it at a sample boundary once its settings transfer has crossed.

The loop holds the gain when the detector trips. The detector's mute and
restore protect the band, and the trip may come from the filter rather than
from the gain, so you decide on the gain from ``BAND_STATUS`` and the trip
flag.

Margin held by each averaging setting
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the leakage h and the gain G, the transmitted signal is G times the
wanted one once the filter cancels the leakage. At the true delay C then holds
h times the transmitted energy, and every lag holds the wanted signal's chance
correlation with the transmitted one as noise. The peak stands
``sqrt(128 N) * |G h|`` noise deviations above zero, and ``|G h|`` is 10^(-M/20) at a
margin of M dB. Each doubling of N so adds 3 dB to the margin that the
correlator sees.

The table gives, for K = 1 and K = 2, the largest margin at which at least 99%
of estimates are valid and at the true delay, for a white wanted signal. It is
generated by ``model/margin_table.py`` (0.5 dB steps, seed 1, 200 trials a
point, so a figure is good to about 1 dB, and 1,000 trials at A = 5), which
models 12-bit signals, the magnitude approximation and both tests. The search
column is the margin at which the loop acquires a band from a search, and the
track column the margin that it then holds. You keep the programmed margin
within the track column of the A_t in use.

.. list-table::
   :header-rows: 1

   * - A
     - Captures
     - Search, K = 1 (dB)
     - Track, K = 1 (dB)
     - Search, K = 2 (dB)
     - Track, K = 2 (dB)
   * - 0
     - 1
     - 6.0
     - 5.0
     - 1.5
     - 1.5
   * - 1
     - 2
     - 9.5
     - 9.0
     - 4.5
     - 4.5
   * - 2
     - 4
     - 12.5
     - 12.0
     - 7.5
     - 7.5
   * - 3
     - 8
     - 15.5
     - 15.5
     - 10.5
     - 10.5
   * - 4
     - 16
     - 18.0
     - 18.0
     - 13.5
     - 13.5
   * - 5
     - 32
     - 21.5
     - 21.5
     - 16.5
     - 16.5
   * - 6
     - 64
     - 24.5
     - 24.5
     - 19.5
     - 19.5
   * - 7
     - 128
     - 28.0
     - 27.0
     - 22.5
     - 22.5

With no leakage, 0.10% of searches and 0.34% of tracking windows pass the
test by chance at K = 1, and none of 20,000 of either at K = 2
(``model/margin_table.py --false --trials 20000``). The reset values
(A_s = A_t = 2, K = 1) hold the reset margin of 27 codes (10 dB). A 20 dB
margin needs A_t = 5 at K = 1, and acquiring a band at 20 dB from a search
needs A_s = 5 as well. From a smaller margin, such as 12 dB with A_s = 2, the
search finds the delay quickly and tracking then holds the band as the gain
loop walks down to the programmed margin.

A carrier narrower than the sample rate correlates with itself beyond lag 4.
At lag l its own correlation adds a term of ``rho(l) / |G h|`` times the peak,
where rho is the carrier's normalized autocorrelation, and averaging does not
remove it, because it is as coherent as the leakage. Set the lowest lag F_l
past the lags where ``|rho|`` exceeds about a third of 10^(-M/20) (0.03 at
20 dB), and program D and the leakage path so that the delay lies above F_l.
The table holds only where that is so.

Such a carrier also spreads the leakage's own peak, and lag D + k reads about
``|rho(k)|`` times the peak. A tracking window centred on the delay then holds
R_G = sum over k = -8..7 with ``|k| > G_t`` of ``|rho(k)|`` times the peak in F,
with no noise in it, and the tracking test passes only while R_G K <= 4.
Without a guard a carrier whose correlation spans the window passes only at
K = 0, at which every window is valid and a tracking band no longer returns
to search by itself. K is shared by both bands and G_t is set per band, so
the guard serves a carrier on one band while the other keeps its white-signal
setting.

The carrier of review case A1 is white noise through a low-pass filter of
65 taps (a sinc at 0.54 MHz of 3.84 Msps under a Hann window, normalized to
unit energy). Its rho(k) for k = 1 to 8 is 0.884, 0.584, 0.222, -0.068,
-0.201, -0.175, -0.057 and 0.061, its F_l is 18, and its R_G is 4.44 at
G_t = 0, 2.68 at 1, 1.51 at 2 and 1.07 at 3.

A carrier also correlates the noise of neighbouring lags, and its peak stands
fewer deviations above the noise than a white signal's at the same margin, by
10 log10(sum over k of rho(k)^2) dB (5.5 dB for A1). You read the white
table above with that much added to the margin, and the carrier's peak moves
to a neighbouring lag in a share of windows. The following table gives the
tracking test on the A1 carrier at a 20 dB margin and K = 1 for guards 0 to
4, as the share of windows valid at the delay, valid within one lag of it,
and valid with no leakage at all. It is generated by ``make carrier-table``
(release 1.3's model, 200 trials a point, seed 1, so a share is good to
about 3%, and 200 of 200 bounds the miss rate at about 1.5%).

.. include:: carrier_table.inc

For A1 at 20 dB you set G_t to 2, keep K at 1 and take A_t = 7, at which
200 of 200 windows were valid within one lag of the delay. A_t = 6 holds 96%
of them and A_t = 5 only 80%. A guard of 1 leaves too much of the peak in F,
and at A_t = 7 a larger guard holds the delay no better and passes more
noise. For another carrier, take the smallest G_t at which R_G is below 2,
and check it with the model.

With no leakage 15 to 20% of the windows still pass the test at G_t = 2
(the last column of the table above, which counts a window valid at any
lag), against 0.34% of a white signal's without a guard. An estimate
confirmed from two such windows carries an iso far above the true
isolation, which raises the gain by ``gain_step``. Release 1.4 published the
peak of every such window. After the first window without leakage, two
chance windows in a row at one lag confirmed an estimate once in 265 to 536
windows, and the band took 6.1 to 6.2 windows on average (38 at most) to
return to search. Under the one-lag rule a chance window counts only when its
peak falls within one lag of D_e. Later windows then confirm an estimate at
most once in 1,600 windows, and the band returns to search after 4.3 windows
on average and 13 at most.

The rule leaves one case open. The first window after the leakage has gone
follows a valid window at D_e, and a chance peak at D_e in it is confirmed as
in release 1.4, in about 1% of removals (21 or 22 of 2,000). Keep
``gain_step`` small on such a band, and rely on the detector against a sudden
loss of isolation.

The table gives these figures for A1 at 20 dB, K = 1 and G_t = 2, from
release 1.4's model and release 1.5's. It is generated by ``make
lag-rule-table`` at commit ``686b9ac``, which runs both models' tracking and search on windows of
the A1 carrier at a delay of 40 with F_l = 18, for 2,000 removals of the
leakage and 200 trials of each other case, with seed 1. A search after a
return to search takes A_s = 7 at the same margin. The gain is held
throughout, because the figures count estimates rather than the gain loop's
answer to them.

.. include:: lag_rule_table.inc

With the leakage held at the delay, the rule also rejects a window whose peak
lies two lags from an estimate that has moved one lag off. The share of
windows valid within one lag of the delay therefore falls slightly, from
0.817 to 0.789 at A_t = 5, where 5 of 200 trials returned to search within
16 windows, from 0.976 to 0.969 at A_t = 6 and from 1.000 to 0.999 at
A_t = 7. A_t = 7 remains the setting for A1 at 20 dB.

A step of the delay by one lag is followed after 1.0 to 1.5 windows on
average, as in release 1.4 (one trial of 200 at A_t = 5 returned to search
instead). A step of two lags, which release 1.4 followed in about one window,
now returns the band to search after four windows in most trials (132, 149
and 191 of 200 at A_t = 5, 6 and 7), and the rest follow it through a window
whose peak falls on the lag between. A step of 16 lags leaves the window.
Release 1.4 walked to the new delay on chance windows in 11 to 31 of 200
trials and otherwise returned to search after 5.4 to 5.7 windows on average,
and release 1.5 returns after 4.3 or 4.4 windows (12 at most). In every
trial that returned, the first sweep acquired the new delay. A band whose
delay moves by two lags or more between valid windows must therefore be
acquired again, as the next paragraph describes.

A search of A1 at 20 dB needs A_s = 7 (16 windows of 128 captures, about 250
ms with one band served). To acquire the band, and to acquire it again after
it has returned to search (``CORR_STATUS`` [0] falls), you program a manual
code about 7 dB below unity loop gain, search at A_s = 2, and then set
automatic mode, so that the gain loop walks down to the programmed margin.
An estimate one lag off the delay reads iso up to 3 codes (1.1 dB) high,
because ``|rho(1)|`` is 0.88, which raises the gain by as much. Add 3 codes
to the margin that you program for such a carrier. The bounds of the next
paragraph leave out the noise of the estimate itself, which for A1 at A_t = 6
moves iso by several codes from window to window, and the gain follows it
within ``gain_step`` of each confirmed estimate.

The isolation estimate carries these errors without noise: L truncates and
the gain code's mantissa is linear, which puts the gain at 128 + iso between
0.5 dB below and 1.4 dB above unity loop gain, and mag reads up to 0.97 dB
above ``|C|``, which lowers iso and so errs on the safe side. A programmed margin
of 8 codes (3 dB) thus holds between 1.8 and 4.8 dB, and one of 53 codes
between 18.6 and 21.8 dB (``model/selftest.py``). Below 16 codes (6 dB) the
band relies on the canceller and the detector. iso measures the strongest
leakage tap, so a leakage spread over several taps can leave up to
20 log10(taps) dB less margin than programmed (12 dB for four equal taps).

Scheduling
~~~~~~~~~~

The correlator serves one band for one window at a time. A window, and a
sweep with its first window, starts when the correlator arms the window's
first capture. The correlator adds each done capture into the window sums and
arms the band again until N captures are summed. It then makes the window's
result and turns to the other band if that band can be served, else it goes
on with the same band. After a core reset, and after a spell with no band to
serve, it starts with band 0 if band 0 can be served. A band can be served
while it is running and neither muted (``fe_mute``) nor muted by its detector.
The capture state that the correlator watches is the one in ``BAND_STATUS``
[7:6]. It skips a band whose capture does not show armed within 15 core cycles
of the arm request, and gives up a capture that is not done within 32,768 core
cycles of the request (2.7 times the nominal fill).

A capture is dropped, not added, when the band's gain code changes or the
band is muted between the arm request and the done report. The window then
goes on with the next capture. The band applies a new gain code within two
samples of the change, so a code that changes just before an arm reaches at
most the first two transmitted words, which only lags 254 and 255 use.

A capture takes 384 samples (100 us at 3.84 Msps) to fill and about 2,300
core cycles (19 us) to process, so one window takes about N times 120 us.
With one band served, a search estimate takes 16 windows (about 7.7 ms at
A_s = 2 and 61 ms at A_s = 5) and a tracking estimate one window (0.5 ms at
A_t = 2 and 3.8 ms at A_t = 5). With both bands served, each of a band's
windows also waits for one window of the other band, so a band's estimate
takes its own windows plus as many of the other band's. At A_t = 7 on band 1,
for example, a search of band 0 at A_s = 0 takes 16 times 15.5 ms.

Scheduling is enabled by the run bit. Setting the hold bit, or clearing the
run bit, lets the capture in progress (from its arm request on) be processed
and added, and then arms no more. The sums wait, and the last capture stays
readable. ``STATUS`` shows when the correlator is held and which band's
capture it added last. When scheduling resumes, the correlator goes on with
the same band's window. Clearing and setting the hold bit again therefore
adds exactly one capture, since the register write takes longer than the
correlator takes to arm.

What ends a sum
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Event
     - Window in progress
     - Band's search or tracking
     - Estimates and gain
   * - The band stops (command, detector or clock loss), restarts, has a port
       reset, or is muted while none of its captures is in flight
     - abandoned if it is this band's; the correlator turns to the other band
     - a search starts its sweep again, even while the other band is served;
       tracking keeps D_e and its count of invalid windows; the band's next
       result is not confirmed
     - held
   * - A capture of the window is armed again (also by ``BAND_CMD``), ended
       or reset while it is processed, is not armed within 15 core cycles or
       not done within 32,768
     - abandoned
     - as above
     - held
   * - The band's gain code changes, or a mute starts, while one of its
       captures is in flight (from the arm request to the done report)
     - the capture is dropped; the window goes on
     - kept
     - held
   * - Core reset
     - cleared
     - every band returns to the first window of a search
     - cleared; the gain restarts from the manual code
   * - Write of A_s, A_t or F_l
     - completes with the values it started with
     - A_s and F_l apply from the next sweep, A_t and F_l from the next
       tracking window
     - unchanged
   * - Write of the margin, gain limits, manual code or mode
     - continues
     - kept
     - limits clamp at once; the next confirmed estimate uses the new values
   * - Write of K or G_t
     - continues
     - kept
     - K and G_t are read when the last capture of a tracking window, or of a
       search's last window, has been added
   * - Hold bit set or run bit cleared
     - the capture in progress is added; then it waits
     - kept
     - held

A window whose last capture has been added is finished. Its result is
published 72 to 110 core cycles later (89 to 127 for a tracking window with
G_t above 0), whatever its band does meanwhile, and an event of the table in
that time acts from the result on, so that the band's next result is not
confirmed.

An abandoned window leaves no partial sum: the sums are cleared before the
window's first capture is added. A search starts again after an abandoned
window, so that one sweep never mixes windows from before and after a stop.
Tracking keeps the delay estimate, because the delay belongs to the antennas
and not to the band, and four invalid windows return it to search if the
delay has moved. A change of the gain between captures does not upset the
sum, since C and E both scale with the square of the gain. The windows of one
sweep are compared by their sums, so a transmit level that changes during a
sweep favours the louder windows. The confirmation step guards against the
false peak that this can cause.

A capture that the band began before a core reset may be the first one that
the correlator processes after it. Its contents are valid samples.

Capture reads
~~~~~~~~~~~~~

The capture's read port runs on ``clk_core``. Its read takes 6.6 ns at the
slow corner, so the core holds a capture address for two core cycles and loads
the read register on the second edge. The multicycle path in the constraints
rests on the assertion in the correlator, which issues the reads, that the
address holds.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Port A
     - Port B
   * - History
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 2 per band
     - filter reads
     - transmit writes and clearing
   * - Coefficients
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 2 per band
     - coefficient reads
     - write-back and clearing
   * - Capture
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 1 per band
     - band writes (band clock)
     - reads by correlator and register port (core clock)

Every read port feeds a register with no logic in between, and read data is
used two cycles after its address. In the history a read is 4 to 255 samples
older than the write, so the two never meet on one address. In the
coefficients the write-back trails the read by fewer than 32 taps. The band
writes a capture only while armed and the core reads it only when done.

Reset, stop and restart
-----------------------

Each domain has its own asynchronous reset port: ``core_rst_n``,
``reg_rst_n``, ``band0_rst_n`` and ``band1_rst_n``. Each asserts its domain's
reset at once and is released through a two-flop synchronizer on that
domain's clock. Datapath registers take no reset. In test mode each
synchronizer is bypassed by its port.

A register that another domain reads, or that drives a memory's write port,
must not change between two edges of its clock when a reset asserts, because
the register or memory that takes it samples it at a time unrelated to the
reset. Such registers take a copy of the reset caught by
``reset_catch``, which asserts on the second or third edge of their clock
after the reset and is released up to two edges after the domain's own
reset:

* In the core, the copy on ``clk_core`` resets the correlator, the gain loop's
  codes and state, each supervisor's capture state and settings send, and the
  copy of the front-end mute that the correlator and ``STATUS`` read. It
  asserts on the edge on which ``STATUS`` [2] rises, so a read of core status
  returns either the value from before the reset or SLVERR. Only the
  registers reset by ``u_core_reset`` take ``core_rst_n`` at once: the mute
  requests to the bands and the flags that hold them after the reset,
  ``fe_mute``, the front-end request's synchronizer and
  the flag that makes ``fe_gain0`` and ``fe_gain1`` load ``gain_min`` from the
  first core edge.
* In each band, the copy on the gated band clock resets the write enables of
  the history, coefficient and capture memories. The reset reaches a
  coefficient write-back only through single registers whose drop cancels the
  write, and the write's address and data come from registers without reset,
  so a write-back in flight when a soft or port reset asserts lands whole or
  not at all. The history's write enable resets to 1, the value that the
  history clear gives it.

Band initialization
~~~~~~~~~~~~~~~~~~~

When its reset ends, a band clears its transmit history (256 words per lane,
one per cycle) and its carry registers. On a cold start it also clears all 64
coefficient words of each lane and sets the base bit to 0. On a warm start it
keeps the coefficients and takes the base bit from the core. Received samples
are ignored during the 256 clearing cycles, so the first valid transmit sample
follows within 10 samples of the reset's release (64 are allowed).

A graceful stop and a restart command give a warm start. A port reset, a clock
loss and the first start after power-up give a cold start. The supervisor
holds the start type and the base bit as levels that are stable throughout the
band's reset.

Stopping
~~~~~~~~

A band stops gracefully, at a sample boundary through its root clock gate, on
a stop command or on its detector. It stops once its last transmit sample has
left, no memory access is pending and no request from the core is in its
synchronizers, and then reports the stop. The supervisor then ends every
pending transfer and capture of that band, and the correlator moves on to the
other band. A stopped band stays stopped until a restart command or a port
reset.

The stop waits for the detector's check of the current sample. When a
restore is pending, the band takes one more sample so that its pass runs the
restore, and then stops. A capture in progress, a pending checkpoint and a
settings transfer not yet applied are dropped at the stop, and the supervisor
ends them when it sees the stop report, so an armed capture then reads empty.
A done capture stays readable until the band restarts, has a port reset or
loses its clock, or the core is reset. The root gate closes about 50 cycles
after the last sample. A stop command during initialization takes effect when
initialization ends. Note that a request reaching the band in the last two or
three cycles before the gate closes is never seen by it, because the band
reads requests only after their synchronizers; the stop report then ends it
in the core.

A band stops abruptly when its converter clock stops. The supervisor sees the
band's heartbeat, a toggle on the ungated twin branch, stand still for 32 core
cycles. It then asserts the band's soft reset, mutes the band and ends any
pending transfer or capture. When the heartbeat has run again for 64 core
cycles it releases the soft reset, unless the band was stopped before the clock
was lost, in which case the band stays in soft reset until a restart command
or a port reset. The clock-loss detector, the soft reset, the stopped flag,
the start type and the saved base bit are reset by the band's port reset alone,
never by ``core_rst_n``, so a clock loss is handled during a core reset too.

Each band's port reset also enters the core through a synchronizer that
catches a short pulse and changes its output only on ``clk_core`` edges. While
it is asserted the supervisor suspends loss detection, holds the core end of
every crossing of that band in reset, and clears any soft reset. The band's
heartbeat register is reset by the port reset alone, so it runs during a soft
reset. It toggles every fourth cycle of the twin branch. The supervisor
declares the band lost after 32 core cycles without a heartbeat change, and
takes the clock as running again after 64 core cycles with a change in every
window of 8.

The supervisor passes a stop command on only while the band is initializing or
running, and a capture arm only while it is running and not armed. A restart
command gives a soft reset of 15 core cycles. The start after it is warm if
the band has reached running since its last cold start, so a restart during a
cold initialization stays cold. A band stopped by a command given during its
initialization has reached running, so its next restart is warm. After a cold
initialization that start finds the coefficients cleared, as a cold start
would. A clock loss of a band that had stopped cleanly keeps its coefficients,
so the restart command that ends it gives a warm start. The supervisor counts
a band as stopped cleanly from the core cycle after its stop report arrives.
When it declares a clock loss in the very cycle in which the report arrives,
the band still stays stopped once its clock returns, but the restart command
gives a cold start, also after further clock losses. In that cycle the
supervisor cannot tell whether the clock stopped before or after the drain
ended, and the coefficients of a band whose clock was lost while it drained
are not known to be complete.

The band samples ``start_cold`` and ``start_base`` in its first cycle after
the reset's release. It reports a new base bit only after the pass that flips
it has written its last tap. A settings transfer is acknowledged when it is
applied at a sample boundary. Until the first transfer after a reset the band
runs on the register defaults with the detector off. A cold start clears the
coefficients during cycles 128 to 191 of the history clear. The transmit
data register is reset, unlike other datapath registers, so that the pins
read 0 during reset. In test mode the band ignores the soft reset, so that
scan shifting in the core never resets a band.

A graceful stop lets the last sample's pass write all its taps, so a reference
model that has taken every sample the band sent holds the band's halves and
base bit, and the testbench compares a warm start with it for the rest of the
run. A cold start clears whatever an abrupt stop left. A restart command while
the band runs or is stopping is different: its soft reset cuts the pass in flight.
Each write-back lands whole or not at all, but which of the 32 write-backs of
each lane have landed depends on the band cycle at which the reset arrives, so
no reference can know the live half.
The testbench therefore gives that command only with adaptation off, where a
write-back leaves its tap unchanged. The sample at which a new gain code, the
core's mute or the register defaults reach a band is known only to within a
synchronizer's delay, so those samples are checked against each possible
gain or a mute, or not at all. At its end every run prints, for each band, how
many samples it compared with the reference, with the loop gain alone,
against several outcomes and not at all.

What each reset does
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset alone
     - In reset
     - Survives
     - Ports during it
     - First cycle after it
   * - ``core_rst_n``
     - correlator, gain loop, mute control, capture read path, core status
     - both bands, their supervisors' loss detectors and crossing ends, the
       register file
     - ``fe_mute`` = 11, ``fe_gainb`` at band b's ``gain_min`` from the first
       core edge of the reset; register accesses to core status and captures
       end with SLVERR
     - gain codes restart from the programmed manual codes, clamped to the
       limits, in either mode, and reach ``fe_gainb`` on the fifth or sixth
       core edge after ``core_rst_n`` rises; settings written during the reset
       reach the bands after it ends; each band transmits zeros until it has
       acknowledged the first settings transfer after the reset; the correlator starts a search of each
       band; captures restart from empty
   * - ``reg_rst_n``
     - register file, AXI slave, ``clk_reg`` (stopped)
     - the core, both bands and the settings in use
     - the register port accepts nothing (``*ready`` and ``*valid`` low)
     - registers read their defaults, and an access in that register cycle
       completes normally; the core loads the defaults on the fourth or fifth
       core edge after ``reg_rst_n`` rises, before the register domain leaves
       reset on the sixth or seventh
   * - ``bandb_rst_n``
     - band b, the core end of its crossings, its capture state
     - the other band, the core, the register file
     - ``bandb_tx_valid`` = 0 at once; band b commands and capture reads end
       with SLVERR; ``fe_mute[b]`` = 1 from the fourth or fifth core edge
       after ``bandb_rst_n`` falls
     - band b clears its memories (cold start), then accepts samples; settings
       are sent again

No port accepts a transfer while the logic behind it is in reset.

Crossings
~~~~~~~~~

Every crossing to or from a band ends on the core side on ``clk_core``, in
that band's supervisor. The core end of each handshake is reset by that band's
synchronized port reset and by its soft reset, not by ``core_rst_n``, so both
ends restart together. After a core reset alone the supervisor sends only when
its request equals the synchronized acknowledge, and holds the band's mute
request until the acknowledge of the first transfer after the reset has come
back. The mute's release and that transfer would otherwise leave on one core
edge through two synchronizers that may take them on different band edges, and
the band could send one unmuted sample with the settings from before the
reset. A band held in its port reset or its soft reset ends the hold, because
that reset restarts its end of the crossing, and it applies the first transfer
after that reset at its first sample.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Scheme
   * - settings and gain code
     - core to band
     - held in the core, request and acknowledge toggles through two-flop
       synchronizers, applied at a sample boundary
   * - mute request, stop command, capture arm, unmute
     - core to band
     - two-flop synchronizer, level or toggle
   * - start type, base bit
     - core to band
     - static while the band is in reset
   * - status, heartbeat, capture done, base bit, stopped
     - band to core
     - two-flop synchronizer, level or toggle
   * - capture words
     - band to core
     - through the capture memory, qualified by capture done
   * - resets, ``fe_mute_req``
     - port to each domain
     - reset synchronizer, two-flop synchronizer

The register file reaches the core synchronously. The core copies a setting
only on a write strobe that has passed a three-flop synchronizer, while a
two-flop, pulse-catching copy of ``reg_rst_n`` shows the register domain out
of reset, so an asynchronous register reset never tears a setting that the
core is loading. When the register reset ends, the core loads every setting
again. A write that completed in the last core cycles before a short register
reset can still reach the core's copies before the synchronized reset does,
and is then replaced by the defaults when the reset ends. A ``BAND_CMD`` write
whose response comes within 3 core cycles before a register reset may be
lost, because the reset clears the command on its way into the core.

While a band is in reset or lost, its supervisor holds the core end of every
crossing in reset and drops any status or capture that the band reported
before, so nothing stale is used. It sends every setting again after the reset
ends. No core-side action waits for a band, and the register port never waits
on a band clock.

Floorplan
---------

The die is 2548.80 x 1595.16 um (aspect ratio 1.6, long side east-west) and
the core is 2528.64 x 1572.48 um. The PLL keep-out of 400 x 350 um sits at the
northeast corner, with a 20 um guard on its west and south sides, and nothing
is placed, routed or drawn there on any layer.

Each band has a column of its four 256x32 macros at its own die edge, band 0
west and band 1 east, from north to south: history of lane 1 (R0),
coefficients of lane 1 (MX), coefficients of lane 0 (R0) and history of lane 0
(MX). The pins of each pair face a lane channel of 200 um, whose open end faces
the band's control logic in the middle of the die. Band 1's column ends below
the keep-out's guard. The two 512x32 capture macros sit along the north edge in
the west with their pins down, over the correlator.

The converter ports of each band lie on the south edge beside its column. The
register port and front-end ports lie on the north edge west of the guard,
with ``clk_core`` just west of the guard, so the core clock tree starts in that
corner and runs its trunk to the middle of the core's registers. The test ports lie on the west
edge. Signals use Metal1 to Metal5.

The power grid has Metal1 rails, Metal5 stripes running east-west at most 40
um apart over every macro, and TopMetal1 stripes of 2.2 um at a 75.6 um pitch
running north-south, which carry the block's supply pins. The macros' supply
pins lie on Metal4 next to their pin edge, so the Metal5 stripes over them
reach every one.

Spare cells
~~~~~~~~~~~

The layout carries spare cells, so that a later revision can change logic by
the metal layers alone. They stand in clusters of two mixes. A logic cluster
holds a few gates of every kind. An arithmetic cluster holds the XOR, XNOR
and MUX2 cells that a comparison or a held register needs, which a logic
cluster has only one of each.

.. list-table:: The two cluster mixes
   :header-rows: 1

   * - Kind
     - Cell
     - Logic
     - Arithmetic
   * - inverter
     - ``sg13g2_inv_1``, ``sg13g2_inv_4``
     - 2, 1
     - 2, 0
   * - buffer
     - ``sg13g2_buf_1``, ``sg13g2_buf_4``
     - 1, 1
     - 0, 1
   * - NAND2, NOR2
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2, 2
     - 2, 2
   * - AOI21, OAI21
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1, 1
     - 2, 2
   * - XOR2, XNOR2
     - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 1, 1
     - 4, 4
   * - MUX2
     - ``sg13g2_mux2_1``
     - 1
     - 6
   * - flop with reset
     - ``sg13g2_sdfrbp_1``
     - 2
     - 2
   * - tie cells holding the inputs
     - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 4, 1
     - 8, 1
   * - free tie cells, outputs open
     - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - 1, 1
     - 1, 1
   * - cells, area
     -
     - 23, 326.6 um2
     - 38, 533.3 um2

Every data input is tied low and every ``RESET_B`` high, each by a tie cell
of the cluster's own with at most eight pins, which is the kit's fanout
limit. Every output is open. The flops are the design's scan flops and sit
on their unit's clock, at the root of its tree: the sign-off fails a
register that no clock reaches, so a flop with its clock tied is not
allowed. They are therefore built into the clock trees and stitched into the
scan chains like every other flop, and a revision that uses one finds it
already clocked. A revision takes its constants from the shared tie cells,
which have room for more pins (see Revision field).

The arithmetic mix is sized by a worked case, a one-lag confirmation in the
correlator's tracking test. It compares the band-selected 8-bit peak lag
with the last published estimate and needs 72 cells when it reuses the
band selects of the netlist: 13 XNOR2, 9 XOR2, 7 MUX2, 12 NAND2, 9 NOR2, 8
AOI21, 4 OAI21 and 10 inverters. If such a revision must also keep the
previous window's lag of each band, it adds 16 flops. A spare flop runs on
the ungated clock of its domain, so every bit that must keep its value
between loads needs a MUX2 from its Q back to its D. That makes 23 MUX2, and
the four arithmetic clusters over the tracking decision hold 24, with 32
XOR-type cells and 8 flops. The correlator's six control clusters add 12
flops and 6 MUX2 among its control registers.

Release 1.5 built that compare, the one-lag rule, in 46 cells: 13 MUX2, 12
NAND2, 11 NOR2, 7 inverters, 2 AOI21 and an OAI21. It runs from the top bit
down with the equal prefix and the two one-apart relations, so it takes no
XOR-type cell, and it reuses the bit compares of the netlist's ``confirmed``
logic (run r26).

A cluster is named ``spare_<unit>_<n>`` and each of its cells
``spare_<unit>_<n>_<kind>_<k>`` (for example
``spare_correlator_arith_2_xor2_0``). ``flow/settings.tcl`` holds both mixes
and the table below.

.. list-table:: Spare clusters by unit, what they are spread over, and the
   farthest distance after placement from a cell of the unit and from one of
   its control registers to a cluster's middle (Manhattan)
   :header-rows: 1

   * - Unit
     - Instance path
     - Clock
     - Clusters
     - Spread over
     - Farthest cell (um)
     - Farthest control register (um)
   * - correlator
     - ``u_correlator``
     - ``clk_core``
     - 6 logic, 2 logic, 4 arithmetic
     - its 186 control registers, all its cells, its decision registers
     - 351
     - 125
   * - gain loop
     - ``u_gain_loop``
     - ``clk_core``
     - 3
     - control registers
     - 126
     - 96
   * - band supervisors
     - ``u_supervisor0``, ``u_supervisor1``
     - ``clk_core``
     - 1 and 1 each
     - control registers, mute and capture state registers
     - 230, 207
     - 117, 105
   * - capture read paths
     - ``u_capture0``, ``u_capture1``
     - ``clk_core``
     - 1 each
     - all cells
     - 448, 238
     -
   * - register file
     - ``u_reg_file``
     - ``clk_reg``
     - 3
     - control registers
     - 237
     - 185
   * - revision field
     - ``u_reg_file.g_rev``
     - ``clk_reg``
     - 2
     - its tie cells
     - 33
     -
   * - AXI slave
     - ``u_axi_slave``
     - ``clk_reg``
     - 1
     - control registers
     - 249
     - 167
   * - sequencer, band 0 and 1
     - ``u_bandb.u_seq``
     - ``clk_bandb``
     - 2 each
     - all cells
     - 323, 361
     - 323, 361
   * - oscillation detector, band 0 and 1
     - ``u_bandb.u_detector``
     - ``clk_bandb``
     - 3 each
     - control registers
     - 221, 215
     - 76, 87
   * - cancel path, band 0 and 1
     - ``u_bandb.u_cancel``
     - ``clk_bandb``
     - 3 each
     - all cells
     - 219, 187
     - 219, 187
   * - capture writes, band 0 and 1
     - ``u_bandb.u_capture``
     - ``clk_bandb``
     - 1 each
     - control registers
     - 326, 207
     - 326, 72
   * - lane 0, band 0 and 1
     - ``u_bandb.g_lane[0]``
     - ``clk_bandb``
     - 1 each
     - all cells
     - 742, 726
     - 334, 300
   * - lane 1, band 0 and 1
     - ``u_bandb.g_lane[1]``
     - ``clk_bandb``
     - 1 each
     - all cells
     - 592, 727
     - 335, 328

The clusters follow the logic that a revision is most likely to change, and
within a unit they follow its control registers: the flops with a reset,
which hold its states, outcomes and estimates. The correlator, the gain
loop, the register file and each band's sequencer, detector and cancel path
hold 34 of the 49 clusters. The correlator gets the most, as the largest
unit of the core and the one that release 1.3 changed. Six of its logic
clusters are spread over its control registers and two over all its cells,
which keeps its lag sums and sample registers within 351 um. The four
arithmetic clusters sit over the registers of the tracking decision
(``state``, ``tracking``, ``misses``, ``peak_lag``, ``est_delay``,
``est_seen``, ``last_valid``, ``result_valid`` and ``window_open``), whose
cells lie 42 um on average and at most 164 um from one of them, and at most
94 um from a cluster of either mix. Each supervisor has a second cluster
over its ``band_mute`` and ``cap_state`` registers, so that a change of its
mute logic does not take the cells that the register file and the
correlator need. The sequencers, cancel paths, capture read paths and lanes
spread their clusters over all their cells. The lanes are regular datapaths
that a revision rarely touches and keep one cluster each, which holds the
total under 2% and keeps spare flops of each band clock in every lane.
Because the netlist is flat, a unit is known by the names of its registers
and kept cells, and the distances above are measured from those. The
farthest register of each clock lies 332 um (``clk_core``), 223 um
(``clk_reg``), 690 um (``clk_band0``) and 627 um (``clk_band1``) from a
spare flop of that clock, the band figures in the lane channels.

The 49 clusters (45 logic, 4 arithmetic) hold 1,187 cells and 16,830 um2,
which is 1.88% of the other standard cells at the floorplan and 1.82% after
the clock trees and repair. They are added in the floorplan stage before the
outline is sized, so the starting utilization of 52% counts them. Without
them the same netlist gives a die of 2535.84 x 1587.60 um, so they cost
about 11 um of width and 4 um of height.

After global placement, ``flow/spares.tcl`` finds each unit's cells by their
instance path and picks those its clusters are spread over. A flop counts
as a control register when its ``RESET_B`` is reached from something other
than a tie cell. The script splits the picked cells into as many groups as
the unit has clusters by cutting across the longer side each time, and
starts each cluster at the cell nearest the middle of its group.
Legalization then gives each cluster a compact place, and the spares are
fixed there. Every spare cell and tie net is held against repair,
buffering, tie sharing and removal from the floorplan on. The flops are held
only from the clock tree stage on, because the tree builder moves their
clock pins. The placement log gives the distances above.

Planning a revision
~~~~~~~~~~~~~~~~~~~

``make spares`` writes ``spares.csv`` beside the final layout, which the
hand-off copies, and ``spares_left.csv``, the cells of each cluster by kind
that are placed, used by a revision and left. It fails if a cluster differs
from its mix, a cell is not fixed, a spare flop is off its unit's clock, or
its ``RESET_B`` is on neither a tie nor, once a revision used it, its
domain's reset tree, or if a named domain reset net does not trace back to
its domain's synchronizer.

.. list-table:: Columns of ``spares.csv``
   :header-rows: 1

   * - Column
     - Content
   * - ``instance``, ``master``, ``kind``
     - the cell, its kit cell and its kind in the mix
   * - ``x_um``, ``y_um``, ``orientation``
     - the placed origin and orientation
   * - ``cluster``, ``unit``, ``mix``, ``clock``
     - the cluster number, the unit, the mix and the unit's clock
   * - ``clock_net``, ``reset_net``
     - for a spare flop, the clock tree net on its ``CLK`` and the tie net
       on its ``RESET_B``
   * - ``domain_reset_net``, ``domain_reset_um``
     - the net of the clock's reset tree nearest the cluster's middle, which
       a revision joins for a register with a reset, and the distance to its
       nearest pin
   * - ``used``
     - ``yes`` where a revision joined an input to a net that no tie cell
       drives, or an output to a load

The reset trees that ``domain_reset_net`` names are those of the domains'
synchronizers, ``u_core_catch``, ``u_reg_reset`` and
``u_bandb.u_clkctl.u_band_reset``, each traced from the synchronizer's
output through buffers. The core domain's tree is that of the caught core
reset ``u_core_catch``, which resets most core registers; its output is high
in reset, so the tree starts past the one inverter that follows it
(``clk_core_reset3_inverted``). The flops on ``clk_reg``, and with them the
spare flops of the register file, revision and register port clusters, are
reset by ``u_reg_reset``, which releases ``reg_rst_n`` on ``clk_reg``. Its
tree's nets are named ``clk_core_reset_*``, because the tree builder builds
that tree while it visits ``clk_core``, whose register list also holds the
flops on ``clk_reg``. The tree of ``u_core_reset``, which keeps the
registers that take the core reset at once, and the supervisors' crossing
resets are other trees on ``clk_core``.

A revision is built on the routed database. The rules that built release
1.5 on release 1.4's layout stand in ``eco/revision.mk`` and run at commit
``686b9ac``; a later revision takes them as its pattern. Its gates are
written as a list of spare kinds, pins and nets (``eco/lag_rule.gates`` for
release 1.5), in which each base net that
it joins is named with its driver, so that the plan fails on any other
layout. ``make rev-plan`` maps the gates onto free spares of their kinds to
the least half-perimeter wire and writes the edits and the list of nets that
the revision joins or cuts. The layout step makes the edits on the base
layout read from its DEF, takes the wiring off those nets alone, holds every
other net as fixed special wiring, and routes the changed nets on Metal1 to
Metal4. Their routes are then spliced into the patched layout, so that no
other wire moves. A spare whose pins the router cannot reach past the held
wiring is listed in ``eco/excluded_spares.txt``, and the plan is made again
without it.

A revision with several fixes must be planned as one. Take the cells for all
of them from ``spares.csv`` in one pass, smallest fix first, so that no two
fixes count on the same cell, and time the fixes together. A fix of a few
gates takes the cells of its own unit's cluster and leaves the arithmetic
clusters to a comparison.

To change the reset value of a register, you store it inverted rather than
add a flop. Join its D to the complement of the present D, which an
existing inverting gate before the D often gives at no cost, and move the
register's functional loads from Q to the unused Q_N. The scan data in
``SCD`` of the next flop stays on Q. A flop that resets to 0 then reads as
1 after reset. A register field whose core copy is loaded with its default
on ``reload`` lives in two flops, the shadow register on ``clk_reg`` with a
reset and the copy on ``clk_core`` without one, and both must change: the
shadow by the inversion above and the copy by its reload constant, for
example a NAND2 of the inverted next value and ``~reload``.

A spare flop resets to 0 only, and its ``RESET_B`` is tied high by its
cluster. To use it as a register with a reset, you cut ``RESET_B`` from the
tie net in ``reset_net`` and join it to ``domain_reset_net``, then check the
new load for recovery at the slow corner and removal at the fast corner
like the other control flops. A reset value of 1 takes an inverter before D
and after Q, or the inverted storage above.

Revision field
~~~~~~~~~~~~~~

The revision in the low byte of the identification register comes from eight
tie cells, one a bit (``u_reg_file.g_rev[i].u_rev.g_high.u_tie`` for bit 0,
which is 1, and ``...g_low.u_tie`` for bits 1 to 7, which are 0). Each drives
exactly one input of the register read path. They are held from the floorplan
on, so that no repair shares or removes them, and after global placement each
is placed beside the input it drives and fixed. Two clusters of the register
file sit among them.

.. list-table:: Revision ties
   :header-rows: 1

   * - Bit
     - Value in release 1.4
     - Tie cell at (um)
   * - 0
     - 1
     - 1408.32, 1092.42
   * - 1
     - 0
     - 1418.40, 1084.86
   * - 2
     - 0
     - 1381.92, 1088.64
   * - 3
     - 0
     - 1380.00, 1088.64
   * - 4
     - 0
     - 1379.04, 1020.60
   * - 5
     - 0
     - 1380.48, 1077.30
   * - 6
     - 0
     - 1389.60, 1054.62
   * - 7
     - 0
     - 1378.08, 1043.28

To change bit i in a metal revision, you cut the wire from its tie cell to
the read-path input and join that input to the nearest shared tie cell of
the other value in a spare cluster that drives fewer than eight pins. The
old tie cell then takes one spare input of its own value from a shared tie,
which keeps every cell joined to a net. The sign-off counts a cell whose pins
all change between open and joined as added or removed, so a free tie cell
of the other value, whose output is open, would count as added and the old
tie as removed. The free tie cells therefore stay unused. Places are the
cells' origins in the final layout.

.. list-table:: Revision field moves of release 1.5 (ID 0x02)
   :header-rows: 1

   * - Bit
     - Read-path input
     - Joined to
     - Old tie cell keeps
   * - 0
     - ``_066162_`` A2
     - ``spare_revision_1_tielo_3_net`` (0)
     - ``spare_revision_1_flop_0`` ``RESET_B`` (1)
   * - 1
     - ``_066277_`` A1
     - ``spare_revision_1_tiehi_0_net`` (1)
     - ``spare_revision_1_xor2_0`` A (0)

Sizes and margins
-----------------

The outline follows from the area of the netlist with its scan flops and
spare cells, which the floorplan measures on every run. The standard cells
take 0.916 mm2 and the ten macros 1.071 mm2. At the required 52% starting
utilization the core less the keep-out and guard needs 3.82 mm2, and adding
the keep-out's share of the core at 1.6:1 gives the die above, 4.07 mm2
against the limit of 4.13 mm2. The layout reads 51.9% at the start and 53.6%
after clock trees, repair and routing (run r30).

A 256x32 read takes 5.5 ns from the clock at the slow corner. With the read
register at the macro pins, 5% derates, 0.25 ns of uncertainty and a 0.3 ns
setup, about 1.8 ns of the 8.138 ns period remain for clock skew. A 512x32
read takes 6.6 ns, which would leave about 0.6 ns, so capture reads take two
cycles. The AXI budgets of 7.3 ns in and out leave 8.9 ns of the 16.276 ns
register period to the block's own logic.

Verification
------------

The reference model, ``model/afc_model.py``, follows the arithmetic and event
timing of this document bit for bit, and ``model/gen_cases.py`` writes the
testbench's cases into ``tests/cases/`` from it. Run ``python3
model/selftest.py`` to check the model against direct computations of the
same rules. In the bit-exact runs every setting is held constant and the gain
loop is in manual mode.

The correlator's estimates are checked bit for bit by pacing it with the hold
bit: with hold set, the testbench clears and sets the bit again, waits for
``STATUS`` to show the correlator held, reads the capture that it added, and
computes the window sums and results from the captures it has read. The gain
loop in automatic mode is checked against the isolation of the leakage
channel, within the loop's step, since its input depends on where each
capture starts.

Leakage channel
~~~~~~~~~~~~~~~

The testbench closes each band's loop through a leakage channel, which the
reference model implements in the same way. For a desired signal s, a channel
delay d of at least one sample and one to four complex 16-bit taps h[j], the
received sample is

.. code-block:: text

   acc     = sum over j of h[j] * x[n-d-j]           (full precision)
   rx[n].i = sat_12(s[n].i + ((acc.i + 2^13) >> 14))  (same for .q)

where x is the stream that the band transmits and x[j] = 0 before the band's
first sample. A tap of 4096 thus leaks a quarter of the transmitted signal, an
isolation of about 12 dB. The channel restarts with the band's sample count,
so after a cold start you replay a case from sample 0.
