cuscus-teq specification
========================

Overview
--------

cuscus-teq is the turbo MMSE equalizer of a massive-MIMO uplink baseband. It equalizes DFT-spread OFDM
allocations of 12 to 192 tones for eight layers. Soft interference cancellation uses the decoder's a priori
LLRs, and the block returns max-log extrinsic LLRs to the decoder. You run one pass of an allocation for each
descriptor that you write over AHB-Lite. A first pass has no prior, and each later pass uses the decoder's
answer to the pass before.

The block is one top level with four identical hardened partitions. The top holds the shared logic: the
soft mapper, a radix-2/3 DFT engine on four SRAM banks, the bias correction and demapper, the descriptor
queue and the registers. Each partition holds a quarter of an allocation's tones, interleaved, and computes
the equalizer of each of its tones on an array of complex multiply-accumulate lanes. The design is built on
ASAP7 with the approved cell list, with 16 SRAM macros. The plan estimated about 134,000 placed cells
(29,000 a partition and 18,000 at the top). As built, the first synthesis gave 90,278 cells a partition and
87,488 at the top, about 450,000 in all, and placement brings a partition to 100,522. Hold repair at the
SRAM inputs and on the scan paths will add an estimated 3,000 to 5,000 cells at each level.

.. list-table:: Levels
   :header-rows: 1

   * - Level
     - Module and sign-off name
     - Instances
   * - top
     - ``cuscus_teq``
     - one
   * - partition
     - ``teq_partition``
     - ``u_partition0`` to ``u_partition3``, placed NW, NE, SW and SE

Tone m of an allocation goes to partition m mod 4. The block equalizes one tone every 32 core cycles. The SoC
carries 16 instances, which together sustain 16 x 850 MHz / 32 = 425 M tones/s. Two 100 MHz carriers at eight
uplink layers with one turbo iteration need 2 carriers x 3,276 tones x 28,000 symbols/s x 2 passes =
367 M tones/s. The instances therefore run at 86% of their rate.

Equalization
------------

The equalizer follows the turbo MMSE-SIC receiver of *Design of High Performance MIMO Receivers for
LTE/LTE-A Uplink* (Section III.C) and the conventional SIC-MMSE detector of *Design of Turbo MIMO Wireless
Communications* (Section 5.2.3). This section derives the filter that the partitions compute. Partition
arithmetic fixes its steps and word lengths.

For tone m the partition holds the Gram matrix G = H^H H, the matched-filter vector z = H^H y, the spread
soft means x of the eight layers, the noise variance s2 and one residual variance v_k a layer. The soft means
and their variance follow equations 20 and 21 of the LTE uplink paper, and equations 5.3 and 5.4 of the
thesis. Because the DFT spreads each symbol's error over all tones of the allocation, v_k is the mean of the
symbol variances and is the same on all tones (LTE uplink paper, equation 23). W is diag(w_k) with
w_k = sqrt(v_k).

Per-layer filter
~~~~~~~~~~~~~~~~

The filter of equation 14 of the LTE uplink paper detects layer k after the means of the other layers have
been removed. The other layers count with their residual variance and layer k with unit variance. On
the matched-filter side, with the noise variance written out, it becomes

  x^_k = e_k^T A_k^-1 W_k (z - G x^(k)), with A_k = W_k G W_k + s2 I,

where W_k is W with entry k set to 1 and x^(k) is x with entry k set to 0. On each tone the symbols of layer k
come out with the gain d_k = [A_k^-1 W_k G W_k]_kk. After the inverse DFT the layer sees the bias mu_k, the
mean of d_k over the allocation (equation 17), and the noise variance mu_k (1 - mu_k) (equation 18). The
demapper uses both (see Soft mapper and demapper arithmetic).

Solving this form would take eight factorizations a tone, one for each A_k. The partitions factor one matrix
instead.

One factorization for all layers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Let A = W G W + s2 I and let S be the identity with entry k replaced by 1 / w_k. Then
A_k = S A S - c e_k e_k^T with c = s2 (1 / v_k - 1), which is a rank-one change of S A S. The
Sherman-Morrison identity gives row k of the inverse as

  e_k^T A_k^-1 = w_k e_k^T A^-1 S^-1 / (v_k + (1 - v_k) beta_k), with beta_k = 1 - s2 [A^-1]_kk.

Applied to x^_k and d_k, and with e_k^T A^-1 W G W e_k = beta_k, this row gives

  x^_k = (w_k u_k + beta_k x_k) / (v_k + (1 - v_k) beta_k), with u = A^-1 W (z - G x),

  d_k = beta_k / (v_k + (1 - v_k) beta_k).

All layers now share the residual r = z - G x, from which all means have been removed, and the
factorization A = L D L^H. The mean x_k of layer k returns through beta_k, and the filter does not use a
layer's prior for that layer. x^_k is the filtered symbol x~_k of Partition arithmetic. The partition solves
u by forward substitution, division by D and back substitution, and it forms [A^-1]_kk from the inverse of L
and the pivots D (Partition arithmetic, steps 4 to 11). beta_k lies in [0, 1). It is the gain that layer k
would have at variance v_k. With gamma_k = d_k / (1 - d_k), the layer's SINR on the tone (the per-tone form
of equation 19), the same algebra gives

  beta_k = v_k gamma_k / (1 + v_k gamma_k).

Floor of the residual variance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A layer whose prior LLRs are all saturated has v_k = 0. Row and column k of A are then s2 e_k, beta_k is 0
and both quotients are 0/0, although the per-layer filter still has a finite answer, because A_k keeps the
layer's channel norm. The soft mapper therefore limits v_k to at least v_min = 2^-8, which is 4 LSB of
Q(12,10).

The floor follows from the word length of beta_k, which is Q(12,11) with an LSB of 2^-11. A layer at the floor
has beta_k = v_min gamma_k / (1 + v_min gamma_k). At the weakest layer SINR supported, 0 dB, that is about
2^-8, or 8 LSB. A relative error e in beta_k moves d_k by e v_k / den_k, which is close to e / (1 + gamma_k)
for a layer at the floor. Half an LSB of rounding in beta_k therefore moves d_k by about 3% at 0 dB. At higher
SINR beta_k holds more LSB: 119 at 12 dB and 1,014 at 24 dB. A floor of 2^-9 would halve the count at 0 dB. A
higher floor would count a converged layer as more residual interference to the other layers. The denominator
den_k = v_k + (1 - v_k) beta_k is at least v_k and thus at least v_min, which is 8 LSB of Q(12,11). Step 12
limits den_k to that value.

Accuracy of the fixed-point chain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reference model (``model/``) implements the arithmetic of this specification bit for bit. Its chain test
compares a whole pass with a floating-point pass that uses the per-layer filter above. Each case runs three
48-tone allocations with QPSK to 256-QAM across the layers, random channels of N_r = 16 to 32 receive
antennas, with every entry of H of variance 1/N_r, so that G_kk averages 1 (512 LSB), and consistent Gaussian
priors. The output error is the rms difference of the unbiased despread symbols as a fraction of the
effective noise rms. The LLR error is the rms LLR difference relative to the rms of the floating-point LLRs.
The test limits are 0.3 for the output error (0.6 on floored layers), 0.35 for the LLR error and 99% for sign
agreement on the LLRs whose floating-point magnitude is above 1. The mean SINR is 10 log10(mu_k / (1 - mu_k))
of the floating-point pass, averaged over the layers.

.. list-table:: Fixed-point chain against the per-layer filter, as measured by the model's tests
   :header-rows: 1

   * - Priors
     - SNR
     - Mean SINR
     - Output error, other layers
     - Output error, floored layers
     - LLR error
     - Sign agreement
   * - none saturated
     - 12 dB
     - 10.5 dB
     - 0.04
     - none
     - 0.105
     - 100%
   * - layer 3 saturated
     - 12 dB
     - 10.7 dB
     - 0.08
     - 0.26
     - 0.151
     - 100%
   * - all layers saturated
     - 12 dB
     - 11.8 dB
     - none
     - 0.16
     - 0.117
     - 100%
   * - all layers saturated
     - 24 dB
     - 23.8 dB
     - none
     - 0.46
     - 0.158
     - 98.4%
   * - none saturated
     - 24 dB
     - 22.1 dB
     - 0.19
     - none
     - 0.061
     - 99.7%

In the zero-over-zero case, with G_00 = G_11 = 1, G_01 = 0.5, the other layers independent, s2 = 0.1 and
v_0 = 0, the per-layer filter gives d_0 = 0.8854. The fixed-point partition gives 0 at v_0 = 0 and 0.8821
at v_0 = 2^-8.

A layer at the floor beside a strong layer is the hardest case for the pivots. With G_00 = 2000 LSB and
v_0 = 1, G_11 = 20 LSB and v_1 = 2^-8, the other layers at 512 LSB, weak coupling and s2 = 20 · 2^7 LSB
(0 dB SNR on layer 1), the per-layer filter gives d_1 = 0.4997 and the partition 0.4998. Layer 1 adds
v_1 G_11 = 0.08 LSB of Q(12,9) to its diagonal, which a 12-bit A would round away. It is kept by the
diagonal and the pivots in Q(20,16) and by forming rho_i as 1 - (D_i - s2) / D_i (Scaling of A and the
pivots).

With every layer at the floor at 24 dB the output error is 0.46 of the noise rms, within its limit, but sign
agreement on the 256-QAM layer is 98.4% against the 99% limit (6 of 380 confident LLRs on one allocation).
The model's test of this case is kept as an expected failure. You should treat 12 dB as the SNR at which the
arithmetic meets every limit, and 24 dB as meeting the output error limits only.

The ports, stream formats, registers and descriptors are given in the Interface document, which goes with
this specification.

Fixed-point notation
--------------------

Q(W,F) is a W-bit two's complement integer whose value is the integer times 2^-F. Every step of the
arithmetic below works on the integers.

- rnd_s(x) = floor((x + 2^(s-1)) / 2^s) for s >= 1, and rnd_0(x) = x. It rounds half up.
- sat_W(x) clamps x to [-2^(W-1), 2^(W-1) - 1].
- A complex product a·b has the real part a_r b_r - a_i b_i and the imaginary part a_r b_i + a_i b_r, both
  exact. conj(a) negates the imaginary part. A real operand has a zero imaginary part.
- An accumulator holds a real and an imaginary part of 32 bits each. It starts from the stated preload, and
  each term is added or subtracted in the stated order with sat_32 applied to each part after every step.
- Every sum runs over its index in ascending order, unless the step says otherwise.

.. include:: mapper.rst

.. include:: transform.rst

Partition arithmetic
--------------------

This section gives the equalizer of one tone, as derived in Equalization, bit for bit.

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

- the scale exponent g, the largest integer from 0 to 4 for which every w_k · 2^g is at most 1024 and
  s2 · 4^g is below 2^16;
- the scaled weights w'_k = w_k · 2^g, Q(12,10), and the scaled noise variance s2' = s2 · 4^g, Q(16,16);
- om_k = 1024 - v_k, which is 1 - v_k as Q(12,10);
- the weight products ww_kj = rnd_10(w'_k · w'_j) for k <= j, Q(12,10), at most 1024.

A tone that names a parameter set does not start before these are formed.

Reciprocal
~~~~~~~~~~

The reciprocal unit takes a positive 12-bit integer a (1 to 2047) and returns the pair (rm, n). n is the
shift (0 to 10) for which a · 2^n lies in [1024, 2047], and rm = min(2047, floor(2^21 / (a · 2^n))).

A pivot D in Q(20,16) lies in [2^7, 2^18 - 1]. Its reciprocal (rm, n) takes the shift n (0 to 10) for which
D · 2^n lies in [2^17, 2^18 - 1], and rm = min(2047, floor(2^21 / floor(D · 2^n / 2^7))). Only the first
11 bits of D enter rm, and n is the same as for a Q(12,9) pivot of the same value.

Scaling of A and the pivots
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With every layer at the floor, A = W G W + s2 I is about 2^-8 G + s2 I, so a 12-bit A would keep only a
few LSB in each pivot. The partition therefore works on the weights w'_k = 2^g w_k and the noise variance
s2' = 4^g s2, which give A' = 4^g A. The factors L and M do not change, u becomes 2^-g u, and w'_k u'_k equals
w_k u_k, so x~_k and d_k keep their meaning without a correction step. rho_i = s2' / D'_i is the same as
s2 / D_i. g is set by the largest weight, so at least one diagonal entry keeps its full range, and by s2, so
that s2' stays within 16 bits.

g does not help a floored layer beside a strong one, because the strong layer's weight holds g at 0. Its
share of the diagonal, v_k G_kk, can then be a small part of an LSB of Q(12,9). The diagonal of A and the
pivots are therefore carried in Q(20,16), within the pivot range of 2^-9 to 4. beta_k of such a layer is
1 - rho_k with rho_k close to 1, and rho_k computed as s2 rm_k would carry the relative error of rm (about
2^-10) into the few LSB of beta_k. Where rho_i is above 1/2, step 9 forms it as 1 - (D_i - s2') / D_i, so
that the error of rm falls on the small difference instead. rho_i is Q(16,16) for the preload of step 11 and
enters the products of step 10 with its first 11 bits.

Steps
~~~~~

Every quantity below is written once and read by later steps only.

1. Residual, for k = 0 to 7: preload z_k · 2^10, subtract G_kj · x_j for j = 0 to 7, and
   r_k = sat_12(rnd_10(acc)), Q(12,9).
2. Weighted residual: t_k = sat_12(rnd_10(w'_k · r_k)), Q(12,9).
3. Scaling, for k <= j: preload s2' · 2^3 when k = j and zero otherwise, and add G_kj · ww_kj. The diagonal
   is A_kk = min(2^18 - 1, max(2^7, rnd_3(acc))), Q(20,16), and every other entry
   A_kj = sat_12(rnd_10(acc)), Q(12,9). A is Hermitian and only k <= j is formed. For i > j, A_ij means
   conj(A_ji).
4. Factorization A = L D L^H, for j = 0 to 7 in turn:

   a. Pivot: preload A_jj · 2, subtract C_jk · conj(L_jk) for k = 0 to j-1 (real part only), and
      D_j = min(2^18 - 1, max(2^7, rnd_1(acc))), Q(20,16).
   b. (rm_j, n_j) is the pivot reciprocal of D_j.
   c. Column, for i = j+1 to 7: preload A_ij · 2^8, subtract C_ik · conj(L_jk) for k = 0 to j-1, and
      C_ij = sat_12(rnd_8(acc)), Q(12,9). For j = 0 nothing is subtracted, and C_i0 is conj(A_0i) exactly,
      without sat_12, so its imaginary part can be 2048.
   d. Scaling of the column, for i = j+1 to 7: L_ij = sat_12(rnd_(13-n_j)(C_ij · rm_j)), Q(12,8).

5. Forward substitution, for i = 0 to 7: preload t_i · 2^8, subtract L_ik · y_k for k = 0 to i-1, and
   y_i = sat_12(rnd_8(acc)), Q(12,9).
6. Diagonal scaling: q_i = sat_12(rnd_(12-n_i)(y_i · rm_i)), Q(12,9).
7. Back substitution, for i = 7 down to 0: preload q_i · 2^8, subtract conj(L_ki) · u_k for k = i+1 to 7,
   and u_i = sat_12(rnd_8(acc)), Q(12,9).
8. Inverse of L, for k = 0 to 6 and i = k+1 to 7: preload -(L_ik · 2^8), subtract L_im · M_mk for
   m = k+1 to i-1, and M_ik = sat_12(rnd_8(acc)), Q(12,8).
9. Scaled pivots: P_i = s2' · rm_i when 2 s2' <= D_i, and P_i = 2^(28-n_i) - max(0, D_i - s2') · rm_i
   otherwise. rho_i = min(2^16 - 1, max(0, rnd_(12-n_i)(P_i))), Q(16,16) unsigned. rho_i is s2 / D_i.
10. Weighted inverse, for k < i: N_ik = sat_12(rnd_11(M_ik · floor(rho_i / 2^5))), Q(12,8).
11. Inverse diagonal, for k = 0 to 7: preload 2^19 - rho_k · 2^3, subtract
    Re(conj(M_ik) · N_ik) · 2^3 for i = k+1 to 7, and beta_k = min(2047, max(0, rnd_8(acc))), Q(12,11).
    beta_k is 1 - s2 [A^-1]_kk.
12. Denominator: preload v_k · 2^11, add om_k · beta_k, and den_k = min(2047, max(8, rnd_10(acc))),
    Q(12,11). (rm'_k, n'_k) is the reciprocal of den_k. Because den_k >= 8, n'_k <= 7.
13. Bias term: d_k = sat_16(rnd_(7-n'_k)(beta_k · rm'_k)), Q(16,14).
14. Numerator: preload (w'_k · u_k) · 2^2, add beta_k · x_k, and e_k = sat_12(rnd_12(acc)), Q(12,9).
    The numerator is kept with one integer bit more than the means, because a spread symbol's real or
    imaginary part can exceed 2.
15. Filtered symbol: x~_k = sat_16(rnd_(7-n'_k)(e_k · rm'_k)), Q(16,12).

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

.. include:: top_units.rst

Descriptor queue
----------------

You start each pass by writing its descriptor to ``DESC_LO`` and ``DESC_HI`` and then writing ``PUSH`` (see
Interface). The queue holds four descriptors of 49 bits. Its write half runs on ``hclk`` and its read half on
``clk``. The two halves exchange 3-bit Gray-coded pointers through two-flop synchronizers, and the entries
are read on ``clk`` only after the write pointer that covers them has crossed. ``STATUS`` counts the
descriptors against the synchronized read pointer, and a pop shows there two or three ``hclk`` cycles late.

Each reset enters the other domain through a reset synchronizer (``teq_reset_sync``), which asserts at once
and releases two edges of the receiving clock after the reset ends. On ``hclk`` the synchronizer of the core
reset is followed by one plain flop, ``core_ready``, the only ``hclk`` flop that samples the asynchronous fall
of the core reset. It clears the write half, gives ``STATUS`` [4] and the check of a ``PUSH`` against the
core, and clears the synchronizers of ``DONE`` and ``STATUS`` [13:8], whose values read as zero while it is
low. ``core_ready`` falls on the first ``hclk`` edge after ``rst_n`` falls, or on the second where the fall
comes within a setup time of the first, and rises three ``hclk`` edges after the synchronized core reset
``core_rst_n`` rises.

The read half stays in reset until the release of the ``hclk`` synchronizer has crossed back into ``clk``
through two flops. A core reset of any width therefore clears both halves before the read half runs again.
The read half is cleared from one ``clk`` flop of its reset, so that its pointers and its offer of the head
clear together on one edge, whenever between ``clk`` edges a reset is asserted.

.. list-table::
   :header-rows: 1

   * - Reset
     - Write half, on ``hclk``
     - Read half, on ``clk``
   * - ``hresetn`` alone
     - Cleared on the first ``hclk`` edge with ``hresetn`` low, since the fabric logic uses ``hresetn``
       directly as a synchronous reset. Waiting descriptors are lost. ``core_ready`` keeps its value.
     - Cleared through the synchronizer on ``clk`` until two ``clk`` edges after ``hresetn`` rises. The head
       stops being offered one ``clk`` edge after ``hresetn`` falls, and descriptors that the core has
       already taken run to their end.
   * - ``rst_n`` alone
     - Held cleared while ``core_ready`` is low. Waiting descriptors are lost.
     - Cleared with the core, and held in reset until the release of the ``hclk`` synchronizer has
       crossed into ``clk``.

No port accepts a transfer while the logic behind it is in reset. What you see at the ports and registers in
each case, and how you resume after it, is given in Resets in Interface.

Pipeline
--------

Data flow
~~~~~~~~~

One pass of an allocation of M tones moves through the units of the top and the partitions as follows:

1. The soft mapper takes 4M beats of a priori LLRs from ``s_llr_``, writes the soft mean of each symbol to a
   bank and forms v_k and w_k of each layer.
2. The forward transform spreads the means over the tones, moving between two banks.
3. The ingest loads each tone's four Gram words and its tone word into partition m mod 4 over ``load_``.
4. The mean distributor sends the tone's spread means to the same partition over ``mean_``, with the
   allocation's pass parameters ahead of its first tone.
5. The partition equalizes the tone and returns x~ and d on ``eq_``.
6. The result collector writes x~ over the tone's means in the same bank word and sums d_k over the
   allocation.
7. The inverse transform despreads x~, and the demapper corrects the bias and sends 4M beats of extrinsic
   LLRs on ``m_llr_``.

A pass without prior skips steps 1 and 2. The distributor then sends zero means with v_k = 1. The ingest
and the soft mapper take only the beats that carry the descriptor's tag on TUSER, and the demapper's beats
carry it on ``m_llr_tuser``.

Transform work queue and banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four banks hold 256 words each, one word a tone or a symbol. The allocation in the partitions keeps its
spread means and its results in one bank, in place. Each tone's result is written over its means after they
have been read, and the distributor and the collector each use the bank's port once a tone, or once every
32 cycles. The other three banks serve the transform engine, the soft mapper and the demapper.

The transform engine runs one job at a time and works as a queue beside the partitions, one allocation ahead
of them or behind. When it is free it takes, in this order of priority:

1. The inverse transform and demap of the oldest allocation whose results are complete.
2. The forward transform of the next allocation whose soft means are in a bank.

The soft mapper and the demapper are separate units and run in parallel with each other. A second pass can
wait for the decoder's LLRs without holding up the inverse transform and demap of earlier allocations.

A transform job reads its data from the bank on port A, and each pass writes the other bank. With P passes
the result ends on port A when P is even (12, 72, 96, 108, 144 and 192 tones) and on port B when P is odd
(24, 36 and 48 tones). Transform arithmetic lists the passes of each size. An allocation may start at a base
address inside a bank, so that a small allocation can share a bank with a large one. A 256-word bank holds a
192-tone allocation beside a 48-tone one (240 words) or a 12-tone one (204 words).


Partitions
~~~~~~~~~~

Each partition takes one tone in four. For the block to equalize a tone every 32 cycles, a partition must
finish a tone every 128 cycles. A lane computes one tone at a time, and the partition program issues 471
lane operations a tone (residual, scaling, factorization, substitution, inverse diagonal and outputs) in a
program of 480 cycles. With four lanes each lane has 4 x 128 = 512 cycles a tone, and the program fills 92%
of its issue slots. Three lanes would leave 384 cycles a tone, fewer than the program needs, and five would
fill 74%. The sizing parameter ``LANES`` was set from the first synthesis to 4, the value of 4 and 5 that
brings the partition nearest its 29,000-cell estimate. Both values are far from it (90,278 cells at four
lanes and 107,653 at five), so the estimate is corrected below rather than the design cut.

The four tones in flight share one pipelined reciprocal unit, which serves 16 reciprocals a tone (8 pivots
and 8 denominators). The pivot recurrence of the factorization (reciprocal, column scaling and the update of
the next diagonal) closes in 12 cycles through the lane bypasses, and the saturating accumulate in one cycle.
Working storage of the tones in flight is a flip-flop register file, since the approved list has no latch.
The lane operand multiplexers have a separate register stage ahead of the multipliers, and the Gram SRAM
output goes straight into the operand registers.

A lane takes the next tone as soon as it is free, whatever allocation that tone belongs to. Because each tone
names one of two parameter sets on ``mean_``, an allocation's first tones can follow the previous allocation's
last tones without a gap. Sizes that are not a multiple of 16 tones (24, 36, 72 and 108) therefore still
run at 32 cycles a tone, and 12-tone allocations at about 37.6 (see Throughput in Scheduling).

A partition stages up to 64 tones. The Gram store holds four words a tone for 64 slots, and the tone
staging holds 64 tone words, which are the 48 tones of a 192-tone allocation and 16 of the next.

.. include:: scheduler.rst

Throughput
----------

The partitions take 32M cycles for an allocation of M tones. The transform engine takes 4 complex values a
cycle, so a pass over the 8M values of an allocation takes 2M cycles and a transform of P passes takes 2MP.
The soft map and the demap each take 4M cycles, one beat a cycle, in parallel with each other. A pass with
prior therefore keeps the transform side busy for 2MP + 4M + 2MP = 4M(P + 1) cycles, and a pass without
prior for 2MP + 4M. The table compares the transform side with the partitions for passes with prior. Pass
latencies come on top of the transform figures and must fit in the slack. So do the set-up times of the
soft mapper and the demapper as built, 65 cycles from the mapper's last bank word to its done pulse and 59
cycles from the demapper's start to its first read (see Soft mapper and demapper arithmetic).

.. list-table:: Sustained rate for back-to-back passes with prior
   :header-rows: 1

   * - Tones M
     - Passes P
     - Transform side, 4M(P + 1)
     - Partitions, 32M
     - Slack
     - Expected cycles a tone
   * - 12
     - 2
     - 144
     - 384
     - 240
     - about 37.6
   * - 24
     - 3
     - 384
     - 768
     - 384
     - 32
   * - 36
     - 3
     - 576
     - 1,152
     - 576
     - 32
   * - 48
     - 3
     - 768
     - 1,536
     - 768
     - 32
   * - 72
     - 4
     - 1,440
     - 2,304
     - 864
     - 32
   * - 96
     - 4
     - 1,920
     - 3,072
     - 1,152
     - 32
   * - 108
     - 4
     - 2,160
     - 3,456
     - 1,296
     - 32
   * - 144
     - 4
     - 2,880
     - 4,608
     - 1,728
     - 32
   * - 192
     - 4
     - 3,840
     - 6,144
     - 2,304
     - 32
   * - 192 and 12, alternating
     - 4 and 2
     - 3,984 a pair
     - 6,528 a pair
     - 2,544
     - 32
   * - 192 and 48, alternating
     - 4 and 3
     - 4,608 a pair
     - 7,680 a pair
     - 3,072
     - 32

In the mixed sequences the small allocation's time in the partitions (384 or 1,536 cycles) is shorter than the
inverse transform and demap of the 192-tone allocation before it (2,304 cycles). The engine therefore runs
ahead. While the partitions work on a 192-tone allocation, the engine finishes the forward transforms of
the small allocation and of the next 192-tone one. The inverse transform and demap of a 192-tone allocation
can then end while the partitions work on the next 192-tone allocation. The small allocation shares a bank
with a large one at a base address.

Bench figures
~~~~~~~~~~~~~

The top-level testbench prints ``FIGURE`` lines for the runs ``workload``, ``mixed`` and ``small``. A figure
counts the core cycles from the last ``m_llr_`` beat of one pass to that of a later pass, over the tones of
the passes after the first one counted. After its last tone leaves the partitions, an allocation still
needs its inverse transform and demap, 2MP + 4M cycles. When the first and the last pass counted differ in
size, the figure moves away from 32 by the difference of these two times over the tones counted. Pass
latencies and set-up times are left out of the expected figures below. The last column gives the figures of
the runs ``workload``, ``mixed`` and ``small`` of ``tb/run_bench.sh`` on the RTL with allocation tags and
the soft mapper and demapper at 4 cycles a symbol.

.. list-table::
   :header-rows: 1

   * - Run and figure
     - Passes counted
     - Tones counted
     - Expected
     - Bench
   * - ``workload``, ``tone_cycles``
     - six of 192 tones
     - 960
     - 32.0
     - 32.00
   * - ``mixed``, ``tone_cycles``
     - 192, 12, 192, 12, 192, 48, 192, 48
     - 696
     - about 29.4 (32 + (480 - 2,304) / 696)
     - 30.54
   * - ``mixed``, ``mixed_tone_cycles``
     - the first five, 192, 12, 192, 12, 192
     - 408
     - 32.0
     - 32.63
   * - ``mixed``, ``mixed_48_tone_cycles``
     - the fifth to the seventh, 192, 48, 192
     - 240
     - 32.0
     - 32.00
   * - ``small``, ``tone_cycles``
     - 12, 12, 12, 72, 72, 72, 108, 108, 108, in that order
     - 564
     - about 34.1 (32 + (1,296 - 96) / 564)
     - 35.54

The workload run gives the block's figure for the rate of 32 cycles a tone. The testbench compares the
``workload`` figure and the two partial ``mixed`` figures with 32. A figure above it prints a ``MISS`` line,
which ``tb/run_bench.sh`` lists at the end, and leaves the verdict of the run to its data checks. The 192 and
12 mix misses by 0.63 cycles a tone, and the ``small`` run ends 1.4 cycles a tone above its estimate. Both
contain 12-tone allocations, which the spine testbench also finds short of 32 cycles a tone with the units'
timing and within 0.3 of it with results 512 cycles after the tone starts (see Throughput in Scheduling).
That points to the partition's latency of 640 cycles at 12 tones. The top-level testbench has not been run
with a shorter latency to confirm it.

Order of the descriptors
~~~~~~~~~~~~~~~~~~~~~~~~

The core takes descriptors in queue order. A second pass cannot start its forward transform before the
decoder has answered the first pass, and the partitions idle while it waits. After the partitions finish the
first pass of an allocation, the second pass needs the first pass's inverse transform and demap (2MP + 4M),
the decoder's time T_dec from the last extrinsic LLR to the first a priori LLR, the soft map (4M) and the
forward transform (2MP), in all 4M(P + 2) + T_dec cycles, to which the partition's latency and the set-up
times of the units add. To avoid idle time, queue other allocations between the two passes of an allocation
that keep the partitions busy for at least that long, at 32 cycles a tone.

Descriptor order in Scheduling gives that time as built, the turnaround, from the job trace of the spine
testbench with the units' timing and T_dec = 0. It is 5,516 cycles for 192 tones, so for two 192-tone
allocations A and B the order A1, B1, A2, B2 keeps the partitions busy if T_dec is at most 6,144 - 5,516 = 628
cycles (0.74 us). With two allocations between the passes (A1, B1, C1, A2, B2, C2) T_dec may be up to
2 x 6,144 - 5,516 = 6,772 cycles (8.0 us). The queue's four entries limit how far ahead you can push.

Floorplan and clocking
----------------------

Partition outline
~~~~~~~~~~~~~~~~~

The partition is a 3:2 rectangle, wide side horizontal, at 54% utilization. Utilization is the sign-off
figure: standard cells (taps, clock tree, repair and hold buffers included, fill and decap excluded) and
macros over the core area, measured on the routed partition. The flow projects the routed cell area from the
synthesized netlist with scan, clock tree and hold growth included, and sizes the core from it.

.. list-table:: Partition core, planned estimate
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - macros
     - two of 16.72 x 84 um and one of 33.25 x 46.8 um
     - 4,365 um²
   * - routed standard cells
     - 29,000 cells with scan, tree and hold growth (estimate)
     - about 5,800 um²
   * - core area
     - (cells + macros) / 0.54
     - about 18,800 um²
   * - height H_p
     - sqrt(area / 1.5)
     - 112 um
   * - width
     - 1.5 H_p
     - 168 um

The estimate above is the plan's. The first synthesis gave 90,278 cells, over three times the estimate
(see Partitions), so the flow sizes the core from the synthesized cell area instead. The table gives the
partition as built in the placement record of 2026-12-20.

.. list-table:: Partition core, as built
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - standard cells after the scan swap
     - synthesized netlist
     - 12,929 um²
   * - routed standard cells
     - x 1.24 for clock tree, repair and hold buffers
     - 16,032 um²
   * - core area
     - (cells + 4,365 um² of macros) / 0.54
     - 37,772 um²
   * - core
     - 3:2
     - 238.5 x 159.3 um
   * - die
     - core and a 2.16 um margin
     - 242.8 x 163.6 um
   * - utilization after placement and repair
     - 100,522 cells and the macros over the core
     - 48.4%

The three SRAMs stand in two columns at the west edge, mirrored (MY) so that their pin edges face the lane
array. One Gram macro and the staging macro share the westmost column, and the other Gram macro stands east
of them, nearest the operand registers, because the Gram read to the operand register is a single-cycle
path. At 84 um, 84 um and 46.8 um the three macros do not fit one column of the 159 um core. Macros keep a
2 um halo and 12 um channels between them.

All 957 pins are on the east edge, which faces the spine when the partition sits at NW, spread over the
edge in bus order (``load_``, ``clk``, ``rst_n``, ``mean_``, ``eq_``, ``scan_``) on M4. The plan puts them
on M4 and M6, but the kit's M4 and M6 tracks are offset differently, so a copy mirrored top to bottom (SW
and SE) cannot keep pins of both layers on the top's tracks. Over 159 um the 957 pins take one M4 track in
three. The boundary registers sit along the east edge. Signals route on M2 to M6. The partition's power
pins are its M6 straps.

Top outline
~~~~~~~~~~~

The top is a 2:1 rectangle with a partition in each corner and the spine between them. The partitions are
mirrored so that all pin edges face the spine (NW R0, NE MY, SW MX, SE R180). A plain channel of width c
separates the north and south partitions on each side and holds only routing and repeaters. With W_p = 1.5 H_p
the top is 2 W_p + S wide and 2 H_p + c high, and the 2:1 shape gives the spine width

  S = 4 H_p + 2c - 2 W_p = H_p + 2c.

.. list-table:: Top, planned estimate
   :header-rows: 1

   * - Quantity
     - Value
   * - channel c
     - 12 um (the limit)
   * - spine S
     - 112 + 2 x 12 = 136 um
   * - top
     - 472 x 236 um

The flow applies the same formula to the outline of the partition as built. With the 238.4 x 160.4 um die
of the partition and c = 12 um, the top's core is 665.6 x 332.9 um and its spine 188.8 um wide.

The channels hold no rows, so they carry routing alone. Every port enters at one of the spine's two ends on
M5, where each end offers about 3,900 tracks across its 188.8 um: the clocks, the resets, AHB-Lite,
``s_gram_`` and ``s_tone_`` at the north end (624 pins, about 0.3 um apart), and the scan ports, ``s_llr_`` and
``m_llr_`` at the south end (624 pins). The plan put ``s_tone_`` in the west channel and the LLR streams in
the east channel. At 12 um a channel's mouth offers 250 M4 and 187 M6 tracks, which the 267 tone signals or the
278 LLR signals nearly fill, and their pins, 240 um from the spine, pulled the stream logic into the channels.
The placer then put about 11,500 cells there, and global routing overflowed at the west channel's mouth and
detoured the LLR outputs over the partitions (a -2,874 ps path after 60 extra rounds). Placement blockages
over the channels did not change the global placer's result, so the rows themselves are cut back to the
spine.

Spine
~~~~~

The four transform banks (33.25 x 84 um each) form a 2x2 block at mid-height, 4 um apart vertically and
mirrored so that their pin edges face the transform engine between the two columns. Across the spine's
132 um this leaves 14 um on each side for the partitions' bus registers, which sit at the spine edge facing
their partition, and 37.5 um between the bank columns for the engine. The placer puts the soft mapper and
the demapper toward the south end, where the LLR ports enter. AHB-Lite, the register file, the clock-domain
crossings and the tone input are at the north end.

Routing layers
~~~~~~~~~~~~~~

The top routes signals on M2 to M7. M7 tracks run vertically at a 64 nm pitch, and every third one over the
whole outline is reserved for the SoC's buses, starting with the first track at the west edge. Nothing of
the top (signal, clock or via landing) may use a reserved track. On the 672 um core that reserves 3,525 of
10,573 tracks. M8 and M9 carry power.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The static IR drop limit of 2% a rail (12.6 mV at 0.63 V) is shared between the levels because their drops
add. The partition takes 0.5% (3.2 mV) from its M6 straps to its cells. The top takes 1.5% (9.5 mV) from the
bumps to the partitions' straps and the spine's cells, since it carries the current of all four partitions.

.. list-table::
   :header-rows: 1

   * - Level
     - Grid
   * - partition
     - M1 and M2 rails on the cell rows, M5 and M6 straps at a 5.4 um pitch, M4 to M5 vias to the SRAM
       supply pins
   * - top
     - M9 straps 2.0 um wide at a 40 um pitch for each rail, the two rails 20 um apart. M8 straps 2.0 um
       wide (both layers' widest) at a 20 um pitch for each rail, in pairs, VDD 4 um above VSS, the first
       pair's VSS strap 6.61 um above the die's south edge, so that neither rail's outermost M8 strap lies
       more than 10.6 um from the die's south or north edge. M7 straps one track wide, VSS and VDD on the
       two free tracks between a pair of reserved ones, every sixth pair (1.152 um), run from the die's
       south edge to its north edge and reach the partitions' M6 straps and the spine's M5 and M6 grid. A
       wider M7 strap would need 72 nm of spacing and could not fit between two reserved tracks.

For analysis the top is fed at the SoC's bumps, modelled as feed points on the M9 straps under a 16 um pad.
Each rail's bumps stand 40 um apart on a square grid, and the two rails are offset by half a pitch. The
pads sit on each rail's M9 straps, VSS from (18.36, 10.36) um and VDD from (38.36, 30.36) um in die
coordinates, 153 VSS and 128 VDD pads in all. A pad lies on its M9 strap over its
whole height, so each pad feeds the strap at five points 3.5 um apart along it, less those beyond the
strap's end in the top row (748 VSS and 640 VDD points, written by ``tools/bump_sources.py``).

The top's analysis must carry the partitions' current. Each partition counts with its own power, SRAMs
included, from the partition's sign-off run on its workload, drawn at its M6 straps, so the top's run needs
that run and cannot pass without it.

Clock trees
~~~~~~~~~~~

The partition builds its ``clk`` tree itself. The top's tree feeds the spine registers, the four banks and the
four partition clock pins. It is balanced to the routed partition's measured insertion delay at both the SS
and the FF corner. The partitions' clock pins do not wait behind the top's tree: each is fed from the clock's
source through a buffer of its own beside its pin, so that it leads the top's registers by about the
partition's insertion delay. Delaying the top's registers to match the partitions instead would put them some
730 ps in, behind delay chains, where OCV and the corners' spread break hold. Each buffer is fed from the clock port through a trunk of BUFx16f repeaters about 90 um apart,
down the spine and across to the partition's pin. The south partitions' pins lie about 390 um from the port
and are reached some 300 ps after it at SS, later than the top's registers less the partition's insertion
delay, so a chain of BUFx4 cells at the root of the top's register tree holds its registers back to the
slowest partition, and a chain ahead of each faster partition's buffer brings that partition to the same
target, to within about half a stage. The partition's insertion delay is the mean clock arrival of its
registers in the routed view at SS, which the flow writes beside each timing view. The early views, after the
partition's clock tree, read it 55 to 73 ps longer, so the top's clock tree and every later stage use the
routed views. The partition's timing views are written one corner a session from an SDC without a
driving cell on the clock, because a driving cell adds about 25 ps to each arc and would hide hold
violations at the top. The views' input constraints are scalars, taken with the partition's SDC driver,
a BUFx4, at each input, so they hold only for a fast input slew. The two inputs whose net fans out inside
the partition, ``mean_valid`` (38 loads) and ``scan_en`` (5), carry a 60 ps ``max_transition`` in the views,
so that the top drives them fast; every other input drives one load, a register or an input buffer, whose
delay and constraint move by up to about 30 ps over the kit's table range of input slew, 5 to 320 ps (the
BUFx2 and SDFHx1 tables at SS), and further beyond it; the sixth pass's routed top gave up to 721 ps at SS. A limit on every input costs the top's spine about 1,400 buffers and its
global routing's timing (seventh pass), and flat timing across the hierarchy is the check of what the
views leave out. The ``hclk`` tree stays in the north end of the spine. Clock gates are the kit's ICG
cells behind ``teq_icg``, and each synchronizer is a wrapper of plain flip-flops.

The SRAM clock pins hang on the register tree, driven from a leaf about 25 ps ahead of their registers. The
SRAM inputs need 50 ps of hold at all corners, and a unit-drive scan flop gives only 25 to 30 ps at FF.
The early clock covers most of the difference without hold buffers. The SRAM input setup paths lose 25 ps of
their slack of about 1 ns, and the SRAM read paths gain 25 ps.

Each partition port is registered inside the partition and again in the spine. A boundary path is thus one
flop-to-flop path through the spine's wiring. The partition's SDC gives the spine's share as follows.

.. list-table:: Partition boundary budget at SS
   :header-rows: 1

   * - Item
     - Figure
   * - spine register clock to output
     - 60 ps
   * - up to 60 um of channel wire with one repeater
     - 45 ps
   * - twice that sum, for OCV, detours at the channel and the mirrored placements, rounded up
     - 250 ps
   * - left inside the partition, 1,176 - 35 - 250
     - 891 ps
   * - minimum output delay on ``eq_``, for 30 ps of residual skew between the trees and the spine
       register's hold
     - -40 ps

The minimum output delay makes the hold repair of the partition pad the boundary paths. The flat timing script
reports hold across the boundary at FF.

Timing targets
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - setup corner
     - SS, 0.63 V, 100 C, 5% OCV
   * - hold corners
     - SS and FF, 5% OCV
   * - ``clk`` uncertainty
     - 35 ps setup, 8 ps hold
   * - ``hclk`` uncertainty
     - 75 ps setup, 8 ps hold
   * - modes
     - functional, and scan shift with both clocks at 100 MHz
   * - SRAM timing
     - typical-only views, 10% derate
   * - SRAM read to operand register
     - one cycle, with 218 ps clock to output plus the derate

The port budgets of the top are in Integration notes.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Use
   * - ``fakeram_256x128``
     - 2 a partition
     - Gram store, both macros read together as one 256-bit word
   * - ``fakeram7_64x256``
     - 1 a partition
     - tone staging
   * - ``fakeram7_256x256``
     - 4 at the top
     - transform banks

Each macro sits behind a wrapper. The macros are single-port without a write mask, and a word is always
written whole. The project's simulation model of each macro overwrites the addressed word on a write and
leaves the read output unchanged. A read returns the word in the next cycle and holds it until the next read.

Scan
----

Scan chains hold at most 500 flops and do not mix clocks, because the approved list has no lockup latch.
Each partition has 32 chains on its ``scan_in`` and ``scan_out`` ports, and the top brings each chain out
on a separate pair of top-level port bits. ``scan_mode`` bypasses the reset synchronizers, so that the
reset pins act directly on the logic in test. The flow stitches the chains after placement, ordered by
location, and keeps the first stage of a synchronizer off the end of a chain. At the top the chains are
stitched again once the clock tree is built, in the tree's depth-first order, so that neighbours on a chain
share most of their clock path and the OCV on the shift hops stays small.

Flops with an asynchronous clear stay off the chains, because the kit has no scan flop with a clear
(``DFFASRHQNx1`` has no scan twin). They are the stages of the reset synchronizers on ``clk`` and on ``hclk``
and six flops at the input ports, the TREADY flop and its write-enable twin in each of the three input
buffers. In test each of those six is cleared directly by ``rst_n``, since ``scan_mode`` bypasses the port's
reset copy. The logic that feeds only them, the compare of the buffer's next fill count with a full buffer,
is not observable in scan, so the patterns do not cover faults in it.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Chains
     - Top port bits
     - Flops at most
   * - each partition
     - ``clk``
     - 32
     - 32p to 32p + 31 for partition p
     - 16,000
   * - top
     - ``clk``
     - 42
     - 128 to 169
     - 21,000
   * - top
     - ``hclk``
     - 2
     - 170 and 171
     - 1,000

The partition's synthesized netlist has 15,472 flops, at most 484 a chain, and the top's 20,829 ``clk`` flops,
at most 496 a chain, and 320 ``hclk`` flops. With 40 chains the top's ``clk`` chains held 521 flops, so the
top has 42. At the 100 MHz shift clock a chain
of 500 flops loads in 5 us.

Power
-----

Power is analysed with the activity of the testbench's workload run, six 192-tone passes back to back with
256-QAM on all layers and a prior. The SRAM views are typical-only, and the analysis uses the estimates
below for the macros.

.. list-table:: SRAM power, estimates
   :header-rows: 1

   * - Macro
     - Each
     - Count
     - Total
   * - ``fakeram_256x128``
     - 4 mW
     - 8
     - 32 mW
   * - ``fakeram7_64x256``
     - 3 mW
     - 4
     - 12 mW
   * - ``fakeram7_256x256``
     - 7 mW
     - 4
     - 28 mW

A partition's SRAMs take an estimated 11 mW and the top's 28 mW, 72 mW for the block.

Approved cell list
------------------

Yield data from the first volume lots produced an approved cell list. It allows:

- no logic cell below unit drive (names with ``xp``)
- no AOI, OAI or other inverting complex gate with three devices in series in either network
- no standalone latch (the ICG clock gates stay)
- SLVT on at most 25% of the cells at each level

``tools/approved_cells.py`` derives the list from the installed Liberty at build time (``make cells``), and
each step of the flow uses it, including synthesis, clock tree, repair, hold fixing and ECO. Synthesis maps
logic to LVT and RVT and flops to LVT, which leaves the SLVT share to repair. Hold fixing uses unit-drive
buffers, since the kit's delay cells are below unit drive. ``tools/cell_report.py`` reports each level from
its routed netlist: the count of off-list instances, which must be zero, and the Vt mix.

The faults found in the plan before the design work, with their fixes and the tests that cover them, are
listed in the Design review document.
