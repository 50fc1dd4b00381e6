// Issue hazards of the sequencer and its model of the store buffer.
module vpu_scoreboard (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       flush,
  input  logic       commit,
  input  logic [3:0] commit_slot,

  input  logic       issue,
  input  logic [3:0] issue_slot,
  input  logic       issue_load,
  input  logic       issue_store,
  input  logic [3:0] line_slot,
  input  logic       line_slot_free,   // the slot holds no older operation
  input  logic       line_store,
  input  logic [7:0] line,

  input  logic       ring_load,
  input  logic       ring_src_a,
  input  logic       ring_src_b,
  input  logic [4:0] ring_ra,
  input  logic [4:0] ring_rb,
  input  logic [7:0] ring_line,
  input  logic       head_load,
  input  logic       head_src_a,
  input  logic       head_src_b,
  input  logic [4:0] head_ra,
  input  logic [4:0] head_rb,
  input  logic [7:0] head_line,

  input  logic       last_valid,
  input  logic       last_writes_reg,
  input  logic [4:0] last_rd,
  output logic       ring_hold,
  output logic       head_hold,
  output logic       buffer_full       // a load issued now would meet a full store buffer
);

  // UNCOMMITTED STORES
  // A store is pending from its issue in the current epoch to its commit. A flush clears
  // every pending store, so a replayed load waits only for the older stores replayed before it.
  // The line of a store candidate is written into its own slot before it issues, which keeps
  // the issue decision off these registers. A store replayed on a flush finds its line in place.
  logic [15:0] store_pending;
  logic [7:0]  store_line [16];

  for (genvar i = 0; i < 16; i++) begin : g_store
    logic [7:0] stored_line;

    always_ff @(posedge clk) begin
      if (line_store && line_slot_free && line_slot == 4'(i))
        stored_line <= line;
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        store_pending[i] <= 1'b0;
      else if (issue && issue_store && issue_slot == 4'(i))
        store_pending[i] <= 1'b1;
      else if (flush || (commit && commit_slot == 4'(i)))
        store_pending[i] <= 1'b0;
    end

    assign store_line[i] = stored_line;
  end

  // STORE-BUFFER MODEL
  // A store commits 11 cycles after its issue and a load reads the scratchpad 2 cycles after
  // its issue. The buffer drains one entry in each cycle without a load read. Flushed stores
  // stay in the count, so the model is never below the checker's real occupancy.
  logic [10:0] store_history;   // bit k: a store issued k+1 cycles ago
  logic [1:0]  load_history;    // bit k: a load issued k+1 cycles ago
  logic [1:0]  occupancy;
  logic [1:0]  occupancy_next;
  logic [1:0]  occupancy_at_read;

  assign occupancy_next = occupancy - {1'b0, occupancy != 2'd0 && !load_history[1]} + {1'b0, store_history[10]};
  assign occupancy_at_read = occupancy_next - {1'b0, occupancy_next != 2'd0 && !load_history[0]} + {1'b0, store_history[9]};
  assign buffer_full = occupancy_at_read == 2'd2 && store_history[8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_history <= 11'd0;
      load_history <= 2'd0;
      occupancy <= 2'd0;
    end else begin
      store_history <= {store_history[9:0], issue && issue_store};
      load_history <= {load_history[0], issue && issue_load};
      occupancy <= occupancy_next;
    end
  end

  // HAZARDS
  // Both possible candidates are checked at once and the sequencer picks one result.
  function automatic logic hazard(input logic load, input logic src_a, input logic src_b,
                                  input logic [4:0] ra, input logic [4:0] rb, input logic [7:0] load_line);
    logic register_hazard;
    logic store_hazard;
    register_hazard = last_valid && last_writes_reg
                   && ((src_a && ra == last_rd) || (src_b && rb == last_rd));
    store_hazard = 1'b0;
    for (int i = 0; i < 16; i++)
      store_hazard = store_hazard || (store_pending[i] && store_line[i] == load_line);
    return register_hazard || (load && (store_hazard || buffer_full));
  endfunction

  always_comb
    ring_hold = hazard(ring_load, ring_src_a, ring_src_b, ring_ra, ring_rb, ring_line);

  always_comb
    head_hold = hazard(head_load, head_src_a, head_src_b, head_ra, head_rb, head_line);

endmodule
