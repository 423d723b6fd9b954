# cuscus-teq

cuscus-teq is the turbo MMSE equalizer of a massive-MIMO uplink baseband. It equalizes DFT-spread OFDM
allocations of 12 to 192 tones for eight layers with soft interference cancellation, using the decoder's
a priori LLRs, and returns max-log extrinsic LLRs. It is built for ASAP7 with the product's approved cell
list at 850 MHz, as a top level `cuscus_teq` with four hardened partitions `teq_partition` and 16 SRAM
macros. The design is **not signed off**: the table below gives where it stands.

![teq_partition after routing](doc/images/teq_partition_routed.png)

![cuscus_teq after placement](doc/images/cuscus_teq_placed.png)

![cuscus_teq after detailed routing](doc/images/cuscus_teq_routed.png)

The partition above is routed on M2 to M6. The top's picture is from its placement, with the partitions in
the corners, the four banks in the spine, every port at the spine's north and south ends, and the channels
between the partitions left to routing. The third picture is the routed top after its ECO
(`runs/2026-12-21-sixth-pass.rst`), with the reserved M7 tracks hidden.

## Targets and results

Setup is at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV and the specification's uncertainty.
Each figure names the run record in `runs/` that gave it, or the command. "Sign-off" is the whole
`signoff run` on the level in that record.

| Target | Specification | Measured | Run | Standing |
| --- | --- | --- | --- | --- |
| Core clock, `teq_partition` | 850 MHz, 35 ps setup uncertainty | routed, OpenRCX: setup WNS +10.8 ps, TNS 0; sign-off: setup passes in both modes at every corner | 2026-12-21-fourth-pass | met |
| Hold, `teq_partition` | no violation at SS or FF | sign-off: 1 endpoint at FF at -1.6 ps (`load_data[2]`), SS +4.7 ps, TT +5.2 ps, after the ECO's Vt swaps; a hold buffer needs new wires, which the ECO's detailed route could not route (DRT-1231) | 2026-12-21-fourth-pass | open, listed |
| Core clock, `cuscus_teq` | 850 MHz | routed -45.4 ps (the banks' write data); after the ECO's 165 Vt swaps +11.5 ps (flow); sign-off: setup passes at every corner in both modes | 2026-12-21-sixth-pass | met at the top alone; flat timing misses (below) |
| Hold, `cuscus_teq` | no violation at SS or FF | sign-off (`--only slack` rerun): hold passes at every corner in both modes, worst +1.7 ps at FF (flow: +13.2 ps SS, +4.3 ps FF) | 2026-12-21-sixth-pass | met |
| Clock trees | SRAM clocks about 25 ps early (R8), top balanced to the partition (R9) | partition SRAMs 14.4, 46.4 and 29.1 ps ahead (third pass); top banks 26.9, 6.5, 9.7 and 10.1 ps ahead; partitions' pins at 295.7 to 321.4 ps against 307.3 ps at SS; clock slew at TT missed at the top (below), port skew met | 2026-12-20-third-pass (partition), 2026-12-21-sixth-pass (top) | R8 open, listed; R9 met at SS |
| Flat timing across the hierarchy | no violation at SS or FF | routed top with four routed partitions, both modes: SS func setup -57.0 ps (48 endpoints in `u_partition0` and `u_partition3`, from the spine's valid flops at a slow input slew that the partition's view does not model); FF hold -0.3 ps (2 endpoints from `u_partition1` into the spine); the reset paths of the fifth pass now meet; shift setup met. A probe of that top read 1,888 of the 2,132 partition input pins over 60 ps, up to 721 ps, which the partition's views did not limit; they now limit `mean_valid` and `scan_en` to 60 ps, on no routed top yet | `tools/flat_timing.sh`, 2026-12-21-sixth-pass; 2026-12-21-seventh-pass | open, listed |
| Throughput | 32 cycles a tone (back-to-back 192 tones) | 32.00 | bench run `workload` | met |
| Throughput of mixed and small sizes | 32 cycles a tone (R2, R7, R18) | 192/48 32.00, second passes A1 B1 A2 B2 32.00, 192/12 32.63, 12/72/108 35.54 | bench runs `mixed`, `twopass`, `small` | 192/12 and small missed, listed |
| Partition size | 29,000 cells estimated, 58,000 planned | 93,707 at synthesis, 109,484 routed | 2026-12-20-third-pass | missed, listed |
| Top size | 18,000 cells estimated, 36,000 planned | 120,801 at synthesis, 144,561 routed | 2026-12-21-sixth-pass | missed, listed |
| Partition shape and utilization | 3:2, 54% routed | core 234.0 x 156.1 um, 53.6% routed | `check_floorplan.tcl` on the third pass's routed partition | met |
| Top shape | 2:1, channels at most 12 um | core 665.6 x 332.9 um, channels 12.1 um, no rows and no cells in them | 2026-12-20-third-pass | met |
| M7 reservation | every third track free over the whole outline | 3,489 of 10,467 M7 tracks blocked, no M7 supply wire or via on them; the top routed with the blockages in place | `check_floorplan.tcl` on the sixth pass's routed top | met |
| Approved cell list | zero off-list cells, SLVT at most 25% | routed partition: 0 off-list, SLVT 0.1%; routed top: 0 off-list, SLVT 0.1% | `cell_report.py` on the fourth pass's routed partition and the sixth pass's routed top | met |
| Scan | chains of at most 500 flops, one clock a chain | partition 32 chains, longest 484; top 42 `clk` chains of at most 496 and 2 `hclk` chains; all 172 chains of the routed top with its four partitions shift in simulation | `scan_shift.py`, `check_floorplan.tcl`, 2026-12-21-sixth-pass | met; six TREADY flops are on no chain (listed) |
| Reset | no control output unknown after reset | routed partition: 0 unknown; routed top: 0 unknown (8 control outputs, 101 valid flops) | `reset_sim.py`, 2026-12-21-fourth-pass (partition), 2026-12-21-sixth-pass (top) | met |
| Coverage | 90% of lines and branches | sign-off: 98.9% of lines, 98.2% of branches by the bench; mutants 93.3% killed with the partition bench, 90.0% by the top's bench alone, two survivors shown to change no output (listed) | 2026-12-20-third-pass | met |
| Static IR drop | 0.5% partition, 1.5% top | partition, fed at its M6 pins: 0.29% on VDD, 0.36% on VSS; top, fed at its bumps with the partitions' 46.9 mW each: sign-off 3.27% on VDD, 2.86% on VSS, with each partition's power at the middle of its straps; the project's `ir_spread.sh`, with that power spread along the straps, 2.21% on VDD (along the die's south edge) and 1.18% on VSS. The seventh pass's grid, solved by `ir_spread.sh` on the sixth pass's cells: 0.91% on VDD, 1.04% on VSS, on no routed top yet | 2026-12-20-third-pass (partition), 2026-12-21-sixth-pass (top), 2026-12-21-seventh-pass (new grid) | met at the partition; open at the top, listed |
| DRC, LVS, electrical | clean | partition: 0 router violations, LVS and the DRC deck pass; 18 pins over the slew limit at SS (worst 0.351 ns against 0.32) and 22 at FF, and 8 clock pins at 61.2 ps against 60 ps at TT (fourth pass). Top: 0 router violations, LVS, routing and the DRC deck pass (no marker in the judged rules); 2 pins over the slew limit at SS (0.325 ns) and 1 at TT; 75 clock pins at up to 181.7 ps at TT | 2026-12-21-fourth-pass (partition), 2026-12-21-sixth-pass (top) | open, listed |

## Status

The RTL of both levels is complete at full size and passes its self-checking bench bit-exactly against the
reference model (twelve runs in about 10 s). The partition's pivots are now Q(20,16) with each parameter
set scaled by 4^g (R13, R16), which brings a layer at the v_min floor within 0.46 of the noise rms of the
floating-point filter; sign agreement with every layer floored at 24 dB stays at 98.4% against 99% (listed).
The top has 172 scan bits, so that its 42 core chains hold at most 496 flops.

**RTL freeze** is declared at commit `78128f9`. The partition's RTL is unchanged since the first freeze at
`e18d2a5`. The top's changed after it for reports of the routed levels: the reset simulation (`m_llr_tuser`
had no reset), the sign-off's RTL comparison (registers that synthesis widened, recoded or dropped as
constant under the RTL's names), and flat timing (the partitions' reset now leaves each spine register
from a flop of its own, R21). The bench passes with the same figures after each change; no proof of
equivalence between the old and the new RTL was finished. Later RTL changes need a reason from a report, a review or a failing test.

`teq_partition` has been taken to GDS with this RTL a third time (`runs/2026-12-20-third-pass.rst`), and its
routed level was then given a metal-free ECO (`runs/2026-12-21-fourth-pass.rst`): the kit's R, L and SL
flavours share footprints and pins, so the ECO swaps flavours for slew, setup and hold before it would add
any cell, and keeps that level, since its detailed route stopped on DRT-1231 in every attempt. Its whole
`signoff run`, repeated on the same layout in the fifth pass and again in the seventh, after the top's last
RTL change (`runs/2026-12-21-seventh-pass.rst`), ends `SIGNOFF OPEN teq_partition`: 23 checks
pass, among them DRC, LVS, IR drop, equivalence, gate-level simulation, coverage and mutants, and four stay
open, each listed in `signoff/pending` with its figure: size, hold (1 endpoint at FF, -1.6 ps), clock slew
at TT (8 pins at 61.2 ps against 60) and data slew (18 pins at SS, worst 0.351 ns against 0.32).

`cuscus_teq` brings every port in at the spine's two ends, so that the channels carry routing alone (R20),
and feeds the partitions' clocks through repeater trunks and measured delay chains balanced to the routed
partition's insertion delay (R9). In the sixth pass (`runs/2026-12-21-sixth-pass.rst`) it was synthesized
again with the partitions' reset registered in the spine (R21), given an M8 mesh at half the bump pitch
and a clock stage that splits wide leaves, and taken to GDS: routed setup -45.4 ps, +11.5 ps after 165 Vt
swaps, hold +13.2 ps at SS and +4.3 ps at FF, 0 router violations. Its whole `signoff run` passes setup
and hold at every corner in both modes, port skew, structure, equivalence, the RTL comparison, crossings,
LVS, routing, gate-level simulation, coverage, mutants, power and the SDC checks. It misses slew on 2 pins
(0.325 ns against 0.32), clock slew at TT (75 pins at up to 181.7 ps: one register on a trunk of the collector's gated
tree, the other 74 on wide or far-driven leaves, as traced in the seventh pass), IR drop (3.27% and 2.86% against 1.5%), size, and the levels check
while the partition is open. It ends `SIGNOFF FAIL cuscus_teq` only on the pending row of hold and setup,
which now pass; with that row removed, `signoff run --only slack` on the same level passes (setup +11.5 ps,
hold +1.7 ps at FF), so the next whole run can end no better than `SIGNOFF OPEN`. The routed top's scan shift passes on all 172 chains and its
reset simulation leaves no control output unknown.

The seventh pass (`runs/2026-12-21-seventh-pass.rst`) changed the top's flow for three of those misses and
has taken the top to global routing with it, not further, so the routed top and every sign-off figure above
are still the sixth pass's, which the committed flow no longer reproduces. The power grid runs M8 in pairs
within 10.6 um of the die's south and north edges, with M7 straps 1.8 times as dense and M9 2.0 um wide;
the clock steps keep a split leaf's driver in place, move a far leaf driver onto its pins and split wide
trunks once; and the partition's views limit the transition at `mean_valid` and `scan_en`, the two inputs
that fan out inside it, to 60 ps. A 60 ps limit at every input was tried first: it cost 1,390 more buffers
at placement, and global routing read setup at -212.0 ps before repair and did not converge in its repair
rounds, against -50.6 ps with no limit. With the limit on the two inputs alone, the top's global route
meets setup (+0.4 ps) and hold (+10.8 ps at SS, +9.9 ps at FF) after one extra round, with no overflow;
detailed routing has not started.

Sign-off's IR analysis gives each supply pin of a hardened partition one node, so a partition's whole
46.9 mW enters the top's grid at the middle of its straps. The project's own `tools/ir_spread.sh` (`make
ir-spread`) stands beside it: it spreads each partition's power along its M6 straps and reads 2.21% on VDD
and 1.18% on VSS for the sixth pass. VDD missed in that model too, along the die's south edge, where the
partitions' edge rows hung 12 um of M7 below the lowest VDD M8 strap, so the item is open as a design miss
and not only as a limit of the tool. With the seventh pass's grid laid by a probe under the sixth pass's
cells, the own check reads 0.91% and 1.04%; sign-off's check has not read that grid, since no top has been routed with it.

Open, in the order of the work ahead: the top with the seventh pass's flow through detailed routing and a
whole sign-off run (global routing's repair rounds and their incremental reroutes, which the first run of
that pass could not settle), flat timing with the limited partition views, an ECO whose detailed route
stays within its patch for the last slew misses at both levels, lane 3's result-bank leaf in the partition,
and the other items of `signoff/pending`. `make signoff` has not yet run whole from a clean checkout.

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
partition's power spread along its straps (`tools/ir_spread.sh`, standing beside sign-off's IR check, whose
model gives a partition's supply pin one node). Each own check fails when it cannot run, and each has a
fault case that it is seen to fail on (`tests/cases/`); those of `ir_spread.sh` need the routed top and its
sign-off results, so they run in `make signoff` and not in CI. With `-j2`, the own checks of the routed
levels run beside the top's sign-off run. `make signoff` itself has not yet run to its end in one command
from a clean checkout. Its parts have run on the build kept from earlier stages, each stage reused only
where its content key matched: both levels to GDS and views, the partition's whole sign-off run, the top's
whole sign-off run, and every own check on
both routed levels (`runs/2026-12-21-fourth-pass.rst`, and for the top `runs/2026-12-21-sixth-pass.rst`).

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
