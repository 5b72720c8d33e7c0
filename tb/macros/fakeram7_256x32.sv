// fakeram7_256x32 model

module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] memory [256];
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
      rd_out <= 32'(lzp_fault_pkg::read_word(path, 128'(memory[addr_in])));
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
      for (int row = 0; row < 256; row++)
        memory[row] = 32'({$random(seed)});
      rd_out = 32'({$random(seed)});
    end
  end

endmodule
