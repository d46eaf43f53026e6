import json

import synthetic_netlists as synthetic
from checks_support import cell_models, run_script, simulate_command
from test_check_scan import edit_definition, write_definition


def prepare(tmp_path, top=True):
    (tmp_path / "partition.v").write_text(synthetic.partition())
    arguments = ["--partition", tmp_path / "partition.v", "--chains-out", tmp_path / "chains.json"]
    netlists = [tmp_path / "partition.v"]
    if top:
        (tmp_path / "top.v").write_text(synthetic.top())
        arguments += ["--top", tmp_path / "top.v"]
        netlists.append(tmp_path / "top.v")
    assert run_script("check_scan.py", *arguments).returncode == 0
    definition, result = write_definition(tmp_path, top)
    assert result.returncode == 0, result.stdout
    return netlists, definition


def shift(tmp_path, prepared, chains=None):
    netlists, definition = prepared
    arguments = ["--definition", definition, "--chains", chains or tmp_path / "chains.json",
                 "--cells", cell_models(tmp_path), "--folder", tmp_path / "run",
                 "--simulate", simulate_command("scan_shift_tb")]
    for path in netlists:
        arguments += ["--netlist", path]
    return run_script("scan_shift.py", *arguments)


def test_both_levels_shift_and_capture(tmp_path):
    result = shift(tmp_path, prepare(tmp_path))
    assert result.returncode == 0, result.stdout
    assert "SCAN SHIFT PASS" in result.stdout


def test_inverting_chain_fails(tmp_path):
    prepared = prepare(tmp_path, top=False)
    partition = prepared[0][0]
    text = partition.read_text()
    partition.write_text(text.replace("BUFx2_ASAP7_75t_L scan_in_buffer_3", "INVx2_ASAP7_75t_L scan_in_buffer_3"))
    result = shift(tmp_path, prepared)
    assert result.returncode == 1
    assert "FAIL chain 3" in result.stdout


def test_incomplete_chain_file_fails(tmp_path):
    prepared = prepare(tmp_path, top=False)
    chains = json.loads((tmp_path / "chains.json").read_text())
    chains["complete"] = False
    (tmp_path / "chains.json").write_text(json.dumps(chains))
    result = shift(tmp_path, prepared)
    assert result.returncode == 1
    assert "did not trace every chain" in result.stdout


def test_definition_with_two_flops_swapped_fails(tmp_path):
    prepared = prepare(tmp_path)

    def swap(definition):
        elements = definition["chains"][20]["elements"]
        elements[3], elements[4] = elements[4], elements[3]

    edit_definition(prepared[1], swap)
    result = shift(tmp_path, prepared)
    assert result.returncode == 1
    assert "FAIL chain 20: flop 2 holds" in result.stdout


def test_definition_with_wrong_length_fails(tmp_path):
    prepared = prepare(tmp_path)
    edit_definition(prepared[1], lambda definition: definition["chains"][6].update(length=4))
    result = shift(tmp_path, prepared)
    assert result.returncode == 1
    assert "FAIL chain 6: shift bit" in result.stdout
