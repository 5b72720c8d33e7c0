// Scan capture testbench

`timescale 1ns/1ps

module capture_tb;

  localparam int MAX_WORDS = 1 << 17;
  localparam int MAX_CAPTURES = 1024;
  localparam realtime PERIOD = 1.176;
  localparam realtime PCLK_DELAY = 10.0;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic scan_en = 1'b1;
  logic test_intest = 1'b1;
  logic [15:0] scan_in = '0;
  logic scan_bnd_in = 1'b0;
  wire [15:0] scan_out;
  wire scan_bnd_out;

  logic [63:0] s_byte_tdata = '0;
  logic [7:0] s_byte_tkeep = '0;
  logic s_byte_tlast = 1'b0;
  logic s_byte_tvalid = 1'b0;
  logic [127:0] s_cand_data = '0;
  logic s_cand_valid = 1'b0;
  logic m_seq_tready = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;

  logic [16:0] scan_words [0:MAX_WORDS-1];
  logic [254:0] input_words [0:MAX_CAPTURES-1];
  int shift = 0;
  int patterns = 0;
  int preamble = 0;
  int reset_cycles = 3;
  int word = 0;
  int response;
  int state;
  string scan_file;
  string input_file;
  string response_file;
  string state_file;
  event launching;
  event captured;

  bhujia_lzp dut (
    .clk, .pclk, .tck(1'b0), .trst_n(1'b0), .rst_n, .presetn,
    .scan_en, .test_mode(1'b1), .test_intest,
    .scan_in, .scan_bnd_in, .scan_out, .scan_bnd_out,
    .s_byte_tdata, .s_byte_tkeep, .s_byte_tlast, .s_byte_tvalid, .s_byte_tready(),
    .s_cand_data, .s_cand_valid, .s_cand_ready(),
    .m_seq_tdata(), .m_seq_tkeep(), .m_seq_tlast(), .m_seq_tvalid(), .m_seq_tready,
    .apb_paddr, .apb_psel, .apb_penable, .apb_pwrite, .apb_pwdata,
    .apb_pstrb, .apb_prdata(), .apb_pready(), .apb_pslverr(),
    .tap_tms(1'b1), .tap_tdi(1'b0), .tap_tdo()
  );

  capture_hooks hooks ();

  // Sample the outputs, apply the next bits, then pulse clk and pclk together
  task automatic shift_cycle(input logic [16:0] bits, input bit record);
    #4;
    if (record)
      $fwrite(response, "%b %b\n", scan_bnd_out, scan_out);
    {scan_bnd_in, scan_in} = bits;
    #1 {clk, pclk} = 2'b11;
    #5 {clk, pclk} = 2'b00;
  endtask

  task automatic load(input bit record);
    for (int cycle = 0; cycle < shift; cycle++) begin
      shift_cycle(scan_words[word], record);
      word++;
    end
  endtask

  // Pulse clk, recording the state before the edge and the clock gates after it
  task automatic pulse(input bit record);
    if (record)
      hooks.record_state(state);
    clk = 1'b1;
    #0.001;
    if (record)
      hooks.record_gates(state);
    #(PERIOD / 2 - 0.001) clk = 1'b0;
  endtask

  // Launch and capture on clk one period apart, then pulse pclk alone, with the functional inputs of this capture
  task automatic capture(input int index, input bit record);
    {s_byte_tdata, s_byte_tkeep, s_byte_tlast, s_byte_tvalid, s_cand_data, s_cand_valid, m_seq_tready,
     apb_paddr, apb_psel, apb_penable, apb_pwrite, apb_pwdata, apb_pstrb} = input_words[index];
    #2 scan_en = 1'b0;
    if (record)
      $fwrite(state, "%0d", index - preamble);

    // Tell the hooks 1 ps ahead of the launch edge and after the capture pulse
    #2.999 -> launching;
    #0.001 pulse(record);
    #(PERIOD / 2) pulse(record);
    -> captured;

    // Give pclk its edge 10 ns after the capture edge, the bound on the clk to pclk paths
    #(PCLK_DELAY - PERIOD / 2);
    if (record) begin
      hooks.record_sites(state);
      $fwrite(state, "\n");
    end
    pclk = 1'b1;
    #5 pclk = 1'b0;
    #2 scan_en = 1'b1;
  endtask

  initial begin
    if (!$value$plusargs("scan=%s", scan_file) || !$value$plusargs("inputs=%s", input_file)
        || !$value$plusargs("response=%s", response_file) || !$value$plusargs("state=%s", state_file)
        || !$value$plusargs("shift=%d", shift) || !$value$plusargs("patterns=%d", patterns))
      $fatal(1, "fail: +scan, +inputs, +response, +state, +shift and +patterns are required");
    void'($value$plusargs("preamble=%d", preamble));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    if ($test$plusargs("extest"))
      test_intest = 1'b0;
    if ((preamble + patterns + 1) * shift > MAX_WORDS || preamble + patterns > MAX_CAPTURES)
      $fatal(1, "fail: %0d patterns after %0d preamble loads of %0d cycles do not fit", patterns, preamble, shift);
    $readmemh(scan_file, scan_words, 0, (preamble + patterns + 1) * shift - 1);
    $readmemh(input_file, input_words, 0, preamble + patterns - 1);
    response = $fopen(response_file, "w");
    state = $fopen(state_file, "w");
    if (response == 0 || state == 0)
      $fatal(1, "fail: cannot write %s or %s", response_file, state_file);
    $display("note: %s test, %0d preamble loads, %0d patterns of %0d shift cycles",
             test_intest ? "internal" : "external", preamble, patterns, shift);

    // Leave the start state with random loads and captures
    if (preamble > 0) begin
      {rst_n, presetn} = 2'b11;
      for (int index = 0; index < preamble; index++) begin
        load(1'b0);
        capture(index, 1'b0);
      end
      {rst_n, presetn} = 2'b00;
    end

    // Reset with both clocks running
    for (int cycle = 0; cycle < reset_cycles; cycle++)
      shift_cycle('0, 1'b0);
    {rst_n, presetn} = 2'b11;
    for (int cycle = 0; cycle < 3; cycle++)
      shift_cycle('0, 1'b0);

    // Load, capture, and unload while the next pattern loads
    for (int pattern = 0; pattern < patterns; pattern++) begin
      load(pattern > 0);
      capture(preamble + pattern, 1'b1);
      if (pattern % 32 == 31)
        $display("note: %0d patterns captured", pattern + 1);
    end
    load(1'b1);
    $fclose(response);
    $fclose(state);
    $display("note: capture done");
    $finish;
  end

endmodule
