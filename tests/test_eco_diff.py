# ----------------------------------------------------------------------------
# test_eco_diff.py -- changed-logic edits and their self-check
# ----------------------------------------------------------------------------

import importlib.util
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "eco_changed"


def load_module():
    spec = importlib.util.spec_from_file_location("eco_diff", ROOT / "flow" / "eco_diff.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def kit_files():
    script = "source flow/settings/kit.tcl; puts $slow_libs; puts $cell_lefs"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, cwd=ROOT, check=True)
    libraries, lefs = result.stdout.splitlines()[:2]
    return [path for path in libraries.split() if "_RVT_" in path], [path for path in lefs.split() if "_R_" in path]


# The case is decided by structure and simulation alone, so the solver
# command is one that always fails: a run that needs the solver fails.
def case_arguments(output):
    libraries, lefs = kit_files()
    arguments = ["--changed", "--start", str(CASE / "start.v"), "--new", str(CASE / "new.v"), "--sat", "false",
                 "--prefix", "eco2", "--max-cells", "10", "-o", str(output)]
    arguments += [word for path in lefs for word in ("--lef", path)]
    arguments += [word for path in libraries for word in ("--lib", path)]
    return arguments


@pytest.fixture(scope="module")
def plan(tmp_path_factory):
    eco_diff = load_module()
    return eco_diff, eco_diff.plan_logic_edits(eco_diff.arguments(case_arguments(tmp_path_factory.mktemp("plan") / "e")))


def test_case_is_current():
    before = {name: (CASE / name).read_text() for name in ("start.v", "new.v")}
    subprocess.run([sys.executable, str(CASE / "make_cases.py")], check=True)
    assert before == {name: (CASE / name).read_text() for name in ("start.v", "new.v")}


def test_select_is_driven_anew_and_muxes_stay(tmp_path):
    output = tmp_path / "eco_edits.tcl"
    result = subprocess.run([sys.executable, str(ROOT / "flow" / "eco_diff.py")] + case_arguments(output),
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    assert result.stdout.strip() == ("eco_diff: 4 registers changed, 0 added, 1 internal nets re-driven, "
                                     "2 cells added, 0 cells removed, 1 pins moved")
    edits = output.read_text()
    assert "{{g_select_buffer} A eco2_g_load_Y}" in edits
    assert "g_mux" not in edits


def test_self_check_passes_the_plan(plan):
    eco_diff, planned = plan
    removed, problems = eco_diff.settle_logic_edits(planned)
    assert (removed, problems) == ([], [])


def test_self_check_fails_without_the_move(plan):
    eco_diff, planned = plan
    moves = planned.edits.moves
    planned.edits.moves = moves[1:]
    try:
        _, problems = eco_diff.settle_logic_edits(planned)
    finally:
        planned.edits.moves = moves
    assert sorted(problems) == [f"r{bit}/D differs in simulation" for bit in range(4)]


def test_self_check_fails_on_a_changed_gate(plan):
    eco_diff, planned = plan
    gates = planned.edits.gates
    name = next(name for name, (master, _) in gates.items() if master.startswith("AND2"))
    master, pins = gates[name]
    gates[name] = ("OR2x2_ASAP7_75t_R", pins)
    try:
        _, problems = eco_diff.settle_logic_edits(planned)
    finally:
        gates[name] = (master, pins)
    assert sorted(problems) == [f"r{bit}/D differs in simulation" for bit in range(4)]
