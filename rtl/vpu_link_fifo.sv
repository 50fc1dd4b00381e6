// Input FIFO of a west link, holding its oldest entry in an output register.
module vpu_link_fifo #(
  parameter int WIDTH = 72,
  parameter int DEPTH = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic             queued,          // another entry stands behind the head
  output logic [WIDTH-1:0] head_data
);

  localparam int STORED = DEPTH - 1;

  // The output register holds the oldest entry, so the hazard check reads a register and not
  // a read multiplexer. The storage behind it holds an entry only while the output register
  // is full.
  logic [WIDTH-1:0] entry [STORED];
  logic [WIDTH-1:0] stored_head;
  logic [2:0]       write_slot;
  logic [2:0]       read_slot;
  logic [2:0]       count;          // entries in storage
  logic             out_valid;
  logic [WIDTH-1:0] out_data;
  logic             store;
  logic             unload;
  logic             out_load;
  logic             out_clk;

  function automatic logic [2:0] next_slot(input logic [2:0] slot);
    return (slot == 3'(STORED - 1)) ? 3'd0 : slot + 3'd1;
  endfunction

  assign head_valid = out_valid || push;
  assign queued = out_valid && (count != 3'd0 || push);
  assign head_data = out_valid ? out_data : push_data;

  // STORAGE
  // A transfer is written at write_slot in every cycle that has one, and kept only when
  // write_slot advances, which keeps the late pop off the clock gates.
  for (genvar i = 0; i < STORED; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    vpu_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_slot == 3'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      stored <= push_data;

    assign entry[i] = stored;
  end

  always_comb begin
    stored_head = entry[0];
    for (int i = 1; i < STORED; i++)
      if (read_slot == 3'(i))
        stored_head = entry[i];
  end

  // CONTROL
  assign store = push && out_valid && !(pop && count == 3'd0);
  assign unload = out_valid && pop && count != 3'd0;
  assign out_load = out_valid ? pop && (count != 3'd0 || push) : push && !pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 3'd0;
      read_slot <= 3'd0;
      count <= 3'd0;
      out_valid <= 1'b0;
    end else begin
      if (store)
        write_slot <= next_slot(write_slot);
      if (unload)
        read_slot <= next_slot(read_slot);
      if (store && !unload)
        count <= count + 3'd1;
      else if (unload && !store)
        count <= count - 3'd1;
      out_valid <= out_valid ? !(pop && count == 3'd0 && !push) : push && !pop;
    end
  end

  // OUTPUT REGISTER
  vpu_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (push || count != 3'd0),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (out_load)
      out_data <= (count != 3'd0) ? stored_head : push_data;
  end

endmodule
