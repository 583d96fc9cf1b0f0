// Query (E4M3) and output-gradient (E5M2) rows for up to 128 queries.
//
// Each store has two macros. Word w of a row (bits 128w to 128w+127) sits in
// macro w mod 2 at address 2*row + w div 2, so a row is written in two cycles
// (words 0 and 1, then 2 and 3) and a group of up to 256 bits is read in one.
// During a pass the sequencer asks for one group a cycle, and the group leaves
// on group_data three cycles after the request. Writes and reads never meet,
// because a pass starts only after the last write has left the collars' inputs.
module qdo_store
  import attn_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_mode,

  // row loads from the input register
  input  logic beat_valid,
  input  logic [2:0] beat_kind,
  input  logic [6:0] beat_row,
  input  logic [511:0] beat_data,
  output logic store_busy,

  // pass reads
  input  logic read_valid,
  input  logic read_gradient,
  input  logic [6:0] read_row,
  input  logic [GROUP_INDEX_BITS-1:0] read_group,
  output logic [GROUP_BITS-1:0] group_data,

  // BIST
  input  logic bist_mode,
  input  logic bist_valid,
  input  logic bist_write,
  input  logic [7:0] bist_addr,
  input  logic bist_background,
  input  logic bist_clear,
  output logic [3:0] bist_fail
);

  localparam int WORD_BITS = 128;

  // Collars in map order: query0, query1, gradient0, gradient1.
  localparam int QUERY0 = 0;
  localparam int GRADIENT0 = 2;

  // write sequence
  logic first_half;
  logic second_half;
  logic second_gradient;

  assign first_half = beat_valid && (beat_kind == KIND_QUERY || beat_kind == KIND_GRADIENT);

  always_ff @(posedge clk) begin
    if (rst) begin
      second_half <= 1'b0;
    end else begin
      second_half <= first_half;
    end
  end

  always_ff @(posedge clk) begin
    if (first_half) begin
      second_gradient <= beat_kind == KIND_GRADIENT;
    end
  end

  // read decode, set below by array width
  logic [1:0] read_macros;
  logic read_address_low;

  // collar inputs, straight from these registers
  logic [3:0] enable;
  logic write;
  logic [7:0] address;
  logic [WORD_BITS-1:0] write_data [2];
  logic gradient_store;

  assign gradient_store = first_half ? beat_kind == KIND_GRADIENT : second_gradient;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= '0;
      write <= 1'b0;
    end else if (first_half || second_half) begin
      enable <= gradient_store ? 4'b1100 : 4'b0011;
      write <= 1'b1;
    end else if (read_valid) begin
      enable <= read_gradient ? {read_macros, 2'b00} : {2'b00, read_macros};
      write <= 1'b0;
    end else begin
      enable <= '0;
      write <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (first_half || second_half) begin
      address <= {beat_row, second_half};
    end else if (read_valid) begin
      address <= {read_row, read_address_low};
    end
  end

  logic write_clk;

  cg_cell u_write_gate (
    .clk(clk),
    .enable(first_half || second_half),
    .test_enable(scan_mode),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data[0] <= second_half ? beat_data[2*WORD_BITS +: WORD_BITS] : beat_data[0 +: WORD_BITS];
    write_data[1] <= second_half ? beat_data[3*WORD_BITS +: WORD_BITS] : beat_data[WORD_BITS +: WORD_BITS];
  end

  assign store_busy = second_half || (enable != '0 && write);

  // collars
  logic [WORD_BITS-1:0] read_data [4];

  bist_collar u_query0 (
    .clk(clk),
    .rst(rst),
    .scan_mode(scan_mode),
    .func_enable(enable[QUERY0]),
    .func_write(write),
    .func_address(address),
    .func_write_data(write_data[0]),
    .func_read_data(read_data[QUERY0]),
    .bist_mode(bist_mode),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_address(bist_addr),
    .bist_background(bist_background),
    .bist_clear(bist_clear),
    .fail(bist_fail[QUERY0])
  );

  bist_collar u_query1 (
    .clk(clk),
    .rst(rst),
    .scan_mode(scan_mode),
    .func_enable(enable[QUERY0+1]),
    .func_write(write),
    .func_address(address),
    .func_write_data(write_data[1]),
    .func_read_data(read_data[QUERY0+1]),
    .bist_mode(bist_mode),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_address(bist_addr),
    .bist_background(bist_background),
    .bist_clear(bist_clear),
    .fail(bist_fail[QUERY0+1])
  );

  bist_collar u_gradient0 (
    .clk(clk),
    .rst(rst),
    .scan_mode(scan_mode),
    .func_enable(enable[GRADIENT0]),
    .func_write(write),
    .func_address(address),
    .func_write_data(write_data[0]),
    .func_read_data(read_data[GRADIENT0]),
    .bist_mode(bist_mode),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_address(bist_addr),
    .bist_background(bist_background),
    .bist_clear(bist_clear),
    .fail(bist_fail[GRADIENT0])
  );

  bist_collar u_gradient1 (
    .clk(clk),
    .rst(rst),
    .scan_mode(scan_mode),
    .func_enable(enable[GRADIENT0+1]),
    .func_write(write),
    .func_address(address),
    .func_write_data(write_data[1]),
    .func_read_data(read_data[GRADIENT0+1]),
    .bist_mode(bist_mode),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_address(bist_addr),
    .bist_background(bist_background),
    .bist_clear(bist_clear),
    .fail(bist_fail[GRADIENT0+1])
  );

  // read select, lined up with the collars' read data
  logic [2:0] select_gradient;
  logic [WORD_BITS-1:0] word [2];

  always_ff @(posedge clk) begin
    select_gradient <= {select_gradient[1:0], read_gradient};
  end

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      word[m] = select_gradient[2] ? read_data[GRADIENT0+m] : read_data[QUERY0+m];
    end
  end

  // A group is two words, one word or half a word, by array width.
  if (GROUP_BITS > WORD_BITS) begin : g_two_words
    assign read_macros = 2'b11;
    assign read_address_low = read_group[0];
    assign group_data = {word[1], word[0]};
  end else if (GROUP_BITS == WORD_BITS) begin : g_one_word
    logic [2:0] select_macro;

    assign read_macros = {read_group[0], !read_group[0]};
    assign read_address_low = read_group[1];

    always_ff @(posedge clk) begin
      select_macro <= {select_macro[1:0], read_group[0]};
    end

    assign group_data = select_macro[2] ? word[1] : word[0];
  end else begin : g_half_word
    logic [2:0] select_macro;
    logic [2:0] select_half;
    logic [WORD_BITS-1:0] chosen;

    assign read_macros = {read_group[1], !read_group[1]};
    assign read_address_low = read_group[2];

    always_ff @(posedge clk) begin
      select_macro <= {select_macro[1:0], read_group[1]};
      select_half <= {select_half[1:0], read_group[0]};
    end

    assign chosen = select_macro[2] ? word[1] : word[0];
    assign group_data = select_half[2] ? chosen[WORD_BITS-1 -: GROUP_BITS] : chosen[0 +: GROUP_BITS];
  end

endmodule
