// Bhujia-LZP ports and bus drivers

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_SNAPSHOT = 12'h00C;
  localparam logic [11:0] REG_BYTES = 12'h010;
  localparam logic [11:0] REG_SEQUENCES = 12'h014;
  localparam logic [11:0] REG_FRAMES = 12'h018;
  localparam logic [11:0] REG_BAD_SLOTS = 12'h01C;
  localparam logic [11:0] REG_CLIPPED = 12'h020;
  localparam logic [11:0] REG_CYCLES = 12'h024;
  localparam logic [31:0] ID_VALUE = 32'h4C5A_0100;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = 32'h04C5_A001;

  // Clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic trst_n = 1'b0;

  // Streams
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

  // APB
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  // TAP
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  wire tap_tdo;

  // Scan and test control
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  logic scan_bnd_in = 1'b0;
  wire scan_bnd_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic test_intest = 1'b0;

  // APB master

  // Drive the setup and access phases at the falling edge of pclk. Every access takes exactly one wait state.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            input logic [3:0] strobe, output logic [31:0] rdata, output logic error);
    string kind = write ? "write" : "read";
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : 32'hDEAD_BEEF;
    apb_pstrb = write ? strobe : 4'h0;
    @(negedge pclk);
    apb_penable = 1'b1;
    if (apb_pready !== 1'b0)
      fail($sformatf("APB %s %03h: pready %b in the wait state", kind, address, apb_pready));
    @(negedge pclk);
    if (apb_pready !== 1'b1)
      fail($sformatf("APB %s %03h: pready %b after one wait state", kind, address, apb_pready));
    rdata = apb_prdata;
    error = apb_pslverr;
    if ($isunknown(error) || (!write && $isunknown(rdata)))
      fail($sformatf("APB %s %03h: prdata %08h, pslverr %b", kind, address, rdata, error));
    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    apb_access(1'b0, address, 32'h0, 4'h0, data, error);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic error);
    logic [31:0] unused;
    apb_access(1'b1, address, data, strobe, unused, error);
  endtask

  // TAP master

  // Change TMS and TDI at the falling edge of tck, sample TDO at the rising edge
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
      if ($isunknown(tdo))
        fail($sformatf("tap_tdo is %b at bit %0d of %0d", tdo, i, length));
      data_out[i] = tdo;
    end
  endtask

  // Load an instruction from Run-Test/Idle back to Run-Test/Idle
  task automatic tap_ir(input logic [3:0] code, output logic [3:0] captured);
    logic [63:0] out;
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_shift(4, {60'h0, code}, out);
    captured = out[3:0];
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [3:0] captured;
    tap_ir(code, captured);
    if (captured !== 4'b0001)
      fail($sformatf("IR captured %04b, expected 0001", captured));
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

  // Reach Run-Test/Idle from any state
  task automatic tap_reset_by_tms();
    repeat (5)
      tap_move(1'b1);
    tap_move(1'b0);
  endtask
