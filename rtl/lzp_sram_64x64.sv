// 64 x 64 two-port register file wrapper

module lzp_sram_64x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
  output logic [63:0] rdata,
  input  logic        wr_en,
  input  logic [5:0]  wr_addr,
  input  logic [63:0] wdata,
  input  logic        bist_sel,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [10:0] bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  output logic        bist_fail
);

  logic        bist_in_range;
  logic        read_en;
  logic [5:0]  read_addr;
  logic        write_en;
  logic [5:0]  write_addr;
  logic [63:0] write_data;
  logic [63:0] macro_rdata;
  logic [5:0]  bypass_read_addr_q;
  logic [5:0]  bypass_write_addr_q;
  logic [63:0] bypass_write_data_q;
  logic [5:0]  bypass_addr;
  logic        check_q;
  logic        expect_q;

  // steer BIST reads and writes
  assign bist_in_range = bist_addr[10:6] == 5'd0;
  assign read_en = bist_sel ? bist_ce && bist_in_range && !bist_we : rd_en;
  assign read_addr = bist_sel ? bist_addr[5:0] : rd_addr;
  assign write_en = bist_sel ? bist_ce && bist_in_range && bist_we : wr_en;
  assign write_addr = bist_sel ? bist_addr[5:0] : wr_addr;
  assign write_data = bist_sel ? {64{bist_data}} : wdata;

  // Disable the macro in scan test to keep shift and capture from writing it.
  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_en && !test_mode),
    .raddr_in  (read_addr),
    .rdata_out (macro_rdata),
    .wclk      (clk),
    .wen_in    (write_en && !test_mode),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

  // capture the macro inputs for the test bypass
  always_ff @(posedge clk) begin
    if (test_mode && read_en) begin
      bypass_read_addr_q <= read_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (test_mode && write_en) begin
      bypass_write_addr_q <= write_addr;
      bypass_write_data_q <= write_data;
    end
  end

  // Return the bypass in scan test, because the macro output is unknown there.
  assign bypass_addr = bypass_read_addr_q ^ bypass_write_addr_q;
  assign rdata = test_mode ? bypass_write_data_q ^ {bypass_addr[3:0], {10{bypass_addr}}} : macro_rdata;

  // compare a BIST read one cycle later
  always_ff @(posedge clk) begin
    check_q <= bist_sel && bist_ce && bist_in_range && !bist_we && bist_check;
    expect_q <= bist_data;
  end

  assign bist_fail = check_q && rdata != {64{expect_q}};

endmodule
