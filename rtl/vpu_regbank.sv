// Register bank of 32 entries by W bits in two read copies written through one write port.
module vpu_regbank #(
  parameter int LANES = 8,
  localparam int PAIRS = LANES / 2,
  localparam int W = 16 * LANES
) (
  input  logic         clk,
  input  logic         scan_en,

  // READ, ADDRESS SAMPLED AT THE END OF DECODE
  input  logic         read_enable_a,
  input  logic [4:0]   read_address_a,
  input  logic         read_enable_b,
  input  logic [4:0]   read_address_b,

  // CORRECTED DATA IN THE OPERAND CYCLE
  output logic [W-1:0] read_data_a,
  output logic         corrected_a,
  output logic         double_error_a,
  output logic [W-1:0] read_data_b,
  output logic         corrected_b,
  output logic         double_error_b,

  // WRITE
  input  logic         write_enable,
  input  logic [4:0]   write_address,
  input  logic [W-1:0] write_data,
  input  logic [38:0]  inject_mask         // inverted bits of the lane 0 and 1 word
);

  logic [39*PAIRS-1:0] write_words;

  // ENCODE
  for (genvar p = 0; p < PAIRS; p++) begin : g_encode
    logic [6:0] check;

    vpu_secded_encode #(.ADDR_BITS(5)) u_encode (
      .data  (write_data[32*p +: 32]),
      .addr  (write_address),
      .check (check)
    );

    if (p == 0) begin : g_inject
      assign write_words[39*p +: 39] = {check, write_data[32*p +: 32]} ^ inject_mask;
    end else begin : g_plain
      assign write_words[39*p +: 39] = {check, write_data[32*p +: 32]};
    end
  end

  // READ COPIES
  vpu_regbank_copy #(.LANES(LANES)) u_copy_a (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable_a),
    .read_address  (read_address_a),
    .read_data     (read_data_a),
    .corrected     (corrected_a),
    .double_error  (double_error_a),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_words   (write_words)
  );

  vpu_regbank_copy #(.LANES(LANES)) u_copy_b (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable_b),
    .read_address  (read_address_b),
    .read_data     (read_data_b),
    .corrected     (corrected_b),
    .double_error  (double_error_b),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_words   (write_words)
  );

endmodule
