// Behavioural model of the 256 x 64 single-port SRAM macro.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];

  // POWER-UP CONTENTS
  // An array holds no defined value at power-up: every word starts random, and different in
  // each instance. The four-state check passes +macro_x to start from unknown words instead.
  initial begin
    if (!$test$plusargs("macro_x"))
      foreach (memory[index])
        memory[index] = 64'({$urandom, $urandom});
  end

  // A write replaces the word and the read port returns the old one at the same edge
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in)
        memory[addr_in] <= wd_in;
    end
  end

endmodule
