import json
import re
from pathlib import Path

import pytest

import synthetic_netlists as synthetic
from checks_support import ROOT, run_script

PARTITION = ROOT / "build/redm_antenna/results/6_final.v"


def check(tmp_path, partition, top=None, chains=None):
    (tmp_path / "partition.v").write_text(partition)
    arguments = ["--partition", tmp_path / "partition.v"]
    if top is not None:
        (tmp_path / "top.v").write_text(top)
        arguments += ["--top", tmp_path / "top.v"]
    if chains:
        arguments += ["--chains-out", chains]
    return run_script("check_scan.py", *arguments)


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
    cut = re.sub(r"\.SI\(scan_in_buffered_5\)", ".SI(1'b0)", text, count=1)
    assert cut != text
    result = check(tmp_path, cut)
    assert result.returncode == 1
    assert "chain 5" in result.stdout
