run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,commit,notes
thelxinoe_mc_place_1,thelxinoe_mc,3_3_place_gp,-0.287,-2253.4,-0.009,0.099,,13241,79921,uncommitted,stand-in partition 97x150; all misses from scan_en in the flow SDC (+0.006 without); routability 1.34 short of target
thelxinoe_mc_place_2,thelxinoe_mc,3_3_place_gp,-0.142,-0.292,-0.009,0.100,,13344,79360,uncommitted,partition placed view 145x224; misses on scan ports across the die; DFI congestion from a band cut by the halo
mc_channel_place_1,mc_channel,3_3_place_gp,-0.385,-149.4,0.003,0,,18900,134553,uncommitted,RVT only; overflow from a trial global route
mc_channel_place_2,mc_channel,3_3_place_gp,-0.065,-0.51,-0.002,,,15379,95872,uncommitted,LVT RVT SLVT; no routability mode; 4 threads; RTL changed since run 1
mc_channel_place_3,mc_channel,3_3_place_gp,-0.037,-0.32,-0.002,,,14199,87129,uncommitted,chains turn back to north edge; annealed pins; 8 threads; 10.5 min
thelxinoe_mc_place_3,thelxinoe_mc,3_3_place_gp,0.030,0.0,-0.015,0.099,,13160,77751,uncommitted,partition placed view 145x224; DFI band with halo rows; 282 congested gcells left in the band; early constrained fails on 160 constant DFI outputs
mc_channel_place_5,mc_channel,3_3_place_gp,-0.176,-13.27,-0.002,,,13026,77969,6f487e6,RTL working tree 05:53; new paths in rd_path and csr; 13.5 min on 8 threads
mc_channel_place_4,mc_channel,3_3_place_gp,-0.056,-1.55,-0.002,,,13884,85297,uncommitted,flat on an RTL copy; modules kept gave -0.138 ns and -14.6 ns TNS; 4 threads each
thelxinoe_mc_place_4,thelxinoe_mc,3_3_place_gp,0.076,0.0,-0.015,0.100,,12042,70712,uncommitted,partition placed view 127x195; 3 congested gcells at global route; SLVT 5.0%; early constrained fails on 160 constant DFI outputs of the partition view
thelxinoe_mc_place_5,thelxinoe_mc,3_3_place_gp,0.070,0.0,-0.015,0.100,,12040,70680,uncommitted,place 4 database from pin placement with routability off; 5.6 min in place of 17; global route alike (2 congested gcells)
mc_channel_place_6,mc_channel,3_3_place_gp,-0.0085,-0.0142,-0.0021,,,13147,79793,e103fe4,QUEUE_DEPTH 4; new address map; narrowed DFI ports; pin flops on wbf_ beats; 6 threads
thelxinoe_mc_place_6,thelxinoe_mc,3_3_place_gp,0.0576,0.0,-0.0145,,,12010,70805,e103fe4,views from mc_channel_place_6; die 621.7x282.7; channels 11.95 um; constant DFI bits tied in the top
mc_channel_route_1,mc_channel,3_3_place_gp,-0.024,-0.15,-0.002,,,13167,79750,e15e40a,RTL working tree 06:46 (snapshot build/flow_ch/rtl_run1); misses only on rd_path outputs
mc_channel_route_1,mc_channel,4_1_cts,-0.035,-0.035,-0.002,,,14785,95406,e15e40a,slow corner; one miss wbf_data_valid to clock gate enable (RTL); 12160 hold buffers; skew 66 ps fast 98 ps slow
mc_channel_route_1,mc_channel,5_1_grt,-0.045,-0.045,-0.007,0,,,,e15e40a,stopped in hold repair (no database); clocks M2-M5; stock M4-M5 clocks gave 229 ps skew and -181 ps hold
thelxinoe_mc_cts_1,thelxinoe_mc,4_1_cts,-0.134,-0.134,-0.157,,,12636,73760,uncommitted,own trunk on place 5 database with 07:13 CTS views; hold repair stopped at RSZ-0060 (17362 endpoints); gate outputs within 1.2 ps; insertion and skew missed through unbalanced gated groups; estimates
mc_channel_cts_2,mc_channel,4_cts,-0.0976,-2.2267,-0.0027,,,,,3488114,placement of e103fe4; misses are wbf_data pin flops placed away from their pins; skew 98.8 ps at SS
mc_channel_route_2,mc_channel,4_1_cts,-0.0984,-4.3489,-0.0070,,,,,8a8ba80,every pin register moved to its pin (1260 flops); 4801 hold buffers; skew 139.5 ps at SS
mc_channel_route_2,mc_channel,5_1_grt,,,,18624,,,,8a8ba80,stopped at extra round 20 of 30; overflow along north and south edges
mc_channel_route_3,mc_channel,4_1_cts,-0.0766,-2.5843,0.0016,,,,,95597aa,wbf_data pin flops only; gate balance (56 buffers); 12875 hold buffers; skew 83.9 ps at SS before repair
mc_channel_route_3,mc_channel,5_1_grt,,,,8110,,,,95597aa,stopped at extra round 10 of 30; overflow within x 0-40 um and y 160-190 um beside the wbf_data pins
mc_channel_route_4,mc_channel,4_1_cts,-0.0210,-0.1016,-0.0088,,,,,a3a73b2,HB delay cells for hold repair; pin flops up to 10 um deep; gate balance 35 buffers
mc_channel_route_4,mc_channel,5_1_grt,,,,2151,,,,a3a73b2,stopped at extra round 15 of 30; overflow below the wbf_data pins (12.3 um of edge)
mc_channel_route_5,mc_channel,4_1_cts,-0.0028,-0.0028,-0.0085,,,,,28c2ce5,wbf_data pins 3 tracks apart (10.2-47.0 um); gate balance 79 buffers
mc_channel_route_5,mc_channel,5_1_grt,-0.0117,-0.0274,-0.0135,0,,,,dc758dc,no overflow (M3 72%); extra design and setup repair after the last legalisation; ch_clk pin redrawn along M4
thelxinoe_mc_cts_2,thelxinoe_mc,4_1_cts,-0.0139,-0.0435,-0.0176,,,,,ec8039d,views of partition route 5 tree; 747 gate delay buffers; HB hold repair bounded at 10%
thelxinoe_mc_route_1,thelxinoe_mc,4_1_cts,0.0057,0.0,-0.0009,,,,,dc758dc,views of partition route 5 global route (ch_clk along M4); 740 gate delay buffers; SRAM lead 25.5-28.6 ps on u_wbuf0 and u_wbuf3
mc_channel_route_5,mc_channel,5_2_route,,,,,60835,,,dc758dc,first router round only (47 min on 8 threads; 30.6 GB); stopped; most violations on M2 and M3
mc_channel_route_6,mc_channel,5_1_grt,,,,412,,,,516b9c3,layer adjustments M2 0.45 M3 0.40; overflow not removed in 30 rounds; stopped in the second set of rounds
mc_channel_route_7,mc_channel,5_1_grt,-0.0265,-0.0367,-0.0037,0,,,,2ff4fbd,layer adjustments M2 0.35 M3 0.30 M4/M5 0.15; no overflow after 10 extra rounds; 61 HB hold cells by the new loop
mc_channel_route_7,mc_channel,6_final,-0.0991,-4.0909,-0.0022,,15098,14948,,1681a2b,two router passes (95 min; 32.7 GB); flow's own extraction; 68 nets renamed apart from instances
thelxinoe_mc_route_2,thelxinoe_mc,5_1_grt,0.0065,0.0,0.0060,0,,,,3342b4c,scan_mode nets repaired after the tree (81 buffers in 22 nets); views of partition route 5 global route
thelxinoe_mc_route_3,thelxinoe_mc,5_1_grt,0.0094,0.0,0.0060,0,,,,9cdcdfc,partition views of route 7 final; hclk port buffer; shift balance 43 delay buffers; SRAM leads aimed at the routed layout; 730 hold buffers at global route
thelxinoe_mc_route_3,thelxinoe_mc,6_final,,,-0.0095,,2344,,,6e8cf8b,three router passes (108 min; 20.4 GB); sign-off on feab995: setup met in both modes, hold -9.5 ps at FF (2 endpoints), shift hold -474 ps from the cloned hclk root mux; whole sign-off on 6ba2ef5 (101 min, -j 8): SIGNOFF FAIL, 18 pass, drc 13 of 16 rule items, rtl passes
mc_channel_grt_8,mc_channel,5_1_grt,-0.2742,-2.3122,-0.0198,0,,15151,94941,e0705fd,first run with arrays mapped before synth (80986 cells in synthesis); overflow removed in 20 extra rounds; delay cells legalised up to 26 um from wbf_data pin registers
mc_channel_grt_9,mc_channel,5_1_grt,0.0050,0.0,-0.0166,0,,14939,95966,a539d72,line buffer strip at 85% and wbf_data pin band at 30% in global placement; PLACE_DENSITY 0.69; hold cells HB2xp67; overflow removed in 4 extra rounds; line buffer box 78% covered (run 8: 92%)
thelxinoe_mc_route_4,thelxinoe_mc,5_1_grt,0.0053,0.0,0.0041,0,,,66598,8dfb668,from synthesis on partition route 7 views; arrays mapped before synth; tree clone of the hclk root mux merged back; shift balance 38 delay buffers; SRAM allowance 39 ps west and 60 ps east; design repair at a 20% slew margin
thelxinoe_mc_route_4,thelxinoe_mc,6_final,,,,,2282,,,6acfda7,three router passes (133 min on 6 threads; 20.2 GB); clock report FAIL on SRAM leads 58.0-111.9 ps at SS; sign-off stopped with the machine: func hold -5.1 ps at FF, shift hold -176 ps at SS, 71 slew pins, 73 lvs shorts; database lost
thelxinoe_mc_grt_5,thelxinoe_mc,4_1_cts,-0.0216,-0.1385,-0.0010,,,121049,,ac4a27e,trial on partition route 8 global-route views; placement estimates; tree builder cloned nothing; SRAM leads predicted 42.8-59.5 ps
thelxinoe_mc_grt_5,thelxinoe_mc,5_1_grt,,,,206,,,,ac4a27e,stopped with GRT-0116 after 30 extra rounds: overflow in the south channel below the DFI pins, from the top's DFI port buffers
mc_channel_route_8,mc_channel,5_1_grt,0.0050,0.0,-0.0166,0,,14939,95966,6acfda7,synthesis to global routes on 8 threads; same figures as global-routing run 9 on 4
mc_channel_route_8,mc_channel,6_final,-0.0558,-1.6736,-0.0113,,8336,14939,,6acfda7,two router passes (70 and 91 min; 33.5 GB); flow extraction; setup on u_wr_path.line_read's enable net; ECO on ac4a27e stopped in setup repair with GRT-0703 at -5.8 ps
mc_channel_grt_10,mc_channel,5_1_grt,,,,0,,,,6acfda7,global-route trials of layer adjustments on route run 8 tree database without repair; trial G (0.50/0.45/0/0) moved 16% of M2 and 22% of M3 demand up
thelxinoe_mc_grt_6,thelxinoe_mc,4_1_cts,-0.0582,-1.5077,-0.0051,,,,,9139fe0,views of partition route 8 final; DFI port buffers fixed below their pins in 16 band rows with the partitions at 6.48 um; shift roots share the scan_clk repeaters and 8 delay buffers (trial 5: 41); trunk rule at minimum width; placement estimates
thelxinoe_mc_grt_6,thelxinoe_mc,5_1_grt,-0.0003,,0.0059,0,,,,9139fe0,no overflow after 2 extra rounds; DFI nets within one or two gcell columns below the partitions; shift hold -33.3 ps at SS and -42.6 ps at FF with hclk early at FF
mc_channel_grt_20,mc_channel,5_1_grt,-0.0245,-0.0245,-0.0170,0,,14202,85839,8d6eef0,route run 8's placement; scan chains stitched again by clock leaf after the tree; 1838 hold cells (run 8: 11972); scan_out[1] setup from a chain end far from its port
mc_channel_grt_21,mc_channel,4_cts,-0.0002,-0.0002,-0.0110,,,14175,85357,140c7a0,stopped after the tree; port registers on leaves of their own under a copied path; 91 fewer hold cells than run 10 and skew 105.5 ps at SS (run 10: 91.9)
mc_channel_grt_22,mc_channel,5_1_grt,0.0051,0.0,-0.0167,0,,14199,85801,0c927b0,route run 8's placement; chains by clock leaf with their ends at the ports; 1800 hold cells (run 8: 11972); scan-shift passes; misses left on port registers
mc_channel_route_9,mc_channel,5_1_grt,,,,365,,,,d0e5c62,attempt 1: GRT-0116 after 30 rounds; 320 DFI read-data pins in the south-west corner
mc_channel_route_9,mc_channel,3_2_place_iop,,,,,,,,848ccdc,attempt 3: PPL-0107 with the read-data pins in a region constraint
mc_channel_route_9,mc_channel,4_1_cts,0.0049,0.0,-0.0096,,,14898,,34179d0,attempt 5: synthesis 86948 cells (QUEUE_DEPTH 5) on 9cfc8fd; restitch by clock leaf; 1343 hold cells
mc_channel_route_9,mc_channel,5_1_grt,-0.0520,-0.1334,-0.0210,0,,14935,,34179d0,attempt 5: no overflow after 9 rounds; setup from ret_pending through the read port after the closing full route; detailed routing started on 12 threads
mc_channel_route_9,mc_channel,5_2_route,,,,,51837,,,34179d0,first router pass on 12 threads (45 min; 32.7 GB peak); route run 8 had 43315
mc_channel_route_9,mc_channel,5_2_route,,,,,12849,,,34179d0,second router pass (71 min; 36.6 GB peak); route run 8 had 8336
mc_channel_route_9,mc_channel,5_2_route,,,,,11712,,,34179d0,third router pass (68 min; 36.1 GB peak) after a second start that repeated the first two passes (51837 and 12849); stopped in the fourth pass as not converging
mc_channel_route_10,mc_channel,5_1_grt,0.0052,0.0,-0.0193,0,,,,0814e33,route run 9's tree; adjustments 0.45/0.35/0.15/0.15 on M2 to M5; 18 rounds to no overflow; last setup repair after the closing full route (from -265.6 ps)
thelxinoe_mc_grt_7,thelxinoe_mc,4_1_cts,0.0034,0.0,0.0016,,,,,9b03130,route run 9's global-route views; die 633.798 x 288.090; shift roots within 1.6 ps at SS; hold repair stopped by RSZ-3009 on dfi0_rddata_w0[72] after 2289 buffers
thelxinoe_mc_grt_7,thelxinoe_mc,5_1_grt,,,,0,,,,9b03130,first full route without overflow after 2 rounds; hold repair stopped the stage with RSZ-3009 on dfi1_rddata_w0[72]
mc_channel_route_10,mc_channel,5_2_route,,,,,21221,,,0814e33,first router pass read part-way on 12 threads: 11460 at 30% and 21221 at 60% (route run 9: 14529 and 23208); stopped for the session's time
thelxinoe_mc_grt_8,thelxinoe_mc,5_1_grt,0.0048,0.0,-0.0201,0,,,,7698f1d,tree of thelxinoe_mc_grt_7; own repair hook; hold repair stopped by RSZ-3009 (reported) with one miss left; with the DFI port nets kept a trial repair ended at +0.0060
mc_channel_route_11,mc_channel,4_1_cts,-0.0187,,-0.0136,,,,,fa21b1c,one site of padding each side and density 0.80 from route run 10's floorplan; global placement -46.9 ps (run 10 -28.8 ps)
mc_channel_route_11,mc_channel,5_1_grt,,,,0,,,,fa21b1c,first full route without overflow after about 107 rounds (75 min); wire +4.5% and vias +4.8% on run 10; M2 66.0% and M3 79.7%; lost in repair at the machine's stop
mc_channel_route_12,mc_channel,4_1_cts,-0.0203,,-0.0153,,,,,4951505,run 11 with the line-buffer strip at 74%
mc_channel_route_12,mc_channel,5_1_grt,,,,,,,,4951505,GRT-0116: overflow left after the first full route
mc_channel_route_13,mc_channel,4_1_cts,-0.0432,-0.0838,0.0023,,,,,fdfd850,rebuilt from synthesis in an empty build folder; 1124 hold cells after the tree; 17894 of 19673 links within one leaf
mc_channel_route_13,mc_channel,5_1_grt,-0.0095,-0.0111,-0.0160,0,,24404,,fdfd850,first full route without overflow after 8 rounds; 39 min on 7 threads (4.0 GB); req_valid into a clock gate's enable at SS; hold at FF corrected_data into line_buffer (40 endpoints)
mc_channel_route_13,mc_channel,5_2_route,,,,,44285,,,fdfd850,first router pass on 9 threads (63 min; 31.9 GB peak); batches 9424 / 17328 / 25584 / 31874 before the pass's closing count; route run 9 had 51837
thelxinoe_mc_cts_3,thelxinoe_mc,4_1_cts,-0.0350,-0.0832,0.0024,,,,100554,a6bba54,scan chains restitched by clock leaf; partition views of main tree build (fdfd850); 8271 HB hold cells (grt_7 tree: 21378); 102 on scan-in pins (about 14500); setup -35 ps at SS from a hold cell behind ms2_rdat_ready
mc_channel_route_13,mc_channel,5_2_route,,,,,9266,,,fdfd850,second router pass (96 min; 34.7 GB peak); route run 9 had 12849
mc_channel_route_14,mc_channel,4_1_cts,-0.0432,-0.0838,0.0023,,,,,4ccea82,rebuilt from synthesis in an empty build folder on 12 threads; tree equal to route run 13's
mc_channel_route_14,mc_channel,5_1_grt,-0.0095,-0.0111,-0.0160,0,,24404,,4ccea82,global routes equal to route run 13's (985323 vias); 14.3 min on 12 threads (4.0 GB)
mc_channel_route_14,mc_channel,5_2_route,,,,,44408,,,0acdf21,first router pass on 14 threads (16.9 min; 34.5 GB peak); a database after each pass
mc_channel_route_14,mc_channel,5_2_route,,,,,351,,,0acdf21,tenth router pass (14.2 min); 560 of 743 violations after pass 5 between x 20 and 40 um where the line buffer's clock gates crowd one spot
thelxinoe_mc_cts_4,thelxinoe_mc,4_1_cts,-0.0133,-0.0269,0.0046,,,,114528,4488daf,partition views of route run 14's global routes; 8202 HB4xp67 hold cells (2977 port registers; 5133 register to register; 92 scan); setup at SS from the hold cell behind ms2_rdat_ready
mc_channel_route_14,mc_channel,5_2_route,,,,,120,,,0acdf21,twelfth router pass (15.2 min); 135 of 189 violations after pass 10 at x 20 to 30 um and y 80 to 120 um
mc_channel_route_14,mc_channel,5_2_route,,,,,12,,,0acdf21,fifteenth router pass (9.3 min)
mc_channel_route_14,mc_channel,5_2_route,,,,,10,,,0acdf21,seventeenth router pass (10.7 min); pass 17 reroutes every net in its tiles
thelxinoe_mc_grt_9,thelxinoe_mc,5_1_grt,0.0058,0,0.0026,0,,,98265,b177d67,partition views of route run 14 pass database 16 (placement estimates); tree as in cts_4; setup repair cleared 166 endpoints; 158 hold cells at global route
mc_channel_route_14,mc_channel,5_2_route,,,,,69,,,b177d67,resumed from pass database 16; first resumed pass 450 violations; 123 101 75 69 after resumed passes 3 to 6; stopped in resumed pass 7
mc_channel_route_14,mc_channel,6_report,-0.0449,-1.0075,-0.0073,,10,14926,,6d5bc03,trial: pass database 16 taken as routed (ROUTE_AS_IS); final report figures; sign-off trial: lvs 5 shorts; slack setup -44.9 ps output -35.4 ps hold -21.7 ps at FF; 194 slew pins at SS; clocks equiv bench gatesim pass
mc_channel_route_14,mc_channel,6_0_eco,0.0050,,0.0000,,8433,,,6d5bc03,trial ECO: repair cleared setup hold slew and clock pins on estimates (388 cells); its detailed route left 8433 violations after pass 0 (31.5 min 35.2 GB on 6 threads) and was stopped
thelxinoe_mc_grt_10,thelxinoe_mc,5_1_grt,-0.0442,-0.1193,0.0007,0,,,,6d5bc03,partition views of route run 14 trial final database with extraction; 7762 tree hold cells; repair ended at +5.8 ps but the corner report reads -44.2 ps from ms2_wdat_data through an HB4xp67 driving 22.7 fF; 296 slew pins at SS (233 hold cells)
mc_channel_route_15,mc_channel,5_2_route,-0.0626,,-0.0236,0,8402,,,6d5bc03,clock gate split (40 um squares; 73 gates into 163 more); densest 10 um square of gates and tree buffers 62 (run 14: 103); router passes 0 to 2: 47020 9676 8402 (run 14: 44408 9197 7736); stopped after pass 2
thelxinoe_mc_grt_11,thelxinoe_mc,5_1_grt,0.0051,0.0,0.0022,0,,,,aba05e1,delay cells moved to their loads' pin centroid in the tree stage (181 moved at 20 um); partition views as run 10; 23 slew pins at SS (16 delay cells 6 SRAM clock pins) against 296; trial with a second move after global-route hold repair gave -70.3 ps and was taken out
mc_channel_route_16,mc_channel,5_2_route,,,,0,5,,,6d5bc03,route run 15's tree and global routes (clock gate split 40 um) routed in one process on 14 threads; passes 0 to 20: 47020 9676 8402 1247 488 352 163 138 105 74 23 13 11 8 8 8 5 5 5 5 5; last violations on gated-tree root nets at x 110 and x 22 to 28 um; still running when recorded
thelxinoe_mc_grt_12,thelxinoe_mc,5_1_grt,0.0043,0.0,-0.0019,0,,,,f816803,synthesis to global routing on the views of route run 16 ECO database; 8041 hold cells (168 moved to loads); SRAM lead 40.6 to 59.0 ps on global routes; hold miss on one endpoint at FF
mc_channel_route_16_eco,mc_channel,6_final,-0.0384,-0.8167,-0.0103,0,0,24404,,f816803,route run 16 pass 42 taken as routed (4 violations) then ECO: repair on estimates -1.2/-3.3 ps; double-spacing rule off 600 clock nets; stepped route 5565 2713 9 2 2 0; sign-off: routing drc lvs clocks pass; slack electrical goals open; 23 slew pins on net13429
mc_channel_grt_23,mc_channel,5_1_grt,0.0050,0.0,-0.0129,0,,,88273,3fd1462,synthesis to global routing on an empty build folder; tree without the double-spacing rule (-apply_ndr none); after the tree setup -0.1 ps hold -4.2 ps; 138 hold endpoints after global routing
mc_channel_grt_24,mc_channel,5_1_grt,-0.0035,-0.0035,-0.0214,0,,,90678,16f4246,as run 23 with the return-slot holds for I/O writes; worst setup on output oev_addr[28]; 146 hold endpoints on the request port registers; superseded by the snoop credits before detailed routing
mc_channel_route_17,mc_channel,5_1_grt,-0.1654,-0.3176,-0.0107,0,,25315,91864,85b3370,present RTL from synthesis on an empty build folder; tree without the double-spacing rule; after the tree setup -4.6 ps hold -3.0 ps; after global routing ten read-return outputs short (ret_tag[2] -165.4 ps through a 170 um wire from a register in the south half); detailed routing not started when recorded
mc_channel_route_18,mc_channel,5_route,0.0038,0.0,-0.0236,0,0,25315,91864,4dae168,read-return registers at their pins and ret_data pins from x 48 um; DFI read-data band held to 50% in global placement; GRT figures; detailed route 0 violations after 8 passes in 20 min on 12 threads; final and ECO not ended when recorded
thelxinoe_mc_grt_13,thelxinoe_mc,5_1_grt,-0.0043,-0.0137,-0.0038,0,,,,4dae168,synthesis to global routing on views of route run 18's global-route database; no overflow; setup -4.3 ps on 6 endpoints; hold -3.8 ps on 2 endpoints; not routed
thelxinoe_mc_grt_14,thelxinoe_mc,5_1_grt,-0.0236,-0.0471,0.0054,0,,,,8fab420,synthesis to global routing on views of route run 19's final stage before its ECO; no overflow; setup misses only mc_rst_n recovery into u_rst_sync (2 endpoints); hold met at FF; not routed
mc_channel_route_19,mc_channel,6_final,-0.0811,-3.2707,-0.0201,0,0,25315,92016,7017a34,present RTL (8fab420) from synthesis; GRT setup +3.9 ps hold -38.7 ps no overflow; detailed route 0 after 8 passes (33 min, 12 threads); final stage -52.1/-41.0 ps; ECO round 1 -64.7/-35.0 ps and round 2 -81.1/-20.1 ps extracted against +5.0 ps on estimates; ECO routes clean after relaunches on DRT-1231
mc_channel_route_19_eco2,mc_channel,6_final,-0.0489,-0.3400,-0.0568,0,0,25315,92016,f616ae4,route run 19 final database with the second ECO (fitted estimates for changed nets; useful skew on 164 and 26 registers; clock-leaf copies; hold cells back along the path); round 1 -62.0/-52.1 ps extracted (42/16 endpoints) against -18.5 ps estimated; round 2 -48.9 ps setup (24 endpoints; TNS -340.0 ps) and -56.8 ps hold at FF (4) against -18.9/+0.1 ps estimated; round 1 before the grouping of far registers; stamp set by hand
mc_channel_route_20,mc_channel,6_final,-0.0145,-0.0679,-0.0119,0,0,25350,92047,25828d3,present RTL (52ed1da) from synthesis; fitted wire values from the tree on; east band held to 50% in placement; GRT setup +5.0 ps hold -14.2 ps no overflow; detailed route 0 after 8 passes (30 min, 12 threads); final stage extracted -14.5 ps (14 endpoints) / -11.9 ps at FF (107); before the ECO; two earlier tries stopped at global routing (-670.8 and -403.3 ps)
thelxinoe_mc_grt_15,thelxinoe_mc,5_1_grt,-0.0308,-0.0615,0.0047,0,,188408,85187,60f6413,present RTL (52ed1da) synthesis to global routing on views of route run 20 final stage before its ECO; no overflow; setup misses only mc_rst_n recovery into u_rst_sync (2 endpoints); hold met at FF; not routed
mc_channel_route_20_eco,mc_channel,6_final,0.0022,0.0,0.0001,0,0,25350,92047,25828d3,route run 20 final database with the two-round ECO; round 1 -23.8 ps setup (24 endpoints) / +0.2 ps hold at FF extracted against +5.0 ps estimated (242 cells; routed clean on its first start); round 2 +2.2 ps setup / +0.1 ps hold at FF extracted (34 cells; routed clean on its second start after FLW-1182)
thelxinoe_mc_grt_16,thelxinoe_mc,5_1_grt,-0.0234,-0.0468,0.0047,0,,188408,85187,60b1c72,present RTL from the tree to global routing on views of route run 20 after its ECO; no overflow; setup misses only mc_rst_n recovery into u_rst_sync (2 endpoints); hold met at FF; not routed
mc_channel_route_21,mc_channel,6_final,-0.0099,-0.0440,-0.0115,0,0,25350,92047,b6c3159,present RTL (52ed1da) from an empty build folder on route run 20's flow; synthesis to global routing repeat route run 20 exactly (GRT +5.0 ps / -14.2 ps at FF; no overflow); detailed route 0 after 9 passes (28 min; 12 threads); final stage extracted -9.9 ps (10 endpoints) / -11.5 ps at FF (86); before the ECO
thelxinoe_mc_grt_17,thelxinoe_mc,5_1_grt,0.0055,0.0,0.0060,0,,188408,85187,7584c65,present RTL synthesis to global routing with the reset synchronizers beside their pins; views of route run 21 before detailed routing; mc_rst_n recovery met; no overflow; not routed
mc_channel_route_21_eco,mc_channel,6_final,-0.0061,-0.0148,0.0045,0,0,25350,92047,3f1acb4,route run 21 final database with the three-round ECO; round 1 -23.0 ps (67) / -2.4 ps at FF; round 2 -21.5 ps (19) / +3.7 ps; round 3 (delay cells trimmed on short setup paths) -6.1 ps (5 wbf_data pin registers) / +4.5 ps at FF on the flow's extraction; each round routed clean on its first start
thelxinoe_mc_grt_18,thelxinoe_mc,5_1_grt,-0.0163,-0.0163,0.0045,0,,188408,85187,3f1acb4,present RTL from the tree to global routing on views of route run 21's final database; mc_rst_n recovery met (+78 ps); one setup miss inside u_cfg_sync (access_addr[7] into state[4]); hold met at FF; no overflow; not routed
