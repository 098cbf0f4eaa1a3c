#!/usr/bin/env python3
"""Stands in for sign-off's coverage check where the simulator loses a short circuit of the locked bench.

Usage: coverage_tool_fault.py OUT [OUT ...]

OUT is the output folder of one sign-off run (its report.json and coverage/ folder). For each, the coverage check
must have passed, or have failed only in runs that stopped on a null handle at a bench line of the form
'h == null || h.member ...' (or 'h != null && h.member ...'), where the simulator's C++ joins the null test and the
member read with a bitwise '|' (or '&') and so reads the member whatever the test gives. The same runs must have passed in the run's bench group, which
builds the bench without coverage. Anything else fails: a missing or unreadable report, a coverage check that was
not run, another failing item or message, a line of another form, C++ that keeps '||', or C++ that can't be found.
Where the fault is seen, the coverage figures of that run are not measured, and this is printed.
"""
import glob
import json
import os
import re
import sys

RUN_TEXT = re.compile(r'^run (?P<test>\S+) of \S+ does not pass: %Error: (?P<file>[\w./-]+):(?P<line>\d+): '
                      r'Null pointer dereferenced; see (?P<log>\S+)$')
# The short-circuit forms of the bench, the operator that the simulator's C++ has for each, and the one it may lose
SOURCE_FORM = re.compile(r'\b(?P<handle>\w+) (?P<test>==|!=) null (?P<join>\|\||&&) (?P=handle)\.\w+')
LOST = {'||': '|', '&&': '&'}


class Fault(Exception):
    pass


def read_report(out):
    path = os.path.join(out, 'report.json')
    try:
        with open(path) as stream:
            return json.load(stream)
    except (OSError, ValueError) as error:
        raise Fault(f'no readable report {path} ({error})')


def source_line(root, file, line):
    path = os.path.join(root, file)
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise Fault(f'no source {path} ({error})')
    if not 1 <= line <= len(lines):
        raise Fault(f'{file} has no line {line}')
    return lines[line - 1]


def joining_operators(obj, file, line, handle, test):
    """Each C++ operator between a null test of the handle and the first member read of file:line after it."""
    sources = sorted(glob.glob(os.path.join(obj, '*.cpp')))
    if not sources:
        raise Fault(f'no C++ in {obj}')
    null_test = re.compile(r'VlNull\{\} ' + re.escape(test) + r' (?P<var>\w+__' + re.escape(handle) + r')\b')
    found = []
    for path in sources:
        with open(path, errors='replace') as stream:
            text = stream.read()
        for match in null_test.finditer(text):
            var = match.group('var')
            read = re.compile(r'VL_NULL_CHECK\(' + var + r', "[^"]*' + re.escape(file) + r'", ' + str(line) + r'\)')
            member = read.search(text, match.end(), match.end() + 2000)
            if not member:
                continue
            operators = re.findall(r'\|\||&&|\||&', text[match.end():member.start()])
            if len(operators) != 1:
                raise Fault(f'{os.path.basename(path)}: {len(operators)} operators between the null test and the '
                            f'member read of {file}:{line}, expected one')
            found.append(operators[0])
    if not found:
        raise Fault(f'no null test followed by a member read of {file}:{line} in the C++ of {obj}')
    return found


def judge(out, root):
    report = read_report(out)
    name = report.get('name', out)
    checks = report.get('checks')
    if not isinstance(checks, dict) or 'coverage' not in checks:
        raise Fault(f'{name}: the report holds no coverage check')
    coverage = checks['coverage']
    if coverage.get('status') == 'pass':
        return f'PASS coverage_tool_fault {name}: sign-off measured coverage, and nothing stands in'
    failing = [item for item in coverage.get('items', []) if item.get('status') != 'pass']
    if not failing:
        raise Fault(f'{name}: coverage is {coverage.get("status")} with no failing item')
    bench = {item.get('name'): item.get('status') for item in checks.get('bench', {}).get('items', [])}
    stops = []
    for item in failing:
        match = RUN_TEXT.match(item.get('text', ''))
        if item.get('name') != 'run' or not match:
            raise Fault(f'{name}: coverage item {item.get("name")} failed otherwise: {item.get("text", "")}')
        file, line, test = match.group('file'), int(match.group('line')), match.group('test')
        text = source_line(root, file, line)
        form = SOURCE_FORM.search(text)
        if not form:
            raise Fault(f'{name}: {file}:{line} is not a null test and a member read joined by || or &&: '
                        f'{text.strip()}')
        obj = os.path.join(os.path.dirname(os.path.join(root, match.group('log'))), 'obj')
        operators = joining_operators(obj, file, line, form.group('handle'), form.group('test'))
        lost = LOST[form.group('join')]
        if any(operator != lost for operator in operators):
            raise Fault(f'{name}: the C++ of {file}:{line} joins the null test with {" ".join(operators)}, so the '
                        f'stop is not the lost short circuit')
        if bench.get('run/' + test) != 'pass':
            raise Fault(f'{name}: {test} did not pass in the bench group ({bench.get("run/" + test, "not run")})')
        stops.append(f'{test} at {file}:{line}')
    return (f'OPEN coverage_tool_fault {name}: the simulator joined a null test and a member read bitwise '
            f'in the coverage build, so {", ".join(stops)} stopped on a null handle; the bench group passed the '
            f'same runs; coverage figures were not measured in this run')


def main(argv):
    if len(argv) < 2 or argv[1].startswith('-'):
        print(__doc__.strip().splitlines()[2])
        return 2
    root = os.getcwd()
    failed = False
    for out in argv[1:]:
        try:
            print(judge(out, root))
        except Fault as fault:
            print(f'FAIL coverage_tool_fault: {fault}')
            failed = True
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main(sys.argv))
