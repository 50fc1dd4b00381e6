// Credit return and sender credit count of one west link.
module vpu_credit #(
  parameter int ENTRIES = 6
) (
  input  logic clk,
  input  logic rst_n,
  input  logic stop,      // fault_fatal
  input  logic valid,     // link valid from the port
  input  logic freed,     // one entry freed this cycle
  output logic accept,
  output logic credit
);

  logic [2:0] owed;
  logic [2:0] sender_count;

  // RETURN
  // One credit a cycle while any is owed. Both outcomes of freed are formed first, because
  // freed follows the hazard check and arrives late.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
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

  // SENDER COUNT
  // A valid that arrives while the sender holds no credit is a protocol error and is dropped.
  assign accept = valid && (sender_count != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n)
      sender_count <= 3'd0;
    else
      sender_count <= sender_count + {2'b00, credit} - {2'b00, accept};
  end

endmodule
