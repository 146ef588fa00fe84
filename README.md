# Naxos-LZE

Naxos-LZE is the page compression engine of one DDR5-7200 channel of a hypervisor memory-compression offload chip. It
compresses and decompresses 4 KB pages in the Plain LZ77 format of [MS-XCA] (Xpress Compression Algorithm, sections
2.3 and 2.4). The block is eight identical slice partitions (`lze_slice`) around shared top logic (`lze_top`), on
ASAP7 with an approved cell list (no drive below x1, no gate of more than five inputs), at 900 MHz. Each slice holds
nine SRAM macros, 72 in the block.

![The top after routing: five slices in the lower row, three in the upper row, the notch at the northeast](runs/lze_top_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the design review is in [doc/design_review.rst](doc/design_review.rst), and
the chip team's notes are in [doc/integration.rst](doc/integration.rst).

## Status

The block is **not signed off**. The slice (`lze_slice`) gives SIGNOFF PASS on the current RTL
(`runs/slice_signoff_a0f77fb.rst`, runs on commits a0f77fb and 137c40b). The top (`lze_top`) was laid out again on
that slice at c4d0db0, and the checks that the last changes move pass on it: sign-off's slack, electrical,
parasitics and corners, and all the project's own checks (`runs/top_integrated_c4d0db0.rst`). That layout has not
had a whole sign-off run yet. The top's last whole run (`runs/top_signoff.rst`, RTL 4ada518) failed the static IR
drop, which is still open in [signoff/pending](signoff/pending), and two items that are fixed since: the scan_en
slew and a configuration fault in crossings. One clean `make signoff` of both levels has not been run.

The RTL changed after the freeze at 4ada518 for three faults, each with its failing figure or case: the parse rate
on pages dense in matches (70ae1b0), the register crossing during an engine reset (51bc24a, design review S6) and a
token packer hang under held output (137c40b, S12), and the RTL is frozen again at 137c40b (`doc/plan.rst`, RTL
freeze). The outline of each level is fixed as a number (`doc/plan.rst`, Floorplan).

| Target | Limit | `lze_slice` | `lze_top` |
|---|---|---|---|
| Clock `eng_clk` | 1,111 ps at SS, 5% OCV, 33/8 ps uncertainty | setup +37.3 ps, hold +8.8 ps (sign-off, all corners) | setup +49.9 ps, hold +7.7 ps (sign-off `--only slack`, all corners, slices timed by their views) |
| Hash lanes (`HASH_LANES`) | 3 to 4 | 3 | 3 |
| Compression, lowest of 11 page classes | 0.95 x lanes per slice, 0.9 x 8 x lanes for the block | 2.897 bytes/cycle (0.966 a lane; mean 2.942) | 22.645 bytes/cycle (0.944 a lane; mean 22.900), bench at HEAD |
| Decompression | 7.6 per slice, 60.8 for the block | 7.877 bytes/cycle | 61.692 bytes/cycle (last whole run) |
| Peak decompression | 8 per slice, 64 for the block | 8.0 | 64.0 |
| Decode latency | at most 9 cycles | 6 cycles | |
| Die area | the outline at RTL freeze | 20,700 um2 (goal 20,701) | 276,601 um2 bounding box (goal 276,602) |
| Cells | about 26,000 a slice, 16,000 top (estimates) | 55,853 synthesized | 47,484 synthesized, 76,676 placed |
| SLVT share | at most 25% | 0.70% of the routed slice | 0.02% of the routed top |
| Approved cell list | no off-list cell | pass, routed and ECO netlists | pass, routed and ECO netlists |
| Static IR drop | 1.0% slice, 2.0% top | 0.39% | 7.58% VDD, 7.92% VSS in the last whole run (open); 1.24% / 1.32% with the new grid on the previous slice |
| DRC, LVS | no error beyond a stock block's | pass | pass in the last whole run, not run on c4d0db0 |
| Coverage | 90% lines and branches | 99.6% / 99.1% | 99.6% / 99.0% (last whole run) |
| Mutants | 85% all, 70% control | 29 of 30 / 16 of 20 | 27 of 30 / 18 of 20 (last whole run) |

Slice figures are from the whole sign-off run on 137c40b (`runs/slice_signoff_a0f77fb.rst`, figures in
`runs/signoff.csv`). Top timing, slew and cell figures are from the layout of c4d0db0; the top's IR drop, DRC, LVS,
coverage and mutant figures are from its last whole run on RTL 4ada518 (`runs/top_signoff.rst`). The register files'
timing views are typical only, and the top times the slices by their views, so slack on paths through them is an
estimate, and so are power and IR drop, which rest on the register files' stated power.

Known weaknesses, found but not fixed:

- The top's static IR drop was 3.8 to 4 times its share in the last whole run. The grid was redesigned to a budget by
  segment (`doc/plan.rst`, Power grid and IR drop) and read 1.24% on VDD and 1.32% on VSS on a layout of the previous
  slice (`runs/top_ir_grid.rst`). Built with the current slice and trunk stage, that grid stops the top's ECO in its
  own scan_en slew check (one branch net at 199.5 ps against its 147.5 ps budget), so `make signoff` gives no top
  GDS until the branch nets are buffered for it (`signoff/pending`).
- OpenSTA reads the output delays of the project's constraints about 50 ps more leniently than the layout flow's
  timer at SS, so sign-off's output slack is optimistic against the flow's (`runs/handoff.rst`).

## Building and testing

The repository needs the installed tools of the machine: the `signoff` command (the project's sign-off), the
synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD, Yosys,
Verilator, KLayout and Python 3, with the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `.ci/run` (runs `make ci`) | The test command of every landing: model tests, tool self-tests, sign-off's function checks of both levels (lock, design, bench, coverage, mutants), the slice through global placement with its equivalence, floorplan and scan checks, and sign-off's early checks of both levels |
| `make bench-lze_slice`, `make bench-lze_top` | The testbenches in Verilator |
| `make synth-lze_slice`, `make synth-lze_top` | Synthesis of each level |
| `make place-lze_slice`, `make gds-lze_slice`, `make views-lze_slice` | The layout stages of the slice (the same targets exist for the top) |
| `make signoff` | Every level from a clean checkout to GDS, the sign-off command on each, and the project's own checks |
| `make handoff`, `make handoff-check` | The hand-off views of both levels with their manifest in `build/handoff/`, and their check in a plain timer |
| `make cell-report` | Cells of every synthesized, ECO and final netlist by family, into `runs/cell_report.rst` |

`build/` holds every result and is never committed. The sign-off command checks everything it can, and the
project's own scripts under `scripts/signoff/` cover only what it does not measure: flat timing across the levels,
clock skew at the slice boundaries, the scan shift through every chain, unknown control outputs after reset, the
cell list and the SLVT share.

## Repository

| Folder | Contents |
|---|---|
| `rtl/`, `macros/` | The RTL, one module per file, and the register files' simulation models |
| `model/` | The Python reference model and the generator of `tests/cases/` |
| `tb/`, `tests/` | The testbenches of both levels, unit benches and their cases |
| `constraints/` | SDC of each level by mode (`func`, `shift`) |
| `flow/` | The layout flow: a Tcl library and each level's setup, floorplan, clock and ECO files, driven by make |
| `scripts/` | The cell-list strip, netlist checks and the project's own sign-off checks |
| `signoff/` | Sign-off configurations, the locked limits, the pending list and the top's bump feed points (`lze_top.power.toml`, written by `flow/scripts/bump_sources.tcl`; `make check-bumps-lze_top` compares it with the final layout) |
| `designs/` | The design descriptions that sign-off reads |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `runs/` | The run table, run records and layout pictures |
| `doc/` | Specification, interface and design review |
