// Thresholds the filtered image, joins runs into blobs and retires closed blobs at each line end.
module segmenter
  import sc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      advance,
  output logic                      sweep_busy,
  input  logic [THRESHOLD_BITS-1:0] threshold,

  input  logic                      in_valid,
  input  logic [FILTER_BITS-1:0]    in_value,
  input  logic [8:0]                in_column,
  input  logic                      in_in_frame,
  input  logic                      in_image_first,
  input  logic [LINE_BITS-1:0]      in_line,
  input  logic [LABEL_BITS-1:0]     label_up,
  input  logic [LABEL_BITS-1:0]     label_up_right,
  output logic [LABEL_BITS-1:0]     label_write,

  output logic                      size_load,
  input  logic                      record_credit,
  output logic                      blob_valid,
  output logic [31:0]               blob_intensity,
  output logic [15:0]               blob_count,
  output logic [15:0]               blob_peak,
  output logic [8:0]                blob_column_first,
  output logic [8:0]                blob_column_last,
  output logic [LINE_BITS-1:0]      blob_line_first,
  output logic [LINE_BITS-1:0]      blob_line_last,
  output logic [FLAG_BITS-1:0]      blob_flags,
  output logic [31:0]               dropped_runs
);

  localparam int PEAK_BITS = FILTER_BITS - 1;             // set pixels are positive
  localparam int RUN_COUNT_BITS = $clog2(COLUMNS) + 1;
  localparam int RUN_SUM_BITS = PEAK_BITS + $clog2(COLUMNS);
  localparam int LAST_COLUMN = COLUMNS - 1;

  logic pipe_clk;

  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // FRAME SETTINGS
  // The threshold is taken with column 0 of the frame's first image line,
  // which is compared in the next stage with the new value.
  logic                      load_settings;
  logic [THRESHOLD_BITS-1:0] working_threshold;

  assign load_settings = advance & in_valid & in_in_frame & in_image_first & (in_column == 9'd0);

  always_ff @(posedge clk) begin
    if (load_settings)
      working_threshold <= threshold;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      size_load <= 1'b0;
    else
      size_load <= load_settings;
  end

  // CAPTURE STAGE
  logic                   capture_valid;
  logic [FILTER_BITS-1:0] capture_value;
  logic [8:0]             capture_column;
  logic                   capture_in_frame;
  logic                   capture_image_first;
  logic [LINE_BITS-1:0]   capture_line;
  logic [5:0]             capture_label_left;
  logic [5:0]             capture_label_up;
  logic [5:0]             capture_label_right;
  logic                   capture_set;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n)
      capture_valid <= 1'b0;
    else
      capture_valid <= in_valid;
  end

  always_ff @(posedge pipe_clk) begin
    capture_value <= in_value;
    capture_column <= in_column;
    capture_in_frame <= in_in_frame;
    capture_image_first <= in_image_first;
    capture_line <= in_line;
    capture_label_up <= label_up[5:0];
    capture_label_right <= label_up_right[5:0];
    capture_label_left <= (in_column == 9'd0) ? 6'd0 : capture_label_up;
  end

  // THRESHOLD
  assign capture_set = capture_valid & capture_in_frame & ~capture_value[FILTER_BITS-1] & (capture_value[PEAK_BITS-1:0] > working_threshold);

  // LOOP STAGE
  logic                   current_valid;
  logic                   current_set;
  logic                   current_first;
  logic                   current_end;
  logic                   current_last;
  logic [PEAK_BITS-1:0]   current_value;
  logic [8:0]             current_column;
  logic                   current_in_frame;
  logic                   current_image_first;
  logic [LINE_BITS-1:0]   current_line;
  logic [5:0]             current_label_left;
  logic [5:0]             current_label_up;
  logic [5:0]             current_label_right;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_set <= 1'b0;
      current_first <= 1'b0;
      current_end <= 1'b0;
      current_last <= 1'b0;
    end else begin
      current_valid <= capture_valid;
      current_set <= capture_set;
      current_first <= capture_set & ((capture_column == 9'd0) | ~current_set);
      current_end <= capture_valid & ~capture_set & current_set & (capture_column != 9'd0);
      current_last <= capture_valid & (capture_column == 9'(LAST_COLUMN));
    end
  end

  always_ff @(posedge pipe_clk) begin
    current_value <= capture_value[PEAK_BITS-1:0];
    current_column <= capture_column;
    current_in_frame <= capture_in_frame;
    current_image_first <= capture_image_first;
    current_line <= capture_line;
    current_label_left <= capture_label_left;
    current_label_up <= capture_label_up;
    current_label_right <= capture_label_right;
  end

  // RUN ACCUMULATORS
  logic                      run_clk;
  logic [RUN_SUM_BITS-1:0]   run_sum;
  logic [RUN_COUNT_BITS-1:0] run_count;
  logic [PEAK_BITS-1:0]      run_peak;
  logic [8:0]                run_first;
  logic [8:0]                run_last;
  logic [RUN_SUM_BITS-1:0]   sum_now;
  logic [RUN_COUNT_BITS-1:0] count_now;
  logic [PEAK_BITS-1:0]      peak_now;
  logic [8:0]                first_now;

  assign sum_now = current_first ? RUN_SUM_BITS'(current_value) : run_sum + RUN_SUM_BITS'(current_value);
  assign count_now = current_first ? RUN_COUNT_BITS'(1) : run_count + 1'b1;
  assign peak_now = (current_first | (current_value > run_peak)) ? current_value : run_peak;
  assign first_now = current_first ? current_column : run_first;

  clock_gate u_run_gate (
    .clk         (clk),
    .enable      (advance & current_set),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  always_ff @(posedge run_clk) begin
    run_sum <= sum_now;
    run_count <= count_now;
    run_peak <= peak_now;
    run_first <= first_now;
    run_last <= current_column;
  end

  // JOINS, MERGES AND NAMES
  logic [LABEL_BITS-1:0] label_now;
  logic                  drop;
  logic                  update_valid;
  logic                  update_merge;
  logic                  update_allocate;
  logic [ENTRIES-1:0]    update_target;
  logic [ENTRIES-1:0]    update_source;
  logic [ENTRIES-1:0]    candidates;
  logic                  retire;
  logic [ENTRIES-1:0]    retire_entry;
  logic                  expire;

  run_tracker u_tracker (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .advance             (advance),
    .sweep_busy          (sweep_busy),
    .capture_label_left  (capture_label_left),
    .capture_label_up    (capture_label_up),
    .capture_label_right (capture_label_right),
    .current_label_left  (current_label_left),
    .current_label_up    (current_label_up),
    .current_label_right (current_label_right),
    .current_set         (current_set),
    .current_first       (current_first),
    .current_end         (current_end),
    .current_last        (current_last),
    .retire              (retire),
    .retire_entry        (retire_entry),
    .expire              (expire),
    .label               (label_now),
    .drop                (drop),
    .update_valid        (update_valid),
    .update_merge        (update_merge),
    .update_allocate     (update_allocate),
    .update_target       (update_target),
    .update_source       (update_source),
    .candidates          (candidates)
  );

  // LABEL DELAY
  // The capture and current stages count for two of the LABEL_DELAY columns.
  logic [LABEL_BITS-1:0] label_delay [LABEL_DELAY-2];

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < LABEL_DELAY - 2; i++)
        label_delay[i] <= '0;
    end else begin
      label_delay[0] <= label_now;
      for (int i = 1; i < LABEL_DELAY - 2; i++)
        label_delay[i] <= label_delay[i-1];
    end
  end

  assign label_write = label_delay[LABEL_DELAY-3];

  // DROPPED RUNS
  // The counter adds a registered pulse, one cycle after the flag is set.
  logic image_start;
  logic overflow;
  logic dropped;

  assign image_start = current_valid & current_in_frame & current_image_first & (current_column == 9'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow <= 1'b0;
      dropped <= 1'b0;
      dropped_runs <= '0;
    end else begin
      if (advance)
        overflow <= (overflow & ~image_start) | drop;
      dropped <= advance & drop;
      if (dropped)
        dropped_runs <= dropped_runs + 1'b1;
    end
  end

  // LINE-END SWEEP
  logic sweep_start;
  logic sweep_image;

  assign sweep_start = advance & current_last;

  always_ff @(posedge clk) begin
    if (sweep_start)
      sweep_image <= current_in_frame;
  end

  sweep_control u_sweep (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (sweep_start),
    .candidates    (candidates),
    .record_credit (record_credit),
    .sweep_busy    (sweep_busy),
    .retire        (retire),
    .retire_entry  (retire_entry),
    .expire        (expire)
  );

  // BLOB TABLE
  logic [RUN_SUM_BITS-1:0]   closing_sum;
  logic [RUN_COUNT_BITS-1:0] closing_count;
  logic [PEAK_BITS-1:0]      closing_peak;
  logic [8:0]                closing_first;
  logic [8:0]                closing_last;

  // A run that ends after column 511 includes that column's pixel
  assign closing_sum = current_set ? sum_now : run_sum;
  assign closing_count = current_set ? count_now : run_count;
  assign closing_peak = current_set ? peak_now : run_peak;
  assign closing_first = current_set ? first_now : run_first;
  assign closing_last = current_set ? current_column : run_last;

  blob_table #(
    .RUN_SUM_BITS   (RUN_SUM_BITS),
    .RUN_COUNT_BITS (RUN_COUNT_BITS),
    .PEAK_BITS      (PEAK_BITS)
  ) u_table (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .advance           (advance),
    .sweep_busy        (sweep_busy),
    .update_valid      (update_valid),
    .update_merge      (update_merge),
    .update_allocate   (update_allocate),
    .update_target     (update_target),
    .update_source     (update_source),
    .run_intensity     (closing_sum),
    .run_count         (closing_count),
    .run_peak          (closing_peak),
    .run_column_first  (closing_first),
    .run_column_last   (closing_last),
    .run_line          (current_line),
    .run_edge_top      (current_image_first),
    .retire            (retire),
    .retire_entry      (retire_entry),
    .sweep_image       (sweep_image),
    .overflow          (overflow),
    .blob_valid        (blob_valid),
    .blob_intensity    (blob_intensity),
    .blob_count        (blob_count),
    .blob_peak         (blob_peak),
    .blob_column_first (blob_column_first),
    .blob_column_last  (blob_column_last),
    .blob_line_first   (blob_line_first),
    .blob_line_last    (blob_line_last),
    .blob_flags        (blob_flags)
  );

  // CHECKS
  // The checks also stay off while the synchronized reset is still unknown.
  logic in_reset;

  assign in_reset = rst_n !== 1'b1;

  // Label bits 7:6 are spare and read as zero wherever a label can be used
  assert property (@(posedge clk) disable iff (in_reset) advance && in_valid && in_in_frame |-> label_up[7:6] == 2'b00 && label_up_right[7:6] == 2'b00);

endmodule
