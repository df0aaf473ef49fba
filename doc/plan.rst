Channelbill-USP plan
====================

Channelbill-USP is one flat block, ``channelbill``, that turns four OFDMA
upstream channels (DOCSIS 4.0, 4K mode, 102.4 Msps, 16-bit I/Q) into
subcarriers, channel estimates, pre-equalization coefficients and timing
offsets. It runs at 1.024 GHz in ASAP7 and holds 24 SRAM macros. The ports,
packets and registers are specified in the interface document; this plan gives
the arithmetic, the pipelines, the memories, the floorplan and the clocking.

Units and data flow
-------------------

Data moves west to east. Samples enter on the west edge, are captured per
channel, transformed in the middle of the die and leave on the east edge. The
pass-through bus crosses from north to south and shares nothing with the rest.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``frontend``
     - fe_clk, clk_dsp
     - asynchronous FIFO, cyclic-prefix removal, receive window, capture
       buffers
   * - ``fft_engine``
     - clk_dsp, clk_est
     - radix-4 transform with block scaling, twiddle tables, readout to clk_est
   * - ``probe_estimator``
     - clk_est
     - probe removal, averaging, pre-equalizer coefficients
   * - ``timing_estimator``
     - clk_est
     - phase slope across subcarriers, CORDIC, timing offset
   * - ``packet_port``
     - clk_ctl
     - packet framing, configuration, twiddle loading, responses
   * - ``passthrough``
     - clk_dsp
     - two register stages for the modulator bus
   * - ``clock_control``
     - clk_dsp, fe_clk
     - dividers, divider alignment, scan clock bypass, reset synchronizers

SRAMs, clock gates and synchronizers stand behind wrappers (``sram_256x256``,
``sram_256x128``, ``clock_gate``, ``bit_sync``, ``reset_sync``,
``async_fifo``). The divided clocks come from clock gates, so no clock mux is
needed.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macros
     - Contents
   * - capture
     - 16 x 256x256
     - two symbol buffers a channel, each two macros; word w (0 to 511) holds
       samples 8w to 8w+7 and lies in macro w[8] at address w[7:0]
   * - working buffers
     - 4 x 256x256
     - two sets of two banks, ping-pong by pass
   * - estimates
     - 2 x 256x256
     - 4,096 entries of 32 bits, eight a word, banks by word parity
   * - twiddles
     - 2 x 256x128
     - quarter-wave table, one copy for W^n and one for W^2n

Capture buffers are written by the front end and read by the engine. A
buffer is either filling or full, so the two never meet on one macro. The
front end fills one buffer of a channel while the engine reads the other. A
buffer is free again once pass 0 has read it.

Arithmetic conventions
----------------------

Samples are complex, with 16-bit two's complement I and Q. ``>>>`` is an
arithmetic right shift (rounding toward minus infinity). ``sat16(v)`` clips v
to -32768..32767. ``headroom(v)`` of a 16-bit value is the number of its leading
bits equal to bit 15, less one (15 for 0 and -1). The headroom of a set of
samples is the least headroom of all their I and Q values, capped at 3.

Front end
---------

Each channel loads its configuration (enable, prefix length CP, roll-off Nrp)
at each ``fe_start``. A disabled channel ignores the symbol. Beat i of a symbol
(i = 0 at ``fe_start``) is used as follows.

- i < CP - Nrp: dropped.
- CP - Nrp <= i < CP: prefix tail sample n = i - (CP - Nrp). It is weighted by
  ``w_up[n]`` and stored at body position 4096 - Nrp + n.
- CP <= i < CP + 4096: body sample k = i - CP. For k < 4096 - Nrp it is stored
  unchanged. Otherwise, with n = k - (4096 - Nrp), it is weighted by
  ``w_down[n]`` and added to the stored tail: ``sat16(tail + weighted)``.
- Later beats are ignored until the next ``fe_start``.

The window is a linear ramp. With r = Nrp / 32 and ``STEP`` = 1024, 512, 341,
256, 205, 171, 146 for r = 1 to 7, ``w_up[n] = floor(STEP[r] / 2) + n *
STEP[r]`` and ``w_down[n] = 32768 - w_up[n]``. A weighted value is
``(x * w + 16384) >>> 15`` for I and Q separately.

An ``fe_start`` before beat CP + 4095 cuts the symbol short. The cut symbol is
dropped and counted, and the new one starts. The capture headroom is the
headroom of the 4096 stored samples.

Transform
---------

The transform is a 4096-point radix-4 decimation-in-frequency FFT in six passes
of 1,024 butterflies. X0 is the captured symbol. In pass p (0 to 5) the
sub-transform length is L = 4096 / 4^p and Q = L / 4. For block b and n from 0
to Q - 1, the butterfly takes ``a_j = Xp[b*L + n + j*Q]`` for j = 0 to 3:

::

    t0 = a0 + a2        t1 = a0 - a2
    t2 = a1 + a3        t3 = a1 - a3
    u0 = t0 + t2        u2 = t0 - t2
    u1 = (t1.re + t3.im, t1.im - t3.re)      t1 - j*t3
    u3 = (t1.re - t3.im, t1.im + t3.re)      t1 + j*t3

and writes ``Xp+1[b*L + n + j*Q] = SCALE(u_j * W_j, s_p)``, where

- the complex product is exact: re = u.re*W.re - u.im*W.im, im = u.re*W.im +
  u.im*W.re;
- ``SCALE(v, s) = sat16((v + 2^(14+s)) >>> (15+s))`` for I and Q;
- W0 = (32768, 0), W1 = TW(e), W2 = TW(2e), W3 = PROD(W1, W2), with e = n *
  4^p;
- s_p = max(0, 3 - h_p). h_0 is the capture headroom, and h_(p+1) is the
  headroom of all 4,096 outputs of pass p.

``TW(m)`` for m from 0 to 2047 takes table entry r = m mod 1024 as (C, S) and
returns (C, -S) for m < 1024 and (-S, -C) otherwise. ``PROD(V, W)`` is the
complex product rounded to Q15: ``sat16((V.re*W.re - V.im*W.im + 16384) >>>
15)`` and ``sat16((V.re*W.im + V.im*W.re + 16384) >>> 15)``.

After pass 5, FFT bin k is X6 at the index whose six base-4 digits are those of
k reversed. The block exponent is s_0 + ... + s_5 (0 to 18). The readout sends
bins in pairs (2i, 2i+1), i = 0 to 2047.

Probe estimator
---------------

For the armed channel, each window symbol (see the interface document) is
stripped of its probe pattern. A 16-bit LFSR starts at the seed at the first
pair of each symbol. For subcarrier k = 0 to 4095 in order, the pattern bit is
``state[0]``, and then ``state = (state >> 1) | ((state[0] ^ state[2] ^ state[3]
^ state[5]) << 15)``. Where the bit is 1, H[k] = -Y[k] (``sat16`` of the
negation, per component), else H[k] = Y[k].

The average A (4,096 entries) and its exponent E are kept. The first received
window symbol sets A = H and E to its block exponent e. Each later one uses E'
= max(E, e), Aa = A >>> (E' - E), Ha = H >>> (E' - e), and stores ``A = Aa + ((Ha
- Aa) >>> m)`` per component. E becomes E' at the end of the symbol.

An update replaces each entry by its coefficient C. With a = A.re and b = A.im:

::

    P  = a*a + b*b                           unsigned, below 2^32
    if P == 0: C = (0, 0)
    z  = leading zeros of P in 32 bits
    N  = P << z                              2^31 <= N < 2^32
    i  = (N >> 25) & 63
    Y  = SEED[i] = floor(2^48 / (2^31 + i*2^25 + 2^24))
    repeat twice:
        T = (N * Y) >> 32
        Y = (Y * (2^17 - T)) >> 16
    C.re = sat16(( a * Y) >>> (22 - z))      a left shift by z - 22 when z > 22
    C.im = sat16((-b * Y) >>> (22 - z))

so that C is close to 2^26 conj(A) / |A|^2. The coefficients keep the exponent
E: the true coefficient is C times 2^-E.

Timing estimator
----------------

Over the same window symbols, two signed 64-bit accumulators, cleared at the
arm, add for k = 0 to 4094 the product H[k+1] conj(H[k]): re += H1.re*H0.re +
H1.im*H0.im and im += H1.im*H0.re - H1.re*H0.im. When the probe ends with at
least one symbol summed, the angle of (re, im) is taken by CORDIC:

::

    M = max(|re|, |im|); s = max(0, bit length of M - 30)
    x = re >>> s; y = im >>> s
    if x == 0 and y == 0: the offset is not valid
    a = 0
    if x < 0: x = -x; y = -y; a = 2^17
    for i = 0 to 17:
        if y >= 0: x, y, a = x + (y >>> i), y - (x >>> i), a + ATAN[i]
        else:      x, y, a = x - (y >>> i), y + (x >>> i), a - ATAN[i]
    a = ((a + 2^17) mod 2^18) - 2^17
    offset = -a

with ``ATAN[i] = round(atan(2^-i) * 2^18 / (2 pi))``. A full turn is 2^18, so
the offset is in 1/64 sample.

Schedule
--------

A symbol takes (4096 + CP) / 102.4 MHz, which is 41,920 clk_dsp cycles at the
shortest prefix (CP 96). The engine completes one butterfly a cycle, so one
transform is 6 x 1,024 = 6,144 cycles, with at most four cycles of bubble at
each of the five pass boundaries. The readout of 4,096 samples takes 4,096
cycles and overlaps pass 0 of the next symbol, and pass 1 of that symbol waits
for it, because the working sets ping-pong by pass. Four aligned channels then
take

::

    1,024 + 4 x (5 x 1,024 + 4,096) = 37,888 cycles

which is 90% of the 41,920-cycle symbol. The readout is stretched by
``bur_ready``. In steady state four channels fit while 4 x (5,120 + 4,096 / r)
<= 41,920, that is while ``bur_ready`` is high in a share r >= 77% of readout
cycles.

The locked goals follow from this: four aligned channels within 40,960 cycles,
an isolated symbol's first pair within 6,400 cycles of its last sample (6,144
butterfly cycles and 256 of FIFO, window, pipeline and readout latency), and an
update within 4,096 / lanes + 64 clk_est cycles.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Setup / hold uncertainty
   * - clk_dsp
     - port, root
     - 976.5625 ps
     - 29.3 / 10 ps
   * - clk_est
     - clk_dsp through a clock gate, every second pulse
     - 1,953.125 ps
     - 58.6 / 10 ps
   * - clk_ctl
     - clk_dsp through a clock gate, every fourth pulse
     - 3,906.25 ps
     - 117.2 / 10 ps
   * - fe_clk
     - port, asynchronous
     - 9,765.625 ps
     - 293.0 / 10 ps

The divider registers are clocked from the balanced clk_dsp tree like every
other clk_dsp register. Each drives the enable of a clock gate on clk_dsp, so a divided clock is every second or fourth
clk_dsp pulse, and its edges are the root's own edges through one gate. This
keeps simulation exact at the shared edges: a register of a divided clock takes
the old value of a clk_dsp register there, as in silicon, which a clock taken
from a register output would not give. In scan mode the gates' test enable
holds them open. ``div_sync`` is captured by an ordinary port register on the
balanced clk_dsp tree, and the divider registers load from it one cycle later,
so that the second edge after the capture is a rising edge of both divided
clocks. The divider registers count in the skew figure. Only the two gate cells
are left out, since the divided clocks start at their outputs.

The three related clocks are timed together at their real edges, with no false
path or clock group among them. The only asynchronous crossing is fe_clk to
clk_dsp: the FIFO's Gray pointers and the reset-state bits, each through a
two-register synchronizer, bounded by a maximum delay.

The clk_dsp read register of the working buffers is captured by a clk_est
register with no logic between, in one clk_dsp period. Hold at the shared edge
is met by clock arrival: the clk_est capture registers are clocked at, or up to
40 ps ahead of, the read register, and no hold cell may stand on these paths.
Macro clock pins are clocked 30 to 40 ps ahead of the registers that drive
them at SS, because the macros need 50 ps of hold (55 ps derated).

An advance is a difference of two tree arrivals, so it scales with the tree's
delay from corner to corner. The SRAM views are typical only, so a macro's hold
need stays 55 ps at FF while its advance does not grow. The macro inputs
therefore keep hold cells at FF, and the handoff must hold its lead at FF with
none. The own check ``make clock-advance`` reports both advances and the hold
slack at the macro inputs and capture registers at SS and FF:

.. list-table:: Clock advance, run r14
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - macro advance over its driving registers
     - 8.1 to 113.6 ps
     - 10.6 to 76.8 ps
   * - worst hold slack at a macro input, hold cells included
     - 72.6 ps
     - 16.0 ps
   * - capture register lead over its read bit
     - -11.4 to 40.0 ps
     - -8.3 to 28.8 ps
   * - worst hold slack at a capture register
     - 60.5 ps
     - 23.1 ps

The advances are not yet within their aims: nine macros have less than 30 ps at
SS, and some capture registers lag their read bit, which leaves hold cells on
the handoff (run r14).

.. list-table:: Clock tree targets
   :header-rows: 1

   * - Figure
     - Limit
   * - insertion delay, clk_dsp
     - 350 ps
   * - insertion delay, clk_est and clk_ctl, from the clk_dsp port
     - 420 ps
   * - skew within a domain, at register clock pins
     - 80 ps
   * - launch-to-capture arrival difference between related clocks
     - 80 ps at every register pair, at SS and FF

Resets
------

Each domain has its own reset port. A reset is asserted and released at a
clock edge of its domain through a two-register ``reset_sync``, so neither edge
reaches running logic or a port asynchronously. Logic behind it uses
synchronous reset, since the kit's scan flops have none. Each domain's
synchronized reset is a register that the related domains read, and ready
outputs fall at the first clock edge of the reset.

The minimum lengths in the interface document follow from the slowest clock
that a reset must clear. clk_ctl needs two cycles to synchronize, one for the
other domains to read the reset state, and four more in which
``pkt_in_ready`` stays low: seven clk_ctl cycles, or 28 clk_dsp cycles. We
require 64 clk_dsp cycles for each of the three related resets, which also
covers the readout and estimator pipelines. ``rst_fe_n`` needs two fe_clk
cycles to synchronize and two clk_dsp cycles to reach the reader, and we
require 16 fe_clk cycles.

Scan
----

Every register but the divider and reset-synchronizer registers is a scan
flop. Sixteen chains, each within one clock domain and under 1,000 flops, are
stitched by location after the first placement. ``scan_mode`` holds both
divider gates open, so that clk_dsp clocks every related domain, and passes
each reset port straight to its domain. Clock gates take ``scan_en`` as their test enable. The shift-mode constraints
leave ``scan_en`` free, so that capture cycles, in which all three related
domains run from clk_dsp with the dividers bypassed, are timed too. No chain
ends on the first stage of a synchronizer.

Floorplan
---------

Macros are 256x256 (33.25 x 84 um) and 256x128 (16.72 x 84 um), with pins on
the left edge on M4 and M1 to M4 blocked. The first floorplan is about 345 x
258 um (1.34:1): three macro rows of 84 um and eight macro columns in four
pairs. In each pair the left column is mirrored, so both columns face one
shared vertical channel with their pins.

- Pairs A and B (west) hold the capture buffers of channels 0 to 2.
- Pair C (middle) holds the twiddle copies in the north row, with cells beside
  them, and the working banks in the middle and south rows. Its channel is
  widened for the engine, so that every working-bank and twiddle pin is within
  about 130 um of wire of the butterfly.
- Pair D (east) holds the capture buffers of channel 3 in the north and middle
  rows and the estimate macros in the south row. Its channel holds the
  estimator datapaths.
- The west band holds the FIFO and front end by the ``fe_`` pins, and the east
  band the estimator control, packet port and port registers.
- North and south bands of about 3 um hold pass-through stage 1 under
  ``ds_in`` and stage 2 over ``ds_out``. The bus runs on M7 over the macros,
  about 260 um of wire in one period.

Capture reads leave each pair's channel on one pipelined 256-bit bus to the
engine, and capture writes arrive on one 256-bit bus from the west band.

Sizes
-----

The macro area is 22 x 33.25 x 84 + 2 x 16.72 x 84 = 64,255 um2, about four
fifths of the core. Starting utilization is the synthesized standard-cell
area, scan flops in, over the core area less the macros' own area, with halos
counted as free area. The target is 52%.

The RTL is frozen at commit ec594eb. From there on an RTL change needs a
reason from a report, a review or a failing test, written in its commit.

The outline was frozen at RTL freeze from the netlist with one pre-equalizer
lane: 80,218 cells and 13,835 um2 once the flops are swapped for scan flops.
52% of the free area then asks for 26,606 um2 of free area, so the core must
hold 90,861 um2. The height stays at three macro rows of 84 um with the north
and south bands (258.12 um), and the width grows from 345.6 um to 352.08 um,
the next multiple of the site width. The added 6.48 um go to the west band
(+2.16 um, FIFO and front end), to the capture channels A and B (+1.08 um
each), whose pin edges were the most crowded places in global routing, and to
the east band (+2.16 um, estimator control, packet port and port registers).

Not all of the free area takes cells. The macro halos and the row ends beside
them take 3,141 um2 and the taps 370 um2, so the rows offer 23,113 um2, and
the starting cells fill 60% of them. Placement repair has added about 10% to
the cell area in every run so far, and the clock trees and the hold cells come
on top. The hold cells are kept few by clocking each SRAM 30 to 40 ps ahead of
its driving registers, which covers most of the macros' 50 ps of hold, so we
allow about 1,000 um2 for the trees and hold cells together. The rows are then
about 70% full after repair, which leaves the router room in the channels.

.. list-table:: RTL freeze outline
   :header-rows: 1

   * - Figure
     - Value
   * - die and core
     - 352.08 x 258.12 um (1.36:1), 90,879 um2
   * - macros (22 x 256x256, 2 x 256x128)
     - 64,255 um2
   * - free area, halos counted as free
     - 26,624 um2
   * - synthesized cells with scan flops
     - 80,218 cells, 13,835 um2
   * - starting utilization
     - 52.0%
   * - row area less taps
     - 23,113 um2
   * - expected cells after repair, trees and hold cells
     - about 16,200 um2 (70% of the rows)
   * - column plan, west to east
     - west band 15.36 um, channels 8.64, 8.64, 24.3 and 14.3 um, east band 14.84 um

The first full synthesis (run r02, slow corner, mission clock, every register
kept under its name) gave these counts for each pre-equalizer lane count:

.. list-table::
   :header-rows: 1

   * - Lanes
     - Cells
     - Registers
   * - 1
     - 80,612
     - 19,659
   * - 2
     - 88,905
     - 21,394
   * - 3
     - 97,263
     - 23,133
   * - 4
     - 106,743
     - 24,872

Every count is well above the planned 52,000, so we set ``PREEQ_LANES`` to 1,
the count nearest the plan. An update then takes up to 4,096 + 64 clk_est
cycles, which misses the update goal that assumes two lanes. That goal stands
open in the sign-off list of open items. Two causes dominate the count. The
kit's scan flops have only an inverted output, and since registers keep their
polarity for the equivalence checks, most of them have an inverter behind
them (18,288 inverters beside 22,642 flops at two lanes). The front end's eight
window multipliers and the engine's four complex multipliers come next.

Power
-----

M1 rails, an M5/M6 mesh, macro grids from the macros' M4 pins to M5, and M8/M9
top straps. We assume the chip feeds each rail from bumps on a 50 um pitch over
the block, each a 16 um pad on the M9 straps, and take those pads as the feed
points for IR analysis. Signal routing stays on M1 to M7. IR drop is at most 3%
per rail, with 2.5 mW per 256x256 and 1 mW per 256x128 macro at full rate.

