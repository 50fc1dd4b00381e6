// West link sequencer: input FIFOs, hazard check, issue, replay and the shadow delay line.
module vpu_sequencer #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  op_valid,
  input  logic [63:0]           op_data,
  output logic                  op_credit,
  input  logic                  din_valid,
  input  logic [32*LANES-1:0]   din_data,
  output logic                  din_credit,

  output logic                  iss_valid,
  output logic [63:0]           iss_op,
  output logic [1:0]            iss_op_par,
  output logic [32*LANES-1:0]   iss_din,
  output logic [LANES-1:0]      iss_din_par,
  output logic                  iss_epoch,
  output logic [2:0]            iss_store_distance,

  output logic                  shadow_valid,
  output logic [63:0]           shadow_op,
  output logic [1:0]            shadow_op_par,
  output logic [32*LANES-1:0]   shadow_din,
  output logic [LANES-1:0]      shadow_din_par,
  output logic                  shadow_epoch,
  output logic [2:0]            shadow_store_distance,
  output logic                  shadow_load,     // a VLD on the shadow issue ports

  output logic                  sq_ld_valid,
  output logic [7:0]            sq_ld_line,
  input  logic                  sq_commit,
  input  logic                  sq_flush,
  input  logic                  sq_fatal,
  output logic                  commit_counted   // a commit of an operation from the west link
);

  localparam int DIN_BITS = 32 * LANES;
  localparam int DIN_WORDS = DIN_BITS / 32;
  localparam int OP_ENTRY = 72;     // {class, parity, operation}
  localparam int DIN_ENTRY = DIN_BITS + DIN_WORDS;
  localparam int FIFO_ENTRIES = 5;
  localparam int CLEAR_OPS = 32 + 256;

  localparam logic [5:0] VMUL = 6'h10;
  localparam logic [5:0] VACCR = 6'h13;
  localparam logic [5:0] VIN = 6'h18;
  localparam logic [5:0] VLD = 6'h19;
  localparam logic [5:0] VST = 6'h1A;
  localparam logic [5:0] VOUT = 6'h1B;

  // OPERATION CLASS
  // {writes_reg, src_a, src_b, vin, load, store}
  function automatic logic [5:0] decode(input logic [5:0] opcode);
    logic two_operand;
    logic one_operand;
    logic writes_reg;
    two_operand = (opcode >= 6'h01 && opcode <= 6'h09) || (opcode >= 6'h10 && opcode <= 6'h12);
    one_operand = (opcode >= 6'h0A && opcode <= 6'h0C) || opcode == VST || opcode == VOUT;
    writes_reg = (opcode >= 6'h01 && opcode <= 6'h0C) || opcode == 6'h10 || opcode == 6'h13 || opcode == VIN || opcode == VLD;
    return {writes_reg, two_operand || one_operand, two_operand, opcode == VIN, opcode == VLD, opcode == VST};
  endfunction

  // CHECKER INPUTS
  // sq_flush acts in its own cycle, so that the replay issues at once, and only as the last
  // select of results formed without it. sq_commit moves tail at once, so that tail is the
  // failing operation when a flush follows a commit.
  logic       fatal_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      fatal_q <= 1'b0;
    else
      fatal_q <= sq_fatal;
  end

  // CREDITS
  logic op_accept;
  logic din_accept;
  logic op_pop;
  logic din_pop;
  logic clear_hold;
  logic op_head_valid;
  logic op_queued;
  logic op_head_waited;

  // One operation credit is held back while operations wait, so that a sender that keeps the
  // FIFO full cannot stretch the wait of the operations behind a stall past the latency bound.
  vpu_credit #(
    .ENTRIES (FIFO_ENTRIES)
  ) u_op_credit (
    .clk      (clk),
    .rst_n    (rst_n),
    .stop     (sq_fatal),
    .hold     (clear_hold),
    .valid    (op_valid),
    .freed    (op_pop),
    .waited   (op_head_waited),
    .queued   (op_queued),
    .empty    (!op_head_valid),
    .accept   (op_accept),
    .credit   (op_credit)
  );

  vpu_credit #(
    .ENTRIES (FIFO_ENTRIES)
  ) u_din_credit (
    .clk      (clk),
    .rst_n    (rst_n),
    .stop     (sq_fatal),
    .hold     (clear_hold),
    .valid    (din_valid),
    .freed    (din_pop),
    .waited   (1'b0),
    .queued   (1'b0),
    .empty    (1'b1),
    .accept   (din_accept),
    .credit   (din_credit)
  );

  // WEST INPUT REGISTERS
  // Every west port meets its flop with nothing but the clock gate in between. Parity and
  // the operation class are formed behind the register, in the cycle of the FIFO write.
  logic                 op_west_clk;
  logic [63:0]          op_west_data;
  logic [1:0]           op_west_par;
  logic [5:0]           op_west_class;
  logic                 din_west_clk;
  logic [DIN_BITS-1:0]  din_west_data;
  logic [DIN_WORDS-1:0] din_west_par;

  // The gates open on any valid, also one sent without a credit, because the credit check
  // comes a cycle later. Such a word is loaded but never pushed.
  vpu_clock_gate u_op_west_gate (
    .clk         (clk),
    .enable      (op_valid),
    .test_enable (scan_en),
    .gated_clk   (op_west_clk)
  );

  always_ff @(posedge op_west_clk)
    op_west_data <= op_data;

  vpu_clock_gate u_din_west_gate (
    .clk         (clk),
    .enable      (din_valid),
    .test_enable (scan_en),
    .gated_clk   (din_west_clk)
  );

  always_ff @(posedge din_west_clk)
    din_west_data <= din_data;

  // PARITY AND CLASS
  assign op_west_par = {^op_west_data[63:32], ^op_west_data[31:0]};
  assign op_west_class = decode(op_west_data[5:0]);

  always_comb
    for (int word = 0; word < DIN_WORDS; word++)
      din_west_par[word] = ^din_west_data[32*word +: 32];

  // MEMORY CLEAR
  // After a core reset the sequencer writes every register and scratchpad line through the
  // normal pipeline, so that both copies start from equal, validly encoded state. It pushes
  // its own operations into the operation FIFO: VACCR with a shift of 0 to r0 to r31 (the
  // accumulators are zero after the reset), then VST of r0 to lines 32 to 255 and 0 to 31.
  // They issue, commit and replay like any other operation. Both links return their first
  // credit once the last of them has left the FIFO, which is then empty. The first push waits
  // three cycles, because the partitions leave reset a register stage after the sequencer; an
  // operation from the west link cannot reach issue sooner either.
  // The push, the hold and the FIFO entry are registers, formed a cycle ahead, so that none of
  // them adds logic in front of the FIFO bypass and the hazard check.
  logic [8:0]          clear_next;      // operations pushed so far
  logic [8:0]          clear_next_d;
  logic [2:0]          clear_queued;    // clear operations in the FIFO, which holds nothing else meanwhile
  logic [2:0]          clear_queued_d;
  logic [8:0]          clear_commits;   // commits of clear operations still to come
  logic [1:0]          clear_start;     // cycles since the reset, as a shift register
  logic                clear_push;
  logic [63:0]         clear_op_d;
  logic [OP_ENTRY-1:0] clear_entry;     // the FIFO entry that the next push writes

  assign clear_next_d = clear_next + {8'd0, clear_push};
  assign clear_queued_d = clear_hold ? clear_queued + {2'd0, clear_push} - {2'd0, op_pop} : clear_queued;
  assign clear_op_d = clear_next_d < 9'd32
                      ? {53'd0, clear_next_d[4:0], VACCR}
                      : {30'd0, clear_next_d[7:0], 15'd0, 5'd0, VST};
  assign commit_counted = sq_commit && clear_commits == 9'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_next <= 9'd0;
      clear_queued <= 3'd0;
      clear_commits <= 9'(CLEAR_OPS);
      clear_start <= 2'd0;
      clear_push <= 1'b0;
      clear_hold <= 1'b1;
    end else begin
      clear_start <= {clear_start[0], 1'b1};
      clear_next <= clear_next_d;
      clear_queued <= clear_queued_d;
      clear_push <= clear_start[1] && clear_next_d != 9'(CLEAR_OPS) && clear_queued_d != 3'(FIFO_ENTRIES);
      clear_hold <= clear_next_d != 9'(CLEAR_OPS) || clear_queued_d != 3'd0;
      if (sq_commit && clear_commits != 9'd0)
        clear_commits <= clear_commits - 9'd1;
    end
  end

  always_ff @(posedge clk)
    clear_entry <= {decode(clear_op_d[5:0]), ^clear_op_d[63:32], ^clear_op_d[31:0], clear_op_d};

  // INPUT FIFOS
  logic [OP_ENTRY-1:0]  op_head;
  logic                 din_head_valid;
  logic [DIN_ENTRY-1:0] din_head;
  // verilator lint_off UNUSEDSIGNAL
  logic                 din_queued;      // data-in credits are never held back
  // verilator lint_on UNUSEDSIGNAL

  vpu_link_fifo #(
    .WIDTH (OP_ENTRY),
    .DEPTH (FIFO_ENTRIES)
  ) u_op_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (op_accept || clear_push),
    .push_data  (clear_hold ? clear_entry : {op_west_class, op_west_par, op_west_data}),
    .pop        (op_pop),
    .head_valid (op_head_valid),
    .queued     (op_queued),
    .head_data  (op_head)
  );

  vpu_link_fifo #(
    .WIDTH (DIN_ENTRY),
    .DEPTH (FIFO_ENTRIES)
  ) u_din_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (din_accept),
    .push_data  ({din_west_par, din_west_data}),
    .pop        (din_pop),
    .head_valid (din_head_valid),
    .queued     (din_queued),
    .head_data  (din_head)
  );

  // RING POINTERS
  // Five-bit pointers tell a full ring from an empty one. read_ptr is the entry that issues
  // next. It equals head in normal issue and walks from tail back up to head in a replay,
  // and from_ring is kept equal to read_ptr != head. Outside a walk the ring is read at tail,
  // ready for a flush. ring_slot is kept equal to from_ring ? read_ptr : tail, as a register,
  // so that the ring read starts at a clock edge.
  logic [4:0] head;
  logic [4:0] tail;
  logic [4:0] read_ptr;
  logic       from_ring;
  logic       ring_full;
  logic       epoch;
  logic [3:0] ring_slot;

  assign ring_full = head[4] != tail[4] && head[3:0] == tail[3:0];

  // CLASS OF THE SOURCES
  logic [OP_ENTRY-1:0]  ring_op;
  logic [DIN_ENTRY-1:0] ring_din;
  logic [5:0]           ring_class;
  logic [5:0]           head_class;

  assign ring_class = ring_op[71:66];
  assign head_class = op_head[71:66];

  // HAZARD CHECK
  // The ring entry and the FIFO head are checked side by side, and from_ring, a register,
  // picks the result. A flush overrides it with the entry at tail, the oldest uncommitted
  // operation, which has no hazard and no store in flight before it.
  // A flush during a replay walk issues nothing and restarts the walk from tail.
  logic       ring_hold;
  logic       head_hold;
  logic [2:0] ring_distance;
  logic [2:0] head_distance;
  logic [2:0] issue_distance;
  logic       ring_fire;
  logic       head_fire;
  logic       check_fire;
  logic       flush_fire;
  logic       fire;
  logic       issue_from_ring;
  logic [5:0] issue_class;
  logic [3:0] issue_slot;
  logic [5:0] iss_class;
  logic       iss_alloc;
  logic [3:0] iss_slot;
  logic       iss_op_clk;
  logic       iss_din_clk;
  logic       last_multiply;

  assign last_multiply = iss_op[5:0] == VMUL || iss_op[5:0] == VACCR;

  vpu_scoreboard u_scoreboard (
    .clk           (clk),
    .rst_n         (rst_n),
    .flush         (sq_flush),
    .issue         (fire),
    .issue_store   (issue_class[0]),
    .issue_line    (issue_from_ring ? ring_op[33:26] : op_head[33:26]),
    .ring_src_a    (ring_class[4]),
    .ring_src_b    (ring_class[3]),
    .ring_ra       (ring_op[15:11]),
    .ring_rb       (ring_op[20:16]),
    .ring_line     (ring_op[33:26]),
    .head_src_a    (head_class[4]),
    .head_src_b    (head_class[3]),
    .head_ra       (op_head[15:11]),
    .head_rb       (op_head[20:16]),
    .head_line     (op_head[33:26]),
    .last_valid    (iss_valid),
    .last_multiply (last_multiply),
    .last_rd       (iss_op[10:6]),
    .ring_hold     (ring_hold),
    .head_hold     (head_hold),
    .ring_distance (ring_distance),
    .head_distance (head_distance)
  );

  // A replayed VIN reads its word from the ring. A new one waits for a data-in word and
  // a new operation waits for a free ring entry.
  assign ring_fire = !ring_hold && !fatal_q;
  assign head_fire = op_head_valid && !head_hold && !fatal_q && !ring_full && !(head_class[2] && !din_head_valid);
  assign check_fire = from_ring ? ring_fire : head_fire;
  assign flush_fire = !from_ring && tail != head && !fatal_q;

  // FLUSH SELECT
  // fault_fatal rises with the flush of the last permitted mismatch, so that flush issues nothing.
  assign fire = sq_flush ? flush_fire && !sq_fatal : check_fire;
  assign op_pop = check_fire && !from_ring && !sq_flush;
  assign din_pop = op_pop && head_class[2];
  assign issue_from_ring = from_ring || sq_flush;
  assign issue_class = issue_from_ring ? ring_class : head_class;
  assign issue_slot = issue_from_ring ? ring_slot : head[3:0];

  // A load issued in the flush cycle is the oldest uncommitted operation, so every older store
  // has committed and the load reads the line.
  assign issue_distance = (sq_flush || !issue_class[1]) ? 3'd0 : from_ring ? ring_distance : head_distance;

  // HEAD WAIT
  always_ff @(posedge clk) begin
    if (!rst_n)
      op_head_waited <= 1'b0;
    else
      op_head_waited <= op_head_valid && !op_pop;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 5'd0;
      tail <= 5'd0;
      read_ptr <= 5'd0;
      from_ring <= 1'b0;
      ring_slot <= 4'd0;
      epoch <= 1'b0;
    end else begin
      if (op_pop)
        head <= head + 5'd1;
      if (sq_commit)
        tail <= tail + 5'd1;
      if (sq_flush) begin
        read_ptr <= flush_fire ? tail + 5'd1 : tail;
        from_ring <= flush_fire ? tail + 5'd1 != head : tail != head;
        ring_slot <= (flush_fire && tail + 5'd1 != head) ? tail[3:0] + 4'd1 : tail[3:0];
      end else if (from_ring) begin
        read_ptr <= read_ptr + {4'd0, fire};
        from_ring <= !fire || read_ptr + 5'd1 != head;
        ring_slot <= !fire ? read_ptr[3:0] : (read_ptr + 5'd1 != head) ? read_ptr[3:0] + 4'd1 : tail[3:0] + {3'd0, sq_commit};
      end else begin
        read_ptr <= read_ptr + {4'd0, fire};
        ring_slot <= tail[3:0] + {3'd0, sq_commit};
      end
      if (sq_flush)
        epoch <= !epoch;
    end
  end

  // ISSUE REGISTER
  // Loaded in every cycle with a candidate, also one that stalls, so that the stall decision
  // reaches only the valid bits and the pointers. The ring is written a cycle later from here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iss_valid <= 1'b0;
      sq_ld_valid <= 1'b0;
    end else begin
      iss_valid <= fire;
      sq_ld_valid <= fire && issue_class[1] && issue_distance == 3'd0;
    end
  end

  vpu_clock_gate u_iss_op_gate (
    .clk         (clk),
    .enable      (op_head_valid || tail != head),
    .test_enable (scan_en),
    .gated_clk   (iss_op_clk)
  );

  always_ff @(posedge iss_op_clk) begin
    iss_op <= issue_from_ring ? ring_op[63:0] : op_head[63:0];
    iss_op_par <= issue_from_ring ? ring_op[65:64] : op_head[65:64];
    iss_epoch <= epoch ^ sq_flush;
    iss_store_distance <= issue_distance;
    iss_class <= issue_class;
    iss_alloc <= !issue_from_ring;
    iss_slot <= issue_slot;
  end

  vpu_clock_gate u_iss_din_gate (
    .clk         (clk),
    .enable      ((op_head_valid && head_class[2]) || (tail != head && ring_class[2])),
    .test_enable (scan_en),
    .gated_clk   (iss_din_clk)
  );

  always_ff @(posedge iss_din_clk) begin
    iss_din <= issue_from_ring ? ring_din[DIN_BITS-1:0] : din_head[DIN_BITS-1:0];
    iss_din_par <= issue_from_ring ? ring_din[DIN_ENTRY-1:DIN_BITS] : din_head[DIN_ENTRY-1:DIN_BITS];
  end

  assign sq_ld_line = iss_op[33:26];

  // REPLAY RING
  vpu_replay_ring #(
    .OP_BITS  (OP_ENTRY),
    .DIN_BITS (DIN_ENTRY)
  ) u_ring (
    .clk             (clk),
    .scan_en         (scan_en),
    .write_op_valid  (iss_valid && iss_alloc),
    .write_din_valid (iss_valid && iss_alloc && iss_class[2]),
    .write_slot      (iss_slot),
    .write_op        ({iss_class, iss_op_par, iss_op}),
    .write_din       ({iss_din_par, iss_din}),
    .read_slot       (ring_slot),
    .read_op         (ring_op),
    .read_din        (ring_din)
  );

  // SHADOW DELAY LINE
  logic                 delay_valid;
  logic [63:0]          delay_op;
  logic [1:0]           delay_op_par;
  logic [DIN_BITS-1:0]  delay_din;
  logic [DIN_WORDS-1:0] delay_din_par;
  logic                 delay_epoch;
  logic [2:0]           delay_store_distance;
  logic                 delay_vin;
  logic                 delay_load;
  logic                 delay_op_clk;
  logic                 delay_din_clk;
  logic                 shadow_is_load;
  logic                 shadow_op_clk;
  logic                 shadow_din_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= 1'b0;
      shadow_valid <= 1'b0;
    end else begin
      delay_valid <= iss_valid;
      shadow_valid <= delay_valid;
    end
  end

  vpu_clock_gate u_delay_op_gate (
    .clk         (clk),
    .enable      (iss_valid),
    .test_enable (scan_en),
    .gated_clk   (delay_op_clk)
  );

  vpu_clock_gate u_delay_din_gate (
    .clk         (clk),
    .enable      (iss_valid && iss_class[2]),
    .test_enable (scan_en),
    .gated_clk   (delay_din_clk)
  );

  always_ff @(posedge delay_op_clk) begin
    delay_op <= iss_op;
    delay_op_par <= iss_op_par;
    delay_epoch <= iss_epoch;
    delay_store_distance <= iss_store_distance;
    delay_vin <= iss_class[2];
    delay_load <= iss_class[1];
  end

  always_ff @(posedge delay_din_clk) begin
    delay_din <= iss_din;
    delay_din_par <= iss_din_par;
  end

  vpu_clock_gate u_shadow_op_gate (
    .clk         (clk),
    .enable      (delay_valid),
    .test_enable (scan_en),
    .gated_clk   (shadow_op_clk)
  );

  vpu_clock_gate u_shadow_din_gate (
    .clk         (clk),
    .enable      (delay_valid && delay_vin),
    .test_enable (scan_en),
    .gated_clk   (shadow_din_clk)
  );

  always_ff @(posedge shadow_op_clk) begin
    shadow_op <= delay_op;
    shadow_op_par <= delay_op_par;
    shadow_epoch <= delay_epoch;
    shadow_store_distance <= delay_store_distance;
    shadow_is_load <= delay_load;
  end

  always_ff @(posedge shadow_din_clk) begin
    shadow_din <= delay_din;
    shadow_din_par <= delay_din_par;
  end

  assign shadow_load = shadow_valid && shadow_is_load;

endmodule
