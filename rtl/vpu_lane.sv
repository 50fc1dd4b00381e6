// One int16 lane: ALU, shifter, two-stage multiplier, rounding, saturation and accumulators.
module vpu_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,

  // EXECUTE 1
  input  logic        execute1_enable,
  input  logic        multiply_enable,
  input  logic [15:0] operand_a,
  input  logic [15:0] operand_b,
  input  logic        forward_alu_a,        // distance 1, take this lane's execute 1 result
  input  logic        forward_alu_b,
  input  logic        forward_a,            // distance 2, take this lane's execute 2 result
  input  logic        forward_b,
  input  logic        alu_add,
  input  logic        alu_add_saturate,
  input  logic        alu_subtract,
  input  logic        alu_and,
  input  logic        alu_or,
  input  logic        alu_xor,
  input  logic        alu_min,
  input  logic        alu_max,
  input  logic        alu_shift_left,
  input  logic        alu_shift_right,
  input  logic        alu_shift_arithmetic,
  input  logic        alu_pass,
  input  logic        alu_load,
  input  logic [4:0]  shift_amount,
  input  logic [15:0] load_data,
  input  logic [40:0] constant_row,

  // EXECUTE 2
  input  logic        execute2_enable,
  input  logic        accumulate,           // VMAC, VMACZ
  input  logic        add_accumulator,      // VMAC, VACCR
  input  logic [30:0] rounding_bit,         // VMUL, 2**(shamt-1)
  input  logic [4:0]  round_shift,
  input  logic [24:0] saturation_mask,      // bit k set when shamt <= k
  input  logic        select_alu,
  input  logic        select_rounded,
  input  logic        select_fold,

  // COMMIT
  input  logic        commit_accumulator,
  input  logic [39:0] committed_value,

  output logic [15:0] result,
  output logic [39:0] accumulator
);

  logic [15:0] a;
  logic [15:0] b;
  logic [15:0] b_inverted;
  logic [16:0] sum;
  logic [15:0] saturated;
  logic [15:0] minimum;
  logic [15:0] maximum;
  logic [15:0] shifted_left;
  logic [15:0] shifted_right;
  logic [15:0] shifted_arithmetic;
  logic [15:0] alu_result;
  logic [40:0] product_sum;
  logic [40:0] product_carry;
  logic [15:0] alu_q;
  logic [33:0] product_sum_q;
  logic [34:2] product_carry_q;
  logic [39:0] committed;
  logic        alu_clk;
  logic        product_clk;
  logic        result_clk;
  logic        working_clk;
  logic        committed_clk;

  // OPERANDS
  // The operand register is zero whenever a forward is selected, so the three sources meet in
  // one AND-OR level with selects that were registered a cycle earlier.
  assign a = operand_a | ({16{forward_alu_a}} & alu_q) | ({16{forward_a}} & result);
  assign b = operand_b | ({16{forward_alu_b}} & alu_q) | ({16{forward_b}} & result);

  // ALU
  // The 17-bit difference is exact, so its sign is the comparison for VMIN and VMAX.
  assign b_inverted = alu_subtract ? ~b : b;
  assign sum = {a[15], a} + {b_inverted[15], b_inverted} + 17'(alu_subtract);
  assign saturated = (sum[16] != sum[15]) ? {sum[16], {15{~sum[16]}}} : sum[15:0];
  assign minimum = sum[16] ? a : b;
  assign maximum = sum[16] ? b : a;

  // SHIFTER
  assign shifted_left = shift_amount[4] ? 16'd0 : a << shift_amount[3:0];
  assign shifted_right = shift_amount[4] ? 16'd0 : a >> shift_amount[3:0];
  assign shifted_arithmetic = shift_amount[4] ? {16{a[15]}} : 16'($signed(a) >>> shift_amount[3:0]);

  assign alu_result = ({16{alu_add}} & sum[15:0])
                    | ({16{alu_add_saturate}} & saturated)
                    | ({16{alu_and}} & (a & b))
                    | ({16{alu_or}} & (a | b))
                    | ({16{alu_xor}} & (a ^ b))
                    | ({16{alu_min}} & minimum)
                    | ({16{alu_max}} & maximum)
                    | ({16{alu_shift_left}} & shifted_left)
                    | ({16{alu_shift_right}} & shifted_right)
                    | ({16{alu_shift_arithmetic}} & shifted_arithmetic)
                    | ({16{alu_pass}} & a)
                    | ({16{alu_load}} & load_data);

  // MULTIPLIER, FIRST STAGE
  vpu_multiplier u_multiplier (
    .multiplicand (a),
    .multiplier   (b),
    .constant_row (constant_row),
    .sum          (product_sum),
    .carry        (product_carry)
  );

  // EXECUTE 1 REGISTERS
  vpu_clock_gate u_alu_gate (
    .clk         (clk),
    .enable      (execute1_enable),
    .test_enable (scan_en),
    .gated_clk   (alu_clk)
  );

  vpu_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (multiply_enable),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge alu_clk) begin
    alu_q <= alu_result;
  end

  always_ff @(posedge product_clk) begin
    product_sum_q <= product_sum[33:0];
    product_carry_q <= product_carry[34:2];
  end

  // ACCUMULATE AND ROUND
  // VMUL and VACCR add their rounding bit before the shift, in 41 bits so that it cannot overflow.
  logic [40:0] stored_sum;
  logic [40:0] stored_carry;
  logic [40:0] addend;
  logic [40:0] partial_sum;
  logic [40:0] partial_carry;
  logic [40:0] total;
  logic [15:0] shifted;
  logic        overflow;
  logic [15:0] rounded;
  logic [15:0] fold;
  logic [15:0] result_next;

  // The upper bits of the carry-save pair and the two lowest carry bits hold only constants of
  // the Booth rows, so they come straight from the tree and are not registered.
  assign stored_sum = {product_sum[40:34], product_sum_q};
  assign stored_carry = {product_carry[40:35], product_carry_q, product_carry[1:0]};

  assign addend = ({41{add_accumulator}} & {accumulator[39], accumulator}) | {10'd0, rounding_bit};
  assign partial_sum = addend ^ stored_sum ^ stored_carry;
  assign partial_carry = {(addend[39:0] & stored_sum[39:0]) | (addend[39:0] & stored_carry[39:0]) | (stored_sum[39:0] & stored_carry[39:0]), 1'b0};
  assign total = partial_sum + partial_carry;

  // The overflow test reads the unshifted total under a mask of the shift amount, so that it
  // runs beside the shifter.
  assign shifted = 16'($signed(total) >>> round_shift);
  assign overflow = |((total[39:15] ^ {25{total[40]}}) & saturation_mask);
  assign rounded = overflow ? {total[40], {15{~total[40]}}} : shifted;
  assign fold = total[15:0] ^ total[31:16] ^ {8'h00, total[39:32]};

  assign result_next = ({16{select_alu}} & alu_q)
                     | ({16{select_rounded}} & rounded)
                     | ({16{select_fold}} & fold);

  // EXECUTE 2 REGISTER
  vpu_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (execute2_enable),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result <= result_next;
  end

  // ACCUMULATORS
  vpu_clock_gate u_working_gate (
    .clk         (clk),
    .enable      (accumulate | flush | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (working_clk)
  );

  vpu_clock_gate u_committed_gate (
    .clk         (clk),
    .enable      (commit_accumulator | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (committed_clk)
  );

  always_ff @(posedge working_clk) begin
    if (!rst_n)
      accumulator <= 40'd0;
    else if (flush)
      accumulator <= committed;
    else
      accumulator <= total[39:0];
  end

  always_ff @(posedge committed_clk) begin
    if (!rst_n)
      committed <= 40'd0;
    else
      committed <= committed_value;
  end

endmodule
