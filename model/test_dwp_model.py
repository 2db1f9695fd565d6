# ============================================================================
# test_dwp_model.py    Hand-worked checks of the reference model
# ============================================================================

import collections
import glob
import os

import numpy as np

import dwp_model as model

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
IDENTITY = (1 << 16, 0, 0, 0, 1 << 16, 0, 0, 0, 1 << 30)


def image(height, width, seed=1):
    return np.random.default_rng(seed).integers(0, 256, (height, width), dtype=np.uint8)


def raster(result, job):
    tiles = result.rows.reshape(job.tiles_y, job.tiles_x, 16, 16)
    return tiles.transpose(0, 2, 1, 3).reshape(16 * job.tiles_y, 16 * job.tiles_x)


def make_job(h, picture, tiles_x, tiles_y, border=0x55, stride=None):
    height, width = picture.shape[0] // 8, picture.shape[1] // 8
    stride = width if stride is None else stride
    return model.Job(tuple(h), width, height, stride, tiles_x, tiles_y, border=border,
                     source=model.block_linear(picture, stride))


# ============================================================================
# Scalar transcription of the pixel function
# ============================================================================

def reference_project(h, x, y):
    u = h[0] * x + h[1] * y + h[2]
    v = h[3] * x + h[4] * y + h[5]
    w = h[6] * x + h[7] * y + h[8]
    if w <= 0:
        return False, 0, 0
    e = w.bit_length() - 1
    m = w << (23 - e) if e <= 23 else w >> (e - 23)
    k = (m >> 15) - 256
    r0 = ((1 << 21) * 2 + (513 + 2 * k)) // (2 * (513 + 2 * k))
    t = ((1 << 36) - m * r0) >> 12
    r = min((r0 * t) >> 11, (1 << 24) - 1)

    def s(a):
        a = a >> (e - 22) if e >= 22 else a << (22 - e)
        return max(-(1 << 23), min((1 << 23) - 1, a))

    return True, (s(u) * r + (1 << 26)) >> 27, (s(v) * r + (1 << 26)) >> 27


def reference_job(job):
    """Rows in stream order, REFUSED and WINDOW, one pixel at a time."""
    rows, refused, window = [], 0, 0
    for ty in range(job.tiles_y):
        for tx in range(job.tiles_x):
            corners = [reference_project(job.h, 16 * tx + i, 16 * ty + j)
                       for i, j in ((0, 0), (15, 0), (0, 15), (15, 15))]
            xs = [c[1] for c in corners]
            ys = [c[2] for c in corners]
            bx0 = max(((min(xs) >> 5) - 2) >> 3, 0)
            bx1 = min(((max(xs) >> 5) + 3) >> 3, job.src_width - 1)
            by0 = max(((min(ys) >> 5) - 2) >> 3, 0)
            by1 = min(((max(ys) >> 5) + 3) >> 3, job.src_height - 1)
            empty = bx0 > bx1 or by0 > by1
            rule1 = not all(c[0] for c in corners)
            rule2 = any(abs(a[n] - b[n]) > 1120 for a, b in ((corners[0], corners[1]),
                                                             (corners[2], corners[3]))
                        for n in (1, 2))
            rule3 = not empty and (bx1 - bx0 >= 8 or by1 - by0 >= 8)
            tile_refused = rule1 or rule2 or rule3
            refused += tile_refused
            for j in range(16):
                row = []
                anchors = [reference_project(job.h, 16 * tx + 4 * g, 16 * ty + j)
                           for g in range(4)]
                for g in range(4):
                    a = anchors[g]
                    b = anchors[g + 1] if g < 3 else anchors[3]
                    c = anchors[g] if g < 3 else anchors[2]
                    pixels = [(a[1] + ((q * (b[1] - c[1])) >> 2),
                               a[2] + ((q * (b[2] - c[2])) >> 2)) for q in range(4)]
                    xi = [p[0] >> 5 for p in pixels]
                    yi = [p[1] >> 5 for p in pixels]
                    cbx0 = max(min(xi) >> 3, bx0)
                    cbx1 = min((max(xi) + 1) >> 3, bx1)
                    cby0 = max(min(yi) >> 3, by0)
                    cby1 = min((max(yi) + 1) >> 3, by1)
                    group_window = not tile_refused and (cbx1 - cbx0 >= 2 or cby1 - cby0 >= 2)
                    window += group_window
                    for px, py in pixels:
                        if tile_refused or group_window:
                            row.append(job.border)
                            continue
                        fx, fy = px & 31, py & 31

                        def tap(x, y):
                            if bx0 <= x >> 3 <= bx1 and by0 <= y >> 3 <= by1:
                                block = (y >> 3) * job.src_stride + (x >> 3)
                                return int(job.source[block * 64 + (y & 7) * 8 + (x & 7)])
                            return job.border

                        acc = (tap(px >> 5, py >> 5) * (32 - fx) * (32 - fy)
                               + tap((px >> 5) + 1, py >> 5) * fx * (32 - fy)
                               + tap(px >> 5, (py >> 5) + 1) * (32 - fx) * fy
                               + tap((px >> 5) + 1, (py >> 5) + 1) * fx * fy)
                        row.append((acc + 512) >> 10)
                rows.append(row)
    return np.array(rows, dtype=np.uint8), refused, window


# ============================================================================
# Projection
# ============================================================================

def test_seed_table_ends():
    # 2^21 / 513 = 4088.03 and 2^21 / 1023 = 2050.00
    assert model.SEED[0] == 4088
    assert model.SEED[255] == 2050


def test_identity_projection_is_exact():
    # w = 2^30: m = 2^23, r = 4088 * 4104 = 2^24 - 64, so the product falls
    # x / 8192 short of 32x and rounding to the nearest step restores it.
    positive, x32, y32 = model.project(IDENTITY, np.array([0, 1, 100, 4095]), np.array([0, 2, 7, 4095]))
    assert positive.all()
    assert x32.tolist() == [0, 32, 3200, 131040]
    assert y32.tolist() == [0, 64, 224, 131040]


def test_reciprocal_never_above_one_over_m():
    for start in range(1 << 23, 1 << 24, 1 << 21):
        m = np.arange(start, start + (1 << 21), dtype=np.int64)
        r0 = model.SEED[(m >> 15) - 256]
        r = ((r0 * (((1 << 36) - m * r0) >> 12)) >> 11)
        assert (r * m <= 1 << 47).all()
        assert r.max() <= (1 << 24) - 64


def test_default_homography_is_identity():
    h = model.homography()
    assert h == (65536, 0, 0, 0, 65536, 0, 0, 0, 1 << 30)
    x = np.arange(0, 4096, 7)
    _, x32, y32 = model.project(h, x, x[::-1])
    assert (x32 == 32 * x).all()
    assert (y32 == 32 * x[::-1]).all()


def test_projection_against_transcription():
    rng = np.random.default_rng(7)
    for _ in range(40):
        h = [int(rng.integers(-(1 << 31), 1 << 31)) >> int(rng.integers(0, 24)) for _ in range(9)]
        x = rng.integers(0, 4096, 50)
        y = rng.integers(0, 4096, 50)
        positive, x32, y32 = model.project(h, x, y)
        for n in range(50):
            assert reference_project(h, int(x[n]), int(y[n])) == \
                (bool(positive[n]), int(x32[n]), int(y32[n]))


def test_saturation_with_tiny_denominator():
    # w = 1 and u = 2^31 - 1: s(u) clamps to 2^23 - 1 and X32 stays inside 21 bits
    positive, x32, y32 = model.project((0, 0, (1 << 31) - 1, 0, 0, -(1 << 31), 0, 0, 1), 0, 0)
    assert positive
    assert int(x32) == (((1 << 23) - 1) * ((1 << 24) - 64) + (1 << 26)) >> 27
    assert int(y32) == (-(1 << 23) * ((1 << 24) - 64) + (1 << 26)) >> 27
    assert -(1 << 20) <= int(y32) < int(x32) < (1 << 20)


def test_denominator_not_positive():
    positive, _, _ = model.project((1 << 16, 0, 0, 0, 1 << 16, 0, -(1 << 23), 0, 100 << 23),
                                   np.array([99, 100, 101]), np.array([0, 0, 0]))
    assert positive.tolist() == [True, False, False]


# ============================================================================
# Pixel function
# ============================================================================

def test_identity_gives_the_source_back():
    picture = image(40, 56)
    job = make_job(model.homography(), picture, 3, 2, stride=9)
    result = model.run(job)
    assert (raster(result, job) == picture[:32, :48]).all()
    assert (result.refused, result.window) == (0, 0)


def test_half_pixel_shift_rounds_half_up():
    picture = image(32, 40, seed=2)
    job = make_job(model.homography(src_center=(0.5, 0.0)), picture, 2, 1)
    out = raster(model.run(job), job).astype(int)
    a = picture[:16, :32].astype(int)
    b = picture[:16, 1:33].astype(int)
    assert (out == (a + b + 1) >> 1).all()
    assert ((a + b) % 2 == 1).any()


def test_tile_outside_the_plane_is_border():
    picture = image(24, 24, seed=3)
    job = make_job(model.homography(src_center=(500.0, 40.0)), picture, 2, 2, border=0xA7)
    plan = model.geometry(job)
    result = model.run(job, plan)
    assert plan.empty.all()
    assert (result.rows == 0xA7).all()
    assert (result.refused, result.window) == (0, 0)


def test_taps_outside_the_plane_take_the_border():
    # One pixel left of the plane: pixel 0 of every row has T00 and T01 outside
    picture = np.full((16, 16), 200, dtype=np.uint8)
    job = make_job(model.homography(src_center=(-0.5, 0.0)), picture, 1, 1, border=0)
    out = raster(model.run(job), job)
    assert (out[:, 0] == 100).all()
    assert (out[:, 1:15] == 200).all()


def test_box_padding():
    # Corners at x 17 to 32 and y 14 to 29: two pixels below, three above
    job = make_job(model.homography(src_center=(17.0, 14.0)), image(48, 48), 1, 1)
    plan = model.geometry(job)
    assert (plan.bx0[0], plan.bx1[0], plan.by0[0], plan.by1[0]) == (1, 4, 1, 4)


def test_edge_limit_boundary():
    picture = image(80, 80, seed=6)
    spans = {}
    for h00 in range(152600, 153300, 10):
        h = (h00, 0, 1024, 0, 1 << 16, 1024, 0, 0, 1 << 30)
        spans.setdefault(reference_project(h, 15, 0)[1] - reference_project(h, 0, 0)[1], h)
    assert 1120 in spans and 1121 in spans
    assert model.geometry(make_job(spans[1120], picture, 1, 1)).refuse.tolist() == \
        [model.REFUSE_NONE]
    assert model.geometry(make_job(spans[1121], picture, 1, 1)).refuse.tolist() == \
        [model.REFUSE_EDGE]


def test_refused_tiles():
    picture = image(80, 80, seed=4)

    # Rule 1: w reaches zero at x = 60, in tile column 3. Columns 1 and 2
    # stretch the top edge past 35 pixels first.
    h = (1 << 16, 0, 1024, 0, 1 << 16, 1024, -(1 << 30) // 60, 0, 1 << 30)
    plan = model.geometry(make_job(h, picture, 4, 1))
    assert plan.refuse.tolist() == [model.REFUSE_NONE, model.REFUSE_EDGE,
                                    model.REFUSE_EDGE, model.REFUSE_DENOMINATOR]

    # Rule 2: 2.5 source pixels a step gives 37.5 pixels, 1200 steps, along the top edge
    h = model.homography(scale=2.5)
    job = make_job(h, picture, 1, 1, border=0x3C)
    result = model.run(job)
    assert model.geometry(job).refuse.tolist() == [model.REFUSE_EDGE]
    assert (result.rows == 0x3C).all() and result.refused == 1

    # Rule 3: a shear of 4 pixels a row spreads the box over 10 block columns
    h = (1 << 16, 4 << 16, 1024, 0, 1 << 16, 1024, 0, 0, 1 << 30)
    job = make_job(h, picture, 1, 1)
    plan = model.geometry(job)
    assert (plan.bx0[0], plan.bx1[0]) == (0, 9)
    assert plan.refuse.tolist() == [model.REFUSE_BOX]
    assert model.run(job).refused == 1

    # The same box wholly below the plane is empty, and an empty box is never refused
    h = (1 << 16, 4 << 16, 1024, 0, 1 << 16, 1024 + (200 << 16), 0, 0, 1 << 30)
    job = make_job(h, picture, 1, 1, border=0x77)
    plan = model.geometry(job)
    result = model.run(job, plan)
    assert plan.empty[0] and plan.bx1[0] - plan.bx0[0] >= 8
    assert plan.refuse.tolist() == [model.REFUSE_NONE]
    assert (result.rows == 0x77).all() and result.refused == 0


def test_window_rule():
    # w grows from 1 at x = 0 to 1.79 at x = 15, so the steps shrink from left
    # to right. The top edge spans 31.5 pixels, inside the edge limit, while
    # group 0 steps 12.4 pixels from anchor 0 to anchor 4 and its taps reach
    # three block columns.
    h = (-175756, 34718, 1334225, -128223, 105315, 1394934, 56388329, 4933396, 1 << 30)
    job = make_job(h, image(80, 96, seed=5), 1, 1, border=0xEE)
    plan = model.geometry(job)
    result = model.run(job, plan)
    assert not plan.refused[0] and not plan.empty[0]
    assert result.window == 8
    out = raster(result, job)
    for j, g in np.argwhere(plan.window[0]):
        assert (out[j, 4 * g:4 * g + 4] == 0xEE).all()
        xi = plan.x32[0, j, 4 * g:4 * g + 4] >> 5
        yi = plan.y32[0, j, 4 * g:4 * g + 4] >> 5
        assert ((xi.max() + 1) >> 3) - (xi.min() >> 3) >= 2 or \
            ((yi.max() + 1) >> 3) - (yi.min() >> 3) >= 2
    rows, refused, window = reference_job(job)
    assert (result.rows == rows).all()
    assert (result.refused, result.window) == (refused, window)


def test_last_group_extrapolates():
    h = model.homography(10.0, 0.8, perspective=(3e-3, 1e-3))
    job = make_job(h, image(32, 32), 1, 1)
    plan = model.geometry(job)
    anchors = [reference_project(h, 4 * g, 5) for g in range(4)]
    step = anchors[3][1] - anchors[2][1]
    assert plan.x32[0, 5, 12] == anchors[3][1]
    assert plan.x32[0, 5, 15] == anchors[3][1] + ((3 * step) >> 2)


def test_last_group_box_covers_stepped_taps():
    # u = 10.6 + 2x / (1 + 0.004x) and v = (y + 10) / (1 + 0.004x)
    h = (model.quantize(2.0424, 16), 0, model.quantize(10.6, 16),
         0, 1 << 16, model.quantize(10.0, 16),
         model.quantize(0.004, 30), 0, 1 << 30)
    for x, y in ((0, 0), (15, 0), (12, 7), (15, 15)):
        w = 1 + 0.004 * x
        _, x32, y32 = reference_project(h, x, y)
        assert abs(x32 / 32 - (10.6 + 2 * x / w)) <= 1 / 32
        assert abs(y32 / 32 - (y + 10) / w) <= 1 / 32

    # Pixel 15 steps from anchor 12 with the step of group 2 and lands
    # 0.13 pixel right of its projection
    job = make_job(h, image(48, 64, seed=11), 2, 1, border=0x3A)
    plan = model.geometry(job)
    _, exact, _ = reference_project(h, 15, 0)
    assert (int(plan.x32[0, 0, 15]), exact) == (1249, 1245)
    assert plan.x32[0, 0, 15] >> 5 == 39 and exact >> 5 == 38

    # Every stepped tap of tile 0 lies inside the padded box
    assert (plan.bx0[0], plan.bx1[0], plan.by0[0], plan.by1[0]) == (1, 5, 0, 3)
    xi = plan.x32[0] >> 5
    yi = plan.y32[0] >> 5
    assert (xi >> 3).min() >= plan.bx0[0] and ((xi + 1) >> 3).max() <= plan.bx1[0]
    assert (yi >> 3).min() >= plan.by0[0] and ((yi + 1) >> 3).max() <= plan.by1[0]
    assert ((xi[:, 15] + 1) >> 3 == 5).all()

    # On a plane of 5 blocks the box ends at block 4, so the right taps of
    # pixel 15 take the border value
    narrow = make_job(h, image(48, 40, seed=11), 2, 1, border=0x3A)
    plan = model.geometry(narrow)
    assert plan.bx1[0] == 4 and not plan.refused.any() and not plan.window.any()
    result = model.run(narrow, plan)
    rows, refused, window = reference_job(narrow)
    assert (result.rows == rows).all()
    assert (result.refused, result.window) == (refused, window) == (0, 0)
    right = (plan.x32[0, :, 15] >> 5) + 1
    assert ((right >> 3) > plan.bx1[0]).all() and ((plan.x32[0, :, 15] & 31) > 0).all()


def test_jobs_against_transcription():
    rng = np.random.default_rng(9)
    settings = [
        (15.0, 1.0, (0.0, 0.0)),
        (-7.0, 0.6, (2e-3, -1e-3)),
        (40.0, 1.7, (0.0, 4e-3)),
        (180.0, 1.0, (0.0, 0.0)),
    ]
    for angle, scale, perspective in settings:
        picture = image(48, 64, seed=int(rng.integers(100)))
        h = model.homography(angle, scale, (24.0, 16.0), (30.0, 22.0), perspective)
        job = make_job(h, picture, 3, 2, border=int(rng.integers(256)), stride=10)
        result = model.run(job)
        rows, refused, window = reference_job(job)
        assert (result.rows == rows).all()
        assert (result.refused, result.window) == (refused, window)


def test_register_round_trip():
    job = make_job(model.homography(5.0, 0.9, perspective=(1e-4, -2e-4)), image(16, 24), 4, 3,
                   stride=7)
    job.src_base = 0xAB_CDEF_0040
    again = model.Job.from_registers(job.registers(), job.source)
    assert again.registers() == job.registers()
    assert again.h == job.h


def test_case_files_match_the_model():
    paths = sorted(glob.glob(os.path.join(CASES, "job_*.txt")))
    assert len(paths) >= 3
    for path in paths + [os.path.join(CASES, "projection.txt")]:
        with open(path) as handle:
            assert handle.readline().startswith("# Generated by model/make_cases.py")
    for path in paths:
        job, rows, counts = model.read_case(path)
        result = model.run(job)
        assert (result.rows == rows).all()
        assert counts == {"REFUSED": result.refused, "WINDOW": result.window}
    with open(os.path.join(CASES, "projection.txt")) as handle:
        points = [line.split()[1:] for line in handle if line.startswith("P ")]
    assert len(points) >= 200
    for fields in points:
        h = [model.signed32(int(f, 16)) for f in fields[:9]]
        positive, x32, y32 = model.project(h, int(fields[9], 16), int(fields[10], 16))
        assert (int(positive), int(x32) & 0x1FFFFF, int(y32) & 0x1FFFFF) == \
            (int(fields[11]), int(fields[12], 16), int(fields[13], 16))


# ============================================================================
# Rate model
# ============================================================================

def test_rate_model_slot_writes_are_safe():
    job = model.workload_job(15.0, 1.0)
    job.tiles_x, job.tiles_y = 4, 2
    for config in (model.RateConfig(), model.RateConfig(lanes=2, load_cycles=2),
                   model.RateConfig(rule="free")):
        trace = []
        result = model.simulate(job, config, trace=trace)
        busy = 2 if config.lanes == 2 else 1
        writes = [(c, ((block[1] & 1) << 1) | (block[0] & 1), block)
                  for c, kind, s, block in trace if kind in ("write", "forward")]
        assert len({c for c, _, _ in writes}) == len(writes)
        written = {(c, slot): block for c, slot, block in writes}
        spans = [(c, needs) for c, kind, s, needs in trace if kind == "span"]
        assert len(spans) == 64 * 8
        for cycle, needs in spans:
            for slot, block in needs:
                last = max((c for c, s in written if s == slot and c < cycle), default=None)
                assert last is not None and written[(last, slot)] == block
                assert not any((c, slot) in written for c in range(cycle, cycle + busy - 1))
        assert result.per_tile >= 256 / config.lanes

        # A bank read only after the block's fill, and never beside a bank write
        fills = collections.defaultdict(list)
        for c, kind, line, block in trace:
            if kind == "fill":
                fills[block].append(c)
        fill_cycles = {c for done in fills.values() for c in done}
        for c, kind, s, block in trace:
            if kind == "read":
                assert c not in fill_cycles
                assert any(done < c for done in fills[block])
                assert not any(c <= done <= c + 10 for done in fills[block])


def test_rate_model_peak_and_rules():
    job = model.workload_job(0.0, 0.5)
    hold = model.simulate(job, model.RateConfig())
    free = model.simulate(model.workload_job(15.0, 1.0), model.RateConfig(rule="free"))
    held = model.simulate(model.workload_job(15.0, 1.0), model.RateConfig())
    assert 64 <= hold.per_tile < 66
    assert held.per_tile < free.per_tile
