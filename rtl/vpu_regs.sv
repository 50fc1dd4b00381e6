// APB registers, with a toggle handshake that reaches the core registers in the clk domain.
module vpu_regs (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  input  logic        clk,
  input  logic        rst_n,          // the core side's reset
  input  logic        sync_rst_n,     // the core reset as its synchronizer gives it, for the APB side
  input  logic        scan_en,
  input  logic        fault_mismatch,
  input  logic        fault_fatal,
  input  logic        sq_mismatch,
  input  logic        sq_corrected,
  input  logic        sq_commit,
  output logic [2:0]  sq_retry_limit,
  output logic        sq_fault_clear,
  output logic [1:0]  sq_inject_arm,
  output logic        sq_inject_double,
  output logic [2:0]  sq_inject_count,
  output logic [6:0]  sq_inject_bit,
  output logic        bank_inject_arm,
  output logic        bank_inject_double,
  output logic [5:0]  bank_inject_bit
);

  localparam logic [3:0] ID = 4'd0;
  localparam logic [3:0] SCRATCH = 4'd1;
  localparam logic [3:0] RETRY_LIMIT = 4'd2;
  localparam logic [3:0] INJECT = 4'd3;
  localparam logic [3:0] FAULT_CLEAR = 4'd4;
  localparam logic [3:0] STATUS = 4'd5;
  localparam logic [3:0] MISMATCHES = 4'd6;
  localparam logic [3:0] CORRECTED = 4'd7;
  localparam logic [3:0] COMMITS = 4'd8;

  localparam logic [31:0] ID_VALUE = 32'h5450_0100;
  localparam logic [2:0]  RETRY_DEFAULT = 3'd3;

  // ADDRESS DECODE
  logic [3:0] index;
  logic       mapped;
  logic       local_reg;
  logic       retry_write;

  assign index = paddr[5:2];
  assign mapped = paddr[11:6] == 6'd0 && index <= COMMITS;
  assign local_reg = index <= RETRY_LIMIT;
  assign retry_write = pwrite && index == RETRY_LIMIT;

  // CROSSINGS
  logic core_ready;           // core out of reset, seen from pclk
  logic apb_ready;            // APB side out of reset, seen from clk
  logic request_toggle;
  logic request_seen;
  logic acknowledge_toggle;
  logic acknowledge_seen;

  vpu_sync u_core_ready_sync (
    .clk      (pclk),
    .async_in (sync_rst_n),
    .sync_out (core_ready)
  );

  vpu_sync u_apb_ready_sync (
    .clk      (clk),
    .async_in (presetn),
    .sync_out (apb_ready)
  );

  vpu_sync u_request_sync (
    .clk      (clk),
    .async_in (request_toggle),
    .sync_out (request_seen)
  );

  vpu_sync u_acknowledge_sync (
    .clk      (pclk),
    .async_in (acknowledge_toggle),
    .sync_out (acknowledge_seen)
  );

  // APB TRANSFER
  // A transfer to a core register, or a RETRY_LIMIT write while the core runs, launches a
  // request and waits for its acknowledge. Everything else answers in the first access cycle,
  // straight from the bus, so that an access starting as the reset synchronizer releases
  // still has no wait state. The 4.5 ns budgets on both sides leave time for that path.
  // A copy of RETRY_LIMIT is held back while a transfer is open, so it never sends the value
  // that the transfer is about to replace.
  logic        in_flight;
  logic        waiting;
  logic        pending;
  logic        core_access;
  logic        error_now;
  logic        answer_now;
  logic        launch_access;
  logic        launch_copy;
  logic        launch;
  logic        answer_core;
  logic        complete;
  logic        copy_due;
  logic        core_ready_q;
  logic [31:0] scratch;
  logic [2:0]  retry_limit;
  logic [31:0] local_data;
  logic [3:0]  hold_index;
  logic        hold_write;
  logic [6:0]  hold_data;
  logic [6:0]  hold_bit;
  logic [2:0]  hold_retry;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic        response_error;
  logic [31:0] snapshot;

  assign in_flight = request_toggle != acknowledge_seen;
  assign pending = psel && !waiting && !pready_q;
  assign core_access = mapped && core_ready && (!local_reg || retry_write);
  assign error_now = !mapped || (!local_reg && !core_ready);
  assign answer_now = presetn && pending && penable && !core_access;
  assign launch_access = pending && core_access && !in_flight;
  assign launch_copy = copy_due && core_ready && !in_flight && !waiting && !pready_q && !(pending && core_access);
  assign launch = launch_access || launch_copy;
  assign answer_core = waiting && !in_flight;
  assign complete = psel && penable && pready;

  always_comb begin
    case (index)
      ID:      local_data = ID_VALUE;
      SCRATCH: local_data = scratch;
      default: local_data = {29'd0, retry_limit};
    endcase
  end

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      request_toggle <= 1'b0;
      waiting <= 1'b0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      copy_due <= 1'b1;
      core_ready_q <= 1'b0;
      retry_limit <= RETRY_DEFAULT;
      hold_index <= RETRY_LIMIT;
      hold_write <= 1'b1;
      hold_retry <= RETRY_DEFAULT;
    end else begin
      core_ready_q <= core_ready;
      pready_q <= answer_core;

      if (answer_core)
        pslverr_q <= response_error && !(hold_write && hold_index == RETRY_LIMIT);

      if (complete && mapped && retry_write)
        retry_limit <= pwdata[2:0];

      if (launch)
        request_toggle <= !request_toggle;

      if (launch_access) begin
        waiting <= 1'b1;
        hold_index <= index;
        hold_write <= pwrite;
        hold_retry <= retry_write ? pwdata[2:0] : retry_limit;
      end else if (launch_copy) begin
        hold_index <= RETRY_LIMIT;
        hold_write <= 1'b1;
        hold_retry <= retry_limit;
      end else if (answer_core) begin
        waiting <= 1'b0;
      end

      // Every request carries RETRY_LIMIT, so any launch is a copy. The core keeps its copy
      // through a core reset. A copy is due again when the core leaves a reset that this side
      // saw, in which a write may have been answered here, and when a request met a core reset.
      if (launch)
        copy_due <= 1'b0;
      if ((core_ready && !core_ready_q) || (answer_now && mapped && retry_write) || (answer_core && response_error))
        copy_due <= 1'b1;
    end
  end

  always_ff @(posedge pclk) begin
    if (launch_access) begin
      hold_data <= pwdata[6:0];
      hold_bit <= pwdata[14:8];
    end
  end

  // SCRATCH REGISTER
  logic scratch_clk;

  vpu_clock_gate u_scratch_gate (
    .clk         (pclk),
    .enable      (!presetn || (complete && mapped && pwrite && index == SCRATCH)),
    .test_enable (scan_en),
    .gated_clk   (scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    if (!presetn)
      scratch <= 32'd0;
    else
      scratch <= pwdata;
  end

  // READ DATA
  // The snapshot and the response flag change only with a request, in the core domain, and
  // then hold until the next request, so they are stable when the acknowledge arrives here.
  logic prdata_clk;

  vpu_clock_gate u_prdata_gate (
    .clk         (pclk),
    .enable      (answer_core),
    .test_enable (scan_en),
    .gated_clk   (prdata_clk)
  );

  always_ff @(posedge prdata_clk) begin
    prdata_q <= (hold_write || response_error) ? 32'd0 : snapshot;
  end

  assign pready = answer_now || pready_q;
  assign prdata = pready_q ? prdata_q : ((error_now || pwrite) ? 32'd0 : local_data);
  assign pslverr = pready_q ? pslverr_q : answer_now && error_now;

  // CORE HANDSHAKE
  // The acknowledge follows the synchronized request in every cycle, so a request lasts one
  // cycle here. Nothing is executed while the APB side is in reset, because its request and
  // payload are not yet defined then. In a core reset every request is acknowledged with an
  // error and not executed, so a request left over from before a reset can never run after it.
  // The error flag is set in the cycle of the request and held until the next one, like the
  // snapshot, so that a reset between the acknowledge and its answer changes neither.
  logic core_request;
  logic inject_write;

  assign core_request = apb_ready && request_seen != acknowledge_toggle;
  assign inject_write = core_request && hold_write && hold_index == INJECT;

  always_ff @(posedge clk) begin
    acknowledge_toggle <= request_seen;
  end

  always_ff @(posedge clk) begin
    if (core_request)
      response_error <= !rst_n;
  end

  // CORE CONTROLS
  // RETRY_LIMIT is the APB side's register: the core's copy returns to the default with an APB
  // reset, takes the value that every request carries, also in a core reset, and keeps it
  // through a core reset, which the APB side may not see.
  always_ff @(posedge clk) begin
    if (!apb_ready)
      sq_retry_limit <= RETRY_DEFAULT;
    else if (core_request)
      sq_retry_limit <= hold_retry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sq_fault_clear <= 1'b0;
      sq_inject_arm <= 2'b00;
      bank_inject_arm <= 1'b0;
    end else begin
      sq_fault_clear <= core_request && hold_write && hold_index == FAULT_CLEAR && hold_data[0];
      sq_inject_arm <= {inject_write && hold_data[2], inject_write && hold_data[0]};
      bank_inject_arm <= inject_write && hold_data[1];
    end
  end

  always_ff @(posedge clk) begin
    if (inject_write) begin
      sq_inject_double <= hold_data[3];
      sq_inject_count <= hold_data[6:4];
      sq_inject_bit <= hold_bit;
    end
  end

  assign bank_inject_double = sq_inject_double;
  assign bank_inject_bit = sq_inject_bit[5:0];

  // COUNTERS
  logic [1:0]  status;
  logic        mismatch_event;
  logic        corrected_event;
  logic        commit_event;
  logic [15:0] mismatches;
  logic [15:0] corrected;
  logic [31:0] commits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= 2'b00;
      mismatch_event <= 1'b0;
      corrected_event <= 1'b0;
      commit_event <= 1'b0;
    end else begin
      status <= {fault_fatal, fault_mismatch};
      mismatch_event <= sq_mismatch;
      corrected_event <= sq_corrected;
      commit_event <= sq_commit;
    end
  end

  vpu_event_counter #(
    .WIDTH    (16),
    .SATURATE (1'b1)
  ) u_mismatch_counter (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (mismatch_event),
    .count     (mismatches)
  );

  vpu_event_counter #(
    .WIDTH    (16),
    .SATURATE (1'b1)
  ) u_corrected_counter (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (corrected_event),
    .count     (corrected)
  );

  vpu_event_counter #(
    .WIDTH    (32),
    .SATURATE (1'b0)
  ) u_commit_counter (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (commit_event),
    .count     (commits)
  );

  // SNAPSHOT
  logic snapshot_clk;

  vpu_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (core_request && !hold_write),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (!rst_n) begin
      snapshot <= 32'd0;
    end else begin
      case (hold_index)
        STATUS:     snapshot <= {30'd0, status};
        MISMATCHES: snapshot <= {16'd0, mismatches};
        CORRECTED:  snapshot <= {16'd0, corrected};
        COMMITS:    snapshot <= commits;
        default:    snapshot <= 32'd0;
      endcase
    end
  end

endmodule
