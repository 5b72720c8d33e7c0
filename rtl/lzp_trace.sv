// Traceback

module lzp_trace (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        test_intest,

  input  logic        bp_valid,
  input  logic [12:0] bp_pos,
  input  logic [38:0] bp_data,
  output logic        bp_ready,
  input  logic        seg_done,
  input  logic [12:0] seg_len,
  input  logic        seg_block_end,
  input  logic        seg_frame_end,
  output logic        seg_start_ok,

  output logic        code_inc_valid,
  output logic [6:0]  code_inc_addr,
  input  logic        code_inc_ready,
  input  logic        code_hist_ready,
  output logic        walk_block_done,
  output logic        walk_block_frame,
  output logic        seq_sent,
  output logic        frame_sent,

  output logic [63:0] m_seq_tdata,
  output logic [7:0]  m_seq_tkeep,
  output logic        m_seq_tlast,
  output logic        m_seq_tvalid_q,
  input  logic        m_seq_tready,

  input  logic [1:0]  bist_sel,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [10:0] bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  output logic [1:0]  bist_fail
);

  localparam int ML_BASE = 36;
  localparam int OF_BASE = 89;

  // Literal-length code
  function automatic logic [5:0] ll_code(input logic [12:0] length);
    logic [5:0] code;
    if (length < 13'd16) begin
      code = 6'(length);
    end else if (length < 13'd24) begin
      code = 6'd16 + 6'(length[2:1]);
    end else if (length < 13'd32) begin
      code = 6'd20 + 6'(length[2]);
    end else if (length < 13'd48) begin
      code = 6'd22 + 6'(length[3]);
    end else if (length < 13'd64) begin
      code = 6'd24;
    end else if (length < 13'd128) begin
      code = 6'd25;
    end else if (length < 13'd256) begin
      code = 6'd26;
    end else if (length < 13'd512) begin
      code = 6'd27;
    end else if (length < 13'd1024) begin
      code = 6'd28;
    end else if (length < 13'd2048) begin
      code = 6'd29;
    end else if (length < 13'd4096) begin
      code = 6'd30;
    end else begin
      code = 6'd31;
    end
    return code;
  endfunction

  // Match-length code
  function automatic logic [5:0] ml_code(input logic [12:0] length);
    logic [12:0] base;
    logic [5:0]  code;
    base = length - 13'd3;
    if (base < 13'd32) begin
      code = 6'(base);
    end else if (base < 13'd40) begin
      code = 6'd32 + 6'(base[2:1]);
    end else if (base < 13'd48) begin
      code = 6'd36 + 6'(base[2]);
    end else if (base < 13'd64) begin
      code = 6'd38 + 6'(base[3]);
    end else if (base < 13'd96) begin
      code = 6'd40 + 6'(base[4]);
    end else if (base < 13'd128) begin
      code = 6'd42;
    end else if (base < 13'd256) begin
      code = 6'd43;
    end else if (base < 13'd512) begin
      code = 6'd44;
    end else if (base < 13'd1024) begin
      code = 6'd45;
    end else if (base < 13'd2048) begin
      code = 6'd46;
    end else if (base < 13'd4096) begin
      code = 6'd47;
    end else begin
      code = 6'd48;
    end
    return code;
  endfunction

  // Offset code, floor of log2
  function automatic logic [4:0] of_code(input logic [20:0] value);
    logic [4:0] code;
    code = 5'd0;
    for (int b = 1; b < 21; b++) begin
      if (value[b]) begin
        code = 5'(b);
      end
    end
    return code;
  endfunction

  // Address of a segment position in the back-pointer store
  function automatic logic [11:0] bp_address(input logic [11:0] position, input logic odd);
    return (position - 12'd1) ^ {12{odd}};
  endfunction

  // Back-pointer memories
  logic [1:0]  mem_ce;
  logic [1:0]  mem_we;
  logic [10:0] mem_addr [2];
  logic [38:0] mem_rdata [2];

  // Segment bookkeeping
  logic        write_parity;
  logic        wait_valid;
  logic [12:0] wait_len;
  logic        wait_block;
  logic        wait_frame;
  logic        wait_parity;
  logic        walk_active;
  logic [12:0] walk_len;
  logic        walk_block;
  logic        walk_frame;
  logic        walk_parity;
  logic [12:0] walk_pos;
  logic [13:0] write_limit;
  logic        walk_start;
  logic        walk_finish;

  // Back-pointer write holding register
  logic        hold_valid;
  logic [12:0] hold_pos;
  logic [38:0] hold_data;
  logic        hold_parity;
  logic [11:0] hold_addr;
  logic        hold_clear;
  logic        hold_go;
  logic        bp_take;

  // Walk reader
  typedef enum logic [2:0] {READ_T, LOAD_T, DATA_T, READ_U, LOAD_U, DATA_U} walk_state_t;
  walk_state_t walk_state;
  logic        read_go;
  logic [11:0] read_addr;
  logic        read_macro;
  logic [38:0] read_data;
  logic [11:0] match_len;
  logic [20:0] match_offset;
  logic [12:0] match_base;
  logic        queue_room;

  // Sequence queue
  localparam int QW = 13 + 13 + 21 + 13 + 5;
  logic [QW-1:0] queue_mem [2];
  logic [1:0]    queue_count;
  logic          queue_push;
  logic [QW-1:0] queue_in;
  logic          queue_pop;
  logic [QW-1:0] queue_head;

  // Walk start and finish
  assign walk_start = wait_valid && !walk_active && !(hold_valid && hold_parity == wait_parity);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_parity <= 1'b0;
      wait_valid <= 1'b0;
      walk_active <= 1'b0;
    end else begin
      if (seg_done) begin
        write_parity <= ~write_parity;
        wait_valid <= 1'b1;
        wait_parity <= write_parity;
        wait_len <= seg_len;
        wait_block <= seg_block_end;
        wait_frame <= seg_frame_end;
      end
      if (walk_start) begin
        walk_active <= 1'b1;
        walk_parity <= wait_parity;
        walk_len <= wait_len;
        walk_block <= wait_block;
        walk_frame <= wait_frame;
        if (!seg_done) begin
          wait_valid <= 1'b0;
        end
      end
      if (walk_finish) begin
        walk_active <= 1'b0;
      end
      assert ($isunknown(rst_n) || !(seg_done && wait_valid && !walk_start))
        else $error("segment finished while another waits for its walk");
    end
  end

  assign seg_start_ok = !wait_valid;

  // Take back-pointers, hold one until the walk has left its address
  assign hold_addr = bp_address(hold_pos[11:0], hold_parity);
  assign hold_clear = !walk_active || (walk_parity != hold_parity && 14'(hold_pos) <= write_limit);
  // Hold the write back in every walk read cycle, whichever macro the read goes to.
  // The read address takes a subtraction, too late for the ready to the parse.
  assign hold_go = hold_valid && hold_clear && !read_go;
  assign bp_ready = !hold_valid || hold_go;
  assign bp_take = bp_valid && bp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else if (bp_take) begin
      hold_valid <= 1'b1;
    end else if (hold_go) begin
      hold_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (bp_take) begin
      hold_pos <= bp_pos;
      hold_data <= bp_data;
      hold_parity <= write_parity;
    end
  end

  // Check that no write overtakes the walk or lands on a waiting segment
  logic        walk_region_hit;
  logic        wait_region_hit;

  assign walk_region_hit = walk_parity ? ({1'b0, hold_addr} >= 13'd4096 - walk_pos)
                                       : ({1'b0, hold_addr} < walk_pos);
  assign wait_region_hit = wait_parity ? ({1'b0, hold_addr} >= 13'd4096 - wait_len)
                                       : ({1'b0, hold_addr} < wait_len);

  always_ff @(posedge clk) begin
    if (rst_n && hold_go) begin
      assert (!(walk_active && walk_region_hit))
        else $error("back-pointer write overtook the walk");
      assert (!(wait_valid && wait_parity != hold_parity && wait_region_hit))
        else $error("back-pointer write hit a segment that waits for its walk");
    end
    if (rst_n && walk_active && walk_state == DATA_T && walk_len != 13'd0) begin
      assert (read_data[38] ? read_data[25:21] == 5'd0 : read_data[37:13] == 25'd0)
        else $error("back-pointer word has unused bits set");
    end
  end

  // Walk reader, one read per match and one per literal run
  assign queue_room = queue_count < 2'd2;
  assign read_go = walk_active && (walk_state == READ_U || (walk_state == READ_T && queue_room));
  assign read_addr = bp_address(walk_state == READ_U ? match_base[11:0] : walk_pos[11:0], walk_parity);

  always_ff @(posedge clk) begin
    if (read_go) begin
      read_macro <= read_addr[11];
    end
  end

  // Register the read word before the walk uses it.
  // The macros sit far from this logic, and their output delay with the wire leaves no time for the clipping after it.
  always_ff @(posedge clk) begin
    if (walk_state == LOAD_T || walk_state == LOAD_U) begin
      read_data <= read_macro ? mem_rdata[1] : mem_rdata[0];
    end
  end

  logic [12:0] literal_count;
  logic [12:0] literal_clip;
  logic [12:0] match_clip;
  logic [12:0] next_pos;

  // Clip counts to the segment so that a damaged pointer cannot stall the walk
  assign literal_count = read_data[12:0];
  always_comb begin
    if (walk_state == DATA_T) begin
      literal_clip = (literal_count == 13'd0 || literal_count > walk_pos) ? walk_pos : literal_count;
    end else begin
      literal_clip = (literal_count > match_base) ? match_base : literal_count;
    end
  end
  assign match_clip = (13'(read_data[37:26]) > walk_pos) ? walk_pos : 13'(read_data[37:26]);

  always_comb begin
    queue_push = 1'b0;
    queue_in = '0;
    next_pos = walk_pos;
    if (walk_active && walk_state == DATA_T) begin
      if (walk_len == 13'd0) begin
        queue_push = 1'b1;
        queue_in = {13'd0, 13'd0, 21'd0, 13'd0, 1'b1, 1'b1, walk_block, walk_frame, 1'b0};
        next_pos = 13'd0;
      end else if (!read_data[38]) begin
        next_pos = walk_pos - literal_clip;
        queue_push = 1'b1;
        queue_in = {literal_clip, 13'd0, 21'd0, next_pos, next_pos == 13'd0, 1'b0, walk_block, walk_frame, 1'b0};
      end else if (match_clip == walk_pos) begin
        next_pos = 13'd0;
        queue_push = 1'b1;
        queue_in = {13'd0, match_clip, read_data[20:0], 13'd0, 1'b1, 1'b0, walk_block, walk_frame, 1'b1};
      end
    end else if (walk_active && walk_state == DATA_U) begin
      if (read_data[38]) begin
        next_pos = match_base;
        queue_in = {13'd0, 1'b0, match_len, match_offset, next_pos, next_pos == 13'd0, 1'b0, walk_block, walk_frame, 1'b1};
      end else begin
        next_pos = match_base - literal_clip;
        queue_in = {literal_clip, 1'b0, match_len, match_offset, next_pos, next_pos == 13'd0, 1'b0, walk_block, walk_frame, 1'b1};
      end
      queue_push = 1'b1;
    end
  end

  assign walk_finish = walk_active && queue_push && next_pos == 13'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_state <= READ_T;
      walk_pos <= 13'd0;
      write_limit <= 14'd0;
    end else if (walk_start) begin
      walk_state <= READ_T;
      walk_pos <= wait_len;
      write_limit <= 14'd4096 - 14'(wait_len);
    end else if (walk_active) begin
      // Let the write limit trail the walk by a cycle, off the read path.
      // The walk only moves down, so the older limit is the lower one and holds writes back a cycle at most.
      write_limit <= 14'd4096 - 14'(walk_pos);
      case (walk_state)
        READ_T: begin
          if (read_go) begin
            walk_state <= LOAD_T;
          end
        end
        LOAD_T: begin
          walk_state <= DATA_T;
        end
        DATA_T: begin
          if (queue_push) begin
            walk_state <= READ_T;
            walk_pos <= next_pos;
          end else begin
            walk_state <= READ_U;
          end
        end
        READ_U: begin
          walk_state <= LOAD_U;
        end
        LOAD_U: begin
          walk_state <= DATA_U;
        end
        DATA_U: begin
          walk_state <= READ_T;
          walk_pos <= next_pos;
        end
        default: begin
          walk_state <= READ_T;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (walk_active && walk_state == DATA_T) begin
      match_len <= read_data[37:26];
      match_offset <= read_data[20:0];
      match_base <= walk_pos - match_clip;
    end
  end

  // Memory ports, reads of the walk before writes
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      mem_ce[m] = 1'b0;
      mem_we[m] = 1'b0;
      mem_addr[m] = hold_addr[10:0];
      if (read_go && read_addr[11] == m[0]) begin
        mem_ce[m] = 1'b1;
        mem_addr[m] = read_addr[10:0];
      end else if (hold_go && hold_addr[11] == m[0]) begin
        mem_ce[m] = 1'b1;
        mem_we[m] = 1'b1;
      end
    end
  end

  // Sequence queue, the oldest entry always in the first slot
  assign queue_head = queue_mem[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
      assert (!(queue_push && queue_count == 2'd2)) else $error("sequence queue overflow");
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      queue_mem[0] <= queue_mem[1];
    end
    if (queue_push) begin
      if (queue_count == 2'(queue_pop)) begin
        queue_mem[0] <= queue_in;
      end else begin
        queue_mem[1] <= queue_in;
      end
    end
  end

  // Sequence fields
  logic [12:0] head_literals;
  logic [12:0] head_match;
  logic [20:0] head_offset;
  logic [12:0] head_first;
  logic        head_last;
  logic        head_empty;
  logic        head_block;
  logic        head_frame;
  logic        head_has_match;

  assign {head_literals, head_match, head_offset, head_first, head_last, head_empty,
          head_block, head_frame, head_has_match} = queue_head;

  // Code counts, three per sequence with a match
  logic [1:0] count_step;
  logic       counts_done;
  logic       beat_done;
  logic       beat_push;
  logic       code_take;

  assign code_take = code_inc_valid && code_inc_ready;
  assign counts_done = (!head_has_match || count_step == 2'd3) && !code_inc_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_inc_valid <= 1'b0;
      code_inc_addr <= 7'd0;
      count_step <= 2'd0;
    end else begin
      if (code_take) begin
        code_inc_valid <= 1'b0;
      end
      if (queue_pop) begin
        count_step <= 2'd0;
      end else if (queue_count != 2'd0 && head_has_match && count_step != 2'd3
                   && !code_inc_valid && code_hist_ready) begin
        code_inc_valid <= 1'b1;
        count_step <= count_step + 2'd1;
        case (count_step)
          2'd0: code_inc_addr <= 7'(ll_code(head_literals));
          2'd1: code_inc_addr <= 7'(ML_BASE) + 7'(ml_code(head_match));
          default: code_inc_addr <= 7'(OF_BASE) + 7'(of_code(head_offset));
        endcase
      end
    end
  end

  // Output beats
  logic [1:0]  out_count;
  logic        out_rd;
  logic        out_wr;
  logic [63:0] out_data [2];
  logic        out_last [2];
  logic        out_load;
  logic        out_pop;
  logic        ready_seen;
  logic        extest;

  assign extest = test_mode && !test_intest;
  assign beat_push = queue_count != 2'd0 && !head_empty && !beat_done && out_count != 2'd2;
  assign queue_pop = queue_count != 2'd0 && counts_done && (beat_done || beat_push || head_empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_done <= 1'b0;
    end else if (queue_pop) begin
      beat_done <= 1'b0;
    end else if (beat_push) begin
      beat_done <= 1'b1;
    end
  end

  // Report block ends once their last code is counted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_block_done <= 1'b0;
      walk_block_frame <= 1'b0;
    end else begin
      walk_block_done <= queue_pop && head_last && head_block;
      walk_block_frame <= queue_pop && head_last && head_frame;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_push) begin
      out_data[out_wr] <= {2'b00, head_first, head_frame, head_block, head_offset, head_match, head_literals};
      out_last[out_wr] <= head_last;
    end
  end

  // Output slice, the port's ready enables the load directly
  assign out_load = (test_intest || m_seq_tready) || !m_seq_tvalid_q;
  assign out_pop = out_load && out_count != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_count <= 2'd0;
      out_rd <= 1'b0;
      out_wr <= 1'b0;
    end else begin
      if (beat_push) begin
        out_wr <= ~out_wr;
      end
      if (out_pop) begin
        out_rd <= ~out_rd;
      end
      out_count <= out_count + 2'(beat_push) - 2'(out_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (extest) begin
      m_seq_tvalid_q <= 1'b1;
      m_seq_tdata <= '1;
      m_seq_tlast <= 1'b1;
    end else if (!rst_n) begin
      m_seq_tvalid_q <= 1'b0;
      m_seq_tdata <= '0;
      m_seq_tlast <= 1'b0;
    end else if (out_load) begin
      m_seq_tvalid_q <= out_count != 2'd0;
      m_seq_tdata <= out_data[out_rd];
      m_seq_tlast <= out_count != 2'd0 && out_last[out_rd];
    end
  end

  assign m_seq_tkeep = 8'hFF;

  // Port ready flop and the sent pulses it gives
  logic sent_valid;
  logic sent_last;
  logic sent_frame;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
      sent_valid <= 1'b0;
      sent_last <= 1'b0;
      sent_frame <= 1'b0;
    end else begin
      ready_seen <= test_intest || m_seq_tready;
      sent_valid <= m_seq_tvalid_q;
      sent_last <= m_seq_tlast;
      sent_frame <= m_seq_tdata[48];
    end
  end

  assign seq_sent = sent_valid && ready_seen;
  assign frame_sent = seq_sent && sent_last && sent_frame;

  // Memories
  lzp_sram_2048x39 u_bp0 (
    .clk        (clk),
    .test_mode  (test_mode),
    .ce         (mem_ce[0]),
    .we         (mem_we[0]),
    .addr       (mem_addr[0]),
    .wdata      (hold_data),
    .rdata      (mem_rdata[0]),
    .bist_sel   (bist_sel[0]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_check (bist_check),
    .bist_fail  (bist_fail[0])
  );

  lzp_sram_2048x39 u_bp1 (
    .clk        (clk),
    .test_mode  (test_mode),
    .ce         (mem_ce[1]),
    .we         (mem_we[1]),
    .addr       (mem_addr[1]),
    .wdata      (hold_data),
    .rdata      (mem_rdata[1]),
    .bist_sel   (bist_sel[1]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_check (bist_check),
    .bist_fail  (bist_fail[1])
  );

endmodule
