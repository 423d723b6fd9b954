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

The stage writes the level with the swaps, and only then may go on to the repair with new cells and the
detailed route, keeping the swapped level if the route stops. Both levels now stop after the swaps, since
the detailed route stopped on DRT-1231 in every attempt at both (below).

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

Top
---

The top was built again from its clock tree on the routed partition's views, with the clock feed nets named
apart from their drivers (``${name}_out``). The clock stage's figures match the third pass's: the register
tree held back by 6 buffers from 439.2 to 595.6 ps at SS, the partitions' pins at 315.1, 321.2, 321.4 and
301.3 ps against 311.2 ps, the banks' clocks 6.0 to 15.6 ps ahead of the registers' mean, 42 ``clk`` chains
of at most 496 flops and 2 ``hclk`` chains of at most 160.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS SS / FF (ps)
     - Cells
     - Notes
   * - Clock tree, repaired and legalized
     - +3.8
     - +7.9 / -0.6
     - 139,579
     - as in the third pass
   * - Global route, before repair
     - -26.2
     - -0.4 / -11.5
     -
     - no overflow, 1,732,951 um; M2 28.7%, M7 7.8%
   * - Global route, after one extra round
     - +1.1
     - +10.1 / +9.1
     - 141,296
     - the extra round started from -11.5 ps setup and -45.0 ps hold
   * - Detailed route and OpenRCX
     - -42.8
     - -11.6 / -6.5
     - 141,296
     - 0 violations after 1 h 22 min on 14 threads, 47.8 GB at its peak; TNS -411.7 ps; 188 pins over
       their slew limit

The detailed route's passes left 35,307, 6,807, 5,178, 202, 8, 1, 1 and 0 violations, with 1,517,184 um of
wire, 1,539,173 vias and 44,619 um on M7. The peak again passed the machine's 47 GB of memory, and about
5 GB of the swap file was used. With the feed nets named apart, ``read_spef`` gave no warning on the clock
feed, and the routed hold figures are real: the worst is ``u_demap.u_datapath.sum_high[2][12]`` at its SI pin
(-6.5 ps at FF, -11.6 ps at SS), a scan path that the functional mode still times for hold.

The ECO's first run stopped in its hold swaps with an STA assertion (a vector index out of range): the paths
that ``find_timing_paths`` returned had been used across ``replace_cell``. Each round now gathers its cells
first; the partition's ECO, run again with that change, gave a byte-identical netlist, DEF and views, so
the top's stages before its ECO kept their keys.

.. code-block:: text

   flow: routed, setup WNS -42.8 ps, hold WNS -11.6 ps, 188 pins over their slew limit
   flow: Vt swap for slew, round 1, 53 drivers of pins over the limit, 53 one flavour faster
   flow: Vt swap for slew, round 2, 19 drivers of pins over the limit, 1 one flavour faster
   flow: Vt swap for setup, round 1, 23 endpoints under 0 ps, 106 cells one flavour faster, WNS now 0.5 ps
   flow: Vt swap for hold, round 1, 7 endpoints under 2 ps, 1 cells one flavour slower, setup WNS now 0.5 ps
   flow: after 161 Vt swaps, setup WNS 0.5 ps, hold WNS -11.6 ps, 100 pins over their slew limit

The swaps alone closed setup. The hold misses left have no combinational cell to slow (a register's output
straight into the next register's scan input), and 100 slew pins have drivers already at SLVT, so the stage,
still allowed two routing attempts then, went on to the repair with new cells: 125 slew buffers on 157 nets
and 35 hold buffers, with 299 nets to route again. Its detailed route stopped on DRT-1231 at the SE pin of
``u_softmap.u_datapath.g_layer[0].u_layer.g2_s4[0][15]``, a register that the repair had not touched; the
second attempt had 2,089 violations 60% into its first pass after 10 minutes, against 0 at that point in the
first, and was stopped. Each further attempt at the top costs 10 to 40 minutes before the router's first
pass ends, and no attempt had passed at either level, so the top now also takes the swaps only, and its ECO
ran again from its routed level.

The ECO's second run, with the swaps only:

.. code-block:: text

   flow: after 161 Vt swaps, setup WNS 0.5 ps, hold WNS -11.6 ps, 100 pins over their slew limit
   flow: after the ECO setup at SS, WNS 0.5 ps, TNS 0.0 ps
   flow: after the ECO hold at slow, WNS -11.6 ps, TNS -18.4 ps
   flow: after the ECO hold at fast, WNS -6.5 ps, TNS -8.4 ps
   flow: after the ECO, 141296 standard cells, RVT 21705 (15.4%), LVT 119372 (84.5%), SLVT 219 (0.2%)
   flow: no rerouting at this level, the level with the Vt swaps is kept

The GDS (with the four partitions' GDS merged in) and the top's hand-off views followed: its abstract,
Liberty at SS, TT and FF each in a session of its own, netlist, SPEF and both modes' SDC. The top's
registers' mean clock arrival on its routed wires is 567.2 ps at SS, 426.1 ps at TT and 347.2 ps at FF (595.6
ps at SS after its clock tree, on placement parasitics). The top's constraints give the clock ports the
same BUFx4 driving cell as every input, so the top's Liberty view carries that cell's delay in its clock
arcs; the partition's views are written without it.

Own checks of the routed top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Floorplan and scan targets (``tools/check_floorplan.tcl`` on ``10_eco.odb``): pass; core 665.55 x 332.91 um,
  signals on M2 to M7, every pin on its planned edge and layer, 3,489 M7 tracks blocked, no M7 supply wire or
  via on a reserved track, 44 chains of at most 496 flops.
- Cell list (``tools/cell_report.py`` on ``10_eco.v``): 141,296 standard cells, 0 off-list, RVT 15.4%, LVT
  84.5%, SLVT 0.2%.
- Scan shift (``tools/scan_shift.py`` on the top's and the partition's routed netlists): 172 of 172 chains (44
  of the top, 32 in each partition copy) shift their pattern after exactly their length; 1,177 s.
- Four-state reset (``tools/reset_sim.py``, same netlists): **fails**. ``m_llr_tuser`` is unknown in reset and
  after release (first at 395 ns and 461 ns); the other 7 control outputs and 101 valid flops are known.
  Its 8 flops load the pass's tag on ``demap_start`` and have no reset (``rtl/top/cuscus_teq.sv``, the
  always block after the demapper). The check counts every output but the data buses as control, TUSER
  included, so this is a miss of the routed top, listed; the fix is a reset on that register at the next
  synthesis.

Flat timing
~~~~~~~~~~~

``tools/flat_timing.sh SS FF`` in both modes, on the routed top's netlist and SPEF (``10_eco``) and on the
partition's sign-off netlist and per-corner SPEF for each of its four copies, on 3 threads beside the top's
sign-off run, in about 7 to 15 minutes a session. Slack in ps:

.. code-block:: text

   corner mode   scope                   setup WNS      setup TNS failing   hold WNS       hold TNS failing
   SS     func   flat                        -32.3         -493.7      32      -13.4          -21.9       2
   SS     func   top                           0.5            0.0       0        6.4            0.0       0
   SS     func   top->u_partition1           -20.3         -133.9      12       99.2            0.0       0
   SS     func   top->u_partition3           -32.3         -310.4      17      257.4            0.0       0
   SS     func   u_partition2->top           787.7            0.0       0        0.6            0.0       0
   SS     func   u_partition0                 10.8            0.0       0       18.0            0.0       0
   SS     shift  flat                       8199.1            0.0       0       -7.8           -7.8       1
   FF     func   flat                        112.9            0.0       0       -2.9           -4.8       4
   FF     func   top                         425.3            0.0       0       -1.1           -1.9       3
   FF     func   u_partition0->top           960.6            0.0       0        0.3            0.0       0
   FF     func   u_partition0                472.8            0.0       0        7.1            0.0       0
   FF     shift  flat                       8545.6            0.0       0       -0.1           -0.1       1

Hold across the boundary is met at both corners in the functional mode, by at least +0.6 ps at SS and
+0.3 ps at FF (partition outputs into the spine). Setup from the spine into two partitions misses at SS by up
to 32.3 ps (the worst from ``u_spine3.mean_valid`` to ``u_partition3/mean_data_q[13]``), which the top alone,
timed through the partition's Liberty view, reads as met: the view's setup at a partition pin is taken
against the partition's registers' mean clock arrival, while these boundary registers sit early on the
partition's tree. The flat hold misses are the top's scan-input paths that sign-off also reports (worst
``scan_in[143]`` to an SI pin, -13.4 ps flat at SS in the functional mode against -7.8 ps in sign-off). All
four sessions ran (exit 0).

Sign-off of the top
~~~~~~~~~~~~~~~~~~~

``signoff run signoff/cuscus_teq.toml -j 8 --record`` ran whole on the routed top for the first time, beside
the top's views, own checks and flat timing, against the routed partition's views and GDS:

.. code-block:: text

   OPEN  size         1 of 2 items passed
         fail cells: 1.2019e+05 cells (at most 54000), buffers and ties aside; 36000 planned
   FAIL  structure    5 of 6 items passed
         fail unread_input: 6 unread inputs not listed under [[allow]] what = "unread_input": ahb_haddr[0], ...
   FAIL  crossings    9 of 10 items passed
         fail static/u_partition*.eq_data: matches no crossing that an earlier entry has not taken
   FAIL  electrical   6 of 13 items passed
         fail slew/func/SS: 94 pins over; worst s_gram_tready$_DFF_PN0_/SETN 0.7345 ns (at most 0.32)
         fail port_buffers: 11 ports meet logic with no buffer or pad between: scan_out[139], ...
   FAIL  slack        41 of 45 items passed
         fail hold/func/SS: -0.007784 ns, scan_in[143] to u_scheduler.entry_values[550]$_DFF_P_/SI; 2 of 45476 endpoints miss
         fail hold/func/FF: -0.007228 ns, scan_in[168] to u_demap.u_datapath.sum_high[2][12]$_DFFE_PN_/SI; 4 of 45476 endpoints miss
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 1.5561 % (at most 1.5), 10.9 mV at clkbuf_6_35__f_clk_regs (290.466, 204.39)
         fail drop/VSS: 1.5944 % (at most 1.5), 11.2 mV at clkbuf_4_13_0_clk_regs (379.458, 186.84)
   FAIL  rtl          4 of 6 items passed
         fail registers: 48 of 23179 registers' next states differ from the RTL: u_demap.u_datapath.llr2[1][10], ...
         fail macros: 8 of 3212 macro inputs differ from the RTL: u_bank3.u_macro/addr_in[0], ...
   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 63.014 ps (at most 60), u_collect.g_hold[1].bias[8]$_DFF_P_/CLK; 10 of 21166 pins over
   PASS  design, bench, placement, grid, coverage, equiv, gatesim, parasitics, corners, power, macros,
         mutants, lvs, exceptions, constrained, sdc, routing
   FAIL  drc          3 of 4 items passed
         fail rule/V7.M7.EN.1: 5 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (430.99, 29.58) ...
   FAIL  levels       0 of 1 items passed
         fail teq_partition: no run of its own has judged this GDS
   SIGNOFF FAIL cuscus_teq (not signed off): 19 passed; failed: rtl, structure, crossings, ir, drc, slack,
         clocks, electrical, levels; open: size

The run took 94 minutes, most of it in DRC (456 windows). Routing passes (5 of 5). The ``levels`` failure
comes from the flow: the make wrote the partition's GDS again after the partition's sign-off run, from an
identical DEF, and the new file differs in its header. Its 17 figures are in ``runs/signoff.csv``.

Each miss, by class, with its figure, is in ``signoff/pending``:

- Setup passes at every corner in both modes. Hold misses on six scan-input endpoints (ports or registers
  straight into an SI pin, with no cell that a swap could slow); they need hold buffers, which the ECO
  cannot route yet (DRT-1231).
- Slew: the worst pins are the raw ``rst_n`` net at the reset synchronizers and the port resets at the
  TREADY flops' SETN pins (0.73 ns); 11 ``scan_out`` ports are driven by logic with no buffer. Clock slew at
  TT: 10 pins at 63.0 ps. Both need new cells.
- IR drop at the planned bumps is 1.56% on VDD and 1.59% on VSS against 1.5%, in the spine between the
  banks: a power-grid change, so a new placement and route.
- ``rtl``: 48 registers and 8 bank address inputs differ from the RTL in the sign-off's comparison, with 28 RTL
  and 16 netlist registers unmatched; not traced in this run. The bench passes on the routed netlist
  (gatesim) and the synthesized netlist matches the routed one (equiv).
- ``structure``: the six AHB-Lite inputs that word access never reads are now listed under [[allow]] with
  that reason; ``signoff run --only structure`` then passes (7 of 7, 89 s), and the whole run has not been
  repeated.
- ``crossings``: a static entry written for the early views matched nothing on the routed views.
- ``drc``: 5 markers of V7.M7.EN.1 near the die's north and south edges, not yet traced.
- ``levels``: the partition's GDS was written again after its own run (above); the partition's run is OPEN
  in any case.
- Mutants pass (2 of 2), with five control mutants surviving the top's bench, listed.

Outlines
~~~~~~~~

From the two sign-off runs of this pass (``runs/signoff.csv``): ``teq_partition`` has a die of 38,227.5 um²
and a core of 36,523.7 um² (234.0 x 156.1 um; 53.6% utilization measured on the third pass's routed partition, whose cells this pass only swapped); ``cuscus_teq`` has a die
of 225,900 um² and a core of 221,568 um² (665.55 x 332.91 um), with the four partitions in its corners.

Next
----

- An ECO whose detailed route completes: at both levels it stopped on DRT-1231 at scan pins of registers
  that the ECO did not touch. Until then the hold misses on scan inputs, the reset-net and partition slews
  and the clock slews at TT stay open.
- A reset on ``m_llr_tuser`` and a trace of the ``rtl`` differences in the demapper and the bank addresses,
  both before the next synthesis.
- Setup from the spine into the partitions in flat timing (-32.3 ps), which the partition's Liberty view
  does not show: time the top against boundary registers' own clock arrival, or retime those paths.
- A denser M8 and M9 grid over the spine for the top's IR drop.
