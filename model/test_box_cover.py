# ============================================================================
# test_box_cover.py    Stepped taps against the padded source box
# ============================================================================

import numpy as np

import dwp_model as model


def q16(value):
    return int(round(value * (1 << 16)))


def q30(value):
    return int(round(value * (1 << 30)))


def coefficients(rows):
    (a, b, c), (d, e, f), (g, h, i) = rows
    return (q16(a), q16(b), q16(c), q16(d), q16(e), q16(f), q30(g), q30(h), q30(i))


def taps_outside_box(job):
    plan = model.geometry(job)
    served = ~plan.refused & ~plan.empty
    xi = plan.x32 >> 5
    yi = plan.y32 >> 5
    checked = 0
    outside = 0
    for tile in np.nonzero(served)[0]:

        # Taps beyond the plane's origin take the border by the clip
        if (xi[tile] < 0).any() or (yi[tile] < 0).any():
            continue
        checked += 1
        columns = np.concatenate([xi[tile].ravel(), xi[tile].ravel() + 1]) >> 3
        rows = np.concatenate([yi[tile].ravel(), yi[tile].ravel() + 1]) >> 3
        beyond = (columns < plan.bx0[tile]) | (columns > plan.bx1[tile])
        beyond |= (rows < plan.by0[tile]) | (rows > plan.by1[tile])
        outside += int(beyond.any())
    return checked, outside


# ----------------------------------------------------------------------------
# Last group of a row
# ----------------------------------------------------------------------------

def test_last_group_extrapolation_stays_in_box():
    # u = 10.6 + 2x / (1 + 0.004x): pixel 15 projects to 38.90, and the
    # last group steps on from anchors 8 and 12 to about 39.03.
    rows = ((2.0424, 0.0, 10.6), (0.0, 1.0, 10.0), (0.004, 0.0, 1.0))
    job = model.Job(h=coefficients(rows), src_width=64, src_height=64,
                    src_stride=64, tiles_x=1, tiles_y=1)
    plan = model.geometry(job)
    assert plan.refuse[0] == model.REFUSE_NONE
    stepped = plan.x32[0, 0, 15] / 32
    assert 39.0 < stepped < 39.1
    assert ((plan.x32[0, 0, 15] >> 5) + 1) >> 3 == 5
    assert plan.bx1[0] == 5
    assert taps_outside_box(job) == (1, 0)


# ----------------------------------------------------------------------------
# Random perspective
# ----------------------------------------------------------------------------

def test_random_perspective_taps_stay_in_box():
    generator = np.random.default_rng(7)
    checked = 0
    outside = 0
    for _ in range(300):
        a = generator.uniform(-4, 4, 2)
        b = generator.uniform(-4, 4, 2)
        g = generator.uniform(-0.06, 0.06, 2)
        rows = ((a[0], a[1], generator.uniform(0, 2000)),
                (b[0], b[1], generator.uniform(0, 2000)),
                (g[0], g[1], generator.uniform(0.05, 2.0)))
        job = model.Job(h=coefficients(rows), src_width=1023, src_height=1023,
                        src_stride=1023, tiles_x=8, tiles_y=8)
        tiles, beyond = taps_outside_box(job)
        checked += tiles
        outside += beyond
    assert checked > 2000
    assert outside == 0
