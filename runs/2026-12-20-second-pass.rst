Second pass: R13 in the layout, the partition routed again, the top's tree and channels
=======================================================================================

This run took the partition through the flow again with the R13 and R16 fix in its RTL (Q(20,16) diagonal
and pivots, each parameter set scaled by 4^g), and worked on the top's two blockers of the first pass: hold
after its clock tree and overflow in global routing. All figures are at SS with the 5% OCV derates and the
specification's uncertainty for setup, and at SS and FF for hold, from the flow's own reports.

Partition
---------

The R13 change grew the synthesized partition from 91,093 to 93,707 cells (15,472 flops). The floorplan's
growth allowance came down from 1.24 to 1.14, since the first pass routed at 49.7% against 54%, and the core
is now 234.0 x 156.1 um.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS SS / FF (ps)
     - Cells
     - Notes
   * - Detailed placement
     - -79.9
     - not timed
     - 104,006
     - a lane's ``low_q`` path through the wider pivot arithmetic
   * - Placement repair
     - +0.3
     - not timed
     - 104,005
     - 0% SLVT
   * - Clock tree, repaired and legalized
     - +0.3
     - +14.4 / +8.4
     - 108,537
     - 3,311 BUFx2 hold buffers
   * - Global route, repaired
     - -8.1
     - +18.3 / -5.2
     - 108,886
     - no overflow on any layer
   * - Detailed route and OpenRCX
     - +6.7
     - +6.3 / -5.3
     - 108,886
     - 0 violations after 63 minutes on 8 threads, 37.5 GB at its peak

The SRAM clock feeds are now measured instead of estimated. The flow hangs each SRAM's buffer on a nearby
tree net, times the result, and picks again with the measured delay, keeping the best of four rounds:

.. code-block:: text

   flow: u_gram_store.u_high clock at 337.2 ps at SS, 13.0 ps ahead of the registers' mean of 350.2 ps
   flow: u_gram_store.u_low clock at 304.4 ps at SS, 45.8 ps ahead of the registers' mean of 350.2 ps
   flow: u_tone_stage.u_ram clock at 325.6 ps at SS, 24.6 ps ahead of the registers' mean of 350.2 ps

In the first pass two of the three were 104 and 115 ps behind. The scan enable now gets a repaired tree: the
functional mode's case analysis holds ``scan_en`` constant, and repair skips a constant net, so global
placement lifts the case analysis for one extra ``repair_design`` (128 slew violations found and repaired on
that net). The floorplan and scan target check passes on the routed partition: utilization 53.3%, 32 chains
of at most 484 flops.

Two hold endpoints stay at FF after routing, ``load_data_q[158]`` at -5.3 ps and ``load_data_q[2]`` at
-2.0 ps, both from input ports. The ECO inserted hold buffers for them, but its detailed route stopped with
DRT-1231 on two pins next to the new cells (an SI and an SE pin of register-file flops). Rerouting those two
nets as well, as the retry did, ripped up most of the partition (18,244 violations three quarters through the
router's first pass), so the retry was stopped and the ECO stage now keeps the routed level unrepaired when
this happens.

Top
---

The top was synthesized again with 172 scan bits (120,602 cells): its 20,829 ``clk`` scan flops needed 521 a
chain on 40 chains, over the limit of 500, and now have 42 chains of at most 496.

Clock tree and hold
~~~~~~~~~~~~~~~~~~~

The first pass left thousands of hold misses on scan hops. Stitching the chains again after the tree, in
buckets of 15 ps of clock arrival, did not help much, because the misses came from OCV rather than from skew:
two flops whose clock paths part near the root at 500 ps of insertion see about 50 ps of derate between them.
The chains are now stitched again in the tree's depth-first order, so that neighbours share most of their
clock path, and the tree is built with ``-balance_levels``:

.. list-table::
   :header-rows: 1

   * - Chains after the tree
     - Hold endpoints before repair
     - Hold buffers
     - Legalized hold SS / FF (ps)
   * - stitched by location (first pass)
     - not counted
     - 13,950, at the limit
     - -69.7 / -70.7
   * - stitched again by 15 ps buckets of arrival
     - 7,752
     - 13,695
     - -9.6 / -7.3
   * - stitched again in tree order, levels balanced
     - 3,681
     - 9,350
     - +15.6 / +5.1

On the placement of this run's final floorplan the same tree order left 4,662 endpoints and took 12,955
buffers, with hold met after legalization (+15.7 / +1.0 ps) and setup at -45.9 ps. Of the misses before
repair, 17 are still scan hops. The rest are data pins: 1,389 in ``u_collect`` (worst -124 ps at SS), 773 in
``u_scheduler``, 173 in ``u_llr_buffer`` and 279 in ``u_ingest``. The partitions are still fed from the
clock's source, about 75 ps ahead of the top's registers (their own mean is 350 ps inside, the top's 510.5 ps),
so the results they send to ``u_collect`` arrive early. Balancing the partitions' feed to their insertion
delay (R9) is the next fix; it changes the shared clock stage, and so the partition's keys, and was left for
the next run. One trial, outside the flow, fed each partition's clock pin like an SRAM's, from a tree net up
to 400 um away through a BUFx4 at the pin, aiming at 137 ps (the registers' mean less the partition's 350 ps).
It missed by 33 to 266 ps after four measured rounds (170.0, 234.0, 272.8 and 403.0 ps), since the wire from
a trunk net to the pin dominates. Feeding from the source as now and adding a measured number of buffers
beside the pin is the next thing to try.

Channels and global routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Global routing of the first pass's top did not converge. A routing run of two rounds on this pass's first
tree showed where:

.. code-block:: text

   M2   44.54%   10672 overflow        M5   27.20%     96
   M3   41.05%    2230                 M6   40.95%    517
   M4   49.12%    2931                 M7   10.75%      3
   Total 13,854 overflows, 11,199 of them in gcells of no capacity over the west partitions

The placer had filled the 10 um west channel with spine logic, and the tone bus and those cells spilled over
the partitions at the channel's mouth. The channels are now 12 um, the limit. Placement blockages over them
did not change the global placer's result at all, soft or hard, and the placer diverged in every variant
(GPL-0324, reverting to a snapshot at 16 to 20% overflow), so the channels stay open to placement and hold
about 11,500 cells. A target density of 0.72 instead of 0.60 placed at +2.3 ps instead of -26.2 ps before
repair, but left as many cells in the channels (12,562), so it was not taken. With 12 um the same two rounds
left 2,679 overflows, in the west channel and at the east edge's pins.

With the top's layers derated by 25%, the router worked through its extra rounds at about one a minute and
still had overflow after 42 of them, so that run was stopped. With 15% it converged after its 60 extra rounds,
with no overflow on any layer (M4 44.6%, M2 39.7%), but the rip-up of those rounds sent some nets on long
detours:

.. code-block:: text

   flow: global route setup at SS, WNS -2873.9 ps, TNS -149842.3 ps
   m_llr_tdata[57] (output)             1078.94 3952.83 -2873.89 (VIOLATED)

The same output has +168.5 ps after two rounds of routing, where its path is a flop, four cells and the
output buffer. The repair after global routing was stopped after 25 minutes, so the top has no routed stage.
The channels need real relief before the top is routed: keeping the spine's cells out of them, and spreading
the east edge's 278 pins, which sit 0.044 um apart on M4 and M6.

Own checks and sign-off of the partition
----------------------------------------

On the routed netlist the scan shift simulation shifts all 32 chains after exactly their lengths (101 s),
the four-state reset simulation finds no unknown control output or valid flop (22 s), the cell-list report
finds 0 off-list instances and 95 SLVT cells (0.1%), and the floorplan and scan target check passes (53.3%).

``signoff run`` ran whole on the routed partition twice, with ``--record``. The first run failed gatesim,
because the bench's resets were low from time zero: started from all-ones state, the reset synchronizers'
asynchronous clears saw no falling edge and acted one clock late, so ``m_llr_tvalid`` was still high at the
second edge of the power-up reset. The bench now starts its resets high. The first run also found that grid,
IR and structure pass and that their pending rows and one [[allow]] entry had become stale. The second run,
on the same layout:

.. code-block:: text

   PASS  structure, grid, design, coverage, bench, crossings, equiv, lvs, parasitics, corners, macros,
         exceptions, constrained, sdc, gatesim (24 of 24), power, drc, routing, ir, mutants, rtl
   OPEN  size         fail cells: 93671 cells (at most 87000), buffers and ties aside
   OPEN  electrical   fail slew/func/SS: 204 pins over; worst g_lane[1].u_lane.u_regfile.pp[14][20]$_DFFE_PP_/SE
                      0.3516 ns (at most 0.32)
   OPEN  slack        fail hold/func/FF: -0.006006 ns, load_data[158] to load_data_q[158]$_DFFE_PP_/D;
                      3 of 31485 endpoints miss
   OPEN  clocks       fail slew/func/TT: 61.861 ps (at most 60); 4 of 15472 pins over
   SIGNOFF OPEN teq_partition (not signed off): 23 passed; open: size, slack, clocks, electrical

Setup passes in both modes at every corner. The static IR drop is 0.33% on VDD and 0.36% on VSS, fed at the
partition's M6 pins. The DRC deck ran on 82 of the die's 408 windows (26,299 markers in 14 rules that stock
blocks break too are not judged). Mutants: 90.0% killed by the bench, with survivors 9 (a register-file clock
gate fed an inverted clock), 13 (bit 1 of a lane's ``sum_im_q`` stuck at 1 before its shift) and 29 (bit 16
of a saturation condition stuck at 1); no test has been written for them yet, and they are listed.

The misses by class:

- Flow: the scan enable's tree is repaired only at placement; later repairs see ``scan_en`` constant, and
  204 SE pins end 32 ps over the slew limit after routing. The tree's leaves reach 61.9 ps of slew at TT on
  four clock pins.
- Flow: the ECO's buffers for the three hold endpoints on ``load_data`` could not be routed.
- Plan: the partition's size (93,671 cells against 87,000).

Not run this session: the top's detailed routing, its sign-off run, and the flat timing across the hierarchy.
