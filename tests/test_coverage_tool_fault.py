"""scripts/coverage_tool_fault.py on made-up sign-off output: it passes only a measured coverage or the lost short
circuit, and fails on every other input."""
import json
import os
import subprocess
import sys

import pytest

SCRIPT = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), 'scripts', 'coverage_tool_fault.py')

BENCH_LINES = {
    10: '    end while (x == null || x.dec_edge < 0);',
    20: '        if (x != null && x.words[3] !== 0) fail("words");',
    30: '    end while (count < 3 || done);',
}

CPP_OR = '''            if (!(((VlNull{{}} == __Vtask_t__DOT__wait__7__x)
                   {op} VL_GTS_IQQ(64, 0ULL, VL_NULL_CHECK(__Vtask_t__DOT__wait__7__x, "{root}/tb/bench.svh", 10)
                                ->__PVT__dec_edge)))) break;
'''
CPP_AND = '''                    if (((VlNull{{}} != __Vtask_t__DOT__skip__9__x)
                         {op} (0U != ((VL_NULL_CHECK(__Vtask_t__DOT__skip__9__x, "{root}/tb/bench.svh", 20)
                                     ->__PVT__words.at(3U)[0U]
                                     | VL_NULL_CHECK(__Vtask_t__DOT__skip__9__x, "{root}/tb/bench.svh", 20)
                                     ->__PVT__words.at(3U)[1U]))))) {{
'''


def make_run(root, coverage_status='open', items=None, bench_status='pass', cpp=None, report=True):
    """A sign-off output folder build/out with its report, a coverage build's C++ and the bench's source."""
    tb = root / 'tb'
    tb.mkdir(exist_ok=True)
    lines = [''] * 40
    for number, text in BENCH_LINES.items():
        lines[number - 1] = text
    (tb / 'bench.svh').write_text('\n'.join(lines) + '\n')
    out = root / 'build' / 'out'
    obj = out / 'coverage' / 'line0' / 'obj'
    obj.mkdir(parents=True)
    if cpp is not None:
        (obj / 'Vbench__0.cpp').write_text('void f() {\n' + cpp.format(root=root) + '}\n')
    if items is None:
        items = [{'name': 'pragmas', 'status': 'pass', 'text': 'none'}, stop_item(10)]
    checks = {'coverage': {'status': coverage_status, 'items': items},
              'bench': {'status': bench_status,
                        'items': [{'name': 'run/test=resets', 'status': bench_status, 'text': 'BENCH PASS'}]}}
    if report:
        (out / 'report.json').write_text(json.dumps({'name': 'cbe', 'checks': checks}))
    return 'build/out'


def stop_item(line, message='Null pointer dereferenced'):
    return {'name': 'run', 'status': 'error',
            'text': f'run test=resets of cbe_tb does not pass: %Error: tb/bench.svh:{line}: {message}; '
                    f'see build/out/coverage/line0/test=resets.log'}


def judge(root, out):
    result = subprocess.run([sys.executable, SCRIPT, out], cwd=root, capture_output=True, text=True)
    return result.returncode, result.stdout


def test_measured_coverage_passes(tmp_path):
    out = make_run(tmp_path, coverage_status='pass', items=[{'name': 'lines', 'status': 'pass', 'text': '100 %'}])
    code, text = judge(tmp_path, out)
    assert code == 0 and text.startswith('PASS coverage_tool_fault cbe: sign-off measured coverage')


def test_lost_or_stands_in(tmp_path):
    out = make_run(tmp_path, cpp=CPP_OR.replace('{op}', '|'))
    code, text = judge(tmp_path, out)
    assert code == 0, text
    assert text.startswith('OPEN coverage_tool_fault cbe:') and 'test=resets at tb/bench.svh:10' in text
    assert 'coverage figures were not measured' in text


def test_lost_and_stands_in(tmp_path):
    out = make_run(tmp_path, items=[stop_item(20)], cpp=CPP_AND.replace('{op}', '&'))
    code, text = judge(tmp_path, out)
    assert code == 0, text


@pytest.mark.parametrize('cpp, line', [(CPP_OR.replace('{op}', '||'), 10), (CPP_AND.replace('{op}', '&&'), 20)])
def test_kept_short_circuit_fails(tmp_path, cpp, line):
    out = make_run(tmp_path, items=[stop_item(line)], cpp=cpp)
    code, text = judge(tmp_path, out)
    assert code == 1 and 'so the stop is not the lost short circuit' in text


def test_other_message_fails(tmp_path):
    out = make_run(tmp_path, items=[stop_item(10, 'Assertion failed')], cpp=CPP_OR.replace('{op}', '|'))
    code, text = judge(tmp_path, out)
    assert code == 1 and 'failed otherwise' in text


def test_other_item_fails(tmp_path):
    items = [stop_item(10), {'name': 'lines', 'status': 'fail', 'text': '80 % (at least 90)'}]
    out = make_run(tmp_path, items=items, cpp=CPP_OR.replace('{op}', '|'))
    code, text = judge(tmp_path, out)
    assert code == 1 and 'coverage item lines failed otherwise' in text


def test_line_of_another_form_fails(tmp_path):
    out = make_run(tmp_path, items=[stop_item(30)], cpp=CPP_OR.replace('{op}', '|'))
    code, text = judge(tmp_path, out)
    assert code == 1 and 'is not a null test and a member read' in text


def test_bench_group_not_passed_fails(tmp_path):
    out = make_run(tmp_path, bench_status='fail', cpp=CPP_OR.replace('{op}', '|'))
    code, text = judge(tmp_path, out)
    assert code == 1 and 'did not pass in the bench group' in text


def test_missing_cpp_fails(tmp_path):
    out = make_run(tmp_path, cpp=None)
    code, text = judge(tmp_path, out)
    assert code == 1 and 'no C++ in' in text


def test_cpp_without_that_read_fails(tmp_path):
    out = make_run(tmp_path, cpp=CPP_AND.replace('{op}', '&'))
    code, text = judge(tmp_path, out)
    assert code == 1 and 'no null test followed by a member read of tb/bench.svh:10' in text


def test_missing_report_fails(tmp_path):
    out = make_run(tmp_path, report=False)
    code, text = judge(tmp_path, out)
    assert code == 1 and 'no readable report' in text


def test_report_without_coverage_fails(tmp_path):
    out = make_run(tmp_path, cpp=CPP_OR.replace('{op}', '|'))
    (tmp_path / out / 'report.json').write_text(json.dumps({'name': 'cbe', 'checks': {'bench': {}}}))
    code, text = judge(tmp_path, out)
    assert code == 1 and 'holds no coverage check' in text


def test_no_argument_is_an_error(tmp_path):
    result = subprocess.run([sys.executable, SCRIPT], cwd=tmp_path, capture_output=True, text=True)
    assert result.returncode == 2
