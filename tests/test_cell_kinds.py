import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "cell_kinds.py"


def layout(tmp_path, cells):
    text = "VERSION 5.8 ;\nDESIGN block ;\nUNITS DISTANCE MICRONS 1000 ;\n"
    text += f"COMPONENTS {len(cells)} ;\n"
    for name, master in cells:
        text += f"    - {name} {master} + PLACED ( 0 0 ) N ;\n"
    text += "END COMPONENTS\nEND DESIGN\n"
    path = tmp_path / "block.def"
    path.write_text(text)
    return path


def run(path, *options):
    return subprocess.run([sys.executable, str(SCRIPT), str(path), *options], capture_output=True, text=True)


CELLS = [("_1_", "sg13g2_nand2_1"), ("rebuffer7", "sg13g2_buf_2"), ("hold3", "sg13g2_dlygate4sd3_1"),
         ("q$_DFF_P_", "sg13g2_sdfrbpq_1"), ("FILLER_1", "sg13g2_fill_1"), ("u_tile0", "tof3_tile")]


def test_within_bound(tmp_path):
    result = run(layout(tmp_path, CELLS), "--max", "4")
    assert result.returncode == 0
    assert "PASS 4 placed cells" in result.stdout


def test_over_bound_fails(tmp_path):
    result = run(layout(tmp_path, CELLS), "--max", "3")
    assert result.returncode == 1
    assert "FAIL 4 placed cells, over the bound of 3" in result.stdout


def test_cell_of_no_kind_fails(tmp_path):
    result = run(layout(tmp_path, CELLS + [("pad0", "IOPAD")]))
    assert result.returncode == 1
    assert "of no kind" in result.stdout


def netlist(tmp_path, count):
    lines = ["module block (a);", "  input a;"]
    lines += [f"  sg13g2_inv_1 _{index}_ (.A(a), .Y());" for index in range(count)]
    lines += ["  tof3_tile u_tile0 (.clk(a));", "endmodule"]
    path = tmp_path / "synth.v"
    path.write_text("\n".join(lines) + "\n")
    return path


def test_ratio_within_bound(tmp_path):
    result = run(layout(tmp_path, CELLS), "--synthesized", str(netlist(tmp_path, 2)), "--max-ratio", "1.34")
    assert result.returncode == 0
    assert "PASS 4 placed cells, within 1.34 times the 3 synthesized (4)" in result.stdout


def test_ratio_over_bound_fails(tmp_path):
    result = run(layout(tmp_path, CELLS), "--synthesized", str(netlist(tmp_path, 2)), "--max-ratio", "1.3")
    assert result.returncode == 1
    assert "FAIL 4 placed cells, over 1.3 times the 3 synthesized (3)" in result.stdout


# A base of 2 placed cells over 1 synthesized: the netlist's 3 cells add 2, so the bound
# is 2 + 1.5 x 2 = 5 placed cells, and 1.0 x 2 gives 4.
def test_added_within_bound(tmp_path):
    result = run(layout(tmp_path, CELLS), "--synthesized", str(netlist(tmp_path, 2)), "--max-added", "2", "1", "1.0")
    assert result.returncode == 0
    assert "PASS 4 placed cells, within the base's 2 plus 1.0 times the 2 cells added to its 1 synthesized (4)" \
        in result.stdout


def test_added_over_bound_fails(tmp_path):
    result = run(layout(tmp_path, CELLS), "--synthesized", str(netlist(tmp_path, 2)), "--max-added", "1", "1", "1.0")
    assert result.returncode == 1
    assert "FAIL 4 placed cells, over the base's 1 plus 1.0 times the 2 cells added to its 1 synthesized (3)" \
        in result.stdout
