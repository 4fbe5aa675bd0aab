`timescale 1ns/1ps

module scatter_classifier_tb;

  localparam int COLUMNS = 512;
  localparam int LINE_CYCLE_LIMIT = 528;
  localparam int CLEAR_CYCLES = 512;
  localparam int READY_DEADLINE = 540;      // clk edges from rst_n release to pix_ready high
  localparam int RESET_ACTS = 4;            // edges after a reset port falls by which the logic is in reset
  localparam int RESET_LEAVES = 2;          // edges after a reset port rises at which the logic leaves reset, early
  localparam int RESET_LEAVES_LATE = 3;     // and late
  localparam int MIN_RESET_CYCLES = 4;
  localparam int BEAT_QUEUE_LIMIT = 64;
  localparam int SETTLE_CYCLES = 32;
  localparam int DRAIN_CYCLES = 4000;
  localparam int TAIL_CYCLES = 256;
  localparam int WATCHDOG_CYCLES = 8000;

  // PORTS
  logic         clk = 1'b0;
  logic         axi_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic         pix_valid = 1'b0;
  logic         pix_ready;
  logic [97:0]  pix_data = '0;
  logic         rec_valid;
  logic         rec_ready = 1'b0;
  logic [127:0] rec_data;
  logic [7:0]   s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [7:0]   s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  scatter_classifier dut (.*);

  // KNOBS
  real   period_ns = 8.51;
  string case_name = "";
  int    gap_percent = 0;
  int    backpressure_percent = 0;
  int    seed = 1;
  bit    configured = 1'b0;

  // CASE STATE
  string        stim_text = "";
  int           stim_line = 0;
  logic [127:0] expected[$];
  int           segment_end[$];
  int           segment = 0;
  int           segment_records = 0;
  int           total_records = 0;
  logic [97:0]  beat_queue[$];
  bit           beat_held = 1'b0;
  longint       beats_accepted = 0;
  bit           command_moved = 1'b0;
  bit           failed = 1'b0;

  // MEETINGS
  bit           meeting_busy = 1'b0;          // an F, C or H that has not finished with its frame start
  bit           frame_reset_armed = 1'b0;
  bit           frame_reset_on_axi_edge = 1'b0;
  int           frame_reset_cycles = 0;
  int           frame_reset_left = 0;         // clk cycles until axi_rst_n rises
  bit           core_frame_reset_armed = 1'b0;
  int           core_frame_reset_cycles = 0;
  int           core_frame_reset_left = 0;    // clk cycles until rst_n rises
  bit           frame_write_armed = 1'b0;
  bit           frame_write_go = 1'b0;
  int           frame_write_offset = 0;
  int           frame_write_wait = -1;        // falling edges until the frame start is shown
  logic [7:0]   frame_write_address;
  logic [31:0]  frame_write_data;
  logic [3:0]   frame_write_strobe;
  bit           read_address_accepted = 1'b0;
  longint       write_accepted_cycle = 0;
  longint       read_accepted_cycle = 0;
  bit           prompt_read_go = 1'b0;
  logic [7:0]   prompt_read_address;
  logic [31:0]  prompt_read_data;
  logic [1:0]   prompt_read_response;

  // EDGE TIMES
  realtime      clk_rise_time = 0.0;
  realtime      clk_fall_time = 0.0;
  realtime      axi_rise_time = 0.0;
  realtime      core_release_time = 0.0;
  realtime      axi_release_time = 0.0;
  string        core_release_note = "";     // printed with the outcome of a release beside an edge
  string        axi_release_note = "";

  // Inputs change only at falling clk edges and the monitor samples a quarter
  // period later, so no process races the design's rising edges. The one exception
  // is a reset release placed beside a rising edge on purpose, within a quarter period.

  // CLOCKS
  initial begin : clocks
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("gaps=%d", gap_percent));
    void'($value$plusargs("backpressure=%d", backpressure_percent));
    void'($value$plusargs("seed=%d", seed));
    configured = 1'b1;
    forever begin
      #(period_ns / 2.0);
      clk_rise_time = $realtime;
      if (axi_clk === 1'b0)
        axi_rise_time = $realtime;
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk_fall_time = $realtime;
      clk = 1'b0;
    end
  end

  always @(posedge rst_n)
    core_release_time = $realtime;

  always @(posedge axi_rst_n)
    axi_release_time = $realtime;

  // FAILURE
  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("%0.3f ns, case %s, stim line %0d: %s", $realtime, case_name, stim_line, stim_text);
`ifdef VERILATOR
      // $error stops this simulator at once unless $finish came first, and
      // the verdict line would then be lost.
      $finish;
      $error("%s", message);
      $display("BENCH FAIL");
`else
      $error("%s", message);
      $display("BENCH FAIL");
      $finish;
`endif
    end
    forever @(negedge clk);
  endtask

  // TEXT
  function automatic string trimmed(input string text);
    int first;
    int last;
    first = 0;
    last = text.len() - 1;
    while (first <= last && (text[first] == " " || text[first] == "\t"))
      first++;
    while (last >= first && (text[last] == " " || text[last] == "\t" || text[last] == "\n" || text[last] == "\r"))
      last--;
    if (last < first)
      return "";
    return text.substr(first, last);
  endfunction

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // RECORD FIELDS
  function automatic void print_field(input string name, input logic [31:0] expected_field, input logic [31:0] received_field);
    string label;
    string marker;
    label = name;
    while (label.len() < 22)
      label = {label, " "};
    marker = (expected_field === received_field) ? "" : "  <- differs";
    $display("    %s %12d %12d%s", label, expected_field, received_field, marker);
  endfunction

  function automatic void print_record(input logic [127:0] expected_record, input logic [127:0] received_record);
    $display("    expected %032h", expected_record);
    $display("    received %032h", received_record);
    $display("    field                      expected     received");
    print_field("size_class", 32'(expected_record[2:0]), 32'(received_record[2:0]));
    print_field("diameter", 32'(expected_record[14:3]), 32'(received_record[14:3]));
    print_field("intensity", expected_record[46:15], received_record[46:15]);
    print_field("pixel_count", 32'(expected_record[62:47]), 32'(received_record[62:47]));
    print_field("peak", 32'(expected_record[78:63]), 32'(received_record[78:63]));
    print_field("column_first", 32'(expected_record[87:79]), 32'(received_record[87:79]));
    print_field("column_last", 32'(expected_record[96:88]), 32'(received_record[96:88]));
    print_field("line_first", 32'(expected_record[108:97]), 32'(received_record[108:97]));
    print_field("line_last", 32'(expected_record[120:109]), 32'(received_record[120:109]));
    print_field("edge_left", 32'(expected_record[121]), 32'(received_record[121]));
    print_field("edge_right", 32'(expected_record[122]), 32'(received_record[122]));
    print_field("edge_top", 32'(expected_record[123]), 32'(received_record[123]));
    print_field("edge_bottom", 32'(expected_record[124]), 32'(received_record[124]));
    print_field("intensity_saturated", 32'(expected_record[125]), 32'(received_record[125]));
    print_field("count_saturated", 32'(expected_record[126]), 32'(received_record[126]));
    print_field("overflow", 32'(expected_record[127]), 32'(received_record[127]));
  endfunction

  // SEGMENTS
  function automatic int segment_first();
    return (segment == 0) ? 0 : segment_end[segment - 1];
  endfunction

  function automatic int segment_length();
    int last;
    last = (segment < segment_end.size()) ? segment_end[segment] : expected.size();
    return last - segment_first();
  endfunction

  task automatic check_record(input logic [127:0] received_record);
    int index;
    index = segment_first() + segment_records;
    if (segment_records >= segment_length()) begin
      $display("  record %0d of segment %0d: %032h", segment_records, segment, received_record);
      fail($sformatf("record %0d of segment %0d arrived, but the model expects %0d in this segment",
                     segment_records, segment, segment_length()));
    end
    if (received_record !== expected[index]) begin
      $display("  record %0d (segment %0d, record %0d since the last core reset) differs from the model:",
               index, segment, segment_records);
      print_record(expected[index], received_record);
      fail($sformatf("record %0d differs from the model", index));
    end
    segment_records++;
    total_records++;
  endtask

  // CASE FILES
  task automatic read_expected();
    int file;
    int number;
    string text;
    logic [127:0] value;
    file = $fopen({"tests/cases/", case_name, ".expect"}, "r");
    if (file == 0)
      fail($sformatf("cannot open tests/cases/%s.expect", case_name));
    number = 0;
    while ($fgets(text, file) > 0) begin
      number++;
      text = trimmed(text);
      if (text.len() == 0 || text[0] == "#")
        continue;
      if (text == "S")
        segment_end.push_back(expected.size());
      else if (text.len() == 32 && $sscanf(text, "%h", value) == 1)
        expected.push_back(value);
      else
        fail($sformatf("tests/cases/%s.expect line %0d is neither a record nor S: %s", case_name, number, text));
    end
    $fclose(file);
  endtask

  // BEAT DRIVER
  task automatic push_beat(input logic [97:0] beat);
    while (beat_queue.size() >= BEAT_QUEUE_LIMIT)
      @(negedge clk);
    beat_queue.push_back(beat);
  endtask

  task automatic wait_for_beats();
    while (beat_queue.size() != 0 || beat_held)
      @(negedge clk);
  endtask

  logic [97:0] beat_shown;
  logic        ready_shown = 1'b0;
  bit          beat_seeded = 1'b0;

  always @(negedge clk) begin : beat_driver
    logic         show;
    logic [127:0] noise;
    if (!beat_seeded) begin
      void'($urandom(seed));
      beat_seeded = 1'b1;
    end

    if (pix_valid && ready_shown === 1'b1) begin
      beat_held = 1'b0;
      beats_accepted++;
    end

    if (!beat_held && beat_queue.size() != 0) begin
      beat_shown = beat_queue.pop_front();
      beat_held = 1'b1;
    end

    show = beat_held && (gap_percent == 0 || $urandom_range(99) >= gap_percent);

    // AXI reset at a frame start
    // The release comes first, so that the falling edge that drops the port is not counted.
    if (frame_reset_left > 0) begin
      frame_reset_left--;
      if (frame_reset_left == 0) begin
        axi_rst_n = 1'b1;
        meeting_busy = 1'b0;
      end
    end
    if (frame_reset_armed && beat_held) begin
      show = pix_ready === 1'b1 && (axi_clk === 1'b0) == frame_reset_on_axi_edge;
      if (show) begin
        if (!beat_shown[97])
          fail("the beat that meets the AXI reset carries no frame start");
        axi_rst_n = 1'b0;
        frame_reset_armed = 1'b0;
        frame_reset_left = 2 * frame_reset_cycles;
      end
    end

    // Core reset at a frame start
    // Later beats wait for the release, so that the frame start is the only beat that meets the reset.
    if (core_frame_reset_left > 0) begin
      show = 1'b0;
      core_frame_reset_left--;
      if (core_frame_reset_left == 0) begin
        rst_n = 1'b1;
        close_segment();
        meeting_busy = 1'b0;
      end
    end
    if (core_frame_reset_armed && beat_held) begin
      show = pix_ready === 1'b1;
      if (show) begin
        if (!beat_shown[97])
          fail("the beat that meets the core reset carries no frame start");
        rst_n = 1'b0;
        core_frame_reset_armed = 1'b0;
        core_frame_reset_left = core_frame_reset_cycles;
      end
    end

    // Write at a frame start
    // The write goes out in a cycle that ends at an axi_clk edge and is performed two clk edges after
    // that edge, so the frame start is shown 3 - offset cycles after the write.
    if (frame_write_armed && beat_held) begin
      show = 1'b0;
      if (frame_write_wait < 0 && axi_clk === 1'b1 && pix_ready === 1'b1 && s_axi_awready === 1'b1
          && s_axi_wready === 1'b1) begin
        frame_write_wait = 3 - frame_write_offset;
        frame_write_go = 1'b1;
      end
      if (frame_write_wait == 0) begin
        if (pix_ready !== 1'b1)
          fail("pix_ready is low in the cycle in which the frame start must meet the write");
        if (!beat_shown[97])
          fail("the beat that meets the write carries no frame start");
        show = 1'b1;
        frame_write_armed = 1'b0;
      end
      if (frame_write_wait >= 0)
        frame_write_wait--;
    end

    pix_valid = show;
    noise = random_word();
    pix_data = show ? beat_shown : noise[97:0];
    ready_shown = pix_ready;
  end

  // RECORD READY
  bit ready_seeded = 1'b0;

  always @(negedge clk) begin : record_ready
    if (!ready_seeded) begin
      void'($urandom(seed + 1));
      ready_seeded = 1'b1;
    end
    rec_ready = backpressure_percent == 0 || $urandom_range(99) >= backpressure_percent;
  end

  // AXI MASTER
  task automatic next_axi_cycle();
    do
      @(negedge clk);
    while (axi_clk !== 1'b1);
  endtask

  // After a release beside a clk edge the master waits for the next falling edge
  task automatic enter_axi_cycle();
    if (axi_clk !== 1'b1 || $realtime != clk_fall_time)
      next_axi_cycle();
  endtask

  function automatic logic draw_axi_ready();
    return backpressure_percent == 0 || $urandom_range(99) >= backpressure_percent;
  endfunction

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input logic [1:0] expected_response, input bit together = 1'b0);
    int order;
    int address_start;
    int data_start;
    int step;
    bit address_done;
    bit data_done;
    bit response_done;
    logic [1:0] response;

    // Address and data together, address first or data first
    order = together ? 0 : $urandom_range(2);
    address_start = (order == 2) ? 1 + $urandom_range(2) : 0;
    data_start = (order == 1) ? 1 + $urandom_range(2) : 0;
    address_done = 1'b0;
    data_done = 1'b0;
    response_done = 1'b0;
    step = 0;
    enter_axi_cycle();
    while (!response_done) begin
      s_axi_awvalid = !address_done && step >= address_start;
      s_axi_awaddr = s_axi_awvalid ? address : 8'($urandom);
      s_axi_wvalid = !data_done && step >= data_start;
      s_axi_wdata = s_axi_wvalid ? data : $urandom;
      s_axi_wstrb = s_axi_wvalid ? strobe : 4'($urandom);
      s_axi_bready = draw_axi_ready();
      if (s_axi_awvalid && s_axi_awready === 1'b1)
        address_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready === 1'b1)
        data_done = 1'b1;
      if ((s_axi_awvalid || s_axi_wvalid) && address_done && data_done)
        write_accepted_cycle = cycle;
      if (together && step == 0 && !(address_done && data_done))
        fail($sformatf("write of %08h to %02h: address and data were not accepted at the first edge", data, address));
      if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
        response = s_axi_bresp;
        response_done = 1'b1;
      end
      step++;
      next_axi_cycle();
    end

    if (response !== expected_response)
      fail($sformatf("write of %08h to %02h: bresp %0d, the model expects %0d", data, address, response,
                     expected_response));
  endtask

  task automatic axi_read(input logic [7:0] address, input logic [31:0] expected_data,
                          input logic [31:0] other_data, input logic [1:0] expected_response);
    bit address_done;
    bit data_done;
    logic [31:0] data;
    logic [1:0] response;

    address_done = 1'b0;
    data_done = 1'b0;
    enter_axi_cycle();
    while (!data_done) begin
      s_axi_arvalid = !address_done;
      s_axi_araddr = s_axi_arvalid ? address : 8'($urandom);
      s_axi_rready = draw_axi_ready();
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        address_done = 1'b1;
        read_address_accepted = 1'b1;
        read_accepted_cycle = cycle;
      end
      if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
        data = s_axi_rdata;
        response = s_axi_rresp;
        data_done = 1'b1;
      end
      next_axi_cycle();
    end

    if (!(data === expected_data || data === other_data) || response !== expected_response) begin
      if (other_data === expected_data)
        fail($sformatf("read of %02h: rdata %08h rresp %0d, the model expects %08h rresp %0d", address, data,
                       response, expected_data, expected_response));
      else
        fail($sformatf("read of %02h: rdata %08h rresp %0d, the model expects %08h or %08h rresp %0d", address,
                       data, response, expected_data, other_data, expected_response));
    end
  endtask

  // RESETS
  // Records of the closed segment that were lost in the reset are not missed
  task automatic close_segment();
    segment++;
    segment_records = 0;
    if (segment > segment_end.size())
      fail($sformatf("core reset %0d, but the expected records have only %0d segment ends", segment,
                     segment_end.size()));
  endtask

  // The monitor samples a quarter period ahead of every rising edge, and a release beside an edge must lie
  // between that sample and the edge, or between the edge and the next falling edge.
  function automatic string release_note(input string port, input string clock, input int release_ps);
    string side;
    if (release_ps == 0 || release_ps >= period_ns * 250.0 || -release_ps >= period_ns * 250.0)
      return "";
    side = "after";
    if (release_ps < 0)
      side = "before";
    return $sformatf("%s rose %0.3f ns %s a rising edge of %s", port, (release_ps < 0 ? -release_ps : release_ps) / 1000.0,
                     side, clock);
  endfunction

  task automatic core_reset(input int cycles, input int release_ps = 0);
    string note;
    if (cycles < MIN_RESET_CYCLES)
      fail("a core reset must last at least four clk cycles");
    note = release_note("rst_n", "clk", release_ps);
    if (release_ps != 0 && note == "")
      fail("a release beside an edge must lie within a quarter clk period of it");
    rst_n = 1'b0;
    repeat (cycles)
      @(negedge clk);

    // Release beside a clk edge
    if (release_ps < 0)
      #(period_ns / 2.0 + release_ps / 1000.0);
    if (release_ps > 0) begin
      @(posedge clk);
      #(release_ps / 1000.0);
    end
    core_release_note = note;
    rst_n = 1'b1;
    close_segment();
  endtask

  task automatic wait_for_meetings();
    while (meeting_busy)
      @(negedge clk);
  endtask

  task automatic axi_reset(input int cycles, input int release_ps = 0);
    string note;
    if (cycles < MIN_RESET_CYCLES)
      fail("an AXI reset must last at least four axi_clk cycles");
    note = release_note("axi_rst_n", "axi_clk", release_ps);
    if (release_ps != 0 && note == "")
      fail("a release beside an edge must lie within a quarter clk period of it");
    enter_axi_cycle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    axi_rst_n = 1'b0;
    repeat (cycles)
      next_axi_cycle();

    // Release beside an axi_clk edge, which comes one and a half clk cycles after this falling edge
    if (release_ps < 0)
      #(1.5 * period_ns + release_ps / 1000.0);
    if (release_ps > 0) begin
      @(posedge axi_clk);
      #(release_ps / 1000.0);
    end
    axi_release_note = note;
    axi_rst_n = 1'b1;
  endtask

  // The beat driver drops axi_rst_n in the cycle that shows the next beat with pix_ready high, once the
  // accepting edge has the asked phase of axi_clk.
  task automatic axi_reset_at_frame_start(input int on_axi_edge, input int cycles);
    if (cycles < MIN_RESET_CYCLES)
      fail("an AXI reset must last at least four axi_clk cycles");
    frame_reset_on_axi_edge = on_axi_edge != 0;
    frame_reset_cycles = cycles;
    meeting_busy = 1'b1;
    frame_reset_armed = 1'b1;
  endtask

  task automatic core_reset_at_frame_start(input int cycles);
    if (cycles < MIN_RESET_CYCLES)
      fail("a core reset must last at least four clk cycles");
    core_frame_reset_cycles = cycles;
    meeting_busy = 1'b1;
    core_frame_reset_armed = 1'b1;
  endtask

  // The write itself goes out from its own process, started by the beat driver
  task automatic write_at_frame_start(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                      input int offset);
    if (offset > 3)
      fail("a write cannot be performed more than three clk edges after the frame start it meets");
    frame_write_address = address;
    frame_write_data = data;
    frame_write_strobe = strobe;
    frame_write_offset = offset;
    frame_write_wait = -1;
    meeting_busy = 1'b1;
    frame_write_armed = 1'b1;
  endtask

  always begin : frame_writer
    wait (frame_write_go);
    axi_write(frame_write_address, frame_write_data, frame_write_strobe, 2'b00, 1'b1);
    frame_write_go = 1'b0;
    meeting_busy = 1'b0;
  end

  // A read that goes out beside the beats, so that a beat and an access can both follow a reset at once
  task automatic prompt_read(input logic [7:0] address, input logic [31:0] data, input logic [1:0] response);
    prompt_read_address = address;
    prompt_read_data = data;
    prompt_read_response = response;
    meeting_busy = 1'b1;
    prompt_read_go = 1'b1;
  endtask

  always begin : prompt_reader
    wait (prompt_read_go);
    axi_read(prompt_read_address, prompt_read_data, prompt_read_data, prompt_read_response);
    prompt_read_go = 1'b0;
    meeting_busy = 1'b0;
  end

  // The access is accepted at the next axi_clk edge. axi_rst_n falls at the falling edge before the axi_clk
  // edge offset cycles after that one and rises n axi_clk cycles later, and the response is never taken.
  task automatic axi_reset_after_access(input int offset, input int cycles);
    if (cycles < MIN_RESET_CYCLES)
      fail("an AXI reset must last at least four axi_clk cycles");
    for (int step = 1; step <= 2 * (offset + cycles) + 1; step++) begin
      @(negedge clk);
      if (step == 2) begin
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = 8'($urandom);
        s_axi_wvalid = 1'b0;
        s_axi_wdata = $urandom;
        s_axi_wstrb = 4'($urandom);
        s_axi_arvalid = 1'b0;
        s_axi_araddr = 8'($urandom);
      end
      if (step == 2 * offset + 1)
        axi_rst_n = 1'b0;
    end
    axi_rst_n = 1'b1;
  endtask

  task automatic write_across_axi_reset(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                        input string channels, input int offset, input int cycles);
    bit address_done;
    bit data_done;
    if (channels != "both" && channels != "address" && channels != "data")
      fail("the channels of a write are both, address or data");
    if (offset < 0)
      fail("an AXI reset cannot meet a write before it has been accepted");
    address_done = channels == "data";
    data_done = channels == "address";
    enter_axi_cycle();
    forever begin
      s_axi_awvalid = !address_done;
      s_axi_awaddr = s_axi_awvalid ? address : 8'($urandom);
      s_axi_wvalid = !data_done;
      s_axi_wdata = s_axi_wvalid ? data : $urandom;
      s_axi_wstrb = s_axi_wvalid ? strobe : 4'($urandom);
      s_axi_bready = 1'b0;
      if (s_axi_awvalid && s_axi_awready === 1'b1)
        address_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready === 1'b1)
        data_done = 1'b1;
      if (address_done && data_done)
        break;
      next_axi_cycle();
    end
    axi_reset_after_access(offset, cycles);
  endtask

  task automatic read_across_axi_reset(input logic [7:0] address, input int offset, input int cycles);
    if (offset < 0)
      fail("an AXI reset cannot meet a read before it has been accepted");
    enter_axi_cycle();
    forever begin
      s_axi_arvalid = 1'b1;
      s_axi_araddr = address;
      s_axi_rready = 1'b0;
      if (s_axi_arready === 1'b1)
        break;
      next_axi_cycle();
    end
    axi_reset_after_access(offset, cycles);
  endtask

  // Address and data of the write go out together, and the read address offset axi_clk cycles later
  task automatic write_and_read(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                input logic [1:0] expected_response, input logic [31:0] expected_data,
                                input logic [1:0] expected_read_response, input int offset);
    if (offset < 0)
      fail("the read of a write and read goes out with the write or later");
    enter_axi_cycle();
    fork
      axi_write(address, data, strobe, expected_response, 1'b1);
      begin
        repeat (offset)
          next_axi_cycle();
        axi_read(address, expected_data, expected_data, expected_read_response);
      end
    join
    if (read_accepted_cycle - write_accepted_cycle != longint'(2 * offset))
      fail($sformatf("the read address was accepted %0d clk cycles after the write, not %0d",
                     read_accepted_cycle - write_accepted_cycle, 2 * offset));
  endtask

  // rst_n falls at the falling edge before the clk edge offset cycles after the address edge. The address
  // is presented one and a half cycles before its edge, so -1 is the earliest offset.
  task automatic read_across_core_reset(input logic [7:0] address, input logic [31:0] expected_data,
                                        input logic [31:0] other_data, input logic [1:0] expected_response,
                                        input int offset, input int cycles);
    if (offset < -1)
      fail("a core reset can fall at most one cycle before the read address is accepted");
    read_address_accepted = 1'b0;
    fork
      axi_read(address, expected_data, other_data, expected_response);
      begin
        wait (read_address_accepted);
        repeat (offset + 1)
          @(negedge clk);
        core_reset(cycles);
      end
    join
  endtask

  // CASE END
  longint line_cycles_max = 0;
  int lines_measured = 0;

  task automatic wait_for_records(input int count);
    if (count > segment_length())
      fail($sformatf("Q %0d, but the model expects %0d records in this segment", count, segment_length()));
    while (segment_records < count)
      @(negedge clk);

    // Counters are read after a few more cycles, once they have taken the last record
    repeat (SETTLE_CYCLES)
      @(negedge clk);
  endtask

  task automatic finish_case();
    int idle;
    int seen;
    if (frame_reset_armed || core_frame_reset_armed || frame_write_armed)
      fail("a reset or a write waits for a frame start that never comes");
    wait_for_beats();
    wait_for_meetings();

    idle = 0;
    seen = segment_records;
    while (segment_records < segment_length()) begin
      @(negedge clk);
      idle = (segment_records == seen) ? idle + 1 : 0;
      seen = segment_records;
      if (idle > DRAIN_CYCLES) begin
        $display("  first missing record %0d (segment %0d, record %0d since the last core reset):",
                 segment_first() + segment_records, segment, segment_records);
        $display("    expected %032h", expected[segment_first() + segment_records]);
        fail($sformatf("%0d of %0d records of the last segment received at the end of the case", segment_records,
                       segment_length()));
      end
    end

    repeat (TAIL_CYCLES)
      @(negedge clk);
    if (segment != segment_end.size())
      fail($sformatf("the case made %0d core resets, but the expected records have %0d segment ends", segment,
                     segment_end.size()));

    $display("%0d beats accepted, %0d records matched", beats_accepted, total_records);
    $display("%0d cycles, of which %0d held a beat back and %0d a record", cycle, beats_held_back, records_held_back);
    if (lines_measured > 0)
      $display("FIGURE line_cycles %0d", line_cycles_max);
    $display("BENCH PASS");
    $finish;
    forever
      @(negedge clk);
  endtask

  // COMMANDS
  task automatic run_command(input string text);
    logic [99:0] beat;
    logic [7:0]  address;
    logic [31:0] data;
    logic [31:0] other_data;
    logic [3:0]  strobe;
    logic [1:0]  response;
    logic [1:0]  read_response;
    string       kind;
    string       channels;
    int          count;
    int          offset;
    int          on_axi_edge;

    case (text[0])
      "B": begin
        if ($sscanf(text, "B %h", beat) != 1)
          fail("cannot read the beat");
        push_beat(beat[97:0]);
      end
      "Z": begin
        if ($sscanf(text, "Z %d", count) != 1)
          fail("cannot read the beat count");
        repeat (count)
          push_beat('0);
      end
      "W": begin
        if ($sscanf(text, "W %h %h %h %h", address, data, strobe, response) != 4)
          fail("cannot read the write");
        wait_for_beats();
        wait_for_meetings();
        axi_write(address, data, strobe, response);
      end
      "R": begin
        if ($sscanf(text, "R %h %h %h", address, data, response) != 3)
          fail("cannot read the read");
        wait_for_beats();
        wait_for_meetings();
        axi_read(address, data, data, response);
      end
      "M": begin
        if ($sscanf(text, "M %h %h %h %h %d %d", address, data, other_data, response, offset, count) != 6)
          fail("cannot read the read across a core reset");
        wait_for_beats();
        wait_for_meetings();
        read_across_core_reset(address, data, other_data, response, offset, count);
      end
      "P": begin
        if ($sscanf(text, "P %h %h %h %h %h %h %d", address, data, strobe, response, other_data, read_response,
                    offset) != 7)
          fail("cannot read the write and read");
        wait_for_beats();
        wait_for_meetings();
        write_and_read(address, data, strobe, response, other_data, read_response, offset);
      end
      "A": begin
        if ($sscanf(text, "A %s", kind) != 1)
          fail("cannot read the access across an AXI reset");
        wait_for_beats();
        wait_for_meetings();
        if (kind == "write") begin
          if ($sscanf(text, "A write %h %h %h %s %d %d", address, data, strobe, channels, offset, count) != 6)
            fail("cannot read the write across an AXI reset");
          write_across_axi_reset(address, data, strobe, channels, offset, count);
        end
        else if (kind == "read") begin
          if ($sscanf(text, "A read %h %d %d", address, offset, count) != 3)
            fail("cannot read the read across an AXI reset");
          read_across_axi_reset(address, offset, count);
        end
        else
          fail("unknown access across an AXI reset");
      end
      "Q": begin
        if ($sscanf(text, "Q %d", count) != 1)
          fail("cannot read the record count");
        wait_for_meetings();
        wait_for_records(count);
      end
      "N": begin
        if ($sscanf(text, "N %h %h %h", address, data, response) != 3)
          fail("cannot read the read beside the beats");
        wait_for_meetings();
        prompt_read(address, data, response);
      end
      "X": begin
        if ($sscanf(text, "X %s %d %d", kind, count, offset) != 3) begin
          offset = 0;
          if ($sscanf(text, "X %s %d", kind, count) != 2)
            fail("cannot read the reset");
        end
        wait_for_beats();
        wait_for_meetings();
        if (kind == "core")
          core_reset(count, offset);
        else if (kind == "axi")
          axi_reset(count, offset);
        else
          fail("unknown reset");
      end
      "F": begin
        if ($sscanf(text, "F %d %d", on_axi_edge, count) != 2)
          fail("cannot read the AXI reset at a frame start");
        wait_for_beats();
        wait_for_meetings();
        axi_reset_at_frame_start(on_axi_edge, count);
      end
      "C": begin
        if ($sscanf(text, "C %d", count) != 1)
          fail("cannot read the core reset at a frame start");
        wait_for_beats();
        wait_for_meetings();
        core_reset_at_frame_start(count);
      end
      "H": begin
        if ($sscanf(text, "H %h %h %h %d", address, data, strobe, offset) != 4)
          fail("cannot read the write at a frame start");
        wait_for_beats();
        wait_for_meetings();
        write_at_frame_start(address, data, strobe, offset);
      end
      "E":
        finish_case();
      default:
        fail("unknown command");
    endcase
  endtask

  initial begin : main
    int file;
    string text;

    wait (configured);
    if (case_name == "")
      fail("no case given (+case=NAME)");
    read_expected();
    file = $fopen({"tests/cases/", case_name, ".stim"}, "r");
    if (file == 0)
      fail($sformatf("cannot open tests/cases/%s.stim", case_name));
    $display("case %s: %0d expected records in %0d segments, gaps %0d%%, backpressure %0d%%, seed %0d",
             case_name, expected.size(), segment_end.size() + 1, gap_percent, backpressure_percent, seed);
    void'($urandom(seed + 2));

    // Both resets for at least four cycles of their clocks
    repeat (10)
      @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;

    forever begin
      if ($fgets(text, file) <= 0)
        fail("the stimulus ends without E");
      stim_line++;
      stim_text = trimmed(text);
      command_moved = 1'b1;
      if (stim_text.len() != 0 && stim_text[0] != "#")
        run_command(stim_text);
    end
  end

  // MONITOR
  longint cycle = 0;
  int     core_low = 0;                     // samples since rst_n fell
  int     core_high = 0;                    // clk edges since rst_n rose, counting the coming one
  bit     core_ready_seen = 1'b0;
  bit     core_known = 1'b0;
  int     axi_cycle = 0;
  int     axi_low = 0;
  int     axi_high = 0;
  bit     axi_known = 1'b0;
  bit     axi_readies_seen = 1'b0;

  bit     frame_seen = 1'b0;
  int     column = 0;
  bit     line_open = 1'b0;
  longint line_start = 0;
  bit     sustained = 1'b0;

  logic   last_rst_n = 1'b0;
  logic   last_rec_valid = 1'b0;
  logic   last_rec_ready = 1'b0;
  logic [127:0] last_rec_data;

  bit     write_address_taken = 1'b0;
  bit     write_data_taken = 1'b0;
  int     write_taken_cycle = 0;
  bit     read_taken = 1'b0;
  int     read_taken_cycle = 0;
  logic   last_bvalid = 1'b0;
  logic   last_bready = 1'b0;
  logic [1:0] last_bresp;
  logic   last_rvalid = 1'b0;
  logic   last_rready = 1'b0;
  logic [31:0] last_rdata;
  logic [1:0] last_rresp;

  int     idle_cycles = 0;
  longint beats_held_back = 0;              // cycles with a beat shown and pix_ready low, clear excluded
  longint records_held_back = 0;            // cycles with a record shown and rec_ready low

  task automatic check_core_sample();
    bit in_reset;
    bit clearing;

    // A release between the last sample and the last edge makes that edge the first
    if (rst_n === 1'b0) begin
      core_low++;
      core_high = 0;
      core_ready_seen = 1'b0;
    end
    else begin
      core_high = (core_high == 0 && core_release_time < clk_rise_time) ? 2 : core_high + 1;
      core_low = 0;
    end

    // Registers keep their reset values up to the edge at which the logic leaves reset, which shows at the next.
    // The clear then takes 512 edges, and pix_ready can rise at the edge after its last.
    in_reset = (rst_n === 1'b0) ? core_low >= RESET_ACTS : core_high <= RESET_LEAVES + 1;
    clearing = (rst_n === 1'b0) ? core_low >= RESET_ACTS : core_high <= RESET_LEAVES + CLEAR_CYCLES + 1;
    if (rst_n === 1'b0 && core_low >= RESET_ACTS)
      core_known = 1'b1;

    // Known outputs
    if (core_known) begin
      if ($isunknown(pix_ready))
        fail("pix_ready is unknown after reset");
      if ($isunknown(rec_valid))
        fail("rec_valid is unknown after reset");
      if (rec_valid && $isunknown(rec_data))
        fail($sformatf("rec_data holds unknown bits while rec_valid is high: %032h", rec_data));
    end

    // Core reset and histogram clear
    if (clearing && pix_ready !== 1'b0)
      fail($sformatf("pix_ready is high at clk edge %0d after rst_n rose, before the %0d-cycle histogram clear can have ended",
                     core_high, CLEAR_CYCLES));
    if (in_reset && rec_valid !== 1'b0)
      fail("rec_valid is high while the core is in reset");
    if (rst_n === 1'b1 && pix_ready === 1'b1 && !core_ready_seen && core_release_note != "") begin
      $display("%s: pix_ready high at clk edge %0d after the release", core_release_note, core_high);
      core_release_note = "";
    end
    if (rst_n === 1'b1 && pix_ready === 1'b1)
      core_ready_seen = 1'b1;
    if (rst_n === 1'b1 && core_high == READY_DEADLINE && !core_ready_seen)
      fail($sformatf("pix_ready has not risen %0d cycles after rst_n rose", READY_DEADLINE));

    // Back-pressure seen at the ports
    if (rst_n === 1'b1 && !clearing && pix_valid === 1'b1 && pix_ready !== 1'b1)
      beats_held_back++;
    if (core_known && rec_valid === 1'b1 && rec_ready !== 1'b1)
      records_held_back++;

    // Record stream
    if (last_rec_valid === 1'b1 && last_rec_ready !== 1'b1 && last_rst_n === 1'b1 && rst_n === 1'b1) begin
      if (rec_valid !== 1'b1)
        fail("rec_valid fell before its record was taken");
      if (rec_data !== last_rec_data)
        fail($sformatf("rec_data changed from %032h to %032h before the record was taken", last_rec_data, rec_data));
    end
    // Outputs mean nothing until the first reset has acted, whatever the start state
    if (core_known && rec_valid === 1'b1 && rec_ready === 1'b1) begin
      check_record(rec_data);
      idle_cycles = 0;
    end
  endtask

  task automatic check_line_rate();
    if (rst_n !== 1'b1) begin
      frame_seen = 1'b0;
      column = 0;
      line_open = 1'b0;
      sustained = 1'b0;
      return;
    end

    // Lines count only while the input is valid and the record stream ready throughout
    if (pix_valid !== 1'b1 || rec_ready !== 1'b1)
      sustained = 1'b0;
    if (pix_valid === 1'b1 && pix_ready === 1'b1) begin
      idle_cycles = 0;
      if (!frame_seen && pix_data[97]) begin
        frame_seen = 1'b1;
        column = 0;
      end
      if (frame_seen) begin
        if (column == 0) begin
          if (line_open && sustained) begin
            lines_measured++;
            if (cycle - line_start > line_cycles_max)
              line_cycles_max = cycle - line_start;
            if (cycle - line_start > longint'(LINE_CYCLE_LIMIT))
              fail($sformatf("a line took %0d cycles with the input valid and the record stream ready, more than %0d",
                             cycle - line_start, LINE_CYCLE_LIMIT));
          end
          line_open = 1'b1;
          line_start = cycle;
          sustained = 1'b1;
        end
        column = (column + 1) % COLUMNS;
      end
    end
  endtask

  task automatic check_axi_sample();
    bit in_reset;
    bit address_fire;
    bit data_fire;
    bit response_fire;
    bit read_fire;
    bit read_data_fire;

    axi_cycle++;
    if (axi_rst_n === 1'b0) begin
      axi_low++;
      axi_high = 0;
      axi_readies_seen = 1'b0;
    end
    else begin
      axi_high = (axi_high == 0 && axi_release_time < axi_rise_time) ? 2 : axi_high + 1;
      axi_low = 0;
    end
    in_reset = (axi_rst_n === 1'b0) ? axi_low >= RESET_ACTS : axi_high <= RESET_LEAVES + 1;
    if (axi_rst_n === 1'b0 && axi_low >= RESET_ACTS)
      axi_known = 1'b1;

    // Outputs mean nothing until the first reset has acted, whatever the start state
    if (!axi_known) begin
      remember_axi_outputs();
      return;
    end

    // Known outputs
    if (axi_known) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
        fail($sformatf("an AXI ready or valid is unknown after reset: awready %b wready %b bvalid %b arready %b rvalid %b",
                       s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid));
      if (s_axi_bvalid && $isunknown(s_axi_bresp))
        fail("bresp is unknown while bvalid is high");
      if (s_axi_rvalid && $isunknown({s_axi_rdata, s_axi_rresp}))
        fail($sformatf("rdata or rresp is unknown while rvalid is high: %08h %b", s_axi_rdata, s_axi_rresp));
    end

    // AXI reset
    if (in_reset && {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} !== 5'b0)
      fail($sformatf("AXI ready or valid high in AXI reset: awready %b wready %b bvalid %b arready %b rvalid %b",
                     s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid));

    // The three readies rise together at the first edge after the logic leaves reset, which is edge 2 or 3
    if (axi_rst_n === 1'b1 && !axi_readies_seen) begin
      if (s_axi_awready === 1'b1 || s_axi_wready === 1'b1 || s_axi_arready === 1'b1) begin
        if ({s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b111)
          fail($sformatf("the AXI readies rose apart after axi_rst_n rose: awready %b wready %b arready %b",
                         s_axi_awready, s_axi_wready, s_axi_arready));
        if (axi_release_note != "")
          $display("%s: AXI readies high at axi_clk edge %0d after the release, so the logic left reset at edge %0d",
                   axi_release_note, axi_high, axi_high - 2);
        axi_release_note = "";
        axi_readies_seen = 1'b1;
      end
      else if (axi_high >= RESET_LEAVES_LATE + 2)
        fail($sformatf("the AXI readies are still low at axi_clk edge %0d after axi_rst_n rose, though the logic leaves reset at edge %0d or %0d",
                       axi_high, RESET_LEAVES, RESET_LEAVES_LATE));
    end

    // An access accepted after the port fell is still served until the reset acts, so only the rules that
    // a response must come are waived while the port is low.
    if (in_reset) begin
      write_address_taken = 1'b0;
      write_data_taken = 1'b0;
      read_taken = 1'b0;
    end

    // Write channels
    if (write_address_taken && s_axi_awready === 1'b1)
      fail("awready is high while a write is outstanding");
    if (write_data_taken && s_axi_wready === 1'b1)
      fail("wready is high while a write is outstanding");
    if (last_bvalid === 1'b1 && last_bready !== 1'b1 && axi_rst_n === 1'b1) begin
      if (s_axi_bvalid !== 1'b1)
        fail("bvalid fell before the response was taken");
      if (s_axi_bresp !== last_bresp)
        fail("bresp changed before the response was taken");
    end
    if (s_axi_bvalid === 1'b1) begin
      if (!(write_address_taken && write_data_taken))
        fail("bvalid is high without an outstanding write");
      if (axi_cycle < write_taken_cycle + 2)
        fail("bvalid rose at the edge that accepted the write, not at the first edge after it");
    end
    else if (write_address_taken && write_data_taken && axi_cycle >= write_taken_cycle + 2 && axi_rst_n === 1'b1)
      fail("bvalid did not rise at the first edge after the write was accepted");

    // Read channels
    if (read_taken && s_axi_arready === 1'b1)
      fail("arready is high while a read is outstanding");
    if (last_rvalid === 1'b1 && last_rready !== 1'b1 && axi_rst_n === 1'b1) begin
      if (s_axi_rvalid !== 1'b1)
        fail("rvalid fell before the read data was taken");
      if (s_axi_rdata !== last_rdata || s_axi_rresp !== last_rresp)
        fail("rdata or rresp changed before the read data was taken");
    end
    if (s_axi_rvalid === 1'b1) begin
      if (!read_taken)
        fail("rvalid is high without an outstanding read");
      if (axi_cycle < read_taken_cycle + 2)
        fail("rvalid rose at the edge that accepted the read address, not at the next edge");
    end
    else if (read_taken && axi_cycle >= read_taken_cycle + 2 && axi_rst_n === 1'b1)
      fail("rvalid did not rise at the edge after the read address was accepted");

    // Transfers at the coming edge
    address_fire = s_axi_awvalid && s_axi_awready === 1'b1;
    data_fire = s_axi_wvalid && s_axi_wready === 1'b1;
    response_fire = s_axi_bvalid === 1'b1 && s_axi_bready;
    read_fire = s_axi_arvalid && s_axi_arready === 1'b1;
    read_data_fire = s_axi_rvalid === 1'b1 && s_axi_rready;
    if (address_fire || data_fire || response_fire || read_fire || read_data_fire)
      idle_cycles = 0;
    if (address_fire)
      write_address_taken = 1'b1;
    if (data_fire)
      write_data_taken = 1'b1;
    if ((address_fire || data_fire) && write_address_taken && write_data_taken)
      write_taken_cycle = axi_cycle;
    if (response_fire) begin
      write_address_taken = 1'b0;
      write_data_taken = 1'b0;
    end
    if (read_fire) begin
      read_taken = 1'b1;
      read_taken_cycle = axi_cycle;
    end
    if (read_data_fire)
      read_taken = 1'b0;

    remember_axi_outputs();
  endtask

  task automatic remember_axi_outputs();
    last_bvalid = s_axi_bvalid;
    last_bready = s_axi_bready;
    last_bresp = s_axi_bresp;
    last_rvalid = s_axi_rvalid;
    last_rready = s_axi_rready;
    last_rdata = s_axi_rdata;
    last_rresp = s_axi_rresp;
  endtask

  always @(negedge clk) begin : monitor
    #(period_ns / 4.0);
    if (!failed) begin
      cycle++;
      idle_cycles++;
      check_core_sample();
      check_line_rate();

      // The coming clk edge is an axi_clk edge
      if (axi_clk === 1'b0)
        check_axi_sample();

      // Watchdog
      if (command_moved || rst_n !== 1'b1 || axi_rst_n !== 1'b1)
        idle_cycles = 0;
      command_moved = 1'b0;
      if (idle_cycles > WATCHDOG_CYCLES)
        fail($sformatf("no beat, record, AXI transfer or command for %0d cycles (%0d beats accepted, %0d of %0d records of segment %0d)",
                       WATCHDOG_CYCLES, beats_accepted, segment_records, segment_length(), segment));

      last_rst_n = rst_n;
      last_rec_valid = rec_valid;
      last_rec_ready = rec_ready;
      last_rec_data = rec_data;
    end
  end

endmodule
