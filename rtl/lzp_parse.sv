// Parse control

module lzp_parse #(
  parameter int LANES = 2
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           test_mode,

  input  logic           look_valid,
  input  logic [127:0]   look_data,
  input  logic [12:0]    look_avail,
  input  logic           look_last,
  input  logic           cand_valid,
  input  logic [127:0]   cand_data,
  input  logic [19:0]    head_fpos,
  output logic           head_step,
  output logic           jump_req,
  output logic [12:0]    jump_len,
  input  logic           jump_done,
  input  logic [12:0]    jump_actual,
  input  logic           frame_start,
  input  logic [13:0]    head_hist,
  input  logic           hist_below_head,
  output logic [13:0]    probe_floor,
  output logic [3:0]     probe_req,
  output logic [31:0]    probe_row,
  input  logic [3:0]     probe_gnt,
  input  logic [511:0]   probe_rdata,

  output logic [7:0]     lit_price_addr,
  output logic           lit_price_rd,
  input  logic [7:0]     lit_price_data,
  input  logic [36*8-1:0] ll_code_price,
  input  logic [30*8-1:0] ml_price,
  input  logic [32*8-1:0] of_code_price,
  input  logic           prices_ready,
  output logic           block_done,
  output logic           block_done_frame,

  output logic           bp_valid,
  output logic [12:0]    bp_pos,
  output logic [38:0]    bp_data,
  input  logic           bp_ready,
  output logic           seg_done,
  output logic [12:0]    seg_len,
  output logic           seg_block_end,
  output logic           seg_frame_end,
  input  logic           seg_start_ok,

  output logic           err_clipped,
  output logic           idle,
  input  logic [5:0]     cfg_block_segments,

  input  logic           bist_sel,
  input  logic           bist_ce,
  input  logic           bist_we,
  input  logic [10:0]    bist_addr,
  input  logic           bist_data,
  input  logic           bist_check,
  output logic           bist_fail
);

  localparam logic [16:0] RUN_LIMIT = 17'd131071;
  localparam logic [7:0]  DEFAULT_LITERAL = 8'd64;
  localparam logic [7:0]  DEFAULT_LL = 8'd41;
  localparam logic [7:0]  DEFAULT_ML = 8'd45;
  localparam logic [7:0]  DEFAULT_OF = 8'd40;

  localparam logic [1:0] MODE_RUN = 2'd0;
  localparam logic [1:0] MODE_JUMP = 2'd1;
  localparam logic [1:0] MODE_LAND = 2'd2;

  // Repeat state after a match
  function automatic logic [2:0][19:0] next_repeats(input logic [2:0][19:0] rep, input logic run,
                                                   input logic [20:0] ofv);
    logic [2:0] index;
    index = ofv[2:0] - 3'd1 + (run ? 3'd0 : 3'd1);
    if (ofv > 21'd3) begin
      next_repeats = {rep[1], rep[0], 20'(ofv - 21'd3)};
    end else if (index == 3'd0) begin
      next_repeats = rep;
    end else if (index == 3'd1) begin
      next_repeats = {rep[2], rep[0], rep[1]};
    end else if (index == 3'd2) begin
      next_repeats = {rep[1], rep[0], rep[2]};
    end else begin
      next_repeats = {rep[1], rep[0], rep[0] - 20'd1};
    end
  endfunction

  // Literal-length code and extra bits
  function automatic logic [10:0] ll_code(input logic [16:0] run);
    logic [5:0] code;
    logic [4:0] bits;
    code = 6'(run);
    bits = '0;
    if (run >= 17'd64) begin
      for (int b = 6; b <= 16; b++) begin
        if (run[b]) begin
          code = 6'(b + 19);
          bits = 5'(b);
        end
      end
    end else if (run >= 17'd48) begin
      code = 6'd24;
      bits = 5'd4;
    end else if (run >= 17'd32) begin
      code = run >= 17'd40 ? 6'd23 : 6'd22;
      bits = 5'd3;
    end else if (run >= 17'd24) begin
      code = run >= 17'd28 ? 6'd21 : 6'd20;
      bits = 5'd2;
    end else if (run >= 17'd16) begin
      code = 6'd16 + {4'd0, run[2:1]};
      bits = 5'd1;
    end
    ll_code = {code, bits};
  endfunction

  // Position counters and head flags

  logic [1:0]   mode;
  logic [11:0]  seg_pos;
  logic [5:0]   seg_index;
  logic         frame_head;
  logic         first_block;
  logic         head_long;
  logic         fin_done;
  logic         seg_written;
  logic [1:0]   head_age;
  logic [3:0]   serial;
  logic [5:0]   since_restart;
  logic [6:0]   block_segments;
  logic         go;
  logic         go_step;
  logic         go_long;
  logic         go_end;
  logic         restart;
  logic         land;

  assign block_segments = cfg_block_segments == 6'd0 ? 7'd64 : {1'b0, cfg_block_segments};

  // Head preparation, one cycle ahead of the settle

  logic         frame_end_now;
  logic [12:0]  seg_left;
  logic [5:0]   left_short;
  logic         prep_ok;
  logic         prep_frame_end;
  logic         prep_long;
  logic [12:0]  prep_jump_len;
  logic [12:0]  prep_seg_left;
  logic [4:0]   prep_limit;
  logic [2:0]   prep_clipped;
  logic [3:0]   prep_slot;
  logic [3:0][11:0] prep_len;
  logic [3:0][19:0] prep_off;
  logic [3:0][5:0]  prep_low;
  logic [3:0][5:0]  prep_high;
  logic [3:0]   prep_arc;

  logic [3:0]   slot_ok;
  logic [3:0][11:0] slot_len;
  logic [3:0][19:0] slot_off;
  logic [3:0][5:0]  slot_clip;
  logic [3:0][5:0]  slot_low;
  logic [3:0]   slot_arc;
  logic         slot_long;
  logic [11:0]  slot_max;
  logic [12:0]  slot_jump;
  logic [2:0]   slot_clipped;
  logic [4:0]   slot_limit;

  assign frame_end_now = look_last && look_avail == 13'd0;

  // Range the slots on lengths saturated at 33, since a longer slot makes the position long anyway
  // A slot beats the earlier ones after the segment clip when its length is larger and theirs lie below
  // the clip, so the pairwise compares do not wait for the clip.
  always_comb begin
    logic [3:0][5:0] saturated;
    logic [3:0][3:0] above;
    logic [3:0]      short;
    logic [5:0]      longest;
    logic [5:0]      floor;
    logic [5:0]      end_short;
    logic [5:0]      avail_short;
    avail_short = look_avail > 13'd32 ? 6'd33 : look_avail[5:0];
    end_short = look_last && avail_short < left_short ? avail_short : left_short;
    slot_long = 1'b0;
    slot_max = '0;
    slot_clipped = '0;
    for (int i = 0; i < 4; i++) begin
      slot_len[i] = cand_data[32 * i + 20 +: 12];
      slot_off[i] = cand_data[32 * i +: 20];
      slot_ok[i] = !frame_end_now && slot_len[i] >= 12'd3 && slot_off[i] != 20'd0;
      saturated[i] = !slot_ok[i] ? 6'd0 : slot_len[i] > 12'd32 ? 6'd33 : slot_len[i][5:0];
      short[i] = saturated[i] < end_short;
      slot_clip[i] = short[i] ? saturated[i] : end_short;
      slot_long = slot_long || saturated[i] == 6'd33 && end_short == 6'd33;
      if (slot_ok[i] && slot_len[i] > slot_max) begin
        slot_max = slot_len[i];
      end
      // The frame end decides the count only where it cuts deeper than the segment end.
      if (slot_ok[i] && look_last && {1'b0, slot_len[i]} > look_avail && seg_left > look_avail) begin
        slot_clipped = slot_clipped + 3'd1;
      end
    end

    // Compare the slots pairwise
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        above[i][j] = saturated[i] > saturated[j];
      end
    end

    // Open each slot above the clipped lengths before it
    longest = '0;
    for (int i = 0; i < 4; i++) begin
      slot_arc[i] = saturated[i] > 6'd2 && end_short > 6'd2;
      for (int j = 0; j < i; j++) begin
        slot_arc[i] = slot_arc[i] && above[i][j] && short[j];
      end
      floor = longest < end_short ? longest : end_short;
      slot_low[i] = (floor > 6'd2 ? floor : 6'd2) + 6'd1;
      if (i == 0 || above[i][0] && (i < 2 || above[i][1]) && (i < 3 || above[i][2])) begin
        longest = saturated[i];
      end
    end
    slot_jump = {1'b0, slot_max} < seg_left ? {1'b0, slot_max} : seg_left;
    slot_limit = end_short < 6'd16 ? end_short[4:0] : 5'd16;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prep_ok <= 1'b0;
    end else begin
      prep_ok <= mode == MODE_RUN && head_age != 2'd0 && look_valid && (cand_valid || frame_end_now)
        && !go && !land;
    end
  end

  always_ff @(posedge clk) begin
    prep_frame_end <= frame_end_now;
    prep_long <= slot_long;
    prep_jump_len <= slot_jump;
    prep_seg_left <= seg_left;
    prep_limit <= slot_limit;
    prep_clipped <= slot_long ? 3'd0 : slot_clipped;
    prep_slot <= slot_ok;
    prep_len <= slot_len;
    prep_off <= slot_off;
    prep_arc <= slot_arc;
    for (int i = 0; i < 4; i++) begin
      prep_low[i] <= slot_low[i];
      prep_high[i] <= slot_clip[i];
    end
  end

  // Sub-units

  logic                         state_rd_en;
  logic [5:0]                   state_rd_addr;
  logic [63:0]                  state_rdata;
  logic                         state_wr_en;
  logic [5:0]                   state_wr_addr;
  logic [63:0]                  state_wdata;

  logic                         job_valid;
  logic                         job_ready;
  logic [2:0][19:0]             job_rep;
  logic                         job_run;
  logic                         job_first;
  logic                         floor_valid;
  logic [13:0]                  floor_hist;
  logic                         result_valid;
  logic [3:0]                   result_serial;
  logic [2:0]                   result_arc;
  logic [2:0][4:0]              result_low;
  logic [2:0][4:0]              result_length;
  logic [2:0]                   result_take;

  logic [LANES-1:0]             arc_valid;
  logic [LANES-1:0][20:0]       arc_base;
  logic [LANES-1:0][1:0]        arc_lag;
  logic [LANES-1:0][5:0]        arc_low;
  logic [LANES-1:0][5:0]        arc_high;
  logic [LANES-1:0][31:0]       arc_mask;
  logic [LANES-1:0][3:0]        arc_pick;
  logic [LANES-1:0][2:0]        arc_kind;
  logic [LANES-1:0][20:0]       arc_ofv;
  logic [30*8-1:0]              lane_ml_price;
  logic [LANES-1:0]             lane_valid;
  logic [LANES-1:0][31:0]       lane_hit;
  logic [LANES-1:0][2:0]        lane_offset;
  logic [LANES-1:0][2:0]        lane_kind;
  logic [LANES-1:0][12:0]       lane_upper;
  logic [LANES-1:0][7:0]        lane_base;
  logic [LANES-1:0][31:0][7:0]  lane_price;
  logic [LANES-1:0][20:0]       lane_ofv;

  logic                         lit_valid_q;
  logic [20:0]                  lit_cost_q;
  logic                         head_valid;
  logic [20:0]                  head_cost;
  logic [7:0]                   head_key;
  logic [20:0]                  head_ofv;

  lzp_repeat u_repeat (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .state_rd_en   (state_rd_en),
    .state_rd_addr (state_rd_addr),
    .state_rdata   (state_rdata),
    .state_wr_en   (state_wr_en),
    .state_wr_addr (state_wr_addr),
    .state_wdata   (state_wdata),
    .flush         (restart),
    .job_valid     (job_valid),
    .job_ready     (job_ready),
    .job_rep       (job_rep),
    .job_run       (job_run),
    .job_fpos      (head_fpos),
    .job_hist      (head_hist),
    .job_limit     (prep_limit),
    .job_bytes     (look_data),
    .job_serial    (serial),
    .job_first     (job_first),
    .probe_req     (probe_req),
    .probe_row     (probe_row),
    .probe_gnt     (probe_gnt),
    .probe_rdata   (probe_rdata),
    .floor_valid   (floor_valid),
    .floor_hist    (floor_hist),
    .result_valid  (result_valid),
    .result_serial (result_serial),
    .result_arc    (result_arc),
    .result_low    (result_low),
    .result_length (result_length),
    .result_take   (result_take),
    .bist_sel      (bist_sel),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_check    (bist_check),
    .bist_fail     (bist_fail)
  );

  lzp_lanes #(
    .LANES (LANES)
  ) u_lanes (
    .clk        (clk),
    .rst_n      (rst_n),
    .shift      (go_step),
    .clear      (restart),
    .arc_valid  (arc_valid),
    .arc_base   (arc_base),
    .arc_lag    (arc_lag),
    .arc_low    (arc_low),
    .arc_high   (arc_high),
    .arc_mask   (arc_mask),
    .arc_pick   (arc_pick),
    .arc_kind   (arc_kind),
    .arc_ofv    (arc_ofv),
    .ml_price   (lane_ml_price),
    .lane_valid  (lane_valid),
    .lane_hit    (lane_hit),
    .lane_offset (lane_offset),
    .lane_kind   (lane_kind),
    .lane_upper  (lane_upper),
    .lane_base   (lane_base),
    .lane_price  (lane_price),
    .lane_ofv    (lane_ofv)
  );

  lzp_window #(
    .LANES (LANES)
  ) u_window (
    .clk        (clk),
    .rst_n      (rst_n),
    .shift      (go_step),
    .clear      (restart),
    .lane_valid  (lane_valid),
    .lane_hit    (lane_hit),
    .lane_offset (lane_offset),
    .lane_kind   (lane_kind),
    .lane_upper  (lane_upper),
    .lane_base   (lane_base),
    .lane_price  (lane_price),
    .lane_ofv    (lane_ofv),
    .lit_valid   (lit_valid_q),
    .lit_cost    (lit_cost_q),
    .head_valid  (head_valid),
    .head_cost   (head_cost),
    .head_key    (head_key),
    .head_ofv    (head_ofv)
  );

  // Scoreboard and speculative state read

  logic [3:0]  pend;
  logic [3:0]  cand_open;
  logic [3:0]  rep_open;
  logic        read_now;
  logic        read_ok;
  logic [2:0]  head_kind;
  logic [5:0]  head_length;
  logic        head_match;
  logic [1:0]  back_slot;

  assign head_kind = head_key[2:0];
  assign head_length = 6'd32 - {1'b0, head_key[7:3]};
  assign head_match = head_kind != 3'd7;
  assign back_slot = serial[1:0] + 2'd1;

  // Read the source state once nothing more can land on the head
  // Only arcs from three or more positions back reach the head, and the literal.
  assign read_now = mode == MODE_RUN && !frame_head && !head_long && !fin_done && !lit_valid_q
    && !pend[back_slot];
  assign state_rd_en = read_now && head_match;
  assign state_rd_addr = seg_pos[5:0] - head_length;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ok <= 1'b0;
    end else begin
      read_ok <= read_now && !go && !restart;
    end
  end

  // Settle, first half: the arrival is final and its back-pointer is written

  logic [2:0][19:0] st_rep;
  logic [16:0]      st_m;
  logic             st_run;
  logic [2:0]       st_tag;
  logic [5:0]       st_addr;
  logic             st_write;

  logic [2:0][19:0] src_rep;
  logic             src_run;
  logic [2:0][19:0] new_rep;
  logic [16:0]      new_n;
  logic [16:0]      new_m;
  logic             head_block_start;
  logic [12:0]      head_bp_pos;
  logic [12:0]      literal_count;
  logic [38:0]      new_bp;
  logic             fin;
  logic             bp_free;
  logic             seg_ok;
  logic             bp_seg_end;
  logic             bp_block_end;
  logic             bp_frame_end;

  logic [20:0]      land_cost;
  logic [2:0][19:0] land_rep;
  logic [11:0]      land_length;
  logic [20:0]      land_ofv;

  assign src_rep = {state_rdata[59:40], state_rdata[39:20], state_rdata[19:0]};
  assign src_run = state_rdata[60];
  assign head_block_start = seg_pos == 12'd0 && seg_index == 6'd0;
  assign head_bp_pos = seg_pos == 12'd0 ? 13'd4096 : {1'b0, seg_pos};

  always_comb begin
    if (frame_head) begin
      new_rep = {20'd8, 20'd4, 20'd1};
      new_n = '0;
    end else if (head_long) begin
      new_rep = land_rep;
      new_n = '0;
    end else if (!head_match) begin
      new_rep = st_rep;
      new_n = st_m == RUN_LIMIT ? st_m : st_m + 17'd1;
    end else begin
      new_rep = next_repeats(src_rep, src_run, head_ofv);
      new_n = '0;
    end
    new_m = head_block_start ? 17'd0 : new_n;
    literal_count = new_n < {4'd0, head_bp_pos} ? new_n[12:0] : head_bp_pos;
    if (head_long) begin
      new_bp = {1'b1, land_length, 5'd0, land_ofv};
    end else if (head_match) begin
      new_bp = {1'b1, 6'd0, head_length, 5'd0, head_ofv};
    end else begin
      new_bp = {1'b0, 25'd0, literal_count};
    end
  end

  assign bp_free = !bp_valid || bp_ready;
  assign seg_ok = frame_head || seg_pos == 12'd0 || seg_written || seg_start_ok;
  assign fin = mode == MODE_RUN && !fin_done && prep_ok && (frame_head || head_long || read_ok)
    && bp_free && seg_ok;

  always_ff @(posedge clk) begin
    if (fin) begin
      st_rep <= new_rep;
      st_m <= new_m;
      st_run <= new_m != 17'd0;
      st_tag <= seg_pos[8:6];
      st_addr <= seg_pos[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_write <= 1'b0;
    end else begin
      st_write <= fin;
    end
  end

  assign state_wr_en = st_write;
  assign state_wr_addr = st_addr;
  assign state_wdata = {st_tag, st_run, st_rep[2], st_rep[1], st_rep[0]};

  // Back-pointer output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bp_valid <= 1'b0;
    end else if (fin && !frame_head) begin
      bp_valid <= 1'b1;
    end else if (bp_ready) begin
      bp_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fin && !frame_head) begin
      bp_pos <= head_bp_pos;
      bp_data <= new_bp;
      bp_seg_end <= seg_pos == 12'd0 || prep_frame_end;
      bp_block_end <= head_block_start || prep_frame_end;
      bp_frame_end <= prep_frame_end;
    end
  end

  assign seg_done = bp_valid && bp_ready && bp_seg_end;
  assign seg_len = bp_pos;
  assign seg_block_end = bp_block_end;
  assign seg_frame_end = bp_frame_end;
  assign block_done = seg_done && bp_block_end;
  assign block_done_frame = bp_frame_end;

  // Prices of the head's block

  logic       price_ok;
  logic       price_low_seen;
  logic       lit_read_q;

  // Drop the prices when a block start settles, and wait for the builder to take them down and up again.
  always_ff @(posedge clk) begin
    if (!rst_n || block_done || (fin && head_block_start && !frame_head)) begin
      price_ok <= 1'b0;
      price_low_seen <= 1'b0;
    end else begin
      if (!prices_ready) begin
        price_low_seen <= 1'b1;
      end
      if (price_low_seen && prices_ready) begin
        price_ok <= 1'b1;
      end
    end
  end

  // Read the literal price of the head a cycle before its settle
  assign lit_price_addr = look_data[7:0];
  assign lit_price_rd = mode == MODE_RUN && head_age != 2'd0 && look_valid && !first_block && price_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lit_read_q <= 1'b0;
    end else begin
      lit_read_q <= lit_price_rd && !go && !land;
    end
  end

  // Settle, second half: arcs go out and the head moves on

  logic        go_ready;
  logic        c1_valid;
  logic [20:0] cost_out;
  logic [7:0]  literal_price;
  logic [2:0][19:0] cur_rep;
  logic [16:0] cur_m;
  logic        has_job;

  assign cur_rep = fin ? new_rep : st_rep;
  assign cur_m = fin ? new_m : st_m;
  assign cost_out = seg_pos == 12'd0 ? 21'd0 : (head_long ? land_cost : head_cost);
  assign literal_price = first_block ? DEFAULT_LITERAL : lit_price_data;
  assign has_job = prep_limit >= 5'd3;

  always_comb begin
    go_ready = 1'b0;
    if (mode == MODE_RUN && (fin_done || fin) && prep_ok) begin
      if (prep_frame_end) begin
        go_ready = 1'b1;
      end else if (prep_long) begin
        go_ready = !c1_valid;
      end else begin
        go_ready = !c1_valid && look_valid && hist_below_head && (first_block || (price_ok && lit_read_q))
          && (!has_job || job_ready) && (fin_done || !head_block_start || frame_head);
      end
    end
  end

  assign go = go_ready;
  assign go_end = go && prep_frame_end;
  assign go_long = go && !prep_frame_end && prep_long;
  assign go_step = go && !prep_frame_end && !prep_long;
  assign restart = go_end || go_long;
  assign head_step = go_step || go_end;
  assign jump_req = go_long;

  assign job_valid = go_step && has_job;
  assign job_rep = cur_rep;
  assign job_run = cur_m != 17'd0;

  // Order repeat code 1 against codes 2 and 3 by their offset prices
  assign job_first = first_block || {1'b0, of_code_price[7:0]} <= {1'b0, of_code_price[15:8]} + 9'd8;

  assign jump_len = prep_jump_len;

  // Literal arc to the next position
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lit_valid_q <= 1'b0;
    end else begin
      lit_valid_q <= go_step;
    end
  end

  always_ff @(posedge clk) begin
    if (go_step) begin
      lit_cost_q <= cost_out + {13'd0, literal_price};
    end
  end

  // Candidate pricing, three stages

  logic        c1_long;
  logic        c1_default;
  logic [3:0]  c1_serial;
  logic [20:0] c1_cost;
  logic [2:0][19:0] c1_rep;
  logic        c1_run;
  logic [16:0] c1_m;
  logic [19:0] c1_fpos;
  logic [3:0][19:0] c1_off;
  logic [3:0][5:0]  c1_low;
  logic [3:0][5:0]  c1_high;
  logic [3:0]  c1_arc;
  logic [3:0][20:0] c1_ofv;
  logic [10:0] c1_ll;
  logic        c1_move;

  logic        c2_valid;
  logic        c2_long;
  logic        c2_default;
  logic [3:0]  c2_serial;
  logic [20:0] c2_cost;
  logic [3:0][20:0] c2_ofv;
  logic [10:0] c2_ll;
  logic [3:0][5:0]  c2_low;
  logic [3:0][5:0]  c2_high;
  logic [3:0]  c2_arc;
  logic [3:0][9:0]  c2_ofp;
  logic [8:0]  c2_llp;
  logic [1:0][8:0]  c2_rep_ofp;
  logic        c2_move;

  logic        c3_valid;
  logic [3:0]  c3_serial;
  logic [20:0] c3_cost;
  logic [8:0]  c3_llp;
  logic [3:0][20:0] c3_ofv;
  logic [3:0][9:0]  c3_ofp;
  logic [1:0][8:0]  c3_rep_ofp;
  logic [3:0][5:0]  c3_low;
  logic [3:0][5:0]  c3_high;
  logic [3:0]  c3_arc;
  logic [3:0][20:0] c3_base;
  logic [1:0][20:0] c3_rep_base;
  logic        c3_move;

  logic [3:0]  ci_arc;
  logic [3:0]  ci_serial;
  logic [3:0][20:0] ci_base;
  logic [3:0][20:0] ci_ofv;
  logic [3:0][5:0]  ci_low;
  logic [3:0][5:0]  ci_high;
  logic [3:0]  cand_take;
  logic        ci_free;

  logic [3:0][1:0][20:0] rep_base;
  logic [3:0]  rep_base_ok;

  logic        jump_ofv_ok;

  // Stage 1: offset values and the literal-length code
  // Compare against rep[0] - 1 as well, and choose by the run only at the end
  always_comb begin
    logic [19:0] decrement;
    logic [3:0]  use_now;
    logic [3:0][3:0] equal;
    decrement = c1_rep[0] - 20'd1;
    for (int r = 0; r < 3; r++) begin
      use_now[r] = c1_rep[r] != 20'd0 && c1_rep[r] <= c1_fpos;
    end
    use_now[3] = decrement != 20'd0 && decrement <= c1_fpos;
    for (int i = 0; i < 4; i++) begin
      for (int r = 0; r < 3; r++) begin
        equal[i][r] = use_now[r] && c1_rep[r] == c1_off[i];
      end
      equal[i][3] = use_now[3] && decrement == c1_off[i];
    end
    for (int i = 0; i < 4; i++) begin
      c1_ofv[i] = {1'b0, c1_off[i]} + 21'd3;
      if (c1_run) begin
        for (int r = 2; r >= 0; r--) begin
          if (equal[i][r]) begin
            c1_ofv[i] = 21'(r + 1);
          end
        end
      end else begin
        if (equal[i][3]) begin
          c1_ofv[i] = 21'd3;
        end
        if (equal[i][2]) begin
          c1_ofv[i] = 21'd2;
        end
        if (equal[i][1]) begin
          c1_ofv[i] = 21'd1;
        end
      end
    end
    c1_ll = ll_code(c1_m);
  end

  // Stage 2: offset and literal-length prices
  always_comb begin
    logic [4:0] code;
    logic [7:0] price;
    for (int i = 0; i < 4; i++) begin
      code = '0;
      for (int b = 1; b <= 20; b++) begin
        if (c2_ofv[i][b]) begin
          code = 5'(b);
        end
      end
      price = c2_default ? DEFAULT_OF : of_code_price[8 * code +: 8];
      c2_ofp[i] = {2'd0, price} + {2'd0, code, 3'd0};
    end
    price = DEFAULT_LL;
    if (!c2_default) begin
      for (int c = 0; c < 36; c++) begin
        if (c2_ll[10:5] == 6'(c)) begin
          price = ll_code_price[8 * c +: 8];
        end
      end
    end
    c2_llp = {1'b0, price} + {1'b0, c2_ll[4:0], 3'd0};
    c2_rep_ofp[0] = {1'b0, c2_default ? DEFAULT_OF : of_code_price[7:0]};
    c2_rep_ofp[1] = {1'b0, c2_default ? DEFAULT_OF : of_code_price[15:8]} + 9'd8;
  end

  // Stage 3: base costs
  // The upper bits take the increment by the carry of the low eleven, to keep the long carry out of the sum.
  always_comb begin
    logic [11:0] low;
    logic [9:0]  upper_next;
    upper_next = c3_cost[20:11] + 10'd1;
    for (int i = 0; i < 4; i++) begin
      low = {1'b0, c3_cost[10:0]} + {3'd0, c3_llp} + {2'd0, c3_ofp[i]};
      c3_base[i] = {low[11] ? upper_next : c3_cost[20:11], low[10:0]};
    end
    for (int r = 0; r < 2; r++) begin
      low = {1'b0, c3_cost[10:0]} + {3'd0, c3_llp} + {3'd0, c3_rep_ofp[r]};
      c3_rep_base[r] = {low[11] ? upper_next : c3_cost[20:11], low[10:0]};
    end
  end

  assign ci_free = (ci_arc & ~cand_take) == 4'd0;
  assign c3_move = c3_valid && ci_free;
  assign c2_move = c2_valid && !c2_long && (!c3_valid || c3_move);
  assign c1_move = c1_valid && (!c2_valid || c2_move || c2_long);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c1_valid <= 1'b0;
    end else if (go_step || go_long) begin
      c1_valid <= 1'b1;
    end else if (c1_move || go_end) begin
      c1_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (go_step || go_long) begin
      c1_long <= go_long;
      c1_default <= first_block;
      c1_serial <= serial;
      c1_cost <= cost_out;
      c1_rep <= cur_rep;
      c1_run <= cur_m != 17'd0;
      c1_m <= cur_m;
      c1_fpos <= head_fpos;
      c1_off <= prep_off;
      c1_low <= prep_low;
      c1_high <= prep_high;
      c1_arc <= prep_arc;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      c2_valid <= 1'b0;
    end else if (c1_move) begin
      c2_valid <= 1'b1;
    end else if (c2_move || c2_long) begin
      c2_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (c1_move) begin
      c2_long <= c1_long;
      c2_default <= c1_default;
      c2_serial <= c1_serial;
      c2_cost <= c1_cost;
      c2_ofv <= c1_ofv;
      c2_ll <= c1_ll;
      c2_low <= c1_low;
      c2_high <= c1_high;
      c2_arc <= c1_arc;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      c3_valid <= 1'b0;
    end else if (c2_move) begin
      c3_valid <= 1'b1;
    end else if (c3_move) begin
      c3_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (c2_move) begin
      c3_serial <= c2_serial;
      c3_cost <= c2_cost;
      c3_llp <= c2_llp;
      c3_ofv <= c2_ofv;
      c3_ofp <= c2_ofp;
      c3_rep_ofp <= c2_rep_ofp;
      c3_low <= c2_low;
      c3_high <= c2_high;
      c3_arc <= c2_arc;
    end
  end

  // Keep the repeat bases by position until the repeat arcs come back
  // Codes 2 and 3 share an offset code, so they share a base.
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      rep_base_ok <= '0;
    end else begin
      if (c3_valid) begin
        rep_base_ok[c3_serial[1:0]] <= 1'b1;
      end
      if (go_step) begin
        rep_base_ok[serial[1:0]] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (c3_valid) begin
      rep_base[c3_serial[1:0]] <= c3_rep_base;
    end
  end

  // Candidate arcs waiting for lanes
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      ci_arc <= '0;
    end else if (c3_move) begin
      ci_arc <= c3_arc;
    end else begin
      ci_arc <= ci_arc & ~cand_take;
    end
  end

  always_ff @(posedge clk) begin
    if (c3_move) begin
      ci_serial <= c3_serial;
      ci_base <= c3_base;
      ci_ofv <= c3_ofv;
      ci_low <= c3_low;
      ci_high <= c3_high;
    end
  end

  // Wait for the offset values of a long candidate's position
  // They stay in the second stage until the landing, because nothing settles during a jump.
  always_ff @(posedge clk) begin
    if (!rst_n || go_long) begin
      jump_ofv_ok <= 1'b0;
    end else if (c2_valid && c2_long) begin
      jump_ofv_ok <= 1'b1;
    end
  end

  // Arc issue, oldest source first

  logic [6:0]        source_valid;
  logic [6:0][20:0]  source_base;
  logic [6:0][5:0]   source_low;
  logic [6:0][5:0]   source_high;
  logic [6:0][2:0]   source_kind;
  logic [6:0][20:0]  source_ofv;
  logic [6:0][3:0]   source_serial;
  logic [6:0][1:0]   source_lag;
  logic [6:0][31:0]  source_mask;
  logic [6:0][3:0]   source_pick;
  logic [6:0]        source_take;
  logic [2:0][3:0]   overlap;
  logic              lane_default;

  // Mark the window entries of each source
  // Entry e lies e positions after the head, so the arc from a source lag behind it has length e + lag.
  always_comb begin
    for (int r = 0; r < 3; r++) begin
      source_valid[r] = result_valid && result_arc[r] && rep_base_ok[result_serial[1:0]];
      source_base[r] = rep_base[result_serial[1:0]][r == 0 ? 0 : 1];
      source_low[r] = {1'b0, result_low[r]};
      source_high[r] = {1'b0, result_length[r]};
      source_kind[r] = 3'(r);
      source_ofv[r] = 21'(r + 1);
      source_serial[r] = result_serial;
      source_lag[r] = 2'(serial - result_serial);
    end
    for (int i = 0; i < 4; i++) begin
      source_valid[3 + i] = ci_arc[i];
      source_base[3 + i] = ci_base[i];
      source_low[3 + i] = ci_low[i];
      source_high[3 + i] = ci_high[i];
      source_kind[3 + i] = 3'(3 + i);
      source_ofv[3 + i] = ci_ofv[i];
      source_serial[3 + i] = ci_serial;
      source_lag[3 + i] = 2'(serial - ci_serial);
    end
    for (int s = 0; s < 7; s++) begin
      for (int offset = 1; offset < 5; offset++) begin
        source_pick[s][offset - 1] = {1'b0, source_lag[s]} + {2'd0, go_step} == 3'(offset);
      end
      for (int e = 0; e < 32; e++) begin
        source_mask[s][e] = 6'(e) + {4'd0, source_lag[s]} >= source_low[s]
          && 6'(e) + {4'd0, source_lag[s]} <= source_high[s];
      end
    end
    for (int r = 0; r < 3; r++) begin
      for (int i = 0; i < 4; i++) begin
        overlap[r][i] = (source_mask[r] & source_mask[3 + i]) != 32'd0;
      end
    end
  end

  // Give each source a lane unless its entries meet those of a source already taken (DR-15)
  // Repeats come first. Repeats of one position and candidates of one position are disjoint among
  // themselves, so only a candidate can be held back.
  always_comb begin
    int count;
    logic clash;
    count = 0;
    source_take = '0;
    for (int s = 0; s < 7; s++) begin
      clash = 1'b0;
      if (s >= 3) begin
        for (int r = 0; r < 3; r++) begin
          clash = clash || source_take[r] && overlap[r][s - 3];
        end
      end
      if (source_valid[s] && !clash && count < LANES) begin
        source_take[s] = 1'b1;
        count = count + 1;
      end
    end
  end

  // Route the taken sources to the lanes in order
  always_comb begin
    int count;
    count = 0;
    arc_valid = '0;
    arc_base = '0;
    arc_lag = '0;
    arc_low = '0;
    arc_high = '0;
    arc_kind = '0;
    arc_ofv = '0;
    arc_mask = '0;
    arc_pick = '0;
    for (int s = 0; s < 7; s++) begin
      if (source_take[s] && count < LANES) begin
        arc_valid[count] = 1'b1;
        arc_base[count] = source_base[s];
        arc_lag[count] = source_lag[s];
        arc_low[count] = source_low[s];
        arc_high[count] = source_high[s];
        arc_kind[count] = source_kind[s];
        arc_ofv[count] = source_ofv[s];
        arc_mask[count] = source_mask[s];
        arc_pick[count] = source_pick[s];
        count = count + 1;
      end
    end
  end

  assign result_take = source_take[2:0];
  assign cand_take = source_take[6:3];

  // Price the lanes with the block of the sources in flight
  always_ff @(posedge clk) begin
    if (go_step) begin
      lane_default <= first_block;
    end
  end

  // Register the length prices for the lanes
  // They change only at a block start, several cycles before its first arc is priced.
  always_ff @(posedge clk) begin
    lane_ml_price <= lane_default ? {30{DEFAULT_ML}} : ml_price;
  end

  // Scoreboard: a position holds the one three ahead until its arcs are in the window

  logic [3:0] cand_close;
  logic [3:0] rep_close;

  always_comb begin
    cand_close = '0;
    rep_close = '0;
    if (ci_arc != 4'd0 && ci_free) begin
      cand_close[ci_serial[1:0]] = 1'b1;
    end
    if (c3_move && c3_arc == 4'd0) begin
      cand_close[c3_serial[1:0]] = 1'b1;
    end
    if (result_valid && (result_arc & ~result_take) == 3'd0) begin
      rep_close[result_serial[1:0]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      pend <= '0;
      cand_open <= '0;
      rep_open <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (go_step && serial[1:0] == 2'(s)) begin
          pend[s] <= 1'b1;
          cand_open[s] <= 1'b1;
          rep_open[s] <= has_job;
        end else begin
          pend[s] <= pend[s] && (cand_open[s] || rep_open[s]);
          if (cand_close[s]) begin
            cand_open[s] <= 1'b0;
          end
          if (rep_close[s]) begin
            rep_open[s] <= 1'b0;
          end
        end
      end
    end
  end

  // Long candidate: jump, then land with the only arrival of the target

  logic [3:0]       jump_slot;
  logic [3:0][12:0] jump_clip;
  logic [12:0]      jump_request;
  logic [20:0]      jump_cost;
  logic [12:0]      jump_landed;
  logic [13:0]      jump_floor;
  logic [20:0]      land_pick_ofv;
  logic [2:0]       land_clipped;

  always_ff @(posedge clk) begin
    if (go_long) begin
      jump_slot <= prep_slot;
      for (int i = 0; i < 4; i++) begin
        jump_clip[i] <= {1'b0, prep_len[i]} < prep_seg_left ? {1'b0, prep_len[i]} : prep_seg_left;
      end
      jump_request <= prep_jump_len;
      jump_cost <= cost_out;
      jump_floor <= head_hist + {1'b0, prep_jump_len};
    end
    if (mode == MODE_JUMP && jump_done) begin
      jump_landed <= jump_actual;
    end
  end

  // Pick the lowest slot that reaches the landing point
  // The landing never lies past the segment end, so the slot lengths clipped there compare the same.
  always_comb begin
    land_pick_ofv = '0;
    land_clipped = '0;
    for (int i = 3; i >= 0; i--) begin
      if (jump_slot[i] && jump_clip[i] >= jump_landed) begin
        land_pick_ofv = c2_ofv[i];
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (jump_slot[i] && jump_landed < jump_request && jump_clip[i] > jump_landed) begin
        land_clipped = land_clipped + 3'd1;
      end
    end
  end

  assign land = mode == MODE_LAND && jump_ofv_ok;

  always_ff @(posedge clk) begin
    if (land) begin
      land_cost <= jump_cost;
      land_rep <= next_repeats(st_rep, st_run, land_pick_ofv);
      land_length <= jump_landed[11:0];
      land_ofv <= land_pick_ofv;
    end
  end

  // Head movement

  logic [12:0] advance_by;
  logic [12:0] advanced;

  assign advance_by = land ? jump_landed : 13'd1;
  assign advanced = {1'b0, seg_pos} + advance_by;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= MODE_RUN;
      seg_pos <= '0;
      seg_left <= 13'd4096;
      left_short <= 6'd33;
      seg_index <= '0;
      frame_head <= 1'b1;
      first_block <= 1'b1;
      head_long <= 1'b0;
      fin_done <= 1'b0;
      seg_written <= 1'b0;
      head_age <= '0;
      serial <= '0;
      since_restart <= '0;
    end else begin
      if (fin) begin
        fin_done <= 1'b1;
        seg_written <= !frame_head && seg_pos != 12'd0;
      end
      if (head_age != 2'd3) begin
        head_age <= head_age + 2'd1;
      end

      if (go) begin
        fin_done <= 1'b0;
        head_long <= 1'b0;
        frame_head <= 1'b0;
        head_age <= '0;
        serial <= serial + 4'd1;
        since_restart <= since_restart == 6'd63 ? since_restart : since_restart + 6'd1;
      end

      if (go_end) begin
        seg_pos <= '0;
        seg_left <= 13'd4096;
        left_short <= 6'd33;
        seg_index <= '0;
        frame_head <= 1'b1;
        first_block <= 1'b1;
        since_restart <= '0;
      end else if (go_long) begin
        mode <= MODE_JUMP;
      end else if (go_step || land) begin
        if (advanced == 13'd4096) begin
          seg_pos <= '0;
          seg_left <= 13'd4096;
          left_short <= 6'd33;
          if ({1'b0, seg_index} + 7'd1 == block_segments) begin
            seg_index <= '0;
            first_block <= 1'b0;
          end else begin
            seg_index <= seg_index + 6'd1;
          end
        end else begin
          seg_pos <= advanced[11:0];
          seg_left <= 13'd4096 - advanced;
          left_short <= advanced < 13'd4064 ? 6'd33 : 6'(13'd4096 - advanced);
        end
      end

      if (mode == MODE_JUMP && jump_done) begin
        mode <= MODE_LAND;
      end
      if (land) begin
        mode <= MODE_RUN;
        head_long <= 1'b1;
        head_age <= '0;
        since_restart <= '0;
      end
    end
  end

  // Clipped candidates, one pulse each

  logic [7:0] clipped_count;
  logic       landed;
  logic [2:0] landed_clipped;

  // Count the clipped slots of a landing a cycle late
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landed <= 1'b0;
    end else begin
      landed <= land;
    end
  end

  always_ff @(posedge clk) begin
    if (land) begin
      landed_clipped <= land_clipped;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clipped_count <= '0;
    end else begin
      clipped_count <= clipped_count - {7'd0, clipped_count != 8'd0}
        + (go_step ? {5'd0, prep_clipped} : 8'd0)
        + (landed ? {5'd0, landed_clipped} : 8'd0);
    end
  end

  assign err_clipped = clipped_count != 8'd0;

  // History floor and idle

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_floor <= '0;
      idle <= 1'b0;
    end else begin
      if (mode != MODE_RUN) begin
        probe_floor <= jump_floor;
      end else if (floor_valid) begin
        probe_floor <= floor_hist;
      end else begin
        probe_floor <= head_hist;
      end
      idle <= mode == MODE_RUN && frame_head && !fin_done && !look_valid && look_avail == 13'd0
        && !bp_valid && !c1_valid && !c2_valid && !c3_valid && ci_arc == 4'd0 && !result_valid
        && !floor_valid && pend == 4'd0 && clipped_count == 8'd0 && !landed;
    end
  end

  // Checks

  logic [2:0] source_tag;

  assign source_tag = 3'((seg_pos[8:0] - {3'd0, head_length}) >> 6);

  always_ff @(posedge clk) begin
    if (rst_n) begin
      // DR-1: a match arrival's source plus its length is the head
      if (fin && !frame_head && !head_long) begin
        assert (head_valid)
          else $error("head settled without an arrival");
        assert (head_length <= since_restart)
          else $error("arrival source lies before the restart point");
        assert (!head_match || state_rdata[63:61] == source_tag)
          else $error("arrival source state does not belong to head minus length");
      end
      // DR-2: nothing from behind the restart point is applied
      for (int lane = 0; lane < LANES; lane++) begin
        if (arc_valid[lane]) begin
          assert (arc_lag[lane] != 2'd0 && {4'd0, arc_lag[lane]} <= since_restart)
            else $error("arc from before the restart point issued");
        end
      end
      for (int s = 0; s < 7; s++) begin
        if (source_valid[s]) begin
          assert (4'(serial - source_serial[s]) <= 4'd3)
            else $error("arc source lags the head by more than three");
        end
      end
      if (mode == MODE_RUN && head_age == 2'd3) begin
        assert (frame_start == frame_head)
          else $error("frame start differs from the input stage");
      end
      if (lit_valid_q) begin
        assert (!go)
          else $error("head moved while the literal was in flight");
      end
    end
  end

endmodule
