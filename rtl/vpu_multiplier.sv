// First multiplier stage: radix-4 Booth partial products reduced to carry-save form.
module vpu_multiplier (
  input  logic [15:0] multiplicand,
  input  logic [15:0] multiplier,
  input  logic [40:0] constant_row,
  output logic [40:0] sum,
  output logic [40:0] carry
);

  // Carry of a 3:2 compressor, moved up one place
  function automatic logic [40:0] majority(input logic [39:0] x, input logic [39:0] y, input logic [39:0] z);
    return {(x & y) | (x & z) | (y & z), 1'b0};
  endfunction

  logic [16:0] multiplier_bits;
  logic [7:0]  negative;
  logic [40:0] rows [9];

  assign multiplier_bits = {multiplier, 1'b0};

  // BOOTH ROWS
  // Row i is {~sign, product} at weight 4**i with the previous row's negate bit two places
  // below it. The last negate bit and the sign corrections of all rows go into the constant row.
  for (genvar i = 0; i < 8; i++) begin : g_row
    logic [2:0]  digit;
    logic        one;
    logic        two;
    logic [16:0] magnitude;
    logic [16:0] product;
    logic [40:0] shifted;

    assign digit = multiplier_bits[2*i +: 3];
    assign one = digit[1] ^ digit[0];
    assign two = (digit == 3'b100) | (digit == 3'b011);
    assign negative[i] = digit[2];
    assign magnitude = ({17{one}} & {multiplicand[15], multiplicand}) | ({17{two}} & {multiplicand, 1'b0});
    assign product = magnitude ^ {17{digit[2]}};
    assign shifted = 41'({~product[16], product}) << (2 * i);

    if (i == 0) begin : g_first
      assign rows[i] = shifted;
    end else begin : g_next
      assign rows[i] = shifted | (41'(negative[i-1]) << (2 * i - 2));
    end
  end

  assign rows[8] = constant_row | (41'(negative[7]) << 14);

  // CARRY-SAVE TREE, NINE ROWS TO TWO
  logic [40:0] level1_sum [3];
  logic [40:0] level1_carry [3];
  logic [40:0] level2_sum [2];
  logic [40:0] level2_carry [2];
  logic [40:0] level3_sum;
  logic [40:0] level3_carry;

  for (genvar g = 0; g < 3; g++) begin : g_level1
    assign level1_sum[g] = rows[3*g] ^ rows[3*g+1] ^ rows[3*g+2];
    assign level1_carry[g] = majority(rows[3*g][39:0], rows[3*g+1][39:0], rows[3*g+2][39:0]);
  end

  assign level2_sum[0] = level1_sum[0] ^ level1_carry[0] ^ level1_sum[1];
  assign level2_carry[0] = majority(level1_sum[0][39:0], level1_carry[0][39:0], level1_sum[1][39:0]);
  assign level2_sum[1] = level1_carry[1] ^ level1_sum[2] ^ level1_carry[2];
  assign level2_carry[1] = majority(level1_carry[1][39:0], level1_sum[2][39:0], level1_carry[2][39:0]);

  assign level3_sum = level2_sum[0] ^ level2_carry[0] ^ level2_sum[1];
  assign level3_carry = majority(level2_sum[0][39:0], level2_carry[0][39:0], level2_sum[1][39:0]);

  assign sum = level3_sum ^ level3_carry ^ level2_carry[1];
  assign carry = majority(level3_sum[39:0], level3_carry[39:0], level2_carry[1][39:0]);

endmodule
