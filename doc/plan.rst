Channelbill-USP plan
====================

Channelbill-USP is one flat block, ``channelbill``, that turns four OFDMA
upstream channels (DOCSIS 4.0, 4K mode, 102.4 Msps, 16-bit I/Q) into
subcarriers, channel estimates, pre-equalization coefficients and timing
offsets. It runs at 1.024 GHz in ASAP7 and holds 24 SRAM macros. The ports,
packets and registers are specified in the interface document; this plan gives
the arithmetic, the pipelines, the memories, the floorplan and the clocking.
Release 1.3 adds the identification read (opcode 8) to the packet port as an
ECO on release 1.2's routed database; its flow, cone count and goals are given
in the ECO 1 document (``doc/eco1.rst``). Release 1.4 adds revision cells and
spare cells for changes in metal only, as an ECO on release 1.3's database;
the spares' count, mix and places are derived in the ECO 2 document
(``doc/eco2.rst``). Release 1.5 mends four faults where a reset of one domain
meets a request from another, as an ECO on release 1.4's database (the ECO 3
document, ``doc/eco3.rst``). Release 1.6 keeps the status idle bits from
leaving a captured symbol uncovered while it passes from the front end to the
engine, as an ECO on release 1.5's database (the ECO 4 document,
``doc/eco4.rst``).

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

SRAMs, clock gates, synchronizers and the reset bypass stand behind wrappers
(``sram_256x256``, ``sram_256x128``, ``clock_gate``, ``bit_sync``,
``reset_sync``, ``scan_mux``, ``async_fifo``). The divided clocks come from
clock gates, so no clock mux is needed.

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
to -32768..32767, and ``sat14(v)`` to -8192..8191. ``headroom(v)`` of a 16-bit value is the number of its leading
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

An update replaces each entry by its coefficient C, a pair of 14-bit mantissas
with a 4-bit exponent x of its own. With a = A.re and b = A.im:

::

    P  = a*a + b*b                           unsigned, below 2^32
    if P == 0: C = (0, 0), x = 0
    z  = leading zeros of P in 32 bits
    N  = P << z                              2^31 <= N < 2^32
    i  = (N >> 25) & 63
    Y  = SEED[i] = floor(2^48 / (2^31 + i*2^25 + 2^24))
    repeat twice:
        T = (N * Y) >> 32
        Y = (Y * (2^17 - T)) >> 16
    r  = 20 - ceil(z / 2)                    4 to 20
    C.re = sat14(( a * Y) >>> r)
    C.im = sat14((-b * Y) >>> r)
    x  = floor(z / 2)                        0 to 15

so that C times 2^(x-2) is close to ``2^26 conj(A) / |A|^2``. The coefficients keep
the exponent E of the average: the true coefficient is C times 2^(x-2-E).

Coefficient range
~~~~~~~~~~~~~~~~~

The first design wrote C at the fixed scale 2^26 conj(A) / \|A\|^2 in two 16-bit
fields. A component of that reaches 32,767 when \|A\| falls to 2^26 / 32,767 =
2,048 on an axis, so every estimate below 2,048 gave a clipped coefficient. The
probe level does not keep \|A\| above that, for these reasons.

- The specification sets no input level, probe level or tilt. The front end
  takes any 16-bit sample, so the probe can arrive at any level.
- A flat probe over all 4,096 subcarriers with a symbol of complex RMS r has
  bins of \|A\| = 64 r before scaling. With no shift (E = 0, a symbol peak
  below about 128) \|A\| falls with the level and has no lower bound.
- Above that, the block scaling shifts each pass by 3 minus the headroom, that
  is for a growth of 8, while a noise-like symbol grows by 2 in RMS a pass.
  E rises by one for every octave of input, and the bins of a flat probe stay
  between about 2,035 and 4,070 at every level. The bottom of each octave sits
  on the clipping edge (table below).
- A tilt of T dB across the band puts the weakest subcarrier about T/2 dB below
  the middle one, so 6 dB of tilt alone takes it to about 1,440 in the worst
  octave. A ripple or notch of the channel takes it lower.

.. list-table:: Flat probe, all 4,096 subcarriers, seed 0x1D2F (model self-check
   ``test_flat_probe_estimate_range``)
   :header-rows: 1

   * - Symbol peak
     - E
     - Smallest \|A\|
   * - 11,136
     - 6
     - 4,026
   * - 11,264
     - 7
     - 2,035

The exponent of each coefficient removes the limit. \|C\| = 2^26 / \|A\| lies
between 2^(10+z/2) and 2^(10.5+z/2), so with x = floor(z/2) the larger
mantissa of every nonzero A lies between 2^11.5 and 2^13. Only the exact powers
of two (A = (2^j, 0) or (0, -2^j) with a Newton result of exactly 2^17) give
8,192, which ``sat14`` takes to 8,191, an error of one step. For every
estimate from \|A\| = 1 to full scale the coefficient then differs from the exact
value by at most 2^-13 of its size (seed and Newton steps) plus 1.5 mantissa
steps (truncation and that one clip). The shift r is 4 to 20 places to the
right, so the output stage needs a shifter half as long as the fixed scale's.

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
is met by clock arrival: the clk_est capture registers are clocked 13 to 70 ps
ahead of the read register at SS, within the 80 ps crossing limit, and no hold
cell may stand on these paths.
Macro clock pins are clocked 30 to 40 ps ahead of the registers that drive
them at SS, because the macros need 50 ps of hold (55 ps derated).

An advance is a difference of two tree arrivals, so it scales with the tree's
delay from corner to corner. The SRAM views are typical only, so a macro's hold
need stays 55 ps at FF while its advance does not grow. The macro inputs
therefore keep hold cells at FF, and the handoff must hold its lead at FF with
none. The own check ``make clock-advance`` reports both advances and the hold
slack at the macro inputs and capture registers at SS and FF:

.. list-table:: Clock advance, run r26 (release 1.0, run r18, in brackets)
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - macro advance over its driving registers
     - 3.7 to 79.5 ps (10.2 to 78.7)
     - 7.2 to 57.2 ps (10.9 to 42.0)
   * - worst hold slack at a macro input, hold cells included
     - 85.3 ps (76.9)
     - 18.6 ps (13.1)
   * - capture register lead over its read bit
     - 14.5 to 64.3 ps (4.0 to 50.7)
     - 9.5 to 63.0 ps (3.5 to 36.0)
   * - worst hold slack at a capture register
     - 48.1 ps (36.8)
     - 10.1 ps (12.4)

Every handoff capture register leads its read bit at both corners, with no
cell on its net. Every macro is clocked ahead of its driving registers, but
the advances are not yet within their aim: nine macros have less than 30 ps
at SS (the least 3.7 ps, ``u_estimate_b1``), and their inputs keep hold cells,
which the SRAM class of the hold-cell count shows (1,262 cells in run r26,
3,266 in run r18).

The kit's flops give only QN, so the read register holds the complement of the
pair, and its QN drives the capture register's D directly.
``make handoff-paths`` checks on the synthesized netlist and on the final
database that no cell sits on any of these 81 nets.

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

Clock arrival plan
~~~~~~~~~~~~~~~~~~

The three related clocks share one tree from the clk_dsp port, so their
windows are planned together. Each figure is a register clock pin's arrival at
SS, routed and extracted, with the late derate. The measured column is release
1.2's build (run r28); release 1.1 (run r26) is given beside it.

.. list-table:: Arrival plan of the related clocks at SS
   :header-rows: 1

   * - Figure
     - Plan
     - Set by
     - Measured (r28)
     - Release 1.1 (r26)
   * - clk_dsp, earliest to latest register
     - 285 to 340 ps
     - the builder's tree over the cloned bank gates, leaf buffers above the
       latest registers one size up
     - 289.8 to 344.9 ps
     - 287.6 to 340.9 ps
   * - clk_est, earliest to latest register
     - 265 to 315 ps
     - the clk_est gate clocked from the root buffer's net
     - 269.0 to 313.0 ps
     - 267.5 to 310.1 ps
   * - clk_ctl, earliest to latest register
     - 310 to 345 ps
     - the builder's balance
     - 315.4 to 342.2 ps
     - 311.6 to 337.6 ps
   * - read registers (``pair_*``)
     - 285 to 340 ps
     - their leaf gates, with one delay buffer ahead of a gate whose bits lead
       by less than 20 ps at SS or 15 ps at FF at placement
     - 290.6 to 339.0 ps
     - 288.3 to 337.7 ps
   * - capture registers (``capture_*``)
     - 265 to 315 ps
     - clk_est's own leaves
     - 270.0 to 313.0 ps
     - 268.9 to 306.5 ps
   * - handoff lead, read less capture
     - 13 to 70 ps
     - the two rows above, pair by pair
     - 13.2 to 62.2 ps
     - 14.5 to 64.3 ps
   * - worst crossing difference, SS / FF
     - 80 ps
     - the crossing report, pair by pair
     - 62.2 / 62.6 ps
     - 64.3 / 63.0 ps

The windows fit only with clk_est moved. The builder ends the three clocks at
one insertion delay, and the leaf gates leave the read registers among clk_dsp's
earliest registers (run r24: read registers from 289.7 ps, clk_est from
298.4 ps). A read register cannot come later than clk_dsp's 340 ps, so the
capture registers come earlier instead: the clk_est gate takes its clock from
the root buffer's own net, one level above the builder's choice, and stands
beside the first tree buffer so that the root net gains only its pin. That
moves clk_est about 30 ps ahead (the gate's clock from 88.0 to 58.1 ps) and
keeps its own skew. clk_ctl stays where the builder puts it.

By the windows alone a clk_est and a clk_ctl register can lie 80 ps apart,
the limit itself. The pairs that actually cross lie closer: the worst is the
clk_est reset register into clk_ctl's reset gathering, 61.1 ps at SS in trial
t14 and 65.3 ps in t11, and the estimator's results into the packet port stay
under 54 ps. The crossing report decides each pair at both corners. Moving the clk_ctl gate up a level as well would centre the two
windows, at the cost of the clk_dsp and clk_ctl pairs.

The handoff lead that hold at FF needs was read from the trials. The FF lead of the
worst pair was 0.65 of its SS lead (t14: 9.5 against 14.5 ps), and the hold
slack at FF of the worst capture register stayed within about 3 ps of the
worst FF lead, with sign-off's derates and uncertainty (t6: 7.2 ps lead, 6.8 ps
slack; t11: -0.7 and 2.5 ps; t14: 9.5 and 10.1 ps). A lead of 13 ps at SS,
routed, therefore keeps about 8 ps of hold at FF. Routing moved the worst lead
by up to 9 ps from placement (t11: 13.0 to 4.5 ps), so the flow aims at 20 ps
at placement and delays a read registers' leaf gate that falls short.

Macro clock plan
~~~~~~~~~~~~~~~~

Each SRAM is clocked 30 to 40 ps ahead of the earliest register that drives
its inputs at SS, and ahead of it at FF, so that the macros' 50 ps of hold
comes from the clock rather than from hold cells on every input. Its clock pin
must see at most 60 ps of slew at TT, the figure that sign-off holds at the
register clock pins (``make macro-clock-slew`` gives the verdict, since the
sign-off command's clock check does not read macro pins), and its branch may
load the tree with one small input pin.

A macro's branch is a BUFx4 tap buffer (0.54 fF input) beside the tree
buffer whose input net it taps, and a pin buffer beside the clock pin on the
pin's side of the macro. Where the tap lies within 40 um of the pin, one buffer
(BUFx4 to BUFx8) at the tap drives the pin. BUFx2 delay buffers ahead of the
tap buffer take off what the slowest pin buffer leaves over 40 ps. The branch
delays come from run r26's routed branches: a BUFx4 over 75 um took 33 ps, the
wire to the pin buffer 6 ps and a BUFx4 pin buffer into the pin's 25 fF 57 ps
at SS (trial t27), so the tap search orders its candidates by 60 ps plus 0.4 ps
per um for a long branch and 35 ps plus 0.3 ps per um for a short one, and then
measures each candidate with the whole branch in place. A BUFx4 into 25 fF
gives about 56 ps of slew at SS and 39 ps at TT, a BUFx12f about 24 and 18 ps.

The candidates are the taps in the lower half of the chain of buffers above
each driving register and every tree buffer within 60 um of the pin whose
arrival is past half the earliest register's. Upper taps are tried only where
none of those clocks the macro ahead of its earliest register, because each
tap loads its net: eleven taps on one second-level net put 7 ps on every
register below it (run r27). After routing, the ECO's func pass resizes the
buffer at each pin (BUFx6f to BUFx12f, at most 65 ps at SS) toward 35 ps on
the extracted routes, since the advance moved by up to 17 ps between the
placement estimate and the routes.

The table gives each macro's branch as built and measured (``make
macro-clock-table`` on run r28). The planned advance is the tree stage's
placement estimate. Arrivals and the advance at SS are in ps, and the slew is
at SS and TT.

.. list-table:: Macro clock branches, run r28
   :header-rows: 1

   * - Macro
     - Tap net
     - Tap
     - Branch cells, tap first
     - Branch (um)
     - Planned advance
     - Pin arrival
     - Pin slew SS / TT
     - Earliest register
     - Advance SS / FF
   * - ``u_twiddle_0``
     - ``clknet_2_2_0_clk_dsp``
     - 189.6
     - BUFx4, BUFx12f
     - 64
     - 34.1
     - 270.3
     - 24.3 / 18.1
     - 304.2
     - 33.9 / 25.1
   * - ``u_twiddle_1``
     - ``clknet_2_2_0_clk_dsp``
     - 189.6
     - BUFx4, BUFx12f
     - 53
     - 35.4
     - 266.3
     - 23.0 / 16.8
     - 303.6
     - 37.3 / 26.6
   * - ``u_work_s0_b0``
     - ``clknet_3_8__f_clk_dsp``
     - 233.1
     - BUFx8
     - 11
     - 35.1
     - 277.6
     - 36.0 / 26.8
     - 311.8
     - 34.2 / 19.0
   * - ``u_work_s0_b1``
     - ``clknet_2_2_0_clk_dsp``
     - 191.6
     - BUFx2, BUFx4
     - 21
     - 31.0
     - 275.6
     - 65.6 / 47.6
     - 311.6
     - 36.0 / 23.2
   * - ``u_work_s1_b0``
     - ``clknet_3_0__f_clk_dsp``
     - 221.9
     - BUFx8
     - 20
     - 33.1
     - 273.6
     - 41.6 / 32.3
     - 309.0
     - 35.5 / 10.4
   * - ``u_work_s1_b1``
     - ``clknet_leaf_1_clk_dsp``
     - 135.8
     - BUFx2, BUFx4, BUFx8
     - 156
     - 29.8
     - 269.6
     - 33.8 / 24.0
     - 309.0
     - 39.4 / 23.6
   * - ``u_capture_c0_b0_m0``
     - ``clknet_2_0_0_clk_dsp``
     - 174.2
     - BUFx4, BUFx6f
     - 62
     - 32.9
     - 266.7
     - 38.0 / 26.6
     - 302.9
     - 36.2 / 25.6
   * - ``u_capture_c0_b0_m1``
     - ``clknet_2_0_0_clk_dsp``
     - 174.2
     - BUFx4, BUFx6f
     - 69
     - 31.5
     - 269.9
     - 38.5 / 27.1
     - 302.8
     - 32.9 / 23.5
   * - ``u_capture_c0_b1_m0``
     - ``clknet_3_4__f_clk_dsp``
     - 235.3
     - BUFx6f
     - 5
     - 23.5
     - 277.8
     - 42.0 / 30.8
     - 303.9
     - 26.1 / 16.1
   * - ``u_capture_c0_b1_m1``
     - ``clknet_3_4__f_clk_dsp``
     - 235.2
     - BUFx6f
     - 11
     - 23.7
     - 279.3
     - 45.1 / 33.7
     - 306.9
     - 27.6 / 17.6
   * - ``u_capture_c1_b0_m0``
     - ``clknet_1_0_0_clk_dsp``
     - 122.8
     - BUFx4, BUFx12f
     - 270
     - 24.8
     - 276.1
     - 29.0 / 21.4
     - 309.4
     - 33.3 / 6.0
   * - ``u_capture_c1_b0_m1``
     - ``clknet_1_0_0_clk_dsp``
     - 122.9
     - BUFx4, BUFx12f
     - 268
     - 29.0
     - 274.4
     - 29.8 / 22.2
     - 310.1
     - 35.7 / 10.2
   * - ``u_capture_c1_b1_m0``
     - ``clknet_leaf_1_clk_dsp``
     - 136.7
     - BUFx4, BUFx4
     - 147
     - 29.1
     - 268.0
     - 56.4 / 38.9
     - 306.8
     - 38.9 / 36.4
   * - ``u_capture_c1_b1_m1``
     - ``clknet_leaf_1_clk_dsp``
     - 136.6
     - BUFx4, BUFx4
     - 142
     - 31.1
     - 263.6
     - 56.2 / 38.8
     - 306.9
     - 43.3 / 39.7
   * - ``u_capture_c2_b0_m0``
     - ``clknet_leaf_1_clk_dsp``
     - 136.7
     - BUFx2, BUFx2, BUFx4, BUFx4
     - 76
     - 33.4
     - 275.1
     - 55.3 / 38.0
     - 304.6
     - 29.5 / 20.5
   * - ``u_capture_c2_b0_m1``
     - ``clknet_leaf_1_clk_dsp``
     - 136.7
     - BUFx2, BUFx2, BUFx4, BUFx4
     - 74
     - 35.1
     - 274.3
     - 56.1 / 38.9
     - 304.6
     - 30.3 / 21.1
   * - ``u_capture_c2_b1_m0``
     - ``clknet_2_2_0_clk_dsp``
     - 193.1
     - BUFx4, BUFx12f
     - 62
     - 32.0
     - 275.4
     - 24.6 / 18.4
     - 305.7
     - 30.3 / 18.9
   * - ``u_capture_c2_b1_m1``
     - ``clknet_2_2_0_clk_dsp``
     - 193.0
     - BUFx4, BUFx12f
     - 58
     - 34.0
     - 273.8
     - 23.3 / 17.1
     - 305.7
     - 31.9 / 20.3
   * - ``u_capture_c3_b0_m0``
     - ``clknet_3_5_0_clk_dsp``
     - 243.1
     - BUFx6f
     - 13
     - 10.5
     - 286.5
     - 42.7 / 31.2
     - 300.8
     - 14.3 / 9.0
   * - ``u_capture_c3_b0_m1``
     - ``clknet_3_5_0_clk_dsp``
     - 243.2
     - BUFx6f
     - 1
     - 15.8
     - 283.4
     - 37.4 / 26.1
     - 301.0
     - 17.5 / 11.4
   * - ``u_capture_c3_b1_m0``
     - ``clknet_2_2_0_clk_dsp``
     - 199.8
     - BUFx8
     - 28
     - 36.3
     - 257.5
     - 46.6 / 37.1
     - 306.3
     - 48.7 / 28.2
   * - ``u_capture_c3_b1_m1``
     - ``clknet_2_2_0_clk_dsp``
     - 199.8
     - BUFx8
     - 27
     - 38.8
     - 257.3
     - 46.1 / 36.7
     - 306.1
     - 48.7 / 28.2
   * - ``u_estimate_b0``
     - ``clknet_3_2_0__025450_``
     - 202.4
     - BUFx6f
     - 12
     - 31.3
     - 245.6
     - 42.9 / 31.4
     - 273.3
     - 27.7 / 21.9
   * - ``u_estimate_b1``
     - ``clknet_3_2_0__025450_``
     - 202.4
     - BUFx6f
     - 22
     - 25.8
     - 249.5
     - 50.1 / 37.9
     - 273.3
     - 23.8 / 19.4

Fourteen macros meet the window at SS and every macro is ahead at FF (6.0 ps
and up). The two capture_c3_b0 macros take the latest tap that reaches their
pins, beside them in the top row, and stay at 14 and 18 ps: an earlier tap is
an upper one, and trial t41 of run r27, which gave upper taps to every macro
under 30 ps, kept only 3.3 ps of hold on the readout handoff at FF. The
estimate banks, the capture_c0_b1 macros and capture_c2_b0_m0 fall 0.5 to
6.2 ps short, and three macros lie 3.3 to 8.7 ps over.

Insertion budget
~~~~~~~~~~~~~~~~

The plan's limit of 350 ps on the clk_dsp insertion delay is budgeted at 335
ps, so that routing keeps 15 ps of margin over the placement's estimate. The
table is the budget of a designed tree at SS with the late derate: a root
buffer at the clk_dsp port (south edge, x = 176 um) and a trunk on M7 to the
centre of the macro field, an H-tree whose upper three levels run on M6 and M7
at double width and spacing and whose fourth runs on M5, a leaf-driver level
of eight loads, and the gate level, where a clone of a bank gate drives its
32 registers directly in place of a leaf buffer, at the 65 ps slew aim. Each
cell delay is the rising delay of the kit's SS Liberty table at the level's
input slew and load, and each wire delay the Elmore delay of the level's
branch from the layer's resistance and capacitance in the platform's RC
settings (half the resistance and a tenth more capacitance at double width).
The port level is the timer's arrival at the root buffer's input with the
SDC's driving cell. ``python3 scripts/clock_budget.py PLATFORM_DIR`` prints
the table and fails over 335 ps.

.. list-table:: Insertion budget of clk_dsp at SS, late derate 1.05 (generated by scripts/clock_budget.py)
   :header-rows: 1

   * - Level
     - Driver
     - Load (fF)
     - In slew (ps)
     - Cell (ps)
     - Wire (ps)
     - Arrival (ps)
   * - port to the root buffer, the SDC's driving cell
     - BUFx4 R
     - 
     - 
     - 
     - 
     - 16.2
   * - root at the port, trunk to the macro field's centre (129 um)
     - BUFx24
     - 23.2
     - 20.0
     - 29.0
     - 10.8
     - 56.1
   * - H-tree level 1: 2 branches of 88 um, east and west
     - BUFx24
     - 38.8
     - 23.0
     - 33.7
     - 6.0
     - 95.8
   * - H-tree level 2: 2 branches of 64.5 um, north and south
     - BUFx24
     - 25.6
     - 31.8
     - 32.2
     - 3.2
     - 131.2
   * - H-tree level 3: 4 branches of 44 + 32 um
     - BUFx24
     - 68.3
     - 25.1
     - 41.4
     - 4.6
     - 177.2
   * - H-tree level 4: 4 branches of 22 + 16 um
     - BUFx16f
     - 35.4
     - 48.7
     - 34.9
     - 4.3
     - 216.4
   * - leaf-driver level: 8 gates or leaf buffers within 22 x 16 um
     - BUFx16f
     - 76.3
     - 33.6
     - 45.7
     - 3.1
     - 265.3
   * - gate level: a leaf gate over 32 registers within 50 um
     - ICGx8DC
     - 39.0
     - 62.7
     - 39.8
     - 0.2
     - 305.3

The budget ends at 305.3 ps with a last slew of 53.6 ps, 30 ps under its
335 ps. A bank gate with its own tree behind it (the builder's tree of runs r11
to r18) adds three levels, about 130 ps, where a clone adds none, and the
H-tree's longest way from the port to a corner of the die (434 um) is the
trunk and three levels, 175 ps. What the built trees reached against this
budget is in the run records r19 to r24.

Clock tree structure
~~~~~~~~~~~~~~~~~~~~

The flow builds one tree with the builder from the clk_dsp port over cloned
bank gates. Every bank gate of the three related clocks is cloned for each
cluster of up to 32 of its registers within 50 um into an ICGx8DC beside its
cluster, which drives its registers directly and counts as a leaf driver. The
divider gates stay single, and the front-end FIFO's entry gates on fe_clk keep
the builder's trees. After the build, ``flow/clock.tcl``:

- clocks the clk_est gate from the root buffer's net, with the gate and the
  buffer that it drives beside the first tree buffer;
- restitches the scan chains by clock leaf;
- hangs each SRAM's clock pin on the register tree through a tap buffer and a
  pin buffer, as the macro clock plan describes;
- grows the leaf buffers above the latest clk_dsp registers by one size, unless
  that puts the latest register more than 2 ps later at placement;
- puts the divider registers on a clk_dsp leaf near the median register;
- delays a read registers' leaf gate whose bits lead their capture registers by
  less than 20 ps at SS or 15 ps at FF at placement, by one buffer ahead of its
  clock input, while its registers stay under 338 ps.

Structures built against the budget and not kept:

- Release 1.0's tree (runs r11 to r18): each bank gate with a tree of its own
  behind it, 395.5 ps at SS (run r18).
- Cloned bank gates with the capture registers on early taps and feed buffers
  (runs r20 to r24). Run r24 met the insertion limit (349.2 ps), but its
  capture registers missed hold at FF by 2.4 ps, clk_est skew rose to 124.1 ps
  and one crossing pair to 81.4 ps.
- Designed trees over leaf buffers and the clones (run r21): 335.5 ps at
  placement, 404.4 ps routed, since the long upper nets came out 1.3 to 1.7
  times slower than their estimate.

Resets
------

Each domain has its own reset port. A reset is asserted and released at a
clock edge of its domain through ``reset_sync``, so neither edge reaches running
logic or a port asynchronously. Two registers synchronize the port, and a third
(``stage_3``) is the domain's reset register, which the logic and the related
domains read. Logic behind it uses synchronous reset, since the kit's scan flops
have none.

The valid and ready registers of the clk_est and clk_ctl ports clear from the
second register, one edge before the logic behind them, and stay clear until
the third register releases that logic. No word then crosses a port at the edge where
the request buffer, the response queue or the skid buffer clears. The word taken
one edge earlier reaches the framing flags, which survive a reset of clk_ctl
alone. The edges are listed in the interface document.

The minimum lengths in the interface document follow from the slowest clock
that a reset must clear. clk_ctl needs two cycles to synchronize, one for the
ports to close ahead of the logic, one for the other domains to read the reset
state, and four more in which ``pkt_in_ready`` stays low: eight clk_ctl cycles,
or 32 clk_dsp cycles. We require 64 clk_dsp cycles for each of the three related
resets, which also covers the readout and estimator pipelines. ``rst_fe_n``
needs three fe_clk cycles to reach its reset register and two clk_dsp cycles to
reach the reader, and we require 16 fe_clk cycles.

Scan
----

Every register but the divider and reset-synchronizer registers is a scan
flop. Sixteen chains, each within one clock domain, are stitched by location
after the first placement. ``scan_mode`` holds both divider gates open, so that
clk_dsp clocks every related domain, and passes each reset port straight to its
domain through a ``scan_mux`` of kit cells. With ``scan_mode`` at 0 the raw
port then reaches only the synchronizer's first register, which a mux left to
synthesis did not give. Clock gates take ``scan_en`` as their test enable. The shift-mode
constraints leave ``scan_en`` free, so that capture cycles, in which all three
related domains run from clk_dsp with the dividers bypassed, are timed too. No
chain ends on the first stage of a synchronizer.

Once the trees stand, each chain keeps its flops and its two ends, and its order
is redone by clock leaf, so that consecutive flops mostly share a leaf buffer
and the shift paths need few hold cells. The stitcher cuts each domain's strips
by flop count, and a synchronizer pair that would overrun a strip trades places
with the next single flop. A scan input that follows a readout read register
takes that register's output through a buffer of its own, because the handoff
net itself takes no cell and repair could not pad the scan input's hold.

The sixteen scan port pairs fix the chain count, so the chain length follows
from the flop count. The first size estimate allowed 1,000 flops a chain, but
one lane needs about 19,600 scan flops, and sixteen chains of 1,000 hold only
16,000. We give every domain one chain and each further chain to the domain
whose chains are then the longest, which keeps the longest chain as short as
sixteen domain-pure chains allow. Within a domain the flops are then shared
evenly:

- no chain holds more than the balanced share of its domain, ceil(N / C) for N
  scan flops on C chains
- the longest chain of a domain holds at most 5% more flops than the shortest

The placed-design check follows every chain from ``scan_in`` to ``scan_out``
and measures both rules on the placed and on the final database. The counts
below are those of the placement at commit 5282d66 (one pre-equalizer lane).

.. list-table:: Scan chains
   :header-rows: 1

   * - Domain
     - Scan flops
     - Chains
     - Bound (flops a chain)
   * - clk_dsp
     - 13,043
     - 10
     - 1,305
   * - clk_est
     - 4,181
     - 4
     - 1,046
   * - fe_clk
     - 1,207
     - 1
     - 1,207
   * - clk_ctl
     - 1,124
     - 1
     - 1,124
   * - all
     - 19,555
     - 16
     -

An eleventh clk_dsp chain would come from clk_est, whose chains would then
hold 1,394 flops, so ten and four is the best split, and the clk_dsp share
sets the longest chain at 1,305 flops.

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

Power figures rest on the testbench's workload run (``+test=workload``), which
the sign-off configuration names. Sign-off replays that run on the final
netlist at the signed-off periods, with the extracted parasitics, and takes the
activity of every pin from it. The activity is averaged over the whole run of
257 us: reset, the four aligned channels streamed over 17,408 front-end beats
(170 us), one update and one isolated symbol. No window is set, because the
bench prints cycle counts and not times. The SRAMs add the limits' figures at
full rate (2.5 mW per 256x256 and 1 mW per 256x128 macro) whatever the
activity.

Streaming fills two thirds of the run, so the average lies below the sustained
rate. If the rest of the run drew nothing, the sustained rate would be 1.5
times the activity-driven 92 mW, 195 mW in all, and the worst drop of run r12
would scale to about 14 mV, still under the limit of 21 mV.

.. list-table:: Power on the workload, typical corner (run r12)
   :header-rows: 1

   * - Part
     - mW
   * - standard cells
     - 25.1
   * - SRAMs, Liberty power at the workload's activity
     - 66.9
   * - SRAMs, limits' figures at full rate
     - 57.0
   * - total
     - 148.9

Power grid
----------

Signal routing stays on M1 to M7, so M8 and M9 carry the supply alone. We
assume the chip feeds each rail from bumps on a 50 um pitch over the block.
Both rails share the bump rows (y = 25 um and every 50 um above), and their
columns alternate 25 um apart (VSS at x = 12 um, VDD at x = 37 um, then every
50 um), which gives 35 bumps per rail. Each bump is a 16 um pad on M9, and
sign-off feeds a rail only at the points of its M9 straps under the pads.

.. list-table:: Straps of one net
   :header-rows: 1

   * - Layer
     - Direction
     - Straps
     - Role
   * - M9
     - vertical
     - four of 1.8 um, 4 um apart, under each bump column
     - pad landing
   * - M8
     - horizontal
     - two of 1.8 um, 4 um apart, every 25 um
     - spreads each bump along its row
   * - M7
     - vertical
     - 0.544 um every 25 um
     - joins M8 to the mesh
   * - M6
     - horizontal
     - 0.288 um every 5.4 um
     - mesh
   * - M5
     - vertical
     - 0.12 um every 5.4 um
     - mesh, and the SRAMs' M4 bars
   * - M2, M1
     - horizontal
     - 0.018 um rails on every row
     - cells

Every bump row crosses two M8 straps of each rail under its pads, VDD below the
row centre and VSS above it, so each pad lands on its own net's M8 straps.
The first grid put the M8 straps of VDD 12 um above the bump rows and those of
VSS 13 um below them, with one 1.6 um M9 strap a column. Sign-off's solver
joins an M9 strap only to the next M8 crossing above a pad, so each VSS bump
fed its M8 strap over 37 um of M9 and each VDD bump over 12 um, which gave
60 mV and 20 mV in series before any load (run r11). The grid now needs M9
only under the pads. The deck allows M8 and M9 straps of at most 2 um, and
pdngen drops a strap of another call that stands closer than about 2 um, so
wide straps are built from 1.8 um straps 2.2 um apart.

The M5 stripes start 1.2 um from the core edge, so a stripe pair stands within
a micron of both ends of the short rows in channels A and B. Clock tap buffers
sit there beside the macro pins, and with the former offset they were 4.8 um of
rail from the nearest via stack.

Sign-off uses the kit's resistances: 0.40 ohm a square on M7 to M9, 0.38 on
M6, 0.46 on M5, 0.83 on M2 and 1.27 on M1, and per cut 6.3 ohm on V8, 8.2 on
V6 and V7, 11.8 on V4 and V5 and 17.2 on V1 to V3. M8 and M9 are no better per
square than M5, so only width and count lower their resistance.

Each rail carries 148.9 mW / 0.7 V = 213 mA, 6.1 mA per bump on average. The
budget below takes the drop of each level at that current, and leaves the rest
of the 3% (21 mV) for activity above the workload's average.

.. list-table:: Drop budget per rail
   :header-rows: 1

   * - Level
     - Path and resistance
     - Current
     - Estimate (mV)
     - Budget (mV)
     - Budget from the pad (mV)
     - r12 VDD, VSS (mV)
   * - pad to M8
     - 8 V8 arrays of 256 cuts under a pad, 3 mohm
     - 6.1 mA a bump
     - 0.1
     - 0.5
     - 0.5
     - 1.7, 2.3
   * - M8
     - a strap pair, 0.11 ohm/um, fed every 50 um
     - 3 mA each way from a bump
     - 2.1, and 3.3 at the west edge
     - 3.5
     - 4.0
     - 2.9, 3.1
   * - M7 and V7
     - 0.74 ohm/um, fed from both ends over 25 um
     - 1.5 mA a segment
     - 3.4
     - 3.5
     - 7.5
     - 4.3, 4.0
   * - M6 and V6
     - 1.3 ohm/um, fed from both ends over 25 um
     - 0.3 mA a segment
     - 1.3
     - 1.5
     - 9.0
     - 6.4, 5.7
   * - M5 and V5
     - 3.9 ohm/um over 5.4 um, 5.9 ohm a via pair
     - 0.07 mA a segment
     - 0.6
     - 1.0
     - 10.0
     - 6.5, 5.9
   * - via stacks and rails
     - 20 ohm a V2 to V4 stack, 28 ohm/um of M1 and M2 rail
     - up to 0.2 mA at a cluster of clock buffers
     - 4
     - 5.0
     - 15.0 (2.1%)
     - 10.6, 8.1

The last column gives the largest drop on each level's layer in sign-off's
solution (run r12), so it includes the levels above. On M9 it lies at the
straps' north ends past the last M8 row, which carry no current and sit at
that row's voltage, not under a pad. The rails' worst points are clock
buffers on the die's south and north rows (10.6 mV on VDD, 8.1 mV on VSS),
1.51% and 1.16% of the supply against 3%. On the layout of run r18 sign-off reads
8.9 mV (1.27%) on VDD and 7.8 mV (1.11%) on VSS, at 148.8 mW. On release 1.1's
layout (run r26) it reads 16.2 mV (2.31%) on VDD and 12.0 mV (1.72%) on VSS, at
152.6 mW, both worst at one macro's clock tap buffer in the top row (302.3,
255.2 um).

Every drop figure in this section comes from the sign-off command's own ir
check: the r12 column from ``--only ir,grid,routing,macros`` on that run's
layout, and the r18 and r26 figures from their whole sign-off runs. The trials that led
to the r12 grid were judged with a replay of sign-off's analysis outside the
command, so their figures (run r12's record) decide nothing. A grid trial is
judged with ``signoff run signoff/channelbill.toml --only ir --out FOLDER`` on
the trial's layout.
