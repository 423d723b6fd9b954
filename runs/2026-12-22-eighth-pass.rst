Eighth pass: the seventh pass's top routed, and ``make signoff`` whole from a clean checkout
=============================================================================================

This run took the top from the seventh pass's global route (``runs/2026-12-21-seventh-pass.rst``) through
detailed routing, its ECO, GDS and views, with the committed flow and no flow stage changed, and then ran
``make -k -j2 signoff THREADS=8`` to its end from a clean clone of commit ``5418b3e`` whose ``build/``
pointed at the build kept from the earlier stages. Every stage of both levels was reused where its content
key matched; the partition's whole sign-off run was kept, since its report, the tool's version, its
configuration and every input that its report lists were unchanged (``tools/signoff_current.py``); the
top's sign-off run, flat timing and every own check ran. Figures are at SS with the 5% OCV derates and the
specification's uncertainty for setup, and at SS and FF for hold, from the flow's own reports, unless a
sign-off run is named.

Changes
-------

No RTL changed; the RTL freeze stands at ``78128f9``. No flow stage, constraint or configuration changed.

Make: the levels' timing views, their abstracts and the cell list are now keyed on their scripts' content,
as the stages are, and no longer on their files' dates. A fresh checkout's files are all newer than any
build, so before this a clean clone would have written every view again, and the top's stages keyed on the
views' content would have stood or fallen on whether the views came out byte-identical. Each view, abstract
and the cell list was written again once with the new keys: all 15 files came out byte-identical to the
ones the build held, and a second ``make`` wrote nothing.

Top, detailed routing to GDS
----------------------------

``make route-top THREADS=12`` from ``7_global_route.odb`` of the seventh pass:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS SS / FF (ps)
     - Notes
   * - Detailed route
     - -
     - -
     - 1 h 46 min on 12 threads, peak 47.8 GB; violations 52,363 after the first pass, 9,605, 7,078,
       then 0; 1,538,670 um of wire (39,166 um on M7), 1,584,011 vias
   * - Final, OpenRCX
     - -60.6 (TNS -1,735.4)
     - +6.7 / -0.7
     - 144,717 cells; RVT 16.6%, LVT 83.4%, SLVT 0.1%
   * - ECO, Vt swaps only
     - +7.3
     - +6.7 / -0.4
     - 273 swaps: 12 for slew, 259 for setup, 2 for hold; 4 pins over the slew limit, worst 0.366 ns at
       ``_146518_/B1``; RVT 16.5%, LVT 83.3%, SLVT 0.2%

The detailed route's first pass took 29 minutes and each of the next two 20 to 29 minutes; the sixth
pass's route took 1 h 29 min on the same threads. The route ended clean. Setup fell by 61 ps from the
global route (+0.4 ps) to the extracted wires: the worst paths run from the collector's registers into the
banks' write data, as in the sixth pass (-45.4 ps there), the worst from ``u_collect.turn[1]``, whose clock
arrives at 623.2 ps, through twelve cells into ``u_bank0``'s ``wd_in[18]``. The ECO's swaps met them.
The one hold miss left at FF, ``desc[20]`` into ``u_scheduler.g_entry[1].fields[20]``, runs through one
inverter, already RVT, so the ECO found nothing to swap on it.

A probe of the routed top (``report_slews`` and arrival at one corner a session, with the partitions'
routed views):

- Bank clocks at SS 532.8, 548.3, 552.3 and 556.5 ps against the registers' mean of 567.0 ps, so 34.2, 18.7,
  14.7 and 10.5 ps ahead (R8 asks about 25); at FF 27.1, 16.1, 8.5 and 8.6 ps ahead of 345.3 ps.
- Partitions' clock pins at SS 300.3, 302.1, 302.6 and 289.7 ps against 282.6 ps (the registers' mean less
  the routed partition's 284.4 ps), and at FF 176.9, 178.6, 196.5 and 193.4 ps against 162.3 ps (345.3 less
  183.0); the clock stage had put them at 315.1 to 321.4 ps against 311.2 ps on placement estimates.
- Clock slew at TT: 16 register clock pins over 60 ps, on five leaf nets: five on
  ``clknet_leaf_4_u_collect.g_hold[1].hold_clk`` (up to 91.7 ps), one on a trunk net of
  ``u_collect.g_hold[3].hold_clk``, and ten on leaves of the scheduler's descriptor entries 0, 1 and 3.
  Swapping the five leaf drivers to SLVT took the worst pin from 91.7 to 89.4 ps and left 14 over, so these
  slews come from the wires, not the drivers, and the swap is not in the flow.
- Hold at FF on ``desc[20]``: its launching register ``desc[20]``, an LVT ``SDFHx1``, swapped to RVT adds
  8.6 ps to the path's clock-to-output (44.1 to 52.7 ps on ideal clocks), and its worst setup slack
  through it stays at +913 ps. The ECO swaps only the cells between two registers; swapping a launching
  register for hold is the next fix.

Top sign-off, whole
-------------------

``signoff run signoff/cuscus_teq.toml -j 8 --record``, started by ``make signoff`` from the clean clone.
The first such clone lay in another folder, where the lock check found no locked limits to compare and read
N/A; it was stopped five minutes in and started again from a clone beside the project, where the lock
check passes. The run's lines:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   OPEN  size         1 of 2 items passed
         fail cells: 1.204e+05 cells (at most 54000), buffers and ties aside; 36000 planned
   PASS  placement, bench, design, grid, structure, coverage, equiv, crossings, macros, gatesim
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 4 pins over; worst _146518_/B1 0.3657 ns (at most 0.32), place11361/A 0.3655 ns
         fail slew/func/TT: 2 pins over; worst scan_out_port_buffer_140/A 0.3507 ns, _147106_/A1 0.3235 ns
         fail slew/func/FF: 1 pins over; worst scan_out_port_buffer_140/A 0.3486 ns
         (the same in mode shift)
   PASS  parasitics
   FAIL  slack        43 of 45 items passed
         fail hold/func/FF: -0.000399 ns (at least 0), desc[20]$_DFFE_PP_/QN to
              u_scheduler.g_entry[1].fields[20]$_DFF_P_/D; 1 of 45466 endpoints miss
         fail hold/shift/FF: the same path
   PASS  corners, power, mutants
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 2.1463 % (at most 1.5), 15 mV at u_partition3 (548.532, 83.895)
         fail drop/VSS: 2.4004 % (at most 1.5), 16.8 mV at u_partition2 (121.338, 84.279)
   PASS  exceptions, constrained, sdc
   OPEN  clocks       14 of 16 items passed
         fail slew/func/TT: 91.884 ps (at most 60), u_collect.g_hold[1].symbols[72]$_DFF_P_/CLK; 16 of 21163
              pins over (the same in mode shift)
   PASS  lvs, routing, rtl
   PASS  drc          3 of 3 items passed
         note: the deck ran on 456 of the die's 2278 windows; --seed draws others
   OPEN  levels       0 of 1 items passed
         fail teq_partition: build/signoff/teq_partition/report.json says OPEN
   PASS  goals
   SIGNOFF FAIL cuscus_teq (not signed off): 23 passed; failed: slack; open: size, ir, clocks, electrical,
   levels; not applicable: frozen, antenna, rebuilt, faults, record

The run took about 82 minutes, DRC most of it. The RTL comparison passed with 1,275 of 72,066 compare points
resting on 20,000 random cycles rather than a proof. ``runs/signoff.csv`` took this run's figures: setup
+7.29 ps, hold -0.40 ps, 264.81 mW, 1,538,670 um of wire.

The slack check fails rather than stays open because the sixth pass's top met hold and its pending row was
removed; the row is back (``cuscus_teq:slack``) with this run's figure, and ``signoff run --only slack``
with it (``--out build/signoff/cuscus_teq_slack9``, on the same layout) reads the check as OPEN, 43 of 45 items,
with the same figure. Setup passes at every corner in both modes.

``make`` stopped on the run's exit status, so ``ir-spread``, which follows the top's run, did not start from
it; ``tools/ir_spread.sh 1.5`` and its fault cases then ran by hand on the same build, as below. Nor was the
run stamped, so the next ``make signoff`` runs the top's sign-off again.

IR drop: with the seventh pass's grid, sign-off's figures fell from 3.27% to 2.15% on VDD and from 2.86% to
2.40% on VSS. Each worst point now lies at a partition's supply node (``u_partition3`` for VDD,
``u_partition2`` for VSS), the node to which sign-off's analysis ties all shapes of that partition's pin
and at which it draws the partition's whole 46.9 mW: in ``ir/VDD.voltage.csv`` each partition is one node on
M1 at its centre, 12.0 to 15.0 mV below the supply, while the worst standard cell reads 7.6 mV (1.08%,
``place9179`` in the spine); on VSS the nodes read 14.7 to 16.8 mV and the worst cell 6.5 mV (0.93%).
A partition has no M1 at the top: it draws its power through its M6 strap pins along their whole length.
``tools/ir_spread.sh 1.5``, on the same solver, grid, feed points (640 for VDD, 748 for VSS) and power,
cuts each partition's strap pins into 696 pieces of at most 10 um and spreads its power over them: VDD
1.09% at ``place9179`` and VSS 0.93% at ``clkbuf_6_55__f_clk_regs``, within the 1.5% limit, the
partitions' pins at worst 0.77% (VDD, ``u_partition2``'s south-west corner) and 0.41% (VSS); its four
fault cases failed as expected. The sixth pass's grid missed in that model too (VDD 2.21%), so the item
was a design miss then; with this grid, what is left over the limit is sign-off's point model of a
partition, and ``cuscus_teq:ir`` is now a ``tool:`` row with ``ir_spread.sh`` standing in.

Own checks of the routed levels
-------------------------------

All ran in ``make signoff``, beside the top's sign-off run, and passed, each with its fault case failing as
expected:

- Scan shift (``tools/scan_shift.py``): the routed partition's 32 chains, and all 172 chains of the routed
  top with its four partitions linked in, shift in simulation (812 s for the top); two broken chains in the
  partition's netlist fail.
- Four-state reset (``tools/reset_sim.py``): no control output or valid flop unknown after reset in the
  routed partition (1 output, 10 valid flops) or the routed top (8 outputs, 101 valid flops); the partition
  with one flop's reset removed fails, with 7 unknown.
- Floorplan and scan targets (``tools/check_floorplan.tcl``): the partition's core 234.04 x 156.06 um at
  53.6% utilization, pins, macros and 32 chains of at most 484 flops pass; the top's core 665.55 x
  332.91 um (83.7%, no target), signals on M2 to M7, 3,489 M7 tracks blocked with no supply on them, and
  44 chains of at most 496 flops pass.
- Cell list (``tools/cell_report.py``): 0 off-list instances at both levels; the partition 109,484 cells,
  RVT 8.0%, LVT 92.0%, SLVT 0.1%; the top 144,717 cells, RVT 16.5%, LVT 83.3%, SLVT 0.2%.

Flat timing (``tools/flat_timing.sh``, the top's flow netlist and extraction with each partition copy's
netlist and sign-off extraction, both modes at SS and FF):

.. list-table::
   :header-rows: 1

   * - Corner and mode
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Misses
   * - SS func
     - +1.8 (``u_spine3.load_valid`` into ``u_partition3``)
     - +6.7
     - none
   * - SS shift
     - met
     - +17.3
     - none
   * - FF func
     - +168.1
     - -2.3
     - hold: 10 endpoints from ``u_partition1``'s ``eq_data`` into ``u_spine1`` (-2.3 ps, ``eq_data[11]``), and
       the top's own ``desc[20]`` path (-0.4 ps)
   * - FF shift
     - met
     - -2.3
     - hold: the same 10 endpoints from ``u_partition1``'s ``eq_data``

The sixth pass's flat setup miss (-57.0 ps from the spine's valid flops into two partitions) is gone with
the transition limit on the partition's ``mean_valid`` and ``scan_en``: the worst flat setup path is now
+1.8 ps. Flat hold at FF misses across the boundary again, from ``u_partition1``'s ``eq_data`` outputs into
``u_spine1`` (the sixth pass: -0.3 ps, ``eq_data[245]``), where the top alone, through the partition's
view, reads these paths as met: the top's sign-off run has no hold miss on them, and the top's ECO, whose
hold margin is 6 ps, finds no cell to swap between the partition's pin and the spine's register. In the
flat report the worst path leaves ``u_partition1``'s ``eq_data[11]`` register, clocked at 328.0 ps, through
an inverter and the partition's output buffer, and reaches ``u_spine1``'s register, clocked at 388.4 ps,
with no cell of the top between them; the next two (``eq_data[212]``, -1.7 ps, and ``eq_data[167]``,
-1.4 ps) already pass one hold buffer of the top's. A probe of the top alone at FF, through the
partition's routed view, read the ``eq_data[11]`` path at +9.3 ps: the view's arc from ``u_partition1/clk``
to ``eq_data[11]`` is 243.2 ps after the top's 0.95 early derate (the probe showed that derate applies to
the view's arc), so 256.0 ps before it, while flat timing takes 230.7 ps from the same pin through the
partition's clock tree, register, inverter and output buffer (242.8 ps before the derate). A view written
again without the partition's derates gave a byte-identical arc table, so the derates do not cause the
13 ps. The partition alone at FF (its routed database and extraction, the view's constraints, 9.19 fF on
the port) reads the same path at 249.7 ps without derates (237.2 ps with them) for hold and 261.8 ps for
setup, so about half of the 13 ps lies between the view's one delay table an arc and the partition's own
hold path, and the rest between the partition alone and flat timing, whose clock and load at the
partition's pins differ; neither part was traced further. Until they are, the top's 6 ps hold margin does
not cover the boundary paths.

What is next
------------

- Hold: swap a launching register one flavour slower where its setup allows, for the top's ``desc[20]``
  path; for the boundary paths from ``eq_data``, find why the view's arc is 13 ps longer than the flat path,
  then a larger minimum output delay on ``eq_`` in the partition's constraints (now -40 ps), so that the
  partition pads them itself, or a larger hold margin at the top on the partitions' outputs.
- Clock slew at TT: the 16 pins are wire-bound on five nets of the collector's holding trees and the
  scheduler's entries; their leaves need shorter wires (split again, or the registers placed closer to
  their driver).
- The slew misses at both levels still need a stronger driver or a buffer, and so an ECO whose detailed
  route stays within its patch.
