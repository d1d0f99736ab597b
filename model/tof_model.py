"""Bit-exact reference model of the Amboseli-TOF trigger block."""

import re
from collections import deque
from dataclasses import dataclass, field
from math import isqrt
from pathlib import Path

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "tof_pkg.sv"
LANE_RANGE = range(2, 5)


def read_lane_count(text):
    """Return N_LANES as the package text sets it."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    found = re.findall(r"\blocalparam\s+(?:int\s+(?:unsigned\s+)?)?N_LANES\s*=\s*(\d+)\s*;", text)
    if len(found) != 1:
        raise RuntimeError(f"tof_pkg: expected one plain N_LANES localparam, found {len(found)}")
    lanes = int(found[0])
    if lanes not in LANE_RANGE:
        raise RuntimeError(f"tof_pkg: N_LANES = {lanes} outside {LANE_RANGE.start}..{LANE_RANGE.stop - 1}")
    return lanes


N_LANES = read_lane_count(PACKAGE.read_text())
CL_WORDS = 3
VX_WORDS = 4
SLOTS = 3
N_VERTICES = VX_WORDS * SLOTS
BANK_DEPTH = 256
TABLE_DEPTH = 512
D_MIN = 5
D_MAX = 160
D_RESET = 160
READ_LEAD = 8

CHI2_MAX = 0xFFFF
RESID_MAX = 8191
RESID_INVALID = -8192
NO_INDEX = 15
LANE_BITS = 36
RESULT_BITS = LANE_BITS * N_LANES + 12

STATUS_FRAMING = 1
STATUS_CORRECTED = 2
STATUS_UNCORRECTABLE = 4
STATUS_NOT_WRITTEN = 8

STIM_BITS = 336
TABLE_LINE_BITS = 80

DELAYED_BIT = 34
CTRL_RUN = 1
CTRL_SCRUB = 2
CTRL_VETO = 4
RELEASES = ("1.0", "1.1")


def field_of(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def unsigned(value, width):
    return value & ((1 << width) - 1)


# SECDED (64,57)

DATA_POSITIONS = [p for p in range(1, 64) if p & (p - 1)]
CHECK_POSITIONS = [1 << k for k in range(6)]

CLEAN = "clean"
CORRECTED = "corrected"
UNCORRECTABLE = "uncorrectable"


def secded_encode(data):
    if data >> 57:
        raise ValueError("SECDED data wider than 57 bits")
    code = 0
    for index, position in enumerate(DATA_POSITIONS):
        if (data >> index) & 1:
            code |= 1 << position
    for check in CHECK_POSITIONS:
        parity = 0
        for position in DATA_POSITIONS:
            if position & check:
                parity ^= (code >> position) & 1
        code |= parity << check
    overall = bin(code).count("1") & 1
    return code | overall


def secded_syndrome(code):
    syndrome = 0
    for position in range(1, 64):
        if (code >> position) & 1:
            syndrome ^= position
    return syndrome, bin(code).count("1") & 1


def secded_decode(code):
    """Return (data, state), state being CLEAN, CORRECTED or UNCORRECTABLE."""
    syndrome, parity = secded_syndrome(code)
    if parity:
        code ^= 1 << syndrome
        state = CORRECTED
    elif syndrome:
        state = UNCORRECTABLE
    else:
        state = CLEAN
    data = 0
    for index, position in enumerate(DATA_POSITIONS):
        data |= ((code >> position) & 1) << index
    return data, state


def secded_state(code):
    """CLEAN, CORRECTED or UNCORRECTABLE for a stored 64-bit word."""
    return secded_decode(code)[1]


# Backgrounds of the SRAM self-test. A test leaves them in the tables, so both must
# read as uncorrectable.
BACKGROUND = 0x5555555555555556
BACKGROUND_INVERSE = BACKGROUND ^ ((1 << 64) - 1)


# word formats

def cluster_word(energy, cell, time, zpoint, reserved=0):
    return (unsigned(energy, 16) | unsigned(cell, 9) << 16 | unsigned(time, 14) << 25
            | unsigned(zpoint, 14) << 39 | unsigned(reserved, 11) << 53)


def cluster_energy(word):
    return field_of(word, 0, 16)


def vertex_word(z, time, reserved=0):
    return unsigned(z, 14) | unsigned(time, 14) << 14 | unsigned(reserved, 4) << 28


def vertex_fields(word):
    return signed(field_of(word, 0, 14), 14), signed(field_of(word, 14, 14), 14)


def table_data(r2, zcell, toffset):
    return unsigned(r2, 24) | unsigned(zcell, 14) << 24 | unsigned(toffset, 14) << 38


def bank_data(word, valid):
    return (unsigned(word, 53) | 1 << 53) if valid else 0


def weights_value(weight_t, weight_z, shift):
    return unsigned(weight_t, 8) | unsigned(weight_z, 8) << 8 | unsigned(shift, 5) << 16


@dataclass
class Config:
    weight_t: int = 1
    weight_z: int = 1
    shift: int = 0
    thr_chi2: int = 0xFFFF
    thr_dt: int = 0x1FFF
    offset: int = 160
    run_enable: bool = True
    veto: bool = False

    def __post_init__(self):
        if not D_MIN <= self.offset <= D_MAX:
            raise ValueError(f"offset {self.offset} outside {D_MIN}..{D_MAX}")


@dataclass
class Cycle:
    cl_first: int = 0
    cl_valid: int = 0
    cl_data: list = field(default_factory=lambda: [0] * CL_WORDS)
    vx_first: int = 0
    vx_valid: int = 0
    vx_data: list = field(default_factory=lambda: [0] * VX_WORDS)


def pack_cycle(cycle):
    line = 0
    for word in range(CL_WORDS):
        line |= unsigned(cycle.cl_data[word], 64) << (64 * word)
    line |= unsigned(cycle.cl_valid, 3) << 192
    line |= (cycle.cl_first & 1) << 195
    for word in range(VX_WORDS):
        line |= unsigned(cycle.vx_data[word], 32) << (196 + 32 * word)
    line |= unsigned(cycle.vx_valid, 4) << 324
    line |= (cycle.vx_first & 1) << 328
    return line


def unpack_cycle(line):
    return Cycle(
        cl_first=field_of(line, 195, 1),
        cl_valid=field_of(line, 192, 3),
        cl_data=[field_of(line, 64 * word, 64) for word in range(CL_WORDS)],
        vx_first=field_of(line, 328, 1),
        vx_valid=field_of(line, 324, 4),
        vx_data=[field_of(line, 196 + 32 * word, 32) for word in range(VX_WORDS)],
    )


# merge

def merge(candidates):
    """Keep the N_LANES most energetic cluster words, given in arrival order.

    The sort is stable, so an energy tie goes to the earlier word (cycle, then
    word index).
    """
    ranked = sorted(candidates, key=lambda word: -cluster_energy(word))
    return ranked[:N_LANES]


# evaluator

@dataclass
class Photon:
    tcl: int
    r2: int
    zcell: int
    zpnt: int


def hypothesis(photon, vertex_z, vertex_t, config):
    """Return (dt, chi2) of one photon against one vertex."""
    dz = photon.zcell - vertex_z
    radicand = photon.r2 + dz * dz
    assert 0 <= radicand < 1 << 29
    length = isqrt(radicand)
    dt = photon.tcl - vertex_t - length
    assert -(1 << 16) <= dt < 1 << 16
    dzp = photon.zpnt - vertex_z
    total = config.weight_t * dt * dt + config.weight_z * dzp * dzp
    assert total < 1 << 42
    return dt, min(CHI2_MAX, total >> config.shift)


def saturate_residual(dt):
    return max(-RESID_MAX, min(RESID_MAX, dt))


def lane_result(photon, vertices, config):
    """Return the 36-bit lane result; vertices holds twelve (z, t) or None."""
    if photon is None:
        return pack_lane(False, False, NO_INDEX, CHI2_MAX, RESID_INVALID)

    best_index, best_chi2 = NO_INDEX, CHI2_MAX
    residual = RESID_INVALID
    for index, vertex in enumerate(vertices):
        if vertex is None:
            continue
        dt, chi2 = hypothesis(photon, vertex[0], vertex[1], config)
        if index == 0:
            residual = saturate_residual(dt)
        if best_index == NO_INDEX or chi2 < best_chi2:
            best_index, best_chi2 = index, chi2

    delayed = (vertices[0] is not None and best_chi2 > config.thr_chi2
               and residual > signed(config.thr_dt, 14))
    return pack_lane(True, delayed, best_index, best_chi2, residual)


def pack_lane(valid, delayed, index, chi2, residual):
    return (unsigned(residual, 14) | chi2 << 14 | index << 30 | int(delayed) << 34
            | int(valid) << 35)


def unpack_lane(lane):
    return {
        "residual": signed(field_of(lane, 0, 14), 14),
        "chi2": field_of(lane, 14, 16),
        "index": field_of(lane, 30, 4),
        "delayed": field_of(lane, 34, 1),
        "valid": field_of(lane, 35, 1),
    }


def pack_result(lanes, crossing, status):
    word = 0
    for lane, value in enumerate(lanes):
        word |= value << (LANE_BITS * lane)
    return word | unsigned(crossing, 8) << (LANE_BITS * N_LANES) | status << (LANE_BITS * N_LANES + 8)


def unpack_result(word):
    return {
        "lanes": [unpack_lane(field_of(word, LANE_BITS * lane, LANE_BITS)) for lane in range(N_LANES)],
        "crossing": field_of(word, LANE_BITS * N_LANES, 8),
        "status": field_of(word, LANE_BITS * N_LANES + 8, 4),
    }


def apply_veto(word, veto):
    """Clear every lane's delayed bit of a result with status bit 0, if the veto is on."""
    if not veto or not (word >> (LANE_BITS * N_LANES + 8)) & STATUS_FRAMING:
        return word
    for lane in range(N_LANES):
        word &= ~(1 << (LANE_BITS * lane + DELAYED_BIT))
    return word


# register port

def ctrl_read(written, release="1.1"):
    """CTRL as read back after a write of the given word."""
    if release not in RELEASES:
        raise ValueError(f"unknown release {release}")
    mask = CTRL_RUN | CTRL_SCRUB
    if release != "1.0":
        mask |= CTRL_VETO
    return written & mask


def veto_choices(arrival, request, ack, old, new):
    """CTRL[2] values that a result at the pins in cycle arrival may use across one write.

    request and ack are the clk cycles in which reg_req and reg_ack of the write
    rose. The veto is applied as the result enters the output register, so a
    result that left by the request uses the old value and one after the
    acknowledge the new value.
    """
    if arrival <= request:
        return {old}
    if arrival > ack:
        return {new}
    return {old, new}


def fetch_photons(read, tables):
    """Turn a bank read into photons, returning (photons, status bits)."""
    if read is None or not read["written"]:
        return [None] * N_LANES, STATUS_NOT_WRITTEN

    status = 0
    photons = []
    for lane, code in enumerate(read["codes"]):
        bank, state = secded_decode(code)
        status |= error_bits(state)
        if state == UNCORRECTABLE or not field_of(bank, 53, 1):
            photons.append(None)
            continue

        cell = field_of(bank, 16, 9)
        if (lane, cell) not in tables:
            raise KeyError(f"table lane {lane} address {cell} never loaded")
        entry, state = secded_decode(tables[(lane, cell)])
        status |= error_bits(state)
        if state == UNCORRECTABLE:
            photons.append(None)
            continue

        photons.append(Photon(
            tcl=signed(field_of(bank, 25, 14), 14) - signed(field_of(entry, 38, 14), 14),
            r2=field_of(entry, 0, 24),
            zcell=signed(field_of(entry, 24, 14), 14),
            zpnt=signed(field_of(bank, 39, 14), 14),
        ))
    return photons, status


def error_bits(state):
    return {CLEAN: 0, CORRECTED: STATUS_CORRECTED, UNCORRECTABLE: STATUS_UNCORRECTABLE}[state]


# framing

class Framer:
    """Phase counter of one stream after the input register."""

    def __init__(self):
        self.framed = False
        self.phase = 0
        self.history = deque([0, 0, 0], maxlen=3)

    def step(self, first):
        """Return (start, disagree, realign) for one cycle."""
        first_three_ago = self.history[0]
        self.history.append(first)

        if not self.framed:
            if first:
                self.framed = True
                self.phase = 0
                return True, False, False
            return False, False, False

        self.phase = (self.phase + 1) % SLOTS
        disagree = bool(first) != (self.phase == 0)
        realign = bool(first and self.phase != 0 and first_three_ago)
        if realign:
            self.phase = 0
        return self.phase == 0, disagree, realign


@dataclass
class VertexCrossing:
    start: int
    cluster_crossing: int
    vertices: list = field(default_factory=lambda: [None] * N_VERTICES)
    framing: bool = False
    cut: bool = False


def run(stimulus, config, tables):
    """Run the block on per-cycle pin values and return the RESULT_BITS-wide results.

    tables maps (lane, address) to a 64-bit codeword. The cycles after the
    stimulus are all zero. One result comes for each vertex crossing whose
    phase 0 lies within the stimulus, in the order the block sends them.
    """
    if not stimulus or not stimulus[0].cl_first:
        raise ValueError("the stimulus must begin with the first cl_first")

    cluster = Framer()
    vertex = Framer()
    crossing = -1
    gathered = []
    merged = {}
    suppressed = set()
    bank = [[0] * BANK_DEPTH for _ in range(N_LANES)]
    written = [False] * BANK_DEPTH
    reads = {}
    crossings = []

    cycles = list(stimulus) + [Cycle()] * (SLOTS + 1)
    for number, cycle in enumerate(cycles):
        cl_start, cl_disagree, cl_realign = cluster.step(cycle.cl_first)
        vx_start, vx_disagree, vx_realign = vertex.step(cycle.vx_first)

        # cluster crossing boundary
        if cl_realign:
            for cut in (crossing - 1, crossing):
                suppressed.add(cut)
                written[cut % BANK_DEPTH] = False
        if cl_start:
            if crossing >= 0:
                merged[crossing] = merge(gathered)
            crossing += 1
            gathered = []
            done = crossing - 2
            if done in merged and done not in suppressed and config.run_enable:
                for lane in range(N_LANES):
                    words = merged[done]
                    data = bank_data(words[lane], True) if lane < len(words) else 0
                    bank[lane][done % BANK_DEPTH] = secded_encode(data)
                written[done % BANK_DEPTH] = True

        # merge candidates
        if cluster.framed:
            for word in range(CL_WORDS):
                if (cycle.cl_valid >> word) & 1:
                    gathered.append(cycle.cl_data[word])

        # bank read three crossings ahead
        if cluster.framed and cluster.phase == 1:
            target = crossing + 3
            address = (target - config.offset) % BANK_DEPTH
            reads[target] = {
                "cycle": number,
                "offset": config.offset,
                "written": written[address],
                "codes": [bank[lane][address] for lane in range(N_LANES)],
            }

        # vertex crossing boundary
        if vx_start:
            if vx_realign:
                for previous in crossings[-2:]:
                    previous.cut = True
            crossings.append(VertexCrossing(start=number, cluster_crossing=crossing))

        if vertex.framed:
            current = crossings[-1]
            if cl_disagree or vx_disagree:
                current.framing = True
            for word in range(VX_WORDS):
                if (cycle.vx_valid >> word) & 1:
                    current.vertices[VX_WORDS * vertex.phase + word] = vertex_fields(cycle.vx_data[word])

    results = []
    for entry in crossings:
        if entry.start >= len(stimulus):
            break
        read = reads.get(entry.cluster_crossing)

        # A cluster re-alignment can bring a vertex phase 0 too close to its bank read.
        if read is not None and entry.start - read["cycle"] < READ_LEAD:
            read = None

        # The crossing number uses the D of the last read to arrive. Reads go on while the
        # cluster stream is unframed, so before the first framed read that is the D in use.
        arrived = [earlier for earlier in reads.values() if entry.start - earlier["cycle"] >= READ_LEAD]
        offset = max(arrived, key=lambda earlier: earlier["cycle"])["offset"] if arrived else config.offset
        results.append(crossing_result(entry, read, offset, config, tables))
    return results


def crossing_result(entry, read, offset, config, tables):
    number = entry.cluster_crossing - offset
    framing = STATUS_FRAMING if entry.framing else 0
    if entry.cut:
        read = None
        framing = STATUS_FRAMING
    photons, status = fetch_photons(read, tables)
    lanes = [lane_result(photon, entry.vertices, config) for photon in photons]
    return apply_veto(pack_result(lanes, number, status | framing), config.veto)


# vector files

HEADER = "// generated by model/gen_cases.py, do not edit"


def hex_line(value, bits):
    return format(value, f"0{bits // 4}x")


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values
