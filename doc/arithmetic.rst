Arithmetic
==========

The data path is defined here to the bit, and the reference model and the
RTL agree on it exactly. Shifts written ``>>>`` are arithmetic (floor), and
``sat(x, w)`` clamps x to the w-bit two's complement range. The solver's
results are defined as exact real numbers and then quantized; the RTL may
differ from them by the tolerances given at the end.

Sizes
-----

``SUBBANDS`` (S) is the number of fit subbands per carrier, in ``bsc_pkg``.
Subband b of a carrier holds pilots n with ``b*P <= n < (b+1)*P``, where
P = 512 / S. Sums are 20 bits for each of I and Q.

Pilot sequence
--------------

Each carrier and symbol has its own QPSK sequence from a 15-bit LFSR. At the
start of a symbol the state is ``{1'b1, carrier, tag[3:0], 9'h0A5}``. One step
outputs bit 14 and shifts ``{state[13:0], state[14] ^ state[13]}`` in. Pilot n
takes two steps: the first output is b0, the second b1, and the pilot is
``p = a + jb`` with ``a = 1 - 2*b0`` and ``b = 1 - 2*b1``. The LFSR steps for
every pilot, occupied or not.

Pilot derotation and storage
----------------------------

For input ``x = I + jQ`` (12 bits each) at a pilot, the derotated pilot is
``d = x * conj(p)``::

    d_i = a*I + b*Q          (14 bits: -4,096 to 4,096)
    d_q = a*Q - b*I

``d`` is sign-extended to 16 bits and stored in the snapshot word of the
symbol's bank: word w = n/2 holds pilot 2w in [31:0] (I low) and 2w+1 in
[63:32]. Every word of a pilot symbol is written, occupied or not.

A pilot is occupied when its bin k = 8n lies in ``[first, last]`` of the
OCCUPIED register. The sum of subband b is the sum of ``d`` over its
occupied pilots (0 if it has none). Symbols that carry no pilots, and the
partial symbol after a core reset, write neither words nor sums.

Sine table
----------

The quarter-wave table has 257 entries,
``T[i] = floor(32767 * sin(pi * i / 512) + 0.5)`` for i = 0 to 256. For
``m`` in 0 to 65,536, with ``i = m >> 8`` and ``f = m & 255``::

    Q(m) = T[256]                               if i = 256
    Q(m) = T[i] + (((T[i+1] - T[i]) * f) >>> 8) otherwise

For a 24-bit phase p (turns times 2^24), with quadrant ``q = p[23:22]`` and
``a = p[21:6]``::

    m        = a            if q[0] = 0
    m        = 65536 - a    if q[0] = 1
    sin24(p) = -Q(m)        if q[1] = 1, else Q(m)
    cos24(p) = sin24((p + 2^22) mod 2^24)

Both are 16-bit values in -32767 to 32767.

Rotation
--------

Carrier c has a start phase ``phase_c`` and the chain a slope ``slope`` (24-bit
two's complement, turns times 2^24 per bin), from the active ramp bank that
the subcarrier carries. Subcarrier k of carrier c gets
``phi = (phase_c + k * slope) mod 2^24``. With ``c = cos24(phi)`` and
``s = sin24(phi)``, the rotated value ``r = x * exp(-j phi)`` is::

    r_i = (I*c + Q*s) >>> 11       (17 bits)
    r_q = (Q*c - I*s) >>> 11

Layer weights
-------------

Layer weight ``w = w_i + j w_q`` (16 bits each, 16,384 is 1.0) gives::

    p_i = sat((r_i*w_i - r_q*w_q) >>> 14, 18)
    p_q = sat((r_i*w_q + r_q*w_i) >>> 14, 18)

Combiner
--------

For each layer, I and Q separately, the eight chains' products are added
(21 bits) and then rounded and saturated::

    y = sat((p_0 + p_1 + ... + p_7 + 4) >>> 3, 16)

Solver
------

The solver works on the sums and snapshot words of one pilot symbol. For
each chain, on each carrier, each subband b with ``n_b`` occupied pilots
(``n_b > 0``) gives:

- its angle ``theta_b = atan2(sum_q, sum_i) / (2 pi)`` in turns;
- its frequency ``f_b``: the mean bin of its occupied pilots, plus SPACING
  on carrier 1, in units of carrier 0 bins;
- its weight ``n_b``.

Subbands with no occupied pilot are left out of everything below.

Unwrap
  On each carrier separately, in increasing subband order, the first angle
  stands and each later one is moved by whole turns to lie within half a turn
  of the one before it (``u_b = u_prev + wrap(theta_b - u_prev)``, with
  ``wrap`` into [-0.5, 0.5)).

Carrier alignment
  A weighted least-squares line through carrier 0 alone
  (``u = a0 + s0*f``, weights ``n_b``) predicts the angle at carrier 1's
  first used subband. Every carrier 1 angle is moved by the whole number of
  turns that brings that subband nearest the prediction (halves away from
  zero).

Fit
  A weighted least-squares line ``u = a + s*f`` through both carriers
  (weights ``n_b``). Then::

      slope  = round(s * 2^24)                 24-bit two's complement
      phase0 = round(a * 2^24) mod 2^24
      phase1 = round((a + s * SPACING) * 2^24) mod 2^24

  A chain with fewer than two used subbands on carrier 0, or none on
  carrier 1, fails without a fit.

Residual
  Every occupied pilot of the chain is read back from its snapshot word and
  rotated by ``-phi``, with ``phi`` computed from the new ramp exactly as the
  rotator would for its bin k = 8n. The residual pass adds ``Re(r)^2`` into
  E_re and ``Im(r)^2`` into E_im.

Test
  The chain passes when ``E_im * 65536 < T * E_re``, with T the THRESHOLD
  latched at the start of the pass. A passing chain's ramp is written to its
  shadow and armed; a failing one keeps its ramp and counts a reject.

Solver tolerances
  With exact sums the RTL's ramp lies within 16 LSB of the model's slope and
  within 2^16 LSB (1/256 turn) of each start phase. Its decision equals the
  model's wherever the model's ratio ``E_im / E_re`` differs from
  ``T / 65536`` by more than a factor of 1.25.
