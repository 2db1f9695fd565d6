// ============================================================================
// dwp_tb_golden.svh    Reference pixel function and source plane content
// ============================================================================

// ----------------------------------------------------------------------------
// Job description
// ----------------------------------------------------------------------------

typedef struct {
  longint      base;
  int          width;
  int          height;
  int          stride;
  int          tiles_x;
  int          tiles_y;
  int          h [9];
  int          border;
  int          attr;
} job_t;

typedef struct {
  bit          refused;
  bit          empty;
  int          bx0;
  int          bx1;
  int          by0;
  int          by1;
  int          window_groups;
  logic [127:0] rows [16];
} tile_t;

localparam longint ADDRESS_MASK = 64'h0000_00FF_FFFF_FFFF;

// ----------------------------------------------------------------------------
// Source plane content
// ----------------------------------------------------------------------------

// A textured plane gives the workload an image-like activity. Every other
// address holds hashed bytes, so a misrouted beat or block shows in the pixels.
typedef struct {
  bit          enable;
  longint      base;
  int          stride;
  longint      blocks;
} texture_t;

function automatic logic [7:0] hash_byte(longint address);
  longint unsigned z;
  z = longint'(address) * 64'h9E37_79B9_7F4A_7C15;
  z = z ^ (z >> 31);
  z = z * 64'hBF58_476D_1CE4_E5B9;
  z = z ^ (z >> 29);
  return z[63:56];
endfunction

function automatic logic [7:0] texture_byte(int x, int y);
  int value;
  value = ((x * 3 + y * 5) >> 2) & 8'hFF;
  if ((((x >> 5) ^ (y >> 5)) & 1) != 0)
    value = value ^ 8'h5A;
  value = value + (((x * 7) ^ (y * 13)) & 8'h0F);
  return value[7:0];
endfunction

function automatic logic [7:0] memory_byte(texture_t texture, longint address);
  longint offset;
  longint block;
  int     x;
  int     y;
  address = address & ADDRESS_MASK;
  if (texture.enable) begin
    offset = (address - texture.base) & ADDRESS_MASK;
    block  = offset >> 6;
    if (block < texture.blocks) begin
      y = int'(block / texture.stride) * 8 + int'((offset >> 3) & 7);
      x = int'(block % texture.stride) * 8 + int'(offset & 7);
      return texture_byte(x, y);
    end
  end
  return hash_byte(address);
endfunction

function automatic logic [127:0] memory_beat(texture_t texture, longint address);
  logic [127:0] data;
  for (int n = 0; n < 16; n++)
    data[8*n +: 8] = memory_byte(texture, address + n);
  return data;
endfunction

function automatic logic [7:0] source_pixel(job_t job, texture_t texture, int x, int y);
  longint address;
  address = job.base + ((longint'(y >> 3) * job.stride + longint'(x >> 3)) * 64) + (y & 7) * 8 + (x & 7);
  return memory_byte(texture, address);
endfunction

// ----------------------------------------------------------------------------
// Projection
// ----------------------------------------------------------------------------

function automatic longint seed_entry(longint k);
  longint divisor;
  divisor = 513 + 2 * k;
  return ((longint'(1) << 22) + divisor) / (2 * divisor);
endfunction

function automatic int leading_one(longint value);
  for (int n = 62; n >= 0; n--)
    if (value[n])
      return n;
  return 0;
endfunction

function automatic longint saturate24(longint value);
  if (value > 64'sd8388607)
    return 64'sd8388607;
  if (value < -64'sd8388608)
    return -64'sd8388608;
  return value;
endfunction

function automatic longint scale24(longint value, int e);
  if (e >= 22)
    return saturate24(value >>> (e - 22));
  if (value > 64'sd8388607 || value < -64'sd8388608)
    return saturate24(value);
  return saturate24(value <<< (22 - e));
endfunction

// Returns 0 where w is not positive, which leaves the point undefined.
function automatic bit project(job_t job, int x, int y, output int px, output int py);
  longint u;
  longint v;
  longint w;
  longint m;
  longint r0;
  longint t;
  longint r;
  int     e;
  u = longint'(job.h[0]) * x + longint'(job.h[1]) * y + longint'(job.h[2]);
  v = longint'(job.h[3]) * x + longint'(job.h[4]) * y + longint'(job.h[5]);
  w = longint'(job.h[6]) * x + longint'(job.h[7]) * y + longint'(job.h[8]);
  px = 0;
  py = 0;
  if (w <= 0)
    return 0;
  e  = leading_one(w);
  m  = (e <= 23) ? (w <<< (23 - e)) : (w >>> (e - 23));
  r0 = seed_entry((m >>> 15) - 256);
  t  = ((longint'(1) << 36) - m * r0) >>> 12;
  r  = (r0 * t) >>> 11;
  if (r > 64'sd16777215)
    r = 64'sd16777215;
  px = int'((scale24(u, e) * r + (longint'(1) << 26)) >>> 27);
  py = int'((scale24(v, e) * r + (longint'(1) << 26)) >>> 27);
  return 1;
endfunction

// ----------------------------------------------------------------------------
// Tile
// ----------------------------------------------------------------------------

function automatic int min_int(int a, int b);
  return (a < b) ? a : b;
endfunction

function automatic int max_int(int a, int b);
  return (a > b) ? a : b;
endfunction

function automatic int abs_int(int a);
  return (a < 0) ? -a : a;
endfunction

function automatic bit tap_inside(tile_t tile, int x, int y);
  return (x >>> 3) >= tile.bx0 && (x >>> 3) <= tile.bx1 && (y >>> 3) >= tile.by0 && (y >>> 3) <= tile.by1;
endfunction

function automatic int tap_value(job_t job, texture_t texture, tile_t tile, int x, int y);
  if (tap_inside(tile, x, y))
    return source_pixel(job, texture, x, y);
  return job.border;
endfunction

// Corner projection, refusal and box of one tile, without its pixels.
function automatic void plan_tile(job_t job, int tx, int ty, output tile_t tile);
  int corner_x [4];
  int corner_y [4];
  bit positive;
  int xlo;
  int xhi;
  int ylo;
  int yhi;
  tile.refused       = 0;
  tile.empty         = 0;
  tile.window_groups = 0;
  positive = 1;
  for (int c = 0; c < 4; c++)
    if (!project(job, 16 * tx + 15 * (c & 1), 16 * ty + 15 * (c >> 1), corner_x[c], corner_y[c]))
      positive = 0;
  xlo = min_int(min_int(corner_x[0], corner_x[1]), min_int(corner_x[2], corner_x[3])) >>> 5;
  xhi = max_int(max_int(corner_x[0], corner_x[1]), max_int(corner_x[2], corner_x[3])) >>> 5;
  ylo = min_int(min_int(corner_y[0], corner_y[1]), min_int(corner_y[2], corner_y[3])) >>> 5;
  yhi = max_int(max_int(corner_y[0], corner_y[1]), max_int(corner_y[2], corner_y[3])) >>> 5;
  tile.bx0 = max_int((xlo - 2) >>> 3, 0);
  tile.bx1 = min_int((xhi + 3) >>> 3, job.width - 1);
  tile.by0 = max_int((ylo - 2) >>> 3, 0);
  tile.by1 = min_int((yhi + 3) >>> 3, job.height - 1);
  tile.empty = (tile.bx0 > tile.bx1) || (tile.by0 > tile.by1);
  if (!positive)
    tile.refused = 1;
  else if (abs_int(corner_x[1] - corner_x[0]) > 1120 || abs_int(corner_y[1] - corner_y[0]) > 1120 ||
           abs_int(corner_x[3] - corner_x[2]) > 1120 || abs_int(corner_y[3] - corner_y[2]) > 1120)
    tile.refused = 1;
  else if (!tile.empty && (tile.bx1 - tile.bx0 >= 8 || tile.by1 - tile.by0 >= 8))
    tile.refused = 1;
endfunction

// Source positions of the sixteen pixels of row j, from four anchors.
function automatic void row_positions(job_t job, int tx, int ty, int j, output int pixel_x [16], output int pixel_y [16]);
  int anchor_x [4];
  int anchor_y [4];
  int step_x;
  int step_y;
  for (int g = 0; g < 4; g++)
    void'(project(job, 16 * tx + 4 * g, 16 * ty + j, anchor_x[g], anchor_y[g]));
  for (int g = 0; g < 4; g++) begin
    step_x = (g < 3) ? anchor_x[g + 1] - anchor_x[g] : anchor_x[3] - anchor_x[2];
    step_y = (g < 3) ? anchor_y[g + 1] - anchor_y[g] : anchor_y[3] - anchor_y[2];
    for (int q = 0; q < 4; q++) begin
      pixel_x[4 * g + q] = anchor_x[g] + ((q * step_x) >>> 2);
      pixel_y[4 * g + q] = anchor_y[g] + ((q * step_y) >>> 2);
    end
  end
endfunction

function automatic bit window_rule(tile_t tile, int pixel_x [16], int pixel_y [16], int g);
  int min_x;
  int max_x;
  int min_y;
  int max_y;
  min_x = pixel_x[4 * g] >>> 5;
  max_x = min_x;
  min_y = pixel_y[4 * g] >>> 5;
  max_y = min_y;
  for (int q = 1; q < 4; q++) begin
    min_x = min_int(min_x, pixel_x[4 * g + q] >>> 5);
    max_x = max_int(max_x, pixel_x[4 * g + q] >>> 5);
    min_y = min_int(min_y, pixel_y[4 * g + q] >>> 5);
    max_y = max_int(max_y, pixel_y[4 * g + q] >>> 5);
  end
  return (min_int((max_x + 1) >>> 3, tile.bx1) - max_int(min_x >>> 3, tile.bx0) >= 2) ||
         (min_int((max_y + 1) >>> 3, tile.by1) - max_int(min_y >>> 3, tile.by0) >= 2);
endfunction

function automatic void compute_tile(job_t job, texture_t texture, int tx, int ty, output tile_t tile);
  int pixel_x [16];
  int pixel_y [16];
  int xi;
  int yi;
  int fx;
  int fy;
  int acc;
  logic [7:0] border;
  plan_tile(job, tx, ty, tile);
  border = job.border[7:0];
  for (int j = 0; j < 16; j++)
    tile.rows[j] = {16{border}};
  if (tile.refused)
    return;

  for (int j = 0; j < 16; j++) begin
    row_positions(job, tx, ty, j, pixel_x, pixel_y);
    for (int g = 0; g < 4; g++) begin
      if (window_rule(tile, pixel_x, pixel_y, g)) begin
        tile.window_groups++;
        continue;
      end
      for (int i = 4 * g; i < 4 * g + 4; i++) begin
        xi  = pixel_x[i] >>> 5;
        yi  = pixel_y[i] >>> 5;
        fx  = pixel_x[i] & 31;
        fy  = pixel_y[i] & 31;
        acc = tap_value(job, texture, tile, xi, yi) * (32 - fx) * (32 - fy) +
              tap_value(job, texture, tile, xi + 1, yi) * fx * (32 - fy) +
              tap_value(job, texture, tile, xi, yi + 1) * (32 - fx) * fy +
              tap_value(job, texture, tile, xi + 1, yi + 1) * fx * fy;
        tile.rows[j][8 * i +: 8] = 8'((acc + 512) >> 10);
      end
    end
  end
endfunction

// Whether any tap of the tile, inside its box, falls in block (bx, by).
function automatic bit tile_uses_block(job_t job, int tx, int ty, int bx, int by);
  tile_t tile;
  int    pixel_x [16];
  int    pixel_y [16];
  plan_tile(job, tx, ty, tile);
  if (tile.refused)
    return 0;
  for (int j = 0; j < 16; j++) begin
    row_positions(job, tx, ty, j, pixel_x, pixel_y);
    for (int g = 0; g < 4; g++) begin
      if (window_rule(tile, pixel_x, pixel_y, g))
        continue;
      for (int i = 4 * g; i < 4 * g + 4; i++)
        for (int c = 0; c < 4; c++) begin
          int x;
          int y;
          x = (pixel_x[i] >>> 5) + (c & 1);
          y = (pixel_y[i] >>> 5) + (c >> 1);
          if (tap_inside(tile, x, y) && (x >>> 3) == bx && (y >>> 3) == by)
            return 1;
        end
    end
  end
  return 0;
endfunction

// ----------------------------------------------------------------------------
// Homographies
// ----------------------------------------------------------------------------

function automatic int q16(real value);
  return $rtoi(value * 65536.0 + ((value < 0.0) ? -0.5 : 0.5));
endfunction

function automatic int q30(real value);
  return $rtoi(value * 1073741824.0 + ((value < 0.0) ? -0.5 : 0.5));
endfunction

// Output pixel (out_cx, out_cy) lands on source pixel (src_cx, src_cy); the
// view is turned by angle degrees and samples scale source pixels a pixel.
function automatic void set_rotation(inout job_t job, input real angle, input real scale,
                                     input real out_cx, input real out_cy, input real src_cx, input real src_cy);
  real c;
  real s;
  c = scale * $cos(angle * 3.14159265358979 / 180.0);
  s = scale * $sin(angle * 3.14159265358979 / 180.0);
  job.h[0] = q16(c);
  job.h[1] = q16(-s);
  job.h[2] = q16(src_cx - c * out_cx + s * out_cy);
  job.h[3] = q16(s);
  job.h[4] = q16(c);
  job.h[5] = q16(src_cy - s * out_cx - c * out_cy);
  job.h[6] = 0;
  job.h[7] = 0;
  job.h[8] = q30(1.0);
endfunction
