import json

import synthetic_netlists as synthetic
from checks_support import cell_models, run_script, simulate_command


def prepare(tmp_path, top=True):
    (tmp_path / "partition.v").write_text(synthetic.partition())
    arguments = ["--partition", tmp_path / "partition.v", "--chains-out", tmp_path / "chains.json"]
    netlists = [tmp_path / "partition.v"]
    if top:
        (tmp_path / "top.v").write_text(synthetic.top())
        arguments += ["--top", tmp_path / "top.v"]
        netlists.append(tmp_path / "top.v")
    assert run_script("check_scan.py", *arguments).returncode == 0
    return netlists


def shift(tmp_path, netlists, chains=None):
    arguments = ["--chains", chains or tmp_path / "chains.json", "--cells", cell_models(tmp_path),
                 "--folder", tmp_path / "run", "--simulate", simulate_command("scan_shift_tb")]
    for path in netlists:
        arguments += ["--netlist", path]
    return run_script("scan_shift.py", *arguments)


def test_both_levels_shift_and_capture(tmp_path):
    result = shift(tmp_path, prepare(tmp_path))
    assert result.returncode == 0, result.stdout
    assert "SCAN SHIFT PASS" in result.stdout


def test_inverting_chain_fails(tmp_path):
    netlists = prepare(tmp_path, top=False)
    text = netlists[0].read_text()
    netlists[0].write_text(text.replace("BUFx2_ASAP7_75t_L scan_in_buffer_3", "INVx2_ASAP7_75t_L scan_in_buffer_3"))
    result = shift(tmp_path, netlists)
    assert result.returncode == 1
    assert "FAIL chain 3" in result.stdout


def test_incomplete_chain_file_fails(tmp_path):
    netlists = prepare(tmp_path, top=False)
    chains = json.loads((tmp_path / "chains.json").read_text())
    chains["complete"] = False
    (tmp_path / "chains.json").write_text(json.dumps(chains))
    result = shift(tmp_path, netlists)
    assert result.returncode == 1
    assert "did not trace every chain" in result.stdout
