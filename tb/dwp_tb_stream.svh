// ============================================================================
// dwp_tb_stream.svh    Output stream sink and row checker
// ============================================================================

typedef struct {
  logic [7:0]   tile_x;
  logic [7:0]   tile_y;
  logic [3:0]   row;
  logic [127:0] data;
} row_t;

// ----------------------------------------------------------------------------
// Sink settings and state
// ----------------------------------------------------------------------------

int     ready_percent;
int     ready_stall_every;
int     ready_stall_cycles;
bit     ready_force_low;

row_t   expected_rows [$];
longint rows_received;
longint rows_of_job;
longint last_row_cycle;
longint first_valid_cycle;
longint first_tile_end_cycle;
bit     out_holding;
row_t   out_held;
bit     out_last_held;
longint ready_low_run;

function automatic void sink_defaults();
  ready_percent      = 100;
  ready_stall_every  = 0;
  ready_stall_cycles = 0;
  ready_force_low    = 0;
endfunction

// ----------------------------------------------------------------------------
// Row check
// ----------------------------------------------------------------------------

task automatic check_row();
  row_t expected;
  if (expected_rows.size() == 0) begin
    fail($sformatf("unexpected row: tile %0d,%0d row %0d", out_tile_x, out_tile_y, out_row));
    return;
  end
  expected = expected_rows.pop_front();
  if (out_tile_x !== expected.tile_x || out_tile_y !== expected.tile_y || out_row !== expected.row)
    fail($sformatf("row order: tile %0d,%0d row %0d, expected tile %0d,%0d row %0d",
                   out_tile_x, out_tile_y, out_row, expected.tile_x, expected.tile_y, expected.row));
  else if (out_last !== (expected.row == 15))
    fail($sformatf("out_last %b on tile %0d,%0d row %0d", out_last, out_tile_x, out_tile_y, out_row));
  else if (out_data !== expected.data)
    fail($sformatf("data of tile %0d,%0d row %0d\n  seen     %h\n  expected %h",
                   out_tile_x, out_tile_y, out_row, out_data, expected.data));
  rows_received++;
  rows_of_job++;
  last_row_cycle = clk_cycle;
  if (rows_of_job == 16)
    first_tile_end_cycle = clk_cycle;
endtask

always @(posedge clk) begin
  bit shown;
  shown = reset_acted && out_valid === 1'b1;

  if (shown && first_valid_cycle < 0)
    first_valid_cycle = clk_cycle;

  // A row once offered holds until taken. Only the entry edge of a core
  // reset may withdraw it.
  if (out_holding && rst_n_low_edges != RESET_ENTRY_EDGE) begin
    if (out_valid !== 1'b1)
      fail($sformatf("out_valid withdrawn on tile %0d,%0d row %0d", out_held.tile_x, out_held.tile_y, out_held.row));
    else if (out_tile_x !== out_held.tile_x || out_tile_y !== out_held.tile_y || out_row !== out_held.row ||
             out_data !== out_held.data || out_last !== out_last_held)
      fail("stream payload changed while waiting for out_ready");
  end

  if (verbose && shown && !out_holding)
    note($sformatf("row offered: tile %0d,%0d row %0d", out_tile_x, out_tile_y, out_row));
  if (shown && out_ready === 1'b1) begin
    if (verbose)
      note($sformatf("row taken: tile %0d,%0d row %0d", out_tile_x, out_tile_y, out_row));
    check_row();
  end
  out_holding       <= shown && out_ready !== 1'b1;
  out_held.tile_x   <= out_tile_x;
  out_held.tile_y   <= out_tile_y;
  out_held.row      <= out_row;
  out_held.data     <= out_data;
  out_last_held     <= out_last;

  // ready pattern
  if (ready_force_low)
    out_ready <= 1'b0;
  else if (ready_stall_every > 0 && ($urandom % ready_stall_every) == 0)
    ready_low_run = ready_stall_cycles;
  if (!ready_force_low) begin
    if (ready_low_run > 0) begin
      ready_low_run--;
      out_ready <= 1'b0;
    end
    else
      out_ready <= percent(ready_percent);
  end
end
