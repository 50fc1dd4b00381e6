// Eight-entry commit buffer: results wait for commit and forward to younger operand reads and loads.
module vpu_commit_buffer #(
  parameter int LANES = 8,
  localparam int W = 16 * LANES
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                flush,

  // WRITE STAGE
  input  logic                write_valid,
  input  logic                write_reg,
  input  logic                write_acc,
  input  logic                write_store,        // kept for a forwarded VLD, never retired to the bank
  input  logic [4:0]          write_address,
  input  logic [W-1:0]        write_data,
  input  logic [40*LANES-1:0] write_accumulators,
  output logic [2:0]          write_pointer,

  // FORWARDING, ONE CYCLE BEFORE THE OPERAND STAGE
  input  logic [4:0]          match_address_a,
  input  logic [4:0]          match_address_b,
  output logic [7:0]          match_a,
  output logic [7:0]          match_b,
  output logic [7:0][W-1:0]   slot_data,

  // COMMIT
  input  logic                commit,
  output logic                retire_reg,
  output logic                retire_acc,
  output logic [4:0]          retire_address,
  output logic [40*LANES-1:0] retire_accumulators
);

  logic [2:0]               retire_pointer;
  logic [7:0]               forwardable;     // newest value of its register, maybe not yet in the bank
  logic [7:0]               slot_reg;
  logic [7:0]               slot_acc;
  logic [7:0][4:0]          slot_address;
  logic [7:0][24*LANES-1:0] slot_high;       // accumulator bits 39:16 of each lane
  logic                     retire1_valid;
  logic [2:0]               retire1_pointer;
  logic                     retire2_valid;
  logic [2:0]               retire2_pointer;
  logic [7:0]               release_mask;
  logic [7:0]               supersede_mask;
  logic [7:0]               write_reg_mask;
  logic [W-1:0]             write_low;
  logic [24*LANES-1:0]      write_high;

  // POINTERS AND FORWARDING STATE
  // An entry keeps forwarding for two cycles after the cycle of its bank write, because a read
  // sampled at the write edge still returns the old word and reaches the operand stage two
  // cycles later.
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_pointer <= 3'd0;
      retire_pointer <= 3'd0;
      forwardable <= 8'd0;
      retire1_valid <= 1'b0;
      retire2_valid <= 1'b0;
    end else begin
      if (write_valid)
        write_pointer <= write_pointer + 3'd1;
      if (commit)
        retire_pointer <= retire_pointer + 3'd1;
      forwardable <= (forwardable & ~release_mask & ~supersede_mask) | write_reg_mask;
      retire1_valid <= commit;
      retire2_valid <= retire1_valid;
    end
  end

  always_ff @(posedge clk) begin
    retire1_pointer <= retire_pointer;
    retire2_pointer <= retire1_pointer;
  end

  assign release_mask = retire2_valid ? 8'(1) << retire2_pointer : 8'd0;
  assign write_reg_mask = (write_valid && write_reg) ? 8'(1) << write_pointer : 8'd0;

  // ENTRY DATA
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign write_low[16*l +: 16] = write_acc ? write_accumulators[40*l +: 16] : write_data[16*l +: 16];
    assign write_high[24*l +: 24] = write_accumulators[40*l + 16 +: 24];
    assign retire_accumulators[40*l +: 40] = {slot_high[retire_pointer][24*l +: 24], slot_data[retire_pointer][16*l +: 16]};
  end

  for (genvar s = 0; s < 8; s++) begin : g_slot
    logic                write_here;
    logic                low_clk;
    logic                high_clk;
    logic [W-1:0]        data_q;
    logic [4:0]          address_q;
    logic [24*LANES-1:0] high_q;
    logic                reg_q;
    logic                acc_q;

    assign write_here = write_valid && (write_pointer == 3'(s));

    vpu_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (write_here & (write_reg | write_acc | write_store)),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    vpu_clock_gate u_high_gate (
      .clk         (clk),
      .enable      (write_here & write_acc),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge low_clk) begin
      data_q <= write_low;
      address_q <= write_address;
    end

    always_ff @(posedge high_clk) begin
      high_q <= write_high;
    end

    always_ff @(posedge clk) begin
      if (write_here) begin
        reg_q <= write_reg;
        acc_q <= write_acc;
      end
    end

    assign slot_data[s] = data_q;
    assign slot_address[s] = address_q;
    assign slot_high[s] = high_q;
    assign slot_reg[s] = reg_q;
    assign slot_acc[s] = acc_q;

    // MATCHES
    assign supersede_mask[s] = write_valid & write_reg & (slot_address[s] == write_address);
    assign match_a[s] = forwardable[s] & ~release_mask[s] & (slot_address[s] == match_address_a);
    assign match_b[s] = forwardable[s] & ~release_mask[s] & (slot_address[s] == match_address_b);
  end

  // OLDEST ENTRY
  assign retire_reg = slot_reg[retire_pointer];
  assign retire_acc = slot_acc[retire_pointer];
  assign retire_address = slot_address[retire_pointer];

endmodule
