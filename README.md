# Thelxinoe-MC

Thelxinoe-MC is a four-channel DDR5 memory controller with ownership tracking, built in ASAP7 for 900 MHz (`mc_clk`, 1.111 ns).
Each channel is one hardened partition, `mc_channel`, placed four times as `u_ch0` to `u_ch3`, and drives a DDR5 RDIMM channel of two 40-bit subchannels through DFI 5.0 at 1:2.
The top, `thelxinoe_mc`, holds the four mesh-stop port pairs, the write buffers and ownership caches in twelve SRAMs, the AHB-Lite register slave, the clock trunk with its four regional gates, and the reset synchronizers.

![Top level after detailed routing](doc/images/thelxinoe_mc_route.png)

![Partition after detailed routing](doc/images/mc_channel_route.png)

The pictures are the top after detailed routing in run thelxinoe_mc_route_4 and the partition in run mc_channel_route_8, as the flow's final report draws them. The top shows the four partitions in the south row around the PLL keep-out, and the SRAM groups with the top's logic in the north band. The white crosses are the routers' remaining violations: 2,282 at the top after three passes, along the north band's south edge and at the SRAMs' pin edges, and 8,336 in the partition after two, spread over the core with clusters in both halves.

## Status

**Not signed off.** Both levels have been detail-routed to a final database and GDS, and each has a whole recorded `signoff run` in both modes at the slow, typical and fast corners (the partition on route run 7, the top on route run 3). Neither gives SIGNOFF PASS: the routers leave violations, and timing, clocks, the top's size and its mutants miss as listed below and in `signoff/pending`.

The partition was rebuilt from synthesis in route run 8 with register arrays mapped before synthesis and density limits over its crowded west half. Its own ECO stage (`make ch-eco`) repairs the routed database on its extraction, and both levels now take the partition's final database from that stage. The top's layout of route run 4 did not survive the build folder, and the top is to be rebuilt on the partition of route run 8. Its own ECO stage (`make top-eco`) is written and was tried up to detailed routing on global routes only.

The RTL is frozen at e103fe4, the last commit that changed `rtl/`. Later RTL changes need a reason from a report, a review or a failing test.

Runs and commits behind the figures:

- partition layout: run mc_channel_route_8 (6acfda7, synthesis to final); earlier, run mc_channel_route_7 (2ff4fbd and 1681a2b)
- top layout: run thelxinoe_mc_route_4 (8dfb668 up to global routing, 6acfda7 for the rest); earlier, run thelxinoe_mc_route_3 (9cdcdfc and 6e8cf8b)
- partition sign-off: `signoff run signoff/mc_channel.toml --record -j 4` on 6028c52 (route run 7), 62 minutes; on route run 8 before its ECO, `signoff run --only structure,equiv,rtl` and `--only slack,electrical,clocks` with a copy of the configuration that names the flow's base variant, since the committed one reads the ECO's database
- top sign-off: `signoff run signoff/thelxinoe_mc.toml --record -j 8` on 6ba2ef5 (route run 3), 101 minutes; the same on 6acfda7 (route run 4) was stopped with the machine after 14 checks had passed; `--only mutants` on 6acfda7
- own checks: `make top-clock` and `make scan-shift-top` on route run 4; `make check-targets` on route run 3 with its sign-off report; `make flat-timing` on feab995 (route run 3); `make scan-shift` on route run 8

Sign-off verdicts:

- `mc_channel`, whole run on route run 7 (SIGNOFF FAIL): 18 checks pass (lock, placement, size, structure, grid, crossings, design, equiv, parasitics, corners, bench, coverage, power, ir, exceptions, constrained, sdc, gatesim). Open on the pending list: lvs (550 shorts), routing (24 of 28 rule items), slack and electrical (169 slew pins at SS). Failed: clocks (13 clock pins over 60 ps at TT), drc (8 rule items in the west half), rtl (register names that synthesis changed) and mutants (since met). Each now has a pending row but mutants.
- `thelxinoe_mc`, whole run on route run 3 (SIGNOFF FAIL): 18 checks pass, rtl among them. Open: mutants, size, macros, routing, lvs (77 shorts), slack, clocks (73 pins), electrical (11 pins) and goals. Failed: drc (13 of 16 rule items, from router leftovers, in `u_ch0`'s west half, and an even-width M7 jog of the trunk's double-width rule at the `mc_clk` port) and levels, since the partition's run fails.
- `thelxinoe_mc` on route run 4, stopped before its end: lock, design, placement, structure, crossings, equiv, bench (17 of 17), grid, parasitics, corners, coverage, gatesim, power and ir pass; macros failed only on asking to remove its pending row, since the abstract in the database now matches; size, electrical, slack and lvs are open with the figures below.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, partition | positive | -55.8 ps (109 of 38,318 endpoints), `u_wr_path.line_read`'s enable net into `fetched`; output setup -6.6 ps on `ret_beat`; the ECO's setup repair had reached -5.8 ps when it stopped | sign-off `--only slack,electrical,clocks` on route run 8 before its ECO (35161a5); `make ch-eco` log |
| Hold at FF, partition | positive | -4.7 ps (20 endpoints, `wbf_data[10]` into `u_wr_path.pin_data[10]`), both modes | sign-off `--only slack,electrical,clocks` on route run 8 before its ECO |
| Slew, partition | 320 ps | 145 pins over at SS, 61 at TT, 95 at FF | sign-off `--only slack,electrical,clocks` on route run 8 before its ECO |
| Setup at SS, top | positive | passes in both modes | sign-off of thelxinoe_mc on 6acfda7, route run 4 |
| Hold, top | positive | func -5.1 ps at FF (1 endpoint), -0.3 ps at SS; shift -176 ps at SS (107 endpoints, `u_cfg_sync.response_data` into `u_ahb_slave.ahb_hrdata`), -61 ps at FF | sign-off of thelxinoe_mc on 6acfda7, route run 4 |
| Slew, top | 320 ps | 71 pins over at SS, most on one scan-enable branch | sign-off of thelxinoe_mc on 6acfda7, route run 4 |
| Router violations | none | partition 8,336 after two passes; top 2,282 after three | runs mc_channel_route_8 and thelxinoe_mc_route_4 |
| `mc_clk` insertion delay | at most 600 ps | 543.0 ps at SS, 368.6 ps at FF | `make top-clock`, route runs 4 and 7 with the flow's SPEF |
| Skew within a partition | 80 ps | 51.6 ps at SS, 47.5 ps at FF | `make top-clock`, same databases |
| Skew across the hierarchy | 100 ps | 68.8 ps at SS, 57.0 ps at FF | `make top-clock`, same databases |
| Regional gate outputs | within 25 ps | 0.6 ps | `make top-clock`, same databases |
| Gate-enable slack, both modes and corners | positive | all positive | `make top-clock`, same databases |
| SRAM clock ahead of its input registers | 40 to 60 ps | 58.0 to 111.9 ps at SS, 11 of 12 over 60 ps (missed), where the tree stage predicted 49.3 to 59.0 ps | `make top-clock`, same databases |
| Flat timing across the hierarchy | positive | func: setup -92.1 ps at SS, hold -13.3 ps at FF; shift: hold -474.2 ps at SS and -269.8 ps at FF, from the cloned `hclk` root mux that route run 4 merges back | `make flat-timing` on feab995, route run 3 |
| Partition utilization at start | 58% | 58% (66% after routing) | flow report of route run 8; `make check-targets` on route run 3: 57.93% |
| Top channels | at most 12 um | 11.95 um | `make check-targets`, route run 3 |
| SLVT share | at most 25% | partition 9.7% (route run 8, flow report), top 5.94% | `make check-targets`, route run 3; final report of route run 8 |
| Static IR drop, top + partition | 2.5% (2.0 + 0.5) | summed 1.71% (VDD) and 1.70% (VSS): partition 0.21% and 0.24%, top 1.50% and 1.46% | `make check-targets` on the sign-off reports of route runs 7 and 3 |
| Throughput, worst channel | at most 2.0 cycles per line | 10.18 cycles per line | testbench `+test=workload`, sign-off of mc_channel on 6028c52 |
| Coverage, lines and branches | 90% | 99.9% of lines and 98.9% of branches | sign-off `coverage` of mc_channel on 6028c52; the top's passes on 6acfda7 |
| Mutants caught, partition | 26 of 30, 14 of 20 | 26 of 30 and 14 of 20 | `signoff run signoff/mc_channel.toml --only mutants` on 26c10ac |
| Mutants caught, top | 26 of 30, 14 of 20 | 25 of 30; control logic passes | `signoff run signoff/thelxinoe_mc.toml --only mutants` on 6acfda7 |
| Ownership result to its queue entry | within 8 cycles | 4 cycles by construction | Specification, Ownership pipeline |
| Synthesized size, partition | 78,000 cells (1.5 x 52,000) | 79,793 in all, 72,869 logic cells (sign-off `size` passes); 80,986 in route run 8's synthesis | sign-off of mc_channel on 6028c52 |
| Synthesized size, top | 54,000 cells (1.5 x 36,000) | 62,168 cells, buffers and ties aside, over the ceiling | sign-off of thelxinoe_mc on 6acfda7, route run 4 |

Closed:

- specification, interface, protocol models, review table and reference model (doc/, model/)
- full RTL of both levels, frozen at e103fe4, and the top-level testbench, whose seventeen runs all pass
- coverage of lines and branches in CI, and the four-state X check (`make xcheck`)
- both flows on a designed floorplan, with scan chains swapped and stitched by our own scripts, pin registers at their pins, and gated clock groups balanced by our own tree hooks
- both levels through detailed routing to a final database and GDS, the partition's GDS merged into the top's
- whole recorded sign-off runs of both levels in both modes
- the top's own trunk, regional gates, gate and tap balance, tree, `hclk` port buffer and shift-mode balance, with the tree builder's clones merged back into their originals
- clock targets on the routed databases except the SRAM lead: insertion, skew within the partition and across the hierarchy, regional gate outputs and gate-enable slacks (`make top-clock`)
- scan shift of the final netlists: every chain returns its pattern, 4 chains and 19,103 flops in the partition (route run 8), 4 chains and 18,949 flops at the top (route run 4)
- flat timing across the hierarchy as a script (`make flat-timing`), and the other own checks, each seen to fail on its bad inputs
- the partition's mutants (26 of 30 and 14 of 20), and a bench case for the top's mutant 27
- the partition's `rtl` check, which passes on route run 8's final netlist now that register arrays are mapped ahead of synthesis (`signoff run --only structure,equiv,rtl` on 35161a5, with structure and equiv passing too); its pending row is removed

Open, each listed in `signoff/pending` with its figure where sign-off judges it:

- the ECO stages (`make ch-eco`, `make top-eco`), which the views, the merged GDS, sign-off and the own checks read: the partition's stopped on route run 8 with GRT-0703 in setup repair, since the incremental router met a stored route that reaches none of its net's pins, and the top's has run only up to detailed routing, on global routes
- the partition's sign-off on route run 8 after its ECO, and the top's rebuild from synthesis on it, with its ECO and sign-off
- detailed routing at both levels, which lvs and routing show as shorts and rule misses and drc as rule items
- partition timing after routing: setup on `u_wr_path.line_read`'s enable net into `fetched` and `ret_data`, output setup on `ret_beat`, hold at FF on `wbf_data` inputs, and slew, for the ECO stage
- the top's shift hold between the `mc_clk` and `hclk` trees, which the functional constraints do not time; the top's ECO stage repairs it in its own shift-mode session
- the SRAM lead: the tree stage's estimate misses the routed lead by up to 53 ps, so the top's ECO trims it on the routed database
- the top's DFI port buffers, which in trial run thelxinoe_mc_grt_5 spread along the 4.32 um channel below the partitions and overflowed global routing there
- the M7 jog of the trunk at the `mc_clk` port, which the deck wants at an odd multiple of the minimum width
- throughput: 10.18 cycles per line against 2.0, limited by row misses whose activates hold the four queue entries; 2.0 is also the DRAM bus peak, which refresh alone (7.6%) puts out of reach over a window that contains a refresh
- size of the top: 62,168 cells after synthesis against 54,000
- the top's mutants: 25 of 30 over all modules against 26; two survivors cannot be reached, two leave every output unchanged, and one changes only when an idle subchannel refreshes beside a busy one, which the specification leaves free
- `make signoff` has not been run through in one piece; each level was built and judged in its own steps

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
| `make ch-eco` | after `ch-final`, the partition's ECO on its final database and extraction (clock leaves, slew, setup and hold), routed and written to GDS as the flow variant `eco` |
| `make top-eco` | after `top-final`, the top's ECO on its final database and extraction (SRAM clock lead, slew, setup, hold in both modes), routed and written to GDS as the flow variant `eco`; the shift mode is timed in sessions of its own before and after |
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
