# Host register bridge tests through the Ethernet core
import struct

import harness
from harness import Scenario, check, request, responses
from model import packet

ID = 0x000000
CONTROL = 0x000004
STATUS = 0x000008
ANTENNA_COUNT = 0x00000C
CORR_HEADROOM = 0x000010
RESET = 0x000014
GAIN = 0x010000
POSITION = 0x014000
KERNEL = 0x020000
CORRECTION = 0x021000

OK, BUSY, REFUSED, BAD_ADDRESS = 0, 1, 2, 3


def by_tag(scenario):
    return {response["tag"]: response for response in responses(scenario)}


def expect_ops(response, want, name):
    """want: list of (status, data or None)."""
    if response is None:
        return check(False, name, "no response")
    got = response["ops"]
    problems = []
    if harness.CORRUPT:
        want = [(status ^ 1,) + tuple(rest) for status, *rest in want]
    if len(got) != len(want):
        problems.append("%d ops, expected %d" % (len(got), len(want)))
    for n, ((op, status, address, data), (want_status, want_data, want_op, want_address)) in enumerate(zip(got, want)):
        if op != want_op or address != want_address:
            problems.append("op %d echoes op %d address 0x%06x, expected op %d address 0x%06x" % (
                n, op, address, want_op, want_address))
        if status != want_status:
            problems.append("op %d (0x%06x) status %d, expected %d" % (n, want_address, status, want_status))
        if want_data is not None and data != want_data:
            problems.append("op %d (0x%06x) data 0x%08x, expected 0x%08x" % (n, want_address, data, want_data))
    return check(not problems, name, "; ".join(problems))


def ops(spec):
    """spec: list of (kind, address, data, status, expected data)."""
    operations = [(kind, address, data) if kind == "w" else (kind, address) for kind, address, data, _, _ in spec]
    want = [(status, value, 1 if kind == "w" else 0, address) for kind, address, _, status, value in spec]
    return operations, want


def well_formed(response, request_ops):
    frame = response["frame"]
    header = response["header"]
    problems = []
    if not response["ok"]:
        problems.append("preamble or FCS wrong")
    if header["ethertype"] != packet.HOST_ETHERTYPE or header["type"] != 3 or header["version"] != 1:
        problems.append("EtherType 0x%04x type %d version %d" % (
            header["ethertype"], header["type"], header["version"]))
    if header["byte16"] != request_ops:
        problems.append("op count %d, expected %d" % (header["byte16"], request_ops))
    if header["seq"] or header["timestamp"] or header["exponent"] or header["flags"] or any(header["reserved"]):
        problems.append("header fields that must be 0 are not")
    if len(frame) != max(60, 46 + 8 * request_ops):
        problems.append("length %d, expected %d" % (len(frame), max(60, 46 + 8 * request_ops)))
    return problems


def register_frames(vvp):
    print("  register frames: several ops per frame in order, bad addresses, well-formed responses", flush=True)
    scenario = Scenario("bridge_registers")
    first, want_first = ops([
        ("r", ID, 0, OK, 0xCA570001),
        ("r", ANTENNA_COUNT, 0, OK, 256),
        ("w", ANTENNA_COUNT, 8, OK, 8),
        ("r", ANTENNA_COUNT, 0, OK, 8),
        ("w", CORR_HEADROOM, 5, OK, 5),
        ("r", CORR_HEADROOM, 0, OK, 5),
        ("w", ANTENNA_COUNT, 200, OK, 200),
        ("r", ANTENNA_COUNT, 0, OK, 200),
        ("r", CONTROL, 0, OK, 0),
        ("w", GAIN + 4 * 5, 0x1234, OK, 0x1234),
        ("w", POSITION + 8, 0x0777, OK, 0x0777),
        ("w", KERNEL + 4 * 3, 0x100, OK, 0x100),
    ])
    bad, want_bad = ops([
        ("r", 0x000100, 0, BAD_ADDRESS, None),
        ("r", 0x000002, 0, BAD_ADDRESS, None),
        ("w", 0x00FFFC, 1, BAD_ADDRESS, None),
        ("r", ANTENNA_COUNT, 0, OK, 200),
        ("w", ANTENNA_COUNT, 1, REFUSED, None),
        ("w", ANTENNA_COUNT, 265, REFUSED, None),
        ("r", ANTENNA_COUNT, 0, OK, 200),
        ("w", ANTENNA_COUNT, 264, OK, 264),
        ("r", ANTENNA_COUNT, 0, OK, 264),
    ])
    write_only, want_write_only = ops([
        ("r", GAIN + 4 * 5, 0, REFUSED, 0),
        ("r", KERNEL, 0, REFUSED, 0),
    ])
    reset_register, want_reset = ops([("w", RESET, 0, OK, 0)])
    scenario.host(request(0x1101, first))
    scenario.host(request(0x1102, bad))
    scenario.host(request(0x1103, write_only))
    scenario.host(request(0x1104, reset_register))
    scenario.command("quiet 3000")
    scenario.run(vvp)
    got = by_tag(scenario)
    expect_ops(got.get(0x1101), want_first, "12 ops in one frame run in order, read after write sees the new value")
    expect_ops(got.get(0x1102), want_bad, "unused and unaligned addresses answer status 3, later op still served, "
               "ANTENNA_COUNT refuses 1 and 265 and takes 264")
    expect_ops(got.get(0x1103), want_write_only, "a write-only table location reads 0 with status refused")
    expect_ops(got.get(0x1104), want_reset, "RESET register accepts a write of 0")
    problems = []
    for tag, response in got.items():
        problems += ["tag 0x%04x: %s" % (tag, p) for p in well_formed(response, len(response["ops"]))]
    check(not problems and len(got) == 4, "four responses, well-formed, tags echoed", "; ".join(problems))
    addresses = [(frame["header"]["dst"].hex(), frame["header"]["src"].hex()) for frame in got.values()]
    check(all(a == (packet.HOST_MAC.hex(), packet.IMAGER_MAC.hex()) for a in addresses),
          "responses go from 02:00:00:00:00:10 to 02:00:00:00:00:20", str(addresses[:1]))
    tables = scenario.table_writes()
    want_tables = [(1, GAIN + 20, 0x1234), (1, POSITION + 8, 0x0777), (1, KERNEL + 12, 0x100)]
    check([(t[1], t[2]) for t in tables] == [(a, d) for _, a, d in want_tables],
          "table writes reach the core in order", str([(hex(a), hex(d)) for _, a, d in tables]))
    check(all(t[0] == 1 for t in tables[:2]), "double-banked writes go to the inactive bank 1",
          str([t[0] for t in tables]))


def refused_while_running(vvp):
    print("  writes refused while RUN = 1, and accepted again after RUN = 0", flush=True)
    scenario = Scenario("bridge_run")
    running, want_running = ops([
        ("w", CONTROL, 1, OK, 1),
        ("w", KERNEL + 4 * 7, 0x55, REFUSED, None),
        ("w", CORRECTION + 4 * 2, 0x66, REFUSED, None),
        ("w", ANTENNA_COUNT, 16, REFUSED, None),
        ("w", CORR_HEADROOM, 3, REFUSED, None),
        ("r", ANTENNA_COUNT, 0, OK, 256),
        ("r", CONTROL, 0, OK, 1),
        ("w", GAIN, 0x77, OK, 0x77),
    ])
    stopped, want_stopped = ops([
        ("w", CONTROL, 0, OK, 0),
        ("w", KERNEL + 4 * 7, 0x88, OK, 0x88),
        ("w", ANTENNA_COUNT, 16, OK, 16),
    ])
    scenario.host(request(0x2201, running))
    scenario.host(request(0x2202, stopped))
    scenario.command("quiet 3000")
    scenario.run(vvp)
    got = by_tag(scenario)
    expect_ops(got.get(0x2201), want_running, "kernel, correction, ANTENNA_COUNT, CORR_HEADROOM refused while RUN = 1")
    expect_ops(got.get(0x2202), want_stopped, "the same writes accepted after RUN = 0")
    tables = [(hex(a), hex(d)) for _, a, d in scenario.table_writes()]
    check(tables == [(hex(GAIN), "0x77"), (hex(KERNEL + 28), "0x88")],
          "refused writes never reach the core tables", str(tables))


def commit_rule(vvp):
    print("  commit rule: writes from COMMIT until the swap and the copy have finished answer busy", flush=True)
    scenario = Scenario("bridge_commit")
    scenario.command("copytime 20000")
    setup, want_setup = ops([
        ("w", ANTENNA_COUNT, 8, OK, None),
        ("w", GAIN + 4, 0x11, OK, None),
        ("w", CONTROL, 3, OK, None),
        ("w", GAIN + 8, 0x22, BUSY, None),
        ("w", CONTROL, 3, BUSY, None),
        ("r", STATUS, 0, OK, None),
    ])
    scenario.host(request(0x3301, setup))
    scenario.command("wait 20000")
    pending, want_pending = ops([("w", POSITION, 0x33, BUSY, None), ("r", STATUS, 0, OK, None)])
    scenario.host(request(0x3302, pending))
    scenario.command("quiet 500")

    # A dump start makes the swap, the copy then runs for 20,000 core cycles
    from test_packet_engine import Dump
    dump = Dump(700, 125_000_000, 20)
    scenario.corr(dump.packets[0])
    scenario.command("wait 2000")
    copying, want_copying = ops([("w", GAIN + 12, 0x44, BUSY, None), ("r", STATUS, 0, OK, None)])
    scenario.host(request(0x3303, copying))
    scenario.command("wait 40000")
    after, want_after = ops([("w", GAIN + 16, 0x55, OK, None), ("r", STATUS, 0, OK, None)])
    scenario.host(request(0x3304, after))
    scenario.command("quiet 3000")
    scenario.run(vvp)
    got = by_tag(scenario)
    expect_ops(got.get(0x3301), want_setup, "write then COMMIT accepted, banked write and a second COMMIT busy")
    expect_ops(got.get(0x3302), want_pending, "banked write busy while the commit waits for a dump start")
    expect_ops(got.get(0x3303), want_copying, "banked write busy after the swap while the copy runs")
    expect_ops(got.get(0x3304), want_after, "banked write accepted after the copy")

    def status_word(tag):
        response = got.get(tag)
        return response["ops"][-1][3] if response else None

    values = [status_word(tag) for tag in (0x3301, 0x3302, 0x3303, 0x3304)]
    want_values = [0b10, 0b10, 0b11, 0b01]
    check(values[:4] and all(v is not None and v & 3 == w for v, w in zip(values, want_values)),
          "STATUS bits 1:0 (commit pending, active bank) follow the commit", str(values))
    tables = scenario.table_writes()
    check([(t[0], t[1]) for t in tables] == [(1, GAIN + 4), (0, GAIN + 16)],
          "only accepted writes reach the core, first to bank 1 then to the new inactive bank 0",
          str([(t[0], hex(t[1])) for t in tables]))
    starts = [int(f[2], 16) for f in scenario.log if f[0] == "SMP" and f[1] == "1"]
    check(len(starts) == 1 and (starts[0] >> 80) & 1 == 1, "dump start after the commit carries bank 1",
          str([hex(s) for s in starts]))


def resets(vvp):
    print("  sys reset in the middle of a request frame, access right after it; host receive and core resets",
          flush=True)
    scenario = Scenario("bridge_resets")
    prepare, _ = ops([("w", ANTENNA_COUNT, 8, OK, None), ("w", CONTROL, 1, OK, None)])
    scenario.host(request(0x4401, prepare))
    scenario.command("quiet 500")
    cut, _ = ops([("w", CORR_HEADROOM, 9, OK, None)] * 20)
    scenario.host_cut_by_reset("sys", request(0x4402, cut), 60, 4)
    following, want_following = ops([
        ("r", ANTENNA_COUNT, 0, OK, 256),
        ("r", CONTROL, 0, OK, 0),
        ("r", CORR_HEADROOM, 0, OK, 0),
        ("r", STATUS, 0, OK, None),
    ])
    scenario.host(request(0x4403, following))
    scenario.command("quiet 1000")

    # Host receive reset mid-frame, then the next frame
    scenario.lines.append("mark 1")
    dropped, _ = ops([("w", ANTENNA_COUNT, 12, OK, None)] * 10)
    scenario.host_cut_by_reset("host_rx", request(0x4404, dropped), 40, 4)
    after_rx, want_after_rx = ops([("r", ANTENNA_COUNT, 0, OK, 256)])
    scenario.host(request(0x4405, after_rx))
    scenario.command("quiet 1000")

    # Core reset: table writes busy while it lasts
    scenario.command("hold 1")
    in_core_reset, want_in_core = ops([("w", GAIN, 0x99, BUSY, None), ("r", ID, 0, OK, 0xCA570001)])
    scenario.host(request(0x4406, in_core_reset))
    scenario.command("quiet 1000")
    scenario.command("hold 0")
    scenario.command("wait 50")
    after_core, want_after_core = ops([("w", GAIN + 4, 0x98, OK, None)])
    scenario.host(request(0x4407, after_core))
    scenario.command("quiet 1000")
    scenario.run(vvp)
    got = by_tag(scenario)
    cut_response = got.get(0x4402)
    check(cut_response is None or (len(cut_response["ops"]) == 20 and cut_response["ok"]),
          "frame cut by the sys reset is dropped or answered in full")
    expect_ops(got.get(0x4403), want_following, "frame right after the sys reset answered, registers at reset values")
    check(0x4404 not in got, "frame cut by a host receive reset gets no response")
    expect_ops(got.get(0x4405), want_after_rx, "next frame after the host receive reset answered")
    expect_ops(got.get(0x4406), want_in_core, "table write while core_clk is in reset answers busy")
    check(not any(t[1] == GAIN and t[2] == 0x99 for t in scenario.table_writes()),
          "no table write reaches the core in reset")
    expect_ops(got.get(0x4407), want_after_core, "table write after the core reset accepted")


def main():
    vvp = harness.compile_bench("eth_core", "tb_eth_core", harness.CORE_SOURCES + ["tests/unit/eth/tb_eth_core.v"])
    for test in (register_frames, refused_while_running, commit_rule, resets):
        try:
            test(vvp)
        except RuntimeError as error:
            check(False, test.__name__, str(error))
    return 0


if __name__ == "__main__":
    main()
    raise SystemExit(harness.summary())
