import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import scatter_model as model  # noqa: E402
from tables import ANTILOG, LOG  # noqa: E402

LINE_FLAG = 1 << 96
FRAME_FLAG = 1 << 97


def beat(pixels=(), line=False, frame=False):
    data = sum(value << (12 * stage) for stage, value in enumerate(pixels))
    return data | (LINE_FLAG if line else 0) | (FRAME_FLAG if frame else 0)


class Tables(unittest.TestCase):
    def test_entries(self):
        # round(64 log2(1 + 61/64)) = round(61.81), round(1024 x 2^(42/64)) = round(1613.96)
        self.assertEqual(LOG[0], 0)
        self.assertEqual(LOG[61], 62)
        self.assertEqual(LOG[63], 63)
        self.assertEqual(ANTILOG[0], 1024)
        self.assertEqual(ANTILOG[42], 1614)
        self.assertEqual(ANTILOG[63], 2026)


class Background(unittest.TestCase):
    def test_bins(self):
        self.assertEqual(model.line_bin(15), 15)
        self.assertEqual(model.line_bin(16), 16)
        self.assertEqual(model.line_bin(130), 40)
        self.assertEqual(model.line_bin(150), 41)
        self.assertEqual(model.line_bin(32767), 103)

    def test_edges(self):
        self.assertEqual(model.bin_edge(15), 15)
        self.assertEqual(model.bin_edge(16), 16)
        self.assertEqual(model.bin_edge(40), 128)
        self.assertEqual(model.bin_edge(41), 144)
        self.assertEqual(model.bin_edge(103), 30720)

    def test_median_at_half(self):
        # Two lines give 128 counts a band, so the median bin is the first to reach 64.
        counts = [0] * model.HISTOGRAM_BINS
        counts[40], counts[41] = 64, 64
        self.assertEqual(model.median_bin(counts, 2), 40)
        counts[40], counts[41] = 63, 65
        self.assertEqual(model.median_bin(counts, 2), 41)

    def test_median_applied_two_blocks_later(self):
        settings = model.Settings(5, block_lines=2)
        frame = model.Frame(0, settings)
        background = model.Background()
        tag = model.LineTag(frame, 7)
        for _ in range(4):
            pixels, _, _ = background.line(tag, [130] * model.COLUMNS)
            self.assertEqual(pixels[0], 130)
        pixels, block, medians = background.line(tag, [1000] * model.COLUMNS)
        self.assertEqual(block, 2)
        self.assertEqual(medians, [128] * model.BANDS)
        self.assertEqual(pixels[511], 872)


class Filter(unittest.TestCase):
    def test_round_half_up_and_saturate(self):
        self.assertEqual(model.shift_round_saturate(15, 1), 8)
        self.assertEqual(model.shift_round_saturate(-15, 1), -7)
        self.assertEqual(model.shift_round_saturate(6, 2), 2)
        self.assertEqual(model.shift_round_saturate(5, 2), 1)
        self.assertEqual(model.shift_round_saturate(40000, 0), 32767)
        self.assertEqual(model.shift_round_saturate(-40000, 0), -32768)

    def test_tap_position(self):
        # Row 0 is the oldest row. Coefficient (0, 4) sees column c + 2, so a pixel at
        # column 10 of the oldest row reaches output column 8.
        coefficients = [[0] * 5 for _ in range(model.KERNEL_ROWS)]
        coefficients[0][4] = -7
        coefficients[2][2] = 3
        oldest = [0] * model.COLUMNS
        oldest[10] = 100
        centre = [0] * model.COLUMNS
        centre[511] = 5
        totals, values = model.filter_row([oldest, None, centre, None, None], coefficients, 1)
        self.assertEqual(totals[8], -700)
        self.assertEqual(values[8], -350)
        self.assertEqual(totals[511], 15)
        self.assertEqual(values[511], 8)
        self.assertEqual(sum(1 for total in totals if total), 2)


class Segmenter(unittest.TestCase):
    def segment(self, rows, first_line=0):
        frame = model.Frame(0, model.Settings(5))
        self.segmenter = model.Segmenter()
        self.segmenter.size_settings = frame.settings
        retired = []
        for line, row in enumerate(rows + [{}], first_line):
            values = [row.get(column, 0) for column in range(model.COLUMNS)]
            tag = model.LineTag(frame, model.FILL_LINES + line)
            retired += self.segmenter.line(tag, values, [value > 0 for value in values])
        return [model.unpack_record(model.pack_record(item)) for item in retired]

    def test_u_merge(self):
        # Arms at columns 2 and 6 on lines 0 and 1 (10 each), joined by a bar on line 2 (20 each).
        arm = {2: 10, 6: 10}
        records = self.segment([arm, arm, {column: 20 for column in range(2, 7)}])
        self.assertEqual(len(records), 1)
        record = records[0]
        self.assertEqual(record["pixel_count"], 9)
        self.assertEqual(record["intensity"], 140)
        self.assertEqual(record["peak"], 20)
        self.assertEqual((record["column_first"], record["column_last"]), (2, 6))
        self.assertEqual((record["line_first"], record["line_last"]), (0, 2))
        self.assertEqual(record["edge_top"], 1)
        self.assertEqual(record["edge_bottom"], 0)

    def test_separate_blobs_retire_in_entry_order(self):
        records = self.segment([{100: 7}, {300: 9, 10: 4}])
        self.assertEqual([record["column_first"] for record in records], [100, 10, 300])


    def test_merge_across_line_4096(self):
        # The left arm starts on image line 4094, the right one on 4096 (stored as 0), and the bar
        # on 4100 joins them. The older entry keeps its first line and the last line is 4100 mod 4096.
        rows = [{10: 1}, {10: 1}, {10: 1, 20: 1}, {10: 1, 20: 1}, {10: 1, 20: 1}, {10: 1, 20: 1}]
        rows.append({column: 1 for column in range(10, 21)})
        records = self.segment(rows, 4094)
        self.assertEqual(len(records), 1)
        self.assertEqual((records[0]["line_first"], records[0]["line_last"]), (4094, 4))
        self.assertEqual(records[0]["pixel_count"], 2 + 2 * 4 + 11)

    def test_late_join_with_full_table(self):
        # Sixteen blobs are open and blob E covers columns 140 to 150. The run from 100 to 150 on the
        # third line meets E only at column 139 and must extend it without a new entry.
        blobs = {140 + offset: 2 for offset in range(11)}
        blobs.update({200 + 20 * index: 1 for index in range(15)})
        late = {column: 3 for column in range(100, 151)}
        late.update({200 + 20 * index: 1 for index in range(15)})
        records = self.segment([blobs, blobs, late])
        self.assertEqual(self.segmenter.dropped_runs, 0)
        self.assertEqual(len(records), 16)
        blob = records[0]
        self.assertEqual((blob["column_first"], blob["column_last"]), (100, 150))
        self.assertEqual((blob["pixel_count"], blob["intensity"]), (73, 44 + 153))


class Size(unittest.TestCase):
    def test_diameter(self):
        # 2^30 has a sixth root of 32. For 1000 at K = 1.5: L = 576 + 62, q = 106, root = 2 x 1614,
        # d = floor(384 x 3228 / 2^18) = 4.
        self.assertEqual(model.diameter(2**30, 0x100, 0), 32)
        self.assertEqual(model.diameter(1000, 0x180, 0), 4)
        self.assertEqual(model.diameter(1000, 0x180, 1000), 0)
        self.assertEqual(model.diameter(2**32 - 1, 0xFFFF, 0), 4095)
        self.assertEqual(model.size_class(4, [1, 2, 3, 4, 5, 6, 7]), 4)


class Registers(unittest.TestCase):
    def test_access_rules(self):
        block = model.ScatterClassifier(5)
        self.assertEqual(block.read(model.BLOCK_LINES), (64, model.OKAY))
        self.assertEqual(block.write(model.BLOCK_LINES, 1, 0xF), model.SLVERR)
        self.assertEqual(block.write(model.BLOCK_LINES, 0x100, 0x2), model.SLVERR)
        self.assertEqual(block.write(model.BLOCK_LINES, 0x1002, 0xF), model.OKAY)
        self.assertEqual(block.read(model.BLOCK_LINES), (2, model.OKAY))
        self.assertEqual(block.write(model.SIZE_I0, 0xAABBCCDD, 0x5), model.OKAY)
        self.assertEqual(block.read(model.SIZE_I0), (0x00BB00DD, model.OKAY))
        self.assertEqual(block.write(model.coef_address(4, 4), 0xFFFFFFE0, 0xF), model.OKAY)
        self.assertEqual(block.read(model.coef_address(4, 4)), (0x20, model.OKAY))
        self.assertEqual(block.read(model.coef_address(0, 5)), (0, model.SLVERR))
        self.assertEqual(block.write(model.RECORDS, 0, 0xF), model.SLVERR)
        self.assertEqual(block.read(0x1C), (0, model.SLVERR))
        self.assertEqual(block.read(model.INFO | 3), (5, model.OKAY))


class Framing(unittest.TestCase):
    def test_dropped_beats_and_misplaced_frame_start(self):
        block = model.ScatterClassifier(5)
        for _ in range(3):
            block.beat(beat(line=True))
        block.beat(beat(frame=True))
        for column in range(1, model.COLUMNS):
            block.beat(beat(frame=column == 200, line=column == 300))
        block.beat(beat())
        self.assertEqual(block.input.dropped_beats, 3)
        self.assertEqual(block.input.framing_errors, 2)
        self.assertEqual(block.input.lines, 2)
        self.assertEqual(block.input.frames_begun, 2)
        self.assertEqual(block.input.frame_line, 0)



class ResetMeetings(unittest.TestCase):
    def test_frame_keeps_settings_of_a_reset_in_its_first_cycle(self):
        block = model.ScatterClassifier(5)
        block.write(model.THRESHOLD, 123, 0xF)
        block.axi_reset_at_frame_start()
        block.beat(beat(line=True, frame=True))
        self.assertEqual(block.input.frame.settings.threshold, 123)
        self.assertEqual(block.read(model.THRESHOLD), (0x7FFF, model.OKAY))
        for _ in range(model.COLUMNS - 1):
            block.beat(beat())
        block.beat(beat(line=True, frame=True))
        self.assertEqual(block.input.frame.settings.threshold, 0x7FFF)

    def test_counter_read_across_core_reset(self):
        # rvalid rises at clk edge 3 - offset after rst_n falls, and the core enters reset at edge 2 or 3
        for offset, values in [(-1, [0]), (0, [5, 0]), (1, [5]), (3, [5])]:
            block = model.ScatterClassifier(5)
            for _ in range(5):
                block.beat(beat())
            self.assertEqual(block.read_across_core_reset(model.DROPPED_BEATS, offset), (values, model.OKAY))
            self.assertEqual(block.read(model.DROPPED_BEATS), (0, model.OKAY))
            self.assertEqual(len(block.segments), 2)

    def test_setting_read_across_core_reset(self):
        block = model.ScatterClassifier(5)
        block.write(model.SIZE_K, 0x1234, 0xF)
        self.assertEqual(block.read_across_core_reset(model.SIZE_K, -1), ([0x1234], model.OKAY))

    def test_frame_start_lost_in_core_reset(self):
        block = model.ScatterClassifier(5)
        block.core_reset_at_frame_start()
        block.beat(beat(line=True, frame=True))
        for _ in range(10):
            block.beat(beat(line=True))
        self.assertEqual(len(block.segments), 2)
        self.assertEqual(block.read(model.DROPPED_BEATS), (10, model.OKAY))
        self.assertEqual(block.read(model.LINES), (0, model.OKAY))
        self.assertFalse(block.input.started)

    def test_write_lost_in_axi_reset(self):
        block = model.ScatterClassifier(5)
        block.write(model.THRESHOLD, 0x123, 0xF)
        block.access_across_axi_reset()
        self.assertEqual(block.read(model.THRESHOLD), (0x7FFF, model.OKAY))

    def test_write_and_read_in_one_cycle(self):
        block = model.ScatterClassifier(5)
        self.assertEqual(block.write_and_read(model.THRESHOLD, 0x100, 0xF, 0), (model.OKAY, 0x7FFF, model.OKAY))
        self.assertEqual(block.write_and_read(model.THRESHOLD, 0x200, 0xF, 1), (model.OKAY, 0x200, model.OKAY))
        self.assertEqual(block.write_and_read(model.BLOCK_LINES, 0x1FF, 0xF, 1), (model.SLVERR, 64, model.OKAY))

    def test_write_at_frame_start(self):
        # Performed at the accepting edge the write applies to the frame, one edge later to the next frame only
        block = model.ScatterClassifier(5)
        block.write_at_frame_start(model.THRESHOLD, 0x100, 0xF, 0)
        block.beat(beat(line=True, frame=True))
        self.assertEqual(block.input.frame.settings.threshold, 0x100)
        for _ in range(model.COLUMNS - 1):
            block.beat(beat())
        block.write_at_frame_start(model.THRESHOLD, 0x200, 0xF, 1)
        block.beat(beat(line=True, frame=True))
        self.assertEqual(block.input.frame.settings.threshold, 0x100)
        self.assertEqual(block.read(model.THRESHOLD), (0x200, model.OKAY))


if __name__ == "__main__":
    unittest.main()
