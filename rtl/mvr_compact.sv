// Per-view vertex compaction and triangle remap. Triangle pairs set a reference mask per view as they
// are written, and after the load a walker hands the referenced vertices of each view to the
// assembler in ascending order, one a cycle. A builder scans the mask of each view in turn into one
// of two remap tables, and the triangle reader then renumbers that view's surviving triangles from
// the triangle store; a table is rebuilt only after the last triangle that used it has been remapped.
module mvr_compact (
  input  logic        clk,
  input  logic        reset,
  input  logic        meshlet_start,
  input  logic [6:0]  vertex_count,
  input  logic [2:0]  view_count,

  input  logic        pair_valid,
  input  logic [5:0]  pair_address,
  input  logic [63:0] pair_data,
  input  logic [1:0]  pair_present,
  input  logic        pair_final,

  output logic        vertex_valid,
  input  logic        vertex_take,
  output logic [5:0]  vertex_index,
  output logic [1:0]  vertex_view,
  output logic        vertex_last,
  output logic        vertex_empty,

  input  logic        triangle_space,
  output logic        triangle_issue,
  output logic        triangle_read_enable,
  output logic [5:0]  triangle_read_address,
  input  logic [63:0] triangle_read_data,

  output logic        triangle_arrive,
  output logic        triangle_keep,
  output logic [17:0] triangle_indices,
  output logic [1:0]  triangle_view,
  output logic        triangle_last,
  output logic        triangle_empty,

  output logic        loaded,
  output logic        finished
);

  logic [3:0][63:0] reference;
  logic [3:0][6:0]  last_triangle;
  logic [3:0][63:0] reference_set;
  logic [7:0]       pair_survives;
  logic [63:0][7:0] survives;

  // reference masks and survival from incoming pairs
  always_comb begin
    reference_set = '0;
    for (int h = 0; h < 2; h++) begin
      logic [31:0] triangle;
      logic        in_range;
      triangle = pair_data[32 * h +: 32];
      in_range = (triangle[7:0] < {1'b0, vertex_count})
               & (triangle[15:8] < {1'b0, vertex_count})
               & (triangle[23:16] < {1'b0, vertex_count});
      for (int v = 0; v < 4; v++) begin
        pair_survives[4 * h + v] = pair_valid & pair_present[h] & in_range & ~triangle[24 + v]
                            & (3'(v) < view_count);
        if (pair_survives[4 * h + v]) begin
          reference_set[v] = reference_set[v]
                           | (64'd1 << triangle[5:0])
                           | (64'd1 << triangle[13:8])
                           | (64'd1 << triangle[21:16]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || meshlet_start) begin
      reference <= '0;
      last_triangle <= '0;
      loaded <= 1'b0;
    end else begin
      for (int v = 0; v < 4; v++) begin
        reference[v] <= reference[v] | reference_set[v];
        if (pair_survives[4 + v]) begin
          last_triangle[v] <= {pair_address, 1'b1};
        end else if (pair_survives[v]) begin
          last_triangle[v] <= {pair_address, 1'b0};
        end
      end
      if (pair_valid && pair_final) begin
        loaded <= 1'b1;
      end
    end
  end

  // Survival is kept from the load, never read back, since a BIST run may overwrite the triangle
  // store while a meshlet is held. The clear goes through each row's enable, so synthesis gates the
  // rows' clocks instead of putting a mux on every bit.
  always_ff @(posedge clk) begin
    for (int r = 0; r < 64; r++) begin
      if (reset || meshlet_start || (pair_valid && pair_address == 6'(r))) begin
        survives[r] <= (reset || meshlet_start) ? 8'd0 : pair_survives;
      end
    end
  end

  // vertex walk
  logic        walk_running;
  logic [2:0]  walk_view;
  logic [63:0] walk_mask;
  logic        walk_found;
  logic        walk_single;
  logic [5:0]  walk_index;
  logic [63:0] walk_lowest;
  logic        walk_advance;

  mvr_first_set u_walk_first (
    .mask   (walk_mask),
    .found  (walk_found),
    .single (walk_single),
    .index  (walk_index),
    .lowest (walk_lowest)
  );

  assign walk_advance = walk_running && (!vertex_valid || vertex_take);

  always_ff @(posedge clk) begin
    if (!walk_running && loaded && walk_view < view_count) begin
      walk_mask <= reference[walk_view[1:0]];
    end else if (walk_advance) begin
      walk_mask <= walk_mask & ~walk_lowest;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || meshlet_start) begin
      walk_running <= 1'b0;
      walk_view <= 3'd0;
      vertex_valid <= 1'b0;
    end else begin
      if (vertex_take) begin
        vertex_valid <= 1'b0;
      end
      if (!walk_running && loaded && walk_view < view_count) begin
        walk_running <= 1'b1;
      end
      if (walk_advance) begin
        vertex_valid <= 1'b1;
        if (walk_single || !walk_found) begin
          walk_running <= 1'b0;
          walk_view <= walk_view + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (walk_advance) begin
      vertex_index <= walk_index;
      vertex_view <= walk_view[1:0];
      vertex_last <= walk_single || !walk_found;
      vertex_empty <= !walk_found;
    end
  end

  // remap table build
  logic                  build_running;
  logic [2:0]            build_view;
  logic [5:0]            build_entry;
  logic [6:0]            build_next;
  logic                  build_start;
  logic                  build_bit;
  logic [2:0]            triangle_views_done;
  logic [63:0]           build_mask;
  logic [127:0][5:0]     remap;

  // A table is reused two views later, so view v + 2 waits until view v is fully remapped.
  assign build_start = !build_running && loaded && build_view < view_count
                    && triangle_views_done + 3'd1 >= build_view;
  assign build_mask = reference[build_view[1:0]];
  assign build_bit = build_mask[build_entry];

  always_ff @(posedge clk) begin
    if (reset || meshlet_start) begin
      build_running <= 1'b0;
      build_view <= 3'd0;
    end else if (build_start) begin
      build_running <= 1'b1;
    end else if (build_running && {1'b0, build_entry} == vertex_count - 7'd1) begin
      build_running <= 1'b0;
      build_view <= build_view + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (build_start) begin
      build_entry <= 6'd0;
      build_next <= 7'd0;
    end else if (build_running) begin
      build_entry <= build_entry + 6'd1;
      build_next <= build_next + {6'd0, build_bit};
    end
  end

  always_ff @(posedge clk) begin
    if (build_running) begin
      remap[{build_view[0], build_entry}] <= build_next[5:0];
    end
  end

  // triangle issue
  logic       issue_running;
  logic [2:0] issue_view;
  logic [6:0] issue_triangle;
  logic       issue_view_ready;
  logic       issue_marker;
  logic       issue_read;
  logic       issue_last;
  logic [7:0] issue_pair;
  logic       issue_keep;

  assign issue_view_ready = loaded && issue_view < view_count && build_view > issue_view;
  assign issue_marker = !issue_running && issue_view_ready && reference[issue_view[1:0]] == '0
                     && triangle_space;
  assign issue_read = issue_running && triangle_space;
  assign issue_last = issue_triangle == last_triangle[issue_view[1:0]];
  assign issue_pair = survives[issue_triangle[6:1]];
  assign issue_keep = issue_pair[{issue_triangle[0], issue_view[1:0]}];
  assign triangle_issue = issue_marker || issue_read;

  always_ff @(posedge clk) begin
    if (reset || meshlet_start) begin
      issue_running <= 1'b0;
      issue_view <= 3'd0;
    end else if (issue_marker) begin
      issue_view <= issue_view + 3'd1;
    end else if (!issue_running && issue_view_ready && reference[issue_view[1:0]] != '0) begin
      issue_running <= 1'b1;
    end else if (issue_read && issue_last) begin
      issue_running <= 1'b0;
      issue_view <= issue_view + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!issue_running) begin
      issue_triangle <= 7'd0;
    end else if (issue_read) begin
      issue_triangle <= issue_triangle + 7'd1;
    end
  end

  // read pipeline: address, macro, read register
  logic       address_valid;
  logic       address_half;
  logic [1:0] address_view;
  logic       address_last;
  logic       address_empty;
  logic       address_keep;
  logic       macro_valid;
  logic       macro_read;
  logic       macro_half;
  logic [1:0] macro_view;
  logic       macro_last;
  logic       macro_empty;
  logic       macro_keep;
  logic        read_valid;
  logic        read_half;
  logic [1:0]  read_view;
  logic        read_last;
  logic        read_empty;
  logic        read_keep;
  logic [35:0] read_pair;

  always_ff @(posedge clk) begin
    if (reset) begin
      triangle_read_enable <= 1'b0;
      address_valid <= 1'b0;
      macro_valid <= 1'b0;
      macro_read <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      triangle_read_enable <= issue_read && !issue_triangle[0];
      address_valid <= triangle_issue;
      macro_valid <= address_valid;
      macro_read <= triangle_read_enable;
      read_valid <= macro_valid;
    end
  end

  always_ff @(posedge clk) begin
    triangle_read_address <= issue_triangle[6:1];
    address_half <= issue_triangle[0];
    address_view <= issue_view[1:0];
    address_last <= issue_marker || issue_last;
    address_empty <= issue_marker;
    address_keep <= issue_keep;
    macro_half <= address_half;
    macro_view <= address_view;
    macro_last <= address_last;
    macro_empty <= address_empty;
    macro_keep <= address_keep;
    read_half <= macro_half;
    read_view <= macro_view;
    read_last <= macro_last;
    read_empty <= macro_empty;
    read_keep <= macro_keep;
  end

  always_ff @(posedge clk) begin
    if (macro_read) begin
      read_pair <= {triangle_read_data[53:48], triangle_read_data[45:40], triangle_read_data[37:32],
                    triangle_read_data[21:16], triangle_read_data[13:8], triangle_read_data[5:0]};
    end
  end

  // cull and remap
  logic [17:0] read_triangle;

  assign read_triangle = read_half ? read_pair[35:18] : read_pair[17:0];

  assign triangle_arrive = read_valid;
  assign triangle_keep = read_empty || read_keep;
  assign triangle_view = read_view;
  assign triangle_last = read_last;
  assign triangle_empty = read_empty;

  always_comb begin
    triangle_indices = '0;
    if (!read_empty) begin
      triangle_indices[5:0] = remap[{read_view[0], read_triangle[5:0]}];
      triangle_indices[11:6] = remap[{read_view[0], read_triangle[11:6]}];
      triangle_indices[17:12] = remap[{read_view[0], read_triangle[17:12]}];
    end
  end

  always_ff @(posedge clk) begin
    if (reset || meshlet_start) begin
      triangle_views_done <= 3'd0;
    end else if (read_valid && read_last) begin
      triangle_views_done <= triangle_views_done + 3'd1;
    end
  end

  assign finished = loaded && !walk_running && walk_view == view_count && !vertex_valid
                 && triangle_views_done == view_count;

endmodule
