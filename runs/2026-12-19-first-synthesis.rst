First synthesis and the LANES setting
=====================================

Both levels were synthesized at full size with the flow's synthesis script (``flow/lib/synth.tcl``, Yosys
with read_slang, the approved cell list, LVT and RVT logic, LVT flops, SS corner, 1,176 ps target). The
partition was synthesized at LANES = 4 and LANES = 5. The top holds the partition as a black box, so its
count does not depend on LANES. The counts below exclude the macros.

.. list-table::
   :header-rows: 1

   * - Level
     - LANES
     - Cells
     - Flops
     - Cell area (um²)
     - Off-list cells
   * - ``teq_partition``
     - 4
     - 90,278
     - 14,804
     - 16,100
     - 0
   * - ``teq_partition``
     - 5
     - 107,653
     - 17,400 (estimate from 14,804 + one lane)
     - 18,300
     - 0
   * - ``cuscus_teq``
     - any
     - 87,488
     - not counted
     - 23,500
     - 0

LANES is set to 4, the value nearest the plan's 29,000 cells a partition. Both values are far off: the
partition at four lanes is 3.1 times the estimate, and the top is 4.9 times its 18,000-cell estimate. The
size is not padded or cut to meet the estimate. The plan's cell figures are corrected in the specification
instead, and the locked size limits (58,000 and 36,000 cells, which allow 87,000 and 54,000 at synthesis)
are listed as misses in ``signoff/pending``.

Where the cells go
------------------

The per-module figures come from quick Yosys runs of each unit on its own (the ASAP7 RVT SS Liberty), so
they add up only roughly to the level figures.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Note
   * - One partition lane
     - 16,900
     - of which the lane's register file with its three read ports is about 7,500
   * - Partition mean queue
     - 8,400
     - eight waiting tones with their read port
   * - Partition parameter sets
     - 7,400
     - two sets with the weight products
   * - Partition reciprocal unit
     - 3,200
     -
   * - Partition sequencer and program
     - 2,800
     -
   * - Transform
     - 38,800
     - four complex multiplies a cycle and a 2,048-bit input buffer
   * - Soft mapper and demapper
     - 19,500
     - one dimension a cycle each
   * - Scheduler, bank switch, distributor, collector
     - 20,500
     -

The lanes' register files and datapaths alone exceed the plan's whole-partition estimate, so the estimate
assumed far less storage and muxing than the per-tone working set needs. The partition's outline follows
from its own cell area instead (see the placement record).

What was not run
----------------

The LANES = 5 flop count was not read from its netlist. No timing was judged at synthesis.
