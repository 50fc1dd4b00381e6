// Lockstep compare of one slice's main record against its shadow record.
module vpu_compare #(
  parameter int W = 128
) (
  input  logic         main_valid,
  input  logic [2:0]   main_kind,
  input  logic [7:0]   main_addr,
  input  logic [W-1:0] main_data,
  input  logic [1:0]   main_errors,    // flags[2:1]
  input  logic         shadow_valid,
  input  logic [2:0]   shadow_kind,
  input  logic [7:0]   shadow_addr,
  input  logic [W-1:0] shadow_data,
  input  logic [1:0]   shadow_errors,  // flags[2:1]
  output logic         equal
);

  logic [W+10:0] difference;
  logic          errors;

  assign difference = {main_kind, main_addr, main_data} ^ {shadow_kind, shadow_addr, shadow_data};
  assign errors = |{main_errors, shadow_errors};
  assign equal = main_valid & shadow_valid & ~errors & ~|difference;

endmodule
