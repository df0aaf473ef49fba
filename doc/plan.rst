Channelbill-USP plan
====================

Channelbill-USP is one flat block, ``channelbill``, that turns four OFDMA
upstream channels (DOCSIS 4.0, 4K mode, 102.4 Msps, 16-bit I/Q) into
subcarriers, channel estimates, pre-equalization coefficients and timing
offsets. It runs at 1.024 GHz in ASAP7 and holds 24 SRAM macros. The ports,
packets and registers are specified in the interface document; this plan gives
the arithmetic, the pipelines, the memories, the floorplan and the clocking.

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
