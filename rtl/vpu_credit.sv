// Credit return and sender credit count of one west link.
module vpu_credit #(
  parameter int ENTRIES = 6
) (
  input  logic clk,
  input  logic rst_n,
  input  logic stop,      // fault_fatal
  input  logic hold,      // the memory clear after a core reset is still running
  input  logic valid,     // link valid from the port
  input  logic freed,     // one entry freed this cycle
  output logic accept,    // the transfer in the west input register is taken
  output logic credit
);

  logic [2:0] owed;
  logic       valid_west;
  logic       credit_last;
  logic [2:0] sender_count;
  logic [2:0] sender_count_next;
  logic       sender_ready;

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
      owed <= owed + {2'b00, freed};
      credit <= 1'b0;
    end else begin
      owed <= freed ? owed : owed - {2'b00, owed != 3'd0};
      credit <= freed || owed != 3'd0;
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
