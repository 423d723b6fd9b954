# cuscus-teq

cuscus-teq is the turbo MMSE equalizer of a massive-MIMO uplink baseband. It equalizes DFT-spread OFDM
allocations of 12 to 192 tones for eight layers with soft interference cancellation, using the decoder's
a priori LLRs, and returns max-log extrinsic LLRs. It is built for ASAP7 with the product's approved cell
list at 850 MHz, as a top level `cuscus_teq` with four hardened partitions `teq_partition` and 16 SRAM
macros. The design is **not signed off**: the table below gives where it stands.

![teq_partition after routing](doc/images/teq_partition_routed.png)

![cuscus_teq after placement](doc/images/cuscus_teq_placed.png)

The partition above is routed (M2 to M6, before its timing ECO). The top's picture is from its placement.

## Targets and results

Setup is at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV and the specification's uncertainty.
Each figure names the run record in `runs/` that gave it, or the command.

| Target | Specification | Measured | Run | Standing |
| --- | --- | --- | --- | --- |
| Core clock, `teq_partition` | 850 MHz, 35 ps setup uncertainty | routed, OpenRCX: setup WNS +14.4 ps, TNS 0; sign-off: setup passes in both modes at every corner | 2026-12-20-first-full-pass | met |
| Hold, `teq_partition` | no violation at SS or FF | sign-off: 1 endpoint at SS (-1.06 ps) and 5 at FF (-2.08 ps), scan inputs to SI pins; the ECO that repairs them stopped with DRT-1231 | 2026-12-20-first-full-pass | open |
| Core clock, `cuscus_teq` | 850 MHz | placed on the partition's post-tree views: +0.4 ps, TNS 0; after its clock tree and repair -1.1 ps | 2026-12-20-first-full-pass | open: the top is not routed |
| Hold, `cuscus_teq` | no violation at SS or FF | after the second clock tree and 13,950 hold buffers: -69.7 ps at SS, -70.7 ps at FF (TNS -17.6 and -32.8 ns) | 2026-12-20-first-full-pass | open |
| Clock trees | SRAM clocks about 25 ps early (R8), top balanced to the partition (R9) | partition: one Gram SRAM 25.9 ps ahead, the other and the tone staging 115 and 104 ps behind; top: banks within 13 ps of its registers' mean, partitions fed from the clock's source | 2026-12-20-first-full-pass | open |
| Throughput | 32 cycles a tone (back-to-back 192 tones) | 32.00 | bench run `workload` | met |
| Throughput of mixed and small sizes | 32 cycles a tone (R2, R7, R18) | 192/48 32.00, second passes A1 B1 A2 B2 32.00, 192/12 32.63, 12/72/108 35.54 | bench runs `mixed`, `twopass`, `small` | 192/12 and small missed, listed |
| Partition size | 29,000 cells estimated, 58,000 planned | 90,278 at synthesis, 105,509 routed | 2026-12-19-first-synthesis, 2026-12-20-first-full-pass | missed, listed |
| Top size | 18,000 cells estimated, 36,000 planned | 120,600 at synthesis, 137,108 placed | 2026-12-20-first-full-pass | missed, listed |
| Partition shape and utilization | 3:2, 54% routed | core 238.5 x 159.3 um, 49.7% routed | `check_floorplan.tcl` on the routed partition | shape met, utilization 4.3 points low |
| Top shape | 2:1, channels at most 12 um | core 674.5 x 337.5 um, channels 10 um | 2026-12-20-placement | met |
| M7 reservation | every third track free over the whole outline | set in the top's grid and checked at placement; the top is not routed | 2026-12-20-placement | met at placement |
| Approved cell list | zero off-list cells, SLVT at most 25% | routed partition: 0 off-list, SLVT 0.1%; placed top: 1 SLVT cell | `cell_report.py`, flow reports | met |
| Scan | chains of at most 500 flops, one clock a chain | partition 32 chains, longest 471, all 32 shift in simulation of the routed netlist; top 170 chains in simulation of the placed netlist | `scan_shift.py` | met; six TREADY flops are on no chain (listed) |
| Reset | no control output unknown after reset | routed partition: 0 unknown; placed top (before the tags): 0 unknown | `reset_sim.py` | met at the partition |
| Coverage | 90% of lines and branches | 99.39% of lines, 98.72% of branches | `signoff --only coverage` | met |
| Static IR drop | 0.5% partition, 1.5% top | partition: could not run, since cells added after the grid had their supply pins on no net (fixed in the flow, not rerun); top: not run | 2026-12-20-first-full-pass | open |
| DRC, LVS, electrical | clean | partition: LVS passes and the router leaves no violation; the kit's DRC deck had not finished when the run was stopped; the scan enable's buffers see 4.98 ns of slew (13,590 pins over) | 2026-12-20-first-full-pass | open |

## Status

The RTL of both levels is complete at full size and passes its self-checking bench bit-exactly against the
reference model (twelve runs in about 10 s). Since the last record the input streams carry an allocation
tag (R14), every input TREADY comes straight from a flop at its port, and the soft mapper and demapper run
at 4 cycles a symbol (R18). The mutants check passes at both levels; the surviving mutants and the
arguments for each are in the commit history and in `runs/2026-12-20-first-full-pass.rst`.

`teq_partition` has been taken to GDS: clock tree, global and detailed routing with no violation, OpenRCX
extraction, its abstract, and `signoff run` on the whole configuration, on the routed database before its
ECO. Of that run, lock, design, bench, coverage, equiv, crossings, placement, macros, parasitics, corners,
power, LVS, clocks, sdc, constrained and exceptions passed; grid, structure, electrical and slack failed
and ir could not run, each listed in `signoff/pending` with its figure; routing, drc, rtl, gatesim and
mutants had not finished when the session's runs were stopped. `cuscus_teq` is placed and has its clock tree; it is not routed. No RTL freeze is declared: the fix of
R13 and R16 (the precision of a layer at the v_min floor) is ready on the branch `r13-pivot-width` and
changes the partition's RTL, so the partition will be laid out again with it.

Open, in the order of the work ahead: the top's hold after its clock tree and its routing; the partition's
ECO (rerouting stopped on a pin that lost its access point; the retry is written but not yet run); the SRAM
clock lead (R8); the partition's utilization (49.7% against 54%, so the floorplan's growth allowance comes
down from 1.24 to about 1.14); R13 and R16 in the layout; the size at both levels; the throughput of
192/12 and small sizes; and the items of `signoff/pending`.

## Test command

```
make test
```

`make test` runs what CI runs (`.ci/run` installs pytest and calls it): the model's tests, the check of the
committed bench vectors, the unit benches, the top-level bench, `signoff run --only
lock,design,bench,mutants` at both levels, the partition's flow through placement with its fault cases and
the floorplan and scan target check, the fault cases of the scan shift and reset simulations on the placed
partition, and `signoff run --early` on the placed partition and on the top's synthesized netlist. It ends
with a line `N passed, N failed`.

`make signoff` builds both levels to GDS and their views, runs `signoff run` whole on the partition and then
on the top, and runs the project's own checks: the scan shift and four-state reset simulations
(`tools/scan_shift.py`, `tools/reset_sim.py`), flat timing across the hierarchy (`tools/flat_timing.sh`),
the floorplan, utilization, M7 and scan targets (`tools/check_floorplan.tcl`) and the cell-list report with
its Vt mix (`tools/cell_report.py`). Each own check fails when it cannot run, and each has a fault case that
it is seen to fail on (`tests/cases/`). This session ran the partition's part of it; the top is not routed
yet, so the top's sign-off run and the flat timing have not run.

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
