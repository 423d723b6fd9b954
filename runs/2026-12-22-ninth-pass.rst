Ninth pass: register and clock-leaf swaps in the ECO, and an ECO route tried again at the top
================================================================================================

This run changed only the ECO stage of both levels (``flow/lib/eco.tcl``, ``flow/lib/vt_swap.tcl``),
applied it to the routed levels of the eighth pass (``runs/2026-12-22-eighth-pass.rst``), wrote their GDS
and views again, and ran ``make signoff`` from a clean checkout. No RTL, constraint, floorplan or earlier
stage changed; the RTL freeze stands at ``78128f9``. Figures are at SS with the 5% OCV derates and the
specification's uncertainty for setup, and at SS, TT and FF for hold, from the flow's own reports, unless a
sign-off run is named.

Changes to the ECO
------------------

- Clock slew. Sign-off limits the slew at registers' clock pins to 60 ps at TT. The ECO now loads the
  typical corner too, and swaps the driver of every clock net with a pin over that limit one flavour
  faster, before the other swaps.
- Hold margins in ps. The hold swaps passed their margins (4 ps in the partition, 6 ps at the top) to
  ``find_timing_paths`` in seconds (``margin * 1e-12``), which takes them in the constraints' unit, ps. Until
  this pass they therefore worked to 0 ps. The margins now hold on the paths between registers at both
  levels, and on the port paths at the top. The partition's port paths keep their budgets and no more,
  because a swap on them would change the views that the top is built on.
- Register swaps at the top. Where no combinational cell is left to slow, the launching register and then
  the capturing one go one flavour slower. A slower flop of this kit has a longer clock-to-output and a
  shorter hold time (the RVT ``SDFHx1`` reads -9.2 ps against -5.1 ps for LVT at the smallest slews at FF).
  A swap stays only if the endpoint's hold slack rises and setup through every pin of the register keeps
  20 ps.
- Boundary margin at the top. Flat timing of the eighth pass read the worst path from a partition's
  ``eq_data`` into the spine 11.6 ps worse than the top through the partition's view, so the top keeps
  14 ps of hold on every path through a partition's output pin.
- Path selection. A search with ``-from [all_registers] -to [all_registers]`` left the timer reading setup
  WNS at -1,419 ps until the next unfiltered search, and the slacks that guide the swaps were wrong in that
  window. Paths are now picked from an unfiltered search by their start, end and pins.

Results of the stage
--------------------

.. code-block:: text

   teq_partition
   flow: routed, setup WNS 10.8 ps, hold WNS -4.1 ps, 22 pins over their slew limit, 8 clock pins over 60 ps at TT
   flow: Vt swap for clock slew, round 1, 8 register clock pins over 60 ps at TT, 1 of their 1 drivers one flavour faster
   flow: Vt swap for hold, round 1, 0 endpoints under 4 ps, 0 cells one flavour slower, setup WNS now 10.8 ps
   flow: after 4 Vt swaps, setup WNS 10.8 ps, hold WNS -0.3 ps, 22 pins over their slew limit, 0 clock pins over 60 ps at TT

   cuscus_teq
   flow: routed, setup WNS -60.6 ps, hold WNS -0.7 ps, 25 pins over their slew limit, 16 clock pins over 60 ps at TT
   flow: Vt swap for clock slew, round 1, 16 register clock pins over 60 ps at TT, 5 of their 5 drivers one flavour faster
   flow: Vt swap for clock slew, round 2, 14 register clock pins over 60 ps at TT, 0 of their 4 drivers one flavour faster
   flow: Vt swap for hold, round 1, 28 endpoints under 6 ps, 8 cells one flavour slower, setup WNS now 7.3 ps
   flow: Vt swap for hold on registers, 24 endpoints under 6 ps, 17 registers one flavour slower, setup WNS now 7.3 ps
   flow: Vt swap for hold on registers, 52 endpoints under 14 ps, 49 registers one flavour slower, setup WNS now 7.3 ps
   flow: Vt swap for hold on registers, 28 endpoints under 14 ps, 0 registers one flavour slower, setup WNS now 7.3 ps
   flow: after 350 Vt swaps, setup WNS 7.3 ps, hold WNS 6.0 ps, 4 pins over their slew limit, 14 clock pins over 60 ps at TT

In the partition the one swap that matters is lane 3's result-bank leaf driver
(``clkbuf_leaf_26_g_lane[3].u_lane.u_regfile.result_clk``, ``BUFx8`` LVT to SLVT), which clears its eight
clock pins. No path between registers was under 4 ps at any corner, so the corrected margin swapped
nothing more. Its netlist differs from the eighth pass's in that cell alone, and its three timing views
came out byte-identical, so no stage of the top was run again before its ECO. Its one hold miss,
``load_data[2]`` into ``load_data_q[2]`` at FF, is a port path and stays.

At the top the swaps met hold at every corner with 6 ps to spare (SS +9.2, TT +12.2, FF +6.0 ps) and kept
setup at +7.3 ps. The 28 endpoints still under 14 ps on the boundary paths in the shift-mode pass had
their capturing registers at RVT already. The five leaf drivers at SLVT left 14 of the 16 clock pins over
60 ps, since those slews come from the wires. Cells: 144,717; RVT 16.6%, LVT 83.2%, SLVT 0.2%.

ECO route at the top
--------------------

The ECO's route of new cells was tried again at the top, since its clock and slew misses need new cells:
a clone of each of the four leaf drivers with pins over 60 ps, placed at their centre, and 25 buffers from
``repair_design`` for the 4 slew pins, 60 nets in all. New cells were legalized with a free site on each
side, and every other net's guides were cleared, since the router takes a net with guides as one to
route and, in a fresh session, finds guides on every net (the eighth pass's top had 1,337,629). With the
guides cleared, track assignment covered 619 vertical and 499 horizontal wires instead of about a million,
but the first pass still walked the whole die, counted 509 violations at 30% and 769 at 60%, and took
43 to 46 GB on 12 threads, with the machine's memory exhausted and the swap in use. It was stopped after
nine minutes of the first pass. A first try, with 8 threads beside the partition's sign-off run, was
killed by the kernel for memory. The ECO is back to swaps only at both levels (``eco_route`` 0).

This leaves the router's behaviour on a routed database as the open question: whether the violations come
from existing wires that it does not load once their guides are gone, or from the new wires, was not
found out, since its DRC report is written only at the end.

Partition sign-off, whole
-------------------------

``make signoff-partition THREADS=4`` ran ``signoff run`` whole with ``--record`` on the partition with the
clock leaf swapped, in about 45 minutes. The first such run ended ``SIGNOFF FAIL``: its clock check passed,
and the check then failed on the pending row ``teq_partition:clocks``, under which nothing failed any
more. With the row removed the run was repeated:

.. code-block:: text

   OPEN  size         1 of 2 items passed
         fail cells: 93671 cells (at most 87000), buffers and ties aside; 58000 planned
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 18 pins over; worst _158190_/B 0.3512 ns (at most 0.32)
   OPEN  slack        34 of 36 items passed
         fail hold/func/FF: -0.001742 ns (at least 0), load_data[2] to load_data_q[2]$_DFFE_PP_/D
   PASS  clocks       10 of 10 items passed
   PASS  lock, placement, structure, design, grid, crossings, equiv, lvs, parasitics, corners, macros,
         coverage, bench, power, exceptions, constrained, sdc, rtl, ir, routing, gatesim, drc, mutants
   SIGNOFF OPEN teq_partition (not signed off): 24 passed; open: size, slack, electrical

The hold miss moved from -1.624 to -1.742 ps (``runs/signoff.csv``); the path is the one listed, and the
only cell that changed is the lane 3 leaf driver, whose input load on the tree above differs slightly
between flavours. Clock slew at TT passes.

Before the top's whole run, ``signoff run --only slack,clocks,electrical`` on the swapped top (own
``--out``) read the slack check as PASS (45 of 45, hold +5.97 ps), so the pending row ``cuscus_teq:slack``
was removed, and clock slew at 14 pins (89.373 ps), whose row was brought up to date.

``make signoff`` from a clean checkout
--------------------------------------

``make -k -j2 signoff THREADS=8`` ran to its end, exit status 0, from a clean clone of commit ``f9f937a``
beside the project, with ``build/`` pointing at the kept build. Every flow stage and view was reused by its
content key, the partition's whole run above was kept by its stamp, and the top's whole run, the own checks
of the routed levels and ``ir-spread`` ran. The top's run took about 71 minutes, DRC most of it:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   OPEN  size         1 of 2 items passed
         fail cells: 1.204e+05 cells (at most 54000), buffers and ties aside; 36000 planned
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 4 pins over; worst _146518_/B1 0.3657 ns (at most 0.32), place11361/A 0.3655 ns
         fail slew/func/TT: 2 pins over; worst scan_out_port_buffer_140/A 0.3507 ns
         fail slew/func/FF: 1 pins over; worst scan_out_port_buffer_140/A 0.3486 ns (the same in mode shift)
   PASS  slack        45 of 45 items passed
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 2.1463 % (at most 1.5), 15 mV at u_partition3 (548.532, 83.895)
         fail drop/VSS: 2.4004 % (at most 1.5), 16.8 mV at u_partition2 (121.338, 84.279)
   OPEN  clocks       14 of 16 items passed
         fail slew/func/TT: 89.373 ps (at most 60), u_collect.g_hold[1].symbols[72]$_DFF_P_/CLK; 14 of 21163
              pins over (the same in mode shift)
   PASS  lvs, routing, rtl, drc, placement, bench, design, grid, structure, coverage, equiv, crossings,
         gatesim, macros, parasitics, corners, power, mutants, exceptions, constrained, sdc, goals
   OPEN  levels       0 of 1 items passed
         fail teq_partition: build/signoff/teq_partition/report.json says OPEN
   SIGNOFF OPEN cuscus_teq (not signed off): 24 passed; open: size, ir, clocks, electrical, levels

``runs/signoff.csv`` took both runs' figures: at the top setup +7.29 ps, hold +5.97 ps, 264.81 mW; in the
partition hold -1.742 ps. Sign-off's IR check also ran alone with 1.6d (``--only ir``) before any change
of this pass and read the same two figures at the same nodes, so ``cuscus_teq:ir`` stays a ``tool:`` row.

Own checks, from the same ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift (``tools/scan_shift.py``)
     - PASS at both levels, every chain of the routed top with its four partitions
   * - Reset simulation (``tools/reset_sim.py``)
     - PASS at both levels, no control output unknown
   * - Flat timing (``tools/flat_timing.sh``, SS and FF, both modes)
     - setup met; hold met at SS; at FF -0.9 ps on 4 endpoints in each mode, ``u_partition1`` into
       ``u_spine1`` (``eq_data[167]`` -0.91 ps, ``eq_data[212]`` -0.84 ps), against -2.3 ps on 10 in the
       eighth pass; the partitions alone +7.1 ps, the top alone +6.0 ps
   * - Floorplan, M7 and scan targets (``tools/check_floorplan.tcl``)
     - pass at both levels: 3,489 M7 tracks blocked, 44 top chains of at most 496 flops
   * - Cell list (``tools/cell_report.py``)
     - 0 off-list at both levels; partition RVT 8.0%, LVT 92.0%, SLVT 0.1%; top RVT 16.6%, LVT 83.2%,
       SLVT 0.2%
   * - Spread IR drop (``tools/ir_spread.sh 1.5``)
     - PASS, VDD 1.09% (``place9179``), VSS 0.93%; its four fault cases caught

The layout pictures were not drawn again: the ECO changed no cell's place or outline, only flavours, so
they would show the same layout as the eighth pass's.

Misses by class
---------------

- Size, both levels: the plan's estimates, listed since the first synthesis.
- Data slew, both levels (partition 18 pins at 0.351 ns, top 4 pins at 0.366 ns): need a stronger driver or
  a buffer, and so an ECO route, which still works over the whole die.
- Clock slew at the top (14 pins at 89.4 ps): wire-bound leaves; the clones are written in the ECO and wait
  for the same route.
- Hold in the partition (-1.7 ps, ``load_data[2]``): a port path, left alone so that the views stay as the
  top was built on them.
- Flat hold at FF (-0.9 ps, 4 boundary endpoints): an own check; the capturing registers are RVT already.
- IR at the top: a ``tool:`` row; the own spread model passes.
- Levels: follows the partition.

Next
----

- Find what the router does with a routed database in a fresh session: read its DRC report on a small
  patch (the partition's one slew net, ``-droute_end_iter 1``), compare a route in the same session as the
  detailed route, and try the closing notes' other way, all wires destroyed and every guide kept.
- Then a partition ECO with hold and slew buffers, new views, and the top again from its clock tree.
- The boundary hold: a larger minimum output delay on ``eq_`` in the partition, or a faster leaf driver
  for the spine's capturing registers, whose launched paths have hold to spare.
