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
