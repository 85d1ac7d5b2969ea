"""Reference model of the CAT chip, exact at the link and output pads."""

import argparse
import collections
import math
import sys

BEAMS = 6
BINS = 1024
TILTS = 64
POSITIONS = 1018
WINDOW_CENTRE = 512
OFFSET_LIMIT = 1024
COUNT_MAX = 0xFFFF
COUNTER_MAX = 0xFFF
CHIP_ID = 0xCA7

# Register map
ALIGN0 = 0x00
GAIN0 = 0x08
RIDGE_MIN = 0x10
DROPPED = 0x18
OVERRUNS = 0x19
CFG_ERRORS = 0x1A
FRAME = 0x1B
STATUS = 0x1C
ID = 0x1F
COUNTERS = (DROPPED, OVERRUNS, CFG_ERRORS)

# Word types
TYPE_MARKER = 6
TYPE_CONFIG = 7

# Case-file timing rules, in link cycles
RESET_IDLE = 400
COUNTER_SETTLED_AFTER = 8
READ_SLOT = 8
READ_BUFFER_USE = 3
QUEUE_WINDOW = 45
QUEUE_SHARE = 30


# Search and clear, in core cycles
PASS_CYCLES = 256
CLEAR_CYCLES = 256
RESULT_LATENCY = 64
TIMING_MARGIN = 300
RESULT_MARGIN = 200


class CaseTimingError(Exception):
    pass


CaseTiming = collections.namedtuple(
    "CaseTiming", "lanes search marker_refused_before marker_accepted_from result_ready "
                  "read_band status_idle_from")


def core_to_link(cycles):
    # clk_core 7.5 ns, link_clk 10 ns
    return cycles * 3 / 4


def case_timing(lanes):
    """Link-cycle rules that keep the untimed model exact at `lanes` lanes.

    A marker is accepted from the end of the search and clear plus a margin,
    and refused up to a margin before the search ends, rounded outwards to
    100 link cycles. Reads stay clear of the expected result time.
    """
    search = -(-TILTS // lanes) * PASS_CYCLES
    accepted = math.ceil(core_to_link(search + CLEAR_CYCLES + TIMING_MARGIN) / 100) * 100
    refused = math.floor(core_to_link(search - TIMING_MARGIN) / 100) * 100
    result = math.ceil(core_to_link(search + RESULT_LATENCY))
    return CaseTiming(lanes, search, refused, accepted, result,
                      (result - RESULT_MARGIN, result + RESULT_MARGIN), accepted)


# Link words

def event_word(beam, bin_index, spare=0):
    return (beam << 13) | ((spare & 0x7) << 10) | (bin_index & 0x3FF)


def marker_word(spare=0):
    return (TYPE_MARKER << 13) | (spare & 0x1FFF)


def write_header(address, spare=0):
    return 0xF000 | ((spare & 0x1F) << 6) | (address & 0x3F)


def read_header(address, spare=0):
    return 0xF800 | ((spare & 0x1F) << 6) | (address & 0x3F)


def data_word(value):
    return 0xE000 | (value & 0xFFF)


# Arithmetic

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def clamp(value, low, high):
    return max(low, min(high, value))


def tilt_shift(tilt, gain):
    return ((tilt - 32) * gain) // 16


def offset_table(align, gain, starts):
    """o(k,b) for every tilt and beam, with d_b taken from the searched frame's starts."""
    drift = [to_signed(starts[beam] - starts[0], 16) for beam in range(BEAMS)]
    table = []
    for tilt in range(TILTS):
        row = []
        for beam in range(BEAMS):
            offset = align[beam] + tilt_shift(tilt, gain[beam]) - drift[beam]
            row.append(clamp(offset, -OFFSET_LIMIT, OFFSET_LIMIT))
        table.append(row)
    return table


# Search

def _padded(histogram):
    return [0] * OFFSET_LIMIT + list(histogram) + [0] * (2 * OFFSET_LIMIT)


def tilt_results_direct(histograms, table):
    """Per tilt (sum, position): the largest S(k,p) over p = 0..1017, lowest p on ties."""
    padded = [_padded(histogram) for histogram in histograms]
    results = []
    for tilt in range(TILTS):
        columns = []
        for beam in range(BEAMS):
            start = OFFSET_LIMIT + table[tilt][beam]
            columns.append(padded[beam][start:start + POSITIONS])
        sums = [sum(values) for values in zip(*columns)]
        best = max(sums)
        results.append((best, sums.index(best)))
    return results


def _aligner_stream(histogram, base):
    # Words outside the bank read as zero. Bins past the last word fetched
    # are never read by the hardware, so they are None here and any use of
    # one fails.
    word = base >> 2
    rotation = base & 3
    fetched = []
    for cycle in range(BINS // 4):
        address = word + cycle
        if 0 <= address < BINS // 4:
            fetched.extend(histogram[4 * address:4 * address + 4])
        else:
            fetched.extend([0, 0, 0, 0])
    return fetched[rotation:] + [None] * (rotation + 8)


def _lane(streams, shifts):
    columns = [stream[shift:shift + BINS] for stream, shift in zip(streams, shifts)]
    running_sum = -1
    running_position = 0
    for cycle in range(BINS // 4):
        candidates = []
        for lane_bin in range(4):
            position = 4 * cycle + lane_bin
            if position < POSITIONS:
                total = sum(column[position] for column in columns)
                candidates.append((total, position))
            else:
                candidates.append((-1, position))

        # reduce 4 to 1, left wins ties
        pair_low = candidates[0] if candidates[0][0] >= candidates[1][0] else candidates[1]
        pair_high = candidates[2] if candidates[2][0] >= candidates[3][0] else candidates[3]
        cycle_best = pair_low if pair_low[0] >= pair_high[0] else pair_high

        # running maximum, strict compare
        if cycle_best[0] > running_sum:
            running_sum, running_position = cycle_best
    return running_sum, running_position


def tilt_results_grouped(histograms, table, lanes):
    """Per tilt (sum, position), computed pass by pass as the aligners and lanes do."""
    passes = -(-TILTS // lanes)
    results = []
    for pass_index in range(passes):
        tilts = [pass_index * lanes + lane for lane in range(lanes)]
        tilts = [tilt for tilt in tilts if tilt < TILTS]
        bases = [min(table[tilt][beam] for tilt in tilts) for beam in range(BEAMS)]
        streams = [_aligner_stream(histograms[beam], bases[beam]) for beam in range(BEAMS)]
        for tilt in tilts:
            shifts = [table[tilt][beam] - bases[beam] for beam in range(BEAMS)]
            if min(shifts) < 0 or max(shifts) > 3:
                raise ValueError(f"lane shift out of 0..3 at tilt {tilt}: {shifts}")
            results.append(_lane(streams, shifts))
    return results


def pick_ridge(tilt_results):
    """(k*, p*, sum*): the largest sum, then the lowest position, then the lowest tilt."""
    best_tilt = 0
    for tilt, (total, position) in enumerate(tilt_results):
        best_total, best_position = tilt_results[best_tilt]
        if total > best_total or (total == best_total and position < best_position):
            best_tilt = tilt
    total, position = tilt_results[best_tilt]
    return best_tilt, position, total


def search(histograms, table, lanes=None):
    if lanes is None:
        results = tilt_results_direct(histograms, table)
    else:
        results = tilt_results_grouped(histograms, table, lanes)
    return pick_ridge(results)


def result_packet(frame, merged, moved, tilt, position, total, starts):
    words = [
        0x1000 | (frame & 0xFFF),
        (merged << 15) | (moved << 14) | tilt,
        ((total >> 16) & 0x7) << 10 | position,
        total & 0xFFFF,
    ]
    return words + [start & 0xFFFF for start in starts]


# Chip

Output = collections.namedtuple("Output", "ready kind sequence words info")


class CatModel:
    """Untimed chip model, fed one link word at a time with its idle gap."""

    def __init__(self, timing, lanes=None, strict=True):
        self.timing = timing
        self.lanes = lanes
        self.strict = strict
        self.check_queues = True
        self.time = 0
        self.outputs = []
        self.sequence = 0
        self._power_up()

    def _power_up(self):
        self.reset_time = self.time
        self.words_since_reset = 0
        self.staged = {"align": [0] * BEAMS, "gain": [0] * BEAMS, "ridge_min": 1}
        self.committed = self._copy_config(self.staged)
        self.counters = {address: 0 for address in COUNTERS}
        self.counter_time = {address: None for address in COUNTERS}
        self.frame = 0
        self.histograms = [[0] * BINS for _ in range(BEAMS)]
        self.merged = False
        self.windows = {0: [0] * BEAMS, 1: [0] * BEAMS}
        self.pending_header = None
        self.last_marker = None
        self.read_departures = collections.deque()
        self.recent_events = collections.deque()
        self.queue_excess = []
        self.results = {}

    @staticmethod
    def _copy_config(config):
        return {"align": list(config["align"]), "gain": list(config["gain"]),
                "ridge_min": config["ridge_min"]}

    # Resets and MBIST

    def reset(self):
        """rst_n: a search still running gives no result."""
        self.outputs = [output for output in self.outputs if output.ready <= self.time]
        self._power_up()

    def link_reset(self):
        self.pending_header = None

    def mbist(self):
        """A run abandons the search in progress and clears the banks. Windows are kept."""
        for output in list(self.outputs):
            if output.kind == "result" and output.ready > self.time:
                self.outputs.remove(output)
                frame = output.info["frame"]
                self.windows[frame + 2] = list(self.windows[frame + 1])
                del self.results[frame]
        self.histograms = [[0] * BINS for _ in range(BEAMS)]

    # Link

    def feed(self, word, idle=0, dropped=False, accept=None):
        """One link word after `idle` idle link cycles.

        dropped: the chip drops this event (queue full) or read (buffer full).
        accept: forces a marker's outcome where the case timing rule can't tell.
        """
        self.time += idle + 1
        self.words_since_reset += 1
        if self.strict and self.words_since_reset == 1:
            if self.time - self.reset_time <= RESET_IDLE:
                self._fail(f"first word {self.time - self.reset_time} cycles after reset")
        kind = word >> 13
        self._track_queues(kind, dropped)

        if self.pending_header is not None:
            address = self.pending_header
            self.pending_header = None
            if kind == TYPE_CONFIG and not word & 0x1000:
                self._write(address, word & 0xFFF)
                return
            self._count(CFG_ERRORS)

        if kind < BEAMS:
            self._event(kind, word & 0x3FF, dropped)
        elif kind == TYPE_MARKER:
            self._marker(accept)
        elif word & 0x1000 and word & 0x0800:
            self._read(word & 0x3F, dropped)
        elif word & 0x1000:
            self.pending_header = word & 0x3F
        else:
            self._count(CFG_ERRORS)

    def _fail(self, message):
        raise CaseTimingError(f"link cycle {self.time}: {message}")

    def _track_queues(self, kind, dropped):
        # A beam drains two events every three link cycles, so no more than
        # 30 events in any 45 link cycles keeps every queue below 15.
        recent = self.recent_events
        while recent and recent[0][0] <= self.time - QUEUE_WINDOW:
            recent.popleft()
        if kind >= BEAMS or dropped:
            return
        recent.append((self.time, kind))
        if sum(1 for _, beam in recent if beam == kind) > QUEUE_SHARE:
            self.queue_excess.append(self.time)
            if self.strict and self.check_queues:
                self._fail(f"beam {kind} takes over {QUEUE_SHARE} of {QUEUE_WINDOW} link cycles")

    def _since_marker(self):
        return None if self.last_marker is None else self.time - self.last_marker

    def _searching(self):
        """STATUS bit 0, from the accepted marker to the refused limit."""
        elapsed = self._since_marker()
        return elapsed is not None and elapsed < self.timing.marker_refused_before

    def _count(self, address):
        self.counters[address] = min(COUNTER_MAX, self.counters[address] + 1)
        self.counter_time[address] = self.time

    def _event(self, beam, bin_index, dropped):
        if dropped:
            self._count(DROPPED)
            return
        histogram = self.histograms[beam]
        histogram[bin_index] = min(COUNT_MAX, histogram[bin_index] + 1)

    def _marker(self, accept):
        elapsed = self._since_marker()
        if accept is None:
            if elapsed is None or elapsed >= self.timing.marker_accepted_from:
                accept = True
            elif elapsed < self.timing.marker_refused_before:
                accept = False
            else:
                self._fail(f"marker {elapsed} cycles after the last accepted one")
        if accept:
            self._accept_marker()
        else:
            self._count(OVERRUNS)
            self.merged = True

    def _accept_marker(self):
        self.committed = self._copy_config(self.staged)
        self.last_marker = self.time
        frame = self.frame
        config = self.committed
        starts = self.windows[frame]
        table = offset_table(config["align"], config["gain"], starts)
        tilt, position, total = search(self.histograms, table, self.lanes)
        moved = int(not self.merged and total >= config["ridge_min"])
        if moved:
            following = [(starts[beam] + position + table[tilt][beam] - WINDOW_CENTRE) & 0xFFFF
                         for beam in range(BEAMS)]
        else:
            following = list(self.windows[frame + 1])
        self.windows[frame + 2] = following
        merged = int(self.merged)
        info = {"frame": frame, "merged": merged, "moved": moved, "tilt": tilt,
                "position": position, "sum": total, "windows": following, "marker": self.time}
        self.results[frame] = info
        words = result_packet(frame, merged, moved, tilt, position, total, following)
        self._emit(self.time + self.timing.result_ready, "result", words, info)

        self.frame += 1
        self.histograms = [[0] * BINS for _ in range(BEAMS)]
        self.merged = False

    def _emit(self, ready, kind, words, info):
        self.outputs.append(Output(ready, kind, self.sequence, words, info))
        self.sequence += 1

    # Registers

    def _write(self, address, value):
        if ALIGN0 <= address < ALIGN0 + BEAMS:
            self.staged["align"][address - ALIGN0] = to_signed(value, 11)
        elif GAIN0 <= address < GAIN0 + BEAMS:
            self.staged["gain"][address - GAIN0] = clamp(to_signed(value, 5), -8, 8)
        elif address == RIDGE_MIN:
            self.staged["ridge_min"] = value
        elif address in COUNTERS:
            self.counters[address] = 0

    def register(self, address):
        if ALIGN0 <= address < ALIGN0 + BEAMS:
            return self.staged["align"][address - ALIGN0] & 0xFFF
        if GAIN0 <= address < GAIN0 + BEAMS:
            return self.staged["gain"][address - GAIN0] & 0xFFF
        if address == RIDGE_MIN:
            return self.staged["ridge_min"]
        if address in COUNTERS:
            return self.counters[address]
        if address == FRAME:
            return self.frame & 0xFFF
        if address == STATUS:
            return int(self._searching())
        if address == ID:
            return CHIP_ID
        return 0

    def _check_read(self, address):
        elapsed = self._since_marker()
        if elapsed is not None:
            band = self.timing.read_band
            if band[0] <= elapsed <= band[1]:
                self._fail(f"read {elapsed} cycles after a marker, inside the result band")
            if address == STATUS and not self._searching() and elapsed < self.timing.status_idle_from:
                self._fail(f"STATUS read {elapsed} cycles after a marker, at the end of the search")

        # A queue's drop, or the error of a header cut off by this read, may
        # be counted just after the read. A refused marker never is.
        if address in COUNTERS and address != OVERRUNS and self.counter_time[address] is not None:
            if self.time - self.counter_time[address] < COUNTER_SETTLED_AFTER:
                self._fail(f"counter 0x{address:02X} read right after it counted")

        # Every response is taken to hold the buffer for READ_SLOT cycles.
        while self.read_departures and self.read_departures[0] <= self.time:
            self.read_departures.popleft()
        last = self.read_departures[-1] if self.read_departures else self.time
        self.read_departures.append(max(last, self.time) + READ_SLOT)
        if len(self.read_departures) > READ_BUFFER_USE:
            self._fail("reads too close together for the read buffer")

    def _read(self, address, dropped):
        if self.strict:
            self._check_read(address)
        if dropped:
            self._count(CFG_ERRORS)
            return
        value = self.register(address)
        info = {"address": address, "value": value}
        self._emit(self.time, "read", [0x2000 | address, value], info)

    # Results

    def packets(self):
        """Output packets in the order they leave the chip."""
        kinds = {"result": 0, "read": 1}
        return sorted(self.outputs, key=lambda output: (output.ready, kinds[output.kind],
                                                        output.sequence))

    def output_words(self):
        return [word for packet in self.packets() for word in packet.words]


# Case files

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    if not values or values[0] != len(values) - 1:
        raise ValueError(f"{path}: count line does not match the entries")
    return values[1:]


def run_link(entries, timing, lanes=None, strict=True):
    """Runs a case. Bursts beyond the queue rule are noted, not refused."""
    model = CatModel(timing, lanes=lanes, strict=strict)
    model.check_queues = False
    for entry in entries:
        model.feed(entry & 0xFFFF, idle=entry >> 16)
    return model


def describe(packet):
    info = packet.info
    if packet.kind == "read":
        return f"read  0x{info['address']:02X} = 0x{info['value']:03X}"
    windows = " ".join(f"{start:04x}" for start in info["windows"])
    return (f"result frame {info['frame']} merged {info['merged']} moved {info['moved']} "
            f"k* {info['tilt']} p* {info['position']} sum* {info['sum']} windows {windows}")


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.cat_model",
                                     description="Expected output words of a link case file.")
    parser.add_argument("link_file")
    parser.add_argument("--case-lanes", type=int, required=True,
                        help="lane count that the case's marker and read timing was written for")
    parser.add_argument("--lanes", type=int, help="search pass by pass with this many lanes")
    parser.add_argument("--packets", action="store_true", help="list decoded packets instead")
    parser.add_argument("--relaxed", action="store_true", help="skip the case timing checks")
    arguments = parser.parse_args(argv)

    model = run_link(read_hex(arguments.link_file), case_timing(arguments.case_lanes),
                     arguments.lanes, not arguments.relaxed)
    if model.queue_excess:
        print(f"note: {len(model.queue_excess)} events beyond the queue rule from link cycle "
              f"{model.queue_excess[0]}, counted as if none were dropped", file=sys.stderr)
    if arguments.packets:
        for packet in model.packets():
            print(describe(packet))
        return 0
    words = model.output_words()
    print(f"{len(words):08x}")
    for word in words:
        print(f"{word:04x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
