import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import stw_model as model
from stw_model import Config, Engine, Segment, Seam, fixed

ROOT = pathlib.Path(__file__).resolve().parent.parent
PERIOD = 2080
IDENTITY = [0, 1 << 36, 0, 0]


# TABLES

def pack(coefficients):
    word = 0
    for k, value in enumerate(coefficients):
        word |= (value & 0xFF) << (8 * k)
    return word


def interpolating_table(taps, lane):
    """Linear interpolation between taps h and h+1, with unused bytes filled."""
    half = (taps - 1) // 2
    table = []
    for phase in range(64):
        coefficients = [0] * 8
        coefficients[half] = 64 - phase
        coefficients[half + 1] = phase
        for k in range(taps, 8):
            coefficients[k] = 0x55 + lane
        table.append(pack(coefficients))
    return table


def random_table(taps, rng):
    """Interpolating kernels with noise, so that outputs swing and sometimes clamp."""
    half = (taps - 1) // 2
    table = []
    for phase in range(64):
        coefficients = [rng.randint(-6, 6) for _ in range(8)]
        coefficients[half] += 64 - phase
        coefficients[half + 1] += phase
        if half >= 1:
            coefficients[half - 1] -= phase // 8
        if half + 2 < taps:
            coefficients[half + 2] -= (63 - phase) // 8
        for k in range(taps, 8):
            coefficients[k] = rng.randint(-128, 127)
        table.append(pack([max(-128, min(127, c)) for c in coefficients]))
    return table


# MAPPINGS

def smooth_map(rng, first, last, changing_phase=True):
    """A gentle cubic whose slope keeps at least 1/64 pixel away from whole pixels."""
    columns = last - first + 1
    while True:
        slope = 1.0 + rng.choice([-1, 1]) * rng.uniform(0.025, 0.065)
        curve = rng.uniform(-4e-6, 4e-6)
        cubic = rng.uniform(-4e-9, 4e-9)
        state = [fixed(rng.uniform(-1.5, 12.0)), fixed(slope), fixed(curve), fixed(cubic)]
        xs, slopes = model.walk(state, columns)
        values = [model.signed(s, 48) / (1 << 36) for s in slopes]
        if not all(0.9 <= v <= 1.1 and abs(v - 1.0) > 0.018 for v in values):
            continue
        phases = [model.position(x)[1] for x in xs]
        if changing_phase and any(a == b for a, b in zip(phases, phases[1:])):
            continue
        return state


def cubic_map(x, slope, curve=0.0, cubic=0.0):
    return [fixed(x), fixed(slope), fixed(curve), fixed(cubic)]


# PIXELS

def tagged(scan_line, sensor):
    """Pixels that carry the scan line in [11:8], so a row from the wrong period shows."""
    return [((scan_line & 0xF) << 8) | ((n + 37 * sensor) & 0xFF) for n in range(model.ROW_PIXELS)]


def noise(rng, count=model.ROW_PIXELS):
    return [rng.randrange(4096) for _ in range(count)]


# CASES

class Case:
    def __init__(self, name, taps):
        self.name = name
        self.taps = taps
        self.config = Config()
        self.written = Config()
        self.segments = []
        self.writes = []                        # (segment, address, words)
        self.script = []                        # register set-up, accesses and events, in bench order

    def segment(self, **options):
        segment = Segment(len(self.segments), self.config.copy(), **options)
        self.write_changes(segment.name)
        # The hand-over bounds hold for the bench's steps between segments with
        # the STAGGER burst as the only set-up.
        if self.segments and self.segments[-1].run_on:
            if [(address, len(words)) for index, address, words in self.writes if index == segment.name] != [(0x0003, 4)]:
                raise model.ModelError(f"{self.name}: segment {segment.name} follows one that runs on, "
                                       "so it must change STAGGER and nothing else")
        self.segments.append(segment)
        self.script.append(("config", segment.name))
        return segment

    def access(self, phase, write, address, data=0):
        """A ring access that the bench makes in the given phase of its run."""
        self.script.append(("access", phase, write, address, data))

    def event(self, name, value=None):
        self.script.append((name, value))

    def accesses(self):
        """Each access with the status and read data that the register model gives."""
        registers = model.Registers()
        expected = []
        for step in self.script:
            if step[0] == "config":
                for index, address, words in self.writes:
                    for offset, word in enumerate(words if index == step[1] else []):
                        if registers.write(address + offset, word) != model.DONE:
                            raise model.ModelError(f"{self.name}: set-up write to {address + offset:#06x} fails")
            elif step[0] == "access":
                _, phase, write, address, data = step
                if write:
                    status, result = registers.write(address, data), 0
                else:
                    status, result = registers.read(address)
                expected.append(phase << 156 | int(write) << 152 | address << 136 | data << 72
                                | status << 64 | result)
            elif step[0] == "bist_end":
                registers.bist_end()
            elif step[0] == "line_active":
                registers.line_active = step[1]
            elif step[0] == "clear_flags":
                registers.write(0x0002, model.FLAG_MASK)
        return expected

    def write_changes(self, index):
        """Register writes that bring the device from what was written to self.config."""
        old, new = self.written, self.config
        if new.stagger != old.stagger or any(a.word() != b.word() for a, b in zip(new.seams, old.seams)):
            self.writes.append((index, 0x0003, [new.stagger] + [seam.word() for seam in new.seams]))
        if new.offsets != old.offsets:
            self.writes.append((index, 0x000B, [model.offset_word(new.offsets)]))
        if new.maps != old.maps:
            self.writes.append((index, 0x0010, [value for state in new.maps for value in state]))
        for lane in range(2):
            if new.tables[lane] != old.tables[lane]:
                self.writes.append((index, 0x0100 * (lane + 1), list(new.tables[lane])))
        self.written = new.copy()

    def build(self):
        engine = Engine(self.taps)
        flags = [engine.run(segment) for segment in self.segments]
        counts = []
        total = 0
        for segment in self.segments:
            total += sum(1 for line in engine.lines if line.segment == segment.name)
            counts.append(total & 0xFFFF)
        return engine, flags, counts

    def write(self, folder, command, check=False):
        """Write the case files, or with check, list those that differ from them."""
        engine, flags, counts = self.build()
        header = f"// generated by {command}"
        stale = []

        events = []
        pixels = []
        for segment in self.segments:
            for start, sensor, sol, pace, values in sorted(segment.events, key=lambda e: (e[1], e[0])):
                events.append(segment.name << 60 | sensor << 58 | int(sol) << 57 | pace << 54
                              | len(values) << 41 | start << 20 | len(pixels))
                pixels.extend(values)

        config = []
        for index, address, words in self.writes:
            config.append(index << 60 | 1 << 56 | address << 16 | len(words))
            config.extend(words)
        config.append(0xF << 56)

        lines = []
        beats = []
        for line in engine.lines:
            first = line.first_pixel - line.offset
            last = line.last_end - line.offset
            lines.append(line.segment << 124 | int(line.checked) << 123 | int(line.timed) << 122
                         | line.config.seam_field() << 64
                         | (first & 0xFFFFFFFF) << 32 | (last & 0xFFFFFFFF))
            beats.extend(line.beats)

        checks = []
        for index, segment in enumerate(self.segments):
            mask = model.FLAG_MASK & ~model.REFUSED
            if not segment.underrun and not model.window_safe(segment.config):
                mask &= ~model.UNDERRUN
            mask &= ~segment.unsure
            checks.append(counts[index] << 48 | mask << 20 | flags[index])

        accesses = self.accesses()
        counts_file = [len(events), len(pixels), len(config), len(lines), len(self.segments),
                       self.taps, len(accesses)]

        def dump(name, values, digits):
            text = "\n".join(f"{v:0{digits}x}" for v in values)
            path = folder / name
            if check:
                if not path.exists() or path.read_text() != f"{header}\n{text}\n":
                    stale.append(str(path.relative_to(ROOT)))
            else:
                folder.mkdir(parents=True, exist_ok=True)
                path.write_text(f"{header}\n{text}\n")

        dump("counts.hex", counts_file, 8)
        dump("events.hex", events, 16)
        dump("pixels.hex", pixels, 3)
        dump("config.hex", config, 16)
        dump("lines.hex", lines, 32)
        dump("beats.hex", beats, 6)
        dump("checks.hex", checks, 16)
        dump("accesses.hex", accesses, 40)
        return engine, flags, stale


def period(segment, start, rows, skew=(0, 0, 0, 0)):
    for sensor in range(4):
        if rows[sensor] is not None:
            segment.row(sensor, start + skew[sensor], rows[sensor])


def scan_rows(scan_line, stagger):
    """Tagged rows of one period: a staggered sensor already sees the next scan line."""
    return [tagged(scan_line + ((stagger >> s) & 1), s) for s in range(4)]


def case_normal(taps):
    case = Case("normal", taps)
    for address, (name, _, _, value) in sorted(model.register_map().items()):
        if value is not None and name != "OFFSET":      # read by the offset run
            case.access(0, False, address)

    # unmapped words one address bit away from the table and map pages
    registers = model.register_map()
    near = {(page ^ 1 << bit) << low for page, low in ((0x004, 6), (0x008, 6), (0x001, 4))
            for bit in range(16 - low)}
    for address in sorted(near - set(registers)):
        case.access(0, False, address)

    case.config.tables = [interpolating_table(taps, 0), interpolating_table(taps, 1)]
    segment = case.segment()
    for p in range(5):
        period(segment, p * PERIOD, scan_rows(p, case.config.stagger))
    case.access(1, False, 0x0001)
    case.access(1, True, 0x0000, 1)
    case.access(1, False, 0x0001)
    case.event("line_active", True)
    case.access(2, False, 0x0001)
    case.event("line_active", False)
    case.event("clear_flags")
    case.access(3, True, 0x0000, 0)
    case.access(3, False, 0x0001)
    return case


def case_workload(taps):
    rng = random.Random(2080)
    case = Case("workload_offset", taps)
    case.config.tables = [random_table(taps, rng), random_table(taps, rng)]
    firsts = model.first_columns(case.config)
    lasts = model.last_columns(case.config)
    case.config.maps = [smooth_map(rng, firsts[s], lasts[s]) for s in range(4)]
    # Offsets below a quarter of the range keep most pixels live and still switch the clamp.
    case.config.offsets = [0x2AB, 0x1D4, 0x3C9, 0x136]
    segment = case.segment()
    for p in range(12):
        period(segment, p * PERIOD, [noise(rng) for _ in range(4)])
    return case


def case_seams(taps):
    rng = random.Random(64)
    case = Case("seams", taps)
    case.config.tables = [random_table(taps, rng), random_table(taps, rng)]
    case.config.stagger = 0

    # narrowest seams at the nominal starts
    case.config.seams = [Seam(960, 2, 128), Seam(1920, 2, 128), Seam(2880, 2, 200)]
    segment = case.segment()
    for p in range(2):
        period(segment, p * PERIOD, [noise(rng) for _ in range(4)])

    # widest seams, shifted, with sensor 1 starting at 5.2 pixels
    case.config.seams = [Seam(900, 64, 4), Seam(1950, 64, 5), Seam(2816, 64, 3)]
    firsts = model.first_columns(case.config)
    lasts = model.last_columns(case.config)
    case.config.maps = [smooth_map(rng, firsts[s], lasts[s], False) for s in range(4)]
    case.config.maps[1] = cubic_map(5.2, 0.97)
    segment = case.segment()
    for p in range(2):
        period(segment, p * PERIOD, [noise(rng) for _ in range(4)])

    # mixed widths, back to the staggered sensors
    case.config.seams = [Seam(1000, 2, 256), Seam(1900, 64, 4), Seam(2900, 34, 8)]
    case.config.maps = [list(IDENTITY) for _ in range(4)]
    case.config.maps[3] = cubic_map(-2.5, 1.0)
    case.config.stagger = 0x5
    segment = case.segment()
    for p in range(2):
        period(segment, p * PERIOD, [noise(rng) for _ in range(4)])
    return case


def case_slopes(taps):
    rng = random.Random(75)
    case = Case("slopes", taps)
    case.config.tables = [random_table(taps, rng), random_table(taps, rng)]
    case.config.stagger = 0

    case.config.maps = [cubic_map(3.3 + s, 0.75) for s in range(4)]
    segment = case.segment()
    for p in range(2):
        period(segment, p * PERIOD, [noise(rng) for _ in range(4)])

    case.config.maps = [cubic_map(-3.0 + 0.7 * s, 1.25) for s in range(4)]
    segment = case.segment()
    for p in range(2):
        period(segment, p * PERIOD, [noise(rng) for _ in range(4)])

    # slope from 0.76 up to 1.24 across each sensor, with a cubic term
    columns = 1024
    cubic = 1.0e-9
    curve = (0.48 - cubic * columns * (columns - 1) / 2) / columns
    case.config.maps = [cubic_map(1.1 * s, 0.76, curve, cubic) for s in range(4)]
    segment = case.segment()
    period(segment, 0, [noise(rng) for _ in range(4)])

    # far outside the window: a slope of 3.0 on sensor 2
    case.config.maps = [list(IDENTITY) for _ in range(4)]
    case.config.maps[2] = cubic_map(0.0, 3.0)
    segment = case.segment()
    segment.underrun = True
    period(segment, 0, [noise(rng) for _ in range(4)])

    case.config.maps = [list(IDENTITY) for _ in range(4)]
    segment = case.segment()
    period(segment, 0, [noise(rng) for _ in range(4)])
    return case


def case_skew(taps):
    case = Case("skew", taps)
    case.config.tables = [interpolating_table(taps, 0), interpolating_table(taps, 1)]
    stagger = case.config.stagger
    # A period whose latest row is 16 cycles earlier than the one before still
    # gets its line. Odd rows set the latest row because the staggered rows of
    # a line came one period earlier.
    skews = [
        (0, 0, 0, 0),
        (0, 16, 0, 9),                          # odd sensors late
        (16, 9, 7, 16),                         # staggered sensors late
        (16, 16, 16, 16),
        (3, 16, 16, 10),
        (16, 16, 0, 16),                        # sensor 2 opens the window alone
        (5, 16, 11, 12),
        (0, 0, 0, 0),                           # latest row 16 cycles earlier
        (0, 12, 0, 10),
    ]
    segment = case.segment()
    for p, skew in enumerate(skews):
        period(segment, p * PERIOD, scan_rows(p, stagger), skew)

    # odd sensors staggered, then sensor 3 alone
    scan = len(skews)
    for stagger in (0xA, 0x8):
        case.config.stagger = stagger
        segment = case.segment()
        for p, skew in enumerate(skews[:4]):
            period(segment, p * PERIOD, scan_rows(scan, stagger), skew)
            scan += 1

    # No stagger, and each sensor ends last for three periods running, so
    # that the line waits for a row in every one of its buffers.
    case.config.stagger = 0
    segment = case.segment()
    for p in range(12):
        skew = [(3 * s + p) % 8 for s in range(4)]
        skew[p // 3] = 12
        period(segment, p * PERIOD, scan_rows(scan, 0), skew)
        scan += 1

    # Sensor 3 starts 16 cycles late and the next window opens before its
    # row ends, so each line is decided after that window opened and takes
    # the staggered rows of the period before it. The next period comes at
    # one pixel a cycle and is dropped for overrun. One plain period between
    # the two runs changes the parity of the periods that the staggered rows
    # hold.
    case.config.stagger = 0x7
    segment = case.segment()
    start = 0
    for run in range(2):
        period(segment, start, scan_rows(scan, 0x7))
        scan += 1
        start += PERIOD
        for _ in range(3):
            period(segment, start, scan_rows(scan, 0x7), (0, 0, 0, 16))
            for sensor, values in enumerate(scan_rows(scan + 1, 0x7)):
                segment.row(sensor, start + 2060 + 16 * (sensor == 3), values, pace=1)
            scan += 2
            start += 2060 + PERIOD
    period(segment, start, scan_rows(scan, 0x7))
    scan += 1

    # Line T decided after two more windows have opened. In window T two
    # sensors stop after 300 pixels and start one-pixel rows 700 and 1,200
    # cycles after the window opened, and each of these opens a window.
    # With sensors 1 and 2, line T waits for sensor 3's row and takes the
    # staggered rows of period T-1. Sensor 2's early row claims the buffer
    # that line T-1 reads and is dropped, and the note leaves open whether
    # its pixel counts as long. With sensors 1 and 3, the rows of line T are
    # complete while line T-1 reads, so line T is dropped for overrun.
    case.config.stagger = 0x5
    skew = (0, 0, 0, 10)
    layouts = [
        ({1: (2, 700), 2: (3, 1200)}, model.long(2)),   # sensor: first cycle, early start of line
        ({1: (2, 700), 3: (10, 1200)}, 0),
    ]
    for layout, unsure in layouts:
        segment = case.segment()
        segment.unsure = unsure
        for p in range(2):
            period(segment, p * PERIOD, scan_rows(scan, 0x5), skew)
            scan += 1
        start = 2 * PERIOD
        for sensor, values in enumerate(scan_rows(scan, 0x5)):
            if sensor in layout:
                first, early = layout[sensor]
                segment.row(sensor, start + first, values[:300])
                segment.row(sensor, start + early, values[300:301])
            else:
                segment.row(sensor, start + skew[sensor], values)
        scan += 1
        for p in range(3, 5):
            period(segment, p * PERIOD, scan_rows(scan, 0x5), skew)
            scan += 1

    # STAGGER written while a line waits. Window A opens the first segment,
    # and window A+1 without sensor 1 cuts the other sensors' rows of A, so
    # line A waits for sensor 1 with the rows that stagger 0 selected. The
    # next segment writes stagger 0x2, and sensor 1 opens window A+2 and cuts
    # its row of A, so line A starts. Sensors 0, 2 and 3 cut their rows of A+1
    # ten cycles later, and line A+1 under 0x2, which takes sensor 1's row of
    # A, completes while line A reads and is dropped. The two lines take
    # different rows of sensors 0, 2 and 3, so the beats tell them apart.
    case.config.stagger = 0
    segment = case.segment(run_on=True)
    for sensor in range(4):
        segment.row(sensor, 0, tagged(0, sensor)[:100])
    for sensor in (0, 2, 3):
        segment.row(sensor, 300, tagged(1, sensor)[:30])
    case.config.stagger = 0x2
    segment = case.segment()
    segment.row(1, 0, tagged(2, 1)[:100])
    for sensor in (0, 2, 3):
        segment.row(sensor, 10, tagged(2, sensor)[:100])

    # Every sensor staggered. Each line starts as its rows end, and the
    # rows of the last period still make a line once the sensors stop. The
    # segment stays last. Under any other stagger the first line of a
    # following segment would take the number of its last line, and the note
    # does not say whether a line of that number is made again.
    case.config.stagger = 0xF
    segment = case.segment()
    for p in range(4):
        period(segment, p * PERIOD, scan_rows(scan, 0xF))
        scan += 1
    return case


def case_rows(taps):
    case = Case("rows", taps)
    case.config.tables = [interpolating_table(taps, 0), interpolating_table(taps, 1)]
    stagger = case.config.stagger
    scan = 0

    def rows():
        nonlocal scan
        scan += 1
        return scan_rows(scan, stagger)

    # short and long rows
    segment = case.segment()
    period(segment, 0, rows())
    data = rows()
    data[2] = data[2][:1000]
    data[1] = data[1] + [0xABC, 0x123, 0xFFF]
    period(segment, PERIOD, data)
    period(segment, 2 * PERIOD, rows())

    # slow sensor 3, and stray pixels from sensor 0 between its rows
    segment = case.segment()
    data = rows()
    period(segment, 0, [data[0], data[1], data[2], None])
    segment.row(3, 0, data[3][:690], pace=3)
    segment.row(0, 2060, [0x777, 0x888], sol=False)
    period(segment, PERIOD, rows())

    # missing odd row, then missing staggered row
    segment = case.segment()
    period(segment, 0, rows())
    data = rows()
    data[1] = None
    period(segment, PERIOD, data)
    period(segment, 2 * PERIOD, rows())
    segment = case.segment()
    period(segment, 0, rows())
    data = rows()
    data[2] = None
    period(segment, PERIOD, data)
    period(segment, 2 * PERIOD, rows())
    period(segment, 3 * PERIOD, rows())

    # sensor 3 one cycle outside the skew window
    segment = case.segment()
    period(segment, 0, rows())
    period(segment, PERIOD, rows(), (0, 0, 0, 17))
    scan += 1
    for p in range(2, 4):
        period(segment, p * PERIOD, rows())

    # a second line's rows complete while the first line runs
    segment = case.segment()
    period(segment, 0, rows())
    for start in (3200, 4300):
        for sensor, values in enumerate(rows()):
            segment.row(sensor, start, values, pace=1)
    period(segment, 7400, rows())
    period(segment, 7400 + PERIOD, rows())

    # rows 700 cycles apart while a line reads, without stagger so that every
    # sensor's third start of line finds its buffer in use. The note leaves
    # open whether the pixels of a dropped row count as long.
    case.config.stagger = 0
    segment = case.segment()
    segment.unsure = sum(model.long(s) for s in range(4))
    period(segment, 0, rows())
    for start in (2080, 2780, 3480):
        period(segment, start, [values[:300] for values in rows()])
    for p in range(2, 5):
        period(segment, 2080 + p * PERIOD, rows())
    case.config.stagger = stagger

    # sensor 1 stops
    segment = case.segment()
    period(segment, 0, rows())
    for p in range(1, 4):
        data = rows()
        data[1] = None
        period(segment, p * PERIOD, data)

    # Sensor 3 alone staggered, and the last row of a line cut by the next
    # start of line, so that the line's period completes after the next
    # window has opened. The line after it is dropped by overrun.
    case.config.stagger = 0x8
    segment = case.segment()
    period(segment, 0, rows())
    period(segment, PERIOD, rows())
    data = rows()
    for sensor in (0, 1, 3):
        segment.row(sensor, 3 * PERIOD, data[sensor], pace=1)
    segment.row(2, 3 * PERIOD, data[2][:999])
    cut = 3 * PERIOD + 2000
    period(segment, cut, rows())
    period(segment, cut + PERIOD, rows())
    case.config.stagger = stagger

    # Short rows on every sensor, ended by the 2,046-cycle rule. Each length
    # fills the three buffers in turn, and 341 and 682 between them set and
    # clear every bit of the pixel count. The buffers still hold older rows
    # past each short row's end. Without stagger every line waits for its
    # short rows to end.
    lengths = [341, 341, 341, 682, 682, 682]
    case.config.stagger = 0
    segment = case.segment()
    period(segment, 0, rows())
    for p, length in enumerate(lengths, 1):
        period(segment, p * PERIOD, [values[:length] for values in rows()])
    period(segment, (len(lengths) + 1) * PERIOD, rows())
    case.config.stagger = stagger

    # A row dropped for overrun leaves the row before it alone. Each sensor in
    # turn sends a stray row and a short row while a line reads, then a third
    # row that finds the line's buffer in use, and the short row's line
    # follows. The note leaves open whether the dropped pixels count as long.
    case.config.stagger = 0
    segment = case.segment()
    segment.unsure = sum(model.long(s) for s in range(4))
    start = 0
    for sensor in range(4):
        period(segment, start, rows())
        segment.row(sensor, start + 2200, rows()[sensor][:100], pace=1)
        data = rows()
        data[sensor] = data[sensor][:500]
        period(segment, start + 2400, data)
        segment.row(sensor, start + 3500, rows()[sensor][:200])
        start += 4600
    case.config.stagger = stagger

    # Each sensor in turn stops for four periods after three whole ones, so
    # that every one of its three buffers is looked up again under its period
    # modulo 4 after that period was retired.
    segment = case.segment()
    for p in range(3):
        period(segment, p * PERIOD, rows())
    start = 3 * PERIOD
    for sensor in range(4):
        for p in range(5):
            data = rows()
            if p < 4:
                data[sensor] = None
            period(segment, start, data)
            start += PERIOD

    # A start of line in the first cycle of a line. The period's rows end in
    # cycle R, and sensor 0 starts one-pixel rows in R - 1 and R and then a
    # whole row at one pixel a cycle in R + 1. That third start of line
    # claims the buffer of sensor 0's row of the line, so it is dropped and
    # the line reads the old row. The note leaves open whether the dropped
    # pixels count as long.
    case.config.stagger = 0
    skew = (0, 0, 0, 6)
    segment = case.segment()
    segment.unsure = model.long(0)
    for p in range(3):
        period(segment, p * PERIOD, rows(), skew)
    rows_end = 2 * PERIOD + skew[3] + 2 * (model.ROW_PIXELS - 1)
    values = rows()[0]
    segment.row(0, rows_end - 1, values[:1])
    segment.row(0, rows_end, values[1:2])
    segment.row(0, rows_end + 1, values, pace=1)
    for p in range(4, 6):
        period(segment, p * PERIOD, rows(), skew)

    # A start of line in the first cycle of a line that opens a window of its
    # own and claims a free buffer. The line is decided once, and no overrun is
    # flagged.
    segment = case.segment()
    for p in range(2):
        period(segment, p * PERIOD, rows(), skew)
    rows_end = PERIOD + skew[3] + 2 * (model.ROW_PIXELS - 1)
    segment.row(0, rows_end + 1, rows()[0][:1])
    for p in range(2, 4):
        period(segment, p * PERIOD, rows(), skew)
    case.config.stagger = stagger
    return case


def case_bist(taps):
    case = Case("bist", taps)
    case.config.tables = [interpolating_table(taps, 0), interpolating_table(taps, 1)]
    stagger = case.config.stagger
    segment = case.segment()
    for p in range(3):
        period(segment, p * PERIOD, scan_rows(p, stagger))
    case.access(0, True, 0x0000, 1)
    case.event("clear_flags")
    case.access(1, True, 0x0000, 0)
    case.access(1, False, 0x0001)

    # rows while BIST starts and runs: none of them may be used
    segment = case.segment(enabled=False, rows_valid=False, invalidate=True)
    for p in range(4):
        period(segment, p * PERIOD, scan_rows(3 + p, stagger))
    case.access(2, True, 0x0008, 1)
    case.access(2, False, 0x0001)
    case.access(2, False, 0x0009)
    case.access(2, True, 0x0000, 1)
    case.access(2, True, 0x0003, 0x5)
    case.access(2, True, 0x0004, Seam(960, 64, 4).word())
    case.access(2, True, 0x0200, 0x40)
    case.access(2, False, 0x0103)
    case.access(2, True, 0x0008, 1)
    case.access(2, False, 0x0002)
    case.access(2, True, 0x0002, model.REFUSED)
    case.event("bist_end")
    case.access(3, False, 0x0009)
    case.access(3, False, 0x0001)
    for lane in range(2):
        for p in range(64):
            case.access(3, False, 0x0100 * (lane + 1) + p)
    case.event("clear_flags")
    case.access(4, True, 0x0000, 1)

    # BIST leaves both tables at zero, so both are written again
    tables = case.config.tables
    case.written.tables = [[0] * 64, [0] * 64]
    case.config.tables = [tables[0], [0] * 64]
    case.segment()
    case.access(5, False, 0x0001)
    case.access(5, True, 0x0000, 1)
    # Sensor 1 alone staggered, so that the first line after BIST would take
    # its row of a period that started while BIST ran.
    case.config.tables = tables
    case.config.stagger = 0x2
    segment = case.segment()
    for p in range(3):
        period(segment, p * PERIOD, scan_rows(7 + p, case.config.stagger))
    case.access(6, True, 0x0000, 1)
    case.access(6, False, 0x0002)
    case.access(6, True, 0x0002, model.REFUSED)
    return case


def case_bist_channels(taps):
    """The bist case's check of rows stored while BIST is busy, for sensors 0, 2 and 3."""
    case = Case("bist_channels", taps)
    tables = [interpolating_table(taps, 0), interpolating_table(taps, 1)]
    scan_line = 0
    for phase, sensor in enumerate((0, 2, 3)):
        # rows while BIST starts and runs: none of them may be used
        segment = case.segment(enabled=False, rows_valid=False, invalidate=True)
        for p in range(2):
            period(segment, p * PERIOD, scan_rows(scan_line, case.config.stagger))
            scan_line += 1
        case.access(2 * phase, True, 0x0008, 1)
        case.event("bist_end")
        case.access(2 * phase + 1, False, 0x0009)

        # The sensor alone is staggered, so that the first line after BIST
        # would take its row of the last period that started while BIST ran.
        case.written.tables = [[0] * 64, [0] * 64]
        case.config.tables = tables
        case.config.stagger = 1 << sensor
        segment = case.segment()
        for p in range(2):
            period(segment, p * PERIOD, scan_rows(scan_line, case.config.stagger))
            scan_line += 1
    return case


def near_offsets(rng, offsets):
    """Noise with pixels just below, at and above each sensor's offset, and both ends of the range."""
    rows = []
    for offset in offsets:
        row = noise(rng)
        for n in range(0, model.ROW_PIXELS, 8):
            for k, value in enumerate((offset - 2, offset - 1, offset, offset + 1, 0, 4095)):
                row[n + k] = min(max(value, 0), 4095)
        rows.append(row)
    return rows


def case_offset(taps):
    rng = random.Random(0xB)
    case = Case("offset", taps)
    case.config.tables = [interpolating_table(taps, 0), interpolating_table(taps, 1)]
    case.config.stagger = 0

    # reset value
    case.access(0, False, 0x000B)
    segment = case.segment()
    period(segment, 0, [noise(rng) for _ in range(4)])

    # each sensor alone, with a short row on sensor 2
    for sensor, value in enumerate((0x5A3, 0xA5C, 0x3E7, 0xC18)):
        case.config.offsets = [0] * 4
        case.config.offsets[sensor] = value
        segment = case.segment()
        rows = near_offsets(rng, case.config.offsets)
        if sensor == 2:
            rows[2] = rows[2][:1000]
        period(segment, 0, rows)

    # both sides of every seam
    case.config.offsets = [0x0C8, 0x6A4, 0x1F0, 0x93B]
    segment = case.segment()
    period(segment, 0, [noise(rng) for _ in range(4)])

    # clamp at zero
    case.config.offsets = [0x001, 0x7FF, 0x800, 0xFFE]
    segment = case.segment()
    period(segment, 0, near_offsets(rng, case.config.offsets))

    # Read-back, then offset 4,095 on every sensor. The all-ones write is the
    # next segment's set-up, so no set-up write follows it.
    case.access(1, True, 0x000B, 0x123456789ABCDEF0)
    case.access(1, False, 0x000B)
    case.access(1, True, 0x000B, (1 << 64) - 1)
    case.access(1, False, 0x000B)
    case.written.offsets = [0xFFF] * 4
    case.config.offsets = [0xFFF] * 4
    segment = case.segment()
    period(segment, 0, near_offsets(rng, [0xFFF, 0xFFE, 0x800, 0x001]))

    # refused while enabled and while a line runs
    case.config.offsets = [0x0F0, 0x1E1, 0x2D2, 0x3C3]
    segment = case.segment()
    period(segment, 0, near_offsets(rng, case.config.offsets))
    case.access(2, True, 0x0000, 1)
    case.access(2, False, 0x0001)
    case.access(2, True, 0x000B, 0xFABCEDEF11235045)
    case.access(2, False, 0x0002)
    case.access(2, False, 0x000B)
    case.access(2, True, 0x0002, model.REFUSED)
    case.event("line_active", True)
    case.access(3, True, 0x0000, 0)
    case.access(3, True, 0x000B, 0)
    case.access(3, False, 0x0001)
    case.access(3, False, 0x0002)
    case.access(3, False, 0x000B)
    case.event("line_active", False)
    case.event("clear_flags")
    case.access(4, False, 0x0001)
    case.access(4, False, 0x000B)

    # refused while BIST is busy, and kept through it
    case.access(5, True, 0x0008, 1)
    case.access(5, True, 0x000B, 0x0FFF0FFF0FFF0FFF)
    case.access(5, False, 0x000B)
    case.access(5, False, 0x0002)
    case.access(5, False, 0x0001)
    case.event("bist_end")
    case.access(6, False, 0x0009)
    case.access(6, False, 0x000B)
    case.access(6, True, 0x0002, model.REFUSED)
    case.written.tables = [[0] * 64, [0] * 64]
    segment = case.segment(invalidate=True)
    period(segment, 0, near_offsets(rng, case.config.offsets))

    # New offsets between two enable periods. The staggered sensors' rows of
    # the first line after the change were sampled with the old offsets.
    case.config.stagger = 0x5
    for offsets in ([0x210, 0x5A0, 0x0C3, 0x3FF], [0x7C0, 0x015, 0x4E2, 0x900]):
        case.config.offsets = offsets
        segment = case.segment()
        for p in range(2):
            period(segment, p * PERIOD, [noise(rng) for _ in range(4)])
    return case


CASES = [case_normal, case_workload, case_seams, case_slopes, case_skew, case_rows, case_bist, case_offset,
         case_bist_channels]


def main():
    parser = argparse.ArgumentParser(description="Write the bench cases in tests/cases/ from the model.")
    parser.add_argument("--taps", type=int, default=8, choices=range(2, 9), metavar="N")
    parser.add_argument("--only", nargs="*", default=None)
    parser.add_argument("--check", action="store_true", help="compare with the files instead of writing them")
    arguments = parser.parse_args()

    command = f"python3 model/generate.py --taps {arguments.taps}"
    stale = []
    for make in CASES:
        case = make(arguments.taps)
        if arguments.only and case.name not in arguments.only:
            continue
        engine, flags, differ = case.write(ROOT / "tests" / "cases" / case.name, command, arguments.check)
        stale.extend(differ)
        print(f"{case.name}: {len(engine.lines)} lines, flags "
              + " ".join(f"{f:05x}" for f in flags))
    if stale:
        print("out of date: " + " ".join(stale))
        sys.exit(1)


if __name__ == "__main__":
    main()
