#!/usr/bin/env python3
# =============================================================================
# check_plls.py : board PLL dividers against frequencies and ECP5 limits
# =============================================================================

import argparse
import re
import subprocess
import sys

REFERENCE_MHZ = 40.08

# Limits as used by ecppll (Project Trellis)
INPUT_MHZ  = (8.0, 400.0)
PFD_MHZ    = (3.125, 400.0)
VCO_MHZ    = (400.0, 800.0)
OUTPUT_MHZ = (10.0, 400.0)

REQUIRED = {
    "u_core_pll": {"site": "X125/Y4/EHXPLL_UR",  "CLKOP": 70.14,  "CLKOS": 100.20, "CLKI": "bunch_clk"},
    "u_tx_pll":   {"site": "X124/Y94/EHXPLL_LR", "CLKOP": 240.48, "CLKOS": 120.24, "CLKI": "bunch_clk_tx"},
}

INSTANCE = re.compile(r'\(\*\s*BEL\s*=\s*"(?P<bel>[^"]+)"\s*\*\)(?P<attributes>(?:\s*\(\*.*?\*\))*)\s*'
                      r'EHXPLLL\s*#\((?P<parameters>.*?)\)\s*(?P<name>\w+)\s*\(', re.S)
PARAMETER = re.compile(r'\.(\w+)\s*\(\s*"?([\w.]+)"?\s*\)')
CLOCK_INPUT = re.compile(r'\.CLKI\s*\(\s*(\w+)\s*\)')


def within(value, limits):
    return limits[0] <= value <= limits[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="rtl/board_clocks.v")
    parser.add_argument("--ecppll", default="ecppll")
    arguments = parser.parse_args()

    with open(arguments.source) as source_file:
        text = source_file.read()
    instances = {match.group("name"): match for match in INSTANCE.finditer(text)}

    errors = []
    print("%-11s %7s %9s %9s %9s %9s  %s" % ("PLL", "PFD", "VCO", "CLKOP", "CLKOS", "ecppll", "site"))
    for name, required in REQUIRED.items():
        if name not in instances:
            errors.append("%s: no EHXPLLL instance with a BEL attribute in %s" % (name, arguments.source))
            continue
        match = instances[name]
        parameters = dict(PARAMETER.findall(match.group("parameters")))
        try:
            input_divider = int(parameters["CLKI_DIV"])
            feedback_divider = int(parameters["CLKFB_DIV"])
            output_dividers = {port: int(parameters[port + "_DIV"]) for port in ("CLKOP", "CLKOS")}
            phases = {port: int(parameters[port + "_CPHASE"]) for port in ("CLKOP", "CLKOS")}
        except (KeyError, ValueError) as error:
            errors.append("%s: parameter missing or not a number: %s" % (name, error))
            continue
        if parameters.get("FEEDBK_PATH") != "CLKOP":
            errors.append("%s: feedback must be CLKOP, found %s" % (name, parameters.get("FEEDBK_PATH")))
        if match.group("bel") != required["site"]:
            errors.append("%s: BEL %s, expected %s" % (name, match.group("bel"), required["site"]))

        # Each PLL takes its own reference ball, which sits on its dedicated input
        clock_input = CLOCK_INPUT.search(text, match.end())
        if clock_input is None:
            errors.append("%s: no CLKI connection found" % name)
        elif clock_input.group(1) != required["CLKI"]:
            errors.append("%s: CLKI from %s, expected %s" % (name, clock_input.group(1), required["CLKI"]))

        pfd = REFERENCE_MHZ / input_divider
        clkop = pfd * feedback_divider
        vco = clkop * output_dividers["CLKOP"]
        outputs = {"CLKOP": clkop, "CLKOS": vco / output_dividers["CLKOS"]}

        if not within(REFERENCE_MHZ, INPUT_MHZ):
            errors.append("%s: input %.3f MHz outside %s" % (name, REFERENCE_MHZ, INPUT_MHZ))
        if not within(pfd, PFD_MHZ):
            errors.append("%s: PFD %.3f MHz outside %s" % (name, pfd, PFD_MHZ))
        if not within(vco, VCO_MHZ):
            errors.append("%s: VCO %.3f MHz outside %s" % (name, vco, VCO_MHZ))
        for port, frequency in outputs.items():
            if not within(frequency, OUTPUT_MHZ):
                errors.append("%s: %s %.3f MHz outside %s" % (name, port, frequency, OUTPUT_MHZ))
            if abs(frequency - required[port]) > 0.0005:
                errors.append("%s: %s is %.4f MHz, required %.4f MHz" % (name, port, frequency, required[port]))
            if phases[port] != output_dividers[port] - 1:
                errors.append("%s: %s_CPHASE %d, expected %d for zero phase"
                              % (name, port, phases[port], output_dividers[port] - 1))

        # ecppll must reach the same CLKOP frequency from the same reference
        try:
            result = subprocess.run([arguments.ecppll, "-i", "%.2f" % REFERENCE_MHZ, "-o", "%.2f" % required["CLKOP"]],
                                    capture_output=True, text=True, timeout=60)
        except (OSError, subprocess.TimeoutExpired) as error:
            errors.append("%s: ecppll did not run: %s" % (name, error))
            continue
        found = re.search(r"clkout0 frequency: ([0-9.]+) MHz", result.stdout)
        if result.returncode != 0 or not found or "Warning" in result.stderr:
            errors.append("%s: ecppll failed for %.2f MHz: %s" % (name, required["CLKOP"], result.stderr.strip()))
            continue
        ecppll_vco = re.search(r"VCO frequency: ([0-9.]+)", result.stdout)
        if abs(float(found.group(1)) - required["CLKOP"]) > 0.001:
            errors.append("%s: ecppll reaches %s MHz, not %.2f MHz" % (name, found.group(1), required["CLKOP"]))

        print("%-11s %7.3f %9.2f %9.3f %9.3f %9s  %s" % (name, pfd, vco, outputs["CLKOP"], outputs["CLKOS"],
                                                      ecppll_vco.group(1) if ecppll_vco else "?", match.group("bel")))

    for message in errors:
        print("check_plls: ERROR " + message)
    print("check_plls: %d PLLs, %d errors" % (len(REQUIRED), len(errors)))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
