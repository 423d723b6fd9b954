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

The second tree put the top's registers at 481.6 ps mean at SS and the partitions' clock pins at 85.6 ps.
Setup repaired to -1.1 ps and hold improved to -69.7 ps at SS and -70.7 ps at FF (TNS -17.6 and -32.8 ns),
with 13,950 BUFx2 added before repair stopped at its buffer limit. The worst hold paths are scan hops into SI
pins (``u_softmap.beat_data[51]``, ``u_llr_buffer.entry[1][20]``) between branches of the top's own tree
about 70 ps apart. The chains are stitched by location after placement, before the tree exists, so a hop can
join two branches. The next steps are to stitch again by clock branch after the tree, and to balance the
gated branches of the top's tree more closely. The top was in global routing, still removing overflow after
twelve extra passes, when the session's runs were stopped; it is not routed.

Sign-off of the partition
-------------------------

``signoff run`` ran whole on the partition's routed database before its ECO (``9_final``), since the ECO
stopped: its reroute of 82 nets hit ``DRT-1231`` (a pin without an access point, on a net it had not
touched) five minutes in. The configuration pointed at that database and its GDS; otherwise it is the one
committed. Checks that had finished when this record was written:

.. code-block:: text

   PASS  lock, design, crossings, equiv, lvs, bench, coverage, macros, parasitics, corners, power, placement,
         exceptions, constrained, clocks, sdc
   OPEN  size         1 of 2 items passed
   FAIL  structure    16 unread inputs not listed: mean_data[208] ... (now listed)
   FAIL  grid         336522 supply pins are on no net of their kind (global_connect ...)
   FAIL  electrical   slew/func/SS: 13590 pins over; worst scan_enable_buffer_171/A 4.983 ns (at most 0.32)
   FAIL  slack        hold/func/FF: -0.002078 ns, scan_in[14] to g_lane[2].u_lane.base_im_q[29]$_DFF_P_/SI;
                      5 of 30658 endpoints miss
   ERROR ir           the current of input13551 ... cannot be counted, since their supply pins are on no
                      supply net

Setup passed in both modes at every corner. The routing, drc, rtl, gatesim and mutants checks had not
finished when the session's runs were stopped (about an hour in, with the router's checker on its third
tile). The misses by class:

- Flow: cells added after the power grid (port, repair, clock and hold buffers, fill) were never tied to
  the supply nets, which fails grid and stops ir. Every stage now runs ``global_connect`` before it saves.
- Flow: the scan enable is fanned out by 16 buffers before placement, and the flow never repairs that net
  because case analysis holds it constant, so its buffers see slews of about 5 ns. It needs a repaired tree
  with the case analysis lifted for that step.
- Timing: five hold misses of at most 2.1 ps at FF on scan inputs, which the ECO was to repair.
- Configuration: the mean stream's zero bits were not listed as unread inputs; they are now.

The own checks ran on the same routed netlist: the scan shift simulation shifts all 32 chains after exactly
their lengths (215 s), the four-state reset simulation finds no unknown control output or valid flop (43 s),
the cell-list report finds 0 off-list instances and 57 SLVT cells (0.1%), and the floorplan and scan target
check passes everything but utilization, 49.7% against 54% within two points.

Not run this session: the top's routing, its sign-off run, the flat timing across the hierarchy (it needs the
routed top), the partition's views from an ECO'd database, and ``make signoff`` from a clean checkout.
