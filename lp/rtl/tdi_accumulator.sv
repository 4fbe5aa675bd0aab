// TDI accumulator: eight stages summed through partial sums in four single-port SRAMs.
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

  // Slots of one column on their way to the SRAMs. Slot 7 is never used and slot 0
  // is a single pixel, so neither has a register for its zero bits.
  typedef struct packed {
    logic [PIXEL_BITS-1:0]                 first;
    logic [STAGES-2:1][SLOT_BITS-1:0]      slot;
  } slots_t;

  logic advance_clk;

  clock_gate u_advance_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (advance_clk)
  );

  // READ STAGE
  // The advance that takes an even column reads the pair word of that column and the next.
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
  logic [63:0] read_data [MEMORIES];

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

  // PAIR CAPTURE
  // DOUT goes into these registers with nothing in front, at the advance after the read.
  // They hold the pair for the odd column one advance more, so the write between the two
  // columns of a pair and any stall need no other register. Of the last word only slot 6
  // of each column is read, and its top bit is always 0.
  logic                capture_enable;
  logic                capture_clk;
  logic [63:0]         old_pair [MEMORIES - 1];
  logic [SUM_BITS-1:0] old_last_pair [2];

  assign capture_enable = advance && read_valid && !read_beat.column[0];

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  for (genvar memory = 0; memory < MEMORIES - 1; memory++) begin : g_read_data
    always_ff @(posedge capture_clk) begin
      old_pair[memory] <= read_data[memory];
    end
  end

  always_ff @(posedge capture_clk) begin
    old_last_pair[0] <= read_data[MEMORIES - 1][SUM_BITS-1:0];
    old_last_pair[1] <= read_data[MEMORIES - 1][32 +: SUM_BITS];
  end

  // SLOT RECURRENCE
  // Slot j holds stages 0 to j of one line, slots 2k and 2k+1 share word k, so each new
  // slot takes the old slot below it and data only moves from one SRAM to the next.
  logic [31:0]           old_word [MEMORIES - 1];
  logic [SUM_BITS-1:0]   old_last_slot;
  logic [PIXEL_BITS-1:0] pixel [STAGES];
  logic [SLOT_BITS-1:0]  old_slot [STAGES - 2];
  logic [SLOT_BITS-1:0]  new_slot [1:STAGES - 2];
  logic [SUM_BITS-1:0]   line_sum;

  for (genvar memory = 0; memory < MEMORIES - 1; memory++) begin : g_old_word
    assign old_word[memory] = add_beat.column[0] ? old_pair[memory][63:32] : old_pair[memory][31:0];
  end

  assign old_last_slot = old_last_pair[add_beat.column[0]];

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

  // OUTPUT STAGE
  slots_t formed;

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
    formed.first <= pixel[0];
    for (int stage = 1; stage < STAGES - 1; stage++) begin
      formed.slot[stage] <= new_slot[stage];
    end
  end

  // PAIR ASSEMBLY
  // Each formed column waits here for the other column of its pair. The pair of columns
  // 2w and 2w+1 is complete after the advance that takes column 2w+4 and is written by
  // the next one, which takes the odd column 2w+5. The last pair of a line is written
  // at column 3 of the next line.
  logic       even_enable;
  logic       odd_enable;
  logic       even_clk;
  logic       odd_clk;
  logic       even_valid;
  logic       odd_valid;
  slots_t     even_slots;
  slots_t     odd_slots;
  logic [7:0] pair_address;

  assign even_enable = advance && !out_column[0];
  assign odd_enable = advance && out_column[0];

  clock_gate u_even_gate (
    .clk         (clk),
    .enable      (even_enable),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  clock_gate u_odd_gate (
    .clk         (clk),
    .enable      (odd_enable),
    .test_enable (scan_en),
    .gated_clk   (odd_clk)
  );

  always_ff @(posedge even_clk or negedge rst_n) begin
    if (!rst_n) begin
      even_valid <= 1'b0;
    end else begin
      even_valid <= out_valid;
    end
  end

  always_ff @(posedge odd_clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_valid <= 1'b0;
    end else begin
      odd_valid <= out_valid;
    end
  end

  always_ff @(posedge even_clk) begin
    even_slots <= formed;
  end

  always_ff @(posedge odd_clk) begin
    odd_slots <= formed;
    pair_address <= out_column[8:1];
  end

  // Columns 2w and 2w+1 go to bits 31:0 and 63:32 of word w
  logic [63:0] write_word [MEMORIES];

  assign write_word[0] = {odd_slots.slot[1], {(SLOT_BITS - PIXEL_BITS){1'b0}}, odd_slots.first,
                          even_slots.slot[1], {(SLOT_BITS - PIXEL_BITS){1'b0}}, even_slots.first};
  assign write_word[1] = {odd_slots.slot[3], odd_slots.slot[2], even_slots.slot[3], even_slots.slot[2]};
  assign write_word[2] = {odd_slots.slot[5], odd_slots.slot[4], even_slots.slot[5], even_slots.slot[4]};
  assign write_word[3] = {{SLOT_BITS{1'b0}}, odd_slots.slot[6], {SLOT_BITS{1'b0}}, even_slots.slot[6]};

  // SRAMS
  // The column's own phase chooses the access: read at an even column, write at an odd one.
  logic       read_pair;
  logic       write_pair;
  logic       enable;
  logic [7:0] address;

  assign read_pair = in_valid && !in_column[0];
  assign write_pair = in_valid && in_column[0] && even_valid && odd_valid;
  assign enable = advance && (read_pair || write_pair);
  assign address = in_column[0] ? pair_address : in_column[8:1];

  sram_1p_256x64 u_tdi0 (
    .clk          (clk),
    .enable       (enable),
    .read_enable  (read_pair),
    .write_enable (write_pair),
    .address      (address),
    .write_data   (write_word[0]),
    .read_data    (read_data[0])
  );

  sram_1p_256x64 u_tdi1 (
    .clk          (clk),
    .enable       (enable),
    .read_enable  (read_pair),
    .write_enable (write_pair),
    .address      (address),
    .write_data   (write_word[1]),
    .read_data    (read_data[1])
  );

  sram_1p_256x64 u_tdi2 (
    .clk          (clk),
    .enable       (enable),
    .read_enable  (read_pair),
    .write_enable (write_pair),
    .address      (address),
    .write_data   (write_word[2]),
    .read_data    (read_data[2])
  );

  sram_1p_256x64 u_tdi3 (
    .clk          (clk),
    .enable       (enable),
    .read_enable  (read_pair),
    .write_enable (write_pair),
    .address      (address),
    .write_data   (write_word[3]),
    .read_data    (read_data[3])
  );

  // CHECKS
  logic in_reset;

  assign in_reset = !rst_n;

  tdi_read_even : assert property (@(posedge clk) disable iff (in_reset)
    enable && read_pair |-> !in_column[0])
    else $error("tdi: pair read at odd column %0d", in_column);

  tdi_write_odd : assert property (@(posedge clk) disable iff (in_reset)
    enable && write_pair |-> in_column[0])
    else $error("tdi: pair written at even column %0d", in_column);

  // The output stage holds the newest formed column, which is 2w+2 when pair w is written
  tdi_pair_formed : assert property (@(posedge clk) disable iff (in_reset)
    enable && write_pair |-> out_valid && 9'(out_column - {address, 1'b1}) inside {[9'd1 : 9'd2]})
    else $error("tdi: pair %0d written with column %0d newest formed", address, out_column);

  // Every pair word is written exactly once between two reads of it
  logic [255:0] pair_read;
  logic [255:0] pair_written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_read <= '0;
      pair_written <= '0;
    end else if (enable && read_pair) begin
      tdi_written_before_read : assert (!pair_read[address] || pair_written[address])
        else $error("tdi: pair %0d read again without a write", address);
      pair_read[address] <= 1'b1;
      pair_written[address] <= 1'b0;
    end else if (enable && write_pair) begin
      tdi_written_once : assert (!pair_written[address])
        else $error("tdi: pair %0d written twice between reads", address);
      pair_written[address] <= 1'b1;
    end
  end

endmodule
