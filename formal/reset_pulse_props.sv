// Length of the core reset that the top passes to the checker partition.
module reset_pulse_props #(
  parameter int CYCLES = 2
) (
  input logic clk,
  input logic rst_n,
  input logic checker_rst_n
);

  logic [2:0] age = 3'd0;
  logic [2:0] low_run = 3'd0;

  always_ff @(posedge clk)
    if (age != 3'd7)
      age <= age + 3'd1;

  // POWER-ON RESET
  always_comb
    if (age < 3'd3)
      assume (!rst_n);

  // LOW RUNS
  // Sampled at the rising edge, as the checker's own reset register samples it. Every run of
  // low samples must last at least CYCLES edges.
  always_ff @(posedge clk) begin
    low_run <= checker_rst_n ? 3'd0 : (low_run == 3'd7) ? 3'd7 : low_run + 3'd1;
    if (age >= 3'd6 && checker_rst_n && low_run != 3'd0)
      assert (low_run >= 3'(CYCLES));
  end

endmodule

bind tranent_vpu reset_pulse_props #(
`ifdef THREE_CYCLES
  .CYCLES (3)
`else
  .CYCLES (2)
`endif
) u_reset_props (
  .clk           (clk),
  .rst_n         (rst_n),
  .checker_rst_n (checker_rst_n)
);
