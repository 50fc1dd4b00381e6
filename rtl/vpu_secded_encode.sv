// Check bits of the extended Hamming code over a 32-bit word and its address.
module vpu_secded_encode #(
  parameter int ADDR_BITS = 5
) (
  input  logic [31:0]          data,
  input  logic [ADDR_BITS-1:0] addr,
  output logic [6:0]           check
);

  localparam int PAYLOAD_BITS = 32 + ADDR_BITS;

  // Codeword position of payload bit j: 3, 5, 6, 7, 9, ... skipping powers of two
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

  logic [PAYLOAD_BITS-1:0] payload;

  assign payload = {addr, data};

  // HAMMING CHECK BITS
  for (genvar k = 0; k < 6; k++) begin : g_check
    logic [PAYLOAD_BITS-1:0] mask;
    for (genvar j = 0; j < PAYLOAD_BITS; j++) begin : g_mask
      assign mask[j] = position(j)[k];
    end
    assign check[k] = ^(payload & mask);
  end

  // OVERALL PARITY
  assign check[6] = ^payload ^ ^check[5:0];

endmodule
