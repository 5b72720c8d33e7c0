// Unknown control outputs from an all-X start

`timescale 1ns/1ps

module xcheck_tb;

  localparam int IDLE_CYCLES = 2000;
  localparam int FRAME_BYTES = 40;
  localparam int TAIL_CYCLES = 1000;
  localparam int OUTPUT_LIMIT = 20000;

  `include "lzp_drivers.svh"

  bhujia_lzp dut (.*);

  // Reset assertions at power-up, in rising edges of each reset's own clock. rst_n also waits for
  // rst_after_pclk rising edges of pclk, and pulse_ns is the later pulse of all three resets.
  int rst_edges = 1;
  int preset_edges = 1;
  int trst_edges = 1;
  int rst_after_pclk = 2;
  real clk_start_ns = 0.0;
  real pulse_ns = 0.2;

  // Clocks
  initial begin
    void'($value$plusargs("clk_start_ns=%f", clk_start_ns));
    #(clk_start_ns);
    forever #0.588 clk = !clk;
  end

  always #5.0 pclk = !pclk;
  always #20.0 tck = !tck;

  int clk_edges = 0;
  int pclk_edges = 0;
  int tck_edges = 0;

  always @(posedge clk) clk_edges++;
  always @(posedge pclk) pclk_edges++;
  always @(posedge tck) tck_edges++;

  bit failed = 1'b0;

  function automatic void fail(string message);
    $display("fail: %s", message);
    failed = 1'b1;
  endfunction

  // Check the control outputs at both edges of clk once checking starts
  bit checking = 1'b0;
  longint checks = 0;
  int unknowns = 0;
  logic [6:0] controls;

  assign controls = {s_byte_tready, s_cand_ready, m_seq_tvalid, m_seq_tlast, apb_pready, apb_pslverr, tap_tdo};

  always @(clk) begin
    if (checking) begin
      checks++;
      if ($isunknown(controls)) begin
        unknowns++;
        if (unknowns <= 10)
          fail($sformatf("at %t s_byte_tready %b s_cand_ready %b m_seq_tvalid %b m_seq_tlast %b apb_pready %b apb_pslverr %b tap_tdo %b",
                         $realtime, s_byte_tready, s_cand_ready, m_seq_tvalid, m_seq_tlast, apb_pready, apb_pslverr, tap_tdo));
      end
    end
  end

  // Count the traffic
  int bytes_taken = 0;
  int candidates_taken = 0;
  int sequences = 0;
  int segment_ends = 0;

  always @(posedge clk) begin
    if (s_byte_tvalid && s_byte_tready === 1'b1)
      bytes_taken += $countones(s_byte_tkeep);
    if (s_cand_valid && s_cand_ready === 1'b1)
      candidates_taken++;
    if (m_seq_tready && m_seq_tvalid === 1'b1) begin
      sequences++;
      if (m_seq_tlast === 1'b1)
        segment_ends++;
    end
  end

  // Release a reset 0.3 ns after the edges it waits for, or at 0.3 ns when it waits for none
  task automatic release_reset(ref logic reset, ref int edges, input int needed, ref int pclk_count,
                               input int pclk_needed, input string name, input string clock);
    wait (edges >= needed && pclk_count >= pclk_needed);
    #0.3;
    reset = 1'b1;
    $display("note: %s released at %t (rising edges of %s: %0d)", name, $realtime, clock, edges);
  endtask

  // Offer bytes and candidates of one frame, and take every sequence
  task automatic send_frame();
    int sent = 0;
    int candidates = 0;
    m_seq_tready = 1'b1;
    @(negedge clk);
    for (int cycle = 0; sent < FRAME_BYTES || candidates < FRAME_BYTES; cycle++) begin
      if (cycle == OUTPUT_LIMIT) begin
        fail($sformatf("%0d bytes and %0d candidates taken after %0d cycles", sent, candidates, cycle));
        break;
      end
      if (sent < FRAME_BYTES) begin
        for (int i = 0; i < 8; i++)
          s_byte_tdata[8 * i +: 8] = 8'(8'h41 + (sent + i) % 5);
        s_byte_tkeep = FRAME_BYTES - sent >= 8 ? 8'hFF : 8'((1 << (FRAME_BYTES - sent)) - 1);
        s_byte_tlast = FRAME_BYTES - sent <= 8;
        s_byte_tvalid = 1'b1;
      end
      s_cand_data = '0;
      s_cand_valid = candidates < FRAME_BYTES;
      @(posedge clk);
      if (s_byte_tvalid && s_byte_tready === 1'b1)
        sent += 8;
      if (s_cand_valid && s_cand_ready === 1'b1)
        candidates++;
      @(negedge clk);
      if (sent >= FRAME_BYTES)
        s_byte_tvalid = 1'b0;
      s_cand_valid = 1'b0;
    end
    s_byte_tvalid = 1'b0;
    s_cand_valid = 1'b0;
  endtask

  // Registers, TAP and one frame
  task automatic exercise(input string label);
    logic [31:0] data;
    logic error;
    logic [63:0] out;
    int ends = segment_ends;

    repeat (IDLE_CYCLES) @(posedge clk);
    $display("note: %s: %0d idle cycles", label, IDLE_CYCLES);

    apb_read(REG_ID, data, error);
    $display("note: %s: ID reads %08h, pslverr %b", label, data, error);
    apb_write(REG_CTRL, 32'd4, 4'hF, error);
    apb_write(REG_SEQUENCES, 32'd1, 4'hF, error);
    $display("note: %s: write to a read-only register gives pslverr %b", label, error);
    for (int i = 0; i < 50; i++) begin
      apb_read(REG_STATUS, data, error);
      if (data[0] !== 1'b1)
        break;
    end
    $display("note: %s: STATUS reads %08h", label, data);
    if (data[0] !== 1'b0)
      fail($sformatf("%s: STATUS bit 0 reads %b after 50 reads", label, data[0]));

    tap_reset_by_tms();
    tap_dr(32, 64'h0, out);
    $display("note: %s: IDCODE reads %08h", label, out[31:0]);
    if (out[31:0] !== IDCODE_VALUE)
      fail($sformatf("%s: IDCODE reads %08h", label, out[31:0]));

    send_frame();
    for (int i = 0; segment_ends == ends && i < OUTPUT_LIMIT; i++)
      @(posedge clk);
    $display("note: %s: %0d bytes and %0d candidates taken, %0d sequences out", label, bytes_taken,
             candidates_taken, sequences);
    if (segment_ends == ends)
      fail($sformatf("%s: no segment came out of the frame", label));
    repeat (TAIL_CYCLES) @(posedge clk);
  endtask

  initial begin
    $timeformat(-9, 2, " ns", 0);
    void'($value$plusargs("rst_edges=%d", rst_edges));
    void'($value$plusargs("preset_edges=%d", preset_edges));
    void'($value$plusargs("trst_edges=%d", trst_edges));
    void'($value$plusargs("rst_after_pclk=%d", rst_after_pclk));
    void'($value$plusargs("clk_start_ns=%f", clk_start_ns));
    void'($value$plusargs("pulse_ns=%f", pulse_ns));
    $display("note: resets low from an all-X start, released after rising edges: rst_n %0d of clk and %0d of pclk, presetn %0d of pclk, trst_n %0d of tck; clk from %0.1f ns",
             rst_edges, rst_after_pclk, preset_edges, trst_edges, clk_start_ns);

    // Release the resets, each after its own clock edges
    fork
      release_reset(rst_n, clk_edges, rst_edges, pclk_edges, rst_after_pclk, "rst_n", "clk");
      release_reset(presetn, pclk_edges, preset_edges, pclk_edges, 0, "presetn", "pclk");
      release_reset(trst_n, tck_edges, trst_edges, pclk_edges, 0, "trst_n", "tck");
    join
    @(negedge tck);
    checking = 1'b1;
    $display("note: checking from %t", $realtime);
    exercise("power-up");

    // Pulse every reset between clock edges, with no edge of any clock inside the pulse
    if (pulse_ns > 0.0) begin
      @(posedge tck);
      @(posedge clk);
      #0.1;
      rst_n = 1'b0;
      presetn = 1'b0;
      trst_n = 1'b0;
      #(pulse_ns);
      rst_n = 1'b1;
      presetn = 1'b1;
      trst_n = 1'b1;
      $display("note: all three resets pulsed for %0.2f ns at %t", pulse_ns, $realtime);
      exercise("after the pulse");
    end

    $display("result: %0d checks, %0d with an unknown control output", checks, unknowns);
    if (failed)
      $error("four-state check failed");
    $finish;
  end

endmodule
