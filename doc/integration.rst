Integration notes
=================

``cuscus_teq`` is delivered as a hard block for the uplink baseband SoC, which places 16 instances. Each
instance contains four hardened ``teq_partition`` blocks, four transform banks and the shared logic of the
top. The ports and registers are specified in Interface, and the rate and the order of descriptors in
Throughput, both in the specification.

Hand-off views
--------------

The views of both levels are written from the routed databases to ``build/handoff/<level>/``, with
``<level>`` being ``cuscus_teq`` or ``teq_partition``. The make target that writes them (``make handoff``)
comes with routing, which neither level has reached yet, so the table gives the planned set. You integrate
the ``cuscus_teq`` views. The partition's views are used inside the top and are delivered for its sign-off.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - layout
     - ``<level>.gds``
     - Full layout of the level.
   * - abstract
     - ``<level>.lef``
     - Outline, pins and obstructions, with the reserved M7 tracks left open.
   * - timing model
     - ``<level>_ss.lib``, ``<level>_ff.lib``
     - One Liberty file for each corner, written one corner a session.
   * - netlist
     - ``<level>.v``
     - Routed netlist, with scan chains, clock tree and repair buffers.
   * - parasitics
     - ``<level>.spef``
     - Extracted from the routed database.
   * - constraints
     - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - The block's own constraints in each mode, with the port budgets below.
   * - cell-list report
     - ``<level>.cells.txt``
     - Off-list instance count, which is zero, and the Vt mix.

The Liberty files are written from an SDC without a driving cell on the clock pins, so that their arcs contain
no driver delay. Your own clock driver adds to them in your analysis. The SRAM views of the kit are
typical-only and carry a 10% derate, and timing arcs through the SRAMs are therefore estimates.

Outline and pins
----------------

The planned outline is 468 x 234 um. The LEF gives the outline of the block as built, and the derivation is
in Floorplan and clocking. The pins are placed by interface as follows.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
   * - north
     - ``clk``, ``rst_n``, ``hclk``, ``hresetn``, ``ahb_``, ``s_gram_``, ``s_tone_``, over the spine
     - M5
   * - south
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``, ``s_llr_``, ``m_llr_``, over the spine
     - M5

No port enters through the channels between the partitions, which carry routing alone. The ports therefore do
not lie on the edges that the requirements name for them (tone input west, decoder ports east). The ``s_tone_``
pins span x = 240.6 to 321.2 um on the north edge and the ``s_llr_`` and ``m_llr_`` pins x = 240.6 to 324.5 um
on the south edge, 409 to 490 um of route from the middle of the west edge and 513 to 598 um from the middle of
the east edge. With repeaters every 60 um (about 45 ps each at SS) such a route takes 307 to 449 ps, which fits
the external shares of Port budgets below with the source register's clock to output (about 60 ps).

The block routes signals on M2 to M7 and carries its power mesh on M8 and M9.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - What the block expects
   * - ``clk``
     - 850 MHz core clock. The block's tree starts at the pin, and the Liberty files give its insertion
       delay at SS and FF. Balance your tree to that delay.
   * - ``hclk``
     - 400 MHz fabric clock, asynchronous to ``clk``. The crossings between the two are synchronized inside
       the block, and you should treat the clocks as asynchronous groups in your analysis.
   * - ``rst_n``
     - Core reset, active low. You may assert and release it at any time. It is synchronized inside the block
       by two ``clk`` flops for the core and by three near each input port for its TREADY, so that TREADY
       rises one edge after the core leaves reset. For the fabric side of the descriptor queue the
       synchronized core reset enters ``hclk`` through a two-stage reset synchronizer and one plain flop.
   * - ``hresetn``
     - Fabric reset, active low. Release it in step with ``hclk``, as AHB-Lite requires, because the fabric
       logic uses it directly as a synchronous reset. It is timed as an ``hclk`` input, and it reaches the
       core side of the descriptor queue through a two-stage reset synchronizer on ``clk``.

The flops with an asynchronous clear are the stages of these reset synchronizers, on ``clk`` and on ``hclk``,
and the TREADY flop of each input port with its twin. Each is cleared as soon as its reset is asserted.
Every other flop has a synchronous reset or none, so both clocks must run while a reset is low.
The testbench holds a reset for at least 16 ``clk`` and 8 ``hclk`` cycles. Each reset also clears the
descriptor queue in the other domain. After either reset, write the descriptors again once ``STATUS`` [4]
shows that the core is out of reset.

Port budgets
------------

The block's SDC sets the external share of each path at the ports, taken from the mean clock arrival. The
block meets its timing with the remainder of the period after the setup uncertainty. Your side of each path
must fit in the external share.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay, in and out
     - Left inside the block
   * - ``s_tone_``, ``s_gram_``
     - ``clk``, 1,176 ps
     - 590 ps
     - 1,176 - 35 - 590 = 551 ps
   * - ``s_llr_``, ``m_llr_``
     - ``clk``, 1,176 ps
     - 650 ps
     - 1,176 - 35 - 650 = 491 ps
   * - ``ahb_``
     - ``hclk``, 2,500 ps
     - 1.0 ns
     - 2,500 - 75 - 1,000 = 1,425 ps

The minimum external delay is zero on all of these ports, and each input is driven by a ``BUFx4_ASAP7_75t_R``
while each output drives 10 fF. The tone and Gram budgets assume a sample buffer at mid distance and the LLR
budgets a decoder cluster further away.

Scan
----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - functional
     - 0
     - 0
     - ``clk`` and ``hclk`` at speed
   * - shift
     - 1
     - 1
     - ``clk`` and ``hclk`` at 100 MHz
   * - capture
     - 1
     - 0
     - ``clk`` and ``hclk``

``scan_in`` and ``scan_out`` have 172 bits, one a chain, and each chain has at most 500 flops. Bits 0 to 127
are the partitions' ``clk`` chains (bits 32p to 32p + 31 for partition p), bits 128 to 169 the top's ``clk``
chains and bits 170 and 171 its ``hclk`` chains. A chain holds flops of one clock only, and both clocks run
while shifting. With ``scan_mode`` high the reset synchronizers are bypassed and ``rst_n`` and ``hresetn`` act
directly on the logic. Hold them high during shift and capture unless your patterns test the reset paths. The
flops with an asynchronous clear (see Clocks and resets) are on no chain of either clock (see Scan in the
specification).

M7 tracks for the SoC's buses
-----------------------------

Every third M7 track over the whole outline is left free of the block's metal (signals, clock and via
landings), for your buses across the block. M7 tracks run vertically at a 64 nm pitch from x = 0.016 um in
the block's coordinates, and the free ones are those at x = 0.016 + 0.192 n um, over the full height. Place
the block on a multiple of 64 nm in x of your M7 track grid, so that the free tracks line up with yours. The
block's M7 power straps sit between the free tracks.

Power
-----

The block's power pins are its M9 straps, VDD and VSS alternating, 2.0 um wide and 20 um apart, so each rail
repeats every 40 um. Static IR drop is analysed with the block fed at your bumps, modelled as feed points on
the M9 straps under a 16 um pad. Each rail's bumps stand 40 um apart on a square grid over the straps, and the
two rails are offset by half a pitch. Your bump plan must feed the block at least this densely.

The 2% static IR drop limit a rail is used up inside the block, 0.5% in the partitions and 1.5% at the top,
measured from the bumps. The drop in the package and above the bumps is outside it and must be budgeted on
the SoC's side.

The SRAMs take an estimated 72 mW an instance (see Power in the specification). The figure for the logic
comes from the workload run.

Sample buffer
-------------

For each descriptor the sample buffer sends the allocation's M matched-filter tones on ``s_tone_`` and its
4M Gram beats on ``s_gram_``, tones in ascending order, with TLAST on the last beat of each stream and the
descriptor's allocation tag on TUSER of every beat. It sends z and G again for every pass, including second
passes, because the block keeps neither. The two streams are independent. The block takes up to 64 tones a
partition ahead of the results, and at the sustained rate it takes one tone beat and four Gram beats every 32
cycles on average.

Decoder
-------

For each descriptor with the prior bit set the decoder sends 4M a priori LLR beats on ``s_llr_``, with TLAST
on the last. A descriptor without prior takes no beats. The block sends 4M extrinsic LLR beats on
``m_llr_`` for every pass, in descriptor order, with TLAST on the last beat of the pass and the pass's tag
on ``m_llr_tuser``. The decoder returns its answer on ``s_llr_tuser`` under that tag, which the second pass
of the allocation carries too.

The block may hold ``s_llr_`` TREADY low while it finishes earlier allocations, and it finishes them only by
sending their extrinsic LLRs. Keep ``m_llr_`` TREADY independent of whether your ``s_llr_`` beats are being
taken, to avoid a deadlock. A second pass starts only after the decoder has answered the first, and the
partitions idle meanwhile unless other allocations are queued between the two passes (see Order of the
descriptors).

Tags, TLAST and resets
----------------------

Write the allocation's tag to ``DESC_HI`` [23:16] with each descriptor. Both passes of an allocation use its
tag. Each input stream takes the beats under the tag of the descriptor that it serves and drops beats under
any other tag, which sets a ``STATUS`` bit (11 for ``s_tone_``, 12 for ``s_gram_``, 13 for ``s_llr_``). The
rules that the tags must keep, and the tag count on your side that keeps them, are given in Allocation tags
in Interface.

The block counts the beats of each stream by the descriptor's size. A TLAST on a different beat sets a
``STATUS`` bit (8 for ``s_tone_``, 9 for ``s_gram_``, 10 for ``s_llr_``) and the block goes on by count.
Beats that a pass sends beyond its count wait for the next descriptor served on the stream. It drops them
when it belongs to another allocation, but takes them as its own first beats when it is the same
allocation's next pass. A pass sent short leaves its stream waiting for beats under its tag while it drops
the beats of the following allocations. A core reset recovers the streams from either fault, and only a
core reset clears the ``STATUS`` bits.

After a core reset, and after a fabric reset that discarded queued descriptors, push each interrupted or
discarded allocation again under a new tag once ``STATUS`` [4] is high, and send its beats again. The beats
that a source still had in flight under the old tags are dropped when the first new descriptor is served on
their stream.
No source sends an extra beat after a reset or after power-up. Ahead of the first descriptor each input
stream takes up to two beats into its buffer and holds them there. On ``m_llr_`` a pass that a core reset
interrupted stops without its TLAST, and the decoder must discard that part of the pass. Resets in Interface
gives what you see at the ports in each case.
