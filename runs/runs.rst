Runs
====

Setup slack is at SS with the 5% OCV derates and the locked uncertainty, on placement parasitics with ideal
clocks. Area is standard cells and macros, and utilization is over the core. Hold, routing overflow and DRC
need a clock tree and routing, which no run has reached yet.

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
