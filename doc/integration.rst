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
comes with routing, which neither level has reached yet, so the table gives the planned set. You integrate the ``cuscus_teq`` views. The
partition's views are used inside the top and are delivered for its sign-off.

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
   * - west
     - ``s_tone_``, in the channel between the two west partitions
     - M4, M6
   * - north
     - ``clk``, ``rst_n``, ``hclk``, ``hresetn``, ``ahb_``, ``s_gram_``, over the spine
     - M5
   * - east
     - ``s_llr_``, ``m_llr_``, in the channel between the two east partitions
     - M4, M6
   * - south
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``, over the spine
     - M5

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
       by two ``clk`` flops.
   * - ``hresetn``
     - Fabric reset, active low. Release it in step with ``hclk``, as AHB-Lite requires, because the fabric
       logic uses it directly as a synchronous reset. It is timed as an ``hclk`` input.

The flops have no asynchronous reset, so both clocks must run while a reset is low. The testbench holds a
reset for at least 16 ``clk`` and 8 ``hclk`` cycles. Each reset also clears the descriptor queue in the other
domain. After either reset, write the descriptors again once ``STATUS`` [4] shows that the core is out of
reset.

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

``scan_in`` and ``scan_out`` have 170 bits, one a chain, and each chain has at most 500 flops. Bits 0 to 127
are the partitions' ``clk`` chains (bits 32p to 32p + 31 for partition p), bits 128 to 167 the top's ``clk``
chains and bits 168 and 169 its ``hclk`` chains. A chain holds flops of one clock only, and both clocks run
while shifting. With ``scan_mode`` high the reset synchronizers are bypassed and ``rst_n`` and
``hresetn`` act directly on the logic. Hold them high during shift and capture unless your patterns test the
reset paths.

M7 tracks for the SoC's buses
-----------------------------

Every third M7 track over the whole outline is left free of the block's metal (signals, clock and via
landings), for your buses across the block. M7 tracks run vertically at a 64 nm pitch from x = 0.016 um in
the block's coordinates, and the free ones are those at x = 0.016 + 0.192 n um, over the full height. Place
the block on a multiple of 64 nm in x of your M7 track grid, so that the free tracks line up with yours. The
block's M7 power straps sit between the free tracks.

Power
-----

The block's power pins are its M9 straps, VDD and VSS alternating, 1.6 um wide and 20 um apart, so each rail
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
4M Gram beats on ``s_gram_``, tones in ascending order, with TLAST on the last beat of each stream. It sends
z and G again for every pass, including second passes, because the block keeps neither. The two streams are
independent. The block takes up to 64 tones a partition ahead of the results, and at the sustained rate it
takes one tone beat and four Gram beats every 32 cycles on average.

Decoder
-------

For each descriptor with the prior bit set the decoder sends 4M a priori LLR beats on ``s_llr_``, with TLAST
on the last. A descriptor without prior takes no beats. The block sends 4M extrinsic LLR beats on
``m_llr_`` for every pass, in descriptor order, with TLAST on the last beat of the pass.

The block may hold ``s_llr_`` TREADY low while it finishes earlier allocations, and it finishes them only by
sending their extrinsic LLRs. Keep ``m_llr_`` TREADY independent of whether your ``s_llr_`` beats are being
taken, to avoid a deadlock. A second pass starts only after the decoder has answered the first, and the
partitions idle meanwhile unless other allocations are queued between the two passes (see Order of the
descriptors).

TLAST and core resets
---------------------

The block counts the beats of each stream by the descriptor's size. A TLAST on a different beat sets a
``STATUS`` bit (8 for ``s_tone_``, 9 for ``s_gram_``, 10 for ``s_llr_``) and the block goes on by count.
Only a core reset clears those bits, and a core reset is the way to recover the stream alignment.

After ``rst_n`` is released, each of ``s_tone_``, ``s_gram_`` and ``s_llr_`` drops its beats up to and
including the first beat with TLAST. This discards the rest of an allocation that the reset interrupted. It
also applies to the first reset after power-up. A source that was idle at the reset, or was reset with the
block, must therefore send one beat with TLAST (its data is ignored) before the first beat of a new
allocation. On ``m_llr_`` a pass that the reset interrupted stops without its TLAST, and the decoder must
discard that part of the pass.
