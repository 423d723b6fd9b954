Fifth pass: the top synthesized again, with its own port and tie stage and a wider M8 mesh
===========================================================================================

This run changed the top's RTL where the fourth pass's sign-off and reset simulation called for it, gave the
top a stage of its own after its clock tree, changed its power grid, and took it from synthesis to GDS on
12 threads. The partition was not rebuilt: its stages kept their keys, and its whole sign-off run was
repeated on its GDS, streamed once more so that later makes leave it alone. Figures are at SS with the 5%
OCV derates and the specification's uncertainty for setup, and at SS and FF for hold, from the flow's own
reports, unless a sign-off run is named.

Changes
-------

RTL (the reasons are the fourth pass's reports):

- ``m_llr_tuser`` is reset to zero with the demapper's other ``m_llr_`` registers: the routed top's
  four-state reset simulation found it unknown in reset and after release.
- The sign-off's comparison of the RTL with the routed netlist matched 48 registers and 8 bank address bits
  wrongly or not at all. Synthesis had widened ``llr2`` and then ``lambda`` of the demapper's datapath as
  memories under the same names, recoded ``u_transform.pass_radix`` one-hot, and dropped flops that are
  constant by construction (the two low bits of each held collector address, which are the partition's
  index, and the low bits of a partial product that reach no sum). The datapath's stage arrays are now
  packed, the lanes decode the radix from ``pass_radix_value``, and those constant bits are driven as
  constants. The bench passes with every figure of the fourth pass (a bounded check of the old datapath
  against the new one was too large and was stopped), and the synthesized netlist has 120,751 cells
  (120,602 before).

Flow, top only (the partition's keys are unchanged):

- ``6_1_ports`` (``flow/cuscus_teq/ports.tcl``), after the clock tree: a tie cell for every tied pin (one
  TIEHI drove the set pins of 22 reset flops at 0.73 ns of slew), a buffer at the ``scan_mode`` port and its
  net repaired with the case analysis lifted (0.6 ns at the reset synchronizers' muxes), a buffer at every
  scan output that the restitch after the tree left on a flop's output, with the net to the port kept from
  later repairs, and hold on the scan inputs repaired 30 ps beyond the usual margin, since their budgets
  count from the registers' mean clock arrival, which moves once the tree is routed.
- Power grid: the M8 straps are 2.0 um wide (the layer's widest; 3.2 um stopped pdngen with PDN-0107) in
  place of 1.6 um, and the M7 straps run to the die's edges, so that their last V7 cuts keep their end
  enclosure. ``setup.tcl`` also names a second M8 set 2.8 um beside the first, to give each rail a pair of
  straps; pdngen built only the first set, without a message, which was found only after the run from the
  straps' count (4 M8 wires of each rail over ``u_partition1``, as in a grid built from the fourth pass's settings).
  Its comment there still describes the pair, and both go with the next change of the grid.
- Repair aims 20% inside the slew and capacitance limits (10% before), and clock leaves hold at most 16 sinks
  within 40 um (20 within 50).
- Each level's GDS is streamed again only when its DEF's content changes.

Sign-off configuration: the bumps feed their M9 straps at five points along each pad
(``tools/bump_sources.py``, checked in CI), and the static crossing entry for ``eq_data``, which no crossing
of the routed views used, is removed.

The new bump feed points were tried first with ``signoff run --only ir`` on the fourth pass's routed top:
the drop stayed exactly where it was (1.5561% on VDD, 1.5944% on VSS), so the points under a pad do not
decide it. That run gave each partition no power (its script lists them at 0 W), and, as the whole run
below shows, so had the fourth pass's. The sign-off's resistances put M7, M8 and M9 at 0.401 ohm a square, and in its current file
the M8 segments carried up to 2.1 mA against 0.43 mA on M9, which is why M8 was widened.

Partition
---------

The partition kept every stage's key up to its ECO. Its GDS was streamed once more, from the same DEF, under the new
rule, and ``make signoff-partition`` ran its whole sign-off again on that GDS with ``--record``, on 4 cores,
beside the top's synthesis and placement: ``SIGNOFF OPEN teq_partition``, 23 passed, open size, slack,
clocks and electrical, every figure as in the fourth pass. Editing the ECO stage (below) made its ECO and
views run again; the DEF, netlist, abstract and the three Liberty views and latencies came out
byte-identical, so the top kept its keys up to its own ECO.

Top
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS SS / FF (ps)
     - Cells
     - Notes
   * - Synthesis
     - -
     - -
     - 120,751
     - 21,145 flops swapped for SDFH scan flops at the floorplan
   * - Placement, repaired and legalized
     - +6.9
     - -
     - 132,391
     - -8.5 ps before repair
   * - Clock tree, repaired and legalized
     - -3.3
     - -1.0 / -3.2
     - 143,980
     - -105.1 ps and -83.8 / -61.5 ps before repair
   * - Port and tie stage
     - +3.1
     - +10.3 / +10.0
     - 144,315
     - 85 tie cells, 44 scan outputs buffered; with the scan inputs' extra 30 ps, hold started at -21.0 /
       -16.2 ps
   * - Global route, before repair
     - -34.0
     - -6.8 / -26.4
     - -
     - no overflow, 1,755,370 um; M2 30.0%, M7 6.8%
   * - Global route, after one extra round
     - +0.3
     - +10.1 / +9.7
     - 146,725
     - 294 and 227 nets repaired for slew at 20%
   * - Detailed route and OpenRCX
     - -3.2
     - +14.3 / -0.5
     - 146,725
     - 0 violations after 1 h 19 min on 12 threads, 47.8 GB at its peak; 78 pins over their slew limit
   * - ECO, 62 Vt swaps
     - +9.0
     - +14.0 / -1.6
     - 146,725
     - 32 pins over their slew limit

The clock stage held the register tree back by 6 buffers to a mean of 594.1 ps at SS (437.6 ps before) and
put the partitions' clock pins at 315.2, 321.3, 321.5 and 301.3 ps against 309.7 ps; the banks' clocks are
2.4, 14.0, 0.7 and -7.8 ps ahead of the registers' mean, and the chains were stitched again into 42 ``clk``
chains of at most 496 flops and 2 ``hclk`` chains of at most 160. The detailed route's passes left 52,326,
8,953, 6,834, 452, 33, 7, 7 and 0 violations, with 1,546,828 um of wire (41,320 um on M7) and 1,599,764 vias.
The routed setup of -42.8 ps in the fourth pass came to -3.2 ps here, and the 188 slew pins to 78.

.. code-block:: text

   flow: routed, setup WNS -3.2 ps, hold WNS -0.5 ps, 78 pins over their slew limit
   flow: Vt swap for slew, round 1, 47 drivers of pins over the limit, 47 one flavour faster
   flow: Vt swap for setup, round 1, 1 endpoints under 0 ps, 13 cells one flavour faster, WNS now 9.0 ps
   flow: after 62 Vt swaps, setup WNS 9.0 ps, hold WNS -1.6 ps, 32 pins over their slew limit
   flow: 35 nets that bore a port's name renamed
   flow: after the ECO hold at fast, WNS -1.6 ps, TNS -2.0 ps

The slew swaps took the FF hold from -0.5 to -1.6 ps (``u_collect.g_hold[1].symbols[9]`` at its D pin, and
``mean_slot[1]`` at -0.5 ps); the hold swaps found no cell to slow with 20 ps of setup to spare.

The port stage first kept the port buffers themselves from later repairs, and global routing's
``repair_design`` stopped on RSZ-3006, since it could not buffer a flop's wire up to a buffer so kept; the
stage now keeps the nets from the buffers to the ports instead, and the run went on from that stage.

The first sign-off run on this level was stopped once structure and equivalence had failed on what the
port stage had left: the flops' nets kept
the scan outputs' names once the ports moved onto their new buffers, the written netlist joined each to its
port, and structure read 35 loops and fighting drivers and equivalence 34 outputs and 519 registers
different. The ECO stage now renames such nets in the database and in the copied extraction (35 at the
top, none in the partition), and the run was started again on the renamed level.

The level's GDS (the partitions' GDS merged in) and the top's views followed: abstract, Liberty at SS, TT
and FF each in a session of its own, netlist, SPEF and both modes' SDC. The registers' mean clock arrival on
the routed wires is 568.0 ps at SS.

Own checks of the routed top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Floorplan and scan targets (``tools/check_floorplan.tcl`` on ``10_eco.odb``): pass; core 665.55 x 332.91 um,
  signals on M2 to M7, every pin on its planned edge and layer, 3,489 M7 tracks blocked and no M7 supply wire
  or via on them, 44 chains of at most 496 flops. Its first run counted 40 chains: hold repair had put eight
  buffers ahead of the first flop of four chains, and the trace gave up after eight. It now passes through
  up to 32, and fails on a scan input that reaches neither a chain nor a block (new case
  ``scan_unreached``, which fails as expected, as do the six earlier cases).
- Cell list (``tools/cell_report.py`` on ``10_eco.v``): 146,725 standard cells, 0 off-list, RVT 17.8%, LVT
  82.1%, SLVT 0.1%.
- Scan shift (``tools/scan_shift.py`` on the top's and the partition's routed netlists): 172 of 172 chains
  shift their pattern after exactly their length; 979 s.
- Four-state reset (``tools/reset_sim.py``, same netlists): pass, 8 control outputs and 101 valid flops over
  36 samples, 0 unknown, ``m_llr_tuser`` among them.

Flat timing
~~~~~~~~~~~

``tools/flat_timing.sh SS FF`` in both modes, on the routed top's netlist and SPEF and on the partition's
sign-off netlist and per-corner SPEF for each copy, on 3 threads beside the top's sign-off run. All four sessions ran (exit 0), 6 misses in all. Slack in ps:

.. code-block:: text

   corner mode   scope                   setup WNS      setup TNS failing   hold WNS       hold TNS failing
   SS     func   flat                        -69.9        -5421.0     221       14.0            0.0       0
   SS     func   top                           9.8            0.0       0       14.0            0.0       0
   SS     func   top->u_partition0           -34.0         -649.7      53      128.4            0.0       0
   SS     func   top->u_partition1           -69.9        -4718.1     161      116.8            0.0       0
   SS     func   top->u_partition3            -1.7           -5.2       6      245.9            0.0       0
   SS     func   u_partition2->top           768.5            0.0       0       21.6            0.0       0
   SS     shift  flat                       8232.8            0.0       0       21.6            0.0       0
   FF     func   flat                        136.3            0.0       0       -1.6           -2.0       2
   FF     func   u_partition1->top           921.9            0.0       0        5.0            0.0       0
   FF     shift  flat                       8559.6            0.0       0        3.4            0.0       0

Hold is met across the boundary at both corners, and the flat hold misses of the fourth pass on the scan
inputs are gone; the two FF misses are the top's own (``u_collect.g_hold[1].symbols[9]``, as in sign-off).
Setup from the spine into the partitions is now worse than in the fourth pass (-69.9 against -32.3 ps). The
worst paths start at the core reset synchronizer (``u_core_reset_sync.stage[1]``), enter each partition at
its reset input, where the partition's own hold repair put a buffer of 176 ps, and end at the lanes' control
registers, which the partition's tree clocks about 75 ps before its registers' mean (528.3 ps at the
register in the flat path, against the pin's 321 ps plus the view's 284.4 ps). The top's own timing, through
the partition's view, counts the mean and reads these paths as met. A register at the partition's reset
input, or a view that keeps each input's own clock arrival, is the fix; both change the partition.

Sign-off of the top
~~~~~~~~~~~~~~~~~~~

``signoff run signoff/cuscus_teq.toml -j 8 --record`` ran whole on the renamed level, beside the own checks
and flat timing, against the routed partition's views and GDS:

.. code-block:: text

   OPEN  size         1 of 2 items passed
         fail cells: 1.2034e+05 cells (at most 54000), buffers and ties aside; 36000 planned
   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   FAIL  crossings    9 of 10 items passed
         fail pending/*: nothing fails under the pending row cuscus_teq:crossings: remove the row
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 32 pins over; worst _108310_/A 0.4642 ns (at most 0.32)
   OPEN  slack        43 of 45 items passed
         fail hold/func/FF: -0.001552 ns (at least 0), u_spine1.eq_data[9]$_DFF_P_/QN to
              u_collect.g_hold[1].symbols[9]$_DFF_P_/D; 2 of 45468 endpoints miss
   PASS  mutants      2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 3.7936 % (at most 1.5), 26.6 mV at u_partition1 (548.532, 253.329)
         fail drop/VSS: 4.0549 % (at most 1.5), 28.4 mV at u_partition2 (121.338, 84.279)
   FAIL  rtl          7 of 8 items passed
         fail pending/*: nothing fails under the pending row cuscus_teq:rtl: remove the row
   OPEN  clocks       12 of 16 items passed
         fail port_skew/func/SS/clk: 0.063136 ns (at most 0.0588), u_spine3.eq_data[23]$_DFF_P_/CLK
         fail slew/func/TT: 92.862 ps (at most 60), u_collect.g_hold[1].symbols[66]$_DFF_P_/CLK; 26 of 21162 pins over
   PASS  sdc          21 of 21 items passed
   PASS  routing      5 of 5 items passed
   FAIL  drc          3 of 4 items passed
         fail pending/*: nothing fails under the pending row cuscus_teq:drc: remove the row
   OPEN  levels       0 of 1 items passed
         fail teq_partition: build/signoff/teq_partition/report.json says OPEN
   SIGNOFF FAIL cuscus_teq (not signed off): 20 passed; failed: rtl, crossings, drc; open: size, ir,
     slack, clocks, electrical, levels

The RTL comparison, crossings and DRC failed in that run only because their pending rows had nothing left
to cover: the DRC deck found no marker in the rules that it judges (on 456 of the die's 2,278 windows), and
the V7.M7.EN.1 markers are gone. The run took 97 minutes, most of it in DRC. Its power figure, 265.1 mW
against 76.4 mW in the fourth pass, now counts the four partitions at 46.9 mW each, and so does the IR drop:
the fourth pass's run had carried no partition current.

With the three rows taken off, ``signoff run signoff/cuscus_teq.toml --only crossings,rtl -j 4`` (its own
output folder, 24 minutes) passed both on the same level: crossings 9 of 9, and the RTL comparison 7 of 7,
with 1,282 of 72,054 compare points resting on 20,000 random cycles rather than a proof (the demapper's
``lambda`` among them). DRC was not run again, since its only failure was the row.

.. list-table::
   :header-rows: 1

   * - Item
     - Fourth pass
     - This run
   * - hold
     - 2 endpoints at SS (-7.8 ps) and 4 at FF (-7.2 ps), scan inputs
     - 2 at FF (-1.6 ps), a spine register into the collector; SS and TT met
   * - data slew
     - 94 pins at SS (0.735 ns, tie and scan_mode nets), 11 scan outputs without a port buffer
     - 32 pins at SS (0.464 ns), 7 at TT, 2 at FF; every port buffered
   * - clock slew at TT
     - 10 pins, 63.0 ps
     - 26 pins, 92.9 ps, and port skew on 2 registers (63.1 ps against 58.8)
   * - IR drop
     - 1.556% / 1.594%, without the partitions' current
     - 3.79% / 4.05%, with it
   * - RTL comparison
     - 48 registers and 8 bank address bits
     - passes
   * - crossings, structure, equivalence
     - a stale entry; six unread inputs (since listed)
     - pass
   * - DRC
     - 5 markers, V7.M7.EN.1
     - no marker in the judged rules
   * - levels
     - the partition's GDS written after its own run
     - the same GDS as the partition's run; open while that run is OPEN

The clock leaves of the result collector's gated holding registers came out worse with the smaller
clusters: ``clknet_leaf_0`` of ``u_collect.g_hold[1].hold_clk`` drives 16 sinks over 81.6 by 22.9 um from one
BUFx8, though the tree was asked for 40 um; those registers lie in a strip 130 um long, and the tree
builder's clusters there do not keep to the diameter. The worst data slew is ``u_spine3.eq_data[247]``, an
x1 scan flop whose output runs 59 um to an inverter and the next flop's scan input.

What is next
------------

- The top's power grid over the partitions: the partitions' 188 mW reach their M6 straps only through the
  one-track M7 straps. Denser M7 straps over the partitions, on the free tracks between reserved ones,
  need a new grid and a new placement and route. The second M8 strap set in ``setup.tcl`` builds nothing
  and goes with that change.
- Setup from the spine into the partitions in flat timing: a register at the partition's reset input, or
  timing views that keep each input's own clock arrival.
- The top's clock leaves in the collector and the port skew of ``u_spine3``, and the partition's lane 3
  result-bank leaves at TT.
- An ECO with new cells whose detailed route does not stop on DRT-1231, for the last hold and slew misses
  at both levels.
- ``make signoff`` whole from a clean checkout.
