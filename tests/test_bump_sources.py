from checks_support import run_script

CONFIG = """[power]
sources.VDD = [["M9", 1.000, 1.000]]
sources.VSS = [["M9", 2.000, 2.000]]

[[crossing]]
scheme = "static"
"""


def points(tmp_path, vss_x):
    path = tmp_path / "bump_points.txt"
    path.write_text("VDD M9 24.052 28.000\nVSS M9 %.3f 28.000\n" % vss_x)
    return path


def test_written_sources_pass_the_check(tmp_path):
    config = tmp_path / "setup.toml"
    config.write_text(CONFIG)
    bumps = points(tmp_path, 76.052)
    assert run_script("bump_sources.py", "--points", bumps, "--config", config).returncode == 0
    text = config.read_text()
    assert '["M9", 24.052, 22.000]' in text and '["M9", 76.052, 34.000]' in text
    assert "[[crossing]]" in text
    result = run_script("bump_sources.py", "--points", bumps, "--config", config, "--check")
    assert result.returncode == 0, result.stdout


def test_moved_bump_fails_the_check(tmp_path):
    config = tmp_path / "setup.toml"
    config.write_text(CONFIG)
    run_script("bump_sources.py", "--points", points(tmp_path, 76.052), "--config", config)
    result = run_script("bump_sources.py", "--points", points(tmp_path, 81.052), "--config", config, "--check")
    assert result.returncode == 1
    assert "FAIL supply sources" in result.stdout


def test_unparsed_point_fails(tmp_path):
    config = tmp_path / "setup.toml"
    config.write_text(CONFIG)
    bumps = tmp_path / "bump_points.txt"
    bumps.write_text("VDD M9 24.052\nVSS M9 76.052 28.000\n")
    result = run_script("bump_sources.py", "--points", bumps, "--config", config, "--check")
    assert result.returncode != 0
