// Blob entries in flops, updated by one merge, commit or allocation per cycle and read out at retirement.
module blob_table
  import sc_pkg::*;
#(
  parameter int RUN_SUM_BITS = 24,
  parameter int RUN_COUNT_BITS = 10,
  parameter int PEAK_BITS = 15
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      advance,
  input  logic                      sweep_busy,

  input  logic                      update_valid,
  input  logic                      update_merge,
  input  logic                      update_allocate,
  input  logic [ENTRIES-1:0]        update_target,
  input  logic [ENTRIES-1:0]        update_source,
  input  logic [RUN_SUM_BITS-1:0]   run_intensity,
  input  logic [RUN_COUNT_BITS-1:0] run_count,
  input  logic [PEAK_BITS-1:0]      run_peak,
  input  logic [8:0]                run_column_first,
  input  logic [8:0]                run_column_last,
  input  logic [LINE_BITS-1:0]      run_line,
  input  logic                      run_edge_top,

  input  logic                      retire,
  input  logic [ENTRIES-1:0]        retire_entry,
  input  logic                      sweep_image,
  input  logic                      overflow,

  output logic                      blob_valid,
  output logic [31:0]               blob_intensity,
  output logic [15:0]               blob_count,
  output logic [15:0]               blob_peak,
  output logic [8:0]                blob_column_first,
  output logic [8:0]                blob_column_last,
  output logic [LINE_BITS-1:0]      blob_line_first,
  output logic [LINE_BITS-1:0]      blob_line_last,
  output logic [FLAG_BITS-1:0]      blob_flags
);

  // An entry's fields, packed for the read, forward and write paths
  localparam int FIELD_BITS = 32 + 16 + PEAK_BITS + 9 + 9 + LINE_BITS + LINE_BITS + 3;

  // The write stage keeps the target without its last line and the operand without lines
  localparam int OLD_BITS = FIELD_BITS - LINE_BITS;
  localparam int OPERAND_BITS = FIELD_BITS - 2 * LINE_BITS;

  function automatic logic [FIELD_BITS-1:0] pack(
    input logic [31:0]          intensity,
    input logic [15:0]          count,
    input logic [PEAK_BITS-1:0] peak,
    input logic [8:0]           column_first,
    input logic [8:0]           column_last,
    input logic [LINE_BITS-1:0] line_first,
    input logic [LINE_BITS-1:0] line_last,
    input logic                 edge_top,
    input logic                 intensity_saturated,
    input logic                 count_saturated
  );
    pack = {intensity, count, peak, column_first, column_last, line_first, line_last,
            edge_top, intensity_saturated, count_saturated};
  endfunction

  logic table_run;

  assign table_run = advance | sweep_busy;

  // READ STAGE
  logic                      read_valid;
  logic                      read_merge;
  logic                      read_allocate;
  logic [ENTRIES-1:0]        read_target;
  logic [ENTRIES-1:0]        read_source;
  logic [RUN_SUM_BITS-1:0]   read_intensity;
  logic [RUN_COUNT_BITS-1:0] read_count;
  logic [PEAK_BITS-1:0]      read_peak;
  logic [8:0]                read_column_first;
  logic [8:0]                read_column_last;
  logic [LINE_BITS-1:0]      read_line;
  logic                      read_edge_top;
  logic                      read_clk;
  logic                      source_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_valid <= 1'b0;
    else if (table_run)
      read_valid <= advance & update_valid;
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (advance & update_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_merge <= update_merge;
    read_allocate <= update_allocate;
    read_target <= update_target;
    read_intensity <= run_intensity;
    read_count <= run_count;
    read_peak <= run_peak;
    read_column_first <= run_column_first;
    read_column_last <= run_column_last;
    read_line <= run_line;
    read_edge_top <= run_edge_top;
  end

  // The source is cleared on every column without a merge, so that during a
  // sweep it is zero and the source read can OR in the retired entry.
  clock_gate u_source_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (source_clk)
  );

  always_ff @(posedge source_clk or negedge rst_n) begin
    if (!rst_n)
      read_source <= '0;
    else
      read_source <= {ENTRIES{update_valid & update_merge}} & update_source;
  end

  // ENTRIES
  logic [ENTRIES-1:0][FIELD_BITS-1:0] entry_fields;
  logic [ENTRIES-1:0][OLD_BITS-1:0]   entry_old;

  // TABLE READ
  // The source port also reads the entry being retired. The retire select is
  // zero outside a sweep and no merge reaches this stage during one.
  logic [ENTRIES-1:0]    source_select;
  logic [OLD_BITS-1:0]   target_read;
  logic [FIELD_BITS-1:0] source_read;

  assign source_select = read_source | retire_entry;

  always_comb begin
    target_read = '0;
    source_read = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      target_read = target_read | ({OLD_BITS{read_target[e]}} & entry_old[e]);
      source_read = source_read | ({FIELD_BITS{source_select[e]}} & entry_fields[e]);
    end
  end

  // FORWARDING
  // An entry that the write stage updates at this edge is taken from the
  // write stage instead of the table.
  logic                    write_valid;
  logic                    write_merge;
  logic                    write_allocate;
  logic [ENTRIES-1:0]      write_target;
  logic [LINE_BITS-1:0]    write_line;
  logic [OLD_BITS-1:0]     write_old;
  logic [OPERAND_BITS-1:0] write_operand;
  logic [FIELD_BITS-1:0]   new_fields;
  logic                    forward_target;
  logic                    forward_source;
  logic [OLD_BITS-1:0]     target_now;
  logic [OPERAND_BITS-1:0] operand_now;
  logic [OLD_BITS-1:0]     new_old;
  logic [OPERAND_BITS-1:0] new_operand;
  logic [OPERAND_BITS-1:0] source_operand;
  logic                    write_clk;

  assign new_old = {new_fields[FIELD_BITS-1:LINE_BITS+3], new_fields[2:0]};
  assign new_operand = {new_fields[FIELD_BITS-1:2*LINE_BITS+3], new_fields[2:0]};
  assign source_operand = {source_read[FIELD_BITS-1:2*LINE_BITS+3], source_read[2:0]};

  assign forward_target = write_valid & (|(write_target & read_target));
  assign forward_source = write_valid & (|(write_target & read_source));
  assign target_now = forward_target ? new_old : target_read;

  always_comb begin
    if (!read_merge)
      operand_now = {32'(read_intensity), 16'(read_count), read_peak, read_column_first, read_column_last,
                     read_edge_top, 2'b00};
    else if (forward_source)
      operand_now = new_operand;
    else
      operand_now = source_operand;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      write_valid <= 1'b0;
    else if (table_run)
      write_valid <= read_valid;
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (table_run & read_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_merge <= read_merge;
    write_allocate <= read_allocate;
    write_target <= read_target;
    write_line <= read_line;
    write_old <= target_now;
    write_operand <= operand_now;
  end

  // WRITE STAGE
  // A commit adds the run and a merge adds the younger entry. Both keep the
  // target's first line and set the last line to the current one.
  logic [31:0]          old_intensity;
  logic [15:0]          old_count;
  logic [PEAK_BITS-1:0] old_peak;
  logic [8:0]           old_column_first;
  logic [8:0]           old_column_last;
  logic [LINE_BITS-1:0] old_line_first;
  logic                 old_edge_top;
  logic                 old_intensity_saturated;
  logic                 old_count_saturated;
  logic [31:0]          add_intensity;
  logic [15:0]          add_count;
  logic [PEAK_BITS-1:0] add_peak;
  logic [8:0]           add_column_first;
  logic [8:0]           add_column_last;
  logic                 add_edge_top;
  logic                 add_intensity_saturated;
  logic                 add_count_saturated;
  logic [32:0]          intensity_sum;
  logic [16:0]          count_sum;

  assign {old_intensity, old_count, old_peak, old_column_first, old_column_last, old_line_first,
          old_edge_top, old_intensity_saturated, old_count_saturated} = write_old;
  assign {add_intensity, add_count, add_peak, add_column_first, add_column_last,
          add_edge_top, add_intensity_saturated, add_count_saturated} = write_operand;

  assign intensity_sum = {1'b0, old_intensity} + {1'b0, add_intensity};
  assign count_sum = {1'b0, old_count} + {1'b0, add_count};

  always_comb begin
    if (write_allocate)
      new_fields = pack(add_intensity, add_count, add_peak, add_column_first, add_column_last,
                        write_line, write_line, add_edge_top, 1'b0, 1'b0);
    else
      new_fields = pack(intensity_sum[32] ? '1 : intensity_sum[31:0],
                        count_sum[16] ? '1 : count_sum[15:0],
                        (add_peak > old_peak) ? add_peak : old_peak,
                        (add_column_first < old_column_first) ? add_column_first : old_column_first,
                        (add_column_last > old_column_last) ? add_column_last : old_column_last,
                        old_line_first,
                        write_line,
                        old_edge_top | (write_merge & add_edge_top),
                        old_intensity_saturated | add_intensity_saturated | intensity_sum[32],
                        old_count_saturated | add_count_saturated | count_sum[16]);
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic                  entry_clk;
    logic [FIELD_BITS-1:0] fields;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (table_run & write_valid & write_target[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      fields <= new_fields;

    assign entry_fields[e] = fields;
    assign entry_old[e] = {fields[FIELD_BITS-1:LINE_BITS+3], fields[2:0]};
  end

  // RETIRED BLOB
  logic [31:0]          retired_intensity;
  logic [15:0]          retired_count;
  logic [PEAK_BITS-1:0] retired_peak;
  logic [8:0]           retired_column_first;
  logic [8:0]           retired_column_last;
  logic [LINE_BITS-1:0] retired_line_first;
  logic [LINE_BITS-1:0] retired_line_last;
  logic                 retired_edge_top;
  logic                 retired_intensity_saturated;
  logic                 retired_count_saturated;
  logic                 blob_clk;

  assign {retired_intensity, retired_count, retired_peak, retired_column_first, retired_column_last,
          retired_line_first, retired_line_last, retired_edge_top, retired_intensity_saturated,
          retired_count_saturated} = source_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      blob_valid <= 1'b0;
    else
      blob_valid <= retire;
  end

  clock_gate u_blob_gate (
    .clk         (clk),
    .enable      (retire),
    .test_enable (scan_en),
    .gated_clk   (blob_clk)
  );

  always_ff @(posedge blob_clk) begin
    blob_intensity <= retired_intensity;
    blob_count <= retired_count;
    blob_peak <= 16'(retired_peak);
    blob_column_first <= retired_column_first;
    blob_column_last <= retired_column_last;
    blob_line_first <= retired_line_first;
    blob_line_last <= retired_line_last;
    blob_flags <= {overflow, retired_count_saturated, retired_intensity_saturated, ~sweep_image, retired_edge_top,
                   retired_column_last == 9'd511, retired_column_first == 9'd0};
  end

  // CHECKS
  // The checks also stay off while the synchronized reset is still unknown.
  logic in_reset;

  assign in_reset = rst_n !== 1'b1;

  // Entries that the table stages still update are touched, so a retirement never reads one
  assert property (@(posedge clk) disable iff (in_reset) sweep_busy |-> !(read_valid && read_merge) && read_source == '0);
  assert property (@(posedge clk) disable iff (in_reset) !sweep_busy |-> retire_entry == '0);
  assert property (@(posedge clk) disable iff (in_reset) retire |-> !(read_valid && (read_target & retire_entry) != '0));
  assert property (@(posedge clk) disable iff (in_reset) retire |-> !(write_valid && (write_target & retire_entry) != '0));
  assert property (@(posedge clk) disable iff (in_reset) read_valid |-> read_target != '0 && (read_target & (read_target - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (in_reset) read_valid && read_merge |-> read_source != '0 && (read_target & read_source) == '0);

endmodule
