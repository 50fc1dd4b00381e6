// Two-entry buffer of encoded scratchpad stores waiting for a free port cycle.
module vpu_store_buffer #(
  parameter  int W          = 128,
  localparam int LINE_BITS  = 2 * W,
  localparam int WORDS      = LINE_BITS / 32,
  localparam int CHECK_BITS = 7 * WORDS
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  push,
  input  logic [7:0]            push_line,
  input  logic [LINE_BITS-1:0]  push_data,
  input  logic [38:0]           push_flip,      // inverted bits of stored word 0

  input  logic                  pop,
  output logic                  head_valid,
  output logic [7:0]            head_line,
  output logic [LINE_BITS-1:0]  head_data,
  output logic [CHECK_BITS-1:0] head_check,

  input  logic                  lookup_valid,
  input  logic [7:0]            lookup_line,
  output logic                  forward_valid,  // one cycle after the lookup
  output logic [LINE_BITS-1:0]  forward_data,
  output logic [CHECK_BITS-1:0] forward_check
);

  // ENCODE
  logic [CHECK_BITS-1:0] push_check;
  logic [LINE_BITS-1:0]  stored_data;
  logic [CHECK_BITS-1:0] stored_check;

  for (genvar k = 0; k < WORDS; k++) begin : g_encode
    vpu_secded_encode #(.ADDR_BITS(8)) u_encode (
      .data  (push_data[32*k +: 32]),
      .addr  (push_line),
      .check (push_check[7*k +: 7])
    );
  end

  assign stored_data = push_data ^ LINE_BITS'(push_flip[31:0]);
  assign stored_check = push_check ^ CHECK_BITS'(push_flip[38:32]);

  // ENTRIES
  // Entry 0 is always the head and entry 1 the newer store, so the macro write port is driven
  // straight from entry 0 and the wide select sits on the input side of that entry.
  logic                  push_head;
  logic                  push_tail;
  logic                  shift;
  logic [1:0]            entry_valid;
  logic [1:0]            entry_load;
  logic                  head_clk;
  logic                  tail_clk;
  logic [7:0]            tail_line;
  logic [LINE_BITS-1:0]  tail_data;
  logic [CHECK_BITS-1:0] tail_check;

  assign shift = pop & entry_valid[1];
  assign push_head = push & (~entry_valid[0] | (pop & ~entry_valid[1]));
  assign push_tail = push & ~push_head;
  assign entry_load[0] = push_head | shift;
  assign entry_load[1] = push_tail;

  vpu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (entry_load[0]),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  vpu_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (entry_load[1]),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  // Entry 0 loads from entry 1 exactly when entry 1 is occupied, so the select of the wide
  // multiplexer comes straight from a register rather than from the port arbitration.
  always_ff @(posedge head_clk) begin
    if (entry_valid[1]) begin
      head_line <= tail_line;
      head_data <= tail_data;
      head_check <= tail_check;
    end else begin
      head_line <= push_line;
      head_data <= stored_data;
      head_check <= stored_check;
    end
  end

  always_ff @(posedge tail_clk) begin
    tail_line <= push_line;
    tail_data <= stored_data;
    tail_check <= stored_check;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid[0] <= push_head | shift | (entry_valid[0] & ~pop);
      entry_valid[1] <= push_tail | (entry_valid[1] & ~shift);
    end
  end

  assign head_valid = entry_valid[0];

  // The sequencer holds back a load whose read would meet a full buffer and a committing store
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(push && (&entry_valid) && !pop));

  // LOAD FORWARDING
  // The matched entry cannot drain or be refilled before the next edge because the load holds
  // the port, so the select is registered here and the data is read from the entry a cycle later.
  logic [1:0] hit;
  logic       forward_select;

  assign hit[0] = entry_valid[0] & (head_line == lookup_line);
  assign hit[1] = entry_valid[1] & (tail_line == lookup_line);

  always_ff @(posedge clk) begin
    if (!rst_n)
      forward_valid <= 1'b0;
    else
      forward_valid <= lookup_valid & (|hit);
  end

  always_ff @(posedge clk) begin
    forward_select <= hit[1];
  end

  assign forward_data = forward_select ? tail_data : head_data;
  assign forward_check = forward_select ? tail_check : head_check;

endmodule
