// Tranent-VPU top level: sequencer, APB registers, four lane slices and the checker.
module tranent_vpu #(
  parameter int LANES = 8                 // the partitions take the same value as their own default
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                op_valid,
  input  logic [63:0]         op_data,
  output logic                op_credit,
  input  logic                din_valid,
  input  logic [32*LANES-1:0] din_data,
  output logic                din_credit,
  output logic                res_valid,
  output logic [32*LANES-1:0] res_data,
  input  logic                pclk,
  input  logic                presetn,
  input  logic                psel,
  input  logic                penable,
  input  logic                pwrite,
  input  logic [11:0]         paddr,
  input  logic [31:0]         pwdata,
  output logic [31:0]         prdata,
  output logic                pready,
  output logic                pslverr,
  output logic                fault_mismatch,
  output logic                fault_fatal,
  input  logic                scan_en,
  input  logic [79:0]         scan_in,
  output logic [79:0]         scan_out
);

  localparam int W = 16 * LANES;   // slice width
  localparam int C = 7 * W / 32;   // check bits of a slice's load half
  localparam int P = W / 32;       // parity bits of a slice's data-in half

  // RESETS
  logic core_rst_n;
  logic apb_rst_n;
  logic main0_rst_n;
  logic main1_rst_n;
  logic shadow0_rst_n;
  logic shadow1_rst_n;
  logic checker_rst_n;

  vpu_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_rst_n)
  );

  vpu_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .async_rst_n (presetn),
    .sync_rst_n  (apb_rst_n)
  );

  // One register per partition, placed at its reset pin.
  always_ff @(posedge clk) begin
    main0_rst_n <= core_rst_n;
    main1_rst_n <= core_rst_n;
    shadow0_rst_n <= core_rst_n;
    shadow1_rst_n <= core_rst_n;
    checker_rst_n <= core_rst_n;
  end

  // The partitions take the core reset through two registers, the one above and one at their
  // port, so their reset acts from the third clk edge after rst_n falls. The sequencer and the
  // core side of the APB registers stay in reset one edge longer than core_rst_n, through the
  // first edge of the partitions' reset, so that they never take a commit, flush, fault or
  // count that the checker formed from records of before the reset.
  logic core_rst_late_n;
  logic seq_rst_n;

  always_ff @(posedge clk)
    core_rst_late_n <= core_rst_n;

  assign seq_rst_n = core_rst_n & core_rst_late_n;

  // SEQUENCER
  logic              iss_valid;
  logic [63:0]       iss_op;
  logic [1:0]        iss_op_par;
  logic [2*W-1:0]    iss_din;
  logic [2*P-1:0]    iss_din_par;
  logic              iss_epoch;
  logic [2:0]        iss_store_distance;
  logic              shadow_valid;
  logic [63:0]       shadow_op;
  logic [1:0]        shadow_op_par;
  logic [2*W-1:0]    shadow_din;
  logic [2*P-1:0]    shadow_din_par;
  logic              shadow_epoch;
  logic [2:0]        shadow_store_distance;
  logic              shadow_load;
  logic              sq_ld_valid;
  logic [7:0]        sq_ld_line;
  logic              sq_commit;
  logic              commit_counted;
  logic              sq_flush;
  logic              sq_fatal;
  logic              seq_op_credit;
  logic              seq_din_credit;

  vpu_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk            (clk),
    .rst_n          (seq_rst_n),
    .scan_en        (scan_en),
    .op_valid       (op_valid),
    .op_data        (op_data),
    .op_credit      (seq_op_credit),
    .din_valid      (din_valid),
    .din_data       (din_data),
    .din_credit     (seq_din_credit),
    .iss_valid      (iss_valid),
    .iss_op         (iss_op),
    .iss_op_par     (iss_op_par),
    .iss_din        (iss_din),
    .iss_din_par    (iss_din_par),
    .iss_epoch      (iss_epoch),
    .iss_store_distance (iss_store_distance),
    .shadow_valid   (shadow_valid),
    .shadow_op      (shadow_op),
    .shadow_op_par  (shadow_op_par),
    .shadow_din     (shadow_din),
    .shadow_din_par (shadow_din_par),
    .shadow_epoch   (shadow_epoch),
    .shadow_store_distance (shadow_store_distance),
    .shadow_load    (shadow_load),
    .sq_ld_valid    (sq_ld_valid),
    .sq_ld_line     (sq_ld_line),
    .sq_commit      (sq_commit),
    .sq_flush       (sq_flush),
    .sq_fatal       (sq_fatal),
    .commit_counted (commit_counted)
  );

  // CREDIT OUTPUTS
  // Both credits are low from the moment rst_n is asserted: the synchronizer's output falls at
  // once, and the credit registers are cleared from the first clk edge on.
  assign op_credit = seq_op_credit & core_rst_n;
  assign din_credit = seq_din_credit & core_rst_n;

  // APB REGISTERS
  logic       sq_mismatch;
  logic       sq_corrected;
  logic [2:0] sq_retry_limit;
  logic       sq_fault_clear;
  logic [1:0] sq_inject_arm;
  logic       sq_inject_double;
  logic [2:0] sq_inject_count;
  logic [6:0] sq_inject_bit;
  logic       bank_inject_arm;
  logic       bank_inject_double;
  logic [5:0] bank_inject_bit;

  vpu_regs u_regs (
    .pclk               (pclk),
    .presetn            (apb_rst_n),
    .psel               (psel),
    .penable            (penable),
    .pwrite             (pwrite),
    .paddr              (paddr),
    .pwdata             (pwdata),
    .prdata             (prdata),
    .pready             (pready),
    .pslverr            (pslverr),
    .clk                (clk),
    .rst_n              (seq_rst_n),
    .sync_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .fault_mismatch     (fault_mismatch),
    .fault_fatal        (fault_fatal),
    .sq_mismatch        (sq_mismatch),
    .sq_corrected       (sq_corrected),
    .sq_commit          (commit_counted),
    .sq_retry_limit     (sq_retry_limit),
    .sq_fault_clear     (sq_fault_clear),
    .sq_inject_arm      (sq_inject_arm),
    .sq_inject_double   (sq_inject_double),
    .sq_inject_count    (sq_inject_count),
    .sq_inject_bit      (sq_inject_bit),
    .bank_inject_arm    (bank_inject_arm),
    .bank_inject_double (bank_inject_double),
    .bank_inject_bit    (bank_inject_bit)
  );

  // CHECKER OUTPUTS TO THE SLICES
  logic           cm_commit;
  logic           cm_flush;
  logic [2*W-1:0] ld_data;
  logic [2*C-1:0] ld_check;
  logic [2*W-1:0] shadow_ld_data;
  logic [2*C-1:0] shadow_ld_check;

  vpu_load_delay #(
    .LANES (LANES)
  ) u_load_delay (
    .clk          (clk),
    .scan_en      (scan_en),
    .shadow_load  (shadow_load),
    .ld_data_in   (ld_data),
    .ld_check_in  (ld_check),
    .ld_data_out  (shadow_ld_data),
    .ld_check_out (shadow_ld_check)
  );

  // MAIN COPY
  logic         m0_wr_valid;
  logic [2:0]   m0_wr_kind;
  logic [7:0]   m0_wr_addr;
  logic [W-1:0] m0_wr_data;
  logic [2:0]   m0_wr_flags;
  logic         m0_wr_epoch;
  logic         m1_wr_valid;
  logic [2:0]   m1_wr_kind;
  logic [7:0]   m1_wr_addr;
  logic [W-1:0] m1_wr_data;
  logic [2:0]   m1_wr_flags;
  logic         m1_wr_epoch;

  vpu_slice u_slice_main0 (
    .clk               (clk),
    .rst_n             (main0_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11:0]),
    .scan_out          (scan_out[11:0]),
    .iss_valid         (iss_valid),
    .iss_op            (iss_op),
    .iss_op_par        (iss_op_par),
    .iss_din           (iss_din[W-1:0]),
    .iss_din_par       (iss_din_par[P-1:0]),
    .iss_epoch         (iss_epoch),
    .iss_store_distance (iss_store_distance),
    .iss_inject_arm    (bank_inject_arm),
    .iss_inject_double (bank_inject_double),
    .iss_inject_bit    (bank_inject_bit),
    .ld_data           (ld_data[W-1:0]),
    .ld_check          (ld_check[C-1:0]),
    .cm_commit         (cm_commit),
    .cm_flush          (cm_flush),
    .wr_valid          (m0_wr_valid),
    .wr_kind           (m0_wr_kind),
    .wr_addr           (m0_wr_addr),
    .wr_data           (m0_wr_data),
    .wr_flags          (m0_wr_flags),
    .wr_epoch          (m0_wr_epoch)
  );

  vpu_slice u_slice_main1 (
    .clk               (clk),
    .rst_n             (main1_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[23:12]),
    .scan_out          (scan_out[23:12]),
    .iss_valid         (iss_valid),
    .iss_op            (iss_op),
    .iss_op_par        (iss_op_par),
    .iss_din           (iss_din[2*W-1:W]),
    .iss_din_par       (iss_din_par[2*P-1:P]),
    .iss_epoch         (iss_epoch),
    .iss_store_distance (iss_store_distance),
    .iss_inject_arm    (1'b0),
    .iss_inject_double (1'b0),
    .iss_inject_bit    (6'd0),
    .ld_data           (ld_data[2*W-1:W]),
    .ld_check          (ld_check[2*C-1:C]),
    .cm_commit         (cm_commit),
    .cm_flush          (cm_flush),
    .wr_valid          (m1_wr_valid),
    .wr_kind           (m1_wr_kind),
    .wr_addr           (m1_wr_addr),
    .wr_data           (m1_wr_data),
    .wr_flags          (m1_wr_flags),
    .wr_epoch          (m1_wr_epoch)
  );

  // SHADOW COPY
  logic         s0_wr_valid;
  logic [2:0]   s0_wr_kind;
  logic [7:0]   s0_wr_addr;
  logic [W-1:0] s0_wr_data;
  logic [2:0]   s0_wr_flags;
  logic         s0_wr_epoch;
  logic         s1_wr_valid;
  logic [2:0]   s1_wr_kind;
  logic [7:0]   s1_wr_addr;
  logic [W-1:0] s1_wr_data;
  logic [2:0]   s1_wr_flags;
  logic         s1_wr_epoch;

  vpu_slice u_slice_shadow0 (
    .clk               (clk),
    .rst_n             (shadow0_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[35:24]),
    .scan_out          (scan_out[35:24]),
    .iss_valid         (shadow_valid),
    .iss_op            (shadow_op),
    .iss_op_par        (shadow_op_par),
    .iss_din           (shadow_din[W-1:0]),
    .iss_din_par       (shadow_din_par[P-1:0]),
    .iss_epoch         (shadow_epoch),
    .iss_store_distance (shadow_store_distance),
    .iss_inject_arm    (1'b0),
    .iss_inject_double (1'b0),
    .iss_inject_bit    (6'd0),
    .ld_data           (shadow_ld_data[W-1:0]),
    .ld_check          (shadow_ld_check[C-1:0]),
    .cm_commit         (cm_commit),
    .cm_flush          (cm_flush),
    .wr_valid          (s0_wr_valid),
    .wr_kind           (s0_wr_kind),
    .wr_addr           (s0_wr_addr),
    .wr_data           (s0_wr_data),
    .wr_flags          (s0_wr_flags),
    .wr_epoch          (s0_wr_epoch)
  );

  vpu_slice u_slice_shadow1 (
    .clk               (clk),
    .rst_n             (shadow1_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[47:36]),
    .scan_out          (scan_out[47:36]),
    .iss_valid         (shadow_valid),
    .iss_op            (shadow_op),
    .iss_op_par        (shadow_op_par),
    .iss_din           (shadow_din[2*W-1:W]),
    .iss_din_par       (shadow_din_par[2*P-1:P]),
    .iss_epoch         (shadow_epoch),
    .iss_store_distance (shadow_store_distance),
    .iss_inject_arm    (1'b0),
    .iss_inject_double (1'b0),
    .iss_inject_bit    (6'd0),
    .ld_data           (shadow_ld_data[2*W-1:W]),
    .ld_check          (shadow_ld_check[2*C-1:C]),
    .cm_commit         (cm_commit),
    .cm_flush          (cm_flush),
    .wr_valid          (s1_wr_valid),
    .wr_kind           (s1_wr_kind),
    .wr_addr           (s1_wr_addr),
    .wr_data           (s1_wr_data),
    .wr_flags          (s1_wr_flags),
    .wr_epoch          (s1_wr_epoch)
  );

  // CHECKER
  vpu_checker u_checker (
    .clk              (clk),
    .rst_n            (checker_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[55:48]),
    .scan_out         (scan_out[55:48]),
    .m0_wr_valid      (m0_wr_valid),
    .m0_wr_kind       (m0_wr_kind),
    .m0_wr_addr       (m0_wr_addr),
    .m0_wr_data       (m0_wr_data),
    .m0_wr_flags      (m0_wr_flags),
    .m0_wr_epoch      (m0_wr_epoch),
    .m1_wr_valid      (m1_wr_valid),
    .m1_wr_kind       (m1_wr_kind),
    .m1_wr_addr       (m1_wr_addr),
    .m1_wr_data       (m1_wr_data),
    .m1_wr_flags      (m1_wr_flags),
    .m1_wr_epoch      (m1_wr_epoch),
    .s0_wr_valid      (s0_wr_valid),
    .s0_wr_kind       (s0_wr_kind),
    .s0_wr_addr       (s0_wr_addr),
    .s0_wr_data       (s0_wr_data),
    .s0_wr_flags      (s0_wr_flags),
    .s0_wr_epoch      (s0_wr_epoch),
    .s1_wr_valid      (s1_wr_valid),
    .s1_wr_kind       (s1_wr_kind),
    .s1_wr_addr       (s1_wr_addr),
    .s1_wr_data       (s1_wr_data),
    .s1_wr_flags      (s1_wr_flags),
    .s1_wr_epoch      (s1_wr_epoch),
    .cm_commit        (cm_commit),
    .cm_flush         (cm_flush),
    .sq_commit        (sq_commit),
    .sq_flush         (sq_flush),
    .sq_fatal         (sq_fatal),
    .sq_mismatch      (sq_mismatch),
    .sq_corrected     (sq_corrected),
    .sq_ld_valid      (sq_ld_valid),
    .sq_ld_line       (sq_ld_line),
    .sq_retry_limit   (sq_retry_limit),
    .sq_fault_clear   (sq_fault_clear),
    .sq_inject_arm    (sq_inject_arm),
    .sq_inject_double (sq_inject_double),
    .sq_inject_count  (sq_inject_count),
    .sq_inject_bit    (sq_inject_bit),
    .ld_data          (ld_data),
    .ld_check         (ld_check),
    .res_valid        (res_valid),
    .res_data         (res_data),
    .fault_mismatch   (fault_mismatch),
    .fault_fatal      (fault_fatal)
  );

  // TOP-LEVEL SCAN
  // The top's own chains, 23 on clk (56 to 78) and one on pclk (79), are stitched after
  // layout. Until then their outputs are held low.
  assign scan_out[79:56] = 24'd0;

endmodule
