# =============================================================================
# test_register_timing.py : THRESHOLD and ENGINE_ENABLE written during a sweep
# =============================================================================

import shutil
import subprocess
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

from avarua.exchange import read_hex, read_output_words  # noqa: E402
from test_top import (BUILD, ROOT, VARIANTS, assert_case_passed, make_case, simulate,  # noqa: E402
                      verilator_build)

ADDRESS_THRESHOLD = 0x0002
ADDRESS_ENGINE_ENABLE = 0x0003

WARMUP = 24
DATA_SLOTS = 28
SLOT_CYCLES = 63

# The sweep of slot N reads rows 4i to 4i + 3 at c = 125 + i, which is core
# cycle i - 1 of slot index N + 2. Each write lands inside a sweep, at row
# band 3, 8 or 13. The first is placed at warm-up + 12, clear of the setup
# transactions, and the others follow seven slots apart to keep the 400 core
# cycles between register writes.
WRITE_AIMS = [(WARMUP + 12, 2), (WARMUP + 19, 7), (WARMUP + 26, 12)]

# Old and new value of each register, by variant. The stimulus is full
# occupancy with the bend filter off and threshold 3, so that every engine
# has candidates in every row band.
REGISTERS = {
    "threshold":     ("threshold", ADDRESS_THRESHOLD, {"A": (3, 6), "B": (3, 6)}),
    "engine_enable": ("engine_enable", ADDRESS_ENGINE_ENABLE, {"A": (0x3F, 0x3E), "B": (0xF, 0xE)}),
}
BASE_ARGUMENTS = ["--slots", str(DATA_SLOTS), "--threshold", "3", "--bend-enable", "0"]


# -----------------------------------------------------------------------------
# Case folders
# -----------------------------------------------------------------------------

def set_case_key(path, key, value):
    lines = [line for line in path.read_text().splitlines() if line.split()[:1] != [key]]
    path.write_text("\n".join(lines + [f"{key} {value}"]) + "\n")


def case_value(key, value):
    return f"{value:x}" if key == "engine_enable" else str(value)


def run_model(folder):
    result = subprocess.run(["python3", "model/run_model.py", str(folder)], cwd=ROOT,
                            capture_output=True, text=True, timeout=600)
    assert result.returncode == 0, f"run_model.py failed:\n{result.stdout}{result.stderr}"


def swept_slot(index, cycle):
    """Slot whose sweep reads the register in core cycle `cycle` of slot index `index`."""
    assert 0 <= cycle <= 14
    return index - 2


def value_schedule(old, new):
    """Register value of every write and the slot index whose sweep each lands in."""
    values = [new if n % 2 == 0 else old for n in range(len(WRITE_AIMS))]
    return values, [swept_slot(index, cycle) for index, cycle in WRITE_AIMS]


def prepare(name, variant):
    """Stimulus folder for the testbench, and the frames of both values for the whole case."""
    key, address, values = REGISTERS[name]
    old, new = values[variant]
    label = f"sweep_write_{name}"
    folder = BUILD / "cases" / f"{label}.{variant}"
    make_case("full_uniform", variant, folder, BASE_ARGUMENTS)
    set_case_key(folder / "case.txt", key, case_value(key, old))
    run_model(folder)

    other = BUILD / "cases" / f"{label}_new.{variant}"
    if other.exists():
        shutil.rmtree(other)
    shutil.copytree(folder, other)
    set_case_key(other / "case.txt", key, case_value(key, new))
    run_model(other)

    slots = len(read_hex(folder / "expect_flags.hex", 1))
    frames = {old: read_output_words(folder / "expect_words.hex", slots),
              new: read_output_words(other / "expect_words.hex", slots)}
    flags = read_hex(folder / "expect_flags.hex", 1, slots)

    # The testbench checks the slots before the first write, the rest here
    written, landed = value_schedule(old, new)
    for index in range(landed[0], slots):
        flags[index] = 3 if flags[index] == 0 else flags[index]
    (folder / "expect_flags.hex").write_text("".join(f"{flag:x}\n" for flag in flags))
    (folder / "register_writes.txt").write_text(
        "# slot index, core cycle, address, data\n" +
        "".join("%d %d %04x %08x\n" % (index, cycle, address, value)
                for (index, cycle), value in zip(WRITE_AIMS, written)))

    checked = [index for index, flag in enumerate(read_hex(other / "expect_flags.hex", 1, slots))
               if flag == 0 and index >= landed[0]]
    return folder, frames, checked, old, written, landed


# -----------------------------------------------------------------------------
# Frame check
# -----------------------------------------------------------------------------

def slot_problems(captured, frames, checked, old, written, landed):
    """Every checked slot must equal the frame of one value for the whole slot.

    A slot whose sweep a write lands in may take either value. Any other slot
    takes the value of the latest write that landed in an earlier sweep.
    """
    problems = []
    for index in checked:
        earlier = [value for value, slot in zip(written, landed) if slot < index]
        allowed = [earlier[-1] if earlier else old]
        if index in landed:
            allowed = [written[landed.index(index)]] + allowed
            assert frames[allowed[0]][index] != frames[allowed[1]][index], \
                f"slot index {index}: the two values give the same frames, so the write is not seen"
        if not any(captured[index] == frames[value][index] for value in allowed):
            differing = {value: sum(a != b for link in range(2)
                                    for a, b in zip(captured[index][link], frames[value][index][link]))
                         for value in allowed}
            problems.append(f"slot index {index}: frame equals neither value "
                            + ", ".join(f"{value:#x} ({count} words differ)"
                                        for value, count in differing.items()))
    return problems


def run_sweep_write(name, variant):
    binary = verilator_build(variant)
    folder, frames, checked, old, written, landed = prepare(name, variant)
    code, output = simulate([str(binary), f"+case={folder}"], folder)
    assert_case_passed(folder, code, output)
    slots = len(frames[old])
    captured = read_output_words(folder / "captured_words.hex", slots)
    assert all(index in checked for index in landed), "a write lands outside the checked slots"
    problems = slot_problems(captured, frames, checked, old, written, landed)
    assert not problems, "\n".join(problems)


@pytest.mark.parametrize("variant", VARIANTS)
@pytest.mark.parametrize("name", sorted(REGISTERS))
def test_write_during_sweep(name, variant):
    run_sweep_write(name, variant)


# -----------------------------------------------------------------------------
# Checks seen to fail
# -----------------------------------------------------------------------------

# Frames of slot 5 mixed from both values, as a write applied to part of its
# rows gives, and slot 6 with the old value after a write landed before it
def test_mixed_frame_fails():
    old_frame = [[0x100 + n for n in range(36)], [0x200 + n for n in range(36)]]
    new_frame = [[0x300 + n for n in range(36)], [0x400 + n for n in range(36)]]
    mixed = [new_frame[0][:10] + old_frame[0][10:], list(new_frame[1])]
    frames = {3: [old_frame] * 8, 6: [new_frame] * 8}
    captured = [old_frame] * 5 + [mixed, old_frame, new_frame]
    problems = slot_problems(captured, frames, [4, 5, 6, 7], 3, [6], [5])
    assert len(problems) == 2, problems
    assert problems[0].startswith("slot index 5: frame equals neither value 0x6 (26 words differ)")
    assert problems[1].startswith("slot index 6: frame equals neither value 0x6")
