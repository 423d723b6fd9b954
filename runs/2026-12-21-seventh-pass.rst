Seventh pass: transition limits at the partition's inputs, a denser power grid and clock trunks, to global route
================================================================================================================

This pass took up the sixth pass's open items at the top: the slow inputs into the partitions that flat
timing missed, the VDD drop at the die's edges, and the clock slew at TT. It repeated the partition's whole
sign-off run, which had predated the top's last RTL change. The top was built three times from its
floorplan, to global routing at the most, and none of these runs was routed: the first did not converge in
global routing's repair rounds and was stopped, two trials found why, and the third, with the fix, is
recorded below. The routed top in the build and in every sign-off figure of the README is still the sixth
pass's (``runs/2026-12-21-sixth-pass.rst``). Figures are at SS with the 5% OCV derates and the
specification's uncertainty for setup, and at SS and FF for hold, from the flow's own reports, unless a
sign-off run is named. The top's stages ran on 8 threads, the trials on 4.

Changes
-------

No RTL changed; the RTL freeze stands at ``78128f9``. The partition's layout did not change either: editing
the ECO stage made its ECO run again, and its database, DEF, netlist, SPEF and GDS came out byte-identical
(the database's SHA-256 is the one that its sign-off report lists).

Partition views: transition limits at its inputs (``flow/teq_partition/views.tcl``, applied by
``limit_input_transition`` in ``flow/lib/latency.tcl`` to the early and the routed views, which are
otherwise byte-identical to the sixth pass's). A probe of the sixth pass's routed top at SS with its
OpenRCX extraction read the slew at each of the 2,132 partition input pins: 1,888 were over 60 ps and 1,501
over 150 ps, the worst ``u_partition3/mean_data[14]`` at 721 ps. The partition's views had no limit, so
neither the top's repair nor sign-off's slew check looked at these pins, while the views' scalar input
constraints hold only near the BUFx4 drive of the partition's own SDC. The first run put 60 ps on every
input; the third puts it on the two inputs whose net fans out inside the partition, ``mean_valid`` (38 loads
behind its input buffer, the start of the sixth pass's flat miss of -57.0 ps) and ``scan_en`` (5 loads).
Every other data input drives one load, or none (16 unread bits), read from the routed partition's database.

Top power grid (``flow/cuscus_teq/setup.tcl``). The own IR check of the sixth pass put the worst VDD drop
along the die's south edge, 12 to 15.5 mV over the south-west partition's width, where the partitions' edge
rows were fed only down 12 um of M7 from the lowest VDD M8 strap (20.4 um up); along the north edge, 8.6 um
above its strap, they drew about 7 mV. M8 now runs in pairs, VDD 4 um above VSS, each rail at a 20 um
pitch, the first pair's VSS strap 6.61 um up, so that neither rail's outermost M8 strap lies more than
10.6 um from the south or north edge (17 straps a rail, in ``3_pdn.odb``). The M7 straps are 1.8 times as
dense (every sixth pair of free tracks, 1.152 um; 578 a rail), and the M9 straps 2.0 um wide, the layer's
widest in the DRC deck (1.6 um before). A probe re-gridded the sixth pass's placed and routed top with these
settings and solved it with ``tools/ir_spread.sh``: VDD 0.91% and VSS 1.04% (2.21% and 1.18% with the old
grid), worst at spine clock buffers. pdngen reports 58 M6 to M7 vias not inserted on the VSS M7 strap at
x = 238.336 um, whose overlap with the ends of the spine's M6 straps is 20 nm wide; every supply pin is
connected to the grid. No routed top has this grid yet, so sign-off's IR check has not read it.

Clock tree (``flow/cuscus_teq/clock.tcl``). A probe of the sixth pass's routed top at TT traced all 75 clock
pins over 60 ps: one register on the trunk ``clknet_1_1_0`` of ``u_collect.g_hold[1].hold_clk`` (181.7 ps),
ten on that trunk's leaf ``clknet_leaf_23``, whose 16 pins span 82.9 um, and 64 on the leaves of the
scheduler's four descriptor entries (up to 89.3 ps); on the leaf traced, entry 1's, a BUFx16f stands
about 60 um of wire from its 12 pins, and tried on the sixth pass's tree ``centre_leaf_drivers`` below moved
four drivers, the farthest 60.5 um. The leaf split no longer moves a split leaf's own driver;
``centre_leaf_drivers 20`` moves a leaf's driver onto its pins' centroid where it stands over 20 um away and the net above it drives
no register; and one round of ``split_wide_leaves 90 1`` then splits the nets over 90 um that feed tree
buffers. Tried on the sixth pass's placement, trunks split round after round climbed the tree (25 nets in
five rounds, widest still 104.2 um), so the trunk split takes one round. Whether this clears the clock slew
at TT is not known until a top is routed.

ECO (``flow/lib/eco.tcl``): the top keeps 6 ps of hold margin in its Vt swaps (2 ps before), since the sixth
pass's flat timing missed hold at FF by 0.3 ps across the boundary where the top alone read no hold slack
under +4.3 ps.

Make: a level's whole sign-off run is kept while its report, the tool's version, the level's configuration
and limits, and every input that the report lists with its SHA-256 are unchanged
(``tools/signoff_current.py``, stamped after each whole run; its cases in ``tests/cases/signoff_current/``
run in CI and fail as expected on a changed, missing or unread input, a partial run and a changed
configuration). Flat timing in ``make signoff`` reads the top's flow netlist and extraction, so that it can
run beside the top's sign-off run.

Partition sign-off, repeated
----------------------------

``make signoff-partition THREADS=4`` (``signoff run signoff/teq_partition.toml -j 4 --record``) ran whole on
the unchanged layout in about 47 minutes, now after the top's last RTL change, which the partition's run
lists among its inputs:

.. code-block:: text

   OPEN  size         1 of 2 items passed
         fail cells: 93671 cells (at most 87000), buffers and ties aside; 58000 planned
   OPEN  slack        34 of 36 items passed
         fail hold/func/FF: -0.001624 ns (at least 0), load_data[2] to load_data_q[2]$_DFFE_PP_/D
   OPEN  clocks       8 of 10 items passed
         fail slew/func/TT: 61.164 ps (at most 60), g_lane[3].u_lane.u_regfile.rho[6][4]$_DFFE_PP_/CLK; 8 of 15472 pins over
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 18 pins over; worst _158190_/B 0.3512 ns (at most 0.32)
   SIGNOFF OPEN teq_partition (not signed off): 23 passed; open: size, slack, clocks, electrical

The figures are those of the fourth and fifth passes; ``runs/signoff.csv`` did not move. The RTL comparison
passed with 349 of 47,561 compare points resting on 20,000 random cycles rather than a proof.

Top, first run: a 60 ps limit at every partition input
------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS SS / FF (ps)
     - Cells
     - Notes
   * - Placement, repaired and legalized
     - +23.8
     - -
     - 136,061
     - 8,564 buffers in 1,956 nets at placement's repair (7,174 in 1,949 with no limit)
   * - Clock tree, repaired and legalized
     - +3.4
     - -12.1 / -5.6
     - 144,707
     - 7,144 hold buffers; 11 leaf drivers centred, 9 trunks over 90 um before the split
   * - Port and tie stage
     - +3.4
     - +9.9 / +9.5
     - 146,020
     -
   * - Global route, before repair
     - -212.0
     - -46.2 / -42.1
     - -
     - no overflow, 1,792,900 um, M7 7.48%
   * - First repair; after legalizing and rerouting
     - +0.2; -67.2
     - +10.0; -33.7
     - -
     - 153 hold buffers
   * - Round 1; after legalizing and rerouting
     - +1.4; -282.5
     - +10.0; -85.7
     - -
     - 76 hold buffers
   * - Round 2, setup repair
     - -401.2
     - -
     - -
     - at ``u_partition0/scan_in[29]``; stopped

Before any repair, global routing read the worst path from ``u_collect.turn[0]`` into ``u_bank2``'s write
data at -212.0 ps: its OA222 and OA21 gates stand at y = 191 to 193 um, 113 um apart across the spine,
its last inverter at (291.1, 128.8) um and ``u_bank2`` at (254.5, 82.7) um, and two of its wires take
196.6 and 179.5 ps. The first two repairs met setup and hold on the global routes, and each
legalization and incremental reroute after them, with at most 19.4 um of displacement, left the level
worse than before the repair; the third setup repair ended at -401.2 ps. The run was stopped there, and
``7_global_route.odb`` kept the sixth pass's until the third run below.

Two trials, each from the floorplan with the same flow, differed from this run only in the partition's
views, and ended in a global route and timing without repair (``gr_probe``, the stage's first step alone):

.. list-table::
   :header-rows: 1

   * - Limit in the partition's views
     - Buffers at placement's repair
     - Clock tree setup; hold SS / FF (ps)
     - Global route setup WNS, TNS (ps)
     - Global route hold at FF (ps)
   * - none
     - 7,174 in 1,949 nets
     - +2.7; -3.0 / -3.1
     - -50.6, -1,799.4
     - -15.1 (``u_spine0.eq_data[350]``)
   * - 150 ps, and 60 ps on ``mean_valid`` and ``scan_en``
     - 8,200 in 1,953 nets
     - +1.4; -3.6 / -10.1
     - -119.1 (``u_bank2``)
     - -34.9 (``u_spine1.eq_data[119]``)
   * - 60 ps (the first run)
     - 8,564 in 1,956 nets
     - +3.4; -12.1 / -5.6
     - -212.0, -17,342.0
     - -42.1 (``u_spine1.eq_data[382]``)

The trial with no limit then ran the whole global routing stage: after the first repair and legalization
it read -6.3 ps and -2.5 ps, and after one extra round setup +0.4 ps, hold +10.4 ps at SS and +10.0 ps at
FF, with 144,626 cells, no overflow and 1,749,802 um. The sixth pass's global route read -46.7 ps and
-16.7 ps at FF before repair. With no limit, the new grid and clock steps leave global routing where the
sixth pass had it, and every limit on the data inputs makes it worse in step with the buffers it costs,
most likely because they crowd the spine along the partitions' pin edges (where they stand was not
measured). The limit therefore stays on the two fanning
inputs alone.

Top, third run: 60 ps on the two fanning inputs alone
-----------------------------------------------------

The committed flow, from the floorplan to global routing (``make build/cuscus_teq/7_global_route.odb
THREADS=8``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS SS / FF (ps)
     - Cells
     - Notes
   * - Placement, repaired and legalized
     - +13.6
     - -
     - 132,824
     - 7,178 buffers in 1,952 nets at placement's repair; +13.0 ps after global placement
   * - Clock tree, repaired and legalized
     - +4.7
     - +1.7 / -1.1
     - 142,573
     - 8,257 hold buffers; 10 leaf drivers centred (the farthest 60.1 um), 12 trunks over 90 um split
       once (widest 155.9 um before, 118.7 um after)
   * - Port and tie stage
     - +4.7
     - +10.0 / +10.0
     - 142,925
     -
   * - Global route, before repair
     - -52.7
     - -28.7 / -14.2
     - -
     - TNS -1,409.5 ps
   * - Global route, after one extra round
     - +0.4
     - +10.8 / +9.9
     - 144,717
     - -14.7 ps and -4.7 ps after the first repair and legalization; no overflow, 1,756,568 um, M7 7.34%

The clock stage held the register tree back by 6 buffers to a mean of 595.6 ps at SS and put the
partitions' clock pins at 315.1, 321.2, 321.4 and 301.3 ps against 311.2 ps; the banks' clocks are 32.4,
27.0, 6.5 and 20.5 ps ahead of the registers' mean. pdngen again reported the 58 M6 to M7 vias not
inserted on the VSS strap at x = 238.336 um. The level stops at ``7_global_route.odb``, with no overflow and
timing met on the global routes, ready for detailed routing, which did not start: on 12 threads it took
1 h 29 min in the sixth pass, more than was left before this record had to be written. The stages from
detailed routing on in the build are still the sixth pass's and no longer match their keys.

What is next
------------

- Route the top with this pass's flow from its global route, ECO it, write its views and run the whole
  sign-off and flat timing on it: it is the first top with the new grid, the clock steps and the limited
  partition views, so IR (sign-off's and the own check's), clock slew at TT and the flat setup miss from
  ``mean_valid`` are all to be read again.
- Global routing's repair rounds: each legalization and incremental reroute undid the repair in the first
  run of this pass. Which nets its reroute changed was not read; the incremental reroute against a fresh
  global route after the last legalization is the next thing to compare.
- The bank switch's gates stand across the spine from the bank they write: the worst path of the first
  run's global route, and the second worst of the trial with no limit (-50.3 ps), run from the collector
  into ``u_bank2``'s write data.
- An ECO whose detailed route stays within its patch, for the last slew misses at both levels.
- ``make signoff`` whole from a clean checkout.
