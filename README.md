# Thelxinoe-MC

Thelxinoe-MC is a four-channel DDR5 memory controller with ownership tracking, built in ASAP7 for 900 MHz (`mc_clk`, 1.111 ns).
Each channel is one hardened partition, `mc_channel`, placed four times as `u_ch0` to `u_ch3`, and drives a DDR5 RDIMM channel of two 40-bit subchannels through DFI 5.0 at 1:2.
The top, `thelxinoe_mc`, holds the four mesh-stop port pairs, the write buffers and ownership caches in twelve SRAMs, the AHB-Lite register slave, the clock trunk with its four regional gates, and the reset synchronizers.

![Top level after global placement](doc/images/thelxinoe_mc_place.png)

The picture is the top after global placement in run thelxinoe_mc_route_1, as the flow's placement stage writes it: the four partitions in the south row around the PLL keep-out, and the SRAM groups with the top's logic in the north band.

## Status

**Not signed off.** Both levels are at full size and through global routing: the partition in run mc_channel_route_5 and the top in run thelxinoe_mc_route_1. Neither level has a routed database, GDS or a whole `signoff run` yet. Detailed routing of the partition left 60,835 violations after its first round. Its next pass (run mc_channel_route_6, with global-route layer adjustments and the router stopped early) had not finished global routing when these figures were written. The top's detailed routing waits for the partition, since the partition's router alone peaked at 30.6 GB, and the top's GDS needs the partition's.
Figures below come from commit 516b9c3 unless a row names another. The RTL has not changed since e103fe4, and no run of this pass has called for a change; the freeze is declared once both levels have a whole sign-off run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, setup at SS on global routes, partition | positive | -11.7 ps (6 endpoints) | run mc_channel_route_5 |
| Clock, hold at FF on global routes, partition | positive | -13.5 ps (132 endpoints; bounded hold repair stopped at -16.5 ps on a wbf_data input) | run mc_channel_route_5 |
| Clock, setup and hold on global routes, top | positive | +5.4 ps and +6.0 ps at the end of repair | run thelxinoe_mc_route_1 |
| Setup and hold, routed and extracted, both modes, SS and FF, 5% OCV | positive | not measured | no routed database yet |
| `mc_clk` insertion delay | at most 600 ps | 606.6 ps at SS, 411.3 ps at FF (estimate, missed) | `make top-clock` on the trees of thelxinoe_mc_route_1 and mc_channel_route_5 |
| Skew within a partition | 80 ps | 35.7 ps at SS, 27.2 ps at FF (estimate) | `make top-clock`, same databases |
| Skew across the hierarchy | 100 ps | 186.5 ps at SS, 175.0 ps at FF (estimate, missed) | `make top-clock`, same databases |
| Regional gate outputs | within 25 ps | 1.2 ps at SS and FF (estimate) | `make top-clock`, same databases |
| Gate-enable slack, both modes and corners | positive | setup +14.9 ps, hold +310.3 ps worst (estimate) | `make top-clock`, same databases |
| SRAM clock ahead of its input registers | 40 to 60 ps | 32.2 to 71.1 ps at SS, six of twelve outside (estimate, missed) | `make top-clock`, same databases |
| Partition utilization at start | 58% | 57.9% | `make check-targets` on route run 5 |
| Top channels | at most 12 um | 11.95 um | `make check-targets` on route run 1 |
| SLVT share | at most 25% | partition 10.4% (tree), top 5.9% (global route) | `make check-targets` |
| Static IR drop, top + partition | 2.5% (2.0 + 0.5) | not measured | no sign-off `ir` run yet |
| Throughput, worst channel | at most 2.0 cycles per line | 10.18 cycles per line | testbench `+test=workload`, `make signoff-function` on dc758dc |
| Coverage, lines and branches | 90% | 99.9% of lines | `make signoff-function` on dc758dc |
| Mutants caught | 26 of 30, 14 of 20 | 25 of 30, 13 of 20 | `make signoff-function` on dc758dc |
| Ownership result to its queue entry | within 8 cycles | 4 cycles by construction | Specification, Ownership pipeline |
| Synthesized size, partition | 78,000 cells (1.5 x 52,000) | 72,869 logic cells, 79,793 in all (sign-off `size` passes) | `signoff run --only lock,design,size` on 516b9c3 |
| Synthesized size, top | 54,000 cells (1.5 x 36,000) | 66,784 cells after synthesis, over the ceiling | run thelxinoe_mc_place_6 |

Closed:

- specification, interface, protocol models, review table and reference model (doc/, model/)
- full RTL of both levels, unchanged since e103fe4, and the top-level testbench with eleven runs that all pass
- coverage of lines and branches (99.9% of lines, sign-off `coverage` passes, in CI), and the four-state X check (`make xcheck`)
- both flows on a designed floorplan, with scan chains swapped and stitched by our own scripts, pin registers at their pins, and gated clock groups balanced by our own tree hooks
- the partition's clock tree and global routing with no overflow (run mc_channel_route_5)
- the top's own trunk, regional gates, gate and tap balance, tree and global routing with no overflow (runs thelxinoe_mc_cts_2 and thelxinoe_mc_route_1)
- `make signoff`, which rebuilds both levels to GDS and runs sign-off and the own checks (not yet run through)
- flat timing across the hierarchy as a script (`make flat-timing`), seen to fail on its bad inputs

Open, each listed in `signoff/pending` with its figure where sign-off judges it:

- detailed routing, GDS, abstracts from the routed partition, and `signoff run` of both levels in both modes: the partition's router left 60,835 violations after its first round (run mc_channel_route_5), most of them on M2 and M3
- clock: insertion at SS 6.6 ps over 600 ps, skew across the hierarchy 186.5 ps against 100 ps (the earliest top registers lead the balanced taps by about 150 ps), and six SRAMs outside their 40 to 60 ps lead
- the partition's hold at FF on global routes (-13.5 ps, 132 endpoints), where bounded hold repair stops
- flat timing across the hierarchy (`make flat-timing` is in place and fails until both sign-off runs exist), the scan shift simulation of the final netlists, and the static IR target
- throughput: 10.18 cycles per line against 2.0, limited by row misses whose activates hold the four queue entries; 2.0 is also the DRAM bus peak, which refresh alone (7.6%) puts out of reach over a window that contains a refresh
- size of the top: 66,784 cells against 54,000
- mutants: 25 of 30 caught over all modules (26 needed) and 13 of 20 in control logic (14 needed); three survivors cannot be reached, five leave every output unchanged, and four change only behaviour that the specification leaves free

## Tools## Tools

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
