// Scan of a finished histogram for the band medians, with the clear of each word behind its read.
module median_scan (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 advance,

  input  logic                                 start,
  input  logic                                 start_parity,
  input  logic [8:0]                           start_lines,

  input  logic [31:0]                          read_data0,
  input  logic [31:0]                          read_data1,

  output logic                                 scan_parity,
  output logic                                 read_request,
  output logic [8:0]                           read_address,
  output logic                                 clear_request,
  output logic [8:0]                           clear_address,
  output logic [sc_pkg::BANDS*7-1:0]           medians
);

  import sc_pkg::BANDS;

  localparam int WORDS = 512;

  // Words are counted and cleared four steps behind their read
  localparam int LAG = 4;
  localparam int LAST_STEP = WORDS + LAG - 1;

  // STEP COUNT
  // One word per advance: word s is read at step s and counted and cleared at step s + 4,
  // which leaves port B free for the last three increments of the finished block.
  logic        scanning;
  logic [9:0]  step;
  logic [8:0]  scan_lines;
  logic [13:0] half_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scanning <= 1'b0;
      step <= '0;
      scan_parity <= 1'b0;
      scan_lines <= '0;
    end else if (advance) begin
      if (start) begin
        scanning <= 1'b1;
        step <= '0;
        scan_parity <= start_parity;
        scan_lines <= start_lines;
      end else if (scanning) begin
        step <= step + 10'd1;
        if (step == 10'(LAST_STEP)) begin
          scanning <= 1'b0;
        end
      end
    end
  end

  // Half of the 64 N counts of a band
  assign half_count = {scan_lines, 5'd0};
  assign read_request = scanning && (step < 10'(WORDS));
  assign read_address = step[8:0];
  assign clear_request = scanning && (step >= 10'(LAG));
  assign clear_address = step[8:0] - 9'(LAG);

  // WORD AND PAIR STAGES
  logic        pair_clk;
  logic [31:0] scan_word;
  logic [15:0] low_count;
  logic [16:0] pair_count;

  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (advance && scanning),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    scan_word <= scan_parity ? read_data1 : read_data0;
    low_count <= scan_word[15:0];
    pair_count <= {1'b0, scan_word[15:0]} + {1'b0, scan_word[31:16]};
  end

  // MEDIAN STAGE
  // remaining is the count still needed to reach half the band, which is at most 64 x 256 / 2,
  // so it fits in 14 bits while the band is searched.
  logic        found;
  logic [13:0] remaining;
  logic        first_word;
  logic        searching;
  logic [13:0] remaining_in;
  logic        hit_low;
  logic        hit_high;
  logic [2:0]  band;

  assign first_word = (clear_address[5:0] == 6'd0);
  assign searching = first_word || !found;
  assign remaining_in = first_word ? half_count : remaining;
  assign hit_low = searching && ({2'b0, low_count} >= {4'b0, remaining_in});
  assign hit_high = searching && !hit_low && ({1'b0, pair_count} >= {4'b0, remaining_in});
  assign band = clear_address[8:6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found <= 1'b0;
      remaining <= '0;
    end else if (advance && clear_request) begin
      found <= !searching || hit_low || hit_high;
      remaining <= remaining_in - pair_count[13:0];
    end
  end

  for (genvar index = 0; index < BANDS; index++) begin : g_median
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        medians[7*index +: 7] <= '0;
      end else if (advance && clear_request && (band == 3'(index)) && (hit_low || hit_high)) begin
        medians[7*index +: 7] <= {clear_address[5:0], hit_high};
      end
    end
  end

endmodule
