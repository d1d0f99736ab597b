"""Write the testbench vector files of the stream-driven runs into tests/cases."""

import argparse
import random
import sys
from math import isqrt
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import tof_model as tm  # noqa: E402

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def noise(rng, spread, terms=3):
    return sum(rng.randint(-spread, spread) for _ in range(terms))


def clip(value, low=-8192, high=8191):
    return max(low, min(high, value))


class Run:
    """Stimulus of one run: cluster crossings from line 0, vertex crossings from crossing first_vertex."""

    def __init__(self, name, seed, config, vertex_offset, first_vertex):
        self.name = name
        self.rng = random.Random(seed)
        self.config = config
        self.vertex_offset = vertex_offset
        self.first_vertex = first_vertex
        self.cells = {}
        self.cluster_crossings = []
        self.vertex_crossings = []

    # geometry

    def add_cell(self, address, r2, zcell, toffset, lanes=range(tm.N_LANES)):
        for lane in lanes:
            self.cells[(lane, address)] = tm.table_data(r2, zcell, toffset)

    def cell(self, lane, address):
        data = self.cells[(lane, address)]
        return (tm.field_of(data, 0, 24), tm.signed(tm.field_of(data, 24, 14), 14),
                tm.signed(tm.field_of(data, 38, 14), 14))

    def addresses(self):
        return sorted({address for _, address in self.cells})

    def photon_time(self, address, vertex_z, vertex_t, lane=0):
        r2, zcell, toffset = self.cell(lane, address)
        return vertex_t + isqrt(r2 + (zcell - vertex_z) ** 2) + toffset

    # crossings: nine cluster slots and twelve vertex slots, each (valid, word)

    def stimulus(self):
        crossings = len(self.cluster_crossings)
        last = self.first_vertex + len(self.vertex_crossings)
        assert last == crossings
        cycles = [tm.Cycle() for _ in range(3 * crossings + self.vertex_offset)]

        for index, slots in enumerate(self.cluster_crossings):
            for phase in range(3):
                cycle = cycles[3 * index + phase]
                cycle.cl_first = int(phase == 0)
                for word in range(tm.CL_WORDS):
                    valid, data = slots[3 * phase + word]
                    cycle.cl_valid |= int(valid) << word
                    cycle.cl_data[word] = data

        for index, slots in enumerate(self.vertex_crossings):
            for phase in range(3):
                cycle = cycles[3 * (self.first_vertex + index) + phase + self.vertex_offset]
                cycle.vx_first = int(phase == 0)
                for word in range(tm.VX_WORDS):
                    valid, data = slots[4 * phase + word]
                    cycle.vx_valid |= int(valid) << word
                    cycle.vx_data[word] = data

        # A cl_first after the last crossing keeps the cluster framing clean in the tail.
        if self.vertex_offset:
            cycles[3 * crossings].cl_first = 1
        return cycles

    def write(self, directory):
        cycles = self.stimulus()
        tables = {key: tm.secded_encode(data) for key, data in self.cells.items()}
        results = tm.run(cycles, self.config, tables)
        config = self.config
        words = [
            tm.weights_value(config.weight_t, config.weight_z, config.shift),
            config.thr_chi2,
            tm.unsigned(config.thr_dt, 14),
            config.offset,
            self.vertex_offset,
            len(self.cells),
            len(cycles),
            len(results),
        ]
        entries = [lane << 76 | address << 64 | data for (lane, address), data in sorted(self.cells.items())]

        write_hex(directory / f"{self.name}_config.hex", words, 32)
        write_hex(directory / f"{self.name}_tables.hex", entries, tm.TABLE_LINE_BITS)
        write_hex(directory / f"{self.name}_stim.hex", [tm.pack_cycle(cycle) for cycle in cycles], tm.STIM_BITS)
        write_hex(directory / f"{self.name}_expect.hex", results, tm.RESULT_BITS)
        return summary(self.name, results)


def write_hex(path, values, bits):
    lines = [tm.HEADER] + [tm.hex_line(value, bits) for value in values]
    path.write_text("\n".join(lines) + "\n")


def summary(name, results):
    counts = {"results": len(results), "valid": 0, "delayed": 0, "saturated": 0,
              "no vertex": 0, "resid sat": 0, "not written": 0, "framing": 0}
    for word in results:
        fields = tm.unpack_result(word)
        counts["not written"] += bool(fields["status"] & tm.STATUS_NOT_WRITTEN)
        counts["framing"] += bool(fields["status"] & tm.STATUS_FRAMING)
        for lane in fields["lanes"]:
            if not lane["valid"]:
                continue
            counts["valid"] += 1
            counts["delayed"] += lane["delayed"]
            counts["saturated"] += lane["chi2"] == tm.CHI2_MAX and lane["index"] != tm.NO_INDEX
            counts["no vertex"] += lane["index"] == tm.NO_INDEX
            counts["resid sat"] += abs(lane["residual"]) == tm.RESID_MAX
    return name, counts


def invalid_slot(rng, bits):
    return (False, rng.getrandbits(bits) if rng.random() < 0.5 else 0)


# realistic traffic

def realistic_cells(run, count):
    rng = run.rng
    for address in rng.sample(range(tm.TABLE_DEPTH), count):
        radius = rng.randint(1000, 2000)
        run.add_cell(address, radius * radius, rng.randint(-2000, 2000), rng.randint(-300, 300))


def realistic_vertices(rng):
    vertices = []
    for _ in range(tm.N_VERTICES):
        vertices.append((clip(noise(rng, 400), -2000, 2000), noise(rng, 25)))
    return vertices


def realistic_cluster(run, vertices, delayed_rate=0.15, primary_rate=0.5):
    rng = run.rng
    source = 0 if rng.random() < primary_rate else rng.randrange(tm.N_VERTICES)
    vertex_z, vertex_t = vertices[source]
    address = rng.choice(run.addresses())
    time = run.photon_time(address, vertex_z, vertex_t) + noise(rng, 3)
    if rng.random() < delayed_rate:
        time += rng.randint(30, 1500)
    zpoint = vertex_z + noise(rng, 30)
    energy = rng.randint(200, 65535)
    return tm.cluster_word(energy, address, clip(time), clip(zpoint))


def vertex_slots(vertices, rng=None, present=None):
    slots = []
    for index, (z, t) in enumerate(vertices):
        if present is None or index in present:
            slots.append((True, tm.vertex_word(z, t)))
        else:
            slots.append(invalid_slot(rng, 32))
    return slots


def realistic_run(name, seed, config, vertex_offset, results, unpaired, cells=24):
    run = Run(name, seed, config, vertex_offset, config.offset - unpaired)
    realistic_cells(run, cells)
    total = run.first_vertex + results
    events = [realistic_vertices(run.rng) for _ in range(total + config.offset)]
    for index in range(total):
        vertices = events[index + config.offset]
        run.cluster_crossings.append([(True, realistic_cluster(run, vertices)) for _ in range(9)])
    run.vertex_crossings = [vertex_slots(events[index]) for index in range(run.first_vertex, total)]
    return run


# directed runs

def sparse_run():
    config = tm.Config(weight_t=100, weight_z=1, shift=4, thr_chi2=1000, thr_dt=20, offset=12)
    run = Run("sparse", 4, config, 1, config.offset - 1)
    rng = run.rng
    realistic_cells(run, 16)
    total = run.first_vertex + 100
    events = [realistic_vertices(rng) for _ in range(total + config.offset)]

    for index in range(total):
        vertices = events[index + config.offset]
        if index % 3 != 1:
            run.cluster_crossings.append([(True, realistic_cluster(run, vertices)) for _ in range(9)])
            continue
        count = (index // 3) % 4
        chosen = set(rng.sample(range(9), count))
        run.cluster_crossings.append([
            (True, realistic_cluster(run, vertices)) if slot in chosen else invalid_slot(rng, 64)
            for slot in range(9)
        ])

    for index in range(run.first_vertex, total):
        if index % 2 == 0:
            run.vertex_crossings.append(vertex_slots(events[index]))
            continue
        count = (index // 2) % 4
        present = set(rng.sample(range(tm.N_VERTICES), count))
        if count and (index // 8) % 2:
            present = {0} | set(sorted(present)[1:])
        run.vertex_crossings.append(vertex_slots(events[index], rng, present))
    return run


def weights_run():
    config = tm.Config(weight_t=200, weight_z=131, shift=0, thr_chi2=0xFFFE, thr_dt=-100, offset=9)
    run = Run("weights", 5, config, 2, config.offset)
    rng = run.rng
    realistic_cells(run, 12)
    for address in rng.sample(sorted(set(range(tm.TABLE_DEPTH)) - set(run.addresses())), 4):
        run.add_cell(address, rng.randint(0xF00000, 0xFFFFFF), rng.choice([-8192, -8000, 8191]),
                     rng.randint(7000, 8191))
    near = [address for address in run.addresses() if run.cell(0, address)[0] < 1 << 22]
    far = [address for address in run.addresses() if address not in near]
    total = run.first_vertex + 100

    events = []
    for _ in range(total + config.offset):
        kind = rng.random()
        if kind < 0.6:
            centre_z, centre_t = noise(rng, 300), noise(rng, 20)
            events.append([(centre_z + noise(rng, 4), centre_t + noise(rng, 4)) for _ in range(tm.N_VERTICES)])
        else:
            events.append([(rng.choice([8191, -8192, noise(rng, 2000)]), rng.randint(6000, 8191))
                           for _ in range(tm.N_VERTICES)])

    for index in range(total):
        vertices = events[index + config.offset]
        slots = []
        for _ in range(9):
            source = rng.randrange(tm.N_VERTICES)
            vertex_z, vertex_t = vertices[source]
            if vertex_t > 5000 and rng.random() < 0.7:
                address = rng.choice(far)
                time = rng.randint(-8192, -7000)
            else:
                address = rng.choice(near)
                time = clip(run.photon_time(address, vertex_z, vertex_t) + noise(rng, 2))
                if rng.random() < 0.2:
                    time = clip(time + rng.randint(-400, 400))
            zpoint = clip(vertex_z + noise(rng, 3))
            slots.append((True, tm.cluster_word(rng.randint(0, 65535), address, time, zpoint)))
        run.cluster_crossings.append(slots)

    run.vertex_crossings = [vertex_slots(events[index]) for index in range(run.first_vertex, total)]
    return run


def extremes_run():
    config = tm.Config(weight_t=255, weight_z=128, shift=31, thr_chi2=0, thr_dt=-8191, offset=6)
    run = Run("extremes", 6, config, 0, config.offset - 3)
    rng = run.rng
    edges = [-8192, -8191, -1, 0, 1, 8190, 8191]

    run.add_cell(0, 0, -8192, 8191)
    run.add_cell(511, 0xFFFFFF, 8191, -8192)
    run.add_cell(1, 0xFFFFFF, -8192, 8191)
    run.add_cell(510, 0, 0, 0)
    for address in rng.sample(range(2, 510), 12):
        r2 = rng.choice([0, 1, 0xFFFFFF, rng.getrandbits(24)])
        for lane in range(tm.N_LANES):
            run.add_cell(address, r2, rng.choice(edges + [rng.randint(-8192, 8191)]),
                         rng.choice(edges + [rng.randint(-8192, 8191)]), lanes=[lane])
    addresses = run.addresses()
    total = run.first_vertex + 100

    def extreme_value():
        return rng.choice(edges) if rng.random() < 0.7 else rng.randint(-8192, 8191)

    for index in range(total):
        pattern = index % 5
        if pattern == 0:
            energies = [rng.choice([0, 0xFFFF, 0x8000])] * 9
        elif pattern == 1:
            energies = [rng.choice([0, 1, 0xFFFE, 0xFFFF]) for _ in range(9)]
        elif pattern == 2:
            energies = [rng.randint(0, 0xFFFF) for _ in range(9)]
            tied = rng.randint(0, 0xFFFF)
            for slot in rng.sample(range(9), 3):
                energies[slot] = tied
        else:
            energies = [rng.randint(0, 0xFFFF) for _ in range(9)]
        count = 9 if pattern < 3 else rng.choice([0, 1, 2, 3])
        chosen = set(rng.sample(range(9), count))
        slots = []
        for slot in range(9):
            if slot not in chosen:
                slots.append(invalid_slot(rng, 64))
                continue
            word = tm.cluster_word(energies[slot], rng.choice(addresses), extreme_value(), extreme_value(),
                                   reserved=rng.getrandbits(11))
            slots.append((True, word))
        run.cluster_crossings.append(slots)

    for index in range(run.first_vertex, total):
        vertices = [(extreme_value(), extreme_value()) for _ in range(tm.N_VERTICES)]
        if index % 2:
            vertices[7] = vertices[3]
        if index % 4 == 1:
            vertices = [vertices[0]] * tm.N_VERTICES
        present = set(range(tm.N_VERTICES))
        if index % 3 == 2:
            present -= set(rng.sample(range(tm.N_VERTICES), rng.randint(1, 11)))
        slots = []
        for vertex in range(tm.N_VERTICES):
            if vertex in present:
                z, t = vertices[vertex]
                slots.append((True, tm.vertex_word(z, t, reserved=rng.getrandbits(4))))
            else:
                slots.append(invalid_slot(rng, 32))
        run.vertex_crossings.append(slots)
    return run


def all_runs():
    traffic = dict(weight_t=100, weight_z=1, shift=4, thr_chi2=1000, thr_dt=20)
    # The offset runs weigh dzp heavily, so that the pointing z of every photon counts.
    offset1 = dict(traffic, weight_t=37, weight_z=45, shift=5)
    offset2 = dict(traffic, weight_t=150, weight_z=90, shift=6)
    return [
        realistic_run("workload", 1, tm.Config(offset=8, **traffic), 0, 1024, 0),
        realistic_run("offset1", 2, tm.Config(offset=5, **offset1), 1, 150, 2, cells=16),
        realistic_run("offset2", 3, tm.Config(offset=160, **offset2), 2, 150, 10, cells=16),
        sparse_run(),
        weights_run(),
        extremes_run(),
    ]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=CASES)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    for run in all_runs():
        name, counts = run.write(args.out)
        print(f"{name:9s} " + " ".join(f"{key}={value}" for key, value in counts.items()))


if __name__ == "__main__":
    main()
