# ----------------------------------------------------------------------------
# test_ci.py -- the CI step runner on passing and failing steps
# ----------------------------------------------------------------------------

import importlib.util
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]


def load_runner():
    spec = importlib.util.spec_from_file_location("ci", ROOT / "checks" / "ci.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def test_exit_rule():
    ci = load_runner()
    assert ci.judge("exit", 0, "") == (True, "exit 0")
    assert ci.judge("exit", 2, "")[0] is False


def test_signoff_rule():
    ci = load_runner()
    assert ci.judge("signoff", 0, "x\nSIGNOFF PARTIAL koheru_ptu (not signed off)\n")[0]
    assert ci.judge("signoff", 0, "SIGNOFF OPEN koheru_ptu\n")[0]
    assert not ci.judge("signoff", 1, "SIGNOFF FAIL koheru_ptu\n")[0]
    assert not ci.judge("signoff", 0, "SIGNOFF FAIL koheru_ptu\n")[0]
    assert not ci.judge("signoff", 0, "")[0]
    assert not ci.judge("signoff", 0, "something else\n")[0]


def test_failing_step_fails_the_run(tmp_path, monkeypatch, capsys):
    ci = load_runner()
    monkeypatch.setattr(ci, "STEPS", [("good", "true", 10, "exit"), ("bad", "false", 10, "exit"),
                                      ("slow", "sleep 5", 1, "exit")])
    monkeypatch.setattr("sys.argv", ["ci.py", "--logs", str(tmp_path)])
    assert ci.main() == 1
    assert capsys.readouterr().out.splitlines()[-1] == "1 passed, 2 failed"
