// Checker partition with the lockstep compare, commit control, scratchpad and result stream.
module vpu_checker #(
  parameter  int LANES = 8,
  localparam int W     = 16 * LANES,
  localparam int C     = 7 * W / 32
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]     scan_in,           // chains are stitched in the netlist
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]     scan_out,

  input  logic           m0_wr_valid,
  input  logic [2:0]     m0_wr_kind,
  input  logic [7:0]     m0_wr_addr,
  input  logic [W-1:0]   m0_wr_data,
  input  logic [2:0]     m0_wr_flags,
  input  logic           m0_wr_epoch,
  input  logic           m1_wr_valid,
  input  logic [2:0]     m1_wr_kind,
  input  logic [7:0]     m1_wr_addr,
  input  logic [W-1:0]   m1_wr_data,
  input  logic [2:0]     m1_wr_flags,
  input  logic           m1_wr_epoch,
  input  logic           s0_wr_valid,
  input  logic [2:0]     s0_wr_kind,
  input  logic [7:0]     s0_wr_addr,
  input  logic [W-1:0]   s0_wr_data,
  input  logic [2:0]     s0_wr_flags,
  input  logic           s0_wr_epoch,
  input  logic           s1_wr_valid,
  input  logic [2:0]     s1_wr_kind,
  input  logic [7:0]     s1_wr_addr,
  input  logic [W-1:0]   s1_wr_data,
  input  logic [2:0]     s1_wr_flags,
  input  logic           s1_wr_epoch,

  output logic           cm_commit,
  output logic           cm_flush,
  output logic           sq_commit,
  output logic           sq_flush,
  output logic           sq_fatal,
  output logic           sq_mismatch,
  output logic           sq_corrected,
  input  logic           sq_ld_valid,
  input  logic [7:0]     sq_ld_line,
  input  logic [2:0]     sq_retry_limit,
  input  logic           sq_fault_clear,
  input  logic [1:0]     sq_inject_arm,
  input  logic           sq_inject_double,
  input  logic [2:0]     sq_inject_count,
  input  logic [6:0]     sq_inject_bit,

  output logic [2*W-1:0] ld_data,
  output logic [2*C-1:0] ld_check,
  output logic           res_valid,
  output logic [2*W-1:0] res_data,
  output logic           fault_mismatch,
  output logic           fault_fatal
);

  // RESET REGISTER
  // The reset comes from a register in the top, a partition away, so it is
  // registered again at the port and reaches the rest of the partition in a whole cycle.
  logic reset_n;

  always_ff @(posedge clk)
    reset_n <= rst_n;

  localparam logic [2:0] KIND_NONE  = 3'd0;
  localparam logic [2:0] KIND_STORE = 3'd3;
  localparam logic [2:0] KIND_OUT   = 3'd4;

  typedef struct packed {
    logic [2:0]   kind;
    logic [7:0]   addr;
    logic [W-1:0] data;
    logic [2:0]   flags;
  } record_t;

  assign scan_out = '0;

  // INPUT REGISTERS
  // Only the main records are registered at the port. The shadow records arrive in the cycle of
  // their compare, from the shadow slices across one channel, so that the checked result
  // meets the latency bound.
  logic             epoch;
  record_t [1:0]    main_port;
  record_t [1:0]    shadow_port;
  logic [1:0]       main_port_valid;
  logic [1:0]       shadow_port_valid;
  record_t [1:0]    main_in;
  logic [1:0]       main_in_valid;

  assign main_port[0] = {m0_wr_kind, m0_wr_addr, m0_wr_data, m0_wr_flags};
  assign main_port[1] = {m1_wr_kind, m1_wr_addr, m1_wr_data, m1_wr_flags};
  assign shadow_port[0] = {s0_wr_kind, s0_wr_addr, s0_wr_data, s0_wr_flags};
  assign shadow_port[1] = {s1_wr_kind, s1_wr_addr, s1_wr_data, s1_wr_flags};

  assign main_port_valid[0] = m0_wr_valid & (m0_wr_epoch == epoch);
  assign main_port_valid[1] = m1_wr_valid & (m1_wr_epoch == epoch);
  assign shadow_port_valid[0] = s0_wr_valid & (s0_wr_epoch == epoch);
  assign shadow_port_valid[1] = s1_wr_valid & (s1_wr_epoch == epoch);

  // MAIN DELAY STAGE
  logic             rec_inject;
  logic [W-1:0]     rec_flip;
  record_t [1:0]    main_delay;
  logic [1:0]       main_delay_valid;
  logic             main_delay_injected;

  always_ff @(posedge clk) begin
    main_in <= main_port;
    main_delay[1] <= main_in[1];
    main_delay[0].kind <= main_in[0].kind;
    main_delay[0].addr <= main_in[0].addr;
    main_delay[0].data <= main_in[0].data ^ rec_flip;
    main_delay[0].flags <= main_in[0].flags;
  end

  // The flush clears both stages a cycle after the mismatch and holds off the compare in that
  // cycle. Older records that arrive later fail the epoch check.
  always_ff @(posedge clk) begin
    if (!reset_n || cm_flush) begin
      main_in_valid <= '0;
      main_delay_valid <= '0;
      main_delay_injected <= 1'b0;
    end else begin
      main_in_valid <= main_port_valid;
      main_delay_valid <= main_in_valid;
      main_delay_injected <= rec_inject;
    end
  end

  // COMPARE
  logic [1:0]       slice_equal;
  logic             records_match;
  logic             records_present;
  logic             compare_enable;
  logic             commit_now;
  logic             mismatch_now;
  logic             fatal_now;
  logic             corrected_any;
  logic             commit_out;
  logic             commit_store;

  for (genvar s = 0; s < 2; s++) begin : g_compare
    vpu_compare #(.W(W)) u_compare (
      .main_valid    (main_delay_valid[s]),
      .main_kind     (main_delay[s].kind),
      .main_addr     (main_delay[s].addr),
      .main_data     (main_delay[s].data),
      .main_errors   (main_delay[s].flags[2:1]),
      .shadow_valid  (shadow_port_valid[s]),
      .shadow_kind   (shadow_port[s].kind),
      .shadow_addr   (shadow_port[s].addr),
      .shadow_data   (shadow_port[s].data),
      .shadow_errors (shadow_port[s].flags[2:1]),
      .equal         (slice_equal[s])
    );
  end

  // The reset holds off every compare, so that no register that it leaves alone, the result
  // register and the scratchpad among them, is loaded while it is asserted.
  assign records_present = |{main_delay_valid, shadow_port_valid};
  assign compare_enable = records_present & ~cm_flush & ~fault_fatal & reset_n;
  assign records_match = &slice_equal;
  assign commit_now = compare_enable & records_match;
  assign mismatch_now = compare_enable & ~records_match;
  assign corrected_any = main_delay[0].flags[0] | main_delay[1].flags[0] | shadow_port[0].flags[0] | shadow_port[1].flags[0];
  assign commit_out = commit_now & (main_delay[0].kind == KIND_OUT);
  assign commit_store = commit_now & (main_delay[0].kind == KIND_STORE);

  // COMMIT AND FLUSH
  // Separate registers for the slice and sequencer copies, so that each output port has a
  // register near its pin.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cm_commit <= 1'b0;
      sq_commit <= 1'b0;
      cm_flush <= 1'b0;
      sq_flush <= 1'b0;
      sq_mismatch <= 1'b0;
      sq_corrected <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      cm_commit <= commit_now;
      sq_commit <= commit_now;
      cm_flush <= mismatch_now;
      sq_flush <= mismatch_now;
      sq_mismatch <= mismatch_now;
      sq_corrected <= commit_now & corrected_any;
      res_valid <= commit_out;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      epoch <= 1'b0;
    else
      epoch <= epoch ^ cm_flush;
  end

  // RETRY LIMIT AND FAULTS
  logic [2:0]       retry_limit;
  logic [2:0]       mismatch_count;
  logic             last_try;

  always_ff @(posedge clk) begin
    retry_limit <= sq_retry_limit;
  end

  // A limit of 0 needs no decode to act as 1, because the count plus one is never below 1
  assign last_try = ({1'b0, mismatch_count} + 4'd1) >= {1'b0, retry_limit};
  assign fatal_now = mismatch_now & last_try;

  // The count cannot wrap, since the mismatch that takes it to the limit stops every compare
  always_ff @(posedge clk) begin
    if (!reset_n)
      mismatch_count <= 3'd0;
    else if (commit_now)
      mismatch_count <= 3'd0;
    else if (mismatch_now)
      mismatch_count <= mismatch_count + 3'd1;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fault_mismatch <= 1'b0;
      fault_fatal <= 1'b0;
      sq_fatal <= 1'b0;
    end else begin
      fault_mismatch <= mismatch_now | (fault_mismatch & ~sq_fault_clear);
      fault_fatal <= fatal_now | fault_fatal;
      sq_fatal <= fatal_now | sq_fatal;
    end
  end

  // RECORD INJECTION
  // The bit is inverted on the way into the delay stage to keep it off the compare path, and
  // the count drops only when an inverted record is compared. The record behind an inverted
  // one may be inverted as well, but the flush that follows always drops it.
  logic [2:0]       rec_count;
  logic [6:0]       rec_bit;
  logic             rec_spent;

  assign rec_spent = main_delay_injected & compare_enable;
  assign rec_inject = main_in_valid[0] & (main_in[0].kind != KIND_NONE) & (rec_count != 3'd0);
  assign rec_flip = rec_inject ? (W'(1) << rec_bit) : '0;

  always_ff @(posedge clk) begin
    if (!reset_n)
      rec_count <= 3'd0;
    else if (sq_inject_arm[0])
      rec_count <= (sq_inject_count == 3'd0) ? 3'd1 : sq_inject_count;
    else if (rec_spent)
      rec_count <= rec_count - 3'd1;
  end

  always_ff @(posedge clk) begin
    if (sq_inject_arm[0])
      rec_bit <= sq_inject_bit;
  end

  // SCRATCHPAD INJECTION
  logic             spad_armed;
  logic             spad_double;
  logic [6:0]       spad_bit;
  logic [38:0]      spad_flip;

  always_ff @(posedge clk) begin
    if (!reset_n)
      spad_armed <= 1'b0;
    else if (sq_inject_arm[1])
      spad_armed <= 1'b1;
    else if (commit_store)
      spad_armed <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (sq_inject_arm[1]) begin
      spad_bit <= sq_inject_bit;
      spad_double <= sq_inject_double;
    end
  end

  assign spad_flip = spad_armed ? ((39'd1 << spad_bit) | ((spad_double ? 39'd2 : 39'd0) << spad_bit)) : '0;

  // SCRATCHPAD
  vpu_scratchpad #(.W(W)) u_scratchpad (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .load_valid  (sq_ld_valid),
    .load_line   (sq_ld_line),
    .load_data   (ld_data),
    .load_check  (ld_check),
    .store_valid (commit_store),
    .store_line  (main_delay[0].addr),
    .store_data  ({main_delay[1].data, main_delay[0].data}),
    .store_flip  (spad_flip)
  );

  // RESULT REGISTER
  logic             result_clk;

  vpu_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (commit_out),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    res_data <= {main_delay[1].data, main_delay[0].data};
  end

endmodule
