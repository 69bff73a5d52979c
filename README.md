# Thelxinoe-MC

Thelxinoe-MC is a four-channel DDR5 memory controller with ownership tracking, built in ASAP7 for 900 MHz (`mc_clk`, 1.111 ns).
Each channel is one hardened partition, `mc_channel`, placed four times as `u_ch0` to `u_ch3`, and drives a DDR5 RDIMM channel of two 40-bit subchannels through DFI 5.0 at 1:2.
The top, `thelxinoe_mc`, holds the four mesh-stop port pairs, the write buffers and ownership caches in twelve SRAMs, the AHB-Lite register slave, the clock trunk with its four regional gates, and the reset synchronizers.

![Top level after detailed routing](doc/images/thelxinoe_mc_route.png)

![Partition after detailed routing](doc/images/mc_channel_route.png)

The pictures are the top after detailed routing in run thelxinoe_mc_route_3 and the partition in run mc_channel_route_7, as the flow's final report draws them. The top shows the four partitions in the south row around the PLL keep-out, and the SRAM groups with the top's logic in the north band. The white crosses are the routers' remaining violations: 2,344 at the top after three passes, along the north band's south edge and at the SRAMs' pin edges, and 15,098 in the partition after two, over the dense register arrays in its west half.

## Status

**Not signed off.** Both levels have a detailed-routed final database and GDS. The partition has a whole recorded `signoff run` in both modes at the slow, typical and fast corners; the top's whole run had judged every check but drc, rtl and mutants when this status was written. Neither level gives SIGNOFF PASS: the routers were stopped with violations left, and timing, clocks and the top's size miss as listed below and in `signoff/pending`.

The RTL is frozen at e103fe4, the last commit that changed `rtl/`. Later RTL changes need a reason from a report, a review or a failing test.

Runs and commits behind the figures:

- partition layout: run mc_channel_route_7 (global and detailed routing on 2ff4fbd, final stage on 1681a2b)
- top layout: run thelxinoe_mc_route_3 (tree and global routing on 9cdcdfc, detailed routing and final stage on 6e8cf8b)
- partition sign-off: `signoff run signoff/mc_channel.toml --record -j 4` on 6028c52, 62 minutes; its mutants check again on 26c10ac with the bench that catches four more
- top sign-off: `signoff run signoff/thelxinoe_mc.toml --record -j 4` on feab995
- own checks on the final databases of both runs, at feab995

Sign-off verdicts:

- `mc_channel` (whole run, SIGNOFF FAIL): 18 checks pass (lock, placement, size, structure, grid, crossings, design, equiv, parasitics, corners, bench, coverage, power, ir, exceptions, constrained, sdc, gatesim). Open on the pending list: lvs (550 shorts), routing (24 of 28 rule items), slack and electrical (169 slew pins at SS). Failed: clocks (13 clock pins over 60 ps at TT), drc (8 rule items in the west half), rtl (register names that synthesis changed, below) and mutants (22 of 30 and 11 of 20, since met with four more bench checks). The pending list now holds a row for each of these but mutants.
- `thelxinoe_mc` (whole run started at 01:45 on feab995, still in drc at 107 of its 366 windows when this status was written, with rtl and mutants not yet reported): passed so far are lock, placement, structure, design, crossings, equiv, grid, parasitics, corners, coverage, power, bench, gatesim, exceptions, constrained and sdc. Open: size, electrical (11 slew pins at SS; `hclk`'s port buffer now passes), slack, lvs (77 shorts), macros (the older partition abstract, below) and routing (27 of 31 items). Failed: clocks (73 clock pins over 60 ps at TT, behind the cloned gate below) and ir, whose only failing item asks to remove its pending row, since both rails now pass (1.50% on VDD and 1.46% on VSS in the check's own log). It has not recorded its figures yet, so `runs/signoff.csv` holds only the partition's.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, partition | positive | -99.1 ps (155 of 38,320 endpoints), on `u_wr_path.fetched` behind a 36 fF wire; output setup -31.0 ps on `ret_data` | sign-off of mc_channel on 6028c52 |
| Hold at FF, partition | positive | -16.4 ps (263 endpoints, `own_owner` and other top-side inputs) | sign-off of mc_channel on 6028c52 |
| Setup at SS, top | positive | passes in both modes | sign-off of thelxinoe_mc on feab995 |
| Hold, top | positive | func -9.5 ps at FF (2 endpoints), -0.9 ps at TT (1); shift -474 ps at SS (89 endpoints) and ahb output hold -192 ps | sign-off of thelxinoe_mc on feab995 |
| Router violations | none | partition 15,098 after two passes; top 2,344 after three | runs mc_channel_route_7 and thelxinoe_mc_route_3 |
| `mc_clk` insertion delay | at most 600 ps | 543.1 ps at SS, 362.1 ps at FF | `make top-clock` on both final databases with the flow's SPEF |
| Skew within a partition | 80 ps | 51.6 ps at SS, 47.5 ps at FF | `make top-clock`, same databases |
| Skew across the hierarchy | 100 ps | 87.1 ps at SS, 61.3 ps at FF | `make top-clock`, same databases |
| Regional gate outputs | within 25 ps | 0.7 ps at SS, 0.6 ps at FF | `make top-clock`, same databases |
| Gate-enable slack, both modes and corners | positive | all positive, hold +236.3 ps worst | `make top-clock`, same databases |
| SRAM clock ahead of its input registers | 40 to 60 ps | 26.0 to 55.3 ps at SS, six SRAMs under 40 ps (missed); 47.4 to 58.9 ps in the tree stage's prediction | `make top-clock`, same databases |
| Flat timing across the hierarchy | positive | func: setup -92.1 ps at SS (528 endpoints, the partition's own `u_wr_path.fetched`), hold -13.3 ps at FF (290 endpoints, top input ports into `u_wbuf*` and `u_port*`); shift: hold -474.2 ps at SS (91 endpoints) and -269.8 ps at FF (490), from the cloned `hclk` root mux, and shift setup passes | `make flat-timing` on feab995 |
| Partition utilization at start | 58% | 57.9% (66% after routing) | `make check-targets`; final report of route run 7 |
| Top channels | at most 12 um | 11.95 um | `make check-targets` |
| SLVT share | at most 25% | partition 10.4%, top 5.9% | `make check-targets` on the final databases |
| Static IR drop, top + partition | 2.5% (2.0 + 0.5) | partition 0.21% (VDD) and 0.24% (VSS); top 1.50% (VDD) and 1.46% (VSS) from the ir check's log; summed 1.71% and 1.70% | sign-off `ir` of both levels; `make check-targets` reads both reports and fails until the top's exists |
| Throughput, worst channel | at most 2.0 cycles per line | 10.18 cycles per line | testbench `+test=workload`, sign-off of mc_channel on 6028c52 |
| Coverage, lines and branches | 90% | 99.9% of lines and 98.9% of branches | sign-off `coverage` of mc_channel on 6028c52; the top's passes on feab995 |
| Mutants caught, partition | 26 of 30, 14 of 20 | 26 of 30 and 14 of 20 | `signoff run signoff/mc_channel.toml --only mutants` on 26c10ac |
| Mutants caught, top | 26 of 30, 14 of 20 | 24 of 30 and 14 of 20 | CI's `signoff run --only ...,mutants` on 50ea1d2 (25 of 30 on a460aa2) |
| Ownership result to its queue entry | within 8 cycles | 4 cycles by construction | Specification, Ownership pipeline |
| Synthesized size, partition | 78,000 cells (1.5 x 52,000) | 79,793 in all, 72,869 logic cells (sign-off `size` passes) | sign-off of mc_channel on 6028c52 |
| Synthesized size, top | 54,000 cells (1.5 x 36,000) | 62,213 cells, buffers and ties aside, over the ceiling | sign-off of thelxinoe_mc on feab995 |

Closed:

- specification, interface, protocol models, review table and reference model (doc/, model/)
- full RTL of both levels, frozen at e103fe4, and the top-level testbench with twelve runs that all pass
- coverage of lines and branches in CI, and the four-state X check (`make xcheck`)
- both flows on a designed floorplan, with scan chains swapped and stitched by our own scripts, pin registers at their pins, and gated clock groups balanced by our own tree hooks
- both levels through detailed routing to a final database and GDS, the partition's GDS merged into the top's
- the partition's whole sign-off run in both modes, recorded in `runs/signoff.csv` and its run record
- the top's own trunk, regional gates, gate and tap balance, tree, `hclk` port buffer and shift-mode balance of `hclk` against `mc_clk`
- clock targets on the routed databases except the SRAM lead: insertion, skew within the partition and across the hierarchy, regional gate outputs and gate-enable slacks (`make top-clock`)
- scan shift of both final netlists: every chain returns its pattern, 4 chains and 19,105 flops in the partition, 4 chains and 18,965 flops at the top (`make scan-shift`, `make scan-shift-top`)
- flat timing across the hierarchy as a script (`make flat-timing`), and the other own checks, each seen to fail on its bad inputs
- the partition's mutants (26 of 30 and 14 of 20)
- `make signoff`, which rebuilds both levels to GDS and runs sign-off and the own checks; it has not been run through in one piece, since each level was built and judged in its own steps

Open, each listed in `signoff/pending` with its figure where sign-off judges it:

- detailed routing at both levels, which lvs and routing show as shorts and rule misses and drc as rule items in the partition's west half; the partition's violations gather over its dense register arrays, so cell padding or lower density there comes before more router passes
- the top was routed with the partition's older abstract: the database takes the partition's LEF at synthesis, and run 3 restarted at the floorplan, so the master kept the obstruction edge at 0.72 um where the final abstract has 0.097 um; synthesis now counts the abstract among its inputs
- partition timing: setup on `u_wr_path.fetched`, output setup on `ret_data`, input hold, 169 slew pins and 13 clock pins over 60 ps at TT, all for an ECO on the routed database
- the partition's `rtl` check: synthesis folds register arrays into wide words (`line_buffer`, 128 x 64, into 2 x 4,096) whose names collide with the RTL's elements, so the check pairs the wrong registers; mapping arrays to registers ahead of `synth` keeps the names, and takes effect at the next synthesis
- the top's shift hold: the tree builder cloned `hclk`'s root mux and a clock gate, and the clone's 31 registers take `scan_clk` without the shift delay (0.33 ns against 1.02 ns)
- the SRAM lead: six of twelve under 40 ps at SS, where the tree stage predicted 47 to 59 ps with a fixed 60 ps allowance for routing
- throughput: 10.18 cycles per line against 2.0, limited by row misses whose activates hold the four queue entries; 2.0 is also the DRAM bus peak, which refresh alone (7.6%) puts out of reach over a window that contains a refresh
- size of the top: 62,213 cells after synthesis against 54,000
- the top's mutants: 24 of 30 over all modules against 26; two survivors cannot be reached, two leave every output unchanged, one changes only when an idle subchannel refreshes, which the specification leaves free, and 27 survives since the bench changes of 26c10ac and needs a better test
- the top's whole sign-off run to its end and its recorded figures, and then `make check-targets`, whose IR row reads both reports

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
