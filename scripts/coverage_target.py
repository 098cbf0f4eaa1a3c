#!/usr/bin/env python3
import json
import sys

summary_path, target = sys.argv[1], float(sys.argv[2])
try:
    summary = json.load(open(summary_path))
    coverage = summary['testable_coverage']
    classes = summary['classes']
except (OSError, ValueError, KeyError) as error:
    print(f'FAIL stuck_at_target: no coverage in {summary_path} ({error})')
    sys.exit(1)

verdict = 'PASS' if coverage >= target else 'FAIL'
print(f'{verdict} stuck_at_target: testable coverage {coverage:.2f}% against {target:.1f}%, '
      f'{classes["undetected"]} faults not detected and {classes["redundant"]} proven untestable by the test '
      f'generator, both counted as testable')
sys.exit(verdict != 'PASS')
