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

Partition survivors on the current RTL
--------------------------------------

The partition's check on the current RTL passed at 90.0% with three survivors of the default draw
(mutants 9, 13 and 29). One of them now has a test, and the other two change no output.

Mutant 13 holds bit 1 of lane 2's ``sum_im_q`` high ahead of the shift by ``shift_base - n - 1``. That bit
reaches a result only when the shift is one or none, which happens only for a filtered symbol with n' at 6
or 7, so a bias denominator below 32. The partition bench's denominators were 1,333 to 2,047 (n' = 0), and
the top bench's twelve runs gave the same outputs on a hand-made copy of the mutant as on the RTL.
``tests/partition/make_cases.py --reset-case`` now draws both allocations at 0 dB SNR with layers 1, 3, 5
and 7 at v = 4, which puts those layers' denominators at 12 to 21. It stops unless every tone has a real
and an imaginary filtered symbol that the lane shifts by one bit or none on an even e rm', and the vectors
in ``tests/cases/partition_reset`` were written again. On the mutant copy the ``reset`` run reads the
imaginary parts of x~ one LSB high in the tones that lane 2 takes, for example x~7 and x~5 of tone 1 (0889
against 0888 and 0db7 against 0db6):

::

  ERROR: tone 1 at cycle 741: data ...1fb50889000005b4f82e0db7..., expected ...1fb50888000005b4f82e0db6...
  BENCH FAIL with 6 errors

Mutant 9 clocks lane 0's result-bank gate (beta, rm, n, rho, rm' and n') from the inverted clock. The gate's
latch then opens while the clock is high, and the bank is written at the falling edge inside the write
cycle instead of the rising edge that ends it. Address, enable and data all come from flops on ``clk``, so
the same word is stored half a cycle early. Only a read of that entry taken at the end of its write cycle
could see the difference. The ROM and the reciprocal unit's fixed latency fix every write and read cycle of
a tone, and the program's scheduler puts each read of these values at least one cycle after its write. A
probe saw no result-bank read in its write cycle in any lane, in the partition bench or in the twelve top
runs (shortest gap one cycle), and the mutant copy's ``eq_valid``, ``eq_slot`` and ``eq_data`` matched the
RTL's in every cycle of both benches.

Mutant 29 holds lane 0's choice of saturation value for ``total_re`` at the negative end, so only a
positive overflow of the 32-bit accumulator shows it. Every operand is 12 bits, so a term is below 2^23
before its shift of up to three, and every chain restarts from its preload. Over the ops of
``tools/partition_program.py``, whose ROM matches ``teq_program.sv``, the largest possible sum is beta0's
(a preload of at most 2^19 and seven terms shifted by three), which is 470,286,336 against 2^31. The probe saw
at most 30,019,592 in any lane over both benches, and the mutant copy's outputs matched in every cycle.

.. list-table::
   :header-rows: 1

   * - Vectors
     - All mutants caught
     - Control mutants caught
     - Survivors
   * - Before
     - 27 of 30 (90.0%)
     - 19 of 20
     - 9, 13, 29 and control 106
   * - After
     - 28 of 30 (93.3%)
     - 19 of 20
     - 9, 29 and control 106

Both rows come from ``signoff run signoff/teq_partition.toml ... -j 4``: the first with ``--only
design,bench,mutants`` on a copy of the project with the committed vectors, the second with ``--only
lock,design,bench,mutants`` on the working tree. The tool still lists 9 and 29. Its proof of 29 ran out of
time, and its proof of 9, on a model without the register file's state, found a difference there. Mutant
13 is caught only by the partition bench, which is an extra bench, so the figure that binds at a release
stays at 90.0%. A top-bench case would need ``tools/gen_cases.py``, which was not changed. Control mutant
106 (lane 3's beta write enable) survived in both runs, with and without the new vectors, after it had been
set aside in the run before, because its proof did not finish within the tool's time limit. The top's
``--only lock,design,bench`` run still passes.
