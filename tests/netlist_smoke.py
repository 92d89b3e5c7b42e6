#!/usr/bin/env python3
# =============================================================================
# netlist_smoke.py : smoke case on the synthesized netlist
# =============================================================================

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "tests"))

import test_top  # noqa: E402

VARIANTS = ["A", "B"]
PRIMITIVES = ROOT / "tb" / "primitives"
CELL_WRAPPER = ROOT / "tests" / "netlist_cells.v"
NETLIST_TOP = ROOT / "tests" / "netlist_top.v"
YOSYS_HEADERS = ["common_sim.vh", "ccu2c_sim.vh"]
MODULE = re.compile(r"^\s*module\s+(\\?\S+?)\s*[(#;]", re.M)

# Yosys models these as well, and its own model is the one under test
TESTBENCH_ONLY_EXCLUDED = {"TRELLIS_DPR16X4"}


# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

def yosys_datdir():
    result = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True)
    if result.returncode != 0 or not result.stdout.strip():
        raise RuntimeError("yosys-config --datdir failed")
    return Path(result.stdout.strip()) / "ecp5"


def modules_in(path):
    return {name.lstrip("\\") for name in MODULE.findall(path.read_text())}


def testbench_models():
    """Primitive model files of the testbench, by module name."""
    models = {}
    for path in sorted(PRIMITIVES.glob("*.v")):
        if path.name.startswith("selftest_"):
            continue
        for name in modules_in(path):
            if name not in TESTBENCH_ONLY_EXCLUDED:
                models[name] = path
    return models


def assign_models(cell_types, yosys_modules, generic_modules, bench_models, netlist_text):
    """Source of every cell type's model; raises on a missing or doubled one."""
    sources, problems = {}, []
    for cell in sorted(cell_types):
        found = []
        if cell.startswith("$"):
            # write_verilog drops the hierarchy notes, which have no logic
            if cell == "$scopeinfo" and "scopeinfo" not in netlist_text:
                sources[cell] = "not written"
                continue
            if cell in generic_modules:
                found.append("simcells")
        if cell in yosys_modules:
            found.append("yosys")
        if cell in bench_models:
            found.append("testbench")
        if len(found) != 1:
            problems.append(f"{cell}: models from {found or 'nowhere'}")
        else:
            sources[cell] = found[0]
    if problems:
        raise RuntimeError("cell models: " + "; ".join(problems))
    return sources


def netlist_cell_types(netlist_json):
    data = json.loads(netlist_json.read_text())
    top = data["modules"].get("avarua_ht")
    if top is None:
        raise RuntimeError(f"{netlist_json}: no module avarua_ht")
    counts = {}
    for cell in top["cells"].values():
        counts[cell["type"]] = counts.get(cell["type"], 0) + 1
    return counts


# -----------------------------------------------------------------------------
# Netlist and build
# -----------------------------------------------------------------------------

def write_netlist(variant):
    source = ROOT / "build" / variant / "avarua_ht.json"
    if not source.is_file():
        raise RuntimeError(f"{source} missing; run make synth VARIANT={variant}")
    folder = ROOT / "build" / "netlist" / variant
    folder.mkdir(parents=True, exist_ok=True)
    target = folder / "avarua_ht_netlist.v"
    if not target.is_file() or target.stat().st_mtime < max(source.stat().st_mtime,
                                                            Path(__file__).stat().st_mtime):
        result = subprocess.run(
            ["yosys", "-q", "-l", str(folder / "write_verilog.log"), "-p",
             f"read_json {source}; rename avarua_ht avarua_ht_netlist; "
             f"write_verilog -noattr {target}.tmp"],
            cwd=ROOT, capture_output=True, text=True, env={**os.environ, "TMPDIR": "/tmp"})
        if result.returncode != 0:
            raise RuntimeError(f"yosys write_verilog failed:\n{result.stderr[-2000:]}")
        os.replace(f"{target}.tmp", target)
    return source, target


def build_once(folder, inputs, command):
    """Run the build unless its inputs and command are unchanged since the last one."""
    digest = hashlib.sha256(" ".join(command).encode())
    for path in inputs:
        digest.update(str(path).encode())
        digest.update(path.read_bytes())
    stamp = folder / "inputs.sha256"
    if stamp.is_file() and stamp.read_text() == digest.hexdigest():
        return
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True,
                            timeout=test_top.BUILD_TIMEOUT)
    (folder / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise RuntimeError(f"build failed, see {folder / 'build.log'}:\n{result.stderr[-2000:]}")
    stamp.write_text(digest.hexdigest())


def netlist_build(variant, netlist, model_files, datdir, jobs):
    folder = ROOT / "build" / "netlist" / variant / "sim"
    sources = ([ROOT / "tb" / "avarua_tb.v", ROOT / "tb" / "sram_model.v"] + model_files
               + [CELL_WRAPPER, NETLIST_TOP, netlist])
    command = [
        "verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--timescale", "1ps/1ps", "--top-module", "avarua_tb",
        f"-GVARIANT={0 if variant == 'A' else 1}",
        "--output-split", "4000", "--output-split-cfuncs", "4000", "-CFLAGS", "-O1",
        f"-I{datdir}", "-Itb/primitives",
        "-Mdir", str(folder), "-o", "sim", "-j", str(jobs),
    ] + [str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)
         for path in sources]
    headers = [PRIMITIVES / "selftest.vh"] if (PRIMITIVES / "selftest.vh").exists() else []
    build_once(folder, sources + headers + [datdir / name for name in YOSYS_HEADERS], command)
    return folder / "sim"


# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

def smoke_run(variant, label):
    folder = ROOT / "build" / "netlist" / "cases" / f"{label}.{variant}"
    test_top.make_case("smoke", variant, folder)
    return folder


def run_checked(binary, folder):
    """Counts, compare.py status, exit status and output; no closing line gives None."""
    code, output = test_top.simulate([str(binary), f"+case={folder}"], folder)
    found = test_top.SUMMARY.findall(output)
    if not found:
        return None, None, None, code, output
    passed, failed = (int(number) for number in found[-1])
    compare = subprocess.run(["python3", "model/compare.py", str(folder)], cwd=ROOT,
                             capture_output=True, text=True, timeout=600)
    return passed, failed, compare.returncode, code, output


def main():
    parser = argparse.ArgumentParser(description="Smoke case on the synthesized netlists.")
    parser.add_argument("--variants", nargs="+", default=VARIANTS, choices=VARIANTS)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--out", default=str(ROOT / "build" / "netlist_smoke.txt"))
    args = parser.parse_args()
    out = Path(args.out)
    out.unlink(missing_ok=True)

    datdir = yosys_datdir()
    generic_cells = datdir.parent / "simcells.v"
    yosys_modules = set()
    for name in YOSYS_HEADERS:
        yosys_modules |= modules_in(datdir / name)
    generic_modules = modules_in(generic_cells)
    bench = testbench_models()
    model_names = {"yosys": "Yosys ECP5 cells", "simcells": "Yosys simcells.v",
                   "not written": "not in the Verilog netlist"}

    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT,
                            capture_output=True, text=True).stdout.strip()
    lines = ["avarua-ht netlist smoke test", "",
             f"commit   {commit}",
             f"command  tests/netlist_smoke.py --variants {' '.join(args.variants)}",
             f"models   Yosys {datdir}/{{{','.join(YOSYS_HEADERS)}}} and tb/primitives", ""]
    failures = []
    for variant in args.variants:
        try:
            source, netlist = write_netlist(variant)
            counts = netlist_cell_types(source)
            sources = assign_models(counts, yosys_modules, generic_modules, bench,
                                    netlist.read_text())
            model_files = sorted({bench[cell] for cell, where in sources.items()
                                  if where == "testbench"})
            if "simcells" in sources.values():
                model_files.append(generic_cells)
            lines += [f"Variant {variant} cells", "",
                      f"{'cell':<18}{'count':>9}  model"]
            lines += [f"{cell:<18}{counts[cell]:>9}  "
                      + (str(bench[cell].relative_to(ROOT)) if sources[cell] == "testbench"
                         else model_names[sources[cell]])
                      for cell in sorted(counts)]
            lines.append("")
            binary = netlist_build(variant, netlist, model_files, datdir, args.jobs)

            folder = smoke_run(variant, "smoke")
            passed, failed, compare, code, output = run_checked(binary, folder)
            if passed is None:
                failures.append(f"{variant} smoke: no closing line, exit {code}")
            elif failed or code or compare:
                failures.append(f"{variant} smoke: {passed} passed, {failed} failed, "
                                f"exit {code}, compare.py exit {compare}")
            lines.append(f"{variant} smoke: {passed} passed, {failed} failed, exit {code}, "
                         f"compare.py exit {compare}")

            # the same run must fail on a wrong expected word
            folder = smoke_run(variant, "bad_expectation")
            slot = test_top.first_checked_slot(folder)
            test_top.rewrite_line(folder / "expect_words.hex", (slot * 2) * 36 + 33,
                                  "000000000001")
            passed, failed, compare, code, output = run_checked(binary, folder)
            seen = passed is not None and failed >= 1 and code != 0 and "word 33" in output
            if not seen:
                failures.append(f"{variant} bad expectation did not fail")
            lines.append(f"{variant} bad expectation: {passed} passed, {failed} failed, "
                         f"exit {code} ({'fails as it must' if seen else 'NOT SEEN TO FAIL'})")
            lines.append("")
        except Exception as error:  # a part that cannot run fails the check
            failures.append(f"{variant}: {type(error).__name__}: {error}")

    lines += ["failures"] + (failures or ["none"])
    out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
