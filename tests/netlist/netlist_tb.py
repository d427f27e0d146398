#!/usr/bin/env python3
"""Netlist variant of the top-level testbench wrapper"""
import argparse
import re
import sys

# Probes of tests/top/tb_top.v and the nets that carry them in the synthesized netlist.
# The RTL enables are active high, the netlist keeps the active-low I/O cell inputs.
PROBES = {
    "dut.corr_mdio_oe": ("~dut.u_corr_mdio_T", "u_corr_mdio_T"),
    "dut.host_mdio_oe": ("~dut.u_host_mdio_T", "u_host_mdio_T"),
    "dut.sys_rst": ("dut.sys_rst", "sys_rst"),
    "dut.core_rst": ("dut.core_rst", "core_rst"),
    "dut.u_core.u_eth.u_core.corr_rx_rst": ("dut.\\u_core.u_eth.u_core.corr_rx_rst ",
                                            "\\u_core.u_eth.u_core.corr_rx_rst "),
    "dut.u_core.u_eth.u_core.host_rx_rst": ("dut.\\u_core.u_eth.u_core.host_rx_rst ",
                                            "\\u_core.u_eth.u_core.host_rx_rst "),
    "dut.flash_clk": ("dut.flash_clk", "flash_clk"),
    "dut.sdram_a_dq_oe[0]": ("~dut.\\u_core.u_sdram.u_ctrl_a.g_oe[0].drive_off ",
                             "\\u_core.u_sdram.u_ctrl_a.g_oe[0].drive_off "),
    "dut.sdram_b_dq_oe[0]": ("~dut.\\u_core.u_sdram.u_ctrl_b.g_oe[0].drive_off ",
                             "\\u_core.u_sdram.u_ctrl_b.g_oe[0].drive_off "),
    "dut.sdram_capture_clk": ("dut.sys_clk", "sys_clk"),
}

# Probes of the complete beat, the hand-over, the binned regions, the core's drops, the status word,
# the table state, the commit, the dump starts and the status overflows. The netlist keeps no
# smp_valid or smp_ready, and the reports only serve optional triggers, the timing of reasons 7 and
# 9 and the meeting cases, so the netlist variant ties all of them to zero.
TIED = {
    "dut.u_core.smp_valid": "1'b0",
    "dut.u_core.smp_ready": "1'b0",
    "dut.u_core.smp_kind": "2'd0",
    "dut.u_core.smp_data[31:0]": "32'd0",
    "dut.u_core.grid_binned_ready": "1'b0",
    "dut.u_core.binned_seq": "32'd0",
    "dut.u_core.binned_regions": "2'd0",
    "dut.u_core.core_event_valid": "1'b0",
    "dut.u_core.core_event": "40'd0",
    "dut.u_core.core_drop_valid": "1'b0",
    "dut.u_core.core_drop_ready": "1'b0",
    "dut.u_core.core_drop_seq": "32'd0",
    "dut.u_core.table_state": "3'd0",
    "dut.u_core.shift_copy_active": "1'b0",
    "dut.u_core.table_status_valid": "1'b0",
    "dut.u_core.table_status": "2'd0",
    "dut.u_core.u_eth.u_core.dump_start": "1'b0",
    "dut.u_core.u_eth.u_core.dump_seq": "32'd0",
    "dut.u_core.u_eth.u_core.overflow_counted": "1'b0",
    "dut.u_core.u_eth.u_core.u_bridge.commit_requested": "1'b0",
}

# The SDRAM grant monitor reads the arbiter's offers, which synthesis merges away. The netlist
# variant holds the monitor in reset with its clock stopped, so it checks nothing there.
TIED.update({
    "dut.u_core.u_sdram.u_arbiter.clk": "1'b0",
    "dut.u_core.u_sdram.u_arbiter.reset": "1'b1",
    "dut.u_core.u_sdram.u_arbiter.head_pop": "6'd0",
    "dut.u_core.u_sdram.u_arbiter.head_addr": "126'd0",
    "dut.u_core.u_sdram.u_arbiter.offer[0]": "6'd0",
    "dut.u_core.u_sdram.u_arbiter.offer[1]": "6'd0",
})

FORCE = re.compile(r"\bforce\s+dut\.([\w.]+(?:\[\d+\])?)\s*=[^;]*;")
RELEASE = re.compile(r"\brelease\s+dut\.[\w.]+(?:\[\d+\])?\s*;")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("testbench", help="tests/top/tb_top.v")
    parser.add_argument("netlist", help="netlist written by write_verilog")
    parser.add_argument("output")
    args = parser.parse_args()

    source = open(args.testbench).read()
    netlist = open(args.netlist).read()

    # Check that every net still exists under its name
    missing = []
    for rtl, (_, net) in PROBES.items():
        declared = re.search(r"^\s*(wire|input|output|inout)\b[^;]*?\s" + re.escape(net.rstrip()) + r"\s*;",
                             netlist, re.M)
        if not declared:
            missing.append("%s (netlist net %s)" % (rtl, net.strip()))
    if missing:
        for name in missing:
            print("netlist_tb: no netlist net for probe %s" % name, file=sys.stderr)
        return 1

    # Drop the parameters, which synthesis has already applied
    text, count = re.subn(r"castle_img_top\s*#\s*\((?:[^()]|\([^()]*\))*\)\s*dut\s*\(", "castle_img_top dut (", source)
    if count != 1:
        print("netlist_tb: found %d castle_img_top instances with parameters, expected 1" % count, file=sys.stderr)
        return 1

    # Stop the run where the testbench would force a net inside the design. Those nets are
    # gone or renamed after synthesis, and a force on a netlist net would not test the same thing.
    forced = FORCE.findall(text)
    text = FORCE.sub(lambda match: '$fatal(1, "netlist testbench: %s cannot be forced in the netlist");'
                     % match.group(1), text)
    text, released = RELEASE.subn(";", text)
    for net in forced:
        print("netlist_tb: force on %s replaced by $fatal" % net)

    # Replace the probes and the tied ones, longest names first, then make sure none is left
    replacements = {rtl: probe[0] for rtl, probe in PROBES.items()}
    replacements.update(TIED)
    unused = []
    for rtl in sorted(replacements, key=len, reverse=True):
        text, count = re.subn(re.escape(rtl) + r"(?![\w.\[])", lambda match: replacements[rtl], text)
        if count == 0:
            unused.append(rtl)
    if unused:
        print("netlist_tb: probes not read by the testbench: %s" % ", ".join(unused), file=sys.stderr)
        return 1
    for rtl in sorted(TIED):
        print("netlist_tb: %s tied to %s" % (rtl, TIED[rtl]))
    mapped = {probe[0].lstrip("~") for probe in PROBES.values()}
    left = sorted(set(re.findall(r"\bdut\.\w[\w.]*(?:\[\d+\])?", text)) - mapped)
    if left:
        print("netlist_tb: hierarchical references without a netlist net: %s" % ", ".join(left), file=sys.stderr)
        return 1

    with open(args.output, "w") as output:
        output.write(text)
    print("netlist_tb: %d probes mapped to netlist nets, %d tied, %d forces and %d releases removed, written %s"
          % (len(PROBES), len(TIED), len(forced), released, args.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
