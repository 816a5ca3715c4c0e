"""Hold slack of the estimate against the extraction, endpoint by endpoint.

    python3 scripts/hold_estimate_compare.py FINAL.txt ESTIMATE.txt [ESTIMATE2.txt ...]

Reads the endpoint reports of scripts/estimate_hold_probe.tcl. For the
endpoints whose extracted slack is under 30 ps, prints the distribution of
(estimated - extracted) slack, the number of endpoints that the estimate puts
under 8 and 16 ps (the top's hold margins, without and with the port margin),
and the five endpoints that the estimate reads most optimistically.
Diagnostic only. Exits 1 on a report line it cannot read or an empty report.
"""
import sys

import numpy as np

NEAR = 30.0


def slacks(path):
    found = {}
    started = False
    for line in open(path):
        words = line.split()
        if line.startswith('Endpoint'):
            started = True
            continue
        if not started or not words or line.startswith('-') or line.startswith('min_delay') \
                or line.startswith('Required') or words[0] == 'Delay':
            continue
        if len(words) < 4:
            continue
        if words[-1] in ('(MET)', '(VIOLATED)'):
            words = words[:-1]
        try:
            found[words[0]] = float(words[-1])
        except ValueError:
            sys.exit(f'{path}: cannot read {line.strip()!r}')
    if not found:
        sys.exit(f'{path}: no endpoint')
    return found


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    final = slacks(sys.argv[1])
    for path in sys.argv[2:]:
        estimate = slacks(path)
        near = [name for name in final if name in estimate and final[name] < NEAR]
        if not near:
            sys.exit(f'{path}: no common endpoint under {NEAR} ps')
        gap = np.array([estimate[name] - final[name] for name in near])
        p = np.percentile(gap, [1, 50, 90, 99, 99.9, 100])
        print(f'{path}: {len(near)} endpoints under {NEAR:.0f} ps extracted; estimate - extraction '
              f'p1 {p[0]:.1f} p50 {p[1]:.1f} p90 {p[2]:.1f} p99 {p[3]:.1f} p99.9 {p[4]:.1f} max {p[5]:.1f} ps; '
              f'estimate under 8 ps: {sum(1 for v in estimate.values() if v < 8)}, '
              f'under 16 ps: {sum(1 for v in estimate.values() if v < 16)}')
        worst = sorted(((estimate[name] - final[name], name) for name in near), reverse=True)[:5]
        for gap_ps, name in worst:
            print(f'  {name}: estimate {estimate[name]:.1f}, extraction {final[name]:.1f} ps ({gap_ps:+.1f})')


if __name__ == '__main__':
    main()
