# ----------------------------------------------------------------------------
# test_power_breakdown.py -- power breakdown on a small hand-made run
# ----------------------------------------------------------------------------

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "power_breakdown"


def breakdown(def_file="layout.def", activity="activity.tcl"):
    command = [sys.executable, str(ROOT / "checks" / "power_breakdown.py"), "--power", str(CASE / "power"),
               "--report", str(CASE / "report.json"), "--def", str(CASE / def_file),
               "--activity", str(CASE / activity), "--label", "case"]
    return subprocess.run(command, capture_output=True, text=True)


def test_groups_units_and_gates():
    result = breakdown()
    assert result.returncode == 0, result.stdout + result.stderr
    lines = result.stdout.splitlines()
    unit = next(line.split() for line in lines if line.startswith("u_unit "))
    assert unit[1:6] == ["4", "3", "1", "2", "67%"]
    assert unit[6] == "3.00"
    gate = [line.split() for line in lines if line.startswith("u_unit ")][-1]
    assert gate[1:6] == ["1", "2", "2", "2", "0.250"]
    assert any(line.split()[:2] == ["total", "10.00"] for line in lines)


def test_instance_missing_from_layout_fails():
    result = breakdown(def_file="missing_instance.def")
    assert result.returncode == 1
    assert "power-breakdown: FAIL" in result.stdout and "not in" in result.stdout


def test_unread_activity_line_fails():
    result = breakdown(activity="unread_activity.tcl")
    assert result.returncode == 1
    assert "unreadable line" in result.stdout


def test_side_by_side_with_an_earlier_run():
    base = [str(CASE / "power"), str(CASE / "report.json"), str(CASE / "layout.def"), "before"]
    command = [sys.executable, str(ROOT / "checks" / "power_breakdown.py"), "--power", str(CASE / "power"),
               "--report", str(CASE / "report.json"), "--def", str(CASE / "layout.def"), "--label", "after",
               "--base", *base]
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    total = next(line.split() for line in result.stdout.splitlines() if line.startswith("total "))
    assert total == ["total", "10.00", "10.00", "+0.00"]
    unit = next(line.split() for line in result.stdout.splitlines() if line.startswith("u_unit ") and "%" in line)
    assert unit[1:7] == ["3", "3", "1", "1", "67%", "67%"]
