Third pass: the partition's last misses, the top's pins and clock feed, and the top routed
=========================================================================================

This run took the partition through the flow again to clear the misses of its second sign-off run (scan
enable slew, clock slew at TT, hold at FF), moved the top's stream ports out of the channels, steadied its
global placement, balanced the partitions' clock feed (R9), and routed the top. All figures are at SS with
the 5% OCV derates and the specification's uncertainty for setup, and at SS and FF for hold, from the flow's
own reports, unless a sign-off run is named. The partition ran on 8 threads up to global routing and on 10
from its detailed route on, the top's placement on 4 threads and its later stages on 8.

Partition
---------

Three changes to the shared flow, each from a sign-off finding of the second pass:

- The scan enable's tree is repaired again after the clock tree's hold buffers and after global routing
  (the functional mode holds ``scan_en`` by case analysis, and repair skips a constant net). Slew and
  capacitance repair after global routing now aims 10% inside the limits.
- The partition's leaf clusters are at most 16 sinks within 40 um (was 20 and 50 um), for the four register
  clock pins at 61.9 ps against 60 ps at TT.
- Global routing repairs once more after legalization and incremental rerouting, setup first, then hold,
  for up to three rounds. The second pass's three ``load_data`` input paths had slipped to -5.2 ps at FF
  there; in this run three multiplier paths of lane 1 sat at -46 ps after the first repair.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS SS / FF (ps)
     - Cells
     - Notes
   * - Detailed placement
     - -80.0
     - not timed
     - 104,029
     -
   * - Placement repair
     - +0.3
     - not timed
     - 104,028
     - 0% SLVT
   * - Clock tree, repaired and legalized
     - +1.3
     - +14.3 / +8.0
     - 108,929
     - 1,650 hold endpoints before repair, 3,447 BUFx2
   * - Global route, before repair
     - -43.3
     - +4.6 / -14.4
     - 
     - no overflow
   * - Global route, after one extra round
     - +0.3
     - +12.6 / +10.0
     - 109,484
     - the extra round started from -46.2 ps setup and -9.6 ps hold
   * - Detailed route and OpenRCX
     - +10.8
     - -4.1 / -3.6
     - 109,484
     - 0 violations after 64 minutes on 10 threads, 37.7 GB at its peak

The SRAM clocks came out 14.4, 46.4 and 29.1 ps ahead of the registers' mean of 351.6 ps after the tree.

One endpoint at each corner still misses hold after extraction: ``load_data_q[2]`` at -3.6 ps at FF, from an
input port, which global routing's estimate had at +10 ps. The ECO inserted three hold buffers, and its
detailed route stopped again with DRT-1231, this time on the SE pin of ``u_param_store.ww[1][278]``, so the
ECO stage kept the routed level as it was.

The routed view's registers' mean clock arrival, which the top's clock stage now reads, is 284.4 ps at SS,
219.8 ps at TT and 183.0 ps at FF. The view after the partition's clock tree gave 357.2, 289.2 and 250.6 ps on
placement parasitics, 55 to 73 ps more, so the top's clock tree is now built on the routed views only.

Sign-off of the partition
~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff-partition`` ran ``signoff run`` whole with ``--record`` on this routed partition, on 4 cores, in
44 minutes beside the top's clock tree and global routing:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 22 pins over; worst _158190_/B 0.3609 ns (at most 0.32)
   OPEN  slack        30 of 36 items passed
         fail hold/func/SS: -0.000954 ns, scan_in[8] to g_lane[3].u_lane.high_q[0][10]$_DFF_P_/SI
         fail hold/func/FF: -0.00494 ns, load_data[2] to load_data_q[2]$_DFFE_PP_/D; 2 of 31485 endpoints miss
   OPEN  clocks       8 of 10 items passed
         fail slew/func/TT: 61.164 ps (at most 60), g_lane[3].u_lane.u_regfile.rho[6][4]$_DFFE_PP_/CLK; 8 of 15472 pins over
   PASS  ir           2 of 2 items passed (VDD 0.293%, VSS 0.355%)
   PASS  mutants      2 of 2 items passed (all 93.3%, control 95%)
   SIGNOFF OPEN teq_partition (not signed off): 23 passed; open: size, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Open item
     - Second pass
     - Third pass
   * - data slew
     - 204 pins at SS, scan-enable SE pins, worst 0.352 ns
     - 22 pins at SS, worst 0.361 ns at the loads of one BUFx6f net with 48 loads
   * - hold
     - 3 endpoints at FF, worst -6.0 ps
     - 2 at FF, worst -4.9 ps; 1 at SS (-1.0 ps) and 1 at TT (-0.2 ps)
   * - clock slew at TT
     - 4 pins, 61.9 ps
     - 8 pins, 61.2 ps
   * - size
     - 93,671 cells against 87,000
     - unchanged

The scan enable's slew is fixed. The remaining slew misses sit on ``net9927``, whose 58 fF after extraction
the global routes' estimate did not show. The clock slew misses are leaves of lane 3's gated result-bank
clock, whose first level is one BUFx12f net spanning 136 um of the lane, so smaller leaf clusters did not
reach them. Both need a repair on the extracted level, which the ECO cannot route yet (DRT-1231).

The project's own checks pass on this routed partition: the scan shift simulation (32 of 32 chains, 92 s),
the four-state reset simulation (0 unknown), the floorplan and scan target check (utilization 53.6%, 32 chains
of at most 484 flops) and the cell-list report (0 off-list cells, 0.1% SLVT).

Top
---

Ports at the spine's ends (R20)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan's west and east channels carried the tone input and the LLR streams. Their pins pulled the spine's
stream logic into the channels, and global routing overflowed at the channels' mouths. With the channels'
rows cut back to the spine, the placer still left cells there that legalization could not reach (DPL-0036,
20 cells of ``u_llr_buffer`` and its buffers). Every port now enters at the spine's north end (clocks, resets,
AHB-Lite, ``s_gram_``, ``s_tone_``: 624 pins, 0.303 um apart on M5) or its south end (scan, ``s_llr_``,
``m_llr_``: 624 pins), and the channels carry routing alone.

The global placer diverged (GPL-0324) in every variant tried on this floorplan, at 13 to 19% overflow, and
reverted to a snapshot: at the planned density of 0.60, at 0.72 and 0.80, without timing-driven placement, and
with the pins moved. With ``-max_phi_coef 1.02`` instead of the default 1.05 it converged to 10% overflow
after about 1,170 iterations.

.. list-table:: Trials from the same power grid, each to legalization
   :header-rows: 1

   * - Variant
     - Global placement
     - Legalization
   * - pins in the channels, rows cut, density 0.72 or 0.80
     - diverged, reverted at 18.0% or 16.7% overflow
     - DPL-0036, cells left in the channels
   * - pins in the channels, rows cut, ``-max_phi_coef 1.02``
     - converged at 10.0%
     - DPL-0036
   * - pins at the spine's ends, default step
     - diverged, reverted at 12.9%
     - legal, -46.7 ps
   * - pins at the spine's ends, ``-max_phi_coef 1.02`` (this run)
     - converged
     - legal; +25.9 ps after repair, 131,554 cells

Two trials on the partition's early views took these placements further. The one with the default step, its
feed not yet balanced, routed globally with no overflow on any layer (M2 at 30.8%) and -57.2 ps of setup
before repair. This run's placement, with the balanced feed described below, reached -27.6 ps of setup and
-4.9 / -10.4 ps of hold after global routing, before repair. The second pass had -2,873.9 ps after 60 extra
rounds.

Clock feed of the partitions (R9)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Fed straight from the source net, the partitions' clock pins were reached through the wire buffers that
repair had put on that long net, at 85 to 273 ps depending on their distance from the clock port. The top's
clock stage now:

1. feeds each partition's buffer through a trunk of BUFx16f repeaters about 90 um apart, starting on the
   port's own net, and removes the wire buffers left without loads (706);
2. holds the register tree back behind a chain of BUFx4 cells at its root until its registers' mean reaches
   the slowest partition's pin arrival plus the partition's measured latency;
3. pads each faster partition with a chain ahead of its buffer to the same target.

On the trial with the early views, the slowest trunk reached its pin at 306.8 ps (394 um from the port), the
register tree was held back by 9 buffers from 439.2 to 668.0 ps, and the four pins ended 6 to 19 ps after
their target of 310.8 ps. Hold before repair fell to 2,430 endpoints and took 5,922 buffers, with setup at
+3.8 ps and hold at +11.0 / -0.6 ps after legalization (second pass: 4,662 endpoints, 12,955 buffers,
-45.9 ps).

The flow's run
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS SS / FF (ps)
     - Cells
     - Notes
   * - Placement repair
     - +25.9
     - not timed
     - 131,554
     - global placement converged; 0% SLVT
   * - Clock tree, repaired and legalized
     - +3.8
     - +7.9 / -0.6
     - 139,579
     - 3,283 hold endpoints before repair, 6,820 BUFx2
   * - Global route, before repair
     - -26.2
     - -3.3 / -13.8
     -
     - no overflow after 7 extra rounds, 1,737,158 um
   * - Global route, after one extra round
     - +0.5
     - +10.2 / +4.8
     - 141,229
     - the extra round started from -11.3 ps setup and -33.1 ps hold
   * - Detailed route, flow's own extraction
     - -55.3
     - -54.4 / -47.2
     - 141,229
     - 0 violations after 1 h 49 min on 8 threads; the timing is wrong, see below
   * - The same routes, feed nets renamed and extracted again
     - -43.9
     - -0.7 / +2.0
     - 141,229
     - TNS -541.5 ps; one hold endpoint at SS

On the routed partition's views the clock stage held the register tree back by 6 buffers, from 439.2 to
595.6 ps, and the partitions' pins came out at 315.1, 321.2, 321.4 and 301.3 ps against a target of
311.2 ps (the registers' mean less 284.4 ps). The banks' clocks are 6.0 to 15.6 ps ahead of the registers'
mean. The second pass's global routing used 2,227,720 um of wire and 60 extra rounds; this one 1,737,158 um
and 7.

Detailed routing
~~~~~~~~~~~~~~~~

The top's detailed route ended with no violation after seven passes (48,933, 7,862, 5,580, 267, 13, 6, 6
and 0 violations), with 1,516,454 um of wire, 1,543,158 vias and 43,564 um on M7. It took 1 h 49 min on 8
threads and peaked at 47.7 GB, more than the machine's memory: a 16 GB swap file was added by hand during
its first pass, and about 8 GB of it was used.

The final stage's timing read -55.3 ps of setup and -54.4 / -47.2 ps of hold, all of the hold misses on
``u_spine3.eq_data``, but its ``read_spef`` had printed 1,028 warnings. The clock stage named each new trunk
and delay net exactly like the buffer that drives it, so every internal node of those 29 nets
(``block_clktrunk_u_partition2_4:12``) read as a pin of the instance, and the feed to the partitions lost
its parasitics. Flat timing refused the same SPEF (``CANNOT RUN, read_spef ... gave 1158 errors or
warnings``). Outside the flow, the 29 nets were renamed on a copy of the routed database, extracted again
with the flow's OpenRCX rules and timed on the routed partition's views:

.. code-block:: text

   fixspef: renamed 29 nets that shared their driver's name
   flow: renamed, extracted setup at SS, WNS -43.9 ps, TNS -541.5 ps
   flow: renamed, extracted hold at slow, WNS -0.7 ps, TNS -0.7 ps
   flow: renamed, extracted hold at fast, WNS 2.0 ps, TNS 0.0 ps
   u_collect.g_sum[0].carry[2]$_SDFF_PP0_/D   -43.91
   u_bank2.u_macro/wd_in[14]                   -42.40

The clock stage now names each such net after its driver with ``_out`` added. That changes the top's clock
stage, so the next run builds the top again from its clock tree. The ECO stage was started on the
mis-extracted level and stopped, so the top has no ECO, GDS, views or sign-off run yet. The floorplan and
scan target check passes on the routed top: pins on their planned edges, 3,489 M7 tracks blocked, no M7
supply wire or via on a reserved track, 44 chains of at most 496 flops.

Flat timing
~~~~~~~~~~~

``tools/flat_timing.sh SS FF`` with ``FLAT_MODES=func``, on the renamed copy's netlist and SPEF for the top and
on the partition's sign-off netlist and per-corner SPEF for each of its four copies, ran in about 7 minutes a
corner. Shift mode was not run.

.. code-block:: text

   corner mode   scope                   setup WNS      setup TNS failing   hold WNS       hold TNS failing
   SS     func   flat                        -43.9         -750.6      59       -5.2           -5.2       1
   SS     func   top                         -43.9         -541.5      34        7.0            0.0       0
   SS     func   top->u_partition0            -8.0          -16.5       4      106.7            0.0       0
   SS     func   top->u_partition1            -4.8          -15.5       6       97.7            0.0       0
   SS     func   top->u_partition2            69.7            0.0       0      110.0            0.0       0
   SS     func   top->u_partition3           -21.8         -152.6      12      250.3            0.0       0
   SS     func   u_partition2->top           739.4            0.0       0        1.9            0.0       0
   SS     func   u_partition0                 10.8            0.0       0       18.0            0.0       0
   FF     func   flat                        145.4            0.0       0        1.9            0.0       0
   FF     func   u_partition2->top           894.4            0.0       0        1.9            0.0       0
   FF     func   top->u_partition3           475.7            0.0       0      104.4            0.0       0

Across the boundary, hold holds at both corners (at least +1.9 ps, from ``u_partition2`` into the spine), so
the feed balanced at SS also serves FF. Setup from the spine into three partitions misses by 4.8 to 21.8 ps
at SS, most into ``u_partition3``, whose pin is 9.9 ps ahead of its target. Inside a partition, hold is
+18.0 ps at SS and +7.1 ps at FF in flat timing, against -1.0 and -4.9 ps in the partition's own sign-off,
whose clock port is ideal. The one flat hold miss at SS (-5.2 ps) falls in none of the scopes above and was
not traced.

Next
----

- Build the top again from its clock tree with the renamed feed nets, run its ECO on the setup misses
  (-43.9 ps in ``u_collect`` and at a bank's write data), then its GDS, views and whole sign-off run, the
  top's scan and reset simulations, and ``make signoff`` from a clean checkout.
- Keep a swap file or fewer router threads for the top's detailed route, whose peak passed 47 GB.
- The partition's last misses need a repair on its extracted level: the ECO's detailed route must stop
  failing on DRT-1231, for example by locking the cells that do not change around its legalization.
- Repair the setup paths from the spine into the partitions (-21.8 ps into ``u_partition3``) in the top's ECO, and
  run flat timing in shift mode as well.
