# cuscus-teq

cuscus-teq is the turbo MMSE equalizer of a massive-MIMO uplink baseband. It equalizes DFT-spread OFDM
allocations of 12 to 192 tones for eight layers with soft interference cancellation, using the decoder's
a priori LLRs, and returns max-log extrinsic LLRs. It is built for ASAP7 with the product's approved cell
list at 850 MHz, as a top level `cuscus_teq` with four hardened partitions `teq_partition` and 16 SRAM
macros. The design is **not signed off**: the table below gives where it stands.

![teq_partition after routing](doc/images/teq_partition_routed.png)

![cuscus_teq after placement](doc/images/cuscus_teq_placed.png)

![cuscus_teq after detailed routing](doc/images/cuscus_teq_routed.png)

The partition above is routed on M2 to M6 (fifteenth pass). The top's first picture is its placement with
the current RTL (fifteenth pass), with the partitions in the corners, the four banks in the spine, every
port at the spine's north and south ends, and the channels between the partitions left to routing. The
third picture is the routed top after its ECO (fifteenth pass), with the reserved M7 tracks hidden.

## Targets and results

Setup is at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV and the specification's uncertainty.
Each figure names the run record in `runs/` that gave it, or the command. "Sign-off" is the whole
`signoff run` on the level in that record.

| Target | Specification | Measured | Run | Standing |
| --- | --- | --- | --- | --- |
| Core clock, `teq_partition` | 850 MHz, 35 ps setup uncertainty | routed, OpenRCX: setup WNS +11.2 ps, TNS 0; sign-off: setup passes in both modes at every corner (+11.2 ps at SS) | 2026-12-24-fifteenth-pass | met |
| Hold, `teq_partition` | no violation at SS or FF | sign-off: hold passes at every corner in both modes, worst +4.2 ps at SS, +5.6 ps at FF, +6.4 ps at TT; routed -2.0 ps at SS on shift paths into the lane register files, cleared by the ECO's 8 register swaps | 2026-12-24-fifteenth-pass | met |
| Core clock, `cuscus_teq` | 850 MHz | sign-off: setup passes in both modes at every corner (+1.4 ps at SS, `u_collect`); routed (OpenRCX, top alone on the partition's views) -61.1 ps, +1.4 ps after the ECO's 806 Vt swaps (flow); flat timing misses setup at SS in mode func by up to 35.1 ps on three scan inputs into `u_partition0` (below) | 2026-12-24-sixteenth-pass | met at the top alone (sign-off); flat timing's three scan-input misses open, listed |
| Hold, `cuscus_teq` | no violation at SS or FF | sign-off: hold passes at every corner in both modes, worst +6.4 ps at SS (`scan_in[138]`), +8.9 ps at TT, +6.0 ps at FF | 2026-12-24-sixteenth-pass | met |
| Clock trees | SRAM clocks about 25 ps early (R8), top balanced to the partition (R9), clock slew at most 60 ps at TT | partition: SRAMs 36.8, 29.2 and 33.6 ps ahead of the registers' mean at SS; clock slew at TT 61.8 ps on 8 of 15,472 pins of one leaf (sign-off); port skew 28.2 ps against 58.8. Routed top, on sign-off's extraction at SS (probe): banks 18.3, -5.4, 13.1 and -34.6 ps ahead of the registers' mean of 559.5 ps; partitions' pins at 273.1 to 302.9 ps against a target of 281.1 ps (the mean less the partition's 278.4 ps); sign-off: clock slew at TT 56.7 ps, 0 of 21,165 pins over; port skew 46.6 ps against 58.8 | 2026-12-24-fifteenth-pass (partition), 2026-12-24-sixteenth-pass (top) | R8 open, listed; R9 missed by up to 21.8 ps, listed; partition clock slew open, listed; top clock slew met |
| Flat timing across the hierarchy | no violation at SS or FF | routed levels, current RTL: hold met at SS and FF in both modes (worst +1.4 ps at SS); setup met at FF and in mode shift; at SS in mode func missed by up to 35.1 ps on three endpoints, `scan_in[30]`, `scan_in[26]` and `scan_in[28]` into scan inputs of `u_partition0`, which pass an input buffer and nine hold buffers inside the partition and which the top alone reads as met through the partition's view; the thirteenth pass's misses from `u_spine3.load_valid` are met since the views carry the OCV margins | `tools/flat_timing.sh`, 2026-12-24-sixteenth-pass | open, listed |
| Throughput | 32 cycles a tone (back-to-back 192 tones) | 32.00 | bench run `workload` | met |
| Throughput of mixed and small sizes | 32 cycles a tone (R2, R7, R18) | 192/48 32.00, second passes A1 B1 A2 B2 32.00, 192/12 32.63, 12/72/108 35.54 | bench runs `mixed`, `twopass`, `small` | 192/12 and small missed, listed |
| Partition size | 29,000 cells estimated, 58,000 planned | 93,787 at synthesis, 110,198 routed | 2026-12-24-fifteenth-pass | missed, listed |
| Top size | 18,000 cells estimated, 36,000 planned | 121,049 at synthesis, 145,422 routed; 1.2064e+05 as sign-off counts them | 2026-12-24-fifteenth-pass, 2026-12-24-sixteenth-pass (sign-off) | missed, listed |
| Partition shape and utilization | 3:2, 54% routed | core 234.0 x 156.1 um, 53.7% routed | sign-off, 2026-12-24-fifteenth-pass | met |
| Top shape | 2:1, channels at most 12 um | core 665.6 x 332.6 um, both channels 11.832 um high (measured by `check_floorplan.tcl`), no rows and no cells in them | placed top, 2026-12-24-fifteenth-pass | met |
| Pin edges | tone input on the west edge, decoder ports on the east, AHB-Lite and clocks on the north | every port at the spine's north end (AHB-Lite, clocks, resets, `s_gram_`, `s_tone_`) or south end (`s_llr_`, `m_llr_`, scan), for routing (R20); the port budgets are timed at these pins, and the routes from the middle of the west and east edges to them (409 to 598 um) fit the external shares by estimate | `floorplan.tcl`, 2026-12-23-fourteenth-pass | missed, listed |
| M7 reservation | every third track free over the whole outline | routed top: 3,489 of 10,467 M7 tracks blocked, no M7 supply wire or via on them, routed with the blockages in place | `check_floorplan.tcl`, 2026-12-24-sixteenth-pass | met |
| Approved cell list | zero off-list cells, SLVT at most 25% | routed partition: 0 off-list, RVT 8.3%, LVT 91.6%, SLVT 0.1%; routed top after its ECO: 0 off-list, RVT 16.9%, LVT 82.7%, SLVT 0.5% | `cell_report.py`, 2026-12-24-sixteenth-pass | met |
| Scan | chains of at most 500 flops, one clock a chain | routed partition: 32 chains, longest 484, all 32 shift in simulation; routed top with the routed partition's netlist in its four instances: 42 `clk` chains of at most 496 and 2 `hclk` chains, all 172 chains shift in simulation | `scan_shift.py`, `check_floorplan.tcl`, 2026-12-24-sixteenth-pass | met; six TREADY flops are on no chain (listed) |
| Reset | no control output unknown after reset | routed partition: 0 unknown (1 control output, 10 valid flops); routed top with the routed partition's netlist: 0 unknown (8 control outputs, 101 valid flops) | `reset_sim.py`, 2026-12-24-sixteenth-pass | met |
| Coverage | 90% of lines and branches | partition sign-off: 98.9% of lines, 98.1% of branches by the bench; mutants 93.3% killed (28 of 30), 90.0% of control mutants; two survivors shown to change no output (listed). Top sign-off: 99.3% of lines, 98.7% of branches; mutants 100% (30 of 30, 2 proved equivalent), control mutants 80% (16 of 20, 1 proved equivalent), survivors 104, 105 and 108 listed, 94 set aside by the check's rule | 2026-12-24-fifteenth-pass (partition), 2026-12-24-sixteenth-pass (top) | met |
| Static IR drop | 0.5% partition, 1.5% top | partition, fed at its M6 pins: 0.37% on VDD, 0.34% on VSS (sign-off). Top, fed at its bumps: sign-off 2.14% on VDD and 2.40% on VSS, at the one M1 node of each partition on which its analysis sets the partition's whole power; `ir_spread.sh`, standing in, with each partition's power spread along its M6 strap pins: 0.97% and 0.95% (worst on the partitions' pins 0.77% and 0.41%) | 2026-12-24-fifteenth-pass (partition), 2026-12-24-sixteenth-pass (top) | met at the partition; at the top met by the own check, sign-off's IR open as a `tool:` row |
| DRC, LVS, electrical | clean | partition (sign-off): 0 router violations, LVS and the DRC deck pass, 0 pins over the slew limit (worst 0.292 ns at SS against 0.32), capacitance met. Top (sign-off): 0 router violations, routing, LVS and the DRC deck pass, 0 pins over the slew limit (worst 0.319 ns at SS against 0.32), capacitance met | 2026-12-24-fifteenth-pass (partition), 2026-12-24-sixteenth-pass (top) | met |

## Status

The RTL of both levels is complete at full size and passes its self-checking bench bit-exactly against the
reference model (twelve runs in about 10 s). The partition's pivots are Q(20,16) with each parameter set
scaled by 4^g (R13, R16), which brings a layer at the v_min floor within 0.46 of the noise rms of the
floating-point filter; sign agreement with every layer floored at 24 dB is 98.4% against 99% (listed). The
top has 172 scan bits, so that its 42 core chains hold at most 496 flops.

**RTL freeze** is declared at commit `78128f9`. Changes after it each answer a report, a review or a failing
test, and each kept the bench's figures; no proof of equivalence between the frozen and the current RTL was
finished. The last change is the reset mend of commit `fe42769`, each part with a test that fails on the
earlier RTL: the core reset reaches the fabric side through a reset synchronizer that asserts at once and
one `hclk` flop (`core_ready`), so that a `PUSH` is refused and `STATUS` [4], the level, `DONE` and `STATUS`
[13:8] read low from the first `hclk` edge after `rst_n` falls; the read half of the descriptor queue stays in
reset until the write half has been cleared, whatever the width of the reset; the fabric reset enters the
core half through a reset synchronizer that asserts at once; and in `teq_partition` a load word taken before
a core reset finishes its write in reset. The tests are `test_reset_streams` and `test_short_resets` in
`tests/fabric/tb_fabric.sv`, the bench run `rst_short`, which checks `STATUS` and `DONE` at the AHB-Lite port
across 28 resets and then a pass bit-exact, and the load cases of `tb/teq_partition_tb.sv`. Five mutants of
the new reset logic that change only where an asynchronous fall lands against a clock edge survive the
zero-delay benches, and the metastability of `core_ready` and `read_live` has not been analysed (both
listed in `runs/2026-12-23-fourteenth-pass.rst`).

Both levels were rebuilt from an empty build folder with the current RTL and flow in the fifteenth pass
(`runs/2026-12-24-fifteenth-pass.rst`). `teq_partition` is routed with 0 router violations, given a
metal-free ECO (the kit's R, L and SL flavours share footprints and pins, so the ECO swaps flavours for
slew, setup and hold), streamed to GDS with its timing views, one corner a session, and its whole `signoff
run` ends `SIGNOFF OPEN teq_partition`: 25 checks pass, among them setup (+11.2 ps at SS), hold (+4.2 ps at
SS), DRC, LVS, IR drop, electrical, equivalence, gate-level simulation, coverage and mutants, and two stay
open, each listed in `signoff/pending`: size and clock slew at TT (8 pins of one wire-bound leaf at
61.8 ps against 60). Its own checks pass: scan shift of all 32 chains, the four-state reset simulation,
the floorplan, utilization and scan targets, and the cell list.

`cuscus_teq` brings every port in at the spine's two ends, so that the channels, 11.832 um high, carry
routing alone (R20; the pin edges are listed as missed), and feeds the partitions' clocks through repeater
trunks and measured delay chains balanced to the routed partition's insertion delay (R9). With the current
RTL it is synthesized (121,049 cells), placed (setup +27.2 ps) and given its clock tree on the routed
partition's views; its global route converged with no overflow (24.9% of the routing resources used, M7
4.6%), and its detailed route ended with 0 violations (1 h 39 min on 11 threads, 47.6 GB at its peak).
Routed, the top alone read setup -61.1 ps; its ECO's 806 Vt swaps, among them two clock buffers of one
transform slot made faster for the hold of a scan input, give setup +1.4 ps and hold +6.5 ps at SS,
+8.9 ps at TT and +6.0 ps at FF (flow). Its views are written, one corner a session, and its whole `signoff
run` ends `SIGNOFF OPEN cuscus_teq` (sixteenth pass, `runs/2026-12-24-sixteenth-pass.rst`): 26 checks
pass, among them setup and hold at every corner in both modes, clock slew and port skew, electrical, DRC,
LVS, routing, power, equivalence, gate-level simulation, coverage and mutants, and three stay open, each
listed in `signoff/pending`: size, IR drop (a `tool:` row, below) and levels, which cannot pass while the
partition's own run is open. The project's checks of the routed top pass: scan shift of all 172 chains
and the four-state reset simulation with the routed partition's netlist in its four instances, the
floorplan, channel, M7 and scan targets, the cell list (SLVT 0.5%) and `make ir-spread` (0.97% on VDD,
0.95% on VSS). Flat timing across the hierarchy meets hold at SS and FF, and misses setup at SS in mode
func by up to 35.1 ps on three scan inputs into `u_partition0` (listed under `top_tree_balance`).

Both levels' ECOs are Vt swaps only, with no new wire. The ECO's branch that adds hold buffers and
clock-driver clones and routes them again stays in `flow/lib/eco.tcl`, switched off at both levels by
`eco_route`, since neither layout needs it; set to 1 for a level, it runs at the current commit. Its last
runs (the top at commit `d23c173`, the partition in the fourteenth pass) reworked the whole die.

A rebuild of both levels takes longer than one working session: on this machine the partition took about
2 h from synthesis to its views (69 min of detailed routing) and about 65 min for its whole sign-off run, and the
top's clock tree, port stage and global route 1 h 41 min and its detailed route 1 h 39 min, before its
ECO (minutes), views (15 minutes) and a sign-off run of about 95 minutes.

Sign-off's IR analysis sets each hardened partition's whole power on one node on M1 at the partition's
centre, where the partition draws it through its M6 strap pins along their length, and its worst points are
those nodes. The project's `tools/ir_spread.sh` (`make ir-spread`) stands in for this check: on the same
solver, grid, feed points and power, it spreads each partition's power over its strap pins in pieces of at
most 10 um. The item stays open in `signoff/pending` as a `tool:` row (`cuscus_teq:ir`).

Open, in the order of the work ahead: the items of `signoff/pending`, first the partition's clock slew
leaf (its fix changes the views that the top is built on, so the top is laid out again after it), the
top's flat-timing misses on the scan inputs into `u_partition0`, the clock balance of the banks (R8) and of
the partitions (R9), and the sizes.

## Test command

```
make test
```

`make test` runs what CI runs (`.ci/run` installs pytest and calls it): the model's tests, the check of the
committed bench vectors, the unit benches, the top-level bench, `signoff run --only
lock,design,bench,mutants` at both levels, the partition's flow through placement with its fault cases and
the floorplan and scan target check, the fault cases of the scan shift and reset simulations on the placed
partition, the cases of `tools/signoff_current.py`, and `signoff run --early` on the placed partition and on the top's synthesized netlist. It ends
with a line `N passed, N failed`.

`make signoff` builds both levels to GDS and their views, runs `signoff run` whole on the partition and then
on the top (each kept from its last whole run while its report, the tool's version, its configuration and
every input that its report lists are unchanged, `tools/signoff_current.py`), and runs the project's own checks: the scan shift and four-state reset simulations
(`tools/scan_shift.py`, `tools/reset_sim.py`), flat timing across the hierarchy (`tools/flat_timing.sh`),
the floorplan, utilization, M7 and scan targets (`tools/check_floorplan.tcl`), the cell-list report with
its Vt mix (`tools/cell_report.py`), and, after the top's sign-off run, the top's static drop with each
partition's power spread along its straps (`tools/ir_spread.sh`, which stands in for sign-off's IR check,
whose model draws a partition's power through one node; see `cuscus_teq:ir` in `signoff/pending`). Each own
check fails when it cannot run, and each has a fault case that it is seen to fail on (`tests/cases/`);
those of `ir_spread.sh` need the routed top and its sign-off results, so they run in `make signoff` and
not in CI. With `-j2`, the own checks of the routed levels run beside the top's sign-off run.

`make -k -j2 signoff THREADS=8` has run to its end, exit status 0, from a clean checkout in the ninth pass
(commit `f9f937a`, with `build/` pointing at the build kept from the earlier stages, so that each stage was
reused where its content key matched). No run has yet built both levels from an empty build in one command;
the stages' own runs from an empty build are recorded in `runs/`, the latest in the fifteenth pass.

## Tools

The project needs these installed tools, and builds with them from its own checkout:

- `signoff` 1.6d, the project's sign-off. Only its verdict SIGNOFF PASS signs a level off.
- OpenROAD and OpenSTA, Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout.
- The ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, read where it lies.
- Python 3 with numpy and pytest.
- ImageMagick's `convert`, for `make images` only.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog: `partition/`, `top/`, `common/` (clock gate and synchronizer wrappers), `macros/` (plain-overwrite SRAM models for simulation) |
| `tb/` | the self-checking top-level bench and its runner, and the partition's reset bench |
| `model/` | the bit-accurate model and the floating-point per-layer filter, with their tests |
| `tests/` | unit benches, generated bench vectors (`tests/cases/`) and the fault cases of the flow and the own checks |
| `constraints/` | SDC for each level and mode |
| `flow/` | the Tcl flow library (`flow/lib/`) and the setup and floorplan of each level, driven by the `Makefile` |
| `mk/` | make targets of the own checks of the routed levels |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | generators and the project's own checks |
