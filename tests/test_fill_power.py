import json
import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "fill_power.py"
KIT_LEF = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"

sys.path.insert(0, str(SCRIPT.parent))
import fill_power  # noqa: E402

HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n"


def spef(nets, unit="1 PF"):
    """A small SPEF: nets maps a net to (total, driver instance or None)."""
    lines = ['*SPEF "ieee 1481-1999"', '*DESIGN "t"', f"*C_UNIT {unit}", "", "*NAME_MAP"]
    names = {}
    for index, name in enumerate(sorted({d for _, d in nets.values() if d} | set(nets)), start=1):
        names[name] = f"*{index}"
        lines.append(f"*{index} {name.replace('[', chr(92) + '[').replace(']', chr(92) + ']')}")
    lines.append("")
    for net, (total, driver) in nets.items():
        lines += [f"*D_NET {names[net]} {total}", "*CONN"]
        if driver:
            lines.append(f"*I {names[driver]}:Y O *D sg13g2_inv_1")
        lines += ["*CAP", f"1 {names[net]}:1 {total}", "*END", ""]
    return "\n".join(lines) + "\n"


def write(path, text):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text)
    return path


def test_spef_totals_and_drivers(tmp_path):
    path = write(tmp_path / "a.spef", spef({"n1": (0.002, "u[0]"), "n2": (0.001, None)}, unit="1 FF"))
    totals, driven = fill_power.read_spef(path)
    assert totals["n1"] == pytest.approx(2e-6)
    assert driven == {"u[0]": {"n1"}}


def test_spef_without_unit_fails(tmp_path):
    path = write(tmp_path / "a.spef", spef({"n1": (0.002, "u1")}).replace("*C_UNIT 1 PF\n", ""))
    with pytest.raises(fill_power.InputError, match="C_UNIT"):
        fill_power.read_spef(path)


def test_net_missing_from_one_file_fails(tmp_path):
    typ = write(tmp_path / "typ.spef", spef({"n1": (1.0, "u1"), "n2": (1.0, "u2")}))
    fill = write(tmp_path / "fill.spef", spef({"n1": (1.2, "u1")}))
    with pytest.raises(fill_power.InputError, match="only in"):
        fill_power.capacitance_rise(typ, fill)


def test_rise_takes_the_largest_driven_net(tmp_path):
    typ = write(tmp_path / "typ.spef", spef({"a": (1.0, "u1"), "b": (2.0, "u1")}))
    fill = write(tmp_path / "fill.spef", spef({"a": (1.1, "u1"), "b": (3.0, "u1")}))
    ratios, before, after = fill_power.capacitance_rise(typ, fill)
    assert ratios["u1"] == pytest.approx(1.5)
    assert (before, after) == (pytest.approx(3.0), pytest.approx(4.1))


def rows(*entries):
    return {name: {"cell": cell, "switching": switching, "total": total} for name, cell, switching, total in entries}


def test_increments_by_net_and_whole_rise():
    table = rows(("u1", "inv", 1e-3, 2e-3), ("u2", "inv", 1e-3, 2e-3))
    added, by_net, whole = fill_power.increments(table, {"u1": 1.2, "u2": 1.0}, (), 1.05)
    assert by_net == pytest.approx(2e-4) and whole == pytest.approx(1e-4)
    assert added["u1"] == pytest.approx(2e-4) and added["u2"] == 0
    added, by_net, whole = fill_power.increments(table, {"u1": 1.2, "u2": 1.0}, (), 1.2)
    assert sum(added.values()) == pytest.approx(4e-4)


def test_switching_without_driven_net_fails():
    with pytest.raises(fill_power.InputError, match="drive no net"):
        fill_power.increments(rows(("u1", "inv", 1e-3, 2e-3)), {}, (), 1.1)


def test_top_accounting_of_tiles_and_srams():
    table = rows(("t0", "tof3_tile", 0, 0), ("m0", "RM_IHPSG13_1P_256x64_c2_bm_bist", 1e-6, 1e-4),
                 ("u1", "inv", 0, 1e-5))
    powers = fill_power.top_powers(table, {"RM_IHPSG13_1P_256x64_c2_bm_bist": 7e-4}, 7.3e-3)
    assert powers == {"t0": pytest.approx(7.3e-3), "m0": pytest.approx(8e-4), "u1": pytest.approx(1e-5)}
    with pytest.raises(fill_power.InputError, match="no access power"):
        fill_power.top_powers(table, {}, 7.3e-3)
    table["t0"]["total"] = 1e-3
    with pytest.raises(fill_power.InputError, match="0 is expected"):
        fill_power.top_powers(table, {"RM_IHPSG13_1P_256x64_c2_bm_bist": 7e-4}, 7.3e-3)


def test_power_table_columns_checked(tmp_path):
    path = write(tmp_path / "p.tsv", "instance\tcell\ttotal_w\nu1\tinv\t1\n")
    with pytest.raises(fill_power.InputError, match="columns"):
        fill_power.read_power(path)


# solves
LOG = """power set: 2 instances, 2.000000e-03 W
########## IR report #################
Net              : {net}
Corner           : default
Total power      : {power} W
Supply voltage   : 1.20e+00 V
Worstcase voltage: 1.19e+00 V
Worstcase IR drop: {drop} V
Percentage drop  : 0.04 %
######################################
"""


def solve_folder(tmp_path, drop=4.0e-4, power="2.00e-03", log=True):
    folder = tmp_path / "run"
    write(folder / "power.tsv", "u1\t1.0e-03\nu2\t1.0e-03\n")
    if log:
        write(folder / "solve.log", "".join(LOG.format(net=net, power=power, drop=f"{drop:.2e}") for net in ("VDD", "VSS")))
    header = "Instance,Terminal,Layer,X location,Y location,Voltage\n"
    write(folder / "ir" / "VDD.voltage.csv", header + f"u1,VDD,Metal1,1.0,2.0,{1.2 - drop:.6f}\nu2,VDD,Metal1,3.0,2.0,1.2\n")
    write(folder / "ir" / "VSS.voltage.csv", header + f"u1,VSS,Metal1,1.0,2.0,{drop:.6f}\nu2,VSS,Metal1,3.0,2.0,0\n")
    report = {"checks": {"ir": {"items": [{"name": "drop/VDD", "text": "0.03 % (at most 1), 0.38 mV"},
                                          {"name": "drop/VSS", "text": "0.03 % (at most 1), 0.42 mV"}]}}}
    write(tmp_path / "report.json", json.dumps(report))
    return folder


def summary(tmp_path, folder, em=None):
    entry = f"run,{folder},{tmp_path / 'report.json'}" + (f",{em}" if em else "")
    result = subprocess.run([sys.executable, str(SCRIPT), "summary", "--supply", "1.2", "--out",
                             str(tmp_path / "summary.txt"), "--run", entry], capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout


def test_summary_passes_within_limit(tmp_path):
    code, out = summary(tmp_path, solve_folder(tmp_path))
    assert code == 0, out
    assert "VDD 0.400 mV 0.0333%" in out and "FILL IR PASS" in out


def test_summary_fails_over_limit(tmp_path):
    code, out = summary(tmp_path, solve_folder(tmp_path, drop=0.02))
    assert code == 1 and "run: 2.000 mW" in out and ": FAIL" in out


def test_summary_fails_on_power_the_solver_did_not_take(tmp_path):
    code, out = summary(tmp_path, solve_folder(tmp_path, power="1.00e-03"))
    assert code == 1 and "the solver took" in out


def test_summary_fails_without_solver_report(tmp_path):
    code, out = summary(tmp_path, solve_folder(tmp_path, log=False))
    assert code == 1 and "error" in out


def test_summary_fails_without_em_figure(tmp_path):
    em = write(tmp_path / "em.txt", "EM VDD PASS: 10 segments and vias, 0 over limit, 0 errors\nEM CHECK PASS\n")
    code, out = summary(tmp_path, solve_folder(tmp_path), em)
    assert code == 1 and "no worst figure" in out


def test_summary_reads_em_worst(tmp_path):
    em = write(tmp_path / "em.txt", "".join(
        f"EM {net} PASS: 10 segments and vias, 0 over limit, 0 errors, worst 12.5% of limit on Metal1 at (1, 2)\n"
        for net in ("VDD", "VSS")) + "EM CHECK PASS\n")
    code, out = summary(tmp_path, solve_folder(tmp_path), em)
    assert code == 0 and "EM VDD 12.5% of limit on Metal1" in out


# supply points
GRID = """VERSION 5.8 ;
DESIGN grid ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER Metal5 ( -40000 -1000 ) ( 0 1000 )
        + FIXED ( 40000 20000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER Metal5 ( -40000 -1000 ) ( 0 1000 )
        + FIXED ( 40000 5000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED Metal5 2000 + SHAPE STRIPE ( 0 20000 ) ( 40000 20000 ) ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED Metal5 2000 + SHAPE STRIPE ( 0 5000 ) ( 40000 5000 ) ;
END SPECIALNETS
END DESIGN
"""


def sources(tmp_path, *options):
    grid = write(tmp_path / "grid.def", GRID)
    result = subprocess.run([sys.executable, str(SCRIPT), "sources", "--def", str(grid), "--lef", str(KIT_LEF),
                             "--supply", "1.2", "--out", str(tmp_path / "src"), *options],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout


@pytest.mark.skipif(not KIT_LEF.is_file(), reason="needs the kit's technology LEF")
def test_points_along_pins(tmp_path):
    code, out = sources(tmp_path, "--layer", "Metal5")
    assert code == 0, out
    points = (tmp_path / "src" / "VDD.vsrc").read_text().splitlines()
    assert len(points) == 20 and points[0] == "1.0000,20.0000,2,1.2"
    assert (tmp_path / "src" / "VSS.vsrc").read_text().splitlines()[0].endswith(",0")


@pytest.mark.skipif(not KIT_LEF.is_file(), reason="needs the kit's technology LEF")
def test_configured_point_off_the_grid_fails(tmp_path):
    config = write(tmp_path / "c.toml", '[power]\nsources.VDD = [["Metal5", 10.0, 20.0]]\n'
                                        'sources.VSS = [["Metal5", 10.0, 5.0]]\n')
    code, out = sources(tmp_path, "--config", str(config))
    assert code == 0, out
    code, out = sources(tmp_path, "--config", str(config), "--shift", "3")
    assert code == 1 and "lie on no VDD shape" in out and "SOURCES FAIL" in out
