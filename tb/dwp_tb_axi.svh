// ============================================================================
// dwp_tb_axi.svh       AXI4 read responder over the source plane
// ============================================================================

typedef struct {
  logic [3:0]  id;
  longint      address;
  int          beats;
  int          sent;
  longint      due;
  int          stall_beat;
  int          stall_cycles;
  int          era;
} burst_t;

typedef struct {
  longint      cycle;
  int          job;
  int          bx;
  int          by;
  int          blocks;
  logic [3:0]  id;
} read_record_t;

// ----------------------------------------------------------------------------
// Responder settings
// ----------------------------------------------------------------------------

int     read_latency;
int     read_jitter;
int     arready_percent;
int     rgap_percent;
int     slverr_percent;
int     decerr_percent;
int     exokay_percent;
int     burst_stall_percent;
int     burst_stall_cycles;
bit     interleave_ids;
bit     responder_hold;
bit     arready_force_low;

// Set by a run to hear of the next rise of arready, which is then taken at
// the following edge.
bit     arready_rise_armed;
event   arready_rising;

// The next slow_bursts bursts return after slow_latency cycles. Later bursts
// of the same ID queue behind them, so the order is kept.
int     slow_bursts;
int     slow_latency;

// Source blocks of a vector file, by block index from the plane base
logic [511:0] case_blocks [longint];

// One-shot stall before a chosen beat of a chosen block, armed by a run.
longint stall_block_address;
int     stall_block_beat;
int     stall_block_cycles;
bit     stall_block_armed;

// ----------------------------------------------------------------------------
// Responder state
// ----------------------------------------------------------------------------

burst_t       bursts [$];
read_record_t reads [$];
logic [3:0]   ar_id_q;
logic [39:0]  ar_addr_q;
logic [7:0]   ar_len_q;
bit           ar_waiting;
int           ar_offer_era;
longint       stale_accepted;
bit           r_busy;
int           r_burst;
int           r_pause;
longint       beats_accepted;
longint       blocks_read;
longint       error_beats;
longint       last_beat_cycle;
bit           epoch_known;
logic         epoch_expected;

function automatic void responder_defaults();
  read_latency        = 40;
  read_jitter         = 0;
  arready_percent     = 100;
  rgap_percent        = 0;
  slverr_percent      = 0;
  decerr_percent      = 0;
  exokay_percent      = 0;
  burst_stall_percent = 0;
  burst_stall_cycles  = 0;
  interleave_ids      = 0;
  responder_hold      = 0;
  arready_force_low   = 0;
  arready_rise_armed  = 0;
  slow_bursts         = 0;
  slow_latency        = 0;
  stall_block_armed   = 0;
endfunction

function automatic bit percent(int value);
  return value > 0 && ($urandom % 100) < value;
endfunction

// ----------------------------------------------------------------------------
// Address channel
// ----------------------------------------------------------------------------

task automatic check_format(logic [39:0] address, logic [7:0] length);
  if (m_axi_arsize !== 3'd4 || m_axi_arburst !== 2'd1 || m_axi_arlock !== 1'b0)
    fail($sformatf("AR size %0d burst %0d lock %0d", m_axi_arsize, m_axi_arburst, m_axi_arlock));
  if (length > 31 || (length & 3) != 3)
    fail($sformatf("AR length %0d", length));
  if (address[5:0] != 0)
    fail($sformatf("AR address %h not 64-byte aligned", address));
  if (int'(address[11:0]) + (int'(length) + 1) * 16 > 4096)
    fail($sformatf("AR address %h length %0d crosses 4 KB", address, length));
endtask

task automatic check_address(logic [3:0] id, logic [39:0] address, logic [7:0] length);
  longint offset;
  longint block;
  int     blocks;
  int     bx;
  int     by;
  read_record_t record;

  check_format(address, length);
  blocks = (int'(length) + 1) / 4;
  if (!job_running)
    fail($sformatf("AR address %h with no job running", address));
  if (m_axi_arcache !== running_job.attr[3:0] || m_axi_arprot !== running_job.attr[6:4] ||
      m_axi_arqos !== running_job.attr[11:8] || id[3:1] !== running_job.attr[14:12])
    fail($sformatf("AR attributes cache %h prot %h qos %h id %h for AXI_ATTR %h",
                   m_axi_arcache, m_axi_arprot, m_axi_arqos, id, running_job.attr));

  // epoch of the running job
  if (epoch_known && id[0] !== epoch_expected)
    fail($sformatf("AR epoch %0d, expected %0d", id[0], epoch_expected));
  epoch_known    = 1;
  epoch_expected = id[0];

  // blocks inside the source plane
  offset = (longint'(address) - running_job.base) & ADDRESS_MASK;
  block  = offset >> 6;
  by     = int'(block / running_job.stride);
  bx     = int'(block % running_job.stride);
  if (block >= longint'(running_job.stride) * running_job.height || bx + blocks > running_job.width)
    fail($sformatf("AR address %h length %0d outside the source plane (block %0d,%0d)", address, length, bx, by));

  record.cycle  = clk_cycle;
  record.job    = job_count;
  record.bx     = bx;
  record.by     = by;
  record.blocks = blocks;
  record.id     = id;
  reads.push_back(record);
  blocks_read += blocks;
endtask

// A burst offered before the core last entered reset belongs to no job. Its
// beats must still be taken, and they are dropped by the design.
task automatic accept_address(logic [3:0] id, logic [39:0] address, logic [7:0] length, bit stale);
  burst_t burst;
  if (stale) begin
    check_format(address, length);
    stale_accepted++;
  end
  else
    check_address(id, address, length);
  burst.id           = id;
  burst.address      = longint'(address);
  burst.beats        = length + 1;
  burst.sent         = 0;
  burst.due          = clk_cycle + read_latency + ((read_jitter > 0) ? ($urandom % (read_jitter + 1)) : 0);
  burst.stall_beat   = -1;
  burst.stall_cycles = 0;
  burst.era          = ar_offer_era;
  if (slow_bursts > 0) begin
    burst.due = clk_cycle + slow_latency;
    slow_bursts--;
  end
  if (percent(burst_stall_percent)) begin
    burst.stall_beat   = 1 + ($urandom % length);
    burst.stall_cycles = 1 + ($urandom % burst_stall_cycles);
  end
  bursts.push_back(burst);
endtask

// Bursts offered before the core last entered reset whose last beat has not
// been transferred.
function automatic int stale_outstanding();
  int count;
  count = 0;
  foreach (bursts[n])
    if (bursts[n].era != core_era)
      count++;
  return count;
endfunction

always @(posedge clk) begin
  bit offered;
  offered = reset_acted && m_axi_arvalid === 1'b1;

  // A new request rises only out of reset, and only once every burst from
  // before the last core reset has returned its last beat. The last rise
  // before a core reset is at E1, because the core reset asserts at E2.
  if (offered && !ar_waiting) begin
    ar_offer_era = core_era;
    if (rst_n_low_edges >= RESET_ENTRY_EDGE)
      fail($sformatf("m_axi_arvalid raised at edge E%0d of the core reset", rst_n_low_edges));
    if (ar_offer_era == core_era && stale_outstanding() != 0)
      fail($sformatf("AR address %h offered with %0d bursts from before the core reset outstanding",
                     m_axi_araddr, stale_outstanding()));
  end

  // arvalid is never withdrawn and its payload holds until accepted, in
  // reset as well
  if (ar_waiting) begin
    if (!offered)
      fail("m_axi_arvalid withdrawn before m_axi_arready");
    else if (m_axi_arid !== ar_id_q || m_axi_araddr !== ar_addr_q || m_axi_arlen !== ar_len_q)
      fail("AR payload changed while waiting for m_axi_arready");
  end

  if (offered && m_axi_arready === 1'b1) begin
    if (verbose)
      note($sformatf("AR id %h address %h length %0d%s", m_axi_arid, m_axi_araddr, m_axi_arlen,
                     (ar_offer_era != core_era) ? " (from before the core reset)" : ""));
    accept_address(m_axi_arid, m_axi_araddr, m_axi_arlen, ar_offer_era != core_era);
  end
  ar_waiting <= offered && m_axi_arready !== 1'b1;
  ar_id_q    <= m_axi_arid;
  ar_addr_q  <= m_axi_araddr;
  ar_len_q   <= m_axi_arlen;

  // arready rises only in the cycle after arvalid is seen, and falls after
  // each handshake
  if (offered && m_axi_arready !== 1'b1 && !arready_force_low) begin
    bit ready;
    ready = percent(arready_percent);
    m_axi_arready <= ready;
    if (ready && arready_rise_armed) begin
      arready_rise_armed = 0;
      -> arready_rising;
    end
  end
  else
    m_axi_arready <= 1'b0;
end

// ----------------------------------------------------------------------------
// Read data channel
// ----------------------------------------------------------------------------

// Picks the burst whose next beat goes out: the oldest burst of its ID, and
// among IDs the oldest, or a random one when interleaving.
function automatic int next_burst();
  int choice;
  int count;
  logic [15:0] seen;
  choice = -1;
  count  = 0;
  seen   = 0;
  for (int n = 0; n < bursts.size(); n++) begin
    if (seen[bursts[n].id])
      continue;
    seen[bursts[n].id] = 1;
    if (bursts[n].due > clk_cycle)
      continue;
    count++;
    if (choice < 0 || (interleave_ids && ($urandom % count) == 0))
      choice = n;
    if (!interleave_ids)
      break;
  end
  return choice;
endfunction

task automatic present_beat();
  burst_t     burst;
  longint     address;
  logic [1:0] response;
  int         choice;
  m_axi_rvalid <= 1'b0;
  r_busy = 0;
  if (responder_hold || r_pause > 0 || percent(rgap_percent))
    return;
  choice = next_burst();
  if (choice < 0)
    return;
  burst   = bursts[choice];
  address = burst.address + 16 * burst.sent;

  // pauses inside a burst
  if (burst.sent == burst.stall_beat && burst.stall_cycles > 0) begin
    r_pause = burst.stall_cycles;
    bursts[choice].stall_cycles = 0;
    return;
  end
  if (stall_block_armed && (address & ~longint'(63)) == stall_block_address &&
      ((address >> 4) & 3) == stall_block_beat) begin
    stall_block_armed = 0;
    r_pause = stall_block_cycles;
    return;
  end

  response = 2'd0;
  if (percent(slverr_percent))
    response = 2'd2;
  else if (percent(decerr_percent))
    response = 2'd3;
  else if (percent(exokay_percent))
    response = 2'd1;
  r_busy  = 1;
  r_burst = choice;
  m_axi_rvalid <= 1'b1;
  m_axi_rid    <= burst.id;
  m_axi_rdata  <= (case_blocks.num() != 0) ? case_beat(address) : memory_beat(texture, address);
  m_axi_rresp  <= response;
  m_axi_rlast  <= burst.sent == burst.beats - 1;
endtask

always @(posedge clk) begin
  if (r_pause > 0)
    r_pause--;

  if (r_busy && m_axi_rready === 1'b1) begin
    beats_accepted++;
    last_beat_cycle = clk_cycle;
    if (m_axi_rresp[1])
      error_beats++;
    bursts[r_burst].sent++;
    if (bursts[r_burst].sent == bursts[r_burst].beats)
      bursts.delete(r_burst);
    present_beat();
  end
  else if (!r_busy)
    present_beat();

  // rready is high whenever the core is out of reset in normal operation
  if (m_axi_rvalid === 1'b1 && m_axi_rready !== 1'b1 && core_settled())
    fail("m_axi_rready low with the core out of reset");

  // constant attributes, and scan outputs held low outside test mode
  if (core_settled() &&
      (m_axi_arsize !== 3'd4 || m_axi_arburst !== 2'd1 || m_axi_arlock !== 1'b0 || (scan_out !== 8'h00 && !scan_out_open)))
    fail("m_axi_arsize, arburst, arlock or scan_out off its constant value");
end

function automatic logic [127:0] case_beat(longint address);
  longint offset;
  offset = (address - running_job.base) & ADDRESS_MASK;
  if (!case_blocks.exists(offset >> 6))
    return 128'h0;
  return case_blocks[offset >> 6][128 * ((offset >> 4) & 3) +: 128];
endfunction

// ----------------------------------------------------------------------------
// Read record
// ----------------------------------------------------------------------------

function automatic int blocks_of_job(int job);
  int count;
  count = 0;
  foreach (reads[n])
    if (reads[n].job == job)
      count += reads[n].blocks;
  return count;
endfunction

function automatic int reads_of_block(int job, int bx, int by);
  int count;
  count = 0;
  foreach (reads[n])
    if (reads[n].job == job && reads[n].by == by && bx >= reads[n].bx && bx < reads[n].bx + reads[n].blocks)
      count++;
  return count;
endfunction
