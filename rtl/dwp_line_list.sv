// ============================================================================
// dwp_line_list.sv     Tile descriptors, block lines and retirement
// ============================================================================

module dwp_line_list (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       job_clear,
  input  logic       scan_enable,

  input  logic       desc_valid,
  input  logic [2:0] desc_slot,
  input  logic [7:0] desc_tile_x,
  input  logic [7:0] desc_tile_y,
  input  logic       desc_refused,
  input  logic       desc_empty,
  input  logic [8:0] desc_bx0,
  input  logic [8:0] desc_bx1,
  input  logic [8:0] desc_by0,
  input  logic [8:0] desc_by1,
  input  logic       desc_last,
  output logic       slot_available,

  input  logic       result_valid,
  input  logic [2:0] result_slot,
  input  logic [5:0] result_set,
  input  logic [1:0] result_way,

  output logic       head_valid,
  output logic [2:0] head_slot,
  output logic [7:0] head_tile_x,
  output logic [7:0] head_tile_y,
  output logic       head_refused,
  output logic       head_empty,
  output logic [8:0] head_bx0,
  output logic [8:0] head_bx1,
  output logic [8:0] head_by0,
  output logic [8:0] head_by1,
  output logic       head_last,
  input  logic       head_take,

  input  logic [2:0] query_slot,
  input  logic [5:0] query_set,
  output logic       query_valid,
  output logic [1:0] query_way,

  input  logic [2:0] box_slot,
  output logic [8:0] box_bx0,
  output logic [8:0] box_bx1,
  output logic [8:0] box_by0,
  output logic [8:0] box_by1,
  output logic       box_empty,
  output logic       box_refused,

  input  logic [2:0] tile_slot,
  output logic [7:0] tile_x,
  output logic [7:0] tile_y,

  input  logic       retire_tile_valid,
  input  logic [2:0] retire_tile_slot,
  output logic       retire_valid,
  output logic [7:0] retire_line,

  output logic [3:0] outstanding_tiles,
  output logic       list_empty
);

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // descriptors, one per slot
  wire  [7:0]    slot_tile_x  [8];
  wire  [7:0]    slot_tile_y  [8];
  wire           slot_refused [8];
  wire           slot_empty   [8];
  wire  [8:0]    slot_bx0     [8];
  wire  [8:0]    slot_bx1     [8];
  wire  [8:0]    slot_by0     [8];
  wire  [8:0]    slot_by1     [8];
  wire           slot_last    [8];

  // entries, 64 a slot, flattened as {slot, set}
  wire  [511:0]  entry_valid;
  wire  [1023:0] entry_way;

  // tile order
  logic [3:0]    write_count;
  logic [3:0]    head_count;
  logic [3:0]    free_count;
  logic [7:0]    retire_request;

  // retirement walk
  logic [2:0]    walk_slot;
  logic          walk_active;
  logic          walk_skip;
  logic [2:0]    walk_column;
  logic [2:0]    walk_row;
  logic [2:0]    walk_column_first;
  logic [2:0]    walk_column_last;
  logic [2:0]    walk_row_last;
  logic          walk_row_end;
  logic [5:0]    walk_set;
  logic          walk_entry_valid;
  logic [1:0]    walk_entry_way;
  logic          walk_emit;
  logic          walk_finish;
  logic          walk_done;
  logic          walk_start;
  logic [2:0]    copy_slot;
  logic [63:0]   copy_valid;
  logic [127:0]  copy_way;

  // ==========================================================================
  // Descriptors
  // ==========================================================================

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    logic         descriptor_enable;
    logic         descriptor_clock;
    logic         entry_enable;
    logic         entry_clock;
    logic         entry_clear;
    logic         entry_write;
    logic [7:0]   held_tile_x;
    logic [7:0]   held_tile_y;
    logic         held_refused;
    logic         held_empty;
    logic [8:0]   held_bx0;
    logic [8:0]   held_bx1;
    logic [8:0]   held_by0;
    logic [8:0]   held_by1;
    logic         held_last;
    logic [63:0]  valid_bits;
    logic [127:0] way_bits;

    assign descriptor_enable = (desc_valid & (desc_slot == 3'(slot))) | !rst_n;

    dwp_clock_gate u_descriptor_gate (
      .clk         (clk),
      .enable      (descriptor_enable),
      .test_enable (scan_enable),
      .gated_clk   (descriptor_clock)
    );

    always_ff @(posedge descriptor_clock) begin
      if (!rst_n) begin
        held_tile_x <= 8'd0;
        held_tile_y <= 8'd0;
        held_refused <= 1'b0;
        held_empty <= 1'b0;
        held_bx0 <= 9'd0;
        held_bx1 <= 9'd0;
        held_by0 <= 9'd0;
        held_by1 <= 9'd0;
        held_last <= 1'b0;
      end
      else begin
        held_tile_x <= desc_tile_x;
        held_tile_y <= desc_tile_y;
        held_refused <= desc_refused;
        held_empty <= desc_empty;
        held_bx0 <= desc_bx0;
        held_bx1 <= desc_bx1;
        held_by0 <= desc_by0;
        held_by1 <= desc_by1;
        held_last <= desc_last;
      end
    end

    assign slot_tile_x[slot] = held_tile_x;
    assign slot_tile_y[slot] = held_tile_y;
    assign slot_refused[slot] = held_refused;
    assign slot_empty[slot] = held_empty;
    assign slot_bx0[slot] = held_bx0;
    assign slot_bx1[slot] = held_bx1;
    assign slot_by0[slot] = held_by0;
    assign slot_by1[slot] = held_by1;
    assign slot_last[slot] = held_last;

    // entries of the slot
    assign entry_write = result_valid & (result_slot == 3'(slot));
    assign entry_clear = !rst_n | job_clear | (walk_done & (walk_slot == 3'(slot)));
    assign entry_enable = entry_write | entry_clear;

    dwp_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_enable),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (entry_clear) begin
        valid_bits <= 64'd0;
      end
      else begin
        valid_bits[result_set] <= 1'b1;
      end
    end

    always_ff @(posedge entry_clock) begin
      if (!rst_n) begin
        way_bits <= 128'd0;
      end
      else if (entry_write) begin
        for (int s = 0; s < 64; s++) begin
          if (result_set == 6'(s)) begin
            way_bits[2 * s +: 2] <= result_way;
          end
        end
      end
    end

    assign entry_valid[64 * slot +: 64] = valid_bits;
    assign entry_way[128 * slot +: 128] = way_bits;
  end

  // ==========================================================================
  // Tile order
  // ==========================================================================

  // Counts run modulo 16, so eight outstanding tiles differ from none.
  always_ff @(posedge clk) begin
    if (!rst_n || job_clear) begin
      write_count <= 4'd0;
      head_count <= 4'd0;
    end
    else begin
      if (desc_valid) begin
        write_count <= write_count + 4'd1;
      end
      if (head_take) begin
        head_count <= head_count + 4'd1;
      end
    end
  end

  assign outstanding_tiles = write_count - free_count;
  assign slot_available = !outstanding_tiles[3];
  assign list_empty = (outstanding_tiles == 4'd0);

  // ==========================================================================
  // Read ports
  // ==========================================================================

  // coordinate unit head
  assign head_valid = (head_count != write_count);
  assign head_slot = head_count[2:0];
  assign head_tile_x = slot_tile_x[head_slot];
  assign head_tile_y = slot_tile_y[head_slot];
  assign head_refused = slot_refused[head_slot];
  assign head_empty = slot_empty[head_slot];
  assign head_bx0 = slot_bx0[head_slot];
  assign head_bx1 = slot_bx1[head_slot];
  assign head_by0 = slot_by0[head_slot];
  assign head_by1 = slot_by1[head_slot];
  assign head_last = slot_last[head_slot];

  // span sequencer
  assign query_valid = entry_valid[{query_slot, query_set}];
  assign query_way = entry_way[2 * {query_slot, query_set} +: 2];
  assign box_bx0 = slot_bx0[box_slot];
  assign box_bx1 = slot_bx1[box_slot];
  assign box_by0 = slot_by0[box_slot];
  assign box_by1 = slot_by1[box_slot];
  assign box_empty = slot_empty[box_slot];
  assign box_refused = slot_refused[box_slot];

  // output row
  assign tile_x = slot_tile_x[tile_slot];
  assign tile_y = slot_tile_y[tile_slot];

  // ==========================================================================
  // Retirement walk
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n || job_clear) begin
      retire_request <= 8'd0;
    end
    else begin
      for (int slot = 0; slot < 8; slot++) begin
        if (retire_tile_valid & (retire_tile_slot == 3'(slot))) begin
          retire_request[slot] <= 1'b1;
        end
        else if (walk_done & (walk_slot == 3'(slot))) begin
          retire_request[slot] <= 1'b0;
        end
      end
    end
  end

  // The walk follows the box row by row. An entry whose lookup has not yet
  // completed is waited for, so a tile that retires early still gives back
  // every reference it took.
  //
  // The set is kept in the walk registers, so the entry choice is steered by
  // flops alone. A finished walk frees its slot and clears its entries one
  // cycle later (walk_done), which keeps the entry choice off the 512 valid
  // flops. No walk starts in that cycle.
  //
  // The walk reads a copy of its slot's entries, taken one cycle earlier,
  // so the position registers steer a 64-entry mux and not the whole list.
  // An entry written in the last cycle is seen one cycle late, which only
  // delays the walk. The copy follows the slot that the next cycle walks,
  // so it never holds the entries of a slot just cleared.
  assign walk_slot = free_count[2:0];
  assign walk_start = !walk_active & !walk_done & retire_request[walk_slot];
  assign walk_set = {walk_row, walk_column};
  assign walk_entry_valid = copy_valid[walk_set];
  assign walk_entry_way = copy_way[2 * walk_set +: 2];
  assign copy_slot = walk_slot + 3'(walk_done);

  always_ff @(posedge clk) begin
    if (!rst_n || job_clear) begin
      copy_valid <= 64'd0;
    end
    else begin
      copy_valid <= entry_valid[64 * copy_slot +: 64];
    end
  end

  always_ff @(posedge clk) begin
    copy_way <= entry_way[128 * copy_slot +: 128];
  end
  assign walk_emit = walk_active & !walk_skip & walk_entry_valid;
  assign walk_row_end = (walk_column == walk_column_last);
  assign walk_finish = walk_active & (walk_skip | (walk_emit & walk_row_end & (walk_row == walk_row_last)));

  always_ff @(posedge clk) begin
    if (!rst_n || job_clear) begin
      walk_active <= 1'b0;
      walk_skip <= 1'b0;
      walk_column <= 3'd0;
      walk_row <= 3'd0;
      walk_column_first <= 3'd0;
      walk_column_last <= 3'd0;
      walk_row_last <= 3'd0;
    end
    else if (walk_start) begin
      walk_active <= 1'b1;
      walk_skip <= slot_refused[walk_slot] | slot_empty[walk_slot];
      walk_column <= slot_bx0[walk_slot][2:0];
      walk_row <= slot_by0[walk_slot][2:0];
      walk_column_first <= slot_bx0[walk_slot][2:0];
      walk_column_last <= slot_bx1[walk_slot][2:0];
      walk_row_last <= slot_by1[walk_slot][2:0];
    end
    else if (walk_finish) begin
      walk_active <= 1'b0;
    end
    else if (walk_emit) begin
      if (walk_row_end) begin
        walk_column <= walk_column_first;
        walk_row <= walk_row + 3'd1;
      end
      else begin
        walk_column <= walk_column + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || job_clear) begin
      walk_done <= 1'b0;
      free_count <= 4'd0;
    end
    else begin
      walk_done <= walk_finish;
      if (walk_done) begin
        free_count <= free_count + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || job_clear) begin
      retire_valid <= 1'b0;
      retire_line <= 8'd0;
    end
    else begin
      retire_valid <= walk_emit;
      retire_line <= {walk_set, walk_entry_way};
    end
  end

endmodule
