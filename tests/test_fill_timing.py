# ============================================================================
# test_fill_timing.py   Verdicts of the fill timing summary
# ============================================================================

import os
import subprocess
import sys

ROOT   = os.path.dirname(os.path.dirname(__file__))
SCRIPT = os.path.join(ROOT, "scripts", "fill_timing_summary.py")
CASES  = os.path.join(ROOT, "tests", "cases", "fill_timing")


def run(*names):
    paths = [os.path.join(CASES, name) for name in names]
    return subprocess.run([sys.executable, SCRIPT, *paths], capture_output=True, text=True)


def test_met_slack_passes():
    result = run("slow_func.log")
    assert result.returncode == 0
    assert "PASS fill timing" in result.stdout


def test_negative_hold_fails():
    result = run("slow_func.log", "fast_func_negative.log")
    assert result.returncode == 1
    assert "-0.012  FAIL" in result.stdout


def test_log_without_slack_fails():
    result = run("slow_shift_cut.log")
    assert result.returncode == 1
    assert "FAIL input" in result.stdout


def test_missing_log_fails():
    result = run("no_such.log")
    assert result.returncode == 1
    assert "cannot read" in result.stdout
