"""Loop behaviour on clean and noisy signals with correct timing, release 1.5's peak search and drift error against
the present ones, in the reference model (front and correlator bit-true, loops behavioural). Not part of CI.

    python3 model/near_tie_sweep.py [processes]
"""

import inspect
import os
import sys
import textwrap
from multiprocessing import Pool

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import hunza_model as hm
import make_cases as mc

PRESENT_LOOP = hm.System._loop
DRIFT_LINE = 'error = e_t + (raw[b] if abs(raw[b]) >= 2 else 0)'
source = textwrap.dedent(inspect.getsource(hm.System._loop))
assert DRIFT_LINE in source
namespace = {}
exec(source.replace(DRIFT_LINE, 'error = e_t + raw[b]'), hm.__dict__, namespace)
RELEASE_1_5_LOOP = namespace['_loop']


def use_rule(rule):
    if rule == 'release 1.5':
        hm.BRANCH_MARGIN, hm.SUM_MARGIN, hm.System._loop = 0, 0, RELEASE_1_5_LOOP
    else:
        hm.BRANCH_MARGIN, hm.SUM_MARGIN, hm.System._loop = 2, 8, PRESENT_LOOP


def window_errors(system, std, guard, placement):
    """Distance of the common window from correct timing at each result, from the slips and branch 0's offset."""
    n, ng, l = hm.lengths(0, guard)
    numerator, denominator = hm.RATIO[std]
    first_output = 2 * numerator / denominator
    fraction = (-first_output - placement) % 1.0
    correct = int(0.4 * l) + int(round(1 + first_output + fraction + placement))
    errors = []
    slipped = 0
    offset = 0
    for result in system.results:
        errors.append(hm.wrap(slipped + offset - correct, l))
        offset = result['offset'][0]
        slipped += result.get('slip', 0) or 0
    return errors


def run(job):
    rule, kind, seed, std, guard, placement, delays, symbols, align, rate, snr_db = job
    use_rule(rule)
    system, _, _, _ = mc.near_tie_system(seed, std, guard, placement, delays, symbols, align, 32 if std == 0 else 16,
                                         rate, snr_db)
    results = system.results
    used = [k for k, r in enumerate(results) if not r['ignored']]
    slips = [k for k in used if r_slip(results[k])]
    offsets = [tuple(r['offset']) for r in results]
    moves = [k for k in range(6, len(results)) if offsets[k] != offsets[k - 1]]
    steps = system.step_adjust
    row = {'slips after result 3': len([k for k in slips if k >= 3]), 'offset moves after result 6': len(moves),
           'step walk': int(max(abs(s) for s in steps) > 256),
           'last two used read e_t != 0': int(all(results[k]['e_t'] != 0 for k in used[-2:])),
           'step adjustment': steps[0]}
    if rate == 0.0:
        errors = window_errors(system, std, guard, placement)
        row['slips at correct timing'] = len([k for k in slips if k >= 3 and errors[k] == 0])
        row['overshoots'] = len([k for k in slips if 0 < abs(errors[k]) < 50 and
                                 (errors[k] + results[k]['e_t']) * errors[k] < 0])
        row['ending off'] = int(errors[-1] != 0)
    return rule, kind, row


def jobs():
    rng = np.random.default_rng(2026)
    plans = []
    for k in range(24):
        plans.append(('same signal, DVB-T', 1000 + k, 0, 1 - k % 2, round(float(rng.uniform(0.25, 0.75)), 3),
                      (0, 0, 0, 0), 20, False, 0.0, None))
    for k in range(60):
        std = k % 2
        delays = (0,) + tuple(int(d) for d in rng.integers(-12, 13, 3))
        placement = 0.0 if std else round(float(rng.uniform(0.25, 0.75)), 3)
        plans.append(('whole-sample delays', 2000 + k, std, (k // 2) % 2, placement, delays, 20, True, 0.0, None))
    for k in range(40):
        delays = (0.0,) + tuple(round(float(d), 2) for d in rng.uniform(-12, 12, 3))
        plans.append(('20 dB, fractional delays, DVB-T', 3000 + k, 0, k % 2, round(float(rng.uniform(0.25, 0.75)), 3),
                      delays, 20, True, 0.0, 20.0))
    for k, (std, ppm) in enumerate([(0, -40), (0, 40), (1, -40), (1, 40)]):
        plans.append(('{:+d} ppm, 60 symbols, {}'.format(ppm, 'ISDB-T' if std else 'DVB-T'), 4000 + k, std, 1, 0.5,
                      (0, 0, 0, 0), 60, False, ppm * 1e-6, None))
    return [(rule,) + plan for rule in ('release 1.5', 'present') for plan in plans]


def main():
    processes = int(sys.argv[1]) if len(sys.argv) > 1 else 8
    with Pool(processes) as pool:
        rows = pool.map(run, jobs())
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


def r_slip(result):
    return bool(result.get('slip', 0))


if __name__ == '__main__':
    main()
