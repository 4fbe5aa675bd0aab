// Constants shared by the units of the scatter classifier.
package sc_pkg;

  localparam int COLUMNS = 512;
  localparam int STAGES = 8;
  localparam int PIXEL_BITS = 12;
  localparam int SUM_BITS = 15;
  localparam int LINE_BITS = 12;
  localparam int FILL_LINES = 7;
  localparam int BANDS = 8;
  localparam int BINS = 128;
  localparam int ROWS = 5;
  localparam int MAX_KERNEL_WIDTH = 6;
  localparam int COEF_BITS = 6;
  localparam int FILTER_BITS = 16;
  localparam int THRESHOLD_BITS = 15;
  localparam int ENTRIES = 16;
  localparam int RUN_NAMES = 16;
  localparam int LABEL_BITS = 8;
  localparam int CLASS_LIMITS = 7;
  localparam int RECORD_BITS = 128;
  localparam int FLAG_BITS = 7;

  // Advances between the filter output of a column and the segmenter's label for it
  localparam int LABEL_DELAY = 4;

  // Record queue entries, which is also the segmenter's retire credit
  localparam int QUEUE_DEPTH = 8;

endpackage
