// ============================================================================
// dwp_tb_runs.svh      Runs selected by +test
// ============================================================================

localparam int     ATTR     = 32'h6523;
localparam longint BASE_A   = 64'h12_3456_0000;
localparam longint BASE_B   = 64'h07_8000_1FC0;

longint last_job_cycles;

// ----------------------------------------------------------------------------
// Shared functions
// ----------------------------------------------------------------------------

// Number of distinct blocks in the boxes of a job's unrefused tiles.
function automatic int distinct_blocks(job_t job);
  bit    seen [longint];
  tile_t tile;
  for (int ty = 0; ty < job.tiles_y; ty++)
    for (int tx = 0; tx < job.tiles_x; tx++) begin
      plan_tile(job, tx, ty, tile);
      if (tile.refused || tile.empty)
        continue;
      for (int by = tile.by0; by <= tile.by1; by++)
        for (int bx = tile.bx0; bx <= tile.bx1; bx++)
          seen[longint'(by) * 1024 + bx] = 1;
    end
  return seen.num();
endfunction

task automatic finish_with_time(string what, bit expect_error = 0);
  finish_job(what, expect_error);
  last_job_cycles = last_row_cycle - job_start_cycle;
endtask

function automatic job_t rotated_job(longint base, int width, int height, int tiles_x, int tiles_y,
                                     real angle, real scale, logic [7:0] border);
  job_t job;
  job = make_job(base, width, height, width, tiles_x, tiles_y, border, ATTR);
  set_rotation(job, angle, scale, tiles_x * 8.0, tiles_y * 8.0, width * 4.0, height * 4.0);
  return job;
endfunction

// ----------------------------------------------------------------------------
// workload
// ----------------------------------------------------------------------------

task automatic run_workload();
  real  angles [4];
  real  scales [3];
  job_t job;
  real  figure_15;
  angles = '{0.0, 5.0, 10.0, 15.0};
  scales = '{0.5, 0.75, 1.0};
  watchdog_ns    = 400000.0;
  read_latency   = 100;
  texture.enable = 1;
  texture.base   = BASE_A;
  texture.stride = 48;
  texture.blocks = 48 * 32;
  foreach (angles[a])
    foreach (scales[s]) begin
      job = rotated_job(BASE_A, 48, 32, 16, 8, angles[a], scales[s], 8'h80);
      run_job(job);
      finish_with_time($sformatf("workload %0.0f deg scale %0.2f", angles[a], scales[s]));
      if (angles[a] == 15.0 && scales[s] == 1.0)
        figure_15 = real'(last_job_cycles) / job_tiles;
    end
  $display("FIGURE tile_cycles %0.2f", real'(perf_cycles) / perf_tiles);
  $display("FIGURE lanes %0d", LANES);
  $display("FIGURE tile_cycles_15deg %0.2f", figure_15);
endtask

// ----------------------------------------------------------------------------
// peak
// ----------------------------------------------------------------------------

task automatic run_peak();
  job_t job;
  real  steady;
  real  worst;
  int   blocks;
  watchdog_ns  = 100000.0;
  read_latency = 60;
  worst        = 0.0;
  for (int n = 0; n < 2; n++) begin
    job = make_job(BASE_A, 32, 32, 32, 16, 4, 8'h3C, ATTR);
    if (n == 0) begin
      job.h[0] = q16(0.0625);
      job.h[2] = q16(20.0);
      job.h[4] = q16(0.0625);
      job.h[5] = q16(20.0);
    end
    else begin
      job.h[2] = q16(37.3);
      job.h[5] = q16(13.7);
    end
    run_job(job);
    finish_job($sformatf("peak %0d", n));
    steady = real'(last_row_cycle - first_tile_end_cycle) / (job_tiles - 1);
    note($sformatf("peak %0d: %0.2f cycles a tile after the first", n, steady));
    if (steady > worst)
      worst = steady;
    blocks = distinct_blocks(job);
    if (blocks_of_job(job_count) != blocks)
      fail($sformatf("peak %0d: %0d blocks read for %0d distinct blocks", n, blocks_of_job(job_count), blocks));
  end
  $display("FIGURE peak_tile_cycles %0.2f", worst);
  if (worst > 256.0 / LANES + 1.0)
    fail($sformatf("peak rate %0.2f cycles a tile, above %0d", worst, 256 / LANES));
endtask

// ----------------------------------------------------------------------------
// fill_latency
// ----------------------------------------------------------------------------

// Every pixel of a one-tile job maps to one point, so the box is one block
// and the first row waits for nothing but that block's burst.
task automatic run_fill_latency();
  job_t   job;
  tile_t  tile;
  real    points [3][2];
  longint latency;
  longint worst;
  points = '{'{11.5, 11.5}, '{43.25, 20.75}, '{60.0, 36.0}};
  watchdog_ns  = 50000.0;
  read_latency = 200;
  worst        = 0;
  for (int n = 0; n < 3; n++) begin
    job = make_job(BASE_B, 16, 16, 16, 1, 1, 8'hA5, ATTR);
    job.h[2] = q16(points[n][0]);
    job.h[5] = q16(points[n][1]);
    plan_tile(job, 0, 0, tile);
    if (tile.bx0 != tile.bx1 || tile.by0 != tile.by1)
      fail("fill_latency set-up: box is more than one block");
    run_job(job);
    finish_job($sformatf("fill latency %0d", n));
    if (blocks_of_job(job_count) != 1)
      fail("fill_latency: more than one block read");
    latency = (first_valid_cycle - 1) - last_beat_cycle;
    note($sformatf("fill latency %0d: last beat at cycle %0d, first row offered at %0d, %0d cycles",
                   n, last_beat_cycle, first_valid_cycle - 1, latency));
    if (latency > worst)
      worst = latency;
  end
  $display("FIGURE fill_latency_cycles %0d", worst);
endtask

// ----------------------------------------------------------------------------
// random
// ----------------------------------------------------------------------------

function automatic real random_real(real low, real high);
  return low + (high - low) * ($urandom % 100001) / 100000.0;
endfunction

function automatic job_t random_job();
  job_t job;
  int   width;
  int   height;
  real  g;
  real  k;
  real  strength;
  real  out_cx;
  real  out_cy;
  width  = 2 + $urandom % 40;
  height = 2 + $urandom % 30;
  job = make_job({$urandom, $urandom}, width, height, width + $urandom % 4,
                 1 + $urandom % 5, 1 + $urandom % 4, $urandom % 256, $urandom & 32'h7F7F);
  // planes that wrap at the top of the address space
  if ($urandom % 4 == 0)
    job.base = (64'h100_0000_0000 - 64 * longint'(job.stride * 2 + $urandom % 64)) & ADDRESS_MASK;
  out_cx = job.tiles_x * 8.0;
  out_cy = job.tiles_y * 8.0;
  set_rotation(job, random_real(-180.0, 180.0), random_real(0.3, 2.8), out_cx, out_cy,
               random_real(-0.1, 1.1) * width * 8.0, random_real(-0.1, 1.1) * height * 8.0);
  strength = ($urandom % 3 == 0) ? 0.008 : 0.001;
  g = random_real(-strength, strength);
  k = random_real(-strength, strength);
  job.h[6] = q30(g);
  job.h[7] = q30(k);
  job.h[8] = q30(1.0 - g * out_cx - k * out_cy);
  return job;
endfunction

task automatic run_random();
  job_t job;
  watchdog_ns = 400000.0;
  for (int n = 0; n < 25; n++) begin
    job = random_job();
    read_latency        = 10 + $urandom % 140;
    read_jitter         = $urandom % 60;
    arready_percent     = 40 + $urandom % 61;
    rgap_percent        = $urandom % 40;
    exokay_percent      = $urandom % 10;
    burst_stall_percent = 5;
    burst_stall_cycles  = 200;
    ready_percent       = 40 + $urandom % 61;
    ready_stall_every   = 200;
    ready_stall_cycles  = 60;
    run_job(job);
    finish_job($sformatf("random %0d (%0dx%0d tiles, plane %0dx%0d blocks)",
                         n, job.tiles_x, job.tiles_y, job.width, job.height));
  end
endtask

// ----------------------------------------------------------------------------
// border
// ----------------------------------------------------------------------------

task automatic run_border();
  job_t job;
  watchdog_ns       = 300000.0;
  read_latency      = 50;
  rgap_percent      = 10;
  ready_percent     = 80;

  // view larger than the plane, turned, so that edge tiles leave it on every side
  job = rotated_job(BASE_A, 12, 8, 8, 5, 15.0, 1.0, 8'h00);
  run_job(job);
  finish_job("border 15 deg");

  job = rotated_job(BASE_B, 20, 6, 4, 4, -100.0, 0.9, 8'hFF);
  run_job(job);
  finish_job("border -100 deg");

  // a plane of one block
  job = rotated_job(BASE_A + 64'h4000, 1, 1, 2, 2, 30.0, 0.5, 8'h5A);
  run_job(job);
  finish_job("border one block");

  // left half of the view maps wholly outside, giving empty boxes
  job = make_job(BASE_B, 10, 10, 12, 6, 2, 8'hC3, ATTR);
  set_rotation(job, 5.0, 1.0, 48.0, 16.0, 0.0, 40.0);
  run_job(job);
  finish_job("border empty boxes");

  // top row of a 1920x1080 view turned 15 degrees about its centre
  ready_percent = 100;
  rgap_percent  = 0;
  job = make_job(BASE_A, 240, 135, 240, 64, 1, 8'h21, ATTR);
  set_rotation(job, 15.0, 1.0, 960.0, 540.0, 960.0, 540.0);
  run_job(job);
  finish_job("border 1920x1080 top row");

  // extrapolated last group on a plane of 8 blocks, whose box holds every
  // stepped tap, and of 5 blocks, where the taps of pixel 15 leave the box
  for (int width = 8; width >= 5; width -= 3) begin
    job = extrapolated_job(BASE_B, width, 8'h3A);
    check_extrapolation(job, width == 8);
    run_job(job);
    finish_job($sformatf("border extrapolated group, plane %0d blocks wide", width));
  end
endtask

// u = 10.6 + 2x / (1 + 0.004x), the perspective term shrinking v as well.
// Anchor 12 lands at 33.50 and the step of the group before gives pixel 15
// at 39.03, where the projection gives 38.91.
function automatic job_t extrapolated_job(longint base, int width, logic [7:0] border);
  job_t job;
  job = make_job(base, width, 6, width, 2, 1, border, ATTR);
  job.h[0] = q16(2.0424);
  job.h[2] = q16(10.6);
  job.h[4] = q16(1.0);
  job.h[5] = q16(10.0);
  job.h[6] = q30(0.004);
  return job;
endfunction

task automatic check_extrapolation(job_t job, bit covered);
  tile_t tile;
  int    pixel_x [16];
  int    pixel_y [16];
  int    exact_x;
  int    exact_y;
  plan_tile(job, 0, 0, tile);
  row_positions(job, 0, 0, 0, pixel_x, pixel_y);
  void'(project(job, 15, 0, exact_x, exact_y));
  if (pixel_x[15] != 1249 || exact_x != 1245 || tile.bx1 != (covered ? 5 : 4))
    fail($sformatf("border set-up: pixel 15 at %0d/32, projected %0d/32, box to block %0d",
                   pixel_x[15], exact_x, tile.bx1));
  for (int j = 0; j < 16; j++) begin
    row_positions(job, 0, 0, j, pixel_x, pixel_y);
    if (tap_inside(tile, (pixel_x[15] >>> 5) + 1, pixel_y[15] >>> 5) != covered)
      fail($sformatf("border set-up: tap of pixel 15 in row %0d against the box", j));
  end
endtask

// ----------------------------------------------------------------------------
// errors
// ----------------------------------------------------------------------------

task automatic run_errors();
  job_t job;
  watchdog_ns  = 300000.0;
  read_latency = 30;

  // SLVERR, with only the error interrupt enabled
  apb_write(REG_IRQ_ENABLE, IRQ_ERROR);
  slverr_percent = 4;
  job = rotated_job(BASE_A, 24, 16, 4, 3, 7.0, 0.8, 8'h44);
  run_job(job);
  finish_job("errors SLVERR", 1);

  // DONE alone does not raise irq while only ERROR is enabled
  slverr_percent = 0;
  job = rotated_job(BASE_A, 24, 16, 2, 2, -7.0, 0.9, 8'h45);
  run_job(job);
  wait_clk(3000);
  if (irq !== 1'b0)
    fail("irq high for DONE while only ERROR is enabled");
  apb_expect(REG_IRQ_STATUS, IRQ_DONE);
  apb_expect(REG_STATUS, 0);
  apb_write(REG_IRQ_ENABLE, IRQ_DONE);
  finish_job("errors masked DONE");

  // DECERR, then clearing ERROR alone leaves irq up through DONE
  apb_write(REG_IRQ_ENABLE, IRQ_DONE | IRQ_ERROR);
  decerr_percent = 4;
  job = rotated_job(BASE_B, 30, 20, 4, 3, 40.0, 1.1, 8'h46);
  run_job(job);
  wait_irq(200000, "errors DECERR");
  if (expected_rows.size() != 0 || bursts.size() != 0)
    fail("errors DECERR: interrupt before the job ended");
  if (error_beats == job_error_beats)
    fail("errors DECERR: no error beat was returned");
  wait_clk(200);
  apb_write(REG_IRQ_STATUS, IRQ_ERROR);
  apb_expect(REG_IRQ_STATUS, IRQ_DONE);
  if (irq !== 1'b1)
    fail("irq low with DONE still set");
  apb_write(REG_IRQ_STATUS, IRQ_DONE);
  repeat (2) @(posedge pclk);
  if (irq !== 1'b0)
    fail("irq high with IRQ_STATUS clear");
  apb_expect(REG_STATUS, STATUS_AXI_ERROR);
  job_running = 0;
  decerr_percent = 0;

  // EXOKAY is taken as OKAY, and START clears AXI_ERROR
  exokay_percent = 20;
  job = rotated_job(BASE_B, 30, 20, 3, 2, 80.0, 0.7, 8'h47);
  run_job(job);
  finish_job("errors EXOKAY");
  exokay_percent = 0;

  // downscale by 2.5: every tile is refused by the edge rule
  job = rotated_job(BASE_A, 64, 64, 4, 3, 15.0, 2.5, 8'h48);
  run_job(job);
  finish_job("errors scale 2.5");
  if (expected_refused != 12)
    fail("errors set-up: scale 2.5 job not fully refused");

  // bird's-eye view: tiles beyond the horizon and tiles too steep are refused
  job = make_job(BASE_A, 64, 64, 64, 8, 8, 8'h49, ATTR);
  job.h[0] = q16(1.0);
  job.h[1] = q16(2.9);
  job.h[2] = q16(-64.0 - 116.0);
  job.h[3] = q16(0.0);
  job.h[4] = q16(3.4);
  job.h[5] = q16(-20.0);
  job.h[6] = q30(0.0);
  job.h[7] = q30(1.0 / 88.0);
  job.h[8] = q30(-40.0 / 88.0);
  run_job(job);
  finish_job("errors bird's-eye");
  if (expected_refused == 0)
    fail("errors set-up: bird's-eye job refuses nothing");

  // perspective across the row: the step grows towards the right until the
  // window rule, and then the corner test, take over
  job = make_job(BASE_B, 64, 64, 64, 4, 2, 8'h4A, ATTR);
  job.h[0] = q16(0.508608);
  job.h[2] = q16(15.8848);
  job.h[4] = q16(0.559044);
  job.h[5] = q16(29.1424);
  job.h[6] = q30(-0.017069);
  run_job(job);
  if (expected_window == 0)
    fail("errors set-up: window job hits no window rule");
  finish_job("errors window rule");
endtask

// ----------------------------------------------------------------------------
// core_reset
// ----------------------------------------------------------------------------

// START from the first pclk cycle after rst_n until it is taken.
task automatic start_after_reset(job_t job, string what);
  begin_job(job);
  apb_transfer(1, REG_CTRL, 32'h1, 4'hF, 12);
  if (apb_error)
    fail($sformatf("%s: CTRL.START still refused twelve transfers after rst_n", what));
  job_start_cycle = apb_complete_cycle;
  note($sformatf("%s: START taken at attempt %0d after rst_n", what, apb_attempts));
endtask

function automatic logic [3:0] first_id_of_job(int job);
  foreach (reads[n])
    if (reads[n].job == job)
      return reads[n].id;
  return 4'hx;
endfunction

// Two core resets while the bursts of a job are held at the responder, then a
// job whose bursts carry the same ID, because two resets flip the epoch back.
// Pass 0 holds the first burst whole, pass 1 pauses it after two beats.
task automatic two_resets_with_burst_held(int pass);
  job_t       first;
  job_t       second;
  tile_t      tile;
  logic [3:0] old_id;
  string      what;
  what = $sformatf("core_reset two resets, pass %0d", pass);
  read_latency = 40;
  first = rotated_job(BASE_A, 40, 30, 4, 2, 6.0 + pass, 0.9, 8'h12);
  if (pass == 0) begin
    slow_bursts  = 1;
    slow_latency = 4000;
  end
  else begin
    plan_tile(first, 0, 0, tile);
    stall_block_address = (first.base + (longint'(tile.by0) * first.stride + tile.bx0) * 64) & ADDRESS_MASK;
    stall_block_beat    = 2;
    stall_block_cycles  = 4000;
    stall_block_armed   = 1;
  end
  run_job(first);
  while (bursts.size() < 3 || (pass == 1 && r_pause == 0))
    @(posedge clk);
  old_id = bursts[0].id;
  wait_clk(20);
  if (bursts[0].sent != 2 * pass)
    fail($sformatf("%s set-up: %0d beats of the held burst returned", what, bursts[0].sent));
  note($sformatf("%s: rst_n with %0d bursts held, %0d beats of the first returned", what, bursts.size(), bursts[0].sent));
  enter_core_reset(0.31);
  wait_clk(40);
  leave_core_reset(0.5);
  wait_clk(200);
  enter_core_reset(0.62);
  wait_clk(40);
  if (stale_outstanding() == 0 || bursts[0].sent != 2 * pass)
    fail($sformatf("%s set-up: the held burst returned before the second reset", what));
  leave_core_reset(0.2);

  second = rotated_job(BASE_B, 30, 20, 3, 2, -20.0 + pass, 0.9, 8'h13);
  program_job(second);
  start_after_reset(second, what);
  finish_job(what);
  if (first_id_of_job(job_count) !== old_id)
    fail($sformatf("%s set-up: new bursts use ID %h, the held ones %h", what, first_id_of_job(job_count), old_id));
endtask

// The eviction case of the cache run: with the stream stalled, tiles 0 to 6
// fill the four ways of set {1, 0} and block 32 of tile 6 waits for a way.
function automatic job_t eviction_job(int tiles_y);
  job_t job;
  job = make_job(BASE_B, 40, 8, 40, 7, tiles_y, 8'hE1, ATTR);
  job.h[0] = q16(2.33);
  job.h[2] = q16(2.0);
  job.h[4] = q16(0.5);
  job.h[5] = q16(3.0);
  return job;
endfunction

task automatic run_eviction_job(string what);
  job_t job;
  job = eviction_job(2);
  ready_force_low = 1;
  run_job(job);
  wait_clk(3000);
  ready_force_low = 0;
  finish_job(what);

  // Set {1, 0} takes blocks 0, 8, 16, 24 and 32 of block row 1 in both tile
  // rows. Each tile of row 1 finds its block of the set evicted by the one
  // looked up before it, so every one of the five is read twice.
  for (int bx = 0; bx <= 32; bx += 8)
    if (reads_of_block(job_count, bx, 1) != 2)
      fail($sformatf("%s: block %0d,1 read %0d times, expected twice", what, bx, reads_of_block(job_count, bx, 1)));
endtask

// Two jobs over one plane that differ only in H11. The view tilts away along
// x, so the edge rule refuses every tile beyond the first column. H11 = 1.0
// also refuses tile (0, 2) and leaves one window span in tile (0, 1), and
// H11 = 0.7 leaves two in tile (0, 2).
function automatic job_t tilted_job(real h11);
  job_t job;
  job = make_job(BASE_A, 32, 32, 32, 3, 3, 8'h6E, ATTR);
  job.h[0] = q16(1.0);
  job.h[2] = q16(16.0);
  job.h[4] = q16(h11);
  job.h[5] = q16(48.0);
  job.h[6] = q30(-0.02);
  return job;
endfunction

// A two-cycle rst_n pulse 10 to 50 cycles after the last row of a job that
// has ended at the ports, so that the APB side has seen the end or not. The
// pclk phase steps through three values with the offset. A reported end
// carries the job's counts and a lost one leaves those of the job before, so
// the passes alternate between two jobs with different counts.
task automatic reset_after_job_end();
  job_t        jobs [2];
  int          refused [2];
  int          window [2];
  real         delays [3];
  int          reported;
  int          shown_refused;
  int          shown_window;
  int          which;
  int          polls;
  logic [31:0] status;
  logic [31:0] irq_status;
  logic [31:0] value;
  string       what;
  delays = '{0.0, 3.4, 6.8};

  // counts from the planner
  jobs[0] = tilted_job(1.0);
  jobs[1] = tilted_job(0.7);
  for (int n = 0; n < 2; n++) begin
    expect_job(jobs[n]);
    refused[n] = expected_refused;
    window[n]  = expected_window;
  end
  expected_rows.delete();
  if (refused[0] != 7 || window[0] != 1 || refused[1] != 6 || window[1] != 2)
    fail($sformatf("core_reset set-up: tilted jobs refuse %0d and %0d, window %0d and %0d",
                   refused[0], refused[1], window[0], window[1]));

  read_latency = 20;
  apb_write(REG_IRQ_ENABLE, 0);
  program_job(jobs[0]);
  apb_read(REG_REFUSED, value);
  shown_refused = value;
  apb_read(REG_WINDOW, value);
  shown_window = value;
  reported = 0;

  for (int offset = 10; offset <= 50; offset++) begin
    which = offset % 2;
    what  = $sformatf("core_reset %0d cycles after the last row, pclk delayed %0.1f ns", offset, delays[offset % 3]);

    // job to its end at the ports
    apb_write(REG_H00 + 12'h10, jobs[which].h[4]);
    begin_job(jobs[which]);
    apb_write(REG_CTRL, 32'h1);
    pclk_delay_ns = delays[offset % 3];
    while (expected_rows.size() != 0)
      @(posedge clk);
    while (clk_cycle < last_row_cycle + offset)
      @(posedge clk);
    if (bursts.size() != 0 || r_busy)
      fail($sformatf("%s: set-up, %0d bursts outstanding at the reset", what, bursts.size()));
    pulse_core_reset(2, 0.3);

    // registers once the APB side has seen the reset end
    repeat (3) @(posedge pclk);
    apb_expect(REG_STATUS, STATUS_CORE_RESET, STATUS_CORE_RESET);
    polls = 0;
    do begin
      apb_read(REG_STATUS, status);
      polls++;
      if (polls > 10)
        fail($sformatf("%s: STATUS.CORE_RESET never cleared", what));
    end while ((status & STATUS_CORE_RESET) != 0);
    if (status !== 0)
      fail($sformatf("%s: STATUS %h after the reset", what, status));
    apb_read(REG_IRQ_STATUS, irq_status);
    if (irq_status != 0 && irq_status != IRQ_DONE)
      fail($sformatf("%s: IRQ_STATUS %h", what, irq_status));

    // an end more than 4 pclk cycles before the reset is always reported
    if (offset * period_ns > 40.0 && irq_status != IRQ_DONE)
      fail($sformatf("%s: end not reported", what));

    // counts of this job with DONE, else of the job before
    if (irq_status == IRQ_DONE) begin
      shown_refused = refused[which];
      shown_window  = window[which];
    end
    apb_read(REG_REFUSED, value);
    if (value !== shown_refused)
      fail($sformatf("%s: IRQ_STATUS %h and REFUSED %0d, expected %0d", what, irq_status, value, shown_refused));
    apb_read(REG_WINDOW, value);
    if (value !== shown_window)
      fail($sformatf("%s: IRQ_STATUS %h and WINDOW %0d, expected %0d", what, irq_status, value, shown_window));
    if (irq_status == IRQ_DONE) begin
      reported++;
      apb_write(REG_IRQ_STATUS, IRQ_DONE);
    end
    if (verbose)
      note($sformatf("%s: IRQ_STATUS %h", what, irq_status));
  end

  // both outcomes, or the offsets miss the APB side's view of the end
  note($sformatf("core_reset after the job end: end reported at %0d of 41 offsets", reported));
  if (reported == 0 || reported == 41)
    fail($sformatf("core_reset set-up: end reported at %0d of 41 offsets, the sweep needs both outcomes", reported));
  apb_write(REG_IRQ_ENABLE, IRQ_DONE | IRQ_ERROR);
endtask

task automatic run_core_reset();
  job_t        first;
  job_t        second;
  logic [31:0] value;
  logic        old_epoch;
  longint      stale_before;
  longint      reads_before;
  watchdog_ns = 900000.0;

  // job cut short with bursts outstanding and one partly returned
  read_latency = 150;
  first = rotated_job(BASE_A, 40, 30, 6, 4, 10.0, 0.9, 8'h11);
  run_job(first);
  while (!(beats_accepted >= 24 && beats_accepted % 4 == 2))
    @(posedge clk);
  responder_hold = 1;
  old_epoch = epoch_expected;
  wait_clk(3);
  if (bursts.size() < 2)
    fail("core_reset set-up: fewer than two bursts outstanding");
  note($sformatf("rst_n asserted with %0d bursts outstanding, %0d rows out", bursts.size(), rows_of_job));
  enter_core_reset(0.13);

  // registers while the core is in reset
  repeat (4) @(posedge pclk);
  apb_expect(REG_STATUS, STATUS_CORE_RESET);
  apb_write(REG_CTRL, 32'h1, 1);
  apb_read(REG_REFUSED, value, 1);
  apb_read(REG_WINDOW, value, 1);
  apb_expect(REG_ID, ID_VALUE);
  apb_expect(REG_IRQ_STATUS, 0);

  // next job programmed in reset, over another plane; old beats trickle back
  second = rotated_job(BASE_B, 30, 20, 4, 3, -12.0, 0.8, 8'h22);
  program_job(second);
  responder_hold = 0;
  rgap_percent   = 70;
  interleave_ids = 1;
  wait_clk(40);

  // release, and START from the first pclk cycle after it until accepted
  leave_core_reset(0.7);
  start_after_reset(second, "core_reset job after reset");
  finish_job("core_reset job after reset");
  if (epoch_expected === old_epoch)
    fail("read epoch did not change across rst_n");
  rgap_percent   = 0;
  interleave_ids = 0;

  // rst_n between jobs starts nothing
  enter_core_reset(0.21);
  wait_clk(30);
  leave_core_reset(0.4);
  apb_transfer(0, REG_STATUS, 0, 0);
  if (apb_error || (apb_read_data & ~STATUS_CORE_RESET) != 0)
    fail($sformatf("STATUS %h in the first cycle after rst_n", apb_read_data));
  expect_no_activity(3000, "after rst_n between jobs");
  apb_expect(REG_STATUS, 0);
  apb_expect(REG_IRQ_STATUS, 0);

  // two resets with a burst held
  two_resets_with_burst_held(0);
  two_resets_with_burst_held(1);

  // rst_n during the start handshake, swept over the crossing in steps of
  // three core cycles and at several phases within a cycle
  read_latency = 40;
  first = rotated_job(BASE_A, 40, 30, 1, 1, 20.0, 1.0, 8'h33);
  program_job(first);
  for (int delay = 0; delay <= 90; delay += 3) begin
    begin_job(first);
    apb_write(REG_CTRL, 32'h1);
    wait_clk(delay);
    enter_core_reset(0.05 + 0.09 * (delay % 7));
    repeat (5) @(posedge pclk);
    apb_expect(REG_STATUS, STATUS_CORE_RESET);
    leave_core_reset(0.3);
    wait_quiet(50, "start handshake reset");
    expect_no_activity(600, $sformatf("after rst_n %0d cycles into START", delay));
    apb_expect(REG_STATUS, 0);
    apb_expect(REG_IRQ_STATUS, 0);
    begin_job(first);
    apb_write(REG_CTRL, 32'h1);
    job_start_cycle = apb_complete_cycle;
    finish_job($sformatf("core_reset job after rst_n %0d cycles into START", delay));
  end

  // rst_n off a clk edge while an address waits for arready. In pass 0
  // arready rises while the core is in reset, in pass 1 after the release.
  for (int pass = 0; pass < 2; pass++) begin
    read_latency      = 40;
    arready_force_low = 1;
    first = rotated_job(BASE_B, 30, 20, 3, 2, 14.0 + pass, 0.9, 8'h5A);
    run_job(first);
    while (m_axi_arvalid !== 1'b1)
      @(posedge clk);
    wait_clk(4 + pass);
    stale_before = stale_accepted;
    enter_core_reset(0.29 + 0.2 * pass);
    wait_clk(20);
    if (pass == 0)
      arready_force_low = 0;

    // job registers open once the APB side has seen the reset and BUSY fall
    repeat (5) @(posedge pclk);
    apb_expect(REG_STATUS, STATUS_CORE_RESET);
    second = rotated_job(BASE_A, 40, 30, 2, 2, -8.0 + pass, 1.0, 8'h5B);
    program_job(second);
    if (pass == 0 && stale_accepted == stale_before)
      fail("core_reset: the waiting address was not taken while the core was in reset");
    leave_core_reset(0.45);
    if (pass == 1) begin
      wait_clk(60);
      arready_force_low = 0;
    end
    start_after_reset(second, $sformatf("core_reset address held, pass %0d", pass));
    finish_job($sformatf("core_reset address held, pass %0d", pass));
    if (stale_accepted == stale_before)
      fail("core_reset set-up: the address waiting at the reset was never taken");
  end

  // rst_n just after the edge at which arready rises, with more bursts of
  // the job queued behind the waiting one. The handshake is then at E1 and
  // the next burst is ready to load at E2, where no address may rise.
  read_latency      = 40;
  arready_force_low = 1;
  first = rotated_job(BASE_B, 30, 20, 3, 2, 16.0, 0.9, 8'h5C);
  run_job(first);
  while (m_axi_arvalid !== 1'b1)
    @(posedge clk);
  wait_clk(80);
  reads_before       = reads.size();
  arready_rise_armed = 1;
  arready_force_low  = 0;
  @(arready_rising);
  enter_core_reset(0.3);
  if (reads.size() != reads_before + 1)
    fail($sformatf("core_reset set-up: %0d bursts taken around E1, expected one", reads.size() - reads_before));
  note($sformatf("core_reset: rst_n after arready rose, burst taken at cycle %0d", reads[reads.size() - 1].cycle));
  wait_clk(20);
  repeat (5) @(posedge pclk);
  apb_expect(REG_STATUS, STATUS_CORE_RESET);
  second = rotated_job(BASE_A, 40, 30, 2, 2, -6.0, 1.0, 8'h5D);
  program_job(second);
  leave_core_reset(0.35);
  start_after_reset(second, "core_reset handshake at E1");
  finish_job("core_reset handshake at E1");

  // rst_n while rows stream out, at several phases of a row, and the same
  // job again at once
  read_latency = 20;
  for (int n = 0; n < 4; n++) begin
    first = rotated_job(BASE_B, 30, 20, 2, 1, 9.0 + n, 0.8, 8'h60 + 8'(n));
    run_job(first);
    while (rows_of_job < 3 + 4 * n)
      @(posedge clk);
    wait_clk(n);
    enter_core_reset(0.17 + 0.1 * n);
    wait_clk(3 + 5 * n);
    leave_core_reset(0.6);
    start_after_reset(first, $sformatf("core_reset in mid-row %0d", n));
    finish_job($sformatf("core_reset in mid-row %0d", n));
  end

  // rst_n while eight tiles hold lines, then the eviction case, which needs
  // every count back at zero
  read_latency    = 40;
  ready_force_low = 1;
  first = eviction_job(2);
  run_job(first);
  wait_clk(3000);
  enter_core_reset(0.33);
  ready_force_low = 0;
  wait_clk(40);
  leave_core_reset(0.5);
  wait_quiet(100, "core_reset with lines held");
  run_eviction_job("core_reset eviction after rst_n with lines held");

  // test_mode high keeps the core out of reset, so a job started before
  // rst_n falls runs to its end with rst_n still low
  read_latency = 30;
  set_test_mode(1);
  wait_clk(10);
  second = rotated_job(BASE_A, 40, 30, 3, 2, 11.0, 0.9, 8'h4D);
  run_job(second);
  #0.27 rst_n = 1'b0;
  wait_irq(30000, "core_reset rst_n in test mode");
  finish_job("core_reset rst_n in test mode");
  apb_expect(REG_STATUS, 0);
  leave_core_reset(0.4);
  wait_clk(20);
  set_test_mode(0);
  apb_expect(REG_STATUS, 0);

  // rst_n after a job has ended at the ports
  reset_after_job_end();

  // a clean job afterwards
  second = rotated_job(BASE_B, 30, 20, 3, 3, 33.0, 0.7, 8'h44);
  run_job(second);
  finish_job("core_reset final job");
endtask

// ----------------------------------------------------------------------------
// apb_reset
// ----------------------------------------------------------------------------

task automatic check_cleared_registers();
  apb_expect(REG_ID, ID_VALUE);
  apb_expect(REG_STATUS, 0);
  apb_expect(REG_IRQ_STATUS, 0);
  apb_expect(REG_IRQ_ENABLE, 0);
  apb_expect(REG_REFUSED, 0);
  apb_expect(REG_WINDOW, 0);
  for (logic [11:0] address = REG_SRC_BASE_LO; address <= REG_AXI_ATTR; address += 4)
    apb_expect(address, 0);
  for (int n = 0; n < 9; n++)
    apb_expect(REG_H00 + 12'(4 * n), 0);
endtask

task automatic presetn_pulse(int pclk_cycles);
  #0.37 presetn = 1'b0;
  epoch_known = 0;
  repeat (pclk_cycles) @(posedge pclk);
  #1.0 presetn = 1'b1;
endtask

// A START that the core has not yet taken is withdrawn by presetn (Interface
// section 4.3: neither reset alone can start a job). The core is held in
// its abort by a row waiting for out_ready, so it cannot take the START
// written after the first presetn; a second presetn then comes before the
// row is taken. The job registers are written again after it, so that a
// request left standing would start a complete job, seen at the ports as
// addresses and rows once the core is idle.
task automatic presetn_withdraws_start();
  job_t   job;
  longint limit;
  read_latency = 60;
  job = rotated_job(BASE_A, 40, 30, 4, 3, 20.0, 0.9, 8'hB5);
  run_job(job);
  while (rows_of_job < 4)
    @(posedge clk);
  ready_force_low = 1;
  limit = clk_cycle + 5000;
  while (out_valid !== 1'b1) begin
    @(posedge clk);
    if (clk_cycle > limit)
      fail("presetn withdraws START: no row offered with out_ready low");
  end
  presetn_pulse(3);
  job = rotated_job(BASE_B, 30, 20, 2, 2, -20.0, 0.9, 8'hB6);
  program_job(job);
  apb_write(REG_CTRL, 32'h1);
  if (out_valid !== 1'b1)
    fail("presetn withdraws START: the held row was gone before the second presetn");
  presetn_pulse(3);
  program_job(job);
  note($sformatf("START written and withdrawn by presetn with a row held; %0d rows out", rows_of_job));
  ready_force_low = 0;
  wait_clk(40);
  wait_quiet(300, "presetn withdraws START");
  expected_rows.delete();
  job_running = 0;
  expect_no_activity(3000, "after a START withdrawn by presetn");
  apb_expect(REG_STATUS, 0);
  apb_expect(REG_IRQ_STATUS, 0);
endtask

task automatic run_apb_reset();
  job_t        job;
  logic [31:0] value;
  longint      abort_cycle;
  watchdog_ns = 400000.0;

  // presetn in mid-job, held until the core has drained
  read_latency = 120;
  job = rotated_job(BASE_A, 40, 30, 6, 4, 25.0, 0.9, 8'h55);
  run_job(job);
  while (rows_of_job < 8 || bursts.size() < 2)
    @(posedge clk);
  note($sformatf("presetn asserted with %0d bursts outstanding, %0d rows out", bursts.size(), rows_of_job));
  #0.37 presetn = 1'b0;
  abort_cycle = clk_cycle;
  wait_clk(40);
  wait_quiet(300, "presetn in mid-job");
  expected_rows.delete();
  job_running = 0;

  // an access from the first pclk cycle after the release
  @(posedge pclk);
  #1.0 presetn = 1'b1;
  apb_transfer(0, REG_ID, 0, 0);
  if (apb_error || apb_read_data !== ID_VALUE)
    fail($sformatf("ID read %h in the first cycle after presetn", apb_read_data));
  check_cleared_registers();
  expect_no_activity(3000, "after presetn in mid-job");
  apb_expect(REG_IRQ_STATUS, 0);

  // a full job after it
  apb_write(REG_IRQ_ENABLE, IRQ_DONE | IRQ_ERROR);
  read_latency = 60;
  job = rotated_job(BASE_B, 30, 20, 4, 3, -35.0, 0.8, 8'h66);
  run_job(job);
  finish_job("apb_reset job after presetn");

  // presetn between jobs, and a write in the first cycle after it
  presetn_pulse(5);
  apb_transfer(1, REG_IRQ_ENABLE, IRQ_DONE | IRQ_ERROR, 4'hF);
  if (apb_error)
    fail("IRQ_ENABLE write refused in the first cycle after presetn");
  apb_expect(REG_IRQ_ENABLE, IRQ_DONE | IRQ_ERROR);
  expect_no_activity(3000, "after presetn between jobs");
  apb_expect(REG_STATUS, 0);
  apb_expect(REG_IRQ_STATUS, 0);

  // short presetn in mid-job; the core drains after the APB side is back
  read_latency = 200;
  job = rotated_job(BASE_A, 40, 30, 5, 3, -15.0, 1.0, 8'h77);
  run_job(job);
  while (rows_of_job < 20)
    @(posedge clk);
  presetn_pulse(3);
  apb_transfer(0, REG_STATUS, 0, 0);
  if (apb_error)
    fail("STATUS read refused in the first cycle after presetn");
  wait_clk(40);
  wait_quiet(300, "short presetn in mid-job");
  expected_rows.delete();
  job_running = 0;
  expect_no_activity(1000, "after short presetn");
  apb_read(REG_IRQ_STATUS, value);
  note($sformatf("IRQ_STATUS %h after the drained abort", value));
  apb_write(REG_IRQ_STATUS, 32'h3);

  // presetn right after START: no job, or an aborted one
  apb_write(REG_IRQ_ENABLE, IRQ_DONE | IRQ_ERROR);
  read_latency = 40;
  job = rotated_job(BASE_B, 30, 20, 3, 2, 60.0, 0.9, 8'h88);
  program_job(job);
  begin_job(job);
  apb_write(REG_CTRL, 32'h1);
  wait_clk(7);
  presetn_pulse(2);
  wait_clk(40);
  wait_quiet(300, "presetn after START");
  expected_rows.delete();
  job_running = 0;
  expect_no_activity(1000, "after presetn following START");
  presetn_withdraws_start();

  // test_mode high keeps the APB side out of reset: with presetn low the
  // registers hold, transfers complete and a job runs to its interrupt
  apb_write(REG_IRQ_ENABLE, IRQ_DONE | IRQ_ERROR);
  job = rotated_job(BASE_B, 30, 20, 2, 2, -50.0, 0.8, 8'hA4);
  program_job(job);
  set_test_mode(1);
  repeat (2) @(posedge pclk);
  #0.37 presetn = 1'b0;
  repeat (8) @(posedge pclk);
  apb_expect(REG_IRQ_ENABLE, IRQ_DONE | IRQ_ERROR);
  check_job_registers(job);
  run_job(job);
  wait_irq(30000, "apb_reset presetn in test mode");
  finish_job("apb_reset presetn in test mode");
  #1.0 presetn = 1'b1;
  repeat (8) @(posedge pclk);
  set_test_mode(0);
  apb_expect(REG_IRQ_ENABLE, IRQ_DONE | IRQ_ERROR);
  check_job_registers(job);

  // and a full job again
  apb_write(REG_IRQ_ENABLE, IRQ_DONE | IRQ_ERROR);
  job = rotated_job(BASE_A, 40, 30, 3, 3, 45.0, 0.6, 8'h99);
  run_job(job);
  finish_job("apb_reset final job");
endtask

// ----------------------------------------------------------------------------
// apb
// ----------------------------------------------------------------------------

task automatic check_job_registers(job_t job);
  logic [11:0] address [16];
  logic [31:0] value [16];
  job_registers(job, address, value);
  for (int n = 0; n < 16; n++)
    apb_expect(address[n], value[n]);
endtask

task automatic expect_start_refused(job_t job, string what);
  program_job(job);
  apb_write(REG_CTRL, 32'h1, 1);
  apb_expect(REG_STATUS, 0, STATUS_BUSY);
  expect_no_activity(300, what);
endtask

task automatic run_apb();
  job_t        job;
  job_t        bad;
  logic [31:0] value;
  logic [11:0] undefined [6];
  logic [11:0] job_registers [16];
  watchdog_ns = 300000.0;
  undefined = '{12'h01C, 12'h03C, 12'h064, 12'h100, 12'h800, 12'hFFC};

  // identity, and address bits [1:0] are ignored
  for (int n = 0; n < 4; n++)
    apb_expect(REG_ID | 12'(n), ID_VALUE);

  // read-back masks of the job registers
  apb_write(REG_SRC_BASE_LO, 32'hFFFF_FFFF);
  apb_expect(REG_SRC_BASE_LO, 32'hFFFF_FFC0);
  apb_write(REG_SRC_BASE_HI, 32'hFFFF_FFFF);
  apb_expect(REG_SRC_BASE_HI, 32'h0000_00FF);
  apb_write(REG_SRC_SIZE, 32'hFFFF_FFFF);
  apb_expect(REG_SRC_SIZE, 32'h03FF_03FF);
  apb_write(REG_SRC_STRIDE, 32'hFFFF_FFFF);
  apb_expect(REG_SRC_STRIDE, 32'h0000_03FF);
  apb_write(REG_OUT_SIZE, 32'hFFFF_FFFF);
  apb_expect(REG_OUT_SIZE, 32'h01FF_01FF);
  apb_write(REG_BORDER, 32'hFFFF_FFFF);
  apb_expect(REG_BORDER, 32'h0000_00FF);
  apb_write(REG_AXI_ATTR, 32'hFFFF_FFFF);
  apb_expect(REG_AXI_ATTR, 32'h0000_7F7F);
  apb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
  apb_expect(REG_IRQ_ENABLE, 32'h0000_0003);
  apb_write(REG_IRQ_ENABLE, 32'h0);
  for (int n = 0; n < 9; n++) begin
    apb_write(REG_H00 + 12'(4 * n), 32'h8000_0001 ^ (32'h1111_1111 * n));
    apb_expect(REG_H00 + 12'(4 * n), 32'h8000_0001 ^ (32'h1111_1111 * n));
  end

  // byte strobes
  for (int strobe = 0; strobe < 16; strobe++) begin
    apb_write(REG_H00 + 12'h8, 32'h0);
    apb_write_strobe(REG_H00 + 12'h8, 32'hA1B2_C3D4, 4'(strobe));
    apb_expect(REG_H00 + 12'h8, 32'hA1B2_C3D4 & {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}});
  end
  apb_write(REG_SRC_SIZE, 32'h0);
  apb_write_strobe(REG_SRC_SIZE, 32'h0123_0155, 4'b0100);
  apb_expect(REG_SRC_SIZE, 32'h0023_0000);

  // errors: undefined offsets, write-only CTRL, read-only registers
  job = rotated_job(BASE_A, 24, 16, 3, 2, 12.0, 0.9, 8'h12);
  program_job(job);
  apb_write(REG_IRQ_ENABLE, IRQ_DONE);
  foreach (undefined[n]) begin
    apb_read(undefined[n], value, 1);
    apb_write(undefined[n], 32'hFFFF_FFFF, 1);
  end
  apb_read(REG_CTRL, value, 1);
  apb_write(REG_ID, 32'h0, 1);
  apb_write(REG_STATUS, 32'hF, 1);
  apb_write(REG_REFUSED, 32'hFFFF, 1);
  apb_write(REG_WINDOW, 32'hFFFF, 1);
  apb_expect(REG_ID, ID_VALUE);
  apb_expect(REG_STATUS, 0);
  apb_expect(REG_REFUSED, 0);
  apb_expect(REG_WINDOW, 0);
  apb_expect(REG_IRQ_ENABLE, IRQ_DONE);
  check_job_registers(job);
  expect_no_activity(300, "after refused transfers");

  // invalid jobs start nothing
  bad = job; bad.width = 0;            expect_start_refused(bad, "width 0");
  bad = job; bad.width = 513;          bad.stride = 600; expect_start_refused(bad, "width 513");
  bad = job; bad.height = 0;           expect_start_refused(bad, "height 0");
  bad = job; bad.height = 513;         expect_start_refused(bad, "height 513");
  bad = job; bad.stride = job.width - 1; expect_start_refused(bad, "stride below width");
  bad = job; bad.tiles_x = 0;          expect_start_refused(bad, "out width 0");
  bad = job; bad.tiles_x = 257;        expect_start_refused(bad, "out width 257");
  bad = job; bad.tiles_y = 0;          expect_start_refused(bad, "out height 0");
  bad = job; bad.tiles_y = 257;        expect_start_refused(bad, "out height 257");

  // START without its byte strobe does nothing, and START with ABORT is ABORT
  program_job(job);
  apb_write_strobe(REG_CTRL, 32'h1, 4'b1110);
  expect_no_activity(300, "START without strobe");
  apb_write(REG_CTRL, 32'h3);
  expect_no_activity(300, "START with ABORT while idle");
  apb_write(REG_CTRL, 32'h2);
  expect_no_activity(300, "ABORT while idle");
  apb_expect(REG_STATUS, 0);
  apb_expect(REG_IRQ_STATUS, 0);

  // limits of a valid job
  bad = rotated_job(BASE_B, 512, 512, 1, 1, 0.0, 1.0, 8'h13);
  bad.stride = 512;
  run_job(bad);
  finish_job("apb largest plane");
  apb_write(REG_IRQ_STATUS, 32'h3);

  // while BUSY: job registers frozen, START refused, others open
  ready_force_low = 1;
  run_job(job);
  apb_expect(REG_STATUS, STATUS_BUSY);
  job_registers = '{REG_SRC_BASE_LO, REG_SRC_BASE_HI, REG_SRC_SIZE, REG_SRC_STRIDE, REG_OUT_SIZE,
                    REG_BORDER, REG_AXI_ATTR, REG_H00, REG_H00 + 12'h4, REG_H00 + 12'h8, REG_H00 + 12'hC,
                    REG_H00 + 12'h10, REG_H00 + 12'h14, REG_H00 + 12'h18, REG_H00 + 12'h1C, REG_H00 + 12'h20};
  foreach (job_registers[n])
    apb_write(job_registers[n], 32'h5A5A_5A5A, 1);
  apb_write(REG_CTRL, 32'h1, 1);
  check_job_registers(job);
  apb_write(REG_IRQ_ENABLE, IRQ_DONE | IRQ_ERROR);
  apb_expect(REG_IRQ_ENABLE, IRQ_DONE | IRQ_ERROR);
  apb_read(REG_REFUSED, value);
  apb_read(REG_WINDOW, value);
  apb_expect(REG_STATUS, STATUS_BUSY);
  ready_force_low = 0;
  finish_job("apb job while busy");

  // ABORT of a running job, with a row offered and held by the stream
  run_job(job);
  while (rows_of_job < 20)
    @(posedge clk);
  ready_force_low = 1;
  while (out_valid !== 1'b1)
    @(posedge clk);
  apb_write(REG_CTRL, 32'h2);
  wait_clk(300);
  ready_force_low = 0;
  finish_aborted("apb ABORT");

  // START with ABORT while running is ABORT alone
  ready_percent = 30;
  run_job(job);
  while (rows_of_job < 8)
    @(posedge clk);
  apb_write(REG_CTRL, 32'h3);
  finish_aborted("apb START with ABORT");
  ready_percent = 100;

  // ABORT while idle leaves ABORTED, the next START clears it
  apb_write(REG_CTRL, 32'h2);
  apb_expect(REG_STATUS, STATUS_ABORTED);
  expect_no_activity(300, "ABORT while idle after an abort");
  apb_expect(REG_IRQ_STATUS, 0);
  run_job(job);
  apb_expect(REG_STATUS, STATUS_BUSY);
  finish_job("apb job after abort");

  // W1C and the enable mask
  run_job(job);
  apb_write(REG_IRQ_ENABLE, 0);
  wait_clk(6000);
  if (irq !== 1'b0)
    fail("irq high with IRQ_ENABLE clear");
  apb_expect(REG_IRQ_STATUS, IRQ_DONE);
  apb_write(REG_IRQ_STATUS, 32'h0);
  apb_write(REG_IRQ_STATUS, IRQ_ERROR);
  apb_expect(REG_IRQ_STATUS, IRQ_DONE);
  apb_write_strobe(REG_IRQ_STATUS, IRQ_DONE, 4'b1110);
  apb_expect(REG_IRQ_STATUS, IRQ_DONE);
  apb_write(REG_IRQ_ENABLE, IRQ_DONE);
  finish_job("apb W1C");
endtask

// ----------------------------------------------------------------------------
// cache
// ----------------------------------------------------------------------------

// Tiles whose boxes hold a block that no earlier tile of the job needs.
function automatic int tiles_with_own_reads(job_t job, int job_index);
  tile_t tile;
  bit    earlier [longint];
  int    count;
  count = 0;
  for (int t = 0; t < job.tiles_x * job.tiles_y; t++) begin
    bit own_read;
    plan_tile(job, t % job.tiles_x, t / job.tiles_x, tile);
    own_read = 0;
    for (int by = tile.by0; by <= tile.by1; by++)
      for (int bx = tile.bx0; bx <= tile.bx1; bx++) begin
        if (!earlier.exists(longint'(by) * 1024 + bx) && reads_of_block(job_index, bx, by) > 0)
          own_read = 1;
        earlier[longint'(by) * 1024 + bx] = 1;
      end
    if (own_read)
      count = t + 1;
  end
  return count;
endfunction

// Reads of a job under eviction pressure, from the line rules. Tiles retire
// one at a time and long after the lookups they allow, so a miss takes the
// lowest invalid way, else the lowest way whose tiles have all retired, and
// waits for the next retirement when there is none. The result depends on
// timing only where the tile retired last holds a lower way than another
// free one, and such misses are counted as ambiguous.
int pressure_reads [longint];
int pressure_ambiguous;
int pressure_ways;
int pressure_full_sets;

function automatic void plan_pressure_reads(job_t job);
  longint way_block [64][4];
  int     way_user [64][4];
  bit     way_valid [64][4];
  bit     way_pressed [64][4];
  bit     set_full [64];
  tile_t  tile;
  longint key;
  int     set;
  int     hit;
  int     choice;
  int     settled;
  int     retired;
  pressure_reads.delete();
  pressure_ambiguous = 0;
  pressure_ways      = 0;
  pressure_full_sets = 0;
  retired            = 0;
  for (int s = 0; s < 64; s++) begin
    set_full[s] = 0;
    for (int w = 0; w < 4; w++) begin
      way_valid[s][w]   = 0;
      way_pressed[s][w] = 0;
    end
  end
  for (int t = 0; t < job.tiles_x * job.tiles_y; t++) begin
    plan_tile(job, t % job.tiles_x, t / job.tiles_x, tile);
    if (t - retired >= 8)
      retired = t - 7;
    for (int by = tile.by0; by <= tile.by1; by++)
      for (int bx = tile.bx0; bx <= tile.bx1; bx++) begin
        key = longint'(by) * 1024 + bx;
        set = ((by & 7) << 3) | (bx & 7);
        hit = -1;
        for (int w = 0; w < 4; w++)
          if (way_valid[set][w] && way_block[set][w] == key)
            hit = w;
        if (hit >= 0) begin
          way_user[set][hit] = t;
          continue;
        end
        if (!pressure_reads.exists(key))
          pressure_reads[key] = 0;
        pressure_reads[key]++;
        choice = -1;
        for (int w = 3; w >= 0; w--)
          if (!way_valid[set][w])
            choice = w;
        if (choice < 0) begin
          bit waited;
          waited = 0;
          do begin
            settled = -1;
            for (int w = 3; w >= 0; w--)
              if (way_user[set][w] < retired) begin
                choice = w;
                if (way_user[set][w] != retired - 1)
                  settled = w;
              end
            if (choice < 0) begin
              retired++;
              waited = 1;
            end
          end while (choice < 0);

          // all four ways referenced, and way 3 not the one set free
          if (waited && choice != 3 && !set_full[set]) begin
            set_full[set] = 1;
            pressure_full_sets++;
          end
          if (settled >= 0 && settled != choice)
            pressure_ambiguous++;
          if (!way_pressed[set][choice])
            pressure_ways++;
          way_pressed[set][choice] = 1;
        end
        way_valid[set][choice] = 1;
        way_block[set][choice] = key;
        way_user[set][choice]  = t;
      end
  end
endfunction

task automatic check_pressure_reads(string what);
  int count;
  foreach (pressure_reads[key]) begin
    count = reads_of_block(job_count, int'(key % 1024), int'(key / 1024));
    if (count != pressure_reads[key])
      fail($sformatf("%s: block %0d,%0d read %0d times, expected %0d", what, key % 1024, key / 1024,
                     count, pressure_reads[key]));
  end
endtask

task automatic run_cache();
  job_t  job;
  tile_t tile;
  int    planned;
  bit    used [longint];
  int    reads_a;
  watchdog_ns = 600000.0;

  // eight tiles outstanding with the stream stalled
  read_latency    = 40;
  ready_force_low = 1;
  job = make_job(BASE_A, 40, 8, 40, 12, 1, 8'h0F, ATTR);
  job.h[0] = q16(1.0);
  job.h[2] = q16(4.0);
  job.h[4] = q16(1.0);
  job.h[5] = q16(4.0);
  run_job(job);
  wait_clk(3000);
  planned = tiles_with_own_reads(job, job_count);
  note($sformatf("cache: blocks of %0d tiles read with the stream stalled", planned));
  if (planned > 8)
    fail($sformatf("cache: %0d tiles planned with the stream stalled, at most 8 may be outstanding", planned));
  ready_force_low = 0;
  finish_job("cache eight outstanding");

  // Consecutive tiles reuse one set. Tiles 0 to 6 of row 0 take all four ways
  // of set {1, 0} with blocks 0, 8, 16 and 24 of block row 1, and tile 6 ends
  // with block 32 of that row. With the stream stalled it waits for tile 0 to
  // retire, and then evicts block 0, which tile (0, 1) looks up next.
  job = eviction_job(2);
  plan_tile(job, 6, 0, tile);
  if (tile.bx1 != 32 || tile.by1 != 1)
    fail($sformatf("cache set-up: tile 6 ends at block %0d,%0d", tile.bx1, tile.by1));
  plan_tile(job, 0, 1, tile);
  if (tile.bx0 != 0 || tile.by0 != 1)
    fail($sformatf("cache set-up: tile (0,1) starts at block %0d,%0d", tile.bx0, tile.by0));
  run_eviction_job("cache eviction then lookup");

  // ABORT while eight tiles hold lines, then the same case again, which
  // needs every count back at zero
  ready_force_low = 1;
  run_job(job);
  wait_clk(3000);
  apb_write(REG_CTRL, 32'h2);
  wait_clk(200);
  ready_force_low = 0;
  finish_aborted("cache ABORT with lines held");
  run_eviction_job("cache eviction after ABORT with lines held");

  // a burst paused mid-way across the retirement of its tile and the job end
  read_latency = 30;
  job = make_job(BASE_A, 20, 20, 24, 2, 2, 8'h5C, ATTR);
  job.h[0] = q16(1.0);
  job.h[2] = q16(7.0);
  job.h[4] = q16(1.0);
  job.h[5] = q16(7.0);
  plan_tile(job, 1, 1, tile);
  for (int t = 0; t < 4; t++)
    if (tile_uses_block(job, t % 2, t / 2, tile.bx1, tile.by1))
      fail("cache set-up: the last block of the job is used by a tap");
  stall_block_address = (job.base + (longint'(tile.by1) * job.stride + tile.bx1) * 64) & ADDRESS_MASK;
  stall_block_beat    = 1;
  stall_block_cycles  = 2500;
  stall_block_armed   = 1;
  run_job(job);
  while (expected_rows.size() != 0)
    @(posedge clk);
  wait_clk(300);
  if (stall_block_armed || r_pause == 0)
    fail("cache set-up: the padded block's burst was not paused");
  apb_expect(REG_STATUS, STATUS_BUSY);
  apb_expect(REG_IRQ_STATUS, 0);
  finish_job("cache paused padded block");

  // next job right away, over the lines the paused block left
  job = rotated_job(BASE_B, 20, 20, 3, 3, 8.0, 1.0, 8'h5D);
  run_job(job);
  finish_job("cache job after the pause");

  // long latency: lookups hit lines still filling
  read_latency = 300;
  job = rotated_job(BASE_A, 30, 20, 6, 3, 3.0, 0.5, 8'h5E);
  run_job(job);
  finish_job("cache hits on filling lines");

  // evictions throughout, with back-pressure and jitter
  read_latency  = 60;
  read_jitter   = 80;
  ready_percent = 60;
  rgap_percent  = 20;
  job = eviction_job(4);
  job.border = 8'hE2;
  run_job(job);
  finish_job("cache evictions");

  // Three tile rows over one source band. Sets {0, 0} and {1, 0} take blocks
  // 0, 8, 16, 24 and 32 of block rows 0 and 1 in every tile row, five blocks
  // over four ways, and each lookup finds the other four referenced by the
  // eight tiles outstanding. Every lookup of those blocks misses, so each is
  // read once a tile row.
  rgap_percent    = 0;
  read_jitter     = 0;
  read_latency    = 40;
  ready_percent   = 100;
  ready_force_low = 1;
  job = eviction_job(3);
  job.h[4] = 0;
  job.h[5] = q16(6.0);
  run_job(job);
  wait_clk(3000);
  ready_force_low = 0;
  finish_job("cache five blocks a set, three tile rows");
  for (int by = 0; by < 2; by++)
    for (int bx = 0; bx <= 32; bx += 8)
      if (reads_of_block(job_count, bx, by) != 3)
        fail($sformatf("cache five blocks a set: block %0d,%0d read %0d times, expected three",
                       bx, by, reads_of_block(job_count, bx, by)));

  // Every output row samples one source band, so tile (tx, 1) needs exactly
  // the blocks of tile (tx, 0). Its lookups hit lines that the tile above is
  // releasing, and each box row holds more than four blocks of some sets.
  rgap_percent = 0;
  for (int n = 0; n < 4; n++) begin
    read_latency  = 30 + 20 * n;
    read_jitter   = 20;
    ready_percent = 50 + 15 * n;
    job = make_job(BASE_A, 48, 8, 48, 6 + n, 3, 8'hB0 + 8'(n), ATTR);
    job.h[0] = q16(2.2 + 0.03 * n);
    job.h[2] = q16(3.0 + n);
    job.h[4] = 0;
    job.h[5] = q16(12.5 + n);
    run_job(job);
    finish_job($sformatf("cache shared band, %0d tiles a row", 6 + n));
  end

  // Every line under pressure. Each job keeps one band of two block rows
  // for both of its tile rows, and its ten tiles a row step 4.6 block
  // columns over a 44-block plane, so every set of the band takes five or six
  // blocks a row. The four bands cover the 64 sets, and the misses that wait
  // for a retirement take each of the four ways of every set. The stream runs
  // slowly, so every lookup waits as the line rules assume, and each block
  // must be read exactly as often as the rules give.
  read_latency  = 40;
  read_jitter   = 0;
  ready_percent = 6;
  for (int band = 0; band < 4; band++) begin
    job = make_job(BASE_A, 44, 8, 44, 10, 2, 8'hD0 + 8'(band), ATTR);
    job.h[0] = q16(2.3);
    job.h[2] = q16(2.0);
    job.h[4] = 0;
    job.h[5] = q16(6.0 + 16.0 * band);
    plan_pressure_reads(job);
    if (pressure_ambiguous != 0 || pressure_ways != 64)
      fail($sformatf("cache set-up: band %0d has %0d ambiguous misses and %0d of 64 ways pressed",
                     band, pressure_ambiguous, pressure_ways));
    run_job(job);
    finish_job($sformatf("cache every line, band %0d", band));
    check_pressure_reads("cache every line");
  end

  // Every set full. The box moves 4.56 block columns a tile and one block
  // row a tile row, and y shears x by half a pixel a row, so the first
  // lookup that finds all four ways referenced falls in a different set from
  // tile to tile. In each job every set meets such a miss with way 3 held by
  // a younger tile than the one that retires first. A line that reads as
  // free while referenced is then taken early and its block is lost to a
  // tile that still needs it. Which lines lose a used block depends on the
  // x offset, and each offset covers way-3 lines that the other misses.
  ready_percent = 10;
  for (int pass = 0; pass < 2; pass++) begin
    job = make_job(BASE_B, 67, 12, 67, 12, 9, 8'hE5 + 8'(pass), ATTR);
    job.h[0] = q16(2.28);
    job.h[1] = q16(0.5);
    job.h[2] = q16(pass ? 2.7 : 11.0);
    job.h[4] = q16(0.5);
    job.h[5] = q16(10.4);
    plan_pressure_reads(job);
    if (pressure_ambiguous != 0 || pressure_full_sets != 64)
      fail($sformatf("cache set-up: pass %0d has %0d ambiguous misses and %0d of 64 sets full at a miss",
                     pass, pressure_ambiguous, pressure_full_sets));
    run_job(job);
    finish_job($sformatf("cache every set full, pass %0d", pass));
    check_pressure_reads("cache every set full");
  end

  // 5x5-block boxes stepping over a 36x36-block plane give evictions in
  // every set
  read_latency  = 50;
  read_jitter   = 30;
  ready_percent = 70;
  job = make_job(BASE_B, 36, 36, 36, 7, 7, 8'hC7, ATTR);
  job.h[0] = q16(2.3);
  job.h[2] = q16(4.0);
  job.h[4] = q16(2.3);
  job.h[5] = q16(4.0);
  run_job(job);
  finish_job("cache evictions in every set");
endtask

// ----------------------------------------------------------------------------
// vectors
// ----------------------------------------------------------------------------

// Plays a job of the reference model's vector files: its registers, its
// source blocks behind the responder, and its rows and counts as expected.
task automatic play_vector_file(string path);
  int           file;
  string        line;
  string        word;
  int           offset;
  logic [31:0]  value;
  longint       index;
  logic [511:0] block;
  int           tile_x;
  int           tile_y;
  int           row;
  logic [127:0] data;
  row_t         expected;
  job_t         job;
  logic [31:0]  registers [int];

  file = $fopen(path, "r");
  if (file == 0)
    fail($sformatf("vectors: cannot read %s", path));
  case_blocks.delete();
  expected_rows.delete();
  expected_refused = -1;
  expected_window  = -1;
  while ($fgets(line, file) != 0) begin
    if (line.len() < 4 || line[0] == "#")
      continue;
    void'($sscanf(line, "%s", word));
    if (word == "REG" && $sscanf(line, "REG %h %h", offset, value) == 2)
      registers[offset] = value;
    else if (word == "BLOCK" && $sscanf(line, "BLOCK %h %h", index, block) == 2)
      case_blocks[index] = block;
    else if (word == "ROW" && $sscanf(line, "ROW %h %h %h %h", tile_x, tile_y, row, data) == 4) begin
      expected.tile_x = tile_x[7:0];
      expected.tile_y = tile_y[7:0];
      expected.row    = row[3:0];
      expected.data   = data;
      expected_rows.push_back(expected);
    end
    else if (word == "REFUSED")
      void'($sscanf(line, "REFUSED %h", expected_refused));
    else if (word == "WINDOW")
      void'($sscanf(line, "WINDOW %h", expected_window));
    else if (word != "END")
      fail($sformatf("vectors: unread line in %s: %s", path, line));
  end
  $fclose(file);

  job = make_job({registers[REG_SRC_BASE_HI][7:0], registers[REG_SRC_BASE_LO]},
                 registers[REG_SRC_SIZE][9:0], registers[REG_SRC_SIZE][25:16], registers[REG_SRC_STRIDE][9:0],
                 registers[REG_OUT_SIZE][8:0], registers[REG_OUT_SIZE][24:16], registers[REG_BORDER][7:0], 0);
  for (int n = 0; n < 9; n++)
    job.h[n] = registers[REG_H00 + 4 * n];
  job_tiles = job.tiles_x * job.tiles_y;
  if (expected_rows.size() != 16 * job_tiles || expected_refused < 0 || expected_window < 0 || case_blocks.num() == 0)
    fail($sformatf("vectors: %s is incomplete", path));

  program_job(job);
  mark_running(job);
  apb_write(REG_CTRL, 32'h1);
  job_start_cycle = apb_complete_cycle;
  finish_job(path);
  case_blocks.delete();
endtask

task automatic run_vectors();
  watchdog_ns  = 100000.0;
  read_latency = 20;
  rgap_percent = 20;
  play_vector_file("tests/cases/job_rotate15.txt");
  play_vector_file("tests/cases/job_perspective.txt");
  play_vector_file("tests/cases/job_refused.txt");
  play_vector_file("tests/cases/job_extrapolate.txt");
endtask
