import pytest

from checks_support import ROOT, cell_models, run_script, simulate_command

PARTITION = ROOT / "build/redm_antenna/results/6_final.v"
TOPS = [ROOT / "build/redm_top/results/6_final.v"] + sorted((ROOT / "build/checks").glob("top_*/redm_top.v"))
MODELS = [ROOT / "models" / name for name in ("fakeram_256x128.sv", "fakeram7_128x64.sv", "fakeram7_256x32.sv")]


@pytest.fixture(scope="module")
def netlists():
    tops = [path for path in TOPS if path.exists()]
    if not PARTITION.exists() or not tops:
        pytest.fail("no netlists of both levels: run make route-antenna, and route the top or make netlist-top")
    return [PARTITION, tops[0]]


def run(tmp_path, netlists, models):
    arguments = ["--cells", cell_models(tmp_path), "--folder", tmp_path / "run",
                 "--simulate", simulate_command("mbist_tb")]
    for path in netlists:
        arguments += ["--netlist", path]
    for path in models:
        arguments += ["--model", path]
    return run_script("mbist_sim.py", *arguments)


def test_clean_and_planted_runs(tmp_path, netlists):
    result = run(tmp_path, netlists, MODELS)
    assert result.returncode == 0, result.stdout
    assert "fail bits 000400000, expected 000400000" in result.stdout


def test_symbol_buffers_stuck_everywhere_fail(tmp_path, netlists):
    broken = tmp_path / "fakeram_256x128.sv"
    text = MODELS[0].read_text()
    broken.write_text(text.replace("stuck_bit = 1'b0;", "stuck_bit = 1'b1;"))
    assert broken.read_text() != text
    result = run(tmp_path, netlists, [broken] + MODELS[1:])
    assert result.returncode == 1
    assert "FAIL clean run" in result.stdout
    assert "fail bits 0ffffffff" in result.stdout


def test_period_that_is_no_time_is_refused(tmp_path):
    result = run_script("mbist_sim.py", "--netlist", tmp_path / "none.v", "--cells", tmp_path / "none.v",
                        "--model", tmp_path / "none.sv", "--folder", tmp_path / "run", "--simulate", "false",
                        "--clock-period", "0")
    assert result.returncode == 1
    assert "FAIL clock period 0 ns is not a positive time" in result.stdout
