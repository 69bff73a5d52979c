# Thelxinoe-MC

Thelxinoe-MC is a four-channel DDR5 memory controller with ownership tracking, built in ASAP7 for 900 MHz (`mc_clk`, 1.111 ns).
Each channel is one hardened partition, `mc_channel`, placed four times as `u_ch0` to `u_ch3`, and drives a DDR5 RDIMM channel of two 40-bit subchannels through DFI 5.0 at 1:2.
The top, `thelxinoe_mc`, holds the four mesh-stop port pairs, the write buffers and ownership caches in twelve SRAMs, the AHB-Lite register slave, the clock trunk with its four regional gates, and the reset synchronizers.

![Top level after detailed routing](doc/images/thelxinoe_mc_route.png)

![Partition after detailed routing](doc/images/mc_channel_route.png)

The pictures are the top and the partition after detailed routing, in runs thelxinoe_mc_route_2 and mc_channel_route_7, as the flow's final report draws them. The top shows the four partitions in the south row around the PLL keep-out, and the SRAM groups with the top's logic in the north band. The white crosses are the routers' remaining violations: 3,437 at the top, in the north band and at the partitions' north edges, and 15,098 in the partition, over the dense register arrays in its west half.

## Status

**Not signed off.** Both levels have been through detailed routing to a final database and GDS once, in runs mc_channel_route_7 and thelxinoe_mc_route_2. The router was stopped after two passes at each level, so both layouts still carry routing violations, and the sign-off runs below fail on them. Figures come from commit 2ff4fbd for the partition's global and detailed routing and 3342b4c for the top's tree and global routing, unless a row names another. The RTL has not changed since e103fe4.

Sign-off ran on the final databases of commit 1681a2b, with `signoff run NAME.toml --record`.

- `mc_channel`: the whole run was stopped twice by the machine's out-of-memory killer, after 9 and 59 minutes, while the top's router and then the top's sign-off shared the 47 GB. By then these checks had reported. Passed: lock, placement, size, structure, design, crossings, grid, equiv, parasitics, corners, power, bench, coverage and ir. Failed: lvs (550 shorts), routing (24 of 28 rule items), slack (setup -99.1 ps at SS, hold -16.4 ps at FF) and electrical (169 pins over the slew limit at SS). The first start had failed structure on 28 unread inputs, the spare read-data lanes, which are now listed. Not reached: drc, gatesim, rtl, clocks, sdc, constrained, exceptions, mutants and the project checks (levels, goals, record); a run of those alone with `--only` was stopped by the same limit.
- `thelxinoe_mc`: the whole run (`-j 3`) was still running when these figures were written, 75 minutes in, and had reported these checks. Passed: lock, placement, design, equiv, grid, parasitics, corners, coverage, power, bench and gatesim (the bench on the synthesized and final netlists). Open: size (62,213 cells against 54,000, on the pending list). Failed: structure (160 constant DFI outputs and `ahb_htrans[0]`, now listed with the specification's reasons), crossings (`scan_in` into the partitions in func mode, now listed as static), lvs (111 shorts), electrical (9 slew pins, no port buffer on `hclk`), slack (functional hold -38.9 ps at FF, shift-mode hold, recovery and output hold) macros (the partition's final LEF differs from the one the top was routed with) and routing (26 of 30 rule items). ir could not judge VSS, because the bump file predated the floorplan; VDD dropped 1.67%. Not reported by then: drc, rtl, mutants, clocks, sdc, constrained, exceptions and the project checks.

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
| Partition utilization at start | 58% | 57.9% (66% after routing) | `make check-targets` on the final databases of this pass; final report of route run 7 |
| Top channels | at most 12 um | 11.95 um | `make check-targets`, same databases |
| SLVT share | at most 25% | partition 10.4%, top 5.9% (final databases) | `make check-targets`, same databases; its IR row fails until both sign-off reports exist |
| Static IR drop, top + partition | 2.5% (2.0 + 0.5) | partition 0.21% (VDD) and 0.24% (VSS), top 1.67% (VDD), VDD summed 1.88%; the top's VSS not judged (a bump feed point lay outside the die) | sign-off `ir` of both levels on 1681a2b |
| Throughput, worst channel | at most 2.0 cycles per line | 10.18 cycles per line | testbench `+test=workload`, `make signoff-function` on dc758dc |
| Coverage, lines and branches | 90% | 99.9% of lines | `make signoff-function` on dc758dc |
| Mutants caught | 26 of 30, 14 of 20 | 25 of 30, 13 of 20 | `make signoff-function` on dc758dc |
| Ownership result to its queue entry | within 8 cycles | 4 cycles by construction | Specification, Ownership pipeline |
| Synthesized size, partition | 78,000 cells (1.5 x 52,000) | 72,869 logic cells, 79,793 in all (sign-off `size` passes) | `signoff run` of mc_channel on 1681a2b |
| Synthesized size, top | 54,000 cells (1.5 x 36,000) | 62,213 cells, buffers and ties aside, over the ceiling | `signoff run` of thelxinoe_mc on 1681a2b |

Closed:

- specification, interface, protocol models, review table and reference model (doc/, model/)
- full RTL of both levels, unchanged since e103fe4, and the top-level testbench with eleven runs that all pass
- coverage of lines and branches (99.9% of lines, sign-off `coverage` passes, in CI), and the four-state X check (`make xcheck`)
- both flows on a designed floorplan, with scan chains swapped and stitched by our own scripts, pin registers at their pins, and gated clock groups balanced by our own tree hooks
- both levels through detailed routing to a final database and GDS, the partition's GDS merged into the top's (runs mc_channel_route_7 and thelxinoe_mc_route_2)
- the top's own trunk, regional gates, gate and tap balance, and tree
- `make signoff`, which rebuilds both levels to GDS and runs sign-off and the own checks (not yet run through in one piece)
- flat timing across the hierarchy as a script (`make flat-timing`), seen to fail on its bad inputs
- scan shift of both final netlists (`make scan-shift`, `make scan-shift-top` on 1c76bee): every chain returns its pattern, 4 chains and 19,105 flops in the partition, 4 chains and 18,965 flops at the top
- clock targets on the routed databases: insertion, skew within the partition and across the hierarchy, regional gate outputs and gate-enable slacks (`make top-clock`); the SRAM lead is still open

Open, each listed in `signoff/pending` with its figure where sign-off judges it:

- sign-off runs to the end at both levels: the partition's whole run needs the machine to itself (its main process alone reached 16 GB), and its drc, gatesim, rtl, clocks, sdc, constrained, exceptions and mutants have not run on this layout; the top's drc, rtl, mutants, clocks, sdc, constrained and exceptions had not reported when the session ended
- detailed routing: 15,098 violations left in the partition and 3,437 at the top after two router passes, which sign-off's lvs and routing show as shorts and rule misses; the partition's violations gather over its dense register arrays
- partition timing: setup -99.1 ps at SS on `u_wr_path.fetched` behind a 36 fF wire, output setup -31.0 ps on `ret_data`, hold -16.4 ps at FF on top-side inputs, and 169 slew misses, all for an ECO on the routed database
- top timing: functional hold -38.9 ps at FF on partition outputs into `u_port*.event_addr`; in shift, hold on hclk-domain registers into mc_clk-domain ones (-535 ps), recovery from `mc_rst_n` (-2.79 ns) and output hold on `ahb_hresp`, which the shift constraints do not yet set apart; 9 slew misses, and no port buffer on `hclk`, whose root mux the tree builder cloned
- SRAM clock lead: 83.3 to 130.8 ps on the routed databases against 40 to 60 ps; the trim in the tree stage (added after this pass) aims by the estimate, which read about 60 ps less
- flat timing across the hierarchy (`make flat-timing` on 1f5b002, with sign-off's top netlist and SPEF and, for the partition, sign-off's netlist with the flow's SPEF, since the stopped run left none): func at SS setup -97.5 ps (530 endpoints, worst `u_cfg_sync.cfg_addr[5]` into `u_ch3/u_csr.offset[5]`) and hold -40.4 ps; func at FF hold -49.9 ps (591 endpoints, worst `u_ch1` `oev_addr[22]` into `u_port1.event_addr[22]`); shift at SS setup -2.80 ns (recovery from `mc_rst_n`) and hold -535.5 ps; shift at FF setup -2.48 ns and hold -393.7 ps
- the static IR target: sign-off's ir gave the partition 0.21% on VDD and 0.24% on VSS and the top 1.67% on VDD, 1.88% summed; the top's VSS was not judged, because 32 feed points of the bump file, written from an earlier floorplan, lay outside the die (written again since); `make check-targets` reads both sign-off reports, and the partition's was not written
- throughput: 10.18 cycles per line against 2.0, limited by row misses whose activates hold the four queue entries; 2.0 is also the DRAM bus peak, which refresh alone (7.6%) puts out of reach over a window that contains a refresh
- size of the top: 62,213 cells after synthesis (buffers and ties aside) against 54,000
- mutants: 25 of 30 caught over all modules (26 needed) and 13 of 20 in control logic (14 needed); three survivors cannot be reached, five leave every output unchanged, and four change only behaviour that the specification leaves free
- RTL freeze: not declared yet, because neither level has a whole sign-off run; the RTL has not changed since e103fe4, and no report of this pass called for a change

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
