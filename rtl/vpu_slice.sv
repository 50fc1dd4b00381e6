// Lane slice: register bank, operand forwarding, execute lanes and commit buffer of one copy.
module vpu_slice #(
  parameter int LANES = 8,                    // 6 to 8, even
  localparam int W = 16 * LANES,
  localparam int C = 7 * W / 32
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [11:0]     scan_in,
  output logic [11:0]     scan_out,

  input  logic            iss_valid,
  input  logic [63:0]     iss_op,
  input  logic [1:0]      iss_op_par,
  input  logic [W-1:0]    iss_din,
  input  logic [W/32-1:0] iss_din_par,
  input  logic            iss_epoch,
  input  logic [2:0]      iss_store_distance,   // VLD: cycles since the youngest VST of its line, or 0
  input  logic            iss_inject_arm,
  input  logic            iss_inject_double,
  input  logic [5:0]      iss_inject_bit,

  input  logic [W-1:0]    ld_data,
  input  logic [C-1:0]    ld_check,

  input  logic            cm_commit,
  input  logic            cm_flush,

  output logic            wr_valid,
  output logic [2:0]      wr_kind,
  output logic [7:0]      wr_addr,
  output logic [W-1:0]    wr_data,
  output logic [2:0]      wr_flags,
  output logic            wr_epoch
);

  // RESET REGISTER
  // The reset comes from a register in the top, a partition away, so it is
  // registered again at the port and reaches the rest of the partition in a whole cycle.
  logic reset_n;

  always_ff @(posedge clk)
    reset_n <= rst_n;

  localparam int PAIRS = LANES / 2;

  // OPCODES
  localparam logic [5:0] VADD  = 6'h01;
  localparam logic [5:0] VSUB  = 6'h02;
  localparam logic [5:0] VADDS = 6'h03;
  localparam logic [5:0] VSUBS = 6'h04;
  localparam logic [5:0] VAND  = 6'h05;
  localparam logic [5:0] VOR   = 6'h06;
  localparam logic [5:0] VXOR  = 6'h07;
  localparam logic [5:0] VMIN  = 6'h08;
  localparam logic [5:0] VMAX  = 6'h09;
  localparam logic [5:0] VSLL  = 6'h0A;
  localparam logic [5:0] VSRL  = 6'h0B;
  localparam logic [5:0] VSRA  = 6'h0C;
  localparam logic [5:0] VMUL  = 6'h10;
  localparam logic [5:0] VMAC  = 6'h11;
  localparam logic [5:0] VMACZ = 6'h12;
  localparam logic [5:0] VACCR = 6'h13;
  localparam logic [5:0] VIN   = 6'h18;
  localparam logic [5:0] VLD   = 6'h19;
  localparam logic [5:0] VST   = 6'h1A;
  localparam logic [5:0] VOUT  = 6'h1B;

  // Sign corrections of the eight Booth rows, -sum(2**(17+2i)) modulo 2**41
  localparam logic [40:0] BOOTH_CONSTANT = 41'h1FF_5556_0000;

  typedef struct packed {
    logic       kind_reg;
    logic       kind_store;
    logic       kind_out;
    logic [4:0] rd;
    logic [4:0] shamt;
    logic [7:0] line;
    logic       multiply;                     // loads the carry-save product
    logic       vmul;
    logic       vaccr;
    logic       accumulate;                   // VMAC, VMACZ
    logic       add_accumulator;              // VMAC, VACCR
    logic       alu_add;
    logic       alu_add_saturate;
    logic       alu_subtract;
    logic       alu_and;
    logic       alu_or;
    logic       alu_xor;
    logic       alu_min;
    logic       alu_max;
    logic       alu_shift_left;
    logic       alu_shift_right;
    logic       alu_shift_arithmetic;
    logic       alu_pass;
    logic       alu_load;
    logic       parity_error;
  } control_t;

  // SCAN
  // Chains are stitched in layout, so the RTL ties the outputs and leaves the inputs open.
  logic unused_scan_in;

  assign scan_out = '0;
  assign unused_scan_in = ^scan_in;

  // COMMIT, FLUSH AND EPOCH
  logic commit_q;
  logic flush_q;
  logic epoch;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      commit_q <= 1'b0;
      flush_q <= 1'b0;
      epoch <= 1'b0;
    end else begin
      commit_q <= cm_commit;
      flush_q <= cm_flush;
      epoch <= epoch ^ flush_q;
    end
  end

  // INPUT REGISTER, CYCLE 2
  logic             issue_valid;
  logic             issue_clk;
  logic             issue_din_clk;
  logic [63:0]      issue_op;
  logic [1:0]       issue_op_par;
  logic [W-1:0]     issue_din;
  logic [PAIRS-1:0] issue_din_par;
  logic             issue_epoch;
  logic [2:0]       issue_store_distance;

  vpu_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (iss_valid),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  vpu_clock_gate u_issue_din_gate (
    .clk         (clk),
    .enable      (iss_valid & (iss_op[5:0] == VIN)),
    .test_enable (scan_en),
    .gated_clk   (issue_din_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_op <= iss_op;
    issue_op_par <= iss_op_par;
    issue_epoch <= iss_epoch;
    issue_store_distance <= iss_store_distance;
  end

  always_ff @(posedge issue_din_clk) begin
    issue_din <= iss_din;
    issue_din_par <= iss_din_par;
  end

  // DECODE, CYCLE 3
  // An operation that was in the input register when the flush arrived belongs to the old
  // epoch even though the epoch has not toggled yet.
  logic             accept;
  logic [5:0]       opcode;
  logic [4:0]       issue_ra;
  logic [4:0]       issue_rb;
  logic             two_operand;
  logic             shift;
  logic             uses_a;
  logic             uses_b;
  logic             is_vin;
  logic             store_forward;            // a VLD that takes a VST's data from this pipeline
  logic [PAIRS-1:0] din_parity_error;
  control_t         control;

  assign accept = issue_valid & (issue_epoch == epoch) & ~flush_q;
  assign opcode = issue_op[5:0];
  assign issue_ra = issue_op[15:11];
  assign issue_rb = issue_op[20:16];

  assign two_operand = (opcode >= VADD) && (opcode <= VMAX);
  assign shift = (opcode == VSLL) || (opcode == VSRL) || (opcode == VSRA);
  assign is_vin = (opcode == VIN);
  assign store_forward = (opcode == VLD) && (issue_store_distance != 3'd0);
  assign control.vmul = (opcode == VMUL);
  assign control.vaccr = (opcode == VACCR);
  assign control.accumulate = (opcode == VMAC) || (opcode == VMACZ);
  assign control.add_accumulator = (opcode == VMAC) || (opcode == VACCR);
  assign control.multiply = control.vmul || control.accumulate || control.vaccr;

  assign control.kind_reg = two_operand || shift || control.vmul || control.vaccr || is_vin || (opcode == VLD);
  assign control.kind_store = (opcode == VST);
  assign control.kind_out = (opcode == VOUT);
  assign uses_a = two_operand || shift || (control.multiply && !control.vaccr) || control.kind_store || control.kind_out;
  assign uses_b = two_operand || (control.multiply && !control.vaccr);

  assign control.rd = issue_op[10:6];
  assign control.shamt = issue_op[25:21];
  assign control.line = issue_op[33:26];

  assign control.alu_add = (opcode == VADD) || (opcode == VSUB);
  assign control.alu_add_saturate = (opcode == VADDS) || (opcode == VSUBS);
  assign control.alu_subtract = (opcode == VSUB) || (opcode == VSUBS) || (opcode == VMIN) || (opcode == VMAX);
  assign control.alu_and = (opcode == VAND);
  assign control.alu_or = (opcode == VOR);
  assign control.alu_xor = (opcode == VXOR);
  assign control.alu_min = (opcode == VMIN);
  assign control.alu_max = (opcode == VMAX);
  assign control.alu_shift_left = (opcode == VSLL);
  assign control.alu_shift_right = (opcode == VSRL);
  assign control.alu_shift_arithmetic = (opcode == VSRA);
  assign control.alu_pass = is_vin || control.kind_store || control.kind_out || store_forward;
  assign control.alu_load = (opcode == VLD) && !store_forward;

  // PARITY
  for (genvar p = 0; p < PAIRS; p++) begin : g_din_parity
    assign din_parity_error[p] = ^issue_din[32*p +: 32] ^ issue_din_par[p];
  end

  assign control.parity_error = (^issue_op[31:0] ^ issue_op_par[0])
                              | (^issue_op[63:32] ^ issue_op_par[1])
                              | (is_vin & (|din_parity_error));

  // DECODE REGISTER
  logic         decode_valid;
  logic         decode_clk;
  logic         decode_din_clk;
  control_t     decode_control;
  logic [4:0]   decode_ra;
  logic [4:0]   decode_rb;
  logic         decode_uses_a;
  logic         decode_uses_b;
  logic         decode_vin;
  logic [2:0]   decode_store_distance;
  logic [W-1:0] decode_din;

  vpu_clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (decode_clk)
  );

  vpu_clock_gate u_decode_din_gate (
    .clk         (clk),
    .enable      (accept & is_vin),
    .test_enable (scan_en),
    .gated_clk   (decode_din_clk)
  );

  always_ff @(posedge decode_clk) begin
    decode_control <= control;
    decode_ra <= issue_ra;
    decode_rb <= issue_rb;
    decode_uses_a <= uses_a;
    decode_uses_b <= uses_b;
    decode_vin <= is_vin;
    decode_store_distance <= store_forward ? issue_store_distance : 3'd0;
  end

  always_ff @(posedge decode_din_clk) begin
    decode_din <= issue_din;
  end

  // REGISTER BANK
  // Copy A reads ra and copy B reads rb. The macros sample the address at the end of decode.
  logic [W-1:0] bank_data_a;
  logic [W-1:0] bank_data_b;
  logic         bank_corrected_a;
  logic         bank_corrected_b;
  logic         bank_double_error_a;
  logic         bank_double_error_b;
  logic         bank_write_enable;
  logic [4:0]   retire_address;
  logic [40*LANES-1:0] retire_accumulators;
  logic [W-1:0] bank_write_data;
  logic [38:0]  inject_mask;

  vpu_regbank #(.LANES(LANES)) u_regbank (
    .clk            (clk),
    .scan_en        (scan_en),
    .read_enable_a  (accept & uses_a),
    .read_address_a (issue_ra),
    .read_enable_b  (accept & uses_b),
    .read_address_b (issue_rb),
    .read_data_a    (bank_data_a),
    .corrected_a    (bank_corrected_a),
    .double_error_a (bank_double_error_a),
    .read_data_b    (bank_data_b),
    .corrected_b    (bank_corrected_b),
    .double_error_b (bank_double_error_b),
    .write_enable   (bank_write_enable),
    .write_address  (retire_address),
    .write_data     (bank_write_data),
    .inject_mask    (inject_mask)
  );

  // FORWARDING SELECT, CYCLE 4
  // The select for the operand stage is one-hot and registered here, newest source first.
  // Distance 1 is taken in execute 1 from the execute 1 register, distance 2 in execute 1 from
  // the execute 2 register, distance 3 from the execute 2 register in the operand stage,
  // distance 4 from the entry that the write stage fills at this edge, and longer distances
  // from the buffer's newest entry for the register.
  // A forwarded VLD finds its VST by the store distance in the same positions, and at distances
  // 5 to 7 in the entry written that many cycles less four before this one.
  logic           operand_valid;
  control_t       operand_control;
  logic           execute1_valid;
  logic           execute1_reg;
  logic [7:0]     execute1_address;
  logic           execute2_valid;
  logic           execute2_reg;
  logic           execute2_acc;
  logic           execute2_store;
  logic           execute2_out;
  logic [7:0]     execute2_address;
  logic [2:0]     write_pointer;
  logic [7:0]     match_a;
  logic [7:0]     match_b;
  logic           hit1_a;
  logic           hit2_a;
  logic           hit3_a;
  logic           hit4_a;
  logic           hit1_b;
  logic           hit2_b;
  logic           hit3_b;
  logic           hit4_b;
  logic [7:0]     write_slot;
  logic [2:0][7:0] written_slot;              // slot written at each of the last three edges
  logic [7:0]     store_slot;
  logic           forward_alu_a;
  logic           forward_alu_b;
  logic           forward_a;
  logic           forward_b;
  logic           select_a_result;
  logic           select_b_result;
  logic [7:0]     select_a_slot;
  logic [7:0]     select_b_slot;
  logic           select_a_bank;
  logic           select_b_bank;
  logic           read_valid;
  control_t       read_control;

  assign hit1_a = read_valid & read_control.kind_reg & (read_control.rd == decode_ra);
  assign hit2_a = operand_valid & operand_control.kind_reg & (operand_control.rd == decode_ra);
  assign hit3_a = execute1_valid & execute1_reg & (execute1_address[4:0] == decode_ra);
  assign hit4_a = execute2_valid & execute2_reg & (execute2_address[4:0] == decode_ra);
  assign hit1_b = read_valid & read_control.kind_reg & (read_control.rd == decode_rb);
  assign hit2_b = operand_valid & operand_control.kind_reg & (operand_control.rd == decode_rb);
  assign hit3_b = execute1_valid & execute1_reg & (execute1_address[4:0] == decode_rb);
  assign hit4_b = execute2_valid & execute2_reg & (execute2_address[4:0] == decode_rb);
  assign write_slot = 8'(1) << write_pointer;

  always_ff @(posedge clk)
    written_slot <= {written_slot[1:0], execute2_valid ? write_slot : 8'd0};

  always_comb begin
    case (decode_store_distance)
      3'd4:    store_slot = write_slot;
      3'd5:    store_slot = written_slot[0];
      3'd6:    store_slot = written_slot[1];
      3'd7:    store_slot = written_slot[2];
      default: store_slot = 8'd0;
    endcase
  end

  assign forward_alu_a = (decode_uses_a & hit1_a) | (decode_store_distance == 3'd1);
  assign forward_a = (decode_uses_a & ~hit1_a & hit2_a) | (decode_store_distance == 3'd2);
  assign select_a_result = (decode_uses_a & ~hit1_a & ~hit2_a & hit3_a) | (decode_store_distance == 3'd3);
  assign select_a_slot = ({8{decode_uses_a & ~hit1_a & ~hit2_a & ~hit3_a}} & (hit4_a ? write_slot : match_a)) | store_slot;
  assign select_a_bank = decode_uses_a & ~hit1_a & ~hit2_a & ~hit3_a & ~hit4_a & ~(|match_a);

  assign forward_alu_b = decode_uses_b & hit1_b;
  assign forward_b = decode_uses_b & ~hit1_b & hit2_b;
  assign select_b_result = decode_uses_b & ~hit1_b & ~hit2_b & hit3_b;
  assign select_b_slot = {8{decode_uses_b & ~hit1_b & ~hit2_b & ~hit3_b}} & (hit4_b ? write_slot : match_b);
  assign select_b_bank = decode_uses_b & ~hit1_b & ~hit2_b & ~hit3_b & ~hit4_b & ~(|match_b);

  // READ REGISTER
  logic         read_clk;
  logic         read_din_clk;
  logic         read_forward_alu_a;
  logic         read_forward_alu_b;
  logic         read_forward_a;
  logic         read_forward_b;
  logic         read_select_a_result;
  logic         read_select_b_result;
  logic [7:0]   read_select_a_slot;
  logic [7:0]   read_select_b_slot;
  logic         read_select_a_bank;
  logic         read_select_b_bank;
  logic         read_select_a_din;
  logic [W-1:0] read_din;

  vpu_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (decode_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  vpu_clock_gate u_read_din_gate (
    .clk         (clk),
    .enable      (decode_valid & decode_vin),
    .test_enable (scan_en),
    .gated_clk   (read_din_clk)
  );

  always_ff @(posedge read_clk) begin
    read_control <= decode_control;
    read_forward_alu_a <= forward_alu_a;
    read_forward_alu_b <= forward_alu_b;
    read_forward_a <= forward_a;
    read_forward_b <= forward_b;
    read_select_a_result <= select_a_result;
    read_select_b_result <= select_b_result;
    read_select_a_slot <= select_a_slot;
    read_select_b_slot <= select_b_slot;
    read_select_a_bank <= select_a_bank;
    read_select_b_bank <= select_b_bank;
    read_select_a_din <= decode_vin;
  end

  always_ff @(posedge read_din_clk) begin
    read_din <= decode_din;
  end

  // OPERAND SELECT, CYCLE 5
  logic [7:0][W-1:0] slot_data;
  logic [W-1:0]      lane_result;
  logic [W-1:0]      operand_a_next;
  logic [W-1:0]      operand_b_next;
  logic [W-1:0]      slot_a;
  logic [W-1:0]      slot_b;
  logic [31:0]       constant_row;

  always_comb begin
    slot_a = '0;
    slot_b = '0;
    for (int s = 0; s < 8; s++) begin
      slot_a = slot_a | ({W{read_select_a_slot[s]}} & slot_data[s]);
      slot_b = slot_b | ({W{read_select_b_slot[s]}} & slot_data[s]);
    end
  end

  assign operand_a_next = ({W{read_select_a_result}} & lane_result)
                        | ({W{read_select_a_bank}} & bank_data_a)
                        | ({W{read_select_a_din}} & read_din)
                        | slot_a;
  assign operand_b_next = ({W{read_select_b_result}} & lane_result)
                        | ({W{read_select_b_bank}} & bank_data_b)
                        | slot_b;

  // VACCR's rounding bit rides in the constant row. Bit 14, where the last Booth row puts its
  // negate bit, is free because VACCR has no multiplier operands. The sum never carries past
  // bit 31, so the upper bits of the row stay those of the constant.
  assign constant_row = BOOTH_CONSTANT[31:0]
                      + ((read_control.vaccr && read_control.shamt != 5'd0) ? 32'(1) << (read_control.shamt - 5'd1) : 32'd0);

  // OPERAND REGISTER
  logic         operand_clk;
  logic         constant_clk;
  logic         load_clk;
  logic [W-1:0] operand_a;
  logic [W-1:0] operand_b;
  logic [LANES-1:0] operand_forward_alu_a;   // a copy for each lane, to keep the select's fanout low
  logic [LANES-1:0] operand_forward_alu_b;
  logic [LANES-1:0] operand_forward_a;
  logic [LANES-1:0] operand_forward_b;
  logic         operand_corrected;
  logic         operand_double_error;
  logic [31:0]  operand_constant_row;
  logic [W-1:0] load_data_q;
  logic [C-1:0] load_check_q;

  vpu_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  vpu_clock_gate u_constant_gate (
    .clk         (clk),
    .enable      (read_valid & read_control.multiply),
    .test_enable (scan_en),
    .gated_clk   (constant_clk)
  );

  vpu_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (read_valid & read_control.alu_load),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_control <= read_control;
    operand_a <= operand_a_next;
    operand_b <= operand_b_next;
    operand_forward_alu_a <= {LANES{read_forward_alu_a}};
    operand_forward_alu_b <= {LANES{read_forward_alu_b}};
    operand_forward_a <= {LANES{read_forward_a}};
    operand_forward_b <= {LANES{read_forward_b}};
    operand_corrected <= (read_select_a_bank & bank_corrected_a) | (read_select_b_bank & bank_corrected_b);
    operand_double_error <= (read_select_a_bank & bank_double_error_a) | (read_select_b_bank & bank_double_error_b);
  end

  always_ff @(posedge constant_clk) begin
    operand_constant_row <= constant_row;
  end

  // LOAD DATA, REGISTERED AT THE END OF CYCLE 5
  always_ff @(posedge load_clk) begin
    load_data_q <= ld_data;
    load_check_q <= ld_check;
  end

  // EXECUTE 1, CYCLE 6
  logic [W-1:0]     load_data;
  logic [PAIRS-1:0] load_corrected;
  logic [PAIRS-1:0] load_double_error;

  for (genvar p = 0; p < PAIRS; p++) begin : g_load
    vpu_secded_decode #(.ADDR_BITS(8)) u_decode (
      .word         ({load_check_q[7*p +: 7], load_data_q[32*p +: 32]}),
      .addr         (operand_control.line),
      .data         (load_data[32*p +: 32]),
      .corrected    (load_corrected[p]),
      .double_error (load_double_error[p])
    );
  end

  // Rounding bit of VMUL and saturation mask of VMUL and VACCR for execute 2
  logic [30:0] rounding_bit;
  logic [24:0] saturation_mask;
  logic [7:0]  record_address;
  logic [2:0]  execute1_flags_next;

  assign rounding_bit = (operand_control.vmul && operand_control.shamt != 5'd0) ? 31'(1) << (operand_control.shamt - 5'd1) : 31'd0;

  for (genvar k = 0; k < 25; k++) begin : g_mask
    assign saturation_mask[k] = (5'(k) >= operand_control.shamt);
  end

  assign record_address = operand_control.kind_reg ? {3'b000, operand_control.rd}
                        : operand_control.kind_store ? operand_control.line
                        : 8'd0;

  assign execute1_flags_next[0] = operand_corrected | (operand_control.alu_load & (|load_corrected));
  assign execute1_flags_next[1] = operand_double_error | (operand_control.alu_load & (|load_double_error));
  assign execute1_flags_next[2] = operand_control.parity_error;

  // EXECUTE 1 REGISTER
  logic        execute1_clk;
  logic        execute1_store;
  logic        execute1_out;
  logic [2:0]  execute1_flags;
  logic [4:0]  execute1_shamt;
  logic        execute1_accumulate;
  logic [LANES-1:0] execute1_lane_accumulate;       // copies for each lane, to keep the fanout low
  logic [LANES-1:0] execute1_add_accumulator;
  logic [LANES-1:0] execute1_select_alu;
  logic [LANES-1:0] execute1_select_rounded;
  logic [30:0] execute1_rounding_bit;
  logic [24:0] execute1_saturation_mask;

  vpu_clock_gate u_execute1_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .gated_clk   (execute1_clk)
  );

  always_ff @(posedge execute1_clk) begin
    execute1_reg <= operand_control.kind_reg;
    execute1_store <= operand_control.kind_store;
    execute1_out <= operand_control.kind_out;
    execute1_address <= record_address;
    execute1_flags <= execute1_flags_next;
    execute1_shamt <= operand_control.shamt;
    execute1_accumulate <= operand_control.accumulate;
    execute1_lane_accumulate <= {LANES{operand_control.accumulate}};
    execute1_add_accumulator <= {LANES{operand_control.add_accumulator}};
    execute1_select_alu <= {LANES{~operand_control.multiply}};
    execute1_select_rounded <= {LANES{operand_control.vmul | operand_control.vaccr}};
    execute1_rounding_bit <= rounding_bit;
    execute1_saturation_mask <= saturation_mask;
  end

  // LANES, CYCLES 6 AND 7
  logic [40*LANES-1:0] lane_accumulator;
  logic                retire_reg;
  logic                retire_acc;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    vpu_lane u_lane (
      .clk                  (clk),
      .rst_n                (reset_n),
      .scan_en              (scan_en),
      .flush                (flush_q),
      .execute1_enable      (operand_valid),
      .multiply_enable      (operand_valid & operand_control.multiply),
      .operand_a            (operand_a[16*l +: 16]),
      .operand_b            (operand_b[16*l +: 16]),
      .forward_alu_a        (operand_forward_alu_a[l]),
      .forward_alu_b        (operand_forward_alu_b[l]),
      .forward_a            (operand_forward_a[l]),
      .forward_b            (operand_forward_b[l]),
      .alu_add              (operand_control.alu_add),
      .alu_add_saturate     (operand_control.alu_add_saturate),
      .alu_subtract         (operand_control.alu_subtract),
      .alu_and              (operand_control.alu_and),
      .alu_or               (operand_control.alu_or),
      .alu_xor              (operand_control.alu_xor),
      .alu_min              (operand_control.alu_min),
      .alu_max              (operand_control.alu_max),
      .alu_shift_left       (operand_control.alu_shift_left),
      .alu_shift_right      (operand_control.alu_shift_right),
      .alu_shift_arithmetic (operand_control.alu_shift_arithmetic),
      .alu_pass             (operand_control.alu_pass),
      .alu_load             (operand_control.alu_load),
      .shift_amount         (operand_control.shamt),
      .load_data            (load_data[16*l +: 16]),
      .constant_row         ({BOOTH_CONSTANT[40:32], operand_constant_row}),
      .execute2_enable      (execute1_valid),
      .accumulate           (execute1_valid & execute1_lane_accumulate[l]),
      .add_accumulator      (execute1_add_accumulator[l]),
      .rounding_bit         (execute1_rounding_bit),
      .round_shift          (execute1_shamt),
      .saturation_mask      (execute1_saturation_mask),
      .select_alu           (execute1_select_alu[l]),
      .select_rounded       (execute1_select_rounded[l]),
      .select_fold          (execute1_lane_accumulate[l]),
      .commit_accumulator   (commit_q & retire_acc),
      .committed_value      (retire_accumulators[40*l +: 40]),
      .result               (lane_result[16*l +: 16]),
      .accumulator          (lane_accumulator[40*l +: 40])
    );

    assign bank_write_data[16*l +: 16] = retire_accumulators[40*l +: 16];
  end

  // EXECUTE 2 REGISTER
  logic       execute2_clk;
  logic [2:0] execute2_flags;

  vpu_clock_gate u_execute2_gate (
    .clk         (clk),
    .enable      (execute1_valid),
    .test_enable (scan_en),
    .gated_clk   (execute2_clk)
  );

  always_ff @(posedge execute2_clk) begin
    execute2_reg <= execute1_reg;
    execute2_acc <= execute1_accumulate;
    execute2_store <= execute1_store;
    execute2_out <= execute1_out;
    execute2_address <= execute1_address;
    execute2_flags <= execute1_flags;
  end

  // STAGE VALIDS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_valid <= 1'b0;
      decode_valid <= 1'b0;
      read_valid <= 1'b0;
      operand_valid <= 1'b0;
      execute1_valid <= 1'b0;
      execute2_valid <= 1'b0;
    end else begin
      issue_valid <= iss_valid;
      decode_valid <= accept;
      read_valid <= decode_valid & ~flush_q;
      operand_valid <= read_valid & ~flush_q;
      execute1_valid <= operand_valid & ~flush_q;
      execute2_valid <= execute1_valid & ~flush_q;
    end
  end

  // WRITE STREAM, CYCLE 8
  // The record leaves the execute 2 registers in the cycle in which the commit buffer takes it,
  // with no register of its own, to keep the checked result within the latency bound.
  assign wr_valid = execute2_valid & ~flush_q;
  assign wr_kind = {execute2_out, execute2_acc | execute2_store, execute2_reg | execute2_store};
  assign wr_addr = execute2_address;
  assign wr_flags = execute2_flags;
  assign wr_epoch = epoch;
  assign wr_data = lane_result;

  // COMMIT BUFFER
  vpu_commit_buffer #(.LANES(LANES)) u_commit_buffer (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .flush               (flush_q),
    .write_valid         (execute2_valid),
    .write_reg           (execute2_reg),
    .write_acc           (execute2_acc),
    .write_store         (execute2_store),
    .write_address       (execute2_address[4:0]),
    .write_data          (lane_result),
    .write_accumulators  (lane_accumulator),
    .write_pointer       (write_pointer),
    .match_address_a     (decode_ra),
    .match_address_b     (decode_rb),
    .match_a             (match_a),
    .match_b             (match_b),
    .slot_data           (slot_data),
    .commit              (commit_q),
    .retire_reg          (retire_reg),
    .retire_acc          (retire_acc),
    .retire_address      (retire_address),
    .retire_accumulators (retire_accumulators)
  );

  assign bank_write_enable = commit_q & retire_reg;

  // BANK INJECTION
  logic        inject_armed;
  logic        inject_double;
  logic [5:0]  inject_bit;
  logic [38:0] inject_bits;

  always_ff @(posedge clk) begin
    if (!reset_n)
      inject_armed <= 1'b0;
    else
      inject_armed <= iss_inject_arm | (inject_armed & ~bank_write_enable);
  end

  always_ff @(posedge clk) begin
    if (iss_inject_arm) begin
      inject_double <= iss_inject_double;
      inject_bit <= iss_inject_bit;
    end
  end

  assign inject_bits = 39'({inject_double, 1'b1}) << inject_bit;
  assign inject_mask = {39{inject_armed}} & inject_bits;

endmodule
