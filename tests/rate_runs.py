#!/usr/bin/env python3
# =============================================================================
# rate_runs.py : long full-occupancy testbench runs and readout figures
# =============================================================================

import argparse
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "tests"))
sys.path.insert(0, str(ROOT / "model"))

import bend_cases  # noqa: E402
import test_top  # noqa: E402
from avarua import bend, geometry  # noqa: E402
from avarua.engine import effective_threshold, fill, sweep  # noqa: E402
from avarua.exchange import TRACKS, read_case, read_tracks  # noqa: E402
from avarua.formats import MAX_STUBS  # noqa: E402
from avarua.model import FLAG_EXACT, bend_outcome, expect_case  # noqa: E402
from avarua.router import receive_link, route  # noqa: E402

TRACK_CASES = ["bend_tracks_full"]
CASES = ["full_uniform", "full_zordered", "engine_overload"] + TRACK_CASES
VARIANTS = ["A", "B"]
FILTER = {"on": 1, "off": 0}
WARMUP_SLOTS = 24
TAIL_SLOTS = 2
LATENCY_TICKS = 100
SLOT_US = 36 / 40.08
PROBE_SLOTS = 20
TRACED_TRACKS = 20

SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$", re.M)
SPEED = re.compile(r"walltime ([\d.]+) s; speed ([\d.]+) (ms|us|ns)/s")
CPU = re.compile(r"cpu ([\d.]+) s on")


# -----------------------------------------------------------------------------
# Builds and single runs
# -----------------------------------------------------------------------------

def rate_build(variant, max_slots, jobs):
    folder = ROOT / "build" / "rate" / "tb" / variant
    sources = test_top.sources_of_testbench()
    command = [
        "verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--timescale", "1ps/1ps", "--top-module", "avarua_tb",
        f"-GVARIANT={0 if variant == 'A' else 1}", f"-GMAX_SLOTS={max_slots}",
        "--output-split", "4000", "--output-split-cfuncs", "4000", "-CFLAGS", "-O1",
        "-Irtl", "-Itb/primitives",
        "-Mdir", str(folder), "-o", "sim", "-j", str(jobs),
    ] + [str(path.relative_to(ROOT)) for path in sources]
    extra = [path for path in sorted((ROOT / "rtl").glob("*")) if path.suffix in (".vh", ".hex")]
    test_top.cached_build(folder, sources + extra, command)
    return folder / "sim"


def run_step(command, timeout):
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    return result.returncode, result.stdout + result.stderr


def simulation_speed(output):
    """CPU seconds and simulated microseconds per CPU second, from Verilator's report."""
    found, cpu = SPEED.search(output), CPU.search(output)
    if not found or not cpu:
        raise ValueError("no Verilator speed and cpu lines in the simulation output")
    scale = {"ms": 1000.0, "us": 1.0, "ns": 0.001}[found.group(3)]
    return float(cpu.group(1)), float(found.group(2)) * scale


def simulated_us(slots):
    # warm-up, data and tail slots, two slots before index 0, reset and setup
    return (slots + WARMUP_SLOTS + TAIL_SLOTS + 8) * SLOT_US + 10.0


# -----------------------------------------------------------------------------
# Figures of one case folder
# -----------------------------------------------------------------------------

@dataclass
class Figures:
    slots: int = 0
    stubs: int = 0
    candidates: int = 0
    records: int = 0
    overflow: int = 0
    drops: dict = field(default_factory=lambda: {"range": 0, "eta": 0, "capacity": 0, "list": 0, "bend": 0})
    trunc_records: int = 0
    single_track: int = 0
    single_track_short: int = 0
    track_case: bool = False
    tracks: int = 0
    found: set = field(default_factory=set)
    no_bin: int = 0
    capacity_lost: int = 0
    fakes: int = 0


def bin_stubs(v, engine_stubs, column, row, sample):
    """Stubs of one engine whose line enters the bin, as the map counts them."""
    found = []
    for stub in engine_stubs:
        window = bend.stub_window(v, sample, stub.r_t, stub.layer, stub.bend)
        if window is None or not window[0] <= column <= window[1]:
            continue
        low, high = geometry.column_rows(v, stub.r_t, stub.phi_s, column)
        if low <= row <= high:
            found.append(stub)
    return found


def track_stubs(links, truth):
    return [links[index // MAX_STUBS].stubs[index % MAX_STUBS] for index in truth.stubs]


def track_bins(v, links, truth):
    """Engines, own column and rows that every stub of the track reaches with the filter off."""
    column = bend.own_column(v, truth.rho)
    engines, rows = set(range(v.engines)), set(range(geometry.ROWS))
    for stub in track_stubs(links, truth):
        engines &= set(geometry.eta_engines(v, stub.r, stub.z))
        rows &= set(geometry.touched_rows(*geometry.column_rows(v, stub.r, stub.phi, column)))
    return engines, column, rows


def own_map(v, sample, engine_stubs, truth, column, row):
    """Layers of the track's own stubs that the engine took into one bin."""
    layer_map = 0
    for stub in engine_stubs:
        if stub.index not in truth.stubs:
            continue
        window = bend.stub_window(v, sample, stub.r_t, stub.layer, stub.bend)
        if window is None or not window[0] <= column <= window[1]:
            continue
        lo, hi = geometry.column_rows(v, stub.r_t, stub.phi_s, column)
        if row in geometry.touched_rows(lo, hi):
            layer_map |= 1 << stub.layer
    return layer_map


@dataclass
class SlotTracks:
    found: set = field(default_factory=set)
    no_bin: set = field(default_factory=set)
    capacity: set = field(default_factory=set)
    candidates: int = 0
    fakes: int = 0


def slot_tracks(v, links, routed, sample, threshold, engine_enable, truths):
    """Track outcomes, candidates and fakes of one slot."""
    accumulators = [fill(v, routed.engine_stubs[engine], sample) for engine in range(v.engines)]
    candidates = set()
    for engine, accumulator in enumerate(accumulators):
        for column, row in sweep(v, accumulator, threshold, (engine_enable >> engine) & 1):
            candidates.add((engine, column, row))

    # A track is found only by its own stubs, so noise cannot stand in for a
    # track stub lost at the engine capacity.
    slot = SlotTracks()
    for truth in truths:
        layers = 0
        for stub in track_stubs(links, truth):
            layers |= 1 << stub.layer
        engines, column, rows = track_bins(v, links, truth)
        if not engines or not rows:
            slot.no_bin.add(truth.number)
        elif any((engine, column, row) in candidates
                 and own_map(v, sample, routed.engine_stubs[engine], truth, column, row) == layers
                 for engine in engines for row in rows):
            slot.found.add(truth.number)
        elif not all(index in {stub.index for stub in routed.engine_stubs[engine]}
                     for engine in engines for index in truth.stubs):
            slot.capacity.add(truth.number)

    # A candidate matches a track when the track's own stubs in its bin reach
    # the threshold, so neighbouring bins of a track are not fakes.
    limit = effective_threshold(threshold)
    slot.candidates = len(candidates)
    slot.fakes = sum(1 for engine, column, row in candidates
                     if not any(bin(own_map(v, sample, routed.engine_stubs[engine], truth, column,
                                            row)).count("1") >= limit for truth in truths))
    return slot


def trace_track(v, links, sample, truth):
    """Each stub of a track with its window and the track's own column."""
    _, column, rows = track_bins(v, links, truth)
    lines = ["slot index %d track %d: rho %.4e 1/cm, own column %d, rows %s"
             % (truth.index, truth.number, truth.rho, column, sorted(rows))]
    for index, stub in zip(truth.stubs, track_stubs(links, truth)):
        window = bend.stub_window(v, sample, stub.r, stub.layer, stub.bend)
        klass = bend.stub_class(stub.r, sample.boundaries[stub.layer]) if sample.enable else "-"
        text = "empty" if window is None else "%d-%d" % window
        miss = window is None or not window[0] <= column <= window[1]
        lines.append("  stub %d (link %d word %d) layer %d r_T %d bend %d class %s window %s%s"
                     % (index, index // MAX_STUBS, index % MAX_STUBS, stub.layer, stub.r,
                        stub.bend, klass, text, ", misses the own column" if miss else ""))
    return lines


def trace_lost(folder, keys):
    case = read_case(str(folder))
    v = geometry.variant(case.variant)
    samples = bend_outcome(case).samples
    truths = {(truth.index, truth.number): truth for truth in read_tracks(str(folder / TRACKS))}
    lines = []
    for key in sorted(keys):
        index = key[0]
        links = [receive_link(n, case.words[index][n], case.control[index][n],
                              case.slot_number(index))
                 for n in range(len(case.words[index]))]
        lines += trace_track(v, links, samples[index], truths[key])
    return lines


def case_figures(folder):
    case = read_case(str(folder))
    expectation = expect_case(case)
    v = geometry.variant(case.variant)
    figures = Figures()
    truths = {}
    if (folder / TRACKS).exists():
        figures.track_case = True
        for truth in read_tracks(str(folder / TRACKS)):
            truths.setdefault(truth.index, []).append(truth)
    for index in range(case.warmup, case.slots):
        summary = expectation.summaries[index]
        if summary is None or expectation.flags[index] != FLAG_EXACT:
            continue
        if index >= case.slots - TAIL_SLOTS:
            continue
        figures.slots += 1
        links = [receive_link(n, case.words[index][n], case.control[index][n],
                              case.slot_number(index),
                              enabled=bool((case.link_enable >> n) & 1))
                 for n in range(len(case.words[index]))]
        figures.stubs += sum(len(link.stubs) for link in links)
        figures.candidates += summary.candidates
        figures.records += summary.records
        figures.overflow += summary.overflow
        figures.drops["range"] += summary.drop_range
        figures.drops["eta"] += summary.drop_eta
        figures.drops["capacity"] += summary.drop_capacity
        figures.drops["list"] += summary.drop_list
        figures.drops["bend"] += summary.drop_bend
        figures.trunc_records += sum(record.trunc for record in summary.record_list)

        # single-track records
        routed = route(v, links)
        for record in summary.record_list:
            stubs = bin_stubs(v, routed.engine_stubs[record.engine], record.column, record.row,
                              expectation.bend_result.samples[index])
            if len(stubs) != bin(record.layer_map).count("1"):
                continue
            figures.single_track += 1
            if record.count < len(stubs):
                figures.single_track_short += 1

        # tracks in noise
        if figures.track_case:
            sample = expectation.bend_result.samples[index]
            slot = slot_tracks(v, links, routed, sample, case.threshold, case.engine_enable,
                               truths.get(index, []))
            if slot.candidates != summary.candidates:
                raise ValueError("slot index %d: %d candidates from the maps, %d in the model"
                                 % (index, slot.candidates, summary.candidates))
            figures.tracks += len(truths.get(index, []))
            figures.found |= {(index, number) for number in slot.found}
            figures.no_bin += len(slot.no_bin)
            figures.capacity_lost += len(slot.capacity)
            figures.fakes += slot.fakes
    return figures


# -----------------------------------------------------------------------------
# One rate run
# -----------------------------------------------------------------------------

@dataclass
class RunResult:
    variant: str
    case: str
    filter: str
    errors: list = field(default_factory=list)
    figures: Figures = None
    passed: int = 0
    wall_seconds: float = 0.0
    cpu_seconds: float = 0.0
    speed: float = 0.0


def check_simulation(output, code, checked_slots):
    """Problems with a finished simulation, empty when it passed every check."""
    problems = []
    found = SUMMARY.findall(output)
    if not found:
        return ["no 'N passed, M failed' line"], 0
    passed, failed = (int(number) for number in found[-1])
    if code != 0 or failed != 0:
        problems.append(f"simulation exit {code}, {failed} failed")
    # two frames and two latencies a checked slot, the ID read and the link check
    if passed < 4 * checked_slots + 2:
        problems.append(f"{passed} checks passed, at least {4 * checked_slots + 2} expected")
    return problems, passed


def rate_run(binary, variant, case, filter_state, slots, seed, timeout):
    result = RunResult(variant=variant, case=case, filter=filter_state)
    folder = ROOT / "build" / "rate" / "cases" / f"{case}.{filter_state}.{variant}"
    folder.parent.mkdir(parents=True, exist_ok=True)
    if folder.exists():
        subprocess.run(["rm", "-rf", str(folder)], check=True)

    # stimulus and model
    for step in (["python3", "model/generate.py", "--case", case, "--variant", variant,
                  "--slots", str(slots), "--seed", str(seed), "--bend-enable",
                  str(FILTER[filter_state]), "--out", str(folder)],
                 ["python3", "model/run_model.py", str(folder)]):
        code, output = run_step(step, 3600)
        if code != 0:
            result.errors.append(f"{step[1]} exit {code}: {output.strip()[-300:]}")
            return result
    latency = (folder / "expect_latency.txt").read_text().split()
    if latency != ["latency_ticks", str(LATENCY_TICKS)]:
        result.errors.append(f"expect_latency.txt holds {' '.join(latency)}")

    # simulation
    flags = [int(line, 16) for line in (folder / "expect_flags.hex").read_text().split()]
    checked = sum(1 for flag in flags[WARMUP_SLOTS:] if flag == FLAG_EXACT)
    if checked != len(flags) - WARMUP_SLOTS:
        result.errors.append(f"{len(flags) - WARMUP_SLOTS - checked} slots after the warm-up "
                             "are not checked word for word")
    started = time.time()
    try:
        code, output = run_step([str(binary), f"+case={folder}"], timeout)
    except subprocess.TimeoutExpired:
        result.errors.append(f"simulation timed out after {timeout} s")
        return result
    result.wall_seconds = time.time() - started
    (folder / "simulation.log").write_text(output)
    problems, result.passed = check_simulation(output, code, checked)
    result.errors += problems
    try:
        result.cpu_seconds, result.speed = simulation_speed(output)
    except ValueError as error:
        result.errors.append(str(error))

    # frames against the model, then figures
    code, output = run_step(["python3", "model/compare.py", str(folder)], 3600)
    if code != 0:
        result.errors.append(f"compare.py exit {code}: {output.strip()[-300:]}")
    result.figures = case_figures(folder)
    if result.figures.slots != slots:
        result.errors.append(f"{result.figures.slots} data slots analysed, {slots} generated")
    return result


# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

def percent(part, whole):
    return "n/a" if whole == 0 else f"{100.0 * part / whole:.2f} %"


def track_cell(figures, value):
    return value if figures.track_case else "-"


def per_slot(count, slots):
    return "n/a" if slots == 0 else f"{count / slots:.3f}"


def track_table(results):
    """One line a track run, in the columns that the release notes quote."""
    heading = (f"{'variant':<8}{'filter':<8}{'efficiency':>22}{'candidates':>12}{'fakes':>9}"
               f"{'trunc':>9}{'list':>7}{'capacity':>10}{'bend':>9}")
    lines = [heading, f"{'':<16}{'(found of generated)':>22}{'a slot':>12}{'a slot':>9}"
                      f"{'records':>9}{'drops':>7}{'drops':>10}{'a slot':>9}",
             "-" * len(heading)]
    for result in results:
        f = result.figures
        if result.case not in TRACK_CASES or f is None:
            continue
        efficiency = f"{percent(len(f.found), f.tracks)} ({len(f.found)}/{f.tracks})"
        lines.append(f"{result.variant:<8}{result.filter:<8}{efficiency:>22}"
                     f"{per_slot(f.candidates, f.slots):>12}{per_slot(f.fakes, f.slots):>9}"
                     f"{percent(f.trunc_records, f.records):>9}{f.drops['list']:>7}"
                     f"{f.drops['capacity']:>10}{per_slot(f.drops['bend'], f.slots):>9}")
    return lines


def lost_tracks(results):
    """Tracks found with the filter off and lost with it on, by variant and case."""
    runs = {(result.variant, result.case, result.filter): result for result in results
            if result.figures is not None and result.figures.track_case}
    lost = {}
    for (variant, case, state), result in runs.items():
        if state == "on":
            other = runs.get((variant, case, "off"))
            lost[(variant, case)] = None if other is None else other.figures.found - result.figures.found
    return lost


def summary_table(variant, results):
    rows = [("data slots", lambda r, f: f.slots),
            ("stubs in", lambda r, f: f.stubs),
            ("candidates", lambda r, f: f.candidates),
            ("records", lambda r, f: f.records),
            ("overflow (not sent)", lambda r, f: f.overflow),
            ("drops, range", lambda r, f: f.drops["range"]),
            ("drops, eta", lambda r, f: f.drops["eta"]),
            ("drops, capacity", lambda r, f: f.drops["capacity"]),
            ("drops, list", lambda r, f: f.drops["list"]),
            ("drops, bend", lambda r, f: f.drops["bend"]),
            ("records with trunc", lambda r, f: f.trunc_records),
            ("trunc fraction", lambda r, f: percent(f.trunc_records, f.records)),
            ("single-track records", lambda r, f: f.single_track),
            ("single-track, short", lambda r, f: f.single_track_short),
            ("short fraction", lambda r, f: percent(f.single_track_short, f.single_track)),
            ("tracks", lambda r, f: track_cell(f, f.tracks)),
            ("tracks found", lambda r, f: track_cell(f, len(f.found))),
            ("track efficiency", lambda r, f: track_cell(f, percent(len(f.found), f.tracks))),
            ("tracks without a common bin", lambda r, f: track_cell(f, f.no_bin)),
            ("tracks short of a stub, capacity", lambda r, f: track_cell(f, f.capacity_lost)),
            ("fake candidates", lambda r, f: track_cell(f, f.fakes)),
            ("checks passed", lambda r, f: r.passed),
            ("simulation wall time", lambda r, f: f"{r.wall_seconds:.0f} s"),
            ("simulation CPU time", lambda r, f: f"{r.cpu_seconds:.0f} s"),
            ("speed (sim us per CPU s)", lambda r, f: f"{r.speed:.2f}"),
            ("result", lambda r, f: "pass" if not r.errors else "FAIL")]
    cases = [result for result in results if result.variant == variant]
    width = max(len(label) for label, _ in rows) + 2
    column = max(18, max(len(result.case) for result in cases) + 2)
    lines = [f"Variant {variant}", "",
             "".ljust(width) + "".join(result.case.rjust(column) for result in cases),
             "".ljust(width) + "".join(f"filter {result.filter}".rjust(column) for result in cases),
             "-" * (width + column * len(cases))]
    for label, value in rows:
        cells = []
        for result in cases:
            cells.append("-" if result.figures is None else str(value(result, result.figures)))
        lines.append(label.ljust(width) + "".join(cell.rjust(column) for cell in cells))
    return lines


def git_commit():
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT,
                          capture_output=True, text=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain", "--", "rtl", "tb", "model"],
                           cwd=ROOT, capture_output=True, text=True).stdout.strip()
    return head + (" with uncommitted changes in rtl, tb or model" if dirty else "")


def main():
    parser = argparse.ArgumentParser(description="Full-occupancy rate runs of both variants.")
    parser.add_argument("--slots", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--variants", nargs="+", default=VARIANTS, choices=VARIANTS)
    parser.add_argument("--cases", nargs="+", default=CASES, choices=CASES)
    parser.add_argument("--filter", nargs="+", default=list(FILTER), choices=list(FILTER),
                        help="bend filter states to run")
    parser.add_argument("--out", default=str(ROOT / "build" / "rate_runs.txt"))
    args = parser.parse_args()
    if args.slots < 1000:
        print("rate_runs.py: a rate run needs at least 1000 data slots", file=sys.stderr)
        return 1
    out = Path(args.out)
    out.unlink(missing_ok=True)

    # builds
    max_slots = WARMUP_SLOTS + args.slots + TAIL_SLOTS + 8
    with ThreadPoolExecutor(len(args.variants)) as pool:
        binaries = dict(zip(args.variants, pool.map(
            lambda variant: rate_build(variant, max_slots, max(1, args.jobs // 2)), args.variants)))

    # speed probe
    estimates = {}
    for variant in args.variants:
        folder = ROOT / "build" / "rate" / "cases" / f"probe.{variant}"
        for step in (["python3", "model/generate.py", "--case", "full_uniform", "--variant",
                      variant, "--slots", str(PROBE_SLOTS), "--out", str(folder)],
                     ["python3", "model/run_model.py", str(folder)]):
            code, output = run_step(step, 600)
            if code != 0:
                print(f"rate_runs.py: probe {step[1]} failed:\n{output}", file=sys.stderr)
                return 1
        code, output = run_step([str(binaries[variant]), f"+case={folder}"], 1800)
        found = SUMMARY.findall(output)
        if code != 0 or not found or int(found[-1][1]) != 0:
            print(f"rate_runs.py: probe run of {variant} failed:\n{output[-2000:]}",
                  file=sys.stderr)
            return 1
        _, speed = simulation_speed(output)
        estimates[variant] = (speed, simulated_us(args.slots) / speed)
        print(f"probe {variant}: {speed:.2f} simulated us per CPU s, "
              f"{args.slots} slots estimated at {estimates[variant][1] / 60:.1f} CPU min",
              flush=True)

    # long runs side by side
    jobs = [(variant, case, state) for variant in args.variants for case in args.cases
            for state in args.filter]
    with ThreadPoolExecutor(args.jobs) as pool:
        futures = [pool.submit(rate_run, binaries[variant], variant, case, state, args.slots,
                               args.seed, int(4 * estimates[variant][1]) + 600)
                   for variant, case, state in jobs]
        results = []
        for future in futures:
            try:
                results.append(future.result())
            except Exception as error:  # a crashed run is a failed run
                variant, case, state = jobs[len(results)]
                results.append(RunResult(variant=variant, case=case, filter=state,
                                         errors=[f"{type(error).__name__}: {error}"]))

    lines = ["avarua-ht rate runs", "",
             f"commit   {git_commit()}",
             f"command  tests/rate_runs.py --slots {args.slots} --seed {args.seed} "
             f"--jobs {args.jobs} --filter {' '.join(args.filter)}",
             f"slots    {args.slots} data slots after a warm-up of {WARMUP_SLOTS}, "
             "34 stubs on every link in every slot",
             f"runs     {len(results)}, {sum(1 for result in results if not result.errors)} "
             "passed with every frame equal to the model's", ""]
    for variant in args.variants:
        speed, seconds = estimates[variant]
        lines.append(f"probe {variant}: {speed:.2f} simulated us per CPU s, "
                     f"estimate {seconds / 60:.1f} CPU min a run")
    lines.append("")
    for variant in args.variants:
        lines += summary_table(variant, results) + [""]
    failures = [f"{result.variant} {result.case} filter {result.filter}: {error}"
                for result in results for error in result.errors]
    tracked = [result for result in results if result.case in TRACK_CASES]
    if tracked:
        lines += [f"Tracks in full-occupancy noise ({', '.join(TRACK_CASES)}, "
                  f"{bend_cases.RATE_TRACKS} tracks a slot, noise bend sigma "
                  f"{bend_cases.NOISE_BEND_SIGMA} strips)", ""] + track_table(tracked) + [""]
        for (variant, case), keys in sorted(lost_tracks(tracked).items()):
            if keys is None:
                failures.append(f"{variant} {case}: no filter-off run to compare the tracks with")
                continue
            lines.append(f"{variant} {case}: {len(keys)} tracks lost with the filter on "
                         "and found with it off")
            if keys:
                folder = ROOT / "build" / "rate" / "cases" / f"{case}.on.{variant}"
                trace = trace_lost(folder, sorted(keys)[:TRACED_TRACKS])
                lines += trace
                failures.append(f"{variant} {case}: {len(keys)} tracks lost with the filter on "
                                f"and found with it off, first {trace[0]}")
        lines.append("")
    lines += ["failures"] + (failures or ["none"])
    out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
