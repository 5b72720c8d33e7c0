// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int MAX_CYCLES = 4096;

  // One tester edge for clk and pclk
  logic tester_clk = 1'b0;
  logic [16:0] stimulus [0:MAX_CYCLES-1];
  logic [15:0] scan_in = '0;
  logic scan_bnd_in = 1'b0;
  wire [15:0] scan_out;
  wire scan_bnd_out;
  int cycles = 0;
  int dump;
  string stimulus_file;
  string response_file;

  bhujia_lzp dut (
    .clk(tester_clk), .pclk(tester_clk), .tck(1'b0), .trst_n(1'b0), .rst_n(1'b1), .presetn(1'b1),
    .scan_en(1'b1), .test_mode(1'b1), .test_intest(1'b1),
    .scan_in, .scan_bnd_in, .scan_out, .scan_bnd_out,
    .s_byte_tdata(64'h0), .s_byte_tkeep(8'h0), .s_byte_tlast(1'b0), .s_byte_tvalid(1'b0), .s_byte_tready(),
    .s_cand_data(128'h0), .s_cand_valid(1'b0), .s_cand_ready(),
    .m_seq_tdata(), .m_seq_tkeep(), .m_seq_tlast(), .m_seq_tvalid(), .m_seq_tready(1'b0),
    .apb_paddr(12'h0), .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0), .apb_pwdata(32'h0),
    .apb_pstrb(4'h0), .apb_prdata(), .apb_pready(), .apb_pslverr(),
    .tap_tms(1'b1), .tap_tdi(1'b0), .tap_tdo()
  );

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)
        || !$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES)
      $fatal(1, "fail: +stimulus, +response and +cycles (at most %0d) are required", MAX_CYCLES);
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    dump = $fopen(response_file, "w");
    if (dump == 0)
      $fatal(1, "fail: cannot write %s", response_file);
    $display("note: shifting %0d cycles at 10 ns through 17 chains", cycles);

    // Record the outputs, apply the next bits, then give the rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #4;
      $fwrite(dump, "%b %b\n", scan_bnd_out, scan_out);
      {scan_bnd_in, scan_in} = stimulus[cycle];
      #1 tester_clk = 1'b1;
      #5 tester_clk = 1'b0;
      if (cycle % 500 == 499)
        $display("note: %0d cycles shifted", cycle + 1);
    end
    #4;
    $fwrite(dump, "%b %b\n", scan_bnd_out, scan_out);
    $fclose(dump);
    $display("note: shift done");
    $finish;
  end

endmodule
