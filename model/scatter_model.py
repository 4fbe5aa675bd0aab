import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from tables import ANTILOG, LOG  # noqa: E402

COLUMNS = 512
BAND_COLUMNS = 64
BANDS = COLUMNS // BAND_COLUMNS
STAGES = 8
FILL_LINES = 7
KERNEL_ROWS = 5
HISTOGRAM_BINS = 128
TABLE_ENTRIES = 16
RUN_NAMES = 16
LINE_MODULUS = 4096
PIXEL_MAX = 4095
INTENSITY_MAX = 2**32 - 1
COUNT_MAX = 2**16 - 1
DIAMETER_MAX = 4095
COUNTER_MODULUS = 2**32

OKAY = 0
SLVERR = 2

# REGISTER MAP
INFO = 0x00
STATUS = 0x04
BLOCK_LINES = 0x08
FILTER_SHIFT = 0x0C
THRESHOLD = 0x10
SIZE_K = 0x14
SIZE_I0 = 0x18
CLASS_LIMIT_BASE = 0x20
COEF_BASE = 0x40
FRAMING_ERRORS = 0xC0
DROPPED_BEATS = 0xC4
DROPPED_RUNS = 0xC8
LINES = 0xCC
RECORDS = 0xD0

CLASS_LIMITS = 7
COEF_ROW_STRIDE = 6

CORE_REGISTERS = (STATUS, FRAMING_ERRORS, DROPPED_BEATS, DROPPED_RUNS, LINES, RECORDS)


def class_limit_address(index):
    return CLASS_LIMIT_BASE + 4 * (index - 1)


def coef_address(row, column):
    return COEF_BASE + 4 * (COEF_ROW_STRIDE * row + column)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# BACKGROUND ARITHMETIC
def line_bin(line_sum):
    if line_sum < 16:
        return line_sum
    exponent = line_sum.bit_length() - 1
    mantissa = (line_sum >> (exponent - 3)) & 7
    return 8 * exponent - 16 + mantissa


def bin_edge(bin_index):
    if bin_index < 16:
        return bin_index
    return (8 + bin_index % 8) << (bin_index // 8 - 1)


def median_bin(counts, block_lines):
    half = BAND_COLUMNS * block_lines // 2
    total = 0
    for bin_index, count in enumerate(counts):
        total += count
        if total >= half:
            return bin_index
    raise AssertionError("histogram holds fewer counts than its block")


# FILTER ARITHMETIC
def shift_round_saturate(total, shift):
    if shift:
        total = (total + (1 << (shift - 1))) >> shift
    return min(max(total, -32768), 32767)


def filter_row(rows, coefficients, shift):
    width = len(coefficients[0])
    half = width // 2
    totals = [0] * COLUMNS
    for row_index in range(KERNEL_ROWS):
        pixels = rows[row_index]
        if pixels is None:
            continue
        for tap in range(width):
            coefficient = coefficients[row_index][tap]
            if coefficient == 0:
                continue
            offset = tap - half
            low = max(0, -offset)
            high = min(COLUMNS, COLUMNS - offset)
            for column in range(low, high):
                totals[column] += coefficient * pixels[column + offset]
    return totals, [shift_round_saturate(total, shift) for total in totals]


# SIZE ARITHMETIC
def diameter(intensity, size_k, size_i0):
    if intensity <= size_i0:
        return 0
    excess = intensity - size_i0
    exponent = excess.bit_length() - 1
    mantissa = ((excess << 6) >> exponent) & 63
    logarithm = 64 * exponent + LOG[mantissa]
    sixth = (683 * logarithm) >> 12
    root = ANTILOG[sixth % 64] << (sixth // 64)
    return min(DIAMETER_MAX, (size_k * root) >> 18)


def size_class(diameter_value, class_limits):
    return sum(1 for limit in class_limits if diameter_value >= limit)


# SETTINGS
@dataclass
class Settings:
    kernel_width: int
    block_lines: int = 64
    filter_shift: int = 0
    threshold: int = 0x7FFF
    size_k: int = 0x100
    size_i0: int = 0
    class_limits: list = field(default_factory=lambda: [0] * CLASS_LIMITS)
    coefficients: list = None

    def __post_init__(self):
        if self.coefficients is None:
            self.coefficients = [[0] * self.kernel_width for _ in range(KERNEL_ROWS)]

    def copy(self):
        return Settings(
            self.kernel_width,
            self.block_lines,
            self.filter_shift,
            self.threshold,
            self.size_k,
            self.size_i0,
            list(self.class_limits),
            [list(row) for row in self.coefficients],
        )


# Each entry: (mask of the field, read-write). Coefficients are added per kernel width.
FIELD_MASKS = {
    INFO: (0xF, False),
    STATUS: (0x7, False),
    BLOCK_LINES: (0x1FF, True),
    FILTER_SHIFT: (0x1F, True),
    THRESHOLD: (0x7FFF, True),
    SIZE_K: (0xFFFF, True),
    SIZE_I0: (0xFFFFFFFF, True),
    FRAMING_ERRORS: (0xFFFFFFFF, False),
    DROPPED_BEATS: (0xFFFFFFFF, False),
    DROPPED_RUNS: (0xFFFFFFFF, False),
    LINES: (0xFFFFFFFF, False),
    RECORDS: (0xFFFFFFFF, False),
}


class Registers:
    def __init__(self, kernel_width):
        self.kernel_width = kernel_width
        self.fields = dict(FIELD_MASKS)
        for index in range(1, CLASS_LIMITS + 1):
            self.fields[class_limit_address(index)] = (0xFFF, True)
        for row in range(KERNEL_ROWS):
            for column in range(kernel_width):
                self.fields[coef_address(row, column)] = (0x3F, True)
        self.reset()

    def reset(self):
        self.settings = Settings(self.kernel_width)

    def setting(self, address):
        settings = self.settings
        if address == BLOCK_LINES:
            return settings.block_lines
        if address == FILTER_SHIFT:
            return settings.filter_shift
        if address == THRESHOLD:
            return settings.threshold
        if address == SIZE_K:
            return settings.size_k
        if address == SIZE_I0:
            return settings.size_i0
        if address < COEF_BASE:
            return settings.class_limits[(address - CLASS_LIMIT_BASE) // 4]
        row, column = divmod((address - COEF_BASE) // 4, COEF_ROW_STRIDE)
        return settings.coefficients[row][column] & 0x3F

    def store(self, address, value):
        settings = self.settings
        if address == BLOCK_LINES:
            settings.block_lines = value
        elif address == FILTER_SHIFT:
            settings.filter_shift = value
        elif address == THRESHOLD:
            settings.threshold = value
        elif address == SIZE_K:
            settings.size_k = value
        elif address == SIZE_I0:
            settings.size_i0 = value
        elif address < COEF_BASE:
            settings.class_limits[(address - CLASS_LIMIT_BASE) // 4] = value
        else:
            row, column = divmod((address - COEF_BASE) // 4, COEF_ROW_STRIDE)
            settings.coefficients[row][column] = to_signed(value, 6)

    def write(self, address, data, strobe):
        address &= 0xFC
        if address not in self.fields or not self.fields[address][1]:
            return SLVERR
        mask = self.fields[address][0]
        byte_mask = sum(0xFF << (8 * byte) for byte in range(4) if strobe >> byte & 1)
        value = ((self.setting(address) & ~byte_mask) | (data & byte_mask)) & mask
        if address == BLOCK_LINES and not 2 <= value <= 256:
            return SLVERR
        self.store(address, value)
        return OKAY


# FRAMES AND LINES
@dataclass
class Frame:
    number: int
    settings: Settings


@dataclass
class LineTag:
    frame: Frame
    frame_line: int

    @property
    def is_image(self):
        return self.frame_line >= FILL_LINES

    @property
    def image_first(self):
        return self.frame_line == FILL_LINES

    @property
    def image_line(self):
        return (self.frame_line - FILL_LINES) % LINE_MODULUS


class InputStage:
    def __init__(self):
        self.started = False
        self.column = 0
        self.frame = None
        self.frame_line = 0
        self.held_start = False
        self.frames_begun = 0
        self.pixels = []
        self.framing_errors = 0
        self.dropped_beats = 0
        self.lines = 0

    def beat(self, data, settings):
        """Takes one beat and returns (tag, pixels) when it completes a line."""
        line_flag = data >> 96 & 1
        frame_flag = data >> 97 & 1

        if not self.started:
            if not frame_flag:
                self.dropped_beats += 1
                return None
            self.started = True
            self.begin_frame(settings)
        elif self.column == 0:
            if frame_flag or self.held_start:
                self.begin_frame(settings)
            else:
                self.frame_line += 1
        else:
            if line_flag or frame_flag:
                self.framing_errors += 1
            if frame_flag:
                self.held_start = True

        if self.column == 0:
            self.lines += 1
        self.pixels.append(tuple(data >> (12 * stage) & 0xFFF for stage in range(STAGES)))
        self.column += 1
        if self.column < COLUMNS:
            return None
        line = (LineTag(self.frame, self.frame_line), self.pixels)
        self.pixels = []
        self.column = 0
        return line

    def begin_frame(self, settings):
        self.frame = Frame(self.frames_begun, settings.copy())
        self.frames_begun += 1
        self.frame_line = 0
        self.held_start = False


class TdiAccumulator:
    def __init__(self):
        self.frame = None
        self.history = []

    def line(self, tag, pixels):
        """Returns the line sums of the image line that this frame line finishes, or None."""
        if tag.frame is not self.frame:
            self.frame = tag.frame
            self.history = []
        self.history = (self.history + [pixels])[-STAGES:]
        if not tag.is_image:
            return None
        return [sum(self.history[stage][column][stage] for stage in range(STAGES)) for column in range(COLUMNS)]


class Background:
    def __init__(self):
        self.block = 0
        self.block_length = 0
        self.block_filled = 0
        self.counts = self.empty_histogram()
        self.block_medians = {}

    @staticmethod
    def empty_histogram():
        return [[0] * HISTOGRAM_BINS for _ in range(BANDS)]

    def medians_for(self, block):
        return self.block_medians.get(block - 2, [0] * BANDS)

    def line(self, tag, sums):
        """Bins one image line and returns its subtracted pixels and the block and medians used."""
        if self.block_filled == 0:
            self.block_length = tag.frame.settings.block_lines
        block = self.block
        medians = self.medians_for(block)
        pixels = [min(max(sums[column] - medians[column // BAND_COLUMNS], 0), PIXEL_MAX) for column in range(COLUMNS)]

        for column, line_sum in enumerate(sums):
            band_counts = self.counts[column // BAND_COLUMNS]
            bin_index = line_bin(line_sum)
            band_counts[bin_index] = min(band_counts[bin_index] + 1, COUNT_MAX)
        self.block_filled += 1

        if self.block_filled == self.block_length:
            self.block_medians[block] = [bin_edge(median_bin(band, self.block_length)) for band in self.counts]
            self.block_medians.pop(block - 2, None)
            self.counts = self.empty_histogram()
            self.block += 1
            self.block_filled = 0
        return pixels, block, medians


# SEGMENTER
@dataclass
class Blob:
    order: int
    intensity: int
    count: int
    peak: int
    column_first: int
    column_last: int
    line_first: int
    line_last: int
    edge_top: bool
    intensity_saturated: bool = False
    count_saturated: bool = False
    touched: bool = True


@dataclass
class Alias:
    target: int
    made: int


@dataclass
class Name:
    taken: int
    target: int = None


@dataclass
class Run:
    start: int
    last: int = None
    intensity: int = 0
    count: int = 0
    peak: int = 0
    name: int = None
    blob: int = None
    dropped: bool = False


@dataclass
class Retired:
    blob: Blob
    edge_bottom: bool
    overflow: bool
    settings: Settings


class Segmenter:
    def __init__(self):
        self.entries = [None] * TABLE_ENTRIES
        self.names = [None] * RUN_NAMES
        self.labels = [None] * COLUMNS
        self.allocations = 0
        self.sequence = 0
        self.overflow = False
        self.size_settings = None
        self.dropped_runs = 0
        self.events = []

    def note(self, text):
        self.events.append(text)

    def resolve(self, label):
        if label is None:
            return None
        kind, index = label
        if kind == "name":
            return self.names[index].target
        entry = self.entries[index]
        if isinstance(entry, Blob):
            return index
        if isinstance(entry, Alias):
            return entry.target
        raise AssertionError(f"label names free entry {index}")

    def absorb(self, blob, intensity, count, peak, column_first, column_last, line, flags):
        total = blob.intensity + intensity
        blob.intensity_saturated |= total > INTENSITY_MAX
        blob.intensity = min(total, INTENSITY_MAX)
        total = blob.count + count
        blob.count_saturated |= total > COUNT_MAX
        blob.count = min(total, COUNT_MAX)
        blob.peak = max(blob.peak, peak)
        blob.column_first = min(blob.column_first, column_first)
        blob.column_last = max(blob.column_last, column_last)
        blob.line_last = line
        blob.edge_top |= flags[0]
        blob.intensity_saturated |= flags[1]
        blob.count_saturated |= flags[2]
        blob.touched = True

    def join(self, run, target, line):
        if run.blob is None:
            run.blob = target
            return
        if run.blob == target:
            return
        first, second = self.entries[run.blob], self.entries[target]
        older, younger = (run.blob, target) if first.order < second.order else (target, run.blob)
        kept, merged = self.entries[older], self.entries[younger]
        self.absorb(
            kept,
            merged.intensity,
            merged.count,
            merged.peak,
            merged.column_first,
            merged.column_last,
            line,
            (merged.edge_top, merged.intensity_saturated, merged.count_saturated),
        )
        self.entries[younger] = Alias(older, self.sequence)
        for entry in self.entries:
            if isinstance(entry, Alias) and entry.target == younger:
                entry.target = older
        for name in self.names:
            if name is not None and name.target == younger:
                name.target = older
        run.blob = older
        self.note(f"merge entry {younger} into {older}")

    def start_run(self, column, line):
        run = Run(column)
        looked = [self.labels[index] for index in (column - 1, column, column + 1) if 0 <= index < COLUMNS]
        if all(self.resolve(label) is None for label in looked):
            free = [index for index, name in enumerate(self.names) if name is None]
            if free:
                run.name = free[0]
                self.names[run.name] = Name(self.sequence)
            else:
                run.dropped = True
                self.dropped_runs += 1
                self.overflow = True
                self.note(f"run at column {column} dropped, no free name")
            return run
        for label in looked:
            target = self.resolve(label)
            if target is not None:
                self.join(run, target, line)
        return run

    def end_run(self, run, tag):
        if run.dropped:
            return
        line = tag.image_line
        if run.blob is not None:
            self.absorb(self.entries[run.blob], run.intensity, run.count, run.peak, run.start, run.last, line, (False, False, False))
        else:
            free = [index for index, entry in enumerate(self.entries) if entry is None]
            if free:
                run.blob = free[0]
                self.entries[run.blob] = Blob(
                    self.allocations, run.intensity, run.count, run.peak, run.start, run.last, line, line, tag.image_first
                )
                self.allocations += 1
                self.note(f"run {run.start}..{run.last} opens entry {run.blob}")
            else:
                self.dropped_runs += 1
                self.overflow = True
                self.note(f"run {run.start}..{run.last} dropped, no free entry")
        if run.name is not None:
            self.names[run.name].target = run.blob

    def line(self, tag, values, set_pixels):
        """Segments one filter output row and returns the blobs retired at its end."""
        if tag.image_first:
            self.overflow = False
            self.size_settings = tag.frame.settings
        labels = [None] * COLUMNS
        run = None
        if tag.is_image:
            for column in range(COLUMNS):
                if not set_pixels[column]:
                    if run is not None:
                        self.end_run(run, tag)
                        run = None
                    continue
                if run is None:
                    run = self.start_run(column, tag.image_line)
                elif not run.dropped and column + 1 < COLUMNS:
                    target = self.resolve(self.labels[column + 1])
                    if target is not None:
                        self.join(run, target, tag.image_line)
                if run.dropped:
                    continue
                run.intensity += values[column]
                run.count += 1
                run.peak = max(run.peak, values[column])
                run.last = column
                if run.name is not None:
                    labels[column] = ("name", run.name)
                elif run.blob is not None:
                    labels[column] = ("entry", run.blob)
            if run is not None:
                self.end_run(run, tag)
        self.labels = labels
        return self.sweep(tag)

    def sweep(self, tag):
        retired = []
        for index, entry in enumerate(self.entries):
            if isinstance(entry, Blob) and not entry.touched:
                retired.append(Retired(entry, not tag.is_image, self.overflow, self.size_settings))
                self.entries[index] = None
                self.note(f"entry {index} retired")
        for index, entry in enumerate(self.entries):
            if isinstance(entry, Alias) and entry.made == self.sequence - 1:
                self.entries[index] = None
        for index, name in enumerate(self.names):
            if name is not None and name.taken == self.sequence - 1:
                self.names[index] = None
        for entry in self.entries:
            if isinstance(entry, Blob):
                entry.touched = False
        self.sequence += 1
        return retired


# RECORDS
def pack_record(retired):
    blob = retired.blob
    settings = retired.settings
    diameter_value = diameter(blob.intensity, settings.size_k, settings.size_i0)
    fields = [
        (size_class(diameter_value, settings.class_limits), 3),
        (diameter_value, 12),
        (blob.intensity, 32),
        (blob.count, 16),
        (blob.peak, 16),
        (blob.column_first, 9),
        (blob.column_last, 9),
        (blob.line_first, 12),
        (blob.line_last, 12),
        (blob.column_first == 0, 1),
        (blob.column_last == COLUMNS - 1, 1),
        (blob.edge_top, 1),
        (retired.edge_bottom, 1),
        (blob.intensity_saturated, 1),
        (blob.count_saturated, 1),
        (retired.overflow, 1),
    ]
    record = 0
    position = 0
    for value, bits in fields:
        assert 0 <= int(value) < 1 << bits
        record |= int(value) << position
        position += bits
    assert position == 128
    return record


def unpack_record(record):
    names = [
        ("size_class", 3),
        ("diameter", 12),
        ("intensity", 32),
        ("pixel_count", 16),
        ("peak", 16),
        ("column_first", 9),
        ("column_last", 9),
        ("line_first", 12),
        ("line_last", 12),
        ("edge_left", 1),
        ("edge_right", 1),
        ("edge_top", 1),
        ("edge_bottom", 1),
        ("intensity_saturated", 1),
        ("count_saturated", 1),
        ("overflow", 1),
    ]
    fields = {}
    for name, bits in names:
        fields[name] = record & ((1 << bits) - 1)
        record >>= bits
    return fields


# BLOCK
class ScatterClassifier:
    def __init__(self, kernel_width=5, trace=()):
        self.kernel_width = kernel_width
        self.trace = set(trace)
        self.registers = Registers(kernel_width)
        self.segments = [[]]
        self.frame_start_reset = False
        self.frame_start_core_reset = False
        self.frame_start_write = None
        self.clear_core()

    # CORE STATE
    def clear_core(self):
        self.input = InputStage()
        self.tdi = TdiAccumulator()
        self.background = Background()
        self.segmenter = Segmenter()
        self.rows = []
        self.history = []
        self.clear_done = False

    def core_reset(self):
        self.clear_core()
        self.segments.append([])

    def axi_reset(self):
        self.registers.reset()

    def axi_reset_at_frame_start(self):
        """axi_rst_n falls in the cycle whose clk edge accepts the next beat, a frame start."""
        self.frame_start_reset = True

    def core_reset_at_frame_start(self):
        """rst_n falls in the cycle whose clk edge accepts the next beat, a frame start."""
        self.frame_start_core_reset = True

    def access_across_axi_reset(self):
        """An AXI reset meets a write or a read in flight.

        The access is lost. A write may have been performed before the reset acts, but every setting then
        takes its reset value, so the registers end as after any AXI reset.
        """
        self.registers.reset()

    def write_and_read(self, address, data, strobe, offset):
        """Writes a register and reads it with the read address accepted offset axi_clk edges after the write.

        A write whose address and data are accepted together is performed at the next edge, the one at which
        a read address accepted with them takes its value, so the read sees the new value only from offset 1.
        Returns the write response and the read's data and response.
        """
        if offset <= 0:
            data_read, read_response = self.read(address)
            response = self.write(address, data, strobe)
        else:
            response = self.write(address, data, strobe)
            data_read, read_response = self.read(address)
        return response, data_read, read_response

    def write_at_frame_start(self, address, data, strobe, offset):
        """A write performed offset clk edges after the edge that accepts the next beat, a frame start.

        A frame takes the settings that stand just after that edge, so the write applies to it up to offset 0.
        """
        if offset <= 0:
            return self.write(address, data, strobe)
        self.frame_start_write = (address, data, strobe)
        return OKAY

    def read_across_core_reset(self, address, offset):
        """Reads while rst_n falls offset clk cycles after the address is accepted, then resets the core.

        Returns the values that the read may give and its response. rvalid rises one axi_clk cycle after
        the address edge, at clk edge 3 - offset counted from the fall, and the core enters reset at
        edge 2 or 3, so edge 3 allows the old value and 0, and a later edge only 0.
        """
        value, response = self.read(address)
        values = [value]
        if (address & 0xFC) in CORE_REGISTERS:
            edge = 3 - offset
            if edge == 3:
                values = [value, 0]
            elif edge > 3:
                values = [0]
        self.core_reset()
        return values, response

    @property
    def records(self):
        return self.segments[-1]

    def log(self, kind, text):
        if kind in self.trace:
            print(f"{kind:10s} {text}")

    # SENSOR STREAM
    def beat(self, data):
        # The beat is lost with the partial line, and the block waits for the next frame start
        if self.frame_start_core_reset:
            self.frame_start_core_reset = False
            self.core_reset()
            return

        self.clear_done = True
        line = self.input.beat(data, self.registers.settings)

        # The frame has copied the settings before the reset or the write reaches them
        if self.frame_start_reset:
            self.frame_start_reset = False
            self.registers.reset()
        if self.frame_start_write is not None:
            address, data_word, strobe = self.frame_start_write
            self.frame_start_write = None
            if self.registers.write(address, data_word, strobe) != OKAY:
                raise AssertionError(f"write of {data_word:08x} to {address:02x} at a frame start is refused")

        if line is None:
            return
        tag, pixels = line
        sums = self.tdi.line(tag, pixels)
        if sums is None:
            row = None
        else:
            self.log("sums", f"frame {tag.frame.number} image line {tag.image_line}: {sums}")
            row, block, medians = self.background.line(tag, sums)
            self.log("background", f"image line {tag.image_line} block {block} medians {medians}: {row}")
        self.rows = (self.rows + [(tag, row)])[-KERNEL_ROWS:]
        if len(self.rows) >= 3:
            self.filter_and_segment()

    def filter_and_segment(self):
        tag = self.rows[-3][0]
        set_pixels = [False] * COLUMNS
        values = [0] * COLUMNS
        if tag.is_image:
            window = [None] * (KERNEL_ROWS - len(self.rows)) + [row for _, row in self.rows]
            settings = tag.frame.settings
            totals, values = filter_row(window, settings.coefficients, settings.filter_shift)
            set_pixels = [value > settings.threshold for value in values]
            self.log("filter", f"image line {tag.image_line}: {values}")
            self.log("set", f"image line {tag.image_line}: {[column for column in range(COLUMNS) if set_pixels[column]]}")
        self.segmenter.events = []
        retired = self.segmenter.line(tag, values, set_pixels)
        for event in self.segmenter.events:
            self.log("blobs", f"line {tag.image_line if tag.is_image else 'fill'}: {event}")
        for item in retired:
            record = pack_record(item)
            self.records.append(record)
            self.log("blobs", f"record {record:032x} {unpack_record(record)}")
        self.history.append((len(self.records), self.segmenter.dropped_runs))

    def settled(self):
        """Records and dropped runs that the block has certainly produced from the beats so far.

        The model finishes a segmenter line as soon as the input line two below it is complete,
        while the block still needs the first columns of the following line to push it out.
        One line further back is therefore certain.
        """
        return self.history[-2] if len(self.history) >= 2 else (0, 0)

    # REGISTERS
    def status(self):
        return int(self.clear_done) | int(self.input.framing_errors != 0) << 1 | int(self.segmenter.dropped_runs != 0) << 2

    def read(self, address):
        address &= 0xFC
        fields = self.registers.fields
        if address not in fields:
            return 0, SLVERR
        core = {
            INFO: self.kernel_width,
            STATUS: self.status(),
            FRAMING_ERRORS: self.input.framing_errors,
            DROPPED_BEATS: self.input.dropped_beats,
            DROPPED_RUNS: self.segmenter.dropped_runs,
            LINES: self.input.lines,
            RECORDS: len(self.records),
        }
        if address in core:
            return core[address] % COUNTER_MODULUS, OKAY
        return self.registers.setting(address), OKAY

    def write(self, address, data, strobe):
        return self.registers.write(address, data, strobe)

    def counters(self):
        return {
            "FRAMING_ERRORS": self.input.framing_errors,
            "DROPPED_BEATS": self.input.dropped_beats,
            "DROPPED_RUNS": self.segmenter.dropped_runs,
            "LINES": self.input.lines,
            "RECORDS": len(self.records),
            "STATUS": self.status(),
        }


# STIMULUS FILES
class StimulusError(Exception):
    pass


def run_stimulus(lines, kernel_width=5, trace=()):
    """Runs the commands of a .stim file and returns the model and a list of mismatches."""
    block = ScatterClassifier(kernel_width, trace)
    mismatches = []
    for number, text in enumerate(lines, 1):
        words = text.split()
        if not words or words[0].startswith("#"):
            continue
        command = words[0]
        if command == "B":
            block.beat(int(words[1], 16))
        elif command == "Z":
            for _ in range(int(words[1])):
                block.beat(0)
        elif command == "W":
            response = block.write(int(words[1], 16), int(words[2], 16), int(words[3], 16))
            if response != int(words[4]):
                mismatches.append(f"line {number}: {text.strip()} gives bresp {response}")
        elif command in ("R", "N"):
            data, response = block.read(int(words[1], 16))
            if (data, response) != (int(words[2], 16), int(words[3])):
                mismatches.append(f"line {number}: {text.strip()} gives {data:08x} {response}")
        elif command == "Q":
            if int(words[1]) > len(block.records):
                mismatches.append(f"line {number}: Q {words[1]} waits for more than the {len(block.records)} records made")
        elif command == "X" and words[1] == "core":
            block.core_reset()
        elif command == "X" and words[1] == "axi":
            block.axi_reset()
        elif command == "F":
            block.axi_reset_at_frame_start()
        elif command == "C":
            block.core_reset_at_frame_start()
        elif command == "A":
            block.access_across_axi_reset()
        elif command == "H":
            response = block.write_at_frame_start(int(words[1], 16), int(words[2], 16), int(words[3], 16), int(words[4]))
            if response != OKAY:
                mismatches.append(f"line {number}: {text.strip()} gives bresp {response}")
        elif command == "P":
            response, data, read_response = block.write_and_read(int(words[1], 16), int(words[2], 16), int(words[3], 16), int(words[7]))
            if (response, data, read_response) != (int(words[4]), int(words[5], 16), int(words[6])):
                mismatches.append(f"line {number}: {text.strip()} gives bresp {response}, {data:08x} {read_response}")
        elif command == "M":
            values, response = block.read_across_core_reset(int(words[1], 16), int(words[5]))
            allowed = {int(words[2], 16), int(words[3], 16)}
            if set(values) != allowed or response != int(words[4]):
                shown = " or ".join(f"{value:08x}" for value in values)
                mismatches.append(f"line {number}: {text.strip()} allows {shown} {response}")
        elif command == "E":
            break
        else:
            raise StimulusError(f"line {number}: unknown command {text.strip()}")
        if "counters" in block.trace and command in ("R", "N", "M", "Q", "X", "F", "C", "A", "P", "E"):
            print(f"counters   line {number}: {block.counters()}")
    return block, mismatches


def stimulus_kernel_width(lines):
    for text in lines:
        words = text.replace(",", " ").split()
        if words[:1] == ["#"] and "KERNEL_WIDTH" in words[:-1]:
            return int(words[words.index("KERNEL_WIDTH") + 1])
    return 5


def expect_lines(block):
    lines = []
    for index, segment in enumerate(block.segments):
        if index:
            lines.append("S")
        lines += [f"{record:032x}" for record in segment]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the records expected for a stimulus file.")
    parser.add_argument("stimulus", type=Path)
    parser.add_argument("-o", "--output", type=Path, help="expect file (default: beside the stimulus)")
    parser.add_argument("-w", "--kernel-width", type=int, choices=(4, 5, 6), help="default: a KERNEL_WIDTH comment in the stimulus, else 5")
    parser.add_argument(
        "-t",
        "--trace",
        default="",
        help="comma-separated: sums, background, filter, set, blobs, counters",
    )
    args = parser.parse_args()

    trace = [item for item in args.trace.split(",") if item]
    lines = args.stimulus.read_text().splitlines()
    width = args.kernel_width or stimulus_kernel_width(lines)
    block, mismatches = run_stimulus(lines, width, trace)
    output = args.output or args.stimulus.with_suffix(".expect")
    header = f"# Generated by model/scatter_model.py from {args.stimulus.name}."
    output.write_text("\n".join([header] + expect_lines(block)) + "\n")
    for mismatch in mismatches:
        print(mismatch, file=sys.stderr)
    print(f"{sum(len(segment) for segment in block.segments)} records, {len(block.segments)} segments, {len(mismatches)} mismatches")
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
