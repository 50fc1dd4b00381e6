// Equivalence of the checker with main_delay_injected left out of reset, under the top's reset.
module checker_reset_props (
  input logic       clk,
  input logic       rst_n,
  input logic       reset_n,
  input logic       cm_flush,
  input logic       rec_inject,
  input logic       compare_enable,
  input logic [1:0] sq_inject_arm,
  input logic [2:0] sq_inject_count,
  input logic [2:0] rec_count
);

  // POWER-ON RESET
  logic [2:0] age = 3'd0;
  logic       rst_n_q1;
  logic       rst_n_q2;

  always_ff @(posedge clk) begin
    if (age != 3'd7)
      age <= age + 3'd1;
    rst_n_q1 <= rst_n;
    rst_n_q2 <= rst_n_q1;
  end

  always_comb
    if (age < 3'd4)
      assume (!rst_n);

  // RESET PULSE LENGTH
  // The top's synchronizer releases two edges after any assertion and the partition register
  // follows it, so the checker never sees rst_n low for a single cycle. The bad twin drops
  // this and must fail.
`ifndef SINGLE_CYCLE_RESET
  always_comb
    if (age >= 3'd4 && rst_n_q2 && !rst_n_q1)
      assume (!rst_n);
`endif

  // MUTANT COPY
  // The two registers that differ in the mutant: the injected mark without its reset term,
  // and the record count that it decrements. Every other register and output reads the count
  // and not the mark, so equal counts mean equal outputs.
  logic       mutant_injected;
  logic [2:0] mutant_count;

  always_ff @(posedge clk) begin
    mutant_injected <= cm_flush ? 1'b0 : rec_inject;
    if (!reset_n)
      mutant_count <= 3'd0;
    else if (sq_inject_arm[0])
      mutant_count <= (sq_inject_count == 3'd0) ? 3'd1 : sq_inject_count;
    else if (mutant_injected & compare_enable)
      mutant_count <= mutant_count - 3'd1;
  end

  always_comb
    if (age >= 3'd4)
      assert (mutant_count == rec_count);

endmodule

bind vpu_checker checker_reset_props u_reset_props (
  .clk             (clk),
  .rst_n           (rst_n),
  .reset_n         (reset_n),
  .cm_flush        (cm_flush),
  .rec_inject      (rec_inject),
  .compare_enable  (compare_enable),
  .sq_inject_arm   (sq_inject_arm),
  .sq_inject_count (sq_inject_count),
  .rec_count       (rec_count)
);
