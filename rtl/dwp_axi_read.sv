// ============================================================================
// dwp_axi_read.sv      Miss queue, burst merging and AXI4 read master
// ============================================================================

module dwp_axi_read (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         next_rst_n,
  input  logic         power_rst_n,
  input  logic         job_clear,
  input  logic         job_abort,
  input  logic         scan_enable,

  input  logic [33:0]  cfg_src_base,
  input  logic [9:0]   cfg_src_stride,
  input  logic [3:0]   cfg_arcache,
  input  logic [2:0]   cfg_arprot,
  input  logic [3:0]   cfg_arqos,
  input  logic [2:0]   cfg_arid_high,
  input  logic         cfg_epoch,

  input  logic         miss_valid,
  output logic         miss_ready,
  input  logic [7:0]   miss_line,
  input  logic [8:0]   miss_bx,
  input  logic [8:0]   miss_by,
  input  logic         miss_merge,
  input  logic         miss_close,

  output logic [3:0]   m_axi_arid,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arlock,
  output logic [3:0]   m_axi_arcache,
  output logic [2:0]   m_axi_arprot,
  output logic [3:0]   m_axi_arqos,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [3:0]   m_axi_rid,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  output logic         beat_valid,
  output logic [7:0]   beat_line,
  output logic [1:0]   beat_index,
  output logic [127:0] beat_data,
  output logic         axi_error_pulse,
  output logic         read_idle
);

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // miss queue
  logic [7:0]   queue_line  [4];
  logic [8:0]   queue_bx    [4];
  logic [8:0]   queue_by    [4];
  logic [3:0]   queue_merge;
  logic [3:0]   queue_close;
  logic [3:0]   queue_block;
  logic [1:0]   queue_write;
  logic [1:0]   queue_read;
  logic [2:0]   queue_count;
  logic         queue_full;
  logic         push_miss;
  logic         close_alone;
  logic         push_token;
  logic         close_tail;
  logic         queue_push;
  logic         queue_pop;

  // address pipeline
  logic         pick_valid;
  logic         pick_load;
  logic [8:0]   pick_bx;
  logic [8:0]   pick_by;
  logic [7:0]   pick_line;
  logic         pick_merge;
  logic         pick_close;
  logic         pick_block;
  logic         multiply_valid;
  logic         multiply_load;
  logic [18:0]  multiply_product;
  logic [33:0]  multiply_base;
  logic         multiply_base_carry;
  logic [9:0]   base_low;
  logic [33:0]  address_sum;
  logic [33:0]  address_carry;
  logic [7:0]   multiply_line;
  logic         multiply_merge;
  logic         multiply_close;
  logic         multiply_block;
  logic         address_valid;
  logic         address_load;
  logic [33:0]  address_block_address;
  logic [7:0]   address_line;
  logic         address_merge;
  logic         address_close;
  logic         address_block;

  // open burst
  logic         open_valid;
  logic [33:0]  open_address;
  logic [5:0]   open_set;
  logic [15:0]  open_ways;
  logic [2:0]   open_count;
  logic         open_closed;
  logic [5:0]   open_last_low;
  logic         open_done;
  logic         entry_block;
  logic         extend;
  logic         push_needed;
  logic         push_burst;
  logic         builder_accept;

  // address channel
  logic         issue_ready;
  logic         issue_taken;
  logic         stale;

  // burst table, 16 bursts in order
  logic [4:0]   table_tail;
  logic [4:0]   table_issue;
  logic [4:0]   table_head;
  logic         table_full;
  wire  [95:0]  table_set;
  wire  [255:0] table_ways;
  wire  [47:0]  table_count;
  logic [4:0]   head_after;
  logic [5:0]   head_set;
  logic [15:0]  head_ways;
  logic [2:0]   head_count;
  logic [5:0]   after_set;
  logic [1:0]   after_way;
  logic         outstanding_next;

  // read data
  logic         r_accept;
  logic         r_error;
  logic [127:0] r_data;
  logic         r_ready;
  logic         beat_accept;
  logic [4:0]   beat_count;
  logic [2:0]   beat_block;
  logic         beat_last;
  logic         block_end;
  logic         burst_end;
  logic [4:0]   head_next;
  logic [2:0]   step_block;
  logic [7:0]   stay_line;
  logic [7:0]   step_line;
  logic [7:0]   after_line;
  logic [7:0]   block_line;
  logic         block_last;

  // ==========================================================================
  // Miss queue
  // ==========================================================================

  // A close without a miss is queued as a token so that it stays behind the
  // misses before it. With the queue full it marks the youngest entry.
  assign queue_full = (queue_count == 3'd4);
  assign miss_ready = job_abort | !queue_full;
  assign push_miss = miss_valid & !queue_full & !job_abort;
  assign close_alone = miss_close & !push_miss & !job_abort;
  assign push_token = close_alone & !queue_full;
  assign close_tail = close_alone & queue_full;
  assign queue_push = push_miss | push_token;
  assign queue_pop = (queue_count != 3'd0) & pick_load;

  always_ff @(posedge clk) begin
    if (!rst_n || job_clear || job_abort) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 3'd0;
    end
    else begin
      if (queue_push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      if (queue_push & !queue_pop) begin
        queue_count <= queue_count + 3'd1;
      end
      else if (queue_pop & !queue_push) begin
        queue_count <= queue_count - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int entry = 0; entry < 4; entry++) begin
        queue_line[entry] <= 8'd0;
        queue_bx[entry] <= 9'd0;
        queue_by[entry] <= 9'd0;
      end
      queue_merge <= 4'd0;
      queue_close <= 4'd0;
      queue_block <= 4'd0;
    end
    else if (queue_push) begin
      queue_line[queue_write] <= miss_line;
      queue_bx[queue_write] <= miss_bx;
      queue_by[queue_write] <= miss_by;
      queue_merge[queue_write] <= miss_merge & push_miss;
      queue_close[queue_write] <= miss_close;
      queue_block[queue_write] <= push_miss;
    end
    else if (close_tail) begin
      queue_close[queue_write - 2'd1] <= 1'b1;
    end
  end

  // ==========================================================================
  // Address pipeline
  // ==========================================================================

  // queue head, then by * stride beside base + bx, then their sum. The
  // carry of base + bx out of bit 8 is added in the last stage with the
  // product, so the middle stage adds only nine bits.
  assign pick_load = !pick_valid | multiply_load;
  assign multiply_load = !multiply_valid | address_load;
  assign address_load = !address_valid | builder_accept;

  always_ff @(posedge clk) begin
    if (!rst_n || job_clear || job_abort) begin
      pick_valid <= 1'b0;
      pick_bx <= 9'd0;
      pick_by <= 9'd0;
      pick_line <= 8'd0;
      pick_merge <= 1'b0;
      pick_close <= 1'b0;
      pick_block <= 1'b0;
    end
    else if (pick_load) begin
      pick_valid <= queue_pop;
      pick_bx <= queue_bx[queue_read];
      pick_by <= queue_by[queue_read];
      pick_line <= queue_line[queue_read];
      pick_merge <= queue_merge[queue_read];
      pick_close <= queue_close[queue_read];
      pick_block <= queue_block[queue_read];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || job_clear || job_abort) begin
      multiply_valid <= 1'b0;
      multiply_product <= 19'd0;
      multiply_base <= 34'd0;
      multiply_base_carry <= 1'b0;
      multiply_line <= 8'd0;
      multiply_merge <= 1'b0;
      multiply_close <= 1'b0;
      multiply_block <= 1'b0;
    end
    else if (multiply_load) begin
      multiply_valid <= pick_valid;
      multiply_product <= pick_by * cfg_src_stride;
      multiply_base <= {cfg_src_base[33:9], base_low[8:0]};
      multiply_base_carry <= base_low[9];
      multiply_line <= pick_line;
      multiply_merge <= pick_merge;
      multiply_close <= pick_close;
      multiply_block <= pick_block;
    end
  end

  assign base_low = {1'b0, cfg_src_base[8:0]} + {1'b0, pick_bx};

  // base, product and carry, reduced to a pair before the add
  assign address_sum = multiply_base ^ 34'(multiply_product) ^ {24'd0, multiply_base_carry, 9'd0};
  assign address_carry = {(multiply_base[32:0] & 33'(multiply_product)) | (multiply_base[32:0] & {23'd0, multiply_base_carry, 9'd0}) | (33'(multiply_product) & {23'd0, multiply_base_carry, 9'd0}), 1'b0};

  always_ff @(posedge clk) begin
    if (!rst_n || job_clear || job_abort) begin
      address_valid <= 1'b0;
      address_block_address <= 34'd0;
      address_line <= 8'd0;
      address_merge <= 1'b0;
      address_close <= 1'b0;
      address_block <= 1'b0;
    end
    else if (address_load) begin
      address_valid <= multiply_valid;
      address_block_address <= address_sum + address_carry;
      address_line <= multiply_line;
      address_merge <= multiply_merge;
      address_close <= multiply_close;
      address_block <= multiply_block;
    end
  end

  // ==========================================================================
  // Burst builder
  // ==========================================================================

  // The open burst is complete when closed, at eight blocks, or when its
  // next block would start a 4 KB page.
  assign open_done = open_closed | (open_count == 3'd7) | (open_last_low == 6'h3f);
  assign entry_block = address_valid & address_block;
  assign extend = entry_block & address_merge & open_valid & !open_done;
  assign push_needed = open_valid & (open_done | (entry_block & !extend));
  assign push_burst = push_needed & issue_ready & !table_full & !job_abort;
  assign builder_accept = address_valid & (!address_block | extend | !open_valid | push_burst);

  always_ff @(posedge clk) begin
    if (!rst_n || job_clear || job_abort) begin
      open_valid <= 1'b0;
      open_address <= 34'd0;
      open_set <= 6'd0;
      open_ways <= 16'd0;
      open_count <= 3'd0;
      open_closed <= 1'b0;
      open_last_low <= 6'd0;
    end
    else if (builder_accept & entry_block & !extend) begin
      open_valid <= 1'b1;
      open_address <= address_block_address;
      open_set <= address_line[7:2];
      open_ways <= {14'd0, address_line[1:0]};
      open_count <= 3'd0;
      open_closed <= address_close;
      open_last_low <= address_block_address[5:0];
    end
    else if (builder_accept & extend) begin
      for (int block = 1; block < 8; block++) begin
        if (open_count == 3'(block - 1)) begin
          open_ways[2 * block +: 2] <= address_line[1:0];
        end
      end
      open_count <= open_count + 3'd1;
      open_closed <= address_close;
      open_last_low <= open_last_low + 6'd1;
    end
    else begin
      if (push_burst) begin
        open_valid <= 1'b0;
      end
      if (builder_accept & address_close) begin
        open_closed <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Address channel
  // ==========================================================================

  dwp_axi_port #(
    .BURSTS (16)
  ) u_port (
    .clk           (clk),
    .power_rst_n   (power_rst_n),
    .core_rst_n    (rst_n),
    .next_rst_n    (next_rst_n),
    .issue_valid   (push_burst),
    .issue_ready   (issue_ready),
    .issue_taken   (issue_taken),
    .issue_id      ({cfg_arid_high, cfg_epoch}),
    .issue_address ({open_address, 6'd0}),
    .issue_length  ({3'd0, open_count, 2'b11}),
    .issue_cache   (cfg_arcache),
    .issue_prot    (cfg_arprot),
    .issue_qos     (cfg_arqos),
    .stale         (stale),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arlock  (m_axi_arlock),
    .m_axi_arcache (m_axi_arcache),
    .m_axi_arprot  (m_axi_arprot),
    .m_axi_arqos   (m_axi_arqos),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rlast   (m_axi_rlast)
  );

  // ==========================================================================
  // Burst table
  // ==========================================================================

  // Head is the burst receiving beats, issue the next one to pass the
  // address channel and tail the next free entry.
  assign table_full = (table_tail[4] != table_head[4]) & (table_tail[3:0] == table_head[3:0]);

  always_ff @(posedge clk) begin
    if (!rst_n || job_clear) begin
      table_tail <= 5'd0;
      table_issue <= 5'd0;
    end
    else begin
      if (push_burst) begin
        table_tail <= table_tail + 5'd1;
      end
      if (issue_taken) begin
        table_issue <= table_issue + 5'd1;
      end
    end
  end

  for (genvar entry = 0; entry < 16; entry++) begin : g_table
    logic        entry_enable;
    logic        entry_clock;
    logic [5:0]  entry_set;
    logic [15:0] entry_ways;
    logic [2:0]  entry_count;

    assign entry_enable = (push_burst & (table_tail[3:0] == 4'(entry))) | !rst_n;

    dwp_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_enable),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (!rst_n) begin
        entry_set <= 6'd0;
        entry_ways <= 16'd0;
        entry_count <= 3'd0;
      end
      else begin
        entry_set <= open_set;
        entry_ways <= open_ways;
        entry_count <= open_count;
      end
    end

    assign table_set[6 * entry +: 6] = entry_set;
    assign table_ways[16 * entry +: 16] = entry_ways;
    assign table_count[3 * entry +: 3] = entry_count;
  end

  // The head entry and the one after it are read in parallel, so the
  // line of the next beat is ready before the head moves.
  assign head_after = table_head + 5'd1;
  assign head_set = table_set[6 * table_head[3:0] +: 6];
  assign head_ways = table_ways[16 * table_head[3:0] +: 16];
  assign head_count = table_count[3 * table_head[3:0] +: 3];
  assign after_set = table_set[6 * head_after[3:0] +: 6];
  assign after_way = table_ways[16 * head_after[3:0] +: 2];

  // ==========================================================================
  // Read data
  // ==========================================================================

  // Beats are routed by count, so rid[3:1] is not used and rlast only
  // closes a burst in the port stage's count. Whether a beat is used is
  // decided as it is captured: a beat of another epoch, one taken in the
  // stale window or one with no burst outstanding is dropped. The fill strobe
  // then starts from a flop with no compare after it. The epoch only changes
  // at a job start, when no burst of the job is outstanding.
  assign m_axi_rready = r_ready & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_ready <= 1'b0;
      r_error <= 1'b0;
      r_data <= 128'd0;
    end
    else begin
      r_ready <= 1'b1;
      r_error <= m_axi_rresp[1];
      r_data <= m_axi_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || job_clear) begin
      r_accept <= 1'b0;
    end
    else begin
      r_accept <= m_axi_rvalid & m_axi_rready & (m_axi_rid[0] == cfg_epoch) & !stale & outstanding_next;
    end
  end

  assign beat_accept = r_accept;
  assign beat_block = beat_count[4:2];
  assign block_end = beat_accept & (beat_count[1:0] == 2'b11);
  assign beat_last = block_last & (beat_count[1:0] == 2'b11);
  assign burst_end = beat_accept & beat_last;
  assign head_next = burst_end ? head_after : table_head;

  always_ff @(posedge clk) begin
    if (!rst_n || job_clear) begin
      beat_count <= 5'd0;
      table_head <= 5'd0;
    end
    else if (beat_accept) begin
      if (beat_last) begin
        beat_count <= 5'd0;
        table_head <= head_after;
      end
      else begin
        beat_count <= beat_count + 5'd1;
      end
    end
  end

  // Block line of the next cycle
  assign step_block = beat_block + 3'd1;
  assign stay_line = {head_set[5:3], head_set[2:0] + beat_block, head_ways[2 * beat_block +: 2]};
  assign step_line = {head_set[5:3], head_set[2:0] + step_block, head_ways[2 * step_block +: 2]};
  assign after_line = {after_set, after_way};

  // The line and the last-block flag of the beat are formed a cycle ahead
  // and held in flops, so the fill, the bank address and the forwarding
  // compare start from registers. The outstanding flag is formed in the same
  // way and folded into the captured beat. Both are formed again every
  // cycle, because a burst pushed into the head entry only becomes
  // outstanding after the cycle that reads it here. The last-block flag is
  // used only on a block's fourth beat, which never directly follows a
  // change of block, so it is taken from the current block.
  always_ff @(posedge clk) begin
    if (!rst_n || job_clear) begin
      block_line <= 8'd0;
      block_last <= 1'b0;
    end
    else begin
      if (burst_end) begin
        block_line <= after_line;
      end
      else if (block_end) begin
        block_line <= step_line;
      end
      else begin
        block_line <= stay_line;
      end
      block_last <= (beat_block == head_count);
    end
  end

  assign outstanding_next = issue_taken ? (head_next != table_issue + 5'd1) : (head_next != table_issue);

  assign beat_valid = beat_accept;
  assign beat_line = block_line;
  assign beat_index = beat_count[1:0];
  assign beat_data = r_data;
  assign axi_error_pulse = beat_accept & r_error;

  assign read_idle = (table_head == table_tail) & (queue_count == 3'd0) & !pick_valid & !multiply_valid & !address_valid & !open_valid;

endmodule
