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
(`runs/2026-12-22-eighth-pass.rst`), with the reserved M7 tracks hidden.

## Targets and results

Setup is at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV and the specification's uncertainty.
Each figure names the run record in `runs/` that gave it, or the command. "Sign-off" is the whole
`signoff run` on the level in that record.

| Target | Specification | Measured | Run | Standing |
| --- | --- | --- | --- | --- |
| Core clock, `teq_partition` | 850 MHz, 35 ps setup uncertainty | routed, OpenRCX: setup WNS +16.5 ps, TNS 0; sign-off: setup passes in both modes at every corner (+16.5 ps at SS) | 2026-12-23-fourteenth-pass | met |
| Hold, `teq_partition` | no violation at SS or FF | sign-off: hold passes at every corner in both modes, worst +5.6 ps at FF, +6.2 ps at SS, +6.5 ps at TT; routed -1.8 ps at SS on two shift paths, cleared by the ECO's 10 register swaps | 2026-12-23-fourteenth-pass | met |
| Core clock, `cuscus_teq` | 850 MHz | routed -20.0 ps; after the ECO's 179 Vt swaps +14.9 ps at the top alone (flow); flat timing: -28.2 ps at SS in mode func on 18 endpoints from `u_spine3.load_valid` into `u_partition3` (below) | 2026-12-23-thirteenth-pass | met at the top alone; missed in flat timing, listed |
| Hold, `cuscus_teq` | no violation at SS or FF | flow: +7.6 ps SS, +9.6 ps TT, +3.9 ps FF after the ECO's 179 Vt swaps, 110 of them registers swapped one flavour slower for hold; the whole sign-off run on this layout had not ended when this was written (ninth pass's layout: sign-off +6.0 ps at FF) | 2026-12-23-thirteenth-pass | met by the flow |
| Clock trees | SRAM clocks about 25 ps early (R8), top balanced to the partition (R9) | partition SRAMs 14.4, 46.4 and 29.1 ps ahead (third pass); top banks 34.2, 18.7, 14.7 and 10.5 ps ahead at SS; partitions' pins at 289.7 to 302.6 ps against 282.6 ps at SS and 176.9 to 196.5 ps against 162.3 ps at FF (probe); clock slew at TT met in the partition (worst 41.6 ps, eleventh pass) and at the top (sign-off's clocks check alone: 49.8 ps against 60, thirteenth pass), port skew met (top 45.8 ps at SS against 58.8) | 2026-12-20-third-pass and 2026-12-22-eleventh-pass (partition), 2026-12-22-eighth-pass and 2026-12-23-thirteenth-pass (top) | R8 open, listed; R9 open, listed (flat hold at FF) |
| Flat timing across the hierarchy | no violation at SS or FF | routed top with four routed partitions: hold met at SS and FF in both modes (worst +3.6 ps at FF, func); setup met at FF and in mode shift, missed at SS in mode func by 28.2 ps on 18 endpoints from `u_spine3.load_valid` into `u_partition3`'s `load_data_q`, which the top alone reads as met through the partition's view (not yet traced); the ninth pass's hold miss at FF is gone | `tools/flat_timing.sh` in `make routed-checks`, 2026-12-23-thirteenth-pass | open, listed |
| Throughput | 32 cycles a tone (back-to-back 192 tones) | 32.00 | bench run `workload` | met |
| Throughput of mixed and small sizes | 32 cycles a tone (R2, R7, R18) | 192/48 32.00, second passes A1 B1 A2 B2 32.00, 192/12 32.63, 12/72/108 35.54 | bench runs `mixed`, `twopass`, `small` | 192/12 and small missed, listed |
| Partition size | 29,000 cells estimated, 58,000 planned | 93,787 at synthesis, 110,191 routed | 2026-12-23-fourteenth-pass | missed, listed |
| Top size | 18,000 cells estimated, 36,000 planned | 120,809 at synthesis, 147,203 routed | 2026-12-23-twelfth-pass and thirteenth-pass | missed, listed |
| Partition shape and utilization | 3:2, 54% routed | core 234.0 x 156.1 um, 53.7% routed | sign-off, 2026-12-23-fourteenth-pass | met |
| Top shape | 2:1, channels at most 12 um | core 665.6 x 332.6 um, both channels 11.832 um high (measured by `check_floorplan.tcl`), no rows and no cells in them | 2026-12-23-fourteenth-pass | met |
| Pin edges | tone input on the west edge, decoder ports on the east, AHB-Lite and clocks on the north | every port at the spine's north end (AHB-Lite, clocks, resets, `s_gram_`, `s_tone_`) or south end (`s_llr_`, `m_llr_`, scan), for routing (R20); the port budgets are timed at these pins, and the routes from the middle of the west and east edges to them (409 to 598 um) fit the external shares by estimate | `floorplan.tcl`, 2026-12-23-fourteenth-pass | missed, listed |
| M7 reservation | every third track free over the whole outline | 3,489 of 10,467 M7 tracks blocked, no M7 supply wire or via on them; the top routed with the blockages in place | `check_floorplan.tcl` on the thirteenth pass's routed top | met |
| Approved cell list | zero off-list cells, SLVT at most 25% | routed partition: 0 off-list, SLVT 0.1% (eleventh pass); routed top: 0 off-list, RVT 18.0%, LVT 81.9%, SLVT 0.1% (thirteenth pass) | `cell_report.py`, 2026-12-22-eleventh-pass (partition), 2026-12-23-thirteenth-pass (top) | met |
| Scan | chains of at most 500 flops, one clock a chain | partition 32 chains, longest 484, all 32 shift in simulation (eleventh pass); top 42 `clk` chains of at most 496 and 2 `hclk` chains; all 172 chains of the routed top with its four partitions shift in simulation (thirteenth pass) | `scan_shift.py`, `check_floorplan.tcl`, 2026-12-22-eleventh-pass (partition), 2026-12-23-thirteenth-pass (top) | met; six TREADY flops are on no chain (listed) |
| Reset | no control output unknown after reset | routed partition: 0 unknown (eleventh pass); routed top: 0 unknown (8 control outputs, 101 valid flops; thirteenth pass) | `reset_sim.py`, 2026-12-22-eleventh-pass (partition), 2026-12-23-thirteenth-pass (top) | met |
| Coverage | 90% of lines and branches | sign-off: 98.9% of lines, 98.2% of branches by the bench; mutants 93.3% killed with the partition bench, 90.0% by the top's bench alone, two survivors shown to change no output (listed) | 2026-12-20-third-pass | met |
| Static IR drop | 0.5% partition, 1.5% top | partition, fed at its M6 pins: 0.29% on VDD, 0.35% on VSS (eleventh pass); top, fed at its bumps with the partitions' 46.9 mW each: sign-off 2.15% on VDD and 2.40% on VSS, both at a partition's one M1 node to which sign-off's analysis ties the partition's whole power (worst standard cell 1.08% and 0.93%); the project's `ir_spread.sh`, standing in, with each partition's power spread along its M6 strap pins: 1.09% on VDD, 0.93% on VSS; sign-off 1.6d read the same figures again in the ninth pass | 2026-12-22-eleventh-pass (partition), 2026-12-22-eighth-pass (top) | met at the partition; met at the top by the own check, sign-off's IR open as a `tool:` row |
| DRC, LVS, electrical | clean | partition (eleventh pass): 0 router violations, LVS and the DRC deck pass, 0 pins over the slew limit (worst 0.280 ns at SS against 0.32; 18 pins at up to 0.351 ns in the ninth pass), capacitance met. Top (thirteenth pass): 0 router violations; sign-off's electrical check alone: 2 pins over the slew limit at SS (0.344 ns against 0.32), none at TT or FF, capacitance met; LVS, routing and the DRC deck last judged on the ninth pass's layout | 2026-12-22-eleventh-pass (partition), 2026-12-23-thirteenth-pass (top) | met at the partition; open at the top, listed |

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

Both levels changed again for resets, each with a test that fails on the earlier RTL. In the descriptor
queue and the registers, the core reset now reaches the fabric side through a reset synchronizer that
asserts at once and one `hclk` flop (`core_ready`), so that a `PUSH` is refused and `STATUS` [4], the level,
`DONE` and `STATUS` [13:8] read low from the first `hclk` edge after `rst_n` falls; the read half stays in
reset until the write half has been cleared, whatever the width of the reset; and the fabric reset enters the
core half through a reset synchronizer that asserts at once. In `teq_partition`, a load word taken before a
core reset finishes its write in reset. The tests are `test_reset_streams` and `test_short_resets` in
`tests/fabric/tb_fabric.sv`, the bench run `rst_short` with a checker bound to the register block, and the
load cases of `tb/teq_partition_tb.sv`. Both levels are laid out again with this RTL in the fourteenth pass
(`runs/2026-12-23-fourteenth-pass.rst`); a row of the table above that names an earlier pass gives a figure
of the earlier RTL.

`teq_partition` has been taken to GDS with this RTL a third time (`runs/2026-12-20-third-pass.rst`), and its
routed level was then given a metal-free ECO (`runs/2026-12-21-fourth-pass.rst`): the kit's R, L and SL
flavours share footprints and pins, so the ECO swaps flavours for slew, setup and hold before it would add
any cell, and keeps that level, since its detailed route stopped on DRT-1231 in every attempt. Its whole
`signoff run`, repeated in the fifth and seventh passes, ran again in the ninth after the ECO had swapped
one clock leaf driver (`runs/2026-12-22-ninth-pass.rst`). It ends `SIGNOFF OPEN teq_partition`: 24 checks
pass, among them DRC, LVS, IR drop, clock slew, equivalence, gate-level simulation, coverage and mutants,
and three stay open, each listed in `signoff/pending` with its figure: size, hold (1 endpoint at FF,
-1.7 ps) and data slew (18 pins at SS, worst 0.351 ns against 0.32). The eleventh pass, below, rebuilt the partition with a changed flow and closed the
hold and data slew rows.

`cuscus_teq` brings every port in at the spine's two ends, so that the channels carry routing alone (R20),
and feeds the partitions' clocks through repeater trunks and measured delay chains balanced to the routed
partition's insertion delay (R9). The sixth pass (`runs/2026-12-21-sixth-pass.rst`) registered the
partitions' reset in the spine (R21), and the seventh (`runs/2026-12-21-seventh-pass.rst`) changed the
top's flow for three of its sign-off misses: a power grid with M8 in pairs within 10.6 um of the die's
south and north edges, M7 straps 1.8 times as dense and M9 2.0 um wide; clock steps that keep a split
leaf's driver in place, move a far leaf driver onto its pins and split wide trunks once; and a 60 ps
transition limit in the partition's views at `mean_valid` and `scan_en`, the two inputs that fan out inside
it (60 ps at every input cost 1,390 more buffers and a global route that did not converge).

In the eighth pass (`runs/2026-12-22-eighth-pass.rst`) the top was routed with that flow: detailed routing
ended with 0 violations, routed setup -60.6 ps, +7.3 ps after 273 Vt swaps, hold +6.7 ps at SS and -0.4 ps
at FF. `make signoff` then ran from a clean checkout, reusing every stage whose content key matched and
the partition's whole sign-off run, whose inputs had not changed. The top's whole `signoff run` then
ended `SIGNOFF FAIL cuscus_teq`: it passed setup at every corner in both modes, DRC, LVS, routing, the RTL
comparison, crossings, equivalence, gate-level simulation, coverage, mutants, power, port skew and the SDC
checks, and failed the slack check on one hold endpoint at FF (-0.4 ps, `desc[20]` into the scheduler,
through one RVT inverter), whose pending row had been removed when the sixth pass met hold (the ninth
pass cleared it). It missed slew on 4 pins (0.366 ns against 0.32 at SS), clock slew at TT on
16 pins (up to 91.9 ps against 60; 75 pins at up to 181.7 ps in the sixth pass, and SLVT drivers on their
five nets would not clear them), size, IR drop as sign-off models it (below), and the levels check while
the partition is open. Flat timing across the hierarchy met setup everywhere (the sixth pass's
-57.0 ps is gone) and missed hold at FF by 2.3 ps on 10 paths from `u_partition1`'s `eq_data` into the
spine. The routed top's scan shift passes on all 172 chains, its reset simulation leaves no control output
unknown, and its floorplan, M7, scan and cell-list targets pass.

Sign-off's IR analysis sets each hardened partition's whole 46.9 mW on one node on M1 at the partition's
centre, where the partition draws it through its M6 strap pins along their length. With the seventh
pass's grid, its worst points are those nodes, 2.15% on VDD and 2.40% on VSS against 1.5%, while its worst
standard cell reads 1.08% and 0.93%. The project's `tools/ir_spread.sh` (`make ir-spread`) stands in for
this check: on the same solver, grid, feed points and power, with each partition's power spread over its
strap pins in pieces of at most 10 um, it reads 1.09% on VDD and 0.93% on VSS, within the limit. The item
stays open in `signoff/pending` as a `tool:` row. The sixth pass's grid missed in the own model too (VDD
2.21%), so until this pass the item was a design miss.

The ninth pass (`runs/2026-12-22-ninth-pass.rst`) changed the ECO alone. It swaps the drivers of clock
nets with pins over the clock slew limit at TT, applies its hold margins in ps (they had been passed in
seconds and so worked to 0 ps), swaps launching and capturing registers one flavour slower for hold at the
top, and keeps 14 ps of hold at the top on the paths from the partitions' outputs. In the partition it
swapped lane 3's result-bank leaf driver to SLVT, which clears its clock slew, and its views came out
byte-identical, so the top kept its routed level. The partition's whole run now reads `SIGNOFF OPEN
teq_partition` with 24 checks passed and size, hold (the same port path) and data slew open. At the top
the swaps met hold at every corner (+6.0 ps at FF) with setup at +7.3 ps, and its whole run now reads
`SIGNOFF OPEN cuscus_teq` with 24 checks passed, slack among them, and size, IR drop as sign-off models it,
clock slew (14 pins at 89.4 ps), data slew (4 pins) and the levels check open. An ECO route of new cells at
the top, for its clock and data slew misses, was tried again with guides left on the rerouted nets alone,
and still worked over the whole die with all of the machine's memory; it was stopped, and both levels keep
Vt swaps only.

The eleventh pass (`runs/2026-12-22-eleventh-pass.rst`) began with an empty build folder and rebuilt both
levels from the committed files with three flow changes: a last slew repair on the global routes' final
wires, with 20% margin at both levels and wires of at most 200 um at the top; hold targets of the level's
own for that repair alone (the partition's inputs 15 ps beyond the margin, the partitions' arcs derated
0.90 early at the top); and a clock-stage step that buffers the leaves, and at the top the registers on
mixed nets, whose clock pins read over 55 ps at SS. The partition was routed twice, the second time with
the clock step shared, and its whole `signoff run` now ends `SIGNOFF OPEN teq_partition` with size alone
open: 26 checks pass, slack among them (hold +0.47 ps at FF on a port path, setup +17.2 ps), electrical
(0 slew pins) and clocks (41.6 ps at TT). The top was placed again on the new partition's early views, and its
global route converged with no overflow, setup +0.6 ps and hold +5.6 ps at FF; its detailed route had not
ended when this pass was landed, so its sign-off figures in the table are still the ninth pass's, on a
layout that this machine no longer holds.

The twelfth pass (`runs/2026-12-23-twelfth-pass.rst`) began from an empty build folder again and rebuilt
both levels from the committed files, with no file changed. The partition repeated the eleventh pass's
figures at every stage, and its whole sign-off run again ends `SIGNOFF OPEN teq_partition` with size alone
open (26 passed). The top's synthesis, placement and clock tree repeated the eleventh pass's figures; its
global route converged in one round with no overflow, setup +0.9 ps, hold +13.7 ps at SS and +9.6 ps at
FF, and no pin over its slew or capacitance limit (147,203 cells). Its detailed route was started about
half an hour before this pass was landed and is stopped at the landing, so the top again has no routed
level from a pass whose partition is signed off as above. A whole rebuild takes longer than one working
session: the partition to its views about 2 h 40 min with the top's placement beside it, the top's clock
tree, port stage and global route about 2 h 45 min beside the partition's sign-off run and CI, and the
top's detailed route about 1 h 45 min before its ECO, views and a sign-off run of 70 to 80 minutes.

The thirteenth pass (`runs/2026-12-23-thirteenth-pass.rst`) took the twelfth pass's top, kept on this
machine, through its detailed route (0 violations, 2 h 36 min on 12 threads), final stage, ECO (179 Vt
swaps: setup +14.9 ps, hold +3.9 ps at FF) and views. Sign-off's clocks and electrical checks, run alone on
that layout, pass the top's clock slew at TT (49.8 ps against 60; the ninth pass had 14 pins at up to 89.4
ps), so its pending row was removed, and leave 2 data pins over the slew limit at SS. The own checks of the
routed levels pass (scan shift of all 172 chains, four-state reset, floorplan, M7 reservation, cell list),
and flat timing now meets hold at FF, but misses setup at SS on the 18 paths from `u_spine3.load_valid`
into `u_partition3` by up to 28.2 ps, which the top alone reads as met through the partition's view. The
top's whole sign-off run on this layout was started and had not ended when this was written.

Open, in the order of the work ahead: the top's whole sign-off run on the thirteenth pass's layout and
`make ir-spread` on it; the flat setup miss into `u_partition3` (trace the view's `load_valid` arc against
the flat path, then a faster inverter at the top or a larger input budget at the partition); the top's two
slew pins; then the other items of `signoff/pending`.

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

`make -k -j2 signoff THREADS=8` has run to its end, exit status 0, from a clean checkout (commit
`f9f937a`, with `build/` pointing at the build kept from the earlier stages, so that each stage was reused
where its content key matched): both levels to GDS and views, the partition's whole sign-off run kept by
its stamp, the top's whole sign-off run (`SIGNOFF OPEN cuscus_teq`), every own check of the routed levels
and `ir-spread` with its fault cases (`runs/2026-12-22-ninth-pass.rst`). No run has yet built both levels
from an empty build in one command; the stages' own runs are recorded in `runs/`. The eleventh pass began
from an empty build and took the partition to its whole sign-off run with `make route-partition` and `make
signoff-partition`, and the top to its global route; the top's detailed route had not ended when it was
landed. The twelfth pass did the same from an empty build, with the same outcome for the partition, and
took the top to its global route again.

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
