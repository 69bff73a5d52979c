# Thelxinoe-MC

Thelxinoe-MC is a four-channel DDR5 memory controller with ownership tracking, built in ASAP7 for 900 MHz (`mc_clk`, 1.111 ns).
Each channel is one hardened partition, `mc_channel`, placed four times as `u_ch0` to `u_ch3`, and drives a DDR5 RDIMM channel of two 40-bit subchannels through DFI 5.0 at 1:2.
The top, `thelxinoe_mc`, holds the four mesh-stop port pairs, the write buffers and ownership caches in twelve SRAMs, the AHB-Lite register slave, the clock trunk with its four regional gates, and the reset synchronizers.

![Top level after detailed routing](doc/images/thelxinoe_mc_route.png)

![Partition after detailed routing](doc/images/mc_channel_route.png)

The pictures are the top after detailed routing in run thelxinoe_mc_route_4, of earlier RTL, as the flow's final report draws it, and the partition of the present RTL in route run 21, drawn by `flow/common/picture.tcl` from its final database after the ECO. The top shows the four partitions in the south row around the PLL keep-out, and the SRAM groups with the top's logic in the north band, with 2,282 router violations left after three passes along the north band's south edge and at the SRAMs' pin edges. The partition of route run 21 has no router violation left.

## Status

The figures below come from main at the commit that last changed this section, and each names its run.

**Not signed off.** Neither level gives SIGNOFF PASS. The partition of the present RTL has been laid out from an empty build folder through its three-round ECO (route run 21), and its whole sign-off run gives SIGNOFF FAIL on setup at SS (-6.2 ps on 5 `wbf_data` pin registers) and on its mutants (25 of 30, 26 needed), with every other check passing. The top of the present RTL has been taken to global routing on views of that partition's final database (run thelxinoe_mc_grt_18), where hold is met and setup misses by 16.3 ps on one path inside `u_cfg_sync` on the flow's own timing; it has not been routed. Release 1.0 has not been made.

RTL changes since route run 16, each with a bench case that fails on the RTL before it:

- A snoop never reaches an agent before the read data of that agent's read for ownership: the port holds each snoop until the read beats that were in the top when it arrived have been taken, and an owner's install and write-back wait until its data has left the partition (run `ownership`, its race cases).
- A written release ends the ownership that the same agent's older `RDO`s of the line would grant: those `RDO`s become `RD` in their queue entries and return slots (run `ownership`).
- `RD` and `WR` drive CA10 high, `WR` drives CA11 high, `REFab` and `SRE` drive CA9 high, and `MRW` to MR0 carries burst length 16 and the CAS latency code of `RLAT` (the DDR5 model of the testbench decodes CA as JESD79-5 does, in every run).
- An I/O write holds its bank against core `RD` and `WR` while it waits for its `PREpb`, also when its next command is its probe and when it waits in a return slot, and a core write that a request waits on holds core reads through `T_RTW` (run `dram_rules`).
- A core write that a request waits on keeps other core requests from `ACT`, `RD` and `WR` to its bank while it waits for its `PREpb` and `ACT`, so a stream of reads to the open row no longer holds it back (run `ordering`, a write to a closed row under row hits of its bank; before the mend its `WR` came 256 cycles after the waiting read, against a bound of 55).
- No controller update starts while a subchannel owes a fifth refresh or is closing its banks for `REFab` (run `dram_rules`).
- Snoops have credits of their own (`oev_snoop_credit`), so snoops held by the mesh stop only snoops and the requests parked behind them; before, eight held snoops stopped every write command of the channel (run `backpressure`).
- The top's ECO times the shift mode with the clock gates open, so its list of shift hold endpoints holds the gated registers that sign-off times.
- A channel that holds a parked request is not idle: the partition reports it on `pm_parked`, and a request that parks as the port closes for self-refresh makes the top drop `pm_sr_req` and open the port again, so the release that ends the park can enter (run `self_refresh`, a late answer to a directed snoop with `SR_IDLE` 256 and 0; before the mend the channel hung in its self-refresh entry).
- The partition raises `pm_sr_ack` only once no DFI update is under way, so a PHY update requested just before `SRE` is never left acknowledged while `ch_clk` is stopped (run `self_refresh`, PHY update requests 3 to 34 cycles after the port closes).

Layout of the present RTL:

- Route run 21 (runs/mc_channel_route_21.rst) took the partition from synthesis to its final stage on the flow of 25828d3 (`make ch-final CH_CORES=12` on b6c3159), then through three ECO rounds on 3f1acb4 (`make ch-eco CH_CORES=8`). Synthesis to global routing repeated route run 20 exactly (92,047 cells; global routes at setup +5.0 ps at SS and hold -14.2 ps at FF, no overflow). Detailed routing ended clean after nine passes in 28 minutes on 12 threads, and the final stage reads -9.9 ps at SS (10 endpoints) and -11.5 ps at FF (86) on extracted parasitics.
- The ECO's useful skew keeps the clock of every register on a path from a port, scan inputs included, and its delay-cell step mends endpoints within the 6 ps hold margin. Its rounds read, on the flow's extraction: -23.0 ps at SS and -2.4 ps at FF after the first, -21.5 ps and +3.7 ps after the second, and -6.1 ps (5 endpoints) and +4.5 ps after the third, which first takes out delay cells that paths short of setup no longer need for hold. Each round routed clean on its first start. The database after the third round (variant `eco`) is the one that the views and sign-off read.
- Every setup miss left is a `wbf_data` pin register behind delay cells for hold. Their clock leaf is mostly wire, so it comes 34 ps before the mean of the port registers at SS and 51 ps after it at FF, and the window between setup at SS and hold at FF is about as wide as the error of one ECO round's estimates.
- The top went from synthesis to global routing with its reset synchronizers beside their pins (run thelxinoe_mc_grt_17, on views of route run 21 before detailed routing), and again from its tree on views of route run 21's final database (run thelxinoe_mc_grt_18): 85,187 cells, no overflow, setup -16.3 ps (1 endpoint, inside `u_cfg_sync`) at SS and hold +4.5 ps at FF. The recovery of `mc_rst_n` into its synchronizer, which missed by 23.4 ps in run thelxinoe_mc_grt_16, is met. The last detailed route of the top, on views of route run 19 (earlier RTL), was stopped in its third pass with 6,073 violations.

Runs and commits behind the figures:

- partition layout: route run 21 (b6c3159 to the final stage, ECO rounds on 6feccc1 and 3f1acb4); earlier runs and trials are in runs/
- partition sign-off: `signoff run signoff/mc_channel.toml --record -j 4` on 3f1acb4 (route run 21's final database, alone on the machine, 61 minutes; SIGNOFF FAIL). Lock, placement, size, structure, design, crossings, grid, lvs, equiv, bench, electrical, parasitics, corners, coverage, power, routing, ir, gatesim, exceptions, constrained, sdc, rtl and drc (52 of 260 windows) pass. Slack fails on setup at SS in the functional mode (-6.2 ps on 5 of 39,987 endpoints, `wbf_data[34]` into `u_wr_path.pin_data[34]`); hold passes in both modes at every corner. Mutants fail at 25 of 30 (4 others proved equivalent, control passing). Clocks and slack also failed on the pending rows for hold at FF and port skew at SS, which no longer had a miss and are removed. The goal on the outline stays open, and runs/signoff.csv holds the run's figures. The setup and mutant misses are now pending rows
- top layout: runs thelxinoe_mc_grt_18 (tree to global routing on views of route run 21's final database) and thelxinoe_mc_grt_17 (7584c65, synthesis to global routing); route run 4 (6acfda7), the last routed top, of earlier RTL
- top sign-off: `signoff run signoff/thelxinoe_mc.toml --record -j 8` on 6ba2ef5 (route run 3), of earlier RTL
- RTL and bench: `.ci/run` on clean clones of 7584c65 and of bac2496 with an empty HOME (exit code 0 both times; bench 17 of 17 and coverage pass, and the top's mutants stay open at 25 of 30 with the same five survivors; no survivor was judged equivalent, since the step that tries them was killed (yosys exited with -9) beside the partition's ECO on 7584c65 and, alone on the machine on bac2496, reported the design too large); `make formal` and `make model-test` pass in it; `make model` on 60542e9
- own checks: `make check-floorplan-selftest` and `make top-check-floorplan` in `.ci/run` on 7584c65 and bac2496; `make top-clock` and `make scan-shift-top` on route run 4; `make check-targets` on route run 3; `make flat-timing` on feab995 (route run 3); `make scan-shift` on route run 8

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, partition | positive | -6.2 ps on 5 `wbf_data` pin registers in sign-off on route run 21's final database (the flow's extraction: -9.9 ps before the ECO, -6.1 ps after its third round); met in the shift mode and at TT and FF | sign-off on 3f1acb4; route run 21 |
| Hold at FF, partition | positive | met in both modes at every corner in sign-off on route run 21's final database (the flow's extraction: -11.5 ps before the ECO, +4.5 ps after its third round) | sign-off on 3f1acb4; route run 21 |
| Slew, partition | 320 ps | none over | sign-off electrical check on 3f1acb4 (route run 21) |
| Setup at SS, top | positive | -16.3 ps (1 endpoint, inside `u_cfg_sync`) on global routes on views of route run 21's final database | run thelxinoe_mc_grt_18 (flow's own timing) |
| Hold, top | positive | func +4.5 ps at FF on global routes on views of route run 21's final database; shift -33.3 ps at SS on an earlier trial's global routes | runs thelxinoe_mc_grt_18 and thelxinoe_mc_grt_6 (flow's own timing) |
| Router violations | none | partition: 0 after detailed routing and after each ECO round, and sign-off's routing check passes (route run 21); top not routed on the present RTL | route run 21; sign-off on 3f1acb4 |
| Global-route overflow | none | partition 0 and top 0 on the present RTL | route run 21, run thelxinoe_mc_grt_18 |
| `mc_clk` insertion delay | at most 600 ps | 543.0 ps at SS, 368.6 ps at FF | `make top-clock`, route runs 4 and 7 |
| Skew within a partition | 80 ps | 51.6 ps at SS, 47.5 ps at FF | `make top-clock`, route runs 4 and 7 |
| Skew across the hierarchy | 100 ps | 68.8 ps at SS, 57.0 ps at FF | `make top-clock`, route runs 4 and 7 |
| Regional gate outputs | within 25 ps | 0.6 ps | `make top-clock`, route runs 4 and 7 |
| SRAM clock ahead of its input registers | 40 to 60 ps | 58.0 to 111.9 ps at SS (missed) | `make top-clock`, route runs 4 and 7 |
| Flat timing across the hierarchy | positive | func setup -92.1 ps at SS, hold -13.3 ps at FF; shift hold -474.2 ps at SS | `make flat-timing` on feab995, route run 3 |
| Partition outline | goal 23,400 um2 | 25,350 um2 (128.088 x 197.910 um) at 58% (goal open in sign-off) | sign-off on 3f1acb4 (route run 21) |
| Top die | goal 177,500 um2 | 188,408 um2 (643.734 x 292.680 um) on route run 21's partition; 177,447 um2 on route run 8's | runs thelxinoe_mc_grt_18 and thelxinoe_mc_grt_6 |
| Partition utilization at start | 58% | 58% (65% after the tree) | route run 9's floorplan and tree reports |
| SLVT share | at most 25% | partition 9.7% (route run 8), top 5.94% (route run 3) | final report of route run 8; `make check-targets` |
| Static IR drop, top + partition | 2.5% (2.0 + 0.5) | summed 1.71% (VDD) and 1.70% (VSS) | `make check-targets` on route runs 7 and 3 |
| Throughput, worst channel | at most 2.0 cycles per line | 2.000 on the read and write streams, 2.164 with refresh counted, 9.494 mixed | sign-off bench in `.ci/run` on f91663d (run `+test=workload`) |
| Coverage, lines and branches | 90% | 100.0% and 99.5% | sign-off `coverage` in `.ci/run` on f91663d |
| Mutants caught, partition | 26 of 30, 14 of 20 | 25 of 30 over all modules (4 others proved equivalent), control passing, on the present RTL | sign-off on 3f1acb4 (route run 21) |
| Mutants caught, top | 26 of 30, 14 of 20 | 25 of 30, with the survivors of 60542e9; control 15 of 20 | sign-off `mutants` in `.ci/run` on f91663d (11 minutes) |
| Synthesized size, partition | 109,500 cells (1.5 x 73,000) | 92,047 cells in all (13,048.7 um2); sign-off `size` passes | route run 21's synthesis; sign-off on 3f1acb4 |
| Synthesized size, top | 93,000 cells (1.5 x 62,000) | 85,621 cells in all (sign-off `size` passes) | `signoff run --only size` on the top's synthesis of the RTL of e22c1e8 |

Closed:

- the recovery of `mc_rst_n` into its synchronizer at the top: the reset synchronizers and their port buffers now sit beside their pins on the west edge (met on global routes in runs thelxinoe_mc_grt_17 and 18)
- the partition's hold and port skew in sign-off: both pass in route run 21's whole sign-off run, with the ECO's useful skew keeping the clock of scan-input registers and its delay-cell step mending endpoints within the hold margin
- the ownership races, the DDR5 command encoding, the bank and turnaround holds (a waited-on core write's included), the refresh guard against controller updates, held snoops, and the self-refresh entry with a parked request or a PHY update under way, each mended in the RTL with a bench case that fails before it (see above)
- Interface, section Ownership: the mesh may hold a snoop only until read data that left the port ahead of it has reached its agent, since a `snp_ready` that waits on a request to the controller can deadlock
- the partition ECO's stalled route (a second route in the same session after DRT-1231): the ECO starts again with the pin's net listed, and routed clean on route run 18's trial and on route run 19's first round
- pending rows keyed to the items they name (check, mode and corner for slack, slew items, routing rules, lvs shorts, the M7 drc rules, the partition in levels, the overall mutant draw), each saying whether it was measured on the present RTL, so that a new miss fails
- the top's floorplan check: keep-out size and place on the south edge, the pin side of every port group, channel widths including the write-buffer pairs, macro overlap and orientation, seen to fail on a bad input of each kind, in CI on the top's pin placement and in `make signoff`
- specification, interface, protocol models, review tables and reference model (doc/, model/)
- the throughput target: 2.000 cycles per line on both streams of the workload run, after the ownership-cache rate fix and `QUEUE_DEPTH` 5
- the refresh interval of `T_REFI` cycles and the fifth owed refresh against the banks and against controller updates
- full RTL of both levels and the top-level testbench, whose seventeen checks all pass at sign-off's seed
- coverage of lines and branches in CI, and the four-state X check (`make xcheck`)
- both flows on a designed floorplan, with scan chains swapped and stitched by our own scripts, pin registers at their pins, and gated clock groups balanced by our own tree hooks
- `make views` for both levels with its read-back check and self-test, each timing view written in a session of one corner
- clock targets on routed databases except the SRAM lead, scan shift of the final netlists, flat timing as a script, and the other own checks, each seen to fail on its bad inputs

Open, each listed in `signoff/pending` with its figure where sign-off judges it:

- the partition's setup at SS: -6.2 ps on 5 `wbf_data` pin registers in sign-off on route run 21's final database, whose clock leaf leaves too narrow a window between setup at SS and hold at FF (under its pending row)
- the partition's mutants: 25 of 30 on the present RTL, one short of 26, with survivors in the hold logic of `txn_handler`, the bank lookup of `rd_path` and the timers of `bank_state`; no bench case has been written for them yet (under its pending row)
- the top's setup miss on global routes inside `u_cfg_sync` (-16.3 ps at SS, `access_addr[7]` into `state[4]`, run thelxinoe_mc_grt_18), then its detailed routing, ECO and sign-off on views of the partition's final database; the last detailed route of the top was stopped with 6,073 violations on earlier RTL
- the top's mutants: 25 of 30 over all modules on the present RTL (`.ci/run` on f91663d and on 7584c65) as on 60542e9, one short of 26. The `dram_rules` run now catches survivors 27 and 28 of the draw on 85b3370, in the new hold logic. Survivor 5 reads slot 8 of the return slots for subchannel 0, which only subchannel 1 requests ever take, so no input reaches it (by reading, with no proof); 0 and 8 are unreachable by the unit proofs `own_cache_fill` and `wr_path_line_read`, 14 is a write-buffer slot above the 45 that can ever be in use (specification, Write buffer), and 15 (`u_wbuf3.u_low`'s chip enable held on) only writes the holding register's line again into its own slot. No bench case can catch any of the five, so the bench stays at 25 on this draw
- the top's slew after the tree (the SRAM clock drivers' inputs fed over about 210 um by each half's SRAM tap), the SRAM lead, and the M7 trunk rule, last judged on earlier RTL
- both die-area goals, which the outline at 58% misses since `QUEUE_DEPTH` 5 (the present RTL adds about 4% of cell area to the partition)
- flat timing on final databases of both levels, and the top's hand-off views; the partition's views were written from route run 21's final database and read back clean (`make views-ch`, then `make views-check-one VIEWS_DESIGN=mc_channel` and `make views-same-abstract`, on 3f1acb4)
- `make signoff` in one piece from an empty build folder within 6.5 hours

Weaknesses found and not mended:

- Parked requests keep their return slots, so once all eight slots of a subchannel are parked, new reads of that subchannel wait for a release or a park time-out. A mesh that made `snp_ready` wait on a request to the controller could then deadlock, so Interface, section Ownership, allows the mesh to hold a snoop only until read data that left the port ahead of it has reached its agent.
- Only one bank is held per subchannel for releases and I/O writes (a release's first, then the offered slot's, then the lowest slot's), so with two I/O writes waiting for `PREpb` on different banks of one subchannel one of them is not protected.
- A fifth owed refresh that falls due while a controller update's request is already high, or during a PHY update, waits for that handshake (2 to 10 cycles past the bound in a probe); Interface says the bound moves out by the cycles held.
- The Murphi models do not model an owner's `RDO` racing its own release, snoops against read data, or the dropped-snoop rule; the documents say what they leave out.
- An owner whose line has left the cache, which sends an `RDO`, is snooped, releases and has the `RDO` replay, has no bench case.
- The bank and turnaround holds are registered, so a core `RD` that is already legal can leave one or two cycles after a hold starts.
- The beats of a line do not always leave the partition in consecutive cycles (a write-back reading the return buffer, or no return credit, holds beat 1); Interface says only that they leave in order.
- The hold of a waited-on core write is checked in one case of the `ordering` run, which writes without a probe; its probe read and its write from a return slot have no bench case, and the DDR5 model's running bank-hold check covers I/O writes only.
- The ECO cannot fit the windows of port registers whose clock is late against the mean at FF and early at SS (a delay cell adds about 2.3 times as much at SS as at FF): on route run 21 these are the `wbf_data` pin registers, whose leaf is mostly wire. A leaf for them whose delay scales with the corners as the others do has not been tried. The ECO's slow-corner estimates for the nets it changes are still 10 to 30 ps optimistic with the fitted wire values (+3.6 ps against -6.1 ps in route run 21's third round, -8.7 ps against -23.0 ps in its first).
- Detailed routing of the partition does not repeat exactly on the same global routes and thread count: route run 21 took nine passes where route run 20 took eight, and its final stage read -9.9 ps at SS against -14.5 ps.
- The ECO's useful skew is judged on estimates for the new clock nets, and its clock copies on a routed clock tree can add long input wires; route run 19's second ECO was not compared with a run without them.
- The partition's resumed route (`route_resume.tcl`) still retries in the same session after DRT-1231, which left the ECO's stalled route; it was not used on route run 19.
- The self-refresh cases see the clock stop only through `TOP_STATUS` reads, their PHY update requests fail on the RTL before the mend only at 20 and 21 cycles after the port closes, a PHY update requested in self-refresh is not checked after the next wake, and their timings do not change with `+seed`. The path in which a request parks just as the port closes (`CHANNEL_SR_REQ` back to `CHANNEL_RUN`) is reached by the bench (branch coverage of `.ci/run` on f91663d), but no case checks its outcome on its own.
- The top's `pm_parked` path has no spare cycle on a broadcast park that ends on its time-out: `pm_sr_req` falls in the cycle in which the partition could first leave its drain, by reading of the RTL (not simulated). A partition that had left its drain would then enter self-refresh and leave it at once, since `pm_sr_req` is low, and the port would open again when `pm_ready` rises.
- Earlier listed and still open: write-buffer slots 43 and 44 are not reached by any run (the write-buffer fill takes slot 42 in every channel), `RELEASE_RESERVE` never binds in the bench, the DRAM model does not flag a read overtaking a write, and the write-buffer slot count rests on pipeline constants.

## Release

Release 1.0 has not been made, and no commit is tagged. It is to be built by one `make signoff` from a clean clone of the release commit, recorded in runs/ with its wall time and each level's verdict, and tagged `v1.0`. Neither level has a final database of the present RTL to release from.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS counts as signed off.
It also needs OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, SymbiYosys with Yices, Verilator, Icarus Verilog, Python 3 with pytest, and, for the protocol models only, `rumur` (Debian package).

## Use

| Command | What it does |
|---|---|
| `make -j2 ci` | what CI runs: model tests, the unit proofs, floorplan check self-test, `signoff run --only lock,design,bench,coverage,mutants`, the partition flow through global placement with its floorplan check, top synthesis, `signoff run --early` on both levels, and the top flow through pin placement with its floorplan check |
| `make formal` | proofs on single units (`tb/formal/`, SymbiYosys) |
| `make model` | the Murphi protocol models (outside CI, about 95 s) |
| `make ch-place`, `make top-place` | each level through global placement, a database after each stage |
| `make ch-final`, `make top-final` | each level to GDS, a database after each stage and after each pass of the detailed router; a stage is redone when its inputs' content changes, and a detailed route stopped part way goes on from its last pass |
| `make ch-final ROUTE_AS_IS=run1/drt_iter16.odb` | a trial that takes the named pass database as routed, with its violations, so that the later stages can be tried; remove `5_2_route.odb` to go on routing |
| `make ch-eco` | after `ch-final`, the partition's ECO on its final database and extraction (clock leaves, slew, setup and hold), routed and written to GDS as the flow variant `eco` |
| `make top-eco` | after `top-final`, the top's ECO on its final database and extraction (SRAM clock lead, slew, setup, hold in both modes), routed and written to GDS as the flow variant `eco`; the shift mode is timed in sessions of its own before and after |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff run` on each, every own check below and the hand-off views (hours, outside CI) |
| `make checks` | X check, scan shift of both levels, target check |
| `make top-check-floorplan` | the top's floorplan check on its pin placement database: keep-out size and place, pin side of every port group, channel widths, macro overlap and orientation |
| `make top-clock` | clock report: insertion, skew within each partition and across the hierarchy, regional gate outputs, gate-enable slacks, at SS and FF |
| `make flat-timing` | flat timing of both levels' final netlists and SPEF, both modes, SS and FF |
| `make views` | hand-off views of both levels from their final databases into `build/views/` (GDS, LEF abstract, Liberty for each mode and corner, netlists with and without supply ports, SPEF, SDC), read back in a fresh OpenROAD session (Integration, section "Views") |
| `make checks-selftest`, `make check-floorplan-selftest`, `make flat-timing-selftest`, `make views-selftest` | each own check failing on its bad inputs |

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
