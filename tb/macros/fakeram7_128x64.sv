// fakeram7_128x64 model

module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [128];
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
      rd_out <= 64'(lzp_fault_pkg::read_word(path, 128'(memory[addr_in])));
    end
  end

  // Fill the array and the read register with random data on +macro_fill=SEED, seeded by instance
  initial begin
    int seed;
    string name;
    if ($value$plusargs("macro_fill=%d", seed)) begin
      name = $sformatf("%m");
      for (int i = 0; i < name.len(); i++)
        seed = seed * 33 + int'(name[i]);
      for (int row = 0; row < 128; row++)
        memory[row] = 64'({$random(seed), $random(seed)});
      rd_out = 64'({$random(seed), $random(seed)});
    end
  end

endmodule
