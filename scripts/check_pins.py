#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import sys

DEVICE = "LFE5U-85F"
PACKAGE = "CABGA756"
DATABASE_PREFIXES = ["/usr/local/share/trellis/database", "/usr/share/trellis/database"]

BANK_VCCIO = {0: "1.8", 1: "1.8", 2: "2.5", 3: "2.5", 4: "1.8", 6: "1.8", 7: "2.5", 8: "1.8"}
IO_VCCIO = {"LVCMOS18": "1.8", "LVCMOS25": "2.5", "LVDS": "2.5"}
DIFFERENTIAL = {"LVDS"}
LEFT_RIGHT_BANKS = {2, 3, 6, 7}
CONFIG_FUNCTIONS = {"CSSPIN", "MOSI", "MISO", "WRITEN"}
CLOCK_PORTS = ["ref_clk", "rx0_clk", "rx1_clk"]

# GROUPS: port pattern, banks, I/O standard, required pin function
GROUPS = [
    (r"ref_clk", {2}, "LVCMOS25", "URC_GPLL0T_IN"),
    (r"rst_n", {3}, "LVCMOS25", None),
    (r"rx0_clk", {7}, "LVDS", "PCLKT7_0"),
    (r"rx1_clk", {7}, "LVDS", "PCLKT7_1"),
    (r"rx[01]_data\[\d+\]", {7}, "LVDS", None),
    (r"tx0_(clk|data\[\d+\])", {2}, "LVDS", None),
    (r"tx1_(clk|data\[\d+\])", {3}, "LVDS", None),
    (r"tt_in", {2}, "LVDS", None),
    (r"sa_(clk|ce_n|we_n|addr\[\d+\]|dq\[\d+\])", {0, 1}, "LVCMOS18", None),
    (r"sb_(clk|ce_n|we_n|addr\[\d+\])", {4}, "LVCMOS18", None),
    (r"sb_dq\[([0-9]|[1-5][0-9]|6[0-3])\]", {6}, "LVCMOS18", None),
    (r"sb_dq\[(6[4-9]|7[01])\]", {8}, "LVCMOS18", None),
    (r"bus_(addr\[\d+\]|data\[\d+\]|cs_n|rd_n|wr_n|rdy|int_n)", {3}, "LVCMOS25", None),
]


class PlanError(Exception):
    pass


def find_iodb(given):
    if given:
        if not os.path.isfile(given):
            raise PlanError(f"package database {given} not found")
        return given
    for prefix in DATABASE_PREFIXES:
        for path in glob.glob(os.path.join(prefix, "ECP5", DEVICE, "iodb.json")):
            return path
    raise PlanError(f"no iodb.json for {DEVICE} under {', '.join(DATABASE_PREFIXES)}")


def load_package(path):
    with open(path) as handle:
        database = json.load(handle)
    if PACKAGE not in database.get("packages", {}):
        raise PlanError(f"{path} has no package {PACKAGE}")
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    pins = {}
    for name, site in database["packages"][PACKAGE].items():
        info = metadata.get((site["row"], site["col"], site["pio"]))
        if info is None:
            raise PlanError(f"pin {name} has no PIO metadata in {path}")
        pins[name] = {
            "row": site["row"], "col": site["col"], "pio": site["pio"],
            "bank": info["bank"], "function": info.get("function", ""),
        }
    return pins


def complement(pins, pin):
    # True pin A pairs with B and C with D in the same PIO tile
    info = pins[pin]
    partner = {"A": "B", "C": "D"}.get(info["pio"])
    for name, other in pins.items():
        if other["row"] == info["row"] and other["col"] == info["col"] and other["pio"] == partner:
            return name
    return None


def read_ports(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    header = re.search(r"\bmodule\s+narni_top\b.*?\)\s*\(\s*(.*?)\)\s*;", text, re.S)
    if header is None:
        header = re.search(r"\bmodule\s+narni_top\s*\(\s*(.*?)\)\s*;", text, re.S)
    if header is None:
        raise PlanError(f"no ANSI port list for narni_top in {path}")
    ports = {}
    direction = None
    for item in [part.strip() for part in header.group(1).split(",")]:
        match = re.fullmatch(
            r"(?:(input|output|inout)\s+)?(?:(?:wire|logic|tri)\s+)?(?:\[(\d+)\s*:\s*(\d+)\]\s*)?(\w+)", item)
        if match is None:
            raise PlanError(f"cannot parse port declaration '{item}' in {path}")
        if match.group(1):
            direction = match.group(1)
        if direction is None:
            raise PlanError(f"port '{item}' has no direction in {path}")
        name = match.group(4)
        if match.group(2) is None:
            ports[name] = direction
        else:
            high, low = int(match.group(2)), int(match.group(3))
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{bit}]"] = direction
    return ports


def read_lpf(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    text = " ".join(line.split("#", 1)[0] for line in lines)
    locate, iobuf, frequency, vccio = {}, {}, {}, {}
    for statement in [s.strip() for s in text.split(";")]:
        if not statement:
            continue
        words = statement.split()
        if words[0] == "LOCATE" and (match := re.fullmatch(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"(\w+)"', statement)):
            if match.group(1) in locate:
                raise PlanError(f"port {match.group(1)} is located twice")
            locate[match.group(1)] = match.group(2)
        elif words[0] == "IOBUF" and (match := re.fullmatch(r'IOBUF\s+PORT\s+"([^"]+)"((?:\s+\w+=\w+)*)', statement)):
            attributes = dict(pair.split("=") for pair in match.group(2).split())
            iobuf.setdefault(match.group(1), {}).update(attributes)
        elif words[0] == "FREQUENCY" and (match := re.fullmatch(r'FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([\d.]+)\s*MHz', statement)):
            frequency[match.group(2)] = float(match.group(3))
        elif words[0] == "BANK" and (match := re.fullmatch(r"BANK\s+(\d+)\s+VCCIO\s+([\d.]+)\s*V", statement)):
            vccio[int(match.group(1))] = match.group(2)
        elif words[0] == "SYSCONFIG" and re.fullmatch(r"SYSCONFIG(\s+\w+=[\w.]+)+", statement):
            pass
        else:
            raise PlanError(f"unparsed constraint '{statement}'")
    return locate, iobuf, frequency, vccio


def check(ports, locate, iobuf, frequency, vccio_lines, pins):
    errors = []
    used = {}
    bank_voltage = {}

    def claim(pin, owner):
        if pin in used:
            errors.append(f"pin {pin} used by both {used[pin]} and {owner}")
        else:
            used[pin] = owner

    for port in sorted(set(locate) | set(iobuf)):
        if port not in ports:
            errors.append(f"constraint for {port}, which is not a port of narni_top")

    for port, direction in sorted(ports.items()):
        group = next((g for g in GROUPS if re.fullmatch(g[0], port)), None)
        if group is None:
            errors.append(f"{port} belongs to no pin group")
            continue
        _, banks, standard, function = group
        pin = locate.get(port)
        iotype = iobuf.get(port, {}).get("IO_TYPE")
        if pin is None:
            errors.append(f"{port} has no pin")
            continue
        if iotype is None:
            errors.append(f"{port} has no IO_TYPE")
        if pin not in pins:
            errors.append(f"{port} on {pin}, which is not a {PACKAGE} pin")
            continue
        info = pins[pin]
        claim(pin, port)
        if info["bank"] not in banks:
            errors.append(f"{port} on {pin} in bank {info['bank']}, expected bank {sorted(banks)}")
        if iotype is not None and iotype != standard:
            errors.append(f"{port} is {iotype}, expected {standard}")
        if function and function not in info["function"].split("/"):
            errors.append(f"{port} on {pin} ({info['function'] or 'no function'}), expected {function}")
        if info["bank"] == 8 and CONFIG_FUNCTIONS & set(info["function"].split("/")):
            errors.append(f"{port} on {pin} ({info['function']}), reserved by master SPI configuration")
        if iotype in IO_VCCIO:
            bank_voltage.setdefault(info["bank"], {}).setdefault(IO_VCCIO[iotype], []).append(port)
        elif iotype is not None:
            errors.append(f"{port} has I/O standard {iotype}, not used in this plan")
        if iotype not in DIFFERENTIAL:
            continue
        if info["pio"] not in ("A", "C"):
            errors.append(f"differential {port} on {pin}, PIO {info['pio']}, which is not a true pin")
            continue
        if direction != "input" and (info["pio"] != "A" or info["bank"] not in LEFT_RIGHT_BANKS):
            errors.append(f"differential output {port} on {pin} (bank {info['bank']}, PIO {info['pio']}), "
                          "needs an A pin of a left or right bank")
        partner = complement(pins, pin)
        if partner is None:
            errors.append(f"differential {port} on {pin} has no complement pin")
        else:
            claim(partner, f"{port} (complement)")

    for bank, voltages in sorted(bank_voltage.items()):
        if len(voltages) > 1:
            detail = "; ".join(f"{v} V: {', '.join(sorted(p)[:3])}" for v, p in sorted(voltages.items()))
            errors.append(f"bank {bank} mixes VCCIO ({detail})")
        for voltage in voltages:
            if BANK_VCCIO.get(bank) != voltage:
                errors.append(f"bank {bank} at {voltage} V, planned {BANK_VCCIO.get(bank)} V")
    for bank, voltage in sorted(vccio_lines.items()):
        if float(voltage) != float(BANK_VCCIO.get(bank, -1)):
            errors.append(f"BANK {bank} VCCIO {voltage} V in the constraints, planned {BANK_VCCIO.get(bank)} V")

    for port in CLOCK_PORTS:
        if port in ports and port not in frequency:
            errors.append(f"clock input {port} has no FREQUENCY")
    return errors, used, bank_voltage


def main():
    parser = argparse.ArgumentParser(description="Check the pin plan against the ECP5 package database.")
    parser.add_argument("--lpf", default="constraints/narni.lpf")
    parser.add_argument("--top", default="rtl/narni_top.sv")
    parser.add_argument("--iodb", help="path of iodb.json (default: found under the Trellis database prefix)")
    args = parser.parse_args()

    try:
        pins = load_package(find_iodb(args.iodb))
        ports = read_ports(args.top)
        locate, iobuf, frequency, vccio = read_lpf(args.lpf)
        errors, used, bank_voltage = check(ports, locate, iobuf, frequency, vccio, pins)
    except (PlanError, OSError, ValueError, KeyError) as error:
        print(f"check_pins: FAIL: {error}")
        return 1

    for bank in sorted(bank_voltage):
        count = sum(1 for pin in used if pins[pin]["bank"] == bank)
        total = sum(1 for info in pins.values() if info["bank"] == bank)
        voltages = "/".join(sorted(bank_voltage[bank]))
        print(f"bank {bank}: {count:3d} of {total:3d} pins, {voltages} V")
    if errors:
        for error in errors:
            print(f"check_pins: {error}")
        print(f"check_pins: FAIL: {len(errors)} errors, {len(ports)} port bits")
        return 1
    print(f"check_pins: PASS: {len(ports)} port bits on {len(used)} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
