// Correction and error flags for a stored 39-bit word read at a given address.
module vpu_secded_decode #(
  parameter int ADDR_BITS = 5
) (
  input  logic [38:0]          word,
  input  logic [ADDR_BITS-1:0] addr,
  output logic [31:0]          data,
  output logic                 corrected,
  output logic                 double_error
);

  function automatic int position(input int j);
    int pos;
    int count;
    pos = 2;
    count = -1;
    while (count < j) begin
      pos = pos + 1;
      if ((pos & (pos - 1)) != 0)
        count = count + 1;
    end
    return pos;
  endfunction

  logic [6:0] recomputed;
  logic [5:0] syndrome;
  logic       overall;
  logic       check_bit_error;
  logic       data_bit_error;
  logic [31:0] flip;

  vpu_secded_encode #(.ADDR_BITS(ADDR_BITS)) u_encode (
    .data  (word[31:0]),
    .addr  (addr),
    .check (recomputed)
  );

  assign syndrome = recomputed[5:0] ^ word[37:32];
  assign overall = ^word ^ ^addr;

  // DATA CORRECTION
  for (genvar j = 0; j < 32; j++) begin : g_flip
    assign flip[j] = overall & (syndrome == 6'(position(j)));
  end

  assign data = word[31:0] ^ flip;

  // FLAGS
  assign data_bit_error = |flip;
  assign check_bit_error = overall & ((syndrome & (syndrome - 6'd1)) == 6'd0);
  assign corrected = data_bit_error | check_bit_error;
  assign double_error = (syndrome != 6'd0 || overall) & ~corrected;

endmodule
