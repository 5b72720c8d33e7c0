// Input stage

module lzp_input (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,
  input  logic          test_intest,

  input  logic [63:0]   s_byte_tdata,
  input  logic [7:0]    s_byte_tkeep,
  input  logic          s_byte_tlast,
  input  logic          s_byte_tvalid,
  output logic          s_byte_tready_q,
  input  logic [127:0]  s_cand_data,
  input  logic          s_cand_valid,
  output logic          s_cand_ready_q,

  output logic          look_valid,
  output logic [127:0]  look_data,
  output logic [12:0]   look_avail,
  output logic          look_last,
  output logic          cand_valid,
  output logic [127:0]  cand_data,
  output logic [19:0]   head_fpos,
  input  logic          head_step,
  input  logic          jump_req,
  input  logic [12:0]   jump_len,
  output logic          jump_done,
  output logic [12:0]   jump_actual,
  output logic          frame_start,
  output logic [2:0]    err_bad_slot,
  output logic [3:0]    byte_count,

  output logic [13:0]   head_hist,
  output logic          hist_below_head,
  input  logic [13:0]   probe_floor,
  input  logic [3:0]    probe_req,
  input  logic [31:0]   probe_row,
  output logic [3:0]    probe_gnt,
  output logic [511:0]  probe_rdata,

  output logic          lit_inc_valid,
  output logic [7:0]    lit_inc_byte,
  output logic          lit_inc_half,
  input  logic          lit_inc_ready,
  input  logic [1:0]    lit_half_free,
  input  logic [5:0]    cfg_block_segments,

  input  logic [5:0]    bist_sel,
  input  logic          bist_ce,
  input  logic          bist_we,
  input  logic [10:0]   bist_addr,
  input  logic          bist_data,
  input  logic          bist_check,
  output logic [5:0]    bist_fail
);

  // Ring of received bytes, eight history words
  localparam int RING_BYTES = 128;
  localparam logic [13:0] RING_LIMIT = 14'd56;

  function automatic logic [13:0] word_up(input logic [13:0] address);
    return {address[13:4] + 10'(address[3:0] != 4'd0), 4'd0};
  endfunction

  function automatic logic [127:0] clean_beat(input logic [127:0] beat, input logic [19:0] position);
    logic [127:0] result;
    logic [11:0]  length;
    logic [19:0]  offset;
    result = beat;
    for (int i = 0; i < 4; i++) begin
      length = beat[32*i+20 +: 12];
      offset = beat[32*i +: 20];
      if (length == 12'd0 || offset == 20'd0 || offset > position || length < 12'd3) begin
        result[32*i +: 32] = 32'd0;
      end
    end
    return result;
  endfunction

  function automatic logic [2:0] bad_slots(input logic [127:0] beat, input logic [19:0] position);
    logic [2:0]  count;
    logic [11:0] length;
    logic [19:0] offset;
    count = 3'd0;
    for (int i = 0; i < 4; i++) begin
      length = beat[32*i+20 +: 12];
      offset = beat[32*i +: 20];
      if (length != 12'd0 && (offset == 20'd0 || offset > position || length < 12'd3)) begin
        count = count + 3'd1;
      end
    end
    return count;
  endfunction

  function automatic logic [2:0] live_slots(input logic [127:0] beat);
    logic [2:0] count;
    count = 3'd0;
    for (int i = 0; i < 4; i++) begin
      if (beat[32*i+20 +: 12] != 12'd0) begin
        count = count + 3'd1;
      end
    end
    return count;
  endfunction

  // Block length, out-of-range settings clamped to 1..32 segments
  logic [17:0] block_bytes;

  always_comb begin
    if (cfg_block_segments == 6'd0) begin
      block_bytes = 18'd4096;
    end else if (cfg_block_segments > 6'd32) begin
      block_bytes = 18'd131072;
    end else begin
      block_bytes = {cfg_block_segments, 12'd0};
    end
  end

  // Port boundary flops
  logic [63:0]  byte_data_b;
  logic [7:0]   byte_keep_b;
  logic         byte_last_b;
  logic         byte_valid_b;
  logic         byte_ready_seen;
  logic [127:0] cand_data_b;
  logic         cand_valid_b;
  logic         cand_ready_seen;
  logic         byte_ready_next;
  logic         cand_ready_next;
  logic         extest;

  assign extest = test_mode && !test_intest;

  always_ff @(posedge clk) begin
    byte_data_b <= test_intest ? '1 : s_byte_tdata;
    byte_keep_b <= test_intest ? '1 : s_byte_tkeep;
    byte_last_b <= test_intest || s_byte_tlast;
    cand_data_b <= test_intest ? '1 : s_cand_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      byte_valid_b <= 1'b0;
      cand_valid_b <= 1'b0;
      byte_ready_seen <= 1'b0;
      cand_ready_seen <= 1'b0;
    end else begin
      byte_valid_b <= test_intest || s_byte_tvalid;
      cand_valid_b <= test_intest || s_cand_valid;
      byte_ready_seen <= s_byte_tready_q;
      cand_ready_seen <= s_cand_ready_q;
    end
  end

  always_ff @(posedge clk) begin
    if (extest) begin
      s_byte_tready_q <= 1'b1;
      s_cand_ready_q <= 1'b1;
    end else if (!rst_n) begin
      s_byte_tready_q <= 1'b0;
      s_cand_ready_q <= 1'b0;
    end else begin
      s_byte_tready_q <= byte_ready_next;
      s_cand_ready_q <= cand_ready_next;
    end
  end

  // Byte ingress
  logic         byte_take;
  logic [3:0]   keep_count;
  logic [13:0]  fill_q;
  logic [13:0]  fill_plus;
  logic [7:0]   ring [RING_BYTES];
  logic [7:0]   rot_byte [8];
  logic [7:0]   rot_on;
  logic [3:0]   fill_group;
  logic [2:0]   fill_shift;

  assign byte_take = byte_valid_b && byte_ready_seen;
  assign fill_group = fill_q[6:3];
  assign fill_shift = fill_q[2:0];
  assign fill_plus = fill_q + 14'(keep_count);

  always_comb begin
    keep_count = 4'd0;
    for (int k = 0; k < 8; k++) begin
      keep_count = keep_count + 4'(byte_keep_b[k]);
    end
  end

  // Rotate the beat onto the fill position
  logic [2:0] lane [8];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      lane[j] = 3'(j) - fill_shift;
      rot_byte[j] = byte_data_b[8*lane[j] +: 8];
      rot_on[j] = {1'b0, lane[j]} < keep_count;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < RING_BYTES; i++) begin
      if (byte_take && rot_on[i % 8]
          && ((4'(i / 8) == fill_group && 3'(i % 8) >= fill_shift)
              || (4'(i / 8) == fill_group + 4'd1 && 3'(i % 8) < fill_shift))) begin
        ring[i] <= rot_byte[i % 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      byte_count <= 4'd0;
    end else begin
      byte_count <= byte_take ? keep_count : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_q <= 14'd0;
    end else if (byte_take) begin
      fill_q <= byte_last_b ? word_up(fill_plus) : fill_plus;
    end
  end

  // Frame ends, read by the head and by the literal counter
  logic [13:0] end_mem [4];
  logic [2:0]  end_wr;
  logic [2:0]  end_head_rd;
  logic [2:0]  end_count_rd;
  logic        end_head_valid;
  logic [13:0] end_head_addr;
  logic        end_count_valid;
  logic [13:0] end_count_addr;
  logic        end_head_pop;
  logic        end_count_pop;
  logic [2:0]  end_head_used;
  logic [2:0]  end_count_used;
  logic        end_write;
  logic [2:0]  end_head_after;
  logic        end_stay_valid;
  logic [13:0] end_stay_addr;
  logic        end_pop_valid;
  logic [13:0] end_pop_addr;

  assign end_write = byte_take && byte_last_b;
  assign end_count_valid = end_wr != end_count_rd;
  assign end_count_addr = end_mem[end_count_rd[1:0]];
  assign end_head_used = end_wr - end_head_rd;
  assign end_count_used = end_wr - end_count_rd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_wr <= 3'd0;
      end_head_rd <= 3'd0;
      end_count_rd <= 3'd0;
    end else begin
      if (end_write) begin
        end_wr <= end_wr + 3'd1;
      end
      if (end_head_pop) begin
        end_head_rd <= end_head_rd + 3'd1;
      end
      if (end_count_pop) begin
        end_count_rd <= end_count_rd + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (end_write) begin
      end_mem[end_wr[1:0]] <= fill_plus;
    end
  end

  // Keep the head's frame end in a register, as it is next cycle with and without a pop
  assign end_head_after = end_head_rd + 3'd1;
  assign end_stay_valid = end_head_valid || end_write;
  assign end_stay_addr = end_head_valid ? end_head_addr : fill_plus;
  assign end_pop_valid = end_wr != end_head_after || end_write;
  assign end_pop_addr = (end_wr != end_head_after) ? end_mem[end_head_after[1:0]] : fill_plus;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_head_valid <= 1'b0;
      end_head_addr <= 14'd0;
    end else if (end_head_pop) begin
      end_head_valid <= end_pop_valid;
      end_head_addr <= end_pop_addr;
    end else begin
      end_head_valid <= end_stay_valid;
      end_head_addr <= end_stay_addr;
    end
  end

  // History write, one whole word a cycle
  logic [13:0] floor_q;
  logic [9:0]  write_word;
  logic [9:0]  written_word;
  logic [13:0] write_backlog;
  logic [9:0]  write_ahead;
  logic        write_issue;
  logic        hist_go;
  logic [9:0]  hist_word;
  logic [127:0] hist_wdata;
  logic [3:0]  hist_sel;
  logic [3:0]  hist_ce;
  logic [7:0]  hist_addr [4];
  logic [127:0] hist_rdata [4];

  assign write_backlog = fill_q - {write_word, 4'd0};
  assign write_ahead = write_word - floor_q[13:4];
  assign write_issue = write_backlog >= 14'd16 && (write_ahead <= 10'd3 || write_ahead[9]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      floor_q <= 14'd0;
      write_word <= 10'd0;
      written_word <= 10'd0;
      hist_sel <= 4'd0;
    end else begin
      floor_q <= probe_floor;
      written_word <= write_word;
      for (int b = 0; b < 4; b++) begin
        hist_sel[b] <= write_issue && write_word[1:0] == 2'(b);
      end
      if (write_issue) begin
        write_word <= write_word + 10'd1;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      hist_wdata[8*k +: 8] = ring[{hist_word[2:0], 4'(k)}];
    end
  end

  // Probe reads lose their bank to a write
  assign hist_go = hist_sel != 4'd0;
  assign hist_word = written_word;
  assign probe_gnt = probe_req & ~hist_sel;
  assign hist_ce = probe_req | hist_sel;

  // Register the probe data at the banks, a cycle after the read, so that the wire to the rotators starts at a flop.
  logic [3:0]   probe_read_q;
  logic [127:0] probe_q [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_read_q <= 4'd0;
    end else begin
      probe_read_q <= probe_gnt;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (probe_read_q[b]) begin
        probe_q[b] <= hist_rdata[b];
      end
    end
  end

  assign probe_rdata = {probe_q[3], probe_q[2], probe_q[1], probe_q[0]};

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      hist_addr[b] = hist_sel[b] ? hist_word[9:2] : probe_row[8*b +: 8];
    end
  end

  // Head position
  logic [13:0] head_q;
  logic [19:0] fpos_q;
  logic [15:0] cidx_q;
  logic [17:0] hblk_q;
  logic        jumping_q;
  logic [12:0] jump_len_q;
  logic [12:0] skip_q;
  logic        at_end;
  logic [13:0] avail;
  logic [19:0] fpos_inc;
  logic        step_move;
  logic        step_wrap;
  logic        head_move;
  logic [13:0] head_plus;
  logic [13:0] head_wrap;

  assign avail = (end_head_valid ? end_head_addr : fill_q) - head_q;
  assign fpos_inc = (fpos_q == '1) ? fpos_q : fpos_q + 20'd1;
  assign step_move = head_step && !at_end;
  assign step_wrap = head_step && at_end;
  assign end_head_pop = step_wrap;
  assign head_plus = head_q + 14'd1;
  assign head_wrap = word_up(head_q);

  // Literal count progress
  logic        lit_valid_q;
  logic [13:0] lit_addr_q;
  logic [13:0] count_ptr;
  logic [13:0] count_done;
  logic        head_counted;

  assign count_done = lit_valid_q ? lit_addr_q : count_ptr;
  assign head_counted = $signed(count_done - head_q) >= 0;

  // Hold the head at a block end until every byte before it is counted
  logic head_block_end;
  logic head_gate;
  logic next_block_end;

  assign head_block_end = at_end || (fpos_q != 20'd0 && hblk_q == 18'd0);
  assign head_gate = !head_block_end || head_counted;
  assign next_block_end = (hblk_q + 18'd1 == block_bytes) || (end_head_valid && avail == 14'd1);

  // Jump over the bytes of a long candidate
  logic [12:0] jump_reach;
  logic [13:0] land_addr;
  logic        land_counted;
  logic [17:0] land_block_sum;
  logic [17:0] land_block;
  logic [20:0] land_fpos_sum;
  logic        land_at_end;
  logic        land_block_end;
  logic        jump_go;

  assign jump_reach = (14'(jump_len_q) <= avail) ? jump_len_q : avail[12:0];
  assign land_addr = head_q + 14'(skip_q);
  assign land_counted = $signed(count_done - land_addr) >= 0;
  assign land_block_sum = hblk_q + 18'(skip_q);
  assign land_block = (land_block_sum >= block_bytes) ? land_block_sum - block_bytes : land_block_sum;
  assign land_fpos_sum = 21'(fpos_q) + 21'(skip_q);
  assign land_at_end = end_head_valid && 14'(skip_q) == avail;
  assign land_block_end = land_at_end || (land_block == 18'd0 && land_fpos_sum != 21'd0);
  assign jump_go = jumping_q && (skip_q == jump_len_q || land_at_end)
                   && (!land_block_end || land_counted);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= 14'd0;
      fpos_q <= 20'd0;
      cidx_q <= 16'd0;
      hblk_q <= 18'd0;
      jumping_q <= 1'b0;
      jump_len_q <= 13'd0;
      skip_q <= 13'd0;
      jump_done <= 1'b0;
      jump_actual <= 13'd0;
    end else begin
      jump_done <= jump_go;
      if (jump_req) begin
        jumping_q <= 1'b1;
        jump_len_q <= jump_len;
        skip_q <= 13'd0;
      end else if (jump_go) begin
        jumping_q <= 1'b0;
        jump_actual <= skip_q;
        head_q <= land_addr;
        fpos_q <= land_fpos_sum[20] ? '1 : land_fpos_sum[19:0];
        cidx_q <= cidx_q + 16'(skip_q);
        hblk_q <= land_block;
      end else if (jumping_q) begin
        skip_q <= jump_reach;
      end else if (step_wrap) begin
        head_q <= head_wrap;
        fpos_q <= 20'd0;
        hblk_q <= 18'd0;
      end else if (step_move) begin
        head_q <= head_plus;
        fpos_q <= fpos_inc;
        cidx_q <= cidx_q + 16'd1;
        hblk_q <= (hblk_q + 18'd1 == block_bytes) ? 18'd0 : hblk_q + 18'd1;
      end
    end
  end

  // Head flags as they will be next cycle
  // The parse reads these in the cycle they change, so each is registered from every way the head can move.
  logic        at_end_stay;
  logic        at_end_move;
  logic        at_end_wrap;
  logic        at_end_land;
  logic [13:0] written_next;
  logic        below_stay;
  logic        below_move;
  logic        below_wrap;
  logic        below_land;
  logic        at_end_next;
  logic        start_next;
  logic        below_next;
  logic        start_q;
  logic        below_q;
  logic        cand_zero_q;

  assign at_end_stay = end_stay_valid && head_q == end_stay_addr;
  assign at_end_move = end_stay_valid && head_plus == end_stay_addr;
  assign at_end_wrap = end_pop_valid && head_wrap == end_pop_addr;
  assign at_end_land = end_stay_valid && land_addr == end_stay_addr;

  assign written_next = {write_word, 4'd0};
  assign below_stay = $signed(written_next - head_q) >= 0;
  assign below_move = $signed(written_next - head_plus) >= 0;
  assign below_wrap = $signed(written_next - head_wrap) >= 0;
  assign below_land = $signed(written_next - land_addr) >= 0;

  always_comb begin
    at_end_next = at_end_stay;
    start_next = start_q;
    below_next = below_stay;
    if (jump_req) begin
      at_end_next = at_end_stay;
    end else if (jump_go) begin
      at_end_next = at_end_land;
      start_next = land_fpos_sum == 21'd0;
      below_next = below_land;
    end else if (jumping_q) begin
      at_end_next = at_end_stay;
    end else if (step_wrap) begin
      at_end_next = at_end_wrap;
      start_next = 1'b1;
      below_next = below_wrap;
    end else if (step_move) begin
      at_end_next = at_end_move;
      start_next = 1'b0;
      below_next = below_move;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      at_end <= 1'b0;
      start_q <= 1'b1;
      below_q <= 1'b1;
      cand_zero_q <= 1'b1;
    end else begin
      at_end <= at_end_next;
      start_q <= start_next;
      below_q <= below_next;
      cand_zero_q <= at_end_next || start_next;
    end
  end

  // Lookahead register
  logic [127:0] look_q;
  logic         look_valid_q;
  logic [12:0]  look_avail_q;
  logic         look_last_q;
  logic [2:0]   head_word;
  logic [255:0] word_pair;
  logic [127:0] stay_data;
  logic [7:0]   next_byte;
  logic [15:0]  zero_hold;
  logic [15:0]  zero_stay;
  logic [15:0]  zero_move;
  logic [127:0] shift_data;

  assign head_word = head_q[6:4];

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      word_pair[8*k +: 8] = ring[{head_word, 4'(k)}];
      word_pair[128 + 8*k +: 8] = ring[{head_word + 3'd1, 4'(k)}];
    end
  end

  assign stay_data = 128'(word_pair >> {head_q[3:0], 3'd0});
  assign next_byte = word_pair[128 + 8*head_q[3:0] +: 8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_valid_q <= 1'b0;
      look_avail_q <= 13'd0;
      look_last_q <= 1'b0;
    end else if (jump_req || jumping_q || step_wrap) begin
      look_valid_q <= 1'b0;
    end else if (step_move) begin
      look_valid_q <= look_valid_q && (end_head_valid || avail >= 14'd34) && !next_block_end;
      look_avail_q <= 13'(avail - 14'd1);
      look_last_q <= end_head_valid;
    end else begin
      look_valid_q <= (end_head_valid || avail >= 14'd33) && head_gate;
      look_avail_q <= avail[12:0];
      look_last_q <= end_head_valid;
    end
  end

  // Zero the bytes past the frame end before they are stored, by the count stored with them
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      zero_hold[k] = look_last_q && 13'(k) >= look_avail_q;
      zero_stay[k] = end_head_valid && 13'(k) >= avail[12:0];
      zero_move[k] = end_head_valid && 13'(k) >= 13'(avail - 14'd1);
    end
  end

  assign shift_data = {next_byte, look_q[127:8]};

  always_ff @(posedge clk) begin
    for (int k = 0; k < 16; k++) begin
      if (jump_req || jumping_q || step_wrap) begin
        look_q[8*k +: 8] <= zero_hold[k] ? 8'd0 : stay_data[8*k +: 8];
      end else if (step_move) begin
        look_q[8*k +: 8] <= zero_move[k] ? 8'd0 : shift_data[8*k +: 8];
      end else begin
        look_q[8*k +: 8] <= zero_stay[k] ? 8'd0 : stay_data[8*k +: 8];
      end
    end
  end

  assign look_valid = look_valid_q;
  assign look_avail = look_avail_q;
  assign look_last = look_last_q;

  assign look_data = look_q;
  assign head_hist = head_q;
  assign head_fpos = fpos_q;
  assign frame_start = start_q;
  assign hist_below_head = below_q;

  // Candidate ingress with a two-beat skid
  logic         cand_take;
  logic [127:0] skid_data [2];
  logic [1:0]   skid_count;
  logic         skid_rd;
  logic         skid_wr;
  logic [1:0]   skid_count_next;
  logic         skid_push;
  logic         skid_pop;
  logic [15:0]  store_idx;
  logic [15:0]  discard_idx;
  logic [15:0]  cand_backlog;
  logic         src_valid;
  logic [127:0] src_data;
  logic         src_drop;
  logic         src_done;
  logic         cand_write;
  logic         read_go;
  logic [15:0]  read_idx;

  assign cand_take = cand_valid_b && cand_ready_seen;
  assign src_valid = skid_count != 2'd0 || cand_take;
  assign src_data = (skid_count != 2'd0) ? skid_data[skid_rd] : cand_data_b;
  assign discard_idx = cidx_q + (jumping_q ? 16'(skip_q) : 16'd0);
  assign src_drop = $signed(store_idx - discard_idx) < 0;
  assign src_done = src_valid && (src_drop || !read_go);
  assign cand_write = src_valid && !src_drop && !read_go;
  assign skid_pop = skid_count != 2'd0 && src_done;
  assign skid_push = cand_take && !(skid_count == 2'd0 && src_done);
  assign skid_count_next = skid_count + 2'(skid_push) - 2'(skid_pop);
  assign cand_backlog = store_idx + 16'(skid_count) + 16'(cand_take) - cidx_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      skid_rd <= 1'b0;
      skid_wr <= 1'b0;
      store_idx <= 16'd0;
    end else begin
      skid_count <= skid_count_next;
      if (skid_push) begin
        skid_wr <= ~skid_wr;
      end
      if (skid_pop) begin
        skid_rd <= ~skid_rd;
      end
      if (src_done) begin
        store_idx <= store_idx + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (skid_push) begin
      skid_data[skid_wr] <= cand_data_b;
    end
  end

  // Flow control, room for two more beats past this cycle
  logic [9:0]  keep_word;
  logic [13:0] keep_span;
  logic [13:0] write_span;
  logic [13:0] count_span;

  assign keep_word = jumping_q ? land_addr[13:4] : head_q[13:4];
  assign keep_span = fill_q - {keep_word, 4'd0};
  assign write_span = fill_q - {written_word, 4'd0};
  assign count_span = fill_q - {count_ptr[13:4], 4'd0};
  assign byte_ready_next = keep_span <= RING_LIMIT && write_span <= RING_LIMIT && count_span <= RING_LIMIT
                           && end_head_used <= 3'd1 && end_count_used <= 3'd1;
  assign cand_ready_next = skid_count_next == 2'd0 && (cand_backlog[15] || cand_backlog <= 16'd250);

  // Candidate prefetch for the head and the position after it
  logic         cur_valid;
  logic [127:0] cur_data;
  logic [2:0]   cur_bad;
  logic [2:0]   cur_live;
  logic         nxt_valid;
  logic [127:0] nxt_data;
  logic [2:0]   nxt_bad;
  logic [2:0]   nxt_live;
  logic         read_wait;
  logic [15:0]  read_wait_idx;
  logic [127:0] read_beat;
  logic [63:0]  cand_rdata [2];
  logic [19:0]  read_fpos;
  logic [15:0]  read_ahead;
  logic [15:0]  read_past;
  logic         fill_cur;
  logic         fill_nxt;
  logic         want_cur;
  logic         want_nxt;

  assign want_cur = !cur_valid;
  assign want_nxt = cur_valid && !nxt_valid && !at_end;
  assign read_idx = want_cur ? cidx_q : cidx_q + 16'd1;
  assign read_go = !jumping_q && (want_cur || want_nxt) && $signed(store_idx - read_idx) > 0
                   && !(read_wait && read_wait_idx == read_idx);

  assign read_beat = {cand_rdata[1], cand_rdata[0]};
  assign read_fpos = (read_ahead == 16'd0) ? fpos_q : fpos_inc;

  // Place the returning beat by its distance from the head, for each way the head can move
  assign read_ahead = read_wait_idx - cidx_q;
  assign read_past = read_ahead - 16'(skip_q);

  always_comb begin
    if (jump_go) begin
      fill_cur = read_past == 16'd0;
      fill_nxt = read_past == 16'd1;
    end else if (step_move && !jumping_q) begin
      fill_cur = read_ahead == 16'd1;
      fill_nxt = read_ahead == 16'd2;
    end else begin
      fill_cur = read_ahead == 16'd0;
      fill_nxt = read_ahead == 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_wait <= 1'b0;
      read_wait_idx <= 16'd0;
      cur_valid <= 1'b0;
      nxt_valid <= 1'b0;
    end else begin
      read_wait <= read_go;
      if (read_go) begin
        read_wait_idx <= read_idx;
      end

      if (jump_go) begin
        cur_valid <= 1'b0;
        nxt_valid <= 1'b0;
      end else if (step_move && !jumping_q) begin
        cur_valid <= nxt_valid;
        nxt_valid <= 1'b0;
      end

      if (read_wait && fill_cur) begin
        cur_valid <= 1'b1;
      end else if (read_wait && fill_nxt) begin
        nxt_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step_move && !jumping_q) begin
      cur_data <= nxt_data;
      cur_bad <= nxt_bad;
      cur_live <= nxt_live;
    end
    if (read_wait && fill_cur) begin
      cur_data <= clean_beat(read_beat, read_fpos);
      cur_bad <= bad_slots(read_beat, read_fpos);
      cur_live <= live_slots(read_beat);
    end else if (read_wait && fill_nxt) begin
      nxt_data <= clean_beat(read_beat, read_fpos);
      nxt_bad <= bad_slots(read_beat, read_fpos);
      nxt_live <= live_slots(read_beat);
    end
  end

  // Candidate of the head, every slot of position 0 is malformed
  logic [2:0] bad_now;

  assign cand_valid = cur_valid || at_end;
  assign cand_data = cand_zero_q ? 128'd0 : cur_data;
  assign bad_now = at_end ? 3'd0 : (start_q ? cur_live : cur_bad);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_bad_slot <= 3'd0;
    end else begin
      err_bad_slot <= (head_step || jump_req) ? bad_now : 3'd0;
    end
  end

  // Literal count feed, every byte into the half of its block
  logic        lit_half_q;
  logic [7:0]  lit_byte_q;
  logic        count_parity;
  logic [17:0] count_block;
  logic        count_new_frame;
  logic [1:0]  half_claimed;
  logic        count_at_end;
  logic        count_has_byte;
  logic        count_block_start;
  logic        count_half;
  logic        count_half_ok;
  logic        count_issue;

  assign count_at_end = end_count_valid && count_ptr == end_count_addr;
  assign end_count_pop = count_at_end;
  assign count_has_byte = count_ptr != fill_q && !count_at_end;
  assign count_block_start = count_new_frame || count_block == block_bytes;
  assign count_half = count_block_start ? !count_parity : count_parity;
  assign count_half_ok = !count_block_start || (lit_half_free[count_half] && !half_claimed[count_half]);
  assign count_issue = !lit_valid_q && count_has_byte && count_half_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lit_valid_q <= 1'b0;
      lit_addr_q <= 14'd0;
      lit_half_q <= 1'b0;
      count_ptr <= 14'd0;
      count_parity <= 1'b1;
      count_block <= 18'd0;
      count_new_frame <= 1'b1;
      half_claimed <= 2'b00;
    end else begin
      if (lit_valid_q && lit_inc_ready) begin
        lit_valid_q <= 1'b0;
      end
      for (int h = 0; h < 2; h++) begin
        if (!lit_half_free[h]) begin
          half_claimed[h] <= 1'b0;
        end
      end
      if (count_at_end) begin
        count_ptr <= word_up(count_ptr);
        count_new_frame <= 1'b1;
      end else if (count_issue) begin
        lit_valid_q <= 1'b1;
        lit_addr_q <= count_ptr;
        lit_half_q <= count_half;
        count_ptr <= count_ptr + 14'd1;
        if (count_block_start) begin
          count_parity <= count_half;
          count_block <= 18'd1;
          count_new_frame <= 1'b0;
          half_claimed[count_half] <= 1'b1;
        end else begin
          count_block <= count_block + 18'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (count_issue) begin
      lit_byte_q <= ring[count_ptr[6:0]];
    end
  end

  assign lit_inc_valid = lit_valid_q;
  assign lit_inc_byte = lit_byte_q;
  assign lit_inc_half = lit_half_q;

  // Checks
  logic [9:0]  live_ahead;
  logic        landed_q;

  // The floor returns to the head after a jump clipped at the frame end, and
  // the words written meanwhile hold only bytes of the next frame.
  always_ff @(posedge clk) begin
    if (!rst_n || head_step || jump_req) begin
      landed_q <= 1'b0;
    end else if (jump_go) begin
      landed_q <= 1'b1;
    end
  end

  assign live_ahead = hist_word - probe_floor[13:4];

  always_ff @(posedge clk) begin
    if (rst_n) begin
      // A word may be written only while its old contents are older than every unread probe.
      assert (!hist_go || live_ahead <= 10'd3 || live_ahead[9] || landed_q)
        else $error("history word written beyond the probe floor");
      assert ($signed(probe_floor - floor_q) >= 0 || landed_q) else $error("probe floor moved back");
      assert (!head_step || (look_valid_q && !jumping_q && !jump_req))
        else $error("head step without a valid lookahead");
      assert (!jump_req || (look_valid_q && !jumping_q))
        else $error("jump request while a jump is in progress");
      assert (keep_span <= 14'(RING_BYTES) && write_span <= 14'(RING_BYTES) && count_span <= 14'(RING_BYTES))
        else $error("byte ring overrun");
      assert (cand_backlog[15] || cand_backlog <= 16'd256) else $error("candidate buffer overrun");
      assert (!(skid_push && skid_count == 2'd2)) else $error("candidate skid overrun");
      assert (end_head_valid == (end_wr != end_head_rd)
              && (!end_head_valid || end_head_addr == end_mem[end_head_rd[1:0]]))
        else $error("frame end register differs from its queue");
      assert (at_end == (end_head_valid && head_q == end_head_addr)) else $error("head end flag differs");
      assert (start_q == (fpos_q == 20'd0)) else $error("frame start flag differs");
      assert (below_q == ($signed({written_word, 4'd0} - head_q) >= 0)) else $error("history flag differs");
    end
  end

  // Memories
  lzp_sram_256x128 u_hist0 (
    .clk        (clk),
    .test_mode  (test_mode),
    .ce         (hist_ce[0]),
    .we         (hist_sel[0]),
    .addr       (hist_addr[0]),
    .wdata      (hist_wdata),
    .rdata      (hist_rdata[0]),
    .bist_sel   (bist_sel[0]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_check (bist_check),
    .bist_fail  (bist_fail[0])
  );

  lzp_sram_256x128 u_hist1 (
    .clk        (clk),
    .test_mode  (test_mode),
    .ce         (hist_ce[1]),
    .we         (hist_sel[1]),
    .addr       (hist_addr[1]),
    .wdata      (hist_wdata),
    .rdata      (hist_rdata[1]),
    .bist_sel   (bist_sel[1]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_check (bist_check),
    .bist_fail  (bist_fail[1])
  );

  lzp_sram_256x128 u_hist2 (
    .clk        (clk),
    .test_mode  (test_mode),
    .ce         (hist_ce[2]),
    .we         (hist_sel[2]),
    .addr       (hist_addr[2]),
    .wdata      (hist_wdata),
    .rdata      (hist_rdata[2]),
    .bist_sel   (bist_sel[2]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_check (bist_check),
    .bist_fail  (bist_fail[2])
  );

  lzp_sram_256x128 u_hist3 (
    .clk        (clk),
    .test_mode  (test_mode),
    .ce         (hist_ce[3]),
    .we         (hist_sel[3]),
    .addr       (hist_addr[3]),
    .wdata      (hist_wdata),
    .rdata      (hist_rdata[3]),
    .bist_sel   (bist_sel[3]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_check (bist_check),
    .bist_fail  (bist_fail[3])
  );

  lzp_sram_256x64 u_cand0 (
    .clk        (clk),
    .test_mode  (test_mode),
    .ce         (cand_write || read_go),
    .we         (cand_write),
    .addr       (read_go ? read_idx[7:0] : store_idx[7:0]),
    .wdata      (src_data[63:0]),
    .rdata      (cand_rdata[0]),
    .bist_sel   (bist_sel[4]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_check (bist_check),
    .bist_fail  (bist_fail[4])
  );

  lzp_sram_256x64 u_cand1 (
    .clk        (clk),
    .test_mode  (test_mode),
    .ce         (cand_write || read_go),
    .we         (cand_write),
    .addr       (read_go ? read_idx[7:0] : store_idx[7:0]),
    .wdata      (src_data[127:64]),
    .rdata      (cand_rdata[1]),
    .bist_sel   (bist_sel[5]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_check (bist_check),
    .bist_fail  (bist_fail[5])
  );

endmodule
