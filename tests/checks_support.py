import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]


def run_script(name, *arguments):
    command = [sys.executable, str(ROOT / "scripts" / name)] + [str(a) for a in arguments]
    return subprocess.run(command, capture_output=True, text=True, cwd=ROOT)


def simulate_command(bench):
    """The simulator command line of the checks, as the make include gives it."""
    result = subprocess.run(["make", "-s", "--no-print-directory", "-f", "tools/tools.mk", "-f", "tools/checks_tools.mk",
                             "--eval", "print-simulate: ; @echo '$(call check_simulate,%s)'" % bench,
                             "print-simulate"], capture_output=True, text=True, cwd=ROOT)
    assert result.returncode == 0, result.stderr
    return result.stdout.strip()


def cell_models(folder):
    path = Path(folder) / "cells.v"
    result = run_script("sim_cells.py", "--out", path)
    assert result.returncode == 0, result.stdout
    return path
