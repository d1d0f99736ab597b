"""Hand-worked checks of the reference model and of the committed vector files."""

import subprocess
import sys
from dataclasses import replace
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import tof_model as tm  # noqa: E402

CASES = ROOT / "tests" / "cases"
RUNS = ["workload", "offset1", "offset2", "sparse", "weights", "extremes"]
INVALID_LANE = 0x3FFFFE000


def photon(tcl, r2, zcell, zpnt):
    return tm.Photon(tcl=tcl, r2=r2, zcell=zcell, zpnt=zpnt)


def only_vertex_0(z=0, t=0):
    return [(z, t)] + [None] * (tm.N_VERTICES - 1)


# evaluator

def test_root_of_perfect_square():
    # dz = 500 - (-500) = 1000, rad = 3,000,000 + 1,000,000 = 4,000,000 = 2000^2
    # dt = 2010 - 5 - 2000 = 5, dzp = -497 - (-500) = 3, chi2 = 25 + 9 = 34
    dt, chi2 = tm.hypothesis(photon(2010, 3_000_000, 500, -497), -500, 5, tm.Config())
    assert (dt, chi2) == (5, 34)


def test_root_just_below_perfect_square():
    # rad = 3,999,999, root 1999 (1999^2 = 3,996,001)
    # dt = 2010 - 5 - 1999 = 6, chi2 = 36 + 9 = 45
    dt, chi2 = tm.hypothesis(photon(2010, 2_999_999, 500, -497), -500, 5, tm.Config())
    assert (dt, chi2) == (6, 45)


def test_root_of_largest_radicand():
    # dz = 8191 - (-8192) = 16383, rad = 16,777,215 + 268,402,689 = 285,179,904
    # 16887^2 = 285,170,769 and 16888^2 = 285,204,544, so l = 16887
    # dt = 0 - 0 - 16887 = -16887
    dt, _ = tm.hypothesis(photon(0, 0xFFFFFF, 8191, 0), -8192, 0, tm.Config())
    assert dt == -16887


def test_chi2_saturates():
    # w = 1, shift 0, dt = 255: 65025 + 22^2 = 65509 stays, 65025 + 23^2 = 65554 saturates
    config = tm.Config()
    assert tm.hypothesis(photon(1255, 1_000_000, 0, 22), 0, 0, config) == (255, 65509)
    assert tm.hypothesis(photon(1255, 1_000_000, 0, 23), 0, 0, config) == (255, 0xFFFF)


def test_shift_truncates():
    # 3 * 5^2 + 1 * 2^2 = 79, 79 >> 3 = 9 (9.875 truncated)
    config = tm.Config(weight_t=3, weight_z=1, shift=3)
    assert tm.hypothesis(photon(1005, 1_000_000, 0, 2), 0, 0, config) == (5, 9)


def test_weight_200_large_negative_dt():
    # tcl = -8192 - 8191 = -16383, l = 16887 as above, dt = -16383 - 8191 - 16887 = -41461
    # dt^2 = 1,719,014,521, times 200 = 343,802,904,200
    # dzp = 8191 - (-8192) = 16383, dzp^2 = 268,402,689, times 16 = 4,294,443,024
    # sum 348,097,347,224 >> 24 = 20748 (20748 * 2^24 = 348,093,677,568)
    config = tm.Config(weight_t=200, weight_z=16, shift=24)
    probe = photon(-16383, 0xFFFFFF, 8191, 8191)
    assert tm.hypothesis(probe, -8192, 8191, config) == (-41461, 20748)

    # the same photon against vertex 0 alone gives the saturated residual -8191
    lane = tm.unpack_lane(tm.lane_result(probe, only_vertex_0(-8192, 8191), config))
    assert lane == {"residual": -8191, "chi2": 20748, "index": 0, "delayed": 0, "valid": 1}


def test_weight_200_small_dt():
    # 200 * 2^2 + 16 * 0 = 800 with shift 0 (a weight read as -56 would give -224)
    config = tm.Config(weight_t=200, weight_z=16, shift=0)
    assert tm.hypothesis(photon(1002, 1_000_000, 0, 0), 0, 0, config) == (2, 800)


# best vertex, residual, delayed

def test_chi2_tie_between_vertex_3_and_7():
    # vertices 3 and 7 at (0, 0): l = 1000, dt = 4, dzp = 2, chi2 = 20
    # others at (1000, 500): rad = 2,000,000, l = 1414, dt = 1004 - 500 - 1414 = -910, saturated
    vertices = [(1000, 500)] * tm.N_VERTICES
    vertices[3] = vertices[7] = (0, 0)
    lane = tm.unpack_lane(tm.lane_result(photon(1004, 1_000_000, 0, 2), vertices, tm.Config()))
    assert lane == {"residual": -910, "chi2": 20, "index": 3, "delayed": 0, "valid": 1}


def test_invalid_vertex_0_sends_code():
    # vertex 0 missing: residual -8192 and no delayed flag even with thresholds at their floor
    vertices = [None, (0, 0)] + [None] * 10
    config = tm.Config(thr_chi2=0, thr_dt=-8191)
    lane = tm.lane_result(photon(1300, 1_000_000, 0, 0), vertices, config)
    # dt = 300, chi2 = 90000 saturated, index 1
    assert tm.unpack_lane(lane) == {"residual": -8192, "chi2": 0xFFFF, "index": 1, "delayed": 0, "valid": 1}
    assert lane & 0x3FFF == 0x2000


def test_invalid_photon_lane():
    # residual 0x2000, chi2 0xFFFF, index 15, delayed 0, valid 0: 2^34 - 2^13
    assert tm.lane_result(None, only_vertex_0(), tm.Config()) == 0x3FFFFE000


def test_photon_without_vertex():
    lane = tm.unpack_lane(tm.lane_result(photon(1000, 1_000_000, 0, 0), [None] * 12, tm.Config()))
    assert lane == {"residual": -8192, "chi2": 0xFFFF, "index": 15, "delayed": 0, "valid": 1}


@pytest.mark.parametrize("tcl, zpnt, delayed", [
    (1020, 0, 1),    # dt 20: chi2 400 > 399, residual 20 > -100
    (1019, 3, 0),    # chi2 361 + 9 = 370, not above 399
    (900, 0, 0),     # dt -100, chi2 10000, residual -100 not above -100
    (901, 0, 1),     # dt -99
])
def test_delayed_thresholds(tcl, zpnt, delayed):
    config = tm.Config(thr_chi2=399, thr_dt=-100)
    lane = tm.unpack_lane(tm.lane_result(photon(tcl, 1_000_000, 0, zpnt), only_vertex_0(), config))
    assert lane["delayed"] == delayed


def test_delayed_at_chi2_threshold():
    # dt 20, chi2 400 equal to the threshold is not delayed
    config = tm.Config(thr_chi2=400, thr_dt=0)
    lane = tm.unpack_lane(tm.lane_result(photon(1020, 1_000_000, 0, 0), only_vertex_0(), config))
    assert (lane["chi2"], lane["delayed"]) == (400, 0)


# merge

def test_energy_tie():
    # arrival order: c0w1 500, c0w2 900, c1w0 900, c2w0 900, c2w1 900
    # lanes: c0w2 (900, earliest), c1w0, c2w0; c2w1 ties them and is dropped, and so is 500
    words = [tm.cluster_word(500, 1, 0, 0), tm.cluster_word(900, 2, 0, 0), tm.cluster_word(900, 3, 0, 0),
             tm.cluster_word(900, 4, 0, 0), tm.cluster_word(900, 5, 0, 0)]
    assert [tm.field_of(word, 16, 9) for word in tm.merge(words)] == [2, 3, 4]


def test_energy_tie_for_lane_1():
    # arrival order: c0w0 700, c1w1 300, c1w2 300, c2w0 300: lanes 1 and 2 go to c1w1
    # and c1w2, c2w0 is dropped
    words = [tm.cluster_word(700, 5, 0, 0), tm.cluster_word(300, 6, 0, 0), tm.cluster_word(300, 7, 0, 0),
             tm.cluster_word(300, 8, 0, 0)]
    assert [tm.field_of(word, 16, 9) for word in tm.merge(words)] == [5, 6, 7]


def test_energy_tie_for_lane_2():
    # arrival order: c0w0 200, c0w1 700, c1w0 200, c1w2 500: lane 2 goes to c0w0,
    # the later c1w0 is dropped
    words = [tm.cluster_word(200, 9, 0, 0), tm.cluster_word(700, 10, 0, 0), tm.cluster_word(200, 11, 0, 0),
             tm.cluster_word(500, 12, 0, 0)]
    assert [tm.field_of(word, 16, 9) for word in tm.merge(words)] == [10, 12, 9]


# SECDED

def test_secded_encode_by_hand():
    # d[0] sits at position 3: c[1], c[2] and c[3] set, c[0] = 1 for even parity
    assert tm.secded_encode(1) == 0xF
    # d[56] sits at position 63: checks 1..32 all set, seven ones, c[0] = 1
    assert tm.secded_encode(1 << 56) == 0x8000000100010117


def test_secded_single_error_at_c0():
    # syndrome 1^2^3 = 0, parity 1: c[0] is flipped back
    assert tm.secded_decode(0xF ^ 1) == (1, tm.CORRECTED)


def test_secded_single_error_at_c63():
    # syndrome 1^2^3^63 = 63, parity 1: c[63] is flipped back
    assert tm.secded_decode(0xF ^ 1 << 63) == (1, tm.CORRECTED)


def test_secded_double_error():
    # c[0] and c[63] flipped: syndrome 63, parity 0
    assert tm.secded_decode(0xF ^ 1 ^ 1 << 63)[1] == tm.UNCORRECTABLE
    # c[5] and c[6] flipped: syndrome 3, parity 0
    assert tm.secded_decode(0xF ^ 1 << 5 ^ 1 << 6)[1] == tm.UNCORRECTABLE


def test_secded_clean():
    assert tm.secded_decode(0x8000000100010117) == (1 << 56, tm.CLEAN)


def test_self_test_backgrounds():
    # B sets c[1], c[2] and the even positions 4 to 62, ~B sets c[0] and the odd
    # positions 3 to 63: 32 ones each (P = 0) and syndrome 1
    assert tm.secded_state(tm.BACKGROUND) == tm.UNCORRECTABLE
    assert tm.secded_state(tm.BACKGROUND_INVERSE) == tm.UNCORRECTABLE
    assert tm.secded_syndrome(tm.BACKGROUND) == (1, 0)
    assert tm.secded_syndrome(tm.BACKGROUND_INVERSE) == (1, 0)
    assert (tm.BACKGROUND, tm.BACKGROUND_INVERSE) == (0x5555555555555556, 0xAAAAAAAAAAAAAAA9)


def test_plain_backgrounds_are_clean():
    # All zeros is the codeword of d = 0; all ones has 64 ones and the XOR of 1 to 63 is 0.
    assert tm.secded_state(0) == tm.CLEAN
    assert tm.secded_state((1 << 64) - 1) == tm.CLEAN


def test_secded_state_by_kind():
    assert tm.secded_state(0xF) == tm.CLEAN
    assert tm.secded_state(0xF ^ 1 << 40) == tm.CORRECTED
    assert tm.secded_state(0xF ^ 1 << 40 ^ 1 << 7) == tm.UNCORRECTABLE


# formats

def test_lane_count_from_package():
    assert tm.N_LANES == tm.read_lane_count(tm.PACKAGE.read_text())
    assert tm.read_lane_count("localparam int N_LANES = 4; // was 3") == 4
    for text in ["localparam int N_LANES = 1;", "// localparam int N_LANES = 2;",
                 "localparam int N_LANES = VX_WORDS - 2;",
                 "localparam int N_LANES = 2;\nlocalparam int N_LANES = 3;"]:
        with pytest.raises(RuntimeError):
            tm.read_lane_count(text)


def test_result_word_layout():
    # three lanes: 36 * 3 + 12 = 120 bits, status [119:116] = 8, crossing [115:108] = 0xAB,
    # then three invalid lanes of 9 digits each
    assert tm.N_LANES == 3 and tm.RESULT_BITS == 120
    word = tm.pack_result([INVALID_LANE] * 3, 0xAB, tm.STATUS_NOT_WRITTEN)
    assert word >> 116 == 8 and word >> 108 & 0xFF == 0xAB
    assert tm.hex_line(word, tm.RESULT_BITS) == "8ab" + "3ffffe000" * 3

    # lane 0 in [35:0], lane 1 in [71:36], lane 2 in [107:72]
    word = tm.pack_result([0x000000001, 0x000000002, 0x800000003], 0x01, tm.STATUS_CORRECTED)
    assert tm.hex_line(word, tm.RESULT_BITS) == "201" + "800000003" + "000000002" + "000000001"
    assert [tm.unpack_result(word)["lanes"][lane]["residual"] for lane in range(3)] == [1, 2, 3]


def test_stimulus_layout():
    assert tm.pack_cycle(tm.Cycle(cl_first=1)) == 1 << 195
    assert tm.pack_cycle(tm.Cycle(vx_first=1, vx_valid=0b1000)) == 1 << 328 | 1 << 327
    cycle = tm.Cycle(cl_valid=0b100, cl_data=[0, 0, 1 << 63], vx_data=[0, 0, 0, 0xF0000000])
    assert tm.pack_cycle(cycle) == 1 << 194 | 1 << 191 | 0xF << 320
    assert tm.unpack_cycle(tm.pack_cycle(cycle)) == cycle


# cycle-level runs
#
# Cell 1 sits at r2 = 1,000,000, z 0, offset 0, and every vertex crossing has
# vertex 0 at (0, 0) alone, so a cluster of time 1000 + k and pointing z 0 gives
# dt = k, residual k, chi2 k^2 and index 0.

def cell_tables(damage=None):
    tables = {(lane, 1): tm.secded_encode(tm.table_data(1_000_000, 0, 0)) for lane in range(tm.N_LANES)}
    if damage:
        for key, flips in damage.items():
            tables[key] ^= flips
    return tables


def stimulus(length, cl_firsts, clusters, vx_firsts):
    cycles = [tm.Cycle(cl_data=[0] * 3, vx_data=[0] * 4) for _ in range(length)]
    for line in cl_firsts:
        cycles[line].cl_first = 1
    for line, words in clusters.items():
        for word, value in enumerate(words):
            if value is not None:
                cycles[line].cl_valid |= 1 << word
                cycles[line].cl_data[word] = value
    for line in vx_firsts:
        cycles[line].vx_first = 1
        cycles[line].vx_valid = 1
        cycles[line].vx_data[0] = tm.vertex_word(0, 0)
    return cycles


def cluster(k, energy=1000):
    return tm.cluster_word(energy, 1, 1000 + k, 0)


def summary(results):
    rows = []
    for word in results:
        fields = tm.unpack_result(word)
        lane = fields["lanes"][0]
        rows.append((fields["crossing"], fields["status"], lane["residual"] if lane["valid"] else None))
    return rows


def test_crossing_without_clusters():
    # crossing 0: nine clusters k = 0..8 with energy 100 (k + 1), the top three are k = 8, 7, 6
    # crossing 1: none, with junk in the invalid words; crossing 2: one cluster k = 3
    clusters = {0: [cluster(0, 100), cluster(1, 200), cluster(2, 300)],
                1: [cluster(3, 400), cluster(4, 500), cluster(5, 600)],
                2: [cluster(6, 700), cluster(7, 800), cluster(8, 900)],
                6: [cluster(3)]}
    cycles = stimulus(24, range(0, 24, 3), clusters, range(15, 24, 3))
    cycles[4].cl_data = [0xFFFF] * 3
    results = tm.run(cycles, tm.Config(offset=5), cell_tables())

    # vertex crossing at 15 is in cluster crossing 5 and uses crossing 0
    lanes = [tm.unpack_lane(tm.field_of(results[0], 36 * lane, 36)) for lane in range(3)]
    assert [lane["residual"] for lane in lanes] == [8, 7, 6]
    assert [lane["chi2"] for lane in lanes] == [64, 49, 36]

    # crossing 1 was written empty: three invalid lanes, status 0
    assert tm.hex_line(results[1], 120) == "001" + "3ffffe000" * 3

    # crossing 2: lane 0 has dt 3, chi2 9 = 0x24000 >> 14, valid at bit 35
    assert tm.hex_line(results[2], 120) == "002" + "3ffffe000" * 2 + "800024003"


def test_single_missing_first():
    # cl_first missing at line 9 and vx_first missing at line 24: each only sets the
    # framing bit of the vertex crossing holding that line, crossing 3 is still written
    cl_firsts = [line for line in range(0, 33, 3) if line != 9]
    clusters = {line: [cluster(line)] for line in range(0, 33, 3)}
    vx_firsts = [line for line in range(15, 33, 3) if line != 24]
    results = tm.run(stimulus(33, cl_firsts, clusters, vx_firsts), tm.Config(offset=5), cell_tables())
    # vertex crossing at 24 has no vertex 0, so its lane keeps the -8192 code
    assert summary(results) == [
        (0, 0, 0), (1, 0, 3), (2, 0, 6), (3, 1, -8192), (4, 0, 12), (5, 0, 15),
    ]
    assert tm.unpack_result(results[3])["lanes"][0]["index"] == 15


def test_single_missing_first_vertex_crossing():
    # vertex crossing at 9 holds the cluster disagreement at line 9
    cl_firsts = [line for line in range(0, 24, 3) if line != 9]
    clusters = {line: [cluster(line)] for line in range(0, 24, 3)}
    results = tm.run(stimulus(24, cl_firsts, clusters, range(6, 24, 3)), tm.Config(offset=5), cell_tables())
    assert [tm.unpack_result(word)["status"] for word in results] == [8, 9, 8, 0, 0, 0]
    # No framed read has arrived for the crossing at 6 (cluster crossing 2), but the
    # reads made before framing carry the configured D = 5: 2 - 5 = 253 mod 256.
    # From line 9 on the framed reads give 3 - 5 = 254, then 255, 0, 1, 2.
    assert [tm.unpack_result(word)["crossing"] for word in results] == [253, 254, 255, 0, 1, 2]


def test_cluster_realignment():
    # The sender moves its cl_first from lines 12, 15 to 13, 16. Line 16 re-aligns
    # (first at phase 1, and also at 13). Crossing 4 (12..14) and crossing 5 (15) are
    # not written, crossing 5 had no phase 1 so cluster crossing 8 has no bank read,
    # crossing 6 runs from 16. Vertex crossings stay at 15, 18, ... in cluster
    # crossings 5, 6, 7 (at 21), 8 (24), 9 (27), 10 (30), 11 (33), 12 (36).
    cl_firsts = [0, 3, 6, 9, 13, 16, 19, 22, 25, 28, 31, 34, 37]
    clusters = {line: [cluster(line)] for line in cl_firsts}
    results = tm.run(stimulus(39, cl_firsts, clusters, range(15, 39, 3)), tm.Config(offset=5), cell_tables())
    # lines 12, 13, 15, 16 disagree and sit in vertex crossings 12 (none) and 15
    assert summary(results) == [
        (0, 1, 0),      # crossing 0, cluster at line 0
        (1, 0, 3),
        (2, 0, 6),
        (3, 8, None),   # no read for cluster crossing 8
        (4, 8, None),   # crossing 4 cut short before
        (5, 8, None),   # crossing 5 cut short
        (6, 0, 16),     # crossing 6 holds the cluster at line 16
        (7, 0, 19),
    ]


def test_cluster_realignment_vertex_offset_1():
    # As above with vertex crossings at 16, 19, ... Bank reads for cluster crossings
    # 6, 7 were made at lines 10, 13 (phase 1 of crossings 3, 4), only 6 cycles before
    # the vertex phase 0 at 16 and 19, so those go out not written like 8 (no read),
    # 9 and 10 (crossings 4 and 5). Crossing 11 was read at 23, 8 cycles before 31.
    # The vertex phase 0 at 37 has no vx_first and no vertex.
    cl_firsts = [0, 3, 6, 9, 13, 16, 19, 22, 25, 28, 31, 34, 37]
    clusters = {line: [cluster(line)] for line in cl_firsts}
    results = tm.run(stimulus(39, cl_firsts, clusters, range(16, 37, 3)), tm.Config(offset=5), cell_tables())
    assert summary(results) == [
        (1, 9, None), (2, 8, None), (3, 8, None), (4, 8, None), (5, 8, None),
        (6, 0, 16), (7, 0, 19), (8, 1, -8192),
    ]


def test_vertex_realignment():
    # vx_first moves from 15, 18 to 22, 25: lines 21, 22, 24 disagree, 25 re-aligns.
    # The crossing at 24 is cut short and the one at 21 before it: both invalid with
    # status 0 and 3. The crossing at 25 is in cluster crossing 8 (phase 1), 28 in 9.
    # The last one, at 31, also holds line 33 after the stimulus, where cl_first is 0.
    cl_firsts = range(0, 33, 3)
    clusters = {line: [cluster(line)] for line in cl_firsts}
    results = tm.run(stimulus(33, cl_firsts, clusters, [15, 18, 22, 25, 28, 31]), tm.Config(offset=5),
                     cell_tables())
    assert summary(results) == [
        (0, 0, 0), (1, 0, 3), (2, 9, None), (3, 9, None), (3, 1, 9), (4, 0, 12), (5, 1, 15),
    ]


def test_memory_error_status():
    # lane 0's table word has c[0] flipped (corrected, status bit 1); lane 1's has
    # c[0] and c[63] flipped (uncorrectable, lane invalid, status bit 2); lane 2's is clean
    clusters = {0: [cluster(4, 300), cluster(5, 200), cluster(6, 100)], 3: [cluster(7)]}
    tables = cell_tables({(0, 1): 1, (1, 1): 1 | 1 << 63})
    results = tm.run(stimulus(21, range(0, 21, 3), clusters, [15, 18]), tm.Config(offset=5), tables)
    first = tm.unpack_result(results[0])
    assert first["status"] == 0b0110
    assert [lane["valid"] for lane in first["lanes"]] == [1, 0, 1]
    assert [first["lanes"][lane]["residual"] for lane in (0, 2)] == [4, 6]
    # crossing 1 has one cluster in lane 0 only, lanes 1 and 2 are not read: corrected again
    assert tm.unpack_result(results[1])["status"] == 0b0010


def test_memory_error_status_lane_2():
    # only lane 2's table word is damaged: c[5] and c[6] flipped, uncorrectable
    clusters = {0: [cluster(4, 300), cluster(5, 200), cluster(6, 100)], 3: [cluster(7), cluster(8, 900)]}
    tables = cell_tables({(2, 1): 1 << 5 | 1 << 6})
    results = tm.run(stimulus(21, range(0, 21, 3), clusters, [15, 18]), tm.Config(offset=5), tables)
    first = tm.unpack_result(results[0])
    assert first["status"] == 0b0100
    assert [lane["valid"] for lane in first["lanes"]] == [1, 1, 0]
    assert [first["lanes"][lane]["residual"] for lane in (0, 1)] == [4, 5]
    # crossing 1 fills lanes 0 and 1 only, so lane 2's table is not read
    second = tm.unpack_result(results[1])
    assert second["status"] == 0 and [lane["valid"] for lane in second["lanes"]] == [1, 1, 0]


def three_lane_run(veto):
    # Every cluster crossing n holds k = n + 1 in lane 0, k = n + 2 in lane 1 and
    # k = n + 3 in lane 2, so with both thresholds at 0 every lane with vertex 0 is
    # delayed. cl_first is missing at line 21, which marks the vertex crossing at 21
    # (cluster crossing 7, paired with 2) alone.
    cl_firsts = [line for line in range(0, 33, 3) if line != 21]
    clusters = {line: [cluster(line // 3 + 1, 1000), cluster(line // 3 + 2, 900), cluster(line // 3 + 3, 800)]
                for line in range(0, 33, 3)}
    config = tm.Config(offset=5, thr_chi2=0, thr_dt=0, veto=veto)
    return tm.run(stimulus(33, cl_firsts, clusters, range(15, 33, 3)), config, cell_tables())


def test_veto_off_keeps_delayed():
    results = [tm.unpack_result(word) for word in three_lane_run(False)]
    assert [fields["status"] for fields in results] == [0, 0, 1, 0, 0, 0]
    assert all(len(fields["lanes"]) == 3 for fields in results)
    assert all(lane["delayed"] for fields in results for lane in fields["lanes"])


def test_veto_clears_delayed_on_framing_only():
    plain, vetoed = three_lane_run(False), three_lane_run(True)
    # result 2: dt 3, 4 and 5 in the lanes, status 1; bits 34, 70 and 106 cleared, nothing else
    assert [a ^ b for a, b in zip(plain, vetoed)] == [0, 0, 1 << 34 | 1 << 70 | 1 << 106, 0, 0, 0]
    fields = tm.unpack_result(vetoed[2])
    assert fields["status"] == tm.STATUS_FRAMING and fields["crossing"] == 2
    assert [(lane["valid"], lane["delayed"], lane["residual"]) for lane in fields["lanes"]] == [
        (1, 0, 3), (1, 0, 4), (1, 0, 5)]


@pytest.mark.parametrize("status", range(16))
def test_apply_veto_by_status(status):
    # all three lanes valid and delayed
    lane = tm.pack_lane(True, True, 2, 500, 30)
    word = tm.pack_result([lane] * 3, 0x5A, status)
    assert tm.apply_veto(word, False) == word
    expected = word & ~(1 << 34 | 1 << 70 | 1 << 106) if status & tm.STATUS_FRAMING else word
    assert tm.apply_veto(word, True) == expected


def test_apply_veto_leaves_undelayed_lanes():
    lanes = [tm.pack_lane(True, False, 1, 20, -4), tm.pack_lane(True, True, 3, 900, 44),
             tm.pack_lane(True, False, 0, 70, 9)]
    word = tm.pack_result(lanes, 7, tm.STATUS_FRAMING | tm.STATUS_CORRECTED)
    assert tm.apply_veto(word, True) == tm.pack_result([lanes[0], lanes[1] & ~(1 << 34), lanes[2]], 7, 3)

    # lane 2 alone delayed
    lanes = [lanes[0], lanes[1] & ~(1 << 34), tm.pack_lane(True, True, 11, 4000, 120)]
    word = tm.pack_result(lanes, 8, tm.STATUS_FRAMING)
    assert tm.apply_veto(word, True) == word & ~(1 << 106)


def test_ctrl_read_back():
    assert tm.Config().veto is False
    assert [tm.ctrl_read(word) for word in (0xFFFFFFFF, 0xFFFFFFFB, 4, 0xFFFFFFF8)] == [7, 3, 4, 0]
    # release 1.0 has no CTRL[2]
    assert [tm.ctrl_read(word, "1.0") for word in (0xFFFFFFFF, 0xFFFFFFFB, 4, 7)] == [3, 3, 0, 3]
    with pytest.raises(ValueError):
        tm.ctrl_read(7, "1.2")


def test_veto_choices_around_a_write():
    # reg_req rose in cycle 100 and reg_ack in cycle 140
    assert tm.veto_choices(100, 100, 140, 0, 1) == {0}
    assert tm.veto_choices(101, 100, 140, 0, 1) == {0, 1}
    assert tm.veto_choices(140, 100, 140, 0, 1) == {0, 1}
    assert tm.veto_choices(141, 100, 140, 0, 1) == {1}
    assert tm.veto_choices(120, 100, 140, 1, 1) == {1}


def test_stimulus_must_start_with_first():
    with pytest.raises(ValueError):
        tm.run([tm.Cycle()], tm.Config(offset=5), {})


# committed vector files

def load_case(name):
    config_words = tm.read_hex(CASES / f"{name}_config.hex")
    weights, thr_chi2, thr_dt, offset, vertex_offset, entries, cycles, results = config_words
    config = tm.Config(weight_t=weights & 0xFF, weight_z=weights >> 8 & 0xFF, shift=weights >> 16 & 0x1F,
                       thr_chi2=thr_chi2, thr_dt=thr_dt, offset=offset)
    tables = {}
    for line in tm.read_hex(CASES / f"{name}_tables.hex"):
        tables[(line >> 76, line >> 64 & 0xFFF)] = tm.secded_encode(line & (1 << 64) - 1)
    stim = [tm.unpack_cycle(line) for line in tm.read_hex(CASES / f"{name}_stim.hex")]
    expect = tm.read_hex(CASES / f"{name}_expect.hex")
    assert (len(tables), len(stim), len(expect)) == (entries, cycles, results)
    return config, vertex_offset, tables, stim, expect


@pytest.mark.parametrize("name", RUNS)
def test_case_files_match_model(name):
    config, _, tables, stim, expect = load_case(name)
    assert tm.run(stim, config, tables) == expect
    assert all(len(stim) and line.startswith(tm.HEADER) for line in
               [(CASES / f"{name}_{kind}.hex").read_text() for kind in ("config", "tables", "stim", "expect")])


@pytest.mark.parametrize("name", RUNS)
def test_case_files_stand_with_veto(name):
    # No vector run has a framing disagreement, so the testbench may load any with CTRL[2] set.
    config, _, tables, stim, expect = load_case(name)
    assert tm.run(stim, replace(config, veto=True), tables) == expect


@pytest.mark.parametrize("name", RUNS)
def test_case_files_direct(name):
    # Recompute every result per crossing from the lines alone, without the framing
    # and bank machinery, for streams with one first every three lines.
    config, vertex_offset, tables, stim, expect = load_case(name)
    starts = [line for line, cycle in enumerate(stim) if cycle.vx_first]
    assert len(starts) == len(expect)
    for start, word in zip(starts, expect):
        crossing = start // 3 - config.offset
        vertices = [None] * tm.N_VERTICES
        for slot in range(3):
            cycle = stim[start + slot]
            for index in range(4):
                if cycle.vx_valid >> index & 1:
                    vertices[4 * slot + index] = tm.vertex_fields(cycle.vx_data[index])
        if crossing < 0:
            lanes, status = [INVALID_LANE] * tm.N_LANES, tm.STATUS_NOT_WRITTEN
        else:
            gathered = [stim[3 * crossing + slot].cl_data[index] for slot in range(3) for index in range(3)
                        if stim[3 * crossing + slot].cl_valid >> index & 1]
            words = tm.merge(gathered)
            lanes = []
            for lane in range(tm.N_LANES):
                if lane >= len(words):
                    lanes.append(INVALID_LANE)
                    continue
                entry, _ = tm.secded_decode(tables[(lane, tm.field_of(words[lane], 16, 9))])
                probe = tm.Photon(
                    tcl=tm.signed(tm.field_of(words[lane], 25, 14), 14) - tm.signed(tm.field_of(entry, 38, 14), 14),
                    r2=tm.field_of(entry, 0, 24), zcell=tm.signed(tm.field_of(entry, 24, 14), 14),
                    zpnt=tm.signed(tm.field_of(words[lane], 39, 14), 14))
                lanes.append(tm.lane_result(probe, vertices, config))
            status = 0
        assert word == tm.pack_result(lanes, crossing, status), f"vertex crossing at line {start}"


def test_generator_reproduces_files(tmp_path):
    subprocess.run([sys.executable, str(ROOT / "model" / "gen_cases.py"), "--out", str(tmp_path)],
                   check=True, capture_output=True)
    for path in sorted(CASES.glob("*.hex")):
        assert (tmp_path / path.name).read_bytes() == path.read_bytes(), path.name
    assert sorted(p.name for p in tmp_path.glob("*.hex")) == sorted(p.name for p in CASES.glob("*.hex"))
