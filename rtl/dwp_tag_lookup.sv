// ============================================================================
// dwp_tag_lookup.sv    Tag arrays, line state and lookup pipeline
// ============================================================================

module dwp_tag_lookup (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         job_clear,

  input  logic         lookup_valid,
  output logic         lookup_ready,
  input  logic [8:0]   lookup_bx,
  input  logic [8:0]   lookup_by,
  input  logic [2:0]   lookup_slot,
  input  logic         lookup_row_first,
  input  logic         lookup_row_last,

  output logic         result_valid,
  output logic [2:0]   result_slot,
  output logic [5:0]   result_set,
  output logic [1:0]   result_way,

  output logic         miss_valid,
  input  logic         miss_ready,
  output logic [7:0]   miss_line,
  output logic [8:0]   miss_bx,
  output logic [8:0]   miss_by,
  output logic         miss_merge,
  output logic         miss_close,

  output logic [255:0] line_filling,
  input  logic         retire_valid,
  input  logic [7:0]   retire_line,
  input  logic         fill_done_valid,
  input  logic [7:0]   fill_done_line
);

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // line state
  logic [255:0] line_valid;
  logic [3:0]   line_count [256];
  logic [255:0] line_zero;
  logic [255:0] line_one;
  logic [255:0] line_increment;
  logic [255:0] line_decrement;
  logic [255:0] line_allocate;
  logic [255:0] line_done;

  // stage 2, compare of the array words
  logic         s2_valid;
  logic [8:0]   s2_bx;
  logic [8:0]   s2_by;
  logic [2:0]   s2_slot;
  logic         s2_row_first;
  logic         s2_row_last;
  logic [5:0]   s2_set;
  logic [11:0]  s2_tag;
  logic [3:0]   s2_forward;
  logic [3:0]   s2_equal;

  // stage 3, way choice
  logic         s3_valid;
  logic [8:0]   s3_bx;
  logic [8:0]   s3_by;
  logic [2:0]   s3_slot;
  logic         s3_row_first;
  logic         s3_row_last;
  logic [5:0]   s3_set;
  logic [11:0]  s3_tag;
  logic [3:0]   s3_equal;
  logic [3:0]   s3_line_valid;
  logic [3:0]   s3_line_free;
  logic [3:0]   s3_hit_ways;
  logic         s3_hit;
  logic [1:0]   s3_hit_way;
  logic [3:0]   s3_invalid_ways;
  logic [2:0]   s3_choice;
  logic [1:0]   s3_allocate_way;
  logic         s3_can_allocate;
  logic         s3_go;
  logic         s3_allocate;
  logic [1:0]   s3_way;
  logic         hold;
  logic         previous_miss;

  // stage 2 against stage 3
  logic         same_set_23;
  logic         same_block_23;

  // flags of the set entering stage 3
  logic [7:0]   flag_line [4];
  logic [3:0]   flag_increment;
  logic [3:0]   flag_allocate;
  logic [3:0]   flag_decrement;
  logic [3:0]   flag_done;
  logic [3:0]   flag_filling;
  logic [3:0]   flag_zero;
  logic [3:0]   flag_valid;
  logic [3:0]   flag_free;
  logic [3:0]   s3_line_filling;
  logic [7:0]   held_line [4];
  logic [3:0]   held_decrement;
  logic [3:0]   held_done;
  logic [3:0]   held_filling;
  logic [3:0]   held_zero;
  logic [3:0]   held_free;

  // tag arrays
  logic         lookup_accept;
  logic [5:0]   lookup_set;
  logic         tag_read;
  logic [5:0]   tag_address;
  logic [27:0]  tag_write_data;
  logic [3:0]   tag_enable;
  logic [3:0]   tag_write;
  logic [27:0]  tag_word [4];

  // ==========================================================================
  // Tag arrays
  // ==========================================================================

  assign lookup_set = {lookup_by[2:0], lookup_bx[2:0]};
  assign lookup_ready = rst_n & !job_clear & (!s3_valid | s3_hit);
  assign lookup_accept = lookup_valid & lookup_ready;

  // Stage 1 is the lookup at the port, whose set goes to the arrays. A held
  // stage 2 reads its set again, so its word never relies on the array
  // output holding while the pipeline waits. Nothing is written then.
  assign tag_read = hold ? s2_valid : lookup_accept;

  always_comb begin
    if (s3_allocate) begin
      tag_address = s3_set;
    end
    else if (hold) begin
      tag_address = s2_set;
    end
    else begin
      tag_address = lookup_set;
    end
  end

  assign tag_write_data = {16'd0, s3_tag};

  for (genvar way = 0; way < 4; way++) begin : g_tag_enable
    assign tag_write[way] = s3_allocate & (s3_allocate_way == 2'(way));
    assign tag_enable[way] = tag_write[way] | tag_read;
  end

  dwp_sram_tag tag_0 (
    .clk          (clk),
    .chip_enable  (tag_enable[0]),
    .write_enable (tag_write[0]),
    .address      (tag_address),
    .write_data   (tag_write_data),
    .read_data    (tag_word[0])
  );

  dwp_sram_tag tag_1 (
    .clk          (clk),
    .chip_enable  (tag_enable[1]),
    .write_enable (tag_write[1]),
    .address      (tag_address),
    .write_data   (tag_write_data),
    .read_data    (tag_word[1])
  );

  dwp_sram_tag tag_2 (
    .clk          (clk),
    .chip_enable  (tag_enable[2]),
    .write_enable (tag_write[2]),
    .address      (tag_address),
    .write_data   (tag_write_data),
    .read_data    (tag_word[2])
  );

  dwp_sram_tag tag_3 (
    .clk          (clk),
    .chip_enable  (tag_enable[3]),
    .write_enable (tag_write[3]),
    .address      (tag_address),
    .write_data   (tag_write_data),
    .read_data    (tag_word[3])
  );

  // ==========================================================================
  // Stage 2 compare
  // ==========================================================================

  assign s2_set = {s2_by[2:0], s2_bx[2:0]};
  assign s2_tag = {s2_by[8:3], s2_bx[8:3]};

  // A line allocated by stage 3 in this cycle replaces the word just read.
  // The lookup behind stage 2 needs no forward, because it is not accepted
  // in a cycle that writes a tag.
  for (genvar way = 0; way < 4; way++) begin : g_stage2
    assign s2_forward[way] = s3_allocate & same_set_23 & (s3_allocate_way == 2'(way));
    assign s2_equal[way] = s2_forward[way] ? same_block_23 : (tag_word[way][11:0] == s2_tag);
  end

  // ==========================================================================
  // Stage 3 way choice
  // ==========================================================================

  assign s3_set = {s3_by[2:0], s3_bx[2:0]};
  assign s3_tag = {s3_by[8:3], s3_bx[8:3]};

  assign s3_hit_ways = s3_equal & s3_line_valid;
  assign s3_hit = |s3_hit_ways;
  assign s3_invalid_ways = ~s3_line_valid;

  // At most one way hits, because a set never holds a tag twice.
  assign s3_hit_way = {s3_hit_ways[3] | s3_hit_ways[2], s3_hit_ways[3] | s3_hit_ways[1]};

  // lowest invalid way, else lowest free way
  assign s3_choice = (|s3_invalid_ways) ? s3_invalid_ways[2:0] : s3_line_free[2:0];
  assign s3_allocate_way = s3_choice[0] ? 2'd0 : (s3_choice[1] ? 2'd1 : (s3_choice[2] ? 2'd2 : 2'd3));

  // An invalid line is never filling and its count is zero, so it is free.
  assign s3_can_allocate = |s3_line_free;
  assign s3_go = s3_valid & (s3_hit | (s3_can_allocate & miss_ready));
  assign s3_allocate = s3_go & !s3_hit;
  assign s3_way = s3_hit ? s3_hit_way : s3_allocate_way;
  assign hold = s3_valid & !s3_go;

  // ==========================================================================
  // Line flags for stage 3
  // ==========================================================================

  // The flags of the set that stage 3 will hold next cycle are formed from
  // the line state and this cycle's updates, so stage 3 starts from flops.
  // Both candidate sets are looked up from flops, and hold only picks one
  // at the end, which keeps the line state muxes out of the lookup loop. A
  // held stage 3 takes no count, so its flags see only retires and fills.
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      flag_line[way] = {s2_set, 2'(way)};
      flag_increment[way] = s3_go & same_set_23 & (s3_way == 2'(way));
      flag_allocate[way] = flag_increment[way] & !s3_hit;
      flag_decrement[way] = retire_valid & (retire_line == flag_line[way]);
      flag_done[way] = fill_done_valid & (fill_done_line == flag_line[way]);
      flag_filling[way] = (line_filling[flag_line[way]] & !flag_done[way]) | flag_allocate[way];
      flag_zero[way] = !flag_increment[way] & (line_zero[flag_line[way]] | (line_one[flag_line[way]] & flag_decrement[way]));
      flag_valid[way] = line_valid[flag_line[way]] | flag_allocate[way];
      flag_free[way] = flag_zero[way] & !flag_filling[way];
    end
  end

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      held_line[way] = {s3_set, 2'(way)};
      held_decrement[way] = retire_valid & (retire_line == held_line[way]);
      held_done[way] = fill_done_valid & (fill_done_line == held_line[way]);
      held_filling[way] = s3_line_filling[way] & !held_done[way];
      held_zero[way] = line_zero[held_line[way]] | (line_one[held_line[way]] & held_decrement[way]);
      held_free[way] = held_zero[way] & !held_filling[way];
    end
  end

  // ==========================================================================
  // Pipeline registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n || job_clear) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end
    else if (!hold) begin
      s2_valid <= lookup_accept;
      s3_valid <= s2_valid;
    end
  end

  // stage payloads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_bx <= 9'd0;
      s2_by <= 9'd0;
      s2_slot <= 3'd0;
      s2_row_first <= 1'b0;
      s2_row_last <= 1'b0;
      s3_bx <= 9'd0;
      s3_by <= 9'd0;
      s3_slot <= 3'd0;
      s3_row_first <= 1'b0;
      s3_row_last <= 1'b0;
      s3_equal <= 4'd0;
    end
    else if (!hold) begin
      s2_bx <= lookup_bx;
      s2_by <= lookup_by;
      s2_slot <= lookup_slot;
      s2_row_first <= lookup_row_first;
      s2_row_last <= lookup_row_last;
      s3_bx <= s2_bx;
      s3_by <= s2_by;
      s3_slot <= s2_slot;
      s3_row_first <= s2_row_first;
      s3_row_last <= s2_row_last;
      s3_equal <= s2_equal;
    end
  end

  // stage 3 line flags
  always_ff @(posedge clk) begin
    if (!rst_n || job_clear) begin
      s3_line_valid <= 4'd0;
      s3_line_filling <= 4'd0;
      s3_line_free <= 4'd0;
    end
    else if (hold) begin
      s3_line_filling <= held_filling;
      s3_line_free <= held_free;
    end
    else begin
      s3_line_valid <= flag_valid;
      s3_line_filling <= flag_filling;
      s3_line_free <= flag_free;
    end
  end

  // pair compare
  always_ff @(posedge clk) begin
    if (!rst_n || job_clear) begin
      same_set_23 <= 1'b0;
      same_block_23 <= 1'b0;
    end
    else if (!hold) begin
      same_set_23 <= (lookup_set == s2_set);
      same_block_23 <= (lookup_bx == s2_bx) & (lookup_by == s2_by);
    end
  end

  // ==========================================================================
  // Line state
  // ==========================================================================

  always_comb begin
    line_increment = '0;
    line_decrement = '0;
    line_done = '0;
    line_increment[{s3_set, s3_way}] = s3_go;
    line_decrement[retire_line] = retire_valid;
    line_done[fill_done_line] = fill_done_valid;
    line_allocate = s3_hit ? '0 : line_increment;
    for (int line = 0; line < 256; line++) begin
      line_zero[line] = (line_count[line] == 4'd0);
      line_one[line] = (line_count[line] == 4'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || job_clear) begin
      line_valid <= '0;
      line_filling <= '0;
    end
    else begin
      line_valid <= line_valid | line_allocate;
      line_filling <= (line_filling & ~line_done) | line_allocate;
    end
  end

  // A gain and a loss of one count in one cycle cancel.
  always_ff @(posedge clk) begin
    for (int line = 0; line < 256; line++) begin
      if (!rst_n || job_clear) begin
        line_count[line] <= 4'd0;
      end
      else if (line_increment[line] & !line_decrement[line]) begin
        line_count[line] <= line_count[line] + 4'd1;
      end
      else if (line_decrement[line] & !line_increment[line]) begin
        line_count[line] <= line_count[line] - 4'd1;
      end
    end
  end

  // ==========================================================================
  // Results and misses
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n || job_clear) begin
      result_valid <= 1'b0;
      result_slot <= 3'd0;
      result_set <= 6'd0;
      result_way <= 2'd0;
    end
    else begin
      result_valid <= s3_go;
      result_slot <= s3_slot;
      result_set <= s3_set;
      result_way <= s3_way;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || job_clear) begin
      previous_miss <= 1'b0;
    end
    else if (s3_go) begin
      previous_miss <= !s3_hit;
    end
  end

  // A burst takes consecutive misses of one box row. It closes at a hit
  // inside the row and at the last block of the row.
  assign miss_valid = s3_valid & !s3_hit & s3_can_allocate;
  assign miss_line = {s3_set, s3_allocate_way};
  assign miss_bx = s3_bx;
  assign miss_by = s3_by;
  assign miss_merge = !s3_row_first & previous_miss;
  assign miss_close = s3_go & (s3_hit ? (previous_miss & !s3_row_first) : s3_row_last);

endmodule
