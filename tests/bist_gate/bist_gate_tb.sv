// Memory BIST testbench through the TAP

`timescale 1ns/1ps

module bist_gate_tb;

  localparam int POLL_LIMIT = 400;

  `include "lzp_drivers.svh"

  // Clocks
  always #0.588 clk = !clk;
  always #5.0 pclk = !pclk;
  always #20.0 tck = !tck;

  bhujia_lzp dut (.*);

  bit failed = 1'b0;

  function automatic void fail(string message);
    $display("fail: %s", message);
    failed = 1'b1;
  endfunction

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
    tap_reset_by_tms();
    tap_instruction(IR_IDCODE);
    tap_dr(32, 64'h0, out);
    if (out[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE reads %08h, expected %08h", out[31:0], IDCODE_VALUE));
    $display("note: IDCODE reads %08h", out[31:0]);

    // Start BIST on the masked macros
    tap_instruction(IR_BIST_CTRL);
    tap_dr(13, {51'h0, mask, 1'b1}, out);
    started = $realtime;
    $display("note: BIST started with mask %03h at %t", mask, started);

    // Poll BIST_STATUS until done
    tap_instruction(IR_BIST_STATUS);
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
