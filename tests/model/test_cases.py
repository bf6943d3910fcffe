"""Generated case tests."""

import filecmp
import os

import pytest

import gen_cases

CASES = ["fresh", "workload", "reuse", "overflow", "conflict", "gmsk", "forced"]
FILES = ["config.txt", "desc.txt", "fe0.txt", "fe1.txt", "expect_dec0.txt",
         "expect_dec1.txt", "expect_lane.txt", "expect_regs.txt"]


def read_lines(case, name):
    with open(os.path.join(gen_cases.CASE_DIR, case, name)) as handle:
        lines = handle.read().splitlines()
    assert lines[0] == gen_cases.HEADER.strip()
    return [line.split() for line in lines[1:]]


@pytest.fixture(scope="module")
def regenerated(tmp_path_factory):
    out = tmp_path_factory.mktemp("cases")
    gen_cases.main(["--out", str(out)])
    return out


@pytest.mark.parametrize("case", CASES)
def test_committed_cases_are_current(regenerated, case):
    for name in FILES:
        assert filecmp.cmp(os.path.join(regenerated, case, name),
                           os.path.join(gen_cases.CASE_DIR, case, name), shallow=False), name


@pytest.mark.parametrize("case", CASES)
def test_case_structure(case):
    config = dict(read_lines(case, "config.txt"))
    windows = [int(config["WIN0"]), int(config["WIN1"])]
    descriptors = read_lines(case, "desc.txt")
    lanes = [line for line in read_lines(case, "expect_lane.txt") if line[0] == "B"]
    blocks = 0
    for carrier in (0, 1):
        # markers, and win valid samples from each
        stream = read_lines(case, "fe%d.txt" % carrier)
        markers = [index for index, line in enumerate(stream) if line[:2] == ["S", "1"]]
        mine = [line for line in descriptors if line[0] == str(carrier)]
        assert len(mine) == len(markers) <= 16
        assert [int(line[1]) for line in mine] == list(range(len(mine)))
        for index in markers:
            valid = [line for line in stream[index:] if line[0] == "S"][:windows[carrier]]
            assert len(valid) == windows[carrier]
            assert all(line[1] == "0" for line in valid[1:])

        # descriptors number the bursts
        for index, line in enumerate(mine):
            assert (int(line[2], 16) >> 26) & 15 == index % 16

        # header beat and 184 words a block, last on the final word
        beats = read_lines(case, "expect_dec%d.txt" % carrier)
        assert len(beats) % 185 == 0
        for start in range(0, len(beats), 185):
            header = int(beats[start][0], 16)
            assert header >> 60 == 0xA and (header >> 36) & 1 == carrier
            assert [line[1] for line in beats[start:start + 185]] == ["0"] * 184 + ["1"]
            assert all(int(line[0], 16) >> 60 == 0 for line in beats[start + 1:start + 185])
        blocks += len(beats) // 185

        assert len([line for line in lanes if line[1] == str(carrier)]) == len(mine)
    registers = dict(read_lines(case, "expect_regs.txt"))
    assert int(registers["BLOCKS"], 16) == blocks


def test_overflow_marks_its_drops():
    lanes = [line for line in read_lines("overflow", "expect_lane.txt") if line[0] == "B"]
    dropped = [(int(line[1]), int(line[2])) for line in lanes if line[4] == "1"]
    assert dropped == [(0, 3), (1, 4)]
    registers = dict(read_lines("overflow", "expect_regs.txt"))
    assert registers["DROPS0"] == "1" and registers["DROPS1"] == "1"


def test_uncertain_drop_is_refused():
    # a burst 1,000 clk_fe cycles after three back-to-back bursts may find a slot or not
    case = gen_cases.Case("probe")
    for index, marker in enumerate([0, 156, 312, 312 + 1000]):
        desc = gen_cases.combiner.Descriptor(pos=index)
        burst = gen_cases.Burst(desc, gen_cases.PSK8, marker)
        burst.full = marker + 155
        case.bursts[0].append(burst)
    with pytest.raises(RuntimeError):
        gen_cases.check_slots(case, 0)


def test_workload_keeps_lanes_busy():
    stream = read_lines("workload", "fe0.txt")
    cycle = 0
    markers = []
    for line in stream:
        if line[0] == "I":
            cycle += int(line[1])
            continue
        if line[1] == "1":
            markers.append(cycle)
        cycle += 1
    gaps = {b - a for a, b in zip(markers, markers[1:])}
    assert len(markers) == 16 and gaps == {gen_cases.BURST_SPACING}
