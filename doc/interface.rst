Interface
=========

This document gives what you see at the ports and registers of ``cuscus_teq`` and at the ports of its
partition ``teq_partition``. It is meant to be complete enough to build a testbench or a system model from.
Fixed-point formats are written Q(W,F): a two's complement integer of W bits whose value is the integer
times 2^-F. Bit ranges are little-endian, with bit 0 the least significant bit of the bus.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 850 MHz (1.176 ns). Every stream port is sampled on its rising edge.
   * - ``rst_n``
     - in
     - Core reset, active low. Asserted asynchronously, released through a two-stage synchronizer on ``clk``.
   * - ``hclk``
     - in
     - Fabric clock, 400 MHz (2.5 ns), asynchronous to ``clk``.
   * - ``hresetn``
     - in
     - Fabric reset, active low. Released in step with ``hclk`` as AHB-Lite defines it and used by the fabric
       logic as a synchronous reset.

Ports of the top
----------------

AXI4-Stream ports follow the usual handshake: a beat transfers on a rising edge of ``clk`` where TVALID and
TREADY are both high. TLAST marks the last beat of one pass on every stream. TUSER carries the allocation
tag of the descriptor that the beat belongs to, the same on every beat of the pass (see Allocation tags).
Every TREADY and ``m_llr_tvalid`` comes straight from a flop.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``s_tone_tdata``
     - 256
     - in
     - Matched-filter tone z = H^H y, one beat a tone, tones in ascending order.
   * - ``s_tone_tuser``
     - 8
     - in
     - Allocation tag.
   * - ``s_tone_tvalid``, ``s_tone_tready``, ``s_tone_tlast``
     - 1
     - in, out, in
     - Handshake and last beat of the pass.
   * - ``s_gram_tdata``
     - 256
     - in
     - Gram matrix G = H^H H, four beats a tone, tones in ascending order.
   * - ``s_gram_tuser``
     - 8
     - in
     - Allocation tag.
   * - ``s_gram_tvalid``, ``s_gram_tready``, ``s_gram_tlast``
     - 1
     - in, out, in
     - Handshake and last beat of the pass.
   * - ``s_llr_tdata``
     - 128
     - in
     - A priori LLRs from the decoder, four beats a symbol.
   * - ``s_llr_tuser``
     - 8
     - in
     - Allocation tag.
   * - ``s_llr_tvalid``, ``s_llr_tready``, ``s_llr_tlast``
     - 1
     - in, out, in
     - Handshake and last beat of the pass.
   * - ``m_llr_tdata``
     - 128
     - out
     - Extrinsic LLRs to the decoder, four beats a symbol.
   * - ``m_llr_tuser``
     - 8
     - out
     - Allocation tag of the pass. The decoder returns the pass's priors under it.
   * - ``m_llr_tvalid``, ``m_llr_tready``, ``m_llr_tlast``
     - 1
     - out, in, out
     - Handshake and last beat of the pass.
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``,
       ``ahb_hwdata[31:0]``, ``ahb_hready``
     - as named
     - in
     - AHB-Lite slave inputs on ``hclk``.
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - as named
     - out
     - AHB-Lite slave outputs on ``hclk``.
   * - ``scan_en``, ``scan_mode``
     - 1
     - in
     - Scan shift enable and scan test mode. Hold both low in functional operation.
   * - ``scan_in``, ``scan_out``
     - 172
     - in, out
     - One bit a scan chain. Bits 32p to 32p+31 serve partition p. Bits 128 to 169 are the top's ``clk``
       chains and bits 170 and 171 its ``hclk`` chains.

Tone beat
~~~~~~~~~

Layer k (0 to 7) of tone m takes bits [32k+15:32k] for the real part and [32k+31:32k+16] for the imaginary
part of z_k, each Q(16,9).

Gram beats
~~~~~~~~~~

The Gram matrix of one tone is 64 fields of Q(12,9): the eight real diagonal entries G_kk and the real and
imaginary parts of the 28 entries G_ij above the diagonal (i < j). G_ji is the conjugate of G_ij. Field f
travels in beat f / 16 (integer division) at bits [12(f mod 16)+11 : 12(f mod 16)]. Bits [255:192] of
every beat are ignored. The accuracy given in the specification holds with G scaled so that G_kk averages 1
(512 LSB). Larger scales saturate the diagonal of A and the pivots at 4. The fields are assigned as follows.

.. list-table::
   :header-rows: 1

   * - Field f
     - Content
   * - 0 to 7
     - G_kk for k = f
   * - 8 + 2p
     - real part of pair p
   * - 9 + 2p
     - imaginary part of pair p

Pairs are numbered in row order above the diagonal: p = 0 is (0,1), p = 6 is (0,7), p = 7 is (1,2), and
p = 27 is (6,7).

LLR beats
~~~~~~~~~

LLRs are Q(8,2) with the sign convention L = ln(P(b=0)/P(b=1)). Symbol n of an allocation takes four beats
in a row. Beat j (0 to 3) carries layer 2j in bits [63:0] and layer 2j+1 in bits [127:64]. Within the 64
bits of one layer, slot s (0 to 7) is bits [8s+7:8s] and holds bit b_s of the symbol's bit group in the
order of the LTE modulation mapper (b_0 first). A layer with Q_m bits a symbol uses slots 0 to Q_m-1. On
``s_llr_`` the other slots are ignored. On ``m_llr_`` they are zero.

Registers
---------

The AHB-Lite port decodes ``ahb_haddr[11:2]``. Accesses are 32-bit words: ``ahb_haddr[1:0]`` and ``ahb_hsize``
are not read, and neither is ``ahb_htrans[0]``, so a sequential transfer is taken like a non-sequential one.
Every transfer completes with no wait state, except an ERROR response, which takes the usual two cycles with
``ahb_hreadyout`` low in the first. Reads of an address that is not listed return zero. Writes to it are
ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5445_5101
   * - 0x004
     - ``STATUS``
     - RO
     - [2:0] descriptors in the queue as the fabric side counts them, [3] queue full, [4] core out of reset,
       [8] ``s_tone_`` TLAST mismatch seen, [9] ``s_gram_`` TLAST mismatch seen, [10] ``s_llr_`` TLAST mismatch
       seen, [11] ``s_tone_`` beat dropped for its tag, [12] ``s_gram_`` beat dropped for its tag, [13]
       ``s_llr_`` beat dropped for its tag
   * - 0x008
     - ``ERROR``
     - RW1C
     - [0] push while full, [1] push while the core is in reset, [2] push with a size that is not supported
   * - 0x010
     - ``DESC_LO``
     - RW
     - [7:0] number of tones M, [8] prior present, [31:16] noise variance, Q(16,16) unsigned
   * - 0x014
     - ``DESC_HI``
     - RW
     - [2k+1:2k] modulation of layer k: 0 QPSK, 1 16-QAM, 2 64-QAM, 3 256-QAM, [23:16] allocation tag
   * - 0x018
     - ``PUSH``
     - WO
     - Any write appends {``DESC_HI``, ``DESC_LO``} to the descriptor queue
   * - 0x01C
     - ``DONE``
     - RO
     - [15:0] descriptors completed since the core reset, in ``clk`` and synchronized to ``hclk``

``hresetn`` clears ``DESC_LO``, ``DESC_HI`` and ``ERROR``. What ``STATUS`` and ``DONE`` show across each
reset is given in Resets. Reserved bits read as zero. Writes to a read-only register complete with OKAY and
change nothing, and ``PUSH`` reads as zero. Transfers of any size are taken as word accesses.

A write to ``PUSH`` gets an ERROR response, sets its ``ERROR`` bit and leaves the queue unchanged when the
queue holds four descriptors, when ``STATUS`` [4] is low, or when M is not one of 12, 24, 36, 48, 72, 96,
108, 144 and 192. A write rejected for several reasons sets each matching bit. The core takes descriptors
out of the queue as its units become free, so the level in ``STATUS`` counts only the descriptors that it
has not taken yet. The ``STATUS`` [8] to [13] bits are set in the core domain and cleared only by a core
reset.

Descriptors
-----------

Each descriptor is one pass over one allocation. The core takes descriptors in queue order. A pass takes
M beats on ``s_tone_`` and 4M beats on ``s_gram_``. With the prior bit set it also takes 4M beats on
``s_llr_``. Every pass gives 4M beats on ``m_llr_``. The sample buffer sends z and G again for every pass.
A pass without prior uses v_k = 1 and zero means on every layer.

Allocation tags
~~~~~~~~~~~~~~~

Every descriptor carries an 8-bit allocation tag in ``DESC_HI`` [23:16], and every beat of the pass on
``s_tone_``, ``s_gram_`` and ``s_llr_`` carries the same tag on TUSER. Both passes of one allocation use
the same tag. While an input stream still owes beats to the descriptor that the core is serving on it, the
stream takes each beat whose tag equals the descriptor's and drops each beat whose tag differs. A dropped
beat is accepted with TREADY like any other, its data and TLAST are ignored, and it sets the stream's bit in
``STATUS`` [13:11]. Once a stream has taken the last beat of the pass, it takes and drops nothing more until
the core serves the next descriptor on it, so the beats that follow wait in its two-beat input buffer or on
the port, whatever their tag. A pass without prior is not served on ``s_llr_``. TLAST is checked on taken
beats only, against the count that the size gives. The ``m_llr_`` beats of a pass carry the
descriptor's tag on ``m_llr_tuser``.

The sender must keep two rules:

- Consecutive allocations carry different tags.
- A tag is not used again while beats of an earlier allocation under that tag may still be waiting on any
  input stream. After a core reset, and after a fabric reset that discarded queued descriptors, you send
  every interrupted or discarded allocation again, under a new tag, with new descriptors.

On ``s_llr_`` only a pass with prior drops stale beats. After a reset that interrupted or discarded a pass
with prior, do not use that pass's tag again before a pass with prior has been served. With that, an 8-bit
count that advances by one for every allocation and that neither reset clears keeps both rules.

Ports of the partition
----------------------

Every port of ``teq_partition`` is registered inside the partition. None has a ready signal. The top keeps
the rules below, so the partition accepts every beat.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``clk``, ``rst_n``
     - 1
     - in
     - Core clock, and the synchronized core reset, active low, used as a synchronous reset.
   * - ``load_valid``
     - 1
     - in
     - A load word is present.
   * - ``load_kind``
     - 1
     - in
     - 0: Gram word, 1: tone word.
   * - ``load_slot``
     - 6
     - in
     - Tone slot (0 to 63) of the Gram store and of the tone staging.
   * - ``load_word``
     - 2
     - in
     - Gram word index (0 to 3). Zero for a tone word.
   * - ``load_data``
     - 256
     - in
     - A Gram beat or a tone beat, as on the top's streams.
   * - ``mean_valid``
     - 1
     - in
     - A mean beat is present.
   * - ``mean_kind``
     - 1
     - in
     - 0: tone, 1: parameters.
   * - ``mean_set``
     - 1
     - in
     - Parameter set (0 or 1), written by a parameter beat and named by a tone beat.
   * - ``mean_slot``
     - 6
     - in
     - Tone slot whose Gram words and tone word this tone uses. Zero for a parameter beat.
   * - ``mean_data``
     - 224
     - in
     - Tone beat: spread mean x_k of layer k as Q(12,10), real part at [24k+11:24k] and imaginary part at
       [24k+23:24k+12], bits [223:192] zero. Parameter beat: w_k as Q(12,10) at [12k+11:12k], v_k as
       Q(12,10) at [96+12k+11:96+12k], noise variance Q(16,16) unsigned at [207:192], bits [223:208] zero.
   * - ``eq_valid``
     - 1
     - out
     - A result is present.
   * - ``eq_slot``
     - 6
     - out
     - The slot of the tone that the result belongs to.
   * - ``eq_data``
     - 384
     - out
     - Filtered symbol of layer k as Q(16,12), real part at [32k+15:32k] and imaginary part at
       [32k+31:32k+16]; bias term d_k as Q(16,14) at [256+16k+15:256+16k].
   * - ``scan_en``
     - 1
     - in
     - Scan shift enable.
   * - ``scan_in``, ``scan_out``
     - 32
     - in, out
     - One bit a scan chain.

The top keeps these rules on each partition:

- At most one ``load_`` beat every second cycle.
- A slot is loaded only when no tone that names it is still waiting for its result on ``eq_``.
- A tone's ``mean_`` beat follows its four Gram words and its tone word, at least one cycle after the last.
- At most eight tone beats on ``mean_`` wait for their result at any time.
- A parameter beat for set s is sent only when no tone that names set s waits for its result.

A tone stops waiting at the ``clk`` edge that samples its result on ``eq_``, so a load word for its slot or a
parameter beat for its set may be sampled at that edge.

Results leave on ``eq_`` in the order in which the tone beats arrived on ``mean_``.

A beat sampled while ``rst_n`` is low is ignored. A load word sampled before the reset still finishes its
write in reset, and the Gram store and the tone staging keep their words through a core reset.

Resets
------

Each reset acts on its own domain at once and on the other domain through a reset synchronizer. The table
gives what you see at the ports for each case. A core reset loses the beats held in the input buffers, and
no stream discards beats up to a TLAST afterwards. In every case the first beat that an input stream takes
for the first descriptor served on it after the reset is the first beat under that descriptor's tag. Beats
under other tags that reach the stream ahead of it, left over from interrupted or discarded passes, are
dropped while that descriptor is served.

.. list-table::
   :header-rows: 1

   * - Event
     - What you see
   * - Power-up, both resets low and released
     - The queue is empty, and each TREADY rises as after a core reset. Each input stream accepts up to two
       beats into its input buffer ahead of any descriptor and holds them. The first pass takes the first
       beat under its tag on each stream, so no extra beat is needed before the first allocation.
   * - ``rst_n`` low
     - Every ``s_*_tready`` goes low at the assertion, through a flop cleared asynchronously, and
       ``m_llr_tvalid`` goes low and ``m_llr_tuser`` returns to zero at the first ``clk`` edge after it.
       Allocations in progress are abandoned, with the beats held in the input buffers. A pass that was
       interrupted ends without its remaining ``m_llr_`` beats and without its TLAST. Both halves of the
       descriptor queue are cleared, the fabric half through a reset synchronizer on ``hclk``. ``STATUS`` [4]
       reads low, and every ``PUSH`` gets an ERROR response, from the first ``hclk`` edge after ``rst_n``
       falls, or from the second where the fall comes within a setup time of the first, until the core is out
       of reset again. Such a ``PUSH`` sets ``ERROR`` [1] and not ``ERROR`` [0]. While ``STATUS`` [4] reads
       low, ``DONE``, ``STATUS`` [13:8] and the level and full flag in ``STATUS`` [3:0] read zero.
   * - ``rst_n`` released
     - Each TREADY rises on the fourth ``clk`` edge that samples ``rst_n`` high. Nothing is dropped until a
       descriptor is served. You push the interrupted allocations again once ``STATUS`` [4] is high, under new
       tags, and resend their beats. The beats that the sender still had in flight under the old tags are
       dropped when the first new descriptor is served on their stream.
   * - ``hresetn`` low
     - ``DESC_LO``, ``DESC_HI`` and ``ERROR`` return to zero, and ``STATUS`` [4] keeps its value. The
       descriptor queue is cleared in both halves, the core half through a reset synchronizer on ``clk``. A
       descriptor that the core took before the reset reached the core half runs to its end on the streams
       and takes the beats under its own tag, so the sender must finish sending those. Descriptors still
       queued are discarded. ``DONE`` and ``STATUS`` [13:8] keep their values, and ``DONE`` keeps counting,
       so once the taken descriptors have completed it tells you which of yours were discarded.
   * - ``hresetn`` released
     - The AHB-Lite slave takes a transfer whose address phase is in the first ``hclk`` cycle after the
       release, because ``hresetn`` acts as a synchronous reset of the fabric logic. You push the discarded
       allocations again under new tags. The first of them served on each stream drops the beats of the
       discarded descriptors, which carry the old tags, and takes the first beat under its own tag.
