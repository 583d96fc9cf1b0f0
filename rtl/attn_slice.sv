// One attention slice: a quarter of the keys and values, the score array,
// the sigmoid, the weighted sums and the score gradients.
// Every input is registered at its pin and every output leaves from a
// register. The slice follows the slot strobes of the row bus and returns
// a row's 64 sums on the partial bus and one dS per backward slot, each at a
// fixed latency, so the four slices stay in step.
module attn_slice
  import attn_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     rb_load,
  input  logic                     rb_store,
  input  logic [7:0]               rb_addr,
  input  logic [ELEMENTS*8-1:0]    rb_data,
  input  logic                     rb_slot,
  input  logic                     rb_key_valid,
  input  logic                     rb_row_end,
  input  logic                     cfg_backward,
  input  logic [SCALE_WIDTH-1:0]   cfg_scale,
  input  logic [BIAS_WIDTH-1:0]    cfg_bias,
  output logic                     ps_valid,
  output logic [SUM_WIDTH-1:0]     ps_sum,
  output logic                     ps_nan,
  output logic                     sg_valid,
  output logic [15:0]              sg_data,
  input  logic                     bist_mode,
  input  logic                     bist_valid,
  input  logic                     bist_write,
  input  logic [7:0]               bist_addr,
  input  logic                     bist_background,
  input  logic                     bist_clear,
  output logic [SLICE_MACROS-1:0]  bist_fail,
  input  logic                     scan_mode,
  // scan_en and scan_in are connected when the chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                     scan_en,
  input  logic [9:0]               scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]               scan_out
);

  // input registers
  logic                   rst_q;
  logic                   load_q;
  logic                   store_q;
  logic [7:0]             addr_q;
  logic [ELEMENTS*8-1:0]  data_q;
  logic                   slot_q;
  logic                   key_valid_q;
  logic                   row_end_q;
  logic                   backward_q;
  logic [SCALE_WIDTH-1:0] scale_q;
  logic [BIAS_WIDTH-1:0]  bias_q;
  logic                   bist_mode_q;
  logic                   bist_valid_q;
  logic                   bist_write_q;
  logic [7:0]             bist_addr_q;
  logic                   bist_background_q;
  logic                   bist_clear_q;

  // These take no reset, so a transfer in the first cycle after reset is
  // kept, while the logic behind them is still held by the registered reset.
  always_ff @(posedge clk) begin
    rst_q <= rst;
    load_q <= rb_load;
    store_q <= rb_store;
    addr_q <= rb_addr;
    data_q[GROUP_BITS-1:0] <= rb_data[GROUP_BITS-1:0];
    slot_q <= rb_slot;
    key_valid_q <= rb_key_valid;
    row_end_q <= rb_row_end;
    backward_q <= cfg_backward;
    scale_q <= cfg_scale;
    bias_q <= cfg_bias;
    bist_mode_q <= bist_mode;
    bist_valid_q <= bist_valid;
    bist_write_q <= bist_write;
    bist_addr_q <= bist_addr;
    bist_background_q <= bist_background;
    bist_clear_q <= bist_clear;
  end

  // The row above the query group goes only to the K and V stores, which take
  // it with a load, so those bits are clocked only for a load.
  logic load_clk;

  cg_cell u_load_gate (
    .clk         (clk),
    .enable      (rb_load),
    .test_enable (scan_mode),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    data_q[ELEMENTS*8-1:GROUP_BITS] <= rb_data[ELEMENTS*8-1:GROUP_BITS];
  end

  // slot sequencing
  logic                        key_request;
  logic [GROUP_INDEX_BITS-1:0] key_group;
  logic [7:0]                  key_address;
  logic                        value_request;
  logic [GROUP_INDEX_BITS-1:0] value_group;
  logic [7:0]                  value_address;
  logic                        score_valid;
  logic                        score_first;
  logic                        score_last;
  logic                        score_gradient;
  logic                        accum_valid;
  logic [GROUP_INDEX_BITS-1:0] accum_group;
  logic                        accum_first;
  logic                        accum_last;
  logic                        accum_key_valid;
  logic                        grad_start;
  logic                        grad_key_valid;

  slice_ctrl u_slice_ctrl (
    .clk             (clk),
    .rst             (rst_q),
    .slot            (slot_q),
    .slot_key_valid  (key_valid_q),
    .slot_row_end    (row_end_q),
    .backward        (backward_q),
    .key_request     (key_request),
    .key_group       (key_group),
    .key_address     (key_address),
    .value_request   (value_request),
    .value_group     (value_group),
    .value_address   (value_address),
    .score_valid     (score_valid),
    .score_first     (score_first),
    .score_last      (score_last),
    .score_gradient  (score_gradient),
    .accum_valid     (accum_valid),
    .accum_group     (accum_group),
    .accum_first     (accum_first),
    .accum_last      (accum_last),
    .accum_key_valid (accum_key_valid),
    .grad_start      (grad_start),
    .grad_key_valid  (grad_key_valid)
  );

  // K and V
  logic [GROUP_BITS-1:0]   key_lanes;
  logic [GROUP_BITS-1:0]   value_lanes;
  logic [SLICE_MACROS-1:0] fail;

  kv_store u_kv_store (
    .clk             (clk),
    .rst             (rst_q),
    .scan_mode       (scan_mode),
    .load            (load_q),
    .load_store      (store_q),
    .load_address    (addr_q),
    .load_data       (data_q),
    .key_request     (key_request),
    .key_group       (key_group),
    .key_address     (key_address),
    .value_request   (value_request),
    .value_group     (value_group),
    .value_address   (value_address),
    .key_lanes       (key_lanes),
    .value_lanes     (value_lanes),
    .bist_mode       (bist_mode_q),
    .bist_valid      (bist_valid_q),
    .bist_write      (bist_write_q),
    .bist_addr       (bist_addr_q),
    .bist_background (bist_background_q),
    .bist_clear      (bist_clear_q),
    .bist_fail       (fail)
  );

  // query and dO groups wait for the read data
  logic [GROUP_BITS-1:0] query_delay [QUERY_DELAY];

  always_ff @(posedge clk) begin
    query_delay[0] <= data_q[GROUP_BITS-1:0];
    for (int stage = 1; stage < QUERY_DELAY; stage++) begin
      query_delay[stage] <= query_delay[stage-1];
    end
  end

  // scores
  logic                          result_valid;
  logic                          result_gradient;
  logic signed [SCORE_WIDTH-1:0] result;
  logic                          result_nan;
  logic                          result_positive_infinite;
  logic                          result_negative_infinite;

  score_array u_score_array (
    .clk                   (clk),
    .rst                   (rst_q),
    .in_valid              (score_valid),
    .in_first              (score_first),
    .in_last               (score_last),
    .in_gradient           (score_gradient),
    .in_query              (query_delay[QUERY_DELAY-1]),
    .in_key                (key_lanes),
    .in_value              (value_lanes),
    .out_valid             (result_valid),
    .out_gradient          (result_gradient),
    .out_score             (result),
    .out_nan               (result_nan),
    .out_positive_infinite (result_positive_infinite),
    .out_negative_infinite (result_negative_infinite)
  );

  // p
  logic [P_WIDTH-1:0] p;
  logic               p_nan;

  sigmoid_unit u_sigmoid_unit (
    .clk       (clk),
    .score     (result),
    .score_nan (result_nan),
    .scale     (scale_q),
    .bias      (bias_q),
    .p         (p),
    .p_nan     (p_nan)
  );

  // weighted sums and drain
  logic [SUM_WIDTH-1:0] lane_total [ARRAY_WIDTH];
  logic                 lane_total_nan [ARRAY_WIDTH];
  logic [GROUPS-1:0]    capture;

  value_accum u_value_accum (
    .clk            (clk),
    .rst            (rst_q),
    .scan_mode      (scan_mode),
    .in_valid       (accum_valid),
    .in_group       (accum_group),
    .in_first       (accum_first),
    .in_last        (accum_last),
    .in_key_valid   (accum_key_valid),
    .p              (p),
    .p_nan          (p_nan),
    .in_value       (value_lanes),
    .lane_total     (lane_total),
    .lane_total_nan (lane_total_nan),
    .capture        (capture)
  );

  logic                 drain_valid;
  logic [SUM_WIDTH-1:0] drain_sum;
  logic                 drain_nan;

  drain u_drain (
    .clk            (clk),
    .rst            (rst_q),
    .scan_mode      (scan_mode),
    .lane_total     (lane_total),
    .lane_total_nan (lane_total_nan),
    .capture        (capture),
    .out_valid      (drain_valid),
    .out_sum        (drain_sum),
    .out_nan        (drain_nan)
  );

  // score gradients
  logic        grad_valid;
  logic [15:0] grad_data;

  grad_unit u_grad_unit (
    .clk                     (clk),
    .rst                     (rst_q),
    .scan_mode               (scan_mode),
    .score_valid             (result_valid),
    .score_gradient          (result_gradient),
    .score                   (result),
    .score_nan               (result_nan),
    .score_positive_infinite (result_positive_infinite),
    .score_negative_infinite (result_negative_infinite),
    .p                       (p),
    .p_nan                   (p_nan),
    .start                   (grad_start),
    .start_key_valid         (grad_key_valid),
    .out_valid               (grad_valid),
    .out_data                (grad_data)
  );

  // output registers
  // The buses carry zero between transfers to keep the long wires quiet.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      ps_valid <= 1'b0;
      ps_sum <= '0;
      ps_nan <= 1'b0;
      sg_valid <= 1'b0;
      sg_data <= '0;
      bist_fail <= '0;
    end else begin
      ps_valid <= drain_valid;
      ps_sum <= drain_valid ? drain_sum : '0;
      ps_nan <= drain_valid & drain_nan;
      sg_valid <= grad_valid;
      sg_data <= grad_valid ? grad_data : '0;
      bist_fail <= fail;
    end
  end

  assign scan_out = '0;

endmodule
