// Price builder

module lzp_price (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  input  logic              lit_inc_valid,
  input  logic [7:0]        lit_inc_byte,
  input  logic              lit_inc_half,
  output logic              lit_inc_ready,
  output logic [1:0]        lit_half_free,

  input  logic [7:0]        lit_price_addr,
  input  logic              lit_price_rd,
  output logic [7:0]        lit_price_data,
  output logic [36*8-1:0]   ll_code_price,
  output logic [30*8-1:0]   ml_price,
  output logic [32*8-1:0]   of_code_price,
  output logic              prices_ready,

  input  logic              block_done,
  input  logic              block_done_frame,

  input  logic              code_inc_valid,
  input  logic [6:0]        code_inc_addr,
  output logic              code_inc_ready,
  input  logic              walk_block_done,
  input  logic              walk_block_frame,
  output logic              code_hist_ready,

  input  logic [2:0]        bist_sel,
  input  logic              bist_ce,
  input  logic              bist_we,
  input  logic [10:0]       bist_addr,
  input  logic              bist_data,
  input  logic              bist_check,
  output logic [2:0]        bist_fail
);

  localparam int LL_CODES = 36;
  localparam int ML_CODES = 53;
  localparam int OF_CODES = 32;
  localparam int ML_BASE = 36;
  localparam int OF_BASE = 89;
  localparam int CODE_LAST = OF_BASE + OF_CODES - 1;

  // Approximate logarithm, 8 * e + f
  function automatic logic [7:0] log_approx(input logic [24:0] value);
    logic [4:0] lead;
    lead = 5'd0;
    for (int b = 1; b < 25; b++) begin
      if (value[b]) begin
        lead = 5'(b);
      end
    end
    return {lead, 3'({value, 3'b000} >> lead)};
  endfunction

  function automatic logic [15:0] sat_inc(input logic [15:0] count);
    return (count == 16'hFFFF) ? count : count + 16'd1;
  endfunction

  // SRAM ports
  logic        lit_ce;
  logic        lit_we;
  logic [7:0]  lit_addr;
  logic [31:0] lit_wdata;
  logic [31:0] lit_rdata;
  logic        code_ce;
  logic        code_we;
  logic [6:0]  code_addr;
  logic [63:0] code_wdata;
  logic [63:0] code_rdata;
  logic        table_ce;
  logic        table_we;
  logic [7:0]  table_addr;
  logic [31:0] table_wdata;
  logic [31:0] table_rdata;

  // Reset sweep of both histograms
  logic       init_busy;
  logic [8:0] init_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_busy <= 1'b1;
      init_index <= 9'd0;
    end else if (init_busy) begin
      init_index <= init_index + 9'd1;
      if (init_index == 9'd255) begin
        init_busy <= 1'b0;
      end
    end
  end

  // Job queue, one entry per finished block
  logic [1:0] job_valid;
  logic [1:0] job_half;
  logic [1:0] job_frame;
  logic       walk_parity;
  logic       job_active;
  logic       job_finish;
  logic       job_prep;
  logic       lit_sweep;
  logic       code_read_sweep;
  logic       code_clear_sweep;
  logic       code_swept;
  logic [8:0] lit_step;
  logic [7:0] code_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= 2'b00;
      job_half <= 2'b00;
      job_frame <= 2'b00;
      walk_parity <= 1'b0;
    end else begin
      if (job_finish) begin
        job_valid <= {1'b0, job_valid[1]};
        job_half <= {1'b0, job_half[1]};
        job_frame <= {1'b0, job_frame[1]};
      end
      if (walk_block_done) begin
        walk_parity <= ~walk_parity;
        if (job_finish ? !job_valid[1] : !job_valid[0]) begin
          job_valid[0] <= 1'b1;
          job_half[0] <= walk_parity;
          job_frame[0] <= walk_block_frame;
        end else begin
          job_valid[1] <= 1'b1;
          job_half[1] <= walk_parity;
          job_frame[1] <= walk_block_frame;
        end
      end
      assert ($isunknown(rst_n) || !(walk_block_done && job_valid[1] && !job_finish))
        else $error("price job queue overflow");
    end
  end

  // Count read-modify-writes
  logic       lit_write_phase;
  logic [7:0] lit_rmw_addr;
  logic       lit_rmw_half;
  logic       lit_accept;
  logic       code_write_phase;
  logic [6:0] code_rmw_addr;
  logic       code_accept;

  assign lit_inc_ready = !init_busy && !lit_write_phase && !lit_sweep && !job_prep;
  assign lit_accept = lit_inc_valid && lit_inc_ready;
  assign code_hist_ready = !init_busy && !(job_valid[0] && !code_swept) && !job_valid[1];
  assign code_inc_ready = code_hist_ready && !code_write_phase;
  assign code_accept = code_inc_valid && code_inc_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lit_write_phase <= 1'b0;
      code_write_phase <= 1'b0;
    end else begin
      lit_write_phase <= lit_accept;
      code_write_phase <= code_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (lit_accept) begin
      lit_rmw_addr <= lit_inc_byte;
      lit_rmw_half <= lit_inc_half;
    end
    if (code_accept) begin
      code_rmw_addr <= code_inc_addr;
    end
  end

  // Running totals of each alphabet
  // Each total starts from the size of its alphabet, so that the build takes its logarithm without an adder.
  localparam logic [24:0] LIT_START = 25'd256;
  localparam logic [23:0] LL_START = 24'(LL_CODES);
  localparam logic [23:0] ML_START = 24'(ML_CODES);
  localparam logic [23:0] OF_START = 24'(OF_CODES);

  logic [24:0] lit_total [2];
  logic [23:0] ll_total;
  logic [23:0] ml_total;
  logic [23:0] of_total;
  logic [15:0] lit_old_count;
  logic [15:0] code_old_count;
  logic        lit_total_clear;
  logic        code_total_clear;
  logic        clear_half;

  assign lit_old_count = lit_rmw_half ? lit_rdata[31:16] : lit_rdata[15:0];
  assign code_old_count = code_rdata[15:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lit_total[0] <= LIT_START;
      lit_total[1] <= LIT_START;
      ll_total <= LL_START;
      ml_total <= ML_START;
      of_total <= OF_START;
    end else begin
      if (lit_write_phase && lit_old_count != 16'hFFFF) begin
        lit_total[lit_rmw_half] <= lit_total[lit_rmw_half] + 25'd1;
      end
      if (lit_total_clear) begin
        lit_total[clear_half] <= LIT_START;
      end
      if (code_write_phase && code_old_count != 16'hFFFF) begin
        if (code_rmw_addr < 7'(ML_BASE)) begin
          ll_total <= ll_total + 24'd1;
        end else if (code_rmw_addr < 7'(OF_BASE)) begin
          ml_total <= ml_total + 24'd1;
        end else begin
          of_total <= of_total + 24'd1;
        end
      end
      if (code_total_clear) begin
        ll_total <= LL_START;
        ml_total <= ML_START;
        of_total <= OF_START;
      end
    end
  end

  // Job control
  logic       job_is_build;
  logic       lit_pipe_busy;
  logic       code_pipe_busy;
  logic [7:0] lit_total_log;
  logic [7:0] ll_total_log;
  logic [7:0] ml_total_log;
  logic [7:0] of_total_log;
  logic       job_start;

  assign clear_half = job_half[0];
  assign job_is_build = !job_frame[0];
  assign job_start = job_valid[0] && !job_active && !init_busy && !lit_write_phase && !code_write_phase;
  assign job_finish = job_active && !job_prep && !lit_sweep && code_swept && !lit_pipe_busy && !code_pipe_busy;
  assign lit_total_clear = job_finish;
  assign code_total_clear = job_active && code_clear_sweep && code_step == 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_active <= 1'b0;
      job_prep <= 1'b0;
      lit_sweep <= 1'b0;
      code_read_sweep <= 1'b0;
      code_clear_sweep <= 1'b0;
      code_swept <= 1'b0;
      lit_step <= 9'd0;
      code_step <= 8'd0;
    end else begin
      if (job_start) begin
        job_active <= 1'b1;
        job_prep <= 1'b1;
        code_swept <= 1'b0;
      end

      // Take the logarithms of the totals
      if (job_prep) begin
        job_prep <= 1'b0;
        lit_sweep <= 1'b1;
        lit_step <= 9'd0;
        code_read_sweep <= job_is_build;
        code_clear_sweep <= !job_is_build;
        code_step <= 8'd0;
      end

      // Sweep the literal histogram, read then write back each word
      if (lit_sweep) begin
        lit_step <= lit_step + 9'd1;
        if (lit_step == 9'd511) begin
          lit_sweep <= 1'b0;
        end
      end

      // Sweep the code histogram, reads first then clears
      if (code_read_sweep) begin
        code_step <= code_step + 8'd1;
        if (code_step == 8'(CODE_LAST)) begin
          code_read_sweep <= 1'b0;
          code_clear_sweep <= 1'b1;
          code_step <= 8'd0;
        end
      end
      if (code_clear_sweep) begin
        code_step <= code_step + 8'd1;
        if (code_step == 8'd127) begin
          code_clear_sweep <= 1'b0;
          code_swept <= 1'b1;
        end
      end

      if (job_finish) begin
        job_active <= 1'b0;
        code_swept <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_prep) begin
      lit_total_log <= log_approx(lit_total[clear_half]);
      ll_total_log <= log_approx(25'(ll_total));
      ml_total_log <= log_approx(25'(ml_total));
      of_total_log <= log_approx(25'(of_total));
    end
  end

  // Literal price pipeline: count, logarithm, price
  logic        lit_sweep_read;
  logic        lit_sweep_write;
  logic [15:0] lit_sweep_count;
  logic        lit_count_valid;
  logic [16:0] lit_count_plus;
  logic [7:0]  lit_count_index;
  logic        lit_log_valid;
  logic [7:0]  lit_log;
  logic [7:0]  lit_log_index;

  assign lit_sweep_read = lit_sweep && !lit_step[0];
  assign lit_sweep_write = lit_sweep && lit_step[0];
  assign lit_sweep_count = clear_half ? lit_rdata[31:16] : lit_rdata[15:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lit_count_valid <= 1'b0;
      lit_log_valid <= 1'b0;
    end else begin
      lit_count_valid <= lit_sweep_write && job_is_build;
      lit_log_valid <= lit_count_valid;
    end
  end

  always_ff @(posedge clk) begin
    lit_count_plus <= 17'(lit_sweep_count) + 17'd1;
    lit_count_index <= lit_step[8:1];
    lit_log <= log_approx(25'(lit_count_plus));
    lit_log_index <= lit_count_index;
  end

  assign lit_pipe_busy = lit_count_valid || lit_log_valid;

  // Code price pipeline
  logic        code_read_valid;
  logic [6:0]  code_read_index;
  logic        code_count_valid;
  logic [16:0] code_count_plus;
  logic [6:0]  code_count_index;
  logic        code_log_valid;
  logic [7:0]  code_log;
  logic [6:0]  code_log_index;
  logic [7:0]  code_total_log;
  logic [7:0]  code_price;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_read_valid <= 1'b0;
      code_count_valid <= 1'b0;
      code_log_valid <= 1'b0;
    end else begin
      code_read_valid <= code_read_sweep;
      code_count_valid <= code_read_valid;
      code_log_valid <= code_count_valid;
    end
  end

  always_ff @(posedge clk) begin
    code_read_index <= code_step[6:0];
    code_count_plus <= 17'(code_rdata[15:0]) + 17'd1;
    code_count_index <= code_read_index;
    code_log <= log_approx(25'(code_count_plus));
    code_log_index <= code_count_index;
  end

  assign code_pipe_busy = code_read_sweep || code_read_valid || code_count_valid || code_log_valid;

  always_comb begin
    if (code_log_index < 7'(ML_BASE)) begin
      code_total_log = ll_total_log;
    end else if (code_log_index < 7'(OF_BASE)) begin
      code_total_log = ml_total_log;
    end else begin
      code_total_log = of_total_log;
    end
  end

  assign code_price = code_total_log - code_log;

  // Code price registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 36; i++) begin
        ll_code_price[8*i +: 8] <= 8'd41;
      end
      for (int i = 0; i < 30; i++) begin
        ml_price[8*i +: 8] <= 8'd45;
      end
      for (int i = 0; i < 32; i++) begin
        of_code_price[8*i +: 8] <= 8'd40;
      end
    end else if (code_log_valid) begin
      for (int i = 0; i < 36; i++) begin
        if (code_log_index == 7'(i)) begin
          ll_code_price[8*i +: 8] <= code_price;
        end
      end
      for (int i = 0; i < 30; i++) begin
        if (code_log_index == 7'(ML_BASE + i)) begin
          ml_price[8*i +: 8] <= code_price;
        end
      end
      for (int i = 0; i < 32; i++) begin
        if (code_log_index == 7'(OF_BASE + i)) begin
          of_code_price[8*i +: 8] <= code_price;
        end
      end
    end
  end

  // Literal half state and price flag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lit_half_free <= 2'b00;
      prices_ready <= 1'b0;
    end else begin
      if (init_busy && init_index == 9'd255) begin
        lit_half_free <= 2'b11;
      end
      if (lit_accept) begin
        lit_half_free[lit_inc_half] <= 1'b0;
      end
      if (job_finish) begin
        lit_half_free[clear_half] <= 1'b1;
      end

      // A frame end leaves the parse on its default prices, which count as loaded.
      if (block_done) begin
        prices_ready <= block_done_frame;
      end else if (job_finish && job_is_build) begin
        prices_ready <= 1'b1;
      end
    end
  end

  // Literal histogram port
  always_comb begin
    lit_ce = 1'b0;
    lit_we = 1'b0;
    lit_addr = lit_inc_byte;
    lit_wdata = 32'd0;
    if (init_busy) begin
      lit_ce = 1'b1;
      lit_we = 1'b1;
      lit_addr = init_index[7:0];
    end else if (lit_sweep_read) begin
      lit_ce = 1'b1;
      lit_addr = lit_step[8:1];
    end else if (lit_sweep_write) begin
      lit_ce = 1'b1;
      lit_we = 1'b1;
      lit_addr = lit_step[8:1];
      lit_wdata = clear_half ? {16'd0, lit_rdata[15:0]} : {lit_rdata[31:16], 16'd0};
    end else if (lit_write_phase) begin
      lit_ce = 1'b1;
      lit_we = 1'b1;
      lit_addr = lit_rmw_addr;
      if (lit_rmw_half) begin
        lit_wdata = {sat_inc(lit_rdata[31:16]), lit_rdata[15:0]};
      end else begin
        lit_wdata = {lit_rdata[31:16], sat_inc(lit_rdata[15:0])};
      end
    end else if (lit_accept) begin
      lit_ce = 1'b1;
    end
  end

  // Code histogram port
  always_comb begin
    code_ce = 1'b0;
    code_we = 1'b0;
    code_addr = code_inc_addr;
    code_wdata = 64'd0;
    if (init_busy) begin
      code_ce = !init_index[7];
      code_we = 1'b1;
      code_addr = init_index[6:0];
    end else if (code_read_sweep) begin
      code_ce = 1'b1;
      code_addr = code_step[6:0];
    end else if (code_clear_sweep) begin
      code_ce = 1'b1;
      code_we = 1'b1;
      code_addr = code_step[6:0];
    end else if (code_write_phase) begin
      code_ce = 1'b1;
      code_we = 1'b1;
      code_addr = code_rmw_addr;
      code_wdata = {48'd0, sat_inc(code_rdata[15:0])};
    end else if (code_accept) begin
      code_ce = 1'b1;
    end
  end

  // Literal price table port
  assign table_we = lit_log_valid;
  assign table_ce = lit_log_valid || lit_price_rd;
  assign table_addr = lit_log_valid ? lit_log_index : lit_price_addr;
  assign table_wdata = {24'd0, lit_total_log - lit_log};
  assign lit_price_data = table_rdata[7:0];

  logic table_read_seen;

  always_ff @(posedge clk) begin
    table_read_seen <= lit_price_rd && !lit_log_valid;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(lit_log_valid && lit_price_rd))
        else $error("literal price read during a build");
      assert (!(lit_write_phase && (lit_sweep || init_busy)))
        else $error("literal count met a sweep");
      assert (!(code_write_phase && (code_read_sweep || code_clear_sweep || init_busy)))
        else $error("code count met a sweep");
      assert (!(code_write_phase || code_read_valid) || code_rdata[63:16] == 48'd0)
        else $error("code histogram word has upper bits set");
      assert (!table_read_seen || table_rdata[31:8] == 24'd0)
        else $error("literal price word has upper bits set");
    end
  end

  // Memories
  lzp_sram_256x32 u_lit_hist (
    .clk        (clk),
    .test_mode  (test_mode),
    .ce         (lit_ce),
    .we         (lit_we),
    .addr       (lit_addr),
    .wdata      (lit_wdata),
    .rdata      (lit_rdata),
    .bist_sel   (bist_sel[0]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_check (bist_check),
    .bist_fail  (bist_fail[0])
  );

  lzp_sram_128x64 u_code_hist (
    .clk        (clk),
    .test_mode  (test_mode),
    .ce         (code_ce),
    .we         (code_we),
    .addr       (code_addr),
    .wdata      (code_wdata),
    .rdata      (code_rdata),
    .bist_sel   (bist_sel[1]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_check (bist_check),
    .bist_fail  (bist_fail[1])
  );

  lzp_sram_256x32 u_lit_price (
    .clk        (clk),
    .test_mode  (test_mode),
    .ce         (table_ce),
    .we         (table_we),
    .addr       (table_addr),
    .wdata      (table_wdata),
    .rdata      (table_rdata),
    .bist_sel   (bist_sel[2]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_check (bist_check),
    .bist_fail  (bist_fail[2])
  );

endmodule
