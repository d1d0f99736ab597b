import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "antenna_pins.py"

REPORT = """Net: net7
  Pin:   u_tile1/bc_r2[0] (tof3_tile)
    Layer: Metal2
      Partial area ratio:   71.50
      Required ratio:    0.00 (Gate area) 
      Cumulative area ratio:   71.50
      Required ratio:  200.00 (Cumulative area) 

    Layer: Metal3
      Partial area ratio:  276.80
      Cumulative area ratio:  348.30
      Required ratio:  200.00 (Cumulative area) (VIOLATED)

  Pin:   _123_/A (sg13g2_nand2_1)
    Layer: Metal2
      Cumulative area ratio:   10.00
      Required ratio:  200.00 (Cumulative area) 
"""


def run(tmp_path, text, *options):
    report = tmp_path / "antenna.rpt"
    report.write_text(text)
    output = tmp_path / "pins.txt"
    result = subprocess.run([sys.executable, str(SCRIPT), str(report), "-o", str(output), *options],
                            capture_output=True, text=True)
    return result, output


def test_violating_pin_listed(tmp_path):
    result, output = run(tmp_path, REPORT)
    assert result.returncode == 0
    assert output.read_text() == "net7 u_tile1 bc_r2[0]\n"


def test_none_fails_on_a_violation(tmp_path):
    result, _ = run(tmp_path, REPORT, "--none")
    assert result.returncode == 1


def test_clean_report_passes_none(tmp_path):
    result, output = run(tmp_path, REPORT.replace(" (VIOLATED)", ""), "--none")
    assert result.returncode == 0
    assert output.read_text() == ""


def test_unread_line_fails(tmp_path):
    result, _ = run(tmp_path, REPORT + "Something else: 3\n")
    assert result.returncode == 1
    assert "not read" in result.stdout
