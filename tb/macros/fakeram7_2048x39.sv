// fakeram7_2048x39 model

module fakeram7_2048x39 (
  output logic [38:0] rd_out,
  input  logic [10:0] addr_in,
  input  logic        we_in,
  input  logic [38:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [38:0] memory [2048];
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
      rd_out <= 39'(lzp_fault_pkg::read_word(path, 128'(memory[addr_in])));
    end
  end

  // Fill the array and the read register with random data on +macro_fill=SEED, seeded by instance
  initial begin
    int seed;
    if (lzp_fault_pkg::fill_seed($sformatf("%m"), seed)) begin
      for (int row = 0; row < 2048; row++)
        memory[row] = 39'({$random(seed), $random(seed)});
      rd_out = 39'({$random(seed), $random(seed)});
    end
  end

endmodule
