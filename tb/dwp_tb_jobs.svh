// ============================================================================
// dwp_tb_jobs.svh      Job programming, expectations and end checks
// ============================================================================

// ----------------------------------------------------------------------------
// Job set-up
// ----------------------------------------------------------------------------

function automatic job_t make_job(longint base, int width, int height, int stride,
                                  int tiles_x, int tiles_y, logic [7:0] border, int attr);
  job_t job;
  job.base    = base & ADDRESS_MASK & ~longint'(63);
  job.width   = width;
  job.height  = height;
  job.stride  = stride;
  job.tiles_x = tiles_x;
  job.tiles_y = tiles_y;
  job.border  = border;
  job.attr    = attr;
  for (int n = 0; n < 9; n++)
    job.h[n] = 0;
  job.h[8] = q30(1.0);
  return job;
endfunction

function automatic void job_registers(job_t job, output logic [11:0] address [16], output logic [31:0] value [16]);
  address[0] = REG_SRC_BASE_LO;
  value[0]   = job.base[31:0];
  address[1] = REG_SRC_BASE_HI;
  value[1]   = {24'h0, job.base[39:32]};
  address[2] = REG_SRC_SIZE;
  value[2]   = {6'h0, 10'(job.height), 6'h0, 10'(job.width)};
  address[3] = REG_SRC_STRIDE;
  value[3]   = {22'h0, 10'(job.stride)};
  address[4] = REG_OUT_SIZE;
  value[4]   = {7'h0, 9'(job.tiles_y), 7'h0, 9'(job.tiles_x)};
  address[5] = REG_BORDER;
  value[5]   = {24'h0, 8'(job.border)};
  address[6] = REG_AXI_ATTR;
  value[6]   = {17'h0, 15'(job.attr)};
  for (int n = 0; n < 9; n++) begin
    address[7 + n] = REG_H00 + 12'(4 * n);
    value[7 + n]   = job.h[n];
  end
endfunction

task automatic program_job_body(job_t job);
  logic [11:0] address [16];
  logic [31:0] value [16];
  job_registers(job, address, value);
  for (int n = 0; n < 16; n++)
    apb_write(address[n], value[n]);
endtask

// Fills the row queue with every row of the job in stream order.
task automatic expect_job(job_t job);
  tile_t tile;
  row_t  row;
  expected_refused = 0;
  expected_window  = 0;
  job_tiles        = job.tiles_x * job.tiles_y;
  expected_rows.delete();
  for (int ty = 0; ty < job.tiles_y; ty++)
    for (int tx = 0; tx < job.tiles_x; tx++) begin
      compute_tile(job, texture, tx, ty, tile);
      expected_refused += tile.refused;
      expected_window  += tile.window_groups;
      for (int j = 0; j < 16; j++) begin
        row.tile_x = tx[7:0];
        row.tile_y = ty[7:0];
        row.row    = j[3:0];
        row.data   = tile.rows[j];
        expected_rows.push_back(row);
      end
    end
endtask

// Takes the job as running, ahead of the write of CTRL.START.
task automatic begin_job(job_t job);
  expect_job(job);
  mark_running(job);
endtask

task automatic mark_running(job_t job);
  running_job       = job;
  job_running       = 1;
  job_count++;
  job_error_beats   = error_beats;
  rows_of_job       = 0;
  first_valid_cycle = -1;
endtask

task automatic start_job_body(job_t job);
  begin_job(job);
  apb_write(REG_CTRL, 32'h1);
  job_start_cycle = apb_complete_cycle;
  apb_expect(REG_STATUS, STATUS_BUSY, STATUS_BUSY | STATUS_CORE_RESET);
endtask

// ----------------------------------------------------------------------------
// Job commands
// ----------------------------------------------------------------------------

// The runs hand job steps to one process, so that each step's code exists
// once in the built bench rather than at every call.
typedef enum {COMMAND_PROGRAM, COMMAND_START, COMMAND_FINISH, COMMAND_ABORTED} command_t;

typedef struct {
  command_t command;
  job_t     job;
  string    what;
  bit       expect_error;
} job_request_t;

job_request_t job_requests [$];
int           job_issued;
int           job_completed;
event         job_posted;
event         job_done;

task automatic job_command(command_t command, job_t job, string what, bit expect_error);
  job_request_t request;
  int           ticket;
  request.command      = command;
  request.job          = job;
  request.what         = what;
  request.expect_error = expect_error;
  job_requests.push_back(request);
  job_issued++;
  ticket = job_issued;
  -> job_posted;
  while (job_completed < ticket)
    @(job_done);
endtask

task automatic program_job(job_t job);
  job_command(COMMAND_PROGRAM, job, "", 0);
endtask

task automatic run_job(job_t job);
  job_command(COMMAND_PROGRAM, job, "", 0);
  job_command(COMMAND_START, job, "", 0);
endtask

task automatic finish_job(string what, bit expect_error = 0);
  job_t job;
  job_command(COMMAND_FINISH, job, what, expect_error);
endtask

task automatic finish_aborted(string what);
  job_t job;
  job_command(COMMAND_ABORTED, job, what, 0);
endtask

// ----------------------------------------------------------------------------
// Job end
// ----------------------------------------------------------------------------

task automatic wait_irq(longint timeout_cycles, string what);
  longint limit;
  limit = clk_cycle + timeout_cycles;
  while (irq !== 1'b1) begin
    @(posedge pclk);
    if (clk_cycle > limit)
      fail($sformatf("%s: no interrupt after %0d cycles (%0d rows left, %0d bursts outstanding)",
                     what, timeout_cycles, expected_rows.size(), bursts.size()));
  end
endtask

task automatic wait_clk(longint cycles);
  repeat (cycles) @(posedge clk);
endtask

// A set that holds at most four blocks of the whole job never evicts, so each
// of its blocks is read exactly once, and no block outside the boxes is read.
task automatic check_reads(job_t job, string what);
  int     set_blocks [64];
  int     read_count [longint];
  tile_t  tile;
  longint key;
  int     bx;
  int     by;
  foreach (set_blocks[s])
    set_blocks[s] = 0;
  for (int ty = 0; ty < job.tiles_y; ty++)
    for (int tx = 0; tx < job.tiles_x; tx++) begin
      plan_tile(job, tx, ty, tile);
      if (tile.refused || tile.empty)
        continue;
      for (int y = tile.by0; y <= tile.by1; y++)
        for (int x = tile.bx0; x <= tile.bx1; x++)
          if (!read_count.exists(longint'(y) * 1024 + x)) begin
            read_count[longint'(y) * 1024 + x] = 0;
            set_blocks[((y & 7) << 3) | (x & 7)]++;
          end
    end
  foreach (reads[n])
    if (reads[n].job == job_count)
      for (int b = 0; b < reads[n].blocks; b++) begin
        key = longint'(reads[n].by) * 1024 + reads[n].bx + b;
        if (!read_count.exists(key))
          fail($sformatf("%s: block %0d,%0d read, outside every box", what, reads[n].bx + b, reads[n].by));
        else
          read_count[key]++;
      end
  foreach (read_count[k]) begin
    bx = int'(k % 1024);
    by = int'(k / 1024);
    if (set_blocks[((by & 7) << 3) | (bx & 7)] <= 4 && read_count[k] != 1)
      fail($sformatf("%s: block %0d,%0d read %0d times, its set never needs eviction", what, bx, by, read_count[k]));
  end
endtask

// Checks the registers of a job that ran to its end, clears its interrupt and
// adds its cycles to the throughput count.
task automatic finish_job_body(string what, bit expect_error);
  logic [31:0] status;
  logic [31:0] value;
  longint      cycles;
  bit          axi_error;
  wait_irq(200000, what);
  if (expected_rows.size() != 0)
    fail($sformatf("%s: interrupt with %0d rows still expected", what, expected_rows.size()));
  if (bursts.size() != 0 || r_busy)
    fail($sformatf("%s: job ended with %0d bursts outstanding", what, bursts.size()));
  axi_error = error_beats != job_error_beats;
  if (expect_error && !axi_error)
    fail($sformatf("%s: no error beat was returned", what));
  apb_read(REG_STATUS, status);
  if (status !== (axi_error ? STATUS_AXI_ERROR : 0))
    fail($sformatf("%s: STATUS %h at job end, AXI error beats %0d", what, status, error_beats - job_error_beats));
  apb_expect(REG_IRQ_STATUS, IRQ_DONE | (axi_error ? IRQ_ERROR : 0));
  apb_read(REG_REFUSED, value);
  if (value !== ((expected_refused > 65535) ? 65535 : expected_refused))
    fail($sformatf("%s: REFUSED %0d, expected %0d", what, value, expected_refused));
  apb_read(REG_WINDOW, value);
  if (value !== ((expected_window > 65535) ? 65535 : expected_window))
    fail($sformatf("%s: WINDOW %0d, expected %0d", what, value, expected_window));
  apb_write(REG_IRQ_STATUS, 32'h3);
  apb_expect(REG_IRQ_STATUS, 0);
  if (irq !== 1'b0)
    fail($sformatf("%s: irq high after IRQ_STATUS was cleared", what));
  check_reads(running_job, what);
  job_running = 0;
  cycles = last_row_cycle - job_start_cycle;
  perf_cycles += cycles;
  perf_tiles  += job_tiles;
  note($sformatf("%s: %0d tiles in %0d cycles, %0.2f a tile, refused %0d, window %0d, %0d blocks read",
                 what, job_tiles, cycles, real'(cycles) / job_tiles, expected_refused, expected_window, blocks_of_job(job_count)));
endtask

// Waits for the interrupt of an aborted job and checks what the abort leaves.
task automatic finish_aborted_body(string what);
  wait_irq(200000, what);
  if (bursts.size() != 0 || r_busy)
    fail($sformatf("%s: abort ended with %0d bursts outstanding", what, bursts.size()));
  apb_expect(REG_STATUS, STATUS_ABORTED, STATUS_BUSY | STATUS_CORE_RESET | STATUS_ABORTED);
  apb_expect(REG_IRQ_STATUS, IRQ_DONE, IRQ_DONE);
  apb_write(REG_IRQ_STATUS, 32'h3);
  note($sformatf("%s: aborted after %0d of %0d rows", what, rows_of_job, job_tiles * 16));
  expected_rows.delete();
  job_running = 0;
endtask

always begin : job_driver
  job_request_t request;
  begin
    if (job_requests.size() == 0)
      @(job_posted);
    request = job_requests.pop_front();
    case (request.command)
      COMMAND_PROGRAM: program_job_body(request.job);
      COMMAND_START:   start_job_body(request.job);
      COMMAND_FINISH:  finish_job_body(request.what, request.expect_error);
      COMMAND_ABORTED: finish_aborted_body(request.what);
    endcase
    job_completed++;
    -> job_done;
  end
end

// Waits until the responder has returned every beat, then a while longer.
task automatic wait_quiet(longint cycles, string what);
  longint limit;
  limit = clk_cycle + 100000;
  while (bursts.size() != 0 || r_busy) begin
    @(posedge clk);
    if (clk_cycle > limit)
      fail($sformatf("%s: responder never drained (%0d bursts)", what, bursts.size()));
  end
  wait_clk(cycles);
endtask

// No address, no row and no interrupt for a while.
task automatic expect_no_activity(longint cycles, string what);
  longint reads_before;
  longint rows_before;
  reads_before = reads.size();
  rows_before  = rows_received;
  for (longint n = 0; n < cycles; n++) begin
    @(posedge clk);
    if (m_axi_arvalid === 1'b1)
      fail($sformatf("%s: m_axi_arvalid with no job", what));
    if (out_valid === 1'b1)
      fail($sformatf("%s: out_valid with no job", what));
    if (irq === 1'b1)
      fail($sformatf("%s: irq with no job", what));
  end
  if (reads.size() != reads_before || rows_received != rows_before)
    fail($sformatf("%s: traffic with no job", what));
endtask

// ----------------------------------------------------------------------------
// Resets
// ----------------------------------------------------------------------------

task automatic power_on_reset();
  wait_clk(8);
  #0.3 presetn = 1'b1;
  wait_clk(5);
  #0.2 rst_n = 1'b1;
  repeat (6) @(posedge pclk);
  apb_expect(REG_ID, ID_VALUE);
  apb_expect(REG_STATUS, 0);
  apb_write(REG_IRQ_ENABLE, IRQ_DONE | IRQ_ERROR);
endtask

task automatic end_of_run();
  wait_clk(20);
  if (expected_rows.size() != 0)
    fail($sformatf("%0d rows never arrived", expected_rows.size()));
  $display("FIGURE cycles %0d", clk_cycle);
  $display("BENCH PASS");
  $finish;
endtask
