import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import cmap_model as cm


def test_weights_sum_to_256():
    for fx in range(256):
        for fy in range(256):
            weights = cm.weights(fx, fy)
            assert sum(weights) == 256
            assert all(0 <= weight <= 256 for weight in weights)


def test_cell_centre_gets_full_weight():
    for cell in (0, 5, 64, 127):
        position = ((cell << 16) + (1 << 15)) & cm.POSITION_MASK
        x0, y0, fx, fy = cm.footprint(position, position)
        assert (x0, y0, fx, fy) == (cell, cell, 0, 0)
        assert cm.weights(fx, fy) == (256, 0, 0, 0)


def test_sine_table():
    assert cm.sine(0) == 0
    assert cm.sine(256) == 32767
    assert cm.sine(512) == 0
    assert cm.sine(768) == -32767
    for j in range(1024):
        assert abs(cm.sine(j) ** 2 + cm.sine((j + 256) & 0x3FF) ** 2 - 32767 ** 2) < 2 * 32767 * 2


def test_reciprocal_is_weighted_mean():
    for weight_sum in (1, 2, 3, 100, 255, 256, 257, 4000, 46592, 65535):
        for video in (0, 1, 100, 255):
            mean = cm.reciprocal_mean(weight_sum * video, weight_sum, 23)
            assert abs(mean - 256 * video) <= max(2, 256 * video // 128), (weight_sum, video, mean)
    assert cm.RECIPROCAL[0] == 65536


def test_axis_ray_from_whole_cell_hits_centres():
    config = cm.Config(bin_step=0x10000 - 1, map_radius=62)
    header = cm.Header(bearing=0x4000, heading=0, ship_x=(10 << 9) | 0x100, ship_y=(20 << 9) | 0x100)
    dx, dy = cm.direction(header, config)
    assert dy == 0 and dx == 65533
    config = cm.Config(bin_step=0x8000)
    dx, dy = cm.direction(header, config)
    assert (dx, dy) == (32767, 0)


def steady_clutter(bin_step, level, sweeps):
    config = cm.Config(bin_step=bin_step, update_shift=3)
    clutter = cm.ClutterMap()
    clutter.reset(config)
    header = cm.Header(bearing=0x1234, heading=0x2000, ship_x=64 << 9, ship_y=64 << 9)
    video = [level] * cm.BINS
    for _ in range(sweeps):
        clutter.sweep(header, video, config)
    touched = [(x, y) for x in range(128) for y in range(128) if clutter.mean[x][y]]
    return clutter, touched


def test_steady_clutter_converges_at_shortest_step():
    clutter, touched = steady_clutter(0x0400, 100, 60)
    assert touched
    for x, y in touched:
        assert 0 <= clutter.mean[x][y] <= 0xFFFF
        assert abs(clutter.mean[x][y] - 100 * 256) <= 256, clutter.mean[x][y]


def test_steady_clutter_converges_at_longest_step():
    clutter, touched = steady_clutter(0xFFFF, 200, 60)
    assert touched
    for x, y in touched:
        assert abs(clutter.mean[x][y] - 200 * 256) <= 512, clutter.mean[x][y]
        assert clutter.deviation[x][y] < 256


def test_update_saturates():
    assert cm.update_cell(0xFFF0, 0xFFF0, 1, 255, 255 * 256, 0) == (255 * 256, 255 * 256)
    mean, deviation = cm.update_cell(0, 0, 256, 256 * 255, 256 * 255 * 256, 0)
    assert mean == 0xFF00 and deviation == 0xFF00
    mean, _ = cm.update_cell(0xFFFF, 0, 1, 255, 0, 0)
    assert mean <= 0xFFFF


def test_sums_stay_within_widths():
    config = cm.Config(bin_step=0x0400)
    clutter = cm.ClutterMap()
    clutter.reset(config)
    video = [255] * cm.BINS
    for bearing in (0, 0x2000, 0x1111):
        header = cm.Header(bearing=bearing, heading=0, ship_x=0x8123, ship_y=0x4567)
        _, _, sums = clutter.sweep(header, video, config)
        for weight_sum, video_sum, deviation_sum in sums.values():
            assert weight_sum < 1 << 16 and video_sum < 1 << 24 and deviation_sum < 1 << 32


def test_out_of_range_bins():
    config = cm.Config(bin_step=0x1000, map_radius=10, default_threshold=0x4000)
    clutter = cm.ClutterMap()
    clutter.reset(cm.replace(config, clear_mean=0x2000))
    header = cm.Header(bearing=0, heading=0, ship_x=0, ship_y=0)
    video = [0x41] * cm.BINS
    outputs, _, sums = clutter.sweep(header, video, config)
    assert sum(1 for index in range(cm.BINS) if cm.in_range(index, config)) == 160
    assert outputs[200] == (0x41, 1)
    assert outputs[0] == (0x21, 1)
    assert len(sums) <= 2 * 12


def test_scroll_clears():
    config = cm.Config(clear_mean=0x0100)
    clutter = cm.ClutterMap()
    clutter.reset(cm.Config())
    header = cm.Header(0, 0, 10 << 9, 10 << 9)
    assert clutter.scroll(header, config) == "none"
    assert clutter.scroll(cm.Header(0, 0, 11 << 9, 9 << 9), config) == "scroll"
    assert clutter.mean[(11 + 63) & 127][3] == 0x0100
    assert clutter.mean[5][(9 - 63) & 127] == 0x0100
    assert clutter.mean[5][5] == 0
    assert clutter.scroll(cm.Header(0, 0, 13 << 9, 9 << 9), config) == "clear_all"
    assert clutter.mean[5][5] == 0x0100
    assert clutter.scroll(cm.Header(0, 0, 13 << 9, 9 << 9), cm.replace(config, bin_step=0x3FF)) == "clear_all"
    assert clutter.scroll(cm.Header(0, 0, 13 << 9, 9 << 9), cm.replace(config, bin_step=0x200)) == "none"


def test_storage_covers_every_word_once():
    seen = set()
    for x in range(128):
        for y in range(128):
            seen.add(cm.storage_of(x, y))
    assert len(seen) == 128 * 128
    footprint = {cm.partition_of(x, y) for x in (7, 8) for y in (3, 4)}
    assert footprint == {0, 1, 2, 3}


def test_ring_registers():
    config = cm.ring_write(cm.Config(), cm.REG_MAP_RADIUS, 0xFFFF)
    assert config.map_radius == 63 and config.radius == 62
    assert cm.ring_read(config, cm.REG_IDENTITY) == 0xC3A1
    assert cm.ring_write(config, cm.REG_IDENTITY, 0) == config


if __name__ == "__main__":
    random.seed(1)
    failed = 0
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        try:
            test()
        except AssertionError as error:
            failed += 1
            print(f"FAIL {test.__name__} {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
