import subprocess

import synthetic_netlists as synthetic
from checks_support import ROOT

HEADER = """*SPEF "ieee 1481-1999"
*DESIGN "{design}"
*DATE ""
*VENDOR ""
*PROGRAM ""
*VERSION ""
*DESIGN_FLOW ""
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 UH

*D_NET {net} 0.5
*CONN
*I {driver}:Y O
*CAP
1 {net} 0.5
*END
"""


def inputs(tmp_path, clock, top_macros=4, late_macro=0):
    (tmp_path / "partition.v").write_text(synthetic.partition(macros=8, late_macro=late_macro))
    (tmp_path / "top.v").write_text(synthetic.top(macros=top_macros))
    (tmp_path / "partition.spef").write_text(HEADER.format(design="redm_antenna", net="clock", driver="clock_buffer"))
    (tmp_path / "top.spef").write_text(HEADER.format(design="redm_top", net="enable", driver="enable_buffer"))
    (tmp_path / "mode.sdc").write_text("create_clock -name clk -period 1000 [get_ports clk]\n" + clock)
    return {"FLAT_TOP_NETLIST": str(tmp_path / "top.v"), "FLAT_PARTITION_NETLIST": str(tmp_path / "partition.v"),
            "FLAT_TOP_SPEF": str(tmp_path / "top.spef"), "FLAT_PARTITION_SPEF": str(tmp_path / "partition.spef"),
            "FLAT_SDC": str(tmp_path / "mode.sdc"), "FLAT_MODE": "shift", "FLAT_CORNER": "slow"}


def run(script, settings):
    environment = dict(subprocess.os.environ, **settings)
    return subprocess.run(["sta", "-no_init", "-exit", "scripts/" + script], capture_output=True, text=True,
                          cwd=ROOT, env=environment)


def test_met_design_passes(tmp_path):
    result = run("flat_timing.tcl", inputs(tmp_path, ""))
    assert result.returncode == 0, result.stdout
    assert "PASS flat timing shift slow" in result.stdout


def test_negative_slack_fails(tmp_path):
    result = run("flat_timing.tcl", inputs(tmp_path, "set_clock_uncertainty -setup 990 [get_clocks clk]\n"))
    assert result.returncode == 1
    assert "FAIL negative setup slack" in result.stdout


def test_missing_top_parasitics_fail(tmp_path):
    settings = inputs(tmp_path, "")
    settings["FLAT_TOP_SPEF"] = str(tmp_path / "none.spef")
    result = run("flat_timing.tcl", settings)
    assert result.returncode == 1
    assert "FAIL no top parasitics" in result.stdout


def test_clock_within_limits_passes(tmp_path):
    result = run("flat_clock.tcl", inputs(tmp_path, ""))
    assert result.returncode == 0, result.stdout
    assert "196 sinks (160 registers, 36 macros)" in result.stdout


def test_missing_macro_fails(tmp_path):
    result = run("flat_clock.tcl", inputs(tmp_path, "", top_macros=3))
    assert result.returncode == 1
    assert "FAIL 35 macro sinks of clk, expected 36" in result.stdout


def test_late_macro_fails(tmp_path):
    result = run("flat_clock.tcl", inputs(tmp_path, "", late_macro=60))
    assert result.returncode == 1
    assert "/u_bank_h1_b3.u_macro/clk), earliest" in result.stdout
    assert "FAIL insertion" in result.stdout


def test_late_clock_fails(tmp_path):
    result = run("flat_clock.tcl", inputs(tmp_path, "set_clock_latency -source 700 [get_clocks clk]\n"))
    assert result.returncode == 1
    assert "FAIL insertion" in result.stdout


def test_clock_at_another_period_fails(tmp_path):
    settings = dict(inputs(tmp_path, ""), FLAT_MODE="capture", FLAT_CLOCK_PERIOD="0.909")
    result = run("flat_timing.tcl", settings)
    assert result.returncode == 1
    assert "FAIL clk period 1000.0 ps" in result.stdout


def test_clock_at_the_named_period_passes(tmp_path):
    settings = dict(inputs(tmp_path, ""), FLAT_MODE="capture", FLAT_CLOCK_PERIOD="1.0")
    result = run("flat_timing.tcl", settings)
    assert result.returncode == 0, result.stdout
    assert "PASS flat timing capture slow" in result.stdout
