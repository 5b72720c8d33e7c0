// Memory BIST engine

module lzp_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        tap_rst_n,
  input  logic        start_toggle,
  input  logic [11:0] mask,
  input  logic        idle,
  output logic [11:0] bist_sel,
  output logic        bist_ce,
  output logic        bist_we,
  output logic [10:0] bist_addr,
  output logic        bist_data,
  output logic        bist_check,
  input  logic [11:0] bist_fail,
  output logic        done,
  output logic [11:0] fail
);

  // Sweep 2048 addresses only when a back-pointer macro (mask bits 10 and 11) is
  // enabled, because every other macro has at most 256 words.
  localparam logic [10:0] LAST_ADDR_LONG = 11'd2047;
  localparam logic [10:0] LAST_ADDR_SHORT = 11'd255;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic        start_level;
  logic        start_seen;
  logic        start;
  logic        engine_clk;
  logic        running;
  logic [1:0]  flush;
  logic [11:0] mask_q;
  logic [2:0]  element;
  logic        phase;
  logic [10:0] addr;
  logic [10:0] last_addr;
  logic        descending;
  logic        single_op;
  logic        last_op;
  logic        is_read;
  logic        read_value;
  logic        write_value;
  logic [2:0]  element_next;
  logic        descending_next;

  // Reset the start synchronizer and its echo with the TAP to keep a TAP reset
  // from looking like a start.
  lzp_sync u_start_sync (
    .clk   (clk),
    .rst_n (tap_rst_n),
    .d     (start_toggle),
    .q     (start_level)
  );

  lzp_sync #(
    .STAGES (1)
  ) u_start_seen (
    .clk   (clk),
    .rst_n (tap_rst_n),
    .d     (start_level),
    .q     (start_seen)
  );

  assign start = (start_level ^ start_seen) && idle && !running && flush == 2'd0;

  // gate the engine clock
  lzp_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (!rst_n || start || running || flush != 2'd0),
    .scan_en   (scan_en),
    .gated_clk (engine_clk)
  );

  // decode the March C- element
  assign last_addr = mask_q[11:10] != 2'd0 ? LAST_ADDR_LONG : LAST_ADDR_SHORT;
  assign descending = element == 3'd3 || element == 3'd4;
  assign single_op = element == 3'd0 || element == LAST_ELEMENT;
  assign last_op = single_op || phase;
  assign is_read = element != 3'd0 && !phase;
  assign read_value = element == 3'd2 || element == 3'd4;
  assign write_value = element == 3'd1 || element == 3'd3;
  assign element_next = element + 3'd1;
  assign descending_next = element_next == 3'd3 || element_next == 3'd4;

  // step operation, address and element
  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      flush <= 2'd0;
      mask_q <= 12'd0;
      element <= 3'd0;
      phase <= 1'b0;
      addr <= 11'd0;
    end else if (start) begin
      running <= 1'b1;
      mask_q <= mask;
      element <= 3'd0;
      phase <= 1'b0;
      addr <= 11'd0;
    end else if (running) begin
      if (!last_op) begin
        phase <= 1'b1;
      end else begin
        phase <= 1'b0;
        if (addr != (descending ? 11'd0 : last_addr)) begin
          addr <= descending ? addr - 11'd1 : addr + 11'd1;
        end else if (element != LAST_ELEMENT) begin
          element <= element_next;
          addr <= descending_next ? last_addr : 11'd0;
        end else begin
          running <= 1'b0;
          flush <= 2'd2;
        end
      end
    end else if (flush != 2'd0) begin
      flush <= flush - 2'd1;
    end
  end

  // register the shared bus
  always_ff @(posedge engine_clk) begin
    if (!rst_n || !running) begin
      bist_sel <= 12'd0;
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
      bist_addr <= 11'd0;
      bist_data <= 1'b0;
      bist_check <= 1'b0;
    end else begin
      bist_sel <= mask_q;
      bist_ce <= 1'b1;
      bist_we <= !is_read;
      bist_addr <= addr;
      bist_data <= is_read ? read_value : write_value;
      bist_check <= is_read;
    end
  end

  // collect sticky fails
  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      fail <= 12'd0;
      done <= 1'b0;
    end else if (start) begin
      fail <= 12'd0;
      done <= 1'b0;
    end else begin
      fail <= fail | bist_fail;
      if (flush == 2'd1) begin
        done <= 1'b1;
      end
    end
  end

endmodule
