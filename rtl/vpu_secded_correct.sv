// Correction of a 32-bit word from a syndrome registered one stage earlier.
module vpu_secded_correct (
  input  logic [31:0] data,
  input  logic [5:0]  syndrome,
  input  logic        overall,
  output logic [31:0] corrected_data,
  output logic        corrected,
  output logic        double_error
);

  // Codeword position of data bit j: 3, 5, 6, 7, 9, ... skipping powers of two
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

  logic [31:0] flip;
  logic        check_bit_error;

  // DATA CORRECTION
  for (genvar j = 0; j < 32; j++) begin : g_flip
    assign flip[j] = overall & (syndrome == 6'(position(j)));
  end

  assign corrected_data = data ^ flip;

  // FLAGS
  assign check_bit_error = overall & ((syndrome & (syndrome - 6'd1)) == 6'd0);
  assign corrected = (|flip) | check_bit_error;
  assign double_error = (syndrome != 6'd0 || overall) & ~corrected;

endmodule
