// Matched filter with paired line buffers, exact carry-save sum, rounding shift and saturation.
module matched_filter #(
  parameter int KERNEL_WIDTH = 5
) (
  input  logic                                                         clk,
  input  logic                                                         rst_n,
  input  logic                                                         scan_en,
  input  logic                                                         advance,

  input  logic [sc_pkg::ROWS*KERNEL_WIDTH*sc_pkg::COEF_BITS-1:0]       coefficients,
  input  logic [4:0]                                                   shift,

  input  logic                                                         in_valid,
  input  logic [sc_pkg::PIXEL_BITS-1:0]                                in_pixel,
  input  logic [8:0]                                                   in_column,
  input  logic                                                         in_fill,
  input  logic                                                         in_image_first,
  input  logic [sc_pkg::LINE_BITS-1:0]                                 in_line,

  output logic                                                         out_valid,
  output logic [sc_pkg::FILTER_BITS-1:0]                               out_value,
  output logic [8:0]                                                   out_column,
  output logic                                                         out_in_frame,
  output logic                                                         out_image_first,
  output logic [sc_pkg::LINE_BITS-1:0]                                 out_line,

  output logic [sc_pkg::LABEL_BITS-1:0]                                label_up,
  output logic [sc_pkg::LABEL_BITS-1:0]                                label_up_right,
  input  logic [sc_pkg::LABEL_BITS-1:0]                                label_write
);

  import sc_pkg::COLUMNS;
  import sc_pkg::ROWS;
  import sc_pkg::PIXEL_BITS;
  import sc_pkg::COEF_BITS;
  import sc_pkg::LINE_BITS;
  import sc_pkg::FILTER_BITS;
  import sc_pkg::LABEL_BITS;
  import sc_pkg::LABEL_DELAY;

  localparam int TAPS = ROWS * KERNEL_WIDTH;
  localparam int HALF_WIDTH = KERNEL_WIDTH / 2;          // taps left of the centre
  localparam int RIGHT = KERNEL_WIDTH - 1 - HALF_WIDTH;  // taps right of the centre

  // Product and sum registers in filter_tree
  localparam int TREE_STAGES = 2;

  // A column reaches the output register RIGHT + TREE_STAGES + 1 advances after it entered
  // the window, the segmenter takes it at the next advance and returns its label
  // LABEL_DELAY advances later, so the label is there LABEL_READY advances after entry.
  localparam int LABEL_READY = RIGHT + TREE_STAGES + 1 + LABEL_DELAY;

  // A column enters the window two advances after the line buffers were read for it. The
  // line0 pair of columns 2w and 2w+1 is written at the first odd column after the label of
  // 2w+1 is there, which is PAIR_WRITE advances after the pair was read at column 2w
  // (13 for every kernel width from 4 to 6).
  localparam int PAIR_WRITE = LABEL_READY + 4 + (LABEL_READY + 1) % 2;
  localparam int ODD_POSITION = PAIR_WRITE - 4;              // window position of 2w+1 at the write
  localparam int WRITE_DELAY = ODD_POSITION - KERNEL_WIDTH + 1;
  localparam int LABEL_LAG = PAIR_WRITE - 4 - LABEL_READY;    // advances since the label of 2w+1 came
  localparam int POSITIONS = ODD_POSITION + 2;
  localparam int NEWEST = KERNEL_WIDTH - 1;

  // Labels from the window entry to the output register
  localparam int LABEL_STAGES = RIGHT + TREE_STAGES + 1;

  logic advance_clk;

  clock_gate u_advance_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (advance_clk)
  );

  // INPUT STAGE
  // Both line buffers are read at the edge that takes an even column of the newest row.
  logic                  input_valid;
  logic [8:0]            input_column;
  logic [PIXEL_BITS-1:0] input_pixel;

  always_ff @(posedge advance_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= in_valid;
    end
  end

  always_ff @(posedge advance_clk) begin
    input_column <= in_column;
    input_pixel <= in_pixel;
  end

  // PAIR STAGE
  // DOUT goes into the capture registers with nothing in front, at the advance after the
  // read. They hold the pair for one more advance, when the odd column takes its half.
  logic                  pair_valid;
  logic [8:0]            pair_column;
  logic [PIXEL_BITS-1:0] pair_pixel;
  logic                  capture_enable;
  logic                  capture_clk;
  logic [63:0]           line0_read;
  logic [63:0]           line1_read;
  logic [63:0]           line0_pair;
  logic [1:0][23:0]      line1_pair;
  logic [31:0]           line0_column;
  logic [23:0]           line1_column;

  always_ff @(posedge advance_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= input_valid;
    end
  end

  always_ff @(posedge advance_clk) begin
    pair_column <= input_column;
    pair_pixel <= input_pixel;
  end

  assign capture_enable = advance && input_valid && !input_column[0];

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    line0_pair <= line0_read;
    line1_pair <= {line1_read[55:32], line1_read[23:0]};
  end

  assign line0_column = pair_column[0] ? line0_pair[63:32] : line0_pair[31:0];
  assign line1_column = line1_pair[pair_column[0]];

  // ROW TAGS
  // The centre row is two rows behind the newest. Its tags move up at the newest
  // row's last column and stay put while its own columns pass the window and the tree.
  logic                 row_tags_enable;
  logic                 previous_in_frame;
  logic                 previous_image_first;
  logic [LINE_BITS-1:0] previous_line;
  logic                 centre_in_frame;
  logic                 centre_image_first;
  logic [LINE_BITS-1:0] centre_line;

  assign row_tags_enable = in_valid && in_column == 9'(COLUMNS - 1);

  always_ff @(posedge advance_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_in_frame <= 1'b0;
      previous_image_first <= 1'b0;
      centre_in_frame <= 1'b0;
      centre_image_first <= 1'b0;
    end else if (row_tags_enable) begin
      previous_in_frame <= !in_fill;
      previous_image_first <= in_image_first;
      centre_in_frame <= previous_in_frame;
      centre_image_first <= previous_image_first;
    end
  end

  always_ff @(posedge advance_clk) begin
    if (row_tags_enable) begin
      previous_line <= in_line;
      centre_line <= previous_line;
    end
  end

  // WINDOW POSITIONS
  // Position p holds the column that entered the window p advances ago. Position 0 is
  // the newest window column and RIGHT the centre. The valid bits go on through the tree
  // stages to the output register and the line0 write, so each stage reads its own.
  logic [POSITIONS-1:0]  position_valid;
  logic [RIGHT:0][8:0]   position_column;
  logic [8:0]            next_centre;
  logic [HALF_WIDTH-1:0] left_enable;
  logic [RIGHT-1:0]      right_enable;

  assign next_centre = position_column[RIGHT-1];

  always_ff @(posedge advance_clk or negedge rst_n) begin
    if (!rst_n) begin
      position_valid <= '0;
    end else begin
      position_valid <= {position_valid[POSITIONS-2:0], pair_valid};
    end
  end

  always_ff @(posedge advance_clk) begin
    position_column <= {position_column[RIGHT-1:0], pair_column};
  end

  // Taps whose column lies outside the line read as zero
  always_ff @(posedge advance_clk) begin
    for (int tap = 0; tap < HALF_WIDTH; tap++) begin
      left_enable[tap] <= next_centre >= 9'(HALF_WIDTH - tap);
    end
    for (int index = 0; index < RIGHT; index++) begin
      right_enable[index] <= next_centre <= 9'(COLUMNS - 2 - index);
    end
  end

  // WORKING SETTINGS
  // Loaded as the first image line of a frame takes the centre of the window at column 0,
  // so every output centred on an image line of that frame uses its settings. The new
  // shift also reaches the output stage at once, while the beats still in the tree are
  // centred on the fill line above.
  logic                                 load_settings;
  logic                                 settings_clk;
  logic [TAPS-1:0][COEF_BITS-1:0]       coefficient_working;
  logic [4:0]                           shift_working;

  assign load_settings = advance && position_valid[RIGHT-1] && next_centre == 9'd0 && centre_image_first;

  clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (load_settings),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    coefficient_working <= coefficients;
    shift_working <= shift;
  end

  // WINDOW
  logic [ROWS-1:0][PIXEL_BITS-1:0] column_in;
  logic [TAPS-1:0][PIXEL_BITS-1:0] taps;
  logic [PIXEL_BITS-1:0]           delayed_newest;
  logic [PIXEL_BITS-1:0]           delayed_previous;

  // line0 holds rows r-1 (bits 11:0) and r-2, line1 rows r-3 and r-4
  assign column_in = {pair_pixel, line0_column[11:0], line0_column[23:12], line1_column[11:0], line1_column[23:12]};

  filter_window #(
    .KERNEL_WIDTH (KERNEL_WIDTH),
    .WRITE_DELAY  (WRITE_DELAY)
  ) u_window (
    .clk              (clk),
    .scan_en          (scan_en),
    .advance          (advance),
    .column_in        (column_in),
    .taps             (taps),
    .delayed_newest   (delayed_newest),
    .delayed_previous (delayed_previous)
  );

  // PRODUCTS AND SUM
  logic [TAPS-1:0][COEF_BITS-1:0] tap_coefficients;
  logic [22:0]                    rounding;
  logic                           large_shift;
  logic [23:0]                    tree_sum;

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    for (genvar tap = 0; tap < KERNEL_WIDTH; tap++) begin : g_tap
      localparam int INDEX = KERNEL_WIDTH * row + tap;

      if (tap < HALF_WIDTH) begin : g_left
        assign tap_coefficients[INDEX] = coefficient_working[INDEX] & {COEF_BITS{left_enable[tap]}};
      end else if (tap > HALF_WIDTH) begin : g_right
        assign tap_coefficients[INDEX] = coefficient_working[INDEX] & {COEF_BITS{right_enable[tap - HALF_WIDTH - 1]}};
      end else begin : g_centre
        assign tap_coefficients[INDEX] = coefficient_working[INDEX];
      end
    end
  end

  // Shifts of 24 and more give 0 for every sum, and take no rounding bit
  assign large_shift = shift_working >= 5'd24;

  always_comb begin
    rounding = '0;
    if (shift_working != 5'd0 && !large_shift) begin
      rounding = 23'd1 << (shift_working - 5'd1);
    end
  end

  filter_tree #(
    .TAPS (TAPS)
  ) u_tree (
    .clk          (clk),
    .scan_en      (scan_en),
    .advance      (advance),
    .pixels       (taps),
    .coefficients (tap_coefficients),
    .rounding     (rounding),
    .sum          (tree_sum)
  );

  logic       sum_valid;
  logic [8:0] product_column;
  logic [8:0] sum_column;

  assign sum_valid = position_valid[RIGHT + TREE_STAGES];

  always_ff @(posedge advance_clk) begin
    product_column <= position_column[RIGHT];
    sum_column <= product_column;
  end

  // SHIFT AND SATURATION
  logic signed [23:0]      shifted;
  logic                    positive_overflow;
  logic                    negative_overflow;
  logic [FILTER_BITS-1:0]  scaled;

  assign shifted = signed'(tree_sum) >>> shift_working;
  assign positive_overflow = !shifted[23] && |shifted[22:15];
  assign negative_overflow = shifted[23] && !(&shifted[22:15]);

  always_comb begin
    if (large_shift) begin
      scaled = '0;
    end else if (positive_overflow) begin
      scaled = 16'h7fff;
    end else if (negative_overflow) begin
      scaled = 16'h8000;
    end else begin
      scaled = shifted[15:0];
    end
  end

  // OUTPUT REGISTERS
  logic first_column;

  assign first_column = sum_valid && sum_column == 9'd0;

  assign out_valid = position_valid[RIGHT + TREE_STAGES + 1];

  always_ff @(posedge advance_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_in_frame <= 1'b0;
      out_image_first <= 1'b0;
    end else if (first_column) begin
      out_in_frame <= centre_in_frame;
      out_image_first <= centre_image_first;
    end
  end

  always_ff @(posedge advance_clk) begin
    out_value <= scaled;
    out_column <= sum_column;
    if (first_column) begin
      out_line <= centre_line;
    end
  end

  // LABELS
  // label_up_right is the label of the next column, which entered the window one advance later.
  logic [LABEL_STAGES-1:0][LABEL_BITS-1:0] label_delay;

  always_ff @(posedge advance_clk) begin
    label_delay <= {label_delay[LABEL_STAGES-2:0], line0_column[31:24]};
    label_up <= label_delay[LABEL_STAGES-1];
    label_up_right <= sum_column == 9'(COLUMNS - 1) ? '0 : label_delay[LABEL_STAGES-2];
  end

  // LINE0 PAIR
  // The segmenter returns one label per advance, so the labels of 2w and 2w+1 and the
  // rows of 2w are kept until the pair is written.
  logic [1:0][LABEL_BITS-1:0]   label_history;
  logic [LABEL_BITS-1:0]        odd_label;
  logic [LABEL_BITS-1:0]        even_label;
  logic [1:0][PIXEL_BITS-1:0]   even_rows;

  always_ff @(posedge advance_clk) begin
    label_history <= {label_history[0], label_write};
    even_rows <= {delayed_previous, delayed_newest};
  end

  if (LABEL_LAG == 0) begin : g_label_now
    assign odd_label = label_write;
  end else begin : g_label_held
    assign odd_label = label_history[0];
  end

  assign even_label = label_history[LABEL_LAG];

  // LINE BUFFERS
  // Each row moves one word place down per line. The line1 pair is written with rows r-2
  // and r-3 at column 2w+3, when 2w is the newest window column and 2w+1 is in the pair
  // stage. The line0 pair carries rows r and r-1 with both labels.
  logic        read_pair;
  logic        line0_write;
  logic        line1_write;
  logic        line0_enable;
  logic        line1_enable;
  logic [7:0]  line0_write_address;
  logic [7:0]  line0_address;
  logic [7:0]  line1_address;
  logic [63:0] line0_write_data;
  logic [63:0] line1_write_data;
  logic [15:0] unused_line1_spare;

  assign read_pair = in_valid && !in_column[0];
  assign line0_write = in_valid && in_column[0] && position_valid[ODD_POSITION + 1] && position_valid[ODD_POSITION];
  assign line1_write = in_valid && in_column[0] && position_valid[0] && pair_valid;
  assign line0_enable = advance && (read_pair || line0_write);
  assign line1_enable = advance && (read_pair || line1_write);

  assign line0_write_address = in_column[8:1] - 8'((PAIR_WRITE - 1) / 2);
  assign line0_address = in_column[0] ? line0_write_address : in_column[8:1];
  assign line1_address = in_column[0] ? pair_column[8:1] : in_column[8:1];

  assign line0_write_data = {odd_label, delayed_previous, delayed_newest, even_label, even_rows};
  assign line1_write_data = {8'd0, column_in[1], column_in[2],
                             8'd0, taps[KERNEL_WIDTH + NEWEST], taps[2*KERNEL_WIDTH + NEWEST]};
  assign unused_line1_spare = {line1_read[63:56], line1_read[31:24]};

  sram_1p_256x64 u_line0 (
    .clk          (clk),
    .enable       (line0_enable),
    .read_enable  (read_pair),
    .write_enable (line0_write),
    .address      (line0_address),
    .write_data   (line0_write_data),
    .read_data    (line0_read)
  );

  sram_1p_256x64 u_line1 (
    .clk          (clk),
    .enable       (line1_enable),
    .read_enable  (read_pair),
    .write_enable (line1_write),
    .address      (line1_address),
    .write_data   (line1_write_data),
    .read_data    (line1_read)
  );

  // CHECKS
  logic in_reset;

  assign in_reset = !rst_n;

  line_read_even : assert property (@(posedge clk) disable iff (in_reset)
    advance && read_pair |-> !in_column[0])
    else $error("filter: line buffer pair read at odd column %0d", in_column);

  line_write_odd : assert property (@(posedge clk) disable iff (in_reset)
    advance && (line0_write || line1_write) |-> in_column[0])
    else $error("filter: line buffer pair written at even column %0d", in_column);

  // The segmenter presents the label of column out_column - LABEL_DELAY
  line0_pair_labelled : assert property (@(posedge clk) disable iff (in_reset)
    line0_enable && line0_write |->
      out_valid && 9'(out_column - 9'(LABEL_DELAY) - {line0_address, 1'b1}) inside {[9'd0 : 9'd1]})
    else $error("filter: line0 pair %0d written before the label of its odd column", line0_address);

  line1_pair_formed : assert property (@(posedge clk) disable iff (in_reset)
    line1_enable && line1_write |-> position_column[0] == {line1_address, 1'b0} && pair_column == {line1_address, 1'b1})
    else $error("filter: line1 pair %0d written with columns %0d and %0d", line1_address, position_column[0], pair_column);

  // Every pair word is written exactly once between two reads of it
  logic [1:0]       buffer_enable;
  logic [1:0]       buffer_write;
  logic [1:0][7:0]  buffer_address;
  logic [1:0][255:0] pair_read;
  logic [1:0][255:0] pair_written;

  assign buffer_enable = {line1_enable, line0_enable};
  assign buffer_write = {line1_write, line0_write};
  assign buffer_address = {line1_address, line0_address};

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_pair_check
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pair_read[buffer] <= '0;
        pair_written[buffer] <= '0;
      end else if (buffer_enable[buffer] && read_pair) begin
        line_written_before_read : assert (!pair_read[buffer][buffer_address[buffer]] || pair_written[buffer][buffer_address[buffer]])
          else $error("filter: line%0d pair %0d read again without a write", buffer, buffer_address[buffer]);
        pair_read[buffer][buffer_address[buffer]] <= 1'b1;
        pair_written[buffer][buffer_address[buffer]] <= 1'b0;
      end else if (buffer_enable[buffer] && buffer_write[buffer]) begin
        line_written_once : assert (!pair_written[buffer][buffer_address[buffer]])
          else $error("filter: line%0d pair %0d written twice between reads", buffer, buffer_address[buffer]);
        pair_written[buffer][buffer_address[buffer]] <= 1'b1;
      end
    end
  end

endmodule
