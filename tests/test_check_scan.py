import json
import re
from pathlib import Path

import pytest

import synthetic_netlists as synthetic
from checks_support import ROOT, run_script

PARTITION = ROOT / "build/redm_antenna/results/6_final.v"


def check(tmp_path, partition, top=None, chains=None, definition=None):
    (tmp_path / "partition.v").write_text(partition)
    arguments = ["--partition", tmp_path / "partition.v"]
    if top is not None:
        (tmp_path / "top.v").write_text(top)
        arguments += ["--top", tmp_path / "top.v"]
    if chains:
        arguments += ["--chains-out", chains]
    if definition:
        arguments += ["--definition", definition]
    return run_script("check_scan.py", *arguments)


def chain_file(top=True, flops=synthetic.PARTITION_FLOPS):
    """Chains of the synthetic netlists as the routed-database traces write them."""
    lines = []
    for chain in range(32 if top else 8):
        members = ["u_stage%d.bits[%d]$_DFF_P_" % (chain % 8, flop) for flop in range(flops)]
        if top:
            members = ["u_segment.bits[%d]$_DFF_P_" % chain] + ["u_antenna%d/%s" % (chain // 8, name)
                                                                 for name in members]
        lines.append("chain %d scan_in[%d] scan_out[%d] %d %d" % (chain, chain, chain, len(members), len(members) % 2))
        for position, name in enumerate(members):
            lines.append("flop %d %d %s %d clk rise" % (chain, position, name, position % 2))
        if top:
            lines.append("latch %d 1 lockup_%d 1 clk low" % (chain, chain))
    return "\n".join(lines) + "\n"


def write_definition(tmp_path, top=True, text=None):
    design = "redm_top" if top else "redm_antenna"
    (tmp_path / "chains.scan").write_text(text or chain_file(top))
    path = tmp_path / ("%s_scan.json" % design)
    result = run_script("scan_definition.py", "--design", design, "--chains", tmp_path / "chains.scan",
                        "--sdc", ROOT / "constraints" / design / "shift.sdc", "--out", path)
    return path, result


def edit_definition(path, change):
    definition = json.loads(path.read_text())
    change(definition)
    path.write_text(json.dumps(definition))


def test_stitched_levels_pass(tmp_path):
    result = check(tmp_path, synthetic.partition(), synthetic.top(), tmp_path / "chains.json")
    assert result.returncode == 0, result.stdout
    assert "redm_top: 32 chains, 5 to 5 flops" in result.stdout
    chains = json.loads((tmp_path / "chains.json").read_text())
    assert chains["complete"] and len(chains["chains"]) == 32


def test_cut_chain_fails(tmp_path):
    result = check(tmp_path, synthetic.partition(cut=(3, 2)))
    assert result.returncode == 1
    assert "redm_antenna chain 3" in result.stdout


def test_missing_lockup_latch_fails(tmp_path):
    result = check(tmp_path, synthetic.partition(), synthetic.top(latch=False))
    assert result.returncode == 1
    assert "with no lockup latch" in result.stdout


def test_unbalanced_chains_fail(tmp_path):
    result = check(tmp_path, synthetic.partition(long_chain=6))
    assert result.returncode == 1
    assert "more than 5%" in result.stdout


def test_synchronizer_in_chain_fails(tmp_path):
    result = check(tmp_path, synthetic.partition(), synthetic.top(synchronizer=True))
    assert result.returncode == 1
    assert "synchronizer" in result.stdout


def test_unscanned_flop_fails(tmp_path):
    result = check(tmp_path, synthetic.partition(), synthetic.top(plain_flop=True))
    assert result.returncode == 1
    assert "not scan flops" in result.stdout


def test_final_partition_with_a_cut_fails(tmp_path):
    if not PARTITION.exists():
        pytest.fail("no routed partition netlist: run make route-antenna first")
    text = PARTITION.read_text()
    cut = re.sub(r"\.(SI|A)\(scan_in_buffered_5\)", r".\1(1'b0)", text, count=1)
    assert cut != text
    result = check(tmp_path, cut)
    assert result.returncode == 1
    assert "chain 5" in result.stdout


def test_definition_of_both_levels_matches(tmp_path):
    path, result = write_definition(tmp_path)
    assert result.returncode == 0, result.stdout
    definition = json.loads(path.read_text())
    assert definition["chain_count"] == 32 and definition["longest"] == 5
    assert definition["shift"]["constants"] == {"scan_en": 1, "test_mode": 1}
    assert [element["kind"] for element in definition["chains"][9]["elements"]] == ["flop", "latch"] + ["flop"] * 4
    result = check(tmp_path, synthetic.partition(), synthetic.top(), definition=path)
    assert result.returncode == 0, result.stdout


def test_partition_definition_matches(tmp_path):
    path, result = write_definition(tmp_path, top=False)
    assert result.returncode == 0, result.stdout
    result = check(tmp_path, synthetic.partition(), definition=path)
    assert result.returncode == 0, result.stdout


@pytest.mark.parametrize("first", [1, 3])
def test_definition_with_two_elements_swapped_fails(tmp_path, first):
    path, result = write_definition(tmp_path)
    assert result.returncode == 0, result.stdout

    def swap(definition):
        elements = definition["chains"][3]["elements"]
        elements[first], elements[first + 1] = elements[first + 1], elements[first]

    edit_definition(path, swap)
    result = check(tmp_path, synthetic.partition(), synthetic.top(), definition=path)
    assert result.returncode == 1
    assert "redm_top chain 3 element %d is" % first in result.stdout
    assert "(2 of 6 elements differ)" in result.stdout


def test_definition_with_wrong_length_fails(tmp_path):
    path, result = write_definition(tmp_path)
    assert result.returncode == 0, result.stdout
    edit_definition(path, lambda definition: definition["chains"][6].update(length=6))
    result = check(tmp_path, synthetic.partition(), synthetic.top(), definition=path)
    assert result.returncode == 1
    assert "redm_top chain 6 has 5 flops, the scan definition gives length 6" in result.stdout


def test_definition_of_the_other_level_fails(tmp_path):
    path, result = write_definition(tmp_path, top=False)
    assert result.returncode == 0, result.stdout
    result = check(tmp_path, synthetic.partition(), synthetic.top(), definition=path)
    assert result.returncode == 1
    assert "is for redm_antenna, not redm_top" in result.stdout


def test_chain_file_without_clocks_is_refused(tmp_path):
    text = chain_file().replace("flop 5 2 u_antenna0/u_stage5.bits[1]$_DFF_P_ 0 clk rise",
                                "flop 5 2 u_antenna0/u_stage5.bits[1]$_DFF_P_ 0")
    path, result = write_definition(tmp_path, text=text)
    assert result.returncode == 1
    assert "line not read: flop 5 2" in result.stdout
    assert not path.exists()
