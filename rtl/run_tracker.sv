// Per-column join and merge loop over the alias map, the run names and the allocation order.
module run_tracker
  import sc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  advance,
  input  logic                  sweep_busy,

  input  logic [5:0]            capture_label_left,
  input  logic [5:0]            capture_label_up,
  input  logic [5:0]            capture_label_right,
  input  logic [5:0]            current_label_left,
  input  logic [5:0]            current_label_up,
  input  logic [5:0]            current_label_right,
  input  logic                  current_set,
  input  logic                  current_first,
  input  logic                  current_end,
  input  logic                  current_last,

  input  logic                  retire,
  input  logic [ENTRIES-1:0]    retire_entry,
  input  logic                  expire,

  output logic [LABEL_BITS-1:0] label,
  output logic                  drop,
  output logic                  update_valid,
  output logic                  update_merge,
  output logic                  update_allocate,
  output logic [ENTRIES-1:0]    update_target,
  output logic [ENTRIES-1:0]    update_source,
  output logic [ENTRIES-1:0]    candidates
);

  localparam int INDEX_BITS = $clog2(ENTRIES);
  localparam int LABEL_VALID = 5;
  localparam int LABEL_NAME = 4;
  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;

  // A reference is a valid bit over an entry index
  localparam int REFERENCE_BITS = INDEX_BITS + 1;

  // LOOP STATE
  logic [ENTRIES-1:0][INDEX_BITS-1:0]       entry_target;  // blob of an alias, itself for a blob
  logic [RUN_NAMES-1:0][REFERENCE_BITS-1:0] name_target;
  logic [ENTRIES-1:0]                       entry_blob;
  logic [ENTRIES-1:0]                       alias_new;     // merged on the current line
  logic [ENTRIES-1:0]                       alias_old;     // merged on the previous line
  logic [ENTRIES-1:0]                       touched;
  logic [RUN_NAMES-1:0]                     name_new;      // taken on the current line
  logic [RUN_NAMES-1:0]                     name_old;      // taken on the previous line
  logic [PAIRS-1:0]                         earlier;       // entry i allocated before entry j, for i < j

  logic                  run_dropped;
  logic                  run_named;
  logic [INDEX_BITS-1:0] run_name;
  logic                  run_blob_valid;
  logic [INDEX_BITS-1:0] run_blob;

  logic                  last_merge;
  logic [INDEX_BITS-1:0] last_young;
  logic [INDEX_BITS-1:0] last_old;

  logic [REFERENCE_BITS-1:0] current_primary;
  logic                      current_second;
  logic [REFERENCE_BITS-1:0] current_right;

  logic loop_clk;

  clock_gate u_loop_gate (
    .clk         (clk),
    .enable      (advance | sweep_busy),
    .test_enable (scan_en),
    .gated_clk   (loop_clk)
  );

  function automatic int pair_index(int low, int high);
    pair_index = low * ENTRIES - low * (low + 1) / 2 + high - low - 1;
  endfunction

  function automatic logic [REFERENCE_BITS-1:0] resolve(
    input logic [5:0]                               label_bits,
    input logic [ENTRIES-1:0][INDEX_BITS-1:0]       entry_map,
    input logic [RUN_NAMES-1:0][REFERENCE_BITS-1:0] name_map
  );
    logic [INDEX_BITS-1:0] index;
    index = label_bits[INDEX_BITS-1:0];
    if (!label_bits[LABEL_VALID])
      resolve = '0;
    else if (label_bits[LABEL_NAME])
      resolve = name_map[index];
    else
      resolve = {1'b1, entry_map[index]};
  endfunction

  function automatic logic [ENTRIES-1:0] decode(input logic [INDEX_BITS-1:0] index);
    decode = '0;
    decode[index] = 1'b1;
  endfunction

  function automatic logic [INDEX_BITS-1:0] encode(input logic [ENTRIES-1:0] onehot);
    encode = '0;
    for (int i = 0; i < ENTRIES; i++)
      encode = encode | ({INDEX_BITS{onehot[i]}} & INDEX_BITS'(i));
  endfunction

  // ALLOCATION ORDER
  logic [ENTRIES-1:0][ENTRIES-1:0] older;  // older[i][j]: entry i allocated before entry j

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (i < j)
          older[i][j] = earlier[pair_index(i, j)];
        else if (i > j)
          older[i][j] = ~earlier[pair_index(j, i)];
        else
          older[i][j] = 1'b0;
      end
    end
  end

  // LABEL RESOLUTION
  // Labels are resolved one stage ahead of the loop. The loop then applies the
  // merge of the column before, the only change that the early read misses.
  // During a sweep the held column is resolved again, because the run that
  // ended after column 511 bound its name after that column was read.
  logic [5:0]                label_left_source;
  logic [5:0]                label_up_source;
  logic [5:0]                label_right_source;
  logic [REFERENCE_BITS-1:0] resolved_left;
  logic [REFERENCE_BITS-1:0] resolved_up;
  logic [REFERENCE_BITS-1:0] resolved_right;
  logic [REFERENCE_BITS-1:0] primary;
  logic                      second;

  assign label_left_source = sweep_busy ? current_label_left : capture_label_left;
  assign label_up_source = sweep_busy ? current_label_up : capture_label_up;
  assign label_right_source = sweep_busy ? current_label_right : capture_label_right;

  assign resolved_left = resolve(label_left_source, entry_target, name_target);
  assign resolved_up = resolve(label_up_source, entry_target, name_target);
  assign resolved_right = resolve(label_right_source, entry_target, name_target);

  // Labels at c - 1, c and c + 1 that resolve belong to one previous run when
  // the label at c does, so only up-left and up-right can name two blobs.
  always_comb begin
    if (resolved_up[INDEX_BITS])
      primary = resolved_up;
    else if (resolved_left[INDEX_BITS])
      primary = resolved_left;
    else
      primary = resolved_right;
  end

  assign second = ~resolved_up[INDEX_BITS] & resolved_left[INDEX_BITS] & resolved_right[INDEX_BITS];

  always_ff @(posedge loop_clk) begin
    current_primary <= primary;
    current_second <= second;
    current_right <= resolved_right;
  end

  // JOIN AND MERGE
  logic [REFERENCE_BITS-1:0] primary_now;
  logic [REFERENCE_BITS-1:0] right_now;
  logic                      first;
  logic                      extend;
  logic [REFERENCE_BITS-1:0] base;
  logic [REFERENCE_BITS-1:0] other;
  logic [ENTRIES-1:0]        base_onehot;
  logic [ENTRIES-1:0]        other_onehot;
  logic [ENTRIES-1:0]        base_row;
  logic                      base_older;
  logic                      merge;
  logic [INDEX_BITS-1:0]     keep;
  logic [INDEX_BITS-1:0]     young;
  logic [ENTRIES-1:0]        keep_onehot;
  logic [ENTRIES-1:0]        young_onehot;
  logic                      blob_now_valid;
  logic [INDEX_BITS-1:0]     blob_now;

  assign primary_now = (last_merge & current_primary[INDEX_BITS] & (current_primary[INDEX_BITS-1:0] == last_young)) ? {1'b1, last_old} : current_primary;
  assign right_now = (last_merge & current_right[INDEX_BITS] & (current_right[INDEX_BITS-1:0] == last_young)) ? {1'b1, last_old} : current_right;

  assign first = current_set & current_first;
  assign extend = current_set & ~current_first & ~run_dropped;

  always_comb begin
    if (first) begin
      base = primary_now;
      other = current_second ? right_now : '0;
    end else if (run_blob_valid) begin
      base = {1'b1, run_blob};
      other = right_now;
    end else begin
      base = right_now;
      other = '0;
    end
  end

  assign base_onehot = decode(base[INDEX_BITS-1:0]);
  assign other_onehot = decode(other[INDEX_BITS-1:0]);

  always_comb begin
    base_row = '0;
    for (int i = 0; i < ENTRIES; i++)
      base_row = base_row | ({ENTRIES{base_onehot[i]}} & older[i]);
  end

  assign base_older = |(base_row & other_onehot);
  assign merge = (first | extend) & base[INDEX_BITS] & other[INDEX_BITS] & (base[INDEX_BITS-1:0] != other[INDEX_BITS-1:0]);
  assign keep = base_older ? base[INDEX_BITS-1:0] : other[INDEX_BITS-1:0];
  assign young = base_older ? other[INDEX_BITS-1:0] : base[INDEX_BITS-1:0];
  assign keep_onehot = base_older ? base_onehot : other_onehot;
  assign young_onehot = base_older ? other_onehot : base_onehot;
  assign blob_now_valid = base[INDEX_BITS];
  assign blob_now = merge ? keep : base[INDEX_BITS-1:0];

  // Every alias and name that points at the younger entry moves to the older one
  logic [ENTRIES-1:0]   entry_match;
  logic [RUN_NAMES-1:0] name_match;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (base_older)
        entry_match[i] = entry_target[i] == other[INDEX_BITS-1:0];
      else
        entry_match[i] = entry_target[i] == base[INDEX_BITS-1:0];
    end
    for (int i = 0; i < RUN_NAMES; i++) begin
      if (base_older)
        name_match[i] = name_target[i][INDEX_BITS-1:0] == other[INDEX_BITS-1:0];
      else
        name_match[i] = name_target[i][INDEX_BITS-1:0] == base[INDEX_BITS-1:0];
    end
  end

  // RUN NAMES
  logic [RUN_NAMES-1:0]  name_free;
  logic [RUN_NAMES-1:0]  name_free_onehot;
  logic [INDEX_BITS-1:0] name_free_index;
  logic                  take_name;
  logic                  drop_start;
  logic                  named_now;
  logic [INDEX_BITS-1:0] name_now;
  logic                  dropped_now;

  assign name_free = ~(name_new | name_old);
  assign name_free_onehot = name_free & (~name_free + 1'b1);
  assign name_free_index = encode(name_free_onehot);
  assign take_name = first & ~current_primary[INDEX_BITS] & (|name_free);
  assign drop_start = first & ~current_primary[INDEX_BITS] & ~(|name_free);
  assign named_now = first ? take_name : run_named;
  assign name_now = first ? name_free_index : run_name;
  assign dropped_now = first ? drop_start : run_dropped;

  // RUN END
  logic                      end_after_last;
  logic                      end_before;
  logic                      run_end;
  logic                      final_valid;
  logic [INDEX_BITS-1:0]     final_blob;
  logic                      final_named;
  logic [INDEX_BITS-1:0]     final_name;
  logic [ENTRIES-1:0]        final_onehot;
  logic                      commit;
  logic [ENTRIES-1:0]        entry_free;
  logic [ENTRIES-1:0]        entry_free_onehot;
  logic [INDEX_BITS-1:0]     entry_free_index;
  logic                      allocate;
  logic                      drop_end;
  logic                      bind_name;
  logic [RUN_NAMES-1:0]      bind_onehot;
  logic [REFERENCE_BITS-1:0] bind_reference;

  assign end_after_last = current_set & current_last & ~dropped_now;
  assign end_before = current_end & ~run_dropped;
  assign run_end = end_after_last | end_before;
  assign final_valid = current_set ? blob_now_valid : run_blob_valid;
  assign final_blob = current_set ? blob_now : run_blob;
  assign final_named = current_set ? named_now : run_named;
  assign final_name = current_set ? name_now : run_name;
  assign final_onehot = decode(final_blob);
  assign commit = run_end & final_valid;

  assign entry_free = ~(entry_blob | alias_new | alias_old);
  assign entry_free_onehot = entry_free & (~entry_free + 1'b1);
  assign entry_free_index = encode(entry_free_onehot);
  assign allocate = run_end & ~final_valid & (|entry_free);
  assign drop_end = run_end & ~final_valid & ~(|entry_free);

  assign bind_name = run_end & final_named;
  assign bind_onehot = decode(final_name);
  assign bind_reference = commit ? {1'b1, final_blob} : {allocate, entry_free_index};

  assign drop = drop_start | drop_end;

  // OUTPUTS
  assign update_valid = merge | commit | allocate;
  assign update_merge = merge;
  assign update_allocate = allocate;
  assign update_source = young_onehot;

  always_comb begin
    if (merge)
      update_target = keep_onehot;
    else if (allocate)
      update_target = entry_free_onehot;
    else
      update_target = final_onehot;
  end

  always_comb begin
    if (!(first | extend) || dropped_now)
      label = '0;
    else if (named_now)
      label = LABEL_BITS'({1'b1, 1'b1, name_now});
    else
      label = LABEL_BITS'({1'b1, 1'b0, blob_now});
  end

  assign candidates = entry_blob & ~touched;

  // STATE UPDATE
  // The clock runs on advance, which takes one column, or during a sweep.
  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_blob <= '0;
      alias_new <= '0;
      alias_old <= '0;
      touched <= '0;
      name_new <= '0;
      name_old <= '0;
      run_dropped <= 1'b0;
      run_named <= 1'b0;
      run_blob_valid <= 1'b0;
      last_merge <= 1'b0;
    end else if (sweep_busy) begin
      entry_blob <= entry_blob & ~({ENTRIES{retire}} & retire_entry);
      last_merge <= 1'b0;
      if (expire) begin
        alias_old <= alias_new;
        alias_new <= '0;
        name_old <= name_new;
        name_new <= '0;
        touched <= '0;
      end
    end else begin
      entry_blob <= (entry_blob & ~({ENTRIES{merge}} & young_onehot)) | ({ENTRIES{allocate}} & entry_free_onehot);
      alias_new <= alias_new | ({ENTRIES{merge}} & young_onehot);
      touched <= touched | ({ENTRIES{merge}} & keep_onehot) | ({ENTRIES{commit}} & final_onehot) | ({ENTRIES{allocate}} & entry_free_onehot);
      name_new <= name_new | ({RUN_NAMES{take_name}} & name_free_onehot);
      last_merge <= merge;
      if (first | extend) begin
        run_dropped <= dropped_now;
        run_named <= named_now;
        run_blob_valid <= blob_now_valid;
      end
    end
  end

  always_ff @(posedge loop_clk) begin
    if (!sweep_busy) begin
      last_young <= young;
      last_old <= keep;
      if (first | extend) begin
        run_name <= name_now;
        run_blob <= blob_now;
      end
      for (int i = 0; i < ENTRIES; i++) begin
        if (merge & entry_match[i])
          entry_target[i] <= keep;
        if (allocate & entry_free_onehot[i])
          entry_target[i] <= INDEX_BITS'(i);
      end
      for (int i = 0; i < RUN_NAMES; i++) begin
        if (merge & name_match[i])
          name_target[i][INDEX_BITS-1:0] <= keep;
        if (bind_name & bind_onehot[i])
          name_target[i] <= bind_reference;
      end
      for (int i = 0; i < ENTRIES; i++) begin
        for (int j = i + 1; j < ENTRIES; j++) begin
          if (allocate & entry_free_onehot[j])
            earlier[pair_index(i, j)] <= 1'b1;
          else if (allocate & entry_free_onehot[i])
            earlier[pair_index(i, j)] <= 1'b0;
        end
      end
    end
  end

  // CHECKS
  // The checks also stay off while the synchronized reset is still unknown.
  logic                 in_reset;
  logic [RUN_NAMES-1:0] name_live;
  logic [ENTRIES-1:0]   entry_live;
  logic                 labels_live;
  logic                 current_live;

  function automatic logic label_live(
    input logic [5:0]           label_bits,
    input logic [RUN_NAMES-1:0] names,
    input logic [ENTRIES-1:0]   entries
  );
    if (!label_bits[LABEL_VALID])
      label_live = 1'b1;
    else if (label_bits[LABEL_NAME])
      label_live = names[label_bits[INDEX_BITS-1:0]];
    else
      label_live = entries[label_bits[INDEX_BITS-1:0]];
  endfunction

  assign in_reset = rst_n !== 1'b1;
  assign name_live = name_new | name_old;
  assign entry_live = entry_blob | alias_new | alias_old;
  assign labels_live = label_live(label_left_source, name_live, entry_live) & label_live(label_up_source, name_live, entry_live)
                       & label_live(label_right_source, name_live, entry_live);

  always_ff @(posedge loop_clk)
    current_live <= labels_live;

  // No name or alias expires while a label of the previous line can still name it
  assert property (@(posedge clk) disable iff (in_reset) advance && current_set |-> current_live);

  // A column never both merges and ends its run, so the table stage takes one operation per column.
  assert property (@(posedge clk) disable iff (in_reset) advance |-> !(merge && run_end));
  assert property (@(posedge clk) disable iff (in_reset) advance |-> !(current_set && current_end));
  assert property (@(posedge clk) disable iff (in_reset) advance && run_end && !final_valid |-> final_named);

  // Every reference that the loop joins is a blob
  assert property (@(posedge clk) disable iff (in_reset) advance && first && primary_now[INDEX_BITS] |-> entry_blob[primary_now[INDEX_BITS-1:0]]);
  assert property (@(posedge clk) disable iff (in_reset) advance && (extend || (first && current_second)) && right_now[INDEX_BITS] |-> entry_blob[right_now[INDEX_BITS-1:0]]);
  assert property (@(posedge clk) disable iff (in_reset) advance && extend && run_blob_valid |-> entry_blob[run_blob]);

  // Aliases and names point straight at blobs
  assert property (@(posedge clk) disable iff (in_reset) !sweep_busy |-> (entry_blob & (alias_new | alias_old)) == '0);
  assert property (@(posedge clk) disable iff (in_reset) !sweep_busy |-> (alias_new & alias_old) == '0 && (name_new & name_old) == '0);
  assert property (@(posedge clk) disable iff (in_reset) !sweep_busy |-> (touched & ~(entry_blob | alias_new)) == '0);

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry_check
    assert property (@(posedge clk) disable iff (in_reset) !sweep_busy && entry_blob[i] |-> entry_target[i] == INDEX_BITS'(i));
    assert property (@(posedge clk) disable iff (in_reset) !sweep_busy && (alias_new[i] || alias_old[i]) |-> entry_blob[entry_target[i]]);
  end

  for (genvar i = 0; i < RUN_NAMES; i++) begin : g_name_check
    assert property (@(posedge clk) disable iff (in_reset) !sweep_busy && name_old[i] && name_target[i][INDEX_BITS] |-> entry_blob[name_target[i][INDEX_BITS-1:0]]);
  end

endmodule
