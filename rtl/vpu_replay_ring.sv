// Replay ring of issued operations, with the data-in word of each issued VIN.
module vpu_replay_ring #(
  parameter int OP_BITS = 72,
  parameter int DIN_BITS = 264
) (
  input  logic                clk,
  input  logic                scan_en,
  input  logic                write_op_valid,
  input  logic                write_din_valid,
  input  logic [3:0]          write_slot,
  input  logic [OP_BITS-1:0]  write_op,
  input  logic [DIN_BITS-1:0] write_din,
  input  logic [3:0]          read_slot,
  output logic [OP_BITS-1:0]  read_op,
  output logic [DIN_BITS-1:0] read_din
);

  logic [OP_BITS-1:0]  op_entry [16];
  logic [DIN_BITS-1:0] din_entry [16];

  // STORAGE
  for (genvar i = 0; i < 16; i++) begin : g_entry
    logic                op_clk;
    logic                din_clk;
    logic [OP_BITS-1:0]  op_stored;
    logic [DIN_BITS-1:0] din_stored;

    vpu_clock_gate u_op_gate (
      .clk         (clk),
      .enable      (write_op_valid && write_slot == 4'(i)),
      .test_enable (scan_en),
      .gated_clk   (op_clk)
    );

    vpu_clock_gate u_din_gate (
      .clk         (clk),
      .enable      (write_din_valid && write_slot == 4'(i)),
      .test_enable (scan_en),
      .gated_clk   (din_clk)
    );

    always_ff @(posedge op_clk)
      op_stored <= write_op;

    always_ff @(posedge din_clk)
      din_stored <= write_din;

    assign op_entry[i] = op_stored;
    assign din_entry[i] = din_stored;
  end

  // READ
  assign read_op = op_entry[read_slot];
  assign read_din = din_entry[read_slot];

endmodule
