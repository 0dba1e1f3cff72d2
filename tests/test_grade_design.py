import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "grade_design.py"


def check(design, out):
    return subprocess.run([sys.executable, SCRIPT, "--design", design, "--period-ns", "6.781", "--out", out, "--check"],
                          capture_output=True, text=True)


def test_committed_grade_follows_design():
    result = check(ROOT / "design.json", ROOT / "designs" / "mvdr_147m.json")
    assert result.returncode == 0, result.stderr


def test_grade_changes_only_the_core_period():
    product = json.loads((ROOT / "design.json").read_text())
    grade = json.loads((ROOT / "designs" / "mvdr_147m.json").read_text())
    core = [clock for clock in grade["clocks"] if clock["port"] == "clk"][0]
    assert core["period_ns"] == 6.781 and core["target_ns"] == 6.781
    for clock in grade["clocks"]:
        if clock["port"] == "clk":
            clock.update(period_ns=7.398, target_ns=7.398)
    assert grade == product


def test_check_fails_on_a_stale_grade(tmp_path):
    design = json.loads((ROOT / "design.json").read_text())
    design["bench"]["plusargs"].append("+test=extra")
    changed = tmp_path / "design.json"
    changed.write_text(json.dumps(design, indent=2) + "\n")
    result = check(changed, ROOT / "designs" / "mvdr_147m.json")
    assert result.returncode != 0
    assert "differs from design.json" in result.stderr
