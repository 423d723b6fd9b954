Fifteenth pass: both levels rebuilt from an empty build on a new machine
========================================================================

This pass began on a new machine with an empty build folder and rebuilt both levels from the committed
files of the fourteenth pass (commit ``7117d5a``), with no file of the design, constraints or flow changed.
Figures are at SS with the 5% OCV derates and the specification's uncertainty for setup, and at SS, TT and
FF for hold, from the flow's own reports, unless a sign-off run is named.

CI
--

``.ci/run`` on a clean clone of ``7117d5a``, with ``HOME`` empty and nothing else in the environment but
``PATH``, ended ``17 passed, 0 failed`` in 17 min 56 s. It ran again on a clean clone of ``e9b97e9``
(this pass's partition results and documents) beside the top's global route: ``17 passed, 0 failed`` in
23 min 42 s. In that run the top's mutants check (``signoff run --only lock,design,bench,mutants``) read
100% of all mutants and 80% of control mutants, 16 of 20 caught and 1 proved equivalent; the survivors
are 94, 104, 105 and 108 (``top_mutant_survivors`` in ``signoff/pending``). Mutant 94, which the check had
proved equivalent on an earlier RTL, is now left as survived. The partition's read 93.3% and
90.0%, as in its sign-off run.

Partition
---------

``make build/teq_partition/10_eco.gds THREADS=10`` rebuilt the partition from synthesis. Synthesis,
placement, repair, the clock tree and global route repeated the fourteenth pass's figures; detailed routing
did not (69 min on 10 threads, 38.4 GB at its peak, against 52 min before), and the routed level is about
5 ps slower. The stages printed:

.. code-block:: text

   flow: teq_partition synthesized,     93787 1.66E+04 cells
   flow: global placement setup at SS, WNS -76.0 ps, TNS -1169.6 ps
   flow: legalized repair setup at SS, WNS 0.3 ps, TNS 0.0 ps
   flow: u_gram_store.u_high clock at 307.6 ps at SS, 36.8 ps ahead of the registers' mean of 344.4 ps
   flow: u_gram_store.u_low clock at 315.2 ps at SS, 29.2 ps ahead of the registers' mean of 344.4 ps
   flow: u_tone_stage.u_ram clock at 310.7 ps at SS, 33.6 ps ahead of the registers' mean of 344.4 ps
   flow: legalized clock tree setup at SS, WNS 0.5 ps, TNS 0.0 ps
   flow: repaired global route setup at SS, WNS 0.0 ps, TNS 0.0 ps
   flow: repaired global route hold at slow, WNS 14.9 ps, TNS 0.0 ps
   flow: repaired global route hold at fast, WNS 10.0 ps, TNS 0.0 ps
   flow: detailed route left 0 violations
   flow: routed, setup WNS 11.2 ps, hold WNS -2.0 ps, 0 pins over their slew limit, 9 clock pins over 60 ps at TT
   flow: Vt swap for hold on registers, 8 endpoints under 4 ps, 8 registers one flavour slower, setup WNS now 11.2 ps
   flow: after 9 Vt swaps, setup WNS 11.2 ps, hold WNS 4.2 ps, 0 pins over their slew limit, 8 clock pins over 60 ps at TT
   flow: after the ECO hold at slow, WNS 4.2 ps, TNS 0.0 ps
   flow: after the ECO hold at fast, WNS 4.5 ps, TNS 0.0 ps
   flow: after the ECO hold at typical, WNS 6.4 ps, TNS 0.0 ps
   flow: after the ECO, 110198 standard cells, RVT 9140 (8.3%), LVT 100935 (91.6%), SLVT 123 (0.1%)

The ECO swapped one clock leaf driver one flavour faster (9 register clock pins over 60 ps at TT, then 8)
and eight registers one flavour slower for hold.

``make -j4 route-partition THREADS=3`` then wrote the views, one corner a session, in about 8 minutes;
the OCV margins' largest were 30.0 ps at FF (``rst_n`` setup).

The partition's whole sign-off run (``make signoff-partition THREADS=4``, beside the top's clock tree and
global route, 66 minutes) ended:

.. code-block:: text

   SIGNOFF OPEN teq_partition (not signed off): 25 passed; open: size, clocks; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its items of note: setup +11.2 ps at SS; hold +4.2 ps at SS, +6.4 ps at TT and +5.6 ps at FF, the same in
both modes; 0 pins over the slew limit (worst 0.292 ns at SS); clock slew at TT 61.846 ps on 8 of 15,472
pins, all on lane 2's ``v`` register file leaf ``clknet_4_3__leaf_g_lane[2].u_lane.u_regfile.u_v_gate.gated_clk``
behind its ``BUFx16f`` SLVT driver, in both modes; port skew 28.2 ps against 58.8; IR drop 0.37% on VDD and
0.34% on VSS; DRC deck, LVS and routing clean; lines 98.9% and branches 98.1%; mutants 93.3% (28 of 30)
and control mutants 90.0%; power 46.8 mW; utilization 53.7%. ``--record`` wrote its figures to
``runs/signoff.csv``.

The own checks of the routed partition, each run by hand with the commands of ``make routed-checks``:

.. code-block:: text

   shift: 32 of 32 chains shift their pattern after exactly their length
   scan_shift: PASS in 241 s
   check: 1 control outputs and 10 valid flops over 36 samples, 0 unknown
   reset_sim: PASS in 46 s
   scan_shift_case: PASS, the broken chains failed as expected
   reset_sim_case: PASS, the flop without its reset failed as expected
   check_floorplan: teq_partition passed     (core 233.98 x 156.06 um, utilization 53.7%, 32 chains, the longest 484)
   cell_report: 110198 standard cells, RVT 8.3%, LVT 91.6%, SLVT 0.1%, 0 off-list instances

Top
---

``make synth-top`` gave 121,049 cells, as in the fourteenth pass. ``make place-top THREADS=5``, on the
partition's early views, repeated the fourteenth pass's placement (setup +27.2 ps), and ``check_floorplan``
passed on it: core 665.55 x 332.64 um, both channels 11.832 um high, 3,489 of 10,467 M7 tracks reserved,
every pin on its planned edge, 44 chains of at most 496 flops; its channel case failed as expected. The
clock tree, on the routed partition's views, printed:

.. code-block:: text

   flow: u_partition0 clock pin at 314.7 ps at SS after 6 delay buffers (159.9 ps before), target 306.8 ps
   flow: u_partition1 clock pin at 295.3 ps at SS after 5 delay buffers (165.6 ps before), target 306.8 ps
   flow: u_partition2 clock pin at 321.1 ps at SS after 1 delay buffers (294.1 ps before), target 306.8 ps
   flow: u_partition3 clock pin at 301.0 ps at SS after 0 delay buffers (301.0 ps before), target 306.8 ps
   flow: u_bank0.u_macro clock at 571.6 ps at SS, 13.5 ps ahead of the registers' mean of 585.1 ps
   flow: u_bank1.u_macro clock at 587.4 ps at SS, -2.3 ps ahead of the registers' mean of 585.1 ps
   flow: u_bank2.u_macro clock at 568.8 ps at SS, 16.4 ps ahead of the registers' mean of 585.1 ps
   flow: u_bank3.u_macro clock at 592.7 ps at SS, -7.5 ps ahead of the registers' mean of 585.1 ps
   flow: legalized clock tree setup at SS, WNS -3.9 ps, TNS -3.9 ps
   flow: legalized clock tree hold at slow, WNS 7.3 ps, TNS 0.0 ps
   flow: legalized clock tree hold at fast, WNS -0.5 ps, TNS -0.5 ps
   flow: port and tie repair setup at SS, WNS -14.7 ps, TNS -21.6 ps
   flow: port and tie repair hold at slow, WNS 10.7 ps, TNS 0.0 ps
   flow: port and tie repair hold at fast, WNS 10.0 ps, TNS 0.0 ps
   flow: global route setup at SS, WNS -35.2 ps, TNS -286.3 ps
   flow: global route, with the level's own hold targets hold at fast, WNS -39.6 ps, TNS -7536.0 ps

Two of the four banks are clocked behind the registers' mean at this stage (``sram_clock_lead`` in
``signoff/pending``).
   flow: repair round 1 after legalization, from setup WNS -6.7 ps and hold WNS 0.1 ps
   flow: repair round 1 after legalization, from setup WNS -13.3 ps and hold WNS 1.0 ps
   flow: repaired global route, with the level's own hold targets hold at fast, WNS 10.0 ps, TNS 0.0 ps
   flow: repaired global route setup at SS, WNS 0.9 ps, TNS 0.0 ps
   flow: repaired global route hold at slow, WNS 20.5 ps, TNS 0.0 ps
   flow: repaired global route hold at fast, WNS 10.0 ps, TNS 0.0 ps
   flow: global route, 145422 standard cells, RVT 24471 (16.8%), LVT 120872 (83.1%), SLVT 79 (0.1%)

The first hold repair on the global routes inserted 2,428 hold buffers against the level's own targets
(1,522 endpoints, worst -39.6 ps at FF) and took about 45 minutes on one thread; the later rounds 219 more.
No layer overflowed (24.9% of the resources used, M7 4.6%). The clock tree, port stage and global route
took 1 h 41 min from the routed partition's views, beside the partition's sign-off run and a CI run.

The detailed route (``make route-top THREADS=11``) was started at the end of the global route.

While the detailed route ran, the own scan and reset simulations and the cell-list report were run on the
top's netlist after its clock tree (``6_clock.v``, the chains as stitched there, before the port stage's
and the global route's buffers), with the routed partition's netlist in its four instances:

.. code-block:: text

   shift: 172 of 172 chains shift their pattern after exactly their length
   scan_shift: PASS in 1304 s
   check: 8 control outputs and 101 valid flops over 36 samples, 0 unknown
   reset_sim: PASS in 221 s
   cell_report: 141859 standard cells, 8 macro instances, RVT 14.8%, LVT 85.1%, SLVT 0.0% (63), 0 off-list instances

They were run with ``tools/scan_shift.py`` and ``tools/reset_sim.py`` as ``make routed-checks`` calls them,
with the netlist changed; they are not a check of the routed top.

It ended with 0 violations after 1 h 39 min on 11 threads (47.6 GB at its peak, with swap in use; 29,932
violations after its first iteration, 5,012, 3,548, then 0), and ``make route-top`` went on through the
final stage, the ECO and the GDS:

.. code-block:: text

   flow: detailed route left 0 violations
   flow: routed, setup WNS -61.1 ps, hold WNS -2.7 ps, 2 pins over their slew limit, 0 clock pins over 60 ps at TT
   flow: Vt swap for setup, round 1, 98 endpoints under 0 ps, 686 cells one flavour faster, WNS now 0.3 ps
   flow: Vt swap for hold on registers, 11 endpoints under 6 ps, 11 registers one flavour slower, setup WNS now 0.3 ps
   flow: after 794 Vt swaps, setup WNS 0.3 ps, hold WNS 6.0 ps, 0 pins over their slew limit, 0 clock pins over 60 ps at TT
   flow: after the ECO hold at slow, WNS 10.9 ps, TNS 0.0 ps
   flow: after the ECO hold at fast, WNS 6.0 ps, TNS 0.0 ps
   flow: after the ECO hold at typical, WNS 8.9 ps, TNS 0.0 ps
   flow: after the ECO, 145422 standard cells, RVT 24495 (16.8%), LVT 120242 (82.7%), SLVT 685 (0.5%)
   check_floorplan: cuscus_teq passed     (both channels 11.832 um, 3,489 M7 tracks blocked, 44 chains of at most 496)
   cell_report: 145422 standard cells, 8 macro instances, 0 off-list instances

What this pass leaves
---------------------

- The routed top's views, its whole sign-off run, ``make routed-checks`` (scan and reset simulation of the
  routed netlists, flat timing) and ``make ir-spread``, and sign-off's IR check tried again, from the kept
  ``10_eco`` where the build survives: the session's landing came first.
