// Single-port scratchpad of two data macros and a check-bit macro, with its store buffer.
module vpu_scratchpad #(
  parameter  int W          = 128,
  localparam int LINE_BITS  = 2 * W,
  localparam int CHECK_BITS = 7 * LINE_BITS / 32
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  load_valid,
  input  logic [7:0]            load_line,
  output logic [LINE_BITS-1:0]  load_data,
  output logic [CHECK_BITS-1:0] load_check,

  input  logic                  store_valid,
  input  logic [7:0]            store_line,
  input  logic [LINE_BITS-1:0]  store_data,
  input  logic [38:0]           store_flip
);

  // LOAD REQUEST
  logic       request_valid;
  logic [7:0] request_line;
  logic       read_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      request_valid <= load_valid;
      read_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_line <= load_line;
  end

  // STORE BUFFER
  logic                  drain;
  logic                  head_valid;
  logic [7:0]            head_line;
  logic [LINE_BITS-1:0]  head_data;
  logic [CHECK_BITS-1:0] head_check;
  logic                  forward_valid;
  logic [LINE_BITS-1:0]  forward_data;
  logic [CHECK_BITS-1:0] forward_check;

  vpu_store_buffer #(.W(W)) u_store_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .push          (store_valid),
    .push_line     (store_line),
    .push_data     (store_data),
    .push_flip     (store_flip),
    .pop           (drain),
    .head_valid    (head_valid),
    .head_line     (head_line),
    .head_data     (head_data),
    .head_check    (head_check),
    .lookup_valid  (request_valid),
    .lookup_line   (request_line),
    .forward_valid (forward_valid),
    .forward_data  (forward_data),
    .forward_check (forward_check)
  );

  // MACRO PORT
  logic         chip_enable;
  logic [7:0]   address;
  logic [127:0] low_write;
  logic [127:0] high_write;
  logic [63:0]  check_write;
  // verilator lint_off UNUSEDSIGNAL
  logic [127:0] low_read;
  logic [127:0] high_read;
  logic [63:0]  check_read;
  // verilator lint_on UNUSEDSIGNAL

  assign drain = ~request_valid & head_valid;
  assign chip_enable = request_valid | head_valid;
  assign address = request_valid ? request_line : head_line;
  assign low_write = 128'(head_data[W-1:0]);
  assign high_write = 128'(head_data[LINE_BITS-1:W]);
  assign check_write = 64'(head_check);

  vpu_sram_256x128 u_data_low (
    .clk          (clk),
    .chip_enable  (chip_enable),
    .write_enable (drain),
    .address      (address),
    .write_data   (low_write),
    .read_data    (low_read)
  );

  vpu_sram_256x128 u_data_high (
    .clk          (clk),
    .chip_enable  (chip_enable),
    .write_enable (drain),
    .address      (address),
    .write_data   (high_write),
    .read_data    (high_read)
  );

  vpu_sram_256x64 u_check (
    .clk          (clk),
    .chip_enable  (chip_enable),
    .write_enable (drain),
    .address      (address),
    .write_data   (check_write),
    .read_data    (check_read)
  );

  // LOAD DATA REGISTER
  logic load_clk;

  vpu_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    if (forward_valid) begin
      load_data <= forward_data;
      load_check <= forward_check;
    end else begin
      load_data <= {high_read[W-1:0], low_read[W-1:0]};
      load_check <= check_read[CHECK_BITS-1:0];
    end
  end

endmodule
