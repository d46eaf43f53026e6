from checks_support import run_script


def netlist(slvt, lvt):
    lines = ["module block (a, y);", " input a;", " output y;"]
    for index in range(slvt):
        lines.append(" INVx1_ASAP7_75t_SL s%d (.A(a), .Y(y));" % index)
    for index in range(lvt):
        lines.append(" INVx1_ASAP7_75t_L l%d (.A(a), .Y(y));" % index)
    lines += [" TAPCELL_ASAP7_75t_L tap (.A(a));" for _ in range(50)]
    lines.append(" fakeram_256x128 \\u_bank.u_macro  (.clk(a));")
    return "\n".join(lines + ["endmodule"]) + "\n"


def test_share_under_limit_passes(tmp_path):
    path = tmp_path / "good.v"
    path.write_text(netlist(27, 73))
    result = run_script("check_vt.py", path)
    assert result.returncode == 0, result.stdout
    assert "SLVT 27.0%" in result.stdout


def test_too_many_slvt_cells_fail(tmp_path):
    path = tmp_path / "bad.v"
    path.write_text(netlist(29, 71))
    result = run_script("check_vt.py", path)
    assert result.returncode == 1
    assert "FAIL SLVT share 29.0%" in result.stdout


def test_def_is_read(tmp_path):
    path = tmp_path / "bad.def"
    path.write_text("DESIGN block ;\nCOMPONENTS 3 ;\n - a INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;\n"
                    " - b INVx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;\n - c FILLER_ASAP7_75t_L + PLACED ( 0 0 ) N ;\n"
                    "END COMPONENTS\n")
    result = run_script("check_vt.py", path)
    assert result.returncode == 1
    assert "SLVT 50.0%" in result.stdout


def test_missing_netlist_fails(tmp_path):
    result = run_script("check_vt.py", tmp_path / "none.v")
    assert result.returncode == 1
    assert "missing" in result.stdout
