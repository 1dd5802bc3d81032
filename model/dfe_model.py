import math
import random

WEIGHT_MEMORIES = 6            # 0..3 u_wff[0..3], 4..5 u_wfb[0..1]
WEIGHT_WORDS = 256
DELAY_WORDS = 256
ANTENNAS = 4
STREAMS = 2
FF_TAPS = 8
FB_TAPS = 6
WINDOW = 12
HISTORY = 8
BURST_INDEX_MAX = 63

CTRL_RESET = 0x0460
MU_FF_RESET = 6
MU_FB_RESET = 4


# NUMBER FORMATS

def signed(value, bits):
    """Two's complement value of the low `bits` bits of `value`."""
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def step(value, shift):
    """value / 2**shift rounded to nearest, ties away from zero.

    A plain arithmetic shift would floor every step and drift each weight towards
    negative values by half an LSB per update.
    """
    if shift == 0:
        return value
    half = 1 << (shift - 1)
    return (value + half - (1 if value < 0 else 0)) >> shift


def sat16(value):
    """Clamp to the 16-bit weight accumulator range."""
    return -32768 if value < -32768 else 32767 if value > 32767 else value


def pack_weight(i, q):
    """Weight word {I[15:0] at 31:16, Q[15:0] at 15:0} from two signed accumulators."""
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def unpack_weight(word):
    """(I, Q) signed 16-bit accumulators of a weight word."""
    return signed(word >> 16, 16), signed(word, 16)


def pack_sample(antennas):
    """80-bit sample word from four (I, Q) pairs of 10-bit signed values, antenna 0 first.

    Antenna a sits at bits [20a+19:20a], I in the upper ten bits.
    """
    word = 0
    for a, (i, q) in enumerate(antennas):
        word |= (((i & 0x3FF) << 10) | (q & 0x3FF)) << (20 * a)
    return word


def unpack_sample(word):
    """Four (I, Q) pairs, antenna 0 first, of an 80-bit sample word."""
    return tuple((signed(word >> (20 * a + 10), 10), signed(word >> (20 * a), 10))
                 for a in range(ANTENNAS))


def ff_address(link, stream, tap):
    """Word address in u_wff[antenna] of a feedforward weight."""
    return link * 16 + stream * 8 + tap


def fb_address(link, source, tap):
    """Word address in u_wfb[destination stream] of feedback tap 1..6 on `source` decisions."""
    return link * 16 + source * 6 + tap - 1


# 64-QAM

def level(index):
    """Level (-7, -5 .. 7) of a slicer index (-4 .. 3)."""
    return 2 * index + 1


def symbol_code(index_i, index_q):
    """6-bit decision code {idxI[2:0], idxQ[2:0]}."""
    return ((index_i & 7) << 3) | (index_q & 7)


def code_indices(code):
    """(idxI, idxQ) of a 6-bit decision code."""
    return signed(code >> 3, 3), signed(code, 3)


def decision_word(link, code1, code0):
    """16-bit decision word: [15:12] link, [11:6] stream 1, [5:0] stream 0."""
    return ((link & 15) << 12) | ((code1 & 63) << 6) | (code0 & 63)


def split_decision(word):
    """(link, (idxI0, idxQ0), (idxI1, idxQ1)) of a decision word."""
    return (word >> 12) & 15, code_indices(word & 63), code_indices((word >> 6) & 63)


# EQUALIZER

class Equalizer:
    """State of one dfe_core: weight memories, registers, delay line and burst state.

    weights[mem][addr] holds 32-bit words, mem 0..3 = u_wff[0..3], 4..5 = u_wfb[0..1].
    Register fields are plain attributes: lms_en (0/1), mu_ff and mu_fb (0..15),
    offset (window offset in samples, 0..63). A new object is the state after rst_n,
    except that the weights read as zero here while silicon powers up with
    undefined weights.

    After each frame, last_soft holds the slicer inputs ((zI0, zQ0), (zI1, zQ1)).
    """

    def __init__(self):
        self.weights = [[0] * WEIGHT_WORDS for _ in range(WEIGHT_MEMORIES)]
        self.delay_line = [((0, 0),) * ANTENNAS] * DELAY_WORDS
        self.reset_datapath(registers=True)

    def reset_datapath(self, registers=False):
        """Burst state after dp_reset (registers=False) or rst_n (registers=True).

        Weights and the delay-line contents are kept. The next frame starts a burst,
        with LMS off unless it carries the first marker.
        """
        if registers:
            self.lms_en = 0
            self.mu_ff = MU_FF_RESET
            self.mu_fb = MU_FB_RESET
            self.offset = 0
        self.frame_count = 0
        self.link = None
        self.burst_offset = self.offset
        self.burst_index = 0
        self.lms_on = 0
        self.decisions = ([], [])       # per stream, newest first, this burst only
        self.error_signs = []           # per symbol ((sI0, sQ0), (sI1, sQ1)), newest first
        self.last_soft = ((0, 0), (0, 0))

    def write_weight(self, mem, addr, word):
        """Store a 32-bit word in weight memory mem (0..5) at addr (0..255)."""
        self.weights[mem][addr] = word & 0xFFFFFFFF

    def read_weight(self, mem, addr):
        """32-bit word of weight memory mem at addr."""
        return self.weights[mem][addr]

    def frame(self, link, first, loss, sample0, sample1):
        """Process one frame and return its 16-bit decision word.

        link is 0..15, first and loss are the F and L tags, sample0 and sample1 the
        two 80-bit sample words (sample 0 is the older). Performs the LMS write-backs
        of the pass.
        """
        self._tags(link, first, loss)
        window = self._window(sample0, sample1)
        settled = self._settled()

        if settled >= 2 and self.lms_on and self.lms_en:
            self._update(window, settled)

        weights = self.weights
        soft = []
        codes = []
        levels = []
        signs = []
        for s in range(STREAMS):
            base = ff_address(link, s, 0)
            acc_i = 0
            acc_q = 0
            for a in range(ANTENNAS):
                memory = weights[a]
                for t in range(FF_TAPS):
                    xi, xq = window[t][a]
                    if not (xi or xq):
                        continue
                    word = memory[base + t]
                    wi = signed(word >> 16, 16) >> 2
                    wq = signed(word, 16) >> 2
                    acc_i += wi * xi - wq * xq
                    acc_q += wi * xq + wq * xi
            z_i = acc_i >> 8
            z_q = acc_q >> 8

            memory = weights[4 + s]
            for src in range(STREAMS):
                history = self.decisions[src]
                for k in range(1, min(FB_TAPS, len(history), max(settled, 0)) + 1):
                    di, dq = history[k - 1]
                    word = memory[fb_address(link, src, k)]
                    bi = signed(word >> 16, 16) >> 2
                    bq = signed(word, 16) >> 2
                    z_i -= bi * di - bq * dq
                    z_q -= bi * dq + bq * di

            index_i = min(max(z_i >> 10, -4), 3)
            index_q = min(max(z_q >> 10, -4), 3)
            level_i = level(index_i)
            level_q = level(index_q)
            soft.append((z_i, z_q))
            codes.append(symbol_code(index_i, index_q))
            levels.append((level_i, level_q))
            signs.append((1 if level_i * 512 - z_i >= 0 else -1,
                          1 if level_q * 512 - z_q >= 0 else -1))

        # both slicers read d(n-1) of both streams, so the history moves only now
        for s in range(STREAMS):
            self.decisions[s].insert(0, levels[s])
            del self.decisions[s][HISTORY:]
        self.error_signs.insert(0, tuple(signs))
        del self.error_signs[2:]
        self.last_soft = tuple(soft)
        return decision_word(link, codes[1], codes[0])

    # BURST STATE

    def _tags(self, link, first, loss):
        if first or self.link is None or link != self.link:
            self.link = link
            self.burst_offset = self.offset
            self.burst_index = 0
            self.lms_on = 1 if first else 0
            self.decisions = ([], [])
            self.error_signs = []
        else:
            self.burst_index = min(self.burst_index + 1, BURST_INDEX_MAX)
            if loss:
                self.lms_on = 0

    # DELAY LINE

    def _window(self, sample0, sample1):
        # Window position p of frame m is global sample 2m+1-offset-p. A position that
        # lies before the burst's first sample reads as zero, whatever the line holds.
        m = self.frame_count
        self.delay_line[(2 * m) % DELAY_WORDS] = unpack_sample(sample0)
        self.delay_line[(2 * m + 1) % DELAY_WORDS] = unpack_sample(sample1)
        self.frame_count = (m + 1) % (DELAY_WORDS // 2)

        zero = ((0, 0),) * ANTENNAS
        newest = 2 * m + 1 - self.burst_offset
        valid = 2 * self.burst_index + 1 - self.burst_offset
        return [self.delay_line[(newest - p) % DELAY_WORDS] if p <= valid else zero
                for p in range(WINDOW)]

    def _settled(self):
        # Passes whose newest window position lies before the burst (the first
        # offset // 2 of a burst) are warm-up passes. Their decisions enter neither the
        # feedback nor LMS, so feedback and updates count passes from the first full one.
        return self.burst_index - self.burst_offset // 2

    # SIGN-ERROR LMS

    def _update(self, window, settled):
        # Weights for symbol n take the step of symbol n-2: its error signs, the sample
        # at window position t+4 (which met tap t then) and the decisions d(n-2-k).
        link = self.link
        mu_ff = self.mu_ff
        mu_fb = self.mu_fb
        signs = self.error_signs[1]

        for s in range(STREAMS):
            si, sq = signs[s]
            base = ff_address(link, s, 0)
            for a in range(ANTENNAS):
                memory = self.weights[a]
                for t in range(FF_TAPS):
                    xi, xq = window[t + 4][a]
                    wi, wq = unpack_weight(memory[base + t])
                    wi = sat16(wi + step(si * xi + sq * xq, mu_ff))
                    wq = sat16(wq + step(sq * xi - si * xq, mu_ff))
                    memory[base + t] = pack_weight(wi, wq)

            memory = self.weights[4 + s]
            for src in range(STREAMS):
                history = self.decisions[src]
                for k in range(1, FB_TAPS + 1):
                    # history[0] is d(n-1), so d(n-2-k) is history[k + 1]
                    di, dq = history[k + 1] if k + 1 < min(len(history), settled) else (0, 0)
                    address = fb_address(link, src, k)
                    bi, bq = unpack_weight(memory[address])
                    bi = sat16(bi - step((si * di + sq * dq) << 4, mu_fb))
                    bq = sat16(bq - step((sq * di - si * dq) << 4, mu_fb))
                    memory[address] = pack_weight(bi, bq)


# CHANNEL

class Channel:
    """Two streams of random 64-QAM symbols through a MIMO channel to four antennas.

    taps[a][s] lists the complex impulse response from stream s to antenna a at
    half-symbol spacing (element j delays by j samples). A symbol of levels (lI, lQ)
    enters as amplitude * (lI + j lQ) on sample 0 of its frame and zero on sample 1.
    Gaussian noise of standard deviation `noise` (in LSB) is added per component,
    and each component is rounded and saturated to 10 bits. Symbols and noise come
    from random.Random(seed).
    """

    def __init__(self, taps, seed=1, noise=0.0, amplitude=48.0):
        self.taps = [[list(taps[a][s]) for s in range(STREAMS)] for a in range(ANTENNAS)]
        self.noise = noise
        self.amplitude = amplitude
        self.random = random.Random(seed)
        span = max(len(taps[a][s]) for a in range(ANTENNAS) for s in range(STREAMS))
        self.inputs = [[0j] * span for _ in range(STREAMS)]   # newest first

    def frame(self, symbols=None):
        """Next frame as (symbols, sample0, sample1).

        symbols is ((idxI0, idxQ0), (idxI1, idxQ1)), drawn at random unless given.
        """
        if symbols is None:
            symbols = tuple((self.random.randrange(-4, 4), self.random.randrange(-4, 4))
                            for _ in range(STREAMS))
        samples = []
        for half in range(2):
            for s in range(STREAMS):
                value = 0j
                if half == 0:
                    index_i, index_q = symbols[s]
                    value = self.amplitude * complex(level(index_i), level(index_q))
                self.inputs[s].insert(0, value)
                self.inputs[s].pop()
            antennas = []
            for a in range(ANTENNAS):
                value = 0j
                for s in range(STREAMS):
                    for j, h in enumerate(self.taps[a][s]):
                        value += h * self.inputs[s][j]
                noise_i = self.random.gauss(0.0, 1.0) * self.noise
                noise_q = self.random.gauss(0.0, 1.0) * self.noise
                antennas.append((quantise(value.real + noise_i), quantise(value.imag + noise_q)))
            samples.append(pack_sample(antennas))
        return symbols, samples[0], samples[1]


def quantise(value):
    """Round to the nearest integer and saturate to 10-bit two's complement."""
    return min(max(math.floor(value + 0.5), -512), 511)
