// 256 x 128 single-port RAM wrapper

module lzp_sram_256x128 (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
  input  logic         bist_sel,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [10:0]  bist_addr,
  input  logic         bist_data,
  input  logic         bist_check,
  output logic         bist_fail
);

  logic         bist_in_range;
  logic         access_ce;
  logic         access_we;
  logic [7:0]   access_addr;
  logic [127:0] access_wdata;
  logic [127:0] macro_rdata;
  logic         bypass_we_q;
  logic [7:0]   bypass_addr_q;
  logic [127:0] bypass_wdata_q;
  logic         check_q;
  logic         expect_q;

  // select the BIST access
  assign bist_in_range = bist_addr[10:8] == 3'd0;
  assign access_ce = bist_sel ? bist_ce && bist_in_range : ce;
  assign access_we = bist_sel ? bist_we : we;
  assign access_addr = bist_sel ? bist_addr[7:0] : addr;
  assign access_wdata = bist_sel ? {128{bist_data}} : wdata;

  // Disable the macro in scan test to keep shift and capture from writing it.
  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (access_ce && !test_mode),
    .we_in   (access_we),
    .addr_in (access_addr),
    .wd_in   (access_wdata),
    .rd_out  (macro_rdata)
  );

  // capture the macro inputs for the test bypass
  always_ff @(posedge clk) begin
    if (test_mode && access_ce) begin
      bypass_we_q <= access_we;
      bypass_addr_q <= access_addr;
      bypass_wdata_q <= access_wdata;
    end
  end

  // Return the bypass in scan test, because the macro output is unknown there.
  assign rdata = test_mode ? bypass_wdata_q ^ {16{bypass_addr_q}} ^ 128'(bypass_we_q) : macro_rdata;

  // compare a BIST read one cycle later
  always_ff @(posedge clk) begin
    check_q <= bist_sel && bist_ce && bist_in_range && !bist_we && bist_check;
    expect_q <= bist_data;
  end

  assign bist_fail = check_q && rdata != {128{expect_q}};

endmodule
