Twelfth pass: both levels rebuilt again from the committed files, and the top routed
=====================================================================================

This pass began, like the eleventh, on a machine whose build folder was empty. No RTL, constraint or flow
file changed: every stage of both levels ran again from commit ``58858be``, with the eleventh pass's flow
(``runs/2026-12-22-eleventh-pass.rst``), so that the top could be routed and judged with that pass's
partition. Figures are at SS with the 5% OCV derates and the specification's uncertainty for setup, and at
SS, TT and FF for hold, from the flow's own reports, unless a sign-off run is named. Thread counts were the
eleventh pass's where its results were to be repeated: the partition's stages on 10 threads, the top's
placement, clock tree, port stage and global route on 10.

Synthesis and the partition
---------------------------

Both syntheses gave the eleventh pass's counts: 93,707 cells for the partition and 120,809 for the top.
Every partition stage printed the eleventh pass's second-route figures again, as its fixed thread count
should give:

.. code-block:: text

   flow: repaired global route setup at SS, WNS 0.2 ps, TNS 0.0 ps
   flow: repaired global route hold at slow, WNS 13.6 ps, TNS 0.0 ps
   flow: repaired global route hold at fast, WNS 10.0 ps, TNS 0.0 ps
   flow: global route, 110014 standard cells, RVT 9235 (8.4%), LVT 100693 (91.5%), SLVT 86 (0.1%)
   flow: detailed route left 0 violations
   flow: after 1 Vt swaps, setup WNS 17.2 ps, hold WNS 1.1 ps, 0 pins over their slew limit, 0 clock pins over 60 ps at TT
   flow: registers' mean clock arrival 284.4 ps at slow, 219.8 ps at typical, 183.0 ps at fast

The detailed route took about 80 minutes this time, against 45 in the eleventh pass, because the top's
placement ran beside it on 10 more threads, more than the machine's 15 cores. The partition's timing
views were written one corner a session, from its constraints without the clock port's driving cell, as
before.

Partition sign-off, whole
-------------------------

``make signoff-partition THREADS=4`` ran ``signoff run`` whole with ``--record`` on the rebuilt partition,
beside the top's clock tree and global route and a CI run, in 82 minutes. Every figure in its report that
``runs/signoff.csv`` holds equals the eleventh pass's:

.. code-block:: text

   OPEN  size         1 of 2 items passed
         fail cells: 93671 cells (at most 87000), buffers and ties aside; 58000 planned
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed   (hold at FF +0.000472 ns, setup at SS +0.017235 ns)
   PASS  clocks       10 of 10 items passed   (clock slew 41.576 ps)
   PASS  ir           2 of 2 items passed     (drop 0.353%)
   PASS  lock, placement, structure, design, grid, equiv, crossings, lvs, macros, coverage, bench,
         parasitics, corners, rtl, power, exceptions, constrained, sdc, routing, gatesim, drc, mutants
   SIGNOFF OPEN teq_partition (not signed off): 26 passed; open: size

The stale count after the partition's leaf buffering
----------------------------------------------------

The eleventh pass left unexplained why the partition's clock stage printed, after its leaf buffering,
the count from before it (19 register clock pins over 55 ps, worst 86.0 ps), where a fresh session on
the saved stage read 3. A probe ran the partition's clock stage from the same saved placement up to that
step (4 threads, a folder outside the build), then counted again three times:

.. code-block:: text

   probe: before 19 pins over 55 ps, worst 86.047485; ... clknet_leaf_26_g_lane[3].u_lane.u_regfile.result_clk
   probe: after_proc 19 pins over 55 ps, worst 86.047485; ... clkleaf_buffer_0_out
   probe: after_network_changed 3 pins over 55 ps, worst 63.996044; u_gram_store.u_high/clk ...

After the step, OpenSTA already sees the moved pins on the new buffers' nets, but still gives them the
slews from before: the database edits and ``estimate_parasitics -placement`` do not invalidate its delays.
``sta::network_changed`` does, and the count is then the fresh session's. So the stage's later reports and
its own repair after the step may see stale slews and delays on the buffered leaves; the saved database
is right, and the global route, which starts a fresh session, reads it correctly. At the top the level's
own clock steps run other netlist commands in between, and its count read correctly. The fix, a
``sta::network_changed`` after the buffer step's edits in ``flow/lib/clock_tree.tcl``, changes the clock
stage's content key at both levels and was not made in this pass, since both levels' clock stages had
already run on it.

Top
---

The top was placed on 10 threads beside the partition's detailed route, on the partition's early views:
132,833 cells after placement repair, setup +18.2 ps, as in the eleventh pass; ``check_floorplan.tcl`` on the
placed top passed (44 chains, the longest 496 flops; no M7 supply wire or via on a reserved track). Its clock
tree, on the routed partition's views, printed the eleventh pass's figures again (legalized: setup +4.4 ps,
hold -11.6 ps at SS and -12.0 ps at FF, 142,780 cells), and so did its port stage (setup +4.4 ps, hold
+10.1 ps at SS and +10.0 ps at FF, 143,153 cells). The global route, on the same thread count, did not
repeat the eleventh pass's: it started from setup -31.4 ps and hold -16.2 ps at FF (-28.8 ps with the
level's own targets), against -52.6 and -29.1 (-41.7) then. The cause was not traced; the inputs and the
thread count were the same, and the stage ran beside other runs both times.

.. code-block:: text

   flow: global route setup at SS, WNS -31.4 ps, TNS -755.1 ps
   flow: global route hold at fast, WNS -16.2 ps, TNS -1434.9 ps
   flow: global route, with the level's own hold targets hold at fast, WNS -28.8 ps, TNS -8979.0 ps
   flow: repair round 1 after legalization, from setup WNS -18.1 ps and hold WNS 2.3 ps
   flow: repaired global route, with the level's own hold targets hold at fast, WNS 2.7 ps, TNS 0.0 ps
   flow: repaired global route setup at SS, WNS 0.9 ps, TNS 0.0 ps
   flow: repaired global route hold at slow, WNS 13.7 ps, TNS 0.0 ps
   flow: repaired global route hold at fast, WNS 9.6 ps, TNS 0.0 ps
   flow: global route, 147203 standard cells, RVT 26384 (17.9%), LVT 120728 (82.0%), SLVT 91 (0.1%)

No layer overflowed (26.0% of the resources used, M7 7.6%), and the last slew repair's report of slew and
capacitance violators printed no pin. The stage took 2 h 46 min from the clock tree's start, on 10 threads
beside the partition's sign-off run and a CI run; its repair, mostly on one thread, took most of it.

The detailed route (``make route-top top-views THREADS=12``) was started at the end of the global route and
was stopped by this pass's landing. The top therefore still has no routed level, ECO, views or sign-off run
with the eleventh pass's flow.

CI
--

``.ci/run`` passed on a clean clone of ``58858be`` on this machine, beside the top's clock tree and the
partition's sign-off run: 17 passed, 0 failed. The commits after it change only ``README.md`` and
``runs/``, which no test reads.

Time
----

A rebuild of both levels from an empty build does not fit in one working session with the top's sign-off:
the partition's stages to its views took 2 h 36 min (its detailed route 80 minutes beside the top's
placement), the partition's sign-off run 82 minutes beside the top, the top's clock tree, port stage and
global route 2 h 46 min, and the top's detailed route took about 1 h 45 min in the eighth pass, before its
final stage, ECO, views and a sign-off run of 70 to 80 minutes.

What this pass leaves
---------------------

- The top's detailed route, final stage, ECO, GDS, views and whole sign-off, then the own checks of the
  routed levels and flat timing, from the kept ``7_global_route.odb`` where the build survives.
- ``sta::network_changed`` after the leaf buffering's edits in ``flow/lib/clock_tree.tcl`` (above), to be
  made when the clock stages run again.
- The partition's thin hold margin on its input paths (+0.47 ps at FF), as in the eleventh pass.
