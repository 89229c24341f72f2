// Order queue of one view port: the slice of every meshlet that uses the port, in input order.
// The vertex channel reads it through its own pointer, and an entry stays until the triangle
// channel has retired its meshlet. The triangle channel may serve an entry only once the vertex
// channel has retired it at the port, which the retired count tracks. The heads of both channels
// are kept decoded in flops, so the port's grant starts from registers.
module mvr_order_queue #(
  parameter int NUM_SLICES = 8,
  parameter int DEPTH      = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          push,
  input  logic [$clog2(NUM_SLICES)-1:0] push_slice,
  output logic                          room,
  output logic                          occupied,
  output logic                          vertex_valid,
  output logic [NUM_SLICES-1:0]         vertex_slice,
  input  logic                          vertex_advance,
  input  logic                          vertex_retire,
  output logic                          triangle_valid,
  output logic [NUM_SLICES-1:0]         triangle_slice,
  input  logic                          triangle_advance
);

  localparam int SLICE_BITS = $clog2(NUM_SLICES);
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [SLICE_BITS-1:0] entry [DEPTH];
  logic [INDEX_BITS-1:0] tail;
  logic [INDEX_BITS-1:0] vertex_index;
  logic [INDEX_BITS-1:0] head;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] pending;
  logic [COUNT_BITS-1:0] retired;

  logic [COUNT_BITS-1:0] count_up;
  logic [COUNT_BITS-1:0] count_down;
  logic [COUNT_BITS-1:0] count_held;
  logic [COUNT_BITS-1:0] count_next;
  logic                  room_next;
  logic                  occupied_next;
  logic [COUNT_BITS-1:0] pending_up;
  logic [COUNT_BITS-1:0] pending_down;
  logic [COUNT_BITS-1:0] pending_held;
  logic [COUNT_BITS-1:0] pending_next;
  logic [COUNT_BITS-1:0] retired_up;
  logic [COUNT_BITS-1:0] retired_down;
  logic [COUNT_BITS-1:0] retired_next;
  logic                  retired_some;
  logic                  retired_more;
  logic [NUM_SLICES-1:0] vertex_slice_held;
  logic [NUM_SLICES-1:0] vertex_slice_moved;
  logic [NUM_SLICES-1:0] triangle_slice_held;
  logic [NUM_SLICES-1:0] triangle_slice_moved;

  // Slice at an index, taking an entry that is written in this cycle
  function automatic logic [NUM_SLICES-1:0] slice_at(logic [INDEX_BITS-1:0] index);
    logic [SLICE_BITS-1:0] slice;
    slice = (push && index == tail) ? push_slice : entry[index];
    return NUM_SLICES'(1) << slice;
  endfunction

  // Both possible next heads, and every possible next count with its flags, are formed from
  // registers, so the late push, advance and retire signals only pick one of them.
  assign count_up     = count + 1'b1;
  assign count_down   = count - 1'b1;
  assign pending_up   = pending + 1'b1;
  assign pending_down = pending - 1'b1;
  assign retired_up   = retired + 1'b1;
  assign retired_down = retired - 1'b1;

  assign count_held   = push ? count_up : count;
  assign pending_held = push ? pending_up : pending;

  // Next count, room and occupancy
  always_comb begin
    case ({push, triangle_advance})
      2'b10: begin
        count_next    = count_up;
        room_next     = count_up < COUNT_BITS'(DEPTH);
        occupied_next = count_up != '0;
      end
      2'b01: begin
        count_next    = count_down;
        room_next     = count_down < COUNT_BITS'(DEPTH);
        occupied_next = count_down != '0;
      end
      default: begin
        count_next    = count;
        room_next     = count < COUNT_BITS'(DEPTH);
        occupied_next = count != '0;
      end
    endcase
  end

  // Next pending count
  always_comb begin
    case ({push, vertex_advance})
      2'b10:   pending_next = pending_up;
      2'b01:   pending_next = pending_down;
      default: pending_next = pending;
    endcase
  end

  // Next retired count and the triangle head's valid flags
  always_comb begin
    case ({vertex_retire, triangle_advance})
      2'b10:   retired_next = retired_up;
      2'b01:   retired_next = retired_down;
      default: retired_next = retired;
    endcase
    if (vertex_retire) begin
      retired_some = retired_up != '0;
      retired_more = retired_up > COUNT_BITS'(1);
    end else begin
      retired_some = retired != '0;
      retired_more = retired > COUNT_BITS'(1);
    end
  end

  assign vertex_slice_held    = slice_at(vertex_index) & {NUM_SLICES{pending_held != '0}};
  assign vertex_slice_moved   = slice_at(vertex_index + 1'b1) & {NUM_SLICES{pending_held > COUNT_BITS'(1)}};
  assign triangle_slice_held  = slice_at(head) & {NUM_SLICES{count_held != '0}};
  assign triangle_slice_moved = slice_at(head + 1'b1) & {NUM_SLICES{count_held > COUNT_BITS'(1)}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail           <= '0;
      vertex_index   <= '0;
      head           <= '0;
      count          <= '0;
      pending        <= '0;
      retired        <= '0;
      room           <= 1'b1;
      occupied       <= 1'b0;
      vertex_valid   <= 1'b0;
      vertex_slice   <= '0;
      triangle_valid <= 1'b0;
      triangle_slice <= '0;
    end else begin
      tail         <= tail + INDEX_BITS'(push);
      vertex_index <= vertex_index + INDEX_BITS'(vertex_advance);
      head         <= head + INDEX_BITS'(triangle_advance);
      count        <= count_next;
      pending      <= pending_next;
      retired      <= retired_next;
      room         <= room_next;
      occupied     <= occupied_next;
      if (vertex_advance) begin
        vertex_valid <= pending_held > COUNT_BITS'(1);
        vertex_slice <= vertex_slice_moved;
      end else begin
        vertex_valid <= pending_held != '0;
        vertex_slice <= vertex_slice_held;
      end
      if (triangle_advance) begin
        triangle_valid <= retired_more;
        triangle_slice <= triangle_slice_moved;
      end else begin
        triangle_valid <= retired_some;
        triangle_slice <= triangle_slice_held;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[tail] <= push_slice;
    end
  end

  // The distributor checks the registered room flag, which does not yet count the pushes of the
  // two cycles before, so it never assigns meshlets less than three cycles apart.
  no_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    !push || count != COUNT_BITS'(DEPTH));

  in_order_retire : assert property (@(posedge clk) disable iff (!rst_n)
    !triangle_advance || retired != '0);

endmodule
