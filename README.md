# Thelxinoe-MC

Thelxinoe-MC is a four-channel DDR5 memory controller with ownership tracking, built in ASAP7 for 900 MHz (`mc_clk`, 1.111 ns).
Each channel is one hardened partition, `mc_channel`, placed four times as `u_ch0` to `u_ch3`, and drives a DDR5 RDIMM channel of two 40-bit subchannels through DFI 5.0 at 1:2.
The top, `thelxinoe_mc`, holds the four mesh-stop port pairs, the write buffers and ownership caches in twelve SRAMs, the AHB-Lite register slave, the clock trunk with its four regional gates, and the reset synchronizers.

![Top level after detailed routing](doc/images/thelxinoe_mc_route.png)

![Partition after detailed routing](doc/images/mc_channel_route.png)

The pictures are the top and the partition after detailed routing, in runs thelxinoe_mc_route_2 and mc_channel_route_7, as the flow's final report draws them. The top shows the four partitions in the south row around the PLL keep-out, and the SRAM groups with the top's logic in the north band. The white crosses are the routers' remaining violations: 3,437 at the top, in the north band and at the partitions' north edges, and 15,098 in the partition, over the dense register arrays in its west half.

## Status

**Not signed off.** Both levels have been through detailed routing to a final database and GDS once, in runs mc_channel_route_7 and thelxinoe_mc_route_2. The router was stopped after two passes at each level, so both layouts still carry routing violations, and the sign-off runs below fail on them. Figures come from commit 2ff4fbd for the partition's global and detailed routing and 3342b4c for the top's tree and global routing, unless a row names another. The RTL has not changed since e103fe4.

@@SIGNOFF@@

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, routed and extracted by the flow, partition | positive | -99.1 ps (161 endpoints, TNS -4.09 ns), on `u_wr_path.fetched` behind a 36 fF wire | run mc_channel_route_7, final report |
| Hold at FF, routed and extracted by the flow, partition | positive | -2.2 ps (7 endpoints); +5.3 ps at SS | run mc_channel_route_7, final report |
| Setup and hold on global routes, partition | positive | -26.5 ps at SS (2 endpoints), -3.7 ps hold at FF (25 endpoints) | run mc_channel_route_7 |
| Setup and hold on global routes, top | positive | +6.5 ps and +6.0 ps at the end of repair | run thelxinoe_mc_route_2 |
| Router violations after two passes | none | partition 15,098; top 3,437 | runs mc_channel_route_7 and thelxinoe_mc_route_2 |
| `mc_clk` insertion delay | at most 600 ps | 554.9 ps at SS, 379.1 ps at FF | `make top-clock` on the final databases and SPEF of thelxinoe_mc_route_2 and mc_channel_route_7 |
| Skew within a partition | 80 ps | 51.6 ps at SS, 47.5 ps at FF | `make top-clock`, same databases |
| Skew across the hierarchy | 100 ps | 87.7 ps at SS, 66.4 ps at FF | `make top-clock`, same databases |
| Regional gate outputs | within 25 ps | 0.7 ps at SS and FF | `make top-clock`, same databases |
| Gate-enable slack, both modes and corners | positive | setup +495.5 ps, hold +237.1 ps worst | `make top-clock`, same databases |
| SRAM clock ahead of its input registers | 40 to 60 ps | 83.3 to 130.8 ps at SS, all twelve over 60 ps (missed); 25.5 to 59.7 ps in the tree stage's estimate | `make top-clock`, same databases |
| Partition utilization at start | 58% | 57.9% (66% after routing) | `make check-targets` on route run 5; final report of route run 7 |
| Top channels | at most 12 um | 11.95 um | `make check-targets` on route run 1 |
| SLVT share | at most 25% | partition 10.4% (tree), top 5.9% (global route) | `make check-targets` |
| Static IR drop, top + partition | 2.5% (2.0 + 0.5) | @@IR@@ | @@IRSRC@@ |
| Throughput, worst channel | at most 2.0 cycles per line | 10.18 cycles per line | testbench `+test=workload`, `make signoff-function` on dc758dc |
| Coverage, lines and branches | 90% | 99.9% of lines | `make signoff-function` on dc758dc |
| Mutants caught | 26 of 30, 14 of 20 | 25 of 30, 13 of 20 | `make signoff-function` on dc758dc |
| Ownership result to its queue entry | within 8 cycles | 4 cycles by construction | Specification, Ownership pipeline |
| Synthesized size, partition | 78,000 cells (1.5 x 52,000) | 72,869 logic cells, 79,793 in all (sign-off `size` passes) | `signoff run` of mc_channel, this pass |
| Synthesized size, top | 54,000 cells (1.5 x 36,000) | 66,784 cells after synthesis, over the ceiling | run thelxinoe_mc_place_6 |

Closed:

- specification, interface, protocol models, review table and reference model (doc/, model/)
- full RTL of both levels, unchanged since e103fe4, and the top-level testbench with eleven runs that all pass
- coverage of lines and branches (99.9% of lines, sign-off `coverage` passes, in CI), and the four-state X check (`make xcheck`)
- both flows on a designed floorplan, with scan chains swapped and stitched by our own scripts, pin registers at their pins, and gated clock groups balanced by our own tree hooks
- both levels through detailed routing to a final database and GDS, the partition's GDS merged into the top's (runs mc_channel_route_7 and thelxinoe_mc_route_2)
- the top's own trunk, regional gates, gate and tap balance, and tree
- `make signoff`, which rebuilds both levels to GDS and runs sign-off and the own checks (not yet run through in one piece)
- flat timing across the hierarchy as a script (`make flat-timing`), seen to fail on its bad inputs

Open, each listed in `signoff/pending` with its figure where sign-off judges it:

@@OPEN@@

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS counts as signed off.
It also needs OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, Python 3 with pytest, and, for the protocol models only, `rumur` (Debian package).

## Use

| Command | What it does |
|---|---|
| `make -j2 ci` | what CI runs: model tests, floorplan check self-test, `signoff run --only lock,design,bench,coverage,mutants`, the partition flow through global placement with its floorplan check, top synthesis, and `signoff run --early` on both levels |
| `make model` | the Murphi protocol models (outside CI, about 95 s) |
| `make ch-place`, `make top-place` | each level through global placement, a database after each stage |
| `make ch-final`, `make top-final` | each level to GDS, a database after each stage; a stage is redone when its inputs' content changes |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff run` on each and every own check below (hours, outside CI) |
| `make checks` | X check, scan shift of both levels, target check |
| `make top-clock` | clock report: insertion, skew within each partition and across the hierarchy, regional gate outputs, gate-enable slacks, at SS and FF |
| `make flat-timing` | flat timing of both levels' final netlists and SPEF, both modes, SS and FF |
| `make checks-selftest`, `make check-floorplan-selftest`, `make flat-timing-selftest` | each own check failing on its bad inputs |

`build/` holds every result and is not committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | partition (`channel/`), top (`top/`), wrappers (`common/`) and the SRAM models (`models/`) |
| `tb/` | top-level testbench with the DFI-level DDR5 model |
| `model/` | reference model with its tests, and the Murphi protocol models |
| `constraints/` | SDC of each level and mode |
| `flow/` | OpenROAD-flow-scripts configuration and hook scripts of both levels |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | own checks that sign-off does not make |
| `doc/` | specification, interface, protocol models, design review, integration notes |
| `runs/` | run table and run records |
| `tests/cases/` | inputs of the own checks and the protocol cases |
