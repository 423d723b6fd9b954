Adder mapping trials on the partition
=====================================

The first placement of the partition missed setup by 95.6 ps at SS after detailed placement, with only the
slew, capacitance and fanout repair of global placement run. The worst paths end in the lanes'
accumulators and in the reciprocal unit. Both are adders that ABC maps as a ripple of MAJ cells, for
example 25 MAJ and AO21 cells in series from the lane's control register to ``acc_re``:

::

  Startpoint: g_lane[2].u_lane.control[28]$_SDFF_PP0_
  ...
     2   35.85  856.82 v _144318_/Y (MAJx2_ASAP7_75t_L)
     2   35.82  892.64 v _144320_/Y (MAJx2_ASAP7_75t_L)
  ...
                -68.04   slack (VIOLATED)

Two changes of the synthesis script were each tried once on a copy of the repository, from synthesis to
detailed placement with the same floorplan and four threads. Neither was adopted.

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesis change
     - Cells
     - WNS after detailed placement
     - TNS
   * - base
     - none (``abc -D 1176``)
     - 90,281
     - -95.6 ps
     - -40.3 ns
   * - trial 1
     - Kogge-Stone carry lookahead for every adder (``techmap -map +/choices/kogge-stone.v``)
     - 90,899
     - -302.4 ps
     - -162.3 ns
   * - trial 2
     - ABC script ``strash; dch -f; map -D 1176; topo; buffer; upsize; dnsize``
     - 99,925
     - -208.6 ps
     - -108.7 ns

Both trials made the accumulate path longer: the prefix network fans each carry out further, and ABC's
own buffering and sizing left the control fan-out to placement, which then repaired it worse. The stock
mapping stays. The paths are fixed in the RTL instead: the lane's accumulate stage gets its select and
subtract controls registered and duplicated a stage earlier, and the reciprocal unit does fewer division
steps a stage.

Not run: a trial with timing repair after placement (the flow's repair stage came after these trials).
