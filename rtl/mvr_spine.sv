// Retiming registers at the spine, one stage each way between the distributor and the slices
module mvr_spine #(
  parameter  int NUM_SLICES  = 8,
  localparam int WEST_SLICES = NUM_SLICES / 2
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // Distributor side
  input  logic [NUM_SLICES-1:0] west_valid,
  input  logic [NUM_SLICES-1:0] west_wake,
  input  logic [255:0]          west_data,
  input  logic                  west_last,
  output logic [NUM_SLICES-1:0] west_credit,
  output logic [NUM_SLICES-1:0] west_done,

  // Slice side
  output logic [NUM_SLICES-1:0] bc_valid,
  output logic [NUM_SLICES-1:0] bc_wake,
  output logic [255:0]          bc_west_data,
  output logic                  bc_west_last,
  output logic [255:0]          bc_east_data,
  output logic                  bc_east_last,
  input  logic [NUM_SLICES-1:0] bc_credit,
  input  logic [NUM_SLICES-1:0] st_done
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_valid    <= '0;
      bc_wake     <= '0;
      west_credit <= '0;
      west_done   <= '0;
    end else begin
      bc_valid    <= west_valid;
      bc_wake     <= west_wake;
      west_credit <= bc_credit;
      west_done   <= st_done;
    end
  end

  // One data copy per half of the cluster, because a single bank at the centre cannot reach the
  // outer slices of both halves within the slices' input budget. Each copy loads only for its
  // own half's slices, which also keeps synthesis from merging the two.
  always_ff @(posedge clk) begin
    if (|west_valid[WEST_SLICES-1:0]) begin
      bc_west_data <= west_data;
      bc_west_last <= west_last;
    end
  end

  always_ff @(posedge clk) begin
    if (|west_valid[NUM_SLICES-1:WEST_SLICES]) begin
      bc_east_data <= west_data;
      bc_east_last <= west_last;
    end
  end

endmodule
