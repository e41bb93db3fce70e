include = "signoff/kawarau_mc.limits.toml"
design = "design.json"
# About 240,000 instances after the tree: every tool gets four times its time-out.
patience = 4

[files]
synth = "build/flow/results/asap7/kawarau_mc/base/1_2_yosys.v"
odb = "build/flow/results/asap7/kawarau_mc/base/6_final.odb"
gds = "build/flow/results/asap7/kawarau_mc/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kawarau_mc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kawarau_mc_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/kawarau_mc_mbist.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["sim/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains to scan_in and scan_out"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "scan_mode is in the plan's south port list and is held by the shift SDC, but no logic needs it: every reset is synchronous, the clock gates take scan_en on their test enable, and there is no clock mux"
# SYNTHESIS MERGES AND TIE-OFFS
[[retimed]]
registers = [
  "u_warp.u_warper.g_stream[6].u_stream.req_addr[5]",
  "u_warp.u_warper.g_stream[6].u_stream.req_addr[4]",
  "u_warp.u_warper.g_stream[6].u_stream.req_addr[3]",
  "u_warp.u_warper.g_stream[6].u_stream.req_addr[2]",
  "u_warp.u_warper.g_stream[6].u_stream.req_addr[1]",
  "u_warp.u_warper.g_stream[6].u_stream.req_addr[0]",
  "u_band_arbiter.wrp_band_addr[45]",
  "u_band_arbiter.wrp_band_addr[44]",
  "u_band_arbiter.wrp_band_addr[43]",
  "u_band_arbiter.wrp_band_addr[42]",
  "u_band_arbiter.wrp_band_addr[41]",
  "u_band_arbiter.wrp_band_addr[40]",
  "u_band_arbiter.wrp_band_addr[37]",
  "u_band_arbiter.wrp_band_addr[36]",
  "u_band_arbiter.wrp_band_addr[35]",
  "u_band_arbiter.wrp_band_addr[34]",
  "u_band_arbiter.wrp_band_addr[33]",
  "u_band_arbiter.wrp_band_addr[32]",
  "u_band_arbiter.wrp_band_addr[29]",
  "u_band_arbiter.wrp_band_addr[28]",
  "u_band_arbiter.wrp_band_addr[27]",
  "u_band_arbiter.wrp_band_addr[26]",
  "u_band_arbiter.wrp_band_addr[25]",
  "u_band_arbiter.wrp_band_addr[24]",
  "u_band_arbiter.wrp_band_addr[21]",
  "u_band_arbiter.wrp_band_addr[20]",
  "u_band_arbiter.wrp_band_addr[19]",
  "u_band_arbiter.wrp_band_addr[18]",
  "u_band_arbiter.wrp_band_addr[17]",
  "u_band_arbiter.wrp_band_addr[16]",
  "u_warp.u_warper.g_stream[1].u_stream.req_addr[5]",
  "u_warp.u_warper.g_stream[1].u_stream.req_addr[4]",
  "u_warp.u_warper.g_stream[1].u_stream.req_addr[3]",
  "u_warp.u_warper.g_stream[1].u_stream.req_addr[2]",
  "u_warp.u_warper.g_stream[1].u_stream.req_addr[1]",
  "u_warp.u_warper.g_stream[1].u_stream.req_addr[0]",
  "u_band_arbiter.wrp_band_addr[5]",
  "u_band_arbiter.wrp_band_addr[4]",
  "u_band_arbiter.wrp_band_addr[3]",
  "u_band_arbiter.wrp_band_addr[2]",
  "u_band_arbiter.wrp_band_addr[1]",
  "u_band_arbiter.wrp_band_addr[0]",
]
reason = "req_addr[5:0] of each warp stream loads want_word on the same clock as request_tag_q[5:0], so synthesis merges them into request_tag_q. The flattened RTL names the bits of streams 0 and 2 to 5 after the arbiter's wrp_band_addr input"

[[retimed]]
registers = [
  "u_warp.u_warper.g_stream[6].u_stream.flight_tag_q[7]",
  "u_warp.u_warper.g_stream[6].u_stream.flight_tag_q[6]",
  "u_warp.u_warper.g_stream[6].u_stream.g_entry[0].tag_entry_q[7]",
  "u_warp.u_warper.g_stream[6].u_stream.g_entry[0].tag_entry_q[6]",
  "u_warp.u_warper.g_stream[6].u_stream.g_entry[1].tag_entry_q[7]",
  "u_warp.u_warper.g_stream[6].u_stream.g_entry[1].tag_entry_q[6]",
  "u_warp.u_warper.g_stream[5].u_stream.flight_tag_q[7]",
  "u_warp.u_warper.g_stream[5].u_stream.flight_tag_q[6]",
  "u_warp.u_warper.g_stream[5].u_stream.g_entry[0].tag_entry_q[7]",
  "u_warp.u_warper.g_stream[5].u_stream.g_entry[0].tag_entry_q[6]",
  "u_warp.u_warper.g_stream[5].u_stream.g_entry[1].tag_entry_q[7]",
  "u_warp.u_warper.g_stream[5].u_stream.g_entry[1].tag_entry_q[6]",
  "u_warp.u_warper.g_stream[4].u_stream.flight_tag_q[7]",
  "u_warp.u_warper.g_stream[4].u_stream.flight_tag_q[6]",
  "u_warp.u_warper.g_stream[4].u_stream.g_entry[0].tag_entry_q[7]",
  "u_warp.u_warper.g_stream[4].u_stream.g_entry[0].tag_entry_q[6]",
  "u_warp.u_warper.g_stream[4].u_stream.g_entry[1].tag_entry_q[7]",
  "u_warp.u_warper.g_stream[4].u_stream.g_entry[1].tag_entry_q[6]",
  "u_warp.u_warper.g_stream[3].u_stream.flight_tag_q[7]",
  "u_warp.u_warper.g_stream[3].u_stream.flight_tag_q[6]",
  "u_warp.u_warper.g_stream[3].u_stream.g_entry[0].tag_entry_q[7]",
  "u_warp.u_warper.g_stream[3].u_stream.g_entry[0].tag_entry_q[6]",
  "u_warp.u_warper.g_stream[3].u_stream.g_entry[1].tag_entry_q[7]",
  "u_warp.u_warper.g_stream[3].u_stream.g_entry[1].tag_entry_q[6]",
  "u_warp.u_warper.g_stream[2].u_stream.flight_tag_q[7]",
  "u_warp.u_warper.g_stream[2].u_stream.flight_tag_q[6]",
  "u_warp.u_warper.g_stream[2].u_stream.g_entry[0].tag_entry_q[7]",
  "u_warp.u_warper.g_stream[2].u_stream.g_entry[0].tag_entry_q[6]",
  "u_warp.u_warper.g_stream[2].u_stream.g_entry[1].tag_entry_q[7]",
  "u_warp.u_warper.g_stream[2].u_stream.g_entry[1].tag_entry_q[6]",
  "u_warp.u_warper.g_stream[1].u_stream.flight_tag_q[7]",
  "u_warp.u_warper.g_stream[1].u_stream.flight_tag_q[6]",
  "u_warp.u_warper.g_stream[1].u_stream.g_entry[0].tag_entry_q[7]",
  "u_warp.u_warper.g_stream[1].u_stream.g_entry[0].tag_entry_q[6]",
  "u_warp.u_warper.g_stream[1].u_stream.g_entry[1].tag_entry_q[7]",
  "u_warp.u_warper.g_stream[1].u_stream.g_entry[1].tag_entry_q[6]",
  "u_warp.u_warper.g_stream[0].u_stream.flight_tag_q[7]",
  "u_warp.u_warper.g_stream[0].u_stream.flight_tag_q[6]",
  "u_warp.u_warper.g_stream[0].u_stream.g_entry[0].tag_entry_q[7]",
  "u_warp.u_warper.g_stream[0].u_stream.g_entry[0].tag_entry_q[6]",
  "u_warp.u_warper.g_stream[0].u_stream.g_entry[1].tag_entry_q[7]",
  "u_warp.u_warper.g_stream[0].u_stream.g_entry[1].tag_entry_q[6]",
  "u_warp.u_warper.g_stream[0].u_stream.flight_tag_q[8]",
  "u_warp.u_warper.g_stream[0].u_stream.g_entry[0].tag_entry_q[8]",
  "u_warp.u_warper.g_stream[0].u_stream.g_entry[1].tag_entry_q[8]",
  "u_warp.u_warper.g_stream[1].u_stream.g_entry[1].tag_entry_q[8]",
  "u_warp.u_warper.g_stream[1].u_stream.g_entry[0].tag_entry_q[8]",
  "u_warp.u_warper.g_stream[1].u_stream.flight_tag_q[8]",
  "u_warp.u_warper.g_stream[2].u_stream.g_entry[1].tag_entry_q[8]",
  "u_warp.u_warper.g_stream[2].u_stream.g_entry[0].tag_entry_q[8]",
  "u_warp.u_warper.g_stream[2].u_stream.flight_tag_q[8]",
  "u_warp.u_warper.g_stream[3].u_stream.g_entry[1].tag_entry_q[8]",
  "u_warp.u_warper.g_stream[3].u_stream.g_entry[0].tag_entry_q[8]",
  "u_warp.u_warper.g_stream[6].u_stream.flight_tag_q[8]",
  "u_warp.u_warper.g_stream[6].u_stream.g_entry[0].tag_entry_q[8]",
  "u_warp.u_warper.g_stream[6].u_stream.g_entry[1].tag_entry_q[8]",
  "u_warp.u_warper.g_stream[3].u_stream.flight_tag_q[8]",
  "u_warp.u_warper.g_stream[5].u_stream.flight_tag_q[8]",
  "u_warp.u_warper.g_stream[5].u_stream.g_entry[0].tag_entry_q[8]",
  "u_warp.u_warper.g_stream[5].u_stream.g_entry[1].tag_entry_q[8]",
  "u_warp.u_warper.g_stream[4].u_stream.flight_tag_q[8]",
  "u_warp.u_warper.g_stream[4].u_stream.g_entry[0].tag_entry_q[8]",
  "u_warp.u_warper.g_stream[4].u_stream.g_entry[1].tag_entry_q[8]",
]
reason = "flight_tag_q[8:6] and flight_before_q[8:6] both load request_tag_q[8:6], and each entry's tag_entry_q[8:6] and before_entry_q[8:6] load them on the same gated clock, so synthesis keeps only the before copies"

[[retimed]]
registers = [
  "u_warp.u_warper.b_lower_q[10]",
  "u_warp.u_warper.b_lower_q[9]",
  "u_warp.u_warper.b_lower_q[8]",
  "u_warp.u_warper.b_lower_q[6]",
  "u_warp.u_warper.b_lower_q[5]",
  "u_warp.u_warper.b_lower_q[4]",
  "u_warp.u_warper.b_lower_q[2]",
  "u_warp.u_warper.b_lower_q[1]",
  "u_warp.u_warper.b_lower_q[0]",
  "u_warp.u_warper.b_upper_q[10]",
  "u_warp.u_warper.b_upper_q[9]",
  "u_warp.u_warper.b_upper_q[8]",
  "u_warp.u_warper.b_upper_q[6]",
  "u_warp.u_warper.b_upper_q[5]",
  "u_warp.u_warper.b_upper_q[4]",
  "u_warp.u_warper.b_upper_q[2]",
  "u_warp.u_warper.b_upper_q[1]",
  "u_warp.u_warper.b_upper_q[0]",
  "u_warp.u_warper.b_lower_q[11]",
  "u_warp.u_warper.b_lower_q[7]",
  "u_warp.u_warper.b_lower_q[3]",
  "u_warp.u_warper.b_upper_q[11]",
  "u_warp.u_warper.b_upper_q[7]",
  "u_warp.u_warper.b_upper_q[3]",
]
reason = "b_upper_q and b_lower_q feed only the ring_split case table of streams 0 to 5. Synthesis makes the table a ROM, takes the two registers in as its read address and maps it with the register after the table (g_stream[0..5].split)"

[[retimed]]
registers = [
  "u_warp.u_warper.ring_table_q[20]",
  "u_warp.u_warper.ring_table_q[16]",
  "u_warp.u_warper.ring_table_q[13]",
  "u_warp.u_warper.ring_table_q[12]",
  "u_warp.u_warper.ring_table_q[9]",
  "u_warp.u_warper.ring_table_q[8]",
  "u_warp.u_warper.ring_table_q[5]",
  "u_warp.u_warper.ring_table_q[4]",
  "u_warp.u_warper.ring_table_q[1]",
  "u_warp.u_warper.ring_table_q[0]",
]
reason = "ring_table_q[d] holds ring position y + d - 4 mod 12. Positions 4 apart share their two low bits and positions of equal parity share bit 0, so synthesis merges these bits into those of entries 4 to 7"

[[retimed]]
registers = [
  "u_warp.u_demod.u_cordic.g_step[1].z_q[12]",
  "u_warp.u_demod.u_cordic.g_step[1].z_q[10]",
  "u_warp.u_demod.u_cordic.g_step[1].z_q[9]",
  "u_warp.u_demod.u_cordic.g_step[1].z_q[8]",
  "u_warp.u_demod.u_cordic.g_step[1].z_q[7]",
  "u_warp.u_demod.u_cordic.g_step[1].z_q[6]",
  "u_warp.u_demod.u_cordic.g_step[1].z_q[5]",
  "u_warp.u_demod.u_cordic.g_step[1].z_q[4]",
  "u_warp.u_demod.u_cordic.g_step[1].z_q[3]",
  "u_warp.u_demod.u_cordic.g_step[2].z_q[1]",
]
reason = "z is a multiple of 8192 after step 0, so bits 3 to 13 of step 1's z_q follow the rotation direction alone and synthesis merges them into z_q[11] and z_q[13]. Bit 1 of step 2's z_q has the same next state as bit 2"

[[retimed]]
registers = [
  "u_warp.u_demod.u_cordic.gain_high_q[11]",
  "u_warp.u_demod.u_cordic.gain_high_q[10]",
]
reason = "gain_high_q[11:10] and gain_low_q[1:0] both load x[1:0] of the last step, so synthesis keeps gain_low_q"

[[retimed]]
registers = [
  "u_flow.u_schedule.retire_early_q[7]",
  "u_flow.u_schedule.retire_early_q[0]",
]
reason = "Bit 0 of 79 - 6 * phase is always 1, so synthesis ties bit 0 of both retire_early_q entries high"

[[retimed]]
registers = [
  "u_flow.u_schedule.next_q_row_q[0]",
]
reason = "next_q_row_q resets to 0 and advances by next_points, which is points0 = 10 * forties with one engine, so bit 0 stays 0 and synthesis ties it low"

[[retimed]]
registers = [
  "u_flow.g_engine[0].u_engine.resume_point[4]",
  "u_flow.u_schedule.cand_q_first_q[2]",
  "u_flow.u_schedule.cand_q_first_q[1]",
  "u_flow.u_schedule.cand_q_first_q[0]",
  "u_flow.u_schedule.cand_q_first_q[3]",
]
reason = "cand_q_first_q and resume_point.q load the same sum next_q_row_q + next_p_q, and with next_q_row_q[0] tied low bit 0 of that sum is also resume_point.p[0] (the engine's resume_point[4]). Synthesis keeps resume_point"

[[retimed]]
registers = [
  "u_flow.batch[6]",
  "u_flow.batch[5]",
  "u_flow.u_schedule.l1_sizes_q[9]",
  "u_flow.u_schedule.l1_sizes_q[8]",
  "u_flow.u_schedule.l1_sizes_q[7]",
  "u_flow.u_schedule.l1_sizes_q[6]",
  "u_flow.u_schedule.next_sizes_q[16]",
  "u_flow.u_schedule.next_sizes_q[15]",
  "u_flow.u_schedule.next_sizes_q[14]",
  "u_flow.u_schedule.next_sizes_q[13]",
  "u_flow.u_schedule.next_sizes_q[12]",
  "u_flow.u_schedule.next_sizes_q[33]",
  "u_flow.u_schedule.next_sizes_q[32]",
  "u_flow.g_engine[0].u_engine.walk_sizes_q[33]",
  "u_flow.g_engine[0].u_engine.walk_sizes_q[32]",
  "u_flow.u_schedule.l1_sizes_q[4]",
  "u_flow.u_schedule.next_sizes_q[10]",
]
reason = "frame_sizes() gives rows1 = rows0 / 2 and rows2 = rows0 / 4, and points0[2:1] and band_words[3:2] are both forties[1:0]. Synthesis merges the copies in l1_sizes_q, next_sizes_q, walk_sizes_q and batch (points[2:1] and words[3:2])"

[[retimed]]
registers = [
  "u_flow.g_engine[0].u_engine.g_level.u_level.g_flow[0].plan_q[24]",
  "u_flow.g_engine[0].u_engine.g_level.u_level.g_flow[1].plan_q[24]",
  "u_flow.g_engine[0].u_engine.g_level.u_level.g_flow[2].plan_q[24]",
  "u_flow.g_engine[0].u_engine.g_level.u_level.g_flow[0].plan_q[25]",
  "u_flow.g_engine[0].u_engine.g_level.u_level.g_flow[1].plan_q[25]",
  "u_flow.g_engine[0].u_engine.g_level.u_level.g_flow[2].plan_q[25]",
]
reason = "plan_q.last_word and plan_q.lane_word[5] of every level flow load the same difference of column words, so synthesis keeps lane_word[5]"

[[retimed]]
registers = [
  "u_flow.g_engine[0].u_engine.g_level.u_level.g_flow[0].tag_valid_q[0]",
  "u_flow.g_engine[0].u_engine.g_level.u_level.g_flow[1].tag_valid_q[0]",
  "lvl_rd_valid[3]",
]
reason = "tag_valid_q[0] of each level flow and its bit of lvl_valid both load the flow's issue with the same reset, so synthesis keeps one flip-flop (lvl_valid for flows 0 and 1, tag_valid_q[0] for flow 2)"

[[retimed]]
registers = [
  "u_flow.g_engine[0].u_engine.u_reference.row_distinct_q[19]",
]
reason = "Row 6 of distinct is 3 or 6, so bit 1 of it is always set and synthesis ties row_distinct_q[19] high"

[[retimed]]
registers = [
  "u_flow.g_engine[0].u_engine.u_reference.row_distinct_q[3]",
  "u_flow.g_engine[0].u_engine.u_reference.row_distinct_q[7]",
  "u_flow.g_engine[0].u_engine.u_reference.row_distinct_q[10]",
  "u_flow.g_engine[0].u_engine.u_reference.row_distinct_q[9]",
  "u_flow.g_engine[0].u_engine.u_reference.row_distinct_q[12]",
  "u_flow.g_engine[0].u_engine.u_reference.row_distinct_q[18]",
  "u_flow.g_engine[0].u_engine.u_reference.plan_q[31]",
  "u_flow.g_engine[0].u_engine.u_reference.row_distinct_q[14]",
  "u_flow.g_engine[0].u_engine.u_reference.row_distinct_q[17]",
  "u_flow.g_engine[0].u_engine.u_reference.row_distinct_q[20]",
]
reason = "Every bit of distinct is 0, top or not top, so synthesis merges the not-top bits of row_distinct_q into bit 15 and the top bits, with plan_q.top (plan_q[31]), into bit 16"

[[retimed]]
registers = [
  "u_flow.g_engine[0].u_engine.u_solve.limit_v_q[5]",
  "u_flow.g_engine[0].u_engine.u_solve.limit_v_q[4]",
  "u_flow.g_engine[0].u_engine.u_solve.limit_v_q[3]",
  "u_flow.g_engine[0].u_engine.u_solve.floor_u_q[7]",
  "u_flow.g_engine[0].u_engine.u_solve.floor_u_q[6]",
]
reason = "The solve bounds are functions of level_q[4] alone, so synthesis merges these bits into floor_v_q[4:3] and limit_u_q[8:7]"

[[retimed]]
registers = [
  "u_flow.g_engine[0].u_engine.u_iteration.v_fraction_x_q[0]",
]
reason = "v_weight_x_q = 16 - fraction_x has the same bit 0 as v_fraction_x_q, so synthesis keeps v_weight_x_q[0]"

[[retimed]]
registers = [
  "u_flow.g_engine[0].u_engine.access_reference_q[1]",
  "eng_band_group[2]",
  "eng_band_group[0]",
  "u_flow.g_engine[0].u_engine.access_reference_q[2]",
  "eng_band_group[3]",
  "eng_band_group[1]",
]
reason = "The engine loads the same value into every macro's band_group and access_reference_q entry, so synthesis keeps band_group[2] (the top-level eng_band_group[5:4]) and access_reference_q[0]"

[[retimed]]
registers = [
  "u_flow.g_engine[0].u_engine.offset_pixel_q[12]",
  "u_flow.g_engine[0].u_engine.offset_pixel_q[8]",
  "u_flow.g_engine[0].u_engine.offset_pixel_q[4]",
  "u_flow.g_engine[0].u_engine.offset_pixel_q[0]",
]
reason = "Bit 0 of offset_pixel_q is bit 0 of pixel + du - 2 + lane, the same for lanes of equal parity, so synthesis keeps the bits of lanes 4 and 5"

[[retimed]]
registers = [
  "u_flow.g_engine[0].u_engine.context_pixel_q[13]",
  "u_flow.g_engine[0].u_engine.context_pixel_q[9]",
  "u_flow.g_engine[0].u_engine.context_pixel_q[5]",
  "u_flow.g_engine[0].u_engine.context_pixel_q[1]",
]
reason = "4 * gx = 10 * word + pixel, so bit 1 of each context_pixel_q entry equals bit 0 of its context_word_q entry, and synthesis keeps context_word_q"

[[retimed]]
registers = [
  "u_flow.g_engine[0].u_engine.g_stream[0].u_stream.reference_word[6]",
]
reason = "plan_word[6] of the reference reader (the stream's reference_word[6]) loads the same comparison of the last and first band columns as two_words_q, so synthesis keeps two_words_q"

[[retimed]]
registers = [
  "u_flow.g_engine[0].u_engine.address_two_words_q",
]
reason = "address_two_words_q and address_lane_word_q[5] load the same comparison of lane 5's word with lane 0's, so synthesis keeps address_lane_word_q[5]"
