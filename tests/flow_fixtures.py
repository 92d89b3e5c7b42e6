# =============================================================================
# flow_fixtures.py : nextpnr logs and stand-in tools for the flow tests
# =============================================================================

import json
import os
import stat
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
TESTS = Path(__file__).resolve().parent

# nextpnr net name: (achieved MHz, required MHz), figures of a met run
MET_CLOCKS = {
    "$glbnet$core_clk":        (72.31, 70.14),
    "$glbnet$sram_clk_int":    (128.75, 100.20),
    "$glbnet$tx_word_clk":     (138.18, 120.25),
    "tx_bit_clk":              (338.41, 240.50),
    "bunch_clk$TRELLIS_IO_IN": (663.57, 40.08),
}

TRANSFERS = [
    ("posedge $glbnet$core_clk", "posedge $glbnet$tx_word_clk", 2.21),
    ("posedge $glbnet$tx_word_clk", "posedge tx_bit_clk", 1.65),
    ("posedge bunch_clk$TRELLIS_IO_IN", "posedge $glbnet$core_clk", 1.06),
]

CLOCK_SOURCES = {
    "$glbnet$core_clk": "u_clocks.u_core_pll",
    "$glbnet$sram_clk_int": "u_clocks.u_core_pll",
    "$glbnet$tx_word_clk": "u_clocks.u_tx_pll",
    "tx_bit_clk": "u_clocks.u_tx_pll",
}


def with_core(achieved):
    clocks = dict(MET_CLOCKS)
    clocks["$glbnet$core_clk"] = (achieved, clocks["$glbnet$core_clk"][1])
    return clocks


# =============================================================================
# Log and report
# =============================================================================

def nextpnr_log(clocks=None, transfers=None, hold=(), hold_count=None, other_errors=(), error_count=None,
                finished=True, block_extra=()):
    clocks = MET_CLOCKS if clocks is None else clocks
    transfers = TRANSFERS if transfers is None else transfers
    lines = [
        "Info: constraining clock net 'bunch_clk' to 40.08 MHz",
        "",
        "Info: Generating derived timing constraints...",
        "Info:     Derived frequency constraint of 70.1 MHz for net core_clk",
        "Info:     Derived frequency constraint of 100.2 MHz for net sram_clk_int",
        "Info:     Derived frequency constraint of 120.3 MHz for net tx_word_clk",
        "Info:     Derived frequency constraint of 240.5 MHz for net tx_bit_clk",
        "Info: Routing complete.",
        "Info: Router1 time 4555.70s",
        "",
        "Info: Critical path report for clock '$glbnet$core_clk' (posedge -> posedge):",
        "Info:       type curr  total name",
        "Info:   clk-to-q  0.46  0.46 Source u_router.slot_TRELLIS_FF_Q.Q",
        "Info:    routing  8.02  8.48 Net u_router.slot (50,20) -> (102,20)",
        "Info: 0.46 ns logic, 8.02 ns routing",
    ]
    errors = 0
    if hold:
        lines += ["", "Info: %d Hold/min time violations (showing 10 worst paths):" % (hold_count or len(hold))]
        for clock in hold:
            lines += [
                "",
                "ERROR: Hold/min time violation for clock 'posedge %s':" % clock,
                "Info:       type curr  total name",
                "Info:   clk-to-q  0.46  0.46 Source u_spy.stage_TRELLIS_FF_Q.Q",
                "Info:       hold -0.12  0.34 Source u_spy.capture_TRELLIS_FF_Q.DI",
                "Info: 0.34 ns logic, 0.00 ns routing",
            ]
            errors += 1
    lines.append("")
    width = max(len(name) for name in clocks)
    for name, (achieved, required) in clocks.items():
        passed = required < achieved
        lines.append("%s: Max frequency for clock %s'%s': %.2f MHz (%s at %.2f MHz)"
                     % ("Info" if passed else "ERROR", " " * (width - len(name)), name, achieved,
                        "PASS" if passed else "FAIL", required))
        errors += not passed
    lines += list(block_extra)
    lines.append("")
    for launch, capture, delay in transfers:
        lines.append("Info: Max delay %-35s -> %-35s: %.2f ns" % (launch, capture, delay))
    lines += ["", "Info: Slack histogram:", "Info:  legend: * represents 602 endpoint(s)",
              "Info:          + represents [1,602) endpoint(s)", "Info: [ -3723,  -1964) |+"]
    lines += list(other_errors)
    errors += len(other_errors)
    if error_count is not None:
        errors = error_count
    if errors:
        lines.append("0 warnings, %d error%s" % (errors, "" if errors == 1 else "s"))
    if finished:
        lines += ["", "Info: Program finished normally."]
    return "\n".join(lines) + "\n"


def nextpnr_report(clocks=None):
    clocks = MET_CLOCKS if clocks is None else clocks
    return json.dumps({
        "critical_paths": [],
        "fmax": {name: {"achieved": achieved, "constraint": required}
                 for name, (achieved, required) in clocks.items()},
        "utilization": {"TRELLIS_COMB": {"available": 83640, "used": 74585}},
    })


def write_run(folder, log_text, clocks=None, stem="run"):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    (folder / (stem + ".log")).write_text(log_text)
    (folder / (stem + ".json")).write_text(nextpnr_report(clocks))
    (folder / (stem + "_clocks.json")).write_text(json.dumps(CLOCK_SOURCES))
    return folder / (stem + ".json"), folder / (stem + ".log"), folder / (stem + "_clocks.json")


def timing_summary(report, log, *extra):
    command = [sys.executable, str(ROOT / "flow" / "timing_summary.py"), "--report", str(report), "--log", str(log)]
    return subprocess.run(command + [str(item) for item in extra], capture_output=True, text=True)


# =============================================================================
# Stand-in tools
# =============================================================================

# Each stand-in appends one line per call to $STUB_CALLS. nextpnr takes its
# behaviour per seed from $STUB_PLAN (met, setup, crash or hang).
STUB_HEADER = """#!%s
import json, os, re, sys, time
sys.path.insert(0, %r)
arguments = sys.argv[1:]
version = os.environ.get("STUB_VERSION", "1")
def option(name):
    return arguments[arguments.index(name) + 1] if name in arguments else None
def record(text):
    with open(os.environ["STUB_CALLS"], "a") as calls:
        calls.write(text + "\\n")
""" % (sys.executable, str(TESTS))

STUB_YOSYS = STUB_HEADER + """
if arguments == ["-V"]:
    print("Yosys stand-in " + version)
    sys.exit(0)
script = option("-p")
netlist = re.search(r"-json ([^\\s;]+)", script).group(1)
record("yosys " + netlist)
with open(netlist, "w") as stream:
    json.dump({"script": script}, stream)
"""

STUB_NEXTPNR = STUB_HEADER + """
import flow_fixtures
if arguments == ["--version"]:
    print("nextpnr stand-in " + version, file=sys.stderr)
    sys.exit(0)
log_path = option("-l")
if "--pack-only" in arguments:
    record("nextpnr pack-only")
    with open(log_path, "w") as stream:
        stream.write("Info: Device utilisation:\\nInfo: \\t        TRELLIS_COMB:  74585/  83640    89%\\n")
    sys.exit(0)
seed = option("--seed")
mode = json.loads(os.environ.get("STUB_PLAN", "{}")).get(seed, "met")
record("nextpnr seed %s %s placer %s" % (seed, mode, option("--placer")))
if mode == "hang":
    time.sleep(600)
clocks = flow_fixtures.with_core(55.62) if mode == "setup" else flow_fixtures.MET_CLOCKS
if mode == "crash":
    text = flow_fixtures.nextpnr_log(clocks, other_errors=[
        "ERROR: Error occurred while executing Python script flow/post_route_checks.py"], finished=False)
else:
    text = flow_fixtures.nextpnr_log(clocks)
with open(log_path, "w") as stream:
    stream.write(text)
with open(option("--report"), "w") as stream:
    stream.write(flow_fixtures.nextpnr_report(clocks))
for name in ("--textcfg", "--sdf", "--write"):
    if option(name):
        with open(option(name), "w") as stream:
            stream.write("stand-in " + name + "\\n")
if os.environ.get("PLACEMENT_CSV"):
    with open(os.environ["PLACEMENT_CSV"], "w") as stream:
        stream.write('cell,type,x,y,z\\n"u_spy.a",TRELLIS_COMB,30,10,0\\n')
if os.environ.get("CLOCK_SOURCES"):
    with open(os.environ["CLOCK_SOURCES"], "w") as stream:
        json.dump(flow_fixtures.CLOCK_SOURCES, stream)
sys.exit(0 if mode == "met" else 1)
"""

STUB_ECPPACK = STUB_HEADER + """
if arguments == ["--version"]:
    print("ecppack stand-in " + version, file=sys.stderr)
    sys.exit(0)
record("ecppack " + option("--input"))
with open(option("--bit"), "wb") as stream:
    stream.write(b"\\xff\\x00stand-in")
"""

# The static timing stand-in writes the per-clock table of the met run, with
# uncertainty and slack, or nothing with STUB_STA=nohold. With
# STUB_STA=uncertain the core clock, which nextpnr meets by 0.43 ns, misses
# setup by 0.05 ns after its uncertainty, and the run exits 1. With
# STUB_STA=garbled the core row lacks its hold uncertainty.
UNCERTAINTY = {"setup": 0.50, "hold": 0.30, "hold_near": 0.10}
UNCERTAIN_SETUP = -0.05

STUB_STA = STUB_HEADER + """
import flow_fixtures
record("sta " + " ".join(arguments))
mode = os.environ.get("STUB_STA")
with open(option("--out"), "w") as stream:
    if "--crossings" in arguments:
        stream.write("receive 240 -> 120, link 1   3.28 ns < 4.16 ns   pass\\n")
    elif mode != "nohold":
        stream.write("Setup and hold by capture clock (slack in ns after the clock uncertainty)\\n")
        stream.write("clock net  period  uncertainty  timed  setup  failing  MHz  hold  failing  near\\n")
        stream.write("                   setup hold\\n")
        for name, (achieved, required) in flow_fixtures.MET_CLOCKS.items():
            setup = flow_fixtures.UNCERTAIN_SETUP if mode == "uncertain" and "core_clk" in name else 0.42
            hold = "" if mode == "garbled" and "core_clk" in name else "%.3f" % flow_fixtures.UNCERTAINTY["hold"]
            stream.write("%s  %.3f  %.3f  %s  100  %+.3f  %d  %.2f  +0.080  0  %.3f\\n"
                         % (name, 1000.0 / required, flow_fixtures.UNCERTAINTY["setup"], hold, setup,
                            setup < 0, achieved, flow_fixtures.UNCERTAINTY["hold_near"]))
        stream.write("\\n")
if mode == "uncertain" and "--crossings" not in arguments:
    sys.exit(1)
"""


def write_stubs(folder):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    tools = {}
    for name, text in (("yosys", STUB_YOSYS), ("nextpnr-ecp5", STUB_NEXTPNR), ("ecppack", STUB_ECPPACK),
                       ("routed_sta.py", STUB_STA)):
        path = folder / name
        path.write_text(text)
        path.chmod(path.stat().st_mode | stat.S_IXUSR)
        tools[name] = path
    return tools


class Flow:
    """The flow makefile run on copies of the sources, with stand-in tools."""

    def __init__(self, folder):
        self.folder = Path(folder)
        self.tools = write_stubs(self.folder / "tools")
        self.calls = self.folder / "calls.txt"
        self.calls.write_text("")
        sources = self.folder / "src"
        sources.mkdir()
        for name in ("slot_timing.v", "reset_sync.v"):
            (sources / name).write_text((ROOT / "rtl" / name).read_text())
        self.sources_list = self.folder / "sources.f"
        self.sources_list.write_text("# stand-in list\n%s/slot_timing.v\n%s/reset_sync.v\n" % (sources, sources))
        self.source = sources / "slot_timing.v"
        self.lpf = self.folder / "avarua_ht.lpf"
        self.lpf.write_text((ROOT / "constraints" / "avarua_ht.lpf").read_text())
        self.build = self.folder / "build"
        self.environment = dict(os.environ, STUB_CALLS=str(self.calls))

    def make(self, *goals, timeout=120, **settings):
        variables = {
            "BUILD_ROOT": self.build, "SOURCES_LIST": self.sources_list, "FLOW_LPF": self.lpf,
            "YOSYS": self.tools["yosys"], "NEXTPNR": self.tools["nextpnr-ecp5"], "ECPPACK": self.tools["ecppack"],
            "ROUTED_STA_SCRIPT": self.tools["routed_sta.py"], "PYTHON": sys.executable,
        }
        variables.update(settings)
        command = ["make", "-C", str(ROOT), "--no-print-directory"] + list(goals)
        command += ["%s=%s" % (name, value) for name, value in variables.items()]
        return subprocess.run(command, capture_output=True, text=True, env=self.environment, timeout=timeout)

    def calls_of(self, tool):
        return [line for line in self.calls.read_text().splitlines() if line.startswith(tool)]
