// TDI accumulator: eight stages summed through partial sums in four SRAMs.
module tdi_accumulator (
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         scan_en,
  input  logic                                         advance,

  input  logic                                         in_valid,
  input  logic [sc_pkg::STAGES*sc_pkg::PIXEL_BITS-1:0] in_pixels,
  input  logic [8:0]                                   in_column,
  input  logic                                         in_fill,
  input  logic                                         in_image_first,
  input  logic [sc_pkg::LINE_BITS-1:0]                 in_line,

  output logic                                         out_valid,
  output logic [sc_pkg::SUM_BITS-1:0]                  out_sum,
  output logic [8:0]                                   out_column,
  output logic                                         out_fill,
  output logic                                         out_image_first,
  output logic [sc_pkg::LINE_BITS-1:0]                 out_line
);

  import sc_pkg::STAGES;
  import sc_pkg::PIXEL_BITS;
  import sc_pkg::SUM_BITS;
  import sc_pkg::LINE_BITS;

  localparam int PIXELS_BITS = STAGES * PIXEL_BITS;
  localparam int SLOT_BITS = 16;
  localparam int MEMORIES = 4;

  typedef struct packed {
    logic [PIXELS_BITS-1:0] pixels;
    logic [8:0]             column;
    logic                   fill;
    logic                   image_first;
    logic [LINE_BITS-1:0]   line;
  } beat_t;

  logic advance_clk;

  clock_gate u_advance_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (advance_clk)
  );

  // READ STAGE
  // All four words of column c are read at the edge that takes the beat into this stage.
  logic  read_valid;
  beat_t read_beat;

  always_ff @(posedge advance_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= in_valid;
    end
  end

  always_ff @(posedge advance_clk) begin
    read_beat.pixels <= in_pixels;
    read_beat.column <= in_column;
    read_beat.fill <= in_fill;
    read_beat.image_first <= in_image_first;
    read_beat.line <= in_line;
  end

  // ADD STAGE
  logic        add_valid;
  beat_t       add_beat;
  logic [31:0] read_data [MEMORIES];
  logic [31:0] old_word [MEMORIES - 1];
  logic [SUM_BITS-1:0] old_last_slot;

  always_ff @(posedge advance_clk or negedge rst_n) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= read_valid;
    end
  end

  always_ff @(posedge advance_clk) begin
    add_beat <= read_beat;
  end

  // DOUT registers, nothing in front. Of the last word only slot 6 is read, and its top bit is always 0.
  for (genvar memory = 0; memory < MEMORIES - 1; memory++) begin : g_read_data
    always_ff @(posedge advance_clk) begin
      old_word[memory] <= read_data[memory];
    end
  end

  always_ff @(posedge advance_clk) begin
    old_last_slot <= read_data[MEMORIES - 1][SUM_BITS-1:0];
  end

  // SLOT RECURRENCE
  // Slot j holds stages 0 to j of one line, slots 2k and 2k+1 share word k, so each new
  // slot takes the old slot below it and data only moves from one SRAM to the next.
  logic [PIXEL_BITS-1:0] pixel [STAGES];
  logic [SLOT_BITS-1:0]  old_slot [STAGES - 2];
  logic [SLOT_BITS-1:0]  new_slot [1:STAGES - 2];
  logic [SUM_BITS-1:0]   line_sum;

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_pixel
    assign pixel[stage] = add_beat.pixels[PIXEL_BITS*stage +: PIXEL_BITS];
  end

  for (genvar stage = 0; stage < STAGES - 2; stage++) begin : g_slot
    assign old_slot[stage] = old_word[stage / 2][SLOT_BITS*(stage % 2) +: SLOT_BITS];
  end

  for (genvar stage = 1; stage < STAGES - 1; stage++) begin : g_new_slot
    assign new_slot[stage] = old_slot[stage - 1] + SLOT_BITS'(pixel[stage]);
  end

  // 8 x 4095 fits in 15 bits
  assign line_sum = old_last_slot + SUM_BITS'(pixel[STAGES - 1]);

  // OUTPUT AND WRITE STAGE
  // The output column is also the write address: the words go back three columns after their read.
  // Slot 7 is never used and slot 0 is a single pixel, so neither has a register for its zero bits.
  logic [31:0]           write_word [MEMORIES];
  logic [PIXEL_BITS-1:0] write_first_slot;
  logic [SLOT_BITS-1:0]  write_slot [1:STAGES - 2];

  always_ff @(posedge advance_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= add_valid;
    end
  end

  always_ff @(posedge advance_clk) begin
    out_sum <= line_sum;
    out_column <= add_beat.column;
    out_fill <= add_beat.fill;
    out_image_first <= add_beat.image_first;
    out_line <= add_beat.line;
  end

  always_ff @(posedge advance_clk) begin
    write_first_slot <= pixel[0];
  end

  for (genvar stage = 1; stage < STAGES - 1; stage++) begin : g_write_slot
    always_ff @(posedge advance_clk) begin
      write_slot[stage] <= new_slot[stage];
    end
  end

  assign write_word[0] = {write_slot[1], {(SLOT_BITS - PIXEL_BITS){1'b0}}, write_first_slot};
  assign write_word[1] = {write_slot[3], write_slot[2]};
  assign write_word[2] = {write_slot[5], write_slot[4]};
  assign write_word[3] = {{SLOT_BITS{1'b0}}, write_slot[6]};

  // SRAMS
  logic write_enable;

  assign write_enable = advance && out_valid;

  sram_2p_512x32 u_tdi0 (
    .clk           (clk),
    .read_enable   (advance),
    .read_address  (in_column),
    .read_data     (read_data[0]),
    .write_enable  (write_enable),
    .write_address (out_column),
    .write_data    (write_word[0])
  );

  sram_2p_512x32 u_tdi1 (
    .clk           (clk),
    .read_enable   (advance),
    .read_address  (in_column),
    .read_data     (read_data[1]),
    .write_enable  (write_enable),
    .write_address (out_column),
    .write_data    (write_word[1])
  );

  sram_2p_512x32 u_tdi2 (
    .clk           (clk),
    .read_enable   (advance),
    .read_address  (in_column),
    .read_data     (read_data[2]),
    .write_enable  (write_enable),
    .write_address (out_column),
    .write_data    (write_word[2])
  );

  sram_2p_512x32 u_tdi3 (
    .clk           (clk),
    .read_enable   (advance),
    .read_address  (in_column),
    .read_data     (read_data[3]),
    .write_enable  (write_enable),
    .write_address (out_column),
    .write_data    (write_word[3])
  );

endmodule
