"""Loop behaviour on clean and noisy signals, release 1.6's peak hand-off against the present one, in the reference
model (front and correlator bit-true, loops behavioural). Not part of CI.

The window's error at each result is counted from the slips and branch 0's offset. It leaves out the phase that the
drift loop adds through the resampler's step, so after the step has moved it can be a slot or more off; the counts
from it are a rough guide. For one signal on all four branches the sweep also counts from the summed metric itself
(metric_truth), which needs no such bookkeeping.

    python3 model/near_tie_sweep.py [processes]

Release 1.6 handed on the slot at L - 1, with its metrics, while its metric lay within two units (branch) or eight
(sum) of the kept maximum. The present correlator hands on the maximum's position moved one slot toward L - 1.
"""

import os
import sys
from multiprocessing import Pool

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import hunza_model as hm
import make_cases as mc

PRESENT_SEARCH = hm.System._search


def release_1_6_search(self, start, end):
    re = self.history_re[start:end + 1]
    im = self.history_im[start:end + 1]
    m = hm.metric(re, im)
    m_sum = m.sum(axis=1)
    positions = self.slot_pos[start:end + 1]
    ties = positions >= self.l // 2
    ends = np.nonzero(positions == self.l - 1)[0]
    last = int(ends[-1]) if len(ends) else None

    def keep(values, margin):
        if last is not None and int(values[last]) + margin >= int(values.max()):
            return last
        return hm.peak_index(values, ties)

    peak = [keep(m[:, b], 2) for b in range(4)]
    peak_sum = keep(m_sum, 8)
    result = {
        'slot': end,
        'pos': [int(positions[peak[b]]) for b in range(4)],
        'm': [int(m[peak[b], b]) for b in range(4)],
        're': [int(re[peak[b], b]) for b in range(4)],
        'im': [int(im[peak[b], b]) for b in range(4)],
        'pos_sum': int(positions[peak_sum]),
        'm_sum': int(m_sum[peak_sum]),
    }
    self._loop(result)
    self.results.append(result)


def use_rule(rule):
    hm.System._search = release_1_6_search if rule == 'release 1.6' else PRESENT_SEARCH


def metric_truth(system, windows, guard):
    """Counts from the summed metric itself, for one signal on all four branches: in a window whose summed metric
    reaches 4 Ng exactly, every product of the guard correlates, and those slots are the true peak. Corrections past
    them, zero readings with all of them three or more slots from L - 1, slips with L - 1 among them, and where the
    last such window lies."""
    n, ng, l = hm.lengths(0, guard)
    row = {'windows with an exact peak': 0, 'exact: past the true peak': 0, 'exact: zero at 3 or more off': 0,
           'exact: slip with L - 1 on the peak': 0, 'exact: last late': 0, 'exact: last early': 0}
    last = None
    for k, result in enumerate(system.results):
        if k == 0 or result['ignored']:
            continue
        values, positions = windows[k]
        exact = [hm.wrap(int(p) - (l - 1), l) for p in positions[values == 4 * ng]]
        exact = [d for d in exact if abs(d) < 50]
        if not exact:
            continue
        low, high, e_t = min(exact), max(exact), result['e_t']
        row['windows with an exact peak'] += 1
        row['exact: past the true peak'] += int((e_t > 0 and e_t > high) or (e_t < 0 and e_t < low))
        row['exact: zero at 3 or more off'] += int(e_t == 0 and (low >= 3 or high <= -3))
        row['exact: slip with L - 1 on the peak'] += int(e_t != 0 and low <= 0 <= high)
        last = (low, high)
    if last:
        row['exact: last late'] = int(last[1] < 0)
        row['exact: last early'] = int(last[0] > 0)
    return row


def run(job):
    rule, kind, seed, std, guard, placement, delays, symbols, align, rate, snr_db, shift = job
    use_rule(rule)
    search = hm.System._search
    windows = []

    def recording_search(self, start, end):
        m = hm.metric(self.history_re[start:end + 1], self.history_im[start:end + 1])
        windows.append((m.sum(axis=1), self.slot_pos[start:end + 1].copy()))
        search(self, start, end)

    hm.System._search = recording_search
    system, _, _, _ = mc.near_tie_system(seed, std, guard, placement, delays, symbols, align, 32 if std == 0 else 16,
                                         rate, snr_db, shift)
    hm.System._search = search
    results = system.results
    used = [k for k, r in enumerate(results) if not r['ignored']]
    slips = [k for k in used if results[k].get('slip', 0)]
    offsets = [tuple(r['offset']) for r in results]
    moves = [k for k in range(6, len(results)) if offsets[k] != offsets[k - 1]]
    steps = system.step_adjust
    row = {'slips after result 3': len([k for k in slips if k >= 3]), 'offset moves after result 6': len(moves),
           'step walk': int(max(abs(s) for s in steps) > 256), 'step adjustment': steps[0]}
    if rate == 0.0:
        errors = mc.window_errors(system, std, guard, placement, shift)
        row['slips at correct timing'] = len([k for k in slips if k >= 3 and errors[k] == 0])
        row['overshoots'] = len([k for k in slips if 0 < abs(errors[k]) < 50 and
                                 (errors[k] + results[k]['e_t']) * errors[k] < 0])
        row['zero read 3 or more off'] = len([k for k in used if abs(errors[k]) >= 3 and results[k]['e_t'] == 0])
        row['ending off'] = int(errors[-1] != 0)
        row['ending late'] = int(errors[-1] > 0)
        if not any(delays):
            row.update(metric_truth(system, windows, guard))
    return rule, kind, row


def jobs():
    rng = np.random.default_rng(2026)
    plans = []
    for k in range(24):
        plans.append(('same signal, DVB-T', 1000 + k, 0, 1 - k % 2, round(float(rng.uniform(0.25, 0.75)), 3),
                      (0, 0, 0, 0), 20, False, 0.0, None, 0))
    for k in range(60):
        std = k % 2
        delays = (0,) + tuple(int(d) for d in rng.integers(-12, 13, 3))
        placement = 0.0 if std else round(float(rng.uniform(0.25, 0.75)), 3)
        plans.append(('whole-sample delays', 2000 + k, std, (k // 2) % 2, placement, delays, 20, True, 0.0, None, 0))
    for k in range(40):
        delays = (0.0,) + tuple(round(float(d), 2) for d in rng.uniform(-12, 12, 3))
        plans.append(('20 dB, fractional delays, DVB-T', 3000 + k, 0, k % 2, round(float(rng.uniform(0.25, 0.75)), 3),
                      delays, 20, True, 0.0, 20.0, 0))
    for k, (std, ppm) in enumerate([(0, -40), (0, 40), (1, -40), (1, 40)]):
        plans.append(('{:+d} ppm, 60 symbols, {}'.format(ppm, 'ISDB-T' if std else 'DVB-T'), 4000 + k, std, 1, 0.5,
                      (0, 0, 0, 0), 60, False, ppm * 1e-6, None, 0))
    for k in range(240):
        std = k % 2
        placement = 0.0 if std else round(float(rng.uniform(0.3, 0.7)), 3)
        plans.append(('same signal, start up to 300 off', 5000 + k, std, (k // 2) % 2, placement, (0, 0, 0, 0), 20,
                      False, 0.0, None, int(rng.integers(-300, 301))))
    return [(rule,) + plan for rule in ('release 1.6', 'present') for plan in plans]


def main():
    processes = int(sys.argv[1]) if len(sys.argv) > 1 else 8
    with Pool(processes) as pool:
        rows = pool.map(run, jobs(), chunksize=1)
    table = {}
    for rule, kind, row in rows:
        table.setdefault((kind, rule), []).append(row)
    for (kind, rule), group in table.items():
        fields = [key for key in group[0] if key != 'step adjustment']
        totals = ', '.join('{} {}'.format(key, sum(r[key] for r in group)) for key in fields)
        line = '{:34s} {:12s} {} runs: {}'.format(kind, rule, len(group), totals)
        if 'ppm' in kind:
            line += ', final step adjustment {}'.format(group[0]['step adjustment'])
        print(line)


if __name__ == '__main__':
    main()
