Eleventh pass: both levels rebuilt from the committed files, with a last slew repair, level hold targets and slow clock leaves buffered
=====================================================================================================================================

This pass began on a machine whose build folder was empty, so every stage of both levels ran again from the
committed files. Before the partition's floorplan ran, the flow changed at the global route and the clock
stage, for the data slew, port hold, boundary hold and clock slew rows that the ninth pass left open
(``runs/2026-12-22-ninth-pass.rst``). No RTL or constraint changed; the RTL freeze stands at ``78128f9``.
Figures are at SS with the 5% OCV derates and the specification's uncertainty for setup, and at SS, TT and
FF for hold, from the flow's own reports, unless a sign-off run is named. Thread counts: the partition's
stages on 10 threads, the top's placement on 4 and its clock tree and global route on 10.

Changes to the flow
-------------------

- Last slew repair (``flow/lib/global_route.tcl``). After the repair rounds on the global routes, slew and
  capacitance are repaired once more on the final routes, then setup and hold again where that broke them.
  The hold buffers, resizing and legalization after the first repair had left nets over the margin: on the
  ninth pass's top a BUFx2 net of 13 loads read 319 ps there and 366 ps after extraction. The partition's
  slew margin goes from 10% to 20%, as at the top; the top also bounds wires at 200 um in that last repair
  (``final_max_wire_length``), since the 236 um wire from ``scan_out[140]``'s flop to its port buffer read
  242 ps on the global routes and 355 ps after extraction.
- Level hold targets for the global route's repair alone (``tighten_hold`` and ``relax_hold`` in each
  level's ``setup.tcl``). The partition takes the minimum input delay of its spine and scan inputs 15 ps
  earlier, for its port path ``load_data[2]`` (+10.0 ps on the global routes of the third pass, -3.6 ps after
  extraction). The top derates the partitions' arcs early by 0.90 instead of the constraints' 0.95, for the
  paths from the partitions' outputs, which flat timing read up to 11.6 ps below the top's own timing; the
  partition's early views give 329 to 394 ps from ``clk`` to ``eq_data`` at FF, so this asks about 13 to
  17 ps more. Both give the constraints back before the stage's reports.
- Slow clock leaves (``buffer_slow_clock_leaves`` in ``flow/lib/clock_tree.tcl``, called by
  ``flow/lib/clock.tcl`` at both levels). Each leaf whose register clock pins read over 55 ps at SS on
  placement parasitics has its pins cut at the widest gap along the longer side of their box, until each
  group has at most 16 pins and spans at most 40 um, and each group gets a ``BUFx8`` LVT buffer at its
  centroid. At the top, ``buffer_slow_clock_registers`` (``flow/cuscus_teq/clock.tcl``) does the same for the
  registers of clock nets that also feed tree buffers.
