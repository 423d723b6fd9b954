Runs
====

Setup slack is at SS with the 5% OCV derates and the locked uncertainty; hold is at SS and FF. Before the
clock tree the clocks are ideal and the parasitics are placement estimates; after routing they are OpenRCX
extraction. Area is standard cells and macros, and utilization is over the core.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area
   * - 2026-12-19-first-synthesis
     - ``teq_partition``
     - synthesis
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 16,100 um² of cells, 90,278 cells
   * - 2026-12-19-first-synthesis
     - ``cuscus_teq``
     - synthesis
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 23,500 um² of cells, 87,488 cells
   * - 2026-12-20-placement, before the accumulator fix
     - ``teq_partition``
     - repair, stopped in its SLVT pass
     - -37.0
     - -10,170
     - not run
     - not run
     - not run
     - 101,831 cells
   * - 2026-12-20-placement, accumulator fix
     - ``teq_partition``
     - ``5_1_repair_timing``
     - +4.3
     - 0
     - not run
     - not run
     - not run
     - 18,430 um², 48%, 100,305 cells
   * - 2026-12-20-placement, reciprocal change
     - ``teq_partition``
     - ``5_1_repair_timing``
     - +11.0
     - 0
     - not run
     - not run
     - not run
     - 18,385 um², 48.4%, 100,522 cells
   * - 2026-12-20-placement
     - ``cuscus_teq``
     - ``5_detail_place``
     - -3925.4 (partition model), -257.3 own endpoints
     - -6,979,847 (partition model), -595 own endpoints
     - not run
     - not run
     - not run
     - 81.7% of the core with the partitions, 88,553 cells at synthesis
   * - 2026-12-20-placement, one TREADY reset flop
     - ``cuscus_teq``
     - ``5_detail_place``
     - -72.6 own endpoints
     - -232.6 own endpoints
     - not run
     - not run
     - not run
     - 81.7% of the core with the partitions
   * - 2026-12-20-placement, a reset flop a port
     - ``cuscus_teq``
     - ``5_detail_place``
     - -70.3 own endpoints
     - -87.3 own endpoints
     - not run
     - not run
     - not run
     - 81.7% of the core with the partitions, 88,445 cells at synthesis
   * - 2026-12-20-first-full-pass
     - ``teq_partition``
     - ``6_clock``
     - +5.6
     - 0
     - +17.8 SS, +7.7 FF
     - not run
     - not run
     - 105,297 cells, 3,317 hold buffers
   * - 2026-12-20-first-full-pass
     - ``teq_partition``
     - ``7_global_route``
     - -2.4
     - -4.1
     - +19.0 SS, +4.9 FF
     - none on any layer
     - not run
     - 105,509 cells
   * - 2026-12-20-first-full-pass
     - ``teq_partition``
     - ``9_final`` (routed, OpenRCX)
     - +14.4
     - 0
     - +4.2 SS, -2.0 FF (TNS -5.7)
     - none
     - 0 router violations; LVS passes
     - 105,509 cells, 49.7% utilization, 657,406 um of wire
   * - 2026-12-20-first-full-pass
     - ``cuscus_teq``
     - ``5_1_repair_timing``
     - +0.4 (partition's post-tree views)
     - 0
     - not timed
     - not run
     - not run
     - 137,108 cells, 120,600 at synthesis
   * - 2026-12-20-first-full-pass, tree balanced to the partitions' insertion
     - ``cuscus_teq``
     - ``6_clock``
     - -80.1
     - -631.4
     - -138.4 SS, -97.5 FF (TNS -111 ns, -124 ns)
     - not run
     - not run
     - 158,387 cells, 19,296 hold buffers
   * - 2026-12-20-first-full-pass, partitions fed from the source
     - ``cuscus_teq``
     - ``6_clock``
     - -1.1
     - -2.1
     - -69.7 SS, -70.7 FF (TNS -17.6 ns, -32.8 ns)
     - not run
     - not run
     - 153,024 cells, 13,950 hold buffers
   * - 2026-12-20-second-pass
     - ``teq_partition``
     - ``5_1_repair_timing``
     - +0.3
     - 0
     - not timed
     - not run
     - not run
     - 104,005 cells, 93,707 at synthesis
   * - 2026-12-20-second-pass
     - ``teq_partition``
     - ``7_global_route``
     - -8.1
     - -31.0
     - +18.3 SS, -5.2 FF
     - none on any layer
     - not run
     - 108,886 cells, 3,311 + 345 hold buffers
   * - 2026-12-20-second-pass
     - ``teq_partition``
     - ``9_final`` and ``10_eco`` (routed, OpenRCX; the ECO kept the routed level)
     - +6.7
     - 0
     - +6.3 SS, -5.3 FF (TNS -7.3)
     - none
     - 0 router violations; sign-off drc and lvs pass
     - 108,886 cells, 53.3% utilization
   * - 2026-12-20-second-pass
     - ``cuscus_teq``
     - ``5_1_repair_timing``
     - +1.3
     - 0
     - not timed
     - not run
     - not run
     - 137,125 cells, 120,602 at synthesis
   * - 2026-12-20-second-pass, chains stitched again in tree order
     - ``cuscus_teq``
     - ``6_clock``
     - -45.9
     - -194.3
     - +15.7 SS, +1.0 FF
     - not run
     - not run
     - 150,964 cells, 12,955 hold buffers
   * - 2026-12-20-second-pass, layers derated by 15%
     - ``cuscus_teq``
     - ``7_global_route``, stopped in repair
     - -2,873.9 before repair
     - -149,842
     - -46.3 SS, -48.6 FF
     - none after 60 extra rounds
     - not run
     - 2,227,720 um of global routes
   * - 2026-12-20-third-pass
     - ``teq_partition``
     - ``10_eco`` (routed level kept), GDS, views, whole sign-off
     - +10.8
     - 0
     - -4.1 SS, -3.6 FF after extraction; sign-off -4.9 FF
     - none
     - 0 router violations; sign-off drc and lvs pass
     - 109,484 cells
   * - 2026-12-20-third-pass, ports at the spine's ends
     - ``cuscus_teq``
     - ``5_1_repair_timing``
     - +25.9
     - 0
     - not timed
     - not run
     - not run
     - 131,554 cells
   * - 2026-12-20-third-pass, partitions' feed balanced
     - ``cuscus_teq``
     - ``6_clock``
     - +3.8
     - 0
     - +7.9 SS, -0.6 FF
     - not run
     - not run
     - 139,579 cells, 6,820 hold buffers
   * - 2026-12-20-third-pass
     - ``cuscus_teq``
     - ``7_global_route``
     - +0.5
     - 0
     - +10.2 SS, +4.8 FF
     - none
     - not run
     - 141,229 cells
   * - 2026-12-20-third-pass
     - ``cuscus_teq``
     - ``9_final``, ECO stopped
     - -43.9 with the feed nets renamed (the flow's own: -55.3)
     - -541.5
     - -0.7 SS, +2.0 FF (the flow's own: -54.4, -47.2)
     - none
     - 0 router violations after 1 h 49 min, 47.7 GB at its peak
     - 141,229 cells, 1,516,454 um of wire
   * - 2026-12-21-fourth-pass
     - ``teq_partition``
     - ``10_eco`` with 3 Vt swaps, GDS, views, whole sign-off
     - +10.8
     - 0
     - +1.6 SS, -0.3 FF after extraction; sign-off -1.6 FF (1 endpoint)
     - none
     - 0 router violations; sign-off drc and lvs pass
     - 109,484 cells
   * - 2026-12-21-fourth-pass
     - ``cuscus_teq``
     - ``9_final``, from its clock tree again
     - -42.8
     - -411.7
     - -11.6 SS, -6.5 FF
     - none
     - 0 router violations after 1 h 22 min on 14 threads, 47.8 GB at its peak
     - 141,296 cells, 1,517,184 um of wire
   * - 2026-12-21-fourth-pass
     - ``cuscus_teq``
     - ``10_eco`` with 161 Vt swaps, GDS, views, whole sign-off
     - +0.5; sign-off: setup met at every corner
     - 0
     - -11.6 SS, -6.5 FF after extraction; sign-off -7.8 SS, -7.2 FF (scan inputs)
     - none
     - 0 router violations; sign-off SIGNOFF FAIL: lvs and routing pass, drc 5 markers (V7.M7.EN.1)
     - 141,296 cells
   * - 2026-12-21-fifth-pass
     - ``teq_partition``
     - ``10_eco`` again (identical outputs), GDS streamed again, whole sign-off
     - +10.8
     - 0
     - sign-off -1.6 FF (1 endpoint)
     - none
     - sign-off drc and lvs pass; SIGNOFF OPEN, as in the fourth pass
     - 109,484 cells
   * - 2026-12-21-fifth-pass
     - ``cuscus_teq``
     - ``5_1_repair_timing``, from a new synthesis
     - +6.9
     - 0
     - not timed
     - not run
     - not run
     - 132,391 cells, 120,751 at synthesis
   * - 2026-12-21-fifth-pass
     - ``cuscus_teq``
     - ``7_global_route`` after the new ``6_1_ports`` stage
     - +0.3
     - 0
     - +10.1 SS, +9.7 FF
     - none, 1,755,370 um
     - not run
     - 146,725 cells
   * - 2026-12-21-fifth-pass
     - ``cuscus_teq``
     - ``9_final``
     - -3.2
     - -3.2
     - +14.3 SS, -0.5 FF
     - none
     - 0 router violations after 1 h 19 min on 12 threads, 47.8 GB at its peak
     - 146,725 cells, 1,546,828 um of wire
   * - 2026-12-21-fifth-pass
     - ``cuscus_teq``
     - ``10_eco`` with 62 Vt swaps, GDS, views, whole sign-off
     - +9.0; sign-off: setup met at every corner
     - 0
     - +14.0 SS, -1.6 FF; sign-off -1.6 FF (2 endpoints)
     - none
     - 0 router violations; sign-off SIGNOFF FAIL on three stale pending rows: lvs, routing and drc pass
     - 146,725 cells
   * - 2026-12-21-sixth-pass
     - ``cuscus_teq``
     - ``5_1_repair_timing`` after the spine's reset flop and the M8 mesh at 20 um
     - +16.8
     - 0
     - not timed
     - not run
     - not run
     - 132,802 cells, 120,809 at synthesis
   * - 2026-12-21-sixth-pass
     - ``cuscus_teq``
     - ``7_global_route`` after the clock stage's leaf split
     - +0.8
     - 0
     - +10.4 SS, +9.9 FF
     - none, 1,750,277 um
     - not run
     - 144,561 cells
   * - 2026-12-21-sixth-pass
     - ``cuscus_teq``
     - ``9_final``
     - -45.4
     - -435.3
     - +13.2 SS, +4.3 FF
     - none
     - 0 router violations after 1 h 29 min on 12 threads, 47.8 GB at its peak
     - 144,561 cells, 1,528,313 um of wire
   * - 2026-12-21-sixth-pass
     - ``cuscus_teq``
     - ``10_eco`` with 165 Vt swaps, GDS, whole sign-off
     - +11.5; sign-off: setup met at every corner
     - 0
     - +13.2 SS, +4.3 FF; sign-off: hold met at every corner
     - none
     - 0 router violations; sign-off SIGNOFF FAIL on the stale slack row alone: DRC, LVS and routing pass; slack passes on a rerun without it
     - 144,561 cells
   * - 2026-12-21-seventh-pass
     - ``teq_partition``
     - whole sign-off repeated on the fourth pass's layout
     - sign-off: setup met at every corner
     - 0
     - sign-off -1.6 FF (1 endpoint)
     - not run
     - SIGNOFF OPEN: size, slack, clocks, electrical, as before
     - 93,671 cells as sign-off counts them
   * - 2026-12-21-seventh-pass, 60 ps at every partition input
     - ``cuscus_teq``
     - ``7_global_route``, stopped in its second repair round
     - -212.0 before repair, -401.2 when stopped
     - -17,342.0 before repair
     - -46.2 SS, -42.1 FF before repair
     - none, 1,792,900 um
     - not run
     - 146,020 cells before global routing
   * - 2026-12-21-seventh-pass, trial with no limit
     - ``cuscus_teq``
     - ``7_global_route``
     - -50.6 before repair, +0.4 after
     - 0
     - +10.4 SS, +10.0 FF
     - none, 1,749,802 um
     - not run
     - 144,626 cells
   * - 2026-12-21-seventh-pass, 60 ps on ``mean_valid`` and ``scan_en``
     - ``cuscus_teq``
     - ``7_global_route``, the committed flow
     - -52.7 before repair, +0.4 after
     - 0
     - +10.8 SS, +9.9 FF
     - none, 1,756,568 um
     - not run
     - 144,717 cells
   * - 2026-12-22-eighth-pass
     - ``cuscus_teq``
     - ``9_final``
     - -60.6
     - -1,735.4
     - +6.7 SS, -0.7 FF
     - none
     - 0 router violations after 1 h 46 min on 12 threads, 47.8 GB at its peak
     - 144,717 cells, 1,538,670 um of wire
   * - 2026-12-22-eighth-pass
     - ``cuscus_teq``
     - ``10_eco`` with 273 Vt swaps, GDS, whole sign-off from ``make signoff`` on a clean checkout
     - +7.3; sign-off: setup met at every corner
     - 0
     - +6.7 SS, -0.4 FF; sign-off -0.4 FF (1 endpoint); flat timing -2.3 FF (10 boundary endpoints)
     - none
     - 0 router violations; SIGNOFF FAIL on slack (no pending row); DRC, LVS and routing pass; open: size, IR (``tool:``), clocks, electrical, levels
     - 144,717 cells, 1.204e+05 as sign-off counts them
   * - 2026-12-22-ninth-pass
     - ``teq_partition``
     - ``10_eco`` with 4 Vt swaps (lane 3's clock leaf driver new), GDS, views, whole sign-off
     - +10.8; sign-off: setup met at every corner
     - 0
     - +1.6 SS, -0.3 FF; sign-off -1.7 FF (1 port endpoint)
     - none
     - SIGNOFF OPEN, 24 passed; clock slew now passes; open: size, slack, electrical
     - 109,484 cells
   * - 2026-12-22-ninth-pass
     - ``cuscus_teq``
     - ``10_eco`` with 350 Vt swaps, 66 of them registers; an ECO route of 60 nets stopped
     - +7.3; sign-off: setup met at every corner
     - 0
     - +9.2 SS, +6.0 FF; sign-off +6.0 FF; flat timing -0.9 FF (4 boundary endpoints)
     - none
     - SIGNOFF OPEN, 24 passed; slack now passes; DRC, LVS and routing pass; open: size, IR (``tool:``), clocks (14 pins), electrical (4 pins), levels
     - 144,717 cells
   * - 2026-12-22-tenth-pass-probes
     - both
     - probes only, no layout changed
     - as the ninth pass
     - as the ninth pass
     - as the ninth pass
     - none
     - partition ECO route stopped on DRT-1231; top full reroute stopped at 80% of its first pass
     - as the ninth pass
   * - 2026-12-22-eleventh-pass
     - ``teq_partition``
     - whole rebuild from an empty build; first route to its ECO, then run again from the clock tree
     - +13.7 routed
     - 0
     - -1.2 FF routed; +0.3 FF after 2 Vt swaps
     - none
     - 0 router violations; 0 slew pins; 8 clock pins over 60 ps at TT after the ECO
     - 110,027 cells
   * - 2026-12-22-eleventh-pass
     - ``teq_partition``
     - second route with the shared clock-leaf step, ``10_eco`` with 1 Vt swap, GDS, views, whole sign-off
     - +17.2; sign-off: setup met at every corner
     - 0
     - +10.3 SS, -1.0 FF routed, +1.1 FF after the ECO; sign-off +0.47 FF (port path)
     - none
     - 0 router violations after 45 min on 10 threads, 38.3 GB at its peak; SIGNOFF OPEN, 26 passed; open: size
     - 110,014 cells, 53.7% utilization
   * - 2026-12-22-eleventh-pass
     - ``cuscus_teq``
     - placed again, clock tree with the slow-leaf and mixed-net buffering, global route
     - +0.6 after the global route's repair
     - 0
     - +10.2 SS, +5.6 FF after the global route's repair
     - none
     - detailed route not ended when landed
     - 147,338 cells after the global route
   * - 2026-12-23-twelfth-pass
     - ``teq_partition``
     - whole rebuild from an empty build with no file changed; ``10_eco``, GDS, views, whole sign-off
     - +17.2; sign-off: setup met at every corner
     - 0
     - +10.3 SS, +1.1 FF after 1 Vt swap; sign-off +0.47 FF (port path)
     - none
     - 0 router violations (80 min on 10 threads beside the top's placement); SIGNOFF OPEN, 26 passed; open: size
     - 110,014 cells, 53.7% utilization
   * - 2026-12-23-twelfth-pass
     - ``cuscus_teq``
     - placed, clock tree, port stage, global route; detailed route stopped at the landing
     - +0.9 after the global route's repair
     - 0
     - +13.7 SS, +9.6 FF after the global route's repair
     - none
     - detailed route stopped at the landing
     - 147,203 cells after the global route
   * - 2026-12-23-thirteenth-pass
     - ``cuscus_teq``
     - detailed route, final stage, ``10_eco`` with 179 Vt swaps, GDS, views; sign-off clocks and electrical alone; own checks of the routed levels
     - -20.0 routed, +14.9 after the ECO; flat timing -28.2 at SS on 18 endpoints into ``u_partition3``
     - 0 after the ECO
     - +7.6 SS, +3.9 FF after the ECO; flat timing met at SS and FF
     - none
     - 0 router violations after 2 h 36 min on 12 threads, 47.8 GB at its peak; 2 pins over the slew limit at SS; clock slew at TT 49.8 ps (sign-off)
     - 147,203 cells, 83.8% utilization
   * - 2026-12-23-fourteenth-pass
     - ``teq_partition``
     - rebuilt from synthesis with the reset mend, ``10_eco`` with 11 Vt swaps (10 registers), GDS, views with OCV margins; whole sign-off
     - +16.5 routed and after the ECO
     - 0
     - -1.8 SS routed; +6.2 SS, +5.6 FF after the ECO (sign-off)
     - none
     - 0 router violations (52 min on 10 threads, 38.4 GB at its peak); SIGNOFF OPEN, 25 passed; open: size, clocks (5 pins at 61.0 ps at TT)
     - 110,191 cells, 53.7% utilization
   * - 2026-12-24-fifteenth-pass
     - ``teq_partition``
     - rebuilt from an empty build on a new machine, ``10_eco`` with 9 Vt swaps (8 registers), GDS, views; whole sign-off
     - +11.2 routed and after the ECO
     - 0
     - -2.0 SS routed; +4.2 SS, +5.6 FF after the ECO (sign-off)
     - none
     - 0 router violations (69 min on 10 threads, 38.4 GB at its peak); SIGNOFF OPEN, 25 passed; open: size, clocks (8 pins at 61.8 ps at TT)
     - 110,198 cells, 53.7% utilization
   * - 2026-12-24-fifteenth-pass
     - ``cuscus_teq``
     - rebuilt from an empty build: placement on the early views, clock tree to ``10_eco`` and GDS on the routed partition's views; 794 Vt swaps; no views or sign-off yet
     - -61.1 routed, +0.3 after the ECO
     - 0
     - -2.7 FF routed; +10.9 SS, +6.0 FF after the ECO
     - none (24.9% of the resources)
     - 0 router violations (1 h 39 min on 11 threads, 47.6 GB at its peak)
     - 145,422 cells, 83.8% utilization
   * - 2026-12-24-sixteenth-pass
     - ``cuscus_teq``
     - views and whole sign-off of the fifteenth pass's ECO (FAIL: hold -8.9 ps at SS on one scan input); flow mend (constraints read after the SPEF, capture clock swaps); final stage and ``10_eco`` again with 806 Vt swaps, GDS, views; whole sign-off; own checks of the routed levels; ``make ir-spread``
     - +1.4 after the ECO (flow and sign-off); flat timing -35.1 at SS on 3 scan inputs into ``u_partition0``
     - 0
     - +6.4 SS, +8.9 TT, +6.0 FF (sign-off); flat timing met at SS and FF
     - none
     - SIGNOFF OPEN, 26 passed; open: size, IR (``tool:``), levels; DRC, LVS, routing and electrical pass; clock slew at TT 56.7 ps; ``ir_spread.sh`` 0.97%/0.95%
     - 145,422 cells, 83.8% utilization
