import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "pin_retarget.py"

sys.path.insert(0, str(SCRIPT.parent))
import pin_assignment  # noqa: E402

HEADER = "# pin edge order layer x_um y_um width_um height_um status\n"


def assignment(tmp_path, rows):
    path = tmp_path / "old.pins"
    text = HEADER
    for name, edge, order, layer, x, y in rows:
        text += f"{name} {edge} {order} {layer} {x:.3f} {y:.3f} 0.200 0.720 placed\n"
    path.write_text(text)
    return path


def retarget(tmp_path, path, *regions, die=("100", "80", "90", "70")):
    output = tmp_path / "new.pins"
    command = [sys.executable, str(SCRIPT), str(path), "--old-die", die[0], die[1], "--new-die", die[2], die[3],
               "-o", str(output)]
    for region in regions:
        command += ["--region", *region]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60, cwd=tmp_path)
    return result, output


# a dense pair, a lone pin and a pin on the north edge
ROWS = [("a", "south", 0, "Metal2", 9.6, 0.36), ("b", "south", 1, "Metal4", 9.6, 0.36),
        ("c", "south", 2, "Metal2", 10.08, 0.36), ("d", "south", 3, "Metal2", 48.0, 0.36),
        ("e", "north", 0, "Metal2", 20.16, 79.64)]


def test_keeps_names_edges_layers_and_order(tmp_path):
    result, output = retarget(tmp_path, assignment(tmp_path, ROWS),
                              ("south", "0", "100", "0", "60"), ("north", "10", "30", "0", "20"))
    assert result.returncode == 0, result.stderr
    new = pin_assignment.read_assignment(output)
    assert sorted(new) == list("abcde")
    for name, edge, order, layer, _, _ in ROWS:
        assert (new[name]["edge"], new[name]["order"], new[name]["layer"]) == (edge, order, layer)
    # the south span of 38.4 um fits 60 um, so the spacing is kept
    assert abs(new["d"]["x"] - new["a"]["x"] - 38.4) < 1e-6
    assert new["a"]["x"] == new["b"]["x"] and new["c"]["x"] > new["a"]["x"]
    # the north edge follows the die's new height
    assert abs(new["e"]["y"] - 69.64) < 1e-6


def test_scales_a_span_that_does_not_fit(tmp_path):
    result, output = retarget(tmp_path, assignment(tmp_path, ROWS),
                              ("south", "0", "100", "0", "30"), ("north", "10", "30", "0", "20"))
    assert result.returncode == 0, result.stderr
    new = pin_assignment.read_assignment(output)
    assert new["d"]["x"] <= 30.0
    assert [new[name]["order"] for name in "abcd"] == [0, 1, 2, 3]


def test_fails_where_the_pins_cannot_fit(tmp_path):
    result, output = retarget(tmp_path, assignment(tmp_path, ROWS),
                              ("south", "0", "100", "9", "9.5"), ("north", "10", "30", "0", "20"))
    assert result.returncode == 1
    assert "more than the new region" in result.stderr
    assert not output.exists()


def test_fails_without_a_region_for_an_edge(tmp_path):
    result, _ = retarget(tmp_path, assignment(tmp_path, ROWS), ("south", "0", "100", "0", "60"))
    assert result.returncode == 1
    assert "no region for the north pins" in result.stderr
