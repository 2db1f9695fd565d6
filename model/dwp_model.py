#!/usr/bin/env python3
# ============================================================================
# dwp_model.py         Reference pixel function and tile-rate model
# ============================================================================

import argparse
import collections
import math
import sys
from dataclasses import dataclass, field

import numpy as np

# ============================================================================
# Registers and job
# ============================================================================

REGISTER = {
    "SRC_BASE_LO": 0x020, "SRC_BASE_HI": 0x024, "SRC_SIZE": 0x028,
    "SRC_STRIDE": 0x02C, "OUT_SIZE": 0x030, "BORDER": 0x034,
    "H00": 0x040, "H01": 0x044, "H02": 0x048,
    "H10": 0x04C, "H11": 0x050, "H12": 0x054,
    "H20": 0x058, "H21": 0x05C, "H22": 0x060,
}

COEFFICIENTS = ("H00", "H01", "H02", "H10", "H11", "H12", "H20", "H21", "H22")


def signed32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


@dataclass
class Job:
    h: tuple
    src_width: int
    src_height: int
    src_stride: int
    tiles_x: int
    tiles_y: int
    border: int = 0
    src_base: int = 0
    source: np.ndarray = field(default=None, repr=False)

    def registers(self):
        values = {
            "SRC_BASE_LO": self.src_base & 0xFFFFFFC0,
            "SRC_BASE_HI": (self.src_base >> 32) & 0xFF,
            "SRC_SIZE": (self.src_height << 16) | self.src_width,
            "SRC_STRIDE": self.src_stride,
            "OUT_SIZE": (self.tiles_y << 16) | self.tiles_x,
            "BORDER": self.border,
        }
        for name, coefficient in zip(COEFFICIENTS, self.h):
            values[name] = coefficient & 0xFFFFFFFF
        return values

    @classmethod
    def from_registers(cls, values, source=None):
        return cls(
            h=tuple(signed32(values[name]) for name in COEFFICIENTS),
            src_width=values["SRC_SIZE"] & 0x3FF,
            src_height=(values["SRC_SIZE"] >> 16) & 0x3FF,
            src_stride=values["SRC_STRIDE"] & 0x3FF,
            tiles_x=values["OUT_SIZE"] & 0x1FF,
            tiles_y=(values["OUT_SIZE"] >> 16) & 0x1FF,
            border=values["BORDER"] & 0xFF,
            src_base=((values.get("SRC_BASE_HI", 0) & 0xFF) << 32)
            | (values.get("SRC_BASE_LO", 0) & 0xFFFFFFC0),
            source=source,
        )

    @property
    def source_blocks(self):
        return (self.src_height - 1) * self.src_stride + self.src_width


def block_linear(image, stride=None):
    """Raster image (rows of pixels, sides multiple of 8) to plane bytes."""
    image = np.asarray(image, dtype=np.uint8)
    height, width = image.shape[0] // 8, image.shape[1] // 8
    stride = width if stride is None else stride
    plane = np.zeros(((height - 1) * stride + width) * 64, dtype=np.uint8)
    blocks = image.reshape(height, 8, width, 8).transpose(0, 2, 1, 3)
    for by in range(height):
        start = by * stride * 64
        plane[start:start + width * 64] = blocks[by].reshape(-1)
    return plane


# ============================================================================
# Projection
# ============================================================================

SEED = np.array([((1 << 22) + 513 + 2 * k) // (2 * (513 + 2 * k))
                 for k in range(256)], dtype=np.int64)


def _scale24(a, e):
    down = a >> np.maximum(e - 22, 0)
    up = np.clip(a, -(1 << 24), 1 << 24) << np.maximum(22 - e, 0)
    return np.clip(np.where(e >= 22, down, up), -(1 << 23), (1 << 23) - 1)


def project(h, x, y):
    """P(x, y): returns (w > 0, X32, Y32); X32 and Y32 are 0 where w <= 0."""
    x = np.asarray(x, dtype=np.int64)
    y = np.asarray(y, dtype=np.int64)
    h = [int(c) for c in h]
    u = h[0] * x + h[1] * y + h[2]
    v = h[3] * x + h[4] * y + h[5]
    w = h[6] * x + h[7] * y + h[8]
    positive = w > 0
    w = np.where(positive, w, 1)

    # Leading one: w is below 2^46, so the conversion to double is exact
    e = np.frexp(w.astype(np.float64))[1].astype(np.int64) - 1

    # Reciprocal
    m = np.where(e <= 23, w << np.maximum(23 - e, 0), w >> np.maximum(e - 23, 0))
    r0 = SEED[(m >> 15) - 256]
    t = ((1 << 36) - m * r0) >> 12
    r = np.minimum((r0 * t) >> 11, (1 << 24) - 1)

    # Source coordinates
    x32 = np.where(positive, (_scale24(u, e) * r + (1 << 26)) >> 27, 0)
    y32 = np.where(positive, (_scale24(v, e) * r + (1 << 26)) >> 27, 0)
    return positive, x32, y32


# ============================================================================
# Tile geometry
# ============================================================================

EDGE_LIMIT = 1120

REFUSE_NONE, REFUSE_DENOMINATOR, REFUSE_EDGE, REFUSE_BOX = 0, 1, 2, 3


@dataclass
class Geometry:
    tile_x: np.ndarray
    tile_y: np.ndarray
    refuse: np.ndarray      # reason code per tile, 0 when served
    empty: np.ndarray
    bx0: np.ndarray
    bx1: np.ndarray
    by0: np.ndarray
    by1: np.ndarray
    x32: np.ndarray         # [tile, row, pixel]
    y32: np.ndarray
    window: np.ndarray      # [tile, row, group]
    cbx0: np.ndarray
    cbx1: np.ndarray
    cby0: np.ndarray
    cby1: np.ndarray

    @property
    def refused(self):
        return self.refuse != REFUSE_NONE


def geometry(job):
    tile_y, tile_x = np.divmod(np.arange(job.tiles_x * job.tiles_y), job.tiles_x)
    tile_x = tile_x.astype(np.int64)
    tile_y = tile_y.astype(np.int64)
    x0 = 16 * tile_x
    y0 = 16 * tile_y

    # Corners: top left, top right, bottom left, bottom right
    corner_x = x0[:, None] + np.array([0, 15, 0, 15])
    corner_y = y0[:, None] + np.array([0, 0, 15, 15])
    positive, cx32, cy32 = project(job.h, corner_x, corner_y)

    # Source box
    xlo = cx32.min(axis=1) >> 5
    xhi = cx32.max(axis=1) >> 5
    ylo = cy32.min(axis=1) >> 5
    yhi = cy32.max(axis=1) >> 5
    bx0 = np.maximum((xlo - 2) >> 3, 0)
    bx1 = np.minimum((xhi + 3) >> 3, job.src_width - 1)
    by0 = np.maximum((ylo - 2) >> 3, 0)
    by1 = np.minimum((yhi + 3) >> 3, job.src_height - 1)
    empty = (bx0 > bx1) | (by0 > by1)

    # Refusal rules in order
    edge = np.zeros(len(tile_x), dtype=bool)
    for left, right in ((0, 1), (2, 3)):
        edge |= np.abs(cx32[:, right] - cx32[:, left]) > EDGE_LIMIT
        edge |= np.abs(cy32[:, right] - cy32[:, left]) > EDGE_LIMIT
    big = ~empty & ((bx1 - bx0 >= 8) | (by1 - by0 >= 8))
    refuse = np.full(len(tile_x), REFUSE_NONE)
    refuse = np.where(big, REFUSE_BOX, refuse)
    refuse = np.where(edge, REFUSE_EDGE, refuse)
    refuse = np.where(~positive.all(axis=1), REFUSE_DENOMINATOR, refuse)

    # Anchors, one per group of four pixels
    anchor_x = x0[:, None, None] + 4 * np.arange(4)[None, None, :]
    anchor_y = y0[:, None, None] + np.arange(16)[None, :, None]
    anchor_x, anchor_y = np.broadcast_arrays(anchor_x, anchor_y)
    _, ax, ay = project(job.h, anchor_x, anchor_y)

    # Linear steps, the last group extrapolating
    dx = np.concatenate([ax[..., 1:] - ax[..., :-1], ax[..., 3:] - ax[..., 2:3]], axis=-1)
    dy = np.concatenate([ay[..., 1:] - ay[..., :-1], ay[..., 3:] - ay[..., 2:3]], axis=-1)
    q = np.arange(4)
    px = ax[..., None] + ((q * dx[..., None]) >> 2)
    py = ay[..., None] + ((q * dy[..., None]) >> 2)

    # Window rule over each group's taps, clipped to the box
    xi = px >> 5
    yi = py >> 5
    cbx0 = np.maximum(xi.min(axis=-1) >> 3, bx0[:, None, None])
    cbx1 = np.minimum((xi.max(axis=-1) + 1) >> 3, bx1[:, None, None])
    cby0 = np.maximum(yi.min(axis=-1) >> 3, by0[:, None, None])
    cby1 = np.minimum((yi.max(axis=-1) + 1) >> 3, by1[:, None, None])
    window = (cbx1 - cbx0 >= 2) | (cby1 - cby0 >= 2)
    window &= (refuse == REFUSE_NONE)[:, None, None]

    return Geometry(tile_x, tile_y, refuse, empty, bx0, bx1, by0, by1,
                    px.reshape(-1, 16, 16), py.reshape(-1, 16, 16),
                    window, cbx0, cbx1, cby0, cby1)


# ============================================================================
# Pixel function
# ============================================================================

@dataclass
class Result:
    rows: np.ndarray        # [transfer, pixel], stream order
    refused: int
    window: int

    @property
    def refused_register(self):
        return min(self.refused, 0xFFFF)

    @property
    def window_register(self):
        return min(self.window, 0xFFFF)


def run(job, plan=None):
    plan = geometry(job) if plan is None else plan
    source = np.asarray(job.source, dtype=np.uint8)
    if source.size < 64 * job.source_blocks:
        raise ValueError(f"source holds {source.size} bytes, the plane needs {64 * job.source_blocks}")
    border = np.uint8(job.border)
    box = [a[:, None, None] for a in (plan.bx0, plan.bx1, plan.by0, plan.by1)]

    def tap(x, y):
        bx, by = x >> 3, y >> 3
        inside = (bx >= box[0]) & (bx <= box[1]) & (by >= box[2]) & (by <= box[3])
        address = (by * job.src_stride + bx) * 64 + (y & 7) * 8 + (x & 7)
        address = np.where(inside, address, 0)
        return np.where(inside, source[address], border).astype(np.int64)

    xi, fx = plan.x32 >> 5, plan.x32 & 31
    yi, fy = plan.y32 >> 5, plan.y32 & 31
    acc = (tap(xi, yi) * (32 - fx) * (32 - fy)
           + tap(xi + 1, yi) * fx * (32 - fy)
           + tap(xi, yi + 1) * (32 - fx) * fy
           + tap(xi + 1, yi + 1) * fx * fy)
    pixels = ((acc + 512) >> 10).astype(np.uint8)

    # Border for refused tiles and window groups
    pixels[np.repeat(plan.window, 4, axis=-1)] = border
    pixels[plan.refused] = border

    return Result(pixels.reshape(-1, 16), int(plan.refused.sum()),
                  int(plan.window.sum()))


# ============================================================================
# Homography for the testbench
# ============================================================================

PI = 3.141592653589793


def quantize(value, fraction):
    return max(-(1 << 31), min((1 << 31) - 1, math.floor(value * (1 << fraction) + 0.5)))


def homography(angle=0.0, scale=1.0, out_center=(0.0, 0.0),
               src_center=(0.0, 0.0), perspective=(0.0, 0.0), bias=0.0):
    """Output pixel to source pixel: rotation by angle degrees and scale about
    the centres, then an optional perspective term; integer H00 to H22."""
    theta = angle * (PI / 180.0)
    c = scale * math.cos(theta)
    s = scale * math.sin(theta)
    cx, cy = out_center
    px, py = perspective

    # Optional shift of every source position, in pixels
    sx = src_center[0] + bias
    sy = src_center[1] + bias

    h22 = (1.0 - px * cx) - py * cy
    h = (c + sx * px, -s + sx * py, (sx * h22 - c * cx) + s * cy,
         s + sy * px, c + sy * py, (sy * h22 - s * cx) - c * cy,
         px, py, h22)
    return tuple(quantize(v, 16) for v in h[:6]) + tuple(quantize(v, 30) for v in h[6:])


# ============================================================================
# Case files
# ============================================================================

def write_case(path, job, result, title, generator):
    lines = [f"# Generated by {generator}. Do not edit.", f"# {title}"]
    for name, value in job.registers().items():
        lines.append(f"REG {REGISTER[name]:03X} {value:08X}")
    source = np.asarray(job.source, dtype=np.uint8).reshape(-1, 64)
    for index, block in enumerate(source):
        lines.append(f"BLOCK {index:05X} {block[::-1].tobytes().hex().upper()}")
    tiles = job.tiles_x * job.tiles_y
    for index, row in enumerate(result.rows):
        tile, line = divmod(index, 16)
        tile_y, tile_x = divmod(tile, job.tiles_x)
        lines.append(f"ROW {tile_x:02X} {tile_y:02X} {line:X} {row[::-1].tobytes().hex().upper()}")
    assert len(result.rows) == 16 * tiles
    lines.append(f"REFUSED {result.refused_register:04X}")
    lines.append(f"WINDOW {result.window_register:04X}")
    lines.append("END")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_case(path):
    names = {offset: name for name, offset in REGISTER.items()}
    values, blocks, rows, counts = {}, {}, [], {}
    with open(path) as handle:
        for line in handle:
            word = line.split()
            if not word or word[0].startswith("#") or word[0] == "END":
                continue
            if word[0] == "REG":
                values[names[int(word[1], 16)]] = int(word[2], 16)
            elif word[0] == "BLOCK":
                blocks[int(word[1], 16)] = bytes.fromhex(word[2])[::-1]
            elif word[0] == "ROW":
                rows.append(np.frombuffer(bytes.fromhex(word[4])[::-1], dtype=np.uint8))
            elif word[0] in ("REFUSED", "WINDOW"):
                counts[word[0]] = int(word[1], 16)
            else:
                raise ValueError(f"{path}: unknown record {word[0]}")
    source = np.zeros(max(blocks) * 64 + 64, dtype=np.uint8)
    for index, data in blocks.items():
        source[index * 64:index * 64 + 64] = np.frombuffer(data, dtype=np.uint8)
    job = Job.from_registers(values, source)
    return job, np.array(rows), counts


# ============================================================================
# Tile-rate model
# ============================================================================

@dataclass
class RateConfig:
    lanes: int = 4
    queue: int = 4              # spans visible to the sequencer
    load_cycles: int = 3        # bank read issue to slot readable
    rule: str = "hold"          # "hold": write held, "free": issue after last use
    order: str = "rows"         # "rows": serpentine rows, "columns": serpentine columns
    latency: int = 100          # AR handshake to first R beat
    start: int = 5              # CTRL.START to planner start
    plan_latency: int = 12      # corner projection and box
    coord_latency: int = 10     # descriptor to first span
    lookup_latency: int = 3     # lookup to line list entry
    miss_to_ar: int = 3         # burst closed to AR handshake
    lane_latency: int = 5       # span issue to row on the stream
    tiles: int = 8              # outstanding tiles


@dataclass
class RateResult:
    tiles: int
    cycles: int
    events: collections.Counter

    @property
    def per_tile(self):
        return self.cycles / self.tiles


def span_order(order):
    if order == "columns":
        return [(row if group % 2 == 0 else 15 - row, group)
                for group in range(4) for row in range(16)]
    return [(row, group if row % 2 == 0 else 3 - group)
            for row in range(16) for group in range(4)]


def _tile_needs(plan, tile, order):
    if plan.refused[tile]:
        return [()] * 64
    needs = []
    for row, group in order:
        if plan.window[tile, row, group]:
            needs.append(())
            continue
        columns = range(plan.cbx0[tile, row, group], plan.cbx1[tile, row, group] + 1)
        rows = range(plan.cby0[tile, row, group], plan.cby1[tile, row, group] + 1)
        needs.append(tuple(((by & 1) * 2 + (bx & 1), (int(bx), int(by)))
                           for by in rows for bx in columns))
    return needs


def _tile_blocks(plan, tile):
    if plan.refused[tile] or plan.empty[tile]:
        return []
    return [(bx, by) for by in range(plan.by0[tile], plan.by1[tile] + 1)
            for bx in range(plan.bx0[tile], plan.bx1[tile] + 1)]


def simulate(job, config, plan=None, trace=None):
    """Cycles of one job from CTRL.START to its last row on the stream."""
    if config.load_cycles < 2:
        raise ValueError("load_cycles must be at least 2")
    plan = geometry(job) if plan is None else plan
    order = span_order(config.order)
    tiles = job.tiles_x * job.tiles_y
    blocks = [_tile_blocks(plan, t) for t in range(tiles)]
    needs = [_tile_needs(plan, t, order) for t in range(tiles)]
    lanes_busy = 2 if config.lanes == 2 else 1
    never = 1 << 60

    # Cache
    valid = [False] * 256
    tag = [None] * 256
    count = [0] * 256
    fill_done = [never] * 256
    block_of = [None] * 256
    releases = collections.defaultdict(list)
    fill_cycles = set()
    line_of = [dict() for _ in range(tiles)]
    entry_ready = [dict() for _ in range(tiles)]

    # Planner and read master
    plan_tile, plan_block = 0, 0
    plan_next = config.start
    projection_ready = config.start + config.plan_latency
    described = [never] * tiles
    freed = [never] * tiles
    open_burst = None
    last_ar, r_free = -1, 0
    lookup_count = 0

    def issue_burst(burst, closed):
        nonlocal last_ar, r_free
        ar = max(closed + config.miss_to_ar, last_ar + 1)
        last_ar = ar
        first = max(ar + config.latency, r_free)
        for index, line in enumerate(burst["lines"]):
            done = first + 4 * index + 4
            fill_done[line] = done
            fill_cycles.add(done)
            if trace is not None:
                trace.append((done, "fill", line, block_of[line]))
        r_free = first + 4 * len(burst["lines"])

    # Coordinate unit and sequencer
    coord_tile, coord_span, coord_next = 0, 0, 0
    queue = collections.deque()
    loads = collections.deque()
    stages = [None] * (config.load_cycles - 1)
    content = [None] * 4
    tail_content = [None] * 4
    last_user = [-1] * 4
    issued = {}
    lanes_free = 0
    span_sequence = 0
    retire_end = 0
    end = None
    events = collections.Counter()

    def last_read(sequence):
        if sequence < 0:
            return -1
        cycle = issued.get(sequence)
        return never if cycle is None else cycle + lanes_busy - 1

    def line_state(load, cycle):
        ready = entry_ready[load["tile"]].get(load["block"], never)
        if ready > cycle:
            return "unknown"
        line = line_of[load["tile"]][load["block"]]
        if fill_done[line] >= cycle:
            return "filling"
        return "ready"

    cycle = 0
    while end is None:
        if cycle > 200000 + 2000 * tiles:
            raise RuntimeError("rate model did not finish (deadlock)")

        # Reference releases registered last cycle
        for line in releases.pop(cycle - 1, ()):
            count[line] -= 1

        # Span issue
        if queue and queue[0]["visible"] <= cycle and lanes_free <= cycle:
            span = queue[0]
            if all(content[slot] == block for slot, block in span["needs"]):
                queue.popleft()
                issued[span["sequence"]] = cycle
                if trace is not None:
                    trace.append((cycle, "span", span["sequence"], span["needs"]))
                lanes_free = cycle + lanes_busy
                if span["last"]:
                    tile = span["tile"]
                    leave = cycle + lanes_busy - 1 + config.lane_latency
                    start = max(leave, retire_end)
                    for index, block in enumerate(blocks[tile]):
                        releases[start + index].append(line_of[tile][block])
                    retire_end = start + len(blocks[tile])
                    freed[tile] = retire_end
                    if tile == tiles - 1:
                        end = leave
            else:
                waiting = [load for load in loads if load["sequence"] == span["sequence"]]
                if any(stage is not None and stage["sequence"] == span["sequence"]
                       for stage in stages):
                    events["load path"] += 1
                elif waiting and line_state(waiting[0], cycle) == "unknown":
                    events["line unknown"] += 1
                elif waiting and line_state(waiting[0], cycle) == "filling":
                    events["fill"] += 1
                else:
                    events["load order"] += 1
        elif lanes_free <= cycle:
            events["no span"] += 1

        # Slot write from the load path
        write_port = False
        if stages and stages[-1] is not None:
            load = stages[-1]
            if last_read(load["hold"]) <= cycle:
                content[load["slot"]] = load["block"]
                stages[-1] = None
                write_port = True
                if trace is not None:
                    trace.append((cycle, "write", load["sequence"], load["block"]))

        # Fill forwarding into the slot
        if loads and not write_port:
            load = loads[0]
            ready = entry_ready[load["tile"]].get(load["block"], never)
            if ready <= cycle and fill_done[line_of[load["tile"]][load["block"]]] == cycle \
                    and last_read(load["hold"]) <= cycle:
                content[load["slot"]] = load["block"]
                loads.popleft()
                write_port = True
                if trace is not None:
                    trace.append((cycle, "forward", load["sequence"], load["block"]))

        # Load path advance, then a bank read for the next load
        for index in range(len(stages) - 1, 0, -1):
            if stages[index] is None:
                stages[index] = stages[index - 1]
                stages[index - 1] = None

        if loads and stages and stages[0] is None and cycle not in fill_cycles:
            load = loads[0]
            allowed = config.rule == "hold" or last_read(load["hold"]) < cycle
            if allowed and line_state(load, cycle) == "ready":
                stages[0] = loads.popleft()
                if trace is not None:
                    trace.append((cycle, "read", load["sequence"], load["block"]))

        # Span from the coordinate unit
        if coord_tile < tiles and len(queue) < config.queue:
            first = coord_span == 0
            earliest = described[coord_tile] + 1 + config.coord_latency if first else 0
            if cycle >= max(coord_next, earliest):
                sequence = span_sequence
                span_sequence += 1
                span_needs = needs[coord_tile][coord_span]
                for slot, block in span_needs:
                    if tail_content[slot] != block:
                        loads.append({"sequence": sequence, "slot": slot, "block": block,
                                      "tile": coord_tile, "hold": last_user[slot]})
                        tail_content[slot] = block
                    last_user[slot] = sequence
                queue.append({"sequence": sequence, "tile": coord_tile, "needs": span_needs,
                              "visible": cycle + 1, "last": coord_span == 63})
                coord_next = cycle + 1
                coord_span += 1
                if coord_span == 64:
                    coord_tile, coord_span = coord_tile + 1, 0

        # Planner: one lookup a cycle, one stall cycle a miss
        if plan_tile < tiles and cycle >= plan_next:
            if plan_block == 0 and described[plan_tile] == never:
                outstanding = sum(1 for t in range(plan_tile) if freed[t] > cycle)
                if outstanding < config.tiles and cycle >= projection_ready:
                    described[plan_tile] = cycle
                    projection_ready = cycle + config.plan_latency
                    if not blocks[plan_tile]:
                        plan_tile += 1
            else:
                bx, by = blocks[plan_tile][plan_block]
                index = ((by & 7) << 3 | (bx & 7)) << 2
                ways = range(index, index + 4)
                key = (bx >> 3, by >> 3)
                hit = next((line for line in ways if valid[line] and tag[line] == key), None)
                line = hit
                if hit is None:
                    line = next((line for line in ways if not valid[line]), None)
                    if line is None:
                        line = next((line for line in ways
                                     if count[line] == 0 and fill_done[line] < cycle), None)
                if line is None:
                    events["set full"] += 1
                else:
                    lookup_count += 1
                    count[line] += 1
                    line_of[plan_tile][(bx, by)] = line
                    entry_ready[plan_tile][(bx, by)] = cycle + config.lookup_latency
                    plan_next = cycle + 1
                    if hit is None:
                        valid[line], tag[line], fill_done[line] = True, key, never
                        block_of[line] = (bx, by)
                        plan_next = cycle + 2
                        address = job.src_base + (by * job.src_stride + bx) * 64
                        merge = (open_burst is not None and open_burst["tile"] == plan_tile
                                 and open_burst["row"] == by and open_burst["column"] == bx - 1
                                 and open_burst["lookup"] == lookup_count - 1
                                 and len(open_burst["lines"]) < 8 and address % 4096 != 0)
                        if merge:
                            open_burst["lines"].append(line)
                        else:
                            if open_burst is not None:
                                issue_burst(open_burst, cycle)
                            open_burst = {"tile": plan_tile, "row": by, "lines": [line]}
                        open_burst["column"] = bx
                        open_burst["lookup"] = lookup_count
                    elif open_burst is not None:
                        issue_burst(open_burst, cycle)
                        open_burst = None

                    # A burst closes at the end of a box row, since no later lookup can join it
                    plan_block += 1
                    row_end = (plan_block == len(blocks[plan_tile])
                               or blocks[plan_tile][plan_block][1] != by)
                    if open_burst is not None and row_end:
                        issue_burst(open_burst, cycle)
                        open_burst = None
                    if plan_block == len(blocks[plan_tile]):
                        plan_tile, plan_block = plan_tile + 1, 0

        cycle += 1

    events["lookups"] = lookup_count
    events["misses"] = len(fill_cycles)
    return RateResult(tiles, end + 1, events)


# ============================================================================
# Sustained workload
# ============================================================================

WORKLOAD_ANGLES = (0.0, 5.0, 10.0, 15.0)
WORKLOAD_SCALES = (0.5, 0.75, 1.0)
WORKLOAD_TILES = (16, 8)
WORKLOAD_SOURCE = (48, 32)


def workload_job(angle, scale):
    tiles_x, tiles_y = WORKLOAD_TILES
    width, height = WORKLOAD_SOURCE
    h = homography(angle, scale, out_center=(8.0 * tiles_x, 8.0 * tiles_y),
                   src_center=(4.0 * width, 4.0 * height))
    return Job(h, width, height, width, tiles_x, tiles_y, border=0x80)


def workload():
    return [(angle, scale, workload_job(angle, scale))
            for angle in WORKLOAD_ANGLES for scale in WORKLOAD_SCALES]


def sustained(config, jobs=None):
    jobs = workload() if jobs is None else jobs
    results = [(angle, scale, simulate(job, config)) for angle, scale, job in jobs]
    tiles = sum(result.tiles for _, _, result in results)
    cycles = sum(result.cycles for _, _, result in results)
    return cycles / tiles, results


# ============================================================================
# Command line
# ============================================================================

def _rate_command(arguments):
    config = RateConfig(lanes=arguments.lanes, queue=arguments.queue,
                        load_cycles=arguments.load_cycles, rule=arguments.rule,
                        order=arguments.order, latency=arguments.latency)
    average, results = sustained(config)
    print(f"lanes {config.lanes}  queue {config.queue}  load cycles {config.load_cycles}"
          f"  rule {config.rule}  order {config.order}  latency {config.latency}")
    print(f"{'angle':>6} {'scale':>6} {'tiles':>6} {'cycles':>7} {'per tile':>9}"
          f" {'misses':>7} {'stalls':>7}")
    for angle, scale, result in results:
        stalls = sum(v for k, v in result.events.items() if k not in ("lookups", "misses"))
        print(f"{angle:6.1f} {scale:6.2f} {result.tiles:6d} {result.cycles:7d}"
              f" {result.per_tile:9.2f} {result.events['misses']:7d} {stalls:7d}")
    worst = [r for a, s, r in results if a == 15.0 and s == 1.0]
    print(f"FIGURE tile_cycles {average:.2f}")
    if worst:
        print(f"FIGURE tile_cycles_15deg_scale1 {worst[0].per_tile:.2f}")
    print(f"FIGURE lane_cycles_per_tile {average * config.lanes:.1f}")
    return 0


def _sweep_point(point):
    rule, lanes, queue, load_cycles, order = point
    config = RateConfig(lanes=lanes, queue=queue, load_cycles=load_cycles, rule=rule, order=order)
    average, results = sustained(config)
    worst = [r.per_tile for a, s, r in results if a == 15.0 and s == 1.0][0]
    return point, average, worst


def _sweep_command(arguments):
    import itertools
    import multiprocessing

    points = list(itertools.product(("hold", "free"), (4, 2), (4, 6, 8), (2, 3), ("rows", "columns")))
    print(f"{'rule':5s} {'lanes':>5s} {'queue':>5s} {'load':>5s} {'order':8s}"
          f" {'average':>8s} {'15/1.0':>8s} {'lane-cycles':>11s}")
    with multiprocessing.Pool(arguments.processes) as pool:
        for point, average, worst in pool.imap(_sweep_point, points):
            rule, lanes, queue, load_cycles, order = point
            print(f"{rule:5s} {lanes:5d} {queue:5d} {load_cycles:5d} {order:8s}"
                  f" {average:8.2f} {worst:8.2f} {average * lanes:11.1f}", flush=True)
    return 0


def _check_command(arguments):
    failed = 0
    for path in arguments.cases:
        job, rows, counts = read_case(path)
        result = run(job)
        mismatched = int((result.rows != rows).any(axis=1).sum())
        good = (mismatched == 0 and counts.get("REFUSED") == result.refused_register
                and counts.get("WINDOW") == result.window_register)
        print(f"{'PASS' if good else 'FAIL'} {path}  rows {len(rows)}"
              f"  mismatched {mismatched}  refused {result.refused}  window {result.window}")
        failed += not good
    return 1 if failed else 0


def _project_command(arguments):
    positive, x32, y32 = project(arguments.h, arguments.x, arguments.y)
    print(f"w_positive {int(positive)}  X32 {int(x32)}  Y32 {int(y32)}")
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(prog="dwp_model.py")
    commands = parser.add_subparsers(dest="command", required=True)

    rate = commands.add_parser("rate", help="sustained tile rate of the workload")
    rate.add_argument("--lanes", type=int, choices=(2, 4), default=4)
    rate.add_argument("--queue", type=int, default=4)
    rate.add_argument("--load-cycles", type=int, default=3)
    rate.add_argument("--rule", choices=("hold", "free"), default="hold")
    rate.add_argument("--order", choices=("rows", "columns"), default="rows")
    rate.add_argument("--latency", type=int, default=100)
    rate.set_defaults(action=_rate_command)

    sweep = commands.add_parser("sweep", help="rate over rules, lanes, queue depths and orders")
    sweep.add_argument("--processes", type=int, default=2)
    sweep.set_defaults(action=_sweep_command)

    check = commands.add_parser("check", help="compare case files with the model")
    check.add_argument("cases", nargs="+")
    check.set_defaults(action=_check_command)

    point = commands.add_parser("project", help="one projection")
    point.add_argument("h", type=lambda s: int(s, 0), nargs=9)
    point.add_argument("x", type=int)
    point.add_argument("y", type=int)
    point.set_defaults(action=_project_command)

    arguments = parser.parse_args(argv)
    return arguments.action(arguments)


if __name__ == "__main__":
    sys.exit(main())
