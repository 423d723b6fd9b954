Units of the top
----------------

The top ``cuscus_teq`` holds the units below. Every unit runs on ``clk`` and uses the synchronized core reset
``core_rst_n`` as a synchronous reset, except the AHB-Lite side, which runs on ``hclk`` with ``hresetn``.
A valid and ready pair transfers on a rising edge where both are high. Unless stated, a job port is a
one-cycle start pulse with its fields, taken only while the unit's ``busy`` output is low, and a done pulse.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - Fabric registers and descriptor queue
     - ``teq_ahb_regs``, ``teq_desc_fifo``
     - AHB-Lite slave, descriptor queue of four entries crossing to ``clk``
   * - Reset scheme
     - ``teq_reset_sync``, ``teq_sync``
     - core reset release, a reset copy for each input port, reset of each queue half from the other domain
   * - Descriptor dispatch
     - ``teq_desc_dispatch``
     - pops the queue and hands each descriptor to the ingest and to the scheduler
   * - Ingest
     - ``teq_ingest``, ``teq_ingest_buffer``
     - ``s_tone_`` and ``s_gram_`` into the partitions' ``load_`` ports, tag and TLAST checks
   * - Scheduler and bank switch
     - ``teq_scheduler``, ``teq_bank_switch``
     - work queue, bank ownership, jobs of the mapper, transform, distributor, collector and demapper
   * - Soft mapper
     - ``teq_softmap``, behind a ``teq_ingest_buffer`` on ``s_llr_``
     - ``s_llr_`` into symbol means in a bank, v_k and w_k of the allocation, tag and TLAST checks
   * - Transform
     - ``teq_transform``
     - forward or inverse DFT of one allocation between two banks
   * - Mean distributor
     - ``teq_mean_dist``
     - bank words and pass parameters into the partitions' ``mean_`` ports
   * - Result collector
     - ``teq_collect``
     - the partitions' ``eq_`` ports into a bank, sums of d_k
   * - Demapper
     - ``teq_demap``
     - bias correction and max-log LLRs from a bank onto ``m_llr_``
   * - Banks
     - ``teq_bank`` (wrapping ``fakeram7_256x256``)
     - four banks of 256 words of 256 bits
   * - Spine registers
     - ``teq_spine_reg``
     - one register stage each way at every partition port, the partition's reset included

Descriptor fields
~~~~~~~~~~~~~~~~~

Inside the core a descriptor is 49 bits, ``{tag[7:0], mods[15:0], noise_var[15:0], prior, size[7:0]}``,
with the fields of ``DESC_LO`` and ``DESC_HI``. The dispatch unit pops the queue when both the ingest and
the scheduler have taken the descriptor, on ports ``ingest_desc_valid``, ``ingest_desc_ready``,
``sched_desc_valid``, ``sched_desc_ready`` and ``desc`` [48:0]. The ingest takes only the size and the tag
(``desc_size`` [7:0] and ``desc_tag`` [7:0]). The scheduler keeps the tag in the work queue entry and drives
it to the soft mapper and to the top's ``m_llr_tuser`` register.

Input buffers
~~~~~~~~~~~~~

Each input port feeds a two-beat buffer (``teq_ingest_buffer``) that holds TDATA, TLAST and TUSER of a
beat. The ingest holds the buffers of ``s_tone_`` and ``s_gram_``, and the top holds the one of ``s_llr_``
in front of the soft mapper. The port's TREADY is a flop whose only load is the port, so that it can be
placed there, and a twin of it opens the buffer's entries for writing. Both flops are cleared
asynchronously by the port's own reset copy (``port_rst_n``), which a three-stage ``teq_reset_sync`` of
``rst_n`` near the port provides. The copy is asserted together with ``rst_n`` and released one ``clk``
edge after ``core_rst_n``, so that no beat enters a buffer whose pointers are still in reset. The
buffer's pointers and fill count have the usual synchronous reset on ``core_rst_n``.

Each partition takes ``core_rst_n`` through a plain flop in its spine register (``partition_rst_n``), like
every other partition input, so the partition's reset pin is driven from beside the partition and not
across the die. The partition therefore enters and leaves reset one ``clk`` edge after the top's units.
No load or mean beat can reach it earlier, since the spine's own valid flops are reset with the top.

The unit behind each buffer compares the tag of the head beat with the tag of the descriptor that it
serves. While that descriptor still owes beats on the stream, the unit takes a beat whose tag matches and
pops and drops any other beat. Once the stream has taken the last beat of the pass, nothing more is popped
until the unit serves the next descriptor. In the ingest the Gram stream has the ``load_`` bus first, and
the bus select leaves out the tag compare to keep it off the wide data multiplexer. A tone beat therefore
also waits in a cycle where a Gram beat is dropped.

The ingest and the soft mapper keep two sticky flags for each of their streams, cleared only by a core
reset. The register block takes the flags as ``tlast_error`` [2:0] and ``tag_drop`` [2:0] through one
six-bit ``teq_sync`` on ``hclk``, cleared by ``core_ready`` (see Descriptor queue).

.. list-table::
   :header-rows: 1

   * - Flag
     - Unit
     - Set when
     - ``STATUS`` bit
   * - ``tone_tlast_error``
     - ingest
     - a taken ``s_tone_`` beat has TLAST where the size does not end the pass, or lacks it where it does
     - 8
   * - ``gram_tlast_error``
     - ingest
     - the same on ``s_gram_``
     - 9
   * - ``llr_tlast_error``
     - soft mapper
     - the same on ``s_llr_``
     - 10
   * - ``tone_tag_drop``
     - ingest
     - an ``s_tone_`` beat is dropped for its tag
     - 11
   * - ``gram_tag_drop``
     - ingest
     - an ``s_gram_`` beat is dropped for its tag
     - 12
   * - ``llr_tag_drop``
     - soft mapper
     - an ``s_llr_`` beat is dropped for its tag
     - 13

Counters between ingest, distributor and collector
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each partition p the three units keep running counts of tones, modulo 128, over all allocations:

- ``loaded_count[p]`` (ingest): tones whose tone word and four Gram words have been sent on ``load_``;
- ``sent_count[p]`` (distributor): tones sent on ``mean_``;
- ``done_count[p]`` (collector): results taken from ``eq_``.

Tone number c of partition p sits in slot c mod 64. The ingest loads a tone into p only while
``loaded_count[p] - done_count[p] < 64``. The distributor sends tone c only while
``c < loaded_count[p]`` and ``sent_count[p] - done_count[p] < 8`` (all modulo 128). Tone m of an
allocation goes to partition m mod 4.

Bank ports
~~~~~~~~~~

A bank port has ``ce``, ``we``, ``addr`` [7:0], ``wdata`` [255:0], ``gnt`` and ``rdata`` [255:0]. A
request is ``ce`` high. It is carried out in a cycle where ``gnt`` is high, and the requester holds it until
then. Read data is valid in the cycle after a granted read and holds until the next granted read. A write
leaves ``rdata`` unchanged. The bank switch connects each of the four banks to its owners, as the
scheduler sets them: transform port A, transform port B, mapper, demapper, distributor and collector. Only
the distributor and the collector may own one bank together. In a cycle where both request it, the
collector is granted and the distributor waits. Every other owner is granted at once. A bank with no owner
sees ``ce`` low.

Soft mapper job
^^^^^^^^^^^^^^^

Start fields: ``size`` [7:0], ``mods`` [15:0], ``base`` [7:0], ``tag`` [7:0], driven by the scheduler's
``softmap_size``, ``softmap_mods``, ``softmap_base`` and ``softmap_tag``. The mapper takes the 4M beats of
``s_llr_`` whose TUSER equals ``tag``, writes symbol n to word base+n of its bank through its bank port, and
ends with a done pulse carrying ``v`` [95:0] and ``w`` [95:0] (v_k and w_k as Q(12,10), layer k at
[12k+11:12k]). The beat count alone ends the job. TREADY is low while no job runs, and the flags
``llr_tlast_error`` and ``llr_tag_drop`` go to the register block.

Transform job
^^^^^^^^^^^^^

Start fields: ``inverse``, ``size`` [7:0], ``base`` [7:0]. The data start in the bank on port A. Each
pass reads one port's bank and writes the other's, starting with A to B. The done pulse carries
``in_b``, high when the result ended in the bank on port B, which follows from the parity of the number of
passes.

Distributor job
^^^^^^^^^^^^^^^

Start fields: ``size`` [7:0], ``base`` [7:0], ``prior``, ``noise_var`` [15:0], ``v`` [95:0], ``w``
[95:0]. Without prior, the distributor sends zero means with v_k = w_k = 1024 and reads no bank words. It
uses parameter set j mod 2 for the j-th job since reset, sends the parameter beat to every partition
before the allocation's first tone there, and sends tone m of the allocation to partition m mod 4 with
the mean from word base+m. Its done pulse comes when the last tone has been sent. A job may start while
the previous allocation's results are still being collected.

Collector job
^^^^^^^^^^^^^

Start fields: ``size`` [7:0], ``base`` [7:0]. Jobs queue in the order of the distributor's jobs. The
collector writes the result of tone m to word base+m of the job's bank, sums d_k over the allocation and
ends with a done pulse carrying ``dsum`` [191:0] (layer k at [24k+23:24k], unsigned).

Demapper job
^^^^^^^^^^^^

Start fields: ``size`` [7:0], ``mods`` [15:0], ``base`` [7:0], ``dsum`` [191:0]. The demapper reads
symbol n from word base+n, sends four beats a symbol on ``m_llr_`` with TLAST on the last beat, and ends
with a done pulse after that beat. Its ``m_llr_tvalid`` comes straight from a flop.

The demapper has no tag port. The scheduler drives ``demap_tag`` beside the start fields, and the top
registers it on the start pulse and drives it on ``m_llr_tuser``. The value holds for every beat of the
pass, because the demapper takes its next job only after the last beat of the previous one has left.
