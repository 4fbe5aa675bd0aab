// AXI4-Lite slave holding the settings and reading the core's status and counters.
module axi_registers #(
  parameter int KERNEL_WIDTH = 5,
  parameter int SETTINGS_BITS = 9 + 5 + 15 + 5 * 5 * 6 + 16 + 32 + 7 * 12
) (
  input  logic                     axi_clk,
  input  logic                     axi_rst_n,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]               s_axi_awaddr,   // bits 1:0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                     s_axi_awvalid,
  output logic                     s_axi_awready,
  input  logic [31:0]              s_axi_wdata,
  input  logic [3:0]               s_axi_wstrb,
  input  logic                     s_axi_wvalid,
  output logic                     s_axi_wready,
  output logic [1:0]               s_axi_bresp,
  output logic                     s_axi_bvalid,
  input  logic                     s_axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]               s_axi_araddr,   // bits 1:0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                     s_axi_arvalid,
  output logic                     s_axi_arready,
  output logic [31:0]              s_axi_rdata,
  output logic [1:0]               s_axi_rresp,
  output logic                     s_axi_rvalid,
  input  logic                     s_axi_rready,

  output logic [SETTINGS_BITS-1:0] settings,

  input  logic                     clear_done,
  input  logic [31:0]              framing_errors,
  input  logic [31:0]              dropped_beats,
  input  logic [31:0]              dropped_runs,
  input  logic [31:0]              lines_accepted,
  input  logic [31:0]              records_sent
);

  import sc_pkg::ROWS;
  import sc_pkg::MAX_KERNEL_WIDTH;
  import sc_pkg::COEF_BITS;
  import sc_pkg::THRESHOLD_BITS;
  import sc_pkg::CLASS_LIMITS;

  localparam int COEFS = ROWS * KERNEL_WIDTH;
  localparam int LIMIT_BITS = 12;

  // WORD ADDRESSES
  localparam logic [5:0] INFO_WORD = 6'h00;
  localparam logic [5:0] STATUS_WORD = 6'h01;
  localparam logic [5:0] BLOCK_LINES_WORD = 6'h02;
  localparam logic [5:0] FILTER_SHIFT_WORD = 6'h03;
  localparam logic [5:0] THRESHOLD_WORD = 6'h04;
  localparam logic [5:0] SIZE_K_WORD = 6'h05;
  localparam logic [5:0] SIZE_I0_WORD = 6'h06;
  localparam logic [5:0] CLASS_LIMIT_WORD = 6'h08;      // limit i at word 8 + i - 1
  localparam logic [5:0] COEF_WORD = 6'h10;             // row r, column k at word 16 + 6 r + k
  localparam logic [5:0] FRAMING_ERRORS_WORD = 6'h30;
  localparam logic [5:0] DROPPED_BEATS_WORD = 6'h31;
  localparam logic [5:0] DROPPED_RUNS_WORD = 6'h32;
  localparam logic [5:0] LINES_WORD = 6'h33;
  localparam logic [5:0] RECORDS_WORD = 6'h34;

  // RESET VALUES
  localparam logic [8:0] BLOCK_LINES_RESET = 9'd64;
  localparam logic [THRESHOLD_BITS-1:0] THRESHOLD_RESET = 15'h7FFF;
  localparam logic [15:0] SIZE_K_RESET = 16'h0100;

  localparam int BLOCK_LINES_MIN = 2;
  localparam int BLOCK_LINES_MAX = 256;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Bytes with a low strobe keep the old value
  function automatic logic [31:0] merge_strobes(input logic [31:0] old_value,
                                                input logic [31:0] new_value,
                                                input logic [3:0] strobes);
    logic [31:0] merged;
    for (int lane = 0; lane < 4; lane++) begin
      merged[8*lane +: 8] = strobes[lane] ? new_value[8*lane +: 8] : old_value[8*lane +: 8];
    end
    return merged;
  endfunction

  // WRITE CHANNELS
  logic [5:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strobes;
  logic        write_address_held;
  logic        write_data_held;
  logic        write_perform;
  logic        write_response_taken;
  logic        write_ok;

  assign write_perform = write_address_held && write_data_held;
  assign write_response_taken = s_axi_bvalid && s_axi_bready;

  always_ff @(posedge axi_clk) begin
    if (s_axi_awvalid && s_axi_awready) begin
      write_word <= s_axi_awaddr[7:2];
    end
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_wvalid && s_axi_wready) begin
      write_data <= s_axi_wdata;
      write_strobes <= s_axi_wstrb;
    end
  end

  // Each ready stays low from its own acceptance until the write response has been taken
  logic write_address_held_next;
  logic write_data_held_next;
  logic write_response_next;

  always_comb begin
    write_address_held_next = write_address_held;
    write_data_held_next = write_data_held;
    write_response_next = s_axi_bvalid;
    if (s_axi_awvalid && s_axi_awready) begin
      write_address_held_next = 1'b1;
    end
    if (s_axi_wvalid && s_axi_wready) begin
      write_data_held_next = 1'b1;
    end
    if (write_perform) begin
      write_address_held_next = 1'b0;
      write_data_held_next = 1'b0;
      write_response_next = 1'b1;
    end
    if (write_response_taken) begin
      write_response_next = 1'b0;
    end
  end

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
    end else begin
      write_address_held <= write_address_held_next;
      write_data_held <= write_data_held_next;
      s_axi_bvalid <= write_response_next;
      s_axi_awready <= !write_address_held_next && !write_response_next;
      s_axi_wready <= !write_data_held_next && !write_response_next;
    end
  end

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      s_axi_bresp <= OKAY;
    end else if (write_perform) begin
      s_axi_bresp <= write_ok ? OKAY : SLVERR;
    end
  end

  // SETTINGS REGISTERS
  logic [8:0]                block_lines;
  logic [4:0]                filter_shift;
  logic [THRESHOLD_BITS-1:0] threshold;
  logic [15:0]               size_k;
  logic [31:0]               size_i0;
  logic [LIMIT_BITS-1:0]     class_limit [1:CLASS_LIMITS];
  logic [COEF_BITS-1:0]      coefficient [ROWS][KERNEL_WIDTH];

  // Field values after the strobes, without the bits above each field
  logic [8:0]                block_lines_written;
  logic [4:0]                filter_shift_written;
  logic [THRESHOLD_BITS-1:0] threshold_written;
  logic [15:0]               size_k_written;
  logic [31:0]               size_i0_written;
  logic                      block_lines_in_range;

  assign block_lines_written = merge_strobes(32'(block_lines), write_data, write_strobes)[8:0];
  assign filter_shift_written = merge_strobes(32'(filter_shift), write_data, write_strobes)[4:0];
  assign threshold_written = merge_strobes(32'(threshold), write_data, write_strobes)[THRESHOLD_BITS-1:0];
  assign size_k_written = merge_strobes(32'(size_k), write_data, write_strobes)[15:0];
  assign size_i0_written = merge_strobes(size_i0, write_data, write_strobes);
  assign block_lines_in_range = (block_lines_written >= 9'(BLOCK_LINES_MIN))
                             && (block_lines_written <= 9'(BLOCK_LINES_MAX));

  // Write decode
  logic                     limit_selected [1:CLASS_LIMITS];
  logic                     coefficient_selected [ROWS][KERNEL_WIDTH];
  logic                     any_limit_selected;
  logic                     any_coefficient_selected;
  logic                     setting_selected;

  always_comb begin
    any_limit_selected = 1'b0;
    for (int limit = 1; limit <= CLASS_LIMITS; limit++) begin
      limit_selected[limit] = (write_word == CLASS_LIMIT_WORD + 6'(limit - 1));
      any_limit_selected = any_limit_selected || limit_selected[limit];
    end
  end

  always_comb begin
    any_coefficient_selected = 1'b0;
    for (int row = 0; row < ROWS; row++) begin
      for (int column = 0; column < KERNEL_WIDTH; column++) begin
        coefficient_selected[row][column] = (write_word == COEF_WORD + 6'(MAX_KERNEL_WIDTH * row + column));
        any_coefficient_selected = any_coefficient_selected || coefficient_selected[row][column];
      end
    end
  end

  assign setting_selected = (write_word == FILTER_SHIFT_WORD)
                         || (write_word == THRESHOLD_WORD)
                         || (write_word == SIZE_K_WORD)
                         || (write_word == SIZE_I0_WORD)
                         || any_limit_selected
                         || any_coefficient_selected;

  assign write_ok = setting_selected || ((write_word == BLOCK_LINES_WORD) && block_lines_in_range);

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      block_lines <= BLOCK_LINES_RESET;
      filter_shift <= '0;
      threshold <= THRESHOLD_RESET;
      size_k <= SIZE_K_RESET;
      size_i0 <= '0;
    end else if (write_perform) begin
      if ((write_word == BLOCK_LINES_WORD) && block_lines_in_range) begin
        block_lines <= block_lines_written;
      end
      if (write_word == FILTER_SHIFT_WORD) begin
        filter_shift <= filter_shift_written;
      end
      if (write_word == THRESHOLD_WORD) begin
        threshold <= threshold_written;
      end
      if (write_word == SIZE_K_WORD) begin
        size_k <= size_k_written;
      end
      if (write_word == SIZE_I0_WORD) begin
        size_i0 <= size_i0_written;
      end
    end
  end

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      for (int limit = 1; limit <= CLASS_LIMITS; limit++) begin
        class_limit[limit] <= '0;
      end
    end else if (write_perform) begin
      for (int limit = 1; limit <= CLASS_LIMITS; limit++) begin
        if (limit_selected[limit]) begin
          class_limit[limit] <= merge_strobes(32'(class_limit[limit]), write_data, write_strobes)[LIMIT_BITS-1:0];
        end
      end
    end
  end

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      for (int row = 0; row < ROWS; row++) begin
        for (int column = 0; column < KERNEL_WIDTH; column++) begin
          coefficient[row][column] <= '0;
        end
      end
    end else if (write_perform) begin
      for (int row = 0; row < ROWS; row++) begin
        for (int column = 0; column < KERNEL_WIDTH; column++) begin
          if (coefficient_selected[row][column]) begin
            coefficient[row][column] <= merge_strobes(32'(coefficient[row][column]), write_data, write_strobes)[COEF_BITS-1:0];
          end
        end
      end
    end
  end

  // SETTINGS BUS
  logic [COEFS*COEF_BITS-1:0]         coefficients_packed;
  logic [CLASS_LIMITS*LIMIT_BITS-1:0] class_limits_packed;

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      for (int column = 0; column < KERNEL_WIDTH; column++) begin
        coefficients_packed[COEF_BITS*(KERNEL_WIDTH*row + column) +: COEF_BITS] = coefficient[row][column];
      end
    end
  end

  always_comb begin
    for (int limit = 1; limit <= CLASS_LIMITS; limit++) begin
      class_limits_packed[LIMIT_BITS*(limit - 1) +: LIMIT_BITS] = class_limit[limit];
    end
  end

  assign settings = {block_lines, filter_shift, threshold, coefficients_packed, size_k, size_i0, class_limits_packed};

  // READ CHANNEL
  logic [5:0]  read_word;
  logic        read_address_held;
  logic [31:0] read_value;
  logic        read_mapped;

  always_ff @(posedge axi_clk) begin
    if (s_axi_arvalid && s_axi_arready) begin
      read_word <= s_axi_araddr[7:2];
    end
  end

  logic read_address_held_next;
  logic read_response_next;

  always_comb begin
    read_address_held_next = read_address_held;
    read_response_next = s_axi_rvalid;
    if (s_axi_arvalid && s_axi_arready) begin
      read_address_held_next = 1'b1;
    end
    if (read_address_held) begin
      read_address_held_next = 1'b0;
      read_response_next = 1'b1;
    end
    if (s_axi_rvalid && s_axi_rready) begin
      read_response_next = 1'b0;
    end
  end

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      read_address_held <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      read_address_held <= read_address_held_next;
      s_axi_rvalid <= read_response_next;
      s_axi_arready <= !read_address_held_next && !read_response_next;
    end
  end

  // Core status and counters are read straight from clk registers, since every axi_clk edge is also a clk edge
  always_comb begin
    read_value = '0;
    read_mapped = 1'b1;
    case (read_word)
      INFO_WORD:           read_value = 32'(KERNEL_WIDTH);
      STATUS_WORD:         read_value = {29'd0, dropped_runs != '0, framing_errors != '0, clear_done};
      BLOCK_LINES_WORD:    read_value = 32'(block_lines);
      FILTER_SHIFT_WORD:   read_value = 32'(filter_shift);
      THRESHOLD_WORD:      read_value = 32'(threshold);
      SIZE_K_WORD:         read_value = 32'(size_k);
      SIZE_I0_WORD:        read_value = size_i0;
      FRAMING_ERRORS_WORD: read_value = framing_errors;
      DROPPED_BEATS_WORD:  read_value = dropped_beats;
      DROPPED_RUNS_WORD:   read_value = dropped_runs;
      LINES_WORD:          read_value = lines_accepted;
      RECORDS_WORD:        read_value = records_sent;
      default:             read_mapped = 1'b0;
    endcase
    for (int limit = 1; limit <= CLASS_LIMITS; limit++) begin
      if (read_word == CLASS_LIMIT_WORD + 6'(limit - 1)) begin
        read_value = 32'(class_limit[limit]);
        read_mapped = 1'b1;
      end
    end
    for (int row = 0; row < ROWS; row++) begin
      for (int column = 0; column < KERNEL_WIDTH; column++) begin
        if (read_word == COEF_WORD + 6'(MAX_KERNEL_WIDTH * row + column)) begin
          read_value = 32'(coefficient[row][column]);
          read_mapped = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      s_axi_rdata <= '0;
      s_axi_rresp <= OKAY;
    end else if (read_address_held) begin
      s_axi_rdata <= read_mapped ? read_value : '0;
      s_axi_rresp <= read_mapped ? OKAY : SLVERR;
    end
  end

endmodule
