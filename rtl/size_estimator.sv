// Diameter and size class of each retired blob, assembled into its record.
module size_estimator (
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         scan_en,

  input  logic                                         size_load,
  input  logic [15:0]                                  size_k,
  input  logic [31:0]                                  size_i0,
  input  logic [sc_pkg::CLASS_LIMITS*12-1:0]           class_limits,

  input  logic                                         blob_valid,
  input  logic [31:0]                                  blob_intensity,
  input  logic [15:0]                                  blob_count,
  input  logic [15:0]                                  blob_peak,
  input  logic [8:0]                                   blob_column_first,
  input  logic [8:0]                                   blob_column_last,
  input  logic [sc_pkg::LINE_BITS-1:0]                 blob_line_first,
  input  logic [sc_pkg::LINE_BITS-1:0]                 blob_line_last,
  input  logic [sc_pkg::FLAG_BITS-1:0]                 blob_flags,

  output logic                                         out_valid,
  output logic [sc_pkg::RECORD_BITS-1:0]               out_record
);

  import sc_pkg::CLASS_LIMITS;
  import sc_pkg::LINE_BITS;
  import sc_pkg::FLAG_BITS;
  import sc_pkg::RECORD_BITS;

  localparam int LIMIT_BITS = 12;
  localparam int DIAMETER_BITS = 12;
  localparam int CLASS_BITS = 3;

  // Record fields that pass through unchanged, in record order from bit 15 up
  localparam int FIELD_BITS = RECORD_BITS - DIAMETER_BITS - CLASS_BITS;

  // The product K x ANTILOG is cut at this bit into two partial products
  localparam int SPLIT = 6;

  // Diameter = K x ANTILOG / 2^(ROOT_SHIFT - qi)
  localparam int ROOT_SHIFT = 18;

  // WORKING COPIES
  logic                               settings_clk;
  logic [15:0]                        working_k;
  logic [31:0]                        working_i0;
  logic [CLASS_LIMITS*LIMIT_BITS-1:0] working_limits;

  clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (size_load),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    working_k <= size_k;
    working_i0 <= size_i0;
    working_limits <= class_limits;
  end

  // VALID BITS
  logic first_valid;
  logic second_valid;
  logic third_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      third_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      first_valid <= blob_valid;
      second_valid <= first_valid;
      third_valid <= second_valid;
      out_valid <= third_valid;
    end
  end

  // STAGE CLOCKS
  logic first_clk;
  logic second_clk;
  logic third_clk;
  logic out_clk;

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (blob_valid),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (first_valid),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  clock_gate u_third_gate (
    .clk         (clk),
    .enable      (second_valid),
    .test_enable (scan_en),
    .gated_clk   (third_clk)
  );

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (third_valid),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  // PASS-THROUGH FIELDS
  logic [FIELD_BITS-1:0] blob_fields;
  logic [FIELD_BITS-1:0] first_fields;
  logic [FIELD_BITS-1:0] second_fields;
  logic [FIELD_BITS-1:0] third_fields;

  assign blob_fields = {blob_flags, blob_line_last, blob_line_first, blob_column_last, blob_column_first,
                        blob_peak, blob_count, blob_intensity};

  // STAGE 1: DIFFERENCE AND LEADING ONE
  logic [32:0] difference;
  logic [31:0] ones_above;
  logic [31:0] leading_one;
  logic [37:0] difference_padded;
  logic [4:0]  exponent;
  logic [5:0]  mantissa;
  logic        positive;

  assign difference = {1'b0, blob_intensity} - {1'b0, working_i0};
  assign positive = !difference[32] && (difference[31:0] != '0);
  assign difference_padded = {difference[31:0], 6'd0};

  // The leading one is found in parallel, not by a priority chain, to keep the subtract and search in one cycle
  always_comb begin
    for (int position = 0; position < 32; position++) begin
      ones_above[position] = |(difference[31:0] >> (position + 1));
      leading_one[position] = difference[position] && !ones_above[position];
    end
  end

  always_comb begin
    exponent = '0;
    mantissa = '0;
    for (int position = 0; position < 32; position++) begin
      exponent = exponent | (leading_one[position] ? 5'(position) : 5'd0);
      mantissa = mantissa | (leading_one[position] ? difference_padded[position +: 6] : 6'd0);
    end
  end

  logic       first_positive;
  logic [4:0] first_exponent;
  logic [5:0] first_mantissa;

  always_ff @(posedge first_clk) begin
    first_positive <= positive;
    first_exponent <= exponent;
    first_mantissa <= mantissa;
    first_fields <= blob_fields;
  end

  // STAGE 2: LOG AND DIVISION BY SIX
  logic [5:0]  log_fraction;
  logic [10:0] log_value;
  logic [8:0]  root_log;

  size_log_table u_log (
    .index (first_mantissa),
    .value (log_fraction)
  );

  // 683 / 4096 stands for 1/6
  assign log_value = {first_exponent, log_fraction};
  assign root_log = 9'((21'(log_value) * 21'd683) >> 12);

  logic       second_positive;
  logic [8:0] second_root_log;

  always_ff @(posedge second_clk) begin
    second_positive <= first_positive;
    second_root_log <= root_log;
    second_fields <= first_fields;
  end

  // STAGE 3: ANTILOG AND PARTIAL PRODUCTS
  logic [10:0]          antilog;
  logic [10:0]          root_mantissa;
  logic [SPLIT+15:0]    product_low;
  logic [20:0]          product_high;

  size_antilog_table u_antilog (
    .index (second_root_log[5:0]),
    .value (antilog)
  );

  // A blob at or below I0 gets a zero product, which gives d = 0 and compares every limit with 0
  assign root_mantissa = second_positive ? antilog : 11'd0;
  assign product_low = (SPLIT + 16)'(working_k) * (SPLIT + 16)'(root_mantissa[SPLIT-1:0]);
  assign product_high = 21'(working_k) * 21'(root_mantissa[10:SPLIT]);

  logic [SPLIT+15:0] third_product_low;
  logic [20:0]       third_product_high;
  logic [2:0]        third_root_exponent;

  always_ff @(posedge third_clk) begin
    third_product_low <= product_low;
    third_product_high <= product_high;
    third_root_exponent <= second_root_log[8:6];
    third_fields <= second_fields;
  end

  // STAGE 4: DIAMETER AND CLASS
  logic [26:0]              product;
  logic [4:0]               diameter_shift;
  logic [26:0]              diameter_full;
  logic [DIAMETER_BITS-1:0] diameter;
  logic [CLASS_LIMITS-1:0]  limit_reached;
  logic [CLASS_BITS-1:0]    size_class;

  assign product = {third_product_high, SPLIT'(0)} + 27'(third_product_low);
  assign diameter_shift = 5'(ROOT_SHIFT) - 5'(third_root_exponent);
  assign diameter_full = product >> diameter_shift;
  assign diameter = (diameter_full >= 27'(1 << DIAMETER_BITS)) ? '1 : diameter_full[DIAMETER_BITS-1:0];

  // d >= limit is tested as product >= limit x 2^shift, which holds for the saturated d too, since limits are below 4096
  always_comb begin
    for (int limit = 0; limit < CLASS_LIMITS; limit++) begin
      limit_reached[limit] = 30'(product) >= (30'(working_limits[LIMIT_BITS*limit +: LIMIT_BITS]) << diameter_shift);
    end
  end

  always_comb begin
    size_class = '0;
    for (int limit = 0; limit < CLASS_LIMITS; limit++) begin
      size_class = size_class + CLASS_BITS'(limit_reached[limit]);
    end
  end

  always_ff @(posedge out_clk) begin
    out_record <= {third_fields, diameter, size_class};
  end

  // CHECKS
  // Working copies change only between frames, when no blob is in flight
  load_between_frames: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(size_load && (blob_valid || first_valid || second_valid || third_valid)));

endmodule
