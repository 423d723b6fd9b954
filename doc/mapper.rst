Soft mapper and demapper arithmetic
-----------------------------------

The soft mapper turns the decoder's a priori LLRs into the soft mean of every symbol and into one residual
variance a layer. The demapper corrects the bias of the despread symbols and turns them into max-log
extrinsic LLRs. Both follow the turbo MMSE-SIC receiver of *Design of High Performance MIMO Receivers for
LTE/LTE-A Uplink* (Section III.C, equations 16 to 18 for the bias and equations 20 to 23 for the soft
symbols and their variance). The soft mean and variance are also those of *Design of Turbo MIMO Wireless
Communications* (Section 5.2.3). The notation is that of the partition arithmetic, and every step works on
integers.

Constellations
~~~~~~~~~~~~~~

Layer k uses the modulation code c_k = ``mods`` [2k+1:2k]. Its symbols carry 2B bits, with B = c_k + 1
bits in each dimension. The LTE Gray mapping takes the real part from the even bits b_0, b_2, ... and the
imaginary part from the odd bits b_1, b_3, .... With s_i = 1 - 2 b_i, the bits a_0 to a_(B-1) of one
dimension (a_j = b_(2j) for the real part and a_j = b_(2j+1) for the imaginary part) give the level

  level = s(a_0) (2^(B-1) - s(a_1) (2^(B-2) - ... - s(a_(B-1)))),

an odd integer from -(2^B - 1) to 2^B - 1. The symbol is (level_re + j level_im) / sqrt(N_B), so the half
spacing of the constellation is 1 / sqrt(N_B). The constants of each modulation are listed below.

.. list-table::
   :header-rows: 1

   * - c_k
     - Modulation
     - B
     - N_B
     - N'_B = 4^(4-B) N_B
     - n_B = round(2^(15+B) / sqrt(N_B))
     - C_B = round(2^15 / sqrt(N_B))
     - E_B = round(2^18 / N_B)
   * - 0
     - QPSK
     - 1
     - 2
     - 128
     - 46341
     - 23170
     - 131072
   * - 1
     - 16-QAM
     - 2
     - 10
     - 160
     - 41449
     - 10362
     - 26214
   * - 2
     - 64-QAM
     - 3
     - 42
     - 168
     - 40450
     - 5056
     - 6242
   * - 3
     - 256-QAM
     - 4
     - 170
     - 170
     - 40211
     - 2513
     - 1542

Soft mapper
~~~~~~~~~~~

An LLR l is the Q(8,2) integer of L = ln(P(b=0) / P(b=1)). The expected value of s = 1 - 2b is
tanh(L/2) = tanh(l/8), which the mapper reads from a table as a Q(12,11) integer:

  T(l) = sign(l) min(2047, floor(tanh(abs(l) / 8) 2^11 + 1/2)).

The table is computed in double precision. No entry lies within 0.005 of a rounding boundary, so any
correct evaluation of tanh gives the same integers. abs(T(l)) = 2047 for every abs(l) >= 32, so only 33
magnitudes are distinct. Because the bits of a symbol are independent, the mean of each nested factor is
the same nested form with every s replaced by its expected value.

Every modulation is worked out on the nested form of 256-QAM with four positions j = 0 to 3 a dimension.
The bits a_0 to a_(B-1) of the dimension take positions 0 to B-1, and positions B to 3 are empty. An empty
position acts as s = 0, which turns the 256-QAM level into 2^(4-B) times the level of the modulation. For
position j let t_j = T of the LLR of a_j and h_j = 1 when the position holds a bit, and t_j = 0 and
h_j = 0 when it is empty. For symbol n and layer k, each dimension then gives:

1. Nested factors, Q(16,11): G_4 = 2^11, and for j = 3 down to 1, P_j = t_j G_(j+1) (exact, Q(·,22)) and
   G_j = 2^(15-j) - rnd_11(P_j). Each G_j lies in [2^11, (2^(5-j) - 1) 2^11].
2. Second moment, Q(·,22): E_4 = 2^22, and for j = 3 down to 1,
   E_j = 4^(4-j) 2^22 - 2^(5-j) P_j + h_j E_(j+1). E_1 is the expected squared level and is at most
   225 2^22.
3. Mean level: m = rnd_11(t_0 G_1), Q(16,11).
4. Soft mean: x = rnd_16(m n_B), Q(16,14). This is the value written to the bank.
5. Dimension variance: e = E_1 - m^2, Q(·,22). Rounding can make e slightly negative.

The symbol's variance is then u_k(n) = max(0, rnd_10(e_re + e_im)), Q(·,12), with at most 21 bits. For
QPSK the steps reduce to m = 8 t_0, x = rnd_13(t_0 n_B) and e = 64 (2^22 - t_0^2).

The bank word of symbol n holds x_re of layer k at [32k+15:32k] and x_im at [32k+31:32k+16].

Residual variance and weight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each layer the mapper sums U_k = sum over n of u_k(n) for the M symbols of the allocation. U_k is below
2^29, so the sum is exact. The residual variance is the mean over the allocation normalized to unit symbol
energy, where N'_B is the mean energy of the scaled constellation. It is rounded half up by an exact
integer division and limited to [v_min, 1]:

  v_k = min(1024, max(4, floor((U_k + 2 M N'_B) / (4 M N'_B)))), Q(12,10).

The floor v_min = 4 (2^-8) keeps the partition's filter away from 0/0 when every LLR of a layer is
saturated. You should expect v_k = 4 in that case for every modulation, because T(l) stops at 2047 and
each bit then leaves a variance near 2^-10 in units of its own level. The weight is

  w_k = floor(sqrt(1024 v_k)), Q(12,10),

so that w_k is sqrt(v_k) rounded down, from 64 at the floor to 1024 at v_k = 1. v_k and w_k are computed
after the last beat by two sequential dividers and two sequential square roots, one of each for the even
layers and one for the odd layers.

Demapper
~~~~~~~~

Bias correction
^^^^^^^^^^^^^^^

The bias of layer k is mu_k = dsum_k 2^-14 / M, the mean of d_k over the allocation, where dsum_k is the
collector's exact sum of the M terms d_k of Q(16,14). After the inverse transform a despread symbol is
s~ = mu_k s + n with noise variance mu_k (1 - mu_k). The unbiased symbol s~ / mu_k therefore has the
effective noise variance nu_k = (1 - mu_k) / mu_k. Both scale factors of the max-log LLRs (below) need only
r_k = 1 / (1 - mu_k), because 1 / (mu_k nu_k) = r_k and 1 / nu_k = r_k - 1. The demapper neither forms
1 / mu_k nor divides by mu_k, so mu_k needs no lower limit. The upper limit is 1 - mu_k >= 2^-10, which
keeps r_k at most 1024.

Once an allocation, for every layer, a sequential divider forms the exact quotient

  D_k = max(16 M, 2^14 M - dsum_k),

  R_k = floor(2^26 M / D_k), Q(23,12) unsigned,

so that R_k is r_k with 12 fraction bits, from 4096 (mu_k = 0) to 2^22 (the limit). From R_k and the
constants of the layer's modulation the demapper then forms

- the slope K_k = rnd_15(R_k C_B), Q(22,10) unsigned, which is 4 r_k / sqrt(N_B);
- the step A_k = rnd_24((R_k - 4096) E_B), Q(16,4) unsigned, which is 4 (r_k - 1) / N_B and at most 32736.

Max-log LLRs
^^^^^^^^^^^^

In units of the half spacing, with u = sqrt(N_B) s~ / mu_k, the max-log LLRs of Gray-mapped QAM are
(4 / (N_B nu_k)) lambda_j with lambda_0 = u, lambda_1 = 2^(B-1) - abs(u) and
lambda_j = 2^(B-j) - abs(lambda_(j-1)). The factor and the symbol combine into the slope and the step above.
The demapper reads the despread symbol of layer k from bits [32k+15:32k] (real part) and [32k+31:32k+16]
(imaginary part) of the bank word, each Q(16,12). Each dimension y gives, in Q(21,4) LLR units:

1. Lambda_0 = rnd_18(y K_k).
2. Lambda_j = A_k 2^(B-j) - abs(Lambda_(j-1)) for j = 1 to B-1.

All Lambda_j fit in 21 bits without saturation. The LLR of bit a_j is sat_8(rnd_2(Lambda_j)), Q(8,2), which
goes to slot 2j for the real part and to slot 2j+1 for the imaginary part. A positive LLR favours b = 0,
as on ``s_llr_``. Slots 2B to 7 of the layer are zero.

Rates and stream handling
~~~~~~~~~~~~~~~~~~~~~~~~~

Both units take one beat of two layers a cycle, with a lane for each of its four dimensions, so a symbol
takes 4 cycles and an allocation 4M cycles. The table gives the timing of one job when the other side of
each stream keeps up. A 12-tone job therefore takes about 120 cycles on either unit, against the 384 cycles
that the partitions spend on the allocation.

.. list-table::
   :header-rows: 1

   * - Unit
     - Start of the job
     - End of the job
   * - Soft mapper
     - first bank word written 15 cycles after the start pulse
     - done 65 cycles after the last bank word, which covers 13 cycles a layer in each divider and 11
       more for the last square root
   * - Demapper
     - first bank word read 59 cycles after the start pulse, after two rounds of four divisions and
       the slopes and steps of each layer pair
     - done 15 cycles after the last bank word is read

The soft mapper takes every ``s_llr_`` beat whose TUSER equals the job's tag and drops every other beat
that arrives while the job still owes beats. A dropped beat sets ``llr_tag_drop``, and its data and TLAST
are ignored. The soft mapper raises ``llr_tlast_error`` when TLAST does not mark exactly the 4M-th beat
that it takes. Both flags stay set until a core reset, and the beat count alone ends the job. TREADY is
low while no job is running. The soft mapper's bank writes must be granted in the cycle of the request,
as the bank switch grants them.

The demapper holds its request until the grant and keeps TVALID, TDATA and TLAST on ``m_llr_`` steady until
the beat is taken. Its finished beats wait in a queue of two, and the pipeline stops only while both entries
are occupied. TREADY therefore reaches no more than the queue's read pointer and flags, and a beat can still
leave every cycle.
