#!/usr/bin/env python3
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import cmap_model as cm

LANES = 1
BEATS = cm.BINS // LANES

# command codes of the stimulus file
END = 0x00
SWEEP = 0x01
WAIT_BEAT = 0x02
WAIT_DRAIN = 0x03
WAIT_CLK = 0x04
WAIT_RING = 0x05
RING_FRAME = 0x06
VOUT_MODE = 0x09
VIN_MODE = 0x0A
BIST_RUN = 0x0B
BIST_STATUS = 0x0C
FAULT = 0x0D
MAP_CHECK = 0x0E
RESET = 0x0F
TAP_IDCODE = 0x10
TAP_BYPASS = 0x13
TAP_PAUSE = 0x14
TAP_IR_CAPTURE = 0x15
READY_WATCH = 0x16
TAP_INSTRUCTION = 0x17
RING_HOLD = 0x18

# sweep flags
LATENCY = 1 << 0
INTERVAL = 1 << 1
JUNK = 1 << 2

RESET_CORE = 1
RESET_RING = 2
RESET_TAP = 4

INSTRUCTION_BIST_RUN = 0b0101
INSTRUCTION_BYPASS = 0b1111
MACRO_WORDS = 512

BIST_STATUS_WORDS = 9


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.stimulus = []
        self.expected = []
        self.map_words = []
        self.ring = cm.Config()
        self.core = cm.Config()
        self.clutter = cm.ClutterMap()
        self.clutter.reset(self.core)
        self.sweeps = 0
        self.header_bytes = [0] * 8

    def note_table(self, header):
        """Mark the table entries that the header reads while its bytes shift in, low byte first."""
        incoming = [(word >> (8 * half)) & 0xFF for word in header.words() for half in range(2)]
        for byte in incoming:
            self.header_bytes = self.header_bytes[1:] + [byte]
            bearing = self.header_bytes[0] | self.header_bytes[1] << 8
            heading = self.header_bytes[2] | self.header_bytes[3] << 8
            table_used.update(table_entries(bearing, heading))

    def command(self, code, argument=0, *words):
        self.stimulus.append((code << 24) | (argument & 0xFFFFFF))
        self.stimulus.extend(words)

    def sync_config(self):
        self.core = self.ring

    def sweep(self, header, video, flags=0):
        """Queue one sweep; the core uses the ring's configuration as crossed before its header."""
        outputs, action, _ = self.clutter.sweep(header, video, self.core)
        self.note_table(header)
        self.command(SWEEP, flags, *header.words())
        for index in range(0, cm.BINS, 4):
            self.stimulus.append(sum(video[index + lane] << (8 * lane) for lane in range(4)))
        for beat in range(BEATS):
            word = 0
            for lane in range(LANES):
                data, detect = outputs[beat * LANES + lane]
                word |= data << (8 * lane) | detect << (8 * LANES + lane)
            self.expected.append(word)
        ordinal = self.sweeps
        self.sweeps += 1
        return ordinal, action

    def wait_bin(self, ordinal, index):
        """Wait until the beat that carries bin index of a sweep has been taken."""
        self.command(WAIT_BEAT, (ordinal << 12) | (index // LANES))

    def drain(self, cycles=300):
        self.command(WAIT_DRAIN, cycles)

    def wait_clk(self, cycles):
        self.command(WAIT_CLK, cycles)

    def wait_ring(self, cycles=40):
        self.command(WAIT_RING, cycles)

    def frame(self, hop, control, data=0, expected=0, length=4):
        """One ring frame; the bench checks the forwarded copy and, addressed reads, the value."""
        self.command(RING_FRAME, (length << 16) | (hop << 8) | control, (expected << 16) | data)
        if hop == 0 and length >= 4 and control & 0x80:
            self.ring = cm.ring_write(self.ring, control & 0x7F, data)

    def write(self, address, value, settle=True):
        self.frame(0, 0x80 | address, value)
        if settle:
            self.wait_ring()
            self.sync_config()

    def read(self, address, expected=None):
        if expected is None:
            expected = cm.ring_read(self.ring, address)
        self.frame(0, address, 0, expected)

    def configure(self, **values):
        for name, value in values.items():
            address = next(key for key, (field, _) in cm.FIELDS.items() if field == name)
            self.write(address, value, settle=False)
        self.wait_ring()
        self.sync_config()

    def map_check(self):
        self.command(MAP_CHECK)
        for partition in self.clutter.words():
            for macro in partition:
                self.map_words.extend(macro)

    def bist_run(self):
        self.command(BIST_RUN, 1)
        self.clutter.clear_all(self.core)

    def fault(self, macro, address, bit, value):
        self.command(FAULT, (1 << 23) | (value << 22) | (bit << 16) | (macro << 12) | address)

    def bist_status(self, faults=(), failures=None):
        """Expected BIST_STATUS for stuck-at faults (macro, address, bit, value) present from the start of
        the run, or for the first failures given as {macro: (address, bit)}."""
        if failures is None:
            failures = {}
            for macro in range(16):
                failure = march_first_failure([fault[1:] for fault in faults if fault[0] == macro])
                if failure:
                    failures[macro] = failure
        status = 1
        for macro, (address, bit) in failures.items():
            status |= 1 << (1 + macro)
            status |= ((bit << 9) | address) << (17 + 15 * macro)
        self.command(BIST_STATUS, 0, *[(status >> (32 * word)) & 0xFFFFFFFF for word in range(BIST_STATUS_WORDS)])

    def bist(self, faults=()):
        self.bist_run()
        self.bist_status(faults)

    def reset_model(self, ring=False):
        """Core reset: the core copies the ring's registers and clears the map."""
        if ring:
            self.ring = cm.Config()
        self.sync_config()
        self.clutter.reset(self.core)

    def reset(self, which, cycles=0):
        self.command(RESET, which | (cycles << 8))
        if which & RESET_RING:
            self.ring = cm.Config()

    def write_files(self, folder):
        self.command(END)
        (folder / f"{self.name}.stim.hex").write_text("".join(f"{word:08x}\n" for word in self.stimulus))
        (folder / f"{self.name}.exp.hex").write_text("".join(f"{word:05x}\n" for word in self.expected) or "00000\n")
        (folder / f"{self.name}.map.hex").write_text("".join(f"{word:016x}\n" for word in self.map_words) or "0" * 16 + "\n")


def march_first_failure(faults):
    """First failing read of March C- on one macro and the lowest failing bit of that word."""
    stuck = {}
    for address, bit, value in faults:
        stuck.setdefault(address, {})[bit] = value
    up = range(MACRO_WORDS)
    down = range(MACRO_WORDS - 1, -1, -1)
    for order, expected in ((up, 0), (up, 1), (down, 0), (down, 1), (up, 0)):
        for address in order:
            failing = [bit for bit, value in stuck.get(address, {}).items() if value != expected]
            if failing:
                return address, min(failing)
    return None


# quarter-wave table entries that some sweep of the cases reads, so that new bearings can reach the rest
table_used = set()


def table_entries(bearing, heading):
    j = ((bearing + heading) & 0xFFFF) >> 6
    entries = set()
    for angle in (j, (j + 256) & 0x3FF):
        quadrant = angle >> 8
        entries.add(256 - (angle & 0xFF) if quadrant % 2 else angle & 0xFF)
    return entries


def fresh_bearing(heading, start):
    """A bearing from start on whose sine and cosine entries no earlier sweep reads."""
    for step in range(1024):
        bearing = (start + (step << 6)) & 0xFFFF
        entries = table_entries(bearing, heading)
        if not entries & table_used:
            table_used.update(entries)
            return bearing
    return start


def position(cells):
    return int(round(cells * 512)) & 0xFFFF


def river_video(case, header, config, banks=(-9.0, 9.0), targets=()):
    """Noise, two river banks running north-south and a few point targets."""
    dx, dy = cm.direction(header, config)
    ship_x = header.ship_x / 512.0
    ship_y = header.ship_y / 512.0
    video = []
    for index in range(cm.BINS):
        x = ship_x + index * dx / 65536.0
        y = ship_y + index * dy / 65536.0
        level = case.random.randint(4, 40)
        for bank in banks:
            distance = abs(x - (ship_x + bank))
            if distance < 1.5:
                level = max(level, 200 - int(60 * distance) + case.random.randint(-20, 20))
            elif bank < 0 and x < ship_x + bank or bank > 0 and x > ship_x + bank:
                level = max(level, case.random.randint(60, 140))
        for target_x, target_y in targets:
            if abs(x - target_x) < 0.3 and abs(y - target_y) < 0.3:
                level = 250
        video.append(min(max(level, 0), 255))
    return video


def noise_video(case, low=0, high=255):
    return [case.random.randint(low, high) for _ in range(cm.BINS)]


def workload():
    case = Case("workload", 1)
    case.configure(bin_step=0x0400, update_shift=3, threshold_factor=0x30, default_threshold=0x6000)
    path = [
        (0x0000, 0x0000, 20.30, 40.20),
        (0x4000, 0x0000, 20.40, 40.70),
        (0x2000, 0x0000, 20.60, 41.10),
        (0xC000, 0x0000, 20.80, 41.60),
        (0x9000, 0x0800, 21.20, 42.05),
        (0x6000, 0x0800, 21.40, 42.50),
    ]
    for number, (bearing, heading, x, y) in enumerate(path):
        header = cm.Header(bearing, heading, position(x), position(y))
        video = river_video(case, header, case.core, targets=((x + 3.0, y + 20.0),))
        ordinal, action = case.sweep(header, video, (LATENCY if number == 0 else 0) | INTERVAL)
        assert action == ("none" if number == 0 else "scroll" if number in (2, 4) else "none"), (number, action)
    case.drain()
    case.map_check()
    return case


def bist():
    case = Case("bist", 2)
    single = [(13, 0x0A5, 37, 1)]
    case.wait_clk(800)
    case.bist()
    for fault in single:
        case.fault(*fault)
    case.bist(single)

    # an instruction scan without shifting selects IDCODE and starts nothing
    case.command(READY_WATCH, 1)
    case.command(TAP_IR_CAPTURE)
    case.command(READY_WATCH, 0)

    # with BIST_RUN still current, loading it again and a TAP reset start nothing
    case.bist_run()
    case.command(FAULT, 0)
    case.command(READY_WATCH, 1)
    case.command(TAP_INSTRUCTION, INSTRUCTION_BIST_RUN)
    case.wait_clk(200)
    case.reset(RESET_TAP)
    case.bist_status(single)
    case.wait_clk(6000)
    case.bist_status(single)
    case.command(READY_WATCH, 0)
    case.bist()

    # three failing words in every macro: the first failure is the lower word stuck at 1, the last the upper one
    faults = []
    for macro in range(16):
        first = (29 * macro + 7) % 400
        bit = (5 * macro + 2) % 48
        faults += [(macro, first, bit + 9, 1), (macro, first, bit, 1), (macro, first + 90 + macro, 63 - bit, 1),
                   (macro, first // 2, bit + 1, 0)]
    for fault in faults:
        case.fault(*fault)

    # BIST_RUN during the march and during the closing clear-all is ignored
    case.command(BIST_RUN, 0)
    case.wait_clk(2000)
    case.command(TAP_INSTRUCTION, INSTRUCTION_BYPASS)
    case.command(TAP_INSTRUCTION, INSTRUCTION_BIST_RUN)
    case.wait_clk(3100)
    case.command(TAP_INSTRUCTION, INSTRUCTION_BYPASS)
    case.command(TAP_INSTRUCTION, INSTRUCTION_BIST_RUN)
    case.wait_clk(1000)
    case.clutter.clear_all(case.core)
    case.command(READY_WATCH, 1)
    case.bist_status(faults)
    case.command(READY_WATCH, 0)
    case.command(FAULT, 0)
    case.bist()

    # faults that appear during the final r0 element, about 4,700 cycles into the run
    late = [(macro, 300 + macro, 3 * macro + 1, 1) for macro in range(16)]
    case.command(BIST_RUN, 0)
    case.wait_clk(4690)
    for fault in late:
        case.fault(*fault)
    case.wait_clk(1500)
    case.clutter.clear_all(case.core)
    case.command(FAULT, 0)
    case.bist_status(failures={macro: (address, bit) for macro, address, bit, _ in late})
    case.bist()

    # a core reset abandons a BIST run with done low
    case.command(BIST_RUN, 0)
    case.wait_clk(1500)
    case.reset_model()
    case.reset(RESET_CORE)
    case.command(BIST_STATUS, 1, *[0] * BIST_STATUS_WORDS)
    case.bist()
    header = cm.Header(fresh_bearing(0x0100, 0x1020), 0x0100, position(64.5), position(64.5))
    case.sweep(header, noise_video(case), LATENCY)
    case.drain()
    return case


def axis_video(level=90):
    return [level + (index % 7) * 20 if index % 5 else 250 for index in range(cm.BINS)]


def resets():
    case = Case("resets", 3)
    case.configure(bin_step=0x0800, threshold_factor=0x20, clear_mean=0x0300)
    headers = [cm.Header(fresh_bearing(0x0040, 0x3000 + 0x1100 * number), 0x0040, position(30.5 + 0.3 * number), position(50.25))
               for number in range(12)]

    # core reset alone mid-sweep, the next header offered as it ends
    first, _ = case.sweep(headers[0], noise_video(case))
    case.reset_model()
    case.sweep(headers[1], noise_video(case), LATENCY)
    case.wait_bin(first, 1400)
    case.reset(RESET_CORE)
    case.drain()

    # ring reset alone mid-sweep: the sweep keeps its set, the next one takes the defaults
    third, _ = case.sweep(headers[2], noise_video(case))
    case.wait_bin(third, 800)
    case.reset(RESET_RING)
    case.wait_ring(40)
    case.sync_config()
    case.read(cm.REG_THRESHOLD_FACTOR)
    case.read(cm.REG_CLEAR_MEAN)
    case.sweep(headers[3], noise_video(case))

    # TAP reset alone mid-sweep, IDCODE read as it ends
    fifth, _ = case.sweep(headers[4], noise_video(case))
    case.wait_bin(fifth, 600)
    case.reset(RESET_TAP)
    case.drain()

    # all three together at their minimum lengths
    case.configure(threshold_factor=0x50, update_shift=2)
    sixth, _ = case.sweep(headers[5], noise_video(case))
    case.reset_model(ring=True)
    case.sweep(headers[6], noise_video(case))
    case.wait_bin(sixth, 1800)
    case.reset(RESET_CORE | RESET_RING | RESET_TAP)
    case.drain()

    # ring reset in each cycle of a configuration transfer
    for offset in range(16):
        case.write(cm.REG_THRESHOLD_FACTOR, 0x40 + offset, settle=False)
        case.write(cm.REG_UPDATE_SHIFT, 1 + offset % 8, settle=False)
        case.wait_ring(offset)
        case.reset(RESET_RING)
        case.wait_ring(2)
    case.wait_ring(40)
    case.sync_config()
    for address in cm.FIELDS:
        case.read(address)
    case.sweep(headers[7], noise_video(case))
    case.sweep(headers[8], noise_video(case))
    case.drain()

    # a header taken while ring_rst_n is held low keeps the set from before the reset
    case.configure(bin_step=0x0600, threshold_factor=0x70, update_shift=1)
    case.command(RING_HOLD, 1)
    case.wait_ring(8)
    held, _ = case.sweep(headers[7], noise_video(case))
    case.wait_bin(held, 200)
    case.command(RING_HOLD, 0)
    case.ring = cm.Config()
    case.wait_ring(40)
    case.sync_config()
    case.read(cm.REG_BIN_STEP)
    case.sweep(headers[8], noise_video(case))
    case.drain()

    # a TAP reset during a BIST run keeps the run and its result
    case.command(BIST_RUN, 0)
    case.wait_clk(300)
    case.reset(RESET_TAP)
    case.wait_clk(6000)
    case.clutter.clear_all(case.core)
    case.bist_status()
    case.sweep(headers[9], noise_video(case))
    case.drain()
    case.map_check()
    return case


def scroll():
    case = Case("scroll", 4)
    case.configure(bin_step=0x8000, clear_mean=0x1000, clear_deviation=0x0200, threshold_factor=0x40)
    steps = [
        (0x0000, 40.5, 40.5),
        (0x4000, 41.5, 40.5),
        (0x8000, 42.5, 41.5),
        (0xC000, 41.5, 40.5),
        (0x2000, 41.7, 40.6),
        (0xE000, 40.7, 41.6),
    ]
    for bearing, x, y in steps:
        header = cm.Header(bearing, 0, position(x), position(y))
        case.sweep(header, axis_video())
    case.drain()
    case.map_check()

    # range-scale change, then whole-cell ship positions on the axes
    case.configure(bin_step=0x4000)
    for bearing in (0x0000, 0x4000, 0x8000, 0xC000):
        header = cm.Header(bearing, 0, position(41.0), position(40.0))
        case.sweep(header, axis_video(60))

    # a jump of two cells while the previous tail is held by vout_ready
    last, _ = case.sweep(cm.Header(0x1000, 0x3000, position(41.0), position(40.0)), noise_video(case))
    _, action = case.sweep(cm.Header(0x5000, 0x3000, position(43.0), position(40.0)), noise_video(case))
    assert action == "clear_all"
    case.wait_bin(last, 3980)
    case.command(VOUT_MODE, 1)
    case.wait_clk(3000)
    case.command(VOUT_MODE, 0)
    case.drain()

    # radius above its field and steps below the shortest
    case.configure(map_radius=0x47, bin_step=0x0100)
    case.read(cm.REG_MAP_RADIUS)
    case.sweep(cm.Header(0x2345, 0x1111, position(43.2), position(40.9)), noise_video(case))
    case.configure(map_radius=40, bin_step=0x0200)
    _, action = case.sweep(cm.Header(0x6789, 0x1111, position(43.9), position(41.2)), noise_video(case))
    assert action == "scroll"
    case.drain()
    case.map_check()
    return case


def steady():
    case = Case("steady", 5)
    case.configure(bin_step=0x0400, update_shift=2, threshold_factor=0x30)
    header = cm.Header(0x1500, 0x0200, position(64.3), position(64.7))
    for _ in range(4):
        case.sweep(header, [100] * cm.BINS)
    case.drain()
    case.map_check()

    case.configure(bin_step=0xFFFF, update_shift=1)
    header = cm.Header(0x3A00, 0x0000, position(64.3), position(64.7))
    for _ in range(4):
        case.sweep(header, [200] * cm.BINS)
    case.drain()
    case.map_check()

    # deviations large enough to saturate the threshold
    case.configure(update_shift=0, threshold_factor=0xFF, bin_step=0x0400)
    header = cm.Header(0x1500, 0x0200, position(64.3), position(64.7))
    for number in range(3):
        case.sweep(header, [255 if (index // 3 + number) % 2 else 0 for index in range(cm.BINS)])
    case.drain()
    case.map_check()
    return case


def config():
    case = Case("config", 6)
    for address in (*cm.FIELDS, cm.REG_IDENTITY, 0x08, 0x12, 0x7F):
        case.read(address)
    case.wait_clk(600)
    case.wait_ring(20)
    case.read(cm.REG_STATUS, 1)
    case.read(cm.REG_SWEEP_COUNT, 0)
    case.write(cm.REG_IDENTITY, 0x1234)
    case.write(0x09, 0x1234)
    case.read(cm.REG_IDENTITY)
    case.read(0x09)
    case.write(cm.REG_MAP_RADIUS, 0xFFFF)
    case.write(cm.REG_UPDATE_SHIFT, 0xFFF5)
    case.write(cm.REG_THRESHOLD_FACTOR, 0xAB37)
    for address in cm.FIELDS:
        case.read(address)

    # forwarding: other nodes' frames, short and long frames
    case.frame(3, cm.REG_BIN_STEP, 0xBEEF)
    case.frame(1, 0x80 | cm.REG_BIN_STEP, 0x0777)
    case.frame(0, 0x80 | cm.REG_BIN_STEP, 0x0555, length=3)
    case.read(cm.REG_BIN_STEP)
    case.frame(0, 0x80 | cm.REG_DEFAULT_THRESHOLD, 0x7000, length=6)
    case.frame(0, cm.REG_DEFAULT_THRESHOLD, 0, 0x7000, length=6)
    case.frame(255, cm.REG_IDENTITY, 0x1122)
    case.command(TAP_IDCODE)
    case.command(TAP_BYPASS, 0xF)
    case.command(TAP_BYPASS, 0xA)
    case.command(TAP_BYPASS, 0x0)
    case.command(TAP_BYPASS, 0x4)
    case.command(TAP_IDCODE)
    case.command(TAP_PAUSE)

    # configuration changes between back-to-back sweeps
    case.configure(bin_step=0x0600, update_shift=4, threshold_factor=0x30, map_radius=62)
    headers = [cm.Header(fresh_bearing(0x0100, 0x0810 * number), 0x0100, position(70.2), position(20.6))
               for number in range(8)]
    first, _ = case.sweep(headers[0], noise_video(case, 0, 160), JUNK)
    case.wait_bin(first, 2000)
    case.write(cm.REG_THRESHOLD_FACTOR, 0x60, settle=False)
    case.write(cm.REG_UPDATE_SHIFT, 2, settle=False)
    case.write(cm.REG_DEFAULT_THRESHOLD, 0x3000, settle=False)
    case.sync_config()
    second, _ = case.sweep(headers[1], noise_video(case, 0, 160))
    case.wait_bin(second, 2000)
    case.write(cm.REG_THRESHOLD_FACTOR, 0x18, settle=False)
    case.write(cm.REG_CLEAR_MEAN, 0x2200, settle=False)
    case.sync_config()
    third, _ = case.sweep(headers[2], noise_video(case, 0, 160))

    # a second write while the tail of the sweep is held by vout_ready
    case.wait_bin(third, 4080)
    case.command(VOUT_MODE, 1)
    case.wait_clk(100)
    case.write(cm.REG_THRESHOLD_FACTOR, 0x44, settle=False)
    case.write(cm.REG_UPDATE_SHIFT, 5)
    case.sweep(headers[3], noise_video(case, 0, 160))
    case.wait_clk(2000)
    case.command(VOUT_MODE, 0)
    case.drain()
    case.wait_ring(20)
    case.read(cm.REG_SWEEP_COUNT, 4)

    # a core reset alone keeps the ring's configuration
    case.reset_model()
    case.reset(RESET_CORE, 6)
    case.sweep(headers[4], noise_video(case, 0, 160), JUNK | LATENCY)
    case.drain()
    case.wait_ring(20)
    case.read(cm.REG_SWEEP_COUNT, 1)
    case.read(cm.REG_STATUS, 1)
    case.map_check()
    return case


def flow():
    case = Case("flow", 7)
    case.configure(bin_step=0x0400, threshold_factor=0x28)
    headers = [cm.Header(fresh_bearing(0x4000, 0x0A00 + 0x0100 * number), 0x4000, position(90.4), position(12.3 + 0.2 * number))
               for number in range(8)]

    # input pauses keep the latency
    case.command(VIN_MODE, 1)
    case.sweep(headers[0], noise_video(case), LATENCY)
    case.drain()
    case.command(VIN_MODE, 0)

    # random and long output back-pressure, across sweep boundaries
    case.command(VOUT_MODE, 2)
    case.sweep(headers[1], noise_video(case))
    case.sweep(headers[2], noise_video(case))
    case.drain()
    case.command(VOUT_MODE, 3)
    case.command(VIN_MODE, 1)
    case.sweep(headers[5], noise_video(case))
    case.sweep(headers[6], noise_video(case))
    case.drain()
    case.command(VIN_MODE, 0)
    case.command(VOUT_MODE, 0)
    fourth, _ = case.sweep(headers[3], noise_video(case))
    case.wait_bin(fourth, 1200)
    case.command(VOUT_MODE, 1)
    case.wait_clk(2500)
    case.command(VOUT_MODE, 0)
    case.drain()

    # long steps on axes and diagonals: a new cell in every lane and beat
    case.configure(bin_step=0xFFFF, map_radius=62)
    for number, bearing in enumerate((0x2000, 0x2100, 0x6000, 0xA0F0, 0x4000, 0x8000)):
        header = cm.Header(bearing, 0, position(90.6), position(13.9))
        case.sweep(header, noise_video(case))
    case.drain()
    case.map_check()
    return case


def bistmid():
    case = Case("bistmid", 8)
    case.configure(bin_step=0x0400, update_shift=3)
    headers = [cm.Header(fresh_bearing(0, 0x7000 + 0x0400 * number), 0, position(10.5), position(100.5 + 0.4 * number))
               for number in range(6)]
    case.sweep(headers[0], noise_video(case), LATENCY)
    second, _ = case.sweep(headers[1], noise_video(case))
    case.wait_bin(second, 1000)
    case.command(BIST_RUN, 1)
    case.clutter.clear_all(case.core)
    case.bist_status()
    case.sweep(headers[2], noise_video(case), LATENCY)
    case.sweep(headers[3], noise_video(case))
    case.drain()
    case.map_check()
    return case


def main():
    folder = Path(sys.argv[1]) if len(sys.argv) > 1 else ROOT / "tests" / "cases"
    folder.mkdir(parents=True, exist_ok=True)
    for build in CASES:
        case = build()
        case.write_files(folder)
        print(f"{case.name}: {len(case.stimulus)} stimulus words, {case.sweeps} sweeps, {len(case.map_words) // 8192} map checks")


CASES = [workload, bist, resets, scroll, steady, config, flow, bistmid]

if __name__ == "__main__":
    main()
