// fakeram_256x128 model

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];
  string path;

  initial
    path = $sformatf("%m");

  // write a whole word
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  // load the output register on a read only
  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= 128'(lzp_fault_pkg::read_word(path, 128'(memory[addr_in])));
    end
  end

  // Fill the array and the read register with random data on +macro_fill=SEED, seeded by instance
  initial begin
    int seed;
    if (lzp_fault_pkg::fill_seed($sformatf("%m"), seed)) begin
      for (int row = 0; row < 256; row++)
        memory[row] = 128'({$random(seed), $random(seed), $random(seed), $random(seed)});
      rd_out = 128'({$random(seed), $random(seed), $random(seed), $random(seed)});
    end
  end

endmodule
