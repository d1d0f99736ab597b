import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FAULTS = ROOT / "scripts" / "capture_faults.py"
PATCH = ROOT / "scripts" / "capture_patch.py"

# scan_in -> f3 -> f2 -> f1 -> f0 -> scan_out; f1 and f2 behind gate_a, f3 behind gate_b
NETLIST = """module block (clk, scan_en, test_mode, scan_in, scan_out);
 input clk;
 input scan_en;
 input test_mode;
 input scan_in;
 output scan_out;
 sg13g2_buf_2 se_buf (.A(scan_en), .X(se));
 sg13g2_or2_1 test_or (.A(se), .B(test_mode), .X(te));
 sg13g2_nand2_1 enable_a (.A(q0), .B(q3), .Y(en_a));
 sg13g2_slgcp_1 \\u_a.u_gate.u_cell  (.GATE(en_a), .SCE(te), .CLK(clk), .GCLK(gclk_a));
 sg13g2_slgcp_1 gate_b (.GATE(q1), .SCE(te), .CLK(clk), .GCLK(gclk_b));
 sg13g2_buf_4 leaf_a (.A(gclk_a), .X(clk_a));
 sg13g2_sdfrbpq_1 f0 (.Q(q0), .CLK(clk), .D(dout), .RESET_B(1'b1), .SCD(link1), .SCE(se));
 sg13g2_sdfrbpq_1 \\u_a.f1  (.Q(q1), .CLK(clk_a), .D(q0), .RESET_B(1'b1), .SCD(q2), .SCE(se));
 sg13g2_sdfrbpq_1 \\u_a.f2  (.Q(q2), .CLK(clk_a), .D(q1), .RESET_B(1'b1), .SCD(q3), .SCE(se));
 sg13g2_sdfrbpq_1 f3 (.Q(q3), .CLK(gclk_b), .D(q2), .RESET_B(1'b1), .SCD(scan_in), .SCE(se));
 sg13g2_dlygate4sd3_1 hold1 (.A(q1), .X(link1));
 sg13g2_buf_1 out_buf (.A(q0), .X(scan_out));
 RM_SRAM u_sram (.A_CLK(clk), .A_DOUT({dout, unused}));
endmodule
"""
REPORT = "scan: one chain of 4 flops\n"


def run(tmp_path, text=NETLIST, report=REPORT, *options):
    netlist = tmp_path / "block.v"
    netlist.write_text(text)
    (tmp_path / "scan.log").write_text(report)
    include = tmp_path / "capture_faults.svh"
    result = subprocess.run([sys.executable, str(FAULTS), str(netlist), "--top", "block", "--chains", "1",
                             "--report", str(tmp_path / "scan.log"), "--scope", "dut.u_block",
                             "--include", str(include), "--map", str(tmp_path / "chains.txt"), *options],
                            capture_output=True, text=True)
    return result, include


def parameter(text, name):
    return re.search(rf"localparam \w+ {name}\b[^=]*= (.*?);", text, re.S).group(1)


def numbers(text, name):
    return [int(value) for value in re.findall(r"-?\d+", parameter(text, name))]


def test_chain_order_and_gates(tmp_path):
    result, include = run(tmp_path, NETLIST, REPORT, "--mask", "f0")
    assert result.returncode == 0, result.stdout + result.stderr
    text = include.read_text()
    assert numbers(text, "LENGTH") == [4]
    assert parameter(text, "GATE_NAME").split() == ["'{", '"gate_b",', '"u_a.u_gate.u_cell"}']
    assert numbers(text, "BIT_GATE") == [-1, 1, 1, 0]
    assert numbers(text, "BIT_MASKED") == [1, 0, 0, 0]
    assert numbers(text, "ENABLE_FLOPS") == [1, 2]
    assert numbers(text, "GROUP_FIRST") == [0, 2, 4]
    assert numbers(text, "GROUP_FAULT") == [0, 2, 1, 3]
    assert "force dut.u_block.\\u_a.u_gate.u_cell .delayed_GATE = 1'b0;" in text
    assert "return dut.u_block.gate_b.SCE;" in text
    assert (tmp_path / "chains.txt").read_text().splitlines()[1] == "0 1 u_a.f1 u_a.u_gate.u_cell"


def test_faults_alone_and_gate_filter(tmp_path):
    result, include = run(tmp_path, NETLIST, REPORT, "--mask", "f0", "--gates", "gate_b", "--alone", "all")
    assert result.returncode == 0, result.stdout + result.stderr
    text = include.read_text()
    assert numbers(text, "LISTED") == [2]
    assert numbers(text, "GROUP_FAULT") == [0, 1, 0, 1]
    assert numbers(text, "GROUP_KIND") == [0, 0, 1, 1]


def test_unmasked_sram_data_fails(tmp_path):
    result, _ = run(tmp_path)
    assert result.returncode == 1
    assert "capture SRAM read data unmasked, such as f0" in result.stderr


def test_report_disagreeing_fails(tmp_path):
    result, _ = run(tmp_path, NETLIST, "scan: one chain of 5 flops\n", "--mask", "f0")
    assert result.returncode == 1
    assert "the report 5" in result.stderr


def test_inverting_chain_fails(tmp_path):
    text = NETLIST.replace("sg13g2_dlygate4sd3_1 hold1", "sg13g2_inv_1 hold1").replace(".X(link1)", ".Y(link1)")
    result, _ = run(tmp_path, text, REPORT, "--mask", "f0")
    assert result.returncode == 1
    assert "inverts" in result.stderr


def patch(tmp_path, text, *options):
    netlist = tmp_path / "block.v"
    netlist.write_text(text)
    output = tmp_path / "patched.v"
    result = subprocess.run([sys.executable, str(PATCH), str(netlist), "--top", "block", "--output", str(output),
                             *options], capture_output=True, text=True)
    return result, output


def test_patch_takes_sce_from_scan_en(tmp_path):
    result, output = patch(tmp_path, NETLIST)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "2 clock gates had SCE from test_or (sg13g2_or2_1)" in result.stdout
    text = output.read_text()
    assert text.count(".SCE(scan_en)") == 2
    assert text.count(".SCE(te)") == 0
    assert text.count(".SCE(se)") == 4


def test_patch_open_ties_sce_high(tmp_path):
    result, output = patch(tmp_path, NETLIST, "--open")
    assert result.returncode == 0, result.stdout + result.stderr
    assert output.read_text().count(".SCE(1'b1)") == 2


def test_patch_needs_the_scan_enable_tree(tmp_path):
    result, _ = patch(tmp_path, NETLIST.replace(".SCD(q3), .SCE(se)", ".SCD(q3), .SCE(te)"))
    assert result.returncode == 1
    assert "not all scan_en" in result.stderr


# A crossing controller cut down to two flag groups of two flags and a two-bit count
STATE = ["u_xing_ctrl.cl_phase_copy[0][1]", "u_xing_ctrl.cl_phase_copy[1][1]", "u_xing_ctrl.cl_phase_copy[2][1]",
         "u_xing_ctrl.cl_phase_copy[0][0]", "u_xing_ctrl.cl_phase_copy[1][0]", "u_xing_ctrl.cl_phase_copy[2][0]",
         "u_xing_ctrl.cl_framed_copy[0]", "u_xing_ctrl.cl_framed_copy[1]", "u_xing_ctrl.cl_framed_copy[2]",
         "u_xing_ctrl.cl_first_history[2]", "u_in_stage.cl_first_q", "u_xing_ctrl.prior_whole",
         "u_core_reset.g_copy[0].u_sync/q", "u_core_reset.g_copy[1].u_sync/q", "u_core_reset.g_copy[2].u_sync/q"]
COUNTER = [f"u_xing_ctrl.cc_copy[{copy}][{bit}]" for copy in range(3) for bit in range(2)]
SELF_TEST = [f"u_reg_file.copy[{copy}][9]" for copy in range(3)]
RUN = [f"u_reg_file.copy[{copy}][4]" for copy in range(3)]
FLAGS = [f"u_xing_ctrl.written[{index}]" for index in range(4)]


def controller(extra_enable=()):
    """Netlist whose gate enables depend on the update state, and whose flags also on run."""
    flops = STATE + COUNTER + SELF_TEST + RUN + FLAGS + ["u_other.busy"]
    net = {flop: f"q{index}" for index, flop in enumerate(flops)}
    lines = ["module block (clk, scan_en, scan_in, scan_out);", " input clk;", " input scan_en;",
             " input scan_in;", " output scan_out;"]
    count = 0

    def tree(sources, output):
        nonlocal count
        last = sources[0]
        for source in sources[1:]:
            count += 1
            result = output if source == sources[-1] else f"t{count}"
            lines.append(f" sg13g2_and2_1 and{count} (.A({last}), .B({source}), .X({result}));")
            last = result

    enable = [net[flop] for flop in STATE + COUNTER + SELF_TEST] + [net[flop] for flop in extra_enable]
    for group in range(2):
        tree(enable, f"en{group}")
        lines.append(f" sg13g2_slgcp_1 \\u_xing_ctrl.g_flag_group[{group}].u_flag_gate.u_cell "
                     f" (.GATE(en{group}), .SCE(scan_en), .CLK(clk), .GCLK(gclk{group}));")
    for index, flag in enumerate(FLAGS):
        tree(enable + [net[flop] for flop in RUN] + [net[flag]], f"d{index}")
    previous = "scan_in"
    for index, flop in enumerate(flops):
        clock = f"gclk{FLAGS.index(flop) // 2}" if flop in FLAGS else "clk"
        data = f"d{FLAGS.index(flop)}" if flop in FLAGS else net[flop]
        lines.append(f" sg13g2_sdfrbpq_1 \\{flop}$_DFF_PP0_  (.Q({net[flop]}), .CLK({clock}), .D({data}),"
                     f" .RESET_B(1'b1), .SCD({previous}), .SCE(scan_en));")
        previous = net[flop]
    lines += [f" sg13g2_buf_1 out_buf (.A({previous}), .X(scan_out));", "endmodule", ""]
    return "\n".join(lines), flops


def directed_run(tmp_path, text, flops, *options):
    return run(tmp_path, text, f"scan: one chain of {len(flops)} flops\n",
               "--directed", "u_xing_ctrl.g_flag_group[*].u_flag_gate.u_cell", *options)


def directed_loads(text, flops):
    """Directed load bits by flop name (without the cell suffix), one dict per pattern."""
    order = list(reversed(flops))
    first = numbers(text, "DIRECTED_FIRST")
    bits, values = numbers(text, "DIRECTED_BIT"), numbers(text, "DIRECTED_VALUE")
    return [{order[bits[entry]]: values[entry] for entry in range(first[row], first[row + 1])}
            for row in range(len(first) - 1)]


def test_directed_patterns_set_the_update(tmp_path):
    text, flops = controller()
    result, include = directed_run(tmp_path, text, flops)
    assert result.returncode == 0, result.stdout + result.stderr
    svh = include.read_text()
    assert numbers(svh, "DIRECTED") == [2]
    assert numbers(svh, "DIRECTED_GATE") == [0, 1]
    assert numbers(svh, "DIRECTED_ADDRESS") == [0, 3]
    groups = numbers(svh, "DIRECTED_GROUP")
    kinds = numbers(svh, "GROUP_KIND")
    first, members = numbers(svh, "GROUP_FIRST"), numbers(svh, "GROUP_FAULT")
    assert [kinds[group] for group in groups] == [2, 2]
    assert [members[first[group]:first[group + 1]] for group in groups] == [[0], [2]]

    loads = directed_loads(svh, flops)
    for load, address in zip(loads, (0, 3)):
        assert load["u_xing_ctrl.cl_phase_copy[1][1]"] == 1
        assert load["u_xing_ctrl.cl_phase_copy[1][0]"] == 0
        assert load["u_in_stage.cl_first_q"] == 0
        assert load["u_xing_ctrl.prior_whole"] == 1
        assert all(load[flop] == 0 for flop in SELF_TEST)
        assert all(load[flop] == 1 for flop in RUN)
        count = (address + 1) % 4
        assert all(load[f"u_xing_ctrl.cc_copy[{copy}][{bit}]"] == (count >> bit) & 1
                   for copy in range(3) for bit in range(2))
        assert load[f"u_xing_ctrl.written[{address}]"] == 0
        assert "u_other.busy" not in load
        assert len(load) == len(STATE) + len(COUNTER) + len(SELF_TEST) + len(RUN) + 1


def test_directed_offset_aims_at_the_next_group(tmp_path):
    text, flops = controller()
    result, include = directed_run(tmp_path, text, flops, "--directed-offset", "1")
    assert result.returncode == 0, result.stdout + result.stderr
    svh = include.read_text()
    assert numbers(svh, "DIRECTED_GATE") == [0, 1]
    assert numbers(svh, "DIRECTED_ADDRESS") == [2, 1]


def test_no_directed_patterns_by_default(tmp_path):
    result, include = run(tmp_path, NETLIST, REPORT, "--mask", "f0")
    assert result.returncode == 0, result.stdout + result.stderr
    svh = include.read_text()
    assert numbers(svh, "DIRECTED") == [0]
    assert numbers(svh, "DIRECTED_FIRST") == [0, 0]


def test_directed_pattern_leaving_a_cone_flop_random_fails(tmp_path):
    text, flops = controller(extra_enable=["u_other.busy"])
    result, _ = directed_run(tmp_path, text, flops)
    assert result.returncode == 1
    assert "leaves 1 flops of its cones random, such as u_other.busy$_DFF_PP0_" in result.stderr


def test_directed_pattern_without_its_state_flops_fails(tmp_path):
    text, flops = controller()
    text = text.replace("u_xing_ctrl.prior_whole", "u_xing_ctrl.prior_part")
    result, _ = directed_run(tmp_path, text, flops)
    assert result.returncode == 1
    assert "0 flops match u_xing_ctrl\\.prior_whole, not 1" in result.stderr


def test_directed_gate_pattern_matching_nothing_fails(tmp_path):
    result, _ = run(tmp_path, NETLIST, REPORT, "--mask", "f0", "--directed", "u_xing_ctrl.g_flag_group[*].u_cell")
    assert result.returncode == 1
    assert "no clock gate matches" in result.stderr
