"""Hunza-DIV reference model: bit-true front, aligner, correlator, CORDIC and combiner, behavioural loops."""

import math

import numpy as np

FRACTION = 1 << 24
PHASE_MASK = (1 << 24) - 1
NOMINAL_STEP = {0: 0x1C71C72, 1: 0x2000000}
RATIO = {0: (9, 16), 1: (1, 2)}
OFFSET_LIMIT = 192


def lengths(fft_mode, guard):
    n = 2048 << min(fft_mode, 2)
    ng = n >> (5 - guard)
    return n, ng, n + ng


def sat(x, bits):
    return np.clip(x, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


# NCO table

def quarter_sine_table():
    return np.array([int(math.floor(2047 * math.sin(math.pi / 2 * k / 256) + 0.5)) for k in range(257)],
                    dtype=np.int64)


QUARTER = quarter_sine_table()


def table_sine(index):
    index = np.asarray(index, dtype=np.int64) & 1023
    quadrant = index >> 8
    k = index & 255
    rising = QUARTER[k]
    falling = QUARTER[256 - k]
    value = np.where(quadrant == 0, rising, np.where(quadrant == 1, falling,
                     np.where(quadrant == 2, -rising, -falling)))
    return value


def table_cosine(index):
    return table_sine((np.asarray(index, dtype=np.int64) + 256) & 1023)


def derotate(x_i, x_q, phase, frequency):
    """Derotates a block; returns the 12-bit outputs and the phase after the block."""
    count = len(x_i)
    phases = (phase + (frequency % FRACTION) * np.arange(count, dtype=np.int64)) & PHASE_MASK
    index = phases >> 14
    s = table_sine(index)
    c = table_cosine(index)
    y_i = (x_i * c + x_q * s + 512) >> 10
    y_q = (x_q * c - x_i * s + 512) >> 10
    next_phase = int((phase + (frequency % FRACTION) * count) & PHASE_MASK)
    return y_i, y_q, next_phase


# Farrow

def catmull_rom(p0, p1, p2, p3, mu):
    d3 = -p0 + 3 * p1 - 3 * p2 + p3
    d2 = 2 * p0 - 5 * p1 + 4 * p2 - p3
    d1 = p2 - p0
    d0 = 2 * p1
    t2 = d2 + ((d3 * mu) >> 10)
    t1 = d1 + ((t2 * mu) >> 10)
    t0 = d0 + ((t1 * mu) >> 10)
    return sat((t0 + 1) >> 1, 12)


class FrontBranch:
    """One branch of the front: NCO, Farrow, symbol position, mark and tag."""

    def __init__(self, std, fft_mode, guard, freq_init):
        self.n, self.ng, self.l = lengths(fft_mode, guard)
        self.nominal = NOMINAL_STEP[std]
        self.phase = 0
        self.freq = freq_init
        self.dist = 0
        self.step_adjust = 0
        self.history_i = np.zeros(3, dtype=np.int64)
        self.history_q = np.zeros(3, dtype=np.int64)
        self.pos = 0
        self.tag = 0
        self.slip = 0

    def run(self, x_i, x_q):
        y_i, y_q, self.phase = derotate(np.asarray(x_i, np.int64), np.asarray(x_q, np.int64), self.phase, self.freq)

        step = self.nominal + self.step_adjust
        emits = []
        mus = []
        dist = self.dist
        for j in range(len(y_i)):
            if dist < FRACTION:
                emits.append(j)
                mus.append((dist >> 14) & 1023)
                dist += step - FRACTION
            else:
                dist -= FRACTION
        self.dist = dist

        all_i = np.concatenate([self.history_i, y_i])
        all_q = np.concatenate([self.history_q, y_q])
        self.history_i = all_i[-3:]
        self.history_q = all_q[-3:]
        at = np.array(emits, dtype=np.int64) + 3
        mu = np.array(mus, dtype=np.int64)
        out_i = catmull_rom(all_i[at - 3], all_i[at - 2], all_i[at - 1], all_i[at], mu)
        out_q = catmull_rom(all_q[at - 3], all_q[at - 2], all_q[at - 1], all_q[at], mu)

        count = len(at)
        pos = np.empty(count, dtype=np.int64)
        position = self.pos
        for k in range(count):
            if self.slip:
                position = (position + 1 - self.slip) % self.l
                self.slip = 0
            else:
                position = (position + 1) % self.l
            pos[k] = position
        self.pos = position
        mark = pos == self.ng
        tag = (self.tag + np.cumsum(mark)) & 127
        if count:
            self.tag = int(tag[-1])
        return out_i, out_q, mark, tag, np.array(emits, dtype=np.int64)


# Correlator helpers

def sign_code(i, q):
    i = np.asarray(i)
    q = np.asarray(q)
    return np.where(q >= 0, np.where(i >= 0, 0, 1), np.where(i < 0, 2, 3))


PRODUCT_RE = np.array([1, 0, -1, 0], dtype=np.int64)
PRODUCT_IM = np.array([0, 1, 0, -1], dtype=np.int64)


def metric(re, im):
    a = np.abs(re)
    b = np.abs(im)
    return np.maximum(a, b) + (np.minimum(a, b) >> 1)


def peak_index(values, ties):
    """The slot that the peak search keeps: of equal maxima the last one up to L - 1 (ties), or else the first one
    after it."""
    top = values.max()
    late = np.nonzero((values == top) & ties)[0]
    return int(late[-1]) if len(late) else int(np.argmax(values))


BRANCH_MARGIN = 2
SUM_MARGIN = 8


def hand_position(values, positions, peak, last, l, margin):
    """The position handed on for the kept peak (index `peak`). A peak on L - 1 or next to it is handed on as L - 1.
    A peak two slots after L - 1 is handed on as L - 1 while the metric at L - 1 (index `last`, None if the window
    holds none) lies within the margin of the peak. Any other peak is handed on one slot nearer L - 1; positions from
    L / 2 on lie before L - 1, the others after it."""
    position = int(positions[peak])
    hold = last is not None and int(values[last]) + margin >= int(values[peak])
    if position in (l - 1, l - 2, 0) or (position == 1 and hold):
        return l - 1
    return position + 1 if position >= l // 2 else position - 1


# CORDIC

ARCTANGENT = [int(math.floor(math.atan(2.0 ** -i) / (2 * math.pi) * (1 << 18) + 0.5)) for i in range(16)]


def wrap_bits(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def cordic_angle(re, im):
    """Bit-true vectoring CORDIC: 16-bit angle of (re, im), 2^16 per turn."""
    if re >= 0:
        x, y, z = re, im, 0
    elif im >= 0:
        x, y, z = im, -re, 1 << 16
    else:
        x, y, z = -im, re, -(1 << 16)

    shifts = 0
    while shifts < 15 and -(1 << 16) <= min(x, y) and max(x, y) < 1 << 16:
        x, y = x << 1, y << 1
        shifts += 1

    # A zero y turns no further, so a zero vector keeps angle zero
    for i in range(16):
        if y > 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ARCTANGENT[i]
        elif y < 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ARCTANGENT[i]
    return wrap_bits(wrap_bits(z + 2, 18) >> 2, 16)


def frequency_error(angle, std, n):
    numerator, denominator = RATIO[std]
    return (angle * numerator * 256) // (denominator * n)


def wrap(value, length):
    return (value + length // 2) % length - length // 2


# Combiner

def carrier_enable(branch_enable, drop_faded=0, faded=0):
    """Branches combined in a carrier: BRANCH_EN without the faded ones while DROP_FADED is set."""
    branch_enable = np.asarray(branch_enable, np.int64)
    left_out = np.where(np.asarray(drop_faded, np.int64) != 0, np.asarray(faded, np.int64), 0)
    return branch_enable & ~left_out & 0xF


def combine(y_i, y_q, h_i, h_q, branch_enable=0xF, drop_faded=0, faded=0):
    """Arrays shaped (carriers, 4); returns mrc_out_i, mrc_out_q, mrc_out_power.

    branch_enable, drop_faded and faded (four flags, bit K for branch K) are the values that each carrier takes,
    or one value for all of them.
    """
    y_i = np.asarray(y_i, np.int64)
    y_q = np.asarray(y_q, np.int64)
    h_i = np.asarray(h_i, np.int64)
    h_q = np.asarray(h_q, np.int64)
    mask = np.broadcast_to(carrier_enable(branch_enable, drop_faded, faded), (len(y_i),))
    enabled = (mask[:, None] >> np.arange(4)) & 1
    acc_re = np.sum(enabled * (h_i * y_i + h_q * y_q), axis=1)
    acc_im = np.sum(enabled * (h_i * y_q - h_q * y_i), axis=1)
    acc_p = np.sum(enabled * (h_i * h_i + h_q * h_q), axis=1)
    out_i = sat((acc_re + 512) >> 10, 16)
    out_q = sat((acc_im + 512) >> 10, 16)
    power = (acc_p + 512) >> 10
    assert np.all(power < 1 << 16)
    assert np.all(np.abs(acc_re) < 1 << 26) and np.all(np.abs(acc_im) < 1 << 26)
    return out_i, out_q, power


# System

class LoopGains:
    def __init__(self, kp_f=1, ki_f=2, kp_t=3, ki_t=4, time_unit=1 << 10):
        self.kp_f = kp_f
        self.ki_f = ki_f
        self.kp_t = kp_t
        self.ki_t = ki_t
        self.time_unit = time_unit


class System:
    """Front, buffers, aligner, correlator and loop controller from one restart on.

    The front, the buffer start rule, the aligner's reads and the correlator are bit-true. The loop controller is
    behavioural: an update reaches the front `update_lag` samples after the write position of the slot that ended
    the search window, and new offsets take effect at the next reference mark.
    """

    def __init__(self, std, fft_mode, guard, freq_init, gains=None, freq_loop=False, time_loop=False,
                 align=False, threshold=64, update_lag=3, capacity=1 << 18, threshold_writes=None):
        self.std = std
        self.n, self.ng, self.l = lengths(fft_mode, guard)
        self.freq_init = list(freq_init)
        self.gains = gains or LoopGains()
        self.freq_loop = freq_loop
        self.time_loop = time_loop
        self.align = align
        self.threshold = threshold
        self.threshold_writes = dict(threshold_writes or {})
        self.update_lag = update_lag
        self.front = [FrontBranch(std, fft_mode, guard, f) for f in freq_init]
        self.start_tag = (self.front[0].tag + 2) & 127

        self.capacity = capacity
        self.word_i = np.zeros((4, capacity), np.int64)
        self.word_q = np.zeros((4, capacity), np.int64)
        self.word_mark = np.zeros((4, capacity), bool)
        self.word_tag = np.zeros((4, capacity), np.int64)
        self.written = [0, 0, 0, 0]
        self.writing = [False] * 4
        self.tuner_count = 0

        self.slot = 0
        self.offset = [0, 0, 0, 0]
        self.pending_offset = None
        self.sym_pos = 0
        self.window_left = 0
        self.window_tag = 0
        self.fft = []
        self.slot_code = np.zeros((capacity, 4), np.int64)
        self.slot_pos = np.zeros(capacity, np.int64)
        self.m_re = np.zeros(4, np.int64)
        self.m_im = np.zeros(4, np.int64)
        self.history_re = np.zeros((capacity, 4), np.int64)
        self.history_im = np.zeros((capacity, 4), np.int64)
        self.search_start = None
        self.results = []
        self.correlated = 0

        self.integ_f = [0, 0, 0, 0]
        self.integ_t = [0, 0, 0, 0]
        self.freq_word = list(freq_init)
        self.step_adjust = [0, 0, 0, 0]
        self.faded = [False] * 4
        self.clamped = [False] * 4
        self.hold = 0
        self.pending_update = None
        self.updates = []

    # front and buffer write side

    def _front_chunk(self, x_i, x_q):
        for b in range(4):
            out_i, out_q, mark, tag, _ = self.front[b].run(x_i[:, b], x_q[:, b])
            if not self.writing[b]:
                hits = np.nonzero(mark & (tag == self.start_tag))[0]
                if len(hits) == 0:
                    continue
                self.writing[b] = True
                first = hits[0]
                out_i, out_q, mark, tag = out_i[first:], out_q[first:], mark[first:], tag[first:]
            w = self.written[b]
            count = len(out_i)
            self.word_i[b, w:w + count] = out_i
            self.word_q[b, w:w + count] = out_q
            self.word_mark[b, w:w + count] = mark
            self.word_tag[b, w:w + count] = tag
            self.written[b] = w + count
        self.tuner_count += len(x_i)

    def _apply_update(self, update):
        for b in range(4):
            branch = self.front[b]
            branch.freq = update['freq'][b]
            branch.step_adjust = update['step_adjust'][b]
            branch.slip = update['slip']
        self.updates.append((self.tuner_count, update))

    # aligner

    def _read_slots(self):
        first = self.slot
        while True:
            r = self.slot
            if r >= self.written[0]:
                break
            if self.word_mark[0, r] and self.pending_offset is not None:
                self.offset = self.pending_offset
                self.pending_offset = None
            addresses = [r + self.offset[b] for b in range(4)]
            if any(a >= self.written[b] or a < 0 for b, a in enumerate(addresses)):
                break
            occupancy = max(self.written) - r
            assert occupancy < 320, 'buffer overflow in the model'
            if self.word_mark[0, r]:
                self.sym_pos = self.ng
                self.window_left = self.n
                self.window_tag = int(self.word_tag[0, r])
                start = True
            else:
                self.sym_pos = (self.sym_pos + 1) % self.l
                start = False
            self.slot_pos[r] = self.sym_pos
            samples_i = [int(self.word_i[b, a]) for b, a in enumerate(addresses)]
            samples_q = [int(self.word_q[b, a]) for b, a in enumerate(addresses)]
            self.slot_code[r] = sign_code(samples_i, samples_q)
            if self.window_left > 0:
                self.fft.append((start, self.window_tag, samples_i, samples_q))
                self.window_left -= 1
            self.slot += 1
        if self.slot > first:
            self._correlate(first, self.slot)

    # correlator

    def _correlate(self, first, last):
        n, ng = self.n, self.ng
        slots = np.arange(first, last)
        delayed = np.where(slots >= n, slots - n, 0)
        code = (self.slot_code[slots] - self.slot_code[delayed]) & 3
        add = (slots >= n)[:, None]
        sub = (slots >= n + ng)[:, None]
        old = np.where(slots >= ng, slots - ng, 0)
        old_code = (self.slot_code[old] - self.slot_code[np.where(old >= n, old - n, 0)]) & 3
        step_re = add * PRODUCT_RE[code] - sub * PRODUCT_RE[old_code]
        step_im = add * PRODUCT_IM[code] - sub * PRODUCT_IM[old_code]
        re = self.m_re + np.cumsum(step_re, axis=0)
        im = self.m_im + np.cumsum(step_im, axis=0)
        self.m_re = re[-1].copy()
        self.m_im = im[-1].copy()
        assert np.all(np.abs(re) <= 2048) and np.all(np.abs(im) <= 2048)
        self.history_re[first:last] = re
        self.history_im[first:last] = im

        for r in range(first, last):
            if self.search_start is None:
                if r >= n + ng and self.slot_pos[r] == self.l // 2:
                    self.search_start = r
            if self.search_start is not None and r == self.search_start + self.l - 1:
                self._search(self.search_start, r)
                self.search_start = None

    def _search(self, start, end):
        re = self.history_re[start:end + 1]
        im = self.history_im[start:end + 1]
        m = metric(re, im)
        m_sum = m.sum(axis=1)
        positions = self.slot_pos[start:end + 1]
        ties = positions >= self.l // 2
        ends = np.nonzero(positions == self.l - 1)[0]
        last = int(ends[-1]) if len(ends) else None
        peak = [peak_index(m[:, b], ties) for b in range(4)]
        peak_sum = peak_index(m_sum, ties)
        result = {
            'slot': end,
            'pos': [hand_position(m[:, b], positions, peak[b], last, self.l, BRANCH_MARGIN) for b in range(4)],
            'm': [int(m[peak[b], b]) for b in range(4)],
            're': [int(re[peak[b], b]) for b in range(4)],
            'im': [int(im[peak[b], b]) for b in range(4)],
            'pos_sum': hand_position(m_sum, positions, peak_sum, last, self.l, SUM_MARGIN),
            'm_sum': int(m_sum[peak_sum]),
        }
        self._loop(result)
        self.results.append(result)

    # loop controller (behavioural)

    def _loop(self, result):
        n, l = self.n, self.l
        gains = self.gains
        e_t = wrap(result['pos_sum'] - (l - 1), l)
        result['e_t'] = e_t
        raw = [wrap(result['pos'][b] - result['pos_sum'], l) for b in range(4)]
        result['raw'] = raw
        result['angle'] = [cordic_angle(result['re'][b], result['im'][b]) for b in range(4)]
        result['e_f'] = [frequency_error(a, self.std, n) for a in result['angle']]
        result['ignored'] = False
        if not (self.freq_loop or self.time_loop):
            result['freq'] = list(self.freq_word)
            result['offset'] = list(self.offset)
            result['faded'] = list(self.faded)
            return
        if self.hold:
            self.hold -= 1
            result['ignored'] = True
            result['freq'] = list(self.freq_word)
            result['offset'] = list(self.pending_offset or self.offset)
            result['faded'] = list(self.faded)
            result['slip'] = 0
            return
        # A THRESHOLD write after k results acts from result k + 1 on
        threshold = self.threshold
        for seen, value in sorted(self.threshold_writes.items()):
            if len(self.results) >= seen:
                threshold = value
        self.faded = [result['m'][b] < threshold for b in range(4)]
        result['faded'] = list(self.faded)

        slip = 0
        for b in range(4):
            if self.faded[b]:
                continue
            if self.freq_loop:
                e_f = result['e_f'][b]
                self.integ_f[b] += e_f >> gains.ki_f
                self.freq_word[b] = self.freq_init[b] + self.integ_f[b] + (e_f >> gains.kp_f)
            if self.time_loop:
                # Only the fine error steers the step; whole samples are taken by the slip and the offsets.
                # A reading under the offsets' threshold is a near tie, to the drift loop as to the offsets.
                error = e_t + (raw[b] if abs(raw[b]) >= 2 else 0)
                drift = max(-1, min(1, error)) * gains.time_unit if abs(error) <= 2 else 0
                self.integ_t[b] += drift >> gains.ki_t
                self.step_adjust[b] = self.integ_t[b] + (drift >> gains.kp_t)
        new_offset = list(self.pending_offset or self.offset)
        if self.time_loop:
            if abs(e_t) >= 1:
                slip = e_t
                self.hold = max(self.hold, 1)
            if self.align:
                for b in range(4):
                    if self.faded[b] or abs(raw[b]) < 2:
                        continue
                    self.hold = 2
                    total = new_offset[b] + raw[b]
                    self.clamped[b] = abs(total) > OFFSET_LIMIT
                    new_offset[b] = max(-OFFSET_LIMIT, min(OFFSET_LIMIT, total))
        result['clamped'] = list(self.clamped)
        self.pending_offset = new_offset
        result['freq'] = list(self.freq_word)
        result['offset'] = new_offset
        result['slip'] = slip
        self.pending_update = {'freq': list(self.freq_word), 'step_adjust': list(self.step_adjust), 'slip': slip,
                               'due': result['slot'] + max(0, max(new_offset), max(self.offset)) + self.update_lag}

    # driver

    def run(self, x_i, x_q, chunk=256):
        """Feeds tuner samples (arrays shaped (count, 4)) and reads every slot the buffers allow."""
        total = len(x_i)
        j = 0
        while j < total:
            size = chunk
            due = None
            if self.pending_update is not None:
                due = self.pending_update['due']
            elif self.search_start is not None:
                due = self.search_start + self.l - 1 + 2
            if due is not None:
                missing = due - self.written[0]
                if missing <= 0:
                    if self.pending_update is not None:
                        self._apply_update(self.pending_update)
                        self.pending_update = None
                        continue
                    size = 1
                else:
                    size = max(1, min(chunk, int(missing * 1.7)))
            size = min(size, total - j)
            self._front_chunk(x_i[j:j + size], x_q[j:j + size])
            j += size
            self._read_slots()
        self._read_slots()
        return self
