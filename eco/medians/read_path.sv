// Band-median read path that the ECO adds in front of the read data register of release 1.0.
module median_read_path (
  input  logic [sc_pkg::BANDS*sc_pkg::BIN_BITS-1:0] medians,
  input  logic [5:0]                                read_word,
  input  logic                                      read_address_held,
  input  logic [sc_pkg::SUM_BITS-1:0]               data_in,     // read data register inputs of release 1.0
  input  logic                                      error_in,
  output logic [sc_pkg::SUM_BITS-1:0]               data_out,
  output logic                                      error_out
);

  import sc_pkg::BIN_BITS;
  import sc_pkg::bin_edge;

  // Words 0x38 to 0x3F, MEDIAN_0 to MEDIAN_7, are unmapped in release 1.0, which loads data 0 and SLVERR for them
  logic                select;
  logic [BIN_BITS-1:0] bin;

  assign select = read_address_held && (read_word[5:3] == 3'b111);
  assign bin = medians[BIN_BITS*read_word[2:0] +: BIN_BITS];
  assign data_out = select ? bin_edge(bin) : data_in;
  assign error_out = select ? 1'b0 : error_in;

endmodule
