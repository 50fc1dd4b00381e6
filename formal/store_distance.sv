// Store distance on the sequencer's issue ports: a non-zero distance goes with a VLD only.
module store_distance_check #(
  parameter logic [5:0] OPCODE = 6'h19     // VLD
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         op_valid,
  input  logic [63:0]  op_data,
  input  logic         din_valid,
  input  logic [255:0] din_data,
  input  logic         sq_commit,
  input  logic         sq_flush,
  input  logic         sq_fatal
);

  logic         iss_valid;
  logic [63:0]  iss_op;
  logic [2:0]   iss_store_distance;
  logic         shadow_valid;
  logic [63:0]  shadow_op;
  logic [2:0]   shadow_store_distance;

  vpu_sequencer #(
    .LANES (8)
  ) u_sequencer (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .op_valid              (op_valid),
    .op_data               (op_data),
    .op_credit             (),
    .din_valid             (din_valid),
    .din_data              (din_data),
    .din_credit            (),
    .iss_valid             (iss_valid),
    .iss_op                (iss_op),
    .iss_op_par            (),
    .iss_din               (),
    .iss_din_par           (),
    .iss_epoch             (),
    .iss_store_distance    (iss_store_distance),
    .shadow_valid          (shadow_valid),
    .shadow_op             (shadow_op),
    .shadow_op_par         (),
    .shadow_din            (),
    .shadow_din_par        (),
    .shadow_epoch          (),
    .shadow_store_distance (shadow_store_distance),
    .shadow_load           (),
    .sq_ld_valid           (),
    .sq_ld_line            (),
    .sq_commit             (sq_commit),
    .sq_flush              (sq_flush),
    .sq_fatal              (sq_fatal),
    .commit_counted        ()
  );

  // RESET
  // The first clock edge comes with rst_n low, so every reset register starts from reset.
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always @* begin
    if (!started)
      assume (!rst_n);
  end

  // STORED OPERATIONS
  // Every copy of an operation keeps its class with it, and class bit 1 (load) must match the
  // opcode in each of them. These invariants make the property inductive.
  function automatic logic consistent(input logic [5:0] class_bits, input logic [5:0] opcode);
    return class_bits[1] == (opcode == OPCODE);
  endfunction

  logic [71:0] fifo_entry [4];
  logic [71:0] ring_entry [16];

  assign fifo_entry[0] = u_sequencer.u_op_fifo.g_entry[0].stored;
  assign fifo_entry[1] = u_sequencer.u_op_fifo.g_entry[1].stored;
  assign fifo_entry[2] = u_sequencer.u_op_fifo.g_entry[2].stored;
  assign fifo_entry[3] = u_sequencer.u_op_fifo.g_entry[3].stored;

  for (genvar i = 0; i < 16; i++) begin : g_ring
    assign ring_entry[i] = u_sequencer.u_ring.g_entry[i].op_stored;
  end

  // PROPERTIES
  always @* begin
    if (started) begin
      for (int i = 0; i < 4; i++)
        assert (consistent(fifo_entry[i][71:66], fifo_entry[i][5:0]));
      for (int i = 0; i < 16; i++)
        assert (consistent(ring_entry[i][71:66], ring_entry[i][5:0]));
      assert (consistent(u_sequencer.u_op_fifo.out_data[71:66], u_sequencer.u_op_fifo.out_data[5:0]));
      assert (consistent(u_sequencer.clear_entry[71:66], u_sequencer.clear_entry[5:0]));
      assert (consistent(u_sequencer.iss_class, iss_op[5:0]));
      assert (iss_store_distance == 3'd0 || u_sequencer.iss_class[1]);
      assert (u_sequencer.delay_store_distance == 3'd0 || u_sequencer.delay_op[5:0] == OPCODE);
    end
    if (started && iss_valid)
      assert (iss_store_distance == 3'd0 || iss_op[5:0] == OPCODE);
    if (started && shadow_valid)
      assert (shadow_store_distance == 3'd0 || shadow_op[5:0] == OPCODE);
  end

endmodule
