"""Self-test of the reference model (pytest, or run as a script)."""

import pathlib
import random
import sys
import tempfile
import traceback

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(CASES))

import gen_cases  # noqa: E402

from model import cat_model  # noqa: E402
from model.cat_model import (  # noqa: E402
    ALIGN0, BEAMS, BINS, CFG_ERRORS, DROPPED, FRAME, GAIN0, ID, OVERRUNS, RIDGE_MIN, STATUS,
    CaseTimingError, CatModel, case_timing, data_word, event_word, marker_word, offset_table,
    pick_ridge, read_header, result_packet, tilt_results_direct, tilt_results_grouped,
    tilt_shift, write_header)

LANE_COUNTS = (4, 5, 6, 7)
TIMING = gen_cases.TIMING
ACCEPTED = TIMING.marker_accepted_from


def empty():
    return [[0] * BINS for _ in range(BEAMS)]


def both_ways(histograms, table):
    """Direct result, after checking that every lane count gives the same per-tilt results."""
    direct = tilt_results_direct(histograms, table)
    for lanes in LANE_COUNTS:
        grouped = tilt_results_grouped(histograms, table, lanes)
        assert grouped == direct, f"grouped search differs at {lanes} lanes"
    return pick_ridge(direct)


def top_ridge(counts):
    histograms = empty()
    for beam in range(BEAMS):
        for bin_index, count in counts.items():
            histograms[beam][bin_index] = count
    return histograms


class Link:
    """Feeds words to a model with an idle gap, starting after the reset idle time."""

    def __init__(self, **options):
        self.model = CatModel(TIMING, **options)
        self.first = True

    def send(self, word, idle=0, **options):
        if self.first:
            idle = max(idle, 400)
            self.first = False
        self.model.feed(word, idle=idle, **options)

    def write(self, address, value, idle=0):
        self.send(write_header(address), idle=idle)
        self.send(data_word(value))

    def read(self, address, idle=10):
        self.send(read_header(address), idle=idle)
        packet = self.model.outputs[-1]
        assert packet.kind == "read" and packet.words[0] == 0x2000 | address
        return packet.words[1]

    def wait_marker(self, cycles, **options):
        target = self.model.last_marker + cycles
        self.send(marker_word(), idle=target - self.model.time - 1, **options)


# Search

def test_pass_offsets_fit_lane_shifts():
    for lanes in LANE_COUNTS:
        for gain in range(-8, 9):
            for start in range(0, 64, lanes):
                shifts = [tilt_shift(tilt, gain) for tilt in range(start, min(start + lanes, 64))]
                assert max(shifts) - min(shifts) <= 3


def test_tilt_shift_rounds_down():
    assert tilt_shift(0, 8) == -16
    assert tilt_shift(63, 8) == 15
    assert tilt_shift(31, 1) == -1
    assert tilt_shift(33, -1) == -1
    assert tilt_shift(32, -8) == 0
    assert tilt_shift(21, 3) == -3


def test_grouped_matches_direct_on_random_frames():
    generator = random.Random(7)
    for trial in range(12):
        histograms = empty()
        for beam in range(BEAMS):
            for _ in range(generator.randint(0, 400)):
                histograms[beam][generator.randrange(BINS)] += generator.randint(1, 40)
            for _ in range(generator.randint(0, 4)):
                histograms[beam][generator.randrange(BINS)] = 0xFFFF
        centre = generator.randrange(BINS)
        for beam in range(BEAMS):
            for bin_index in range(centre - 3, centre + 4):
                if 0 <= bin_index < BINS:
                    histograms[beam][bin_index] += generator.randint(0, 60)
        align = [generator.randint(-1024, 1023) if trial % 3 == 0 else generator.randint(-40, 40)
                 for _ in range(BEAMS)]
        gain = [generator.randint(-8, 8) for _ in range(BEAMS)]
        if trial % 4 == 1:
            starts = [generator.randrange(1 << 16) for _ in range(BEAMS)]
        else:
            starts = [generator.randint(-30, 30) & 0xFFFF for _ in range(BEAMS)]
        both_ways(histograms, offset_table(align, gain, starts))


def test_top_ridge_negative_offsets():
    histograms = top_ridge({1010 + index: 5 + index for index in range(12)})
    table = offset_table([-2] * BEAMS, [0] * BEAMS, [0] * BEAMS)
    assert both_ways(histograms, table) == (0, 1017, 6 * 10)


def test_top_ridge_positive_offsets():
    histograms = top_ridge({1010 + index: 5 + index for index in range(12)})
    table = offset_table([2] * BEAMS, [0] * BEAMS, [0] * BEAMS)
    assert both_ways(histograms, table) == (0, 1017, 6 * 14)


def test_top_ridge_mixed_offsets():
    histograms = top_ridge({1010 + index: 20 - abs(index - 9) for index in range(12)})
    for align, gain in (((-3, 3, -1, 1, -2, 2), (1, -1, 2, -2, 3, -3)),
                        ((-2, -1, 0, 1, 2, 3), (8, -8, 7, -7, 5, -5)),
                        ((3, 2, 1, -1, -2, -3), (0, 2, 4, 6, 8, -8))):
        tilt, position, total = both_ways(histograms, offset_table(align, gain, [0] * BEAMS))
        assert position <= 1017 and total > 0


def test_top_ridge_out_of_reach():
    # 100 counts in bin 1021 with every offset -2 would need position 1023.
    histograms = top_ridge({1021: 100})
    table = offset_table([-2] * BEAMS, [0] * BEAMS, [0] * BEAMS)
    assert both_ways(histograms, table) == (0, 0, 0)


def test_low_ridge():
    histograms = top_ridge({bin_index: 10 + bin_index for bin_index in range(6)})
    table = offset_table([3, -3, 2, -2, 1, -1], [0, 1, -1, 2, -2, 3], [0] * BEAMS)
    tilt, position, total = both_ways(histograms, table)
    assert total > 0


def test_flat_ridge_takes_lowest_position_then_tilt():
    histograms = top_ridge({bin_index: 5 for bin_index in range(400, 411)})
    table = offset_table([0] * BEAMS, [8, 0, 0, 0, 0, 0], [0] * BEAMS)
    assert both_ways(histograms, table) == (32, 400, 30)


def test_saturated_ridge():
    histograms = top_ridge({bin_index: 0xFFFF for bin_index in range(600, 606)})
    table = offset_table([0, 1, -1, 2, -2, 0], [8, -8, 4, -4, 2, 0], [0] * BEAMS)
    tilt, position, total = both_ways(histograms, table)
    assert total == 6 * 0xFFFF
    words = result_packet(5, 0, 1, tilt, position, total, [0] * BEAMS)
    assert words[2] >> 10 == total >> 16 == 5
    assert words[3] == total & 0xFFFF


def test_full_tie_takes_tilt_zero():
    histograms = top_ridge({599: 4, 600: 4, 800: 4})
    table = offset_table([0] * BEAMS, [0] * BEAMS, [0] * BEAMS)
    assert both_ways(histograms, table) == (0, 599, 24)


def test_equal_sums_take_lowest_position_not_lowest_tilt():
    histograms = empty()
    histograms[0][694] = histograms[0][204] = 6
    for beam in range(1, BEAMS):
        histograms[beam][700] = histograms[beam][200] = 6
    table = offset_table([0] * BEAMS, [8, 0, 0, 0, 0, 0], [0] * BEAMS)
    assert both_ways(histograms, table) == (40, 200, 36)


def test_offsets_clamp_and_drift():
    table = offset_table([0, 0, 0, 0, 0, 1023], [0, 0, 0, 0, 0, 8], [0] * BEAMS)
    assert table[63][5] == 1024 and table[32][5] == 1023
    table = offset_table([-1024] * BEAMS, [-8] * BEAMS, [0] * BEAMS)
    assert table[63][0] == -1024
    starts = [0xFFF0, 0x0010, 0xFFF0, 0xFFF0, 0x7000, 0xFFF0]
    table = offset_table([5] * BEAMS, [0] * BEAMS, starts)
    assert table[0][1] == 5 - 32
    assert table[0][4] == -1024


# Link parser and registers

def test_reset_values():
    link = Link()
    expected = {ALIGN0: 0, GAIN0 + 5: 0, RIDGE_MIN: 1, DROPPED: 0, OVERRUNS: 0, CFG_ERRORS: 0,
                FRAME: 0, STATUS: 0, ID: 0xCA7, 0x06: 0, 0x3F: 0}
    for address, value in expected.items():
        assert link.read(address) == value


def test_staged_writes_and_clamp():
    link = Link()
    cases = [(ALIGN0, 0x3FF, 0x3FF), (ALIGN0 + 1, 0x400, 0xC00), (ALIGN0 + 2, 0x805, 0x005),
             (ALIGN0 + 3, 0x7FC, 0xFFC),
             (GAIN0, 0x00C, 0x008), (GAIN0 + 1, 0xFF3, 0xFF8), (GAIN0 + 2, 0xFF8, 0xFF8),
             (GAIN0 + 3, 0x007, 0x007), (GAIN0 + 4, 0x010, 0xFF8), (GAIN0 + 5, 0x800, 0x000),
             (GAIN0, 0x7FF, 0xFFF), (GAIN0 + 1, 0xAA9, 0x008),
             (RIDGE_MIN, 0xABC, 0xABC), (0x07, 0x123, 0x000),
             (ID, 0x000, 0xCA7), (FRAME, 0x555, 0x000)]
    for address, value, readback in cases:
        link.write(address, value, idle=10)
        assert link.read(address, idle=0) == readback
    assert link.model.staged["align"][:4] == [1023, -1024, 5, -4]
    assert link.model.committed["align"][:4] == [0, 0, 0, 0]


def test_gain_keeps_its_field():
    # Every 5-bit field under every pattern of bits [11:5], against the
    # interface's range, and the integration notes' example, committed.
    link = Link()
    for value in range(0x1000):
        link.model._write(GAIN0 + 2, value)
        field = value & 0x1F
        field = field - 32 if field >= 16 else field
        assert link.model.staged["gain"][2] == max(-8, min(8, field)), hex(value)
    for word in (0xF00A, 0xE01D, 0xF80A):
        link.send(word, idle=10)
    assert link.model.outputs[-1].words == [0x200A, 0x0FFD]
    link.send(marker_word())
    assert link.model.committed["gain"][2] == -3


def test_configuration_errors():
    link = Link()
    link.send(data_word(0x123))
    assert link.read(CFG_ERRORS) == 1

    # header then read: header dropped, read answered
    link.send(write_header(ALIGN0))
    assert link.read(ID, idle=0) == 0xCA7
    assert link.read(CFG_ERRORS) == 2
    assert link.read(ALIGN0) == 0

    # header then event: event counted
    link.send(write_header(ALIGN0 + 1))
    link.send(event_word(3, 77))
    assert link.model.histograms[3][77] == 1
    assert link.read(CFG_ERRORS) == 3

    # header then header then data: the second write lands
    link.send(write_header(ALIGN0 + 2))
    link.write(ALIGN0 + 3, 0x010)
    assert link.read(ALIGN0 + 2) == 0 and link.read(ALIGN0 + 3) == 0x010
    assert link.read(CFG_ERRORS) == 4

    # clear with any data, then saturation
    link.write(CFG_ERRORS, 0xFFF)
    assert link.read(CFG_ERRORS, idle=0) == 0
    for _ in range(5000):
        link.send(data_word(0))
    assert link.read(CFG_ERRORS) == 0xFFF


def test_link_reset_clears_pending_header():
    link = Link()
    link.send(write_header(GAIN0))
    link.model.link_reset()
    link.send(data_word(3))
    assert link.read(GAIN0) == 0 and link.read(CFG_ERRORS) == 1


def test_read_of_counter_right_after_a_count_is_refused():
    link = Link()
    link.send(data_word(1))
    try:
        link.read(CFG_ERRORS, idle=0)
    except CaseTimingError:
        return
    raise AssertionError("read was not refused")


def test_reads_right_behind_a_marker_count_it():
    link = Link()
    link.send(marker_word())
    assert link.read(FRAME, idle=0) == 1
    link.send(marker_word(), idle=10)
    assert link.read(OVERRUNS, idle=0) == 1
    assert link.read(FRAME, idle=0) == 1
    assert link.read(STATUS, idle=10) == 1
    link.wait_marker(ACCEPTED)
    assert link.read(STATUS, idle=0) == 1
    assert link.read(FRAME, idle=10) == 2


# Frames, markers and windows

def test_case_timing():
    assert case_timing(4)[1:] == (4096, 2800, 3500, 3120, (2920, 3320), 3500)
    assert case_timing(6)[1:] == (2816, 1800, 2600, 2160, (1960, 2360), 2600)
    for lanes in LANE_COUNTS:
        timing = case_timing(lanes)
        search_link = timing.search * 3 / 4
        clear_link = (timing.search + 256) * 3 / 4
        assert timing.marker_refused_before <= search_link - 225
        assert timing.marker_accepted_from >= clear_link + 225
        assert timing.marker_refused_before < timing.read_band[0] < timing.result_ready
        assert timing.result_ready < timing.read_band[1] < timing.marker_accepted_from
        assert timing.status_idle_from >= clear_link


def test_marker_rules():
    link = Link()
    link.send(event_word(0, 10))
    link.send(marker_word())
    assert link.model.frame == 1
    link.wait_marker(TIMING.marker_refused_before - 1)
    assert link.model.frame == 1 and link.model.counters[OVERRUNS] == 1 and link.model.merged
    link.wait_marker(ACCEPTED)
    assert link.model.frame == 2
    try:
        link.wait_marker(TIMING.marker_refused_before)
    except CaseTimingError:
        pass
    else:
        raise AssertionError("marker in the unsafe band was taken")


def test_refused_marker_commits_nothing():
    link = Link()
    link.send(marker_word())
    link.write(GAIN0 + 1, 5)
    link.wait_marker(600)
    assert link.model.committed["gain"][1] == 0
    link.wait_marker(ACCEPTED)
    assert link.model.committed["gain"][1] == 5
    assert link.model.results[1]["merged"] == 1


def test_still_surface_settles():
    link = Link()
    align = [0, 300, 0, -40, -200, 20]
    gain = [0, 2, 4, 6, 8, -4]
    for beam in range(BEAMS):
        link.write(ALIGN0 + beam, align[beam] & 0xFFF)
        link.write(GAIN0 + beam, gain[beam] & 0xFFF)
    ranges = [600 + align[beam] + tilt_shift(40, gain[beam]) for beam in range(BEAMS)]
    for frame in range(8):
        starts = link.model.windows[frame]
        for beam in range(BEAMS):
            for _ in range(10):
                link.send(event_word(beam, (ranges[beam] - starts[beam]) & 0xFFFF))
        if frame == 0:
            link.send(marker_word())
        else:
            link.wait_marker(ACCEPTED)
        result = link.model.results[frame]
        assert result["tilt"] == 40 and result["moved"] == 1
        assert result["position"] == (600 if frame < 2 else 512)
    settled = [(ranges[beam] - 512) & 0xFFFF for beam in range(BEAMS)]
    for frame in range(2, 10):
        assert link.model.windows[frame] == settled


def test_merged_and_weak_frames_keep_the_window():
    link = Link()
    link.write(RIDGE_MIN, 20)
    for _ in range(10):
        for beam in range(BEAMS):
            link.send(event_word(beam, 700))
    link.send(marker_word())
    moved = link.model.windows[2]
    assert moved == [700 - 512] * BEAMS

    # frame 1 merged, frame 2 below RIDGE_MIN
    for beam in range(BEAMS):
        link.send(event_word(beam, 100))
    link.wait_marker(100)
    link.wait_marker(ACCEPTED)
    assert link.model.results[1]["merged"] == 1 and link.model.windows[3] == moved
    for beam in range(BEAMS - 3):
        link.send(event_word(beam, 100))
    link.wait_marker(ACCEPTED)
    assert link.model.results[2]["moved"] == 0 and link.model.windows[4] == moved


def test_window_arithmetic_wraps():
    link = Link()
    for beam in range(BEAMS):
        link.send(event_word(beam, 3))
    link.send(marker_word())
    packet = link.model.packets()[-1]
    assert packet.words[4:] == [(3 - 512) & 0xFFFF] * BEAMS


def test_mbist_abandons_search_and_clears_banks():
    link = Link()
    for beam in range(BEAMS):
        link.send(event_word(beam, 600))
    link.send(marker_word())
    link.send(event_word(0, 5), idle=500)
    link.model.mbist()
    assert 0 not in link.model.results
    assert link.model.windows[2] == link.model.windows[1]
    assert link.model.histograms[0][5] == 0
    assert not [packet for packet in link.model.packets() if packet.kind == "result"]


def test_outputs_follow_readiness():
    # The second read comes just after the result band, the third inside it.
    link = Link()
    link.send(marker_word())
    link.read(ID, idle=100)
    link.read(FRAME, idle=TIMING.read_band[1] - 100)
    kinds = [packet.kind for packet in link.model.packets()]
    assert kinds == ["read", "result", "read"]
    link.wait_marker(ACCEPTED + 100)
    try:
        link.read(ID, idle=TIMING.read_band[0])
    except CaseTimingError:
        pass
    else:
        raise AssertionError("read inside the result band was taken")


def test_status_read_at_the_end_of_a_search_is_refused():
    link = Link()
    link.send(marker_word())
    assert link.read(STATUS, idle=TIMING.marker_refused_before - 2) == 1
    try:
        link.read(STATUS, idle=TIMING.read_band[1] - TIMING.marker_refused_before + 10)
    except CaseTimingError:
        pass
    else:
        raise AssertionError("STATUS read at the end of a search was taken")
    assert link.read(STATUS, idle=TIMING.status_idle_from) == 0


# Case files

def case_names():
    return sorted(path.name[:-len("_link.hex")] for path in CASES.glob("*_link.hex"))


def test_case_files_match_the_model():
    names = case_names()
    assert names, "no case files"
    for name in names:
        entries = cat_model.read_hex(CASES / f"{name}_link.hex")
        expected = cat_model.read_hex(CASES / f"{name}_out.hex")
        assert cat_model.run_link(entries, TIMING).output_words() == expected, name


def test_case_files_match_at_every_lane_count():
    for name in ("search", "tracking"):
        entries = cat_model.read_hex(CASES / f"{name}_link.hex")
        expected = cat_model.read_hex(CASES / f"{name}_out.hex")
        for lanes in LANE_COUNTS:
            assert cat_model.run_link(entries, TIMING, lanes=lanes).output_words() == expected, name


def test_case_files_are_current():
    with tempfile.TemporaryDirectory() as folder:
        target = pathlib.Path(folder)
        written = gen_cases.CASES_DIR
        gen_cases.CASES_DIR = target
        try:
            for build in gen_cases.CASES:
                build()
        finally:
            gen_cases.CASES_DIR = written
        assert sorted(path.name for path in target.glob("*.hex")) == \
            sorted(path.name for path in CASES.glob("*.hex"))
        for path in sorted(CASES.glob("*.hex")):
            assert (target / path.name).read_text() == path.read_text(), path.name


def main():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
        else:
            print(f"pass {name}")
    print(f"{len(tests) - failed} of {len(tests)} passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
