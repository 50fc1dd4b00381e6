// Two-cycle delay of the scratchpad load data for the shadow slices.
module vpu_load_delay #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                scan_en,
  input  logic                shadow_load,   // a VLD on the shadow issue ports
  input  logic [32*LANES-1:0] ld_data_in,
  input  logic [7*LANES-1:0]  ld_check_in,
  output logic [32*LANES-1:0] ld_data_out,
  output logic [7*LANES-1:0]  ld_check_out
);

  localparam int BITS = 32 * LANES + 7 * LANES;

  // The checker drives a line one cycle after the shadow copy of its VLD is issued, so the
  // first stage loads a cycle after shadow_load and the second a cycle after that.
  logic            first_load;
  logic            second_load;
  logic            first_clk;
  logic            second_clk;
  logic [BITS-1:0] first_stage;
  logic [BITS-1:0] second_stage;

  always_ff @(posedge clk) begin
    first_load <= shadow_load;
    second_load <= first_load;
  end

  // STAGES
  vpu_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_load),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk)
    first_stage <= {ld_check_in, ld_data_in};

  vpu_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_load),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk)
    second_stage <= first_stage;

  assign ld_data_out = second_stage[32*LANES-1:0];
  assign ld_check_out = second_stage[BITS-1:32*LANES];

endmodule
