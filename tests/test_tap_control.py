# =============================================================================
# test_tap_control.py : unit tests of the tap mover and eye scan
# =============================================================================

import fcntl
import hashlib
import re
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
BUILD = ROOT / "build" / "unit_tap_control"
SOURCES = [ROOT / "tb" / "unit" / "tap_control_tb.v", ROOT / "rtl" / "rx_tap_control.v"]

SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$", re.M)
TIE = re.compile(r"^INFO .*tie between centres.*$", re.M)
CHOSEN = re.compile(r"^INFO scan: sync at position \d+, unit chose tap (\d+)$", re.M)
WORST = re.compile(r"^INFO sweep: worst error ([\d.]+) taps .* over (\d+) runs$", re.M)

STEP_TAPS = 8
SCAN_STEPS = 16
MIDDLE_EYE = [(40, 72)]

# Centring error of the scan with a hit without latency, from specification
# section 3.5; the testbench adds the taps the eye moved during the scan
CENTRING_BOUND = 4

SWEEP_EYES = {
    "middle":  [(40, 72)],
    "at_0":    [(0, 27)],
    "at_last": [(92, 127)],
    "wide":    [(20, 90)],
}
SWEEP_DRIFTS = [-4, -2, 0, 2, 4]

SIMULATION_TIMEOUT = 120
SWEEP_TIMEOUT = 900
BUILD_TIMEOUT = 300


# -----------------------------------------------------------------------------
# Build and run
# -----------------------------------------------------------------------------

def build():
    for tool in ("iverilog", "vvp"):
        assert shutil.which(tool), f"{tool} not found on PATH"
    program = BUILD / "sim.vvp"
    command = ["iverilog", "-g2012", "-o", str(program), "-s", "tap_control_tb"] + \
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


def eye_mask(ranges):
    mask = 0
    for low, high in ranges:
        for tap in range(low, high + 1):
            mask |= 1 << tap
    return f"{mask:032x}"


def run(label, case, eye=MIDDLE_EYE, timeout=SIMULATION_TIMEOUT, **options):
    program = build()
    plusargs = [f"+case={case}", f"+eye={eye_mask(eye)}"] + \
        [f"+{name}={value}" for name, value in options.items()]
    result = subprocess.run(["vvp", "-n", str(program)] + plusargs, cwd=ROOT,
                            capture_output=True, text=True, timeout=timeout)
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
    failures = "\n".join(line for line in output.splitlines() if line.startswith("FAIL"))
    assert failed == 0 and code == 0, f"{failed} failed, exit {code}:\n{failures}"
    assert passed > 0


# -----------------------------------------------------------------------------
# Expected centre
# -----------------------------------------------------------------------------

# Scan rule of specification section 3.5: a step at tap x passes when the
# sync pattern is seen there and at the tap of the slot before, x - 8 or,
# for step 0, the tap 0 that follows a reset. The lower of two equal runs
# is taken, and its centre is the middle of max(x - 8, 0) of its first step
# and x of its last, rounded down.
def expected_centres(eye, before=0):
    good = {tap for low, high in eye for tap in range(low, high + 1)}
    taps = [STEP_TAPS * step for step in range(SCAN_STEPS)]
    passing = [tap in good and (before if step == 0 else taps[step - 1]) in good
               for step, tap in enumerate(taps)]
    runs = []
    start = None
    for step, flag in enumerate(passing + [False]):
        if flag and start is None:
            start = step
        elif not flag and start is not None:
            runs.append((start, step - 1))
            start = None
    if not runs:
        return []
    longest = max(end - start for start, end in runs)
    start, end = next(run for run in runs if run[1] - run[0] == longest)
    return [(max(STEP_TAPS * (start - 1), 0) + STEP_TAPS * end) // 2]


def centre_options(eye):
    centres = expected_centres(eye)
    assert len(centres) == 1
    return {"centre": centres[0]}


# -----------------------------------------------------------------------------
# Eye scan
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("release", [0, 30, 107])
def test_eye_in_middle(release):
    assert expected_centres(MIDDLE_EYE) == [56]
    assert_passed(*run(f"middle_{release}", "scan", MIDDLE_EYE, release=release,
                       **centre_options(MIDDLE_EYE)))


def test_eye_at_tap_0():
    eye = [(0, 27)]
    assert expected_centres(eye) == [12]
    assert_passed(*run("eye_at_0", "scan", eye, **centre_options(eye)))


def test_eye_at_tap_120():
    eye = [(92, 127)]
    assert expected_centres(eye) == [108]
    assert_passed(*run("eye_at_120", "scan", eye, **centre_options(eye)))


@pytest.mark.parametrize("eye", [[(8, 32), (64, 112)], [(0, 56), (88, 112)]],
                         ids=["longer_upper", "longer_lower"])
def test_longer_eye_wins(eye):
    assert len(expected_centres(eye)) == 1
    assert_passed(*run(f"two_eyes_{eye[0][0]}", "scan", eye, **centre_options(eye)))


def test_equal_eyes():
    eye = [(16, 40), (80, 104)]
    assert expected_centres(eye) == [28]
    code, output = run("equal_eyes", "scan", eye, **centre_options(eye))
    tie = TIE.search(output)
    assert tie, "no tie reported"
    print(tie.group(0))
    assert_passed(code, output)


@pytest.mark.parametrize("label, eye", [("closed", []), ("single_steps", [(36, 44), (76, 84)])])
def test_no_passing_step(label, eye):
    assert expected_centres(eye) == []
    assert_passed(*run(f"no_pass_{label}", "no_pass", eye))


def test_early_sync():
    code, output = run("early_sync", "scan", MIDDLE_EYE, position=2, exact=0)
    chosen = CHOSEN.search(output)
    assert chosen, "no chosen tap reported"
    print(f"sync at position 2: tap {chosen.group(1)}")
    assert_passed(code, output)


def test_reset_during_scan():
    assert_passed(*run("scan_reset", "scan_reset", MIDDLE_EYE, reset_slot=10,
                       **centre_options(MIDDLE_EYE)))


# -----------------------------------------------------------------------------
# Sweep of sync position and eye drift
# -----------------------------------------------------------------------------

# Drift is given in taps over the 16 slots of a scan, and every run starts
# from its own reset.
def sweep(label, eye, first=0, last=107, step=1, drift_low=0, drift_high=0, drift_step=2):
    code, output = run(label, "sweep", eye, timeout=SWEEP_TIMEOUT, bound=CENTRING_BOUND,
                       position_first=first, position_last=last, position_step=step,
                       drift_low=drift_low, drift_high=drift_high, drift_step=drift_step)
    worst = WORST.search(output)
    assert worst, "no worst error reported:\n" + output[-3000:]
    print(f"{label}: worst error {worst.group(1)} taps over {worst.group(2)} runs")
    return code, output


def test_sweep_every_position():
    assert_passed(*sweep("sweep_middle", SWEEP_EYES["middle"]))


@pytest.mark.parametrize("name", ["at_0", "at_last"])
def test_sweep_eye_at_scan_end(name):
    assert_passed(*sweep(f"sweep_{name}", SWEEP_EYES[name], step=7))


def test_sweep_drift():
    assert_passed(*sweep("sweep_drift", SWEEP_EYES["middle"], step=13, drift_low=-4, drift_high=4,
                         drift_step=8))


@pytest.mark.long
@pytest.mark.parametrize("drift", SWEEP_DRIFTS)
@pytest.mark.parametrize("name", sorted(SWEEP_EYES))
def test_sweep_full(name, drift):
    assert_passed(*sweep(f"sweep_full_{name}_{drift}", SWEEP_EYES[name], drift_low=drift,
                         drift_high=drift))


# -----------------------------------------------------------------------------
# Manual taps
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("tap", [0, 77, 127])
def test_manual_from_reset(tap):
    assert_passed(*run(f"manual_{tap}", "manual", manual_tap=tap))


@pytest.mark.parametrize("first, after", [(50, 54), (60, 57), (100, 20), (20, 110)],
                         ids=["small_up", "small_down", "large_down", "large_up"])
def test_manual_change(first, after):
    assert_passed(*run(f"manual_{first}_{after}", "manual", manual_tap=first, next_tap=after))


def test_manual_off():
    assert_passed(*run("manual_off", "manual_off", MIDDLE_EYE, manual_tap=100,
                       **centre_options(MIDDLE_EYE)))


# -----------------------------------------------------------------------------
# Noise before the first frame
# -----------------------------------------------------------------------------

# A sender with no frame sends idle words, in which noise can form the sync
# pattern twice at one position. The lane trains on that one step at tap 84
# and must scan again once the frames come. Frames begin one slot after it
# trains, or at step 12 of a later scan, which then sees none of the eye.
NOISE_EYE = [(32, 72)]


@pytest.mark.parametrize("label, start", [("after_training", {"frames_after": 1}),
                                          ("during_scan", {"frames_step": 12})])
def test_noise_before_frames(label, start):
    assert expected_centres(NOISE_EYE) == [52]
    assert_passed(*run(f"noise_{label}", "noise", NOISE_EYE, noise_step=11,
                       **start, **centre_options(NOISE_EYE)))


# -----------------------------------------------------------------------------
# Quiet slots after training
# -----------------------------------------------------------------------------

# A lane trained on a still eye sees no hit for eight slots. A frame passed
# after training keeps its tap, and without one it scans again.
@pytest.mark.parametrize("label, framed", [("framed", 1), ("not_framed", 0)])
def test_quiet_slots(label, framed):
    assert_passed(*run(f"quiet_{label}", "quiet", MIDDLE_EYE, framed=framed, keep=framed,
                       **centre_options(MIDDLE_EYE)))


# -----------------------------------------------------------------------------
# Checks seen to fail
# -----------------------------------------------------------------------------

def test_bad_centre_fails():
    code, output = run("bad_centre", "scan", MIDDLE_EYE, centre=61)
    passed, failed = summary(output)
    assert code != 0 and failed >= 1
    assert re.search(r"^FAIL scan: tap \d+, expected 61$", output, re.M)


# The eye centre 57 is no multiple of 4, so no scan of 8-tap steps can meet
# a bound of half a tap.
def test_sweep_bound_fails():
    code, output = run("bad_bound", "sweep", [(42, 72)], bound=0.5, position_first=60,
                       position_last=60)
    assert code != 0 and summary(output)[1] >= 1
    assert re.search(r"^FAIL sweep: sync at 60, drift 0: tap \d+, eye centre 57\.0, error [\d.]+, "
                     r"bound 0\.5 taps$", output, re.M)


@pytest.mark.parametrize("framed, text", [
    (1, r"^FAIL quiet: scan again from tap 0 within 8 slots without a hit$"),
    (0, r"^FAIL quiet: tap \d+ and trained kept through 8 slots without a hit$")])
def test_quiet_expectation_fails(framed, text):
    code, output = run(f"bad_quiet_{framed}", "quiet", MIDDLE_EYE, framed=framed, keep=1 - framed,
                       **centre_options(MIDDLE_EYE))
    assert code != 0 and summary(output)[1] >= 1
    assert re.search(text, output, re.M)


def test_unknown_case_fails():
    code, output = run("unknown_case", "no_such_case")
    assert code != 0 and summary(output)[1] >= 1


def test_summary_requires_closing_line():
    with pytest.raises(AssertionError):
        summary("INFO case scan\nFATAL: stopped\n")
