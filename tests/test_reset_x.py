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


def test_grade_period_keeps_the_windows_in_ns(tmp_path):
    (tmp_path / "partition.v").write_text(synthetic.partition())
    result = run_script("reset_x.py", "--top", "redm_antenna", "--netlist", tmp_path / "partition.v",
                        "--cells", cell_models(tmp_path), "--folder", tmp_path / "run",
                        "--simulate", simulate_command("reset_x_tb"), "--clock-period", "0.909")
    assert result.returncode == 0, result.stdout
    bench = (tmp_path / "run" / "reset_x_tb.sv").read_text()
    assert "#0.455 clk = 1'b1;" in bench and "#0.454 clk = 1'b0;" in bench
    assert "repeat (45) @(posedge clk);" in bench and "repeat (441) begin" in bench


def test_period_off_the_picosecond_grid_is_refused(tmp_path):
    (tmp_path / "partition.v").write_text(synthetic.partition())
    result = run_script("reset_x.py", "--top", "redm_antenna", "--netlist", tmp_path / "partition.v",
                        "--cells", cell_models(tmp_path), "--folder", tmp_path / "run",
                        "--simulate", simulate_command("reset_x_tb"), "--clock-period", "0.9095")
    assert result.returncode == 1
    assert "FAIL clock period 0.9095 ns is not a whole number of picoseconds" in result.stdout
