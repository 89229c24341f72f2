// View-steering crossbar. Each slice channel returns through its own buffer, and each view port
// takes beats from the slice named at the head of its order queue, while the head beat of that
// slice carries the port's view; grant and select start from registers and close in one cycle.
// Empty markers are consumed here, and a port's triangle channel serves a meshlet only once its
// vertex channel has retired it. The unit runs behind one root clock gate, open while any meshlet
// is outstanding or any port register holds a beat.
module mvr_xbar #(
  parameter int NUM_SLICES = 8
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_mode,

  // Order entries
  input  logic                                order_push,
  input  logic [3:0]                          order_ports,
  input  logic [$clog2(NUM_SLICES)-1:0]       order_slice,
  output logic [3:0]                          order_room,

  // Slice returns
  input  logic [NUM_SLICES-1:0]               rv_valid,
  input  logic [NUM_SLICES-1:0][127:0]        rv_data,
  input  logic [NUM_SLICES-1:0][2:0]          rv_slot,
  input  logic [NUM_SLICES-1:0][1:0]          rv_view,
  input  logic [NUM_SLICES-1:0]               rv_last,
  input  logic [NUM_SLICES-1:0]               rv_empty,
  output logic [NUM_SLICES-1:0]               rv_ready,
  input  logic [NUM_SLICES-1:0]               rt_valid,
  input  logic [NUM_SLICES-1:0][31:0]         rt_data,
  input  logic [NUM_SLICES-1:0][1:0]          rt_view,
  input  logic [NUM_SLICES-1:0]               rt_last,
  input  logic [NUM_SLICES-1:0]               rt_empty,
  output logic [NUM_SLICES-1:0]               rt_ready,

  // View ports
  output logic [3:0]                          vtx_valid,
  input  logic [3:0]                          vtx_ready,
  output logic [3:0][127:0]                   vtx_data,
  output logic [3:0][2:0]                     vtx_slot,
  output logic [3:0]                          vtx_last,
  output logic [3:0]                          tri_valid,
  input  logic [3:0]                          tri_ready,
  output logic [3:0][31:0]                    tri_data,
  output logic [3:0]                          tri_last,

  // Slices with no beat in either return buffer
  output logic [NUM_SLICES-1:0]               slice_drained
);

  localparam int PORTS      = 4;
  localparam int SLICE_BITS = $clog2(NUM_SLICES);

  // A queue of eight fills only when every slice holds a meshlet for the port, since a slice
  // stays busy while any of its beats are here.
  localparam int ORDER_DEPTH = 8;

  // Return beats are {empty, last, view, slot, data} and {empty, last, view, indices}, and the
  // buffers keep each head's {empty, last, view} as its tag.
  // A renumbered index is below 64, so the crossbar keeps only the six low bits of each of the
  // three triangle indices and drives the other bits of the port's triangle word to 0.
  localparam int VERTEX_BITS   = 135;
  localparam int VERTEX_LAST   = 133;
  localparam int INDEX_BITS    = 18;
  localparam int TRIANGLE_BITS = 22;
  localparam int TRIANGLE_LAST = 20;
  localparam int TAG_EMPTY     = 3;
  localparam int TAG_LAST      = 2;

  logic                                   gate_enable;
  logic                                   gated_clk;
  logic                                   push_valid;
  logic [PORTS-1:0]                       push_ports;
  logic [SLICE_BITS-1:0]                  push_slice;
  logic [PORTS-1:0]                       queue_occupied;

  logic [NUM_SLICES-1:0]                  vertex_head_valid;
  logic [NUM_SLICES-1:0][VERTEX_BITS-1:0] vertex_head;
  logic [NUM_SLICES-1:0][3:0]             vertex_tag;
  logic [NUM_SLICES-1:0]                  vertex_pop;
  logic [PORTS-1:0][NUM_SLICES-1:0]       vertex_pop_by_port;
  logic [NUM_SLICES-1:0]                  triangle_head_valid;
  logic [NUM_SLICES-1:0][TRIANGLE_BITS-1:0] triangle_head;
  logic [NUM_SLICES-1:0][INDEX_BITS-1:0]    triangle_indices;
  logic [NUM_SLICES-1:0][3:0]             triangle_tag;
  logic [NUM_SLICES-1:0]                  triangle_pop;
  logic [PORTS-1:0][NUM_SLICES-1:0]       triangle_pop_by_port;
  logic [PORTS-1:0]                       vertex_uncontended;
  logic [PORTS-1:0][130:0]                vertex_expected;
  logic [PORTS-1:0]                       triangle_uncontended;
  logic [PORTS-1:0][31:0]                 triangle_expected;

  // Root clock gate, enabled from the ungated side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_enable <= 1'b1;
    end else begin
      gate_enable <= order_push | push_valid | (|queue_occupied) | (|vtx_valid) | (|tri_valid);
    end
  end

  mvr_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gclk        (gated_clk)
  );

  // Order entries wait one cycle on the ungated side while the gate opens
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_valid <= 1'b0;
    end else begin
      push_valid <= order_push;
    end
  end

  always_ff @(posedge clk) begin
    if (order_push) begin
      push_ports <= order_ports;
      push_slice <= order_slice;
    end
  end

  // Slice return buffers
  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_slice
    mvr_return_buffer #(
      .WIDTH (VERTEX_BITS)
    ) u_vertex (
      .clk        (gated_clk),
      .rst_n      (rst_n),
      .in_valid   (rv_valid[s]),
      .in_data    ({rv_empty[s], rv_last[s], rv_view[s], rv_slot[s], rv_data[s]}),
      .ready      (rv_ready[s]),
      .head_valid (vertex_head_valid[s]),
      .head_data  (vertex_head[s]),
      .head_tag   (vertex_tag[s]),
      .head_pop   (vertex_pop[s])
    );

    assign triangle_indices[s] = {rt_data[s][21:16], rt_data[s][13:8], rt_data[s][5:0]};

    mvr_return_buffer #(
      .WIDTH (TRIANGLE_BITS)
    ) u_triangle (
      .clk        (gated_clk),
      .rst_n      (rst_n),
      .in_valid   (rt_valid[s]),
      .in_data    ({rt_empty[s], rt_last[s], rt_view[s], triangle_indices[s]}),
      .ready      (rt_ready[s]),
      .head_valid (triangle_head_valid[s]),
      .head_data  (triangle_head[s]),
      .head_tag   (triangle_tag[s]),
      .head_pop   (triangle_pop[s])
    );
  end

  // Drained slices, on the ungated side
  always_ff @(posedge clk) begin
    slice_drained <= ~vertex_head_valid & ~triangle_head_valid;
  end

  // A slice's head beat has one view, so at most one port pops it
  always_comb begin
    vertex_pop   = '0;
    triangle_pop = '0;
    for (int v = 0; v < PORTS; v++) begin
      vertex_pop   |= vertex_pop_by_port[v];
      triangle_pop |= triangle_pop_by_port[v];
    end
  end

  // View ports
  for (genvar v = 0; v < PORTS; v++) begin : g_port
    logic                     vertex_queue_valid;
    logic [NUM_SLICES-1:0]    vertex_queue_slice;
    logic                     vertex_advance;
    logic                     vertex_retire;
    logic                     triangle_queue_valid;
    logic [NUM_SLICES-1:0]    triangle_queue_slice;
    logic                     triangle_advance;

    logic [VERTEX_BITS-1:0]   vertex_selected;
    logic [3:0]               vertex_selected_tag;
    logic                     vertex_present;
    logic                     vertex_hit;
    logic                     vertex_room;
    logic                     vertex_take_beat;
    logic                     vertex_take_marker;
    logic [TRIANGLE_BITS-1:0] triangle_selected;
    logic [INDEX_BITS-1:0]    port_indices;
    logic [3:0]               triangle_selected_tag;
    logic                     triangle_present;
    logic                     triangle_hit;
    logic                     triangle_room;
    logic                     triangle_take_beat;
    logic                     triangle_take_marker;

    mvr_order_queue #(
      .NUM_SLICES (NUM_SLICES),
      .DEPTH      (ORDER_DEPTH)
    ) u_order (
      .clk              (gated_clk),
      .rst_n            (rst_n),
      .push             (push_valid & push_ports[v]),
      .push_slice       (push_slice),
      .room             (order_room[v]),
      .occupied         (queue_occupied[v]),
      .vertex_valid     (vertex_queue_valid),
      .vertex_slice     (vertex_queue_slice),
      .vertex_advance   (vertex_advance),
      .vertex_retire    (vertex_retire),
      .triangle_valid   (triangle_queue_valid),
      .triangle_slice   (triangle_queue_slice),
      .triangle_advance (triangle_advance)
    );

    // Vertex grant from the head tags, select of the head beat
    always_comb begin
      logic [3:0] tag;
      vertex_selected     = '0;
      vertex_selected_tag = '0;
      vertex_present      = 1'b0;
      for (int s = 0; s < NUM_SLICES; s++) begin
        tag                  = vertex_tag[s];
        vertex_selected     |= vertex_head[s] & {VERTEX_BITS{vertex_queue_slice[s]}};
        vertex_selected_tag |= tag & {4{vertex_queue_slice[s]}};
        vertex_present      |= vertex_queue_slice[s] & vertex_head_valid[s] & (tag[1:0] == 2'(v));
      end
    end

    assign vertex_hit = vertex_queue_valid & vertex_present;

    // A marker retires its meshlet at once, so it waits until the beats before it have left
    // the port, which keeps the retire order that the triangle channel relies on.
    assign vertex_take_beat   = vertex_hit & !vertex_selected_tag[TAG_EMPTY] & vertex_room;
    assign vertex_take_marker = vertex_hit & vertex_selected_tag[TAG_EMPTY] & !vtx_valid[v];

    assign vertex_advance = (vertex_take_beat & vertex_selected_tag[TAG_LAST]) | vertex_take_marker;
    assign vertex_retire  = (vtx_valid[v] & vtx_ready[v] & vtx_last[v]) | vertex_take_marker;

    assign vertex_pop_by_port[v] = vertex_queue_slice & {NUM_SLICES{vertex_take_beat | vertex_take_marker}};

    mvr_skid #(
      .WIDTH        (132),
      .CONTROL_BITS (1)
    ) u_vertex_out (
      .clk       (gated_clk),
      .rst_n     (rst_n),
      .in_valid  (vertex_take_beat),
      .in_ready  (vertex_room),
      .in_data   ({vertex_selected[VERTEX_LAST], vertex_selected[130:0]}),
      .out_valid (vtx_valid[v]),
      .out_ready (vtx_ready[v]),
      .out_data  ({vtx_last[v], vtx_slot[v], vtx_data[v]})
    );

    // Triangle grant and select alike
    always_comb begin
      logic [3:0] tag;
      triangle_selected     = '0;
      triangle_selected_tag = '0;
      triangle_present      = 1'b0;
      for (int s = 0; s < NUM_SLICES; s++) begin
        tag                    = triangle_tag[s];
        triangle_selected     |= triangle_head[s] & {TRIANGLE_BITS{triangle_queue_slice[s]}};
        triangle_selected_tag |= tag & {4{triangle_queue_slice[s]}};
        triangle_present      |= triangle_queue_slice[s] & triangle_head_valid[s] & (tag[1:0] == 2'(v));
      end
    end

    assign triangle_hit = triangle_queue_valid & triangle_present;

    assign triangle_take_beat   = triangle_hit & !triangle_selected_tag[TAG_EMPTY] & triangle_room;
    assign triangle_take_marker = triangle_hit & triangle_selected_tag[TAG_EMPTY];

    assign triangle_advance = (triangle_take_beat & triangle_selected_tag[TAG_LAST]) | triangle_take_marker;

    assign triangle_pop_by_port[v] = triangle_queue_slice & {NUM_SLICES{triangle_take_beat | triangle_take_marker}};

    mvr_skid #(
      .WIDTH        (INDEX_BITS + 1),
      .CONTROL_BITS (1)
    ) u_triangle_out (
      .clk       (gated_clk),
      .rst_n     (rst_n),
      .in_valid  (triangle_take_beat),
      .in_ready  (triangle_room),
      .in_data   ({triangle_selected[TRIANGLE_LAST], triangle_selected[INDEX_BITS-1:0]}),
      .out_valid (tri_valid[v]),
      .out_ready (tri_ready[v]),
      .out_data  ({tri_last[v], port_indices})
    );

    assign tri_data[v] = {8'h00, 2'b00, port_indices[17:12], 2'b00, port_indices[11:6], 2'b00, port_indices[5:0]};

    // Uncontended latency: the boundary register, then the port register
    logic         vertex_arrival;
    logic [130:0] vertex_arrival_beat;
    logic         triangle_arrival;
    logic [31:0]  triangle_arrival_beat;

    always_comb begin
      vertex_arrival        = 1'b0;
      vertex_arrival_beat   = '0;
      triangle_arrival      = 1'b0;
      triangle_arrival_beat = '0;
      for (int s = 0; s < NUM_SLICES; s++) begin
        vertex_arrival |= vertex_queue_slice[s] & rv_valid[s] & !rv_empty[s]
                        & (rv_view[s] == 2'(v)) & !vertex_head_valid[s];
        vertex_arrival_beat |= {rv_slot[s], rv_data[s]} & {131{vertex_queue_slice[s]}};
        triangle_arrival |= triangle_queue_slice[s] & rt_valid[s] & !rt_empty[s]
                          & (rt_view[s] == 2'(v)) & !triangle_head_valid[s];
        triangle_arrival_beat |= rt_data[s] & {32{triangle_queue_slice[s]}};
      end
    end

    assign vertex_uncontended[v]   = vertex_arrival & vertex_queue_valid & !vtx_valid[v];
    assign vertex_expected[v]      = vertex_arrival_beat;
    assign triangle_uncontended[v] = triangle_arrival & triangle_queue_valid & !tri_valid[v];
    assign triangle_expected[v]    = triangle_arrival_beat;

    vertex_latency : assert property (@(posedge clk) disable iff (!rst_n)
      !$past(vertex_uncontended[v], 2)
      || (vtx_valid[v] && {vtx_slot[v], vtx_data[v]} == $past(vertex_expected[v], 2)));

    triangle_latency : assert property (@(posedge clk) disable iff (!rst_n)
      !$past(triangle_uncontended[v], 2)
      || (tri_valid[v] && tri_data[v] == $past(triangle_expected[v], 2)));
  end

endmodule
