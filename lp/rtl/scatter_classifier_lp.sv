// One tap of the darkfield defect-scatter classifier, with single-port partial-sum and line memories.
module scatter_classifier_lp #(
  parameter int KERNEL_WIDTH = 4
) (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,

  input  logic         pix_valid,
  output logic         pix_ready,
  input  logic [97:0]  pix_data,

  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [127:0] rec_data,

  input  logic [7:0]   s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [7:0]   s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  import sc_pkg::*;

  localparam int COEFS = ROWS * KERNEL_WIDTH;
  localparam int SETTINGS_BITS = 9 + 5 + THRESHOLD_BITS + COEFS * COEF_BITS + 16 + 32 + CLASS_LIMITS * 12;

  // RESETS
  logic core_rst_n;
  logic axi_core_rst_n;

  reset_sync u_core_reset (
    .clk         (clk),
    .raw_reset_n (rst_n),
    .scan_mode   (scan_mode),
    .reset_n     (core_rst_n)
  );

  reset_sync u_axi_reset (
    .clk         (axi_clk),
    .raw_reset_n (axi_rst_n),
    .scan_mode   (scan_mode),
    .reset_n     (axi_core_rst_n)
  );

  // ADVANCE
  logic beat_held;
  logic sweep_busy;
  logic advance;

  assign advance = beat_held & ~sweep_busy;

  // INPUT STAGE
  logic                     clear_done;
  logic                     in_valid;
  logic [STAGES*PIXEL_BITS-1:0] in_pixels;
  logic [8:0]               in_column;
  logic                     in_fill;
  logic                     in_frame_first;
  logic                     in_image_first;
  logic [LINE_BITS-1:0]     in_line;
  logic                     take_snapshot;
  logic                     take_image_snapshot;
  logic [31:0]              framing_errors;
  logic [31:0]              dropped_beats;
  logic [31:0]              lines_accepted;

  input_stage u_input (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .pix_valid           (pix_valid),
    .pix_ready           (pix_ready),
    .pix_data            (pix_data),
    .clear_done          (clear_done),
    .advance             (advance),
    .beat_held           (beat_held),
    .out_valid           (in_valid),
    .out_pixels          (in_pixels),
    .out_column          (in_column),
    .out_fill            (in_fill),
    .out_frame_first     (in_frame_first),
    .out_image_first     (in_image_first),
    .out_line            (in_line),
    .take_snapshot       (take_snapshot),
    .take_image_snapshot (take_image_snapshot),
    .framing_errors      (framing_errors),
    .dropped_beats       (dropped_beats),
    .lines_accepted      (lines_accepted)
  );

  // TDI ACCUMULATOR
  logic                 tdi_valid;
  logic [SUM_BITS-1:0]  tdi_sum;
  logic [8:0]           tdi_column;
  logic                 tdi_fill;
  logic                 tdi_image_first;
  logic [LINE_BITS-1:0] tdi_line;

  tdi_accumulator u_tdi (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .advance         (advance),
    .in_valid        (in_valid),
    .in_pixels       (in_pixels),
    .in_column       (in_column),
    .in_fill         (in_fill),
    .in_image_first  (in_image_first),
    .in_line         (in_line),
    .out_valid       (tdi_valid),
    .out_sum         (tdi_sum),
    .out_column      (tdi_column),
    .out_fill        (tdi_fill),
    .out_image_first (tdi_image_first),
    .out_line        (tdi_line)
  );

  // SETTINGS
  logic [SETTINGS_BITS-1:0] axi_settings;
  logic [8:0]               set_block_lines;
  logic [4:0]               set_filter_shift;
  logic [THRESHOLD_BITS-1:0] set_threshold;
  logic [COEFS*COEF_BITS-1:0] set_coefficients;
  logic [15:0]              set_size_k;
  logic [31:0]              set_size_i0;
  logic [CLASS_LIMITS*12-1:0] set_class_limits;

  frame_settings #(
    .SETTINGS_BITS (SETTINGS_BITS)
  ) u_settings (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .take_snapshot       (take_snapshot),
    .take_image_snapshot (take_image_snapshot),
    .axi_settings        (axi_settings),
    .frame_settings      ({set_block_lines, set_filter_shift, set_threshold, set_coefficients,
                           set_size_k, set_size_i0, set_class_limits})
  );

  // BACKGROUND
  logic                  bg_valid;
  logic [PIXEL_BITS-1:0] bg_pixel;
  logic [8:0]            bg_column;
  logic                  bg_fill;
  logic                  bg_image_first;
  logic [LINE_BITS-1:0]  bg_line;
  logic [sc_pkg::BANDS*sc_pkg::BIN_BITS-1:0] band_medians;

  background u_background (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .advance         (advance),
    .clear_done      (clear_done),
    .block_lines     (set_block_lines),
    .in_valid        (tdi_valid),
    .in_sum          (tdi_sum),
    .in_column       (tdi_column),
    .in_fill         (tdi_fill),
    .in_image_first  (tdi_image_first),
    .in_line         (tdi_line),
    .out_valid       (bg_valid),
    .out_pixel       (bg_pixel),
    .out_column      (bg_column),
    .out_fill        (bg_fill),
    .out_image_first (bg_image_first),
    .out_line        (bg_line),
    .medians         (band_medians)
  );

  // MATCHED FILTER
  logic                   filt_valid;
  logic [FILTER_BITS-1:0] filt_value;
  logic [8:0]             filt_column;
  logic                   filt_in_frame;
  logic                   filt_image_first;
  logic [LINE_BITS-1:0]   filt_line;
  logic [LABEL_BITS-1:0]  label_up;
  logic [LABEL_BITS-1:0]  label_up_right;
  logic [LABEL_BITS-1:0]  label_write;

  matched_filter #(
    .KERNEL_WIDTH (KERNEL_WIDTH)
  ) u_filter (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .advance         (advance),
    .coefficients    (set_coefficients),
    .shift           (set_filter_shift),
    .in_valid        (bg_valid),
    .in_pixel        (bg_pixel),
    .in_column       (bg_column),
    .in_fill         (bg_fill),
    .in_image_first  (bg_image_first),
    .in_line         (bg_line),
    .out_valid       (filt_valid),
    .out_value       (filt_value),
    .out_column      (filt_column),
    .out_in_frame    (filt_in_frame),
    .out_image_first (filt_image_first),
    .out_line        (filt_line),
    .label_up        (label_up),
    .label_up_right  (label_up_right),
    .label_write     (label_write)
  );

  // SEGMENTER
  logic                  blob_valid;
  logic [31:0]           blob_intensity;
  logic [15:0]           blob_count;
  logic [15:0]           blob_peak;
  logic [8:0]            blob_column_first;
  logic [8:0]            blob_column_last;
  logic [LINE_BITS-1:0]  blob_line_first;
  logic [LINE_BITS-1:0]  blob_line_last;
  logic [FLAG_BITS-1:0]  blob_flags;
  logic                  size_load;
  logic                  record_credit;
  logic [31:0]           dropped_runs;

  segmenter u_segmenter (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .advance           (advance),
    .sweep_busy        (sweep_busy),
    .threshold         (set_threshold),
    .in_valid          (filt_valid),
    .in_value          (filt_value),
    .in_column         (filt_column),
    .in_in_frame       (filt_in_frame),
    .in_image_first    (filt_image_first),
    .in_line           (filt_line),
    .label_up          (label_up),
    .label_up_right    (label_up_right),
    .label_write       (label_write),
    .size_load         (size_load),
    .record_credit     (record_credit),
    .blob_valid        (blob_valid),
    .blob_intensity    (blob_intensity),
    .blob_count        (blob_count),
    .blob_peak         (blob_peak),
    .blob_column_first (blob_column_first),
    .blob_column_last  (blob_column_last),
    .blob_line_first   (blob_line_first),
    .blob_line_last    (blob_line_last),
    .blob_flags        (blob_flags),
    .dropped_runs      (dropped_runs)
  );

  // SIZE ESTIMATOR
  logic                   sized_valid;
  logic [RECORD_BITS-1:0] sized_record;

  size_estimator u_sizer (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .size_load         (size_load),
    .size_k            (set_size_k),
    .size_i0           (set_size_i0),
    .class_limits      (set_class_limits),
    .blob_valid        (blob_valid),
    .blob_intensity    (blob_intensity),
    .blob_count        (blob_count),
    .blob_peak         (blob_peak),
    .blob_column_first (blob_column_first),
    .blob_column_last  (blob_column_last),
    .blob_line_first   (blob_line_first),
    .blob_line_last    (blob_line_last),
    .blob_flags        (blob_flags),
    .out_valid         (sized_valid),
    .out_record        (sized_record)
  );

  // RECORD QUEUE
  logic [31:0] records_sent;

  record_queue u_records (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .in_valid      (sized_valid),
    .in_record     (sized_record),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready),
    .rec_data      (rec_data),
    .record_credit (record_credit),
    .records_sent  (records_sent)
  );

  // REGISTERS
  axi_registers #(
    .KERNEL_WIDTH  (KERNEL_WIDTH),
    .SETTINGS_BITS (SETTINGS_BITS)
  ) u_registers (
    .axi_clk        (axi_clk),
    .axi_rst_n      (axi_core_rst_n),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .settings       (axi_settings),
    .clear_done     (clear_done),
    .framing_errors (framing_errors),
    .dropped_beats  (dropped_beats),
    .dropped_runs   (dropped_runs),
    .lines_accepted (lines_accepted),
    .records_sent   (records_sent),
    .band_medians   (band_medians)
  );

  // SCAN
  // The chains are stitched after placement; until then the outputs are held low.
  assign scan_out = 8'd0;

endmodule
