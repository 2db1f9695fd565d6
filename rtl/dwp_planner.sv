// ============================================================================
// dwp_planner.sv       Tile walk, refusal, source box and block issue
// ============================================================================

module dwp_planner (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         job_clear,
  input  logic         job_active,
  input  logic         job_abort,
  input  logic         scan_enable,
  input  logic [287:0] cfg_h,
  input  logic [9:0]   cfg_src_width,
  input  logic [9:0]   cfg_src_height,
  input  logic [8:0]   cfg_tiles_x,
  input  logic [8:0]   cfg_tiles_y,
  input  logic         slot_available,
  output logic         desc_valid,
  output logic [2:0]   desc_slot,
  output logic [7:0]   desc_tile_x,
  output logic [7:0]   desc_tile_y,
  output logic         desc_refused,
  output logic         desc_empty,
  output logic [8:0]   desc_bx0,
  output logic [8:0]   desc_bx1,
  output logic [8:0]   desc_by0,
  output logic [8:0]   desc_by1,
  output logic         desc_last,
  output logic         lookup_valid,
  input  logic         lookup_ready,
  output logic [8:0]   lookup_bx,
  output logic [8:0]   lookup_by,
  output logic [2:0]   lookup_slot,
  output logic         lookup_row_first,
  output logic         refused_pulse
);

  // --------------------------------------------------------------------------
  // Tile walk
  // --------------------------------------------------------------------------

  // Tiles go in raster order, one at a time through the corner projection.
  // A tile starts only while fewer than two planned tiles wait for their
  // descriptor, which bounds the tile queue below. The position moves on
  // when the tile's entry is written.
  logic       walk_done;
  logic [7:0] walk_tile_x;
  logic [7:0] walk_tile_y;
  logic       walk_row_start;
  logic       walk_job_start;
  logic       walk_row_end;
  logic       walk_job_end;
  logic [1:0] tiles_waiting;
  logic       planning;
  logic       tile_start;
  logic       tile_taken;
  logic       box_complete;

  assign walk_row_end = (9'(walk_tile_x) == cfg_tiles_x - 9'd1);
  assign walk_job_end = walk_row_end & (9'(walk_tile_y) == cfg_tiles_y - 9'd1);
  assign tile_start = job_active & ~job_abort & ~walk_done & ~planning & (tiles_waiting != 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_done <= 1'b0;
      walk_tile_x <= 8'd0;
      walk_tile_y <= 8'd0;
      walk_row_start <= 1'b1;
      walk_job_start <= 1'b1;
      planning <= 1'b0;
    end else if (job_clear) begin
      walk_done <= 1'b0;
      walk_tile_x <= 8'd0;
      walk_tile_y <= 8'd0;
      walk_row_start <= 1'b1;
      walk_job_start <= 1'b1;
      planning <= 1'b0;
    end else if (tile_start) begin
      planning <= 1'b1;
    end else if (box_complete) begin
      planning <= 1'b0;
      walk_done <= walk_job_end;
      walk_tile_x <= walk_row_end ? 8'd0 : walk_tile_x + 8'd1;
      walk_tile_y <= walk_tile_y + 8'(walk_row_end);
      walk_row_start <= walk_row_end;
      walk_job_start <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tiles_waiting <= 2'd0;
    end else if (job_clear) begin
      tiles_waiting <= 2'd0;
    end else begin
      tiles_waiting <= tiles_waiting + 2'(tile_start) - 2'(tile_taken);
    end
  end

  // --------------------------------------------------------------------------
  // Corner projection
  // --------------------------------------------------------------------------

  logic               result_valid;
  logic               result_y;
  logic [1:0]         result_corner;
  logic               result_positive;
  logic signed [20:0] result_value;

  dwp_corner_project u_corner_project (
    .clk             (clk),
    .rst_n           (rst_n),
    .job_clear       (job_clear),
    .scan_enable     (scan_enable),
    .cfg_h           (cfg_h),
    .start           (tile_start),
    .job_first       (walk_job_start),
    .row_first       (walk_row_start),
    .result_valid    (result_valid),
    .result_y        (result_y),
    .result_corner   (result_corner),
    .result_positive (result_positive),
    .result_value    (result_value)
  );

  // --------------------------------------------------------------------------
  // Corner results: positive w, edge spans and padded extremes
  // --------------------------------------------------------------------------

  // Results come one coordinate at a time, X before Y, corners in the order
  // (0, 0), (15, 0), (15, 15), (0, 15), so each edge is a pair of
  // consecutive corners. The padding and block shift are monotonic, so they
  // are applied to every corner and the extremes are taken afterwards.
  // Corner 0 overwrites every register here, so none has a reset.
  // A difference within 1120 leaves both sums negative.
  function automatic logic edge_wide(input logic signed [20:0] first, input logic signed [20:0] second);
    logic rise_within;
    logic fall_within;
    rise_within = 1'((23'(second) - 23'(first) - 23'sd1121) >>> 22);
    fall_within = 1'((23'(first) - 23'(second) - 23'sd1121) >>> 22);
    return ~(rise_within & fall_within);
  endfunction

  logic signed [15:0] result_pixel;
  logic signed [13:0] result_first;
  logic signed [13:0] result_last;
  logic signed [20:0] result_previous;
  logic               result_wide;
  logic               result_opening;

  logic               box_negative;
  logic               x_wide;
  logic               y_wide;
  logic signed [20:0] x_previous;
  logic signed [20:0] y_previous;
  logic signed [13:0] x_first;
  logic signed [13:0] x_last;
  logic signed [13:0] y_first;
  logic signed [13:0] y_last;

  assign result_pixel = result_value[20:5];
  assign result_first = 14'((17'(result_pixel) - 17'sd2) >>> 3);
  assign result_last = 14'((17'(result_pixel) + 17'sd3) >>> 3);
  assign result_previous = result_y ? y_previous : x_previous;
  assign result_wide = result_corner[0] & edge_wide(result_previous, result_value);
  assign result_opening = (result_corner == 2'd0);

  logic x_clk;
  logic y_clk;

  dwp_clock_gate u_x_gate (
    .clk         (clk),
    .enable      (result_valid & ~result_y),
    .test_enable (scan_enable),
    .gated_clk   (x_clk)
  );

  dwp_clock_gate u_y_gate (
    .clk         (clk),
    .enable      (result_valid & result_y),
    .test_enable (scan_enable),
    .gated_clk   (y_clk)
  );

  always_ff @(posedge x_clk) begin
    box_negative <= (box_negative & ~result_opening) | ~result_positive;
    x_wide <= (x_wide & ~result_opening) | result_wide;
    x_previous <= result_value;
    x_first <= (result_opening | (result_first < x_first)) ? result_first : x_first;
    x_last <= (result_opening | (result_last > x_last)) ? result_last : x_last;
  end

  always_ff @(posedge y_clk) begin
    y_wide <= (y_wide & ~result_opening) | result_wide;
    y_previous <= result_value;
    y_first <= (result_opening | (result_first < y_first)) ? result_first : y_first;
    y_last <= (result_opening | (result_last > y_last)) ? result_last : y_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n | job_clear) begin
      box_complete <= 1'b0;
    end else begin
      box_complete <= result_valid & result_y & (result_corner == 2'd3);
    end
  end

  // --------------------------------------------------------------------------
  // Clipped box, box rule and tile queue entry
  // --------------------------------------------------------------------------

  // An axis that misses the plane is written as the empty range 1 to 0, so a
  // box test on either axis alone still sees it empty.
  function automatic logic [18:0] clip_axis(
    input logic signed [13:0] first,
    input logic signed [13:0] last,
    input logic [9:0]         size
  );
    logic       miss;
    logic [8:0] low;
    logic [8:0] high;
    logic signed [13:0] limit;
    limit = $signed(14'(size));
    miss = last[13] | (first >= limit);
    low = first[13] ? 9'd0 : first[8:0];
    high = (last >= limit) ? 9'(size - 10'd1) : last[8:0];
    if (miss) begin
      return {1'b1, 9'd1, 9'd0};
    end
    return {1'b0, low, high};
  endfunction

  logic [18:0] clip_x;
  logic [18:0] clip_y;
  logic [8:0]  span_x;
  logic [8:0]  span_y;
  logic        box_empty;
  logic        box_wide;

  assign clip_x = clip_axis(x_first, x_last, cfg_src_width);
  assign clip_y = clip_axis(y_first, y_last, cfg_src_height);
  assign span_x = clip_x[8:0] - clip_x[17:9];
  assign span_y = clip_y[8:0] - clip_y[17:9];
  assign box_empty = clip_x[18] | clip_y[18];
  assign box_wide = ~box_empty & ((span_x >= 9'd8) | (span_y >= 9'd8));

  // Entry: {x, y, last, refused, empty, bx0, bx1, by0, by1}
  localparam int ENTRY_WIDTH = 55;

  logic [ENTRY_WIDTH-1:0] planned_entry;

  assign planned_entry = {walk_tile_x, walk_tile_y, walk_job_end, box_negative | x_wide | y_wide | box_wide, box_empty, clip_x[17:0], clip_y[17:0]};

  // --------------------------------------------------------------------------
  // Tile queue
  // --------------------------------------------------------------------------

  logic [ENTRY_WIDTH-1:0] queue_front;
  logic [ENTRY_WIDTH-1:0] queue_back;
  logic [1:0]             queue_count;
  logic                   queue_push;
  logic [7:0]             queued_tile_x;
  logic [7:0]             queued_tile_y;
  logic                   queued_last;
  logic                   queued_refused;
  logic                   queued_empty;
  logic [35:0]            queued_box;

  assign queue_push = box_complete;
  assign {queued_tile_x, queued_tile_y, queued_last, queued_refused, queued_empty, queued_box} = queue_front;

  logic front_write;
  logic back_write;
  logic front_clk;
  logic back_clk;

  assign front_write = queue_push & (queue_count == 2'(tile_taken));
  assign back_write = queue_push & (queue_count - 2'(tile_taken) == 2'd1);

  always_ff @(posedge clk) begin
    if (!rst_n | job_clear) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + 2'(queue_push) - 2'(tile_taken);
    end
  end

  dwp_clock_gate u_front_gate (
    .clk         (clk),
    .enable      (front_write | tile_taken),
    .test_enable (scan_enable),
    .gated_clk   (front_clk)
  );

  dwp_clock_gate u_back_gate (
    .clk         (clk),
    .enable      (back_write),
    .test_enable (scan_enable),
    .gated_clk   (back_clk)
  );

  always_ff @(posedge front_clk) begin
    queue_front <= front_write ? planned_entry : queue_back;
  end

  always_ff @(posedge back_clk) begin
    queue_back <= planned_entry;
  end

  // --------------------------------------------------------------------------
  // Descriptor
  // --------------------------------------------------------------------------

  // A tile is taken when its slot is free and the previous tile has issued
  // its last lookup. Two descriptors are never written in consecutive cycles,
  // so slot_available has a cycle to count the first.
  logic       lookup_final;
  logic       lookup_idle;
  logic [2:0] next_slot;

  assign lookup_final = (lookup_bx == desc_bx1) & (lookup_by == desc_by1);
  assign lookup_idle = ~lookup_valid | (lookup_ready & lookup_final);
  assign tile_taken = job_active & ~job_abort & slot_available & (queue_count != 2'd0) & ~desc_valid & lookup_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
      refused_pulse <= 1'b0;
      next_slot <= 3'd0;
    end else if (job_clear) begin
      desc_valid <= 1'b0;
      refused_pulse <= 1'b0;
      next_slot <= 3'd0;
    end else begin
      desc_valid <= tile_taken;
      refused_pulse <= tile_taken & queued_refused;
      next_slot <= next_slot + 3'(tile_taken);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_slot <= 3'd0;
      desc_tile_x <= 8'd0;
      desc_tile_y <= 8'd0;
      desc_last <= 1'b0;
      desc_refused <= 1'b0;
      desc_empty <= 1'b0;
      desc_bx0 <= 9'd0;
      desc_bx1 <= 9'd0;
      desc_by0 <= 9'd0;
      desc_by1 <= 9'd0;
    end else if (tile_taken) begin
      desc_slot <= next_slot;
      desc_tile_x <= queued_tile_x;
      desc_tile_y <= queued_tile_y;
      desc_last <= queued_last;
      desc_refused <= queued_refused;
      desc_empty <= queued_empty;
      {desc_bx0, desc_bx1, desc_by0, desc_by1} <= queued_box;
    end
  end

  // --------------------------------------------------------------------------
  // Block lookups
  // --------------------------------------------------------------------------

  // Blocks of the box go out row by row from the descriptor's bounds, the
  // cycle after the descriptor is written. An abort lets a lookup already
  // offered complete and offers no further one.
  assign lookup_slot = desc_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      lookup_bx <= 9'd0;
      lookup_by <= 9'd0;
      lookup_row_first <= 1'b0;
    end else if (job_clear) begin
      lookup_valid <= 1'b0;
    end else if (desc_valid) begin
      lookup_valid <= ~desc_refused & ~desc_empty & ~job_abort;
      lookup_bx <= desc_bx0;
      lookup_by <= desc_by0;
      lookup_row_first <= 1'b1;
    end else if (lookup_valid & lookup_ready) begin
      lookup_valid <= ~lookup_final & ~job_abort;
      if (lookup_bx == desc_bx1) begin
        lookup_bx <= desc_bx0;
        lookup_by <= lookup_by + 9'd1;
        lookup_row_first <= 1'b1;
      end else begin
        lookup_bx <= lookup_bx + 9'd1;
        lookup_row_first <= 1'b0;
      end
    end
  end

endmodule
