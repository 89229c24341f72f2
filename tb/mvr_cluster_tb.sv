// Self-checking testbench of mvr_cluster, one run per +test=NAME or +test=NAME,NAME
module mvr_cluster_tb;

  import mvr_model_pkg::*;
  import mvr_stimulus_pkg::*;

  localparam int  NUM_SLICES  = 8;
  localparam int  SCAN_CHAINS = 4 * NUM_SLICES + 6;
  localparam int  PORTS       = 4;
  localparam int  MACROS      = 5 * NUM_SLICES;
  localparam real TCK_HALF_NS = 10.0;

  localparam logic [3:0]  IR_IDCODE       = 4'h1;
  localparam logic [3:0]  IR_MBIST_CTRL   = 4'h8;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'h9;
  localparam logic [3:0]  IR_ERROR_STATUS = 4'hA;
  localparam logic [3:0]  IR_BYPASS       = 4'hF;
  localparam logic [31:0] IDCODE          = 32'h14D5_6001;

  // A meshlet's beat 20 needs about 15 beats broadcast to a slice, so the slice was chosen well
  // before it; its last port beat follows the slice's done pulse by a few cycles at full ready.
  localparam int LOAD_BEAT    = 20;
  localparam int SLICE_MARGIN = 48;

  localparam int MAX_REPORTED = 20;

  // Clocks, resets, test pins

  real  period_ns = 0.938;
  logic clk_geo   = 1'b0;
  logic rst_n     = 1'b1;
  logic tck       = 1'b0;
  logic trst_n    = 1'b1;
  logic tms       = 1'b1;
  logic tdi       = 1'b0;
  logic tdo;
  logic test_mode = 1'b0;

  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  // Input stream and view ports

  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [255:0] in_data  = '0;
  logic         in_last  = 1'b0;

  logic [PORTS-1:0] vtx_valid;
  logic [PORTS-1:0] vtx_ready = '0;
  logic [127:0]     vtx_data[PORTS];
  logic [2:0]       vtx_slot[PORTS];
  logic [PORTS-1:0] vtx_last;
  logic [PORTS-1:0] tri_valid;
  logic [PORTS-1:0] tri_ready = '0;
  logic [31:0]      tri_data[PORTS];
  logic [PORTS-1:0] tri_last;

  mvr_cluster dut (
    .clk_geo        (clk_geo),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_last        (in_last),
    .vp0_vtx_valid  (vtx_valid[0]),
    .vp0_vtx_ready  (vtx_ready[0]),
    .vp0_vtx_data   (vtx_data[0]),
    .vp0_vtx_slot   (vtx_slot[0]),
    .vp0_vtx_last   (vtx_last[0]),
    .vp0_tri_valid  (tri_valid[0]),
    .vp0_tri_ready  (tri_ready[0]),
    .vp0_tri_data   (tri_data[0]),
    .vp0_tri_last   (tri_last[0]),
    .vp1_vtx_valid  (vtx_valid[1]),
    .vp1_vtx_ready  (vtx_ready[1]),
    .vp1_vtx_data   (vtx_data[1]),
    .vp1_vtx_slot   (vtx_slot[1]),
    .vp1_vtx_last   (vtx_last[1]),
    .vp1_tri_valid  (tri_valid[1]),
    .vp1_tri_ready  (tri_ready[1]),
    .vp1_tri_data   (tri_data[1]),
    .vp1_tri_last   (tri_last[1]),
    .vp2_vtx_valid  (vtx_valid[2]),
    .vp2_vtx_ready  (vtx_ready[2]),
    .vp2_vtx_data   (vtx_data[2]),
    .vp2_vtx_slot   (vtx_slot[2]),
    .vp2_vtx_last   (vtx_last[2]),
    .vp2_tri_valid  (tri_valid[2]),
    .vp2_tri_ready  (tri_ready[2]),
    .vp2_tri_data   (tri_data[2]),
    .vp2_tri_last   (tri_last[2]),
    .vp3_vtx_valid  (vtx_valid[3]),
    .vp3_vtx_ready  (vtx_ready[3]),
    .vp3_vtx_data   (vtx_data[3]),
    .vp3_vtx_slot   (vtx_slot[3]),
    .vp3_vtx_last   (vtx_last[3]),
    .vp3_tri_valid  (tri_valid[3]),
    .vp3_tri_ready  (tri_ready[3]),
    .vp3_tri_data   (tri_data[3]),
    .vp3_tri_last   (tri_last[3]),
    .tck            (tck),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .trst_n         (trst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run state

  mvr_model model;
  string    test_name = "workload";
  int       seed      = 1;
  int       errors    = 0;
  longint   cycle     = 0;

  bit     checking       = 1'b0;
  bit     outputs_quiet  = 1'b1;
  bit     awaiting_ready = 1'b0;
  longint release_cycle  = 0;
  longint ready_cycle    = 0;

  // +test=NAME runs one test, and +test=FIRST,SECOND runs them in turn, each from its own power-up
  string test_list[$];
  int    test_number = 0;

  initial begin
    int start;
    model = new(NUM_SLICES);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    start = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        test_list.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    end
  end

  initial begin
    #1;
    forever begin
      #(period_ns / 2.0);
      clk_geo = ~clk_geo;
    end
  end

  function automatic void error(string message);
    errors++;
    if (errors <= MAX_REPORTED) $display("%0.3f ns: %s", $realtime, message);
  endfunction

  // Ready patterns: 100 always, 0 never, -1 toggling, else percent of random cycles
  int vtx_ready_percent[PORTS] = '{100, 100, 100, 100};
  int tri_ready_percent[PORTS] = '{100, 100, 100, 100};

  // A vertex channel whose ready falls right after the next last beat that it takes, and a
  // triangle channel whose ready falls right after it takes that many more triangles
  bit vtx_stop_after_last[PORTS] = '{0, 0, 0, 0};
  int tri_stop_after[PORTS]      = '{0, 0, 0, 0};

  function automatic logic next_ready(int percent, logic now);
    if (percent < 0) return !now;
    return stimulus::chance(percent);
  endfunction

  function automatic void set_readies(int percent);
    for (int p = 0; p < PORTS; p++) begin
      vtx_ready_percent[p] = percent;
      tri_ready_percent[p] = percent;
    end
  endfunction

  function automatic int random_ready_percent();
    int choices[6] = '{100, 95, 70, 40, 15, -1};
    return choices[stimulus::random_range(0, 5)];
  endfunction

  // Per meshlet, by meshlet number, and per meshlet and port, by 4 * meshlet + port
  longint header_cycle[int];
  longint load_cycle[int];
  longint input_last_cycle[int];
  longint done_cycle[int];
  longint first_offer_cycle[int];
  longint first_vertex_cycle[int];
  int     vertex_count[int];
  longint vertex_done_cycle[int];
  longint triangle_done_cycle[int];
  real    first_vertex_ns[int];
  real    vertex_done_ns[int];
  real    triangle_done_ns[int];

  // Input stream

  beat_t  input_queue[$];
  beat_t  offer;
  bit     offering          = 1'b0;
  bit     input_flush       = 1'b0;
  int     input_gap_percent = 0;
  longint input_beats       = 0;
  int     meshlets_sent     = 0;

  function automatic void accept_input();
    model.push_beat(in_data, in_last);
    input_beats++;
    outputs_quiet = 1'b0;
    if (model.beat_meshlet >= 0) begin
      if (model.beat_index == 0) header_cycle[model.beat_meshlet] = cycle;
      if (model.beat_index == LOAD_BEAT) load_cycle[model.beat_meshlet] = cycle;
      input_last_cycle[model.beat_meshlet] = cycle;
    end
  endfunction

  function automatic void check_input();
    if (in_valid && in_ready) begin
      if (!rst_n) error("input beat taken while rst_n is low");
      else if (test_mode) error("input beat taken while test_mode is 1");
      else accept_input();
    end
    if (!rst_n && in_ready) error("in_ready high while rst_n is low");
    if (awaiting_ready && rst_n && test_mode) begin
      awaiting_ready = 1'b0;
    end else if (awaiting_ready && rst_n) begin
      if (in_ready) begin
        awaiting_ready = 1'b0;
        ready_cycle    = cycle;
        if (cycle - release_cycle <= 16) begin
          error($sformatf("in_ready rose %0d cycles after rst_n, inside the 16-cycle stretched reset",
                          cycle - release_cycle));
        end
      end else if (cycle - release_cycle > 40) begin
        awaiting_ready = 1'b0;
        error("in_ready still low 40 cycles after rst_n rose");
      end
    end
  endfunction

  // View ports

  bit           vtx_held[PORTS];
  bit           tri_held[PORTS];
  logic [131:0] vtx_held_value[PORTS];
  logic [32:0]  tri_held_value[PORTS];
  int           vtx_index[PORTS];
  int           tri_index[PORTS];
  int           vtx_retired[PORTS];
  longint       vtx_transfers[PORTS];
  longint       tri_transfers[PORTS];

  // Meshlets held in the slices through a memory BIST run, by meshlet number. Their vertex data
  // and triangle indices are undefined, so only slots, last flags, counts and order are checked.
  bit data_undefined[int];

  function automatic void mark_held_meshlets();
    for (int m = 0; m < model.meshlets; m++) data_undefined[m] = 1'b1;
  endfunction

  // Triangles of a meshlet on a port, from the one just checked to the last expected
  function automatic int triangles_of(int p, int meshlet);
    int count;
    count = tri_index[p] + 1;
    foreach (model.triangle_queue[p][i]) begin
      if (model.triangle_queue[p][i].meshlet == meshlet) count++;
    end
    return count;
  endfunction

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      vtx_held[p]      = 1'b0;
      tri_held[p]      = 1'b0;
      vtx_index[p]     = 0;
      tri_index[p]     = 0;
      vtx_retired[p]   = -1;
      vtx_transfers[p] = 0;
      tri_transfers[p] = 0;
    end
  end

  function automatic void check_vertices(int p);
    vertex_beat_t expected;
    if (!rst_n) begin
      if (vtx_valid[p]) error($sformatf("vp%0d_vtx_valid high while rst_n is low", p));
      vtx_held[p] = 1'b0;
      return;
    end
    if (!vtx_valid[p]) begin
      if (vtx_held[p]) error($sformatf("vp%0d_vtx_valid fell before its beat was taken", p));
      vtx_held[p] = 1'b0;
      return;
    end
    if (outputs_quiet) begin
      error($sformatf("vp%0d vertex beat offered in or after reset with no meshlet sent", p));
      return;
    end
    if (vtx_held[p] && {vtx_data[p], vtx_slot[p], vtx_last[p]} !== vtx_held_value[p]) begin
      error($sformatf("vp%0d vertex beat changed while valid and not taken", p));
    end
    if (model.vertex_queue[p].size() != 0) begin
      int meshlet = model.vertex_queue[p][0].meshlet;
      if (!first_offer_cycle.exists(4 * meshlet + p)) first_offer_cycle[4 * meshlet + p] = cycle;
    end
    if (!vtx_ready[p]) begin
      vtx_held[p]       = 1'b1;
      vtx_held_value[p] = {vtx_data[p], vtx_slot[p], vtx_last[p]};
      return;
    end

    vtx_held[p] = 1'b0;
    vtx_transfers[p]++;
    if (model.vertex_queue[p].size() == 0) begin
      error($sformatf("vp%0d unexpected vertex beat %h slot %0d last %0d", p, vtx_data[p], vtx_slot[p],
                      vtx_last[p]));
      return;
    end
    expected = model.vertex_queue[p].pop_front();
    if (data_undefined.exists(expected.meshlet)) begin
      if (vtx_slot[p] !== expected.slot || vtx_last[p] !== expected.last) begin
        error($sformatf("vp%0d meshlet %0d, held through a memory BIST run, vertex beat %0d: slot %0d last %0d, expected slot %0d last %0d",
                        p, expected.meshlet, vtx_index[p], vtx_slot[p], vtx_last[p], expected.slot, expected.last));
      end
    end else if (vtx_data[p] !== expected.data || vtx_slot[p] !== expected.slot || vtx_last[p] !== expected.last) begin
      error($sformatf("vp%0d meshlet %0d vertex beat %0d: %h slot %0d last %0d, expected %h slot %0d last %0d",
                      p, expected.meshlet, vtx_index[p], vtx_data[p], vtx_slot[p], vtx_last[p], expected.data,
                      expected.slot, expected.last));
    end
    done_cycle[expected.meshlet] = cycle;
    if (vtx_index[p] == 0) begin
      first_vertex_cycle[4 * expected.meshlet + p] = cycle;
      first_vertex_ns[4 * expected.meshlet + p]    = $realtime;
      vertex_count[4 * expected.meshlet + p]       = 0;
    end
    vertex_count[4 * expected.meshlet + p]++;
    vtx_index[p]++;
    if (expected.last) begin
      vtx_index[p]   = 0;
      vtx_retired[p] = expected.meshlet;
      vertex_done_cycle[4 * expected.meshlet + p] = cycle;
      vertex_done_ns[4 * expected.meshlet + p]    = $realtime;
    end
  endfunction

  // Runs before check_vertices, so a triangle offered in the cycle in which its meshlet's last vertex
  // beat is taken counts as too early.
  function automatic void check_triangles(int p);
    triangle_beat_t expected;
    if (!rst_n) begin
      if (tri_valid[p]) error($sformatf("vp%0d_tri_valid high while rst_n is low", p));
      tri_held[p] = 1'b0;
      return;
    end
    if (!tri_valid[p]) begin
      if (tri_held[p]) error($sformatf("vp%0d_tri_valid fell before its triangle was taken", p));
      tri_held[p] = 1'b0;
      return;
    end
    if (outputs_quiet) begin
      error($sformatf("vp%0d triangle offered in or after reset with no meshlet sent", p));
      return;
    end
    if (tri_held[p] && {tri_data[p], tri_last[p]} !== tri_held_value[p]) begin
      error($sformatf("vp%0d triangle changed while valid and not taken", p));
    end
    if (model.triangle_queue[p].size() != 0 && model.triangle_queue[p][0].meshlet > vtx_retired[p]) begin
      error($sformatf("vp%0d triangle of meshlet %0d offered before its last vertex beat was taken", p,
                      model.triangle_queue[p][0].meshlet));
    end
    if (!tri_ready[p]) begin
      tri_held[p]       = 1'b1;
      tri_held_value[p] = {tri_data[p], tri_last[p]};
      return;
    end

    tri_held[p] = 1'b0;
    tri_transfers[p]++;
    if (model.triangle_queue[p].size() == 0) begin
      error($sformatf("vp%0d unexpected triangle %h last %0d", p, tri_data[p], tri_last[p]));
      return;
    end
    expected = model.triangle_queue[p].pop_front();
    if (data_undefined.exists(expected.meshlet)) begin
      if (tri_last[p] !== expected.last) begin
        error($sformatf("vp%0d meshlet %0d, held through a memory BIST run: tri_last %0d on triangle %0d of %0d", p,
                        expected.meshlet, tri_last[p], tri_index[p] + 1, triangles_of(p, expected.meshlet)));
      end
    end else if (tri_data[p] !== expected.data || tri_last[p] !== expected.last) begin
      error($sformatf("vp%0d meshlet %0d triangle %0d: %h last %0d, expected %h last %0d", p, expected.meshlet,
                      tri_index[p], tri_data[p], tri_last[p], expected.data, expected.last));
    end
    done_cycle[expected.meshlet] = cycle;
    tri_index[p]++;
    if (expected.last) begin
      tri_index[p] = 0;
      triangle_done_cycle[4 * expected.meshlet + p] = cycle;
      triangle_done_ns[4 * expected.meshlet + p]    = $realtime;
    end
  endfunction

  // Checks read the values from before the edge; stimulus changes after it
  always @(posedge clk_geo) begin
    cycle++;
    if (checking) begin
      check_input();
      for (int p = 0; p < PORTS; p++) begin
        check_triangles(p);
        check_vertices(p);
      end
    end

    if (input_flush) begin
      offering    = 1'b0;
      input_flush = 1'b0;
    end else if (in_valid && in_ready) begin
      offering = 1'b0;
    end
    if (!offering && input_queue.size() != 0 && !stimulus::chance(input_gap_percent)) begin
      offer    = input_queue.pop_front();
      offering = 1'b1;
    end
    in_valid <= offering;
    in_data  <= offer.data;
    in_last  <= offer.last;

    for (int p = 0; p < PORTS; p++) begin
      if (vtx_stop_after_last[p] && vtx_valid[p] && vtx_ready[p] && vtx_last[p]) begin
        vtx_stop_after_last[p] = 1'b0;
        vtx_ready_percent[p]   = 0;
      end
      if (tri_stop_after[p] > 0 && tri_valid[p] && tri_ready[p]) begin
        tri_stop_after[p]--;
        if (tri_stop_after[p] == 0) tri_ready_percent[p] = 0;
      end
      vtx_ready[p] <= next_ready(vtx_ready_percent[p], vtx_ready[p]);
      tri_ready[p] <= next_ready(tri_ready_percent[p], tri_ready[p]);
    end
  end

  // Stimulus

  function automatic beat_t beat_of(logic [255:0] data, logic last);
    beat_t beat;
    beat.data = data;
    beat.last = last;
    return beat;
  endfunction

  task automatic send(beat_t beats[$]);
    foreach (beats[i]) input_queue.push_back(beats[i]);
  endtask

  task automatic send_meshlet(shape_t shape, triangle_policy_t policy);
    beat_t beats[$];
    stimulus::meshlet(shape, policy, beats);
    send(beats);
    meshlets_sent++;
  endtask

  task automatic send_config(logic [7:0] address, logic [31:0] data);
    input_queue.push_back(stimulus::config_packet(address, data));
  endtask

  task automatic cycles(int count);
    repeat (count) @(posedge clk_geo);
  endtask

  function automatic void report_state();
    $display("input: %0d beats queued, offering %0d, in_ready %0d", input_queue.size(), offering, in_ready);
    for (int p = 0; p < PORTS; p++) begin
      $display("vp%0d: %0d vertex and %0d triangle beats expected, valid %0d/%0d, ready %0d/%0d", p,
               model.vertex_queue[p].size(), model.triangle_queue[p].size(), vtx_valid[p], tri_valid[p],
               vtx_ready[p], tri_ready[p]);
    end
  endfunction

  task automatic end_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic abort(string message);
    error(message);
    report_state();
    end_run();
  endtask

  task automatic wait_input_sent(int timeout_cycles);
    int waited = 0;
    while (input_queue.size() != 0 || offering) begin
      @(posedge clk_geo);
      waited++;
      if (waited > timeout_cycles) abort($sformatf("input not taken within %0d cycles", timeout_cycles));
    end
  endtask

  task automatic wait_drained(int timeout_cycles);
    int waited = 0;
    while (input_queue.size() != 0 || offering || !model.outputs_empty()) begin
      @(posedge clk_geo);
      waited++;
      if (waited > timeout_cycles) abort($sformatf("traffic not drained within %0d cycles", timeout_cycles));
      if (errors > MAX_REPORTED) abort("too many errors");
    end
    cycles(8);
  endtask

  // Resets

  // Beats in flight are lost
  function automatic void forget_traffic();
    model.reset();
    input_queue.delete();
    input_flush    = 1'b1;
    outputs_quiet  = 1'b1;
    awaiting_ready = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      vtx_index[p] = 0;
      tri_index[p] = 0;
    end
  endfunction

  task automatic assert_reset(real phase);
    @(posedge clk_geo);
    #(period_ns * phase);
    rst_n = 1'b0;
    forget_traffic();
  endtask

  task automatic release_reset(real phase);
    @(posedge clk_geo);
    #(period_ns * phase);
    rst_n          = 1'b1;
    release_cycle  = cycle;
    awaiting_ready = 1'b1;
  endtask

  // Low for exactly low_cycles periods, both edges at the same phase after a clock edge
  task automatic pulse_reset(real phase, int low_cycles);
    assert_reset(phase);
    cycles(low_cycles - 1);
    release_reset(phase);
  endtask

  task automatic wait_ready();
    while (awaiting_ready) @(posedge clk_geo);
  endtask

  // Both resets fall after time 0, so that asynchronous clears see an edge
  task automatic power_up();
    rst_n  = 1'b0;
    trst_n = 1'b0;
    forget_traffic();
    forget_tap();
    cycles(3);
    checking = 1'b1;
    #(2.0 * TCK_HALF_NS);
    trst_n = 1'b1;
    release_reset(0.5);
  endtask

  // Test access port

  logic [3:0] tap_instruction = IR_IDCODE;
  bit         tap_in_reset    = 1'b1;
  bit         mbist_start_bit = 1'b0;

  // A sequence of tck cycles. Quiet cycles lie outside Shift-IR and Shift-DR, where tdo must be 0.
  // From Test-Logic-Reset the first cycle of an access moves to Run-Test/Idle.
  class tap_scan;
    int         length;
    bit [127:0] tms_bits;
    bit [127:0] tdi_bits;
    bit [127:0] quiet;
    bit [127:0] tdo_bits;

    function new(bit from_reset);
      length   = 0;
      tms_bits = '0;
      tdi_bits = '0;
      quiet    = '0;
      tdo_bits = '0;
      if (from_reset) add(1'b0, 1'b0, 1'b1);
    endfunction

    function void add(bit tms_value, bit tdi_value, bit quiet_cycle);
      tms_bits[length] = tms_value;
      tdi_bits[length] = tdi_value;
      quiet[length]    = quiet_cycle;
      length++;
    endfunction

    // Run-Test/Idle to Run-Test/Idle through Shift-IR or Shift-DR; gives the first shift cycle
    function int add_shift(bit instruction, int width, logic [63:0] value);
      int first;
      add(1'b1, 1'b0, 1'b1);
      if (instruction) add(1'b1, 1'b0, 1'b1);
      add(1'b0, 1'b0, 1'b1);
      add(1'b0, 1'b0, 1'b1);
      first = length;
      for (int i = 0; i < width; i++) add(i == width - 1, value[i], 1'b0);
      add(1'b1, 1'b0, 1'b1);
      add(1'b0, 1'b0, 1'b1);
      return first;
    endfunction

    function logic [63:0] shifted_out(int first, int width);
      logic [63:0] bits;
      bits = '0;
      for (int i = 0; i < width; i++) bits[i] = tdo_bits[first + i];
      return bits;
    endfunction
  endclass

  // One process drives tck, and each access is a short request to it. TDO is sampled just before
  // each rising edge, having changed on the falling edge before.
  tap_scan tap_queue[$];
  int      tap_requested = 0;
  int      tap_served    = 0;

  initial begin
    tap_scan scan;
    forever begin
      wait (tap_queue.size() != 0);
      scan = tap_queue.pop_front();
      for (int i = 0; i < scan.length; i++) begin
        tms = scan.tms_bits[i];
        tdi = scan.tdi_bits[i];
        #(TCK_HALF_NS);
        scan.tdo_bits[i] = tdo;
        if (scan.quiet[i] && tdo !== 1'b0) error("tdo not 0 outside Shift-IR and Shift-DR");
        tck = 1'b1;
        #(TCK_HALF_NS);
        tck = 1'b0;
      end
      tap_served++;
    end
  end

  task automatic tap_run(tap_scan scan);
    tap_queue.push_back(scan);
    tap_requested++;
    wait (tap_served == tap_requested);
  endtask

  function automatic tap_scan new_scan();
    tap_scan scan;
    scan         = new(tap_in_reset);
    tap_in_reset = 1'b0;
    return scan;
  endfunction

  task automatic tap_clock(input bit tms_value, input bit tdi_value, output bit tdo_value);
    tap_scan scan;
    scan = new(1'b0);
    scan.add(tms_value, tdi_value, 1'b0);
    tap_run(scan);
    tdo_value = scan.tdo_bits[0];
  endtask

  task automatic tap_step(bit tms_value);
    tap_scan scan;
    scan = new_scan();
    scan.add(tms_value, 1'b0, 1'b1);
    tap_run(scan);
  endtask

  task automatic tap_ir(logic [3:0] code);
    tap_scan    scan;
    int         first;
    logic [3:0] captured;
    scan  = new_scan();
    first = scan.add_shift(1'b1, 4, 64'(code));
    tap_run(scan);
    captured = scan.shifted_out(first, 4)[3:0];
    if (captured !== 4'b0101) error($sformatf("Capture-IR gave %b, expected 0101", captured));
    tap_instruction = code;
  endtask

  task automatic tap_dr(int width, logic [63:0] value, output logic [63:0] captured);
    tap_scan scan;
    int      first;
    scan  = new_scan();
    first = scan.add_shift(1'b0, width, value);
    tap_run(scan);
    captured = scan.shifted_out(first, width);
  endtask

  task automatic tap_select(logic [3:0] code);
    if (tap_instruction != code) tap_ir(code);
  endtask

  function automatic void forget_tap();
    tap_instruction = IR_IDCODE;
    tap_in_reset    = 1'b1;
    mbist_start_bit = 1'b0;
  endfunction

  // Asynchronous test reset with tck stopped
  task automatic pulse_trst();
    #(3.0);
    trst_n = 1'b0;
    #(30.0);
    trst_n = 1'b1;
    forget_tap();
  endtask

  task automatic check_idcode_after_reset(string label);
    logic [63:0] captured;
    tap_dr(32, '0, captured);
    if (captured[31:0] !== IDCODE) error($sformatf("%s: IDCODE read %h, expected %h", label, captured[31:0], IDCODE));
  endtask

  task automatic read_error_status(output logic [3:0] status);
    logic [63:0] captured;
    tap_select(IR_ERROR_STATUS);
    tap_dr(4, '0, captured);
    status = captured[3:0];
  endtask

  // Error bits are sampled once every accepted beat has had time to be decoded
  task automatic check_error_status(string label);
    logic [3:0] status;
    cycles(16);
    read_error_status(status);
    if (status !== model.error_status) begin
      error($sformatf("%s: ERROR_STATUS %b, expected %b", label, status, model.error_status));
    end
  endtask

  task automatic clear_errors();
    send_config(ADDRESS_ERR_CLEAR, 32'hF);
  endtask

  task automatic mbist_write(bit start);
    logic [63:0] captured;
    tap_select(IR_MBIST_CTRL);
    tap_dr(1, 64'(start), captured);
    if (captured[0] !== mbist_start_bit) begin
      error($sformatf("MBIST_CTRL captured %0d, expected the last value written, %0d", captured[0], mbist_start_bit));
    end
    mbist_start_bit = start;
  endtask

  task automatic mbist_read(output logic [41:0] status);
    logic [63:0] captured;
    tap_select(IR_MBIST_STATUS);
    tap_dr(42, '0, captured);
    status = captured[41:0];
    if (status[0] && status[1]) error("MBIST_STATUS busy and done both set");
  endtask

  task automatic mbist_wait_done(output logic [41:0] status);
    for (int poll = 0; poll < 12; poll++) begin
      mbist_read(status);
      if (!status[0] && status[1]) return;
    end
    error($sformatf("memory BIST not done after 12 polls, MBIST_STATUS %h", status));
  endtask

  // Common end of every run

  task automatic finish_run();
    set_readies(100);
    wait_drained(40000);
    for (int p = 0; p < PORTS; p++) begin
      if (vtx_valid[p] || tri_valid[p]) error($sformatf("vp%0d still offers a beat after the last expected one", p));
    end
    check_error_status("end of run");
    test_number++;
    if (test_number == test_list.size()) end_run();
  endtask

  function automatic bit listed(string name);
    foreach (test_list[i]) begin
      if (test_list[i] == name) return 1'b1;
    end
    return 1'b0;
  endfunction

  // A test that follows another starts a quarter period after an edge, clear of the checks
  task automatic await_turn(string name);
    if (test_list[test_number] == name) return;
    while (test_list[test_number] != name) @(posedge clk_geo);
    #(period_ns / 4.0);
  endtask

  // Timing rules of slice choice, from the meshlets' beats at the ports

  // With enabled slices only, meshlet q cannot be loaded while meshlet q - enabled is still held,
  // provided that every meshlet from q - enabled to q uses all four ports and has at least 16
  // vertex beats and 16 triangles in each view.
  function automatic void check_slice_limit(int first, int last, int enabled, string label);
    for (int q = first + enabled; q <= last; q++) begin
      if (!load_cycle.exists(q) || !done_cycle.exists(q - enabled)) begin
        error($sformatf("%s: no timing for meshlets %0d and %0d", label, q - enabled, q));
      end else if (done_cycle[q - enabled] > load_cycle[q] + SLICE_MARGIN) begin
        error($sformatf("%s: meshlet %0d loaded at cycle %0d while meshlet %0d ran until cycle %0d, with %0d slices enabled",
                        label, q, load_cycle[q], q - enabled, done_cycle[q - enabled], enabled));
      end
    end
  endfunction

  function automatic void check_parallel(int first, int last, string label);
    for (int q = first + 1; q <= last; q++) begin
      if (load_cycle.exists(q) && done_cycle.exists(q - 1) && load_cycle[q] + SLICE_MARGIN < done_cycle[q - 1]) return;
    end
    error($sformatf("%s: meshlets %0d to %0d never overlapped, so slices did not work in parallel", label, first, last));
  endfunction

  // Runs

  task automatic run_workload();
    localparam int COUNT  = 20;
    localparam int STEADY = 8;
    real    interval;
    real    worst;
    longint gaps;
    longint occupancy;
    longint occupancy_min;
    longint occupancy_max;
    longint residence;
    real    idle_start;
    triangle_policy_t policy;

    policy                = stimulus::unculled();
    policy.cover_vertices = 1'b1;
    power_up();
    wait_ready();
    for (int m = 0; m < COUNT; m++) send_meshlet(stimulus::largest_shape(), policy);
    wait_drained(COUNT * 700 + 6000);

    worst = 0.0;
    gaps  = 0;
    for (int p = 0; p < PORTS; p++) begin
      longint beats = 0;
      interval = real'(triangle_done_cycle[4 * (COUNT - 1) + p] - triangle_done_cycle[4 * STEADY + p]) /
                 real'(COUNT - 1 - STEADY);
      if (interval > worst) worst = interval;
      for (int m = STEADY; m < COUNT; m++) beats += vertex_count[4 * m + p];
      gaps += vertex_done_cycle[4 * (COUNT - 1) + p] - first_vertex_cycle[4 * STEADY + p] + 1 - beats;
      $display("vp%0d: %0.1f cycles between meshlets", p, interval);
    end
    if (gaps != 0) error($sformatf("%0d idle cycles between vertex beats of consecutive meshlets at full ready", gaps));

    occupancy_min = 1 << 30;
    occupancy_max = 0;
    residence     = 0;
    for (int m = 0; m < COUNT; m++) begin
      occupancy = input_last_cycle[m] - header_cycle[m] + 1;
      if (occupancy < occupancy_min) occupancy_min = occupancy;
      if (occupancy > occupancy_max) occupancy_max = occupancy;
      if (m >= STEADY) residence += done_cycle[m] - header_cycle[m];
    end

    $display("FIGURE meshlet_cycles %0.1f", worst);
    $display("FIGURE vertex_gap_cycles %0d", gaps);
    $display("FIGURE input_cycles_first %0d", input_last_cycle[0] - header_cycle[0] + 1);
    $display("FIGURE input_cycles_min %0d", occupancy_min);
    $display("FIGURE input_cycles_max %0d", occupancy_max);
    $display("FIGURE meshlet_residence_cycles %0d", residence / (COUNT - STEADY));
    $display("FIGURE first_meshlet_cycles %0d", done_cycle[0] - header_cycle[0] + 1);
    $display("FIGURE expand_start_ns %0.3f", first_vertex_ns[0]);
    $display("FIGURE expand_end_ns %0.3f", triangle_done_ns[3]);
    $display("FIGURE load_start_ns %0.3f", first_vertex_ns[4 * STEADY + 3]);
    $display("FIGURE load_end_ns %0.3f", vertex_done_ns[4 * (COUNT - 2)]);

    idle_start = $realtime + 200.0 * period_ns;
    cycles(200);
    #(3000.0);
    $display("FIGURE idle_start_ns %0.3f", idle_start);
    $display("FIGURE idle_end_ns %0.3f", $realtime);
    finish_run();
  endtask

  // Meshlet m mostly goes to slice m % 8, so a feature tied to m would reach only some slices.
  // The sweeps below give every slice every view-dependent slot, and then short meshlets far apart
  // so that order entries arrive as ports fall idle.
  task automatic run_random();
    power_up();
    wait_ready();
    for (int phase = 0; phase < 4; phase++) begin
      for (int p = 0; p < PORTS; p++) begin
        vtx_ready_percent[p] = random_ready_percent();
        tri_ready_percent[p] = random_ready_percent();
      end
      input_gap_percent = (phase == 0) ? 0 : stimulus::random_range(0, 40);
      for (int m = 0; m < 8; m++) begin
        int dependent;
        int slots;
        dependent = (phase + m) % 8;
        slots     = stimulus::random_range(dependent, 7);
        send_meshlet(stimulus::make_shape(stimulus::random_range(1, 64), stimulus::random_range(1, 126), stimulus::random_range(1, 4), slots, dependent),
                     stimulus::random_policy());
      end
      wait_drained(30000);
    end

    // Eight meshlets sent to an idle cluster go to eight different slices, so over eight such
    // groups every slice gets every view-dependent slot.
    set_readies(100);
    input_gap_percent = 0;
    for (int group = 0; group < 8; group++) begin
      for (int m = 0; m < NUM_SLICES; m++) begin
        send_meshlet(stimulus::make_shape(stimulus::random_range(1, 4), stimulus::random_range(1, 6), 4, 7, (group + m) % 8),
                     stimulus::unculled());
      end
      wait_drained(5000);
    end

    for (int p = 0; p < PORTS; p++) tri_ready_percent[p] = random_ready_percent();
    input_gap_percent = 85;
    for (int m = 0; m < 48; m++) begin
      send_meshlet(stimulus::make_shape(stimulus::random_range(1, 8), stimulus::random_range(1, 8), stimulus::random_range(1, 4),
                                        stimulus::random_range(0, 2), 0), stimulus::random_policy());
    end
    wait_drained(30000);
    input_gap_percent = 0;
    finish_run();
  endtask

  task automatic run_cull();
    logic [3:0] patterns[15] = '{4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0011, 4'b0101, 4'b1001, 4'b0110, 4'b1010,
                                 4'b1100, 4'b0111, 4'b1110, 4'b1011, 4'b1101, 4'b1111};
    triangle_policy_t policy;

    power_up();
    wait_ready();

    // Every pattern of fully culled views, twice, each between one or two unculled meshlets so that
    // the patterns reach every slice
    for (int i = 0; i < 30; i++) begin
      policy              = stimulus::unculled();
      policy.culled_views = patterns[i % 15];
      policy.cull_percent = stimulus::random_range(0, 30);
      send_meshlet(stimulus::make_shape(stimulus::random_range(4, 24), stimulus::random_range(4, 40), 4, stimulus::random_range(0, 3), 0), policy);
      repeat (1 + i / 15) begin
        send_meshlet(stimulus::make_shape(stimulus::random_range(4, 24), stimulus::random_range(4, 40), stimulus::random_range(1, 4), stimulus::random_range(0, 3), 0),
                     stimulus::unculled());
      end
    end
    wait_drained(20000);

    // View 3 culled in more meshlets than there are slices, then all views culled
    policy              = stimulus::unculled();
    policy.culled_views = 4'b1000;
    for (int m = 0; m < NUM_SLICES + 2; m++) begin
      send_meshlet(stimulus::make_shape(stimulus::random_range(2, 16), stimulus::random_range(2, 20), 4, 1, 1), policy);
    end
    policy.culled_views = 4'b1111;
    for (int m = 0; m < NUM_SLICES + 2; m++) begin
      send_meshlet(stimulus::make_shape(stimulus::random_range(2, 16), stimulus::random_range(2, 20), stimulus::random_range(1, 4), 1, 0), policy);
    end
    send_meshlet(stimulus::make_shape(16, 24, 4, 2, 2), stimulus::unculled());
    wait_drained(20000);

    // Partial culling at random readies
    for (int p = 0; p < PORTS; p++) begin
      vtx_ready_percent[p] = random_ready_percent();
      tri_ready_percent[p] = random_ready_percent();
    end
    for (int m = 0; m < 10; m++) begin
      policy              = stimulus::unculled();
      policy.culled_views = stimulus::chance(40) ? 4'(1 << stimulus::random_range(0, 3)) : 4'b0000;
      policy.cull_percent = stimulus::random_range(20, 90);
      send_meshlet(stimulus::make_shape(stimulus::random_range(1, 32), stimulus::random_range(1, 60), 4, stimulus::random_range(0, 4), 0), policy);
    end
    finish_run();
  endtask

  // Few vertices and 126 triangles, so each view's triangles run long after the next view's
  // vertices. Half the meshlets give views two apart different remap tables.
  task automatic run_triangles();
    triangle_policy_t policy;
    power_up();
    wait_ready();
    for (int m = 0; m < 16; m++) begin
      if (m == 8) begin
        for (int p = 0; p < PORTS; p++) tri_ready_percent[p] = 70;
      end
      policy              = stimulus::unculled();
      policy.view_subsets = (m % 2 == 1);
      send_meshlet(stimulus::make_shape(stimulus::random_range(policy.view_subsets ? 4 : 1, 8), 126, 4,
                                        stimulus::random_range(0, 3), 0), policy);
    end
    finish_run();
  endtask

  // Each channel of each port stalled alone, then toggling. Slices send views in ascending order
  // and a view's vertices before its triangles, so only the ports below a stalled vertex channel
  // must keep moving, and also the same port's vertex channel for a stalled triangle channel.
  task automatic run_backpressure();
    longint vertex_before[PORTS];
    longint triangle_before[PORTS];

    power_up();
    wait_ready();
    for (int p = 0; p < PORTS; p++) begin
      for (int channel = 0; channel < 2; channel++) begin
        set_readies(100);
        if (channel == 0) vtx_ready_percent[p] = 0;
        else tri_ready_percent[p] = 0;
        cycles(2);
        for (int q = 0; q < PORTS; q++) begin
          vertex_before[q]   = vtx_transfers[q];
          triangle_before[q] = tri_transfers[q];
        end
        for (int m = 0; m < 6; m++) send_meshlet(stimulus::make_shape(16, 24, 4, 2, 0), stimulus::unculled());
        cycles(500);

        if (channel == 0 && vtx_transfers[p] != vertex_before[p]) error($sformatf("vp%0d vertex beat taken at ready low", p));
        if (channel == 1 && tri_transfers[p] != triangle_before[p]) error($sformatf("vp%0d triangle taken at ready low", p));
        for (int q = 0; q < p; q++) begin
          if (vtx_transfers[q] == vertex_before[q]) error($sformatf("vp%0d stopped while vp%0d was stalled", q, p));
        end
        if (channel == 1 && vtx_transfers[p] == vertex_before[p]) error($sformatf("vp%0d vertex channel stopped by its triangle stall", p));

        if (channel == 0) vtx_ready_percent[p] = -1;
        else tri_ready_percent[p] = -1;
        cycles(300);
        set_readies(100);
        wait_drained(10000);
      end
    end
    finish_run();
  endtask

  task automatic send_with_header(logic [255:0] header_data, int beats, bit last_on_header);
    beat_t beat;
    beat.data       = stimulus::random_beat();
    beat.data[47:0] = header_data[47:0];
    beat.last       = last_on_header || beats == 1;
    input_queue.push_back(beat);
    if (last_on_header) return;
    for (int b = 1; b < beats; b++) begin
      beat.data = stimulus::random_beat();
      beat.last = (b == beats - 1);
      input_queue.push_back(beat);
    end
  endtask

  // A legal meshlet with in_last moved: on beat last_beat (below L - 1 is early), or with extra
  // beats after L - 1
  task automatic send_length_error(shape_t shape, int last_beat, int extra);
    logic [31:0] words[$];
    beat_t       beats[$];
    stimulus::random_triangles(shape, stimulus::unculled(), words);
    stimulus::meshlet_packet(shape, words, beats);
    if (last_beat >= 0) begin
      while (beats.size() > last_beat + 1) void'(beats.pop_back());
      beats[last_beat].last = 1'b1;
    end else begin
      beats[beats.size() - 1].last = 1'b0;
      for (int b = 0; b < extra; b++) begin
        beat_t beat;
        beat.data = (b == 0) ? header_beat(stimulus::make_shape(2, 2, 1, 0, 0)) : stimulus::random_beat();
        beat.last = (b == extra - 1);
        beats.push_back(beat);
      end
    end
    send(beats);
    meshlets_sent++;
  endtask

  task automatic check_and_clear(string label);
    wait_drained(10000);
    check_error_status(label);
    clear_errors();
    wait_input_sent(100);
    check_error_status({label, ", cleared"});
  endtask

  task automatic run_malformed();
    shape_t           legal;
    shape_t           bad[$];
    triangle_policy_t policy;
    logic [7:0]       masks[7] = '{8'h00, 8'h02, 8'h06, 8'h07, 8'h09, 8'hFF, 8'h81};

    power_up();
    wait_ready();
    legal = stimulus::make_shape(6, 10, 2, 1, 1);

    // Unknown packet types, the discarded beats looking like headers
    send_with_header({248'h0, 8'h00}, 1, 1'b0);
    send_with_header({248'h0, 8'h03}, 3, 1'b0);
    input_queue.push_back(beat_of({248'h0, 8'hFF}, 1'b0));
    input_queue.push_back(beat_of(header_beat(legal), 1'b0));
    input_queue.push_back(beat_of(stimulus::config_packet(ADDRESS_SLICE_EN, 32'h1).data, 1'b1));
    send_meshlet(legal, stimulus::unculled());
    check_and_clear("unknown types");

    // Every illegal header field
    bad.push_back(stimulus::make_shape(0, 4, 1, 0, 0));
    bad.push_back(stimulus::make_shape(65, 4, 1, 0, 0));
    bad.push_back(stimulus::make_shape(200, 4, 1, 0, 0));
    bad.push_back(stimulus::make_shape(4, 0, 1, 0, 0));
    bad.push_back(stimulus::make_shape(4, 127, 1, 0, 0));
    bad.push_back(stimulus::make_shape(4, 255, 1, 0, 0));
    bad.push_back(stimulus::make_shape(4, 4, 0, 0, 0));
    bad.push_back(stimulus::make_shape(4, 4, 5, 0, 0));
    bad.push_back(stimulus::make_shape(4, 4, 1, 8, 0));
    bad.push_back(stimulus::make_shape(4, 4, 1, 255, 0));
    foreach (bad[i]) begin
      send_with_header(header_beat(bad[i]), stimulus::random_range(1, 5), i % 3 == 0);
      if (i % 4 == 0) send_meshlet(legal, stimulus::unculled());
    end
    foreach (masks[i]) begin
      shape_t shape;
      shape           = stimulus::make_shape(4, 4, 2, (masks[i] == 8'h81) ? 6 : 2, 0);
      shape.view_mask = masks[i];
      send_with_header(header_beat(shape), 3, i == 2);
    end
    send_meshlet(legal, stimulus::unculled());
    check_and_clear("illegal header fields");

    // Early in_last: on the header, on a vertex beat, on the first and the second-last triangle beat
    send_length_error(stimulus::make_shape(5, 20, 3, 2, 1), 0, 0);
    send_length_error(stimulus::make_shape(12, 20, 2, 3, 0), 6, 0);
    send_length_error(stimulus::make_shape(12, 30, 4, 1, 0), 1 + vertex_beats(stimulus::make_shape(12, 30, 4, 1, 0)), 0);
    send_length_error(stimulus::make_shape(8, 60, 1, 0, 0), packet_length(stimulus::make_shape(8, 60, 1, 0, 0)) - 2, 0);
    send_meshlet(legal, stimulus::unculled());
    check_and_clear("early in_last");

    // Late in_last, then a legal meshlet that must not be lost
    send_length_error(stimulus::make_shape(7, 9, 2, 2, 2), -1, 1);
    send_length_error(stimulus::make_shape(3, 5, 4, 0, 0), -1, 4);
    send_meshlet(legal, stimulus::unculled());
    check_and_clear("late in_last");

    // Configuration packets of several beats; the write takes effect and LENGTH is set. Clearing
    // LENGTH in a packet that sets it leaves LENGTH set.
    input_queue.push_back(beat_of(stimulus::config_packet(ADDRESS_SLICE_EN, 32'h0F).data, 1'b0));
    input_queue.push_back(beat_of(header_beat(legal), 1'b0));
    input_queue.push_back(beat_of(stimulus::random_beat(), 1'b1));
    send_meshlet(legal, stimulus::unculled());
    input_queue.push_back(beat_of(stimulus::config_packet(ADDRESS_ERR_CLEAR, 32'h2).data, 1'b0));
    input_queue.push_back(beat_of(stimulus::random_beat(), 1'b1));
    send_config(ADDRESS_SLICE_EN, 32'hFF);
    send_meshlet(legal, stimulus::unculled());
    check_and_clear("configuration of several beats");

    // Unknown register addresses
    send_config(8'h02, 32'h1);
    send_config(8'hFF, 32'h0);
    check_and_clear("unknown register");

    // Indices of V or more, dropped from every view, also in culled triangles. Each group of eight
    // meshlets starts from an idle cluster, so every slice gets two.
    for (int m = 0; m < 2 * NUM_SLICES; m++) begin
      policy                   = stimulus::unculled();
      policy.bad_index_percent = (m == 0) ? 100 : 10;
      policy.cull_percent      = (m % NUM_SLICES == NUM_SLICES - 1) ? 50 : 0;
      send_meshlet(stimulus::make_shape(stimulus::random_range(1, 40), stimulus::random_range(1, 50), stimulus::random_range(1, 4), stimulus::random_range(0, 3), 0),
                   policy);
      if (m == NUM_SLICES - 1) wait_drained(10000);
    end
    check_and_clear("bad indices");

    // Several errors at once, cleared one bit at a time
    send_with_header({248'h0, 8'h7F}, 1, 1'b0);
    policy                   = stimulus::unculled();
    policy.bad_index_percent = 20;
    send_meshlet(stimulus::make_shape(10, 10, 2, 0, 0), policy);
    send_length_error(stimulus::make_shape(4, 4, 1, 0, 0), 1, 0);
    send_config(ADDRESS_SLICE_EN, 32'h0);
    wait_drained(10000);
    check_error_status("four errors");
    for (int bit_number = 0; bit_number < 4; bit_number++) begin
      send_config(ADDRESS_ERR_CLEAR, 32'(1 << bit_number) | 32'hFFFF_FF00);
      wait_input_sent(100);
      check_error_status($sformatf("ERR_CLEAR of bit %0d", bit_number));
    end
    finish_run();
  endtask

  // Random four-view meshlets as long as traffic_on is set
  bit traffic_on = 1'b0;

  task automatic keep_traffic();
    while (traffic_on) begin
      if (input_queue.size() < 256) begin
        send_meshlet(stimulus::make_shape(stimulus::random_range(8, 40), stimulus::random_range(8, 80), 4, stimulus::random_range(0, 4), 0), stimulus::random_policy());
      end
      @(posedge clk_geo);
    end
  endtask

  task automatic send_medium(int count);
    for (int m = 0; m < count; m++) send_meshlet(stimulus::make_shape(16, 24, 4, 2, 0), stimulus::unculled());
  endtask

  task automatic run_config();
    int first;

    power_up();
    wait_ready();

    // All slices from reset
    first = meshlets_sent;
    send_medium(6);
    wait_drained(10000);
    check_parallel(first, meshlets_sent - 1, "reset mask");

    // One slice, written between meshlets with others still held
    send_medium(4);
    send_config(ADDRESS_SLICE_EN, 32'h04);
    first = meshlets_sent;
    send_medium(4);

    // Empty masks refused, the single slice kept
    send_config(ADDRESS_SLICE_EN, 32'h00);
    send_medium(3);
    send_config(ADDRESS_SLICE_EN, 32'h0000_0300);
    send_medium(2);
    wait_drained(20000);
    check_slice_limit(first, meshlets_sent - 1, 1, "SLICE_EN 0x04");
    check_error_status("refused masks");

    // ERR_CLEAR of another bit leaves MASK set
    send_config(ADDRESS_ERR_CLEAR, 32'h7);
    wait_input_sent(100);
    check_error_status("ERR_CLEAR without MASK");
    send_config(ADDRESS_ERR_CLEAR, 32'h8);

    // Two slices, bits above NUM_SLICES ignored
    send_config(ADDRESS_SLICE_EN, 32'hFFFF_FF21);
    first = meshlets_sent;
    send_medium(6);
    wait_drained(20000);
    check_slice_limit(first, meshlets_sent - 1, 2, "SLICE_EN 0x21");
    check_error_status("mask with high bits");

    // Back to all slices in mid-traffic
    send_medium(2);
    send_config(ADDRESS_SLICE_EN, 32'hFF);
    first = meshlets_sent;
    send_medium(6);
    wait_drained(20000);
    check_parallel(first, meshlets_sent - 1, "SLICE_EN 0xFF");

    // Mask changes between random meshlets at random readies
    for (int p = 0; p < PORTS; p++) vtx_ready_percent[p] = random_ready_percent();
    for (int m = 0; m < 12; m++) begin
      send_meshlet(stimulus::random_shape(), stimulus::random_policy());
      if (m % 3 == 2) send_config(ADDRESS_SLICE_EN, $urandom());
    end
    send_config(ADDRESS_SLICE_EN, 32'hFF);
    finish_run();
  endtask

  // rst_n alone at several phases and points of a meshlet: in its header, vertex and triangle
  // beats at the input, while each channel of each port is sending, and idle. The test access
  // port keeps its instruction through rst_n, so ERROR_STATUS is read without a new instruction
  // scan.
  task automatic run_reset();
    localparam int CASES = 12;
    real         phases[6]     = '{0.1, 0.3, 0.5, 0.7, 0.9, 0.45};
    int          low_cycles[5] = '{1, 2, 1, 5, 3};
    shape_t      shape;
    longint      base;
    longint      sent_before;
    int          port;
    int          first;
    real         phase;
    logic [63:0] captured;

    power_up();
    wait_ready();
    tap_select(IR_ERROR_STATUS);
    shape = stimulus::make_shape(24, 40, 4, 3, 2);

    for (int c = 0; c < CASES; c++) begin
      // Errors, and in the idle case a single-slice mask, that the reset must clear
      base = input_beats + ((c == CASES - 1) ? 2 : 1);
      port = (c - 3) / 2;
      if (c >= 3 && c < CASES - 1) sent_before = (c % 2 == 1) ? vtx_transfers[port] : tri_transfers[port];
      send_with_header({248'h0, 8'h55}, 1, 1'b0);
      if (c == CASES - 1) send_config(ADDRESS_SLICE_EN, 32'h01);
      send_meshlet(shape, stimulus::unculled());
      send_meshlet(stimulus::random_shape(), stimulus::random_policy());
      send_meshlet(stimulus::make_shape(16, 24, 4, 2, 0), stimulus::unculled());

      if (c == 0) while (input_beats < base + 1) @(posedge clk_geo);
      else if (c == 1) while (input_beats < base + 11) @(posedge clk_geo);
      else if (c == 2) while (input_beats < base + packet_length(shape) - 3) @(posedge clk_geo);
      else if (c == CASES - 1) wait_drained(20000);
      else if (c % 2 == 1) while (vtx_transfers[port] - sent_before < 4) @(posedge clk_geo);
      else while (tri_transfers[port] - sent_before < 4) @(posedge clk_geo);

      phase = phases[c % 6];
      assert_reset(phase);
      first = model.meshlets;
      send_meshlet(stimulus::make_shape(8, 12, 4, 1, 0), stimulus::unculled());
      cycles(low_cycles[c % 5] - 1);
      release_reset(phase);
      wait_ready();
      if (!header_cycle.exists(first) || header_cycle[first] != ready_cycle) begin
        error($sformatf("reset %0d: the beat offered when in_ready rose was not taken", c));
      end
      send_medium(4);
      wait_drained(20000);
      tap_dr(4, '0, captured);
      if (captured[3:0] !== model.error_status) begin
        error($sformatf("reset %0d: ERROR_STATUS %b after rst_n, expected %b", c, captured[3:0], model.error_status));
      end
      if (c == CASES - 1) check_parallel(first + 1, model.meshlets - 1, "SLICE_EN after rst_n");
    end
    finish_run();
  endtask

  // A pattern shifted in comes out after exactly width cycles
  task automatic check_register_length(logic [3:0] code, int width, string name);
    logic [63:0] captured;
    logic [7:0]  pattern;
    pattern = 8'b1011_0010;
    tap_select(code);
    tap_dr(width + 8, 64'(pattern), captured);
    if (captured[width +: 8] !== pattern) begin
      error($sformatf("%s under code %h: TDI came out as %b after %0d cycles, expected %b", name, code,
                      captured[width +: 8], width, pattern));
    end
  endtask

  // IDCODE read in two halves with a pause between, a capture with no shift, then BYPASS loaded
  // through Pause-IR and read with a pause, and Test-Logic-Reset held with TMS high. It starts by
  // waiting in Run-Test/Idle.
  task automatic tap_pause_walk();
    tap_scan     scan;
    int          first;
    int          second;
    int          instruction;
    int          bypass;
    logic [31:0] idcode;
    logic [3:0]  captured;
    logic [2:0]  delayed;

    tap_select(IR_IDCODE);
    scan = new_scan();
    scan.add(1'b0, 1'b0, 1'b1);
    scan.add(1'b0, 1'b0, 1'b1);

    // Select-DR, Capture-DR, Shift-DR for 16 bits, Exit1-DR, Pause-DR twice, Exit2-DR, Shift-DR
    scan.add(1'b1, 1'b0, 1'b1);
    scan.add(1'b0, 1'b0, 1'b1);
    scan.add(1'b0, 1'b0, 1'b1);
    first = scan.length;
    for (int i = 0; i < 16; i++) scan.add(i == 15, 1'b0, 1'b0);
    scan.add(1'b0, 1'b0, 1'b1);
    scan.add(1'b0, 1'b0, 1'b1);
    scan.add(1'b1, 1'b0, 1'b1);
    scan.add(1'b0, 1'b0, 1'b1);
    second = scan.length;
    for (int i = 0; i < 16; i++) scan.add(i == 15, 1'b0, 1'b0);

    // Exit1-DR, Update-DR, Select-DR, Capture-DR, Exit1-DR, Pause-DR, Exit2-DR, Update-DR
    scan.add(1'b1, 1'b0, 1'b1);
    scan.add(1'b1, 1'b0, 1'b1);
    scan.add(1'b0, 1'b0, 1'b1);
    scan.add(1'b1, 1'b0, 1'b1);
    scan.add(1'b0, 1'b0, 1'b1);
    scan.add(1'b1, 1'b0, 1'b1);
    scan.add(1'b1, 1'b0, 1'b1);

    // Select-DR, Select-IR, Capture-IR, Exit1-IR, Pause-IR twice, Exit2-IR, Shift-IR for 4 bits,
    // Exit1-IR, Pause-IR, Exit2-IR, Update-IR, Run-Test/Idle
    scan.add(1'b1, 1'b0, 1'b1);
    scan.add(1'b1, 1'b0, 1'b1);
    scan.add(1'b0, 1'b0, 1'b1);
    scan.add(1'b1, 1'b0, 1'b1);
    scan.add(1'b0, 1'b0, 1'b1);
    scan.add(1'b0, 1'b0, 1'b1);
    scan.add(1'b1, 1'b0, 1'b1);
    scan.add(1'b0, 1'b0, 1'b1);
    instruction = scan.length;
    for (int i = 0; i < 4; i++) scan.add(i == 3, IR_BYPASS[i], 1'b0);
    scan.add(1'b0, 1'b0, 1'b1);
    scan.add(1'b1, 1'b0, 1'b1);
    scan.add(1'b1, 1'b0, 1'b1);
    scan.add(1'b0, 1'b0, 1'b1);

    // BYPASS: Capture-DR loads 0, and TDI comes out one shift later, across a pause, before
    // Exit1-DR and Update-DR
    scan.add(1'b1, 1'b0, 1'b1);
    scan.add(1'b0, 1'b0, 1'b1);
    scan.add(1'b0, 1'b0, 1'b1);
    bypass = scan.length;
    scan.add(1'b1, 1'b1, 1'b0);
    scan.add(1'b0, 1'b0, 1'b1);
    scan.add(1'b1, 1'b0, 1'b1);
    scan.add(1'b0, 1'b0, 1'b1);
    scan.add(1'b0, 1'b0, 1'b0);
    scan.add(1'b1, 1'b1, 1'b0);
    scan.add(1'b1, 1'b0, 1'b1);

    // Select-DR, Select-IR, Test-Logic-Reset, and two more cycles there
    scan.add(1'b1, 1'b0, 1'b1);
    scan.add(1'b1, 1'b0, 1'b1);
    scan.add(1'b1, 1'b0, 1'b1);
    scan.add(1'b1, 1'b0, 1'b1);
    scan.add(1'b1, 1'b0, 1'b1);
    tap_run(scan);
    tap_instruction = IR_IDCODE;
    tap_in_reset    = 1'b1;

    idcode   = {scan.shifted_out(second, 16)[15:0], scan.shifted_out(first, 16)[15:0]};
    captured = scan.shifted_out(instruction, 4)[3:0];
    delayed  = {scan.tdo_bits[bypass + 5], scan.tdo_bits[bypass + 4], scan.tdo_bits[bypass]};
    if (idcode !== IDCODE) error($sformatf("IDCODE read across Pause-DR %h, expected %h", idcode, IDCODE));
    if (captured !== 4'b0101) error($sformatf("Capture-IR before Pause-IR gave %b, expected 0101", captured));
    if (delayed !== 3'b010) error($sformatf("BYPASS across Pause-DR gave %b, expected 010", delayed));
    check_idcode_after_reset("Test-Logic-Reset held with TMS high");
  endtask

  // trst_n alone in mid-traffic, with tck stopped and in several TAP states
  task automatic run_tap_reset();
    logic [63:0] captured;
    longint      beats_before;
    logic [41:0] status;
    bit          out;

    power_up();
    wait_ready();
    set_readies(80);
    traffic_on = 1'b1;
    fork
      keep_traffic();
    join_none
    cycles(100);

    // After an instruction scan, tck stopped in Run-Test/Idle
    tap_ir(IR_ERROR_STATUS);
    beats_before = input_beats;
    pulse_trst();
    check_idcode_after_reset("trst_n in Run-Test/Idle");
    if (input_beats == beats_before) error("input stream stopped across trst_n");

    // In the middle of a data register scan, with MBIST_CTRL written
    mbist_write(1'b1);
    tap_select(IR_MBIST_STATUS);
    tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    for (int i = 0; i < 5; i++) tap_clock(1'b0, 1'b1, out);
    beats_before = input_beats;
    pulse_trst();
    check_idcode_after_reset("trst_n in Shift-DR");
    if (input_beats == beats_before) error("input stream stopped across trst_n");
    tap_ir(IR_MBIST_CTRL);
    tap_dr(1, '0, captured);
    if (captured[0] !== 1'b0) error("MBIST_CTRL not cleared by trst_n");
    mbist_read(status);
    if (status[1:0] !== 2'b00) error($sformatf("MBIST_STATUS %b with test_mode 0, expected no run", status[1:0]));

    // Five cycles of TMS high from Shift-IR
    tap_step(1'b1);
    tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    tap_clock(1'b0, 1'b1, out);
    for (int i = 0; i < 5; i++) tap_clock(1'b1, 1'b0, out);
    tap_instruction = IR_IDCODE;
    tap_in_reset    = 1'b1;
    check_idcode_after_reset("five TMS-high cycles");

    // BYPASS delays TDI by one cycle, and so does an unused code
    tap_ir(IR_BYPASS);
    tap_dr(9, 64'h1A5, captured);
    if (captured[8:0] !== 9'h14A) error($sformatf("BYPASS gave %h, expected 14A", captured[8:0]));
    tap_ir(4'h3);
    tap_dr(9, 64'h0C3, captured);
    if (captured[8:0] !== 9'h186) error($sformatf("code 3 gave %h, expected BYPASS 186", captured[8:0]));
    check_register_length(IR_IDCODE, 32, "IDCODE");
    check_register_length(IR_MBIST_CTRL, 1, "MBIST_CTRL");
    check_register_length(IR_MBIST_STATUS, 42, "MBIST_STATUS");
    check_register_length(IR_ERROR_STATUS, 4, "ERROR_STATUS");
    check_register_length(IR_BYPASS, 1, "BYPASS");
    check_register_length(4'h0, 1, "BYPASS");
    check_register_length(4'hB, 1, "BYPASS");
    tap_pause_walk();
    traffic_on = 1'b0;
    finish_run();
  endtask

  task automatic run_bist();
    logic [41:0] status;
    longint      started;
    longint      attempt;

    power_up();
    wait_ready();
    send_medium(3);
    wait_drained(10000);

    // A start with test_mode 0 is ignored, and so is raising test_mode with the bit already set
    mbist_write(1'b1);
    cycles(50);
    mbist_read(status);
    if (status[1:0] !== 2'b00) error($sformatf("BIST started with test_mode 0, MBIST_STATUS %b", status[1:0]));
    test_mode = 1'b1;
    cycles(50);
    mbist_read(status);
    if (status[1:0] !== 2'b00) error($sformatf("BIST started without a change of the start bit, MBIST_STATUS %b", status[1:0]));

    // No input beat is taken in test mode
    send_meshlet(stimulus::make_shape(16, 24, 4, 2, 0), stimulus::unculled());
    mbist_write(1'b0);
    mbist_write(1'b1);
    started = cycle;
    mbist_read(status);
    if (status[1:0] !== 2'b01) error($sformatf("BIST not busy after its start, MBIST_STATUS %b", status[1:0]));

    // trst_n in the middle of the run, which completes. A new start while it is busy is ignored:
    // March C- takes 2,560 operations, so a restarted run would still be busy 1,600 cycles later.
    pulse_trst();
    check_idcode_after_reset("trst_n during BIST");
    mbist_write(1'b1);
    attempt = cycle;
    if (attempt - started < 1000) error("BIST restart attempt came too early to be told from the first run");
    while (cycle < attempt + 1600) @(posedge clk_geo);
    mbist_read(status);
    if (status[1:0] !== 2'b10) error($sformatf("BIST restarted by a start while busy, MBIST_STATUS %b", status[1:0]));
    mbist_wait_done(status);
    if (status[41:2] !== '0) error($sformatf("BIST reported fails %h", status[41:2]));

    test_mode = 1'b0;
    send_medium(3);
    wait_drained(10000);

    // rst_n clears done
    pulse_reset(0.5, 1);
    wait_ready();
    mbist_read(status);
    if (status[1:0] !== 2'b00) error($sformatf("MBIST_STATUS %b after rst_n, expected busy and done clear", status[1:0]));
    send_medium(2);
    finish_run();
  endtask

  // Slice number in a macro model's hierarchical name
  function automatic int slice_of(string name);
    for (int i = 0; i + 7 <= name.len(); i++) begin
      if (name.substr(i, i + 6) == "g_slice") begin
        for (int j = i + 7; j < name.len(); j++) begin
          if (name[j] >= "0" && name[j] <= "9") return int'(name[j] - "0");
        end
      end
    end
    return -1;
  endfunction

  function automatic bit name_has(string name, string part);
    return mvr_fault_pkg::name_has(name, part);
  endfunction

  // Macro number within a slice, from the names of the slice's store wrappers
  function automatic int macro_of(string name, string kind);
    if (kind == "fakeram7_128x64") return 4;
    if (name_has(name, "u_shared0")) return 0;
    if (name_has(name, "u_shared1")) return 1;
    if (name_has(name, "u_view0")) return 2;
    if (name_has(name, "u_view1")) return 3;
    return -1;
  endfunction

  // Name of the model of each fail bit
  string macro_name[MACROS];

  task automatic find_macros();
    if (mvr_fault_pkg::macro_names.size() != MACROS) begin
      abort($sformatf("%0d macro models in the design, expected %0d", mvr_fault_pkg::macro_names.size(), MACROS));
    end
    foreach (mvr_fault_pkg::macro_names[i]) begin
      int slice;
      int macro;
      slice = slice_of(mvr_fault_pkg::macro_names[i]);
      macro = macro_of(mvr_fault_pkg::macro_names[i], mvr_fault_pkg::macro_kinds[i]);
      if (slice < 0 || slice >= NUM_SLICES || macro < 0 || macro_name[5 * slice + macro] != "") begin
        abort($sformatf("macro model %s gives no slice and macro of its own", mvr_fault_pkg::macro_names[i]));
      end
      macro_name[5 * slice + macro] = mvr_fault_pkg::macro_names[i];
    end
  endtask

  // Test mode holds the slices' clock gates open, so every macro model sees the change
  task automatic fault_macros(string part, bit value, int count);
    mvr_fault_pkg::match.delete();
    mvr_fault_pkg::match.push_back(part);
    mvr_fault_pkg::stuck_bit   = stimulus::random_range(0, 127);
    mvr_fault_pkg::stuck_value = value;
    mvr_fault_pkg::faulted     = 0;
    mvr_fault_pkg::epoch++;
    cycles(4);
    if (mvr_fault_pkg::faulted != count) abort($sformatf("%0d macros faulted, expected %0d", mvr_fault_pkg::faulted, count));
  endtask

  task automatic fault_macro(int number);
    fault_macros(macro_name[number], stimulus::chance(50), 1);
    $display("fault in %s, slice %0d macro %0d, bit %0d stuck at %0d", macro_name[number], number / 5, number % 5,
             mvr_fault_pkg::stuck_bit, mvr_fault_pkg::stuck_value);
  endtask

  task automatic clear_faults();
    mvr_fault_pkg::match.delete();
    mvr_fault_pkg::epoch++;
    cycles(4);
  endtask

  task automatic check_fail_bits(logic [41:0] status, logic [39:0] expected, string label);
    if (status[41:2] !== expected) error($sformatf("%s: BIST fails %h, expected %h", label, status[41:2], expected));
  endtask

  task automatic check_fails(logic [41:0] status, int number);
    check_fail_bits(status, 40'(1) << number, $sformatf("slice %0d macro %0d faulted", number / 5, number % 5));
  endtask

  task automatic restart_bist(output logic [41:0] status);
    mbist_write(1'b0);
    mbist_write(1'b1);
    mbist_wait_done(status);
  endtask

  // A triangle store and an attribute bank, in either order, each in a BIST run of its own, and
  // then every macro at once
  task automatic run_bist_fault();
    logic [41:0] status;
    int          first;
    int          second;

    power_up();
    wait_ready();
    find_macros();
    first  = 5 * stimulus::random_range(0, NUM_SLICES - 1) + stimulus::random_range(0, 4);
    second = 5 * stimulus::random_range(0, NUM_SLICES - 1) + ((first % 5 == 4) ? stimulus::random_range(0, 3) : 4);
    test_mode = 1'b1;
    cycles(4);

    fault_macro(first);
    mbist_write(1'b1);
    mbist_wait_done(status);
    check_fails(status, first);

    // rst_n clears the result, and the start bit still at 1 starts nothing
    pulse_reset(0.5, 1);
    cycles(60);
    mbist_read(status);
    if (status !== '0) error($sformatf("MBIST_STATUS %h after rst_n, expected 0", status));
    cycles(200);
    mbist_read(status);
    if (status !== '0) error($sformatf("BIST started after rst_n without a new start, MBIST_STATUS %h", status));

    fault_macro(second);
    restart_bist(status);
    check_fails(status, second);

    // A bit stuck at 0 fails only reads of ones, the last of which comes a whole March element
    // before done, so every fail flag must hold until then.
    fault_macros("u_macro", 1'b0, MACROS);
    restart_bist(status);
    check_fail_bits(status, '1, "every macro stuck at 0");

    // A new run clears the flags of the last one without rst_n
    clear_faults();
    restart_bist(status);
    check_fail_bits(status, '0, "no fault after a failed run");

    fault_macros("u_macro", 1'b1, MACROS);
    restart_bist(status);
    check_fail_bits(status, '1, "every macro stuck at 1");

    clear_faults();
    test_mode = 1'b0;
    send_medium(2);
    finish_run();
  endtask

  // Eight meshlets wait on a stalled port, each with its beats for that port at the crossbar and
  // its slice free again, and a ninth waits for room in the port's order queue. The port then takes
  // the last beat of the oldest, whose triangle frees a queue entry, and after delay cycles with
  // ready low it takes the last beat of the next one, near the cycle in which the ninth meshlet's
  // order entry is pushed. Slice enable sends the ninth meshlet to slice held, whose own meshlet
  // comes later in the queue and must still wait its turn. The eight go to slices 1 to 7 and 0,
  // and the oldest takes the queue's first place, so each case repeats exactly.
  task automatic full_queue_push(int port, int delay, int held);
    int pushes;
    int oldest;

    set_readies(100);
    pushes = 0;
    foreach (model.meshlet_shape[m]) begin
      if (model.meshlet_shape[m].views > port) pushes++;
    end
    repeat ((8 - (pushes + 1) % 8) % 8) send_meshlet(stimulus::make_shape(1, 1, port + 1, 0, 0), stimulus::unculled());
    send_config(ADDRESS_SLICE_EN, 32'h01);
    send_meshlet(stimulus::make_shape(1, 1, port + 1, 0, 0), stimulus::unculled());
    send_config(ADDRESS_SLICE_EN, 32'hFF);
    wait_drained(5000);

    vtx_ready_percent[port] = 0;
    oldest = model.meshlets;
    repeat (NUM_SLICES) send_meshlet(stimulus::make_shape(1, 1, port + 1, 2, 0), stimulus::unculled());
    send_config(ADDRESS_SLICE_EN, 32'(1 << held));
    send_meshlet(stimulus::make_shape(1, 1, port + 1, 0, 0), stimulus::unculled());
    cycles(300);

    vtx_stop_after_last[port] = 1'b1;
    vtx_ready_percent[port]   = 100;
    while (vtx_retired[port] < oldest) @(posedge clk_geo);
    cycles(delay);
    vtx_ready_percent[port] = 100;
    send_config(ADDRESS_SLICE_EN, 32'hFF);
    wait_drained(5000);
  endtask

  task automatic run_order();
    int short_meshlet;
    int long_meshlet;
    longint first_held;

    // Traffic in the first cycle after reset
    rst_n  = 1'b0;
    trst_n = 1'b0;
    cycles(3);
    checking = 1'b1;
    trst_n   = 1'b1;
    send_meshlet(stimulus::make_shape(1, 1, 1, 0, 0), stimulus::unculled());
    send_meshlet(stimulus::make_shape(16, 24, 4, 2, 0), stimulus::unculled());
    release_reset(0.25);
    wait_ready();
    if (!header_cycle.exists(0) || header_cycle[0] != ready_cycle) error("beat offered when in_ready rose was not taken");
    wait_drained(5000);

    // Latency of a one-vertex meshlet on an idle cluster
    cycles(50);
    send_meshlet(stimulus::make_shape(1, 1, 1, 0, 0), stimulus::unculled());
    wait_drained(5000);
    $display("FIGURE idle_latency_cycles %0d", first_offer_cycle[4 * (model.meshlets - 1)] -
             input_last_cycle[model.meshlets - 1]);

    // Triangles held on vp0 behind more one-view meshlets than there are slices
    tri_ready_percent[0] = 0;
    first_held = model.meshlets;
    for (int m = 0; m < 3 * NUM_SLICES; m++) send_meshlet(stimulus::make_shape(1, 1, 1, 0, 0), stimulus::unculled());
    cycles(600);
    if (vtx_retired[0] - first_held + 1 < 2) error("vp0 vertex channel stopped behind held triangles");
    $display("%0d one-view meshlets sent their vertex while vp0 triangles were held", vtx_retired[0] - first_held + 1);
    tri_ready_percent[0] = 100;
    wait_drained(10000);

    // Seven slices held on vp3, a three-beat meshlet to the last one, then a long_meshlet one that must
    // wait for it
    for (int round = 0; round < 3; round++) begin
      vtx_ready_percent[3] = 0;
      for (int m = 0; m < NUM_SLICES - 1; m++) send_meshlet(stimulus::make_shape(4, 4, 4, 1, 0), stimulus::unculled());
      wait_input_sent(2000);
      cycles(200);
      short_meshlet = meshlets_sent;
      send_meshlet(stimulus::make_shape(1, 1, 1, 0, 0), stimulus::unculled());
      if (round == 1) begin
        wait_input_sent(100);
        cycles(2);
      end
      long_meshlet = meshlets_sent;
      if (round == 2) send_meshlet(stimulus::largest_shape(), stimulus::unculled());
      else send_meshlet(stimulus::make_shape(32, 60, 4, 3, 3), stimulus::unculled());
      wait_input_sent(5000);
      cycles(50);
      if (!done_cycle.exists(short_meshlet) || !load_cycle.exists(long_meshlet)) begin
        error($sformatf("round %0d: meshlet %0d or %0d did not move with seven slices held", round, short_meshlet, long_meshlet));
      end else if (done_cycle[short_meshlet] > load_cycle[long_meshlet] + SLICE_MARGIN) begin
        error($sformatf("round %0d: meshlet %0d loaded at cycle %0d while meshlet %0d in the only free slice ran until %0d",
                        round, long_meshlet, load_cycle[long_meshlet], short_meshlet, done_cycle[short_meshlet]));
      end
      vtx_ready_percent[3] = 100;
      wait_drained(10000);
    end

    // Full order queue on each port, the ninth meshlet going to one of slices 4 to 7
    for (int port = 0; port < PORTS; port++) begin
      for (int delay = 0; delay < 6; delay++) full_queue_push(port, delay, 4 + (port + delay) % 4);
    end
    finish_run();
  endtask

  // From reset, port 1's readies low throughout. Only meshlet 0 has a view for port 1, so port 0
  // must still deliver all 25 meshlets, whichever slices they reuse, and the input must keep going.
  task automatic run_port_stall();
    localparam int COUNT       = 25;
    localparam int STOP_CYCLES = 500;
    logic [31:0] words[$];
    beat_t       beats[$];
    int          first;
    int          delivered;
    longint      progress;
    longint      last_progress;
    longint      last_change;
    longint      start;

    vtx_ready_percent[1] = 0;
    tri_ready_percent[1] = 0;
    power_up();
    wait_ready();

    // One vertex and triangle (0, 0, 0) unculled in every view
    words.push_back(32'h0000_0000);
    first = model.meshlets;
    stimulus::meshlet_packet(stimulus::make_shape(1, 1, 2, 0, 0), words, beats);
    send(beats);
    meshlets_sent++;
    for (int m = 1; m < COUNT; m++) begin
      stimulus::meshlet_packet(stimulus::make_shape(1, 1, 1, 0, 0), words, beats);
      send(beats);
      meshlets_sent++;
    end

    start         = cycle;
    last_progress = -1;
    last_change   = cycle;
    delivered     = 0;
    while (delivered < COUNT) begin
      @(posedge clk_geo);
      delivered = 0;
      for (int m = first; m < first + COUNT; m++) begin
        if (triangle_done_cycle.exists(4 * m)) delivered++;
      end
      progress = input_beats + vtx_transfers[0] + tri_transfers[0];
      if (progress != last_progress) begin
        last_progress = progress;
        last_change   = cycle;
      end
      if (cycle - last_change > STOP_CYCLES || cycle - start > 20 * STOP_CYCLES) begin
        error($sformatf("vp0 stopped after %0d of %0d meshlets while vp1's readies were low, with %0d input beats not taken and in_ready %0d: a port whose ready is low held up port 0",
                        delivered, COUNT, input_queue.size() + offering, in_ready));
        report_state();
        break;
      end
    end
    if (delivered == COUNT) $display("vp0 delivered %0d meshlets in %0d cycles with vp1 stopped", COUNT, cycle - start);

    // Meshlet 0's view 1 then comes out, and every beat is checked
    vtx_ready_percent[1] = 100;
    tri_ready_percent[1] = 100;
    wait_drained(5000);
    finish_run();
  endtask

  // Meshlets held in the slices while the memory BIST runs complete with any vertex data and
  // triangle indices, but with their counts and last flags as loaded.

  // Waits until every expected beat has come out. If no beat moves for stop_cycles, it reports
  // what each port still owes and resets the cluster to go on.
  task automatic wait_held_drained(int stop_cycles, string label);
    longint progress;
    longint last_progress;
    longint last_change;

    last_progress = -1;
    last_change   = cycle;
    while (input_queue.size() != 0 || offering || !model.outputs_empty()) begin
      @(posedge clk_geo);
      progress = input_beats;
      for (int p = 0; p < PORTS; p++) progress += vtx_transfers[p] + tri_transfers[p];
      if (progress != last_progress) begin
        last_progress = progress;
        last_change   = cycle;
      end
      if (errors > MAX_REPORTED) abort("too many errors");
      if (cycle - last_change > stop_cycles) begin
        for (int p = 0; p < PORTS; p++) begin
          if (model.triangle_queue[p].size() != 0) begin
            int meshlet;
            meshlet = model.triangle_queue[p][0].meshlet;
            error($sformatf("%s: vp%0d stopped after a memory BIST run with meshlet %0d held, %0d of %0d triangles sent and no tri_last, nothing moved for %0d cycles",
                            label, p, meshlet, tri_index[p], triangles_of(p, meshlet) - 1, stop_cycles));
          end else if (model.vertex_queue[p].size() != 0) begin
            error($sformatf("%s: vp%0d stopped after a memory BIST run with %0d vertex beats of meshlet %0d still expected, nothing moved for %0d cycles",
                            label, p, model.vertex_queue[p].size(), model.vertex_queue[p][0].meshlet, stop_cycles));
          end
        end
        report_state();
        pulse_reset(0.5, 2);
        wait_ready();
        return;
      end
    end
    cycles(8);
  endtask

  // A BIST run while meshlets are held: test_mode rises, MBIST_CTRL goes from 0 to 1, and
  // test_mode falls once MBIST_STATUS shows done and not busy
  task automatic bist_run_held();
    logic [41:0] status;
    if (mbist_start_bit) mbist_write(1'b0);
    mark_held_meshlets();
    test_mode = 1'b1;
    mbist_write(1'b1);
    mbist_wait_done(status);
    test_mode = 1'b0;
  endtask

  // Sets test_mode in the cycle in which vp0 takes its next triangle
  task automatic raise_test_mode_at_vp0_triangle(int timeout_cycles);
    int waited = 0;
    do begin
      @(negedge clk_geo);
      waited++;
      if (waited > timeout_cycles) abort($sformatf("vp0 offered no triangle within %0d cycles", timeout_cycles));
    end while (!(tri_valid[0] && tri_ready[0]));
    mark_held_meshlets();
    test_mode = 1'b1;
  endtask

  // March C- writes ones over every word in its second element, from op 256 to op 767, and
  // begins writing zeros at op 769, so rst_n about 640 ops into a run leaves the 128-word
  // triangle store all ones. The start reaches the controller about 110 cycles after the scan
  // starts, and the scan ends 128 cycles after it starts.
  task automatic fill_macros_with_ones();
    test_mode = 1'b1;
    if (mbist_start_bit) mbist_write(1'b0);
    mbist_write(1'b1);
    cycles(622);
    pulse_reset(0.5, 2);
    wait_ready();
    test_mode = 1'b0;
  endtask

  task automatic check_triangle_count(int port, int count, string label);
    if (model.triangle_queue[port].size() != count) begin
      abort($sformatf("%s: the model expects %0d triangles on vp%0d, the test needs %0d", label,
                      model.triangle_queue[port].size(), port, count));
    end
  endtask

  task automatic run_bist_held();
    localparam int STOP_CYCLES = 2000;
    logic [41:0]      status;
    triangle_policy_t policy;
    shape_t           shape;
    beat_t            beats[$];
    beat_t            last_beat;
    longint           tap_start;
    longint           raised;
    int               held;

    power_up();
    wait_ready();

    // V = 4, T = 120, four views unculled: test_mode rises as vp0 takes the first triangle. The
    // run's first reads return the words that its writes replace, so the case is run on the
    // macros as they come from power-up and then on macros left holding ones.
    for (int contents = 0; contents < 2; contents++) begin
      string label;
      label = (contents == 0) ? "four views" : "four views, macros holding ones";
      if (contents == 1) fill_macros_with_ones();
      mbist_write(1'b0);
      send_meshlet(stimulus::make_shape(4, 120, 4, 0, 0), stimulus::unculled());
      wait_input_sent(1000);
      for (int p = 0; p < PORTS; p++) check_triangle_count(p, 120, label);
      raise_test_mode_at_vp0_triangle(2000);
      mbist_write(1'b1);
      mbist_wait_done(status);
      test_mode = 1'b0;
      wait_held_drained(STOP_CYCLES, label);
    end

    // One view with about half its triangles culled, vp0 stopped after ten of them for the run
    policy              = stimulus::unculled();
    policy.cull_percent = 50;
    tri_stop_after[0]   = 10;
    send_meshlet(stimulus::make_shape(16, 120, 1, 3, 0), policy);
    wait_input_sent(1000);
    if (model.triangle_queue[0].size() <= 10) abort("culled meshlet has ten survivors or fewer");
    while (tri_ready_percent[0] != 0) begin
      @(posedge clk_geo);
      if (model.triangle_queue[0].size() == 0) abort("vp0 ready did not fall after ten triangles");
    end
    bist_run_held();
    tri_ready_percent[0] = 100;
    wait_held_drained(STOP_CYCLES, "culled view stopped");

    // The start reaches the controller 5 to 50 cycles after test_mode rises behind a meshlet's
    // last beat. The last beat is held back until the MBIST_CTRL scan is under way: its update,
    // on the falling tck edge in Update-DR, comes 100 ns after the scan starts, and the start
    // then takes two to three cycles through the synchronizer.
    for (int trial = 0; trial < 4; trial++) begin
      int lead;
      policy              = stimulus::unculled();
      policy.cull_percent = (trial % 2 == 1) ? 30 : 0;
      shape               = stimulus::make_shape(8 + 8 * trial, 100 + 26 * trial / 3, 4 - trial / 2, trial % 3, 0);
      stimulus::meshlet(shape, policy, beats);
      last_beat = beats.pop_back();
      mbist_write(1'b0);
      send(beats);
      meshlets_sent++;
      wait_input_sent(1000);
      cycles(4);

      lead      = int'(100.0 / period_ns) + 3 - (5 + 15 * trial);
      tap_start = cycle;
      fork
        mbist_write(1'b1);
      join_none
      cycles(lead - 2);
      input_queue.push_back(last_beat);
      do @(negedge clk_geo);
      while (!(in_valid && in_ready && in_last));
      @(posedge clk_geo);
      #(period_ns / 4.0);
      mark_held_meshlets();
      test_mode = 1'b1;
      raised    = cycle;
      $display("late start %0d: T = %0d, start expected about %0d cycles after test_mode rose", trial,
               shape.triangles, tap_start + int'(100.0 / period_ns) + 3 - raised);
      wait (tap_served == tap_requested);
      mbist_wait_done(status);
      test_mode = 1'b0;
      wait_held_drained(STOP_CYCLES, $sformatf("late start %0d", trial));
    end

    // A culled meshlet's input stopped after five triangle beats, a whole run, then the rest
    policy              = stimulus::unculled();
    policy.cull_percent = 40;
    shape               = stimulus::make_shape(12, 100, 3, 1, 0);
    stimulus::meshlet(shape, policy, beats);
    held = 1 + vertex_beats(shape) + 5;
    for (int b = 0; b < held; b++) input_queue.push_back(beats[b]);
    wait_input_sent(1000);
    cycles(20);
    bist_run_held();
    for (int b = held; b < beats.size(); b++) input_queue.push_back(beats[b]);
    meshlets_sent++;
    wait_held_drained(STOP_CYCLES, "input stopped in the triangles");

    // Meshlets after the run are exact again
    send_medium(2);
    finish_run();
  endtask

  // Watchdog

  initial begin
    #(200000.0);
    abort("watchdog: the run took longer than 200 us");
  end

  // One process per run keeps each one's code apart
  initial begin
    #0.5;
    if (listed("workload")) begin
      await_turn("workload");
      run_workload();
    end
  end

  initial begin
    #0.5;
    if (listed("random")) begin
      await_turn("random");
      run_random();
    end
  end

  initial begin
    #0.5;
    if (listed("cull")) begin
      await_turn("cull");
      run_cull();
    end
  end

  initial begin
    #0.5;
    if (listed("triangles")) begin
      await_turn("triangles");
      run_triangles();
    end
  end

  initial begin
    #0.5;
    if (listed("backpressure")) begin
      await_turn("backpressure");
      run_backpressure();
    end
  end

  initial begin
    #0.5;
    if (listed("malformed")) begin
      await_turn("malformed");
      run_malformed();
    end
  end

  initial begin
    #0.5;
    if (listed("config")) begin
      await_turn("config");
      run_config();
    end
  end

  initial begin
    #0.5;
    if (listed("reset")) begin
      await_turn("reset");
      run_reset();
    end
  end

  initial begin
    #0.5;
    if (listed("tap_reset")) begin
      await_turn("tap_reset");
      run_tap_reset();
    end
  end

  initial begin
    #0.5;
    if (listed("bist")) begin
      await_turn("bist");
      run_bist();
    end
  end

  initial begin
    #0.5;
    if (listed("bist_fault")) begin
      await_turn("bist_fault");
      run_bist_fault();
    end
  end

  initial begin
    #0.5;
    if (listed("order")) begin
      await_turn("order");
      run_order();
    end
  end

  initial begin
    #0.5;
    if (listed("port_stall")) begin
      await_turn("port_stall");
      run_port_stall();
    end
  end

  initial begin
    #0.5;
    if (listed("bist_held")) begin
      await_turn("bist_held");
      run_bist_held();
    end
  end

  initial begin
    #0.5;
    foreach (test_list[i]) begin
      if (!(test_list[i] inside {"workload", "random", "cull", "triangles", "backpressure", "malformed", "config", "reset", "tap_reset", "bist", "bist_fault", "order", "port_stall", "bist_held"})) begin
        abort($sformatf("unknown test %s", test_list[i]));
      end
      for (int j = 0; j < i; j++) begin
        if (test_list[j] == test_list[i]) abort($sformatf("test %s listed twice", test_list[i]));
      end
    end
  end

endmodule
