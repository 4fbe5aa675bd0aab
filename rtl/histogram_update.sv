// Read-increment-write of the histogram counts, with forwarding from the writes in flight.
module histogram_update (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,

  input  logic        request_valid,
  input  logic [8:0]  request_address,
  input  logic        request_half,
  input  logic        request_parity,

  input  logic [31:0] read_data0,
  input  logic [31:0] read_data1,

  output logic        write_valid,
  output logic [8:0]  write_address,
  output logic        write_parity,
  output logic [31:0] write_data
);

  logic advance_clk;

  clock_gate u_advance_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (advance_clk)
  );

  // READ STAGE
  // The request is read on port A at the edge that takes it into this stage.
  logic       read_valid;
  logic [8:0] read_address;
  logic       read_half;
  logic       read_parity;

  always_ff @(posedge advance_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= request_valid;
    end
  end

  always_ff @(posedge advance_clk) begin
    read_address <= request_address;
    read_half <= request_half;
    read_parity <= request_parity;
  end

  // WRITES IN FLIGHT
  // A word is written three edges after its read, so the DOUT of a read lacks the writes
  // made at the read edge and the two edges after it. write_data holds the newest of them,
  // older_data the next, and oldest_data the one written at the read edge, where DOUT is undefined.
  logic        older_valid;
  logic [8:0]  older_address;
  logic [31:0] older_data;
  logic [31:0] oldest_data;

  // INCREMENT STAGE
  // Matches are found one stage early, against the writes that will be in flight then.
  logic       increment_valid;
  logic [8:0] increment_address;
  logic       increment_half;
  logic       increment_parity;
  logic       match_newest;
  logic       match_older;
  logic       match_oldest;

  always_ff @(posedge advance_clk or negedge rst_n) begin
    if (!rst_n) begin
      increment_valid <= 1'b0;
      match_newest <= 1'b0;
      match_older <= 1'b0;
      match_oldest <= 1'b0;
    end else begin
      increment_valid <= read_valid;
      match_newest <= increment_valid && (read_address == increment_address);
      match_older <= write_valid && (read_address == write_address);
      match_oldest <= older_valid && (read_address == older_address);
    end
  end

  always_ff @(posedge advance_clk) begin
    increment_address <= read_address;
    increment_half <= read_half;
    increment_parity <= read_parity;
  end

  // The loop from write_data through this selection and the increment back to write_data is one
  // cycle. Both halves are incremented and the half is chosen last, to keep its select off the adders.
  logic [31:0] current_word;
  logic [15:0] low_count;
  logic [15:0] high_count;
  logic [31:0] next_word;

  always_comb begin
    if (match_newest) begin
      current_word = write_data;
    end else if (match_older) begin
      current_word = older_data;
    end else if (match_oldest) begin
      current_word = oldest_data;
    end else if (increment_parity) begin
      current_word = read_data1;
    end else begin
      current_word = read_data0;
    end
  end

  assign low_count = (&current_word[15:0]) ? current_word[15:0] : current_word[15:0] + 16'd1;
  assign high_count = (&current_word[31:16]) ? current_word[31:16] : current_word[31:16] + 16'd1;
  assign next_word = increment_half ? {high_count, current_word[15:0]} : {current_word[31:16], low_count};

  // WRITE STAGE
  always_ff @(posedge advance_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      older_valid <= 1'b0;
    end else begin
      write_valid <= increment_valid;
      older_valid <= write_valid;
    end
  end

  always_ff @(posedge advance_clk) begin
    write_address <= increment_address;
    write_parity <= increment_parity;
    write_data <= next_word;
    older_address <= write_address;
    older_data <= write_data;
    oldest_data <= older_data;
  end

endmodule
