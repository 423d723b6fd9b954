Fourteenth pass: reset crossings, the partition's load register, channel width, OCV in the views
=================================================================================================

This pass started on an empty build folder and rebuilt both levels from the committed files, with the
changes below. Figures are at SS with the 5% OCV derates and the specification's uncertainty for setup, and
at SS, TT and FF for hold, from the flow's own reports, unless a sign-off run is named.

RTL
---

Four reset faults were mended, each with a test that fails on the thirteenth pass's RTL.

- A ``PUSH`` got OKAY, and its descriptor was lost, for three ``hclk`` edges after ``rst_n`` fell: the core
  reset reached the fabric side through a plain two-flop synchronizer with a synchronous clear, and the
  register block resampled that through another. It now enters ``hclk`` through ``teq_reset_sync``, which
  clears at once, followed by one plain flop, ``core_ready``. That flop alone samples the reset's fall; the
  write half's clear, ``STATUS`` [4], the ``PUSH`` check and the clears of the ``DONE`` and ``STATUS`` [13:8]
  synchronizers all follow it, and the level, the full flag, ``DONE`` and ``STATUS`` [13:8] read zero while
  it is low. The fabric reset's copy on ``clk`` is a ``teq_reset_sync`` too.
- A short ``rst_n`` pulse (about 1.2 ns) released the read half before the write half had been cleared, and
  the core popped finished descriptors again. The read half now waits for the ``hclk`` synchronizer's
  release, brought back into ``clk`` through two flops, and is cleared from one ``clk`` flop of its reset
  (``read_live``), so that its pointers and its offer of the head clear on one edge.
- ``DONE`` could read a torn count for one or two cycles after ``rst_n`` fell. Its synchronizers are now
  cleared by ``core_ready`` and read as zero while it is low, so a value torn by the count's reset jump
  never shows.
- ``teq_partition`` dropped a load word sampled on the edge before its reset when a lane read held it back.
  ``load_pending`` now falls only once the write has taken the word, also in reset, and a beat sampled with
  ``rst_n`` low is not taken.

Tests: ``test_reset_streams`` (26 runs) and ``test_short_resets`` (24 runs) in ``tests/fabric/tb_fabric.sv``,
with a random delay of up to 1,176 ps on each bit of the ``DONE`` count so that a synchronizer can capture a
torn value; the top bench run ``rst_short`` (28 resets of 0.3 to 23.5 ns at four phases after three passes,
then a pass checked bit-exact, with a checker bound to ``teq_ahb_regs`` in every run); and eight load cases
in ``tb/teq_partition_tb.sv`` (run ``reset``). On the thirteenth pass's RTL the fabric bench ends with 169
errors, ``rst_short`` ends on its watchdog after the first 1.262 ns pulse, and the partition bench with 6
errors, exactly the six cases in which a lane read follows the load. On this pass's RTL all pass, and
``tests/fabric/mutants.sh`` kills all 21 of its mutants, nine of them on the new logic.

Five further mutants survive and are not in the script: the write half cleared from the synchronizer's
output before ``core_ready``, ``pop_valid`` and the read pointers or the pointer synchronizer cleared from
the combined reset instead of ``read_live``, and the ``DONE`` synchronizer left uncleared. Each changes only
where an asynchronous fall lands against a clock edge, which zero-delay simulation cannot show. ``core_ready``
and ``read_live`` each sample an asynchronous fall in one flop; their metastability has not been analysed.

A mutant run of the fabric bench linked the RTL folder instead of copying it, so its edits landed in the
work tree for 13 minutes. The top's synthesis that ran in that window (120,873 cells) was discarded and run
again; ``tests/fabric/mutants.sh`` copies the tree and fails on an edit that changes nothing.

The reference model now takes C_i0 as conj(A_0i) without saturation, as the RTL does and as the
specification now says (``test_first_column_unsaturated`` fails on the earlier model).

Flow
----

- The top's height rounds down to whole rows, so both channels are 11.832 um high (12.1 um before), and
  ``check_floorplan.tcl`` measures them against 12 um; ``tests/cases/floorplan/top_channel.tcl`` raises one
  partition by 0.288 um and must fail it (``run.sh --top``). The pin edges stay at the spine's ends and are
  listed as missed.
- Timing views: ``write_timing_model`` leaves ``set_timing_derate`` out. Written twice from the partition's
  clock stage, once with the SDC's derates and once with them at 1.0, the SS view was identical, with
  ``load_valid`` setup 103.65 ps in both. The top derates only a view's delay arcs, so it read every path
  into a partition without the partition's OCV, which is the 43 ps by which the thirteenth pass's flat timing
  missed on ``load_valid``. ``add_input_derate_margins`` in ``flow/lib/latency.tcl`` now adds, for each
  input, the slack that the derates take from its worst path inside the level, timed from the clock's ideal
  edge so that the SDC's reference pin stays out. At SS it added 43.3 ps to ``load_valid`` setup, 47.2 ps to
  ``mean_valid``, and a median of 26.7 ps (setup) and 27.5 ps (hold) over the 516 timed inputs.
- ``sta::network_changed`` follows the clock stage's leaf buffering, so that its later steps read fresh slews.

Partition
---------

``make route-partition THREADS=10`` rebuilt the partition from synthesis (93,787 cells, 80 more than the
thirteenth pass's RTL). The stages printed:

.. code-block:: text

   flow: global placement setup at SS, WNS -76.0 ps, TNS -1169.6 ps
   flow: legalized repair setup at SS, WNS 0.3 ps, TNS 0.0 ps
   flow: u_gram_store.u_high clock at 307.6 ps at SS, 36.8 ps ahead of the registers' mean of 344.4 ps
   flow: u_gram_store.u_low clock at 315.2 ps at SS, 29.2 ps ahead of the registers' mean of 344.4 ps
   flow: u_tone_stage.u_ram clock at 310.7 ps at SS, 33.6 ps ahead of the registers' mean of 344.4 ps
   flow: legalized clock tree setup at SS, WNS 0.5 ps, TNS 0.0 ps
   flow: repaired global route setup at SS, WNS 0.0 ps, TNS 0.0 ps
   flow: repaired global route hold at slow, WNS 14.9 ps, TNS 0.0 ps
   flow: repaired global route hold at fast, WNS 10.0 ps, TNS 0.0 ps
   flow: detailed route left 0 violations                    (52 min on 10 threads, 38.4 GB at its peak)
   flow: routed setup at SS, WNS 16.5 ps, TNS 0.0 ps
   flow: routed hold at slow, WNS -1.8 ps, TNS -1.9 ps
   flow: routed, setup WNS 16.5 ps, hold WNS -1.8 ps, 0 pins over their slew limit, 8 clock pins over 60 ps at TT

The clock stage's leaf buffering found no leaf over 55 ps on placement parasitics, and the routed level had
8 register clock pins over 60 ps at TT, 5 after the ECO swapped their leaf driver to SLVT. They are the far
pins of one 17-pin leaf of lane 2's ``v`` register file, at up to 61.0 ps with 11.7 ps at the driver, so
wire-bound. The two hold misses at SS were shift paths from ``eq_data`` registers into the lane register
file's scan inputs, with nothing between them to slow.

The ECO was first run with its patch route switched on at the partition: it inserted 10 hold buffers and
cloned the leaf's driver onto the 5 pins (22 nets to reroute), but the detailed route worked over the whole
die again and held at 121 spacing violations on M1 and M2, between the clock trees' root nets and the rails,
on nets it had not touched, through all 16 passes; the level with the Vt swaps was kept. The patch route
was switched off again, and register swaps for hold were allowed at the partition, since no stage of the
top had yet been built on its routed views:

.. code-block:: text

   flow: after 11 Vt swaps, setup WNS 16.5 ps, hold WNS 5.6 ps, 0 pins over their slew limit, 5 clock pins over 60 ps at TT
   flow: after the ECO hold at slow, WNS 6.2 ps, TNS 0.0 ps
   flow: after the ECO hold at fast, WNS 5.6 ps, TNS 0.0 ps
   flow: after the ECO hold at typical, WNS 6.5 ps, TNS 0.0 ps
   flow: after the ECO, 110191 standard cells, RVT 9135 (8.3%), LVT 100933 (91.6%), SLVT 123 (0.1%)

The views were then written one corner a session, with the OCV margins (largest 47.7 ps at SS on
``mean_valid`` setup, 36.0 ps at TT and 30.1 ps at FF on ``rst_n`` setup).

The partition's first whole sign-off run ended ``SIGNOFF FAIL teq_partition``, 24 passed, with two
failures. ``design`` rejected the top bench's two ``bind`` statements, which reached inside the design for
the register checker and the pop count of ``rst_short``; both checks now use the ports alone. ``clocks``
failed on the leaf above (61.008 ps against 60 at TT, 5 of 15,472 pins), now listed as
``teq_partition:clocks`` in ``signoff/pending``.

The partition's second whole sign-off run, with the bench's checks at the ports, ended ``SIGNOFF OPEN
teq_partition``, 25 passed, open: size and clocks.

Top
---

``make synth-top`` gave 121,049 cells (the synthesis that ran while a mutant script's edits stood in the
work tree, above, gave 120,873 and was discarded). The top was placed on the partition's early views and
taken through its clock tree and global route on the routed partition's views. From the stages' reports, as
noted during the run (the logs were lost with the machine): setup WNS +27.2 ps at placement; -5.4 ps, and
hold -0.5 ps at FF, after the legalized clock tree; after global route and its repair, setup +0.5 ps and hold
+21.1 ps at SS and +10.0 ps at FF, 145,115 cells, no overflow.

Its detailed route (``make route-top top-views THREADS=11``) ended its first iteration with 42,912
violations after about 30 minutes, at a peak of about 46 GB with swap in use, and was cut off with the
machine in its second iteration. The top of this pass has no routed level; the fifteenth pass rebuilt both
levels on a new machine (``runs/2026-12-24-fifteenth-pass.rst``).
