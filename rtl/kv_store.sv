// K and V stores of the slice.
// Each store is four macros behind BIST collars, macro g holding elements
// 16g to 16g+15 of every row. A load row writes the four macros of one store in
// one cycle, and a compute request reads the macros of one group. The collar
// inputs come from registers here, so the load row is registered once more to
// stay beside its address. Read data arrives three cycles after the request,
// and the lanes of the requested group are picked from the collars' registers.
module kv_store
  import attn_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_mode,
  input  logic                        load,
  input  logic                        load_store,
  input  logic [7:0]                  load_address,
  input  logic [ELEMENTS*8-1:0]       load_data,
  input  logic                        key_request,
  input  logic [GROUP_INDEX_BITS-1:0] key_group,
  input  logic [7:0]                  key_address,
  input  logic                        value_request,
  input  logic [GROUP_INDEX_BITS-1:0] value_group,
  input  logic [7:0]                  value_address,
  output logic [GROUP_BITS-1:0]       key_lanes,
  output logic [GROUP_BITS-1:0]       value_lanes,
  input  logic                        bist_mode,
  input  logic                        bist_valid,
  input  logic                        bist_write,
  input  logic [7:0]                  bist_addr,
  input  logic                        bist_background,
  input  logic                        bist_clear,
  output logic [SLICE_MACROS-1:0]     bist_fail
);

  localparam int STORE_MACROS = 4;
  localparam int MACRO_ELEMENTS = 16;
  localparam int WORD_BITS = MACRO_ELEMENTS * 8;

  // macros that hold a group
  function automatic logic [STORE_MACROS-1:0] group_macros(logic [GROUP_INDEX_BITS-1:0] group);
    logic [STORE_MACROS-1:0] macros;
    int first;
    macros = '0;
    first = int'(group) * ARRAY_WIDTH;
    for (int macro = 0; macro < STORE_MACROS; macro++) begin
      if (macro * MACRO_ELEMENTS >= first && macro * MACRO_ELEMENTS < first + ARRAY_WIDTH) begin
        macros[macro] = 1'b1;
      end
    end
    return macros;
  endfunction

  // load row, registered beside the control
  logic            write_clk;
  logic [ELEMENTS*8-1:0] write_data;

  cg_cell u_write_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_mode),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= load_data;
  end

  // collar control registers
  logic [STORE_MACROS-1:0] key_enable;
  logic [STORE_MACROS-1:0] value_enable;
  logic                    key_write;
  logic                    value_write;
  logic [7:0]              key_macro_address;
  logic [7:0]              value_macro_address;
  logic [STORE_MACROS-1:0] key_reads;
  logic [STORE_MACROS-1:0] value_reads;

  // At the narrowest width a group takes half a word, so the macro is read
  // only for the group that starts the word and holds its data for the next.
  always_comb begin
    key_reads = key_request ? group_macros(key_group) : '0;
    value_reads = value_request ? group_macros(value_group) : '0;
    if (ARRAY_WIDTH < MACRO_ELEMENTS) begin
      if (key_group[0]) begin
        key_reads = '0;
      end
      if (value_group[0]) begin
        value_reads = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      key_enable <= '0;
      value_enable <= '0;
      key_write <= 1'b0;
      value_write <= 1'b0;
    end else begin
      key_enable <= load ? {STORE_MACROS{~load_store}} : key_reads;
      value_enable <= load ? {STORE_MACROS{load_store}} : value_reads;
      key_write <= load;
      value_write <= load;
    end
  end

  always_ff @(posedge clk) begin
    key_macro_address <= load ? load_address : key_address;
    value_macro_address <= load ? load_address : value_address;
  end

  // group of the data arriving from the collars
  // The last stage is a one-hot copy for each lane, which keeps the select's
  // load small in front of the decode.
  logic [GROUP_INDEX_BITS-1:0] key_select [READ_LATENCY];
  logic [GROUP_INDEX_BITS-1:0] value_select [READ_LATENCY];
  logic [GROUPS-1:0]           key_pick [ARRAY_WIDTH];
  logic [GROUPS-1:0]           value_pick [ARRAY_WIDTH];

  always_ff @(posedge clk) begin
    key_select[0] <= key_group;
    value_select[0] <= value_group;
    for (int stage = 1; stage < READ_LATENCY; stage++) begin
      key_select[stage] <= key_select[stage-1];
      value_select[stage] <= value_select[stage-1];
    end
    for (int lane = 0; lane < ARRAY_WIDTH; lane++) begin
      for (int group = 0; group < GROUPS; group++) begin
        key_pick[lane][group] <= key_select[READ_LATENCY-1] == GROUP_INDEX_BITS'(group);
        value_pick[lane][group] <= value_select[READ_LATENCY-1] == GROUP_INDEX_BITS'(group);
      end
    end
  end

  // collars
  logic [WORD_BITS-1:0] key_words [STORE_MACROS];
  logic [WORD_BITS-1:0] value_words [STORE_MACROS];

  bist_collar u_key0 (
    .clk             (clk),
    .rst             (rst),
    .scan_mode       (scan_mode),
    .func_enable     (key_enable[0]),
    .func_write      (key_write),
    .func_address    (key_macro_address),
    .func_write_data (write_data[WORD_BITS*0 +: WORD_BITS]),
    .func_read_data  (key_words[0]),
    .bist_mode       (bist_mode),
    .bist_valid      (bist_valid),
    .bist_write      (bist_write),
    .bist_address    (bist_addr),
    .bist_background (bist_background),
    .bist_clear      (bist_clear),
    .fail            (bist_fail[0])
  );

  bist_collar u_key1 (
    .clk             (clk),
    .rst             (rst),
    .scan_mode       (scan_mode),
    .func_enable     (key_enable[1]),
    .func_write      (key_write),
    .func_address    (key_macro_address),
    .func_write_data (write_data[WORD_BITS*1 +: WORD_BITS]),
    .func_read_data  (key_words[1]),
    .bist_mode       (bist_mode),
    .bist_valid      (bist_valid),
    .bist_write      (bist_write),
    .bist_address    (bist_addr),
    .bist_background (bist_background),
    .bist_clear      (bist_clear),
    .fail            (bist_fail[1])
  );

  bist_collar u_key2 (
    .clk             (clk),
    .rst             (rst),
    .scan_mode       (scan_mode),
    .func_enable     (key_enable[2]),
    .func_write      (key_write),
    .func_address    (key_macro_address),
    .func_write_data (write_data[WORD_BITS*2 +: WORD_BITS]),
    .func_read_data  (key_words[2]),
    .bist_mode       (bist_mode),
    .bist_valid      (bist_valid),
    .bist_write      (bist_write),
    .bist_address    (bist_addr),
    .bist_background (bist_background),
    .bist_clear      (bist_clear),
    .fail            (bist_fail[2])
  );

  bist_collar u_key3 (
    .clk             (clk),
    .rst             (rst),
    .scan_mode       (scan_mode),
    .func_enable     (key_enable[3]),
    .func_write      (key_write),
    .func_address    (key_macro_address),
    .func_write_data (write_data[WORD_BITS*3 +: WORD_BITS]),
    .func_read_data  (key_words[3]),
    .bist_mode       (bist_mode),
    .bist_valid      (bist_valid),
    .bist_write      (bist_write),
    .bist_address    (bist_addr),
    .bist_background (bist_background),
    .bist_clear      (bist_clear),
    .fail            (bist_fail[3])
  );

  bist_collar u_value0 (
    .clk             (clk),
    .rst             (rst),
    .scan_mode       (scan_mode),
    .func_enable     (value_enable[0]),
    .func_write      (value_write),
    .func_address    (value_macro_address),
    .func_write_data (write_data[WORD_BITS*0 +: WORD_BITS]),
    .func_read_data  (value_words[0]),
    .bist_mode       (bist_mode),
    .bist_valid      (bist_valid),
    .bist_write      (bist_write),
    .bist_address    (bist_addr),
    .bist_background (bist_background),
    .bist_clear      (bist_clear),
    .fail            (bist_fail[STORE_MACROS+0])
  );

  bist_collar u_value1 (
    .clk             (clk),
    .rst             (rst),
    .scan_mode       (scan_mode),
    .func_enable     (value_enable[1]),
    .func_write      (value_write),
    .func_address    (value_macro_address),
    .func_write_data (write_data[WORD_BITS*1 +: WORD_BITS]),
    .func_read_data  (value_words[1]),
    .bist_mode       (bist_mode),
    .bist_valid      (bist_valid),
    .bist_write      (bist_write),
    .bist_address    (bist_addr),
    .bist_background (bist_background),
    .bist_clear      (bist_clear),
    .fail            (bist_fail[STORE_MACROS+1])
  );

  bist_collar u_value2 (
    .clk             (clk),
    .rst             (rst),
    .scan_mode       (scan_mode),
    .func_enable     (value_enable[2]),
    .func_write      (value_write),
    .func_address    (value_macro_address),
    .func_write_data (write_data[WORD_BITS*2 +: WORD_BITS]),
    .func_read_data  (value_words[2]),
    .bist_mode       (bist_mode),
    .bist_valid      (bist_valid),
    .bist_write      (bist_write),
    .bist_address    (bist_addr),
    .bist_background (bist_background),
    .bist_clear      (bist_clear),
    .fail            (bist_fail[STORE_MACROS+2])
  );

  bist_collar u_value3 (
    .clk             (clk),
    .rst             (rst),
    .scan_mode       (scan_mode),
    .func_enable     (value_enable[3]),
    .func_write      (value_write),
    .func_address    (value_macro_address),
    .func_write_data (write_data[WORD_BITS*3 +: WORD_BITS]),
    .func_read_data  (value_words[3]),
    .bist_mode       (bist_mode),
    .bist_valid      (bist_valid),
    .bist_write      (bist_write),
    .bist_address    (bist_addr),
    .bist_background (bist_background),
    .bist_clear      (bist_clear),
    .fail            (bist_fail[STORE_MACROS+3])
  );

  // lanes of the arriving group
  for (genvar lane = 0; lane < ARRAY_WIDTH; lane++) begin : g_lane
    always_comb begin
      key_lanes[8*lane +: 8] = '0;
      value_lanes[8*lane +: 8] = '0;
      for (int group = 0; group < GROUPS; group++) begin
        key_lanes[8*lane +: 8] = key_lanes[8*lane +: 8] | ({8{key_pick[lane][group]}} &
          key_words[(group * ARRAY_WIDTH + lane) / MACRO_ELEMENTS][8 * ((group * ARRAY_WIDTH + lane) % MACRO_ELEMENTS) +: 8]);
        value_lanes[8*lane +: 8] = value_lanes[8*lane +: 8] | ({8{value_pick[lane][group]}} &
          value_words[(group * ARRAY_WIDTH + lane) / MACRO_ELEMENTS][8 * ((group * ARRAY_WIDTH + lane) % MACRO_ELEMENTS) +: 8]);
      end
    end
  end

endmodule
