// Memory BIST testbench through the TAP

`timescale 1ns/1ps

module bist_gate_tb;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h04C5_A001;
  localparam int POLL_LIMIT = 400;

  // Clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic trst_n = 1'b0;
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  wire tap_tdo;

  always #0.588 clk = !clk;
  always #5.0 pclk = !pclk;
  always #20.0 tck = !tck;

  bhujia_lzp dut (
    .clk, .pclk, .tck, .rst_n, .presetn, .trst_n, .tap_tms, .tap_tdi, .tap_tdo,
    .scan_en(1'b0), .test_mode(1'b0), .test_intest(1'b0),
    .scan_in(16'h0), .scan_bnd_in(1'b0), .scan_out(), .scan_bnd_out(),
    .s_byte_tdata(64'h0), .s_byte_tkeep(8'h0), .s_byte_tlast(1'b0), .s_byte_tvalid(1'b0), .s_byte_tready(),
    .s_cand_data(128'h0), .s_cand_valid(1'b0), .s_cand_ready(),
    .m_seq_tdata(), .m_seq_tkeep(), .m_seq_tlast(), .m_seq_tvalid(), .m_seq_tready(1'b0),
    .apb_paddr(12'h0), .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0), .apb_pwdata(32'h0),
    .apb_pstrb(4'h0), .apb_prdata(), .apb_pready(), .apb_pslverr()
  );

  bit failed = 1'b0;

  function automatic void fail(string message);
    $display("fail: %s", message);
    failed = 1'b1;
  endfunction

  // Change TMS and TDI at the falling edge, sample TDO at the rising edge
  task automatic tap_step(input bit tms, input bit tdi, output logic tdo);
    @(negedge tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
    tdo = tap_tdo;
  endtask

  task automatic tap_move(input bit tms);
    logic unused;
    tap_step(tms, 1'b0, unused);
  endtask

  // Shift from Shift-xR, leaving in Exit1-xR
  task automatic tap_shift(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic tdo;
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
  endtask

  // Load an instruction from Run-Test/Idle back to Run-Test/Idle
  task automatic tap_ir(input logic [3:0] code);
    logic [63:0] captured;
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_shift(4, {60'h0, code}, captured);
    tap_move(1'b1);
    tap_move(1'b0);
    if (captured[3:0] !== 4'b0001)
      fail($sformatf("IR captured %04b, expected 0001", captured[3:0]));
  endtask

  // Scan a data register from Run-Test/Idle back to Run-Test/Idle
  task automatic tap_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_shift(length, data_in, data_out);
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  initial begin
    logic [11:0] mask = 12'hFFF;
    logic [11:0] expected = 12'h000;
    string fault_macro = "";
    int unsigned fault_bit = 0;
    int unsigned fault_value = 1;
    logic [63:0] out;
    logic [13:0] status;
    int polls = 0;
    realtime started;

    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("mask=%h", mask));
    void'($value$plusargs("expected=%h", expected));
    void'($value$plusargs("fault_bit=%d", fault_bit));
    void'($value$plusargs("fault_value=%d", fault_value));
    if ($value$plusargs("fault_macro=%s", fault_macro)) begin
      lzp_fault_pkg::aim(fault_macro, fault_bit, 1'(fault_value));
      $display("note: read bit %0d of %s stuck at %0d", fault_bit, fault_macro, fault_value);
    end

    // Release the resets with the clocks running
    repeat (3) @(posedge tck);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    repeat (200) @(posedge clk);
    $display("note: resets released at %t", $realtime);

    // Reach Run-Test/Idle by TMS and read IDCODE
    repeat (5)
      tap_move(1'b1);
    tap_move(1'b0);
    tap_ir(IR_IDCODE);
    tap_dr(32, 64'h0, out);
    if (out[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE reads %08h, expected %08h", out[31:0], IDCODE_VALUE));
    $display("note: IDCODE reads %08h", out[31:0]);

    // Start BIST on the masked macros
    tap_ir(IR_BIST_CTRL);
    tap_dr(13, {51'h0, mask, 1'b1}, out);
    started = $realtime;
    $display("note: BIST started with mask %03h at %t", mask, started);

    // Poll BIST_STATUS until done
    tap_ir(IR_BIST_STATUS);
    do begin
      tap_dr(14, 64'h0, out);
      status = out[13:0];
      polls++;
      if ($isunknown(status)) begin
        fail($sformatf("BIST_STATUS reads %b", status));
        break;
      end
      if (polls >= POLL_LIMIT) begin
        fail($sformatf("BIST not done after %0d polls", polls));
        break;
      end
    end while (!status[0]);
    $display("note: BIST_STATUS %04h after %0d polls, %t after the start", status, polls, $realtime - started);

    // Compare the fail bits
    if (!failed && status[13:1] !== {expected, |expected})
      fail($sformatf("fail bits %03h, any fail %b, expected %03h", status[13:2], status[1], expected));
    $display("result: status %04h fails %03h", status, status[13:2]);
    if (failed)
      $error("BIST check failed");
    $finish;
  end

endmodule
