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

  output logic [3:0]            probe_req,
  output logic [31:0]           probe_row,
  input  logic [3:0]            probe_gnt,
  input  logic [511:0]          probe_rdata,
  output logic                  floor_valid,
  output logic [13:0]           floor_hist,

  output logic                  result_valid,
  output logic [3:0]            result_serial,
  output logic [2:0]            result_arc,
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

  logic [2:0][19:0]     a_offset;
  logic [2:0]           a_use;
  logic [2:0][13:0]     a_start;
  logic [2:0][4:0]      a_span;
  logic [2:0]           a_second;
  logic                 a_move;

  // Probe stage
  logic                 b_valid;
  logic [2:0]           b_use;
  logic [2:0][4:0]      b_span;
  logic [2:0][3:0]      b_low;
  logic [2:0][1:0][9:0] b_word;
  logic [2:0][1:0]      b_pend;
  logic [2:0][1:0]      b_fly;
  logic [2:0][127:0]    b_merge;
  logic [4:0]           b_limit;
  logic [127:0]         b_bytes;
  logic [3:0]           b_serial;
  logic [13:0]          b_hist;

  logic [2:0][127:0]    b_merge_next;
  logic [2:0][1:0]      b_grant;
  logic [3:0][7:0]      bank_row;
  logic                 b_move;

  // Compare stage
  logic                 d_valid;
  logic [2:0]           d_use;
  logic [2:0][4:0]      d_span;
  logic [2:0][3:0]      d_low;
  logic [2:0][127:0]    d_merge;
  logic [4:0]           d_limit;
  logic [127:0]         d_bytes;
  logic [3:0]           d_serial;

  logic [2:0][4:0]      d_length;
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
    end
  end

  // Request one row per bank
  // The first pending word of a bank picks the row, and every word on that row is served with it.
  always_comb begin
    probe_req = '0;
    bank_row = '0;
    for (int b = 3; b >= 0; b--) begin
      for (int r = 2; r >= 0; r--) begin
        for (int j = 1; j >= 0; j--) begin
          if (b_valid && b_pend[r][j] && b_word[r][j][1:0] == 2'(b)) begin
            probe_req[b] = 1'b1;
            bank_row[b] = b_word[r][j][9:2];
          end
        end
      end
    end
    for (int r = 0; r < 3; r++) begin
      for (int j = 0; j < 2; j++) begin
        b_grant[r][j] = b_valid && b_pend[r][j] && probe_gnt[b_word[r][j][1:0]]
          && bank_row[b_word[r][j][1:0]] == b_word[r][j][9:2];
      end
    end
  end

  assign probe_row = bank_row;

  // Gather the words of each probe
  // Bytes from the start upward come from the first word, those below it from the second.
  always_comb begin
    for (int r = 0; r < 3; r++) begin
      b_merge_next[r] = b_merge[r];
      for (int j = 0; j < 2; j++) begin
        if (b_fly[r][j]) begin
          for (int k = 0; k < 16; k++) begin
            if ((j == 0) == (4'(k) >= b_low[r])) begin
              b_merge_next[r][8 * k +: 8] = probe_rdata[128 * b_word[r][j][1:0] + 8 * k +: 8];
            end
          end
        end
      end
    end
  end

  assign b_move = b_valid && b_pend == '0 && (!d_valid || d_move);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      b_valid <= 1'b0;
      b_pend <= '0;
      b_fly <= '0;
    end else if (a_move) begin
      b_valid <= 1'b1;
      for (int r = 0; r < 3; r++) begin
        b_pend[r][0] <= a_use[r];
        b_pend[r][1] <= a_use[r] && a_second[r];
      end
      b_fly <= '0;
    end else begin
      if (b_move) begin
        b_valid <= 1'b0;
      end
      b_pend <= b_pend & ~b_grant;
      b_fly <= b_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (a_move) begin
      for (int r = 0; r < 3; r++) begin
        b_word[r][0] <= a_start[r][13:4];
        b_word[r][1] <= a_start[r][13:4] + 10'd1;
        b_low[r] <= a_start[r][3:0];
        b_span[r] <= a_span[r];
      end
      b_use <= a_use;
      b_limit <= a_limit;
      b_bytes <= a_bytes;
      b_serial <= a_serial;
      b_hist <= a_hist;
      b_merge <= '0;
    end else begin
      b_merge <= b_merge_next;
    end
  end

  // Compare with the bytes at the position
  // For an offset below 16 the bytes from the position on repeat the history with that period,
  // so they are taken from the position's own bytes.
  always_comb begin
    for (int r = 0; r < 3; r++) begin
      logic [15:0] equal;
      logic [4:0]  count;
      logic        run_on;
      for (int k = 0; k < 16; k++) begin
        logic [7:0] source;
        source = d_merge[r][8 * ((k + int'(d_low[r])) % 16) +: 8];
        for (int s = 1; s < 16; s++) begin
          if (d_span[r] == 5'(s) && k >= s) begin
            source = d_bytes[8 * (k - s) +: 8];
          end
        end
        equal[k] = source == d_bytes[8 * k +: 8];
      end
      count = '0;
      run_on = 1'b1;
      for (int k = 0; k < 16; k++) begin
        run_on = run_on && equal[k];
        count = count + {4'd0, run_on};
      end
      d_length[r] = count < d_limit ? count : d_limit;
      d_arc[r] = d_use[r] && d_length[r] >= 5'd3;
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
      d_span <= b_span;
      d_low <= b_low;
      d_merge <= b_merge_next;
      d_limit <= b_limit;
      d_bytes <= b_bytes;
      d_serial <= b_serial;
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
      for (int r = 0; r < 3; r++) begin
        result_length[r] <= d_arc[r] ? d_length[r] : 5'd0;
      end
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
