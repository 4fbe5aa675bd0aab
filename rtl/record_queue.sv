// Queue of sized records in front of the record stream, with a registered output.
module record_queue (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  input  logic                           in_valid,
  input  logic [sc_pkg::RECORD_BITS-1:0] in_record,

  output logic                           rec_valid,
  input  logic                           rec_ready,
  output logic [sc_pkg::RECORD_BITS-1:0] rec_data,

  output logic                           record_credit,
  output logic [31:0]                    records_sent
);

  import sc_pkg::RECORD_BITS;
  import sc_pkg::QUEUE_DEPTH;

  // The output register is one of the QUEUE_DEPTH places, so the store has one fewer
  localparam int STORE_ENTRIES = QUEUE_DEPTH - 1;
  localparam int INDEX_BITS = $clog2(STORE_ENTRIES);

  // POINTERS
  // Each pointer is an index into the store and a lap bit, so that a full store differs from an empty one.
  logic [INDEX_BITS-1:0] write_index;
  logic                  write_lap;
  logic [INDEX_BITS-1:0] read_index;
  logic                  read_lap;
  logic                  store_empty;
  logic                  store_full;

  assign store_empty = (write_index == read_index) && (write_lap == read_lap);
  assign store_full = (write_index == read_index) && (write_lap != read_lap);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      write_lap <= 1'b0;
    end else if (in_valid) begin
      if (write_index == INDEX_BITS'(STORE_ENTRIES - 1)) begin
        write_index <= '0;
        write_lap <= ~write_lap;
      end else begin
        write_index <= write_index + 1'b1;
      end
    end
  end

  // STORE
  // Every record is written at the write pointer, also one that goes straight on to the output register.
  // The read pointer then passes over it in the same cycle, so rec_ready never reaches the write side.
  logic [RECORD_BITS-1:0] store [STORE_ENTRIES];

  for (genvar entry = 0; entry < STORE_ENTRIES; entry++) begin : g_entry
    logic                   entry_clk;
    logic                   entry_write;
    logic [RECORD_BITS-1:0] entry_record;

    assign entry_write = in_valid && (write_index == INDEX_BITS'(entry));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_record <= in_record;
    end

    assign store[entry] = entry_record;
  end

  // OUTPUT REGISTER
  logic                   head_available;
  logic                   output_free;
  logic                   output_load;
  logic [RECORD_BITS-1:0] head_record;
  logic                   output_clk;
  logic                   transfer;
  logic [RECORD_BITS-1:0] stored_head;

  always_comb begin
    stored_head = store[0];
    for (int entry = 1; entry < STORE_ENTRIES; entry++) begin
      if (read_index == INDEX_BITS'(entry)) begin
        stored_head = store[entry];
      end
    end
  end

  assign head_available = in_valid || !store_empty;
  assign head_record = store_empty ? in_record : stored_head;
  assign transfer = rec_valid && rec_ready;
  assign output_free = !rec_valid || rec_ready;
  assign output_load = output_free && head_available;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // Reset so the port is known before the first record, as every other output is
  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n)
      rec_data <= '0;
    else
      rec_data <= head_record;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
    end else if (output_free) begin
      rec_valid <= head_available;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index <= '0;
      read_lap <= 1'b0;
    end else if (output_load) begin
      if (read_index == INDEX_BITS'(STORE_ENTRIES - 1)) begin
        read_index <= '0;
        read_lap <= ~read_lap;
      end else begin
        read_index <= read_index + 1'b1;
      end
    end
  end

  // CREDIT AND COUNT
  // The count follows the registered credit pulse, one cycle after the transfer, to keep rec_ready off its carry chain.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_credit <= 1'b0;
    end else begin
      record_credit <= transfer;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      records_sent <= '0;
    end else if (record_credit) begin
      records_sent <= records_sent + 1'b1;
    end
  end

  // CHECKS
  // The segmenter's credit keeps the records in flight at QUEUE_DEPTH, so a record never arrives at a full store.
  store_never_overflows: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(in_valid && store_full));

endmodule
