import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
PLACED = ROOT / "build/redm_antenna/results/3_3_place_gp.def"
LEF_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef"]


def run_check(def_path, config=ROOT / "flow/redm_antenna/config.mk"):
    command = [sys.executable, str(ROOT / "scripts/check_floorplan.py"), "--level", "redm_antenna",
               "--def", str(def_path), "--config", str(config)]
    for lef in LEFS:
        command += ["--lef", str(LEF_DIR / lef)]
    return subprocess.run(command, capture_output=True, text=True)


@pytest.fixture(scope="module")
def placed():
    if not PLACED.exists():
        pytest.fail("no placed partition: run make place-antenna first")
    return PLACED.read_text()


def test_placed_partition_passes(placed):
    result = run_check(PLACED)
    assert result.returncode == 0, result.stdout


def test_wrong_macro_orientation_fails(placed, tmp_path):
    bad = re.sub(r"(u_bank_h0_b1\S* fakeram_256x128 \+ \w+ \( -?\d+ -?\d+ \) )FN", r"\1N", placed)
    assert bad != placed
    path = tmp_path / "bad.def"
    path.write_text(bad)
    result = run_check(path)
    assert result.returncode == 1
    assert "u_bank_h0_b1" in result.stdout


def test_pin_on_wrong_edge_fails(placed, tmp_path):
    match = re.search(r"- fft_valid \+ NET fft_valid.*?;", placed, re.S)
    assert match
    entry = re.sub(r"\( -?\d+ -?\d+ \) (\w+) ;", "( 110000 0 ) \\1 ;", match.group(0))
    path = tmp_path / "bad.def"
    path.write_text(placed.replace(match.group(0), entry))
    result = run_check(path)
    assert result.returncode == 1
    assert "fft_valid" in result.stdout


def test_wrong_routing_layer_fails(placed, tmp_path):
    config = tmp_path / "config.mk"
    text = (ROOT / "flow/redm_antenna/config.mk").read_text()
    config.write_text(text.replace("MAX_ROUTING_LAYER = M6", "MAX_ROUTING_LAYER = M7"))
    result = run_check(PLACED, config)
    assert result.returncode == 1
    assert "MAX_ROUTING_LAYER" in result.stdout
