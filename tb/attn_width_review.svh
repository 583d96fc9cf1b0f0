// Runs for the array width of 8: row lengths at the drain bound and the pass fill

  // ---------------------------------------------------------------------------
  // row length and fill as the specification states them at ARRAY_WIDTH 8

  // A slot lasts 8 cycles forward and 16 backward.
  function int width_row_cycles(bit backward, int keys);
    int slots;
    slots = (keys + 3) / 4;
    if (backward) begin
      return 16 * slots;
    end
    return (8 * slots > 64) ? 8 * slots : 64;
  endfunction

  // Rows after the first follow each other with no gap, so each interval
  // between first beats is exactly one row.
  task check_row_intervals(bit backward, int keys, int rows);
    string mode;
    longint interval;
    mode = backward ? "backward" : "forward";
    if (row_start_cycles.size() != rows) begin
      error($sformatf("%s pass of %0d keys gave %0d row starts, expected %0d", mode, keys, row_start_cycles.size(), rows));
      return;
    end
    for (int r = 1; r + 1 < rows; r++) begin
      interval = row_start_cycles[r + 1] - row_start_cycles[r];
      if (interval != width_row_cycles(backward, keys)) begin
        error($sformatf("%s pass of %0d keys: row %0d started %0d cycles after row %0d, expected %0d",
                        mode, keys, r + 1, interval, r, width_row_cycles(backward, keys)));
      end
    end
  endtask

  task check_fill(bit backward, int keys, int earliest, int latest);
    string mode;
    mode = backward ? "backward" : "forward";
    note($sformatf("%s pass of %0d keys: first beat %0d cycles after the command", mode, keys, first_beat_latency));
    if (first_beat_latency < earliest || first_beat_latency > latest) begin
      error($sformatf("%s pass of %0d keys: first beat %0d cycles after the command, expected %0d to %0d",
                      mode, keys, first_beat_latency, earliest, latest));
    end
  endtask

  task run_width();
    int counts[4] = '{5, 29, 32, 33};

    ring.write_scale(-2);
    ring.write_bias(4, -96);
    ring.write_bias(9, 200);
    load_keys(0, 1024);
    load_rows(0, 6);

    // short rows, rows at exactly 64 cycles and the first longer one
    foreach (counts[i]) begin
      row_start_cycles.delete();
      run_pass(counts[i], 6, 1'b0, 4);
      check_row_intervals(1'b0, counts[i], 6);
      row_start_cycles.delete();
      run_pass(counts[i], 6, 1'b1, 9);
      check_row_intervals(1'b1, counts[i], 6);
    end

    // fill; the settings fetch from the ring domain varies by up to three cycles
    run_pass(1024, 1, 1'b0, 4);
    check_fill(1'b0, 1024, 2113, 2116);
    run_pass(1, 2, 1'b0, 4);
    check_fill(1'b0, 1, 73, 76);
    run_pass(32, 2, 1'b0, 9);
    check_fill(1'b0, 32, 129, 132);
    run_pass(4, 2, 1'b1, 4);
    check_fill(1'b1, 4, 71, 74);
    run_pass(16, 2, 1'b1, 9);
    check_fill(1'b1, 16, 119, 122);
  endtask
