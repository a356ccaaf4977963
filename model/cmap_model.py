import math
from dataclasses import dataclass, replace

MAP_SIZE = 128
BINS = 4096
POSITION_BITS = 23
POSITION_MASK = (1 << POSITION_BITS) - 1
MAX_RADIUS = 62
SHORTEST_STEP = 0x0400

QUARTER_SINE = [math.floor(32767 * math.sin(2 * math.pi * k / 1024) + 0.5) for k in range(257)]
RECIPROCAL = [math.floor((1 << 23) / (128 + i) + 0.5) for i in range(128)]

IDENTITY = 0xC3A1
IDCODE = 0x1C3A0001

# register ring addresses
REG_IDENTITY = 0x00
REG_BIN_STEP = 0x01
REG_MAP_RADIUS = 0x02
REG_UPDATE_SHIFT = 0x03
REG_THRESHOLD_FACTOR = 0x04
REG_DEFAULT_THRESHOLD = 0x05
REG_CLEAR_MEAN = 0x06
REG_CLEAR_DEVIATION = 0x07
REG_STATUS = 0x10
REG_SWEEP_COUNT = 0x11


@dataclass(frozen=True)
class Config:
    bin_step: int = 0x1000
    map_radius: int = 62
    update_shift: int = 4
    threshold_factor: int = 0x30
    default_threshold: int = 0x8000
    clear_mean: int = 0x0000
    clear_deviation: int = 0x0000

    @property
    def step(self):
        return max(self.bin_step, SHORTEST_STEP)

    @property
    def radius(self):
        return min(self.map_radius, MAX_RADIUS)


FIELDS = {
    REG_BIN_STEP: ("bin_step", 0xFFFF),
    REG_MAP_RADIUS: ("map_radius", 0x003F),
    REG_UPDATE_SHIFT: ("update_shift", 0x000F),
    REG_THRESHOLD_FACTOR: ("threshold_factor", 0x00FF),
    REG_DEFAULT_THRESHOLD: ("default_threshold", 0xFFFF),
    REG_CLEAR_MEAN: ("clear_mean", 0xFFFF),
    REG_CLEAR_DEVIATION: ("clear_deviation", 0xFFFF),
}


def ring_write(config, address, value):
    if address not in FIELDS:
        return config
    name, mask = FIELDS[address]
    return replace(config, **{name: value & mask})


def ring_read(config, address):
    if address == REG_IDENTITY:
        return IDENTITY
    if address in FIELDS:
        return getattr(config, FIELDS[address][0])
    return 0


@dataclass(frozen=True)
class Header:
    bearing: int
    heading: int
    ship_x: int
    ship_y: int

    @property
    def cell(self):
        return (self.ship_x >> 9) & 0x7F, (self.ship_y >> 9) & 0x7F

    def words(self):
        return [self.bearing, self.heading, self.ship_x, self.ship_y]


def clamp(value):
    return min(max(value, 0), 0xFFFF)


def signed7(value):
    value &= 0x7F
    return value - 128 if value >= 64 else value


def sine(j):
    quadrant = (j >> 8) & 3
    index = j & 0xFF
    if quadrant == 0:
        return QUARTER_SINE[index]
    if quadrant == 1:
        return QUARTER_SINE[256 - index]
    if quadrant == 2:
        return -QUARTER_SINE[index]
    return -QUARTER_SINE[256 - index]


def direction(header, config):
    theta = (header.bearing + header.heading) & 0xFFFF
    j = theta >> 6
    s = config.step
    dx = (s * sine(j)) >> 15
    dy = (s * sine((j + 256) & 0x3FF)) >> 15
    return dx, dy


def in_range(index, config):
    return index * config.step < config.radius << 16


def footprint(x_position, y_position):
    u = (x_position - (1 << 15)) & POSITION_MASK
    v = (y_position - (1 << 15)) & POSITION_MASK
    return u >> 16, v >> 16, (u >> 8) & 0xFF, (v >> 8) & 0xFF


def weights(fx, fy):
    w00 = ((256 - fx) * (256 - fy)) >> 8
    w10 = (fx * (256 - fy)) >> 8
    w01 = ((256 - fx) * fy) >> 8
    w11 = 256 - w00 - w10 - w01
    return w00, w10, w01, w11


def interpolate(v00, v10, v01, v11, fx, fy):
    a = (v00 * (256 - fx) + v10 * fx) >> 8
    b = (v01 * (256 - fx) + v11 * fx) >> 8
    return (a * (256 - fy) + b * fy) >> 8


def threshold(mean, deviation, factor):
    return min(0xFFFF, mean + ((factor * deviation) >> 4))


def reciprocal_mean(total, weight_sum, shift_base):
    zeros = 16 - weight_sum.bit_length()
    index = ((weight_sum << zeros) >> 8) & 0x7F
    return min(0xFFFF, (total * RECIPROCAL[index]) >> (shift_base - zeros))


def update_cell(mean, deviation, weight_sum, video_sum, deviation_sum, shift):
    video_mean = reciprocal_mean(video_sum, weight_sum, 23)
    deviation_mean = reciprocal_mean(deviation_sum, weight_sum, 31)
    new_mean = clamp(mean + ((video_mean - mean) >> shift))
    new_deviation = clamp(deviation + ((deviation_mean - deviation) >> shift))
    return new_mean, new_deviation


def partition_of(x, y):
    return ((y & 1) << 1) | (x & 1)


def storage_of(x, y):
    u = x >> 1
    v = y >> 1
    macro = ((v & 1) << 1) | (u & 1)
    word = ((v >> 1) << 4) | (u >> 2)
    half = (u >> 1) & 1
    return partition_of(x, y), macro, word, half


class ClutterMap:
    def __init__(self):
        self.mean = [[0] * MAP_SIZE for _ in range(MAP_SIZE)]
        self.deviation = [[0] * MAP_SIZE for _ in range(MAP_SIZE)]
        self.previous = None
        self.clears = []

    def clear_all(self, config):
        for x in range(MAP_SIZE):
            for y in range(MAP_SIZE):
                self.mean[x][y] = config.clear_mean
                self.deviation[x][y] = config.clear_deviation
        self.previous = None

    def reset(self, config):
        self.clear_all(config)

    def clear_column(self, x, config):
        for y in range(MAP_SIZE):
            self.mean[x][y] = config.clear_mean
            self.deviation[x][y] = config.clear_deviation

    def clear_row(self, y, config):
        for x in range(MAP_SIZE):
            self.mean[x][y] = config.clear_mean
            self.deviation[x][y] = config.clear_deviation

    def scroll(self, header, config):
        cx, cy = header.cell
        action = "none"
        if self.previous is not None:
            (px, py), previous_step = self.previous
            ex = signed7(cx - px)
            ey = signed7(cy - py)
            if config.step != previous_step or abs(ex) > 1 or abs(ey) > 1:
                self.clear_all(config)
                action = "clear_all"
            else:
                if ex == 1:
                    self.clear_column((cx + 63) & 0x7F, config)
                elif ex == -1:
                    self.clear_column((cx - 63) & 0x7F, config)
                if ey == 1:
                    self.clear_row((cy + 63) & 0x7F, config)
                elif ey == -1:
                    self.clear_row((cy - 63) & 0x7F, config)
                if ex or ey:
                    action = "scroll"
        self.previous = (header.cell, config.step)
        return action

    def bin_footprints(self, header, config):
        dx, dy = direction(header, config)
        base_x = header.ship_x << 7
        base_y = header.ship_y << 7
        for index in range(BINS):
            if not in_range(index, config):
                yield index, None
                continue
            x_position = (base_x + index * dx) & POSITION_MASK
            y_position = (base_y + index * dy) & POSITION_MASK
            x0, y0, fx, fy = footprint(x_position, y_position)
            x1 = (x0 + 1) & 0x7F
            y1 = (y0 + 1) & 0x7F
            cells = ((x0, y0), (x1, y0), (x0, y1), (x1, y1))
            yield index, (cells, weights(fx, fy), fx, fy)

    def sweep(self, header, video, config):
        """Scroll, then give (output, detect) for every bin and fold the bins into the map."""
        action = self.scroll(header, config)
        outputs = []
        sums = {}
        for index, place in self.bin_footprints(header, config):
            value = video[index]
            if place is None:
                mean_value = 0
                threshold_value = config.default_threshold
            else:
                cells, cell_weights, fx, fy = place
                means = [self.mean[x][y] for x, y in cells]
                thresholds = [threshold(self.mean[x][y], self.deviation[x][y], config.threshold_factor)
                              for x, y in cells]
                mean_value = interpolate(*means, fx, fy)
                threshold_value = interpolate(*thresholds, fx, fy)
                for cell, weight, mean in zip(cells, cell_weights, means):
                    entry = sums.setdefault(cell, [0, 0, 0])
                    entry[0] += weight
                    entry[1] += weight * value
                    entry[2] += weight * abs(256 * value - mean)
            scaled = 256 * value
            output = (scaled - mean_value) >> 8 if scaled > mean_value else 0
            outputs.append((output, int(scaled > threshold_value)))
        for (x, y), (weight_sum, video_sum, deviation_sum) in sums.items():
            if weight_sum == 0:
                continue
            self.mean[x][y], self.deviation[x][y] = update_cell(
                self.mean[x][y], self.deviation[x][y], weight_sum, video_sum, deviation_sum, config.update_shift)
        return outputs, action, sums

    def words(self):
        """Macro contents as [partition][macro][word] of 64 bits."""
        memory = [[[0] * 512 for _ in range(4)] for _ in range(4)]
        for x in range(MAP_SIZE):
            for y in range(MAP_SIZE):
                partition, macro, word, half = storage_of(x, y)
                cell = (self.deviation[x][y] << 16) | self.mean[x][y]
                memory[partition][macro][word] |= cell << (32 * half)
        return memory
