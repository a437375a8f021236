MASK48 = (1 << 48) - 1
FRACTION_BITS = 36
COLUMNS = 3904
BEATS = 1952
ROW_PIXELS = 1024
ROW_CYCLES = 2046
SKEW_WINDOW = 16
LATENCY_MAX = 2072
SEGMENT_GAP = 100000                            # bench waits for every line before the next segment
# Cycles from the last pixel of a segment that runs on to the first cycle of the next, with
# margin over the bench's figures at every bench period (model README, Segments that run on)
HAND_OVER_MIN = 800
HAND_OVER_MAX = 1200
READ_RELEASE = 2064                             # a latest row 16 cycles earlier still gets its line
BUFFERS = 3

# FLAGS bits
REFUSED = 1 << 0
UNDERRUN = 1 << 1
LINE_OVERRUN = 1 << 2
FLAG_MASK = 0xFFFF7

OFFSET_MASK = 0x0FFF0FFF0FFF0FFF


def row_overrun(sensor):
    return 1 << (4 + sensor)


def short(sensor):
    return 1 << (8 + sensor)


def long(sensor):
    return 1 << (12 + sensor)


def missing(sensor):
    return 1 << (16 + sensor)


class ModelError(Exception):
    pass


# NUMBERS

def fixed(value):
    """Two's-complement 48-bit value with 36 fraction bits."""
    return round(value * (1 << FRACTION_BITS)) & MASK48


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def position(x):
    """Pixel index and phase of a mapper position."""
    return signed(x >> 36, 12), (x >> 30) & 63


def offset_word(offsets):
    return sum((value & 0xFFF) << (16 * sensor) for sensor, value in enumerate(offsets))


# CONFIGURATION

class Seam:
    def __init__(self, start, width, step):
        self.start = start
        self.width = width
        self.step = step

    def word(self):
        return self.start | self.width << 16 | self.step << 32

    @staticmethod
    def from_word(word):
        return Seam(word & 0xFFF, (word >> 16) & 0x7F, (word >> 32) & 0x1FF)


class Config:
    """Everything the line path reads, with the register reset values."""

    def __init__(self):
        self.stagger = 0x5
        self.seams = [Seam(960, 64, 4), Seam(1920, 64, 4), Seam(2880, 64, 4)]
        self.maps = [[0, 1 << 36, 0, 0] for _ in range(4)]
        self.tables = [[0] * 64, [0] * 64]
        self.offsets = [0] * 4

    def copy(self):
        other = Config()
        other.stagger = self.stagger
        other.seams = [Seam(s.start, s.width, s.step) for s in self.seams]
        other.maps = [list(m) for m in self.maps]
        other.tables = [list(t) for t in self.tables]
        other.offsets = list(self.offsets)
        return other

    def seam_field(self):
        """Seams as the bench's 57-bit {S0, w0, S1, w1, S2, w2}."""
        field = 0
        for seam in self.seams:
            field = field << 19 | seam.start << 7 | seam.width
        return field

    def check(self):
        """Seams in order, with a pair cycle before, between and after them."""
        for seam in self.seams:
            if seam.start % 2 or seam.width % 2 or not 2 <= seam.width <= 64:
                raise ModelError(f"seam {seam.start}/{seam.width} is not a legal value")
        limits = [seam.start for seam in self.seams[1:]] + [COLUMNS]
        if self.seams[0].start < 2:
            raise ModelError("seam 0 starts before column 2")
        for seam, limit in zip(self.seams, limits):
            if seam.start + seam.width + 2 > limit:
                raise ModelError(f"seam at {seam.start} leaves no pair cycle after it")


# LINE PATH

def first_columns(config):
    return [0] + [seam.start for seam in config.seams]


def last_columns(config):
    return [seam.start + seam.width - 1 for seam in config.seams] + [COLUMNS - 1]


def walk(state, count):
    """Mapper positions x for count columns from a start state."""
    x, d1, d2, d3 = state
    positions = []
    slopes = []
    for _ in range(count):
        positions.append(x)
        slopes.append(d1)
        x = (x + d1) & MASK48
        d1 = (d1 + d2) & MASK48
        d2 = (d2 + d3) & MASK48
    return positions, slopes


def filter_pixel(row, x, word, taps):
    index = position(x)[0]
    half = (taps - 1) // 2
    acc = 0
    for k in range(taps):
        n = min(max(index - half + k, 0), ROW_PIXELS - 1)
        acc += signed(word >> (8 * k), 8) * row[n]
    return min(max((acc + 32) >> 6, 0), 4095)


def window_safe(config):
    """True when every sensor's slope stays within 0.75 to 1.25 over its columns."""
    low = fixed(0.75)
    high = fixed(1.25)
    for sensor, (first, last) in enumerate(zip(first_columns(config), last_columns(config))):
        _, slopes = walk(config.maps[sensor], last - first + 1)
        for slope in slopes:
            value = signed(slope, 48)
            if value < low or value > high:
                return False
    return True


def make_line(rows, config, taps):
    """The 1,952 beats of one line from the four rows (1,024 pixels each)."""
    config.check()
    firsts = first_columns(config)
    lasts = last_columns(config)
    positions = []
    for sensor in range(4):
        xs, _ = walk(config.maps[sensor], lasts[sensor] - firsts[sensor] + 1)
        positions.append(xs)

    def value(sensor, lane, column):
        x = positions[sensor][column - firsts[sensor]]
        _, phase = position(x)
        return filter_pixel(rows[sensor], x, config.tables[lane][phase], taps)

    pixels = []
    for column in range(COLUMNS):
        seam_index = None
        for k, seam in enumerate(config.seams):
            if seam.start <= column < seam.start + seam.width:
                seam_index = k
        if seam_index is not None:
            seam = config.seams[seam_index]
            left = value(seam_index, 0, column)
            right = value(seam_index + 1, 1, column)
            a = min((column - seam.start + 1) * seam.step, 256)
            pixels.append((left * (256 - a) + right * a + 128) >> 8)
        else:
            sensor = sum(1 for seam in config.seams if column >= seam.start + seam.width)
            pixels.append(value(sensor, column % 2, column))

    return [pixels[2 * b] | pixels[2 * b + 1] << 12 for b in range(BEATS)]


def line_cycles(config):
    return (COLUMNS + sum(seam.width for seam in config.seams)) // 2


# ROWS, PERIODS AND LINES

class Row:
    def __init__(self, sensor, start, period, valid):
        self.sensor = sensor
        self.start = start
        self.end = None
        self.period = period
        self.valid = valid
        self.pixels = [0] * ROW_PIXELS
        self.count = 0
        self.cut = False                        # ended by a new start of line
        self.stored = False                     # took a buffer
        self.carried = False                    # still running when its segment handed over


class Line:
    def __init__(self, segment, rows, config, start, taps, checked):
        self.segment = segment
        self.rows = rows
        self.config = config.copy()
        self.start = start
        self.first_pixel = max(row.start for row in rows)
        self.last_end = max(row.end for row in rows)
        self.timed = not any(row.cut for row in rows if row.end == self.last_end)
        self.length = line_cycles(config)
        self.checked = checked
        self.beats = make_line([row.pixels for row in rows], config, taps)


class Segment:
    """Rows sent as one stretch of time, with the engine state that holds during it."""

    def __init__(self, name, config, enabled=True, rows_valid=True, invalidate=False, run_on=False):
        self.name = name
        self.config = config
        self.enabled = enabled
        self.rows_valid = rows_valid            # False while BIST runs
        self.invalidate = invalidate            # a BIST start or reset before it
        self.run_on = run_on                    # rows run on into the next segment
        self.events = []                        # (start, sensor, sol, pace, pixels)
        self.underrun = None                    # True: must be set; None: set only outside the window
        self.unsure = 0                         # FLAGS bits that the note leaves open

    def row(self, sensor, start, pixels, pace=2, sol=True):
        self.events.append((start, sensor, sol, pace, list(pixels)))

    def end(self):
        return max((start + pace * (len(pixels) - 1) for start, _, _, pace, pixels in self.events), default=0)


class Engine:
    """Cycle model of rows, skew windows, buffers and line starts."""

    def __init__(self, taps):
        self.taps = taps
        self.buffers = [[None] * BUFFERS for _ in range(4)]
        self.pointer = [BUFFERS - 1] * 4
        self.period_rows = [{} for _ in range(4)]   # last stored row of each period
        self.active = [None] * 4
        self.window_open = None
        self.window_sensors = set()
        self.period = 0
        self.lines = []
        self.line_count = 0
        self.flags = 0
        self.busy = None                        # the line that may be in progress
        self.decided = {}                       # line number: its start cycle
        self.kept = {}                          # line number: STAGGER when the next window opened
        self.hand_over = None                   # last pixel of a segment whose rows run on
        self.offset = 0
        self.next_offset = 0

    # A line reads its rows through its last column cycle and is done with
    # them READ_RELEASE cycles after its start, so only the cycles between are
    # left open by the note.
    def reading(self, t):
        if self.busy is None:
            return False
        if t <= self.busy.start + self.busy.length - 1:
            return True
        if t >= self.busy.start + READ_RELEASE:
            return False
        raise ModelError(f"cycle {t} falls where the previous line may still read its rows")

    def run(self, segment):
        """Run one segment, which starts long after the last one ended, or right after it if that one runs on."""
        if segment.invalidate:
            for buffers in self.buffers:
                for row in buffers:
                    if row is not None:
                        row.valid = False
        self.segment = segment
        if self.hand_over is None:
            self.offset = self.next_offset
        else:
            self.offset = self.hand_over + HAND_OVER_MIN
        self.flags = 0
        if segment.underrun:
            self.flags |= UNDERRUN

        pixels = {}
        for start, sensor, sol, pace, values in segment.events:
            for n, pixel in enumerate(values):
                cycle = self.offset + start + n * pace
                key = (cycle, sensor)
                if key in pixels:
                    raise ModelError(f"sensor {sensor} has two pixels in cycle {cycle}")
                pixels[key] = (sol and n == 0, pixel)

        # The model runs the next segment as if it began HAND_OVER_MIN cycles
        # after the last pixel, so a carried row's 2,046-cycle end may come up
        # to HAND_OVER_MAX - HAND_OVER_MIN cycles earlier than the model has it.
        early = HAND_OVER_MAX - HAND_OVER_MIN
        if segment.run_on:
            end = self.offset + segment.end()
        else:
            end = self.offset + segment.end() + ROW_CYCLES + SKEW_WINDOW + 2
        for t in range(self.offset, end + 1):
            for sensor in range(4):
                row = self.active[sensor]
                if row is not None and row.carried and t >= row.start + ROW_CYCLES - early:
                    raise ModelError(f"segment {segment.name}: the row of sensor {sensor} from the segment "
                                     "before may end by the 2,046-cycle rule at a cycle that the hand-over leaves open")
                if row is not None and t > row.start + ROW_CYCLES:
                    self.end_row(sensor, row.start + ROW_CYCLES)
            for sensor in range(4):
                if (t, sensor) in pixels:
                    sol, pixel = pixels[(t, sensor)]
                    self.pixel(t, sensor, sol, pixel)
            if self.window_open is not None and t == self.window_open + SKEW_WINDOW:
                for sensor in range(4):
                    if sensor not in self.window_sensors:
                        self.flags |= missing(sensor)
                self.window_open = None

        if segment.run_on:
            self.run_on(end)
            return self.flags
        for sensor in range(4):
            if self.active[sensor] is not None:
                raise ModelError("a row is still open at the end of the segment")
        self.hand_over = None
        self.next_offset = end + SEGMENT_GAP
        return self.flags

    def run_on(self, end):
        """Hand the running rows over to the next segment, which starts at a cycle the model does not know."""
        name = self.segment.name
        if self.window_open is not None:
            raise ModelError(f"segment {name} ends with a skew window open")
        for line in self.lines:
            if line.segment == name and line.first_pixel + LATENCY_MAX + line.length - 1 > end:
                raise ModelError(f"segment {name}: a line may still be on the ports after the last pixel")
        if self.busy is not None and self.busy.start + READ_RELEASE > end + HAND_OVER_MIN:
            raise ModelError(f"segment {name}: a line may still read its rows when the next segment starts")
        for row in self.active:
            if row is not None:
                row.carried = True
        self.hand_over = end

    def pixel(self, t, sensor, sol, value):
        if sol:
            self.start_row(t, sensor)
        row = self.active[sensor]
        if row is None:
            self.flags |= long(sensor)
            return
        # Cases write OFFSET only between segments, and every pixel of a segment takes its value.
        row.pixels[row.count] = max(value - self.segment.config.offsets[sensor], 0)
        row.count += 1
        if row.count == ROW_PIXELS:
            self.end_row(sensor, t)

    def start_row(self, t, sensor):
        if self.window_open is None:
            self.window_open = t
            self.window_sensors = set()
            self.period += 1
            self.keep(self.period - 1)
        self.window_sensors.add(sensor)
        row = Row(sensor, t, self.period, self.segment.rows_valid)
        target = (self.pointer[sensor] + 1) % BUFFERS
        held = self.buffers[sensor][target]
        dropped = held is not None and self.busy is not None and held in self.busy.rows and self.reading(t)

        # A stored row replaces the row that it cuts in the same window, so
        # the cut row completes no line.
        previous = self.active[sensor]
        if previous is not None:
            previous.cut = True
            replaced = previous.period == row.period and not dropped
            self.end_row(sensor, t - 1, decide=not replaced)

        # A dropped row leaves its buffer turn to the next start of line.
        if dropped:
            self.flags |= row_overrun(sensor)
            row.valid = False
        else:
            self.buffers[sensor][target] = row
            self.pointer[sensor] = target
            self.period_rows[sensor][row.period] = row
            row.stored = True
        self.active[sensor] = row

    def period_row(self, sensor, period):
        """The last stored row of a period, unless a later row took its buffer."""
        row = self.period_rows[sensor].get(period)
        if row is None or row not in self.buffers[sensor]:
            return None
        return row

    def selection(self, line, stagger):
        return [self.period_row(sensor, line - ((stagger >> sensor) & 1)) for sensor in range(4)]

    def keep(self, line):
        """As a window opens, a line of the period before whose rows still run keeps them."""
        stagger = self.segment.config.stagger
        if line in self.decided:
            return
        if any(row is not None and row.end is None for row in self.selection(line, stagger)):
            self.kept[line] = stagger

    def end_row(self, sensor, t, decide=True):
        row = self.active[sensor]
        self.active[sensor] = None
        row.end = t
        if row.count < ROW_PIXELS:
            self.flags |= short(sensor)
        if not decide or not row.stored:
            return

        # The row belongs to the line of its own period and, where that line
        # or the next one takes its sensor's row of the period before, to the
        # next one, which only a STAGGER change between the two brings about.
        for line in (row.period, row.period + 1):
            stagger = self.kept.get(line, self.segment.config.stagger)
            if line - ((stagger >> sensor) & 1) == row.period:
                self.decide(line, stagger, t)

    def decide(self, line, stagger, t):
        rows = self.selection(line, stagger)
        if any(row is None or row.end is None for row in rows):
            return
        start = max(row.end for row in rows) + 1
        if start != t + 1 or line in self.decided:
            return

        # Lines are decided oldest first. The model decides each as its last
        # row ends, so it refuses an order that this would not give.
        for other, kept in self.kept.items():
            if other >= line or other in self.decided:
                continue
            waiting = self.selection(other, kept)
            if all(row is not None for row in waiting) and any(row.end is None for row in waiting):
                raise ModelError(f"line {line} completes while the older line {other} still waits")
        if any(other > line and cycle == start for other, cycle in self.decided.items()):
            raise ModelError(f"line {line} completes in the cycle of a newer line decided before it")
        same_cycle = start in self.decided.values()
        self.decided[line] = start

        if not self.segment.enabled:
            return
        if not all(row.valid for row in rows):
            return
        if same_cycle or self.reading(start):
            self.flags |= LINE_OVERRUN
            return
        config = self.segment.config
        checked = self.segment.underrun is None and window_safe(config)
        self.busy = Line(self.segment.name, rows, config, start, self.taps, checked)
        self.busy.offset = self.offset
        self.lines.append(self.busy)
        self.line_count = (self.line_count + 1) & 0xFFFF


# REGISTER MAP

RW, RO, RW1C, WO, RW_IDLE = "RW", "RO", "RW1C", "W", "RW, idle"

DONE, REFUSED_STATUS, IN_RESET, NO_REGISTER, BAD_PACKET, BAD_VALUE = range(6)


def register_map():
    """{address: (name, access, mask, reset)}; reset None means not reset."""
    defaults = Config()
    registers = {
        0x0000: ("CONTROL", RW, 0x1, 0),
        0x0001: ("STATUS", RO, 0x3F, 0x01),
        0x0002: ("FLAGS", RW1C, FLAG_MASK, 0),
        0x0003: ("STAGGER", RW_IDLE, 0xF, defaults.stagger),
        0x0008: ("BIST_CONTROL", WO, 0x1, 0),
        0x0009: ("BIST_STATUS", RO, 0x3FFF0003, 0),
        0x000A: ("LINE_COUNT", RO, 0xFFFF, 0),
        0x000B: ("OFFSET", RW_IDLE, OFFSET_MASK, offset_word(defaults.offsets)),
    }
    for k, seam in enumerate(defaults.seams):
        registers[0x0004 + k] = (f"SEAM{k}", RW_IDLE, 0x1FF007F0FFF, seam.word())
    for sensor in range(4):
        for k in range(4):
            registers[0x0010 + 4 * sensor + k] = (f"MAP{sensor}_{k}", RW_IDLE, MASK48, defaults.maps[sensor][k])
    for lane in range(2):
        for p in range(64):
            registers[0x0100 * (lane + 1) + p] = (f"PHASE{lane}_{p}", RW_IDLE, (1 << 64) - 1, None)
    return registers


class Registers:
    """Register file with its access rules, outside of line timing."""

    def __init__(self):
        self.map = register_map()
        self.values = {a: (r[3] or 0) for a, r in self.map.items()}
        self.line_active = False
        self.bist_busy = False
        self.loaded = [False, False]

    def idle(self):
        return not (self.values[0x0000] & 1) and not self.line_active

    def status_word(self):
        return (int(self.idle()) | int(self.line_active) << 1 | int(self.loaded[0]) << 2
                | int(self.loaded[1]) << 3 | int(self.bist_busy) << 4 | (self.values[0x0009] >> 1 & 1) << 5)

    def refuse(self):
        self.values[0x0002] |= REFUSED
        return REFUSED_STATUS

    def write(self, address, data):
        if address not in self.map:
            return NO_REGISTER
        name, access, mask, _ = self.map[address]
        if access == RO:
            return NO_REGISTER
        if access == RW1C:
            self.values[address] &= ~data
            return DONE
        if name == "CONTROL":
            if data & 1 and (not all(self.loaded) or self.bist_busy):
                return self.refuse()
            self.values[address] = data & mask
            return DONE
        if name == "BIST_CONTROL":
            if data & 1:
                if not self.idle() or self.bist_busy:
                    return self.refuse()
                self.bist_busy = True
                self.loaded = [False, False]
                self.values[0x0009] = 1
            return DONE
        if not self.idle() or self.bist_busy:
            return self.refuse()
        if name.startswith("SEAM"):
            seam = Seam.from_word(data)
            if seam.start % 2 or seam.width % 2 or not 2 <= seam.width <= 64:
                self.values[0x0002] |= REFUSED
                return BAD_VALUE
        if name.startswith("PHASE") and address & 0x3F == 63:
            self.loaded[(address >> 8) - 1] = True
        self.values[address] = data & mask
        return DONE

    def read(self, address):
        if address not in self.map:
            return NO_REGISTER, 0
        name = self.map[address][0]
        if name.startswith("PHASE") and (not self.idle() or self.bist_busy):
            self.refuse()
            return REFUSED_STATUS, 0
        if name == "STATUS":
            return DONE, self.status_word()
        if name == "BIST_CONTROL":
            return DONE, 0
        return DONE, self.values[address]

    def bist_end(self, fail=0):
        self.bist_busy = False
        self.values[0x0009] = 2 | fail << 16
        for lane in range(2):
            for p in range(64):
                self.values[0x0100 * (lane + 1) + p] = 0
