"""Tests of scripts/reset_spread.py on small arrival files."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "reset_spread.py"
sys.path.insert(0, str(ROOT / "scripts"))
import reset_spread  # noqa: E402


def endpoint_names():
    names = []
    for group, count in reset_spread.GROUPS.items():
        for index in range(count):
            if group.startswith("u_"):
                unit = "u_reg_file" if group == "u_stage_gate" else f"g_lane[{index}].u_lane_mem"
                names.append((f"{unit}.{group}.u_cell", "GATE"))
            elif group.startswith("tbl_"):
                names.append((f"u_reg_file.{group}[{index}]$_DFF_P_", "D"))
            elif group == "port_phase":
                names.append(("u_xing_ctrl.port_phase$_DFF_P_", "D"))
            else:
                names.append((f"g_lane[{index % 3}].u_lane_mem.{group}[{index}]$_DFF_P_", "D"))
    return names


def arrivals(early=3.0, late=6.0, clock=2.0, drop=0, extra=""):
    lines = ["# corner slow, period 8.316000"]
    for name, pin in endpoint_names()[drop:]:
        lines.append(f"{name}\t{pin}\t{early}\t{late}\t{clock}")
    lines[-1] = lines[-1].split("\t")[0] + "\tD\tunreached\tunreached\t2.0"
    return "\n".join(lines) + "\n" + extra


def run(tmp_path, text, margin="1.0"):
    (tmp_path / "slow.tsv").write_text(text)
    return subprocess.run([sys.executable, str(SCRIPT), "--margin", margin, str(tmp_path / "slow.tsv")],
                          capture_output=True, text=True)


def test_spread_within_period_passes(tmp_path):
    result = run(tmp_path, arrivals())
    assert result.returncode == 0, result.stdout
    assert "slow PASS spread 3.000 ns" in result.stdout


def test_spread_over_bound_fails(tmp_path):
    result = run(tmp_path, arrivals(early=0.5, late=8.0))
    assert result.returncode == 1
    assert "slow FAIL spread 7.500 ns against 7.316 ns" in result.stdout


def test_missing_endpoint_fails(tmp_path):
    result = run(tmp_path, arrivals(drop=1))
    assert result.returncode == 1
    assert "FAIL endpoint counts: table_men 2 of 3" in result.stdout


def test_unparsed_line_fails(tmp_path):
    result = run(tmp_path, arrivals(extra="g_lane[0].u_lane_mem.table_wen$_DFF_P_\tD\t1.0\n"))
    assert result.returncode == 1
    assert "unparsed line" in result.stdout


def test_missing_file_fails(tmp_path):
    result = subprocess.run([sys.executable, str(SCRIPT), "--margin", "1.0", str(tmp_path / "none.tsv")],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "lane-reset-spread: FAIL" in result.stdout
