# Englewood-CHOL reference model

import argparse
import sys
from dataclasses import dataclass, field

import fp32

PACKET_CONFIG = 1
PACKET_DESCRIPTORS = 2
PACKET_INDEX_MAP = 3
PACKET_PANEL = 4
PACKET_FACTOR = 5

MAX_SUPERNODES = 128
MAX_MAP_WORDS = 512
MAX_PIVOTS = 32
MAX_FRONT = 88
MAX_BELOW = 62
UPDATE_SETS = 2

FLAG_LAST = 1
FLAG_PAUSE = 2
FLAG_STATUS = 4
FLAG_END = 8
STATUS_DONE = 1
STATUS_ERROR = 2


def padded(pivots):
    return pivots + (pivots & 1)


def front_size(pivots, rows_below):
    return padded(pivots) + rows_below


def ceil_div(value, divisor):
    return -(-value // divisor)


def pad_row(pivots):
    """Frontal index of the pad row, or None when n is even."""
    return pivots if pivots & 1 else None


def pack_words(words):
    data = 0
    for index, word in enumerate(words):
        data |= (word & 0xFFFF_FFFF) << (32 * index)
    return data


def unpack_words(data):
    return [(data >> (32 * index)) & 0xFFFF_FFFF for index in range(4)]


@dataclass
class Descriptor:
    pivots: int
    rows_below: int
    parent: int = 0
    map_offset: int = 0
    first_column: int = 0
    spare: int = 0

    def encode(self):
        return ((self.pivots & 0x3F)
                | (self.rows_below & 0x7F) << 6
                | (self.parent & 0x7F) << 13
                | (self.map_offset & 0x1FF) << 20
                | (self.first_column & 0x7FF) << 29
                | (self.spare & 0xFF_FFFF) << 40)

    @staticmethod
    def decode(value):
        return Descriptor(value & 0x3F, (value >> 6) & 0x7F, (value >> 13) & 0x7F,
                          (value >> 20) & 0x1FF, (value >> 29) & 0x7FF, (value >> 40) & 0xFF_FFFF)


@dataclass
class Window:
    """One job: descriptors, index map and Hessian panels, with the global structure behind them."""
    descriptors: list
    map_words: list
    panels: list
    fronts: list = field(default_factory=list)
    hessian: list = None
    filler: object = None


# Input stream


def config_packet(count, map_words, last=True):
    return [(last, PACKET_CONFIG | (count & 0xFF) << 8 | (map_words & 0x3FF) << 16)]


def descriptor_packet(descriptors, odd_filler=0):
    beats = [(False, PACKET_DESCRIPTORS)]
    codes = [descriptor.encode() for descriptor in descriptors]
    if len(codes) % 2:
        codes.append(odd_filler)
    for index in range(0, len(codes), 2):
        beats.append((False, codes[index] | codes[index + 1] << 64))
    beats[-1] = (True, beats[-1][1])
    return beats


def index_map_packet(map_words, filler=0):
    beats = [(not map_words, PACKET_INDEX_MAP)]
    for index in range(0, len(map_words), 4):
        words = list(map_words[index:index + 4])
        words += [filler] * (4 - len(words))
        beats.append((False, pack_words(words)))
    if map_words:
        beats[-1] = (True, beats[-1][1])
    return beats


def panel_packet(index, descriptor, panel, filler=None):
    """PANEL packet of one supernode; panel[f][j] holds every slot, used or not."""
    size = front_size(descriptor.pivots, descriptor.rows_below)
    quads = ceil_div(size, 4)
    beats = [(False, PACKET_PANEL | (index & 0x7F) << 8)]
    for column in range(descriptor.pivots):
        for quad in range(quads):
            words = []
            for lane in range(4):
                row = 4 * quad + lane
                if row < min(size, len(panel)) and column < len(panel[row]):
                    words.append(panel[row][column])
                else:
                    words.append(filler(index, row, column) if filler else 0)
            beats.append((False, pack_words(words)))
    beats[-1] = (True, beats[-1][1])
    return beats


def window_packets(window, odd_filler=0):
    """Every packet of a correct job, in order."""
    map_filler = window.filler(-1, 0, 0) if window.filler else 0
    packets = [config_packet(len(window.descriptors), len(window.map_words)),
               descriptor_packet(window.descriptors, odd_filler),
               index_map_packet(window.map_words, map_filler)]
    for index, descriptor in enumerate(window.descriptors):
        packets.append(panel_packet(index, descriptor, window.panels[index], window.filler))
    return packets


# Block behaviour at the ports


class Fault(Exception):
    pass


class Block:
    """Consumes s_axis beats in order and produces the expected m_axis beats and status events."""

    def __init__(self):
        self.events = []
        self.jobs = []
        self.packet_start = True
        self.skip_packet = False
        self.state = "idle"
        self.job = None
        self.beat_index = 0
        self.body_beats = 0

    # status and faults

    def emit_beat(self, last, data):
        self.events.append((FLAG_LAST if last else 0, data))

    def fail(self, reason, last):
        self.events.append((FLAG_STATUS, STATUS_ERROR))
        self.job["outcome"] = "error"
        self.job["fault"] = reason
        self.state = "idle"
        self.skip_packet = not last

    # beat entry

    def beat(self, last, data):
        start = self.packet_start
        self.packet_start = last
        if self.skip_packet:
            self.skip_packet = not last
            return
        kind = data & 0xF
        if self.state == "idle":
            if start and kind == PACKET_CONFIG:
                self.start_job(last, data)
            else:
                self.skip_packet = not last
            return
        try:
            if start:
                self.header(last, data, kind)
            else:
                self.body(last, data)
        except Fault as fault:
            self.fail(str(fault), last)

    def run(self, beats):
        for last, data in beats:
            self.beat(last, data)
        return self.events

    # job start

    def start_job(self, last, data):
        count = (data >> 8) & 0xFF
        map_words = (data >> 16) & 0x3FF
        self.job = {"count": count, "map_words": map_words, "descriptors": [], "waiting": [],
                    "map": [0] * MAX_MAP_WORDS, "factors": {}, "outcome": None, "fault": None}
        self.jobs.append(self.job)
        self.state = "descriptors header"
        if not last:
            self.fail("CONFIG without tlast", last)
        elif count == 0 or count > MAX_SUPERNODES:
            self.fail(f"CONFIG supernode count {count}", last)
        elif map_words > MAX_MAP_WORDS:
            self.fail(f"CONFIG index-map words {map_words}", last)

    # headers

    def header(self, last, data, kind):
        job = self.job
        expected = {"descriptors header": PACKET_DESCRIPTORS, "map header": PACKET_INDEX_MAP,
                    "panel header": PACKET_PANEL}[self.state]
        if kind != expected:
            raise Fault(f"header type {kind} where {expected} was expected")
        self.beat_index = 0
        if kind == PACKET_DESCRIPTORS:
            self.body_beats = ceil_div(job["count"], 2)
            self.state = "descriptors"
        elif kind == PACKET_INDEX_MAP:
            self.body_beats = ceil_div(job["map_words"], 4)
            self.state = "map"
        else:
            index = (data >> 8) & 0x7F
            if index != job["supernode"]:
                raise Fault(f"PANEL header for supernode {index} where {job['supernode']} was expected")
            descriptor = job["descriptors"][index]
            self.body_beats = descriptor.pivots * ceil_div(front_size(descriptor.pivots, descriptor.rows_below), 4)
            self.state = "panel"
        if self.body_beats == 0:
            if not last:
                raise Fault("tlast missing on a header-only packet")
            self.packet_done()
        elif last:
            raise Fault("tlast on a header beat")

    # packet bodies

    def body(self, last, data):
        job = self.job
        index = self.beat_index
        final = index == self.body_beats - 1
        if self.state == "descriptors":
            for half in range(2):
                number = 2 * index + half
                if number < job["count"]:
                    self.check_descriptor(number, Descriptor.decode((data >> (64 * half)) & (2 ** 64 - 1)))
        elif self.state == "map":
            for lane, word in enumerate(unpack_words(data)):
                number = 4 * index + lane
                if number < job["map_words"]:
                    job["map"][number] = word
        else:
            self.add_panel_beat(index, data)
        if last and not final:
            raise Fault("tlast early")
        if final and not last:
            raise Fault("tlast missing")
        self.beat_index += 1
        if final:
            self.packet_done()

    def packet_done(self):
        if self.state in ("descriptors", "descriptors header"):
            self.state = "map header"
        elif self.state in ("map", "map header"):
            self.begin_supernode(0)
        else:
            self.finish_supernode()

    # descriptor checks, in order of arrival

    def check_descriptor(self, index, descriptor):
        job = self.job
        pivots = descriptor.pivots
        rows = descriptor.rows_below
        if pivots == 0 or pivots > MAX_PIVOTS:
            raise Fault(f"descriptor {index}: n = {pivots}")
        if front_size(pivots, rows) > MAX_FRONT:
            raise Fault(f"descriptor {index}: n' + r = {front_size(pivots, rows)}")
        if rows > MAX_BELOW:
            raise Fault(f"descriptor {index}: r = {rows}")
        if rows > 0 and (descriptor.parent <= index or descriptor.parent >= job["count"]):
            raise Fault(f"descriptor {index}: parent {descriptor.parent}")
        if descriptor.map_offset + ceil_div(rows, 4) > job["map_words"]:
            raise Fault(f"descriptor {index}: map offset {descriptor.map_offset} and r = {rows} pass M")

        # count update sets in use
        waiting = [child for child in job["waiting"] if job["descriptors"][child].parent != index]
        if rows > 0:
            if len(waiting) >= UPDATE_SETS:
                raise Fault(f"descriptor {index}: a third update set is needed")
            if descriptor.parent != index + 1:
                waiting.append(index)
        job["waiting"] = waiting
        job["descriptors"].append(descriptor)

    # supernode phases

    def begin_supernode(self, index):
        """Clear F, scatter every pending update whose parent is this supernode, then wait for the panel."""
        job = self.job
        descriptor = job["descriptors"][index]
        size = front_size(descriptor.pivots, descriptor.rows_below)
        job["supernode"] = index
        job["front"] = [[fp32.POSITIVE_ZERO] * size for _ in range(size)]
        job.setdefault("updates", {})
        for child in sorted(job["updates"]):
            if job["descriptors"][child].parent == index:
                self.scatter(child, descriptor)
                del job["updates"][child]
        self.state = "panel header"

    def child_indices(self, child, parent):
        job = self.job
        descriptor = job["descriptors"][child]
        size = front_size(parent.pivots, parent.rows_below)
        pad = pad_row(parent.pivots)
        indices = []
        for row in range(descriptor.rows_below):
            number = 4 * descriptor.map_offset + row
            value = (job["map"][number // 4] >> (8 * (number % 4))) & 0xFF
            if value >= size:
                raise Fault(f"scatter of {child}: index {value} at row {row} not below m' = {size}")
            if value == pad:
                raise Fault(f"scatter of {child}: index {value} at row {row} is the pad row")
            if indices and value <= indices[-1]:
                raise Fault(f"scatter of {child}: index {value} at row {row} not increasing")
            indices.append(value)
        return indices

    def scatter(self, child, parent):
        job = self.job
        update = job["updates"][child]
        indices = self.child_indices(child, parent)
        front = job["front"]
        for row, target_row in enumerate(indices):
            for column in range(row + 1):
                target_column = indices[column]
                front[target_row][target_column] = fp32.add(front[target_row][target_column], update[row][column])

    def add_panel_beat(self, number, data):
        job = self.job
        descriptor = job["descriptors"][job["supernode"]]
        size = front_size(descriptor.pivots, descriptor.rows_below)
        quads = ceil_div(size, 4)
        column = number // quads
        quad = number % quads
        pad = pad_row(descriptor.pivots)
        front = job["front"]
        for lane, word in enumerate(unpack_words(data)):
            row = 4 * quad + lane
            if column <= row < size and row != pad:
                front[row][column] = fp32.add(front[row][column], word)

    def finish_supernode(self):
        job = self.job
        index = job["supernode"]
        descriptor = job["descriptors"][index]
        factor = factorize(job["front"], descriptor.pivots, descriptor.rows_below)
        if isinstance(factor, str):
            raise Fault(f"supernode {index}: {factor}")
        job["factors"][index] = factor
        for last, data in factor_packet(index, descriptor, factor):
            self.emit_beat(last, data)
        if descriptor.rows_below > 0:
            job["updates"][index] = update_matrix(job["front"], factor, descriptor.pivots, descriptor.rows_below)
        if index + 1 < job["count"]:
            self.begin_supernode(index + 1)
        else:
            self.events.append((FLAG_STATUS, STATUS_DONE))
            job["outcome"] = "done"
            self.state = "idle"


# Arithmetic of one supernode


def factor_rows(pivots, rows_below):
    pad = pad_row(pivots)
    return [row for row in range(front_size(pivots, rows_below)) if row != pad]


def factorize(front, pivots, rows_below):
    """Left-looking factor of the pivot columns; returns L[f][j] or a fault reason."""
    size = front_size(pivots, rows_below)
    rows = factor_rows(pivots, rows_below)
    factor = [[fp32.POSITIVE_ZERO] * pivots for _ in range(size)]
    for column in range(pivots):
        diagonal = front[column][column]
        for k in range(column):
            diagonal = fp32.fma(fp32.neg(factor[column][k]), factor[column][k], diagonal)
        result = fp32.pivot(diagonal)
        if result is None:
            return f"pivot {diagonal:08x} in column {column}"
        factor[column][column], inverse = result

        # solve the rows below the diagonal
        for row in rows:
            if row <= column:
                continue
            value = front[row][column]
            for k in range(column):
                value = fp32.fma(fp32.neg(factor[row][k]), factor[column][k], value)
            factor[row][column] = fp32.mul(value, inverse)
    return factor


def update_matrix(front, factor, pivots, rows_below):
    """Lower triangle of U over below rows, indexed by below row."""
    base = padded(pivots)
    update = []
    for row in range(rows_below):
        line = []
        for column in range(row + 1):
            value = front[base + row][base + column]
            for k in range(pivots):
                value = fp32.fma(fp32.neg(factor[base + row][k]), factor[base + column][k], value)
            line.append(value)
        update.append(line)
    return update


def factor_packet(index, descriptor, factor):
    pivots = descriptor.pivots
    size = front_size(pivots, descriptor.rows_below)
    pad = pad_row(pivots)
    header = (PACKET_FACTOR | (index & 0x7F) << 8 | (pivots & 0x3F) << 15
              | (descriptor.rows_below & 0x7F) << 21)
    beats = [(False, pack_words([header, descriptor.first_column, 0, 0]))]
    for column in range(pivots):
        for quad in range(ceil_div(size, 4)):
            words = []
            for lane in range(4):
                row = 4 * quad + lane
                used = column <= row < size and row != pad
                words.append(factor[row][column] if used else 0)
            beats.append((False, pack_words(words)))
    beats[-1] = (True, beats[-1][1])
    return beats


# Windows from a matrix description


@dataclass
class Structure:
    """Supernodes in postorder: pivot counts, parents (-1 for a root) and global rows below each."""
    pivots: list
    parents: list
    rows: list

    def first_columns(self):
        columns = []
        total = 0
        for count in self.pivots:
            columns.append(total)
            total += count
        return columns

    def size(self):
        return sum(self.pivots)

    def fronts(self):
        """Global index of every frontal index of every supernode, None for the pad row."""
        fronts = []
        for first, count, rows in zip(self.first_columns(), self.pivots, self.rows):
            front = list(range(first, first + count))
            if count & 1:
                front.append(None)
            fronts.append(front + list(rows))
        return fronts


def build_window(structure, hessian, offsets=None, map_count=None, map_filler=None, slot_filler=None):
    """Descriptors, index map and panels of a structure and a symmetric Hessian of FP32 words."""
    fronts = structure.fronts()
    columns = structure.first_columns()
    count = len(structure.pivots)

    # place each map on a word boundary
    if offsets is None:
        offsets = []
        used = 0
        for rows in structure.rows:
            offsets.append(used if rows else 0)
            used += ceil_div(len(rows), 4)
    if map_count is None:
        map_count = max([offset + ceil_div(len(rows), 4) for offset, rows in zip(offsets, structure.rows)] + [0])
    indices = [None] * (4 * map_count)

    # fill each child's relative index map
    for child in range(count):
        parent = structure.parents[child]
        rows = structure.rows[child]
        if not rows:
            continue
        position = {index: place for place, index in enumerate(fronts[parent]) if index is not None}
        for number, row in enumerate(rows):
            if row not in position:
                raise ValueError(f"row {row} of supernode {child} is not in the front of {parent}")
            slot = 4 * offsets[child] + number
            if indices[slot] is not None:
                raise ValueError(f"index-map slot {slot} used twice")
            indices[slot] = position[row]
    map_words = []
    for word in range(map_count):
        value = 0
        for byte in range(4):
            index = indices[4 * word + byte]
            if index is None:
                index = map_filler(word, byte) if map_filler else 0
            value |= (index & 0xFF) << (8 * byte)
        map_words.append(value)

    # descriptors and panels
    descriptors = []
    panels = []
    for index in range(count):
        pivots = structure.pivots[index]
        rows_below = len(structure.rows[index])
        parent = structure.parents[index] if rows_below else 0
        descriptors.append(Descriptor(pivots, rows_below, parent, offsets[index], columns[index]))
        panel = []
        for row, global_row in enumerate(fronts[index]):
            line = []
            for column in range(pivots):
                if global_row is None or row < column:
                    line.append(slot_filler(index, row, column) if slot_filler else 0)
                else:
                    line.append(hessian[global_row][columns[index] + column])
            panel.append(line)
        panels.append(panel)
    return Window(descriptors, map_words, panels, fronts, hessian, slot_filler)


def global_factor(window, factors):
    """Global lower factor as a dictionary {(row, column): word} from per-supernode factors."""
    result = {}
    for index, factor in factors.items():
        descriptor = window.descriptors[index]
        for row, global_row in enumerate(window.fronts[index]):
            if global_row is None:
                continue
            for column in range(descriptor.pivots):
                if row >= column:
                    result[(global_row, descriptor.first_column + column)] = factor[row][column]
    return result


def factors_from_events(events):
    """Per-supernode factors, descriptors and outcomes read back from expected output events."""
    jobs = [{"factors": {}, "outcome": None}]
    beats = []
    for flags, data in events:
        if flags & FLAG_STATUS:
            jobs[-1]["outcome"] = "done" if data & STATUS_DONE else "error"
            jobs.append({"factors": {}, "outcome": None})
            continue
        beats.append(data)
        if not flags & FLAG_LAST:
            continue
        header = beats[0] & 0xFFFF_FFFF
        index = (header >> 8) & 0x7F
        pivots = (header >> 15) & 0x3F
        rows_below = (header >> 21) & 0x7F
        size = front_size(pivots, rows_below)
        quads = ceil_div(size, 4)
        factor = [[0] * pivots for _ in range(4 * quads)]
        for number, data in enumerate(beats[1:]):
            column = number // quads
            quad = number % quads
            for lane, word in enumerate(unpack_words(data)):
                factor[4 * quad + lane][column] = word
        jobs[-1]["factors"][index] = factor
        beats = []
    return jobs[:-1]


# Files


def format_line(flags, data):
    return f"{flags:x}{data:032x}"


def write_hex(path, lines):
    with open(path, "w") as handle:
        for flags, data in lines:
            handle.write(format_line(flags, data) + "\n")
        handle.write(format_line(FLAG_END, 0) + "\n")


def read_hex(path):
    lines = []
    with open(path) as handle:
        for text in handle:
            text = text.strip()
            if not text:
                continue
            flags = int(text[0], 16)
            if flags == FLAG_END:
                break
            lines.append((flags, int(text[1:], 16)))
    return lines


def input_beats(lines):
    """s_axis beats of an input file; pause lines only time the testbench."""
    return [(bool(flags & FLAG_LAST), data) for flags, data in lines if flags != FLAG_PAUSE]


def main():
    parser = argparse.ArgumentParser(description="Expected output events of an input beat file.")
    parser.add_argument("input", help="NAME.in.hex")
    parser.add_argument("--compare", help="NAME.out.hex to compare with")
    parser.add_argument("--output", help="write the expected events here")
    arguments = parser.parse_args()

    # run the input stream through the model
    block = Block()
    events = block.run(input_beats(read_hex(arguments.input)))
    for number, job in enumerate(block.jobs):
        print(f"job {number}: {job['outcome']}, {len(job['factors'])} factor packets"
              + (f", fault: {job['fault']}" if job["fault"] else ""))
    if arguments.output:
        write_hex(arguments.output, events)

    # compare with an expected file
    if arguments.compare:
        expected = read_hex(arguments.compare)
        for number, (got, want) in enumerate(zip(events, expected)):
            if got != want:
                print(f"MISMATCH at event {number}: model {format_line(*got)} file {format_line(*want)}")
                return 1
        if len(events) != len(expected):
            print(f"MISMATCH in length: model {len(events)} events, file {len(expected)}")
            return 1
        print(f"MATCH {len(events)} events")
    return 0


if __name__ == "__main__":
    sys.exit(main())
