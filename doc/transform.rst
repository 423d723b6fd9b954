Transform arithmetic
--------------------

The transform computes the unitary DFT of an allocation of M tones, or its inverse, as a mixed-radix
decimation-in-frequency FFT of P passes. Each of the eight layers of a bank word is transformed on its
own, and the real and imaginary parts are 16-bit integers in the same format in and out (Q(16,14) for the
forward transform, Q(16,12) for the inverse). Every step below works on the integers, with rnd_s and
sat_W as defined in the notation above. The sign sigma is +1 for the forward transform and -1 for the
inverse. For a complex value a + jb, j·(a + jb) means -b + ja, so multiplying by j or -j is exact.

Passes
~~~~~~

The passes run in a fixed order: first the radix-4 passes, then the radix-2 pass, then the radix-3
passes. The last pass is always radix 3.

.. list-table::
   :header-rows: 1

   * - M
     - Radices in order
     - P
     - c_M
   * - 12
     - 4, 3
     - 2
     - 18919
   * - 24
     - 4, 2, 3
     - 3
     - 26755
   * - 36
     - 4, 3, 3
     - 3
     - 21845
   * - 48
     - 4, 4, 3
     - 3
     - 18919
   * - 72
     - 4, 2, 3, 3
     - 4
     - 30894
   * - 96
     - 4, 4, 2, 3
     - 4
     - 26755
   * - 108
     - 4, 3, 3, 3
     - 4
     - 25225
   * - 144
     - 4, 4, 3, 3
     - 4
     - 21845
   * - 192
     - 4, 4, 4, 3
     - 4
     - 18919

Pass p has the radix r_p, the length N_p = M / (r_1 ··· r_(p-1)) (so N_1 = M) and the span
L_p = N_p / r_p. The input array a_0[n] of a layer is word base+n of the bank on port A, for n = 0 to M-1.
Pass p reads a_(p-1) and forms a_p as follows, for every block b = 0 to M/N_p - 1 and every offset
q = 0 to L_p - 1:

1. Take the butterfly inputs x_i = a_(p-1)[b·N_p + q + i·L_p] for i = 0 to r_p - 1.
2. Form the butterfly outputs B_k for k = 0 to r_p - 1 as given below.
3. Halve them: v_k = rnd_g(B_k) for each part, with g = 1 for radix 4 and 2, and g = 2 for radix 3.
4. Multiply by the factor F_k and round: y_k = sat_16(rnd_14(v_k · F_k)) for each part, where the
   complex product is exact.
5. Store y_k at a_p[b·N_p + q + k·L_p].

In every pass but the last, F_k is the twiddle T(e) with e = q·k·1728/N_p. In the last pass, F_k is the
real constant c_M of the table. The twiddle of the last pass would be T(0) anyway, because its span is 1.

Pass p writes a_p[n] to word base+n of its destination bank, except the last pass. After the last pass
the element at n = k_1·L_1 + k_2·L_2 + ... + k_P·L_P (digits k_p from 0 to r_p - 1) is the result for
tone m = k_1 + r_1·k_2 + r_1·r_2·k_3 + ... + r_1···r_(P-1)·k_P, and the last pass writes it to word base+m,
so the result is in natural order.

Butterflies
~~~~~~~~~~~

Radix 4:

- B_0 = (x_0 + x_2) + (x_1 + x_3)
- B_1 = (x_0 - x_2) - sigma·j·(x_1 - x_3)
- B_2 = (x_0 + x_2) - (x_1 + x_3)
- B_3 = (x_0 - x_2) + sigma·j·(x_1 - x_3)

Radix 2:

- B_0 = x_0 + x_1
- B_1 = x_0 - x_1

Radix 3 forms twice its outputs, so that the half of x_1 + x_2 stays exact. Its constant
28378 = round(2^15 · sqrt(3)/2) is sqrt(3)/2 as Q(16,15).

- t = x_1 + x_2 and d = x_1 - x_2
- s = rnd_14(28378 · d) for each part, which is close to sqrt(3)·d
- B_0 = 2·x_0 + 2·t
- B_1 = 2·x_0 - t - sigma·j·s
- B_2 = 2·x_0 - t + sigma·j·s

Twiddles and scaling
~~~~~~~~~~~~~~~~~~~~

The twiddle is T(e) = C(e) - sigma·j·S(e), Q(16,14), with C(e) = round(2^14 · cos(2 pi e / 1728)) and
S(e) = round(2^14 · sin(2 pi e / 1728)), each rounded to the nearest integer. No value lies halfway
between two integers, so the rounding direction never matters, and T(0) = 16384. The number 1728 is the
least common multiple of the nine sizes, so e is always an integer below 1728.

Each pass halves its butterfly sums, so after P passes the array holds the DFT divided by 2^P. The last
pass restores the unitary scale with c_M = round(2^14 · 2^P / sqrt(M)), which lies between 1 and 2 as
Q(16,14).

B fits in 19 bits and v_k in 17 bits, and only y_k saturates. Because every pass keeps the power of the
data about constant (factor 1 after radix 4, 0.87 after radix 3 and 0.71 after radix 2, in rms value),
input near full scale can saturate in any pass, not only in the last.

As a check, an impulse with the real part 16384 at n = 0 and M = 12 gives the real part 4730 and the
imaginary part 0 for every tone in both directions (16384 / sqrt(12) is 4729.65).

Banks and timing
~~~~~~~~~~~~~~~~

The first pass reads the bank on port A and writes the bank on port B, and each later pass reads the
bank that the previous pass wrote. The result therefore ends in the bank on port B when P is odd, and the
done pulse reports this on ``in_b``. Every pass reads and writes only words base to base+M-1, so the rest
of both banks is left as it was. The second pass overwrites the input in the bank on port A. A job with a
size that is not one of the nine gets a done pulse in the cycle after its start pulse, with ``in_b`` low,
and touches neither bank.

A pass takes 2M cycles of butterfly work plus the time to fill and drain the engine. With every bank
request granted at once, the done pulse comes the following number of cycles after the start pulse.

.. list-table::
   :header-rows: 1

   * - M
     - P
     - Cycles
   * - 12
     - 2
     - 78
   * - 24
     - 3
     - 187
   * - 36
     - 3
     - 260
   * - 48
     - 3
     - 333
   * - 72
     - 4
     - 633
   * - 96
     - 4
     - 826
   * - 108
     - 4
     - 922
   * - 144
     - 4
     - 1211
   * - 192
     - 4
     - 1596
