cuscus-teq specification
========================

Partition arithmetic
--------------------

Notation
~~~~~~~~

Q(W,F) is a W-bit two's complement integer whose value is the integer times 2^-F. Every step below works
on the integers.

- rnd_s(x) = floor((x + 2^(s-1)) / 2^s) for s >= 1, and rnd_0(x) = x. It rounds half up.
- sat_W(x) clamps x to [-2^(W-1), 2^(W-1) - 1].
- A complex product a·b has the real part a_r b_r - a_i b_i and the imaginary part a_r b_i + a_i b_r, both
  exact. conj(a) negates the imaginary part. A real operand has a zero imaginary part.
- An accumulator holds a real and an imaginary part of 32 bits each. It starts from the stated preload, and
  each term is added or subtracted in the stated order with sat_32 applied to each part after every step.
- Every sum runs over its index in ascending order, unless the step says otherwise.

Inputs of one tone
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Symbol
     - Format
     - Source
   * - G_kj
     - Q(12,9), G_kk real, G_jk = conj(G_kj)
     - Gram store
   * - z_k
     - Q(16,9)
     - tone staging
   * - x_k (spread mean)
     - Q(12,10)
     - ``mean_`` tone beat
   * - w_k, v_k
     - Q(12,10), 0 <= w_k, v_k <= 1024
     - ``mean_`` parameter beat
   * - s2 (noise variance)
     - Q(16,16) unsigned
     - ``mean_`` parameter beat

From each parameter beat the partition also forms, once:

- the normalized noise variance: sn is the number of leading zeros of s2 in 16 bits (sn = 15 and
  s2 taken as 1 when s2 = 0), and sm = floor((s2 · 2^sn) / 32), so that 1024 <= sm <= 2047;
- om_k = 1024 - v_k, which is 1 - v_k as Q(12,10);
- the weight products ww_kj = rnd_10(w_k · w_j) for k <= j, Q(12,10), at most 1024.

A tone that names a parameter set does not start before these are formed.

Reciprocal
~~~~~~~~~~

The reciprocal unit takes a positive 12-bit integer a (1 to 2047) and returns the pair (rm, n). n is the
shift (0 to 10) for which a · 2^n lies in [1024, 2047], and rm = min(2047, floor(2^21 / (a · 2^n))).

Steps
~~~~~

Every quantity below is written once and read by later steps only.

1. Residual, for k = 0 to 7: preload z_k · 2^10, subtract G_kj · x_j for j = 0 to 7, and
   r_k = sat_12(rnd_10(acc)), Q(12,9).
2. Weighted residual: t_k = sat_12(rnd_10(w_k · r_k)), Q(12,9).
3. Scaling, for k <= j: preload s2 · 2^3 when k = j and zero otherwise, add G_kj · ww_kj, and
   A_kj = sat_12(rnd_10(acc)), Q(12,9). A is Hermitian and only k <= j is formed. For i > j, A_ij means
   conj(A_ji).
4. Factorization A = L D L^H, for j = 0 to 7 in turn:

   a. Pivot: preload A_jj · 2^8, subtract C_jk · conj(L_jk) for k = 0 to j-1 (real part only), and
      D_j = max(1, sat_12(rnd_8(acc))), Q(12,9).
   b. (rm_j, n_j) is the reciprocal of D_j.
   c. Column, for i = j+1 to 7: preload A_ij · 2^8, subtract C_ik · conj(L_jk) for k = 0 to j-1, and
      C_ij = sat_12(rnd_8(acc)), Q(12,9).
   d. Scaling of the column, for i = j+1 to 7: L_ij = sat_12(rnd_(13-n_j)(C_ij · rm_j)), Q(12,8).

5. Forward substitution, for i = 0 to 7: preload t_i · 2^8, subtract L_ik · y_k for k = 0 to i-1, and
   y_i = sat_12(rnd_8(acc)), Q(12,9).
6. Diagonal scaling: q_i = sat_12(rnd_(12-n_i)(y_i · rm_i)), Q(12,9).
7. Back substitution, for i = 7 down to 0: preload q_i · 2^8, subtract conj(L_ki) · u_k for k = i+1 to 7,
   and u_i = sat_12(rnd_8(acc)), Q(12,9).
8. Inverse of L, for k = 0 to 6 and i = k+1 to 7: preload -(L_ik · 2^8), subtract L_im · M_mk for
   m = k+1 to i-1, and M_ik = sat_12(rnd_8(acc)), Q(12,8).
9. Scaled pivots: rho_i = min(2047, rnd_(12+sn-n_i)(sm · rm_i)), Q(12,11). rho_i is s2 / D_i.
10. Weighted inverse, for k < i: N_ik = sat_12(rnd_11(M_ik · rho_i)), Q(12,8).
11. Inverse diagonal, for k = 0 to 7: preload 2^19 - rho_k · 2^8, subtract
    Re(conj(M_ik) · N_ik) · 2^3 for i = k+1 to 7, and beta_k = min(2047, max(0, rnd_8(acc))), Q(12,11).
    beta_k is 1 - s2 [A^-1]_kk.
12. Denominator: preload v_k · 2^11, add om_k · beta_k, and den_k = min(2047, max(8, rnd_10(acc))),
    Q(12,11). (rm'_k, n'_k) is the reciprocal of den_k. Because den_k >= 8, n'_k <= 7.
13. Bias term: d_k = sat_16(rnd_(7-n'_k)(beta_k · rm'_k)), Q(16,14).
14. Numerator: preload (w_k · u_k) · 2^2, add beta_k · x_k, and e_k = sat_12(rnd_11(acc)), Q(12,10).
15. Filtered symbol: x~_k = sat_16(rnd_(8-n'_k)(e_k · rm'_k)), Q(16,12).

The partition returns x~_k and d_k on ``eq_``.

Formats between the units of the top
------------------------------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Producer
     - Consumer
   * - LLR
     - Q(8,2)
     - ``s_llr_``, demapper
     - soft mapper, ``m_llr_``
   * - soft symbol mean, one word a symbol in a bank
     - Q(16,14)
     - soft mapper
     - forward transform
   * - spread mean, one word a tone in a bank
     - Q(16,14)
     - forward transform
     - mean distributor
   * - spread mean on ``mean_``
     - Q(12,10), sat_12(rnd_4(bank value))
     - mean distributor
     - partition
   * - residual variance v_k and weight w_k of one allocation
     - Q(12,10)
     - soft mapper
     - mean distributor
   * - filtered symbol, one word a tone in a bank
     - Q(16,12)
     - result collector
     - inverse transform
   * - bias term d_k, summed over the allocation
     - Q(16,14) each
     - result collector
     - bias correction
   * - despread symbol, one word a symbol in a bank
     - Q(16,12)
     - inverse transform
     - demapper

A bank word holds eight layers: layer k takes bits [32k+15:32k] for the real part and [32k+31:32k+16] for
the imaginary part. The forward transform is the unitary DFT, X[m] = M^-1/2 sum_n x[n] e^(-j 2 pi m n / M),
and the inverse transform its inverse, with the sign of the exponent changed.
