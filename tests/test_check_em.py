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


# vias of other forms: a rule via the solver splits, an array, a net-level via and a shape via
STACK = CASES / "stack"


def stack_run(tmp_path, edit=lambda lines: lines, grid=lambda text: text):
    folder = tmp_path / "stack"
    folder.mkdir()
    path = folder / "VDD.current.csv"
    path.write_text("".join(line + "\n" for line in edit((STACK / "VDD.current.csv").read_text().splitlines())))
    (folder / "VDD.voltage.csv").write_text((STACK / "VDD.voltage.csv").read_text())
    (folder / "stack.def").write_text(grid((STACK / "stack.def").read_text()))
    return run(path, grid=folder / "stack.def")


def test_stack_passes(tmp_path):
    code, out = stack_run(tmp_path)
    assert code == 0, out
    assert "VDD Via1: 1 vias, limit 0.4 mA per cut, from 2 resistors, 2 of them off the via's place" in out
    assert "0.1500 mA  limit    0.400 mA (1 cut of 12, largest resistor)  margin   62.5%  (5, 10), 2 resistors" in out
    assert "0.2000 mA  limit    0.400 mA (1 cut)  margin   50.0%  (13, 10)" in out
    assert "0.8000 mA  limit    1.600 mA (4 cuts)  margin   50.0%  (20, 20)" in out
    assert "2.0000 mA  limit   10.000 mA (1 cut)  margin   80.0%  (40, 30)" in out
    assert "0.0100 mA  limit    0.440 mA (0.44 um)" in out
    assert "EM VDD PASS: 7 segments and vias, 0 over limit, 0 errors" in out


def test_split_via_resistor_over_one_cut_fails(tmp_path):
    code, out = stack_run(tmp_path, lambda lines: scale_row(lines, "Metal1,5.2050,10.0000,Metal2", 3.5))
    assert code != 0
    assert "0.5250 mA  limit    0.400 mA (1 cut of 12, largest resistor)" in out
    assert "1 over limit" in out


def test_array_via_counts_each_place(tmp_path):
    code, out = stack_run(tmp_path, lambda lines: lines + ["Metal2,12.0000,10.0000,Metal3,12.0000,10.0000,1.000e-04",
                                                           "Metal2,13.5000,10.0000,Metal3,13.5000,10.0000,1.000e-04"])
    assert "VDD Via2: 2 vias, limit 0.4 mA per cut\n" in out
    assert "0.1000 mA  limit    0.400 mA (1 cut)  margin   75.0%  (12, 10)" in out
    assert "no Metal2-Metal3 via of VDD at (13.5, 10) to (13.5, 10)" in out
    assert code != 0


@pytest.mark.parametrize("edit, message", [
    (lambda lines: [line.replace("TopMetal2,37.0000,30.0000", "TopMetal2,37.0000,33.0000") for line in lines],
     "no TopMetal1-TopMetal2 via of VDD at (40, 27.5) to (37, 33)"),
    (lambda lines: lines + ["Metal4,22.0000,25.0000,Metal5,24.0000,20.0000,1.000e-06"], "no Metal4-Metal5 via"),
    (lambda lines: lines + ["Metal4,20.0000,25.0000,Metal5,24.0000,20.0000,1.000e-03"], "1 over limit"),
    (lambda lines: lines + ["Metal1,8.0000,10.0000,Metal2,8.0000,10.0000,1.000e-06"], "no Metal1-Metal2 via"),
])
def test_off_place_via_must_join_its_shapes(tmp_path, edit, message):
    code, out = stack_run(tmp_path, edit)
    assert code != 0
    assert message in out


@pytest.mark.parametrize("edit, message", [
    (lambda text: text.replace("+ ROWCOL 1 12  ;", "+ ROWCOL 1 12 + PATTERN 1_FFF ;"),
     "PATTERN 1_FFF, which is not read"),
    (lambda text: text.replace("+ VIA strap_via4 ( 20000 20000 ) ;", "+ VIA strap_via4 + MASK 1 ( 20000 20000 ) ;"),
     "+ VIA strap_via4, which is not read"),
    (lambda text: text.replace(" ;\nEND SPECIALNETS",
                               "\n      + POLYGON Metal5 ( 0 0 ) ( 10 0 ) ( 0 10 ) ;\nEND SPECIALNETS"),
     "+ POLYGON Metal5, which is not read"),
    (lambda text: text.replace("( 5000 10000 ) rail_via1", "( 5000 10000 ) rail_via1 ( 6000 10000 )"),
     "goes on after rail_via1"),
    (lambda text: text.replace("DO 3 BY 1 STEP 500 0", "DO 3 1 STEP 500 0"), "which is not read"),
    (lambda text: text.replace("+ VIA strap_via4", "+ VIA other_via"), "via other_via, which no DEF or LEF defines"),
])
def test_unread_via_forms_fail(tmp_path, edit, message):
    code, out = stack_run(tmp_path, grid=edit)
    assert code != 0
    assert message in out
    assert "EM CHECK FAIL: inputs not read" in out
