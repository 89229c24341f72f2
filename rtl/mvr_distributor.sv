// Distributor. Input beats pass a two-entry skid into a packet state machine, which checks each
// header, picks a free enabled slice round robin, wakes it and sends the meshlet on the broadcast
// against eight credits per slice. A meshlet always goes out with the length that its header
// gives: an early in_last is padded with zero beats, and the beats after a missing in_last are
// dropped. Configuration packets go to the configuration registers, and each fault sets its
// error bit.
module mvr_distributor #(
  parameter int NUM_SLICES = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // Input stream
  input  logic                          in_valid,
  output logic                          in_ready,
  input  logic [255:0]                  in_data,
  input  logic                          in_last,

  // Configuration
  input  logic [NUM_SLICES-1:0]         slice_enable,
  output logic                          config_write,
  output logic [7:0]                    config_address,
  output logic [7:0]                    config_data,
  output logic                          error_header,
  output logic                          error_length,
  output logic                          error_index,

  // Order queues
  input  logic [3:0]                    order_room,
  output logic                          order_push,
  output logic [3:0]                    order_ports,
  output logic [$clog2(NUM_SLICES)-1:0] order_slice,

  // Broadcast
  output logic [NUM_SLICES-1:0]         bc_valid,
  output logic [NUM_SLICES-1:0]         bc_wake,
  output logic [255:0]                  bc_data,
  output logic                          bc_last,
  input  logic [NUM_SLICES-1:0]         bc_credit,
  input  logic [NUM_SLICES-1:0]         st_done,
  input  logic [NUM_SLICES-1:0]         slice_drained
);

  localparam int SLICE_BITS = $clog2(NUM_SLICES);
  localparam int CREDITS    = 8;

  localparam logic [7:0] TYPE_MESHLET = 8'h01;
  localparam logic [7:0] TYPE_CONFIG  = 8'h02;

  typedef enum logic [2:0] {
    HEADER,
    DECODE,
    ASSIGN,
    WAKE,
    SEND,
    FILL,
    DISCARD
  } state_t;

  state_t                    state;
  logic                      head_valid;
  logic                      head_pop;
  logic [255:0]              head_data;
  logic                      head_last;

  logic [6:0]                vertices;
  logic [3:0]                record_size;
  logic [2:0]                views;
  logic [6:0]                triangles_left;
  logic [4:0]                triangle_beats_left;
  logic [8:0]                vertex_beats_left;
  logic                      header_pending;

  logic [NUM_SLICES-1:0]     busy;
  logic [NUM_SLICES-1:0]     finishing;
  logic [NUM_SLICES-1:0]     freed;
  logic [SLICE_BITS-1:0]     last_assigned;
  logic [NUM_SLICES-1:0]     target;
  logic [3:0]                credit [NUM_SLICES];
  logic [NUM_SLICES-1:0]     has_credit;

  logic [7:0]                check_mask;
  logic [6:0]                check_vertices;

  // Input skid
  mvr_skid #(
    .WIDTH (257)
  ) u_input (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   ({in_last, in_data}),
    .out_valid (head_valid),
    .out_ready (head_pop),
    .out_data  ({head_last, head_data})
  );

  // Header fields
  logic [7:0] header_type;
  logic [7:0] header_vertices;
  logic [7:0] header_triangles;
  logic [7:0] header_views;
  logic [7:0] header_slots;
  logic [7:0] header_mask;
  logic [7:0] slot_allowed;
  logic       view_dependent;
  logic       header_legal;
  logic [3:0] header_record_size;

  assign header_type      = head_data[7:0];
  assign header_vertices  = head_data[15:8];
  assign header_triangles = head_data[23:16];
  assign header_views     = head_data[31:24];
  assign header_slots     = head_data[39:32];
  assign header_mask      = head_data[47:40];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      slot_allowed[k] = 8'(k) <= header_slots;
    end
  end

  assign view_dependent = |header_mask[7:1];

  assign header_legal = header_vertices >= 8'd1 && header_vertices <= 8'd64
                     && header_triangles >= 8'd1 && header_triangles <= 8'd126
                     && header_views >= 8'd1 && header_views <= 8'd4
                     && header_slots <= 8'd7
                     && header_mask[0]
                     && (header_mask[7:1] & (header_mask[7:1] - 7'd1)) == 7'd0
                     && (header_mask & ~slot_allowed) == 8'd0;

  // R = N + A + D * (N - 1)
  assign header_record_size = header_views[3:0] + header_slots[3:0]
                            + (view_dependent ? header_views[3:0] - 4'd1 : 4'd0);

  // Slice choice, round robin from the slice after the last one assigned
  logic [NUM_SLICES-1:0] candidate;
  logic                  candidate_found;
  logic [SLICE_BITS-1:0] chosen;
  logic                  choice_valid;
  logic [SLICE_BITS-1:0] choice;
  logic                  queues_ready;
  logic                  assign_now;

  assign candidate = ~busy & slice_enable;

  always_comb begin
    logic [SLICE_BITS:0] index;
    chosen          = last_assigned;
    candidate_found = 1'b0;
    for (int step = 1; step <= NUM_SLICES; step++) begin
      index = {1'b0, last_assigned} + (SLICE_BITS + 1)'(step);
      if (index >= (SLICE_BITS + 1)'(NUM_SLICES)) begin
        index = index - (SLICE_BITS + 1)'(NUM_SLICES);
      end
      if (!candidate_found && candidate[index[SLICE_BITS-1:0]]) begin
        chosen          = index[SLICE_BITS-1:0];
        candidate_found = 1'b1;
      end
    end
  end

  always_comb begin
    queues_ready = 1'b1;
    for (int v = 0; v < 4; v++) begin
      if (3'(v) < views && !order_room[v]) begin
        queues_ready = 1'b0;
      end
    end
  end

  // The choice is registered a cycle ahead. Only an assignment sets a busy mark or moves the
  // pointer, the next one comes at least six cycles later, and a SLICE_EN write is in place by
  // the cycle in which the next meshlet's choice is registered, so that choice is never stale.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      choice_valid <= 1'b0;
    end else begin
      choice_valid <= candidate_found && !assign_now;
    end
  end

  always_ff @(posedge clk) begin
    choice <= chosen;
  end

  assign assign_now = state == ASSIGN && choice_valid && queues_ready;

  // Beat sequence
  logic target_credit;
  logic send;
  logic send_last;
  logic triangle_beat;

  assign target_credit = |(target & has_credit);
  assign send          = target_credit && ((state == SEND && head_valid) || state == FILL);
  assign send_last     = !header_pending && vertex_beats_left == 9'd0 && triangle_beats_left == 5'd1;
  assign triangle_beat = !header_pending && vertex_beats_left == 9'd0;

  // A legal meshlet header stays at the head until it is sent
  always_comb begin
    case (state)
      HEADER:  head_pop = head_valid && !(header_type == TYPE_MESHLET && header_legal);
      SEND:    head_pop = send;
      DISCARD: head_pop = head_valid;
      default: head_pop = 1'b0;
    endcase
  end

  // Packet state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= HEADER;
    end else begin
      case (state)
        HEADER: begin
          if (head_valid) begin
            if (header_type == TYPE_MESHLET && header_legal) begin
              state <= DECODE;
            end else if (!head_last) begin
              state <= DISCARD;
            end
          end
        end
        DECODE: begin
          state <= ASSIGN;
        end
        ASSIGN: begin
          if (assign_now) begin
            state <= WAKE;
          end
        end
        WAKE: begin
          state <= SEND;
        end
        SEND: begin
          if (send) begin
            if (send_last) begin
              if (head_last) begin
                state <= HEADER;
              end else begin
                state <= DISCARD;
              end
            end else if (head_last) begin
              state <= FILL;
            end
          end
        end
        FILL: begin
          if (send && send_last) begin
            state <= HEADER;
          end
        end
        DISCARD: begin
          if (head_valid && head_last) begin
            state <= HEADER;
          end
        end
        default: begin
          state <= HEADER;
        end
      endcase
    end
  end

  // Meshlet counters
  always_ff @(posedge clk) begin
    if (state == HEADER && head_valid) begin
      vertices            <= header_vertices[6:0];
      views               <= header_views[2:0];
      record_size         <= header_record_size;
      triangles_left      <= header_triangles[6:0];
      triangle_beats_left <= 5'((header_triangles + 8'd7) >> 3);
    end
    if (state == DECODE) begin
      vertex_beats_left <= 9'(({3'b000, vertices} * {6'd0, record_size} + 10'd1) >> 1);
      header_pending    <= 1'b1;
    end
    if (send) begin
      if (header_pending) begin
        header_pending <= 1'b0;
      end else if (!triangle_beat) begin
        vertex_beats_left <= vertex_beats_left - 9'd1;
      end else begin
        triangle_beats_left <= triangle_beats_left - 5'd1;
        triangles_left      <= triangles_left - 7'd8;
      end
    end
  end

  // A slice stays busy after its st_done until the crossbar holds none of its return beats, so
  // that a new meshlet's beats never queue behind an earlier one's for a stopped port. The slice
  // presents its last beat no later than its pulse, which the spine delays by a cycle, and the
  // drained flags are a cycle old, so they are read only from the cycle after the pulse arrives.
  assign freed = finishing & slice_drained;

  // Slice state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy          <= '0;
      finishing     <= '0;
      last_assigned <= SLICE_BITS'(NUM_SLICES - 1);
      target        <= '0;
      bc_wake       <= '0;
      order_push    <= 1'b0;
    end else begin
      busy       <= busy & ~freed;
      finishing  <= (finishing & ~slice_drained) | st_done;
      bc_wake    <= '0;
      order_push <= assign_now;
      if (assign_now) begin
        busy[choice]    <= 1'b1;
        last_assigned   <= choice;
        target          <= NUM_SLICES'(1) << choice;
        bc_wake[choice] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (assign_now) begin
      order_slice <= choice;
      for (int v = 0; v < 4; v++) begin
        order_ports[v] <= 3'(v) < views;
      end
    end
  end

  // Credits
  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (!rst_n) begin
        credit[s]     <= 4'(CREDITS);
        has_credit[s] <= 1'b1;
      end else begin
        credit[s]     <= credit[s] - 4'(send & target[s]) + 4'(bc_credit[s]);
        has_credit[s] <= credit[s] - 4'(send & target[s]) + 4'(bc_credit[s]) != 4'd0;
      end
    end
  end

  // Broadcast registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_valid <= '0;
    end else begin
      bc_valid <= target & {NUM_SLICES{send}};
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      bc_data <= state == FILL ? 256'd0 : head_data;
      bc_last <= send_last;
    end
  end

  // Index check, on the beat in the broadcast register
  logic       check_valid;
  logic [7:0] index_fault;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= send && triangle_beat && state == SEND;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      check_vertices <= vertices;
      for (int i = 0; i < 8; i++) begin
        check_mask[i] <= triangles_left > 7'(i);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      index_fault[i] = check_mask[i]
                     && (bc_data[32 * i +: 8] >= {1'b0, check_vertices}
                      || bc_data[32 * i + 8 +: 8] >= {1'b0, check_vertices}
                      || bc_data[32 * i + 16 +: 8] >= {1'b0, check_vertices});
    end
  end

  // Errors and configuration writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_header <= 1'b0;
      error_length <= 1'b0;
      error_index  <= 1'b0;
      config_write <= 1'b0;
    end else begin
      error_header <= state == HEADER && head_valid
                   && (header_type == TYPE_MESHLET ? !header_legal : header_type != TYPE_CONFIG);
      error_length <= (state == HEADER && head_valid && header_type == TYPE_CONFIG && !head_last)
                   || (state == SEND && send && send_last != head_last);
      error_index  <= check_valid && |index_fault;
      config_write <= state == HEADER && head_valid && header_type == TYPE_CONFIG;
    end
  end

  always_ff @(posedge clk) begin
    if (state == HEADER && head_valid && header_type == TYPE_CONFIG) begin
      config_address <= head_data[15:8];
      config_data    <= head_data[39:32];
    end
  end

endmodule
