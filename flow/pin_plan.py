#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

DATABASE = Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
PACKAGE = "CABGA554"
IO_TYPE = "LVCMOS33"

SDRAM_BANKS = (7, 6)
USB_BANK = 3
RESET_BANK = 2
OSCILLATOR_FUNCTION = "ULC_GPLL0T_IN"
USB_CLOCK_FUNCTION = "PCLKT3_0"
CORNER_NAMES = {"ULC": "upper left", "URC": "upper right", "LLC": "lower left", "LRC": "lower right"}

CLOCKS = {"oscillator_clk": 25, "usb_clkout": 60}

ROLES = {
    "oscillator_clk": "25 MHz oscillator, PLL reference",
    "board_reset_n": "board reset, active low",
    "sdram_clk": "SDRAM clock, 100 MHz, late and inverted",
    "sdram_cke": "SDRAM clock enable",
    "sdram_cs_n": "SDRAM chip select",
    "sdram_ras_n": "SDRAM row strobe",
    "sdram_cas_n": "SDRAM column strobe",
    "sdram_we_n": "SDRAM write enable",
    "sdram_ba": "SDRAM bank address",
    "sdram_a": "SDRAM address",
    "sdram_dqm": "SDRAM byte mask",
    "sdram_dq": "SDRAM data",
    "usb_clkout": "USB FIFO clock, 60 MHz",
    "usb_data": "USB FIFO data",
    "usb_rxf_n": "USB FIFO receive full",
    "usb_txe_n": "USB FIFO transmit empty",
    "usb_rd_n": "USB FIFO read",
    "usb_wr_n": "USB FIFO write",
    "usb_oe_n": "USB FIFO output enable",
    "usb_siwu_n": "USB FIFO send immediate",
}


class PlanError(Exception):
    pass


def read_ports(top_file):
    text = Path(top_file).read_text()
    header = re.search(r"module\s+npu_fpga_top\s*\((.*?)\);", text, re.S)
    if header is None:
        raise PlanError(f"{top_file}: module npu_fpga_top not found")
    ports = {}
    for line in header.group(1).splitlines():
        line = line.split("//")[0].strip().rstrip(",")
        if not line:
            continue
        match = re.fullmatch(
            r"(input|output|inout)\s+(?:logic|wire)\s*(?:\[(\d+):0\])?\s*(\w+)", line)
        if match is None:
            raise PlanError(f"{top_file}: cannot parse port line '{line}'")
        direction, msb, name = match.groups()
        width = int(msb) + 1 if msb is not None else 1
        ports[name] = (direction, width)
    return ports


def read_pll(top_file, instance, reference_port):
    text = Path(top_file).read_text()
    block = re.search(r"((?:\(\*[^*]*\*\)\s*)*)EHXPLLL\s*#\(((?:(?!EHXPLLL).)*?)\)\s*"
                      + instance + r"\s*\(", text, re.S)
    if block is None:
        raise PlanError(f"{top_file}: EHXPLLL instance '{instance}' not found")
    attributes = dict(re.findall(r"\(\*\s*(\w+)\s*=\s*\"([^\"]*)\"\s*\*\)", block.group(1)))
    settings = dict(re.findall(r"\.(\w+)\s*\(\s*\"?(\w+)\"?\s*\)", block.group(2)))
    try:
        reference = CLOCKS[reference_port] / int(settings["CLKI_DIV"])
        feedback = settings["FEEDBK_PATH"]
        vco = reference * int(settings["CLKFB_DIV"]) * int(settings[f"{feedback}_DIV"])
        outputs = [(name, int(settings[f"{name}_DIV"]), vco / int(settings[f"{name}_DIV"]))
                   for name in ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3")
                   if settings.get(f"{name}_ENABLE") == "ENABLED"]
    except (KeyError, ValueError) as error:
        raise PlanError(f"{top_file}: PLL setting of {instance} missing or malformed: {error}") from error
    return settings, vco, outputs, attributes


def phase_ns(pll, name):
    # lag of an output behind the feedback output
    settings, vco, _, _ = pll
    feedback = settings["FEEDBK_PATH"]
    steps = ((int(settings[f"{name}_CPHASE"]) + int(settings[f"{name}_FPHASE"]) / 8)
             - (int(settings[f"{feedback}_CPHASE"]) + int(settings[f"{feedback}_FPHASE"]) / 8))
    return steps * 1000.0 / vco


def port_bits(ports, name):
    direction, width = ports[name]
    if width == 1:
        return [name]
    return [f"{name}[{index}]" for index in range(width)]


def read_pins():
    database = json.loads(DATABASE.read_text())
    metadata = {(entry["col"], entry["row"], entry["pio"]): entry
                for entry in database["pio_metadata"]}
    pins = {}
    for pin, location in database["packages"][PACKAGE].items():
        entry = metadata.get((location["col"], location["row"], location["pio"]))
        if entry is None:
            continue
        pins[pin] = {
            "pin": pin,
            "bank": entry["bank"],
            "row": location["row"],
            "col": location["col"],
            "pio": location["pio"],
            "function": entry.get("function", ""),
        }
    return pins


def edge_order(pin):
    return (pin["row"], pin["col"], pin["pio"])


def plain_pins(pins, bank):
    return sorted((pin for pin in pins.values() if pin["bank"] == bank and not pin["function"]),
                  key=edge_order)


def pin_with_function(pins, function):
    found = [pin for pin in pins.values() if pin["function"] == function]
    if len(found) != 1:
        raise PlanError(f"expected one pin with function {function}, found {len(found)}")
    return found[0]


def plan(ports, pins):
    assignment = {}

    oscillator = pin_with_function(pins, OSCILLATOR_FUNCTION)
    assignment["oscillator_clk"] = oscillator

    usb_clock = pin_with_function(pins, USB_CLOCK_FUNCTION)
    assignment["usb_clkout"] = usb_clock

    assignment["board_reset_n"] = plain_pins(pins, RESET_BANK)[0]

    # sdram, top to bottom along the left edge, clock on the middle pin
    sdram_pins = [pin for bank in SDRAM_BANKS for pin in plain_pins(pins, bank)]
    sdram_pins.sort(key=edge_order)
    lanes = [port_bits(ports, "sdram_dq")[8 * lane:8 * lane + 8] + [f"sdram_dqm[{lane}]"]
             for lane in range(4)]
    sdram_signals = (lanes[0] + port_bits(ports, "sdram_a") + port_bits(ports, "sdram_ba")
                     + ["sdram_cs_n", "sdram_ras_n", "sdram_cas_n", "sdram_we_n", "sdram_cke"]
                     + lanes[1] + lanes[2] + lanes[3])
    if len(sdram_pins) < len(sdram_signals) + 1:
        raise PlanError(f"banks {SDRAM_BANKS} have {len(sdram_pins)} plain pins, "
                        f"{len(sdram_signals) + 1} needed")
    middle = len(sdram_signals) // 2
    sdram_signals.insert(middle, "sdram_clk")
    for signal, pin in zip(sdram_signals, sdram_pins):
        assignment[signal] = pin

    # usb fifo, nearest plain pins of the bank to the clock pin
    usb_pins = sorted(plain_pins(pins, USB_BANK),
                      key=lambda pin: (abs(pin["row"] - usb_clock["row"]), edge_order(pin)))
    usb_signals = (port_bits(ports, "usb_data")
                   + ["usb_rxf_n", "usb_txe_n", "usb_rd_n", "usb_wr_n", "usb_oe_n", "usb_siwu_n"])
    if len(usb_pins) < len(usb_signals):
        raise PlanError(f"bank {USB_BANK} has too few plain pins")
    for signal, pin in zip(usb_signals, usb_pins):
        assignment[signal] = pin

    return assignment


def check(ports, assignment):
    errors = []

    wanted = [bit for name in ports for bit in port_bits(ports, name)]
    for bit in wanted:
        if bit not in assignment:
            errors.append(f"port {bit} has no pin")
    for bit in assignment:
        if bit not in wanted:
            errors.append(f"pin assigned to unknown port {bit}")

    used = {}
    for bit, pin in assignment.items():
        if pin["pin"] in used:
            errors.append(f"pin {pin['pin']} used by {used[pin['pin']]} and {bit}")
        used[pin["pin"]] = bit

    def expect(bit, condition, message):
        if bit in assignment and not condition(assignment[bit]):
            errors.append(f"{bit} on {assignment[bit]['pin']}: {message}")

    for bit in assignment:
        if bit.startswith("sdram_"):
            expect(bit, lambda pin: pin["bank"] in SDRAM_BANKS, f"not in banks {SDRAM_BANKS}")
            expect(bit, lambda pin: pin["col"] == 0, "not on the left edge")
            expect(bit, lambda pin: not pin["function"], "special-function pin")
        elif bit.startswith("usb_"):
            expect(bit, lambda pin: pin["bank"] == USB_BANK, f"not in bank {USB_BANK}")
    expect("oscillator_clk", lambda pin: pin["function"] == OSCILLATOR_FUNCTION,
           f"not the {OSCILLATOR_FUNCTION} input of the PLL")
    expect("oscillator_clk", lambda pin: pin["bank"] == 7, "not in bank 7")
    expect("usb_clkout", lambda pin: pin["function"] == USB_CLOCK_FUNCTION,
           f"not the {USB_CLOCK_FUNCTION} primary clock pin")
    expect("board_reset_n", lambda pin: pin["bank"] == RESET_BANK, f"not in bank {RESET_BANK}")

    sdram_count = sum(1 for bit in assignment if bit.startswith("sdram_"))
    usb_count = sum(1 for bit in assignment if bit.startswith("usb_"))
    if sdram_count != 57:
        errors.append(f"SDRAM uses {sdram_count} pins, 57 expected")
    if usb_count != 15:
        errors.append(f"USB FIFO uses {usb_count} pins, 15 expected")
    return errors


def base_name(bit):
    return bit.split("[")[0]


def bit_order(bit):
    index = re.search(r"\[(\d+)\]", bit)
    return (base_name(bit), int(index.group(1)) if index else -1)


def write_lpf(ports, assignment, path):
    lines = ["# generated by flow/pin_plan.py from the Trellis package database, do not edit", ""]

    groups = [
        ("clocks", ["oscillator_clk", "usb_clkout"]),
        ("reset", ["board_reset_n"]),
        ("sdram", [name for name in ports if name.startswith("sdram_")]),
        ("usb fifo", [name for name in ports if name.startswith("usb_") and name != "usb_clkout"]),
    ]
    for label, names in groups:
        lines.append(f"# {label}")
        for name in names:
            direction = ports[name][0]
            for bit in port_bits(ports, name):
                lines.append(f'LOCATE COMP "{bit}" SITE "{assignment[bit]["pin"]}";')
                settings = f"IO_TYPE={IO_TYPE}"
                if direction != "input" and name.startswith("sdram_"):
                    settings += " SLEWRATE=FAST"
                lines.append(f'IOBUF PORT "{bit}" {settings};')
            if name in CLOCKS:
                lines.append(f'FREQUENCY PORT "{name}" {CLOCKS[name]} MHz;')
        lines.append("")
    Path(path).write_text("\n".join(lines))


def check_pll(pll):
    settings, vco, outputs, _ = pll
    errors = []
    if not 400.0 <= vco <= 800.0:
        errors.append(f"VCO at {vco:.1f} MHz, outside 400 to 800 MHz")
    frequencies = {name: frequency for name, _, frequency in outputs}
    if frequencies != PLL_FREQUENCIES:
        errors.append(f"PLL outputs {frequencies}, {PLL_FREQUENCIES} expected")
    phases = {settings.get(f"{name}_CPHASE") for name in ("CLKOP", "CLKOS", "CLKOS2")}
    if len(phases) != 1:
        errors.append("CLKOP, CLKOS and CLKOS2 have different coarse phases")
    return errors


PLL_FREQUENCIES = {"CLKOP": 100.0, "CLKOS": 50.0, "CLKOS2": 25.0, "CLKOS3": 100.0}
PLL_USES = {"CLKOP": "clk_sdram, SDRAM controller",
            "CLKOS": "clk_core, core",
            "CLKOS2": "clk_register_source, register block",
            "CLKOS3": "clk_sdram_forward, forwarded SDRAM clock"}


def usb_pll_corner(pins):
    # the PLL at the corner of the USB bank, known by its own input pin
    corners = {pin["function"][:3] for pin in pins.values()
               if pin["bank"] == USB_BANK and pin["function"].endswith("_GPLL0T_IN")}
    if len(corners) != 1:
        raise PlanError(f"bank {USB_BANK} has the inputs of {len(corners)} PLLs, one expected")
    return corners.pop()


def check_usb_pll(pll, corner):
    settings, vco, outputs, attributes = pll
    errors = []
    if not 400.0 <= vco <= 800.0:
        errors.append(f"USB PLL VCO at {vco:.1f} MHz, outside 400 to 800 MHz")
    frequencies = {name: frequency for name, _, frequency in outputs}
    if frequencies != USB_PLL_FREQUENCIES:
        errors.append(f"USB PLL outputs {frequencies}, {USB_PLL_FREQUENCIES} expected")
    if settings.get("FEEDBK_PATH") != "CLKOP":
        errors.append("USB PLL not fed back from CLKOP")
    bel = attributes.get("BEL", "")
    if not bel.endswith(f"/EHXPLL_{corner[:2]}"):
        errors.append(f"USB PLL placed at '{bel}', not at the {CORNER_NAMES[corner]} PLL of bank {USB_BANK}")
    return errors


USB_PLL_FREQUENCIES = {"CLKOP": 60.0, "CLKOS": 60.0, "CLKOS2": 60.0}
USB_PLL_USES = {"CLKOP": "clk_usb_feedback, CLKFB only",
                "CLKOS": "clk_usb, USB port, its output registers and the usb side of the host FIFOs",
                "CLKOS2": "clk_usb_capture, samples of RXF#, TXE# and D"}


def write_rst(ports, assignment, pll, usb_pll, corner, path):
    rows = []
    for bit in sorted(assignment, key=lambda bit: (not bit.endswith("clk") and bit != "usb_clkout",
                                                  bit_order(bit))):
        pin = assignment[bit]
        direction = ports[base_name(bit)][0]
        function = pin["function"] or "user I/O"
        rows.append((bit, direction, pin["pin"], str(pin["bank"]), IO_TYPE, function,
                     ROLES[base_name(bit)]))

    header = ("Port", "Direction", "Pin", "Bank", "I/O standard", "Pin function", "Use")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def row_text(row):
        return "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    sdram = sorted({assignment[bit]["bank"] for bit in assignment if bit.startswith("sdram_")})
    text = [
        ".. generated by flow/pin_plan.py from the Trellis package database, do not edit",
        "",
        "=========",
        "Pin plan",
        "=========",
        "",
        f"The image runs on an LFE5U-85F in the {PACKAGE} package. Every port of",
        f"npu_fpga_top has one pin and uses {IO_TYPE}, so every bank that is used",
        "has VCCIO at 3.3 V.",
        "",
        "The SDRAM and its forwarded clock take the plain user pins of banks "
        + " and ".join(str(bank) for bank in sdram) + " on",
        "the left edge, in order from the top of the edge. The clock takes the middle",
        "pin of the group to keep the board traces close to one length, and the pins",
        "with a clock, PLL or reference function are left free.",
        "",
        f"The 25 MHz oscillator enters on {assignment['oscillator_clk']['pin']}, the "
        f"{OSCILLATOR_FUNCTION} input of the upper left PLL,",
        "which makes the SDRAM, core and register clocks. The USB FIFO clock enters on "
        f"{assignment['usb_clkout']['pin']},",
        f"the {USB_CLOCK_FUNCTION} primary clock pin of bank {USB_BANK}. The pin has a dedicated path to the "
        "reference",
        f"input of the {CORNER_NAMES[corner]} PLL, the one at the corner of bank {USB_BANK}, which makes the usb "
        "clock.",
        "The rest of the FIFO takes the plain pins of the bank nearest to the clock pin.",
        f"The board reset is on bank {RESET_BANK}.",
        "",
        ".. list-table:: Clock constraints",
        "   :header-rows: 1",
        "",
        "   * - Port",
        "     - Frequency",
    ]
    for name, frequency in CLOCKS.items():
        text += [f"   * - {name}", f"     - {frequency} MHz"]
    settings, vco, outputs, _ = pll
    text += [
        "",
        f"The upper left PLL divides the reference by {settings['CLKI_DIV']} and runs its VCO at "
        f"{vco:.0f} MHz, with {settings['FEEDBK_PATH']}",
        f"fed back through a divider of {settings['CLKFB_DIV']}. CLKOP, CLKOS and CLKOS2 have "
        "the same coarse",
        "phase, so their rising edges line up. CLKOS3 lags CLKOP by the phase that SDRAM",
        "interface timing derives.",
        "",
        ".. list-table:: PLL outputs",
        "   :header-rows: 1",
        "",
        "   * - Output",
        "     - Divider",
        "     - Frequency",
        "     - Use",
    ]
    for name, divider, frequency in outputs:
        text += [f"   * - {name}", f"     - {divider}", f"     - {frequency:.0f} MHz",
                 f"     - {PLL_USES[name]}"]
    settings, vco, outputs, attributes = usb_pll
    text += [
        "",
        f"The {CORNER_NAMES[corner]} PLL ({attributes['BEL']}) divides the USB clock by "
        f"{settings['CLKI_DIV']} and runs its",
        f"VCO at {vco:.0f} MHz. {settings['FEEDBK_PATH']} returns to CLKFB through a buffer of the "
        "primary clock network,",
        f"and CLKOS and CLKOS2 lag it by {phase_ns(usb_pll, 'CLKOS'):.3f} and {phase_ns(usb_pll, 'CLKOS2'):.3f} ns, "
        "the phases that the USB",
        "budget of Board interface timing derives.",
        "",
        ".. list-table:: USB PLL outputs",
        "   :header-rows: 1",
        "",
        "   * - Output",
        "     - Divider",
        "     - Frequency",
        "     - Use",
    ]
    for name, divider, frequency in outputs:
        text += [f"   * - {name}", f"     - {divider}", f"     - {frequency:.0f} MHz",
                 f"     - {USB_PLL_USES[name]}"]
    text += ["", "Pin assignment", "==============", "", rule, row_text(header), rule]
    text += [row_text(row) for row in rows]
    text += [rule, ""]
    Path(path).write_text("\n".join(text))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="fpga/npu_fpga_top.sv")
    parser.add_argument("--lpf", default="fpga/npu.lpf")
    parser.add_argument("--rst", default="doc/pins.rst")
    parser.add_argument("--check", action="store_true",
                        help="compare with the files on disk instead of writing them")
    arguments = parser.parse_args()

    try:
        ports = read_ports(arguments.top)
        pins = read_pins()
        assignment = plan(ports, pins)
        pll = read_pll(arguments.top, "pll", "oscillator_clk")
        usb_pll = read_pll(arguments.top, "usb_pll", "usb_clkout")
        corner = usb_pll_corner(pins)
        errors = check(ports, assignment) + check_pll(pll) + check_usb_pll(usb_pll, corner)
    except (PlanError, OSError, KeyError, ValueError) as error:
        print(f"pin_plan: {error}", file=sys.stderr)
        return 1
    if errors:
        for error in errors:
            print(f"pin_plan: {error}", file=sys.stderr)
        return 1

    if arguments.check:
        scratch = Path(arguments.lpf).parent
        lpf_new, rst_new = scratch / ".npu.lpf.check", scratch / ".pins.rst.check"
        write_lpf(ports, assignment, lpf_new)
        write_rst(ports, assignment, pll, usb_pll, corner, rst_new)
        stale = [name for name, new in ((arguments.lpf, lpf_new), (arguments.rst, rst_new))
                 if not Path(name).exists() or Path(name).read_text() != new.read_text()]
        lpf_new.unlink()
        rst_new.unlink()
        if stale:
            print(f"pin_plan: out of date: {', '.join(stale)}", file=sys.stderr)
            return 1
        print(f"pin_plan: {len(assignment)} pins checked, files up to date")
        return 0

    write_lpf(ports, assignment, arguments.lpf)
    write_rst(ports, assignment, pll, usb_pll, corner, arguments.rst)
    print(f"pin_plan: {len(assignment)} pins written to {arguments.lpf} and {arguments.rst}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
