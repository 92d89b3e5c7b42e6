#!/usr/bin/env python3
# =============================================================================
# draw.py : planted-bug draw from a fixed operator list
# =============================================================================

import argparse
import json
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TABLE = ROOT / "tests" / "mutants" / "faults.json"
IODB = Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
PACKAGE = "CABGA554"

# =============================================================================
# Operators
# =============================================================================

OPERATORS = {
    "invert_condition":    "if (c) becomes if (!(c))",
    "swap_operands":       "a - b becomes b - a, {a, b} becomes {b, a}",
    "constant_by_one":     "a literal value up or down by one unit of its last digit",
    "replace_operator":    "&& and ||, & and |, + and -, == and !=, < and <=, > and >=, << and >>",
    "drop_term":           "a & b becomes a or b, likewise for && || | ^ + -",
    "change_pin_location": "LOCATE to another bonded ball of the same bank",
    "change_io_standard":  "IO_TYPE to another of LVCMOS33, LVCMOS25 and LVDS",
    "change_pll_divider":  "an EHXPLLL divider up or down by one",
    "move_region_corner":  "one corner of a placement region by up to two tiles",
}

REPLACEMENT = {"&&": "||", "||": "&&", "&": "|", "|": "&", "+": "-", "-": "+", "==": "!=",
               "!=": "==", "<": "<=", "<=": "<", ">": ">=", ">=": ">", "<<": ">>", ">>": "<<"}
SWAPPABLE = {"-", "<", "<=", ">", ">=", "<<", ">>", "<<<", ">>>", "/", "%"}
DROPPABLE = {"&&", "||", "&", "|", "^", "+", "-"}

# =============================================================================
# Pools and checks
# =============================================================================

# Every code line of the design is a candidate, except the PLL parameter
# lists, which belong to the settings together with the pins and regions.
DESIGN_FILES = "rtl/*.v rtl/*.vh".split()
SETTINGS_FILES = ["constraints/avarua_ht.lpf", "constraints/shell_regions.py", "rtl/board_clocks.v",
                  "rtl/rx_capture.v"]
PLL_FILES = {"rtl/board_clocks.v", "rtl/rx_capture.v"}

CASES = {
    "async_fifo.v":         ["crc_error", "late_frame", "dead_link"],
    "crc16.v":              ["crc_error"],
    "link_receiver.v":      ["crc_error", "late_frame", "dead_link"],
    "rx_capture.v":         ["dead_link"],
    "rx_frame.v":           ["crc_error", "late_frame", "dead_link"],
    "rx_lane.v":            ["dead_link"],
    "rx_tap_control.v":     ["dead_link"],
    "stub_router.v":        ["full_uniform", "radius_limits", "late_frame"],
    "router_eta.v":         ["radius_limits", "full_uniform"],
    "ht_engine.v":          ["full_list", "full_record", "back_to_back"],
    "ht_column.v":          ["full_list", "full_record", "back_to_back"],
    "ht_walker.v":          ["full_list", "full_record", "back_to_back"],
    "ht_bin_ram.v":         ["full_list", "back_to_back"],
    "engine_queue.v":       ["full_list", "full_record"],
    "candidate_merger.v":   ["over_32", "full_record", "full_list"],
    "merge_frame_buffer.v": ["over_32", "core_reset"],
    "link_transmitter.v":   ["over_32"],
    "slot_timing.v":        ["core_reset", "late_frame"],
    "register_file.v":      ["core_reset"],
    "spi_port.v":           ["core_reset"],
    "board_clocks.v":       ["core_reset"],
    "clock_monitor.v":      ["core_reset"],
    "reset_sync.v":         ["core_reset"],
    "avarua_ht.v":          ["crc_error", "core_reset"],
}
CLOCKING = {"board_clocks.v", "clock_monitor.v", "reset_sync.v"}

# Lines of the bend filter are checked by its own cases as well
BEND_LINE = re.compile(r"bend|window")
BEND_CHECKS = ["bend_windows", "bend_sample", "bend_refused", "bend_core_reset"]

# The marker rule of the slot timing shows only with a disturbed marker
MARKER_CHECKS = ["tests/test_interface_outcomes.py::test_phase_error[phase_late-%s]",
                 "tests/test_interface_outcomes.py::test_marker_move[54-marker_move_late-%s]"]


def checks_for(path, text):
    """Cheapest CI checks that should see a fault on this line, cheapest first."""
    if path == "constraints/avarua_ht.lpf":
        return ["check-pins"]
    if path == "constraints/shell_regions.py":
        return []
    if path == "rtl/board_clocks.v" and re.search(r"\.CLK\w*_(DIV|CPHASE|FPHASE)\b", text):
        return ["check-plls"]
    name = Path(path).name
    checks = ["lint-clocking"] if name in CLOCKING else []
    checks.append("lint")
    variants = ["A", "B"] if "VARIANT" in text else ["A"]
    for variant in variants:
        checks += ["tb:%s-%s" % (case, variant) for case in ["smoke"] + CASES.get(name, [])]
        if BEND_LINE.search(text):
            checks += ["pytest:tests/test_bend_filter.py::test_bend_case[%s-%s]" % (case, variant)
                       for case in BEND_CHECKS]
        if name == "slot_timing.v":
            checks += ["pytest:" + check % variant for check in MARKER_CHECKS]
    if name == "slot_timing.v":
        checks.append("pytest:tests/test_slot_timing.py")
    return checks


# =============================================================================
# Verilog lines
# =============================================================================

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<string>"(?:\\.|[^"\\])*")
  | (?P<number>\d[\d_]*'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+|'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+|\d[\d_]*(?:\.\d+)?)
  | (?P<fill>'[01xXzZ])
  | (?P<system>\$\w+)
  | (?P<directive>`\w+)
  | (?P<ident>[A-Za-z_][\w$]*)
  | (?P<op><<<|>>>|===|!==|==|!=|<=|>=|&&|\|\||<<|>>|\*\*|~&|~\||~\^|\^~|\+:|-:|[-+*/%<>!~&|^?:=@\#])
  | (?P<punct>[()\[\]{},;.])
""", re.X)

KEYWORDS = {"if", "else", "begin", "end", "case", "casez", "endcase", "assign", "always", "posedge",
            "negedge", "or", "for", "default", "initial", "function", "endfunction", "return"}
DECLARATIONS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "logic",
                "integer", "genvar", "function", "endfunction", "task", "endtask", "generate",
                "endgenerate", "signed"}
RANGE_OWNERS = {"wire", "reg", "logic", "localparam", "parameter", "input", "output", "inout",
                "signed", "function", "integer"}
CLOSERS = {"(": ")", "[": "]", "{": "}"}


class Token:
    def __init__(self, kind, text, start):
        self.kind, self.text, self.start, self.end = kind, text, start, start + len(text)


def code_lines(text):
    """Each line with its comments and attributes blanked out."""
    lines = []
    in_block = False
    for raw in text.split("\n"):
        code = []
        index = 0
        while index < len(raw):
            if in_block:
                close = raw.find("*/", index)
                if close < 0:
                    code.append(" " * (len(raw) - index))
                    index = len(raw)
                else:
                    code.append(" " * (close + 2 - index))
                    index = close + 2
                    in_block = False
                continue
            if raw.startswith("//", index):
                code.append(" " * (len(raw) - index))
                break
            if raw.startswith("/*", index):
                in_block = True
                code.append("  ")
                index += 2
                continue
            if raw[index] == '"':
                match = re.compile(r'"(?:\\.|[^"\\])*"').match(raw, index)
                if match:
                    code.append(match.group())
                    index = match.end()
                    continue
            code.append(raw[index])
            index += 1
        line = "".join(code)
        line = re.sub(r"\(\*(?!\s*\)).*?\*\)", lambda match: " " * len(match.group()), line)
        lines.append(line)
    return lines


def tokenize(code):
    tokens = []
    position = 0
    while position < len(code):
        match = TOKEN.match(code, position)
        if not match:
            tokens.append(Token("other", code[position], position))
            position += 1
            continue
        if match.lastgroup != "space":
            tokens.append(Token(match.lastgroup, match.group(), position))
        position = match.end()
    return tokens


def operand_end(token):
    return token.kind in ("ident", "number", "fill", "string", "system") and token.text not in KEYWORDS \
        or token.text in (")", "]", "}")


def matching(tokens, index):
    """Index of the bracket that closes or opens tokens[index], or None."""
    text = tokens[index].text
    if text in CLOSERS:
        step, opener, closer = 1, text, CLOSERS[text]
    else:
        opener = next(key for key, value in CLOSERS.items() if value == text)
        step, closer = -1, text
    depth = 0
    position = index
    while 0 <= position < len(tokens):
        if tokens[position].text == (opener if step == 1 else closer):
            depth += 1
        elif tokens[position].text == (closer if step == 1 else opener):
            depth -= 1
            if depth == 0:
                return position
        position += step
    return None


PRECEDENCE = {"**": 11, "*": 10, "/": 10, "%": 10, "+": 9, "-": 9, "<<": 8, ">>": 8, "<<<": 8, ">>>": 8,
              "<": 7, "<=": 7, ">": 7, ">=": 7, "==": 6, "!=": 6, "===": 6, "!==": 6, "&": 5, "~&": 5,
              "^": 4, "~^": 4, "^~": 4, "|": 3, "~|": 3, "&&": 2, "||": 1}
UNARY = {"~", "!", "-", "+", "&", "|", "^", "~&", "~|", "~^"}


def primary_end(tokens, index):
    """Last token index of the primary that starts at tokens[index], or None."""
    while index < len(tokens) and tokens[index].text in UNARY:
        index += 1
    if index >= len(tokens):
        return None
    token = tokens[index]
    if token.text in ("(", "{"):
        last = matching(tokens, index)
    elif token.kind in ("ident", "system") and token.text not in KEYWORDS:
        last = index
        if last + 1 < len(tokens) and tokens[last + 1].text == "(":
            last = matching(tokens, last + 1)
    elif token.kind in ("number", "fill", "string"):
        last = index
    else:
        return None
    while last is not None and last + 1 < len(tokens) and tokens[last + 1].text == "[":
        last = matching(tokens, last + 1)
    return last


def primary_start(tokens, index):
    """First token index of the primary that ends at tokens[index], or None."""
    first = index
    while first is not None and first >= 0 and tokens[first].text == "]":
        first = matching(tokens, first)
        first = None if first is None else first - 1
    if first is None or first < 0:
        return None
    token = tokens[first]
    if token.text in (")", "}"):
        first = matching(tokens, first)
        if first is not None and first > 0 and token.text == ")" and tokens[first - 1].kind in ("ident", "system") \
                and tokens[first - 1].text not in KEYWORDS:
            first -= 1
    elif not (token.kind in ("ident", "number", "fill", "string", "system") and token.text not in KEYWORDS):
        return None
    while first is not None and first > 0 and tokens[first - 1].text in UNARY \
            and (first < 2 or not operand_end(tokens[first - 2])):
        first -= 1
    return first


def right_operand(tokens, index, level, levels):
    """Last token index of the operand right of a binary operator of this precedence."""
    last = primary_end(tokens, index)
    while last is not None and last + 1 < len(tokens):
        following = tokens[last + 1]
        if following.kind != "op" or PRECEDENCE.get(following.text, 0) <= level \
                or (following.text == "<=" and levels[last + 1] == 0):
            break
        last = primary_end(tokens, last + 2)
    return last


def left_operand(tokens, index, level, levels):
    """First token index of the operand left of a binary operator of this precedence."""
    first = primary_start(tokens, index)
    while first is not None and first >= 2:
        before = tokens[first - 1]
        if before.kind != "op" or PRECEDENCE.get(before.text, 0) < level or not operand_end(tokens[first - 2]) \
                or (before.text == "<=" and levels[first - 1] == 0):
            break
        first = primary_start(tokens, first - 2)
    return first


def is_candidate(tokens):
    if not tokens:
        return False
    first = tokens[0]
    if first.kind == "directive":
        return False
    if first.text in DECLARATIONS and not any(token.text == "=" for token in tokens):
        return False
    return True


def depths(tokens):
    levels, depth = [], 0
    for token in tokens:
        if token.text in CLOSERS.values():
            depth -= 1
        levels.append(depth)
        if token.text in CLOSERS:
            depth += 1
    return levels


def excluded(tokens):
    """Token indices of declared ranges (wire [7:0]) and of loop steps."""
    inside = set()
    for index, token in enumerate(tokens):
        if token.text == "[" and index > 0 and tokens[index - 1].text in RANGE_OWNERS:
            last = matching(tokens, index)
            if last is not None:
                inside.update(range(index, last + 1))

        # A dropped or changed loop step would not terminate
        if token.text == "for" and index + 1 < len(tokens) and tokens[index + 1].text == "(":
            last = matching(tokens, index + 1)
            semicolons = [position for position in range(index + 2, last or len(tokens))
                          if tokens[position].text == ";"]
            if last is not None and len(semicolons) == 2:
                inside.update(range(semicolons[1], last + 1))
    return inside


def change_literal(text, rng):
    """The literal one unit of its base up or down, or None."""
    match = re.fullmatch(r"(\d[\d_]*)?'([sS]?)([bBoOdDhH])([0-9a-fA-F_]+)", text)
    if match:
        size, signed, base, digits = match.groups()
        radix = {"b": 2, "o": 8, "d": 10, "h": 16}[base.lower()]
        value = int(digits.replace("_", ""), radix)
        limit = (1 << int(size.replace("_", ""))) - 1 if size else None
        steps = [step for step in (1, -1) if value + step >= 0 and (limit is None or value + step <= limit)]
        if not steps:
            return None
        new = value + rng.choice(steps)
        body = {2: "{:b}", 8: "{:o}", 10: "{:d}", 16: "{:X}"}[radix].format(new)
        if digits.islower():
            body = body.lower()
        if radix != 10:
            body = body.rjust(len(digits.replace("_", "")), "0")
        return "%s'%s%s%s" % (size or "", signed, base, body)
    if re.fullmatch(r"\d[\d_]*", text):
        value = int(text.replace("_", ""))
        return str(value + rng.choice([1, -1] if value > 0 else [1]))
    return None


def verilog_sites(line, code, rng):
    """Every (operator, start, end, replacement) on one line of Verilog."""
    tokens = tokenize(code)
    if not is_candidate(tokens):
        return []
    levels = depths(tokens)
    skipped = excluded(tokens)
    sites = []

    for index, token in enumerate(tokens):
        if index in skipped:
            continue
        binary = token.kind == "op" and index > 0 and operand_end(tokens[index - 1])
        assignment = token.text == "<=" and levels[index] == 0

        if token.text == "if" and index + 1 < len(tokens) and tokens[index + 1].text == "(":
            last = matching(tokens, index + 1)
            if last is not None:
                inner = line[tokens[index + 1].end:tokens[last].start]
                sites.append(("invert_condition", tokens[index + 1].start, tokens[last].end,
                              "(!(%s))" % inner))

        if token.kind == "number" and "." not in token.text:
            new = change_literal(token.text, rng)
            if new is not None:
                sites.append(("constant_by_one", token.start, token.end, new))

        if binary and not assignment and token.text in REPLACEMENT:
            sites.append(("replace_operator", token.start, token.end, REPLACEMENT[token.text]))

        if binary and not assignment and (token.text in SWAPPABLE or token.text in DROPPABLE):
            level = PRECEDENCE[token.text]
            first = left_operand(tokens, index - 1, level, levels)
            last = right_operand(tokens, index + 1, level, levels)
            if first is not None and last is not None and not skipped & set(range(first, last + 1)):
                left = line[tokens[first].start:tokens[index - 1].end]
                right = line[tokens[index + 1].start:tokens[last].end]
                middle = line[tokens[index - 1].end:tokens[index + 1].start]
                if token.text in SWAPPABLE:
                    sites.append(("swap_operands", tokens[first].start, tokens[last].end, right + middle + left))
                if token.text in DROPPABLE:
                    sites.append(("drop_term", tokens[first].start, tokens[last].end,
                                  rng.choice([left, right])))

        if token.text == "{" and not (index + 1 < len(tokens) and tokens[index + 1].kind == "number"
                                      and index + 2 < len(tokens) and tokens[index + 2].text == "{"):
            last = matching(tokens, index)
            if last is not None:
                commas = [position for position in range(index + 1, last)
                          if tokens[position].text == "," and levels[position] == levels[index] + 1]
                if len(commas) == 1:
                    left = line[tokens[index + 1].start:tokens[commas[0] - 1].end]
                    right = line[tokens[commas[0] + 1].start:tokens[last - 1].end]
                    sites.append(("swap_operands", tokens[index].start, tokens[last].end,
                                  "{%s, %s}" % (right, left)))
    return sites


# =============================================================================
# Settings lines
# =============================================================================

def free_balls(text):
    """Bonded balls of each bank that no LOCATE of the LPF uses, with their PIO letter."""
    iodb = json.loads(IODB.read_text())
    banks = {(item["row"], item["col"], item["pio"]): item["bank"] for item in iodb["pio_metadata"]}
    used = set(re.findall(r'SITE\s+"(\w+)"', text))
    free = {}
    for ball, site in sorted(iodb["packages"][PACKAGE].items()):
        bank = banks.get((site["row"], site["col"], site["pio"]))
        if ball not in used and bank is not None:
            free.setdefault(bank, []).append((ball, site["pio"]))
    return free, {ball: banks.get((site["row"], site["col"], site["pio"]))
                  for ball, site in iodb["packages"][PACKAGE].items()}


def lpf_sites(line, rng, context):
    sites = []
    code = re.sub(r"(#|//).*", "", line)
    match = re.search(r'LOCATE\s+COMP\s+"[^"]+"\s+SITE\s+"(\w+)"', code)
    if match:
        free, bank_of = context
        lvds = '"rx_' in code or '"tx_' in code
        choices = [ball for ball, pio in free.get(bank_of.get(match.group(1)), [])
                   if not lvds or pio in ("A", "C")]
        if choices:
            sites.append(("change_pin_location", match.start(1), match.end(1), rng.choice(choices)))
    match = re.search(r"IO_TYPE=(\w+)", code)
    if match:
        others = [name for name in ("LVCMOS33", "LVCMOS25", "LVDS") if name != match.group(1)]
        sites.append(("change_io_standard", match.start(1), match.end(1), rng.choice(others)))
    match = re.search(r"FREQUENCY\s+PORT\s+\"[^\"]+\"\s+(\d+\.\d+)", code)
    if match:
        value = match.group(1)
        last = int(value[-1]) + rng.choice([1, -1] if value[-1] != "0" else [1])
        sites.append(("constant_by_one", match.start(1), match.end(1), value[:-1] + str(last % 10)))
    return sites


def region_sites(line, rng):
    match = re.match(r'(\s*\(\s*"\w+",\s*"[^"]+",)\s*(\d+),\s*(\d+),\s*(\d+),\s*(\d+)\s*\)', line)
    if not match:
        return []
    corner = rng.choice([(2, 3), (4, 5)])
    start, end = match.start(corner[0]), match.end(corner[1])
    x, y = (int(match.group(group)) for group in corner)
    moves = [(dx, dy) for dx in (-2, -1, 0, 1, 2) for dy in (-2, -1, 0, 1, 2)
             if (dx, dy) != (0, 0) and 1 <= x + dx <= 125 and 1 <= y + dy <= 94]
    dx, dy = rng.choice(moves)
    text = line[start:end]
    new = re.sub(r"\d+", "{}", text, count=2).format(
        str(x + dx).rjust(len(str(x))), str(y + dy).rjust(len(str(y))))
    return [("move_region_corner", start, end, new)]


def pll_sites(line, rng):
    match = re.search(r"\.(CLKI|CLKFB|CLKOP|CLKOS)_DIV\s*\((\d+)\)", line)
    if not match:
        return []
    value = int(match.group(2))
    new = value + rng.choice([1, -1] if value > 1 else [1])
    return [("change_pll_divider", match.start(2), match.end(2), str(new))]


def in_pll_parameters(lines):
    """Line indices of board_clocks.v inside an EHXPLLL parameter list."""
    inside, active = set(), False
    for number, line in enumerate(lines):
        if re.search(r"\bEHXPLLL\s*#\s*\(", line):
            active = True
            continue
        if active and re.match(r"\s*\)", line):
            active = False
        if active:
            inside.add(number)
    return inside


# =============================================================================
# Drawing
# =============================================================================

def git(*arguments):
    return subprocess.run(["git", "-C", str(ROOT)] + list(arguments), capture_output=True, text=True,
                          check=True).stdout


def files_at(commit, patterns):
    listed = git("ls-tree", "-r", "--name-only", commit).split()
    chosen = []
    for pattern in patterns:
        folder, glob = pattern.rsplit("/", 1)
        chosen += sorted(name for name in listed if name.startswith(folder + "/") and "/" not in name[len(folder) + 1:]
                         and Path(name).match(glob))
    return chosen


def neighbour(lines, codes, number, step):
    position = number + step
    while 0 <= position < len(lines):
        if codes[position].strip():
            return lines[position].strip()
        position += step
    return ""


def changed_lines(since, commit, path):
    """Line indices of path at commit that are new or changed since the older commit."""
    changed = set()
    for line in git("diff", "--unified=0", since, commit, "--", path).split("\n"):
        hunk = re.match(r"@@ -\S+ \+(\d+)(?:,(\d+))? @@", line)
        if hunk:
            first, count = int(hunk.group(1)), int(hunk.group(2) or "1")
            changed.update(range(first - 1, first - 1 + count))
    return changed


def candidates(commit, group, rng, since=None, match=None):
    """(path, line index, lines, codes, sites) for every line of the group with a site."""
    found = []
    paths = files_at(commit, DESIGN_FILES) if group == "design" else SETTINGS_FILES
    lpf_context = None
    for path in paths:
        text = git("show", "%s:%s" % (commit, path))
        lines = text.split("\n")
        pll = in_pll_parameters(lines) if path in PLL_FILES else set()
        if path.endswith(".lpf"):
            codes = [re.sub(r"(#|//).*", "", line) for line in lines]
            lpf_context = lpf_context or free_balls(text)
        elif path.endswith(".py"):
            codes = [re.sub(r"#.*", "", line) for line in lines]
        else:
            codes = code_lines(text)
        pool = changed_lines(since, commit, path) if since else None
        for number, line in enumerate(lines):
            if pool is not None and number not in pool:
                continue
            if match and not re.search(match, line):
                continue
            if group == "design":
                if number in pll:
                    continue
                sites = verilog_sites(line, codes[number], rng)
            elif path.endswith(".lpf"):
                sites = lpf_sites(line, rng, lpf_context)
            elif path.endswith(".py"):
                sites = region_sites(line, rng)
            elif number in pll:
                sites = pll_sites(line, rng)
            else:
                sites = []
            if sites:
                found.append((path, number, lines, codes, sites))
    return found


def fragment(line, start, end, new):
    """The changed span widened to whole neighbouring words, before and after."""
    left = start
    while left > 0 and line[left - 1] == " ":
        left -= 1
    while left > 0 and line[left - 1] not in " \t":
        left -= 1
    right = end
    while right < len(line) and line[right] == " ":
        right += 1
    while right < len(line) and line[right] not in " \t":
        right += 1
    return line[left:right].strip(), (line[left:start] + new + line[end:right]).strip()


def draw(seed, commit, counts, taken, since=None, match=None):
    rng = random.Random(seed)
    rows = []
    for group, count in counts:
        pool = [item for item in candidates(commit, group, random.Random(seed), since, match)
                if (item[0], item[2][item[1]].strip()) not in taken]
        for _ in range(count):
            path, number, lines, codes, sites = pool.pop(rng.randrange(len(pool)))
            operators = sorted({site[0] for site in sites})
            operator = rng.choice(operators)
            _, start, end, new = rng.choice([site for site in sites if site[0] == operator])
            line = lines[number]
            mutated = line[:start] + new + line[end:]
            before, after = fragment(line, start, end, new)
            rows.append({
                "group": group,
                "file": path,
                "line": number + 1,
                "text": line.strip(),
                "previous": neighbour(lines, codes, number, -1),
                "next": neighbour(lines, codes, number, 1),
                "operator": operator,
                "from": before,
                "to": after,
                "mutated": mutated.strip(),
                "checks": checks_for(path, line),
            })
    return rows


# The checks follow the CI set, so they may change after the draw
EDITABLE = ("checks", "status", "note")


def parse_counts(text):
    counts = []
    for item in text.split(","):
        group, count = item.split("=")
        if group not in ("design", "settings"):
            raise SystemExit("draw.py: group must be design or settings, not %s" % group)
        counts.append((group, int(count)))
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", type=Path, default=TABLE)
    parser.add_argument("--seed", type=int, help="seed of a new draw")
    parser.add_argument("--counts", default="design=3,settings=1", help="rows of the new draw per group")
    parser.add_argument("--commit", default="HEAD", help="sources of the new draw")
    parser.add_argument("--since", help="draw only from lines changed after this commit")
    parser.add_argument("--match", help="draw only from lines that match this regular expression")
    parser.add_argument("--verify", action="store_true", help="redraw every recorded draw and compare")
    arguments = parser.parse_args()

    table = json.loads(arguments.table.read_text()) if arguments.table.exists() else {
        "generator": "tests/mutants/draw.py; only the checks, status and note fields are edited by hand",
        "operators": OPERATORS, "draws": [], "faults": []}

    if arguments.verify:
        errors = []
        for record in table["draws"]:
            taken = {(row["file"], row["text"]) for row in table["faults"] if row["draw"] < record["draw"]}
            rows = [{key: value for key, value in row.items() if key not in EDITABLE}
                    for row in draw(record["seed"], record["commit"], parse_counts(record["counts"]), taken,
                                    record.get("since"), record.get("match"))]
            recorded = [{key: row[key] for key in rows[0]} for row in table["faults"]
                        if row["draw"] == record["draw"]]
            if rows != recorded:
                errors.append("draw %d (seed %d, commit %s) does not reproduce its rows"
                              % (record["draw"], record["seed"], record["commit"]))
        if table["operators"] != OPERATORS:
            errors.append("operator list differs from the table")
        for message in errors:
            print("draw.py: ERROR " + message)
        print("draw.py: %d draws, %d faults, %d errors" % (len(table["draws"]), len(table["faults"]), len(errors)))
        return 1 if errors else 0

    if arguments.seed is None:
        parser.error("--seed is needed for a new draw")
    commit = git("rev-parse", "--short=7", arguments.commit).strip()
    number = len(table["draws"]) + 1
    taken = {(row["file"], row["text"]) for row in table["faults"]}
    since = git("rev-parse", "--short=7", arguments.since).strip() if arguments.since else None
    rows = draw(arguments.seed, commit, parse_counts(arguments.counts), taken, since, arguments.match)
    record = {"draw": number, "seed": arguments.seed, "commit": commit, "counts": arguments.counts}
    if since:
        record["since"] = since
    if arguments.match:
        record["match"] = arguments.match
    table["draws"].append(record)
    for row in rows:
        identifier = len(table["faults"]) + 1
        table["faults"].append({"id": identifier, "draw": number, "commit": commit, **row,
                                "status": "active", "note": ""})
        print("fault %d: %s:%d %s: %s -> %s" % (identifier, row["file"], row["line"], row["operator"],
                                                row["from"], row["to"]))
    arguments.table.write_text(json.dumps(table, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
