import synthetic_netlists as synthetic
from checks_support import cell_models, run_script, simulate_command


def simulate(tmp_path, text):
    (tmp_path / "partition.v").write_text(text)
    return run_script("reset_x.py", "--top", "redm_antenna", "--netlist", tmp_path / "partition.v",
                      "--cells", cell_models(tmp_path), "--folder", tmp_path / "run",
                      "--simulate", simulate_command("reset_x_tb"))


def test_reset_output_is_known(tmp_path):
    result = simulate(tmp_path, synthetic.partition())
    assert result.returncode == 0, result.stdout
    assert "RESET X PASS" in result.stdout


def test_output_without_reset_fails(tmp_path):
    result = simulate(tmp_path, synthetic.partition(ready_reset=False))
    assert result.returncode == 1
    assert "FAIL fft_ready[0] is x" in result.stdout
