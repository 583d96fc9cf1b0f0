// Craiova-ATTN engine: four slices and the shared top.
//
// Loads arrive on the south stream and go to the slices' K and V stores over
// the row bus, or to the query and dO store in the east column. A pass command
// fetches its settings from the ring domain and then streams query groups and
// slot strobes to all four slices at once. Their partial sums (forward) or
// score gradients (backward) run east to the reduction and the gradient packer
// and leave on the credit link.
module attn_engine
  import attn_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // load stream
  input  logic ld_valid,
  output logic ld_ready,
  input  logic [511:0] ld_data,
  input  logic [2:0] ld_kind,
  input  logic [9:0] ld_index,

  // matrix-engine link
  output logic me_valid,
  output logic [255:0] me_data,
  output logic [TAG_WIDTH-1:0] me_tag,
  input  logic me_credit,
  output logic me_open,

  // register ring
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic ring_in_valid,
  input  logic [RING_WIDTH-1:0] ring_in_data,
  output logic ring_out_valid,
  output logic [RING_WIDTH-1:0] ring_out_data,

  // TAP
  input  logic tck,
  input  logic tap_trst_n,
  input  logic tap_tms,
  input  logic tap_tdi,
  output logic tap_tdo,

  // scan
  input  logic scan_mode,
  input  logic scan_en,
  input  logic [39:0] scan_in,
  output logic [39:0] scan_out
);

  // Link FIFO depth. A forward row reserves its four beats at its first slot,
  // and they leave after the row's slots (64 cycles at the least), the
  // slice's fill (about 26), the 64-cycle drain and about 27 cycles through
  // the reduction and the link registers, so some 180 cycles later. With rows
  // at the 64-cycle minimum that keeps three rows, 12 beats, reserved at once.
  // A credit that returns up to 16 cycles late (the spacing of forward beats)
  // holds one beat more. Backward groups hold about three. We round the 13 up
  // to 16, which keeps the pointers plain binary counters.
  localparam int LINK_DEPTH = 16;

  // Register stages on the eastward buses, about one every 150 um along the
  // 626 um engine, and on the BIST collar bus from the north-east corner.
  localparam int BUS_STAGES = 3;
  localparam int COLLAR_STAGES = 3;

  // Clock-domain crossings, each synchronized in the receiving module:
  //   tck to clk       u_tap.bist_request to u_bist_ctrl.request, level through cdc_sync
  //   clk to tck       u_bist_ctrl busy, done, pass and map to u_tap, map and pass qualified by synchronized done
  //   clk to ring_clk  u_cfg_fetch.fetch_request and fetch_head to u_cfg_regs, four-phase handshake
  //   ring_clk to clk  u_cfg_regs.fetch_acknowledge and fetch_data to u_cfg_fetch, data held while acknowledge is high
  //   clk to ring_clk  u_load_unit.pass_pending to u_cfg_regs.pass_running, level through cdc_sync
  //   clk to ring_clk  u_bist_ctrl.busy to u_cfg_regs.bist_running, level through cdc_sync
  //   rst_n            u_core_reset, rst_sync on clk
  //   ring_rst_n       u_ring_reset, rst_sync on ring_clk
  //   tap_trst_n       u_tap, asynchronous reset of the TAP alone

  // resets
  logic rst;
  logic ring_rst;
  logic [SLICES-1:0] slice_rst;

  rst_sync u_core_reset (
    .clk(clk),
    .reset_n(rst_n),
    .scan_mode(scan_mode),
    .rst(rst)
  );

  rst_sync u_ring_reset (
    .clk(ring_clk),
    .reset_n(ring_rst_n),
    .scan_mode(scan_mode),
    .rst(ring_rst)
  );

  // Scan entry: chain i enters u_slice(i div 10) as that slice's chain i mod 10 through a lockup
  // latch, open while clk is low, so that the slice's first flop takes the bit that stood at the
  // port before the edge, whatever the skew between the port's path and the slice's tree. The
  // chains' exits and the top's own flops are stitched in layout.
  logic [39:0] scan_lockup_in;

  always_latch begin
    if (!clk) begin
      scan_lockup_in = scan_in;
    end
  end

  // one reset register per slice, placed at its pins
  always_ff @(posedge clk) begin
    slice_rst <= {SLICES{rst}};
  end

  // loads
  logic beat_valid;
  logic [2:0] beat_kind;
  logic [6:0] beat_row;
  logic [511:0] beat_data;
  logic store_busy;
  logic pass_done;
  logic hold_loads;
  logic command_valid;
  logic pass_pending;
  logic load_empty;
  logic load_idle;
  logic issue_data;
  logic issue_slot;
  logic [SLICES-1:0] issue_key_valid;
  logic issue_row_end;
  logic [GROUP_BITS-1:0] group_data;

  logic [SLICES-1:0] rb_load;
  logic rb_store;
  logic [7:0] rb_addr;
  logic [511:0] rb_data;
  logic rb_slot;
  logic [SLICES-1:0] rb_key_valid;
  logic rb_row_end;

  load_unit u_load_unit (
    .clk(clk),
    .rst(rst),
    .scan_mode(scan_mode),
    .ld_valid(ld_valid),
    .ld_ready(ld_ready),
    .ld_data(ld_data),
    .ld_kind(ld_kind),
    .ld_index(ld_index),
    .beat_valid(beat_valid),
    .beat_kind(beat_kind),
    .beat_row(beat_row),
    .beat_data(beat_data),
    .store_busy(store_busy),
    .pass_done(pass_done),
    .hold_loads(hold_loads),
    .command_valid(command_valid),
    .pass_pending(pass_pending),
    .load_empty(load_empty),
    .load_idle(load_idle),
    .issue_data(issue_data),
    .issue_slot(issue_slot),
    .issue_key_valid(issue_key_valid),
    .issue_row_end(issue_row_end),
    .group_data(group_data),
    .rb_load(rb_load),
    .rb_store(rb_store),
    .rb_addr(rb_addr),
    .rb_data(rb_data),
    .rb_slot(rb_slot),
    .rb_key_valid(rb_key_valid),
    .rb_row_end(rb_row_end)
  );

  // pass sequencing and settings
  logic fetch_start;
  logic [3:0] fetch_head;
  logic fetch_done;
  logic [SCALE_WIDTH-1:0] cfg_scale;
  logic [BIAS_WIDTH-1:0] cfg_bias;
  logic cfg_backward;
  logic [7:0] last_slot;
  logic pass_start;
  logic read_valid;
  logic read_gradient;
  logic [6:0] read_row;
  logic [GROUP_INDEX_BITS-1:0] read_group;
  logic beat_sent;

  pass_seq #(
    .FIFO_DEPTH(LINK_DEPTH)
  ) u_pass_seq (
    .clk(clk),
    .rst(rst),
    .command_valid(command_valid),
    .command(beat_data[23:0]),
    .load_empty(load_empty),
    .pass_done(pass_done),
    .fetch_start(fetch_start),
    .fetch_head(fetch_head),
    .fetch_done(fetch_done),
    .cfg_backward(cfg_backward),
    .last_slot(last_slot),
    .pass_start(pass_start),
    .read_valid(read_valid),
    .read_gradient(read_gradient),
    .read_row(read_row),
    .read_group(read_group),
    .issue_data(issue_data),
    .issue_slot(issue_slot),
    .issue_key_valid(issue_key_valid),
    .issue_row_end(issue_row_end),
    .beat_sent(beat_sent)
  );

  logic fetch_request;
  logic [3:0] fetch_request_head;
  logic fetch_acknowledge;
  logic [20:0] fetch_data;

  cfg_fetch u_cfg_fetch (
    .clk(clk),
    .rst(rst),
    .start(fetch_start),
    .head(fetch_head),
    .done(fetch_done),
    .pass_scale(cfg_scale),
    .pass_bias(cfg_bias),
    .fetch_request(fetch_request),
    .fetch_head(fetch_request_head),
    .fetch_acknowledge(fetch_acknowledge),
    .fetch_data(fetch_data)
  );

  // register ring
  logic reg_write;
  logic reg_read;
  logic [7:0] reg_address;
  logic [31:0] reg_write_data;
  logic [31:0] reg_read_data;
  logic bist_busy;

  ring_node u_ring_node (
    .ring_clk(ring_clk),
    .rst(ring_rst),
    .in_valid(ring_in_valid),
    .in_data(ring_in_data),
    .out_valid(ring_out_valid),
    .out_data(ring_out_data),
    .reg_write(reg_write),
    .reg_read(reg_read),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data(reg_read_data)
  );

  cfg_regs u_cfg_regs (
    .ring_clk(ring_clk),
    .rst(ring_rst),
    .reg_write(reg_write),
    .reg_read(reg_read),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data(reg_read_data),
    .fetch_request(fetch_request),
    .fetch_head(fetch_request_head),
    .fetch_acknowledge(fetch_acknowledge),
    .fetch_data(fetch_data),
    .pass_running(pass_pending),
    .bist_running(bist_busy)
  );

  // query and dO store
  logic top_bist_mode;
  logic top_bist_valid;
  logic top_bist_write;
  logic [7:0] top_bist_addr;
  logic top_bist_background;
  logic top_bist_clear;
  logic [3:0] top_bist_fail;

  qdo_store u_qdo_store (
    .clk(clk),
    .rst(rst),
    .scan_mode(scan_mode),
    .beat_valid(beat_valid),
    .beat_kind(beat_kind),
    .beat_row(beat_row),
    .beat_data(beat_data),
    .store_busy(store_busy),
    .read_valid(read_valid),
    .read_gradient(read_gradient),
    .read_row(read_row),
    .read_group(read_group),
    .group_data(group_data),
    .bist_mode(top_bist_mode),
    .bist_valid(top_bist_valid),
    .bist_write(top_bist_write),
    .bist_addr(top_bist_addr),
    .bist_background(top_bist_background),
    .bist_clear(top_bist_clear),
    .bist_fail(top_bist_fail)
  );

  // slices
  logic [SLICES-1:0] slice_bist_mode;
  logic [SLICES-1:0] slice_bist_valid;
  logic [SLICES-1:0] slice_bist_write;
  logic [SLICES*8-1:0] slice_bist_addr;
  logic [SLICES-1:0] slice_bist_background;
  logic [SLICES-1:0] slice_bist_clear;
  logic [SLICES*SLICE_MACROS-1:0] slice_bist_fail;

  // The slices run in lockstep, so slice 0's valid flags stand for all four.
  logic ps_valid;
  logic [SLICES*SUM_WIDTH-1:0] ps_sum;
  logic [SLICES-1:0] ps_nan;
  logic sg_valid;
  logic [SLICES*16-1:0] sg_data;

  attn_slice u_slice0 (
    .clk(clk),
    .rst(slice_rst[0]),
    .rb_load(rb_load[0]),
    .rb_store(rb_store),
    .rb_addr(rb_addr),
    .rb_data(rb_data),
    .rb_slot(rb_slot),
    .rb_key_valid(rb_key_valid[0]),
    .rb_row_end(rb_row_end),
    .cfg_backward(cfg_backward),
    .cfg_scale(cfg_scale),
    .cfg_bias(cfg_bias),
    .ps_valid(ps_valid),
    .ps_sum(ps_sum[SUM_WIDTH*0 +: SUM_WIDTH]),
    .ps_nan(ps_nan[0]),
    .sg_valid(sg_valid),
    .sg_data(sg_data[16*0 +: 16]),
    .bist_mode(slice_bist_mode[0]),
    .bist_valid(slice_bist_valid[0]),
    .bist_write(slice_bist_write[0]),
    .bist_addr(slice_bist_addr[8*0 +: 8]),
    .bist_background(slice_bist_background[0]),
    .bist_clear(slice_bist_clear[0]),
    .bist_fail(slice_bist_fail[SLICE_MACROS*0 +: SLICE_MACROS]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_lockup_in[9:0]),
    .scan_out(scan_out[9:0])
  );

  attn_slice u_slice1 (
    .clk(clk),
    .rst(slice_rst[1]),
    .rb_load(rb_load[1]),
    .rb_store(rb_store),
    .rb_addr(rb_addr),
    .rb_data(rb_data),
    .rb_slot(rb_slot),
    .rb_key_valid(rb_key_valid[1]),
    .rb_row_end(rb_row_end),
    .cfg_backward(cfg_backward),
    .cfg_scale(cfg_scale),
    .cfg_bias(cfg_bias),
    .ps_valid(),
    .ps_sum(ps_sum[SUM_WIDTH*1 +: SUM_WIDTH]),
    .ps_nan(ps_nan[1]),
    .sg_valid(),
    .sg_data(sg_data[16*1 +: 16]),
    .bist_mode(slice_bist_mode[1]),
    .bist_valid(slice_bist_valid[1]),
    .bist_write(slice_bist_write[1]),
    .bist_addr(slice_bist_addr[8*1 +: 8]),
    .bist_background(slice_bist_background[1]),
    .bist_clear(slice_bist_clear[1]),
    .bist_fail(slice_bist_fail[SLICE_MACROS*1 +: SLICE_MACROS]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_lockup_in[19:10]),
    .scan_out(scan_out[19:10])
  );

  attn_slice u_slice2 (
    .clk(clk),
    .rst(slice_rst[2]),
    .rb_load(rb_load[2]),
    .rb_store(rb_store),
    .rb_addr(rb_addr),
    .rb_data(rb_data),
    .rb_slot(rb_slot),
    .rb_key_valid(rb_key_valid[2]),
    .rb_row_end(rb_row_end),
    .cfg_backward(cfg_backward),
    .cfg_scale(cfg_scale),
    .cfg_bias(cfg_bias),
    .ps_valid(),
    .ps_sum(ps_sum[SUM_WIDTH*2 +: SUM_WIDTH]),
    .ps_nan(ps_nan[2]),
    .sg_valid(),
    .sg_data(sg_data[16*2 +: 16]),
    .bist_mode(slice_bist_mode[2]),
    .bist_valid(slice_bist_valid[2]),
    .bist_write(slice_bist_write[2]),
    .bist_addr(slice_bist_addr[8*2 +: 8]),
    .bist_background(slice_bist_background[2]),
    .bist_clear(slice_bist_clear[2]),
    .bist_fail(slice_bist_fail[SLICE_MACROS*2 +: SLICE_MACROS]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_lockup_in[29:20]),
    .scan_out(scan_out[29:20])
  );

  attn_slice u_slice3 (
    .clk(clk),
    .rst(slice_rst[3]),
    .rb_load(rb_load[3]),
    .rb_store(rb_store),
    .rb_addr(rb_addr),
    .rb_data(rb_data),
    .rb_slot(rb_slot),
    .rb_key_valid(rb_key_valid[3]),
    .rb_row_end(rb_row_end),
    .cfg_backward(cfg_backward),
    .cfg_scale(cfg_scale),
    .cfg_bias(cfg_bias),
    .ps_valid(),
    .ps_sum(ps_sum[SUM_WIDTH*3 +: SUM_WIDTH]),
    .ps_nan(ps_nan[3]),
    .sg_valid(),
    .sg_data(sg_data[16*3 +: 16]),
    .bist_mode(slice_bist_mode[3]),
    .bist_valid(slice_bist_valid[3]),
    .bist_write(slice_bist_write[3]),
    .bist_addr(slice_bist_addr[8*3 +: 8]),
    .bist_background(slice_bist_background[3]),
    .bist_clear(slice_bist_clear[3]),
    .bist_fail(slice_bist_fail[SLICE_MACROS*3 +: SLICE_MACROS]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_lockup_in[39:30]),
    .scan_out(scan_out[39:30])
  );

  // results
  logic forward_valid;
  logic [255:0] forward_data;
  logic [TAG_WIDTH-1:0] forward_tag;
  logic gradient_valid;
  logic [255:0] gradient_data;
  logic [TAG_WIDTH-1:0] gradient_tag;

  reduce #(
    .BUS_STAGES(BUS_STAGES)
  ) u_reduce (
    .clk(clk),
    .rst(rst),
    .scan_mode(scan_mode),
    .pass_start(pass_start),
    .partial_valid(ps_valid),
    .partial_sum(ps_sum),
    .partial_nan(ps_nan),
    .beat_valid(forward_valid),
    .beat_data(forward_data),
    .beat_tag(forward_tag)
  );

  grad_pack #(
    .BUS_STAGES(BUS_STAGES)
  ) u_grad_pack (
    .clk(clk),
    .rst(rst),
    .scan_mode(scan_mode),
    .pass_start(pass_start),
    .last_slot(last_slot),
    .gradient_valid(sg_valid),
    .gradient_data(sg_data),
    .beat_valid(gradient_valid),
    .beat_data(gradient_data),
    .beat_tag(gradient_tag)
  );

  link_tx #(
    .DEPTH(LINK_DEPTH)
  ) u_link_tx (
    .clk(clk),
    .rst(rst),
    .scan_mode(scan_mode),
    .forward_valid(forward_valid),
    .forward_data(forward_data),
    .forward_tag(forward_tag),
    .gradient_valid(gradient_valid),
    .gradient_data(gradient_data),
    .gradient_tag(gradient_tag),
    .beat_sent(beat_sent),
    .me_valid(me_valid),
    .me_data(me_data),
    .me_tag(me_tag),
    .me_credit(me_credit),
    .me_open(me_open)
  );

  // TAP and BIST
  logic bist_request;
  logic bist_done;
  logic bist_pass;
  logic [MACROS-1:0] bist_map;
  logic collar_mode;
  logic collar_valid;
  logic collar_write;
  logic [7:0] collar_address;
  logic collar_background;
  logic collar_clear;
  logic [MACROS-1:0] collar_fail;

  tap u_tap (
    .tck(tck),
    .trst_n(tap_trst_n),
    .tms(tap_tms),
    .tdi(tap_tdi),
    .tdo(tap_tdo),
    .bist_request(bist_request),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_pass(bist_pass),
    .bist_map(bist_map)
  );

  bist_ctrl u_bist_ctrl (
    .clk(clk),
    .rst(rst),
    .request(bist_request),
    .load_idle(load_idle),
    .hold_loads(hold_loads),
    .busy(bist_busy),
    .done(bist_done),
    .pass(bist_pass),
    .map(bist_map),
    .collar_mode(collar_mode),
    .collar_valid(collar_valid),
    .collar_write(collar_write),
    .collar_address(collar_address),
    .collar_background(collar_background),
    .collar_clear(collar_clear),
    .fail(collar_fail)
  );

  engine_collar_bus #(
    .STAGES(COLLAR_STAGES)
  ) u_collar_bus (
    .clk(clk),
    .rst(rst),
    .collar_mode(collar_mode),
    .collar_valid(collar_valid),
    .collar_write(collar_write),
    .collar_address(collar_address),
    .collar_background(collar_background),
    .collar_clear(collar_clear),
    .fail(collar_fail),
    .slice_mode(slice_bist_mode),
    .slice_valid(slice_bist_valid),
    .slice_write(slice_bist_write),
    .slice_address(slice_bist_addr),
    .slice_background(slice_bist_background),
    .slice_clear(slice_bist_clear),
    .slice_fail(slice_bist_fail),
    .top_mode(top_bist_mode),
    .top_valid(top_bist_valid),
    .top_write(top_bist_write),
    .top_address(top_bist_addr),
    .top_background(top_bist_background),
    .top_clear(top_bist_clear),
    .top_fail(top_bist_fail)
  );

endmodule
