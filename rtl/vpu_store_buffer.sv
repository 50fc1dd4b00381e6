// Eight-entry buffer of encoded scratchpad stores waiting for a free port cycle.
module vpu_store_buffer #(
  parameter  int W          = 128,
  localparam int LINE_BITS  = 2 * W,
  localparam int WORDS      = LINE_BITS / 32,
  localparam int CHECK_BITS = 7 * WORDS,
  localparam int ENTRIES    = 8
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

  // POINTERS
  // Eight entries are the most that any sequence of stores and loads at one operation a cycle
  // can fill, so a push never meets a full buffer.
  logic [2:0]                           head_pointer;
  logic [2:0]                           tail_pointer;
  logic [ENTRIES-1:0]                   entry_valid;
  logic [ENTRIES-1:0]                   entry_newest;   // newest buffered store of its line
  logic [ENTRIES-1:0][7:0]              entry_line;
  logic [ENTRIES-1:0][LINE_BITS-1:0]    entry_data;
  logic [ENTRIES-1:0][CHECK_BITS-1:0]   entry_check;
  logic [ENTRIES-1:0]                   push_here;
  logic [ENTRIES-1:0]                   pop_here;
  logic [ENTRIES-1:0]                   same_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_pointer <= 3'd0;
      tail_pointer <= 3'd0;
    end else begin
      if (push)
        tail_pointer <= tail_pointer + 3'd1;
      if (pop)
        head_pointer <= head_pointer + 3'd1;
    end
  end

  // ENTRIES
  // A push clears the newest mark of every older store to the same line, so a lookup matches
  // at most one entry. The older stores still drain in order, each a whole line.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic                  entry_clk;
    logic [7:0]            line_q;
    logic [LINE_BITS-1:0]  data_q;
    logic [CHECK_BITS-1:0] check_q;

    assign push_here[e] = push && tail_pointer == 3'(e);
    assign pop_here[e] = pop && head_pointer == 3'(e);
    assign same_line[e] = entry_line[e] == push_line;

    vpu_clock_gate u_gate (
      .clk         (clk),
      .enable      (push_here[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      line_q <= push_line;
      data_q <= stored_data;
      check_q <= stored_check;
    end

    assign entry_line[e] = line_q;
    assign entry_data[e] = data_q;
    assign entry_check[e] = check_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[e] <= 1'b0;
        entry_newest[e] <= 1'b0;
      end else begin
        entry_valid[e] <= push_here[e] | (entry_valid[e] & ~pop_here[e]);
        entry_newest[e] <= push_here[e] | (entry_newest[e] & ~pop_here[e] & ~(push & same_line[e]));
      end
    end
  end

  assign head_valid = entry_valid[head_pointer];
  assign head_line = entry_line[head_pointer];
  assign head_data = entry_data[head_pointer];
  assign head_check = entry_check[head_pointer];

  // No sequence of operations fills all eight entries and pushes again
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(push && (&entry_valid) && !pop));

  // LOAD FORWARDING
  // The matched entry cannot drain or be refilled before the next edge because the load holds
  // the port and the buffer is never full, so the select is registered here and the data is
  // read from the entry a cycle later.
  logic [ENTRIES-1:0] hit;
  logic [ENTRIES-1:0] forward_select;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_hit
    assign hit[e] = entry_newest[e] & (entry_line[e] == lookup_line);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      forward_valid <= 1'b0;
    else
      forward_valid <= lookup_valid & (|hit);
  end

  always_ff @(posedge clk) begin
    forward_select <= hit;
  end

  always_comb begin
    forward_data = '0;
    forward_check = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      forward_data = forward_data | ({LINE_BITS{forward_select[e]}} & entry_data[e]);
      forward_check = forward_check | ({CHECK_BITS{forward_select[e]}} & entry_check[e]);
    end
  end

endmodule
