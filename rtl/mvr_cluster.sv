// Muscovite-MVR cluster. The distributor hands each meshlet of the input stream to one of the
// slices over the broadcast spine, and the crossbar returns every slice's output to the four view
// ports in input order. Configuration, memory BIST and the TAP sit beside them, and one reset
// generator drives the synchronous reset of the whole clk_geo domain.
module mvr_cluster #(
  parameter  int NUM_SLICES  = 8,
  localparam int SCAN_CHAINS = 4 * NUM_SLICES + 6
) (
  input  logic                   clk_geo,
  input  logic                   rst_n,

  // Input stream
  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [255:0]           in_data,
  input  logic                   in_last,

  // View port 0
  output logic                   vp0_vtx_valid,
  input  logic                   vp0_vtx_ready,
  output logic [127:0]           vp0_vtx_data,
  output logic [2:0]             vp0_vtx_slot,
  output logic                   vp0_vtx_last,
  output logic                   vp0_tri_valid,
  input  logic                   vp0_tri_ready,
  output logic [31:0]            vp0_tri_data,
  output logic                   vp0_tri_last,

  // View port 1
  output logic                   vp1_vtx_valid,
  input  logic                   vp1_vtx_ready,
  output logic [127:0]           vp1_vtx_data,
  output logic [2:0]             vp1_vtx_slot,
  output logic                   vp1_vtx_last,
  output logic                   vp1_tri_valid,
  input  logic                   vp1_tri_ready,
  output logic [31:0]            vp1_tri_data,
  output logic                   vp1_tri_last,

  // View port 2
  output logic                   vp2_vtx_valid,
  input  logic                   vp2_vtx_ready,
  output logic [127:0]           vp2_vtx_data,
  output logic [2:0]             vp2_vtx_slot,
  output logic                   vp2_vtx_last,
  output logic                   vp2_tri_valid,
  input  logic                   vp2_tri_ready,
  output logic [31:0]            vp2_tri_data,
  output logic                   vp2_tri_last,

  // View port 3
  output logic                   vp3_vtx_valid,
  input  logic                   vp3_vtx_ready,
  output logic [127:0]           vp3_vtx_data,
  output logic [2:0]             vp3_vtx_slot,
  output logic                   vp3_vtx_last,
  output logic                   vp3_tri_valid,
  input  logic                   vp3_tri_ready,
  output logic [31:0]            vp3_tri_data,
  output logic                   vp3_tri_last,

  // Test access port
  input  logic                   tck,
  input  logic                   tms,
  input  logic                   tdi,
  output logic                   tdo,
  input  logic                   trst_n,

  // Scan
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int SLICE_BITS = $clog2(NUM_SLICES);

  logic                              sync_rst_n;
  logic                              core_rst_n;

  // Reset
  mvr_reset u_reset (
    .clk        (clk_geo),
    .rst_n      (rst_n),
    .sync_rst_n (sync_rst_n),
    .core_rst_n (core_rst_n)
  );

  // Distributor
  logic                              stream_ready;
  logic [NUM_SLICES-1:0]             slice_enable;
  logic                              config_write;
  logic [7:0]                        config_address;
  logic [7:0]                        config_data;
  logic                              error_header;
  logic                              error_length;
  logic                              error_index;
  logic [3:0]                        error_status;
  logic [3:0]                        order_room;
  logic                              order_push;
  logic [3:0]                        order_ports;
  logic [SLICE_BITS-1:0]             order_slice;
  logic [NUM_SLICES-1:0]             west_valid;
  logic [NUM_SLICES-1:0]             west_wake;
  logic [255:0]                      west_data;
  logic                              west_last;
  logic [NUM_SLICES-1:0]             west_credit;
  logic [NUM_SLICES-1:0]             west_done;
  logic [NUM_SLICES-1:0]             slice_drained;

  // No beat is taken while test_mode holds the cluster or the synchronizer holds the reset.
  // The synchronizer clears as soon as rst_n falls.
  assign in_ready = stream_ready & !test_mode & sync_rst_n;

  mvr_distributor #(
    .NUM_SLICES (NUM_SLICES)
  ) u_distributor (
    .clk            (clk_geo),
    .rst_n          (core_rst_n),
    .in_valid       (in_valid & !test_mode),
    .in_ready       (stream_ready),
    .in_data        (in_data),
    .in_last        (in_last),
    .slice_enable   (slice_enable),
    .config_write   (config_write),
    .config_address (config_address),
    .config_data    (config_data),
    .error_header   (error_header),
    .error_length   (error_length),
    .error_index    (error_index),
    .order_room     (order_room),
    .order_push     (order_push),
    .order_ports    (order_ports),
    .order_slice    (order_slice),
    .bc_valid       (west_valid),
    .bc_wake        (west_wake),
    .bc_data        (west_data),
    .bc_last        (west_last),
    .bc_credit      (west_credit),
    .st_done        (west_done),
    .slice_drained  (slice_drained)
  );

  mvr_config #(
    .NUM_SLICES (NUM_SLICES)
  ) u_config (
    .clk          (clk_geo),
    .rst_n        (core_rst_n),
    .write        (config_write),
    .address      (config_address),
    .data         (config_data),
    .error_header (error_header),
    .error_length (error_length),
    .error_index  (error_index),
    .slice_enable (slice_enable),
    .error_status (error_status)
  );

  // Broadcast spine
  logic [NUM_SLICES-1:0]             bc_valid;
  logic [NUM_SLICES-1:0]             bc_wake;
  logic [255:0]                      bc_west_data;
  logic                              bc_west_last;
  logic [255:0]                      bc_east_data;
  logic                              bc_east_last;
  logic [NUM_SLICES-1:0]             bc_credit;
  logic [NUM_SLICES-1:0]             st_done;

  mvr_spine #(
    .NUM_SLICES (NUM_SLICES)
  ) u_spine (
    .clk          (clk_geo),
    .rst_n        (core_rst_n),
    .west_valid   (west_valid),
    .west_wake    (west_wake),
    .west_data    (west_data),
    .west_last    (west_last),
    .west_credit  (west_credit),
    .west_done    (west_done),
    .bc_valid     (bc_valid),
    .bc_wake      (bc_wake),
    .bc_west_data (bc_west_data),
    .bc_west_last (bc_west_last),
    .bc_east_data (bc_east_data),
    .bc_east_last (bc_east_last),
    .bc_credit    (bc_credit),
    .st_done      (st_done)
  );

  // Memory BIST
  logic                              mbist_start;
  logic                              mbist_busy;
  logic                              mbist_done;
  logic [39:0]                       mbist_result;
  logic                              mbist_en;
  logic                              mbist_ce;
  logic                              mbist_we;
  logic [7:0]                        mbist_addr;
  logic                              mbist_data;
  logic                              mbist_cmp;
  logic                              mbist_clear;
  logic [NUM_SLICES-1:0][4:0]        mbist_fail;

  mvr_bist_ctrl #(
    .NUM_SLICES (NUM_SLICES)
  ) u_bist (
    .clk         (clk_geo),
    .rst_n       (core_rst_n),
    .domain_rst_n (rst_n),
    .test_mode   (test_mode),
    .start       (mbist_start),
    .mbist_en    (mbist_en),
    .mbist_ce    (mbist_ce),
    .mbist_we    (mbist_we),
    .mbist_addr  (mbist_addr),
    .mbist_data  (mbist_data),
    .mbist_cmp   (mbist_cmp),
    .mbist_clear (mbist_clear),
    .mbist_fail  (mbist_fail),
    .busy        (mbist_busy),
    .done        (mbist_done),
    .fail        (mbist_result)
  );

  mvr_tap u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .mbist_start  (mbist_start),
    .mbist_busy   (mbist_busy),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_result),
    .error_status (error_status)
  );

  // Slices
  logic [NUM_SLICES-1:0]             rv_valid;
  logic [NUM_SLICES-1:0][127:0]      rv_data;
  logic [NUM_SLICES-1:0][2:0]        rv_slot;
  logic [NUM_SLICES-1:0][1:0]        rv_view;
  logic [NUM_SLICES-1:0]             rv_last;
  logic [NUM_SLICES-1:0]             rv_empty;
  logic [NUM_SLICES-1:0]             rv_ready;
  logic [NUM_SLICES-1:0]             rt_valid;
  logic [NUM_SLICES-1:0][31:0]       rt_data;
  logic [NUM_SLICES-1:0][1:0]        rt_view;
  logic [NUM_SLICES-1:0]             rt_last;
  logic [NUM_SLICES-1:0]             rt_empty;
  logic [NUM_SLICES-1:0]             rt_ready;

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_slice
    // Slices of the west half take the west copy of the broadcast
    logic [255:0] slice_bc_data;
    logic         slice_bc_last;

    assign slice_bc_data = s < NUM_SLICES / 2 ? bc_west_data : bc_east_data;
    assign slice_bc_last = s < NUM_SLICES / 2 ? bc_west_last : bc_east_last;

    mvr_slice u_slice (
      .clk_geo     (clk_geo),
      .rst_n       (core_rst_n),
      .bc_valid    (bc_valid[s]),
      .bc_data     (slice_bc_data),
      .bc_last     (slice_bc_last),
      .bc_wake     (bc_wake[s]),
      .bc_credit   (bc_credit[s]),
      .rv_valid    (rv_valid[s]),
      .rv_data     (rv_data[s]),
      .rv_slot     (rv_slot[s]),
      .rv_view     (rv_view[s]),
      .rv_last     (rv_last[s]),
      .rv_empty    (rv_empty[s]),
      .rv_ready    (rv_ready[s]),
      .rt_valid    (rt_valid[s]),
      .rt_data     (rt_data[s]),
      .rt_view     (rt_view[s]),
      .rt_last     (rt_last[s]),
      .rt_empty    (rt_empty[s]),
      .rt_ready    (rt_ready[s]),
      .st_done     (st_done[s]),
      .mbist_en    (mbist_en),
      .mbist_ce    (mbist_ce),
      .mbist_we    (mbist_we),
      .mbist_addr  (mbist_addr),
      .mbist_data  (mbist_data),
      .mbist_cmp   (mbist_cmp),
      .mbist_clear (mbist_clear),
      .mbist_fail  (mbist_fail[s]),
      .scan_en     (scan_en),
      .test_mode   (test_mode),
      .scan_in     (scan_in[4 * s +: 4]),
      .scan_out    (scan_out[4 * s +: 4])
    );
  end

  // The top's own six chains are stitched by the layout flow
  assign scan_out[SCAN_CHAINS-1:4 * NUM_SLICES] = '0;

  // Crossbar and view ports
  logic [3:0]                        vtx_valid;
  logic [3:0]                        vtx_ready;
  logic [3:0][127:0]                 vtx_data;
  logic [3:0][2:0]                   vtx_slot;
  logic [3:0]                        vtx_last;
  logic [3:0]                        tri_valid;
  logic [3:0]                        tri_ready;
  logic [3:0][31:0]                  tri_data;
  logic [3:0]                        tri_last;

  mvr_xbar #(
    .NUM_SLICES (NUM_SLICES)
  ) u_xbar (
    .clk         (clk_geo),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .order_push  (order_push),
    .order_ports (order_ports),
    .order_slice (order_slice),
    .order_room  (order_room),
    .rv_valid    (rv_valid),
    .rv_data     (rv_data),
    .rv_slot     (rv_slot),
    .rv_view     (rv_view),
    .rv_last     (rv_last),
    .rv_empty    (rv_empty),
    .rv_ready    (rv_ready),
    .rt_valid    (rt_valid),
    .rt_data     (rt_data),
    .rt_view     (rt_view),
    .rt_last     (rt_last),
    .rt_empty    (rt_empty),
    .rt_ready    (rt_ready),
    .vtx_valid   (vtx_valid),
    .vtx_ready   (vtx_ready),
    .vtx_data    (vtx_data),
    .vtx_slot    (vtx_slot),
    .vtx_last    (vtx_last),
    .tri_valid   (tri_valid),
    .tri_ready   (tri_ready),
    .tri_data    (tri_data),
    .tri_last    (tri_last),
    .slice_drained (slice_drained)
  );

  // View port handshakes fall with the synchronizer, as in_ready does
  assign vtx_ready = {vp3_vtx_ready, vp2_vtx_ready, vp1_vtx_ready, vp0_vtx_ready};
  assign tri_ready = {vp3_tri_ready, vp2_tri_ready, vp1_tri_ready, vp0_tri_ready};

  assign vp0_vtx_valid = vtx_valid[0] & sync_rst_n;
  assign vp0_vtx_data  = vtx_data[0];
  assign vp0_vtx_slot  = vtx_slot[0];
  assign vp0_vtx_last  = vtx_last[0];
  assign vp0_tri_valid = tri_valid[0] & sync_rst_n;
  assign vp0_tri_data  = tri_data[0];
  assign vp0_tri_last  = tri_last[0];

  assign vp1_vtx_valid = vtx_valid[1] & sync_rst_n;
  assign vp1_vtx_data  = vtx_data[1];
  assign vp1_vtx_slot  = vtx_slot[1];
  assign vp1_vtx_last  = vtx_last[1];
  assign vp1_tri_valid = tri_valid[1] & sync_rst_n;
  assign vp1_tri_data  = tri_data[1];
  assign vp1_tri_last  = tri_last[1];

  assign vp2_vtx_valid = vtx_valid[2] & sync_rst_n;
  assign vp2_vtx_data  = vtx_data[2];
  assign vp2_vtx_slot  = vtx_slot[2];
  assign vp2_vtx_last  = vtx_last[2];
  assign vp2_tri_valid = tri_valid[2] & sync_rst_n;
  assign vp2_tri_data  = tri_data[2];
  assign vp2_tri_last  = tri_last[2];

  assign vp3_vtx_valid = vtx_valid[3] & sync_rst_n;
  assign vp3_vtx_data  = vtx_data[3];
  assign vp3_vtx_slot  = vtx_slot[3];
  assign vp3_vtx_last  = vtx_last[3];
  assign vp3_tri_valid = tri_valid[3] & sync_rst_n;
  assign vp3_tri_data  = tri_data[3];
  assign vp3_tri_last  = tri_last[3];

endmodule
