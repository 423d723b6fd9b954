Eleventh pass: both levels rebuilt from the committed files, with a last slew repair, level hold targets and slow clock leaves buffered
=====================================================================================================================================

This pass began on a machine whose build folder was empty, so every stage of both levels ran again from the
committed files. Before the partition's floorplan ran, the flow changed at the global route and the clock
stage, for the data slew, port hold, boundary hold and clock slew rows that the ninth pass left open
(``runs/2026-12-22-ninth-pass.rst``). No RTL or constraint changed; the RTL freeze stands at ``78128f9``.
Figures are at SS with the 5% OCV derates and the specification's uncertainty for setup, and at SS, TT and
FF for hold, from the flow's own reports, unless a sign-off run is named. Thread counts: the partition's
stages on 10 threads, the top's placement on 4 and its clock tree and global route on 10.

Changes to the flow
-------------------

- Last slew repair (``flow/lib/global_route.tcl``). After the repair rounds on the global routes, slew and
  capacitance are repaired once more on the final routes, then setup and hold again where that broke them.
  The hold buffers, resizing and legalization after the first repair had left nets over the margin: on the
  ninth pass's top a BUFx2 net of 13 loads read 319 ps there and 366 ps after extraction. The partition's
  slew margin goes from 10% to 20%, as at the top; the top also bounds wires at 200 um in that last repair
  (``final_max_wire_length``), since the 236 um wire from ``scan_out[140]``'s flop to its port buffer read
  242 ps on the global routes and 355 ps after extraction.
- Level hold targets for the global route's repair alone (``tighten_hold`` and ``relax_hold`` in each
  level's ``setup.tcl``). The partition takes the minimum input delay of its spine and scan inputs 15 ps
  earlier, for its port path ``load_data[2]`` (+10.0 ps on the global routes of the third pass, -3.6 ps after
  extraction). The top derates the partitions' arcs early by 0.90 instead of the constraints' 0.95, for the
  paths from the partitions' outputs, which flat timing read up to 11.6 ps below the top's own timing; the
  partition's early views give 329 to 394 ps from ``clk`` to ``eq_data`` at FF, so this asks about 13 to
  17 ps more. Both give the constraints back before the stage's reports.
- Slow clock leaves (``buffer_slow_clock_leaves`` in ``flow/lib/clock_tree.tcl``, called by
  ``flow/lib/clock.tcl`` at both levels). Each leaf whose register clock pins read over 55 ps at SS on
  placement parasitics has its pins cut at the widest gap along the longer side of their box, until each
  group has at most 16 pins and spans at most 40 um, and each group gets a ``BUFx8`` LVT buffer at its
  centroid. At the top, ``buffer_slow_clock_registers`` (``flow/cuscus_teq/clock.tcl``) does the same for the
  registers of clock nets that also feed tree buffers.

Synthesis
---------

Both syntheses ran again from the same RTL: the partition came to 93,707 cells, as in every pass since the
R13 change; the top to 120,809, against 120,801 recorded in the eighth pass. The eight-cell difference was
not traced.

Partition, first route
----------------------

The partition went from its floorplan to its ECO with the last slew repair and its own hold targets, but
before the clock step was shared:

.. code-block:: text

   flow: repaired global route setup at SS, WNS 0.1 ps, TNS 0.0 ps
   flow: repaired global route hold at slow, WNS 13.5 ps, TNS 0.0 ps
   flow: repaired global route hold at fast, WNS 10.0 ps, TNS 0.0 ps
   flow: detailed route left 0 violations
   flow: routed setup at SS, WNS 13.7 ps, TNS 0.0 ps
   flow: routed hold at fast, WNS -1.2 ps, TNS -1.2 ps          (load_data_q[0], a port path)
   flow: routed, setup WNS 13.7 ps, hold WNS -1.2 ps, 0 pins over their slew limit, 12 clock pins over 60 ps at TT
   flow: after 2 Vt swaps, setup WNS 13.7 ps, hold WNS 0.3 ps, 0 pins over their slew limit, 8 clock pins over 60 ps at TT

The data slew was gone, but lane 3's result-bank leaf (``clknet_leaf_26_g_lane[3].u_lane.u_regfile.result_clk``),
whose driver the ninth pass's ECO had swapped to SLVT to clear it, now left 8 clock pins over 60 ps at TT
after the same swap. A probe on the stage's own clock tree read that leaf at 86.1 ps at SS with its 16 pins
spread from x = 22 to 142 um; a first version of the leaf step, which grouped pins by count alone, gave it
one buffer and left it at 85.2 ps, and the version that cuts at the widest gap, with at most 40 um a group,
gave it two and took it under 55 ps. The step was moved into the shared clock stage and the partition was
run again from its clock tree; the first route's views were kept aside for a probe of the top (below).

The port path that missed after routing, ``load_data[0]`` into ``load_data_q[0]`` at FF, runs through the
input repeater and one AO21 only (66 ps of data); its register's clock arrives at 236 ps, 53 ps after the
registers' mean to which the port's budget is set, through a leaf buffer of 47 ps. The 15 ps extra target
had given it at least 25 ps on the global routes, so the error of the estimate on this path is in its clock
leaf's wires rather than in its data wires. It was not traced further.

Partition, second route
-----------------------

.. code-block:: text

   flow: clock leaf clknet_leaf_26_g_lane\[3\].u_lane.u_regfile.result_clk, 16 pins at up to 86.0 ps, buffered in 2 groups
   flow: global route setup at SS, WNS -67.5 ps, TNS -858.1 ps
   flow: global route hold at fast, WNS -15.9 ps, TNS -442.2 ps
   flow: global route, with the level's own hold targets hold at fast, WNS -30.9 ps, TNS -3295.3 ps
   flow: repaired global route setup at SS, WNS 0.2 ps, TNS 0.0 ps
   flow: repaired global route hold at slow, WNS 13.6 ps, TNS 0.0 ps
   flow: repaired global route hold at fast, WNS 10.0 ps, TNS 0.0 ps
   flow: global route, 110014 standard cells, RVT 9235 (8.4%), LVT 100693 (91.5%), SLVT 86 (0.1%)
   flow: detailed route left 0 violations                       (45 min on 10 threads, 38.3 GB at its peak)
   flow: routed setup at SS, WNS 17.2 ps, TNS 0.0 ps
   flow: routed hold at slow, WNS 10.3 ps, TNS 0.0 ps
   flow: routed hold at fast, WNS -1.0 ps, TNS -1.0 ps          (load_data_q[0] again)
   flow: routed, setup WNS 17.2 ps, hold WNS -1.0 ps, 0 pins over their slew limit, 0 clock pins over 60 ps at TT
   flow: after 1 Vt swaps, setup WNS 17.2 ps, hold WNS 1.1 ps, 0 pins over their slew limit, 0 clock pins over 60 ps at TT

The global route's last slew repair printed no pin over its slew or capacitance limit. The ECO's one swap
is on the ``load_data[0]`` path. The stage's own count after the leaf buffering read 19 register clock
pins over 55 ps with the worst at 86.0 ps, the figure from before the buffers; a fresh session on the
saved stage read 3 pins over 55 ps, the SRAMs' clock pins at up to 65.2 ps, and the buffered leaf under
55 ps. The count in the stage is stale, for a reason not found; the same count at the top read correctly
(below). Utilization 53.7%; 0 off-list cells; 32 chains, the longest 484 flops.

Partition sign-off, whole
-------------------------

``make signoff-partition THREADS=4`` ran ``signoff run`` whole with ``--record``. A first run failed its
electrical and slack checks on the pending rows ``teq_partition:electrical`` and ``teq_partition:slack``,
under which nothing failed any more; it was stopped after 21 minutes, the two rows were removed, and the
run was repeated in full, in 41 minutes:

.. code-block:: text

   OPEN  size         1 of 2 items passed
         fail cells: 93671 cells (at most 87000), buffers and ties aside; 58000 planned
   PASS  electrical   13 of 13 items passed   (slew at SS: 0 pins over, worst 0.2797 ns)
   PASS  slack        36 of 36 items passed   (hold at FF +0.000472 ns, load_data[13] to load_data_q[13];
                                                setup at SS +0.017235 ns)
   PASS  clocks       10 of 10 items passed   (slew at TT 41.576 ps at most; port skew 51.3 ps at SS)
   PASS  ir           2 of 2 items passed     (VDD 0.291%, VSS 0.353%)
   PASS  lock, placement, structure, grid, design, crossings, lvs, equiv, parasitics, corners, macros,
         bench, power, coverage, exceptions, constrained, sdc, routing, gatesim, rtl, drc, mutants
   SIGNOFF OPEN teq_partition (not signed off): 26 passed; open: size

The hold margin on the port paths is thin: +0.47 ps at FF, and two more input paths under 1.5 ps in the
flow's report. The own checks on the routed partition: ``scan_shift.py`` shifted all 32 chains,
``reset_sim.py`` left 0 unknown, ``check_floorplan.tcl`` and ``cell_report.py`` passed (figures above).

Top probe on the first route's views
------------------------------------

While the partition was routed again, the top's clock tree, port stage and global route ran once on the
first route's views, outside the build (``make stage`` into a folder of its own, 4 threads). The clock step
buffered three leaves of ``u_collect.g_hold[1].hold_clk`` (60.7 to 65.0 ps), and left three nets that also
feed tree buffers, whose registers read 67.5 ps (``u_mean_dist.beat_clk``), 89.3 ps (a first-level net of
``u_collect.g_hold[0].hold_clk``) and 100.2 ps (``u_scheduler.g_entry[0].desc_clk``). The top's own step for
such nets was written then; on the probe's tree it buffered their registers, after which only the four
banks' SRAM clock pins read over 55 ps (64.9 ps). The probe's global route converged in one round after the
last slew repair: setup +0.3 ps, hold +10.1 ps at SS and +10.0 ps at FF, no pin over its slew or
capacitance limit, 146,732 cells.

Top
---

The top was placed again on the second route's early views (its floorplan key covers them), on 10 threads:
132,833 cells after placement repair, setup +18.2 ps. Its clock stage buffered the registers of the three
mixed nets and the three slow leaves, and read 4 register clock pins over 55 ps afterwards, the SRAMs' at
up to 63.6 ps. Legalized, the tree stage read setup +4.4 ps and hold -11.6 ps at SS and -12.0 ps at FF.
The global route started from setup -52.6 ps and hold -29.1 ps at FF (-41.7 ps with the level's own
targets).

.. code-block:: text

   flow: global route setup at SS, WNS -52.6 ps, TNS -1312.0 ps
   flow: global route hold at fast, WNS -29.1 ps, TNS -4043.8 ps
   flow: global route, with the level's own hold targets hold at fast, WNS -41.7 ps, TNS -12048.0 ps
   flow: repair round 1 after legalization, from setup WNS -13.3 ps and hold WNS -8.3 ps
   flow: repaired global route, with the level's own hold targets hold at fast, WNS 5.6 ps, TNS 0.0 ps
   flow: repaired global route setup at SS, WNS 0.6 ps, TNS 0.0 ps
   flow: repaired global route hold at slow, WNS 10.2 ps, TNS 0.0 ps
   flow: repaired global route hold at fast, WNS 5.6 ps, TNS 0.0 ps
   flow: global route, 147338 standard cells, RVT 26497 (18.0%), LVT 120750 (82.0%), SLVT 91 (0.1%)

The global route had no overflow on any layer (26.1% of the resources used, M7 6.5%), and its last slew
repair printed no pin over its slew or capacitance limit. Hold at FF ended at +5.6 ps, under the 10 ps
margin, with the partitions' arcs still derated; the stage took about an hour on 10 threads, beside the
partition's sign-off run and a CI run. The detailed route was started on 12 threads after this record's
figures were taken; its first pass ended with 54,365 violations after about 33 minutes, beside a CI run,
with all 47 GB in use and 5 GB in swap (52,363 in the eighth pass), and it had not ended when the pass was
landed, so the top has no routed level, ECO, views
or sign-off run from this pass; its sign-off figures in the README stay the ninth pass's. The placed
top's picture, ``doc/images/cuscus_teq_placed.png``, was drawn again from this pass's placement.

What this pass leaves
---------------------

- The top's detailed route, final stage, ECO, GDS, views and whole sign-off, then the project's own checks
  of the routed levels and flat timing, with this pass's partition. The routed top of the ninth pass that
  the README's top figures describe is not on this machine any more.
- The partition's hold on its input paths is met by a thin margin (+0.47 ps at FF in sign-off), and the
  estimate of the global route misses those paths by about 25 ps through the clock leaf of the registers
  behind them; the 15 ps target did not cover it, and the ECO's Vt swap did.
- The stale register count after the partition's leaf buffering (above) was not explained.
