"""Tests of scripts/fill_miller.py and scripts/fill_clocks.py on small inputs."""

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import fill_clocks  # noqa: E402
import fill_miller  # noqa: E402

MILLER = ROOT / "scripts" / "fill_miller.py"

HEADER = """*SPEF "ieee 1481-1999"
*DESIGN "t"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*NAME_MAP
*1 a
*2 b
*3 u1

"""


def net_a(ground, coupling, end_ground=None):
    lines = [f"*D_NET *1 {ground + coupling + (end_ground or 0):g}", "*CONN", "*P a I", "*CAP",
             f"1 a {ground:g}", f"2 *1:2 *2:1 {coupling:g}"]
    if end_ground is not None:
        lines.append(f"3 *1:2 {end_ground:g}")
    lines += ["*RES", "1 a *1:2 10", "*END", ""]
    return "\n".join(lines)


NET_B = """*D_NET *2 0.002
*CONN
*I *3:A I
*CAP
1 *3:A 0.001
2 *2:1 0.001
*RES
1 *2:1 *3:A 5
*END
"""


def write(path, text):
    path.write_text(text)
    return str(path)


def test_estimate_counts_the_rise_and_the_shielded_coupling(tmp_path):
    # The fill raises the ground of a's port node by 0.3 fF and takes 0.2 fF of the coupling
    # between a:2 and b:1.
    without = fill_miller.capacitances(write(tmp_path / "without.spef", HEADER + net_a(0.001, 0.0005) + NET_B))
    grounded = fill_miller.capacitances(write(tmp_path / "with.spef", HEADER + net_a(0.0013, 0.0003) + NET_B))
    share = fill_miller.fill_share(without, grounded, "estimate")
    assert share["a"] == pytest.approx(0.0003)
    assert share["a:2"] == pytest.approx(0.0002)
    assert share["b:1"] == pytest.approx(0.0002)
    ceiling = fill_miller.fill_share(without, grounded, "ceiling")
    assert ceiling["a"] == pytest.approx(0.0013)


def test_bound_adds_the_share_and_gives_a_ground_line_where_none_was(tmp_path):
    grounded = write(tmp_path / "with.spef", HEADER + net_a(0.0013, 0.0003) + NET_B)
    out = tmp_path / "bound.spef"
    added = fill_miller.bound_spef(grounded, {"a": 0.0005, "a:2": 0.0002}, 2, str(out))
    assert added == pytest.approx(0.0014)
    header, names, nets = fill_miller.read_spef(str(out))
    _, ground, coupling, _ = fill_miller.parse_net(nets[0], names)
    assert ground["a"] == pytest.approx(0.0023)
    assert ground["a:2"] == pytest.approx(0.0004)
    assert coupling == [("a:2", "b:1", pytest.approx(0.0003))]
    assert float(nets[0][0].split()[2]) == pytest.approx(0.0016 + 0.0014)


def test_bound_fails_on_a_node_that_is_on_no_net(tmp_path):
    grounded = write(tmp_path / "with.spef", HEADER + net_a(0.0013, 0.0003) + NET_B)
    with pytest.raises(fill_miller.SpefError, match="on no net"):
        fill_miller.bound_spef(grounded, {"c:1": 0.0001}, 1, str(tmp_path / "bound.spef"))


def test_bound_command_fails_when_the_extractions_do_not_share_their_nodes(tmp_path):
    without = write(tmp_path / "without.spef", HEADER + net_a(0.001, 0.0005) + NET_B)
    grounded = write(tmp_path / "with.spef", HEADER + net_a(0.0013, 0.0003, end_ground=0.0001).replace(
        "*1:2", "*1:3") + NET_B)
    netlist = write(tmp_path / "final.v", "module t; endmodule\n")
    result = subprocess.run([sys.executable, str(MILLER), "bound", "--without", without, "--grounded", grounded,
                             "--netlist", netlist, "--bound", "estimate:3", "--out", str(tmp_path / "runs")],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "FAIL" in result.stdout and "only in the extraction" in result.stdout


def test_bound_command_writes_scaled_corners(tmp_path):
    without = write(tmp_path / "without.spef", HEADER + net_a(0.001, 0.0005) + NET_B)
    grounded = write(tmp_path / "with.spef", HEADER + net_a(0.0013, 0.0003) + NET_B)
    netlist = write(tmp_path / "final.v", "module t; endmodule\n")
    result = subprocess.run([sys.executable, str(MILLER), "bound", "--without", without, "--grounded", grounded,
                             "--netlist", netlist, "--bound", "estimate:3", "--out", str(tmp_path / "runs")],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout
    folder = tmp_path / "runs" / "estimate_k3"
    assert "*C_UNIT 1.12 PF" in (folder / "parasitics" / "slow.spef").read_text()
    assert "*C_UNIT 0.88 PF" in (folder / "parasitics" / "fast.spef").read_text()
    assert (folder / "layout" / "final.v").exists()


SUMMARY = """slow  input             setup +0.776 ns 260 endpoints, hold +0.199 ns 260 endpoints
slow  internal          setup +0.723 ns 5071 endpoints, hold +0.361 ns 5071 endpoints
slow FAIL group internal: setup slack 0.723 ns under 0.756 ns
fast  input             setup +1.530 ns 260 endpoints, hold +0.064 ns 260 endpoints
fast PASS
"""


def judge(tmp_path, summary, grade="0.756"):
    path = write(tmp_path / "summary.txt", summary)
    return subprocess.run([sys.executable, str(MILLER), "judge", "--grade", grade, "--judged", "k3",
                           "--run", f"k3={path}"], capture_output=True, text=True)


def test_judge_takes_the_input_class_and_lists_other_misses(tmp_path):
    result = judge(tmp_path, SUMMARY)
    assert result.returncode == 0, result.stdout
    assert "internal (slow)" in result.stdout


def test_judge_fails_under_the_grade(tmp_path):
    result = judge(tmp_path, SUMMARY, grade="0.8")
    assert result.returncode == 1
    assert "under the grade" in result.stdout


def test_judge_fails_on_a_failure_that_is_not_slack(tmp_path):
    result = judge(tmp_path, SUMMARY.replace("fast PASS", "fast FAIL error: cannot read report_parasitic_annotation"))
    assert result.returncode == 1
    assert "another reason than slack" in result.stdout


def test_judge_fails_on_a_missing_corner(tmp_path):
    result = judge(tmp_path, "\n".join(SUMMARY.splitlines()[:3]) + "\n")
    assert result.returncode == 1
    assert "no fast input slack" in result.stdout


FIGURES = """skew\tslow\tclk\tsetup\t0.5915\tx/CLK\ty/CLK
pin\tslow\tclk\t0.0300\t0.0606
arrival\tslow\tclk\tall\town\t2591\t0.9115\t0.8388\t0.9650\t0.0727\tx
"""


def test_figures_are_read_and_a_bad_line_fails(tmp_path):
    figures = fill_clocks.read_figures(write(tmp_path / "a.tsv", FIGURES))
    assert figures["arrival"]["clk", "all", "own"]["count"] == 2591
    assert figures["pin"]["clk"]["slew"] == pytest.approx(0.0606)
    with pytest.raises(fill_clocks.FigureError, match="cannot read"):
        fill_clocks.read_figures(write(tmp_path / "b.tsv", FIGURES + "arrival\tslow\tclk\n"))
    with pytest.raises(fill_clocks.FigureError, match="missing"):
        fill_clocks.read_figures(str(tmp_path / "none.tsv"))


def test_port_margins_take_the_least_slack_and_fail_on_a_missing_group(tmp_path):
    text = """slow  input             setup +0.803 ns 260 endpoints, hold +0.192 ns 260 endpoints
slow  output            setup +0.865 ns 101 endpoints, hold +0.486 ns 101 endpoints
fast  input             setup +1.539 ns 260 endpoints, hold +0.063 ns 260 endpoints
fast  output            setup +1.617 ns 101 endpoints, hold +0.160 ns 101 endpoints
"""
    margins = fill_clocks.port_margins(write(tmp_path / "s.txt", text), ["input", "output"])
    assert margins == {"slow": pytest.approx(0.192), "fast": pytest.approx(0.063), "typ": pytest.approx(0.063)}
    with pytest.raises(fill_clocks.FigureError, match="no fast slack for output"):
        fill_clocks.port_margins(write(tmp_path / "t.txt", text.rsplit("fast  output", 1)[0]), ["input", "output"])


def test_limits_are_read_and_a_bad_one_fails():
    assert fill_clocks.parse_limits(["tile:clk=0.3", "top:cfg_clk=1.5"]) == {("tile", "clk"): 0.3, ("top", "cfg_clk"): 1.5}
    with pytest.raises(fill_clocks.FigureError):
        fill_clocks.parse_limits(["tile:clk=fast"])
