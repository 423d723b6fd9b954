Placement timing repair, the top's power grid and the top's placement
=====================================================================

The partition's flow gained a timing repair stage after detailed placement (``5_1_repair_timing``), the top's
power grid was rebuilt so that it keeps off the reserved M7 tracks, and the top was placed with its 40 clk
and 2 hclk scan chains. All figures are setup at SS (0.63 V, 100 C) with the 5% OCV derates, the 35 ps core
uncertainty, ideal clocks and placement parasitics. SRAM arcs carry the 10% derate of their typical-only
views, so figures on SRAM paths are estimates.

Partition timing repair
-----------------------

The stage repairs setup in two passes of ``repair_timing``. The first may use only LVT and RVT cells, so that
SLVT goes only to what sizing, buffering and cloning cannot fix. The second allows the approved SLVT cells,
and the stage stops if SLVT then exceeds 25% of the cells. Detailed placement legalizes the result.

The first run was made on the placement from before the accumulator fix in the lanes' RTL. The worst paths
ran from a lane's control register to its accumulators (``g_lane[2].u_lane.control[28]`` to
``acc_re[1][10]``, 28 levels of MAJ, OA and AO cells):

.. code-block:: text

   flow: detailed placement setup at SS, WNS -95.6 ps, TNS -40276.0 ps
   [INFO RSZ-0051] Resized 361 instances: 259 up, 0 up match, 0 down, 102 VT
   [INFO RSZ-0045] Inserted 130 buffers, 2 to split loads.
   flow: repair without SLVT setup at SS, WNS -37.0 ps, TNS -10169.8 ps

The repair reached -26 ps within 450 moves and then spent about nine minutes on endpoints that no move
improved. That run was stopped in its SLVT pass, since the RTL fix had landed.

With the fixed accumulators (``teq_lane.sv``, ``teq_program.sv``) the partition placed at -35.6 ps with
22 failing endpoints, and the repair closed them without SLVT:

.. list-table::
   :header-rows: 1

   * - Step
     - WNS (ps)
     - TNS (ps)
     - Cells
     - RVT / LVT / SLVT
   * - Global placement and design repair
     - -38.7
     - -827.9
     -
     -
   * - Detailed placement
     - -35.6
     - -755.9
     - 100,304
     - 4.3 / 95.7 / 0.0%
   * - Repair with LVT and RVT (1 buffer removed, 1 inserted, 3 resized, 1 cloned)
     - +4.1
     - 0
     - 100,305
     - 4.3 / 95.7 / 0.0%
   * - Repair with SLVT allowed (nothing left to repair)
     - +4.1
     - 0
     - 100,305
     - 4.3 / 95.7 / 0.0%
   * - Legalized
     - +4.3
     - 0
     - 100,305
     - 4.3 / 95.7 / 0.0%

The stage took 4 minutes. The cell-list report of the repaired netlist shows 0 off-list instances. The
utilization is 48% (cells, taps and macros over the core of 238.6 x 159.3 um), which leaves the planned room
for the clock tree and hold repair.

The reciprocal unit's RTL changed again during the run (``teq_recip.sv``), so the flow synthesized the
partition once more. That placement met timing before repair, and the repair stage found nothing to do:

.. code-block:: text

   flow: global placement setup at SS, WNS 10.7 ps, TNS 0.0 ps
   flow: detailed placement setup at SS, WNS 11.0 ps, TNS 0.0 ps
   flow: legalized repair, 100522 standard cells, RVT 4332 (4.3%), LVT 96190 (95.7%), SLVT 0 (0.0%)
   check_floorplan: pass core 238.52 x 159.30 um, aspect 1.497
   check_floorplan: pass utilization 48.4%
   check_floorplan: pass 32 scan chains, the longest 471 flops
   cell_report: 0 off-list instances

Its worst path runs from a lane's control register to its product register
(``g_lane[1].u_lane.control[18]`` to ``product_re_q[24]``) at +11.0 ps. The partition's outline is
242.8 x 163.6 um, and the top's floorplan follows from it.

Top power grid
--------------

The first grid put the VDD and VSS M7 straps on the two free tracks between reserved ones, with the
reservation's obstructions already in the floorplan. Only one net's straps were built, and the check of the
grid stopped with ``PSM-0069`` on VSS. The strap offset had been taken as the strap's edge. pdngen takes it
as the centre, so every strap sat 16 nm west of its track, and those 16 nm from a reserved track were dropped
as a spacing fault. With the straps further apart and on separate nets, pdngen stopped with:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (243.9680, 8.6010) - (432.7060, 159.1290) on M6 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

The same grid with the obstructions removed built cleanly, and with the offset corrected to the centre
(0.032 um) the same failure remained while the obstructions were there. With the obstructions in place
pdngen left the spine's M6 straps without a via up to M7, so it took the whole spine and the channels for
one channel that it could not repair. The tracks are therefore reserved in the power grid stage right after
pdngen, and the grid keeps off them by its offsets: VSS and VDD straps one track wide on the two free tracks
of every eleventh pair (2.112 um), M8 and M9 at 40 um for each rail, 20 um apart. The floorplan check's M7
test, which now also reads every via's M7 landing, and ``check_power_grid`` then passed:

.. code-block:: text

   flow: 3525 of 10573 M7 tracks reserved
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.
   check_floorplan: pass 3525 M7 tracks, every third, blocked over the outline
   check_floorplan: pass no M7 supply wire or via landing on a reserved track

The bumps are planned on the mesh: each rail's 16 um pads 40 um apart on a square grid, VSS from
(18.36, 10.36) um and VDD from (38.36, 30.36) um, fed at the crossings of the rail's M8 and M9 straps. They
are the ``[power]`` sources of the top's sign-off configuration.

Top placement
-------------

The top was placed by ``make place-top`` against the abstract of the repaired partition, with 17,562 clk
flops stitched into 40 chains of at most 440 (scan bits 128 to 167) and 274 hclk flops into 2 chains of at
most 137 (bits 168 and 169). The setup file, the two SDCs and the RTL's 170 scan ports agree. The floorplan
check passed: core 674.5 x 337.5 um (aspect 1.999), 81.7% of the core taken by cells and macros, every
macro in its planned orientation, every pin on its edge, 3,536 M7 tracks blocked and no supply wire or via
landing on one, 42 chains of at most 440 flops.

The flow's figure is not the top's own timing:

.. code-block:: text

   flow: detailed placement setup at SS, WNS -3925.4 ps, TNS -6979846.6 ps
   u_partition0/scan_in[3] (teq_partition) -3162.23  773.40 -3935.63 (VIOLATED)
                     -4015.7 -2874.7   macro clock tree delay

The partition's timing model is written before its clock tree exists, so ``write_timing_model`` gives its
clock pin a tree of 4.0 to 9.0 ns (the unbuffered clock net to 15,000 flops), and every path into a
partition fails by that much. Taken apart, the top's own endpoints (its registers, SRAM inputs and output
ports) give:

.. code-block:: text

   breakdown: own endpoints 54915, WNS -257.3 ps, TNS -595.4 ps, 7 failing
   s_llr_tready (output)                 491.00  749.21 -258.21 (VIOLATED)
   s_tone_tready (output)                551.00  747.52 -196.52 (VIOLATED)
   s_gram_tready (output)                551.00  591.72  -40.72 (VIOLATED)
   u_demap.u_datapath.partial[1][20]$_DFFE_PN_/D (SDFHx1_ASAP7_75t_L) 1116.86 1151.74  -34.88 (VIOLATED)

With the input register slice, ``s_llr_tvalid`` no longer limits the top. The worst paths are now the
TREADY outputs, which leave the core reset synchronizer (``u_core_reset_sync.stage2``) through a gate and
two buffers fanning out to 21 loads before the port, and the fabric reset's bound into its synchronizer
(-21 ps). The partitions' model must carry a clock latency of its own before the top's boundary paths mean
anything: either the abstract is written after the partition's clock tree, or the model is written with
the clock tree path set to the planned insertion delay.

The top's RTL changed again while its pictures were drawn, so make synthesized and placed it once more
(88,553 cells at synthesis). That placement gave the same flow figure (-3925.4 ps) and passed the same
checks. The breakdown above was taken on the placement before it.

Reset copies for the TREADY outputs
-----------------------------------

The TREADY outputs were gated by the core reset, whose buffer tree reaches 40,000 flops. A first fix gave
the gates a reset synchronizer of their own, one stage longer than the core's so that synthesis could not
merge it, and the fabric reset's bound into its core synchronizer was set to count the 1000 ps that the
fabric takes outside the block. The top was placed again, and the top's own endpoints were taken apart
from the paths into the partitions with ``make own-paths`` (``flow/lib/own_paths.tcl``; the figures below
were taken with the same report before it was added to the flow):

.. code-block:: text

   own_paths: 35516 endpoints outside the partitions, WNS -72.6 ps, TNS -232.6 ps, 5 failing
   own_paths: worst u_port_reset_sync.stage[2]$_DFF_PN0_/QN -> s_tone_tready

The one reset flop now fed ports on the west (``s_tone_``), north (``s_gram_``) and east (``s_llr_``)
edges, so at least two of the gates sat far from it. Each port now has its own synchronizer, and the
synchronizer's flops carry a keep attribute so that synthesis keeps the copies apart. The third placement
of the top (88,445 cells at synthesis, the same floorplan and checks passing) gave:

.. code-block:: text

   own_paths: failing s_llr_tready -70.3
   own_paths: failing s_tone_tready -17.0
   own_paths: 35529 endpoints outside the partitions, WNS -70.3 ps, TNS -87.3 ps, 2 failing

.. list-table::
   :header-rows: 1

   * - Top placement
     - WNS, own endpoints (ps)
     - TNS (ps)
     - Failing endpoints
   * - first
     - -257.3
     - -595
     - 7
   * - one TREADY reset flop
     - -72.6
     - -232.6
     - 5
   * - a reset flop a port
     - -70.3
     - -87.3
     - 2

The remaining path still crosses the spine: reset flop, the scan-mode bypass, two buffers, the TREADY gate
and a repeated wire of 125 ps to the east edge, against the 491 ps that the 650 ps output budget leaves.
The gate and the flops that feed it are not pulled to the port. The next fix is to make each TREADY the
output of a flop placed at its port, cleared asynchronously by that port's reset copy, so that the output
path is one clock-to-output and a wire, and the reset reaches the flop as a recovery check. This top
misses the -60 ps aim of this stage by 10 ps.

What was not run
----------------

No clock tree, hold repair or routing was run at either level, so hold and IR drop are not judged here.
The top was not rerun with a corrected partition timing model. ``signoff run --early`` on the placed top
(before its last resynthesis) gave SIGNOFF PARTIAL with lock, placement, exceptions, sdc and constrained
passing, after the top's sign-off configuration gained port entries for the resets, clocks, scan ports
and the shift mode. The partition's SLVT pass never had a violation to repair on the current RTL, so its
SLVT share was not tested beyond 0%.
