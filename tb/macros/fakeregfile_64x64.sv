// fakeregfile_64x64 model

module fakeregfile_64x64 (
  output logic [63:0] rdata_out,
  input  logic [5:0]  raddr_in,
  input  logic        ren_in,
  input  logic        rclk,
  input  logic [5:0]  waddr_in,
  input  logic        wen_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        wclk
);

  logic [63:0] memory [64];
  string path;

  initial
    path = $sformatf("%m");

  // write the masked bits
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // read the word as it was before this edge
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= 64'(lzp_fault_pkg::read_word(path, 128'(memory[raddr_in])));
    end
  end

  // Fill the array and the read register with random data on +macro_fill=SEED, seeded by instance
  initial begin
    int seed;
    if (lzp_fault_pkg::fill_seed($sformatf("%m"), seed)) begin
      for (int row = 0; row < 64; row++)
        memory[row] = 64'({$random(seed), $random(seed)});
      rdata_out = 64'({$random(seed), $random(seed)});
    end
  end

endmodule
