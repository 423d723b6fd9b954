# cuscus-teq

cuscus-teq is the turbo MMSE equalizer of a massive-MIMO uplink baseband. It equalizes DFT-spread OFDM
allocations of 12 to 192 tones for eight layers with soft interference cancellation, using the decoder's
a priori LLRs, and returns max-log extrinsic LLRs. It is built for ASAP7 with the product's approved cell
list at 850 MHz, as a top level `cuscus_teq` with four hardened partitions `teq_partition` and 16 SRAM
macros. The design is **not signed off**: the table below gives where it stands.

![teq_partition after placement](doc/images/teq_partition_placed.png)

![cuscus_teq after placement](doc/images/cuscus_teq_placed.png)

## Targets and results

Setup figures are at SS (0.63 V, 100 C) with 5% OCV and the specification's uncertainty, on placement
parasitics with ideal clocks: no level has a clock tree or routing yet. Each figure names the run record in
`runs/` that gave it.

| Target | Specification | Measured | Run | Standing |
| --- | --- | --- | --- | --- |
| Core clock, `teq_partition` | 850 MHz, 35 ps setup uncertainty | WNS +11.0 ps, TNS 0 after placement and repair | 2026-12-20-placement | met at placement |
| Core clock, `cuscus_teq` own paths | 850 MHz | WNS -70.3 ps, TNS -87.3 ps, 2 of 35,529 endpoints failing (`s_llr_tready`, `s_tone_tready`) | 2026-12-20-placement | missed by 10 ps against the -60 ps aim at placement |
| Paths into the partitions | 850 MHz | not judged: the partition's timing model has no clock tree yet | 2026-12-20-placement | open |
| Fabric clock | 400 MHz, 75 ps | every `hclk` endpoint met (the top's own endpoints fail only at the two TREADY outputs) | 2026-12-20-placement | met at placement |
| Hold at FF, 8 ps | no violation | not run (no clock tree) | none | open |
| Scan chains | at most 500 flops, one clock a chain | partition 32 chains, longest 471; top 40 `clk` chains, longest 440, and 2 `hclk` chains of 137 | 2026-12-20-placement | met at placement |
| Port budgets | tone and Gram 590 ps, LLRs 650 ps, AHB-Lite 1.0 ns | the SDCs carry them; `signoff --early` passes sdc, constrained and exceptions on the placed partition and top | 2026-12-20-placement | met at placement |
| Throughput | 32 cycles a tone (back-to-back 192 tones) | 32.00 in the bench's workload run | bench, `FIGURE tone_cycles` | met |
| Throughput of mixed and small sizes | 32 cycles a tone (R2, R7) | 36.05 for 192/12 and 192/48, 39.17 for 12/72/108 | bench runs `mixed` and `small` | missed |
| Partition size | 29,000 cells estimated, 58,000 planned | 90,278 cells at synthesis, 100,522 placed | 2026-12-19-first-synthesis | missed, listed |
| Top size | 18,000 cells estimated, 36,000 planned | 87,488 cells at synthesis | 2026-12-19-first-synthesis | missed, listed |
| Partition shape and utilization | 3:2, 54% routed | core 238.5 x 159.3 um, 48.4% after placement | 2026-12-20-placement | shape met, utilization open until routing |
| Top shape | 2:1, channels at most 12 um | core 674.5 x 337.5 um, channels 10 um | 2026-12-20-placement | met |
| M7 reservation | every third track free over the whole outline | 3,536 tracks blocked; no supply wire or via landing on one | 2026-12-20-placement | met at placement |
| Approved cell list | zero off-list cells, SLVT at most 25% | 0 off-list in the placed partition and the synthesized top (the placed top was not reported); 0% SLVT in both placed levels | 2026-12-20-placement | met at placement, report of the placed top open |
| Static IR drop | 0.5% partition, 1.5% top | not run | none | open |
| Signals on M1 to M6 (partition), M7 (top) | routing layers | set in the flow; no routing yet | none | open |
| DRC, LVS, antennas | clean | not run | none | open |

## Status

The RTL of both levels is complete at full size and passes its self-checking bench bit-exactly against the
reference model (twelve runs) and the sign-off mutants check (28 of 30 mutants and 16 of 20 control
mutants caught, with the four survivors explained in `runs/2026-12-20-mutants.rst`). Both levels are
synthesized on the approved cell list, with scan flops and clock gates in, and placed with their scan
chains stitched. `signoff run --only lock,design,bench,mutants` passes at both levels, and `signoff run
--early` passes on the placed partition.

Open, in the order of the work ahead: clock trees, hold, routing, GDS and the whole sign-off run of each
level; the partition's timing views after its clock tree, which the top's paths into the partitions need;
the throughput of mixed and small sizes, which the soft mapper and demapper limit at 16 cycles a symbol;
the size, which is about three times the plan's estimate at both levels (the open items in
`signoff/pending`); the precision of a layer at the v_min floor at high SINR (R13 in `doc/design_review.rst`);
and the partition pins, which are on M4 alone where the plan asks for M4 and M6, because the kit's M4 and
M6 tracks do not both stay on grid in the mirrored copies.

## Test command

```
make test
```

`make test` runs what CI runs (`.ci/run` installs pytest and calls it): the model's tests, the check of
the committed bench vectors, the unit benches, the top-level bench, `signoff run --only
lock,design,bench,mutants` at both levels, the partition's flow through global placement with its fault
cases, `signoff run --early` on the placed partition and on the top's synthesized netlist, and the
floorplan and scan target check. It ends with a line `N passed, N failed`.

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
| `tb/` | the self-checking top-level bench and its runner |
| `model/` | the bit-accurate model and the floating-point per-layer filter, with their tests |
| `tests/` | unit benches, generated bench vectors (`tests/cases/`) and the flow's fault cases |
| `constraints/` | SDC for each level and mode |
| `flow/` | the Tcl flow library (`flow/lib/`) and the setup and floorplan of each level, driven by the `Makefile` |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | generators and the project's own checks |
