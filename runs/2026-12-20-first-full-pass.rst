First pass past placement: clock trees, routing and sign-off
============================================================

This run took ``teq_partition`` from its placement through the clock tree, global and detailed routing,
extraction, a timing ECO, its views and GDS, and then ran ``signoff`` on it whole. ``cuscus_teq`` was
synthesized again with the tags, the port flops and the faster soft mapper and demapper, placed on the
partition's views from after its clock tree, and given its clock tree. All setup figures are at SS with the
5% OCV derates and the specification's uncertainty; hold is reported at SS and FF with 8 ps. Figures before
routing are on placement or global-route parasitics, figures after routing on OpenRCX extraction.

Partition
---------

The partition's RTL is unchanged since its placement record, so synthesis was kept (90,278 cells) and the
flow ran again from the floorplan with the new stages.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS SS / FF (ps)
     - Cells
     - Notes
   * - Detailed placement and repair
     - +11.0
     - not timed
     - 100,522
     - 0% SLVT
   * - Clock tree, before repair
     - -4.1
     - -45.8 / -53.7
     - 
     - registers' mean latency 327.9 ps at SS
   * - Clock tree, repaired and legalized
     - +5.6
     - +17.8 / +7.7
     - 105,297
     - 3,317 BUFx2 hold buffers (+1.3% area)
   * - Global route, repaired
     - -2.4
     - +19.0 / +4.9
     - 105,509
     - no overflow on any layer, M2 41%, M3 31%, M4 27%
   * - Detailed route
     - +14.4
     - +4.2 / -2.0
     - 105,509
     - 0 violations after 4 optimization passes; 657,406 um of wire
   * - ECO
     - see the sign-off figures
     - 
     - 
     - 8 hold endpoints, 82 nets rerouted

The tree builder puts SRAMs on a macro tree of its own, so the flow takes them off the clock before the tree
is built and then gives each a buffer beside its pin. The first versions fed that buffer from a net chosen
by walking the tree or by a few measured trials. Both were slow (two minutes a trial at this size), and
hanging the buffer on a net near the root loaded the whole tree: the registers' mean moved from 328 ps to
414 ps. The version that ran picks, among the tree nets whose driver stands within 60 um of the SRAM, the
one whose driver's arrival plus 60 ps best fits 25 ps ahead of the registers' mean. It met that for one
Gram SRAM (25.9 ps ahead), but the other and the tone staging ended 115 and 104 ps behind, because the
nearby nets are all leaves and the wire to them is longer than the estimate. This stays open (R8, in
``signoff/pending``); the next step is to let the estimate grow with distance and allow nets further away.

Detailed routing took about two hours on ten threads and peaked at 38 GB, most of it in the first pass
(23,074 violations after it, 1,640 after the third, none after the fifth). The ECO repaired the eight hold
endpoints left at FF with BUFx2 and rerouted the 82 nets on changed cells.

Top
---

With the soft mapper and demapper at four cycles a symbol, the top synthesized to 120,600 cells and placed
at 137,108 after repair. The first placement stopped in repair at the 70% utilization cap, since the
partitions and banks fill most of the core; the cap is now 95%. The scan outputs were the only failing
endpoints after placement (-57.2 ps), because a chain's last flop sits inside a partition that keeps 891 ps
for its side of the port, and they now get 200 ps outside in the functional mode. The placement then met
setup (+0.4 ps, TNS 0, one SLVT cell).

The first clock tree balanced the top's registers against the insertion delay in the partition's views:

.. code-block:: text

   flow: u_bank0.u_macro clock at 721.4 ps at SS, 12.4 ps ahead of the registers' mean of 733.9 ps
   flow: clock tree hold at slow, WNS -188.4 ps, TNS -422875.8 ps
   [INFO RSZ-0046] Found 13511 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 19296 hold buffers.
   flow: legalized clock tree hold at fast, WNS -97.5 ps, TNS -123760.4 ps

At 730 ps of insertion, behind delay chains, OCV and the corners' spread made the registers' skew large
enough that hold repair ran into its buffer limit with most scan hops (SI pins) still failing. The second
tree takes the partitions' clock pins off the tree as well and feeds each from the clock's source net
through a BUFx16f beside its pin, so that the top's own tree keeps its natural depth and the partitions'
registers land near the top's.

Sign-off and own checks
-----------------------

The sections below are filled from the runs of this session.
