Bench and mutants
=================

The top-level bench (twelve runs) passes bit-exactly at both levels through ``signoff run --only
lock,design,bench``, with ``bench_tone_cycles`` at 32 and all runs together taking about 10 s. The first
``--only mutants`` run could not start, because the design as Yosys reads it failed the bench with no
mutant on:

::

  error run: with no mutant on, run test=workload of cuscus_teq_tb does not pass on the RTL as Yosys reads
  it: BENCH FAIL after 16 errors, after: ERROR 15586.116 ns: pass 0 symbol 0 beat 0: m_llr_tdata
  000000000000000000000000000000ff, expected 02fe08f50b1de7f906070302f1f0cdcc

Cause
-----

Swapping each unit's Yosys-written netlist into the bench one at a time narrowed it to the partition, the
soft mapper and the demapper. All three wrote a word of a wide register at a variable offset
(``eq_data[32*index +: 32] <= value``). Yosys writes such a write as a read of the narrow value at a
negative offset, which Verilator reads as zero whenever the offset is below zero, so only word 0 was ever
written. The writes now use a decoded enable for each word, which is the same hardware. The RTL itself was
right, and the clock gates were not involved.

Result
------

.. list-table::
   :header-rows: 1

   * - Level
     - All mutants caught
     - Control mutants caught
     - Time
   * - ``cuscus_teq``
     - 28 of 30 (3 more proved equivalent)
     - 16 of 20 (1 more proved equivalent)
     - 967 s with 4 cores
   * - ``teq_partition``
     - passed both bars
     - passed both bars
     - 489 s with 3 cores

Six mutants of the top survived the first run. The bench then gained three checks: HWDATA is driven high
outside write data phases and ERROR is read after a refused PUSH (the W1C flags must survive a read), the
Gram stream is starved while the tone stream runs ahead (the ingest's slot count must follow the Gram
stream), and ``m_llr_tready`` is held low for 6,000 cycles so that two demapper jobs wait together. Each
check was seen to fail on a hand-made copy of its mutant. Two survivors were killed. Four remain, each
examined by reading the RTL and by a probe across all twelve runs:

- ``teq_partition.sv:274``, a result lane's bias write enable stuck at 1. The lanes run one program 128
  cycles apart, so another lane's bias writes land at rows 25 to 76, 153 to 204 or 281 to 332 of this
  lane's program, never between its own write (rows 401 to 452) and its read (rows 459 to 477). No output
  can change.
- ``teq_spine_reg.sv:46``, partition 3's parameter set bit inverted. Parameter beats and tone beats pass
  the same register, so the partition only swaps the names of its two sets. No output can change.
- ``teq_param_store.sv:99``, the abort of a weight-product run never firing. The distributor reuses a set
  only after every tone of its last use has finished, so a parameter beat never meets a running product of
  its set. The probe saw none in 229 parameter beats. The abort is a guard that the top's rules never
  trigger.
- ``teq_scheduler.sv:466``, the demapper's running flag dropping one cycle after it is set. It ends one
  pass one cycle earlier in the ``mixed`` run (cycle 16,646 against 16,647) and changes no data, order,
  TLAST or DONE. The specification gives no cycle-exact gap between demapper jobs, so no check was added.

Rerun on the final RTL
----------------------

After the lane's carry-select accumulator, the radix-8 reciprocal stages, the LLR register slice and the
reset copies for the TREADY gates, the partition's check was run again (``signoff run
signoff/teq_partition.toml --only lock,design,bench,mutants -j 6``): it passed both bars in 323 s, with
five survivors that have no better test yet. They are open:

- ``teq_icg.sv:11``, the clock of one register-file clock gate inverted in lane 0;
- ``teq_lane.sv:362``, bit 1 of a lane's sum stuck at 1 ahead of the requantizing shift;
- ``teq_lane.sv:329``, the sign that picks the negative saturation value of the accumulator stuck, which
  only a negative overflow of the 32-bit accumulator shows (no bench case drives one);
- ``teq_lane_regfile.sv:161``, lane 3's beta write enable, the same kind as the bias write above;
- ``teq_partition.sv:49``, the load buffer's pending flag stuck at 1.

The fourth is of the kind explained above for the bias write. The others were not examined in this
session. The third and fifth probably need directed cases (a negative accumulator overflow, a load word
that waits behind a memory read) that the bench does not have yet.

Not run: gate-level simulation, coverage beyond one early reading (99.2% of lines and 98.4% of branches),
and any mutant draw other than the default seed.
