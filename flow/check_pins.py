#!/usr/bin/env python3
# =============================================================================
# check_pins.py : pin plan check against the Trellis device database
# =============================================================================

import argparse
import json
import os
import re
import sys

TRELLIS_ROOT = "/usr/local/share/trellis/database/ECP5"
DEVICE = "LFE5U-85F"
PACKAGE = "CABGA554"

# =============================================================================
# Pin plan rules
# =============================================================================

LINK_BANK        = {0: 7, 1: 7, 2: 6, 3: 6, 4: 2, 5: 2}
LINK_CLOCK_PIN   = {0: "PCLKT7_0", 1: "ULC_GPLL0T_IN", 2: "PCLKT6_0",
                    3: "LLC_GPLL0T_IN", 4: "PCLKT2_0", 5: "PCLKT2_1"}
TRANSMIT_BANK    = 3
SRAM_BANKS       = {0, 1}
CONTROL_BANK     = 4
REFERENCE_PIN    = "URC_GPLL1T_IN"
REFERENCE_TX_PIN = "LRC_GPLL0T_IN"

BANK_VCCIO       = {0: 3.3, 1: 3.3, 2: 2.5, 3: 2.5, 4: 3.3, 6: 2.5, 7: 2.5}
STANDARD_VCCIO   = {"LVCMOS33": 3.3, "LVCMOS25": 2.5, "LVDS": 2.5}
DIFFERENTIAL     = {"LVDS"}

CLOCK_FREQUENCY_MHZ = {"bunch_clk": 40.08, "bunch_clk_tx": 40.08,
                       **{"rx_clk[%d]" % link: 240.48 for link in range(6)}}


def port_rules():
    """Return {port: rule} with direction, standard, banks, clock pin and timing clock."""
    rules = {}

    def add(name, direction, standard, banks, clock_pin=None, timing=None):
        rules[name] = {"direction": direction, "standard": standard, "banks": set(banks),
                       "clock_pin": clock_pin, "timing": timing}

    add("bunch_clk", "in", "LVCMOS33", SRAM_BANKS, clock_pin=REFERENCE_PIN)
    add("bunch_clk_tx", "in", "LVCMOS25", [TRANSMIT_BANK], clock_pin=REFERENCE_TX_PIN)
    for link in range(6):
        add("rx_clk[%d]" % link, "in", "LVDS", [LINK_BANK[link]], clock_pin=LINK_CLOCK_PIN[link])
        for lane in range(4):
            add("rx_data[%d]" % (4 * link + lane), "in", "LVDS", [LINK_BANK[link]], timing="rx_clk[%d]" % link)
    for link in range(2):
        add("tx_clk[%d]" % link, "out", "LVDS", [TRANSMIT_BANK], timing="tx_bit_clk")
        for lane in range(4):
            add("tx_data[%d]" % (4 * link + lane), "out", "LVDS", [TRANSMIT_BANK], timing="tx_clk[%d]" % link)
    add("sram_clk", "out", "LVCMOS33", SRAM_BANKS, timing="sram_clk_int")
    for bit in range(19):
        add("sram_addr[%d]" % bit, "out", "LVCMOS33", SRAM_BANKS, timing="sram_clk")
    for bit in range(36):
        add("sram_dq[%d]" % bit, "inout", "LVCMOS33", SRAM_BANKS, timing="sram_clk")
    for name in ("sram_ce_n", "sram_we_n", "sram_oe_n", "sram_adv_ld_n", "sram_cke_n"):
        add(name, "out", "LVCMOS33", SRAM_BANKS, timing="sram_clk")
    for bit in range(4):
        add("sram_bw_n[%d]" % bit, "out", "LVCMOS33", SRAM_BANKS, timing="sram_clk")
    add("spi_sclk", "in", "LVCMOS33", [CONTROL_BANK])
    for name, direction in (("spi_cs_n", "in"), ("spi_mosi", "in"), ("spi_miso", "out")):
        add(name, direction, "LVCMOS33", [CONTROL_BANK], timing="spi_sclk")
    add("slot_marker", "in", "LVCMOS33", [CONTROL_BANK], timing="async")
    add("reset_n", "in", "LVCMOS33", [CONTROL_BANK], timing="async")
    for bit in range(4):
        add("status[%d]" % bit, "out", "LVCMOS33", [CONTROL_BANK], timing="async")
    return rules


# =============================================================================
# Device database
# =============================================================================

class Device:
    def __init__(self, root):
        device_dir = os.path.join(root, DEVICE)
        with open(os.path.join(device_dir, "iodb.json")) as iodb_file:
            iodb = json.load(iodb_file)
        with open(os.path.join(device_dir, "tilegrid.json")) as tilegrid_file:
            tilegrid = json.load(tilegrid_file)
        if PACKAGE not in iodb["packages"]:
            raise ValueError("package %s missing from iodb.json" % PACKAGE)

        self.balls = {ball: (site["row"], site["col"], site["pio"]) for ball, site in iodb["packages"][PACKAGE].items()}
        self.ball_at = {location: ball for ball, location in self.balls.items()}
        self.metadata = {(item["row"], item["col"], item["pio"]): item for item in iodb["pio_metadata"]}
        self.tile_root = os.path.join(root, "tiledata")

        self.tiles = {}
        for tile_name, tile in tilegrid.items():
            match = re.search(r"R(\d+)C(\d+)", tile_name.split(":")[0])
            if match:
                self.tiles.setdefault((int(match.group(1)), int(match.group(2))), []).append(tile["type"])
        self.last_row = max(row for row, _ in self.tiles)
        self.last_col = max(col for _, col in self.tiles)
        self.base_types = {}

    def side(self, row, col):
        if col == 0:
            return "left"
        if col == self.last_col:
            return "right"
        if row == 0:
            return "top"
        if row == self.last_row:
            return "bottom"
        raise ValueError("R%dC%d is not on the I/O ring" % (row, col))

    def site_name(self, row, col, pio):
        side = self.side(row, col)
        return {"left": "PL%d%s", "right": "PR%d%s"}[side] % (row, pio) if side in ("left", "right") \
            else {"top": "PT%d%s", "bottom": "PB%d%s"}[side] % (col, pio)

    def pio_tile(self, row, col, pio):
        """Tile type holding the configuration of one PIO, as nextpnr places it."""
        side = self.side(row, col)
        if side == "left":
            location, prefixes = (row + 1, col), ("PICL1",)
        elif side == "right":
            location, prefixes = (row + 1, col), ("PICR1",)
        elif side == "top":
            location, prefixes = ((row, col), ("PIOT0",)) if pio == "A" else ((row, col + 1), ("PIOT1",))
        else:
            location, prefixes = ((row, col), ("PICB0", "EFB0_PICB0", "EFB2_PICB0")) if pio == "A" \
                else ((row, col + 1), ("PICB1", "EFB1_PICB1", "EFB3_PICB1"))
        for tile_type in self.tiles.get(location, []):
            if tile_type.startswith(prefixes) and (side in ("left", "right") or tile_type in prefixes):
                return tile_type
        raise ValueError("no PIO tile for R%dC%d%s" % (row, col, pio))

    def supported(self, row, col, pio, base_type):
        tile_type = self.pio_tile(row, col, pio)
        key = (tile_type, pio)
        if key not in self.base_types:
            values = set()
            current = None
            with open(os.path.join(self.tile_root, tile_type, "bits.db")) as bits_file:
                for line in bits_file:
                    if line.startswith(".config_enum"):
                        current = line.split()[1]
                    elif line.startswith("."):
                        current = None
                    elif current == "PIO%s.BASE_TYPE" % pio and line.strip():
                        values.add(line.split()[0])
            if not values:
                raise ValueError("tile %s has no BASE_TYPE list for PIO%s" % (tile_type, pio))
            self.base_types[key] = values
        return base_type in self.base_types[key]


# =============================================================================
# LPF reader
# =============================================================================

LOCATE = re.compile(r'^LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"$')
IOBUF = re.compile(r'^IOBUF\s+PORT\s+"([^"]+)"((?:\s+[A-Z_0-9]+=[A-Za-z0-9_.]+)+)$')
FREQUENCY = re.compile(r'^FREQUENCY\s+PORT\s+"([^"]+)"\s+([0-9.]+)\s+MHZ$')


def read_lpf(path, errors):
    locations, settings, frequencies = {}, {}, {}
    with open(path) as lpf_file:
        text = "".join(re.sub(r"(#|//).*", "", line) for line in lpf_file)
    statements = text.split(";")
    if statements[-1].strip():
        errors.append("LPF ends with an unterminated statement: %r" % statements[-1].strip())
    for statement in statements[:-1]:
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = LOCATE.match(statement)
        if match:
            if match.group(1) in locations:
                errors.append("port %s is located twice" % match.group(1))
            locations[match.group(1)] = match.group(2)
            continue
        match = IOBUF.match(statement)
        if match:
            values = dict(item.split("=") for item in match.group(2).split())
            settings.setdefault(match.group(1), {}).update(values)
            continue
        match = FREQUENCY.match(statement)
        if match:
            frequencies[match.group(1)] = float(match.group(2))
            continue
        errors.append("unparsed LPF statement: %s" % statement)
    return locations, settings, frequencies


# =============================================================================
# Checks
# =============================================================================

def check(lpf_path, device, rules):
    errors = []
    locations, settings, frequencies = read_lpf(lpf_path, errors)

    for name in sorted(set(locations) | set(settings) | set(frequencies)):
        if name not in rules:
            errors.append("LPF names %s, which is not a top-level port" % name)

    rows = []
    used_balls = {}
    bank_standards = {}
    for name, rule in rules.items():
        ball = locations.get(name)
        if ball is None:
            errors.append("port %s has no ball" % name)
            continue
        if ball not in device.balls:
            errors.append("port %s: ball %s is not bonded in %s" % (name, ball, PACKAGE))
            continue
        if ball in used_balls:
            errors.append("ball %s is used by %s and %s" % (ball, used_balls[ball], name))
        used_balls[ball] = name

        row, col, pio = device.balls[ball]
        metadata = device.metadata[(row, col, pio)]
        bank = metadata["bank"]
        function = metadata.get("function", "")
        standard = settings.get(name, {}).get("IO_TYPE")
        if standard is None:
            errors.append("port %s has no IO_TYPE" % name)
            continue
        if standard not in STANDARD_VCCIO:
            errors.append("port %s: IO_TYPE %s is not one of %s" % (name, standard, ", ".join(sorted(STANDARD_VCCIO))))
            continue

        if bank not in rule["banks"]:
            errors.append("port %s: ball %s is in bank %d, expected bank %s"
                          % (name, ball, bank, "/".join(str(b) for b in sorted(rule["banks"]))))
        if standard != rule["standard"]:
            errors.append("port %s: IO_TYPE %s, expected %s" % (name, standard, rule["standard"]))
        bank_standards.setdefault(bank, {})[name] = standard

        base_type = {"in": "INPUT", "out": "OUTPUT", "inout": "BIDIR"}[rule["direction"]] + "_" + standard
        try:
            if not device.supported(row, col, pio, base_type):
                errors.append("port %s: site %s (ball %s) does not support %s"
                              % (name, device.site_name(row, col, pio), ball, base_type))
        except (OSError, ValueError) as error:
            errors.append("port %s: cannot read the site data of ball %s: %s" % (name, ball, error))
            continue

        complement = "-"
        if standard in DIFFERENTIAL:
            partner = {"A": "B", "C": "D"}.get(pio)
            if partner is None or (row, col, partner) not in device.ball_at:
                errors.append("port %s: site %s has no bonded complement pin"
                              % (name, device.site_name(row, col, pio)))
            else:
                complement = device.ball_at[(row, col, partner)]
                if complement in used_balls or complement in locations.values():
                    owner = used_balls.get(complement) or \
                        next(port for port, located in locations.items() if located == complement)
                    errors.append("port %s: complement ball %s is taken by %s" % (name, complement, owner))
                used_balls.setdefault(complement, name + " (N)")

        if rule["clock_pin"] and function != rule["clock_pin"]:
            errors.append("port %s: ball %s is %s, expected the %s input"
                          % (name, ball, function or "a plain I/O", rule["clock_pin"]))

        site = device.site_name(row, col, pio)
        if complement != "-":
            site += "/" + {"A": "B", "C": "D"}[pio]
        clock = rule["clock_pin"] or rule["timing"] or "-"
        rows.append((name, ball, complement, str(bank), site, standard, rule["direction"], clock))

    # Bank supply
    for bank, standards in sorted(bank_standards.items()):
        supplies = {STANDARD_VCCIO[standard] for standard in standards.values()}
        if len(supplies) > 1:
            groups = []
            for supply in sorted(supplies):
                ports = sorted(port for port, standard in standards.items() if STANDARD_VCCIO[standard] == supply)
                groups.append("%.1f V for %s%s" % (supply, ", ".join(ports[:3]),
                                                    " and %d more" % (len(ports) - 3) if len(ports) > 3 else ""))
            errors.append("bank %d mixes VCCIO: %s" % (bank, "; ".join(groups)))
        elif bank in BANK_VCCIO and supplies != {BANK_VCCIO[bank]}:
            errors.append("bank %d runs at %.1f V, its ports need %s V" % (bank, BANK_VCCIO[bank], supplies.pop()))

    # Link lanes share the bank of their clock
    for link in range(6):
        clock_ball = locations.get("rx_clk[%d]" % link)
        if clock_ball not in device.balls:
            continue
        clock_bank = device.metadata[device.balls[clock_ball]]["bank"]
        for lane in range(4):
            lane_ball = locations.get("rx_data[%d]" % (4 * link + lane))
            if lane_ball in device.balls and device.metadata[device.balls[lane_ball]]["bank"] != clock_bank:
                errors.append("rx_data[%d] is not in bank %d with rx_clk[%d]" % (4 * link + lane, clock_bank, link))

    # Clock constraints
    for name, frequency in CLOCK_FREQUENCY_MHZ.items():
        if name not in frequencies:
            errors.append("no FREQUENCY constraint for %s" % name)
        elif abs(frequencies[name] - frequency) > 0.005:
            errors.append("%s is constrained to %.3f MHz, expected %.3f MHz" % (name, frequencies[name], frequency))

    return errors, rows


# =============================================================================
# Pinout table
# =============================================================================

TABLE_HEADER = ("Port", "Ball", "N ball", "Bank", "Pair site", "Standard", "Direction", "Clock")


def format_table(rows):
    widths = [max(len(str(row[column])) for row in rows + [TABLE_HEADER]) for column in range(len(TABLE_HEADER))]
    rule = "  ".join("=" * width for width in widths)

    def line(values):
        return "  ".join(str(value).ljust(width) for value, width in zip(values, widths)).rstrip()

    return [rule, line(TABLE_HEADER), rule] + [line(row) for row in rows] + [rule]


def read_table(path, errors):
    try:
        with open(path) as document:
            lines = [line.rstrip("\n").rstrip() for line in document]
    except OSError as error:
        errors.append("cannot read %s: %s" % (path, error))
        return None
    for start, line in enumerate(lines):
        if line.split() == " ".join(TABLE_HEADER).split():
            break
    else:
        errors.append("%s has no pin table with the header %s" % (path, " | ".join(TABLE_HEADER)))
        return None
    table = []
    for line in lines[start + 2:]:
        if re.match(r"^=+( +=+)*$", line):
            return table
        table.append(line)
    errors.append("%s: pin table is not closed" % path)
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--pinout", help="document whose pin table must match the LPF")
    parser.add_argument("--trellis", default=TRELLIS_ROOT)
    parser.add_argument("--print-table", action="store_true", help="print the pin table for the document")
    arguments = parser.parse_args()

    try:
        device = Device(arguments.trellis)
    except (OSError, ValueError, KeyError) as error:
        print("check_pins: ERROR cannot load the device database: %s" % error)
        return 1

    rules = port_rules()
    errors, rows = check(arguments.lpf, device, rules)
    expected = format_table(rows)

    if arguments.print_table:
        print("\n".join(expected))

    if arguments.pinout:
        document_rows = read_table(arguments.pinout, errors)
        if document_rows is not None:
            wanted = [line for line in expected[3:-1]]
            if document_rows != wanted:
                missing = [line for line in wanted if line not in document_rows]
                extra = [line for line in document_rows if line not in wanted]
                errors.append("pin table in %s differs from the LPF (%d rows missing or changed, %d extra)"
                              % (arguments.pinout, len(missing), len(extra)))
                for line in (missing + extra)[:6]:
                    errors.append("  table row: %s" % line)

    for message in errors:
        print("check_pins: ERROR " + message)
    print("check_pins: %d ports, %d errors" % (len(rules), len(errors)))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
