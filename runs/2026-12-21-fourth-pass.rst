Fourth pass: a metal-free ECO, the top built again from its clock tree, and its first whole sign-off run
========================================================================================================

This run changed the ECO stage of both levels, applied it to the routed partition, and built the top again
from its clock tree with the clock feed nets named apart from their drivers. All figures are at SS with the
5% OCV derates and the specification's uncertainty for setup, and at SS and FF for hold, from the flow's own
reports, unless a sign-off run is named. The partition's ECO and views ran on 12 threads, the top's stages
from its clock tree on 14.

The ECO stage
-------------

The third pass's ECO inserted hold buffers and then could not route them: the detailed route stopped on
DRT-1231, a pin without access point, on a register that the ECO had not touched. In this run the stage
first locked every unchanged cell around its legalization, so that only new and resized cells move, and on
DRT-1231 it destroyed the named pin's net and routed again. On the partition it stopped three times, each
time on a scan pin of another untouched register (``u_param_store.ww[1][278]`` SE, ``g_lane[1].u_lane.
acc_re[0][16]`` SE, ``g_lane[1].u_lane.u_regfile.l[5][16]`` SI), 7 to 14 minutes into each attempt, with
the router's violation count growing from attempt to attempt (130, 302, 518 at the start of each); the run
was stopped during the fourth.

The stage now swaps threshold-voltage flavours first (``flow/lib/vt_swap.tcl``). The kit's R, L and SL
flavours of a cell share one footprint and the same pin shapes, so a swap changes no wire and the routed
level's extraction still holds:

- slew: the drivers of pins over their Liberty limit, one flavour faster;
- setup: the combinational cells of paths under 0 ps at SS, one flavour faster, up to four rounds;
- hold: the combinational cells of paths under the level's hold margin (4 ps in the partition, 2 ps at
  the top) at each corner, one flavour slower, undone where setup through the cell at SS falls under
  20 ps; once in the functional mode and once with ``scan_en`` held at 1, since sign-off times the shift
  mode's scan-in paths for hold and the functional constraints leave them untimed.

The partition then stops there, since its detailed route failed in every attempt. At the top, what the
swaps leave goes on to the repair with new buffers and the detailed route, with up to two attempts on
DRT-1231, and the level with the swaps, written before, stays if both stop.

Partition
---------

.. code-block:: text

   flow: routed, setup WNS 10.8 ps, hold WNS -4.1 ps, 22 pins over their slew limit
   flow: Vt swap for slew, round 1, 1 drivers of pins over the limit, 1 one flavour faster
   flow: Vt swap for hold, round 1, 2 endpoints under 4 ps, 2 cells one flavour slower
   flow: after 3 Vt swaps, setup WNS 10.8 ps, hold WNS -0.3 ps, 22 pins over their slew limit
   flow: after the ECO hold at slow, WNS 1.6 ps, TNS 0.0 ps
   flow: after the ECO hold at fast, WNS -0.3 ps, TNS -0.3 ps
   flow: after the ECO, 109484 standard cells, RVT 8718 (8.0%), LVT 100679 (92.0%), SLVT 87 (0.1%)

The routed views' registers' mean clock arrival is unchanged at 284.4 ps at SS, 219.8 ps at TT and 183.0 ps
at FF.

``make signoff-partition`` ran ``signoff run`` whole with ``--record`` on 4 cores in 47 minutes, beside the
top's clock tree and global routing:

.. code-block:: text

   OPEN  size         1 of 2 items passed
         fail cells: 93671 cells (at most 87000), buffers and ties aside; 58000 planned
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 18 pins over; worst _158190_/B 0.3512 ns (at most 0.32)
         fail slew/func/FF: 22 pins over; worst _158190_/B 0.3675 ns (at most 0.32)
   OPEN  slack        34 of 36 items passed
         fail hold/func/FF: -0.001624 ns (at least 0), load_data[2] to load_data_q[2]$_DFFE_PP_/D; 1 of 31485 endpoints miss
   OPEN  clocks       8 of 10 items passed
         fail slew/func/TT: 61.164 ps (at most 60), g_lane[3].u_lane.u_regfile.rho[6][4]$_DFFE_PP_/CLK; 8 of 15472 pins over
   PASS  ir           2 of 2 items passed (VSS 0.355%)
   PASS  mutants      2 of 2 items passed (all 93.3%, control 100%)
   SIGNOFF OPEN teq_partition (not signed off): 23 passed; open: size, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Open item
     - Third pass
     - This run
   * - hold
     - 2 endpoints at FF, worst -4.9 ps; 1 at SS (-1.0 ps) and 1 at TT (-0.2 ps)
     - 1 at FF, -1.6 ps; SS and TT met (+4.7 and +5.2 ps)
   * - data slew
     - 22 pins at SS, worst 0.361 ns
     - 18 pins at SS, worst 0.351 ns; 22 at FF, 0.368 ns
   * - clock slew at TT
     - 8 pins, 61.2 ps
     - unchanged
   * - size
     - 93,671 cells against 87,000
     - unchanged

Setup is unchanged at +10.8 ps at SS. The last hold endpoint runs from the ``load_data[2]`` port through an
RVT BUFx12f input repeater, which has no slower flavour, and the AO21 that is now RVT; the slews sit on the
loads of ``net9927``, whose BUFx6f is now SLVT. Both need new cells and so new wires.

The project's own checks pass on this routed partition: the scan shift simulation (32 of 32 chains shift
their pattern after exactly their length, 109 s), the four-state reset simulation (0 unknown over 36
samples) and the cell-list report (0 off-list instances; RVT 8.0%, LVT 92.0%, SLVT 0.1%).
