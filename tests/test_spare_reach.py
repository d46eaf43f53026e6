import json

from checks_support import run_script

LEF = """MACRO SDFHx1_ASAP7_75t_L
  SIZE 1.08 BY 0.27 ;
END SDFHx1_ASAP7_75t_L
MACRO INVx1_ASAP7_75t_L
  SIZE 0.216 BY 0.27 ;
END INVx1_ASAP7_75t_L
MACRO TIELOx1_ASAP7_75t_L
  SIZE 0.216 BY 0.27 ;
END TIELOx1_ASAP7_75t_L
"""

# one register 4.6 um from the cluster's gate, one 35.5 um from it
DEF = """DESIGN redm_top ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 5 ;
 - u_control.near SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
 - u_control.far SDFHx1_ASAP7_75t_L + PLACED ( 40000 0 ) N ;
 - spare_c00_inv_0 INVx1_ASAP7_75t_L + PLACED ( 5000 0 ) N ;
 - spare_c00_tielo_0 TIELOx1_ASAP7_75t_L + PLACED ( 5216 0 ) N ;
 - spare_c00_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 60000 0 ) N ;
END COMPONENTS
NETS 0 ;
END NETS
END DESIGN
"""

SPARES = """name,cell,x_um,y_um,orientation
spare_c00_flop_0,SDFHx1_ASAP7_75t_L,60.000,0.000,N
spare_c00_inv_0,INVx1_ASAP7_75t_L,5.000,0.000,N
spare_c00_tielo_0,TIELOx1_ASAP7_75t_L,5.216,0.000,N
"""


def reach(tmp_path, slack="u_control.near 75.00\nu_control.far 100.00\n",
          capture="u_control.near 74.00\nu_control.far unconstrained\n", spares=SPARES):
    files = {"top.lef": LEF, "top.def": DEF, "spares.csv": spares, "func.txt": slack, "capture.txt": capture}
    for name, text in files.items():
        (tmp_path / name).write_text(text)
    return run_script("spare_reach.py", "--def", tmp_path / "top.def", "--lef", tmp_path / "top.lef",
                      "--spares", tmp_path / "spares.csv", "--slack", "func=%s" % (tmp_path / "func.txt"),
                      "--slack", "capture=%s" % (tmp_path / "capture.txt"),
                      "--register-pattern", "^SDFH", "--out", tmp_path / "reach.json")


def test_reach_of_each_register(tmp_path):
    result = reach(tmp_path)
    assert result.returncode == 0, result.stderr
    summary = json.loads((tmp_path / "reach.json").read_text())
    assert summary["registers"] == 2
    assert summary["registers_set_by_mode"] == {"func": 1, "capture": 1}
    assert summary["top"]["slack_p10_ps"] == 74.0
    assert summary["top"]["reach_two_gates_p10_um"] == 7.6
    # 74 ps pays two gates and 9.2 um of wire, 100 ps one gate and not 71 um
    assert summary["top"]["fits_two_gates_pct"] == 50.0
    assert summary["top"]["fits_one_gate_pct"] == 50.0


def test_rule_of_release_1_2(tmp_path):
    result = reach(tmp_path, slack="u_control.near 110.00\nu_control.far 110.00\n",
                   capture="u_control.near 120.00\nu_control.far unconstrained\n")
    assert result.returncode == 0, result.stderr
    summary = json.loads((tmp_path / "reach.json").read_text())
    assert summary["top"]["reach_two_gates_p10_um"] == 24.6


def test_unparsed_line_fails(tmp_path):
    result = reach(tmp_path, slack="u_control.near 75.00\nu_control.far met\n")
    assert result.returncode == 1
    assert "func.txt:2: cannot read" in result.stderr


def test_register_without_slack_fails(tmp_path):
    result = reach(tmp_path, slack="u_control.near 75.00\n")
    assert result.returncode == 1
    assert "no slack for 1 of the layout's registers, u_control.far first" in result.stderr


def test_slack_of_no_register_fails(tmp_path):
    result = reach(tmp_path, slack="u_control.near 75.00\nu_control.far 100.00\nspare_c00_flop_0 10.00\n")
    assert result.returncode == 1
    assert "spare_c00_flop_0 is no register of the layout" in result.stderr


def test_empty_slack_fails(tmp_path):
    result = reach(tmp_path, slack="")
    assert result.returncode == 1
    assert "func.txt: empty" in result.stderr


def test_empty_spare_list_fails(tmp_path):
    result = reach(tmp_path, spares="")
    assert result.returncode == 1
    assert "spares.csv: empty" in result.stderr
