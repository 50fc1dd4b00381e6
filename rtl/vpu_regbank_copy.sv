// One read copy of the register bank: a macro per lane pair, syndrome, then correction.
module vpu_regbank_copy #(
  parameter int LANES = 8,
  localparam int PAIRS = LANES / 2,
  localparam int W = 16 * LANES
) (
  input  logic              clk,
  input  logic              scan_en,

  input  logic              read_enable,
  input  logic [4:0]        read_address,
  output logic [W-1:0]      read_data,
  output logic              corrected,
  output logic              double_error,

  input  logic              write_enable,
  input  logic [4:0]        write_address,
  input  logic [39*PAIRS-1:0] write_words
);

  logic               read_enable_q;
  logic [4:0]         read_address_q;
  logic               syndrome_clk;
  logic [PAIRS-1:0]   pair_corrected;
  logic [PAIRS-1:0]   pair_double_error;

  // ADDRESS FOR THE SYNDROME
  always_ff @(posedge clk) begin
    read_enable_q <= read_enable;
    read_address_q <= read_address;
  end

  vpu_clock_gate u_syndrome_gate (
    .clk         (clk),
    .enable      (read_enable_q),
    .test_enable (scan_en),
    .gated_clk   (syndrome_clk)
  );

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    logic [38:0] macro_word;
    logic [6:0]  recomputed;
    logic [31:0] data_q;
    logic [5:0]  syndrome_q;
    logic        overall_q;

    vpu_regfile_32x46 u_regfile (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (macro_word),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_words[39*p +: 39])
    );

    // SYNDROME, MACRO READ CYCLE
    vpu_secded_encode #(.ADDR_BITS(5)) u_encode (
      .data  (macro_word[31:0]),
      .addr  (read_address_q),
      .check (recomputed)
    );

    always_ff @(posedge syndrome_clk) begin
      data_q <= macro_word[31:0];
      syndrome_q <= recomputed[5:0] ^ macro_word[37:32];
      overall_q <= ^recomputed ^ ^macro_word[38:32];
    end

    // CORRECTION, OPERAND CYCLE
    vpu_secded_correct u_correct (
      .data           (data_q),
      .syndrome       (syndrome_q),
      .overall        (overall_q),
      .corrected_data (read_data[32*p +: 32]),
      .corrected      (pair_corrected[p]),
      .double_error   (pair_double_error[p])
    );
  end

  assign corrected = |pair_corrected;
  assign double_error = |pair_double_error;

endmodule
