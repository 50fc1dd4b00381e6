// Event counter of 8-bit segments with registered carries, wrapping or saturating.
module vpu_event_counter #(
  parameter int WIDTH = 16,        // a multiple of 8
  parameter bit SATURATE = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             increment,
  output logic [WIDTH-1:0] count
);

  localparam int SEGMENTS = WIDTH / 8;

  // Each segment keeps a flag that it is all ones, updated with the segment itself, so the
  // carry into a segment is an AND of registers and no path is longer than one 8-bit
  // incrementer. A read never sees a half-carried value.
  logic [SEGMENTS-1:0] segment_full;
  logic [SEGMENTS-1:0] carry;
  logic                step;

  assign step = increment && !(SATURATE && segment_full == {SEGMENTS{1'b1}});

  for (genvar k = 0; k < SEGMENTS; k++) begin : g_segment
    if (k == 0) begin : g_first
      assign carry[k] = step;
    end else begin : g_next
      assign carry[k] = carry[k-1] && segment_full[k-1];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[8*k +: 8] <= 8'd0;
        segment_full[k] <= 1'b0;
      end else if (carry[k]) begin
        count[8*k +: 8] <= count[8*k +: 8] + 8'd1;
        segment_full[k] <= count[8*k +: 8] == 8'hFE;
      end
    end
  end

endmodule
