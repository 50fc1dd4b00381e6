// Credit return and sender credit count of one west link.
module vpu_credit #(
  parameter int ENTRIES = 5
) (
  input  logic clk,
  input  logic rst_n,
  input  logic stop,      // fault_fatal
  input  logic hold,      // the memory clear after a core reset is still running
  input  logic valid,     // link valid from the port
  input  logic freed,     // one entry freed this cycle
  input  logic waited,    // the head of the FIFO waited in the previous cycle
  input  logic queued,    // another entry stands behind the head
  input  logic empty,     // the FIFO holds nothing
  output logic accept,    // the transfer in the west input register is taken
  output logic credit
);

  logic [2:0] owed;
  logic       valid_west;
  logic       credit_last;
  logic [2:0] sender_count;
  logic [2:0] sender_count_next;
  logic       sender_ready;

  // HOLD BACK
  // An entry freed right after a wait, with more entries queued, keeps its credit until the
  // FIFO is empty, so that the sender has one credit less while operations wait.
  logic held;
  logic hold_back;
  logic give_back;
  logic returned;

  assign hold_back = freed && waited && queued && !held;
  assign give_back = held && empty;
  assign returned = (freed && !hold_back) || give_back;

  always_ff @(posedge clk) begin
    if (!rst_n || hold)
      held <= 1'b0;
    else
      held <= hold_back || (held && !give_back);
  end

  // RETURN
  // One credit a cycle while any is owed. Both outcomes of freed are formed first, because
  // freed follows the hazard check and arrives late. No credit leaves while the memory clear
  // runs, so the first one leaves a fixed time after the reset ends.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= 3'(ENTRIES);
      credit <= 1'b0;
    end else if (hold) begin
      owed <= 3'(ENTRIES);
      credit <= 1'b0;
    end else if (stop) begin
      owed <= owed + {2'b00, returned};
      credit <= 1'b0;
    end else begin
      owed <= returned ? owed : owed - {2'b00, owed != 3'd0};
      credit <= returned || owed != 3'd0;
    end
  end

  // WEST INPUT REGISTER
  // The port goes straight to a flop, without reset, so that the input budget is spent on
  // wire alone. The credit check follows one cycle later, and sender_ready is zero in reset.
  always_ff @(posedge clk)
    valid_west <= valid;

  // SENDER COUNT
  // The count trails the port by one cycle: in the cycle after a transfer it holds the
  // sender's count of the transfer's own cycle. A valid that arrived while the sender held
  // no credit is a protocol error and is dropped.
  assign accept = valid_west && sender_ready;
  assign sender_count_next = sender_count + {2'b00, credit_last} - {2'b00, accept};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_last <= 1'b0;
      sender_count <= 3'd0;
      sender_ready <= 1'b0;
    end else begin
      credit_last <= credit;
      sender_count <= sender_count_next;
      sender_ready <= sender_count_next != 3'd0;
    end
  end

endmodule
