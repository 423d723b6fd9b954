Thirteenth pass: the top routed, its ECO, views and own checks on the twelfth pass's build
=========================================================================================

This pass continued the twelfth (``runs/2026-12-23-twelfth-pass.rst``) on the same build folder, which the
machine had kept: no RTL, constraint or flow file changed, and the top was taken on from its saved global
route (``build/cuscus_teq/7_global_route.odb``, setup +0.9 ps, hold +13.7 ps at SS and +9.6 ps at FF, no
overflow). Figures are at SS with the 5% OCV derates and the specification's uncertainty for setup, and at
SS, TT and FF for hold, from the flow's own reports, unless a sign-off run is named.

Detailed route, final stage and ECO
-----------------------------------

``make route-top top-views THREADS=12`` ran alone on the machine. The detailed route took 2 h 36 min
(elapsed, as the router printed it), with a peak of 47.8 GB, which took up to 4 GB of swap during its
first three passes; the eighth pass's took 1 h 46 min at the same peak. Its violations after each pass:

.. code-block:: text

   54608  9863  7571  439  31  3  2  2  0
   flow: detailed route left 0 violations

The final stage and the ECO printed:

.. code-block:: text

   flow: routed setup at SS, WNS -20.0 ps, TNS -53.6 ps
   flow: routed hold at slow, WNS -0.8 ps, TNS -0.8 ps
   flow: routed hold at fast, WNS -3.3 ps, TNS -41.7 ps
   flow: routed, setup WNS -20.0 ps, hold WNS -3.3 ps, 4 pins over their slew limit, 0 clock pins over 60 ps at TT
   flow: Vt swap for slew, round 1, 4 drivers of pins over the limit, 4 one flavour faster
   flow: Vt swap for slew, round 2, 2 drivers of pins over the limit, 0 one flavour faster
   flow: Vt swap for setup, round 1, 10 endpoints under 0 ps, 59 cells one flavour faster, WNS now 14.9 ps
   flow: Vt swap for hold, round 1, 179 endpoints under 6 ps, 6 cells one flavour slower, setup WNS now 14.9 ps
   flow: Vt swap for hold on registers, 106 endpoints under 6 ps, 110 registers one flavour slower, setup WNS now 14.9 ps
   flow: after 179 Vt swaps, setup WNS 14.9 ps, hold WNS 3.9 ps, 2 pins over their slew limit, 0 clock pins over 60 ps at TT
   flow: after the ECO setup at SS, WNS 14.9 ps, TNS 0.0 ps
   flow: after the ECO hold at slow, WNS 7.6 ps, TNS 0.0 ps
   flow: after the ECO hold at fast, WNS 3.9 ps, TNS 0.0 ps
   flow: after the ECO hold at typical, WNS 9.6 ps, TNS 0.0 ps
   flow: after the ECO, 147203 standard cells, RVT 26494 (18.0%), LVT 120561 (81.9%), SLVT 148 (0.1%)
   flow: no rerouting at this level, the level with the Vt swaps is kept

The eleventh pass's flow changes (the last slew repair on the global routes' wires and the leaf buffering
in the clock stage) show here: the routed top had 4 pins over the slew limit where the eighth pass's had
25, and no register clock pin over 60 ps at TT where the ninth pass's ECO had left 14. The two pins left
over the slew limit are driven by cells with no faster flavour on the approved list, so only a stronger
driver or a buffer, and so new wires, would clear them; the ECO keeps to Vt swaps (see
``cuscus_teq:electrical`` in ``signoff/pending``). The top's three timing views were then written one
corner a session, as at the partition.

Sign-off, clocks and electrical alone
-------------------------------------

``signoff run signoff/cuscus_teq.toml --only clocks,electrical -j 8 --out build/signoff/top_only`` ran on
the ECO's layout with ``signoff/pending`` as committed before this pass, to decide its two rows:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 883 s
         fail slew/func/SS: 2 pins over; worst _146374_/A1 0.344 ns (at most 0.32), place14601/A 0.3272 ns (at most 0.32)
         fail slew/shift/SS: the same two pins
         (TT: 0 pins over, worst 0.3136 ns; FF: 0 pins over, worst 0.306 ns; capacitance 0 pins over at every corner)
   FAIL  clocks       16 of 17 items passed, 3680 s
         fail pending/*: nothing fails under the pending row cuscus_teq:clocks: remove the row
         (clock slew at TT 49.829 ps, at most 60, u_scheduler.g_entry[3].fields[12]; port skew of clk 45.8 ps
          at SS against 58.8, 0 of 1,699 port registers over)

So the top's clock slew is now met, and the row ``cuscus_teq:clocks`` was removed; the row
``cuscus_teq:electrical`` was rewritten with the two pins above. The clocks check alone took 61 minutes.

Own checks of the routed levels
-------------------------------

``make routed-checks THREADS=4`` ran beside that run:

.. code-block:: text

   scan_shift: teq_partition, 32 of 32 chains shift their pattern after exactly their length, PASS
   scan_shift: cuscus_teq, 172 of 172 chains shift their pattern after exactly their length, PASS (1,653 s)
   scan_shift_case: PASS, the broken chains failed as expected
   reset_sim: teq_partition, 1 control output and 10 valid flops over 36 samples, 0 unknown, PASS
   reset_sim: cuscus_teq, 8 control outputs and 101 valid flops over 36 samples, 0 unknown, PASS
   check_floorplan: teq_partition passed (core 234.04 x 156.06 um, 1.500, utilization 53.7%, 32 chains, longest 484)
   check_floorplan: cuscus_teq passed (core 665.55 x 332.91 um, 1.999, 3,489 M7 tracks blocked, no supply on them,
                    44 chains, longest 496)
   cell_report: teq_partition, 110,014 cells, RVT 8.4%, LVT 91.5%, SLVT 0.1%, 0 off-list
   cell_report: cuscus_teq, 147,203 cells, RVT 18.0%, LVT 81.9%, SLVT 0.1%, 0 off-list

Flat timing across the hierarchy (``tools/flat_timing.sh``, the routed top's netlist and extraction with
four copies of the routed partition, each with the partition sign-off run's extraction at that corner):

.. code-block:: text

   corner mode   scope              setup WNS   failing   hold WNS
   SS     func   flat                -28.2 ps      18       7.6 ps
   SS     func   top                  14.9 ps       0       7.6 ps
   SS     func   top->u_partition0    47.0 ps       0     130.0 ps
   SS     func   top->u_partition1    20.8 ps       0     150.5 ps
   SS     func   top->u_partition2    29.1 ps       0     166.8 ps
   SS     func   top->u_partition3   -28.2 ps      18     277.7 ps
   SS     shift  flat                   met          0      25.3 ps
   FF     func   flat                   met          0       3.6 ps
   FF     shift  flat                   met          0       6.5 ps

Hold is now met at FF in both modes, where the ninth pass missed by 0.9 ps on four endpoints from
``u_partition1``'s ``eq_data`` into ``u_spine1``; the worst boundary hold path is the same kind
(``u_partition1/eq_data[363]`` into ``u_spine1``, +6.5 ps in shift). Setup misses at SS in mode func on 18
endpoints, all from ``u_spine3.load_valid`` into ``u_partition3``'s ``load_data_q`` registers (TNS -433.6
ps), which the top alone, through the partition's timing view, reads as met (+14.9 ps at its worst
endpoint). The flat path leaves the spine register at 614.7 ps, reaches the partition's pin at 990.1 ps
through two placement buffers and an RVT inverter (``_105817_``, 88.9 ps with a 91.5 ps output slew; RVT
as synthesis mapped it, and left so by the ECO, whose setup swaps see only the top alone), and inside the partition passes two hold buffers and a seven-stage
enable tree to about 240 registers (718 ps from the pin). Why the view reads this input about 43 ps
better than the flat netlist has not been traced in this pass. One lead was read and not yet tested: the
SS view's setup and hold constraints on ``load_valid`` are scalar (setup 361.5 ps rising, 379.1 ps
falling), so they do not depend on the slew at the pin, which is 91.5 ps in the flat path; the three other partitions' copies of the
same path meet it with 20.8 to 47.0 ps.

What this pass leaves
---------------------

- The top's whole sign-off run on this layout (started after the two rows were settled), its figures
  in ``runs/signoff.csv`` and the README, and ``make ir-spread`` on it.
- The flat setup miss on ``u_spine3.load_valid`` into ``u_partition3`` (above): trace the view's arc for
  ``load_valid`` against the flat path, then a top-side fix in the ECO (a faster flavour of
  ``_105817_``) or a larger input budget on ``load_valid`` in the partition's constraints.
- Two data pins over the slew limit at SS at the top (``cuscus_teq:electrical``).
- ``sta::network_changed`` after the leaf buffering's edits in ``flow/lib/clock_tree.tcl``, still not made
  (twelfth pass).

Top sign-off, whole
-------------------

``make signoff-top THREADS=8`` then ran ``signoff run`` whole with ``--record`` on this layout, with the two
rows settled, in 2 h 17 min (DRC 8,237 s of it):

.. code-block:: text

   PASS  slack 45 of 45, clocks 16 of 16, lvs, routing, drc, and 20 more
   OPEN  size, ir (tool: row), electrical (2 slew pins at SS), levels
   SIGNOFF OPEN cuscus_teq (not signed off): 25 passed; open: size, ir, electrical, levels

``make ir-spread`` was not run on it before this record was landed.
