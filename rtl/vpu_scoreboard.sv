// Issue hazards of the sequencer and the store distance of a load.
module vpu_scoreboard (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       flush,

  input  logic       issue,
  input  logic       issue_store,
  input  logic [7:0] issue_line,

  input  logic       ring_src_a,
  input  logic       ring_src_b,
  input  logic [4:0] ring_ra,
  input  logic [4:0] ring_rb,
  input  logic [7:0] ring_line,
  input  logic       head_src_a,
  input  logic       head_src_b,
  input  logic [4:0] head_ra,
  input  logic [4:0] head_rb,
  input  logic [7:0] head_line,

  input  logic       last_valid,
  input  logic       last_multiply,    // a VMUL or VACCR, whose result comes from execute 2
  input  logic [4:0] last_rd,
  output logic       ring_hold,
  output logic       head_hold,
  output logic [2:0] ring_distance,
  output logic [2:0] head_distance
);

  // RECENT STORES
  // The lines of the VSTs issued in the last seven cycles. A flush forgets them, because the
  // replay issues every uncommitted store again before any younger load.
  logic [6:0]      recent_store;
  logic [6:0][7:0] recent_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent_store <= 7'd0;
    end else begin
      recent_store <= {recent_store[5:0] & {6{~flush}}, issue & issue_store};
    end
  end

  always_ff @(posedge clk)
    recent_line <= {recent_line[5:0], issue_line};

  // STORE DISTANCE
  // Cycles from the youngest VST of the line to this issue, 1 to 7, or 0 when the line is read.
  function automatic logic [2:0] distance(input logic [7:0] line);
    logic [2:0] found;
    found = 3'd0;
    for (int k = 6; k >= 0; k--)
      if (recent_store[k] && recent_line[k] == line)
        found = 3'(k + 1);
    return found;
  endfunction

  assign ring_distance = distance(ring_line);
  assign head_distance = distance(head_line);

  // HAZARDS
  // Only a multiply result misses distance-1 forwarding. Both possible candidates are checked
  // at once and the sequencer picks one result.
  function automatic logic hazard(input logic src_a, input logic src_b, input logic [4:0] ra, input logic [4:0] rb);
    return last_valid && last_multiply && ((src_a && ra == last_rd) || (src_b && rb == last_rd));
  endfunction

  assign ring_hold = hazard(ring_src_a, ring_src_b, ring_ra, ring_rb);
  assign head_hold = hazard(head_src_a, head_src_b, head_ra, head_rb);

endmodule
