// Repeat checker

module lzp_repeat (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  input  logic                  state_rd_en,
  input  logic [5:0]            state_rd_addr,
  output logic [63:0]           state_rdata,
  input  logic                  state_wr_en,
  input  logic [5:0]            state_wr_addr,
  input  logic [63:0]           state_wdata,

  input  logic                  flush,
  input  logic                  job_valid,
  output logic                  job_ready,
  input  logic [2:0][19:0]      job_rep,
  input  logic                  job_run,
  input  logic [19:0]           job_fpos,
  input  logic [13:0]           job_hist,
  input  logic [4:0]            job_limit,
  input  logic [127:0]          job_bytes,
  input  logic [3:0]            job_serial,
  input  logic                  job_first,

  output logic [3:0]            probe_req,
  output logic [31:0]           probe_row,
  input  logic [3:0]            probe_gnt,
  input  logic [511:0]          probe_rdata,
  output logic                  floor_valid,
  output logic [13:0]           floor_hist,

  output logic                  result_valid,
  output logic [3:0]            result_serial,
  output logic [2:0]            result_arc,
  output logic [2:0][4:0]       result_low,
  output logic [2:0][4:0]       result_length,
  input  logic [2:0]            result_take,

  input  logic                  bist_sel,
  input  logic                  bist_ce,
  input  logic                  bist_we,
  input  logic [10:0]           bist_addr,
  input  logic                  bist_data,
  input  logic                  bist_check,
  output logic                  bist_fail
);

  // Offsets above this are not probed, because the history may have rewritten them.
  localparam logic [19:0] REACH = 20'd16320;

  // Repeat state store
  lzp_sram_64x64 u_state (
    .clk        (clk),
    .test_mode  (test_mode),
    .rd_en      (state_rd_en),
    .rd_addr    (state_rd_addr),
    .rdata      (state_rdata),
    .wr_en      (state_wr_en),
    .wr_addr    (state_wr_addr),
    .wdata      (state_wdata),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_check (bist_check),
    .bist_fail  (bist_fail)
  );

  // Job stage
  logic                 a_valid;
  logic [2:0][19:0]     a_rep;
  logic                 a_run;
  logic [19:0]          a_fpos;
  logic [13:0]          a_hist;
  logic [4:0]           a_limit;
  logic [127:0]         a_bytes;
  logic [3:0]           a_serial;
  logic                 a_first;

  logic [2:0][19:0]     a_offset;
  logic [2:0]           a_use;
  logic [2:0][13:0]     a_start;
  logic [2:0][4:0]      a_span;
  logic [2:0]           a_second;
  logic [15:1][15:0]    a_self;
  logic [2:0][15:0]     a_fill;
  logic [2:0][1:0][9:0] a_word;
  logic [2:0][1:0]      a_pend;
  logic                 a_issue;
  logic                 a_move;

  // Probe stage
  logic                 b_valid;
  logic [2:0]           b_use;
  logic [2:0][4:0]      b_span;
  logic [2:0][3:0]      b_low;
  logic [2:0][1:0][9:0] b_word;
  logic [2:0][1:0]      b_pend;
  logic [2:0][1:0]      b_fly;
  logic [2:0][1:0]      b_land;
  logic [2:0][15:0]     b_equal;
  logic [4:0]           b_limit;
  logic [127:0]         b_bytes;
  logic [3:0]           b_serial;
  logic                 b_first;
  logic [13:0]          b_hist;

  logic [2:0][15:0]     b_equal_next;
  logic [2:0][1:0]      b_grant;
  logic                 b_issue;
  logic [2:0][1:0]      req_pend;
  logic [2:0][1:0][9:0] req_word;
  logic [2:0][1:0]      req_grant;
  logic [3:0][7:0]      bank_row;
  logic                 b_move;

  // Compare stage
  logic                 d_valid;
  logic [2:0]           d_use;
  logic [2:0][15:0]     d_equal;
  logic [3:0]           d_serial;
  logic                 d_first;

  logic [2:0][4:0]      d_length;
  logic [2:0][4:0]      d_low;
  logic [2:0]           d_arc;
  logic                 d_move;

  logic                 result_finish;

  // Map the codes to offsets
  // Without a literal run, code 1 to 3 mean rep[1], rep[2] and rep[0] - 1.
  always_comb begin
    if (a_run) begin
      a_offset = a_rep;
    end else begin
      a_offset[0] = a_rep[1];
      a_offset[1] = a_rep[2];
      a_offset[2] = a_rep[0] - 20'd1;
    end
    for (int r = 0; r < 3; r++) begin
      a_use[r] = a_offset[r] != 20'd0 && a_offset[r] <= a_fpos && a_offset[r] <= REACH;
      a_start[r] = a_hist - a_offset[r][13:0];
      a_span[r] = a_offset[r] >= 20'd16 ? 5'd16 : a_offset[r][4:0];
      a_second[r] = {1'b0, a_start[r][3:0]} + a_span[r] > 5'd16;
      a_word[r][0] = a_start[r][13:4];
      a_word[r][1] = a_start[r][13:4] + 10'd1;
      a_pend[r][0] = a_use[r];
      a_pend[r][1] = a_use[r] && a_second[r];
    end
  end

  // Compare the position's bytes with themselves for offsets below 16
  // From byte o on, an offset o repeats the position's own bytes, which the history may not hold yet.
  always_comb begin
    a_self = '0;
    for (int o = 1; o < 16; o++) begin
      for (int k = o; k < 16; k++) begin
        a_self[o][k] = a_bytes[8 * k +: 8] == a_bytes[8 * (k - o) +: 8];
      end
    end
    for (int r = 0; r < 3; r++) begin
      a_fill[r] = '0;
      for (int o = 1; o < 16; o++) begin
        if (a_span[r] == 5'(o)) begin
          a_fill[r] = a_self[o];
        end
      end
    end
  end

  assign job_ready = !a_valid;
  assign a_move = a_valid && (!b_valid || b_move);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      a_valid <= 1'b0;
    end else if (job_valid) begin
      a_valid <= 1'b1;
    end else if (a_move) begin
      a_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (job_valid) begin
      a_rep <= job_rep;
      a_run <= job_run;
      a_fpos <= job_fpos;
      a_hist <= job_hist;
      a_limit <= job_limit;
      a_bytes <= job_bytes;
      a_serial <= job_serial;
      a_first <= job_first;
    end
  end

  // Request one row per bank
  // Words still pending in the probe stage ask first. Once it has none left to ask or to land, the job stage asks
  // for its own words, which count only in the cycle it moves on; a read it repeats is harmless.
  // The first pending word of a bank picks the row, and every word on that row is served with it.
  assign b_issue = b_pend != '0;
  assign a_issue = a_valid && !b_issue && b_fly == '0;

  always_comb begin
    req_pend = b_issue ? b_pend : (a_issue ? a_pend : '0);
    req_word = b_issue ? b_word : a_word;
    probe_req = '0;
    bank_row = '0;
    for (int b = 3; b >= 0; b--) begin
      for (int r = 2; r >= 0; r--) begin
        for (int j = 1; j >= 0; j--) begin
          if (req_pend[r][j] && req_word[r][j][1:0] == 2'(b)) begin
            probe_req[b] = 1'b1;
            bank_row[b] = req_word[r][j][9:2];
          end
        end
      end
    end
    for (int r = 0; r < 3; r++) begin
      for (int j = 0; j < 2; j++) begin
        req_grant[r][j] = req_pend[r][j] && probe_gnt[req_word[r][j][1:0]]
          && bank_row[req_word[r][j][1:0]] == req_word[r][j][9:2];
      end
    end
    b_grant = b_issue ? req_grant : '0;
  end

  assign probe_row = bank_row;

  // Compare each probe word with the position's bytes as it arrives, registered at the banks a cycle after its read
  // Byte k of a probe lies at byte low + k of the two words, and only bytes below the span come from the history.
  always_comb begin
    for (int r = 0; r < 3; r++) begin
      logic [255:0] words;
      b_equal_next[r] = b_equal[r];
      words = {probe_rdata[128 * b_word[r][1][1:0] +: 128], probe_rdata[128 * b_word[r][0][1:0] +: 128]};
      for (int k = 0; k < 16; k++) begin
        logic [4:0] index;
        index = {1'b0, b_low[r]} + 5'(k);
        if (5'(k) < b_span[r] && b_land[r][index[4]]) begin
          b_equal_next[r][k] = words[8 * index +: 8] == b_bytes[8 * k +: 8];
        end
      end
    end
  end

  // The stage ends once every granted word has landed.
  assign b_move = b_valid && b_pend == '0 && b_fly == '0 && (!d_valid || d_move);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      b_valid <= 1'b0;
      b_pend <= '0;
      b_fly <= '0;
      b_land <= '0;
    end else if (a_move) begin
      b_valid <= 1'b1;
      b_pend <= a_pend & ~req_grant;
      b_fly <= req_grant;
      b_land <= '0;
    end else begin
      if (b_move) begin
        b_valid <= 1'b0;
      end
      b_pend <= b_pend & ~b_grant;
      b_fly <= b_grant;
      b_land <= b_fly;
    end
  end

  always_ff @(posedge clk) begin
    if (a_move) begin
      for (int r = 0; r < 3; r++) begin
        b_word[r] <= a_word[r];
        b_low[r] <= a_start[r][3:0];
        b_span[r] <= a_span[r];
      end
      b_use <= a_use;
      b_limit <= a_limit;
      b_bytes <= a_bytes;
      b_serial <= a_serial;
      b_first <= a_first;
      b_hist <= a_hist;
      b_equal <= a_fill;
    end else begin
      b_equal <= b_equal_next;
    end
  end

  // Count the matching bytes
  // Each code then keeps the lengths that no cheaper code covers, so the arcs of one position are disjoint.
  // Code 2 always beats code 3, and code 1 beats both when its base is not higher (d_first).
  always_comb begin
    logic [2:0][4:0] reach;
    for (int r = 0; r < 3; r++) begin
      logic [4:0] count;
      count = 5'd16;
      for (int k = 15; k >= 0; k--) begin
        if (!d_equal[r][k]) begin
          count = 5'(k);
        end
      end
      d_length[r] = count;
      reach[r] = d_use[r] && d_length[r] >= 5'd3 ? d_length[r] : 5'd0;
    end
    if (d_first) begin
      d_low[0] = 5'd3;
      d_low[1] = reach[0] + 5'd1;
      d_low[2] = (reach[0] > reach[1] ? reach[0] : reach[1]) + 5'd1;
      d_arc[0] = reach[0] != 5'd0;
      d_arc[1] = reach[1] > reach[0];
      d_arc[2] = reach[2] > reach[0] && reach[2] > reach[1];
    end else begin
      d_low[1] = 5'd3;
      d_low[2] = reach[1] + 5'd1;
      d_low[0] = (reach[1] > reach[2] ? reach[1] : reach[2]) + 5'd1;
      d_arc[1] = reach[1] != 5'd0;
      d_arc[2] = reach[2] > reach[1];
      d_arc[0] = reach[0] > reach[1] && reach[0] > reach[2];
    end
    for (int r = 0; r < 3; r++) begin
      if (d_low[r] < 5'd3) begin
        d_low[r] = 5'd3;
      end
    end
  end

  assign d_move = d_valid && (!result_valid || result_finish);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      d_valid <= 1'b0;
    end else if (b_move) begin
      d_valid <= 1'b1;
    end else if (d_move) begin
      d_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (b_move) begin
      d_use <= b_use;
      for (int r = 0; r < 3; r++) begin
        for (int k = 0; k < 16; k++) begin
          d_equal[r][k] <= b_equal_next[r][k] && 5'(k) < b_limit;
        end
      end
      d_serial <= b_serial;
      d_first <= b_first;
    end
  end

  // Hold the arcs until the lanes take them
  assign result_finish = result_valid && (result_arc & ~result_take) == 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      result_valid <= 1'b0;
      result_arc <= '0;
    end else if (d_move) begin
      result_valid <= 1'b1;
      result_arc <= d_arc;
      result_low <= d_low;
      result_length <= d_length;
      result_serial <= d_serial;
    end else if (result_finish) begin
      result_valid <= 1'b0;
      result_arc <= '0;
    end else begin
      result_arc <= result_arc & ~result_take;
    end
  end

  // Report the oldest job that has not read
  assign floor_valid = b_valid || a_valid;
  assign floor_hist = b_valid ? b_hist : a_hist;

  always_ff @(posedge clk) begin
    if (rst_n && !flush) begin
      assert ((result_take & ~result_arc) == 3'd0)
        else $error("repeat arc taken twice");
      assert (!job_valid || !a_valid)
        else $error("repeat job overran the job stage");
    end
  end

endmodule
