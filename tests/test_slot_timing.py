# =============================================================================
# test_slot_timing.py : unit tests of the transmit slot counter
# =============================================================================

import fcntl
import hashlib
import re
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
BUILD = ROOT / "build" / "unit_slot_timing"
SOURCES = [ROOT / "tb" / "unit" / "slot_timing_tb.v", ROOT / "rtl" / "slot_timing.v"]

SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$", re.M)

SLOT_CYCLES = 108
MIDDLE = 53
TICK = 3
LONG_CHECK = 4
ERROR_SPACING = 6
ERROR_WAITING = 3
RESTART_SLOTS = 4

# Cycles after a slot start in which tx_slot and tx_slot_valid are not
# compared, because a long marker is only known at tx_cycle 4.
SETTLE = 8

FIRST_MARKER = 20

# End the script 60 cycles into its last slot. The testbench drains queued
# pulses for 26 more cycles, and a later end would add a missing marker.
LAST_SLOT = 60

SIMULATION_TIMEOUT = 120
BUILD_TIMEOUT = 300


# -----------------------------------------------------------------------------
# Build and run
# -----------------------------------------------------------------------------

def build():
    for tool in ("iverilog", "vvp"):
        assert shutil.which(tool), f"{tool} not found on PATH"
    program = BUILD / "sim.vvp"
    command = ["iverilog", "-g2012", "-Irtl", "-o", str(program), "-s", "slot_timing_tb"] + \
        [str(p.relative_to(ROOT)) for p in SOURCES]
    digest = hashlib.sha256(" ".join(command).encode())
    for path in SOURCES:
        digest.update(path.read_bytes())
    BUILD.mkdir(parents=True, exist_ok=True)
    stamp = BUILD / "inputs.sha256"
    with open(BUILD / "build.lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        if stamp.exists() and stamp.read_text() == digest.hexdigest() and program.exists():
            return program
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True,
                                timeout=BUILD_TIMEOUT)
        (BUILD / "build.log").write_text(result.stdout + result.stderr)
        assert result.returncode == 0, f"build failed:\n{result.stderr[-3000:]}"
        stamp.write_text(digest.hexdigest())
    return program


def run(label, marker, expected, errors):
    program = build()
    script = BUILD / f"{label}.hex"
    script.write_text("".join(f"{word:08x}\n" for word in expected))
    plusargs = [f"+script={script}", f"+cycles={len(marker)}", f"+errors={errors}"]
    result = subprocess.run(["vvp", "-n", str(program)] + plusargs, cwd=ROOT,
                            capture_output=True, text=True, timeout=SIMULATION_TIMEOUT)
    output = result.stdout + result.stderr
    (BUILD / f"{label}.log").write_text(output)
    print(output)
    return result.returncode, output


def summary(output):
    """Counts from the closing line; a run without one has failed."""
    found = SUMMARY.findall(output)
    assert found, "no 'N passed, M failed' line:\n" + output[-3000:]
    passed, failed = (int(n) for n in found[-1])
    return passed, failed


def assert_passed(code, output):
    passed, failed = summary(output)
    failures = "\n".join(line for line in output.splitlines() if line.startswith(("FAIL", "INFO")))
    assert failed == 0 and code == 0, f"{failed} failed, exit {code}:\n{failures}"
    assert passed > 0


# -----------------------------------------------------------------------------
# Reference model
# -----------------------------------------------------------------------------

class Reference:
    """Transmit slot counter, count, number and guard, one cycle a step."""

    def __init__(self, marker):
        self.marker = marker
        self.words = []
        self.events = []
        self.restarts = []
        self.slots = {}
        self.dropped = 0

    def run(self):
        cycle = None
        slot = 0
        valid = False
        guard = 0
        started_in_phase = False
        candidate = None
        long_due = None
        previous = 0

        for time, level in enumerate(self.marker):
            rise = level == 1 and previous == 0
            previous = level
            event = False
            taken = False

            # Count and number
            if cycle is None:
                if rise:
                    cycle = 0
                    slot = (slot + 1) % 256
                    taken = True
            elif not valid:
                following = (cycle + 1) % SLOT_CYCLES
                if rise or following == 0:
                    slot = (slot + 1) % 256
                    event = not rise
                    taken = rise
                    cycle = 0
                else:
                    cycle = following
            else:
                following = (cycle + 1) % SLOT_CYCLES
                cycle = following
                if following == 0:
                    slot = (slot + 1) % 256
                    started_in_phase = rise
                    taken = rise
                    event = not rise
                    if guard:
                        guard -= 1
                elif rise:
                    event = True
                    if candidate == (time - SLOT_CYCLES, following, False) \
                            and not started_in_phase:
                        self.restarts.append((time, following))
                        if following > MIDDLE:
                            slot = (slot + 1) % 256
                        started_in_phase = False
                        guard = RESTART_SLOTS
                        taken = True
                        cycle = 0
                        candidate = None
                    else:
                        candidate = (time, following, started_in_phase)

            # Long marker
            if taken:
                long_due = time + LONG_CHECK
            if long_due == time:
                long_due = None
                if level:
                    slot = 0
                    valid = True

            if event:
                self.events.append(time)

            # Expectation word
            word = level & 1
            if cycle is not None:
                word |= 1 << 1 | cycle << 2
                if cycle >= SETTLE:
                    word |= 1 << 9 | slot << 10 | int(valid and guard == 0) << 18
                    self.slots[time] = (slot, valid and guard == 0)
            self.words.append(word)
        return self

    def counted(self):
        """Events that reach PHASE_ERRORS, one issued every six cycles at most."""
        waiting = 0
        last_issue = None
        counted = 0
        self.dropped = 0
        events = set(self.events)
        for time in range(len(self.marker) + 64):
            if time in events:
                if waiting < ERROR_WAITING:
                    waiting += 1
                else:
                    self.dropped += 1
            if waiting and (last_issue is None or time - last_issue >= ERROR_SPACING):
                waiting -= 1
                counted += 1
                last_issue = time
        return counted


# -----------------------------------------------------------------------------
# Marker waveforms
# -----------------------------------------------------------------------------

def marker_train(slots, moves=None, width=TICK, first_width=2 * TICK):
    """In-phase markers from FIRST_MARKER, slot 0 long; moves maps a slot to
    its marker offset in cycles (None for a missing marker) or to a tuple
    (offset, width)."""
    moves = moves or {}
    marker = [0] * (FIRST_MARKER + slots * SLOT_CYCLES + LAST_SLOT)
    last = 0
    for number in range(slots):
        offset = 0
        high = first_width if number == 0 else width
        if number in moves:
            move = moves[number]
            if move is None:
                continue
            offset, high = move if isinstance(move, tuple) else (move, high)
        start = FIRST_MARKER + number * SLOT_CYCLES + offset
        for time in range(start, start + high):
            marker[time] = 1
        last = start
    return marker[:last + LAST_SLOT]


def add_pulse(marker, start, width=TICK):
    for time in range(start, start + width):
        marker[time] = 1
    return marker


def slot_start(number):
    return FIRST_MARKER + number * SLOT_CYCLES


def check_case(label, marker, errors=None):
    reference = Reference(marker).run()
    counted = reference.counted()
    if errors is not None:
        assert counted == errors, f"reference model gives {counted}, the table {errors}"
    code, output = run(label, marker, reference.words, counted)
    assert_passed(code, output)
    return reference


def valid_slots(reference):
    """Slot numbers in order, each with its valid bit after the last restart."""
    seen = []
    for time, (number, valid) in sorted(reference.slots.items()):
        if reference.words[time] >> 2 & 0x7F == SETTLE:
            if seen and seen[-1][0] == number:
                seen.pop()
            seen.append((number, valid))
    return seen


# -----------------------------------------------------------------------------
# Single faults
# -----------------------------------------------------------------------------

def test_in_phase():
    reference = check_case("in_phase", marker_train(8), errors=0)
    assert [number for number, _ in valid_slots(reference)] == list(range(8))


def test_missing():
    reference = check_case("missing", marker_train(8, {3: None}), errors=1)
    assert [number for number, _ in valid_slots(reference)] == list(range(8))


@pytest.mark.parametrize("offset", [1, -1])
def test_one_cycle_off(offset):
    reference = check_case(f"off_{offset}", marker_train(8, {3: offset}), errors=2)
    assert [number for number, _ in valid_slots(reference)] == list(range(8))


def test_early_and_late():
    check_case("early_and_late", marker_train(10, {3: 1, 6: -1}), errors=4)


def test_extra():
    marker = add_pulse(marker_train(8), slot_start(3) + 40)
    check_case("extra", marker, errors=1)


def test_persistent_extra():
    marker = marker_train(8)
    for number in range(2, 7):
        add_pulse(marker, slot_start(number) + 40)
    reference = check_case("persistent_extra", marker, errors=5)
    assert not reference.restarts


# -----------------------------------------------------------------------------
# Confirmed moves
# -----------------------------------------------------------------------------

# Markers move by the offset from slot 3 on. The number is invalid for
# slots R to R + 3.
MOVE = 3
MOVES = [(1, MOVE + 1, 4), (30, MOVE + 1, 4), (MIDDLE, MOVE + 1, 4),
         (-1, MOVE + 2, 5), (-30, MOVE + 2, 5), (-(MIDDLE + 1), MOVE + 2, 5)]


@pytest.mark.parametrize("offset, restart_slot, errors", MOVES)
def test_confirmed_move(offset, restart_slot, errors):
    marker = marker_train(12, {number: offset for number in range(MOVE, 12)})
    reference = check_case(f"move_{offset}", marker, errors=errors)
    assert len(reference.restarts) == 1
    seen = valid_slots(reference)
    numbers = [number for number, _ in seen]
    invalid = [number for number, valid in seen if not valid]
    assert numbers == list(range(len(numbers)))
    assert invalid == list(range(restart_slot, restart_slot + RESTART_SLOTS))


@pytest.mark.parametrize("absent, offset, errors", [(2, 20, 6), (2, -20, 5)])
def test_missing_then_moved(absent, offset, errors):
    moves = {number: None for number in range(MOVE, MOVE + absent)}
    moves.update({number: offset for number in range(MOVE + absent, 12)})
    reference = check_case(f"missing_{absent}_{offset}", marker_train(12, moves), errors=errors)
    restart_slot = MOVE + absent + 1
    invalid = [number for number, valid in valid_slots(reference) if not valid]
    assert len(reference.restarts) == 1
    assert invalid == list(range(restart_slot, restart_slot + RESTART_SLOTS))


# -----------------------------------------------------------------------------
# Long marker
# -----------------------------------------------------------------------------

def test_long_in_phase():
    reference = check_case("long_in_phase", marker_train(8, {4: (0, 2 * TICK)}), errors=0)
    assert [number for number, _ in valid_slots(reference)] == [0, 1, 2, 3, 0, 1, 2, 3]


def test_long_out_of_phase():
    marker = add_pulse(marker_train(8), slot_start(4) + 40, 2 * TICK)
    reference = check_case("long_out_of_phase", marker, errors=1)
    assert [number for number, _ in valid_slots(reference)] == list(range(8))


def test_long_confirming():
    moves = {number: 20 for number in range(MOVE, 10)}
    moves[MOVE + 1] = (20, 2 * TICK)
    reference = check_case("long_confirming", marker_train(10, moves), errors=4)
    seen = valid_slots(reference)
    assert len(reference.restarts) == 1
    assert [number for number, _ in seen] == [0, 1, 2, 3, 4, 0, 1, 2, 3, 4, 5]
    assert [valid for _, valid in seen] == [True] * 5 + [False] * RESTART_SLOTS + [True] * 2


# -----------------------------------------------------------------------------
# Marker every second bunch tick
# -----------------------------------------------------------------------------

# The marker rises every sixth cycle through slots 2 to 6 and stops one tick
# before the marker of slot 7. At phase 0 every slot start keeps its marker
# and the events drain as fast as they come. At phase 3 no slot start has
# one, each rise displaces the candidate six cycles before it, and the slot
# start without a marker adds one event a slot, so more than three wait and
# some are not counted.
@pytest.mark.parametrize("phase, dropping", [pytest.param(0, False, id="0"),
                                             pytest.param(3, True, id="3")])
def test_every_second_tick(phase, dropping):
    marker = marker_train(14, {number: None for number in range(2, 7)})
    for start in range(slot_start(2) + phase, slot_start(7) - TICK, 2 * TICK):
        add_pulse(marker, start)
    reference = check_case(f"burst_{phase}", marker)
    print(f"{len(reference.events)} events, {reference.counted()} counted, "
          f"{reference.dropped} dropped")
    assert not reference.restarts
    assert (reference.dropped > 0) == dropping


# -----------------------------------------------------------------------------
# Checker
# -----------------------------------------------------------------------------

def test_spoiled_slot_fails():
    marker = marker_train(6)
    reference = Reference(marker).run()
    words = list(reference.words)
    spoiled = next(time for time, word in enumerate(words) if word >> 9 & 1 and word >> 18 & 1)
    words[spoiled] ^= 1 << 10
    code, output = run("spoiled_slot", marker, words, reference.counted())
    passed, failed = summary(output)
    assert code != 0 and failed == 1


def test_spoiled_count_fails():
    marker = marker_train(6, {3: None})
    reference = Reference(marker).run()
    code, output = run("spoiled_count", marker, reference.words, reference.counted() + 1)
    passed, failed = summary(output)
    assert code != 0 and failed == 1


def test_summary_requires_closing_line():
    with pytest.raises(AssertionError):
        summary("PASS tx_cycle restarts and wraps\n")
