# Naxos-LZE

Naxos-LZE is the page compression engine of one DDR5-7200 channel of a hypervisor memory-compression offload chip. It
compresses and decompresses 4 KB pages in the Plain LZ77 format of [MS-XCA] (Xpress Compression Algorithm, sections
2.3 and 2.4). The block is eight identical slice partitions (`lze_slice`) around shared top logic (`lze_top`), on
ASAP7 with an approved cell list (no drive below x1, no gate of more than five inputs), at 900 MHz. Each slice holds
nine SRAM macros, 72 in the block.

![The slice after routing](runs/lze_slice_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the design review is in [doc/design_review.rst](doc/design_review.rst).

## Status

The block is **not signed off**. The slice (`lze_slice`) gives SIGNOFF PASS on its own. The top (`lze_top`) is
routed, has a GDS with the eight slices merged and hand-off views, and has had whole sign-off runs. Its timing
(setup and hold in both modes at every corner), DRC, LVS, equivalence and function checks pass; it misses the
static IR drop (7.6% against 2%) and the slew of 17 scan-enable pins, and the project's own clock report misses
its boundary skew at FF. Every open item is in [signoff/pending](signoff/pending), and the last run's verdict is
in `runs/top_signoff.rst`. The RTL is
frozen at commit 4ada518 (`doc/plan.rst`, RTL freeze). The runs that give the figures below are recorded in
[runs/](runs/), with pictures of both routed levels.

![The top after routing](runs/lze_top_routed.png)

| Target | Limit | `lze_slice` | `lze_top` |
|---|---|---|---|
| Clock `eng_clk` | 1,111 ps at SS, 5% OCV, 33/8 ps uncertainty | setup +36.0 ps, hold +9.9 ps (sign-off, all corners) | setup +11.2 ps, hold +6.3 ps (sign-off, all corners, top paths timed against the slices' views) |
| Hash lanes (`HASH_LANES`) | 3 to 4 | 3 | 3 |
| Compression | 0.95 x lanes per slice, 0.9 x 8 x lanes for the block | 2.915 bytes/cycle (0.97) | 22.735 bytes/cycle (0.95) |
| Decompression | 7.6 per slice, 60.8 for the block | 7.877 bytes/cycle | 61.692 bytes/cycle |
| Peak decompression | 8 per slice, 64 for the block | 8.0 | 64.0 |
| Decode latency | at most 9 cycles | 6 cycles | |
| Cells | about 26,000 a slice, 16,000 top (estimates) | 55,487 synthesized, 62,015 placed | 47,506 synthesized (sign-off's count, at most 48,000), 89,849 placed |
| SLVT share | at most 25% | 0.68% of the routed slice | 0.02% of the routed top |
| Approved cell list | no off-list cell | pass, routed netlist | pass, routed netlist |
| Static IR drop | 1.0% slice, 2.0% top | 0.39% | 7.58% VDD, 7.92% VSS (open, see pending) |
| DRC, LVS | no error beyond a stock block's | pass | pass (258 rules, no marker; 91,481 nets, none open) |
| Coverage | 90% lines and branches | 99.6% / 99.1% | 99.6% / 99.0% |
| Mutants | 85% all, 70% control | 30 of 30 / 16 of 20 | 27 of 30 / 18 of 20 |

Slice figures are from the fourth sign-off run in `runs/slice_signoff_f0ab4d4.rst` (RTL 64d811d, flow 376aa43,
figures in `runs/signoff.csv`); the slice's mutant figures are from the bench of commit cfd3583. Top figures are
from the whole sign-off run in `runs/top_signoff.rst` (RTL 4ada518, flow d834d36). The register files' timing
views are typical only, and the top times the slices by their views, so slack on paths through them is an
estimate.

Known weaknesses, found but not fixed:

- Compression keeps `HASH_LANES` positions a cycle on the workload pages, but pages dense in long matches
  compressed at 2.38 to 2.69 bytes a cycle in a bench run that is not in the repository, below 0.95 x 3. The
  specification sets the figure for the workload only; the architecture asks for it whatever the data.
- The top's clock trunk, led by the slices' insertion delay on placement estimates, reaches the slice pins 17 to
  39 ps later once routed, so the project's own clock report misses its 20 ps boundary skew at FF, although
  flat hold across the boundary holds (`signoff/pending`).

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
