import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
ACCEPT = ROOT / "scripts" / "capture_accept.py"
TOP_LIST = ROOT / "tests" / "capture_accepted_top.txt"

LANE_GATES = [f"g_lane[{lane}].u_lane_mem.u_{kind}_q_gate.u_cell" for kind in ("bank", "table") for lane in range(3)]

# the top's capture summary of release 2.5
CAPTURE = "\n".join(
    ["chain 0: length 3762", "patterns 64, captures 256, shift 3762 cycles of 40 ns each"]
    + [f"unseen: {gate} stuck at {value}: no compared flop behind the gate" for gate in sorted(LANE_GATES)
       for value in (0, 1)]
    + ["unseen: u_merge.u_top_gate.u_cell stuck at 1: every flop behind the gate holds D = Q in the 10 patterns "
       "that close it",
       "gates 94, faults 188, seen 175, unseen 13",
       "CAPTURE CHECK FAIL (13 unseen, 0 disagree, 0 stray)"]) + "\n"

RUN = "build/checks/sram_gates/summary.txt"
PROOF = "build/formal/consumer_summary.txt"


def run_summary(words=None, verdict="PASS"):
    words = words or {}
    lines = ["fault-free pass build/checks/sram_gates seeds 1 2 3"]
    for gate in LANE_GATES:
        for value, covered in (("0", "seen"), ("1", "equal")):
            lines.append(f"{gate} {value} {words.get((gate, value), covered)} build/checks/sram_gates seeds 1 2 3")
    lines.append(f"SRAM GATES {verdict} (6 seen, 6 equal of 12 faults)")
    return "\n".join(lines) + "\n"


def proof_summary(stuck1="PASS (proof)", consumer="PASS (proof)", single="PASS (proof)"):
    units = "".join(f"lane_consumer_units {task}: PASS (proof)\n" for task in ("xing", "regfile", "bridge"))
    return units + f"lane_consumer consumer: PASS (proof)\nlane_consumer stuck1: {stuck1}\n" \
        f"lane_consumer stuck1_consumer: {consumer}\n" \
        f"lane_consumer stuck1_bank_consumer: {single}\nlane_consumer stuck1_table_consumer: {single}\n"


def write(folder, name, text):
    path = folder / name
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text)
    return path


def accept(folder, summary, listing, *options):
    result = subprocess.run([sys.executable, str(ACCEPT), str(summary), str(listing), *options], cwd=folder,
                            capture_output=True, text=True)
    return result.returncode, result.stdout


# Rows that name several proofs each, to exercise the proof field beside the project's list,
# which names one single-enable proof per row.
PROOF_ROW = ("run=build/checks/sram_gates/summary.txt:equal "
             "proof=build/formal/consumer_summary.txt:stuck1,stuck1_consumer,xing,regfile,bridge "
             "outputs equal in every cycle, and proved")


def proof_list():
    rows = []
    for line in TOP_LIST.read_text().splitlines():
        fields = line.split(" ", 2)
        if len(fields) == 3 and fields[1] == "1" and fields[2].startswith("run="):
            line = f"{fields[0]} 1 {PROOF_ROW}"
        rows.append(line)
    return "\n".join(rows) + "\n"


def project(tmp_path, run=None, proof=None, proofs_listed=True):
    """The list in a folder holding the given run and proof summaries."""
    if proofs_listed:
        write(tmp_path, "accepted.txt", proof_list())
    else:
        shutil.copy(TOP_LIST, tmp_path / "accepted.txt")
    write(tmp_path, "capture.txt", CAPTURE)
    if run is not None:
        write(tmp_path, RUN, run)
    if proof is not None:
        write(tmp_path, PROOF, proof)
    return accept(tmp_path, "capture.txt", "accepted.txt")


def test_plain_entries_as_before(tmp_path):
    write(tmp_path, "capture.txt", "unseen: u_a.u_gate stuck at 1: why\nCAPTURE CHECK FAIL (1 unseen, 0 disagree, 0 stray)\n")
    write(tmp_path, "list.txt", "u_a.* 1 redundant\n")
    code, out = accept(tmp_path, "capture.txt", "list.txt")
    assert code == 0, out
    write(tmp_path, "list.txt", "u_a.* 0 redundant\n")
    code, out = accept(tmp_path, "capture.txt", "list.txt")
    assert code == 1 and "NOT ACCEPTED: u_a.u_gate stuck at 1" in out


def test_project_list_with_runs_and_proofs(tmp_path):
    code, out = project(tmp_path, run_summary(), proof_summary())
    assert code == 0, out
    assert "CAPTURE ACCEPT PASS: 13 unseen faults" in out
    assert out.count("redundant, stuck1, stuck1_consumer, xing, regfile, bridge proved") == 6


def test_project_list_as_committed(tmp_path):
    code, out = project(tmp_path, run_summary(), proof_summary(), proofs_listed=False)
    assert code == 0, out
    assert "CAPTURE ACCEPT PASS: 13 unseen faults" in out
    assert out.count("redundant, stuck1_bank_consumer proved") == 3
    assert out.count("redundant, stuck1_table_consumer proved") == 3


def test_project_list_as_committed_needs_its_proofs(tmp_path):
    code, out = project(tmp_path, run_summary(), None, proofs_listed=False)
    assert code == 1
    assert "CAPTURE ACCEPT FAIL: 6 unseen faults not on the list" in out
    unproved = proof_summary(single="UNKNOWN (proof)")
    code, out = project(tmp_path, run_summary(), unproved, proofs_listed=False)
    assert code == 1
    assert "task stuck1_bank_consumer is neither proved nor passed bounded" in out


def test_project_list_without_run_summary_fails(tmp_path):
    code, out = project(tmp_path, None, proof_summary())
    assert code == 1
    assert out.count("run summary build/checks/sram_gates/summary.txt is missing") == 12


def test_project_list_without_proof_summary_fails(tmp_path):
    code, out = project(tmp_path, run_summary(), None)
    assert code == 1
    assert "CAPTURE ACCEPT FAIL: 6 unseen faults not on the list" in out


def test_unseen_stuck_at_0_fails_a_seen_entry(tmp_path):
    gate = "g_lane[1].u_lane_mem.u_table_q_gate.u_cell"
    code, out = project(tmp_path, run_summary({(gate, "0"): "unseen"}), proof_summary())
    assert code == 1
    assert f"NOT ACCEPTED: {gate} stuck at 0" in out and "says unseen, the entry claims seen" in out


def test_failed_run_verdict_fails(tmp_path):
    code, out = project(tmp_path, run_summary(verdict="FAIL"), proof_summary())
    assert code == 1 and "verdict FAIL" in out


def test_bounded_proof_is_a_listed_miss(tmp_path):
    undecided = "UNKNOWN (proof)\nlane_consumer stuck1_bmc: PASS (bounded 26 steps)"
    code, out = project(tmp_path, run_summary(), proof_summary(stuck1=undecided))
    assert code == 0, out
    assert out.count("listed miss, stuck1 bounded to 26 steps, not a proof") == 6


def test_unproved_assumption_fails(tmp_path):
    code, out = project(tmp_path, run_summary(), proof_summary().replace("regfile: PASS (proof)", "regfile: FAIL (proof)"))
    assert code == 1 and "task regfile is FAIL" in out


def test_failed_or_undecided_proof_fails(tmp_path):
    failed = "FAIL (proof)\nlane_consumer stuck1_consumer_bmc: PASS (bounded 26 steps)"
    code, out = project(tmp_path, run_summary(), proof_summary(consumer=failed))
    assert code == 1 and "task stuck1_consumer is FAIL" in out
    code, out = project(tmp_path, run_summary(), proof_summary(consumer="no status (proof)"))
    assert code == 1 and "task stuck1_consumer is neither proved nor passed bounded" in out
    undecided = "UNKNOWN (proof)\nlane_consumer stuck1_consumer_bmc: FAIL (bounded 26 steps)"
    code, out = project(tmp_path, run_summary(), proof_summary(consumer=undecided))
    assert code == 1 and "task stuck1_consumer is neither proved nor passed bounded" in out


def test_sram_gate_entry_without_run_fails(tmp_path):
    write(tmp_path, "capture.txt", CAPTURE)
    write(tmp_path, "list.txt", "u_merge.u_top_gate.u_cell 1 redundant\ng_lane[*].u_lane_mem.u_bank_q_gate.u_cell 0 "
          "the self-test would see it\n")
    code, out = accept(tmp_path, "capture.txt", "list.txt")
    assert code == 1 and "names no run" in out


def test_run_mode(tmp_path):
    shutil.copy(TOP_LIST, tmp_path / "accepted.txt")
    write(tmp_path, RUN, run_summary())
    code, out = accept(tmp_path, RUN, "accepted.txt", "--run")
    assert code == 0 and "RUN ACCEPT PASS: 12 faults" in out, out

    gate = "g_lane[2].u_lane_mem.u_bank_q_gate.u_cell"
    write(tmp_path, RUN, run_summary({(gate, "0"): "unseen"}))
    code, out = accept(tmp_path, RUN, "accepted.txt", "--run")
    assert code == 1 and f"NOT LISTED: {gate} stuck at 0 unseen" in out

    # an unseen fault passes only with an entry that names this run and says unseen
    with open(tmp_path / "accepted.txt", "a") as listing:
        listing.write(f"{gate} 0 run={RUN}:unseen the self-test passes with the gate held shut\n")
    code, out = accept(tmp_path, RUN, "accepted.txt", "--run")
    assert code == 0 and f"listed: {gate} stuck at 0 unseen" in out, out


def test_run_mode_never_lists_a_missing_witness(tmp_path):
    gate = "g_lane[0].u_lane_mem.u_bank_q_gate.u_cell"
    write(tmp_path, RUN, run_summary({(gate, "1"): "unforced"}))
    write(tmp_path, "list.txt", f"{gate} 1 run={RUN}:unforced no witness\n")
    code, out = accept(tmp_path, RUN, "list.txt", "--run")
    assert code == 1 and "BAD ENTRY" in out
    shutil.copy(TOP_LIST, tmp_path / "accepted.txt")
    code, out = accept(tmp_path, RUN, "accepted.txt", "--run")
    assert code == 1 and f"NOT LISTED: {gate} stuck at 1 unforced" in out


def test_missing_summary_fails(tmp_path):
    shutil.copy(TOP_LIST, tmp_path / "accepted.txt")
    code, out = accept(tmp_path, RUN, "accepted.txt", "--run")
    assert code == 1 and "no summary" in out
