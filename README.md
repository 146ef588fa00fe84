# Naxos-LZE

Naxos-LZE is the page compression engine of one DDR5-7200 channel of a hypervisor memory-compression offload chip. It
compresses and decompresses 4 KB pages in the Plain LZ77 format of [MS-XCA] (Xpress Compression Algorithm, sections
2.3 and 2.4). The block is eight identical slice partitions (`lze_slice`) around shared top logic (`lze_top`), on
ASAP7 with an approved cell list (no drive below x1, no gate of more than five inputs), at 900 MHz. Each slice holds
nine SRAM macros, 72 in the block.

![The top after routing: five slices in the lower row, three in the upper row, the notch at the northeast](runs/lze_top_routed.png)

The specification is the [Naxos-LZE specification](doc/plan.rst), the ports and registers are in the
[Naxos-LZE interface](doc/interface.rst), the design review is in the [Design review](doc/design_review.rst), and
the chip team's notes are in the [Naxos-LZE integration notes](doc/integration.rst).

## Status

Release 1.0 is commit 5ef1aef. A clean clone of it, with an empty `build/`, ran `make signoff`: both levels from RTL
to GDS, sign-off's whole run on each (`--record`) and every own check. Both levels give SIGNOFF PASS, and `signoff run --release`
then gave SIGNOFF PASS on each level (run record *Release 1.0*).

The four-lane derivative (`lze_slice_lanes4`, `lze_top_lanes4`) takes the released block's place with the same
ports, pins and outline and compresses at four lanes. It is built from the released sources and the patches of
`eco/lanes4` (specification, section Four-lane derivative). Its release 1.1 run, a clean clone of 0385f6a moved to 32b9565 with an
empty `build/`, built both levels to GDS and rebuilt release 1.0 to its released bytes (run record *Release 1.1*).
Both levels give SIGNOFF PASS in their whole runs with `--record` and in `signoff run --release` (the slice 28 and
29 checks, the top 29 and 30), and every own check passed, so release 1.1 is signed off. `tb/pending` holds no row.
The bytes of its layouts and netlists (commit 32b9565) are listed in `runs/release_1.1.sha256`.

Both releases differ from the current sources in two ways:

- Their tops have channels of 12.042 um between the slices, over the 12 um limit of the requirements. From commit
  0b989bd on, every top is laid out on channels of 11.934 um, with the outline, notch and pins unchanged, and the
  floorplan check that measures them runs on every top that `make signoff` builds (run record *Top: channels under
  12 um*).
- Their token packer can give a completion `bytes` up to 7 more than the bytes sent, for a compression job that ends
  with status 5 when the frame fault is seen in the cycle that issues the page's last word (*Naxos-LZE integration
  notes*, section Known defect of releases 1.0 and 1.1). Commit 6d72359 mends it, and the compression unit test
  aborts a page in every cycle around its last word (run record *Abort at a page's last word: the completion's byte
  count*).

Every level of both blocks is laid out again from the RTL of 6d72359, so neither the slices nor the tops match the
releases, and `make check-release-1.0` and `make check-release-1.1` pass only at the release commits (5ef1aef and
32b9565). On these layouts:

- The slices (`lze_slice`, `lze_slice_lanes4`) give SIGNOFF PASS in their whole runs with `--record` (28 checks
  each, setup +36.4 and +41.7 ps, hold +8.6 and +10.9 ps).
- The released block's top (`lze_top`) gives SIGNOFF PASS in its whole run with `--record` (29 checks, setup +53.1 ps, hold +7.5 ps, IR drop 1.27% on VDD and 1.28% on VSS, 646.4 mW), after the slice's whole run. Its ECO stage found no port path short of setup and met hold on the routed wires, so its chain thinning and second hold repair left this layout unchanged.
- The four-lane top (`lze_top_lanes4`) passes sign-off's slack and electrical checks in a run of those alone (setup +26.9 ps at SS, hold +7.6 ps at FF), the floorplan check and every own check. Its whole run has not been made on the new layout, so it is not signed off. A whole run started beside the released top's was stopped when the runs side by side used up the machine's memory.
- Every own check passed on the new layouts of both blocks: flat timing in both modes, the clock report, the shift simulation through all 36 chains, the reset check, the cell list and the SLVT share, and the bump feed points match `signoff/lze_top.power.toml`.
- No release run (`--release`) has been made on them, so releases 1.0 (commit 5ef1aef) and 1.1 (commit 32b9565) stay
  the released blocks, and release 1.2 is not made.

ECO 1 of the four-lane top (`lze_top_lanes4_eco1`) adds an output limit to compression jobs (interface document,
section ECO 1 of the four-lane block). Its RTL and bench are patches in `eco/eco1` on a copy of the derivative's
sources, and its layout is a stage on the four-lane top's final database (`make eco1-layout`, specification section
ECO 1 stage). The netlist change proves every cone that it keeps or reuses by SAT. The stage gives a buffer to each
port that its new gates read and the four-lane top leaves unread (`csr_wdata[1]`, `desc_data[23:16]`), and stops if
a port meets a new cell other than a buffer. New loads of released nets with less than 40 ps of setup slack hang
behind a buffer at the net's driver, and repair leaves those nets as they are. On the four-lane top of 6d72359 it
adds 2,205 cells, removes 271 and routes with no router violation (run `eco1_44ffe10`, run record *ECO 1: the layout
stage*). Its whole sign-off run with `--record` on the stage layout of commit 44ffe10 gives SIGNOFF PASS (setup +2.7 ps at SS, hold +7.2 ps, IR drop 1.32% on VDD and VSS), so its sign-off items pass. Its floorplan check and own checks pass (clock report, shift through all 36 chains, reset, cell list, SLVT share) but for flat timing, which reads the same layout 0.7 ps short of setup at SS on one released path
(see the known weaknesses below). Release 1.2 is not made.

| Target | Limit | `lze_slice` | `lze_top` | `lze_slice_lanes4` | `lze_top_lanes4` | `lze_top_lanes4_eco1` |
|---|---|---|---|---|---|---|
| Clock `eng_clk` | 1,111 ps at SS, 5% OCV, 33/8 ps uncertainty | setup +36.4 ps, hold +8.6 ps (all modes and corners) | setup +53.1 ps, hold +7.5 ps (all modes and corners, slices timed by their views); release 1.0 +38.1 and +8.4 ps | setup +41.7 ps, hold +10.9 ps | setup +26.9 ps, hold +7.6 ps (sign-off's slack check alone); release 1.1 +47.3 and +7.8 ps | setup +2.7 ps, hold +7.2 ps (all modes and corners); own flat timing setup -0.7 ps at SS |
| Channels between slices | at most 12 um | | 11.934 um; 12.042 um in release 1.0 | | 11.934 um; 12.042 um in release 1.1 | 11.934 um |
| Hash lanes (`HASH_LANES`) | 3 to 4 (4 for the derivative) | 3 | 3 | 4 | 4 | 4 |
| Compression, lowest of 11 page classes | 0.95 x lanes per slice, 0.9 x 8 x lanes for the block | 2.897 bytes/cycle (0.966 a lane; mean 2.942) | 22.645 bytes/cycle (0.944 a lane; mean 22.900) | 3.892 (0.973 a lane; mean 3.901) | 30.173 (0.943 a lane; mean 30.313; 0b989bd) | 30.173 with the enable at 0; 30.18 with one page in eight cut |
| Decompression | 7.6 per slice, 60.8 for the block | 7.877 bytes/cycle | 61.644 bytes/cycle | 7.877 | 61.692 (0b989bd) | 61.692; 61.324 with cuts |
| Peak decompression | 8 per slice, 64 for the block | 8.0 | 64.0 | 8.0 | 64.0 | 64.0 |
| Decode latency | at most 9 cycles | 6 cycles | | 6 cycles | | |
| Die area | the outline at RTL freeze (the released outline for the derivative) | 20,700 um2 (goal 20,701) | 276,601 um2 bounding box (goal 276,602) | 20,700 um2 | 276,601 um2 | 276,601 um2 (the released outline) |
| Cells | about 26,000 a slice, 16,000 top (estimates) | 56,019 synthesized, 63,034 placed | 47,484 synthesized, 75,174 placed | 63,065 synthesized, 71,589 placed | 47,486 synthesized, 81,654 placed | 48,702 synthesized, 83,588 placed (2,205 added, 271 removed) |
| SLVT share | at most 25% | 0.62% of the routed slice | 0.03% of the routed top | 0.71% | 0.02% | 0.04% |
| Approved cell list | no off-list cell | pass, routed and ECO netlists | pass, routed and ECO netlists | pass | pass | pass, routed and ECO netlists |
| Static IR drop | 1.0% slice, 2.0% top | 0.39% | 1.27% VDD, 1.28% VSS | 0.40% | not run on 6d72359; 1.32% VDD, 1.32% VSS at 0b989bd | 1.32% VDD, 1.32% VSS |
| Power (TT, workload) | | 77.5 mW | 646.4 mW with the slices | 80.3 mW | not run on 6d72359; 671.3 mW with the slices at 0b989bd | 672.1 mW with the slices |
| DRC, LVS | no error beyond a stock block's | pass | pass | pass | not run on 6d72359; pass at 0b989bd | pass |
| Coverage | 90% lines and branches | 99.6% / 99.1% | 99.6% / 98.6% | 99.7% / 99.1% | 99.4% / 98.4% (0b989bd) | 99.4% / 98.4% (whole run of 44ffe10) |
| Mutants | 85% all, 70% control | 29 of 30 / 17 of 20 | 27 of 30 / 17 of 20 | 28 of 30 / 17 of 20 | 26 of 30 / 18 of 20 (0b989bd) | 26 of 30 / 17 of 20 (whole run of 44ffe10) |

The figures are from the sign-off runs with `--record` on the layouts of commit 6d72359 (run record *Abort at a
page's last word: the completion's byte count*), whose figures are those of `runs/signoff.csv`, and from the cell
reports of the same layouts (`runs/cell_report.rst`, `runs/cell_report_lanes4.rst`). The four-lane top's sign-off figures come from a run of its slack and electrical checks alone (`--only slack,electrical`), since its whole run has not been made on the new layout, and those marked 0b989bd from its whole run on the layout before. ECO 1's come from its whole
sign-off run with `--record` on the stage layout of commit 44ffe10 and from its cell report (`runs/cell_report_eco1.rst`). The register files' timing views are typical only, and the
top times the slices by their views, so slack on paths through them is an estimate, and so are power and IR drop,
which rest on the register files' stated power. The figures of releases 1.0 and 1.1 are in their run records
(*Release 1.0*, *Release 1.1*) and in the integration notes. The hand-off views and their manifest come from
`make handoff` and `make handoff-lanes4` on the release clones.

Known weaknesses, found but not fixed:

- The layout flow's ECO session reads its constraints before the routed parasitics, so its port budgets count
  from a register picked on a clock tree without wires, and it repairs hold on estimated wires. The top's ECO
  edits read the constraints again on the extracted wires and repair hold there, but only where an end misses
  hold in that session, so a layout whose session meets hold while sign-off's reading misses is not caught by the
  flow. The four-lane top still takes patch 0102, which repairs its input ports again with a 12 ps allowance
  taken from release 1.1's layout (its sign-off hold passed). ECO 1's stage reads in sign-off's order and needs
  no allowance (run record *ECO 1: input-port hold in the ECO session*).
- ECO 1's layout meets setup at SS by 2.7 ps in sign-off's reading, but the project's flat timing
  (`make eco1-own-checks`), in the layout tool's timer, reads it 0.7 ps short on one released path,
  `u_cmpl_queue.order_rd[0]` to `u_cmpl_queue.out_valid_q` (+26.7 ps on the four-lane top alone): the new registers
  load its launch clock's leaves, and four of its nets carry a buffer for new loads. That own check fails on it,
  and so does `make signoff` for ECO 1 until the path is mended.
- OpenSTA reads the output delays of the project's constraints about 50 ps more leniently than the layout flow's
  timer at SS, so sign-off's output slack is optimistic against the flow's (run record *Hand-off views and their check*).
- The locked testbenches of both levels have no run that aborts a page in the cycle that issues its last word, so
  sign-off's bench and mutants checks would pass the token packer without its fix. Only the compression unit test
  (`make unit-lze_compress`, of which `make ci` runs the three- and four-lane steps) aborts in that cycle.
- Two mutants of the release runs that only slow compression, and stay above the specification's rate, survive every
  bench run (bench document *Testbenches*, section Mutants).
- The top's bump pitch and the phasing of its rows to the slices are this block's choice and need the chip's bump map
  to agree (*Naxos-LZE integration notes*, section Bumps).

## Building and testing

The repository needs the installed tools of the machine: the `signoff` command (the project's sign-off), the
synthesis, layout, simulation and equivalence tools named in [Tools](tools/README.rst), OpenROAD, Yosys,
Verilator, KLayout and Python 3, with the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `.ci/run` (runs `make ci`) | The test command of every landing: model tests, tool self-tests, sign-off's function checks of both levels (lock, design, bench, coverage, mutants), the slice through global placement with its equivalence, floorplan and scan checks, sign-off's early checks of both levels, the two cases of the ECO netlist change's proofs (`check-cone-patch`, `check-cone-patch-selftest`) and the compression unit test at three and four lanes (`unit-lze_compress-3`, `unit-lze_compress-4`); beside them the derivative's lock, design and bench checks and its early checks on its synthesized netlists, then ECO 1's lock, design and bench checks |
| `make bench-lze_slice`, `make bench-lze_top` | The testbenches in Verilator |
| `make unit-lze_compress` | The compression engine's unit test against the reference model at three and four lanes, with its vectors, netlist and shared-bank steps |
| `make synth-lze_slice`, `make synth-lze_top` | Synthesis of each level |
| `make place-lze_slice`, `make gds-lze_slice`, `make views-lze_slice` | The layout stages of the slice (the same targets exist for the top) |
| `make signoff` | Every level of both blocks from a clean checkout to GDS with the floorplan check of each top, the sign-off command on each (`--record`), and the project's own checks (`SIGNOFF_BUILDS=released` or `lanes4` for one block) |
| `make check-floorplan-lze_slice`, `make check-floorplan-lze_top` | The floorplan check of a level's floorplan and placement: outline, channels, pins, taps, layers and scan |
| `make lanes4-TARGET` | Any target above on the four-lane derivative, in its patched copy of the sources under `build/lanes4/tree` (`make lanes4-gds-lze_top`, say) |
| `make check-release-1.0`, `make check-release-1.1` | The release 1.0 layouts and netlists in `build/`, and the derivative's of release 1.1 in `build/lanes4/tree/build/`, against their released sha256 (`runs/release_1.0.sha256`, `runs/release_1.1.sha256`) |
| `signoff run signoff/LEVEL.toml --release` | The release bars on each level, after `make signoff` has recorded its figures |
| `make handoff`, `make handoff-check` | The hand-off views of both levels with their manifest in `build/handoff/`, and their check in a plain timer, which fails on any untimed register |
| `make handoff-lanes4`, `make handoff-check-lanes4`, `make handoff-compare-lanes4` | The same for the derivative, in its tree's `build/handoff/`, and the comparison of its abstracts with the released ones |
| `make cell-report-lanes4`, `make pictures-lanes4` | The derivative's cell report (`runs/cell_report_lanes4.rst`) and routed pictures in `runs/` |
| `make cell-report` | Cells of every synthesized, ECO and final netlist by family, into `runs/cell_report.rst` |
| `make pictures-runs` | The released levels' routed pictures in `runs/` |
| `make eco1-TARGET` | Any target above on ECO 1's sources, in its patched copy under `build/eco1/tree` (`make eco1-bench-lze_top`) |
| `make eco1-netlist`, `make eco1-layout`, `make eco1-final`, `make eco1-gds` | ECO 1's synthesis, its stage on the four-lane top's final database, and its final files in `build/eco1/flow/lze_top` |
| `make eco1-check-floorplan` | The floorplan check of ECO 1's final top |
| `make eco1-frozen`, `make check-eco1-frozen` | The `[frozen]` table of ECO 1's sign-off configuration from the stage's removed cells, and its check |
| `make eco1-own-checks`, `make eco1-handoff`, `make eco1-handoff-check`, `make eco1-handoff-compare`, `make eco1-cell-report` | The own checks, hand-off views, their check, the abstract against the four-lane top's, and the cell report of ECO 1's top beside the four-lane slices |

`build/` holds every result and is never committed. The sign-off command checks everything it can, and the
project's own scripts under `scripts/signoff/` cover only what it does not measure: flat timing across the levels,
clock skew at the slice boundaries, the scan shift through every chain, unknown control outputs after reset, the
cell list and the SLVT share.

## Repository

| Folder | Contents |
|---|---|
| `rtl/`, `macros/` | The RTL, one module per file, and the register files' simulation models |
| `eco/lanes4/` | The four-lane derivative's patches to a copy of the released sources (RTL and flow) |
| `eco/eco1/` | ECO 1's patches to a copy of the derivative's sources (RTL, top testbench, top unit bench) |
| `model/` | The Python reference model and the generator of `tests/cases/` |
| `tb/`, `tests/` | The testbenches of both levels as released and locked, the pending list of open sign-off items (`tb/pending`), unit benches and their cases |
| `constraints/` | SDC of each level by mode (`func`, `shift`) |
| `flow/` | The layout flow: a Tcl library and each level's setup, floorplan, clock and ECO files, driven by make |
| `scripts/` | The cell-list strip, netlist checks and the project's own sign-off checks |
| `signoff/` | Sign-off configurations, the locked limits and the top's bump feed points (`lze_top.power.toml`, written by `flow/scripts/bump_sources.tcl`; `make check-bumps-lze_top` compares it with the final layout) |
| `designs/` | The design descriptions that sign-off reads |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `runs/` | The run table, run records and layout pictures |
| `doc/` | Specification, interface and design review |
