// Two-entry buffer whose ready is a flop, so the consumer's ready only reaches flops. The top
// CONTROL_BITS bits of the output register are reset, for outputs that must be known after reset.
module mvr_skid #(
  parameter int WIDTH        = 8,
  parameter int CONTROL_BITS = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int PAYLOAD_BITS = WIDTH - CONTROL_BITS;

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic [WIDTH-1:0] main_next;
  logic             accept;
  logic             main_free;
  logic             main_load;
  logic             spare_next;

  assign accept    = in_valid & in_ready;
  assign main_free = !out_valid | out_ready;
  assign main_load = main_free & (spare_valid | accept);
  assign main_next = spare_valid ? spare_data : in_data;

  assign spare_next = main_free ? 1'b0 : (spare_valid | accept);

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
      in_ready    <= 1'b0;
    end else begin
      if (main_free) begin
        out_valid <= spare_valid | accept;
      end
      spare_valid <= spare_next;
      in_ready    <= !spare_next;
    end
  end

  // Data
  always_ff @(posedge clk) begin
    if (main_load) begin
      out_data[PAYLOAD_BITS-1:0] <= main_next[PAYLOAD_BITS-1:0];
    end
    // Loaded on every accepted beat to keep out_ready out of the enable. It is read only while
    // spare_valid is set, and that is set only in a cycle that loads it.
    if (accept) begin
      spare_data <= in_data;
    end
  end

  if (CONTROL_BITS > 0) begin : g_control
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_data[WIDTH-1:PAYLOAD_BITS] <= '0;
      end else if (main_load) begin
        out_data[WIDTH-1:PAYLOAD_BITS] <= main_next[WIDTH-1:PAYLOAD_BITS];
      end
    end
  end

endmodule
