// Pin register, three-entry beat buffer and framing of the sensor stream.
module input_stage (
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         scan_en,

  input  logic                                         pix_valid,
  output logic                                         pix_ready,
  input  logic [97:0]                                  pix_data,

  input  logic                                         clear_done,
  input  logic                                         advance,
  output logic                                         beat_held,

  output logic                                         out_valid,
  output logic [sc_pkg::STAGES*sc_pkg::PIXEL_BITS-1:0] out_pixels,
  output logic [8:0]                                   out_column,
  output logic                                         out_fill,
  output logic                                         out_frame_first,
  output logic                                         out_image_first,
  output logic [sc_pkg::LINE_BITS-1:0]                 out_line,

  output logic                                         take_snapshot,
  output logic                                         take_image_snapshot,
  output logic [31:0]                                  framing_errors,
  output logic [31:0]                                  dropped_beats,
  output logic [31:0]                                  lines_accepted
);

  import sc_pkg::STAGES;
  import sc_pkg::PIXEL_BITS;
  import sc_pkg::LINE_BITS;
  import sc_pkg::FILL_LINES;

  localparam int PIXELS_BITS = STAGES * PIXEL_BITS;
  localparam int LINE_START_BIT = 96;
  localparam int FRAME_START_BIT = 97;

  // Frame line count saturates here, one above image line 0
  localparam logic [3:0] LATER_IMAGE_LINE = 4'(FILL_LINES + 1);

  typedef struct packed {
    logic [PIXELS_BITS-1:0] pixels;
    logic [8:0]             column;
    logic                   fill;
    logic                   frame_first;
    logic                   image_first;
    logic [LINE_BITS-1:0]   line;
  } beat_t;

  // PIN REGISTER
  logic        pin_valid;
  logic        pin_ready;
  logic [97:0] pin_data;
  logic        accepted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_ready <= 1'b0;
    end else begin
      pin_valid <= pix_valid;
      pin_ready <= pix_ready;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= pix_data;
  end

  // pin_ready is pix_ready as it stood at the edge that filled the pin register
  assign accepted = pin_valid && pin_ready;

  // FRAMING
  logic                 started;
  logic                 start_held;
  logic [8:0]           column;
  logic [3:0]           frame_line;
  logic [LINE_BITS-1:0] image_line;

  logic                 line_flag;
  logic                 frame_flag;
  logic                 framed;
  logic                 taken;
  logic                 at_column_zero;
  logic                 new_frame;
  logic                 misplaced;
  logic [3:0]           next_frame_line;
  logic [LINE_BITS-1:0] next_image_line;
  logic [3:0]           beat_frame_line;
  logic [LINE_BITS-1:0] beat_image_line;

  assign line_flag = pin_data[LINE_START_BIT];
  assign frame_flag = pin_data[FRAME_START_BIT];

  // The column count stays at 0 until the first frame start, so that beat is column 0
  assign framed = started || frame_flag;
  assign taken = accepted && framed;
  assign at_column_zero = (column == 9'd0);
  assign new_frame = at_column_zero && (frame_flag || start_held);
  assign misplaced = !at_column_zero && (line_flag || frame_flag);

  always_comb begin
    if (new_frame) begin
      next_frame_line = 4'd0;
    end else if (frame_line == LATER_IMAGE_LINE) begin
      next_frame_line = LATER_IMAGE_LINE;
    end else begin
      next_frame_line = frame_line + 4'd1;
    end
  end

  assign next_image_line = (next_frame_line == LATER_IMAGE_LINE) ? image_line + 1'b1 : '0;
  assign beat_frame_line = at_column_zero ? next_frame_line : frame_line;
  assign beat_image_line = at_column_zero ? next_image_line : image_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      start_held <= 1'b0;
      column <= '0;
      frame_line <= '0;
      image_line <= '0;
    end else if (taken) begin
      started <= 1'b1;
      column <= column + 9'd1;
      if (at_column_zero) begin
        start_held <= 1'b0;
        frame_line <= next_frame_line;
        image_line <= next_image_line;
      end else if (frame_flag) begin
        start_held <= 1'b1;
      end
    end
  end

  // Both pulses fall in the cycle after the accepting edge, so the snapshots load at the next one
  assign take_snapshot = taken && new_frame;
  assign take_image_snapshot = taken && at_column_zero && (next_frame_line == 4'(FILL_LINES));

  beat_t incoming;

  assign incoming.pixels = pin_data[PIXELS_BITS-1:0];
  assign incoming.column = column;
  assign incoming.fill = (beat_frame_line < 4'(FILL_LINES));
  assign incoming.frame_first = (beat_frame_line == 4'd0);
  assign incoming.image_first = (beat_frame_line == 4'(FILL_LINES));
  assign incoming.line = beat_image_line;

  // BUFFER
  // Entry 0 is the head and drives the out_ signals. held is a thermometer count of the
  // entries in use, and held[0] is beat_held. Dropped beats never enter.
  logic [2:0] held;
  logic [2:0] held_next;
  logic       push;
  logic       pop;
  logic       push_first;
  logic       push_second;
  logic       push_third;
  logic       shift_first;
  logic       shift_second;
  beat_t      entry [3];

  assign push = taken;
  assign pop = advance;

  assign push_first = pop ? !held[1] : !held[0];
  assign push_second = pop ? (held[1] && !held[2]) : (held[0] && !held[1]);
  assign push_third = pop ? held[2] : (held[1] && !held[2]);
  assign shift_first = pop && held[1];
  assign shift_second = pop && held[2];

  always_comb begin
    if (push && !pop) begin
      held_next = {held[1:0], 1'b1};
    end else if (pop && !push) begin
      held_next = {1'b0, held[2:1]};
    end else begin
      held_next = held;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
    end else begin
      held <= held_next;
    end
  end

  logic [2:0] entry_load;
  beat_t      entry_next [3];

  assign entry_load[0] = shift_first || (push && push_first);
  assign entry_load[1] = shift_second || (push && push_second);
  assign entry_load[2] = push && push_third;
  assign entry_next[0] = shift_first ? entry[1] : incoming;
  assign entry_next[1] = shift_second ? entry[2] : incoming;
  assign entry_next[2] = incoming;

  for (genvar index = 0; index < 3; index++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[index]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    beat_t entry_beat;

    always_ff @(posedge entry_clk) begin
      entry_beat <= entry_next[index];
    end

    assign entry[index] = entry_beat;
  end

  assign beat_held = held[0];
  assign out_valid = held[0];
  assign out_pixels = entry[0].pixels;
  assign out_column = entry[0].column;
  assign out_fill = entry[0].fill;
  assign out_frame_first = entry[0].frame_first;
  assign out_image_first = entry[0].image_first;
  assign out_line = entry[0].line;

  // READY
  // A beat can sit in the pin register while another is accepted on the same edge as ready falls,
  // so ready stays high only while the buffer, the pin register and one more beat all fit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_ready <= 1'b0;
    end else begin
      pix_ready <= clear_done && (pix_ready ? !held_next[1] : !held_next[2]);
    end
  end

  // COUNTERS
  logic [2:0]  count_event;
  logic [31:0] count [3];

  assign count_event[0] = accepted && misplaced;
  assign count_event[1] = accepted && !framed;
  assign count_event[2] = taken && at_column_zero;

  for (genvar index = 0; index < 3; index++) begin : g_counter
    logic counter_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (count_event[index]),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    logic [31:0] counter_value;

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        counter_value <= '0;
      end else begin
        counter_value <= counter_value + 32'd1;
      end
    end

    assign count[index] = counter_value;
  end

  assign framing_errors = count[0];
  assign dropped_beats = count[1];
  assign lines_accepted = count[2];

  // CHECKS
  always @(posedge clk) begin
    if (push && !pop) begin
      buffer_never_overflows: assert (!held[2]);
    end
    if (pop) begin
      pop_only_when_held: assert (held[0]);
    end
  end

endmodule
