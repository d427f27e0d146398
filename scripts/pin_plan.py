#!/usr/bin/env python3
"""Pin and bank plan for castle_img_top"""

import argparse
import json
import os
import sys

DATABASE = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA554"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

BANKS = {
    0: ("Top", 2.5),
    1: ("Top", 2.5),
    2: ("Right", 3.3),
    3: ("Right", 3.3),
    4: ("Bottom", 3.3),
    6: ("Left", 3.3),
    7: ("Left", 3.3),
    8: ("Bottom, configuration", 3.3),
}
SIDE_ORDER = ["Top", "Left", "Right", "Bottom", "Bottom, configuration"]


class Pin:
    def __init__(self, ball, row, col, pio, bank, function):
        self.ball = ball
        self.row = row
        self.col = col
        self.pio = pio
        self.bank = bank
        self.function = function

    @property
    def name(self):
        if self.bank in (0, 1):
            return "PT%d%s" % (self.col, self.pio)
        if self.bank in (2, 3):
            return "PR%d%s" % (self.row, self.pio)
        if self.bank in (6, 7):
            return "PL%d%s" % (self.row, self.pio)
        return "PB%d%s" % (self.col, self.pio)


def load_pins(path):
    with open(path) as handle:
        database = json.load(handle)
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    pins = {}
    for ball, loc in database["packages"][PACKAGE].items():
        meta = metadata[(loc["row"], loc["col"], loc["pio"])]
        pins[ball] = Pin(ball, loc["row"], loc["col"], loc["pio"], meta["bank"], meta.get("function", ""))
    return pins


def load_ports(path):
    ports = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#")[0].strip()
            if not line:
                continue
            name, direction, width = line.split()
            ports.append((name, direction, int(width)))
    return ports


def bits(name, width):
    return [name] if width == 1 else ["%s[%d]" % (name, i) for i in range(width)]


class Planner:
    def __init__(self, pins):
        self.pins = pins
        self.used = set()
        self.site = {}

    def by_function(self, port, function):
        matches = [p for p in self.pins.values() if p.function == function]
        if len(matches) != 1:
            sys.exit("pin_plan: function %s not found exactly once in %s" % (function, PACKAGE))
        self.take(port, matches[0])
        return matches[0]

    def take(self, port, pin):
        if pin.ball in self.used:
            sys.exit("pin_plan: ball %s assigned twice" % pin.ball)
        self.used.add(pin.ball)
        self.site[port] = pin

    def free(self, bank, key):
        # Plain pins only, so clock, PLL and VREF pins stay free for later use
        candidates = [p for p in self.pins.values()
                      if p.bank == bank and not p.function and p.ball not in self.used]
        return sorted(candidates, key=key)

    def fill(self, bank, ports, key):
        pool = self.free(bank, key)
        if len(pool) < len(ports):
            sys.exit("pin_plan: bank %d has %d plain pins for %d ports" % (bank, len(pool), len(ports)))
        for port, pin in zip(ports, pool):
            self.take(port, pin)


def phy_ports(prefix):
    return ([prefix + "_rgmii_rx_ctl"] + bits(prefix + "_rgmii_rxd", 4)
            + [prefix + "_rgmii_txc", prefix + "_rgmii_tx_ctl"] + bits(prefix + "_rgmii_txd", 4)
            + [prefix + "_mdc", prefix + "_mdio", prefix + "_phy_reset_n", prefix + "_phy_int_n"])


def sdram_control_ports(prefix):
    return ([prefix + s for s in ("_clk", "_cke", "_cs_n", "_ras_n", "_cas_n", "_we_n")]
            + bits(prefix + "_ba", 2) + bits(prefix + "_addr", 12))


def sdram_data_ports(prefix):
    ports = []
    for lane in range(4):
        ports += ["%s_dq[%d]" % (prefix, 8 * lane + i) for i in range(8)]
        ports.append("%s_dqm[%d]" % (prefix, lane))
    return ports


def plan(pins):
    planner = Planner(pins)

    # place PHYs next to their receive clock pins
    for prefix, bank, clock in (("corr", 0, "PCLKT0_0"), ("host", 1, "PCLKT1_0")):
        rxc = planner.by_function(prefix + "_rgmii_rxc", clock)
        planner.fill(bank, phy_ports(prefix), key=lambda p, c=rxc.col: (abs(p.col - c), p.col, p.pio))

    # place SDRAM A and oscillator on the left
    planner.by_function("clk25_in", "LLC_GPLL0T_IN")
    planner.fill(7, sdram_control_ports("sdram_a"), key=lambda p: (p.row, p.pio))
    planner.fill(6, sdram_data_ports("sdram_a"), key=lambda p: (p.row, p.pio))

    # place SDRAM B and PPS on the right
    planner.fill(2, sdram_control_ports("sdram_b") + ["pps_in"], key=lambda p: (p.row, p.pio))
    planner.fill(3, sdram_data_ports("sdram_b"), key=lambda p: (p.row, p.pio))

    # place board controls on the bottom
    planner.fill(4, ["board_reset_n", "programn_out"] + bits("led", 4), key=lambda p: (p.col, p.pio))

    # use the dedicated SPI flash pins
    for port, function in (("flash_cs_n", "SN/CSN"), ("flash_mosi", "D0/MOSI/IO0"),
                           ("flash_miso", "D1/MISO/IO1"), ("flash_wp_n", "D2/IO2"),
                           ("flash_hold_n", "D3/IO3")):
        planner.by_function(port, function)

    return planner.site


def io_attributes(port, direction, bank):
    standard = "LVCMOS25" if BANKS[bank][1] == 2.5 else "LVCMOS33"
    base = port.split("[")[0]
    attributes = [("IO_TYPE", standard)]
    fast = (base.startswith("sdram_") or "_rgmii_tx" in base
            or base in ("flash_cs_n", "flash_mosi", "flash_wp_n", "flash_hold_n"))
    pulled_up = base.endswith("_int_n") or base.endswith("_mdio") or base in (
        "board_reset_n", "flash_miso", "programn_out")
    # Trellis sets drive strength on 3.3 V pins only, so 2.5 V outputs keep the default
    if direction != "in" and standard == "LVCMOS33":
        attributes.append(("DRIVE", "8" if fast or base == "led" else "4"))
    if direction != "in":
        attributes.append(("SLEWRATE", "FAST" if fast else "SLOW"))
    attributes.append(("PULLMODE", "UP" if pulled_up else "NONE"))
    return attributes


GROUPS = [
    ("Board clock and timing", lambda p: p in ("clk25_in", "pps_in")),
    ("Correlator PHY", lambda p: p.startswith("corr_")),
    ("Host PHY", lambda p: p.startswith("host_")),
    ("SDRAM A", lambda p: p.startswith("sdram_a_")),
    ("SDRAM B", lambda p: p.startswith("sdram_b_")),
    ("SPI flash", lambda p: p.startswith("flash_")),
    ("Board controls", lambda p: p in ("board_reset_n", "programn_out", "led")),
]

FREQUENCIES = [
    ("PORT", "clk25_in", 25),
    ("PORT", "corr_rgmii_rxc", 125),
    ("PORT", "host_rgmii_rxc", 125),
    ("NET", "core_clk", 83.333),
]


def write_lpf(path, ports, site):
    lines = [
        "# castle_img_top on LFE5U-85F-7 CABGA554",
        "# Generated by scripts/pin_plan.py from the Trellis I/O database. Do not edit.",
        "",
        "SYSCONFIG CONFIG_IOVOLTAGE=3.3 MASTER_SPI_PORT=DISABLE SLAVE_SPI_PORT=DISABLE"
        " SLAVE_PARALLEL_PORT=DISABLE;",
        "",
        "# Clocks",
    ]
    for kind, name, mhz in FREQUENCIES:
        lines.append('FREQUENCY %s "%s" %g MHZ;' % (kind, name, mhz))
    for title, member in GROUPS:
        lines += ["", "# " + title]
        for name, direction, width in ports:
            if not member(name):
                continue
            for port in bits(name, width):
                pin = site[port]
                lines.append('LOCATE COMP "%s" SITE "%s";' % (port, pin.ball))
                settings = " ".join("%s=%s" % kv for kv in io_attributes(port, direction, pin.bank))
                lines.append('IOBUF PORT "%s" %s;' % (port, settings))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def table(caption, header, rows, widths):
    out = [".. list-table:: " + caption, "   :header-rows: 1", "   :widths: " + " ".join(map(str, widths)), ""]
    for row in [header] + rows:
        out.append("   * - " + row[0])
        out += ["     - " + cell for cell in row[1:]]
    return out + [""]


def interface_of(port):
    base = port.split("[")[0]
    if base == "clk25_in":
        return "25 MHz oscillator"
    if base == "pps_in":
        return "PPS"
    for prefix, name in (("corr_", "correlator PHY"), ("host_", "host PHY")):
        if base.startswith(prefix):
            return name
    for prefix, name in (("sdram_a_", "SDRAM A"), ("sdram_b_", "SDRAM B")):
        if base.startswith(prefix):
            part = "data and masks" if base.endswith(("_dq", "_dqm")) else "clock, command and address"
            return "%s %s" % (name, part)
    if base.startswith("flash_"):
        return "SPI flash"
    return "board controls"


def write_rst(path, ports, site, pins):
    directions = {}
    for name, direction, width in ports:
        for port in bits(name, width):
            directions[port] = direction
    total = len(pins)
    lines = [
        ".. Generated by scripts/pin_plan.py from the Trellis I/O database. Do not edit.",
        "",
        "castle_img_top uses %d of the %d I/O pins of the %s package. The interfaces are placed by" % (
            len(site), total, PACKAGE),
        "device side, so that no bank carries both voltages. Both RGMII PHYs sit on the top side in",
        "the two 2.5 V banks. SDRAM A takes the left side and SDRAM B the right side, each with its",
        "clock, command and address in one 3.3 V bank and its data in the other. The board controls",
        "sit on the bottom side, and the SPI flash uses the dedicated configuration pins of bank 8.",
        "",
        "Bank plan",
        "---------",
        "",
        "Each bank's VCCIO must be supplied at the voltage in the table, and every pin of a bank",
        "uses the I/O standard of that voltage. The configuration bank 8 runs at 3.3 V",
        "(``CONFIG_IOVOLTAGE`` in the LPF).",
        "",
    ]
    rows = []
    for bank in sorted(BANKS):
        side, volts = BANKS[bank]
        members = [port for port, pin in site.items() if pin.bank == bank]
        interfaces = list(dict.fromkeys(interface_of(port) for port in
                                        sorted(members, key=lambda p: (site[p].row, site[p].col, site[p].pio))))
        total_bank = sum(1 for p in pins.values() if p.bank == bank)
        rows.append([str(bank), side, "%.1f V" % volts, "LVCMOS25" if volts == 2.5 else "LVCMOS33",
                     ", ".join(interfaces), str(len(members)), str(total_bank)])
    lines += table("Banks of the LFE5U-85F CABGA554",
                   ["Bank", "Side", "VCCIO", "I/O standard", "Interfaces", "Used", "Pins"],
                   rows, [7, 16, 9, 13, 37, 8, 8])
    lines += [
        "Each receive clock is placed on a PCLKT pin of its PHY's bank, and ``clk25_in`` on",
        "``LLC_GPLL0T_IN``, which feeds the lower-left PLL over its dedicated input path. The SPI",
        "flash uses the dedicated configuration pins. Every other signal is placed on a plain pin,",
        "so the remaining clock, PLL and VREF pins stay free. Drive strength is set on 3.3 V",
        "outputs only, because Trellis cannot set it on 2.5 V pins, so the RGMII outputs use the",
        "default drive with a fast slew rate. ``programn_out`` has a pull-up and must only be",
        "driven low or left floating.",
        "",
    ]
    for side in SIDE_ORDER:
        heading = "Configuration bank" if "," in side else side + " side"
        lines += [heading, "-" * len(heading), ""]
        for bank in sorted(b for b in BANKS if BANKS[b][0] == side):
            rows = []
            for port, pin in sorted(site.items(), key=lambda item: (item[1].row, item[1].col, item[1].pio)):
                if pin.bank != bank:
                    continue
                attributes = dict(io_attributes(port, directions[port], bank))
                electrical = attributes["IO_TYPE"]
                if "DRIVE" in attributes:
                    electrical += ", %s mA, %s" % (attributes["DRIVE"], attributes["SLEWRATE"].lower())
                if attributes["PULLMODE"] == "UP":
                    electrical += ", pull-up"
                rows.append(["``%s``" % port, directions[port], pin.ball, pin.name,
                             pin.function or "", electrical])
            caption = "%s side, bank %d (%.1f V)" % (side, bank, BANKS[bank][1])
            lines += table(caption, ["Port", "Direction", "Ball", "PIO", "Pin function", "I/O"],
                           rows, [24, 10, 8, 10, 18, 30])

    # list the free pins of each bank
    lines += [
        "Spare pins",
        "----------",
        "",
        "%d pins are free. A plain pin can take any signal at its bank's voltage. The clock, PLL" % (
            total - len(site)),
        "and VREF pins are kept free for a later clock input, PLL reference or reference voltage,",
        "and the free pins of bank 8 are configuration pins.",
        "",
    ]
    used = {pin.ball for pin in site.values()}
    rows = []
    for bank in sorted(BANKS):
        spare = sorted((p for p in pins.values() if p.bank == bank and p.ball not in used),
                       key=lambda p: (p.row, p.col, p.pio))
        plain = " ".join(p.ball for p in spare if not p.function) or "none"
        special = ", ".join("%s (%s)" % (p.ball, p.function) for p in spare if p.function) or "none"
        rows.append([str(bank), str(len(spare)), plain, special])
    lines += table("Free pins by bank", ["Bank", "Free", "Plain pins", "Clock, PLL, VREF and configuration pins"],
                   rows, [7, 7, 36, 50])
    with open(path, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")


STUB_PLL = """\
    wire sys_clk, sdram_forward_clk, core_clk, tx_clk90, locked;
    castle_pll u_pll (.clk25(clk25_in), .sys_clk(sys_clk), .sdram_forward_clk(sdram_forward_clk),
                      .core_clk(core_clk), .tx_clk90(tx_clk90), .locked(locked));
"""


def write_stub(path, ports):
    lines = ["// Pin plan trial top", "", "module castle_img_top ("]
    declarations = []
    for name, direction, width in ports:
        kind = {"in": "input", "out": "output", "inout": "inout"}[direction]
        declarations.append("    %s wire %s%s" % (kind, "[%d:0] " % (width - 1) if width > 1 else "", name))
    lines += [",\n".join(declarations), ");", STUB_PLL]

    # fold the plain inputs into a sys_clk register
    plain = [n for n, d, _ in ports if d != "out" and n != "clk25_in" and "_rgmii_" not in n and "sdram_" not in n]
    lines += ["    reg [7:0] state = 8'd0, core_state = 8'd0;",
              "    reg [31:0] capture_a, capture_b;",
              "    always @(posedge sys_clk) state <= state + {%s} + capture_a[7:0] + capture_b[7:0];"
              % ", ".join("^" + n for n in plain),
              "    always @(posedge core_clk) core_state <= core_state ^ state;", ""]

    # drive each PHY through DDR cells
    for phy in ("corr", "host"):
        lines += ["    wire [9:0] %s_rx;" % phy, "    reg [7:0] %s_state = 8'd0;" % phy]
        for bit in range(5):
            data = "%s_rgmii_rxd[%d]" % (phy, bit) if bit < 4 else "%s_rgmii_rx_ctl" % phy
            lines.append("    IDDRX1F %s_rx%d (.D(%s), .SCLK(%s_rgmii_rxc), .RST(1'b0), .Q0(%s_rx[%d]), .Q1(%s_rx[%d]));"
                         % (phy, bit, data, phy, phy, 2 * bit, phy, 2 * bit + 1))
        lines.append("    always @(posedge %s_rgmii_rxc) %s_state <= %s_state ^ %s_rx[7:0] ^ {6'd0, %s_rx[9:8]};"
                     % (phy, phy, phy, phy, phy))
        lines.append("    ODDRX1F %s_txc (.D0(1'b1), .D1(1'b0), .SCLK(tx_clk90), .RST(1'b0), .Q(%s_rgmii_txc));"
                     % (phy, phy))
        for bit in range(5):
            data = "%s_rgmii_txd[%d]" % (phy, bit) if bit < 4 else "%s_rgmii_tx_ctl" % phy
            lines.append("    ODDRX1F %s_tx%d (.D0(state[%d]), .D1(%s_state[%d]), .SCLK(sys_clk), .RST(1'b0), .Q(%s));"
                         % (phy, bit, bit, phy, bit, data))
        lines += ["    assign %s_mdc = state[5];" % phy,
                  "    assign %s_mdio = state[6] ? 1'bz : 1'b0;" % phy,
                  "    assign %s_phy_reset_n = locked;" % phy, ""]

    # drive each SDRAM with a forwarded clock and I/O registers
    for device in ("a", "b"):
        prefix = "sdram_" + device
        lines += [
            "    ODDRX1F %s_clock (.D0(1'b0), .D1(1'b1), .SCLK(sdram_forward_clk), .RST(1'b0), .Q(%s_clk));"
            % (prefix, prefix),
            "    reg [31:0] %s_out;" % prefix,
            "    always @(posedge sys_clk) %s_out <= {4{state ^ core_state}};" % prefix,
            "    always @(posedge sys_clk) capture_%s <= %s_dq;" % (device, prefix),
            "    assign %s_dq = state[7] ? 32'bz : %s_out;" % (prefix, prefix),
        ]
        for name, width in (("cke", 1), ("cs_n", 1), ("ras_n", 1), ("cas_n", 1), ("we_n", 1),
                            ("ba", 2), ("addr", 12), ("dqm", 4)):
            lines.append("    assign %s_%s = %s_out[%d:0];" % (prefix, name, prefix, width - 1))
        lines.append("")

    # drive flash and board controls
    lines += ["    USRMCLK flash_clock (.USRMCLKI(state[2]), .USRMCLKTS(1'b0));",
              "    assign flash_cs_n = state[0];",
              "    assign flash_mosi = state[1];",
              "    assign flash_wp_n = 1'b1;",
              "    assign flash_hold_n = 1'b1;",
              "    assign programn_out = state[3] ? 1'bz : 1'b0;",
              "    assign led = core_state[3:0] ^ corr_state[3:0] ^ host_state[3:0];",
              "", "endmodule"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="generate the LPF and pin table of castle_img_top")
    parser.add_argument("--database", default=DATABASE)
    parser.add_argument("--ports", default=os.path.join(ROOT, "constraints", "ports.txt"))
    parser.add_argument("--lpf", default=os.path.join(ROOT, "constraints", "castle_img.lpf"))
    parser.add_argument("--rst", default=os.path.join(ROOT, "doc", "pins.rst"))
    parser.add_argument("--stub", help="write only a trial top level with every port")
    args = parser.parse_args()

    if args.stub:
        write_stub(args.stub, load_ports(args.ports))
        print("pin_plan: wrote %s" % args.stub)
        return

    print("pin_plan: reading %s" % args.database)
    try:
        pins = load_pins(args.database)
    except (OSError, ValueError, KeyError) as error:
        sys.exit("pin_plan: cannot read the I/O database: %s" % error)
    ports = load_ports(args.ports)

    site = plan(pins)
    expected = {port for name, _, width in ports for port in bits(name, width)}
    missing = sorted(expected - set(site))
    extra = sorted(set(site) - expected)
    if missing or extra:
        sys.exit("pin_plan: plan and port list differ, missing %s, extra %s" % (missing, extra))

    write_lpf(args.lpf, ports, site)
    print("pin_plan: wrote %s (%d ports)" % (args.lpf, len(site)))
    write_rst(args.rst, ports, site, pins)
    print("pin_plan: wrote %s" % args.rst)


if __name__ == "__main__":
    main()
