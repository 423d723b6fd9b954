Sixteenth pass: the routed top's views and whole sign-off run, and the ECO's port budgets on extracted wires
==============================================================================================================

This pass began with the fifteenth pass's build folder in place (both levels routed, the top through its
ECO and GDS). Figures are at SS with the 5% OCV derates and the specification's uncertainty for setup, and
at SS, TT and FF for hold, from the flow's own reports, unless a sign-off run is named.

CI
--

``.ci/run`` on clean clones, with ``HOME`` empty and nothing else in the environment but ``PATH``, ended
``17 passed, 0 failed`` on commit ``a5bb0a2`` (the flow mend and the pending rows, 18 min 51 s) and on
commit ``ea8ea7f`` (with this record's documents, 21 min 20 s).

First sign-off run of the routed top
------------------------------------

``make -j4 top-views THREADS=3`` wrote the top's abstract, netlist, parasitics and constraints and its
Liberty views, one corner a session, in 15 minutes from the kept ``10_eco`` (registers' mean clock arrival
343.9 ps at FF; OCV margins on 891 inputs, the largest 28.1 ps on ``scan_in[150]`` setup).

``make signoff-top THREADS=8`` kept the partition's sign-off run (``tools/signoff_current.py``: its report,
version, configuration and inputs unchanged) and ran the top's whole sign-off in 95 minutes, DRC the
longest part (5,718 s into the run). It ended:

.. code-block:: text

   SIGNOFF FAIL cuscus_teq (not signed off): 24 passed; failed: slack, electrical; open: size, ir, levels; not applicable: frozen, antenna, rebuilt, faults, record

- slack: hold at SS missed by 8.87 ps in both modes on one of 45,465 endpoints, ``scan_in[138]`` into
  ``u_transform.g_buffer[1].g_slot[1].slot_word[139]`` (its scan input), through one RVT wire buffer;
  setup passed (+1.4 ps at SS).
- electrical: nothing failed under the pending row ``cuscus_teq:electrical`` (0 pins over the slew limit
  at any corner), so the check asked for the row's removal; the row was removed.
- ir: 2.144% on VDD and 2.398% on VSS, at the one node of ``u_partition3`` and ``u_partition2`` on which the
  analysis sets each partition's power, as in the eighth pass (the ``tool:`` row ``cuscus_teq:ir`` stays).
- DRC deck (456 of 2,278 windows), LVS (metal and vias traced to the cells' pins), routing, clocks (clock
  slew at TT 56.7 ps, 0 of 21,165 pins over 60; port skew 46.5 ps at SS against 58.8), power (264.8 mW with
  each partition at its own run's 46.83 mW), coverage, gate-level simulation, equivalence, crossings and
  mutants (control survivors 104, 105 and 108; 94 set aside by the check's rule) passed.
- ``--record`` wrote the run's figures to ``runs/signoff.csv``.

``make routed-checks THREADS=4`` ran beside it on the same netlist:

.. code-block:: text

   scan_shift: PASS in 145 s      (teq_partition, 32 chains)
   scan_shift: PASS in 920 s      (cuscus_teq with the partition's netlist, 172 chains)
   scan_shift: FAIL in 157 s      (the broken-chain case, failing as expected)
   reset_sim: PASS in 34 s        (teq_partition)
   reset_sim: PASS in 170 s       (cuscus_teq with the partition's netlist)
   reset_sim: FAIL in 35 s        (the case without a reset, failing as expected)
   SS     func   flat                        -25.1          -34.6       3      -16.8          -16.8       1
   SS     shift  flat                       8127.4            0.0       0       25.3            0.0       0
   FF     func   flat                        213.4            0.0       0        5.6            0.0       0
   FF     shift  flat                       8510.2            0.0       0        5.6            0.0       0
   check_floorplan: teq_partition passed
   check_floorplan: cuscus_teq passed
   floorplan_cases: cuscus_teq, 1 caught, 0 missed
   cell_report: 0 off-list instances (both levels)

Flat timing's hold miss is the same endpoint as sign-off's (-16.8 ps on the flow's OpenRCX extraction of
the top). Its three setup misses at SS in mode func are ``scan_in[30]``, ``scan_in[26]`` and
``scan_in[28]`` into scan inputs of ``u_partition0`` registers (worst -25.1 ps): each port reaches the
partition's pin through one or two wire buffers and then passes an input buffer and nine hold buffers
inside the partition, which its own scan-in hold repair put there. The top alone, through the
partition's view with its OCV margins, reads these paths as met.

Cause of the hold miss
----------------------

The flow's ECO had read this endpoint at +10.9 ps. The port budgets hang on the register nearest the
clock's mean arrival (``at_mean_arrival`` in the constraints), which is picked when the SDC is read, and
the flow's ``load_design`` read the SDC before the SPEF. A probe of the routed top at SS alone, on sign-off's
extraction, showed it:

.. code-block:: text

   probe slow SDC read before SPEF: endpoint hold 10.9, hold WNS 10.9, setup WNS 0.3
   probe slow SDC read again after SPEF: endpoint hold -8.9, hold WNS -8.9, setup WNS 1.4

The register picked before the extraction (``u_transform.g_buffer[0].g_slot[1].slot_word[135]``) was
clocked at 538.1 ps (early, at SS), the one picked after it and by sign-off
(``u_ingest.u_tone_buffer.entry[1][196]``) at 518.3 ps. The data path has only its port's RVT wire buffer,
so the ECO's data and register swaps could not mend it; a probe of single swaps on its capture clock
(the slot's clock gate, its root, middle and leaf buffers) gave 5 to 10 ps each.

Mend (commit ``9971040``)
-------------------------

- ``flow/lib/final.tcl`` and ``flow/lib/eco.tcl`` read the constraints again after the SPEF.
- ``flow/lib/vt_swap.tcl`` gains ``vt_swap_hold_clock``, which ``eco.tcl`` runs at the top only: for an
  endpoint still under the hold margin after the data and register swaps, the buffers and clock gates of
  its capture clock, from the leaf up, go one flavour faster; a swap stays only where the endpoint gains,
  no further endpoint misses hold at any loaded corner, hold WNS does not fall and setup WNS keeps its
  margin, and the data swaps then run again. A first version that also refused any swap bringing another
  endpoint under the 6 ps margin kept one of four swaps and left the endpoint at -2.1 ps at SS (flow); the
  leaf's registers launch paths that the earlier swaps had left at 6.0 ps of hold at FF.

The change to both scripts reran the partition's final and ECO stages: its netlist, DEF and views came out
byte for byte as before (the SPEF differs only in its date line), so the partition's sign-off run stands.
The top's final stage and ECO then printed:

.. code-block:: text

   flow: routed, setup WNS -61.1 ps, hold WNS -10.4 ps, 2 pins over their slew limit, 0 clock pins over 60 ps at TT
   flow: Vt swap for setup, round 1, 97 endpoints under 0 ps, 685 cells one flavour faster, WNS now 1.4 ps
   flow: Vt swap for hold, round 1, 47 endpoints under 6 ps, 93 cells one flavour slower, setup WNS now 1.4 ps
   flow: Vt swap for hold on registers, 12 endpoints under 6 ps, 12 registers one flavour slower, setup WNS now 1.4 ps
   flow: capture clock of u_transform.g_buffer[1].g_slot[1].slot_word[139]$_DFF_P_/SI: clkbuf_leaf_13_u_transform.g_buffer[1].g_slot[1].slot_clk one flavour faster, hold there -7.4 to 1.4 ps, setup WNS 1.4 ps
   flow: capture clock of u_transform.g_buffer[1].g_slot[1].slot_word[139]$_DFF_P_/SI: clkbuf_1_0__f_u_transform.g_buffer[1].g_slot[1].slot_clk one flavour faster, hold there 1.4 to 6.5 ps, setup WNS 1.4 ps
   flow: Vt swap for hold, round 1, 5 endpoints under 6 ps, 10 cells one flavour slower, setup WNS now 1.4 ps
   flow: after 806 Vt swaps, setup WNS 1.4 ps, hold WNS 6.0 ps, 0 pins over their slew limit, 0 clock pins over 60 ps at TT
   flow: after the ECO hold at slow, WNS 6.5 ps, TNS 0.0 ps
   flow: after the ECO hold at fast, WNS 6.0 ps, TNS 0.0 ps
   flow: after the ECO hold at typical, WNS 8.9 ps, TNS 0.0 ps
   flow: after the ECO, 145422 standard cells, RVT 24507 (16.9%), LVT 120228 (82.7%), SLVT 687 (0.5%)

Second sign-off run of the routed top
-------------------------------------

``make route-top`` then streamed the GDS, ``make -j4 top-views THREADS=3`` wrote the views again, and
``make signoff-top THREADS=8`` ran the whole sign-off (about 95 minutes; the partition's run was kept
again). It ended:

.. code-block:: text

   SIGNOFF OPEN cuscus_teq (not signed off): 26 passed; open: size, ir, levels; not applicable: frozen, antenna, rebuilt, faults, record

Its items of note: setup +1.4 ps at SS (``u_collect.turn[0]`` into ``u_collect.g_sum[1].carry[1]``); hold
+6.4 ps at SS (``scan_in[138]``, the same endpoint), +8.9 ps at TT and +6.0 ps at FF, the same in both
modes; 0 pins over the slew limit (worst 0.319 ns at SS against 0.32), capacitance met; clock slew at TT
56.7 ps, 0 of 21,165 pins over; port skew 46.6 ps at SS against 58.8; DRC deck (258 rules), LVS and
routing clean; lines 99.3% and branches 98.7%; mutants 100% (30 of 30, 2 proved equivalent) and control
mutants 80% (16 of 20, 1 proved equivalent; survivors 104, 105 and 108, and 94 set aside by the check's
rule); power 264.8 mW at TT; size 1.2064e+05 cells against 54,000; IR 2.144% on VDD and 2.398% on VSS at
the partitions' nodes, as before; levels open while the partition's run is OPEN. ``--record`` wrote its
figures to ``runs/signoff.csv``, and ``tools/signoff_current.py`` stamped the run.

``make routed-checks THREADS=4`` ran beside it on the new netlist:

.. code-block:: text

   shift: 32 of 32 chains shift their pattern after exactly their length
   scan_shift: PASS in 187 s
   shift: 172 of 172 chains shift their pattern after exactly their length
   scan_shift: PASS in 1219 s
   shift: 30 of 32 chains shift their pattern after exactly their length     (broken-chain case)
   scan_shift: FAIL in 201 s                                                  (as expected)
   check: 1 control outputs and 10 valid flops over 36 samples, 0 unknown
   reset_sim: PASS in 41 s
   check: 8 control outputs and 101 valid flops over 36 samples, 0 unknown
   reset_sim: PASS in 192 s
   check: 1 control outputs and 10 valid flops over 36 samples, 7 unknown    (case without a reset)
   reset_sim: FAIL in 38 s                                                    (as expected)
   SS     func   flat                        -35.1          -42.0       3        1.4            0.0       0
   SS     shift  flat                       8127.4            0.0       0       25.3            0.0       0
   FF     func   flat                        212.0            0.0       0        5.6            0.0       0
   FF     shift  flat                       8510.2            0.0       0        5.6            0.0       0
   check_floorplan: teq_partition passed
   check_floorplan: cuscus_teq passed
   floorplan_cases: cuscus_teq, 1 caught, 0 missed
   cell_report: 145422 standard cells, RVT 16.9%, LVT 82.7%, SLVT 0.5%, 0 off-list instances

Flat timing's hold at SS is now +1.4 ps on ``scan_in[138]`` (on the flow's OpenRCX extraction of the top).
The three setup misses at SS in mode func are the same scan inputs into ``u_partition0`` as before, now up
to 35.1 ps: ``scan_in[30]`` reaches the partition's pin through its top wire buffers and then passes an
input buffer and nine hold buffers inside the partition before ``eq_data[375]``'s scan input. In mode func
the scan enable is held low, so these paths capture nothing, but no exception is declared and they stay
listed as misses (``top_tree_balance`` in ``signoff/pending``). Every scope between two levels meets setup
and hold; ``top->u_partition3``, which missed by 28.2 ps in the thirteenth pass, reads +36.7 ps.

``make ir-spread`` after the run:

.. code-block:: text

   ir_spread: VDD worst 6.814 mV (0.973%) at clkbuf_6_33__f_clk_regs VDD, (290.4120, 179.0100) um
   ir_spread: VSS worst 6.632 mV (0.947%) at place11167 VSS, (290.1960, 178.7400) um
   ir_spread: PASS VDD and VSS within 1.5%, 311 s
   ir_spread_cases: 4 caught, 0 missed

with the partitions' pins at worst 0.772% (VDD, ``u_partition2``) and 0.408% (VSS, ``u_partition3``).

A probe on the routed top after the ECO, at SS alone on sign-off's extraction, read the clock arrivals:

.. code-block:: text

   probe slow: registers' mean 559.5 ps
   probe slow: u_bank0.u_macro (fakeram7_256x256) clock pin at 541.2 ps, 18.3 ps ahead of the mean
   probe slow: u_bank1.u_macro (fakeram7_256x256) clock pin at 564.8 ps, -5.4 ps ahead of the mean
   probe slow: u_bank2.u_macro (fakeram7_256x256) clock pin at 546.4 ps, 13.1 ps ahead of the mean
   probe slow: u_bank3.u_macro (fakeram7_256x256) clock pin at 594.1 ps, -34.6 ps ahead of the mean
   probe slow: u_partition0 (teq_partition) clock pin at 293.9 ps, 265.6 ps ahead of the mean
   probe slow: u_partition1 (teq_partition) clock pin at 273.1 ps, 286.4 ps ahead of the mean
   probe slow: u_partition2 (teq_partition) clock pin at 302.9 ps, 256.6 ps ahead of the mean
   probe slow: u_partition3 (teq_partition) clock pin at 291.8 ps, 267.7 ps ahead of the mean

Against R9's target of 281.1 ps (the mean less the partition's 278.4 ps at SS) the partitions' pins are
-8.0 to +21.8 ps off, and ``u_bank3`` is clocked 34.6 ps behind the mean, against R8's 25 ps ahead
(``sram_clock_lead`` and ``top_tree_balance`` updated). The probe's script was written for this pass and is
not in the tree.

What this pass leaves
---------------------

- Both levels' whole sign-off runs end OPEN: the partition with size and clock slew at TT (8 pins at
  61.8 ps), the top with size, IR (``tool:``) and levels. Everything else of both runs passes.
- Flat timing's three setup misses on scan inputs into ``u_partition0`` in mode func; R8 at the top's
  ``u_bank3`` and ``u_bank1``; R9 up to 21.8 ps.
- The partition's clock slew fix changes its views, on which the top's clock tree and routing stand, so it
  needs the top laid out again (about 5 hours on this machine).
