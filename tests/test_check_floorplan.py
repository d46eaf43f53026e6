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


TOP_PLACED = ROOT / "build/redm_top/results/3_3_place_gp.def"
TOP_LEFS = [ROOT / "build/redm_top/abstract/redm_antenna.lef", LEF_DIR / "fakeram7_128x64.lef",
            LEF_DIR / "fakeram7_256x32.lef"]


def run_top_check(def_path):
    command = [sys.executable, str(ROOT / "scripts/check_floorplan.py"), "--level", "redm_top",
               "--def", str(def_path), "--config", str(ROOT / "flow/redm_top/config.mk")]
    for lef in TOP_LEFS:
        command += ["--lef", str(lef)]
    return subprocess.run(command, capture_output=True, text=True)


@pytest.fixture(scope="module")
def top_placed():
    if not TOP_PLACED.exists():
        pytest.fail("no placed top: run make place-top first")
    return TOP_PLACED.read_text()


def move_component(text, name, dx, dy):
    pattern = r"(- %s \S+ \+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)" % re.escape(name)
    moved = re.sub(pattern, lambda m: "%s%d %d" % (m.group(1), int(m.group(2)) + dx, int(m.group(3)) + dy), text)
    assert moved != text
    return moved


def test_placed_top_passes(top_placed):
    result = run_top_check(TOP_PLACED)
    assert result.returncode == 0, result.stdout
    assert "channel u_antenna0 to u_antenna1" in result.stdout


def test_wide_channel_fails(top_placed, tmp_path):
    # 4 um east of its place, at 1000 units a micron
    path = tmp_path / "wide.def"
    path.write_text(move_component(top_placed, "u_antenna3", 4000, 0))
    result = run_top_check(path)
    assert result.returncode == 1
    assert "channel u_antenna2 to u_antenna3" in result.stdout


def test_macro_outside_band_fails(top_placed, tmp_path):
    path = tmp_path / "band.def"
    path.write_text(move_component(top_placed, "u_control.u_list_ring.u_ring_mem0.u_macro", 0, 40000))
    result = run_top_check(path)
    assert result.returncode == 1
    assert "u_ring_mem0.u_macro" in result.stdout and "band" in result.stdout
