// Background unit: band histograms of the line sums, block medians and their subtraction.
module background (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         advance,
  output logic                         clear_done,
  input  logic [8:0]                   block_lines,

  input  logic                         in_valid,
  input  logic [sc_pkg::SUM_BITS-1:0]  in_sum,
  input  logic [8:0]                   in_column,
  input  logic                         in_fill,
  input  logic                         in_image_first,
  input  logic [sc_pkg::LINE_BITS-1:0] in_line,

  output logic                         out_valid,
  output logic [sc_pkg::PIXEL_BITS-1:0] out_pixel,
  output logic [8:0]                   out_column,
  output logic                         out_fill,
  output logic                         out_image_first,
  output logic [sc_pkg::LINE_BITS-1:0] out_line
);

  import sc_pkg::SUM_BITS;
  import sc_pkg::PIXEL_BITS;
  import sc_pkg::LINE_BITS;
  import sc_pkg::BANDS;

  localparam int BIN_BITS = 7;

  // Bin of a line sum on the piecewise-log scale
  function automatic logic [BIN_BITS-1:0] sum_bin(input logic [SUM_BITS-1:0] sum);
    logic [BIN_BITS-1:0] bin;
    bin = BIN_BITS'(sum[3:0]);
    for (int position = 4; position < SUM_BITS; position++) begin
      if (sum[position]) begin
        bin = {4'(position - 2), sum[position-1 -: 3]};
      end
    end
    return bin;
  endfunction

  // Lower edge of a bin, exact for every bin up to 103
  function automatic logic [SUM_BITS-1:0] bin_edge(input logic [BIN_BITS-1:0] bin);
    logic [SUM_BITS-1:0] edge_value;
    if (bin[6:4] == 3'd0) begin
      edge_value = SUM_BITS'(bin[3:0]);
    end else begin
      edge_value = SUM_BITS'({1'b1, bin[2:0]}) << (bin[6:3] - 4'd1);
    end
    return edge_value;
  endfunction

  logic advance_clk;

  clock_gate u_advance_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (advance_clk)
  );

  // CLEAR AFTER RESET
  // Both SRAMs are cleared on port B with an enable of their own, since advance stays low
  // until pix_ready has risen.
  logic [8:0] clear_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_count <= '0;
      clear_done <= 1'b0;
    end else if (!clear_done) begin
      clear_count <= clear_count + 9'd1;
      if (clear_count == 9'd511) begin
        clear_done <= 1'b1;
      end
    end
  end

  // BLOCKS
  // A block starts at the first binned line after the previous block's last. It takes its
  // length from the second snapshot then, and its start swaps the SRAMs, starts the scan
  // of the finished histogram and applies the medians of the block before that.
  logic       binned;
  logic       line_begin;
  logic       block_open;
  logic       block_start;
  logic       parity;
  logic [8:0] block_length;
  logic [8:0] block_line_count;

  assign binned = in_valid && !in_fill;
  assign line_begin = binned && (in_column == 9'd0);
  assign block_start = line_begin && (!block_open || (block_line_count == block_length));

  always_ff @(posedge advance_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_open <= 1'b0;
      parity <= 1'b1;
      block_length <= '0;
      block_line_count <= '0;
    end else if (block_start) begin
      block_open <= 1'b1;
      parity <= !parity;
      block_length <= block_lines;
      block_line_count <= 9'd1;
    end else if (line_begin) begin
      block_line_count <= block_line_count + 9'd1;
    end
  end

  // BIN STAGE
  logic                 bin_valid;
  logic                 bin_binned;
  logic [SUM_BITS-1:0]  bin_sum;
  logic [BIN_BITS-1:0]  bin_index;
  logic [8:0]           bin_column;
  logic                 bin_fill;
  logic                 bin_image_first;
  logic [LINE_BITS-1:0] bin_line;

  always_ff @(posedge advance_clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid <= 1'b0;
      bin_binned <= 1'b0;
    end else begin
      bin_valid <= in_valid;
      bin_binned <= binned;
    end
  end

  always_ff @(posedge advance_clk) begin
    bin_sum <= in_sum;
    bin_index <= sum_bin(in_sum);
    bin_column <= in_column;
    bin_fill <= in_fill;
    bin_image_first <= in_image_first;
    bin_line <= in_line;
  end

  // MEDIANS
  // The scan's medians wait in pending_medians and replace the applied ones at the next block start.
  logic                        median_clk;
  logic [BANDS*BIN_BITS-1:0]   pending_medians;
  logic [BANDS*BIN_BITS-1:0]   applied_medians;

  clock_gate u_median_gate (
    .clk         (clk),
    .enable      (advance && block_start),
    .test_enable (scan_en),
    .gated_clk   (median_clk)
  );

  always_ff @(posedge median_clk or negedge rst_n) begin
    if (!rst_n) begin
      applied_medians <= '0;
    end else begin
      applied_medians <= pending_medians;
    end
  end

  // HISTOGRAM READS
  // The bin stage always holds a beat of the current block, so parity picks its SRAM and the
  // other one is free for the scan.
  logic [8:0]  count_address;
  logic        scan_parity;
  logic        scan_read;
  logic [8:0]  scan_address;
  logic        scan_clear;
  logic [8:0]  clear_address;
  logic        count_read [2];
  logic        read_enable [2];
  logic [8:0]  read_address [2];
  logic [31:0] read_data [2];
  logic [31:0] dout_word [2];

  assign count_address = {bin_column[8:6], bin_index[6:1]};

  for (genvar memory = 0; memory < 2; memory++) begin : g_read
    assign count_read[memory] = bin_binned && (parity == 1'(memory));
    assign read_enable[memory] = advance && (count_read[memory] || (scan_read && (scan_parity == 1'(memory))));
    assign read_address[memory] = count_read[memory] ? count_address : scan_address;

    // DOUT registers, nothing in front
    always_ff @(posedge advance_clk) begin
      dout_word[memory] <= read_data[memory];
    end
  end

  // COUNT UPDATE
  logic        write_valid;
  logic [8:0]  write_address;
  logic        write_parity;
  logic [31:0] write_data;

  histogram_update u_update (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .advance         (advance),
    .request_valid   (bin_binned),
    .request_address (count_address),
    .request_half    (bin_index[0]),
    .request_parity  (parity),
    .read_data0      (dout_word[0]),
    .read_data1      (dout_word[1]),
    .write_valid     (write_valid),
    .write_address   (write_address),
    .write_parity    (write_parity),
    .write_data      (write_data)
  );

  // MEDIAN SCAN
  median_scan u_scan (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .advance       (advance),
    .start         (block_start),
    .start_parity  (parity),
    .start_lines   (block_length),
    .read_data0    (dout_word[0]),
    .read_data1    (dout_word[1]),
    .scan_parity   (scan_parity),
    .read_request  (scan_read),
    .read_address  (scan_address),
    .clear_request (scan_clear),
    .clear_address (clear_address),
    .medians       (pending_medians)
  );

  // HISTOGRAM WRITES
  // Port B carries the clear after reset, the count writes of its block and the clear behind
  // the scan. The scan clears only from its fourth step, after the last count write of its SRAM.
  logic        count_write [2];
  logic        write_enable [2];
  logic [8:0]  write_port_address [2];
  logic [31:0] write_port_data [2];

  for (genvar memory = 0; memory < 2; memory++) begin : g_write
    assign count_write[memory] = write_valid && (write_parity == 1'(memory));
    assign write_enable[memory] = !clear_done
                                  || (advance && (count_write[memory] || (scan_clear && (scan_parity == 1'(memory)))));
    assign write_port_data[memory] = count_write[memory] ? write_data : 32'd0;

    always_comb begin
      if (!clear_done) begin
        write_port_address[memory] = clear_count;
      end else if (count_write[memory]) begin
        write_port_address[memory] = write_address;
      end else begin
        write_port_address[memory] = clear_address;
      end
    end
  end

  sram_2p_512x32 u_hist0 (
    .clk           (clk),
    .read_enable   (read_enable[0]),
    .read_address  (read_address[0]),
    .read_data     (read_data[0]),
    .write_enable  (write_enable[0]),
    .write_address (write_port_address[0]),
    .write_data    (write_port_data[0])
  );

  sram_2p_512x32 u_hist1 (
    .clk           (clk),
    .read_enable   (read_enable[1]),
    .read_address  (read_address[1]),
    .read_data     (read_data[1]),
    .write_enable  (write_enable[1]),
    .write_address (write_port_address[1]),
    .write_data    (write_port_data[1])
  );

  // EDGE STAGE
  logic                 edge_valid;
  logic [SUM_BITS-1:0]  edge_sum;
  logic [SUM_BITS-1:0]  edge_median;
  logic [8:0]           edge_column;
  logic                 edge_fill;
  logic                 edge_image_first;
  logic [LINE_BITS-1:0] edge_line;

  always_ff @(posedge advance_clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_valid <= 1'b0;
    end else begin
      edge_valid <= bin_valid;
    end
  end

  always_ff @(posedge advance_clk) begin
    edge_sum <= bin_sum;
    edge_median <= bin_edge(applied_medians[BIN_BITS*bin_column[8:6] +: BIN_BITS]);
    edge_column <= bin_column;
    edge_fill <= bin_fill;
    edge_image_first <= bin_image_first;
    edge_line <= bin_line;
  end

  // SUBTRACTION
  logic [SUM_BITS:0]     difference;
  logic [PIXEL_BITS-1:0] pixel;

  assign difference = {1'b0, edge_sum} - {1'b0, edge_median};

  always_comb begin
    if (edge_fill || difference[SUM_BITS]) begin
      pixel = '0;
    end else if (difference[SUM_BITS-1:PIXEL_BITS] != '0) begin
      pixel = '1;
    end else begin
      pixel = difference[PIXEL_BITS-1:0];
    end
  end

  always_ff @(posedge advance_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= edge_valid;
    end
  end

  always_ff @(posedge advance_clk) begin
    out_pixel <= pixel;
    out_column <= edge_column;
    out_fill <= edge_fill;
    out_image_first <= edge_image_first;
    out_line <= edge_line;
  end

  // CHECKS
  always @(posedge clk) begin
    if (write_valid && scan_clear) begin
      count_write_meets_no_clear: assert (write_parity != scan_parity);
    end
    if (bin_binned && scan_read) begin
      count_read_meets_no_scan: assert (parity != scan_parity);
    end
  end

endmodule
