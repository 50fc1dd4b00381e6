// Order and length of the core resets that the top passes to the sequencer and the partitions.
module reset_pulse_props #(
  parameter int CYCLES = 2
) (
  input logic clk,
  input logic rst_n,
  input logic checker_rst_n,
  input logic seq_rst_n,
  input logic op_credit,
  input logic din_credit
);

  logic [2:0] age = 3'd0;
  logic [2:0] low_run = 3'd0;
  logic       checker_reset_n = 1'b0;
  logic       stale = 1'b1;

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
      length_held: assert (low_run >= 3'(CYCLES));
  end

  // ORDER
  // checker_reset_n stands for the register at the checker's port, so the checker is in reset
  // at an edge where it is low. The checker's outputs are stale from an edge where the
  // sequencer is in reset and the checker is not, until an edge where the checker is in reset.
  // The sequencer and the core side of the APB registers, which take seq_rst_n, must be in
  // reset at every edge at which those outputs are stale.
  always_ff @(posedge clk) begin
    checker_reset_n <= checker_rst_n;
    if (!checker_reset_n)
      stale <= 1'b0;
    else if (!seq_rst_n)
      stale <= 1'b1;
    order_held: assert (!seq_rst_n || !stale);
  end

  // CREDITS
  // Checked at every step, between clock edges too.
  always_comb
    if (!rst_n)
      credits_low: assert (!op_credit && !din_credit);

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
  .checker_rst_n (checker_rst_n),
  .seq_rst_n     (seq_rst_n),
  .op_credit     (op_credit),
  .din_credit    (din_credit)
);
