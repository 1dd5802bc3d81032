import random
import unittest

import dfe_model as m
import schedule


IDENTITY = [[[1.0], [0.0]], [[0.0], [1.0]], [[0.0], [0.0]], [[0.0], [0.0]]]

# Stream s arrives mainly on antennas s and s+2, with T/2-spaced echoes and crosstalk.
MULTIPATH = [
    [[0.70, 0.18 + 0.075j, 0.09, -0.12j], [0.09, 0.045j]],
    [[0.075j, 0.045], [0.65, 0.15 - 0.075j, -0.105, 0.075j]],
    [[0.55 - 0.10j, 0.15, 0.0, 0.105], [-0.075, 0.045]],
    [[0.06, 0.0], [0.55 + 0.10j, 0.12j, 0.075, -0.09]],
]


def all_weights(equalizer, link):
    words = []
    for mem in range(m.WEIGHT_MEMORIES):
        words.extend(equalizer.read_weight(mem, link * 16 + word) for word in range(16))
    return words


def random_weights(equalizer, link, generator, ff_range=6000, fb_range=2000):
    for a in range(m.ANTENNAS):
        for word in range(16):
            equalizer.write_weight(a, link * 16 + word, m.pack_weight(
                generator.randint(-ff_range, ff_range), generator.randint(-ff_range, ff_range)))
    for s in range(m.STREAMS):
        for word in range(12):
            equalizer.write_weight(4 + s, link * 16 + word, m.pack_weight(
                generator.randint(-fb_range, fb_range), generator.randint(-fb_range, fb_range)))


def random_sample(generator):
    return m.pack_sample([(generator.randint(-512, 511), generator.randint(-512, 511))
                          for _ in range(m.ANTENNAS)])


def matched_start(equalizer, taps, amplitude, link=0):
    # Conjugate of each antenna's main path on tap 1, scaled for unit gain
    for s in range(m.STREAMS):
        main = [taps[a][s][0] for a in range(m.ANTENNAS)]
        power = sum(abs(h) ** 2 for h in main)
        for a in range(m.ANTENNAS):
            weight = main[a].conjugate() * 512 * 256 * 4 / (amplitude * power)
            equalizer.write_weight(a, m.ff_address(link, s, 1),
                                   m.pack_weight(round(weight.real), round(weight.imag)))


class Formats(unittest.TestCase):

    def test_sample_layout(self):
        word = m.pack_sample([(0, 0), (0, 0), (-1, 5), (0, 0)])
        self.assertEqual(word, (0x3FF << 50) | (5 << 40))
        antennas = [(-512, 511), (3, -4), (-1, 0), (100, -100)]
        self.assertEqual(m.unpack_sample(m.pack_sample(antennas)), tuple(antennas))

    def test_weight_and_decision_layout(self):
        self.assertEqual(m.pack_weight(-2, 3), 0xFFFE0003)
        self.assertEqual(m.unpack_weight(0x80007FFF), (-32768, 32767))
        self.assertEqual(m.decision_word(9, m.symbol_code(-4, 3), m.symbol_code(0, -1)),
                         (9 << 12) | (0b100011 << 6) | 0b000111)
        self.assertEqual(m.split_decision(0x9000 | (0b100011 << 6) | 0b000111),
                         (9, (0, -1), (-4, 3)))


class Function(unittest.TestCase):

    def test_hand_computed_frames(self):
        equalizer = m.Equalizer()
        equalizer.lms_en = 1
        equalizer.write_weight(0, m.ff_address(3, 0, 1), m.pack_weight(8192, -4096))
        equalizer.write_weight(0, m.ff_address(3, 1, 1), m.pack_weight(-4, 0))
        equalizer.write_weight(4, m.fb_address(3, 0, 1), m.pack_weight(2048, 0))
        equalizer.write_weight(5, m.fb_address(3, 0, 1), m.pack_weight(0, 2048))
        sample = m.pack_sample([(100, -50), (0, 0), (0, 0), (0, 0)])

        # y0 = (2048 - 1024j)(100 - 50j) >> 8 = 600 - 800j, y1 = -100 + 50j >> 8 = -1 + 0j
        word = equalizer.frame(3, True, False, sample, 0)
        self.assertEqual(equalizer.last_soft, ((600, -800), (-1, 0)))
        self.assertEqual(word, (3 << 12) | (0b111000 << 6) | 0b000111)

        # d0(n-1) = 1 - 1j through b = 512 + 0j into stream 0 and b = 512j into stream 1
        word = equalizer.frame(3, False, False, 0, 0)
        self.assertEqual(equalizer.last_soft, ((-512, 512), (-512, -512)))
        self.assertEqual(word & 63, 0b111000)

        # Third frame takes the step of the first, with signs (-1, +1) on both streams:
        # step = round((-100 - 50) / 64, (100 - 50) / 64) = (-2, 1), ties away from zero
        before = all_weights(equalizer, 3)
        equalizer.frame(3, False, False, 0, 0)
        after = all_weights(equalizer, 3)
        self.assertEqual(m.unpack_weight(equalizer.read_weight(0, m.ff_address(3, 0, 1))), (8190, -4095))
        self.assertEqual(m.unpack_weight(equalizer.read_weight(0, m.ff_address(3, 1, 1))), (-6, 1))
        changed = [index for index in range(len(before)) if before[index] != after[index]]
        self.assertEqual(changed, [1, 9])

    def test_identity_channel_returns_sent_symbols(self):
        channel = m.Channel(IDENTITY, seed=11, amplitude=64)
        equalizer = m.Equalizer()
        equalizer.write_weight(0, m.ff_address(5, 0, 1), m.pack_weight(8192, 0))
        equalizer.write_weight(1, m.ff_address(5, 1, 1), m.pack_weight(8192, 0))
        for n in range(600):
            symbols, sample0, sample1 = channel.frame()
            link, stream0, stream1 = m.split_decision(equalizer.frame(5, n == 0, False, sample0, sample1))
            self.assertEqual((link, stream0, stream1), (5, symbols[0], symbols[1]))

    def test_lms_converges_on_multipath_channel(self):
        channel = m.Channel(MULTIPATH, seed=7, noise=2.0, amplitude=40)
        equalizer = m.Equalizer()
        equalizer.lms_en = 1
        matched_start(equalizer, MULTIPATH, 40)
        errors = []
        squared = []
        for n in range(2000):
            symbols, sample0, sample1 = channel.frame()
            _, stream0, stream1 = m.split_decision(equalizer.frame(0, n == 0, False, sample0, sample1))
            errors.append((stream0, stream1) != symbols)
            squared.append(sum((z - m.level(index) * 512) ** 2
                               for s in range(2)
                               for z, index in zip(equalizer.last_soft[s], symbols[s])))
        self.assertGreater(sum(errors[:250]), 5)
        self.assertEqual(sum(errors[1000:]), 0)
        self.assertLess(sum(squared[1500:]) / 500, 0.5 * sum(squared[:250]) / 250)

    def test_weight_saturates_at_plus_32767(self):
        equalizer = m.Equalizer()
        equalizer.lms_en = 1
        equalizer.mu_ff = 0
        address = m.ff_address(2, 0, 0)
        equalizer.write_weight(0, address, m.pack_weight(32765, 0))
        sample = m.pack_sample([(1, 0), (0, 0), (0, 0), (0, 0)])
        history = []
        for n in range(12):
            equalizer.frame(2, n == 0, False, sample, sample)
            history.append(m.unpack_weight(equalizer.read_weight(0, address))[0])
        self.assertEqual(history[:5], [32765, 32765, 32766, 32767, 32767])
        self.assertEqual(set(history[4:]), {32767})

    def test_masking_at_burst_start(self):
        generator = random.Random(5)
        frames_a = [(random_sample(generator), random_sample(generator)) for _ in range(40)]
        frames_b = [(random_sample(generator), random_sample(generator)) for _ in range(12)]
        for offset in (0, 3, 12):
            joined = m.Equalizer()
            alone = m.Equalizer()
            for equalizer in (joined, alone):
                equalizer.offset = offset
                random_weights(equalizer, 6, random.Random(9))
            for n, (sample0, sample1) in enumerate(frames_a):
                joined.frame(1, n == 0, False, sample0, sample1)
            for n, (sample0, sample1) in enumerate(frames_b):
                self.assertEqual(joined.frame(6, n == 0, False, sample0, sample1),
                                 alone.frame(6, n == 0, False, sample0, sample1),
                                 f"offset {offset} frame {n}")

    def test_step_rounds_half_away_from_zero(self):
        cases = [(3, 1, 2), (-3, 1, -2), (-2, 1, -1), (-1, 1, -1), (1, 1, 1), (5, 2, 1), (6, 2, 2),
                 (-6, 2, -2), (-5, 2, -1), (-150, 6, -2), (50, 6, 1), (7, 0, 7), (-7, 0, -7)]
        for value, shift, expected in cases:
            self.assertEqual(m.step(value, shift), expected, f"{value} >> {shift}")

    def test_warm_up_passes_feed_no_decision_back(self):
        # With offset 4 the first two passes of a burst read only masked samples. Their
        # decisions must not reach the feedback of the passes after them, so the burst
        # decides exactly as the same samples would at offset 0 two frames earlier.
        generator = random.Random(11)
        frames = [(random_sample(generator), random_sample(generator)) for _ in range(20)]
        delayed = m.Equalizer()
        direct = m.Equalizer()
        delayed.offset = 4
        for equalizer in (delayed, direct):
            equalizer.lms_en = 1
            random_weights(equalizer, 2, random.Random(4), ff_range=3000, fb_range=1500)
        padding = (0, 0)
        words_delayed = [delayed.frame(2, n == 0, False, *frame)
                         for n, frame in enumerate(frames + [padding, padding])]
        words_direct = [direct.frame(2, n == 0, False, *frame) for n, frame in enumerate(frames)]
        self.assertEqual(words_delayed[:2], [(2 << 12)] * 2)
        self.assertEqual(words_delayed[2:], words_direct)
        self.assertEqual(all_weights(delayed, 2), all_weights(direct, 2))

    def test_offset_is_taken_at_burst_start(self):
        generator = random.Random(12)
        frames = [(random_sample(generator), random_sample(generator)) for _ in range(12)]
        changed = m.Equalizer()
        steady = m.Equalizer()
        for equalizer in (changed, steady):
            random_weights(equalizer, 5, random.Random(6))
        for n, frame in enumerate(frames):
            if n == 6:
                changed.offset = 2
            self.assertEqual(changed.frame(5, n == 0, False, *frame), steady.frame(5, n == 0, False, *frame))
        changed.frame(5, True, False, *frames[0])
        steady.frame(5, True, False, *frames[0])
        self.assertEqual(changed.burst_offset, 2)
        self.assertEqual(steady.burst_offset, 0)

    def test_history_cleared_between_bursts(self):
        generator = random.Random(17)
        channel = m.Channel(MULTIPATH, seed=3, noise=1.0, amplitude=40)
        frames = [channel.frame()[1:] for _ in range(30)]
        joined = m.Equalizer()
        alone = m.Equalizer()
        feedback = [m.pack_weight(generator.randint(-3000, 3000), 0) for _ in range(24)]
        for equalizer in (joined, alone):
            equalizer.lms_en = 1
            matched_start(equalizer, MULTIPATH, 40, link=4)
            matched_start(equalizer, MULTIPATH, 40, link=7)
            for s in range(2):
                for word in range(12):
                    equalizer.write_weight(4 + s, 7 * 16 + word, feedback[s * 12 + word])
        for n in range(25):
            joined.frame(4, n == 0, False, *frames[n])
        for n in range(25, 30):
            self.assertEqual(joined.frame(7, n == 25, False, *frames[n]),
                             alone.frame(7, n == 25, False, *frames[n]))
        self.assertEqual(all_weights(joined, 7), all_weights(alone, 7))

    def test_loss_tag_stops_lms_until_next_burst(self):
        channel = m.Channel(MULTIPATH, seed=21, noise=2.0, amplitude=40)
        equalizer = m.Equalizer()
        equalizer.lms_en = 1
        matched_start(equalizer, MULTIPATH, 40, link=3)
        start = all_weights(equalizer, 3)
        for n in range(40):
            equalizer.frame(3, n == 0, False, *channel.frame()[1:])
        before_loss = all_weights(equalizer, 3)
        self.assertNotEqual(before_loss, start)
        equalizer.frame(3, False, True, *channel.frame()[1:])
        for n in range(30):
            equalizer.frame(3, False, False, *channel.frame()[1:])
        self.assertEqual(all_weights(equalizer, 3), before_loss)

        # Both tags on one frame: the new burst adapts again from its third frame
        equalizer.frame(3, True, True, *channel.frame()[1:])
        equalizer.frame(3, False, False, *channel.frame()[1:])
        self.assertEqual(all_weights(equalizer, 3), before_loss)
        equalizer.frame(3, False, False, *channel.frame()[1:])
        self.assertNotEqual(all_weights(equalizer, 3), before_loss)

    def test_link_change_without_first_marker(self):
        channel = m.Channel(MULTIPATH, seed=4, noise=2.0, amplitude=40)
        frames = [channel.frame()[1:] for _ in range(60)]
        equalizer = m.Equalizer()
        reference = m.Equalizer()
        equalizer.lms_en = 1
        for target in (equalizer, reference):
            matched_start(target, MULTIPATH, 40, link=1)
            matched_start(target, MULTIPATH, 40, link=2)
            random_weights(target, 2, random.Random(2), ff_range=200, fb_range=200)
            matched_start(target, MULTIPATH, 40, link=2)
        link2 = all_weights(equalizer, 2)

        for n in range(20):
            equalizer.frame(1, n == 0, False, *frames[n])
        self.assertEqual(equalizer.burst_index, 19)
        for n in range(20, 40):
            self.assertEqual(equalizer.frame(2, False, False, *frames[n]),
                             reference.frame(2, n == 20, False, *frames[n]))
        self.assertEqual(all_weights(equalizer, 2), link2)

        equalizer.frame(2, True, False, *frames[40])
        equalizer.frame(2, False, False, *frames[41])
        self.assertEqual(all_weights(equalizer, 2), link2)
        equalizer.frame(2, False, False, *frames[42])
        self.assertNotEqual(all_weights(equalizer, 2), link2)

    def test_datapath_reset_starts_burst_with_lms_off(self):
        channel = m.Channel(MULTIPATH, seed=6, noise=2.0, amplitude=40)
        equalizer = m.Equalizer()
        equalizer.lms_en = 1
        equalizer.offset = 5
        matched_start(equalizer, MULTIPATH, 40, link=8)
        for n in range(20):
            equalizer.frame(8, n == 0, False, *channel.frame()[1:])
        kept = all_weights(equalizer, 8)
        equalizer.reset_datapath()
        self.assertEqual((equalizer.offset, equalizer.lms_en), (5, 1))
        for n in range(10):
            equalizer.frame(8, False, n == 0, *channel.frame()[1:])
        self.assertEqual(all_weights(equalizer, 8), kept)
        self.assertEqual(equalizer.burst_index, 9)

        equalizer.reset_datapath(registers=True)
        self.assertEqual((equalizer.offset, equalizer.lms_en, equalizer.mu_ff, equalizer.mu_fb), (0, 0, 6, 4))


class Schedule(unittest.TestCase):

    def test_schedule_rules_hold(self):
        for lanes in (4, 2):
            table = schedule.build(lanes)
            self.assertEqual(schedule.check(table), [], f"LANES = {lanes}")
            self.assertLessEqual(table.latency, 26)
            self.assertLessEqual(max(table.live_count), 5)

    def test_plain_read_order_breaks_the_window(self):
        table = schedule.build(4, read_order=list(range(11, -1, -1)))
        self.assertNotEqual(schedule.check(table), [])


if __name__ == "__main__":
    unittest.main()
