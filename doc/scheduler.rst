Scheduling
----------

The partitions set the rate of the block: each takes one tone every 128 cycles, so the four together take
one tone every 32 cycles. The scheduler (``teq_scheduler``) keeps them busy while the soft mapper, the
transform and the demapper work on other allocations beside them. It holds the descriptors of the
allocations in flight in a work queue, gives banks to their jobs, and sets the owners in the bank switch
(``teq_bank_switch``). The mean distributor (``teq_mean_dist``) and the result collector (``teq_collect``)
move one allocation at a time between a bank and the partitions.

Work queue
~~~~~~~~~~

The work queue holds four descriptors. Each unit takes its jobs in descriptor order, so every stage of the
queue is a pointer that moves from one entry to the next. An entry passes through the stages below and
leaves the queue when its demapper job ends, which also pulses ``alloc_done`` for the ``DONE`` register.

.. list-table::
   :header-rows: 1

   * - Stage
     - Starts when
     - Banks
   * - Prepare
     - the entry is the next to prepare, a bank is free, at most two banks belong to allocations ahead of
       their inverse transform, and for a pass with prior the soft mapper is idle
     - With prior, one free bank goes to the soft mapper. Without prior, one free bank becomes the home
       bank at once.
   * - Soft map
     - at prepare, with prior only
     - The mapper writes the symbol means to its bank. It waits for ``s_llr_`` beats on its own.
   * - Forward transform
     - the mapper is done, the transform is idle, no inverse transform is waiting, and a bank is free
     - Port A is the mapper's bank and port B a free bank. The bank where the result ends becomes the home
       bank and the other one is freed.
   * - Distribution and collection
     - the home bank holds the means (or the pass has no prior), the distributor is idle and the collector
       has room
     - The distributor reads the home bank and the collector writes each result over the mean it came
       from.
   * - Inverse transform
     - the collector is done, the transform is idle and a bank is free
     - Port A is the home bank and port B a free bank. The bank where the result ends is kept for the
       demapper and the other one is freed.
   * - Demap
     - the inverse transform is done and the demapper is idle
     - The demapper reads the result and frees the bank when it is done.

The mapper's ``v`` and ``w`` are kept in the entry until the distributor starts, and the collector's
``dsum`` takes their place until the demapper starts. The scheduler drives the fields of every job from the
entry, and each unit latches them with its start pulse.

Bank use
~~~~~~~~

Every allocation starts at word 0 of a whole bank, so every ``base`` field is zero. A bank has one owner
at a time, except that the distributor and the collector share the home banks. The collector can still be
writing the results of one allocation while the distributor reads the means of the next one from another
bank. Their jobs therefore carry the home bank as a start field (``bank`` [1:0]), and each unit names it
to the bank switch on a select beside its bank port (``bank_sel`` [1:0]). In a cycle where both request
the same bank, the collector is granted and the distributor waits.

.. list-table::
   :header-rows: 1

   * - Owner mask
     - Width
     - Bank port
   * - ``owner_transform_a``
     - 4
     - transform port A, at most one bank
   * - ``owner_transform_b``
     - 4
     - transform port B, at most one bank
   * - ``owner_softmap``
     - 4
     - soft mapper, at most one bank
   * - ``owner_demap``
     - 4
     - demapper, at most one bank
   * - ``owner_home``
     - 4
     - distributor and collector, every home bank

A new allocation takes its first bank only while at most two banks belong to allocations that have not
started their inverse transform. Those banks are the home banks, the soft mapper's bank and the banks of
mapped allocations that wait for their forward transform. A soft map may wait for the decoder, and the
decoder's answer may depend on the inverse transform of an earlier allocation. The remaining bank is then
always free, in use by a transform, or held by the demapper, and it comes free for that inverse transform
in a bounded time. This is what keeps one allocation queued as pass 1 and then pass 2 from locking the
block.

Priorities
~~~~~~~~~~

The transform runs one job at a time. When it is idle, the inverse transform of the oldest allocation whose
results are complete goes first. The forward transform of the next allocation whose symbol means are
written goes only when no inverse transform is waiting. A forward transform that has started is not
interrupted, so an inverse transform can wait for up to one forward transform.

Distributor and collector
~~~~~~~~~~~~~~~~~~~~~~~~~

The distributor sends the tones of a job in order, tone m to partition m mod 4, one beat at most every
cycle. Before the first tone of a job in a partition it sends the job's parameter beat there. It uses
parameter set j mod 2 for the j-th job since reset. It sends the parameter beat to a partition only when
every tone sent there before the previous job's first tone has its result, so no tone that names the set
is still waiting. A tone waits until the ingest has loaded it and fewer than eight tones of its partition
wait for a result. The mean of a tone is sat_12(rnd_4(x)) of each part x of the bank word. A pass without
prior sends zero means, reads no bank word, and gives v_k = w_k = 1024.

The collector always takes an ``eq_`` beat. It holds one result for each partition and writes one held
result a cycle to the bank, taking the partitions in turn, so every held result is written within four
cycles. You must therefore keep the ``eq_`` beats of one partition at least four cycles apart. A partition
at four lanes returns one every 128 cycles in steady state. Results of up to four jobs can be in flight at
once, and the collector closes them in order with a done pulse and the sums of d_k.

Descriptor order
~~~~~~~~~~~~~~~~

A second pass needs the decoder's answer to the first. If you queue it right after its first pass, the
partitions wait for the allocation's turnaround: the last tone's time in its partition, the inverse
transform, the demapper, the decoder, the soft mapper and the forward transform. To avoid this, queue the
first passes of other allocations between the two passes of an allocation, enough of them to keep the
partitions busy through the turnaround and the decoder's own latency.

The table gives the turnaround with the units' timing below and a decoder that answers at once. It is the
partition's 640 cycles from the start of the last tone to its result, plus the time from the collector's
done pulse for the first pass to the done pulse of the second pass's forward transform. That time was read
from the job trace of the spine testbench (``+run=interleave +trace`` at each size, in the order A1, B1, A2,
B2).

.. list-table::
   :header-rows: 1

   * - Tones
     - Collector done to forward transform done
     - Turnaround
     - One pass at 32 cycles a tone
   * - 192
     - 4,876
     - 5,516
     - 6,144
   * - 48
     - 1,200
     - 1,840
     - 1,536
   * - 12
     - 404
     - 1,044
     - 384

One 192-tone pass between the two passes covers the turnaround, and the order A1, B1, A2, B2 runs at 32.00
cycles a tone. 48-tone allocations need two passes between them, so A1, B1, A2, B2 runs at 33.17 cycles a
tone and five first passes ahead of their second passes run at 32.00. 12-tone allocations would need three,
but they fall short of 32 cycles a tone even without waiting for the decoder (see Throughput).

Throughput
~~~~~~~~~~

The figures below come from the spine testbench, which runs the scheduler, bank switch, distributor and
collector against stand-ins of the other units. Each partition takes one tone every 128 cycles in both
columns. The ingest loads one tone every 10 cycles into each partition and runs at most one allocation
ahead of the work queue, and the decoder answers at once. The two columns differ in the other units.

- Plan timing: the soft mapper and the demapper take 4 cycles a symbol and 8 cycles to set up, a transform
  pass takes 2M + 32 cycles, and a partition returns a result 512 cycles after the tone starts.
- Units' timing: the soft mapper and the demapper take 4 cycles a symbol. The soft mapper writes its
  first word 15 cycles after its start and is done 65 cycles after its last word. The demapper reads its
  first word 59 cycles after its start and is done 15 cycles after its last read. A transform pass takes
  2M + 14 cycles, and a partition returns a result 640 cycles after the tone starts. These are the
  figures of the units as they are built.

A figure is the number of cycles from the end of the second allocation's demapper job to the end of the
last one, divided by the tones of the allocations after the second. A figure slightly below 32 comes from
the shorter start-up of the second allocation.

.. list-table::
   :header-rows: 1

   * - Sequence
     - Allocations
     - Plan timing
     - Units' timing
   * - 12 tones, back to back
     - 32
     - 32.26
     - 37.58
   * - 24 tones, back to back
     - 32
     - 32.00
     - 32.00
   * - 36 tones, back to back
     - 32
     - 32.00
     - 32.00
   * - 48 tones, back to back
     - 32
     - 32.00
     - 32.00
   * - 72 tones, back to back
     - 32
     - 32.00
     - 32.00
   * - 96 tones, back to back
     - 24
     - 32.00
     - 32.00
   * - 108 tones, back to back
     - 21
     - 32.00
     - 32.00
   * - 144 tones, back to back
     - 16
     - 32.00
     - 32.00
   * - 192 tones, back to back
     - 12
     - 32.00
     - 32.00
   * - 192 alternating with 12
     - 16
     - 32.03
     - 32.66
   * - 192 alternating with 48
     - 16
     - 32.00
     - 32.00
   * - 12 tones, five first passes, then their second passes
     - 40
     - 32.25
     - 37.58
   * - 48 tones, A1, B1, A2, B2
     - 16
     - 32.26
     - 33.17
   * - 48 tones, five first passes, then their second passes
     - 40
     - not run
     - 32.00
   * - 192 tones, A1, B1, A2, B2
     - 16
     - 32.00
     - 32.00
   * - 192 tones, four first passes, then their second passes
     - 32
     - not run
     - 32.00
   * - 12 tones, A1, A2, B1, B2
     - 4
     - 63.17
     - 71.00
   * - 192 tones, A1, A2, B1, B2
     - 4
     - 45.78
     - 46.08

With the units' timing, only the sequences with 12-tone allocations and the orders that wait for the decoder
fall short of 32 cycles a tone. At 12 tones the cause is the partition's latency: with results 512 cycles
after the tone starts and every other unit as built, 12-tone allocations run at 32.24 cycles a tone, 192
alternating with 12 at 32.03 and 48 tones in the order A1, B1, A2, B2 at 32.40. The set-up of the soft mapper
and the demapper matters most in that order, where each second pass waits for its first. With the units'
timing but the soft mapper done 132 cycles after its last word and the demapper reading its first word 109
cycles after its start, it runs at 33.86 cycles a tone instead of 33.17. The transform's pass latency matters
less: with 2M + 128 cycles a pass and plan timing otherwise, 12-tone allocations run at 50.92 cycles a tone,
24-tone allocations at 43.88, and 192 tones alone and the mixes with 12 and 48 tones stay at 32.00 to 32.03.
