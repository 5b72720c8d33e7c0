// Unknown control outputs from an all-X start

`timescale 1ns/1ps

module xcheck_tb;

  localparam int IDLE_CYCLES = 2000;
  localparam int FRAME_BYTES = 40;
  localparam int TAIL_CYCLES = 1000;
  localparam int OUTPUT_LIMIT = 20000;

  // Clocks
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;

  always #0.588 clk = !clk;
  always #5.0 pclk = !pclk;
  always #20.0 tck = !tck;

  // Ports
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic trst_n = 1'b0;
  logic [63:0] s_byte_tdata = '0;
  logic [7:0] s_byte_tkeep = '0;
  logic s_byte_tlast = 1'b0;
  logic s_byte_tvalid = 1'b0;
  wire s_byte_tready;
  logic [127:0] s_cand_data = '0;
  logic s_cand_valid = 1'b0;
  wire s_cand_ready;
  wire [63:0] m_seq_tdata;
  wire [7:0] m_seq_tkeep;
  wire m_seq_tlast;
  wire m_seq_tvalid;
  logic m_seq_tready = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  wire tap_tdo;

  bhujia_lzp dut (
    .clk, .rst_n, .pclk, .presetn, .tck, .trst_n,
    .s_byte_tdata, .s_byte_tkeep, .s_byte_tlast, .s_byte_tvalid, .s_byte_tready,
    .s_cand_data, .s_cand_valid, .s_cand_ready,
    .m_seq_tdata, .m_seq_tkeep, .m_seq_tlast, .m_seq_tvalid, .m_seq_tready,
    .apb_paddr, .apb_psel, .apb_penable, .apb_pwrite, .apb_pwdata, .apb_pstrb,
    .apb_prdata, .apb_pready, .apb_pslverr,
    .tap_tms, .tap_tdi, .tap_tdo,
    .scan_in(16'h0), .scan_out(), .scan_bnd_in(1'b0), .scan_bnd_out(), .scan_en(1'b0),
    .test_mode(1'b0), .test_intest(1'b0)
  );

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
          $display("fail: at %t s_byte_tready %b s_cand_ready %b m_seq_tvalid %b m_seq_tlast %b apb_pready %b apb_pslverr %b tap_tdo %b",
                   $realtime, s_byte_tready, s_cand_ready, m_seq_tvalid, m_seq_tlast, apb_pready, apb_pslverr, tap_tdo);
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

  // Setup and access phases start at the falling edge of pclk
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    apb_pstrb = 4'hF;
    @(negedge pclk);
    apb_penable = 1'b1;
    for (int i = 0; apb_pready !== 1'b1; i++) begin
      if (i > 20) begin
        $display("fail: no apb_pready for address %03h", address);
        break;
      end
      @(negedge pclk);
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic tap_step(input bit tms, input bit tdi, output logic tdo);
    @(negedge tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
    tdo = tap_tdo;
  endtask

  // Read IDCODE from Test-Logic-Reset
  task automatic tap_idcode(output logic [31:0] value);
    logic tdo;
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < 32; i++) begin
      tap_step(i == 31, 1'b0, tdo);
      value[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // Offer bytes and candidates of one frame, and take every sequence
  task automatic send_frame();
    int sent = 0;
    int candidates = 0;
    m_seq_tready = 1'b1;
    @(negedge clk);
    while (sent < FRAME_BYTES || candidates < FRAME_BYTES) begin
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

  initial begin
    logic [31:0] data;
    logic error;
    logic [31:0] idcode;

    $timeformat(-9, 2, " ns", 0);
    $display("note: all three resets asserted from an all-X start");

    // Release the resets with their clocks running
    fork
      begin
        repeat (8) @(posedge clk);
        #0.3 rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge pclk);
        #2.0 presetn = 1'b1;
      end
      begin
        repeat (3) @(posedge tck);
        @(negedge tck);
        trst_n = 1'b1;
      end
    join
    checking = 1'b1;
    $display("note: resets released at %t, checking from here", $realtime);

    // Idle
    repeat (IDLE_CYCLES) @(posedge clk);
    $display("note: %0d idle cycles", IDLE_CYCLES);

    // Registers and TAP
    apb_access(1'b0, 12'h000, 32'h0, data, error);
    $display("note: ID reads %08h, pslverr %b", data, error);
    apb_access(1'b1, 12'h004, 32'd4, data, error);
    apb_access(1'b1, 12'h014, 32'd1, data, error);
    $display("note: write to a read-only register gives pslverr %b", error);
    for (int i = 0; i < 50; i++) begin
      apb_access(1'b0, 12'h008, 32'h0, data, error);
      if (data[0] === 1'b0)
        break;
    end
    $display("note: STATUS reads %08h", data);
    tap_idcode(idcode);
    $display("note: IDCODE reads %08h", idcode);

    // One frame
    send_frame();
    for (int i = 0; segment_ends == 0 && i < OUTPUT_LIMIT; i++)
      @(posedge clk);
    $display("note: %0d bytes and %0d candidates taken, %0d sequences out", bytes_taken, candidates_taken, sequences);
    repeat (TAIL_CYCLES) @(posedge clk);

    if (segment_ends == 0)
      $display("fail: no segment came out of the frame");
    if (idcode !== 32'h04C5_A001)
      $display("fail: IDCODE reads %08h", idcode);
    $display("result: %0d checks, %0d with an unknown control output", checks, unknowns);
    if (unknowns != 0 || segment_ends == 0 || idcode !== 32'h04C5_A001)
      $error("unknown control outputs or no traffic");
    $finish;
  end

endmodule
