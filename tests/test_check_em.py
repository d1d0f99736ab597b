import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_em.py"
CASES = ROOT / "tests" / "cases" / "em"
GRID = CASES / "grid.def"
CURRENTS = CASES / "VDD.current.csv"
VOLTAGES = CASES / "VDD.voltage.csv"

sys.path.insert(0, str(SCRIPT.parent))
import check_em  # noqa: E402


def run(*currents, grid=GRID, lef=None):
    command = [sys.executable, str(SCRIPT), "--def", str(grid), "--worst", "10", *map(str, currents)]
    if lef:
        command += ["--lef", str(lef)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout


def variant(tmp_path, edit, voltages=lambda lines: lines):
    folder = tmp_path / "run"
    folder.mkdir()
    path = folder / "VDD.current.csv"
    path.write_text("".join(line + "\n" for line in edit(CURRENTS.read_text().splitlines())))
    (folder / "VDD.voltage.csv").write_text("".join(line + "\n" for line in voltages(VOLTAGES.read_text().splitlines())))
    return path


def scale_row(lines, prefix, factor):
    edited = []
    for line in lines:
        if line.startswith(prefix):
            fields = line.split(",")
            fields[-1] = f"{float(fields[-1]) * factor:.3e}"
            line = ",".join(fields)
        edited.append(line)
    return edited


# kit limits
def test_kit_limits():
    layers, _, _ = check_em.read_lef(Path(os.environ["PDK_ROOT"]) / check_em.KIT_LEF)
    limits = {name: layer["limit"] for name, layer in layers.items() if layer["limit"] is not None}
    assert limits == {"Metal1": 1.0, "Metal2": 2.0, "Metal3": 2.0, "Metal4": 2.0, "Metal5": 2.0,
                      "TopMetal1": 15.0, "TopMetal2": 16.0, "Via1": 0.4, "Via2": 0.4, "Via3": 0.4,
                      "Via4": 0.4, "TopVia1": 1.4, "TopVia2": 10.0}


# pass
def test_grid_passes():
    code, out = run(CURRENTS)
    assert code == 0, out
    assert "0.1000 mA  limit    0.260 mA (0.26 um)  margin   61.5%" in out
    assert "0.1300 mA  limit    0.260 mA (0.26 um)  margin   50.0%" in out
    assert "EM VDD PASS: 10 segments and vias, 0 over limit, 0 errors, worst 75.0% of limit on Via3" in out
    assert "0.2000 mA  limit    0.440 mA (0.44 um)  margin   54.5%" in out
    assert "0.0500 mA  limit    0.160 mA (0.16 um)" in out
    assert "0.8000 mA  limit    1.600 mA (4 cuts)  margin   50.0%" in out
    assert "0.8000 mA  limit    4.000 mA (2 um)" in out
    assert out.rstrip().endswith("EM CHECK PASS")


# one via over its limit
def test_scaled_via_fails(tmp_path):
    path = variant(tmp_path, lambda lines: scale_row(lines, "Metal4,20.0000,20.0000,Metal5", 3))
    code, out = run(path)
    assert code != 0
    assert "2.4000 mA  limit    1.600 mA (4 cuts)  margin  -50.0%" in out
    assert "EM VDD FAIL: 10 segments and vias, 1 over limit" in out
    assert out.rstrip().endswith("EM CHECK FAIL")


def test_scaled_rail_fails(tmp_path):
    path = variant(tmp_path, lambda lines: scale_row(lines, "Metal1,10.0000", 2.5))
    code, out = run(path)
    assert code != 0
    assert "1 over limit" in out


# inputs that must not pass
@pytest.mark.parametrize("edit, message", [
    (lambda lines: [lines[0].replace("Current", "Current (mA)")] + lines[1:], "unknown columns"),
    (lambda lines: lines + ["Metal1,12.0000,10.0000,Metal1,13.0000"], "unparsed line"),
    (lambda lines: lines + ["Metal1,12.0000,10.0000,Metal1,13.0000,10.0000,high"], "unparsed line"),
    (lambda lines: lines[:1], "header only"),
    (lambda lines: [], "empty"),
    (lambda lines: lines + ["Metal9,1.0000,1.0000,Metal9,2.0000,1.0000,1.000e-06"], "no routing layer"),
    (lambda lines: lines + ["Metal2,20.0000,12.0000,Metal3,20.0000,12.0000,1.000e-06"], "no Metal2-Metal3 via"),
])
def test_bad_input_fails(tmp_path, edit, message):
    code, out = run(variant(tmp_path, edit))
    assert code != 0
    assert message in out
    assert "EM CHECK FAIL" in out


# currents of another layout
@pytest.mark.parametrize("edit, message", [
    (lambda lines: [line.replace("30.4600,10.0000", "60.4600,10.0000") for line in lines], "1 cells (such as inverter)"),
    (lambda lines: lines[:2], "1 cells (such as inverter_flipped)"),
    (lambda lines: lines + ["buffer,VDD,Metal1,5.0000,10.0000,1.199900"], "1 cells (such as buffer)"),
    (lambda lines: [lines[0].replace("Voltage", "Volts")] + lines[1:], "unknown columns"),
])
def test_other_layout_fails(tmp_path, edit, message):
    code, out = run(variant(tmp_path, lambda lines: lines, edit))
    assert code != 0
    assert message in out
    assert "EM CHECK FAIL" in out


def test_missing_voltages_fail(tmp_path):
    path = variant(tmp_path, lambda lines: lines)
    path.with_name("VDD.voltage.csv").unlink()
    code, out = run(path)
    assert code != 0
    assert "VDD.voltage.csv: missing" in out


def test_missing_file_fails(tmp_path):
    code, out = run(tmp_path / "VDD.current.csv")
    assert code != 0
    assert "VDD.current.csv: missing" in out


def test_net_without_wiring_fails(tmp_path):
    path = tmp_path / "VSS.current.csv"
    path.write_text(CURRENTS.read_text())
    path.with_name("VSS.voltage.csv").write_text(VOLTAGES.read_text())
    code, out = run(path)
    assert code != 0
    assert "no special wiring for net VSS" in out


def test_layer_without_limit_fails(tmp_path):
    kit = Path(os.environ["PDK_ROOT"]) / check_em.KIT_LEF
    lef = tmp_path / "tech.lef"
    lef.write_text(kit.read_text().replace("DCCURRENTDENSITY AVERAGE 2 ; #mA/um", ""))
    code, out = run(CURRENTS, lef=lef)
    assert code != 0
    assert "no DCCURRENTDENSITY AVERAGE for Metal4" in out
