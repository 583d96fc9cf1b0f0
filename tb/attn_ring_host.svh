// Rest of the register ring: sends packets, predicts what leaves the node
class attn_ring_host;

  localparam int LATENCY = 2;
  localparam int FIRST_TAKEN_EDGE = 3;
  localparam logic [31:0] ID_VALUE = 32'h4154_0002;
  localparam realtime RING_PERIOD = 4.0;

  typedef struct {
    bit valid;
    logic [47:0] packet;
    logic [47:0] want;
    logic [47:0] mask;
    bit optional;
    bit doomed;
    int edge_number;
    int id;
  } slot_t;

  virtual attn_port_if port;

  bit checking;
  longint ring_cycle;
  longint packets_checked;

  slot_t waiting[$];
  slot_t line[$];
  logic [47:0] results[int];
  bit lost[int];
  int next_id;
  int high_edges;
  bit was_in_reset;

  function new(virtual attn_port_if port);
    this.port = port;
    port.ring_in_valid = 1'b0;
    port.ring_in_data = '0;
  endfunction

  // A quarter period after the falling edge: the bench never changes an input
  // in the same time step as a clock edge, where the simulator can miss it.
  task tick();
    @(negedge port.ring_clk);
    #(RING_PERIOD / 4.0);
  endtask

  function logic [47:0] packet(logic [1:0] kind, int hop, int address, logic [31:0] data);
    return {kind, 6'(hop), 8'(address), data};
  endfunction

  function logic [31:0] register_value(int address);
    if (address == 8'h00) begin
      return ID_VALUE;
    end
    if (address == 8'h01) begin
      return {27'd0, 5'(scale)};
    end
    if (address >= 8'h10 && address <= 8'h1F) begin
      return {16'd0, 16'(bias[address - 16])};
    end
    return 32'd0;
  endfunction

  // what a packet should look like when it leaves the node
  function void predict(ref slot_t slot);
    logic [1:0] kind;
    int hop;
    int address;
    logic [31:0] data;
    kind = slot.packet[47:46];
    hop = int'(slot.packet[45:40]);
    address = int'(slot.packet[39:32]);
    data = slot.packet[31:0];
    slot.want = slot.packet;
    slot.mask = '1;
    if (kind == 2'd1 || kind == 2'd2) begin
      if (hop > 0) begin
        slot.want[45:40] = 6'(hop - 1);
      end else begin
        if (kind == 2'd1) begin
          if (address == 8'h01) begin
            scale = int'($signed(data[4:0]));
          end
          if (address >= 8'h10 && address <= 8'h1F) begin
            bias[address - 16] = int'($signed(data[15:0]));
          end
        end
        slot.want = {2'd3, 6'(hop), 8'(address), register_value(address)};
        if (address == 8'h02) begin
          slot.mask[1:0] = 2'b00;
        end
      end
    end
  endfunction

  // queue one packet, returns its id
  function int post(logic [47:0] data);
    slot_t slot;
    slot.valid = 1'b1;
    slot.packet = data;
    slot.optional = 1'b0;
    slot.id = next_id;
    next_id++;
    waiting.push_back(slot);
    return slot.id;
  endfunction

  task wait_result(int id, output logic [47:0] data, output bit was_lost);
    int count;
    count = 0;
    while (!results.exists(id) && !lost.exists(id)) begin
      tick();
      count++;
      if (count > 1000) begin
        error($sformatf("ring packet %0d never left the node", id));
        data = '0;
        was_lost = 1'b1;
        return;
      end
    end
    was_lost = lost.exists(id);
    data = was_lost ? '0 : results[id];
  endtask

  task write(int address, logic [31:0] value);
    logic [47:0] data;
    bit was_lost;
    wait_result(post(packet(2'd1, 0, address, value)), data, was_lost);
  endtask

  task read(int address, output logic [31:0] value);
    logic [47:0] data;
    bit was_lost;
    wait_result(post(packet(2'd2, 0, address, 32'd0)), data, was_lost);
    value = data[31:0];
  endtask

  task write_scale(int value);
    write(8'h01, 32'(value));
  endtask

  task write_bias(int head, int value);
    write(8'h10 + head, 32'(value));
  endtask

  function bit busy();
    if (waiting.size() > 0) begin
      return 1'b1;
    end
    foreach (line[i]) begin
      if (line[i].valid) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task drain();
    while (busy()) begin
      tick();
    end
  endtask

  // rising ring_clk edges since ring_rst_n was last low
  task count_edges();
    forever begin
      @(posedge port.ring_clk or negedge port.ring_rst_n);
      high_edges = (port.ring_rst_n === 1'b1 && port.ring_clk === 1'b1) ? high_edges + 1 : 0;
    end
  endtask

  task run();
    fork
      count_edges();
    join_none
    forever begin
      tick();
      step();
    end
  endtask

  // drive one slot a cycle and check the slot that entered LATENCY cycles ago
  function void step();
    slot_t slot;
    bit in_reset;

    ring_cycle++;
    in_reset = (port.ring_rst_n !== 1'b1);
    if (in_reset && !was_in_reset) begin
      reset_registers();
      foreach (line[i]) begin
        line[i].optional = 1'b1;
      end
    end

    // leaving the node
    if (line.size() >= LATENCY) begin
      slot_t old;
      old = line.pop_front();
      if (old.doomed) begin
        if (pins.ring_out_valid !== 1'b0) begin
          if (old.valid) begin
            error($sformatf("ring packet %h offered at edge %0d after the ring reset was taken, expected from edge %0d",
                            old.packet, old.edge_number, FIRST_TAKEN_EDGE));
          end else begin
            error("ring_out_valid high with no packet taken");
          end
        end
        if (old.valid) begin
          lost[old.id] = 1'b1;
        end
      end else if (in_reset && was_in_reset) begin
        if (pins.ring_out_valid !== 1'b0) begin
          error("ring_out_valid high in ring reset");
        end
        if (old.valid) begin
          lost[old.id] = 1'b1;
        end
      end else if (pins.ring_out_valid === 1'b1) begin
        if (!old.valid) begin
          error($sformatf("ring packet %h leaves with none sent", pins.ring_out_data));
        end else begin
          if ((pins.ring_out_data & old.mask) !== (old.want & old.mask)) begin
            error($sformatf("ring packet %h: expected %h, seen %h", old.packet, old.want, pins.ring_out_data));
          end
          results[old.id] = pins.ring_out_data;
          packets_checked++;
        end
      end else begin
        if (checking && pins.ring_out_valid !== 1'b0) begin
          error($sformatf("ring_out_valid is %b", pins.ring_out_valid));
        end
        if (old.valid && !old.optional) begin
          error($sformatf("ring packet %h lost", old.packet));
        end
        if (old.valid) begin
          lost[old.id] = 1'b1;
        end
      end
    end

    // entering the node, sampled at the next edge; a packet offered in ring
    // reset or at the first two edges after its release is lost
    slot.doomed = in_reset || high_edges + 1 < FIRST_TAKEN_EDGE;
    slot.edge_number = in_reset ? 0 : high_edges + 1;
    slot.optional = 1'b0;
    if (waiting.size() > 0) begin
      slot_t next;
      next = waiting.pop_front();
      slot.valid = next.valid;
      slot.packet = next.packet;
      slot.id = next.id;
      if (!slot.doomed) begin
        predict(slot);
      end
    end else begin
      slot.valid = 1'b0;
      slot.packet = '0;
      slot.id = -1;
    end
    port.ring_in_valid = slot.valid;
    port.ring_in_data = slot.valid ? slot.packet : 48'(ring_cycle * 48'h9E37_79B9);
    line.push_back(slot);
    was_in_reset = in_reset;
  endfunction

endclass
