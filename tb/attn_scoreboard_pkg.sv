// Shadow state of the engine and the link beats it owes
package attn_scoreboard_pkg;

  import attn_ref_pkg::*;

  typedef struct packed {
    logic [15:0] tag;
    logic [255:0] data;
  } beat_t;

  // engine outputs as last seen, copied by the testbench top
  typedef struct {
    logic ld_ready;
    logic me_valid;
    logic [255:0] me_data;
    logic [15:0] me_tag;
    logic me_open;
    logic ring_out_valid;
    logic [47:0] ring_out_data;
    logic tap_tdo;
  } outputs_t;

  outputs_t pins;

  longint cycle = 0;
  int errors = 0;
  int beats_checked = 0;

  // memories as the bench wrote them
  logic [511:0] key_rows[1024];
  logic [511:0] value_rows[1024];
  logic [511:0] query_rows[128];
  logic [511:0] gradient_rows[128];
  bit key_known[1024];
  bit value_known[1024];
  bit query_known[128];
  bit gradient_known[128];

  // ring registers
  int scale;
  int bias[16];

  // beats owed, in link order
  beat_t expected[$];
  longint row_start_cycles[$];
  longint pass_accept_cycle = 0;
  longint first_beat_latency = -1;
  longint last_beat_cycle = 0;

  function automatic void error(string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR: cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic void note(string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

  function automatic void forget_memories();
    for (int i = 0; i < 1024; i++) begin
      key_known[i] = 1'b0;
      value_known[i] = 1'b0;
    end
    for (int i = 0; i < 128; i++) begin
      query_known[i] = 1'b0;
      gradient_known[i] = 1'b0;
    end
  endfunction

  function automatic void reset_registers();
    scale = 0;
    for (int i = 0; i < 16; i++) begin
      bias[i] = 0;
    end
  endfunction

  // pass command fields
  function automatic logic [511:0] pass_command(int keys, int rows, bit backward, int head);
    logic [511:0] command;
    command = '0;
    command[10:0] = 11'(keys);
    command[18:11] = 8'(rows);
    command[19] = backward;
    command[23:20] = 4'(head);
    return command;
  endfunction

  function automatic logic [15:0] beat_tag(bit backward, bit last, int row, int beat);
    return {backward, last, 7'(row), 7'(beat)};
  endfunction

  function automatic int beats_per_row(bit backward, int keys);
    return backward ? (keys + 15) / 16 : 4;
  endfunction

  class attn_scoreboard;

    // expected beats of one pass, appended to a queue
    static function void pass_beats(bit backward, int keys, int rows, int pass_scale, int pass_bias, ref beat_t beats[$]);
      for (int row = 0; row < rows; row++) begin
        if (!query_known[row] || (backward && !gradient_known[row])) begin
          error($sformatf("bench: pass reads row %0d, which was never loaded", row));
        end
      end
      for (int k = 0; k < keys; k++) begin
        if (!key_known[k] || !value_known[k]) begin
          error($sformatf("bench: pass reads key %0d, which was never loaded", k));
        end
      end

      for (int row = 0; row < rows; row++) begin
        if (!backward) begin
          logic [15:0] outputs[ELEMENTS];
          attn_ref::forward_row(query_rows[row], key_rows, value_rows, keys, pass_scale, pass_bias, outputs);
          for (int b = 0; b < 4; b++) begin
            beat_t beat;
            beat.tag = beat_tag(1'b0, b == 3, row, b);
            for (int i = 0; i < BEAT_VALUES; i++) begin
              beat.data[16 * i +: 16] = outputs[16 * b + i];
            end
            beats.push_back(beat);
          end
        end else begin
          int count;
          count = beats_per_row(1'b1, keys);
          for (int b = 0; b < count; b++) begin
            beat_t beat;
            beat.tag = beat_tag(1'b1, b == count - 1, row, b);
            beat.data = '0;
            for (int i = 0; i < BEAT_VALUES; i++) begin
              int k;
              k = 16 * b + i;
              if (k < keys) begin
                beat.data[16 * i +: 16] = attn_ref::score_gradient(query_rows[row], gradient_rows[row], key_rows[k], value_rows[k], pass_scale, pass_bias);
              end
            end
            beats.push_back(beat);
          end
        end
      end
    endfunction

    static function bit pass_valid(logic [511:0] command);
      int keys;
      int rows;
      keys = int'(command[10:0]);
      rows = int'(command[18:11]);
      return keys >= 1 && keys <= 1024 && rows >= 1 && rows <= 128;
    endfunction

    // a load beat taken by the engine; returns 1 for a valid pass
    static function bit accept(logic [2:0] kind, logic [9:0] index, logic [511:0] data);
      case (kind)
        3'd0: begin
          key_rows[index] = data;
          key_known[index] = 1'b1;
        end
        3'd1: begin
          value_rows[index] = data;
          value_known[index] = 1'b1;
        end
        3'd2: begin
          if (index < 128) begin
            query_rows[index] = data;
            query_known[index] = 1'b1;
          end
        end
        3'd3: begin
          if (index < 128) begin
            gradient_rows[index] = data;
            gradient_known[index] = 1'b1;
          end
        end
        3'd4: begin
          if (pass_valid(data)) begin
            int head;
            string mode;
            head = int'(data[23:20]);
            mode = data[19] ? "backward" : "forward";
            note($sformatf("pass %s, %0d keys, %0d rows, head %0d", mode, int'(data[10:0]), int'(data[18:11]), head));
            pass_beats(data[19], int'(data[10:0]), int'(data[18:11]), scale, bias[head], expected);
            pass_accept_cycle = cycle;
            first_beat_latency = -1;
            return 1'b1;
          end
        end
        default: begin
        end
      endcase
      return 1'b0;
    endfunction

    // one beat seen on the link
    static function void check_beat(logic [15:0] tag, logic [255:0] data);
      beat_t want;
      beats_checked++;
      if (expected.size() == 0) begin
        error($sformatf("link beat with no beat owed: tag %h data %h", tag, data));
        return;
      end
      want = expected.pop_front();
      last_beat_cycle = cycle;
      if (tag !== want.tag) begin
        error($sformatf("link tag: expected %h, seen %h", want.tag, tag));
      end
      if (data !== want.data) begin
        int wrong;
        int first;
        wrong = 0;
        first = -1;
        for (int i = 0; i < BEAT_VALUES; i++) begin
          if (data[16 * i +: 16] !== want.data[16 * i +: 16]) begin
            wrong++;
            if (first < 0) begin
              first = i;
            end
          end
        end
        error($sformatf("link beat tag %h: %0d values differ, value %0d expected %h, seen %h",
                        want.tag, wrong, first, want.data[16 * first +: 16], data[16 * first +: 16]));
      end
      if (tag[6:0] == 0) begin
        row_start_cycles.push_back(cycle);
        if (first_beat_latency < 0) begin
          first_beat_latency = cycle - pass_accept_cycle;
        end
      end
    endfunction

  endclass

endpackage
